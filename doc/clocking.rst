Clocking
========

The core clock ``clk`` (678 ps) enters at the southwest corner of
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
clock pin plus ``TILE_CLOCK_LATENCY``), and a group whose mean lies more
than ``CLOCK_PAD_THRESHOLD`` (18 ps) before the latest group's gets one more
buffer at its root, in up to three rounds. In run top-flow-27, with 250 ps
for the tile, the first round read 602.3 ps for the west group, 582.4 ps
for the east and 562.0 ps for the tiles on placement parasitics, so the
east branch and the tile tree got one buffer each, and the second round
read 590.3, 593.9 and 598.0 ps. The two buffers add about 15 ps to every
east register and about 36 ps to every tile register at SS. Routed and
flat, the mean late arrivals of the six groups of the budget table lie
between 588.0 and 593.1 ps at SS, and the tile registers arrive 245.0 ps
after their clock pin on average (run top-flow-27 with tile-flow-12). In
run top-flow-14, whose tiles were shorter and array wider, the east group
was the latest, the west branch got one buffer and the tile trees one
ahead of both tile branches, and the skew was 100.0 ps at SS. Without the
balance (run top-flow-15) the skew was 112.4 ps.

The port budgets count from the mean arrival at all registers of the
block. Flat, three quarters of them are tile flops, while the flow's view
of a tile is its timing model, so the flow's mean is that of the top's own
registers. The balance brings the two together: in run top-flow-20 the
top's flops average 510.9 ps at SS and the tiles' 506.9 ps (midway between
early and late), and flat timing reads the track outputs at +15.4 ps
against +17.2 ps in the flow, with no margin of the flow's own. Earlier
runs, up to top-flow-19, kept 25 ps of setup in hand on the track link's
ports, because flat timing had read them up to 20.5 ps short in run
top-flow-9, before the balance.

Budgets
-------

Insertion is counted from the ``clk`` port to the clock pin of a flop, flat
over both levels with each level's parasitics and the 5% derates of the
constraints. The registers fall into six groups by branch and by whether a
clock gate lies on their path, and each group's latest register is split
into the segments of its path. A segment holds its cells and the wires into
them, a gate's input wire counts in the tree above the gate, and the branch
to a tile ends at the tile's clock pin. Every path has at most one clock
gate. The figures are those of release 1.1 at SS (run top-flow-27 with
tile-flow-12), in ps with the number of cells in parentheses, and
``scripts/clock_budget.tcl`` writes the same rows for any pair of layouts.

====================  =============  =============  =============  =============  =============  =============
segment               west gated     west ungated   east gated     east ungated   tiles gated    tiles ungated
====================  =============  =============  =============  =============  =============  =============
flops                 5032           505            7228           1808           43776          4024
earliest              502.4          504.4          500.5          514.5          512.6          513.3
mean, midway          551.1          554.1          552.7          553.8          555.6          554.7
mean, late            588.0          588.9          590.5          589.1          593.1          590.6
latest                598.5          599.9          600.8          612.5          603.4          598.8

trunk                 225.5 (6)      225.5 (6)      225.5 (6)      225.5 (6)      225.5 (6)      225.5 (6)
branch                102.4 (3)      102.4 (3)      119.9 (4)      119.9 (4)      123.9 (3)      123.9 (3)
tree to gate or leaf  194.8 (4)      272.0 (6)      145.2 (3)      267.1 (6)      144.4 (4)      249.3 (7)
gate 1                39.9 (1)       \-             42.0 (1)       \-             33.3 (1)       \-
tree below gate 1     35.9 (1)       \-             68.2 (2)       \-             76.2 (2)       \-
total                 598.5          599.9          600.8          612.5          603.4          598.8
====================  =============  =============  =============  =============  =============  =============

The latest register of the block is an ungated one in the east region, at
612.5 ps, against the limit of 646 ps and the release's target of 600 ps.
At FF the latest insertion is 365.6 ps (run top-flow-27 with tile-flow-12).
Against release 1.0 (run top-flow-20) the latest insertion grew by 54.6 ps,
of which 43.2 ps lie in the region tree, whose ungated leaves now sit six
buffers below the tap (four in top-flow-20) to match the gated leaves
beside them, 12.9 ps in the buffer that the balance added to the east
branch, and -1.4 ps in the trunk. The tiles moved by about the same, 36 ps
in the buffer ahead of the tile tree and 15 ps more below the tile pin
behind the tile's gated array.

Skew is read between the latest late arrival and the earliest early arrival
at any flop, with no credit for the path that the two share. In run
top-flow-27 both are east registers, so the trunk and the east branch
contribute their derates only.

============================================  ==========
share at SS, run top-flow-27                  skew
============================================  ==========
trunk, shared, derates only                   25.2 ps
east branch, shared, derates only             13.3 ps
east region below its tap                     73.5 ps
sum                                           112.1 ps
limit                                         120 ps
============================================  ==========

Of the 112.1 ps, 55.5 ps are the derates, 5% late on the latest path and
5% early on the earliest (0.05 x (583.3 + 526.8) ps at nominal delay), and
56.5 ps are the nominal spread below the east tap. That spread lies between
gated registers whose gate sits three buffers below the tap and ungated
registers six buffers below it. In release 1.0 (run top-flow-20) the two
extremes were a west register and a tile register, 34.4 ps apart at their
branches and 33.0 ps below them, for a skew of 92.8 ps. The release's
target for the skew is 105 ps at SS.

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
func       678 ps              2.5 ns               ``scan_en`` low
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
``htf_reset_sync`` wrapper. ``rst_n`` also has a synchronizer in the fabric
domain, so that the slave can see that the core is in reset.

=================  ================  =============================================
port               clock             place of the synchronizer
=================  ================  =============================================
``rst_n``          ``clk``           centre channel, beside the trunk's end
``rst_n``          ``ahb_hclk``      north end of the east region
``ahb_hresetn``    ``ahb_hclk``      north end of the east region
=================  ================  =============================================

The core synchronizer sits at the trunk's end and not at the ``rst_n``
pin, so that ``core_rst_n`` reaches the registers of both regions over at
most about 187 um each way. The net is timed as an ordinary synchronous
path in one core cycle. The tiles take their ``rst_n`` through the two
spine stages, together with the spine commands, and spread it over a
buffer tree of their own.

The minimum reset lengths and the behaviour at each reset are given in
:doc:`specification` (Clocks and resets).
