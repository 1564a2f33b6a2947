.. ------------------------------------------------------------------
.. 27_spare_cells.rst   spare cell groups of release 1.2
.. ------------------------------------------------------------------

==============================
Run 27: Spare cell groups
==============================

1. Run
======

The spare groups of the guaviare-tmu Specification, section 17, were built
from the release netlist through the finish stage on eight threads, in two
layouts that differ only in the clearance kept around the gcells that
overflowed at release 1.1's final global route. The spare stage runs inside
the placement stage, after global placement and scan stitching. Slack and
overflow below are the flow's own timer at the stages named. Parts of the
sign-off command (``--only``) then ran on each layout, since a tied spare
flip-flop or a spare net might break a check that the flow does not make.

2. Clearance around the overflow
================================

With 15 um of clearance, three groups sat within 25 um of the overflowing
gcells, at the south channel's north-east mouth (``spare_g086``), the compute
band's centre (``spare_g115``) and the west passage's corner
(``spare_g081``). The overflow rose from 11 to 16 tracks, on more edges at the
channel mouth, the compute band's centre and the east passage's corner than
in release 1.1. With 50 um
of clearance those groups went, and the overflow fell to 9. The table below
compares both layouts with release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1
     - 15 um clearance
     - 50 um clearance
   * - Spare groups, cells
     - none
     - 143, 2,288
     - 141, 2,256
   * - Overflow, final global route (tracks)
     - 11
     - 16
     - 9
   * - Setup at slow, final (ns)
     - +0.268
     - +0.234
     - +0.238
   * - Hold at fast after the route (ns)
     - -0.046
     - -0.043
     - +0.016
   * - Hold at fast, final (ns)
     - +0.140
     - +0.117
     - +0.131
   * - Placed cells
     - 116,178
     - 118,612
     - 118,272
   * - Cell area (um2)
     - 1,628,230
     - 1,670,338
     - 1,659,064

The 50 um layout is the release 1.2 layout. Its overflow lies at the south
channel's north-east mouth (five edges), the compute band's centre (two) and
the east passage's corner (two), one track each.

3. Hold after the route
=======================

In the 50 um layout the route left +0.016 ns of hold at the fast corner,
from ``u_lag_writer.wr_data[58]`` to the SRAM ``u_lag_bank1``. The ECO
stage repaired only checks below zero, so the layout would have gone to
sign-off with 16 ps, where release 1.1 read 27 ps less at sign-off than in
the flow (+0.140 against +0.113 ns). The ECO stage now repairs hold below
0.05 ns with its 0.10 ns margin. The repair took the fast corner to
+0.131 ns and the slow one from +0.267 to +0.405 ns, and setup from
+0.234 to +0.238 ns.

4. Checks of the command
========================

On the 15 um layout, ``--only constrained,structure,electrical,clocks``
passed the constraints (19 of 19), clocks (16 of 16) and electrical (19 of
19) checks with 143 spare flip-flops whose clock pins are tied low. The
structure check stopped, because the tie nets carried the names of the tie
cells (``spare_g000_tie0``), which its netlist reader refused. The nets are
now named ``spare_gNNN_lowK``. On the 50 um layout, ``--only structure,
equiv,rtl,placement,grid,crossings`` passed every check (structure 6 of 6,
equiv 6 of 6, rtl 6 of 6, placement 3 of 3, grid 7 of 7, crossings 8 of 8).

The flow's own check of unclocked registers counted the 141 spare
flip-flops. It now counts a spare flip-flop whose clock pin only a tie cell
drives apart, as ``spare_flops_unclocked``.

5. Floorplan check
==================

The floorplan check gained four items, which read on the release 1.2 layout
as follows.

.. code-block:: text

   PASS  spare groups         141 groups, 2256 cells, 1.91% of 118272 placed cells
   PASS  spare ties           every input of 2256 spare cells tied low within its group, at most 8 a tie cell
   PASS  spare clearance      no group within 40 um of an SRAM's pin edge
   PASS  spare flops          141 spare flops, none on a scan chain

Each was seen to fail on a copy of the final DEF with a fault planted. A
group whose ``inv0`` was made an ``sg13g2_inv_1``, a spare flip-flop marked
``PLACED`` with its ``SCE`` pin taken off its tie net, and a spare flip-flop
moved into the band below ``u_lag_bank0``'s pins gave the lines below. A
second copy, with a spare flip-flop's ``Q`` added to the net of a chain's
``SCD`` pin, failed ``spare flops`` ("1 spare flops drive a scan input").

.. code-block:: text

   FAIL  spare groups         ... 1 groups off the mix, such as spare_g020
   FAIL  spare ties           2 faults, such as spare_g005_flop placed, spare_g005_flop/SCE not tied low in its group
   FAIL  spare clearance      1 groups within 40 um of an SRAM's pin edge, such as spare_g030

6. Picture
==========

``flow/tmu/image.tcl`` with ``LAYOUT_SPARES=1`` draws the finished layout
with only the macros and the spare groups, as ``doc/images/tmu_spares.png``.

7. Not checked
==============

The spare cells' leakage is in the sign-off command's power figure but was
not read apart. The groups' clearance of 50 um from the overflowing gcells
was chosen from this one pair of layouts.
