foreach word $argv {
    set key [lindex [split $word =] 0]
    set value [string range $word [string length $key]+1 end]
    if {$key eq "rtl"} {
        lappend option($key) $value
    } else {
        set option($key) $value
    }
}
foreach key {out sdc banks threads platform rtl} {
    if {![info exists option($key)]} {
        error "synth.tcl: $key= is missing"
    }
}
set out $option(out)
set platform $option(platform)
set_thread_count $option(threads)

# LIBRARIES
# LVT is read first, so it sets the units and is preferred; RVT and SLVT follow. The register file's
# own Liberty (ns and pF) comes last, so that it does not set the units.
set libs $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty \
        $libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libs/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# CELLS
# The tiny xp and x1p cells crowd the pins. DFFHQx4 and DFFLQx4 have no scan twin with the same
# output, scan flops are put in by the flow, and clock gates come only from osb_clock_gate.
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# Registers, latches and tie cells are LVT, the first flavour; logic takes any of the three.
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL TIE*_ASAP7_75t_R TIE*_ASAP7_75t_SL}

# SLVT counts a fifth more than its area, so that it goes only where time needs it and stays well
# under its share of the cells.
set_layout_estimate -figures {leak_price 0.2}

# REGISTERS
set_reset_inputs {rst_n ring_rst_n}

# Sign-off pairs the registers with the RTL by name, so none is joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top osb -parameter NUM_BANKS=$option(banks) {*}$option(rtl)
# A speed grade gives its core period, which the constraints read in place of release 1.1's.
if {[info exists option(core_period)]} {
    set ::core_period $option(core_period)
}
read_sdc -read_dir /opt/signoff $option(sdc)

# Synthesis builds against a late derate 5% over the layout's, to keep room for the clock tree's
# skew and for the wires that its estimate misses.
set_timing_derate -late -cell_delay 1.10

# The clock gate cells of osb_clock_gate (u_icg) are kept even where their enable is constant.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages
write_netlist $out/osb.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 > $out/timing.rpt

# SLVT SHARE
set cells [get_cells * -filter "is_macro == false"]
set total [llength $cells]
set slvt [llength [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"]]
set share [expr {100.0 * $slvt / $total}]
set report [open $out/vt.rpt w]
puts $report [format "cells %d slvt %d share_pct %.2f limit_pct 28" $total $slvt $share]
close $report
if {$share > 28.0} {
    error [format "SLVT is %.1f%% of %d cells, over the 28%% limit" $share $total]
}
