set build $::env(BUILD)
set out $build/hold
file mkdir $out

read_db $build/repair/repair.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

# The port budgets count from the register nearest the tree's mean arrival, which depends on the
# wires, so the wires are estimated before the constraints are read, as sign-off reads them.
set ::clock_tree_built 1
estimate_parasitics -placement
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

# DATA INPUTS
# The acc_, ring_in_ and scan_in inputs go straight to their capture registers. On the route their
# hold came out up to 15 ps below this estimate, which takes the wire from the port buffer as
# 10 ps slower than it is and the capture branch as a few ps earlier. These paths have hundreds of
# ps of setup slack, so the repair takes the inputs 16 ps earlier than their budget, in this
# session only.
set_input_delay {*}[at_mean_arrival core_clk] -min -16 [get_ports acc_*]
set_input_delay {*}[at_mean_arrival ring_clk] -min -16 [get_ports ring_in_*]
set_input_delay {*}[at_mean_arrival core_clk] -min -16 [get_ports scan_in*]

# The input buffers at the ports are held, because the repair would otherwise turn them into
# delay cells that can't drive the wire to their registers, and later slew repair turns those
# back into fast buffers. Buffers held already, as the scan_en root is, stay held after it.
set block [ord::get_db_block]
set port_buffers {}
foreach port [get_ports -filter "direction == input" *] {
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match input* [get_name $cell]] && ![[$block findInst [get_name $cell]] isDoNotTouch]} {
            lappend port_buffers $cell
        }
    }
}
set_dont_touch $port_buffers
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

# SCAN HOPS
# A hop joins flops of different gated branches, and on the routed tree its capture clock came
# up to 5 ps later than here. The hops have a whole period of setup slack, so they alone get a
# wider margin: the data pins' checks are set aside for this repair.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
estimate_parasitics -placement
repair_timing -hold -hold_margin 12 -max_buffer_percent 30
unset_disable_timing -from CLK -to D [get_lib_cells */SDFH*]
detailed_placement
check_placement -verbose
set_case_analysis 0 [get_ports scan_en]
unset_dont_touch $port_buffers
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
