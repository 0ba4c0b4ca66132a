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
# The port buffer drives the trunk buffers across the die. As placement's BUFx2 it gave them 382 ps
# of slew at SS against a limit of 320, so it takes the trunk's size. It is held there, because the
# repair at global route sized it back to BUFx2.
$root_buffer swapMaster [$db findMaster BUFx12_ASAP7_75t_L]
$root_buffer setDoNotTouch 1

set report [open $out/scan_en.rpt w]
puts $report "sinks [llength $sinks] inverse_sinks [llength $inverse_sinks] removed_buffers [llength $old_buffers] leaves [llength $leaves] trunks $index"
close $report

# MACRO CLOCK PINS
# The register files are kept off the tree and clocked after it from a branch of their own, so
# that their clock comes about 60 ps ahead of the flops that drive them.
#
# With the setting macro_gates, each clock pin comes instead through a clock gate of the register
# file's own (its instance name matches the setting), and the gates' clock pins are taken off the
# tree in place of the macro's.
set macro_gate_pattern [setting macro_gates ""]
set macro_gate_master [setting macro_gate_master ""]
set macro_pins {}
set macro_insts {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        lappend macro_insts $inst
        if {$macro_gate_pattern ne ""} {
            set driver [[$iterm getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match $macro_gate_pattern [[$driver getInst] getName]]} {
                error "[$inst getName]/$pin is not driven by a gate matching $macro_gate_pattern"
            }
            set gate [$driver getInst]
            if {[[$gate getMaster] getName] ne $macro_gate_master} {
                error "[$gate getName] is [[$gate getMaster] getName], not $macro_gate_master"
            }
            set iterm [$gate findITerm CLK]
            dict lappend macro_gates [$inst getName] $gate
        }
        if {[[$iterm getNet] getName] ne "core_clk"} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on core_clk"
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

# CLOCK GATE DELAYS
# A speed grade can clock named gates, and the registers behind them, later than the tree does,
# where a gate's enable comes late and its registers' own paths have time to spare. Buffers go
# between the gate's clock pin and its leaf until the gate's clock at SS has moved by the amount
# asked, in ps. The macro branches are aimed after this, at the registers' new mean.
set report [open $out/clock_gate_delays.rpt w]
foreach {pattern delay} [setting clock_gate_delays {}] {
    set gates [lmap inst [$block getInsts] {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
    if {![llength $gates]} {
        error "no clock gate matches $pattern"
    }
    foreach gate $gates {
        set name [$gate getName]
        set pin [$gate findITerm CLK]
        estimate_parasitics -placement
        set start [clock_arrival [get_pins $name/CLK] core_clk slow]
        set arrival $start
        set count 0
        while {$arrival - $start < $delay - 2.0 && $count < 6} {
            set cell [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] ${name}_delay$count]
            set net [odb::dbNet_create $block ${name}_delay${count}_net]
            $net setSigType CLOCK
            [$cell findITerm A] connect [$pin getNet]
            [$cell findITerm Y] connect $net
            $pin disconnect
            $pin connect $net
            $cell setLocation {*}[$gate getLocation]
            $cell setPlacementStatus PLACED
            incr count
            estimate_parasitics -placement
            set arrival [clock_arrival [get_pins $name/CLK] core_clk slow]
        }
        puts $report [format "%s buffers %d clock_ps %.1f later_ps %.1f" $name $count $arrival [expr {$arrival - $start}]]
    }
}
close $report

# MACRO BRANCH
# The register files are clocked from a root of their own beside the core_clk pin, so that their
# clock comes about 60 ps ahead of the flops that drive them. The macro root drives a BUFx12 in
# each pair channel, and that one a chain of BUFx4 stages for each macro of the pair, whose
# length sets the macro's arrival, ending in a BUFx12 beside the macro's clock pins (50 fF for
# the two). Taps on the tree itself loaded its upper levels and moved the register mean by 25 to
# 30 ps, and the late ones high in the tree came out 15 to 25 ps later than aimed once routed. One
# net from the macro root to all eight chains put 50 ps of wire ahead of them, which grew as the
# chains were added.
#
# The branches are aimed 50 ps ahead on the placement's estimate. On the extracted route the
# registers' mean came about 6 ps earlier than here and the branches 17 to 26 ps earlier, which
# took an aim of 70 ps to 81 to 91 ps.
set advance 50.0
set stage_delay 25.0
set max_stages 9

set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set macro_root [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] macro_clock_root]
set macro_root_net [odb::dbNet_create $block macro_clock_root_net]
$macro_root_net setSigType CLOCK
[$macro_root findITerm A] connect $port_net
[$macro_root findITerm Y] connect $macro_root_net
$macro_root setLocation [expr {[$port_box xMax] + int(2.0 * $dbu)}] [expr {[$port_box yMin] + int(1.08 * $dbu)}]
$macro_root setPlacementStatus PLACED

# Rebuilds the stages between the macro root and a macro's buffer, and returns the macro's arrival.
# The branch ends in the macro's buffer, or with the setting macro_gates in its two gates, whose
# clock pins the last stage drives.
proc branch_inputs {buffer} {
    global macro_gate_pattern branch_gates
    if {$macro_gate_pattern eq ""} {
        return [list [$buffer findITerm A]]
    }
    lmap gate [dict get $branch_gates [$buffer getName]] {$gate findITerm CLK}
}

proc branch_name {buffer} {
    global macro_gate_pattern branch_names
    if {$macro_gate_pattern eq ""} {
        return [$buffer getName]
    }
    dict get $branch_names [$buffer getName]
}

proc set_branch {inst buffer stages} {
    global block db dbu pair_nets
    set name [branch_name $buffer]
    foreach old [$block getInsts] {
        if {[string match ${name}_stage_* [$old getName]]} {
            set net [[$old findITerm Y] getNet]
            odb::dbInst_destroy $old
            odb::dbNet_destroy $net
        }
    }
    set inputs [branch_inputs $buffer]
    foreach input $inputs {
        $input disconnect
    }
    set driven [dict get $pair_nets [$buffer getName]]
    set box [$buffer getBBox]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set cell [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] ${name}_stage_$stage]
        set net [odb::dbNet_create $block ${name}_stage_${stage}_net]
        $net setSigType CLOCK
        [$cell findITerm A] connect $driven
        [$cell findITerm Y] connect $net
        $cell setLocation [$box xMin] [expr {[$box yMin] + ($stage + 1) * int(0.27 * $dbu)}]
        $cell setPlacementStatus PLACED
        set driven $net
    }
    foreach input $inputs {
        $input connect $driven
    }
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins [$inst getName]/rclk] core_clk slow]
    if {$arrival eq ""} {
        error "core_clk does not reach [$inst getName] through its branch"
    }
    return $arrival
}

# Tries the stage count that the last stage delay promises and its neighbours, and keeps the nearest.
proc aim_macro {inst buffer target report} {
    global stage_delay max_stages
    set bare [set_branch $inst $buffer 0]
    set stages [expr {max(0, min($max_stages, round(($target - $bare) / $stage_delay)))}]
    set tried [dict create 0 $bare]
    while {![dict exists $tried $stages]} {
        set arrival [set_branch $inst $buffer $stages]
        dict set tried $stages $arrival
        if {$stages > 0} {
            set stage_delay [expr {($arrival - $bare) / $stages}]
        }
        if {$arrival < $target - $stage_delay / 2.0 && $stages < $max_stages} {
            incr stages
        } elseif {$arrival > $target + $stage_delay / 2.0 && $stages > 0} {
            incr stages -1
        }
    }
    set best 0
    dict for {count arrival} $tried {
        if {abs($arrival - $target) < abs([dict get $tried $best] - $target)} {
            set best $count
        }
    }
    set arrival [set_branch $inst $buffer $best]
    puts $report [format "%s %s bare_ps %.1f stages %d buffer %s arrival_ps %.1f" [$inst getName] \
        [$inst getOrient] $bare $best [$buffer getName] $arrival]
}

set report [open $out/macro_clock.rpt w]
set branches {}
set branch_gates {}
set branch_names {}
foreach inst [lsort -unique $macro_insts] {
    set box [$inst getBBox]
    set pin_box [[$inst findITerm rclk] getBBox]
    set keepout [expr {int(2.7 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $keepout}]
    } else {
        set x [expr {[$box xMin] - $keepout - int(0.6 * $dbu)}]
    }
    set bank [regsub -all {[^0-9]} [$inst getName] {}]
    set name "macro_clock_$bank"
    if {$macro_gate_pattern eq ""} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin {rclk wclk} {
            [$inst findITerm $pin] connect $net
        }
        $buffer setLocation $x [$pin_box yMin]
        $buffer setPlacementStatus PLACED
    } else {
        # The read gate stands where the buffer would, and the write gate in the row below. The
        # first gate stands in for the buffer in the branch's names and places.
        set gates [dict get $macro_gates [$inst getName]]
        set row [expr {int(0.27 * $dbu)}]
        set width [[[lindex $gates 0] getMaster] getWidth]
        if {[$inst getOrient] ne "MY"} {
            set x [expr {[$box xMin] - $keepout - $width}]
        }
        set index 0
        foreach gate $gates {
            $gate setLocation $x [expr {[$pin_box yMin] - $index * $row}]
            $gate setPlacementStatus PLACED
            [[$gate findITerm GCLK] getNet] setSigType CLOCK
            incr index
        }
        set buffer [lindex $gates 0]
        dict set branch_gates [$buffer getName] $gates
        dict set branch_names [$buffer getName] $name
    }
    lappend branches [list $inst $buffer $bank]
}
set branches [lsort -integer -index 2 $branches]

# Banks 2k and 2k+1 share a pair channel, and their driver stands between their buffers.
set pair_nets {}
foreach {west east} $branches {
    set west_buffer [lindex $west 1]
    set east_buffer [lindex $east 1]
    set pair [expr {[lindex $west 2] / 2}]
    set driver [odb::dbInst_create $block [$db findMaster BUFx12_ASAP7_75t_L] macro_clock_pair_$pair]
    set net [odb::dbNet_create $block macro_clock_pair_${pair}_net]
    $net setSigType CLOCK
    [$driver findITerm A] connect $macro_root_net
    [$driver findITerm Y] connect $net
    set west_box [$west_buffer getBBox]
    set east_box [$east_buffer getBBox]
    $driver setLocation [expr {([$west_box xMin] + [$east_box xMin]) / 2}] \
        [expr {[$west_box yMin] - int(2.16 * $dbu)}]
    $driver setPlacementStatus PLACED
    dict set pair_nets [$west_buffer getName] $net
    dict set pair_nets [$east_buffer getName] $net
}

# The second pass aims again wherever a macro has come more than 8 ps off, since the chain of its
# neighbour loads the pair's driver.
for {set pass 1} {$pass <= 2} {incr pass} {
    estimate_parasitics -placement
    set mean [clock_mean_arrival core_clk slow]
    set target [expr {$mean - $advance}]
    puts $report [format "pass %d register_mean_slow_ps %.1f target_ps %.1f" $pass $mean $target]
    foreach branch $branches {
        lassign $branch inst buffer
        if {$pass > 1} {
            set arrival [clock_arrival [get_pins [$inst getName]/rclk] core_clk slow]
            if {$arrival ne "" && abs($arrival - $target) <= 8.0} {
                continue
            }
        }
        aim_macro $inst $buffer $target $report
    }
}
close $report
detailed_placement
estimate_parasitics -placement
foreach inst [$block getInsts] {
    if {[string match macro_clock_* [$inst getName]] || [string match *_icg_delay* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
}
dict for {macro gates} $macro_gates {
    foreach gate $gates {
        set_dont_touch [get_cells [$gate getName]]
        set_dont_touch [get_nets [[[$gate findITerm GCLK] getNet] getName]]
    }
}

# REPORTS
set ::clock_tree_built 1
write_clock_report $out/clocks.rpt
write_stage_reports $out

write_db $out/cts.odb
write_def $out/cts.def
