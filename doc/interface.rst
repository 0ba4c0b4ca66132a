Interface
=========

The operand staging buffer sits between the register file and the multiplier
array of one sub-partition. It takes decoded operations on the west edge,
register-file beats on the south edge and accumulator results on the north
edge, and it streams operand fragments to the array and finished tiles back
to the register file. This note gives everything that is seen at the ports
and registers. Behaviour inside the block is in the specification.

All ports except the register ring are on ``core_clk``. Every output is
driven from a flip-flop and every input is captured in a flip-flop before it
meets other logic, apart from the ready and valid gating by the reset
described under `Resets`_.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.1 GHz (909 ps)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 250 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low, asserted asynchronously
   * - ``dop_valid``, ``dop_data``
     - in
     - 1, 64
     - Decoded operation (see `Decoded operation`_)
   * - ``dop_ready``
     - out
     - 1
     - The block takes ``dop_data`` at an edge where valid and ready are both high
   * - ``fill_valid``, ``fill_data``, ``fill_byte_en``, ``fill_tag``, ``fill_row``, ``fill_last``
     - in
     - 1, 512, 64, 12, 2, 1
     - One register-file beat: a row of a fragment with its byte enables
   * - ``fill_ready``
     - out
     - 1
     - The block takes the fill beat at an edge where valid and ready are both high
   * - ``op_valid``, ``op_data``, ``op_operand``, ``op_beat``, ``op_last``, ``op_format``, ``op_dest``
     - out
     - 1, 512, 2, 2, 1, 2, 5
     - One operand beat to the array (see `Array port`_). There is no ready
   * - ``acc_valid``, ``acc_data``, ``acc_dest``, ``acc_beat``
     - in
     - 1, 256, 5, 3
     - Eight FP32 results of one tile from the array. There is no ready
   * - ``wb_valid``, ``wb_data``, ``wb_tag``, ``wb_beat``, ``wb_last``
     - out
     - 1, 512, 12, 2, 1
     - One row of a finished tile to the register file
   * - ``wb_ready``
     - in
     - 1
     - The register file takes the writeback beat at an edge where valid and ready are both high
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 50
     - Ring packet arriving on ``ring_clk``
   * - ``ring_id``
     - in
     - 10
     - This node's ring address, static while ``ring_rst_n`` is high
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 50
     - Ring packet leaving on ``ring_clk``
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 8
     - Scan shift enable and chain inputs; ``scan_en`` is low in functional mode
   * - ``scan_out``
     - out
     - 8
     - Chain outputs

``dop_valid``, ``fill_valid`` and their data may change or fall while the
matching ready is low. The block takes them only at an edge at which valid
and ready are both high.

Data layout
-----------

A fragment is four rows of 512 bits. A row holds 32 lanes of 16 bits, lane
``l`` in bits ``16l+15:16l`` of any 512-bit bus, and eight 64-bit words, word
``w`` holding lanes ``4w`` to ``4w+3``. BF16 values take one lane. FP8 values
(E4M3 and E5M2) travel as pairs inside one lane and are never split. An FP32
value ``v`` of a row takes lanes ``2v`` (low half) and ``2v+1`` (high half),
so a row holds 16 FP32 values.

A tile is the 64 results of one STAGE. Result ``n`` is value ``n mod 16`` of
row ``n / 16`` in FP32, so an FP32 tile fills four rows. In BF16 result ``n``
is lane ``n mod 32`` of row ``n / 32``, so a BF16 tile fills rows 0 and 1.

Decoded operation
-----------------

``dop_data`` carries one operation. Bits not listed for an opcode are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 63:61
     - ``opcode``
     - 1 STAGE, 2 WRITEBACK, 3 RELEASE, 4 RELEASE_ALL. Codes 0, 5, 6 and 7 are unknown
   * - 60:59
     - ``in_format`` (STAGE)
     - Format of sources that hold fills: 0 BF16, 1 FP8 E4M3, 2 FP8 E5M2, 3 reserved
   * - 60
     - ``reuse`` (WRITEBACK)
     - Keep the tile's hold after the writeback
   * - 58
     - ``c_valid`` (STAGE)
     - Source C is present
   * - 57
     - ``d_format`` (STAGE)
     - Result format of the tile: 0 FP32, 1 BF16
   * - 56:45
     - ``d_tag`` (STAGE)
     - Destination tag D
   * - 44:30
     - source C (STAGE)
     - ``tag`` 44:33, ``reuse`` 32, ``transpose`` 31, ``fill`` 30. Source C's
       fields are ignored while ``c_valid`` is 0
   * - 29:15
     - source B (STAGE)
     - ``tag`` 29:18, ``reuse`` 17, ``transpose`` 16, ``fill`` 15
   * - 14:0
     - source A (STAGE)
     - ``tag`` 14:3, ``reuse`` 2, ``transpose`` 1, ``fill`` 0
   * - 11:0
     - ``tag`` (WRITEBACK, RELEASE)
     - The tile or fragment named

A tag is 12 bits (warp and register number) and is otherwise opaque to the
block. Operations are performed in the order in which they are taken.

Array port
----------

Each STAGE streams source A, then B, then C when ``c_valid`` is set, four
beats each, with ``op_valid`` high on every beat. The array samples a beat at
every edge at which ``op_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Signal
     - Value on a beat
   * - ``op_operand``
     - 0 for A, 1 for B, 2 for C
   * - ``op_beat``
     - Beat of the operand, 0 to 3
   * - ``op_last``
     - High on the last beat of the operation (beat 3 of C, or of B without C)
   * - ``op_format``
     - 0 BF16, 1 FP8 E4M3, 2 FP8 E5M2, 3 FP32. A source that holds a fill
       carries the operation's ``in_format``; a source that holds a tile
       carries the tile's format (BF16 or FP32)
   * - ``op_dest``
     - Table entry given to D; the array returns it on ``acc_dest``
   * - ``op_data``
     - The beat's 32 lanes, below

For a source read without ``transpose``, beat ``j`` is row ``j`` of the
fragment as stored. With ``transpose``, the fragment is sent as the 32 x 4
transpose of its 4 x 32 lanes. Beat ``j`` carries lanes ``8j`` to ``8j+7`` of
every row, and output lane ``4c + r`` is lane ``8j + c`` of row ``r`` (``c``
from 0 to 7, ``r`` from 0 to 3). A transposed FP32 tile is sent as the
16 x 4 transpose of its 4 x 16 values, so that the two halves of a value stay
adjacent. Beat ``j`` carries values ``4j`` to ``4j+3`` of every row, and
output value ``4c + r`` (lanes ``8c+2r`` and ``8c+2r+1``) is value ``4j + c``
of row ``r`` (``c`` and ``r`` from 0 to 3).

A BF16 tile has no rows 2 and 3. Every lane that a read takes from rows 2 or
3 of a BF16 tile is sent as zero, in both read modes.

A source that names no tile or fragment (see `Missing sources`_) is sent as
four beats of zeros with its usual control fields.

The conflict-free latency is 5 cycles. It counts from the edge at which
``dop_valid`` and ``dop_ready`` are both high to the edge at which the array
samples the first beat of source A. The specification's bound is 6 cycles.
Without writebacks, and with every source already resident, consecutive
STAGEs stream with no gap, 512 bits every cycle, and while every D finds an
entry at once (a tile keeps its entry until its beat 7, so results that come
back more slowly than operands go out make a STAGE wait at L for its D).

Accumulator port
----------------

For every STAGE that it takes, the array returns exactly eight beats on the
``acc_`` port, ``acc_beat`` 0 to 7 in order, with ``acc_dest`` equal to that
STAGE's ``op_dest``. Beats of different tiles may interleave. Result
``8b + m`` of beat ``b`` is ``acc_data[32m+31:32m]``. Beat 7 ends the tile.

Results are stored in the tile's format. Conversion from FP32 to BF16 rounds
to nearest, ties to even, keeps subnormals (no flush to zero), turns every
NaN into the canonical quiet NaN ``0x7fc0`` and rounds values past the
largest finite BF16 to infinity of the same sign. Infinities and zeros keep
their sign.

A beat whose ``acc_dest`` names an entry that is not waiting for results is
dropped and sets ``ACC_DROPPED``.

Writeback port
--------------

A WRITEBACK sends the rows of a finished tile, four beats for FP32 and two
for BF16, each row as stored (the order of a read without ``transpose``).
``wb_tag`` is the tile's tag, ``wb_beat`` the row and ``wb_last`` marks the
last row. Beats of one writeback are consecutive on the port, and writebacks
leave in the order of their operations. ``wb_valid`` stays high with the beat
unchanged until ``wb_ready`` takes it. One WRITEBACK is sent at a time. Its
beats leave the banks only when the four-entry writeback queue has room for
them, so ``wb_ready`` never stalls the operand stream while one WRITEBACK is
outstanding. A second WRITEBACK waits at the table lookup, and the operations
behind it with it, until the first has left the banks. A writeback that
finds no tile completes with no beats (see `Missing sources`_).

Fill port
---------

A fill is one fragment for one tag, sent as beats in order, with or without
idle cycles between them, of which the last has ``fill_last`` set. The tag
is taken from the first beat. Each beat
carries one row (``fill_row``) of 512 bits and its 64 byte enables, bit ``k``
of ``fill_byte_en`` covering ``fill_data[8k+7:8k]``. A row may be sent more
than once. The first beat of a fill to each row writes all 64 bytes of that
row, with every byte that it does not enable written as zero. Later beats to
the same row write only the bytes they enable. A fill must send each of the
four rows at least once; a fill that ends without one sets ``FILL_SHORT``, and
that row holds undefined data.

So the contents of a fragment depend only on its own beats, never on which
entry it was given or on what the entry held before.

``fill_ready`` is a register. It falls while the block's two-entry skid is
full, which happens when a fill waits for an entry, or for an earlier fill of
the same tag to be consumed, or during a tile drain, when accumulator writes
take the banks first. Without tile drains and waits the port takes a beat
every cycle.

Register ring
-------------

The ring carries 50-bit packets on ``ring_clk``. A node forwards every packet
that is not a request for it one cycle later, unchanged, so a packet moves one
node per ring cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Bits
     - Field
     - Meaning
   * - 49:40
     - ``node``
     - Request: the node addressed. Response: the node that answers
   * - 39:38
     - ``kind``
     - 0 read request, 1 write request, 2 response, 3 reserved
   * - 37:36
     - ``status``
     - Response only: 0 OK, 1 BUSY, 2 CORE_RESET, 3 BAD_ADDRESS
   * - 35:32
     - ``address``
     - Register address (see `Registers`_)
   * - 31:0
     - ``data``
     - Write data in a write request, zero in a read request. In a response,
       the register's value in an OK response to a read, and zero in every
       other response

A request (kind 0 or 1) whose ``node`` equals ``ring_id`` is taken off the
ring. When the node is idle it starts the access, and the slot that carried
the request leaves empty. The response goes out in the first empty slot
after the access is done, with this node's ``ring_id`` and the request's
address. With empty slots the response leaves five ring cycles after its
request, and the node takes a new request from the next slot on. A request
that arrives while an earlier one is still in progress or
its response is still waiting is answered at once, in its own slot, with
status BUSY and no access. Packets of kind 2 and 3 and requests for other
nodes are forwarded.

The access itself is made in the core clock domain. A read returns the
register's value and a write writes it, with status OK. A write to a
read-only register is answered OK and changes nothing. A request to an
address that has no register returns BAD_ADDRESS and writes nothing. While
the core is in reset the access is not made and the status is CORE_RESET. In
``osb_lp`` and ``osb_lp_1200`` the ring node sees a core reset from its
second ``core_clk`` edge: an access at the first edge is made and answered
OK, on the registers as they were before the reset.

Registers
---------

Registers are 32 bits. Unused bits read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Address
     - Name
     - Access
     - Content
   * - 0
     - ``STATUS``
     - RW1C
     - Sticky error bits, set by the events below and cleared by writing 1
   * - 1
     - ``CONTROL``
     - RW
     - Bit 0 ``PAUSE``: ``dop_ready`` stays low while it is set. Reset 0
   * - 2
     - ``STAGES``
     - RO
     - STAGEs performed, counting modulo 2^32
   * - 3
     - ``FILLS``
     - RO
     - Fills given an entry, modulo 2^32
   * - 4
     - ``WRITEBACKS``
     - RO
     - WRITEBACKs completed, with or without beats, modulo 2^32
   * - 5
     - ``OCCUPANCY``
     - RO
     - Bits 5:0 entries that are not free, bits 13:8 entries held
   * - 6
     - ``STALL_LIMIT``
     - RW
     - Bits 3:0 set the head-stall limit to 2^(``STALL_LIMIT`` + 4) core
       cycles (32 to 524,288). 0 turns the report off. Reset 12 (65,536
       cycles, 59.6 us at 1.1 GHz). From release 1.2

``STATUS`` bits:

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set when
   * - 0
     - ``MISSING_SOURCE``
     - A source without ``fill`` found no tile or fragment of its tag
   * - 1
     - ``ACC_DROPPED``
     - An accumulator beat named an entry that was not waiting for results
   * - 2
     - ``BAD_OPCODE``
     - An operation had an unknown opcode, or a STAGE had ``in_format`` 3; it is dropped
   * - 3
     - ``WRITEBACK_MISSING``
     - A WRITEBACK found no tile of its tag
   * - 4
     - ``TABLE_FULL``
     - A STAGE found every entry held and was dropped, or a fill found fewer
       than two entries not held and was dropped
   * - 5
     - ``HOLD_LIMIT``
     - More than 28 entries were held at once
   * - 6
     - ``FILL_SHORT``
     - A fill ended without sending all four rows
   * - 7
     - ``HEAD_STALL``
     - The head operation has waited at L for the stall limit (see
       `Head stall`_). From release 1.2

``STATUS``, ``STAGES``, ``FILLS``, ``WRITEBACKS``, ``CONTROL`` and
``STALL_LIMIT`` are in the core domain and are reset by a core reset.
Addresses 7 to 15 have no register. Release 1.1 answered address 6 with
BAD_ADDRESS, and its ``CONTROL`` is unchanged, so software written for 1.1
runs on 1.2 as before, with the report at its default limit.

Head stall
~~~~~~~~~~

The head operation H is the oldest operation that has not left the table
lookup L. It waits there while a source or its D can't be served, for
example for a fill that never comes. The block counts the core cycles in
which H stays at L, in a 20-bit counter that stops at its maximum and
restarts when L is empty or an operation leaves L. ``HEAD_STALL`` is set in
every cycle in which the count is at or above the limit, so writing 1 to
bit 7 while the wait goes on past the limit does not clear it. A lower
limit written during a wait sets the bit at once if the count has already
passed it. The report changes nothing else: H keeps waiting.

Let E0 be the core clock edge at which H enters L. For an operation taken
while L and the decode skid are empty, E0 is the edge at which
``dop_valid`` and ``dop_ready`` are both high; otherwise it is the edge at
which the operation ahead leaves L. While H waits, a ``HEAD_STALL`` that was
clear at E0 reads 0 after edge E0 + limit + 1 and reads 1 from edge E0 +
limit + 2 on. A STAGE leaves L three edges before the array samples its first
operand beat. A head that leaves L at E0 + limit + 1 or later sets
``HEAD_STALL`` at E0 + limit + 2, and one that leaves earlier does not set
it. A read
over the ring returns the value that the register holds in the core cycle
of the access.

Residency rules at the ports
----------------------------

The block keeps a table of 32 entries, each able to hold one fragment or one
tile. Entry ``i`` is the index returned on ``op_dest``. Software sees the
table only through these rules.

A source with ``fill`` set uses the next fill of its tag. It waits until that
fill has been fully written, and consumes it. A source with ``fill`` clear
uses the newest tile or fragment of its tag that an earlier operation made
(a consumed fill, or a STAGE's D). If that is a tile whose results have not
all come back, the source waits for them. Sources of one operation that name
the same tag share one match, and when ``fill`` is set, one fill.

A STAGE's D becomes the newest copy of its tag when the STAGE leaves the
table lookup, after its sources have matched. Consuming a fill makes it the
newest copy of its tag. Older copies stay readable by operations that have
already matched them, and are freed once those reads are done. A fill that
has arrived but is not yet consumed is never discarded by a later D of the
same tag.

A copy is held, and cannot be replaced, in these cases:

- a source read it with ``reuse`` set (the hold begins after the read);
- it is a STAGE's D, from the moment the STAGE is taken;
- a WRITEBACK with ``reuse`` set sent it.

Every read of a copy sets or clears its hold. A STAGE whose sources share one
copy holds it when any of them has ``reuse`` set, and otherwise clears the
hold, whatever set it. A WRITEBACK without ``reuse`` clears it too. RELEASE
clears the hold of the newest copy of its tag, and RELEASE_ALL clears every
hold. A copy that stops being the newest of its tag loses its hold.

A copy that is not held may be replaced by a later fill or D at any time after
its last read, so a source with ``fill`` clear must name a held copy. Which
entry a fill or D is given, and which unheld copy is replaced, depends on
internal timing; it is never seen in the data.

WRITEBACK names a tag. It waits until the newest copy's results are all in,
and sends its rows: four for an FP32 tile or a consumed fragment, two for a
BF16 tile. RELEASE does nothing when its tag has no copy.

Dispatch contract
-----------------

The sender of decoded operations and the register file keep to these rules.
The block reports what it can see of a breach. It never hangs on a breach
that it reports, except after ``HOLD_LIMIT``, when the head operation may
find no entry for its fills or its D and wait until a core reset.

- Fills arrive in the order of the operations that consume them, one fill
  for each distinct tag with ``fill`` set in an operation.
- The sender keeps a count of entries, checked when it sends an operation
  and when it sends the first beat of a fill, and the count never exceeds 28.
  A held copy counts from the moment the operation that sets its hold is
  sent (a STAGE's D, or a source or WRITEBACK with ``reuse``). A fill counts
  from its first beat until the first operand beat of the STAGE that
  consumes it appears on the array port. An entry counted both ways counts
  once.
- A hold that an operation ends (a read or WRITEBACK without ``reuse``, a D
  or a consumed fill superseding a held copy, RELEASE or RELEASE_ALL) still
  counts when that operation is sent. It no longer counts for the operations
  sent after it. For the first beat of a fill it counts until every STAGE
  and every WRITEBACK sent before the operation that ends it has sent its
  first beat. A WRITEBACK that sends no beat has sent its first beat once an
  operation sent after it has sent its first beat.
- Within these rules the operation at the head of the pipeline always gets
  its fills and its D (see *Specification*, section "Contracts").
- A source with ``fill`` clear names a held copy.
- Every fill sends all four rows.

A sender that follows the count can still stall itself. An operation whose
fill can't start waits in L, and a hold that an operation behind it ends
keeps counting for fills until that operation's predecessors have
streamed. The sender should therefore send an operation only when the fills
still owed to it and to the operations ahead of it fit in the count, and
start a fill ahead of its STAGE only when the operations ahead of that STAGE
keep room for theirs. The testbench's drivers work this way.

Array contract
--------------

- The array takes a beat at every edge at which ``op_valid`` is high.
- It returns eight beats for every STAGE, with ``acc_dest`` equal to the
  STAGE's ``op_dest``, beats 0 to 7 of a tile in order.
- The array may return a tile's results from the cycle after the STAGE's
  first operand beat.
- A core reset must also reset the array and the register file's port logic,
  or hold ``rst_n`` low until both have drained. Results or fill beats of
  work from before a reset are indistinguishable from new ones.

Missing sources
---------------

- A source with ``fill`` clear whose tag has no copy streams four beats of
  zeros, with the STAGE's ``in_format`` on ``op_format``, and sets
  ``MISSING_SOURCE``.
- A WRITEBACK whose tag has no copy, or only a fill not yet consumed,
  completes at once with no beats and sets ``WRITEBACK_MISSING``.
- A STAGE that finds all 32 entries held is dropped with no beats and sets
  ``TABLE_FULL``. A fill that finds fewer than two entries that are not held
  is taken and dropped, and sets ``TABLE_FULL``.
- An unknown opcode, or a STAGE with ``in_format`` 3, is dropped and sets
  ``BAD_OPCODE``.
- A breach that the block can't see, such as a source with ``fill`` set whose
  fill never comes, waits until a core reset. ``HEAD_STALL`` reports it once
  the wait reaches the stall limit (release 1.2).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Fill write and accumulator write to one bank in one cycle
     - The accumulator write goes first. The fill beat waits in its stage
       until every bank it writes has taken its word. While one tile drains
       this takes at most three cycles, and longer when the array interleaves
       the beats of several tiles. Both writes are performed
   * - Operand read and writeback read in one cycle
     - The operand read goes first. A writeback that has waited 16 cycles is
       given the next cycle, and the operand stream then has a one-cycle gap
   * - A fill of a tag that still has a fill not yet consumed
     - The second fill waits in the skid until the first is consumed. Both
       are delivered in order
   * - A source with ``fill`` set and its fill arriving in the same cycle
     - The source waits until the last beat of the fill has been written,
       then matches. Order between the two is free at the ports
   * - One tag named by two or three sources of one STAGE
     - One match is shared. With ``fill`` set on any of them they consume
       one fill, and all of them read it
   * - A STAGE's D and older copies of its tag
     - D becomes the newest copy. Older tiles and consumed fragments of the
       tag stop being found, and are freed after their reads. A fill of the
       tag that is not yet consumed is kept for its source
   * - A source and the D of the same STAGE naming one tag
     - The source reads the older copy and D is a new entry, as in a
       K-loop step
   * - A read of a tile whose results are still arriving
     - The reading operation waits at the table lookup until beat 7 of the
       tile is written
   * - WRITEBACK of a tile whose results are still arriving
     - The WRITEBACK waits for them, then sends the tile
   * - Ring request while an earlier request is in progress
     - Answered at once with BUSY, no access
   * - Ring request while the core is in reset
     - Answered with CORE_RESET, no access
   * - Ring write to ``STATUS`` in the cycle an error is set
     - The new error stays set; only bits that were set before the write and
       are written with 1 are cleared

Resets
------

Both resets assert asynchronously at their port and are released
synchronously, two edges of their own clock after the port rises. A domain
is in reset in every cycle in which its synchronized reset is asserted.

While the core is in reset, ``dop_ready``, ``fill_ready``, ``op_valid`` and
``wb_valid`` are low, so no transfer completes at an edge at which the logic
behind the port resets. While the ring is in reset ``ring_out_valid`` is low
and ring input is ignored.

- A core reset alone empties the table, drops every operation, fill beat,
  accumulator beat and writeback beat in flight, clears ``STATUS``,
  ``CONTROL``, the counters and the head-stall count, and sets
  ``STALL_LIMIT`` to 12. The ring keeps running: a request during a
  core reset is answered with CORE_RESET, and a request in progress when the
  core reset begins completes with CORE_RESET, unless its access falls on
  the reset's first edge (see `Register ring`_).
- A ring reset alone drops the request in progress and any response waiting,
  and leaves the core running, with the head-stall count, ``HEAD_STALL`` and
  ``STALL_LIMIT`` unchanged. A write that the core side has already made
  stays made, although its response is lost, so the ring master must read a
  register back after a ring reset to learn whether its last write landed.
- In the first cycle after a reset ends, every port of that domain takes
  transfers as usual.
- ``core_clk`` must run at its functional period whenever ``ring_rst_n``
  rises, because the core side of the ring crossing leaves reset on
  ``core_clk``.

Scan
----

``scan_en`` selects shift on eight chains, ``scan_in[k]`` to ``scan_out[k]``.
While ``scan_en`` is high the internal resets are held off. Chains are
inserted by the flow; in the RTL ``scan_out`` is driven low.
