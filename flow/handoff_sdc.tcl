set build $::env(BUILD)
set out $build/handoff
file mkdir $out
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM

read_db $build/final/osb.odb
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeregfile_128x64.lib
read_spef $out/osb.spef

# CONSTRAINTS OF ONE MODE
# Written after the tree, so that the port budgets name the register nearest the mean arrival in
# place of the sign-off helper that found it. The register is picked at SS on the extracted wires,
# as sign-off picks it there; without the wires the pick sat up to 8.5 ps from the mean.
source flow/settings.tcl
set mode $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $out/osb_$mode.sdc
