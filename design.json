{
  "top": "osb",
  "files": [
    "rtl/osb_clock_gate.v",
    "rtl/osb_sync.v",
    "rtl/osb_reset_sync.v",
    "rtl/osb_sram_1r1w.v",
    "rtl/osb_bank.v",
    "rtl/osb_crossbar.v",
    "rtl/osb_bf16_round.v",
    "rtl/osb_accum.v",
    "rtl/osb_fill.v",
    "rtl/osb_regs.v",
    "rtl/osb_ring_node.v",
    "rtl/osb_bank_arbiter.v",
    "rtl/osb_writeback.v",
    "rtl/osb_read_seq.v",
    "rtl/osb_residency.v",
    "rtl/osb.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "osb_tb",
    "files": ["tb/osb_ref_pkg.sv", "tb/osb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=random +seed=1", "+test=kloop", "+test=drain", "+test=core_reset",
                 "+test=ring_reset", "+test=ring", "+test=contract", "+test=bf16", "+test=review",
                 "+test=protocol", "+test=contract_bound"]
  },
  "spec": "doc/specification.rst",
  "model": "tb/osb_ref_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "array_bits_per_cycle", "claimed": 512},
  "lineage": {"kind": "own", "documents": []}
}
