.. ------------------------------------------------------------------
.. 50_ring_ack_sync_fault.rst   ring side acknowledge synchronizer without reset
.. ------------------------------------------------------------------

==================================================================
Run 50: The ring side's acknowledge synchronizer without reset
==================================================================

Run 43 left one planted fault of the crossing uncaught: the ring side's
synchronizer of the core's acknowledge of the ring's reset flag
(``u_ring_flag_ack_sync`` in ``tmu_cdc``) with neither flop reset passes
``make ring-reset-twice``. The reason given there, that a frame taken after
a ring reset ends at ring edge m + 9 at the earliest (the guaviare-tmu
Interface, section 7.2), when the flag exchange is over, had not been
proved. This run settles the fault formally in the reset proof's model and
reads only the RTL (``tests/formal/README.rst``, section 6).

1. Faulty crossing and miter
============================

``reset_proofs.py`` writes the faulty crossing from the RTL in its build
folder: ``tmu_sync`` with a register block without reset becomes
``sync_tick_unreset``, and the instance ``u_ring_flag_ack_sync`` alone is
switched to it, each by a text edit that must match exactly once. Mutant
7's miter, renamed ``crossing_miter.sv``, now takes either changed
crossing: it sets the RTL's crossing and the changed one side by side, each
with its own ring node, with one core answering both, and asserts that the
ring nodes' outputs and the crossings' outputs to the core agree. Core and
ring resets are free at every edge, and every ring cycle holds 6 or 7 core
edges, as in the reset proof.

2. Results
==========

The miter fails. In the counterexamples seen, the faulty synchronizer
carries a high acknowledge through the ring reset, either the core's
acknowledge of an earlier flag sampled at the reset's edge or the flops'
state at power-up, and the faulty ring side clears its flag at its first or
second active edge. A series of short core resets then drops the core's
acknowledge each time before it has passed the RTL's synchronizer, so the
RTL holds its flag and ``r_core_down`` until after the last of them. A
frame that ends at ring edge 4 after edge m + 2 of the last core reset is
executed by the faulty crossing and refused by the RTL. Section 7.3 of the
Interface allows either outcome for a frame ending 2 to 7 ring cycles after
that edge. With ring resets alone the miter is proved, which proves run
43's reason for the resets of ``ring-reset-twice``. The faulty crossing
meets every check of the reset proof with 6 or 7 and with 6 to 14 core
edges in each ring cycle. Each result has a control that must fail: the
synchronizer's first flop read as high, which holds ``r_core_down`` up for
ever.

``make reset-proofs`` of the committed scripts took 4 min 28 s at four
jobs:

.. code-block:: text

   reset_proofs: ring_ack_sync_outputs: FAIL (expected FAIL), counterexample at step 73, 71.0 s
   reset_proofs: ring_ack_sync_ring_resets: PASS (expected PASS), 149.5 s
   reset_proofs: ring_ack_sync_ring_resets_high: FAIL (expected FAIL), counterexample at step 64, 16.9 s
   reset_proofs: core_reset_ring_ack_sync: PASS (expected PASS), 72.8 s
   reset_proofs: core_reset_ring_ack_sync_ring_14: PASS (expected PASS), 90.2 s
   reset_proofs: core_reset_ring_ack_sync_high: FAIL (expected FAIL), counterexample at step 164, 17.1 s
   reset_proofs: 25 of 25 as expected

Each new entry was seen to fail its script once. Entered first as a proof
expecting PASS, the miter made the script print ``reset_proofs: 1 of 2 as
expected; not as expected: ring_ack_sync_outputs`` and exit 1. The fault's
proof against the interface with 3 to 7 core edges in a ring cycle
(``--define RING_MIN=3``, a one-off) failed as the RTL's does.

The fault changes only frames whose outcome section 7.3 leaves free, and no
frame when the ring alone is reset. A bench case that caught it would have
to expect one outcome where the Interface allows both, so none was written,
and the fault stays uncaught by the bench.

3. One-off runs
===============

Scratch copies of the miter and of the crossing, not kept and not in the
script's list, gave the results below.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Run
     - Result
     - Meaning
   * - Miter with the faulty flops at their reset value in the first step
     - FAIL
     - No power-up value is needed.
   * - Miter with a second core for the faulty crossing, ring outputs
       compared only
     - FAIL
     - Byte 1 reads done (``40``) for the fault and refused (``80``) for
       the RTL, for a frame ending at ring edge 4 after edge m + 2.
   * - Ring resets alone, 6 to 14 core edges
     - PASS
     - No difference (189.7 s).
   * - The RTL's crossing on both sides of the miter
     - PASS
     - The miter fails only through the fault (217 s).
   * - The fault with ``u_ack_sync``, ``u_core_flag_sync`` or both also
       without reset, or with ``ring_flag_ack_seen`` out of ``r_core_down``
     - PASS
     - The interface holds.
   * - The RTL with its ring flag cleared at the first active edge, or
       removed from ``r_core_down`` and from the core's disarm
     - PASS
     - The interface holds without the ring's flag.
   * - The RTL with ``u_core_flag_ack_sync`` without reset (the core side's
       mirror)
     - PASS
     - The interface holds.
   * - The RTL with the ring node's input valid register low through the
       reset
     - FAIL
     - A frame whose first byte arrives at ring edge m + 1 is taken, so the
       model's ring resets do reach the frames next to them.

The reset proof's checks therefore do not depend on the ring's reset flag
in this model, with 6 or 7 core edges in a ring cycle: the node's framing
after a ring reset already keeps every access past the flag exchange, and
the flag's refusal and the core's disarm on it change no outcome that the
Interface fixes. The flag stays in the RTL of release 1.3; whether it is
needed with other clock ratios or for a property the proof does not state
was not settled.

4. Refactoring
==============

The fault's miter first stood in a file of its own that repeated mutant 7's
miter but for the changed crossing's name. Both now use
``crossing_miter.sv``, with the changed crossing always named
``cdc_mutant`` and ``RING_RESETS_ONLY`` added. The results of section 2
are from the scripts after that change. ``make mutant-proofs`` gave
``mutant_proofs: 19 of 19 as expected`` in 8 min 27 s at three jobs, beside
the sign-off run of run 49, with ``mutant_7_outputs`` failing as expected at
step 67.

5. Not checked
==============

- A difference at the ring outputs in the script: its miter compares the
  accesses to the core, and one core cannot answer both crossings once they
  differ. The one-off with a second core showed one.
- The stronger variants and the RTL without its ring flag with 6 to 14
  core edges: each ran once, with 6 or 7.
- The faulty crossing in simulation, and ``ring-reset-twice`` again, since
  neither the RTL nor the bench changed.
- The limits of the reset proof apply: the register file's own timing,
  frames for other nodes and the data bytes, and a ring cycle of 6 to 14
  core edges, which is a property of the system around the block.
