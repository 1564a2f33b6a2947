.. ------------------------------------------------------------------
.. 47_mutant_7.rst   mutant 7 against the interface
.. ------------------------------------------------------------------

============================================================
Run 47: Mutant 7 changes only what the interface leaves free
============================================================

Mutant 7 takes the core reset from the first flop of the core's
synchronizer of the ring's reset flag. Runs 07 and 40 left it a survivor:
a formal model with three core edges in a ring cycle told it apart from the
RTL, and the bench found no case at the block's clocks. Commit ``2e91cf1``
settles it on release 1.3's RTL with the reset proof's model of 6 or 7 core
edges in each ring cycle (``tests/formal/README.rst``, section 5). It reads
only the RTL.

A miter of the RTL's crossing against the mutant's, each with its own ring
node and one core answering both, fails: after a ring reset and a series of
short core resets, the mutant's ring side clears its flag one ring edge
earlier, and a frame ending 5 ring cycles after edge m + 2 of the last core
reset is executed by the mutant and refused by the RTL. The guaviare-tmu
Interface, section 7.3, allows either outcome for a frame ending 2 to 7
ring cycles after that edge. The reset proof then holds the mutant's
crossing to every check of section 7.3, and passes:

.. code-block:: text

   mutant_proofs: mutant_7_outputs: FAIL (expected FAIL), counterexample at step 67, 116.8 s
   reset_proofs: core_reset_mutant_7: PASS (expected PASS), 54.6 s
   reset_proofs: core_reset_mutant_7_ring_14: PASS (expected PASS), 90.4 s
   reset_proofs: core_reset_mutant_7_both: PASS (expected PASS), 75.3 s
   reset_proofs: core_reset_mutant_7_high: FAIL (expected FAIL), counterexample at step 134, 17.3 s

Both scripts, run again in full after the last edit, gave ``19 of 19 as
expected`` (6 min 54 s and 2 min 40 s at four jobs). A test that killed the
mutant would have to expect one outcome where the Interface allows both, so
none is written; the mutant stays a survivor of the sign-off command's
mutant check, whose bars it does not endanger (28 of 30 and 18 of 20
caught). The clock model allows two ring cycles of 7 core edges in a row,
which the exact ratio of 6.2 gives only with jitter; the difference was not
confirmed again in simulation at the block's clocks, where run 40's scratch
sweep had seen 33 differing cases, all in the window that the Interface
leaves free.

CI's entry ``.ci/run`` passed on a fresh clone of ``9d672df``, which
records this run, with an empty home folder: ``12 passed, 0 failed`` in
1,666 s (27.8 min), the proofs part, with the new entries, taking 435 s.

Commit ``9df6a35`` moved the core and clock model, which the reset proof
and mutant 7's miter each held, into ``tests/formal/core_model.sv``. Both
proof scripts gave 19 of 19 as expected again, and CI's entry passed on a
fresh clone of it: ``12 passed, 0 failed`` in 1,433 s (23.9 min).
