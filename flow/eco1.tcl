set build $::env(BUILD)
set start $::env(ECO_START)
set out $build/eco1
file mkdir $out $build/stitch $build/fill

read_db $start/final/osb.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $out/eco1.rpt w]

# QUERIES
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_buffer {inst} {
    regexp {^(BUF|HB|CLKBUF)} [[$inst getMaster] getName]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    expr {[$master getType] eq "CORE" && ![regexp {^(SDF|DFF|DLL|DHL|ICG|TAP|FILLER|DECAP|TIE)} [$master getName]]}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    lassign [center $a] ax ay
    lassign [center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# START CELLS
# Every cell of the routed start keeps its place; the fillers come out and are placed again
# around the new cells at the end.
set start_places {}
foreach inst [$block getInsts] {
    if {![string match FILLER* [$inst getName]]} {
        dict set start_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    }
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

set start_pins {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_pins [$net getName] [net_pins $net]
    }
}
remove_fillers
global_route -start_incremental

# NETLIST CHANGE
# The list comes from the two synthesized netlists: new registers, the cones of every register
# input that differs, and the nets of the routed netlist that those cones may read.
set patch [open $::env(ECO_PATCH)]
set lines [lmap line [split [read $patch] \n] {expr {[string match #* $line] || $line eq "" ? [continue] : $line}}]
close $patch

proc new_name {name} {
    return eco1_[string trim $name _]
}

# The database keeps the brackets of a register's name escaped, as the netlist reader leaves them.
proc register_name {name} {
    string map {[ \\[ ] \\]} $name
}

set added {}
foreach line $lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register {
            lassign $fields - name master
            if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
                set master SDFHx${size}_ASAP7_75t_$flavour
            }
            set inst [odb::dbInst_create $block [$db findMaster $master] [register_name $name]]
        }
        logic {
            lassign $fields - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] [new_name $name]]
        }
        default {
            continue
        }
    }
    if {$inst eq "NULL"} {
        error "cannot create [lindex $fields 1] of [lindex $fields 2]"
    }
    dict set added [$inst getName] $inst
}

proc patch_inst {name} {
    set inst [$::block findInst [new_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [register_name $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

proc patch_net {name} {
    set net [$::block findNet [new_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [new_name $name]]
    }
    return $net
}

# A port is read behind its input buffer, and behind the delay cells that its other loads share.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    while {[llength [loads_of $net]] == 1} {
        set inst [[lindex [loads_of $net] 0] getInst]
        if {![is_buffer $inst]} {
            break
        }
        set net [[lindex [$inst getITerms] [lsearch -exact [lmap iterm [$inst getITerms] {$iterm isOutputSignal}] 1]] getNet]
    }
    return $net
}

# Outputs first, so that every net that a new pin reads has its driver.
set connections {}
foreach direction {out in} {
    foreach line $lines {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "connect" && [lindex $fields 3] eq $direction} {
            lappend connections $fields
        }
    }
}
set ties 0
foreach fields $connections {
    lassign $fields - name pin direction kind value pin_name
    set iterm [[patch_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
    }
    switch $kind {
        net {
            set net [patch_net $value]
        }
        pin {
            set net [[[patch_inst $value] findITerm $pin_name] getNet]
        }
        port {
            set net [expr {$value in {core_clk ring_clk scan_en} ? [[$block findBTerm $value] getNet] : [port_net $value]}]
        }
        reuse {
            set net [$block findNet $value]
        }
        const {
            set tie [odb::dbInst_create $block [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]] eco1_tie_$ties]
            incr ties
            dict set added [$tie getName] $tie
            set net [odb::dbNet_create $block [$tie getName]_net]
            [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
        }
    }
    if {$net eq "NULL"} {
        error "no net for $name/$pin ($kind $value)"
    }
    $iterm connect $net
}

# CHANGED REGISTER INPUTS
# The new cone drives the net that the old cone drove, behind any buffers and delay cells on the
# way to the pin, so the repairs on that way stay. The old cone is then swept.
set swept {}
proc sweep {inst {keep {}}} {
    set todo [list [$inst getName]]
    while {[llength $todo]} {
        set name [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        set inst [$::block findInst $name]
        if {$inst eq "NULL" || [dict exists $keep $name] || ![is_logic $inst]} {
            continue
        }
        set used 0
        set inputs {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {[llength [loads_of $net]] || [llength [$net getBTerms]]} {
                    set used 1
                }
            } elseif {[lsearch -exact $inputs [$net getName]] < 0} {
                lappend inputs [$net getName]
            }
        }
        if {$used} {
            continue
        }
        dict set ::swept [$inst getName] [[$inst getMaster] getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
        foreach name $inputs {
            set net [$::block findNet $name]
            if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
                odb::dbNet_destroy $net
                continue
            }
            if {[set driver [driver_of $net]] ne ""} {
                lappend todo [[$driver getInst] getName]
            }
        }
    }
}

foreach line $lines {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "redrive"} {
        continue
    }
    lassign $fields - name pin value
    set net [[[patch_inst $name] findITerm $pin] getNet]
    set driver [driver_of $net]
    while {$driver ne "" && [is_buffer [$driver getInst]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        set driver [driver_of $net]
    }
    set new [patch_net $value]
    set root [driver_of $new]
    if {$driver eq "" || $root eq ""} {
        error "no driver to exchange on $name/$pin"
    }
    set old [$driver getInst]
    set old_name [$old getName]
    set net_name [$net getName]
    $driver disconnect
    foreach iterm [$new getITerms] {
        $iterm disconnect
        $iterm connect $net
    }
    odb::dbNet_destroy $new
    sweep $old $added
    puts $report "redriven $name/$pin net $net_name old_driver $old_name"
}

# Copied cells whose output nobody reads are left out.
foreach {name inst} $added {
    if {[is_logic $inst]} {
        sweep $inst
    }
}
foreach name [dict keys $swept] {
    if {[dict exists $added $name]} {
        dict unset added $name
        dict unset swept $name
    }
}
puts $report "added [dict size $added] removed [dict size $swept]"
foreach {name master} $swept {
    puts $report "removed $name $master"
}
write_db $out/edit.odb

# NEW CLOCK GATES
# A new gate drives its register group with no tree below it, so it is sized for its sinks.
foreach {name inst} $added {
    if {[regexp {^ICGx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} {
        set sinks [llength [loads_of [[$inst findITerm GCLK] getNet]]]
        set size [expr {$sinks > 12 ? 4 : $sinks > 4 ? 2 : 1}]
        $inst swapMaster [$db findMaster ICGx${size}_ASAP7_75t_$flavour]
        puts $report "clock_gate $name sinks $sinks ICGx$size"
    }
}

# PLACEMENT
# Each new cell starts at the mean of the placed pins on its nets, and cells that reach only new
# cells follow in later passes. Every start cell is locked while the new ones are legalized.
foreach {name inst} $added {
    $inst setPlacementStatus NONE
}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach {name inst} $added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour ne $inst && [$neighbour isPlaced]} {
                    lassign [center $neighbour] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs]} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach {name inst} $added {
    if {![$inst isPlaced]} {
        error "no placed neighbour for $name"
    }
}
foreach name [dict keys $start_places] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    $inst setPlacementStatus [lindex $place 1]
    if {[$inst getLocation] ne [lindex $place 0]} {
        error "start cell $name moved"
    }
}
check_placement -verbose

# CLOCKS
# A new register on a clock port or on a gated clock takes the net of the nearest flop on that
# clock's tree, which is a leaf, and a new clock gate the net of the nearest clock gate, which
# the tree builder hung higher to make up for the gate's delay. The rest of the tree is unchanged.
proc clock_leaves {net} {
    set leaves [list $net]
    set todo [list $net]
    while {[llength $todo]} {
        set net [lindex $todo end]
        set todo [lrange $todo 0 end-1]
        foreach iterm [loads_of $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst] || [regexp {^(INV|CLKINV)} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend leaves $output
                    lappend todo $output
                }
            }
        }
    }
    return $leaves
}

proc is_register {inst} {
    regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]
}

foreach {name inst} $added {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set kind [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? {^ICG} : {^(SDF|DFF)}}]
    set source [$clock getNet]
    set best ""
    foreach leaf [clock_leaves $source] {
        foreach iterm [loads_of $leaf] {
            set other [$iterm getInst]
            if {![regexp $kind [[$other getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"
                    || [dict exists $added [$other getName]]} {
                continue
            }
            set length [distance $inst $other]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $leaf]
            }
        }
    }
    if {$best eq ""} {
        if {[llength [$source getBTerms]]} {
            error "no leaf of [$source getName] for $name"
        }
        continue
    }
    $clock disconnect
    $clock connect [lindex $best 1]
    puts $report "clock $name [[lindex $best 1] getName]"
}

# SCAN ENABLE AND CHAINS
# The new scan flops take the scan enable of the nearest scan flop. Each goes into the chain of
# the nearest flop of its own clock, just ahead of it, where the flop before is of the same clock
# or a lockup latch, so that every chain keeps its clock segments and its lockup latches.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set scan_flops {}
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DLL|DHL)} [[$inst getMaster] getName]]} {
        dict set roots [$inst getName] [clock_root [$inst findITerm CLK]]
        if {[regexp {^SDF} [[$inst getMaster] getName]] && ![dict exists $added [$inst getName]]} {
            lappend scan_flops [list $inst [dict get $roots [$inst getName]]]
        }
    }
}

foreach {name inst} $added {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
        continue
    }
    set best ""
    foreach entry $scan_flops {
        set length [distance $inst [lindex $entry 0]]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length [[[lindex $entry 0] findITerm SE] getNet]]
        }
    }
    $enable disconnect
    $enable connect [lindex $best 1]
}

set stitched 0
foreach {name inst} $added {
    set scan_in [$inst findITerm SI]
    if {$scan_in eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    set best ""
    foreach entry $scan_flops {
        lassign $entry other other_root
        if {$other_root ne $root} {
            continue
        }
        set before [[$other findITerm SI] getNet]
        set driver [driver_of $before]
        while {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        if {$driver ne ""} {
            set previous [$driver getInst]
            if {![dict exists $roots [$previous getName]]} {
                continue
            }
            if {![string match scan_lockup_* [$previous getName]] && [dict get $roots [$previous getName]] ne $root} {
                continue
            }
        }
        set length [distance $inst $other]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $other]
        }
    }
    if {$best eq ""} {
        error "no chain of $root for $name"
    }
    set next [lindex $best 1]
    set before [[$next findITerm SI] getNet]
    $scan_in connect $before
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    lappend scan_flops [list $inst $root]
    dict set roots $name $root
    incr stitched
    puts $report "stitched $name ahead_of [$next getName]"
}

# CHAIN REPORT
# Each chain is traced from its scan_in port to its scan_out port, through the ports' buffers.
proc is_repeater {inst} {
    regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The scan inputs and ports that a net reaches, directly or through buffers and inverter pairs.
proc scan_reach {net} {
    set found {}
    set todo [list $net]
    for {set step 0} {$step < 8 && [llength $todo]} {incr step} {
        set next {}
        foreach net $todo {
            foreach bterm [$net getBTerms] {
                lappend found [list port [$bterm getName]]
            }
            foreach iterm [loads_of $net] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
                    lappend found [list inst $inst]
                } elseif {[is_repeater $inst]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set todo $next
    }
    return $found
}

set chains [open $build/stitch/chains.rpt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set lockups 0
    set first ""
    set last ""
    while {1} {
        set reach [scan_reach $net]
        set next [lsearch -all -inline -index 0 $reach inst]
        if {[llength $next] > 1} {
            error "chain $chain forks after $last"
        }
        if {![llength $next]} {
            if {[lsearch -exact $reach [list port "scan_out\[$chain\]"]] < 0} {
                error "chain $chain does not end on scan_out\[$chain\]"
            }
            break
        }
        set next [lindex $next 0 1]
        if {[string match scan_lockup_* [$next getName]]} {
            incr lockups
            set net [[$next findITerm Q] getNet]
        } else {
            incr flops
            if {$first eq ""} {
                set first [$next getName]
            }
            set last [$next getName]
            set net [[$next findITerm QN] getNet]
        }
    }
    puts $chains [format "chain %d flops %d lockups %d first %s last %s" $chain $flops $lockups $first $last]
}
close $chains
write_db $out/place.odb

# TIMING OF THE NEW CELLS
# The new cones come from a synthesis that timed them without the clock gate's delay and the
# wires of their places. Setup is repaired on the placement's estimate with every start cell and
# net held, so only new cells are sized or buffered, and they are legalized again.
set held_insts {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![string match eco1_* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 30 -skip_buffer_removal
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    $inst setPlacementStatus [lindex $place 1]
    if {[$inst getLocation] ne [lindex $place 0]} {
        error "start cell $name moved"
    }
}
foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set before $added
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] && ![string match FILLER* $name]} {
        dict set added $name $inst
        if {![dict exists $before $name]} {
            puts $report "repair_cell $name [[$inst getMaster] getName]"
        }
    }
}
puts $report "added_after_repair [dict size $added]"
set list [open $out/added.txt w]
puts $list [join [lsort [dict keys $added]] \n]
close $list
write_db $out/repair.odb

# ROUTE
# Only nets whose pins changed lose their wires; the router then routes those.
set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts $report "rerouted_nets [dict size $touched]"
global_route -end_incremental
write_db $out/global_route.odb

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
write_db $out/route.odb

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $out/antenna.rpt]
puts $report "antenna_violations $antennas"
close $report

write_db $build/fill/fill.odb
write_def $build/fill/fill.def
