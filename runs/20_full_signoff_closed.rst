.. ------------------------------------------------------------------
.. 20_full_signoff_closed.rst   full sign-off of the closed layout
.. ------------------------------------------------------------------

=============================================
Run 20: Full sign-off of the closed layout
=============================================

1. Run
======

``make signoff`` ran on a fresh clone of commit ``adb51bd`` with an empty
build folder, on eight threads. It rebuilt the layout from synthesis to GDS
through the ECO round, built the views, ran the sign-off command and then
the project's own scripts, and ended with exit status 0 after 2,970 s
(49.5 min). The command's last lines were:

.. code-block:: text

   figures: bench_search_cycles=8371 bench_lanes=4 synth_cells=1.0214e+05 die_area_um2=3.827e+06
            core_area_um2=3.7057e+06 cell_area_um2=1.6201e+06 wire_length_um=6.1351e+06 power_mw=141.56
            period_ns=6.45 setup_slack_ns=0.27297 hold_slack_ns=0.083205 timed_endpoints=47806
            exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45 search_cycles=8371
            search_overhead_cycles=179
   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The per-check lines, with the time from the start of the command's run,
were:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  placement    3 of 3 items passed, 24 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  grid         7 of 7 items passed, 63 s
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  bench        16 of 16 items passed, 190 s
   PASS  crossings    8 of 8 items passed, 228 s
   PASS  parasitics   3 of 3 items passed, 295 s
   PASS  electrical   19 of 19 items passed, 299 s
   PASS  slack        30 of 30 items passed, 306 s
   PASS  corners      12 of 12 items passed, 308 s
   PASS  macros       11 of 11 items passed, 345 s
   PASS  coverage     3 of 3 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 594 s
   PASS  clocks       16 of 16 items passed, 594 s
   PASS  exceptions   3 of 3 items passed, 594 s
   PASS  sdc          21 of 21 items passed, 594 s
   PASS  routing      6 of 6 items passed, 622 s
   PASS  rtl          6 of 6 items passed, 656 s
   PASS  power        4 of 4 items passed, 779 s
   PASS  lvs          11 of 11 items passed, 819 s
   PASS  gatesim      24 of 24 items passed, 847 s
   PASS  ir           2 of 2 items passed, 918 s
   PASS  mutants      2 of 2 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 2832 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

The three checks not applicable have nothing to judge: the configuration
freezes nothing, the block holds no hardened partition, and no planted
fault is listed. Unlike run 19, ``lock`` compared the locked limits and
``rebuilt`` held the committed LEF and both Liberty models to the ones just
built.

The project's scripts passed:

.. code-block:: text

   scan_shift: 16 passed, 0 failed
   xprop: 8 passed, 0 failed
   clock_report: clk slow ... skew_ns=0.2317 ... port_registers=373 port_offset_ns=0.1020 port_beyond=0
   current_density: worst 94.6% of the limit on VSS Metal1
   check_floorplan: 0 failed, 0 pending

2. Timing
=========

The worst slack of each mode and corner is listed below (sign-off's
reports, all path groups).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Hold (ns)
   * - ``func``
     - slow
     - +0.273
     - +0.261
   * - ``func``
     - typical
     - +1.794
     - +0.159
   * - ``func``
     - fast
     - +2.467
     - +0.083
   * - ``shift``
     - slow
     - +5.359
     - +0.261
   * - ``shift``
     - typical
     - +5.782
     - +0.159
   * - ``shift``
     - fast
     - +6.029
     - +0.083

The five worst setup paths of ``clk`` in ``func`` at the slow corner are
all reads of ``u_lag_bank1`` into the interpolator's fetch register:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``u_lag_bank1.u_macro`` (``A_DOUT[13]``)
     - ``u_interp.fetch_data[61]``
     - +0.273
   * - ``u_lag_bank1.u_macro`` (``A_DOUT[0]``)
     - ``u_interp.fetch_data[48]``
     - +0.274
   * - ``u_lag_bank1.u_macro``
     - ``u_interp.fetch_data[51]``
     - +0.275
   * - ``u_lag_bank1.u_macro``
     - ``u_interp.fetch_data[62]``
     - +0.276
   * - ``u_lag_bank1.u_macro``
     - ``u_interp.fetch_data[58]``
     - +0.276

Each crosses from the lag row into the south band's interpolator through
one AND gate. The SRAM's clock to output takes 5.56 ns of the 6.45 ns
period with the derate, so the path is limited by the macro's access time;
its capture register sits behind the interpolator's clock gate and is
clocked 0.46 ns after the SRAM, because the tree clocks each SRAM ahead of
its read registers. The worst
paths of the ``path delay`` group are the ring handshake's crossings from
``u_ring.wdata`` to ``u_cdc.c_wdata`` at +5.359 ns against their 6.45 ns
bound.

The five worst hold paths at the fast corner are listed below.

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Slack (ns)
   * - ``g_lane[0].u_lane.operand_d[3][4]``
     - ``g_lane[3].u_lane.operand_rx[51]`` (scan input)
     - +0.083
   * - ``u_cdc.u_req_sync.sync_q1``
     - ``u_interp.best_done`` (scan input)
     - +0.088
   * - ``scan_in[7]``
     - ``u_align.cap_word[72]`` (scan input)
     - +0.089
   * - ``rx_data[35]``
     - ``u_rx_ingress.wr_data[35]``
     - +0.092
   * - ``u_align.win_group[5]``
     - ``u_align.access_group[5]``
     - +0.094

Four are scan chain links or a stream input, each a short path that the
flow's hold repair brought to its 0.1 ns margin, less what extraction took.
``scan_en`` in ``shift`` is listed in run 17, section 6 (3.25 ns insertion
and +25.929 ns setup slack at slow, +0.197 ns hold slack at fast).

3. Power, drop and grid
=======================

Power on the workload is 141.56 mW at the typical corner. The static drop
from the TopMetal1 pins is 8.62 mV on ``VDD`` and 7.72 mV on ``VSS``, 0.72%
and 0.64% of the typical corner's 1.2 V at which the command judges it,
against the specification's 3%. With a rail via stack at every second strap
(run 18) the drop rose from 3.24 and 3.34 mV, and the worst DC current
density from 45.4% to 94.6% of the technology LEF's limit, on a ``VSS``
Metal1 rail. That passes, with 5% to spare.

4. Against run 08
=================

The main figures against run 08, the frozen design's first full pass, are
given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 20
   * - Setup slack, ``func``, slow (ns)
     - +0.283
     - +0.273
   * - Hold slack, fast (ns)
     - +0.084
     - +0.083
   * - Timed endpoints
     - 38,472
     - 47,806
   * - Cell area (um2)
     - 1,630,331
     - 1,620,140
   * - Wire length (um)
     - 6,427,000
     - 6,135,100
   * - Power (mW)
     - 143.55
     - 141.56
   * - Static drop, VDD / VSS (mV)
     - 3.24 / 3.34
     - 8.62 / 7.72
   * - Current density, worst (% of limit)
     - 45.4
     - 94.6
   * - Global route overflow (tracks)
     - 10 (first route)
     - 15 (final route)

5. Not run or not met
=====================

The global route overflow of 15 tracks stands in ``signoff/pending``; the
command does not judge it, and the flow ran with its allowance of 20. The
stricter antenna deck of run 14 was run on this layout's GDS afterwards and
found no net over a ratio of 200 (run 21). The CAL_FULL
bench (run 12) is not part of the target.
