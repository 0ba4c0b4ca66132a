Release notes
=============

Release 1.6
-----------

Release 1.6 lays out both grades again with three mends (*Specification*,
sections "Clocks, resets and modes" and "Floorplan"; *Verification*, "Reset
window check"):

1. In ``osb_lp`` and ``osb_lp_1200`` the registers that keep their contents
   through a reset take a clocked copy of it, never its asynchronous
   assertion: ``osb_regs`` and the ring node's response registers and
   ``reg_valid`` the core reset's copy, the core side of the ring crossing
   the ring reset's. A reset that lands inside the window of the edge at
   which a ring access is made now gives a whole response and a register
   written whole or not at all.
2. The shift constraints time ``scan_out`` to the tester's strobe at 40% of
   the shift period (an output delay of 6.0 ns, where 4.0 ns asked for the
   bit only at 60%). Every level's hand-off shift constraints carry it.
3. The floorplan check holds each pair channel to 14 um of rows between
   keep-outs of 2.16 um in x and 1.08 um in y, with bad cases just past each
   bound. ``osb_lp`` and ``osb_lp_1200`` widen each channel by two sites and
   have 14.094 um of rows.

Release 1.1, release 1.2 (``osb_eco1``) and ``osb_1200`` keep fault 1: their
RTL has no reset copy, so a reset whose assertion lands inside that window
can leave a ring response, or a register that the access writes, changed in
part. They also keep release 1.1's floorplan, with 13.986 um of rows in each
pair channel, 0.014 um under the 14 um, which their floorplan check lists as
a miss. Their layouts are unchanged (GDS, netlist and SPEF checksums equal);
only their hand-off shift constraints are new.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - RTL
     - The frozen RTL (05f4f02) with ``eco/rtl.patch``, ``lp/rtl.patch`` and
       ``reset/rtl.patch``, on a copy that make patches; the test patches
       ``eco/tb.patch`` and ``lp/tb.patch``, and ``reset/tb.patch``, which
       adds the probe check of the copies in a file of its own
   * - 1.1 GHz grade (``osb_lp``)
     - Layout of run R77, rebuilt by R79; Liberty, constraints and manifest
       in ``views/osb_lp``, LEF shared with release 1.2
   * - 1.2 GHz grade (``osb_lp_1200``)
     - Layout of run R77, rebuilt by R79; Liberty, constraints and manifest
       in ``views/osb_lp_1200``, LEF shared with release 1.2
   * - ``osb_1200``, release 1.2, release 1.1
     - Layouts as released; new hand-off shift constraints in
       ``views/osb_1200``, ``views/`` and ``views/1.1``
   * - Sign-off
     - Run R79, ``make -j2 signoff`` on a clean checkout of 8914019:
       SIGNOFF PASS for ``osb``, ``osb_eco1``, ``osb_1200``, ``osb_lp`` and
       ``osb_lp_1200``, every ``[[rebuilt]]`` and ``[frozen]`` check passing;
       own checks pass on the five layouts and their bad cases fail, the
       floorplan check of the three levels with release 1.1's floorplan
       failing on exactly their channels, the listed miss
   * - Release bars
     - Run R80, ``signoff run --release`` of ``osb_lp`` and ``osb_lp_1200`` on
       R79's build with R79's record: SIGNOFF PASS for both (31 items, lock 3 of 3, record 18 of 18); at the release bars the mutants score 100% and 95% (control), with mutant 104 surviving
   * - Run records
     - "R74 to R80: reset copies, the scan strobe and the channel rows"

Changes from 1.5
~~~~~~~~~~~~~~~~

- **Reset copies.** ``osb_reset_sync`` gives a second output, a clocked copy
  of its reset: a first stage of its own, set by the port, and a flop that
  takes it at each edge. The copy asserts at the first edge after the port
  falls and is released at the same edge as the synchronized reset. In the
  gated levels the core reset's copy clears ``osb_regs`` and gates the ring
  node's response and ``reg_valid``, so the ring answers CORE_RESET from the
  reset's second edge; an access at its first edge is made on the registers
  as they were. The core side of the ring crossing takes the ring reset's
  copy.
- **Reset window check.** ``make osb_lp_reset_window`` and ``make
  osb_lp_1200_reset_window`` run the synthesized netlist in four states with
  each reset's assertion unknown around the edges of a ring access; release
  1.2's netlist is the bad case and fails both sweeps. Both are part of
  ``make signoff`` on their levels and of CI.
- **Shift constraints.** ``scan_out``'s output delay is 6.0 ns.
- **Floorplan check.** It measures the placement rows between the macros of
  each pair and keeps rows and cells out of each macro grown by its
  keep-out. ``scripts/bad_floorplan.py`` makes three bad cases from the
  level's placed design. The levels with release 1.1's floorplan run it with
  ``CHANNEL_ROWS_MISS=1``, which asks that it fail on exactly their four
  channels and pass the rest.
- **Floorplan.** The setting ``channel_slack_sites`` widens each pair channel
  by that many sites, taken from the gap between the pairs; ``osb_lp`` and
  ``osb_lp_1200`` set two. Their utilization setting is 48.8%, which keeps
  the frozen die for the netlist with the copies (48.69% at the floorplan).

Figures of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Sign-off of R79 gives timing, power and IR; the own reports on R79's build
give the clock, cell, power-group and path-class figures; the release bars
are R80's. Release 1.5's figures (R63 and R71) are in brackets.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - ``osb_lp``
     - ``osb_lp_1200``
   * - Power on the workload (typical corner)
     - 72.3 mW (72.6)
     - 79.4 mW (79.8)
   * - Power at idle (own report)
     - 30.5 mW (30.5)
     - 33.2 mW (33.2)
   * - Setup at SS / TT / FF, func
     - +44.7 / +163.1 / +218.9 ps
     - +12.0 / +107.8 / +156.2 ps
   * - Setup at SS, shift
     - +0.84 ns (+0.85)
     - +0.75 ns (+0.77)
   * - ``scan_out`` at the 40% strobe, shift SS
     - +3.78 ns (own report)
     - +3.77 ns (own report)
   * - Hold func and shift, SS / TT / FF
     - +28.9 / +18.8 / +10.1 ps
     - +23.9 / +15.8 / +10.0 ps
   * - Macro gate enables at SS (own report)
     - +65.4 ps (+68.3)
     - +64.4 ps (+58.6)
   * - Static drop VDD / VSS
     - 4.7 / 6.7 mV
     - 5.1 / 6.6 mV (6.4 / 6.6)
   * - core_clk insertion mean at SS / FF
     - 275.1 / 155.6 ps (305.1 / 173.6)
     - 272.4 / 155.8 ps (285.2 / 161.2)
   * - core_clk skew at SS / FF
     - 27.7 / 16.1 ps (29.1 / 23.0)
     - 52.7 / 28.1 ps (49.5 / 29.7)
   * - Register files ahead at SS
     - 54.2 to 64.5 ps
     - 53.0 to 61.9 ps
   * - Cells (own report), SLVT share
     - 48,107, 2.52% (5.12%)
     - 48,449, 11.52% (8.48%)
   * - Utilization at the floorplan / final
     - 48.69% / 54.5%
     - 48.69% / 54.7%
   * - Pair channel rows
     - 14.094 um (13.986)
     - 14.094 um (13.986)
   * - Reset window check, trials passing
     - 384 of 384 at 909 ps
     - 384 of 384 at 833 ps
   * - Mutants at the release bar (control)
     - 95%, mutant 104 survives (90%)
     - 95%, mutant 104 survives (90%)

``osb_lp``'s ``core_clk`` tree is 30 ps shorter at SS than release 1.5's: the
new placement, with wider channels and the netlist mapped anew, gave the tree
builder other choices. ``osb_lp_1200``'s SLVT share rose from 8.48% to
11.52% in the repairs of its new placement, within the 28% allowed.

Release 1.5
-----------

Release 1.5 recovers power at 1.2 GHz. The level ``osb_lp_1200`` is
``osb_lp``'s function (release 1.2's with each register file's read and write
clocks gated by the port's enables) laid out afresh at 833 ps in release
1.2's slot with release 1.2's LEF (*Specification*, section "Power recovery
at 1.2 GHz"). It becomes the 1.2 GHz grade's layout, so both grades now have
gated register-file clocks. ``osb_1200`` (release 1.3's ungated grade),
release 1.2 and release 1.1 stay built and signed off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - RTL
     - The frozen RTL (05f4f02) with ``eco/rtl.patch`` and ``lp/rtl.patch``
       (the gate wrapper now in a file of its own), on a copy that make
       patches; the test patches ``eco/tb.patch`` and ``lp/tb.patch``
   * - 1.2 GHz grade (``osb_lp_1200``)
     - Layout and views of commit 4a2de2b (the layout of run R71); Liberty,
       constraints and manifest in ``views/osb_lp_1200``, LEF shared with
       release 1.2
   * - 1.1 GHz grade (``osb_lp``)
     - Release 1.4's, unchanged: rebuilt from the reordered patch with the
       same final DEF and views (R65, R72)
   * - ``osb_1200``
     - Release 1.3's ungated layout and views, in ``views/osb_1200``
   * - Release 1.2 (``osb_eco1``)
     - Layout and views of fc08802, in ``views/``
   * - Sign-off
     - Run R72, ``make -j2 signoff`` on a clean checkout of 4a2de2b: SIGNOFF
       PASS for ``osb``, ``osb_eco1``, ``osb_1200``, ``osb_lp`` and
       ``osb_lp_1200``, every ``[[rebuilt]]`` and ``[frozen]`` check passing;
       own checks pass on the five layouts and their bad cases fail.
       ``osb_1200``'s first sign-off was killed for memory while other runs
       shared the machine; ``make osb_1200_signoff`` in the same build passed
   * - Release bars
     - Run R73, ``signoff run signoff/osb_lp_1200.toml --release`` on R72's
       build with R72's record (commit fa0cde8): SIGNOFF PASS (31 passed,
       lock 3 of 3, record 18 of 18); at the release bars the mutants score
       100% and 90% (control), with mutants 101 and 106 surviving as in
       release 1.4
   * - Run records
     - "R65 to R73: osb_lp_1200"
   * - Integration notes
     - ``doc/integration.rst``, section "Speed grades"

Changes from 1.4
~~~~~~~~~~~~~~~~

- **RTL patch, tidied.** ``lp/rtl.patch`` puts ``osb_macro_clock_gate`` in
  ``osb_macro_clock_gate.v``, gives every file of the patched copy a
  one-sentence first line, and adds the file to the copy's design
  description; ``LP_RTL`` lists it. The synthesized netlist of the copy is
  byte-equal to release 1.4's, and ``osb_lp`` rebuilt with the same final
  DEF and views manifest (R65).
- **Level.** ``flow/osb_lp_1200.tcl``: the 1.2 GHz grade's modes,
  ``dont_use`` list (no DC and no RVT clock gates), repair margins and
  writeback gate delays, ``osb_lp``'s utilization setting (48.6%) and register
  file gate settings, and a setup floor of 12 ps for the ECO stage. The
  level starts from ``osb_lp``'s synthesized netlist.
- **ECO stage.** Under the setting ``eco_setup_floor`` the ECO on the routed
  database gives hold cells back on paths below the floor, a size at a time,
  where every load keeps its hold, and then sizes cells on the paths still
  below it, on the extracted wires. Without the setting the stage runs as
  before: release 1.1, release 1.2, ``osb_1200`` and ``osb_lp`` rebuilt with
  the same final DEF and views manifest (R69, R72).
- **Path classes at global route.** ``make path_classes_global_route`` times
  a stage's database on its global route with the path-class report.
- **Equivalence bad case.** On every level it is now the routed netlist with
  its ``fill_ready`` output buffer made an inverter, and it passes only if
  the checker decides the designs unequal. The earlier bad case ended
  undecided on the 1.2 GHz grade (R58, R63).
- **make.** Content stamps write their new sums to a file of the shell's
  own, so that the two sign-off chains can check one stamp at once.
  ``make signoff`` signs off ``osb_lp_1200`` after ``osb_lp`` in the second
  chain.
- **Sign-off.** ``signoff/osb_lp_1200.toml`` includes the locked
  ``signoff/osb_lp_1200.limits.toml`` (``power_mw`` at most 83.0) and has
  ``osb_lp``'s design, benches, crossings, scan and probe runs, the grade's
  modes and power workload at 833 ps, the ``ir_drop_pct`` goal of 1.5, a
  ``[frozen]`` table against release 1.2's final database and its LEF held
  equal to ``views/osb.lef.gz``.
- **CI** adds ``osb_lp_1200``'s lock and design checks, its flow through
  placement after ``osb_lp``'s, its placed equivalence and its early sign-off.

Power by group
~~~~~~~~~~~~~~

From the own power report at the typical corner at 833 ps, ``osb_1200`` on
R63's build and ``osb_lp_1200`` on R71's layout (which R72 rebuilt byte for
byte). Each row is internal, switching and leakage together. The limits add
3.82 mW per register file in both, on the workload and at idle alike.

==========================================  ==========  ==========  ==========  ==========
Group                                       1200 work   1200 idle   lp work     lp idle
==========================================  ==========  ==========  ==========  ==========
Register files, ``rclk`` and ``wclk`` pins  51.67 mW    51.67 mW    29.70 mW    0.00 mW
Register files, other pins and leakage      1.21 mW     1.03 mW     1.21 mW     1.03 mW
Clock tree, trunk                           0.67 mW     0.67 mW     0.76 mW     0.76 mW
Clock tree, under the clock gates           1.25 mW     0.00 mW     1.29 mW     0.00 mW
Clock tree, macro branch and macro gates    0.39 mW     0.39 mW     0.27 mW     0.11 mW
Clock gates of the register groups          0.21 mW     0.06 mW     0.21 mW     0.05 mW
Registers                                   5.22 mW     0.64 mW     5.42 mW     0.64 mW
Buffers and inverters outside the tree      6.58 mW     0.03 mW     7.71 mW     0.03 mW
Other logic                                 2.57 mW     0.03 mW     2.57 mW     0.03 mW
Limits' figure, 8 x 3.82 mW                 30.56 mW    30.56 mW    30.56 mW    30.56 mW
Total                                       100.31 mW   85.06 mW    79.70 mW    33.21 mW
Sign-off on the workload                    100.38 mW               79.77 mW
==========================================  ==========  ==========  ==========  ==========

The gating took 21.97 mW off the register files' clock pins, as the plan
expected (29.8 mW forecast). The logic part grew by 1.35 mW, to 0.6 mW over
the plan's 17.6 mW, most of it in buffers outside the tree (18,258 against
16,866 cells). The report's logic part read 18.22 mW against sign-off's 18.31 on
``osb_lp_1200`` and 16.87 against 16.94 on ``osb_1200``, each component
within 0.06 mW.

Figures of osb_lp_1200
~~~~~~~~~~~~~~~~~~~~~~

Sign-off of R71 gives timing, power and IR (R72 repeated the layout byte for
byte); the own reports give the clock, cell and path-class figures.

==========================================  ========================  ========================
Figure                                      ``osb_1200`` (R58)        ``osb_lp_1200`` (R71)
==========================================  ========================  ========================
Power on the workload (typical corner)      100.4 mW                  79.8 mW
Setup at SS / TT / FF, func                 +19.5 ps at SS            +10.9 / +104.6 / +152.2
Setup at SS, shift                          +0.78 ns                  +0.77 ns
Hold func and shift, SS / TT / FF           +25.9 / +18.1 / +9.6 ps   +24.4 / +16.1 / +8.9 ps
Static drop VDD / VSS, sign-off             7.6 / 7.9 mV              6.4 / 6.6 mV
core_clk insertion mean at SS / FF          270.6 / 154.7 ps          285.2 / 161.2 ps
core_clk skew at SS / FF                    49.0 / 28.7 ps            49.5 / 29.7 ps
Register files ahead at SS                  57.5 to 66.5 ps           63.9 to 72.8 ps
Macro clock pin slew at TT / SS             not measured              34.6 to 36.9 / 51.9 to 54.6 ps
Placed cells (sign-off), SLVT share         47,360, 8.68%             48,736, 8.48%
Utilization at the floorplan / final        48.16% / 54.0%            48.50% / 54.8%
==========================================  ========================  ========================

Setup by path class at SS in func, from the own path-class report, with the
port's driver on the clock pins (``osb_1200`` on R63's build):

================  =========================  ==========================
Class             ``osb_1200``               ``osb_lp_1200``
================  =========================  ==========================
wb_in             +15.5 ps                   +9.6 ps
residency         +22.8 ps                   +24.4 ps
dop_in            +25.9 ps                   +37.7 ps
fill_in           +46.7 ps                   +42.2 ps
macro_enable      (no gates)                 +58.6 ps
other             +84.8 ps                   +68.1 ps
wb_out            +74.0 ps                   +69.5 ps
crossbar          +69.1 ps                   +72.4 ps
macro_in          +70.2 ps                   +78.8 ps
bf16              +61.6 ps                   +79.2 ps
op_out            +74.0 ps                   +88.1 ps
fill_out          +151.5 ps                  +112.6 ps
scan_in           +99.9 ps                   +118.1 ps
dop_out           +165.4 ps                  +142.6 ps
acc_in            +163.8 ps                  +170.7 ps
scan_out          +170.8 ps                  +177.8 ps
ring_crossing     +292.8 ps                  +224.6 ps
macro_out         +509.8 ps                  +488.0 ps
reset             +673.9 ps                  +623.1 ps
================  =========================  ==========================

Views
~~~~~

``views/osb_lp_1200`` holds ``osb_lp_1200``'s timing views and constraints,
and its LEF is release 1.2's ``views/osb.lef.gz``. ``make osb_lp_1200_layout``
on a clean checkout builds these files.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - File
     - Contents
     - SHA-256
   * - ``views/osb.lef.gz``
     - Abstract, shared with release 1.2 and the other levels
     - ``07733268c194dbc625859a9e8e61254891bf646df654b57d1aec5ae52fe9118e``
   * - ``views/osb_lp_1200/osb_slow.lib.gz``
     - Timing view at SS, 0.63 V, 100 C
     - ``014da464530da3873a92d131d67689b9d7d35b93455ae4f614aa032308e971aa``
   * - ``views/osb_lp_1200/osb_typical.lib.gz``
     - Timing view at TT, 0.70 V, 25 C
     - ``aa7a769ed13312d67d22f72828620342eef51df28f109caacf3159cab011b916``
   * - ``views/osb_lp_1200/osb_fast.lib.gz``
     - Timing view at FF, 0.77 V, 0 C
     - ``111c394872b020e955ead7e197723adaad7f6413405ab4b8b1d6ddf3d9f53222``
   * - ``views/osb_lp_1200/osb_func.sdc.gz``
     - Constraints, functional mode, at 833 ps
     - ``692e33288da609677afef71fedd1e8223d2f05e964c33632c3b448255929ba9b``
   * - ``views/osb_lp_1200/osb_shift.sdc.gz``
     - Constraints, scan shift
     - ``c801e980c01512df8ad7bdc98125e3029d45041c603bdfb16d6b4f92394cf35a``
   * - ``views/osb_lp_1200/MANIFEST.sha256``
     - Checksums of the GDS, netlist and SPEF
     - ``a90f20e2fc402905171885da9cb54c6faaf54623c377f7edd0d2dadfa6c41d6f``

Limitations
~~~~~~~~~~~

- Setup at SS is +10.9 ps at sign-off, 0.9 ps above the target, on
  ``wb_ready`` into writeback entry 2's clock gate; the own path-class report,
  with the port's driver on the clock pins, reads +9.6 ps there.
- The thinnest hold is +8.9 ps at FF in both modes, 2.9 ps above the 6 ps
  kept for the parent.
- ``core_clk`` insertion at SS is 14.6 ps longer than ``osb_1200``'s, and its
  skew 49.5 ps, most of it from the writeback queue entries clocked about
  28 ps after the tree.
- The logic part is 0.6 mW over the plan's figure; no downsizing for power
  after routing was run (3.2 mW under the goal).
- Power and drop are estimates: the register file's Liberty and the limits'
  fixed 3.82 mW a macro, 30.56 of the 33.2 mW at idle.
- The port bench passes a stuck-off write gate in the four-state simulator;
  sign-off's two-state run and the probe check fail it. Release 1.4's
  limitations stand for ``osb_lp``.

Release 1.4
-----------

Release 1.4 recovers power at 1.1 GHz. The level ``osb_lp`` is release 1.2's
function with each register file's read and write clocks gated by the
port's enables, laid out afresh at 909 ps in release 1.2's slot with release
1.2's LEF (*Specification*, section "Power recovery at 1.1 GHz"). It becomes
the 1.1 GHz grade's layout. The 1.2 GHz grade is release 1.3's, with its
macros ungated, and release 1.2 stays built and signed off.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - RTL
     - The frozen RTL (05f4f02) with ``eco/rtl.patch`` and ``lp/rtl.patch``, on a
       copy that make patches; the test patches ``eco/tb.patch`` and
       ``lp/tb.patch``
   * - 1.1 GHz grade (``osb_lp``)
     - Layout, flow scripts and views of commit a82eb3e; Liberty, constraints
       and manifest in ``views/osb_lp``, LEF shared with release 1.2
   * - 1.2 GHz grade (``osb_1200``)
     - Release 1.3's: layout and views of commit 4905df6, in ``views/osb_1200``
   * - Release 1.2 (``osb_eco1``)
     - Layout and views of fc08802, in ``views/``
   * - Sign-off
     - Run R63, ``make -j2 signoff`` on a clean checkout of db03a46: SIGNOFF
       PASS for ``osb``, ``osb_eco1``, ``osb_1200`` and ``osb_lp``, every
       ``[[rebuilt]]`` and ``[frozen]`` check passing; own checks pass on the
       four layouts and their bad cases fail
   * - Release bars
     - Run R64, ``signoff run signoff/osb_lp.toml --release`` on R63's build
       with R63's record (commit 7855a5d): SIGNOFF PASS (31 passed, lock 3 of
       3, record 18 of 18); at the release bars the mutants score 100% and
       90% (control), with mutants 101 and 106 surviving as in release 1.3
   * - Run records
     - "R60 to R62: osb_lp", and "R63 and R64: release 1.4"
   * - Integration notes
     - ``doc/integration.rst``, section "Speed grades"

Changes from 1.3
~~~~~~~~~~~~~~~~

- **RTL, by patch.** ``lp/rtl.patch`` puts ``osb_macro_clock_gate`` (ICGx5,
  test enable on ``scan_en``) on each register file's ``rclk`` and ``wclk`` in
  ``osb_sram_1r1w``, enabled by the read enable and by ``write_valid``.
  ``osb_bank`` passes ``scan_en`` down. ``rtl/`` stays at the frozen commit.
- **Probe bench, by patch.** ``lp/tb.patch`` adds the macro clock check
  (``+macro_clocks=1``): each register file's clocks pulse on exactly the
  cycles with the port's enable or ``scan_en`` high. ``make
  osb_lp_probes_bad`` runs it on three broken copies, and each fails.
- **Tree stage.** Under the setting ``macro_gates`` the tree stage takes each
  register file's two gates off ``core_clk``, places them where the branch's
  BUFx12 stood, aims the branch at their clock pins and holds them
  ``dont_touch``. Without it the stage builds releases 1.1 to 1.3 as before,
  which run R62 showed byte for byte on all three.
- **Level.** ``flow/osb_lp.tcl`` holds ``osb_lp``'s settings by stage: no DC
  clock gate, the outline sized for 48.6% (48.50% in the frozen core), pins
  from release 1.2's LEF, the 1.2 GHz grade's repair margins (20 ps and
  12 ps), the macro gates and a ``macro_enable`` path class.
- **Reports.** The own clock report gives the register files' clock-pin slew
  at SS, TT and FF and fails over sign-off's 60 ps at TT or the Liberty's
  227 ps. ``make power_groups`` splits the power by group on the workload
  and at idle, from a simulation of the routed netlist, and holds its logic
  part to sign-off's within 0.3 mW. Both have bad cases, and both run on
  every level in ``make signoff``.
- **Sign-off.** ``signoff/osb_lp.toml`` includes the locked
  ``signoff/osb_lp.limits.toml`` (``power_mw`` at most 76.0), has release
  1.2's modes, crossings, macros, inserted scan ports and power workload,
  the probe bench with the clock check, the ``ir_drop_pct`` goal of 1.5, a
  ``[frozen]`` table against release 1.2's final database for ports, pins,
  pin order and outline, and holds its LEF equal to ``views/osb.lef.gz``.
  ``make signoff`` now builds every layout first and then signs off two
  chains side by side under ``make -j2``.
- **CI** also runs the design and bench checks on ``osb_lp``'s copy, its flow
  through placement with the floorplan and scan check, its placed
  equivalence and its early sign-off.

Power by group
~~~~~~~~~~~~~~

From the own power report at the typical corner, release 1.2 on R58's
layout and ``osb_lp`` on R61's (which R63 rebuilt byte for byte). Each row is
internal, switching and leakage together. The limits add 3.5 mW per register
file in both, on the workload and at idle alike.

==========================================  ==========  ==========  ==========  ==========
Group                                       1.2 work    1.2 idle    lp work     lp idle
==========================================  ==========  ==========  ==========  ==========
Register files, ``rclk`` and ``wclk`` pins  47.35 mW    47.35 mW    27.30 mW    0.00 mW
Register files, other pins and leakage      1.19 mW     1.03 mW     1.19 mW     1.03 mW
Clock tree, trunk                           0.71 mW     0.71 mW     0.67 mW     0.67 mW
Clock tree, under the clock gates           1.06 mW     0.00 mW     1.18 mW     0.00 mW
Clock tree, macro branch and macro gates    0.35 mW     0.35 mW     0.27 mW     0.13 mW
Clock gates of the register groups          0.24 mW     0.06 mW     0.20 mW     0.05 mW
Registers                                   4.79 mW     0.57 mW     5.00 mW     0.58 mW
Buffers and inverters outside the tree      6.17 mW     0.01 mW     6.43 mW     0.02 mW
Other logic                                 2.21 mW     0.01 mW     2.33 mW     0.02 mW
Limits' figure, 8 x 3.5 mW                  28.00 mW    28.00 mW    28.00 mW    28.00 mW
Total                                       92.07 mW    78.10 mW    72.57 mW    30.49 mW
Sign-off on the workload                    92.14 mW                72.62 mW
==========================================  ==========  ==========  ==========  ==========

The logic part (the total less the register files) read 15.53 mW against
sign-off's 15.61 on release 1.2 and 16.08 against 16.15 on ``osb_lp``, each
component within 0.05 mW. Only 467 of the 7,028 registers are clocked on every
cycle in both.

Figures of osb_lp
~~~~~~~~~~~~~~~~~

Sign-off of R63 gives timing, power and IR; the own reports give the clock,
cell and path-class figures. Hold at the clock-pin range is from ``make
osb_lp_clock_pins`` on R61's layout in the work tree.

==========================================  ========================  ========================
Figure                                      Release 1.2 (R49)         ``osb_lp`` (R63)
==========================================  ========================  ========================
Power on the workload (typical corner)      92.1 mW                   72.6 mW
Leakage in that power                       1.06 mW                   1.08 mW
Setup at SS / TT / FF, func                 +38.5 / +153.1 / +214.9   +44.8 / +154.1 / +211.3
Hold func and shift, SS / TT / FF           +28.1 / +18.3 / +9.3 ps   +31.0 / +18.3 / +9.2 ps
Hold at the range's ends, FF / SS (worst)   +9.1 / +15.3 ps           +10.0 / +28.0 ps
Static drop VDD / VSS, sign-off             6.32 / 7.08 mV            5.71 / 5.96 mV
core_clk insertion mean at SS / FF          257.7 / 147.1 ps          305.1 / 173.6 ps
core_clk skew at SS / FF                    36.6 / 24.8 ps            29.1 / 23.0 ps
Register files ahead at SS                  43.7 to 53.4 ps           57.9 to 68.8 ps
Macro clock pin slew at TT / SS             not measured              34.7 to 36.5 / 51.9 to 54.1 ps
Placed cells, SLVT share                    46,709, 2.74%             47,522, 5.12%
Utilization at the floorplan / final        48.0% / 53.7%             48.50% / 54.3%
Scan flops, chain lengths                   7,020, 874 to 892         7,020, 877 to 878
==========================================  ========================  ========================

Setup by path class at SS in func, from the own path-class report, with the
port's driver on the clock pins:

================  =========================  ==========================
Class             Release 1.2                ``osb_lp``
================  =========================  ==========================
wb_in             +38.3 ps                   +40.9 ps
residency         +32.8 ps                   +50.0 ps
macro_enable      (no gates)                 +68.3 ps
bf16              +83.5 ps                   +81.6 ps
fill_in           +63.3 ps                   +90.2 ps
crossbar          +117.1 ps                  +90.4 ps
other             +53.5 ps                   +93.7 ps
dop_in            +70.1 ps                   +103.9 ps
op_out            +112.0 ps                  +106.2 ps
wb_out            +79.1 ps                   +115.9 ps
macro_in          +100.1 ps                  +123.8 ps
fill_out          +57.4 ps                   +142.4 ps
scan_in           +187.4 ps                  +169.8 ps
dop_out           +210.6 ps                  +217.7 ps
acc_in            +137.4 ps                  +237.3 ps
scan_out          +228.0 ps                  +239.7 ps
ring_crossing     +316.4 ps                  +354.5 ps
macro_out         +582.5 ps                  +586.0 ps
reset             +748.8 ps                  +749.1 ps
================  =========================  ==========================

Views
~~~~~

``views/osb_lp`` holds ``osb_lp``'s timing views and constraints, and its LEF
is release 1.2's ``views/osb.lef.gz``. ``make osb_lp_layout`` on a clean
checkout builds these files, and R63's ``rebuilt`` check found every
committed file equal to the built one.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - File
     - Contents
     - SHA-256
   * - ``views/osb.lef.gz``
     - Abstract, shared with release 1.2 and the 1.2 GHz grade
     - ``07733268c194dbc625859a9e8e61254891bf646df654b57d1aec5ae52fe9118e``
   * - ``views/osb_lp/osb_slow.lib.gz``
     - Timing view at SS, 0.63 V, 100 C
     - ``31198c3936b7265c728454751fef493ba14a44b07cc50c1f2b12bf1afbc7d295``
   * - ``views/osb_lp/osb_typical.lib.gz``
     - Timing view at TT, 0.70 V, 25 C
     - ``2b5249a81459bf766f7c32cd31b98c5731b969cbbf802feba53ecedfac1ec2e4``
   * - ``views/osb_lp/osb_fast.lib.gz``
     - Timing view at FF, 0.77 V, 0 C
     - ``440217529ddf2665813372fd7028bbd5841e889c5ee18c5fca60991acf3c3d5e``
   * - ``views/osb_lp/osb_func.sdc.gz``
     - Constraints, functional mode, at 909 ps
     - ``03ae314f5c0c71f1977a89b1663b9f4fa8cc0e176af315b3b91e10df17e5fc42``
   * - ``views/osb_lp/osb_shift.sdc.gz``
     - Constraints, scan shift
     - ``9b27dd8a42e6dfdfd8eb14e01104f881c34c8a361dfa7c24ff41ecff78be7f8b``
   * - ``views/osb_lp/MANIFEST.sha256``
     - Checksums of the GDS, netlist and SPEF
     - ``648917065b99d4066685d1fc911e8685b509f2215708624d173e877a3e0bb049``

Limitations
~~~~~~~~~~~

- Power and drop are estimates: the register file's Liberty and the limits'
  fixed 3.5 mW a macro, which is 28 of the 30.5 mW at idle.
- ``osb_lp``'s ``core_clk`` insertion is 47 ps longer than release 1.2's,
  so the partition balances to ``osb_lp``'s own views.
- No downsizing for power after routing was run.
- The port bench passes a stuck-off write gate in the four-state simulator;
  sign-off's two-state run and the probe check fail it.
- Release 1.3's limitations stand for the 1.2 GHz grade, and release 1.2's
  for the block.

Release 1.3
-----------

Release 1.3 adds a second speed grade to release 1.2. A faster part of the
GPU runs its sub-partitions at 1.2 GHz, and its partition places the block in
release 1.2's slot, so the grade keeps release 1.2's outline, pins and LEF.
The grade ``osb_1200`` is release 1.2's function laid out afresh at a core
period of 833 ps (*Specification*, section "Speed grade: 1.2 GHz"). Release
1.2 stays the 1.1 GHz grade, unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - RTL
     - Release 1.2's: the frozen RTL (05f4f02) with ``eco/rtl.patch``, on a
       copy that make patches
   * - 1.1 GHz grade (``osb_eco1``)
     - Release 1.2: layout and views of fc08802, in ``views/``
   * - 1.2 GHz grade (``osb_1200``)
     - Layout, flow scripts and views of commit 4905df6; Liberty, constraints
       and manifest in ``views/osb_1200``, LEF shared with release 1.2
   * - Sign-off
     - Run R58, ``make signoff`` on a clean checkout of 4905df6: SIGNOFF PASS
       for ``osb`` (release 1.1), ``osb_eco1`` (release 1.2) and ``osb_1200``;
       own checks pass on the three layouts and their bad cases fail
   * - Release bars
     - Run R59, ``signoff run signoff/osb_1200.toml --release`` on R58's build
       with R58's record (commit dde7d6c): SIGNOFF PASS (31 passed, lock 3 of
       3, record 18 of 18); at the release bars the mutants score 100% and 90%
       (control), with mutants 101 and 106 surviving as in release 1.2
   * - Run records
     - "R51 to R57: the 1.2 GHz grade", and "R58 and R59: release 1.3"
   * - Integration notes
     - ``doc/integration.rst``, section "Speed grades"

Changes from 1.2
~~~~~~~~~~~~~~~~

- **Flow.** The constraints read the core period from ``core_period``, with
  release 1.1's 909 ps as its default, and each stage reads a grade's
  settings file when one is named. A stage takes a grade's value only where
  the grade names one. Release 1.1 rebuilt with these scripts gave the same
  databases and views byte for byte (R52), and R58's ``[[rebuilt]]`` checks
  of ``views/1.1`` and ``views/`` and ECO 1's ``[frozen]`` table passed.
- **The grade's layout** (``flow/osb_1200.tcl``,
  ``constraints/osb_1200.sdc``). It starts from release 1.2's synthesized
  netlist and copies its pins from release 1.2's LEF. Its outline is sized
  for 48.2% and comes out as release 1.1's, which the frozen core holds at
  48.16%. After the tree, each writeback queue entry's clock gate and its 527
  registers are clocked about 22 ps later. Repair takes no RVT or DC clock
  gate, and repairs setup to 20 ps after the tree and 12 ps on the global
  route.
- **Sign-off.** ``signoff/osb_1200.toml`` includes the grade's locked limits,
  has release 1.2's modes, crossings, macros, inserted scan ports and probe
  bench, runs the power workload at 833 ps, keeps the block's 1.5% goal on
  ``ir_drop_pct``, holds ports, pins, pin order and outline to release 1.2's
  final database in ``[frozen]``, and holds the grade's LEF equal to
  ``views/osb.lef.gz``.
- **CI** runs the grade's flow through placement with the floorplan and scan
  check, its equivalence check and its early sign-off.

Figures of the two grades
~~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are from run R58. Sign-off gives timing, power and IR, and the
own reports give the clock, cell and path-class figures. Hold at the
clock-pin range is from ``make clock_pins`` on release 1.2's layout (release
notes 1.2) and from ``make osb_1200_clock_pins`` on R57's layout in the work
tree, which R58 rebuilt byte for byte.

==========================================  ========================  ========================
Figure                                      1.1 GHz (release 1.2)     1.2 GHz (``osb_1200``)
==========================================  ========================  ========================
Core period                                 909 ps                    833 ps
Setup at SS / TT / FF, func                 +38.5 / +153.1 / +214.9   +19.5 / +112.1 / +160.2
Hold func and shift, SS / TT / FF           +28.1 / +18.3 / +9.3 ps   +25.9 / +18.1 / +9.6 ps
Hold at the range's ends, FF / SS (worst)   +9.1 / +15.3 ps           +10.2 / +18.8 ps
Static drop VDD / VSS, sign-off             6.32 / 7.08 mV            7.59 / 7.90 mV
Power on the workload (typical corner)      92.1 mW                   100.4 mW
Leakage in that power                       1.06 mW                   1.10 mW
core_clk insertion mean at SS / FF          257.7 / 147.1 ps          270.6 / 154.7 ps
core_clk skew at SS / FF                    36.6 / 24.8 ps            49.0 / 28.7 ps
Register files ahead at SS                  43.7 to 53.4 ps           57.5 to 66.5 ps
Logic cells, SLVT share                     46,664, 2.74%             47,315, 8.68%
Utilization at the floorplan / final        48.0% / 53.7%             48.16% / 54.0%
Scan flops, chain lengths                   7,020, 874 to 892         7,020, 877 to 878
==========================================  ========================  ========================

Setup by path class at SS in func, from the own path-class report. Each
class's slack is its worst path's, with the port's driver on the clock pins.

================  =========================  ==========================
Class             1.1 GHz (release 1.2)      1.2 GHz (``osb_1200``)
================  =========================  ==========================
wb_in             +38.3 ps                   +15.5 ps
residency         +32.8 ps                   +22.8 ps
dop_in            +70.1 ps                   +25.9 ps
fill_in           +63.3 ps                   +46.7 ps
bf16              +83.5 ps                   +61.6 ps
crossbar          +117.1 ps                  +69.1 ps
macro_in          +100.1 ps                  +70.2 ps
wb_out            +79.1 ps                   +74.0 ps
op_out            +112.0 ps                  +74.0 ps
other             +53.5 ps                   +84.8 ps
scan_in           +187.4 ps                  +99.9 ps
fill_out          +57.4 ps                   +151.5 ps
acc_in            +137.4 ps                  +163.8 ps
dop_out           +210.6 ps                  +165.4 ps
scan_out          +228.0 ps                  +170.8 ps
ring_crossing     +316.4 ps                  +292.8 ps
macro_out         +582.5 ps                  +509.8 ps
reset             +748.8 ps                  +673.9 ps
================  =========================  ==========================

Views
~~~~~

``views/osb_1200`` holds the grade's timing views and constraints, and its
LEF is release 1.2's ``views/osb.lef.gz``. ``make osb_1200_layout`` on a clean
checkout of 4905df6 builds these files, and R58's ``rebuilt`` check found
every committed file equal to the built one.

.. list-table::
   :header-rows: 1
   :widths: 30 26 44

   * - File
     - Contents
     - SHA-256
   * - ``views/osb.lef.gz``
     - Abstract, shared with release 1.2
     - ``07733268c194dbc625859a9e8e61254891bf646df654b57d1aec5ae52fe9118e``
   * - ``views/osb_1200/osb_slow.lib.gz``
     - Timing view at SS, 0.63 V, 100 C
     - ``94fec278f495916cf5964f31bc962a3acc24654543e421a0097085debb513c28``
   * - ``views/osb_1200/osb_typical.lib.gz``
     - Timing view at TT, 0.70 V, 25 C
     - ``dcf90561797778c492fdd87f1cf56ae2b0085ddeff20dbf6a53464e1ade1dcfa``
   * - ``views/osb_1200/osb_fast.lib.gz``
     - Timing view at FF, 0.77 V, 0 C
     - ``a8c2e4cd8483a6176c94304055b5d953ab777a97341b596c3f300ec81d0d8fec``
   * - ``views/osb_1200/osb_func.sdc.gz``
     - Constraints, functional mode, at 833 ps
     - ``690f864bd192e7180f55ce28e355e6cd83142b85d3e5effcb2aedaa62f16efe7``
   * - ``views/osb_1200/osb_shift.sdc.gz``
     - Constraints, scan shift
     - ``6b281518f6290cc1249dd5bcc56836e5cecf3427aa7a56f94119a4b3bf21c681``
   * - ``views/osb_1200/MANIFEST.sha256``
     - Checksums of the three files below
     - ``3ab87a4730d34e369847a88c2fd449198c8cecccbdf4c0ce1cf0d873253c6a0d``
   * - ``osb.gds`` (not committed)
     - Layout, cells merged, register files as empty cells
     - ``0b16eaac2b7694d5dc034775c6b06d48561b9c6e15e2974c349c09e245a09ee7``
   * - ``osb.v`` (not committed)
     - Routed netlist with the scan chains
     - ``3d93348be7f934565d6522d071c5b215d8803ef2a47e91e2547741c22c46b681``
   * - ``osb.spef`` (not committed)
     - Parasitics, for every corner
     - ``6246544ad94eed35e9b6d11640d52f05f6f0d86f9bd63e422c8cc770bb1c5e90``

Known limitations
~~~~~~~~~~~~~~~~~

Each was measured in the run named, and those of releases 1.1 and 1.2 stand.

- Sign-off's ``rtl`` check notes on every layout that 10 of its 23,354
  compare points (``u_residency.held``) rest on 20,000 random cycles, not on
  a proof. The equivalence checker's proof of the routed netlist against the
  patched RTL covers them on release 1.2 and on the grade, and proved both
  equal in R58.
- The grade's thinnest setup is +19.5 ps at SS on ``wb_ready`` into the
  writeback queue entries, and its thinnest hold +9.6 ps at FF. Flat timing
  in a parent was not run.
- The grade clocks the writeback queue entries about 22 ps after the tree.
  Its core_clk skew at SS is 49.0 ps, and its insertion differs from release
  1.2's, so a partition that holds both grades balances each to its own
  views.
- The grade's outline is sized for 48.2% of the frozen core, not 48%:
  release 1.2's synthesized netlist is 0.5% larger than release 1.1's, and at
  48% it asks for the next die height (run R51). A synthesis of the patched
  copy at 833 ps was 1.0% larger still and was not used.
- The routing over the register files stays at its limit: the global route's
  tightest area is over ``g_bank[0]`` at 121% of what detailed routing can
  fill (R57), against 120% over ``g_bank[5]`` in release 1.1. No density
  change or blockage was needed.
- The grade's power and drop rest on the register file's Liberty and the
  3.82 mW per macro of its limits, so they are estimates.
- The clock-pin range was timed on R57's layout in the work tree's build,
  which R58 rebuilt byte for byte, not in R58 itself.
- The equivalence check's bad case on the grade, a netlist with one AND gate
  made an OR, ended undecided after 28 minutes (R58), where on releases 1.1
  and 1.2 the checker showed the difference. The check fails on it, as it
  must, but on the grade it did not locate the fault.

Release 1.2
-----------

Release 1.2 adds the head-stall report to release 1.1: ``STATUS`` bit 7
``HEAD_STALL`` and the ``STALL_LIMIT`` register at address 6 (*Interface*,
sections "Registers" and "Head stall"). A breach that the block can't see,
such as a fill that never comes, used to leave the head operation waiting with
no ``STATUS`` bit set, and with 528 copies in a GPU such a hang could only be
found by reading every copy. The change was made as a functional ECO on
release 1.1's routed database (*Specification*, section "Head-stall report"),
so every start cell keeps its place and the pins, outline and clock tree are
unchanged. Software written for 1.1 runs unchanged: ``CONTROL`` is as before,
and address 6 answered BAD_ADDRESS in 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - RTL
     - Release 1.1's RTL (05f4f02), frozen, with ``eco/rtl.patch`` applied to a
       copy by make
   * - Layout, flow scripts and views
     - Commit fc08802: release 1.1's layout rebuilt by make, then
       ``flow/eco1.tcl`` and the block's closure, final and view stages
   * - Sign-off
     - Run R49, ``make signoff`` on a clean checkout of fc08802: SIGNOFF PASS (28 passed) for
       ``osb`` (release 1.1) and SIGNOFF PASS (29 passed, with ``[frozen]`` and the five goals of the ECO) for ``osb_eco1``; own checks pass on
       both layouts and their bad cases fail
   * - Release bars
     - Run R50, ``signoff run signoff/osb_eco1.toml --release`` on R49's build
       with R49's record (commit a3b2dcc): SIGNOFF PASS (31 passed, lock 3 of 3, record 18 of 18); at the release bars the mutants score 100% and 90% (control), with mutants 101 and 106 surviving as in release 1.1
   * - Run records
     - "R44 to R48: ECO 1, the head-stall report", and "R49 and R50: release
       1.2"
   * - Integration notes
     - ``doc/integration.rst``

Changes from 1.1
~~~~~~~~~~~~~~~~

- **Function** (``eco/rtl.patch``). ``osb_regs`` gains the 20-bit wait
  counter behind its own clock gate, ``HEAD_STALL`` and ``STALL_LIMIT``. The
  counter reads the residency table's ``l_hits_valid`` register, which the
  patch brings out of ``osb_residency``. Bit 7 of the ring write data is now
  read, so synthesis keeps ``request_wdata[7]``.
- **Tests** (``eco/tb.patch``). The model and the bench gain the bit and the
  register, and five head-stall tests run in five of the twelve runs
  (*Verification*, section "Head-stall tests"). Address 6 is checked as a
  register and 7 to 15 as BAD_ADDRESS. No other check of the locked bench was
  removed or loosened.
- **Layout** (``flow/eco1.tcl``, ``scripts/eco_patch.py``). 236 cells
  added, 66 removed, none moved, 525 nets rerouted (sign-off's
  ``[frozen]`` figures of R49). The change itself is 231 cells: 27 registers
  and clock gates and 204 cells in the cones of the new registers, of seven
  changed register inputs (read data bits 0 to 3 and 7, and both response
  status bits) and of the held count, which the ECO takes from the new
  netlist so that sign-off's equivalence check can decide it (run records,
  "R44 to R48", section "R47"). One more cell came from the setup repair of the
  new cells and four delay cells from the closure stage. The new counter's
  clock gate is an ``ICGx4`` hung where the nearest clock gate hangs, and the
  other new registers take the leaf of the nearest flop.
- **Scan**. The 25 new ``core_clk`` flops went into chains 4, 5 and 6 and
  ``request_wdata[7]`` into chain 6's ring segment between its lockup
  latches. The chains hold 874 to 892 flops (874 to 875 in 1.1), 7,020 in all.
- **Views**. ``views/`` holds release 1.2's views, and ``views/1.1`` keeps
  release 1.1's, which ``signoff/osb.toml`` still holds to its build.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Both columns are from run R49, ``make signoff`` on a clean checkout of
fc08802, which signed off release 1.1's layout (``osb``, equal to R42's) and
the ECO's (``osb_eco1``). Hold at the clock-pin range is from ``make
clock_pins`` on R42 and on the ECO's layout in the work tree's build, which
R49 rebuilt byte for byte. Clock figures are from the own clock report.

==========================================  =======================  =======================
Figure                                      1.1                      1.2
==========================================  =======================  =======================
Setup at SS / TT / FF, func                 +37.7 / +152.5 / +214.9  +38.5 / +153.1 / +214.9
Hold func and shift, SS / TT / FF           +27.9 / +18.4 / +9.3 ps  +28.1 / +18.3 / +9.3 ps
Hold at the range's ends, FF / SS (worst)   +8.9 / +14.8 ps          +9.1 / +15.3 ps
Static drop VDD / VSS, sign-off             6.33 / 7.09 mV           6.32 / 7.08 mV
core_clk insertion mean at SS / FF          257.5 / 147.0 ps         257.7 / 147.1 ps
core_clk skew at SS / FF                    36.6 / 22.8 ps           36.6 / 24.8 ps
Register files ahead at SS                  43.5 to 53.2 ps          43.7 to 53.4 ps
Power on the workload (typical corner)      92.1 mW                    92.1 mW
Logic cells, SLVT share                     46,494, 2.68%            46,664, 2.74%
Scan flops, chain lengths                   6,994, 874 to 875        7,020, 874 to 892
==========================================  =======================  =======================

Placed cells rose from 46,539 to 46,709 (R49, ``placed_cells``). The logic
cells and the SLVT share are from the own cell report.

Views
~~~~~

The LEF is unchanged from release 1.1: the ECO moved no pin and added no
obstruction. The timing views change with the new registers, and the
hand-off constraints take a new reference register for the port budgets,
the one nearest the tree's mean arrival. ``make views`` on a clean checkout
of fc08802 builds these files, and R49's ``rebuilt`` check found every
committed file equal to the built one.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Contents
     - SHA-256
   * - ``osb.lef.gz``
     - Abstract: pins, M1 to M8 blocked, M9 supply pins (unchanged)
     - ``07733268c194dbc625859a9e8e61254891bf646df654b57d1aec5ae52fe9118e``
   * - ``osb_slow.lib.gz``
     - Timing view at SS, 0.63 V, 100 C
     - ``e229c136f08f1b088e7157d66f51a457140d045818634222f0b23fa342c3c574``
   * - ``osb_typical.lib.gz``
     - Timing view at TT, 0.70 V, 25 C
     - ``12b4a95c24b1a08cde815eed89841c8344c3703b02602eef28a652a1adf0742a``
   * - ``osb_fast.lib.gz``
     - Timing view at FF, 0.77 V, 0 C
     - ``2d844ec9451e65f29a7a430d167744108914d5da00961ea55e34ba8c0a5d695f``
   * - ``osb_func.sdc.gz``
     - Constraints, functional mode
     - ``e748594fdadf81d0aaace03614dca149ab06a8cc0c0bb6e7d1e11b49b752a308``
   * - ``osb_shift.sdc.gz``
     - Constraints, scan shift
     - ``92e0bbbca24e669c813a9734c8096ae839a57fa33414f291dcae8712aa828c80``
   * - ``MANIFEST.sha256``
     - Checksums of the three views below
     - ``8721f6efb60aa131b086d21eff784622181858b61e5e14f8c31472cee489a14b``
   * - ``osb.gds`` (not committed)
     - Layout, cells merged, register files as empty cells
     - ``934f44092cebfa53ee0ba5ca85d6999fa981254dbfc4afcc6dfeeebda61aae92``
   * - ``osb.v`` (not committed)
     - Routed netlist with the scan chains
     - ``8c4c06409e083b007641495aa9e830d79dd605d50cd1c7946fdc0c5a27ce1d38``
   * - ``osb.spef`` (not committed)
     - Parasitics from ASAP7's one set of extraction rules, for every corner
     - ``253ba24791b1b9aac9a7512a6a9127c05b5ef2d8918f8916d27d9ba6c83129bc``

Known limitations
~~~~~~~~~~~~~~~~~

Each was measured in the run named, and those of release 1.1 stand.

- The wait counter's stop at its maximum is not tested: it needs a wait of
  2^20 cycles, past the bench's watchdog and sign-off's run time, and it is
  the one branch that coverage leaves open on the patched copy (99.5% of
  branches, R49).
- Sign-off allows twelve bench runs, so the head-stall tests run after an
  existing test in five of them, and the runs' names changed on the patched
  copy (*Verification*, section "Head-stall tests").
- The ECO rebuilt the held count from the resynthesized netlist although its
  function did not change, because sign-off's equivalence check left four of
  its bits undecided against 1.1's adder tree (R47). That added 51 cells and
  removed 50 in the residency table's area.
- ``HEAD_STALL`` reports a wait only once the limit has passed, and a wait
  that ends before the software reads ``STATUS`` still leaves it set. The
  block keeps no record of which operation waited or for how long.
- The clock-pin range was timed on the ECO's layout in the work tree's build,
  which R49 rebuilt byte for byte (``rebuilt`` 7 of 7), not in R49 itself.

Release 1.1
-----------

Release 1.1 keeps the RTL of release 1.0 (05f4f02) and its targets, and changes
the layout in three places: each register file is fed from M8 by M7 straps of
its own, hold is closed to at least 6 ps at every corner and at both ends of the
clock-pin range, and the ``scan_en`` port buffer keeps the size that the clock
tree stage gives it. The block now takes at most 1.5% of the static drop on
each rail and leaves the other 1.5% to the partition (*Specification*, section
"Power grid").

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - RTL
     - Frozen at commit 05f4f02, as in release 1.0
   * - Layout, flow scripts and views
     - Commit fd6eb12
   * - Sign-off
     - Run R42, ``make signoff`` on a clean checkout of fd6eb12: SIGNOFF PASS (28 passed), with the goal of 1.5% on ``ir_drop_pct``; own checks pass and their bad cases fail
   * - Release bars
     - Run R43, ``signoff run signoff/osb.toml --release`` on R42's build with R42's record: SIGNOFF PASS (30 passed, record 18 of 18)
   * - Run records
     - "R37 to R41: the register files' supply, hold at the clock-pin range, the scan_en root", and "R42 and R43: release 1.1"
   * - Integration notes
     - ``doc/integration.rst``

Changes from 1.0
~~~~~~~~~~~~~~~~

- **M7 straps over the register files** (7e68287). Each macro draws 13.7 mA
  per rail, and in 1.0 that current ran up to 10 um along 0.288 um M6 straps
  to the nearest M7 strap: M6 took 7.8 of the 17.7 mV at the worst macro.
  Two pairs of 0.544 um M7 straps over each macro now join it to M8. They
  take about a quarter of M7 over the macros and none over the cells.
- **scan_en port buffer held** (8a227c0). The hold stage released every input
  port buffer after its repair, the scan_en root among them, and the repair at
  global route then sized it back to BUFx2. It stays BUFx12 now.
- **Hold on the ring crossing** (820cde9). The shift hold stage repairs the
  paths between ``core_clk`` and ``ring_clk`` to 8 ps more than the rest, for
  the end of the clock-pin range where a slow ``ring_clk`` edge meets a fast
  ``core_clk`` edge.
- **Hold floor on the routed layout** (b670f1f). The ECO counts hold under
  10 ps as a miss and puts one delay cell at each such endpoint, and the hold
  stage repairs the ``scan_in`` inputs 16 ps early, as it did ``acc_`` and
  ``ring_in_``.
- **Reroute rounds** (200fced). The route stage mends up to 60 violations
  left by the detailed route, where it took 20.
- **Goal and trace of the drop** (2f90716). ``signoff/osb.toml`` holds
  ``ir_drop_pct`` to 1.5, and ``make ir_layers``, part of ``make signoff``,
  traces sign-off's drop per layer to the worst macro and cell.

Figures before and after
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is run R35 and release 1.1 run R42, both ``make signoff`` on a
clean checkout. Hold at the clock-pin range is from ``make clock_pins`` on
R34 (the layout of R35) and on R42.

==========================================  =======================  =======================
Figure                                      1.0                      1.1
==========================================  =======================  =======================
Static drop VDD, sign-off                   17.7 mV (2.53%)          6.3 mV (0.90%)
Static drop VSS, sign-off                   17.4 mV (2.49%)          7.1 mV (1.01%)
Worst macro / worst cell, VDD               17.7 / 8.9 mV            6.3 / 6.3 mV
Worst macro / worst cell, VSS               17.4 / 9.2 mV            7.1 / 6.8 mV
Setup at SS, func                           +44.9 ps                 +37.7 ps
Hold func, SS / TT / FF                     +26.5 / +15.2 / +8.6 ps  +27.9 / +18.4 / +9.3 ps
Hold shift, SS / TT / FF                    +25.1 / +15.2 / +8.2 ps  +27.9 / +18.4 / +9.3 ps
Hold at the range's ends, FF / SS (worst)   +2.4 / +9.0 ps           +8.9 / +14.8 ps
core_clk insertion mean at SS / FF          299.9 / 170.5 ps         257.5 / 147.0 ps
core_clk skew at SS                         20.2 ps                  36.6 ps
Overflow after global route                 0                        0
First routes short of tracks                5,113                    5,346
Power on the workload (typical corner)      92.7 mW                  92.1 mW
scan_en port buffer, slew on its net at SS  BUFx2, 240.1 ps          BUFx12, 53.2 ps
Placed cells, cell area with macros         47,176, 8,846 um2        46,539, 8,788 um2
==========================================  =======================  =======================

Views
~~~~~

The LEF is unchanged: the new straps lie inside the blocked M1 to M8 of the
abstract, and the pins did not move.

``make views`` on a clean checkout of fd6eb12 builds these files, and R42's
``rebuilt`` check found every committed file equal to the built one. The GDS,
the netlist and the SPEF are rebuilt by ``make handoff``, and
``MANIFEST.sha256`` holds their checksums. Since release 1.2 these files are
kept in ``views/1.1``.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Contents
     - SHA-256
   * - ``osb.lef.gz``
     - Abstract: pins, M1 to M8 blocked, M9 supply pins (unchanged)
     - ``07733268c194dbc625859a9e8e61254891bf646df654b57d1aec5ae52fe9118e``
   * - ``osb_slow.lib.gz``
     - Timing view at SS, 0.63 V, 100 C
     - ``f837b31e6b90ccb2cd8be880f79141e357efcf08f0f7bb1a3f8733d639c5eded``
   * - ``osb_typical.lib.gz``
     - Timing view at TT, 0.70 V, 25 C
     - ``c16a51e6dcacb9cf34feff1243865de498bbec1cd90a2c7c969db7aabbd9daf2``
   * - ``osb_fast.lib.gz``
     - Timing view at FF, 0.77 V, 0 C
     - ``a5c3fbb9d0af3459d7e23658d68e46b341c688494decacd27dfcf6f835867511``
   * - ``osb_func.sdc.gz``
     - Constraints, functional mode
     - ``79c5c8d2b95b403b5ea8c2c910e8fe5e4b949b15f15f3ed7c2d56174e94719aa``
   * - ``osb_shift.sdc.gz``
     - Constraints, scan shift
     - ``bf3afbeec37e2191b98f03f66e76a3824c104decf848662c1e49a964dbdf69ad``
   * - ``MANIFEST.sha256``
     - Checksums of the three views below
     - ``46e64f45f8b32792827fac151db389edff3f7e5ac3ba1f64f24e164bb0e9fdf3``
   * - ``osb.gds`` (not committed)
     - Layout, cells merged, register files as empty cells
     - ``bf76cfbba87baa327bc76811f0597550d27eea3eb71b11e1f027340cf3fc50ed``
   * - ``osb.v`` (not committed)
     - Routed netlist with the scan chains
     - ``6d48393b4ea1d0dc514799ed09c538f4b54d2ffcd5ccbc05d7a5ff5d8f8c420a``
   * - ``osb.spef`` (not committed)
     - Parasitics from ASAP7's one set of extraction rules, for every corner
     - ``7dbed867070048f837221b3389734bd0eb0ccc174d51162d1db379d9a6564f3b``

Known limitations
~~~~~~~~~~~~~~~~~

Each was measured in the run named.

- The thinnest hold is +9.3 ps at FF in both modes (R42), and +8.9 ps on the
  ring crossing at the end of the clock-pin range (``make clock_pins`` on
  R42). The block keeps 6 ps for flat timing in its parent; no flat run in a
  parent was made.
- The core_clk tree is 42 ps shorter at SS than in 1.0 with the same tree
  stage, because the tree builder chose two levels fewer on this placement.
  Skew at SS rose to 36.6 ps, and the register files come 43.5 to 53.2 ps
  ahead of the registers at SS (R42), inside the clock report's 40 to 80 ps
  but below the specification's 60 ps. A later layout can bring the longer
  tree back.
- The router's tightest area is over ``g_bank[5]`` at 120% of what detailed
  routing can fill. With another placement (R40) the route left 23
  violations there that one reroute round closed; the router named the
  supply straps over the banks among the causes.
- The register file has typical timing views only, so paths through it are
  estimates at SS and FF. Sign-off counts 76.5 mW in the eight macros: their
  Liberty's 48.5 mW plus the configuration's 3.5 mW each, so power and the
  static drop are overstated by that much (R42).
- The Liberty views are up to 27 ps pessimistic in hold on the ``fill_``,
  ``ring_in_``, ``ring_id`` and ``wb_ready`` inputs against the netlist and
  SPEF (view check of R42), and carry no power data. One SPEF serves every
  corner.
- ``scan_en`` transitions are not timed in either mode, and there is no
  capture mode. The tester's window in the Integration notes was measured on
  release 1.0's layout and not again.
- Sign-off's DRC ran on 36 of the die's 176 windows. ASAP7 has no antenna
  rules and no LVS deck, so LVS traced metal and vias to the pins (R42).
- Mutant 101 survives. At the release bars only the port bench counts, and
  mutant 106 survives there too: 90% of the control mutants (R43).
- The block does not enforce the dispatch contract.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``osb`` to the SM partition: a flat
ASAP7 hard macro of 159.57 x 106.38 um that meets 1.1 GHz at SS (0.63 V,
100 C), with eight register-file macros, placed 528 times on the die.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - State
   * - RTL
     - Frozen at commit 05f4f02
   * - Layout, flow scripts and views
     - Commit 438da41
   * - Sign-off
     - Run R35, ``make signoff`` on a clean checkout of 438da41: SIGNOFF PASS (29 passed), own checks pass and their bad cases fail
   * - Release bars
     - Run R36, ``signoff run signoff/osb.toml --release`` on R35's build with R35's record: SIGNOFF PASS (30 passed, record 18 of 18)
   * - Integration notes
     - ``doc/integration.rst``

Views
~~~~~

The views are in ``views/``, as ``make views`` writes them from the routed
layout. The GDS, the netlist and the SPEF are not committed: ``make
handoff`` rebuilds them from a checkout of 438da41 in ``build/osb/handoff``,
and ``views/MANIFEST.sha256`` holds their checksums (``sha256sum -c`` in that
folder). Sign-off's ``rebuilt`` check holds every file in ``views/`` equal to
the one just built.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Contents
     - SHA-256
   * - ``osb.lef.gz``
     - Abstract: pins, M1 to M8 blocked, M9 supply pins
     - ``07733268c194dbc625859a9e8e61254891bf646df654b57d1aec5ae52fe9118e``
   * - ``osb_slow.lib.gz``
     - Timing view at SS, 0.63 V, 100 C
     - ``2a5377ef4dbbf6e59c1dcb1681b245770e71ade010d1069c7673913d1bf7bded``
   * - ``osb_typical.lib.gz``
     - Timing view at TT, 0.70 V, 25 C
     - ``cbb893a823e182499a15095d014207e33b58baec9d1611a748f1eef266e9506c``
   * - ``osb_fast.lib.gz``
     - Timing view at FF, 0.77 V, 0 C
     - ``a0873a247d52f7888afa812535c017611c50f1c76de729565ac56ba4522468cf``
   * - ``osb_func.sdc.gz``
     - Constraints, functional mode
     - ``eabd60ddc2b1327c2b3eb4b39d7446dc89c83dd228d9024f34c6d18d5ea0ecc7``
   * - ``osb_shift.sdc.gz``
     - Constraints, scan shift
     - ``56bdd76b1894a0977634435d03d7fd49db39cd34f75fdc3dac2a65ec73a8dc02``
   * - ``MANIFEST.sha256``
     - Checksums of the three views below
     - ``a3d9574b4be124e9566f1e8d433de358f07aebe0b938a08d6333ec9d81064c31``
   * - ``osb.gds`` (not committed)
     - Layout, cells merged, register files as empty cells
     - ``c3486fa34540169aa277b3ecf473392ae50057064656802ea22d43e4900935ba``
   * - ``osb.v`` (not committed)
     - Routed netlist with the scan chains
     - ``172de3700dc356e834e357af1bdde0b49c8d4bba38b751e85c31297347ad0b3a``
   * - ``osb.spef`` (not committed)
     - Parasitics from ASAP7's one set of extraction rules, for every corner
     - ``5b9baaceba2e562809196efee72867fae548460929719b695bc7b9910d6e5edc``

Known limitations
~~~~~~~~~~~~~~~~~

Each was measured in the run named.

- Hold at FF is +8.6 ps in func and +8.2 ps in shift (R34 sign-off
  timing, equal in R35). A block timed flat in its parent has been seen 4
  to 6 ps worse than alone.
- The clock pins are specified for 20 to 60 ps at SS and 10 to 25 ps at FF.
  At 10 ps on ``core_clk`` and 25 ps on ``ring_clk`` at FF in shift, the
  ring crossing keeps 2.4 ps of hold (``make clock_pins`` on R34).
- The register file has typical timing views only, with a derate of 0.90
  and 1.10 on its cells, so paths through it are estimates at SS and FF.
  Sign-off counts 76.6 mW in the eight macros on the workload: their
  Liberty's 48.6 mW plus the 3.5 mW per instance that the configuration
  adds to it, against the 3.5 mW each that the specification assumes. The
  power and the IR drop are overstated by that much.
- The Liberty views are up to 25 ps pessimistic in hold on the ``fill_``,
  ``ring_in_``, ``ring_id`` and ``wb_ready`` inputs against the netlist and
  SPEF (view check of R34), and carry no power data.
- One SPEF serves every corner, since ASAP7 has one set of extraction
  rules.
- The block's own static drop of 2.53% on VDD and 2.49% on VSS leaves the
  partition 0.47% (3.3 mV) on VDD and 0.51% (3.6 mV) on VSS of the 3% that
  the two levels share (R35).
- ``scan_en`` transitions are not timed in either mode, and there is no
  capture mode; the Integration notes give the tester's window.
- Sign-off's DRC ran on 36 of the die's 176 windows. ASAP7 has no antenna
  rules and no LVS deck, so LVS traced metal and vias to the pins (R35).
- Mutant 101 (a reset synchronizer's first stage never reset) survives;
  at the release bars only the port bench counts, 90% of the control
  mutants (R36).
- The block does not enforce the dispatch contract. A sender that breaks it
  can hang the block.
- The clock tree stage sizes the ``scan_en`` port buffer as a BUFx12, but a
  later repair sizes it back to BUFx2; the slew check passes with the
  trunk as placed.
