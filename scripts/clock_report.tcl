# CLOCK TREES OF THE ROUTED LAYOUT
# Insertion delay and skew of each clock at the registers, and how far each register file's clock
# comes ahead of the core_clk registers, at SS and FF on the extracted parasitics, and the slew at
# the register files' clock pins at SS, TT and FF. Fails when a figure can't be measured, when a
# macro's advance at SS lies outside 40 to 80 ps, or when a macro clock pin's slew passes sign-off's
# clock-pin limit at TT (60 ps) or the register file's transition limit at SS (227 ps).
foreach name {CLOCK_DEF CLOCK_SPEF_SLOW CLOCK_SPEF_FAST CLOCK_REPORT PLATFORM_DIR} {
    if {![info exists ::env($name)] || ($name ne "CLOCK_REPORT" && ![file exists $::env($name)])} {
        puts "FAIL $name is not set or names nothing"
        exit 1
    }
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(CLOCK_DEF)

# The flow's two corners and the typical one, at which sign-off limits clock-pin slew. The slow
# corner's parasitics serve the typical one, as one set of extraction rules serves every corner.
set libs $platform/lib/NLDM
define_corners slow typical fast
foreach {corner process} {slow SS typical TT fast FF} {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $libs/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
        read_liberty -corner $corner $libs/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    read_liberty -corner $corner $libs/fakeregfile_128x64.lib
}
source flow/clocks.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
read_spef -corner typical $::env(CLOCK_SPEF_SLOW)
read_spef -corner fast $::env(CLOCK_SPEF_FAST)

if {[catch {write_clock_report $::env(CLOCK_REPORT)} message]} {
    puts "FAIL $message"
    exit 1
}
set failures 0
set file [open $::env(CLOCK_REPORT)]
while {[gets $file line] >= 0} {
    puts $line
    if {[regexp {^macro (\S+) corner slow arrival_ps \S+ advance_ps (\S+)} $line -> macro advance]} {
        if {$advance < 40.0 || $advance > 80.0} {
            puts "FAIL $macro is clocked $advance ps ahead of the registers at SS, not 40 to 80"
            incr failures
        }
    }
}
close $file

# MACRO CLOCK PIN SLEW
# The worst of the rising and falling slews at each corner, in ps.
set limits {slow 227.0 typical 60.0 fast 227.0}
set report [open $::env(CLOCK_REPORT) a]
foreach pin [get_pins -hierarchical {*/rclk */wclk}] {
    set name [get_full_name $pin]
    set line "macro_pin $name"
    foreach {corner limit} $limits {
        with_output_to_variable text [list report_slews -corner $corner $pin]
        if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
            puts "FAIL no slew at $name at $corner: [string trim $text]"
            exit 1
        }
        set slew [expr {max($rise, $fall)}]
        append line [format " %s_slew_ps %.1f" $corner $slew]
        if {$slew > $limit} {
            puts "FAIL $name has a slew of $slew ps at $corner, over $limit"
            incr failures
        }
    }
    puts $report $line
    puts $line
}
close $report
if {$failures} {
    exit 1
}
puts "PASS clock trees"
