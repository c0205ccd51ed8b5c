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

Release 1.1 lowers the power at the workload and brings the top's regions
to their 62% start, with the function of release 1.0. It is built from
commit `fd934a0`: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
with an empty build folder rebuilt both levels to GDS, passed every own
check and gave `SIGNOFF PASS` under sign-off's release bars at both levels
(run release-2 in `runs/README.rst`, 108 minutes). The clone was taken at
`aeba445` and moved to `fd934a0`, which adds only the top's recorded figures
and documents, before the top's whole run compared them. The tile draws 5.72 mW (7.87 mW in
release 1.0) and the top 170.2 mW (192.3 mW), on a die of
372.816 x 192.24 um (71,670 um2, 72,667 um2 before), with clock gates on the
tile's cell array and on the top's data registers. Release 1.0 stays
buildable from commit `8617aaf`.

Both levels are signed off on the layouts of runs tile-flow-12 and
top-flow-27 (`SIGNOFF PASS htf_tile` in run tile-signoff-8, `SIGNOFF PASS htf_top`
in run top-signoff-8). Every own check passes on both levels. One target
of the release is missed: flat over both levels, the own clock check reads
+4.8 ps of setup at SS on the track link's output, against the release's
floor of +15 ps (see "Open items"). The SRAM views are typical only, so
every top figure that rests on them is an estimate.

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
tile's figures come from run tile-signoff-8, the top's from run
top-signoff-8, and the own checks from the layouts that those runs judged
(tile-flow-12 and top-flow-27).

| target | limit | `htf_tile` | `htf_top` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | release-2 (tile-signoff-8, top-signoff-8) |
| power at the workload, TT (release 1.1) | tile 6.7 mW, top 175 mW | 5.72 mW | 170.2 mW with tiles and SRAMs | tile-signoff-8, top-signoff-8 |
| core clock setup, SS 0.63 V 100 C, 5% OCV | slack >= 0; release 1.1: +15 ps | +29.4 ps | +16.0 ps | tile-signoff-8, top-signoff-8 |
| hold at FF | slack >= 0 | +12.8 ps | +10.8 ps | tile-signoff-8, top-signoff-8 |
| event interval, 256-stub events | 640 cycles | 533 | 533 | testbench `+test=workload`, in both runs |
| core clock insertion to any flop, flat over both levels | 646 ps | 258.6 ps SS (tile alone) | 612.5 ps SS, 365.6 ps FF | own clock check |
| skew across the hierarchy, flat, with derates | 120 ps | 49.7 ps SS (tile alone) | 112.1 ps SS, 67.2 ps FF | own clock check |
| setup and hold, flat over both levels with their parasitics | slack >= 0; release 1.1: setup +15 ps | - | setup +4.8 ps SS (missed), hold +11.1 ps FF | own clock check, top-flow-27 |
| port registers about the mean clock arrival | within 5% of the period | 6.0 ps | 15.4 ps | tile-signoff-8, top-signoff-8 |
| clock pin slew at TT | 60 ps | 35.0 ps | 34.6 ps | tile-signoff-8, top-signoff-8 |
| SLVT share of cells | 25% | 3.4% | 9.6% | own check |
| utilization at start | tile 68%, top 62% (release 1.1: 62% +- 2 after placement) | 67.7% floorplan, 72.6% routed | regions 61.6% west, 61.6% east placed; 68.1% and 66.2% final | own floorplan check |
| outline | about 2 to 1 (read as 1.8 to 2.2) | 61.344 x 90.72 um | 372.816 x 192.24 um, 1.94 | own floorplan check |
| die area (goal at RTL freeze) | tile 5,600 um2, top 73,400 um2; release 1.1: top under 72,667 um2 | 5,565 um2 | 71,670 um2 | tile-signoff-8, top-signoff-8 |
| channels between tiles | 10 um | - | 4.34 um vertical, 6.46 um centre | own floorplan check |
| static IR drop | tile 1%, top 2% | 0.67% | 1.48% VDD, 1.67% VSS (70 bumps) | tile-signoff-8, top-signoff-8 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5 | M1-M7, 0 router and 0 DRC violations | both runs |
| worst cell-update path | slack >= 0 | +21.2 ps, 12 cells: 10 RVT, 2 LVT | - | own cell-update check |
| cells | planned 34,000 a tile, 33,000 own at the top | 18,904 | 55,913 synthesized | both runs |
| hold buffers | - | 264 | 6,574 (7,297 in release 1.0), 481 on scan inputs (4,164) | `scripts/hold_table.tcl` |
| scan | chains flushed | 4 chains | 38 chains through the tiles | own scan check |
| final netlist against the RTL | equivalent | EQUIVALENT | EQUIVALENT | sign-off's equiv check and the own proof (`tools/logs/`) |

The power of the top counts each tile copy at the 5.72 mW of the tile's
own run, the SRAMs' typical Liberty views and 1.5 mW for each SRAM on top
(`doc/power.rst`, Power at the workload; by unit in
`doc/power_report.rst`). The channels are narrower than the 10 um of the
plan: see `doc/floorplan.rst`. Per-tile clock and cell-update reports, the
tile's timing within the top and the comparison of the tile's views with
flat timing are in `doc/handoff_reports.rst` (run handoff-4).

## What changed from release 1.0

- The tile's cell array has a clock gate for each group of four bins,
  which opens on a clear or a select of one of its bins, and each column's
  select and layer registers load only on an update (`doc/units.rst`,
  Tile clock gates). The tile takes 300 ps of the period at `rst_n`, and
  the top 378 ps.
- The top's data registers that load only with a valid bit or an enable
  sit behind 93 new clock gates (`doc/units.rst`, Top clock gates).
- The top's regions are sized for 62% after placement, and the floorplan
  check holds them to 60 to 64% placed and under 69% final.
- Each scan chain is ordered by clock leaf once the tree is built, which
  took the hold buffers on scan inputs from 4,164 to 481.
- Both levels repair setup to a margin of 15 ps.
- `make power-report` tables the power of both levels by unit and group.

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
make reports                  # hand-off reports of both levels into doc/handoff_reports.rst
make power-report             # power by unit into doc/power_report.rst, after make signoff
```

`make DESIGN=htf_top run SCRIPT=scripts/hold_table.tcl` tables the hold
buffers of a level's final database by the class of endpoint they lead to.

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

`signoff/pending` lists one item of the project's own, which sign-off does
not judge:

- Flat over both levels the top's setup at SS is +4.8 ps (own clock check,
  run top-flow-27), on `queue_head` into `track_data[25]`, against the
  release's floor of +15 ps; every path meets its constraint. The own check
  times the output with the router's reading of the reference pin, which
  takes the pin's early clock arrival for setup (`tools/README.rst`), and
  counts the port budgets from the mean arrival of both levels' registers.
  A setup margin of 15 ps at every repair took sign-off's slack from +8.5
  to +17.5 ps and the flat slack to +11.2 ps (top-flow-25), and 20 ps in
  the round on the routed block (top-flow-26) left the output at +10.9 ps
  and cost 4.7 ps of flat hold. The layout rebuilt with the chain-order
  fix reads +4.8 ps on the track output (top-flow-27). Two attempts were
  made, not three.

Known weaknesses:

- Three top mutants (17, 19, 22) and three tile mutants (2, 28, 106)
  survive (`runs/README.rst`, mutants-4). 2, 17 and 106 change only when a
  clock gate opens and no output reads what they change; 19, 22 and 28 are
  release 1.0's survivors, whose bounds are asserted in every testbench
  run and in the own bounds check. None is proved.
- The top's hold buffers on SRAM inputs rose from 2,069 to 4,533, which
  takes most of what the chain order saved on scan inputs; their cause was
  not found.
- The top keeps the hit stores' candidate tables behind one gate a half;
  a gate for each entry saved 2.2 mW more in a trial build but took the
  flat setup to +4.7 ps and the flow's to -0.1 ps, and was not taken.
- Every tile copy counts in the top's power with the activity of copy 0,
  which the tile's run measures; copies 4 and 7 were measured at
  5.73 mW and 5.75 mW with the same check.
- The SRAM views are typical only; the tile's columns are placed as
  blocks, not as strips.
- The router's repair against crosstalk is turned off (`tools/layout.tcl`),
  because no limit asks for it and sign-off does not time crosstalk; the
  block has no crosstalk analysis.
- The router and OpenSTA read an output delay with a reference pin from
  different clock arrivals (`tools/README.rst`), so the flow's, the flat
  check's and the hand-off check's output slacks differ.
- The flat clock check takes the memories' clock pins among the registers
  whose mean the port budgets count from, where the layout's database
  leaves them out, because it links the design from Liberty alone.
- CI takes about 53 minutes (run ci-rebuild-3), not the 30 that it aims
  at, because sign-off's constraint checks of the top are one single-core
  trace of each mode.
