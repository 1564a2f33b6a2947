.. ------------------------------------------------------------------
.. 48_rail_current_and_glitch_1_3.rst   rail current and glitch share, release 1.3
.. ------------------------------------------------------------------

=============================================================
Run 48: Rail current and glitch share of release 1.3
=============================================================

Release 1.3's worst DC current density at the fast corner read 45.3% of the
limit with the glitch factor (run 44), against 37.0% in release 1.2 (run
42), and the glitch factor had not been measured on release 1.3's layout.
This run traces the rise on the final DEFs and the sign-off command's drop
files and power tables of runs 42 and 44, and measures the glitch share on
run 44's routed layout. It changes no layout, view or RTL.

1. The worst reading
====================

Release 1.3's worst reading is a single resistor of the drop solver's
network, on the ``VDD`` Metal1 rail at y = 1,092.42 um from x = 559.39 to
561.135 um, where no other Metal1 segment of the rail's half row lies. It
is a real current of the solution, not a double count: the node at the
stack's foot balances, as the rows of the fast corner's current file show.

.. code-block:: text

   Metal1 559.13   -> Metal1 559.39    29.03 uA   rail from the west
   Metal1 559.39   -> Metal2 560.27    62.79 uA   the stack (the same on Via2 to TopVia1)
   Metal1 559.39   -> Metal1 561.135   91.83 uA   rail to the east

No stack near it is missing. The rail's stacks at x = 485.83, 560.27,
634.71 and 709.15 um carry 53.1, 62.8, 67.3 and 59.8 uA, against a mean of
48.1 uA over its 30 stacks. The load is uneven, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Rail piece (x, um)
     - Drawn
     - Cells
   * - 485.83 to 560.27
     - 31.9 uA
     - mostly fill cells, one scan flip-flop
   * - 560.27 to 634.71
     - 109.0 uA
     - 81.7 uA within 42 um of the stack: four ``sg13g2_and2_2``, the
       leaf buffer ``clkbuf_leaf_73__000484_`` (17.7 uA) and three
       flip-flops of lane 0

A stack of two cuts on each of Via1 to Via4 and TopVia1 is about 42 ohm by
the technology LEF, and the cells at the stack's foot sit 2.64 mV below
1.32 V at 62.8 uA, which agrees. A 74.44 um piece of 0.44 um rail is
22.8 ohm. The stacks are therefore no fixed ends, and the lightly loaded
west piece passes 29.0 uA of its stack's share on to the heavy east piece.
Release 1.2's worst spot, on the ``VDD`` rail at y = 1,288.98 um, shows the
same pattern: the stack at x = 2,049.07 um carries 46.3 uA, and 38.4 uA
arrives from the light pieces to its east, which flow west into a row of
``u_align.cap_word`` flip-flops.

2. What the cut sum missed
==========================

The solver joins every shape of a cell's supply pin (its rail strip and its
fingers) through one node of the pin, and the current file holds no row for
those joins. Where a cell's fingers span a cut, part of the rail's current
runs through the joins, and the sum of the rail's resistors across the cut
reads low. At x = 561.135 um the rail brings 91.83 uA and passes on only
0.12 uA to the next resistor; the rest enters the next flip-flop's pin.
Run 22's reasoning that the sum of magnitudes bounds the rail's current
holds only for the paths that the file lists.

The net current across a cut is what the stacks west of it feed less what
the cells west of it draw. With each instance's power from the sign-off
power table of the same analysis, every rail piece of both nets, both
releases and both corners balances within 0.07 uA. At release 1.2's worst
stack the flip-flop ``u_align.cap_word[126]`` spans the stack: the rail's
resistors there carry at most 0.0750 mA, while the net current is
0.0847 mA.

Commit ``8bdd2bd`` makes the current-density check judge the net current of
every rail piece at the rail's width, beside the cut sums. It reads the
standard-cell LEF and the power table that the sign-off command writes
beside the current files, and turns powers into currents at the voltage
that balances the net's stacks against its cells. A piece that does not
balance within 0.5 uA and 0.1% fails, as does a cell without a power row.
How a cell's current divides among its fingers is not known, so a cell
whose fingers span a cut is counted on the side that gives the larger
figure. The table below gives the worst figure of each layout and corner
with the factor of 2.17, by the check before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layout and corner
     - Cut sums only
     - Cut sums and net current
   * - Release 1.2, slow
     - 32.4%
     - 38.1%
   * - Release 1.2, fast
     - 37.0%
     - 43.3%
   * - Release 1.3, slow
     - 41.0%
     - 41.0%
   * - Release 1.3, fast
     - 45.3%
     - 46.4%

``make current-density`` of commit ``8bdd2bd`` on run 44's files printed at
the fast corner:

.. code-block:: text

   current_density: VDD: 261 rail pieces balanced at 1.320 V
   current_density: VSS: 260 rail pieces balanced at 1.320 V
   current_density: worst 46.4% of the limit on VDD Metal1 at (894.735, 1236.06), activity factor 2.17, allowed 60%
   current_density: PASS

At (894.74, 1,236.06) um a scan flip-flop and a clock leaf buffer span a
stack; with equal shares of their fingers that cut would read 41.5%. So of
the reported rise at the fast corner from 37.0% to 45.3%, 3.5 points
(41.8% to 45.3% with equal shares) come from the new placement, and the
rest is release 1.2's low reading. The limit of 60% holds on both layouts.

The check was seen to fail through the make target on copies of run 44's
fast analysis. A power table without the flip-flop
``g_lane[0].u_lane.operand_c[1][2]`` gave ``FAIL cell ... has no row in the
power table``. One with the two flip-flops beside the worst stack tripled
gave ``FAIL ... rail at y 1092.42 from x 154.34: stacks feed 1.4419 mA, its
cells draw 1.4819 mA`` on ``VDD`` and the same on ``VSS``. A copy of the
current file with that rail's resistors tripled read 135.9%, and one with
its 30 stacks tripled failed to balance. The check takes about 17 s a
corner.

3. Glitch share
===============

``make -j2 glitch GLITCH_THREADS=4`` ran from commit ``12176b8`` on run 44's
routed netlist, DEF and typical extraction, over the window of runs 22 and
33 (cycles 19,107 to 27,478 of the workload, seed 1). It took 20.5 minutes.
The SDF annotated all 115,911 cells (8 in part, with 8 path rows at their
defaults), and the timed run reported no timing check violation. The
report's groups:

.. code-block:: text

   group               nets    cap_pF  zero_toggles  timed_toggles  factor  zero_mW  timed_mW cap_factor
   lane registers      2993    103.83       8752065        8752065   1.000     4.49      4.49      1.000
   lane logic         43666    594.06     149743713      325475083   2.174    26.89     45.74      1.701
   clock network       1685     66.71      17734692       17734692   1.000     9.33      9.33      1.000
   other logic        59274    965.99       9629038       13201782   1.371     2.01      2.40      1.192
   lanes              46659    697.89     158495778      334227148   2.109    31.38     50.24      1.601
   all nets          117065   1968.52     190584512      369888626   1.941    44.83     64.07      1.429
   glitch_report: factor 1.941 overall, 2.109 in the lanes, 1.429 weighted by capacitance

The lanes' factor of 2.109 lies below release 1.0's 2.168 and release 1.2's
2.139, and below the 2.17 that the check applies to every current, so the
figures of section 2 stand as bounds on the simulated activity. The lanes'
combinational logic alone toggles 2.174 times as often, as it did 2.236
times on release 1.0's layout; the check keeps the lanes' factor, since the
lanes' registers and the clock network, which carry much of the rails'
current, do not glitch.

4. Not checked
==============

The stacks' share of the load is the solver's, with the pins' joins in
place; how they would share it without them was not measured, nor where
inside a cell its current is drawn. ``scripts/rail_feed.py``, an aid of
run 22 that gives the draw per um next to the stacks, misreads in the same
way as the cut sums (2.05 uA/um for the west piece of section 1, against
0.43 uA/um drawn) and was not changed. The glitch share is measured at the
typical corner with inertial delays, and 76,430 zero-delay and 82,176
timed changes to or from x or z are not counted. The sign-off command was
not run again: the check's new figures are from the drop files of runs 42
and 44.
