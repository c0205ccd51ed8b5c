Power
=====

``htf_top`` has one supply, ``VDD``, and one ground, ``VSS``. The top
carries a mesh on M8 and M9 that is fed from bumps above the die. Straps on
M7 and M6 take the supply down to the M5 supply pins of the eight tiles and
to the M5 straps and rails of the top's own cells. Each tile has a grid of
its own within M1 to M5.

Grid
----

The figures are those of ``flow/htf_top/pdn.tcl`` and the tile's grid
script. The pitch is that of each rail.

=========  ===========  ==========  =====================  ==========================
layer      direction    width       pitch of each rail     level
=========  ===========  ==========  =====================  ==========================
M9         vertical     1.8 um      6 um                   top
M8         horizontal   1.8 um      6 um                   top
M7         vertical     0.544 um    5.4 um                 top
M6         horizontal   0.576 um    5.4 um                 top, over tiles and regions
M5         vertical     0.12 um     2.976 um               top regions (1.92 um over
                                                           the SRAMs)
M2         horizontal   rail        one a row              tile, and top regions
M1         horizontal   rail        one a row              tile, and top regions
=========  ===========  ==========  =====================  ==========================

``VDD`` and ``VSS`` straps alternate on every layer, so a strap of the other
rail lies half a pitch away. Each tile has a grid of its own within M1 to
M5. The top's M6 straps cross the tiles' M5 straps and join them with vias
wherever they cross. The M5 straps of the top also run over each SRAM,
which blocks M1 to M4 only, and join the macro's M4 supply pins. M9 and M8
carry no signal. The M8 and M9 straps stay under 1.805 um, the width from
which the technology asks for two cuts in each via.

Bumps
-----

The bumps are 16 um square on a grid of 38 um in ``x`` and 28 um in ``y``
centred on the die: ``x = 18.0 + 38 i`` (``i`` = 0 to 9) and
``y = 12.12 + 28 j`` (``j`` = 0 to 6), in um from the southwest corner of
the die, 70 bumps in all. A bump is ``VDD`` where ``i + j`` is even and
``VSS`` where it is odd, so each rail has 35 bumps.

Every pad covers two or three M9 straps of its own rail. The top's sign-off
configuration takes each bump as three feed points on each such strap,
at the pad's centre line and 4 um to either side
(``signoff/htf_top.bumps.toml``, written by ``make DESIGN=htf_top bumps``
from the final DEF; ``make DESIGN=htf_top bumps-check`` fails if the
committed file is stale).

A first grid of 40 um by 40 um left the cells and SRAMs in the die's
corners 40 um or more from a bump of their own rail, and sign-off read
2.67% of drop on ``VDD`` there (run top-signoff-1). On the die of run
top-flow-14, 415.584 um wide, columns 40 um apart gave ten columns with
28 um to either edge, and sign-off read 2.16% at the northwest hit memory
(run ir-1); eleven columns 38 um apart left 18 um. The die of run
top-flow-20 is 378.0 um wide and 192.24 um tall: ten columns 38 um apart
leave 18 um to the east and west edges, and seven rows 28 um apart leave
12 um to the north and south edges, where six rows 30 um apart would
leave 21 um.

Drop budget
-----------

Static IR drop may be at most 3% of the supply on each rail. The drops of
the two levels add, so the budget is split between them.

==========================================  ==========
part                                        share
==========================================  ==========
bumps to the tile pins and the top's rails  2%
tile pins to the tile's rails               1%
==========================================  ==========

The planned power at the typical corner is 120 mW (2.0 W/mm2). About
104 mW of it comes from 305,000 cells at about 0.34 uW each at 1.475 GHz,
and the rest from the eleven SRAMs, each taken at 1.5 mW. The measured
power is larger (Power at the workload, below), and the drop figures are
measured at it.

=============  =======  ===========
region         SRAMs    SRAM power
=============  =======  ===========
west           6        9.0 mW
east           5        7.5 mW
=============  =======  ===========

At 0.7 V the planned current is 171 mA a rail, or about 4.9 mA a bump. A
hand estimate of the M8 and M9 mesh alone, taken as a uniformly loaded
sheet held at the supply over each pad, gives a drop of 0.4%. The rest of
the top's 2% is left for M7 down to the rails and for the vias, which such
an estimate does not capture. The level figures are measured by sign-off's
drop check, the top's at the top workload's power with the bumps above as
its only sources, and the tile's with its M5 pins as sources. Sign-off
reads 1.50% on ``VDD`` and 1.59% on ``VSS`` at the top at 678 ps, and
1.60% and 1.71% at 625 ps (run release-8), and at most 0.62% and 0.67% in the
tile at the two grades (run release-7), so the worst sum is 2.38% against the 3%
limit. Release 1.0 read 1.47%, 1.63% and 0.60% (runs
top-signoff-6 and tile-signoff-7).

Note that the SRAM power is an assumed figure and not a result of their
models, so every drop figure at the top is an estimate until real memory
views replace them.

Power at the workload
---------------------

Sign-off measures power at the typical corner on the testbench's workload
run, back-to-back events of 256 stubs with the track link always ready. The
activity of an RTL simulation of that run is annotated on the final netlist
with its parasitics, so glitches are left out. Each level's power by unit
and group is in :doc:`power_report`, which ``make power-report`` writes from
the whole sign-off runs of both levels.

The top's figure is the sum of four parts:

* its own cells, from the per-instance power of its netlist
* each of the eight tiles, counted with the power of the tile's own sign-off
  run, which takes the activity of copy 0 (``g_tile[0].u_tile``) in the
  top's workload
* the internal power that the typical Liberty views of the eleven SRAMs
  state for the workload's activity at their pins
* 1.5 mW for each SRAM, the figure of the requirements for the drop, which
  the top's limits give sign-off and which it adds on top of the views

=================================  ===========  ===========  ============  ============  ========================
part                               release 1.0  release 1.1  release 1.2,  release 1.2,  rests on
                                   mW           mW           678 ps, mW    625 ps, mW
=================================  ===========  ===========  ============  ============  ========================
tile, clock network                1.71         1.46         1.55          1.68          layout
tile, registers                    4.43         2.64         2.64          2.86          layout
tile, combinational                1.73         1.62         1.58          1.71          layout
**tile, total**                    **7.87**     **5.72**     **5.78**      **6.24**
top's own cells, clock network     7.85         8.77         8.65          9.34          layout
top's own cells, registers         17.74        12.07        12.03         12.99         layout
top's own cells, combinational     6.35         6.20         6.23          6.72          layout
eight tiles, each at its own run   62.95        45.75        46.20         49.96         the tile's run
SRAMs, their Liberty               80.91        80.92        80.91         87.51         typical views, estimate
SRAMs, 1.5 mW each                 16.50        16.50        16.50         16.50         the requirements' figure
**top, total**                     **192.31**   **170.21**   **170.52**    **183.03**
=================================  ===========  ===========  ============  ============  ========================

Release 1.0's figures are those of run release-1 (the layouts of
tile-signoff-7 and top-signoff-6), release 1.1's those of runs
tile-signoff-8 and top-signoff-8, and release 1.2's those of the record
runs on tile-flow-17 and top-flow-32 (``runs/README.rst``). The top's own
clock network grew by 0.92 mW in release 1.1 with its 93 new clock gates
and the deeper tree behind them, while its registers drew 5.67 mW less.
Release 1.2 draws about the same at 678 ps: its SLVT clock network has a
shorter tree, and the SLVT cells that repair took for 625 ps add 0.12 mW of
leakage at TT. At 625 ps every part but the fixed 1.5 mW a memory scales
with the clock, to 183.0 mW at the top and 6.24 mW a tile.

Release 1.3 draws 5.84 mW a tile and 171.0 mW at the top at 678 ps (6.31
and 183.6 mW at 625 ps), in runs tile-signoff-11, tile-signoff-12 and
top-record-3. Each tile draws 0.06 mW more, with the 440 hold buffers and
the SLVT cells of its crosstalk repair, and the eight copies make most of
the top's 0.5 mW rise. The top's own cells lost 126 uW of leakage at TT to
the step back to slower flavours and gained 1,030 hold buffers and larger
scan flops; these parts were not measured apart, and the table by unit was
not renewed for release 1.3.

Release 1.7 draws 5.84 mW a tile and 171.6 mW at the top at 678 ps (6.31
and 184.2 mW at 625 ps), in the whole runs release-7 (tile) and release-8
(top). The table by unit in :doc:`power_report` is that of these runs at
678 ps. The top's hold buffers draw 1.06 mW there, with the 5,049 hold
buffers of its layout.

The SRAM views state 8.1 mW for each register file and 4.1 mW for each stub
RAM at the workload, almost all of it internal power of read and write
accesses, and sign-off adds the 1.5 mW of the requirements to each. Half of
the top's figure (97.4 mW in release 1.0) therefore rests on the typical
SRAM views and on the assumed figure, and is an estimate. The plan's
120 mW took the SRAMs at 1.5 mW each alone, and 0.34 uW a cell for about
305,000 cells. The block has about 206,000 cells (18,726 a tile and 56,552
at the top in release 1.0), but registers run at 1.7 to 3.1 uW each when
their clock runs free.

A tile does not draw more at the top than in its own run. Sign-off's
``macro`` group of the top (160.4 mW in release 1.0) holds the SRAMs'
80.9 mW, the 16.5 mW that it adds for them and the eight tiles at 7.87 mW
each (62.95 mW). Taking the SRAMs at their views' 80.9 mW alone leaves
79.4 mW, or 9.9 mW a tile, for the tiles, which is where a reading of
9.9 mW a tile comes from. Every copy counts with copy 0's activity. With
copies 4 and 7 as the measured instance, the tile's power check read
5.73 mW and 5.75 mW on the layout of tile-signoff-8 (run tile-copies-1),
against 5.72 mW for copy 0.

