Runs
====

Each row is one run of the flow or of sign-off. Slack is the worst setup
slack at SS and the worst hold slack at FF, both with 5% OCV, in ps. Area is
the standard-cell area of the level without fill. A record of each run that
decided something follows the table.

=================  ========  ==================  =========  ===========  =======  ========  =====  ==========
run                level     stage reached       WNS        TNS          hold FF  overflow  DRC    area (um2)
=================  ========  ==================  =========  ===========  =======  ========  =====  ==========
tile-flow-0        htf_tile  GDS                 +9.1 grt   0            +10.0    n/m       0      n/m
tile-flow-1        htf_tile  GDS                 +14.8      0            +8.7     n/m       0      3,794
tile-flow-2        htf_tile  GDS                 +19.3      0            +6.3     5 edges   0      3,826
tile-flow-3        htf_tile  GDS                 +14.9      0            +8.6     0         0      3,850
tile-flow-4        htf_tile  GDS                 +15.7      0            +7.2     6 edges   0      n/m
tile-flow-5        htf_tile  GDS                 +15.3      0            +9.1     1 edge    0      n/m
tile-flow-6        htf_tile  GDS                 +28.1      0            +8.5     0         0      3,785
tile-signoff-1     htf_tile  whole sign-off      +24.1      0            +8.4     0         0      3,850
tile-signoff-2     htf_tile  whole sign-off      +36.2      0            +7.5     0         0      3,785
tile-signoff-3     htf_tile  whole sign-off      +36.2      0            +7.5     0         0      3,785
top-flow-1         htf_top   clock tree          -160.0     -63,650      +7.6     n/m       n/m    n/m
top-flow-2         htf_top   global route        -115.3     -11,964      +4.4     n/m       n/m    10,180
top-flow-3         htf_top   global route        +8.9       0            +10.0    27 edges  n/m    10,237
top-flow-4         htf_top   detailed route      -0.3       -0.3         +9.6     25 edges  0      10,921
top-flow-5         htf_top   GDS                 -1.8       -4.9         +10.2    12 edges  0      n/m
top-signoff-1      htf_top   sign-off, no DRC    pass       0            pass     12 edges  n/m    n/m
top-flow-6         htf_top   GDS                 +9.4       0            +10.1    n/m       0      n/m
top-flow-7         htf_top   placement           n/m        n/m          n/m      n/m       n/m    n/m
top-flow-8         htf_top   GDS                 +8.9       0            +10.2    18 edges  0      n/m
tile-signoff-4     htf_tile  whole sign-off      +36.2      0            +7.5     0         0      3,785
mutants-2          htf_top   mutants only        n/m        n/m          n/m      n/m       n/m    n/m
top-flow-9         htf_top   GDS                 +16.7      0            +9.8     n/m       0      n/m
top-flow-10        htf_top   GDS                 -36.3 m    n/m          +10.0    n/m       n/m    n/m
top-flow-11        htf_top   GDS                 +1.8 m     0            n/m      n/m       n/m    n/m
top-flow-12        htf_top   GDS                 -26.9 m    -1,632 m     +2.1     n/m       n/m    n/m
top-flow-13        htf_top   GDS                 -29.8 m    -2,111 m     +10.8    n/m       n/m    n/m
top-flow-14        htf_top   GDS                 -0.1 m     -0.1 m       +10.6    13 edges  0      n/m
top-flow-15        htf_top   GDS                 -0.0 m     -0.0 m       +10.9    n/m       n/m    n/m
top-flow-16        htf_top   GDS                 -15.6 m    -561 m       +10.4    22 edges  0      n/m
top-flow-17        htf_top   GDS                 -17.8 m    -618 m       +7.0     55 edges  0      n/m
ir-1               htf_top   IR check only       n/m        n/m          n/m      n/m       n/m    n/m
top-signoff-4      htf_top   whole sign-off      +27.2      0            +10.2    0         0      11,923
tile-signoff-5     htf_tile  whole sign-off      +36.2      0            +7.5     0         0      3,785
top-signoff-5      htf_top   whole sign-off      +27.2      0            +10.2    0         0      11,923
ci-rebuild-2       both      GDS, own checks     -0.1 m     -0.1 m       n/m      n/m       0      n/m
tile-flow-7        htf_tile  GDS                 +20.4      0            +8.4     2 edges   0      n/m
top-flow-18        htf_top   GDS                 -0.1 m     -0.1 m       +10.6    13 edges  0      n/m
top-flow-19        htf_top   GDS                 -14.7 m    -253.5 m     +7.2     n/m       0      n/m
top-flow-20        htf_top   GDS                 +17.2      0            +10.6    23 edges  0      n/m
top-flow-21        htf_top   GDS                 +10.9      0            +7.7     n/m       n/m    n/m
ci-schedule-1      both      GDS, CI steps       n/m        n/m          n/m      n/m       n/m    n/m
tile-signoff-6     htf_tile  whole sign-off      +22.7      0            +8.4     0         0      3,792
tile-signoff-7     htf_tile  whole sign-off      +22.7      0            +8.4     0         0      3,792
top-signoff-6      htf_top   whole sign-off      +30.0      0            +10.4    0         0      10,511
handoff-2          both      hand-off sessions   n/m        n/m          n/m      n/m       n/m    n/m
ci-rebuild-3       both      GDS, CI steps       n/m        n/m          n/m      n/m       0      n/m
=================  ========  ==================  =========  ===========  =======  ========  =====  ==========

``n/m`` marks a figure that the run did not measure or that was not kept.
``m`` marks the flow's slack with its own setup margin on the track link's
ports (25 ps from top-flow-10 to -19, outputs only in top-flow-10 and -11),
which sign-off does not apply. The tile's flow runs
report the flow's own timing after extraction; the sign-off runs report
sign-off's.

tile-flow-0 to tile-flow-6
--------------------------

The first tile runs took the committed RTL (18,726 cells, 5,975 registers)
to GDS at a die of 67.392 x 82.08 um, sized from the synthesized area at 68%
with each flop counted at its scan flop's size. Timing met from the first
run, so the runs went to the clock pin and routing. Moving the clock pin to
the middle of the inner edge (run 2) left 5 overflowing edges at global
route. Letting the clock route from M3 (run 3) cleared them. Denser M5
supply straps (run 5) left one edge over, and a placement density of 0.70
(run 6) cleared it and gave the best slack. SLVT clock buffers brought the
insertion to about 200 ps but left two overflowing edges, and were not kept.

The columns are placed as blocks rather than as vertical strips. Fences
failed (GPL-0303) because flat synthesis names only the registers, so the
unnamed logic had no room outside them. Timing meets without them.

tile-signoff-1
--------------

The first whole sign-off of the tile failed three checks
(``excerpts/tile-signoff-1.txt``):

.. code-block:: none

   FAIL  structure    fail drivers: 4 nets with drivers that can fight ... scan_out[0] ...
   FAIL  gatesim      fail synth/test=workload: fails from seed3: BENCH FAIL event 192 (trailer 1, cycle 2)
   ERROR record       runs/signoff.csv has no row for htf_tile

The chain stitch connected each chain's last flop to ``scan_out`` without
removing the tie cell that the RTL gives it, which was fixed in the stitch
script. From a random start the reset synchronizer can hold 1 for two
edges, so the core ran on random state for two cycles and the testbench
read a random word as a trailer. The testbench now judges the link ports
only once the first core reset has acted, which is when the specification
defines them. Everything else passed, among it slack (+24 ps), clocks
(23 ps of skew), IR drop (0.33%), DRC and LVS.

tile-signoff-2
--------------

The second whole run gave ``SIGNOFF PASS htf_tile`` with 26 checks passed
and the rest not applicable (``excerpts/tile-signoff-2.txt``), and recorded
``runs/signoff.csv``. It started at commit ``7e93136``. The testbench of the
tile runs through the top, and its runs used the top RTL of ``de114a3``.

==================  ============  ============
figure              signoff-1     signoff-2
==================  ============  ============
setup slack SS      +24.1 ps      +36.2 ps
hold slack FF       +8.4 ps       +7.5 ps
gatesim             0 of 22       22 of 22
structure           5 of 6        6 of 6
power               7.84 mW       7.92 mW
IR drop             0.33%         0.33%
==================  ============  ============

top-flow-1 and top-flow-2
-------------------------

The top was placed on a die of 390.96 x 172.8 um (2.26 to 1) with the tiles
in a 4 x 2 array, 4.32 um channels and the eight hit memories at the corners
of the west and east regions. After placement the top's cells take 67.6% of
the area left after tiles, macros and halos, with the regions at 81% (west)
and 85% (east) and the channels at 12%, against the start target of 62%.

In top-flow-1 the worst paths after the clock tree started at ``scan_en``,
which the layout flow times as a data input to repair shift hold. In
top-flow-2 global routing left three groups of setup misses at SS:

.. code-block:: none

   u_back.u_events.lane_step[4] -> u_back.u_refit.step_low[14]      -115.25
   stub_valid (port)            -> u_feeder.g_config[0].u_clock_gate  -92.91
   track_ready (port)           -> u_back.u_track_out.queue_data[0]   -92.19

The port paths lost about 140 ps to the clock gate and queue registers
being clocked ahead of the mean arrival, and the rest to fanout: the port
reached the enable of a clock gate and the 64 data bits of the output queue.
The RTL fix (``de114a3``) takes the configuration copy one cycle later from
the input register, moves a head pointer in the output queue instead of its
words, and keeps a local copy of the step in the refit. The testbench passes
every run on the changed RTL. The next top run measures the effect.

top-flow-3
----------

With the RTL of ``c3af124``, a die of 386.64 x 174.96 um (2.21 to 1) and a
centre channel widened to 6.48 um, the
worst setup slack at SS went from -115 ps to -6.6 ps after placement, +0.2
ps after the clock tree and +8.9 ps after global routing, with no negative
slack left and hold at FF at +10 ps. The flow reports its own timing here,
on estimated parasitics, with ``scan_en`` timed as data so that shift hold
is repaired; sign-off has not timed this layout.

Global routing still ends with 27 gcell edges over capacity, one track
each, most of them horizontal near the corners of the west region where the
hit memories and the lanes of tiles 0 to 3 sit (86.5% of the free area of
that region is cells, and 88.1% of the east region). Detailed routing was not started, because the flow's
rule is to route only with no overflow. The placed top is in
``htf_top_place.png``.

=================  ==============  ==============
figure             top-flow-2      top-flow-3
=================  ==============  ==============
setup after place  -200 ps         -6.6 ps
setup after grt    -115.3 ps       +8.9 ps
TNS after grt      -11,964 ps      0
hold FF after grt  +4.4 ps         +10.0 ps
overflow           n/m             27 edges
=================  ==============  ==============

tile-signoff-3
--------------

The tile was rebuilt from placement with the flow of ``d663032`` (the placed
DEF and the hand-off views added) and a third whole run again gave
``SIGNOFF PASS htf_tile``, with the same figures as tile-signoff-2
(``excerpts/tile-signoff-3.txt``). The equivalence proof of its final
netlist against the RTL ended EQUIVALENT, and its early check passed on the
placed DEF.

top-flow-4
----------

Keeping the standard-cell rows one site clear of the tiles removed about
4,900 shorts that the first detailed route left between rails and the tiles'
obstructions, and a second buffer in the west clock branch balanced the
regions (``cb2740d``). The top then routed with no router DRC violation. Its
setup at SS reads -0.3 ps on placement-stage estimates, hold is +8.3 ps at SS
and +9.6 ps at FF, and global routing still ended 25 tracks over the derated
capacity. Clock arrivals at SS reach 538 to 636 ps at top registers and 527
to 590 ps at tile registers, against the 646 ps limit, from late arrivals
only. The top's own drop script gives 1.99% on VDD and 2.08% on VSS at SS
(2.03% on VSS at TT) against its 2% share, with each memory at 1.5 mW and
each tile at 6.7 mW. The routed top has not been extracted, streamed to GDS
or signed off.

top-flow-5 and top-signoff-1
----------------------------

The RTL of ``9e4c685`` gives the track output queue four slots, the memory
clocks hang only on leaves that buffers alone lead back to ``clk``, and the
M8 and M9 straps are 1.8 um at a 6 um pitch (``cb278a8``). The top placed at
-9.8 ps, reached +6.3 ps after global routing with 12 gcell edges one track
over, routed with no router DRC violation and ended at -1.8 ps setup at SS
and +10.2 ps hold at FF in the flow's own report after extraction.

top-signoff-1 ran every sign-off check but the function group (run just
before it, all passing) and DRC on that layout. Setup and hold passed at
every corner and mode, as did equivalence, crossings, gate-level simulation
of the final netlist, LVS, routing, antennas, the grid and the macros. It
failed:

.. code-block:: none

   fail unread_input: 9 unread inputs not listed ... ahb_htrans[0], ahb_hwdata[12] ...
   error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2 ...
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   fail drop/VDD: 2.6657 % (at most 2) ... u_back.g_lane[1].u_store.u_sram.u_macro (6.34, 156.144)
   fail drop/VSS: 2.2951 % (at most 2) ... u_back.g_lane[0].u_store.u_sram.u_macro (6.34, 18.72)
   fail port_skew/func/SS/clk: 0.036263 ns (at most 0.0339) ... queue_data[1][62] ...
   fail slew/func/TT: 88.296 ps (at most 60) ... u_back.u_events.lane_gains[171] ... 186 of 15049 pins

The own flat clock check on the same layout read 134 ps of skew across both
levels at SS against 120 ps. The causes and fixes:

- The late registers, the slew misses and the late port registers all sat
  on the ten register leaves that also carried a memory's clock pin. Each
  memory now gets a buffer of its own fed from that leaf's parent
  (``9f1c00e``).
- The drop was worst in the die's corners, 40 um or more from a bump of
  the rail. The bump rows are now 30 um apart, 60 bumps in all
  (``1911b60``); sign-off's drop check on the next layout read 1.91% on VDD
  and 1.45% on VSS.
- Timing repair took the input buffer off ``rst_n``. The top keeps its
  input buffers (``52f3987``, ``adb941e``).
- Two unpacked arrays written from two gated clocks read as memories that
  sign-off's RTL reader could not map; they are packed (``e92ce42``).
- The unread AHB inputs are listed with their reasons.

top-flow-6 to top-flow-8
------------------------

top-flow-6 (the memory clock buffers) ended at +9.4 ps setup at SS and
+10.1 ps hold at FF in the flow's report; the own flat clock check read
101.2 ps of skew and 552.7 ps of latest insertion at SS, 64.1 ps and
335.7 ps at FF. top-flow-7 was stopped after placement for the RTL change of
top-flow-8. top-flow-8 (packed arrays, input buffers kept) placed at +6.1 ps,
reached +12.5 ps after global routing with 18 gcell edges one track over,
read -59.5 ps after detailed routing, and after the ECO round ended at
+8.9 ps setup at SS and +10.2 ps hold at FF, with no router DRC violation.
The own scan check flushed every chain of the top and its tiles (38 chains,
4,154 flops in the longest), the SLVT share of the top's cells is 9.1%, and
the regions hold 91.1% (west) and 94.2% (east) of their free area.

tile-signoff-4
--------------

The tile's layout is that of tile-signoff-3; its testbench runs through the
top, whose RTL changed. A fourth whole run gave ``SIGNOFF PASS htf_tile``
(27 checks passed, the rest not applicable) with the same figures
(``excerpts/tile-signoff-4.txt``), so the top's ``levels`` check can read
it.

top-signoff-2 and top-signoff-3
-------------------------------

top-signoff-2, a whole run of the top on the layout of top-flow-8, was
stopped after its routing check ran out of memory beside a CI run on the
same machine; it gave no verdict. top-signoff-3 ran alone on the same layout
(commit ``f002403``) and gave ``SIGNOFF PASS htf_top`` with 29 checks passed
and the rest not applicable (``excerpts/top-signoff-3.txt``), and recorded
the top's row in ``signoff.csv``.

==========================  ============  ============
figure                      signoff-1     signoff-3
==========================  ============  ============
setup slack SS              pass          +16.3 ps
hold slack FF               pass          +9.6 ps
port skew about the mean    36.3 ps       17.3 ps
clock slew                  88.3 ps       39.3 ps
IR drop                     2.67% VDD     1.92% VDD
DRC                         not run       0
power (TT)                  n/m           193.7 mW
==========================  ============  ============

Mutants: 27 of 30 drawn mutants and 19 of 20 control mutants were caught
(at least 85% and 70% are asked). Run mutants-2 (``signoff run --only
mutants`` on the same RTL, 1,183 s) drew the same four survivors. No run
within the specification can catch any of them, so none has a better test;
the reasons below come from reading the RTL, and no proof of them was run
(sign-off's own proof leaves them undecided at this size):

- 9: the clock of one tile FIFO entry's gate inverted (tile 5, column FIFO
  1, entry 2). The entry is then written at the falling edge in the middle
  of the cycle that writes it, with the same data, half a cycle early. A
  FIFO writes only entries that are free at the start of the cycle (the
  admission counts the entries held then, so a read in the same cycle makes
  no room), and the arbiter takes the head of a FIFO only while it is not
  empty. A free entry is never the head of a non-empty FIFO, so no output
  can see the early write.
- 22: the write clock of lane 0's hit memory inverted. Writes then land at
  the falling edge half a cycle early. Only a read of the written address in
  the cycle of the write would return other data, and none occurs: a lane
  reads a half only once the hit store has closed it, at least one cycle
  after its last write, which the write register delays by a cycle, and the
  store writes a half again only after the lane has released it.
- 18: the core reset held off at the first stage of the core side's
  commit-request synchronizer. The stage then follows the request during a
  core reset. The fabric side drops the request within three fabric cycles
  of the core reset's start (7.5 ns) and raises it again only once it has
  seen the core leave reset, two or three fabric cycles after the core
  does, and a core reset lasts at least 10 ns. The stage therefore holds 0
  when the core leaves reset, with or without its reset. During the reset
  it can load the configuration registers, which every later load
  overwrites before ``stub_ready`` rises.
- 105: bit 9 of lane 3's store-drop count stuck at 0. The bit cannot be
  set in any run: a tile sends at most one record a cycle, its column FIFOs
  take records only during the at most 256 stub cycles of an event, and
  they hold 4 x 16 records, so a store half gets at most 320 records of an
  event and keeps 64, which drops at most 256 (read from the reference
  model's pass 2).

ci-rebuild-1
------------

``.ci/run`` from a fresh clone of commit ``ec163bd`` with an empty ``HOME``
and an empty build folder ran ``make ci`` up to the own checks in 64
minutes: the function checks of both levels, both flows to GDS and views,
the early checks and the layout checks of both routed levels all passed.
The cell-update check's bad input then passed where it must fail, because
it read the real tile's SPEF, whose nets it lacks; the case now names no
SPEF (``tests/cases/checks/cases.txt``). With that fix, ``make ci-checks
ci-equiv`` in the same clone passed: every bad input failed as it must, the
floorplan check of the top and its flat clock check failed and were let
through as listed in ``signoff/pending``, every other own check passed, and
both final netlists were proved equivalent to the RTL. The clean rebuild
gave final DEFs of both levels identical byte for byte to those that
tile-signoff-4 and top-signoff-3 judged (SHA-256 ``f48822cb...`` for the
tile and ``20dd52ca...`` for the top).

top-flow-9 to top-flow-17
-------------------------

These runs took up the two open items of top-signoff-3: the regions at
91.1% and 94.2% of their free area against the 62% start target, and flat
timing at -1.5 ps. The floorplan sized the whole top, channels included, at
62% of the synthesized area, so the regions were full once placement and
repair had added their cells. Each region is now sized from its own cells.
Flat figures come from the own clock check (both levels, SPEF of each, SS);
the floorplan figures from the own floorplan check on the final layout.

============  ================================  ======  ======  =======  ========  ========
run           change                            west    east    skew SS  setup SS  flow
                                                final   final   flat     flat      final
============  ================================  ======  ======  =======  ========  ========
top-flow-9    regions sized at 62% placed,      63.9%   72.9%   122.8    -20.5     +16.7
              growth 1.07 for both
top-flow-10   + a buffer at early clock gates,  69.1%   69.3%   130.3    -28.8     -36.3 m
              60% with growth 0.98 and 1.12,
              25 ps margin on track outputs
top-flow-11   no gate buffers; three branch     68.2%   69.3%   109.3    -12.4     +1.8 m
              buffers west as east
top-flow-12   58%, margin on track_ready too    65.6%   66.7%   116.4    -26.2     -26.9 m
top-flow-13   + branch balance                  n/m     n/m     115.3    -27.4     -29.8 m
top-flow-14   60% with branch balance           67.9%   70.2%   100.0    +16.3     -0.1 m
top-flow-15   top-flow-14 without the balance   n/m     n/m     112.4    -0.0      -0.0 m
top-flow-16   top-flow-14, east growth 1.16     n/m     n/m     n/m      n/m       -15.6 m
top-flow-17   top-flow-14, east growth 1.18     n/m     n/m     n/m      n/m       -17.8 m
============  ================================  ======  ======  =======  ========  ========

What the runs showed:

- top-flow-9: placement held 0.98 times the synthesized area in the west
  region and 1.12 times in the east, not 1.07 in both, since the unnamed
  gates are shared out by register count and the east has more logic a
  register. The final layout then held 1.15 times the placed area, most of
  it from repair on the global routes (over 9,000 buffers). Flat, the west
  registers arrived at 510 ps, the tiles' at 544 ps and the east ones at
  553 ps (means, SS): the west branch had two buffers, which suited the
  first floorplan, where the west tree was the slower one. The skew of
  122.8 ps ran from an east register to a west memory table. The port path
  queue_head[0] -> track_data[62] read -20.5 ps flat: flat, the register
  nearest the mean arrival, which the port budgets count from, was a tile
  register, which shares only the trunk with the track link's registers.
- top-flow-10: a buffer in front of each clock gate whose registers arrived
  more than 20 ps before the median moved those gated branches later, and
  with them every path from a gated register; the flow ended at -36.3 ps
  and the flat skew grew to 130.3 ps. Not kept.
- top-flow-11: three branch buffers on both sides brought the groups
  together (skew 109.3 ps). Flat setup then failed on the track_ready
  input (-12.4 ps), which only the outputs' margin had left out.
- top-flow-12 and -13: regions sized for 58% widened the east region by
  2.6 um; its tree grew deeper and its registers came 31 ps after the
  tiles', and the flow missed the stub and refit paths by up to 30 ps.
  The branch balance (a buffer at the root of any group whose mean arrival
  lies more than 18 ps before the latest group's) evened the groups but not
  those paths.
- top-flow-14: regions sized for 60% placed (58.8% and 60.5%), branch
  balance (one buffer on the west branch and one ahead of the tile trees),
  a 25 ps setup margin on the track link's ports in the flow only. The flow
  ends at -0.1 ps with that margin on track_data[32], 0 router violations;
  flat at SS: insertion 583.1 ps, skew 100.0 ps, setup +16.3 ps, hold at FF
  +8.5 ps, skew 61.8 ps. The own clock check passes. The east region ends
  at 70.2% of its free area, over the 69% that the floorplan check allows.
- top-flow-15 (no balance) left flat setup at -0.0 ps; top-flow-16 and -17
  (east region 2.2 and 3.0 um wider, for a final figure under 69%) missed
  the refit and track paths in the flow by 15.6 and 17.8 ps, with the
  margin. top-flow-14 was kept, and the east region stays an open item.

The IR check of sign-off on top-flow-14 with the 40 um bump columns read
2.16% on VDD at the northwest hit memory (run ir-1): ten columns left 28 um
to either edge of the 415.6 um die. The columns are now 38 um apart, eleven
of them.

ir-1, top-signoff-4, tile-signoff-5 and top-signoff-5
-----------------------------------------------------

ir-1 ran sign-off's drop check alone on the layout of top-flow-14 with the
bumps 40 um apart: 2.16% on ``VDD`` at the northwest hit memory, over the
2% share (see above). With eleven columns 38 um apart, top-signoff-4, a
whole run on the same layout (commit ``0555d66``), passed every check of
the design (drop 1.75% on ``VDD`` and 1.47% on ``VSS``, setup +27.2 ps at
SS, hold +10.2 ps at FF, port skew 7.8 ps, clock slew 34.9 ps, 0 router
and DRC violations) and failed two of its own bookkeeping
(``excerpts/top-signoff-4.txt``):

.. code-block:: none

   FAIL  levels       fail htf_tile: no run of its own has judged this GDS
   FAIL  record       fail cell_area_um2: 11923, recorded as 10994 (within 220)

The tile's GDS, rebuilt byte for byte on this machine, had no whole run
here yet, and ``signoff.csv`` still held the top's figures of top-signoff-3.
Without the tile's run the top's power left out the tiles (132.2 mW).

tile-signoff-5, a whole run of the unchanged tile, gave ``SIGNOFF PASS
htf_tile`` with the figures of tile-signoff-4 (``excerpts/tile-signoff-5.txt``).
Its mutants check listed one survivor, 27: bit 16 of edge 4 stuck at 0 in
the compare of bin 45. It cannot be caught: the compare matters only while
the other edge of the column (edge 3) lies in the array, and edge 4
exceeds edge 3 by the step term, at most 1,022, so edge 4 never reaches
bin 109, the only bin whose compare the mutant changes. No better test was
written for it.

top-signoff-5, a whole run with ``--record`` at commit ``05f2f22`` on the
layout of top-flow-14, gave ``SIGNOFF PASS htf_top`` with 29 checks passed
and the rest not applicable (``excerpts/top-signoff-5.txt``), and wrote the
top's row of ``signoff.csv``: setup +27.2 ps at SS, hold +10.2 ps at FF,
power 195.6 mW with the tiles and SRAMs, 11,923 um2 of cells on a die of
72,711 um2. The project's own checks on the same layout: flat clock check
passed (above), scan flush of 38 chains passed, SLVT share 15.5%, four-state
reset passed, cell-update path passed, and the floorplan check failed on
the east region (70.2%), which ``signoff/pending`` lists. The own proof of
the final netlist against the RTL gave EQUIVALENT (``tools/logs/htf_top.txt``).

ci-rebuild-2
------------

``.ci/run`` from a fresh clone of commit ``05f2f22`` with an empty ``HOME``
and an empty build folder passed (``ci: every step passed``) in 81 minutes,
beside the whole sign-off runs tile-signoff-5 and top-signoff-5 on the same
machine: the function checks of both levels (the top's mutants alone took
22 minutes), both flows to GDS and views, the early and layout checks, all
eight bad inputs of the own checks failing as they must, the own checks of
both levels (the top's floorplan check failing and let through as listed in
``signoff/pending``; the flat clock check passing at both levels), and the
equivalence proofs of both final netlists. Both final DEFs came out
identical byte for byte to those that tile-signoff-5 and top-signoff-5
judged (SHA-256 ``f48822cb...`` for the tile and ``af98e353...`` for the
top). The table's slack for this row is the top flow's own, with its
margin.

tile-flow-7 and top-flow-18 to top-flow-21
------------------------------------------

These runs reshape the tile for the top's outline and break down the
regions' growth after placement. top-flow-18 rebuilt the layout of
top-flow-14 on this machine (final DEF identical byte for byte), and
``flow/htf_top/growth.tcl`` with ``scripts/growth_table.py`` tabled the
growth from placement to the final layout by region and cause:

===================================  ============  ============  ============
cause (um2, cells), top-flow-18      west          array         east
===================================  ============  ============  ============
placed area                          3739.1        381.3         6088.8
hold buffers                         224.2 (2816)  11.9 (155)    427.6 (5386)
slew, capacitance and fanout repair  260.4 (3335)  148.2 (1302)  379.9 (4926)
setup repair buffers                 16.5 (148)    2.8 (24)      29.3 (260)
resizing of placed cells             34.1 (1852)   4.5 (1081)    52.6 (2514)
clock tree buffers                   54.6 (225)    12.1 (68)     108.2 (544)
other new cells                      0.5 (2)       0.0 (0)       2.6 (10)
final area                           4312.2        543.4         7067.5
===================================  ============  ============  ============

The slew repair buffers, 9,563 in all and the largest share over the whole
top, were inserted on the global routes, where the log reads
``Found 9812 net(s) into or over blocks that need sharper edges`` and
``Inserted 10002 buffers in 9776 nets``. They were the router's repair
against crosstalk on nets into and over the tiles and memories, which no
limit asks for and sign-off does not time; ``tools/layout.tcl`` turns it
off. Of the 8,366 hold buffers, 4,701 lead to a scan flop's ``SI`` pin
and about 1,500 to memory inputs.

tile-flow-7 took the tile to GDS with ``CORE_ASPECT_RATIO`` 1.5 in place of
1.22: 60.912 x 90.72 um (5,526 um2, 72.9% final), setup +20.4 ps at SS and
hold +8.4 ps at FF in the flow (tile-flow-6: +28.1 ps and +8.5 ps). The
worst path is the ``rterm`` to ``base`` arithmetic, whose launch clock
arrives 31 ps after its capture clock. A run with the router's settings
file in place gave the same reports.

top-flow-19 placed the reshaped tiles with the crosstalk repair off: the
die is 378.0 x 192.24 um (1.97 to 1) and the regions ended at 61.1% and
63.9%, where the floorplan check passes. The flow still kept its own 25 ps
on the track link's ports and ended at -14.7 ps with it. The flat check,
before the correction below, read +4.4 ps at SS, on refit paths.

top-flow-20 is top-flow-19 without the margin of the flow's own. The
regions hold 56.3% and 58.2% after placement and 60.5% and 62.6% in the
final layout; the growth after placement is 748 um2 in all:

===================================  ============  ==========  ============
cause (um2, cells), top-flow-20      west          array       east
===================================  ============  ==========  ============
placed area                          3595.2        304.5       5863.7
hold buffers                         215.6 (2693)  10.7 (143)  340.4 (4441)
slew, capacitance and fanout repair  0.0 (0)       0.3 (3)     0.0 (0)
setup repair buffers                 6.3 (92)      4.8 (54)    27.3 (280)
resizing of placed cells             9.4 (640)     18.1 (436)  8.7 (852)
clock tree buffers                   50.6 (212)    10.6 (58)   95.0 (379)
other new cells                      0.0 (0)       0.3 (1)     1.3 (5)
final area                           3862.5        345.5       6303.4
===================================  ============  ==========  ============

Hold buffers are now the largest share. top-flow-21 repaired hold with a
margin of 5 ps in place of 10 ps: it saved 1,181 hold buffers (87 um2 in
the east region) but left setup at +10.9 ps and hold at +7.7 ps in the
flow, so the margin stays at 10 ps.

The flat clock check had read the constraints before the parasitics, so
that the constraints chose the register nearest the mean clock arrival
from unannotated wires. With the order corrected (commit ``c335082``), the
worst paths read as follows at SS, flat over both levels:

====================================  ============  ============
path, flat at SS                      top-flow-14   top-flow-20
====================================  ============  ============
worst setup                           +14.9         +15.0
track outputs                         +28.7         +15.4
``track_ready`` input                 +18.3         +42.8
refit                                 over +32.7    over +22.0
stub link (``stub_ready_q``)          +14.9         over +22.0
skew                                  100.0         92.8
mean arrival, top flops               526.2         510.9
mean arrival, tile flops              536.4         506.9
====================================  ============  ============

In the flow, top-flow-20 reads the track outputs at +17.2 ps and the refit
at +26.0 ps, so flat timing and the flow now agree within 2 ps on the
track link without a margin: the branch balance brings the top's and the
tiles' mean arrivals within 4 ps, and the port budgets count from that
mean in both views. The old check read top-flow-14's worst setup at
+16.3 ps and its track outputs at +26.9 ps.

mutants-3 and tile-mutants-1
----------------------------

The arguments for the surviving mutants now stand in the bench as
assertions (commit ``7c403e8``). Sign-off's bench may not reach inside the
design: its design check refuses a hierarchical reference and a bind alike
(``fail bench/inside: 1 places where the bench reaches inside the
design``). The bench therefore asserts the bounds at its ports and through
the reference model, in every sign-off bench and mutants run: at most 320
records enter one store half in an event, a lane drops no more than the
records it took, edge 4 exceeds edge 3 by at most 1,022 while edge 3 lies
in the array, and every core reset lasts at least 10 ns. The own check
``check-bounds`` runs the same bench in four states in the project's
simulator with checkers bound into the hit stores, the tiles and the
configuration core (``tb/htf_bounds.sv``). They assert the same bounds on
the design's own signals, and that the first stage of the commit-request
synchronizer and the request on the last edge of a core reset are 0 as the
core leaves reset.

The drop bound of 256 in the argument for 105 (top-signoff-3 above) is
wrong. A store half also drops records once its 16 candidates are taken,
so it can keep fewer than 64, and the workload run drops 277 records in one
half (with the bound set to 256: ``bound store_drops: half 1 of
htf_tb.dut.u_back.g_lane[7].u_store.u_store_bounds dropped 257 of 306
records, over 256``). The mutant still cannot be reached: at most 320
records enter a half (318 is the most seen), so the drop count stays below
512 and bit 9 is never set. The edge step reaches exactly 1,022 in
``+test=bins``. The synchronizer bound holds for core resets down to 7 ns
in ``+test=resets`` and breaks at 6 ns.

Each bound was seen to fail on a bad input. ``check-bad`` holds five cases
(``tests/cases/checks/cases.txt``): a 6 ns core reset gives ``bound
commit_sync: first stage 0 and commit request 1 on the last core reset
edge``, a 9 ns one ``core reset of 9.000 ns ... under the 10.0 ns
minimum``, and limits tightened to 300 records, 256 drops and a step of
1,000 give ``bound store_records: 301 records entered half 1``, ``bound
store_drops: ... dropped 257 of 306 records`` and ``bound edge_step: edge 4
exceeds edge 3 by 1011``. Sign-off's own bench check, run once on a scratch
copy with the bench's limits tightened in the same way and a 9 ns reset
added, failed with ``317 records entered the store half of lane 0, over
300``, ``lane 1 dropped 264 of 318 records``, ``edge 4 exceeds edge 3 by
1011 with edge 3 in the array, over 1000`` and ``core reset of 9.000 ns at
539.645 ns, under the 10.0 ns minimum``.

==================  =====  ============  ==============  ==============  ========
run                 level  drawn caught  control caught  survivors       time
==================  =====  ============  ==============  ==============  ========
mutants-2 (before)  top    27 of 30      19 of 20        9, 18, 22, 105  1,183 s
mutants-3           top    27 of 30      19 of 20        9, 18, 22, 105  1,708 s
tile-mutants-1      tile   29 of 30      20 of 20        27              332 s
==================  =====  ============  ==============  ==============  ========

mutants-3 and tile-mutants-1 are ``signoff run --only mutants`` at each
level with the new bench; tile-signoff-7 drew survivor 27 again. The new
assertions catch no survivor, as expected for mutants that no run within
the specification reaches.

Mutants 9 and 22 invert a gated clock (a tile FIFO entry's clock gate, and
the write clock of lane 0's hit memory). In a layout synthesized from such
RTL they would show only in sign-off's ``slack`` check, as half-cycle setup
paths: the clock gate's enable and the memory's write pins are checked
against the rising edge of their clock pin, which is then the falling edge
of ``clk``, so the paths into them get 339 ps less the uncertainty, and
hold gains half a period. A small netlist of ASAP7 cells timed at SS
reports the enable as a ``rising clock gating-check end-point clocked by
clk'``. No sign-off check compares a clock's edge with its intent, because
the equivalence and RTL checks compare the layout with RTL that already
carries the inversion, so such a layout fails only where one of these paths
is longer than about 300 ps. The memory's write pins are driven straight
from their registers, so 22 would most likely pass. No layout of either
mutant was built.
ci-schedule-1
-------------

``make ci`` ran every step one after the other, so CI took 81 minutes
(ci-rebuild-2). ``project.mk`` now gives each step a target of its own with
the steps it reads as prerequisites, and ``make ci`` runs them with
``make -k -j 8``. To size that schedule, the steps were run one at a time at
commit ``9a785df`` through their CI targets, each pinned to the same four
cores, while other work on the machine held a load average of 6 to 35. The
wall time and the largest process are the step's own line; the tree is the
sum over all of the step's processes, sampled every 2 s.

==========================  =========  ===============  ==========
step                        wall, min  largest process  tree
==========================  =========  ===============  ==========
function checks, tile       5.1        1.5 GB           5.0 GB
tile placement and flow     2.6        0.8 GB           0.8 GB
early check, tile           4.3        0.6 GB           1.2 GB
layout checks, tile         10.4       3.5 GB           4.3 GB
equivalence, tile           0.5        0.7 GB           0.9 GB
own checks, tile            0.2        0.4 GB           0.6 GB
bad inputs, reset           0.3        0.3 GB           0.2 GB
top placement and flow      13.3       2.3 GB           2.3 GB
early check, top            12.8       1.0 GB           2.0 GB
layout checks, top          33.5       8.2 GB           13.3 GB
equivalence, top            0.5        1.3 GB           1.5 GB
own checks and bumps, top   1.7        1.4 GB           1.4 GB
function checks, top        stopped    10.7 GB          22.6 GB
==========================  =========  ===============  ==========

The early checks ran with 2 cores, the others as committed. Both final
DEFs came out identical to those of tile-signoff-5 and top-signoff-5. All
eight bad inputs failed as they must, and the top's floorplan check failed
on the east region (70.2%) and passed as listed.

The top's layout checks end with the constraint checks, which trace each
mode on one core (``timing/func/SS/audit.tcl`` and
``timing/shift/SS/audit.tcl``) from about 880 s to 2,005 s, after every other
check had passed by 1,074 s:

.. code-block:: none

   PASS  slack        36 of 36 items passed, 881 s
   PASS  macros       19 of 19 items passed, 1074 s
   PASS  exceptions   3 of 3 items passed, 2005 s

The constraint checks of each routed level therefore run as a sign-off run
of their own beside the layout checks (commit ``596c118``), and each early
check starts as soon as its level is placed. The top's function checks were
stopped after 11 minutes, in the mutants, to keep within the memory left
on the machine: two proof processes had grown to about 11 GB each and the
step held 22.6 GB. Their time to the end was not measured here; the top's mutants
took 22 minutes in ci-rebuild-2. Because those proofs and the top's layout
checks could not be shown to fit beside each other in 47 GB, the top's
layout checks wait for the top's function checks.

The expected wall time of ``make ci`` follows from the chain through the
top. The tile's flow ends at about 3 minutes and the top's at about 16. The
top's function checks end at about 25 (3 minutes before the mutants, 22 in
them). The constraint checks of the top take about 21 minutes (the 19 of
the trace and the 2 of loading and extraction), so they end at about 37.
The layout checks without the constraint checks take about 18 minutes from
25, so CI should end after about 43 minutes. With ``TOP_LAYOUT_AFTER=``
empty it would end after about 37 minutes, at the cost of an unmeasured
overlap of memory. On an otherwise idle machine with the flows on 8 cores,
both should come out shorter.

====================  ==============  ==========================
target                before          after, expected
====================  ==============  ==========================
``make ci``           81 min          about 43 min
====================  ==============  ==========================

Not run: ``make ci`` or ``.ci/run`` end to end, the top's function checks
to their end, the split layout and constraint runs, and ``make signoff``,
since whole sign-off runs are scheduled apart. The memory of the tile's
whole run beside the top's flow was therefore not measured. Sizes are in
GiB, written GB as in the step lines.

tile-signoff-6, tile-signoff-7, top-signoff-6 and handoff-2
-----------------------------------------------------------

tile-signoff-6, a whole run of the reshaped tile (layout of tile-flow-7),
passed every check but ``record``, since ``runs/signoff.csv`` still held
the old tile's figures (``fail wire_length_um: 94969, recorded as 97659``).
tile-signoff-7, the same run with ``--record``, gave ``SIGNOFF PASS
htf_tile`` (``excerpts/tile-signoff-7.txt``) with the bench that asserts
the mutants' bounds. top-signoff-6, a whole run with ``--record`` at commit
``7ea526b`` on the layout of top-flow-20, gave ``SIGNOFF PASS htf_top``
with 29 checks passed (``excerpts/top-signoff-6.txt``). Both layouts were
rebuilt once more from the committed flow before these runs, and the final
DEFs came out byte for byte the same (SHA-256 ``afbc2585...`` for the tile,
``9126c7fa...`` for the top).

=============================  ==============  ==============  ==============  ==============
figure                         tile-signoff-5  tile-signoff-7  top-signoff-5   top-signoff-6
=============================  ==============  ==============  ==============  ==============
die (um)                       67.392 x 82.08  60.912 x 90.72  415.584 x       378.0 x
                                                               174.96          192.24
die area (um2)                 5,532           5,526           72,711          72,667
setup slack at SS              +36.2 ps        +22.7 ps        +27.2 ps        +30.0 ps
hold slack at FF               +7.5 ps         +8.4 ps         +10.2 ps        +10.4 ps
worst setup path               cell update     ``rterm`` to    track output    ``stub_valid``
                                               ``base``                        to ready
port skew about the mean (SS)  n/m             5.5 ps          7.8 ps          8.0 ps
clock slew at TT               n/m             30.3 ps         34.9 ps         36.6 ps
IR drop                        0.33%           0.60%           1.75% VDD       1.63% VSS
cell area (um2)                3,785           3,792           11,923          10,511
power at TT                    7.92 mW         7.87 mW         195.6 mW        192.3 mW
=============================  ==============  ==============  ==============  ==============

The tile's drop rose with its height, since it is fed from its M5 pins
alone. The top's worst drop is now on ``VSS`` at the northwest corner
(``clock_sram_9``); its ``VDD`` drop is 1.47%. The own checks of both
levels pass on the same layouts: floorplan (top outline 1.97, regions 60.5%
and 62.6%), four-state reset, bounds, SLVT (3.3% and 7.1%), cell update
(+21.3 ps), flat clock at SS, TT and FF and the scan flush of 4 and 38
chains. The own equivalence proofs of both final netlists gave EQUIVALENT
(``tools/logs/``).

handoff-2 is ``make reports`` on the same layouts. It wrote the hand-off
views of both levels, resolved and checked every SDC (each equals the
project's worst slacks), and regenerated ``doc/handoff_reports.rst``: the
cell-update path (+21.3 ps, 11 RVT and 1 LVT cells), the core clock at
each tile copy (latest 551.3 ps at SS, 408.8 ps at TT, 328.1 ps at FF) and
the tile's views against flat timing (views +26.0 ps, flat +15.0 ps at SS,
the flat worst inside tile 4). ``make DESIGN=htf_top handoff-bad`` failed
the SDC check on both bad inputs.

ci-rebuild-3
------------

``.ci/run`` from a fresh clone of commit ``8617aaf``, with an empty
``HOME``, a bare environment (``PATH`` and the kit's variables only) and an
empty build folder, ended with ``ci: every step passed`` in 3,203 s (53.4
minutes). From its 24th minute the clean release run (release-1 below) ran
beside it on the same 15 cores. Both final DEFs came out identical byte for
byte to those that tile-signoff-7 and top-signoff-6 judged. A first start
of the new schedule at commit ``e3c132c`` was stopped after ten minutes,
because the tile's twelve hand-off sessions, one at a time inside the
tile's flow step, held up the top's flow; they are now steps of their own.

======================  ========  ========  ==================  ========  ========
step                    minutes   largest   step                minutes   largest
======================  ========  ========  ==================  ========  ========
tile placement          0.8       0.8 GB    top placement       2.4       1.4 GB
tile flow               2.1       0.8 GB    top flow            6.8       2.1 GB
tile function checks    9.0       1.5 GB    top function        20.1      11.9 GB
tile early check        4.5       0.6 GB    top early check     9.2       1.0 GB
tile layout checks      8.6       3.6 GB    top layout checks   19.9      7.8 GB
tile constraint checks  11.3      0.9 GB    top constraint      41.2      2.0 GB
                                                                checks
tile hand-off           5.4       0.7 GB    top hand-off        8.0       1.4 GB
own checks, each        0.1-0.9   0.0-0.8   own checks, each    0.0-1.6   0.0-1.4
======================  ========  ========  ==================  ========  ========

The chain through the top sets the time: the tile's flow ends at 2.9
minutes, the top's at 12.1, and the top's constraint checks (sign-off's
``constrained``, ``sdc`` and ``exceptions``, one single-core trace for
each mode) then take 41.2 minutes beside the release run, against about 33
in a whole run alone (top-signoff-6). CI therefore stays above its
30-minute aim by the length of that trace, which no thread count shortens.
ci-rebuild-2 took 81 minutes with every step in series.
