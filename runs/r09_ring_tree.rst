R09: ring tree balanced to the core tree
========================================

R08's sign-off timing still missed hold in shift between the two clock domains, on fewer paths
and by less than R05:

.. code-block:: text

   fail hold/shift/SS: -0.045102 ns (at least 0), u_ring_node.request_wdata[2]$_DFF_P_/QN to
     u_regs.status[2]$_SDFF_PP0_/D; 7 of 15169 endpoints miss, by 0.2409 ns in all
   fail hold/shift/FF: -0.042406 ns (at least 0), ...; 10 of 15169 endpoints miss, by 0.2831 ns in all

Cause. The shift-mode hold repair works on placement estimates, and the repairs after it (setup
and hold in func, on global routes) moved these paths by more than its 5 ps margin. The cause
under it is the 200 ps between the two trees, which every path of the crossing has to make up
in shift.

Fix. The clock tree stage delays the ring tree at its root, with HB4xp67 cells beside the
ring_clk pin, until its register mean lies within 20 ps of the core tree's at SS. In func the
two clocks are unrelated and the ring port budgets count from the ring registers' own mean, so
the delay costs nothing there.

.. code-block:: text

   cts/ring_clock.rpt   core_mean_slow_ps 270.0 ring_mean_slow_ps 80.3
                        delay_cells 3 ring_mean_slow_ps 266.5
   eco/eco.rpt          before setup_ps 36.1 hold_ps 6.7 electrical 2
                        rerouted_nets 2
                        after setup_ps 36.1 hold_ps 6.7 electrical 0

The shift-mode repair then needed 27 buffers instead of 57. The ECO stage found two nets over a
design-rule limit on the extracted route, repaired them and routed them again.

The macro branches came out less early than in R08, although the tree stage aimed them the
same way and its estimate gave 57 to 67 ps: on the extracted route the core_clk registers moved
20 ps earlier than the estimate, and the western pairs' branches did not.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - ring_clk and core_clk register mean at SS
     - 79 ps, 275 ps
     - 269 ps, 264 ps
   * - ring_clk and core_clk register mean at FF
     - 43 ps, 155 ps
     - 146 ps, 152 ps
   * - Shift-mode hold buffers
     - 57
     - 27
   * - Macro clock advance at SS, extracted
     - 59 to 70 ps
     - 30 to 60 ps
   * - Setup WNS at SS
     - +40.3 ps
     - +36.1 ps
   * - Hold WNS (func)
     - +5.9 ps
     - +6.7 ps
   * - Cells, SLVT share
     - 46,064, 5.41%
     - 45,936, 3.01%
   * - Cell area, utilization
     - 8,770 um2, 53%
     - 8,738 um2, 53%
