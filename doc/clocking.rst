Clocking
========

The core clock ``clk`` (678 ps, or 625 ps in the fast grade) enters at the southwest corner of
``htf_top``, where the chip's clock spine ends beside the stub router. One
trunk carries it to the centre of the tile array. From the trunk's end a
balanced tree along the centre channel reaches the eight tile clock pins,
and two balanced branches reach the west and east regions. Every register
of both levels therefore shares the trunk, and only the part below the
trunk's end differs between any two of them.

The fabric clock ``ahb_hclk`` (2.5 ns) enters on the north edge above the
east region and clocks only the AHB-Lite slave, the working registers, the
committed copy and the fabric side of the handshakes. It is asynchronous to
``clk`` and has a small tree of its own.

Core clock tree
---------------

The trunk runs north from the ``clk`` pin through the west region to the
lane between the stub buffers, and then east along the centre channel to
the array centre, about 275 um in all. Its buffers sit in the west region
and in the centre channel, because the tiles accept no top cells.

The tile tree has three levels of branches in the centre channel. The
first goes 65.2 um to the middle of each outer vertical channel, the second
32.6 um to the middle of each tile column, and the last 2.2 um across the
channel to the clock pin of the north or south tile. Each tile pin lies at
the middle of the tile's inner edge, so the eight paths are equal by
construction at 100 um each.

The west and east branches leave the trunk's end along the centre channel
and feed a local tree in each region. Each branch is balanced to the mean
arrival at the tile registers. Each memory's clock pins get a buffer of
their own, fed from the net that feeds the nearest register leaf whose
path back to ``clk`` passes only buffers (never a clock gate). Hung on the
register leaves themselves, the memory pins made those leaves up to 40 ps
late and broke the clock slew limit (runs top-signoff-1 and top-flow-6 in
``runs/README.rst``).

Each branch has three buffers along the centre channel before its region
tree. The depth of the tree that the tree builder grows in a region follows
the region's size and the delay behind its clock gates, so the flow then
balances the three groups. It measures the mean late arrival of the west
registers, of the east registers and of the tile registers (each tile's
clock pin plus ``TILE_CLOCK_LATENCY``, 215 ps), and a group whose mean lies
more than ``CLOCK_PAD_THRESHOLD`` (18 ps) before the latest group's gets one
more buffer at its root, in up to three rounds. In run top-flow-32 the
first round read 485.1 ps for the west group, 505.5 ps for the east and
482.3 ps for the tiles on placement parasitics, so the west branch and the
tile tree got one buffer each, and the second round read 495.8, 495.7 and
512.1 ps. Routed and flat, the tile registers arrive 211.8 ps after their
clock pin on average (run top-flow-32 with tile-flow-17), so 215 ps stands
for the tile. In run
top-flow-14, whose tiles were shorter and array wider, the east group was
the latest, the west branch got one buffer and the tile trees one ahead of
both tile branches, and the skew was 100.0 ps at SS. Without the balance
(run top-flow-15) the skew was 112.4 ps.

Every clock buffer of both levels and every clock gate of the top is SLVT.
With the LVT buffers and RVT gates of release 1.1 the latest insertion at
SS was 612.5 ps and the skew 112.1 ps (run top-flow-27), against the
release's targets of 600 and 105 ps. The SLVT buffers took 80 ps off the
latest insertion (run top-flow-28), and the gates, which took about 40 ps
as RVT and take about 25 to 39 ps as SLVT, took the skew under its target
(run top-flow-29). Their leakage is small against the clock network's switching
power (:doc:`power`).

The port budgets count from the mean arrival at all registers of the
block. Flat, three quarters of them are tile flops, while the flow's view
of a tile is its timing model, so the flow's mean is that of the top's own
registers. The balance brings the two together only to within its
threshold. In run top-flow-32 the top's flops average 456.1 ps at SS and
the tiles' 471.7 ps (midway between early and late), so the flat mean lies
about 12 ps after the top's own. Flat timing then reads the stub inputs at
+4.0 ps at 625 ps, on ``stub_data[0]`` into ``u_feeder.in_word[0]``,
against +17.0 ps in the flow's own final timing, and the track link's
outputs, which come from registers beside their pins, are no longer the
worst paths. Earlier runs, up to top-flow-19, kept 25 ps of setup in hand
on the track link's ports, because flat timing had read them up to 20.5 ps
short in run top-flow-9, before the balance.

Budgets
-------

Insertion is counted from the ``clk`` port to the clock pin of a flop, flat
over both levels with each level's parasitics and the 5% derates of the
constraints. The registers fall into six groups by branch and by whether a
clock gate lies on their path, and each group's latest register is split
into the segments of its path. A segment holds its cells and the wires into
them, a gate's input wire counts in the tree above the gate, and the branch
to a tile ends at the tile's clock pin. Every path has at most one clock
gate. The figures are those of release 1.2 at SS (run top-flow-32 with
tile-flow-17), in ps with the number of cells in parentheses, and
``scripts/clock_budget.tcl`` writes the same rows for any pair of layouts.

====================  =============  =============  =============  =============  =============  =============
segment               west gated     west ungated   east gated     east ungated   tiles gated    tiles ungated
====================  =============  =============  =============  =============  =============  =============
flops                 5034           543            7294           1767           43776          4024
earliest              422.1          427.8          413.3          417.6          432.1          434.2
mean, midway          460.8          464.2          453.4          451.4          471.9          470.1
mean, late            491.7          493.1          484.0          480.3          503.7          500.9
latest                503.1          499.2          493.6          486.8          516.3          511.1

trunk                 189.7 (6)      189.7 (6)      189.7 (6)      189.7 (6)      189.7 (6)      189.7 (6)
branch                105.8 (4)      105.8 (4)      81.8 (3)       81.8 (3)       103.9 (3)      103.9 (3)
tree to gate or leaf  131.0 (3)      203.7 (6)      124.7 (3)      215.2 (6)      120.1 (4)      217.4 (7)
gate 1                25.5 (1)       \-             25.8 (1)       \-             39.1 (1)       \-
tree below gate 1     51.2 (2)       \-             71.5 (2)       \-             63.4 (2)       \-
total                 503.1          499.2          493.6          486.8          516.3          511.1
====================  =============  =============  =============  =============  =============  =============

The latest register of the block is a gated tile register, at 516.3 ps,
against the limit of 646 ps and the release's target of 600 ps. At FF the
latest insertion is 331.8 ps and the skew 64.6 ps. Against release 1.1
(run top-flow-27 with tile-flow-12, latest 612.5 ps in the east region)
the trunk is 35.8 ps shorter, the east and tile branches 38.1 and 20.0 ps
shorter (the west branch carries a pad buffer and is 3.4 ps longer), and
the top's gates 14 to 16 ps shorter. The tile's gates stay RVT. The table of release 1.1 and the change from
release 1.0 are in ``runs/README.rst`` (clock-budget-1).

Skew is read between the latest late arrival and the earliest early arrival
at any flop, with no credit for the path that the two share. In run
top-flow-32 the latest is a gated tile register and the earliest a gated
register of the east region (``u_feeder.g_config[0].step[1]``), so the two
share only the trunk.

============================================  ==========
share at SS, run top-flow-32                  skew
============================================  ==========
trunk, shared, derates only                   21.1 ps
east branch and tile branch                   31.1 ps
below the tap or the tile pin                 50.8 ps
sum                                           103.0 ps
target of the release, limit                  105 ps, 120 ps
============================================  ==========

The trunk's share is its late arrival less its early one (189.7 and 168.6
ps). The branch share is the tile branch's late delay less the east
branch's early one (103.9 and 72.8 ps), and the rest lies below them:
222.6 ps late under the tile pin against 171.9 ps early under the east
tap. The release's target leaves 2.0 ps.

Release 1.3 builds the same tree. On its layouts (top-flow-39 with
tile-flow-21) the flat latest insertion at SS is 527.0 ps at
``u_back.g_lane[0].u_store.closed[0]`` and the skew 91.7 ps, against the
earliest register ``u_feeder.g_config[1].gains[86]``, which leaves 13.3 ps
to the release's target. The share of the parts was not tabled again.

Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not come off the 300 ps input budget of the stub link
or the 340 ps output budget of the track link. The registers on the
``stub_`` and ``track_`` ports must lie within 25 ps of the mean arrival at
SS and at FF. They sit next to their pins at the leaves of the region
branches.

Modes
-----

=========  ==================  ===================  =====================================
mode       ``clk``             ``ahb_hclk``         settings
=========  ==================  ===================  =====================================
func       678 or 625 ps       2.5 ns               ``scan_en`` low
shift      10 ns               10 ns                ``scan_en`` high, every clock gate open
=========  ==================  ===================  =====================================

Clock gates use the ``htf_clock_gate`` wrapper, whose test enable is tied
to ``scan_en``. Each scan chain stays within one clock domain, so shift
mode needs no lockup latches between the two clocks.

Crossings
---------

The two clocks meet only in the configuration block. Each crossing is a
request and acknowledge handshake through the two-stage ``htf_sync``
wrapper, and the data that goes with it is held stable from the request
until the acknowledge. The paths of a crossing are bounded to one period of
the receiving clock with the clock latency ignored, and have no hold
check. The two clocks are not declared as asynchronous clock groups, because
that would remove the bound.

Resets
------

Each reset port is synchronized in the domain that it resets by an
``htf_reset_sync`` wrapper, whose two stages the port clears at once.
``rst_n`` also has a synchronizer in the fabric domain, so that the slave
can see that the core is in reset.

=================  ================  =============================================
port               clock             place of the synchronizer
=================  ================  =============================================
``rst_n``          ``clk``           centre channel, beside the trunk's end
``rst_n``          ``ahb_hclk``      north end of the east region
``ahb_hresetn``    ``ahb_hclk``      north end of the east region
=================  ================  =============================================

The core synchronizer sits at the trunk's end and not at the ``rst_n``
pin, so that ``core_rst_n`` reaches the registers of both regions over at
most about 187 um each way. Its release is timed as an ordinary synchronous
path in one core cycle. Its assertion runs from the ``rst_n`` pin through
the clear arc, which sign-off does not time, and is held to the bounds of
:doc:`specification` (Clocks and resets) by ``make
check-reset-assertion``. The tiles take their ``rst_n`` through the two
spine stages, together with the spine commands, and spread it over a
buffer tree of their own.

The minimum reset lengths and the behaviour at each reset are given in
:doc:`specification` (Clocks and resets).
