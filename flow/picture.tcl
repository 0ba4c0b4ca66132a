set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set def $build/place/place.def
set png $build/picture/osb.png
if {[info exists ::env(PICTURE_DEF)]} {
    set def $::env(PICTURE_DEF)
}
if {[info exists ::env(PICTURE_PNG)]} {
    set png $::env(PICTURE_PNG)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $def

# VIEW
# Cells, macros and pins; wires and the supply grid would hide the floorplan. PICTURE_CLOCKS shows
# the routed clock nets on top.
foreach group {Signal Clock Power Ground} {
    gui::set_display_controls "Nets/$group" visible false
}
if {[info exists ::env(PICTURE_CLOCKS)]} {
    gui::set_display_controls "Nets/Clock" visible true
}

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 640 $png
