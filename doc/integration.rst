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
LEF abstract           ``LEVEL.lef``, with ``LEVEL.pins.tcl`` holding
                       the pin order
Liberty at SS, TT, FF  ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,
                       ``LEVEL_FF.lib``
netlist                ``LEVEL.v`` (final, with fill and taps left out)
SPEF at SS and FF      ``LEVEL_SS.spef``, ``LEVEL_FF.spef``
SDC                    ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``
=====================  ==============================================

The Liberty views are written one corner at a time, each in a session of
its own, from constraints without a driving cell on the ports, so the
chip's own drivers time them. The SPEF of the top covers its own nets. For
flat timing the tile's SPEF is read once for each of the eight instances
``g_tile[t].u_tile``, as ``make -f Makefile -f checks.mk DESIGN=htf_top
check-clock`` does.

Other files of the flow that an integrator may want stand in
``build/LEVEL/``: the placed DEF ``db/3_place.def``, read by sign-off's
early check, the final DEF ``final/LEVEL.def``, and the equivalence job and
its result under ``equiv/``.

Pins
----

Pins on the west and east edges are on M6 and pins on the north and south
edges are on M7. Every group but the scan pins is placed at a pitch of
0.384 um in the order given, with ``y`` and ``x`` in um from the southwest corner of the die
(415.584 um by 174.96 um, as built in run top-flow-14).

=======  ==============================================  =======================================
edge     pins, in order                                  place
=======  ==============================================  =======================================
west     ``clk``, ``rst_n``                              south end, from y = 2
west     ``stub_data[0]`` to ``stub_data[63]``,          y = 74.832 to 100.176, centred on the
         ``stub_valid``, ``stub_last``, ``stub_ready``   line of the centre channel
east     ``track_data[0]`` to ``track_data[63]``,        y = 74.832 to 100.176
         ``track_valid``, ``track_last``,
         ``track_ready``
north    ``ahb_hclk``, ``ahb_hresetn``, ``ahb_hsel``,    x = 361.296 to 394.704, over the east
         ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``,  region
         ``ahb_hready``, ``ahb_haddr``, ``ahb_hwdata``,
         ``ahb_hrdata``, ``ahb_hreadyout``,
         ``ahb_hresp``, buses from bit 0
south    ``scan_en``, then ``scan_in[k]`` and             evenly over the edge, west to east
         ``scan_out[k]`` for ``k`` from 0 to 37
=======  ==============================================  =======================================

The outside of the block is timed with the following budgets, counted from
the mean clock arrival at the block's registers.

================  ============  ===========  ==============
interface         clock         input delay  output delay
================  ============  ===========  ==============
stub link         ``clk``       300 ps       300 ps
track link        ``clk``       340 ps       340 ps
AHB-Lite          ``ahb_hclk``  1.1 ns       1.1 ns
================  ============  ===========  ==============

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output carries
10 fF.

Clocks and resets
-----------------

=================  ========  ========  ==============================================
clock              func      shift     notes
=================  ========  ========  ==============================================
``clk``            678 ps    10 ns     enters at the southwest corner, planned
                                       insertion 560 ps at SS (:doc:`clocking`)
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

Both clocks must run while a reset is low, because each reset is taken by
a synchronizer in its clock domain and every register has a synchronous
reset. Both resets must be asserted at power-up. Either can also be used
alone, with the effects given in :doc:`specification` (Clocks and resets).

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

A write of ``COMMIT`` while a commit is pending, or a ``COMMIT`` write or
counter read while ``CORE_RESET`` is 1, gets an ERROR response and changes
nothing. The working registers may be rewritten while a commit is pending,
and the commit keeps the values that it copied.

Scan
----

The block has 38 mux-D scan chains and one ``scan_en``. Chain ``4 * t + i``
is chain ``i`` of tile ``t``, chains 32 to 36 hold the core registers of
the top, and chain 37 holds its fabric registers. Each chain is in one
clock domain.

In shift mode ``scan_en`` is high, both clocks run at 100 MHz and every
clock gate is held open. Capture uses the functional clocks with
``scan_en`` low. The scan flops of the library have an inverting output,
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

When real memory views are available, the top must be timed and checked
again with them.
