set build $::env(BUILD)
set out $build/final
file mkdir $out
set platform $::env(PLATFORM_DIR)

read_db $build/eco/eco.odb
source flow/corners.tcl
source flow/reports.tcl
source flow/clocks.tcl

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# FINAL DATABASE
write_db $out/osb.odb
write_verilog $out/osb.v
write_def $out/osb.def

# REPORTS
# Timing at both corners on extracted wires, the clock trees and the antennas.
check_antennas -report_file $out/antenna.rpt
read_extracted $out
write_clock_report $out/clocks.rpt
report_worst_slack -min -digits 1 > $out/hold.rpt
report_tns -min -digits 1 >> $out/hold.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 >> $out/hold.rpt
write_stage_reports $out extracted
