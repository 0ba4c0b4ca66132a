R16 and R17: make signoff from a clean checkout
===============================================

R16
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of 4124633, with an empty
build folder. It rebuilt the level from synthesis to GDS and the hand-off views, ran the whole
sign-off command, and then the project's own checks with their bad cases. This is the run that
renewed ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
   * - Synthesis to GDS and hand-off views
     - 8 minutes
   * - Sign-off run (``build/osb/so``)
     - 54 minutes, of which the clocks, sdc, constrained and exceptions group took most
   * - Own checks and bad cases
     - 9 minutes

The layout stages gave the same reports as R15, which started from R10's placement, so the flow
repeats from synthesis at eight threads:

.. code-block:: text

   global_route.log      Final congestion report ... Total ... 0 / 0 / 0
   route.log             Number of violations = 0
   eco/eco.rpt           before setup_ps 7.6 hold_ps 4.9 electrical 2
                         round 1 rerouted_nets 22
                         after setup_ps 7.6 hold_ps 4.9 electrical 0
   final/area.rpt        Design area 8749 um^2 53% utilization.
   final/vt.rpt          cells 45683 slvt 2535 share_pct 5.55 limit_pct 28

The sign-off run passed every check (excerpt in ``runs/r16_signoff_excerpt.txt``):

.. code-block:: text

   figures: ... cell_area_um2=6414.2 wire_length_um=4.4997e+05 power_mw=92.234 period_ns=0.909
            setup_slack_ns=0.017887 hold_slack_ns=0.003168 ...
   SIGNOFF PASS osb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run of R16)
     - SS
     - TT
     - FF
   * - Setup slack, func
     - +17.9 ps
     - +146.9 ps
     - +208.9 ps
   * - Hold slack, func
     - +12.6 ps
     - +7.9 ps
     - +3.2 ps
   * - Setup slack, shift (recovery of the reset)
     - +4,798 ps (+809.8 ps)
     - +4,862 ps (+844.9 ps)
     - +4,895 ps (+863.2 ps)
   * - Hold slack, shift
     - +12.6 ps
     - +7.9 ps
     - +3.2 ps
   * - Mean clock arrival, core_clk / ring_clk
     - 254.5 / 264.8 ps
     - 185.5 / 187.2 ps
     - 146.5 / 144.4 ps

The worst setup path is ``scan_in[6]`` to the scan input of ``u_ring_node.ring_out_data[38]``,
which func mode times with ``scan_en`` free. The delay cell that the shift-mode hold stage put
there (R15) is larger than the path needs. The worst hold at FF, in both modes, is from
``u_fill.spare[583]`` to the scan input of ``u_writeback.tag[11]``. Other figures: power 92.2 mW
at TT on the workload (76.5 mW in the macros), static drop 2.52% on VDD and 2.48% on VSS, clock
slew 23 ps at TT, port skew 16.8 ps on core_clk at SS, 0 router violations, 0 opens and shorts,
coverage 100% of lines and branches, mutants 30 of 30 and 18 of 20 (survivors 101 and 106).

The own checks passed, and each bad case failed as it must: clock report (core_clk 254.9 ps mean
insertion and 33.4 ps skew at SS, macro advance 49.9 to 72.2 ps), SLVT share 5.55% at 53.33%
utilization, scan shift of 7,518 bits over eight chains at 100 MHz, the four-state check after
446 core cycles, the floorplan and scan check, and the equivalence proof of the routed netlist
with the RTL (``scan_en`` at 0, scan outputs removed).

What the run does not show, as the sign-off command reports it:

- The register file has typical timing views only, so every path that touches a macro is an
  estimate at SS and FF.
- The DRC deck ran on 36 of the die's 176 windows, and 26,846 markers in 15 rules that stock
  blocks also break were not judged. The kit has no antenna rules and no LVS deck: LVS traced
  metal and vias to the cells' pins and extracted no device.
- Power comes from activity without cell delays (no glitch power), and the macros' power is the
  3.5 mW each that the specification states.
- The sign-off command's own RTL-to-netlist comparison rests on 20,000 random cycles for 10 of
  23,275 points. The project's equivalence check is a full proof.

R16 ran the bench of its commit. The probe bench and the scan shift simulation in four states
came after it and were first run whole in R17.

R17
---

``make signoff THREADS=8`` on a fresh clone of 6caa8b1, which adds to R16 the probe bench, the
scan shift simulation in four states and R16's recorded figures. The record check now compared
every figure with ``runs/signoff.csv``. The flow gave the same DEF and netlist as R16, and the
sign-off run took 50 minutes (excerpt in ``runs/r17_signoff_excerpt.txt``):

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 659 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS osb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, clocks, power, drop and the layout checks gave R16's figures to the last digit. Mutants
rose to 19 of 20 in the control draw, since the probe bench catches 106. With the port bench
alone, which is what binds at a release, it stays at 18 of 20 (90%). Mutant 101 survives. The own
checks passed, the scan shift simulation now from X (``PASS scan shift: 7518 bits over 8 chains,
1814 cycles at 100 MHz``, its swapped case ``FAIL scan shift: 970 of 7518 bits wrong``), and
``make`` exited 0.

After the run, the macro input report (``make macro_inputs``, added after 6caa8b1) read R17's
final DEF:

.. code-block:: text

   buffers 0 inputs 720
   buffers 1 inputs 378
   buffers 2 inputs 54
   macro_inputs 1152 worst 2 at g_bank\[1\].u_bank.u_sram.u_macro/wmask_in[10]
   PASS buffers ahead of the macro inputs

The layout picture and the routed clock picture in ``doc/images`` are drawn by
``flow/picture.tcl`` from R17's final DEF (``PICTURE_DEF``, and ``PICTURE_CLOCKS`` for the
second).

The release bars were then run on R17's build (``signoff run signoff/osb.toml -D
build=build/osb --out build/osb/so_release --release``, 48 minutes). There only the port bench
counts, so mutants 101 and 106 both survive in the control draw (18 of 20), and the run passed:

.. code-block:: text

   SIGNOFF PASS osb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
