.. ------------------------------------------------------------------
.. 35_traces_1_2.rst   the chip trial's antenna figures and the clock
..                     tree's size with spare cells, traced
.. ------------------------------------------------------------------

==================================================================
Run 35: The chip trial's antenna figures and the clock tree with spares
==================================================================

Two items of release 1.2 had been left untraced: why the chip route trial's
antenna ratios did not rise when a pin's gate area was cut to 0.02 um2 in a
damaged abstract (run 32, section 5), and why the clock tree builder took
134 more buffers with the spare cells in place (run 33, section 1). Both
were traced from commit ``071d580`` on release 1.2's abstract and
placement. Neither changes the layout, the views or the RTL.

1. The router cures antenna violations
======================================

The router of the trial checks its routed nets against the kit's antenna
rules at the end of detailed routing, moves a stretch of each net that
breaks them to a higher layer near the gate (a jumper) or routes it again
on other layers, and routes once more (``tools/README.rst``, section 4). The
trial's figures are therefore those of a route after that cure.
``make chip-trial CHIP_TRIAL_CURE=0`` routes the same trial without the
cure. Both were run with ``THREADS=4`` into folders of their own:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Abstract and route
     - Nets over the limit
     - Worst cumulative ratio
     - Verdict
   * - release 1.2's LEF, with the cure
     - 0 (164 before the cure)
     - 99.7% (``rx_ts[17]``, Metal5)
     - PASS
   * - release 1.2's LEF, without the cure
     - 164
     - 531.9% (``ring_in_data[0]``, Metal5)
     - FAIL
   * - ``rx_ts[17]`` gate area cut to 0.02 um2, with the cure
     - 0 (165 before the cure)
     - 98.3%
     - PASS
   * - ``rx_ts[17]`` gate area cut to 0.0001 um2, with the cure (run 32)
     - 1
     - 3,416%
     - FAIL

Without the cure, 164 of the 257 block inputs break the rule on Metal5
(three of them on Metal4 too): 52 of ``rx_data``, 37 of ``ref_data``, 34 of
``ref_ts``, 27 of ``rx_ts``, 7 of ``scan_in``, 4 of ``ring_in_data``, and
``rst_n``, ``ring_clk`` and ``rx_valid``. The five worst stand at 531.9%
(``ring_in_data[0]``), 525.7% (``rx_data[17]``), 500.6%, 478.5% and 467.7% of
the limit of 200.

With the gate area of ``rx_ts[17]`` cut to 0.02 um2, the cure found one more
net over the limit, ``rx_ts[17]`` itself, and routed it again: its Metal5
partial ratio fell from 149.6 to 8.1, its cumulative ratio on Metal5 reads
67.0 of 200 and on Metal4 58.9. That is why its ratio did not rise in run
32: the route changed with the gate area. At 0.0001 um2 no route of the net
can stay under the limit, and the trial fails.

So the trial shows that a router that cures antennas can route every block
input within the rule; it does not show that any route can. A chip's route
without such a cure breaks the rule on most of the block's data inputs.
The integration notes, section 2, now say so.

2. The clock tree with spare cells
==================================

``make cts-spare-trace BUILD_DIR=... THREADS=4`` read the placement stage's
database of the release run's build (run 31, ``bfa3566``), took spare cells
away or cut their inputs as ``tests/cts/spare_trace.txt`` lists, built the
clock trees as the clock tree stage does, and counted each tree's buffers
and leaves in the database. The 14 variants ran three at a time with four
threads each and took 28 s together. The variant without change gave the
clock tree stage's own figures of the release (1,616 buffers for ``clk``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 14

   * - Variant
     - Spares taken
     - ``clk`` buffers
     - Leaves
     - Leaves of fanout 8
   * - none
     - 0
     - 1,616
     - 1,300
     - 595
   * - all spare cells
     - 2,256
     - 1,479
     - 1,198
     - 1,029
   * - the 141 spare clock buffers
     - 141
     - 1,479
     - 1,198
     - 1,026
   * - half of the spare clock buffers
     - 71
     - 1,615
     - 1,316
     - 632
   * - all but the flops and clock buffers
     - 1,974
     - 1,481
     - 1,200
     - 1,025
   * - the flops
     - 141
     - 1,606
     - 1,297
     - 594
   * - the BUF4
     - 141
     - 1,594
     - 1,299
     - 599
   * - the inverters
     - 282
     - 1,603
     - 1,316
     - 633
   * - the tie cells
     - 564
     - 1,616
     - 1,317
     - 640
   * - the MUX2
     - 141
     - 1,605
     - 1,316
     - 639
   * - NAND2, NOR2, AOI21 and XOR2
     - 846
     - 1,605
     - 1,316
     - 643
   * - inputs of the clock buffers cut
     - 0
     - 1,616
     - 1,300
     - 595
   * - inputs of the BUF4 cut
     - 0
     - 1,616
     - 1,300
     - 595
   * - inputs of the flops cut
     - 0
     - 1,616
     - 1,300
     - 595

Release 1.1's tree, without spare cells and on its own placement, had 1,482
buffers and 1,016 leaves of fanout 8 (run 33).

The trees fall into two kinds: about 1,480 buffers with some 1,026 full
leaves, and 1,594 to 1,616 buffers with 595 to 643. On the same placement of
the sinks, taking away the 141 spare clock buffers alone gives the first
kind, and so does taking away every spare cell but the flops and clock
buffers; taking away half of the clock buffers, or any other one kind of
spare cell, leaves the second. Cutting the spare cells' inputs changes
nothing, so their tie connections play no part; the cells' presence on the
rows does. The placement of the sinks is not the cause, since all variants
share it.

What inside the tree builder turns on the spare cells' presence was not
found: its clustering is not visible from outside. ``ring_clk``'s tree
switched in the same way between 44 and 58 buffers in some variants. The
finding for a later release: a flow that places the spare clock buffers
after the tree, or none, might save about 137 clock buffers, which in
proportion to run 33's 1.58 mW for 134 buffers would be some 1.6 mW; that is
an estimate, not a measurement, and release 1.2's layout is not changed for
it.

3. Not checked
==============

The trace of section 2 stops at the tree builder; no timing, routing or
power figure was taken of the variant trees. The chip trial's figures of
section 1 come from its own test top, with top pins on a bare die.
