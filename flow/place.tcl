set build $::env(BUILD)
set out $build/place
file mkdir $out

read_db $build/stitch/stitch.odb
source flow/corner.tcl
source flow/reports.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M2-M7

# REPAIR
# Every port that switches gets a buffer of its own, the size of the neighbour's driver. scan_en
# holds its functional value by case analysis, which would keep it out of both repairs, yet it
# switches in test and fans out to every flop and clock gate, so the case is lifted meanwhile.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports scan_en]

# CONSTRAINT CHECK
# With the chains stitched every endpoint must be timed. An unconstrained endpoint, a loop, a
# register with no clock or with several stops the flow here rather than at sign-off.
sta::with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "the constraints leave endpoints untimed"
}

# DETAILED PLACEMENT
detailed_placement
improve_placement
check_placement -verbose

write_stage_reports $out

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/osb.v

# CONGESTION
# A trial global route of the written placement, for its congestion table in the log and the
# overflowing edges, if any, in congestion.rpt.
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt
