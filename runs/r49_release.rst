R49 and R50: release 1.2
========================

R49
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of fc08802, with an empty build
folder. It rebuilt release 1.1's layout from synthesis to GDS and its views, which equal release
1.1's byte for byte (``rebuilt`` 7 of 7 against ``views/1.1``), ran ``signoff/osb.toml`` and the
own checks on it, and then ``make eco1_signoff``: the patched copy, its synthesis, the netlist
change, the ECO stage on the routed database, the closure, final, GDS and view stages in
``build/osb/eco1``, ``signoff/osb_eco1.toml`` and the own checks on the ECO's layout. The ECO's
views equal the committed ones byte for byte, so the ECO repeats exactly from a clean checkout.
Both sign-off runs wrote ``runs/signoff.csv``, and recording ``osb_eco1`` kept ``osb``'s 16 rows
beside its own 16. The whole command took 101 minutes; each sign-off run spent about 27 of
them in its clocks, sdc, constrained and exceptions group.

.. code-block:: text

   SIGNOFF PASS osb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   SIGNOFF PASS osb_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
   frozen: ports, pins, pin_order, outline, placement, clock_tree 0 changes
           cells_added=236 cells_removed=66 cells_resized=0 cells_moved=0 nets_rerouted=525
   goals:  cells_added 236 (at least 231, at most 284); cells_removed 66 (at most 135);
           cells_moved 0 (at most 0); nets_rerouted 525 (at most 776); ir_drop_pct 1.0121 (at most 1.5)

The excerpt is in ``runs/r49_signoff_excerpt.txt``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off runs of R49)
     - ``osb`` (release 1.1)
     - ``osb_eco1`` (release 1.2)
   * - Setup slack, func, SS / TT / FF
     - +37.7 / +152.5 / +214.9 ps
     - +38.5 / +153.1 / +214.9 ps
   * - Hold slack, func and shift, SS / TT / FF
     - +27.9 / +18.4 / +9.3 ps
     - +28.1 / +18.3 / +9.3 ps
   * - Static IR drop, VDD / VSS
     - 6.33 / 7.09 mV (0.90% / 1.01%)
     - 6.32 / 7.08 mV (0.90% / 1.01%)
   * - Power on the workload, of it macros
     - 92.1 mW, 76.5 mW
     - 92.1 mW, 76.5 mW
   * - Placed cells, synthesized cells
     - 46,539, 36,326
     - 46,709, 36,572
   * - Cell area without the macros
     - 6,452.7 um2
     - 6,475.7 um2
   * - Lines and branches covered, mutants (all, control)
     - 100%, 100%; 100%, 95%
     - 100%, 99.5%; 100%, 95%

The worst setup path is still ``wb_ready`` into ``u_accum.g_entry[2].entry[510]``, and the worst
hold at FF still the chain step into ``u_accum.g_entry[3].entry[16]``.

The own checks passed on both layouts and each bad case failed. On the ECO's layout: clock trees
(core_clk 257.7 ps mean and 36.6 ps skew at SS, 147.1 ps and 24.8 ps at FF; register files 43.6
to 53.3 ps ahead), SLVT share (2.74%, 1,280 of 46,664 cells), at most two buffers ahead of a
macro input, scan shift through chains of 874 to 892 flops (7,764 bits in 1,848 cycles),
equivalence of the routed netlist with the patched RTL (EQUIVALENT), the four-state check with the
new flops known after reset, the view check at SS and FF, path classes, the drop by layer and the
``scan_en`` slews. The drop traced per layer equals sign-off's (VDD 6.32 mV at ``g_bank[4]``,
VSS 7.08 mV at ``g_bank[6]``). The ``scan_en`` port buffer's net reaches 53.3 ps at SS and the
tree's worst net 155.2 ps, as in release 1.1; ``scan_en_leaf_0_net``, which took scan enables of
new flops, rose from 98.0 to 152.2 ps (limit 320 ps). Path classes rank the residency table
first at SS in func, with +32.8 ps of setup.

``make clock_pins`` was run on the ECO's layout in the work tree's build, which R49's views show
to be the same layout. Every session passed, with the worst hold +9.1 ps at FF in shift with
10 ps on ``core_clk`` and 25 ps on ``ring_clk`` (the ring crossing into
``u_ring_node.u_acknowledge_sync.stage1``) and +15.3 ps at SS with 20 and 60 ps; release 1.1 had
+8.9 and +14.8 ps there.

R50
---

``signoff run signoff/osb_eco1.toml --release`` on R49's build, in a clone of a3b2dcc (which holds
R49's record) beside the lock folder, with its own output folder. It took 30 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      7 of 7 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 101 (control): osb_reset_sync.v:12: u_ring_core_reset.stage1 is never reset
         note: survivor 106 (control): osb_read_seq.v:214: 'op_issue & op_used' stuck at 1 ...
   PASS  record      18 of 18 items passed
   SIGNOFF PASS osb_eco1: 31 passed; not applicable: antenna, levels, faults

At the release bars only the port bench counts for mutants, which gives 100% of all mutants and
90% of the control mutants, the same two survivors as release 1.1's R43. Coverage by the port
bench alone is 100% of lines and 99.5% of branches.
