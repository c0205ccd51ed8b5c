# tofana-htf

tofana-htf is the Hough-transform track finder of a hadron-collider
track-trigger ASIC. One block serves one detector sector: it takes an event
of up to 256 stubs on a 64-bit link, fills a 32-column curvature-by-angle
array, flags cells with hits on five of eight layers, refits each candidate
and sends the tracks on a 64-bit link, at a rate of one event every 640
core cycles. It is hardened in ASAP7 as a top level, `htf_top`, with eight copies
of one hardened tile, `htf_tile`, and eleven SRAM macros. One layout of
each level is signed off at two speed grades: 1.475 GHz (678 ps) and
1.6 GHz (625 ps).

![the routed top](runs/htf_top.png)

The routed tile is in `runs/htf_tile.png`.

Release 1.7 repairs the track link at power-up and the top's crosstalk
figures. `track_valid` is now its register gated by the core reset, as
`stub_ready` is, so both links are quiet within 625 ps of `rst_n` falling,
at power-up too, whatever value the registers start with. The top was laid
out again (run top-flow-68). Its layout stages estimate signal wires at the
slow corner as the coupling bound charges them, and the feeder's step
registers stand in front of its multiplier. The top now meets the coupling
bound at 678 ps, alone and flat, and reads better than release 1.4 at
625 ps and by the router's terms. Release 1.7 is built from commit
`defdf49`. The tile's RTL and layout are those of release 1.4, and its
whole runs gave `SIGNOFF PASS` under the release bars at both grades
(run release-7 in `runs/README.rst`). The top's whole runs gave `SIGNOFF
PASS` under the release bars at both grades on commit `117fe8d` (run
release-8), after the top's constraint checks and its power at 625 ps
were recorded in `runs/signoff.csv` for this layout.

Release 1.6 stays buildable from commit `55592bf`, release 1.5 from
`7562bc6` (its CI needs the bad inputs of `0e159a3`), release 1.4 from
`dfb422f`, release 1.3 from `6067c3b`, release 1.2 from `bd3cc95`, release
1.1 from `fd934a0` and release 1.0 from `8617aaf`.

The layouts are those of runs tile-flow-23 (identical to tile-flow-21) and
top-flow-68. The SRAM views are typical only, so every top figure that
rests on them is an estimate.

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
sign-off figures come from the whole runs release-7 (tile, on the layout
of tile-flow-23) and release-8 (top, on the layout of top-flow-68); the
other figures of the top are those of top-flow-68.

| target | limit | `htf_tile` 678 ps | `htf_tile` 625 ps | `htf_top` 678 ps | `htf_top` 625 ps | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars | release-7 (tile), release-8 (top) |
| setup at SS, 5% OCV | >= 0; +15 ps at 678 ps | +79.2 ps | +26.2 ps | +74.8 ps | +21.8 ps | release-7, release-8 |
| hold at FF | > 0 | +12.5 ps | +12.5 ps | +4.8 ps | +4.8 ps | release-7, release-8 |
| setup, flat over both levels, SS | >= 0; +15 ps at 678 ps | - | - | +54.6 ps | +1.6 ps | own clock check |
| hold, flat over both levels | > 0 | - | - | +17.2 ps SS, -1.9 ps FF, listed | same | own clock check |
| setup at SS, coupling bound (3.1) | >= 0, alone and flat | +67.2 ps | +21.0 ps | +47.4 ps (+47.4 flat) | -5.6 ps (-5.6 flat), listed | `make coupling-bound` |
| hold at FF, coupling bound | > 0, alone and flat | +12.8 ps | +12.8 ps | +8.1 ps (+1.2 flat) | same | `make coupling-bound` |
| setup at SS, router's coupling terms | listed | +23.2 ps | +11.5 ps | -43.1 ps (-34.6 flat) | -108.1 ps (-89.8 flat) | `make crosstalk` |
| hold at FF, router's coupling terms | listed | +12.1 ps | +12.1 ps | -35.4 ps | -35.4 ps | `make crosstalk` |
| clock insertion, flat, SS | 600 ps | - | - | 519.5 ps (339.3 ps FF) | same | own clock check |
| clock skew, flat, with derates, SS | 105 ps | - | - | 91.8 ps (62.7 ps FF) | same | own clock check |
| power at the workload, TT | tile 6.7 mW, top 175 mW at 678 ps | 5.84 mW | 6.31 mW | 171.6 mW | 184.2 mW | release-7, release-8 |
| hold buffers on SRAM inputs | 2,069 | - | - | 1,624 of 5,049 | same | `scripts/hold_table.tcl` |
| event interval (`stub_last` to `stub_last`), 256-stub events back to back | 640 cycles | 533 | 533 | 533 | 533 | testbench `+test=workload` |
| SLVT share of cells | 25% | 6.5% | same | 9.3% | same | own check |
| leakage at TT | - | 41.9 uW | same | 202.5 uW | same | ECO report |
| utilization | tile 68% at start; top 62% +- 2 after placement | 70% set, 73.5% routed | same | regions 63.0% and 61.7% placed, 67.8% and 65.4% final | same | own floorplan check |
| die area | tile 5,600 um2; top 73,400 um2 with the wider centre channel | 5,526 um2 (60.912 x 90.72 um) | same | 71,972 um2 (370.224 x 194.4 um, 1.90) | same | floorplan check |
| static IR drop | tile 1%, top 2% | 0.62% | 0.67% | 1.59% | 1.71% | release-7, release-8 |
| port registers about the mean arrival | 5% of the period | 5.5 ps | 5.5 ps | 9.4 ps | 9.4 ps | release-7, release-8 |
| clock pin slew at TT | 60 ps | 24.5 ps | same | 37.7 ps | 37.7 ps | release-7, release-8 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5, DRC clean | same | M1-M7, DRC clean | same | release-7, release-8 |
| final netlist against the RTL | equivalent | EQUIVALENT | same | EQUIVALENT | same | own proof (`tools/logs/`) and sign-off's equiv check (release-7, release-8) |

The power of the top counts each tile copy at the power of the tile's run
of the same grade, the SRAMs' typical Liberty views and 1.5 mW for each
SRAM on top (`doc/power.rst`). The flat figures are those of `make -f
Makefile -f checks.mk DESIGN=htf_top check-clock` on top-flow-68. The
crosstalk figures and the cells that the long-hop rules added, with their
area and power, are in `doc/specification.rst` (Crosstalk), and the
hand-off reports of run handoff-8, on top-flow-68, in
`doc/handoff_reports.rst`.

## What changed from release 1.6

- `track_valid` is its register `track_valid_q` gated by the core reset,
  as `stub_ready` is, so it falls as soon as `rst_n` does and a ready sink
  takes no word at power-up. `make check-reset-assertion` bounds `rst_n`
  to `track_valid` by 625 ps: 474.6 ps at SS on top-flow-68. The
  testbench is the locked copy, whose track sink is ready from the start
  and which checks the link before the first `clk` edge.
- The top's layout stages estimate signal wires at the slow corner with
  1.8 times the kit's capacitance (`flow/htf_top/rc.tcl`), what the coupling
  bound charges for a net of 5 to 20 fF, so that placement and the repairs
  before the ECO see the paths across the die as the bound does. The clock
  tree is still built and balanced on the kit's values.
- The feeder's step register and the buffers' copies of the step stand in
  front of the multiplier near the stub pins
  (`flow/htf_top/floorplan.tcl`); the step register had lain in the centre
  channel on a late clock and put the wire into the multiplier's cycle.
- The top's ECO gives a delay buffer to hold ends that its repair leaves
  under the margin where setup has room, and ends with a pass that speeds
  up, by flavour in place, the ends that the router's terms read under
  -80 ps at 625 ps (`flow/htf_top/eco.tcl`).
- Every layout rule and ECO step of release 1.5 still runs in the flow
  (the stub link's handshake registers beside the stub pins, the lane
  record registers within 100 um of their lane, the ECO's pass in plain
  timing); none was dropped.
- The resets, the AHB slave and the timing of `scan_en` are those of
  release 1.5 (specification, Clocks and resets).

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
make DESIGN=htf_top coupling-bound   # timing at the coupling bound, the crosstalk target
make DESIGN=htf_top crosstalk-spice  # circuit simulation of the listed stages
make DESIGN=htf_top scan-enable      # scan_en's slack and settling time in shift mode
make -f Makefile -f checks.mk DESIGN=htf_top check-reset-assertion   # reset ports through their synchronizers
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

Sign-off leaves nothing open: both levels pass at both grades under the
release bars (runs release-7 and release-8).

The own equivalence proof gave EQUIVALENT three times on top-flow-68, and
sign-off's `equiv` check passed in both of the top's runs of release-8.

`signoff/pending` lists three items of the project's own, which sign-off
does not judge. All are run in CI and in `make signoff` as listed steps.

- At the coupling bound (every coupling grounded at 3.1 times its value)
  the top misses 625 ps by 5.6 ps, with the tile views and flat, on the
  west lanes' merge, which crosses the array to the west record bus
  register in front of the refit in one cycle (release 1.4: 18.9 ps,
  30.7 ps flat). 625 ps is signed off without crosstalk. The top meets
  678 ps at the bound with +47.4 ps, alone and flat.
- With the router's coupling terms on (`make DESIGN=htf_top crosstalk`),
  the top's setup at SS is -43.1 ps at 678 ps and -108.1 ps at 625 ps
  (-34.6 and -89.8 ps flat), and its hold at FF -35.4 ps on
  `scan_in[37]`; release 1.4 read -117.6 and -136.4 ps (-108.7 and
  -121.6 ps flat) and -49.5 ps. Circuit simulation found 0 to 58% of the
  router's delta on every stage simulated (run spice-1), so these figures
  are listed, not targets.
- The flat clock check (`check-clock`) reads hold at FF of -1.9 ps on
  `track_ready` to `u_back.u_track_out.track_last`, where release 1.5 read
  +1.1 ps on the same input. The tile views read +4.2 ps there, and the
  coupling bound's flat hold +1.2 ps. The check counts the memories'
  clock pins into the mean arrival that the port's minimum delay counts
  from (below), and the ECO's hold repair left these ends under its
  margin without a delay buffer, since their setup slack at the bound is
  under the 8 ps that the buffer asks for.

The tile meets the bound and the router's terms at both grades.

Known weaknesses:

- The 625 ps grade is met with little to spare at the top without
  coupling (see Targets and results; +1.6 ps of flat setup in the own
  clock check), and the hold of the track link's input at FF is thin flat
  (+1.2 ps at the bound, -1.9 ps in the own clock check, listed).
- Sign-off does not time a reset port through its synchronizer's clear
  arc. The own check `check-reset-assertion` stands in, with bounds that
  the specification states and not the port budgets of the limits.
- A transfer from a master that `ahb_hresetn` does not reset, whose
  address phase comes while the slave is in reset, ends OKAY and is not
  carried out; the integration notes ask that every master share the
  reset.
- The top's layout moves with every small change of its netlist or flow:
  without the raised wire estimate, each of the layouts of releases 1.5
  and 1.7 had a different worst path at the bound (`runs/README.rst`,
  top-flow-46 to top-flow-55). With it, every layout whose bound was
  measured met 678 ps, by +20.9 to +47.4 ps (top-flow-56 to top-flow-68;
  top-flow-61, -62 and -66 were not measured), and the worst paths are
  still paths across the die in one cycle.
- The raised wire estimate is one factor (1.8) for every signal net at
  the slow corner, from the nets of 5 to 20 fF of one extraction; it
  over-charges short nets, whose coupling share is smaller, and the
  repair before the ECO buys speed for them that the bound does not ask.
- The ECO's pass with the router's terms and its flavour speed-ups raise
  the top's leakage at TT to 202.5 uW (195.9 uW in release 1.5) and its
  SLVT share to 9.3% of the cells (8.7%).
- The tile's ECO repairs against the router's terms and the top's against
  the bound, although the bound is now the target of both levels; the
  tile meets both.
- The bound's factor of 3.1 comes from thirteen simulated stages with one
  common alignment of the neighbours. One factor for every stage
  over-charges the strong repeaters behind a weak first stage (they need
  1.5 to 1.9), and the bound also scales the clock nets' couplings, which
  the simulation did not cover. It takes no timing windows.
- The port budgets stay in picoseconds at 625 ps, so the tile keeps 285 ps
  of the period inside at its spine inputs and the top's side of a tile
  port is timed through the tile's views alone.
- Three top mutants (16, 19, 22 in the draw of release 1.5, where 16 is
  the change that release 1.4's draw numbered 17) and three tile mutants
  (2, 28, 106) still survive sign-off's own draw, because its bench may not bind
  checkers into the design. The own checks catch four of them and prove
  the other two unobservable (`runs/README.rst`, mutants-5); the bad
  cases of the four mutate every copy of their file, not one instance.
  The track rate bound runs in the simulator of the own checks, not in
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
- CI took 50 minutes in run ci-7 (53 in release 1.1), not the 30 that it
  aims at, because sign-off's constraint checks of the top are one
  single-core trace of each mode (35 minutes in ci-7). Release 1.3 added the crosstalk checks of
  both levels, of which the top's bound takes about 13 minutes.
- The layer range of the long hops is a setting that only this router
  takes (`tools/layout.tcl`); 222 nets routed 40 um or more still carry
  more than 2 um on M1 to M3, those whose pins span less than 40 um.
- The hold buffers on flop data inputs doubled in release 1.3, and the
  cause was not traced.
