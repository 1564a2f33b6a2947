# guaviare-tmu

guaviare-tmu is the time-of-flight correlator and peak interpolator of a UWB
test-set measurement ASIC, hardened as one flat IHP SG13G2 macro at 155 MHz.
It takes a received capture frame and a reference frame from the sampling
front end, correlates them over up to 512 lags with four lanes of complex
multipliers, finds the peak, interpolates it to 1/32 sample, applies the
host's cable delay and gain, and returns one 64-bit result per measurement.
A host reaches its registers and calibration sums over a register ring on its
own 25 MHz clock. The block holds 114,984 placed cells and eight
single-port SRAMs in a die of 2.46 mm by 1.55 mm.

![Routed layout of tmu](doc/images/tmu_final.png)

The routed layout above (eight SRAMs in yellow, TopMetal1 straps in blue) is
drawn by `flow/tmu/image.tcl` at the finish stage of commit `adb51bd` and
reduced in size.

## Targets and results

The figures below come from run 20 (`runs/20_full_signoff_closed.rst`), a
whole `make signoff` from a fresh clone of commit `adb51bd`, which ended in
SIGNOFF PASS. A row that names another source gives it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at slow 1.08 V 125 C with 5% OCV | 6.45 ns, slack >= 0 | +0.273 ns (func), +5.359 ns (shift) | run 20 |
| Worst setup path, func, slow | | `u_lag_bank1` read to `u_interp.fetch_data[61]`, +0.273 ns, limited by the SRAM's 5.56 ns access | run 20 |
| Setup at typical and fast | slack >= 0 | +1.794 ns, +2.467 ns (func) | run 20 |
| Hold at slow and fast, both modes | slack >= 0 | +0.261 ns slow, +0.083 ns fast | run 20 |
| Worst hold path, fast | | scan link `g_lane[0]...operand_d[3][4]` to `g_lane[3]...operand_rx[51]`, +0.083 ns | run 20 |
| Ring clock `ring_clk` | 40 ns, asynchronous | met in both modes, crossings bounded | run 20 (slack, constrained, crossings) |
| Uncertainty, setup / hold | 0.2 / 0.05 ns | as specified | run 20 (sdc) |
| Sample stream inputs, result outputs | 2.6 ns in, 2.9 ns out | met, port registers within 0.102 ns of the mean arrival | run 20 (sdc, slack, clocks, clock report) |
| Ring ports | 18 ns on `ring_clk` | met | run 20 |
| Scan shift | 25 MHz, quarter period each way | met; `scan_en` timed, 3.25 ns insertion, +25.929 ns setup, +0.197 ns hold | run 20 and `runs/17_scan_enable_timing.rst` section 6, commit `adb51bd` |
| Outline | 1.6:1 from 56% starting utilization | die 2,463.36 x 1,553.58 um, core 1.597:1 at 55.9% | run 20 (goals), floorplan check |
| Signal layers | Metal1 to Metal5 | none above Metal5 | run 20 (routing), floorplan check |
| Static IR drop | 3% per rail | 0.72% (8.62 mV, VDD) and 0.64% (7.72 mV, VSS) of the typical 1.2 V | run 20 (ir) |
| DC current density | within the technology LEF | worst 94.6% of the limit (VSS, Metal1) | `make current-density` in run 20 |
| Throughput, 512 lags over 512 samples | overhead <= 1,024 cycles | 8,371 cycles, overhead 179 | run 20 (bench, goals) |
| Size | about 105,000 cells | 102,136 synthesized, 114,984 placed | run 20 |
| Routing | no violation | 0 router, 0 DRC deck, LVS clean | run 20 |
| Global route overflow | zero (flow target) | 15 tracks on 14 gcell edges (open) | run 20 flow, `runs/18_overflow_causes.rst` |
| Scan | 15 chains on `clk`, 1 on `ring_clk` | 15 x 605 and 1 x 247 flops, shift simulation passes | run 20 (`make scan-shift`), floorplan check |
| Hand-off views | match the block | LEF, models and constraints checked; models at most 14 ps optimistic | `make check-views`, `runs/16_handoff_views.rst` section 8, commit `adb51bd`; run 20 (rebuilt) |
| Power on the workload | not specified | 141.6 mW | run 20 |

## Status

Release 1.0 is commit `7edff43`. Its release run (`runs/21_release_run.rst`),
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone, printed
`SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults` after
19.5 minutes, and every script of the project passed. The sign-off command
therefore signs the block off. One target of the project's own flow is not
met and is released as open: the final global route still overflows by 15
tracks (first item below). Commits after `7edff43` change documents only.

The sign-off command passes the block: run 20, a whole `make signoff` from a
fresh clone of commit `adb51bd`, printed `SIGNOFF PASS tmu: 31 passed; not
applicable: frozen, levels, faults` after 49.5 minutes, and every script of
the project passed. Run 19 had passed the layout of commit `452ade3` the same
way. The RTL, the outline and the pin order are frozen (commit `9ad6fb7`).

Closed since run 09: `scan_en` is timed in the shift mode and in the layout
flow (run 17), the ECO round is a stage of the flow (run 13), the hand-off
views pass their check and are committed under `views/` (run 16), CAL_FULL
is simulated (run 12), mutants 7 and 109 have directed cases (run 07), and
the flow reports the overflow of the global route that detailed routing
follows (run 18).

Still open:

- The final global route overflows by 15 tracks, one or two on each of 14
  gcell edges, in the compute band's strap columns, at the east passage's
  corner and at the south channel's mouth. Fifteen floorplan, grid and
  placement changes brought the figure from 15 to 37 tracks to between 1
  and 15 over netlists that differ in one connection, but not to zero
  (`runs/18_overflow_causes.rst`). The detailed router clears it with no
  violation. It stands in `signoff/pending`, the route runs with congestion
  allowed, and CI allows 20 tracks.
- The DC current density reaches 94.6% of the limit on a VSS Metal1 rail,
  since each rail joins a strap at every second crossing to relieve the
  overflow.
- Four mutants survive, each with the reason that no port shows it; the
  directed cases for 7 and 109 pass and do not kill them (`runs/07_mutants.rst`).
- CAL_FULL is simulated by `make cal-full` (65,538 results, 169 s, passed,
  `runs/12_cal_full.rst`); it stands outside CI because it is past the
  bench's time limit.
- The release run left out the kit's extra DRC rules, as the command does
  for a release of over 10,000 cells; run 20 ran them on the same layout and
  found nothing.
- The `shift` mode has no timing model, and no route of the chip over the
  abstract was tried.

Release 1.0 and its notes are in `doc/release.rst`; the integration notes
are in `doc/integration.rst`.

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
calibration limit bench that stands outside CI.
