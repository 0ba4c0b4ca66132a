set build $::env(BUILD)
set out $build/handoff
file mkdir $out
set platform $::env(PLATFORM_DIR)

read_db $build/final/osb.odb
source flow/corners.tcl

# ABSTRACT AND NETLIST
# The abstract keeps the pins on their layers and blocks every routing layer over the core.
write_abstract_lef $out/osb.lef
write_verilog $out/osb.v

# PARASITICS
# ASAP7 has one set of extraction rules, so the three files differ only in their corner's name.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/osb_slow.spef
file copy -force $out/osb_slow.spef $out/osb_typical.spef
file copy -force $out/osb_slow.spef $out/osb_fast.spef
