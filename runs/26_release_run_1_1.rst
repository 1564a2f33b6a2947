.. ------------------------------------------------------------------
.. 26_release_run_1_1.rst   release run of release 1.1
.. ------------------------------------------------------------------

=====================================
Run 26: Release run of release 1.1
=====================================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``d97fe9d`` (tag ``release-1.1``) with an empty build folder, on eight
threads. The commit differs from run 25's ``e1b71a8`` in documents and in
the glitch measurement's own scripts, which the layout and the sign-off run
do not read, and the rebuilt layout gave the same figures. The sign-off
command ran with its release bars, under which nothing may stand open, and
the project's scripts followed. The target ended with exit status 0 after
1,222 s (20.4 min). The command's last line was:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The per-check lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    3 of 3 items passed, 58 s
   PASS  grid         7 of 7 items passed, 108 s
   PASS  structure    6 of 6 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  crossings    8 of 8 items passed, 288 s
   PASS  bench        16 of 16 items passed, 354 s
   PASS  macros       11 of 11 items passed, 356 s
   PASS  parasitics   3 of 3 items passed, 358 s
   PASS  electrical   19 of 19 items passed, 363 s
   PASS  slack        30 of 30 items passed, 370 s
   PASS  corners      12 of 12 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 658 s
   PASS  power        4 of 4 items passed, 737 s
   PASS  routing      6 of 6 items passed, 778 s
   PASS  clocks       16 of 16 items passed, 781 s
   PASS  constrained  19 of 19 items passed, 781 s
   PASS  exceptions   3 of 3 items passed, 781 s
   PASS  sdc          21 of 21 items passed, 782 s
   PASS  rtl          6 of 6 items passed, 838 s
   PASS  lvs          11 of 11 items passed, 887 s
   PASS  gatesim      24 of 24 items passed, 887 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  drc          3 of 3 items passed, 1050 s
   PASS  mutants      2 of 2 items passed, 1056 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The figures equal run 25's (setup slack 0.26181 ns, hold 0.11299 ns,
141.83 mW). The project's scripts passed: the scan shift simulation (16
chains, 1,226 cycles at 40 ns), the four-state simulation (8 passed), the
clock report, the current density (worst 45.1% of the limit with the glitch
factor of 2.17, VDD Metal1, allowed 60%) and the floorplan check (0 failed).

Under the release bars the command left out the kit's extra DRC rules, as it
does for a release of over 10,000 cells; run 25 ran them on the same layout
and found nothing. The command also noted that density was not checked, as
it did in runs 20, 21 and 25. ``make ci`` passed on a fresh clone of the
same commit with an empty home folder and four threads (7 passed, 0 failed,
465 s).

The stricter antenna deck (run 14's command, ``-rd threads=4``) ran afterwards
on the GDS of release 1.1's layout, rebuilt from the same DEF as runs 25 and
26 (KLayout's stream compare finds no difference from run 26's GDS), in
1,416 s and 4.9 GB, with exit status 0. All 31 rule categories were evaluated
and the report holds no item: no net over a ratio of 200, none over 220.
