.. ------------------------------------------------------------------
.. 33_power_and_glitch_1_2.rst   power by group and glitch share of release 1.2
.. ------------------------------------------------------------------

==================================================
Run 33: Power by group and glitch share, release 1.2
==================================================

Two open items of release 1.2 are settled here from the layouts themselves:
where the 1.9 mW that release 1.2 draws above release 1.1 goes, with the
spare cells' own share, and whether the glitch factor measured on release
1.0's layout still covers release 1.2's.

1. Power by group
=================

Release 1.2's table is that of the sign-off command's power check in the
release run (run 31, a fresh clone of ``bfa3566``). For release 1.1, a fresh
clone of ``release-1.1`` (``d97fe9d``) was built with ``make finish
THREADS=4 MAX_OVERFLOW=11`` (its own allowance; 349 s with the check below)
and judged with ``signoff run signoff/tmu.toml --only power -j 4`` into a
folder of its own. A first build without ``MAX_OVERFLOW`` stopped after 81 s
at the route stage, since the overflow of 11 tracks exceeded the default
allowance of 0; the second build passed it release 1.1's own allowance. It printed ``power_mw=141.83``, release 1.1's recorded
figure. ``scripts/power_groups.py`` (``make power-groups`` with
``POWER_BASE``) sorted both tables. Powers are in mW at the typical corner
on the workload, without delays.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 12 14 14

   * - Group
     - Cells 1.1
     - Power 1.1
     - Cells 1.2
     - Power 1.2
     - Change
   * - Spare cells
     - 0
     - 0
     - 2,256
     - 0.0004
     - +0.0004
   * - SRAMs
     - 8
     - 37.259
     - 8
     - 37.263
     - +0.004
   * - Clock network
     - 1,538
     - 15.802
     - 1,672
     - 17.377
     - +1.576
   * - Registers
     - 9,322
     - 48.418
     - 9,322
     - 48.514
     - +0.096
   * - Scan enable tree
     - 738
     - 0.0001
     - 754
     - 0.0001
     - 0
   * - Repair buffers
     - 21,169
     - 12.307
     - 21,966
     - 12.512
     - +0.206
   * - Logic
     - 81,847
     - 28.049
     - 80,740
     - 28.054
     - +0.005
   * - All, fill and ties included
     - 230,692
     - 141.835
     - 230,059
     - 143.722
     - +1.887

The spare cells draw 0.4 uW, all of it leakage, with every input tied low
and no output loaded. The rise is the clock tree's: the tree builder placed
134 more buffers around the spare groups, mostly ``sg13g2_buf_8`` at the
leaves (334 against 124), and the tree's internal power rose by 1.23 mW
and its switching power by 0.34 mW. Repair added 797 buffers for 0.21 mW.

The clock tree stages' logs of both builds show where the buffers came
from. For ``clk`` (9,075 sinks in both) the builder created 1,616 buffers
against 1,482, with 1,300 leaf buffers against 1,202: it filled fewer
leaves to the fanout limit of eight (595 buffers of fanout 8 and 577 of
fanout 6 or 7, against 1,016 and 103). The tree came out one level
shallower, with latency 1,782 to 1,880 ps against 1,843 to 1,945 ps, and a
skew of 98.2 ps against 102.5 ps. Run 35 traced the looser leaves to the
spare clock buffers: on release 1.2's placement without them the builder
made 1,479 buffers with 1,026 full leaves (``runs/35_traces_1_2.rst``,
section 2).

2. Glitch share
===============

``make -j2 glitch GLITCH_THREADS=3`` ran from commit ``e2d1908`` on run 31's
routed netlist, DEF and the sign-off command's typical extraction
(``GLITCH_NETLIST``, ``GLITCH_DEF`` and ``GLITCH_SPEF`` set to them), over the
same window as run 22 (cycles 19,107 to 27,478 of the workload, seed 1). It
took 1,474 s. The SDF annotated all 116,154 cells (8 of them in part, with 8
path rows at their defaults), and the timed run reported no timing check
violation. The report's groups:

.. code-block:: text

   group               nets    cap_pF  zero_toggles  timed_toggles  factor  zero_mW  timed_mW cap_factor
   lane registers      2993     94.48       8752065        8752065   1.000     4.05      4.05      1.000
   lane logic         43812    614.92     150136173      331045735   2.205    27.85     46.95      1.686
   shared logic         326     15.58        452644         452644   1.000     0.35      0.35      1.000
   clock network       1680     65.98      17510741       17510741   1.000     9.22      9.22      1.000
   other registers     6809    204.02       3828610        3828586   1.000     1.80      1.80      1.000
   other logic        59313    942.48       9786640       13394392   1.369     2.16      2.54      1.175
   ports and ties      2376     27.26        554869         554869   1.000     0.04      0.04      1.000
   lanes              46805    709.40     158888238      339797800   2.139    31.90     51.00      1.599
   all nets          117309   1964.72     191021742      375539032   1.966    45.48     64.96      1.428
   glitch_report: factor 1.966 overall, 2.139 in the lanes, 1.428 weighted by capacitance

Against release 1.0's layout (run 22: lanes 2.168, lane logic 2.236, all nets
2.008), each factor is a little lower. The current-density check keeps the
factor of 2.17, which stays above the lanes' 2.139 measured here, so its
figure of 34.2% (run 30) stands as a bound. The spare cells' tie nets are
among the ports and ties and never toggle.

3. Not checked
==============

Both measurements are at the typical corner, and the simulator's delays are
inertial, as in run 22. Internal power is not weighted by the glitch factor.
