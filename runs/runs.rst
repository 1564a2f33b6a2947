.. ------------------------------------------------------------------
.. runs.rst   table of the layout and sign-off runs
.. ------------------------------------------------------------------

=========
Run table
=========

Each run that decided something is listed below with its record. Slack is
the worst setup slack at the slow corner and hold at the fast corner. Layout
runs up to run 03 give the flow's own timer. Runs 04 to 09 give sign-off's
where the run reached it. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1
   :widths: 6 22 10 10 10 10 10 8 14

   * - Run
     - Record
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - Trial synthesis
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1,364,703
   * - 02
     - First placement
     - placement
     - -1.637
     - -19.39
     - -0.244
     - n/a
     - n/a
     - 1,572,992
   * - 03
     - First global route
     - global route
     - -2.5
     - n/a
     - n/a
     - 2,153
     - n/a
     - about 1,590,000
   * - 04
     - First routed sign-off
     - sign-off
     - -0.061
     - -0.061
     - -0.0004
     - 67
     - 0
     - 1,591,904
   * - 05
     - Rail vias and channel rows
     - sign-off
     - +0.274
     - 0
     - +0.083
     - 27
     - 0
     - 1,630,721
   * - 06
     - First full sign-off run
     - sign-off
     - met
     - 0
     - met
     - 69
     - 0
     - about 1,630,000
   * - 07
     - Surviving mutants
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 08
     - Full sign-off, frozen design
     - sign-off
     - +0.283
     - 0
     - +0.084
     - 10
     - 0
     - 1,630,331
   * - 09
     - Sign-off with the record
     - sign-off
     - +0.283
     - 0
     - +0.084
     - 10
     - 0
     - 1,630,331
   * - 15
     - Overflow tries and scan enable timing
     - global route
     - +0.230
     - 0
     - +0.101
     - 10
     - n/a
     - 1,630,315
   * - 12
     - CAL_FULL outside CI
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 13
     - ECO stage
     - ECO
     - +0.274
     - 0
     - +0.005
     - 10
     - 0
     - 1,630,331
   * - 16
     - Hand-off views against the block
     - views
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 17
     - Scan enable timing
     - sign-off (timing)
     - +0.213
     - 0
     - +0.125
     - 37
     - 0
     - n/a
   * - 18
     - Global route overflow at its causes
     - final
     - +0.262
     - 0
     - +0.029
     - 8
     - 0
     - 1,631,340
   * - 19
     - First full sign-off run pass
     - sign-off
     - +0.283
     - 0
     - +0.084
     - 10
     - 0
     - 1,630,331
   * - 20
     - Full sign-off of the closed layout
     - sign-off
     - +0.273
     - 0
     - +0.083
     - 15
     - 0
     - 1,620,140
   * - 21
     - Release run
     - sign-off
     - +0.273
     - 0
     - +0.083
     - 15
     - 0
     - 1,620,140
   * - 22
     - Supply rail currents at their causes
     - analysis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 23
     - Supply grid candidates
     - final
     - +0.268
     - 0
     - +0.140
     - 11
     - 0
     - 1,628,230
   * - 24
     - Recorded figures of the half-pitch grid
     - sign-off
     - +0.262
     - 0
     - +0.113
     - 11
     - 0
     - 1,628,230
   * - 25a
     - Full sign-off of release 1.1, first attempt (failed, design check)
     - sign-off
     - n/a
     - n/a
     - n/a
     - 11
     - n/a
     - 1,628,230
   * - 25
     - Full sign-off of release 1.1
     - sign-off
     - +0.262
     - 0
     - +0.113
     - 11
     - 0
     - 1,628,230
   * - 26
     - Release run of release 1.1
     - sign-off
     - +0.262
     - 0
     - +0.113
     - 11
     - 0
     - 1,628,230
   * - 27
     - Spare cell groups
     - final
     - +0.238
     - 0
     - +0.131
     - 9
     - 0
     - 1,659,064
   * - 28
     - ECO dry run on the spare cells
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 29
     - Recorded figures of release 1.2
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 30
     - Full sign-off of release 1.2
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 31
     - Release run of release 1.2
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 32
     - Chip route trial over the abstract
     - chip trial
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - 33
     - Power by group and glitch share, release 1.2
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 34
     - Full sign-off after release 1.2
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 35
     - Chip trial's antenna figures and clock tree with spares, traced
     - trace
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 36
     - Proofs of surviving mutants 21 and 93
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 37
     - Full sign-off after the traces and proofs
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 38
     - Power and static drop at the slow and fast corners
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 39
     - Clock tree's size traced to its slew aim
     - trace
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 40
     - Mutant 109 proved, and two core resets break the interface
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 41
     - Full sign-off after runs 38 to 40
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 42
     - Full sign-off of the last commit on release 1.2
     - sign-off
     - +0.236
     - 0
     - +0.123
     - 9
     - 0
     - 1,659,064
   * - 43
     - The core's reset flag hold mends two resets
     - flow
     - +0.185
     - 0
     - +0.104
     - 0
     - 0
     - 1,658,177
   * - 44
     - Full sign-off and recorded figures of release 1.3
     - sign-off
     - +0.187
     - 0
     - +0.119
     - 0
     - 0
     - 1,658,177
   * - 45
     - ECO dry run on release 1.3's layout
     - sign-off
     - +0.187
     - 0
     - +0.119
     - 0
     - 0
     - 1,658,177
   * - 46
     - Release run of release 1.3
     - sign-off
     - +0.187
     - 0
     - +0.119
     - 0
     - 0
     - 1,658,177
   * - 47
     - Mutant 7 changes only what the interface leaves free
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 48
     - Rail current and glitch share of release 1.3
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 49
     - Full sign-off with the rail net current check
     - sign-off
     - +0.187
     - 0
     - +0.119
     - 0
     - 0
     - 1,658,177
   * - 50
     - The ring side's acknowledge synchronizer without reset
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 51
     - The ring's reset flag and the interface
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 52
     - Full sign-off and CI after the reset proofs' checks
     - sign-off
     - +0.187
     - 0
     - +0.119
     - 0
     - 0
     - 1,658,177
   * - 53
     - Power baseline of release 1.3 from simulated activity
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 54
     - Clock tree's switch traced to one spare group
     - trace
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 55
     - Review of the power plan
     - review
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 56
     - Formal proofs on the gated RTL
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 57
     - Layout of release 1.4's gated RTL
     - final (flow)
     - +0.240
     - 0
     - +0.060
     - 4
     - 0
     - 1,686,625
   * - 58
     - Power of release 1.4's layout
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 59
     - Dry run of a metal-only fix on the gated RTL
     - ECO
     - +0.241
     - 0
     - +0.060
     - 4
     - 0
     - 1,686,625
   * - 60
     - Whole sign-off of release 1.4's layout
     - sign-off
     - +0.249
     - 0
     - +0.067
     - 4
     - 0
     - 1,686,625
   * - 61
     - Whole sign-off of the layout with the mended ring node
     - sign-off
     - +0.257
     - 0
     - +0.117
     - 4
     - 0
     - 1,675,626
   * - 62
     - Bench of the Interface's commit edges
     - simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 63
     - Power of the layout with the mended ring node
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 64
     - Whole sign-off of the metal-only dry run on the mended ring node
     - sign-off
     - +0.252
     - 0
     - +0.117
     - 4
     - 0
     - 1,675,626
   * - 65
     - Release run of release 1.4
     - sign-off
     - +0.257
     - 0
     - +0.117
     - 4
     - 0
     - 1,675,626
   * - 66
     - SRAM address toggles counted at the edge
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 67
     - Chip route trials on release 1.4's LEF
     - chip trial
     - n/a
     - n/a
     - n/a
     - 0
     - 5 (off the grid)
     - n/a
   * - 68
     - Power at the fast corner with routed delays
     - power
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

Run 03's area is the placed area of its netlist, and run 06's the area of
its layout, which was not recorded to the square micrometre. DRC counts the
router's violations, and in runs 08, 19, 20, 24 and 25 also the kit's DRC deck.

The records are the ``.rst`` files in this folder, one for each row. Runs
11 and 14 checked the views and the GDS of the layout of commit ``a981eb1``,
whose sign-off timing equals run 08's, and add no row. Runs 12 and 16 judge
a simulation and the views and give no layout figure. Run 15 gives the
flow's own timer at global route, run 17 sign-off's timing of a rebuilt
layout with the first route's overflow, and run 18 the flow's final stage of
commit ``ccd4bf2`` with the final route's overflow, which the flow reports
from run 18 on. Runs 19 to 21 and 24 to 26 are whole ``make signoff`` runs
from a fresh clone, runs 21 and 26 with the release bars. Run 22 reads the
drop files of run 21 and measures the glitch share, and run 23 gives the
chosen grid's flow figures at its final stage. Run 25a, recorded in run 25's
record, stopped at the design check, before any timing was judged.

Run 27 gives the flow's own timer at the final stage of the layout with
spare cells. Run 28 is the metal-only dry run on that layout, judged by its
own sign-off configuration; its slack is sign-off's on the changed layout.
Runs 29 to 31 are whole ``make signoff`` runs of release 1.2 from a fresh
clone, run 29 writing the record and run 31 with the release bars. Run 32
routes a chip's test top around and over the block's abstract; its overflow
and DRC are the chip's global route and router. Run 33 reads the power of
release 1.1's and 1.2's layouts by group and the glitch share of release
1.2's, and gives no layout figure. Run 34 is a whole ``make signoff`` from a
fresh clone of a commit after the release, on the release's layout. Run 35
traces the chip trial's antenna figures to the router's antenna cure and the
clock tree's growth with spare cells to the spare clock buffers, and gives
no layout figure. Run 36 proves formally that surviving mutants 21 and 93
change no output of the block, and reads only the RTL. Run 37 is a whole
``make signoff`` from a fresh clone after runs 35 and 36. Run 38 is a whole
``make signoff`` that judges power and the static drop at the slow corner
and adds the fast corner's; its record check failed on the recorded power
of the typical corner, which was then recorded again. Run 39 traces the
clock tree's size with spare cells to the tree builder's slew aim, and
gives no layout figure. Run 40 proves surviving mutant 109 formally and
finds, with a new bench run, that two core resets close together break the
interface; it reads only the RTL. Run 41 is a whole ``make signoff`` from
a fresh clone after runs 38 to 40, in which the command passes and the new
bench run fails as listed. Run 42 is the same on the last commit of release
1.2's line. Run 43 mends the fault in the RTL, proves the crossing and
builds the new layout; its figures are the flow's own timer at the final
stage. Run 44 is a whole ``make signoff`` of release 1.3 that writes the
record, and run 45 the dry run's whole sign-off on release 1.3's layout,
whose area is the base layout's. Run 46 is the release run of release 1.3
from a fresh clone with the release bars. Run 47 settles mutant 7 formally
and reads only the RTL. Run 48 traces release 1.3's worst rail current on
the drop files of runs 42 and 44, changes the current-density check, and
measures the glitch share on run 44's layout; it gives no layout figure.
Run 49 is a whole ``make signoff`` from a fresh clone with the changed
current-density check, on release 1.3's layout. Run 50 settles a planted
fault of the crossing formally and reads only the RTL, and run 51 the
ring's reset flag and the checks of each access's bytes. Run 52 is a whole
``make signoff`` and CI's entry from fresh clones of a commit after
runs 50 and 51, on release 1.3's layout. Run 53 measures power, energy per
search, clock gating, SRAM enables and the lanes' glitch by stage on
release 1.3's layout with the targets of ``mk/power.mk``, and gives no
layout figure. Run 55 reviews release 1.4's power plan, and run 57 builds the first
layouts of release 1.4's gated RTL, with the flow's own timer. Run 58 measures
release 1.4's layout with the same targets as run 53. Run 59 rebases
the metal-only dry run on the gated RTL and layout, with the flow's timer.
Run 60 is a
whole ``make signoff`` of release 1.4's layout from a fresh clone, and
run 61 one of the layout with the mended ring node, which wrote the
recorded figures. Run 62 checks the Interface's edges on the RTL, and run
63 measures the power of run 61's layout; neither gives a layout figure.
Run 64 is the whole sign-off of the metal-only dry run on run 61's layout,
and run 65 the release run of release 1.4, with CI's entry beside it. Run
66 mends the count of SRAM address toggles and gives no layout figure.
Run 67 repeats the chip route trials without the antenna cure and off the
track grid on release 1.4's LEF. Run 68 measures run 61's layout at the fast corner with
routed delays, and gives no layout figure.
