.. ------------------------------------------------------------------
.. 37_full_signoff_after_proofs.rst   full sign-off after runs 35 and 36
.. ------------------------------------------------------------------

==================================================
Run 37: Full sign-off after the traces and proofs
==================================================

``make signoff THREADS=8`` ran on a fresh clone of commit ``9bb039e`` with
an empty build folder and an empty home folder. Against run 34's commit it
adds the chip trial's option to route without the antenna cure, the clock
tree trace (run 35), the mutant proofs (run 36) and documents; the layout's
scripts and the RTL are unchanged. The target ended with exit status 0
after 44.8 min. The final DEF equals the release run's byte for byte. The
command's last lines were:

.. code-block:: text

   figures: ... power_mw=143.72 period_ns=6.45 setup_slack_ns=0.2357 hold_slack_ns=0.12282 ...
   SIGNOFF PASS tmu: 30 passed; not applicable: lock, frozen, levels, faults

The lock check was not applicable in this run: the clone stood in a
folder beside which the command found no locked limits to compare, so it
judged nothing there. Runs 30, 31 and 34, from a clone where it found them,
passed it. The project's checks printed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   current_density: worst 34.2% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: 0 antenna violations; 257 of 257 block inputs read; worst cumulative area ratio 99.7% of its limit
   route_trial: PASS
   check_floorplan: 0 failed, 0 pending

Every slack and figure equals runs 30 and 34: setup at slow +0.236 ns and
hold at fast +0.123 ns, 143.7 mW on the workload.

CI's entry ``.ci/run`` passed on a fresh clone of the same commit with an
empty home folder: ``10 passed, 0 failed`` in 12.4 min, the mutant proofs'
part taking 168 s.
