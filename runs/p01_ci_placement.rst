P01: placement as CI runs it
============================

``make test`` on a clean clone of commit 9aa0466 (eight threads) took the RTL
through synthesis, the floorplan, the grid, the scan swap, global placement,
stitching and detailed placement, timed at SS in func with ideal clocks and
wires estimated from the placement.

.. code-block:: text

   place/timing.rpt   worst slack max -5.0   tns max -5.0
   u_accum.g_entry[0].entry[337]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  841.7  846.7   -5.0 (VIOLATED)
   g_bank[0].u_bank.write_data[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  847.2  846.6    0.6 (MET)
   place/vt.rpt       cells 41965 slvt 1411 share_pct 3.36 limit_pct 28
   place/area.rpt     Design area 8416 um^2 51% utilization.

The worst path starts at ``wb_ready`` (450 ps input budget) and ends on the
first writeback queue entry. The next
runs from the accumulator capture register at the north edge to bank 0's W
register in its channel, across the die. Both are within the trial bound of
5% of the period (-45 ps). Repair after the clock tree closes them in R10
(setup +42.8 ps at sign-off), so we left them for now. The first placement of
the trial netlist, on the RTL of that hour, had read +35.3 ps, with the lookup
stage (skid pointer, tag compare, hit encode into ``l_tile``) as its worst
path.
