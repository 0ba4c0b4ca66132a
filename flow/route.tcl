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

# VIOLATIONS BESIDE MACRO PINS
# The router can leave a few violations beside a macro's pins that its new starts do not open.
# The nets of every pin of that macro within a window of each violation lose their wires and are routed
# again around the rest of the route. The window widens in each of up to three rounds. A route
# left with more than 60 violations is too crowded to mend this way and stops the flow.
proc read_violations {file} {
    set found {}
    if {![file exists $file]} {
        return $found
    }
    set drc [open $file]
    set text [read $drc]
    close $drc
    foreach {match sources x0 y0 x1 y1} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend found [list $sources [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
    if {[llength $found] != [regexp -all {violation type:} $text]} {
        error "unparsed lines in $file"
    }
    return $found
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set violations [read_violations $out/drc.rpt]
set report [open $out/macro_pin_violations.rpt w]
puts $report "round 0 violations [llength $violations]"
for {set round 1} {$round <= 3 && [llength $violations] > 0 && [llength $violations] <= 60} {incr round} {
    set window [expr {1.0 * $round}]
    set nets {}
    foreach violation $violations {
        lassign $violation sources x y
        foreach {match kind name} [regexp -all -inline {(net|inst):(\S+)} $sources] {
            set name [string map {\\ {}} $name]
            if {$kind eq "net"} {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set nets $name $net
                }
                continue
            }
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                set box [$iterm getBBox]
                set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                if {abs($pin_x - $x) <= $window && abs($pin_y - $y) <= $window} {
                    dict set nets [$net getName] $net
                }
            }
        }
    }
    foreach {name net} $nets {
        odb::dbWire_destroy [$net getWire]
    }
    puts $report "round $round window_um $window nets [dict size $nets]: [dict keys $nets]"
    file rename -force $out/drc.rpt $out/drc_round[expr {$round - 1}].rpt
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc.rpt -verbose 1 {*}$router_options
    set violations [read_violations $out/drc.rpt]
    puts $report "round $round violations [llength $violations]"
}
close $report
set violations [llength $violations]

# A route that leaves violations stops the flow here. The database and DEF are written before
# extraction, which drops the router's patches.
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
