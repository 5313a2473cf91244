Protocol models
===============

The TSN tracker and the stream sequencer hold the ordering and replay rules of
the block: the 256-TSN circular window and its cumulative point, the duplicate
and range drops, SSN order per stream, fragment order, the reorder store with
its stream table, buffer tags and the SACK. These rules are checked in two
Murphi models before the tracker and sequencer RTL is written.
``protocol/messages.m`` runs a sending peer against the receive rules of the
block. ``protocol/commit.m`` runs the two-lane commit pipeline cycle by cycle
against a reference that applies the same chunks one at a time. The rules that
the models changed are part of the specification from now on, and each of
their counterexamples is a testbench case (see `Bench cases`_).

The protocol is RFC 9260: section 3.3.1 (DATA), section 3.3.4 (SACK), section
6.2 (acknowledgement), sections 6.5 and 6.6 (stream identifier, SSN, ordered
and unordered delivery) and section 6.9 (fragmentation).

Running the models
------------------

``make model`` (``protocol/model.mk``) runs Rumur from the Debian package
``rumur`` and installs nothing. Each run generates C into ``build/model/``,
compiles it with ``cc -O2 -mcx16`` and runs the checker with a limit of 300 s.
The full models run on four threads. Each superseded rule is checked again by
turning off its switch (the ``FIX_`` constants at the top of each model), and
that run must end with the counterexample named in `Results`_. These runs use
one thread, so that the search is breadth first and the trace is the
shortest. The target fails when a full model finds an error, when a
superseded rule does not fail with its message, when a switch edit changes
nothing, or when a run passes 300 s. Logs and traces stay in
``build/model/NAME.log``.

Message model
-------------

One association sends messages on two streams. Each message is ordered or
unordered and has one or two fragments, and its TSNs are consecutive. Every
packet carries one chunk. The channel holds up to two chunks, delivers them in
any order and loses one chunk or one SACK per run. The sender sends new TSNs
in order and resends any TSN that is neither acknowledged nor in flight. The
receiver follows the rules under `Receive rules`_. A SACK carries the
cumulative TSN ack and the gap blocks computed from the window, and the sender
marks what it covers as acknowledged. A SACK is built and taken in one step or
lost, since a delayed SACK carries less than one built later.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Full size
   * - ``TSNS`` (TSNs sent, read as 101 to 105 below)
     - 5
     -
   * - ``WINDOW`` (window bits)
     - 4
     - 256
   * - ``BLOCKS`` (gap blocks, all that a 4-bit window can have)
     - 2
     - 4
   * - ``STORE`` (reorder store entries)
     - 2
     - 1,024
   * - ``ROWS`` (stream table rows)
     - 1
     - 64
   * - ``TAGS`` (buffer tags)
     - 3
     - see `Decisions`_
   * - ``STREAMS``, ``CHANNEL``, ``LOSSES``
     - 2, 2, 1
     -

.. list-table:: Message model properties
   :header-rows: 1

   * - Property
     - Meaning
   * - ``acknowledged chunk committed``
     - every TSN that a SACK covered is behind the cumulative point or set in
       the window (the block never reneges)
   * - ``committed chunk delivered or held``
     - every committed chunk is delivered, parked or released
   * - ``chunk delivered twice``
     - every chunk is delivered at most once
   * - ``message delivered out of SSN order``
     - an ordered message starts only after the previous SSN of its stream
       has completed
   * - ``fragment delivered out of TSN order``
     - a later fragment follows its TSN-1, so a message is complete and in
       order
   * - ``buffer tag reused while a parked chunk refers to it``
     - tag ownership
   * - ``reorder store overflow``, ``stream table overflow``
     - a chunk that must park or open a message finds room
   * - ``chunk at the cumulative point parks``
     - the refusal rule depends on this never happening
   * - ``everything acknowledged and delivered`` (liveness)
     - from every state the sender can get all TSNs acknowledged and the host
       all chunks delivered, so no deadlock once the losses are spent

A message that a state does not expect stops the run: a continuation with no
open message, a second open message at the cumulative point, a gap block at
the cumulative point, or a SACK that covers a TSN never sent.

The model leaves out TSN and SSN wrap, bundling (so the parking of a run of
one packet as one entry and one descriptor per run are not exercised),
messages of three or more fragments, more than one association, the
verification tag and CRC checks, duplicate TSN reports, the receiver window
and the delayed-ACK timer. It commits and sequences a chunk in one step, so
the reservation between the refusal test and the store (see `Decisions`_) is
not checked here. The full model keeps two chunks in flight because three
runs past the limit with the liveness check. A second run with three chunks in
flight checks the safety properties only.

Commit pipeline model
---------------------

Three associations share a context file of two flop entries, each with its
SRAM copy. Packets of one to three DATA records (three records take two
beats) arrive on the west port in any cycle, pass or fail their verdict, and
carry consecutive TSNs whose first is 0 to 3 above the association's
cumulative point at arrival. The lookup runs at the first beat. A miss
evicts an entry that is neither pinned nor filling, writes it back, and fills
from the SRAM in 3 to 5 cycles. One fill runs at a time, and the lookups
behind it go on. Verdicts leave in packet order from L+3, and the verdict of
a packet that missed waits for its fill, so the lanes never wait for one. C1
reads the entry into operand registers and computes the offsets from the
cumulative point. C2 sets the bits, advances the cumulative point, clears
the bits behind it and writes back, and a pair of the same entry in the next cycle
takes C2's result through the bypass. The first pair of a passed packet goes
ahead of older packets' remaining records. A gap left by a commit makes the
association's SACK due, and the builder reads the window when it builds.

.. list-table:: Commit model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Full size
   * - ``ASSOCS``
     - 3
     - 512
   * - ``ENTRIES`` (context file)
     - 2
     - 8 to 40
   * - ``WINDOW``
     - 4
     - 256
   * - ``PACKETS`` (per run)
     - 3
     -
   * - ``RECORDS`` (per packet)
     - 3
     - 73
   * - ``FILL_MIN``, ``FILL_MAX`` (cycles after the lookup before the fill
       may or must return)
     - 2, 4
     -

.. list-table:: Commit model properties
   :header-rows: 1

   * - Property
     - Meaning
   * - ``commit decision differs from the sequential reference``
     - each record is new or a duplicate exactly as in the reference, which
       applies the records one at a time in commit order
   * - ``context equals the sequential reference``
     - the resident entry, or the SRAM copy when there is none, holds the
       reference's cumulative point and window
   * - ``records committed out of order``, ``commit for a packet that has not passed``
     - every record of a passed packet commits once, a failed packet's never
   * - ``passed packet whose fill has not returned``
     - the lanes never take a record whose entry is still filling
   * - ``entry evicted while a packet that uses it is in flight``, ``pins count packets in flight``
     - eviction and pin bookkeeping
   * - ``sack reports a gap that arrival order does not have``
     - a TSN reported missing is not held by a waiting record of a packet
       older than the one that set a TSN reported received above it
   * - ``pipeline drains`` (liveness)
     - every packet can arrive, commit and leave, and every due SACK can be
       built

The model leaves out the stream sequencer and the hand-off of records to it
in packet order, since that reads committed records and feeds nothing back to
the tracker. It also leaves out the record queue capacity, TSN wrap, packets
whose TSNs are not consecutive, SACKs due on duplicates or on the packet
count, the L+8 limit (an assertion in the tracker covers it), configuration
writes and the core reset. Four packets per run did not finish in five
minutes (more than 64 million states with one fill at a time), so a run has
three.

Results
-------

.. list-table:: ``make model`` on four threads, or one where stated
   :header-rows: 1

   * - Run
     - Model and change
     - States
     - Time (s)
     - Result
   * - ``model-messages``
     - messages
     - 4,564,384
     - 172
     - pass
   * - ``model-messages-deep``
     - messages, three chunks in flight, no liveness
     - 12,559,252
     - 171
     - pass
   * - ``model-commit``
     - commit
     - 2,155,820
     - 41
     - pass
   * - ``model-stale-offset``
     - commit, ``FIX_STALE_OFFSET`` off, one thread
     - 656,434
     - 7
     - ``commit decision differs from the sequential reference``
   * - ``model-open-slot``
     - messages, ``FIX_OPEN_SLOT`` off, one thread
     - 2,848
     - 0
     - ``stream table overflow``
   * - ``model-open-entry``
     - messages, ``FIX_OPEN_ENTRY`` off, three chunks in flight, one thread
     - 1,226,729
     - 33
     - ``chunk at the cumulative point parks``
   * - ``model-release-gap``
     - messages, ``FIX_RELEASE_GAP`` off, one thread
     - 359,499
     - 7
     - ``message delivered out of SSN order``
   * - ``model-release-hold``
     - messages, ``FIX_RELEASE_HOLD`` off, one thread
     - 2,757
     - 0
     - ``message delivered out of SSN order``
   * - ``model-sack-wait``
     - commit, ``FIX_SACK_WAIT`` off, one thread
     - 1,579,809
     - 23
     - ``sack reports a gap that arrival order does not have``
   * - ``model-tag-hold``
     - messages, ``FIX_TAG_HOLD`` off, one thread
     - 159
     - 0
     - ``buffer tag reused while a parked chunk refers to it``
   * - ``model-tag-pool``
     - messages, ``TAGS`` 2
     - 4,221,250
     - 115
     - ``everything acknowledged and delivered`` violated

Times are wall-clock on a shared 15-core machine. The liveness check runs
after the search and takes most of the time of the full models. The three
commit runs are those of the model with one fill at a time and verdicts that
wait for their fill. The message model has not changed since its rows were
taken, and it was not run again.

Receive rules
-------------

These are the rules as the models check them. Chunks above the cumulative
point are those with an offset of 2 or more from it.

#. A chunk with an offset of 0 or less is a duplicate and one with an offset
   above the window size is dropped. Both are dropped before any state
   changes, as is a chunk whose window bit is set.
#. A chunk at the cumulative point is always committed. A chunk above it is
   committed only if the reorder store has a free entry and the stream table
   has a free row or already has one for that stream. Otherwise it is left
   unacknowledged and the peer resends it.
#. A first fragment (B) or unfragmented chunk is deliverable if it is
   unordered, or if its SSN is the stream's expected SSN. The expected SSN
   advances when the last fragment (E) of an ordered message is delivered.
#. A later fragment is deliverable if an open message's last delivered TSN is
   its TSN-1.
#. A delivered first fragment of a fragmented message opens a message. When
   it is at the cumulative point, the open message is kept in the
   association's own slot in the context. Above the point, it takes a reorder
   store entry linked into its stream's chain, so a stream can hold several
   open messages. The stream table row holds the head and tail of the chain.
   The models apply records in TSN order, so only one message can be open at
   the point. The RTL flags a record at the point only when no later packet's
   first pair committed a lower TSN ahead of it, so it too meets the records at
   the point in TSN order. A record that such a first pair passed is judged as
   one above the point (Interface, Reorder resources); the models do not cover
   first-pair priority.
#. Anything else parks in its stream's chain, kept in TSN order.
#. A parked chunk is released as soon as rules 3 and 4 allow it. After a
   delivery on a stream, its chain is walked from the head, and chunks are
   released while each one is deliverable, with the expected SSN and the open
   messages updated at release. An ordered walk stops at the first chunk that
   is not deliverable, which is a missing SSN or a missing fragment. An
   unordered walk passes the parked fragments of other messages that lie
   before its own message's next fragment. Released chunks leave at one
   descriptor every two cycles. A new chunk of that stream waits
   at the sequencer input until the released chunks have left.
#. Each packet gets a buffer tag. A table of packets with parked chunks holds
   each such packet's tag and its count of parked chunks. A tag returns to
   the pool when its count is zero and its packet's own chunks are all
   delivered or discarded.

Rules found by the models
-------------------------

In the message model, TSN 0 to 4 and cumulative point -1 are read as TSN 101
to 105 and cumulative point 100 here. In the commit model, cumulative point 0
is read as 100.

Stale offset (``FIX_STALE_OFFSET``)
  The earlier rule compared C1's offsets against the bypassed window. An
  association at cumulative point 100 receives two identical one-beat
  packets, each carrying TSNs 100 and 101, with first beats in consecutive
  cycles. The first pair's C2 advances the point to 101 and clears that bit.
  The second pair's C1 read point 100, so TSN 101 has offset 1, finds its bit
  clear in the bypassed window and is taken as new. The sequencer gets TSN
  101 twice, and the bit now stands for TSN 357. The rule now in force: C2
  subtracts the preceding same-entry pair's advance, forwarded with its
  result, from both C1 offsets before the duplicate and range checks.

Open message at the cumulative point (``FIX_OPEN_SLOT``)
  The earlier rule kept every open message in a stream table row. Stream 1
  carries SSN 0 and 1 at TSNs 101 and 102, and stream 0 a two-fragment
  message SSN 0 at TSNs 103 and 104. TSN 102 parks and takes the only row.
  TSN 101 is delivered and releases 102, so the row stays in use until the
  walk ends. TSN 103 then arrives at the cumulative point, must be committed,
  is delivered and opens a message, but no row is free. Rule 5 now keeps the
  open message at the cumulative point in the association's slot (fragment
  TSNs are consecutive, so only one message can be open there), and rule 2
  counts open messages above the point.

Several open messages on one stream (``FIX_OPEN_ENTRY``)
  With one open message per row, a first fragment above the point parks when
  its stream already has an open message. Stream 1 carries SSN 0 at TSN 101.
  Stream 0 carries an ordered two-fragment message SSN 0 at TSNs 102 and 103
  and an unordered two-fragment message at TSNs 104 and 105. TSN 101 is lost.
  TSN 104 opens a message above the point, TSN 102 then parks behind it, and
  the resent 101 moves the point to 102. TSN 103 arrives at the cumulative
  point with its first fragment parked, so it must park too, and the store is
  full. Rule 5 now gives each open message above the point its own store
  entry. This needs three chunks in flight, which is why the deep run exists.

Second gap in a parked chain (``FIX_RELEASE_GAP``)
  The earlier rule moved the expected SSN past the whole parked chain when a
  gap filled. Stream 1 expects SSN 4, carried at TSNs 101 to 104 as SSN 4
  to 7. TSNs 102 and 104 park, 103 is lost and 101 arrives. The whole chain
  is released and SSN 7 is delivered with SSN 6 missing. Rule 7 now stops at
  the first missing SSN or fragment.

Overtaking during the walk (``FIX_RELEASE_HOLD``)
  Without the wait in rule 7, stream 1 carries SSN 4, 5 and 6 at TSNs 101 to
  103. TSN 102 parks, 101 releases it and moves the expected SSN to 6, and
  TSN 103 arrives before 102's descriptor has left, so SSN 6 is delivered
  before SSN 5.

Early commit and false gaps (``FIX_SACK_WAIT``)
  The earlier rule built a SACK from whatever the window held. Packet A
  (TSNs 100, 101 and 102, two beats) is followed at once by the one-beat
  packet B (TSN 103) of the same association. B's first pair takes the lanes
  ahead of A's third record, and a SACK built in the cycle between reports
  TSN 102 missing although A has passed. Three such SACKs make the peer
  retransmit. The rule now in force: gap-triggered SACKs are evaluated, and
  an association's SACK is built, only when no passed record of a packet
  older than the association's newest committed packet still waits for
  commit. The tracker keeps, per hot association, the count of its packets
  that are partly committed and whether its newest started packet is whole,
  and holds the SACK while two packets are partly committed, or one is and a
  later one is whole. A packet counts toward a SACK when its last record
  commits.

Tag reuse (``FIX_TAG_HOLD``)
  The earlier rule returned a packet's tag when its payload frame had left.
  Stream 1 carries SSN 0 and 1 at TSNs 101 and 102. TSN 102 arrives first and
  parks, its packet's tag returns to the pool, and the packet with TSN 101
  receives the same tag while 102 still refers to it. Rule 8 is now in force.

Tag pool size
  With as many tags as reorder store entries the block stops. Stream 1
  carries two-fragment messages SSN 0 (TSNs 101 and 102) and SSN 1 (TSNs 104
  and 105), and stream 0 SSN 0 at TSN 103. TSN 102 is lost, 101 opens its
  message at the cumulative point, 104 and 105 park and hold both tags, and
  103 is refused. The resent 102 can never be taken, because no tag is free.

Decisions
---------

These points were open, and the models were run with them as follows.

* The expected SSN advances on the last fragment of an ordered message
  (rule 3), so an ordered message never starts while the previous one is
  open.
* Fragments of one message are delivered in TSN order. Other chunks of the
  same stream may come between them, for example an ordered message inside
  an unordered one, and the host joins fragments by TSN.
* A stream's chain is kept in TSN order. For ordered chunks this is SSN
  order, and unordered chunks have no SSN to sort by.
* The refusal test of rule 2 is conservative: any chunk above the point needs
  a free entry and a row, whether it would park or not. The RTL must count
  records committed but not yet sequenced against the free entries and rows,
  because the tracker commits several cycles before the sequencer parks.
* The tag pool must hold more tags than the reorder store has entries plus
  the packets that can hold a tag without a parked chunk. With 1,024 entries
  and at most 512 packets in the hold buffer this is at least 1,537, and the
  16-bit tag leaves room.
* A commit pair is two records of one packet, so both lanes update one
  context entry. An odd last record goes alone.
* The lanes take the oldest passed packet whose first pair is waiting, and
  otherwise the oldest packet with records left. A packet passes only once
  its fill has returned, so its entry is never filling when the lanes take
  it.
* An entry is pinned at the lookup and unpinned when C2 writes the packet's
  last record, or at a failed verdict. The lookup sees the pins as they stood
  at the start of the cycle.
* A miss waits in the lookup register while another fill is under way, or
  while every entry is pinned or filling, and the lookups behind it wait
  too, which in time lowers ``west_tready``. A lookup of the
  association being filled waits until the fill has returned and then hits.
* The write-back of an evicted entry reaches the SRAM before any later fill
  reads it.
* A pair's second record is judged after the first record's advance, as if
  the two were applied one after the other. The model's packets carry
  consecutive TSNs and cannot tell this from one-at-a-time order, so the
  model does not check it.

Bench cases
-----------

Each case starts with the association established and resident in the
context file, its cumulative TSN point at 100 and every stream expecting SSN
0 unless stated. "Back to back" means that the next packet's first beat
follows the previous packet's last beat in the next cycle. Every case also
checks that the last SACK carries cumulative TSN ack equal to the highest TSN
sent and no gap block, and that every descriptor names the tag of the frame
that carried its chunk.

``stale_offset``
  Send two identical one-beat packets, back to back, each with one DATA chunk
  TSN 101 (stream 0, SSN 0, unfragmented). Expect exactly one descriptor for
  TSN 101, the second copy discarded as a duplicate, and SACKs with
  cumulative TSN ack 101. Then send TSNs 102 to 356, one per packet. Expect
  each delivered once and a last SACK with cumulative TSN ack 356, not 357
  (a wrongly accepted second copy of 101 sets the bit that stands for 357).

``open_message_rows``
  Use 65 associations (more than the 64 rows). Each receives, at its
  cumulative point, the first fragment of a three-fragment ordered message on
  stream 0 (TSNs 101, 102, 103). After all 65 first fragments, send every
  association's TSN 102, then every TSN 103. Expect all 195 fragments
  delivered, per association in TSN order, and no packet refused.

``open_messages_one_stream``
  Send, one chunk per packet, in this order: TSN 104 (stream 0, unordered,
  B), TSN 102 (stream 0, ordered SSN 0, B), TSN 101 (stream 1, ordered SSN
  0, unfragmented), TSN 103 (stream 0, SSN 0, E), TSN 105 (stream 0,
  unordered, E). Expect descriptors in the order 104, 102, 101, 103, 105,
  each chunk acknowledged the first time it is sent.

``release_second_gap``
  Stream 0 expects SSN 4, having delivered SSN 0 to 3 in TSNs 97 to 100. Send
  TSN 102 (SSN 5), then TSN 104 (SSN 7), then TSN 101 (SSN 4). Expect
  descriptors for 101 and 102 only, and a SACK with cumulative TSN ack 102
  and one gap block for TSN 104. Then send TSN 103 (SSN 6). Expect 103, then
  104.

``release_overtake``
  Send TSNs 102 to 110 (stream 0, SSN 1 to 9), each in its own packet, so
  that they park as nine entries. Then send TSN 101 (SSN 0) and TSN 111 (SSN
  10) back to back. Expect descriptors for 101 to 111 in TSN order.

``early_commit_gap``
  Send packet A with 73 minimum DATA chunks (TSNs 101 to 173, stream 0, SSN
  0 to 72), then one-beat packets B, C and D with TSNs 174, 175 and 176 (SSN
  73 to 75), all back to back. Expect no SACK with a gap block, and a SACK
  with cumulative TSN ack 176 after D.

``tag_reuse``
  Send TSN 102 (stream 0, SSN 1) and let it park. Then send, on a second
  association, one more packet than the tag pool holds, each with the next
  TSN in one unfragmented chunk. Then send TSN 101 (stream 0, SSN 0).
  Expect no payload frame to carry TSN 102's tag until TSN 102's descriptor
  has been sent, and the descriptor for 102 to name the tag of its own frame.

``tag_pool_full_store``
  Use five associations. Each loses TSN 101 and receives TSNs 102 to 356 in
  separate packets, spread over 12 streams of its own, so the reorder store
  (1,024 entries) fills and some chunks are refused. Then send every association's
  TSN 101 and resend whatever was not acknowledged. Expect no stall of the
  west input and every chunk delivered once and in SSN order per stream.
