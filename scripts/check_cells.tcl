# SLVT SHARE AND UTILIZATION OF THE ROUTED LAYOUT
# The share counts standard cells with logic, fillers and taps aside, and may not pass 28%. The
# utilization is cells, taps and macros over the core.
foreach name {CELLS_DEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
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
read_def $::env(CELLS_DEF)

set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER}} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {$type ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$cells == 0} {
    puts "FAIL no standard cells in $::env(CELLS_DEF)"
    exit 1
}
set core [$block getCoreArea]
set share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "cells %d slvt %d slvt_share_pct %.2f utilization_pct %.2f" $cells $slvt $share $utilization]
if {$share > 28.0} {
    puts [format "FAIL SLVT is %.2f%% of the cells, over 28%%" $share]
    exit 1
}
puts "PASS SLVT share"
