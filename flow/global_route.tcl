set build $::env(BUILD)
set out $build/global_route
file mkdir $out

read_db $build/hold_shift/hold_shift.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals and clocks on M2 to M7. The overflow must be zero before detailed routing, so the route
# does not accept congestion. The congestion report lists the crowded gcell edges, if any.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -congestion_report_file $out/congestion.rpt -verbose

# REPAIR ON ROUTED ESTIMATES
# The routes replace the placement's wire estimates, so setup and hold are repaired again at both
# corners and the changed nets are routed again.
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin [setting route_setup_margin 5] -skip_buffer_removal
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing

# REPORTS
# The router writes the congestion report only where gcell edges overflow.
if {![file exists $out/congestion.rpt]} {
    set report [open $out/congestion.rpt w]
    puts $report "overflow 0: no gcell edge is short of tracks"
    close $report
}
write_clock_report $out/clocks.rpt
report_worst_slack -min -digits 1 > $out/hold.rpt
report_tns -min -digits 1 >> $out/hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out/hold.rpt
write_stage_reports $out -global_routing

write_guides $out/route.guide
write_db $out/global_route.odb
write_def $out/global_route.def
