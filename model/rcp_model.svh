class rcp_model;
  longint cycle;
  int errors;
  int error_limit = 20;
  bit trace;

  // the window has been still this long when a SACK is judged as exact
  int quiet_cycles = 300;

  // The block may discard an acknowledged chunk at the point when a peer skips an SSN. Cases
  // that send only legal traffic clear this, and every such discard is then an error.
  bit point_discards_allowed = 1;

  // registers
  bit [31:0] a_rwnd = A_RWND_RESET;
  bit [31:0] a_rwnd_before = A_RWND_RESET;
  longint a_rwnd_cycle = -1000000;
  bit [31:0] delayed_ack = DELAYED_ACK_RESET;

  // associations
  rcp_epoch current[ASSOCIATIONS];
  rcp_epoch previous[ASSOCIATIONS];
  rcp_epoch active[$];
  int epochs;

  // traffic in flight
  int packet_seq;
  longint arrival;
  rcp_packet_record frames[$];
  rcp_packet_record live[int];
  rcp_packet_record open_packets[$];
  rcp_control controls[$];
  rcp_request requests[$];
  rcp_request replied[$];
  rcp_record records[$];
  bit [31:0] count[COUNTERS];
  bit [31:0] read_value[COUNTERS];
  bit bist_running;
  longint last_west_cycle = -1000000;
  longint last_south_stall = -1000000;
  rcp_late_check late[$];
  longint sack_starts[$];
  longint control_starts[$];
  int descriptors_since_reset;

  // frames being received
  rcp_packet_record east_packet;
  int east_beat_index;
  bit east_stray;
  bytes_t south_bytes;
  bit south_busy;
  bit [8:0] south_assoc;
  longint south_start;
  bit have_tag;
  bit [15:0] last_tag;

  // descriptor words held until the frame of their tag starts
  bit [63:0] early[$];
  longint early_cycles[$];
  longint word_cycle;

  // look-ahead of the single-descriptor rule
  rcp_record scratch[bit [31:0]];

  // statistics
  int stat_packets;
  int stat_passed;
  int stat_frames;
  int stat_descriptors;
  int stat_deliveries;
  int stat_sacks;
  int stat_sack_exact;
  int stat_controls;
  int stat_replies;
  int stat_refused;
  int stat_opened;
  int stat_resets;
  int stat_single;
  int point_discards;
  rcp_sack sack_log[$];
  rcp_record delivered_log[$];

  // commit latency of first pairs on a context-file hit
  bit [8:0] recent[$];
  longint recent_since[$];
  longint last_unready = -1000000;
  int commit_measured;
  int commit_worst = -1;
  int commit_over;
  int commit_held;
  longint previous_word_cycle = -1;
  bit previous_word_held;
  bit [23:0] bist_expected;
  bit [31:0] bist_value;

  function new();
    bytes_t zeros;
    for (int i = 0; i < 32; i++)
      zeros.push_back(8'h00);
    if (crc32c(zeros, -1) != 32'h8A9136AA)
      error($sformatf("model: CRC32c of 32 zero bytes is %08h, not 8A9136AA", crc32c(zeros, -1)));
  endfunction

  // a kind of error that repeats is printed three times and then only counted
  int kinds[string];
  int shown;

  function void error(string text, string kind = "");
    errors++;
    if (kind != "") begin
      if (!kinds.exists(kind))
        kinds[kind] = 0;
      kinds[kind]++;
      if (kinds[kind] > 3)
        return;
    end
    shown++;
    if (shown <= error_limit)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // core reset

  function void core_reset();
    check_late();
    stat_resets++;
    frames.delete();
    live.delete();
    open_packets.delete();
    controls.delete();
    requests.delete();
    replied.delete();
    records.delete();
    active.delete();
    foreach (current[a]) begin
      current[a] = null;
      previous[a] = null;
    end
    foreach (count[i]) begin
      count[i] = 0;
      read_value[i] = 0;
    end
    a_rwnd = A_RWND_RESET;
    a_rwnd_before = A_RWND_RESET;
    delayed_ack = DELAYED_ACK_RESET;
    bist_running = 0;
    east_packet = null;
    east_stray = 0;
    early.delete();
    early_cycles.delete();
    south_bytes.delete();
    south_busy = 0;
    have_tag = 0;
    sack_starts.delete();
    control_starts.delete();
    descriptors_since_reset = 0;
    point_discards = 0;
    sack_log.delete();
    delivered_log.delete();
    recent.delete();
    recent_since.delete();
  endfunction

  // queries for the tests

  function bit valid(bit [8:0] assoc);
    if (current[assoc] == null)
      return 0;
    return current[assoc].valid;
  endfunction

  function bit [31:0] point(bit [8:0] assoc);
    return current[assoc] == null ? 32'h0 : current[assoc].cumulative;
  endfunction

  function bit missing(bit [8:0] assoc, bit [31:0] tsn);
    rcp_epoch e = current[assoc];
    if (e == null)
      return 0;
    return int'(tsn - e.cumulative) > 0 && !e.received.exists(tsn);
  endfunction

  function rcp_record find(bit [8:0] assoc, bit [31:0] tsn);
    if (current[assoc] == null)
      return null;
    return current[assoc].at(tsn);
  endfunction

  function bit open_tsn(bit [8:0] assoc, bit [31:0] tsn);
    rcp_record r = find(assoc, tsn);
    if (r == null)
      return 0;
    return r.outcome == CHUNK_OPEN;
  endfunction

  function bit delivered_tsn(bit [8:0] assoc, bit [31:0] tsn);
    rcp_record r = find(assoc, tsn);
    if (r == null)
      return 0;
    return r.delivered;
  endfunction

  function int open_chunks(bit [8:0] assoc);
    return current[assoc] == null ? 0 : current[assoc].open_chunks;
  endfunction

  function int sacks_for(bit [8:0] assoc, longint from_cycle);
    int n = 0;
    foreach (sack_log[i])
      if (sack_log[i].assoc == assoc && sack_log[i].cycle >= from_cycle)
        n++;
    return n;
  endfunction

  function rcp_sack last_sack(bit [8:0] assoc);
    for (int i = sack_log.size() - 1; i >= 0; i--)
      if (sack_log[i].assoc == assoc)
        return sack_log[i];
    return null;
  endfunction

  // the cycle of the last descriptor that delivered a chunk of the packet, -1 while one is not delivered
  function longint delivered_by(rcp_packet packet);
    longint latest = -1;
    foreach (records[i])
      if (records[i].packet.packet == packet) begin
        if (!records[i].delivered)
          return -1;
        if (records[i].delivered_cycle > latest)
          latest = records[i].delivered_cycle;
      end
    return latest;
  endfunction

  function bit finished_packet(rcp_packet packet);
    foreach (records[i])
      if (records[i].packet.packet == packet)
        return records[i].packet.done;
    return 0;
  endfunction

  function int discarded_in(rcp_packet packet);
    int n = 0;
    foreach (records[i])
      if (records[i].packet.packet == packet && records[i].point_discarded)
        n++;
    return n;
  endfunction

  function rcp_sack first_sack(bit [8:0] assoc, longint from_cycle);
    foreach (sack_log[i])
      if (sack_log[i].assoc == assoc && sack_log[i].cycle >= from_cycle)
        return sack_log[i];
    return null;
  endfunction

  // west packets

  function void accept(rcp_packet packet, longint at);
    if (trace)
      $display("trace %0d: accept %s (%0d bytes, assoc %0d)", at, packet.label, packet.bytes.size(), packet.assoc);
    if (bist_running)
      error($sformatf("packet %s taken in while the BIST runs", packet.label));
    foreach (requests[i])
      if (requests[i].descriptors_at_next < 0)
        requests[i].descriptors_at_next = descriptors_since_reset;
    if (packet.configuration)
      configure(packet, at);
    else
      receive(packet, at);
  endfunction

  function verdict_e judge(ref bytes_t bytes, input rcp_epoch e);
    int size = bytes.size();
    int offset = 12;
    bit [31:0] vtag;
    byte unsigned first_type;
    byte unsigned first_flags;
    if (size > MAX_PACKET_BYTES)
      return VERDICT_TOO_LONG;
    if (size < 16)
      return VERDICT_MALFORMED;
    while (offset < size) begin
      int length;
      if (offset + 4 > size)
        return VERDICT_MALFORMED;
      length = get16(bytes, offset + 2);
      if (length < 4 || offset + length > size)
        return VERDICT_MALFORMED;
      if (bytes[offset] == TYPE_DATA && length < 17)
        return VERDICT_MALFORMED;
      offset += (length + 3) & ~3;
    end
    if (crc32c(bytes, 8) != checksum_field(bytes))
      return VERDICT_CRC;
    if (e == null)
      return VERDICT_ASSOCIATION;
    if (!e.valid)
      return VERDICT_ASSOCIATION;
    vtag = get32(bytes, 4);
    first_type = bytes[12];
    first_flags = bytes[13];
    if (first_type == TYPE_INIT)
      return vtag == 0 && 12 + ((get16(bytes, 14) + 3) & ~3) >= size ? VERDICT_PASS : VERDICT_TAG;
    if ((first_type == TYPE_ABORT || first_type == TYPE_SHUTDOWN_COMPLETE) && first_flags[0])
      return vtag == e.peer_tag ? VERDICT_PASS : VERDICT_TAG;
    return vtag == e.local_tag ? VERDICT_PASS : VERDICT_TAG;
  endfunction

  // An association counts as in the context file while it is among the CONTEXT_FILE_LEAST
  // associations most recently looked up since it was set, the smallest context file that the
  // block may have, and once FILL_ALLOWANCE cycles have passed since the lookup that missed.
  function void look_up(rcp_packet_record p);
    bit [8:0] assoc = p.packet.assoc;
    longint since = p.packet.first_cycle;
    foreach (recent[i])
      if (recent[i] == assoc) begin
        since = recent_since[i];
        p.hit = p.packet.first_cycle - since >= FILL_ALLOWANCE;
        recent.delete(i);
        recent_since.delete(i);
        break;
      end
    recent.push_front(assoc);
    recent_since.push_front(since);
    while (recent.size() > CONTEXT_FILE_LEAST) begin
      void'(recent.pop_back());
      void'(recent_since.pop_back());
    end
  endfunction

  function void receive(rcp_packet packet, longint at);
    rcp_packet_record p = new();
    rcp_epoch e = current[packet.assoc];
    p.seq = ++packet_seq;
    p.packet = packet;
    p.cycle = at;
    stat_packets++;
    count[CNT_RECEIVED]++;
    p.verdict = judge(packet.bytes, e);
    if (e != null)
      if (e.valid)
        look_up(p);
    case (p.verdict)
      VERDICT_TOO_LONG: count[CNT_TOO_LONG]++;
      VERDICT_MALFORMED: count[CNT_MALFORMED]++;
      VERDICT_CRC: count[CNT_CRC_FAIL]++;
      VERDICT_ASSOCIATION: count[CNT_INVALID_ASSOCIATION]++;
      VERDICT_TAG: count[CNT_TAG_FAIL]++;
      default: ;
    endcase
    if (p.verdict != VERDICT_PASS)
      return;
    stat_passed++;
    count[CNT_PASSED]++;
    p.epoch = e;
    walk(p);
  endfunction

  function void walk(rcp_packet_record p);
    int size = p.packet.bytes.size();
    int offset = 12;
    bit duplicate = 0;
    rcp_epoch e = p.epoch;
    bit gap_before = e.certain_gap();
    bit open_before = e.anything_above() && !gap_before;
    while (offset < size) begin
      int length = get16(p.packet.bytes, offset + 2);
      if (p.packet.bytes[offset] == TYPE_DATA) begin
        rcp_record r = data_chunk(p, offset);
        duplicate |= (r.outcome == CHUNK_DUPLICATE);
      end else begin
        rcp_control c = new();
        for (int i = 0; i < length; i++)
          c.bytes.push_back(p.packet.bytes[offset + i]);
        c.assoc = p.packet.assoc;
        c.seq = p.seq;
        controls.push_back(c);
      end
      offset += (length + 3) & ~3;
    end
    foreach (p.data[i])
      if (p.data[i].outcome == CHUNK_NEW || p.data[i].outcome == CHUNK_OPEN)
        last_west_cycle = p.cycle;
    if (p.data.size() > 0) begin
      rcp_due due = new();
      bit gap_now = e.certain_gap();
      due.packet = p;
      due.cycle = p.cycle;
      due.duplicate = duplicate;
      due.gap = gap_now;
      due.gap_closed = gap_before && !e.anything_above();
      due.uncertain = open_before || (e.anything_above() && !gap_now);
      time_or_not(p);
      e.data_packets++;
      e.due.push_back(due);
      frames.push_back(p);
      open_packets.push_back(p);
    end
  endfunction

  function void time_or_not(rcp_packet_record p);
    p.timed = p.hit && p.data.size() <= 2 && p.packet.first_cycle - last_unready > READY_HISTORY;
    foreach (p.data[i])
      p.timed &= p.data[i].prompt;
  endfunction

  function rcp_record data_chunk(rcp_packet_record p, int offset);
    rcp_record r = new();
    rcp_epoch e = p.epoch;
    int distance;
    r.packet = p;
    r.epoch = e;
    r.index = p.data.size();
    r.tsn = get32(p.packet.bytes, offset + 4);
    r.stream = get16(p.packet.bytes, offset + 8);
    r.ssn = get16(p.packet.bytes, offset + 10);
    r.unordered = p.packet.bytes[offset + 1][2];
    r.first = p.packet.bytes[offset + 1][1];
    r.last = p.packet.bytes[offset + 1][0];
    r.arrival = ++arrival;
    r.global_stream = e.base + r.stream;
    p.data.push_back(r);
    records.push_back(r);
    distance = int'(r.tsn - e.cumulative);
    if (trace)
      $display("trace %0d:   %s, distance %0d", p.cycle, r.name(), distance);
    if (distance <= 0) begin
      r.outcome = CHUNK_DUPLICATE;
      count[CNT_CHUNK_DUPLICATE]++;
      pair_copies(e.at(r.tsn), r);
    end else if (distance > WINDOW) begin
      if (int'(r.tsn - e.high_point()) <= WINDOW)
        error($sformatf("bench: %s may be new or beyond, depending on chunks whose refusal is not yet known", r.name()));
      r.outcome = CHUNK_BEYOND;
      count[CNT_CHUNK_BEYOND]++;
    end else if (e.received.exists(r.tsn)) begin
      if (e.received[r.tsn].outcome == CHUNK_OPEN)
        error($sformatf("bench: %s was sent again before the fate of its first copy was known", r.name()));
      r.outcome = CHUNK_DUPLICATE;
      count[CNT_CHUNK_DUPLICATE]++;
      pair_copies(e.received[r.tsn], r);
    end else begin
      r.invalid_stream = r.stream >= e.count;
      e.received[r.tsn] = r;
      if (distance == 1) begin
        r.outcome = CHUNK_NEW;
        count[CNT_CHUNK_NEW]++;
        if (r.invalid_stream)
          count[CNT_INVALID_STREAM]++;
        e.advance();
      end else begin
        r.outcome = CHUNK_OPEN;
        e.open_chunks++;
        e.above[r.tsn] = r;
        stat_opened++;
      end
      if (!r.invalid_stream) begin
        rcp_stream s = e.stream(r.global_stream);
        s.waiting.push_back(r);
        r.prompt = s.prompt(r.unordered, r.first, r.last, r.ssn) && r.outcome == CHUNK_NEW;
      end
    end
    return r;
  endfunction

  // a later packet's first pair commits ahead of an earlier packet's other chunks, so either
  // copy of a TSN may be the new one, and the descriptors show which
  function void pair_copies(rcp_record earlier, rcp_record later);
    if (earlier == null)
      return;
    if (earlier.twin != null)
      return;
    if (earlier.outcome != CHUNK_NEW || earlier.delivered || earlier.invalid_stream)
      return;
    if (earlier.packet == later.packet || earlier.index < 2 || later.index >= 2)
      return;
    earlier.twin = later;
    later.twin = earlier;
  endfunction

  function void swap_copies(rcp_record taken, rcp_record dropped);
    rcp_stream s = taken.epoch.stream(taken.global_stream);
    taken.outcome = CHUNK_NEW;
    dropped.outcome = CHUNK_DUPLICATE;
    taken.epoch.received[taken.tsn] = taken;
    if (taken.epoch.above.exists(taken.tsn))
      taken.epoch.above[taken.tsn] = taken;
    foreach (s.waiting[i])
      if (s.waiting[i] == dropped)
        s.waiting[i] = taken;
    taken.twin = null;
    dropped.twin = null;
  endfunction

  // fates learnt from the ports

  function void resolve_new(rcp_record r);
    if (r.outcome != CHUNK_OPEN)
      return;
    if (trace)
      $display("trace %0d: taken %s", cycle, r.name());
    r.outcome = CHUNK_NEW;
    r.epoch.open_chunks--;
    count[CNT_CHUNK_NEW]++;
    if (r.invalid_stream)
      count[CNT_INVALID_STREAM]++;
    r.epoch.advance();
  endfunction

  function void resolve_refused(rcp_record r, string why = "");
    if (r.outcome != CHUNK_OPEN)
      return;
    r.refused_why = $sformatf("judged refused at cycle %0d because %s", cycle, why);
    if (trace)
      $display("trace %0d: refused %s", cycle, r.name());
    if (r.delivered) begin
      error($sformatf("%s was delivered, but the ports show it refused", r.name()));
      return;
    end
    r.outcome = CHUNK_REFUSED;
    r.epoch.open_chunks--;
    count[CNT_CHUNK_REFUSED]++;
    stat_refused++;
    if (r.epoch.received.exists(r.tsn) && r.epoch.received[r.tsn] == r) begin
      r.epoch.received.delete(r.tsn);
      r.epoch.above.delete(r.tsn);
    end
    if (!r.invalid_stream)
      r.epoch.stream(r.global_stream).forget(r);
  endfunction

  // delivery rules

  function bit predecessor_delivered(rcp_record r);
    bit [31:0] tsn = r.tsn - 1;
    rcp_record earlier;
    if (scratch.exists(tsn))
      earlier = scratch[tsn];
    else
      earlier = r.epoch.at(tsn);
    if (earlier == null)
      return 0;
    if (!earlier.delivered && !scratch.exists(tsn))
      return 0;
    return earlier.global_stream == r.global_stream && earlier.unordered == r.unordered && !earlier.last;
  endfunction

  function bit deliverable(rcp_record r, rcp_stream s);
    if (!r.unordered) begin
      if (r.first)
        return !s.ordered_open && r.ssn == s.expected_ssn;
      return s.ordered_open && s.ordered_next_tsn == r.tsn && r.ssn == s.expected_ssn;
    end
    if (r.first)
      return 1;
    return predecessor_delivered(r);
  endfunction

  function void apply(rcp_record r, rcp_stream s);
    if (r.unordered)
      return;
    if (r.last) begin
      s.expected_ssn = s.expected_ssn + 1;
      s.ordered_open = 0;
    end else begin
      s.ordered_open = 1;
      s.ordered_next_tsn = r.tsn + 1;
    end
  endfunction

  function string expectation(rcp_stream s);
    if (s.ordered_open)
      return $sformatf("SSN %0d continued by TSN %0d", s.expected_ssn, s.ordered_next_tsn);
    return $sformatf("SSN %0d", s.expected_ssn);
  endfunction

  // descriptors and replies

  // A descriptor may leave before its frame. It waits until a frame with its tag starts, and
  // every word behind it waits too, so that the checks still see the link's order.
  function void descriptor_word(bit [63:0] word);
    if (trace)
      $display("trace %0d: descriptor %016h tag %0d first %0d count %0d done %0d", cycle, word, word[61:46],
               word[45:39], word[38:32], word[31]);
    if (word[63:62] == 2'd0) begin
      stat_descriptors++;
      descriptors_since_reset++;
    end
    early.push_back(word);
    early_cycles.push_back(cycle);
    release_words();
  endfunction

  function void release_words();
    while (early.size() > 0) begin
      bit [63:0] word = early[0];
      if (word[63:62] == 2'd0 && !live.exists(word[61:46]) && frames.size() > 0)
        return;
      void'(early.pop_front());
      word_cycle = early_cycles.pop_front();
      if (word[63:62] == 2'd0 && !live.exists(word[61:46]))
        error($sformatf("descriptor %016h of cycle %0d names tag %0d, which is not live, and every frame has started",
                        word, word_cycle, word[61:46]));
      else
        case (word[63:62])
          2'd0: descriptor(word);
          2'd2: reply(word);
          default: error($sformatf("descriptor %016h has kind %0d", word, word[63:62]));
        endcase
    end
  endfunction

  function void descriptor(bit [63:0] word);
    bit [15:0] tag = word[61:46];
    int first = word[45:39];
    int size = word[38:32];
    bit done = word[31];
    bit [8:0] assoc = word[30:22];
    rcp_packet_record p;
    if (word[21:0] != 0)
      error($sformatf("descriptor %016h has non-zero bits [21:0]", word));
    p = live[tag];
    if (assoc != p.packet.assoc)
      error($sformatf("descriptor for tag %0d names assoc %0d, its packet was for %0d", tag, assoc, p.packet.assoc));
    if (p.descriptors == 0)
      single_descriptor(p, first, size, done);
    p.descriptors++;
    if (size == 0 && !done)
      error($sformatf("descriptor for tag %0d has count 0 without tag done", tag));
    if (size > 0) begin
      if (p.epoch.finished)
        error($sformatf("descriptor for tag %0d delivers chunks after assoc %0d was invalidated", tag, assoc));
      else if (first + size > p.data.size())
        error($sformatf("descriptor for tag %0d delivers chunks %0d to %0d of a packet with %0d DATA chunks",
                        tag, first, first + size - 1, p.data.size()));
      else
        for (int i = first; i < first + size; i++)
          deliver(p.data[i]);
    end
    if (done)
      tag_done(p);
    previous_word_cycle = word_cycle;
    previous_word_held = !p.timed || p.held;
  endfunction

  function bit older_waiting(rcp_stream s, rcp_record r);
    foreach (s.waiting[i])
      if (s.waiting[i].arrival < r.arrival)
        return 1;
    return 0;
  endfunction

  function void single_descriptor(rcp_packet_record p, int first, int size, bit done);
    rcp_stream copies[int];
    bit expected = !p.epoch.ending && !p.epoch.finished;
    scratch.delete();
    foreach (p.data[i]) begin
      rcp_record r = p.data[i];
      if (!expected)
        break;
      if (r.twin != null) begin
        expected = 0;
        break;
      end
      if (r.outcome != CHUNK_NEW || r.invalid_stream || r.delivered) begin
        expected = 0;
        break;
      end
      if (!copies.exists(r.global_stream)) begin
        rcp_stream s = r.epoch.stream(r.global_stream);
        // a newer chunk of the stream already out means this packet's chunks were held back,
        // and an older parked chunk may be released between this packet's chunks
        if (s.last_arrival > r.arrival || older_waiting(s, r)) begin
          expected = 0;
          break;
        end
        copies[r.global_stream] = s.copy();
      end
      if (!deliverable(r, copies[r.global_stream])) begin
        expected = 0;
        break;
      end
      apply(r, copies[r.global_stream]);
      scratch[r.tsn] = r;
    end
    scratch.delete();
    if (!expected)
      return;
    stat_single++;
    if (first != 0 || size != p.data.size() || !done)
      error($sformatf("packet %0d (tag %0d): every chunk was deliverable on arrival, so one descriptor of chunks 0 to %0d with tag done was expected, not chunks %0d to %0d, done %0d",
                      p.seq, p.tag, p.data.size() - 1, first, first + size - 1, done), "packets split over several descriptors");
  endfunction

  function void deliver(rcp_record r);
    rcp_stream s;
    stat_deliveries++;
    if (r.delivered) begin
      error($sformatf("%s delivered twice", r.name()));
      return;
    end
    if (r.discarded) begin
      error($sformatf("%s delivered after its association was invalidated", r.name()));
      return;
    end
    if (r.invalid_stream) begin
      error($sformatf("%s delivered, but its stream is not below the stream count %0d", r.name(), r.epoch.count));
      return;
    end
    if (r.twin != null)
      if (r.outcome == CHUNK_DUPLICATE && r.twin.outcome == CHUNK_NEW && !r.twin.delivered)
        swap_copies(r, r.twin);
    if (r.outcome == CHUNK_REFUSED) begin
      error($sformatf("%s delivered, but it was %s", r.name(), r.refused_why));
      return;
    end
    if (r.outcome != CHUNK_NEW && r.outcome != CHUNK_OPEN) begin
      error($sformatf("%s delivered, but it was %s", r.name(), r.outcome.name()));
      return;
    end
    s = r.epoch.stream(r.global_stream);
    if (!deliverable(r, s))
      error($sformatf("%s delivered out of order: global stream %0d expects %s", r.name(), r.global_stream, expectation(s)),
            "chunks delivered out of order");
    if (r.unordered && r.first) begin
      if (r.arrival < s.last_unordered_arrival)
        error($sformatf("%s delivered after an unordered chunk of the same stream that arrived later", r.name()));
      s.last_unordered_arrival = r.arrival;
    end
    apply(r, s);
    if (r.packet.timed && r.packet.first_seen < 0)
      time_first_pair(r.packet);
    delivered_log.push_back(r);
    r.delivered_cycle = word_cycle;
    if (r.arrival > s.last_arrival)
      s.last_arrival = r.arrival;
    r.delivered = 1;
    s.forget(r);
    resolve_new(r);
  endfunction

  // Commit is not seen at the ports. The descriptor of a packet of one or two chunks that were
  // deliverable on arrival leaves DESCRIPTOR_DELAY cycles after their commit while nothing
  // queues ahead of it, so the commit is taken as that many cycles before the descriptor.
  // Records reach the stream sequencer in packet order and parked chunks leave one descriptor
  // at a time, so a late descriptor that comes within HOLD_GAP cycles of one of a packet that
  // is not timed, or of one that was itself held, is taken as held and not judged.
  function void time_first_pair(rcp_packet_record p);
    int latency = int'(word_cycle - p.cycle) - DESCRIPTOR_DELAY;
    p.first_seen = word_cycle;
    if (p.packet.first_cycle - last_unready <= READY_HISTORY) begin
      p.held = 1;
      return;
    end
    if (latency > COMMIT_LIMIT && word_cycle - previous_word_cycle <= HOLD_GAP && previous_word_held) begin
      p.held = 1;
      commit_held++;
      return;
    end
    commit_measured++;
    if (latency > commit_worst)
      commit_worst = latency;
    if (latency > COMMIT_LIMIT) begin
      commit_over++;
      error($sformatf("packet %0d (%s, assoc %0d, last beat at cycle %0d): first pair committed at L+%0d (descriptor at cycle %0d), over L+%0d on a context-file hit",
                      p.seq, p.packet.label, p.packet.assoc, p.cycle, latency, word_cycle, COMMIT_LIMIT),
            "first pairs committed late on a context-file hit");
    end
  endfunction

  function void tag_done(rcp_packet_record p);
    p.done = 1;
    live.delete(p.tag);
    foreach (open_packets[i])
      if (open_packets[i] == p) begin
        open_packets.delete(i);
        break;
      end
    foreach (p.data[i]) begin
      rcp_record r = p.data[i];
      if (!r.waits())
        continue;
      if (r.twin != null)
        if (r.twin.outcome == CHUNK_DUPLICATE && !r.twin.delivered && !r.twin.packet.done) begin
          swap_copies(r.twin, r);
          continue;
        end
      if (p.epoch.ending || p.epoch.finished) begin
        r.discarded = 1;
        r.epoch.stream(r.global_stream).forget(r);
      end else if (r.outcome == CHUNK_OPEN)
        resolve_refused(r, $sformatf("tag %0d was done without it", p.tag));
      else if (!deliverable(r, r.epoch.stream(r.global_stream)))
        discard_at_point(r);
      else
        error($sformatf("tag %0d done before %s was delivered", p.tag, r.name()));
    end
  endfunction

  // A chunk at the point that has to park when the reorder resources lack room is discarded.
  // It stays acknowledged and counts as refused, and the ports show it by a tag-done
  // descriptor that leaves it out while it is still parked.
  function void discard_at_point(rcp_record r);
    if (trace)
      $display("trace %0d: discarded at the point %s", cycle, r.name());
    if (!point_discards_allowed) begin
      error($sformatf("%s was acknowledged, and tag %0d was done without it while it waited for its turn",
                      r.name(), r.packet.tag), "acknowledged chunks discarded");
      return;
    end
    r.discarded = 1;
    r.point_discarded = 1;
    r.refused_why = $sformatf("discarded at the point at cycle %0d", cycle);
    count[CNT_CHUNK_REFUSED]++;
    point_discards++;
    stat_refused++;
    r.epoch.stream(r.global_stream).forget(r);
  endfunction

  // everything that the rules allow must have been delivered
  function void settle(int before_seq, string when);
    foreach (active[k]) begin
      rcp_epoch e = active[k];
      if (e.finished)
        continue;
      foreach (e.streams[g]) begin
        rcp_stream s = e.streams[g];
        bit progress = 1;
        while (progress) begin
          progress = 0;
          foreach (s.waiting[i]) begin
            rcp_record r = s.waiting[i];
            if (r.packet.seq >= before_seq || !deliverable(r, s))
              continue;
            if (r.outcome == CHUNK_OPEN) begin
              resolve_refused(r, $sformatf("it was deliverable but not delivered %s", when));
              progress = 1;
              break;
            end
            if (!r.reported)
              error($sformatf("%s not delivered %s, although stream %0d expects it", r.name(), when, g),
                    "chunks left undelivered although deliverable");
            r.reported = 1;
          end
        end
      end
    end
    foreach (open_packets[i]) begin
      rcp_packet_record p = open_packets[i];
      if (p.seq < before_seq && !p.done && p.settled() && !p.epoch.ending && !p.epoch.finished)
        error($sformatf("packet %0d (tag %0d) has nothing left to deliver but no tag-done descriptor %s",
                        p.seq, p.tag, when), "tag-done descriptors missing");
    end
  endfunction

  // configuration requests

  function void end_epoch(bit [8:0] assoc, rcp_request q);
    rcp_epoch e = current[assoc];
    if (e == null)
      return;
    forget_recent(assoc);
    e.valid = 0;
    e.ending = 1;
    e.ended_by_bist = q.bist;
    e.end_request_cycle = q.cycle;
    q.ended.push_back(e);
    previous[assoc] = e;
    current[assoc] = null;
  endfunction

  function void forget_recent(bit [8:0] assoc);
    foreach (recent[i])
      if (recent[i] == assoc) begin
        recent.delete(i);
        recent_since.delete(i);
        return;
      end
  endfunction

  function void configure(rcp_packet packet, longint at);
    rcp_request q = new();
    bit [15:0] base = get16(packet.bytes, 16);
    bit [15:0] streams = get16(packet.bytes, 18);
    bit [31:0] value = get32(packet.bytes, 20);
    q.seq = ++packet_seq;
    q.cycle = at;
    q.opcode = packet.bytes[0];
    q.id = packet.bytes[1];
    q.index = get16(packet.bytes, 2);
    if (q.opcode < OP_SET_CONTEXT || q.opcode > OP_START_BIST)
      q.status = 1;
    else if ((q.opcode == OP_SET_CONTEXT || q.opcode == OP_INVALIDATE) && q.index >= ASSOCIATIONS)
      q.status = 2;
    else if (q.opcode == OP_READ_COUNTER && q.index >= COUNTERS)
      q.status = 2;
    else if ((q.opcode == OP_WRITE_REGISTER || q.opcode == OP_READ_REGISTER) && q.index >= 2)
      q.status = 2;
    else if (q.opcode == OP_SET_CONTEXT && (streams == 0 || int'(base) + int'(streams) > STREAMS))
      q.status = 3;
    else
      q.status = 0;
    q.counters = count;
    foreach (records[i])
      if (records[i].outcome == CHUNK_OPEN)
        q.open.push_back(records[i]);
      else if (records[i].outcome == CHUNK_NEW && records[i].waits())
        q.parked.push_back(records[i]);
    q.sacks_done = sack_starts.size();
    q.descriptors_at_accept = descriptors_since_reset;
    q.controls_done = control_starts.size();
    q.delayed = delayed_ack;
    foreach (current[a])
      if (current[a] != null)
        if (current[a].valid && owes(current[a], q) && current[a].due[0].cycle > last_south_stall)
          q.owed.push_back(current[a]);
    q.value_known = q.status == 0;
    q.value = 0;
    if (q.status == 0)
      case (q.opcode)
        OP_SET_CONTEXT: begin
          rcp_epoch e = new();
          end_epoch(9'(q.index), q);
          e.id = ++epochs;
          e.assoc = 9'(q.index);
          e.local_tag = get32(packet.bytes, 4);
          e.peer_tag = get32(packet.bytes, 8);
          e.initial_point = get32(packet.bytes, 12);
          e.cumulative = e.initial_point;
          e.verified = e.initial_point;
          e.base = base;
          e.count = streams;
          current[q.index] = e;
          active.push_back(e);
        end
        OP_INVALIDATE:
          end_epoch(9'(q.index), q);
        OP_READ_COUNTER:
          q.value_known = 0;
        OP_WRITE_REGISTER:
          if (q.index == REG_A_RWND) begin
            a_rwnd_before = a_rwnd;
            a_rwnd = value;
            a_rwnd_cycle = at;
          end else
            delayed_ack = value;
        OP_READ_REGISTER:
          q.value = q.index == REG_A_RWND ? a_rwnd : delayed_ack;
        OP_START_BIST: begin
          q.bist = 1;
          q.value = 32'(bist_expected);
          bist_running = 1;
          recent.delete();
          recent_since.delete();
          foreach (current[a])
            end_epoch(9'(a), q);
        end
        default: ;
      endcase
    requests.push_back(q);
  endfunction

  function void reply(bit [63:0] word);
    rcp_request q;
    stat_replies++;
    previous_word_cycle = word_cycle;
    previous_word_held = 1;
    if (requests.size() == 0) begin
      error($sformatf("configuration reply %016h with no request outstanding", word));
      return;
    end
    q = requests.pop_front();
    if (word[61:56] != q.opcode[5:0] || word[55:48] != q.id || word[47:40] != q.status || word[39:32] != 0)
      error($sformatf("reply %016h to request %0h (id %0d, index %0d): expected opcode %0h, status %0d",
                      word, q.opcode, q.id, q.index, q.opcode[5:0], q.status));
    else if (q.status == 0 && q.opcode == OP_READ_COUNTER && q.owed.size() == 0)
      check_counter(q, word[31:0]);
    else if (q.value_known && word[31:0] != q.value)
      error($sformatf("reply to request %0h (index %0d) has value %0d, expected %0d",
                      q.opcode, q.index, word[31:0], q.value));
    if (packet_seq == q.seq)
      settle(q.seq, $sformatf("before the reply to request %0h", q.opcode));
    q.reply_value = word[31:0];
    if (q.owed.size() > 0)
      replied.push_back(q);
    foreach (q.ended[i])
      finish_epoch(q.ended[i]);
    if (q.bist) begin
      bist_value = word[31:0];
      bist_running = 0;
      have_tag = 0;
    end
  endfunction

  // SACKs that a request must wait for

  function longint first_delivery(rcp_packet_record p);
    longint first = -1;
    foreach (p.data[i])
      if (p.data[i].delivered)
        if (first < 0 || p.data[i].delivered_cycle < first)
          first = p.data[i].delivered_cycle;
    return first;
  endfunction

  // A lone packet's delayed-ACK time counts from its pass, which comes before its first delivery,
  // and the request acts no earlier than it was taken in.
  function bit owes(rcp_epoch e, rcp_request q);
    rcp_due earlier[$];
    bit reason = 0;
    longint passed;
    foreach (e.due[i])
      if (e.due[i].packet.seq < q.seq) begin
        earlier.push_back(e.due[i]);
        reason |= e.due[i].duplicate || e.due[i].gap || e.due[i].gap_closed;
      end
    if (earlier.size() >= 2 || (earlier.size() == 1 && reason))
      return 1;
    if (earlier.size() == 0)
      return 0;
    passed = first_delivery(earlier[0].packet);
    return passed >= 0 && q.cycle - passed > longint'(q.delayed);
  endfunction

  function void sack_settles(rcp_request q, rcp_epoch e, rcp_sack s);
    for (int k = q.owed.size() - 1; k >= 0; k--)
      if (q.owed[k] == e && !owes(e, q)) begin
        q.owed.delete(k);
        if (s.number > q.owed_sacks)
          q.owed_sacks = s.number;
      end
  endfunction

  function void sack_sent(rcp_epoch e, rcp_sack s);
    foreach (requests[i])
      sack_settles(requests[i], e, s);
    foreach (replied[i])
      sack_settles(replied[i], e, s);
  endfunction

  // The reply and the last beat of a SACK may come in one cycle, so replies that waited for a
  // SACK are judged once the south link's beat of that cycle has been seen.
  function void end_of_cycle();
    foreach (replied[i]) begin
      rcp_request q = replied[i];
      foreach (q.owed[k])
        error($sformatf("the reply to request %0h (id %0d) came before the SACK that assoc %0d owed when the request was taken in",
                        q.opcode, q.id, q.owed[k].assoc));
      q.owed.delete();
      if (q.status == 0 && q.opcode == OP_READ_COUNTER)
        check_counter(q, q.reply_value);
    end
    replied.delete();
  endfunction

  function void finish_epoch(rcp_epoch e);
    e.ending = 0;
    e.finished = 1;
    e.end_cycle = cycle;
    foreach (e.streams[g]) begin
      foreach (e.streams[g].waiting[i])
        e.streams[g].waiting[i].discarded = 1;
      e.streams[g].waiting.delete();
    end
    foreach (active[k])
      if (active[k] == e) begin
        active.delete(k);
        break;
      end
  endfunction

  function void check_counter(rcp_request q, bit [31:0] value);
    int index = q.index;
    longint low = q.counters[index];
    longint high = q.counters[index];
    case (index)
      CNT_CHUNK_NEW, CNT_CHUNK_REFUSED, CNT_INVALID_STREAM: begin
        foreach (q.open[i]) begin
          rcp_record r = q.open[i];
          bit counts = index != CNT_INVALID_STREAM || r.invalid_stream;
          if (!counts)
            continue;
          if (r.outcome == CHUNK_OPEN) begin
            high++;
          end else if (r.outcome == CHUNK_NEW && index != CNT_CHUNK_REFUSED) begin
            low++;
            high++;
          end else if (r.outcome == CHUNK_REFUSED && index == CNT_CHUNK_REFUSED) begin
            low++;
            high++;
          end
        end
        // a chunk discarded at the point counts as refused, and may count as new as well
        if (index == CNT_CHUNK_REFUSED)
          foreach (q.parked[i])
            if (q.parked[i].point_discarded) begin
              low++;
              high++;
            end
        if (index == CNT_CHUNK_NEW)
          low -= point_discards;
      end
      CNT_SACK, CNT_CONTROL: begin
        rcp_late_check check = new();
        low = index == CNT_SACK ? q.sacks_done : q.controls_done;
        if (index == CNT_SACK && q.owed_sacks > low)
          low = q.owed_sacks;
        high = 64'hFFFFFFFF;
        check.counter = index;
        check.value = value;
        check.cycle = cycle;
        late.push_back(check);
      end
      CNT_DESCRIPTOR: begin
        high = q.descriptors_at_next >= 0 ? q.descriptors_at_next : descriptors_since_reset;
        low = q.descriptors_at_next >= 0 ? q.descriptors_at_accept : high;
      end
      CNT_FILL: begin
        low = read_value[CNT_FILL];
        high = 64'hFFFFFFFF;
      end
      default: ;
    endcase
    if (value < low || value > high)
      error($sformatf("counter %0d reads %0d, expected %0d%s", index, value, low,
                      high != low ? $sformatf(" to %0d", high) : ""));
    read_value[index] = value;
  endfunction

  function void check_late();
    foreach (late[i]) begin
      longint starts[$] = late[i].counter == CNT_SACK ? sack_starts : control_starts;
      int seen = 0;
      foreach (starts[k])
        if (starts[k] <= late[i].cycle + 64)
          seen++;
      if (late[i].value > seen)
        error($sformatf("counter %0d read %0d, but only %0d such frames left by then",
                        late[i].counter, late[i].value, seen));
    end
    late.delete();
  endfunction

  // east payload frames

  function void east_beat(bit [255:0] data, bit [31:0] keep, bit last, bit [15:0] user);
    rcp_packet_record p;
    bit [255:0] expected_data;
    bit [31:0] expected_keep;
    bit [255:0] mask;
    int beats;
    bit idle = east_packet == null;
    if (trace)
      $display("trace %0d: east beat tag %0d last %0d", cycle, user, last);
    if (idle && !east_stray) begin
      if (frames.size() == 0) begin
        error($sformatf("east frame with tag %0d that no passed packet explains", user));
        east_stray = !last;
        return;
      end
      east_packet = frames.pop_front();
      east_beat_index = 0;
      start_frame(east_packet, user);
    end
    if (east_stray) begin
      east_stray = !last;
      return;
    end
    p = east_packet;
    beats = p.packet.beats();
    if (user != p.tag)
      error($sformatf("east_tuser changed from %0d to %0d within a frame", p.tag, user));
    expected_data = p.packet.beat_data(east_beat_index);
    expected_keep = p.packet.beat_keep(east_beat_index);
    if (keep != expected_keep)
      error($sformatf("packet %0d beat %0d: east_tkeep %08h, expected %08h", p.seq, east_beat_index, keep, expected_keep));
    for (int lane = 0; lane < 32; lane++)
      mask[8 * lane +: 8] = {8{expected_keep[lane]}};
    if (((data ^ expected_data) & mask) != 0)
      for (int lane = 0; lane < 32; lane++)
        if (expected_keep[lane] && data[8 * lane +: 8] != expected_data[8 * lane +: 8]) begin
          error($sformatf("packet %0d byte %0d: east byte %02h, expected %02h", p.seq,
                          east_beat_index * 32 + lane, data[8 * lane +: 8], expected_data[8 * lane +: 8]));
          break;
        end
    if (last != (east_beat_index == beats - 1))
      error($sformatf("packet %0d: east_tlast %0d on beat %0d of %0d", p.seq, last, east_beat_index, beats));
    east_beat_index++;
    if (last || east_beat_index >= beats)
      east_packet = null;
  endfunction

  function void start_frame(rcp_packet_record p, bit [15:0] tag);
    bit [15:0] next = last_tag + 1;
    stat_frames++;
    if (live.exists(tag))
      error($sformatf("tag %0d handed out for packet %0d while still live", tag, p.seq));
    else if (have_tag) begin
      while (live.exists(next) && next != last_tag)
        next = next + 1;
      if (tag != next)
        error($sformatf("packet %0d got tag %0d, the next free tag after %0d is %0d", p.seq, tag, last_tag, next));
    end
    have_tag = 1;
    last_tag = tag;
    p.tag = tag;
    p.started = 1;
    live[tag] = p;
    release_words();
  endfunction

  // south link

  function void south_beat(bit [63:0] data, bit [7:0] keep, bit last, bit [8:0] user);
    if (!south_busy) begin
      south_busy = 1;
      south_start = cycle;
      south_assoc = user;
      south_bytes.delete();
    end
    if (user != south_assoc)
      error($sformatf("south_tuser changed from %0d to %0d within a frame", south_assoc, user));
    if (!last && keep != 8'hFF)
      error($sformatf("south_tkeep %02h on a beat that is not the last", keep));
    if (last && !(keep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF}))
      error($sformatf("south_tkeep %02h on the last beat", keep));
    for (int lane = 0; lane < 8; lane++)
      if (keep[lane])
        south_bytes.push_back(data[8 * lane +: 8]);
    if (last) begin
      south_busy = 0;
      south_frame();
    end
  endfunction

  function void south_frame();
    if (controls.size() > 0 && south_assoc == controls[0].assoc && same_bytes(south_bytes, controls[0].bytes)) begin
      void'(controls.pop_front());
      stat_controls++;
      control_starts.push_back(south_start);
      return;
    end
    if (south_bytes.size() < 4 || south_bytes[0] != TYPE_SACK) begin
      if (controls.size() > 0)
        error($sformatf("south frame of %0d bytes, type %0d, assoc %0d is neither the next control chunk (type %0d, %0d bytes, assoc %0d) nor a SACK",
                        south_bytes.size(), south_bytes.size() > 0 ? south_bytes[0] : 0, south_assoc,
                        controls[0].bytes[0], controls[0].bytes.size(), controls[0].assoc));
      else
        error($sformatf("south frame of %0d bytes, type %0d, assoc %0d, with no control chunk due",
                        south_bytes.size(), south_bytes.size() > 0 ? south_bytes[0] : 0, south_assoc));
      return;
    end
    sack_frame();
  endfunction

  function void sack_frame();
    rcp_sack s = new();
    int size = south_bytes.size();
    int blocks;
    string problem;
    rcp_epoch chosen;
    stat_sacks++;
    sack_starts.push_back(south_start);
    if (size < 16) begin
      error($sformatf("SACK of %0d bytes", size));
      return;
    end
    blocks = get16(south_bytes, 12);
    if (south_bytes[1] != 0 || get16(south_bytes, 2) != size || size != 16 + 4 * blocks || blocks > 4 ||
        get16(south_bytes, 14) != 0) begin
      error($sformatf("SACK for assoc %0d: flags %0d, Length %0d, %0d bytes, %0d gap blocks, %0d duplicate TSNs",
                      south_assoc, south_bytes[1], get16(south_bytes, 2), size, blocks, get16(south_bytes, 14)));
      return;
    end
    s.cycle = south_start;
    s.number = sack_starts.size();
    s.assoc = south_assoc;
    s.cumulative = get32(south_bytes, 4);
    s.a_rwnd = get32(south_bytes, 8);
    s.blocks = blocks;
    for (int i = 0; i < blocks; i++) begin
      s.start[i] = get16(south_bytes, 16 + 4 * i);
      s.stop[i] = get16(south_bytes, 18 + 4 * i);
    end
    sack_log.push_back(s);
    if (trace)
      $display("trace %0d: SACK assoc %0d cum %0d, %0d blocks", s.cycle, s.assoc, s.cumulative, s.blocks);
    if (s.a_rwnd != a_rwnd && !(s.a_rwnd == a_rwnd_before && cycle - a_rwnd_cycle < quiet_cycles))
      error($sformatf("SACK for assoc %0d advertises %0d, the a_rwnd register holds %0d", s.assoc, s.a_rwnd, a_rwnd));
    problem = "";
    chosen = null;
    if (current[s.assoc] != null) begin
      problem = sack_problem(current[s.assoc], s, 0);
      if (problem == "")
        chosen = current[s.assoc];
    end else
      problem = $sformatf("SACK for assoc %0d, which has no valid context", s.assoc);
    if (chosen == null)
      if (previous[s.assoc] != null)
        if (stale_allowed(previous[s.assoc], s.cycle))
          if (sack_problem(previous[s.assoc], s, 0) == "")
            chosen = previous[s.assoc];
    if (chosen == null) begin
      error($sformatf("SACK for assoc %0d (cum %0d, %0d blocks): %s", s.assoc, s.cumulative, s.blocks, problem));
      return;
    end
    void'(sack_problem(chosen, s, 1));
    sack_sent(chosen, s);
  endfunction

  // a SACK built before an invalidation may still leave afterwards
  function bit stale_allowed(rcp_epoch e, longint at);
    if (e.ended_by_bist)
      return at <= e.end_request_cycle + 300;
    return !e.finished || at <= e.end_cycle + SACK_LIMIT;
  endfunction

  function string sack_problem(rcp_epoch e, rcp_sack s, bit commit);
    bit quiet = (s.cycle - last_west_cycle >= quiet_cycles) && (s.cycle - last_south_stall >= quiet_cycles);
    longint prefix_arrival = e.verified_arrival;
    longint newest;
    int advance = int'(s.cumulative - e.verified);
    int previous_stop = 0;
    int limit;
    bit acked[int];
    rcp_record taken[$];
    rcp_record refused[$];
    if (e.sacks + 1 > e.data_packets)
      return $sformatf("SACK number %0d of the association, after only %0d DATA packets", e.sacks + 1, e.data_packets);
    if (e.have_sack && int'(s.cumulative - e.sack_cumulative) < 0)
      return $sformatf("cumulative TSN ack went back from %0d", e.sack_cumulative);
    if (int'(s.cumulative - e.initial_point) < 0)
      return $sformatf("cumulative TSN ack is below the initial point %0d", e.initial_point);
    if (advance > 100000)
      return "cumulative TSN ack is far beyond anything received";
    for (int k = 1; k <= advance; k++) begin
      bit [31:0] tsn = e.verified + k;
      rcp_record r;
      if (!e.received.exists(tsn))
        return $sformatf("acknowledges TSN %0d, which %s", tsn, unreceived(e, tsn));
      r = e.received[tsn];
      if (r.arrival > prefix_arrival)
        prefix_arrival = r.arrival;
      if (r.outcome == CHUNK_OPEN)
        taken.push_back(r);
    end
    newest = prefix_arrival;
    for (int i = 0; i < s.blocks; i++) begin
      if (s.start[i] < previous_stop + 2)
        return $sformatf("gap block %0d starts at offset %0d", i, s.start[i]);
      if (s.stop[i] < s.start[i] || s.stop[i] > WINDOW)
        return $sformatf("gap block %0d runs from offset %0d to %0d", i, s.start[i], s.stop[i]);
      for (int k = s.start[i]; k <= s.stop[i]; k++) begin
        bit [31:0] tsn = s.cumulative + k;
        rcp_record r;
        if (!e.received.exists(tsn))
          return $sformatf("gap block %0d acknowledges TSN %0d, which %s", i, tsn, unreceived(e, tsn));
        r = e.received[tsn];
        if (r.arrival > newest)
          newest = r.arrival;
        if (r.outcome == CHUNK_OPEN)
          taken.push_back(r);
        acked[k] = 1;
      end
      previous_stop = s.stop[i];
    end
    limit = s.blocks == 4 ? previous_stop : WINDOW;
    for (int k = 1; k <= limit; k++) begin
      bit [31:0] tsn = s.cumulative + k;
      rcp_record r;
      if (acked.exists(k) || !e.received.exists(tsn))
        continue;
      r = e.received[tsn];
      if (r.outcome == CHUNK_NEW) begin
        if (r.arrival < newest)
          return $sformatf("shows TSN %0d missing, although a TSN that arrived after it is acknowledged", tsn);
        if (quiet)
          return $sformatf("shows TSN %0d missing after traffic had stopped", tsn);
      end else if (r.outcome == CHUNK_OPEN && (r.arrival < newest || quiet))
        refused.push_back(r);
    end
    if (!commit)
      return "";
    foreach (taken[i])
      resolve_new(taken[i]);
    foreach (refused[i])
      resolve_refused(refused[i], $sformatf("the SACK of cycle %0d left it out", s.cycle));
    delayed_rule(e, s);
    e.sacks++;
    e.have_sack = 1;
    e.sack_cumulative = s.cumulative;
    if (advance > 0) begin
      e.verified = s.cumulative;
      e.verified_arrival = prefix_arrival;
    end
    e.last_sack_cycle = s.cycle;
    e.log.push_back(s);
    if (quiet)
      stat_sack_exact++;
    return "";
  endfunction

  function string unreceived(rcp_epoch e, bit [31:0] tsn);
    for (int i = records.size() - 1; i >= 0; i--)
      if (records[i].epoch == e && records[i].tsn == tsn && records[i].outcome == CHUNK_REFUSED)
        return $sformatf("was %s", records[i].refused_why);
    return "was not received";
  endfunction

  function bit shows(rcp_sack s, bit [31:0] tsn);
    int offset = int'(tsn - s.cumulative);
    if (offset <= 0)
      return 1;
    for (int i = 0; i < s.blocks; i++)
      if (offset >= s.start[i] && offset <= s.stop[i])
        return 1;
    return 0;
  endfunction

  // A SACK that waits in the output queue behind a held south link leaves after packets that
  // passed once it was built. A taken chunk that it leaves out, below its last gap block or
  // with fewer than four blocks, shows that its packet and every later one came after it.
  function bit built_before(rcp_sack s, rcp_packet_record p);
    foreach (p.data[i]) begin
      rcp_record r = p.data[i];
      int offset = int'(r.tsn - s.cumulative);
      if (r.outcome != CHUNK_NEW)
        continue;
      if (s.blocks == 4 && offset > s.stop[3])
        continue;
      if (!shows(s, r.tsn))
        return 1;
    end
    return 0;
  endfunction

  // a lone packet with no other reason waits for half the delayed-ACK time
  function void delayed_rule(rcp_epoch e, rcp_sack s);
    rcp_due earlier[$];
    while (e.due.size() > 0 && e.due[0].cycle < s.cycle && !built_before(s, e.due[0].packet))
      earlier.push_back(e.due.pop_front());
    if (earlier.size() == 1 && (e.covered_cycle < 0 || e.last_sack_cycle - e.covered_cycle >= quiet_cycles)) begin
      rcp_due due = earlier[0];
      if (!due.duplicate && !due.gap && !due.gap_closed && !due.uncertain &&
          s.cycle - due.cycle < delayed_ack / 2 - 1)
        error($sformatf("SACK for assoc %0d %0d cycles after its only DATA packet, less than half the delayed-ACK time %0d",
                        e.assoc, s.cycle - due.cycle, delayed_ack));
    end
    if (earlier.size() > 0)
      e.covered_cycle = earlier[earlier.size() - 1].cycle;
  endfunction

  // after traffic has stopped

  function bit due_reason(rcp_epoch e);
    bit reason = 0;
    foreach (e.due[i])
      reason |= e.due[i].duplicate || e.due[i].gap || e.due[i].gap_closed;
    return e.due.size() >= 2 || (e.due.size() == 1 && reason);
  endfunction

  function bit delayed_owed(rcp_epoch e);
    return e.due.size() == 1 && cycle - e.due[0].cycle > longint'(delayed_ack) + COMMIT_LIMIT + SACK_LIMIT;
  endfunction

  function bit sacks_owed();
    foreach (current[a])
      if (current[a] != null)
        if (due_reason(current[a]) || delayed_owed(current[a]))
          return 1;
    return 0;
  endfunction

  // A lone packet's SACK under a short delayed-ACK time is awaited too, although it is not yet owed.
  function bit expecting();
    if (frames.size() > 0 || east_packet != null || early.size() > 0 || controls.size() > 0 || requests.size() > 0)
      return 1;
    if (south_busy || sacks_owed())
      return 1;
    foreach (open_packets[i]) begin
      rcp_packet_record p = open_packets[i];
      if (!p.done && (p.epoch.finished || p.settled()))
        return 1;
    end
    foreach (active[k]) begin
      rcp_epoch e = active[k];
      if (e.finished)
        continue;
      if (e.due.size() > 0 && delayed_ack <= SHORT_DELAYED_ACK)
        return 1;
      foreach (e.streams[g])
        foreach (e.streams[g].waiting[i])
          if (deliverable(e.streams[g].waiting[i], e.streams[g]))
            return 1;
    end
    return 0;
  endfunction

  function void check_quiet(string when = "after traffic stopped");
    release_words();
    settle(packet_seq + 1, when);
    if (frames.size() > 0)
      error($sformatf("%0d payload frames never left, the first for packet %0d", frames.size(), frames[0].seq));
    if (east_packet != null)
      error($sformatf("the frame of packet %0d never ended", east_packet.seq));
    if (early.size() > 0)
      error($sformatf("%0d descriptor words wait behind a tag whose frame never came", early.size()));
    if (controls.size() > 0)
      error($sformatf("%0d control chunks never left south, the first from packet %0d", controls.size(), controls[0].seq));
    if (requests.size() > 0)
      error($sformatf("%0d configuration requests never replied, the first %0h", requests.size(), requests[0].opcode));
    foreach (current[a]) begin
      rcp_epoch e = current[a];
      if (e == null)
        continue;
      if (due_reason(e))
        error($sformatf("a SACK was due for assoc %0d (%0d DATA packets since the last, duplicate or gap %0d) but none left",
                        a, e.due.size(), e.due.size() == 1), "SACKs due but not sent");
      else if (delayed_owed(e))
        error($sformatf("no SACK for assoc %0d %0d cycles after a DATA packet, delayed-ACK time %0d",
                        a, cycle - e.due[0].cycle, delayed_ack));
    end
    foreach (open_packets[i])
      if (open_packets[i].epoch.finished && !open_packets[i].done)
        error($sformatf("tag %0d of invalidated assoc %0d never finished", open_packets[i].tag, open_packets[i].packet.assoc));
    check_late();
  endfunction

  // with every gap filled, every acknowledged chunk has been delivered
  function void check_complete();
    check_quiet("at the end");
    foreach (active[k]) begin
      rcp_epoch e = active[k];
      if (e.finished)
        continue;
      foreach (e.streams[g])
        foreach (e.streams[g].waiting[i])
          if (e.streams[g].waiting[i].outcome == CHUNK_NEW && !e.streams[g].waiting[i].reported)
            error($sformatf("%s was acknowledged but never delivered", e.streams[g].waiting[i].name()));
      if (e.open_chunks > 0)
        $display("NOTE assoc %0d: %0d chunks whose refusal the ports never showed", e.assoc, e.open_chunks);
    end
    foreach (open_packets[i])
      if (!open_packets[i].done && open_packets[i].settled())
        error($sformatf("tag %0d of packet %0d never finished", open_packets[i].tag, open_packets[i].seq));
  endfunction

  function void summary(string test);
    if (commit_measured > 0)
      $display("FIGURE commit_latency_max_cycles %0d", commit_worst);
    $display("commit latency: %0d first pairs timed on a context-file hit, %0d over L+%0d, %0d late behind a held descriptor",
             commit_measured, commit_over, COMMIT_LIMIT, commit_held);
    foreach (kinds[k])
      if (kinds[k] > 3)
        $display("ERROR %0d in all: %s", kinds[k], k);
    $display("CHECKED %s: %0d packets (%0d passed), %0d frames, %0d descriptors (%0d single-descriptor packets), %0d chunks delivered, %0d SACKs (%0d exact), %0d control chunks, %0d replies, %0d chunks refused of %0d open, %0d core resets, %0d errors",
             test, stat_packets, stat_passed, stat_frames, stat_descriptors, stat_single, stat_deliveries,
             stat_sacks, stat_sack_exact, stat_controls, stat_replies, stat_refused, stat_opened, stat_resets, errors);
  endfunction
endclass
