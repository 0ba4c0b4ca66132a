# INPUTS
package require json

set report_lines {}
proc say {line} {
    global report_lines
    puts $line
    lappend report_lines $line
}

proc write_report {} {
    global report_lines
    set file [open $::env(POWER_REPORT) w]
    puts $file [join $report_lines \n]
    close $file
}

proc fail {message} {
    say "FAIL $message"
    write_report
    exit 1
}

foreach name {POWER_RUN POWER_SCOPE POWER_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
}
foreach name {POWER_NETLIST POWER_SPEF POWER_ACTIVITY POWER_LIMITS PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        fail "$name is not set or names nothing"
    }
}
set run $::env(POWER_RUN)
if {$run eq "workload"} {
    foreach name {POWER_SIGNOFF POWER_DEF} {
        if {![info exists ::env($name)] || ![file exists $::env($name)]} {
            fail "$name is not set or names nothing, and the workload is compared with sign-off"
        }
    }
} elseif {$run eq "idle"} {
    if {![info exists ::env(POWER_CYCLES)] || ![string is integer -strict $::env(POWER_CYCLES)]} {
        fail "POWER_CYCLES is not set to the idle run's length in core cycles"
    }
} else {
    fail "POWER_RUN is $run, not workload or idle"
}

# Agreement with sign-off, in mW, of the logic part and each of its components.
set tolerance_mw 0.3

# Nets of the netlist that may lack activity from the simulation, as a share of all nets.
set missing_limit 0.001

say "power by group, run $run"
say "netlist $::env(POWER_NETLIST)"
say "parasitics $::env(POWER_SPEF)"
say "activity $::env(POWER_ACTIVITY) scope $::env(POWER_SCOPE)"

# PER-MACRO FIGURE
# The limits add a fixed power for each register file, which no simulation sees. A limits file may
# include another, whose figures it keeps unless it sets them again.
proc macro_figures {path} {
    set figures {}
    set file [open $path]
    set text [read $file]
    close $file
    foreach {-> included} [regexp -all -inline -line {^\s*include\s*=\s*"([^"]+)"} $text] {
        set figures [dict merge $figures [macro_figures $included]]
    }
    foreach {-> cell value} [regexp -all -inline -line {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $text] {
        dict set figures $cell $value
    }
    return $figures
}
set macro_figures [macro_figures $::env(POWER_LIMITS)]

# LIBRARIES
# The typical corner, as sign-off's power is taken. OpenSTA passes activity from pin to pin only
# along combinational arcs and through cells that it knows as registers, and the register file is
# neither, so its read data pins, and every load on them, would keep no activity behind the
# clock-to-output arc. A copy of its Liberty with that arc marked combinational is read instead. No
# power table changes.
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
set file [open $libs/fakeregfile_128x64.lib]
set text [read $file]
close $file
if {![regsub {(bus\(rdata_out\).*?related_pin\s*:\s*"rclk"\s*;\s*timing_type\s*:\s*)rising_edge} $text \
        {\1combinational} text]} {
    fail "no rising_edge arc from rclk to rdata_out in $libs/fakeregfile_128x64.lib"
}
set macro_lib [file rootname $::env(POWER_REPORT)]_regfile.lib
set file [open $macro_lib w]
puts -nonewline $file $text
close $file
read_liberty $macro_lib

# NETLIST AND PARASITICS
read_verilog $::env(POWER_NETLIST)
link_design osb
read_spef $::env(POWER_SPEF)
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 100} {
    fail "$::env(POWER_SPEF) does not annotate the netlist: [string trim $annotation]"
}

# ACTIVITY
# The simulator escapes every special character of a name. OpenSTA looks instances up by the names
# that it keeps for the netlist, in which only brackets stay escaped, so the dots and dollar signs
# of the instance names are unescaped in a copy before it is read.
proc saif_header {path key} {
    set file [open $path]
    set value ""
    for {set count 0} {$count < 40 && [gets $file line] >= 0} {incr count} {
        if {[regexp "^\\($key (.*)\\)\\s*\$" [string trim $line] -> value]} {
            break
        }
    }
    close $file
    return [string trim $value]
}
set duration [saif_header $::env(POWER_ACTIVITY) DURATION]
set timescale [saif_header $::env(POWER_ACTIVITY) TIMESCALE]
if {![string is wide -strict $duration] || $timescale ne "1 ps"} {
    fail "$::env(POWER_ACTIVITY) has no DURATION in ps (DURATION '$duration', TIMESCALE '$timescale')"
}
set window_ns [expr {$duration / 1000.0}]

set activity [file rootname $::env(POWER_REPORT)]_read.saif
set source [open $::env(POWER_ACTIVITY)]
set copy [open $activity w]
fconfigure $source -buffersize 1000000
fconfigure $copy -buffersize 1000000
while {[gets $source line] >= 0} {
    if {[string match "(INSTANCE *" $line]} {
        set line [string map {\\. . \\$ $} $line]
    }
    puts $copy $line
}
close $source
close $copy
if {[catch {read_saif -scope $::env(POWER_SCOPE) $activity} message]} {
    fail "$::env(POWER_ACTIVITY) does not read: $message"
}
file delete $activity

# Every pin of a cell must take its activity from the simulation. A net counts as covered when
# each of its cells' pins does.
set pins 0
set bare_pins 0
set bare_nets {}
set nets 0
foreach net [get_nets *] {
    set net_pins [get_pins -quiet -of_objects $net]
    if {![llength $net_pins]} {
        continue
    }
    incr nets
    foreach pin $net_pins {
        incr pins
        if {[lindex [get_property $pin activity] 2] ne "saif"} {
            incr bare_pins
            dict set bare_nets [get_full_name $net] 1
        }
    }
}
set bare [dict size $bare_nets]
say [format "activity window %.3f ns, %d of %d pins and %d of %d nets without activity (at most %.1f%% of nets)" \
    $window_ns $bare_pins $pins $bare $nets [expr {100.0 * $missing_limit}]]
if {$pins == 0 || $bare > $missing_limit * $nets} {
    fail [format "%d of %d nets have no activity from the simulation, for example %s" $bare $nets \
        [join [lrange [dict keys $bare_nets] 0 4] ", "]]
}

# The clock ports' own activity gives the periods that the simulation ran.
set simulated {}
foreach port {core_clk ring_clk} {
    lassign [get_property [get_ports $port] activity] density duty origin
    if {$origin ne "saif" || $density <= 0.0} {
        fail "$port has no activity from the simulation"
    }
    dict set simulated $port [expr {2.0e9 / $density}]
}

# CONSTRAINTS
# The functional constraints give the port loads and drivers and hold scan_en low. Their periods
# must be the simulation's. The clocks are then removed: OpenSTA gives each pin of a clock net
# that no gate passes the ideal clock's activity, and keeps the simulated one only behind a gate,
# whereas without clocks every pin takes the simulation's activity. The port delays are read as
# before the tree, without a reference register, because a reference pin outlives its clock and
# crashes the search.
source flow/settings.tcl
read_sdc constraints/func.sdc
foreach port {core_clk ring_clk} {
    set clock [get_clocks -quiet $port]
    if {$clock eq ""} {
        fail "the constraints define no clock $port"
    }
    set period_ns [expr {[sta::time_ui_sta [get_property $clock period]] * 1.0e9}]
    dict set period $port $period_ns
    set ran [dict get $simulated $port]
    say [format "%s constrained at %.3f ns, simulated at %.3f ns" $port $period_ns $ran]
    if {abs($ran - $period_ns) > 0.002 * $period_ns} {
        fail "$port ran at [format %.3f $ran] ns in the simulation and is constrained at [format %.3f $period_ns] ns"
    }
}
delete_clock [all_clocks]
set core_period [dict get $period core_clk]

# WINDOW
# The workload's window is the whole run of the port bench, as sign-off measures it, and the idle
# window is the bench's count of core cycles. A window more than half a core period short or long
# is of another run.
if {$run eq "idle"} {
    set expected_ns [expr {$::env(POWER_CYCLES) * $core_period}]
    set expected_from "$::env(POWER_CYCLES) core cycles"
} else {
    set signoff $::env(POWER_SIGNOFF)
    if {![file exists $signoff/report.json]} {
        fail "$signoff has no report.json"
    }
    set file [open $signoff/report.json]
    set result [::json::json2dict [read $file]]
    close $file
    foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw macro_power_mw workload_ns \
            period_core_clk_ns} {
        if {![dict exists $result figures $figure] || ![string is double -strict [dict get $result figures $figure]]} {
            fail "sign-off's report.json has no figure $figure"
        }
        set figures($figure) [dict get $result figures $figure]
    }
    set expected_ns $figures(workload_ns)
    set expected_from "sign-off's workload"
}
say [format "window %.3f ns, expected %.3f ns from %s" $window_ns $expected_ns $expected_from]
if {abs($window_ns - $expected_ns) > 0.5 * $core_period} {
    fail [format "the activity covers %.3f ns, not the %.3f ns of %s" $window_ns $expected_ns $expected_from]
}

# SIGN-OFF OF THE SAME LAYOUT
# Sign-off lists the DEF that it signed off with its checksum, and its per-instance table must add
# up to its own figures.
if {$run eq "workload"} {
    set def $::env(POWER_DEF)
    if {![dict exists $result inputs $def]} {
        fail "sign-off in $signoff did not sign off $def"
    }
    set checksum [lindex [exec sha256sum $def] 0]
    if {$checksum ne [dict get $result inputs $def]} {
        fail "sign-off in $signoff signed off another $def"
    }
    if {abs($figures(period_core_clk_ns) - $core_period) > 0.001} {
        fail "sign-off ran core_clk at $figures(period_core_clk_ns) ns"
    }
    say "sign-off $signoff, of $def ($checksum)"
}

# CLOCK TREES
# Each clock is followed from its port through buffers, inverters and clock gates to the pins that
# end it. A gate whose clock reaches a register file belongs to the macro branch, with the cells
# under it, as do the cells named macro_clock_*.
proc is_buffer {inst} {
    set cell [get_lib_cells -of_objects $inst]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}
proc is_gate {inst} {
    string match ICG* [get_property $inst ref_name]
}
proc is_memory {inst} {
    get_property [get_lib_cells -of_objects $inst] is_memory
}

set tree {}
set gates {}
set sinks {}
foreach port {core_clk ring_clk} {
    set todo [list [list [get_nets $port] ""]]
    while {[llength $todo]} {
        lassign [lindex $todo end] net gate
        set todo [lrange $todo 0 end-1]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[dict exists $tree $name] || [dict exists $gates $name]} {
                continue
            }
            if {[is_buffer $inst]} {
                dict set tree $name $gate
                set next $gate
            } elseif {[is_gate $inst] && [get_property $pin lib_pin_name] eq "CLK"} {
                dict set gates $name $port
                set next $name
            } else {
                dict set sinks [get_full_name $pin] [list $port $gate]
                continue
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set output_net [get_nets -quiet -of_objects $output]
                if {$output_net ne ""} {
                    lappend todo [list $output_net $next]
                }
            }
        }
    }
}

set macro_gates {}
dict for {pin where} $sinks {
    set gate [lindex $where 1]
    if {$gate ne "" && [is_memory [get_cells -of_objects [get_pins $pin]]]} {
        dict set macro_gates $gate 1
    }
}
set kind {}
dict for {name gate} $tree {
    if {[string match macro_clock_* $name] || [dict exists $macro_gates $gate]} {
        dict set kind $name tree_macro
    } elseif {$gate eq ""} {
        dict set kind $name tree_trunk
    } else {
        dict set kind $name tree_gated
    }
}
dict for {name port} $gates {
    dict set kind $name [expr {[dict exists $macro_gates $name] ? "tree_macro" : "gates"}]
}

# POWER BY GROUP
# Fillers and taps have no Liberty and no power.
set groups {macro_clock macro_other macro_leakage tree_trunk tree_gated tree_macro gates registers buffers other}
foreach group $groups {
    set power($group) {0.0 0.0 0.0}
    set count($group) 0
}
proc add {group values} {
    global power
    set power($group) [lmap sum $power($group) value $values {expr {$sum + 1.0e3 * $value}}]
}

set registers {}
foreach inst [all_registers -cells] {
    dict set registers [get_full_name $inst] 1
}
set macros {}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq "NULL"} {
        continue
    }
    set name [get_full_name $inst]
    set values [lrange [sta::instance_power $inst $scene] 0 2]
    if {[is_memory $inst]} {
        lappend macros $inst
        add macro_other [list [lindex $values 0] [lindex $values 1] 0.0]
        add macro_leakage [list 0.0 0.0 [lindex $values 2]]
        continue
    }
    if {[dict exists $kind $name]} {
        set group [dict get $kind $name]
    } elseif {[dict exists $registers $name]} {
        set group registers
    } elseif {[is_buffer $inst]} {
        set group buffers
    } else {
        set group other
    }
    add $group $values
    incr count($group)
}

# REGISTERS CLOCKED ON EVERY CYCLE
# A register counts when its clock pin toggles at least 99% as often as its clock's port.
set every 0
set reached 0
set total_registers [dict size $registers]
dict for {name -} $registers {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        set pin_name [get_full_name $pin]
        if {![dict exists $sinks $pin_name]} {
            continue
        }
        incr reached
        set port [lindex [dict get $sinks $pin_name] 0]
        set density [lindex [get_property $pin activity] 0]
        set port_density [lindex [get_property [get_ports $port] activity] 0]
        if {$density >= 0.99 * $port_density} {
            incr every
        }
    }
}
if {$reached != $total_registers} {
    fail "$reached of $total_registers registers are reached by a clock from its port"
}

# REGISTER FILE CLOCK PINS
# Their part is the macros' internal power less what it comes to with those pins held still.
set count(macro_clock) [llength $macros]
set count(macro_other) [llength $macros]
set count(macro_leakage) [llength $macros]
set clock_pins {}
set pulsed 0
foreach inst $macros {
    foreach pin_name {rclk wclk} {
        set pin [get_pins [get_full_name $inst]/$pin_name]
        lappend clock_pins $pin
        if {[lindex [get_property $pin activity] 0] >= 0.99 * [lindex [get_property [get_ports core_clk] activity] 0]} {
            incr pulsed
        }
    }
}
set with_clocks 0.0
foreach inst $macros {
    set with_clocks [expr {$with_clocks + [lindex [sta::instance_power $inst $scene] 0]}]
}
set_power_activity -pins $clock_pins -density 0 -duty 0
set without_clocks 0.0
foreach inst $macros {
    set without_clocks [expr {$without_clocks + [lindex [sta::instance_power $inst $scene] 0]}]
}
set clock_mw [expr {1.0e3 * ($with_clocks - $without_clocks)}]
set power(macro_clock) [list $clock_mw 0.0 0.0]
set power(macro_other) [lreplace $power(macro_other) 0 0 [expr {[lindex $power(macro_other) 0] - $clock_mw}]]

# REPORT
set names {
    macro_clock   "register files: rclk and wclk pins"
    macro_other   "register files: other pins"
    macro_leakage "register files: leakage"
    tree_trunk    "clock tree: trunk"
    tree_gated    "clock tree: under the clock gates"
    tree_macro    "clock tree: macro branch"
    gates         "clock gates"
    registers     "registers"
    buffers       "buffers and inverters outside the tree"
    other         "other logic"
}
proc row {label cells values} {
    lassign $values internal switching leakage
    format "%-42s %7s %9.3f %9.3f %9.3f %9.3f" $label $cells $internal $switching $leakage \
        [expr {$internal + $switching + $leakage}]
}
proc sum {groups} {
    global power
    set total {0.0 0.0 0.0}
    foreach group $groups {
        set total [lmap a $total b $power($group) {expr {$a + $b}}]
    }
    return $total
}

say ""
say [format "%-42s %7s %9s %9s %9s %9s" "group (mW)" cells internal switching leakage total]
foreach {group label} $names {
    say [row $label $count($group) $power($group)]
}
set logic [sum [lrange $groups 3 end]]
set simulated_total [sum $groups]
set logic_cells 0
foreach group [lrange $groups 3 end] {
    incr logic_cells $count($group)
}
say [row "logic part (total less register files)" $logic_cells $logic]
say [row "total from the simulation" "" $simulated_total]

set macro_cell [get_property [get_lib_cells -of_objects [lindex $macros 0]] name]
if {![dict exists $macro_figures $macro_cell]} {
    fail "$::env(POWER_LIMITS) gives no macro_mw for $macro_cell"
}
set per_macro [dict get $macro_figures $macro_cell]
set added [expr {[llength $macros] * $per_macro}]
say [format "%-42s %7s %39.3f" "limits' figure, $per_macro mW a register file" [llength $macros] $added]
say [format "%-42s %7s %39.3f" "total with the limits' figure" "" \
    [expr {[::tcl::mathop::+ {*}$simulated_total] + $added}]]
say ""
say [format "registers clocked on every cycle: %d of %d (%.1f%%)" $every $total_registers \
    [expr {100.0 * $every / $total_registers}]]
say "register file clock pins pulsed on every cycle: $pulsed of [llength $clock_pins]"

# AGREEMENT WITH SIGN-OFF
# Sign-off's logic part is its total less its rows of the register files, whose sum with the
# limits' figure must give its macro power.
if {$run eq "idle"} {
    say ""
    say "The idle run has no sign-off figure to compare with, and is reported only."
    write_report
    exit 0
}

set table $signoff/power/instances.tsv
if {![file exists $table]} {
    fail "sign-off's per-instance table $table is missing"
}
set so_all {0.0 0.0 0.0}
set so_macros {0.0 0.0 0.0}
set so_macro_count 0
set file [open $table]
fconfigure $file -buffersize 1000000
gets $file header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    fail "sign-off's per-instance table has the header '$header'"
}
while {[gets $file line] >= 0} {
    lassign [split $line \t] instance cell internal switching leakage
    set values [list $internal $switching $leakage]
    set so_all [lmap a $so_all b $values {expr {$a + 1.0e3 * $b}}]
    if {$cell eq $macro_cell} {
        set so_macros [lmap a $so_macros b $values {expr {$a + 1.0e3 * $b}}]
        incr so_macro_count
    }
}
close $file
foreach figure {internal_power_mw switching_power_mw leakage_power_mw} value $so_all {
    if {abs($value - $figures($figure)) > 0.001} {
        fail [format "sign-off's per-instance table adds up to %.4f mW of %s, against its %.4f" $value $figure \
            $figures($figure)]
    }
}
if {$so_macro_count != [llength $macros]} {
    fail "sign-off's table has $so_macro_count register files, the netlist [llength $macros]"
}
set so_macro_total [::tcl::mathop::+ {*}$so_macros]
if {abs($figures(macro_power_mw) - $so_macro_total - $added) > 0.01} {
    fail [format "sign-off's macro power %.3f mW is not its register files' %.3f mW and the limits' %.3f mW" \
        $figures(macro_power_mw) $so_macro_total $added]
}

set so_logic [lmap a $so_all b $so_macros {expr {$a - $b}}]
lappend so_logic [::tcl::mathop::+ {*}$so_logic]
lappend logic [::tcl::mathop::+ {*}$logic]
say ""
say [format "%-28s %9s %9s %9s %9s" "logic part against sign-off" report sign-off difference limit]
set misses 0
foreach label {internal switching leakage total} ours $logic theirs $so_logic {
    set difference [expr {$ours - $theirs}]
    set verdict [expr {abs($difference) <= $tolerance_mw ? "" : "  over"}]
    if {$verdict ne ""} {
        incr misses
    }
    say [format "%-28s %9.3f %9.3f %+9.3f %9.3f%s" $label $ours $theirs $difference $tolerance_mw $verdict]
}
say [format "sign-off power_mw %.3f, report with the limits' figure %.3f" $figures(power_mw) \
    [expr {[::tcl::mathop::+ {*}$simulated_total] + $added}]]
if {$misses} {
    fail "the logic part differs from sign-off's by more than $tolerance_mw mW in $misses of 4 figures"
}
say "PASS power by group agrees with sign-off within $tolerance_mw mW"
write_report
