.. ------------------------------------------------------------------
.. 42_full_signoff_1_2_head.rst   full sign-off of the last commit of release 1.2's line
.. ------------------------------------------------------------------

==========================================================
Run 42: Full sign-off of the last commit on release 1.2
==========================================================

``make signoff THREADS=8`` ran on a fresh clone of commit ``1d6d9e0``, the
last commit on release 1.2's layout and RTL, with an empty build folder, on
a machine set up afresh. Against run 41's commit it adds the reset rule's
bench run ``core_reset_rule`` to ``make signoff``, one recipe for the bench
runs outside sign-off, and documents. Two other runs shared the machine
for most of it, so its time is not comparable with run 41's. The target
ended with exit status 2 after 70.9 min, because ``make core-reset-twice``
failed as listed in ``signoff/pending`` at that commit. The final DEF
equals the release's byte for byte (MD5 ``58bc5c6d``). The command's last
line was:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The lock and record checks passed. The mutant check caught 28 of 30 and 18
of 20, with survivors 7, 21, 93 and 109 as before, in 1,108 s; the DRC deck
with its extra rules took 3,059 s. The project's checks printed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: PASS
   current_density: worst 32.4% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   current_density: worst 37.0% of the limit on VDD Metal1 at (2039.15, 1288.98), activity factor 2.17, allowed 60%
   check_views: PASS, 0 failed
   route_trial: PASS
   core_reset_twice: 9840 cases, 8164 refused, 1676 done, 80 violations
   core-reset-twice: FAIL, simulator exit 1, see build/tmu/checks/core_reset_twice/sim.log
   core_reset_rule, first reset 13 cycles: 3060 cases, 2664 refused, 396 done, 0 violations
   core_reset_rule, first reset 40 cycles: 3060 cases, 2707 refused, 353 done, 0 violations
   core-reset-rule: PASS
   check_floorplan: 0 failed, 0 pending

Every figure equals run 41's: setup at slow +0.236 ns, hold at fast +0.123
ns, 119.7 mW at slow. This is the last whole run of release 1.2's line;
release 1.3 (runs 43 to 46) mends the fault that ``core-reset-twice``
shows.
