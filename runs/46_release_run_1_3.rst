.. ------------------------------------------------------------------
.. 46_release_run_1_3.rst   release run of release 1.3
.. ------------------------------------------------------------------

=====================================
Run 46: Release run of release 1.3
=====================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a fresh clone of
the commit tagged ``release-1.3`` (``6caa6b8``) with an empty build folder,
on eight threads, with the release bars under which nothing may stand open.
It rebuilt the layout from synthesis, ran the sign-off command and the
project's scripts. The target ended with exit status 0 after 2,465 s (41.1
min). The command's last lines were:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0163e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6582e+06 wire_length_um=6.1822e+06 power_mw=118.58
            period_ns=6.45 setup_slack_ns=0.18717 hold_slack_ns=0.11908 timed_endpoints=47831
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The lock and record checks passed, the latter against the figures that run
44 recorded. The command left out the kit's extra DRC rules, with the note
``the kit's extra rules were not run: this is a release of over 10,000
cells``; run 44 ran them on the same layout and found nothing. The final
DEF equals run 44's byte for byte (MD5 ``a8b80013``), and the rebuilt LEF
and four models equal the committed views. The project's scripts printed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   current_density: worst 41.0% of the limit on VDD Metal1 at (559.39, 1092.42), activity factor 2.17, allowed 60%
   current_density: worst 45.3% of the limit on VDD Metal1 at (559.39, 1092.42), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: PASS
   core_reset_twice: 22140 cases, 11303 refused, 10837 done, 0 violations
   core-reset-rule: PASS
   ring_reset_twice: 14000 cases, 7000 dropped, 0 refused, 7000 done, 0 violations
   check_floorplan: 0 failed, 0 pending

The release is therefore signed off by the command, and every project
script passes.

CI's entry ``.ci/run`` passed on a fresh clone of ``cd89ddc``, the last
commit before the release that changed a script or a recorded figure,
with an empty home folder: ``12 passed, 0 failed`` in 1,576 s (26.3 min).
The proofs part took 359 s, the calibration bench 181 s and the reset
bench runs 298 s.
