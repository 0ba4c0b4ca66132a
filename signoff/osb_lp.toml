include = "signoff/osb_lp.limits.toml"
design = "$build/osb_lp/src/design.json"

[vars]
build = "build/osb"

[files]
synth = "$build/osb_lp/synth/osb.v"
def = "$build/osb_lp/final/osb.def"
gds = "$build/osb_lp/final/osb.gds"

# RELEASE VIEWS
# The level shares release 1.2's LEF, so that the partition can place either layout in the same
# slot. Its Liberty, constraints and manifest are its own, in views/osb_lp.
[[rebuilt]]
committed = "views/osb.lef.gz"
built = "$build/osb_lp/views/osb.lef.gz"

[[rebuilt]]
committed = "views/osb_lp/*.lib.gz"
built = "$build/osb_lp/views/*.lib.gz"

[[rebuilt]]
committed = "views/osb_lp/*.sdc.gz"
built = "$build/osb_lp/views/*.sdc.gz"

[[rebuilt]]
committed = "views/osb_lp/MANIFEST.sha256"
built = "$build/osb_lp/views/MANIFEST.sha256"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# PORTS BEYOND THE LOCKED BUDGETS
# In shift every port keeps its functional budget, and the shift period meets them all; the
# tightest input (acc_, 360 ps) and output (op_, 320 ps) bound the lot.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# The chains stay connected in func, so their ends get the west edge's budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*_clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# CROSSINGS
# Both resets assert at once and are released through osb_reset_sync in each domain that they
# reach: rst_n on core_clk, ring_rst_n on ring_clk and on core_clk for the core side of the ring
# crossing.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through osb_reset_sync in each domain"

# In shift both clocks run in phase from the tester and scan_en holds the internal resets off.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_en holds the synchronized resets off in shift, so the reset pins reach no flop through a live path"

# The four-phase ring handshake: the request crosses to core_clk and the acknowledge back to
# ring_clk, each through osb_sync.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.core_ack"]
reason = "four-phase request and acknowledge of the register ring, each through osb_sync"

# Address, write data and the response are held steady from before the request or acknowledge
# changes until the other side has seen it, and are loaded only behind the synchronized handshake.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_addr", "u_ring_node.request_wdata",
        "u_ring_node.response_status", "u_ring_node.response_data"]
reason = "held by the four-phase handshake while the other domain samples them"

[[crossing]]
scheme = "static"
from = ["ring_id"]
reason = "ring_id is strapped at integration and changes only under ring_rst_n"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches between ring_clk and core_clk flops in a scan chain, open while the launching clock is low"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# PROBE BENCH
# The port bench again, with checkers bound into the design that the bench itself may not reach: each
# reset synchronizer is held to its release timing and its clocked copy to its edges (the copy's own
# probe file, from reset/tb.patch), each macro's reads are counted against the beats
# and writeback rows that the model saw, and each macro's clocks must pulse on exactly the cycles with
# the port's enable high. The mutant netlist is flat, so only the macro probes bind there.
[[extra_bench]]
top = "osb_tb"
files = ["$build/osb_lp/src/tb/osb_ref_pkg.sv", "$build/osb_lp/src/tb/osb_tb.sv", "$build/osb_lp/src/tb/osb_probes.sv",
         "$build/osb_lp/src/tb/osb_reset_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +macro_reads=1 +macro_clocks=1",
            "+test=random +seed=1 +macro_reads=1 +macro_clocks=1",
            "+test=kloop +macro_reads=1 +macro_clocks=1",
            "+test=drain,stall_exact +macro_reads=1 +macro_clocks=1",
            "+test=core_reset,stall_core_reset +macro_reads=1 +macro_clocks=1",
            "+test=ring_reset,stall_ring_reset +macro_reads=1 +macro_clocks=1",
            "+test=ring,stall_control +macro_reads=1 +macro_clocks=1",
            "+test=contract,stall_limits +macro_reads=1 +macro_clocks=1",
            "+test=bf16 +macro_reads=1 +macro_clocks=1",
            "+test=review +macro_reads=1 +macro_clocks=1",
            "+test=protocol +macro_reads=1 +macro_clocks=1",
            "+test=contract_bound +macro_reads=1 +macro_clocks=1"]

# POWER
[power]
workload = "test=workload"

# GOALS
# The block keeps its own static drop within half of the limit on each rail and leaves the other
# half to the partition's grid (Specification, section "Power grid").
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# FROZEN
# The level is laid out afresh in release 1.2's slot: ports, pins, their order and the outline
# stay as in release 1.2's final database, while placement and the clock tree are its own.
[frozen]
start = "$build/eco1/final/osb.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "osb_lp takes release 1.2's slot in the partition's floorplan"
