.. ------------------------------------------------------------------
.. 56_formal_proofs_gated.rst   formal proofs on the gated RTL
.. ------------------------------------------------------------------

======================================
Run 56: Formal proofs on the gated RTL
======================================

The RTL gained 26 clock gates in commits ``e4758a1`` to ``cb2ce94``, each a
``tmu_clock_gate`` around the kit's gate cell with ``scan_en`` as its test
enable (guaviare-tmu Specification, sections 14.2 and 14.5). The formal
proofs of the survivors and of the ring accesses around resets no longer
built on it. This run brings both scripts to the gated RTL. It reads only
the RTL, which was not changed, and the changes stand in ``tests/formal/``
(Formal proofs, sections 2 and 8), commit ``c2b3186``.

1. What broke
=============

The scripts' copies of the RTL modelled only the lane's gates. The old
scripts, run on the gated RTL from a scratch checkout, stopped as follows:

.. code-block:: text

   sequencer_probe.sv:223:3: error: unknown module 'tmu_clock_gate'
   peak_rtl.sv:120:3: error: unknown module 'tmu_clock_gate'
   mutant_proofs: first_group: ERROR (expected PASS), 0.2 s
   mutant_proofs: peak_write_data: ERROR (expected PASS), 0.3 s
   mutant_proofs: mutant 93: the text to edit occurs 0 times, not once
   mutant_proofs: mutant 109: the text to edit occurs 0 times, not once
   mutant_proofs: cdc: 6 register blocks on clk, not 8

The crossing's count stops every entry of ``reset_proofs.py`` before the
ring node's count of 12 blocks on ``ring_clk``, which now holds 10 and 3
gated blocks, is reached.

2. What changed
===============

One routine now rewrites every register block on a gate's output as a
block on the gate's input clock that loads while the gate's enable or
``scan_en`` is high, which is what the gate passes in the ``func`` mode.
The miters tie ``scan_en`` to 0. In the crossing's copies, which run both
domains on the solver's clock, a gated block also needs its domain's edge.
Each module must hold a fixed number of gated blocks, and no block may be
left on a gated clock. Fed the ring node with a count of 2, the routine
stopped with ``ring: 3 register blocks on gated clocks, not 2``, and with
one gated block written in another form, with ``access_clk clocks a block
that was not rewritten``.

Mutants 7 and 21 lie in files that the gates did not change. Mutant 93
keeps the carry rows uncleared at ``meas_start`` behind the save gate, and
mutant 109 moves ``r_rdata`` off the reply gate, whose enable is
``c_done``, into a block that loads it in every core cycle without
``c_done``. The controls of 93 and of the Bytes check follow the blocks
that the gates split. The mutant check itself was not run, so it is not
known whether it draws the same four mutants on the gated RTL.

Two entries needed more. ``first_group`` ended UNKNOWN, because induction
found the sequencer in ``OPEN`` with a cycle other than 0, where the
schedule's gate is closed. A lemma now states that the schedule holds the
cycle and group 0 that ``START`` loaded while the sequencer waits in
``OPEN`` or ``DRAIN``. ``peak_write_data_control``, searched by Yices, had
not ruled out step 6 after 8 minutes, and was stopped. Its trace now needs
step 7, which ABC's bounded check on the bit-level model (``abc bmc3``)
finds in about a minute.

3. Results
==========

``make mutant-proofs`` and ``make reset-proofs`` with ``PROOF_JOBS=4``
took 9 min 7 s and 13 min 29 s. Every proof passed, and every control and
reached case failed at the assertion that it is meant for. The lines are:

.. code-block:: text

   mutant_proofs: mutant_93: PASS (expected PASS), 7.0 s
   mutant_proofs: mutant_93_control: FAIL (expected FAIL), counterexample at step 6, 7.9 s
   mutant_proofs: mutant_21_register_0: PASS (expected PASS), 207.5 s
   mutant_proofs: mutant_21_register_1: PASS (expected PASS), 200.2 s
   mutant_proofs: mutant_21_register_2: PASS (expected PASS), 210.8 s
   mutant_proofs: mutant_21_register_3: PASS (expected PASS), 213.5 s
   mutant_proofs: mutant_21_register_4: PASS (expected PASS), 226.7 s
   mutant_proofs: mutant_21_register_5: PASS (expected PASS), 211.0 s
   mutant_proofs: mutant_21_register_6: PASS (expected PASS), 213.5 s
   mutant_proofs: mutant_21_register_7: PASS (expected PASS), 224.7 s
   mutant_proofs: mutant_21_control: FAIL (expected FAIL), counterexample at step 8, 13.0 s
   mutant_proofs: peak_write_data: PASS (expected PASS), 8.8 s
   mutant_proofs: peak_write_data_control: FAIL (expected FAIL), counterexample at step 7, 71.4 s
   mutant_proofs: first_group: PASS (expected PASS), 0.6 s
   mutant_proofs: first_group_control: FAIL (expected FAIL), counterexample at step 11, 0.8 s
   mutant_proofs: mutant_109: PASS (expected PASS), 2.0 s
   mutant_proofs: mutant_109_control: FAIL (expected FAIL), counterexample at step 84, 112.1 s
   mutant_proofs: mutant_109_clock_control: FAIL (expected FAIL), counterexample at step 61, 105.7 s
   mutant_proofs: mutant_7_outputs: FAIL (expected FAIL), counterexample at step 73, 63.1 s
   mutant_proofs: 19 of 19 as expected
   reset_proofs: core_reset: PASS (expected PASS), 81.7 s
   reset_proofs: core_reset_ring_14: PASS (expected PASS), 106.8 s
   reset_proofs: core_reset_no_hold: FAIL (expected FAIL), counterexample at step 91, 3.2 s
   reset_proofs: core_reset_ring_15: FAIL (expected FAIL), counterexample at step 73, 21.3 s
   reset_proofs: core_reset_in_flight_4: FAIL (expected FAIL), counterexample at step 115, 29.1 s
   reset_proofs: core_reset_mutant_7: PASS (expected PASS), 72.3 s
   reset_proofs: core_reset_mutant_7_ring_14: PASS (expected PASS), 83.4 s
   reset_proofs: core_reset_mutant_7_both: PASS (expected PASS), 78.7 s
   reset_proofs: core_reset_mutant_7_high: FAIL (expected FAIL), counterexample at step 164, 16.7 s
   reset_proofs: ring_ack_sync_outputs: FAIL (expected FAIL), counterexample at step 67, 61.6 s
   reset_proofs: ring_ack_sync_ring_resets: PASS (expected PASS), 212.9 s
   reset_proofs: ring_ack_sync_ring_resets_high: FAIL (expected FAIL), counterexample at step 64, 29.9 s
   reset_proofs: core_reset_ring_ack_sync: PASS (expected PASS), 75.7 s
   reset_proofs: core_reset_ring_ack_sync_ring_14: PASS (expected PASS), 123.9 s
   reset_proofs: core_reset_ring_ack_sync_high: FAIL (expected FAIL), counterexample at step 191, 26.3 s
   reset_proofs: core_reset_bytes: PASS (expected PASS), 482.4 s
   reset_proofs: core_reset_bytes_stale_read: FAIL (expected FAIL), counterexample at step 132, 237.5 s
   reset_proofs: core_reset_pipe_unreset: FAIL (expected FAIL), counterexample at step 115, 9.5 s
   reset_proofs: core_reset_no_ring_flag: PASS (expected PASS), 514.6 s
   reset_proofs: ring_flag_outputs: FAIL (expected FAIL), counterexample at step 67, 62.9 s
   reset_proofs: ring_flag_ring_resets: PASS (expected PASS), 196.5 s
   reset_proofs: core_reset_reach_zone_refused: FAIL (expected FAIL), counterexample at step 118, 4.1 s
   reset_proofs: core_reset_reach_live_done: FAIL (expected FAIL), counterexample at step 117, 18.4 s
   reset_proofs: core_reset_reach_live_refused: FAIL (expected FAIL), counterexample at step 169, 38.5 s
   reset_proofs: core_reset_reach_between_done: FAIL (expected FAIL), counterexample at step 115, 27.4 s
   reset_proofs: core_reset_reach_between_refused: FAIL (expected FAIL), counterexample at step 119, 14.9 s
   reset_proofs: core_reset_reach_undone_refused: FAIL (expected FAIL), counterexample at step 117, 9.8 s
   reset_proofs: core_reset_reach_undone_done: FAIL (expected FAIL), counterexample at step 119, 16.6 s
   reset_proofs: core_reset_reach_early_refused: FAIL (expected FAIL), counterexample at step 116, 16.9 s
   reset_proofs: core_reset_reach_older_reply: FAIL (expected FAIL), counterexample at step 122, 2.0 s
   reset_proofs: core_reset_reach_tail_refused: FAIL (expected FAIL), counterexample at step 116, 7.3 s
   reset_proofs: core_reset_reach_read_done: FAIL (expected FAIL), counterexample at step 147, 7.7 s
   reset_proofs: core_reset_reach_lost_executed: FAIL (expected FAIL), counterexample at step 121, 6.1 s
   reset_proofs: 33 of 33 as expected

Mutant 7's miter still changes an output, and its four reset proofs give
their earlier results. The table below sets the totals beside those of
release 1.3's RTL (runs 47 and 51).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Release 1.3's RTL
     - Gated RTL
   * - ``make mutant-proofs``
     - 19 of 19, 6 min 54 s
     - 19 of 19, 9 min 7 s
   * - ``make reset-proofs``
     - 33 of 33, 12 min 3 s
     - 33 of 33, 13 min 29 s
   * - ``peak_write_data_control``
     - step 6, Yices
     - step 7, ``abc bmc3``
   * - ``first_group_control``
     - step 7
     - step 11

The eight proofs of mutant 21 account for most of the longer run. They
took 200 to 227 s each, against 97 to 116 s in run 36 at eight jobs, and
the cause was not traced. After the last edits of the scripts, which
changed comments only, five entries of ``mutant_proofs.py`` and two of
``reset_proofs.py`` were run again, with the same results.

4. Not checked
==============

- The mutant check on the gated RTL. Whether it still draws mutants 7, 21,
  93 and 109 as the logic that the proofs mutate is left to its own run.
- The gate cell itself, and the ``shift`` mode, in which ``scan_en`` opens
  every gate.
- CI's entry on this commit. Its two proof targets alone took 22.6
  minutes at four jobs here, against CI's aim of 30 minutes for the whole
  entry.
