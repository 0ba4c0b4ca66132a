R04: detailed route with time to close
======================================

The first run with the router's time limit, on the RTL of the following half hour. Global
routing had no overflow and the router put 7.5% of the die above what detailed routing can fill,
more than in R03. The router left 224 violations after its first start, made new starts and
closed.

The router's violation counts by pass are in ``tools/logs/r04_route_time.txt``.

The run reached the detailed route only, because the RTL changed during it and the next make
started again from synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - R03
     - R04
   * - Setup WNS at SS, global route
     - not recorded
     - +20.0 ps
   * - Hold WNS, global route
     - not recorded
     - +8.9 ps
   * - Cells at global route, SLVT share
     - not recorded
     - 47,318, 5.58%
   * - Router violations at the end
     - 180
     - 0
