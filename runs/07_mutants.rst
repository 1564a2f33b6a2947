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
