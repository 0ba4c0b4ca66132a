set build $::env(BUILD)
set out $build/cts
file mkdir $out

read_db $build/place/place.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# SCAN ENABLE TREE
# scan_en reaches every scan flop and clock gate. The buffers that placement put on it are taken
# out, and it gets a tree of its own from its port buffer: a BUFx4 for each group of at most 24
# sinks in a 16 um square, and a BUFx12 for each 54 um square of those.
set port_net [[$block findBTerm scan_en] getNet]
set root_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        set root_buffer [$iterm getInst]
    }
}
if {$root_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    error "scan_en should drive its port buffer alone"
}
set root_net [[$root_buffer findITerm Y] getNet]

# Buffers and inverters from placement are walked with their parity. The few loads that take the
# inverse (the reset hold-off) keep one inverter of their own.
set sinks {}
set inverse_sinks {}
set old_buffers {}
set todo [list [list $root_net 0]]
while {[llength $todo]} {
    lassign [lindex $todo end] net parity
    set todo [lrange $todo 0 end-1]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)x} $master -> kind]} {
            lappend old_buffers $inst
            lappend todo [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? 1 - $parity : $parity}]]
        } elseif {$parity} {
            lappend inverse_sinks $iterm
        } else {
            lappend sinks $iterm
        }
    }
}
foreach inst $old_buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach iterm [concat $sinks $inverse_sinks] {
    $iterm disconnect
}
if {[llength $inverse_sinks]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_en_inverse]
    set net [odb::dbNet_create $block scan_en_inverse_net]
    [$inverter findITerm A] connect $root_net
    [$inverter findITerm Y] connect $net
    foreach iterm $inverse_sinks {
        $iterm connect $net
    }
    set box [[[lindex $inverse_sinks 0] getInst] getBBox]
    $inverter setLocation [$box xMin] [$box yMin]
    $inverter setPlacementStatus PLACED
}

# Groups sinks {iterm x y} by squares of a side in um and cuts each into pieces of at most size.
proc cluster {items side size} {
    global dbu
    set bins {}
    foreach item $items {
        lassign $item iterm x y
        dict lappend bins "[expr {int($x / ($side * $dbu))}],[expr {int($y / ($side * $dbu))}]" $item
    }
    set groups {}
    dict for {key members} $bins {
        set members [lsort -integer -index 1 $members]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            lappend groups [lrange $members $first [expr {$first + $size - 1}]]
        }
    }
    return $groups
}

proc drive_group {name master members} {
    global block db
    set x 0
    set y 0
    foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach member $members {
        [lindex $member 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    list [$buffer findITerm A] $x $y
}

set items {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend items [list $iterm $x $y]
}
set leaves {}
set index 0
foreach group [cluster $items 16 24] {
    lappend leaves [drive_group scan_en_leaf_$index BUFx4_ASAP7_75t_L $group]
    incr index
}
set index 0
foreach group [cluster $leaves 54 16] {
    set input [drive_group scan_en_trunk_$index BUFx12_ASAP7_75t_L $group]
    [lindex $input 0] connect $root_net
    incr index
}
set report [open $out/scan_en.rpt w]
puts $report "sinks [llength $sinks] inverse_sinks [llength $inverse_sinks] removed_buffers [llength $old_buffers] leaves [llength $leaves] trunks $index"
close $report

# MACRO CLOCK PINS
# The register files are kept off the tree and clocked after it from a branch of their own, so
# that their clock comes about 60 ps ahead of the flops that drive them.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        if {[[$iterm getNet] getName] ne "core_clk"} {
            error "[$inst getName]/$pin is not on core_clk"
        }
        $iterm disconnect
        lappend macro_pins $iterm
    }
}

# CLOCK TREES
# core_clk and ring_clk, with the gated branches balanced against the free ones. The skew bound
# keeps the port registers well inside the 45 ps that the port budgets allow about the mean.
set_propagated_clock [all_clocks]
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -max_skew 25 -sink_clustering_size 20 -sink_clustering_max_diameter 30
estimate_parasitics -placement

# RING CLOCK DELAY
# In shift the tester drives both clocks in phase and the paths between the two domains are
# timed, but the ring tree has a tenth of the core tree's registers and arrives some 200 ps
# earlier. Delay cells at its root bring the ring registers' mean up to within 20 ps of the core
# registers' mean at the slow corner, so that the crossing needs no hold buffers in shift.
set ring_port_net [[$block findBTerm ring_clk] getNet]
set ring_loads [lmap iterm [$ring_port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set port_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set delay_cells 0
set driven $ring_port_net
estimate_parasitics -placement
set core_mean [clock_mean_arrival core_clk slow]
set ring_mean [clock_mean_arrival ring_clk slow]
set report [open $out/ring_clock.rpt w]
puts $report [format "core_mean_slow_ps %.1f ring_mean_slow_ps %.1f" $core_mean $ring_mean]
while {$ring_mean < $core_mean - 20.0 && $delay_cells < 12} {
    set cell [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] ring_clk_delay_$delay_cells]
    set net [odb::dbNet_create $block ring_clk_delay_${delay_cells}_net]
    $net setSigType CLOCK
    [$cell findITerm A] connect $driven
    [$cell findITerm Y] connect $net
    foreach iterm $ring_loads {
        $iterm disconnect
        $iterm connect $net
    }
    $cell setLocation [expr {[$port_box xMax] + int(2.0 * $dbu)}] [$port_box yMin]
    $cell setPlacementStatus PLACED
    set driven $net
    incr delay_cells
    estimate_parasitics -placement
    set ring_mean [clock_mean_arrival ring_clk slow]
    puts $report [format "delay_cells %d ring_mean_slow_ps %.1f" $delay_cells $ring_mean]
}
close $report
for {set index 0} {$index < $delay_cells} {incr index} {
    set_dont_touch [get_cells ring_clk_delay_$index]
}

# MACRO BRANCH
# Each macro gets a BUFx12 in its pair channel, beside its clock pins (50 fF for the two), fed from
# a net of the tree near it. The nets whose arrival promises a macro clock about 60 ps ahead of the
# register mean at the slow corner are tried in turn, and the one that comes nearest by the timer
# is kept, a short tap preferred to a long one. The first try calibrates the promise. Taps on the
# upper levels load the tree and move the register mean later, so a second pass aims again at the
# new mean wherever a macro has come more than 10 ps off.
set advance 60.0
set local_delay 30.0
set taps [clock_tap_nets core_clk slow]

proc tap_macro {inst buffer target report} {
    global taps local_delay dbu
    set box [$buffer getBBox]
    set x [$box xMin]
    set y [$box yMin]

    # About 0.8 ps/um of M5 with a buffer at its end
    set candidates {}
    foreach tap $taps {
        lassign $tap tap_net arrival tx ty
        set distance [expr {double(abs($tx - $x) + abs($ty - $y)) / $dbu}]
        if {$distance <= 110.0} {
            lappend candidates [list $tap_net [expr {$arrival + $local_delay + 0.8 * $distance}] $distance]
        }
    }
    if {![llength $candidates]} {
        error "no net of the core_clk tree lies within 110 um of [$inst getName]"
    }
    set input [$buffer findITerm A]
    set best ""
    set best_error 1e9
    set best_arrival 0
    set offset ""
    for {set trial 0} {$trial < 6 && [llength $candidates]} {incr trial} {
        set ranked [lsort -real -index 3 [lmap candidate $candidates {
            list {*}$candidate [expr {abs([lindex $candidate 1] + ($offset eq "" ? 0 : $offset) - $target) + 0.1 * [lindex $candidate 2]}]
        }]]
        set candidate [lindex $ranked 0]
        set candidates [lmap other [lrange $ranked 1 end] {lrange $other 0 2}]
        set tap_net [lindex $candidate 0]
        $input disconnect
        $input connect $tap_net
        estimate_parasitics -placement
        set arrival [clock_arrival [get_pins [$inst getName]/rclk] core_clk slow]
        puts $report [format "  try %s distance_um %.1f expected_ps %.1f arrival_ps %s" [$tap_net getName] \
            [lindex $candidate 2] [lindex $candidate 1] $arrival]
        if {$offset eq "" && $arrival ne ""} {
            set offset [expr {$arrival - [lindex $candidate 1]}]
        }
        if {$arrival ne "" && abs($arrival - $target) < $best_error} {
            set best_error [expr {abs($arrival - $target)}]
            set best $tap_net
            set best_arrival $arrival
        }
    }
    $input disconnect
    $input connect $best
    puts $report [format "%s %s tap %s buffer %s arrival_ps %.1f" [$inst getName] [$inst getOrient] \
        [$best getName] [$buffer getName] $best_arrival]
}

set report [open $out/macro_clock.rpt w]
set branches {}
foreach inst [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]] {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm rclk] getBBox]
    set keepout [expr {int(2.7 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $keepout}]
    } else {
        set x [expr {[$box xMin] - $keepout - int(0.6 * $dbu)}]
    }
    set name "macro_clock_[regsub -all {[^0-9]} [$inst getName] {}]"
    set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin {rclk wclk} {
        [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $x [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    lappend branches [list $inst $buffer]
}

for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set mean [clock_mean_arrival core_clk slow]
    set target [expr {$mean - $advance}]
    puts $report [format "pass %d register_mean_slow_ps %.1f target_ps %.1f" $pass $mean $target]
    foreach branch $branches {
        lassign $branch inst buffer
        if {$pass > 1} {
            set arrival [clock_arrival [get_pins [$inst getName]/rclk] core_clk slow]
            if {$arrival ne "" && abs($arrival - $target) <= 10.0} {
                continue
            }
        }
        tap_macro $inst $buffer $target $report
    }
}
close $report
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[string match macro_clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}

# REPORTS
set ::clock_tree_built 1
write_clock_report $out/clocks.rpt
write_stage_reports $out

write_db $out/cts.odb
write_def $out/cts.def
