R63 and R64: release 1.4
========================

R63 is ``make -j2 signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of db03a46, with its
build folder empty at the start. It built release 1.1's layout, applied ECO 1 to it, laid out the
1.2 GHz grade and ``osb_lp``, then signed off ``osb`` and ``osb_eco1`` as one chain and
``osb_1200`` and ``osb_lp`` as another, side by side, and ran the own checks with their bad cases
on all four layouts. It took 2 h 24 min. R64 is ``signoff run signoff/osb_lp.toml --release`` on
R63's build, in a clone of the commit that holds R63's record (7855a5d). The sign-off excerpts
are in ``runs/r63_signoff_excerpt.txt``.

A first try of R63 on a82eb3e was stopped after about 15 minutes: its chain of the grade
and ``osb_lp`` started sign-off before the ECO's final database existed, which both levels'
``[frozen]`` tables start from, and the grade's ``frozen`` check ended with an error. db03a46
builds every layout before either chain starts.

R63
---

============================  ==============  ==================  ==============  ==============
Check                         ``osb`` (1.1)   ``osb_eco1`` (1.2)  ``osb_1200``    ``osb_lp``
============================  ==============  ==================  ==============  ==============
Sign-off                      PASS, 29        PASS, 30            PASS, 30        PASS, 30
``rebuilt``                   7 of 7          7 of 7              7 of 7          7 of 7
``frozen``                    not applicable  7 of 7              4 of 4          4 of 4
Setup at SS, func             +37.7 ps        +38.5 ps            +19.5 ps (833)  +44.8 ps
Hold at FF, both modes        +9.3 ps         +9.3 ps             +9.6 ps         +9.2 ps
Static drop, worst rail       1.01%           1.01%               1.13%           0.85%
Power on the workload         92.1 mW         92.1 mW             100.4 mW        72.6 mW
Leakage in that power         1.06 mW         1.06 mW             1.10 mW         1.08 mW
Placed cells                  46,539          46,709              47,360          47,522
Own equivalence proof         equal           equal               equal           equal
Equivalence bad case          unequal         unequal             undecided       unequal
Scan shift simulation         7,518 bits      7,764 bits          7,540 bits      7,540 bits
============================  ==============  ==================  ==============  ==============

Every own check passed on each layout, and each bad case failed. The new ones: the clock report's
macro clock pins made the weakest driver of their kind (BUFx2 for the branch buffer, ICGx1 for
the macro gates) fail on slew at SS and TT on all four layouts, and the power report by group
agreed with sign-off within 0.3 mW on all four and failed on an activity file without bank 7 and
on the idle run's window. The grade's equivalence bad case ended undecided again (exit 2), as in
R58.

Release 1.1's, release 1.2's and the grade's views were equal to the committed ones, and the
records of ``osb``, ``osb_eco1`` and ``osb_1200`` came out as recorded. ``osb_lp``'s final DEF,
netlist, GDS and views were equal byte for byte to R61's in the work tree, so the clock-pin
sessions and the picture of R61 stand for R63. ``make path_classes`` on ``osb_lp`` wrote
``runs/r63_path_classes_lp.txt``: at SS in func the clock is limited by ``wb_in`` (+40.9 ps with
the port's driver on the clock pins), then the residency compare (+50.0 ps) and the macro gates'
enables (+68.3 ps).

The power report by group (``make power_groups``) on ``osb_lp``:

.. code-block:: text

   group (mW)                                   cells  internal switching   leakage     total
   register files: rclk and wclk pins               8    27.301     0.000     0.000    27.301
   register files: other pins                       8     0.046     0.110     0.000     0.155
   register files: leakage                          8     0.000     0.000     1.031     1.031
   clock tree: trunk                               84     0.281     0.388     0.000     0.668
   clock tree: under the clock gates              540     0.468     0.713     0.002     1.183
   clock tree: macro branch                        33     0.096     0.178     0.000     0.274
   clock gates                                     72     0.086     0.111     0.003     0.199
   registers                                     7028     4.039     0.956     0.004     5.000
   buffers and inverters outside the tree       17116     0.896     5.513     0.020     6.429
   other logic                                  22649     1.122     1.185     0.019     2.325
   logic part (total less register files)       47522     6.988     9.043     0.047    16.078
   total from the simulation                             34.334     9.153     1.078    44.565
   limits' figure, 3.5 mW a register file           8                                  28.000
   total with the limits' figure                                                       72.565

   registers clocked on every cycle: 467 of 7028 (6.6%)
   register file clock pins pulsed on every cycle: 0 of 16

   logic part against sign-off     report  sign-off difference     limit
   internal                         6.988     7.013    -0.026     0.300
   switching                        9.043     9.087    -0.044     0.300
   leakage                          0.047     0.048    -0.001     0.300
   total                           16.078    16.149    -0.071     0.300
   sign-off power_mw 72.622, report with the limits' figure 72.565
   PASS power by group agrees with sign-off within 0.3 mW

R64
---

``signoff run signoff/osb_lp.toml --release`` in a clone of 7855a5d, with its build folder
linked to R63's, ended SIGNOFF PASS (31 passed; lock 3 of 3, record 18 of 18, ``rebuilt`` 7 of
7, ``frozen`` 4 of 4) in 21 minutes. At the release bars only the port bench counts: the
mutants score 100% and 90% (control), with mutants 101 and 106 surviving as in releases 1.2 and
1.3, and coverage is 100% of lines and 99.5% of branches (the branch left open is the
head-stall counter's stop at its maximum, as in release 1.2).

CI
--

``.ci/run`` on clean clones: TEST PASS in 27 minutes on b51bae2 while R63 ran beside it, and in
4 minutes on d468d9f, which runs the three levels' equivalence checks and early sign-off side by
side.
