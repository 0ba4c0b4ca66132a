# INPUTS
proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {CLOCK_PINS_DESIGN CLOCK_PINS_SPEF CLOCK_PINS_CORNER CLOCK_PINS_MODE CLOCK_PINS_CORE_PS
        CLOCK_PINS_RING_PS CLOCK_PINS_REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {CLOCK_PINS_DESIGN CLOCK_PINS_SPEF PLATFORM_DIR} {
    if {![file readable $::env($name)]} {
        fail "$name names nothing: $::env($name)"
    }
}
set corner $::env(CLOCK_PINS_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} {
    fail "CLOCK_PINS_CORNER is $corner, not slow, typical or fast"
}
set mode $::env(CLOCK_PINS_MODE)
set sdc constraints/$mode.sdc
if {![file readable $sdc]} {
    fail "no constraints for mode $mode ($sdc)"
}

# A transition in ps replaces the port's driving cell. The word driver keeps the cell of the
# constraints, which gives the figures of sign-off.
set transitions [dict create core_clk $::env(CLOCK_PINS_CORE_PS) ring_clk $::env(CLOCK_PINS_RING_PS)]
dict for {port value} $transitions {
    if {$value ne "driver" && !([string is double -strict $value] && $value > 0)} {
        fail "the transition of $port is '$value', not a time in ps or driver"
    }
}

# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# One corner a session, as sign-off times it.
set libs $platform/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
}
read_liberty $libs/fakeregfile_128x64.lib

# The clock gate's first GCLK fall arc holds when SE is high, and the timer then drops the gate's
# unconditional rise arc, so no rising edge would pass a gate in shift. A copy of each sequential
# library without that condition is read instead, as sign-off reads it.
set mended [file rootname $::env(CLOCK_PINS_REPORT)]_liberty
file mkdir $mended
foreach vt {LVT RVT SLVT} {
    set source $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    set file [open $source]
    set text [read $file]
    close $file
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
        fail "no clock gate arc to mend in $source"
    }
    set copy $mended/[file tail $source]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    read_liberty $copy
}
file delete -force $mended

set design $::env(CLOCK_PINS_DESIGN)
if {[string match *.def $design]} {
    read_def $design
} else {
    read_verilog $design
    link_design osb
}

# Every cell with signal pins needs a timing model, or its paths would go untimed.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
set unmodelled {}
dict for {name master} $masters {
    set signals [lsearch -all -not -regexp [lmap term [$master getMTerms] {$term getSigType}] {^(POWER|GROUND)$}]
    if {[llength $signals] && [sta::find_liberty_cell $name] eq "NULL"} {
        lappend unmodelled $name
    }
}
if {[llength $unmodelled]} {
    fail "cells without a $process timing model: $unmodelled"
}

read_spef $::env(CLOCK_PINS_SPEF)

# CLOCK PORTS
# A set transition takes the place of the constraints' driving cell, which would outweigh it. The
# constraints are then read without their port drivers, and the data inputs get the same cell here,
# before the constraints ask for the first arrival. The port budgets' reference register is thus
# the one nearest the mean arrival at the transition that the partition's tree delivers.
if {[llength [lsearch -all -not -exact [dict values $transitions] driver]]} {
    set file [open $sdc]
    set text [read $file]
    close $file
    if {[string first {set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]} $text] < 0} {
        fail "$sdc no longer drives every input with BUFx2_ASAP7_75t_L, as the data inputs are driven here"
    }
    set ::osb_timing_view 1
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $transitions $name] && [dict get $transitions $name] ne "driver"} {
            set_input_transition [dict get $transitions $name] $port
        } else {
            set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $port
        }
    }
}

# CONSTRAINTS
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Once the constraints have asked for an arrival, the timer keeps each net's reduced model, which
# a later load would not reach. The parasitics are read again, as sign-off does.
read_spef $::env(CLOCK_PINS_SPEF)
source flow/clocks.tcl

set report [open $::env(CLOCK_PINS_REPORT) w]
puts $report "session corner $corner mode $mode design $design spef $::env(CLOCK_PINS_SPEF)"

dict for {port value} $transitions {
    set slews {}
    foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
        set slew [get_property [get_ports $port] $property]
        if {![string is double -strict $slew]} {
            fail "no $property at $port: '$slew'"
        }
        if {$value ne "driver" && abs($slew - $value) > 0.01} {
            fail "$port has a $property of $slew ps, not the $value ps set"
        }
        lappend slews $slew
    }
    puts $report [format "port %s drive %s slew_rise_ps %.1f slew_fall_ps %.1f" $port \
        [expr {$value eq "driver" ? "BUFx2_ASAP7_75t_L" : "transition"}] {*}[lrange $slews 0 1]]
}

# PORT BUDGET REFERENCE
# The register that the constraints took, and how far its arrival now lies from the mean.
set scene [lindex [sta::scenes] 0]
foreach clock {core_clk ring_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
        fail "the constraints took [llength $chosen] reference registers for $clock, not one"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set arrival [clock_arrival $pin $clock $scene]
    set average [mean_clock_arrival $clock]
    if {$arrival eq "" || ![string is double -strict $average]} {
        fail "no arrival at the reference register of $clock"
    }
    puts $report [format "reference %s pin %s arrival_ps %.1f mean_ps %.1f offset_ps %.1f" $clock \
        [get_full_name $pin] $arrival $average [expr {$arrival - $average}]]
}

# TREE
foreach clock {core_clk ring_clk} {
    set arrivals {}
    foreach pin [clock_register_pins $clock] {
        set arrival [clock_arrival $pin $clock $scene]
        if {$arrival eq ""} {
            fail "no rising $clock arrival at [get_full_name $pin]"
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        fail "no registers on $clock"
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $report [format "clock %s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
        $clock [llength $arrivals] $low $mean($clock) $high [expr {$high - $low}]]
}

set macro_pins [get_pins -hierarchical {*/rclk */wclk}]
if {![llength $macro_pins]} {
    fail "no register file clock pins"
}
foreach pin $macro_pins {
    set arrival [clock_arrival $pin core_clk $scene]
    if {$arrival eq ""} {
        fail "no core_clk arrival at [get_full_name $pin]"
    }
    puts $report [format "macro %s arrival_ps %.1f advance_ps %.1f" [get_full_name $pin] $arrival \
        [expr {$mean(core_clk) - $arrival}]]
}

# SLACK
# Worst path of each check, overall, between the registers of each pair of clocks and from or to
# the data ports.
proc worst {label side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
        fail "$label has no slack: '$slack'"
    }
    set line [format "%s slack_ps %.1f startpoint %s endpoint %s" $label $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    return [list $slack $line]
}

set data_inputs [get_ports [lsearch -all -inline -not [lmap port [all_inputs] {get_full_name $port}] *_clk]]
set results {}
foreach {check side} {setup max hold min} {
    set found [worst $check $side]
    if {![llength $found]} {
        fail "no $check path"
    }
    lassign $found slack($check) line
    lappend results $line
    set ends {}
    foreach launch {core_clk ring_clk} {
        foreach capture {core_clk ring_clk} {
            lappend ends "$check $launch registers to $capture registers" \
                [list -from [all_registers -clock $launch] -to [all_registers -clock $capture]]
        }
    }
    lappend ends "$check from inputs" [list -from $data_inputs] "$check to outputs" [list -to [all_outputs]]
    foreach {label through} $ends {
        set found [worst $label $side {*}$through]
        if {[llength $found]} {
            lappend results "  [lindex $found 1]"
        }
    }
}
puts $report [join $results \n]

# WORST PATHS
puts $report ""
with_output_to_variable text {report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1}
puts $report $text
with_output_to_variable text {report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1}
puts $report $text
close $report

set result [format "corner %s mode %s core_clk %s ring_clk %s setup_ps %.1f hold_ps %.1f" $corner $mode \
    [dict get $transitions core_clk] [dict get $transitions ring_clk] $slack(setup) $slack(hold)]
if {$slack(setup) < 0 || $slack(hold) < 0} {
    puts [join $results \n]
    fail "negative slack: $result"
}
puts "PASS clock pins: $result"
