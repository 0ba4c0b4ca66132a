R10: the RTL of 05f4f02
=======================

The RTL changed during R09 (a ring reset fix), so R10 took it from synthesis with the flow of
R09: the ring tree delayed to the core tree, the macro branches aimed twice, and the shift-mode
hold repair.

.. code-block:: text

   cts/ring_clock.rpt    core_mean_slow_ps 260.8 ring_mean_slow_ps 80.4
                         delay_cells 3 ring_mean_slow_ps 266.8
   final/clocks.rpt      clock core_clk corner slow ... insertion_mean_ps 265.8 ... skew_ps 35.6
                         clock ring_clk corner slow ... insertion_mean_ps 265.5 ... skew_ps 2.9
   final/timing.rpt      worst slack max 32.1
   final/hold.rpt        worst slack min 4.1

Sign-off timing (``--only slack,electrical``) no longer found the crossing between the clocks.
One shift path from a scan input missed instead:

.. code-block:: text

   fail hold/shift/SS: -0.021022 ns (at least 0), scan_in[6] to u_ring_node.ring_out_data[38]$_DFF_P_/SI;
     1 of 15173 endpoints miss, by 0.02102 ns in all
   figures: period_ns=0.909 setup_slack_ns=0.042805 hold_slack_ns=-0.021022

Cause. Chain 6 starts on a ring register, which the delayed ring tree now clocks as late as the
core registers, while scan_in keeps its budget from the core registers' mean. The shift-mode
repair on placement estimates left it 5 ps to spare, and routing took more. The ECO stage looked
at func alone.

Fix. None that held: R11 tried a second ECO round in shift mode and withdrew it. The miss stays
open on the pending list.

The whole sign-off run on this database (``signoff run signoff/osb.toml -D build=build/osb/r10
--out build/osb/so``, 53 minutes) passed 27 checks, among them equiv, rtl (10 of 23,275 points
on random runs), gatesim, crossings, clocks, sdc, routing, drc, lvs, power (92.2 mW) and ir, and
left slack and record open on the pending list:

.. code-block:: text

   figures: ... setup_slack_ns=0.042805 hold_slack_ns=-0.021022 ...
   SIGNOFF OPEN osb (not signed off): 27 passed; open: slack, record; not applicable: frozen,
   antenna, rebuilt, levels, faults
 The project's own checks gave the scan shift
simulation a pass (7,518 bits over eight chains), an SLVT share of 3.90%, and an equivalence
proof of the routed netlist with the RTL.

The clock report failed on five register files, clocked 27 to 35 ps ahead of the registers at
SS, against the 40 to 80 ps that it allows:

.. code-block:: text

   FAIL g_bank[3].u_bank.u_sram.u_macro is clocked 27.4 ps ahead of the registers at SS, not 40 to 80

The branches were aimed at 60 ps on the placement's estimate, which put them within 57 to 67 ps,
but their long taps came out slower once routed. This was not mended: the advance still covers
the macros' hold with the buffers in the channels (hold is met at FF), and costs the Q stage up
to 33 ps of the 60 ps planned.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - Setup WNS at SS, flow / sign-off
     - +36.1 ps / not run
     - +32.1 ps / +42.8 ps
   * - Sign-off verdict
     - not run
     - SIGNOFF OPEN (slack, record)
   * - Hold WNS, flow (func) / sign-off (all modes)
     - +6.7 ps / not run
     - +4.1 ps / -21.0 ps (one shift path)
   * - Macro clock advance at SS
     - 30 to 60 ps
     - 27 to 76 ps
   * - Cells, SLVT share
     - 45,936, 3.01%
     - 45,699, 3.90%
   * - Cell area, utilization
     - 8,738 um2, 53%
     - 8,728 um2, 53%
   * - Hold buffers (func, shift)
     - 1,913 and 27
     - 1,687 and 28
   * - Router violations, overflow
     - 0, 0
     - 0, 0
