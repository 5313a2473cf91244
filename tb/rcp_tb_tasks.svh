  byte unsigned request_number = 0;

  function automatic byte unsigned next_id();
    request_number++;
    return request_number;
  endfunction

  // input rate from the first beat of one packet to the last beat of another
  function automatic real rate(rcp_packet first, rcp_packet last, longint beats);
    if (first.first_cycle < 0 || last.last_cycle < first.first_cycle)
      return 0.0;
    return 256.0 * real'(beats) / real'(last.last_cycle - first.first_cycle + 1);
  endfunction

  // simulation time of a cycle's rising clock edge, the first edge coming half a period in
  function automatic longint edge_ns(longint at);
    return longint'(real'(2 * at - 1) * period_ns / 2.0);
  endfunction

  task automatic idle(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic send(rcp_packet packet, int gap = 0);
    send_queue.push_back(packet);
    send_gap.push_back(gap);
  endtask

  function automatic bit driving();
    if (drive_packet != null)
      return 1;
    return send_queue.size() > 0;
  endfunction

  task automatic drain();
    longint start = cycle;
    while (driving()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        model.error("west input did not take the queued packets");
        return;
      end
    end
  endtask

  task automatic request(rcp_packet packet, longint limit = 4000, int gap = 0);
    int replies = model.stat_replies;
    int resets = model.stat_resets;
    longint start = cycle;
    send(packet, gap);
    while (model.stat_replies == replies && model.stat_resets == resets) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        model.error($sformatf("no reply to %s within %0d cycles", packet.label, limit));
        return;
      end
    end
  endtask

  task automatic set_context(rcp_peer peer);
    peer.restart();
    request(peer.set_context(next_id()));
  endtask

  task automatic read_counter(int index);
    request(rcp_packet::request(OP_READ_COUNTER, next_id(), 16'(index)));
  endtask

  task automatic read_counters();
    for (int i = 0; i < COUNTERS; i++)
      read_counter(i);
  endtask

  task automatic write_register(int index, bit [31:0] value);
    request(rcp_packet::request(OP_WRITE_REGISTER, next_id(), 16'(index), 0, 0, 0, 0, 0, value));
  endtask

  task automatic read_register(int index);
    request(rcp_packet::request(OP_READ_REGISTER, next_id(), 16'(index)));
  endtask

  task automatic invalidate(bit [8:0] assoc);
    request(rcp_packet::request(OP_INVALIDATE, next_id(), 16'(assoc)));
  endtask

  // The block may take its time to walk out parked chunks, so this waits for the outputs to rest.
  // Once the model expects no further output, a brief rest is enough, unless full is set.
  task automatic settle_outputs(int cycles, bit full = 0);
    longint start = cycle;
    longint from;
    drain();
    from = cycle;
    forever begin
      longint rested = cycle - (last_output > from ? last_output : from);
      if (rested >= cycles)
        return;
      if (!full && rested >= BRIEF_REST && !model.expecting())
        return;
      @(negedge clk);
      if (cycle - start > 20000) begin
        model.error("the outputs were still busy 20,000 cycles after the input stopped");
        return;
      end
    end
  endtask

  // a SACK shows the window exactly only once no new chunk has come for the model's quiet time
  task automatic await_still();
    while (cycle - model.last_west_cycle < model.quiet_cycles)
      @(negedge clk);
  endtask

  // A due SACK may leave SACK_LIMIT cycles after the commits behind it, so while the model
  // still expects one, the outputs rest for the model's quiet time before it is judged.
  task automatic quiet(int cycles = 300, bit full = 0);
    settle_outputs(cycles, full);
    while (model.sacks_owed() && cycle - last_output < model.quiet_cycles)
      @(negedge clk);
    model.check_quiet();
  endtask

  task automatic wait_ready();
    longint start = cycle;
    while (rebuilding) begin
      @(negedge clk);
      if (cycle - start > 700) begin
        model.error("west_tready never rose after the core reset");
        return;
      end
    end
  endtask

  // a packet given here waits at the input through the reset
  task automatic core_reset(int length = 4, rcp_packet at_release = null);
    @(negedge clk);
    rst_n = 1'b0;
    model.core_reset();
    if (at_release != null)
      send(at_release);
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    drive_step();
  endtask

  task automatic tx_reset(int length = 4);
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (length) @(negedge tx_clk);
    tx_rst_n = 1'b1;
  endtask

  task automatic start(longint watchdog);
    watchdog_cycles = watchdog;
    #1;
    rst_n = 1'b0;
    tx_rst_n = 1'b0;
    model.core_reset();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge tx_clk);
    tx_rst_n = 1'b1;
    wait_ready();
  endtask

  // the packets of one association, in order, one message per chunk
  function automatic rcp_packet messages(rcp_peer peer, int chunks, int stream = -1, int payload = 4);
    rcp_chunk list[$];
    for (int i = 0; i < chunks; i++)
      list.push_back(peer.message(stream >= 0 ? stream : $urandom_range(peer.count - 1), payload));
    return peer.packet(list, $sformatf("assoc %0d messages", peer.assoc));
  endfunction

  // resend every TSN that the block has not taken, lowest first
  task automatic resend_missing(rcp_peer peer, int per_packet = 8, int limit = 256);
    rcp_chunk list[$];
    int sent = 0;
    drain();
    for (bit [31:0] tsn = model.point(peer.assoc) + 1; int'(tsn - peer.next_tsn) < 0 && sent < limit; tsn++) begin
      if (!model.missing(peer.assoc, tsn) || !peer.sent.exists(tsn))
        continue;
      list.push_back(peer.sent[tsn]);
      sent++;
      if (list.size() == per_packet) begin
        send(peer.packet(list, "retransmission"));
        list.delete();
      end
    end
    if (list.size() > 0)
      send(peer.packet(list, "retransmission"));
  endtask

  // A duplicate makes a SACK due at once. Sent after the window has settled, the SACK shows
  // the whole window, and with it the fate of every open chunk that it covers.
  task automatic probe(rcp_peer peer);
    bit [31:0] point = model.point(peer.assoc);
    send(peer.one(rcp_chunk::data(point, 0, 0, 1, 1, 1, 4), "probe"));
  endtask

  function automatic bit behind(rcp_peer peer);
    return model.valid(peer.assoc) && int'(peer.next_tsn - 1 - model.point(peer.assoc)) > 0;
  endfunction

  task automatic recover(rcp_peer peers[$], int rounds = 12);
    for (int round = 0; round < rounds; round++) begin
      bit pending = 0;
      foreach (peers[i])
        if (behind(peers[i])) begin
          pending = 1;
          resend_missing(peers[i]);
        end
      if (!pending)
        return;
      settle_outputs(model.quiet_cycles + 20);
      await_still();
      foreach (peers[i])
        if (behind(peers[i]))
          probe(peers[i]);
      quiet(100);
    end
    foreach (peers[i])
      if (behind(peers[i]))
        model.error($sformatf("assoc %0d: point %0d still short of TSN %0d after retransmissions",
                              peers[i].assoc, model.point(peers[i].assoc), peers[i].next_tsn - 1));
  endtask

  // deliveries of one association, or of one of its streams, since a point in the log, in TSN terms
  function automatic void check_order(bit [8:0] assoc, int from, bit [31:0] expected[$], string what,
                                      int stream = -1);
    bit [31:0] seen[$];
    string text = "";
    for (int i = from; i < model.delivered_log.size(); i++)
      if (model.delivered_log[i].epoch.assoc == assoc)
        if (stream < 0 || model.delivered_log[i].stream == stream)
          seen.push_back(model.delivered_log[i].tsn);
    foreach (seen[i])
      text = {text, $sformatf(" %0d", seen[i])};
    if (seen.size() != expected.size())
      model.error($sformatf("%s: delivered TSNs%s", what, text));
    else
      foreach (seen[i])
        if (seen[i] != expected[i]) begin
          model.error($sformatf("%s: delivered TSNs%s", what, text));
          break;
        end
  endfunction

  // A SACK is due once its cause has passed, which is at most COMMIT_LIMIT cycles after the
  // last beat on a hit, and a lone packet's SACK up to the delayed-ACK time later. It leaves
  // within SACK_LIMIT cycles once older chunks have committed, which ready gives where known.
  function automatic longint sack_deadline(rcp_packet cause, bit lone, longint ready = -1);
    longint due = cause.last_cycle + COMMIT_LIMIT + (lone ? longint'(model.delayed_ack) : 0);
    return (ready > due ? ready : due) + SACK_LIMIT;
  endfunction

  // the cycle by which every chunk of these packets was delivered, which bounds their commits
  task automatic await_delivery(rcp_packet packets[$], output longint delivered, input string what);
    longint start = cycle;
    delivered = -1;
    foreach (packets[i]) begin
      longint at = model.delivered_by(packets[i]);
      while (at < 0) begin
        @(negedge clk);
        if (cycle - start > 4000) begin
          model.error($sformatf("%s: the chunks of %s were not all delivered within 4000 cycles", what, packets[i].label));
          return;
        end
        at = model.delivered_by(packets[i]);
      end
      if (at > delivered)
        delivered = at;
    end
  endtask

  task automatic await_cycle(longint deadline);
    while (cycle <= deadline)
      @(negedge clk);
  endtask

  function automatic void check_last_sack(bit [8:0] assoc, bit [31:0] cumulative, int blocks, string what);
    rcp_sack sack = model.last_sack(assoc);
    if (sack == null)
      model.error($sformatf("%s: no SACK for assoc %0d", what, assoc));
    else if (sack.cumulative != cumulative || sack.blocks != blocks)
      model.error($sformatf("%s: last SACK has cum %0d and %0d gap blocks, expected %0d and %0d", what,
                            sack.cumulative, sack.blocks, cumulative, blocks));
  endfunction

  // a duplicate for every valid association, once the windows are still, so each SACK
  // that follows must show its window exactly
  task automatic probe_all();
    foreach (model.current[a])
      if (model.valid(9'(a))) begin
        rcp_peer peer = new(9'(a), model.current[a].local_tag, 0, model.current[a].cumulative, 0, 1);
        send(peer.one(rcp_chunk::data(model.current[a].cumulative, 0, 0, 1, 1, 1, 4), "probe"));
      end
  endtask

  task automatic final_checks();
    quiet(300);
    await_still();
    probe_all();
    quiet(200);
    read_counters();
    quiet(100, 1);
    model.check_complete();
  endtask

  task automatic end_test();
    final_checks();
    finish();
  endtask

  // one case alone, after a reset
  task automatic run_case(string name, longint watchdog);
    start(watchdog);
    case (name)
      "all_rows": all_rows_case();
      "open_slot_overwrite": open_slot_case();
      "two_unordered_messages": two_unordered_case();
      "point_without_room": point_without_room_case();
      "sack_back_to_back": sack_back_to_back_case();
      "init_with_data": init_with_data_case();
      "control_rate": control_rate_case();
      "reset_during_bist": reset_during_bist_case();
      "point_after_first_pair": point_after_first_pair_case();
      "sack_snapshot_commit": sack_snapshot_commit_case();
      "sack_split_packet": sack_split_packet_case();
      default: ;
    endcase
    end_test();
  endtask

  task automatic run_test();
    case (test)
      "workload": test_workload();
      "mbist": test_mbist();
      "resets": test_resets();
      "checks": test_checks();
      "misses": test_misses();
      "backpressure": test_backpressure();
      "reorder": test_reorder();
      "review": test_review();
      "sack": test_sack();
      "config": test_config();
      "random": test_random();
      "tags": test_tags();
      "backlog": test_backlog();
      "fill_flood": test_fill_flood();
      "miss_runs": test_miss_runs();
      "tag_pool_after_open": test_tag_pool_after_open();
      "sack_before_request": test_sack_before_request();
      "verdict_hold": test_verdict_hold();
      "sack_meets_due": test_sack_meets_due();
      "sack_behind_fills": test_sack_behind_fills();
      "sack_behind_many_fills": test_sack_behind_many_fills();
      "refill_no_gap": test_refill_no_gap();
      "packet_rows": test_packet_rows();
      "first_pair_holds": test_first_pair_holds();
      "first_pair_queue": test_first_pair_queue();
      "all_rows": run_case("all_rows", 8000);
      "open_slot_overwrite": run_case("open_slot_overwrite", 3000);
      "two_unordered_messages": run_case("two_unordered_messages", 3000);
      "point_without_room": run_case("point_without_room", 8000);
      "sack_back_to_back": run_case("sack_back_to_back", 3000);
      "init_with_data": run_case("init_with_data", 3000);
      "control_rate": run_case("control_rate", 4000);
      "reset_during_bist": run_case("reset_during_bist", 34000);
      "point_after_first_pair": run_case("point_after_first_pair", 8000);
      "sack_snapshot_commit": run_case("sack_snapshot_commit", 24000);
      "sack_split_packet": run_case("sack_split_packet", 4000);
      default: begin
        model.error($sformatf("unknown test %s", test));
        finish();
      end
    endcase
  endtask
