.. ------------------------------------------------------------------
.. 02_first_placement.rst   first placement on the planned floorplan
.. ------------------------------------------------------------------

==============================
Run 02: First placement
==============================

The synthesized netlist of run 01 was placed on the floorplan of the
specification, with the outline derived from 56% starting utilization, scan
flops in and the chains stitched by location. Clocks were ideal and no timing
repair had run. The run was made from the working tree before the flow was
first committed.

The failing paths at the slow corner were as follows.

.. code-block:: text

   -1.637  g_lane[1].u_lane.operand_rx[26] -> partial_sum[1][0][5]   lane stage 5
   -0.79   scan_en (2.6 ns budget) -> u_calib, u_peak clock-gate SCE
   -0.64   u_align.win_ref[67] -> lane operand registers            reference broadcast

The lane path holds about 22 gate levels of Booth selection and compression,
with weak gates driving long wires across the compute band. The scan enable
reached every clock gate through a fanout of over 9,000 with a functional
budget of 2.6 ns, although functional operation holds it low.

The functional constraints now hold ``scan_en`` at 0 by case analysis, and the
shift mode holds it at 1. The layout flow reads its own constraints, in which
the scan enable is free for hold repair and has no setup check. The lane and
broadcast paths were left to timing repair after the clock tree, since the
lane synthesized alone reaches its partial-sum register in 4.8 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 02
     - Same stage, run 04
   * - Worst setup slack
     - -1.637 ns
     - -0.860 ns
   * - Total setup slack
     - -19.39 ns
     - -2.549 ns
   * - Worst hold slack (fast)
     - -0.244 ns
     - -0.181 ns
   * - Utilization
     - 62.0%
     - 61.5%

Placement regions for the bands were tried twice and dropped. Grouping the
registers alone gave -3.07 ns, and grouping whole units gave -8.1 ns because
the reset tree's cells were held to the wrong band.
