R03: detailed route stops with violations
=========================================

On the RTL of the next hour the global route had no overflow, but the router's own estimate of the
detailed route rose (7.2% of the die above what detailed routing can fill, against 6.6% in
R01), and the detailed route gave up after four rounds.

The router's and the extractor's last lines are in ``tools/logs/r03_route_stops.txt``.

Of the 180 markers, 77 were end-of-line keep-outs and 33 end-of-line spacings, mostly on M2, and
23 were shorts. Most lay in the channel of banks 0 and 1 (43 in x 60 to 70 um, y 70 to 80 um),
where the Q and W registers, the hold buffers and the macro pins meet, and in the crossbar
between the pairs.

Cause. The router ends a call early when its remaining markers sit at pins and supply wires and
do not move from one round to the next. It makes new starts only when it is given time.

Fix. The route stage passes the router's time limit (half an hour, from the tool settings), and
fails if any violation is left, so that no later stage extracts a layout with shorts. The
floorplan and density were kept: the same netlist size routed clean in R01 and R02, and the
next run (R04) routed clean in its time.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - Die above detailed-route capacity (estimate)
     - 7.2%
     - 7.5%
   * - Global route overflow
     - 0
     - 0
   * - Router violations at the end
     - 180
     - 0
