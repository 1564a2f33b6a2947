.. ------------------------------------------------------------------
.. 21_release_run.rst   release run of release 1.0
.. ------------------------------------------------------------------

=====================
Run 21: Release run
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran on a fresh clone of commit
``7edff43`` with an empty build folder, on eight threads. The commit differs
from run 20's ``adb51bd`` in documents only, and the rebuilt layout gave the
same figures. The sign-off command ran with its release bars, under which
nothing may stand open, and the project's scripts followed. The target ended
with exit status 0 after 1,167 s (19.5 min). The command's last line was:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The per-check lines were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 31 s
   PASS  grid         7 of 7 items passed, 54 s
   PASS  structure    6 of 6 items passed, 55 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  crossings    8 of 8 items passed, 360 s
   PASS  parasitics   3 of 3 items passed, 390 s
   PASS  electrical   19 of 19 items passed, 391 s
   PASS  corners      12 of 12 items passed, 392 s
   PASS  slack        30 of 30 items passed, 392 s
   PASS  bench        16 of 16 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 498 s
   PASS  power        4 of 4 items passed, 551 s
   PASS  macros       11 of 11 items passed, 569 s
   PASS  clocks       16 of 16 items passed, 716 s
   PASS  constrained  19 of 19 items passed, 716 s
   PASS  exceptions   3 of 3 items passed, 716 s
   PASS  sdc          21 of 21 items passed, 716 s
   PASS  lvs          11 of 11 items passed, 766 s
   PASS  rtl          6 of 6 items passed, 853 s
   PASS  drc          3 of 3 items passed, 861 s
   PASS  ir           2 of 2 items passed, 878 s
   PASS  gatesim      24 of 24 items passed, 892 s
   PASS  routing      6 of 6 items passed, 905 s
   PASS  mutants      2 of 2 items passed, 1024 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The figures equal run 20's (setup slack 0.27297 ns, hold 0.083205 ns,
141.56 mW). The project's scripts passed: the scan shift simulation (16
chains, 1,226 cycles at 40 ns), the four-state simulation (8 passed), the
clock report, the current density (worst 94.6% of the limit, VSS Metal1) and
the floorplan check (0 failed).

Not run: under the release bars the command left out the kit's extra DRC
rules for a block of over 10,000 cells (its note reads "the kit's extra
rules were not run: this is a release of over 10,000 cells"). Run 20 ran the
deck with them on the same layout and found nothing.

The command does not judge the project's own rows of ``signoff/pending``.
One stands: the global route overflows by 15 tracks at the final route
(run 18), which the detailed router clears. That target of the project's
flow is not met, and release 1.0 goes out with it listed as open.

The stricter antenna deck (run 14's command, ``-rd threads=4``) ran on the
GDS of run 20's layout (SHA-256 ``38ab482e...2efc3b17``) in 1,257 s and
4.8 GB, with exit status 0. Its report holds no item: no net over a ratio of
200, none over 220.
