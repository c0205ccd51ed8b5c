tofana-htf specification
========================

tofana-htf is the Hough-transform track finder of a track-trigger ASIC. One
block serves one detector sector and takes every 18th bunch crossing, so it
must finish an event of up to 256 stubs every 640 core cycles (434 ns at
1.475 GHz). It is built in ASAP7 as a top level, ``htf_top``, that holds eight
copies of one hardened tile, ``htf_tile``, and eleven SRAM macros.

Ports, words and registers are defined in :doc:`interface`. This document
defines the function, the arithmetic, the event flow, the clocks and resets,
and the physical plan. The reference model in ``model/`` computes the
results defined here bit for bit.

Sizes
-----

The sizing parameter ``COLUMNS_PER_TILE`` is set in ``htf_pkg`` and nowhere
else. It is 4, so the array has 32 columns of 64 angle bins, and each tile
holds 4 columns, or 256 cells. The first synthesis gave 18,726 cells a tile
(5,975 registers), well below the planned 34,000, so the parameter stays at
its largest allowed value and the planned size of a tile is taken as about
19,000 cells. The top's own logic synthesized to 56,223 cells (14,984
registers) against its estimate of 33,000, most of them in the candidate
tables, the refit and the track buffer; at the frozen RTL it is 56,658
cells (15,049 registers). Gating the top's data registers by their load
enables for release 1.1 turned load multiplexers into clock gates, and the
top's own logic now synthesizes to 55,932 cells (15,050 registers, 116
clock gates).

Release 1.0 froze the RTL at commit ``e92ce42``, on which both levels
passed their whole sign-off runs. Release 1.1 changes the RTL only by clock
gates that lower the power (Power and area of release 1.1, below), and
rebuilds both levels from it. A change after a release is an engineering
change, made as a patch and a script on that release's database.

================================  =================================================
item                              value
================================  =================================================
tiles                             8
columns per tile                  ``COLUMNS_PER_TILE`` = 4
columns                           32 (``8 * COLUMNS_PER_TILE``)
column offset                     ``COLUMN_OFFSET`` = 16 (``4 * COLUMNS_PER_TILE``)
angle bins per column             64, 1024 angle units each
stubs per event                   at most 256
layers                            8, a cell is flagged at 5
column FIFO                       16 records
hit store                         64 records and 16 candidates per half
track buffer                      64 words
================================  =================================================

Stub arithmetic
---------------

A stub carries an angle ``phi`` (16 bits, unsigned), a radius ``r`` (12 bits,
unsigned) and a layer (3 bits). The configuration holds the curvature step
``step`` (10 bits, unsigned, 0 to 1023). As a stub is written into a stub
buffer, the feeder computes

.. code-block:: none

   rterm = floor(r * step / 4096)

so ``rterm`` lies in 0 to 1022 for every register value, and the bound of
``rterm`` below 1024 holds by construction. ``rterm`` is stored in bits 63:48
of the stub word, whose upper six bits are zero.

Global column ``c`` (0 to ``8 * COLUMNS_PER_TILE - 1``) covers the curvature
steps ``k = c - COLUMN_OFFSET`` to ``k + 1``. Its two edges for a stub are

.. code-block:: none

   e0 = phi + rterm * (c - COLUMN_OFFSET)
   e1 = e0 + rterm

and the column marks the bins ``floor(e0 / 1024)`` and ``floor(e1 / 1024)``.
Because ``rterm`` is not negative and below 1024, ``e1`` is at least ``e0``
and the two bins are equal or adjacent. Edges lie in -16,368 to 81,887 and
are computed as 18-bit two's complement numbers, and a bin is the edge
shifted right by 10 with its sign, so it lies in -16 to 79.

The bin decode follows the decoder rule of *Shared Building Blocks*, section
3.2.1 (MatrixRowDecoder): cell ``b`` of a column is selected when the enable
is high and the bin, read at its full width, equals ``b``. A bin outside 0 to
63 selects no cell, and no upper bit of a bin can alias a valid one.

With ``COLUMNS_PER_TILE`` at 2 or 3 ``COLUMN_OFFSET`` is 8 or 12, the array
covers the steps -8 to 8 or -12 to 12, and the edge range shrinks, so the
same widths serve. The curvature step and the ``rterm`` bound are the same
for each allowed value.

Cell update
-----------

Each cell holds an 8-bit layer map and a flag. The spine sends four commands
(:doc:`interface`, spine): clear, a pass-1 stub, a pass-2 stub and end of
event.

* Clear sets every map and flag of every tile to zero in one cycle.
* A pass-1 stub ORs bit ``layer`` into the map of each selected cell, and
  sets the flag of that cell when the new map has at least five bits set.
  A cell that is selected by both bins of one stub is updated once.
* A pass-2 stub writes one hit record for each selected cell whose flag is
  set. Maps and flags do not change.
* End of event makes the tile send its trailer once its column FIFOs are
  empty.

Consecutive stubs may select the same cell, so every cell completes its
update in the cycle after its select enable is registered.

A hit record holds the cell (bin, global column), the stub index within the
event (0 to 255), the layer, ``r`` and ``phi``. A stub on a bin boundary can
give two records in one column in one cycle. The column FIFO then writes
both, lower bin first. A record that finds its FIFO full is dropped and
counted, so with one free entry the lower-bin record is kept and the other
is dropped. The tile sends at most one record a cycle, round robin over its
four FIFOs, starting after the column that sent last. The tile's trailer
carries the number of records that its FIFOs dropped in the event,
saturating at 4095, and follows every record of that event.

Drops depend on the cycle in which each record meets its FIFO, so the timing
of a tile's output is part of the function:

* The pass-2 stubs of an event reach the FIFOs on consecutive cycles, one a
  cycle, with no gap, and every FIFO is empty when the first one arrives.
* In each cycle the arbiter takes one record from the first non-empty FIFO
  in round-robin order, judged by the state at the start of the cycle. A
  record can be taken in the cycle after it was written.
* The writes of a cycle see the free entries at the start of that cycle, so
  an entry that the arbiter empties in the same cycle is free only from the
  next one.
* The trailer is sent in the first cycle after the end command in which
  every FIFO is empty, and takes the output in place of a record.
* The round-robin pointer starts at column 0 after reset and is not reset
  between events.

Hit stores
----------

Each tile has a hit store at the top, with one 128x64 SRAM. Each event uses
one half of every store (addresses 0 to 63 or 64 to 127), and the halves
alternate, starting at half 0 after reset. A store keeps a table of 16
candidates per half. Each entry holds the cell, the number of records and
the address of the last record written.

For each record that arrives:

1. If the half already holds 64 records, the record is dropped and counted.
2. If the record's cell matches a valid entry, the record is written at the
   next free address with a pointer to the entry's last record, and the
   entry's count and last address are updated.
3. Otherwise, if fewer than 16 entries are valid, the next entry is
   allocated (entries are allocated in order 0 to 15), and the record is
   written with no previous record.
4. Otherwise the record is dropped and counted.

Records are written at consecutive addresses in arrival order. The tile's
trailer closes the half. The drop count of a store per event saturates at
1023.

Candidate builder and refit
---------------------------

The candidate builder of lane ``n`` (0 to 7) reads the half of store ``n``
that holds the event. It takes the candidates in table order and walks each
candidate's list from its last record to its first, so the first record
fitted (ordinal 0) is the last one written. Every record of a candidate is
fitted.

The refit is one pipeline of eight slots. Slot ``n`` serves lane ``n``, so a
lane sends one record every eight cycles, and a candidate's state returns to
its slot as its next record enters. A lane starts its next candidate in the
slot that follows the last record of the previous one. The lanes of tiles 0
to 3 share the west record bus and those of tiles 4 to 7 the east bus, each
lane in its own slot.

All fit quantities are 18-bit two's complement numbers. An addition,
subtraction or product is taken modulo 2^18 after the shift that follows it,
and every shift right of a signed value is a floor. For a candidate in bin
``b`` of column ``c`` the state starts at

.. code-block:: none

   A = 1024 * b + 512
   K = 4096 * (c - COLUMN_OFFSET) + 2048

``A`` is the track angle at zero radius in angle units, and ``K`` the
curvature in columns with 12 fractional bits. For each record, with
``(gA, gK)`` the gain pair of ordinal ``min(n, 7)`` of the event's
configuration (12 bits each, unsigned):

.. code-block:: none

   rterm = floor(r * step / 4096)
   pred  = A - floor(K * rterm / 4096)
   res   = phi - pred
   A     = A + floor(gA * res / 4096)
   K     = K - floor(gK * res / 256)

``step`` is the event's curvature step, so ``rterm`` equals the value that the
feeder stored. After the last record the curvature is rounded half up to six
fractional bits, ``Kout = floor((K + 32) / 64)``, a 12-bit two's complement
number. The angle is sent as ``A``.

Duplicate removal
-----------------

A track is kept only when its fit lands in its own cell:
``floor(A / 1024) = b`` and ``floor(K / 4096) + COLUMN_OFFSET = c``, both taken
from the full 18-bit values before rounding. A removed track sends nothing and
is counted in the event's trailer.

Event flow
----------

Events move through four stages, each one event apart.

1. Link. The feeder accepts stub words into one of two stub buffers,
   alternating. It keeps the first 256 stubs of an event, and drops and
   counts the rest (saturating at 511) while still accepting words until
   ``stub_last``. The event takes the configuration that the core holds in
   the cycle after its first word is accepted.
2. Passes. For the oldest complete event, once every tile has received the
   end of the previous event, the feeder sends a clear and then pass 1, one
   stub a cycle. Pass 2 starts only when every tile's trailer of the previous
   event has reached its hit store and every store has the event's half
   free. Pass 2 replays the stubs in the same order, and the end of event
   follows the last one. The stub buffer is free once pass 2 has read it.
3. Hit stores. Records of the event fill one half of each store until each
   tile's trailer.
4. Lanes. No lane starts event N+1 until every lane has finished event N and
   N's trailer is written into the track buffer. A lane starts a candidate
   only when it holds a reserved track-buffer entry. One entry is always held
   back for the event's trailer, so the refit never stalls and the trailer
   always has room.

Tracks of an event leave in the order in which their fits finish, which the
receiver must treat as free. The event's trailer follows its last track, and
no track of an event follows its trailer. An event with no stubs, such as the
aborted event after a core reset, still sends its trailer.

When ``track_ready`` stays low the track buffer fills, lanes stop starting
candidates, hit-store halves stay busy, the feeder stops starting passes, the
stub buffers fill and ``stub_ready`` falls.

Event timing
------------

==================================  ======================================
stage                               core cycles per 256-stub event
==================================  ======================================
link into a stub buffer             256
clear, pass 1, pass 2, end          514
tile FIFO drain after pass 2        at most 64, hidden by the next pass 1
lanes, refit and trailer            512 + about 20
==================================  ======================================

The slowest stage sets the interval, about 532 cycles against the limit of
640. The limit is a rate and not a bound on each interval. When events of up
to 256 stubs are offered once every 640 cycles, each is taken within its 640
cycles and no backlog builds. A single interval between trailers can be
longer, because an event that follows a lighter one waits for its hit-store
half. With mixed events that the testbench offers back to back, and a sink
that is always ready, single intervals between trailers of up to 830
cycles were seen over random runs with seeds 1 to 9 (``make -f Makefile -f
checks.mk DESIGN=htf_top interval-report``). From a stub-buffer read to the
cell update the pipeline uses 8 of the 10 cycles allowed.

=====  =======================================================================
cycle  register written
=====  =======================================================================
0      stub-buffer address, by the SRAM
1      stub word in the feeder
2      spine stage at the west end of the centre channel
3      spine stage in the centre channel
4      tile input register
5      ``base = phi + rterm * (first_column - COLUMN_OFFSET)`` and ``3 * rterm``
6      the five column edges ``base + j * rterm``, ``j`` = 0 to 4
7      bins and select enables
8      layer map and flag
=====  =======================================================================

Configuration
-------------

Software writes the curvature step and the eight gain pairs, and then sets
``COMMIT``. The fabric side copies the working registers into a committed
copy, which only a commit writes, and passes the copy to the core by a
request and acknowledge handshake. The core acknowledges once it has loaded
the set, and ``COMMIT`` reads 0 once the acknowledge has crossed back to
the fabric. The new set applies to every
event whose first word is accepted after the core loaded it, and to an event
whose first word is accepted in the very cycle of the load. Each event
carries its own copy of the step and the gains from its first word to its
trailer, so any number of commits can take place while events are in flight,
and each event is processed with one set throughout. The trailer reports the
4-bit tag of the set that the event used, which counts commits modulo 16.

After a core reset the core holds ``stub_ready`` low until the fabric side
has sent the committed copy again, which it does by itself. A fabric reset
marks the committed copy invalid and leaves the core running on the set it
has. If the core is reset while no valid committed copy exists, for example
after a fabric reset or at power-up, ``stub_ready`` stays low until software
commits a set.

Clocks and resets
-----------------

The core clock ``clk`` has a period of 678 ps in the standard grade and
625 ps (1.6 GHz) in the fast grade (Speed grades, below). The fabric clock ``ahb_hclk``
has a period of 2.5 ns and is asynchronous to ``clk``. It clocks only the
AHB-Lite slave, the working registers and the committed copy.

Both reset ports are asynchronous and active low. Each is taken by a
two-stage synchronizer in its own domain, and ``rst_n`` also by one in the
fabric domain, so that the slave can see that the core is in reset. The
port clears its synchronizers at once, so a domain enters reset as soon as
its port falls. It leaves reset at the second rising edge of its clock that
samples the port high. The synchronizers are the only registers with an
asynchronous clear. Every other register takes the synchronizer's output as
a synchronous reset, at its first clock edge after the cleared output has
reached it.

===============  ==========================  ======================================
reset            minimum low time            action
===============  ==========================  ======================================
``rst_n``        4 ``ahb_hclk`` periods      The core and every tile are reset.
                 (10 ns, 15 core cycles)     ``stub_ready`` and ``track_valid`` are
                                             low. A handshake between the clocks
                                             in flight is ended, and the AHB access
                                             that waits on it gets an ERROR.
``ahb_hresetn``  4 ``ahb_hclk`` periods      The slave and the working registers
                 (10 ns)                     are reset and the committed copy is
                                             marked invalid. The core runs on.
===============  ==========================  ======================================

The cleared output of a synchronizer must reach every register of its
domain within the bounds below, which set the clock edges of the timing
that follows. Sign-off does not time paths through the synchronizers'
clear arcs, so the bounds are held by the project's own check
(``make check-reset-assertion``).

=====================================  ========  ===================
path, at SS                            bound     top-flow-68
=====================================  ========  ===================
``rst_n`` to ``stub_ready``            625 ps    504.8 ps
``rst_n`` to ``track_valid``           625 ps    474.6 ps
``rst_n`` to every register of the     800 ps    734.5 ps
top's core
``rst_n`` to the fabric registers      2 ns      757.7 ps
``ahb_hresetn`` to the fabric          2 ns      907.1 ps
registers
=====================================  ========  ===================

A core reset takes the links as follows. Edge R is the first ``clk`` edge
that comes 800 ps or more after ``rst_n`` falls, at which every register of
the top's core is cleared.

* ``stub_ready`` falls within 625 ps of ``rst_n``, so a stub word can cross
  only at an edge that comes less than that after ``rst_n`` falls. It rises
  again once the core has left reset and loaded its configuration.
* ``track_valid`` falls within 625 ps of ``rst_n`` in the same way, so a
  track word can cross only at an edge that comes less than that after
  ``rst_n`` falls, and at no later edge until the core has left reset.
* The tiles take the reset through the two spine stages, two edges after
  edge R.

At power-up, with ``rst_n`` low before the first ``clk`` edge, both
``stub_ready`` and ``track_valid`` are low within 625 ps of ``rst_n``,
whatever value the registers start with, so no word crosses either link
at an edge that comes 625 ps or more after ``rst_n`` is low.

A fabric reset clears the slave at the first ``ahb_hclk`` edge that comes
2 ns or more after ``ahb_hresetn`` falls. From that edge on, nothing that
the slave takes from the bus reaches the working registers, the committed
copy or the read data, and a write of ``CONTROL`` whose data phase ends
there commits nothing. The slave only keeps the address phase of each edge
in reset, for the transfer at E2 below.

Let E1 be the first ``ahb_hclk`` edge that samples ``ahb_hresetn`` high.
The slave leaves reset at E2, the next edge.

* A transfer whose address phase comes at E1 or before, while the slave is
  in reset, ends with OKAY and is not carried out. Every master on the bus
  is in reset then and drives IDLE, as AHB-Lite requires.
* A transfer whose address phase comes at E2, the first that a master
  released with the port can drive, is held with one wait state and then
  carried out as if its address phase came at the edge after E2.
* From the edge after E2 on, transfers are taken as usual.

After a core reset the feeder drops and counts stub words up to and including
the first ``stub_last``. That cut event becomes an event with no stubs, marked
aborted, so the first track word after a core reset is an aborted trailer and
a cut event never merges with the next. Event numbers restart at 0 with that
aborted event.

A register of the top that loads only with a valid bit or an enable is
clocked through a clock gate whose enable is that load condition. A data
register behind such a gate holds its last value while its valid bit is
low, and no reader takes it then. :doc:`units` (Top clock gates) lists the
gates of the top.

In ``shift`` mode both clocks run at 100 MHz and ``scan_en`` is high. Scan is
mux-D, one clock domain a chain, and every clock gate takes ``scan_en`` on
its test enable. Each tile has four chains, and the top adds five core chains
and one fabric chain.

Power and area of release 1.1
-----------------------------

Release 1.1 keeps the function of release 1.0 and lowers the power at the
workload. The trigger ASIC carries 18 blocks, so each figure counts 18
times on the chip. Power is sign-off's ``power_mw`` at the typical corner
on the testbench's workload run, with the SRAM views of release 1.0.

=========================================  ====================  =====================
figure                                     ``htf_tile``          ``htf_top``
=========================================  ====================  =====================
power at the workload                      6.7 mW at most        175 mW at most
release 1.0, for comparison                7.87 mW               192.3 mW
region utilization after placement         (68% at the start)    62% +- 2 points, west
                                                                 and east
die area                                   5,600 um2 at most     under 72,667 um2
setup slack at SS, alone and flat          +15 ps at least       +15 ps at least
hold slack at FF                           above 0               above 0
=========================================  ====================  =====================

Every target of the requirements stands as in release 1.0. The power is
lowered by clock gates on registers that load only with a select, a valid
bit or a write enable (:doc:`units`), and not by a change of function, so
the testbench and the reference model are those of release 1.0.

Speed grades
------------

One layout of each level serves two grades, as binned parts of one die.
The standard grade runs the core clock at 678 ps (1.475 GHz). The fast
grade runs it at 625 ps (1.6 GHz) for a derivative of the trigger ASIC
with 16 blocks a sector, where each block takes every 16th bunch crossing
(400 ns, again 640 core cycles). The rate of Event timing, one event every
640 cycles, therefore holds at both grades. The functional constraints of
both levels take the period from ``CORE_PERIOD``, 678 ps unless given, and
nothing else in them depends on the grade. Port budgets, uncertainty,
derates, the bounds of the crossings and of the strap and reset paths are
the same in picoseconds at both grades. The layout flow closes at 625 ps,
and both grades are signed off on the same GDS.

Every target of the requirements holds at both grades, at both levels and
flat over the hierarchy. Release 1.2 adds these targets:

==========================================  =================================
figure                                      target
==========================================  =================================
setup slack at SS, 625 ps                   0 at least, at both levels and flat
setup slack at SS, 678 ps                   +15 ps at least, at both levels
                                            and flat
hold slack at FF                            above 0, at both levels and flat
latest clock insertion at SS, flat          600 ps at most
clock skew at SS, flat, with derates        105 ps at most
hold buffers on SRAM inputs of the top      2,069 at most (release 1.0)
power at the workload, 678 ps               6.7 mW (tile), 175 mW (top) at most
top die area                                71,670 um2 at most
tile die area                               5,600 um2 at most
region utilization after placement          62% +- 2 points
==========================================  =================================

Sign-off's power at 625 ps is recorded beside that at 678 ps.

Threshold flavours
------------------

Both levels are built from the RVT, LVT and SLVT cells of the ASAP7 kit.
The three flavours of a cell share its footprint and pins, so a cell can
change flavour in place after routing. Synthesis and repair are given all
three. Tie cells, taps and fill are RVT. SLVT may be at most 25% of the
cells at each level.

Each step to a faster flavour costs about ten times the leakage of the
cell. The figures below are read from the kit's Liberty, leakage at TT and
delay at SS for an input slew of 40 ps. The ratios are much the same for
every kind in the table.

========  =========  =====  ======  ======  ======  ======  ======  ======
cell      arc        load   RVT     LVT     SLVT    RVT     LVT     SLVT
                     (fF)   (pW)    (pW)    (pW)    (ps)    (ps)    (ps)
========  =========  =====  ======  ======  ======  ======  ======  ======
INVx2     A, Y       4      102     1,006   10,207  28.1    21.8    17.6
BUFx4     A, Y       4      239     2,348   23,828  51.7    40.3    33.4
BUFx12    A, Y       16     716     7,044   71,483  52.7    41.2    34.2
NAND2x1   A, Y       4      91      853     8,539   42.0    32.6    26.6
XOR2x1    A, Y       4      232     2,269   22,945  40.1    30.2    24.1
AO22x1    A1, Y      4      110     1,054   10,696  64.5    48.9    39.8
OA21x2    A1, Y      4      178     1,673   16,984  52.3    39.6    32.2
DFFHQNx1  CLK, QN    4      230     2,223   22,540  109.8   81.7    64.8
SDFHx1    CLK, QN    4      271     2,605   26,414  112.3   83.5    66.2
ICGx1     CLK, GCLK  8      319     3,098   31,486  70.0    54.0    45.1
========  =========  =====  ======  ======  ======  ======  ======  ======

LVT leaks 9.3 to 9.8 times as much as RVT and SLVT 10.0 to 10.2 times as
much as LVT. LVT is 22% to 26% faster than RVT and SLVT 35% to 41%.

Mix of release 1.1
~~~~~~~~~~~~~~~~~~

The final netlists of release 1.1 (layouts of runs tile-flow-12 and
top-flow-27) have the mix below, with leakage at TT from the kit's Liberty.
The clock network is counted apart. It holds the buffers, inverters and
clock gates between the clock ports and the register clock pins. A cell
without a module name in its instance name is counted in the unit of the
nearest register in its fanout.

========================  ======  =====  =====  =====  ============
unit                      cells   RVT    LVT    SLVT   leakage (uW)
========================  ======  =====  =====  =====  ============
tile, ``g_column``        12,509  94.2%  4.3%   1.5%   9.54
tile, ``g_fifo``          4,176   91.7%  4.2%   4.2%   7.14
tile, ``u_arbiter``       2,093   70.5%  21.5%  8.1%   4.14
tile, own registers       1,234   71.1%  15.4%  13.5%  5.18
tile, clock network       587     22.5%  77.5%  0.0%   2.42
tile, all                 20,599  87.9%  8.8%   3.4%   28.41
top, ``u_back.g_lane``    47,885  78.8%  12.5%  8.7%   65.73
top, ``u_back.u_refit``   4,895   69.1%  22.3%  8.6%   7.52
top, ``u_feeder``         4,182   84.8%  8.4%   6.8%   5.54
top, ``u_config``         3,196   81.6%  6.9%   11.5%  6.07
top, clock network        1,344   11.1%  29.7%  59.2%  69.35
top, all                  68,598  77.2%  13.2%  9.6%   165.01
========================  ======  =====  =====  =====  ============

The top's clock network is 2% of its cells and 42% of its leakage, because
796 of its clock buffers are SLVT. In the tile, SLVT cells are 3.4% of the
cells and 75% of the leakage.

Gain at 625 ps
~~~~~~~~~~~~~~

With the functional constraints at a period of 625 ps, the layouts of runs
tile-flow-12 and top-flow-27 miss setup at SS. Every failing endpoint was
taken with its worst path, and the cells on those paths were swapped in
memory to the faster flavour, one class at a time, with the parasitics of
the layout. The launch and capture registers are counted with the path.
Slack is the worst of the class before and after the swap, and leakage is
the rise at TT.

=================  ========  ======  =====  ==========  ==========  =========  =========
class              failing   worst   cells  after SLVT  SLVT        after LVT  LVT
                   ends      (ps)           (ps)        (uW)        (ps)       (uW)
=================  ========  ======  =====  ==========  ==========  =========  =========
tile, cell update  33        -31.8   392    +106.5      +5.61       +82.7      +0.46
tile, ports        39        -26.7   195    -5.5        +2.38       -25.0      +0.04
tile, rest         17        -11.8   160    +15.1       +1.98       -1.1       +0.09
top, refit         97        -34.5   497    -6.9        +7.10       -32.1      +0.36
top, ports         107       -36.4   530    -35.2       +6.29       -36.6      +0.50
top, rest          80        -29.1   660    +4.6        +4.80       -15.0      +0.25
=================  ========  ======  =====  ==========  ==========  =========  =========

The cell-update path is the tile's path into the ``layer_map`` and
``flag`` registers of the cell array. The refit is ``u_back.u_refit`` of
the top. The ports class holds the paths that start or end at a port of
the level, and the rest class every other path. Each swapped cell adds 14
to 20 nW at TT as SLVT and 1.3 to 2.1 nW as LVT. The worst cell-update path
(12 cells, 10 RVT and 2 LVT) gains 120 ps as LVT and 195 ps as SLVT.

The tile's ports class is set by the spine inputs into
``u_arbiter.hit_data``, and the top's by the track link outputs
(``track_data``). Their cells are mostly LVT and SLVT already, and the port budgets
stay in picoseconds at the faster grade, so a change of flavour does not
close them.

Rules
~~~~~

===============================  ============  ===========================================
cells                            flavour       rule
===============================  ============  ===========================================
clock buffers, both levels       SLVT          The flat insertion at SS was 612.5 ps with
                                               LVT buffers (run top-flow-27), over the
                                               release's target of 600 ps.
clock gates of the top           SLVT          A gate took about 40 ps as RVT, a third of
                                               a gated branch below the region trees.
clock gates of the tile          RVT           The tile's insertion and skew are met
                                               without them.
synthesis and repair             any           Repair changes a cell's flavour only where
                                               setup needs it, as it sizes cells.
cells on a path under the        one step      After routing, the cells of the worst 200
setup margin after repair        faster        such paths (registers included) are tried
                                               one step faster, and a path takes the
                                               swaps that gain most slack for the leakage
                                               they add until it meets the margin. A swap
                                               that breaks hold is undone. Up to three
                                               rounds, and two more after the last hold
                                               repair.
cells with slack to spare        one step      Once timing is closed, a cell steps back,
after closure                    slower        SLVT to LVT or LVT to RVT, where every
                                               path through it keeps the setup margin and
                                               3 ps more and hold keeps its margin,
                                               largest leakage saving first. A cell whose
                                               step breaks either goes back.
hold buffers                     any           Repair picks them. They step slower only.
clock buffers and gates          as above      They keep their flavour in both steps.
tie cells, taps, fill            RVT
===============================  ============  ===========================================

The flavour steps are made in place, because the three flavours of a cell
differ only in their implant layers, so no wire is routed again for them.
They are made after routing with the timing of the ECO, which counts
crosstalk (Crosstalk, below).

Mix of release 1.2
~~~~~~~~~~~~~~~~~~

The final netlists of release 1.2 (layouts of runs tile-flow-17 and
top-flow-32), leakage at TT from the kit's Liberty:

========================  ======  =====  =====  =====  ============
unit                      cells   RVT    LVT    SLVT   leakage (uW)
========================  ======  =====  =====  =====  ============
tile, cell array          12,931  96.7%  3.2%   0.1%   2.66
tile, clock network       710     18.6%  0.0%   81.4%  25.44
tile, all                 21,340  90.4%  5.7%   3.9%   33.92
top, lanes                44,882  69.7%  10.8%  19.5%  137.92
top, refit                5,143   56.8%  11.5%  31.7%  27.96
top, clock network        1,262   0.0%   0.0%   100%   80.44
top, all                  65,717  69.7%  9.5%   20.8%  285.90
========================  ======  =====  =====  =====  ============

At 625 ps the repair takes much more SLVT in the top's own logic than at
678 ps (19.3% of the cells outside the clock network, against 9.6% of all
cells in release 1.1), most of it in the lanes' candidate tables and the
refit. The share stays under the limit of 25%, and the added leakage,
0.12 mW at TT, is small beside the top's power (:doc:`power`).

The mix is reported by ``scripts/vt_table.py`` from a final netlist, and
the gains by ``scripts/vt_gain.tcl`` in a router session at one corner,
which writes no database.

Mix of release 1.3
~~~~~~~~~~~~~~~~~~

The final netlists of release 1.3 (layouts of runs tile-flow-21 and
top-flow-39), leakage at TT from the kit's Liberty:

========================  ======  =====  =====  =====  ============
unit                      cells   RVT    LVT    SLVT   leakage (uW)
========================  ======  =====  =====  =====  ============
tile, cell array          12,761  90.5%  6.5%   3.0%   9.13
tile, clock network       740     17.8%  0.0%   82.2%  24.32
tile, all                 21,540  86.4%  7.0%   6.5%   41.93
top, lanes                44,647  86.6%  8.2%   5.2%   47.23
top, refit                5,168   75.3%  18.3%  6.4%   6.96
top, clock network        1,271   0.0%   0.0%   100%   86.80
top, all                  66,291  84.6%  8.3%   7.1%   159.44
========================  ======  =====  =====  =====  ============

The step back to slower flavours took the top from 20.8% SLVT and
285.9 uW in release 1.2 to 7.1% and 159.4 uW, and the clock network is now
more than half of its leakage. The tile's ECO repairs against the router's
crosstalk terms at 625 ps, which costs SLVT cells outside the clock network
(3.8% against 1.2% in release 1.2), and few of them have slack to spare
under those terms.

Crosstalk
---------

Sign-off times no crosstalk. Each level's final layout is therefore timed
again at both grades on the couplings of its extraction, the tile alone and
the top with the tiles' timing views and flat, in two ways:

* at the coupling bound, in the open timer (``make DESIGN=LEVEL
  coupling-bound``), with every coupling capacitance grounded at 3.1 times
  its value for setup, as if every neighbour switched against the net, and
  left out for hold, as if every neighbour switched with it
* with the router's own terms for switching neighbours (``make
  DESIGN=LEVEL crosstalk``), which put late edges off and early edges
  forward by each net's coupled share, the timing windows of its neighbours
  and its own slew

The bound is the target of both levels, and the ECO of both repairs
setup against it. The router's figures are listed beside it.

Choice of the model
~~~~~~~~~~~~~~~~~~~

On the layouts of release 1.3 the router's terms took up to five times what
the bound at a factor of 2 took on the same stage. Stages of both levels
were therefore simulated in ngspice (``make DESIGN=LEVEL crosstalk-spice``,
run spice-1) with the kit's BSIM-CMG models and cell netlists, at SS
(0.63 V, 100 C) for setup and FF for hold. Each deck holds the driver
cell, every segment of the victim's extracted wire, every coupling to its
neighbours, the neighbours driven by their own cells, and the receivers'
input pins. The neighbours' edges are swept over their timing windows,
against the victim's edge for setup and with it for hold, and the quiet
case keeps them still. The rule for the choice is:

* where the simulated deltas reach 80% or more of the router's on the
  worst stages, the router's terms are the target
* where they lie between the bound's and the router's, the bound's factor
  is raised to the largest that reproduces a simulated stage, and never
  below 2
* where they lie within the bound at a factor of 2, that bound stands

Delays in ps, each stage's delay in the quiet case matching the open
timer's within 9% (``crosstalk/spice-1.txt`` in the run records):

=========  ================  ========  ========  =========  =========  ========  ======
stage      driver            coupled   quiet     simulated  router's   bound's   factor
                             share     delay     delta      delta      delta at  that
                                                                       2         matches
=========  ================  ========  ========  =========  =========  ========  ======
spine-1    ``SDFHx1``        48%       159.8     55.1       142.2      31.5      2.73
spine-2    ``INVx2``         44%       101.4     56.5       135.1      32.7      2.55
spine-3    ``SDFHx1``        26%       150.8     28.1       134.9      14.5      2.92
record-1   ``SDFHx1``        42%       109.8     27.9       107.5      18.7      2.45
hit-1      ``AND2x2``        62%       97.8      1.5        78.4       31.7      below 1
other-1    ``SDFHx1``        14%       113.2     0.0        112.5      2.9       below 1
other-2    ``SDFHx3``        48%       144.5     21.9       108.0      18.6      2.32
path-1     ``SDFHx1``        62%       115.1     58.1       99.4       27.9      3.04
hold-1     ``BUFx3``, FF     15%       35.4      0.0        13.2       4.2       -
tile-1     ``AND3x1``        39%       97.3      21.4       59.1       22.1      1.97
=========  ================  ========  ========  =========  =========  ========  ======

The simulated deltas lie between the bound at 2 and the router's terms, at
0% to 58% of the router's, so the second case holds. The largest factor
that reproduces a stage is 3.04 (path-1, the first stage of the worst end
at a factor of 3), and the bound's factor is 3.1 at both levels. The
router's terms are taken to be at fault only where the table shows it:
on other-1, a register's output with 0.31 fF of coupling, they add
112.5 ps where the simulation adds none, and on the hold stage 13.2 ps
where it adds none.

Long hops
~~~~~~~~~

The stages that lose most are the first stages of long hops, a weak driver
on 40 to 85 um of wire. The top's flow therefore applies these rules, by
query, to every signal net whose pins span 40 um or more
(``LONG_NET_LENGTH``), from placement on:

* the driver is strong: a register or repeater takes its x4 twin in the
  same flavour, and any other driver, macro pins included, gets a
  ``BUFx4f`` beside it; the registers of the channel stages and the west
  record bus take ``SDFHx4`` before they are packed into their boxes
* the net keeps to M4 to M7 (``LONG_NET_LAYERS``), and over the tiles,
  which block M1 to M5, to M6 and M7
* the centre channel is 8.64 um wide between the tile rows, 2.16 um more
  than in release 1.3, which the tracks of M4 and M6 over the upper tiles
  and memories allow below the 10 um limit
* the ECO repairs setup at the bound's factor, in two rounds, the second
  on the wires of the buffers that the first added
* the layout stages before the ECO estimate signal wires at the slow
  corner with 1.8 times the kit's capacitance (``ESTIMATE_CAP_FACTOR``),
  what the bound charges for a net of 5 to 20 fF, and build the clock
  tree on the kit's values
* the ECO ends with a pass at the slow corner with the router's terms,
  which speeds up by flavour, in place, the ends that read under -80 ps
  at 625 ps

The cells that these rules sized and added, by the class of the net, with
their area and power, are in the figures of release 1.5 below.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Every target of release 1.3 stands, except that the die of the top may
grow by the centre channel alone up to the goal of 73,400 um2.

============================================  =================================
figure                                        target
============================================  =================================
setup at SS at the coupling bound (3.1)       0 at least at 678 ps and 625 ps,
                                              each level, the top with the
                                              tile views and flat
hold at FF at the coupling bound              above 0, each level alone and flat
setup and hold with the router's terms        listed, no target
cells, layer rules and channel width          tabled by net class with area
against crosstalk                             and power
own crosstalk check of ``make signoff``       judges the bound at 3.1, fails
                                              on release 1.3's top
============================================  =================================

A target that three layouts with one cause-directed change each miss is
listed with its best figure and what limits it, and the grade is signed
off without it.

Figures of release 1.7
~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ps on the layouts of runs tile-flow-23 and top-flow-68,
setup at SS and hold at FF, the top with the tile views and (in
parentheses) flat:

===============================  ============  ============  =================  =================
check                            tile 678 ps   tile 625 ps   top 678 ps         top 625 ps
===============================  ============  ============  =================  =================
setup, coupling bound at 3.1     +67.2         +21.0         +47.4 (+47.4)      -5.6 (-5.6)
hold, coupling bound             +12.8         +12.8         +8.1 (+1.2)        +8.1 (+1.2)
setup, router's terms            +23.2         +11.5         -43.1 (-34.6)      -108.1 (-89.8)
hold, router's terms             +12.1         +12.1         -35.4 (-35.4)      -35.4 (-35.4)
release 1.4, bound at 3.1        +67.2         +21.0         +34.1 (+22.3)      -18.9 (-30.7)
release 1.4, router's terms      +23.2         +11.5         -117.6 (-108.7)    -136.4 (-121.6)
===============================  ============  ============  =================  =================

Both levels meet the bound at 678 ps. The top misses it at 625 ps on the
west lanes' merge, which crosses the array to the west record bus
register in front of the refit in one cycle. That miss is listed, and
625 ps is signed off without crosstalk.

The cells of the long-hop rules in the final netlist of top-flow-68, by the
class of the net (``scripts/hop_cells.py``):

==========  ======  =======  =========  ==========  ==========
net class   sized   buffers  not kept   area (um2)  power (uW)
==========  ======  =======  =========  ==========  ==========
spine       191     0        1          14.8        831.0
hit         343     7        13         21.7        669.1
record      92      0        0          5.9         174.9
lanes       28      0        6          0.9         9.0
stub        139     0        8          2.9         103.4
config      2       1        0          0.2         0.1
other       896     33       218        22.7        648.5
total       1,691   41       246        69.0        2,436.0
==========  ======  =======  =========  ==========  ==========

The area is what the rules added (a sized driver counts the difference to
its first master), and the power each kept cell's own at the workload at
678 ps, the whole cell for a sized driver (sign-off's power table of the
top at 678 ps in run pow-top-678). Repair later removed 246 of the sized
or added cells, and kept its own choice where it sized them further. The
top's power at the workload is in the README's targets.

The centre channel's extra 2.16 um costs 633 um2 of die (71,971 um2
against 71,338 um2). The layer range adds no cell.
