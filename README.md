# guaviare-tmu

guaviare-tmu is the time-of-flight correlator and peak interpolator of a UWB
test-set measurement ASIC, hardened as one flat IHP SG13G2 macro at 155 MHz.
It takes a received capture frame and a reference frame from the sampling
front end, correlates them over up to 512 lags with four lanes of complex
multipliers, finds the peak, interpolates it to 1/32 sample, applies the
host's cable delay and gain, and returns one 64-bit result per measurement.
A host reaches its registers and calibration sums over a register ring on its
own 25 MHz clock. The block holds 119,287 placed cells, 2,256 of them spare
cells for metal-only fixes, and eight single-port SRAMs in a die of 2.46 mm
by 1.55 mm.

![Routed layout of tmu](doc/images/tmu_final_1_4.png)

The routed layout above (eight SRAMs in light green, TopMetal1 straps in
blue) is drawn by `flow/tmu/image.tcl` at the finish stage of the layout of
run 61 (final DEF MD5 `44d67bdd`). The spare cell map of release 1.3,
`doc/images/tmu_spares.png`, is drawn by the same script; the spare cells
stand where they stood.

## Targets and results

The figures below come from run 61 (`runs/61_full_signoff_mended_ring.rst`),
a whole `make signoff` of commit `2c43bd7` from a fresh clone, which ended
in SIGNOFF PASS, passed every script after it and wrote the recorded
figures. Later commits change no RTL, constraint or flow script. A row that
names another source gives it.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock `clk`, setup at slow 1.08 V 125 C with 5% OCV | 6.45 ns, slack >= 0 | +0.257 ns (func), +4.975 ns (shift) | run 61 (`2c43bd7`) |
| Worst setup path, func, slow | | `u_lag_bank1` read to `u_interp.fetch_data[51]`, +0.257 ns | run 61 (`2c43bd7`) |
| Setup at typical and fast | slack >= 0 | +1.814 ns, +2.422 ns (func); +5.584 ns, +5.913 ns (shift) | run 61 (`2c43bd7`) |
| Hold at slow, typical and fast, both modes | slack >= 0; fast no worse than release 1.1's +0.113 ns | +0.386 ns, +0.224 ns, +0.117 ns | run 61 (`2c43bd7`) |
| Worst hold path, fast | | scan link `g_lane[3].u_lane.passed[0][31]` to `u_lag_writer.hold_i[120]`, between two gated branches, +0.117 ns | run 61 (`2c43bd7`) |
| Ring clock `ring_clk` | 40 ns, asynchronous | met in both modes, crossings bounded | run 61 (`2c43bd7`; slack, constrained, crossings) |
| Uncertainty, setup / hold | 0.2 / 0.05 ns | as specified | run 61 (`2c43bd7`; sdc) |
| Sample stream inputs, result outputs | 2.6 ns in, 2.9 ns out | met, port registers within 0.125 ns of the mean arrival | run 61 (`2c43bd7`; sdc, slack, clocks, clock report) |
| Ring ports | 18 ns on `ring_clk` | met | run 61 (`2c43bd7`) |
| Ring accesses around resets | guaviare-tmu Interface, sections 7.2, 7.3 and 8 | proved with 6 to 14 core edges in a ring cycle (33 of 33 proofs as expected on the mended ring node); 22,140 and 14,000 cases of two resets of each domain, no violation | run 61 (`make reset-proofs` on `c6ce899`; `2c43bd7`: `make core-reset-twice`, `make ring-reset-twice`) |
| Edges of commits, takes and snapshots | guaviare-tmu Interface, sections 1, 2, 6 and 8 | every edge checked at one, four and five lanes | run 62 (`make interface-edges`, `99e6489`) |
| Scan shift | 25 MHz, quarter period each way | met, shift simulation of all 16 chains passes | run 61 (`2c43bd7`; slack, `make scan-shift`) |
| Outline | 1.6:1 from 56% starting utilization | die 2,463.36 x 1,553.58 um, core 1.597:1 at 55.9% | run 61 (`2c43bd7`; goals), floorplan check |
| Signal layers | Metal1 to Metal5 | none above Metal5 | run 61 (`2c43bd7`; routing), floorplan check |
| Static IR drop | 3% per rail, at slow | 0.24% (2.63 mV, VDD) and 0.24% (2.61 mV, VSS) of the slow 1.08 V; at fast 0.23% and 0.23% of 1.32 V | run 61 (`2c43bd7`; ir, `make power-fast`) |
| DC current density | 60% of the technology LEF's limits, with the glitch factor | 37.8% at slow (VSS) and 44.0% at fast (VDD), net current of a Metal1 rail, with the factor 2.17 | run 61 (`2c43bd7`; `make current-density`) |
| Glitch share | measured on the layout | lanes toggle 2.172 times as often with routed delays | run 63 (`runs/63_power_mended_layout.rst`, `58d2f1c`) on run 61's layout |
| Throughput, 512 lags over 512 samples | overhead <= 1,024 cycles | 8,371 cycles, overhead 179; 178 to 180 over six sets at one, four and five lanes | run 61 (`2c43bd7`; bench, goals); run 62 (`99e6489`) |
| Size | about 105,000 cells | 101,672 synthesized, 119,287 placed | run 61 (`2c43bd7`) |
| Spare cells | 1 to 2% of the placed cells, fixed mix, regular and denser pitch | 141 groups of 16, 2,256 cells (1.89%) | floorplan check in run 61 (`2c43bd7`); run 27 (`runs/27_spare_cells.rst`, commit `7a4c09c`) |
| Metal-only fix | a change made on spares alone, base layers frozen | 3 changes on 28 spares, 59 nets, 0 base cells changed, whole sign-off of the variant passes | run 64 (`runs/64_eco_signoff_mended_ring.rst`, `54be89a`) on run 61's layout |
| Routing | no violation | 0 router, 0 DRC deck, LVS clean | run 61 (`2c43bd7`) |
| Global route overflow | zero (flow target) | 4 tracks, open (`signoff/pending`) | run 61 (`2c43bd7`) flow |
| Scan | 15 chains on `clk`, 1 on `ring_clk` | 15 chains of 605 or 606 flops and 1 of 247, spares on no chain, shift simulation passes | run 61 (`2c43bd7`; `make scan-shift`), floorplan check |
| Hand-off views | match the block | LEF, `func` and `shift` models at both corners and constraints checked; models at most 16 ps optimistic | run 61 (`2c43bd7`; `make check-views`, rebuilt) |
| Chip route over the abstract | not specified | 349 pin nets and 8 feed-throughs over the block routed with 0 violations, all 130 straps joined from TopMetal2, 0 antenna violations (worst input at 99.8% of the limit) | `make chip-trial`, run 61 (`2c43bd7`) |
| Power on the workload, zero delay | not specified | 89.9 mW at slow, 132.7 mW at fast | run 61 (`2c43bd7`; power, `make power-fast`) |
| Power on the workload with routed delays | not specified | 150.8 mW at typical, 125.9 mW at slow (release 1.3: 182.1 and 152.0 mW), 184.9 mW at fast; 8.14 uJ per search at typical | run 63 (`58d2f1c`), against run 53 (`6caa6b8`); fast: run 68 (`6a35748`) |
| Idle power | not specified | 3.07 mW at typical, 2.61 mW at slow (release 1.3: 19.60 and 15.90 mW), 3.68 mW at fast | run 63 (`58d2f1c`), against run 53 (`6caa6b8`); fast: run 68 (`6a35748`) |

## Status

Release 1.4 recovers power on release 1.3's outline, pins, supply grid and
spare cells, and mends the ring node so that the byte due at the edge after
a ring reset is first sampled still leaves, as the guaviare-tmu Interface,
section 7.2, gives (releases 1.0 to 1.3 dropped it). On the workload with
routed delays the block draws 150.8 mW at typical against release 1.3's
182.1 mW (-17.2%), and 3.07 mW in idle against 19.60 mW (-84.3%), by the
same scripts (runs 53 and 63). The whole sign-off of the layout that wrote
the figures above (run 61) ended with the line below, and every script
after it passed.

    SIGNOFF PASS tmu: 30 passed; not applicable: frozen, levels, faults, record

Release 1.4 is commit `fd77af7` (tag `release-1.4`). Its release run from a
fresh clone, under the release bars with which nothing may stand open (run
65), rebuilt the same final DEF, held the committed views and recorded
figures to it, and ended with the line below, every script passing. CI's
entry passed on fresh clones of `46d09d1` (35.9 minutes), of `d41087b`,
after the SRAM count's fix of run 66 (33.6 minutes), of `bbc14a5`,
after the edge bench's shared commit task (32.6 minutes), and of `d979320`,
after the fast corner's power measurement of run 68 (32.7 minutes), each
`13 passed, 0 failed` with an empty home folder.

    SIGNOFF PASS tmu: 31 passed; not applicable: frozen, levels, faults

The guaviare-tmu Release Notes (`doc/release.rst`) describe every release
and the runs after it. Open in release 1.4 (section 1.4 there):

- The final global route leaves 4 tracks of overflow beside `u_cap_bank3`
  (`signoff/pending`), against the flow's target of zero; the detailed
  router routes it with no violation.
- Hold at fast is +0.117 ns, 2 ps less than release 1.3's, on a scan link
  between registers behind different clock gates (run 61).
- The lag banks' address pins toggle while disabled (578 and 449 times on
  the workload, run 66), where their wrapper switches between the write
  and read addresses, against the address hold of the Specification,
  section 14.5. The capture banks' toggles that runs 58 and 63 reported
  were a counting fault of the project's script (run 66).
- The mutant check leaves four survivors within its bars (8, 15, 21 and
  112 of run 61's draw). Mutants 15 and 21 are proved to change no output,
  mutant 8 changes only frames that the Interface leaves free (run 47, as
  mutant 7), and mutant 112, which starts each search one cycle late, is
  caught by `make interface-edges` (run 62) but not by the locked testbench.
- The lanes' glitch was not worked on (factor 2.172, run 63).
- The release run leaves out the kit's extra DRC rules, and the GDS holds
  no fill, which the chip adds.
- A flip-flop that a metal-only fix takes from the spares is not scan tested.
- The chip route trial judges no timing or DRC across the boundary (run 35).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes, release notes |
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model that the testbench calls |
| `tb/` | the self-checking top-level testbench |
| `tests/cases/` | benches of the scan shift, four-state, idle power and Interface edge checks |
| `tests/eco/` | the metal-only dry run: patches of the RTL, model and bench, its gates on the spare cells |
| `tests/chip/` | the chip route trial over the committed abstract |
| `tests/cts/` | the clock tree trace with spare cells taken away or changed |
| `tests/formal/` | formal proofs of what surviving mutants change, of ring accesses around resets, and of a planted crossing fault |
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
reset and calibration benches, the Interface edge bench, the flow at full size through detailed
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
| `make power` | workload and idle power, energy per search, gating and SRAM tables (`mk/power.mk`) |
| `make power-timed-fast` | the same workload and idle power at the fast corner, with and without its routed delays (`mk/power.mk`) |
| `make interface-edges` | the Interface's edges of commits, takes and snapshots, and the search overhead |
