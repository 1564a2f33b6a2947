# guaviare-tmu

guaviare-tmu is the time-of-flight correlator and peak interpolator of a UWB
test-set measurement ASIC, hardened as one flat IHP SG13G2 macro at 155 MHz.
It takes a received capture frame and a reference frame from the sampling
front end, correlates them over up to 512 lags with four lanes of complex
multipliers, finds the peak, interpolates it to 1/32 sample, applies the
host's cable delay and gain, and returns one 64-bit result per measurement.
A host reaches its registers and calibration sums over a register ring on its
own 25 MHz clock. The block holds 118,272 placed cells, 2,256 of them spare
cells for metal-only fixes, and eight single-port SRAMs in a die of 2.46 mm
by 1.55 mm.

![Routed layout of tmu](doc/images/tmu_final.png)

The routed layout above (eight SRAMs in light green, TopMetal1 straps in
blue) is drawn by `flow/tmu/image.tcl` at the finish stage of the record run
of release 1.2 (`runs/29_record_run_1_2.rst`), and reduced in size. The
spare cell map is `doc/images/tmu_spares.png`, drawn by the same script.

## Targets and results

The figures below come from run 30 (`runs/30_full_signoff_1_2.rst`), a
whole `make signoff` from a fresh clone of commit `6950b12`, which ended
in SIGNOFF PASS. Runs 34, 38 and 41 (`runs/34_full_signoff_after_1_2.rst`,
`runs/38_power_corners.rst`, `runs/41_full_signoff_after_corners.rst`),
the same from commits `93b352f`, `8d66094` and `e6c19df` after the
release, rebuilt the same layout and gave every figure again; runs 38 and
41 judged power, drop and current density at the slow and fast corners,
where run 30 had judged them at the typical one. A row that names
another source gives it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at slow 1.08 V 125 C with 5% OCV | 6.45 ns, slack >= 0 | +0.236 ns (func), +5.389 ns (shift) | run 30 (`6950b12`) |
| Worst setup path, func, slow | | `u_lag_bank0` read to `u_interp.fetch_data[47]`, +0.236 ns | run 30 (`6950b12`) |
| Setup at typical and fast | slack >= 0 | +1.689 ns, +2.377 ns (func); +5.816 ns, +6.039 ns (shift) | run 30 (`6950b12`) |
| Hold at slow, typical and fast, both modes | slack >= 0; fast no worse than release 1.1's +0.113 ns | +0.401 ns, +0.235 ns, +0.123 ns | run 30 (`6950b12`) |
| Worst hold path, fast | | `g_lane[1].u_lane.passed[1][9]` to `g_lane[1].u_lane.accumulator[1][18]`, +0.123 ns | run 30 (`6950b12`) |
| Ring clock `ring_clk` | 40 ns, asynchronous | met in both modes, crossings bounded | run 30 (`6950b12`; slack, constrained, crossings) |
| Uncertainty, setup / hold | 0.2 / 0.05 ns | as specified | run 30 (`6950b12`; sdc) |
| Sample stream inputs, result outputs | 2.6 ns in, 2.9 ns out | met, port registers within 0.105 ns of the mean arrival | run 30 (`6950b12`; sdc, slack, clocks, clock report) |
| Ring ports | 18 ns on `ring_clk` | met | run 30 (`6950b12`) |
| Scan shift | 25 MHz, quarter period each way | met, shift simulation of all 16 chains passes | run 30 (`6950b12`; slack, `make scan-shift`) |
| Outline | 1.6:1 from 56% starting utilization | die 2,463.36 x 1,553.58 um, core 1.597:1 at 55.9% | run 30 (`6950b12`; goals), floorplan check |
| Signal layers | Metal1 to Metal5 | none above Metal5 | run 30 (`6950b12`; routing), floorplan check |
| Static IR drop | 3% per rail, at slow | 0.25% (2.73 mV, VDD) and 0.28% (2.99 mV, VSS) of the slow 1.08 V; at fast 0.24% and 0.26% of 1.32 V | run 38 (`8d66094`; ir, `make power-fast`) |
| DC current density | 60% of the technology LEF's limits, with the glitch factor | 32.4% at slow and 37.0% at fast (VDD, Metal1) with the factor 2.17 | run 38 (`8d66094`, `make current-density`) |
| Glitch share | measured on the layout | lanes toggle 2.139 times as often with routed delays, the block 1.966 times (2.168 and 2.008 on release 1.0's layout) | `make glitch` of commit `e2d1908` on release 1.2's layout, run 33 (`runs/33_power_and_glitch_1_2.rst`); run 22, commit `e1b71a8` |
| Throughput, 512 lags over 512 samples | overhead <= 1,024 cycles | 8,371 cycles, overhead 179 | run 30 (`6950b12`; bench, goals) |
| Size | about 105,000 cells | 102,136 synthesized, 118,272 placed | run 30 (`6950b12`) |
| Spare cells | 1 to 2% of the placed cells, fixed mix, regular and denser pitch | 141 groups of 16, 2,256 cells (1.91%), 30,444 um2 | floorplan check in run 30 (`6950b12`); run 27 (`runs/27_spare_cells.rst`, commit `7a4c09c`) |
| Metal-only fix | a change made on spares alone, base layers frozen | 3 changes on 26 spares, 0 base cells changed, whole sign-off of the variant passes | run 28 (`runs/28_eco_dry_run.rst`, commit `6a1be8f`), last whole run on commit `6f9fb29` (section 8) |
| Routing | no violation | 0 router, 0 DRC deck, LVS clean | run 30 (`6950b12`) |
| Global route overflow | zero (flow target); no worse than release 1.1's 11 | 9 tracks on 9 gcell edges (open) | run 30 (`6950b12`) flow |
| Scan | 15 chains on `clk`, 1 on `ring_clk` | 15 x 605 and 1 x 247 flops, spares on no chain, shift simulation passes | run 30 (`6950b12`; `make scan-shift`), floorplan check |
| Hand-off views | match the block | LEF, `func` and `shift` models at both corners and constraints checked; models at most 11 ps optimistic | `make check-views` in runs 29 (commit `6a1be8f`) and 34 (commit `93b352f`); run 30 (`6950b12`; rebuilt) |
| Chip route over the abstract | not specified | 349 pin nets and 8 feed-throughs over the block routed with 0 violations, all 130 straps joined from TopMetal2, 0 antenna violations after the router's antenna cure (worst input at 99.7% of the limit; 164 inputs over it without the cure); origin on the 0.48 um track grid | `make chip-trial`, run 32 (`runs/32_chip_route_trial.rst`, commit `234dfb5`); run 34 (commit `93b352f`, before the antenna part); run 35 (`runs/35_traces_1_2.rst`, commit `071d580`, the cure) |
| Power on the workload | not specified | 119.7 mW at slow, 143.7 mW at typical, 178.2 mW at fast, at zero delay; at typical 1.9 mW above release 1.1 in the clock tree and repair buffers, spare cells 0.4 uW | run 38 (`8d66094`); run 30 (`6950b12`); run 33 (`make power-groups` on the power tables of run 31, commit `bfa3566`, and of release 1.1, commit `d97fe9d`) |

## Status

A fault of the ring's clock domain crossing, found after release 1.2, is
open. When a second core reset of 1 to 5 cycles lands in the tail of the
first one's reset flag handshake, the block can execute a ring write that
the guaviare-tmu Interface, section 7.3, requires it to refuse, or execute
one that it returns refused (`runs/40_crossing_proof_and_resets.rst`). The
bench run `make core-reset-twice` fails on it in 80 of 9,840 cases, and the
miss stands in `signoff/pending`. The fault is in the RTL of every release,
so the block is not signed off in full. The last whole `make signoff`, run
41 (`runs/41_full_signoff_after_corners.rst`, commit `e6c19df`), printed
`SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults` after
60.8 minutes, and every other script of the project passed. Until the
crossing is mended, the chip must hold `rst_n` low for two `ring_clk`
periods each time it resets the core (integration notes, section 6). The
bench run `make core-reset-rule` holds the block to the interface under
that rule, in 6,120 cases with no violation.

Release 1.2 is commit `bfa3566` (tag `release-1.2`). Its release run
(`runs/31_release_run_1_2.rst`), `make signoff SIGNOFF_FLAGS=--release` from
a fresh clone, printed `SIGNOFF PASS tmu: 31 passed; not applicable: frozen,
levels, faults` after 22.8 minutes, and every script of the project that
existed then passed.
Release 1.2 adds to the layout of release 1.1 141 groups of spare cells for
metal-only fixes, and gives the `shift` mode slow and fast timing models.
The RTL, the outline and the pin order are those of release 1.0 (frozen at
commit `9ad6fb7`), and the supply grid is that of release 1.1. Release 1.1
is commit `d97fe9d` and release 1.0 commit `7edff43`; all three are
described in `doc/release.rst`.

The sign-off command passes the block: run 30, a whole `make signoff` from a
fresh clone of commit `6950b12`, printed `SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults` after 48.0
minutes, and every script of the project passed. Run 29, the run that wrote
the recorded figures, built the same layout and figures. Commits after
`6950b12` change documents, the tools' notes and the dry run's row of
recorded figures, which neither the layout nor its sign-off run reads. After
the release, `7f13f98` moves the cell and net-pin snapshots of the ECO round
and the metal-only stage into one script, and `278fb3b` keeps the tie nets
of unused spares marked `dont_touch` after a metal-only change (13 of the
dry run's tie nets had lost the mark). With both, `make finish` rebuilt the
release layout and `make eco-synth eco-layout` the dry run's layout equal to
runs 30 and 28, DEF for DEF, and a whole `make eco-signoff` from a fresh
clone of `e2d1908` printed `SIGNOFF PASS tmu_eco: 31 passed; not
applicable: rebuilt, levels, faults` after 57.9 minutes (run 28, section 7). CI's
entry passed on `d5473c5`, after both, with an empty home folder (`8 passed,
0 failed`, 11.5 minutes).
CI's entry `.ci/run` passed on a fresh clone of the release commit
`bfa3566` with an empty home folder (`8 passed, 0 failed`, 12.4 minutes),
the dry run's part among them.

After the release, the layout, views and RTL stay those of release 1.2, and
these were added:

- Power, the static drop and the current density are judged at the slow
  corner, where the specification's targets stand, and at the fast corner,
  which draws the largest currents (`runs/38_power_corners.rst`): 0.28% of
  1.08 V on `VSS` at slow and 37.0% of the DC limit at fast, where the
  typical corner had given 0.26% and 34.2%. The workload's power reads
  119.7 mW at slow and 178.2 mW at fast. Run 38, a whole `make signoff` of
  `8d66094`, failed only the record check on the typical power recorded
  before, which the command recorded again.
- The clock tree's 137 more buffers with the spare cells come from the
  tree builder holding its own leaf slew aim of 83.6 ps while fixed `buf_8`
  spare clock buffers stand on the rows; without them, or with them
  PLACED, it eases the aim to about 100 ps (`runs/39_tree_slew_aim.rst`,
  `make cts-spare-trace`). The builder's skew bound, an option of the
  layout tool's own, now stands in `tools/layout.mk`.
- `make mutant-proofs` also proves that mutant 109 changes no output of
  the block, with at least three core edges in each ring cycle, and its two
  controls fail (run 40). That work found the fault above. `make cal-full`
  and `make core-reset-rule` run in CI, and `make signoff` runs both
  reset runs; run 41 predates `core-reset-rule`.
- The dry run's whole `make eco-signoff`, with its power judged at the
  slow corner too, printed `SIGNOFF PASS tmu_eco: 31 passed; not
  applicable: rebuilt, levels, faults` on `6f9fb29` (run 28, section 8).
  The bench run added after it made the dry run's bench patch apply only
  with an offset, which CI's dry-run part refuses; `169b2c4` rebased the
  patch, and that part passed again.
- CI's entry passed on a fresh clone of `2d43bfd`, the last change of a
  script, with an empty home folder (`12 passed, 0 failed`, 20.3
  minutes), the reset rule's run among the parts; it had passed on
  `bd789f7` before (20.2 minutes).
- A chip route trial (`make chip-trial`, `runs/32_chip_route_trial.rst`)
  routes a test top around and over the committed LEF: 349 pin nets and
  eight feed-throughs on TopMetal2 over the block with no router violation,
  and every TopMetal1 strap joined from a TopMetal2 grid. It found that the
  block's origin must stand on the chip's track grid: 0.16 um off it, the
  router left three violations at the pins. The integration notes, section
  2, now ask for it. The trial's antenna check, on the LEF's antenna data,
  found no violation, but inputs reach close to the limit (99.7% on
  `rx_ts[17]`; `ring_clk`'s own ratio is 195.9 of 200), so section 2 asks the
  chip for diodes at its inputs' long wires. The trial runs in CI.
- The power of releases 1.1 and 1.2 by group of instances
  (`runs/33_power_and_glitch_1_2.rst`): the spare cells draw 0.4 uW, all
  leakage; the rise of 1.9 mW is the clock tree's (134 more buffers,
  +1.58 mW) and the repair buffers' (+0.21 mW). `make glitch` on release
  1.2's layout gives 2.139 in the lanes, below the factor of 2.17 that the
  current-density check applies.
- Two traces (`runs/35_traces_1_2.rst`, commit `071d580`). The chip
  trial's router cures antenna violations at the end of its route; without
  the cure (`make chip-trial CHIP_TRIAL_CURE=0`) 164 of the 257 inputs
  break the rule, up to 5.3 times the limit, so the integration notes,
  section 2, ask the chip's router for antenna repair on the block's
  inputs. This is why a gate area cut to 0.02 um2 gave no violation: the
  net was routed again. And on release 1.2's placement, taking away the
  141 spare clock buffers alone brings the clock tree from 1,616 back to
  1,479 buffers (`make cts-spare-trace`), where taking away any other kind
  of spare cell, or cutting their inputs, does not.
- Proofs of two surviving mutants (`runs/36_mutant_proofs.rst`, commit
  `e9b66c9`): `make mutant-proofs` proves with SymbiYosys that mutants 21
  and 93 change no output of the block, through 11 proofs in 2.4 minutes,
  and that each of 4 controls, a mutation that does change the outputs,
  fails. It runs in CI.
- Run 37 (`runs/37_full_signoff_after_proofs.rst`), a whole `make
  signoff` from a fresh clone of `9bb039e` after the traces and proofs,
  printed `SIGNOFF PASS tmu: 30 passed; not applicable: lock, frozen,
  levels, faults` after 44.8 minutes, with every project script passing
  and the release's final DEF; the lock check had nothing to compare in
  that clone's folder and passed in runs 30, 31 and 34. CI's entry passed
  on the same commit (`10 passed, 0 failed`, 12.4 minutes).
- `make signoff` also runs `make check-views` and `make chip-trial`. Run 34,
  a whole `make signoff` from a fresh clone of `93b352f`, printed
  `SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults`
  after 45.4 minutes, with every project script passing and the same final
  DEF and views as the release.
- CI's entry `.ci/run` passed on a fresh clone of `9050135`, after the
  last change of a script (the chip trial's antenna part, `234dfb5`), with an
  empty home folder (`9 passed, 0 failed`, 9.5 minutes), the chip route
  trial among them; it had passed on `c40bf40` before (9.7 minutes).

Closed in release 1.2:

- Spare cells: 141 groups of 16 cells (one scan flip-flop, one clock
  buffer, MUX2, XOR2, BUF4, AOI21, two each of NAND2, NOR2 and inverters,
  four tie cells), 2,256 cells or 1.91% of the placed cells in 30,444 um2,
  on a 175 um lattice with a second, half-offset lattice over the south
  band and the peak finder's strip (guaviare-tmu Specification, section
  17; `runs/27_spare_cells.rst`). Against release 1.1 the overflow fell from
  11 to 9 tracks, setup at slow from +0.262 to +0.236 ns and hold at fast
  rose from +0.113 to +0.123 ns (run 29).
- Metal-only dry run: three logic changes built on 26 spares by a scripted
  stage on the routed database, with 0 base cells changed, wires and vias
  on Via1 to Metal5 only, the longest new net 281.5 um and 1 ps of setup
  lost in the flow. Its own sign-off configuration, with the base layers,
  pins, pin order and outline of the release frozen, printed
  `SIGNOFF PASS tmu_eco: 31 passed; not applicable: rebuilt, levels, faults`
  in a whole `make eco-signoff` from a fresh clone of the release commit
  (`runs/28_eco_dry_run.rst`).
- Scan shift timing: `views/tmu_shift_slow.lib` and `tmu_shift_fast.lib`,
  held by `make check-views` to the block's shift timing port by port (PASS,
  at most 11 ps optimistic; a model with a damaged arc fails it), and the
  scan ports' budgets in the integration notes, section 7.2.

Still open:

- The crossing's fault with two core resets close together, described at
  the top of this section (`make core-reset-twice`, run 40). Its mend
  needs a new RTL, proof and layout.
- The final global route overflows by 9 tracks, one on each of 9 gcell
  edges: five at the south channel's north-east mouth, two at the compute
  band's centre and two at the east passage's corner. Floorplan, grid and
  placement changes brought the figure from 15 and 37 tracks down to between
  1 and 16 over netlists, but not to zero (`runs/18_overflow_causes.rst`,
  `runs/27_spare_cells.rst`). The detailed router clears it with no
  violation. It stands in `signoff/pending`, the route runs with congestion
  allowed, and CI allows release 1.1's 11 tracks.
- Four mutants survive the sign-off command's mutant check (28 of 30 and 18
  of 20 caught, against bars of 26 and 14). Mutants 21 and 93 are proved
  formally to change no output (`make mutant-proofs`, run 36,
  `runs/36_mutant_proofs.rst`), given that an SRAM write with its enable
  low stores nothing, and mutant 109 with at least three core edges in each
  ring cycle (run 40). Mutant 7, in the clock domain crossing, is not
  proved and no test kills it: with three core edges in a ring cycle a
  formal trace tells it apart at the ports, but the bench found no such
  case at the block's clocks (`runs/07_mutants.rst`, run 40).
- The release run leaves out the kit's extra DRC rules, as the command does
  for a release of over 10,000 cells; runs 29 and 30 ran them on the same
  layout and found nothing.
- Power, drop and current density come from activity without cell delays.
  The glitch factor comes from one search with inertial delays (on release
  1.0's layout, and measured again on release 1.2's in run 33), and is
  applied to the current density, not to the sign-off command's power and
  drop figures. The clock tree's 137 more buffers with the spare cells in
  place follow from the tree builder holding its slew aim (run 39); the
  rule inside the builder is not visible, and the layout was not changed
  for it.
- A flip-flop that a metal-only fix takes from the spares is on no scan
  chain and so is not scan tested.
- The chip route trial routes to top pins on a bare die; it judges no
  timing or kit DRC deck across the boundary. It does not
  catch a pin buried under an obstruction, which the views check does. Its
  router cures antenna violations as it routes, so the trial shows that a
  route within the antenna rule exists, not that every route keeps to it:
  without the cure 164 of the 257 inputs break the rule
  (`runs/35_traces_1_2.rst`, section 1).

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
| `tests/formal/` | formal proofs of the surviving mutants 21, 93 and 109 |
| `constraints/` | SDC of the `func` and `shift` modes, and the layout flow's own |
| `flow/tmu/` | floorplan, pins, power grid, scan, placement, clock tree, routing, finish and ECO scripts |
| `scripts/` | the project's own checks and the interpolation table generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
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
formal proofs of the surviving mutants 21, 93 and 109 (`tests/formal`), the
calibration bench at its shot limit (`make cal-full`), the bench run of
two core resets held to the chip's rule (`make core-reset-rule`), holds the
generated
interpolation table to its generator, runs the flow at full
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
route trial);
`make signoff SIGNOFF_FLAGS=--release` runs the release bars instead.
`make views` writes the hand-off views into `build/tmu/views`, `make
check-views` holds them to the routed block, and `make cal-full` runs the
calibration limit bench, which is too long for sign-off's bench check. `make eco-layout` builds the
dry run's fix on the spare cells into `build/tmu_eco`, and `make
eco-signoff` runs the whole sign-off command on it with
`signoff/tmu_eco.toml` (`tests/eco/README.rst`). `make glitch` counts each
net's toggles over one search with and without the routed delays (about
25 minutes); its factor is set in `mk/checks.mk` for the current-density
check. `make power-groups` sorts the sign-off command's per-instance
power into spare cells, SRAMs, clock network, registers, repair buffers and
logic, and compares two layouts with `POWER_BASE`. `make chip-trial
CHIP_TRIAL_CURE=0` routes the chip trial without the router's antenna cure
(it then fails, as run 35 records), and `make cts-spare-trace` builds the
clock trees of the placed layout with spare cells taken away or changed, or
with the tree builder's slew aim given, to explain the tree's size (runs 35
and 39). `make mutant-proofs` runs the formal proofs of the surviving
mutants 21, 93 and 109 and their controls (`tests/formal/README.rst`).
