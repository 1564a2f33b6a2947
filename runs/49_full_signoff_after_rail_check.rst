.. ------------------------------------------------------------------
.. 49_full_signoff_after_rail_check.rst   full sign-off with the rail net current check
.. ------------------------------------------------------------------

===============================================================
Run 49: Full sign-off with the rail net current check
===============================================================

1. Run
======

``make signoff THREADS=8`` ran on a fresh clone of commit ``d59f49e``, the
first commit whose current-density check judges each rail piece's net
current (run 48), with an empty build folder, on eight threads. It rebuilt
the layout from synthesis, ran the sign-off command against the recorded
figures and ran the project's scripts. Proof runs for run 50 and CI's entry
shared the machine for part of the time. The target ended with exit status
0 after 3,844 s (64.1 min) and a peak of 8.4 GB. The final DEF equals run
44's (md5 ``a8b80013``), so the layout and the views are release 1.3's. The
command's last lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2784 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0163e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6582e+06 wire_length_um=6.1822e+06 power_mw=118.58
            period_ns=6.45 setup_slack_ns=0.18717 hold_slack_ns=0.11908 ...
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The record check held the run to the figures that run 44 recorded, and
the DRC deck ran with its extra rules. The command again notes that
density was not checked.

2. Project scripts
==================

Every script passed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   current_density: worst 41.0% of the limit on VDD Metal1 at (559.39, 1092.42), activity factor 2.17, allowed 60%
   current_density: worst 46.4% of the limit on VDD Metal1 at (894.735, 1236.06), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: PASS
   core_reset_twice: 22140 cases, 11303 refused, 10837 done, 0 violations
   core-reset-rule: PASS
   ring_reset_twice: 14000 cases, 7000 dropped, 0 refused, 7000 done, 0 violations
   check_floorplan: 0 failed, 0 pending

The current-density figures are those that run 48 found with the same
check on run 44's drop files, now from a whole run. The power at the fast
corner is 176.81 mW, as in run 44.

3. Not checked
==============

The run did not use the release bars. The commits after ``d59f49e`` add the
proofs of run 50, which the sign-off run does not read, and factor the
current-density check's reading of the DEF without changing its reports
(commit ``6e0599e``).
