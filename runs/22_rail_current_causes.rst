.. ------------------------------------------------------------------
.. 22_rail_current_causes.rst   supply rail currents at their causes
.. ------------------------------------------------------------------

=============================================
Run 22: Supply rail currents at their causes
=============================================

1. Run
======

The released layout of release 1.0 (commit ``7edff43``, the layout of
``adb51bd``) was read with the static drop files that the sign-off command
left in run 21 (``ir/VDD.current.csv`` and ``ir/VSS.current.csv``) and the
final DEF. Each file holds one row for each resistor of the solver's network,
with the current through it at the workload's activity. The current-density
script of release 1.0 and ``scripts/rail_feed.py`` were run on them, and the
script was then changed as described in section 3 (commit ``b44cd09``).

2. The figure of release 1.0
============================

Release 1.0 gave the worst DC current density as 94.6% of the technology
LEF's limit, on a VSS Metal1 rail. The segment behind that figure runs from
(295.73, 990.03) to (295.96, 990.73) um and carries 0.151 mA. Both of its ends
lie in the VSS pin of the ``sg13g2_buf_2`` at x = 294.24 um, one on each side
of the rail. The solver splits the rail where a cell's supply pin overlaps
it and routes that stretch of the rail's current through the pin's own
resistors. The script found no special wire that holds both ends and judged
the segment at Metal1's minimum width of 0.16 um.

The metal at that point is the 0.44 um followpin rail, which the DEF shows
unbroken from x = 154.56 to 2,308.80 um, overlapped by the cell's own 0.44 um
rail shape and a 0.26 um finger. The rail carries 0.151 mA there (34.4% of
its limit) and 0.162 mA at its via stack 2 um east (36.8%). The SRAMs'
Metal4 supply pins were judged at 0.2 um in the same way, although each pin
stripe is 2.81 um wide.

The table below gives the worst segment of each layer on the release layout,
judged by the script of release 1.0 and by the changed script, at the
zero-delay activity.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Layer
     - Release 1.0 script
     - Changed script
     - Current
   * - Metal1
     - 94.6%, at 0.16 um
     - 36.8%, rail cut at 0.44 um
     - 0.151 / 0.162 mA
   * - Metal4
     - 27.6%, at 0.2 um
     - 2.0%, SRAM pin at 2.81 um
     - 0.111 mA
   * - Metal5
     - 3.7%
     - 3.7%
     - 0.147 mA
   * - Via1 to Via4
     - 17.9%
     - 17.9%
     - 0.143 mA on 2 cuts
   * - TopVia1
     - 7.3%
     - 7.3%
     - 0.205 mA on 2 cuts
   * - TopMetal1
     - 0%
     - 0%
     - none, see section 6

3. Change of the script
=======================

Every Metal1 segment that lies inside a rail's half row (1.89 um either side
of its centre) now belongs to the rail. The currents of all such segments
that span an x are added, and the sum is judged at the rail's width, which
is the current across a vertical cut of the rail and its pin overlaps. A
segment that spans no x joins two nodes of one pin above the same point of
the rail and is judged alone at the rail's width. Segments inside an SRAM's
supply pin are judged at the pin's width across the segment. Everything else
is judged as before. The sum of magnitudes is at least the net current
across the cut, so the rule stays on the safe side where the solver runs
rail and pin paths side by side.

The script also takes the share of each limit that the grid may use and a
factor for activity that the zero-delay simulation leaves out. Three bad
inputs were seen to fail it: a copy of the VSS file with one rail's currents
tripled, a copy cut off in the middle of a row, and a factor of 2.1 against
a share of 60%.

4. Rail pieces
==============

``scripts/rail_feed.py`` cuts each rail at its via stacks and gives each
piece's peak current and the current that it draws per um, from the currents
just inside its ends. The five worst pieces of the release layout are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 8 12 22 14 14 14 16

   * - Net
     - Rail y (um)
     - Piece x (um)
     - Fed from
     - Peak (mA)
     - Share
     - Draw (uA/um)
   * - VSS
     - 990.36
     - 154.34 to 299.75
     - east end
     - 0.162
     - 36.8%
     - 1.12
   * - VSS
     - 1,013.04
     - 1,267.61 to 1,416.51
     - both ends
     - 0.129
     - 29.3%
     - 1.33
   * - VSS
     - 1,096.20
     - 154.34 to 299.75
     - east end
     - 0.126
     - 28.5%
     - 0.78
   * - VSS
     - 1,126.44
     - 154.34 to 299.75
     - east end
     - 0.120
     - 27.3%
     - 0.83
   * - VSS
     - 1,005.48
     - 154.34 to 299.75
     - east end
     - 0.118
     - 26.9%
     - 0.81

The current drawn per um of rail, over the pieces fed from both ends, is
given below by band.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Band
     - Pieces
     - Mean (uA/um)
     - 95th percentile
     - Largest
     - Worst share
   * - Compute band
     - 1,983
     - 0.43
     - 0.80
     - 1.33
     - 36.8%
   * - South band
     - 1,795
     - 0.11
     - 0.35
     - 0.59
     - 17.8%
   * - Rows beside the banks
     - 547
     - 0.05
     - 0.44
     - 0.90
     - 22.7%

The compute band draws about four times the south band's current per um.
Its rails start at x = 154.34 um beside ``u_ref_bank0``. The first VSS strap
that they cross, at x = 225.3 um, lost its stack on every second rail when
run 18 halved the stacks, so those rails are fed from x = 299.75 um alone,
over 145 um, and carry their whole current at that stack. The worst piece
fed from both ends spans the full 148.9 um between stacks where the draw is
largest. A piece of length L fed from both ends at a uniform draw i carries
at most i L / 2, so the band's largest draw gives 0.099 mA (22.6%) at 148.9 um
and 0.050 mA (11.3%) at 74.4 um. The measured worst piece at 148.9 um read 1.3
times the uniform figure, because its load is not uniform.

5. Activity
===========

The currents of section 2 come from the sign-off command's power check: the
testbench's workload (seed 1, four lanes, three measurements, one of them 512
lags over 512 samples, 178 us) run on the routed netlist in Verilator without
cell delays, which gives each net's toggle rate, and the power of each
instance at the typical corner (1.2 V, 25 C) with the typical extraction.
The static drop analysis feeds those powers to the solver with each supply's
TopMetal1 pins as ideal sources. Run 21's figures were read here.

The glitches that this leaves out were measured by ``make glitch`` on the
same layout, with the sign-off command's typical extraction as
``GLITCH_SPEF``: first with the target of commit ``a99d8b2``, whose dump window
stood in the bench, and again with that of commit ``e1b71a8``, whose window
stands in ``tests/cases/glitch_dump.sv`` (23.9 min on up to four cores). Both
gave the same counts. The target writes an SDF of the typical corner from the
routed layout and the typical extraction, and runs the same workload twice on
the routed netlist in the simulator, without delays and with the SDF. Each
net's toggles were counted over the third search (cycles 19,107 to 27,478,
8,371 cycles, 53,993 ns). The SDF annotated all 113,430 cells and 452,417 path
rows, and the timed run reported no timing check violation. The counts are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 12 20

   * - Nets
     - Count
     - Without delays
     - With delays
     - Factor
     - Weighted by capacitance
   * - Lane logic
     - 43,823
     - 150,312,370
     - 336,161,853
     - 2.236
     - 1.707
   * - Lanes, registers included
     - 46,816
     - 159,064,435
     - 344,913,918
     - 2.168
     - 1.617
   * - Other logic
     - 58,441
     - 8,616,884
     - 12,279,057
     - 1.425
     - 1.183
   * - Registers and clock tree
     - 11,348
     - 28,131,985
     - 28,131,962
     - 1.000
     - 1.000
   * - All nets
     - 115,713
     - 187,998,779
     - 377,510,412
     - 2.008
     - 1.446

A cell counts as lane logic when its fan-out reaches only the data pins of
lane registers, which also takes in the last stage of the alignment
network's operand select (about 500 cells, estimate). About 98% of the added
toggles lie in the lanes, mostly on short nets inside the compression trees,
so the weighted factors are lower. Switching power over the window rises
from 44.7 mW to 64.7 mW. The simulator's delays are inertial, so pulses
shorter than a cell's delay are dropped, and internal power was not
weighted. The current-density check applies the largest factor, the lanes'
2.168 rounded up to 2.17, to every current. With it the release 1.0 grid
reads 80% of the Metal1 limit, above the 60% that the specification now
sets.

6. Not judged
=============

The sign-off command feeds each supply over every TopMetal1 pin shape as an
ideal source, so no current flows along the straps in its solution. A strap
fed from one end by the chip would carry at most the block's current over the
straps of its net, about 2 mA, against the 33 mA limit of a 2.2 um strap
(estimate). The solver's local accuracy was not measured. One reading of the
grid of run 23 (0.091 mA over 2 um of a VDD rail, with no load between its
ends) does not balance with its neighbours and is taken as it stands. The
cut limits of the technology LEF are read as milliamperes per cut, as before.
