Interface
=========

Silverweed-RCP takes classified SCTP packets from the west, checks each packet's
CRC32c and verification tag, tracks the TSN window of every association, and
hands verified payloads and in-order delivery descriptors to the DMA writer in
the east. SACK chunks and the received control chunks leave on the south link.
A 288-bit host transmit bus passes through the block on its own clock. This
document gives everything that can be seen at the ports, in enough detail to
verify the block from it.

Ports
-----

All ports but the transmit bus and ``tx_rst_n`` are synchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tx_clk``
     - in
     - 1
     -
     - transmit clock, 156.25 MHz, asynchronous to ``clk``
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - transmit reset, active low
   * - ``west_tvalid``, ``west_tready``
     - in, out
     - 1, 1
     - clk
     - ingress handshake
   * - ``west_tdata``
     - in
     - 256
     - clk
     - packet bytes
   * - ``west_tkeep``
     - in
     - 32
     - clk
     - byte enables
   * - ``west_tlast``
     - in
     - 1
     - clk
     - last beat of a packet
   * - ``west_tuser``
     - in
     - 10
     - clk
     - [8:0] association index, [9] configuration packet
   * - ``east_tvalid``, ``east_tready``
     - out, in
     - 1, 1
     - clk
     - payload handshake
   * - ``east_tdata``, ``east_tkeep``, ``east_tlast``
     - out
     - 256, 32, 1
     - clk
     - payload frame
   * - ``east_tuser``
     - out
     - 16
     - clk
     - buffer tag
   * - ``east_desc_valid``, ``east_desc_ready``
     - out, in
     - 1, 1
     - clk
     - descriptor handshake
   * - ``east_desc_data``
     - out
     - 64
     - clk
     - delivery descriptor or configuration reply
   * - ``south_tvalid``, ``south_tready``
     - out, in
     - 1, 1
     - clk
     - control handshake
   * - ``south_tdata``, ``south_tkeep``, ``south_tlast``
     - out
     - 64, 8, 1
     - clk
     - one chunk per frame
   * - ``south_tuser``
     - out
     - 9
     - clk
     - association index
   * - ``txbus_in``
     - in
     - 288
     - tx_clk
     - host transmit bus from the north
   * - ``txbus_out``
     - out
     - 288
     - tx_clk
     - host transmit bus to the south
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     -
     - test controls, held at 0 in operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 18, 18
     -
     - scan chains 0 to 15 on ``clk``, 16 and 17 on ``tx_clk``

Streams follow AXI4-Stream. A transfer happens in a cycle in which valid and
ready are both high. Once valid is high it stays high, with the data unchanged,
until the transfer. Byte ``n`` of a packet or frame is in beat ``n / 32``
(``n / 8`` on the south link) at lane ``n mod 32``, that is in
``tdata[8*lane+7 : 8*lane]``. Every beat but the last of a packet is full; the
last has ``tkeep`` set for lanes 0 up to the last byte and clear above.
Multi-byte fields are in network byte order, so the byte at the lower offset is
the more significant.

Resets
------

Each clock domain has its own reset. A reset is asserted asynchronously and
released through a two-stage synchronizer in its domain. Either may be
asserted alone; the other domain keeps running and its ports keep working.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - After release
   * - ``rst_n``
     - 4 cycles of ``clk``, with ``clk`` running
     - every core register: packets in flight, queues, the context file, the
       512 association valid bits (so every association is invalid), the
       SACK-due flags, counters, configuration registers, BIST result
     - the reorder free list, stream table and tag table are rebuilt;
       ``west_tready`` rises within 600 cycles of the release
   * - ``tx_rst_n``
     - 4 cycles of ``tx_clk``, with ``tx_clk`` running
     - both pass-through stages (``txbus_out`` is 0)
     - ``txbus_out`` follows ``txbus_in`` two ``tx_clk`` cycles later

While ``rst_n`` is low, and until the rebuild after its release has finished,
``west_tready`` is low and ``east_tvalid``, ``east_desc_valid`` and
``south_tvalid`` are low. The SRAMs keep their contents through a reset, which
is why every association is invalid afterwards: packets for an association that
has not been set again are dropped and counted. While ``tx_rst_n`` is low,
``txbus_in`` is ignored and ``txbus_out`` is 0. Counters and configuration
registers return to their reset values only by ``rst_n``.

``rst_n`` may be asserted at any time, during the memory BIST too. The BIST
then stops with the macros' BIST enable falling at the first rising edge of
``clk`` in the reset, after their BIST accesses have stopped, and its result
is lost with no reply.

The rebuild after ``rst_n`` takes a fixed number of cycles in this design,
and the chip may rely on it. ``west_tready`` goes high with the 515th rising
edge of ``clk`` after ``rst_n`` rises, so a beat offered at the input is
taken at the 516th edge at the earliest. This holds when ``rst_n`` has been
low for at least its minimum length, ``clk`` runs without a stop from the
release to the rise, ``test_mode`` is low, and the release meets the
recovery and removal times of the synchronizer's flops at a rising edge of
``clk``. A release inside that window may be seen one edge later, at the
516th. The figure does not depend on the state before the reset, on what is
offered at the west port during the rebuild, or on ``tx_clk`` and
``tx_rst_n``. The 600 cycles in the table above are the bound that the block
must meet in any implementation. The ``resets`` run of the testbench holds
the block to the exact figure (Verification, Checks).

Ingress packets
---------------

A west packet is an SCTP packet (RFC 9260, section 3) from the first byte of its
common header, without IP header. The association index in ``west_tuser[8:0]``
and the configuration flag in ``west_tuser[9]`` are sampled on the first beat.
A packet with ``west_tuser[9]`` set is a configuration packet (see
Configuration); all others are SCTP packets.

Each SCTP packet is checked, and passes only if all the checks below hold. A
dropped packet changes no state, and exactly one counter records the first
reason in this order:

.. list-table::
   :header-rows: 1

   * - Check
     - Fails when
     - Counter
   * - length
     - the packet is longer than 1,480 bytes (a 1,500-byte MTU over IPv4)
     - ``too_long``
   * - format
     - the packet is shorter than 16 bytes, a chunk's Length is below 4, a
       chunk's header or its Length reaches past the packet's end, or a DATA
       chunk's Length is below 17
     - ``malformed``
   * - CRC32c
     - the checksum field does not hold the CRC32c of the packet computed with
       that field taken as zero
     - ``crc_fail``
   * - association
     - the association index is not valid (never set, invalidated, or since a
       core reset or BIST)
     - ``invalid_association``
   * - verification tag
     - the rule below does not hold
     - ``tag_fail``

The CRC32c is that of RFC 9260, Appendix A: the Castagnoli polynomial, reflected,
starting from all ones and complemented at the end (32 zero bytes give
0x8A9136AA). The checksum field (bytes 8 to 11) carries it least significant
byte first, so 32 zero bytes would be followed by AA 36 91 8A.

The verification tag rule follows RFC 9260, section 8.5. If the first chunk is
INIT, the tag must be 0 and the INIT must be the packet's only chunk (the INIT
then goes south as a control chunk). If the
first chunk is ABORT or SHUTDOWN COMPLETE with its T bit set, the tag must equal
the association's peer tag. Otherwise the tag must equal the association's local
tag.

Chunks are found from offset 12, each at the previous one's offset plus its
Length rounded up to a multiple of 4, until the packet's end. The padding of the
last chunk may be left out. Type 0 is DATA (RFC 9260, section 3.3.1); every
other type is a control chunk. A packet that passes sends its DATA chunks east
(as one payload frame) and each control chunk south.

The block accepts a packet whose length is not a multiple of 32 bytes at full
rate. When a beat starts more than two chunks, ``west_tready`` may drop for a
cycle per extra pair. Packets with control chunks are taken at the same rate
while their control chunks and the SACKs together need no more than the south
link's 8 bytes a cycle. A longer packet is taken in completely and then
dropped, with no stall beyond the normal rate.

DATA chunks
-----------

Each DATA chunk of a passed packet is judged against the association's window,
in commit order, and gets exactly one outcome. Commit order is packet order,
except that a packet's first two DATA chunks can be judged ahead of an earlier
packet's remaining chunks (first-pair priority). Let ``cum`` be the association's
cumulative TSN ack point and ``d = TSN - cum`` in 32-bit arithmetic, taken as
signed.

.. list-table::
   :header-rows: 1

   * - Outcome
     - When
     - Acknowledged
     - Delivered
     - Counter
   * - new
     - ``1 <= d <= 256`` and the TSN was not received before
     - yes
     - yes, in order
     - ``chunk_new``
   * - duplicate
     - ``d <= 0``, or the TSN was received before
     - (already)
     - no
     - ``chunk_duplicate``
   * - beyond
     - ``d > 256``
     - no
     - no
     - ``chunk_beyond``
   * - refused
     - new, but the reorder resources lack room (below)
     - no
     - no
     - ``chunk_refused``

After each packet the cumulative point moves over the run of received TSNs that
follows it. A new chunk whose stream identifier is not below the association's
stream count is acknowledged and discarded (``invalid_stream``). Of two chunks
with the same TSN, one is new and the other a duplicate (see Where requests
meet).

Delivery order
~~~~~~~~~~~~~~

Streams are global: stream identifier ``s`` of an association is stream
``base + s`` of the 4,096 that the block holds, where ``base`` and the stream
count are set with the association. Each stream has an expected SSN, which
starts at 0. Delivery is as RFC 9260, section 6.6, with fragments as section
6.9:

- An unfragmented ordered chunk (B and E set) is delivered when its SSN is the
  stream's expected one; the expected SSN then advances by one.
- The first fragment (B set, E clear) of an ordered message is delivered when
  its SSN is the expected one. Each later fragment is delivered only right
  after the chunk of TSN - 1 of the same stream was delivered; the last
  fragment (E set) advances the expected SSN.
- An unordered (U set) unfragmented chunk is delivered at once. Unordered
  fragments follow the fragment rule above, without the SSN.
- Anything else waits (parks) and is delivered as soon as the rules allow.
  Parked chunks of one stream are released in SSN order, and within a message
  in TSN order. When a gap fills, the expected SSN advances only up to the next
  missing SSN or missing fragment; what lies behind that gap stays parked.

Delivery is in order within each stream. Between streams, and between ordered
and unordered chunks, the order is free. Unordered messages of one stream are
independent: a parked unordered fragment is delivered right after the chunk of
TSN - 1 of its own message, whatever other messages of the stream still have
parked.

Reorder resources
~~~~~~~~~~~~~~~~~

Parked chunks are held in a store of 1,024 entries. A run of consecutive
chunks of one packet on one stream that park together takes one entry when
their TSNs are consecutive too; an unordered run ends with its message. Chunks
parked above the cumulative point and messages open above it take stream rows,
of which there are 64. A row holds the parked chunks of one stream and one
open message of that stream, and every further unordered message of the stream
that is open at the same time takes a row of its own. At most 64 packets may
have parked chunks. The message whose fragments have
been delivered up to the cumulative point is held per association and needs no
stream row. A message opened at the cumulative point while that one is still
open takes a stream row, as a message opened above the point does.

Each record above the cumulative point that has committed and not yet been
decided by the sequencer counts as one entry, one stream row and one packet
row, and a new chunk above the point is committed only if all three have room
for it after them. Other new chunks above the point are refused: they are
neither acknowledged nor delivered, and the peer sends them again.

A new chunk at the cumulative point (``d = 1`` when it commits) is judged and
counted in the same way when it is one of its packet's remaining chunks and a
later packet's first pair of the same association has already committed a new
chunk with a lower TSN (first-pair priority). The sequencer takes such a chunk
ahead of that lower TSN, so it may have to park. Every other new chunk at the
cumulative point is committed without a room check. When the fragments of each
message carry consecutive TSNs and each stream's SSNs have no gap, it is
delivered at once and needs no room. If it has to park all the same (an
ordered chunk whose SSN is not yet its stream's expected one), or opens a
message that needs a stream row, it takes only room that no record in flight
has counted. When there is none, it is discarded: it stays acknowledged, is
never delivered, and counts in ``chunk_refused`` as well as in ``chunk_new``.
Later chunks of its stream then wait for an SSN that will not come, until the
association is invalidated or set again.

East payload frames
-------------------

Each passed packet with at least one DATA chunk becomes one payload frame on
the east stream: the whole SCTP packet as received, common header and control
chunks included, byte for byte in the same beat layout, with ``east_tlast`` on
its last beat. ``east_tuser`` holds the frame's buffer tag on every beat.
Frames leave in packet order. Packets without DATA chunks, and dropped packets,
send nothing east.

A buffer tag is live from its frame's first beat until a descriptor with the
tag-done bit names it. Two live frames never share a tag. Tags are handed out
in increasing order modulo 65,536, skipping tags that are still live. The
first tag after a core reset or BIST is 0.

Descriptors
-----------

``east_desc_data`` carries delivery descriptors and configuration replies, one
per transfer.

.. list-table:: Delivery descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - 0
   * - [61:46]
     - buffer tag
   * - [45:39]
     - first DATA chunk index
   * - [38:32]
     - chunk count, 0 to 73
   * - [31]
     - tag done
   * - [30:22]
     - association index
   * - [21:0]
     - 0

.. list-table:: Configuration reply
   :header-rows: 1

   * - Bits
     - Field
   * - [63:62]
     - 2
   * - [61:56]
     - opcode, bits [5:0]
   * - [55:48]
     - request identifier
   * - [47:40]
     - status
   * - [39:32]
     - 0
   * - [31:0]
     - value

The DATA chunk index counts the DATA chunks of a packet from 0, in the order
they appear. A delivery descriptor delivers chunks ``first`` to
``first + count - 1`` of the frame with that tag, in that order. A run of
consecutive DATA chunks of one packet that are delivered together may be split
into several descriptors, but a packet whose chunks are all deliverable on
arrival and release nothing parked costs one descriptor. Each parked entry is released with a descriptor of its own. The
descriptor that names a tag for the last time has tag done set; if that
descriptor would deliver nothing (every remaining chunk was a duplicate, beyond,
refused or discarded) its count is 0. Reading the descriptors in order and
expanding each into its chunks gives, for each stream, the delivery order of
the section above. A descriptor never names a chunk that was not new.
Descriptors have no latency bound. Released entries leave at one descriptor
every two cycles.

Frames and descriptors are independent streams. A packet's descriptors may
leave before, during or after its frame, so the DMA writer must accept a
descriptor whose frame has not arrived yet and hold it by tag. A tag comes
round again only after 65,536 further frames, so it identifies the frame.

South link
----------

Each frame on the south link is one chunk, with ``south_tuser`` holding its
association index: either a control chunk of a passed packet, bytes as received
from its Type to the end of its Length (padding left out), or a SACK built by
the block. Control chunks leave in packet order. SACKs and control chunks
interleave at frame boundaries, in an order that is free.

A SACK is the chunk of RFC 9260, section 3.3.4: Type 3, flags 0, Length
16 + 4 * G, the cumulative TSN ack, the advertised receiver window (the
``a_rwnd`` register), G gap-ack blocks, the number of duplicate TSNs (always 0)
and no duplicate TSN list. The blocks are the first G runs of received TSNs
above the cumulative point, nearest first, G at most 4, each given as start and
end offsets from the cumulative TSN ack.

A SACK becomes due for an association (RFC 9260, section 6.2) when:

- a second packet with DATA has passed since the last SACK of that association;
- a passed packet held a duplicate DATA chunk;
- after a packet there is a gap (a received TSN above a missing one), or a gap
  that was there before has closed;
- the delayed-ACK time (register ``delayed_ack``) has passed since the first
  DATA packet that no SACK has covered yet; the SACK becomes due no earlier than
  half that time and no later than that time.

A packet takes part in these conditions once its last DATA chunk has
committed, and a duplicate among its chunks counts with it then. The block
keeps one duplicate flag for all packets of an association that are partly
committed behind the oldest one. A duplicate in one of them therefore also
counts with the others, and with each packet that starts while the flag is
kept, until at most one packet is left partly committed.

A SACK that is due leaves within 200 cycles when the south link is ready, no
other association's SACK is due and nothing older waits for commit. SACKs due
for several associations leave one at a time, the n-th within 200 + 30 n
cycles of becoming due, when the south link is ready. A packet's records
commit in packet order, and a SACK may be built between any two of them. Gaps are
judged, and a SACK is built, only when no older passed DATA chunk of
that association still waits for its commit, so a SACK never shows a gap that
only the block's own commit order made. The builder reads the window when it
builds the chunk, and one SACK covers every reason due at that time. A built
SACK is sent unchanged, even when it waits behind a south link that is not
ready, and the due conditions above count from the build. The SACK covers
exactly the packets whose last chunk committed before the window was read,
up to the cycle just before the read. A packet that a build splits is shown
in part, makes no SACK due with the chunks that committed before the read,
and counts toward the next SACK once it is whole. Every SACK is therefore
made due by a packet that no earlier SACK covered, so at most one SACK leaves
for each DATA packet.

Configuration
-------------

A configuration packet carries its request in its first beat; further beats
are taken and ignored. A configuration packet carries at least the 24 bytes of
the request. It takes effect after every earlier packet has finished
(its chunks committed and its descriptors sent) and before any later packet is
looked at, and its reply follows every descriptor of earlier packets on the
descriptor link. ``west_tready`` stays low meanwhile.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - opcode
   * - 1
     - request identifier, returned in the reply
   * - 2 to 3
     - index: association, counter or register
   * - 4 to 7
     - local verification tag
   * - 8 to 11
     - peer verification tag
   * - 12 to 15
     - cumulative TSN ack point (the peer's initial TSN minus 1)
   * - 16 to 17
     - stream base
   * - 18 to 19
     - stream count
   * - 20 to 23
     - register value

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Effect
     - Reply value
   * - 0x01
     - set context
     - The association is first invalidated as below. Then its tags,
       cumulative point, stream base and count are set, its window is
       cleared, the expected SSN of each of its streams is set to 0, its
       delivery-parity and gap state is cleared, and it becomes valid.
       The stream ranges of valid associations must not overlap.
     - 0
   * - 0x02
     - invalidate
     - The association becomes invalid, its SACK-due state is cleared, its
       parked chunks are discarded and their tags are finished (tag-done
       descriptors with count 0 where a count reaches zero).
     - 0
   * - 0x03
     - read counter
     - none
     - the counter
   * - 0x04
     - write register
     - sets the register
     - 0
   * - 0x05
     - read register
     - none
     - the register
   * - 0x06
     - start BIST
     - runs the memory BIST (below)
     - [23:0] fail flag of each macro, 0 when all pass

Status is 0 for success, 1 for an unknown opcode, 2 for an index out of range
(association 512 or more, counter 16 or more, register 2 or more), and 3 for a
stream range that is empty or reaches past stream 4,095 (set context). Where
several apply, the lowest status is given. A request with a non-zero status
changes nothing.

.. list-table::
   :header-rows: 1

   * - Register
     - Name
     - Reset value
     - Function
   * - 0
     - ``a_rwnd``
     - 65,536
     - advertised receiver window of every SACK
   * - 1
     - ``delayed_ack``
     - 25,000,000 (200 ms)
     - delayed-ACK time in ``clk`` cycles. Values below 16 must not be
       written. A write applies at once, to timers already running.

Counters are 32 bits, wrap, and are cleared by ``rst_n`` alone.

.. list-table::
   :header-rows: 1

   * - Index
     - Counter
     - Counts
   * - 0
     - ``received``
     - SCTP packets taken in
   * - 1
     - ``passed``
     - packets that passed every check
   * - 2
     - ``crc_fail``
     - dropped for the CRC32c
   * - 3
     - ``tag_fail``
     - dropped for the verification tag
   * - 4
     - ``invalid_association``
     - dropped for an invalid association
   * - 5
     - ``too_long``
     - dropped for length
   * - 6
     - ``malformed``
     - dropped for format
   * - 7
     - ``chunk_new``
     - new DATA chunks
   * - 8
     - ``chunk_duplicate``
     - duplicate DATA chunks
   * - 9
     - ``chunk_beyond``
     - DATA chunks more than 256 TSNs ahead
   * - 10
     - ``chunk_refused``
     - DATA chunks refused for lack of reorder room
   * - 11
     - ``sack``
     - SACKs sent south
   * - 12
     - ``control``
     - control chunks sent south
   * - 13
     - ``descriptor``
     - delivery descriptors sent, replies not included
   * - 14
     - ``fill``
     - context-file misses
   * - 15
     - ``invalid_stream``
     - new DATA chunks discarded for their stream identifier

Memory BIST
-----------

Start BIST only with no traffic in flight; the block waits for earlier packets
as for any configuration packet, then clears every SACK-due flag and runs March
C- on all 24 SRAMs in three sessions (the eight hold-buffer macros; the SSN
table, output queue and reorder links; the context, bitmap and
reorder-descriptor macros). The reply carries one fail flag per macro: 0 to 7
hold buffer, 8 and 9 context, 10 to 13 bitmap, 14 to 17 SSN table, 18 and 19
reorder descriptors, 20 and 21 reorder links, 22 and 23 output queue. Afterwards
every association is invalid and the reorder resources are rebuilt, as after a
core reset; counters and registers keep their values. Parked chunks are
discarded without descriptors and tags start again from 0, as after a core
reset, so the DMA writer drops every frame that it holds.

Pass-through
------------

``txbus_out`` is ``txbus_in`` delayed by exactly two ``tx_clk`` cycles. It has
no handshake and nothing in it is interpreted.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a configuration packet and traffic for the same association
     - in arrival order: the request acts after every earlier packet and
       before every later one
   * - two chunks of one association in one cycle
     - as if applied one after the other in packet order
   * - two chunks with the same TSN in one packet
     - the first is new, the second a duplicate
   * - two chunks with the same TSN in different packets
     - the one that commits first is new and the other a duplicate; this is
       the earlier packet's, unless the later packet's first two chunks
       overtook it (first-pair priority). Both carry the same data, so the
       choice is free
   * - chunks of one stream in several packets
     - judged in packet order
   * - a context fill and a commit for the same association
     - as if the fill had finished first
   * - a SACK and commits of the same association
     - the SACK reflects every chunk of every packet that passed before it was
       built and whose commit was due
   * - BIST and traffic
     - BIST starts after every earlier packet has finished and no packet is
       taken in until it ends
   * - a SACK that is due or being built, and a configuration request or BIST
     - the request acts after that SACK has been sent south, so a counter
       read counts it and an invalidate or BIST does not lose it
   * - control chunks and SACKs on the south link
     - free order, whole frames
   * - delivery descriptors and configuration replies
     - a reply follows every descriptor of earlier packets
   * - tag reuse
     - a tag is handed out again only after its tag-done descriptor

Rates and latency
-----------------

The block takes 256 bits per cycle, sustained, with DATA chunks of the minimum
size (20 bytes with padding, so 1.6 chunks per beat) and back-to-back chunks of
one association, while the active associations fit the context file and the
outputs are ready. A packet's first two DATA chunks commit at most 8 cycles
after its last beat when its association is in the context file.
