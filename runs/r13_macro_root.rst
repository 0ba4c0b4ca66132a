R13: a macro root on one net
============================

R12's layout with the macro branches fed from a BUFx12 of their own beside the ``core_clk``
pin, one net from it to a chain of BUFx4 stages for each macro.

.. code-block:: text

   cts/macro_clock.rpt   pass 1 register_mean_slow_ps 265.7 target_ps 195.7
                         g_bank\[0\] ... bare_ps 132.1 stages 3 ... arrival_ps 205.5
                         pass 2 register_mean_slow_ps 265.7 target_ps 195.7
                         g_bank\[0\] ... bare_ps 180.2 stages 1 ... arrival_ps 206.4
   final/clocks.rpt      advance_ps 59.6 to 85.7 at SS (banks 4 and 5 at 85.7 and 81.1)
   final/timing.rpt      worst slack max 26.0
   final/hold.rpt        worst slack min 4.2

The register mean now stays where the tree left it (265.7 ps in both passes). But the one net
from the macro root to eight chains across the core put about 50 ps of wire ahead of them, and
each chain added to it delayed the others, so the second pass found the western banks 48 ps
later than the first. Banks 4 and 5, nearest the pin, could not be made later than the target
with no stage, and came out over the 80 ps bound once routed.

Fix. The macro root drives one BUFx12 in each pair channel, and each chain starts there (R14).
