Units
=====

Every module is in its own file under ``rtl/``. Shared parameters and field
positions are in ``rtl/common/htf_pkg.sv``.

======================  ===============================  ===============================================
module                  file                             contents
======================  ===============================  ===============================================
``htf_pkg``             ``rtl/common/htf_pkg.sv``        sizes, field positions, spine commands
``htf_sync``            ``rtl/common/htf_sync.sv``       two-stage synchronizer
``htf_reset_sync``      ``rtl/common/htf_reset_sync.sv`` reset port synchronizer
``htf_clock_gate``      ``rtl/common/htf_clock_gate.sv`` clock gate with test enable
``htf_sram_stub``       ``rtl/top/htf_sram_stub.sv``     256x64 1RW stub buffer
``htf_sram_hit``        ``rtl/top/htf_sram_hit.sv``      128x64 1R1W masked hit store memory
``htf_sram_track``      ``rtl/top/htf_sram_track.sv``    64x64 1R1W masked track buffer
``htf_tile``            ``rtl/tile/htf_tile.sv``         the hardened tile
``htf_top``             ``rtl/top/htf_top.sv``           the top level
``htf_feeder``          ``rtl/top/htf_feeder.sv``        stub link, ``rterm``, stub buffers, passes
``htf_spine``           ``rtl/top/htf_spine.sv``         broadcast registers to the tiles
``htf_hit_pipe``        ``rtl/top/htf_hit_pipe.sv``      hit bus registers in the channels
``htf_back``            ``rtl/top/htf_back.sv``          hit stores, lanes, refit, duplicate removal,
                                                         track buffer and track link
``htf_config``          ``rtl/top/htf_config.sv``        AHB-Lite slave, registers, commit and counter
                                                         handshakes
======================  ===============================  ===============================================

Internal interfaces
-------------------

The core reset inside the top is ``core_rst_n``, the output of the reset
synchronizer, active low and synchronous to ``clk``.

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

=================  ================================================================
wrapper            ports
=================  ================================================================
``htf_sram_stub``  ``clk``, ``enable``, ``write``, ``addr[7:0]``, ``wdata[63:0]``,
                   ``rdata[63:0]``
``htf_sram_hit``   ``clk``, ``read_enable``, ``read_addr[6:0]``, ``read_data[63:0]``,
                   ``write_enable``, ``write_addr[6:0]``, ``write_data[63:0]``,
                   ``write_mask[63:0]``
``htf_sram_track`` as ``htf_sram_hit`` with 6-bit addresses
=================  ================================================================

A read and a write of the same address in one cycle of a 1R1W memory return
the old word. The design never relies on that case.

Instance names
--------------

The tiles are ``g_tile[t].u_tile`` in ``htf_top``, with ``t`` from 0 to 7.
Tile ``t`` sits in array column ``t / 2`` and row ``t % 2``, so tiles 0 to 3
are west of the array centre and 4 to 7 east of it.
