# tofana-htf

tofana-htf is the Hough-transform track finder of a hadron-collider
track-trigger ASIC. One block serves one detector sector: it takes an event
of up to 256 stubs on a 64-bit link, fills a 32-column curvature-by-angle
array, flags cells with hits on five of eight layers, refits each candidate
and sends the tracks on a 64-bit link, one event every 640 core cycles or
less. It is hardened in ASAP7 as a top level, `htf_top`, with eight copies
of one hardened tile, `htf_tile`, and eleven SRAM macros. One layout of
each level is signed off at two speed grades: 1.475 GHz (678 ps) and
1.6 GHz (625 ps).

![the routed top](runs/htf_top.png)

The routed tile is in `runs/htf_tile.png`.

Release 1.2 adds the 1.6 GHz grade on the same layouts, with the clock
margins of release 1.0 restored. It is built from commit `bd3cc95`: `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder, on that one commit, rebuilt both levels to GDS, passed every own check and gave `SIGNOFF PASS` under sign-off's release bars for both levels at both grades (run release-3 in `runs/README.rst`, 100 minutes). The tile draws 5.78 mW and the top 170.5 mW at 678 ps (6.24 and 183.0 mW at 625 ps), on a die of 371.088 x 192.24 um (71,338 um2). Release 1.1 stays buildable
from commit `fd934a0`, and release 1.0 from commit `8617aaf`.

Both levels are signed off at both grades on the layouts of runs
tile-flow-17 and top-flow-32. Every own check passes on both levels at
both grades, among them flat timing over both levels. With the router's
crosstalk terms on, both levels miss setup at 625 ps and the top at 678 ps
(see "Open items"); sign-off does not time crosstalk. The SRAM views are
typical only, so every top figure that rests on them is an estimate.

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
sign-off figures come from the record runs of each level and grade on
tile-flow-17 and top-flow-32 (tile-record-GRADE, top-record-GRADE) and from
the whole runs of release-3, and the own checks from the same layouts.

| target | limit | `htf_tile` 678 ps | `htf_tile` 625 ps | `htf_top` 678 ps | `htf_top` 625 ps | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars | release-3 |
| setup at SS, 5% OCV | >= 0; release 1.2: +15 ps at 678 ps | +81.8 ps | +28.8 ps | +69.1 ps | +16.1 ps | record runs |
| hold at FF | > 0 | +12.4 ps | +12.4 ps | +8.4 ps | +8.4 ps | record runs |
| setup, flat over both levels, SS | >= 0; release 1.2: +15 ps at 678 ps | - | - | +57.0 ps | +4.0 ps | own clock check |
| hold, flat over both levels | > 0 | - | - | +25.9 ps SS, +10.2 ps FF | same | own clock check |
| clock insertion, flat, SS | 646 ps; release 1.2: 600 ps | - | - | 516.3 ps (331.8 ps FF) | same | own clock check |
| clock skew, flat, with derates, SS | 120 ps; release 1.2: 105 ps | - | - | 103.0 ps (64.6 ps FF) | same | own clock check |
| power at the workload, TT | release 1.1: tile 6.7 mW, top 175 mW at 678 ps | 5.78 mW | 6.24 mW | 170.5 mW | 183.0 mW | record runs |
| worst cell-update path, SS | >= 0 | +77.5 ps | +24.5 ps | - | - | own cell-update check |
| hold buffers on SRAM inputs | release 1.2: 2,069 | - | - | 1,635 of 3,295 | same | `scripts/hold_table.tcl` |
| event interval, 256-stub events | 640 cycles | 533 | 533 | 533 | 533 | testbench `+test=workload` |
| SLVT share of cells | 25% | 3.9% | same | 20.8% | same | own check |
| utilization | tile 68% at start; top 62% +- 2 after placement | 70% set, 73.7% routed | same | regions 61.8% and 61.7% placed, 65.7% and 65.5% final | same | own floorplan check |
| die area | tile 5,600 um2; top 73,400 um2, release 1.2: 71,670 um2 | 5,526 um2 (60.912 x 90.72 um) | same | 71,338 um2 (371.088 x 192.24 um, 1.93) | same | floorplan check |
| static IR drop | tile 1%, top 2% | 0.80% | 0.86% | 1.58% | 1.69% | release-3 |
| port registers about the mean arrival | 5% of the period | 7.2 ps | 7.2 ps | 13.0 ps | 13.0 ps | tile-signoff-9, -10, top-clocks-625 |
| clock pin slew at TT | 60 ps | 25.5 ps | same | 32.1 ps | same | tile-signoff-9, top-clocks-625 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5, DRC clean | same | M1-M7, DRC clean | same | release-3 |
| final netlist against the RTL | equivalent | EQUIVALENT | same | EQUIVALENT | same | own proof (`tools/logs/`) and sign-off |

The power of the top counts each tile copy at the power of the tile's run
of the same grade, the SRAMs' typical Liberty views and 1.5 mW for each
SRAM on top (`doc/power.rst`; by unit in `doc/power_report.rst`). The
flat figures are those of `make -f Makefile -f checks.mk DESIGN=htf_top
check-clock` on top-flow-32 with tile-flow-17, with the port budgets counted
from the mean arrival of both levels' registers. Per-tile clock and
cell-update reports, the tile's timing within the top and the comparison
of the tile's views with flat timing at both grades are in
`doc/handoff_reports.rst` (run handoff-5).

## What changed from release 1.1

- The functional constraints of both levels take the core period from
  `CORE_PERIOD` (678 ps unless given), and each level's sign-off
  configuration has a grade variable: `signoff run signoff/LEVEL.toml -D
  grade=625`. The flow closes at 625 ps. `make handoff` writes the
  functional SDC of each grade, and the own checks where the period enters
  run at both grades (`doc/specification.rst`, Speed grades).
- The track link's outputs come from registers beside the pins, loaded
  through a clock gate, so `track_ready` reaches no data bit. A word
  reaches the port one cycle later than before (`doc/interface.rst`).
- Every clock buffer of both levels and every clock gate of the top is
  SLVT. The flat latest insertion at SS fell from 612.5 to 516.3 ps and the
  skew from 112.1 to 103.0 ps (`doc/clocking.rst`, Budgets).
- Each SRAM whose launching registers sit mostly behind one clock gate is
  clocked from the net in front of that gate. Hold buffers on SRAM inputs
  fell from 4,533 to 1,635, and all the top's hold buffers from 6,574 to
  3,295 (`runs/README.rst`, hold-2).
- After routing, the cells of paths still under the setup margin, their
  launching registers too, move to a faster threshold flavour in place,
  before and after the last hold repair (`doc/specification.rst`,
  Threshold flavours).
- The tile's core starts at 70%, since synthesis for 625 ps gives 3% more
  area, and its layout constraints give `scan_en` eight cycles.
- `make DESIGN=LEVEL crosstalk` times a final layout with the router's
  coupling terms on and off, at both grades (`tools/README.rst`).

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
make signoff                  # clean rebuild of both levels and the whole sign-off at both grades
make reports                  # hand-off reports of both levels into doc/handoff_reports.rst
make power-report             # power by unit into doc/power_report.rst, after make signoff
make DESIGN=htf_top crosstalk # timing with the router's coupling terms on and off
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

The whole sign-off of both levels at both grades is `make signoff`, which
CI does not run. It rebuilds both levels from an empty build folder. The
tile's whole runs at 678 ps and 625 ps start when the tile's flow ends,
beside the top's flow and the tile's own checks. Each of the top's whole
runs waits for the tile's run of its grade, whose verdict its `levels`
check reads from `build/signoff/htf_tile-GRADE`, and for the top's own
checks; the top's two runs then go side by side. Each whole run takes
`SIGNOFF_CORES` (8) cores, and the logs of the steps go to
`build/ci/signoff-logs`. The measured times and memory of the steps are in
`runs/README.rst` under release-3.

## Open items

`signoff/pending` lists two items of the project's own, which sign-off
does not judge:

- With the router's coupling terms on (`make DESIGN=LEVEL crosstalk`), the
  tile's setup at SS is -22.5 ps at 625 ps and +33.4 ps at 678 ps, and the
  top's is -225.3 ps at 625 ps and -147.0 ps at 678 ps (-211.3 and
  -130.2 ps flat), on the spine's index bus from the west spine stage to
  the first centre stage; the top's hold at FF is -16.9 ps on a scan
  input. Off, every figure equals the plain timing above. The terms are
  the router's own estimate, which nothing else here cross-checks, and the
  router's repair against crosstalk stays off (`tools/layout.tcl`),
  because at one top it took about 9,600 buffers and overflowed
  (`runs/README.rst`, crosstalk-1 and crosstalk-2).

Known weaknesses:

- The 625 ps grade is met with little to spare: flat setup at SS is
  +4.0 ps, the flat skew 103.0 ps against the release's 105 ps, and the
  top's SLVT share 20.8% against 25%.
- The port budgets stay in picoseconds at 625 ps, so the tile keeps 285 ps
  of the period inside at its spine inputs and the top's side of a tile
  port is timed through the tile's views alone.
- Three top mutants (17, 19, 22) and three tile mutants (2, 28, 106)
  survive, as in release 1.1 (`runs/README.rst`, mutants-4). The draw
  reaches none of the track link's new output stage. Of twelve mutants of
  that stage made by hand, ten fail the locked testbench and one the own
  reset check; the twelfth, a read threshold of 2 instead of 3 in
  `htf_track_out`, only adds a bubble at full rate, and no check of the
  project catches it.
- The proof of the top's netlist against its copy with merged clock gates
  now runs in settled mode, with free registers, because paired register
  by register it ended without an answer on 29 gate copies; the cause was
  not found (`tools/README.rst`).
- The stub buffers and the track buffer keep their clock from the nearest
  ungated leaf, and the stub inputs carry five to seven hold buffers each,
  because an input's minimum delay counts from a reference pin that the
  timer gives no credit for the shared trunk.
- Every tile copy counts in the top's power with the activity of copy 0,
  which the tile's run measures.
- The SRAM views are typical only; the tile's columns are placed as
  blocks, not as strips.
- The router and OpenSTA read an output delay with a reference pin from
  different clock arrivals (`tools/README.rst`), so the flow's, the flat
  check's and the hand-off check's output slacks differ.
- The flat clock check takes the memories' clock pins among the registers
  whose mean the port budgets count from, where the layout's database
  leaves them out, because it links the design from Liberty alone.
- CI took about 53 minutes in release 1.1 (run ci-rebuild-3), not the 30
  that it aims at, because sign-off's constraint checks of the top are one
  single-core trace of each mode; release 1.2 adds a slack check of each
  level at 625 ps beside them.
