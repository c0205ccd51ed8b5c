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
the region's size, so the flow then balances the three groups: it measures
the mean arrival of the west registers, of the east registers and of the
tile registers (each tile's clock pin plus ``TILE_CLOCK_LATENCY``, 235 ps,
the tile's own mean insertion at SS), and a group whose mean lies more than
``CLOCK_PAD_THRESHOLD`` (18 ps) before the latest group's gets one more
buffer at its root, in up to three rounds. In run top-flow-20 the three
groups came within 7 ps of each other and no buffer was added. As built
there, flat timing over both levels gives a latest insertion of 557.9 ps
and a skew of 92.8 ps at SS, 334.6 ps and 56.9 ps at FF, with derates,
setup +15.0 ps at SS and hold +8.4 ps at FF. In run top-flow-14, whose
tiles were shorter and array wider, the east group was the latest, the
west branch got one buffer and the tile trees one ahead of both tile
branches, and the skew was 100.0 ps at SS. Without the balance (run
top-flow-15) the skew was 112.4 ps.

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

Insertion is counted at SS from the ``clk`` port.

============================================  ==========
segment                                       budget
============================================  ==========
port to the trunk's end                       230 ps
trunk's end to a tile clock pin               100 ps
tile clock pin to a tile register             230 ps
sum                                           560 ps
sum with the 5% late derate                   588 ps
limit                                         646 ps
============================================  ==========

A top register gets the same 560 ps, with 330 ps below the trunk's end
shared between its region branch and local tree.

Skew is shared out as follows.

============================================  ==========
share                                         budget
============================================  ==========
registers inside one tile                     25 ps
between the eight tile clock pins             25 ps
between top registers and tile registers      25 ps
derates                                       45 ps
limit                                         120 ps
============================================  ==========

Below the trunk's end each register has about 330 ps of clock path that it
shares with no register in another tile or region. A 5% late derate on one
side and a 5% early derate on the other add 2 x 0.05 x 330 = 33 ps, which
leaves 12 ps of the derate share unused.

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
