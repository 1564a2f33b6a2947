# guaviare-tmu

guaviare-tmu is the time-of-flight correlator and peak interpolator of a UWB
test-set measurement ASIC, hardened as one flat IHP SG13G2 macro at 155 MHz.
It takes a received capture frame and a reference frame from the sampling
front end, correlates them over up to 512 lags with four lanes of complex
multipliers, finds the peak, interpolates it to 1/32 sample, applies the
host's cable delay and gain, and returns one 64-bit result per measurement.
A host reaches its registers and calibration sums over a register ring on its
own 25 MHz clock. The block holds 116,178 placed cells and eight
single-port SRAMs in a die of 2.46 mm by 1.55 mm.

![Routed layout of tmu](doc/images/tmu_final.png)

The routed layout above (eight SRAMs in yellow, TopMetal1 straps in blue) is
drawn by `flow/tmu/image.tcl` at the finish stage of commit `4516acc`, whose
layout every later commit rebuilds unchanged, and reduced in size.

## Targets and results

The figures below come from run 25 (`runs/25_full_signoff_grid.rst`), a
whole `make signoff` from a fresh clone of commit `e1b71a8`, which ended
in SIGNOFF PASS. A row that names another source gives it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at slow 1.08 V 125 C with 5% OCV | 6.45 ns, slack >= 0 | +0.262 ns (func), +5.365 ns (shift) | run 25 |
| Worst setup path, func, slow | | `u_cap_bank2` read to `u_align.cap_word[179]`, +0.262 ns | run 25 |
| Setup at typical and fast | slack >= 0 | +1.708 ns, +2.407 ns (func) | run 25 |
| Hold at slow and fast, both modes | slack >= 0 | +0.404 ns slow, +0.113 ns fast | run 25 |
| Worst hold path, fast | | scan link `g_lane[0].u_lane.passed[0][30]` to `u_lag_writer.hold_i[30]`, +0.113 ns | run 25 |
| Ring clock `ring_clk` | 40 ns, asynchronous | met in both modes, crossings bounded | run 25 (slack, constrained, crossings) |
| Uncertainty, setup / hold | 0.2 / 0.05 ns | as specified | run 25 (sdc) |
| Sample stream inputs, result outputs | 2.6 ns in, 2.9 ns out | met, port registers within 0.106 ns of the mean arrival | run 25 (sdc, slack, clocks, clock report) |
| Ring ports | 18 ns on `ring_clk` | met | run 25 |
| Scan shift | 25 MHz, quarter period each way | met, shift simulation of all 16 chains passes | run 25 (slack, `make scan-shift`) |
| Outline | 1.6:1 from 56% starting utilization | die 2,463.36 x 1,553.58 um, core 1.597:1 at 55.9% | run 25 (goals), floorplan check |
| Signal layers | Metal1 to Metal5 | none above Metal5 | run 25 (routing), floorplan check |
| Static IR drop | 3% per rail | 0.27% (3.20 mV, VDD) and 0.26% (3.07 mV, VSS) of the typical 1.2 V | run 25 (ir) |
| DC current density | 60% of the technology LEF's limits, with the glitch factor | 45.1% (VDD, Metal1) with the factor 2.17; 20.8% without | run 25 (`make current-density`), `runs/22_rail_current_causes.rst` |
| Glitch share | measured once | lanes toggle 2.168 times as often with routed delays, the block 2.008 times | `make glitch` of commit `e1b71a8` on release 1.0's layout, run 22 |
| Throughput, 512 lags over 512 samples | overhead <= 1,024 cycles | 8,371 cycles, overhead 179 | run 25 (bench, goals) |
| Size | about 105,000 cells | 102,136 synthesized, 116,178 placed | run 25 |
| Routing | no violation | 0 router, 0 DRC deck, LVS clean | run 25 |
| Global route overflow | zero (flow target) | 11 tracks on 11 gcell edges (open) | run 25 flow, `runs/23_grid_candidates.rst` |
| Scan | 15 chains on `clk`, 1 on `ring_clk` | 15 x 605 and 1 x 247 flops, shift simulation passes | run 25 (`make scan-shift`), floorplan check |
| Hand-off views | match the block | LEF, models of both modes and constraints checked; models at most 15 ps optimistic | `make check-views` on the layout of commit `4516acc`; run 25 (rebuilt) |
| Power on the workload | not specified | 141.8 mW at zero delay | run 25 |

## Status

Release 1.1 is commit `d97fe9d` (tag `release-1.1`). Its release run
(`runs/26_release_run_1_1.rst`), `make signoff SIGNOFF_FLAGS=--release` from
a fresh clone, printed `SIGNOFF PASS tmu: 31 passed; not applicable: frozen,
levels, faults` after 20.4 minutes, and every script of the project passed.
The sign-off command therefore signs the block off. In the layout, release
1.1 changes the supply grid alone: the TopMetal1 straps of each net stand
37.22 um apart instead of 74.45 um, so that every Metal1 rail meets a via
stack every 74.4 um, and the block's LEF has 65 straps on each supply net.
The RTL, the outline and the pin order are those of release 1.0 (frozen at
commit `9ad6fb7`). Release 1.0 is commit `7edff43`; both are described in
`doc/release.rst`.

The sign-off command passes the block: run 25, a whole `make signoff` from a
fresh clone of commit `e1b71a8`, printed `SIGNOFF PASS tmu: 31 passed; not
applicable: frozen, levels, faults` after 48.9 minutes, and every script of
the project passed. Commits after `e1b71a8` change documents and the glitch
measurement's own scripts, which neither the layout nor the sign-off run
reads. After `d97fe9d`, `dee6c84` holds the current-density script's rail
cross-section to the rail's drawn ends (the same segments and the same 45.1%
on run 25's currents) and `63c1bdd` writes the glitch runs' recipe once (the
same commands); the rest change documents.

Closed in release 1.1: the grid's current density. Release 1.0's figure of
94.6% came from a rail segment judged at the minimum width of a cell's pin
finger; judged across the rail, the release 1.0 grid used 36.8% of the limit
at zero delay and 80% with the measured glitch factor, on rails fed from one
end. The grid of release 1.1 uses 45.1% with the factor (run 22, run 23).

Still open:

- The final global route overflows by 11 tracks, one on each of 11 gcell
  edges, at the compute band's centre, the south channel's north-east mouth
  and the passages' corners beside the south capture banks (8 tracks on a
  netlist that differs in one repair margin, run 23). Floorplan, grid and
  placement changes brought the figure from 15 and 37 tracks down to between
  1 and 15 over netlists, but not to zero (`runs/18_overflow_causes.rst`).
  The detailed router clears it with no violation. It stands in
  `signoff/pending`, the route runs with congestion allowed, and CI allows
  release 1.0's 15 tracks.
- Four mutants survive, each with the reason that no port shows it; the
  directed cases for 7 and 109 pass and do not kill them (`runs/07_mutants.rst`).
- CAL_FULL is simulated by `make cal-full` (65,538 results, 169 s, passed,
  `runs/12_cal_full.rst`); it stands outside CI because it is past the
  bench's time limit.
- The release run leaves out the kit's extra DRC rules, as the command does
  for a release of over 10,000 cells; run 25 ran them on the same layout and
  found nothing.
- Power, drop and current density are judged at the typical corner only.
  The glitch factor comes from one search with inertial delays, and is
  applied to the current density, not to the sign-off command's power and
  drop figures.
- No route of the chip over the abstract was tried.

The integration notes are in `doc/integration.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, release note |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model that the testbench calls |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | benches of the scan shift and four-state checks |
| `constraints/` | SDC of the `func` and `shift` modes, and the layout flow's own |
| `flow/tmu/` | floorplan, pins, power grid, scan, placement, clock tree, routing, finish and ECO scripts |
| `scripts/` | the project's own checks and the interpolation table generator |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | table of the layout and sign-off runs, and a record of each |
| `views/` | the committed LEF and Liberty views, and the wrapper constraints that check them |
| `tools/` | the commands of synthesis, layout, simulation and equivalence, their versions and settings |

## Building and testing

The project needs the machine's EDA image: the four tools listed in
`tools/README.rst`, OpenROAD, KLayout, Verilator, the IHP SG13G2 kit under
`$PDK_ROOT` with its OpenROAD platform under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off.

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, holds
the generated interpolation table to its generator, runs the flow at full
size through detailed routing, checks the flow's results, runs the early
sign-off on the placed design and the floorplan and scan target check, and
proves the final netlist equal to the RTL. `make finish` builds the layout
alone, through the ECO round, and `make signoff` builds the views, runs the
whole sign-off command and the project's own checks on it;
`make signoff SIGNOFF_FLAGS=--release` runs the release bars instead.
`make views` writes the hand-off views into `build/tmu/views`, `make
check-views` holds them to the routed block, and `make cal-full` runs the
calibration limit bench that stands outside CI. `make glitch` counts each
net's toggles over one search with and without the routed delays (about
25 minutes); its factor is set in `mk/checks.mk` for the current-density
check.
