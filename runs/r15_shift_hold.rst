R15: shift-mode delay cells held
================================

R14's layout with the cells of the shift-mode hold stage held (dont_touch) through the later
repairs. Only that stage and the ones after it ran again.

.. code-block:: text

   hold_shift/hold.rpt   cells_added 34
   final/osb.def         hold9033 HB4xp67_ASAP7_75t_R
   eco/eco.rpt           before setup_ps 7.6 hold_ps 4.9 electrical 2
                         round 1 setup_ps 7.6 hold_ps 4.9 electrical 0
   final/clocks.rpt      advance_ps 49.8 to 72.1 at SS, all eight macros

Sign-off timing on this database (``signoff run signoff/osb.toml --only slack -D
build=build/r15``) met every mode at every corner, and asked for the pending row of the shift
path to be removed:

.. code-block:: text

   fail pending/hold/shift/*: nothing fails under the pending row osb:slack:hold/shift/*: remove the row
   figures: period_ns=0.909 setup_slack_ns=0.017887 hold_slack_ns=0.003168

The path from ``scan_in[6]`` now has 62.7 ps of hold in shift at SS, and it became the worst
setup path in func (+17.9 ps against the 909 ps bound of the crossing). The ``HB4xp67`` is
larger than the path needs, and a smaller cell would have balanced the two modes better. The
worst hold is +3.2 ps at FF in func, on scan paths from the fill spare registers into the
writeback tag.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off timing)
     - R10
     - R15
   * - Setup at SS, func
     - +42.8 ps
     - +17.9 ps
   * - Hold, func, SS / TT / FF
     - +8.4 / +7.3 / +4.9 ps
     - +12.6 / +7.9 / +3.2 ps
   * - Hold, shift, SS / TT / FF
     - -21.0 / -14.3 / -6.9 ps
     - +12.6 / +7.9 / +3.2 ps
   * - Macro clock advance at SS (flow's report)
     - 27 to 76 ps
     - 50 to 72 ps
