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
# here from the shift constraints alone, in a session of its own. The margin equals the
# functional repair's, so that only the crossing and the scan ports get buffers.

# The port budgets count from the register nearest the tree's mean arrival, which depends on the
# wires, so the wires are estimated before the constraints are read, as sign-off reads them.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# With the clock gates' test enable at 1, OpenSTA drops the gates' rising arc and leaves every
# register behind a gate untimed, the crossing's response registers among them. The test enable
# is set to 0 on the gates alone for this repair, so that the clock passes them as in func.
set_case_analysis 0 [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == SE"]

# CROSSING MARGIN
# The partition may drive the two clock pins with different transitions, and in shift a slow
# ring_clk edge against a fast core_clk edge takes up to 6.2 ps from the crossing's hold at FF
# (10 and 25 ps). The crossing is therefore repaired to 8 ps more than the rest, on top of the
# shift constraints' 8 ps of hold uncertainty.
set_clock_uncertainty -hold 16 -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_clock_uncertainty -hold 16 -from [get_clocks ring_clk] -to [get_clocks core_clk]
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set cells_before [llength [get_cells *]]
foreach cell [get_cells *] {
    set before([get_name $cell]) 1
}

# The port buffers are held, so that the repair adds delay cells rather than resizing them.
set port_buffers {}
foreach port [get_ports scan_in*] {
    foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        lappend port_buffers [get_cells -of_objects $pin]
    }
}
set_dont_touch $port_buffers
repair_timing -hold -hold_margin 8 -max_buffer_percent 5
unset_dont_touch $port_buffers

# The repairs at global route time func alone, and they resized the delay cells added here into
# fast buffers (an HB4xp67 on scan_in[6] became a BUFx3 in SLVT), so these cells are held.
set added [lmap cell [get_cells *] {expr {[info exists before([get_name $cell])] ? [continue] : $cell}}]
if {[llength $added]} {
    set_dont_touch $added
}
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
