set build $::env(BUILD)
set out $build/route
file mkdir $out

read_db $build/global_route/global_route.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# Signals and clocks on M2 to M7 along the global route's guides. M1 holds the cells' pins and
# rails, and M8 and M9 carry power only.
# The router's own options, if any, come from the tool settings.
read_guides $build/global_route/route.guide
set router_options {}
if {[info exists ::env(ROUTE_OPTIONS)]} {
    set router_options $::env(ROUTE_OPTIONS)
}
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc.rpt -verbose 1 {*}$router_options
check_placement -verbose

# A route that leaves violations stops the flow here. The database and DEF are written before
# extraction, which drops the router's patches.
set violations 0
if {[file exists $out/drc.rpt]} {
    set drc [open $out/drc.rpt]
    set violations [regexp -all {violation type:} [read $drc]]
    close $drc
}
if {$violations > 0} {
    error "detailed routing left $violations violations, listed in $out/drc.rpt"
}
write_db $out/route.odb
write_def $out/route.def

# REPORTS
read_extracted $out
write_clock_report $out/clocks.rpt
report_worst_slack -min -digits 1 > $out/hold.rpt
report_tns -min -digits 1 >> $out/hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out/hold.rpt
write_stage_reports $out extracted
