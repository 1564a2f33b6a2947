.. ------------------------------------------------------------------
.. 40_crossing_proof_and_resets.rst   mutant 109 proved, two core resets
.. ------------------------------------------------------------------

==================================================================
Run 40: Mutant 109 proved, and two core resets break the interface
==================================================================

Two survivors of the mutant check act in the ring's clock domain crossing:
7 and 109 (run 07). This run proves 109 formally, and in doing so found a
fault of the RTL itself, which a new bench run confirms at the block's
real clocks. The RTL is release 1.2's, unchanged since release 1.0.

1. Mutant 109
=============

Mutant 109 loads the reply data register of ``tmu_cdc`` in every core cycle
except the one in which an access completes. ``make mutant-proofs`` gained
a proof that it changes neither the ring node's outputs nor the crossing's
outputs to the core (commit ``58024da``, ``tests/formal/README.rst``). The
miter holds the RTL's crossing and the mutant's, each with its own ring
node, and one register file, all unabstracted. Both clock domains run on
the solver's clock with an enable each, so that edges of the two come in
any order or together, and a ring edge comes only after at least three
core edges; the ``func`` periods give six. The proof is by k-induction at
depth 2 with 54 lemmas. Two controls must fail: a ring node that never
marks an access lost, and two core edges in each ring cycle, in which a
bus read's reply is marked lost one ring edge after its deadline.

.. code-block:: text

   mutant_proofs: mutant_109: PASS (expected PASS), 1.9 s
   mutant_proofs: mutant_109_control: FAIL (expected FAIL), counterexample at step 81, 80.3 s
   mutant_proofs: mutant_109_clock_control: FAIL (expected FAIL), counterexample at step 63, 35.1 s
   mutant_proofs: 18 of 18 as expected

The whole script took 4 min 50 s at six jobs, and 233 s as a part of CI.
With the lemma that a differing reply is marked lost before its deadline
deleted, the proof ended UNKNOWN and the script printed ``0 of 1 as
expected`` and exited 1; the lemma was restored.

2. Two core resets
==================

A check of the same crossing, with the same clock model, for an access
that is executed but returned refused failed from the reset. A second core
reset that lands in the tail of the first one's reset flag handshake finds
the ring side's acknowledge of the first flag still high. The core's
synchronizer of that acknowledge is reset to 0, picks up the high value
two cycles after the release, and the core clears its new flag within a
few cycles, before the ring has seen it, or just after the ring has
started an access. The core then executes that access.

The bench run ``core_reset_twice`` (commit ``51f349e``, ``make
core-reset-twice``, not among the sign-off runs) sweeps the case at the
block's own clocks: five phases of ``clk`` against ``ring_clk``, a first
reset of 20 cycles, a gap of 0 to 40 cycles, a second reset of 1 to 12
cycles, and a write to ``LAG_SHIFT`` whose frame ends 1 to 4 ring cycles
after edge m + 2 of the second reset. Each write is checked against the
guaviare-tmu Interface, section 7.3, and read back, and a later write must
not be undone. It took 1 min 12 s:

.. code-block:: text

   core_reset_twice: 9840 cases, 8164 refused, 1676 done, 80 violations
   BENCH FAIL (80 errors)
   core-reset-twice: FAIL, simulator exit 1

Every violation has its frame ending in the first ring cycle after edge
m + 2, where the interface asks for a refusal. 34 were done: the core's
flag was high only between two ring edges, and the ring never saw it. 46
were executed and returned refused: the ring sampled the flag once, one
edge too late to refuse the frame, and marked the access lost after the
core had executed it. The following table gives the violations by the
second reset's length and by the gap before it, in core cycles.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Second reset, cycles
     - Violations
   * - 1
     - 26
   * - 2
     - 21
   * - 3
     - 16
   * - 4
     - 11
   * - 5
     - 6
   * - 6 to 12
     - 0

The gaps of the violations are 10 to 15 cycles (10, 24, 19, 14, 9 and 4
cases), in every phase. The first failing case has the resets at cycles
338,949 to 338,969 and 338,980 to 338,981, and the frame ending at ring
edge 54,662, one edge after edge m + 2.

The run fails, and it stays in as a listed miss: ``make signoff`` runs it,
and ``signoff/pending`` carries its figure. The RTL is not changed here. A
mend must keep the core's flag until the ring has seen it, without the
deadlock that a plain wait for the acknowledge to fall would give when
the ring never saw the first flag drop; it needs its own proof and a new
layout. Until then the integration notes, section 6, ask the chip to hold
``rst_n`` low for two ``ring_clk`` periods each time: the ring side then
samples the flag high, two flops deep, before the release, and refuses the
frames of the first cycles after it. That rule rests on this reasoning, on
the sweep, in which no second reset of 6 cycles or more broke the
interface, and on the run below; it is not proved.

The rule is held by a second bench run, ``core_reset_rule`` (commit
``bd789f7``, ``make core-reset-rule``), which runs the same sweep with every
reset of 13 cycles or more, two ``ring_clk`` periods: first resets of 13
and 40 cycles, second ones of 13 to 16, gaps of 0 to 50 cycles and frames
ending 1 to 3 ring cycles after edge m + 2. It passed in 39 s:

.. code-block:: text

   core_reset_rule, first reset 13 cycles: 3060 cases, 2664 refused, 396 done, 0 violations
   core_reset_rule, first reset 40 cycles: 3060 cases, 2707 refused, 353 done, 0 violations
   BENCH PASS

Its checks are those of ``core_reset_twice``, which fails on the RTL. Both
runs share one sweep task, and ``core_reset_twice`` gave the same 80
violations after the change. ``make signoff`` and CI run the rule.

3. Mutant 7
===========

Mutant 7 takes the reset from the first flop of the core's synchronizer of
the ring's reset flag. The formal model above, with three core edges in a
ring cycle, gave a trace in which it is done where the RTL refuses at the
first ring cycle after edge m + 2: a ring reset, two core resets about
three ring cycles apart, and one more core reset before the deadline. Run
07's statement that it only moves an access within the window where
either outcome is allowed therefore does not hold for every clock ratio.

The bench did not find such a case at the block's clocks. Scratch variants of
``core_reset_twice``, not kept, with a ring reset before the two core resets
and a copy of the RTL that carries the mutant, ran 90,440 cases at the
``func`` ratio of 6.2 core cycles in a ring cycle and 128,355 with the core
slowed to a ratio of 3.1. Neither copy broke the interface, and where the two
differed (33 cases) it was at the second ring cycle after edge m + 2, where
either outcome is allowed. A frame early enough to meet the mutant's earlier
flag handshake would have to start before the ring reset's edge m + 2, where
section 7.2 drops it. Mutant 7 stays a survivor. The mutant check with the
bench as committed in ``51f349e`` caught 28 of 30 mutants and 18 of 20 in
control logic, as before.

4. Not checked
==============

The clock ratio of three core edges in a ring cycle, on which the proof of
mutant 109 rests, is a property of the system around the block. The sweep
of section 2 holds the first reset at 20 cycles. Mutant 7 is not proved,
and the scratch sweeps of section 3 were cut short by their watchdog in
some phases.
