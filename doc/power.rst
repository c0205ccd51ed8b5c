Power
=====

``htf_top`` has one supply, ``VDD``, and one ground, ``VSS``. The top
carries a mesh on M8 and M9 that is fed from bumps above the die. Straps on
M7 and M6 take the supply down to the M5 supply pins of the eight tiles and
to the M5 straps and rails of the top's own cells. Each tile has a grid of
its own within M1 to M5.

Grid
----

=========  ===========  ==========  =====================  ==========================
layer      direction    width       pitch of each rail     level
=========  ===========  ==========  =====================  ==========================
M9         vertical     1.6 um      8 um                   top
M8         horizontal   1.6 um      8 um                   top
M7         vertical     0.544 um    10.8 um                top
M6         horizontal   0.288 um    5.4 um                 top, over tiles and regions
M5         vertical     0.12 um     5.952 um               tile, and top regions
M2         horizontal   rail        one a row              tile, and top regions
M1         horizontal   rail        one a row              tile, and top regions
=========  ===========  ==========  =====================  ==========================

``VDD`` and ``VSS`` straps alternate on every layer, so a strap of the other
rail lies half a pitch away. Each tile also has a ring of M4 and M5 in its
1.08 um margin. The top's M6 straps cross the tiles' M5 straps
and join them with vias wherever they cross. The M5 straps of the top also
run over each SRAM, which blocks M1 to M4 only, and join the macro's
horizontal M4 supply pins. M9 and M8 carry no signal.

Bumps
-----

The bumps are 16 um square on a 40 um grid centred on the die. Their
centres are at ``x = 23.384 + 40 i`` (``i`` = 0 to 8) and
``y = 22.08 + 40 j`` (``j`` = 0 to 3), in um from the southwest corner of
the die, which gives 36 bumps.
A bump is ``VDD`` where ``i + j`` is even and ``VSS`` where it is odd, so
each rail has 18 bumps and its nearest bumps lie 56.6 um apart on the
diagonal.

At a pitch of 8 um every 16 um pad covers two M9 straps and two M8 straps
of its own rail. A bump is entered in the top's sign-off configuration as
four supply sources on M9, where those straps cross under the pad.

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
and the rest from the eleven SRAMs, each taken at 1.5 mW.

=============  =======  ===========
region         SRAMs    SRAM power
=============  =======  ===========
west           6        9.0 mW
east           5        7.5 mW
=============  =======  ===========

At 0.7 V the planned current is 171 mA a rail, or about 9.5 mA a bump. A
hand estimate of the M8 and M9 mesh alone, taken as a uniformly loaded
sheet held at the supply over each pad, gives a drop of 0.4%. The rest of
the top's 2% is left for M7 down to the rails and for the vias, which such
an estimate does not capture. The level figures are measured by sign-off's
drop check, the top's at the top workload's power with the bumps above as
its only sources, and the tile's with its M5 pins as sources.

Note that the SRAM power is an assumed figure and not a result of their
models, so every drop figure at the top is an estimate until real memory
views replace them.
