set build $::env(BUILD)
set out $build/hold
file mkdir $out

read_db $build/repair/repair.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD REPAIR
# The register files need 50 ps of hold on their 1,152 inputs at every corner, which the early
# macro clock covers only in part at FF. The HB delay cells are freed for it, and the buffers land
# beside the macro pins, in the pair channels. The margin covers the wires that routing adds to
# the clock tree.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
detailed_placement
improve_placement
check_placement -verbose

# Chains stitched by location have short hops that are hold-critical at FF. Their hold check is
# the same edge in shift as in func, so the case on scan_en is lifted to time them with the
# functional clocks, and put back for the reports.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -hold -hold_margin 8 -max_buffer_percent 30
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set report [open $out/hold.rpt w]
puts $report "cells_added [expr {[llength [get_cells *]] - $cells_before}]"
close $report
report_worst_slack -min -digits 1 >> $out/hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out/hold.rpt

write_clock_report $out/clocks.rpt
write_stage_reports $out

write_db $out/hold.odb
write_def $out/hold.def
