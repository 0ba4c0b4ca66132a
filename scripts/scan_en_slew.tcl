foreach name {SLEW_NETLIST SLEW_SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL $name is not set or names nothing"
        exit 1
    }
}

# LIBRARIES
set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach vt {LVT RVT SLVT} {
    read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeregfile_128x64.lib
read_verilog $::env(SLEW_NETLIST)
link_design osb
read_spef $::env(SLEW_SPEF)

# SCAN ENABLE TREE
# The modes hold scan_en constant, so its slews are taken here without their case analysis, from
# the driver that sign-off gives every port. Each net of the tree, from the port down to the
# leaf buffers, is reported with its driver and its worst slew at a load.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports scan_en]
set_load 5 [get_ports scan_en]
set nets [get_nets scan_en]
set report {}
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        set cell [get_cells -of_objects $pin]
        if {[get_property [get_lib_cells -of_objects $cell] is_buffer] || [string match scan_en_* [get_name $cell]]} {
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                lappend nets [get_nets -of_objects $output]
            }
        }
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_cell [expr {$driver eq "" ? "port" : [get_property [get_cells -of_objects $driver] ref_name]}]
    lappend report [list [get_full_name $net] $driver_cell $worst $worst_pin]
}
foreach line [lsort -real -decreasing -index 2 $report] {
    lassign $line net driver slew pin
    puts [format "net %s driver %s slew_ps %.1f at %s" $net $driver $slew $pin]
}
