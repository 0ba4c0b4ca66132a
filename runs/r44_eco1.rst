R44 to R48: ECO 1, the head-stall report
========================================

Each run started from R42's routed database, rebuilt by make from the frozen RTL and scripts in
the work tree's build folder (its views equal release 1.1's byte for byte), applied the ECO with
``make eco1_layout`` and then ran ``signoff run signoff/osb_eco1.toml`` on the result. The
resynthesized patched copy has 36,572 cells, 246 more than 1.1's netlist, and 7,020 flops, 26
more (20 of the wait counter, four of ``STALL_LIMIT``, ``HEAD_STALL`` and ``request_wdata[7]``).
Timing in the table of runs is the flow's, after the closure stage, on its own extraction.

R44: outputs connected after inputs
-----------------------------------

The ECO stage connected each new pin in the order of the change list. A new cell that read a new
register's output made a net for it before the register's own line connected its ``QN``, and
that line then moved ``QN`` to a second net. Sign-off's structure check failed:

.. code-block:: text

   fail undriven: 26 undriven nets and pins not listed under [[allow]] what = "undriven":
        eco1_40512.A, eco1_40513.A, eco1_40513.B, eco1_40513.C, eco1_40513.D and 21 more

The flow's setup of +32.6 ps was release 1.1's, because the counter's logic had no driven
inputs. The bench failed in ``ring`` on address 6 (BAD_ADDRESS expected), since the test patch
was not written yet. Fix: every output is connected first, then every input.

R45: the counter behind a small clock gate
------------------------------------------

With the counter connected the flow read +2.4 ps of setup at SS, on the counter's own carry:

.. code-block:: text

   20   14.5  179.3   93.9  313.9 ^ u_regs.u_count_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    6    6.0   70.6  113.6  430.5 v u_regs.wait_count[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
   ... 16 more gates ...
                            1179.1   data arrival time      2.4   slack (MET)

Synthesis had timed the ripple counter without the clock gate's delay, and the ``ICGx1`` of
``osb_clock_gate`` drove all 20 flops with a 179 ps edge. Sign-off then failed on parasitics
(76 nets, all touching new registers, with no or partial parasitics) and on hold at FF
(-8.1 ps from ``u_regs.stall_limit[0]`` to the scan input of ``u_residency.l_consume[11]``).
The hold miss was on one of those nets. The cause of both was the register names. The netlist
reader keeps a register's brackets escaped (``u_regs.status\[0\]$_SDFF_PP0_``), and the new
registers were made with plain brackets, which the DEF then read as bus bits. Fixes: new
registers take escaped names; the new clock gate is sized for its sinks (``ICGx4`` for 20); and
setup of the new cells is repaired with every start cell and net held ``dont_touch``
(13 cells resized, two cones rebuilt, setup +32.0 ps after the route).

R46: a reused net driven differently after repair
-------------------------------------------------

Sign-off's parasitics, slack, frozen and coverage checks passed. The own equivalence check found
the routed netlist unequal to the patched RTL:

.. code-block:: text

   Found difference for PO: ring_out_data[36] (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)

``ring_out_data[36]`` is bit 0 of the response status. Simulating the ECO's netlist against the
new synthesized one on random states gave 21 register inputs that differ: the 20 counter bits
and ``response_status[0]``. Each read net ``_07591_``, a net of the core reset's logic, which
the change reused because 1.1's synthesized netlist computed the same values there. In the routed netlist repair had rebuilt that
cone, and ``_07591_`` carried another function under the same driver name. Fix: the change is
simulated against the routed netlist itself, both to find the changed register inputs and to
match the nets it reuses. The same seven inputs changed. The ECO's netlist then showed no
difference on 1,024 random states, and the own equivalence check passed.

R47: the held count undecided
-----------------------------

The whole sign-off run passed 28 checks, with setup +38.2 ps at SS and hold +9.3 ps at FF. It
failed on the views (``rebuilt``), which were still release 1.1's, on ``record``, which had no
row for ``osb_eco1`` yet, and on equivalence:

.. code-block:: text

   ERROR equiv  5 of 6 items passed
         error registers: 4 of 7028 registers' next states are undecided: u_residency.held[1],
         u_residency.held[2], u_residency.held[3], u_residency.held[4]

``held`` counts the held entries, an adder tree over 32 hold bits. The ECO had not touched it,
but synthesis of the patched copy built it another way (full adders with ``MAJx2`` and
``XNOR2x2`` where 1.1 has only full adders), and the sign-off command's SAT sweep stops at a
fixed conflict limit. ``patience = 4`` did not raise that limit (a trial on ``--only equiv``,
not kept). Sign-off's ``rtl`` check passed with those bits resting on random runs, and the equivalence checker
proved the whole netlist equal to the patched RTL. Fix: the ECO takes the held count's cone from
the new netlist as well (``ECO_TAKE``), so that both netlists build it alike. A trial build gave
``PASS equiv 6 of 6``. The change grows from 180 to 231 cells and removes 66 in place of 16.

R48: the held count taken, and where the new registers get their clock
----------------------------------------------------------------------

R48 is the layout of f666421 with the held count's cone taken from the new netlist:

.. code-block:: text

   eco_patch: 27 registers added, 41 points changed, 204 cells in their cones, 48 nets of the
              routed netlist read, 135 cells in the old cones
   added 231 removed 66   clock_gate u_regs.u_count_gate.u_icg sinks 20 ICGx4
   rerouted_nets 380      antenna_violations 0

Sign-off passed equivalence, frozen, slack and parasitics, and the own checks passed. The own
clock report then read a core_clk skew at SS of 68.8 ps, against 36.6 ps in release 1.1:
``HEAD_STALL`` and the four ``STALL_LIMIT`` flops arrived 210.7 to 221.1 ps after the pin, while
no other register arrives before 242.9 ps. The ECO stage had clocked each new register from the
net of the nearest clock pin, and the nearest was a clock gate's, which the tree builder hangs
higher in the tree. Sign-off was stopped at its timing audit. With only flops lending their
net (50e15aa) the earliest register was 242.9 ps again, but the skew read 65.8 ps: the 20
counter flops, on a leaf behind their own gate, were now the latest at up to 308.8 ps. The new
gate now takes the net of the nearest existing clock gate (fc08802), and the skew at SS is
36.6 ps, with the mean at 257.7 ps (257.5 in release 1.1). These two layouts were judged by the
own clock report alone; fc08802 is the layout of R49.

In R49's layout the chains are 874 to 892 flops (2.1% apart). The 25 new ``core_clk`` flops
joined chain 4 (18), chain 5 (6) and chain 6's core segment (1), and ``request_wdata[7]`` went
into chain 6's ring segment ahead of ``u_ring_node.ring_out_data[0]``, between the lockup
latches. The closure stage put four delay cells under its 10 ps floor: on the new scan link into
``u_residency.l_consume[9]`` (5.6 ps short), on ``request_wdata[7]``'s data input (23.6 ps, as
its neighbours from ``ring_in_data`` have), and on two existing scan links that the route left
0.2 and 0.3 ps under the floor.

Goals of the ECO
----------------

The bounds in ``signoff/osb_eco1.toml`` come from the change:

- cells added: at least the change's 231 cells (204 in the cones, 27 registers and clock gates),
  and at most 53 more for repair and delay cells, as many as the new scan links (two for each of
  the 26 new scan flops) and the one new data input from a port;
- cells removed: at most the 135 cells in the routed netlist's cones of the 13 changed inputs;
- cells moved: none;
- nets rerouted: at most twice the 388 nets whose pins the ECO and closure stages changed (380
  and 8), since the router may reroute neighbours to clear its violations.
