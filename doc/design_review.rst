Design review
=============

The plan was checked by working concrete cases through it and recomputing
its budgets. Each row below gives a case that failed, its severity, the
change that the specification and the physical plan now carry, and the
test or run that covers it. Rows DR-12 to DR-15 come from a second reading
of the plan after the first fixes. Where a later row replaces the fix of an
earlier one, both rows name it.

.. list-table::
   :header-rows: 1
   :widths: 7 8 35 35 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - Event N has 64 records in lane 7 and none in the others. Lane 0
       starts event N+1 about 50 cycles later, so a track of N+1 leaves
       before the trailer of N and is counted in N. Lanes 0 to 6 can also
       take every track-buffer entry and leave none for the trailer.
     - An event barrier between the lanes, and one track-buffer entry held
       back for the trailer. DR-13 made the barrier stricter.
     - ``+test=backpressure`` (one lane full, the others empty, a stalled track link)
   * - DR-02
     - high
     - Gains loaded at the start of pass 1 change during the refit of event
       N. Loaded at the start of the event on the link, the curvature step
       can change between the two passes. In column 31 a stub at
       ``phi`` 8,600 moves from bin 9 to bin 10 when ``rterm`` goes from
       100 to 110, and flagged cell 9 loses its record.
     - A set takes effect only through a commit, and an event keeps one set
       from its first accepted word. The two gain banks of the first fix
       were replaced under DR-14.
     - ``+test=config`` (commits in every phase of an event)
   * - DR-03
     - high
     - A core reset alone clears the core copy of the set while the fabric
       registers keep theirs. The next events then run on reset values
       (``rterm`` 0 marks one bin in every column) while register reads
       show the programmed ones. An access whose handshake starts as the
       core enters reset is never answered.
     - After a core reset the core loads a set again before ``stub_ready``
       rises. Accesses to core registers during a core reset, or whose
       handshake was in flight, end with an ERROR response. DR-15 fixed
       which set is loaded.
     - ``+test=core_reset`` (core reset alone in mid-traffic, accesses in the reset window and the first cycle after it)
   * - DR-04
     - medium
     - A core reset in the middle of an event while the source keeps
       sending turns the rest of the cut event (stubs 101 to 255 and
       ``stub_last``) into a short event of its own, and the tracks
       already sent are merged with the next trailer.
     - The reset latency of the synchronizer is specified. After a core
       reset the feeder drops and counts words up to and including the
       first ``stub_last``, and the first track word is a trailer marked
       aborted.
     - ``+test=core_reset`` and ``+test=resets`` (core reset at several cycles of an event, at the minimum length)
   * - DR-05
     - medium
     - Global column 20 with ``rterm`` 300 and ``phi`` 10,000 has edges at
       11,200 and 11,500 (bins 10 and 11). With both cells flagged, pass 2
       writes two records into one column FIFO in one cycle, and a FIFO
       with one write port loses one of them without counting it.
     - Each column FIFO takes two writes a cycle, lower bin first, and
       counts every record that it drops.
     - ``+test=bins`` (boundary stub with the FIFO empty, one entry free and full)
   * - DR-06
     - medium
     - With ``COLUMNS_PER_TILE`` at 2 and a fixed offset, columns 0 to 15
       cover the curvature steps -16 to -1, and tracks of one charge are
       never found.
     - The offset is ``COLUMN_OFFSET`` (``4 * COLUMNS_PER_TILE``) in the
       tiles, the refit, duplicate removal and the model. The specification gives the step
       and the ``rterm`` bound for each allowed value.
     - ``+test=workload`` and ``+test=random`` fail without tracks of both charges
   * - DR-07
     - high
     - The east region (40 um by 166 um) has room for 2,578 um2 of cells at
       62% once nine macros are placed. The candidate tables alone
       (5,888 scan flops) take 2,146 um2 before the hold buffers, lanes,
       refit and AHB logic.
     - The hit SRAMs and lanes of tiles 0 to 3 move to the west region.
       Regions are sized from the synthesized area at 62%, and the
       utilization is reported for each region (:doc:`floorplan`).
     - First placed floorplan of the top, with its utilization report and
       layout picture.
   * - DR-08
     - medium
     - Eight hit buses of at least 47 wires along a 6 um centre channel,
       which has 93 M6 tracks, need at least 376 tracks at its east end.
     - Each tile sends its hits over its own row on M6 to its side. The
       quadrants are mirrored so that the ``hit_`` pins face that side, and
       the buses are registered in the vertical channels.
     - Global route of the top with its congestion map and no overflow.
   * - DR-09
     - medium
     - With 5% derates an even 40, 40 and 40 ps skew split reads 150 to
       180 ps, the late insertion reaches 630 ps against 646 ps, and the
       port registers must sit within about 30 ps of the mean.
     - Skew shares of 25 ps inside a tile, between tile pins and between
       top and tile registers, with 45 ps for derates. The region branches
       leave the trunk at the array centre. Insertion is budgeted at
       330 ps plus 230 ps (588 ps derated), and port registers lie within
       25 ps of the mean at SS and FF (:doc:`clocking`).
     - Flat clock report over both levels at SS and FF (worst insertion and
       skew), and the clocks check of sign-off.
   * - DR-10
     - medium
     - The edge stage of the tile holds an 11 by 6 signed product and two
       adds in series, about 700 ps at SS. Computing ``r * step`` in one
       cycle in the tile is of the same kind.
     - ``rterm`` is computed as the stub is written and is stored in the
       upper 16 bits of the stub word. The tile computes ``base`` once and
       each edge with one add, which leaves 2 of the 10 cycles spare.
     - Placed timing at SS with scan flops, clock gates, OCV and
       uncertainty, and the worst cell-update path of each tile.
   * - DR-11
     - none
     - The track-link registers see about 600 ps of clock insertion, so
       340 ps of output delay seems to leave -420 ps.
     - No change. Port budgets count from the mean clock arrival at the
       registers, so insertion does not subtract. The distance of the port
       registers from the mean is covered by DR-09.
     - The sdc and clocks checks of sign-off on the top.
   * - DR-12
     - high
     - A short event enters the column FIFOs before the previous event has
       drained. Event N ends pass 2 with 64 records queued in a tile, and
       event N+1 with five stubs reaches pass 2 about 25 cycles later. Its
       records can pass the trailer of N or be dropped.
     - Pass 2 of an event starts only once every tile's trailer of the
       previous event has reached its hit store (``trailers_done``). For
       full events the wait is hidden behind pass 1.
     - ``+test=backpressure`` (short events right after full ones)
   * - DR-13
     - high
     - The barrier of DR-01 lets tracks of N+1 out before the trailer of N.
       If track-buffer entries are instead allocated in output order, the
       head blocks. Lane 0 fits one candidate of 64 records while the other
       seven lanes fit 16 candidates of 4 records each, and the last
       candidate starts near cycle 704 against the 640 allowed.
     - Tracks are stored in the order in which their fits finish, and a
       lane starts a candidate only with a reserved entry, one entry being
       held for the trailer. No lane starts N+1 until every lane has
       finished N and the trailer of N is written, about 540 cycles into a
       full event.
     - ``+test=backpressure`` (one 64-record lane, stalled link) and the workload interval of 533 cycles
   * - DR-14
     - high
     - Two gain banks selected by a one-bit tag hold only two sets, but
       three can be live at once (commits A, B and C while event N is still
       in the block).
     - Each event carries its own copy of the step and the gains from its
       first word to its trailer, and the trailer reports the 4-bit tag of
       the set.
     - ``+test=config`` fails unless three sets were live at once
   * - DR-15
     - medium
     - A core reset can load a set that was never committed, because the
       working registers are half written. After a fabric reset it loads
       reset values.
     - A committed copy in the fabric domain is written only by a commit
       and is marked invalid by a fabric reset. After a core reset the core
       holds ``stub_ready`` low until it has loaded a valid committed copy.
     - ``+test=core_reset`` (working registers written but not committed) and ``+test=fabric_reset``
