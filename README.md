# tofana-htf

tofana-htf is the Hough-transform track finder of a hadron-collider
track-trigger ASIC. One block serves one detector sector: it takes an event
of up to 256 stubs on a 64-bit link, fills a 32-column curvature-by-angle
array, flags cells with hits on five of eight layers, refits each candidate
and sends the tracks on a 64-bit link, one event every 640 core cycles or
less. It is hardened in ASAP7 at 1.475 GHz as a top level, `htf_top`, with
eight copies of one hardened tile, `htf_tile`, and eleven SRAM macros.

![the routed tile](runs/htf_tile.png)

The design is **not signed off**. The tile passes every sign-off check but
gate-level simulation and the run record; the top is placed and its timing
is open. The tables below say what is closed and what is open.

## Targets and results

Figures come from the run named in the last column; runs are described in
`runs/`. Figures of the tile are from commit `11e0aea`.

| target | limit | `htf_tile` | `htf_top` | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV | 678 ps | setup +24 ps | open | tile sign-off 1 |
| hold at FF | 0 ps | +8.4 ps | open | tile sign-off 1 |
| event interval, 256 stubs | 640 cycles | 533 | 533 | testbench workload |
| core clock insertion | 646 ps | 240 ps (tile alone) | open | tile sign-off 1 |
| skew across the hierarchy | 120 ps | 23 ps (tile alone) | open | tile sign-off 1 |
| SLVT share of cells | 25% | 4.4% | 6.1% (synthesis) | own check |
| start utilization | tile 68%, top 62% | 68% at floorplan, 74% routed | open | tile sign-off 1 |
| static IR drop | tile 1%, top 2% | 0.33% | open | tile sign-off 1 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5 | open | tile sign-off 1 |
| worst cell-update path | closes at 678 ps | +53.7 ps, RVT only | - | own check |
| cells | tile 68,000, top 66,000 (planned) | 18,726 | about 55,000 | synthesis |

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
final netlist. `.ci/run` calls it.

## Open items

Open items with their figures are listed in `signoff/pending`.
