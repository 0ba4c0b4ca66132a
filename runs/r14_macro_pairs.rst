R14: a driver in each pair channel
==================================

R13's layout with the macro root driving one BUFx12 in each pair channel, and each macro's chain
of BUFx4 stages starting at its pair's driver. The register mean stays where the tree left it,
and no macro needed a stage: the trunk from the pin to the four pair drivers puts the eastern
pairs 48 to 50 ps ahead and the western ones 66 to 71 ps ahead.

.. code-block:: text

   cts/macro_clock.rpt   pass 1 register_mean_slow_ps 265.7 target_ps 195.7
                         g_bank\[0\] ... bare_ps 197.7 stages 0 ... arrival_ps 197.7
                         g_bank\[2\] ... bare_ps 227.1 stages 0 ... arrival_ps 227.1
   final/clocks.rpt      core_clk insertion_mean_ps 254.8 skew_ps 33.1 (slow)
                         advance_ps 47.6 to 71.4 at SS, all eight macros
   final/timing.rpt      worst slack max 21.6
   final/hold.rpt        worst slack min 4.6

Sign-off timing on this database (``--only slack``) still failed the shift path from
``scan_in[6]``:

.. code-block:: text

   fail hold/shift/SS: -0.017523 ns (at least 0), scan_in[6] to u_ring_node.ring_out_data[38]$_DFF_P_/SI
   fail hold/shift/FF: -0.004995 ns (at least 0), ...
        0.0193    0.2684 v hold9033/Y (BUFx3_ASAP7_75t_SL)
        0.0160    0.2844 v input5222/Y (BUFx3_ASAP7_75t_SL)

Cause. The shift-mode stage did put an ``HB4xp67`` (``hold9033``) on the path, but the repairs
at global route, which time func alone, resized it into a ``BUFx3`` in SLVT, as they had done
with the port buffer in R10.

Fix. The shift-mode stage holds (dont_touch) the cells that it adds (R15).
