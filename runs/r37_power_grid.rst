R37 to R41: the register files' supply, hold at the clock-pin range, the scan_en root
=====================================================================================

Release 1.0 (R35) left the partition 3.3 mV of the static drop, and 2.4 ps of hold at the end of
the clock-pin range. The specification now gives the block at most 1.5% per rail (section "Power
grid"), and the block keeps at least 6 ps of hold at every corner and at both ends of the range.
These runs took the layout there with the RTL of 05f4f02 unchanged. Each ran the whole flow at
``THREADS=8`` in a build folder of its own, and was judged by ``signoff run ... --only
slack,electrical`` (R37 and R39 also ``ir``).

Where the drop accrued
----------------------

``make ir_layers`` traces sign-off's drop from the M9 pins to a terminal, layer by layer: each
branch of the grid takes sign-off's current (``ir/NET.current.csv``) and the resistance that
sign-off set for its layer, and the trace follows the current back to a pin. On R35 it gives
sign-off's drop to 0.01 mV. The worst VDD and VSS nodes were g_bank[5]'s supply terminal:

.. code-block:: text

   VDD g_bank[5].u_bank.u_sram.u_macro (u_macro$): sign-off 17.68 mV, traced 17.67 mV
   VSS g_bank[5].u_bank.u_sram.u_macro (u_macro$): sign-off 17.41 mV, traced 17.41 mV

========  ===============  ===============  ===============  ===============
Level     VDD, macro (mV)  VDD, cell (mV)   VSS, macro (mV)  VSS, cell (mV)
========  ===============  ===============  ===============  ===============
V8        0.15             0.02             0.11             0.08
M8        0.59             0.44             0.01             0.02
V7        0.38             0.04             0.40             0.17
M7        0.00             0.03             2.82             3.06
V6        0.46             0.12             0.47             0.48
M6        7.79             1.79             8.86             1.73
V5        0.78             0.03             0.56             0.20
M5        1.53             4.54             0.96             0.70
V4        0.82             0.32             0.77             0.37
M4        2.48             0.00             0.91             0.00
V1 to V3  1.17             1.14             0.85             1.28
M1, M2    1.52             0.44             0.68             1.07
Total     17.67            8.91             17.41            9.17
========  ===============  ===============  ===============  ===============

The cell columns are the worst terminals that are not macros (``clkbuf_leaf_1__07560_`` on VDD
and ``load_slew6382`` on VSS). M9 takes nothing, since sign-off feeds each of its straps whole.
Each macro draws 9.56 mW (6.06 mW by its Liberty and the 3.5 mW that the configuration adds),
13.7 mA on each rail, through M6 straps 0.288 um wide. The nearest M7 straps were 21.6 um apart,
none over a macro, so the current ran up to 10 um along M6: half the drop at the macro is that
run. The path to the macro dips into the cell rails beside it before it climbs to the macro's M5
straps, which is why M1 to V3 appear in its column.

The grids tried
---------------

Before any layout run, five grids were put in place of R35's on a copy of R35's routed layout and
solved with R35's instance power and sign-off's layer resistances. These are trial estimates from
a scratch script outside the flow, not rebuilt by any make target. The base case gave sign-off's
17.7 mV again.

=====================================================  ========  ========
Macro grid added to R35's                              VDD (mV)  VSS (mV)
=====================================================  ========  ========
none (R35)                                             17.7      not run
A: M7 0.544 um, two pairs at 4.32 um over each macro   7.4       7.1
B: A, and M6 0.288 um at 2.7 um over each macro        5.4       not run
C: B with M6 0.576 um and M7 at 2.16 um                5.4       not run
D: M7 0.288 um, two pairs at 4.32 um                   7.9       14.3
E: M7 0.544 um, one pair at 8.64 um                    9.6       11.0
=====================================================  ========  ========

A alone takes the drop under 1.5% on both rails. B and C gain another 2 mV but put M6 straps over
the macros, where the router's tightest area already was (121% of what detailed routing can fill,
over g_bank[5] in R35), so they were not routed. D's VSS straps and E's single pair leave too much
on M6 and M7. The change is in ``flow/pdn.tcl``: the macro grid's M7 straps with V6 arrays at the
cut pitch that the deck needs, and V7 to the core's M8. The core's M7 straps stay thin and
sparse, and M7's pin tracks on the north and south edges are untouched.

R37: grid A alone
-----------------

======================================  ============  ============
Figure                                  R35           R37
======================================  ============  ============
Static drop VDD, sign-off               17.7 mV       6.3 mV (0.91%)
Static drop VSS, sign-off               17.4 mV       7.1 mV (1.01%)
M7 capacity, global route               428,445       417,468
First routes short of tracks            5,113 tracks  5,262 tracks
Overflow after global route             0             0
Tightest area, share of the die >100%   121%, 7.8%    122%, 7.3%
Setup at global route (estimate)        +23.9 ps      +19.8 ps
Setup at SS, sign-off                   +44.9 ps      +47.8 ps
Hold at FF, sign-off                    +8.6 ps       +2.3 ps
======================================  ============  ============

The tightest area stays over g_bank[5], and the route closed in one reroute round, as R35's did. The
congestion was read as the router's summary lines, not as a picture. After R37 the worst macro and
the worst cell rail on VDD are within 0.02 mV of each other (g_bank[4] 6.32 mV, the cells beside
g_bank[6] at x = 134.3 um 6.34 mV), and at the macro M4, its own bars, is now the largest share
(2.24 mV). On VSS the worst node is g_bank[6]'s (7.09 mV).

R37 failed two checks. Slew at SS on ``scan_en_trunk_8/A`` was 321.9 ps against 320: the scan_en
port buffer that the clock tree stage sizes BUFx12 was a BUFx2 again. And hold at FF was +2.3 ps,
from ``scan_in[7]`` to ``u_accum.g_entry[3].entry[515]/SI``: placement had moved, and a chain now
started at an accumulator entry behind a clock gate.

R38 to R41: hold and the scan_en root
-------------------------------------

- **R38** added the crossing margin in the shift hold stage and marked the scan_en buffer
  dont_touch in the tree stage. Slew passed, but the final layout had the BUFx2 again: the hold
  stage holds every input port buffer during its repair and ended with ``unset_dont_touch`` on all
  of them, the scan_en buffer among them. Hold at FF was +1.5 ps in sign-off, and the ECO read
  2.2 ps and, with no floor, kept the layout (R37: 4.9 ps read, 2.3 ps in sign-off). The ECO
  script with the changes below, run on R38's routed layout, also read 2.2 ps, so reading the
  constraints after the extraction did not move this figure. It added five HB1 cells and ended
  at 9.3 ps.
- **R39** has the hold stage leave held buffers out of its list (input5215 stays BUFx12 to the
  end), the scan_in inputs repaired 16 ps early like acc\_ and ring_in\_, and the ECO extracting
  before it reads the constraints, with a hold floor of 8 ps. Sign-off: hold +6.2 ps at FF, setup
  +38.7 ps, drop 1.01%. The ECO had read 8.2 ps, 2.0 ps above sign-off.
- **R40** held the scan lockup latches off the clock tree (see below). Its detailed route left 23
  violations, above the cap of 20 for the reroute rounds, so the flow stopped; with the cap at 60
  one round closed them (37 nets). The latch change was not kept.
- **R41** is R39 with the ECO floor at 10 ps and the cap at 60. The ECO added four HB1 cells
  (8.2 to 10.2 ps on its extraction). Sign-off: hold +9.3 / +18.4 / +27.9 ps at FF / TT / SS in
  both modes, setup +37.7 ps at SS, slew and capacitance pass, drop 0.90% VDD and 1.01% VSS.

=======================  =======  =======  =======  =======  =======  =======
Figure                   R35      R37      R38      R39      R40      R41
=======================  =======  =======  =======  =======  =======  =======
Setup SS, sign-off (ps)  +44.9    +47.8    +34.1    +38.7    not run  +37.7
Hold FF, sign-off (ps)   +8.6     +2.3     +1.5     +6.2     not run  +9.3
ECO's hold reading (ps)  not run  +4.9     +2.2     +8.2     +9.5     +8.2
ECO hold cells           0        0        0        0        5        4
scan_en port buffer      BUFx2    BUFx2    BUFx2    BUFx12   BUFx12   BUFx12
Cell area (um2)          8,846    8,793    8,790    8,787    8,801    8,788
=======================  =======  =======  =======  =======  =======  =======

The clock-pin runs on R39 (``make clock_pins``, 20 sessions) passed at both ends of the range:
the crossing from ``response_data`` to ``ring_out_data`` keeps 8.9 ps at FF in shift with 10 ps on
``core_clk`` and 25 ps on ``ring_clk`` (R34: 2.4 ps), and 14.8 ps at SS with 20 and 60 ps. The
worst hold of every FF session is 8.3 ps, on a core_clk path into an accumulator entry, which the
ECO of R41 then raised.

The core_clk insertion
----------------------

From R25 the routed core_clk tree was about 45 ps longer (299.9 ps mean at SS in R35, 255.8 ps in
R23), with the skew down from 33 to 20 ps. The tree stage was run alone on copies of R23's and
R26's placements, with scripts outside the flow, and R26's tree was reproduced byte for byte:

- The root, the trunk (about 70 um to the middle of the die) and the sinks (6,930 and 6,931) are
  alike. No clock gate or latch sits on the trunk, no sink moved more than 5 um but one, and the
  later tree-stage commits (ae1d0bc, 438da41) give R23's placement the same tree as before.
- From R25 the stitching clocks the first lockup latch of chain 6 from core_clk, behind the ring
  node's response gate, and the tree builder then built every core_clk branch two levels deeper
  (7 to 9 levels against 6 to 7, 810 clock buffers against 628). Taking that latch off the tree
  on R26's placement gave 264.9 ps at the tree stage against 306.8.
- On this release's placement the relation turns round. R39's tree, with the latch on it, is
  266.8 ps at the tree stage and 257.4 ps routed; R40, with every lockup latch held off the tree
  and hung on the nearest leaf buffer after it, got 294.4 ps and 283.7 ps.

So the 45 ps were the tree builder's choice of depth, which one sink or a small move of the
placement tips either way, and not a fault in what the flow builds around the tree: there is no
detour, chained root buffer or gate on the trunk to remove. We kept the tree that R39's placement
gives, 257 ps at SS. The depth that the builder picks is not under the flow's control, so a later
placement can bring the longer tree back; the clock report and the register files' advance
(40 to 80 ps) would show it.

Not checked here
----------------

- The trial grids were solved on R35's routed layout with its power, not on a layout of their
  own. Only grid A was routed.
- R38's and R40's figures that say "not run" were not measured.
