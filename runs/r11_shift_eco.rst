R11: an ECO round in shift mode, withdrawn
==========================================

R10 left one shift-mode hold miss, from ``scan_in[6]`` to the ring register that starts chain 6,
21 ps at SS. The path is an input buffer alone (34 ps), and the ring register is now clocked as
late as the core registers from which scan_in takes its budget.

We tried a second ECO round, in shift mode and in a session of its own, after the functional
one. It found the one endpoint and mended it, but broke the same path in func:

.. code-block:: text

   eco_shift/eco.rpt   before setup_ps 810.3 hold_ps -30.2 electrical 0
                       rerouted_nets 458
                       after setup_ps 810.4 hold_ps 7.5 electrical 0
   (the repair's count of hold buffers: tools/logs/r11_shift_eco.txt)
   final/timing.rpt    worst slack max -27.3
                       u_ring_node.ring_out_data[38]$_DFF_P_/SI (SDFHx2_ASAP7_75t_L)  892.9  920.2  -27.3 (VIOLATED)

Cause. In func the same path is bounded by the crossing's maximum delay of one core period,
counted from the 450 ps input budget, and the shift session does not see that bound. The repair
also timed the new buffers' nets without wire, because the extraction read back before it
covered only the nets that were there, so it kept adding buffers (228 for one endpoint).

Fix. The shift round was taken out of the flow. The ECO stage now repairs on the placement's
estimate and judges the result on a new extraction after the route. The miss of R10 stays open.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R11
   * - Hold in shift, sign-off at SS
     - -21.0 ps (1 endpoint)
     - +7.5 ps by the flow
   * - Setup WNS (func)
     - +32.1 ps
     - -27.3 ps
   * - Cells
     - 45,699
     - 45,927
