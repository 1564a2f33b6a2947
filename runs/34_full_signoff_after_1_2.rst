.. ------------------------------------------------------------------
.. 34_full_signoff_after_1_2.rst   full sign-off after release 1.2
.. ------------------------------------------------------------------

==========================================
Run 34: Full sign-off after release 1.2
==========================================

1. Run
======

A first start on commit ``11a4659`` was stopped during synthesis, before
any check, so that ``make signoff`` would also run the views check and the
chip trial; it gave no figure. Then ``make signoff THREADS=8`` ran on a
fresh clone of commit ``93b352f`` with
an empty build folder, on eight threads, beside the dry run's sign-off on
four. Against the release commit ``bfa3566``, the commit adds the chip route
trial (run 32), the power report by group (run 33), the ECO scripts' later
changes (run 28, section 7) and documents; and ``make signoff`` now runs
``make check-views`` and ``make chip-trial`` after the sign-off command,
besides the scan shift, four-state, clock report, current-density and
floorplan checks. The target ended with exit status 0 after 2,724 s
(45.4 min). The final DEF equals runs 29 to 31's byte for byte, and the
rebuilt LEF and four Liberty models equal the committed ones. The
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
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  structure    6 of 6 items passed, 64 s
   PASS  antenna      1 of 1 items passed, 76 s
   PASS  grid         7 of 7 items passed, 80 s
   PASS  placement    3 of 3 items passed, 107 s
   PASS  bench        16 of 16 items passed, 199 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  crossings    8 of 8 items passed, 201 s
   PASS  macros       11 of 11 items passed, 268 s
   PASS  parasitics   3 of 3 items passed, 274 s
   PASS  electrical   19 of 19 items passed, 275 s
   PASS  corners      12 of 12 items passed, 276 s
   PASS  slack        30 of 30 items passed, 277 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  exceptions   3 of 3 items passed, 525 s
   PASS  constrained  19 of 19 items passed, 525 s
   PASS  clocks       16 of 16 items passed, 526 s
   PASS  sdc          21 of 21 items passed, 526 s
   PASS  routing      6 of 6 items passed, 594 s
   PASS  rtl          6 of 6 items passed, 674 s
   PASS  gatesim      24 of 24 items passed, 826 s
   PASS  lvs          11 of 11 items passed, 830 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  ir           2 of 2 items passed, 1000 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  drc          3 of 3 items passed, 2546 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

2. The project's checks
=======================

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   current_density: worst 34.2% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: 349 pin nets and 8 feed-throughs; 0 unrouted; 0 overflow; 0 router violations; 0 feed-throughs off TopMetal2; 0 of 130 straps unjoined; longest pin net ring_clk 1194.4 um
   check_floorplan: 0 failed, 0 pending

The views check read the same worst optimism as run 29: +11 ps at the ring
clock's early arrival at the slow corner in both modes, +6 ps at setup in
``func`` and +7 ps in ``shift``.

3. Figures
==========

Every slack and figure equals run 30's: setup at slow +0.236 ns and hold at
fast +0.123 ns in both modes, 143.7 mW on the workload, 3.18 mV of drop on
``VSS``. The final global route overflows by 9 tracks, as in run 30.
