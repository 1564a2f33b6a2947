.. ------------------------------------------------------------------
.. 05_overflow_and_grid.rst   rail vias, channel rows and the overflow
.. ------------------------------------------------------------------

=====================================
Run 05: Rail vias and channel rows
=====================================

The congestion map of run 04 showed the remaining overflow of 67 tracks in
gcell columns under the TopMetal1 straps and in the south centre channel.
Each Metal1 rail met a strap through a via stack 2.2 um wide, which took 6 of
the 17 vertical tracks of its gcell. The channels also kept 40 um of rows, so
they carried rails and those via stacks although no cell is placed there.

The row pieces left in the channels are now cut, and the rail-to-strap vias
are limited to two cut columns, so a stack takes two vertical tracks. The
grid, routing and IR checks still pass, with 3.4 mV of drop and a largest
junction current of 76 uA against the cut limit of 0.4 mA.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
   * - run 04
     - 67
   * - rowless channels, two-column rail vias, hard channel blockages
     - 21
   * - the same with the larger SRAM hold margin
     - 24
   * - soft channel blockages restored (the floorplan target)
     - 27

Passage density caps (85, setup -0.95 ns), routability-driven placement (53)
and a Metal3 adjustment of 0.45 (23) were tried and dropped. What is left
exceeds the reduced capacity by one or two tracks on each edge: twelve edges
at strap columns in lane 2's arithmetic, eight at the top of the south
channel and seven at a corner of ``u_cap_bank3``. The detailed router clears
all of them. The figure moves between 27 and 69 with small netlist changes,
and stands in the pending list.
