Integration
===========

``osb`` is a flat ASAP7 hard macro of 159.57 x 106.38 um (16,975 um\ :sup:`2`),
and the SM partition places 528 copies of it, one per sub-partition. The
multiplier array's port is on the north edge and the register file's fill and
writeback ports are on the south edge. Decoded operations, the register ring,
the clocks, the resets and scan are on the west edge, and the east edge has no
pins. Signal pins are on M4 to M7, and the supply enters on M9 straps that span
the block.

These notes describe release 1.2, the 1.1 GHz grade of release 1.3 (see
`Speed grades`_), which is release 1.1's routed layout with
ECO 1, the head-stall report (see `Head-stall report`_). The ECO moved no pin
and no cell of release 1.1, kept the outline, the abstract and the clock tree,
and added 236 cells. Figures marked R49 are from ``make signoff`` on a clean
checkout of the release commit, which signed off the ECO's layout. The others
are release 1.1's (R42) or release 1.0's (R34), as marked, and describe pins,
obstructions, edges, supplies and port times that the ECO did not change; they
were not measured again. Sign-off timed R49 in both modes at SS, TT and FF on
the extracted wires with 5% OCV. The worst setup slack was +38.5 ps (func, SS,
``wb_ready`` to ``u_accum.g_entry[2].entry[510]``). The worst hold slacks at
SS, TT and FF were +28.1, +18.3 and +9.3 ps, the same in func and in shift.
Slew and load capacitance were within their limits at every corner.
Figures marked *(estimate)* rest on the register file's typical-only model.

Speed grades
------------

Release 1.6 comes in two grades, both with the register files' clocks gated,
which share the outline, the pins and the abstract, so the partition places
either in the same slot on the same grid. The rest of these notes describe
release 1.2's layout, which the grades' placements follow, unless a
paragraph names the level.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Level
     - Core period
     - Views
   * - ``osb_lp``, the 1.1 GHz grade of release 1.6
     - 909 ps
     - ``views/osb.lef.gz``, and ``osb_slow.lib.gz``, ``osb_typical.lib.gz``,
       ``osb_fast.lib.gz``, ``osb_func.sdc.gz``, ``osb_shift.sdc.gz`` and
       ``MANIFEST.sha256`` in ``views/osb_lp``
   * - ``osb_lp_1200``, the 1.2 GHz grade of release 1.6
     - 833 ps
     - ``views/osb.lef.gz`` (the same file), and the same six names in
       ``views/osb_lp_1200``
   * - ``osb_1200``, release 1.3's 1.2 GHz grade with ungated register files
     - 833 ps
     - ``views/osb.lef.gz`` (the same file), and the same six names in
       ``views/osb_1200``; still built and signed off, no longer the 1.2 GHz
       grade
   * - ``osb_eco1``, release 1.2
     - 909 ps
     - ``views/osb.lef.gz`` (the same file), and the same six names in
       ``views/``; still built and signed off, no longer the 1.1 GHz grade

The timing views and constraints of one level must not be mixed with
another's. The grades' ports keep the budgets in ps given under `Port
budgets`_, since they are the neighbours' own delays.

In ``osb_lp`` each register file's ``rclk`` and ``wclk`` come through a clock
gate (ICGx5) enabled by the port's read or write enable, so the macros are
clocked only on their accesses. The gates sit inside the block on the macro
branch, and nothing at the block's pins changes. With ``scan_en`` high both
gates pass every edge, so scan shift clocks the macros as before. From
release 1.5 ``osb_lp_1200`` does the same at 1.2 GHz.

Release 1.6 laid both grades out again (run R77, which R79 rebuilt), with
each pair channel two sites wider than release 1.2's; the macros, pins and
abstract stay release 1.2's. In both, the control and status registers and
the ring node's response take the core reset at the first ``core_clk`` edge
after ``rst_n`` falls, so a ring access at a core reset's first edge is
answered OK with the registers as they were before the reset, and
CORE_RESET from the second edge on (*Interface*, "Register ring").

``osb_lp``'s tree differs from release 1.2's, so the partition balances each
level to its own views. The project's clock report timed ``osb_lp`` (R77's
layout) at SS and FF:

======  ==============================  =======  ==============================  ======
Corner  ``core_clk`` mean (min to max)  Skew     ``ring_clk`` mean (min to max)  Skew
======  ==============================  =======  ==============================  ======
SS      275.1 ps (261.0 to 288.7)       27.7 ps  269.4 ps (268.2 to 270.4)       2.2 ps
FF      155.6 ps (148.5 to 164.5)       16.1 ps  146.8 ps (145.5 to 148.2)       2.7 ps
======  ==============================  =======  ==============================  ======

The hand-off constraints of ``osb_lp`` refer the budgets to
``u_accum.g_entry[0].entry[439]`` for ``core_clk``. Its clock pins accept the
same transitions as release 1.2's, with at least 10.2 ps of hold at FF and 27.5 ps at SS at the ends of the range (``make osb_lp_clock_pins`` on R79's layout). It draws 72.3 mW on
the workload at the typical corner, 56.5 mW of it in the macros with
3.5 mW each beyond their Liberty (estimate), and 30.5 mW at idle by
the own power report, 28 mW of which is the limits' fixed 3.5 mW a macro.
Its static drop is at most 6.70 mV (0.96%) on either rail.

The 1.2 GHz grade, timed by the same report on R58's layout:

======  ==============================  =======  ==============================  ======
Corner  ``core_clk`` mean (min to max)  Skew     ``ring_clk`` mean (min to max)  Skew
======  ==============================  =======  ==============================  ======
SS      270.6 ps (245.5 to 294.4)       49.0 ps  266.0 ps (265.4 to 267.2)       1.8 ps
FF      154.7 ps (142.2 to 170.9)       28.7 ps  145.0 ps (144.4 to 146.7)       2.3 ps
======  ==============================  =======  ==============================  ======

The writeback queue's 2,108 registers are clocked about 22 ps after the
grade's tree, which sets most of its skew. The grade's hand-off constraints
refer the budgets to ``g_bank[6].u_bank.q_data[48]`` for ``core_clk``. Its
clock pins accept the same transitions as release 1.2's, with at least
10.2 ps of hold at FF and 18.8 ps at SS at the ends of the range (``make
osb_1200_clock_pins``). It draws 100.4 mW on the workload at 833 ps at the
typical corner, 83.4 mW of it in the macros at 3.82 mW each beyond their
Liberty (estimate), and its static drop is at most 7.90 mV (1.13%) on either
rail, within the block's share of 1.5%.

``osb_lp_1200``, the 1.2 GHz grade of release 1.6, timed by the same report
on R77's layout:

======  ==============================  =======  ==============================  ======
Corner  ``core_clk`` mean (min to max)  Skew     ``ring_clk`` mean (min to max)  Skew
======  ==============================  =======  ==============================  ======
SS      272.4 ps (248.4 to 301.1)       52.7 ps  263.7 ps (263.0 to 264.8)       1.8 ps
FF      155.8 ps (145.1 to 173.2)       28.1 ps  144.0 ps (143.2 to 145.7)       2.4 ps
======  ==============================  =======  ==============================  ======

Its ``core_clk`` insertion at SS is 1.8 ps longer than ``osb_1200``'s, and as
in ``osb_1200`` the writeback queue's registers are clocked after the tree by
the grade's clock-gate delays, which sets most of its skew. Its hand-off constraints refer the
budgets to ``u_residency.l_bind[2]`` for ``core_clk``. It draws 79.4 mW
on the workload at 833 ps at the typical corner, 61.5 mW of it in the
macros at 3.82 mW each beyond their Liberty (estimate), and 33.2 mW
at idle by the own power report, 30.56 mW of which is the limits' fixed
figure. Its static drop is at most 6.57 mV (0.94%) on either rail. Its clock
pins accept the same transitions as release 1.2's, with at least 10.2 ps of hold at FF and 25.0 ps at SS at the ends of the range (``make osb_lp_1200_clock_pins`` on R79's layout).

Outline and pins
----------------

The origin is the lower left corner of the die, and the core lies 1.08 um
inside each edge. Each signal pin is one rectangle that touches the die edge:

- M5, 0.024 um wide and 0.084 um deep, and M7, 0.032 x 0.069 um, on the north
  and south edges
- M4, 0.084 um deep and 0.024 um high, and M6, 0.069 x 0.032 um, on the west
  edge

The tables give the pin count per layer and the span of the pin centres along
the edge (x on the north and south edges, y on the west edge).

.. table:: North edge, y = 106.38 um, 790 pins

   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | Pins                                             | Dir     | Count | Layers         | Span (um)       |
   +==================================================+=========+=======+================+=================+
   | ``acc_dest[4:0]``, ``acc_valid``                 | in      | 6     | M5 4, M7 2     | 34.58 to 52.33  |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``op_dest[4:0]``, ``op_format[1:0]``,            | out     | 13    | M5 7, M7 6     | 43.88 to 47.38  |
   | ``op_operand[1:0]``, ``op_beat[1:0]``,           |         |       |                |                 |
   | ``op_valid``, ``op_last``                        |         |       |                |                 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``op_data[511:0]``                               | out     | 512   | M5 284, M7 228 | 46.61 to 135.18 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``acc_beat[2:0]``, ``acc_data[255:0]``           | in      | 259   | M5 156, M7 103 | 93.90 to 138.38 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+

.. table:: South edge, y = 0, 1,122 pins

   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | Pins                                             | Dir     | Count | Layers         | Span (um)       |
   +==================================================+=========+=======+================+=================+
   | ``fill_tag[11:0]``                               | in      | 12    | M5 6, M7 6     | 24.98 to 25.87  |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``fill_valid``, ``fill_last``, ``fill_ready``    | in, out | 3     | M5 1, M7 2     | 48.91 to 49.04  |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``wb_tag[11:0]``, ``wb_beat[1:0]``,              | out, in | 17    | M5 10, M7 7    | 48.66 to 53.65  |
   | ``wb_valid``, ``wb_last``, ``wb_ready``          |         |       |                |                 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``wb_data[511:0]``                               | out     | 512   | M5 298, M7 214 | 48.78 to 136.46 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``fill_data[511:0]``, ``fill_byte_en[63:0]``     | in      | 576   | M5 326, M7 250 | 75.54 to 142.99 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``fill_row[1:0]``                                | in      | 2     | M5 2           | 99.95 to 101.39 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+

.. table:: West edge, x = 0, 199 pins

   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | Pins                                             | Dir     | Count | Layers         | Span (um)       |
   +==================================================+=========+=======+================+=================+
   | ``scan_in[7:0]``, ``scan_out[7:0]``              | in, out | 16    | M4 8, M6 8     | 5.00 to 96.27   |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``dop_data[63:0]``, ``dop_valid``, ``dop_ready`` | in, out | 66    | M4 38, M6 28   | 41.87 to 72.97  |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``scan_en``                                      | in      | 1     | M4             | 52.91           |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``core_clk``                                     | in      | 1     | M4             | 58.57           |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``rst_n``                                        | in      | 1     | M4             | 71.92           |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``ring_in_data[49:0]``, ``ring_in_valid``,       | in, out | 102   | M4 60, M6 42   | 73.93 to 87.47  |
   | ``ring_out_data[49:0]``, ``ring_out_valid``      |         |       |                |                 |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``ring_rst_n``                                   | in      | 1     | M6             | 76.43           |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``ring_id[9:0]``                                 | in      | 10    | M4 7, M6 3     | 76.52 to 81.13  |
   +--------------------------------------------------+---------+-------+----------------+-----------------+
   | ``ring_clk``                                     | in      | 1     | M6             | 80.40           |
   +--------------------------------------------------+---------+-------+----------------+-----------------+

Pins on one layer are at least two tracks apart:

=====  =====  ====  ================  =================  =================
Edge   Layer  Pins  Track pitch (um)  Closest pins (um)  Mean spacing (um)
=====  =====  ====  ================  =================  =================
North  M5     451   0.048             0.096              0.228
North  M7     339   0.064             0.128              0.307
South  M5     643   0.048             0.096              0.184
South  M7     479   0.064             0.128              0.247
West   M4     116   0.048             0.096              0.793
West   M6     83    0.064             0.128              0.893
=====  =====  ====  ================  =================  =================

Obstructions
------------

The abstract blocks M1 to M8 and the six threshold-voltage implant layers
(``LVTN`` to ``SLVTP``) with one rectangle each over the whole die. It has no
obstruction on M9, where the block's only shapes are its supply pins (see
`Power`_). The partition therefore needs no routing blockage of its own over
the block. The signal pins lie inside the M4 to M7 obstructions at the die
edge and are reached from outside the outline.

Over the block the partition's M9 carries only the straps that land on the
block's M9 pins. Any other M9 shape of the partition there must keep the
technology's M9 spacing to the pins, which is 1.0 um beside a 1.6 um strap.
No parent route was tried on this abstract.

Spacing between copies
----------------------

The obstructions reach the die edge, so the abstract no longer shows where the
block's own shapes end. The table gives the distance from each die edge to
the nearest shape of the routed layout of R34:

=====  ======  =================================================================
Edge   Pins    Nearest shapes
=====  ======  =================================================================
North  M5, M7  Pins at the edge. Wires on M2 to M6 within 0.04 to 0.08 um.
               M9 straps end 1.07 um inside
South  M5, M7  Pins at the edge. Wires on M2 to M6 within 0.04 to 0.07 um.
               M9 straps end 1.07 um inside
West   M4, M6  Pins at the edge. Wires on M2, M3 and M5 within 0.03 to 0.05 um,
               and an M7 wire at 0.19 um
East   none    M8 straps and the last VDD strap end 0.89 um inside (x = 158.68).
               M1 to M7 and the implants end 1.08 um inside or further
=====  ======  =================================================================

Two copies can abut east edge to east edge, one of them mirrored (MY). Their
nearest shapes are then 1.78 um apart on M8 and M9, where the technology LEF
asks 1.0 um between the 1.6 um straps, and 2.16 um apart on M1 to M7 and the
implants. The wells are not in the abstract. No DRC was run on abutted
copies.

The north, south and west edges carry pins at the die edge, so copies must not
abut there. The blocks are closed to routing, so a channel between two facing
pin edges carries all signals of both edges along its length. On the pin layers
that run along the channel (M5 and M7 beside a west edge, M4 and M6 beside a
north or south edge) there are 1 / 0.048 + 1 / 0.064 = 36.5 tracks per um of
channel width. With ``N`` signals and half the tracks usable, to leave room
for the partition's straps and for the vias where the pins turn, the channel
must be at least ``N / (36.5 x 0.5)`` wide:

===========================  =======  =================  ======================
Facing edges                 Signals  Width, all tracks  Width, half the tracks
===========================  =======  =================  ======================
West and west (one copy MY)  398      10.9 um            21.8 um
North and south (stacked)    1,912    52.4 um            104.9 um
===========================  =======  =================  ======================

We recommend at least 22 um between facing west edges. Copies should not be
stacked north edge to south edge, because that channel would be as high as the
block. The north edge should face the array and the south edge the register
file. These widths are a count of tracks and were not routed.

Power
-----

=======  =====  ========================================  ==========================
Pin      Layer  Straps                                    Left edges (x, um)
=======  =====  ========================================  ==========================
``VSS``  M9     15, 1.6 um wide, y = 1.071 to 105.309 um  2.28 + 10.8 k, k = 0 to 14
``VDD``  M9     15, 1.6 um wide, y = 1.071 to 105.309 um  5.88 + 10.8 k, k = 0 to 14
=======  =====  ========================================  ==========================

The straps alternate VSS and VDD with a gap of 2.0 um between them, and each
net repeats every 10.8 um. Inside the block they drop to the block's M8 straps
and on down to the core grid (*Specification*, section "Power grid"). M8 over
the block belongs to the block's grid and is blocked in the abstract.

The partition's grid joins the pins on M9. Its M9 straps run over the pins, on
the same x and at least 1.6 um wide, so that they overlap them, and join the
partition's M8 straps outside the outline through V8. Copies in R0 or MX whose
x origins differ by a multiple of 10.8 um keep their pins on one set of strap
tracks. In MY or R180 the VDD strap lies 3.6 um left of its VSS strap instead
of right of it, so mirrored copies need a second set. Two copies abutted east
to east show both cases at the joint, where two VDD straps lie 1.78 um apart.

The current per rail is the block's power over the supply, ``I = P / V``, with
``P`` from sign-off at the typical corner (0.70 V) on the ``workload`` run. The
same current returns on VSS. The macros' share of ``P`` is what the register
file's typical-only model gives (48.5 mW for the eight in R42) plus the 3.5 mW per
macro that the specification states and the sign-off configuration adds, so the
power and all figures derived from it are estimates. The power at SS and FF is
not measured.

=================================  ====================  =========================
Figure (typical corner, workload)  Value                 Source
=================================  ====================  =========================
Power per copy                     92.1 mW *(estimate)*  R42, ``power_mw``
Of which the eight macros          76.5 mW *(estimate)*  R42, ``macro_power_mw``
Current per rail, per copy         132 mA *(estimate)*   R42, ``P / V``
Current per M9 strap, 15 per rail  8.8 mA *(estimate)*   R42, ``P / V / 15``
Current per rail, 528 copies       69.5 A *(estimate)*   R42, ``528 P / V``
=================================  ====================  =========================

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

Sign-off measures the block's own drop from ideal sources on its M9 pins at
0.70 V, at the workload's power with the specification's 3.5 mW per macro:

====  ==============  =============================  ======================
Rail  Block's share   Block, R42                     Partition's share
====  ==============  =============================  ======================
VDD   1.5% (10.5 mV)  6.3 mV (0.90%) *(estimate)*    1.5% (10.5 mV)
VSS   1.5% (10.5 mV)  7.1 mV (1.01%) *(estimate)*    1.5% (10.5 mV)
====  ==============  =============================  ======================

The partition's share is 10.5 mV from its sources to the M9 pins, with all
528 copies drawing 69.5 A per rail, or 80 mOhm for each copy's 132 mA if
every copy is fed on its own. The worst VDD node of R42 lies on the cell rails
beside ``g_bank[6]`` (x = 134.3 um, y = 47.3 um) and the worst VSS node at
``g_bank[6]``'s supply pins. ``make ir_layers`` gives the drop to the worst
macro and cell per metal layer and via level.

Clocks
------

``core_clk`` (909 ps) and ``ring_clk`` (4.0 ns) enter on the west edge and are
asynchronous to each other in functional mode. The insertion delay is the
arrival at the block's register clock pins after the clock pin, midway between
early and late, with the constraints' derates on the extracted parasitics. It
spans the 6,956 ``core_clk`` and 72 ``ring_clk`` registers of release 1.2,
without the clock gates and macros. The project's clock report timed R49 at SS
and FF, a session per corner, on the hand-off SPEF. These are the insertion
delays that the partition balances:

======  ==============================  =======  ==============================  ======
Corner  ``core_clk`` mean (min to max)  Skew     ``ring_clk`` mean (min to max)  Skew
======  ==============================  =======  ==============================  ======
SS      257.7 ps (243.0 to 279.5)       36.6 ps  267.7 ps (266.4 to 271.7)       5.3 ps
FF      147.1 ps (136.7 to 161.4)       24.8 ps  145.8 ps (144.8 to 149.3)       4.5 ps
======  ==============================  =======  ==============================  ======

Release 1.0's tree was 42 ps longer at SS (299.9 ps, skew 20.2 ps). The tree
builder chooses the depth of the core_clk tree from the whole placement, and
in release 1.1 it chose two levels fewer (run records, "R37 to R41", section
"The core_clk insertion"). A later layout can move the insertion by tens of ps
in either direction, so the partition takes it from the views of the release
that it places. ECO 1 hung its new clock gate where the nearest clock gate
hangs and its other registers on the nearest flop's leaf, and left the rest of
the tree as it was. TT was not timed by this report in R49; sign-off's mean
arrival at TT was 185.8 ps for ``core_clk`` and 188.4 ps for ``ring_clk``.

The clock pins accept a transition of 20 to 60 ps at SS and 10 to 25 ps at
FF (10% to 90%), on either pin whatever the other does. We timed the routed
block of release 1.2 (the ECO's layout in the work tree's build, which R49
rebuilt byte for byte) at both ends of that range at SS and FF in both modes
(``make clock_pins``), and setup and hold held in every session with at least
9.1 ps of hold. The tightest is the ring crossing in shift at FF with 10 ps on
``core_clk`` and 25 ps on ``ring_clk``: 9.1 ps, into
``u_ring_node.u_acknowledge_sync.stage1``. At SS with 20 and 60 ps the
crossing keeps 15.3 ps. The shift hold stage gives the crossing 8 ps more
margin than the rest for this case; release 1.0 kept 2.4 ps there.

The port budgets count from the mean arrival at the block's registers, not
from its clock pin. The partition must therefore deliver the clock to the
registers on its side of each port (in the array, in the register file's port
logic, in the dispatcher and in the ring neighbours) at the arrival at the
block's clock pin plus the block's mean insertion delay of the corner. A
register clocked in balance with the block's pin loses the whole insertion
delay, from setup on the block's outputs and from hold on its inputs. On
``op_`` this leaves 320 - 257.5 = 62 ps at SS. The match must hold at each
corner, because the insertion delay runs from 147.0 ps at FF to 257.5 ps at
SS. The uncertainties (25 ps for setup and 8 ps for hold on ``core_clk``,
120 ps and 8 ps on ``ring_clk``) are all that the budgets leave for jitter and
for the skew between the partition's tree and the block's.

The timing views carry the block's tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on both clock pins, for a partition tree that
balances macro insertion delays from Liberty. The hand-off constraints refer
the budgets to one register in place of the mean, picked at SS on the extracted
wires: the clock pin of ``u_residency.g_entry[26].tag[4]`` for ``core_clk``
and of ``u_ring_node.ring_out_data[23]`` for ``ring_clk``. Sign-off picks its
own register at each corner (``g_bank[3].u_bank.write_data[57]`` for
``core_clk`` at SS). How far the hand-off registers lie from the means at TT
and FF was not measured for release 1.1.

Port budgets
------------

Budgets are the outside delays of the constraints, counted from the mean clock
arrival. The inside budget is what is left for the block at SS, the period less
the outside delay and the setup uncertainty (*Specification*, section "Timing
budgets"). In shift the functional ports keep their functional budgets on the
10 ns test clock.

========================================  =====  =======  =====================  ==============  ============
Ports                                     Edge   Dir      Outside, func          Outside, shift  Inside, func
========================================  =====  =======  =====================  ==============  ============
``op_``                                   North  out      320 ps                 320 ps          564 ps
``acc_``                                  North  in       360 ps                 360 ps          524 ps
``fill_`` inputs, ``fill_ready``          South  in, out  400 ps                 400 ps          484 ps
``wb_`` outputs, ``wb_ready``             South  out, in  450 ps                 450 ps          434 ps
``dop_`` inputs, ``dop_ready``            West   in, out  450 ps                 450 ps          434 ps
``ring_in_``, ``ring_id``, ``ring_out_``  West   in, out  1.6 ns (``ring_clk``)  1.6 ns          2,280 ps
``scan_in``, ``scan_out``                 West   in, out  450 ps                 4.0 / 6.0 ns    434 ps
========================================  =====  =======  =====================  ==============  ============

``rst_n`` and ``ring_rst_n`` must reach the reset synchronizers within 909 ps
in both modes, and have no hold requirement. The minimum outside delay of all
ports is zero. The budgets assume of the partition:

- Every input is driven by ``BUFx2_ASAP7_75t_L``. A weaker driver, or more wire
  than it drives sharply, takes time from the inside budget.
- Every output is loaded with at most 5 fF. At the kit's average of
  0.173 fF/um for signal wires this is about 29 um of wire, so the receiving
  register or a buffer must sit within about 25 um of the pin.
- The clocks are balanced as described under `Clocks`_, and cells and nets are
  derated by 5% for on-chip variation, as in the block.

The tightest port path of R42 at sign-off starts at ``wb_ready``, with 37.7 ps
to spare at SS. ``scan_en`` is held low in functional mode and high in shift,
so it is timed in neither (see `Scan`_).

Resets
------

Both resets are active low. Each asserts asynchronously at its pin, and the
``dop_ready``, ``fill_ready``, ``op_valid`` and ``wb_valid`` outputs (or
``ring_out_valid`` for the ring reset) fall at once. The block releases each
reset through ``osb_reset_sync``, two edges of the domain's clock after its
pin rises. The scan flops have no reset pin, so the flops of a domain are
cleared at the clock edges while its synchronized reset is asserted, and each
clock must run for at least the two edges after its reset pin rises
(*Specification*, section "Clocks, resets and modes"). ``rst_n`` may rise at
any phase of ``core_clk``, and ``ring_rst_n`` at any phase of either clock.
``ring_rst_n`` also resets the core side of the ring crossing, released on
``core_clk``. ``core_clk`` must run at its functional period whenever
``ring_rst_n`` rises, because the core side of the ring crossing leaves reset
on ``core_clk``. In the first cycle after a reset ends, the ports of that
domain take transfers as usual.

The two resets are independent. A core reset alone empties the residency table
and drops all work in flight, while the ring keeps answering with CORE_RESET.
A ring reset alone leaves the core running, and the ring master must read a
register back to learn whether its last write landed. At power-up the partition
asserts both while the clocks start, and may release them in either order.
While ``scan_en`` is high both synchronized resets are held off, so a reset
takes effect only with ``scan_en`` low.

The array contract (*Interface*, section "Array contract") adds a rule for the
partition. A core reset of a copy must also reset its array's accumulator
return path and the register file's port logic for that copy, or ``rst_n``
must stay low until both have drained. After a core reset the block gives out
table entries afresh, and an accumulator or fill beat of work from before the
reset can't be told from a new one. The block has no logic that detects this.

Register ring
-------------

The ring carries 50-bit packets on ``ring_clk`` at 250 MHz (*Interface*,
section "Register ring"). The partition connects ``ring_out_valid`` and
``ring_out_data`` of each copy to ``ring_in_valid`` and ``ring_in_data`` of
the next, and closes the ring through the ring master. A node forwards each
packet that is not a request for it one ring cycle later, unchanged. It takes a
request for it off the ring and sends the response in the first empty slot
after the access. Responses are forwarded by all nodes, so the master must take
them off the ring. Each node adds one ring cycle (4 ns) to a packet's trip, so
a ring through all 528 copies takes 2.1 us per turn.

``ring_id[9:0]`` is the node's address, compared with the ``node`` field of
each arriving request. The partition straps it with tie cells to a value that
no other node on the same ring uses. It must stay static while ``ring_rst_n``
is high. The constraints time it as a ring input all the same.

Between chained copies the path runs from a flop of one copy to a flop of the
next, and the partition times it with the timing views. In the views of
release 1.0 (R34, not measured again for 1.1), ``ring_out_data`` changes 0.40
to 0.47 ns after the ``ring_clk`` pin at SS (20 ps clock slew, 5 fF), and
``ring_in_data`` asks at most 0.31 ns of setup, which leaves at least 3.1 ns
of the 4 ns period after the uncertainty. Hold is closer. At FF
``ring_out_data`` changes 218 to 244 ps after the pin and ``ring_in_data``
asks 93 to 130 ps of hold (10 ps slews). Bit for bit this leaves at least 90
ps for the hold uncertainty and the skew between the ``ring_clk`` pins of
neighbouring copies.

Head-stall report
-----------------

Release 1.2 reports a head operation that waits too long, so that the
partition's software can find a copy that hangs without reading every copy's
``OCCUPANCY``. The register map is in *Interface*, section "Registers".

=================  =======  ====  ========================================================
Register           Address  Bits  Use
=================  =======  ====  ========================================================
``STATUS``         0        7     ``HEAD_STALL``, RW1C and sticky like bits 0 to 6
``STALL_LIMIT``    6        3:0   Limit 2^(value + 4) core cycles; 0 turns the report off
=================  =======  ====  ========================================================

``STALL_LIMIT`` resets to 12, which is 65,536 cycles (59.6 us at 1.1 GHz),
far beyond any wait that traffic within the contracts causes. A copy whose
``HEAD_STALL`` is set has an operation that has waited at least that long and
still waits, or waited that long before it moved on. The software reads
``STATUS`` of each copy, and clears the bit by writing 0x80 to ``STATUS``
once it has dealt with the copy (usually by a core reset of that copy, which
also clears the bit and sets the limit back to 12). A write of 0x80 while the
wait goes on does not clear it. ``CONTROL`` is unchanged from release 1.1 and
may be written as a whole word as before. Software written for release 1.1
sees the bit only if it reads ``STATUS`` bit 7, and never writes address 6.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]`` on the west edge,
numbered from south to north, with the two ends of a chain within about 5 um of
each other. The 7,020 scan flops of release 1.2 are balanced within 2.1%
(R49). ECO 1 put its 25 new ``core_clk`` flops into chains 4, 5 and 6 and its
``ring_clk`` flop into chain 6's ring segment, and changed no chain's ends. Every chain starts
on a ``core_clk`` register, because the scan ports' budgets count from
``core_clk``. Pin positions are y on the west edge, in um.

=====  ==========================  ===========  ============
Chain  Flops                       ``scan_in``  ``scan_out``
=====  ==========================  ===========  ============
0      874                         5.00, M4     10.19, M4
1      874                         18.06, M4    23.06, M6
2      874                         31.12, M4    35.53, M4
3      875                         49.17, M6    44.08, M4
4      892                         57.10, M6    61.97, M6
5      880                         70.16, M6    73.36, M6
6      876 and two lockup latches  83.22, M6    88.33, M4
7      875                         96.27, M6    96.20, M4
=====  ==========================  ===========  ============

Chain 6 holds all 69 ``ring_clk`` flops of the chains. From ``scan_in[6]`` it
runs through one ``core_clk`` flop (``u_ring_node.response_data[31]``), the
lockup latch ``scan_lockup_6_0``, the ring flops, the lockup latch
``scan_lockup_6_1`` and 806 ``core_clk`` flops. Both latches are
``DLLx1_ASAP7_75t_L``, clocked by the clock of the flop ahead of them and open
while it is low. In shift, sign-off gave R34 at least +4.75 ns of setup on the
chains (the worst behind ``scan_lockup_6_1``). The worst shift hold of R49,
+9.3 ps at FF, is on a chain step from ``u_accum.g_entry[2].entry[475]`` to
the scan input of ``u_accum.g_entry[3].entry[16]``. The ring crossing, which
shift times with both clocks in phase, keeps more (see `Clocks`_ for its hold
at the ends of the clock-pin range). The scan shift simulation of the routed
netlist is part of ``make signoff``. In R49 it shifted 7,764 bits through the
eight chains of release 1.2 in 1,848 cycles at 100 MHz and passed.

The tester drives ``core_clk`` and ``ring_clk`` in phase at 10 ns (100 MHz),
applies ``scan_in`` and strobes ``scan_out`` at 40% of the period, as the
shift constraints state: ``scan_in`` has an input delay of 4.0 ns, and
``scan_out`` an output delay of 6.0 ns, so it is valid 4.0 ns after the edge
that launches it. The partition must deliver both clocks from the test
clock in phase. The constraints have no capture mode. The shift constraints
time every path with both clocks in phase, the functional paths between the
two domains included, so a capture edge at 10 ns is covered except on paths
that the constant ``scan_en`` turns off in shift.

``scan_en`` is a constant in both modes, so its changes are not timed. Its port
buffer is a BUFx12, held through every repair after the clock tree stage, and
``make scan_en_slew`` gives the slew on each net of its tree at SS with the
modes' case analysis lifted: in R42 the buffer's net reaches 53.2 ps at its
worst load, and no net of the tree exceeds 155.2 ps (limit 320 ps). We timed
its changes on R34, release 1.0's layout, as an input on ``core_clk`` with the
shift constraints, in a session per corner, and did not repeat this for 1.1:

====================================================  ========  ========
Figure                                                SS        FF
====================================================  ========  ========
Lead needed before a clock edge (at a clock gate)     350.6 ps  185.1 ps
Hold missed when ``scan_en`` changes at a clock edge  146.1 ps  84.4 ps
====================================================  ========  ========

The worst hold is on ``ring_clk`` flops (``u_ring_node.request_wdata[2]``),
whose clock arrives later than ``core_clk``'s. ``scan_en`` must therefore
change at least 0.15 ns after a clock edge at the block's pins and settle at
least 0.4 ns before the next one. We recommend changing it in the middle of
the 10 ns shift period, or with both clocks stopped. In functional mode the
partition holds it low, and the chain ends keep the west edge's 450 ps budget.

Hand-off views
--------------

The partition receives the views in ``views/`` of the repository:
``osb.lef.gz``, ``osb_slow.lib.gz``, ``osb_typical.lib.gz``,
``osb_fast.lib.gz``, ``osb_func.sdc.gz`` and ``osb_shift.sdc.gz``. Each is
compressed with ``gzip -n``, and the router's banner line is replaced by
"generated by make views", so that a rebuild gives the same bytes. The GDS,
the netlist and the parasitics are too large to commit. ``make handoff`` builds
them in ``build/osb/handoff``, and ``views/MANIFEST.sha256`` holds their
checksums, which ``sha256sum -c`` checks there. Sign-off's ``[[rebuilt]]``
check holds ``views/`` equal to what ``make views`` builds from the ECO's
layout. In R49 every committed view equalled the built one byte for byte, and
the manifest matched the run's GDS, netlist and parasitics. The abstract is
the same file as in release 1.0. Release 1.1's views are kept in
``views/1.1``.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - File
     - Limits
   * - GDS
     - ``osb.gds``
     - Database unit 0.25 nm, as in the kit's KLayout technology. The eight
       ``fakeregfile_128x64`` macros are empty cells, since the kit has no
       layout for them
   * - Abstract
     - ``osb.lef``
     - Pins on their layers, M1 to M8 and the implants blocked over the die,
       M9 open except for the supply pins (see `Obstructions`_)
   * - Timing views
     - ``osb_slow.lib``, ``osb_typical.lib``, ``osb_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C, each written in a
       session of its own corner from the functional constraints without the
       ports' driver, on the extracted parasitics. Functional mode only. No
       power data. Their area (8,712.42 um\ :sup:`2`) is that of the cells,
       not the outline. The writer leaves out the exceptions between the two
       clocks and warns that the model may be too tight, which touches only
       paths inside the block
   * - Netlist
     - ``osb.v``
     - The routed netlist with the scan chains, including 226,381 taps and
       fillers, and without supply ports
   * - Parasitics
     - ``osb.spef``
     - One file for every corner, since ASAP7 has one set of extraction rules.
       With the netlist it serves flat timing in the partition
   * - Constraints
     - ``osb_func.sdc``, ``osb_shift.sdc``
     - Written after the clock tree, with the budgets referred to the
       registers named under `Clocks`_. They carry the ports' driver, the
       5 fF loads and the derates

The register file has a typical Liberty only, and it serves all corners. The
constraints derate its cells by 0.90 early and 1.10 late, twice the 5% on
other cells, to stand in for the missing corners. Any path through a macro is
therefore an estimate at SS and FF. The ports' paths start or end at flops and
pass through no macro, so the port arcs of the timing views do not rest on
that model.

The timing views were written without the ports' driver because the view's
writer would count the driver into every arc. The partition times its driver
and wire against the views' pin capacitances.

Timing views against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make view_check`` times the slow and the fast Liberty in a small parent
beside the routed netlist and its parasitics, a session per corner. A
flip-flop of the kit (``DFFHQNx1_ASAP7_75t_R``) drives or captures each of the
2,106 ports that the functional constraints delay, and the netlist's inputs get
the slew that the flop gives the view's pin (22.6 to 94.8 ps at SS, 10.5 to
42.4 ps at FF in R42). For each port and edge it compares the setup and hold
requirements and the late and early clock-to-output times. A port that is
missing from the abstract, the view or the netlist, or whose path is
unconstrained in either timing, fails.

The tolerance is asymmetric. The view may be at most 3 ps plus 1% of its time
more optimistic than the netlist, since the partition would close paths on it
that fail flat. It may be at most 30 ps more pessimistic, which costs the
partition margin but fails no path. The slow and fast views of R42 passed on
every port, and the typical view is not checked.
The largest differences of each group, view less netlist, were:

================  =========  ========  =========  ========
Inputs            Setup, SS  Hold, SS  Setup, FF  Hold, FF
================  =========  ========  =========  ========
``fill_byte_en``  +17.8 ps   +26.7 ps  +8.7 ps    +13.6 ps
``fill_data``     +11.8 ps   +15.7 ps  +5.6 ps    +8.3 ps
``fill_row``      +0.8 ps    +9.1 ps   +0.4 ps    +5.4 ps
``fill_valid``    +0.1 ps    +15.1 ps  -0.1 ps    +8.5 ps
``ring_in_data``  +9.4 ps    +14.3 ps  +4.4 ps    +7.1 ps
``ring_id``       +5.5 ps    +14.1 ps  +2.7 ps    +7.1 ps
``wb_ready``      -0.1 ps    +6.7 ps   -0.1 ps    +3.8 ps
================  =========  ========  =========  ========

A positive difference is pessimistic here. Every other group lies within
1.0 ps of the netlist, except the early clock-to-output time of ``dop_ready``
at SS. The view gives it 1.5 ps later than the netlist, which is the largest
optimistic difference, well inside the limit of 3 ps plus 1%.

The pessimism comes from the router's view writer, which takes the early
delays of cells with conditional timing groups longer than OpenSTA does. The
views therefore ask more hold, and some more setup, on ``fill_data``,
``fill_byte_en``, ``fill_row``, ``fill_valid``, ``ring_in_data``, ``ring_id``
and ``wb_ready`` than the netlist needs. A partition that closes hold on the
views may add delay cells on these ports that flat timing with ``osb.v`` and
``osb.spef`` would not need.

What sign-off did not check
---------------------------

Sign-off of R49 ran the whole command on the ECO's layout and gave ``SIGNOFF
PASS``, with the notes
that paths through ``fakeregfile_128x64`` are estimates because its timing
views are typical only, and that neither Liberty nor the constraints limit
fanout. The limits of its layout and deck checks belong to the kit and to the
command:

- The DRC deck ran on 36 of the die's 176 windows of 10 um. The 29,046 markers
  in 16 rules that stock blocks also break were counted and not judged.
- The kit has no antenna rules, so the antenna check was not applicable.
- The kit has no LVS deck. LVS traced the metal and vias of the GDS to the
  cells' pins and extracted no device.
- DRC and LVS took the register files as black boxes with only their LEF pins.
- Power comes from activity without cell delays, so glitch power is left out.

Nothing was run on two copies side by side, on the partition's grid, or with a
parent router on the blocked abstract. The spacing and the strap tracks above
are derived from the layout and the abstract, not checked.
