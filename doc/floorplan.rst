Floorplan
=========

Stubs enter on the west edge of ``htf_top`` and tracks leave on the east
edge, and the floorplan follows that flow. The eight tiles form an array of
four columns and two rows in the middle of the die. The west region holds
the stub link, the feeder and the stub buffers together with the hit stores
and lanes of tiles 0 to 3. The east region holds the hit stores and lanes of
tiles 4 to 7, the refit, duplicate removal, the track buffer and the track
link, and in its north end the AHB-Lite slave. Plain channels run between
the tiles and carry only registers, repeaters, tie cells and the clock tree.

.. code-block:: none

                           north: ahb_ pins over the east region
          +--------+-----+---+-----+---+-----+---+-----+--------+
          | hit    |  1  |   |  3  |   |  5  |   |  7  | hit    |
          | SRAMs  |  N  |   |  N  |   | FN  |   | FN  | SRAMs  |
   stub_  | feeder +-----+---+-----+---+-----+---+-----+ refit  |  track_
          | stub   |        centre channel (spine)     | track  |
          | SRAMs  +-----+---+-----+---+-----+---+-----+ SRAM   |
          | hit    |  0  |   |  2  |   |  4  |   |  6  | hit    |
          | SRAMs  | FS  |   | FS  |   |  S  |   |  S  | SRAMs  |
          +--------+-----+---+-----+---+-----+---+-----+--------+
          clk            south: scan_ pins

All sizes below are planned. They rest on the cell estimates and are
derived again from the first synthesized area of each level.

Tile
----

A tile of 34,000 cells at 0.1 um2 a cell needs 3,400 um2 of cells, or
5,000 um2 of core at the starting utilization of 68%. The height is 1.5
times the width, which makes the top about twice as wide as it is tall
(see Outline below). The core is then 57.888 um by 86.4 um (5,001 um2,
68.0%), and a margin of 1.08 um all round holds the supply ring, which
makes the outline 60.048 um by 88.56 um. Both sizes of the outline are
snapped to 0.432 um (8 sites and 9 M5 tracks) and 2.16 um (8 rows and 45 M4
tracks), so the mirrored copies stay on the site and track grids of the
top. The row count is even, so a copy mirrored about the x axis keeps its
supply rails in step with the rows of the top.

The floorplan step sizes the outline from the synthesized area, scan flops
included. At 3,518 um2 (run tile-flow-7) the core is 58.752 um by 88.56 um
(67.6%) and the outline 60.912 um by 90.72 um (5,526 um2).

Inside the tile the four columns are vertical strips that run from the
inner edge outward, one bin about every 1.4 um. The input register and the
``base``, edge, bin and select registers sit in a band along the inner
edge, so the select enables run along each column from its base. The column
FIFOs and the output arbiter form a strip along the edge that holds the
``hit_`` pins.

The tile routes on M1 to M5, with its supply pins on M5. M6 and above are
left to the top, which runs hit buses, the west record bus and the power
grid over the tiles.

=========  ====================  ===================================================
edge       at orientation N      pins
=========  ====================  ===================================================
inner      south                 ``clk`` at the middle, with ``spine_*``,
                                 ``strap_first_column``, ``rst_n`` and ``scan_en``
                                 on either side of it, and the ``scan_in`` and
                                 ``scan_out`` pairs of chains 0 and 1 at the west
                                 end and of chains 2 and 3 at the east end
hit side   west                  ``hit_valid``, ``hit_last`` and ``hit_data[49:0]``,
                                 centred on the edge
outer      north                 none
far side   east                  none
=========  ====================  ===================================================

Pins on the inner edge are on M5 and the hit pins are on M4.

Tile array
----------

Tile ``t`` sits in array column ``t / 2`` and row ``t % 2``. Each quadrant
is mirrored so that the ``spine_`` pins of every tile face the centre
channel and its ``hit_`` pins face the side that its hit store is on.

========  =======  ===========  ===========  ==========
quadrant  tiles    orientation  inner edge   hit side
========  =======  ===========  ===========  ==========
SW        0, 2     FS           north        west
NW        1, 3     N            south        west
SE        4, 6     S            north        east
NE        5, 7     FN           south        east
========  =======  ===========  ===========  ==========

Mirroring reverses the order of the four columns in tiles 4 to 7. This
does not matter to the function, because each tile takes its first column
from ``strap_first_column``.

Channels
--------

The vertical channels are 4.32 um wide (16 rows) between tile outlines
and the horizontal centre channel 8.64 um (32 rows), against the limit of
10 um. The centre channel carries the spine and the west record bus side
by side, and was widened from 6.48 um in release 1.4 because its M6 was
full (98 of 101 tracks) and the long hops leave M2 and M3 (Crosstalk on
M6, below). Its width is a multiple of 2.16 um, so that the upper tiles
and memories keep their pins on the tracks of M4 and M6.

The horizontal centre channel holds the spine registers of cycle 3 (between
array columns 0 and 1, and between columns 2 and 3), the tie cells of the
straps, the core reset synchronizer, the ``scan_en`` buffers and the clock
tree to the tile pins. The scan pins of the tiles lie at the corners of the
channel, where it meets the vertical channels and the regions.
The long spine wires run on M6 over the inner band of the tiles and drop
into the channel at the pins. The cycle 2 register sits at the west end of
the channel, at the mouth of the lane between the two stub buffers.

The vertical channels between array columns 0 and 1 and between columns 2
and 3 hold the hit-bus registers of the inner tiles (two tiles of 52 wires
each). The middle vertical channel holds only repeaters. Each vertical
channel also holds repeaters for the west record bus and carries scan wires
to the south edge.

Hit buses and record bus
------------------------

Each tile sends its hits over its own tile row on M6 to its side. The bus
of an inner tile is registered in the vertical channel beside its hit pins,
and every bus is registered again where it enters its region. The north row's
buses arrive in the north half of a region and the south row's in the
south half, which is where the matching hit SRAMs are placed.

The west record bus (lanes 0 to 3 to the refit) crosses the whole array on
M6 in one cycle, with a repeater in every vertical channel. Its crossing
falls in the cycle of the lanes' merge, so the record registers of each
lane stay within 100 um of their lane, and the merge gates alone are free
to move along the channel. The path is
about 310 um of wire and is estimated at 250 ps at SS, well inside the
678 ps period, so it needs no pipeline register and the refit slots are the
same for both sides.

Crosstalk on M6
~~~~~~~~~~~~~~~

M6 is the only horizontal signal layer of the top over the tiles, and the
spine, the hit buses and the west record bus share it with the power
straps. Over each tile row a quarter of its 1,418 tracks carry signal
wires, a quarter carry the straps and about half are free. The centre
channel between the rows is full on M6 (98 of 101 tracks), with the spine
and the record bus side by side. The counts are those of ``make
DESIGN=htf_top m6-tracks`` on the final DEF, over the tile array's width:

==========  ============  ============  ============  ============  ============  ============
class       row 0, 1.2    channel, 1.2  row 1, 1.2    row 0, 1.3    channel, 1.3  row 1, 1.3
==========  ============  ============  ============  ============  ============  ============
spine       97            72            52            76            64            23
hit         138           2             131           134           1             121
record      55            72            14            26            70            5
clock       36            38            24            31            33            36
other       188           75            148           243           72            97
power       354           21            356           354           21            356
used        718 (50.6%)   98 (97.0%)    675 (47.6%)   758 (53.5%)   98 (97.0%)    605 (42.7%)
free        700           3             742           660           3             812
==========  ============  ============  ============  ============  ============  ============

A track counts once for each class with a wire on it, so the classes add
up to more than the tracks used. The figures of release 1.2 are those of
run tracks-1 (top-flow-32) and those of release 1.3 of top-flow-39.

The buses keep their tracks without a spacing or shielding rule. The
crosstalk that the tables of run crosstalk-3 find sits on the first stage
of long register-to-register hops, a weak scan flop driving 40 to 56 um,
mostly on M2 to M5. Since release 1.4 every net whose pins span 40 um or
more has a strong driver and keeps to M4 to M7 (:doc:`specification`,
Crosstalk), and the centre channel is 8.64 um wide. Of the wire of the
top's nets routed 40 um or more, M2 carries 1,174 um against 15,082 um in
release 1.3 and M3 2,652 um against 11,905 um (runs top-flow-39 and
top-flow-44). A rule that spaced the long nets on M6 and M7 (2,514 nets,
run top-flow-35) cost 40 ps of setup without coupling at global routing,
and one that spaced only the west record bus on M4 to M7 (320 nets, run
top-flow-43) 36 ps in the final layout, so neither is used.

Top regions
-----------

The regions span the full height of the die. Each is sized so that its
standard cells fill 62% of the region area left after macros and halos.
The channels are sized by their wiring, not by area, and are not part of
this figure. The placed-design check reports the utilization of each region
and, for reference, that of the top with the channels included.

The planned cell area of the top is taken from the estimate of 33,000 own
cells. The candidate tables (5,888 scan flops at 0.3645 um2) come to
2,146 um2 and the other 27,112 cells to 2,711 um2 at 0.1 um2 a cell. About
40% of the other cells go west, 50% east and 10% into the channels. Each
SRAM input gets room for five hold buffers (0.0729 um2 each). Every macro
has a halo of 2 um.

===============================  ==========  ==========  ==========
item (um2, planned)              west        east        channels
===============================  ==========  ==========  ==========
candidate tables                 1,073       1,073       0
other logic                      1,084       1,356       271
SRAM hold buffers                268         265         0
cells in all                     2,425       2,694       271
macros                           2,528       1,358       0
halos                            1,237       897         0
area                             7,730       6,666       3,936
width (um)                       42.336      36.720      4.32 each
utilization                      61.2%       61.1%       6.9%
===============================  ==========  ==========  ==========

Region widths are snapped up to 0.432 um. The die is then 336.528 um by
187.92 um (0.0632 mm2), 1.79 times as wide as it is tall. The top as a
whole, with the channels included, is planned at 43%.

Outline
-------

The outline must be a rectangle about twice as wide as it is tall. This
is read as a width of 1.8 to 2.2 times the height, within 10% of two, and
the floorplan check holds the top to that band. The height is set by the
two tile rows and the centre channel, and the width by the four tile
columns and the two regions, whose area follows from the top's cells. The
tile's shape is therefore chosen for the top's outline. With the top's own
logic at 56,658 cells, 1.7 times its estimate, the regions are wider than
planned, and a tile 1.5 times as tall as it is wide gives 1.97 to 1 (run
top-flow-20). The tile of earlier runs, 1.22 times as tall as it is wide,
gave 2.38 to 1 (run top-flow-14).

The floorplan step sizes each region from the synthesized area of its own
cells (registers by their module, the gates that synthesis leaves unnamed
shared out by register count), times the factor by which placement changes
it, at ``CORE_UTILIZATION`` of 62%, the start target. The factors are
those measured in run top-flow-20, 0.92 west (``PLACED_AREA_GROWTH_WEST``)
and 1.09 east (``PLACED_AREA_GROWTH_EAST``). Repair on the global routes and
the hold buffers then add about 7.5% to the placed area (60.5% and 62.6%
final for 56.3% and 58.2% placed in that run), so a region placed at 62%
ends near 67%. The floorplan check holds each region to 62% within two
points after placement and under 69% in the final layout.

Macros
------

Every memory macro has its pins on M4 along one short edge, which is the
west edge at orientation N. A macro is placed so that this edge faces the
logic that uses it. Only the orientations N, FN, FS and S are used,
because a rotated macro would put its M4 pins across the preferred
direction.

======================  =====  =========================================  ===========  ===========
macro                   count  place                                      orientation  pins face
======================  =====  =========================================  ===========  ===========
``fakeram_256x64``      2      west region, stacked on either side of     N            west
                               the centre channel line, about 4.4 um
                               from the array, with a 4 um lane between
                               them
``fakeregfile_128x64``  4      west region, those of tiles 0 and 2 along  FN           east
                               the south edge, of tiles 1 and 3 along
                               the north edge
``fakeregfile_128x64``  4      east region, those of tiles 4 and 6 along  N            west
                               the south edge, of tiles 5 and 7 along
                               the north edge
``fakeregfile_64x64``   1      east region, on the centre line, 8 um      FN           east
                               from the east edge
======================  =====  =========================================  ===========  ===========

The stub buffers face the feeder, which sits between them and the
``stub_`` pins. The registers that the stub link's inputs reach (the input
word and the handshake registers) stand beside the pins, so that the
300 ps input budget holds no wire across the die. The hit SRAMs face their hit store and lane, which sit
between each SRAM and the array, so that the hit bus reaches the store
before the SRAM. The track buffer faces the track link registers, because
the read path of a memory sets its timing and the ``track_`` port registers
must sit close to their pins. The refit writes the track buffer over the
macro on M5 and above, which the macro does not block.

Routing layers
--------------

=========  ==================  ==================================
level      signal layers       supply
=========  ==================  ==================================
tile       M1 to M5            M1, M2 rails and M5 straps
top        M1 to M7            M1 to M7, with M8 and M9 for the
                               mesh only
=========  ==================  ==================================

No signal or clock net of the top uses M8 or M9. The power grid is
described in :doc:`power`, the clock tree in :doc:`clocking`, and the pin
order at the die edge in :doc:`integration`.

Measured floorplan
------------------

In run top-flow-45 (release 1.4) the die is 370.224 um by 194.4 um
(71,971 um2), 1.90 times as wide as it is tall, 633 um2 more than in
release 1.3 for the centre channel's 2.16 um, within the goal of
73,400 um2. The west region is 48.816 um wide, the tile array 256.608 um
and the east region 60.48 um. The regions hold 61.3% (west) and 61.6%
(east) of their free area after placement and 66.3% and 65.3% in the
final layout (run top-flow-44, whose placement is the same). The channels
are 4.34 um (vertical) and 8.62 um (centre) between tile outlines.

In run top-flow-27 (release 1.1) the die is 372.816 um by 192.24 um
(71,670 um2), 1.94 times as wide as it is tall. The west region is
49.248 um wide, the tile array 258.336 um and the east region 60.912 um.
The regions hold 61.6% (west) and 61.6% (east) of their free area after
placement and 68.1% and 66.2% in the final layout. The channels stay at
4.34 um (vertical) and 6.46 um (centre). The layout routes on M1 to M7 with
no router violation. In release 1.0 (run top-flow-20) the die was 378.0 um
by 192.24 um (72,667 um2), with 56.3% and 58.2% after placement.

The first placed top (run top-flow-3), sized at 62% for the whole top with
the channels included, left the regions at 91.1% and 94.2% of their free
area in the layout of top-flow-8. Sized for their own cells (run
top-flow-14), they held 67.9% and 70.2% in the final layout, over the 69%
that the floorplan check allows. About 9,600 of the buffers added after
placement there were put in by the router's repair against crosstalk on
nets into and over the tiles and memories, which no limit asks for and
sign-off does not time. With that repair off, the growth after placement
fell from 1,714 um2 to 748 um2 (run top-flow-20). The growth by region and
cause is tabled in the run record.

