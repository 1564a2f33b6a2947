.. ------------------------------------------------------------------
.. 41_full_signoff_after_corners.rst   full sign-off after runs 38 to 40
.. ------------------------------------------------------------------

==============================================
Run 41: Full sign-off after runs 38 to 40
==============================================

``make signoff THREADS=8`` ran on a fresh clone of commit ``e6c19df`` with
an empty build folder. Against run 38's commit it adds the power figure
recorded at the slow corner, the tree builder's options read from
``tools/layout.mk``, the proof of mutant 109, the bench run
``core_reset_twice`` with ``make core-reset-twice`` among the project's
checks of ``make signoff``, and documents. The RTL and the layout's
settings are unchanged. The target ended with exit status 2 after 60.8 min,
because ``make core-reset-twice`` failed as listed in ``signoff/pending``.
The final DEF equals the release's byte for byte. The command's last line
was:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The lock and record checks passed, the latter with the power of the slow
corner. The mutant check caught 28 of 30 and 18 of 20, with survivors 7,
21, 93 and 109 as before, in 1,454 s. The project's checks printed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   SIGNOFF PARTIAL tmu (not signed off): 2 passed; not run: lock, design, ...
   current_density: worst 32.4% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   current_density: worst 37.0% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: PASS
   core_reset_twice: 9840 cases, 8164 refused, 1676 done, 80 violations
   core-reset-twice: FAIL, simulator exit 1, see build/tmu/checks/core_reset_twice/sim.log
   check_floorplan: 0 failed, 0 pending

Every slack and figure equals run 38: setup at slow +0.236 ns, hold at
fast +0.123 ns, 119.7 mW at slow and a drop of 0.28% of 1.08 V.

The block is therefore signed off by the command, with every project
script passing but ``core-reset-twice``, whose miss is the crossing's
fault of run 40.

CI's entry ``.ci/run`` on a fresh clone of ``e6c19df`` with an empty home
folder failed its dry-run part: the dry run's bench patch applied only with
an offset after the bench gained the new run, which the part does not
allow (``10 passed, 1 failed``, 14.6 min). Commit ``169b2c4`` rebased the
patch, and CI's entry passed on a fresh clone of it: ``11 passed, 0
failed`` in 16.5 min, the calibration bench taking 158 s and the proofs
188 s. After the reset rule's bench run was added (``bd789f7``), CI's entry
passed on a fresh clone of that commit: ``12 passed, 0 failed`` in 20.2
min, ``reset_rule`` taking 38 s. That run was not part of this whole run
of ``make signoff``. Commit ``2d43bfd`` then ran the calibration and reset
bench runs from one recipe, and CI's entry passed on a fresh clone of it:
``12 passed, 0 failed`` in 20.3 min.
