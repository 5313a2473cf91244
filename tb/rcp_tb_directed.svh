  // sustained minimum-chunk workload
  task automatic test_workload();
    rcp_peer mixed[$];
    rcp_peer pair;
    rcp_peer single;
    rcp_packet first;
    rcp_packet packet;
    rcp_packet phase_first[3];
    rcp_packet phase_last[3];
    longint phase_beats[3];
    int sizes[$] = '{1, 1, 1, 2, 9, 17, 25, 33};
    bit [31:0] fill_before;
    real measured;
    int sent = 0;
    start(14000);
    for (int k = 0; k < 6; k++) begin
      rcp_peer peer = new(9'(11 + 37 * k), 32'h5157_0000 + k, 32'h7E57_0000 + k, 32'hFFFF_FF00 + 32'(40 * k),
                          64 * k, 64);
      mixed.push_back(peer);
      set_context(peer);
    end
    pair = new(9'd401, 32'h0BA2_0001, 32'h0BA2_0002, 32'd5000, 2048, 16);
    single = new(9'd402, 32'h0BA2_0003, 32'h0BA2_0004, 32'd9000, 3000, 8);
    set_context(pair);
    set_context(single);

    // every association once, so that all are in the context file
    foreach (mixed[i])
      send(messages(mixed[i], 1));
    send(messages(pair, 2));
    send(messages(single, 1, 5));
    quiet(300);
    read_counter(CNT_FILL);
    fill_before = model.read_value[CNT_FILL];

    // the phases are queued together, so west_tvalid never drops
    foreach (phase_beats[i])
      phase_beats[i] = 0;
    while (phase_beats[0] < 640) begin
      rcp_peer peer = mixed[$urandom_range(mixed.size() - 1)];
      repeat ($urandom_range(1, 3)) begin
        packet = messages(peer, sizes[$urandom_range(sizes.size() - 1)]);
        send(packet);
        sent++;
        if (sent == 8)
          phase_first[0] = packet;
        if (sent >= 8)
          phase_beats[0] += packet.beats();
      end
    end
    phase_last[0] = packet;

    // two ordered streams in one SSN bank, different words
    while (phase_beats[1] < 480) begin
      rcp_chunk list[$];
      int chunks = ($urandom_range(1) == 0) ? 9 : 17;
      for (int i = 0; i < chunks; i++)
        list.push_back(pair.message((i % 2 == 0) ? 0 : 8));
      packet = pair.packet(list, "two streams");
      send(packet);
      if (phase_first[1] == null)
        phase_first[1] = packet;
      phase_beats[1] += packet.beats();
    end
    phase_last[1] = packet;

    // one stream back to back
    while (phase_beats[2] < 480) begin
      packet = messages(single, (phase_beats[2] % 2 == 0) ? 73 : 1, 5);
      send(packet);
      if (phase_first[2] == null)
        phase_first[2] = packet;
      phase_beats[2] += packet.beats();
    end
    phase_last[2] = packet;

    drain();
    measured = rate(phase_first[0], phase_last[2], phase_beats[0] + phase_beats[1] + phase_beats[2]);
    $display("rate: mixed %0.2f, two streams in one bank %0.2f, one stream %0.2f bits per cycle",
             rate(phase_first[0], phase_last[0], phase_beats[0]), rate(phase_first[1], phase_last[1], phase_beats[1]),
             rate(phase_first[2], phase_last[2], phase_beats[2]));
    $display("FIGURE input_bits_per_cycle %0.2f", measured);
    $display("FIGURE peak_start_ns %0d", edge_ns(phase_first[0].first_cycle));
    $display("FIGURE peak_end_ns %0d", edge_ns(phase_last[2].last_cycle));
    if (measured < 256.0)
      model.error($sformatf("sustained input rate %0.2f bits per cycle, below 256", measured));
    quiet(300);
    read_counter(CNT_FILL);
    if (model.read_value[CNT_FILL] != fill_before)
      model.error($sformatf("%0d context-file misses while eight associations were active",
                            model.read_value[CNT_FILL] - fill_before));
    end_test();
  endtask

  // memory BIST by configuration packet
  task automatic test_mbist();
    rcp_peer peers[$];
    rcp_packet lone;
    longint started;
    bit [31:0] kept[COUNTERS];
    int delay = 1000;
    start(100000);
    for (int k = 0; k < 2; k++) begin
      rcp_peer peer = new(9'(200 + k), 32'hB157_0000 + k, 32'hB157_1000 + k, 32'd700 * (k + 1), 100 * k, 16);
      peers.push_back(peer);
      set_context(peer);
    end
    for (int i = 0; i < 12; i++)
      send(messages(peers[i % 2], $urandom_range(1, 6)));
    quiet(300);

    // Duplicates first bring the south words to 32 to 63 modulo 64, so that the BIST flushes
    // the output queue with its pointers away from a round address.
    while (south_words % 64 < 32) begin
      send(peers[1].one(peers[1].sent[peers[1].next_tsn - 1], "duplicate"));
      quiet(100);
    end
    write_register(REG_DELAYED_ACK, delay);
    read_counters();
    kept = model.read_value;

    // a SACK left due at the start is cleared by the BIST
    lone = messages(peers[0], 1);
    send(lone);
    drain();
    idle(20);
    started = cycle;
    request(rcp_packet::request(OP_START_BIST, next_id(), 0), 80000);
    $display("BIST reply %0d cycles after the request", cycle - started);
    show_bist();
    if (model.sacks_for(peers[0].assoc, lone.last_cycle) != 0)
      model.error("a SACK left after the BIST had cleared the SACK-due flags");

    // every association is invalid afterwards, and counters and registers are kept
    send(messages(peers[0], 1));
    drain();
    idle(delay + COMMIT_LIMIT + SACK_LIMIT);
    if (model.sacks_for(peers[0].assoc, lone.last_cycle) != 0)
      model.error("a SACK left after the BIST had cleared the SACK-due flags");
    read_counter(CNT_RECEIVED);
    read_counter(CNT_INVALID_ASSOCIATION);
    read_counter(CNT_PASSED);
    if (model.read_value[CNT_RECEIVED] != kept[CNT_RECEIVED] + 2 || model.read_value[CNT_PASSED] != kept[CNT_PASSED] + 1)
      model.error("counters did not keep their values through the BIST");
    read_register(REG_DELAYED_ACK);
    write_register(REG_DELAYED_ACK, DELAYED_ACK_RESET);

    // traffic works again once the associations are set
    foreach (peers[i])
      set_context(peers[i]);
    for (int i = 0; i < 16; i++) begin
      rcp_chunk list[$];
      rcp_peer peer = peers[i % 2];
      for (int k = 0; k < 4; k++)
        list.push_back(peer.message($urandom_range(3)));
      if (i % 5 == 3)
        list.delete(1);
      send(peer.packet(list));
    end
    recover(peers);
    quiet(300);
    bist_with_faults();
    reset_during_bist_case();
    end_test();
  endtask

  // fail flags of the BIST reply, in order
  string bist_macros[24] = '{"hold_0", "hold_1", "hold_2", "hold_3", "hold_4", "hold_5", "hold_6", "hold_7",
                             "context_0", "context_1", "bitmap_0", "bitmap_1", "bitmap_2", "bitmap_3",
                             "ssn_0", "ssn_1", "ssn_2", "ssn_3", "reorder_0", "reorder_1", "link_0", "link_1",
                             "sack_0", "sack_1"};

  function automatic void show_bist();
    foreach (bist_macros[i])
      $display("BIST %-9s %s", bist_macros[i], model.bist_value[i] ? "fail" : "pass");
  endfunction

  function automatic void split(string text, byte separator, ref string parts[$]);
    int from = 0;
    parts.delete();
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == separator) begin
        parts.push_back(i > from ? text.substr(from, i - 1) : "");
        from = i + 1;
      end
  endfunction

  // One stuck-at cell and one coupling pair in a macro of each session, each named as
  // macro:stuck:address:bit:value or macro:coupling:aggressor:victim:bit. Each aggressor lies
  // above its victim, so only the descending elements of March C- find the pair.
  task automatic bist_with_faults();
    string text = {"hold_5:stuck:100:7:1,hold_2:coupling:301:300:12,",
                   "sack_1:stuck:200:30:0,link_0:coupling:411:17:3,",
                   "bitmap_2:stuck:5:63:0,reorder_1:coupling:480:479:40"};
    string faults[$];
    string fields[$];
    bit [23:0] expected = '0;
    void'($value$plusargs("sram_faults=%s", text));
    split(text, ",", faults);
    foreach (faults[i]) begin
      rcp_sram_faults_pkg::fault_t fault;
      int flag = -1;
      split(faults[i], ":", fields);
      foreach (bist_macros[k])
        if (fields.size() == 5 && bist_macros[k] == fields[0])
          flag = k;
      if (flag < 0 || fields[1] != "stuck" && fields[1] != "coupling") begin
        model.error($sformatf("fault %s is not macro:stuck:address:bit:value or macro:coupling:aggressor:victim:bit",
                              faults[i]));
        continue;
      end
      fault.macro = fields[0];
      fault.coupling = fields[1] == "coupling";
      fault.address = fields[2].atoi();
      if (fault.coupling) begin
        fault.victim = fields[3].atoi();
        fault.bit_index = fields[4].atoi();
      end else begin
        fault.bit_index = fields[3].atoi();
        fault.value = fields[4].atoi() != 0;
      end
      rcp_sram_faults_pkg::faults.push_back(fault);
      expected[flag] = 1'b1;
    end
    rcp_sram_faults_pkg::version++;
    model.bist_expected = expected;
    request(rcp_packet::request(OP_START_BIST, next_id(), 0), 80000);
    $display("BIST with %0d faults, fail flags %06h, expected %06h", faults.size(), model.bist_value[23:0], expected);
    show_bist();
    rcp_sram_faults_pkg::faults.delete();
    rcp_sram_faults_pkg::version++;
    model.bist_expected = '0;
  endtask

  // each reset alone, together, and at every cycle of a transfer
  task automatic test_resets();
    rcp_peer peers[$];
    rcp_packet packet;
    exact_ready = 1'b1;
    start(16000);
    for (int k = 0; k < 3; k++) begin
      rcp_peer peer = new(9'(30 + 100 * k), 32'hA5A5_0000 + k, 32'h5A5A_0000 + k, 32'd100 + 32'(1000 * k), 16 * k, 16);
      peers.push_back(peer);
      set_context(peer);
    end

    // core reset in mid-traffic, with the queued packets now for invalid associations
    for (int i = 0; i < 30; i++)
      send(messages(peers[i % 3], $urandom_range(1, 9)));
    while (west_accepted_packets < 10)
      @(negedge clk);
    core_reset(4);
    wait_ready();
    quiet(300);
    read_counter(CNT_RECEIVED);
    read_counter(CNT_INVALID_ASSOCIATION);
    if (model.read_value[CNT_INVALID_ASSOCIATION] == 0)
      model.error("no packet for a previously hot association was dropped after the core reset");
    foreach (peers[i])
      set_context(peers[i]);

    // transmit reset in mid-traffic
    for (int i = 0; i < 30; i++)
      send(messages(peers[i % 3], $urandom_range(1, 9)));
    idle(12);
    tx_reset(4);
    quiet(300);

    // both resets together at their minimum length
    for (int i = 0; i < 20; i++)
      send(messages(peers[i % 3], $urandom_range(1, 9)));
    idle(8);
    fork
      core_reset(4);
      tx_reset(4);
    join
    wait_ready();
    quiet(300);
    read_counter(CNT_RECEIVED);
    read_counter(CNT_INVALID_ASSOCIATION);

    // request_at_release: a counter read waits at the input through a core reset and through the
    // rebuild after it, and is taken when west_tready first rises
    begin
      int replies = model.stat_replies;
      longint from = cycle;
      core_reset(4, rcp_packet::request(OP_READ_COUNTER, next_id(), 16'(CNT_RECEIVED)));
      wait_ready();
      while (model.stat_replies == replies && cycle - from < 1000)
        @(negedge clk);
      if (model.stat_replies == replies)
        model.error("request_at_release: no reply to the counter read offered during the rebuild");
    end

    // a core reset in each cycle of a three-beat packet and just after it
    for (int offset = 0; offset < 4; offset++) begin
      foreach (peers[i])
        set_context(peers[i]);
      send(messages(peers[1], 2));
      packet = messages(peers[0], 4);
      send(packet);
      send(messages(peers[2], 1));
      while (packet.first_cycle < 0)
        @(negedge clk);
      idle(offset);
      core_reset(4);
      wait_ready();
      quiet(200);
      read_counter(CNT_RECEIVED);
      read_counter(CNT_PASSED);
    end

    // crc_after_reset: a core reset in the middle of a packet, then a good packet of several
    // beats must pass and a copy with a bad CRC must fail
    for (int offset = 1; offset < 3; offset++) begin
      rcp_packet good;
      packet = messages(peers[0], 12);
      send(packet);
      while (packet.first_cycle < 0)
        @(negedge clk);
      idle(offset);
      core_reset(4);
      wait_ready();
      quiet(100);
      set_context(peers[0]);
      good = messages(peers[0], 12);
      send(good);
      send(spoiled(good, 1, 0));
      quiet(100);
      read_counter(CNT_PASSED);
      read_counter(CNT_CRC_FAIL);
      if (model.read_value[CNT_CRC_FAIL] != 1)
        model.error($sformatf("crc_after_reset %0d: %0d packets failed the CRC after the reset, expected 1", offset,
                              model.read_value[CNT_CRC_FAIL]));
    end

    // a transmit reset at each phase of the two pass-through stages
    for (int offset = 0; offset < 3; offset++) begin
      repeat (offset + 3)
        @(posedge tx_clk);
      tx_reset(4);
      idle(6);
    end

    foreach (peers[i])
      set_context(peers[i]);
    for (int i = 0; i < 12; i++)
      send(messages(peers[i % 3], $urandom_range(1, 9)));
    $display("resets: %0d rises of west_tready after a core reset checked", ready_rises);
    end_test();
  endtask

  // drops, their counters, and chunk outcomes
  function automatic rcp_packet raw(bit [8:0] assoc, bytes_t body, bit good_crc, string label);
    rcp_packet packet = new();
    packet.assoc = assoc;
    put16(packet.bytes, 16'd2905);
    put16(packet.bytes, 16'd2905);
    put32(packet.bytes, model.valid(assoc) ? model.current[assoc].local_tag : 32'h0);
    put32(packet.bytes, 32'h0);
    foreach (body[i])
      packet.bytes.push_back(body[i]);
    packet.bad_crc = !good_crc;
    packet.seal();
    packet.label = label;
    return packet;
  endfunction

  function automatic bytes_t chunk_bytes(byte unsigned kind, byte unsigned flags, int length, int present);
    bytes_t body;
    body.push_back(kind);
    body.push_back(flags);
    put16(body, 16'(length));
    for (int i = 4; i < present; i++)
      body.push_back(byte'(i));
    return body;
  endfunction

  function automatic rcp_packet spoiled(rcp_packet good, bit bad_crc, bit [31:0] vtag);
    rcp_packet packet = good.packet_copy();
    packet.bad_crc = bad_crc;
    if (vtag != 0)
      packet.vtag = vtag;
    packet.build();
    packet.label = "spoiled";
    return packet;
  endfunction

  function automatic rcp_packet with_controls(rcp_peer peer, byte unsigned kind, byte unsigned flags,
                                              bit [31:0] vtag, int data_chunks = 0);
    rcp_chunk list[$];
    rcp_packet packet;
    list.push_back(rcp_chunk::control(kind, flags, 4 * $urandom_range(0, 5) + $urandom_range(0, 3)));
    for (int i = 0; i < data_chunks; i++)
      list.push_back(peer.message($urandom_range(peer.count - 1)));
    packet = peer.packet(list, $sformatf("control %0d", kind));
    packet.vtag = vtag;
    packet.build();
    return packet;
  endfunction

  task automatic test_checks();
    rcp_peer a;
    rcp_peer b;
    rcp_packet packet;
    rcp_chunk list[$];
    bytes_t body;
    longint stalls;
    start(12000);
    a = new(9'd5, 32'hC0DE_0001, 32'hC0DE_0002, 32'd1000, 0, 8);
    b = new(9'd300, 32'h0000_1234, 32'h0000_5678, 32'hFFFF_FFF0, 8, 4);
    set_context(a);
    set_context(b);
    send(messages(a, 3));
    send(messages(b, 2));

    // CRC32c
    packet = messages(a, 2);
    send(spoiled(packet, 1, 0));
    send(packet);

    // verification tags, RFC 9260 section 8.5
    packet = messages(a, 1);
    send(spoiled(packet, 0, a.peer_tag));
    send(packet);
    send(with_controls(a, TYPE_INIT, 0, 0));
    send(with_controls(a, TYPE_INIT, 0, a.local_tag));
    send(with_controls(a, TYPE_ABORT, 1, a.peer_tag));
    send(with_controls(a, TYPE_ABORT, 1, a.local_tag));
    send(with_controls(a, TYPE_ABORT, 0, a.local_tag));
    send(with_controls(a, TYPE_ABORT, 0, a.peer_tag));
    send(with_controls(b, TYPE_SHUTDOWN_COMPLETE, 1, b.peer_tag));
    send(with_controls(b, TYPE_SHUTDOWN_COMPLETE, 1, b.local_tag));
    send(with_controls(b, TYPE_SHUTDOWN_COMPLETE, 0, b.local_tag));
    send(with_controls(b, TYPE_HEARTBEAT, 0, b.local_tag, 3));
    send(with_controls(b, 8'h40, 8'h5A, b.local_tag, 1));
    send(messages(a, 2));

    // invalid associations and the order of the reasons
    send(raw(9'd400, chunk_bytes(TYPE_HEARTBEAT, 0, 8, 8), 1, "never set"));
    send(raw(9'd400, chunk_bytes(TYPE_HEARTBEAT, 0, 8, 8), 0, "never set, bad CRC"));
    send(raw(9'd400, chunk_bytes(TYPE_HEARTBEAT, 0, 3, 4), 0, "never set, malformed"));
    send(raw(9'd511, chunk_bytes(TYPE_HEARTBEAT, 0, 8, 8), 1, "never set"));

    // malformed packets
    body.delete();
    send(raw(a.assoc, body, 1, "header alone"));
    body = chunk_bytes(TYPE_HEARTBEAT, 0, 4, 4);
    void'(body.pop_back());
    send(raw(a.assoc, body, 1, "15 bytes"));
    send(raw(a.assoc, chunk_bytes(TYPE_HEARTBEAT, 0, 3, 4), 1, "Length 3"));

    // Length 3 behind 0 to 12 chunks of 4 bytes, so that the bad header lies at every word of a
    // beat and at each of the places that the splitter takes in one cycle
    for (int k = 0; k <= 12; k++) begin
      bytes_t pad = chunk_bytes(TYPE_HEARTBEAT, 0, 4, 4);
      bytes_t short_chunk = chunk_bytes(TYPE_HEARTBEAT, 0, 3, 4);
      bytes_t tail = chunk_bytes(TYPE_HEARTBEAT, 0, 8, 8);
      body.delete();
      for (int i = 0; i < k; i++)
        foreach (pad[n])
          body.push_back(pad[n]);
      foreach (short_chunk[n])
        body.push_back(short_chunk[n]);
      foreach (tail[n])
        body.push_back(tail[n]);
      send(raw(a.assoc, body, 1, $sformatf("Length 3 after %0d chunks", k)));
    end
    // A Length of 0 as the second chunk of a beat ends the walk there, so the beat starts two
    // chunks. Eight such packets back to back must be taken without a stall, since the ingress
    // register would hide a single lost cycle.
    begin
      bytes_t pad = chunk_bytes(TYPE_HEARTBEAT, 0, 4, 4);
      bytes_t empty = chunk_bytes(TYPE_HEARTBEAT, 0, 0, 4);
      bytes_t tail = chunk_bytes(TYPE_HEARTBEAT, 0, 8, 8);
      body.delete();
      foreach (pad[n])
        body.push_back(pad[n]);
      foreach (empty[n])
        body.push_back(empty[n]);
      foreach (tail[n])
        body.push_back(tail[n]);
      drain();
      idle(20);
      stalls = west_stalls;
      stall_mark = cycle;
      for (int copy = 0; copy < 8; copy++)
        send(raw(a.assoc, body, 1, "Length 0 after one chunk"));
      drain();
      if (west_stalls != stalls)
        model.error($sformatf("west_tready dropped for %0d cycles during packets whose beat starts two chunks, the first at cycle %0d",
                              west_stalls - stalls, first_stall));
    end
    send(raw(a.assoc, chunk_bytes(TYPE_HEARTBEAT, 0, 40, 20), 1, "Length past the end"));
    body = chunk_bytes(TYPE_HEARTBEAT, 0, 8, 8);
    body.push_back(8'h04);
    body.push_back(8'h00);
    send(raw(a.assoc, body, 1, "header past the end"));
    send(raw(a.assoc, chunk_bytes(TYPE_DATA, 3, 16, 16), 1, "DATA Length 16"));
    send(raw(a.assoc, chunk_bytes(TYPE_DATA, 3, 16, 16), 0, "DATA Length 16, bad CRC"));
    send(messages(a, 1));

    // 1,480 bytes of 16-byte DATA chunks, with good and bad CRC
    for (int good = 1; good >= 0; good--) begin
      body.delete();
      for (int i = 0; i < 91; i++) begin
        bytes_t piece = chunk_bytes(TYPE_DATA, 3, 16, 16);
        foreach (piece[k])
          body.push_back(piece[k]);
      end
      begin
        bytes_t piece = chunk_bytes(TYPE_DATA, 3, 12, 12);
        foreach (piece[k])
          body.push_back(piece[k]);
      end
      send(raw(a.assoc, body, good, "1,480 bytes of 16-byte DATA chunks"));
    end
    send(messages(a, 2));
    quiet(200);

    // too long: taken in at full rate and dropped
    list.delete();
    for (int i = 0; i < 74; i++)
      list.push_back(rcp_chunk::data(a.next_tsn + i, 16'(i % a.count), 16'(i), 0, 1, 1, 4));
    list.push_back(rcp_chunk::control(TYPE_HEARTBEAT, 0, 4));
    packet = a.packet(list, "1,500 bytes");
    stalls = west_stalls;
    stall_mark = cycle;
    send(packet);
    drain();
    if (packet.bytes.size() != 1500)
      model.error($sformatf("bench: the long packet has %0d bytes", packet.bytes.size()));
    if (west_stalls != stalls)
      model.error($sformatf("west_tready dropped for %0d cycles during a 1,500-byte packet, the first at cycle %0d",
                            west_stalls - stalls, first_stall));
    packet.bad_crc = 1;
    packet.build();
    send(packet);
    body.delete();
    for (int i = 0; i < 1469; i++)
      body.push_back(8'h00);
    body[0] = TYPE_HEARTBEAT;
    body[2] = 8'h05;
    body[3] = 8'hBD;
    send(raw(a.assoc, body, 1, "1,481 bytes"));

    // more than 63 beats, and a chunk Length far past the end
    body.delete();
    for (int i = 0; i < 2088; i++)
      body.push_back(8'h00);
    body[0] = TYPE_HEARTBEAT;
    body[2] = 8'h08;
    body[3] = 8'h28;
    packet = raw(a.assoc, body, 1, "2,100 bytes");
    stalls = west_stalls;
    stall_mark = cycle;
    send(packet);
    drain();
    if (west_stalls != stalls)
      model.error($sformatf("west_tready dropped for %0d cycles during a 2,100-byte packet, the first at cycle %0d",
                            west_stalls - stalls, first_stall));
    send(raw(a.assoc, chunk_bytes(TYPE_HEARTBEAT, 0, 65535, 20), 1, "Length 65,535"));

    // exactly 1,480 bytes passes
    list.delete();
    for (int i = 0; i < 72; i++)
      list.push_back(a.message(i % a.count));
    list.push_back(a.message(0, 12));
    packet = a.packet(list, "1,480 bytes");
    if (packet.bytes.size() != 1480)
      model.error($sformatf("bench: the largest packet has %0d bytes", packet.bytes.size()));
    send(packet);

    // chunk outcomes: duplicate, beyond, repeated in one packet, invalid stream, no padding
    send(a.one(a.sent[a.next_tsn - 3], "duplicate"));
    send(a.one(rcp_chunk::data(a.next_tsn + 256, 0, 0, 1, 1, 1, 4), "beyond"));
    list.delete();
    list.push_back(a.message(1));
    list.push_back(list[0]);
    list.push_back(a.message(2));
    send(a.packet(list, "same TSN twice"));
    send(a.one(rcp_chunk::data(a.next_tsn, 16'(a.count), 0, 0, 1, 1, 4), "invalid stream"));
    a.next_tsn++;
    list.delete();
    list.push_back(a.message(3, 1));
    packet = a.packet(list, "no padding");
    packet.trim_padding = 1;
    packet.build();
    send(packet);
    list.delete();
    for (int i = 0; i < 5; i++)
      list.push_back(a.message(i % a.count, i + 1));
    send(a.packet(list, "odd lengths"));
    quiet(100);
    init_with_data_case();
    verdict_hold_case(a);
    end_test();
  endtask

  task automatic test_verdict_hold();
    rcp_peer a = new(9'd5, 32'hC4EC_0001, 32'hC4EC_0002, 32'd2000, 0, 8);
    start(8000);
    set_context(a);
    verdict_hold_case(a);
    end_test();
  endtask

  // verdict_hold: with the descriptor link held off, maximum packets of minimum chunks fill the
  // record queue, so the verdicts behind them wait for room while later packets are judged. A
  // request that follows at once must act after the last packet: a counter read counts it, and
  // an invalidate leaves its chunk delivered.
  task automatic verdict_hold_case(rcp_peer a);
    for (int round = 0; round < 4; round++) begin
      rcp_packet held;
      desc_ready_percent = 0;
      for (int i = 0; i < 3; i++) begin
        send(messages(a, 73));
        send(messages(a, 1));
      end
      held = messages(a, 1);
      send(held);
      for (int wait_cycles = 0; wait_cycles < 300 && held.last_cycle < 0; wait_cycles++)
        @(negedge clk);
      idle(20);
      desc_ready_percent = 100;
      case (round % 2)
        0: request(rcp_packet::request(OP_READ_COUNTER, next_id(), 16'(CNT_CHUNK_NEW)), 4000, round / 2);
        default: request(rcp_packet::request(OP_INVALIDATE, next_id(), 16'(a.assoc)), 4000, round / 2);
      endcase
      if (model.delivered_by(held) < 0)
        model.error($sformatf("verdict_hold round %0d: the packet ahead of the request was not delivered before the reply",
                              round));
      quiet(100);
      if (round % 2 == 1)
        set_context(a);
    end
  endtask

  // more associations than the context file holds
  task automatic test_misses();
    rcp_peer peers[$];
    rcp_chunk held[$];
    int total = 65;
    start(16000);
    for (int k = 0; k < total; k++) begin
      rcp_peer peer = new(9'(7 * k), 32'hF111_0000 + k, 32'hF222_0000 + k, 32'd100, 16 * k, 4);
      peers.push_back(peer);
      set_context(peer);
    end

    // open_message_rows: every association opens a three-fragment message at its point, then
    // all middle fragments, then all last fragments, none of them refused
    for (int k = 0; k < total; k++) begin
      rcp_chunk message[$];
      peers[k].fragments(0, 3, 0, message);
      send(peers[k].one(message[0], "first fragment"));
      held.push_back(message[1]);
      held.push_back(message[2]);
    end
    for (int k = 0; k < total; k++)
      send(peers[k].one(held[2 * k], "middle fragment"));
    for (int k = 0; k < total; k++)
      send(peers[k].one(held[2 * k + 1], "last fragment"));
    quiet(300);
    read_counter(CNT_CHUNK_REFUSED);
    read_counter(CNT_CHUNK_NEW);

    // a loss in every association, chunks past it, then the lost chunk, with evictions between
    held.delete();
    for (int k = 0; k < total; k++) begin
      rcp_chunk list[$];
      held.push_back(peers[k].message(0));
      list.push_back(peers[k].message(1));
      list.push_back(peers[k].message(0));
      send(peers[k].packet(list, "past a loss"));
    end
    quiet(400);
    for (int k = 0; k < total; k++)
      send(peers[k].one(held[k], "lost chunk"));
    quiet(400);
    recover(peers);
    read_counter(CNT_FILL);
    if (model.read_value[CNT_FILL] < 4 * (total - 40))
      model.error($sformatf("only %0d context-file misses for %0d associations in turn", model.read_value[CNT_FILL], total));
    refill_no_gap_case(peers);
    final_checks();

    // fill_flood: context fills among one-beat packets of hot associations
    start(cycle + 9000);
    fill_flood_case();
    miss_runs_case();
    end_test();
  endtask

  // refill_no_gap: an association with nothing received above its point leaves the context file,
  // comes back for a packet without DATA while the SACK of its lone packet waits, and then sends
  // another lone packet. No gap opened or closed, so both SACKs wait for the delayed-ACK time.
  // The two rounds put the point at offsets 250 and 71 of the window.
  task automatic refill_no_gap_case(rcp_peer others[$]);
    bit [31:0] points[2] = '{32'd65784, 32'd5189};
    int delay = 400;
    write_register(REG_DELAYED_ACK, delay);
    foreach (points[round]) begin
      rcp_peer x = new(9'(141 + round), 32'hF1E0_0001 + round, 32'hF1E1_0001 + round, points[round], 1000 + 4 * round, 4);
      rcp_packet lone;
      rcp_packet next;
      string what = $sformatf("refill_no_gap round %0d", round);
      set_context(x);
      lone = messages(x, 1);
      send(lone);
      drain();
      idle(16);

      // sixteen other associations push it out of the context file
      for (int k = 0; k < 16; k++)
        send(with_controls(others[4 * k], TYPE_HEARTBEAT, 0, others[4 * k].local_tag));
      send(with_controls(x, TYPE_HEARTBEAT, 0, x.local_tag));
      expect_sack(x, lone, delay / 2, 1, x.next_tsn - 1, 0, {what, ", first packet"});
      idle(50);
      next = messages(x, 1);
      send(next);
      expect_sack(x, next, delay / 2, 1, x.next_tsn - 1, 0, {what, ", second packet"});
    end
    write_register(REG_DELAYED_ACK, DELAYED_ACK_RESET);
  endtask

  task automatic test_refill_no_gap();
    rcp_peer others[$];
    start(8000);
    for (int k = 0; k < 64; k++) begin
      rcp_peer peer = new(9'(7 * k), 32'hF111_0000 + k, 32'hF222_0000 + k, 32'd100, 16 * k, 4);
      others.push_back(peer);
      if (k % 4 == 0)
        set_context(peer);
    end
    refill_no_gap_case(others);
    end_test();
  endtask

  // Six cold associations miss one after another while two hot ones send one-beat packets back
  // to back. Each such packet brings one first pair per cycle, so a lane cycle lost to a fill is
  // only made up when the input pauses. Forty other associations are used in between, so that
  // the cold ones have left the context file at any size.
  task automatic fill_flood_case();
    rcp_peer hot[$];
    rcp_peer cold[$];
    rcp_packet packet;
    rcp_packet flood_first;
    rcp_packet tail_first;
    longint tail_beats = 0;
    longint flood_beats = 0;
    longint stalls;
    bit [31:0] fills_before;
    real measured;
    for (int k = 0; k < 6; k++) begin
      rcp_peer peer = new(9'(130 + 3 * k), 32'hF10D_0000 + k, 32'hF10E_0000 + k, 32'd5000 + 32'(700 * k),
                          200 + 4 * k, 4);
      cold.push_back(peer);
      set_context(peer);
    end
    for (int k = 0; k < 2; k++) begin
      rcp_peer peer = new(9'(170 + k), 32'hF10F_0000 + k, 32'hF110_0000 + k, 32'hFFFF_FFC0 + 32'(16 * k),
                          240 + 4 * k, 4);
      hot.push_back(peer);
      set_context(peer);
    end
    for (int k = 0; k < 40; k++) begin
      rcp_peer other = new(9'(300 + k), 32'hF111_0000 + k, 32'hF112_0000 + k, 32'd900, 400 + k, 1);
      set_context(other);
      send(messages(other, 1));
    end
    foreach (hot[k])
      send(messages(hot[k], 1));
    quiet(300);
    read_counter(CNT_FILL);
    fills_before = model.read_value[CNT_FILL];
    stalls = west_stalls;
    stall_mark = cycle;

    // one cold packet after every twelve hot ones, then hot packets alone
    for (int i = 0; i < 6; i++) begin
      for (int j = 0; j < 12; j++) begin
        packet = messages(hot[j % 2], 1, j % 4);
        send(packet);
        flood_beats += packet.beats();
        if (flood_first == null)
          flood_first = packet;
      end
      packet = messages(cold[i], 1, i % 4);
      send(packet);
      flood_beats += packet.beats();
    end
    for (int j = 0; j < 160; j++) begin
      packet = messages(hot[j % 2], 1, j % 4);
      send(packet);
      flood_beats += packet.beats();
      if (j == 32)
        tail_first = packet;
      if (j >= 32)
        tail_beats += packet.beats();
    end
    while (tail_first.first_cycle < 0)
      @(negedge clk);
    $display("fill_flood: west_tready low for %0d cycles among the fills, the first at cycle %0d",
             west_stalls - stalls, west_stalls > stalls ? first_stall : -1);
    drain();
    $display("FIGURE input_bits_per_cycle_fills %0.2f", rate(flood_first, packet, flood_beats));
    measured = rate(tail_first, packet, tail_beats);
    $display("FIGURE input_bits_per_cycle_after_fills %0.2f", measured);
    if (measured < 256.0)
      model.error($sformatf("fill_flood: input rate %0.2f bits per cycle on hot associations after the fills, below 256",
                            measured));
    quiet(300);
    read_counter(CNT_FILL);
    $display("fill_flood: %0d context-file misses during the flood", model.read_value[CNT_FILL] - fills_before);
    if (model.read_value[CNT_FILL] - fills_before < 6)
      model.error($sformatf("fill_flood: %0d context-file misses during the flood, expected at least 6",
                            model.read_value[CNT_FILL] - fills_before));
  endtask

  task automatic test_fill_flood();
    start(9000);
    fill_flood_case();
    end_test();
  endtask

  // random readiness on every output
  task automatic test_backpressure();
    rcp_peer peers[$];
    start(24000);
    for (int k = 0; k < 4; k++) begin
      rcp_peer peer = new(9'(7 + 50 * k), 32'hBAC0_0000 + k, 32'hBAC1_0000 + k, 32'd4000 * k, 32 * k, 8);
      peers.push_back(peer);
      set_context(peer);
    end
    east_ready_percent = 60;
    desc_ready_percent = 50;
    south_ready_percent = 40;
    for (int i = 0; i < 160; i++) begin
      rcp_peer peer = peers[$urandom_range(peers.size() - 1)];
      rcp_chunk list[$];
      int chunks = $urandom_range(1, 12);
      for (int k = 0; k < chunks; k++)
        list.push_back($urandom_range(9) == 0 ? peer.unordered($urandom_range(7)) : peer.message($urandom_range(7)));
      if ($urandom_range(9) == 0 && list.size() > 1)
        list.delete($urandom_range(list.size() - 1));
      if ($urandom_range(9) == 0)
        list.push_back(rcp_chunk::control(TYPE_HEARTBEAT, 0, 8));
      send(peer.packet(list), $urandom_range(3) == 0 ? $urandom_range(1, 6) : 0);
      if (i % 40 == 39) begin
        drain();
        foreach (peers[k])
          if (model.open_chunks(peers[k].assoc) == 0)
            resend_missing(peers[k]);
        read_counter(CNT_DESCRIPTOR);
      end
    end
    drain();
    east_ready_percent = 100;
    desc_ready_percent = 100;
    south_ready_percent = 100;
    recover(peers);

    // each output held off for 400 cycles while traffic and a request go on
    for (int held = 0; held < 3; held++) begin
      east_ready_percent = held == 0 ? 0 : 100;
      desc_ready_percent = held == 1 ? 0 : 100;
      south_ready_percent = held == 2 ? 0 : 100;
      for (int i = 0; i < 40; i++) begin
        rcp_peer peer = peers[i % peers.size()];
        if (i == 20)
          send(rcp_packet::request(OP_READ_COUNTER, next_id(), 16'(CNT_DESCRIPTOR)));
        if (i % 8 == 5)
          send(with_controls(peer, TYPE_HEARTBEAT, 0, peer.local_tag, 1));
        else if (i % 8 == 2)
          send(messages(peer, 40, $urandom_range(7)));
        else
          send(messages(peer, $urandom_range(1, 3), $urandom_range(7)));
      end
      idle(400);
      east_ready_percent = 100;
      desc_ready_percent = 100;
      south_ready_percent = 100;
      quiet(100);
    end

    // sixteen streams open messages above a gap, continued by later packets
    begin
      rcp_peer wide = new(9'd250, 32'hBAC2_0001, 32'hBAC2_0002, 32'd60000, 3500, 16);
      rcp_chunk lost;
      rcp_chunk parts[16][$];
      rcp_chunk list[$];
      set_context(wide);
      lost = wide.message(0);
      for (int s = 0; s < 16; s++)
        wide.fragments(s, 3, s % 4 == 3, parts[s]);
      for (int piece = 0; piece < 3; piece++) begin
        list.delete();
        for (int s = 0; s < 16; s++)
          list.push_back(parts[s][piece]);
        send(wide.packet(list, "open messages above a gap"));
      end
      quiet(100);
      send(wide.one(lost, "gap filled"));
      peers.push_back(wide);
    end

    // Sixteen streams lose SSN 0 and 1 and park SSN 2 and 3 together, then SSN 1 parks ahead
    // of them and SSN 0 releases all. The second round shifts the TSNs by eight.
    for (int round = 0; round < 2; round++) begin
      rcp_peer deep = new(9'(251 + round), 32'hBAC3_0001 + round, 32'hBAC3_0101 + round,
                          32'd70000 + 32'(8 * round), 3600 + 16 * round, 16);
      rcp_chunk chain[16][$];
      rcp_chunk list[$];
      set_context(deep);
      for (int s = 0; s < 16; s++)
        for (int i = 0; i < 4; i++)
          chain[s].push_back(deep.message(s));
      for (int s = 0; s < 16; s++) begin
        list.delete();
        list.push_back(chain[s][2]);
        list.push_back(chain[s][3]);
        send(deep.packet(list, "SSN 2 and 3"));
      end
      quiet(100);
      for (int s = 0; s < 16; s++)
        send(deep.one(chain[s][1], "SSN 1"));
      quiet(100);
      for (int s = 0; s < 16; s++)
        send(deep.one(chain[s][0], "SSN 0"));
      peers.push_back(deep);
    end
    recover(peers);
    control_rate_case();
    end_test();
  endtask

  function automatic rcp_chunk_list part(rcp_chunk list[$], int from, int size);
    rcp_chunk_list result;
    for (int i = from; i < from + size && i < list.size(); i++)
      result.push_back(list[i]);
    return result;
  endfunction

  // open_messages_one_stream: two messages open on stream 0 while TSN 101 is missing
  task automatic open_messages_case();
    rcp_peer o = new(9'd23, 32'h0EDE_0031, 32'h0EDE_0032, 32'd100, 44, 2);
    rcp_chunk one_stream[$];
    int mark;
    set_context(o);
    one_stream.push_back(o.message(1));
    o.fragments(0, 2, 0, one_stream);
    o.fragments(0, 2, 1, one_stream);
    mark = model.delivered_log.size();
    send(o.one(one_stream[3]));
    send(o.one(one_stream[1]));
    send(o.one(one_stream[0]));
    send(o.one(one_stream[2]));
    send(o.one(one_stream[4]));
    quiet(100);
    check_order(o.assoc, mark, '{104, 102, 101, 103, 105}, "open_messages_one_stream");
    probe(o);
    quiet(100);
    check_last_sack(o.assoc, 105, 0, "open_messages_one_stream");
  endtask

  // tag_pool_full_store: five associations lose TSN 101 and get 102 to 356 one per packet on
  // 12 streams each, with no stall at the input
  task automatic tag_pool_case(string label = "tag_pool_full_store");
    rcp_peer pool[$];
    rcp_chunk chunks[5][$];
    longint stalls;
    for (int k = 0; k < 5; k++) begin
      rcp_peer peer = new(9'(30 + k), 32'h0F41_0000 + k, 32'h0F42_0000 + k, 32'd100, 3000 + 12 * k, 12);
      pool.push_back(peer);
      set_context(peer);
      for (int i = 0; i < 256; i++)
        chunks[k].push_back(peer.message(i % 12));
    end

    // A duplicate for each association first, so that the five are in the context file,
    // where the input rate is specified.
    foreach (pool[k])
      probe(pool[k]);
    quiet(100);
    stalls = west_stalls;
    stall_mark = cycle;
    for (int i = 1; i < 256; i++)
      foreach (pool[k])
        send(pool[k].one(chunks[k][i]));
    drain();
    if (west_stalls != stalls)
      model.error($sformatf("%s: west_tready dropped for %0d cycles, the first at cycle %0d", label,
                            west_stalls - stalls, first_stall));
    quiet(model.quiet_cycles + 20);
    await_still();
    foreach (pool[k])
      send(pool[k].one(chunks[k][0]));
    $display("%s: %0d chunks refused so far", label, model.stat_refused);
    recover(pool, 20);
  endtask

  // losses, retransmissions, fragments and the reorder limits
  task automatic test_reorder();
    rcp_peer a;
    rcp_peer b;
    rcp_peer filled[$];
    rcp_peer rows;
    rcp_peer opener;
    rcp_packet lost;
    rcp_packet burst[$];
    rcp_chunk list[$];
    rcp_chunk ordered[$];
    rcp_chunk unordered[$];
    rcp_chunk later[$];
    longint beats;
    real measured;
    int accepted;
    start(28000);
    a = new(9'd20, 32'h0EDE_0001, 32'h0EDE_0002, 32'd77, 0, 16);
    set_context(a);

    // release_second_gap: stream 0 expects SSN 4 at TSN 101, 102 and 104 park, then 101 and 103 come
    begin
      rcp_peer g = new(9'd22, 32'h0EDE_0021, 32'h0EDE_0022, 32'd96, 40, 1);
      int mark;
      set_context(g);
      for (int i = 0; i < 8; i++)
        list.push_back(g.message(0));
      for (int i = 0; i < 4; i++)
        send(g.one(list[i]));
      quiet(100);
      mark = model.delivered_log.size();
      send(g.one(list[5]));
      send(g.one(list[7]));
      send(g.one(list[4]));
      quiet(100);
      check_order(g.assoc, mark, '{101, 102}, "release_second_gap after TSN 101");
      check_last_sack(g.assoc, 102, 1, "release_second_gap after TSN 101");
      send(g.one(list[6]));
      quiet(100);
      check_order(g.assoc, mark, '{101, 102, 103, 104}, "release_second_gap after TSN 103");
      check_last_sack(g.assoc, 104, 0, "release_second_gap after TSN 103");
    end

    open_messages_case();

    // release_overtake: nine parked entries, then TSN 101 and 111 back to back
    begin
      rcp_peer v = new(9'd24, 32'h0EDE_0041, 32'h0EDE_0042, 32'd100, 46, 1);
      rcp_chunk chain[$];
      int mark;
      set_context(v);
      for (int i = 0; i < 11; i++)
        chain.push_back(v.message(0));
      for (int i = 1; i < 10; i++)
        send(v.one(chain[i]));
      quiet(100);
      mark = model.delivered_log.size();
      send(v.one(chain[0]));
      send(v.one(chain[10]));
      quiet(100);
      check_order(v.assoc, mark, '{101, 102, 103, 104, 105, 106, 107, 108, 109, 110, 111}, "release_overtake");
    end
    list.delete();

    // a lost middle fragment, ordered and unordered, with a later message behind it
    a.fragments(5, 3, 0, ordered);
    later.push_back(a.message(5));
    a.fragments(6, 3, 1, unordered);
    later.push_back(a.unordered(6));
    send(a.one(ordered[0]));
    send(a.one(ordered[2]));
    send(a.one(later[0]));
    send(a.one(unordered[0]));
    send(a.one(unordered[2]));
    send(a.one(later[1]));
    quiet(100);
    send(a.one(ordered[1]));
    send(a.one(unordered[1]));
    quiet(100);

    // unordered and ordered chunks of one stream interleaved, with a loss in each
    list.delete();
    for (int i = 0; i < 8; i++)
      list.push_back(i % 2 ? a.unordered(7) : a.message(7));
    foreach (list[i])
      if (i != 2 && i != 5)
        send(a.one(list[i]));
    quiet(100);
    send(a.one(list[5]));
    send(a.one(list[2]));
    quiet(100);

    // one lost packet in a sustained stream of maximum packets
    b = new(9'd21, 32'h0EDE_0011, 32'h0EDE_0012, 32'd3000, 16, 4);
    set_context(b);
    for (int i = 0; i < 10; i++)
      burst.push_back(messages(b, 73, 0));
    lost = burst[1];
    send(burst[0]);
    send(burst[2]);
    send(burst[3]);
    send(lost);
    beats = 0;
    for (int i = 4; i < 10; i++) begin
      send(burst[i]);
      beats += burst[i].beats();
    end
    drain();
    measured = rate(burst[4], burst[9], beats);
    $display("FIGURE input_bits_per_cycle_after_loss %0.2f", measured);
    if (measured < 256.0)
      model.error($sformatf("input rate %0.2f bits per cycle after the retransmission, below 256", measured));
    quiet(300);
    recover({b});

    tag_pool_case();

    // the store fills: five associations each lose their next TSN and send 255 more
    for (int k = 0; k < 5; k++) begin
      rcp_peer peer = new(9'(40 + k), 32'h0F11_0000 + k, 32'h0F12_0000 + k, 32'd50000 * k, 100 + 2 * k, 2);
      filled.push_back(peer);
      set_context(peer);
    end
    foreach (filled[k]) begin
      void'(filled[k].message(0));
      void'(filled[k].message(1));
      list.delete();
      for (int i = 0; i < 254; i++) begin
        list.push_back(filled[k].message(i % 2));
        if (list.size() == 64 || i == 253) begin
          send(filled[k].packet(list, "parks"));
          list.delete();
        end
      end
    end
    quiet(model.quiet_cycles + 20);
    await_still();
    foreach (filled[k])
      probe(filled[k]);
    quiet(100);
    $display("store: %0d chunks refused so far", model.stat_refused);
    recover(filled, 20);

    // 70 streams park, more than the 64 stream rows
    rows = new(9'd50, 32'h0F21_0000, 32'h0F22_0000, 32'd123456, 200, 80);
    set_context(rows);
    list.delete();
    ordered.delete();
    for (int s = 1; s <= 70; s++)
      ordered.push_back(rows.message(s));
    for (int s = 1; s <= 70; s++)
      list.push_back(rows.message(s));
    for (int i = 0; i < 70; i += 10)
      send(rows.packet(part(list, i, 10), "SSN 1 of 70 streams"));
    quiet(model.quiet_cycles + 20);
    await_still();
    probe(rows);
    quiet(100);
    accepted = 0;
    foreach (list[i])
      accepted += !model.missing(rows.assoc, list[i].tsn) && !model.open_tsn(rows.assoc, list[i].tsn);
    $display("rows: %0d of 70 parked chunks taken", accepted);
    if (accepted > 64)
      model.error($sformatf("%0d streams hold parked chunks, more than the 64 stream rows", accepted));
    recover({rows});

    // 65 open messages above the point, one more than the stream rows
    opener = new(9'd51, 32'h0F31_0000, 32'h0F32_0000, 32'd777, 400, 70);
    set_context(opener);
    begin
      rcp_chunk firsts[$];
      rcp_chunk rest[$];
      void'(opener.message(0));
      for (int s = 1; s <= 65; s++) begin
        rcp_chunk message[$];
        opener.fragments(s, 2, 0, message);
        firsts.push_back(message[0]);
        rest.push_back(message[1]);
      end
      for (int i = 0; i < 65; i += 13)
        send(opener.packet(part(firsts, i, 13), "first fragments above a gap"));
      quiet(model.quiet_cycles + 20);
      await_still();
      probe(opener);
      quiet(100);
      accepted = 0;
      foreach (firsts[i])
        accepted += model.delivered_tsn(opener.assoc, firsts[i].tsn);
      $display("open messages: %0d of 65 first fragments delivered above the gap", accepted);
      if (accepted > 64)
        model.error($sformatf("%0d messages open above the point, more than the 64 stream rows", accepted));
    end
    recover({opener});

    // fragments of one message 0 to 5 cycles apart
    for (int spacing = 0; spacing < 6; spacing++)
      for (int kind = 0; kind < 2; kind++) begin
        rcp_chunk message[$];
        a.fragments(8 + kind, 3, kind, message);
        foreach (message[i])
          send(a.one(message[i]), i == 0 ? 0 : spacing);
      end
    quiet(100);

    // parked first fragment released by the chunk ahead, at the point and above a loss
    for (int above = 0; above < 2; above++)
      for (int spacing = 0; spacing < 6; spacing++) begin
        rcp_chunk lost;
        rcp_chunk ahead;
        rcp_chunk message[$];
        if (above)
          lost = a.message(13);
        ahead = a.message(10);
        a.fragments(10, 2, 0, message);
        send(a.one(message[0]));
        send(a.one(ahead));
        send(a.one(message[1]), spacing);
        quiet(60);
        if (above) begin
          send(a.one(lost));
          quiet(60);
        end
      end

    // window_jump: the point jumps across the window's wrap
    begin
      rcp_peer single = new(9'd26, 32'h0EDE_0061, 32'h0EDE_0062, 32'd1017, 60, 4);
      rcp_peer pair = new(9'd27, 32'h0EDE_0071, 32'h0EDE_0072, 32'd2167, 64, 4);
      rcp_chunk chunks[$];
      rcp_chunk fill[$];
      set_context(single);
      set_context(pair);

      // alone, next missing TSN 1269
      for (int i = 0; i < 251; i++)
        chunks.push_back(single.unordered(i % 4));
      for (int i = 1; i < 251; i += 10)
        send(single.packet(part(chunks, i, 10), "above a lost chunk"));
      quiet(60);
      send(single.one(chunks[0], "fills the point"));

      // pair that also fills TSN 2385, next missing TSN 2404
      chunks.delete();
      for (int i = 0; i < 236; i++)
        chunks.push_back(pair.unordered(i % 4));
      for (int i = 1; i < 236; i += 10) begin
        rcp_chunk list[$];
        for (int k = i; k < i + 10 && k < 236; k++)
          if (k != 217)
            list.push_back(chunks[k]);
        send(pair.packet(list, "around two lost chunks"));
      end
      quiet(60);
      fill.delete();
      fill.push_back(chunks[0]);
      fill.push_back(chunks[217]);
      send(pair.packet(fill, "fills the point and the first gap"));
    end

    // pair_second_gap: the first pair of a packet fills the point at residue 240 and the only
    // gap below the wrap, at residue 200, and the point moves to the next missing TSN at residue
    // 230, so that the second missing TSN lies above a group of four received residues
    begin
      rcp_peer pair = new(9'd33, 32'h0EDE_00A1, 32'h0EDE_00A2, 32'd3055, 92, 4);
      rcp_chunk chunks[$];
      rcp_chunk fill[$];
      set_context(pair);
      for (int i = 0; i < 246; i++)
        chunks.push_back(pair.unordered(i % 4));
      for (int i = 1; i < 246; i += 10) begin
        rcp_chunk list[$];
        for (int k = i; k < i + 10 && k < 246; k++)
          if (k != 216)
            list.push_back(chunks[k]);
        send(pair.packet(list, "around two lost chunks"));
      end
      quiet(60);
      fill.push_back(chunks[0]);
      fill.push_back(chunks[216]);
      send(pair.packet(fill, "fills the point and the first gap"));
      quiet(model.quiet_cycles + 20);
      await_still();
      probe(pair);
      quiet(100);
      check_last_sack(pair.assoc, 32'd3301, 0, "pair_second_gap");
    end

    // second_unit_wrap: the chunk at the point comes in a one-beat packet right behind a packet
    // of another association, first of 21 chunks and then of 20, so that it shares its cycle
    // with a remaining record of that packet and in one of the rounds takes the second commit
    // unit. The point then moves from residue 200 across the wrap to residue 144. A third round
    // behind 21 chunks takes the second unit from residue 220 to residue 210.
    begin
      rcp_peer other = new(9'd25, 32'h0EDE_0091, 32'h0EDE_0092, 32'd4000, 76, 4);
      set_context(other);
      send(messages(other, 1));
      for (int round = 0; round < 3; round++) begin
        int above = round < 2 ? 200 : 246;
        bit [31:0] point = round < 2 ? 32'd712 : 32'd732;
        rcp_peer wide = new(9'(28 + round), 32'h0EDE_0081 + round, 32'h0EDE_0181 + round, point,
                            round < 2 ? 68 + 4 * round : 84, 4);
        rcp_chunk chunks[$];
        set_context(wide);
        for (int i = 0; i < above; i++)
          chunks.push_back(wide.unordered(i % 4));
        for (int i = 1; i < above; i += 10)
          send(wide.packet(part(chunks, i, 10), "above the point"));
        quiet(60);
        send(messages(other, 21 - round % 2));
        send(wide.one(chunks[0], "fills the point"));
        quiet(model.quiet_cycles + 20);
        await_still();
        probe(wide);
        quiet(100);
        check_last_sack(wide.assoc, point + 32'(above), 0, $sformatf("second_unit_wrap round %0d", round));
      end
    end
    final_checks();

    // tag_pool_after_open, after a reset
    start(cycle + 16000);
    tag_pool_after_open();
    final_checks();

    // packet_rows, after a reset
    start(cycle + 4000);
    packet_rows_case();
    watchdog_cycles = cycle + 16000;
    all_rows_case();
    open_slot_case();
    two_unordered_case();
    point_without_room_case();
    final_checks();

    // point_after_first_pair, after a reset
    start(cycle + 8000);
    point_after_first_pair_case();
    end_test();
  endtask

  // packet_rows: right after a core reset, which starts the tags at 0, one association loses SSN 0
  // of its stream and parks SSN 1 to 62 in a packet each, so that packet row p holds tag p. The lost
  // chunk then releases all 62, each with a descriptor that names its row's tag.
  task automatic packet_rows_case();
    rcp_peer rows = new(9'd52, 32'h0F51_0001, 32'h0F51_0002, 32'd900, 500, 1);
    rcp_chunk lost;
    rcp_chunk parked[$];
    int taken = 0;
    set_context(rows);
    lost = rows.message(0);
    for (int i = 0; i < 62; i++)
      parked.push_back(rows.message(0));
    foreach (parked[i])
      send(rows.one(parked[i], "parks"), i == 0 ? 0 : 8);
    quiet(100);
    foreach (parked[i])
      taken += !model.missing(rows.assoc, parked[i].tsn) && !model.open_tsn(rows.assoc, parked[i].tsn);
    $display("packet_rows: %0d of 62 parked chunks taken", taken);
    send(rows.one(lost, "releases the parked chunks"));
    quiet(200);
    recover({rows});
  endtask

  task automatic test_packet_rows();
    start(4000);
    packet_rows_case();
    end_test();
  endtask

  // tag_pool_after_open: the tag_pool_full_store case right after the open-messages case
  task automatic tag_pool_after_open();
    open_messages_case();
    tag_pool_case("tag_pool_after_open");
    tag_pool_states();
  endtask

  // tag_pool_states: tag_pool_full_store again from three further states of the packet table,
  // the tags and the reorder store, each left by a different number of packets whose chunks
  // park behind a lost chunk and are then released
  task automatic tag_pool_states();
    int leads[3] = '{3, 10, 17};
    foreach (leads[n]) begin
      rcp_peer lead = new(9'(40 + n), 32'h0F43_0000 + n, 32'h0F44_0000 + n, 32'd500, 3100 + 8 * n, 8);
      rcp_chunk lost;
      set_context(lead);
      lost = lead.message(0);
      for (int i = 0; i < leads[n]; i++)
        send(messages(lead, 1 + i % 3));
      send(lead.one(lost, "fills the point"));
      quiet(100);
      tag_pool_case($sformatf("tag_pool_states, %0d packets before", leads[n] + 1));
    end
  endtask

  task automatic test_tag_pool_after_open();
    start(16000);
    tag_pool_after_open();
    end_test();
  endtask

  // the review findings at the ports
  task automatic test_review();
    rcp_peer a;
    rcp_peer b;
    rcp_peer c;
    rcp_peer s;
    rcp_packet big;
    rcp_packet tail;
    rcp_packet copy;
    rcp_packet packets[$];
    rcp_chunk list[$];
    rcp_peer pair[$];
    rcp_sack sack;
    longint beats;
    longint worst = 0;
    real measured;
    start(16000);
    a = new(9'd60, 32'h4E01_0001, 32'h4E01_0002, 32'd10, 0, 8);
    b = new(9'd61, 32'h4E02_0001, 32'h4E02_0002, 32'd20, 8, 8);
    set_context(a);
    set_context(b);
    pair = '{a, b};

    // finding 1: a maximum packet of minimum chunks of a, then one-beat packets of b, both hot.
    // The second DATA packet of b makes its SACK due while a has none due, so that SACK must
    // leave within SACK_LIMIT cycles once the maximum packet has committed. A duplicate for
    // each association first acknowledges whatever it has left.
    for (int round = 0; round < 3; round++) begin
      longint delivered;
      foreach (pair[k]) begin
        rcp_packet duplicate = pair[k].one(rcp_chunk::data(model.point(pair[k].assoc), 0, 0, 1, 1, 1, 4), "probe");
        send(duplicate);
        expect_sack(pair[k], duplicate, 0, 0, model.point(pair[k].assoc), 0, $sformatf("finding 1 round %0d probe", round));
      end
      send(messages(b, 1));
      quiet(100);
      big = messages(a, 73);
      tail = messages(b, 1);
      send(big);
      send(tail);
      send(messages(b, 1));
      send(messages(b, 1));
      drain();
      await_delivery({big, tail}, delivered, "finding 1");
      await_sack(b, tail, 0, delivered, $sformatf("finding 1 round %0d", round), sack);
      if (sack != null)
        if (sack.cycle - tail.last_cycle > worst)
          worst = sack.cycle - tail.last_cycle;
      quiet(100);
    end
    $display("FIGURE first_pair_sack_latency %0d", worst);

    // finding 2: 1,480-byte packets of minimum chunks back to back, the second a copy
    for (int i = 0; i < 72; i++)
      list.push_back(a.message(i % 8));
    list.push_back(a.message(0, 12));
    big = a.packet(list, "1,480 bytes");
    copy = a.packet(list, "1,480 bytes again");
    list.delete();
    for (int i = 0; i < 72; i++)
      list.push_back(a.message(i % 8));
    list.push_back(a.message(1, 12));
    tail = a.packet(list, "next 1,480 bytes");
    send(big);
    send(copy);
    send(tail);
    drain();
    measured = rate(big, tail, big.beats() * 3);
    $display("FIGURE input_bits_per_cycle_largest %0.2f", measured);
    if (measured < 256.0)
      model.error($sformatf("input rate %0.2f bits per cycle over 1,480-byte packets, below 256", measured));
    quiet(200);

    // finding 6: two streams in one SSN bank
    c = new(9'd62, 32'h4E03_0001, 32'h4E03_0002, 32'd30, 1024, 1040);
    set_context(c);
    beats = 0;
    packets.delete();
    for (int i = 0; i < 24; i++) begin
      list.delete();
      for (int k = 0; k < 9; k++)
        list.push_back(c.message((k % 2 == 0) ? 0 : ((i % 2 == 0) ? 8 : 1024)));
      packets.push_back(c.packet(list, "two streams"));
      send(packets[i]);
      beats += packets[i].beats();
    end
    drain();
    measured = rate(packets[0], packets[23], beats);
    $display("FIGURE input_bits_per_cycle_same_bank %0.2f", measured);
    if (measured < 256.0)
      model.error($sformatf("input rate %0.2f bits per cycle on two streams of one bank, below 256", measured));
    quiet(200);

    // stale_offset: point 100, TSN 101 twice back to back, then 102 to 356 one per packet,
    // after which the last SACK must show 356 and not 357
    s = new(9'd63, 32'h4E04_0001, 32'h4E04_0002, 32'd100, 300, 1);
    set_context(s);
    list.delete();
    list.push_back(s.message(0));
    send(s.packet(list, "TSN 101"));
    send(s.packet(list, "TSN 101 again"));
    quiet(100);
    check_last_sack(s.assoc, 101, 0, "stale_offset after TSN 101 twice");
    for (int i = 102; i <= 356; i++)
      send(messages(s, 1, 0));
    quiet(model.quiet_cycles + 20);
    await_still();
    probe(s);
    quiet(100);
    check_last_sack(s.assoc, 356, 0, "stale_offset after TSN 356");

    // the same with the real TSN 357 sent at once, 256 past the point
    s = new(9'd64, 32'h4E05_0001, 32'h4E05_0002, 32'd100, 304, 4);
    set_context(s);
    list.delete();
    list.push_back(s.message(0));
    send(s.packet(list, "TSN 101"));
    send(s.packet(list, "TSN 101 again"));
    for (int i = 102; i < 357; i++)
      void'(s.message(1));
    list.delete();
    list.push_back(s.unordered(2));
    send(s.packet(list, "TSN 357"));
    quiet(200);
    if (!model.delivered_tsn(s.assoc, 357))
      model.error("TSN 357 was not delivered after TSN 101 came twice");
    recover({s});

    // finding 5: core reset in mid-traffic, a packet for a hot association at the release
    for (int i = 0; i < 20; i++)
      send(messages(i % 2 ? a : b, 3));
    while (west_accepted_packets < 8)
      @(negedge clk);
    send_queue.delete();
    send_gap.delete();
    core_reset(4, messages(a, 1));
    wait_ready();
    quiet(200);
    read_counter(CNT_INVALID_ASSOCIATION);
    read_counter(CNT_RECEIVED);
    if (model.read_value[CNT_INVALID_ASSOCIATION] != 1)
      model.error("the packet for a previously hot association was not dropped as invalid after the reset");
    set_context(a);
    for (int i = 0; i < 4; i++)
      send(messages(a, 2));

    // backlog: SACKs built from the context file during a burst of one-beat packets
    start(cycle + 6000);
    backlog_case();
    first_pair_queue_case();

    // first_pair_holds, after a reset
    start(cycle + 9000);
    first_pair_holds_case();

    // sack_snapshot_commit, after a reset
    start(cycle + 24000);
    sack_snapshot_commit_case();
    end_test();
  endtask

  // SACK contents and when they are due
  task automatic await_sack(rcp_peer peer, rcp_packet cause, bit lone, longint ready, string what,
                            output rcp_sack sack);
    longint deadline;
    while (cause.last_cycle < 0)
      @(negedge clk);
    deadline = sack_deadline(cause, lone, ready);
    // a SACK with four gap blocks takes four beats
    sack = model.first_sack(peer.assoc, cause.last_cycle);
    while (sack == null && cycle <= deadline + 4) begin
      @(negedge clk);
      sack = model.first_sack(peer.assoc, cause.last_cycle);
    end
    if (sack == null)
      model.error($sformatf("%s: no SACK for assoc %0d by cycle %0d, %0d cycles after the packet's last beat",
                            what, peer.assoc, deadline, deadline - cause.last_cycle));
    else if (sack.cycle > deadline)
      model.error($sformatf("%s: SACK for assoc %0d left %0d cycles after the packet's last beat, %0d past its deadline",
                            what, peer.assoc, sack.cycle - cause.last_cycle, sack.cycle - deadline));
  endtask

  task automatic expect_sack(rcp_peer peer, rcp_packet cause, int earliest, bit lone,
                             bit [31:0] cumulative, int blocks, string what, input longint ready = -1);
    rcp_sack sack;
    await_sack(peer, cause, lone, ready, what, sack);
    if (sack == null)
      return;
    if (sack.cycle - cause.last_cycle < earliest)
      model.error($sformatf("%s: SACK %0d cycles after the packet, earlier than %0d", what, sack.cycle - cause.last_cycle, earliest));
    if (sack.cumulative != cumulative || sack.blocks != blocks)
      model.error($sformatf("%s: SACK with cum %0d and %0d gap blocks, expected %0d and %0d", what,
                            sack.cumulative, sack.blocks, cumulative, blocks));
  endtask

  task automatic test_sack();
    rcp_peer a;
    rcp_peer many[$];
    rcp_packet p;
    rcp_packet q;
    rcp_packet round_packets[$];
    rcp_chunk list[$];
    rcp_chunk skipped;
    rcp_sack sack;
    longint from;
    longint delivered;
    int false_gaps;
    int delay = 100;
    int pause = delay + COMMIT_LIMIT + SACK_LIMIT;
    start(24000);
    write_register(REG_DELAYED_ACK, delay);
    a = new(9'd70, 32'h5AC0_0001, 32'h5AC0_0002, 32'd500, 0, 8);
    set_context(a);

    // one packet waits for the delayed-ACK time
    p = messages(a, 1);
    send(p);
    expect_sack(a, p, delay / 2, 1, a.next_tsn - 1, 0, "lone packet");
    begin
      rcp_peer other = new(9'd162, 32'h5AC0_0021, 32'h5AC0_0022, 32'd800, 700, 4);
      set_context(other);
      p = messages(other, 1);
      send(p);
      expect_sack(other, p, delay / 2, 1, other.next_tsn - 1, 0, "lone packet of association 162");
    end

    // the second packet makes it due
    idle(pause);
    p = messages(a, 2);
    send(p);
    idle(20);
    q = messages(a, 1);
    send(q);
    expect_sack(a, q, 0, 0, a.next_tsn - 1, 0, "second packet");
    await_cycle(sack_deadline(q, 0) + 4);
    if (model.sacks_for(a.assoc, p.last_cycle) != 1)
      model.error("more than one SACK for two packets in quick succession");

    // a duplicate makes it due
    idle(pause);
    p = messages(a, 1);
    send(p);
    drain();
    idle(pause);
    q = a.one(a.sent[a.next_tsn - 1], "duplicate");
    send(q);
    expect_sack(a, q, 0, 0, a.next_tsn - 1, 0, "duplicate");

    // a gap, and the gap closing
    idle(pause);
    skipped = a.message(1);
    p = messages(a, 1);
    send(p);
    expect_sack(a, p, 0, 0, skipped.tsn - 1, 1, "gap");
    idle(50);
    q = a.one(skipped, "gap filled");
    send(q);
    expect_sack(a, q, 0, 0, a.next_tsn - 1, 0, "gap closed");

    // five gaps, four blocks, nearest first
    idle(pause);
    list.delete();
    for (int i = 0; i < 11; i++)
      list.push_back(a.message(2));
    for (int i = 1; i < 11; i += 2) begin
      p = a.one(list[i]);
      send(p);
      idle(40);
    end
    await_sack(a, p, 0, -1, "fifth gap", sack);
    await_cycle(sack_deadline(p, 0) + 4);
    sack = model.last_sack(a.assoc);
    if (sack == null)
      model.error("no SACK after five gaps");
    else if (sack.blocks != 4 || sack.start[0] != 2 || sack.stop[0] != 2 || sack.start[3] != 8 || sack.stop[3] != 8)
      model.error($sformatf("five gaps gave %0d gap blocks, the first %0d to %0d", sack.blocks, sack.start[0], sack.stop[0]));
    for (int i = 0; i < 11; i += 2)
      send(a.one(list[i]));
    quiet(300);

    // the advertised window follows the register
    write_register(REG_A_RWND, 32'd12345);
    p = messages(a, 1);
    send(p);
    idle(10);
    q = messages(a, 1);
    send(q);
    expect_sack(a, q, 0, 0, a.next_tsn - 1, 0, "a_rwnd");
    sack = model.first_sack(a.assoc, q.last_cycle);
    if (sack != null)
      if (sack.a_rwnd != 32'd12345)
        model.error($sformatf("SACK advertises %0d after a_rwnd was set to 12345", sack.a_rwnd));

    // held_sack: a SACK built while the south link is held leaves over 300 cycles after a lone
    // packet that passed later, so the next packet makes a SACK due at once
    idle(pause);
    write_register(REG_DELAYED_ACK, 2000);
    south_ready_percent = 0;
    from = cycle;
    send(messages(a, 1));
    send(messages(a, 1));
    idle(100);
    p = messages(a, 1);
    send(p);
    idle(400);
    south_ready_percent = 100;
    idle(20);
    q = messages(a, 1);
    send(q);
    expect_sack(a, q, 0, 0, a.next_tsn - 1, 0, "held_sack");
    sack = model.first_sack(a.assoc, from);
    if (sack != null && sack.cumulative != a.next_tsn - 3)
      $display("NOTE held_sack: the held SACK shows TSN %0d, so it was built after the lone packet", sack.cumulative);
    write_register(REG_DELAYED_ACK, delay);

    // the shortest delayed-ACK time
    idle(pause);
    write_register(REG_DELAYED_ACK, 16);
    p = messages(a, 1);
    send(p);
    expect_sack(a, p, 8, 1, a.next_tsn - 1, 0, "delayed-ACK time 16");
    write_register(REG_DELAYED_ACK, delay);
    idle(pause);

    // early_commit_gap: packet A of 73 chunks (TSN 101 to 173), then one-beat packets B, C and D
    // back to back, with no gap in any SACK and 176 in a SACK after D. Whether D's SACK is due
    // at once or after the delayed-ACK time depends on when the SACK for B left.
    a = new(9'd69, 32'h5AC0_0011, 32'h5AC0_0012, 32'd100, 8, 1);
    set_context(a);
    from = cycle;
    for (int round = 0; round < 3; round++) begin
      round_packets.delete();
      round_packets.push_back(messages(a, 73));
      for (int i = 0; i < 3; i++)
        round_packets.push_back(messages(a, 1));
      foreach (round_packets[i])
        send(round_packets[i]);
      drain();
      await_delivery(round_packets, delivered, $sformatf("early_commit_gap round %0d", round));
      await_cycle(sack_deadline(round_packets[3], 1, delivered) + 4);
      check_last_sack(a.assoc, a.next_tsn - 1, 0, $sformatf("early_commit_gap round %0d", round));
    end
    false_gaps = 0;
    foreach (model.sack_log[i])
      if (model.sack_log[i].assoc == a.assoc && model.sack_log[i].cycle >= from && model.sack_log[i].blocks > 0)
        false_gaps++;
    if (false_gaps > 0)
      model.error($sformatf("%0d SACKs showed a gap behind in-order traffic", false_gaps));
    quiet(300);

    // the delayed-ACK time runs out while the association is invalidated, at a range of offsets
    write_register(REG_DELAYED_ACK, 16);
    begin
      rcp_peer late = new(9'd75, 32'h5AC3_0001, 32'h5AC3_0002, 32'd2000, 200, 4);
      rcp_peer busy = new(9'd76, 32'h5AC3_0011, 32'h5AC3_0012, 32'd3000, 210, 4);
      set_context(busy);
      for (int offset = 0; offset < 48; offset++) begin
        set_context(late);
        send(messages(late, 1));
        drain();
        idle(offset % 24);
        invalidate(late.assoc);
        if (offset >= 24) begin
          send(messages(busy, 2));
          send(messages(busy, 1));
        end
      end
    end
    write_register(REG_DELAYED_ACK, delay);
    quiet(300);

    // several associations due at once
    for (int k = 0; k < 4; k++) begin
      rcp_peer peer = new(9'(71 + k), 32'h5AC1_0000 + k, 32'h5AC2_0000 + k, 32'd1000 * k, 16 + 8 * k, 8);
      many.push_back(peer);
      set_context(peer);
    end
    for (int round = 0; round < 2; round++)
      foreach (many[k])
        send(messages(many[k], 2));
    list.delete();
    foreach (many[k]) begin
      skipped = many[k].message(0);
      send(messages(many[k], 1));
      list.push_back(skipped);
    end
    idle(100);
    foreach (many[k])
      send(many[k].one(list[k]));
    quiet(300);
    sack_meets_due_case();
    sack_behind_fills_case(96, "sack_behind_many_fills");
    sack_back_to_back_case();
    final_checks();

    // sack_split_packet, after a reset
    start(cycle + 4000);
    sack_split_packet_case();
    end_test();
  endtask

  // sack_behind_fills: two one-beat packets make a SACK due, and packets with a bad CRC of ten
  // cold associations in turn follow them back to back, each starting a context fill. The SACK
  // is held to the bound of SACK timing, since no other association has one due and the dropped
  // packets commit nothing. A snapshot that waits until the fills end leaves the SACK about
  // 180 cycles after 91 packets, close to its bound.
  task automatic sack_behind_fills_case(int packets = 91, string name = "sack_behind_fills");
    rcp_peer due = new(9'd150, 32'h5ACA_0001, 32'h5ACA_0002, 32'd2500, 620, 4);
    rcp_packet cold[$];
    rcp_packet cause;
    set_context(due);
    for (int k = 0; k < 10; k++) begin
      rcp_peer peer = new(9'(151 + k), 32'h5ACB_0000 + k, 32'h5ACC_0000 + k, 32'd3000, 630 + 4 * k, 4);
      set_context(peer);
      cold.push_back(messages(peer, 1, 0));
    end
    send(messages(due, 1, 0));
    quiet(100);
    cause = messages(due, 1, 0);
    send(cause);
    for (int i = 0; i < packets; i++)
      send(spoiled(cold[i % 10], 1, 0));
    expect_sack(due, cause, 0, 0, due.next_tsn - 1, 0, name);
    begin
      rcp_sack sack = model.first_sack(due.assoc, cause.last_cycle);
      if (sack != null)
        $display("%s: SACK %0d cycles after the packet's last beat", name, sack.cycle - cause.last_cycle);
    end
  endtask

  task automatic test_sack_behind_fills();
    start(4000);
    sack_behind_fills_case();
    end_test();
  endtask

  // sack_behind_many_fills: five more packets, which would hold a snapshot that waits until the
  // fills end past the bound of SACK timing
  task automatic test_sack_behind_many_fills();
    start(4000);
    sack_behind_fills_case(96, "sack_behind_many_fills");
    end_test();
  endtask

  task automatic test_sack_meets_due();
    start(8000);
    sack_meets_due_case();
    end_test();
  endtask

  // sack_meets_due: two one-beat packets of one association start a SACK build, and 0 to 7
  // cycles later two of another make a second SACK due while the first is built. A sack counter
  // read right behind them must count both SACKs, which leave before its reply.
  task automatic sack_meets_due_case();
    rcp_peer first = new(9'd91, 32'h5AC9_0001, 32'h5AC9_0002, 32'd3000, 600, 4);
    rcp_peer second = new(9'd92, 32'h5AC9_0011, 32'h5AC9_0012, 32'd7000, 610, 4);
    write_register(REG_DELAYED_ACK, 16);
    set_context(first);
    set_context(second);
    for (int spacing = 0; spacing < 8; spacing++) begin
      rcp_packet packets[4];
      rcp_peer peers[2] = '{first, second};
      string what = $sformatf("sack_meets_due, second pair %0d cycles behind", spacing);
      packets[0] = messages(first, 1);
      packets[1] = messages(first, 1);
      packets[2] = messages(second, 1);
      packets[3] = messages(second, 1);
      send(packets[0]);
      send(packets[1]);
      send(packets[2], spacing);
      send(packets[3]);
      request(rcp_packet::request(OP_READ_COUNTER, next_id(), 16'(CNT_SACK)));
      foreach (peers[k]) begin
        rcp_sack sack = null;
        foreach (model.sack_log[i])
          if (model.sack_log[i].assoc == peers[k].assoc && model.sack_log[i].cycle > packets[2 * k].last_cycle &&
              model.sack_log[i].cumulative == peers[k].next_tsn - 1) begin
            sack = model.sack_log[i];
            break;
          end
        if (sack == null)
          model.error($sformatf("%s: no SACK of assoc %0d for TSN %0d left before the reply", what, peers[k].assoc,
                                peers[k].next_tsn - 1));
        else if (model.read_value[CNT_SACK] < sack.number)
          model.error($sformatf("%s: the sack counter reads %0d, although SACK %0d left before the reply", what,
                                model.read_value[CNT_SACK], sack.number));
      end
      quiet(100);
    end
    write_register(REG_DELAYED_ACK, DELAYED_ACK_RESET);
  endtask

  // first_pair_backlog: six SACKs built from the context file during one-beat packets
  task automatic backlog_case();
    rcp_peer lone[$];
    rcp_peer flood;
    write_register(REG_DELAYED_ACK, 16);
    flood = new(9'd88, 32'h5AC4_0001, 32'h5AC4_0002, 32'd7000, 300, 4);
    set_context(flood);
    for (int k = 0; k < 6; k++) begin
      rcp_peer peer = new(9'(80 + k), 32'h5AC5_0000 + k, 32'h5AC6_0000 + k, 32'd8000 + 32'(100 * k),
                          310 + 4 * k, 4);
      lone.push_back(peer);
      set_context(peer);
      send(messages(peer, 1));
    end
    send(messages(flood, 1));
    quiet(300);
    foreach (lone[k])
      send(messages(lone[k], 1));
    for (int i = 0; i < 150; i++)
      send(messages(flood, 1, i % 4));
  endtask

  task automatic test_backlog();
    start(6000);
    backlog_case();
    end_test();
  endtask

  // first_pair_queue: with the context file full, a maximum packet drains its remaining
  // records in lane 0 beside the one-record first pairs of a one-beat flood, and a packet of a
  // cold association ends the flood. On this RTL its fill stops both lanes in its read and
  // eviction cycles, so that two first pairs wait, the second behind the first, each within
  // the commit limit.
  task automatic first_pair_queue_case();
    rcp_peer big = new(9'd140, 32'h7F01_0001, 32'h7F01_0002, 32'd4000, 500, 4);
    rcp_peer flood = new(9'd141, 32'h7F02_0001, 32'h7F02_0002, 32'd5000, 504, 4);
    rcp_peer cold = new(9'd142, 32'h7F03_0001, 32'h7F03_0002, 32'd6000, 508, 4);
    set_context(big);
    set_context(flood);
    set_context(cold);
    send(messages(big, 1, 0));
    send(messages(flood, 1, 0));
    send(messages(big, 73, 0));
    for (int i = 0; i < 24; i++)
      send(messages(flood, 1, i % 4));
    send(messages(cold, 1, 0));
    quiet(300);
  endtask

  task automatic test_first_pair_queue();
    start(6000);
    backlog_case();
    first_pair_queue_case();
    end_test();
  endtask

  // first_pair_holds: a maximum packet of minimum chunks drains its remaining records in lane 0
  // beside the one-record first pairs of a one-beat flood, while the fills of cold packets and
  // SACK snapshots stop the lanes. It runs in review.
  task automatic first_pair_holds_case();
    rcp_peer big;
    rcp_peer flood;
    rcp_peer lone[$];
    rcp_peer cold[$];
    write_register(REG_DELAYED_ACK, 16);

    // cold associations first, so that the hot ones are set last
    for (int k = 0; k < 15; k++) begin
      rcp_peer peer = new(9'(110 + k), 32'h6C01_0000 + k, 32'h6C02_0000 + k, 32'd9000 + 32'(50 * k),
                          400 + 4 * k, 4);
      cold.push_back(peer);
      set_context(peer);
      send(messages(peer, 1));
    end
    big = new(9'd100, 32'h6C03_0001, 32'h6C03_0002, 32'd3000, 340, 8);
    flood = new(9'd101, 32'h6C04_0001, 32'h6C04_0002, 32'd6000, 348, 8);
    set_context(big);
    set_context(flood);
    for (int k = 0; k < 4; k++) begin
      rcp_peer peer = new(9'(102 + k), 32'h6C05_0000 + k, 32'h6C06_0000 + k, 32'd7000 + 32'(100 * k),
                          360 + 4 * k, 4);
      lone.push_back(peer);
      set_context(peer);
    end
    send(messages(big, 1));
    send(messages(flood, 1));
    foreach (lone[k])
      send(messages(lone[k], 1));
    quiet(300);

    // a cold packet after every seventh flood packet
    for (int round = 0; round < 3; round++) begin
      send(messages(big, 73));
      foreach (lone[k])
        send(messages(lone[k], 1));
      for (int i = 0; i < 40; i++) begin
        send(messages(flood, 1, i % 8));
        if (i % 7 == 6)
          send(messages(cold[5 * round + i / 7], 1));
      end
      quiet(300);
    end
    write_register(REG_DELAYED_ACK, DELAYED_ACK_RESET);
  endtask

  task automatic test_first_pair_holds();
    start(9000);
    first_pair_holds_case();
    end_test();
  endtask

  // every opcode and status
  task automatic test_config();
    rcp_peer a;
    rcp_peer b;
    rcp_packet packet;
    rcp_chunk list[$];
    start(12000);
    read_register(REG_A_RWND);
    read_register(REG_DELAYED_ACK);
    read_counters();
    write_register(REG_A_RWND, 32'hCAFE_F00D);
    write_register(REG_DELAYED_ACK, 32'd4096);
    read_register(REG_A_RWND);
    read_register(REG_DELAYED_ACK);

    // statuses
    request(rcp_packet::request(8'h00, next_id(), 0));
    request(rcp_packet::request(8'h07, next_id(), 0));
    request(rcp_packet::request(8'h3F, next_id(), 0));
    request(rcp_packet::request(8'hC3, next_id(), 0));
    request(rcp_packet::request(OP_SET_CONTEXT, next_id(), 16'd512, 1, 2, 3, 0, 4));
    request(rcp_packet::request(OP_INVALIDATE, next_id(), 16'd600));
    request(rcp_packet::request(OP_READ_COUNTER, next_id(), 16'd16));
    request(rcp_packet::request(OP_WRITE_REGISTER, next_id(), 16'd2, 0, 0, 0, 0, 0, 32'd77));
    request(rcp_packet::request(OP_READ_REGISTER, next_id(), 16'hFFFF));
    request(rcp_packet::request(OP_SET_CONTEXT, next_id(), 16'd9, 1, 2, 3, 16'd10, 16'd0));
    request(rcp_packet::request(OP_SET_CONTEXT, next_id(), 16'd9, 1, 2, 3, 16'd4000, 16'd97));
    request(rcp_packet::request(OP_SET_CONTEXT, next_id(), 16'd9, 1, 2, 3, 16'd5000, 16'd1));
    read_register(REG_A_RWND);
    a = new(9'd9, 1, 2, 3, 4000, 96);
    send(messages(a, 1));

    // a request of several beats, whose further beats are ignored
    request(rcp_packet::request(OP_READ_REGISTER, next_id(), REG_DELAYED_ACK, 0, 0, 0, 0, 0, 0, 100));

    // set, use, invalidate with parked chunks, and set again
    a = new(9'd9, 32'hC0F1_0001, 32'hC0F1_0002, 32'd4000, 4095, 1);
    b = new(9'd10, 32'hC0F2_0001, 32'hC0F2_0002, 32'hFFFF_FFFE, 0, 4095);
    set_context(a);
    set_context(b);
    for (int i = 0; i < 5; i++)
      send(messages(b, 4));
    read_counter(CNT_DESCRIPTOR);
    read_counter(CNT_CHUNK_NEW);
    send(messages(a, 2));
    list.delete();
    void'(b.message(7));
    for (int i = 0; i < 6; i++)
      list.push_back(b.message(7));
    send(b.packet(list, "parks"));
    send(messages(b, 1, 9));
    read_counter(CNT_CHUNK_NEW);
    invalidate(b.assoc);
    send(messages(b, 1));
    invalidate(9'd300);
    quiet(200);
    read_counters();
    set_context(b);
    for (int i = 0; i < 5; i++)
      send(messages(b, 3));
    request(rcp_packet::request(OP_READ_COUNTER, next_id(), CNT_PASSED));

    // setting a valid association again clears its window
    send(messages(a, 1));
    set_context(a);
    for (int i = 0; i < 3; i++)
      send(messages(a, 1));
    read_counter(CNT_DESCRIPTOR);
    flush_rows_case();
    final_checks();

    // tag_reuse, after a reset
    start(cycle + 120000);
    tag_reuse_case();
    quiet(300);
    sack_before_request_case();
    end_test();
  endtask

  // flush_rows: association 293 opens a message at its point and sends the later fragments
  // once the open message is stored. Then, above a lost chunk, 32 of its streams open a message
  // each, so that the stream rows from 0 to 31 hold an open message and no parked chunk, and an
  // invalidate frees them all.
  task automatic flush_rows_case();
    rcp_peer c = new(9'd293, 32'hC0F3_0001, 32'hC0F3_0002, 32'd6000, 1000, 40);
    rcp_chunk message[$];
    set_context(c);
    c.fragments(0, 3, 0, message);
    foreach (message[i]) begin
      send(c.one(message[i], "fragment at the point"));
      idle(20);
    end
    quiet(100);
    void'(c.message(0));
    for (int stream = 1; stream <= 32; stream++) begin
      rcp_chunk halves[$];
      c.fragments(stream, 2, 0, halves);
      send(c.one(halves[0], "opens a message above a lost chunk"));
    end
    drain();
    quiet(100);
    invalidate(c.assoc);
    quiet(200);
  endtask

  // sack_before_request: two one-beat packets make a SACK due, and a counter read, an invalidate
  // or the BIST follows 0 to 7 cycles after them. The SACK must leave before the reply, and a
  // read of the sack counter must count it.
  task automatic sack_before_request_case();
    rcp_peer a = new(9'd95, 32'h5AC8_0001, 32'h5AC8_0002, 32'd900, 500, 4);
    string names[3] = '{"read", "invalidate", "BIST"};
    write_register(REG_DELAYED_ACK, 16);
    set_context(a);
    for (int kind = 0; kind < 3; kind++)
      for (int spacing = 0; spacing < (kind == 2 ? 1 : 8); spacing++) begin
        rcp_packet first = messages(a, 1);
        rcp_packet second = messages(a, 1);
        bit [31:0] last_tsn = a.next_tsn - 1;
        string what = $sformatf("sack_before_request, %s %0d cycles after the packets", names[kind], spacing);
        rcp_sack sack = null;
        send(first);
        send(second);
        case (kind)
          0: request(rcp_packet::request(OP_READ_COUNTER, next_id(), 16'(CNT_SACK)), 4000, spacing);
          1: request(rcp_packet::request(OP_INVALIDATE, next_id(), 16'(a.assoc)), 4000, spacing);
          default: request(rcp_packet::request(OP_START_BIST, next_id(), 0), 80000, spacing);
        endcase
        foreach (model.sack_log[i])
          if (model.sack_log[i].assoc == a.assoc && model.sack_log[i].cycle > first.last_cycle &&
              int'(model.sack_log[i].cumulative - last_tsn) >= 0) begin
            sack = model.sack_log[i];
            break;
          end
        if (sack == null)
          model.error($sformatf("%s: no SACK for TSN %0d left before the reply", what, last_tsn));
        else if (kind == 0 && model.read_value[CNT_SACK] < sack.number)
          model.error($sformatf("%s: the sack counter reads %0d, although SACK %0d left before the reply", what,
                                model.read_value[CNT_SACK], sack.number));
        quiet(100);
        if (kind == 1)
          set_context(a);
      end
  endtask

  task automatic test_sack_before_request();
    start(40000);
    sack_before_request_case();
    end_test();
  endtask

  // tag_reuse: a parked chunk holds its tag while 65,537 more frames pass, so the tags wrap
  task automatic tag_reuse_case();
    rcp_peer holder;
    rcp_peer flood;
    rcp_chunk first;
    rcp_chunk second;
    holder = new(9'd80, 32'h7A60_0001, 32'h7A60_0002, 32'd100, 0, 1);
    flood = new(9'd81, 32'h7A61_0001, 32'h7A61_0002, 32'd500, 8, 4);
    set_context(holder);
    set_context(flood);
    first = holder.message(0);
    second = holder.message(0);
    send(holder.one(second, "parks and holds its tag"));
    quiet(100);
    for (int i = 0; i < 65537; i++) begin
      while (send_queue.size() > 64)
        @(negedge clk);
      send(messages(flood, 1, i % 4));
    end
    drain();
    quiet(300);
    send(holder.one(first, "releases the parked chunk"));
  endtask

  task automatic test_tags();
    start(120000);
    tag_reuse_case();
    end_test();
  endtask

  // a chunk with its fields given, kept by the peer so that a retransmission can find it
  function automatic rcp_chunk chunk_at(rcp_peer peer, bit [31:0] tsn, int stream, int ssn, bit unordered,
                                        bit first, bit last, int payload = 1);
    rcp_chunk chunk = rcp_chunk::data(tsn, 16'(stream), 16'(ssn), unordered, first, last, payload);
    peer.sent[tsn] = chunk;
    if (int'(tsn - peer.next_tsn) >= 0)
      peer.next_tsn = tsn + 1;
    return chunk;
  endfunction

  function automatic void check_finished(rcp_packet packets[$], string what);
    foreach (packets[i])
      if (!model.finished_packet(packets[i]))
        model.error($sformatf("%s: the tag of %s never got its tag-done descriptor", what, packets[i].label));
  endfunction

  // open_slot_overwrite: the first pair of a second packet, which fills the point, commits
  // ahead of the first packet's later records, so that the unordered message of TSN 104 and
  // the first fragment of TSN 109 both reach the point. The middle fragment 105 must still
  // follow 104 on stream 0.
  task automatic open_slot_case();
    rcp_peer o = new(9'd9, 32'h0E5E_0001, 32'h0E5E_0002, 32'd100, 300, 8);
    rcp_chunk list[$];
    rcp_packet packets[$];
    int mark;
    set_context(o);
    mark = model.delivered_log.size();
    list.push_back(chunk_at(o, 101, 3, 0, 1, 1, 1));
    list.push_back(chunk_at(o, 102, 3, 0, 0, 1, 1));
    list.push_back(chunk_at(o, 103, 3, 1, 0, 1, 1));
    list.push_back(chunk_at(o, 104, 0, 0, 1, 1, 0));
    list.push_back(chunk_at(o, 106, 0, 0, 1, 0, 0));
    list.push_back(chunk_at(o, 107, 0, 0, 1, 0, 1));
    list.push_back(chunk_at(o, 108, 1, 0, 0, 1, 1));
    list.push_back(chunk_at(o, 109, 3, 2, 0, 1, 0));
    packets.push_back(o.packet(list, "TSN 101 to 109 without 105"));
    packets.push_back(o.one(chunk_at(o, 105, 0, 0, 1, 0, 0), "TSN 105"));
    send(packets[0]);
    send(packets[1]);
    quiet(100);
    check_order(o.assoc, mark, '{104, 105, 106, 107}, "open_slot_overwrite, stream 0", 0);
    check_finished(packets, "open_slot_overwrite");
    invalidate(o.assoc);
  endtask

  // two_unordered_messages: two unordered messages open at once on one stream, above a loss.
  // In A the message of TSN 110 takes a row of its own beside the open message of 116; in B
  // the last fragment of the second message lies behind a parked fragment of the first.
  task automatic two_unordered_case();
    rcp_peer o = new(9'd9, 32'h0E5F_0001, 32'h0E5F_0002, 32'd100, 300, 4);
    rcp_packet packet;
    rcp_chunk list[$];
    int mark;
    set_context(o);
    mark = model.delivered_log.size();
    send(o.one(chunk_at(o, 111, 0, 0, 1, 0, 0), "TSN 111"));
    send(o.one(chunk_at(o, 116, 0, 0, 1, 1, 0), "TSN 116"), 30);
    send(o.one(chunk_at(o, 110, 0, 0, 1, 1, 0), "TSN 110"), 30);
    packet = o.one(chunk_at(o, 112, 0, 0, 1, 0, 1), "TSN 112");
    send(packet, 60);
    quiet(100);
    check_order(o.assoc, mark, '{116, 110, 111, 112}, "two_unordered_messages A");
    check_finished('{packet}, "two_unordered_messages A");

    set_context(o);
    mark = model.delivered_log.size();
    send(o.one(chunk_at(o, 111, 0, 0, 1, 0, 0), "TSN 111"));
    list.push_back(chunk_at(o, 118, 0, 0, 1, 0, 1));
    list.push_back(chunk_at(o, 116, 0, 0, 1, 1, 0));
    list.push_back(chunk_at(o, 117, 0, 0, 1, 0, 0));
    packet = o.packet(list, "TSN 118, 116 and 117");
    send(packet, 40);
    drain();
    idle(100);
    read_counter(CNT_CHUNK_NEW);
    check_order(o.assoc, mark, '{116, 117, 118}, "two_unordered_messages B, before the reply");
    check_finished('{packet}, "two_unordered_messages B, before the reply");
    invalidate(o.assoc);
  endtask

  // point_without_room: association 12 never sends SSN 0 of its stream, so SSN 1 to 65 each
  // come at the point in a packet of their own and park. The 65th finds no packet row and is
  // discarded, and association 13 and an invalidate of 12 must still go on.
  task automatic point_without_room_case();
    rcp_peer a = new(9'd12, 32'h0E60_0001, 32'h0E60_0002, 32'd1000, 20, 2);
    rcp_peer c = new(9'd13, 32'h0E61_0001, 32'h0E61_0002, 32'd5000, 40, 2);
    rcp_packet parked[$];
    rcp_packet later[$];
    longint delivered;
    int discarded = 0;
    set_context(a);
    set_context(c);
    for (int ssn = 1; ssn <= 65; ssn++) begin
      rcp_packet packet = a.one(chunk_at(a, 32'd1000 + 32'(ssn), 0, ssn, 0, 1, 1), $sformatf("SSN %0d", ssn));
      parked.push_back(packet);
      send(packet, ssn == 1 ? 0 : 20);
    end
    later.push_back(messages(c, 1, 0));
    later.push_back(messages(c, 1, 0));
    send(later[0], 300);
    send(later[1]);
    await_delivery(later, delivered, "point_without_room");
    invalidate(a.assoc);
    foreach (parked[i])
      discarded += model.discarded_in(parked[i]);
    if (discarded != 1 || model.discarded_in(parked[64]) != 1)
      model.error($sformatf("point_without_room: %0d chunks discarded at the point, the 65th %0s", discarded,
                            model.discarded_in(parked[64]) == 1 ? "among them" : "not among them"));
    read_counter(CNT_CHUNK_REFUSED);
  endtask

  // all_rows: with nothing in flight, 64 packets each park one chunk above a lost point, and
  // then 64 streams each open a message above a lost point. Every packet row and every stream
  // row must be used.
  task automatic all_rows_case();
    rcp_peer rows = new(9'd53, 32'h0F52_0001, 32'h0F52_0002, 32'd1200, 540, 1);
    rcp_peer opener = new(9'd54, 32'h0F53_0001, 32'h0F53_0002, 32'd1300, 560, 65);
    rcp_chunk lost;
    rcp_chunk parked[$];
    rcp_chunk firsts[$];
    int taken = 0;
    int opened = 0;
    set_context(rows);
    set_context(opener);
    lost = rows.message(0);
    for (int i = 0; i < 64; i++)
      parked.push_back(rows.message(0));
    foreach (parked[i])
      send(rows.one(parked[i], "parks"), i == 0 ? 0 : 30);
    quiet(model.quiet_cycles + 20);
    await_still();
    probe(rows);
    quiet(100);
    foreach (parked[i])
      taken += !model.missing(rows.assoc, parked[i].tsn) && !model.open_tsn(rows.assoc, parked[i].tsn);
    if (taken != 64)
      model.error($sformatf("all_rows: %0d of 64 packets kept their parked chunk", taken));
    send(rows.one(lost, "releases the parked chunks"));

    void'(opener.message(0));
    for (int s = 1; s <= 64; s++) begin
      rcp_chunk message[$];
      opener.fragments(s, 2, 0, message);
      firsts.push_back(message[0]);
    end
    foreach (firsts[i])
      send(opener.one(firsts[i], "first fragment above a gap"), 30);
    quiet(100);
    foreach (firsts[i])
      opened += model.delivered_tsn(opener.assoc, firsts[i].tsn);
    if (opened != 64)
      model.error($sformatf("all_rows: %0d of 64 messages opened above the point on streams of their own", opened));
    recover({rows, opener});
  endtask

  // sack_back_to_back: one association sends one-beat packets back to back, so that one passes
  // in every cycle and a newer one always waits for its commit. A SACK is due after every second
  // packet, so SACKs may be no further apart than two packets and the bound of SACK timing.
  task automatic sack_back_to_back_case(int packets = 400);
    rcp_peer flood = new(9'd1, 32'h5ACD_0001, 32'h5ACD_0002, 32'd1000, 720, 1);
    rcp_packet sent[$];
    longint limit = 2 + COMMIT_LIMIT + SACK_LIMIT;
    longint previous;
    longint last;
    set_context(flood);
    for (int i = 0; i < packets; i++) begin
      sent.push_back(messages(flood, 1, 0));
      send(sent[i]);
    end
    drain();
    previous = sent[1].last_cycle;
    last = sent[packets - 1].last_cycle;
    await_cycle(last + limit);
    foreach (model.sack_log[i]) begin
      rcp_sack sack = model.sack_log[i];
      if (sack.assoc != flood.assoc || sack.cycle <= previous || previous >= last)
        continue;
      if (sack.cycle - previous > limit)
        break;
      previous = sack.cycle;
    end
    if (previous < last && (last - previous > limit || cycle - previous > limit))
      model.error($sformatf("sack_back_to_back: no SACK for assoc %0d in the %0d cycles after cycle %0d, while its packets passed back to back",
                            flood.assoc, limit, previous));
    quiet(100);
  endtask

  // init_with_data: a packet with tag 0 whose INIT has a DATA chunk behind it is dropped for its
  // tag, so the association's own packet with the same TSN is new
  task automatic init_with_data_case();
    rcp_peer x = new(9'd21, 32'hC0DE_0021, 32'hC0DE_0022, 32'd7000, 20, 1);
    rcp_chunk list[$];
    rcp_packet forged;
    bit [31:0] tag_fail;
    set_context(x);
    read_counter(CNT_TAG_FAIL);
    tag_fail = model.read_value[CNT_TAG_FAIL];
    list.push_back(rcp_chunk::control(TYPE_INIT, 0, 16));
    list.push_back(rcp_chunk::data(32'd7001, 0, 0, 0, 1, 1, 16));
    forged = x.packet(list, "INIT and DATA with tag 0");
    forged.vtag = 0;
    forged.build();
    send(forged);
    list.delete();
    list.push_back(x.message(0, 16));
    list.push_back(x.message(0, 16));
    send(x.packet(list, "TSN 7001 and 7002"));
    quiet(100);
    read_counter(CNT_TAG_FAIL);
    if (model.read_value[CNT_TAG_FAIL] != tag_fail + 1)
      model.error($sformatf("init_with_data: tag_fail rose by %0d, not 1", model.read_value[CNT_TAG_FAIL] - tag_fail));
  endtask

  // control_rate: two hot associations alternate packets of a HEARTBEAT ACK and ten minimum
  // DATA chunks (seven beats, no beat starting more than two chunks), offered back to back with
  // every output ready, so the input must keep the full rate
  task automatic control_rate_case(int packets = 60);
    rcp_peer pair[2];
    rcp_packet first;
    rcp_packet packet;
    longint beats = 0;
    longint stalls;
    real measured;
    east_ready_percent = 100;
    desc_ready_percent = 100;
    south_ready_percent = 100;
    foreach (pair[k]) begin
      pair[k] = new(9'(260 + k), 32'hC7A1_0000 + k, 32'hC7A2_0000 + k, 32'd9000 + 32'(1000 * k), 3700 + 8 * k, 8);
      set_context(pair[k]);
      send(messages(pair[k], 1));
    end
    quiet(100);
    stalls = west_stalls;
    stall_mark = cycle;
    for (int i = 0; i < packets; i++) begin
      rcp_chunk list[$];
      list.push_back(rcp_chunk::control(TYPE_HEARTBEAT_ACK, 0, 0));
      for (int k = 0; k < 10; k++)
        list.push_back(pair[i % 2].message(k % 8, 1));
      packet = pair[i % 2].packet(list, "HEARTBEAT ACK and ten DATA chunks");
      if (i == 0)
        first = packet;
      beats += packet.beats();
      send(packet);
    end
    drain();
    measured = rate(first, packet, beats);
    $display("FIGURE input_bits_per_cycle_controls %0.2f", measured);
    if (west_stalls != stalls)
      model.error($sformatf("control_rate: west_tready dropped for %0d cycles in %0d beats of packets with a control chunk, the first at cycle %0d",
                            west_stalls - stalls, beats, first_stall));
    quiet(300);
  endtask

  // reset_during_bist: a core reset of minimum length in each session of a BIST, 50, 12,000 and
  // 22,000 cycles after its request. The SRAM models report an access in the cycle before or
  // after a change of BIST enable.
  task automatic reset_during_bist_case();
    int points[3] = '{50, 12000, 22000};
    foreach (points[i]) begin
      rcp_packet request = rcp_packet::request(OP_START_BIST, next_id(), 0);
      send(request);
      while (request.last_cycle < 0)
        @(negedge clk);
      idle(points[i]);
      core_reset(4);
      wait_ready();
    end
  endtask

  // point_after_first_pair: association 30 parks 63 one-chunk packets behind its lost TSN 5001,
  // which leaves one packet row free. Association 9 then sends TSN 101 to 109 without 105, and
  // 105 and 110 in the next two packets, so that 105 commits ahead of 106 and 107 and those two
  // reach the point while they may have to park. The block may refuse any of them for lack of
  // room, but every chunk that a SACK acknowledges must be delivered, since the peer never sends
  // it again. Every chunk that the SACKs leave out is sent again, as the peer does after its
  // retransmission timer, and must then be delivered.
  task automatic point_after_first_pair_case();
    rcp_peer held = new(9'd30, 32'h0E62_0001, 32'h0E62_0002, 32'd5000, 100, 2);
    rcp_peer o = new(9'd9, 32'h0E63_0001, 32'h0E63_0002, 32'd100, 300, 8);
    rcp_chunk lost;
    rcp_chunk list[$];
    rcp_packet packets[$];
    rcp_packet parked[$];
    bit resent[bit [31:0]];
    longint from;
    int mark;
    int rounds = 0;
    int refused = 0;
    model.point_discards_allowed = 0;
    set_context(held);
    set_context(o);
    mark = model.delivered_log.size();
    from = cycle;

    lost = chunk_at(held, 5001, 0, 0, 0, 1, 1, 4);
    for (int ssn = 1; ssn <= 63; ssn++) begin
      parked.push_back(held.one(chunk_at(held, 32'd5001 + 32'(ssn), 0, ssn, 0, 1, 1, 4), $sformatf("SSN %0d", ssn)));
      send(parked[ssn - 1], ssn == 1 ? 0 : 20);
    end

    list.push_back(chunk_at(o, 101, 3, 0, 1, 1, 1));
    list.push_back(chunk_at(o, 102, 3, 0, 0, 1, 1));
    list.push_back(chunk_at(o, 103, 3, 1, 0, 1, 1));
    list.push_back(chunk_at(o, 104, 0, 0, 1, 1, 0));
    list.push_back(chunk_at(o, 106, 0, 0, 1, 0, 0));
    list.push_back(chunk_at(o, 107, 0, 0, 1, 0, 1));
    list.push_back(chunk_at(o, 108, 1, 0, 0, 1, 1));
    list.push_back(chunk_at(o, 109, 3, 2, 0, 1, 0));
    packets.push_back(o.packet(list, "P1, TSN 101 to 109 without 105"));
    packets.push_back(o.one(chunk_at(o, 105, 0, 0, 1, 0, 0), "P2, TSN 105"));
    packets.push_back(o.one(chunk_at(o, 110, 3, 2, 0, 0, 1), "P3, TSN 110"));
    foreach (packets[i])
      send(packets[i]);
    drain();
    $display("point_after_first_pair: P1 taken in cycles %0d to %0d, P2 in %0d, P3 in %0d",
             packets[0].first_cycle, packets[0].last_cycle, packets[1].last_cycle, packets[2].last_cycle);

    send(held.one(lost, "TSN 5001"), 300);
    quiet(200);
    check_order(held.assoc, mark, '{5001, 5002, 5003, 5004, 5005, 5006, 5007, 5008, 5009, 5010, 5011, 5012, 5013,
                                    5014, 5015, 5016, 5017, 5018, 5019, 5020, 5021, 5022, 5023, 5024, 5025, 5026,
                                    5027, 5028, 5029, 5030, 5031, 5032, 5033, 5034, 5035, 5036, 5037, 5038, 5039,
                                    5040, 5041, 5042, 5043, 5044, 5045, 5046, 5047, 5048, 5049, 5050, 5051, 5052,
                                    5053, 5054, 5055, 5056, 5057, 5058, 5059, 5060, 5061, 5062, 5063, 5064},
                "point_after_first_pair, association 30");
    check_finished(packets, "point_after_first_pair");

    // retransmissions
    for (int round = 0; round < 4; round++) begin
      rcp_chunk again[$];
      string text = "";
      await_still();
      probe(o);
      quiet(100);
      foreach (o.sent[tsn])
        if (!acknowledged(o.assoc, tsn, from)) begin
          again.push_back(o.sent[tsn]);
          resent[tsn] = 1;
          text = {text, $sformatf(" %0d", tsn)};
        end
      if (again.size() == 0)
        break;
      $display("point_after_first_pair: the SACKs leave out TSN%s, sent again", text);
      send(o.packet(again, "retransmission"));
      quiet(100);
      rounds++;
    end

    // each TSN once, and the message of stream 0 in fragment order
    foreach (o.sent[tsn]) begin
      int count = 0;
      for (int i = mark; i < model.delivered_log.size(); i++)
        if (model.delivered_log[i].epoch.assoc == o.assoc && model.delivered_log[i].tsn == tsn)
          count++;
      if (!acknowledged(o.assoc, tsn, from))
        model.error($sformatf("point_after_first_pair: no SACK acknowledges TSN %0d after %0d retransmissions", tsn, rounds));
      else if (count != 1)
        model.error($sformatf("point_after_first_pair: TSN %0d was acknowledged %s and delivered %0d times",
                              tsn, resent.exists(tsn) ? "after it was sent again" : "without being sent again", count));
    end
    check_order(o.assoc, mark, '{104, 105, 106, 107}, "point_after_first_pair, stream 0", 0);

    // every refusal counted
    read_counter(CNT_CHUNK_REFUSED);
    foreach (model.records[k])
      if (model.records[k].epoch.assoc inside {held.assoc, o.assoc} && model.records[k].outcome == CHUNK_REFUSED)
        refused++;
    if (model.read_value[CNT_CHUNK_REFUSED] != 32'(refused))
      model.error($sformatf("point_after_first_pair: chunk_refused read %0d, but %0d chunks were refused",
                            model.read_value[CNT_CHUNK_REFUSED], refused));
  endtask

  // whether a SACK of the association since a cycle acknowledges the TSN, at or below its
  // cumulative TSN ack or inside one of its gap blocks
  function automatic bit acknowledged(bit [8:0] assoc, bit [31:0] tsn, longint from);
    foreach (model.sack_log[i]) begin
      rcp_sack sack = model.sack_log[i];
      int offset = int'(tsn - sack.cumulative);
      if (sack.assoc != assoc || sack.cycle < from)
        continue;
      if (offset <= 0)
        return 1;
      for (int b = 0; b < sack.blocks; b++)
        if (offset >= int'(sack.start[b]) && offset <= int'(sack.stop[b]))
          return 1;
    end
    return 0;
  endfunction

  // sack_snapshot_commit: TSN 102 opens a gap and TSN 101 closes it, so that the SACK snapshot
  // meets the commit of 101. The packets come 9 cycles apart first, as in the case that found
  // the fault, and then 1 to 24 cycles apart. Each pair must give exactly one SACK with
  // cumulative TSN ack 102 and no gap block, after at most one that shows the gap.
  task automatic sack_snapshot_commit_case();
    rcp_peer peer = new(9'd7, 32'h5ACF_0001, 32'h5ACF_0002, 32'd100, 0, 4);
    int spacings[$] = '{9};
    for (int spacing = 1; spacing <= 24; spacing++)
      if (spacing != 9)
        spacings.push_back(spacing);
    foreach (spacings[n]) begin
      rcp_packet gap;
      rcp_packet fill;
      int opened = 0;
      int closed = 0;
      string what = $sformatf("sack_snapshot_commit, TSN 101 %0d cycles after TSN 102", spacings[n]);
      set_context(peer);
      gap = peer.one(chunk_at(peer, 102, 1, 1, 0, 1, 1, 4), "TSN 102");
      fill = peer.one(chunk_at(peer, 101, 1, 0, 0, 1, 1, 4), "TSN 101");
      send(gap);
      send(fill, spacings[n] - 1);
      drain();
      await_cycle(fill.last_cycle + COMMIT_LIMIT + 2 * SACK_LIMIT);
      quiet(100);
      if (n == 0)
        $display("sack_snapshot_commit: TSN 102 taken in cycle %0d, TSN 101 in cycle %0d", gap.last_cycle, fill.last_cycle);
      // one SACK may show the gap before TSN 101 comes, and exactly one must show it closed
      foreach (model.sack_log[i]) begin
        rcp_sack sack = model.sack_log[i];
        if (sack.assoc != peer.assoc || sack.cycle <= gap.last_cycle)
          continue;
        if (sack.cumulative == 102 && sack.blocks == 0) begin
          closed++;
          if (closed > 1)
            model.error($sformatf("%s: SACK number %0d with cum 102 at cycle %0d, and no packet since the first",
                                  what, closed, sack.cycle));
        end else if (sack.cumulative == 100 && sack.blocks == 1 && sack.start[0] == 2 && sack.stop[0] == 2 &&
                     opened == 0 && closed == 0)
          opened++;
        else
          model.error($sformatf("%s: SACK at cycle %0d has cum %0d and %0d gap blocks, after %0d with cum 100 and %0d with cum 102",
                                what, sack.cycle, sack.cumulative, sack.blocks, opened, closed));
      end
      if (closed == 0)
        model.error($sformatf("%s: no SACK with cum 102", what));
    end
  endtask

  // sack_split_packet: a duplicate of TSN 1000 and then 50 chunks that leave 1001 out and carry
  // copies of 1000, 999 and 998 at indexes 15, 30 and 45. A SACK built while the second packet's
  // records commit must not let its later duplicates and gaps make another SACK, so the two
  // packets get two SACKs at most. TSN 1001 comes afterwards.
  task automatic sack_split_packet_case();
    rcp_peer peer = new(9'd3, 32'h5AD0_0001, 32'h5AD0_0002, 32'd1000, 0, 16);
    rcp_chunk list[$];
    rcp_chunk withheld;
    rcp_packet first;
    rcp_packet second;
    bit [15:0] ssn[int];
    int count = 0;
    int tsn = 1002;
    set_context(peer);
    first = peer.one(rcp_chunk::data(32'd1000, 0, 0, 0, 1, 1, 40), "duplicate of TSN 1000");
    withheld = chunk_at(peer, 1001, 0, 0, 0, 1, 1, 8);
    for (int i = 0; i < 50; i++)
      if (i % 15 == 0 && i > 0)
        list.push_back(rcp_chunk::data(32'(1000 - (i / 15 - 1)), 0, 0, 0, 1, 1, 8));
      else begin
        int stream = 1 + (tsn - 1002) % 15;
        if (!ssn.exists(stream))
          ssn[stream] = 0;
        list.push_back(chunk_at(peer, 32'(tsn), stream, ssn[stream], 0, 1, 1, 8));
        ssn[stream]++;
        tsn++;
      end
    second = peer.packet(list, "TSN 1002 to 1048 with three copies");
    send(first);
    send(second);
    drain();
    await_cycle(second.last_cycle + COMMIT_LIMIT + 2 * SACK_LIMIT);
    quiet(100);
    $display("sack_split_packet: first packet taken from cycle %0d, second in cycles %0d to %0d",
             first.first_cycle, second.first_cycle, second.last_cycle);
    foreach (model.sack_log[i])
      if (model.sack_log[i].assoc == peer.assoc && model.sack_log[i].cycle >= first.first_cycle) begin
        count++;
        $display("sack_split_packet: SACK at cycle %0d, cum %0d, %0d gap blocks, first block %0d to %0d",
                 model.sack_log[i].cycle, model.sack_log[i].cumulative, model.sack_log[i].blocks,
                 model.sack_log[i].start[0], model.sack_log[i].stop[0]);
      end
    if (count > 2)
      model.error($sformatf("sack_split_packet: %0d SACKs for two packets", count));
    send(peer.one(withheld, "TSN 1001"));
    quiet(100);
    check_last_sack(peer.assoc, 1048, 0, "sack_split_packet after TSN 1001");
  endtask
