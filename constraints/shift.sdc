# Times in ps and loads in fF, the units of the ASAP7 libraries.

# CLOCKS
# The tester drives both clocks in phase, so paths between them are timed as synchronous and the
# lockup latches between ring and core flops are checked like any other latch.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 25 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# MODE
# Shift holds scan_en high: every flop takes SI and the internal resets are held off.
set_case_analysis 1 [get_ports scan_en]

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

# SCAN PORTS
# The tester applies scan_in and strobes scan_out at 40% of the shift period: scan_in changes 4.0 ns
# after the edge, and scan_out must be valid 4.0 ns after the edge that launches it, 6.0 ns before the
# next edge.
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 6000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS
# They keep their functional budgets, which the shift period meets with room.
set_output_delay {*}$core -max 320 [get_ports op_*]
set_output_delay {*}$core -min 0 [get_ports op_*]
set_input_delay {*}$core -max 360 [get_ports acc_*]
set_input_delay {*}$core -min 0 [get_ports acc_*]

set fill_inputs [get_ports fill_* -filter "direction == input"]
set_input_delay {*}$core -max 400 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 400 [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

set_output_delay {*}$core -max 450 [get_ports wb_* -filter "direction == output"]
set_output_delay {*}$core -min 0 [get_ports wb_* -filter "direction == output"]
set_input_delay {*}$core -max 450 [get_ports wb_ready]
set_input_delay {*}$core -min 0 [get_ports wb_ready]

set_input_delay {*}$core -max 450 [get_ports dop_* -filter "direction == input"]
set_input_delay {*}$core -min 0 [get_ports dop_* -filter "direction == input"]
set_output_delay {*}$core -max 450 [get_ports dop_ready]
set_output_delay {*}$core -min 0 [get_ports dop_ready]

set ring_inputs [get_ports {ring_in_* ring_id*}]
set_input_delay {*}$ring -max 1600 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 1600 [get_ports ring_out_*]
set_output_delay {*}$ring -min 0 [get_ports ring_out_*]

# RESETS
# Both resets clear osb_reset_sync asynchronously and are released by its clocked stages, so only the
# assertion's arrival at the clear pins counts. It keeps the functional bound of one core period.
if {![info exists ::core_period]} {
    set ::core_period 909
}
set_max_delay $::core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
