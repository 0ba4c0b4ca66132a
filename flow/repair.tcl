set build $::env(BUILD)
set out $build/repair
file mkdir $out

read_db $build/cts/cts.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

# CONSTRAINTS BEHIND THE TREE
# With the tree built, the port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the tree is marked as built.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SETUP REPAIR
# scan_en keeps its own tree: its case analysis leaves it out of the repairs here.
repair_design
repair_timing -setup -setup_margin [setting repair_setup_margin 10] -skip_buffer_removal
detailed_placement
improve_placement
check_placement -verbose

write_clock_report $out/clocks.rpt
write_stage_reports $out

write_db $out/repair.odb
write_def $out/repair.def
