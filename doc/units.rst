Units
=====

Every module is in its own file under ``rtl/``. Shared parameters and field
positions are in ``rtl/common/htf_pkg.sv``.

======================  ================================  ===============================================
module                  file                              contents
======================  ================================  ===============================================
``htf_pkg``             ``rtl/common/htf_pkg.sv``         sizes, field positions, spine commands
``htf_sync``            ``rtl/common/htf_sync.sv``        two-stage synchronizer
``htf_reset_sync``      ``rtl/common/htf_reset_sync.sv``  reset port synchronizer
``htf_clock_gate``      ``rtl/common/htf_clock_gate.sv``  clock gate with test enable
``htf_sram_stub``       ``rtl/top/htf_sram_stub.sv``      256x64 1RW stub buffer
``htf_sram_hit``        ``rtl/top/htf_sram_hit.sv``       128x64 1R1W masked hit store memory
``htf_sram_track``      ``rtl/top/htf_sram_track.sv``     64x64 1R1W masked track buffer
``htf_tile``            ``rtl/tile/htf_tile.sv``          the hardened tile
``htf_top``             ``rtl/top/htf_top.sv``            the top level
``htf_feeder``          ``rtl/top/htf_feeder.sv``         stub link, ``rterm``, stub buffers, passes
``htf_spine``           ``rtl/top/htf_spine.sv``          broadcast registers to the tiles
``htf_hit_pipe``        ``rtl/top/htf_hit_pipe.sv``       hit bus registers in the channels
``htf_back``            ``rtl/top/htf_back.sv``           hit stores, lanes, refit, duplicate removal,
                                                          track buffer and track link
``htf_config``          ``rtl/top/htf_config.sv``         AHB-Lite slave, registers, commit and counter
                                                          handshakes
======================  ================================  ===============================================

Internal interfaces
-------------------

The core reset inside the top is ``core_rst_n``, the output of the reset
synchronizer, active low. It falls with ``rst_n`` and rises on a ``clk``
edge.

Configuration to feeder (``clk`` domain):

=====================  =====  ==================================================
signal                 width  meaning
=====================  =====  ==================================================
``cfg_loaded``         1      a set has been loaded since the core reset
``cfg_step``           10     curvature step of the loaded set
``cfg_gains``          192    gain pairs, ordinal n at bits 24n+23:24n, gA in
                              the low 12 bits and gK in the high 12
``cfg_tag``            4      tag of the loaded set
=====================  =====  ==================================================

Feeder to back, a one-cycle event descriptor sent in the cycle in which the
feeder issues the event's first pass-2 command, or its end command if the
event has no stubs:

=====================  =====  ==================================================
signal                 width  meaning
=====================  =====  ==================================================
``event_valid``        1      the descriptor is present
``event_number``       8      event number
``event_kept``         9      stubs kept
``event_dropped``      9      stubs dropped, saturating
``event_aborted``      1      cut by a core reset
``event_tag``          4      configuration tag
``event_step``         10     curvature step
``event_gains``        192    gain pairs, as ``cfg_gains``
=====================  =====  ==================================================

Back to feeder:

=====================  =====  ==================================================
signal                 width  meaning
=====================  =====  ==================================================
``half_free``          1      the half that the next event will write is free
                              in every hit store, and its descriptor slot too
``trailers_done``      1      low from the cycle after an event descriptor
                              until every tile's trailer of that event has
                              reached its hit store; high after reset
=====================  =====  ==================================================

The back takes the registered hit buses of all eight tiles
(``tile_hit_valid[t]``, ``tile_hit_last[t]``, ``tile_hit_data[t]``) and drives
the track link ports. The configuration block taps the track link ports to
count.

SRAM wrappers
-------------

Each wrapper has one clock, ``clk``, and registered reads: data read at an
address appears on the read port in the cycle after the read enable.

==================  ================================================================
wrapper             ports
==================  ================================================================
``htf_sram_stub``   ``clk``, ``enable``, ``write``, ``addr[7:0]``, ``wdata[63:0]``,
                    ``rdata[63:0]``
``htf_sram_hit``    ``clk``, ``read_enable``, ``read_addr[6:0]``, ``read_data[63:0]``,
                    ``write_enable``, ``write_addr[6:0]``, ``write_data[63:0]``,
                    ``write_mask[63:0]``
``htf_sram_track``  as ``htf_sram_hit`` with 6-bit addresses
==================  ================================================================

A read and a write of the same address in one cycle of a 1R1W memory return
the old word. The design never relies on that case.

Track output
------------

``htf_track_out`` holds the track buffer, its reservations and the output
stage of the track link. A read of the buffer frees the entry and moves the
word and its last flag into one of four queue slots. A read starts only
while fewer than three slots are full or awaited, which is judged from
registers, so that the read does not wait on ``track_ready``. A full head
slot loads into the output register whenever that register is empty or its
word is taken (``load``), so a receiver that is always ready takes a word
in every cycle. The words outside the buffer, at most three in the slots and
one in the output register, hold no entry, and the reservations count only
the entries.

=====  ===================================================================
cycle  register written
=====  ===================================================================
0      buffer entry and ``write_pointer``
1      buffer read address, by the SRAM, with ``read_pointer`` and
       ``in_flight``
2      queue slot at ``queue_tail``, and ``queue_count``
3      output register
=====  ===================================================================

A word is read at the earliest in the cycle after its write and is offered
on the ports three cycles after its read. The ports come from these
registers:

===============  =================================  ==========================
port             register                           loads
===============  =================================  ==========================
``track_valid``  ``track_valid_q`` and              every cycle, low in reset
                 ``core_rst_n``
``track_data``   ``track_data``, behind             on ``load``
                 ``u_output_gate``
``track_last``   ``track_last``                     on ``load``, low in reset
===============  =================================  ==========================

``track_ready`` enters ``load``, ``track_valid_q``, the head pointer and the
count. ``track_valid`` is ``track_valid_q`` gated by ``core_rst_n``, so it
falls with ``rst_n`` without waiting for a ``clk`` edge. The output register selects its slot by ``queue_head``, a register,
so ``track_ready`` reaches neither a select nor the input of a data bit.
The enable of ``u_output_gate`` comes from the ``track_ready`` port, so it
must settle in what the 340 ps input budget leaves of the period, before the
gate's clock edge.

Tile clock gates
----------------

Each of the four columns of a tile (``htf_tile_column``) has 17 clock
gates, all of them ``htf_clock_gate`` with ``scan_en`` on the test enable.

=================================  ==========================  =================================
gate                               enable                      registers
=================================  ==========================  =================================
``u_select_gate``                  ``update_next || update``   64 select bits, 8 layer bits
``g_group[g].u_clock_gate``        ``clear`` or a select of    layer maps and flags of bins
                                   bins ``4g`` to ``4g + 3``   ``4g`` to ``4g + 3`` (36 flops)
=================================  ==========================  =================================

A nonzero ``select_next`` comes only with ``update_next``, because a bin
that matches lies in 0 to 63 and so sets the range bit. Select is therefore
zero whenever ``update`` is low, and the select gate only has to open on
``update_next`` to load a select and on ``update`` to return it to zero.
``update`` is held high in reset, so the gate loads the zeros of the reset
command pipeline. The layer register is read only when a cell is selected,
which implies that it was loaded in the same cycle as the select. The
select test inside a group stays, because a gate opens for all four bins.

The size of a group follows from the workload's power at TT. A cell flop
clocked in every cycle draws about 1.68 uW (0.71 uW at the duty of 42% of
the single column gate of release 1.0), a bin is selected in 0.92% of the
cycles on average and clear is high in 0.59%. Each gate draws 0.54 to
0.65 uW with its clock running, and the tree builder puts a clock buffer
under it. Gates on pairs of bins and on groups of four were both laid out,
and their gates, buffers and cell flops drew per column:

===========  =====  ======  ========================================  =======
bins a gate  gates  duty    gate + buffer + flops                     column
===========  =====  ======  ========================================  =======
1            64     1.5%    0.94 + 9 x 1.68 x 0.015 = 1.17 uW         75 uW
2            32     2.5%    0.59 + 0.35 + 18 x 0.042 = 1.70 uW        54 uW
4            16     3.75%   0.65 + 0.83 + 36 x 0.063 = 3.75 uW        60 uW
===========  =====  ======  ========================================  =======

The row for single bins is estimated from the duty of a bin and the gate
and buffer of a pair. The duty of a group is less than four times a bin's,
because the two bins of a stub are equal or adjacent. Pairs draw 0.02 mW a
tile less than groups of four, but their 128 gates and enables added
49 um2 of synthesized cells, which at the start utilization of 68% took the
die to 61.344 x 92.88 um (5,698 um2), over the tile's goal of 5,600 um2.
Groups of four need half the gates and give a die of 61.344 x 90.72 um
(5,565 um2). With one gate a column, as in release 1.0, the 576 cell flops
and their gated tree drew 568 uW a column.

Top clock gates
---------------

Registers of the top that load only now and then sit behind a clock gate
whose enable is their load condition. Every gate is an ``htf_clock_gate``
with ``scan_en`` on its test enable. Each enable comes from registers
through at most a few gates, because it must settle before the clock edge
at the gate, which comes earlier than at the registers behind it. The
track link's output register is the exception (Track output). A
register behind a gate keeps its value between loads.

Registers marked as held in the table loaded in every cycle before they
were gated. Each of their readers takes them only together with a valid
bit or a write enable, so the value held in the other cycles is never
used. The load rates are those of the testbench's workload run.

=====================  ==========================================  ========================================  ==========
unit                   registers                                   enable                                    load rate
=====================  ==========================================  ========================================  ==========
``htf_hit_pipe``       ``data_out``, held                          ``valid_in``                              54%
``htf_hit_store``      ``in_data``, held                           a trailer, or a record while the half     10%
                                                                   has room
\                      ``write_addr``, ``write_data``, held        ``is_record`` while the half has room     10%
\                      ``entry_valid``, ``active_valid``,          a record while the half has room, a       10%
                       ``write_count``                             trailer, a release or the reset
\                      ``write_half``, ``closed``, ``tile_drops``  a trailer, a release or the reset         0.2%
\                      ``store_drops``                             a drop, a release or the reset            43%
\                      ``entry_cell``, ``entry_count``,            a record while the half has room, for     10%
                       ``entry_last``, a gate for each half        the half being written
``htf_lane``           ``rec_data``                                ``arriving``                              10%
\                      cursor and ``read_addr``                    the ``LOAD`` state or ``issue``           10%
\                      ``record``                                  ``issue``                                 10%
``htf_record_bus``     ``bus_record``, held                        a valid lane                              41%
``htf_refit``          none                                                                                  82% busy
``htf_dup_filter``     ``track_word``, held                        ``result_valid``                          22%
``htf_track_out``      ``last_flag``                               a track or trailer write                  19%
\                      output queue, a gate for each slot          ``in_flight`` into that slot              5%
\                      ``track_data``                              ``load``                                  19%
``htf_event_control``  lanes' event descriptor                     the cycle after an event descriptor, a    0.4%
                                                                   half switch or the reset
\                      descriptor banks, a gate for each half      an event descriptor into the bank         0.2%
``htf_feeder``         link, partial and product words, address    the write of the stage before             43%
                       and step, held
\                      ``sram_wdata``, held                        ``product_write``                         43%
\                      configuration copies and event descriptor   the first word, ``issue_descriptor``      0.4%
``htf_config_core``    ``tap_*``, held                             ``track_valid``                           19%
\                      counters of trailers and of tracks          their count or the reset                  0.2%, 19%
\                      ``counter_value``, loaded set               a snapshot, a load                        rare
=====================  ==========================================  ========================================  ==========

The spine stages, the hit stores' table read and the feeder's stub input
register load in nearly every cycle and stay on the free clock, as does the
refit. The stub input register would also need ``stub_valid`` from its port
for an enable.

Instance names
--------------

The tiles are ``g_tile[t].u_tile`` in ``htf_top``, with ``t`` from 0 to 7.
Tile ``t`` sits in array column ``t / 2`` and row ``t % 2``, so tiles 0 to 3
are west of the array centre and 4 to 7 east of it.
