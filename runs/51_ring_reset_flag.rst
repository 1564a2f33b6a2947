.. ------------------------------------------------------------------
.. 51_ring_reset_flag.rst   the ring's reset flag against the interface
.. ------------------------------------------------------------------

================================================
Run 51: The ring's reset flag and the interface
================================================

Run 50 found that the reset proof's checks hold for the RTL with the ring's
reset flag removed, with 6 or 7 core edges in each ring cycle. Either the
flag guards nothing that the guaviare-tmu Interface fixes, or the checks
miss a property that it states. This run settles the question in the
reset proof's model. It reads only the RTL, and the proofs' changes stand
in ``tests/formal/`` (Formal proofs, sections 4.1, 4.3 and 7).

1. Crossings without the flag
=============================

``reset_proofs.py`` writes the crossing without the flag from the RTL by two
text edits, each of which must match exactly once: ``ring_rst_flag`` and
``ring_flag_ack_seen`` come out of ``r_core_down``, and ``ring_flag_seen``
out of the core's disarm. The flag then drives nothing. A second variant,
run from a scratch driver that was not kept, clears the flag at the ring's first active
edge with no acknowledge, and keeps the rest. Both variants meet every
check of the reset proof with 6 to 14 core edges in each ring cycle, and
the first also with 4 to 7.

2. What the Interface states
============================

The Interface names no ring reset flag. For a ring reset, section 7.2 says
that the node takes no frame whose first byte arrives before edge m + 2,
that the core is not touched, and that an access in flight is executed once
or not at all. Section 8 adds that its frame is lost, and that with both
resets an access in flight is never executed twice. Sections 4.1 and 4.3
tie each access and its reply to the frame's own bytes: the executing node
performs the frame's access, a read returned done carries the read data of
its own execution, and everything else is forwarded unchanged.

The checks already required every execution to lie in the window of its
frame, so an access in flight at a ring reset could not be executed in a
later frame's window unnoticed. Two statements were not encoded, and both
are now checks:

- Lost: a frame with the ring logic in reset after its end is not
  forwarded.
- Bytes: the core executes its frame's write bit, address and data, and the
  reply carries bits 5 to 0 of byte 1 and bytes 2 to 6 as the frame gave
  them, with the core's read data of this execution for a read returned
  done. A later frame can therefore carry no earlier access's result.

The Lost check runs in every entry. The Bytes check made a proof about six
times longer, so it runs in two entries of its own (``ACCESS_BYTES``).

3. Results
==========

The RTL and the crossing without the flag both meet every check, Bytes
included, with 6 to 14 core edges in each ring cycle. No property that the
Interface states fails without the flag, so none could be entered with the
flagless crossing as its control. The new checks were each seen to fail on
a bad ring node instead: one that takes the read data when the access starts
returns the previous access's read data (Bytes), and one whose byte
pipeline keeps its valid bits through a ring reset forwards the lost frame
(Lost).

The miter of run 50 with the crossing without the flag in place of the
fault shows where the flag acts. With ring resets alone it proves that the
flag changes no output of the ring node and no access to the core: the ring
reset withdraws the request at the edge at which it raises the flag, and
the exchange is over before the first decision that section 7.2 allows.
With core resets as well it fails. In the counterexample seen, a ring reset
at the first step raises the flag and a series of short core resets
follows, each dropping the core's acknowledge, so the RTL keeps
``r_core_down`` high on the acknowledge of its flag after the core's own
flag exchange is over. A frame that ends at ring edge 4 after edge m + 2 of
the last core reset is refused by the RTL and executed without the flag.
Section 7.3 of the Interface allows either outcome there.

``make reset-proofs`` of the changed scripts took 12 min 3 s at four jobs,
and the run that passes it now gives each proof 30 minutes instead of 15
before it counts as failed; with 5 s a proof, the script printed
``core_reset_bytes: NONE (expected PASS)`` and exited 1.
The entries that were there before, which now carry the Lost check, gave
their earlier results. The new lines are:

.. code-block:: text

   reset_proofs: core_reset_bytes: PASS (expected PASS), 426.7 s
   reset_proofs: core_reset_bytes_stale_read: FAIL (expected FAIL), counterexample at step 128, 221.5 s
   reset_proofs: core_reset_pipe_unreset: FAIL (expected FAIL), counterexample at step 116, 8.0 s
   reset_proofs: core_reset_no_ring_flag: PASS (expected PASS), 492.2 s
   reset_proofs: ring_flag_outputs: FAIL (expected FAIL), counterexample at step 67, 65.3 s
   reset_proofs: ring_flag_ring_resets: PASS (expected PASS), 117.4 s
   reset_proofs: core_reset_reach_read_done: FAIL (expected FAIL), counterexample at step 148, 7.8 s
   reset_proofs: core_reset_reach_lost_executed: FAIL (expected FAIL), counterexample at step 119, 6.9 s
   reset_proofs: 33 of 33 as expected

Each new entry was seen to fail once. The two controls fail at the checks
that they are meant for, and the two reached cases show a read returned
done checked up to its last data byte and an access executed before a ring
reset that lost its frame. The miter without the flag, run through the
script's own routine as a proof expecting PASS, printed ``1 of 2 as
expected; not as expected``.

The table below sets the results before and after this run side by side.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Crossing and checks
     - Before
     - After
   * - RTL, flags, 6 to 14 core edges
     - PASS
     - PASS, Lost added
   * - RTL, Bytes, 6 to 14 core edges
     - not checked
     - PASS
   * - Without the flag, flags, 6 or 7 core edges
     - PASS, one-off
     - PASS, one-off
   * - Without the flag, all checks, 6 to 14 core edges
     - not checked
     - PASS
   * - Without the flag against the RTL, ring resets alone
     - not checked
     - no difference (PASS)
   * - Without the flag against the RTL, core and ring resets
     - not checked
     - differs (FAIL, reached)

One-off runs from a scratch driver, with the checks as they were before
this run, also passed for the crossing without the flag with 6 to 14 and
with 4 to 7 core edges, and for the flag cleared at the first active edge
with 6 or 7 and with 6 to 14.

4. Outcome
==========

The ring's reset flag guards no property that the Interface states, in the
reset proof's model. After a ring reset alone it changes nothing at the
ports. After core resets it changes the outcome of some frames, but the
crossing without it still meets every check, so each such frame is one
whose outcome the Interface leaves free. In the counterexample seen it kept
the node refusing longer, within the window of section 7.3 that allows
either outcome. The flag stays in the RTL, which was not changed. The
checks gained the Lost and Bytes statements, which the RTL meets.

5. Not checked
==============

- The flagless crossing in simulation, and any bench case for it: a case
  that caught it would have to expect one outcome where section 7.3
  allows both.
- The variant that clears the flag at once with the Bytes check: it ran
  with the checks of run 50 only, and is not in the script.
- Ring cycles of fewer than 4 or more than 14 core edges. With 3 the RTL
  itself fails section 7.3.
- Frames for other nodes, and the register file's own timing, as before.
