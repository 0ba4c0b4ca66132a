R74 to R80: reset copies, the scan strobe and the channel rows
==============================================================

Three faults went into the layouts of the current release together: registers that keep their
contents through a reset took the reset's asynchronous assertion into their next state, the shift
constraints timed ``scan_out`` to a strobe at 60% of the period, and the floorplan check held the
pair channels to less than the floorplan. ``osb_lp`` and ``osb_lp_1200`` were laid out again
with ``make osb_lp_layout`` and ``make osb_lp_1200_layout`` at eight threads, in a new build
folder on a new machine. Timing in the table of runs is the flow's, after routing, on its own
extraction, unless it names sign-off.

Reset window check
------------------

The check (Verification, "Reset window check") was first run by hand on the synthesized netlists
of the work tree, before it became ``make osb_lp_reset_window``:

- osb_lp's netlist with the reset copies (``reset/rtl.patch``): 48 core reset and 48 ring reset
  trials at 909 ps, all passing.
- Release 1.2's netlist (``build/osb/eco1/synth/osb.v``), without the copies: 54 failures. Under a
  core reset at core edges 6 and 7 after the ring edge that takes the read, the response came out
  with unknown bits in its status and data (``status x0 data 0000000X``): the response registers
  took the unknown reset into their next state. Under a ring reset at edges 5 to 9, the write's
  response came out with unknown status bits and ``STALL_LIMIT`` read back unknown: the core
  side's registers took the unknown reset, ``access`` and ``reg_valid`` went unknown and the write
  landed in part.

In two-state RTL simulation neither shows, and in four-state RTL simulation only the first does:
``if (rst)`` with an unknown reset takes the ``else`` branch there, so the core side's registers
stay known. The gate netlist's reset logic has no such branch, which is why the check runs on the
synthesized netlist.

The port bench of osb_lp's patched copy, with the probe check of each synchronizer's clocked copy
bound in, passed 16 of 16 items (``signoff run signoff/osb_lp.toml --only lock,design,bench``).

The floorplan check held to the floorplan
-----------------------------------------

With the check measuring the placement rows between the two macros of each pair, release 1.1's
placed DEF (rebuilt here from the committed scripts) failed on all four channels: 13.986 um of
rows, macros 18.316 um apart. The floorplan script aims at 14.04 um of rows between keep-outs of
2.16 um, 18.36 um in all, but it places the western macro on the site grid rounding up and the
eastern one rounding down, and the macro is 8.360 um wide, which is not a whole number of
0.054 um sites, so the rows cut at the western halo start one site late: 2.170 um from the western
macro and 2.160 um from the eastern one. Release 1.2 and ``osb_1200`` keep that floorplan. Every
other item of the check passed, with no cell and no row inside a keep-out.

The three bad cases made from release 1.1's placed DEF failed as they must: the channel a site
short (13.932 um of rows), bank 1 moved 1 unit west (rows 2.159 um from it) and the upper row of
banks moved 151 units north (bank 0 1.079 um below the row above).

R74: osb_lp on release 1.2's floorplan
--------------------------------------

``osb_lp`` from the mended netlist, with the new shift constraints, on release 1.2's floorplan:
routed with +42.6 ps of setup and +10.0 ps of hold in the flow's final report. It was not signed
off, because the held floorplan check fails on its 13.986 um channels; ``osb_lp_1200``'s run from
the same netlist was stopped at global route for the same reason.

R75: two sites of slack, west block narrowed
--------------------------------------------

The floorplan stage took a setting ``channel_slack_sites``; with two sites every channel had
14.094 um of rows. But the extra width came out of the west block too, which moved bank 0 west
of the fill controls' frozen pins: the floorplan check failed ``fill_last`` and ``fill_ready``,
which must sit west of every macro. Stopped at detailed route.

R76: two sites of slack from the gaps between the pairs
-------------------------------------------------------

The west block keeps its width, and the slack comes out of the gap between the two pairs of each
row. Both levels placed with 14.094 um of rows in each channel (macros 18.424 um apart), every
row and cell outside the keep-outs, the pins where they belong and chains of 877 to 878 flops.

=====================  =============  =============  =============  ==============
Level                  Global route   ECO stage      Flow's final   Sign-off (SS)
=====================  =============  =============  =============  ==============
``osb_lp``             +25.4 / +11.5  +32.4 / +10.8  +35.1 / +10.8  +37.5 / +9.9
``osb_lp_1200``        +5.3 / +9.4    +13.4 / +10.2  +18.0 / +9.6   +11.9 / +9.7
=====================  =============  =============  =============  ==============

Setup at SS / hold at the worst corner, ps. Sign-off's figures are from ``signoff run --only
slack,electrical`` on the run's build (setup at SS in func, hold at FF).

``make osb_lp_signoff`` and ``make osb_lp_1200_signoff`` in that build then ended SIGNOFF FAIL
with 28 items passing each. ``rebuilt`` and ``record`` failed as they must before the views and
the record are renewed. ``crossings`` failed on a rule of the reset synchronizer:

.. code-block:: text

   fail reset/rst_n: rst_n to u_core_reset.stage1: stage 1 of 2 (u_core_reset.stage1) must feed
   one flip-flop of its own clock and nothing else, and feeds u_core_reset.clocked,
   u_core_reset.stage2

The copy took stage 1 of the synchronizer, which then fed two flops. (``u_ring_core_reset``
passed, because its own stage 2 has no load there and synthesis dropped it.) The own checks that
ran before the run was stopped passed: clock trees, SLVT share, buffers ahead of the macro
inputs, scan shift (7,538 bits in 1,820 cycles), the equivalence proof of osb_lp's routed netlist
(EQUIVALENT) and the view check at both corners.

R77: the copy from a first stage of its own
-------------------------------------------

Each synchronizer now gives the copy a first stage of its own, set by the port like stage 1. In a
clean clone (f79268d), synthesis mapped osb_lp's copy into 37,446 cells and 7,428.2 um2, against
36,696 and 7,350.8 in R76: with the copies' two first stages the logic was mapped differently
(4,442 OA332 cells and 450 AO332, against 151 and 4,950 in R76), for 750 cells and 77 um2 more. At the utilization
setting of 48.6% that netlist asked for a die one height step over the frozen one, and the
floorplan stage stopped; at 48.8% it keeps the frozen die, at 48.69% at the floorplan. The reset
window check passed on the new netlist (48 and 48 trials) and its bad case failed as before.

=====================  =============  =============  =============  ==============
Level                  Global route   ECO stage      Flow's final   Sign-off (SS)
=====================  =============  =============  =============  ==============
``osb_lp``             +29.9 / +11.2  +39.3 / +10.2  +40.0 / +10.2  +44.7 / +10.1
``osb_lp_1200``        +15.4 / +9.7   +12.1 / +10.2  +23.4 / +10.2  +12.0 / +10.0
=====================  =============  =============  =============  ==============

``osb_lp_1200``'s ECO stage read +5.3 ps of setup on its extraction, below its floor of 12 ps:
it gave one hold cell back a size at a time (an HB1 into a BUFx2, then removed, on a path with
56 ps of hold), and sized three cells, which brought it to +12.1 ps. ``signoff run --only
crossings,slack,electrical`` passed on both levels (crossings 7 of 7). Sign-off's timing at the
other corners: osb_lp +163.1 ps at TT and +218.9 at FF, shift +836.5 ps, hold +28.9 / +18.8 /
+10.1 ps at SS / TT / FF; ``osb_lp_1200`` +107.8 and +156.2 ps, shift +749.1 ps, hold +23.9 /
+15.8 / +10.0 ps.

R78: a clean run stopped, and two checks mended
-----------------------------------------------

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` started on a clean clone of 0656d06 and was
stopped after eight minutes, in the layout stages, when CI on a clean clone of 752f614 failed
``osb_lp_1200_reset_window``: at 833 ps release 1.2's netlist, the bad case, failed the ring
reset sweep but not the core reset sweep. A trial's core edges were counted from the ring edge
that takes the request, but the ring clock is asynchronous, so the access's core edge moved with
the phase from trial to trial: a core reset landing on edge 6 came after an access at edge 7, and
one on edge 7 before an access at edge 6. The check now starts each request at one of four
phases and sweeps at each (cc0daee); release 1.2's netlist then fails the core reset sweep at
every phase, at 909 and at 833 ps, and osb_lp's netlist passes all 384 trials at both.

Reading the bad cases again before the restart showed that the floorplan check's ``rows_short``
case, one site off each channel row, leaves 14.040 um of the gated levels' 14.094 um, inside the
bound, so that level's check would have passed it. It now cuts the rows to 13.986 um, the longest
whole number of sites under 14 um (8914019); on R77's placement the check fails on that channel
alone.

R79: the clean run
------------------

``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 8914019, with an empty
build folder, 04:07 to 07:29 (the whole make ended without an error). It rebuilt release 1.1, release 1.2 and ``osb_1200`` with the
GDS, netlist and SPEF checksums of release 1.5 (their committed views now equal the rebuilt ones,
the shift constraints included), and rebuilt R77's layouts of ``osb_lp`` and ``osb_lp_1200``: the
committed views of all five levels passed ``rebuilt``. All five ended SIGNOFF PASS (release 1.1:
29 items, the others 30), and the project's own checks passed on each layout with every bad case
failing. The floorplan check of release 1.1 and of ``osb_1200`` failed on exactly their four
13.986 um channels, as ``CHANNEL_ROWS_MISS=1`` asks, and passed on ``osb_lp`` and
``osb_lp_1200``. The reset window check passed 192 and 192 trials on each gated level and its bad
case failed. The record kept release 1.1's, release 1.2's and ``osb_1200``'s rows and renewed the
gated levels'. Excerpt: ``runs/r79_signoff_excerpt.txt``.

``make osb_lp_clock_pins`` and ``make osb_lp_1200_clock_pins`` then ran in R79's build (20
sessions each): ``osb_lp`` keeps at least +10.2 ps of hold at FF and +27.5 ps at SS at the ends
of the clock-pin range, ``osb_lp_1200`` +10.2 ps at FF and +25.0 ps at SS.

R80: the release bars
---------------------

``signoff run signoff/osb_lp.toml --release`` on R79's build, with R79's record of ``osb_lp``
committed (fa9cc75): SIGNOFF PASS, 31 items, lock 3 of 3, record 18 of 18. Mutants: all 100% (30
of 30, 3 proved equivalent), control 95% by the port bench alone (19 of 20), with mutant 104
surviving: ``op_issue & op_used`` stuck at 1 in bank 6's read enable, release 1.5's mutant 106,
which reads the macro in cycles whose data no output uses and which the probe bench's read count
catches. Release 1.5's survivor on ``u_ring_core_reset``'s stage 1 is not among the survivors of this
draw. ``signoff run signoff/osb_lp_1200.toml --release`` on R79's build with R79's record of both levels (1416bc1): SIGNOFF PASS, 31 items, lock 3 of 3, record 18 of 18, mutants 100% and 95% with the same survivor 104.
