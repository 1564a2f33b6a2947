.. ------------------------------------------------------------------
.. 18_overflow_causes.rst   global route overflow at its causes
.. ------------------------------------------------------------------

=============================================
Run 18: Global route overflow at its causes
=============================================

1. The figure itself
====================

The global route stage routed the netlist once, repaired setup, hold and
antennas, and finished with incremental routes. Its figure was the first
route's. On the layout of commit ``452ade3`` the router's own lines read:

.. code-block:: text

   first route:         10 gcell edges exceed the adjusted capacity by 10 tracks
   after repair:        Incremental routing of 3 nets left an overflow of 310 ...
                        19 gcell edges exceed the adjusted capacity by 20 tracks
   after antennas:      15 gcell edges exceed the adjusted capacity by 16 tracks

The detailed router followed the last of these, with 16 tracks over, while
the flow reported 10. The incremental passes reroute only the nets around the
new buffers, in up to three passes. The stage now routes the repaired netlist
once more as a whole before the antenna repair, and its figure is that of
the last route (the router's summary line, or the table of a full route; a
route that prints neither stops the stage).

2. Where the demand sits
========================

A demand map was counted from the route guides, one track for each guide
segment across a gcell edge (a script in the build folder, not committed).
The upright demand where wires cross the capture row (y = 650 um) and the
north row (y = 1,350 um) was:

.. list-table::
   :header-rows: 1

   * - Crossing
     - West passage
     - Centre channel
     - East passage
   * - Capture row, 80 um channel
     - 230 wires, 36%
     - 182 wires, 89%
     - 455 wires, 70%
   * - North row
     - 354 wires, 56%
     - 72 wires, 35%
     - 229 wires, 37%

Of the 568 nets that crossed the east passage at the capture row, 317 had
all their pins in the passage itself, so the passages carry their own logic
as well as the crossing wires. The south channel, which the plan kept in
reserve for the clock trunk, carried 164 wires between the south and compute
bands. Horizontal demand in the compute band averaged 58% of the derated
capacity, against 35% in the south band, with its peak in the band's
centre, west of the channels.

The three places of run 15 read as follows:

- Lane 2's strap column (x = 1,037 to 1,044 um): each rail via stack has
  pads of 0.62 um on Metal5 and 0.2 um on Metal3, and takes four horizontal
  tracks from its gcell row. With a stack on every second rail the column's
  rows had 19 to 20 tracks against 24 beside it.
- The south channel's mouth and ends: the channel ran at 89% of its upright
  tracks over its whole length, and its last tracks went where the wires
  turn to the capture banks' pin edge.
- The capture banks' outer corners: the crossing wires hug the corner of
  the bank, where the passage is also full of its own logic.

3. Changes
==========

Each change was judged at global route, on four threads, from the same
netlist, unless noted. "First" is the first route, "final" the route that
detailed routing follows (for the base and try A the last incremental route).

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - First
     - Final
     - Tightest area
     - Setup (ns)
   * - base
     - commit ``452ade3``
     - 10
     - 16
     - 106%
     - +0.230
   * - A
     - rail stacks at every second strap of each net, alternating by rail
     - 9
     - 16
     - 105%
     - +0.236
   * - B
     - A, last route whole, 96 um channel
     - 24
     - 39
     - 104%
     - -0.149
   * - C
     - A and last route whole
     - 9
     - 14
     - 107%
     - +0.074
   * - D
     - C, density capped at 45% in both passages
     - 240
     - 973
     - 117%
     - -0.955
   * - E
     - D and an 88 um channel
     - 235
     - 249
     - 118%
     - -0.722
   * - F
     - C, north row 16 um east, south rows 28 um west, 96 um south channel
     - 6
     - 3
     - 106%
     - -0.190
   * - G
     - C, north row 12 um east, south rows 18 um west, 92 um channel
     - 50
     - 26
     - 107%
     - +0.141
   * - H
     - F with the south rows 32 um west and a 104 um channel
     - 4
     - 1
     - 105%
     - +0.125
   * - I
     - F with the south rows 36 um west and a 112 um channel
     - 2
     - 2
     - 107%
     - +0.097
   * - J
     - I, compute band 11 rows taller
     - 3
     - 8
     - 104%
     - +0.235
   * - K
     - I, compute band 6 rows taller
     - 7
     - 8
     - 106%
     - +0.142
   * - L
     - I with the timed scan enable and routability-driven placement
     - 4
     - 1
     - 104%
     - +0.147
   * - M
     - I with Metal5 tracks between the rails' heights
     - 3
     - 3
     - 105%
     - -0.195
   * - R
     - commit ``ccd4bf2`` with straps at half the pitch and a stack at
       every fourth
     - 6
     - 6
     - 105%
     - +0.120

One more try (S) on the netlist with the clock tap fix used half-pitch
straps in the compute band only, with stacks on the regular straps alone
elsewhere. It gave 7 tracks at the final route on four threads, at the
south channel's north-east mouth and the east passage's corner, and was not
taken.

Try A halved the stacks, so that a strap column loses half the tracks, but
alone it moved nothing, since the overflow lay elsewhere too. Capping the
passages' density (D, E) pushed their logic into the strips beside the
reference banks and overflowed by hundreds. Offsetting the rows to the
measured traffic (F, H, I) took the final figure from 14 to 1 to 3 and
cleared the named places but the strap column. A taller compute band (J, K)
moved the overflow into the channel. Half-pitch straps (R) cleared the strap
column, but the added stacks took upright tracks in the passages, and the
channel's mouth and the east passage's corner were left.

The layout keeps A, C and I. Try I gave 2 tracks both with the earlier
flow constraints and with those of the timed scan enable, two netlists that
differ only in the scan enable's repair. The committed flow on eight threads
gives 8 (commit ``ccd4bf2``):

.. code-block:: text

   grt: overflow 7 at the first route
   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (72.0, 144.0) (100.8, 172.8) um: 105% of what detailed routing can fill; 0.0% of the die is above 100%.

Four of the eight edges lie in the strap column at x = 1,037 um in the
compute band's centre (capacity 19 to 22), two at the south channel's
north-east mouth, and one each at the strap column at x = 1,073 um and the
east passage's corner. Each is over by one track.

A later fix in the clock tree stage (two SRAM clock taps had been hung on
the same tree buffer, which then drove nine loads against the limit of
eight) changed the netlist by that one connection and its repairs. The same
flow then gave 15 tracks on 14 edges (the layout of run 20):
six in the strap columns at x = 965 to 1,080 um, six at the east passage's
corner beside ``u_cap_bank3``, and one each at the south channel's mouth and
the west passage's corner. The spread from 1 to 15 between netlists that
differ in one connection shows how thin the margin is.

4. Outcome
==========

Zero overflow was not reached. Every change that relieved one place moved
the last tracks to the next: the compute band's centre runs at the derated
horizontal capacity, the channel and the passages at the derated upright
capacity, and one track of spread between netlists decides each edge. The
figure stays in ``signoff/pending`` at 15 tracks, the last route still runs
with congestion allowed, and CI's allowance falls from 100 to 20 tracks. The
detailed router clears the overflow with no violation.

Halving the stacks raised the worst DC current density on the grid from
45.4% to 67.8% of the technology LEF's limit (VSS, Metal1; try I with the
timed scan enable, ``make current-density`` on its static IR run), which
leaves no room to drop more stacks. The final layout's figure is given by
the full sign-off run.

Not tried: layer adjustments other than the flow's, which set the derated
capacity itself, and any change of the RTL, which would lower the traffic
across the rows.
