# CLOCK ARRIVALS
# Arrival of a rising clock edge at a pin, midway between early and late, in ps after the edge at
# the port. Empty if the clock does not reach the pin rising.
proc clock_arrival {pin clock corner} {
    if {[catch {with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]}]} {
        with_output_to_variable text [list report_arrival -corner $corner -digits 3 $pin]
    }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# Clock pins of the registers and latches on a clock, clock gates and macros aside.
proc clock_register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [string match fakeregfile* $master]} {
            continue
        }
        lappend pins $pin
    }
    return $pins
}

proc clock_mean_arrival {clock corner} {
    set total 0.0
    set count 0
    foreach pin [clock_register_pins $clock] {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register of $clock has a rising clock arrival"
    }
    expr {$total / $count}
}

# CLOCK REPORT
# For each clock and corner the spread of arrivals at the registers, and for each register file
# how far its clock comes ahead of the core_clk register mean.
proc write_clock_report {file} {
    set report [open $file w]
    foreach corner {slow fast} {
        foreach clock [lmap object [all_clocks] {get_name $object}] {
            set arrivals {}
            foreach pin [clock_register_pins $clock] {
                set arrival [clock_arrival $pin $clock $corner]
                if {$arrival ne ""} {
                    lappend arrivals $arrival
                }
            }
            if {![llength $arrivals]} {
                close $report
                error "no arrivals of $clock at $corner"
            }
            set low [tcl::mathfunc::min {*}$arrivals]
            set high [tcl::mathfunc::max {*}$arrivals]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            set mean_of($clock,$corner) $mean
            puts $report [format "clock %s corner %s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
                $clock $corner [llength $arrivals] $low $mean $high [expr {$high - $low}]]
        }
        foreach pin [get_pins -hierarchical */rclk] {
            set arrival [clock_arrival $pin core_clk $corner]
            if {$arrival eq ""} {
                close $report
                error "no core_clk arrival at [get_full_name $pin]"
            }
            puts $report [format "macro %s corner %s arrival_ps %.1f advance_ps %.1f" \
                [get_full_name [get_cells -of_objects $pin]] $corner $arrival [expr {$mean_of(core_clk,$corner) - $arrival}]]
        }
    }
    close $report
}
