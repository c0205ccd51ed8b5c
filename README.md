# tofana-htf

tofana-htf is the Hough-transform track finder of a hadron-collider
track-trigger ASIC. One block serves one detector sector: it takes an event
of up to 256 stubs on a 64-bit link, fills a 32-column curvature-by-angle
array, flags cells with hits on five of eight layers, refits each candidate
and sends the tracks on a 64-bit link, one event every 640 core cycles or
less. It is hardened in ASAP7 at 1.475 GHz as a top level, `htf_top`, with
eight copies of one hardened tile, `htf_tile`, and eleven SRAM macros.

![the routed tile](runs/htf_tile.png)

The placed top is in `runs/htf_top_place.png`.

The design is **not signed off**. The tile is signed off on its own: its
whole sign-off run gives `SIGNOFF PASS htf_tile`. The top is detailed-routed with no router DRC violation (run top-flow-4),
at -0.3 ps setup in the flow's own estimate, but it has not been extracted,
streamed to GDS or run through sign-off, and its IR drop on VSS reads 2.08%
against its 2% share, so its column below is mostly open. Open items stand in
`signoff/pending` with their figures.

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
tile's figures come from run tile-signoff-3 (flow of commit `d663032`), the own checks of the tile from the same layout, and the top's
from run top-flow-3.

| target | limit | `htf_tile` | `htf_top` | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS | not run | tile-signoff-3 |
| core clock setup, SS 0.63 V 100 C, 5% OCV | 678 ps, slack >= 0 | +36.2 ps | -0.3 ps routed (flow estimate) | tile-signoff-3, top-flow-4 |
| hold at FF | slack >= 0 | +7.5 ps | +9.6 ps routed (flow estimate) | tile-signoff-3, top-flow-4 |
| event interval, 256-stub events | 640 cycles | 533 | 533 | testbench `+test=workload` |
| core clock insertion to any flop | 646 ps | 255 ps SS, 148 ps FF (tile alone, estimated parasitics) | 636 ps SS at top registers (late arrivals, top-flow-4) | own clock check |
| skew across the hierarchy | 120 ps | 47 ps SS, 28 ps FF (tile alone, with derates) | open | own clock check |
| SLVT share of cells | 25% | 4.2% | 6.1% (synthesis) | own check |
| utilization at start | tile 68%, top 62% | 68% floorplan, 74% routed | 67.5% after placement | tile-signoff-3, top-flow-3 |
| outline | about 2 to 1 | - | 386.64 x 174.96 um, 2.21 | top-flow-3 |
| channels between tiles | 10 um | - | 4.32 um vertical, 6.48 um centre | top-flow-3 |
| static IR drop | tile 1%, top 2% | 0.33% | 1.99% VDD, 2.08% VSS (own script, SS) | tile-signoff-3 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5 | M1-M7, routed | tile-signoff-3 |
| worst cell-update path | slack >= 0 | +61.1 ps, 12 cells, all RVT | - | own cell-update check |
| cells | planned 34,000 a tile, 33,000 own at the top | 18,726 | 56,204 synthesized, 66,117 placed | synthesis, top-flow-3 |
| power (workload) | - | 7.92 mW | open | tile-signoff-3 |

The SRAM macros have a typical Liberty view only, so every top figure that
rests on them is an estimate.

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

`make ci` runs sign-off's function checks on the RTL of both levels, the
flow at full size, sign-off's early and layout checks on what the flow
built, the project's own checks and the equivalence proof of each level's
final netlist. `.ci/run` calls it. Until the top first routes, CI takes the
top to global routing and holds it to the early checks, and a failing own
check passes CI only while `signoff/pending` lists it under the key
`CHECK-LEVEL`.

## Open items

Open items with their figures are listed in `signoff/pending`.
