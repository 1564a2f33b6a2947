.. ------------------------------------------------------------------
.. release.rst   releases of the tmu macro
.. ------------------------------------------------------------------

===========================
guaviare-tmu Release Notes
===========================

1 Release 1.4
=============

1.1 Release
-----------

Release 1.4 recovers power on release 1.3's outline, pins, supply grid and
spare cell plan, with the function and schedule unchanged, and mends the
ring node's output at a ring reset (section 1.2). The changes of the RTL
moved synthesis and placement, so the layout is new: 119,287 placed cells,
2,256 of them spare cells, and eight single-port SRAMs.

The whole sign-off run of commit ``2c43bd7`` from a clean checkout, which
wrote the recorded figures (the run record "Run 61: Whole sign-off of the
layout with the mended ring node"), ended after 71.8 minutes with:

.. code-block:: text

   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record

The release is commit ``fd77af7``, tagged ``release-1.4``, which adds to
``2c43bd7`` the recorded figures, the dry run's rebased bench patch and
sign-off (run 64), the Interface's edges with their bench (run 62), the
formal proofs of mutants 15 and 112, and documents; none of them changes
the layout. Its release run from a clean checkout, with the release bars
(the run record "Run 65: Release run of release 1.4"), ended after 42.6
minutes with the same final DEF and views and:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The sign-off command therefore signs the block off, and every script of
the project passes. CI's entry ``.ci/run`` passed on a fresh clone of
``46d09d1`` with an empty home folder: 13 passed, 0 failed, in 35.9
minutes. After the release, the count of SRAM address toggles was mended
(run 66), and CI's entry passed again on a fresh clone of ``d41087b``: 13
passed, 0 failed, in 33.6 minutes.

1.2 Changes
-----------

- Power baseline. ``mk/power.mk`` measures workload power with and without
  routed delays, idle power, energy per search, a clock gating table, SRAM
  enables and the lanes' glitch by stage. On release 1.3's layout (run 53)
  the workload draws 141.5 and 118.4 mW without delays and 182.1 and
  152.0 mW with them at typical and slow, idle 19.6 and 15.9 mW, and one
  search of 512 lags over 512 samples 9.830 uJ at typical with delays.
- Power plan. The guaviare-tmu Specification, sections 14.2 and 14.5, adds
  26 clock gates (38 in all) on the register groups that hold, reads a
  capture bank only when its word is new to the window, which halves the
  capture reads of a search, and holds the SRAM addresses between
  accesses. The plan was reviewed with seven findings (run 55, findings 16
  to 22 of the design review), and the RTL follows it (commits
  ``f9f9c70`` to ``cb2ce94``).
- The identity register's revision field reads 2 (guaviare-tmu Interface,
  section 5).
- The ring node drives ``ring_out_valid`` from its last stage alone, so the
  byte due at the edge after ``ring_rst_n`` is first sampled low still
  leaves, as the Interface, section 7.2, gives. Releases 1.0 to 1.3 gated it
  with the reset's pin register and stopped that byte, so the next node
  dropped the frame (run 61, commit ``c6ce899``). The testbench's
  ``ring_reset`` run checks that byte.
- Layout. The SRAM clock taps stand beside their taps, and each frame
  timestamp loads at every transfer (run 57). The repair round added 732
  hold buffers at the fast corner (run 61).
- The clock tree's switch of leaf slew with the spare cells was traced to
  the fixed cell at one branch point (run 54); the clock tree stage stays
  as it is.
- The Interface gives the edges of a commit at the idle point, of ready
  after a take and a check, of busy and of the snapshot and clear, the
  range of clock ratios in which the ring rules hold, where a ring frame
  ends and the bound for accesses after a ring reset. A directed bench,
  ``make interface-edges``, checks the edges (run 62).

1.3 Results
-----------

The main figures against release 1.3 are listed below, from run 61 unless
the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Setup, func, slow / typical / fast (ns)
     - +0.187 / +1.792 / +2.462
     - +0.257 / +1.814 / +2.422
   * - Hold, both modes, slow / typical / fast (ns)
     - +0.397 / +0.230 / +0.119
     - +0.386 / +0.224 / +0.117
   * - Workload power with routed delays, typical / slow (mW, runs 53 and 63)
     - 182.06 / 152.01
     - 150.79 / 125.87
   * - Workload power without delays, typical / slow (mW, runs 53 and 63)
     - 141.50 / 118.38
     - 108.89 / 91.17
   * - Idle power, typical / slow (mW, runs 53 and 63)
     - 19.60 / 15.90
     - 3.07 / 2.61
   * - Energy per search with delays, typical / slow (uJ, runs 53 and 63)
     - 9.830 / 8.208
     - 8.141 / 6.796
   * - Sign-off command's power, slow / fast, zero delay (mW)
     - 118.6 / 176.8
     - 89.9 / 132.7
   * - Static IR drop, slow, VDD
     - 0.25%
     - 0.24%
   * - Current density with the factor 2.17, slow / fast
     - 41.0% / 46.4%
     - 37.8% / 44.0%
   * - Placed cells, synthesized cells
     - 118,027, 101,628
     - 119,287, 101,672
   * - Global route overflow (tracks)
     - 0
     - 4

By group, the workload with delays at typical moves from release 1.3 to
1.4 as follows: SRAMs 44.43 to 22.53 mW, clock network 18.20 to 13.64,
registers 43.24 to 36.25, repair buffers 12.55 to 13.20 and logic 63.63 to
65.17 mW (run 63). In idle no register group of 32 or more flip-flops is
clocked, against 32 groups (2,306 flip-flops) on release 1.3.

1.4 Known limitations
---------------------

- The final global route leaves 4 tracks of overflow beside
  ``u_cap_bank3``, against the flow's target of zero (``signoff/pending``).
  On the layout before the ring node's mend three placements did not clear
  it (run 57). The detailed router routes it with no violation.
- Hold at fast is +0.117 ns, 2 ps less than release 1.3's, on a scan link
  between registers behind different clock gates (run 61).
- The lag banks' address pins toggle while the bank is disabled (578 and
  449 times on the workload), where their wrapper switches between the
  write and read addresses, so the address hold of the Specification,
  section 14.5, does not hold for them. The capture banks hold theirs; the
  toggles that runs 58 and 63 reported for them were booked at the wrong
  edge by the project's count (run 66).
- The lanes' glitch was not worked on: they toggle 2.172 times as often
  with routed delays (run 63).
- The fast corner's power with routed delays was not measured (it was
  after the release, section 1.5).
- The mutant check leaves four survivors within its bars (8, 15, 21 and
  112 of run 61's draw). Mutants 15 and 21 are proved to change no output,
  8 changes only frames that the Interface leaves free (as mutant 7, run
  47), and 112 starts each search one cycle late, which ``make
  interface-edges`` catches and the locked testbench does not (run 62, and
  the Formal proofs, section 10).
- The mutant 21 proofs take about twice as long on the gated RTL (run 56).
- Release 1.3's limitations of section 2.4 stand, except that power now
  also has a figure with routed delays (run 63).

1.5 After the release
---------------------

The commits after ``fd77af7`` leave the layout, the views and the RTL of
release 1.4 as they are.

- The chip route trial without the antenna cure and off the track grid ran
  again on release 1.4's LEF: 176 inputs over the antenna limit without the
  cure, and five spacing violations at the pins 0.16 um off the grid
  (run 67). The Integration Notes give these figures.
- ``make power-timed-fast`` measures the fast corner with routed delays:
  184.9 mW on the workload, 134.1 mW without delays, 3.68 mW in idle and
  9.98 uJ per search (run 68).

2 Release 1.3
=============

2.1 Release
-----------

Release 1.3 mends a fault of the ring access crossing that releases 1.0 to
1.2 share (section 3.6). The core now holds its reset flag for 16 ``clk``
cycles after each core reset before an acknowledge may clear it, so that a
second core reset in the tail of the first one's flag handshake can no
longer take the ring side's old acknowledge as its own (guaviare-tmu
Specification, section 3.2). The outline, the pin order and every pin's
shape and place, the supply grid, the spare cell plan and the flow's
settings are those of release 1.2. The change of the RTL moved synthesis
and placement, so the layout is new: 118,027 placed cells, 2,256 of them
spare cells, and eight single-port SRAMs.

The full sign-off run of commit ``adbc614`` from a clean checkout, which
wrote the recorded figures (the run record "Run 44: Full sign-off and
recorded figures of release 1.3"), ended after 74.7 minutes with:

.. code-block:: text

   SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record

The release is commit ``6caa6b8``, tagged ``release-1.3``, which adds to
``adbc614`` the formal proof of the crossing around resets, the bound of
the in-flight refusal in the guaviare-tmu Interface, the figures that run
44 recorded, and documents; none of them changes the layout. Its release
run from a clean checkout, with the release bars under which nothing may
stand open (the run record "Run 46: Release run of release 1.3"), ended
after 41.1 minutes with the same final DEF and views and:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The sign-off command therefore signs the block off, and every script of
the project passes, the bench runs of two resets among them.

2.2 Changes
-----------

- The core's reset flag hold in ``tmu_cdc`` (``FLAG_HOLD``, five
  flip-flops and their gates), with an assertion that the flag stays up
  while the hold runs. ``make reset-proofs`` proves that the ring node and
  the crossing, from any sequence of core and ring resets, execute no
  access twice, return an executed access done unless a core reset follows,
  refuse a frame that ends in the first ring cycle after edge m + 2 and
  execute one that ends 8 or more cycles after it, with 6 to 14 ``clk``
  edges in each ``ring_clk`` cycle; the crossing of release 1.2 fails it
  (the run record "Run 43: The core's reset flag hold mends two resets").
- Bench runs of two resets of each domain close together, ``make
  core-reset-twice`` (22,140 cases) and ``make ring-reset-twice`` (14,000
  cases), pass; ``make signoff`` and CI run them. With the crossing of
  release 1.2 in place, ``make core-reset-twice`` fails 82 cases (run 43).
- The guaviare-tmu Interface, sections 7.3 and 8, now bounds the refusal
  of an access in flight when the core logic enters reset: its frame must
  have ended at most five ``ring_clk`` cycles before. The proof found the
  bound, which every release keeps; a later reset may find the access
  answered, with its reply reading done.
- The chip's rule of releases 1.0 to 1.2, to hold ``rst_n`` low for two
  ``ring_clk`` periods, is no longer needed (integration notes, section 6).
- The final global route has no overflow, against 9 tracks in release
  1.2. This comes from the new placement, not from a change of the
  floorplan or the flow, so a later netlist may overflow again; CI now
  fails on any overflow.
- The dry run of a metal-only fix was made again on release 1.3's layout
  (the run record "Run 45: ECO dry run on release 1.3's layout"): the same
  three changes on 26 spares, with the base layers, pins, pin order and
  outline unchanged, the longest new net 358.4 um and no slack lost at
  sign-off. A whole run of its own configuration ended with ``SIGNOFF PASS
  tmu_eco: 30 passed; not applicable: rebuilt, levels, faults, record``.

2.3 Results
-----------

The main figures of the released layout, from run 44, are listed below with
those of release 1.2 (run 30).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Synthesized cells, placed cells, of which spare cells
     - 102,136, 118,272, 2,256
     - 101,628, 118,027, 2,256
   * - Standard-cell area
     - 1,659,064 um2
     - 1,658,177 um2
   * - Final global route overflow
     - 9 tracks
     - 0
   * - Setup slack, ``func``, slow, typical, fast corner
     - +0.236, +1.689, +2.377 ns
     - +0.187, +1.792, +2.462 ns
   * - Setup slack, ``shift``, slow, typical, fast corner
     - +5.389, +5.816, +6.039 ns
     - +5.278, +5.737, +6.001 ns
   * - Hold slack, both modes, slow, typical, fast corner
     - +0.401, +0.235, +0.123 ns
     - +0.397, +0.230, +0.119 ns
   * - Worst DC current density, with the glitch factor of 2.17, slow and
       fast corner
     - 32.4%, 37.0% (Metal1 rail, VDD)
     - 41.0%, 45.3% (Metal1 rail cut, VDD)
   * - Static IR drop, VDD and VSS, slow corner
     - 2.73 mV, 2.99 mV
     - 2.67 mV, 2.49 mV
   * - Power on the workload, slow and fast corner
     - 119.7 mW, 178.2 mW
     - 118.6 mW, 176.8 mW
   * - Router violations, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean

Release 1.2's figures are those of runs 30, 38 and 42, which agree. Hold at
the fast corner lies 4 ps below release 1.2's and 6 ps above release 1.1's
+0.113 ns; the placement moved with the netlist. The worst current-density
segment moved to a 0.44 um cut of a Metal1 rail in the west of the compute
band, still below the limit of 60%.

2.4 Known limitations
---------------------

The limitations of release 1.2 (section 3.4), release 1.1 (section 4.4) and
release 1.0 (section 5.5) stand, with these changes.

- The global route no longer overflows (section 3.4).
- The flag hold rests on the clocks' ratio: the proof covers 6 to 14
  ``clk`` edges in a ``ring_clk`` cycle, and with 3 the execution 8 ring
  cycles after a core reset no longer fits. The ``func`` clocks give 6.2.
- The ``ID`` register reads the same value as in releases 1.0 to 1.2, so
  a host cannot tell release 1.3 from them; the old reset rule is harmless
  on release 1.3.
- Four mutants survive the sign-off command's mutant check, which catches
  28 of 30 and 18 of 20 against bars of 26 and 14. Mutants 21 and 93 are
  proved to change no output, given that an SRAM write with its write
  enable low stores nothing (run 36), and mutant 109 with at least three
  core edges in each ring cycle (run 40). Mutant 7 stays a survivor
  (section 2.5).
- The release run leaves out the kit's extra DRC rules, as the sign-off
  command does for a release of over 10,000 cells. Runs 44 and 49 ran them
  on the same layout and found nothing.
- The GDS holds no metal or active fill, and the kit's density rules were
  not run on the block, which the sign-off run notes. The guaviare-tmu
  Integration Notes, section 12, leave fill to the chip.
- Power, static drop and current density come from activity without cell
  delays. The glitch factor comes from one search with inertial delays,
  measured on the layouts of releases 1.0, 1.2 and 1.3 (runs 22, 33 and
  48), and is applied to the current density only, not to the sign-off
  command's power and drop figures.
- The rail currents are the drop solver's, whose via stacks share the load
  through joins of the cells' pin shapes that its files leave out. The
  current-density check judges each rail piece's net current for that
  reason (run 48), and the share among the stacks was not measured
  otherwise.
- The clock tree's size with the spare cells follows from the tree
  builder holding its slew aim (run 39), but the rule inside the builder
  is not visible.
- The chip route trial routes to top pins on a bare die and judges no
  timing or kit DRC deck across the boundary. It does not catch a pin
  buried under an obstruction, which the views check does. Its router
  cures antenna violations as it routes, so the trial shows that a route
  within the antenna rule exists, not that every route keeps to it
  (section 3.5).

2.5 After the release
---------------------

- CI's entry ``.ci/run`` passed on a fresh clone of ``cd89ddc``, the last
  commit before the release that changed a script or a recorded figure,
  with an empty home folder: 12 passed, 0 failed, in 26.3 minutes (the run
  record "Run 46: Release run of release 1.3").
- Surviving mutant 7 changes an output with 6 or 7 core edges in a ring
  cycle, but only the outcome of a frame that the Interface's section 7.3
  leaves free, and the reset proof holds it to that section; no test
  written from the interface can kill it, and it stays a survivor (the run
  record "Run 47: Mutant 7 changes only what the interface leaves
  free"). Commit ``2e91cf1`` adds this settlement, which reads only the
  RTL, and the proof scripts passed in full on it. CI's entry passed again
  on a fresh clone of ``9d672df``, which records it: 12 passed, 0 failed,
  in 27.8 minutes, the proofs part taking 435 s. Commit ``9df6a35`` moves
  the core and clock model that the reset proof and mutant 7's miter
  shared into one file, ``tests/formal/core_model.sv``. Both proof scripts
  gave 19 of 19 as expected, and CI's entry passed on a fresh clone of it:
  12 passed, 0 failed, in 23.9 minutes.
- The current-density check missed part of a rail's current where a cell's
  supply pin spans a cut, since the drop solver joins the pin's shapes
  without listing the joins. From commit ``8bdd2bd`` it also judges each
  rail piece's net current. With it, release 1.3's worst reading at the
  fast corner is 46.4% instead of 45.3% and release 1.2's 43.3% instead of
  37.0%, so the rise between the releases is smaller than section 2.3
  shows; the limit is 60%.
  ``make glitch`` on release 1.3's layout gives a factor of 2.109 in the
  lanes, below the 2.17 applied (the run record "Run 48: Rail current and
  glitch share of release 1.3").
- The ring side's synchronizer of the core's acknowledge, planted without
  reset, passes the bench. ``make reset-proofs`` now proves that it changes
  nothing with ring resets alone and meets the guaviare-tmu Interface,
  section 7.3, with core resets, where it changes only frames whose outcome
  the section leaves free. The proofs gave 25 of 25 as expected, and
  mutant 7's miter now serves both (the run record "Run 50: The ring side's
  acknowledge synchronizer without reset").
- The reset proof now also checks that the core executes each frame's own
  access, that each reply carries its frame's bytes and, for a read
  returned done, its own read data, and that a frame lost in a ring reset
  is not forwarded. The RTL meets them, and so does the crossing without
  the ring's reset flag, which therefore guards no property that the
  Interface states. ``make reset-proofs`` gave 33 of 33 as expected, in 12
  minutes at four jobs, with 6 to 14 core edges in a ring cycle (the run
  record "Run 51: The ring's reset flag and the interface"). The flag stays
  in the RTL of release 1.3.
- A whole ``make signoff`` from a fresh clone of ``d59f49e``, with the
  changed current-density check, rebuilt release 1.3's final DEF and ended
  with ``SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels,
  faults`` after 64.1 minutes, every script passing (the run record "Run
  49: Full sign-off with the rail net current check"). CI's entry passed on
  a fresh clone of ``dab134d``: 12 passed, 0 failed, in 25.4 minutes.
- A whole ``make signoff`` from a fresh clone of ``48364f3``, which
  follows the reset proof's new checks, rebuilt the same final DEF and
  ended with ``SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels,
  faults`` after 72.5 minutes, every script passing, and CI's entry passed
  on a second fresh clone of it, beside the sign-off run: 12 passed, 0
  failed, in 36.7 minutes (the run record "Run 52: Full sign-off and CI
  after the reset proofs' checks").
- The crossing miter's copies are built in one function (commit
  ``2bdbf37``), byte for byte as before. CI's entry passed on a fresh clone
  of ``6e302e3``, after it: 12 passed, 0 failed, in 31.4 minutes, with the
  proofs at 19 of 19 and 33 of 33 as expected.
- Releases 1.0 to 1.3 gate ``ring_out_valid`` with the ring reset's pin
  register, which falls one ``ring_clk`` edge before the ring logic enters
  reset, so the byte due at the next node at edge n + 1 of the guaviare-tmu
  Interface, section 7.2, does not leave and the next node drops that
  frame. The testbench's ``ring_reset`` run checks the byte from release
  1.4 on, which mends it (section 1.2, run 61).

3 Release 1.2
=============

3.1 Release
-----------

Release 1.2 delivers the block of releases 1.0 and 1.1, the flat hard macro
``tmu`` in IHP SG13G2 at 155 MHz with four lanes, with spare cells in its
base layers for metal-only fixes and timing models of the ``shift`` mode.
The RTL, the outline of 2,463.36 um by 1,553.58 um and the pin order are
those of release 1.0, and the supply grid is that of release 1.1. The layout
holds 118,272 placed cells, 2,256 of them spare cells, and eight single-port
SRAMs.

The full sign-off run of commit ``6950b12`` from a clean checkout (the run
record "Run 30: Full sign-off of release 1.2") ended with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The release is commit ``bfa3566``, tagged ``release-1.2``, which changes
documents, the tools' notes and the dry run's rows of recorded figures
against ``6950b12``. Its release run from a clean checkout, with the release
bars under which nothing may stand open (the run record "Run 31: Release
run of release 1.2"), ended after 22.8 minutes with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The sign-off command therefore signs the block off. The project's own flow
target of zero global route overflow is not met, and stands open
(section 3.4). Release 1.2 is tagged ``release-1.2`` and still builds from
its own checkout.

3.2 Changes
-----------

- Spare cells. 141 groups of sixteen cells, 2,256 cells in all (1.91% of
  the placed cells, 30,444 um2), stand on a 175 um lattice over the cell
  rows and on a second lattice, offset by half a pitch, over the south band
  and the peak finder's strip. Each group holds a scan flip-flop, a clock
  buffer, a MUX2, an XOR2, a buffer, an AOI21, two each of NAND2, NOR2 and
  inverters, and four tie cells that hold every input low. The
  guaviare-tmu Specification, section 17, gives the mix, the pattern and
  their reasons. A scripted stage creates and places them after global
  placement and scan stitching, and the floorplan check holds them to their
  mix, ties, clearance and place off the scan chains (the run record
  "Run 27: Spare cell groups").
- Metal-only fixes. ``flow/tmu/spare_eco.tcl`` maps the gates of a fix onto
  the nearest free spares of the routed database, reconnects them in metal
  and via layers and routes the touched nets again, and stops if any cell
  differs from the start. The dry run under ``tests/eco`` made three logic
  changes with 26 spares, and its own sign-off configuration holds the base
  layers, pins, pin order and outline of the release layout (the run record
  "Run 28: ECO dry run on the spare cells"). The dry run's layout is not
  released.
- Scan shift models. ``views/tmu_shift_slow.lib`` and
  ``views/tmu_shift_fast.lib`` model the ``shift`` mode beside the ``func``
  models, and ``make check-views`` holds them to the block's own shift
  timing port by port. The integration notes give the model of each mode
  and the chip's budgets for the scan ports.
- The ECO stage of the flow now repairs hold below 0.05 ns at the fast
  corner, not only below zero.

3.3 Results
-----------

The main figures of the released layout, from run 30, are listed below with
those of release 1.1 (run 25).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Placed cells, of which spare cells
     - 116,178, none
     - 118,272, 2,256
   * - Standard-cell area
     - 1,628,230 um2
     - 1,659,064 um2
   * - Final global route overflow
     - 11 tracks
     - 9 tracks
   * - Setup slack, ``func``, slow, typical, fast corner
     - +0.262, +1.708, +2.407 ns
     - +0.236, +1.689, +2.377 ns
   * - Setup slack, ``shift``, slow, typical, fast corner
     - +5.365, +5.786, +6.030 ns
     - +5.389, +5.816, +6.039 ns
   * - Hold slack, both modes, slow, typical, fast corner
     - +0.404, +0.238, +0.113 ns
     - +0.401, +0.235, +0.123 ns
   * - Worst DC current density, with the glitch factor of 2.17
     - 45.1% (Metal1 rail, VDD)
     - 34.2% (Metal1 rail, VDD)
   * - Static IR drop, VDD and VSS, typical corner
     - 3.20 mV, 3.07 mV
     - 2.94 mV, 3.18 mV
   * - Power on the workload, typical corner
     - 141.8 mW
     - 143.7 mW
   * - Router violations, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean

3.4 Known limitations
---------------------

The limitations of release 1.1 (section 4.4) and release 1.0 (section 5.5)
stand, with these changes.

- The global route overflows by 9 tracks on 9 gcell edges, one track each:
  five at the south channel's north-east mouth, two at the compute band's
  centre and two at the east passage's corner. The detailed router clears
  them with no violation.
- The ``shift`` mode now has timing models, so the limitation of release
  1.0 that it had none is closed.
- A flip-flop brought in by a metal-only fix is not scan tested, since the
  spare flip-flops are on no scan chain.
- The spare cells' leakage is part of the sign-off power figure but was not
  read apart.

3.5 After the release
---------------------

The commits after ``bfa3566`` leave the layout, the views and the RTL of
release 1.2 as they are, and add checks and measurements on them.

- A chip route trial, ``make chip-trial``, routes a test top around and over
  the committed LEF: 349 pin nets and eight feed-throughs over the block on
  TopMetal2, with no violation and every TopMetal1 strap joined from
  TopMetal2. The block's origin must lie on the chip's track grid (0.48 um
  across, 0.42 um up); 0.16 um off it, the router left three violations at
  the pins (the run record "Run 32: Chip route trial over the abstract").
  It runs in CI and after the sign-off command in ``make signoff``, as does
  ``make check-views`` now.
- The spare cells draw 0.4 uW, all leakage, and the 1.9 mW that release 1.2
  draws above release 1.1 is the clock tree's, which has 134 more buffers
  (+1.58 mW), and the repair buffers' (+0.21 mW). ``make glitch`` on release
  1.2's layout gives a factor of 2.139 in the lanes, below the 2.17 that the
  current-density check applies (the run record "Run 33: Power by group
  and glitch share, release 1.2"). This settles the last item of section
  2.4.
- The chip trial's router cures antenna violations at the end of its
  route; without the cure, 164 of the 257 block inputs break the rule, up
  to 5.3 times the limit, so the integration notes, section 2, ask the
  chip's router for antenna repair on the block's inputs. On release 1.2's
  placement, taking away the 141 spare clock buffers alone brings the
  clock tree from 1,616 back to 1,479 buffers; what in the tree builder
  turns on them was not found (the run record "Run 35: The chip trial's
  antenna figures and the clock tree with spares").
- Surviving mutants 21 and 93 are proved formally to change no output of
  the block, each proof with a control that fails; ``make mutant-proofs``
  runs them in CI (the run record "Run 36: Proofs of surviving mutants 21
  and 93"). Mutants 7 and 109 are not proved.
- Power, the static drop and the current density are judged at the slow
  corner, where the specification's targets stand, and at the fast corner,
  which draws the largest currents: 0.28% of 1.08 V on ``VSS`` at slow, and
  37.0% of the DC limit at fast (the run record "Run 38: Power and static
  drop at the slow and fast corners"). This settles release 1.0's
  limitation that they were judged at the typical corner only. ``make
  cal-full`` runs in CI, which settles another.
- The clock tree's 137 more buffers follow from the tree builder holding
  its leaf slew aim while fixed spare clock buffers stand on the rows (the
  run record "Run 39: The clock tree's size traced to its slew aim").
- Mutant 109 is proved formally to change no output of the block with at
  least three core edges in each ring cycle. That work found a fault in the
  RTL of every release, described below (the run record "Run 40: Mutant
  109 proved, and two core resets break the interface").

3.6 Known fault of releases 1.0 to 1.2
---------------------------------------

A second core reset of 1 to 5 ``clk`` cycles that starts 10 to 15 cycles
after the first one ends can make the block execute a ring write whose
frame ends in the first ``ring_clk`` cycle after edge m + 2, which the
guaviare-tmu Interface, section 7.3, requires it to refuse. The write is
then returned done, or returned refused although it took effect. The core
takes the ring side's acknowledge of the first reset flag, still high, as
the acknowledge of its new flag. ``make core-reset-twice`` showed 80 such
cases in 9,840 (run 42). With these releases the chip must hold ``rst_n``
low for two ``ring_clk`` periods each time it resets the core (integration
notes, section 6); ``make core-reset-rule`` held the block to the interface
under that rule in 6,120 cases. The last whole run of release 1.2's line,
of commit ``1d6d9e0`` (the run record "Run 42: Full sign-off of the last
commit on release 1.2"), ended with ``SIGNOFF PASS tmu: 31 passed; not
applicable: frozen, levels, faults``, with every script of the project
passing but ``make core-reset-twice``, which showed this fault. Release 1.3
mends the fault (section 2).

4 Release 1.1
=============

4.1 Release
-----------

Release 1.1 delivers the same block as release 1.0, the flat hard macro
``tmu`` in IHP SG13G2 at 155 MHz with four lanes, with a new supply grid. The
RTL, the outline of 2,463.36 um by 1,553.58 um and the pin order are those of
release 1.0. The layout holds 116,178 placed cells and eight single-port
SRAMs.

The layout of the release is that of commit ``4516acc``, which every later
commit up to the release rebuilds unchanged. The full sign-off run of commit ``e1b71a8``
from a clean checkout (the run record "Run 25: Full sign-off of release
1.1") ended with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The release is commit ``d97fe9d``, tagged ``release-1.1``, which changes
documents and the glitch measurement's own scripts against ``e1b71a8``. Its
release run from a clean checkout, with the release bars under which nothing
may stand open (the run record "Run 26: Release run of release 1.1"), ended
after 20.4 minutes with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The sign-off command therefore signs the block off. The project's own flow
target of zero global route overflow is not met, and stands open
(section 4.4).
Release 1.1 is tagged ``release-1.1`` and still builds from its own
checkout.

4.2 Changes
-----------

The TopMetal1 straps of each supply net stand 37.22 um apart instead of
74.45 um. Each Metal1 rail still joins a strap through a via stack at every
second strap of its net, alternating from rail to rail, so that each strap
column holds as many stacks as before, but every rail now meets a stack
every 74.4 um instead of 149 um, and the first and last stacks of every rail
piece are kept. The block's LEF has 65 TopMetal1 straps on each of ``VDD``
and ``VSS`` instead of 33 and 32, and the timing models are rebuilt from the
new layout. The integration notes give the straps.

Release 1.0 met the technology LEF's DC current limits by a margin that its
own figure put at 5%. That figure (94.6%) came from a rail segment judged at
the width of a cell's pin finger. Judged across the rail, the grid of
release 1.0 used 36.8% of the Metal1 limit at the zero-delay activity, on
rails fed from one end over 145 um, and 80% once the activity is raised by
the glitch factor of 2.17 that a simulation with routed delays measured.
Release 1.1 holds every layer and cut to 60% of its limit at that activity,
as the specification's power grid section now states (run 22 and run 23).

The project's current-density check judges a rail across its cuts, takes the
glitch factor and fails above 60%, and ``make glitch`` measures the factor.

4.3 Results
-----------

The main figures of the released layout, from run 25, are listed below with
those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Worst DC current density, with the glitch factor of 2.17
     - 80% (Metal1 rail, VSS)
     - 45.1% (Metal1 rail, VDD)
   * - Worst DC current density at zero delay
     - 36.8%
     - 20.8%
   * - Static IR drop, VDD and VSS, typical corner
     - 8.62 mV, 7.72 mV
     - 3.20 mV, 3.07 mV
   * - Final global route overflow
     - 15 tracks
     - 11 tracks
   * - Setup slack, ``func``, slow corner
     - +0.273 ns
     - +0.262 ns
   * - Hold slack, both modes, fast corner
     - +0.083 ns
     - +0.113 ns
   * - Power on the workload, typical corner
     - 141.6 mW
     - 141.8 mW
   * - Router violations, DRC deck, LVS
     - 0, 0, clean
     - 0, 0, clean

4.4 Known limitations
---------------------

The limitations of release 1.0 (section 5.5) stand, but for the current
density, with these changes.

- The global route overflows by 11 tracks on 11 gcell edges, one track each,
  and 8 on a netlist that differs in one repair margin. The detailed router
  clears them with no violation.
- The glitch factor comes from one search with the simulator's inertial
  delays at the typical corner, and is applied to the current density only.
  The sign-off command's power and drop figures are those of the zero-delay
  activity.
- The drop solver's local accuracy was not measured. The worst reading of
  release 1.1 (0.091 mA on 2 um of a VDD rail) does not balance with its
  neighbours and is taken as it stands.

5 Release 1.0
=============

5.1 Release
-----------

Release 1.0 delivers guaviare-tmu, the time-of-flight correlator and peak
interpolator, as the flat hard macro ``tmu`` in IHP SG13G2. The block runs at
155 MHz with four lanes, holds 114,984 placed cells and eight single-port
SRAMs, and fits the frozen die of 2,463.36 um by 1,553.58 um.

The layout of the release is that of commit ``adb51bd``, whose full
sign-off run from a clean checkout (the run record "Run 20: Full sign-off of
the closed layout") ended with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The release is commit ``7edff43``, which changes documents only against
``adb51bd``. Its release run from a clean checkout, with the release bars
under which nothing may stand open (the run record "Run 21: Release run"),
ended with:

.. code-block:: text

   SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The sign-off command therefore signs the block off. The project's own flow
target of zero global route overflow is not met, and stands open (section 5.5).
Release 1.0 is tagged ``release-1.0`` and still builds from its own checkout.

5.2 Contents
------------

The repository holds the whole implementation, listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Folder
     - Content
   * - ``rtl/``
     - RTL, one module per file, with ``LANES`` at 4 in ``tmu_pkg``
   * - ``model/``, ``tb/``
     - reference model and self-checking testbench
   * - ``constraints/``
     - constraints of the modes ``func`` and ``shift``, of the layout flow
       and of the timing views
   * - ``flow/tmu/``
     - floorplan, pins, power grid, scan, placement, clock tree, routing,
       ECO, finish and view scripts
   * - ``tools/``
     - synthesis script and the commands of each tool, with their versions
   * - ``signoff/``
     - sign-off configuration, limits and the list of open items
   * - ``doc/``
     - specification, interface, integration notes, design review and this
       note
   * - ``runs/``
     - table of the runs and a record of each run that decided something
   * - ``views/``
     - committed LEF and Liberty views, and the wrapper constraints at the
       macro's pins

5.3 Views
---------

The views for chip integration are the GDS, the LEF, the slow and fast
Liberty models, the netlist, the SPEF of each corner and the SDC of each
mode. Their content and the rules for using them are given in the
guaviare-tmu Integration Notes, section 9. The LEF and the Liberty models are
committed under ``views/``, and the sign-off run holds them equal to the ones
built from the layout. The rest are build products, which the commands below
rebuild from a checkout on a machine with the tools named in the README.

.. code-block:: text

   make finish        # synthesis to the finished layout, ECO round included
   make views         # views in build/tmu/views
   make check-views   # LEF and models against the routed block
   make signoff       # views, sign-off command and the project's own checks

5.4 Results
-----------

The main figures of the released layout, from run 20, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Setup slack, ``func``, slow corner
     - +0.273 ns
   * - Hold slack, both modes, fast corner
     - +0.083 ns
   * - ``scan_en`` setup slack in ``shift``, slow corner
     - +25.929 ns
   * - Router violations, DRC deck, LVS
     - 0, 0, clean
   * - Power on the workload, typical corner
     - 141.6 mW
   * - Static IR drop, VDD and VSS, typical corner
     - 8.62 mV, 7.72 mV
   * - Search of 512 lags over 512 samples
     - 8,371 cycles
   * - Timing models against the block
     - at most 14 ps optimistic

5.5 Known limitations
---------------------

The following limitations are known at this release.

- The global route overflows by 15 tracks on 14 gcell edges, one or two
  tracks each, in the compute band's strap columns, at the east passage's
  corner and at the south channel's mouth. Fifteen floorplan, grid and
  placement changes judged at global route brought it from 15 to 37 tracks
  down to 1 to 15 between netlists, but not to zero. The detailed router clears it with no
  violation, and it stays on the list of open items.
- The ``shift`` mode has no timing model.
- Four mutants survive, each because no port can show it. Directed cases
  aimed at two of them (7 and 109) pass on the RTL and do not kill them.
- The CAL_FULL case runs outside CI, by ``make cal-full``, because it takes
  longer than the bench's time limit.
- Power and IR drop were judged at the typical corner only, with activity
  from a run without cell delays, so glitch power is not counted.
- No route of the chip over the abstract was tried.
- The release run left out the kit's extra DRC rules, which run 20 ran on the
  same layout without a finding.
- The worst DC current density is 94.6% of the technology LEF's limit, on a
  VSS Metal1 rail, as the current-density script of release 1.0 judged it.
  Section 2.2 gives the figure judged across the rail.
