set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set out $build/floorplan
file mkdir $out

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
source flow/corner.tcl
read_verilog $build/synth/osb.v
link_design osb
read_sdc constraints/func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[$db getTech] getDbUnitsPerMicron]

# AREA AFTER THE SCAN SWAP
# The core is sized for the netlist that placement will see: every flop counted as its scan twin,
# with an inverter where the twin's QN replaces a Q, and one lockup latch for each chain.
proc master_area {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "no cell $name in the libraries"
    }
    set dbu [[$db getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + [master_area $db $name]}]
    } elseif {[regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} $name -> edge inverted size flavour]} {
        set cell_area [expr {$cell_area + [master_area $db SDF${edge}x${size}_ASAP7_75t_$flavour]}]
        if {$inverted eq ""} {
            set cell_area [expr {$cell_area + [master_area $db INVx1_ASAP7_75t_$flavour]}]
        }
    } else {
        set cell_area [expr {$cell_area + [master_area $db $name]}]
    }
}
set chains 8
set cell_area [expr {$cell_area + $chains * [master_area $db DLLx1_ASAP7_75t_L]}]

# OUTLINE
# A 3:2 die, wider than high, whose core holds cells and macros at 48%. The height is a multiple of
# 0.54 um (two rows), so the width is a whole number of sites, and the core keeps 1.08 um free all
# round for the pins.
set utilization [setting utilization 0.48]
set margin 1.08
set core_need [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_need)) / 3.0}]
set height [expr {ceil($height / 0.54 - 1e-9) * 0.54}]
set width [expr {1.5 * $height}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$width - $margin}]
set core_y1 [expr {$height - $margin}]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze, so a netlist that asks for another one stops here.
set frozen_width 159.57
set frozen_height 106.38
if {abs($width - $frozen_width) > 0.001 || abs($height - $frozen_height) > 0.001} {
    error [format "the netlist asks for a %.2f x %.2f um die, not the frozen %.2f x %.2f um" \
        $width $height $frozen_width $frozen_height]
}

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Routes start on M2, since M1 holds the cells' pins and rails, and end on M7, since M8 and M9
# carry power only.
set_routing_layers -signal M2-M7 -clock M2-M7

# BANK ROWS
# Banks 0 to 3 form the upper row and 4 to 7 the lower one, west to east. Each pair faces one
# channel: the western bank is mirrored (MY), so its pins on M4 look east, and the eastern one
# stays R0 with its pins looking west. The channel holds the pair's Q and W registers and the hold
# buffers of the macros' inputs, 14 um of rows between keep-outs of 2.16 um.
set banks [llength $macros]
if {$banks % 4 != 0} {
    error "the floorplan takes banks in pairs on two rows; found $banks macros"
}
foreach inst $macros {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "no bank index in the macro name [$inst getName]"
    }
    set by_bank($bank) $inst
}
set master [[lindex $macros 0] getMaster]
set macro_w [expr {double([$master getWidth]) / $dbu}]
set macro_h [expr {double([$master getHeight]) / $dbu}]
set keepout_x 2.16
set keepout_y 1.08
set site 0.054
# The macros stand on the site grid, and the rows between their keep-outs start and end on it, so
# each rounding can take up to a site from the channel's rows: release 1.1's floorplan leaves
# 13.986 um. A level that sets channel_slack_sites widens the channel by that many sites; two
# keep at least 14.04 um of rows.
set channel_nominal [expr {14.04 + 2 * $keepout_x}]
set channel [expr {$channel_nominal + [setting channel_slack_sites 0] * $site}]
set pair_w [expr {2 * $macro_w + $channel}]
set pairs_per_row [expr {$banks / 4}]

# West of the rows lie decode, the residency table and the ring node. The eastern pair sits flush
# with the core's east edge, where no pins are. What is left between goes to the pairs' gaps. The
# west block keeps the width that it has without the slack, so that the fill controls' pins stay
# west of every macro, and the slack comes out of the gaps.
set free_x [expr {$core_x1 - $core_x0 - $pairs_per_row * $pair_w}]
set west_w [expr {0.55 * ($core_x1 - $core_x0 - $pairs_per_row * (2 * $macro_w + $channel_nominal))}]
set gap_w [expr {$pairs_per_row > 1 ? ($free_x - $west_w) / ($pairs_per_row - 1) : 0}]

# North of the rows lie the X and A0 registers, between them the crossbar, and south of them the
# fill skid, F0, the rotator and the writeback queue, which hold the most flops.
set free_y [expr {$core_y1 - $core_y0 - 2 * $macro_h}]
set south_h [expr {0.40 * $free_y}]
set crossbar_h [expr {0.35 * $free_y}]
set lower_y [expr {floor(($core_y0 + $south_h) / 2.16) * 2.16}]
set upper_y [expr {ceil(($lower_y + $macro_h + $crossbar_h) / 2.16) * 2.16}]

for {set bank 0} {$bank < $banks} {incr bank} {
    if {![info exists by_bank($bank)]} {
        error "no macro for bank $bank"
    }
    set row [expr {$bank / ($banks / 2)}]
    set column [expr {$bank % ($banks / 2)}]
    set pair [expr {$column / 2}]
    set pair_x [expr {$core_x0 + $west_w + $pair * ($pair_w + $gap_w)}]
    if {$pair == $pairs_per_row - 1} {
        set pair_x [expr {$core_x1 - $pair_w}]
    }
    if {$column % 2 == 0} {
        set x [expr {ceil($pair_x / $site) * $site}]
        set orientation MY
    } else {
        set x [expr {floor(($pair_x + $pair_w - $macro_w) / $site) * $site}]
        set orientation R0
    }
    set y [expr {$row == 0 ? $upper_y : $lower_y}]
    set inst $by_bank($bank)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $keepout_x -halo_width_y $keepout_y

# PINS
# The array port is north and the register file south, spread over M5 and M7. The fill controls
# sit at the west end of the south edge, nearest the residency table. Decoded operations, the
# ring, clocks, resets and scan are west. The east edge has no pins.
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}
set north [port_names {op_* acc_*}]
set fill_control [port_names {fill_valid fill_tag* fill_last fill_ready}]
set south {}
foreach name [port_names {fill_* wb_*}] {
    if {$name ni $fill_control} {
        lappend south $name
    }
}
set west [port_names {dop_* ring_* core_clk rst_n scan_en}]
set west_end [expr {$core_x0 + $west_w}]
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $fill_control -region bottom:$core_x0-$west_end
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $west -region left:*

# Chain k is stitched through the k-th band of flops from the south, out east and back west, so
# both its ends sit in the middle of that band on the west edge.
set band [expr {($core_y1 - $core_y0) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set low [expr {$core_y0 + ($chain + 0.3) * $band}]
    set high [expr {$core_y0 + ($chain + 0.7) * $band}]
    set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] -region left:$low-$high
}

# A speed grade in the slot of another layout takes that layout's pins from its abstract, shape
# for shape, so that the partition sees the same abstract. The supply pins come from the grid.
proc copy_pins {lef} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set file [open $lef rb]
    set text [encoding convertfrom utf-8 [zlib gunzip [read $file]]]
    close $file
    set copied 0
    set name ""
    foreach line [split $text "\n"] {
        if {[regexp {^  PIN (\S+)$} $line -> name]} {
            set body {}
        } elseif {$name ne "" && $line eq "  END $name"} {
            set body [join $body " "]
            if {[regexp {USE (POWER|GROUND) ;} $body]} {
                set name ""
                continue
            }
            if {![regexp {^DIRECTION \w+ ; USE SIGNAL ; PORT LAYER (\S+) ; RECT (\S+) (\S+) (\S+) (\S+) ; END$} \
                    $body -> layer x0 y0 x1 y1]} {
                error "pin $name in $lef is not one shape"
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                error "the netlist has no port $name for the pin in $lef"
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {
                expr {round($value * $dbu)}
            }]
            $pin setPlacementStatus PLACED
            incr copied
            set name ""
        } elseif {$name ne ""} {
            lappend body {*}[string trim $line]
        }
    }
    set ports [llength [lmap bterm [$block getBTerms] {expr {[[$bterm getNet] isSpecial] ? [continue] : $bterm}}]]
    if {$copied != $ports} {
        error "$lef places $copied pins for $ports signal ports"
    }
}

set pins_from [setting pins_from ""]
if {$pins_from eq ""} {
    place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -exclude right:* -corner_avoidance 2.16
} else {
    copy_pins $pins_from
}

# REPORTS
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set report [open $out/floorplan.rpt w]
puts $report [format "die_um %.3f x %.3f" $width $height]
puts $report [format "core_um %.3f x %.3f" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "cell_area_after_scan_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "pair_channel_um %.3f keepout_um %.2f %.2f" $channel $keepout_x $keepout_y]
for {set bank 0} {$bank < $banks} {incr bank} {
    set inst $by_bank($bank)
    set box [$inst getBBox]
    puts $report [format "bank %d %s %s at %.3f %.3f" $bank [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
close $report
report_design_area

write_db $out/floorplan.odb
write_def $out/floorplan.def
