.. ------------------------------------------------------------------
.. 52_full_signoff_reset_proofs.rst   full sign-off and CI after the reset proofs' byte checks
.. ------------------------------------------------------------------

==============================================================
Run 52: Full sign-off and CI after the reset proofs' checks
==============================================================

1. Run
======

``make signoff THREADS=8`` ran on a fresh clone of commit ``48364f3``, which
follows runs 50 and 51, with an empty build folder, on eight
threads. It rebuilt the layout from synthesis, ran the sign-off command
against the recorded figures and ran the project's scripts. CI's entry ran
on a second fresh clone of the same commit for the first 37 minutes of it.
The target ended with exit status 0 after 4,352 s (72.5 min) and a peak of
9.1 GB. The final DEF equals runs 44 and 49's (md5 ``a8b80013``), so the
layout and the views are release 1.3's. The command's last lines were:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3243 s
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0163e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6582e+06 wire_length_um=6.1822e+06 power_mw=118.58
            period_ns=6.45 setup_slack_ns=0.18717 hold_slack_ns=0.11908 ...
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The record check held the run to the figures that run 44 recorded, and
the DRC deck ran with its extra rules. The mutant check names the four
survivors, 7, 21, 93 and 109, that the README lists.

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

The power at the fast corner is 176.81 mW, as in runs 44 and 49.

3. CI's entry
=============

``.ci/run`` ran on a fresh clone of ``48364f3`` with an empty home folder
and only the tools' variables set. It took 36.7 minutes, beside the run
above, and ended with:

.. code-block:: text

   PASS  signoff           276 s
   PASS  proofs            930 s
   PASS  cal_full          195 s
   PASS  resets            351 s
   PASS  interp_table        1 s
   PASS  flow              131 s
   PASS  flow_results        0 s
   PASS  early              74 s
   PASS  floorplan           9 s
   PASS  equiv               7 s
   PASS  eco               223 s
   PASS  chip                0 s
   12 passed, 0 failed

Its proofs part ran ``make mutant-proofs`` and ``make reset-proofs`` with
every result as expected, the reset proof's controls among them failing as
they must. CI's entry had also passed on a fresh clone of ``e735a03``
(12 passed, 0 failed, 27.3 minutes), before run 51.

After run 52, commit ``2bdbf37`` builds the crossing miter's copies for
mutant 7, the unreset acknowledge synchronizer and the crossing without the
ring's reset flag in one function; each copy is byte-identical to before,
and the six miter proofs gave their expected results. CI's entry then passed
on a fresh clone of ``6e302e3`` with an empty home folder: 12 passed, 0
failed, in 31.4 minutes, with ``mutant_proofs: 19 of 19 as expected`` and
``reset_proofs: 33 of 33 as expected``.

4. Not checked
==============

The run did not use the release bars. The sign-off run does not read the
formal proofs; CI's entry ran them.
