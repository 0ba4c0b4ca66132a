R01: first route
================

The first pass of the new stages on the placed netlist of that hour, from the clock tree to a
detailed route, in ``build/osb``.

The flow reached a clean detailed route (no violation). Its reports after the route read setup
+102.9 ps and hold -10.4 ps (TNS -796 ps), with a core_clk insertion of 197 ps at SS against
306 ps on the placement estimate, and a macro clock advance of 37 to 54 ps against 49 to 77 ps.

.. code-block:: text

   route/timing.rpt   worst slack max 102.9
   route/hold.rpt     worst slack min -10.4   tns min -796.0
   route/clocks.rpt   clock core_clk corner slow ... insertion_mean_ps 196.8 ... skew_ps 41.9

We took these figures for extracted ones and aimed the macro branches at 85 ps by the estimate
in R02. R05 showed that they were not: the router's extraction is not brought to the timer
unless it is written to a SPEF and read back, so every report after the route in R01 to R05 was
timed without any wire at all.

Fix. The route, ECO and final stages extract, write the SPEF and read it back for each corner
(``read_extracted`` in ``flow/reports.tcl``). R05 records the figures on real wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement estimate (CTS stage)
     - After route, without wires
   * - core_clk insertion at SS, mean
     - 306 ps
     - 197 ps
   * - Macro clock advance at SS
     - 49 to 77 ps
     - 37 to 54 ps
   * - Setup WNS at SS
     - +3.7 ps (global route)
     - +102.9 ps
   * - Hold WNS
     - +7.8 ps (global route)
     - -10.4 ps
