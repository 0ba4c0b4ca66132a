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

Every run keeps to the dispatch contract. The bench keeps the contract's
count from what it sends and from the first beats it sees on the array and
writeback ports, and a send that takes the count past 28 fails the run
(``dispatch contract: ... makes the count 29, more than 28``). The drivers
hold back an operation or the first beat of a fill until it fits. An
operation also waits until the fills still owed to it and to the operations
before it would fit, and a fill that runs ahead leaves room for the
operations before its STAGE. Without these two waits a fill can find no room
while its STAGE waits in the lookup. Steps that go past the contract on
purpose turn the check off: the reported breaches of the ``contract`` run,
the hold breach of the ``protocol`` run and the allocation corners noted
below.

Two checks hold in every run. A missing source must carry the STAGE's
``in_format`` on ``op_format``. Once 16 ring cycles have passed since the node
took a request, every empty slot must carry its response. The four-phase
crossing through two-stage synchronizers needs about five ring cycles, so
by then the access is done and the response must take the first empty slot.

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
       the stream must start within 64 cycles. One WRITEBACK in a full stream
       is then timed exactly: from the second row on, its rows leave 17 cycles
       apart (16 cycles of waiting and the grant), with one idle operand cycle
       between each two. This
       run gives the activity for power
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
       during continuous FP32 and BF16 drains, one tile at a time. A fill beat
       leaves F0 within three cycles and ``fill_ready`` is low only while the
       skid is full, so an offered beat never waits more than two cycles
   * - ``core_reset``
     - Four core resets at random phases in mid-traffic. The four ready and
       valid outputs are low in every reset cycle, ``dop`` and fill transfers
       and an accumulator beat are offered in the first cycle after, registers
       are cleared and old copies are gone, a ring read lands at the end of
       the reset
   * - ``ring_reset``
     - Six ring resets while the core runs and ring reads are in flight. No
       response for the dropped request, a request in the first ring cycle
       after the reset is answered, core registers are unchanged. Then twelve
       ring reset pulses of 0.2 to 1.1 ns at moments spread over a write of
       ``CONTROL``. The write may land or not, but the first read after the
       reset must find the outcome settled. Then 24 short pulses over a
       ``STATUS`` write-1-to-clear, with a new error arriving after each
       pulse begins, which must survive the cut write
   * - ``ring``
     - Reset values, BAD_ADDRESS, read-only registers, PAUSE, BUSY in the
       request's own slot, ``STATUS`` write-1-to-clear bit by bit, a ``STATUS``
       write meeting a new error (below), responses held back by 19 to 33 full
       slots, CORE_RESET, core resets under ring reads at eight offsets
   * - ``contract``
     - Every reported breach: missing source, WRITEBACK_MISSING, unknown
       opcodes and ``in_format`` 3, stray accumulator beats, short fill,
       HOLD_LIMIT, TABLE_FULL for a STAGE and for a fill, then recovery. A
       fill that finds exactly two entries not held is taken. One that finds
       exactly one is dropped, with that entry low in the table (a fragment
       read without reuse, entry 1) and high (a tile written back without
       reuse, entry 30)
   * - ``bf16``
     - Rounding corners through BF16 tiles, read back by WRITEBACK and as
       sources in both modes, and FP32 tiles read transposed
   * - ``review``
     - The design review's cases (see Design review), including a D over an
       unconsumed fill, BF16 rows 2 and 3, WRITEBACK of a replaced tile, the
       FP32 transpose and disabled fill bytes over old data. A walk of 28
       refills of one tag, within the dispatch contract, moves the tag's
       older copy up the table one entry per step (entries 0 and 2 to 28).
       Each refill is sent after its STAGE, which waits in the lookup while
       the older copy is RESIDENT and replaceable, and must then stream the
       refill's rows
   * - ``protocol``
     - The nine counterexamples of the protocol models (see Protocol models),
       each from a core reset. Apart from the first half of the first case,
       each holds 25 to 29 tiles before its sequence, which puts the table
       at the hold limit. ``OCCUPANCY`` is read while STAGEs stream and while
       a STAGE waits for a tile's last result, and must show exactly 26 held,
       which with the fills in flight is the contract's 28.
       The hold breach is not required to finish, and ends with a core reset
       and a STAGE after it. The one-free, fill-takes-old-copy and
       writeback-refill cases are swept over nine steps that move the fill's
       first beat from four cycles before to four cycles after the
       operation, each step from a fresh table. The WRITEBACK may send the
       fragment or report ``WRITEBACK_MISSING``, and both must occur over its
       sweep
   * - ``contract_bound``
     - The failing case of design review row 19 at the bound of the
       dispatch contract, from a core reset. Tiles are held and the
       fragment they were made from is not. The fills of two later STAGEs
       take their entries first, then two STAGEs that need no fill are
       taken. The second, the head, reads a held tile without ``reuse``,
       which still counts for it. A RELEASE ahead of each later STAGE keeps
       them within the contract. With four fills ahead 22 tiles are held,
       with five 21, so the count is exactly 28 at every send. The head's D
       must be given an entry within 400 cycles of the fills taking theirs,
       every beat and every tile written back must match the model,
       ``STATUS`` must read zero and the counters must match

The review run first writes all 32 entries with data, so that the
byte-enable and BF16 cases land on old contents whichever entry the block
picks.

The ports don't show the edge at which a fill or a D takes its entry, so
the protocol run sweeps instead of aiming. The bench holds the operation and
the fill at their idle ports until two planned cycles and fails the step if
either is taken at any other cycle. By the specification both take their
entries one edge after they are taken at the port, so offset 0 puts them on
one edge, and the window of four cycles either way leaves room for a
pipeline that is a cycle or two longer. The fourth case keeps 28 held with
a RELEASE ahead of each of the two later STAGEs.

Four protocol cases were moved inside the contract, which now counts
fills: ``supersede_hold`` holds 26 tiles, ``release_order`` 26,
``hold_at_leave`` 25 and ``reserve`` 21, with the expected ``OCCUPANCY``
lowered to match. The ``reserve`` case therefore no longer brings the table
to its last allocatable entry. The ``one_free``, ``dest_takes_old_copy``,
``fill_takes_old_copy`` and ``writeback_refill`` sweeps and two cases of the
``review`` run (six fills ahead with 26 held, and the WRITEBACK of a
replaced tile) need a table fuller than the contract allows, because they
check which entry the allocation rules give. They run as before with the
contract check off.

The ``contract_bound`` run with ``+old_contract=1``, which is not a listed
run, holds 26 tiles as the contract of design review row 19 allowed, and
the drivers do not wait for the count. The contract check fails at the
third fill of the four-fill case:

.. code-block:: text

   BENCH FAIL test contract_bound cycle 362 time 329000: dispatch contract:
   the first beat of the fill of tag 152 makes the count 29, more than 28

With ``+old_contract=1 +contract_check=0`` the four-fill case passes and
the five-fill case hangs. The five fills take five of the six entries
without a hold, the first STAGE's D takes the last allocatable one, and the
head waits for ever with no ``STATUS`` bit:

.. code-block:: text

   BENCH FAIL test contract_bound cycle 1685 time 1531000: contract_bound,
   five fills ahead: the head STAGE got no entry for its D in 400 cycles,
   with 27 held, 32 entries in use and STATUS 00000000; contract count 32
   for operations, 33 for fills, fill_valid 0 fill_ready 1; STAGE serial 64
   waits for beat 0 (2 STAGEs expected)

The ports never show the core cycle in which a ring access is made, so the
``STATUS`` case is checked against a read. The bench sends a read and then a
write of ``STATUS`` at the same phase of the core clock (the last core edge
0.45 to 0.7 of a period before the ring edge), so both are made in the same
core cycle, and meets each with a stray accumulator beat at the same offset,
0 to 19 core cycles later. An error that the read does not see yet is new to
the write and must stay, so exactly one of the two shows it at every offset.
This rests on reads and writes taking the same path through the crossing.

Probe bench
-----------

The bench stays at the ports, because it also runs on the netlists. A second
bench, ``tb/osb_probes.sv`` added to the same two files, binds checkers into
the design and repeats the twelve runs with ``+macro_reads=1``. Sign-off
runs it for coverage and mutants only. It holds two rules of the
specification that no port shows:

- Each of the three reset synchronizers (core reset, ring reset, and ring
  reset on ``core_clk``) must be asserted 1 ps after its port falls and
  still asserted when the port rises, asserted at the first two edges of
  its own clock after the rise and released at the third. While
  ``scan_en`` is high it must be held off, and the release is not judged,
  but no run raises ``scan_en``. The ``ring_reset`` run's pulses of 0.2 to
  0.8 ns are shorter than a core cycle.
- Each macro's read enables are counted and compared at the end of the run
  with what the model expects from the beats and rows checked at the ports
  (see *Specification*, section "Storage and address map"). A missing
  source and rows 2 and 3 of a BF16 tile read no bank. Both counts restart
  when a core reset ends, because reads for the beats that it dropped never
  reach a port.

The mutant netlist is flat, so there only the macro probes bind, and the
reset check runs on the RTL alone. Each run prints how many synchronizers
it checked, which is 3 on the RTL and 0 on the flat netlist. Each check was seen to fail on a copy of
the RTL with a fault put in by hand:

.. code-block:: text

   reset synchronizer stage 1 of u_ring_core_reset not reset, any run:
   BENCH FAIL test ring_reset cycle 10 time 10000: osb_tb.dut.u_ring_core_reset.u_reset_check:
   the synchronized reset was released before edge 2 after the port rose

   bank 6 read in every cycle without a zero beat, random run:
   BENCH FAIL test random cycle 12127 time 11023000: the macro of bank 6 was read
   11678 times since the last core reset, expected 7310 from the beats and rows seen

The first fault also fails at every short ring reset pulse, and a
synchronizer without asynchronous assertion or with a third stage fails as
well. Run without the probes, ``+macro_reads=1`` fails with ``bank 0 has 0
macro read probes, expected 1``.

Head-stall tests (release 1.2)
------------------------------

Release 1.2's ``HEAD_STALL`` bit and ``STALL_LIMIT`` register are tested on
the patched copy that make builds from ``eco/`` (*Specification*, section
"Head-stall report"). The test patch adds them to the model and the bench,
and the locked bench itself stays as it is. Sign-off allows twelve runs, so
each new test runs after an existing test in the same run, with ``+test=``
naming both. The existing test keeps its seed and its traffic.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Head-stall test
   * - ``drain,stall_exact``
     - A fill that never comes, at limits of 32, 64 and 128 cycles and at
       the default of 65,536: the bit reads 0 after edge E0 + limit + 1 and
       1 from E0 + limit + 2, and each wait ends when the fill is sent
   * - ``contract,stall_limits``
     - Limit 0 never sets the bit in 140,000 cycles; a lower limit written
       during a wait sets it at its exact edge, and at once when the count
       has passed it; writes of 0x80 and 0xFFFFFFFF during the wait leave it
       set and a ring write of 0x80 after the wait clears it; at the edge
       where the wait ends, a clear one edge later wins and a lower limit one
       edge later does not set the bit
   * - ``ring,stall_control``
     - Whole-word ``CONTROL`` writes of 1, 0, 0xFFFFFFFF and 0 during two
       stalled waits at the default limit: ``CONTROL`` reads back as in
       release 1.1, ``dop_ready`` follows each write two edges later, and the
       bit comes at its exact edge. The ``ring`` test also writes every
       ``STALL_LIMIT`` value with bits 31:4 set and reads it back, and checks
       addresses 7 to 15 for BAD_ADDRESS
   * - ``core_reset,stall_core_reset``
     - A core reset with the bit set, a ring access in the first cycle after
       it (``STALL_LIMIT`` reads 12, ``STATUS`` reads 0), and a new wait with
       the bit at its exact edge
   * - ``ring_reset,stall_ring_reset``
     - A ring reset in mid-wait at a limit of 512: ``STALL_LIMIT`` is kept and
       the bit comes at its exact edge

The ports show an operation entering L only when it is taken with nothing
ahead of it, and leaving L only by its first operand beat. The model
therefore keeps a lower and an upper bound on the wait count, and every
``STATUS`` read compares all 32 bits, failing if the bounds leave bit 7
open. To read at an exact core edge, the bench follows each ring request
through the node's request flop and synchronizer, and the head-stall tests
confirm that timing at the ports through the edge at which a write of
``PAUSE`` lowers ``dop_ready``.

Not covered: the counter stopping at its maximum, which needs a wait of 2^20
cycles, past the bench's watchdog and the run time that sign-off allows.
That branch is the one that line and branch coverage leave open on the
patched copy.

The 1.2 GHz grade (release 1.3)
-------------------------------

The grade has release 1.2's function, so release 1.2's patched bench judges
it unchanged, with the same twelve runs and the same probe bench. The runs
keep the core clock at the design description's 909 ps, since the bench
counts cycles and the RTL is the same. Sign-off's netlist simulation runs them
on the grade's synthesized and routed netlists. The power workload alone runs
at 833 ps (``+period_ns=0.833``), because sign-off takes the activity at the
period that the mode is signed off at. The grade's routed netlist also passes
the scan shift simulation and the equivalence checker's proof against the
patched RTL, and the four-state check runs on the patched RTL as for release
1.2 (run R58).

osb_lp (release 1.4)
--------------------

``osb_lp`` has release 1.2's function with each register file's clocks gated
by the port's enables (``lp/rtl.patch``). The locked port bench and release
1.2's test patch run unchanged on the patched copy, with the same twelve
runs, and sign-off runs them on its synthesized and routed netlists too.

A gate stuck on, or one that passes an edge the port does not use, changes
no port, since the macro acts only with its enable high. ``lp/tb.patch`` adds
to the probe bench a checker bound to every register file
(``osb_clock_probe``), run with ``+macro_clocks=1`` in all twelve probe runs.
At each core edge it takes ``ren_in``, ``wen_in`` and ``scan_en``, the values
that the gate's latch holds, and counts the rises of ``rclk`` and ``wclk``
from one falling edge to the next. A pin must pulse exactly once when its
enable or ``scan_en`` is high and never otherwise. The run fails if the
checker is bound to no macro, a bank has other than one, or no pulse was
seen. On the workload the read clocks pulsed on 89% of the macro-cycles
and the write clocks on 26%.

``make osb_lp_probes_bad`` builds three broken copies in Verilator, as
sign-off builds the bench, and each must fail on the workload:

.. code-block:: text

   read gate stuck on:     rclk of the macro of bank 0 pulsed at a core_clk edge where ren_in and scan_en were low
   write gate stuck off:   wclk of the macro of bank 0 did not pulse at a core_clk edge where wen_in was high
   read gate a cycle late: rclk of the macro of bank 0 did not pulse at a core_clk edge where ren_in was high

The port bench alone passes the first copy in both simulators. It also passes
the second copy in the four-state simulator, because it compares
``op_data`` and ``wb_data`` with ``!=``, which unknown data from a macro that
was never written does not fail. Sign-off's two-state run fails that copy.
The bench is locked, so the gap stays, and the probe check covers it. The
``scan_en`` side of the check was run only on a scratch harness of eight bare
wrappers, since no run raises ``scan_en``.

The routed netlist of ``osb_lp`` also passes the scan shift simulation, the
four-state check on the patched RTL and the equivalence checker's proof
against the patched RTL (runs R61 and R63).

osb_lp_1200 (release 1.5)
-------------------------

``osb_lp_1200`` has ``osb_lp``'s function and reads its patched copy, so the
same port bench, test patches and probe bench with the clock check judge it,
with the same twelve runs. As for the ungated 1.2 GHz grade, the runs keep
the design description's 909 ps, and the power workload alone runs at 833 ps.
The patched copy now holds the gate wrapper in a file of its own; the copy
synthesizes to the same netlist as in release 1.4 (run R65), so ``make
osb_lp_probes_bad`` still breaks the gates in ``osb_sram_1r1w``, where they
are instantiated. Sign-off runs the benches on ``osb_lp_1200``'s synthesized and
routed netlists, and the routed netlist passes the scan shift simulation and
the equivalence checker's proof against the patched RTL (run R72).

The equivalence check's bad case on every level is now the routed netlist
with its ``fill_ready`` output buffer made an inverter, a cone without an
adder tree. The check passes only if the checker decides the two designs
unequal: a proof or an undecided end fails it. On the ungated 1.2 GHz grade,
where the earlier bad case (the first AND2x2 made an OR2x2) ended undecided
after 28 minutes in R58 and R63, the new one was decided unequal in 21
seconds on R63's netlist.

Reset window check (osb_lp and osb_lp_1200)
-------------------------------------------

In the probe bench of ``osb_lp``'s copy each synchronizer's clocked copy is
held to its rule as well: at every edge it is asserted exactly when the
synchronized reset is asserted there and was at the edge before.

Two-state simulation can't split a capture, so a reset whose assertion
lands inside a ``core_clk`` edge's window is judged on the synthesized
netlist in the simulator's four states (``tests/reset_window/reset_window_tb.sv``,
with the cell models of the scan shift simulation). The flops of the
reset's synchronizer that its port sets asynchronously are made unknown from
10 ps before the edge to 10 ps after it, while the port falls, so every
register that takes the synchronized reset into its next state takes X at
that edge. The clocked copy samples its own first stage there, as a
synchronizer stage does, and is settled to 0 in one trial and to 1 in
another for the next cycle; its settling itself is not modelled.

The ring clock is asynchronous to ``core_clk``, so the edge at which a ring
access is made depends on their phase: each trial starts its request at one
of four phases of ``core_clk`` (the ring edge 0 to 40 ps after a quarter of
the core period), and the sweeps below run at each.

- Core reset: after both resets, ``STALL_LIMIT`` (12) is read over the ring,
  and the core reset lands on each of the core edges 1 to 24 after the ring
  edge that takes the request. The response must be known and either OK
  with 12 or CORE_RESET with zero data, and after the reset ``STALL_LIMIT``
  must read 12 and ``STATUS`` 0.
- Ring reset: 5 is written to ``STALL_LIMIT``, and the ring reset lands on
  each of those edges. Afterwards ``STALL_LIMIT`` must read a whole 12 or 5,
  ``STATUS`` 0, and a response to the write that left before the reset must
  be OK.

``make osb_lp_reset_window`` runs the 384 trials on ``osb_lp``'s netlist at
909 ps and ``make osb_lp_1200_reset_window`` at 833 ps; each passes. Both
also run the bad case, release 1.2's synthesized netlist, which has no copy:
it must fail in both sweeps, and fails at every phase with unknown bits in
the read's response (core reset at edge 6 or 7) and with ``STALL_LIMIT``
unknown after the ring reset. The check drives only the ring and the two
resets, with the other ports idle, and it judges ``STALL_LIMIT`` and
``STATUS`` alone. Release 1.1, release 1.2 and ``osb_1200`` keep the fault
and are not run.

What the bench does not check
-----------------------------

- Which entry a fill is given. The allocation policy is checked only where
  the ports leave it no choice, and D only lands on a free or replaceable
  entry.
- The data field of a CORE_RESET response, and which of BAD_ADDRESS and
  CORE_RESET wins when both apply.
- Which empty slot a response takes in its first 16 ring cycles.
- Register values in the cycle they change, since they are read at quiet
  points. ``OCCUPANCY`` is exact only in directed steps.
- The wait of a WRITEBACK's first row, which depends on when it leaves the
  table lookup, and the fill bound while the array interleaves tiles.
- The release timing of the core side of the ring reset at the ports. It
  leaves reset two core edges after ``ring_rst_n`` rises, always before the
  ring side takes its next request. A release one edge early passed every
  run, the short pulses included, so the probe bench checks it on the RTL.
- Scan. ``scan_en`` stays low in every run, and the chains are checked by
  their own shift simulation.
- Breaches of the dispatch contract that the block can't see, which hang by
  design: fills out of order, an ``acc_dest`` that names another tile
  waiting for results. A fill that never comes is tested on release 1.2's
  copy, where ``HEAD_STALL`` reports it.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 in the control logic, and
runs both benches against each. The figures below are those of the gated
levels in release 1.6 (R79, R80); release 1.1, release 1.2 and ``osb_1200``
keep their draw of release 1.5 (run records, "R65 to R73").

With both benches sign-off catches 100% and 100% (control). The release bars
count the port bench alone, which catches 100% and 95% (control): mutant 104
(``op_issue & op_used`` stuck at 1 in bank 6's read enable) reads the macro
in cycles whose data no output uses, and only the probe bench's read count
catches it. One mutant of the control draw, a bank's Q load enable stuck at
1, is set aside by the sign-off command as a change that only loads reads
which no output uses, and redrawn.

In release 1.5's draw mutant 101 (stage 1 of ``u_ring_core_reset`` never
reset) survived both benches in the mutant netlist and was caught by the
probe bench's reset check on the RTL. In the gated levels of release 1.6 that
stage has no load, since the core side of the ring crossing takes the clocked
copy, and the mutant is not among the survivors.

Four-state check
----------------

``tests/xcheck/xcheck_tb.sv`` runs ``osb`` in the simulator's four states,
from a start in which every register, the macros and every input are
unknown. Both resets are applied together, released, and followed by about
400 core cycles of light traffic: three fills, two STAGEs with their
accumulator beats, two WRITEBACKs, an unknown opcode, RELEASE_ALL and five
ring packets.

From the third ring edge in reset on, these outputs must be known:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Outputs
     - Checked
   * - ``dop_ready``, ``fill_ready``, ``op_valid``, ``wb_valid``,
       ``scan_out``
     - every core cycle
   * - ``op_operand``, ``op_beat``, ``op_last``, ``op_format``, ``op_dest``
     - every cycle with ``op_valid`` high
   * - ``wb_tag``, ``wb_beat``, ``wb_last``
     - every cycle with ``wb_valid`` high
   * - ``ring_out_valid``
     - every ring cycle
   * - ``ring_out_data[49:32]`` (node, kind, status, address)
     - every ring cycle with ``ring_out_valid`` high

The data buses ``op_data``, ``wb_data`` and ``ring_out_data[31:0]`` are not
checked. The fields behind a valid come from data registers that have no
reset and are loaded with the first beat, so they are judged only with their
valid. The run also counts 20 operand beats, 6 writeback beats and 4 ring
responses, so that a block that does nothing can't pass.

``make xcheck`` runs it. ``make xcheck_bad`` removes the reset of the fill
skid's head valid flop in a copy of the RTL and must see the check fail,
which it does with ``fill_ready`` unknown a few cycles after the core reset
ends.
