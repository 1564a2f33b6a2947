.. ------------------------------------------------------------------
.. 36_mutant_proofs.rst   formal proofs of surviving mutants 21 and 93
.. ------------------------------------------------------------------

=============================================
Run 36: Proofs of surviving mutants 21 and 93
=============================================

The mutant check leaves four survivors: 7, 21, 93 and 109 (run 07, and
every whole run since). For 21 and 93, run 07 gave a reason why no port
shows them but no test or proof; the check's own equivalence proof had not
decided them within its time. This run proves both with
``make mutant-proofs`` (``tests/formal``), from commit ``e9b66c9``. The RTL
is release 1.2's, unchanged since release 1.0.

1. Method
=========

Each proof sets the RTL and the mutant side by side in a miter with shared
inputs, from any state through a core reset, and proves by k-induction
(SymbiYosys with Yices, depth 2) that the outputs agree. Lemmas on probed
registers make the proofs inductive; ghost registers in the miters follow
where the mutant's stale value can stand. Each proof has a control, a
second mutation that does change the outputs, which must fail with a
counterexample. ``tests/formal/README.rst`` gives the assumptions: scan
enable low, with the lane's gated registers written as enabled registers on
``clk``; lanes 0, 2 and 3 free; and in the proof of ``tmu_peak``'s write
data, the second copy's squares taken from the first copy where their
inputs are equal.

Mutant 21 needs three proofs in a chain. The stale partial sum reaches a
lane's pass only in the pass of group 0, which carries the sum from before
the first group, and the lag writer does not step through group 0; that
holds if the lanes see group 0 from a reset until the first group starts,
which ``first_group`` proves of the sequencer and aligner. Where the stale
sum reaches the lag writer's write data, the write enable of that half is
low: the lag banks do not store it, and ``peak_write_data`` proves that
``tmu_peak`` ignores it. Since the check gives no register number for
mutant 21, each of the eight partial-sum registers of lane 1 is proved.

Earlier attempts that were stopped, and are not part of the script: the
proof of mutant 93 by property-directed reachability (``abc pdr``) without
lemmas ran 15 minutes without an answer; the first proof of ``tmu_peak``'s
write data, with each copy's squarer its own, gave no answer by induction
in 20 minutes with Yices nor in 15 with Z3 or ``abc pdr``, which led to
the shared squares; and the lane's proof by ``abc pdr`` stalled for over
ten minutes, which led to the ghost registers and lemmas.

2. Result
=========

``make mutant-proofs BUILD_DIR=... THREADS=8`` ran the 15 proofs and
controls eight at a time in 2 min 22 s (15 min of processor time) and
printed, shortened:

.. code-block:: text

   mutant_proofs: mutant_93: PASS (expected PASS), 3.7 s
   mutant_proofs: mutant_93_control: FAIL (expected FAIL), counterexample at step 6, 4.7 s
   mutant_proofs: mutant_21_register_0: PASS (expected PASS), 112.5 s
   ...
   mutant_proofs: mutant_21_register_7: PASS (expected PASS), 115.8 s
   mutant_proofs: mutant_21_control: FAIL (expected FAIL), counterexample at step 8, 7.7 s
   mutant_proofs: peak_write_data: PASS (expected PASS), 4.2 s
   mutant_proofs: peak_write_data_control: FAIL (expected FAIL), counterexample at step 6, 43.1 s
   mutant_proofs: first_group: PASS (expected PASS), 0.5 s
   mutant_proofs: first_group_control: FAIL (expected FAIL), counterexample at step 7, 0.5 s
   mutant_proofs: 15 of 15 as expected

The eight proofs of mutant 21 took 97 to 116 s each. The controls show
that each miter can fail: mutant 93 with ``save_en`` uncleared as well
changes ``tmu_peak``'s outputs; without the first-group assumption, mutant 21's
stale sum is written to a lag bank; with every pair counted valid,
disabled write data reaches the peak; and a sequencer that counts from
group 1 gives the lanes a tag other than 0 before the first group.

3. The script on bad inputs
===========================

The script was run on two damaged copies of the project, which were not
kept:

- With the last lemma of ``peak_93_miter.sv`` (the running maximum equal in
  both copies) deleted, the proof of mutant 93 ended UNKNOWN (induction
  failed) and the script printed ``0 of 1 as expected`` and exited 1.
  Deleting the lemma on the carry rows instead left the proof passing: the
  lemmas after it carry the induction, so that lemma is not needed.
- With one line of the carry-save register in ``rtl/tmu_peak.sv`` changed
  (a space before a semicolon), the edit that makes mutant 93 no longer
  matched, and the script stopped with ``the text to edit occurs 0 times``.

4. What this settles and what it leaves
=======================================

Mutants 21 and 93 are proved to change nothing that the block does, under
the assumptions of section 1, and stay survivors of the sign-off command's
mutant check, whose bars allow them (28 of 30 and 18 of 20 caught). The
proofs are the better test that the survivors asked for; no port-level
test can kill them. Not proved: that an SRAM write with its write enable
low stores nothing (the kit's SRAM model), and mutants 7 and 109, which
act across the clock domain crossing and keep the directed cases of run
07. ``make mutant-proofs`` runs in CI.
