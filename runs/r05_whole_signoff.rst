R05: first routed database and the whole sign-off run
=====================================================

The RTL of 23:52 taken from synthesis to GDS, with the extraction read back for timing. This is
the database of the whole sign-off run, ``signoff run signoff/osb.toml -D build=build/osb/r05
--out build/osb/so`` (its synthesis netlist, DEF and GDS were copied to ``build/osb/r05`` so that
the flow could go on in ``build/osb``).

The flow's own figures on extracted wires:

.. code-block:: text

   final/timing.rpt   worst slack max 19.7
   final/hold.rpt     worst slack min 7.6
   final/vt.rpt       cells 47950 slvt 1276 share_pct 2.66 limit_pct 28
   final/area.rpt     Design area 8896 um^2 54% utilization.
   eco/eco.rpt        nothing misses: the routed design is kept as it is

Sign-off failed on hold in shift mode at all three corners, on the paths between ring_clk and
core_clk registers:

.. code-block:: text

   FAIL  slack        39 of 42 items passed, 910 s
     fail hold/shift/SS: -0.13123 ns (at least 0), u_ring_node.request$_SDFF_PP0_/QN to
       u_ring_node.u_request_sync.stage1$_SDFF_PP0_/D; 21 of 15169 endpoints miss, by 1.176 ns in all
     fail hold/shift/FF: -0.090511 ns (at least 0), ...; 43 of 15169 endpoints miss, by 1.53 ns in all

Cause. In shift the tester drives both clocks in phase, so the crossing is timed, and the
ring_clk tree (79 ps at SS) arrives about 200 ps before the core_clk tree (278 ps). The
functional constraints set the crossing's hold aside, so no repair saw these paths.

Fix. A stage of its own, ``flow/hold_shift.tcl``, repairs hold from the shift constraints alone
after the functional hold repair (R07), and in R09 the ring tree is delayed to the core tree.

The whole run took an hour, most of it in the constraint audit of the routed design (3,594 s),
and ended as follows. Every other check passed, among them equiv, rtl, gatesim, crossings,
routing, drc, lvs, ir (3%), power (92.8 mW) and clocks.

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for osb: run once with --record, and commit it
   figures: ... setup_slack_ns=0.029549 hold_slack_ns=-0.13123 ...
   SIGNOFF FAIL osb (not signed off): 27 passed; failed: slack, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Sign-off's setup slack (29.5 ps) came within 10 ps of the flow's own (19.7 ps).

The project's own checks on this database: the scan shift simulation passed, the SLVT share was
2.66%, the clock report put banks 1, 4 and 5 at 80.8, 80.3 and 81.2 ps ahead (over its 80 ps
bound), and the equivalence checker found the routed netlist unequal to the RTL at the register
files' read enables, although sign-off's equiv and rtl passed. The netlists of R07 and R08 were
proved equal with the same job, and the cause was not found.

The macro clock advance on the extracted route was 65 to 81 ps at SS, against the 60 ps
planned.
