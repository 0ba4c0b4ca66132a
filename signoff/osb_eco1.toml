include = "signoff/osb_eco1.limits.toml"
design = "$build/eco1/src/design.json"

[vars]
build = "build/osb"

[files]
synth = "$build/eco1/synth/osb.v"
def = "$build/eco1/final/osb.def"
gds = "$build/eco1/final/osb.gds"

# RELEASE VIEWS
# The hand-off views of release 1.2 in views/ must equal the ones that make views built from the
# ECO's layout. Release 1.1's stay in views/1.1.
[[rebuilt]]
committed = "views/*.gz"
built = "$build/eco1/views/*.gz"

[[rebuilt]]
committed = "views/MANIFEST.sha256"
built = "$build/eco1/views/MANIFEST.sha256"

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
# reset synchronizer is held to its release timing, and each macro's reads are counted against the
# beats and writeback rows that the model saw. The mutant netlist is flat, so only the macro probes bind
# there.
[[extra_bench]]
top = "osb_tb"
files = ["$build/eco1/src/tb/osb_ref_pkg.sv", "$build/eco1/src/tb/osb_tb.sv", "$build/eco1/src/tb/osb_probes.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +macro_reads=1", "+test=random +seed=1 +macro_reads=1", "+test=kloop +macro_reads=1",
            "+test=drain,stall_exact +macro_reads=1", "+test=core_reset,stall_core_reset +macro_reads=1",
            "+test=ring_reset,stall_ring_reset +macro_reads=1", "+test=ring,stall_control +macro_reads=1",
            "+test=contract,stall_limits +macro_reads=1", "+test=bf16 +macro_reads=1",
            "+test=review +macro_reads=1", "+test=protocol +macro_reads=1", "+test=contract_bound +macro_reads=1"]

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
# The ECO starts from release 1.1's routed database, rebuilt by make in the same build.
[frozen]
start = "$build/final/osb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The change's new registers and its clock gate are new clock sinks. The cells removed are the old
# cones of the changed read-data and response-status inputs and of the held count, which the ECO
# stage swept once the new cones drove their nets (its report, eco1.rpt, lists them).
except = ["u_regs.wait_count*", "u_regs.stall_limit*", "u_regs.status[7]*", "u_regs.u_count_gate.u_icg",
          "u_ring_node.request_wdata[7]*",
          "_40838_", "_40842_", "_40844_", "_40854_", "_40855_", "_40856_", "_40859_", "_40860_",
          "_40861_", "_40862_", "_40863_", "_40864_", "_40883_", "_40945_", "_40946_", "_40947_",
          "_40996_", "_40997_", "_40998_", "_40999_", "_41000_", "_41001_", "_41002_", "_41003_",
          "_41004_", "_41005_", "_41006_", "_41007_", "_41008_", "_41009_", "_41010_", "_41011_",
          "_41012_", "_41013_", "_41014_", "_41015_", "_41016_", "_41017_", "_41018_", "_41019_",
          "_41020_", "_41021_", "_41022_", "_41023_", "_41024_", "_41025_", "_41026_", "_41027_",
          "_41028_", "_41029_", "_41030_", "_41031_", "_41032_", "_41033_", "_41034_", "_41035_",
          "_41036_", "_41037_", "_41038_", "_41039_", "_41040_", "_41041_", "_41042_", "_41043_",
          "_41044_", "_41045_"]
reason = "new sinks of the head-stall counter, its clock gate, STALL_LIMIT, HEAD_STALL and request_wdata[7]; cells of the replaced cones"

# ECO GOALS
# Bounds derived in the run record of the ECO: the resynthesized change has 231 cells (204 in the
# cones and 27 registers and clock gates), repair may add one cell on each of the 53 new scan
# links and data inputs, the old cones of the changed inputs hold 135 cells, and the change
# touches 388 nets, which the router may double where it moves neighbours.
[[goal]]
figure = "cells_added"
min = 231
max = 284

[[goal]]
figure = "cells_removed"
max = 135

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 776
