R60 to R62: osb_lp
==================

``osb_lp`` synthesizes release 1.2's RTL with ``lp/rtl.patch`` (the register files' clocks gated by
their enables) and lays it out afresh at 909 ps with ``make osb_lp_layout``, in
``build/osb/osb_lp``, at eight threads. Timing in the table of runs is the flow's, after routing,
on its own extraction. Sign-off figures are from ``signoff run signoff/osb_lp.toml`` on the run's
build, with its own ``--out``.

R60: the outline at 48.2%
-------------------------

The first run took the 1.2 GHz grade's utilization of 48.2%. Synthesis gave the patched copy
36,931 cells and 7,397.4 um2 with the macros, 55.8 um2 more than release 1.2's netlist, and the
floorplan stage stopped:

.. code-block:: text

   the netlist asks for a 160.38 x 106.92 um die, not the frozen 159.57 x 106.38 um

The sixteen ICGx5 cells account for 5.1 um2. The rest is synthesis spending area on the read
enables, which now end at a gate's enable pin, one gate delay and a gate's setup ahead of the
macro pin. At 48.6% the frozen core holds the netlist at 48.50% (5,709.4 um2 of cells after the
scan swap), within the frozen outline's step.

R61: first layout
-----------------

The tree stage's first try stopped on a name: the branch stages took the read gate's escaped
name (``g_bank[0]...``) as their prefix, the stage search matched it as a glob, and the second
aim of a branch found its old stages still there. The stages now take the branch's name
(``macro_clock_N``), as before. The run then went through to GDS and views:

==============================  ========  ========  ========  ========  ========  ========
Stage                           Place     Repair    Hold      Global    Routed    Final
==============================  ========  ========  ========  ========  ========  ========
Setup at SS (flow), ps          +12.0     +21.4     +19.6     +26.6     +36.0     +36.0
SLVT share                      3.61%     5.47%     5.17%     5.12%     5.12%     5.12%
==============================  ========  ========  ========  ========  ========  ========

The global route had no overflow, and the router ended with 0 violations. The macro branch put one
or two BUFx4 stages ahead of each macro's gates:

.. code-block:: text

   pass 1 register_mean_slow_ps 313.3 target_ps 263.3
   g_bank\[0\].u_bank.u_sram.u_macro MY bare_ps 205.5 stages 2 buffer g_bank\[0\].u_bank.u_sram.u_rgate.u_icg arrival_ps 258.4
   g_bank\[2\].u_bank.u_sram.u_macro MY bare_ps 234.2 stages 1 buffer g_bank\[2\].u_bank.u_sram.u_rgate.u_icg arrival_ps 263.1

Sign-off of R61 in the work tree failed only ``rebuilt`` (``views/osb_lp`` was not yet committed)
and ``record`` (no row yet), with 29 checks passing: power 72.62 mW against the goal of 76.0,
setup +44.8 ps at SS, hold +31.0 / +18.3 / +9.2 ps at SS / TT / FF in both modes, drop 0.82% and
0.85%, router violations 0, DRC 0 beyond 28,280 stock markers, LVS clean, equivalence of the
routed netlist proved. The own checks all passed, and their bad cases failed. The power report
by group (workload, R61):

==========================================  ===============  ===============
Group                                       Release 1.2      ``osb_lp``
==========================================  ===============  ===============
Register files, ``rclk`` and ``wclk`` pins   47.35 mW         27.30 mW
Register files, other pins and leakage       1.19 mW          1.19 mW
Clock tree, trunk                            0.71 mW          0.67 mW
Clock tree, under the clock gates            1.06 mW          1.18 mW
Clock tree, macro branch (with the gates)    0.35 mW          0.27 mW
Clock gates of the register groups           0.24 mW          0.20 mW
Registers                                    4.79 mW          5.00 mW
Buffers and inverters outside the tree       6.17 mW          6.43 mW
Other logic                                  2.21 mW          2.33 mW
Logic part, report / sign-off                15.53 / 15.61    16.08 / 16.15
Total with the limits' 28 mW                 92.07 mW         72.57 mW
==========================================  ===============  ===============

The gating took 20.0 mW off the register files' clock pins, as the plan expected. The logic
part grew by 0.55 mW: the patched netlist has 351 more cells, and the tree builder made the
``core_clk`` tree 7 to 9 levels deep, against 5 to 6 in release 1.1 and 6 to 7 in the 1.2 GHz
grade, with the same settings. Its insertion at SS is 305.1 ps, 47 ps more than release 1.2's,
and its skew 29.1 ps. The register files came 57.9 to 68.8 ps ahead at SS. The paths into the
gates' enables had +68.3 ps at SS, the worst from ``u_read_seq.i_source[0]`` into bank 3's read
gate, whose clock pin is 172.9 ps after the edge, with 56.5 ps of enable setup.

No downsizing for power was tried after routing: the layout was 3.4 mW under the goal, and the
review's power row 19 bounds that lever at about 1 mW.

A second build of the level at eight threads, after ``tools/tools.mk`` changed and the
route stage ran again, gave the same views and manifest byte for byte.

R62: releases 1.1 to 1.3 with the changed tree stage
----------------------------------------------------

The tree stage's addition (setting ``macro_gates``) and the path-class report's extra classes
change shared scripts. Before they were committed, R58's release build was copied to a scratch
folder and ``make gds handoff``, ``make eco1_layout`` and ``make osb_1200_layout`` ran there at
eight threads with the changed scripts. make reran the tree stage of release 1.1 and of the
grade, and both tree databases came out equal to R58's byte for byte, so no later stage ran
again. The final DEF, the six views and the manifest of release 1.1, release 1.2 and the grade
were equal to R58's.

Not run
-------

- Flat timing of the block in a parent.
- The own power report with the router's hand-off SPEF: it reads 0.30 mW more switching than
  sign-off on release 1.2, since that SPEF holds 89.7 pF of wire against sign-off's 82.9 pF, so
  the report extracts again from the final DEF.
