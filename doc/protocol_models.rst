Protocol models
===============

The residency protocol decides which table entry holds which copy of a tag,
and when an entry may be overwritten. We check it with two Murphi models in
``models/``, run by ``make model`` with rumur. The message model treats
every fill, lookup, read, accumulator beat and writeback as one atomic step
and checks the protocol's rules. The pipeline model clocks the L and I
stages, the fill head and the accumulator write edge by edge, and checks
what happens when several of them change the table at one edge. Both follow
*Specification*, section "Residency protocol", and the dispatch contract in
*Interface*.

Models
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Model
     - Content
   * - ``osb_messages.m``
     - The sender, the register file, the table, L as one step per
       operation, the I stage reading one source per step, the writeback
       queue and the array. A message that the state of its entry does not
       expect stops the run with an error. So does any ``STATUS`` report,
       except ``WRITEBACK_MISSING`` for a copy that was not held.
   * - ``osb_pipeline.m``
     - One rule per ``core_clk`` edge. Every decision is taken from the
       registered state, and then all updates of that edge are applied. It
       has the L register with its per-source hit vector, the I sequencer,
       the writeback sequencer with its wait limit, F0 with the fill
       allocation and the bank stall, the accumulator write register, the
       victim choice for fills and D, and the reader counts. Each edge
       claims the entries it allocates, so two allocations of one entry are
       caught.

In both models the program is chosen freely within the dispatch contract.
Every STAGE, WRITEBACK, RELEASE and RELEASE_ALL that keeps the held copies
within the limit and names only held copies in sources without ``fill`` may
be sent. The register file sends one fill per distinct fill tag, in program
order, and may run ahead of the operations. The array returns each tile's
beats in order at any time after the last operand beat, with tiles
interleaved.

Sizes
-----

The hold limit is what lets the operation at L finish. In the worst case
the operation at L releases one of the held copies itself, as a K-loop step
at the limit does. 28 entries are then held, and the four others must take
its three fills and its D. The fill reserve keeps the last of them for the
D. The models keep this ratio at the smallest table:

- 4 entries and 2 sources per STAGE, so a hold limit of 1 leaves exactly
  two fills and a D;
- 3 tags, one more than the sources, so that fills for later operations can
  take entries while the operation at L waits;
- a fill takes an entry only when two are allocatable, and is dropped with
  ``TABLE_FULL`` when fewer than two are without a hold, as in the block;
- 2 rows per fragment and per tile, so that a fill and a tile each write
  over two edges and a source reads over two beats;
- 3 operations per program, with up to 3 sent and not yet past L.

A fourth operation takes the message model past 48 million states and 20
minutes, so both models stop at three.

What is checked
---------------

- Ownership. No entry is given to a fill or a D while it has readers or a
  hold, and no edge gives one entry twice.
- Data. The sender numbers every copy of a tag, fill or tile. Every row
  written carries the number of its copy, and every read checks each row it
  returns against the copy that its operation must see in program order.
  A read in the same cycle as a write of that entry is an error.
- Order. At most one copy of a tag has ``newest`` and at most one is
  FILLING or FRESH. Accumulator beats arrive in order for the copy that owns
  the entry. A copy held by the sender is the table's newest copy of its
  tag once the queue is empty.
- Hold limit. The hold bits never exceed the limit (an invariant in the
  pipeline model, the ``HOLD_LIMIT`` report in the message model).
- Deadlock. Every run can finish. The message model ends a finished run in
  a step that changes nothing and reports any other state with no
  successor. The pipeline model starts a new program after a finished run
  and reports any state whose only successor is itself.

Results
-------

Measured with 4 threads on the project machine.

.. list-table::
   :header-rows: 1
   :widths: 30 16 14 40

   * - Run
     - States
     - Time
     - Result
   * - Message model
     - 1,064,017
     - 27 s
     - No error
   * - Pipeline model
     - 8,581,094
     - 160 s
     - No error
   * - Message model, one hold over the limit
     - 56,000 to 780,000
     - under 10 s
     - Stops on ``HOLD_LIMIT``, as required

``make model`` takes about four minutes with the compilation of the
generated C. A state takes 323 bits in the message model and 477 bits in
the pipeline model. The breach run is the copy of the message model with
``HOLD_EXCESS`` set to 1. It shows that the checks can fail, and ``make
model`` fails if it does not end on that report. Its state count varies
with the threads' search order.

Findings
--------

Each failing case below was reported by a model, run against the plan and
the rules that *Specification* adds to it. The fix is in the models. Each
case is also a directed case of the testbench's ``protocol`` run, under the
name given, at full size with 32 entries and 28 holds (*Verification*,
section "Runs").

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - No.
     - Failing case
     - Fix
     - Testbench case
   * - 1
     - A STAGE consumes a fill of ``x`` with ``reuse`` and has D = ``x``.
       The fragment keeps its hold after D supersedes it, so two entries
       are held where the sender counts one, ``HOLD_LIMIT`` is set within
       the contract, and no RELEASE can clear that hold.
     - A copy that loses ``newest`` loses its hold.
     - ``protocol_supersede_hold``
   * - 2
     - With tile ``t`` held, a STAGE reads ``t`` without ``reuse`` and
       allocates a new D. With the hold cleared when the read ends, ``t``
       and D are held together for the length of the read.
     - An operation's hold changes are written at L.
     - ``protocol_release_order``
   * - 3
     - A STAGE binds a fill source with ``reuse`` for ``x`` while its
       other source waits at L for tile ``t``, and has D = ``x``. With
       holds written as each hit is registered, the fragment and ``t``
       are held together for several cycles.
     - Hold changes are written at the edge at which the operation leaves
       L, together with D.
     - ``protocol_hold_at_leave``
   * - 4
     - Without the fill reserve, the fills of the next two STAGEs take the
       last entries while the STAGE at L needs no fill. Its D never gets an
       entry (deadlock in 16 steps).
     - None, the reserve is in the plan. The model shows that it is needed
       at this size.
     - ``protocol_reserve``
   * - 5
     - One hold over the limit, then a STAGE with two fill sources. The
       block sets ``HOLD_LIMIT``, the second fill waits for the last
       entry, and the STAGE waits for the fill for ever.
     - None. ``HOLD_LIMIT`` is the report of this breach, and the block
       does not promise progress after it.
     - ``protocol_hold_breach``
   * - 6
     - One entry is FREE and another is replaceable. A fill takes the
       lowest FREE entry and a STAGE's D the highest FREE entry at the
       same edge, which is the same entry.
     - A D takes the last replaceable entry before the victim pointer, and
       the highest FREE entry only when none is replaceable.
     - ``protocol_one_free``
   * - 7
     - A STAGE consumes a refill of ``x``, and its D is given the older,
       unread copy of ``x``, the only replaceable entry. The same edge
       clears ``newest`` on that entry for the older copy, so the new tile
       is lost and a WRITEBACK of it reports ``WRITEBACK_MISSING``.
     - An allocation at an edge wins over the loss of ``newest`` by the
       entry's previous copy.
     - ``protocol_dest_takes_old_copy``
   * - 8
     - The same collision for a fill, which is given the older copy of
       ``x`` at the edge at which L consumes the new fill of ``x``.
     - The rule of case 7. It is harmless there, because the loss of
       ``newest`` acts only on RESIDENT and ACC entries.
     - ``protocol_fill_takes_old_copy``
   * - 9
     - In a full table, a WRITEBACK of an unheld fragment registers its
       hit at the edge at which a refill's first beat is given the same
       entry. The refill's rows would leave under the old tag. This is
       within the dispatch contract, which lets a WRITEBACK name a copy
       that is not held.
     - The specification's rule that drops a hit on the entry a fill takes
       at that edge applies to WRITEBACK hits too. The WRITEBACK looks up
       again and completes with ``WRITEBACK_MISSING``.
     - ``protocol_writeback_refill``

Decisions
---------

Besides the fixes above, these points were open and had to be settled to
write the models:

- Sources that share a match each count as one reader of the entry, and
  the hold after the read is the OR of their ``reuse`` hints.
- A WRITEBACK keeps a hold only when its ``reuse`` is set, and never sets
  one.
- A hit at L raises the reader count at the edge at which it is
  registered, and the count falls at the edge at which the last beat's read
  address is issued. L and I may change one count at the same edge.
- A superseded tile whose last beat is written goes straight to STALE, and
  a STALE entry with no readers is FREE at the same edge.
- In the worst case the operation at L releases a held copy itself, so 28
  entries can be held while its D is not yet allocated, not 27. The four
  entries left still serve its three fills and its D, because a fill never
  takes the last allocatable entry.

We also checked a simpler alternative to fixes 6 and 9: the fill allocator
waits in any cycle in which L registers a hit or takes a D, and a D takes
its entry in the specification's order. With the rule of case 7 it passes
the pipeline model as well (8,203,982 states). We kept the specification's
scheme, which never delays a fill.

What the models leave out
-------------------------

- Table size, sources and tags are scaled down as above. A program of three
  operations cannot show a failure that needs four.
- Source C, formats, byte enables, rows sent twice, ``FILL_SHORT`` and the
  difference between normal and transposed reads. Every read beat checks
  all rows of its entry, as a transposed read touches them.
- The Q and X stages, the writeback queue and ``wb_ready``. A writeback
  beat leaves as soon as it is read.
- The D and fill skids. Operations and fill beats arrive at L and F0 with
  any delay, which covers every skid timing.
- The victim pointer. The message model lets a fill or a D take any
  replaceable entry. The pipeline model keeps the pointer at entry 0.
- The accumulator capture and write registers are one register, and the
  fill beat is written from F0. The table sees only the edge of the write.
- Resets, the ring, ``PAUSE``, ``BAD_OPCODE`` and every breach of the
  contract other than the hold limit.

Checks of the checks
--------------------

Each rule below was removed in a copy of the pipeline model to see that the
model notices. None of these copies is kept.

.. list-table::
   :header-rows: 1
   :widths: 48 52

   * - Rule removed
     - Reported
   * - FRESH only after the last row is written (FRESH set when the last
       beat enters F0)
     - A source reads the wrong copy after 14 cycles. Without the F0 bank
       stall this passes, because L and I leave one cycle of slack.
   * - Reader count held until the last beat's address
     - The second beat reads an entry that was already freed, after 9
       cycles
   * - D takes ``newest`` from a fill consumed at the same edge
     - Two newest copies of one tag, after 8 cycles
   * - Fixes 3, 6, 7 and 9
     - Cases 3, 6, 7 and 9, after 19, 16, 11 and 13 cycles

Running the models
------------------

``make model`` builds both models and the breach copy in ``build/model``
and runs them. It needs rumur (Debian package ``rumur``). Each run is
stopped after five minutes, and a time-out fails.
