Specification
=============

Limburgite-OSB is the operand staging buffer of one tensor-core
sub-partition. It holds A and B fragments and accumulator tiles between the
register file and the multiplier array, streams 512-bit operand beats to the
array in row or transposed order, and returns finished tiles to the register
file. The GPU carries 528 copies. Each square micron of the block counts 528
times, and area is the figure we trade against everything else.

We build it as one flat ASAP7 hard macro, ``osb``, closed at 1.1 GHz at the
slow corner (SS, 0.63 V, 100 C). It contains eight ``fakeregfile_128x64``
two-port macros and about 48,000 placed cells. The design is one level.
A partition boundary would cost port budgets without saving a run, and flat
timing across a hierarchy does not apply.

The ports, the register map, the data layout and the outcomes seen at the
ports are given in the document *Interface*. This document says how the
block produces them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Unit
     - Module
     - Work
   * - Decode and residency
     - ``osb_residency``
     - Takes decoded operations, compares their sources with the 32-entry
       residency table, applies reuse hints and allocates entries
   * - Fill path
     - ``osb_fill``
     - Takes 512-bit register-file beats, rotates each row to its banks and
       writes it with byte masks
   * - Staging buffer
     - ``osb_bank``, one per bank
     - One ``fakeregfile_128x64`` behind ``osb_sram_1r1w``, with the bank's
       Q register (read data) and W register (write address, data and mask)
   * - Swizzle crossbar
     - ``osb_crossbar``
     - Selects each of the 32 output lanes from the 4 x ``NUM_BANKS``
       source lanes
   * - Accumulator readback
     - ``osb_accum``
     - Writes eight FP32 results per cycle as FP32 or BF16, and holds the
       four-entry writeback queue
   * - Bank arbiter
     - ``osb_bank_arbiter``
     - Grants each bank's read port and write register each cycle

Support blocks complete the design:

- ``osb_ring_node``, the register ring node, with ``osb_regs`` holding
  ``STATUS``, ``CONTROL`` and the counters
- ``osb_bf16_round``, the FP32-to-BF16 converter, eight of them in the
  accumulator path
- the library wrappers ``osb_sram_1r1w``, ``osb_clock_gate``, ``osb_sync``
  (two-stage synchronizer) and ``osb_reset_sync``

Every SRAM, clock gate and synchronizer is reached through its wrapper.
BF16 and FP8 operands pass through the block unchanged. The only arithmetic
is the FP32-to-BF16 conversion of results, whose rounding is given in
*Interface*, section "Accumulator port".

Storage and address map
-----------------------

``NUM_BANKS`` sets the bank count. It is 8, and the RTL accepts 8 to 10.
The array port must carry 512 bits per cycle, which fewer than eight banks
can't deliver (six give three fragments every four cycles), and we
therefore don't offer 6 or 7. Read width is 64 x ``NUM_BANKS`` bits, and
the crossbar has 4 x ``NUM_BANKS`` source lanes.

The buffer holds 128 rows of 512 bits. A row is eight 64-bit words, and a
word is four 16-bit lanes. Word ``w`` of row ``R`` is stored at address
``R`` of bank ``(w + 2R) mod NUM_BANKS``. Table entry ``i`` owns slot ``i``,
which is rows ``4i`` to ``4i+3``, so a fragment or a tile takes one slot
(2 Kb). With eight banks the bank of a word depends only on the row within
the slot:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - Row of slot
     - w0
     - w1
     - w2
     - w3
     - w4
     - w5
     - w6
     - w7
   * - 0
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 0
     - 1
   * - 2
     - 4
     - 5
     - 6
     - 7
     - 0
     - 1
     - 2
     - 3
   * - 3
     - 6
     - 7
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5

Both read modes touch each bank once per beat:

- A normal read sends one row per beat, rows 0 to 3. The eight words of a
  row sit in eight banks, all at address ``R``.
- A transposed read sends beat ``j`` from words ``2j`` and ``2j+1`` of all
  four rows. These are the eight entries in columns ``w2j`` and ``w2j+1``
  of the table above, again eight banks. The crossbar then orders the lanes as
  *Interface*, section "Array port", requires.

A transposed FP32 tile reads the same words as a 16-bit transpose and
differs only in the crossbar selects, which move 32-bit values (lane pairs
``2v`` and ``2v+1``) instead of single lanes. FP8 values travel as pairs
inside a 16-bit lane and move with it.

A BF16 tile fills rows 0 and 1 of its slot, and rows 2 and 3 keep whatever
they held. Every read of rows 2 or 3 of a BF16 tile therefore loads zero
into the Q register of the bank that makes it, in both read modes. In a
normal read this zeroes beats 2 and 3, and in a transposed read it zeroes
output lanes ``4c+2`` and ``4c+3`` of each beat. A source with no copy (see
*Interface*, section "Missing sources") zeroes all four beats the same way.
A zero load reads no macro, and neither does a cycle in which no beat or
writeback row is issued. A bank's macro is read once for each issued beat
that uses the bank and is not zero there, and once for each writeback row
(see `Arbitration`_).

With 9 or 10 banks the same rule holds. A normal read of row ``R`` uses the
eight consecutive banks from ``2R mod NUM_BANKS``. A transposed beat ``j``
of slot ``i`` uses the eight consecutive banks from
``(2j + 8i) mod NUM_BANKS``. Both stay conflict-free for any count of 8 or
more, and the bank set now depends on the slot. One or two words at each
address are left unused, and capacity stays at 128 rows and 32 entries.
Note that under this map the extra banks add macro area and crossbar
sources but no capacity or bandwidth. The trial synthesis has no reason to
leave 8 unless the map changes.

Pipeline
--------

The core clock period is 909 ps, and each stage below is one cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Edge
     - Work
   * - D
     - E0
     - The decoded operation is taken into a two-entry skid, which lets
       ``dop_ready`` be a register
   * - L
     - E1
     - All source tags and D are compared against the 32 entries, entry
       states are checked, and the hit vectors are registered
   * - I
     - E2
     - Beat sequencing, read-port grant and the per-bank read addresses,
       which the macros sample at this edge. An operation whose sources have
       all matched leaves L at this edge and gets its D entry, and the next
       operation enters L
   * - Q
     - E3
     - SRAM read data registered beside each bank
   * - X
     - E4
     - Crossbar output registered. These flops drive ``op_data``

The array samples the first beat at E5. Latency is counted from the edge at
which ``dop_valid`` and ``dop_ready`` are both high (E0) to the edge at
which the array samples the first beat of source A, which gives 5 cycles
without bank conflicts against the specification's limit of 6. Because both
read modes are conflict-free by construction, a stream of resident
fragments reads each bank once per cycle and the array port carries 512
bits per cycle.

The spare cycle may be spent once, on registering the per-bank read
addresses beside the macros if the I stage does not close. No stage may be
added between the Q registers and the X registers, which leaves the
crossbar exactly one cycle (see `Timing budgets`_).

L holds one operation. An operation that waits for a source stays there and
the operation behind it stays in the skid. The next operation's compare is
made in the cycle after the one ahead has left L, to make its lookup see
the D entry and the consumed fills of that operation. The cycle this
costs at L is hidden behind the 8 or 12 beats of a STAGE.

Writes take two stages:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Stage
     - Registers
     - Work
   * - F0
     - Head of the two-entry fill skid, south edge
     - The beat is rotated to its banks and stays until all banks it
       writes have taken their words. A done bit per bank records the words
       taken. ``fill_ready`` is registered and falls while the skid is full
   * - A0
     - Accumulator capture, north edge
     - The beat's entry is checked for state ACC, and the results are
       converted to BF16 when the tile asks for it
   * - W
     - One write register per bank, in the pair channels
     - Loaded from A0 or F0, and written into the macro at the next edge

An FP32 accumulator beat ``b`` for entry ``e`` writes words
``4(b mod 2)`` to ``4(b mod 2)+3`` of row ``4e + b/2``, which is four
banks. A BF16 beat writes words ``2(b mod 4)`` and ``2(b mod 4)+1`` of row
``4e + b/4``, which is two banks. Accumulator writes are full words.

The first beat of a fill to each row writes all 64 bytes of the row, with
every byte it does not enable written as zero, and later beats to that row
write only their enabled bytes. A register of rows seen per fill raises
``FILL_SHORT`` on a fill that ends without all four rows. The contents of a
fragment therefore depend only on its own beats, not on which entry it was
given.

Residency protocol
------------------

The residency table is the block's protocol state. Each entry holds:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Field
     - Content
   * - ``tag``
     - 12 bits, warp and register number
   * - ``state``
     - FREE, FILLING, FRESH, RESIDENT, ACC or STALE
   * - ``newest``
     - Set on the copy that lookups without ``fill`` find. Only RESIDENT
       and ACC entries carry it
   * - ``hold``
     - The entry may not be replaced
   * - ``readers``
     - Reads bound to the entry whose last address is not yet issued
   * - ``format``
     - Fragment, FP32 tile or BF16 tile

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - State
     - Meaning
     - Leaves when
   * - FREE
     - Unused
     - A fill takes it (FILLING) or a D takes it (ACC)
   * - FILLING
     - Fill beats are being written
     - The last write of the fill is performed (FRESH)
   * - FRESH
     - Filled, not yet read
     - A source with ``fill`` set binds to it (RESIDENT)
   * - RESIDENT
     - A readable fragment or finished tile
     - It loses ``newest`` (STALE), or is replaced by a fill or a D
   * - ACC
     - Waiting for the results of a STAGE
     - The write of beat 7 is performed (RESIDENT), or it loses ``newest``
       (STALE, still taking its beats)
   * - STALE
     - Superseded, its readers draining
     - ``readers`` reaches zero and no beats are due (FREE)

Lookups
~~~~~~~

Every source of an operation is compared at L:

- A source with ``fill`` set matches only the FRESH entry of its tag. It
  waits while that entry is FILLING or while no entry exists. There is at
  most one FILLING or FRESH entry per tag, because a fill of a tag that
  already has one waits in the skid.
- A source with ``fill`` clear matches the entry of its tag with ``newest``
  set. A RESIDENT match is read at once. An ACC match makes the operation
  wait at L until the tile turns RESIDENT. With no match the source streams
  four beats of zeros and sets ``MISSING_SOURCE``.
- Sources of one operation that name the same tag share one match. With
  ``fill`` set on any of them they share one fill.
- A WRITEBACK looks up its tag like a source with ``fill`` clear and waits
  at L on an ACC match. With no match, or only a FILLING or FRESH entry of
  the tag, it completes at once.

A source binds to an entry index at the edge where its hit is registered,
and the entry's reader count is raised at that same edge. The count stays
raised while the operation waits at L for its other sources, and falls when
the read address of the last beat is issued at I. A WRITEBACK is counted as
a reader in the same way.

Consuming a fill and allocating D
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a source binds to a FRESH entry, the entry turns RESIDENT and takes
``newest``. The older RESIDENT or ACC entry of the tag, if any, loses it.

When a STAGE leaves L, its D is given an entry in state ACC, with ``newest``
and ``hold`` set and the tile's format. ``newest`` is cleared on RESIDENT
and ACC entries of tag D only. A FILLING or FRESH entry of the same tag
carries no ``newest`` and is left alone, because it belongs to a later
STAGE that has not yet reached L. A source of the same STAGE that names tag
D has already bound to the older copy, which is how a K-loop step reads
its previous partial sum.

An entry that loses ``newest`` also loses its hold and turns STALE. It is
freed once it has no readers. A superseded tile keeps taking its
accumulator beats by index, because the array still addresses it, and is
freed only after beat 7. Operations that bound to an older copy
read it to the end. Later lookups see only the newest copy, because they
pass L in program order.

Holds
~~~~~

The hold bit is written when an operation leaves L, in program order:

- A read sets it when any source reading the entry has ``reuse`` set, and
  clears it otherwise.
- A D entry is held from allocation.
- A WRITEBACK leaves it set only when its ``reuse`` is set.
- RELEASE clears it on the newest copy of its tag, and RELEASE_ALL on all
  entries.

The reader count covers the time between the write of the bit and the end
of the read. The block therefore behaves as if the hold began after the
read, as *Interface*, section "Residency rules at the ports", states it.

Allocation and replacement
~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry is allocatable when it is FREE, or RESIDENT with no hold and no
readers. A fill takes its entry when its first beat is at F0, and a D when
its STAGE leaves L. A fill is given the lowest-numbered FREE entry, or else
the first replaceable entry at or after the victim pointer, which then
moves to the entry after the one taken. A D takes its entry from the other
end of that order:

- with two or more FREE entries, the highest-numbered one;
- with exactly one FREE entry, that entry, unless a fill's first beat is at
  F0 in the same cycle and some entry is replaceable, in which case D leaves
  the FREE entry to the fill and takes the first replaceable entry at or
  after the victim pointer;
- with no FREE entry, the last replaceable entry before the victim pointer,
  counting round from its end.

A fill and a D given entries at one edge therefore never get the same one,
which the pipeline model checks (see *Protocol models*). The model gives D a
replaceable entry whenever one exists, which differs from this rule only in
which entry is given, and that is never seen at the ports.

An allocation wins over every other update of its entry at the same edge.
When a consumed fill or a D takes the ``newest`` bit from an older copy at
the edge at which that copy's entry is allocated again, the entry takes the
new copy and the loss of ``newest`` does not apply to it.

- A fill never takes the last allocatable entry, which is kept for the D of
  the operation in L.
- A fill of a tag that already has a FILLING or FRESH entry waits in the
  skid until that entry is consumed. The check is made on the registered
  beat at F0, not from the pins to ``fill_ready``.
- When a fill takes an entry at the edge where the operation in L
  registers a hit on it, the hit is dropped and the operation is looked up
  again in the next cycle. This covers every kind of operation. For sources
  it does not happen under the dispatch contract, because a source with
  ``fill`` clear names a held copy, but a WRITEBACK may name an unheld tile
  that a fill is replacing at that edge. The WRITEBACK then finds the tile
  gone and completes with ``WRITEBACK_MISSING``, and never sends the fill's
  data under the tile's tag.
- Nothing overwrites or frees an entry with readers. An entry turns FRESH or
  RESIDENT only after its last write has been performed. A read and a write
  of one address therefore don't meet in one cycle.

Which entry is given is not visible at the ports, because a fill writes all
bytes of each row it sends and must send all four rows.

Errors
~~~~~~

Where the block can see a breach of its contracts it sets a ``STATUS`` bit
and goes on. After ``HOLD_LIMIT`` the block no longer promises progress,
since the fills and D that the head needs may find no entry. A core reset
recovers it. The bits are listed in *Interface*, section "Registers".

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Bit
     - Detected
     - Action
   * - ``TABLE_FULL``
     - A STAGE at L finds all 32 entries held
     - The STAGE is dropped with no beats
   * - ``TABLE_FULL``
     - The first beat of a fill at F0 finds fewer than two entries without
       a hold
     - The fill is taken and dropped whole. Only later operations could
       clear a hold, and they may be waiting for this fill
   * - ``HOLD_LIMIT``
     - More than 28 entries held in one cycle
     - None beyond the bit
   * - ``MISSING_SOURCE``
     - A source with ``fill`` clear finds no copy of its tag at L
     - The source streams four beats of zeros
   * - ``WRITEBACK_MISSING``
     - A WRITEBACK finds no copy of its tag at L
     - The WRITEBACK completes at once with no beats, which keeps the
       operation port moving
   * - ``ACC_DROPPED``
     - An accumulator beat at A0 names an entry that is not waiting for
       results
     - The beat is dropped
   * - ``BAD_OPCODE``
     - An unknown opcode, or a STAGE with ``in_format`` 3
     - The operation is dropped
   * - ``FILL_SHORT``
     - A fill ends without all four rows
     - The missing rows hold undefined data
   * - ``HEAD_STALL``
     - H has stayed at L for the stall limit (release 1.2)
     - None beyond the bit. H keeps waiting

A breach that the block can't see, such as a fill that never comes, waits
until a core reset. From release 1.2 ``HEAD_STALL`` reports such a wait (see
`Head-stall report`_).

Contracts
~~~~~~~~~

The dispatch and array contracts are stated in *Interface*, sections
"Dispatch contract" and "Array contract". The 28-entry count is what lets
the head operation H, the oldest one that has not left L, finish. While H
waits, the holds in the table are those left by the operations ahead of it,
including the ones that H or later operations will end, because holds change
only when an operation leaves L. Every FILLING or FRESH entry belongs to H
or to an operation after it, so its STAGE has not streamed and it still
counts. Take the later of two moments: the send of H and the first beat of
the newest fill now in the table. If it is the send of H, the count then
held every one of those holds (an operation that ends one is H or behind
it), H's D and every fill now in the table. If it is the fill's first beat,
H had been sent and no STAGE or WRITEBACK from H on has streamed, so the
count held the same, except the holds that H ends itself, at most four (one
per source and one for D). Either way the held entries and the fill entries
number at most 27 + 4 = 31, and at least one entry is neither held nor
taken by a fill.

Such an entry becomes allocatable without H: the reads of operations past L
end, superseded copies free themselves, and a released tile that still owes
results turns RESIDENT at beat 7. No hold is set while H waits, and a new
fill counts before it takes an entry, so the bound holds at every cycle of
the wait. H's D then finds an entry, and a fill of H, which counts as well,
finds the two that it needs. The held entries alone never exceed 28, because
they are those counted at the send of the last operation to leave L, so a
fill within the contract is never dropped.

The testbench found that the contract of design review row 19, which
counted holds and Ds but not fills, still lets the head wait for ever. With
26 tiles held, five fills for later STAGEs take five of the six entries
without a hold before two STAGEs arrive. The first STAGE's D takes the last
allocatable entry, and the head finds none, with no ``STATUS`` bit set. No
reserve in the table can prevent it, because the fills finish before the
STAGEs are sent. Counting fills closes this. The rule for a hold ended by an
operation behind the head is needed as well: a RELEASE_ALL sent behind the
head would otherwise free the count for fills while its holds still stand.

The array contract requires the array and the register file's port logic
to be reset with the core, or drained before ``rst_n`` rises. After a core
reset the table is empty and entry indices are given out again, so a
result or fill beat of work from before the reset can't be told from a new
one. The block needs no logic for this.

Protocol models
~~~~~~~~~~~~~~~

The protocol is model-checked ahead of its RTL, with one model of the
messages and one of the L and I stages cycle by cycle. What the
models found, what they leave out and what their writer had to decide are
given in the document *Protocol models*. Each counterexample there is also
a testbench case.

Arbitration
-----------

Accumulator writes cannot be stalled, because the array has no ready. Each
bank's W register takes the accumulator word first and the F0 word
otherwise. An FP32 beat needs four banks and a BF16 beat two, while a fill
row needs eight. A fill beat can therefore take several cycles to leave F0:

- While the beats of one FP32 tile arrive back to back, a fill beat leaves
  F0 within three cycles, because consecutive beats overlap in at most two
  banks (for example banks 4 to 7, then 2 to 5, then 6, 7, 0 and 1). For a
  BF16 tile the bound is two cycles.
- When the array interleaves the beats of ``k`` tiles, the same bank set
  can repeat ``k`` cycles in a row, and the bound grows to ``2k+1`` cycles
  for FP32 and ``k+1`` for BF16. The fill is not starved, because each
  accumulator beat moves its tile on to another bank set.

The bounds are the same at 9 and 10 banks.

``fill_ready`` falls while the skid is full, and the fill port takes a beat
each cycle while no tile drains and no fill waits for an entry.

Read ports go to the operand stream first. A writeback beat reads one row
of its tile, which takes all read ports, the Q registers and the
crossbar for one cycle, and then goes from the X registers into the
four-entry writeback queue at the south edge. A writeback beat that has
waited 16 cycles is granted the next cycle, which leaves a one-cycle gap in
the operand stream. A writeback beat is issued at I only when the queue has
room for it and for all writeback beats already between I and the queue.
``wb_ready`` then never stalls the read pipeline.

The outcome of each pair of requests that can meet on one entry, bank or
port is listed in *Interface*, section "Requests that meet".

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 28 30 28

   * - Clock
     - Functional
     - Scan shift
     - Setup / hold uncertainty
   * - ``core_clk``
     - 909 ps
     - 10 ns
     - 25 / 8 ps
   * - ``ring_clk``
     - 4.0 ns, asynchronous to ``core_clk``
     - 10 ns, in phase with ``core_clk``
     - 120 / 8 ps (25 / 8 ps in shift)

The modes are ``func`` and ``shift``.

Each reset asserts asynchronously at its port, passes through
``osb_reset_sync`` and acts synchronously on the flops of its domain,
because the ASAP7 scan flops have no reset pin. The synchronized reset is
asserted at once and released two edges of its own clock after the port
rises. A domain is in reset in every cycle in which its synchronized reset
is asserted. While ``scan_en`` is high both synchronized resets are held
off, to avoid clearing a chain during shift. Valid bits and state registers
are reset. Data registers are not, and their contents are not used until a
valid bit is set.

In ``osb_lp`` and ``osb_lp_1200`` each synchronizer also gives a clocked
copy of its reset: a first stage of its own, set by the port like stage 1,
and a flop that takes it at each edge, so that each first stage feeds one
flop. The copy asserts at the first edge after the port falls, is released
at the same edge as the synchronized reset, and never changes between edges. Registers that keep
their contents through a reset take the copy, so that none takes the
reset's asynchronous assertion into its next state: ``osb_regs`` and the ring
node's response registers and ``reg_valid`` take the core reset's copy, and
the core side of the ring crossing takes the ring reset's copy. ``osb_regs``
is therefore cleared one edge after the rest of the core, at the edge from
which the ring answers CORE_RESET, and a ring read never sees it cleared in
part. Release 1.1, release 1.2 and ``osb_1200`` have no copy: there these
registers take the synchronized reset itself, and a reset that asserts
inside the window of the edge at which an access is made can leave a ring
response, or a register that the access writes, changed in part.

``dop_ready``, ``fill_ready``, ``op_valid`` and ``wb_valid`` are gated by
the synchronized core reset, and ``ring_out_valid`` by the synchronized
ring reset. No handshake completes at an edge at which the logic behind the
port resets.

A core reset alone frees all entries, drops all operations and all fill,
accumulator and writeback beats in flight, and clears ``STATUS``,
``CONTROL``, the counters and the head-stall count, with ``STALL_LIMIT``
back at 12. The macros keep their contents, which are
unreachable once the table is empty. The ring keeps running and answers
each request with CORE_RESET until the core leaves reset; in ``osb_lp`` and
``osb_lp_1200`` an access at the reset's first edge is still made, on the
registers as they were before the reset.

A ring reset alone drops the ring node's request in progress and any
response waiting, and leaves the core running with its registers unchanged.

The ring node crosses to the core with a four-phase request and
acknowledge, each through ``osb_sync``. Address and write data are held
steady from before the request rises until the acknowledge is seen, and
read data likewise on the way back. The buses need no synchronizer. The
core side of the crossing runs on ``core_clk`` but is reset only by the
ring reset, synchronized to ``core_clk`` (by its clocked copy in ``osb_lp``
and ``osb_lp_1200``). During a core reset it still completes each handshake
and answers CORE_RESET without an access, from the reset's second edge in
``osb_lp`` and ``osb_lp_1200``. The
ring side does not see an acknowledge cut short or its read data cleared
under it. A request that arrives while one is in progress is answered BUSY
at once. The crossing keeps a timing bound instead of a clock group. Its
held buses get a data-path maximum delay of one core period, shorter than
the two core edges the request needs to pass the synchronizer. The reset
inputs are bounded by one core period in the same way.

The partition's tree must deliver each clock pin a transition of 20 to 60 ps
at SS and 10 to 25 ps at FF, measured from 10% to 90% as the ASAP7 Liberty
measures it, on either pin whatever the other does. Sign-off's port driver,
a BUFx2 at 5 fF, gives 54.2 and 39.7 ps at SS and 26.5 and 18.9 ps at FF on
``core_clk`` and ``ring_clk``. The routed block meets setup and hold in both
modes at both ends of the range with at least 8.9 ps of hold (``make
clock_pins`` on run R42). The tightest case is a slow ``ring_clk`` edge with a
fast ``core_clk`` edge at FF in shift, on the ring crossing, which the shift
hold stage repairs to 8 ps more than the other paths for this reason.

.. image:: images/osb_clock.png
   :width: 640
   :alt: Routed clock nets of R42 over the cells and macros

The routed clock nets of run R42, drawn by ``flow/picture.tcl`` from the
final DEF. The register files' branch leaves the tree beside the
``core_clk`` pin on the west edge.

Scan and clock gating
---------------------

Eight chains, ``scan_in[k]`` to ``scan_out[k]``, are balanced within 10% of
each other. The flow swaps every flop to its scan twin after the
floorplan and stitches the chains by location after the first global
placement. Every chain starts on a ``core_clk`` register, since the scan
ports are timed against ``core_clk``. Ring flops share a chain with core
flops behind ``DLLx1`` lockup latches, one on the way into the ring flops
and one on the way out (chain 6 has both). No chain ends on the first stage
of a synchronizer, whose captured value is unknown. Chains stitched by
location have short hops that are hold-critical at the fast corner in shift
mode, and the flow fixes them after the clock tree.

Register groups are clocked through ``osb_clock_gate`` (ICG, test enable on
``scan_en``):

- each bank's Q register and its W register
- the X registers
- the F0 and A0 registers
- each writeback queue entry
- each residency entry
- the status and control registers
- the head-stall counter (release 1.2)

Floorplan
---------

The outline is a 3:2 rectangle, wider than high, sized for 48% utilization
(cells and macros over the core) on the netlist after the scan swap. The
swap adds 0.073 um\ :sup:`2` per flop (``SDFHx1`` against ``DFFHQNx1``),
and an inverter where a flop's Q is replaced by the scan twin's QN. The
core is sized after the swap to avoid starting placement near 50%.

The RTL is frozen at commit 05f4f02, and the outline below is fixed from
its netlist (floorplan report of run R10, repeated by every later run on the
same RTL). The plan's estimate of 6,540 um\ :sup:`2` of cells came out
5,626 um\ :sup:`2`, so the outline is smaller than first planned.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Cells after the scan swap
     - 5,626 um\ :sup:`2`
   * - Macros, 8 x 8.36 x 33.6 um
     - 2,247 um\ :sup:`2`
   * - Core needed, (5,626 + 2,247) / 0.48
     - 16,402 um\ :sup:`2`
   * - Core on the placement grid, 2,915 sites by 386 rows
     - 157.41 x 104.22 um, 16,405 um\ :sup:`2`
   * - Utilization at the start
     - 7,873 / 16,405 = 48.0%
   * - Die, core plus 1.08 um (four rows) on each side
     - **159.57 x 106.38 um, 16,975 um**\ :sup:`2`, exactly 3:2

The floorplan stage derives the outline from the netlist, and it stops when
the result differs from the frozen outline. After the freeze an RTL change
needs a reason from a report, a review or a failing test, and one that moves
the outline also needs the hand-off views to be issued again.

The units are placed along the data flow:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Region
     - Contents
   * - North edge
     - ``op_`` and ``acc_`` pins, the X registers, and the A0 registers with
       the BF16 converters
   * - South edge
     - ``fill_`` and ``wb_`` pins, the fill skid with F0, the fill rotator
       and the writeback queue. ``fill_valid``, ``fill_tag``, ``fill_last``
       and ``fill_ready`` sit at the west end, nearest the residency table
   * - West edge
     - ``dop_``, ring, clock, reset and scan pins, with the residency table,
       decode and the ring node behind them
   * - Middle
     - Two bank rows, banks 0 to 3 in the upper row and 4 to 7 in the lower
       row, west to east. The crossbar fills the horizontal channel between
       the rows
   * - East edge
     - No signal pins

The macros keep their signal pins on one vertical side (M4), the west side
in R0. In each pair the west bank is placed MY and the east bank R0, which
turns both pin sides to the pair channel between them. No other
orientation is used.

A pair channel holds the Q and W registers of its two banks (288 flops,
105 um\ :sup:`2` as scan flops) and the hold buffers of the 288 macro
inputs it serves (up to five ``HB1xp67`` each, 84 um\ :sup:`2`). At 48%
along the 33.6 um macro side this needs 11.7 um. We give each channel at
least 14 um of rows, plus a keep-out beside each macro of 2.16 um in x and
1.08 um in y, to leave room for the wires that turn into the macro pins.
The macros and the rows between the keep-outs stand on the 0.054 um site
grid. Release 1.1's floorplan, which release 1.2 and ``osb_1200`` keep,
loses a site to that rounding and has 13.986 um of rows in each channel
(macros 18.316 um apart), 0.014 um under the 14 um. ``osb_lp`` and
``osb_lp_1200`` widen each channel by two sites, taken from the gap between
the pairs, and have 14.094 um of rows (macros 18.424 um apart).

Two macro rows take 67.2 um of the 104.22 um core height, leaving 37.0 um
for the north band, the crossbar channel and the south band. Two pairs with
14 um channels take 61.4 um of each row before keep-outs. The rest of the
width goes to the west block and the spacing between pairs.

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Edge
     - Pins
     - Count
     - Layers
   * - North
     - ``op_`` 525, ``acc_`` 265
     - 790
     - M5, M7
   * - South
     - ``fill_`` 593, ``wb_`` 529
     - 1,122
     - M5, M7
   * - West
     - ``dop_`` 66, ring 112, clocks, resets and ``scan_en`` 5, scan
       chains 16
     - 199
     - M4, M6
   * - East
     - none
     - 0
     -

The south edge sets the pin layers. Its 1,122 pins split over M5 and M7 put
561 pins on each layer along 159.57 um, one every 0.28 um, which is about
every sixth M5 track and every fourth M7 track. The north edge has one pin
every 0.40 um per layer. M7 pins are placed clear of the M7 power straps.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Layer
     - Direction
     - Use
   * - M1
     - along rows
     - Standard-cell rails
   * - M4
     - horizontal
     - The macros' own supply pins
   * - M5
     - vertical
     - Straps over the cells, and straps over each macro joining its M4
       supply pins
   * - M6
     - horizontal
     - Straps over the cells and the macros
   * - M7
     - vertical
     - Thin straps, about 5% of the layer, joining M6 to M8, and over each
       macro two pairs of 0.544 um straps that feed it from M8
   * - M8
     - horizontal
     - Straps
   * - M9
     - vertical
     - Straps, which are also the block's supply pins

M6 and M8 both run horizontally, so without a vertical layer between them
they meet only where an M8 strap happens to lie over an M6 strap. The M7
straps give each M8 strap a path down to M6. M7 is also a signal layer and
carries the north and south pins, and we keep its straps thin and sparse
over the cells to leave it for them.

Each macro draws about 13.7 mA per rail (9.56 mW in R35, its Liberty power
plus the 3.5 mW below). With M7 only every 21.6 um, that current ran
up to 10 um along the 0.288 um M6 straps to reach M7, and M6 alone took 7.8 of
the 17.7 mV at the worst macro. The macro grid therefore carries its own M7
straps, two pairs of 0.544 um at a pitch of 4.32 um over each macro, joined to
M8 above and to M6 below. They take a quarter of M7 over the macros and none
elsewhere, so the pins on the north and south edges keep their tracks.

The static drop must stay within 3% of the supply on VDD and on VSS each, at
the workload's power with 3.5 mW added for each macro (28 mW for the eight).
The drop in the partition's grid, from its sources to the block's M9 pins, and
the drop in the block's grid, from the pins to the cells, add on every path,
so the 3% is shared between the two levels. The block takes at most half,
1.5% (10.5 mV at 0.70 V), as sign-off measures it from ideal sources on the
M9 pins, and the partition's grid the other 1.5% with all 528 copies drawing
current. Half is what the block can hold with a grid that leaves M7 to its
signals over the cells, and it gives the partition 10.5 mV, three times the
3.3 mV that release 1.0's own 2.53% had left it. The sign-off configuration
holds the block's share as a goal on ``ir_drop_pct``.

Timing budgets
--------------

Sign-off times the flat layout with propagated clocks, 5% OCV derates on
cells and nets, and 10% on instances that have only a typical view, which
includes the macros. The macros' Liberty is typical only, and any figure
below that uses the macro's 218 ps clock-to-output or its 50 ps setup and
hold is an estimate.

Port budgets count from the mean clock arrival at the port registers. The
insertion delay of the tree does not count against them, but the port
registers must sit near that mean arrival. What is left inside the block
for clock-to-q or setup, the port buffer and the wire is the period less
the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 18 40

   * - Ports
     - Edge
     - Dir
     - Outside delay
     - Inside budget
   * - ``op_``
     - North
     - out
     - 320 ps
     - 909 - 320 - 25 = 564 ps
   * - ``acc_``
     - North
     - in
     - 360 ps
     - 909 - 360 - 25 = 524 ps
   * - ``fill_`` (``fill_ready`` out)
     - South
     - in, out
     - 400 ps
     - 909 - 400 - 25 = 484 ps
   * - ``wb_`` (``wb_ready`` in)
     - South
     - out, in
     - 450 ps
     - 909 - 450 - 25 = 434 ps
   * - ``dop_``
     - West
     - in, out
     - 450 ps
     - 909 - 450 - 25 = 434 ps
   * - ``ring_in_``, ``ring_id``, ``ring_out_``
     - West
     - in, out
     - 1.6 ns on ``ring_clk``
     - 4,000 - 1,600 - 120 = 2,280 ps

Every port is driven by ``BUFx2_ASAP7_75t_L`` and loaded with 5 fF. A
combinational path from an input pin to an output pin would have
909 - 400 - 400 - 25 = 84 ps on the fill port. Each output therefore comes
from a flop and each input goes into one.

The macros are clocked on their own branch, about 60 ps ahead of the flops
that drive and receive them. The internal stages then have these budgets
at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Stage
     - Path
     - Budget
   * - I
     - L registers to the macro read address
     - 909 - 25 - 50 (macro setup) - 60 (early macro clock) = 774 ps
   * - Q
     - Macro read data to the Q registers
     - 909 - 25 + 60 - 218 = 726 ps, or 704 ps with the macro's
       clock-to-output derated by 10% to 240 ps
   * - X
     - Q registers through the crossbar to the X registers
     - 909 - 25 = 884 ps
   * - W
     - W registers to the macro write pins
     - 774 ps, as for I
   * - A0, F0
     - North and south edge registers to the W registers
     - 884 ps

The I stage carries the tag compare's results through beat sequencing,
grant and address selection, and is the stage that may take the spare
cycle. The Q stage has slack because its registers sit beside the macro.
The X stage is the known risk. It selects each output lane from 32 sources
spread over both bank rows and carries the result to the north edge, and a
writeback beat carries the X output on across the full core height to the
queue at the south edge.

The macros' 50 ps hold applies at the fast corner too, on 1,152 inputs
(eight macros of 144). A flop launching into a macro at the same edge must
arrive no earlier than 50 + 8 = 58 ps after the macro's clock. With the
macro clock 60 ps early, clock-to-q alone covers this at the slow corner.
The advance is built from buffer delay and shrinks at the fast corner, and
the hold buffers in the pair channels make up what it no longer covers.
The count comes from the fast-corner hold run after the clock tree. The
early clock costs the I and W stages the 60 ps and gives it to Q, which
the budgets above include.

Head-stall report
-----------------

Release 1.2 reports a head operation that waits at L for too long, since a
partition with 528 copies can't find such a hang by reading each copy's
``OCCUPANCY``. The register-level behaviour, the exact cycle of the bit and
the reset rules are in *Interface*, section "Head stall".

The wait counter sits in ``osb_regs`` and counts while the residency
table's ``l_hits_valid`` is set. That register is ``l_valid & ~l_leave``
one cycle late, so the table's compare and allocation nets gain one load
and no logic, and the count runs one cycle behind the wait. The counter
stops at its maximum of 2^20 - 1, above the largest limit. ``HEAD_STALL``
compares the count with the limit's bit position, so the compare needs no
adder. The counter has its own clock gate, enabled while it counts, while
it is not zero and in reset.

The change was made as a functional ECO on release 1.1's routed database
(ECO 1). The RTL and the bench of 1.1 stay frozen, and ``eco/`` holds the
change as a patch to the RTL and a patch to the bench and its reference
model, which make applies to a copy. The steps are these:

- The patched copy is synthesized by the frozen synthesis script. That
  netlist is the reference for equivalence.
- ``scripts/eco_patch.py`` pairs its registers by name with 1.1's
  synthesized netlist and simulates both on random register states. Each
  new register and each register input whose function changed gets its
  fan-in cone from the new netlist. Where a net of 1.1 that the routed
  netlist still has computes the same values, the cone reads that net
  instead. The cone of the held count is taken from the new netlist as
  well, although it computes the same: the new netlist builds the count
  with another adder tree, and sign-off's equivalence check left bits 1 to
  4 of the two trees undecided. For ECO 1 that gives 27 new registers and
  clock gates, 204 cone cells, seven changed register inputs (read data
  bits 0 to 3 and 7 and the response status) and the six bits of the held
  count.
- ``flow/eco1.tcl`` adds the cells to the routed database, drives each
  changed input's net from its new cone behind the delay cells that repair
  put there, and sweeps the old cone. It places the new cells at the mean
  of their nets' pins and legalizes them with every start cell locked,
  clocks each new register from the leaf of the nearest flop of its clock
  and the new clock gate from the net of the nearest clock gate, sizes that
  gate for its 20 registers, and stitches each new scan flop just ahead of
  the nearest flop of its own clock. Setup of the new cells is repaired
  with every start cell and net held. Only the nets with a changed pin lose
  their wires before the incremental global route and the detailed route.
- The block's closure, final, GDS and view stages then run unchanged in
  the ECO's build folder.

``signoff/osb_eco1.toml`` signs off the result with the same limits,
against 1.1's routed database as ``[frozen]`` start: ports, pins, pin
order, outline, placement and clock tree are kept, with the new sinks and
the removed cells listed. Its goals bound cells added, removed and moved
and nets rerouted. The figures are in the release notes, section
"Release 1.2".

Speed grade: 1.2 GHz
--------------------

A faster part of the GPU runs its sub-partitions at 1.2 GHz, and its
partition places the block in the same slot as release 1.2, with the same
outline, pins and LEF, so that its floorplan and grid stay as they are. The
grade ``osb_1200`` is release 1.2's function (the frozen RTL with ECO 1's
patch) laid out afresh at a core period of 833 ps. Release 1.2 stays the
1.1 GHz grade, and both are built and signed off from the same checkout.

Everything but the core period is release 1.2's: the testbench and ECO 1's
test patch, ``ring_clk`` at 4 ns, scan shift at 10 ns, the uncertainties,
5% OCV, every port budget in ps, the outline and core, the macro places and
orientations, the pins, the power grid, M2 to M7 for signals, eight chains
within 10%, SLVT at most 28% of the cells and the block's share of 1.5% of
the IR limit per rail. The register files are counted at 3.82 mW each, their
3.5 mW scaled with the clock.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

The port budgets stay in ps, because they are the neighbours' own delays,
which a faster clock does not shorten. Each port therefore gives up the
whole 76 ps inside the block.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Interface
     - Outside delay
     - Inside at 909 ps
     - Inside at 833 ps
   * - ``op_`` out, north
     - 320 ps
     - 564 ps
     - 488 ps
   * - ``acc_`` in, north
     - 360 ps
     - 524 ps
     - 448 ps
   * - ``fill_`` in and ``fill_ready`` out, south
     - 400 ps
     - 484 ps
     - 408 ps
   * - ``wb_``, ``dop_``, south and west
     - 450 ps
     - 434 ps
     - 358 ps
   * - Register to register
     - none
     - 884 ps
     - 808 ps

Release 1.1's setup slack by path class at SS (run R42) less 76 ps shows
what that layout would miss at 833 ps: the residency compare by 43 ps,
``wb_ready`` into the accumulator entries by 38 ps, ``fill_row`` into the
fill head by 13 ps, the other register paths by 6 ps and the ``dop_``
inputs by 6 ps. Every other class keeps at least 7 ps (BF16 rounding +8,
macro inputs +24, operand outputs +36, crossbar +41). That layout was
synthesized and repaired for 909 ps and holds 2.7% SLVT.

Layout of the grade
~~~~~~~~~~~~~~~~~~~

The grade runs the block's own stages in a build folder of its own. Its
values are in ``constraints/osb_1200.sdc``, which sets the core period ahead
of each mode's constraints, and in ``flow/osb_1200.tcl``, which holds the
rest by stage. The block's scripts take a grade's value only where it names
one, and keep release 1.1's value otherwise, so release 1.1's and release
1.2's layouts and views stay byte for byte as released.

- Netlist and floorplan. The frozen-outline stop allows one step of die
  height (two rows), which holds 5,546 to 5,627 um\ :sup:`2` of cells after
  the scan swap at 48%, and release 1.1 has 5,626. Release 1.2's synthesized
  netlist has 5,654 um\ :sup:`2` and the patched copy synthesized against
  833 ps about 5,727 um\ :sup:`2`, which at 48% ask for the next one and two
  steps (run R51). The grade starts from release 1.2's netlist, and its
  outline is sized for 48.2%, which the frozen core holds at 48.16%. The stop
  is unchanged.
- Pins. The floorplan copies every signal pin from release 1.2's committed
  LEF, shape for shape, in place of placing them, so that the grade's LEF
  equals release 1.2's.
- Clock gates. Each writeback queue entry is 527 registers behind one gate,
  which takes three levels of tree below it, so its clock pin comes about
  170 ps ahead of the registers' mean. Its enable comes from ``wb_ready``
  with the port's 450 ps spent, and missed by 11 ps (run R54). After the
  tree, a buffer at each of the four gates' clock pins clocks the gate and
  its registers about 22 ps later. The entries' paths out, to ``wb_data``
  and to the next entry, had over 80 ps to spare, and the paths into them
  from ``wb_ready`` gain the same 22 ps. Four copies of each gate, a level
  less of tree below each, gained more (run R56), but every copy is a latch
  that the RTL lacks, and the equivalence checker then found no relation
  between the registers.
- Cells. The enable setup of a clock gate at SS is about 40 ps in LVT and
  SLVT, 60 ps in RVT and 60 to 110 ps in the DC gates, so the grade's
  repairs take no RVT or DC clock gate.
- Repair. Setup is repaired to 20 ps after the tree and to 12 ps on the
  global route, against release 1.1's 10 and 5 ps. The repairs swap cells to SLVT
  where time needs it, and SLVT keeps the footprint.

The plan held density or partial blockages beside the banks ready for the
routing over the register files, where release 1.1 was at 120% of the
detailed router's capacity over ``g_bank[5]``. The grade's global route has
no overflow without them (run R57), so none were added.

Vt, power and IR
~~~~~~~~~~~~~~~~

We expected 5 to 12% of the cells in SLVT, against the limit of 28%. Every
stage reports the share in its ``vt.rpt``. More SLVT and the faster clock
cost power: about 9% more dynamic power than release 1.2 from the clock,
plus the SLVT's leakage, which is several times RVT's per cell. The grade
keeps the block's share of the drop, at most 1.5% per rail on the same
grid, with 3.82 mW per register file.

Hold stays at least +6 ps at SS, TT and FF in both modes and at both ends
of the clock-pin range, as in release 1.1. More SLVT and larger drivers
shorten the early paths, most at FF.

The measured figures of the grade are in the release notes, section
"Release 1.3".

Power recovery at 1.1 GHz
-------------------------

The GPU carries 528 copies, so each milliwatt of the block costs about half
a watt of the chip. Release 1.2 draws 92.1 mW on the workload at the
typical corner. We split it by group with the project's own power report
(``make power_groups``), which simulates the routed netlist on the workload
and at idle and reads that activity with the extracted parasitics. On
release 1.2's layout (run R58's build) it gave:

.. list-table::
   :header-rows: 1
   :widths: 46 10 22 22

   * - Group
     - Cells
     - Workload
     - Idle
   * - Register files, ``rclk`` and ``wclk`` pins
     - 8
     - 47.35 mW
     - 47.35 mW
   * - Register files, other pins and leakage
     - 8
     - 1.19 mW
     - 1.03 mW
   * - Register files, the 3.5 mW each that the limits add
     - 8
     - 28.00 mW
     - 28.00 mW
   * - Buffers and inverters outside the clock tree
     - 16,358
     - 6.17 mW
     - 0.01 mW
   * - Registers
     - 7,028
     - 4.79 mW
     - 0.57 mW
   * - Other logic
     - 22,626
     - 2.21 mW
     - 0.01 mW
   * - Clock tree (trunk, levels under the gates, macro branch)
     - 625
     - 2.12 mW
     - 1.07 mW
   * - Clock gates
     - 72
     - 0.24 mW
     - 0.06 mW

The register file's Liberty charges 1.345 pJ on each edge of ``rclk`` and of
``wclk``, whatever the enables are, and ``osb_sram_1r1w`` tied both pins to
``core_clk``. Eight macros, two pins and two edges at 1.1 GHz make the
47.3 mW, spent on every cycle, at idle as well. On the workload ``ren_in`` is
high in 89% of the cycles and ``wen_in`` in 26%. The block already gated its
register groups (only 467 of its 7,028 registers are clocked on every
cycle), but not its largest clock loads. The layout alone can recover about
1 mW at most (design review, power row 19).

The change
~~~~~~~~~~

Each register file's read clock and write clock come through a clock gate
of their own, ``osb_macro_clock_gate`` in ``osb_sram_1r1w`` (a file of its own
in the patched copy since release 1.5). The read gate is
enabled by the cycle's read enable and the write gate by ``write_valid``, and
both have their test enable on ``scan_en``. The macro acts on an edge only
with the port's enable high, so a macro clocked only on its accesses reads
and writes as before, and no port sees a difference. The change is a patch
(``lp/rtl.patch``) applied after ECO 1's to a copy of the RTL, so that
``rtl/`` stays at the frozen commit and releases 1.1 to 1.3 rebuild byte for
byte. The level that lays it out is ``osb_lp``, in release 1.2's slot with
release 1.2's LEF.

- Cell. A macro clock pin with its wire loads the gate with about 25 fF.
  The block's ICGx1 would give it about 290 ps of edge at SS, against the
  macro's transition limit of 227 ps, so the gate is ICGx5 (LVT). The tree
  stage holds it ``dont_touch``, and repair takes no DC gate, whose enable
  setup is 60 to 110 ps at SS.
- Place. Each macro's two gates take the place of the BUFx12 that drove its
  clock pins on the macro branch, fed from the branch's pair net and placed
  beside the pins (setting ``macro_gates``). The branch is aimed at the
  macro pins through the gates as before, 50 ps ahead of the registers' mean
  on the placement's estimate.
- Enable window. The gate samples its enable at its own clock pin, one gate
  delay ahead of the macro pin, with its enable setup. The window is
  909 ps - (advance + gate delay) - gate setup - 25 ps of uncertainty. With
  about 66 ps of advance, 65 ps of gate delay (clock pin to macro pin) and
  56.5 ps of setup at SS, that is about 695 ps. The worst enable path in
  run R61 (``u_read_seq.i_source[0]`` into bank 3's read gate) has +68.3 ps.
  A gate that missed its enable would drop the edge with ``ren_in`` high,
  and the read would be lost rather than late.
- Hold. Macro input hold at FF needs the data about 58 ps after the macro
  clock. Keeping the advance keeps that budget, and the gates' enables have
  at least 84.9 ps of hold at FF.
- Shift. The macros are in no chain. With ``scan_en`` high both gates pass
  every edge, so shift clocks the macros as before.
- Expected power. Read clocks 23.65 mW x 0.89 and write clocks 23.65 mW x
  0.26 bring the macros' clock pins from 47.3 to about 27.4 mW, and the
  block from 92.1 to about 72.5 mW with the gates' own power. At idle the
  macros' clock power falls to nearly nothing. The goal is ``power_mw`` at
  most 76.0.

The probe bench checks on every macro that its clocks pulse on exactly the
cycles with the port's enable (or ``scan_en``) high (``+macro_clocks=1``),
since a gate stuck on changes no port.

Layout of osb_lp
~~~~~~~~~~~~~~~~

``osb_lp`` synthesizes the patched copy and lays it out afresh at 909 ps with
``flow/osb_lp.tcl``. Pins come from release 1.2's LEF, and the outline is the
frozen one. Synthesis gives the patched netlist 56 um\ :sup:`2` more than
release 1.2's, mostly on the read enables that now feed the gates, and at
48.2% it asks for the next die height (run R60). The outline is sized for
48.6%, which the frozen core holds at 48.50%. Repair runs at the 1.2 GHz
grade's margins, 20 ps after the tree and 12 ps on the global route. No
downsizing for power was run after routing. The gating alone left 3.4 mW
under the goal, and power row 19 bounds what the layout could give.

Measured figures of ``osb_lp`` (sign-off of run R63, whose layout equals
R61's byte for byte, unless a row says otherwise):

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Figure
     - Target
     - ``osb_lp``
   * - Power on the workload, TT
     - at most 76.0 mW
     - 72.6 mW (release 1.2: 92.1 mW)
   * - Register files' clock pins, workload (own report)
     - about 27.4 mW
     - 27.30 mW (release 1.2: 47.35 mW)
   * - Power at idle (own report, with the limits' 28 mW)
     - none
     - 30.5 mW, 2.5 mW of it simulated (release 1.2: 78.1 mW, 50.1 mW
       simulated)
   * - Setup at SS, func
     - at least +10 ps
     - +44.8 ps; macro enables +68.3 ps (own report)
   * - Hold at SS, TT, FF
     - at least +6 ps
     - +31.0, +18.3, +9.2 ps in func and in shift
   * - Macro advance at SS
     - 40 to 80 ps, 60 aimed
     - 57.9 to 68.8 ps (own clock report)
   * - Macro clock pin slew
     - 60 ps at TT, 227 ps at SS
     - 34.7 to 36.5 ps at TT, 51.9 to 54.1 ps at SS
   * - ``core_clk`` insertion and skew at SS
     - skew near 36.6 ps
     - 305.1 ps mean, 29.1 ps skew (release 1.2: 257.7 ps, 36.6 ps)
   * - SLVT share
     - at most 28%
     - 5.12%
   * - Static IR drop, VDD and VSS
     - at most 1.5% each
     - 0.82%, 0.85% (estimate)
   * - Throughput, latency
     - 512 bits, at most 6 cycles
     - 512 bits, 5 cycles

The tree builder made the ``core_clk`` tree of ``osb_lp`` 7 to 9 levels deep,
against 5 to 6 in release 1.1 and 6 to 7 in the 1.2 GHz grade, with the same
settings, so its insertion is 47 ps longer than release 1.2's. The partition
balances each layout to its own views. The cause, found for release 1.5
(section "Power recovery at 1.2 GHz", "Clock tree"), is the tree builder's
timing-driven choices at 909 ps on this placement; ``osb_lp``'s tree is kept
as released.

Power recovery at 1.2 GHz
-------------------------

Release 1.4 gated the register files' clocks on the 1.1 GHz grade. The
1.2 GHz grade (``osb_1200``) still clocks its eight register files on every
edge and draws 100.4 mW on the workload (run R58): 30.6 mW is the limits'
fixed 3.82 mW per macro, and about 51.6 mW is the ungated ``rclk`` and
``wclk`` pins (release 1.2's 47.3 mW at 833 ps). The faster part burns more
per copy, so with 528 copies it is the larger saving on the chip. Release 1.5
gives the 1.2 GHz grade the same gated clocks in the same slot, as level
``osb_lp_1200``.

The change
~~~~~~~~~~

- Function. ``osb_lp``'s: the frozen RTL, ECO 1's patch, then the register
  file clock gate patch (``lp/rtl.patch``), applied by make to a copy. The
  gate wrapper ``osb_macro_clock_gate`` now stands in a file of its own in
  that patch, each file of the copy begins with one short sentence, and the
  copy's file list and design description name the new file, for both
  gated levels. Synthesis of the reordered copy gives a netlist byte-equal
  to release 1.4's, and ``osb_lp`` rebuilt from it with its final DEF and
  views manifest equal to release 1.4's (run R65).
- Expected power on the workload at TT. The gated clock pins spent
  27.30 mW at 909 ps (R63), so 27.30 x 909 / 833 = 29.8 mW at 833 ps. The
  logic part is about 17.0 mW (R58) plus the 0.55 mW that gating added at
  1.1 GHz, scaled, about 17.6 mW. The macros' other pins and leakage take
  1.2 mW and the limits' fixed figure 30.6 mW: about 79.2 mW in all,
  against the goal of ``power_mw`` at most 83.0.
- Enable window at 833 ps. Each gate samples its enable at its own clock
  pin. In ``osb_lp`` (R61) bank 3's read gate clock pin is at 172.9 ps at SS
  against a register mean of 305.1 ps, so it samples about 132 ps ahead of
  the registers, with 56.5 ps of enable setup. The window at 833 ps is
  833 - 132 - 56.5 - 25 = about 619 ps, against about 695 ps at 909 ps.
- Forecast. On the path from ``u_read_seq.i_source[0]`` to bank 3, ``osb_lp``
  (R63) has +123.8 ps at the macro's ``ren_in`` and +68.3 ps at the read
  gate's enable, so gating costs it 55.5 ps. The ungated grade has +70.2 ps
  at ``ren_in`` (R58), so about +15 ps was expected at the gate before
  repair: below the grade's repair margins and 5 ps above the +10 ps asked
  of the ``macro_enable`` class at sign-off.
- Repair plan. The class closes first and is judged at global route with the
  path-class report (``make path_classes_global_route``). Below +10 ps there,
  the registers that fan out to all eight read enables
  (``u_read_seq.i_source`` first) would be duplicated per bank pair, by a
  patch of their own with a review row of their own, each gate's enable
  staying exactly its port's enable.

Layout of osb_lp_1200
~~~~~~~~~~~~~~~~~~~~~

``osb_lp_1200`` starts from ``osb_lp``'s synthesized netlist: no patched
netlist exists at release 1.2's area, and a synthesis at 833 ps would add
about 73 um\ :sup:`2` (R51). It is laid out afresh at 833 ps in release 1.2's
slot with ``flow/osb_lp_1200.tcl``: ``osb_lp``'s utilization setting of 48.6%,
which the frozen core holds at 48.50% with 16 um\ :sup:`2` to spare (at 48.2%
the floorplan stage would stop, as in R60), the grade's mode constraints,
``dont_use`` list (no DC and no RVT clock gates), repair margins (20 ps after
the tree, 12 ps on the global route) and writeback gate delays, and
``osb_lp``'s register file gate settings. Pins come from release 1.2's LEF.

The gate enables closed at global route: the path-class report at global
route (``make path_classes_global_route``, run R66) gave the ``macro_enable``
class +56.0 ps, so no register was duplicated. The worst enable path starts at
``u_read_seq.i_busy``, not at ``i_source``, so the forecast of +15 ps was
pessimistic by about 40 ps. The first layout missed the setup target instead
on ``wb_ready`` into the writeback queue entries (+5.5 ps at sign-off), whose
D pins the hold stage had padded with delay cells that the routed wires did
not need. The ECO stage now takes a setup floor (setting
``eco_setup_floor``, 12 ps for this level): on the routed, extracted layout
it gives such hold cells back a size at a time where every load keeps 12 ps
of hold, and then sizes cells on the paths still below the floor (run
records, "R65 to R73").

Clock tree
~~~~~~~~~~

The cause of ``osb_lp``'s deeper tree was found before this level's tree was
built, by running the tree stage's first part on R63's placed databases with
one setting changed at a time (run records, "R65 to R73", section "The tree's
depth"). ``osb_lp``'s placement timed at 909 ps gives 286 to 300 ps of
latency, the same database timed at 833 ps 246 to 258 ps, and untimed 271 to
283 ps: the builder's timing-driven choices lengthen the tree at the looser
period, and shorten it at 833 ps. Neither a ``dont_touch`` net, nor the gates
taken off the tree, nor the leaf clusters differ. At 833 ps, with RVT clock
gates excluded, ``osb_lp_1200``'s ``core_clk`` insertion is 285.2 ps at SS,
14.6 ps more than ``osb_1200``'s 270.6 ps, within the 20 ps asked, with no
change to the tree stage.

Measured figures of ``osb_lp_1200`` (sign-off of run R71, whose layout run
R72 rebuilt byte for byte, and the own reports on it; ``osb_1200`` from R58
and R63):

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Figure
     - Target
     - ``osb_lp_1200``
   * - Power on the workload, TT
     - at most 83.0 mW (about 79.2 expected)
     - 79.8 mW (``osb_1200``: 100.4 mW)
   * - Register files' clock pins, workload (own report)
     - about 29.8 mW
     - 29.70 mW (``osb_1200``: 51.67 mW)
   * - Logic part, workload (own report / sign-off)
     - within 0.3 mW of sign-off
     - 18.22 / 18.31 mW (``osb_1200``: 16.87 / 16.94 mW)
   * - Power at idle (own report, with the limits' 30.56 mW)
     - none
     - 33.2 mW, 2.7 mW of it simulated (``osb_1200``: 85.1 mW, 54.5 mW
       simulated)
   * - Setup at SS, func
     - at least +10 ps
     - +10.9 ps (``wb_ready`` into writeback entry 2's gate); macro enables
       +58.6 ps (own report)
   * - Setup in shift at SS
     - above zero
     - +769.9 ps
   * - Hold at SS, TT, FF
     - at least +6 ps
     - +24.4, +16.1, +8.9 ps in func and in shift
   * - Macro advance at SS
     - 40 to 80 ps
     - 63.9 to 72.8 ps (own clock report)
   * - Macro clock pin slew
     - 60 ps at TT, 227 ps at SS
     - 34.6 to 36.9 ps at TT, 51.9 to 54.6 ps at SS
   * - ``core_clk`` insertion and skew at SS
     - insertion within 20 ps of 270.6 ps
     - 285.2 ps mean, 49.5 ps skew (``osb_1200``: 270.6 ps, 49.0 ps)
   * - SLVT share
     - at most 28%
     - 8.48%
   * - Static IR drop, worst rail
     - at most 1.5%
     - 0.95% (6.6 mV, estimate with 3.82 mW a macro)
   * - Throughput, latency
     - 512 bits, at most 6 cycles
     - 512 bits, 5 cycles

Figures
-------

Measured figures are from run R42, ``make signoff`` on a clean checkout of
commit fd6eb12 with the RTL of 05f4f02 (run records, "R42 and R43: release
1.1"), unless a row names another source. Release 1.2's figures, from run
R49, are in the release notes, section "Release 1.2", and the 1.2 GHz
grade's, from run R58, in section "Release 1.3".

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Target or plan
     - Measured
   * - Placed cells
     - about 48,000
     - 46,539 placed (46,494 logic cells), 36,326 synthesized, 8 macros
   * - Cell area after the scan swap, flops
     - 6,540 um\ :sup:`2`, about 6,000
     - 5,626 um\ :sup:`2` (floorplan report), 7,000 registers
   * - Utilization
     - 48%
     - 48.0% at the floorplan, 53.6% routed
   * - Operand latency
     - 5 cycles, at most 6
     - 5 cycles (testbench ``workload``)
   * - Array port throughput
     - 512 bits per cycle
     - 512 (testbench ``workload``)
   * - Setup slack at SS, hold slack at FF
     - not negative
     - +37.7 ps; +9.3 ps in func and in shift
   * - Hold buffers at the macro inputs
     - at most 5 per input
     - at most 2, none ahead of 608 of 1,152 inputs (own report)
   * - Macro clock advance at SS
     - about 60 ps
     - 43.5 to 53.2 ps (own clock report), all eight macros within 40 to
       80 ps
   * - Clock insertion and skew at SS
     - none
     - core_clk 257.5 ps mean, 36.6 ps skew; ring_clk 267.6 ps, 4.6 ps
   * - SLVT share
     - at most 28% of cells
     - 2.68%
   * - Scan chain lengths
     - within 10%
     - 874 to 875 flops in eight chains
   * - Power
     - 28 mW of macros plus logic
     - 92.1 mW, of which 76.5 mW in the macros (estimate)
   * - Static IR drop, VDD and VSS
     - at most 3%, of which 1.5% is the block's
     - 0.90% VDD (6.3 mV), 1.01% VSS (7.1 mV)
