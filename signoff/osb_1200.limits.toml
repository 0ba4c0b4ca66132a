kind = "block"
kit = "asap7"
cells = 96000                    # twice the planned 48,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                 # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 3.82        # 3.5 mW at 1.1 GHz, scaled to 1.2 GHz

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833                # 1.2 GHz grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# MULTIPLIER ARRAY PORT, NORTH
[[timing.port]]
name = "op_*"
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "acc_*"
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# REGISTER FILE PORTS, SOUTH
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "wb_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# DECODED OPERATION AND REGISTER RING, WEST
[[timing.port]]
name = "dop_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_id*"
modes = ["func"]
input_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 1.6]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# WORKLOAD FIGURES
[[goal]]
figure = "bench_array_bits_per_cycle"
min = 512

[[goal]]
figure = "bench_operand_latency_cycles"
max = 6

# OUTLINE
# Fixed at RTL freeze: a 3:2 die of 159.57 x 106.38 um, which 48% utilization gives.
[[goal]]
figure = "die_area_um2"
max = 16976
