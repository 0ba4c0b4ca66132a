set build $::env(BUILD)
set out $build/hold_shift
file mkdir $out

read_db $build/hold/hold.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

# SHIFT-MODE HOLD
# In shift the tester drives both clocks in phase, so the paths between ring_clk and core_clk
# registers are timed. The functional constraints set the crossing's hold aside, so it is repaired
# here from the shift constraints alone, in a session of its own. The margin stays under the
# functional repair's, so that only the crossing and the scan ports get buffers.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
detailed_placement
check_placement -verbose

set report [open $out/hold.rpt w]
puts $report "cells_added [expr {[llength [get_cells *]] - $cells_before}]"
close $report
report_worst_slack -min -digits 1 >> $out/hold.rpt
report_tns -min -digits 1 >> $out/hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out/hold.rpt

write_db $out/hold_shift.odb
write_def $out/hold_shift.def
