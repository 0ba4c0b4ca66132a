set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL $text"
}
proc pass {text} {
    puts "ok   $text"
}

foreach name {CHECK_FLOORPLAN CHECK_PLACED PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL $name is not set or names nothing"
        exit 1
    }
}
set flow_dir flow
if {[info exists ::env(CHECK_FLOW)]} {
    set flow_dir $::env(CHECK_FLOW)
}

set platform $::env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef]

# TARGETS
set utilization_target 48.0
set utilization_tolerance 1.0
set aspect_target 1.5
# A pair channel holds at least 14 um of rows between the keep-outs beside its macros, and the
# floorplan builds 14.04 um between keep-outs of 2.16 um in x and 1.08 um in y (Specification,
# section "Floorplan"). Neither rows nor cells enter a keep-out.
set channel_rows_least 14.0
set keepout_x 2.16
set keepout_y 1.08
set chains 8
set balance_most 1.10
set top_layer M7

# UTILIZATION AT THE FLOORPLAN
# Cells and macros over the core, on the netlist after the scan swap; taps and end caps aside.
set floorplan_db [odb::dbDatabase_create]
foreach lef $lefs {
    odb::read_lef $floorplan_db $lef
}
odb::read_def [$floorplan_db getTech] $::env(CHECK_FLOORPLAN)
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [$floorplan_db getDbuPerMicron]

set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization at the floorplan is %.2f%%, not %.0f%%" $utilization $utilization_target]
} else {
    pass [format "utilization at the floorplan %.2f%%" $utilization]
}

# PLACED DESIGN
foreach lef $lefs {
    read_lef $lef
}
read_def $::env(CHECK_PLACED)
set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

# OUTLINE
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
if {abs($width / $height - $aspect_target) > 0.005} {
    fail [format "die is %.3f x %.3f um, not 3:2 wider than high" $width $height]
} else {
    pass [format "die %.3f x %.3f um" $width $height]
}

# PAIR CHANNELS
# The rows of a pair channel: at each row height along the macros, the row length between the two
# macros, which must lie between the keep-outs; the channel's rows are the least of these lengths.
proc check_channel {west_bank east_bank west east} {
    set keep_x [expr {round($::keepout_x * $::dbu)}]
    set low [expr {[$west xMax] + $keep_x}]
    set high [expr {[$east xMin] - $keep_x}]
    set lengths {}
    set intruding 0
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= [$west yMin] || [$box yMin] >= [$west yMax] ||
            [$box xMax] <= [$west xMax] || [$box xMin] >= [$east xMin]} {
            continue
        }
        set from [expr {max([$box xMin], [$west xMax])}]
        set to [expr {min([$box xMax], [$east xMin])}]
        if {$from < $low || $to > $high} {
            incr intruding
        }
        dict incr lengths [$box yMin] [expr {$to - $from}]
    }
    set pair "banks $west_bank and $east_bank"
    if {[dict size $lengths] == 0} {
        fail "the channel of $pair has no rows"
        return
    }
    if {$intruding} {
        fail [format "%d rows of the channel of %s enter a keep-out of %.2f um" $intruding $pair $::keepout_x]
    }
    set least [um [tcl::mathfunc::min {*}[dict values $lengths]]]
    if {$least < $::channel_rows_least} {
        fail [format "the channel of %s has %.3f um of rows, under %.1f um, macros %.3f um apart" $pair $least \
            $::channel_rows_least [um [expr {[$east xMin] - [$west xMax]}]]]
    } else {
        pass [format "the channel of %s has %.3f um of rows in %d row heights, macros %.3f um apart" \
            $pair $least [dict size $lengths] [um [expr {[$east xMin] - [$west xMax]}]]]
    }
}

# MACROS
# Two rows of pairs: the western bank of a pair mirrored (MY), the eastern one R0, facing each
# other across a channel of placement rows.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank]} {
            fail "macro [$inst getName] has no bank index"
            continue
        }
        dict set macros $bank $inst
    }
}
set banks [dict size $macros]
if {$banks == 0 || $banks % 4 != 0} {
    fail "$banks macros, not pairs on two rows"
} else {
    set per_row [expr {$banks / 2}]
    for {set bank 0} {$bank < $banks} {incr bank} {
        if {![dict exists $macros $bank]} {
            fail "no macro for bank $bank"
            continue
        }
        set inst [dict get $macros $bank]
        set box [$inst getBBox]
        set want [expr {$bank % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $want} {
            fail "bank $bank is [$inst getOrient], not $want"
        }
        set row [expr {$bank / $per_row}]
        set reference [[dict get $macros [expr {$row * $per_row}]] getBBox]
        if {[$box yMin] != [$reference yMin]} {
            fail "bank $bank is off its row"
        }
        if {$bank % $per_row != 0} {
            set west [[dict get $macros [expr {$bank - 1}]] getBBox]
            if {[$west xMax] >= [$box xMin]} {
                fail "bank $bank is not east of bank [expr {$bank - 1}]"
            } elseif {$bank % 2 == 1} {
                check_channel [expr {$bank - 1}] $bank $west $box
            }
        }
    }
    set upper [[dict get $macros 0] getBBox]
    set lower [[dict get $macros $per_row] getBBox]
    if {[$upper yMin] <= [$lower yMax]} {
        fail "banks 0 to [expr {$per_row - 1}] are not above the others"
    }
}

# KEEP-OUTS
# No placement row and no cell overlaps a macro grown by its keep-out, 2.16 um in x and 1.08 um
# in y. The first cell found is named with its distance from the macro.
set grow_x [expr {round($keepout_x * $dbu)}]
set grow_y [expr {round($keepout_y * $dbu)}]
proc inside_keepout {box macro} {
    set keepout [$macro getBBox]
    expr {[$box xMax] > [$keepout xMin] - $::grow_x && [$box xMin] < [$keepout xMax] + $::grow_x &&
          [$box yMax] > [$keepout yMin] - $::grow_y && [$box yMin] < [$keepout yMax] + $::grow_y}
}
set crowded 0
set first ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    dict for {bank macro} $macros {
        if {[inside_keepout $box $macro]} {
            incr crowded
            if {$first eq ""} {
                set keepout [$macro getBBox]
                set dx [um [expr {max([$keepout xMin] - [$box xMax], [$box xMin] - [$keepout xMax])}]]
                set dy [um [expr {max([$keepout yMin] - [$box yMax], [$box yMin] - [$keepout yMax])}]]
                set first [format "%s near bank %s, %.3f um away in x and %.3f um in y (negative where they overlap)" \
                    [$inst getName] $bank $dx $dy]
            }
        }
    }
}
if {$crowded} {
    fail [format "%d cells inside the macros' keep-outs of %.2f um in x and %.2f um in y, first %s" \
        $crowded $keepout_x $keepout_y $first]
} else {
    pass [format "no cell inside the macros' keep-outs of %.2f um in x and %.2f um in y" $keepout_x $keepout_y]
}
set crossing 0
foreach row [$block getRows] {
    dict for {bank macro} $macros {
        if {[inside_keepout [$row getBBox] $macro]} {
            incr crossing
        }
    }
}
if {$crossing} {
    fail [format "%d rows enter the macros' keep-outs of %.2f um in x and %.2f um in y" $crossing $keepout_x $keepout_y]
} else {
    pass "no row enters the macros' keep-outs"
}

# PINS
proc side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}
set macro_west [$die xMax]
dict for {bank macro} $macros {
    set macro_west [expr {min($macro_west, [[$macro getBBox] xMin])}]
}
set misplaced 0
set layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set found [side $bterm]
    switch -regexp -- $name {
        {^(op|acc)_} { set want north }
        {^(fill_valid|fill_tag|fill_last|fill_ready)} { set want south_west }
        {^(fill|wb)_} { set want south }
        {^(dop_|ring_|core_clk|rst_n|scan_)} { set want west }
        default { set want any }
    }
    if {$want eq "south_west"} {
        if {$found ne "south" || [[$bterm getBBox] xMax] > $macro_west} {
            fail "$name is $found, not at the west end of the south edge"
            incr misplaced
        }
        set want south
    } elseif {$want ne "any" && $found ne $want} {
        fail "$name is $found, not $want"
        incr misplaced
    }
    if {$found eq "east"} {
        fail "$name is on the east edge"
        incr misplaced
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$found in {north south}} {
                dict incr layers $layer
            }
            if {[[$shape getTechLayer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
                fail "$name is on $layer, above $top_layer"
                incr misplaced
            }
        }
    }
}
if {!$misplaced} {
    pass "pin sides"
}
if {[lsort [dict keys $layers]] ne {M5 M7}} {
    fail "north and south pins are on [lsort [dict keys $layers]], not spread over M5 and M7"
} else {
    pass "north and south pins on M5 ([dict get $layers M5]) and M7 ([dict get $layers M7])"
}

# ROUTING LAYERS
set settings 0
foreach script [glob -nocomplain $flow_dir/*.tcl] {
    set file [open $script]
    set text [read $file]
    close $file
    foreach {line low high} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(M\d)-(M\d)} $text] {
        incr settings
        if {[string range $low 1 end] < 1 || $high ne $top_layer} {
            fail "[file tail $script] routes signals on $low-$high, not within M1-$top_layer up to $top_layer"
        }
    }
}
if {$settings == 0} {
    fail "no set_routing_layers in $flow_dir"
} else {
    pass "routing layers in $settings settings end on $top_layer"
}

# SCAN CHAINS
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The chain links that a net reaches through buffers: SI pins, lockup latches and scan ports.
proc links {net} {
    set found {}
    set todo [list $net]
    set seen {}
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [regexp {^D[HL]Lx} $master]} {
                lappend found [list latch $inst]
            } elseif {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend todo [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                set next [$driver findITerm CLK]
                if {$next eq "NULL"} {
                    set next [$driver findITerm A]
                }
            }
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict set scan_flops $inst 0
    }
}
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL"} {
        fail "no port scan_in\[$chain\]"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set previous ""
    set latched 0
    set ended ""
    while {$ended eq ""} {
        set next [links $net]
        if {[llength $next] != 1} {
            fail "chain $chain has [llength $next] links after $length flops"
            break
        }
        lassign [lindex $next 0] kind object
        switch $kind {
            port {
                set ended [$object getName]
            }
            latch {
                set latched 1
                set net [[$object findITerm Q] getNet]
            }
            flop {
                if {![dict exists $scan_flops $object] || [dict get $scan_flops $object]} {
                    fail "chain $chain meets [$object getName] twice or off the scan flops"
                    break
                }
                dict set scan_flops $object 1
                set root [clock_root $object]
                if {$previous ne "" && $root ne [clock_root $previous] && !$latched} {
                    fail "chain $chain changes clock at [$object getName] without a lockup latch"
                }
                set latched 0
                set previous $object
                incr length
                set net [[$object findITerm QN] getNet]
            }
        }
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at $ended"
    }
    if {$previous ne "" && [regexp {stage1} [$previous getName]]} {
        fail "chain $chain ends on the synchronizer stage [$previous getName]"
    }
    lappend lengths $length
}
set loose 0
dict for {inst used} $scan_flops {
    if {!$used} {
        incr loose
    }
}
if {$loose} {
    fail "$loose scan flops are in no chain"
}
if {[llength $lengths] == $chains && [tcl::mathfunc::min {*}$lengths] > 0} {
    set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $balance_most} {
        fail [format "chains of %s flops differ by %.1f%%" $lengths [expr {100 * ($spread - 1)}]]
    } else {
        pass [format "%d chains of %s flops, within %.1f%%" $chains $lengths [expr {100 * ($spread - 1)}]]
    }
} else {
    fail "chains of $lengths flops"
}

# VERDICT
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAILED: [llength $failures]"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
