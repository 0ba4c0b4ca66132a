set build $::env(BUILD)
set out $build/pdn
file mkdir $out

read_db $build/floorplan/floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1, doubled on M2 as the kit's cells expect, and M5 and M6 straps over the cells. M6 and
# M8 both run horizontally, so thin M7 straps (5% of M7) join them. M8 and M9 carry nothing else,
# and the M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

# The V6 and V8 arrays that pdngen packs by default break the cut spacing rules, so their
# cuts are spread.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# BANK MACROS
# The register files have their supply as horizontal M4 bars across the whole macro. M5 straps
# over them join the bars to the core's M6 straps, clear of the signal pins on the facing edge.
# The grid's halo is half the rows' keep-out above and below, so that the core's straps still
# reach the rails of the rows that end there.
define_pdn_grid -name banks -macro -cells {fakeregfile_128x64} -voltage_domains {CORE} \
    -halo {2.16 0.54 2.16 0.54}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 1.0 -pitch 4.32 -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}

pdngen -failed_via_report $out/failed_vias.rpt

# CHECKS
set report [open $out/pdn.rpt w]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $out/$net.errors} message]} {
        puts $report "$net: $message"
        close $report
        error "the $net grid is not connected: $message"
    }
    puts $report "$net: connected"
}
close $report

write_db $out/pdn.odb
write_def $out/pdn.def
