set build $::env(BUILD)
set out $build/antenna
file mkdir $out

read_db $build/route/route.odb

# ANTENNAS
# Nets that break the technology's antenna rules get diodes or bridges, and the touched nets are
# routed again. The stage fails if any violation is left.
set violations [check_antennas -report_file $out/antenna_before.rpt]
if {$violations > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $out/drc.rpt -verbose 1
    set violations [check_antennas -report_file $out/antenna.rpt]
    if {$violations > 0} {
        error "$violations antenna violations are left"
    }
}
set report [open $out/antenna.rpt a]
puts $report "antenna_violations $violations"
close $report

write_db $out/antenna.odb
write_def $out/antenna.def
