set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)

set out $build/eco
file mkdir $out

read_db $build/fill/fill.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

# The port budgets count from the register nearest the tree's mean arrival, so the routed wires
# are extracted before the constraints are read, as sign-off reads them.
set ::clock_tree_built 1
read_extracted $out
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# MISSES ON THE ROUTED DESIGN
# Setup at SS, hold at both corners and the design rules, on extracted wires. Hold counts as
# missed below 10 ps: the block keeps 6 ps for the flat timing of its parent, and this extraction
# has read up to 2 ps above sign-off's.
set hold_floor 10.0
proc count_misses {} {
    read_extracted $::out
    with_output_to_variable text {report_worst_slack -max -digits 3}
    regexp {worst slack max (\S+)} $text -> setup
    with_output_to_variable text {report_worst_slack -min -digits 3}
    regexp {worst slack min (\S+)} $text -> hold
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set electrical [regexp -all -line {VIOLATED} $text]
    list [expr {$setup < 0.0}] [expr {$hold < $::hold_floor}] $electrical $setup $hold
}
lassign [count_misses] setup_miss hold_miss electrical setup hold
set report [open $out/eco.rpt w]
puts $report [format "before setup_ps %.1f hold_ps %.1f electrical %d" $setup $hold $electrical]
if {!$setup_miss && !$hold_miss && !$electrical} {
    puts $report "nothing misses: the routed design is kept as it is"
}

# ECO ROUNDS
# Only where something misses: the fillers come out, the repairs run, and the nets of new,
# resized or moved cells lose their wires and are routed again. A round can leave a new miss on a
# rerouted net, so up to three are run.
set round 0
while {($setup_miss || $hold_miss || $electrical) && $round < 3} {
    incr round

    # HOLD ENDPOINTS
    # Taken on the extracted wires, before the estimate replaces them. Each endpoint under the
    # floor gets one delay cell at its pin, sized to the shortfall, if its setup can spare the
    # cell's delay at SS.
    set hold_fixes {}
    if {$hold_miss} {
        foreach path [find_timing_paths -path_delay min -slack_max $hold_floor -group_path_count 500 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set shortfall [expr {$hold_floor - [get_property $path slack]}]
            set setup_slack [get_property $pin slack_max]
            set cell [expr {$shortfall <= 10.0 ? "HB1xp67_ASAP7_75t_R" : $shortfall <= 20.0 ? "HB2xp67_ASAP7_75t_R" : "HB3xp67_ASAP7_75t_R"}]
            if {$setup_slack < 60.0} {
                puts $report [format "round %d hold_kept %s shortfall_ps %.1f setup_ps %.1f" $round [get_full_name $pin] $shortfall $setup_slack]
                continue
            }
            lappend hold_fixes [list [get_full_name $pin] $cell $shortfall]
        }
    }
    if {![llength $hold_fixes] && !$setup_miss && !$electrical} {
        break
    }

    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    remove_fillers
    global_route -start_incremental

    # New cells' nets have no extracted parasitics, and a repair that times them without wire
    # keeps adding cells, so the repairs work on the placement's estimate and the extraction
    # after the route judges them.
    estimate_parasitics -placement

    # The hold stages' delay cells are held, so that a slew or setup repair buffers after them
    # rather than swapping them for fast buffers, which undid their hold.
    set delay_cells [get_cells -quiet -filter "ref_name =~ HB*xp67_ASAP7_75t_*" *]
    if {[llength $delay_cells]} {
        set_dont_touch $delay_cells
    }
    if {$electrical} {
        repair_design
    }
    if {$setup_miss} {
        repair_timing -setup -setup_margin 2
    }
    unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
    foreach fix $hold_fixes {
        lassign $fix pin cell shortfall
        insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_hold_$round -net_name eco_hold_${round}_net
        puts $report [format "round %d hold_cell %s %s shortfall_ps %.1f" $round $cell $pin $shortfall]
    }
    detailed_placement

    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match FILLER* $name]} {
            continue
        }
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts $report "round $round rerouted_nets [dict size $touched]"
    global_route -end_incremental
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc.rpt -verbose 1
    set violations 0
    if {[file exists $out/drc.rpt]} {
        set drc [open $out/drc.rpt]
        set violations [regexp -all {violation type:} [read $drc]]
        close $drc
    }
    if {$violations > 0} {
        error "the ECO route left $violations violations, listed in $out/drc.rpt"
    }
    filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
    global_connect
    check_placement -verbose

    lassign [count_misses] setup_miss hold_miss electrical setup hold
    puts $report [format "round %d setup_ps %.1f hold_ps %.1f electrical %d" $round $setup $hold $electrical]
}

write_db $out/eco.odb
write_def $out/eco.def

puts $report [format "after setup_ps %.1f hold_ps %.1f electrical %d" $setup $hold $electrical]
close $report
