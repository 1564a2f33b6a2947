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

Release 1.3 is commit `6caa6b8` (tag `release-1.3`). It mends a fault of
the ring access crossing with two core resets close together, which
releases 1.0 to 1.2 share, and keeps release 1.2's outline, pins, supply
grid and spare cells. The block is signed off. The whole sign-off of
`adbc614` that wrote the figures above (run 44) and the release run of
`6caa6b8` (run 46) ended with the lines below, and every script passed.

    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

Release 1.4, a power recovery on the same outline, is in progress on main
and is not released; the table above stays release 1.3's. Main's RTL adds
26 clock gates and reads a capture bank only when its word is new, after a
reviewed plan (run 55). Its layout routes with no violation (run 57), and
on the workload with routed delays it draws 150.96 mW at typical against
release 1.3's 182.06 mW (-17.1%), and 2.99 mW in idle against 19.60 mW
(-84.7%), by the same scripts (runs 53 and 58). The whole sign-off of its
layout (`doc/images/tmu_final_1_4.png`) from a fresh clone of `2175465` (run 60) printed `SIGNOFF FAIL tmu: 29 passed;
failed: rebuilt, record`, both on release 1.3's recorded views and figures,
with setup +0.249 ns at slow and hold +0.067 ns at fast. CI's entry
passed on a fresh clone of `46ead75` with an empty home folder (`12
passed, 0 failed`, 34.1 minutes); the commits after it change only views,
records and documents. Open before
release 1.4: the renewed record and views judged in a whole run, the
release run, the whole sign-off of the metal-only dry run on its layout
(its frozen and equivalence checks pass), hold at fast of +0.067 ns on
scan links between gated branches, 4 tracks of global route overflow
(`signoff/pending`), and the items of section 1.3 of the release notes.

The guaviare-tmu Release Notes (`doc/release.rst`) describe every release
and the runs after it. Still open in release 1.3 (section 2.4 there):

- Four mutants survive within the mutant check's bars. Mutants 21, 93 and
  109 are proved to change no output, and mutant 7 changes only frames that
  the Interface leaves free (run 47).
- The reset proofs cover 6 to 14 core edges in a ring cycle, and `ID` does
  not tell release 1.3 from earlier releases.
- An unreset acknowledge synchronizer and the ring's reset flag change only
  frames that the Interface leaves free (runs 50 and 51).
- The release run leaves out the kit's extra DRC rules (clean in runs 44
  and 49), and the GDS holds no fill, which the chip adds.
- Power, drop and current density rest on zero-delay activity, with a
  glitch factor on the current density only (run 48).
- A flip-flop that a metal-only fix takes from the spares is not scan tested.
- The chip route trial judges no timing or DRC across the boundary (run 35).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, release notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model that the testbench calls |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | benches of the scan shift, four-state and idle power checks |
| `tests/eco/` | the metal-only dry run: patches of the RTL, model and bench, its gates on the spare cells |
| `tests/chip/` | the chip route trial over the committed abstract |
| `tests/cts/` | the clock tree trace with spare cells taken away or changed |
| `tests/formal/` | formal proofs of the surviving mutants 21, 93 and 109, of ring accesses around resets, and of a planted crossing fault |
| `constraints/` | SDC of the `func` and `shift` modes, and the layout flow's own |
| `flow/tmu/` | floorplan, pins, power grid, scan, placement, clock tree, routing, finish and ECO scripts |
| `scripts/` | the project's own checks and the interpolation table generator |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | table of the layout and sign-off runs, and a record of each |
| `views/` | the committed LEF and Liberty views, and the wrapper constraints that check them |
| `tools/` | the commands of synthesis, layout, simulation and equivalence, their versions and settings |

## Building and testing

The tools of synthesis, layout, simulation and equivalence are listed in
`tools/README.rst`. The project also needs OpenROAD, KLayout, Verilator,
Yosys with SymbiYosys and Yices, the IHP SG13G2 kit under `$PDK_ROOT` with
its OpenROAD platform under `$FLOW_HOME`, and the `signoff` command, which
is the project's sign-off.

The test command, which CI runs, is `make ci`. It runs the sign-off
command's lock, design, bench and mutant checks, the formal proofs, the
reset and calibration benches, the flow at full size through detailed
routing with its checks, the equivalence of the final netlist to the RTL,
the metal-only dry run and the chip route trial. The main targets are
listed below.

| Target | Purpose |
|---|---|
| `make finish` | synthesis to the finished layout, ECO round included |
| `make views`, `make check-views` | hand-off views in `build/tmu/views`, checked against the routed block |
| `make signoff` | views, the whole sign-off command and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make mutant-proofs`, `make reset-proofs` | formal proofs (`tests/formal/README.rst`) |
| `make eco-layout`, `make eco-signoff` | the metal-only dry run and its sign-off (`tests/eco/README.rst`) |
| `make glitch`, `make cal-full` | the glitch factor, and the calibration bench at its shot limit |
