Runs
====

Each run takes the RTL of its time from synthesis through the layout stages in ``build/osb``.
Timing is in ps at SS for setup and at both corners for hold. Up to R04 the figures are from the
global route's estimate, because the later reports of those runs were timed without wires (see
R01). From R05 on they are on the extracted route. Area is the cell area with the macros, and
DRC counts the router's violations at the end of detailed routing.

``signoff.csv`` is generated, not written by hand: ``make signoff
SIGNOFF_FLAGS=--record``, which passes ``--record`` to ``signoff run
signoff/osb.toml``, wrote it from the whole run of R16, and the sign-off's
record check holds later runs to it.

.. list-table::
   :header-rows: 1
   :widths: 8 22 16 8 6 8 8 6 14

   * - Run
     - Commit or state
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - R01
     - 875fed8 with the RTL of 23:21 in the work tree
     - detailed route
     - +3.7
     - 0
     - +7.8
     - 0
     - 0
     - not recorded
   * - R02
     - e496d20 with the RTL of 23:33 in the work tree
     - antenna (fill failed)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 0
     - not recorded
   * - R03
     - e496d20 with the RTL of 23:39 in the work tree
     - detailed route (180 violations)
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 180
     - not recorded
   * - R04
     - e496d20 with the RTL of 23:45 in the work tree
     - detailed route
     - +20.0
     - 0
     - +8.9
     - 0
     - 0
     - not recorded
   * - R05
     - RTL of 3195fb0
     - GDS, whole sign-off run
     - +19.7
     - 0
     - +7.6
     - 0
     - 0
     - 8,896 um2, 54%
   * - R07
     - RTL of 3195fb0
     - GDS, hand-off views
     - +42.6
     - 0
     - +4.7
     - 0
     - 0
     - 8,776 um2, 53%
   * - R08
     - RTL of 3195fb0
     - GDS, hand-off views, sign-off timing
     - +40.3
     - 0
     - +5.9
     - 0
     - 0
     - 8,770 um2, 53%
   * - R09
     - RTL of 3195fb0
     - final database
     - +36.1
     - 0
     - +6.7
     - 0
     - 0
     - 8,738 um2, 53%
   * - R10
     - RTL of 05f4f02
     - GDS, hand-off views, whole sign-off run
     - +32.1
     - 0
     - +4.1
     - 0
     - 0
     - 8,728 um2, 53%
   * - R11
     - RTL of 05f4f02
     - GDS (withdrawn)
     - -27.3
     - -27.3
     - +7.5
     - 0
     - 0
     - 8,741 um2, 53%
   * - R12
     - RTL of 05f4f02, macro taps with stages
     - GDS
     - +38.7
     - 0
     - -0.6
     - 0
     - 0
     - 8,749 um2, 53%
   * - R13
     - RTL of 05f4f02, macro root on one net
     - GDS
     - +26.0
     - 0
     - +4.2
     - 0
     - 0
     - 8,724 um2, 53%
   * - R14
     - RTL of 05f4f02, pair drivers (2116b44)
     - GDS, sign-off timing
     - +21.6
     - 0
     - +4.6
     - 0
     - 0
     - 8,728 um2, 53%
   * - R15
     - RTL of 05f4f02, shift cells held (1947449)
     - GDS, sign-off timing
     - +7.6
     - 0
     - +4.9
     - 0
     - 0
     - 8,749 um2, 53%
   * - R16
     - 4124633, RTL of 05f4f02, clean checkout
     - GDS, hand-off views, whole sign-off run (SIGNOFF PASS), own checks
     - +7.6
     - 0
     - +4.9
     - 0
     - 0
     - 8,749 um2, 53%
   * - R17
     - 6caa8b1, RTL of 05f4f02, clean checkout
     - GDS, hand-off views, whole sign-off run (SIGNOFF PASS), own checks
     - +7.6
     - 0
     - +4.9
     - 0
     - 0
     - 8,749 um2, 53%
   * - R18
     - d7709c1 (R17's scripts, new lock), rebuilt on a new machine
     - GDS, hand-off views; sign-off slack only
     - +7.6
     - 0
     - +4.9
     - 0
     - 0
     - 8,749 um2, 53%
   * - R19
     - hold stages of 66d28b0 in the work tree, shift delay cells trimmed
     - detailed route (3 violations)
     - +12.5 at global route
     - 0
     - not recorded
     - 0
     - 3
     - not recorded
   * - R20
     - R19 with rerouting rounds for violations beside a macro's pins
     - GDS, hand-off views; sign-off slack
     - +33.9
     - 0
     - +7.0
     - 0
     - 0
     - 8,782 um2, 54%
   * - R21
     - R20 with the scan input allowance cut to 15 ps
     - GDS, hand-off views; sign-off slack
     - +31.4
     - 0
     - +4.5
     - 0
     - 0
     - not recorded
   * - R22
     - R21 with the acc\_ and ring_in\_ inputs repaired 6 ps early
     - GDS, hand-off views; sign-off slack
     - +23.6
     - 0
     - +6.9
     - 0
     - 0
     - 8,776 um2, 53%
   * - R23
     - R22 with the port buffers held and the ECO keeping delay cells
     - GDS, hand-off views; sign-off slack
     - +19.0
     - 0
     - +9.3
     - 0
     - 0
     - 8,782 um2, 54%
   * - R24
     - R23's layout, timing views written by OpenSTA
     - hand-off views; view check failed
     - +19.0
     - 0
     - +9.3
     - 0
     - 0
     - 8,782 um2, 54%
   * - R25
     - R23 with every chain started on a core_clk register (a643cfc)
     - GDS, hand-off views, view check; sign-off slack
     - +26.7
     - 0
     - +10.0
     - 0
     - 0
     - 8,820 um2, 54%
   * - R26
     - R25 with the shift hold margin at 8 ps
     - GDS, hand-off views, view check; sign-off slack
     - +33.2
     - 0
     - +10.3
     - 0
     - 0
     - not recorded
   * - R28
     - R26 without the delay cell trim, the clock gates timed in shift
     - GDS, hand-off views, view check; sign-off slack
     - +33.5
     - 0
     - +5.0
     - 0
     - 0
     - 8,822 um2, 54%
   * - R29
     - 66d28b0 (acc\_ and ring_in\_ inputs 16 ps early)
     - GDS, hand-off views, view check, path classes; sign-off slack
     - +28.9
     - 0
     - +10.1
     - 0
     - 0
     - 8,822 um2, 54%
   * - R30
     - e2accb0, clean checkout, ``make signoff``
     - whole sign-off run stopped after electrical failed (slew at SS on the scan_en root)
     - +28.9
     - 0
     - +10.1
     - 0
     - 0
     - 8,822 um2, 54%
   * - R31
     - ae1d0bc (scan_en port buffer a BUFx12)
     - GDS, hand-off views, view check, clock pins; sign-off slack and electrical
     - +31.2
     - 0
     - +7.0
     - 0
     - 0
     - 8,822 um2, 54%
   * - R32
     - ae1d0bc, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - whole sign-off run (SIGNOFF PASS), own checks: clock report failed (macro advance)
     - +31.2
     - 0
     - +7.0
     - 0
     - 0
     - 8,822 um2, 54%
   * - R34
     - 438da41 (macro branches aimed 50 ps ahead)
     - GDS, hand-off views, view check, clock report, clock pins; sign-off slack and electrical
     - +32.7
     - 0
     - +8.7
     - 0
     - 0
     - 8,846 um2, 54%
   * - R35
     - 438da41, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - GDS, hand-off views, whole sign-off run (SIGNOFF PASS), own checks
     - +32.7
     - 0
     - +8.7
     - 0
     - 0
     - 8,846 um2, 54%
   * - R36
     - 438da41 with R35's record, ``signoff run ... --release`` on R35's build
     - release bars (SIGNOFF PASS, record 18 of 18)
     - +32.7
     - 0
     - +8.7
     - 0
     - 0
     - 8,846 um2, 54%
   * - R37
     - 438da41 with M7 straps of 0.544 um over each register file
     - GDS; sign-off slack, electrical and IR (slew failed)
     - +36.7
     - 0
     - +4.9
     - 0
     - 0
     - 8,793 um2, 54%
   * - R38
     - R37 with the crossing margin in shift and the scan_en buffer marked dont_touch
     - GDS; sign-off slack and electrical
     - +31.4
     - 0
     - +2.2
     - 0
     - 0
     - 8,790 um2, 54%
   * - R39
     - R38 with held buffers kept held, scan_in repaired early, the ECO's hold floor at 8 ps
     - GDS, hand-off views, clock pins; sign-off slack, electrical and IR
     - +32.6
     - 0
     - +8.2
     - 0
     - 0
     - 8,787 um2, 54%
   * - R40
     - R39 with the lockup latches held off the clock tree (not kept)
     - detailed route stopped at 23 violations; GDS with the cap at 60
     - +25.6
     - 0
     - +10.8
     - 0
     - 23, then 0
     - 8,801 um2, 54%
   * - R41
     - R39 with the ECO's floor at 10 ps and the reroute cap at 60 (2f90716)
     - GDS, hand-off views; sign-off slack, electrical and IR
     - +32.6
     - 0
     - +10.2
     - 0
     - 0
     - 8,788 um2, 54%
   * - R42
     - fd6eb12, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - GDS, hand-off views, whole sign-off run (SIGNOFF PASS), own checks
     - +32.6
     - 0
     - +10.2
     - 0
     - 0
     - 8,788 um2, 54%
   * - R43
     - fd6eb12 with R42's record, ``signoff run ... --release`` on R42's build
     - release bars (SIGNOFF PASS, record 18 of 18)
     - +32.6
     - 0
     - +10.2
     - 0
     - 0
     - 8,788 um2, 54%
   * - R44
     - ECO 1 on R42's database, first ECO stage (work tree of 2805972)
     - ECO and closure to GDS; sign-off failed (26 undriven pins), stopped
     - +32.6
     - 0
     - +10.0
     - 0
     - 0
     - not recorded
   * - R45
     - R44 with the outputs connected first
     - ECO to GDS; sign-off parasitics and hold failed, stopped
     - +2.4
     - 0
     - +10.2
     - 0
     - 0
     - not recorded
   * - R46
     - R45 with the clock gate sized, setup repair of the new cells and escaped register names
     - ECO to GDS; own equivalence NOT-EQUIVALENT, sign-off stopped
     - +32.6
     - 0
     - +10.1
     - 0
     - 0
     - not recorded
   * - R47
     - R46 with the change simulated against the routed netlist (work tree of dca28d1)
     - ECO to GDS, hand-off views, whole sign-off run (FAIL: equiv undecided), own checks
     - +32.6
     - 0
     - +10.2
     - 0
     - 0
     - 8,811 um2, 54%
   * - R48
     - R47 with the held count's cone taken from the new netlist (f666421), then the new clocks
       moved (50e15aa, fc08802)
     - ECO to GDS, hand-off views, sign-off up to its timing audit (stopped), own checks
     - +32.7
     - 0
     - +10.1
     - 0
     - 0
     - not recorded
   * - R49
     - fc08802, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - both layouts to GDS and views, both sign-off runs (SIGNOFF PASS), own checks
     - +32.7
     - 0
     - +10.2
     - 0
     - 0
     - 8,811 um2, 54%
   * - R50
     - a3b2dcc with R49's record, ``signoff run signoff/osb_eco1.toml --release`` on R49's build
     - release bars of the ECO's layout (SIGNOFF PASS, lock 3 of 3, record 18 of 18)
     - +32.7
     - 0
     - +10.2
     - 0
     - 0
     - 8,811 um2, 54%
   * - R51
     - the work tree after 50967ef: the patched copy synthesized at 833 ps, and the
       floorplan stage on it and on release 1.2's netlist
     - floorplan (stopped by the frozen outline, both netlists)
     - -195 (synthesis estimate)
     -
     -
     -
     -
     - 7,415 um2 of gates, 1.0% over release 1.2's
   * - R52
     - the work tree after 50967ef, then before ab04a68: release 1.1 in a build folder of its own
     - GDS and views, equal to the release build's and to ``views/1.1``
     - +32.0
     - 0
     - +10.2
     - 0
     - 0
     - 8,788 um2, 54%
   * - R53
     - 1.2 GHz grade, the period alone, pins placed afresh (work tree)
     - GDS and views; LEF differs from release 1.2's
     - +1.6
     - 0
     - +10.5
     - 0
     - 0
     - 8,817 um2, 54%
   * - R54
     - R53 with release 1.2's pins and setup margins of 20 and 12 ps
     - GDS and views
     - -11.4
     - -40.7
     - +10.4
     - 0
     - 0
     - 8,784 um2, 54%
   * - R55
     - R54 with four copies of each writeback entry's clock gate at the quarters' centres
     - closure stage (stopped)
     - -24.6 (routed)
     - -180.1
     -
     - 0
     - 0
     -
   * - R56
     - R55 with the copies beside the gate and no RVT or DC clock gate (873dc22)
     - GDS and views; sign-off's timing, power and IR pass, own equivalence undecided
     - +11.4
     - 0
     - +10.4
     - 0
     - 0
     - 8,828 um2, 54%
   * - R57
     - the gates clocked about 22 ps later in place of copies (7d191bb)
     - GDS and views; sign-off's timing, clocks, power, IR, equiv and rtl pass
     - +13.8
     - 0
     - +10.2
     - 0
     - 0
     - 8,855 um2, 54%
   * - R58
     - 4905df6, clean checkout, ``make signoff SIGNOFF_FLAGS=--record``
     - three layouts to GDS and views, three sign-off runs (SIGNOFF PASS), own checks
     - +13.8 (grade)
     - 0
     - +10.2 (grade)
     - 0
     - 0
     - 8,855 um2, 54% (grade)
   * - R59
     - dde7d6c with R58's record, ``signoff run signoff/osb_1200.toml --release`` on R58's build
     - release bars of the grade's layout (SIGNOFF PASS, lock 3 of 3, record 18 of 18)
     - +13.8
     - 0
     - +10.2
     - 0
     - 0
     - 8,855 um2, 54%
   * - R60
     - ``osb_lp``, the patched copy at 48.2% (work tree after 15059da)
     - floorplan: the netlist asks for the next die height
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 7,397 um2 synthesized
   * - R61
     - ``osb_lp`` at 48.6% with the macro gates on the branch (d76cde4)
     - GDS and views; sign-off passes but for ``rebuilt`` and ``record``; own checks pass
     - +36.0
     - 0
     - +10.6
     - 0
     - 0
     - 8,902 um2, 54%
   * - R62
     - R58's build with the changed tree stage and path classes (work tree before d8a4941)
     - tree stage of release 1.1 and the grade; every later stage equal, not rerun
     - as R58
     - 0
     - as R58
     - 0
     - 0
     - as R58
   * - R63
     - db03a46, clean checkout, ``make -j2 signoff SIGNOFF_FLAGS=--record``
     - four layouts to GDS and views, four sign-off runs (SIGNOFF PASS), own checks
     - +36.0 (``osb_lp``)
     - 0
     - +10.6 (``osb_lp``)
     - 0
     - 0
     - 8,902 um2, 54% (``osb_lp``)
   * - R64
     - 7855a5d with R63's record, ``signoff run signoff/osb_lp.toml --release`` on R63's build
     - release bars of ``osb_lp`` (SIGNOFF PASS, lock 3 of 3, record 18 of 18)
     - +36.0
     - 0
     - +10.6
     - 0
     - 0
     - 8,902 um2, 54%
   * - R65
     - ``osb_lp`` from the reordered patch (clean clone of 410a817)
     - GDS and views; final DEF, views and manifest equal to R63's
     - +36.0
     - 0
     - +10.6
     - 0
     - 0
     - 8,902 um2, 54%
   * - R66
     - ``osb_lp_1200``, first layout (work tree after 3d13e58)
     - GDS and views; sign-off passes but for ``record``, setup +5.5 ps at sign-off
     - +12.6
     - 0
     - +8.0
     - 0
     - 0
     - 8,998 um2, 55%
   * - R67
     - R66 with the ECO stage's setup floor and timing repair
     - ECO stage: -26.2 ps after round 1, then stopped (ODB-0368)
     - -26.2 (ECO)
     - not read
     - +7.8 (ECO)
     - 0
     - not reached
     - not read
   * - R68
     - R66 with hold cells given back under the floor (19a2477)
     - GDS and views; not signed off
     - +18.0
     - 0
     - not read
     - 0
     - 0
     - not read
   * - R69
     - R63's build with the changed scripts (clone of 19a2477)
     - ECO stage and hand-off of four levels; final DEF and manifests equal to R63's
     - as R63
     - 0
     - as R63
     - 0
     - 0
     - as R63
   * - R70
     - R66 with the removal measured (4b6a405)
     - GDS and views; sign-off passes but for ``record``, setup +9.7 ps at sign-off
     - +9.7 (sign-off)
     - 0
     - +8.9 (sign-off)
     - 0
     - 0
     - not read
   * - R71
     - R66 with cells sized under the floor (e3b7f7d)
     - GDS and views; sign-off passes but for ``record``, setup +10.9 ps at sign-off
     - +19.3
     - 0
     - +8.1
     - 0
     - 0
     - 8,996 um2, 55%
   * - R72
     - 4a2de2b, clean checkout, ``make -j2 signoff SIGNOFF_FLAGS=--record``
     - five layouts to GDS and views, five sign-off runs (SIGNOFF PASS; ``osb_1200``'s rerun after an out-of-memory kill), own checks
     - +19.3 (``osb_lp_1200``)
     - 0
     - +8.1 (``osb_lp_1200``)
     - 0
     - 0
     - 8,996 um2, 55% (``osb_lp_1200``)
   * - R73
     - fa0cde8 with R72's record, ``signoff run signoff/osb_lp_1200.toml --release`` on R72's build
     - release bars of ``osb_lp_1200`` (SIGNOFF PASS, lock 3 of 3, record 18 of 18)
     - +19.3
     - 0
     - +8.1
     - 0
     - 0
     - 8,996 um2, 55%
   * - R74
     - work tree with the first reset copies (as in 98b4361) and eae3b64's shift constraints, release 1.2's floorplan
     - GDS and views; not signed off (13.986 um channel rows)
     - +42.6
     - 0
     - +10.0
     - 0
     - 0
     - not read
   * - R75
     - R74 with two sites of channel slack from the west block
     - placement; floorplan check fails two fill pins; stopped in detailed route
     - not read
     - not read
     - not read
     - 0
     - not reached
     - not read
   * - R76
     - work tree of 98b4361 (first reset copies) with the floorplan of ad00e2f
     - GDS and views of both levels; sign-off fails crossings (copy on stage 1)
     - +11.9 (sign-off, ``osb_lp_1200``)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0
     - not read
   * - R77
     - clean clone of f79268d with 8a04b0d's utilization setting
     - GDS and views of both levels; crossings, slack and electrical pass
     - +12.0 (sign-off, ``osb_lp_1200``)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - not read
   * - R78
     - 0656d06, clean checkout, ``make -j2 signoff``
     - stopped in the layout stages (the reset window check's miss at 833 ps)
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - R79
     - 8914019, clean checkout, ``make -j2 signoff SIGNOFF_FLAGS=--record``
     - five layouts to GDS and views, five sign-off runs (SIGNOFF PASS), own checks
     - +12.0 (sign-off, ``osb_lp_1200``)
     - 0
     - +10.0 (sign-off)
     - 0
     - 0
     - 6,599 um2 cells (``osb_lp``, sign-off)
   * - R80
     - fa9cc75 and 1416bc1 with R79's record, ``signoff run --release`` on R79's build
     - release bars of ``osb_lp`` and ``osb_lp_1200``
     - as R79
     - 0
     - as R79
     - 0
     - 0
     - as R79
   * - R81
     - 5b14c13, clean checkout on a new machine, ``make -j2 signoff THREADS=8``
     - five layouts to GDS and views, five sign-off runs (SIGNOFF PASS), own checks; committed views rebuilt unchanged
     - as R79
     - 0
     - as R79
     - 0
     - 0
     - as R79

R06 repeated R05 with the macro branches aimed at 70 ps and the extraction read back in every
routed stage. The tree's taps came out the same and so did the layout, so it has no record. With
the scripts of R10, a rebuild from synthesis gave the same DEF and netlist as R10, so the flow
repeats at a fixed thread count. Whole sign-off runs were made on R05, R10, R16, R17, R32, R35
and R42, and the release bars on R36 and R43. R37 to R41 were judged by sign-off's timing,
electrical and IR checks alone, and R42 rebuilt R41's views exactly. R18 to R31 and R34 were judged by sign-off's timing checks alone. R12 to
R15 started from R10's placement, since only the stages from the clock tree on had changed. R16
and R17 ran ``make signoff`` on a clean checkout and gave R15's reports again, and R17's DEF and
netlist equal R16's. R35 rebuilt R34's DEF exactly, and R32 R31's.

Records
-------

.. toctree::
   :maxdepth: 1

   r01_first_route
   r02_fill
   r03_route_stops
   r04_route_time
   r05_whole_signoff
   r07_shift_hold
   r08_macro_branches
   r09_ring_tree
   r10_final
   r11_shift_eco
   r12_macro_stages
   r13_macro_root
   r14_macro_pairs
   r15_shift_hold
   r16_release
   r18_hold_closure
   r34_clock_pins
   r35_release
   r37_power_grid
   r42_release
   r44_eco1
   r49_release
   r51_grade
   r58_release
   r60_osb_lp
   r63_release
   r65_osb_lp_1200
   r74_reset_copies
   p01_ci_placement
