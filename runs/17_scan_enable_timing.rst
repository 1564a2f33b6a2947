.. ------------------------------------------------------------------
.. 17_scan_enable_timing.rst   scan enable timed in shift and layout
.. ------------------------------------------------------------------

===================================
Run 17: Scan enable timing
===================================

1. Cause
========

Until this run no set of constraints timed the setup of ``scan_en``. The
``func`` mode holds it at 0 and the ``shift`` mode held it at 1, both by case
analysis, and the layout constraints put a setup false path on the port. The
enable reaches 9,087 scan flip-flops and 12 clock gate test enables on
``clk`` and 247 scan flip-flops of chain 15 on ``ring_clk``. With no setup
bound, repair rebuilt the stitched tree from single-strength buffers and
inverters. On the layout in the build folder, the latest enable pin is
reached 17.5 ns after the port at the slow corner, through 47 cells.

The version of run 15 with ``scan_en`` free in ``shift`` failed
``constrained`` and ``exceptions``, because its false paths through the port
removed the bound on the crossings to chain 15 and matched no path.

2. Constraints
==============

The ``shift`` constraints now leave ``scan_en`` free. It keeps its
quarter-period budget on ``clk`` (input delay 10 ns, minimum 0 ns), so its
paths to every core scan flip-flop and clock gate are timed for setup and
hold at 40 ns. Its paths to chain 15 fall under the crossing bound of one
core period from ``clk`` to ``ring_clk``, which would leave the tree 3.5 ns.
They get a bound of their own instead:

.. code-block:: text

   set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

The timer counts the input delay in this bound, together with the clock
arrival at the reference pin that the port budget is counted from, as the
path to chain 15 at the slow corner shows:

.. code-block:: text

   10.000   11.854 ^ input external delay
    0.078   11.932 ^ scan_en (in)
    ...
            18.821   data arrival time
   40.000   40.000   max_delay
   -0.391   39.609   library setup time
            20.788   slack (MET)

So 40 ns is one test period from the ``clk`` edge, the 10 ns port budget
included, as on the core clock. The existing clock-level hold false path
from ``clk`` to ``ring_clk`` covers the hold side, as for every crossing.

The layout constraints replace the setup false path with a multicycle path
from the port, five core periods for setup and the hold check moved back to
the launch edge:

.. code-block:: text

   set_multicycle_path -setup 5 -from [get_ports scan_en]
   set_multicycle_path -hold  4 -from [get_ports scan_en]
   set_max_delay 32.25 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]

Five periods rather than six were taken because six (38.7 ns) less the
2.6 ns input delay would leave the tree 36.1 ns, more than the 30 ns that
``shift`` leaves after its 10 ns. Five periods leave 29.65 ns, so a tree
that meets the layout's bound meets ``shift``. The bound to chain 15 is the
same 32.25 ns, since the one core period crossing bound of ``func`` would
otherwise apply there.

3. Runs
=======

The sign-off command ran ``sdc``, ``constrained``, ``exceptions`` and
``timing`` twice: on a copy of the current routed layout with the new
``shift`` constraints (before), and on that copy rebuilt with the new layout
constraints (after). The rebuild reran every layout stage from the
floorplan, since the layout constraints are an input of each, and finished
with exit status 0 in 214 s on four threads. The two checks took 5 min 8 s
and 5 min 36 s. Both gave the same lines:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   figures: ... timed_endpoints=47806 exceptions=10 excepted_endpoints=1061 max_delays_ns=46.45
   SIGNOFF PARTIAL tmu (not signed off): 8 passed; ...

The ``electrical``, ``parasitics`` and ``corners`` items of ``timing`` passed
too. The worst ``scan_en`` paths in ``shift`` are listed below. They were
reported in a separate timing session on each run's exported layout and
extracted parasitics (build-only script, not committed). Insertion is the
delay from the port's external delay point to the enable pin.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 40 14 16

   * - Layout
     - Corner
     - Check
     - Endpoint
     - Insertion (ns)
     - Slack (ns)
   * - before
     - slow
     - setup
     - ``g_lane[2].u_lane.partial_sum[1][0][10]$_SDFF_PP0_/SCE``
     - 17.481
     - 11.679
   * - before
     - slow
     - chain 15
     - ``u_ring.pipe_data[3][6]$_DFF_P_/SCE``
     - 6.967
     - 20.788
   * - before
     - slow
     - hold
     - ``g_lane[3].u_lane.partial_carry[0][2][12]$_SDFF_PP0_/SCE``
     - 1.074
     - 1.167
   * - before
     - fast
     - setup
     - ``u_align.ref_word[39]$_DFF_P_/SCE``
     - 6.824
     - 22.707
   * - before
     - fast
     - chain 15
     - ``u_ring.pipe_data[3][6]$_DFF_P_/SCE``
     - 2.660
     - 26.400
   * - before
     - fast
     - hold
     - ``g_lane[3].u_lane.partial_carry[0][2][12]$_SDFF_PP0_/SCE``
     - 0.369
     - 0.369
   * - after
     - slow
     - setup
     - ``g_lane[3].u_lane.partial_carry[0][0][2]$_SDFF_PP0_/SCE``
     - 3.939
     - 25.305
   * - after
     - slow
     - chain 15
     - ``u_ring.pipe_data[10][0]$_DFF_P_/SCE``
     - 3.057
     - 24.820
   * - after
     - slow
     - hold
     - ``g_lane[0].u_lane.operand_rx[127]$_SDFF_PP0_/SCE``
     - 0.657
     - 0.683
   * - after
     - fast
     - setup
     - ``u_align.cap_word[128]$_DFF_P_/SCE``
     - 1.565
     - 27.996
   * - after
     - fast
     - chain 15
     - ``u_ring.pipe_data[10][0]$_DFF_P_/SCE``
     - 1.268
     - 27.848
   * - after
     - fast
     - hold
     - ``g_lane[0].u_lane.operand_rx[127]$_SDFF_PP0_/SCE``
     - 0.269
     - 0.227

Every path starts at ``scan_en`` on ``clk``. The latest enable pin is
reached 17.490 ns after the port before and 3.939 ns after at the slow
corner, and 6.824 ns and 1.565 ns at the fast one. The worst path after the
rebuild runs through 16 cells, a trunk of seven inverters of size 4 to 16
followed by single-strength inverters and buffers, the stitched ones among
them. The clock gates' test enables were worst at 21.816 ns of setup slack
and 2.492 ns of hold slack before, and at 26.123 ns and 1.384 ns after (slow
corner). Every ``scan_en`` path is timed for setup (9,334 endpoints) and the
9,087 on ``clk`` for hold, at every corner, and none in ``func``. On the
rebuilt layout the layout constraints give the worst ``scan_en`` setup slack
as 24.955 ns at the slow corner, 0.35 ns below ``shift``, with the setup
edge at 32.25 ns and the hold edge at 0 ns.

4. Before and after
===================

The figures of both layouts are given in the following table. Mode slack is
the worst of all paths from the sign-off check. Layout figures are the final
stage's report line.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Before
     - After
   * - ``shift`` setup slack, slow / fast (ns)
     - 5.335 / 6.021
     - 5.366 / 6.032
   * - ``shift`` hold slack, slow / fast (ns)
     - 0.251 / 0.084
     - 0.372 / 0.125
   * - ``func`` setup slack, slow (ns)
     - 0.283
     - 0.213
   * - ``func`` hold slack, fast (ns)
     - 0.084
     - 0.125
   * - ``scan_en`` insertion, slow / fast (ns)
     - 17.490 / 6.824
     - 3.939 / 1.565
   * - Layout ``setup_wns_slow_ns``
     - 0.274
     - 0.234
   * - Layout ``hold_wns_fast_ns``
     - 0.005
     - 0.130
   * - Layout ``scan_en_tree_buffers``
     - 1,817
     - 1,851
   * - Layout ``overflow`` (tracks)
     - 10
     - 37
   * - Cells
     - 116,017
     - 116,466

The worst ``shift`` setup path is a crossing on the ring handshake in both
layouts, not ``scan_en``. The rebuild went through the ECO round, which
found one fault at routing (hold of -0.048 ns at the fast corner, write data
of ``u_cap_bank2``) and added 763 hold buffers. The layout before was built
without that round.

5. Not met and not run
======================

The global route overflow rose from 10 to 37 tracks, and setup at global
route fell from +0.230 ns to +0.031 ns. The detailed router cleared the
overflow with no violation, and the figure is inside the flow's allowance
of 100 tracks. The cause was not traced. The timing-driven placement and
repair now see the enable, which changes the placement. The rebuilt layout
has not been through the full sign-off run, so routing, DRC, LVS, antennas,
IR drop, the scan shift simulation and equivalence were not checked on it.
No hold check applies from ``scan_en`` to chain 15 in either set of
constraints.

6. On the final layout
======================

The offset rows of run 18 and the clock tap fix changed the layout again.
The overflow of 37 tracks above was the first route's; run 18 measures the
last route. The worst ``scan_en`` paths in ``shift`` on the layout of commit
``adb51bd``, reported as in section 3 on run 20's exported layout and
extracted parasitics, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 44 16 18

   * - Corner
     - Check
     - Endpoint
     - Insertion (ns)
     - Slack (ns)
   * - slow
     - setup
     - ``u_calib.sum_xx[17]$_SDFFE_PP0P_/SCE``
     - 3.247
     - 25.929
   * - slow
     - chain 15
     - ``u_ring.wdata[6]$_DFFE_PP_/SCE``
     - 2.657
     - 24.974
   * - slow
     - hold
     - ``u_align.cap_word[200]$_DFF_P_/SCE``
     - 0.639
     - 0.609
   * - fast
     - setup
     - ``u_calib.sum_y[20]$_SDFFE_PP0P_/SCE``
     - 1.359
     - 28.210
   * - fast
     - chain 15
     - ``u_ring.byte_count[0]$_SDFFE_PP0P_/SCE``
     - 1.111
     - 27.908
   * - fast
     - hold
     - ``u_align.cap_word[200]$_DFF_P_/SCE``
     - 0.259
     - 0.197

Run 20 judges both modes of this layout at every corner and passes them.
