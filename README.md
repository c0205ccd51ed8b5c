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
`SIGNOFF PASS` (`SIGNOFF PASS htf_tile` in run tile-signoff-4 at commit
`2931e07`, `SIGNOFF PASS htf_top` in run top-signoff-3 at commit `f002403`,
on the layout that the flow of `adb941e` builds). The RTL is frozen at
`e92ce42`. Two targets that `signoff` does not judge are open and listed in
`signoff/pending`: the top's regions are fuller than the 62% start target,
and the project's own flat timing of top and tiles reads -1.5 ps on one
output port path that sign-off passes at +16.3 ps. Four top mutants survive:
three without a better test yet, one that no run can catch. See "Open items" below.
A clean CI run from a fresh clone rebuilt both final layouts byte for byte
(run ci-rebuild-1 in `runs/README.rst`).

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
tile's figures come from run tile-signoff-4 (same layout as tile-signoff-3),
the top's from run top-signoff-3, and the own checks from the layouts that
those runs judged (top-flow-8 for the top).

| target | limit | `htf_tile` | `htf_top` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | PASS | tile-signoff-4, top-signoff-3 |
| core clock setup, SS 0.63 V 100 C, 5% OCV | 678 ps, slack >= 0 | +36.2 ps | +16.3 ps | tile-signoff-4, top-signoff-3 |
| hold at FF | slack >= 0 | +7.5 ps | +9.6 ps | tile-signoff-4, top-signoff-3 |
| event interval, 256-stub events | 640 cycles | 533 | 533 | testbench `+test=workload`, in both runs |
| core clock insertion to any flop, flat over both levels | 646 ps | - | 564.6 ps SS, 338.7 ps FF | own clock check, top-flow-8 |
| skew across the hierarchy, flat, with derates | 120 ps | 47 ps SS, 28 ps FF (tile alone) | 115.1 ps SS, 69.6 ps FF | own clock check, top-flow-8 |
| setup, flat over both levels with their parasitics | slack >= 0 | - | -1.5 ps SS (output port path, see open items), hold +8.5 ps FF | own clock check, top-flow-8 |
| port registers about the mean clock arrival | within 5% of the period | pass | 17.3 ps | top-signoff-3 |
| SLVT share of cells | 25% | 4.2% | 9.1% | own check |
| utilization at start | tile 68%, top 62% | 68% floorplan, 74% routed | regions 91.1% west, 94.2% east (open) | own floorplan check |
| outline | about 2 to 1 | - | 386.64 x 174.96 um, 2.21 | top-flow-8 |
| channels between tiles | 10 um | - | 4.32 um vertical, 6.48 um centre | top-flow-8 |
| static IR drop | tile 1%, top 2% | 0.33% | 1.92% (VDD, 60 bumps) | tile-signoff-4, top-signoff-3 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5 | M1-M7, 0 router and 0 DRC violations | both runs |
| worst cell-update path | slack >= 0 | +61.1 ps, 12 cells, all RVT | - | own cell-update check |
| cells | planned 34,000 a tile, 33,000 own at the top | 18,726 | 56,658 synthesized, 72,724 placed | both runs |
| power (workload, TT) | - | 7.92 mW | 193.7 mW with tiles and SRAMs | both runs |
| scan | chains flushed | 4 chains | 38 chains through the tiles | own scan check |
| final netlist against the RTL | equivalent | EQUIVALENT | EQUIVALENT | sign-off's equiv check and the own proof (`tools/logs/`) |

The SRAM macros have a typical Liberty view only, so every top figure that
rests on them is an estimate. The channels are narrower than the 10 um of
the plan and the regions fuller than its 62%: see `doc/floorplan.rst`.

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
under the key `CHECK-LEVEL`; it is still run and printed. The whole
sign-off of both levels is `make signoff`, which CI does not run (about 25
minutes for the tile and 40 for the top, one at a time).

## Open items

Listed with their figures in `signoff/pending`:

- The top's regions hold 91.1% (west) and 94.2% (east) of their free area
  in the final layout, against the 62% start target. The die was kept at
  2.21 to 1 with the tiles at their size; the layout routes with no
  violation.
- Flat timing of the top and its tiles with both levels' parasitics reads
  -1.5 ps at SS on the output port path `queue_head[0] -> track_data[17]`,
  whose budget counts from a tile register's clock arrival as read flat;
  sign-off, which times the tiles by their views, passes it at +16.3 ps.

Not in that list, since no check fails on it: the top's channels are
4.32 um (vertical) and 6.48 um (centre), where the plan drew 10 um; the
floorplan check holds them to at most 10 um.

Known weaknesses: the SRAM views are typical only; the tile's columns are
placed as blocks, not as strips; four top mutants survive, three without a
better test yet and one that no run can catch (with their reasons under
top-signoff-3 in `runs/README.rst`); the top's flat skew (115.1 ps) leaves 5 ps to the limit
and its drop (1.92%) 0.08 points. The own cell-update and clock checks
fail when the parasitics leave a driver that has a load unannotated (a SPEF
of another layout), each seen to fail on such an input
(`tests/cases/checks/foreign.spef`).
