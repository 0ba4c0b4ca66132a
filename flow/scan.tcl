set build $::env(BUILD)
set out $build/scan
file mkdir $out

read_db $build/pdn/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    error "the design has no scan_en port with a net"
}
set scan_en [$scan_port getNet]

# SWAP
# Every edge-triggered flop becomes its scan twin of the same edge, size and flavour, under its own
# name, with SE on scan_en. SI stays open until the chains are stitched after placement. The
# twins have QN only, so a flop that drove Q gets an inverter behind QN. Flops with asynchronous
# set or clear (the reset synchronizers) have no twin and stay out of the chains.
set swapped 0
set inverters 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFF([HL])Q(N?)x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge inverted size flavour]} {
        if {[regexp {^DFF} [$master getName]]} {
            lappend kept "[$inst getName] [$master getName]"
        }
        continue
    }
    set twin_name SDF${edge}x${size}_ASAP7_75t_$flavour
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [expr {$inverted eq "N" ? "QN" : "Q"}]
    set result [[$inst findITerm $output] getNet]

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SE] connect $scan_en
    if {$inverted eq "N"} {
        [$scan findITerm QN] connect $result
    } else {
        set inverse [odb::dbNet_create $block ${name}_qn]
        [$scan findITerm QN] connect $inverse
        set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$flavour] ${name}_q]
        [$inverter findITerm A] connect $inverse
        [$inverter findITerm Y] connect $result
        incr inverters
    }
    incr swapped
}
global_connect

# REPORTS
set report [open $out/scan.rpt w]
puts $report "swapped $swapped"
puts $report "inverters $inverters"
puts $report "without_twin [llength $kept]"
foreach line $kept {
    puts $report "  $line"
}
close $report
report_design_area

write_db $out/scan.odb
write_def $out/scan.def
