.. ------------------------------------------------------------------
.. 07_mutants.rst   surviving mutants and the lanes run
.. ------------------------------------------------------------------

=================================
Run 07: Surviving mutants
=================================

The mutant check of runs 06 and 08 passed its bars with five survivors. Each
was examined against the specification, and a test was written where a port
can show the change.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - No.
     - Mutant
     - Outcome
   * - 29
     - ``tmu_lane.sv:47``, ``operand_rx[18]`` of lane 0 stuck at 0 in the
       partial product of a Booth digit of two
     - Caught by ``+test=lanes``. The runs shifted or saturated the lags, so a
       low-order product bit never reached a result. The run now adds twenty
       2,048-sample measurements with ``lag_shift`` 0 and the reference
       turned by 0, 90, 180 and 270 degrees at every lane's lag, with the
       peak just below saturation. With the mutant the level reads 11,770
       against 11,768.
   * - 21
     - a constant of lane 1's partial-sum stage inverted, which moves the
       reset of one partial-sum register to its neighbour
     - Survives. The register keeps a stale value through a core reset, but
       it is rewritten at the first enabled edge and reaches only the value
       passed at group 0, which the lag writer drops.
   * - 93
     - ``tmu_peak.sv:207``, the clear of ``save_carry`` at ``meas_start``
       stuck off
     - Survives. The register reloads in every cycle, and in the one cycle
       after ``meas_start`` its consumer is disabled.
   * - 7
     - ``tmu_sync.sv:18``, the reset of the core-side synchronizer of the
       ring reset flag stuck off
     - Survives. It only moves an access within the window after a core
       reset in which the interface lets the outcome go either way. It never
       executes an access that must be refused nor executes one twice.
   * - 109
     - ``tmu_cdc.sv:207``, the capture condition of the reply data inverted
     - Survives. The reply register's source holds its value until the next
       access, so the reply is the same one core cycle later, well within the
       two ring-clock synchronizer cycles before the ring reads it.

The mutant check of the new bench (design, bench and mutants alone) caught
28 of 30 mutants of the full draw (bar 26) and 18 of 20 in control logic
(bar 14), in 4 minutes 23 seconds. Its survivors are 7, 21, 93 and 109. The
twelve runs take 4.0 s together in sign-off's simulation, against 3.0 s
before.

Stored lags reach the ports only through the level and the delay, so a lag
error shows only when it is large next to a near-full-scale peak. That is a
weakness of what the ports expose, and the lanes run is built around it.

Directed cases for mutants 7 and 109
====================================

Mutants 7 and 109 act only around a core reset, so each was given a directed
case that places the reset where its mutant acts. The bench already holds the
twelve runs that sign-off allows, so the cases run at the end of the
``core_reset`` and ``ring_reset`` runs, which are otherwise unchanged.

Mutant 109 lets the reply register follow the read data in every cycle but the
one in which the access completes, so the reply changes if the read data does
before the ring takes it. Only a core reset changes the read data then. The
``core_reset`` run therefore ends with 61 reads of ``ID``, each with a
one-cycle reset pulse delayed by 0 to 60 core cycles from the last byte of its
frame. The pulses cover every cycle from before the request to past the reply
deadline, the cycle after the core answers included. A read that is done must
carry ``ID``, and a refused one its own data bytes. The first pulse must give
a refusal, and the sweep must see both outcomes.

Mutant 7 removes the reset of the first flop of the core-side synchronizer of
the ring's reset flag. It acts only when that flag is still up as the core
leaves reset, that is, when a ring reset ends inside a core reset. The
``ring_reset`` run therefore ends with ten such resets, each followed by a
write to ``LAG_SHIFT`` whose frame ends 1 to 10 ring edges after the core's
first active edge. As the guaviare-tmu Interface, section 7.3, requires, the
write ending one edge after must be refused and those ending 8 or more edges
after must be done, and the register must show what the flags say. A beat
waits on each stream across every release and must not be taken.

Both cases pass on the RTL, and neither kills its mutant. The outcomes are the
same with and without each mutant, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Case
     - RTL
     - Mutant
   * - Reads with a reset pulse after the frame
     - 38 refused, 23 done
     - 38 refused, 23 done (109)
   * - Writes after a ring reset inside a core reset
     - refused up to 4 edges, done from 5
     - refused up to 4 edges, done from 5 (7)

Mutant 109 stays a survivor. The ring takes the reply at the first edge at
which it sees the acknowledge, well before the deadline. A reset that clears
the read data before that edge also sends the core's reset flag, which the
ring sees in time to return the access refused, so the changed reply never
leaves the node. Every done read in the sweep carried ``ID``.

Mutant 7 stays a survivor. It lets the core see the ring's reset flag one core
cycle earlier after the release. That can only move an access within the
window of section 7.3 in which either outcome is allowed, and in this sweep it
moved none.

Each case was seen to fail once on a wrong expectation that was not kept. A
done read expected to carry ``ID`` with bit 0 inverted failed at the first
done read (delay 38), and the write ending one edge after the release,
expected done, failed as refused.

The mutant check was run before and after the cases were added, each time with
``signoff run signoff/tmu.toml --only mutants -j 4``. Both runs drew the same
mutants and gave every one the same verdict, as the following table shows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Caught, full draw (bar 26)
     - 28 of 30
     - 28 of 30
   * - Caught, control logic (bar 14)
     - 18 of 20
     - 18 of 20
   * - Survivors
     - 7, 21, 93, 109
     - 7, 21, 93, 109
   * - Time of the check
     - 5 min 20 s
     - 6 min 22 s

The cases lengthen the ``core_reset`` run from 105 us to 194 us of simulated
time and the ``ring_reset`` run from 75 us to 101 us. The twelve runs took
3.5 s together in sign-off's bench check after the change.

Proofs of mutants 21 and 93
===========================

Run 36 (``runs/36_mutant_proofs.rst``) proves formally, under the
assumptions stated there, that mutants 21 and 93 change no output of the
block, each proof with a control that fails. They stay survivors of the
mutant check. Mutants 7 and 109 keep the directed cases above and are not
proved.

Mutant 109 was later proved formally to change no output with at least
three core edges in each ring cycle (run 40). The same work gave a formal
trace, with three core edges in a ring cycle and three core resets, in
which mutant 7 is done where the RTL refuses, so the statement above that
it only moves an access within the window does not hold for every clock
ratio. No such case was found at the block's own clocks, and mutant 7
stays a survivor (run 40, section 3).
