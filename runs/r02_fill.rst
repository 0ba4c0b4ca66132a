R02: fill cells by flavour
==========================

The second pass, on a newer RTL and with the macro branches aimed at 85 ps (from the misread
figures of R01), routed clean and stopped at the fill stage.

The filler placer's error is in ``tools/logs/r02_fill.txt``.

Cause. The rows hold cells of three threshold flavours, and the filler placer needs a filler of
the same implant beside each cell. Only the LVT fillers were named.

Fix. The fill stage and the ECO stage name the fillers of all three flavours
(``FILLER_ASAP7_75t_*`` and ``FILLERxp5_ASAP7_75t_*``).

.. list-table::
   :header-rows: 1

   * - Figure
     - R01
     - R02
   * - Global route overflow
     - 0
     - 0
   * - Router violations
     - 0
     - 0
   * - Stage reached
     - detailed route
     - antenna (fill failed)
