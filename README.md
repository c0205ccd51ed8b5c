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

Release 1.6 changes documents, with the report `make -f Makefile -f
checks.mk DESIGN=htf_top interval-report` that sources one of their
figures, and two bad inputs of the own checks; its layouts and sign-off are those of release 1.5, which is
described below. The CI of release 1.5 and of commit `9e3d4de` failed in
`check-bad`: the reset repair had made two of its bad inputs good (a 6 ns
core reset no longer leaves a commit request on the last reset edge).
Commit `0e159a3` gives the commit-request bound and proof shorter resets
as their bad inputs, and `.ci/run` then passed in a fresh clone with an
empty build folder in 50 minutes (run ci-7 in `runs/README.rst`).
Release 1.6 also lays out again the tables of the documents that docutils
could not parse and corrects two stale names (`4a4c8ab`, `d0e6a70`); it is
the commit of this README.

Release 1.5 repairs the resets. Each reset port now clears its
synchronizer at once, so `stub_ready` falls with `rst_n`, no link word
crosses after the first `clk` edge that comes 800 ps after `rst_n` falls, and a fabric
reset stops a `CONTROL` write in its data phase from committing. The AHB
slave holds a transfer whose address phase meets its last reset edge with
one wait state and then carries it out. Sign-off now times `scan_en` in
shift mode at both levels. The tile's RTL and layout are those of release
1.4. The top was laid out again (run top-flow-52) and is signed off at both
grades, with the stub link's handshake registers beside its pins. At the
coupling bound the top now misses 678 ps by 2.9 ps as well as 625 ps by
55.9 ps, both listed (see "Open items"). It is built from commit
`7562bc6`. `make signoff SIGNOFF_FLAGS=--release` in a fresh clone with
an empty build folder rebuilt both levels and passed every step but the
top's whole runs, which failed `crossings` in shift mode. Commit `7562bc6`
lists the reset entry of the top's sign-off configuration for every mode
and changes no built file; both runs then ran again in the same build and
gave `SIGNOFF PASS` under the release bars at both grades (run release-6 in
`runs/README.rst`). Release 1.4 stays buildable from commit
`dfb422f`, release 1.3 from `6067c3b`, release 1.2 from `bd3cc95`, release
1.1 from `fd934a0` and release 1.0 from `8617aaf`.

The layouts are those of runs tile-flow-23 (identical to tile-flow-21) and
top-flow-52. The SRAM views are typical only, so every top figure that
rests on them is an estimate.

## Targets and results

Figures name their run; the runs are described in `runs/README.rst`. The
sign-off figures of both levels come from their whole runs in release-6,
those of the top from its second pair of runs there, on the layouts of
tile-flow-23 and top-flow-52.

| target | limit | `htf_tile` 678 ps | `htf_tile` 625 ps | `htf_top` 678 ps | `htf_top` 625 ps | run |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars | release-6 |
| setup at SS, 5% OCV | >= 0; +15 ps at 678 ps | +79.2 ps | +26.2 ps | +60.1 ps | +7.1 ps | release-6 |
| hold at FF | > 0 | +12.5 ps | +12.5 ps | +7.3 ps | +7.3 ps | release-6 |
| setup, flat over both levels, SS | >= 0; +15 ps at 678 ps | - | - | +62.1 ps | +9.1 ps | own clock check |
| hold, flat over both levels | > 0 | - | - | +17.7 ps SS, +1.1 ps FF | same | own clock check |
| setup at SS, coupling bound (3.1) | >= 0, alone and flat | +67.2 ps | +21.0 ps | -2.9 ps (-2.9 flat), listed | -55.9 ps (-55.9 flat), listed | `make coupling-bound` |
| hold at FF, coupling bound | > 0, alone and flat | +12.8 ps | +12.8 ps | +7.9 ps (+3.5 flat) | same | `make coupling-bound` |
| setup at SS, router's coupling terms | listed | +23.2 ps | +11.5 ps | -127.0 ps (-116.1 flat) | -171.6 ps (-150.7 flat) | `make crosstalk` |
| hold at FF, router's coupling terms | listed | +12.1 ps | +12.1 ps | -17.5 ps | -17.5 ps | `make crosstalk` |
| clock insertion, flat, SS | 600 ps | - | - | 515.0 ps (331.1 ps FF) | same | own clock check |
| clock skew, flat, with derates, SS | 105 ps | - | - | 100.8 ps (62.6 ps FF) | same | own clock check |
| power at the workload, TT | tile 6.7 mW, top 175 mW at 678 ps | 5.84 mW | 6.31 mW | 172.1 mW | 184.8 mW | release-6 |
| hold buffers on SRAM inputs | 2,069 | - | - | 1,493 of 4,381 | same | `scripts/hold_table.tcl` |
| event interval (`stub_last` to `stub_last`), 256-stub events back to back | 640 cycles | 533 | 533 | 533 | 533 | testbench `+test=workload` |
| SLVT share of cells | 25% | 6.5% | same | 8.7% | same | own check |
| leakage at TT | - | 41.9 uW | same | 195.9 uW | same | ECO report |
| utilization | tile 68% at start; top 62% +- 2 after placement | 70% set, 73.5% routed | same | regions 61.7% and 61.5% placed, 67.3% and 65.4% final | same | own floorplan check |
| die area | tile 5,600 um2; top 73,400 um2 with the wider centre channel | 5,526 um2 (60.912 x 90.72 um) | same | 71,972 um2 (370.224 x 194.4 um, 1.90) | same | floorplan check |
| static IR drop | tile 1%, top 2% | 0.62% | 0.67% | 1.50% | 1.60% | release-6 |
| port registers about the mean arrival | 5% of the period | 5.5 ps | 5.5 ps | 17.2 ps | 17.2 ps | release-6 |
| clock pin slew at TT | 60 ps | 24.5 ps | same | 34.4 ps | same | release-6 |
| routing layers | tile M1-M5, top M1-M7 | M1-M5, DRC clean | same | M1-M7, DRC clean | same | release-6 |
| final netlist against the RTL | equivalent | EQUIVALENT | same | EQUIVALENT | same | own proof (`tools/logs/`) and sign-off |

The power of the top counts each tile copy at the power of the tile's run
of the same grade, the SRAMs' typical Liberty views and 1.5 mW for each
SRAM on top (`doc/power.rst`). The flat figures are those of `make -f
Makefile -f checks.mk DESIGN=htf_top check-clock` in release-5. The
crosstalk figures and the cells that the long-hop rules added, with their
area and power, are in `doc/specification.rst` (Crosstalk), and the
hand-off reports of run handoff-7 in `doc/handoff_reports.rst`.

## What changed from release 1.4

- Resets. `htf_reset_sync` clears both stages as its port falls and
  releases the domain at the second edge that samples the port high. The
  three synchronizers are the only registers with an asynchronous clear
  (the kit's `DFFASRHQNx1`, which has no scan twin, so they stay off the
  chains). Sign-off does not time paths through their clear arcs, so
  `make check-reset-assertion` holds them to the bounds of the
  specification (Clocks and resets): 479.6 ps to `stub_ready` against
  625 ps, 740.8 ps to the last core register against 800 ps, under 1 ns
  to the fabric registers against 2 ns (top-flow-52).
- The AHB slave keeps the address phase of each edge in reset. A transfer
  at the second edge after `ahb_hresetn` rises, where the slave is still
  in reset, gets one wait state and is then carried out. Its registers
  without a reset take nothing from the bus in reset, and a write of
  `CONTROL` commits only out of reset.
- The testbench is the locked copy, which adds these cases to
  `+test=fabric_reset` and checks both links at power-up in every test.
  It failed on the RTL of release 1.4 and passes on this one.
- `scan_en` is timed in shift mode at both levels from an input delay of
  0 to 2 ns, like the chain ports. It settles in 2.68 ns at SS at the top
  (`make scan-enable`); the integration notes give the figure.
- The top's layout keeps the stub link's handshake registers beside the
  stub pins and each lane's record registers within 100 um of their lane,
  and its ECO ends with a pass in plain timing that may speed up hold
  buffers (`runs/README.rst`, top-flow-46 to top-flow-52).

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

`signoff/pending` lists three items of the project's own, which sign-off
does not judge. All are run in CI and in `make signoff` as listed steps.

- At the coupling bound (every coupling grounded at 3.1 times its value)
  the top misses setup at 678 ps by 2.9 ps, with the tile views and flat,
  on the feeder's product from `u_feeder.link_step[8]` to
  `u_feeder.partial_high[11]`, whose launch register in the centre channel
  is clocked 67 ps after the capture register in the west region. Release
  1.4 met 678 ps at the bound with +34.1 ps; the seven layouts of the reset
  repair missed it by 2.9 to 13.6 ps, on a different path in three of them
  (`runs/README.rst`, top-flow-46 to top-flow-52).
- At the same bound the top misses 625 ps by 55.9 ps on the same path
  (release 1.4: 18.9 ps on the stub link's inputs). 625 ps is signed off
  without crosstalk.
- With the router's coupling terms on (`make DESIGN=htf_top crosstalk`),
  the top's setup at SS is -127.0 ps at 678 ps and -171.6 ps at 625 ps
  (-116.1 and -150.7 ps flat), and its hold at FF -17.5 ps on
  `ahb_hwdata[0]`. Circuit simulation found 0 to 58% of the router's delta
  on every stage simulated (run spice-1), so these figures are listed, not
  targets.

The tile meets the bound and the router's terms at both grades.

Known weaknesses:

- The 625 ps grade is met with little to spare at the top without
  coupling (see Targets and results), and its hold at FF flat is thin
  (+1.1 ps in the own clock check, +3.5 ps at the bound).
- Sign-off does not time a reset port through its synchronizer's clear
  arc. The own check `check-reset-assertion` stands in, with bounds that
  the specification states and not the port budgets of the limits.
- `track_valid` is a register, so it keeps its power-up value until the
  first `clk` edge that comes 800 ps after `rst_n` is low, and the chip's
  track sink must not take a word until then (integration notes). A
  transfer from a master that `ahb_hresetn` does not reset, whose address
  phase comes while the slave is in reset, ends OKAY and is not carried
  out; the integration notes ask that every master share the reset.
- The top's layout moves with every small change of its netlist: the
  seven layouts of the reset repair each had a different worst path at
  the bound (`runs/README.rst`, top-flow-46 to top-flow-52).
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
