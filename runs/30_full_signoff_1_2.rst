.. ------------------------------------------------------------------
.. 30_full_signoff_1_2.rst   full sign-off of release 1.2
.. ------------------------------------------------------------------

=====================================
Run 30: Full sign-off of release 1.2
=====================================

1. Run
======

``make signoff THREADS=8`` ran on a fresh clone of commit ``6950b12`` with
an empty build folder, on eight threads. The commit holds run 29's recorded
figures in ``runs/signoff.csv``; against run 29's ``6a1be8f`` it adds the
dry run's layer report script and documents, which the layout and the
sign-off run do not read. The target rebuilt the layout from synthesis to
GDS through the ECO round, built the views, ran the sign-off command and
then the project's own scripts, and ended with exit status 0 after 2,879 s
(48.0 min) and a peak of 8.1 GB. The final DEF equals run 29's byte for
byte (and that of run 28's release layout, built on four threads). The
command's last lines were:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0214e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6591e+06 wire_length_um=6.1611e+06 power_mw=143.72
            period_ns=6.45 setup_slack_ns=0.2357 hold_slack_ns=0.12282 timed_endpoints=47806
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The per-check lines, with the time from the start of the command's run,
were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  structure    6 of 6 items passed, 61 s
   PASS  antenna      1 of 1 items passed, 74 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  crossings    8 of 8 items passed, 138 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 199 s
   PASS  macros       11 of 11 items passed, 337 s
   PASS  parasitics   3 of 3 items passed, 363 s
   PASS  electrical   19 of 19 items passed, 365 s
   PASS  slack        30 of 30 items passed, 372 s
   PASS  corners      12 of 12 items passed, 373 s
   PASS  coverage     3 of 3 items passed, 454 s
   PASS  routing      6 of 6 items passed, 534 s
   PASS  constrained  19 of 19 items passed, 731 s
   PASS  exceptions   3 of 3 items passed, 731 s
   PASS  clocks       16 of 16 items passed, 732 s
   PASS  sdc          21 of 21 items passed, 732 s
   PASS  power        4 of 4 items passed, 784 s
   PASS  rtl          6 of 6 items passed, 796 s
   PASS  lvs          11 of 11 items passed, 843 s
   PASS  gatesim      24 of 24 items passed, 866 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  mutants      2 of 2 items passed, 1136 s
   PASS  drc          3 of 3 items passed, 2723 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s

``rebuilt`` holds the committed LEF and the four Liberty models, the
``shift`` models among them, equal to those built from this layout. The
``equiv`` and ``rtl`` checks passed with the 2,256 spare cells in the
layout's netlist. The drc check ran 862 KLayout rules of the kit's deck
and noted that density was not checked, as in the full runs of releases 1.0
and 1.1.

The project's scripts passed: the scan shift simulation (16 chains, 1,226
cycles at 40 ns, ``scan_shift: 16 passed, 0 failed``), the four-state
simulation (8 passed), the clock report, the current density (worst 34.2%
of the limit with the glitch factor of 2.17, VDD Metal1 at (2,039,
1,289) um, allowed 60%) and the floorplan check (0 failed, 0 pending).

2. Timing
=========

The worst slack of each mode and corner equals run 29's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow
     - +0.236
     - +0.401
   * - ``func``
     - typical
     - +1.689
     - +0.235
   * - ``func``
     - fast
     - +2.377
     - +0.123
   * - ``shift``
     - slow
     - +5.389
     - +0.401
   * - ``shift``
     - typical
     - +5.816
     - +0.235
   * - ``shift``
     - fast
     - +6.039
     - +0.123

Run 29 gives the comparison with release 1.1, the worst paths, the drop and
the power, which are the same here.
