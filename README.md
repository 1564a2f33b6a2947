# guaviare-tmu

guaviare-tmu is the time-of-flight correlator and peak interpolator of a UWB
test-set measurement ASIC, hardened as one flat IHP SG13G2 macro at 155 MHz.
It takes a received capture frame and a reference frame from the sampling
front end, correlates them over up to 512 lags with four lanes of complex
multipliers, finds the peak, interpolates it to 1/32 sample, applies the
host's cable delay and gain, and returns one 64-bit result per measurement.
A host reaches its registers and calibration sums over a register ring on its
own 25 MHz clock. The block holds 118,027 placed cells, 2,256 of them spare
cells for metal-only fixes, and eight single-port SRAMs in a die of 2.46 mm
by 1.55 mm.

![Routed layout of tmu](doc/images/tmu_final.png)

The routed layout above (eight SRAMs in light green, TopMetal1 straps in
blue) is drawn by `flow/tmu/image.tcl` at the finish stage of release 1.3's
layout (run 43, the same DEF as run 44's), and reduced in size. The spare
cell map is `doc/images/tmu_spares.png`, drawn by the same script.

## Targets and results

The figures below come from run 44 (`runs/44_full_signoff_1_3.rst`), a
whole `make signoff` of release 1.3's layout from a fresh clone of commit
`adbc614`, which ended in SIGNOFF PASS and wrote the recorded figures. A
row that names another source gives it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at slow 1.08 V 125 C with 5% OCV | 6.45 ns, slack >= 0 | +0.187 ns (func), +5.278 ns (shift) | run 44 (`adbc614`) |
| Worst setup path, func, slow | | `u_ref_bank0` read to `u_align.ref_word[32]`, +0.187 ns | run 44 (`adbc614`) |
| Setup at typical and fast | slack >= 0 | +1.792 ns, +2.462 ns (func); +5.737 ns, +6.001 ns (shift) | run 44 (`adbc614`) |
| Hold at slow, typical and fast, both modes | slack >= 0; fast no worse than release 1.1's +0.113 ns | +0.397 ns, +0.230 ns, +0.119 ns | run 44 (`adbc614`) |
| Worst hold path, fast | | `u_align.window[208]` to `g_lane[0].u_lane.operand_rx[10]`, +0.119 ns | run 44 (`adbc614`) |
| Ring clock `ring_clk` | 40 ns, asynchronous | met in both modes, crossings bounded | run 44 (`adbc614`; slack, constrained, crossings) |
| Uncertainty, setup / hold | 0.2 / 0.05 ns | as specified | run 44 (`adbc614`; sdc) |
| Sample stream inputs, result outputs | 2.6 ns in, 2.9 ns out | met, port registers within 0.085 ns of the mean arrival | run 44 (`adbc614`; sdc, slack, clocks, clock report) |
| Ring ports | 18 ns on `ring_clk` | met | run 44 (`adbc614`) |
| Ring accesses around resets | guaviare-tmu Interface, sections 7.2, 7.3 and 8 | proved with 6 to 14 core edges in a ring cycle; 22,140 and 14,000 cases of two resets of each domain, no violation | run 43 (`make reset-proofs`, commit `068061e`); run 44 (`adbc614`; `make core-reset-twice`, `make ring-reset-twice`) |
| Scan shift | 25 MHz, quarter period each way | met, shift simulation of all 16 chains passes | run 44 (`adbc614`; slack, `make scan-shift`) |
| Outline | 1.6:1 from 56% starting utilization | die 2,463.36 x 1,553.58 um, core 1.597:1 at 55.9% | run 44 (`adbc614`; goals), floorplan check |
| Signal layers | Metal1 to Metal5 | none above Metal5 | run 44 (`adbc614`; routing), floorplan check |
| Static IR drop | 3% per rail, at slow | 0.25% (2.67 mV, VDD) and 0.23% (2.49 mV, VSS) of the slow 1.08 V; at fast 0.23% and 0.22% of 1.32 V | run 44 (`adbc614`; ir, `make power-fast`) |
| DC current density | 60% of the technology LEF's limits, with the glitch factor | 41.0% at slow and 46.4% at fast (VDD, net current of a Metal1 rail) with the factor 2.17 | run 49 (`d59f49e`, `make current-density`; `runs/49_full_signoff_after_rail_check.rst`), cause in run 48 |
| Glitch share | measured on the layout | lanes toggle 2.109 times as often with routed delays, the block 1.941 times, on release 1.3's layout | `make glitch` of commit `12176b8` on run 44's layout, run 48 (`runs/48_rail_current_and_glitch_1_3.rst`) |
| Throughput, 512 lags over 512 samples | overhead <= 1,024 cycles | 8,371 cycles, overhead 179 | run 44 (`adbc614`; bench, goals) |
| Size | about 105,000 cells | 101,628 synthesized, 118,027 placed | run 44 (`adbc614`) |
| Spare cells | 1 to 2% of the placed cells, fixed mix, regular and denser pitch | 141 groups of 16, 2,256 cells (1.91%) | floorplan check in run 44 (`adbc614`); run 27 (`runs/27_spare_cells.rst`, commit `7a4c09c`) |
| Metal-only fix | a change made on spares alone, base layers frozen | 3 changes on 26 spares, 0 base cells changed, whole sign-off of the variant passes | run 45 (`runs/45_eco_dry_run_1_3.rst`, commit `adbc614`) |
| Routing | no violation | 0 router, 0 DRC deck, LVS clean | run 44 (`adbc614`) |
| Global route overflow | zero (flow target) | 0 | run 44 (`adbc614`) flow |
| Scan | 15 chains on `clk`, 1 on `ring_clk` | 15 x 605 and 1 x 247 flops, spares on no chain, shift simulation passes | run 44 (`adbc614`; `make scan-shift`), floorplan check |
| Hand-off views | match the block | LEF, `func` and `shift` models at both corners and constraints checked; models at most 17 ps optimistic | run 44 (`adbc614`; `make check-views`, rebuilt) |
| Chip route over the abstract | not specified | 349 pin nets and 8 feed-throughs over the block routed with 0 violations, all 130 straps joined from TopMetal2, 0 antenna violations after the router's antenna cure (worst input at 99.9% of the limit); origin on the 0.48 um track grid | `make chip-trial`, run 44 (`adbc614`); run 35 (`runs/35_traces_1_2.rst`, commit `071d580`, the cure, on release 1.2's LEF) |
| Power on the workload | not specified | 118.6 mW at slow, 142.4 mW at typical, 176.8 mW at fast, at zero delay | run 44 (`adbc614`) |

## Status

Release 1.3 is commit `6caa6b8` (tag `release-1.3`). It mends a fault of the
ring access crossing that releases 1.0 to 1.2 share: a second core reset in
the tail of the first one's reset flag handshake could make the block
execute a ring write that the guaviare-tmu Interface, section 7.3, requires
it to refuse, or execute one that it returned refused
(`runs/40_crossing_proof_and_resets.rst`). The core now holds its reset
flag for 16 cycles after each reset (guaviare-tmu Specification, section
3.2; `runs/43_reset_flag_hold.rst`). The outline, the pins and their order,
the supply grid and the spare cell plan are those of release 1.2.

The sign-off command passes the block. Run 44
(`runs/44_full_signoff_1_3.rst`), a whole `make signoff` from a fresh clone
of `adbc614` that also wrote the recorded figures, printed `SIGNOFF PASS
tmu: 30 passed; not applicable: frozen, levels, faults, record` after 74.7
minutes, and every script of the project passed. The commits after
`adbc614` add the reset proofs, the bound of the in-flight refusal in the
Interface, the recorded figures and documents, which neither the layout
nor its sign-off run reads. The dry run of a metal-only fix, made again on
release 1.3's layout, printed `SIGNOFF PASS tmu_eco: 30 passed; not
applicable: rebuilt, levels, faults, record` in a whole run of its own
configuration (`runs/45_eco_dry_run_1_3.rst`). The release run
(`runs/46_release_run_1_3.rst`), `make signoff SIGNOFF_FLAGS=--release`
from a fresh clone of `6caa6b8`, printed `SIGNOFF PASS tmu: 31 passed; not
applicable: frozen, levels, faults` after 41.1 minutes, with the same final
DEF and views, and every script of the project passed. CI's entry
`.ci/run` passed on a fresh clone of `cd89ddc`, the last commit before the
release that changed a script or a recorded figure, with an empty home
folder (`12 passed, 0 failed`, 26.3 minutes). After the release, commit
`2e91cf1` adds the formal settlement of mutant 7 below, which reads only the
RTL; the proof scripts passed in full on it, and CI's entry passed again on
a fresh clone of `9d672df`, which records it (`12 passed, 0 failed`, 27.8
minutes, the proofs part 435 s). Commit `9df6a35` then moves the core and
clock model that the reset proof and mutant 7's miter shared into one file,
`tests/formal/core_model.sv`; both proof scripts gave 19 of 19 as expected,
and CI's entry passed on a fresh clone of it (`12 passed, 0 failed`, 23.9
minutes). Commit `8bdd2bd` makes the current-density check judge each Metal1
rail piece's net current as well as the current across its cuts, since the
drop solver's files leave out the joins of a cell's pin shapes; on run 44's
drop files it reads 46.4% at the fast corner where the cuts alone read
45.3%, and release 1.2's 43.3% where they read 37.0%. Run 48
(`runs/48_rail_current_and_glitch_1_3.rst`) traces this and measures the
glitch share on release 1.3's layout. Run 50
(`runs/50_ring_ack_sync_fault.rst`) adds to `make reset-proofs` the proofs
of a planted crossing fault that the bench does not catch (25 of 25 as
expected), and mutant 7's miter now serves both. Run 51
(`runs/51_ring_reset_flag.rst`) adds checks that each executed access and
each reply carry their own frame's bytes, and that a frame lost in a ring
reset is not forwarded, and proves them on the RTL and on the crossing
without the ring's reset flag (33 of 33 as expected, 12 minutes). Run 49
(`runs/49_full_signoff_after_rail_check.rst`), a whole `make signoff` from a
fresh clone of `d59f49e` with the changed check, rebuilt the same final DEF
and printed `SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels,
faults` after 64.1 minutes, with every script passing. CI's entry passed on
a fresh clone of `dab134d`, which holds the new proofs (`12 passed, 0
failed`, 25.4 minutes). Run 52 (`runs/52_full_signoff_reset_proofs.rst`), a
whole `make signoff` from a fresh clone of `48364f3`, after run 51, rebuilt
the same final DEF and printed `SIGNOFF PASS tmu: 31 passed; not
applicable: frozen, levels, faults` after 72.5 minutes, with every script
passing, and CI's entry passed on a second fresh clone of it (`12 passed, 0
failed`, 36.7 minutes, beside the sign-off run). Commit `2bdbf37` builds
the crossing miter's copies in one function, with the copies unchanged byte
for byte, and CI's entry passed on a fresh clone of `6e302e3`, after it
(`12 passed, 0 failed`, 31.4 minutes, proofs 19 of 19 and 33 of 33 as
expected).

Closed in release 1.3:

- The crossing's fault with two core resets close together. `make
  reset-proofs` proves with SymbiYosys that the ring node and the crossing
  meet the Interface's section 7.3 from any sequence of core and ring
  resets, with 6 to 14 core edges in each ring cycle, and fails on release
  1.2's crossing. `make core-reset-twice` (22,140 cases) and `make
  ring-reset-twice` (14,000 cases) sweep two resets of each domain at the
  block's clocks with no violation, where release 1.2's crossing fails 82
  cases. The chip no longer needs to hold `rst_n` low for two `ring_clk`
  periods (integration notes, section 6).
- The final global route has no overflow, where release 1.2's had 9
  tracks. This follows from the placement of the new netlist, with the
  floorplan and flow settings unchanged, and CI now fails on any overflow.
- The Interface, sections 7.3 and 8, bounds the refusal of an access in
  flight when a core reset starts: its frame must have ended at most five
  `ring_clk` cycles before. The proof found the bound, which all releases
  keep.

Still open:

- Four mutants survive the sign-off command's mutant check (28 of 30 and 18
  of 20 caught, against bars of 26 and 14). Mutants 21 and 93 are proved
  formally to change no output (`make mutant-proofs`,
  `runs/36_mutant_proofs.rst`), given that an SRAM write with its enable
  low stores nothing, and mutant 109 with at least three core edges in each
  ring cycle (run 40). Mutant 7, in the clock domain crossing, does change
  an output with 6 or 7 core edges in a ring cycle, but only the outcome of
  a frame that the Interface's section 7.3 leaves free, and `make
  reset-proofs` proves that it meets that section
  (`runs/47_mutant_7.rst`); no test written from the interface can kill it,
  so it stays a survivor.
- The flag hold, and with it the proofs, rest on the clocks' ratio: 6 to
  14 core edges in a ring cycle are proved, and with 3 an access 8 ring
  cycles after a core reset may be refused. The `ID` register does not
  tell release 1.3 from earlier releases.
- One planted fault of the crossing, the ring side's synchronizer of the
  core's acknowledge left without reset, passes the bench. `make
  reset-proofs` proves that it changes nothing with ring resets alone and
  meets the Interface's section 7.3 with core resets, where it changes only
  frames that the section leaves free, so no test written from the
  interface can catch it (`runs/50_ring_ack_sync_fault.rst`).
- The ring's reset flag guards no property that the Interface states: `make
  reset-proofs` proves the crossing without it against every check,
  including the new checks that each access and reply carry their own
  frame's bytes, with 6 to 14 core edges in a ring cycle. It changes only
  frames whose outcome section 7.3 leaves free
  (`runs/51_ring_reset_flag.rst`). The flag stays in the RTL of release
  1.3.
- The release run leaves out the kit's extra DRC rules, as the command does
  for a release of over 10,000 cells; runs 44 and 49 ran them on the same
  layout and found nothing. The GDS holds no metal or active fill, and the
  kit's density rules were not run on the block, which the sign-off run
  notes; the integration notes, section 12, leave fill to the chip.
- Power, drop and current density come from activity without cell delays.
  The glitch factor comes from one search with inertial delays, measured on
  the layouts of releases 1.0, 1.2 and 1.3 (runs 22, 33 and 48), and is
  applied to the current density, not to the sign-off command's power and
  drop figures. The rail currents are the drop solver's, whose stacks share
  the load through joins of the cells' pins that its files leave out; the
  current-density check judges each rail piece's net current for that
  reason (run 48), and the share among stacks was not measured otherwise. The clock tree's size with the spare
  cells follows from the tree builder holding its slew aim (run 39); the
  rule inside the builder is not visible.
- A flip-flop that a metal-only fix takes from the spares is on no scan
  chain and so is not scan tested.
- The chip route trial routes to top pins on a bare die; it judges no
  timing or kit DRC deck across the boundary. It does not catch a pin
  buried under an obstruction, which the views check does. Its router
  cures antenna violations as it routes, so the trial shows that a route
  within the antenna rule exists, not that every route keeps to it: on
  release 1.2's LEF, without the cure 164 of the 257 inputs broke the rule
  (`runs/35_traces_1_2.rst`, section 1).

Releases 1.2 (`bfa3566`, tag `release-1.2`), 1.1 (`d97fe9d`) and 1.0
(`7edff43`) stay buildable from their tags, and `doc/release.rst` describes
all four. The last whole run of release 1.2's line, run 42
(`runs/42_full_signoff_1_2_head.rst`, commit `1d6d9e0`), printed `SIGNOFF
PASS tmu: 31 passed; not applicable: frozen, levels, faults`, with every
script passing but `make core-reset-twice`, which showed that release's
fault. The work between releases 1.2 and 1.3, the chip route trial, power
by group, the formal proofs of mutants and the power corners among it, is
listed in `doc/release.rst`, section 2.5, with its run records.

The integration notes are in `doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, release note |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model that the testbench calls |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | benches of the scan shift and four-state checks |
| `tests/eco/` | the metal-only dry run: patches of the RTL, model and bench, its gates on the spare cells |
| `tests/chip/` | the chip route trial over the committed abstract |
| `tests/cts/` | the clock tree trace with spare cells taken away or changed |
| `tests/formal/` | formal proofs of the surviving mutants 21, 93 and 109, of ring accesses around resets, and of a planted crossing fault |
| `constraints/` | SDC of the `func` and `shift` modes, and the layout flow's own |
| `flow/tmu/` | floorplan, pins, power grid, scan, placement, clock tree, routing, finish and ECO scripts |
| `scripts/` | the project's own checks and the interpolation table generator |
| `signoff/` | sign-off configuration and locked limits; no pending list, since no miss stands open |
| `runs/` | table of the layout and sign-off runs, and a record of each |
| `views/` | the committed LEF and Liberty views, and the wrapper constraints that check them |
| `tools/` | the commands of synthesis, layout, simulation and equivalence, their versions and settings |

## Building and testing

The project needs the machine's EDA image: the four tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys with SymbiYosys and
the Yices solver, the IHP SG13G2 kit under
`$PDK_ROOT` with its OpenROAD platform under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the
formal proofs of the surviving mutants 21, 93 and 109 and of ring accesses
around resets (`tests/formal`), the calibration bench at its shot limit
(`make cal-full`), the bench runs of two resets of each domain close
together (`make core-reset-twice`, `make ring-reset-twice`) and of two core
resets under the old reset rule (`make core-reset-rule`), holds the
generated interpolation table to its generator, runs the flow at full
size through detailed routing, checks the flow's results, runs the early
sign-off on the placed design and the floorplan and scan target check, and
proves the final netlist equal to the RTL. It also runs the dry run of a
metal-only fix: the patched bench, the patched synthesis, the stage that
builds the fix on the spare cells of the routed layout, and the sign-off
command's frozen and equivalence checks on the result, and the chip route
trial, which routes a chip's test top around and over the committed
abstract. `make finish` builds the layout
alone, through the ECO round, and `make signoff` builds the views, runs the
whole sign-off command and the project's own checks on it (scan shift,
four-state, clock report, the command's power and drop checks at the fast
corner, current density at the slow and fast corners, views and chip
route trial, and the three reset bench runs);
`make signoff SIGNOFF_FLAGS=--release` runs the release bars instead.
`make views` writes the hand-off views into `build/tmu/views`, `make
check-views` holds them to the routed block, and `make cal-full` runs the
calibration limit bench, which is too long for sign-off's bench check.
`make eco-layout` builds the dry run's fix on the spare cells into `build/tmu_eco`, and `make
eco-signoff` runs the whole sign-off command on it with
`signoff/tmu_eco.toml` (`tests/eco/README.rst`). `make glitch` counts each
net's toggles over one search with and without the routed delays (about
21 minutes); its factor is set in `mk/checks.mk` for the current-density
check. `make power-groups` sorts the sign-off command's per-instance
power into spare cells, SRAMs, clock network, registers, repair buffers and
logic, and compares two layouts with `POWER_BASE`. `make chip-trial
CHIP_TRIAL_CURE=0` routes the chip trial without the router's antenna cure
(it then fails, as run 35 records), and `make cts-spare-trace` builds the
clock trees of the placed layout with spare cells taken away or changed, or
with the tree builder's slew aim given, to explain the tree's size (runs 35
and 39). `make mutant-proofs` runs the formal proofs of the surviving
mutants 21, 93 and 109 and their controls and the miter of mutant 7, and
`make reset-proofs` the proof of ring accesses around core and ring resets,
on the RTL, on mutant 7, on a crossing with an unreset acknowledge
synchronizer and on one without the ring's reset flag, with its controls
(`tests/formal/README.rst`, about 12 minutes at four jobs).
