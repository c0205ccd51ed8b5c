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

Both levels are signed off: the whole sign-off run of each gives
`SIGNOFF PASS` (`SIGNOFF PASS htf_tile` in run tile-signoff-5,
`SIGNOFF PASS htf_top` in run top-signoff-5, both at commit `05f2f22`, on
the layouts that the flow of that commit builds). The RTL is frozen at
`e92ce42`. One target that `signoff` does not judge is open and listed in
`signoff/pending`: the top's east region ends at 70.2% of its free area in
the final layout, over the 69% that the project's floorplan check allows
(58.8% and 60.5% after placement against the 62% start target). The
project's flat timing over both levels now passes (skew 100.0 ps, setup
+16.3 ps at SS). Four top mutants and one tile mutant survive; no run
within the specification can catch them (reasons in `runs/README.rst`).
See "Open items" below.
A clean CI run from a fresh clone rebuilt both final layouts byte for byte
(run ci-rebuild-2 in `runs/README.rst`, 81 minutes beside two sign-off
runs).

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
tile's figures come from run tile-signoff-5 (same layout as tile-signoff-3),
the top's from run top-signoff-5, and the own checks from the layouts that
those runs judged (top-flow-14 for the top).

| target | limit | `htf_tile` | `htf_top` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | tile-signoff-5, top-signoff-5 |
| core clock setup, SS 0.63 V 100 C, 5% OCV | 678 ps, slack >= 0 | +36.2 ps | +27.2 ps | tile-signoff-5, top-signoff-5 |
| hold at FF | slack >= 0 | +7.5 ps | +10.2 ps | tile-signoff-5, top-signoff-5 |
| event interval, 256-stub events | 640 cycles | 533 | 533 | testbench `+test=workload`, in both runs |
| core clock insertion to any flop, flat over both levels | 646 ps | - | 583.1 ps SS, 346.9 ps FF | own clock check, top-flow-14 |
| skew across the hierarchy, flat, with derates | 120 ps | 47 ps SS, 28 ps FF (tile alone) | 100.0 ps SS, 61.8 ps FF | own clock check, top-flow-14 |
| setup and hold, flat over both levels with their parasitics | slack >= 0 | - | setup +16.3 ps SS, hold +8.5 ps FF | own clock check, top-flow-14 |
| port registers about the mean clock arrival | within 5% of the period | pass | 7.8 ps | top-signoff-5 |
| SLVT share of cells | 25% | 4.2% | 15.5% | own check |
| utilization at start | tile 68%, top 62% | 68% floorplan, 74% routed | regions 58.8% west, 60.5% east placed; 67.9% and 70.2% final (east open) | own floorplan check |
| outline | about 2 to 1 | - | 415.584 x 174.96 um, 2.38 | top-flow-14 |
| channels between tiles | 10 um | - | 4.32 um vertical, 6.48 um centre | top-flow-14 |
| static IR drop | tile 1%, top 2% | 0.33% | 1.75% (VDD, 66 bumps) | tile-signoff-5, top-signoff-5 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5 | M1-M7, 0 router and 0 DRC violations | both runs |
| worst cell-update path | slack >= 0 | +61.1 ps, 12 cells, all RVT | - | own cell-update check |
| cells | planned 34,000 a tile, 33,000 own at the top | 18,726 | 56,658 synthesized, 84,774 in the final layout | both runs |
| power (workload, TT) | - | 7.92 mW | 195.6 mW with tiles and SRAMs | both runs |
| scan | chains flushed | 4 chains | 38 chains through the tiles | own scan check |
| final netlist against the RTL | equivalent | EQUIVALENT | EQUIVALENT | sign-off's equiv check and the own proof (`tools/logs/`) |

The SRAM macros have a typical Liberty view only, so every top figure that
rests on them is an estimate. The channels are narrower than the 10 um of
the plan: see `doc/floorplan.rst`.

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

Listed with its figures in `signoff/pending`:

- The top's east region holds 70.2% of its free area in the final layout
  (run top-flow-14), over the 69% upper end of the floorplan check's band;
  the west region holds 67.9%. After placement the regions hold 58.8% and
  60.5% against the 62% start target. Wider east regions (runs top-flow-16
  and -17) missed the refit and track paths by 15 to 18 ps in the flow.

Not in that list, since no check fails on it: the top's channels are
4.32 um (vertical) and 6.48 um (centre), where the plan drew 10 um; the
floorplan check holds them to at most 10 um.

Known weaknesses: the SRAM views are typical only; the tile's columns are
placed as blocks, not as strips; four top mutants and one tile mutant
survive, none of which any run within the specification can reach (the
reasons, read from the RTL and not proved, are in `runs/README.rst` under
top-signoff-3 and tile-signoff-5); the flow closes the top's track ports
only with its own 25 ps margin, and its last setup slack with that margin
is -0.1 ps, so layout changes move these paths by 15 to 30 ps from run to
run (top-flow-11 to -17); the SLVT share of the top rose from 9.1% to
15.5%. The own cell-update and clock checks fail when the parasitics leave a
driver that has a load unannotated (a SPEF of another layout), each seen to
fail on such an input (`tests/cases/checks/foreign.spef`).
