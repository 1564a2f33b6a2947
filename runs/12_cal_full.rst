.. ------------------------------------------------------------------
.. 12_cal_full.rst   calibration shot count at its limit
.. ------------------------------------------------------------------

=============================================
Run 12: Calibration shot count at its limit
=============================================

1. Run
======

The ``cal_full`` run of the testbench fills the calibration shot count to
65,535 and checks what the result bus and the sum registers show at the limit
and past it. Every shot is the shortest that the configuration checks allow
(8-beat frames, 32 samples, one lag), so one shot takes 226 core cycles. The
capture timestamp is about 2^47 after the reference and the target is the most
negative, so SX, SY, SXX and SXY also come close to their widths.

The run checks the following, in this order:

1. The 65,535th shot carries CAL_ADDED. A snapshot then reads SUM_N as
   65,535 and every sum word as the model gives it.
2. The two shots after it carry CAL_FULL and not CAL_ADDED, and after each
   a snapshot reads every sum word as it was before them.
3. STATUS reads configured and idle.
4. After a clear the next shot carries CAL_ADDED again, and a snapshot reads
   SUM_N as 1.

Every result word is also checked against the reference model, as in the other
runs. The run was made on commit ``452ade3`` with the following command, which
runs the simulator on the RTL with the kit's cell and SRAM models. Its
``BUILD_DIR`` was a scratch folder, so the layout's build folder was left
alone.

.. code-block:: text

   make cal-full BUILD_DIR=<scratch folder>

2. Results
==========

The run passed. The simulator printed the following lines.

.. code-block:: text

   run cal_full, seed 1, 4 lanes
   FIGURE cal_full_shot_cycles 226
   SUM_N 65535, SUM_X 0000000f_ffeffffe_00020000, SUM_XX top 00fffeff after 65535 shots
   run cal_full: 65538 results, 65538 searches, 121 ring frames, flags seen 00111100, 96074334 ns
   BENCH PASS
   cal-full: PASS

The figures are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Measurements (to the limit, at the limit, after the clear)
     - 65,538 (65,535, 2, 1)
   * - Core cycles per shot
     - 226
   * - Simulated time
     - 96.07 ms, about 14.9 million core cycles
   * - Simulator, wall time and memory
     - 169 s, 319 MB
   * - Verilator on the same sources, wall time
     - 163 s, with the machine loaded by other jobs

3. Outside CI
=============

The run is not one of the bench's runs in ``design.json`` and stands outside
CI. Sign-off's bench check gives all runs 40 s together, and its gate-level
and mutant checks repeat every run many times, so a run of 15 million core
cycles cannot join them. The bench also holds the twelve runs that sign-off
allows. ``make signoff`` does not run it either, so it must be run by hand
after any change to the calibration unit, the result word or the register bus.

Shots below the limit, snapshots taken while shots complete, and a snapshot
and a clear in one write are covered in CI by the ``calib`` run. Only the
count at 65,535 and the shots after it rest on this run.
