Verification
============

The top-level testbench (``tb/osb_tb.sv``) drives every port of ``osb`` and
checks every output beat against a reference model (``tb/osb_ref_pkg.sv``).
Both were written from the Interface and Specification documents, not from
the RTL. The model keeps each fragment and tile by tag generation, applies the
fill byte-enable rule, the three read modes and the BF16-tile zero rows, rounds
FP32 to BF16, follows the holds, newest copies and consumption in operation
order, and predicts the ``STATUS`` bits and the counters.

The bench has three models of the block's neighbours:

- a register file that sends fills with random gaps and takes writeback beats
  with random ``wb_ready``;
- a multiplier array that samples ``op_`` beats, checks them, and returns
  eight accumulator beats per STAGE to ``op_dest`` after a random delay, with
  results from a seeded generator that includes NaNs, infinities, ties,
  subnormals and values past the BF16 range;
- a ring master that sends read and write requests on ``ring_clk``, checks
  forwarded packets and the responses with their status.

Outputs are sampled on the rising edge of ``core_clk`` and inputs change on
the falling edge. Each run ends by reading ``STATUS``, the counters,
``CONTROL`` and ``OCCUPANCY`` over the ring at a quiet point. A watchdog ends
a run that makes no progress, and the last line of a passing run is
``BENCH PASS``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - Coverage
   * - ``workload``
     - 600 back-to-back STAGEs of transposed resident fragments. Prints
       ``FIGURE array_bits_per_cycle`` over STAGEs 16 to 584 and ``FIGURE
       operand_latency_cycles`` from eight isolated STAGEs. Writebacks inside
       the stream must start within 64 cycles. This run gives the activity for
       power
   * - ``random``
     - 800 mixed operations within the dispatch contract (at most 24 holds),
       with back-pressure on ``dop``, fill and writeback, fills 0 to 4
       operations ahead, interleaved accumulator beats after 1 to 40 cycles,
       shared sources, refills, D naming a filled tag, and noise on idle inputs
   * - ``kloop``
     - Four interleaved K-loops back to back (one in BF16), a new D while the
       old tile still owes results, WRITEBACK with ``reuse`` mid-loop
   * - ``drain``
     - Full-rate fill port with no drain, then fills with sparse byte enables
       during continuous FP32 and BF16 drains
   * - ``core_reset``
     - Four core resets at random phases in mid-traffic. The four ready and
       valid outputs are low in every reset cycle, ``dop`` and fill transfers
       and an accumulator beat are offered in the first cycle after, registers
       are cleared and old copies are gone, a ring read lands at the end of
       the reset
   * - ``ring_reset``
     - Six ring resets while the core runs and ring reads are in flight. No
       response for the dropped request, a request in the first ring cycle
       after the reset is answered, core registers are unchanged
   * - ``ring``
     - Reset values, BAD_ADDRESS, read-only registers, PAUSE, BUSY in the
       request's own slot, ``STATUS`` write-1-to-clear bit by bit, CORE_RESET,
       core resets under ring reads at eight offsets
   * - ``contract``
     - Every reported breach: missing source, WRITEBACK_MISSING, unknown
       opcodes and ``in_format`` 3, stray accumulator beats, short fill,
       HOLD_LIMIT, TABLE_FULL for a STAGE and for a fill, then recovery
   * - ``bf16``
     - Rounding corners through BF16 tiles, read back by WRITEBACK and as
       sources in both modes, and FP32 tiles read transposed
   * - ``review``
     - The design review's cases (see Design review), including a D over an
       unconsumed fill, BF16 rows 2 and 3, WRITEBACK of a replaced tile, the
       FP32 transpose and disabled fill bytes over old data

The review run first writes all 32 entries with data, so that the
byte-enable and BF16 cases land on old contents whichever entry the block
picks.

What the bench does not check
-----------------------------

- Which entry a fill is given. The allocation policy is checked only where
  the ports leave it no choice, and D only lands on a free or replaceable
  entry.
- A ``STATUS`` write in the same cycle as a new error.
- ``op_format`` of a missing source, the data field of a CORE_RESET
  response, and which of BAD_ADDRESS and CORE_RESET wins when both apply.
- That a ring response takes the first empty slot, rather than any empty
  one.
- Register values in the cycle they change, since they are read at quiet
  points. ``OCCUPANCY`` is exact only in directed steps.
- The three-cycle bound on a fill beat during a drain, and the 16-cycle
  writeback grant. Only data and the looser 64-cycle writeback bound are
  checked.
- The release timing of the core side of the ring reset.
- Scan. ``scan_en`` stays low in every run, and the chains are checked by
  their own shift simulation.
- Breaches of the dispatch contract that the block can't see, which hang by
  design: fills out of order, a fill that never comes, an ``acc_dest`` that
  names another tile waiting for results.
