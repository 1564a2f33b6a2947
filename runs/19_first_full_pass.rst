.. ------------------------------------------------------------------
.. 19_first_full_pass.rst   first full sign-off run that passed
.. ------------------------------------------------------------------

====================================
Run 19: First full sign-off run pass
====================================

``make signoff`` ran on a fresh clone of commit ``452ade3`` with an empty
build folder, on eight threads. It rebuilt the layout from synthesis to GDS,
ran the sign-off command and then the project's own scripts, and ended with
exit status 0 after 3,076 s (51 min). The command's last line was:

.. code-block:: text

   SIGNOFF PASS tmu: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The per-check lines, with the time from the start of the command's run, were:

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    6 of 6 items passed, 58 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  placement    3 of 3 items passed, 128 s
   PASS  antenna      1 of 1 items passed, 150 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  crossings    6 of 6 items passed, 219 s
   PASS  bench        16 of 16 items passed, 249 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 387 s
   PASS  electrical   19 of 19 items passed, 387 s
   PASS  slack        30 of 30 items passed, 390 s
   PASS  corners      12 of 12 items passed, 390 s
   PASS  macros       11 of 11 items passed, 590 s
   PASS  routing      6 of 6 items passed, 701 s
   PASS  rtl          6 of 6 items passed, 708 s
   PASS  exceptions   3 of 3 items passed, 794 s
   PASS  constrained  19 of 19 items passed, 794 s
   PASS  clocks       16 of 16 items passed, 795 s
   PASS  sdc          21 of 21 items passed, 795 s
   PASS  power        4 of 4 items passed, 813 s
   PASS  ir           2 of 2 items passed, 960 s
   PASS  lvs          11 of 11 items passed, 978 s
   PASS  gatesim      24 of 24 items passed, 981 s
   PASS  mutants      2 of 2 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 2929 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The rebuilt layout equals run 08's (setup +0.283 ns at slow, hold +0.084 ns
at fast, 143.55 mW), and every recorded figure agreed. The project's scripts
passed: the scan shift simulation traced all 16 chains, the four-state
simulation found every control output known after reset (8 passed), the
clock report found no port register beyond its limit, the current density
was at most 45.4% of the limit (VSS, Metal1), and the floorplan check passed
with 0 failed.

Not judged in this run: the clone lay where no locked copy of the limits is
found beside it, so ``lock`` had nothing to compare and reported N/A. The
layout of this commit has no committed views, so ``rebuilt`` was N/A too.
The layout's own global-route overflow (10 tracks at the first route) is a
figure of the project's flow check and stands in ``signoff/pending``; the
command does not judge it. Run 20 repeats the whole run on the closed
layout.
