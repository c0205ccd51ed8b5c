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

Release 1.3 times crosstalk on both levels at both grades and repairs
against it, on the outline, budgets and function of release 1.2. It is
built from commit `6067c3b`: `make signoff SIGNOFF_FLAGS=--release` in a
fresh clone with an empty build folder, on that one commit, rebuilt both
levels to GDS, ran every own check and both crosstalk checks, and gave
`SIGNOFF PASS` under sign-off's release bars for both levels at both
grades (run release-4 in `runs/README.rst`, 97 minutes).
The tile meets crosstalk by the router's own terms and at the coupling
bound at both grades; the top meets the bound at 678 ps and misses it by
5.0 ps at 625 ps on one path, and the router's terms for the top lie
beyond the bound (see "Open items"). Sign-off does not time crosstalk.
Release 1.2 stays buildable from commit `bd3cc95`, release 1.1 from
`fd934a0` and release 1.0 from `8617aaf`.

The layouts are those of runs tile-flow-21 and top-flow-39. The SRAM views
are typical only, so every top figure that rests on them is an estimate.

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
sign-off figures come from the whole runs of the tile (tile-signoff-11 at
678 ps, -12 at 625 ps) and the top's record runs (top-record-3), all on the
layouts of tile-flow-21 and top-flow-39, and the verdicts from release-4.

| target | limit | `htf_tile` 678 ps | `htf_tile` 625 ps | `htf_top` 678 ps | `htf_top` 625 ps | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars | release-4 |
| setup at SS, 5% OCV | >= 0; +15 ps at 678 ps | +79.2 ps | +26.2 ps | +58.5 ps | +5.5 ps | record runs |
| hold at FF | > 0 | +12.5 ps | +12.5 ps | +11.8 ps | +11.8 ps | record runs |
| setup, flat over both levels, SS | >= 0; +15 ps at 678 ps | - | - | +59.3 ps | +6.3 ps | own clock check |
| hold, flat over both levels | > 0 | - | - | +29.7 ps SS, +7.6 ps FF | same | own clock check |
| setup at SS, router's coupling terms | >= 0, alone and flat | +23.2 ps | +11.5 ps | -168.2 ps (-129.4 flat), listed | -244.4 ps (-210.6 flat), listed | `make crosstalk` |
| hold at FF, router's coupling terms | > 0, alone and flat | +12.1 ps | +12.1 ps | -35.3 ps, listed | -35.3 ps, listed | `make crosstalk` |
| setup at SS, coupling bound | >= 0, alone and flat | +75.8 ps | +22.8 ps | +48.0 ps (+46.6 flat) | -5.0 ps (-6.4 flat), listed | `make coupling-bound` |
| hold at FF, coupling bound | > 0, alone and flat | +12.8 ps | +12.8 ps | +10.3 ps (+6.0 flat) | same | `make coupling-bound` |
| clock insertion, flat, SS | 600 ps | - | - | 527.0 ps (345.9 ps FF) | same | own clock check |
| clock skew, flat, with derates, SS | 105 ps | - | - | 91.7 ps (65.9 ps FF) | same | own clock check |
| power at the workload, TT | tile 6.7 mW, top 175 mW at 678 ps | 5.84 mW | 6.31 mW | 171.0 mW | 183.6 mW | record runs |
| hold buffers on SRAM inputs | 2,069 | - | - | 1,449 of 4,325 | same | `scripts/hold_table.tcl` |
| event interval, 256-stub events | 640 cycles | 533 | 533 | 533 | 533 | testbench `+test=workload` |
| SLVT share of cells | 25% | 6.5% | same | 7.1% | same | own check |
| leakage at TT | - | 41.9 uW | same | 159.4 uW | same | `scripts/vt_table.py` |
| utilization | tile 68% at start; top 62% +- 2 after placement | 70% set, 73.5% routed | same | regions 61.7% and 61.9% placed, 65.6% and 65.4% final | same | own floorplan check |
| die area | tile 5,600 um2; top 71,670 um2 | 5,526 um2 (60.912 x 90.72 um) | same | 71,338 um2 (371.088 x 192.24 um, 1.93) | same | floorplan check |
| static IR drop | tile 1%, top 2% | 0.62% | 0.67% | 1.55% | 1.67% | tile-signoff-11, -12, release-4 |
| port registers about the mean arrival | 5% of the period | 5.5 ps | 5.5 ps | 9.6 ps | 9.6 ps | tile-signoff-11, release-4 |
| clock pin slew at TT | 60 ps | 24.5 ps | same | 31.6 ps | same | tile-signoff-11, release-4 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5, DRC clean | same | M1-M7, DRC clean | same | release-4 |
| final netlist against the RTL | equivalent | EQUIVALENT | same | EQUIVALENT | same | own proof (`tools/logs/`) and sign-off |

The power of the top counts each tile copy at the power of the tile's run
of the same grade, the SRAMs' typical Liberty views and 1.5 mW for each
SRAM on top (`doc/power.rst`). The flat figures are those of `make -f
Makefile -f checks.mk DESIGN=htf_top check-clock` on top-flow-39 with
tile-flow-21. The crosstalk figures are in `doc/specification.rst`
(Crosstalk), with those of release 1.2, and the hand-off reports of run
handoff-6 in `doc/handoff_reports.rst`.

## What changed from release 1.2

- Crosstalk is timed on each final layout at both grades in two ways:
  with the router's own coupling terms (`make DESIGN=LEVEL crosstalk`) and
  at the coupling bound in the open timer (`make DESIGN=LEVEL
  coupling-bound`), with every coupling grounded at twice its value for
  setup and none for hold. Both are own checks that `make signoff` and CI
  run on both levels, and both were seen to fail on the layouts of release
  1.2 (`doc/specification.rst`, Crosstalk).
- The failing paths of release 1.2 were tabled by net class, the M6
  tracks over the tiles counted and the router's figures compared with the
  bound (`runs/README.rst`, crosstalk-3, tracks-1 and bound-1). The loss
  sits on weak scan flops driving long hops, not on crowded M6, and the
  router's terms take more than the bound on every end compared, by the
  median about twice as much at the top and five times in the tile.
- The ECO repairs against crosstalk: the top's setup with every coupling
  doubled, the tile's setup and hold with the router's terms. Repair may
  size the scan flops, and the scan chains start at their end nearer the
  `scan_in` port, which moves the top's fabric chain head from a 338 um
  hop to the port's neighbourhood.
- The flavour ECO picks cells by slack gained for leakage paid, and steps
  cells with slack to spare back to a slower flavour after routing. The
  top's SLVT share fell from 20.8% to 7.1% and its leakage at TT from
  285.9 to 159.4 uW (`doc/specification.rst`, Threshold flavours).
- A bound checker of the track link's rate catches the read-threshold
  mutant of the track output stage (`runs/README.rst`, track-rate-1).
- The top's gate copies are proved in two paired proofs, because repair
  had rebuilt the enables of two copies apart from their gates
  (`tools/README.rst`, Equivalence).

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
| own checks on their bad inputs, reset of the top RTL, mutant proofs | nothing | 4, 1, 1 |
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
does not judge. Both are run in CI and in `make signoff` as listed steps.

- With the router's coupling terms on (`make DESIGN=htf_top crosstalk`),
  the top's setup at SS is -168.2 ps at 678 ps and -244.4 ps at 625 ps
  (-129.4 and -210.6 ps flat), and its hold at FF -35.3 ps on a scan
  input. At the coupling bound of the open timer the same layout reads
  +48.0 ps and -5.0 ps setup and +10.3 ps hold. The router's terms took
  more than the bound on every end compared in release 1.2, by the median
  about twice as much (run bound-1), so its figures lie beyond the bound
  and the router's estimate is taken to be at fault. Nothing else here
  cross-checks the terms.
- At the coupling bound the top misses setup at 625 ps by 5.0 ps (6.4 ps
  flat) on one path, from `stub_valid` to the feeder's ready register,
  whose clock arrives 64 ps before the mean arrival that the stub link's
  input budget counts from. Five runs aimed at the router's terms first,
  and were not timed at the bound; a run that placed the register at the
  pins missed that path already without coupling (-2.1 ps), because the
  clock arrives as early there (`runs/README.rst`, crosstalk closure).
  678 ps meets the bound with +48.0 ps, and 625 ps is signed off without
  crosstalk.

The tile meets both crosstalk checks at both grades.

Known weaknesses:

- The 625 ps grade is met with little to spare at the top: +5.5 ps at SS
  in sign-off and +6.3 ps flat, against +16.1 and +4.0 ps in release 1.2.
- The tile's ECO repairs against the router's terms and the top's against
  the bound, so the two levels close crosstalk by different models.
- The bound takes no hold term at the register and no timing windows, and
  a factor of 2 is no strict bound for a victim slower than its
  neighbours.
- The port budgets stay in picoseconds at 625 ps, so the tile keeps 285 ps
  of the period inside at its spine inputs and the top's side of a tile
  port is timed through the tile's views alone.
- Three top mutants (17, 19, 22) and three tile mutants (2, 28, 106)
  survive the sign-off draw, as in release 1.1 (`runs/README.rst`,
  mutants-4). The track rate bound that catches the hand-made
  read-threshold mutant runs in the simulator of the own checks, not in
  sign-off's bench.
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
  single-core trace of each mode. Release 1.3 adds the crosstalk checks of
  both levels, of which the top's bound takes about 13 minutes.
