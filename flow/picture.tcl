set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set kind units
if {[info exists ::env(PICTURE_KIND)]} {
    set kind $::env(PICTURE_KIND)
}
if {$kind ni {units clock eco}} {
    error "PICTURE_KIND is '$kind', not units, clock or eco"
}
set def $build/final/osb.def
set png $build/picture/osb_$kind.png
if {[info exists ::env(PICTURE_DEF)]} {
    set def $::env(PICTURE_DEF)
}
if {[info exists ::env(PICTURE_PNG)]} {
    set png $::env(PICTURE_PNG)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set pixels 900

# VIEW
# Cells and macros only. Wires, the supply grid, fillers and taps would hide the floorplan.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

if {$kind eq "clock"} {
    # ROUTED CLOCK NETS
    gui::set_display_controls "Nets/Clock" visible true
    save_image -area [list 0 0 $width $height] -width $pixels $png
} elseif {$kind eq "eco"} {
    # CELLS OF AN ECO
    # The cells that PICTURE_CELLS lists, in red over the macros' outlines.
    gui::set_display_controls "Layers/*" visible false
    set list [open $::env(PICTURE_CELLS)]
    set names [lsearch -all -inline -not -exact [split [read $list] \n] {}]
    close $list
    foreach name $names {
        if {[$block findInst $name] eq "NULL"} {
            error "no cell $name in $def"
        }
        gui::highlight_inst $name 4
    }
    puts "picture: [llength $names] cells of the ECO"
    save_image -area [list 0 0 $width $height] -width $pixels $png
} else {
    # UNITS
    # The layers are hidden, so that a cell shows only its highlight and a macro only its outline.
    # The legend gives each of the eight highlight groups the colour that it takes on the cells
    # here. The two pairs of close colours (green and dark green, magenta and plum) go to units
    # that are placed apart.
    gui::set_display_controls "Layers/*" visible false
    set units {
        {residency table}         2 #3bc8c9 {^u_residency\.}
        {read sequencer}          7 #3b3bbd {^u_read_seq\.}
        {banks and arbiter}       0 #40c841 {^(g_bank|u_arbiter\.)}
        {crossbar}                3 #c541c6 {^u_crossbar\.}
        {fill path}               1 #c8c83d {^u_fill\.}
        {accumulator path}        4 #c83f41 {^u_accum\.}
        {writeback}               6 #7d3a7e {^u_writeback\.}
        {ring node and registers} 5 #3e8a3f {^(u_ring_node|u_regs)\.}
    }

    # NAMED CELLS
    # Synthesis keeps a unit's name only on its registers and kept cells. The macros carry their
    # bank's name into the vote below but keep their hatching.
    set logic {}
    set unnamed {}
    set synchronizers {}
    set seeds [dict create]
    foreach inst [$block getInsts] {
        set type [[$inst getMaster] getType]
        if {$type ni {CORE BLOCK}} {
            continue
        }
        if {$type eq "CORE"} {
            lappend logic $inst
        }
        set name [$inst getName]
        foreach {unit group colour pattern} $units {
            if {[regexp $pattern $name]} {
                set label($inst) $unit
                if {$type eq "CORE"} {
                    dict incr seeds $unit
                }
                break
            }
        }
        if {[info exists label($inst)]} {
            continue
        } elseif {[regexp {^u_(core|ring|ring_core)_reset\.} $name]} {
            lappend synchronizers $inst
        } else {
            lappend unnamed $inst
        }
    }

    # A unit without a named cell means that the names have changed, and the picture would mislead.
    foreach {unit group colour pattern} $units {
        if {![dict exists $seeds $unit]} {
            error "no logic cell matches $pattern ($unit)"
        }
    }
    if {[llength $synchronizers] == 0} {
        error "no reset synchronizer found"
    }

    # CLOCK, SCAN ENABLE AND RESET TREES
    # These nets reach every unit, so the cells that drive them stay grey. A cell belongs to a tree
    # when each of its inputs is on one, which takes in the buffers and the gate that holds the
    # resets off during shift.
    foreach net [$block getNets] {
        if {[$net getSigType] eq "CLOCK"} {
            set tree_net($net) 1
        }
    }
    foreach port {scan_en rst_n ring_rst_n} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL"} {
            error "the design has no $port port"
        }
        set tree_net([$bterm getNet]) 1
    }
    foreach inst $synchronizers {
        set tree_cell($inst) 1
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal]} {
                set tree_net([$pin getNet]) 1
            }
        }
    }
    set nets [array names tree_net]
    while {[llength $nets]} {
        set added {}
        foreach net $nets {
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {[info exists label($inst)] || [info exists tree_cell($inst)]
                        || [[$inst getMaster] getType] ne "CORE"} {
                    continue
                }
                set on_tree 1
                set outputs {}
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        lappend outputs [$pin getNet]
                    } elseif {[$pin isInputSignal] && ![info exists tree_net([$pin getNet])]} {
                        set on_tree 0
                    }
                }
                if {$on_tree} {
                    set tree_cell($inst) 1
                    foreach output $outputs {
                        if {$output ne "NULL" && ![info exists tree_net($output)]} {
                            set tree_net($output) 1
                            lappend added $output
                        }
                    }
                }
            }
        }
        set nets $added
    }

    # CONNECTIVITY
    # Scan inputs are left out, because the chains join units in placement order.
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [info exists tree_net($net)]} {
            continue
        }
        set drivers {}
        set sinks {}
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend drivers [$pin getInst]
            } elseif {[$pin isInputSignal] && [[$pin getMTerm] getName] ne "SI"} {
                lappend sinks [$pin getInst]
            }
        }
        foreach driver $drivers {
            lappend fanout($driver) {*}$sinks
        }
        foreach sink $sinks {
            lappend fanin($sink) {*}$drivers
        }
    }

    # UNIT OF EACH UNNAMED CELL
    # A cell joins the unit that most of its loads belong to, the unit that it computes for. Only
    # when the loads give no answer (output buffers, hold buffers on the scan path) do the drivers
    # of its inputs decide, one level at a time, so that the loads always have the first say.
    set free {}
    foreach inst $unnamed {
        if {![info exists tree_cell($inst)]} {
            lappend free $inst
        }
    }
    set side fanout
    set passes 0
    while {[llength $free]} {
        incr passes
        set found {}
        set rest {}
        foreach inst $free {
            set votes [dict create]
            if {[info exists ${side}($inst)]} {
                foreach other [set ${side}($inst)] {
                    if {[info exists label($other)]} {
                        dict incr votes $label($other)
                    }
                }
            }
            if {[dict size $votes]} {
                set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
                lappend found $inst [lindex $ranked 0]
            } else {
                lappend rest $inst
            }
        }
        if {[llength $found]} {
            foreach {inst unit} $found {
                set label($inst) $unit
            }
            set free $rest
            set side fanout
        } elseif {$side eq "fanout"} {
            set side fanin
        } else {
            break
        }
    }
    puts "picture: units assigned in $passes passes"

    # HIGHLIGHT
    foreach {unit group colour pattern} $units {
        set group_of($unit) $group
    }
    set total [llength $logic]
    set cells [dict create]
    foreach inst $logic {
        if {[info exists label($inst)]} {
            set unit $label($inst)
            gui::highlight_inst [$inst getName] $group_of($unit)
            dict incr cells $unit
        }
    }

    # CELL COUNTS
    set assigned 0
    foreach {unit group colour pattern} $units {
        set count [dict get $cells $unit]
        incr assigned $count
        puts [format "picture: %-24s %6d cells %5.1f%%, %5d named" $unit $count \
            [expr {100.0 * $count / $total}] [dict get $seeds $unit]]
    }
    set trees 0
    foreach inst $logic {
        if {[info exists tree_cell($inst)]} {
            incr trees
        }
    }
    set other [expr {$total - $assigned - $trees}]
    puts [format "picture: %-24s %6d cells %5.1f%%" "clock, scan, reset trees" $trees \
        [expr {100.0 * $trees / $total}]]
    puts [format "picture: %-24s %6d cells %5.1f%%" other $other [expr {100.0 * $other / $total}]]
    set share [expr {100.0 * ($total - $assigned) / $total}]

    # LEGEND
    # Three columns under the die, in the order of the data flow, the last one wider for the grey
    # entry.
    set scale [expr {$width / $pixels}]
    set row [expr {26 * $scale}]
    set grey [format "clock, scan, reset, other (%.0f%%)" $share]
    set entries [concat $units [list $grey - #9a9a9a -]]
    set index 0
    foreach {unit group colour pattern} $entries {
        set x [expr {[lindex {0.0 0.28 0.56} [expr {$index / 3}]] * $width + 10 * $scale}]
        set y [expr {-($index % 3 + 1) * $row}]
        add_label -position [list $x $y] -anchor "left center" -color $colour -size 18 \u25a0
        add_label -position [list [expr {$x + 30 * $scale}] $y] -anchor "left center" \
            -color #dcdcdc -size 15 $unit
        incr index
    }
    save_image -area [list 0 [expr {-3.6 * $row}] $width $height] -width $pixels $png
}
