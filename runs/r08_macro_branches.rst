R08: macro branches aimed twice
===============================

The RTL of R05 and R07, with the clock tree stage aiming the macro branches at 60 ps and
aiming again at the register mean that the taps leave.

.. code-block:: text

   cts/macro_clock.rpt   pass 1 register_mean_slow_ps 270.0 target_ps 210.0
                         pass 2 register_mean_slow_ps 284.3 target_ps 224.3
   final/clocks.rpt      macro ... corner slow ... advance_ps 58.5 ... 70.1
   final/timing.rpt      worst slack max 40.3
   final/hold.rpt        worst slack min 5.9

All eight branches came within 59 to 70 ps of the register mean on the extracted route, against
72 to 107 ps in R07. The second pass moved one branch (bank 4). Setup and hold in func were met
after the route, so the ECO stage kept the routed design as it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R08
   * - Macro clock advance at SS, extracted
     - 72 to 107 ps
     - 59 to 70 ps
   * - Macro clock advance at FF, extracted
     - 40 to 57 ps
     - 31 to 38 ps
   * - core_clk insertion and skew at SS, registers
     - 292 ps, 26.4 ps
     - 275 ps, 34.2 ps
   * - Setup WNS at SS
     - +42.6 ps
     - +40.3 ps
   * - Hold WNS (func)
     - +4.7 ps
     - +5.9 ps
   * - Hold buffers (func, shift)
     - not recorded, 61
     - 1,311 and 57
   * - Cells, SLVT share
     - 46,168, 3.80%
     - 46,064, 5.41%
   * - Router violations
     - 0
     - 0
