.. ------------------------------------------------------------------
.. 31_release_run_1_2.rst   release run of release 1.2
.. ------------------------------------------------------------------

=====================================
Run 31: Release run of release 1.2
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
commit ``bfa3566`` (tag ``release-1.2``) with an empty build folder, on
eight threads. The commit differs from run 30's ``6950b12`` in documents,
the tools' notes and the dry run's rows of recorded figures, which the
layout and the sign-off run of ``tmu`` do not read; the rebuilt final DEF
equals run 30's byte for byte. The sign-off command ran with its release
bars, under which nothing may stand open, and the project's scripts
followed. The target ended with exit status 0 after 1,365 s (22.8 min) and
a peak of 9.0 GB. The command's last line was:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The per-check lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    3 of 3 items passed, 39 s
   PASS  structure    6 of 6 items passed, 66 s
   PASS  antenna      1 of 1 items passed, 84 s
   PASS  grid         7 of 7 items passed, 200 s
   PASS  equiv        6 of 6 items passed, 205 s
   PASS  bench        16 of 16 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 366 s
   PASS  crossings    8 of 8 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 439 s
   PASS  electrical   19 of 19 items passed, 443 s
   PASS  slack        30 of 30 items passed, 451 s
   PASS  corners      12 of 12 items passed, 453 s
   PASS  routing      6 of 6 items passed, 693 s
   PASS  rtl          6 of 6 items passed, 700 s
   PASS  power        4 of 4 items passed, 832 s
   PASS  macros       11 of 11 items passed, 878 s
   PASS  constrained  19 of 19 items passed, 879 s
   PASS  exceptions   3 of 3 items passed, 879 s
   PASS  clocks       16 of 16 items passed, 880 s
   PASS  sdc          21 of 21 items passed, 880 s
   PASS  gatesim      24 of 24 items passed, 1023 s
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  ir           2 of 2 items passed, 1054 s
   PASS  lvs          11 of 11 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1186 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s

The figures equal runs 29 and 30 (setup slack 0.2357 ns, hold 0.12282 ns,
143.72 mW). The project's scripts passed: the scan shift simulation (16
chains, 1,226 cycles at 40 ns), the four-state simulation (8 passed), the
clock report, the current density (worst 34.2% of the limit with the glitch
factor of 2.17, VDD Metal1, allowed 60%) and the floorplan check (0 failed,
0 pending).

Under the release bars the command left out the kit's extra DRC rules, as
it does for a release of over 10,000 cells, and ran 590 rules where run 30
ran 862 on the same layout and found nothing. It also noted that density
was not checked, as in runs 29 and 30.

``.ci/run`` passed on a fresh clone of the same commit with an empty home
folder (``8 passed, 0 failed``, 746 s), and earlier on ``37c577c``
(680 s).
