Interface
=========

This document defines what is seen at the ports and registers of
``htf_top`` and ``htf_tile``. All ports are synchronous to the clock named in
their table. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

=========================  =====  =====  ============  ===========================================
port                       dir    width  clock         use
=========================  =====  =====  ============  ===========================================
``clk``                    in     1      -             core clock, 678 ps
``rst_n``                  in     1      async         core reset, active low
``ahb_hclk``               in     1      -             fabric clock, 2.5 ns
``ahb_hresetn``            in     1      async         fabric reset, active low
``stub_valid``             in     1      ``clk``       stub word offered
``stub_ready``             out    1      ``clk``       stub word accepted when both are high
``stub_data``              in     64     ``clk``       stub word
``stub_last``              in     1      ``clk``       last word of an event
``track_valid``            out    1      ``clk``       track word offered
``track_ready``            in     1      ``clk``       track word taken when both are high
``track_data``             out    64     ``clk``       track or trailer word
``track_last``             out    1      ``clk``       the word is the event's trailer
``ahb_hsel``               in     1      ``ahb_hclk``  AHB-Lite slave select
``ahb_haddr``              in     12     ``ahb_hclk``  byte address
``ahb_htrans``             in     2      ``ahb_hclk``  transfer type
``ahb_hwrite``             in     1      ``ahb_hclk``  write
``ahb_hsize``              in     3      ``ahb_hclk``  transfer size, only 2 (word) is accepted
``ahb_hwdata``             in     32     ``ahb_hclk``  write data
``ahb_hready``             in     1      ``ahb_hclk``  previous transfer done
``ahb_hreadyout``          out    1      ``ahb_hclk``  slave ready
``ahb_hresp``              out    1      ``ahb_hclk``  ERROR when high
``ahb_hrdata``             out    32     ``ahb_hclk``  read data
``scan_en``                in     1      -             scan shift enable
``scan_in``                in     38     -             scan chain inputs
``scan_out``               out    38     -             scan chain outputs
=========================  =====  =====  ============  ===========================================

Scan chain ``4 * t + i`` is chain ``i`` of tile ``t``. Chains 32 to 36 are
the top's core chains and chain 37 is the fabric chain.

Stub link
~~~~~~~~~

A word is transferred in each cycle in which ``stub_valid`` and
``stub_ready`` are both high. ``stub_valid`` may not fall, nor
``stub_data`` and ``stub_last`` change, while a word waits. ``stub_ready``
may fall at any cycle.

=======  ========================================================
bits     stub word field
=======  ========================================================
15:0     ``phi``, angle, unsigned
27:16    ``r``, radius, unsigned
30:28    layer
47:31    reserved, stored and otherwise ignored
63:48    zero in the stub format, ignored
=======  ========================================================

Track link
~~~~~~~~~~

The handshake is the same as the stub link's, with the block as the source.
Every event sends its tracks and then exactly one trailer word with
``track_last`` high. Tracks of one event come in any order.

``track_data`` and ``track_last`` are driven by flops, with at most a buffer
between a flop and its port. ``track_valid`` is driven by a flop and the
core reset through one gate, as ``stub_ready`` is, so that it falls with
``rst_n`` (:doc:`specification`, Clocks and resets). ``track_ready`` reaches only
the block's control logic and clock gates, and never the path of a data bit.
While ``track_ready`` is held high and the track buffer holds words, a word
is taken in every cycle. A word is offered four cycles after it is written
into the track buffer at the earliest (:doc:`units`, Track output).

=======  ==========================================================
bits     track word (``track_last`` low)
=======  ==========================================================
5:0      bin of the candidate cell
10:6     global column of the candidate cell
17:11    number of records fitted, 1 to 64
35:18    angle ``A``, 18-bit two's complement
47:36    curvature ``Kout``, 12-bit two's complement, 6 fractional bits
55:48    event number, modulo 256
58:56    lane (tile) number
59       hit-store half
63:60    candidate entry in the lane's table
=======  ==========================================================

=======  ==========================================================
bits     trailer word (``track_last`` high)
=======  ==========================================================
8:0      stubs kept, 0 to 256
17:9     stubs dropped, saturating at 511
29:18    records dropped by the tiles' FIFOs, summed, saturating at 4095
39:30    records dropped by the hit stores, summed, saturating at 1023
47:40    tracks sent
55:48    event number, modulo 256
56       aborted: the event was cut by a core reset
57       hit-store half
61:58    configuration tag
63:62    zero
=======  ==========================================================

The counts of a trailer are the event's own. Duplicates removed equal the
candidates of the event less the tracks sent.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave accepts single and burst transfers of 32-bit words. A transfer
with ``ahb_hsize`` other than 2, to an unmapped address, or that writes a
read-only register gets a two-cycle ERROR response and changes nothing.
Reads and writes of fabric registers complete with no wait state. Reads of
the core counters take wait states until the core answers.

Registers
---------

=======  ======================  =====  ====================================================
offset   register                type   fields
=======  ======================  =====  ====================================================
0x000    ``ID``                  RO     0x4854_4601
0x004    ``CONTROL``             RW     bit 0 ``COMMIT``: reads 1 while a commit is pending.
                                        A write with bit 0 set commits, unless the write is
                                        refused (Where requests meet, below). Bit 1
                                        ``COMMITTED_VALID`` (read only): a committed copy
                                        exists. Bit 2 ``CORE_RESET`` (read only): the core
                                        is in reset. Bits 7:4 ``TAG`` (read only): tag of
                                        the last completed commit. A fabric reset restarts
                                        the count of commits, so ``TAG`` reads 0 and the
                                        next commit has tag 1, whatever the tag of the set
                                        that the core runs on.
0x008    ``CURVATURE_STEP``      RW     bits 9:0 ``step``
0x020    ``GAIN0`` .. ``GAIN7``  RW     at 0x020 + 4n: bits 11:0 angle gain ``gA``, bits
                                        27:16 curvature gain ``gK``, of ordinal n
0x040    ``EVENTS``              RO     trailers sent on the track link
0x044    ``STUBS_DROPPED``       RO     sum of the trailers' stubs dropped
0x048    ``TILE_DROPS``          RO     sum of the trailers' tile FIFO drops
0x04C    ``STORE_DROPS``         RO     sum of the trailers' hit-store drops
0x050    ``TRACKS``              RO     track words sent
=======  ======================  =====  ====================================================

The counters are 32 bits, wrap, and count words as they are transferred on
the track link. A core reset clears them, and a fabric reset leaves them. A
fabric reset sets every other register to zero, except ``ID``. Bits that no
field names are ignored on write and read as zero.

Where requests meet
-------------------

+------------------------------------------------+--------------------------------------------+
| case                                           | outcome                                    |
+================================================+============================================+
| counter read while the counter is updated      | The value at one core cycle between the    |
|                                                | address phase and the end of the access.   |
+------------------------------------------------+--------------------------------------------+
| ``CONTROL`` written while a commit is pending  | ERROR response, whatever the data, and     |
| or ``CORE_RESET`` is 1                         | nothing changes. The response is chosen    |
|                                                | before the write data arrives.             |
+------------------------------------------------+--------------------------------------------+
| counter read while ``CORE_RESET`` is 1         | ERROR response. A read whose handshake     |
|                                                | was in flight when the core entered reset  |
|                                                | also ends with ERROR.                      |
+------------------------------------------------+--------------------------------------------+
| core reset while a committed copy exists       | ``COMMIT`` reads 1 from the core reset     |
|                                                | until the core has loaded the committed    |
|                                                | copy again, and a write of ``CONTROL``     |
|                                                | meanwhile gets ERROR. ``TAG`` keeps the    |
|                                                | tag of the last completed commit.          |
+------------------------------------------------+--------------------------------------------+
| gain or step written while a commit is pending | The working register changes. The commit   |
|                                                | in flight keeps the values that it copied. |
+------------------------------------------------+--------------------------------------------+
| commit during an event                         | The event keeps its own set. The new set   |
|                                                | applies from the first event whose first   |
|                                                | word is accepted after the core loads it.  |
+------------------------------------------------+--------------------------------------------+
| two records into one column FIFO in one cycle  | Lower bin first. With one free entry the   |
|                                                | lower bin is kept and the higher dropped.  |
+------------------------------------------------+--------------------------------------------+
| lanes at the track buffer                      | Tracks are written in the order in which   |
|                                                | their fits finish, which is free.          |
+------------------------------------------------+--------------------------------------------+
| stub or track word as the core reset begins    | Neither a stub nor a track word crosses at |
| or ends                                        | a ``clk`` edge 625 ps or more after        |
|                                                | ``rst_n`` falls, at power-up too. No stub  |
|                                                | word is accepted until the core has left   |
|                                                | reset and loaded its configuration, and no |
|                                                | track word is offered until the core has   |
|                                                | left reset (:doc:`specification`, Clocks   |
|                                                | and resets).                               |
+------------------------------------------------+--------------------------------------------+

Tile ports
----------

=============================  =====  =====  ========================================================
port                           dir    width  use
=============================  =====  =====  ========================================================
``clk``                        in     1      core clock
``rst_n``                      in     1      synchronous reset, active low, from the top
``spine_valid``                in     1      a command is present
``spine_cmd``                  in     2      0 clear, 1 pass-1 stub, 2 pass-2 stub, 3 end
``spine_index``                in     8      stub index within the event
``spine_phi``                  in     16     ``phi``
``spine_r``                    in     12     ``r``
``spine_layer``                in     3      layer
``spine_rterm``                in     10     ``rterm``
``strap_first_column``         in     5      the tile's first global column, ``COLUMNS_PER_TILE * t``
``hit_valid``                  out    1      a record or trailer is present
``hit_last``                   out    1      the word is the tile's trailer
``hit_data``                   out    50     record, or in a trailer the drop count
``scan_en``                    in     1      scan shift enable
``scan_in``                    in     4      scan chain inputs
``scan_out``                   out    4      scan chain outputs
=============================  =====  =====  ========================================================

The spine fields other than ``spine_cmd`` are valid only with a stub
command. A tile raises ``hit_valid`` at most once a cycle and has no ready
input, because its hit store accepts a word every cycle.

=======  ==================================
bits     hit record (``hit_last`` low)
=======  ==================================
5:0      bin
10:6     global column
18:11    stub index
21:19    layer
33:22    ``r``
49:34    ``phi``
=======  ==================================

In a trailer, bits 11:0 hold the records dropped in the event, saturating at
4095, and the other bits are zero.
