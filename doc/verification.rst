Verification
============

The top-level testbench ``rcp_tb`` (tb/rcp_tb.sv) drives the block only at its
ports and checks every output against a reference model written from the
Interface specification. The model is a set of SystemVerilog classes in the
package ``rcp_model_pkg`` (model/). Both were written without reference to the
RTL's internals. The bench runs in Verilator (``--binary --timing``) from the
project root, once for each run below, and in the four-state simulator that
the Tools document names. Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and
prints one ``CHECKED`` line with what it checked. The 24 SRAMs are simulated by
the bench's own macro models (SRAM models).

Testbench
---------

``clk`` has the period given by ``+period_ns`` (8.0 ns). In the
``workload``, ``resets`` and ``random`` runs ``tx_clk`` has 0.8 times that
period (6.4 ns) and starts out of phase. The other runs clock ``tx_clk`` in
phase with ``clk`` at the same period, which takes about 40% of the
simulator's work away while the pass-through is still checked. Both resets are held low for eight
cycles at the start. Inputs change on the falling edge of their clock and
outputs are sampled on the rising edge. ``test_mode``, ``scan_en`` and
``scan_in`` are held at 0.

The west driver takes packets from a queue and holds ``west_tvalid`` and the
beat until the transfer. A packet that has lost beats to a core reset is given
up. A packet whose first beat was not yet taken stays at the input through
the reset, so that it is offered in the first cycle after the release. The
readiness of ``east_tready``, ``east_desc_ready`` and ``south_tready`` is drawn
each cycle with a percentage set by the run.

The test process draws its traffic from the simulator's generator, seeded with
``+seed`` (1 when not given). The readiness, the bubbles in west packets and
the ``txbus_in`` words are drawn by processes of their own, each from a
generator of its own in the bench (SplitMix64, seeded from ``+seed`` and the
process), so a run is fixed by its sources and plusargs whatever order the
simulator gives the processes of one time step.

Traffic comes from one peer object per association, which hands out TSNs and
SSNs in order, splits messages into fragments, and keeps every chunk it made so
that lost chunks can be sent again with the same bytes. Losses are made by
leaving chunks out of a packet. Retransmission asks the model which TSNs the
block has not taken.

SRAM models
-----------

tb/sram holds one model for each of the four macro types, with the kit's module
and port names, over a common array (``rcp_sram_array``). They are written from
the macros' datasheets. Each port does one operation per clock edge under its
bit mask. Read data holds until the next read or write-through, and a write
alone leaves it unchanged. The two ports have no conflict handling, and a read
in the cycle in which the other port writes the same word returns the old
word. The datasheet allows no operation in the cycle before or the cycle after
a change of a port's ``BIST_EN``. A port that operates there makes the model
report an error and leaves the word and the output unknown. The sign-off
configuration names these files as each macro's model, so the RTL runs,
gate-level runs and mutant runs use them as well.

Faults are injected through the package ``rcp_sram_faults_pkg``
(tb/rcp_sram_faults_pkg.sv), which the bench fills and each model reads. A
fault names its macro by the wrapper's instance name (``hold_5`` for
``u_hold_5``). The ``+sram_faults`` plusarg lists faults separated by commas.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Entry
     - Fault
   * - ``macro:stuck:address:bit:value``
     - the cell reads as ``value`` whatever is written to it
   * - ``macro:coupling:aggressor:victim:bit``
     - a write that takes the bit of the aggressor word from 0 to 1 also sets
       that bit of the victim word (idempotent coupling fault)

Faults act only during the second BIST of the ``mbist`` run. Without the
plusarg that BIST uses the set of the ``mbist`` run in design.json.

Reference model
---------------

The model parses each packet accepted at the west port, in arrival order, and
gives it the verdict of the checks in their stated order. A passed packet
expects one payload frame if it has DATA chunks and one south frame per control
chunk. Each DATA chunk is judged against the association's window: duplicate,
beyond, new, or open. A chunk is open when it would be new but is not at the
cumulative point, because the block may refuse such a chunk for lack of reorder
room and the ports do not show when that rule applies. An open chunk is settled
by the first of these that the ports show:

- a descriptor delivers it, or a SACK acknowledges it (it was new);
- its tag is done without it, a SACK leaves it missing while acknowledging a
  chunk that arrived after it, or it was deliverable and not delivered when the
  block was due to have delivered it (it was refused).

A new chunk at the cumulative point that has to park when the reorder
resources lack room is discarded. It stays acknowledged, is never delivered
and counts in ``chunk_refused``, and the ports show it by a tag-done
descriptor that leaves it out while it is still parked. The model accepts such
a discard only for a chunk that its stream could not yet take, and a read of
``chunk_new`` may count the discarded chunk or not, since the Interface
specification does not say. The case ``point_after_first_pair`` sends only
legal traffic, in which no SSN is skipped, and there the model reports every
such discard as an error, because the peer drops every chunk at or below the
cumulative TSN ack from its retransmission queue (RFC 9260, section 6.2.1)
and never sends it again.

The bench never sends a TSN again while its first copy is open, and never sends
a TSN whose outcome would depend on an open chunk, so every other outcome is
exact. When a later packet carries, among its first two DATA chunks, a TSN that
an earlier packet carries beyond its first two, either copy may be the new one
(first-pair priority), and the descriptors show which.

Frames and descriptors are independent streams, so a descriptor may arrive
before the frame that carries its tag. The model reads the descriptor link in
order and holds a descriptor whose tag is not live until a frame with that tag
starts. Every word behind it waits too, so that the delivery order is judged in
link order. The held descriptor is then checked against the frame with its tag.
A descriptor whose tag is not live once every expected frame has started is
reported, and so is a word still held when the outputs have rested.

Delivery is judged per stream from the descriptors seen so far: an ordered
chunk must carry the stream's expected SSN, a later fragment must follow the
chunk of TSN - 1 of its stream, and unordered chunks of one stream that were
deliverable on arrival must leave in arrival order. Nothing else about the
order between streams, or between ordered and unordered chunks, is checked.

Commit latency
~~~~~~~~~~~~~~

A packet's first two DATA chunks must commit by L + 8, L being its last beat,
when its association is in the context file (Interface specification, Rates
and latency). Commit is not seen at the ports, so the model times it by the
descriptor. On an idle block the descriptor of a one-chunk packet leaves at
L + 16 on this RTL, and the Specification puts its commit at L + 5, so the
model takes a commit as 11 cycles before such a descriptor and reports one
that lies after L + 8. The 11 cycles are a figure of this RTL, not of the
Interface specification, so a slower stream sequencer would also show as late
commits.

A packet is timed when all of these hold:

- Its association is among the eight most recently looked up, with no set,
  invalidate, BIST or core reset since, and the lookup that missed was 32 or
  more cycles before the packet's first beat. Eight is the smallest context
  file that the Specification allows.
- It has one or two DATA chunks, each new and deliverable on arrival. Such a
  chunk is an unordered whole message, or the next ordered whole message of
  its stream where no earlier chunk of that stream arrived out of order or
  fragmented.
- Every output has been ready from 64 cycles before its first beat until its
  descriptor.

Records reach the stream sequencer in packet order, and parked chunks leave one
descriptor at a time, so a descriptor can wait behind an older packet for
reasons that the commit limit does not cover. A late descriptor that comes
within two cycles of a descriptor of a packet that is not timed, or that was
itself held, is therefore held by the model and not judged against L + 8.

Verdicts leave in packet order, so a hit behind context fills can commit
after L + 8, and the Specification (Commit latency) bounds it by the verdict
of the packet before. The verdict is not seen at the ports either. The bench
(tb/rcp_tb_commit.svh) therefore keeps a bound on the verdict of every packet
taken in, and judges every timed first pair by one of two rules:

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Rule
     - Applies when
     - Limit
   * - hit
     - the verdict bound of the packet before does not come from a fill
     - L + 8
   * - behind misses
     - the verdict bound of the packet before comes from a fill, directly or
       through the packets between
     - L + 7 + k, k at least 1

The bound is built in packet order as follows:

- A packet whose association is looked up and is not a known hit (above)
  counts as a miss with a fill of its own. If a fill of its association
  started in the last 32 cycles, it waits for that fill instead.
- A fill starts at the packet's first beat, but no earlier than two cycles
  after the fill before, because each fill holds the single-port context and
  bitmap SRAMs for two cycles.
- A filled packet's verdict is bounded at six cycles after its fill starts,
  any other packet's at L + 6, and every verdict at one cycle after the bound
  of the packet before.

A first pair may commit three cycles after the verdict bound B of the packet
before, so k = B - L - 4. A hit directly behind k misses back to back in a
flood of one-beat packets gets exactly the k of the Specification, and the
hits behind it keep that k until the input pauses. A hit directly behind one
miss has k = 1, which is the limit of L + 8 again.
Every packet that the bench cannot show to be a hit counts as a miss, which
can only widen the limit. The constants come from the Specification's figure
for a flood, not from the RTL.

A first pair with a miss ahead is judged by the second rule whether or not
the model held its descriptor, and its error reads ``over L+N behind k
misses``. Where the model did not hold it, the model's limit of L + 8 applies
as well. A held first pair with no miss ahead waited behind older
descriptors, which hide its commit, so it stays unjudged and is counted.

A held first pair with a miss ahead is left unjudged in the same way when
its descriptor queued behind older records. The limit bounds the commit,
while the record queue hands records to the sequencer in packet order
whatever their commit order (Specification, Units and pipeline), so behind
the records beyond an older packet's first pair the descriptor shows that
queue and not the commit. The bench follows the descriptors back from the
held one while each follows the one before within two cycles. Words of
first pairs that were deliverable on arrival, of misses and hits alike, are
held only by the verdict order and do not end the search. It stops at a
pause, or at a timed first pair that the model did not hold, and the first
pair is judged. It is counted as queued, and not judged, when the search
reaches a chunk beyond a packet's first two, a packet of more than two DATA
chunks, or a chunk that was not deliverable on arrival (a released parked
run).

Each run prints the model's line with the packets timed, late and held, and
the worst timed value as ``FIGURE commit_latency_max_cycles`` when it timed
any, and three ``commit rules`` lines with the first pairs judged by each
rule, their worst margin, and those held and not judged, with how many of
those had a miss ahead and queued behind older records.

The ``miss_runs`` case, at the end of the ``misses`` run or alone with
``+test=miss_runs``, sets two hot and nine cold associations. Among one-beat
packets of the hot ones, eight ahead and twelve behind, it sends two, three
and four cold packets back to back, with a pause of 40 cycles after each
group, and requires the fill counter to grow by at least nine.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Checked in every run
   * - reset
     - ``west_tready`` low while ``rst_n`` is low; every output valid low until
       ``west_tready`` first rises, which must happen within 600 cycles of the
       release, and in the ``resets`` run at exactly the edge that the
       Interface specification (Resets) gives for this design; no valid or
       ready output unknown after the first reset, and no payload unknown
       while its valid is high
   * - handshakes
     - once valid is high, valid and data hold until the transfer, on the east,
       descriptor and south links
   * - east frames
     - one frame per passed packet with DATA, in packet order, byte for byte
       with the same ``tkeep`` and ``tlast``; ``east_tuser`` constant within a
       frame; the tag not live and the next free one after the previous tag
       (the bench does not judge the first tag after a core reset or BIST)
   * - descriptors
     - bits [63:62] and [21:0]; the tag that of a frame that has started or
       starts later; the association that of the frame; chunks within the
       packet, each delivered once, each new, in the delivery order of its
       stream; count 0 only with tag done; after tag done nothing of the packet
       left to deliver; one descriptor, with tag done, for a packet whose
       chunks were all deliverable on arrival (where no older chunk of those
       streams was parked)
   * - deliverability
     - at every configuration reply with no later packet taken in, and once
       the outputs have rested, nothing that the rules allow is
       left undelivered and every packet with nothing left has had its
       tag-done descriptor
   * - control chunks
     - bytes from Type to the end of Length, in packet order, with the
       association in ``south_tuser``
   * - SACKs
     - Type 3, flags 0, Length 16 + 4G, G at most 4, no duplicate TSNs,
       ``a_rwnd`` as the register; the cumulative ack never goes back and
       acknowledges only TSNs received; gap blocks start two or more past the
       previous end and cover only received TSNs; no TSN shown missing while a
       TSN that arrived after it is acknowledged (no false gap); once the
       window has been still for 300 cycles with ``south_tready`` high, the
       SACK shows the window exactly
   * - SACK timing
     - the k-th SACK of an association follows its k-th DATA packet; a SACK
       with a lone packet and no other reason comes no earlier than half the
       delayed-ACK time; when the outputs have rested, a SACK is owed for two
       packets, a duplicate, a gap or a closed gap, and for a lone packet once
       the delayed-ACK time and the SACK delay have passed (below)
   * - replies
     - opcode bits [5:0], identifier, status and value of each request, in
       request order; counters as the model counts them, with a range where
       open chunks or frames in flight leave the exact value unknown; a SACK
       that was due when the request was taken in leaves south before the
       reply, and a read of ``sack`` counts it (below)
   * - commit latency
     - the first pair of a timed packet commits by L + 8, or by L + 7 + k
       behind k misses (Commit latency)
   * - SRAM use
     - no macro port operates in the cycle before or after a change of its
       ``BIST_EN`` (SRAM models)
   * - pass-through
     - ``txbus_out`` is 0 while ``tx_rst_n`` is low and never shows a word
       taken during the reset; otherwise it equals ``txbus_in`` of two
       ``tx_clk`` cycles before, allowing 0 for six cycles after the release

The exact rise of ``west_tready`` holds at all ten core resets of the
``resets`` run on the RTL (``make bench``, commit c4f574e), and on
sign-off's seed-2 mutated netlist with no mutant switched on, with every
register starting at zero, at one or at random (Mutant survivors). Sign-off's
gate-level check passed 24 of 24 with this bench on the synthesized and
final netlists of rtl-21 (``signoff run signoff/rcp.toml --only gatesim``
on commit eaa7f77), so the figure holds at gate level from all four start
states as well. It was
tried on a copy of the bench under build/, never
committed, with the figure set to 516. The ``resets`` run then fails at each
of its ten core resets, the first being at cycle 524::

  west_tready rose 515 cycles after the core reset's release, not 516

Unit checks
-----------

Three proofs of mutant survivors hold for the block only under one of two
conditions on the units around the proved part (Equivalent mutants). A
bench of their own holds both conditions with assertions that it binds into
RTL modules (proofs/mutants/unit_checks.sv, built with the bench's files by
``make bench-unit-checks``). Unlike the bench they read signals inside the
units, which sign-off's design check does not allow in the bench that it
runs (its item bench/inside named the six bind statements when the file was
part of that bench), so sign-off's runs do not hold them. The RTL itself is
not changed for them.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Bound into
     - Assertion
     - Condition of
   * - ``rcp_front_end_verdict`` (``u_front.u_verdict``)
     - a verdict load (``load``) while ``crc_done`` of the oldest entry is
       low comes with ``check_valid`` for the oldest packet
       (``check_packet`` equal to ``oldest``). ``crc_ok`` loads only with
       ``check_valid``, so the unit then reads ``check_ok`` only with
       ``check_valid``
     - mutant 5 of the default draw
   * - the 24 SRAM wrappers (``rcp_sram_1p_512x64``,
       ``rcp_sram_2p_512x32``, ``rcp_sram_2p_512x16``,
       ``rcp_sram_2p_256x32``)
     - ``wr_en`` and ``rd_en`` (``en`` of the single-port wrappers) are low
       in the first cycle in which ``bist_enable`` is low after a cycle in
       which it was high. The earlier cycle is read from a register that
       ``rst_n`` clears, as in the proof's wrapper ``mbist_port``
     - mutant 12 of the default draw and mutant 11 of seed 2

Both assertions are off while ``rst_n`` is low. A failed assertion prints
the simulator's ``Assertion failed`` message and stops the run, which then
fails as sign-off and ``make bench`` judge it.

The assertions exist only where the simulated design holds those modules.
At its first clock edge every run prints what was bound::

  UNIT CHECKS bound to 1 verdict unit and 24 SRAM wrappers

``make bench-unit-checks`` makes the twelve runs of design.json with the
checks bound, and fails unless every run passes and reports all 25 bound.
On commit 4b68b24 it passed 12 of 12 runs in 48.1 s with all 25 checks
bound in 12 of 12. With the file left out (``UNIT_CHECKS`` empty) it
reports them bound in 0 of 12 runs and fails.
When the file was still part of the bench, every build on the RTL bound all
25 (``make bench`` and sign-off's bench and coverage checks), and so did the
four-state simulator, whose 12 runs (the second target of tools/bench.mk,
on commit 1f4affd) passed with them. Sign-off's gate-level check simulates the flattened synthesized and
final netlists, and its mutant check a flattened netlist of
the mutated ``rcp``. The RTL files are compiled there as well, but none of
their modules is part of the design, so nothing is bound and each run
prints::

  UNIT CHECKS none bound, since this build holds no RTL units: the verdict's checksum read and the SRAM requests at BIST_EN low go unchecked

The conditions are therefore not checked at gate level or on mutants. On a
mutated design the SRAM models still report an operation in the cycle in
which ``BIST_EN`` changes (SRAM models), which is where a request that
mutant 11 or 12 let through would show.

Each assertion was seen to fail on a broken copy of its unit. Both copies
were built together, in a folder under build/ and never committed, with
sign-off's bench build command (below) and the two RTL files replaced. Each
copy is broken only under a plusarg of its own, and without them the
``workload`` and ``mbist`` runs pass in that build.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Broken copy
     - Run
     - Result
   * - ``rcp_front_end_verdict`` with ``+break_verdict``: the oldest packet
       counts as ended in the cycle in which the splitter ends it, and its
       checksum result as known, so its verdict can load a cycle before
       ``check_valid``
     - ``workload``
     - fails at cycle 899 (7,188 ns): ``Assertion failed in
       rcp_tb.dut.u_front.u_verdict.u_bench_check: verdict loaded with the
       oldest packet's checksum result neither stored nor in check_valid``.
       With assertions off the model finds the wrong frame at cycle 909.
   * - ``rcp_memories`` with ``+break_sram``: ``wr_en`` of ``u_hold_0`` is
       also high in every cycle in which the hold stage's ``bist_block`` is
       high and ``bist_enable`` low
     - ``mbist``
     - fails at cycle 27,039 (216,308 ns), at the end of the first BIST:
       ``Assertion failed in rcp_tb.dut.u_memories.u_hold_0.u_bench_check:
       functional request in the cycle in which bist_enable fell``. With
       assertions off (``+verilator+noassert``) the run passes, since the
       wrapper blocks the request before it reaches the macro.

Sign-off builds the bench in five ways. While the checks were part of the
bench, each build was repeated on commit
2b6d8da in a folder under build/, with the Verilator and make commands
that sign-off's build folder records for it, run with one make job, and
against the same netlists of this RTL. Each build made sign-off's runs
with its plusargs, except that the mutant build ran only with no mutant on
and with two of the survivors:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Build
     - Design
     - Result
   * - bench (RTL)
     - RTL, with sign-off's macro and clock-gate models and its probe
     - 12 of 12 runs pass in 54 s, all 25 bound
   * - coverage (RTL, ``--coverage-line``)
     - RTL
     - 12 of 12 runs pass, all 25 bound. The unit checks are built without
       coverage, so the RTL's line points in the ``checks`` run are the same
       3,518 as in sign-off's run
   * - gate level, synthesized
     - sign-off's flattened netlist of ``rcp``
     - 48 of 48 runs of sign-off's list pass (12 runs from four start
       states) in 341 s, none bound
   * - gate level, final
     - sign-off's flattened final netlist
     - 48 of 48 runs pass in 323 s, none bound
   * - mutants
     - sign-off's mutated netlist of the default draw, with every RTL file
     - the 12 runs pass with no mutant on (``+signoff_mutant=150``), and so
       do ``mbist`` with mutant 12 and ``workload`` with mutant 5, none bound

SACK timing
-----------

A SACK that is due must leave within 200 cycles when the south link is ready,
no other association has a SACK due and nothing older waits for commit. The
moment a SACK becomes due is not seen at the ports, so the bench bounds it. The
packet that makes a SACK due passes before its first two DATA chunks commit,
which is at most 8 cycles after its last beat when its association is in the
context file. A lone packet's SACK becomes due at most the delayed-ACK time
after that. Commits are not seen either, but a chunk is delivered only after it
has committed, so the descriptor that delivers the last chunk of the older
packets bounds their commits. With L the last beat of the packet that makes the
SACK due, D the delayed-ACK time for a lone packet (0 otherwise) and R the last
such descriptor (where older packets still commit), the SACK's first beat must
come by

   max(L + 8 + D, R) + 200.

The directed cases of the ``sack`` and ``review`` runs apply this bound only
where its conditions hold by construction: every output ready, every
association in the context file, no other association's SACK due, and the
previous case's SACKs gone. Between the cases of the ``sack`` run the bench
waits the delayed-ACK time plus 208 cycles. In every other run the SACK-due rules are judged as a
liveness check. When the outputs have rested and the model still owes a SACK,
the bench waits until the outputs have been idle for 300 cycles before it
reports one.

A configuration request or BIST acts only after a SACK that is due has been
sent south. The model takes a SACK as due when a request is taken in if, from
the packets taken in before the request and not yet covered by a SACK, two
passed with DATA, one held a duplicate, opened a gap or closed one, or a lone
packet's first delivery lies more than the delayed-ACK time before the
request. That SACK must have left south by the cycle of the reply, and the ``sack``
counter in the reply must count every SACK up to it. The rule is judged only
where ``south_tready`` has been high since the first of those packets,
because a SACK built earlier may otherwise still wait in the output queue,
which the rule does not cover.

Runs
----

The outputs have rested when no valid has been high for 24 cycles and the
model expects nothing more, or, while a frame, reply, SACK, tag-done
descriptor or deliverable chunk is still owed, for the run's full rest time
(at most 20,000 cycles after the input stopped). Before a SACK whose
contents are judged exactly, the bench waits until the window has been
still for 300 cycles. Every run ends by probing each valid association with
a duplicate, so that its last SACK is judged exactly, and by reading all 16
counters.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - ``+test``
     - Stimulus
     - Review finding or case covered
   * - ``workload``
     - Six associations of 64 streams with initial points near the TSN wrap,
       then two ordered streams in one SSN bank (streams 0 and 8 of one
       association, alternating), then one stream back to back (73-chunk and
       one-chunk packets); minimum DATA chunks, every output ready, the input
       never idle. Measures the input rate and checks that no context fill
       happens while the eight associations are active.
     - finding 6; the sustained rate; power activity
   * - ``mbist``
     - BIST started by configuration packet with a lone packet's SACK still
       pending (delayed-ACK time 1,000), after duplicates have brought the
       words sent south since the reset to 32 to 63 modulo 64; checks the
       reply (opcode 6, status 0, all 24 fail flags 0), that no packet is
       taken in meanwhile, that the pending SACK never leaves, that the
       associations are invalid and the counters and registers kept
       afterwards, and that traffic with losses works once they are set again.
       Then a second BIST with a stuck-at cell and a coupling pair in a macro
       of each session (``+sram_faults``), whose reply must flag exactly those
       six macros. Both BISTs print each macro's result by name.
       Last, ``reset_during_bist``: a BIST is started three times and cut
       by a core reset of 4 cycles 50, 12,000 and 22,000 cycles after its
       request, once in each session. The SRAM models report any access in
       the cycle before or after a change of a macro's BIST enable.
     - finding 5 (BIST then traffic); the output queue flushed away from
       address 0; March C- finds faults and reports the right macros; a
       core reset at any time
   * - ``resets``
     - Core reset in mid-traffic with the queued packets offered from the first
       cycle after the release (all dropped as ``invalid_association``);
       transmit reset in mid-traffic; both resets together at 4 cycles; a core
       reset at each cycle of a three-beat packet and just after it;
       ``crc_after_reset``: a core reset one and two beats into a packet,
       then a good packet of several beats, which must pass, and a copy with
       a bad CRC, which must fail; ``request_at_release``: a counter read
       offered at the input through a core reset and the rebuild after it,
       which must be taken and answered; a transmit reset at three phases of
       the pass-through. The first rise of ``west_tready`` after each of the
       ten core resets, the run's start among them, is held to its exact
       cycle.
     - finding 5; the reset rules; the CRC state after a reset; an access in
       the first cycle after a reset; the rebuild time
   * - ``checks``
     - CRC and verification-tag failures with the INIT, ABORT and SHUTDOWN
       COMPLETE rules; invalid associations; the order of drop reasons;
       packets of 12 and 15 bytes, chunk Length 3, also behind 0 to 12 chunks
       of 4 bytes so that the bad header lies at every word of a beat and at
       each place that the splitter takes in one cycle, Length and header past
       the end, DATA Length 16; 1,480 bytes of 16-byte DATA chunks with good and
       bad CRC; 1,500 and 1,481 bytes, with no stall; exactly 1,480 bytes
       passing; a 2,100-byte packet of more than 63 beats; a chunk Length of
       65,535; duplicate, beyond, the same TSN twice in a packet, an invalid
       stream, a last chunk without padding; eight one-beat packets back to
       back whose beat holds a 4-byte chunk and then a chunk of Length 0,
       which must be taken in with no stall; ``verdict_hold``: with the
       descriptor link held off, three maximum packets of minimum chunks,
       each followed by a one-beat packet, and a last one-beat packet, so
       that verdicts wait for room in the record queue; then, 0 or 1 cycles
       later, a read of ``chunk_new`` or an invalidate, which must act after
       the last packet. Before it, ``init_with_data``: association 21 (point
       7,000) gets a packet with tag 0 and a good CRC that holds an INIT
       (Length 20) and then DATA 7001, and then its own packet with DATA
       7001 and 7002. The first must be dropped and ``tag_fail`` must rise
       by one.
     - finding 2 and the second reading's 16-byte chunk case; a request
       behind a held verdict; the INIT rule of the tag check
   * - ``config``
     - Register reset values, writes and reads; status 1, 2 and 3 and that a
       failed request changes nothing; a request of four beats; set,
       invalidate with parked chunks (count-0 tag-done descriptors), set again;
       counter reads right after packets, which check that the reply follows
       their descriptors; ``flush_rows``: association 293 opens a
       three-fragment message at its point and sends the later fragments 20
       cycles apart, then opens a message on each of 32 streams above a lost
       chunk and is invalidated; then, after a core reset, ``tag_reuse``, and then
       ``sack_before_request``: with the delayed-ACK time at 16 cycles, two
       one-beat packets of one association make a SACK due, and a read of the
       ``sack`` counter or an invalidate follows 0 to 7 cycles after them (8
       rounds each), and last the BIST. The SACK must leave before the reply,
       and the read must count it.
     - requests meeting traffic; tags that wrap; a request or BIST meeting a
       SACK that is due or being built; an invalidate that frees stream rows
       holding only an open message
   * - ``misses``
     - 65 associations, more than any context file, each opening a
       three-fragment message at its point, then all middle and all last
       fragments, then a loss in each with chunks past it and the lost chunk
       last, with the association indexes spread over their range. At least
       25 misses per round. Then, after a core reset, two hot associations
       send one-beat packets back to back while six associations that have
       left the context file send one each, one after every twelve, and 160
       hot packets follow (``fill_flood``). At least six fills are counted,
       and the input rate is measured over the hot packets from the 33rd
       after the last fill. Before the reset, ``refill_no_gap``: with the
       delayed-ACK time at 400 cycles, an association with nothing received
       above its point sends a lone packet, is pushed out of the context file
       by 16 others and comes back for a packet without DATA before the SACK
       of its lone packet is built, and then sends another lone packet. Both
       SACKs must wait at least half the delayed-ACK time. In the two rounds
       the TSN after the point sits at window positions 250 and 71.
     - 65 open messages at the point (second reading); fills and evictions
       keep windows and open messages; fills during a flood of one-beat
       packets; the gap flag of a refilled window
   * - ``backpressure``
     - Four associations, 160 packets of 1 to 12 chunks with losses, unordered
       chunks and control chunks, east ready 60%, descriptors 50%, south 40%;
       then each output held off for 400 cycles with traffic and a request
       waiting; 16 streams with open messages above a gap; 16 streams where
       SSN 1 parks ahead of a parked run, twice with the TSNs shifted by 8.
       Last, ``control_rate``: associations 260 and 261, both hot, alternate
       60 packets of a HEARTBEAT ACK (Length 4) and ten minimum DATA chunks
       (216 bytes, seven beats, no beat starting more than two chunks),
       offered back to back with every output ready. ``west_tready`` must
       not drop (``FIGURE input_bits_per_cycle_controls``).
     - nothing lost, reordered or duplicated; the full input rate with
       control chunks
   * - ``reorder``
     - The second-gap, open-messages and overtake cases; a lost middle
       fragment, ordered and unordered, with a later message behind it;
       ordered and unordered chunks of one stream with a loss in each; one
       lost 73-chunk packet in a stream of such packets, with the rate
       measured after the retransmission; five associations, first made hot
       by a duplicate each, with TSNs 102 to 356 one per packet on 12 streams;
       five associations parking 254 chunks each in packets of 64 (more than
       the store); 70 streams parking (more than the rows); 65 first
       fragments above a gap; the three fragments of a message in packets 0
       to 5 cycles apart, ordered and unordered; a parked first fragment
       released by the chunk ahead of it, at the point and above a lost
       chunk, with its last fragment 0 to 5 cycles later; two associations
       whose lost chunk returns after 250 and 234 later TSNs, alone and as a
       pair that also fills the next gap, so that the point jumps across the
       window's wrap (last SACK exact at the end of the run);
       ``pair_second_gap``: the first pair of a packet fills the point at
       residue 240 and the only gap below the wrap, at residue 200, and the
       point moves to residue 230 (last SACK 3,301); an association
       at point 712 whose chunk at the point is the last record of a
       ten-chunk packet and drains beside one-beat packets of another
       association, so that the second commit unit moves the point across
       the wrap from residue 200 to residue 144 (``second_unit_wrap``, last
       SACK 912), and once more from point 732 over 246 TSNs, from residue
       220 to residue 210; then, after a core reset, the open-messages case followed
       by ``tag_pool_full_store`` (``tag_pool_after_open``), and
       ``tag_pool_full_store`` three more times, after 4, 11 and 18 packets
       of another association that park behind a lost chunk and are then
       released (``tag_pool_states``); last, after another core reset, which
       starts the tags at 0, ``packet_rows``: one association loses SSN 0 of
       its stream and parks SSN 1 to 62 in a packet each, 8 cycles apart, so
       that packet row p holds tag p, and the lost chunk then releases all 62.
       Then ``all_rows``: with nothing in flight, association 53 parks one
       chunk in each of 64 packets 30 cycles apart above its lost point, and
       all 64 must be taken; then association 54 opens a message on each of
       64 streams above its lost point, one packet each, and all 64 first
       fragments must be delivered. ``open_slot_overwrite``: association 9
       (point 100, streams 300 to 307) sends TSN 101 to 109 without 105 in
       one packet (stream 3: 101 U, 102 and 103 ordered, 109 an ordered first
       fragment; stream 0: 104 U B, 106 U middle, 107 U E; stream 1: 108),
       and TSN 105 (U middle, stream 0) in the next cycle. Stream 0 must
       deliver 104, 105, 106 and 107 in that order, and both tags must be
       done. ``two_unordered_messages``: association 9 again (point 100,
       four streams), all chunks unordered on stream 0. In A, packets 30
       cycles apart bring 111 (middle), 116 (B) and 110 (B), and 112 (E) 60
       cycles later, and the order must be 116, 110, 111, 112. In B, 111
       (middle) comes alone and, 40 cycles later, a packet of 118 (E), 116
       (B) and 117 (middle); 116, 117 and 118 must be delivered before the
       reply to a counter read 100 cycles later. ``point_without_room``:
       association 12 (point 1,000) never sends SSN 0 of its stream and
       sends SSN 1 to 65 at the point, one packet each, 20 cycles apart.
       300 cycles later association 13 sends two chunks, which must be
       delivered, and an invalidate of 12 must be answered. Exactly one
       chunk, the 65th, must be discarded at the point (Reference model).
       Last, after a core reset, ``point_after_first_pair`` (Cases after a
       reset).
     - findings 3, 4 and 7; every packet row's tag; second gap, 65 open messages above the point
       (second reading); a fragment that reads its message in the cycle
       after the message was opened; the first-zero search of both commit
       units; every packet row and stream row in use; the open message held
       at the point; two unordered messages open on one stream; a chunk at
       the point without room; a chunk at the point behind a later first
       pair, taken or refused by the room count
   * - ``review``
     - Three rounds of a maximum packet of minimum chunks of one association
       followed by one-beat packets of another, both hot and with no SACK
       pending; 1,480-byte packets of minimum chunks back to back, the second
       a copy; two streams of one bank; point 100 with TSN 101 twice, then TSN
       357; core reset in mid-traffic with a packet for a hot association at
       the release; then, after a reset, six associations each send a lone
       packet with the delayed-ACK time at 16 cycles while a seventh sends
       150 one-beat packets back to back (``backlog``); last,
       ``first_pair_queue``: with the context file full, a maximum packet of
       association 140 drains beside 24 one-beat packets of 141, and a packet
       of the cold association 142 ends the flood, so that its fill leaves
       two first pairs waiting in the record queue, the second behind the
       first
     - findings 1, 2, 5 and 6; the stale-offset case (second reading); commit
       latency while SACKs are built from the context file; first pairs
       queued behind each other
   * - ``sack``
     - Delayed-ACK time 100: a lone packet, of association 70 and of
       association 162; two packets; a duplicate; a gap and
       its closing; five gaps (four blocks, nearest first); ``a_rwnd``;
       delayed-ACK time 16; a 73-chunk packet followed by three one-beat
       packets of the same association, three times; four associations due at
       once; 48 offsets at which the delayed-ACK time runs out while the
       association is invalidated; a SACK built while south is held for 400
       cycles, followed by a packet that must be acknowledged at once. Each
       SACK is held to the bound of SACK timing. Last, ``sack_meets_due``:
       two one-beat packets of one association and, 0 to 7 cycles behind
       them, two of another, so that a SACK becomes due while another is
       built, with a read of the ``sack`` counter right behind. Both SACKs
       must leave before the reply, and the read must count them. Then
       ``sack_behind_many_fills``: two one-beat packets of association 150
       make its SACK due, and 96 one-beat packets with a bad CRC follow them
       back to back, of ten cold associations in turn, so that every packet
       starts a context fill. The SACK is held to the bound of SACK timing.
       Last, ``sack_back_to_back``: association 1 (point 1,000) sends 400
       one-beat packets of one DATA chunk back to back. From the second
       packet on, no two SACKs of the association may be more than 210
       cycles apart (two packets, the commit limit and the 200 cycles).
       Last, after a core reset, ``sack_split_packet`` (Cases after a
       reset).
     - no false gap (second reading); a request behind a SACK build that
       meets a new due SACK; a SACK snapshot behind context fills; SACKs
       while one association's packets arrive back to back; at most one
       SACK for each packet when a build splits a packet
   * - ``random``, ``+seed=1`` and ``+seed=2``
     - Six associations with random tags, points and stream counts; random DATA
       packets with losses, fragments, unordered chunks and invalid streams;
       bad packets of each kind; control chunks; retransmissions; duplicates;
       beyond chunks; counter and register requests; re-setting and
       invalidating associations. Seed 1 also randomizes output readiness and
       leaves bubbles in west packets.
     - everything above, mixed

Protocol model cases
--------------------

Each counterexample of the Protocol models document is a case written as that
document states it, with its expected descriptor order and last SACK.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Case
     - Run
     - Checked besides the rules above
   * - ``stale_offset``
     - ``review``
     - SACK with cumulative ack 101 after the two copies, 356 after TSN 356
   * - ``open_message_rows``
     - ``misses``
     - no chunk refused (counter read back)
   * - ``open_messages_one_stream``
     - ``reorder``
     - descriptor order 104, 102, 101, 103, 105 and last SACK 105
   * - ``release_second_gap``
     - ``reorder``
     - 101 and 102 only, SACK 102 with one block, then 103 and 104, SACK 104
   * - ``release_overtake``
     - ``reorder``
     - descriptor order 101 to 111
   * - ``early_commit_gap``
     - ``sack``
     - no gap block, and a SACK with the last TSN after D by the bound of
       SACK timing, three times
   * - ``tag_pool_full_store``
     - ``reorder``, five times
     - no cycle with ``west_tready`` low while the 1,275 packets are offered
   * - ``tag_reuse``
     - ``config``
     - 65,537 frames pass one parked chunk, so the tags wrap

Five cases run after a core reset at the end of their run. Each case in the
table below runs alone, after its own reset, with the ``+test`` value given
there. ``+test=tag_pool_after_open`` runs ``tag_pool_states`` as well. ``tag_reuse`` takes
about 67,000 of the ``config`` run's cycles and the BIST of
``sack_before_request`` about 26,000.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Alone
   * - ``backlog``
     - ``review``
     - ``+test=backlog``
   * - ``fill_flood``
     - ``misses``
     - ``+test=fill_flood``
   * - ``tag_pool_after_open``
     - ``reorder``
     - ``+test=tag_pool_after_open``
   * - ``tag_reuse``
     - ``config``
     - ``+test=tags``
   * - ``sack_before_request``
     - ``config``
     - ``+test=sack_before_request``
   * - ``verdict_hold``
     - ``checks``
     - ``+test=verdict_hold``
   * - ``sack_meets_due``
     - ``sack``
     - ``+test=sack_meets_due``
   * - ``packet_rows``
     - ``reorder``
     - ``+test=packet_rows``
   * - ``refill_no_gap``
     - ``misses``
     - ``+test=refill_no_gap``
   * - ``first_pair_queue``
     - ``review``
     - ``+test=first_pair_queue``
   * - ``sack_behind_many_fills``
     - ``sack``
     - ``+test=sack_behind_many_fills``
   * - ``first_pair_holds``
     - ``review``
     - ``+test=first_pair_holds``
   * - ``all_rows``
     - ``reorder``
     - ``+test=all_rows``
   * - ``open_slot_overwrite``
     - ``reorder``
     - ``+test=open_slot_overwrite``
   * - ``two_unordered_messages``
     - ``reorder``
     - ``+test=two_unordered_messages``
   * - ``point_without_room``
     - ``reorder``
     - ``+test=point_without_room``
   * - ``sack_back_to_back``
     - ``sack``
     - ``+test=sack_back_to_back``
   * - ``init_with_data``
     - ``checks``
     - ``+test=init_with_data``
   * - ``control_rate``
     - ``backpressure``
     - ``+test=control_rate``
   * - ``reset_during_bist``
     - ``mbist``
     - ``+test=reset_during_bist``

Measured figures
----------------

``FIGURE input_bits_per_cycle`` in the ``workload`` run is 256 times the beats
taken at the west port, divided by the cycles from the first beat of the
eighth measured packet to the last beat of the last one. The input is offered
without a gap over that window, so a stall of any cause lowers the figure. It
must be 256. The ``reorder`` and ``review`` runs print the same figure for the
packets after a retransmission, for 1,480-byte packets and for two streams of
one bank, each with the same bar, and the ``misses`` run for the hot packets
of ``fill_flood`` from the 33rd after the last fill
(``input_bits_per_cycle_after_fills``). The same run prints
``input_bits_per_cycle_fills`` over the whole flood, which is not judged: the
Interface specification gives the full rate only while the active
associations are in the context file, and it does not say what a fill may
cost at the input.

The ``workload`` run also prints ``FIGURE peak_start_ns`` and ``FIGURE
peak_end_ns``, the simulation times of the first beat of that window and of
the last beat of the one-stream phase, which bound the power window of
sign-off's power check.

``FIGURE commit_latency_max_cycles`` is the worst commit of a timed first pair,
in cycles after its last beat (Commit latency). It must not exceed 8. The
commit limit of finding 1 is also held by the RTL's own assertions in the
tracker and the record queue, and the local build turns assertions on. At the
ports the ``review`` run measures the SACK of the one-beat
packet that follows the maximum packet (``FIGURE first_pair_sack_latency``,
from that packet's last beat to the SACK's first beat, the worst of three
rounds) and holds it to the bound of SACK timing, with the maximum packet's
descriptor as R. The SACK delay of 200 cycles is larger than the 37 pairs that
the fix saves, so this check would not catch a missing fix by itself. The
tracker's assertion counts from the verdict, so it does not bound a verdict
that comes late because the packet's lookup waited behind a context fill.

Memory BIST on the final netlist
--------------------------------

The sign-off gate-level check runs every bench run on the synthesized and
the final netlist, from three random starts and from all ones, with the
project's SRAM models. In the ``mbist`` run on the final netlist of rtl-19
(``runs/signoff_rtl19.rst``), as on rtl-18, the first BIST, with no faults, reported every
macro good, 26,133 cycles after its request. The second, with a stuck-at
cell in one macro and a coupling pair in another of each session, flagged
exactly the six faulted macros (fail flags 981024h). The sessions are those of the
specification (section Memories): session 1 the eight hold-buffer macros,
session 2 the SSN table, the output queue and the reorder links, session 3
the context, bitmap and reorder-descriptor macros.

============  =======  ===========  ===============  ===============
Macro         Session  Fault        First BIST       Second BIST
============  =======  ===========  ===============  ===============
hold_0-1      1        none         pass             pass
hold_2        1        coupling     pass             fail
hold_3-4      1        none         pass             pass
hold_5        1        stuck-at     pass             fail
hold_6-7      1        none         pass             pass
ssn_0-3       2        none         pass             pass
sack_0        2        none         pass             pass
sack_1        2        stuck-at     pass             fail
link_0        2        coupling     pass             fail
link_1        2        none         pass             pass
context_0-1   3        none         pass             pass
bitmap_0-1    3        none         pass             pass
bitmap_2      3        stuck-at     pass             fail
bitmap_3      3        none         pass             pass
reorder_0     3        none         pass             pass
reorder_1     3        coupling     pass             fail
============  =======  ===========  ===============  ===============

Mutant survivors
----------------

The sign-off mutant check was run with the default draw and with seed 2
on the RTL and the bench of commit 14598a4, each with two cores, and with
the default draw in the whole run of rtl-21 on the earlier bench of commit
7292687:

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Draw
     - Command
     - All modules
     - Control logic
   * - default
     - ``signoff run signoff/rcp.toml --only bench,mutants -j 2 --out
       build/signoff/func_default``
     - 28 of 30 (93.333 %, bar 85 %), 1 set aside; survivors 5 and 12
     - 20 of 20 (100 %, bar 70 %)
   * - seed 2
     - ``signoff run signoff/rcp.toml --only mutants --seed 2 -j 2 --out
       build/signoff/func_seed2``
     - 26 of 30 (86.667 %), 1 set aside; survivors 11, 17, 19 and 30
     - 18 of 20 (90 %), 1 proved equivalent by the check; survivors 94
       and 108
   * - default, earlier bench
     - ``make signoff`` on commit 7292687 (whole run of rtl-21)
     - 28 of 30, 1 set aside; survivors 5, 12 and 106
     - 19 of 20

Before the cases below, the same draws had caught 26 of 30 and 19 of 20
(default) and 22 of 30 and 12 of 20 (seed 2).

The check writes the mutated design as one netlist (mutants/mutated.v), in
which the plusarg ``+signoff_mutant=N`` switches on mutant N. Each survivor
was tried by building the bench with the new cases against that netlist, in
a folder under build/, with the Verilator command and plusargs of the check's
own bench build (mutants/bench0), so that the mutant is exactly the one that
sign-off drew. With no mutant switched on, the runs that hold the new cases
pass in that build, and every run passes in ``make bench`` on the RTL. Every
mutant that the check had caught in the ``checks``, ``config``, ``reorder``
and ``sack`` runs, whose stimulus changed, was run again in its run with the
new bench and is still caught.

Each new case was first tried in this way, and the sign-off check of the
table above then confirmed the totals with the bench of commit 14598a4.
Both draws meet both bars. Of the mutants that no run catches, mutant 5 of
the default draw and mutants 30, 94 and 108 of seed 2 are proved equivalent,
mutant 12 of the default draw and mutant 11 of seed 2 are proved under a
condition that the bench's unit checks hold (Unit checks), and mutant 19 of
seed 2 is proved on a reduced March and argued at full size (Equivalent
mutants, below). The check itself could not show any of them on the whole
block. Mutant 17 of seed 2 stays open: only
``first_pair_holds``, at that time a known miss outside the runs, reaches it. Mutant 9 was run with the bench of commit
1b4902f.

On the RTL of commit 27c7b60, whose commit lanes changed, the whole
sign-off run on rtl-25 drew the default mutants again: 27 of 30 and 17 of 20
in control, with survivors 5, 10 and 24 and, in control, 93, 94 and 109.
Survivors 5 and 24 keep their proofs (``make mutant-proofs-current``
passes on this RTL). 94, a bit of the second update unit's zero finder
(``rcp_tracker_zeros.sv``, line 39), and 109, the record queue's push of a
first pair stuck at 0 (``rcp_front_end_record_queue.sv``, line 303), are new
with the change and have no case yet; 10 and 93 stay as below. The seed 2
draw has not been run on this RTL, and the tables below are of the RTL of
commit d838d52.

Default draw:

.. list-table::
   :header-rows: 1
   :widths: 8 32 22 38

   * - Number
     - Mutant
     - Answer
     - Result with the mutant
   * - 4
     - ``high_equal[h] & low_at_least[l]`` inverted for bit 71 of
       ``u_tracker.u_control.u_store_flags.u_point.at_least``, which gives
       the gap flag of a window that a fill reads from the store
     - ``refill_no_gap`` (``misses``)
     - fails at cycle 6,690: ``SACK for assoc 141 27 cycles after its only
       DATA packet, less than half the delayed-ACK time 400``. The false gap
       flag is taken over by the snapshot of the SACK build, and the next lone
       packet then closes a gap that was never there.
   * - 5
     - ``u_front.u_crc.state`` never reset
     - proved equivalent
     - no run fails. The state is read only once a first beat has loaded it
       since the last reset, and the ingress marks the first beat after a
       reset as a first beat (CRC state reset). The proof's condition on the
       verdict unit is held by a bench assertion in every run on the RTL
       (Unit checks).
   * - 12
     - ``wait_count == 2'd0`` stuck at 0 in ``u_memories.u_mbist.block``
     - proved equivalent, with a condition on the units
     - no run fails. The wrappers unblock the functional ports in the first
       cycle in which the macros see ``BIST_EN`` low instead of the cycle
       after it. With no functional request in that cycle the macro pins are
       those of the RTL (Equivalent mutants). A bench assertion at every
       wrapper holds that condition in every run on the RTL (Unit checks).
       On the mutated design the SRAM models report any operation in that
       cycle, and no run reported one.
   * - 15
     - bit 5 of ``u_sequencer.u_packets.g_row[60].tag_q`` stuck at 0
     - ``packet_rows`` (``reorder``)
     - fails at cycle 30,330: ``descriptor 000700018d000000 of cycle 30330
       names tag 28, which is not live, and every frame has started``
   * - 106
     - write of ``first_run[1]`` in the record queue stuck at 0, so that a
       first pair queued behind another keeps a stale run
     - ``first_pair_queue`` (``review``): with the context file full, a
       maximum packet of association 140 drains beside one-beat packets of
       141, and a packet of the cold association 142 ends the flood
     - fails at cycle 5,378: ``assoc 141 TSN 5025 (stream 3 SSN 5 BE, packet
       555 chunk 0) not delivered after traffic stopped, although stream 507
       expects it``. On this RTL the cold packet's fill stops both lanes in
       its read and eviction cycles, so the first pairs of the last two
       flood packets wait in the queue, the second behind the first, and the
       mutant loses the second. On the RTL both are taken within three
       cycles of their verdict, so they commit by L + 8. The case adds 233
       cycles to the run, and it runs alone with ``+test=first_pair_queue``.

Seed-2 draw:

.. list-table::
   :header-rows: 1
   :widths: 8 32 22 38

   * - Number
     - Mutant
     - Answer
     - Result with the mutant
   * - 6
     - bit 5 of ``chunk_length[4]`` stuck at 1 in ``chunk_length[w] < 4``
       (``u_front.u_splitter.bad``)
     - Length 3 behind 0 to 12 chunks of 4 bytes (``checks``)
     - fails at cycle 706: ``south frame of 4 bytes, type 4, assoc 5, with
       no control chunk due``
   * - 9
     - ``u_sequencer_reset.stage[0]`` stuck at 1
     - the exact rise of ``west_tready`` after a core reset (``resets``)
     - fails at cycle 523: ``west_tready rose 514 cycles after the core
       reset's release, not 515``, and so at each of the run's ten core
       resets, with registers starting at zero, at one or at random. The
       stream sequencer leaves reset, and starts its rebuild, one cycle
       before the other units, so ``west_tready`` rises one cycle sooner
       after every core reset. Traces of every output on ``clk`` in the
       ``resets``, ``review`` and ``checks`` runs had shown no other
       difference, and the 600 cycles of the Interface specification allow
       both. Its Resets section now gives the exact edge as a figure of this
       design.
   * - 11
     - ``state[0]`` inverted in ``state == CLOSE`` of ``u_mbist.block``
     - proved equivalent, with a condition on the units
     - no run fails. ``CLOSE`` with bit 0 inverted is state code 5, which
       the register never holds, so the term is never true and the mutant
       acts as mutant 12 of the default draw (Equivalent mutants), under the
       same condition, which the same bench assertion holds (Unit checks).
   * - 15
     - ``accept`` stuck at 1 as the condition of ``if (accept)`` in the
       logic of ``u_front.u_ingress.config_wait_next``
     - ``request_at_release`` (``resets``)
     - fails at cycle 2,811: ``west_tready did not rise within 600 cycles of
       the core reset's release``. A request offered during the rebuild is
       taken as received, and the input never opens again.
   * - 17
     - ``u_front.u_queue.verdict_room`` stuck at 1
     - open, argued; caught only by ``first_pair_holds``, then a known miss
     - no run fails. The mutant differs from the RTL only while the queue
       holds four first pairs. The queue grows only in a cycle in which the
       lanes stop, and every other cycle moves each waiting pair up one place,
       so when four pairs wait, the oldest has waited three cycles and is
       taken by a lane five or more cycles after its verdict. The tracker's
       assertion forbids that, and for a hit it is a commit after L + 8, so no
       case that passes on this RTL can catch the mutant. ``first_pair_holds``
       with assertions off fails with it at cycle 2,266 (``assoc 117 TSN 9352
       (stream 3 SSN 0 BE, packet 122 chunk 0) not delivered after traffic
       stopped``), and failed on the RTL of commit 22ef86c as well. There the
       RTL's queue first holds four pairs at cycle 1,643, one cycle after the
       assertion first fails. In the twelve runs it holds at most two, in
       ``first_pair_queue``, which passes with the mutant.
   * - 18
     - ``u_sequencer.u_slots.g_slot[293].valid_q`` stuck at 0
     - ``flush_rows`` (``config``): association 293 opens a three-fragment
       message at its point and sends the later fragments 20 cycles apart
     - fails at cycle 2,583: ``assoc 293 TSN 6002 (stream 0 SSN 0 , packet 85
       chunk 0) not delivered after traffic stopped, although stream 1000
       expects it``. The middle fragment finds no open message and waits.
   * - 19
     - ``descending`` inverted in the March address (``u_mbist.u_march``)
     - equal fail flags for every injected fault, argued on the proved
       mirror of the address order at full size, and proved with the done
       time on a reduced March of 8 words
     - no run fails. March C- then runs on the words numbered from the other
       end. With the ``mbist`` run's faults, and with every coupling pair of
       them swapped and two more added, the BIST gives the expected fail
       flags with and without the mutant, and the first BIST replies after
       26,133 cycles in each run (Equivalent mutants).
   * - 30
     - bit 0 of ``start_last_byte`` stuck at 0 in the egress control
       extractor
     - proved equivalent
     - no run fails. The last byte is compared only with the parse cursor,
       which is always a multiple of 4 (Equivalent mutants).
   * - 90
     - ``quiet_rest`` stuck at 0 in the SACK builder
     - ``sack_behind_fills`` (``sack``): two one-beat packets of association
       150 make its SACK due, and 91 one-beat packets with a bad CRC of ten
       cold associations in turn follow them back to back
     - fails at cycle 12,128: ``sack_behind_fills: no SACK for assoc 150 by
       cycle 12123, 208 cycles after the packet's last beat``. Every packet
       misses the context file, and the SACK's snapshot waits while the fills
       follow each other, so the RTL's SACK leaves 200 cycles after the last
       beat of the packet that made it due, against the bound of 208 (SACK
       timing). The mutant's gap scan then takes 16 cycles instead of one, and
       its SACK is late. That RTL passed by 8 cycles only, and with 96 such
       packets (``sack_behind_many_fills``) its SACK left at 210 cycles,
       past the bound, since a snapshot waited behind every fill. Since
       commit d838d52 a SACK waits only for records of packets older than
       its association's newest committed one, and on this RTL the SACK of
       ``sack_behind_many_fills``, which stands in the ``sack`` run in place
       of this case, leaves 27 cycles after its cause, as does that of
       ``sack_behind_fills``. Neither case comes near the bound, and the
       mutant has not been tried on this RTL.
       Both run alone, with ``+test=sack_behind_fills`` and
       ``+test=sack_behind_many_fills``.
   * - 94
     - ``snap_slot`` loaded in every state
     - proved equivalent
     - no run fails. The register is read only in ``STATE_SNAP_FILE``, which
       always follows ``STATE_SNAP_LOOK``, where both versions load it
       (Equivalent mutants).
   * - 95
     - ``high_one`` stuck at 0 in node 52 of level 2 of the first-zero tree
       below the point, in the second commit unit (``u_single``), which hides
       a missing TSN at residue 210 or 211
     - third round of ``second_unit_wrap`` (``reorder``): the chunk at the
       point takes the second unit and moves the point from 732 (residue
       220) over 246 TSNs to 978 (residue 210)
     - fails at cycle 16,818: ``SACK for assoc 30 (cum 979, 1 blocks):
       acknowledges TSN 979, which was not received``
   * - 98
     - ``free_hit`` of stream row 28 stuck at 0
     - ``flush_rows`` (``config``): above a lost chunk, 32 streams of
       association 293 open a message each, which takes stream rows 0 to 31
       with no parked chunk, and the association is invalidated
     - fails at cycle 6,680: ``no reply to request 2 within 4000 cycles``.
       The flush picks row 28 again and again, since it is never freed.
   * - 99
     - ``bad[place_1]`` stuck at 0 in ``u_front.u_splitter.more``
     - eight packets back to back whose only beat holds a 4-byte chunk and
       then a chunk of Length 0 (``checks``)
     - fails at cycle 716: ``west_tready dropped for 6 cycles during packets
       whose beat starts two chunks, the first at cycle 704``. The walk
       cannot leave a chunk of Length 0, so the beat starts two chunks, and
       the Interface specification allows a stall only for a beat that
       starts more than two.
   * - 100
     - ``tick`` stuck at 1 in the delayed-ACK ageing of association 162
     - a lone packet of association 162 with the delayed-ACK time at 100
       (``sack``)
     - fails at cycle 706: ``SACK for assoc 162 29 cycles after its only DATA
       packet, less than half the delayed-ACK time 100``
   * - 108
     - the key gate's enable (``alloc_hit``) stuck at 0 in
       ``chain_valid_next`` of stream row 35
     - proved equivalent
     - no run fails. A row is allocated only when it is the first with
       ``valid_q`` low, and ``chain_valid_q`` is low whenever ``valid_q`` is,
       so the dropped term never acts (Equivalent mutants).
   * - 109
     - ``low_two`` stuck at 1 in node 54 of level 2 of the first-zero tree
       below the point, in the first commit unit (``u_pair``), which claims
       two missing TSNs at residues 216 to 219
     - ``pair_second_gap`` (``reorder``): the first pair of a packet fills
       the point at residue 240 and the only gap below the wrap, at residue
       200, with TSNs received up to residue 229
     - fails at cycle 14,889: ``SACK for assoc 33 (cum 3294, 1 blocks): gap
       block 0 starts at offset 1``. The point moves to 3,295 instead of
       3,302.

Current RTL
~~~~~~~~~~~

On the RTL and bench of commit fe40392, sign-off's mutant check with the
default draw catches 27 of 30 mutants (90 %) and 19 of 20 in control logic
(95 %), above both bars. Its survivors are answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 32 18 42

   * - Number
     - Mutant
     - Answer
     - Evidence
   * - 5
     - ``u_front.u_crc.state`` never reset, as mutant 5 of the earlier draw
     - proved equivalent (``default_m5``)
     - the proof applies to this RTL unchanged. It passes in 13 s to 22 s
       and its broken variant fails in 4 s (``make mutant-proofs-current``)
   * - 10
     - the fill's pin increment in ``u_tracker.u_slots.pins`` made
       unconditional, so every slot's pin count advances in every cycle
     - open
     - a slot is evictable only when its count wraps to zero, and the
       tracker reads as busy in most cycles. Fills and configuration
       requests then wait up to 64 cycles, which the interface allows. A
       fill that waits across a wrap could also evict a slot whose packet is
       between its lookup and its verdict. No bench case reaches that.
   * - 24
     - ``~job_read_done`` stuck at 1 in ``u_egress.reading``
     - proved equivalent (``default_m24``)
     - ``job_read_done`` is set only by the last read issue, which ends the
       packet, and every load clears it, so it is never high with
       ``job_valid``. On a copy of ``rcp_egress``, abc pdr proves that
       ``reading`` equals the mutant's expression in every cycle after the
       first (3 s). With the load's clear of ``job_read_done`` removed, the
       assertion fails at step 1.
   * - 93
     - the state terms of ``u_tracker.u_control.fill_possible`` stuck at 1
     - open
     - ``fill_possible`` then holds whenever a miss waits with a victim
       available, also in the fill-wait, context and snapshot-word states,
       and a second lane that holds another slot's record waits in those
       cycles. Only the timing of commits changes. The interface bounds it
       only for a packet's first pair on a hit, which ``first_pair_holds``
       judges in ``review``.

The older patches of ``make mutant-proofs`` no longer apply to this RTL.
``make mutant-proofs-current`` runs the proofs that do, ``default_m5`` and
``default_m24``, each with its broken variant.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Mutants 30, 94 and 108 of the seed-2 draw and mutant 5 of the default draw
were proved with SBY on the modules that hold them, and mutant 12 of the
default draw and mutants 11 and 19 of seed 2 with the equivalence checker on
a wrapper of the BIST modules. Each proof covers the block because no output
of its part changes in a cycle in which that output is used, under the
conditions stated with it. Mutants 30, 94 and 108 were proved with smtbmc and
z3 by k-induction, and mutant 5 with abc pdr (CRC state reset, below). The
fail flags of mutant 19 are proved equal with abc pdr on a reduced March.
The conditions that the proofs of mutants 5, 11 and 12 place on the units
around them are held by bench assertions on the RTL (Unit checks).

For mutant 30, two copies of ``rcp_egress_control`` were joined in a miter,
one with bit 0 of ``start_last_byte`` forced to 0, with the same free inputs
and every register starting at zero, as the sign-off check assumes. The
assertions state that all outputs are equal in every cycle, valid or not,
with the lemmas that every other register is equal, that ``last_byte``
differs at most in bit 0 and that ``cursor`` is a multiple of 4. The proof
passes at depth 4. The same miter with bits 2 to 0 forced to 0 fails on
``more`` at step 2.

For mutant 94, a copy of ``rcp_tracker_control`` (eight context entries,
its assertion removed) was given a second register that loads
``probe_slot`` in every cycle, as the mutant does. The assertions state that
``snap_filing`` is high exactly in ``STATE_SNAP_FILE`` and that the two
registers are equal whenever ``snap_filing`` is high and ``evicting`` is
low. In those cycles alone ``borrow_slot`` carries ``snap_slot`` while
``borrow`` is high, and the commit unit, its only reader, takes lane 1's
slot in its place whenever ``borrow`` is low. The proof passes by induction
from any state after the first clock. With the second register loaded only
in ``STATE_IDLE`` it fails at step 1.

For mutant 108, a copy of ``rcp_sequencer_rows`` with its clock-gate cells
(the bench's model of the kit cell, with ``multiclock`` on) was given the
assumption that the allocation index is the first free row, as
``rcp_sequencer`` connects it (``row_alloc_index`` is ``rows_free_first``).
The assertions state that ``chain_valid_q`` of row 35 is low whenever its
``valid_q`` is, and whenever the row is allocated without a chain write,
which are the only cycles in which the mutant's ``chain_valid_next``
differs. The proof passes at depth 4. With the allocation index fixed at
35, so that a used row can be allocated, it fails at step 3.

For mutants 12 and 11, the wrapper ``mbist_port`` holds ``rcp_mbist``, one
group stage, which passes ``block`` on as every group's stage does, and a
functional port. The port's request is held off in the first cycle in which
the stage's ``BIST_EN`` is low, and is free otherwise. The equivalence checker
compared the wrapper of the RTL with that of the patched copy from the reset
on, every stage output and the port's enable among them, and proved them
equal. Without the hold on the request it finds a difference at the port's
enable at the end of the first BIST. Mutant 11 compares state with code 5,
which the register never holds (an unknown code returns to ``IDLE``), and
the same job proves it.

The hold on the request is a condition on the enclosing design. Every unit
stays idle until ``bist_done``, which rises in the cycle after the one that
the mutant opens, because the BIST request waits for the units to be idle
and ``west_tready`` stays low while it runs. An assertion bound into every
SRAM wrapper holds the condition in every bench run on the RTL: its
functional requests (``wr_en``, ``rd_en``, and ``en`` of the single-port
wrappers) are low in the first cycle of ``bist_enable`` low (Unit checks).
It does not run on netlists or mutants. The SRAM models report an operation
in the cycle in which a port's ``BIST_EN`` changes (SRAM models), but on the
RTL the wrapper blocks a request in that cycle before it reaches the model,
so the models check only the mutated design that way.

For mutant 19, the checker proved that the mutant's ``rcp_mbist_march``
equals the RTL's with every address complemented (``march_mirror``) from the
reset, so the mutant runs the RTL's pass over the words numbered from the
other end, 511 - a. The 256-word macros take an address with bit 8 set as out
of range, so they see 255 - a in the same way. With the complement left out
the checker finds a difference at bit 0 of the address.

The fail flag of a macro with the mutant is therefore that of the RTL with
its faults renumbered. The SRAM models inject a stuck cell and an idempotent
coupling pair, and renumbering turns either into a fault of the same kind in
the same macro, where an aggressor above its victim comes to lie below it.
March C- finds every stuck cell through its reads of 0 and of 1, and every
such coupling pair in either order: the ascending (r0,w1) element finds an
aggressor below its victim, and the descending one an aggressor above it. A
fault outside the macro's words acts in neither order, and each pass starts
by writing 0 to every word, so passes do not depend on one another. The fail
flags and the BIST time are therefore equal for every fault that the models
inject. At full size this is argued from the proved mirror: a pass is 5,120
cycles, and a bounded SBY check of a pass with a symbolic fault (abc bmc3)
reached 740 cycles in two minutes and was stopped.

On a reduced size it is proved. The SBY job ``m19_reduced`` takes a copy of
``rcp_mbist_march`` narrowed to a 3-bit address and runs it twice, once in
the RTL's order and once with the mutant's address, each copy driving its
own model of a macro with two-bit words. The model acts as the bench's SRAM
models do. Every bit of a word is written alike, as the data background
is, a stuck cell reads as its value, and a write that takes the aggressor's
bit from 0 to 1 sets the same bit of the victim. One stuck cell and one
coupling pair, each with its words, bit and value and each present or not,
are free but fixed for the run, and so are the start contents of the
macro. A pass starts only while the last one is not running or in the cycle
in which it ends, as the session scheduler starts it. A read whose word
differs from the expected value sets the fail flag, as the wrapper's compare
does two cycles later. Two sizes are proved in one job: 8 words with every
address in range, and 4 words swept by 8 addresses with the upper half
skipped, as the 256-word wrappers skip it. The assertions state that both
orders make the same operations in the same cycles on complemented
addresses and end each pass together, and that once a pass has ended the
two fail flags are equal, and equal to whether a stuck cell or a coupling
pair of two different words is present. abc pdr proves them (table below).
With the second copy running every element upward and the address
assertion taken out, the job fails at step 82, at the end of the first
pass, on a coupling pair with the aggressor at word 2 above its victim at
word 0, which the RTL's order flags and the broken one misses.

This proof is on a reduced size, 8 words of 2 bits against the macros' 256
or 512 words of 16 to 64 bits, and on the March controller alone. That the
rest of the BIST passes the complemented addresses on unchanged rests on the
checker's proof of the mirror at full size.

The bench shows the same on sign-off's mutated netlist of the seed-2 draw,
built as for the cases above:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Faults of the second BIST (``+test=mbist +sram_faults=...``)
     - No mutant
     - ``+signoff_mutant=19``
   * - the ``mbist`` run's six, every aggressor above its victim
     - 981024h
     - 981024h
   * - the same with every pair swapped (``hold_2:coupling:300:301:12``,
       ``link_0:coupling:17:411:3``, ``reorder_1:coupling:479:480:40``),
       and ``sack_0:coupling:3:250:7`` and ``ssn_1:coupling:500:2:9``
     - d89024h
     - d89024h

Each of the four runs passes with the expected flags, and in each the first
BIST, with no faults, replies 26,133 cycles after its request.

The proofs stand in proofs/mutants: for each, a patch that turns the RTL
module into the proof's copy, the miter or wrapper where there is one, the
SBY job where SBY proves it, and a patch for the broken variant. The
equivalence checker's jobs are set up by a make include in the tools folder.
``make mutant-proofs`` (scripts/mutant_proofs.sh) builds each copy from the
RTL of the commit, runs every proof and its broken variant, and fails unless
every proof passes and every broken variant fails. On commit 2b6d8da all
sixteen ended as expected, in 5 min 17 s with the machine under load:

=============  ======================  =============  ======================
Proof          Method                  Proof          Broken variant
=============  ======================  =============  ======================
m30            SBY, smtbmc z3          passes, 1 s    fails, 1 s
m94            SBY, smtbmc z3          passes, 23 s   fails, 5 s
m108           SBY, smtbmc z3          passes, 16 s   fails, 19 s
default_m5     SBY, abc pdr            passes, 19 s   fails, 3 s
m19_reduced    SBY, abc pdr            passes, 142 s  fails, 16 s
default_m12    equivalence checker     proved, 14 s   difference, 21 s
m11            equivalence checker     proved, 12 s   difference, 22 s
m19            equivalence checker     proved, 0 s    difference, 1 s
=============  ======================  =============  ======================

The times of the checker's jobs include the synthesis of the copy. These
are proofs on a module or a wrapper each, under the assumptions written in
them and above (the allocation index of mutant 108 is the first free row, as
``rcp_sequencer`` connects it), and m19_reduced is a proof on a reduced size. Sign-off's own equivalence analysis of the
whole block did not decide them.

CRC state reset
~~~~~~~~~~~~~~~

Survivor 5 removes the reset of the CRC state, which the first beat of every
packet loads. The equivalence checker did not decide it, on the whole block
(600 s, twice) or on the ingress and the CRC unit alone (245 s), because the
state differs between the two designs from the reset until that first beat
(Mutant equivalence, in the tools folder).

The SBY proof joins the RTL's ``rcp_front_end_ingress`` to a copy of
``rcp_front_end_crc`` that holds a second state register, loaded as the
mutant loads it and never reset, and a flag that the reset clears and a first
beat taken by the CRC unit sets. The splitter may take any beat that is not a
request, in any cycle, and the request's done and the other inputs of the
ingress are free. The assertions state that a later beat reaches the CRC unit
only while the flag is set, that the two states are equal while it is set,
and that ``check_valid`` comes only with the flag set and then with equal
``check_ok``. ``check_valid`` and ``check_packet`` come from registers that
the mutant leaves alone. abc pdr proves the assertions from the reset in
21 s (``make mutant-proofs`` on commit 7dee30b). With the reset value of the
ingress's ``in_packet`` set to 1, so that the first beat after a reset is
taken as a later beat, it fails at step 5 on the first assertion. smtbmc with
z3 did not finish the induction step on the CRC unit alone in 20 minutes.

The proof covers the block under two conditions of the enclosing design.
``scan_en`` is low, as in every bench run. The verdict reads ``check_ok``
only with ``check_valid``: ``crc_ok`` loads with ``check_valid``, and a
verdict is loaded only when ``oldest_ready``, which needs ``check_now`` while
the oldest packet's ``crc_done`` is low. This follows from the verdict unit's
expressions, and an assertion bound into the verdict unit holds it in every
bench run on the RTL: a load while ``crc_done`` of the oldest entry is low
comes with ``check_valid`` for the oldest packet, which is ``check_now``
(Unit checks). It runs in ``make bench-unit-checks``, not in sign-off's
runs, and not on netlists or mutants.

Verdict register
~~~~~~~~~~~~~~~~

Two mutants of ``u_front.u_verdict.held`` that an earlier draw left, written
by hand, were not tried again here: ``held`` ignored in the front end's empty
flag, which the packet table's own empty flag covers, and ``held`` ignored
where the next verdict is loaded. The second needs the verdict register to
wait while the next verdict is ready. It waits only while the record queue
lacks room or no tag is free, and a tag is missing only for one cycle when
the allocator meets a tag that a parked packet holds, after the tags wrap
(``tag_reuse``). Both stay open.

Running the bench
-----------------

``make bench`` builds the bench once in Verilator under build/bench/obj and then
makes every run of design.json, printing each run's result, time, cycle count
and first error, and then a line ``N passed, N failed``. It fails when a run
fails or when the runs together take longer than the budget in design.json.
A second target in tools/bench.mk makes the same runs in the four-state
simulator. Both take
the file list from design.json (the RTL, the clock-gate model in tb/cells for
local runs, the fault package, the model and the bench) and the SRAM models
from the ``[[macro]]`` entries of signoff/rcp_common.toml, so a file added
there is picked up without an edit. A run
passes as sign-off judges it: its last line of its own is ``BENCH PASS``, with
no ``BENCH FAIL``, error or failed assertion. The logs are kept under
build/bench/logs.

The bench runs the context file at the RTL's own size, eight entries.
``CONTEXT_ENTRIES=N`` (8 to 40) on make's command line builds it under
build/bench_entries_N instead, with a copy of the top whose default size is
N, since the bench may not override the design's parameters. Any of the
targets above takes it, for example ``make bench-known-miss
CONTEXT_ENTRIES=40``.

Results
-------

The table gives the Verilator runs with every case above, including those
for the mutant survivors, from ``make bench`` on commit c4f574e, with
``clk`` at 8.0 ns. The times are wall-clock seconds on a shared machine,
whose load from other work changes them by a factor of two or more. Every
run passed in two passes, which took 44.5 s (load average 6.0 to 5.9) and
40.1 s (load average 5.7 to 4.8), so both were just over the budget of
40 s. The table gives the second pass. The cases ``first_pair_queue`` and
``sack_behind_fills`` (commit 20bc5f9) add 233 cycles to ``review`` and 612
to ``sack``, about 0.1 s, and the exact rise of ``west_tready`` in
``resets`` adds none. The earlier cases for the mutant survivors add 1,725
cycles (27 in ``checks``, 1,278 in ``reorder``, 161 in ``sack`` and 259 in
``config``), about 0.3 s. The bench without any of them had taken 38.5 s at
a load average of 4.4 and 47 to 48 s in later passes, and 13.0 s on an idle
machine at commit ed2a131. The ``config`` run takes almost half of the total,
in the 65,537 frames of ``tag_reuse`` and the BIST of
``sack_before_request``.
Each BIST takes about 26,000 cycles, and the ``mbist`` run has two of them.
Its second BIST flagged 981024h, the six macros with faults.

With the unit checks bound (Unit checks), ``make bench`` on commit 2b6d8da
passed 12 of 12 in 38.8 s at a load average of 5.9 to 6.2, every run with
the cycle count of the table, and the ``mbist`` run in 7.0 s and ``config``
in 16.4 s. That bench was built with ``OPT_FAST=-O1`` and Verilator's
``--output-split 20000 --output-split-cfuncs 1000``, because the stock
build was stopped twice for lack of memory while a sign-off run shared the
machine, so its times compare with the table's only roughly.

With ``first_pair_holds`` out of ``review``, sign-off's bench check
(``signoff run signoff/rcp.toml --only bench --out build/signoff_bench -j
2``) passed 16 of 16 items on commit d9ffc79 in 346 s, every run with
``BENCH PASS``. The runs took 81 s in all beside another bench check and a
layout run. ``review`` took 5,635 cycles and ``sack`` 12,489. In ``sack``,
``sack_behind_many_fills`` had its SACK 27 cycles after the packet's last
beat, against the bound of 208, and ``first_pair_sack_latency`` in
``review`` was 27 cycles. The worst commit of a timed first pair in any run
was L + 8.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Run
     - Result
     - Cycles
     - Seconds
   * - ``workload``
     - pass
     - 3,192
     - 0.8
   * - ``mbist``
     - pass
     - 55,618
     - 7.4
   * - ``resets``
     - pass
     - 7,369
     - 1.6
   * - ``checks``
     - pass
     - 2,629
     - 0.4
   * - ``misses``
     - pass
     - 13,899
     - 1.8
   * - ``backpressure``
     - pass
     - 6,408
     - 1.2
   * - ``reorder``
     - pass
     - 30,724
     - 4.6
   * - ``review``
     - pass
     - 5,649
     - 0.8
   * - ``sack``
     - pass
     - 11,867
     - 1.6
   * - ``config``
     - pass
     - 97,125
     - 17.1
   * - ``random``, seed 1
     - pass
     - 4,460
     - 1.3
   * - ``random``, seed 2
     - pass
     - 4,430
     - 1.1

The figures of those runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
   * - ``input_bits_per_cycle``
     - ``workload``
     - 256.00
   * - ``input_bits_per_cycle_largest``
     - ``review``
     - 256.00
   * - ``input_bits_per_cycle_same_bank``
     - ``review``
     - 256.00
   * - ``input_bits_per_cycle_after_loss``
     - ``reorder``
     - 256.00
   * - ``input_bits_per_cycle_after_fills``
     - ``misses``
     - 256.00
   * - ``input_bits_per_cycle_fills`` (not judged)
     - ``misses``
     - 256.00
   * - ``first_pair_sack_latency``
     - ``review``
     - 29 cycles

The commit latency of each run (Commit latency), from the ``commit rules``
lines of the ``make bench`` pass of Results, with the cases for the mutant
survivors. A margin is the limit less the commit, in cycles. When this check
was added, ``make bench`` took 48.3 s for all runs, and a second pass 47.0 s,
against the budget of 40 s, on a shared machine under load, where the bench
before this check took 44.6 s. The ``misses`` run grew by 767 cycles, about
0.4 s.

.. list-table::
   :header-rows: 1

   * - Run
     - By L + 8
     - Worst margin
     - Behind misses
     - Worst margin
     - Held, not judged
   * - ``workload``
     - 0
     - none
     - 0
     - none
     - 61
   * - ``mbist``
     - 2
     - 2
     - 0
     - none
     - 0
   * - ``resets``
     - 3
     - 0
     - 0
     - none
     - 5
   * - ``checks``
     - 2
     - 3
     - 0
     - none
     - 1
   * - ``misses``
     - 38
     - 3
     - 256 (220 with k = 1, 36 with k of 2 to 4)
     - 0 (1 for k of 2 to 4)
     - 0
   * - ``backpressure``
     - 6
     - 3
     - 0
     - none
     - 12
   * - ``reorder``
     - 11
     - 3
     - 0
     - none
     - 3
   * - ``review``
     - 413
     - 3
     - 0
     - none
     - 33
   * - ``sack``
     - 86
     - 3
     - 0
     - none
     - 9
   * - ``config``
     - 65,523
     - 1
     - 0
     - none
     - 0
   * - ``random``, seed 1
     - 0
     - none
     - 0
     - none
     - 0
   * - ``random``, seed 2
     - 8
     - 0
     - 0
     - none
     - 3

Only the ``misses`` run times hits behind misses. The 220 hits of
``fill_flood`` behind one miss commit at L + 8, the limit. In ``miss_runs``
the hits behind two, three and four misses commit at L + 8, L + 9 and L + 10,
one cycle inside L + 7 + k, so this RTL gives L + 6 + k where the
Specification allows L + 7 + k. The other runs make misses too, but no timed
hit lies behind one. Their held first pairs (61 in ``workload``, where each
follows a 73-chunk packet) have no miss ahead and stay unjudged. The case
``first_pair_queue`` adds 24 held first pairs to ``review`` and
``sack_behind_fills`` one judged first pair to ``sack``.

The check was tried on a copy of the RTL under build/, never committed, in
which a register stage delays the fill answer (``fill_done`` and its fields)
into the verdict unit, so that a filled packet's verdict and the verdicts
queued behind it leave one cycle late. Built with the bench's Verilator
command on a file list that names the copy, and run with
``build/mutant/obj/rcp_tb +test=misses +period_ns=8.0``, it fails the
``misses`` run with 220 errors, the first being::

  packet 584 (assoc 170 messages, assoc 170, last beat at cycle 10140): first
  pair committed at L+9 (descriptor at cycle 10160), over L+8 behind 1 misses

The model's own check passes that copy, since it holds all 241 late
descriptors, so the old bench would not have caught it. The other eleven runs
pass on the copy. The hits behind two to four misses reach L + 7 + k
exactly, which the rule allows, so on this RTL a verdict one cycle late is
seen only behind a single miss. On the real RTL every run passes.

The search for older records (Commit latency) leaves every first pair of
the twelve runs as it was: the ``misses`` run still judges 256 behind
misses, and no run has one that queued behind older records. On the bench
of commit 7e137ee, sign-off's bench check passes 16 of 16 items (``signoff
run signoff/rcp.toml --only bench``, 73 s of runs beside other work), and
``make bench-unit-checks`` passes 12 of 12 runs with the unit checks bound
in each. It was tried
on a copy of the bench under build/, never committed, with a filled
packet's verdict bounded at four cycles after its fill starts in place of
six. The ``misses`` run then fails with 10 first pairs late behind misses,
at most one cycle over, all 10 of them held by the model and none taken as
queued, the first being::

  packet 900 (assoc 200 messages, assoc 200, last beat at cycle 12072): first
  pair committed at L+9 (descriptor at cycle 12092), over L+8 behind 1 misses

The cases added to six runs for the delivery, SACK, tag, input-rate and
BIST-reset rules fail on the RTL of commit 22ef86c, and so do
``first_pair_holds`` and ``sack_behind_many_fills``, which were then part of
``review`` and ``sack``. ``make bench`` on that RTL passed the other six runs, with
``workload`` still at 3,192 cycles, and took 50.6 s in all at a load
average of about 14, against 44.6 s for the bench before the cases. The
first message of each case:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Case
     - Run
     - First error on 22ef86c
   * - ``reset_during_bist``
     - ``mbist``
     - the model of link_0 reports ``port A operates within a cycle of a
       change of its BIST enable`` at 443,540 ns, at the reset 50 cycles
       into the BIST, which ends the run
   * - ``init_with_data``
     - ``checks``
     - ``packet 72 byte 4: east byte 00, expected c0``, the frame of the
       tag-0 packet, then ``init_with_data: tag_fail rose by 0, not 1``
   * - ``control_rate``
     - ``backpressure``
     - ``west_tready dropped for 776 cycles in 420 beats of packets with a
       control chunk``, at 89.90 bits per cycle
   * - ``all_rows``
     - ``reorder``
     - ``63 of 64 packets kept their parked chunk``, and ``63 of 64
       messages opened above the point on streams of their own``
   * - ``open_slot_overwrite``
     - ``reorder``
     - TSN 105 ``not delivered after traffic stopped``, stream 0 delivered
       only 104, and neither tag done
   * - ``two_unordered_messages``
     - ``reorder``
     - A: TSN 112 not delivered (116, 110, 111 only); B: TSN 118 not
       delivered before the reply (116, 117 only)
   * - ``point_without_room``
     - ``reorder``
     - the chunks of association 13 not delivered within 4,000 cycles, no
       reply to the invalidate, and the run's watchdog
   * - ``first_pair_holds``
     - ``review``
     - the tracker's assertion at rcp_tracker.sv line 370, at 58,324 ns
   * - ``sack_behind_many_fills``
     - ``sack``
     - ``SACK for assoc 150 left 210 cycles after the packet's last beat, 2
       past its deadline``
   * - ``sack_back_to_back``
     - ``sack``
     - ``no SACK for assoc 1 in the 210 cycles after cycle 11322, while its
       packets passed back to back``

Known misses
------------

A known miss is a case that fails on the RTL and is kept out of design.json,
so that sign-off does not run it. ``make bench-known-miss`` runs each one
alone and fails while any of them fails. No case is a known miss on this
RTL, and the target reports none.

Cases after a reset
-------------------

``point_after_first_pair`` runs at the end of ``reorder``, after a core
reset, and alone with ``+test=point_after_first_pair`` (Interface, Delivery
order and Reorder resources). Association 30 parks 63 one-chunk packets
behind its lost TSN 5001, so that 63 of the 64 packet rows are in use.
Association 9 (point 100, streams 300 to 307) then sends P1 with 101 to 104
and 106 to 109, and P2 (105) and P3 (110) in the next cycles. First-pair
priority commits 105 ahead of P1's 106 and 107, which then stand at the
cumulative point behind a lower TSN that the sequencer has not yet decided,
so the room count may refuse them, and it may refuse 108 to 110 above the
point. The case does not ask which chunks are taken. After TSN 5001 has
released association 30, the bench probes association 9 and sends again, in
one packet, every TSN that no SACK has acknowledged, as the peer does after
its retransmission timer or a fast retransmit (RFC 9260, sections 6.3.3 and
7.2.4). It repeats this up to four times, until the SACKs acknowledge all ten
TSNs. Every TSN must then be delivered exactly once, stream 0 must deliver
104, 105, 106 and 107 in that order, and ``chunk_refused`` must equal the
number of chunks that the ports show refused. The model judges the SSN and
fragment order of the other streams and reports a chunk that is acknowledged
and then discarded (Reference model). On this RTL 106 is committed and
delivered right after 105, 107 to 110 are refused (cumulative TSN ack 106,
``chunk_refused`` 4), and one retransmission of 107 to 110 is taken and
delivered. The case adds 3,179 cycles to ``reorder``, the final checks and
core reset before it included.

``sack_split_packet`` runs at the end of ``sack``, after a core reset, and
alone with ``+test=sack_split_packet`` (Interface, South link). Association
3 (point 1,000, 16 streams) takes a duplicate of TSN 1000 and then a 50-chunk
packet that leaves 1001 out and carries copies of 1000, 999 and 998 at
indexes 15, 30 and 45 among 1002 to 1048 on streams 1 to 15. A SACK built
while the second packet's records commit may show that packet in part, but
its later duplicates and gap make no further SACK due, so the two packets
must give at most two SACKs. TSN 1001 then follows, and the last SACK must have
cumulative TSN ack 1048 and no gap block. The case adds 1,565 cycles to
``sack``.

``sack_snapshot_commit`` runs at the end of ``review``, after a reset, and
alone with ``+test=sack_snapshot_commit``: association 7 takes TSN 102 and
then 101, 1 to 24 cycles later, so that the SACK snapshot meets the commit
of 101; each pair must give exactly one SACK with cumulative TSN ack 102,
after at most one that shows the gap.

``first_pair_holds`` runs in ``review`` (alone with
``+test=first_pair_holds``). With the delayed-ACK time at 16 cycles, fifteen
cold associations (110 to 124) and then 100 to 105 send a packet each. In
each of three rounds association 100 then sends a maximum packet of 73
minimum chunks, 102 to 105 send one chunk each, and 101 sends 40 one-beat
packets back to back with a packet of the next cold association after every
seventh. The cold packets are one beat long, so their lookup misses at their
last beat, before the fill has written the context file, and the Interface
specification (Rates and latency) gives their first pairs no limit. The bench times none of them. The hits behind them are
held to L + 8, or to three cycles after the verdict bound of the packet
before (Commit latency).

On the RTL of commit d838d52 the case failed on the tracker's own
assertion that a passed packet's first record is taken within four cycles
of its verdict: the leftover records of the 1,472-byte packet drained in
lane 0 beside the first pairs of other packets, and the context fills of
the cold packets stopped both lanes, so a first pair waited longer. Alone
on commit d9ffc79 the case stopped at that assertion at 13,132 ns. The
commit lanes now take lane 0 whenever a record waits there, and a fill or
borrow holds only lane 1 of another slot (Specification, Units and
pipeline). ``make bench`` on commit 93e45b1, with the case in ``review``,
passed 12 of 12 in 39.2 s of runs.

The bench itself judged 99 first pairs behind misses late in this case, the
worst at L + 61, until a held first pair that queued behind older records
was left unjudged (Commit latency). In the first round the maximum packet's
last beat is at cycle 1,611 and its one descriptor, for all 73 chunks,
leaves at cycle 1,683. The descriptors of the next 49 packets then leave one
a cycle. Packet 57, a hit of association 101 with its last beat at cycle
1,624 behind the cold packet of association 110, has its descriptor at cycle
1,696. The bench took that as a commit at L + 61 against L + 8 (k = 1),
although a new packet's first pair takes the lanes ahead of older packets'
remaining records (Specification, Units and pipeline), so the descriptor
only shows that the queue drained. The figures
of the case with assertions off (``+verilator+noassert``), 2,953 cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``commit rules`` line
     - Bench of commit 34c6676
     - Bench of commit 7e137ee
   * - behind misses
     - 99 judged, k up to 4, 99 late, worst margin -56
     - none judged
   * - held, not judged
     - 25
     - 124, 99 of them behind misses and queued behind older records
   * - last line
     - ``BENCH FAIL``
     - ``BENCH PASS``

Limits
------

- Tags wrap only after 65,536 frames, which only the ``tag_reuse`` case
  reaches.
- The point at which the block starts refusing chunks is not predicted. The
  ``reorder`` run checks the outcome: at most 64 streams hold parked chunks or
  an open message above the point, and every acknowledged chunk is delivered
  once and in order.
- The 200-cycle SACK delay is checked only in the directed cases where its
  conditions hold. When several associations have a SACK due at once, the
  bench asks only that the SACKs leave before the outputs have rested for 300
  cycles.
- Some faults change nothing at the ports, so no run can catch them: the
  reset value of the CRC state, which the first beat of every packet loads,
  BIST waits that only widen the idle cycles around a change of
  ``BIST_EN``, bit 0 of the control extractor's last byte and the snapshot
  slot outside the cycle that reads it (Mutant survivors).
- Commit is timed only for packets of one or two chunks that were
  deliverable on arrival, with every output ready, and the 11-cycle delay
  from commit to descriptor is a figure of this RTL (Commit latency). The
  ``workload`` and seed 1 ``random`` runs time none. A first pair whose
  descriptor waits behind older descriptors with no miss ahead, or behind
  older records with a miss ahead, is not judged, since the wait hides its
  commit. A late commit there is seen only by the tracker's own assertion,
  as in ``first_pair_holds``.
- The verdict bound behind misses assumes that fills follow each other
  every two cycles. A SACK snapshot that delays a fill is not modelled, and
  a lookup that the bench cannot show to be a hit is taken as a miss, which
  widens the limit. On this RTL one cycle of delay behind two or more misses
  stays inside L + 7 + k and is not seen.
- A request that meets a SACK is judged only where the south link has been
  ready (SACK timing), and a lone packet's delayed-ACK time is taken to run
  from its first delivery. A request that comes less than the delayed-ACK time
  after that delivery may pass without its SACK.
- The unit checks hold the conditions of the mutant proofs only in their
  own bench on the RTL (``make bench-unit-checks``), not in sign-off's
  runs, on the gate-level netlists or on mutated designs (Unit checks).
- Scan and ``test_mode`` are not exercised here. ``make scan-flush`` shifts
  through the chains of the final netlist (Integration notes, Test).
- Most runs clock ``tx_clk`` in phase with ``clk``; the asynchronous
  relation is exercised only in the ``workload``, ``resets`` and ``random``
  runs.
- The two simulators draw different random numbers from one seed, so a
  ``random`` run takes a different path in each.
- Verilator 5.046 miscompiles a comparison with ``null`` inside ``&&`` or
  ``||``, so the bench keeps every such test in a statement of its own.
