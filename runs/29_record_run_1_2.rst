.. ------------------------------------------------------------------
.. 29_record_run_1_2.rst   recorded figures of release 1.2
.. ------------------------------------------------------------------

=========================================
Run 29: Recorded figures of release 1.2
=========================================

1. Run
======

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ``6a1be8f``, which holds the spare cells of run 27 and the views
rebuilt on them, with an empty build folder, on eight threads. It rebuilt
the layout from synthesis, ran the sign-off command with its figures written
to ``runs/signoff.csv``, and ran the project's scripts. The target ended
with exit status 0 after 3,204 s (53.4 min) and a peak of 8.5 GB. The
command's last lines were:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0214e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6591e+06 wire_length_um=6.1611e+06 power_mw=143.72
            period_ns=6.45 setup_slack_ns=0.2357 hold_slack_ns=0.12282 timed_endpoints=47806
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record

The record check has nothing to judge in a run that writes the record. Every
other check passed, drc last after 3,035 s. The recorded figures were
committed as ``runs/signoff.csv`` in ``30a5781``. The project's scripts
passed: the scan shift simulation (16 chains, 1,226 cycles at 40 ns), the
four-state simulation (8 passed), the clock report, the current density
(worst 34.2% of the limit with the glitch factor of 2.17, VDD Metal1 at
(2,039, 1,289) um, allowed 60%) and the floorplan check (0 failed, 0
pending, with the four spare cell items passing).

The flow's own figures at the final stage were: overflow 9 tracks, setup
+0.238 ns at slow, hold +0.405 ns at slow and +0.131 ns at fast, 0 router
violations and 0 antenna violations, 118,272 placed cells and
1,659,064 um2 of cell area, equal to those of run 27's 50 um layout.

2. Timing
=========

The worst slack of each mode and corner is listed below with release 1.1's
(run 25), from sign-off's reports over all path groups.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, 1.1 (ns)
     - Setup, 1.2 (ns)
     - Hold, 1.1 (ns)
     - Hold, 1.2 (ns)
   * - ``func``
     - slow
     - +0.262
     - +0.236
     - +0.404
     - +0.401
   * - ``func``
     - typical
     - +1.708
     - +1.689
     - +0.238
     - +0.235
   * - ``func``
     - fast
     - +2.407
     - +2.377
     - +0.113
     - +0.123
   * - ``shift``
     - slow
     - +5.365
     - +5.389
     - +0.404
     - +0.401
   * - ``shift``
     - typical
     - +5.786
     - +5.816
     - +0.238
     - +0.235
   * - ``shift``
     - fast
     - +6.030
     - +6.039
     - +0.113
     - +0.123

The worst setup path runs from the read data of ``u_lag_bank0`` to
``u_interp.fetch_data[47]`` at the slow corner, where release 1.1's ran
from ``u_cap_bank2`` to ``u_align.cap_word[179]``; the spare groups and the
new placement moved it, and it lost 26 ps. The worst hold path at the fast
corner runs from ``g_lane[1].u_lane.passed[1][9]`` to
``g_lane[1].u_lane.accumulator[1][18]``. Hold at fast is 10 ps better than
release 1.1's, from the ECO stage's repair of hold below 0.05 ns (run 27,
section 3).

3. Supply and power
===================

The static drop is 2.94 mV on ``VDD`` at (1,212, 1,153) um and 3.18 mV on
``VSS`` at (759, 749) um, against 3.20 mV and 3.07 mV in release 1.1. The
power on the workload is 143.7 mW at the typical corner, against 141.8 mW:
37.3 mW in the SRAMs, 17.5 mW in the clock network and 0.02 mW of leakage.
The rise of 1.9 mW was not broken down against release 1.1; the leakage of
the whole block, spare cells included, is 0.02 mW.

4. Views and clocks
===================

``make check-views THREADS=2`` then ran in the same build folder on the
views of commit ``6a1be8f`` (18 s) and printed ``check_views: PASS, 0
failed``: 18 LEF items, and 20 model items over both modes and both
corners.
The worst optimism was +11 ps (the ring clock's early arrival, slow corner);
at the port groups +6 ps (``func``) and +7 ps (``shift``) at slow setup. The
per-group figures and the scan ports' shift slack stand in the guaviare-tmu
Integration Notes, sections 7.2 and 9.

The check was then run on a copy of the built views in which the setup arc
of ``scan_in[7]`` in ``tmu_shift_slow.lib`` was lowered by 50 ps at every
table point (``make check-views VIEW_MODELS_DIR=`` the copy). It failed, as
it should:

.. code-block:: text

   FAIL  shift slow scan_in setup model 53 ps more optimistic than the block at scan_in[7]
   FAIL  shift slow setup models worst optimism +53 ps
   check_views: FAIL, 2 failed

The project's clock report gave mean register arrivals of 1.688 ns (slow)
and 0.737 ns (fast) on ``clk`` and 1.050 ns and 0.477 ns on ``ring_clk``,
with the port registers within 0.105 ns of the mean at slow.
