R00: bank count from trial synthesis
====================================

The specification allows 6 to 10 banks once trial synthesis gives the area,
and fewer than 8 can't deliver 512 bits per cycle. We synthesized the RTL of
commit f4a0eb9 at 8, 9 and 10 banks with the project's synthesis script at
909 ps (``make synth NUM_BANKS=N BUILD=build/trialN THREADS=4``).

.. list-table::
   :header-rows: 1

   * - Banks
     - Cells
     - Registers
     - Area with macros (um2)
     - Worst slack, ideal clocks (ps)
   * - 8
     - 36,334
     - 7,000
     - 7,316
     - -105
   * - 9
     - 47,424
     - not read
     - 8,872
     - -190
   * - 10
     - 44,625
     - not read
     - 8,912
     - -168

.. code-block:: text

   build/trial8/synth/results.rpt    cells 36334  area 7315.672  worst slack -105.4495
   build/trial9/synth/results.rpt    cells 47424  area 8872.384  worst slack -190.3612
   build/trial10/synth/results.rpt   cells 44625  area 8912.440  worst slack -167.7962

At 9 and 10 banks the map (word ``w`` of row ``R`` at bank ``(w + 2R) mod
NUM_BANKS``) stays conflict-free, but the residency table still holds 32
fragments of four rows, so the extra banks add no capacity, no bandwidth and
no better fill bound. What they add is one or two more macros, a wider
crossbar, rotation logic that is no longer a fixed pattern, and slower
paths. At 10 banks the placed design would come nearer the planned 48,000
cells, but only with cells that serve no function, which the requirements
rule out. We keep 8 banks. The placed count at 8 banks is given in the
README from the last whole layout run, and replaces the plan's estimate.
