.. ------------------------------------------------------------------
.. 53_power_baseline_1_3.rst   scripted power baseline of release 1.3
.. ------------------------------------------------------------------

=============================================================
Run 53: Power baseline of release 1.3 from simulated activity
=============================================================

Release 1.4 is to recover power, so every later figure needs a baseline
made by the same scripts. Commit ``67ee2f5`` adds ``mk/power.mk``, whose
targets simulate the routed netlist, count each net's toggles, time high
and cycle-by-cycle events from a dump streamed through a FIFO
(``scripts/net_activity.py``), set the activity on every pin in OpenROAD
(``scripts/activity_power.tcl``) and sort the instance power by group and
unit (``scripts/power_report.py``, with the groups of
``scripts/power_groups.py``). ``scripts/activity_tables.py`` gives the
clock gating, SRAM and lane stage tables. This run applies them to release
1.3's layout (commit ``6caa6b8``), the build of run 52, whose final DEF has
the MD5 sum ``a8b800138b2073428518e487045ff852``. It changes no layout,
view or RTL.

The targets were run as below, with ``BUILD_DIR`` at run 52's build, the
sign-off extraction of the typical and slow corners, and release 1.3's own
package, because the working package's identity register already reads
revision 2 and the bench checks it. The timed and zero-delay workload runs
ran side by side (3 and 1 simulator threads), then the two idle runs.

.. code-block:: text

   make power-workload-timed POWER_SIM_THREADS=3 ...
   make power-workload-zero POWER_SIM_THREADS=1 ...
   make power-idle-zero power-idle-timed POWER_SIM_THREADS=1 ...
   make -j2 power-report POWER_THREADS=2 ...
   ... = BUILD_DIR=<run 52>/tmu POWER_DIR=<own folder>
         POWER_SPEF_TYP=<sign-off>/typ_1p20V_25C.spef
         POWER_SPEF_SLOW=<sign-off>/slow_1p08V_125C.spef
         POWER_PACKAGE=<release 1.3's rtl/tmu_pkg.sv>

1. Method
=========

The workload is the bench's (``+test=workload +seed=1``) with
``tests/cases/power_dump.sv`` as a second top. The window is found from the
bench's own state, not from cycle numbers: it opens a quarter period before
the edge that takes the last beat of both frames of the third search, and
closes a quarter period before the edge that raises ``res_valid``. On
release 1.3 it printed ``dump window: search 3, cycles 19107 to 27478,
8371 cycles, 123241.763 ns to 177234.713 ns``, the core edges of the window
of ``make glitch``. ``POWER_SEARCH`` picks another search, and
``POWER_FROM`` and ``POWER_TO`` fix the window in core cycles instead. The
window sits three quarters of a period after an edge, where ``make
glitch`` uses a quarter, because the timed netlist is still settling a
quarter period after an edge.

The idle bench, ``tests/cases/idle_tb.sv``, resets the block, writes a
configuration of 8 lags over 32 samples over the ring, commits it, sends
16 capture and 8 reference beats, takes the result and waits 16 cycles.
It then dumps 4,000 cycles (``IDLE_CYCLES``) with both clocks running, no
beat offered, the stream inputs held at zero and no ring frame, which is
idle as the guaviare-tmu Specification, section 14.5, defines it. It
fails on a missing result, on a ring write that is not done, and on
``res_valid`` or ``ring_out_valid`` in the window.

Every pin of a net takes the net's toggles per ns and the share of the
window it is high. STA keeps its own clock activity (two transitions a
period, duty 0.5) on the pins of ungated clock nets, such as the SRAMs'
``A_CLK``, which is what they toggle in every run. The analysis reads the
corner's Liberty, the final DEF, the extraction and the functional
constraints. It printed for every analysis:

.. code-block:: text

   activity_power: 396694 of 396694 pins (100.00%) and 9496 of 9496 clock pins (100.00%) take simulated activity

2. Workload and idle power
==========================

The table below gives the power by group in mW over each window. The
zero-delay workload reads 141.5 mW at typical and 118.4 mW at slow, against
the sign-off command's 142.4 mW and 118.6 mW over the whole workload
(run 44), and with the routed delays 182.1 mW and 152.0 mW.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Group
     - Zero, typ
     - Zero, slow
     - Timed, typ
     - Timed, slow
     - Idle, typ
     - Idle, slow
   * - SRAMs
     - 44.430
     - 37.735
     - 44.430
     - 37.735
     - 0.001
     - 0.010
   * - Clock network
     - 18.200
     - 14.708
     - 18.200
     - 14.708
     - 9.723
     - 7.865
   * - Registers
     - 36.368
     - 31.127
     - 43.244
     - 37.845
     - 9.759
     - 7.907
   * - Repair buffers
     - 12.256
     - 10.338
     - 12.552
     - 10.589
     - 0.002
     - 0.012
   * - Logic
     - 30.241
     - 24.471
     - 63.631
     - 51.132
     - 0.114
     - 0.130
   * - Spare cells, scan enable tree, fill and ties
     - 0.000
     - 0.002
     - 0.000
     - 0.002
     - 0.000
     - 0.002
   * - All
     - 141.495
     - 118.382
     - 182.058
     - 152.011
     - 19.600
     - 15.926

The idle runs with and without delays gave the same 5,200,760 toggles and
so the same power: nothing glitches in idle. Idle power is the clock tree
and the registers that stay clocked (section 4). With delays the registers
draw 6.9 mW more on the workload, which is the internal power of their
data pins under the glitching logic, and the logic 33.4 mW more. The
internal, switching and leakage parts at typical are 97.2, 44.2 and 0.02 mW
without delays and 118.6, 63.4 and 0.02 mW with them.

By unit at typical, each capture and reference bank draws 7.40 to 7.42 mW
on the workload, each lane 5.25 to 5.88 mW without delays and 6.81 to
7.54 mW with them, and ``u_align`` 6.54 and 6.84 mW. Cells that synthesis
and the flow named without a unit (the clock tree, repair buffers and most
synthesized gates) are listed as ``top``, 60.5 and 94.2 mW. In idle
``u_align`` draws 2.66 mW, ``u_peak`` 1.81 mW, ``u_lag_writer`` 1.77 mW and
``u_regs`` 1.42 mW. The whole tables are in ``power_report.txt`` and ``activity_report.txt``
of the power folder.

3. Energy per search
====================

The energy of one 512-lag search over 512 samples is the power over the
window times its 53,992.95 ns, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Activity
     - Typical (uJ)
     - Slow (uJ)
   * - Without delays
     - 7.640
     - 6.392
   * - With routed delays
     - 9.830
     - 8.208

4. Clock pulses against register changes
========================================

For each register group of 32 flip-flops or more (104 groups, 8,370
flip-flops, named from the flat netlist's instances), the zero-delay runs
count the cycles in which any of its clock pins rises and those in which
any of its outputs changes. The groups listed below waste the most clock
pulses on the workload, as flip-flops times the share of clocked cycles
without a change.

.. list-table::
   :header-rows: 1
   :widths: 34 10 14 14 14 14

   * - Register
     - Flops
     - Clocked
     - Changed
     - Idle clocked
     - Idle changed
   * - ``u_lag_writer.hold_i``, ``hold_q``
     - 128 each
     - 1.000
     - 0.015
     - 1.000
     - 0
   * - ``u_lag_writer.wr_data``
     - 96
     - 1.000
     - 0.046
     - 1.000
     - 0
   * - ``u_peak.magnitude``, ``save_carry``, ``save_sum``, ``snoop_data``
     - 96 each
     - 1.000
     - 0.046
     - 1.000
     - 0
   * - ``u_result.snap_result``, ``res_data``
     - 64 each
     - 1.000
     - 0
     - 1.000
     - 0
   * - ``u_regs.cfg_cable_delay``
     - 54
     - 1.000
     - 0
     - 1.000
     - 0
   * - ``u_rx_ingress.frame_ts``, ``u_ref_ingress.frame_ts``
     - 48 each
     - 1.000
     - 0
     - 1.000
     - 0
   * - ``u_align.cap_word``
     - 256
     - 1.000
     - 0.979
     - 1.000
     - 0

In idle 32 groups (2,306 flip-flops) are clocked at every edge and change
nothing, among them ``u_align.cap_word``, ``window``, ``ref_word`` and
``win_ref`` and ``u_sequencer.cap_addr``. The three ring groups
(``u_ring.pipe_data``, ``access_rdata``, ``wdata``, 176 flip-flops) are
clocked at the ring's rate, 0.161 of the core cycles. The lanes' and the
interpolator's groups are gated: the lanes are clocked in 0.979 of the
workload's cycles and none in idle, the interpolator's in 0.017.

5. SRAM enables
===============

The table below gives the SRAMs' enabled edges (``A_MEN`` high at a rising
``A_CLK``) from the zero-delay runs, against the accesses that the schedule
of the Specification, section 8.1, needs. Over the window each capture and
reference bank must read once a cycle for 128 groups of 64 cycles (8,192),
and each lag bank must take 256 of the 512 lags and give 5 of the 10 lags
the interpolator reads. Address toggles are counted as disabled when
``A_MEN`` is low at the next edge. No bank is enabled in idle, and no
address pin toggles there.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 16 16 16

   * - SRAM
     - Enabled
     - Needed
     - Writes, reads
     - Address toggles enabled
     - Address toggles disabled
   * - ``u_cap_bank0``, ``1``
     - 8,192
     - 8,192
     - 0, 8,192
     - 8,250 and 8,244
     - 2 and 6
   * - ``u_cap_bank2``, ``3``
     - 8,193
     - 8,192
     - 1, 8,192
     - 8,246 and 8,250
     - 10 and 12
   * - ``u_ref_bank0``, ``1``
     - 8,192
     - 8,192
     - 0, 8,192
     - 16,127
     - 1
   * - ``u_lag_bank0``
     - 261
     - 261
     - 256, 5
     - 588
     - 578
   * - ``u_lag_bank1``
     - 261
     - 261
     - 256, 5
     - 715
     - 449

The enables match the schedule; the one write each of ``u_cap_bank2`` and
``u_cap_bank3`` is the last beats of the frames, which reach their banks
inside the window. The lag banks' address pins toggle more while the bank is
disabled than their accesses need, as the address returns to the
interpolator's read address after each write.

6. The lanes' glitch by stage
=============================

The lane logic nets are those of ``scripts/glitch_report.py`` (driven by
logic whose endpoints are only lane registers' data pins). Each is placed
by the lane register kind it reaches through logic, which is the edge of
the Specification, section 9, that captures it: the operand registers
(edge 4), ``partial_sum`` and ``partial_carry`` (edge 5), ``tree_*``
(edge 6), ``accumulator`` (edge 7) or ``passed`` and the control
registers. Within a stage, the count of XOR and XNOR cells on the deepest
path from a register gives the level: before edge 5, none is the Booth
digit selection, one the partial products (the conditional inversion),
and each further two a carry-save compressor level. The tree's levels after
edge 5 continue the count, two XOR cells to a level. Nets that reach two
stages are listed apart. The synthesized gates do not follow the RTL's
levels exactly, so the levels are approximate; the stages are exact.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 12 12

   * - Stage
     - Nets
     - Cap (pF)
     - Toggle factor
     - Weighted factor
   * - Operand select (edge 4)
     - 1,369
     - 74.35
     - 1.079
     - 1.070
   * - Booth digit selection
     - 9,325
     - 205.57
     - 1.083
     - 1.030
   * - Partial products
     - 12,412
     - 120.63
     - 1.763
     - 1.681
   * - Compressor level 1
     - 8,431
     - 80.18
     - 2.840
     - 2.644
   * - Compressor level 2
     - 3,211
     - 25.48
     - 4.201
     - 4.065
   * - Compressor level 3 (to edge 5)
     - 1,631
     - 10.46
     - 5.395
     - 5.133
   * - Compressor levels 4 to 8 (edge 5 to 6)
     - 3,750
     - 33.78
     - 2.135
     - 1.854
   * - Final adder (edge 6 to 7)
     - 3,009
     - 26.23
     - 1.871
     - 1.740
   * - Lane registers, accumulators included
     - 2,993
     - 103.50
     - 1.000
     - 1.000
   * - Lanes
     - 46,659
     - 690.08
     - 2.128
     - 1.606

The glitch grows through the carry-save levels before edge 5 to 5.4 times
the zero-delay toggles, and the partial products and levels 1 to 3 carry
28.6 of the lanes' 49.8 mW of timed switching power, against 11.9 of
31.0 mW without delays. The lanes' factor of 2.128 lies near run 48's 2.109; the
window here starts three quarters of a period after an edge rather than a
quarter, and the whole block's 372,910,634 timed against 190,584,792
zero-delay toggles give 1.957 (run 48: 1.941). The rows of levels 4
to 8, listed one by one in ``activity_report.txt``, are summed here.

7. Failures seen and not measured
=================================

Each script was seen to fail on a bad input: ``net_activity.py`` on a dump
with a line of text added (``FAIL ... line 4866: unparsed garbage line``)
and on one cut short (``unparsed vector change``); ``power_nets.py`` on a
net table with a broken row; ``power_report.py`` on an instance table with
a power that is no number; ``activity_tables.py`` on a cycle table with a
broken row; and ``activity_power.tcl`` through the make target on the
workload's activity with every tenth net left out (``356923 of 396694
pins (89.97%) ... FAIL, coverage below 95.0%``, exit 1).

The timed workload run took 1,729 s; the SDF annotated all 115,911 cells (8
in part, with 8 path rows at their defaults) and reported no timing check
violation. 76,430 zero-delay and 82,188 timed changes to or from x or z are
not counted. The simulator's delays are inertial and typical; the slow
corner's power uses the typical run's activity. Internal power of a glitch
is the Liberty's for a full transition. The sign-off command's power table
was not compared instance by instance, and the fast corner was not
measured.
