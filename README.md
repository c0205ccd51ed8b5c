# tofana-htf

tofana-htf is the Hough-transform track finder of a hadron-collider
track-trigger ASIC. One block serves one detector sector: it takes an event
of up to 256 stubs on a 64-bit link, fills a 32-column curvature-by-angle
array, flags cells with hits on five of eight layers, refits each candidate
and sends the tracks on a 64-bit link, one event every 640 core cycles or
less. It is hardened in ASAP7 at 1.475 GHz as a top level, `htf_top`, with
eight copies of one hardened tile, `htf_tile`, and eleven SRAM macros.

![the routed top](runs/htf_top.png)

The routed tile is in `runs/htf_tile.png`.

Release 1.0 is built from commit `8617aaf`: `make signoff
SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder
rebuilt both levels to GDS, passed every own check and gave `SIGNOFF PASS`
under sign-off's release bars at both levels (run release-1 in
`runs/README.rst`, 85 minutes). The figures below are those of that run,
which equal those of the recorded runs.

Both levels are signed off on their reshaped layouts: the whole sign-off
run of each gives `SIGNOFF PASS` (`SIGNOFF PASS htf_tile` in run
tile-signoff-7, `SIGNOFF PASS htf_top` in run top-signoff-6, on the
layouts of runs tile-flow-7 and top-flow-20, which the flow of commit
`e3c132c` rebuilds byte for byte). Every own check passes on both levels,
and `signoff/pending` is empty. The RTL is frozen at `e92ce42`. The top is
378.0 x 192.24 um, 1.97 times as wide as it is tall, with tiles of
60.912 x 90.72 um. Four top mutants and one tile mutant survive; the bounds
that make them unreachable are asserted in every testbench run and in the
own bounds check, and none was reached (`runs/README.rst`, mutants-3). See
"Open items" below for what remains.

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
tile's figures come from run tile-signoff-7, the top's from run
top-signoff-6, and the own checks from the layouts that those runs judged
(tile-flow-7 and top-flow-20), all from the flow of commit `e3c132c`.

| target | limit | `htf_tile` | `htf_top` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | release-1 (tile-signoff-7, top-signoff-6) |
| core clock setup, SS 0.63 V 100 C, 5% OCV | 678 ps, slack >= 0 | +22.7 ps | +30.0 ps | tile-signoff-7, top-signoff-6 |
| hold at FF | slack >= 0 | +8.4 ps | +10.4 ps | tile-signoff-7, top-signoff-6 |
| event interval, 256-stub events | 640 cycles | 533 | 533 | testbench `+test=workload`, in both runs |
| core clock insertion to any flop, flat over both levels | 646 ps | 242.0 ps SS (tile alone) | 557.9 ps SS, 334.6 ps FF | own clock check, top-flow-20 |
| skew across the hierarchy, flat, with derates | 120 ps | 48.0 ps SS (tile alone) | 92.8 ps SS, 56.9 ps FF | own clock check, top-flow-20 |
| setup and hold, flat over both levels with their parasitics | slack >= 0 | - | setup +15.0 ps SS, hold +8.4 ps FF | own clock check, top-flow-20 |
| port registers about the mean clock arrival | within 5% of the period | 5.5 ps | 8.0 ps | tile-signoff-7, top-signoff-6 |
| clock pin slew at TT | 60 ps | 30.3 ps | 36.6 ps | tile-signoff-7, top-signoff-6 |
| SLVT share of cells | 25% | 3.3% | 7.1% | own check |
| utilization at start | tile 68%, top 62% | 67.6% floorplan, 72.9% routed | regions 56.3% west, 58.2% east placed; 60.5% and 62.6% final | own floorplan check |
| outline | about 2 to 1 (read as 1.8 to 2.2) | 60.912 x 90.72 um | 378.0 x 192.24 um, 1.97 | own floorplan check, top-flow-20 |
| die area (goal at RTL freeze) | tile 5,600 um2, top 73,400 um2 | 5,526 um2 | 72,667 um2 | tile-signoff-7, top-signoff-6 |
| channels between tiles | 10 um | - | 4.32 um vertical, 6.48 um centre | top-flow-20 |
| static IR drop | tile 1%, top 2% | 0.60% | 1.47% VDD, 1.63% VSS (70 bumps) | tile-signoff-7, top-signoff-6 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5 | M1-M7, 0 router and 0 DRC violations | both runs |
| worst cell-update path | slack >= 0 | +21.3 ps, 12 cells: 11 RVT, 1 LVT | - | own cell-update check, handoff-2 |
| cells | planned 34,000 a tile, 33,000 own at the top | 18,726 | 56,552 synthesized | both runs |
| power (workload, TT) | - | 7.87 mW | 192.3 mW with tiles and SRAMs | both runs |
| scan | chains flushed | 4 chains | 38 chains through the tiles | own scan check |
| final netlist against the RTL | equivalent | EQUIVALENT | EQUIVALENT | sign-off's equiv check and the own proof (`tools/logs/`) |

The SRAM macros have a typical Liberty view only, so every top figure that
rests on them is an estimate. The channels are narrower than the 10 um of
the plan: see `doc/floorplan.rst`. Per-tile clock and cell-update reports
and the comparison of the tile's views with flat timing are in
`doc/handoff_reports.rst` (run handoff-2).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `sim/` | simulation models of the SRAM macros and the clock gate |
| `constraints/` | SDC of each level and mode |
| `flow/` | layout flow: shared steps and each level's floorplan, grid, clock and ECO files |
| `scripts/` | scan flop swap and chain stitch, and the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the list of open items |
| `doc/` | specification, interface, floorplan, clocking, power, integration notes and design review |
| `runs/` | run table and records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, OpenROAD and KLayout for pictures and the
GDS merge, Verilator, and the installed `signoff` command, which is the
project's sign-off.

```
make DESIGN=htf_tile          # tile from RTL to GDS, views and picture
make DESIGN=htf_top           # top, after the tile
make ci                       # the test command: what CI runs
make signoff                  # clean rebuild of both levels and the whole sign-off
```

`make ci` runs sign-off's function checks (lock, design, testbench,
coverage and mutants) on the RTL of both levels, the flow of both levels at
full size to GDS and their views, sign-off's early check on each placed
level and its layout checks on each routed level, the project's own checks
(each first on a bad input, then on both levels) and the equivalence proof
of each level's final netlist. `.ci/run` installs what it needs and calls
it. A failing own check passes CI only while `signoff/pending` lists it
under the key `CHECK-LEVEL`; it is still run and printed.

The steps of `make ci` run side by side, at most `CI_JOBS` (8) at once, and
each starts as soon as the files that it reads are built:

| step | starts after | threads |
|---|---|---|
| function checks of each level | nothing | 4 each (`FUNCTION_CORES`) |
| tile placement, then the rest of the tile's flow | nothing | 8 (`NUM_CORES`) |
| own checks on their bad inputs, reset of the top RTL | nothing | 4, 1 |
| top placement, then the rest of the top's flow | the tile's flow | 8 |
| hand-off views and constraints, then their check on bad inputs | the level's flow | 4 sessions of 2 (`HANDOFF_JOBS`) |
| early check | the level's placement | 4 (`EARLY_CORES`) |
| layout checks, and beside them the constraint checks | the level's flow, and the top's function checks for the top's layout checks | 4 each (`LAYOUT_CORES`) |
| equivalence proof | the level's flow | 8 |
| floorplan, threshold and clock checks | the level's flow, and the tile's for the top's clock check | 4, 1, 4 (`CHECK_CORES`) |
| scan check | the level's flow, and the tile's scan check for the top's | 4 |
| bump check | the top's flow | 1 |

Each step writes its output to `build/ci/logs/STEP.log` and prints one line
with its wall time and the resident size of its largest process. A failed
step also prints the end of its log, and CI fails once every step that
could still run has ended. `make -j N ci-steps` runs the same steps with
another limit. The top's layout checks wait for the top's function checks
because both need much memory; `TOP_LAYOUT_AFTER=` (empty) lifts that
order.

The whole sign-off of both levels is `make signoff`, which CI does not run.
It rebuilds both levels from an empty build folder. The tile's whole run
starts when the tile's flow ends, beside the top's flow and the tile's own
checks. The top's whole run waits for the tile's, whose verdict its
`levels` check reads from `build/signoff/htf_tile`, and for the top's own
checks, so that it runs alone. Each whole run takes `SIGNOFF_CORES` (8)
cores, and the logs of the steps go to `build/ci/signoff-logs`. The
measured times and memory of the steps are in `runs/README.rst` under
ci-schedule-1.

## Open items

`signoff/pending` is empty: no check of sign-off or of the project fails.

Known weaknesses:

- Four top mutants (9, 18, 22, 105) and one tile mutant (27) survive. The
  bounds that they rest on are asserted in every testbench run and on the
  design's own signals in the own bounds check, and were never broken;
  they are not proved. 9 and 22 invert a gated clock, which only
  sign-off's slack check would see as half-cycle paths in a layout of them;
  none was built.
- The SRAM views are typical only; the tile's columns are placed as
  blocks, not as strips.
- The router's repair against crosstalk is turned off (`tools/layout.tcl`),
  because no limit asks for it and sign-off does not time crosstalk; the
  block has no crosstalk analysis.
- Hold buffers are now the largest share of the top's growth after
  placement (340 um2 in the east region, 4,441 buffers, most of them on
  scan paths); a 5 ps hold margin in place of 10 ps saved 87 um2 there and
  cost 6 ps of setup (run top-flow-21), so the margin stays.
- The tile's views read the top's worst setup at SS 11.0 ps above flat
  timing, whose worst path lies inside a tile (run handoff-2).
- The router and OpenSTA read an output delay with a reference pin from
  different clock arrivals (`tools/README.rst`), so the flow's and the
  hand-off check's output slacks differ.
- The flat clock check takes the memories' clock pins among the registers
  whose mean the port budgets count from, where the layout's database
  leaves them out, because it links the design from Liberty alone.
- CI takes 53 minutes (run ci-rebuild-3, beside another run), not the
  30 that it aims at: after the top's flow (12 minutes) sign-off's
  constraint checks of the top are one single-core trace of each mode,
  about 33 minutes alone (ci-rebuild-2, with every step in series, took 81).
