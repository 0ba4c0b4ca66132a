R42 and R43: release 1.1
========================

R42
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of fd6eb12, with an empty
build folder. It rebuilt the level from synthesis to GDS, the hand-off views and the release
views, ran the whole sign-off command, and then the project's own checks with their bad cases.
Its views equal R41's byte for byte (``rebuilt``, 7 of 7), since R41 ran the same scripts at the
same thread count in the work tree. This run renewed ``runs/signoff.csv``. The whole command
took 48 minutes; the clocks, sdc, constrained and exceptions group took 26 of them. The clone
had no lock folder beside it, so the lock check was not applicable here; R43 compared it.

The sign-off run passed every check, with the new goal on ``ir_drop_pct`` among the four goals
(excerpt in ``runs/r42_signoff_excerpt.txt``):

.. code-block:: text

   figures: ... cell_area_um2=6452.7 wire_length_um=4.4957e+05 power_mw=92.135 period_ns=0.909
            setup_slack_ns=0.03773 hold_slack_ns=0.009281 timed_endpoints=32589 ...
   SIGNOFF PASS osb: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run of R42)
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +37.7 ps
     - +152.5 ps
     - +214.9 ps
   * - Hold slack, func
     - +27.9 ps
     - +18.4 ps
     - +9.3 ps
   * - Hold slack, shift
     - +27.9 ps
     - +18.4 ps
     - +9.3 ps
   * - Static IR drop, VDD / VSS
     -
     - 0.90% / 1.01% (6.3 / 7.1 mV)
     -
   * - Power on the workload, of it macros
     -
     - 92.1 mW, 76.5 mW
     -

The worst setup path runs from ``wb_ready`` to ``u_accum.g_entry[2].entry[510]``. The worst hold
path at FF, the same in both modes, is a chain step from ``u_accum.g_entry[2].entry[475]`` to the
scan input of ``u_accum.g_entry[3].entry[16]``.

The own checks passed and each bad case failed: clock trees (core_clk 257.5 ps mean and 36.6 ps
skew at SS, register files 43.5 to 53.2 ps ahead), SLVT share (2.68%), buffers ahead of the macro
inputs (at most 2), scan shift, equivalence, the four-state check, the view check at SS and FF,
path classes, the floorplan check and the drop by layer. ``make path_classes``
(``runs/r42_path_classes.txt``) ranks the residency table first at SS in func, +32.6 ps from
``u_residency.l_bind[25]`` to the spare fill gate's enable, ahead of the ``wb_ready`` input
(+38.4 ps in its own timing, +37.7 ps in sign-off's).

Drop by layer
~~~~~~~~~~~~~

``make ir_layers`` in R42, against R35's (run records, "R37 to R41"):

=====  ===============  ===============  ===============  ===============
Level  VDD, macro (mV)  VDD, cell (mV)   VSS, macro (mV)  VSS, cell (mV)
=====  ===============  ===============  ===============  ===============
V8     0.00             0.04             0.15             0.01
M8     0.00             0.18             1.63             0.00
V7     0.00             0.04             0.05             0.02
M7     0.00             0.54             2.07             0.07
V6     0.00             0.09             0.30             0.04
M6     0.62             0.43             0.00             0.07
V5     0.51             0.07             0.48             0.01
M5     0.96             2.08             0.49             1.85
V4     0.62             0.19             0.82             0.10
M4     2.24             0.00             1.12             0.00
V1-V3  0.16             1.32             0.00             0.77
M1-M2  1.20             1.35             0.00             3.89
Total  6.32             6.33             7.08             6.83
=====  ===============  ===============  ===============  ===============

The terminals are ``g_bank[4]`` and ``_59474_`` (beside ``g_bank[6]``) on VDD, ``g_bank[6]``
and ``macro_clock_2`` on VSS. The split follows one path that feeds the terminal. Where several
paths carry the current, each sums to the same total but splits it differently, and the trace
takes the one that its search finds first: the VDD macro's path comes down a lightly loaded via
stack, so its upper levels read zero. The totals equal sign-off's drop to 0.01 mV. M6, which took
7.8 of 17.7 mV at R35's worst macro, now takes at most 0.6 mV; the macro's own M4 bars and the
M5 straps over it are the largest shares left.

Clock pins and the scan_en net
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j4 THREADS=2 clock_pins`` on R42's build timed the 16 sessions of the range and the four
with sign-off's BUFx2 drivers. All met setup and hold. The thinnest hold at the range's ends is
8.9 ps at FF in shift with 10 ps on ``core_clk`` and 25 ps on ``ring_clk``, into
``u_ring_node.u_acknowledge_sync.stage1``; every other FF session keeps 10.2 ps, and SS keeps at
least 14.8 ps (shift, 20 and 60 ps).

``make scan_en_slew``, from commit 3bb3edb on R42's build after the sign-off run: the scan_en
port buffer is a BUFx12 (``input5215``), and the net it drives has 53.2 ps of slew at SS at its
worst load. No net of the tree exceeds 155.2 ps. On R35's build the same script gives 240.1 ps
on that net, driven by the BUFx2 that global route had put back.

R43
---

``signoff run signoff/osb.toml -D build=build/osb --out build/osb/release --release`` in a
second clone of fd6eb12 beside the lock folder, with R42's build and the record that R42 had
written. It ran while R42's own checks finished, and took 27 minutes.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osb: 30 passed; not applicable: frozen, antenna, levels, faults

At the release bars only the port bench counts, so mutant 106, which the probe bench catches, is
a survivor there beside mutant 101: the control mutants score 90%, against 70% asked.

Not run
-------

- A flat timing run of the block in a parent, for which the block keeps 6 ps of hold.
- The integration notes' ``scan_en`` window, the ring port times from the views and the
  distances to the die edges were measured on release 1.0's layout and not again.
- TT was not timed by the project's clock report.
