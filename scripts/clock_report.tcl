# CLOCK TREES OF THE ROUTED LAYOUT
# Insertion delay and skew of each clock at the registers, and how far each register file's clock
# comes ahead of the core_clk registers, at SS and FF on the extracted parasitics. Fails when a
# figure can't be measured, or when a macro's advance at SS lies outside 40 to 80 ps.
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
source flow/corners.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CLOCK_SPEF_SLOW)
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
if {$failures} {
    exit 1
}
puts "PASS clock trees"
