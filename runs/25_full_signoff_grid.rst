.. ------------------------------------------------------------------
.. 25_full_signoff_grid.rst   full sign-off of release 1.1
.. ------------------------------------------------------------------

=====================================
Run 25: Full sign-off of release 1.1
=====================================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``e1b71a8`` with an empty
build folder, on eight threads. It rebuilt the layout from synthesis to GDS
through the ECO round, built the views, ran the sign-off command and then
the project's own scripts, and ended with exit status 0 after 2,935 s
(48.9 min). The layout equals that of run 24, DEF for DEF. The command's
last lines were:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0214e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6282e+06 wire_length_um=6.1465e+06 power_mw=141.83
            period_ns=6.45 setup_slack_ns=0.26181 hold_slack_ns=0.11299 timed_endpoints=47806
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The per-check lines, with the time from the start of the command's run,
were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  structure    6 of 6 items passed, 106 s
   PASS  antenna      1 of 1 items passed, 122 s
   PASS  placement    3 of 3 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  grid         7 of 7 items passed, 247 s
   PASS  bench        16 of 16 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 364 s
   PASS  electrical   19 of 19 items passed, 366 s
   PASS  slack        30 of 30 items passed, 370 s
   PASS  coverage     3 of 3 items passed, 373 s
   PASS  corners      12 of 12 items passed, 373 s
   PASS  crossings    8 of 8 items passed, 376 s
   PASS  macros       11 of 11 items passed, 433 s
   PASS  constrained  19 of 19 items passed, 550 s
   PASS  exceptions   3 of 3 items passed, 550 s
   PASS  clocks       16 of 16 items passed, 550 s
   PASS  sdc          21 of 21 items passed, 550 s
   PASS  routing      6 of 6 items passed, 840 s
   PASS  rtl          6 of 6 items passed, 907 s
   PASS  power        4 of 4 items passed, 908 s
   PASS  gatesim      24 of 24 items passed, 974 s
   PASS  lvs          11 of 11 items passed, 1030 s
   PASS  ir           2 of 2 items passed, 1083 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  drc          3 of 3 items passed, 2775 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

``lock`` compared the locked limits, ``rebuilt`` held the committed LEF and
both Liberty models to the ones just built, and ``record`` held the figures
to those of run 24. The project's scripts passed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: clk slow ... skew_ns=0.2263 ... port_registers=373 port_offset_ns=0.1058 port_beyond=0
   current_density: worst 45.1% of the limit on VDD Metal1 at (2039.63, 1288.98), activity factor 2.17, allowed 60%
   check_floorplan: 0 failed, 0 pending

An earlier attempt on a fresh clone of commit ``7eed053`` was stopped after
the sign-off command's ``design`` check failed (13 of 14 items):

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/writes: 2 places where the bench writes a file: tb/tmu_tb.sv:969 $dumpfile, tb/tmu_tb.sv:970 $dumpvars

``make ci`` on the same commit failed the same way (6 passed, 1 failed,
449 s). The glitch runs' dump window stood in the bench then. It moved to
``tests/cases/glitch_dump.sv``, a second root used by ``make glitch`` alone
(commit ``e1b71a8``), and this run followed.

2. Timing
=========

The worst slack of each mode and corner is listed below (sign-off's
reports, all path groups).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow
     - +0.262
     - +0.404
   * - ``func``
     - typical
     - +1.708
     - +0.238
   * - ``func``
     - fast
     - +2.407
     - +0.113
   * - ``shift``
     - slow
     - +5.365
     - +0.404
   * - ``shift``
     - typical
     - +5.786
     - +0.238
   * - ``shift``
     - fast
     - +6.030
     - +0.113

The worst setup path runs from ``u_cap_bank2``'s read data ``A_DOUT[51]`` to
``u_align.cap_word[179]``. The worst hold path at the fast corner is the scan
link from ``g_lane[0].u_lane.passed[0][30]`` to ``u_lag_writer.hold_i[30]``.

3. Supply grid
==============

The grid's figures against release 1.0 are listed below. The current
density is the project's script on this run's drop files, with and without
the glitch factor of run 22.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 20)
     - Release 1.1 (run 25)
   * - TopMetal1 straps, VDD / VSS
     - 33 / 32 at 74.45 um
     - 65 / 65 at 37.22 um
   * - Rail stacks kept, VDD / VSS
     - 2,478 / 2,379
     - 5,180 / 5,184
   * - Static drop, VDD
     - 8.62 mV (0.72%)
     - 3.20 mV (0.27%) at (1,205, 1,138) um
   * - Static drop, VSS
     - 7.72 mV (0.64%)
     - 3.07 mV (0.26%) at (1,187, 1,142) um
   * - Worst current density at zero delay
     - 36.8%, VSS Metal1 rail (94.6% as then judged)
     - 20.8%, VDD Metal1 rail
   * - Worst current density, factor 2.17
     - 80%
     - 45.1%
   * - Worst via stack, factor 2.17
     - 38.8% (0.143 mA on two Via1 cuts)
     - 20.5% (0.076 mA)
   * - Final global route overflow
     - 15 tracks on 14 edges
     - 11 tracks on 11 edges

4. Not run or not met
=====================

The global route overflow of 11 tracks stands in ``signoff/pending``; the
command does not judge it, and the flow ran with its allowance of 15. The
power and the drop are the command's, at the zero-delay activity; the glitch
factor enters only the current-density script. The strict antenna deck of
run 14 and ``make check-views`` were not run on this clone; the views equal
those of commit ``4516acc``, on which ``make check-views`` passed, as
``rebuilt`` shows.
