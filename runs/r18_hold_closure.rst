R18 to R34: hold margins, the scan input path and the macro clocks
==================================================================

R17 signed off with +3.2 ps of hold at FF and a scan input path as the worst setup path in func.
These runs widened the hold margins at their causes and moved that path off the top. Each ran
the flow from the first stage that changed, on eight threads, and was judged by
``signoff run signoff/osb.toml --only slack`` on its build. Slacks below are sign-off's, in ps.

R18: the starting point
-----------------------

R18 rebuilt R17's scripts (d7709c1, with the new lock) on a new machine and gave R17's sign-off
figures to the last digit. Its worst paths:

.. code-block:: text

   setup/func/SS  +17.9  scan_in[6] -> u_ring_node.ring_out_data[38]/SI   (max_delay 909)
       0.7383 v scan_in[6] (in)
       0.8512 v hold9033/Y (HB4xp67_ASAP7_75t_R)      113 ps at SS
       0.8758 v u_ring_node.ring_out_data[38]/SI
   hold/func/FF    +3.2  u_fill.spare[583] -> u_writeback.tag[11]/SI
   hold/func/FF    +4.0  acc_data[186] -> u_accum.a0_data[186]/D
   hold/func/FF    +4.1  u_accum.g_entry[0].entry[132] -> u_accum.g_entry[1].entry[171]/SI

Three classes were thin at FF: scan hops (Q to SI), the acc\_ inputs and, in shift, the ring
crossing. The worst setup path was scan_in[6] into a ring register: the stitching had begun chain
6 on a ring register, so the port, timed against core_clk, fed ring_clk, and the shift hold
stage put 113 ps of delay cell there against the crossing's bound of one core period.

Causes and fixes
----------------

- **Reference register.** The hold stages read the constraints before estimating wires, so the
  port budgets counted from another register than sign-off's. They now estimate first.
- **Scan hops.** A hop joins flops of different gated branches, and on the routed tree the
  capture clock came up to 5 ps later than in the hold stage's estimate. The hops have a whole
  period of setup slack, so a third repair pass gives them a 12 ps margin with the data pins'
  checks set aside. In R19 this added 617 delay cells.
- **Router violations beside a macro's pins (R19).** Detailed routing ended with 3 violations at g_bank[3]'s read-data pins
  beside the macro's M4 supply bar. The route stage now takes the wires off the nets of the
  macro's pins near a violation and routes again. R20 closed in the second round (27 nets).
- **Scan input cell.** R19 to R23 stepped each delay cell of the shift hold stage down to the
  smallest that kept the margin (HB4 to HB3 in R20, HB2 in R21). From R21 the worst func setup
  path was a functional one.
- **ECO undoing hold.** In R21 the ECO's slew repair swapped 23 HB1 delay cells, one of them a
  port's input buffer that the hold repair had turned into a delay cell, for BUFx2, and
  acc_data[211] fell to +2.0 ps at FF. The hold stage now holds the port buffers, and the ECO
  holds the delay cells (R23).
- **acc\_ and ring_in\_ inputs.** The estimate puts the wire from a port buffer to its register
  about 10 ps slower than the route, and the capture branch a few ps earlier. R22 repaired these
  inputs 6 ps early and left +4.3 ps; R29 repairs them 16 ps early, at the cost of about 400 delay
  cells. Their setup slack is over 250 ps.
- **Stitching order (R25).** Every chain now starts on a core_clk register, and the ring
  registers follow the first flop behind lockup latches (two in chain 6). scan_in no longer feeds
  a crossing and needs no large delay cell. The router's timing view had left out the
  crossing's bound behind scan_in[6], which made that input's setup 218 ps optimistic (view check
  on R18's views); from R25 the view check passes on every port. The trim then only thinned the
  crossing's cells (R26: +5.7 ps in shift at FF), so R28 took it out.
- **Shift crossing.** OpenSTA drops a clock gate's rising arc when its test enable is held at 1,
  so the shift stage did not see registers behind gates. It now sets the gates' test enable to 0
  for its repair, and repairs to 8 ps.

R24 wrote the timing views with OpenSTA's ``write_timing_model`` from R23's layout, because the
router's views had failed the view check on the fill\_, ring_in\_ and wb_ready inputs. Every port
of R24's views failed it by about 47 ps of setup at SS, so the router writes the views again. R27
(the gates' test enable in the shift stage, with the trim still in) gave R26's layout again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 22 38

   * - Run
     - Setup, func SS
     - Hold, func SS / TT / FF
     - Hold, shift SS / TT / FF
     - Worst hold at FF
   * - R18
     - +17.9
     - +12.6 / +7.9 / +3.2
     - +12.6 / +7.9 / +3.2
     - scan hop into u_writeback.tag[11]
   * - R20
     - +43.4
     - +17.4 / +12.9 / +6.5
     - same
     - ring_in_data[38] to request_write
   * - R21
     - +42.7
     - +10.2 / +10.6 / +2.0
     - same
     - acc_data[211] (ECO's BUFx2)
   * - R22
     - +35.7
     - +11.1 / +4.9 / +4.3
     - same
     - acc_data[88] (ECO's BUFx2)
   * - R23
     - +30.8
     - +31.3 / +19.6 / +10.4
     - +18.6 / +12.1 / +9.2
     - scan_in[6] in shift
   * - R25
     - +32.9
     - +29.6 / +17.8 / +9.7
     - +17.7 / +12.5 / +5.4
     - crossing, response_data[5] in shift
   * - R26
     - +39.8
     - +28.5 / +18.5 / +10.2
     - +18.3 / +13.0 / +5.7
     - crossing, response_data[5] in shift
   * - R28
     - +39.7
     - +23.7 / +13.6 / +4.7
     - same
     - acc_data[13]
   * - R29
     - +32.9
     - +31.0 / +17.4 / +10.1
     - +21.9 / +14.6 / +6.2
     - crossing, response_data[9] in shift

R30, ``make signoff`` on a clean checkout of e2accb0, rebuilt R29's DEF exactly, and sign-off's
electrical check failed: placement's BUFx2 at the scan_en port drove the 23 BUFx12 trunk buffers
of the scan enable tree and five slew buffers across the die, with 382 ps of slew at SS against
the limit of 320 ps. The flow's own ECO check had not seen it. The run was stopped, and R31 swaps
that buffer for a BUFx12 in the clock tree stage (ae1d0bc). Global route's timing repair sizes it
back to BUFx2, which was found only after R31: R31 passes the slew check because placement moved
with the swap and the trunk's slew buffers with it (worst slew 252 ps at SS, on the input of a
slew buffer on that net), not because the BUFx12 stays. Holding that buffer through the later
repairs is the open fix. R31's figures:

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 22 38

   * - Run
     - Setup, func SS
     - Hold, func SS / TT / FF
     - Hold, shift SS / TT / FF
     - Worst hold at FF
   * - R31
     - +35.8
     - +28.8 / +16.8 / +8.0
     - +26.9 / +16.8 / +8.0
     - scan hop into u_crossbar.x_data[147]

In R29 the worst setup path at SS in func is functional: ``wb_ready`` to the enable of
``u_accum.g_entry[2].u_gate.u_icg``, +32.9 ps (input budget 450 ps, then six cells to the clock
gate). R29 has 46,720 cells (45,683 in R18) and 8,822 um2 of cell area (8,749), 54% of the core;
SLVT is 4.73% of the cells. In R31 the worst setup path is again ``wb_ready`` into an accumulator
entry's clock gate (+35.8 ps), slew and capacitance pass, and the thinnest hold is +8.0 ps at FF
on a scan hop; R31 has 46,798 cells, 8,822 um2, SLVT 4.16%.

R32 and R34: the register files' clock
---------------------------------------

R32, ``make signoff`` on a clean checkout of ae1d0bc, rebuilt R31 exactly and ended SIGNOFF
PASS, but the project's clock report failed:

.. code-block:: text

   clock core_clk corner slow registers 6931 insertion_min_ps 291.9 insertion_mean_ps 301.0 ... skew_ps 21.9
   FAIL g_bank[0].u_bank.u_sram.u_macro is clocked 87.3 ps ahead of the registers at SS, not 40 to 80
   ...
   FAIL g_bank[7].u_bank.u_sram.u_macro is clocked 90.9 ps ahead of the registers at SS, not 40 to 80

Since R25 the core_clk tree is about 45 ps longer (mean 301.0 ps at SS against 254.9 ps in R17)
and its skew smaller (21.9 ps against 33.4 ps). The clock tree stage aims the register files'
branches at the register mean of its own estimate less 70 ps, which had allowed for the branches
and the registers moving alike on the route. With R25's tree the registers came 6 ps earlier
than estimated and the branches 17 to 26 ps earlier, so the advance grew to 81 to 91 ps. R34
aims at 50 ps:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - R31 and R32 (aim 70 ps)
     - R34 (aim 50 ps)
   * - Macro advance at SS, own clock report
     - 81.5 to 90.9 ps
     - 57.6 to 66.4 ps
   * - Setup, func SS
     - +35.8
     - +44.9
   * - Hold, func SS / TT / FF
     - +28.8 / +16.8 / +8.0
     - +26.5 / +15.2 / +8.6
   * - Hold, shift SS / TT / FF
     - +26.9 / +16.8 / +8.0
     - +25.1 / +15.2 / +8.2
   * - Cells, cell area
     - 46,798, 8,822 um2
     - 47,131, 8,846 um2

The worst setup path of R34 is ``wb_ready`` into the enable of ``u_accum.g_entry[1].u_gate.u_icg``
(+44.9 ps); the worst hold at FF is a scan hop in the residency table in func (+8.6 ps) and the
ring crossing from ``response_data[15]`` in shift (+8.2 ps). Why the core_clk tree grew with the
new stitching was not established; the second lockup latch of chain 6, a core_clk sink among the
ring registers, is the suspect.
