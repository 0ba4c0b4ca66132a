R07: shift-mode hold repair
===========================

The R05 netlist with the new stage ``hold_shift`` between the hold repair and the global route.

.. code-block:: text

   hold_shift/hold.rpt   cells_added 61
   [INFO RSZ-0046] Found 43 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 61 hold buffers.
   worst slack min 8.0

A first try with a 15 ps margin padded every shift path and added 1,476 buffers, so the margin
is 5 ps, below the 8 ps of the functional repair, and only the crossing paths get buffers.

The routed design met setup and hold in func. The clock report found the register files of the
eastern pairs clocked too early:

.. code-block:: text

   macro g_bank[2].u_bank.u_sram.u_macro corner slow arrival_ps 187.4 advance_ps 104.1
   FAIL g_bank[2].u_bank.u_sram.u_macro is clocked 104.1 ps ahead of the registers at SS, not 40 to 80

Cause. The eastern branches tapped an upper level of the tree, and their long taps loaded it,
which moved the register mean 31 ps later after the branches had been aimed.

Fix. The clock tree stage aims every branch at 60 ps again in a second pass, at the register
mean that the taps leave, where a macro has come more than 10 ps off (R08).

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - Setup WNS at SS, extracted
     - +19.7 ps
     - +42.6 ps
   * - Hold WNS (func), extracted
     - +7.6 ps
     - +4.7 ps
   * - Cells, SLVT share
     - 47,950, 2.66%
     - 46,168, 3.80%
   * - Cell area, utilization
     - 8,896 um2, 54%
     - 8,776 um2, 53%
   * - Macro clock advance at SS
     - 65 to 81 ps
     - 72 to 107 ps
   * - Router violations
     - 0
     - 0
