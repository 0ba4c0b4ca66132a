# Times in ps and loads in fF, the units of the ASAP7 libraries.

# CLOCKS
# A speed grade sets core_period before this file is read. Release 1.1 runs at 909 ps.
if {![info exists ::core_period]} {
    set ::core_period 909
}
create_clock -name core_clk -period $::core_period [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 120 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# MODE
# Functional mode holds scan_en low: every flop takes D and the reset hold-off is released.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The register files have a typical view only, so their own delays get twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT LOADS AND DRIVERS
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# A timing view of the block is written with osb_timing_view set, because its tool would count the
# driver into every arc.
if {![info exists ::osb_timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# MULTIPLIER ARRAY PORT, NORTH
set_output_delay {*}$core -max 320 [get_ports op_*]
set_output_delay {*}$core -min 0 [get_ports op_*]
set_input_delay {*}$core -max 360 [get_ports acc_*]
set_input_delay {*}$core -min 0 [get_ports acc_*]

# REGISTER FILE PORTS, SOUTH
set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$core -max 400 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 400 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

set_output_delay {*}$core -max 450 [get_ports wb_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports wb_* -filter "direction == output"]
set_input_delay {*}$core -max 450 [get_ports wb_ready]
set_input_delay {*}$core -min 0 [get_ports wb_ready]

# DECODED OPERATION, WEST
set_input_delay {*}$core -max 450 [get_ports dop_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports dop_* -filter "direction == input"]
set_output_delay {*}$core -max 450 [get_ports dop_ready]
set_output_delay {*}$core -min 0 [get_ports dop_ready]

# REGISTER RING, WEST
# ring_id is static while ring_rst_n is high, and is timed like a ring input all the same.
set ring_inputs [get_ports {ring_in_* ring_id*}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# SCAN PORTS
# The chains stay connected in functional mode, so their ends get the west edge's budget.
set_input_delay {*}$core -max 450 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 450 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# RESETS
# rst_n clears osb_reset_sync asynchronously and is released by its two core_clk stages, so only the
# assertion's arrival at the clear pins counts. It is bounded by one core period; hold has no meaning.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n clears one osb_reset_sync on ring_clk and one on core_clk (the core side of the ring
# crossing), and is bounded by the shorter period for the same reason.
set_max_delay $::core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# CLOCK CROSSINGS
# A ring request reaches the core by a four-phase handshake through osb_sync, and its address and
# write data are held from before the request toggles until the acknowledge returns. A bound of one
# core period lands every held bit before the second osb_sync stage can pass the request on, at any
# phase of the two clocks, and keeps the request's skew to its first stage within one edge.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge returns through osb_sync on ring_clk with the read data and status held behind it,
# so the same bound lands them well inside the two ring periods of that synchronizer.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
