set build $::env(BUILD)
set out $build/global_place
file mkdir $out

read_db $build/scan/scan.odb
source flow/corner.tcl
source flow/reports.tcl
read_sdc constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M2-M7

# GLOBAL PLACEMENT
# Timing drives it, because the residency compare and the crossbar fill most of the 909 ps and
# sit between registers that the floorplan spreads apart. Routability drives it too, because the
# crossbar's fan-in spans every bank and lies in the channel between the bank rows.
#
# The cells fill 44% of the rows that the macros and their keep-outs leave. A target density of
# 0.62 lets the placer pack each bank's Q and W registers into its pair channel and the crossbar
# between the rows, and still leaves over a third of every region free for the five or so hold
# buffers that each macro input will need, for timing repair and for the crossbar's wires.
global_placement -timing_driven -routability_driven -density 0.62

write_stage_reports $out

write_db $out/global_place.odb
write_def $out/global_place.def
