Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
worked only from the requirements and the plan. Each row below is a fault that
was shown with a concrete case, and the plan and this specification carry the
fix. The cases of a second reading of the plan follow in the same form. The
bench runs are those of doc/verification.rst, named by their ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - A 73-chunk packet followed by a one-beat packet of a hot association:
       the second packet's first pair waited behind 37 pairs and committed at
       L+41 against the limit of L+8.
     - serious
     - The first pair of each newly passed packet takes the lanes ahead of
       older records; the record queue still hands records on in packet order.
     - ``review`` run (maximum packet then one-beat packets); the lane and
       latency assertions in the front end and tracker; the commit model.
   * - A 1,480-byte packet of minimum chunks makes 73 records, which must all
       wait for the verdict; a shorter record queue drops ``west_tready``
       before the last beat and the block deadlocks.
     - serious
     - Largest packet 1,480 bytes; the record queue holds one such packet and
       the records that arrive during its verdict; longer packets are taken
       in, dropped and counted.
     - ``review`` run (1,480-byte minimum-chunk packets back to back);
       ``checks`` run (1,500-byte packet dropped with no stall).
   * - A message in TSNs 100 (B), 101, 102 (E) with 101 lost: 102 carried the
       expected SSN, was delivered, and the resent 101 then fell behind it.
     - serious
     - A later fragment is deliverable only right after TSN - 1 of its stream
       was delivered; otherwise it parks, ordered by SSN and TSN.
     - ``reorder`` run (lost and resent middle fragment, ordered and
       unordered); the message model.
   * - Per-stream reorder lists had no head or tail storage, and five
       associations that each lose one TSN can park more chunks than the
       store holds, after which an acknowledged chunk can neither park nor be
       dropped.
     - serious
     - A table of 64 stream rows; when it or the store lacks room, only
       chunks at the cumulative point commit and the rest are refused (not
       acknowledged).
     - ``reorder`` run (store and rows full, every acknowledged chunk
       delivered once and in order); the message model.
   * - After a core reset in mid-traffic a hot association's cumulative point
       was refilled from an older SRAM copy, so the next SACK went backwards;
       a free list left in SRAM after power-up handed out an entry twice.
     - serious
     - A core reset or BIST invalidates every association (512 valid bits in
       flops); packets for an invalid association are dropped and counted;
       the free list and SACK-due flags are rebuilt before ``west_tready``
       rises.
     - ``resets`` and ``review`` runs (packet for a previously hot association
       in the first cycle after release); ``mbist`` run (traffic after BIST);
       gate-level runs from random and all-ones starts.
   * - Two ordered streams in one SSN bank, alternating minimum chunks, need
       four accesses of a two-port bank per pair, and one stream back to back
       reads a word in the cycle it is written.
     - serious
     - A flop cache of recent streams with forwarding serves both lanes; SRAM
       reads are registered at the macro.
     - ``workload`` run (two-stream same-bank case and one stream back to
       back), ``input_bits_per_cycle`` at 256.
   * - One lost packet in a stream of 74-chunk packets parked 182 chunks with a
       descriptor each while 1.57 new chunks a cycle parked behind them; the
       input never recovered.
     - serious
     - A run of one packet on one stream parks as one entry; a filled gap
       releases the chain at one descriptor a cycle; the links are two-port
       macros.
     - ``reorder`` run (one lost packet in a sustained stream, rate back to
       256 after the retransmission).
   * - Channel T at 640 um held 56% of the cells in 48% of the height, and
       the corridor at x = 2,800 um crossed the context file.
     - moderate
     - Channel T about 760 um, S about 220 um, the corridor at x = 3,400 to
       3,600 um.
     - First placement: channel density and congestion map in runs/; the
       floorplan check in CI.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 30 32

   * - Failing case
     - Severity
     - Fix
     - Test or run
   * - Point 100 and two identical one-beat packets with TSN 101 in
       consecutive cycles: the second's offset, computed in C1 before the
       first advanced the point, made it look new, and TSN 357 was later lost
       although acknowledged.
     - serious
     - C2 subtracts the preceding same-slot pair's advance from the C1 offsets
       before the duplicate and range checks.
     - ``review`` run (stale-offset case); the commit model; the tracker's
       window assertions.
   * - Tags wrapped while parked chunks still referred to them, so a released
       descriptor named another packet's buffer.
     - serious
     - Tags are handed out in increasing order and skip every tag held by one
       of 64 packet rows (packets with parked chunks); a tag-done bit tells
       the DMA writer when a buffer is finished; the refusal rule counts
       packet rows.
     - ``reorder`` run (tags never reused while parked); the message model.
   * - A 1,480-byte packet of 16-byte DATA chunks has 91 headers; the record
       queue fills before the verdict and ``west_tready`` stays low.
     - serious
     - A DATA chunk with Length below 17 marks the packet malformed and stops
       its records; the packet is taken in to ``tlast`` and dropped.
     - ``checks`` run, with good and bad CRC.
   * - Sixty-five associations each deliver the first fragment of a long
       message; the 65th open message has no stream row.
     - serious
     - The open message at the cumulative point is kept per association,
       outside the 64 rows; rows serve only what lies above the point, and
       the refusal rule counts them.
     - ``misses`` run (65 associations each with a message open at its
       point); ``reorder`` run (65 first fragments above a gap); the message
       model.
   * - A stream expects SSN 4 with 5 and 7 parked and 4 and 6 lost; when 4
       arrives, moving past the whole chain delivers 7 before 6 and strands
       6.
     - serious
     - The expected SSN advances only to the first missing SSN or fragment;
       later chunks of the stream wait until the released part is walked out.
     - ``reorder`` run (second-gap case); the message model.
   * - Packet A of 73 chunks and one-beat packets B, C, D of the same
       association: B commits early, and the SACK shows a false gap; three
       such SACKs trigger a fast retransmit.
     - serious
     - Gaps are judged, and a SACK is built, only when none of the
       association's older passed records awaits commit.
     - ``sack`` run (no false gap); the commit model.
