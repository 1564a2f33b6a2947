.. ------------------------------------------------------------------
.. 23_grid_candidates.rst   supply grid candidates of release 1.1
.. ------------------------------------------------------------------

=====================================
Run 23: Supply grid candidates
=====================================

1. Run
======

Two changes of the rail via stacks were computed from the draws of run 22 and
then built from the release netlist through the finish stage on eight
threads. The sign-off command's static drop analysis (``--only ir``) ran on
each finished layout, and the changed current-density script judged its
currents at the zero-delay activity. Each grid was also built from a second
netlist, which differs from the release netlist only in the clock tree
stage's setup repair margin (0.12 ns instead of 0.10 ns), to see how much of
the overflow figure is chance.

The candidates are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Grid
     - Change
   * - Release
     - TopMetal1 straps of each net every 74.45 um, each rail stacked to
       every second strap of its net, alternating by rail, and a rail piece
       that meets only dropped stacks keeps its first one (run 18)
   * - A
     - as the release grid, and every rail piece keeps its first and last
       stack
   * - B
     - A with the straps of each net every 37.22 um, so that a rail meets a
       kept stack every 74.44 um and each strap column still has a stack on
       every fourth rail

2. Computed figures
===================

The figures below were computed before the candidates were built, from the
compute band's largest draw of 1.33 uA/um and the worst pieces of run 22.
Under A the one-sided pieces at the compute band's west end are fed from
both ends, and no end piece is longer than one strap pitch of its net
(74.45 um, 0.099 mA or 22.6% at the largest draw). The interior piece of
0.129 mA (29.3%) is untouched, so A was expected at 29.3%. Under B every
piece is at most 74.44 um long, 0.050 mA (11.3%) at a uniform draw, or about
15% with the 1.3 times non-uniform load of run 22's worst interior piece.

3. Measured figures
===================

The table below gives the measured figures of each grid on the release
netlist, and the overflow and slack on the second netlist after the slash.
Current density is the changed script's worst share at the zero-delay
activity, without the glitch factor of run 22. Slack is the flow's own
timer at its final stage.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 19 14 10 19

   * - Grid
     - Rail stacks kept (VDD, VSS)
     - Expected worst
     - Measured worst, place
     - Static drop VDD / VSS (mV)
     - Overflow
     - Setup / hold fast (ns)
   * - Release
     - 2,478, 2,379
     - n/a
     - 36.8%, VSS Metal1, y 990.36, fed from one end
     - 8.62 / 7.72
     - 15 / 12
     - +0.258 / +0.021, +0.255 / +0.143
   * - A
     - 2,737, 2,638
     - 29.3%
     - 29.8%, VSS Metal1, y 1,013.04, x 1,267.6 to 1,416.5
     - 5.49 / 6.19
     - 11 / 11
     - +0.237 / +0.142, +0.253 / +0.130
   * - B
     - 5,180, 5,184
     - about 15%
     - 20.8%, VDD Metal1, y 1,288.98, x 1,974.6 to 2,049.1
     - 3.20 / 3.07
     - 11 / 8
     - +0.268 / +0.140, +0.268 / +0.144

A met its computed figure. B read 20.8% where about 15% was expected. Its
worst reading is 0.091 mA over 2 um of a VDD rail under a scan flop at
x = 2,039 um, with less than 1 uA on either side of it and no via there, so
the solver's currents do not balance at that point. The next pieces read
18.7% and 17.4%, both in the compute band at 74.4 um. The worst via stack of
B carries 0.076 mA (9.4% of two Via1 cuts), against 0.143 mA (17.9%) on the
release grid. The rows of the release grid are run 21's sign-off figures
for the drop and the release flow for the rest.

4. Choice
=========

B is taken. It is the only candidate that feeds every rail at least every
75 um, it halves the rail and via currents of A, and its overflow of 11 and
8 tracks is below the release grid's 15 and 12 on the same two netlists.
Its strap columns hold as many stacks as the release grid's, but there are
twice as many columns, and their overflow did not rise. The block's
TopMetal1 pins double to 65 on each net at a pitch of 37.22 um, which the
LEF and the integration notes give. Setup and hold stay met at the flow's
corners.

Not tried: stacks of one cut column, which would not shorten the pads that
take the horizontal tracks, and Metal5 straps over the compute band, which
would take Metal5 tracks from the band that runs at the derated horizontal
capacity (run 18).
