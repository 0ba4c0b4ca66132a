R12: macro taps with delay stages
=================================

R10 left five register files clocked 27 to 35 ps ahead of the registers at SS, under the 40 ps
that the clock report allows, and one shift-mode hold miss from ``scan_in[6]``. R12 took the
placed database of R10 (same RTL, 05f4f02) with two changes:

- The macro branches tap the tree at or before their target, and BUFx4 stages between the tap
  and the macro's buffer make up the rest.
- The shift-mode hold stage gives the scan inputs 25 ps more and holds their port buffers. In
  R10 that stage had turned the port buffer of ``scan_in[6]`` into an ``HB2xp67``, and the
  setup repair at global route swapped it back to a ``BUFx3`` in SLVT, which took away the
  delay.

.. code-block:: text

   cts/macro_clock.rpt   pass 1 register_mean_slow_ps 260.8 target_ps 200.8
                         pass 2 register_mean_slow_ps 289.9 target_ps 229.9
                         g_bank\[3\] ... tap clknet_leaf_2_core_clk stages 0 ... arrival_ps 281.9
   final/clocks.rpt      macro g_bank[3] ... corner slow arrival_ps 256.1 advance_ps 23.9
   eco/eco.rpt           before setup_ps 38.7 hold_ps 6.2 electrical 4
                         after setup_ps 38.7 hold_ps -0.6 electrical 0

Cause. No net of the tree near bank 3 arrives early enough, and the taps of the first pass on
the tree's upper nets moved the register mean 29 ps later. The ECO round repaired four
electrical misses and left a hold miss of 0.6 ps on a rerouted net, with no second round.

Fix. The macros get a root of their own (R13), and the ECO stage runs up to three rounds while
anything misses.
