R58 and R59: release 1.3
========================

R58 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of 4905df6, with its
build folder empty at the start. It rebuilt release 1.1's layout and signed it off as ``osb``,
applied ECO 1 to its routed database and signed off release 1.2 as ``osb_eco1``, laid out the
1.2 GHz grade and signed it off as ``osb_1200``, and ran the own checks with their bad cases on
all three layouts. It took 2 h 33 min. R59 is ``signoff run signoff/osb_1200.toml --release`` on
R58's build, in a clone of the commit that holds R58's record. The sign-off verdicts are in
``runs/r58_signoff_excerpt.txt``.

R58
---

============================  ==================  ==================  ==================
Check                         ``osb`` (1.1)       ``osb_eco1`` (1.2)  ``osb_1200``
============================  ==================  ==================  ==================
Sign-off                      SIGNOFF PASS, 29    SIGNOFF PASS, 30    SIGNOFF PASS, 30
``rebuilt``                   7 of 7              7 of 7              7 of 7
``frozen``                    not applicable      7 of 7              4 of 4
Setup at SS, func             +37.7 ps (909)      +38.5 ps (909)      +19.5 ps (833)
Hold at FF, both modes        +9.3 ps             +9.3 ps             +9.6 ps
Static drop, worst rail       1.01%               1.01%               1.13%
Power on the workload         92.1 mW             92.1 mW             100.4 mW
Leakage in that power         1.06 mW             1.06 mW             1.10 mW
Placed cells                  46,539              46,709              47,360
Own equivalence proof         equal               equal               equal
Scan shift simulation         7,518 bits          7,764 bits          7,540 bits
============================  ==================  ==================  ==================

Every own check passed on each layout, and each bad case failed: the clock report on the placed
design, the SLVT share with every RVT cell made SLVT, the macro inputs at a limit of one buffer,
the scan simulation with two chains' ends swapped, the equivalence proof with an AND gate made an
OR, the four-state check without the fill skid's reset, the view check with the slow view under
the fast name, the path classes with a renamed macro and a missing SPEF, the floorplan check on
its bad layout (release 1.1 and the grade), and the drop traced per layer with every current
doubled. On the grade the equivalence checker rejected the netlist with an AND gate made an OR as
undecided (exit 2, no relation found between the registers) after 28 minutes, where it had shown
the difference on releases 1.1 and 1.2 (exit 1). The bad case fails as it must, but on the
grade it did not show where the netlists differ. The grade's final DEF, netlist, GDS and views were equal byte for byte to R57's in the
work tree, so ``make osb_1200_clock_pins`` on R57's layout (hold at least +10.2 ps at FF and
+18.8 ps at SS) and the picture stand for R58.

``make path_classes`` on the grade in R58 wrote ``runs/r58_path_classes_1200.txt``, copied here
unchanged: at SS in func the clock is limited by ``wb_in`` (+15.5 ps with the port's driver on the
clock pins), then the residency compare (+22.8 ps) and the ``dop_`` inputs (+25.9 ps).

The grade's drop traced per layer (``make ir_layers``) agreed with sign-off's on both rails:

.. code-block:: text

   VDD g_bank[4].u_bank.u_sram.u_macro (u_macro$): sign-off 6.88 mV, traced 6.87 mV
   VDD _47729_ (other cells): sign-off 7.59 mV, traced 7.59 mV
   VSS g_bank[6].u_bank.u_sram.u_macro (u_macro$): sign-off 7.74 mV, traced 7.74 mV
   VSS _47729_ (other cells): sign-off 7.90 mV, traced 7.90 mV

That is 1.08% on VDD and 1.13% on VSS, against release 1.2's 0.90% and 1.01%, within the
block's 1.5%.

SLVT costs the grade little leakage. Its 4,106 SLVT cells (8.68%, against release 1.2's 1,280)
raise the leakage on the workload at the typical corner from 1.06 to 1.10 mW. Of the grade's
8.2 mW more power, 6.9 mW is the register files' 3.82 mW against 3.5 mW each, and the rest the
faster clock's switching.

R59
---

``signoff run signoff/osb_1200.toml --release`` in a clone of dde7d6c, with its build folder
linked to R58's, ended SIGNOFF PASS (31 passed; lock 3 of 3, record 18 of 18, ``rebuilt`` 7 of
7, ``frozen`` 4 of 4) in 30 minutes. At the release bars only the port bench counts: the mutants
score 100% and 90% (control), with mutants 101 and 106 surviving as in releases 1.1 and 1.2, and
coverage is 100% of lines and 99.5% of branches, the counter's stop at its maximum left open as
in release 1.2.
