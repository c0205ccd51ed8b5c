Integration
===========

``htf_top`` is delivered as a hardened block for the track-trigger ASIC. It
contains eight copies of the hardened tile ``htf_tile`` and eleven SRAM
macros, and it is placed on the chip as one macro. The chip side drives the
stub link on the west edge, takes the track link on the east edge and
configures the block over AHB-Lite on the north edge.

Hand-off views
--------------

Each level is built with ``make all handoff`` and ``DESIGN`` set to its
name, the tile first. ``make handoff`` copies what the level above or the
chip takes into ``build/LEVEL/handoff/``:

=====================  ==============================================
view                   file (``LEVEL`` is ``htf_top`` or ``htf_tile``)
=====================  ==============================================
GDS                    ``LEVEL.gds``
LEF abstract           ``LEVEL.lef``
pin order              ``LEVEL.pins.txt``, every signal pin by edge and
                       in order along it, and ``LEVEL.pins.tcl``, the
                       same placement as ``place_pin`` commands
Liberty at SS, TT, FF  ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,
                       ``LEVEL_FF.lib``
netlist                ``LEVEL.v`` (final, with fill and taps left out)
SPEF at SS, TT, FF     ``LEVEL_SS.spef``, ``LEVEL_TT.spef``,
                       ``LEVEL_FF.spef``
SDC                    ``LEVEL.func.GRADE.CORNER.sdc`` for each speed
                       grade (``678`` and ``625``) and
                       ``LEVEL.shift.CORNER.sdc``, at SS, TT and FF
SDC check              ``sdc_check.txt``
=====================  ==============================================

None of these files is committed. All of them are written or copied from
the final layout of the build, so they follow the layout when it changes.
The Liberty views are written one corner at a time, each in a session of
its own, from constraints without a driving cell on the ports, so the
chip's own drivers time them. The SPEF of the top covers its own nets. For
flat timing the tile's SPEF is read once for each of the eight instances
``g_tile[t].u_tile``, as ``make -f Makefile -f checks.mk DESIGN=htf_top
check-clock`` does. The ASAP7 kit has one set of extraction rules, so the
three SPEF files of a level differ only in rounding.

Other files of the flow that an integrator may want stand in
``build/LEVEL/``: the placed DEF ``db/3_place.def``, read by sign-off's
early check, the final DEF ``final/LEVEL.def``, and the equivalence job and
its result under ``equiv/``.

Instantiation
-------------

``htf_top`` has no parameters. Its ports are listed in :doc:`interface`
(Top-level ports), and the supply pins ``VDD`` and ``VSS`` are the M9
straps of the LEF.

.. code-block:: systemverilog

   htf_top u_htf (
     .clk(core_clk), .rst_n(core_rst_n),
     .ahb_hclk(hclk), .ahb_hresetn(hresetn),
     .stub_valid(stub_valid), .stub_ready(stub_ready),
     .stub_data(stub_data), .stub_last(stub_last),
     .track_valid(track_valid), .track_ready(track_ready),
     .track_data(track_data), .track_last(track_last),
     .ahb_hsel(hsel), .ahb_haddr(haddr[11:0]), .ahb_htrans(htrans),
     .ahb_hwrite(hwrite), .ahb_hsize(hsize), .ahb_hwdata(hwdata),
     .ahb_hready(hready), .ahb_hreadyout(hreadyout), .ahb_hresp(hresp),
     .ahb_hrdata(hrdata),
     .scan_en(scan_en), .scan_in(scan_in[37:0]), .scan_out(scan_out[37:0])
   );

The block is placed as one macro at orientation N, FN, FS or S, so that its
M6 pins on the west and east edges stay on the horizontal layer. Its LEF
obstructs M1 to M9 over the whole outline, so no chip wire crosses it.

Pins
----

Pins on the west and east edges are on M6 and pins on the north and south
edges are on M7. Every group but the scan pins is placed at a pitch of
0.384 um in the order given, with ``y`` and ``x`` in um from the southwest corner of the die
(378.0 um by 192.24 um, as built in run top-flow-20).

=======  ==============================================  =======================================
edge     pins, in order                                  place
=======  ==============================================  =======================================
west     ``clk``, ``rst_n``                              south end, from y = 2
west     ``stub_data[0]`` to ``stub_data[63]``,          y = 83.472 to 108.816, centred on the
         ``stub_valid``, ``stub_last``, ``stub_ready``   line of the centre channel
east     ``track_data[0]`` to ``track_data[63]``,        y = 83.472 to 108.816
         ``track_valid``, ``track_last``,
         ``track_ready``
north    ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``,    x = 326.928 to 360.336, over the east
         ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,  region
         ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``,
         ``ahb_hrdata``, ``ahb_hreadyout``,
         ``ahb_hresp``, buses from bit 0
south    ``scan_en``, then ``scan_in[k]`` and             evenly over the edge, west to east
         ``scan_out[k]`` for ``k`` from 0 to 37
=======  ==============================================  =======================================

The outside of the block is timed with the following budgets. Each counts
from the mean clock arrival at the block's registers, and not from the
clock pin, so the insertion delay of the block's tree does not come off
the chip's share.

================  ============  ===========  ==============
interface         clock         input delay  output delay
================  ============  ===========  ==============
stub link         ``clk``       300 ps       300 ps
track link        ``clk``       340 ps       340 ps
AHB-Lite          ``ahb_hclk``  1.1 ns       1.1 ns
================  ============  ===========  ==============

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output carries
10 fF. In the project's constraints the mean arrival is taken from
sign-off's helper as the clock at the register nearest the mean at every
corner. In the handed-off SDC it is a number for each corner (see
Constraints below), and the registers and their arrivals are listed in
:doc:`handoff_reports` (Hand-off constraints).

Constraints
-----------

The project's SDC (``constraints/LEVEL.MODE.sdc``) sources sign-off's
helper for the mean clock arrival, which an integrator does not have. The
handed-off SDC holds the same constraints with that arrival resolved. For
each mode and corner, ``scripts/handoff/resolve_sdc.tcl`` reads the final
DEF with the SPEF and the Liberty of the corner in an OpenROAD session,
reads the project's SDC after the clock tree flag is set, propagates the
clocks and writes the constraints with ``write_sdc``. It then replaces
each ``-reference_pin`` by a plain number. An input delay gets the
register's late clock arrival added for ``-max`` and its early one for
``-min``, and an output delay loses the same arrival, which is how
OpenSTA reads a reference pin. The clocks stay propagated, so the file is
right only at its own corner and only on this layout.

``scripts/handoff/sdc_check.tcl`` then reads each file in a clean ``sta``
session, without ``SDC_READ_DIR`` and with nothing else sourced, on the
final netlist and the SPEF of the corner. The worst setup and hold slack,
overall and on the paths from the inputs and to the outputs, must equal
those of the project's constraints in the writing session to 0.05 ps, or
``make handoff`` fails. ``make DESIGN=LEVEL handoff-bad`` shows the check
failing on the project's own SDC, on the FF file read at SS, and on the
625 ps file read against the slacks of the 678 ps one. The functional
constraints take the period of the grade from ``CORE_PERIOD`` (678 ps
unless given), so each grade's file is resolved in a session of its own. The
results of run handoff-2 are in :doc:`handoff_reports` (Hand-off
constraints).

Note that the router of the flow reads an output delay with a reference
pin from the early arrival for setup (``tools/README.rst``), so the flow's
own port slacks differ from OpenSTA's by up to the spread of that
register's arrival.

Clocks and resets
-----------------

=================  ========  ========  ==============================================
clock              func      shift     notes
=================  ========  ========  ==============================================
``clk``            678 ps,   10 ns     enters at the southwest corner; flat
                   or 625                insertion 516.3 ps at SS in release 1.2
                   ps                    (:doc:`clocking`)
``ahb_hclk``       2.5 ns    10 ns     asynchronous to ``clk``
=================  ========  ========  ==============================================

=================  =======================  ==========================================
reset              minimum low time         resets
=================  =======================  ==========================================
``rst_n``          4 ``ahb_hclk`` periods   the core and the tiles
                   (10 ns, 15 core cycles)
``ahb_hresetn``    4 ``ahb_hclk`` periods   the AHB-Lite slave and working registers
                   (10 ns)
=================  =======================  ==========================================

Both clocks must run while a reset is low, because each reset port clears
a synchronizer in its clock domain and every other register takes its
reset from that synchronizer at a clock edge. The reset ports may be
asserted and released at any time with respect to either clock. The
sequence at power-up is as follows.

1. Start ``clk`` and ``ahb_hclk`` with ``rst_n`` and ``ahb_hresetn`` low.
2. Hold both resets low for at least 4 ``ahb_hclk`` periods (10 ns) with
   both clocks running. ``stub_ready`` and ``track_valid`` are low within
   625 ps of ``rst_n``, whatever value the registers start with.
3. Release both, in either order. Each domain leaves reset at the second
   rising edge of its clock that samples its port high. The AHB-Lite
   masters on the slave's bus must share ``ahb_hresetn``, so that none
   starts a transfer while the slave is still in reset.
4. Configure the block and commit the set (Configuration below).
   ``stub_ready`` stays low until the core has loaded the first commit.

Either reset can also be used alone later, with the effects given in
:doc:`specification` (Clocks and resets).

Tile pins and orientations
--------------------------

The tile's pins at orientation N are described in :doc:`floorplan` (Tile),
and ``htf_tile.pins.txt`` in the tile's hand-off lists each of them by edge
and in order. The inner edge carries ``clk``, the spine, the straps, the
reset, ``scan_en`` and the scan pairs, and the hit edge carries the hit bus.
The top places its eight copies in four orientations (:doc:`floorplan`,
Tile array), which move the edges and reverse the order along them as
follows.

===========  ========  ==========  ========================  ========================
orientation  copies    inner edge  order on the inner edge   hit edge, order on it
===========  ========  ==========  ========================  ========================
N            1, 3      south       west to east, as listed   west, south to north
FN           5, 7      south       east to west              east, south to north
FS           0, 2      north       west to east              west, north to south
S            4, 6      north       east to west              east, north to south
===========  ========  ==========  ========================  ========================

The orientation of each copy in the final layout is listed with its clock
figures in :doc:`handoff_reports` (Core clock at each tile).

Supply
------

``VDD`` and ``VSS`` are the only supplies of both levels. The grid and the
bumps are described in :doc:`power` (Grid, Bumps).

=====================  ========================================  ======================================
item                   ``htf_top``                               ``htf_tile``
=====================  ========================================  ======================================
supply pins            M9 straps, 1.8 um wide, 6 um pitch        M5 straps, 0.12 um wide, 11.904 um
                       a rail                                    pitch a rail
fed from               70 bumps of 16 um, 35 a rail, on a grid   the top's M6 straps, by a via at each
                       of 38 um by 28 um                         crossing
feed points            three on each M9 strap under a pad        the M5 pins
                       (``signoff/htf_top.bumps.toml``)
static IR-drop share   2% of the supply                          1% of the supply
drop in sign-off       1.47% on ``VDD``, 1.63% on ``VSS``        0.60% (run tile-signoff-7)
                       (run top-signoff-6)
power at the workload  192.3 mW at TT, with tiles and SRAMs      7.87 mW at TT (run tile-signoff-7)
                       (run top-signoff-6)
=====================  ========================================  ======================================

The drops of the two levels add, so a chip that feeds the block through
other bumps or another package must keep the top's part within its 2%. The
power is that of the testbench's workload (``+test=workload``, events of
256 stubs), and the SRAMs in it are taken at 1.5 mW each.

Configuration
-------------

The registers are listed in :doc:`interface`. Every access is a 32-bit word
access (``ahb_hsize`` = 2).

1. Write ``CURVATURE_STEP`` and ``GAIN0`` to ``GAIN7``.
2. Write 1 to ``CONTROL``. This sets ``COMMIT``.
3. Read ``CONTROL`` until ``COMMIT`` reads 0. ``COMMITTED_VALID`` is then 1
   and ``TAG`` holds the tag of the new set.
4. Send events. Every event whose first stub word is accepted after the
   core loaded the set uses it, and its trailer carries the same tag.

After power-up ``stub_ready`` stays low until the first commit has been
loaded by the core. The same holds after a core reset that follows a
fabric reset, because a fabric reset marks the committed copy invalid.
After a core reset alone the block loads the committed copy again by
itself and raises ``stub_ready`` without software.

Write ``CONTROL`` only while ``COMMIT`` and ``CORE_RESET`` read 0, and read
the counters only while ``CORE_RESET`` reads 0. Any other such access gets
an ERROR response and changes nothing, whatever the write data
(:doc:`interface`, Where requests meet). The working registers may be
rewritten while a commit is pending, and the commit keeps the values that
it copied.

Scan
----

The block has 38 mux-D scan chains and one ``scan_en``. Chain ``4 * t + i``
is chain ``i`` of tile ``t``, chains 32 to 36 hold the core registers of
the top, and chain 37 holds its fabric registers. Each chain is in one
clock domain.

In shift mode ``scan_en`` is high, both clocks run at 100 MHz and every
clock gate is held open. Capture uses the functional clocks with
``scan_en`` low. ``scan_en`` is timed in shift mode like the chain ports:
it may change from 0 to 2 ns after a shift edge, counted from the mean
clock arrival. The block needs it settled 1.88 ns at SS (0.99 ns at FF)
after it changes at the pin, before the next shift edge, which leaves
6.1 ns of the 8 ns that the budget allows. A tile alone needs 1.34 ns of
that at SS (``make scan-enable`` on top-flow-68 and tile-flow-23). The scan flops of the library have an inverting output,
so a chain can invert the data between ``scan_in`` and ``scan_out``. The
length and polarity of each chain are taken from the delivered netlist.

Memory models
-------------

The SRAMs are the example macros of the ASAP7 flow platform
(``fakeram_256x64`` for the stub buffers, ``fakeregfile_128x64`` for the
hit stores and ``fakeregfile_64x64`` for the track buffer). They come with
a LEF abstract and a Liberty view at the typical corner only, and have no
layout.

* The top's GDS holds the memory cells empty, and they must be filled
  with real layouts before the chip is checked.
* Timing at SS and FF uses the typical view with a 10% derate on each
  memory, so every slack on a path into or out of a memory, and every
  Liberty arc of the top that passes through one, is an estimate.
* Each memory is taken at 1.5 mW, so the power and IR-drop figures of the
  top are estimates.
* The handed-off SDC of the top keeps the 10% derate on the memories. It
  must be taken out when views with corners of their own replace them.
* The hold buffers at the memory inputs were sized against the typical
  view with its derate.

When real memory views are available, the top must be timed and checked
again with them.

Tile views against flat timing
------------------------------

The top's flow and sign-off time each tile by its Liberty view. The
project's flat check (``make -f Makefile -f checks.mk DESIGN=htf_top
check-clock``) reads both netlists and the SPEF of each level instead.
``make DESIGN=htf_top model-vs-flat`` times the top both ways in the same
timer and with the same constraints, at SS, TT and FF, and writes
``build/htf_top/reports/model_vs_flat.txt``. The figures of run handoff-2
are in :doc:`handoff_reports` (Tile views against flat timing). Flat
timing also covers the paths inside the tiles, which the views leave out:
in run handoff-2 the worst flat setup path at SS (+15.0 ps) lies inside
tile 4 (``edge_6`` of its edge pipeline, see Tile timing within the top
below), and the worst path that the views see is in the top's refit
(+26.0 ps). The difference at a corner therefore bounds how
far the views err on the top's worst path. An integrator who times the chip
with the views should keep at least that much slack in hand at the block's
ports.

Tile timing within the top
--------------------------

The tile is signed off with an ideal clock at its ``clk`` port. Its
functional constraints create the core clock (678 or 625 ps) on the port with no source
latency and no transition of its own, drive the port with a
``BUFx4_ASAP7_75t_R`` as they do every input, and set 20 ps of setup and
8 ps of hold uncertainty with the 5% derates. The timer therefore sees at
the tile pin the delay and slew of that buffer driving the pin's net. In
the top the clock reaches each pin through the trunk and the three levels
of tile branches (:doc:`clocking`, Core clock tree), under the same
uncertainty and derates.

The table sets the clock that the tile's constraints give at its pin
against the clock that the top delivers there, flat over both levels with
the SPEF of each level, in run handoff-3. Both are read at the load of the
pin's net (the input of the tile's root clock buffer), with the late
arrival over the early one and the late rising slew. The delivered figures
span the eight copies. ``make reports`` regenerates them for every copy in
:doc:`handoff_reports` (Clock at the tile pins).

======  ===============  ==========  =====================  ===================  ==========
corner  tile alone,      tile alone  top, late arrival      top, early arrival   top, slew
        arrival (ps)     slew (ps)   (ps)                   (ps)                 (ps)
======  ===============  ==========  =====================  ===================  ==========
SS      3.4 / 2.5        16.1        309.2 to 313.4         274.2 to 278.0       13.5 to 13.9
TT      2.3 / 1.7        10.9        231.7 to 234.9         205.5 to 208.4       9.6 to 9.9
FF      1.8 / 1.4        8.1         187.2 to 190.0         166.1 to 168.6       8.0 to 8.2
======  ===============  ==========  =====================  ===================  ==========

The top delivers a sharper edge than the tile assumes at SS and TT and the
same edge at FF, so the tile's own tree is no slower in the top than in its
sign-off. The insertion up to the pin does not count on paths inside a
tile, because both registers share it. It counts on the tile's ports, whose
budgets are taken from the mean clock arrival at the registers of both
levels (:doc:`clocking`, Budgets).

In run handoff-3 the worst flat setup path at SS whose launch and capture
registers lie in one tile copy runs from ``rterm_5[1]`` to
``edge_6[1][17]`` in ``g_tile[4].u_tile``, with +15.0 ps of slack. Timed on
the tile alone with its own constraints and SPEF, in the same timer and
through the same gates, the path has +37.5 ps. The tile's worst setup path
alone ends elsewhere (at ``base_5[14]``, +20.4 ps in this timer, and from
``rterm_4[1]`` to ``base_5[14]`` at +22.7 ps in run tile-signoff-7), so the
22.7 ps of the tile's sign-off and the 15.0 ps of flat timing belong to two
different paths.
The difference of 22.5 ps on the ``edge_6`` path splits as follows.

=====================================================  ======  ======  ===========
part                                                   alone   flat    effect on
                                                       (ps)    (ps)    slack (ps)
=====================================================  ======  ======  ===========
launch clock at the tile pin, late                     3.40    310.80  -307.39
capture clock at the tile pin, early                   2.48    275.53  +273.05
credit for the common clock path                       8.34    42.55   +34.20
launch clock from the pin to the register, late        225.70  225.00  +0.70
capture clock from the pin to the register, early      194.71  194.16  -0.56
setup time                                             32.14   32.56   -0.42
setup uncertainty                                      20.00   20.00   0.00
data path from the launch clock pin                    564.82  586.87  -22.05
slack                                                  37.47   15.00   -22.47
=====================================================  ======  ======  ===========

The top's tree brings the launch clock to the tile pin 307.4 ps later than
the driving cell of the tile's constraints, and the capture clock 273.1 ps
later. The 35.3 ps between the two is the late and early derate on the
shared trunk and branches, and it costs 34.3 ps of slack. Both registers
hang on the same branch of the tile's tree down to its first level
(``clkbuf_1_0__f_clk``), so the credit for the common clock path returns
34.2 ps of it, and the clock up to the pin costs 0.1 ps in all.

The sharper edge at the pin (13.9 ps flat against 16.1 ps alone) makes the
tile's root buffer faster. The launch branch gains 0.70 ps and the capture
branch 0.56 ps, which leaves +0.14 ps. The setup time grows by 0.42 ps with
the slower edge at the capture register's data pin. The uncertainty is
20 ps in both sets of constraints.

The data path has the same cells and the same SPEF in both sessions, and
every gate and wire on it keeps its delay to within 0.5 ps but the last
one. The exclusive-or ``_22683_`` (``XOR2x2_ASAP7_75t_L``, pin ``A`` to
``Y``) takes 37.75 ps alone and 59.80 ps flat. The router's timer is read
here as adding delay to a gate whose other inputs may switch together with
the edge on the path. Its reports show the added delay only where the
windows below overlap, but no description of the rule was found. Alone, the other input ``B`` settles by 379.8 ps, 10.1 ps before
the earliest edge on ``A`` (389.9 ps), so nothing is added. Flat, ``B`` may
switch until 686.5 ps and ``A`` from 662.4 ps. The two windows overlap
because the earliest arrivals are taken with the early derate and the
latest with the late one over the whole shared clock path, and the credit
for the common path applies to the path's slack but not to these windows.
The added 22.05 ps (21.0 ps before the derate) is thus pessimism of the
flat timing and not a property of the tile.

The parts add up to the difference: -34.34 ps of clock to the pin, +34.20 ps
of credit, +0.14 ps in the tile's tree, -0.42 ps of setup time and
-22.05 ps of data path give -22.47 ps.

On the layouts of release 1.1 (run handoff-4) the worst flat setup path
inside a tile copy is a cell update in ``g_tile[3].u_tile``, from
``layer_map[96]`` to ``flag[12]`` of column 1, at +21.2 ps both alone and
flat: the credit for the common clock path returns the spread of the clock
at the pin, and no gate on the path is charged for switching inputs.

At TT and FF the worst path inside a tile copy ends at
``g_fifo[3].u_fifo.count[4]``, from ``g_fifo[0].u_fifo.count[2]`` in
``g_tile[1].u_tile`` at TT (+215.6 ps) and from ``g_fifo[0].u_fifo.count[1]``
in ``g_tile[6].u_tile`` at FF (+318.7 ps).
It reads the same alone and flat to 0.01 ps, since no gate on it is
charged for switching inputs. The figures of each corner are regenerated
by ``make reports`` (``make DESIGN=htf_top tile-timing`` for the sessions
alone) in :doc:`handoff_reports` (Tile path within the top).

What was checked
----------------

=============================================  =============================================
item                                           where
=============================================  =============================================
sign-off of both levels, on the layouts that   ``SIGNOFF PASS`` in runs tile-signoff-7 and
the flow builds                                top-signoff-6 (``README.md``)
final netlists against the RTL                 the equivalence proof of each level
                                               (``tools/logs/``)
handed-off SDC, stand-alone, every mode and    ``make handoff``, :doc:`handoff_reports`
corner of both levels                          (Hand-off constraints)
tile views against flat timing, SS, TT, FF     ``make DESIGN=htf_top model-vs-flat``,
                                               :doc:`handoff_reports`
core clock insertion and skew at each tile     ``make reports``, :doc:`handoff_reports`
copy, flat, SS, TT, FF
clock at each tile pin and the tile's worst    ``make DESIGN=htf_top tile-timing``,
path within the top, alone and flat, SS, TT,   :doc:`handoff_reports`
FF
worst cell-update path of the tile             ``make -f Makefile -f checks.mk
                                               DESIGN=htf_tile check-cell-update``,
                                               :doc:`handoff_reports`
=============================================  =============================================

The following were not checked:

* the block with real memory views, or with memories that have a layout;
* the handed-off SDC in any timer but OpenSTA, and the handed-off views
  in the chip's own flow;
* shift mode flat over both levels, which only the tile's views and the
  top's own sign-off time;
* the Liberty views of the top against the top's flat timing (only the
  tile's views are compared with flat timing);
* IR drop and power with the chip's package, bumps or workloads;
* the hand-off sessions of run handoff-2 read the layouts of runs
  tile-flow-7 and top-flow-20, which tile-signoff-7 and top-signoff-6
  judged, without rebuilding them.
