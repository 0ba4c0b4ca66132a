R51 to R57: the 1.2 GHz grade
==============================

The grade lays out release 1.2's synthesized netlist (the patched copy, 36,572 cells) afresh at a
core period of 833 ps with ``make osb_1200_layout``, in ``build/osb/osb_1200`` or in a build folder
of its own, at eight threads. Timing in the table of runs is the flow's, after routing, on its own
extraction. Sign-off figures below are from ``signoff run signoff/osb_1200.toml --only ...`` on
the run's build.

R51: synthesis at 833 ps against the frozen outline
---------------------------------------------------

The patched copy was synthesized by the block's script with ``core_period=833``, and the
floorplan stage was run on it and on release 1.2's synthesized netlist in scratch folders. Both
stopped at the frozen-outline check:

.. code-block:: text

   release 1.2's netlist  the netlist asks for a 160.38 x 106.92 um die, not the frozen 159.57 x 106.38 um
   synthesis at 833 ps    the netlist asks for a 161.19 x 107.46 um die, not the frozen 159.57 x 106.38 um

==========================  ==========  ===========  ============  =============
Netlist                     Cells       SLVT         Area (gates)  Estimated WNS
==========================  ==========  ===========  ============  =============
Release 1.1 at 909 ps       36,326      2.04%        7,316 um2     -105 ps
Release 1.2 at 909 ps       36,572      1.21%        7,342 um2     -136 ps
Patched copy at 833 ps      37,120      2.64%        7,415 um2     -195 ps
==========================  ==========  ===========  ============  =============

The stop allows one step of die height, two rows of 0.27 um. After the scan swap, that step
holds 5,546 to 5,627 um2 of cells at 48%, and release 1.1 has 5,626. Release 1.2's netlist has
5,654 um2, so even the plan's fallback asks for the next step. The grade therefore starts from
release 1.2's netlist with the floorplan sized for 48.2%, which the frozen core holds at 48.16%.
The synthesis at 833 ps is not used.

R52: release 1.1 beside the release build
-----------------------------------------

Before the shared scripts' changes were committed, release 1.1 was rebuilt with ``make gds
handoff`` in a build folder of its own, once after the period and settings were added and again
after the pin copy, the margins and the tree stage's additions. Both times the synthesized
netlist, floorplan, placement, tree, hold and global-route DEFs, the final DEF, netlist and GDS,
and the six views were equal byte for byte to the release build's and to ``views/1.1``.

R53 to R55: first layouts
-------------------------

============================  ========  ========  ========  ========  ========  ========  =====
Run                           Place     Repair    Global    Routed    Closure   Hold      SLVT
============================  ========  ========  ========  ========  ========  ========  =====
R53 period only               -13.1     -11.5     -20.7     +1.6      +1.6      +10.5     7.3%
R54 pins of release 1.2       -12.4     -39.5     -44.8     -21.9     -11.4     +10.4     8.1%
R55 four gate copies          -12.4     -31.0     -31.2     -24.6     stopped             9.2%
============================  ========  ========  ========  ========  ========  ========  =====

Setup in ps at SS after each stage, in the flow's reading, and hold after the closure stage.

R53 changed only the period. It met setup after routing by 1.6 ps, but its pins had moved: the
floorplan placed them afresh for the new netlist, and the LEF differed from release 1.2's in 3,102
lines. From R54 on, the floorplan copies every signal pin from the committed LEF, and setup is
repaired to 20 ps after the tree and 12 ps on the global route.

R54 missed by 11.4 ps, on ``wb_ready`` into the writeback queue entries' clock gates:

.. code-block:: text

                      450.0  770.8 v input external delay
     1    7.5   37.5   18.1  788.9 v wb_ready (in)
     1    9.6   15.9   24.4  813.3 v input5114/Y (BUFx12f_ASAP7_75t_SL)
     ... four gates ...
                39.7    2.0  925.7 ^ u_accum.g_entry[1].u_gate.u_icg/ENA (ICGx4_ASAP7_75t_SL)
     2    4.0   14.4   35.1  980.1 ^ clkbuf_leaf_2_core_clk/Y (BUFx12_ASAP7_75t_L)
                14.4    0.3  980.4 ^ u_accum.g_entry[1].u_gate.u_icg/CLK (ICGx4_ASAP7_75t_SL)
                      -25.0  955.4   clock uncertainty
                      -41.1  914.3   library setup time
                             -11.4   slack (VIOLATED)

The port budget counts from the register nearest the mean arrival (320.8 ps), but the gate's
clock comes at 147.4 ps, because each gate drives 527 registers through three levels of tree
(1, 5 and 33 buffers). The logic from the port is four gates. Next in line was the entries' data
input through the mux select, -8.1 ps, behind a hold delay cell at the D pin.

R55 shared each gate among four copies before the tree, each taking a quarter of the entry
placed at that quarter's centre. The gates' clocks came 62 ps later, but the repair gave the
copies ``ICGx8DC`` cells with 69 ps of enable setup, and the enable reached four places across the
entry through a chain of buffers (212 ps of logic against 155). It was stopped in the closure
stage at -24.6 ps.

R56: copies beside the gate
---------------------------

The copies stood beside the gate, and repair took no RVT or DC clock gate (enable setup at SS:
about 40 ps in LVT and SLVT, 60 in RVT, 60 to 110 in the DC gates). Setup +1.5 ps on the global
route and +11.4 ps after routing. Sign-off's timing, clocks, power and IR checks passed: setup
+18.3 ps at SS, hold +10.2 ps at FF in both modes, IR 1.13% (7.94 mV), 100.5 mW, and its equiv,
rtl and frozen checks passed. The own equivalence check did not: the equivalence checker ended undecided, with 1,916
registers left without a partner and no relation found between the registers
(``tools/logs/r56_equiv_copies.txt``).

Each copy is a latch that the RTL lacks (the checker counted 7,112 stores against 7,100 in R54).
The job with copied gates allowed, and with gates read as enables, ended the same way, and a job
that also named both resets was stopped after 13 minutes without a verdict. R54's netlist,
without copies, was proved equal in three minutes. A check that ends undecided fails, so
the copies were dropped.

R57: the entries' gates clocked later
-------------------------------------

After the tree, a ``BUFx2`` at each entry gate's clock pin moves the gate and its registers later
(clock_gate_delays.rpt):

.. code-block:: text

   u_accum.g_entry\[0\].u_gate.u_icg buffers 1 clock_ps 161.8 later_ps 23.5
   u_accum.g_entry\[1\].u_gate.u_icg buffers 1 clock_ps 151.5 later_ps 22.0
   u_accum.g_entry\[2\].u_gate.u_icg buffers 1 clock_ps 160.6 later_ps 23.0
   u_accum.g_entry\[3\].u_gate.u_icg buffers 1 clock_ps 149.5 later_ps 20.8

The entries' paths out had over 80 ps to spare in R56 (``wb_data`` +82 ps, the next entry over
400 ps), and the paths into them from ``wb_ready`` gain the same time.

======================  ========  ========  ========  ========
Figure                  R54       R56       R57       Limit
======================  ========  ========  ========  ========
Repair, setup           -39.5     -19.4     +6.1
Global route, setup     -44.8     +1.5      +6.7
Closure, setup          -11.4     +11.4     +13.8     >= 0
Closure, hold           +10.4     +10.4     +10.2     floor 10
Cells (stage report)    46,552    46,539    47,315
SLVT                    8.09%     9.28%     8.68%     28%
======================  ========  ========  ========  ========

The global route had no overflow. Its tightest area lies over ``g_bank[0]`` at 121% of what
detailed routing can fill, with 7.3% of the die above 100%, against release 1.1's 120% over
``g_bank[5]`` and 7.6%, so no density change or blockage beside the banks was needed. The router
left no violation. The equivalence checker proved the routed netlist equal to the patched RTL
(exit 0), and sign-off's slack, electrical, parasitics, corners, power, IR, equiv and
rtl checks passed on it. ``make osb_1200_layout`` in the work tree rebuilt its final DEF,
netlist, GDS and views byte for byte.
