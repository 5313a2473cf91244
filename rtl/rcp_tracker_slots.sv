module rcp_tracker_slots
  import rcp_pkg::*;
#(
  parameter int CONTEXT_ENTRIES = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_state,

  input  logic pin_valid,
  input  logic [SLOT_W-1:0] pin_slot,

  input  logic verdict_valid,
  input  logic verdict_pinned,
  input  verdict_t verdict,

  input  logic [1:0] commit_valid,
  input  logic [1:0][SLOT_W-1:0] commit_slot,
  input  logic [1:0] commit_first,
  input  logic [1:0] commit_last,
  input  logic [1:0] commit_duplicate,

  input  logic [1:0] write_valid,
  input  logic [1:0][SLOT_W-1:0] write_slot,
  input  logic [1:0] write_nonzero,

  input  logic fill_valid,
  input  logic [SLOT_W-1:0] fill_slot,
  input  logic [ASSOC_W-1:0] fill_assoc,
  input  logic fill_gap_open,
  input  logic fill_nonzero,

  input  logic drop_valid,
  input  logic [SLOT_W-1:0] drop_slot,

  input  logic cover_valid,
  input  logic [SLOT_W-1:0] cover_slot,

  output logic [CONTEXT_ENTRIES-1:0] occupied,
  output logic [CONTEXT_ENTRIES-1:0][ASSOC_W-1:0] slot_assoc,
  output logic [CONTEXT_ENTRIES-1:0] overtaken,
  output logic [CONTEXT_ENTRIES-1:0] evictable,
  output logic [CONTEXT_ENTRIES-1:0] gap_open,

  output logic ack_valid,
  output logic [ASSOC_W-1:0] ack_assoc,
  output logic ack_now,

  output logic busy
);

  localparam int INDEX_W = $clog2(CONTEXT_ENTRIES);

  logic [CONTEXT_ENTRIES-1:0][5:0] pins;
  logic [CONTEXT_ENTRIES-1:0][6:0] pending;
  logic [CONTEXT_ENTRIES-1:0][1:0] packets;
  logic [CONTEXT_ENTRIES-1:0] duplicate;
  logic [CONTEXT_ENTRIES-1:0] ack_pending;
  logic [CONTEXT_ENTRIES-1:0] nonzero;
  logic [CONTEXT_ENTRIES-1:0][5:0] partial;
  logic [CONTEXT_ENTRIES-1:0] newest_done;
  logic [CONTEXT_ENTRIES-1:0][5:0] partial_next;
  logic [CONTEXT_ENTRIES-1:0] newest_done_next;
  logic [CONTEXT_ENTRIES-1:0][1:0] whole_here;
  logic [CONTEXT_ENTRIES-1:0] behind;
  logic [CONTEXT_ENTRIES-1:0] oldest_duplicate;
  logic [CONTEXT_ENTRIES-1:0] newer_duplicate;
  logic [CONTEXT_ENTRIES-1:0] oldest_duplicate_next;
  logic [CONTEXT_ENTRIES-1:0] newer_duplicate_next;
  logic [CONTEXT_ENTRIES-1:0] whole_duplicate;

  // verdict effects
  logic unpin_at_verdict;
  logic add_records;

  assign unpin_at_verdict = verdict_valid & verdict_pinned & (~verdict.pass | (verdict.records == '0));
  assign add_records = verdict_valid & verdict.pass & (verdict.records != '0);

  // packet events of a commit cycle
  // Lane 1 holds the second record of a pair that starts in lane 0, a record of a later packet
  // than lane 0, or a remaining record of another slot beside a first pair of one record, so a
  // remaining record's end is applied ahead of a start.
  logic [1:0] start_lane;
  logic [1:0] start_whole;
  logic [1:0] finish_lane;

  assign start_lane = commit_valid & commit_first;
  assign start_whole[0] = start_lane[0] & (commit_last[0] | (commit_valid[1] & commit_last[1]));
  assign start_whole[1] = start_lane[1] & commit_last[1];
  assign finish_lane[0] = commit_valid[0] & commit_last[0] & ~commit_first[0];
  assign finish_lane[1] = commit_valid[1] & commit_last[1] & ~commit_first[1] & ~(start_lane[0] & ~commit_last[0]);

  // packets whose first record has committed and whose last has not
  always_comb begin
    for (int s = 0; s < CONTEXT_ENTRIES; s++) begin
      logic [1:0] start_here;
      logic [1:0] finish_here;

      for (int j = 0; j < 2; j++) begin
        start_here[j] = start_lane[j] & (commit_slot[j] == SLOT_W'(s));
        finish_here[j] = finish_lane[j] & (commit_slot[j] == SLOT_W'(s));
        whole_here[s][j] = (start_here[j] & start_whole[j]) | finish_here[j];
      end
      partial_next[s] = partial[s] - 6'(finish_here[0]) - 6'(finish_here[1]);
      newest_done_next[s] = newest_done[s] | (partial_next[s] == '0);
      for (int j = 0; j < 2; j++) begin
        if (start_here[j] & ~start_whole[j]) begin
          partial_next[s] = partial_next[s] + 6'd1;
          newest_done_next[s] = 1'b0;
        end else if (start_here[j]) begin
          newest_done_next[s] = 1'b1;
        end
      end
    end
  end

  // duplicates by packet
  // A duplicate counts toward a sack only once its packet is whole, so that a sack built between
  // two records of a packet leaves the reason with that packet. A remaining record belongs to the
  // oldest packet that is partly committed and a first record to the newest one. Newer packets
  // share one bit, which the next oldest takes over when the oldest finishes. The count of
  // partly committed packets is taken from the register, so no adder lies on these paths.
  logic pair_second;

  assign pair_second = commit_valid[1] & ~commit_first[1] & start_lane[0] & ~commit_last[0];

  always_comb begin
    for (int s = 0; s < CONTEXT_ENTRIES; s++) begin
      logic [1:0] here;
      logic [1:0] copy;
      logic [4:1] at_least;
      logic opened;
      logic finished;
      logic empty;
      logic two_open;
      logic three_open;
      logic oldest;
      logic newer;
      logic whole;

      for (int j = 0; j < 2; j++) begin
        here[j] = commit_valid[j] & (commit_slot[j] == SLOT_W'(s));
        copy[j] = here[j] & commit_duplicate[j];
      end
      for (int k = 1; k <= 4; k++) begin
        at_least[k] = partial[s] >= 6'(k);
      end
      oldest = oldest_duplicate[s];
      newer = newer_duplicate[s];
      whole = 1'b0;

      // lane 0, with the second record of its pair
      opened = here[0] & commit_first[0] & ~start_whole[0];
      finished = here[0] & ~commit_first[0] & commit_last[0];
      if (here[0] & commit_first[0]) begin
        if (start_whole[0]) begin
          whole = copy[0] | (pair_second & copy[1]);
        end else if (~at_least[1]) begin
          oldest = copy[0] | (pair_second & copy[1]);
        end else begin
          newer = newer | copy[0] | (pair_second & copy[1]);
        end
      end else if (here[0]) begin
        oldest = oldest | copy[0];
        if (commit_last[0]) begin
          whole = oldest;
          oldest = at_least[2] & newer;
          newer = at_least[3] & newer;
        end
      end

      // lane 1, counted after lane 0
      empty = ~opened & (finished ? ~at_least[2] : ~at_least[1]);
      two_open = opened ? at_least[1] : (finished ? at_least[3] : at_least[2]);
      three_open = opened ? at_least[2] : (finished ? at_least[4] : at_least[3]);
      if (here[1] & commit_first[1]) begin
        if (commit_last[1]) begin
          whole = whole | copy[1];
        end else if (empty) begin
          oldest = copy[1];
        end else begin
          newer = newer | copy[1];
        end
      end else if (here[1] & ~pair_second) begin
        oldest = oldest | copy[1];
        if (commit_last[1]) begin
          whole = whole | oldest;
          oldest = two_open & newer;
          newer = three_open & newer;
        end
      end

      oldest_duplicate_next[s] = oldest;
      newer_duplicate_next[s] = newer;
      whole_duplicate[s] = whole;
    end
  end

  // A slot is overtaken while a record of a packet older than its newest committed packet
  // waits. First pairs are taken in packet order and remaining records drain in packet order,
  // so that holds when two packets are partly committed, or one is and a later one is whole.
  // The snapshot reads the file in the next cycle, so it is given the state after this
  // cycle's commits.
  always_comb begin
    for (int s = 0; s < CONTEXT_ENTRIES; s++) begin
      behind[s] = (partial[s] > 6'd1) | ((partial[s] == 6'd1) & newest_done[s]);
      overtaken[s] = (partial_next[s] > 6'd1) | ((partial_next[s] == 6'd1) & newest_done_next[s]);
    end
  end

  // A snapshot of a slot that is not overtaken covers all that the slot has committed up to and
  // including this cycle, since its file read follows in the next cycle. The ack it still owes is
  // dropped, even one that this cycle's commits raise, or it would reach the sack builder after
  // that sack's clear and make the association due again. The gap it shows is the slot's nonzero
  // bit after this cycle's write-back, which that bit holds one cycle later.
  logic [CONTEXT_ENTRIES-1:0] covered;
  logic cover_late_valid;
  logic [SLOT_W-1:0] cover_late_slot;
  logic [CONTEXT_ENTRIES-1:0] covered_late;

  always_comb begin
    for (int s = 0; s < CONTEXT_ENTRIES; s++) begin
      covered[s] = cover_valid & (cover_slot == SLOT_W'(s));
      covered_late[s] = cover_late_valid & (cover_late_slot == SLOT_W'(s));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cover_late_valid <= 1'b0;
      cover_late_slot <= '0;
    end else begin
      cover_late_valid <= cover_valid & ~clear_state;
      cover_late_slot <= cover_slot;
    end
  end

  // acknowledgement issue, round robin over slots that are not overtaken
  logic [CONTEXT_ENTRIES-1:0] candidate;
  logic [CONTEXT_ENTRIES-1:0] above_last;
  logic [CONTEXT_ENTRIES-1:0] upper;
  logic [CONTEXT_ENTRIES-1:0] chosen;
  logic [INDEX_W-1:0] chosen_index;
  logic [INDEX_W-1:0] last_index;
  logic issue;

  assign candidate = ack_pending & ~behind & ~covered;
  assign upper = candidate & above_last;

  always_comb begin
    for (int s = 0; s < CONTEXT_ENTRIES; s++) begin
      above_last[s] = INDEX_W'(s) > last_index;
    end
    chosen = '0;
    chosen_index = '0;
    if (|upper) begin
      for (int s = CONTEXT_ENTRIES - 1; s >= 0; s--) begin
        if (upper[s]) begin
          chosen = '0;
          chosen[s] = 1'b1;
          chosen_index = INDEX_W'(s);
        end
      end
    end else begin
      for (int s = CONTEXT_ENTRIES - 1; s >= 0; s--) begin
        if (candidate[s]) begin
          chosen = '0;
          chosen[s] = 1'b1;
          chosen_index = INDEX_W'(s);
        end
      end
    end
  end

  assign issue = |candidate;

  // reasons for a SACK at once
  // a lone packet goes with now low, and the sack builder, which sees when a sack is
  // built, makes a second one due
  logic [1:0] chosen_packets;
  logic chosen_duplicate;
  logic chosen_nonzero;
  logic chosen_gap_open;
  logic now;

  assign chosen_packets = packets[chosen_index];
  assign chosen_duplicate = duplicate[chosen_index];
  assign chosen_nonzero = nonzero[chosen_index];
  assign chosen_gap_open = gap_open[chosen_index];
  assign now = chosen_packets[1] | chosen_duplicate | chosen_nonzero | (chosen_gap_open & ~chosen_nonzero);

  // per slot counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      slot_assoc <= '0;
      pins <= '0;
      pending <= '0;
      packets <= '0;
      duplicate <= '0;
      ack_pending <= '0;
      gap_open <= '0;
      nonzero <= '0;
      partial <= '0;
      newest_done <= '0;
      oldest_duplicate <= '0;
      newer_duplicate <= '0;
    end else if (clear_state) begin
      occupied <= '0;
      pins <= '0;
      pending <= '0;
      packets <= '0;
      duplicate <= '0;
      ack_pending <= '0;
      partial <= '0;
      newest_done <= '0;
      oldest_duplicate <= '0;
      newer_duplicate <= '0;
    end else begin
      for (int s = 0; s < CONTEXT_ENTRIES; s++) begin
        logic [5:0] pins_next;
        logic [6:0] pending_next;
        logic [1:0] packets_next;
        logic duplicate_next;
        logic committed;

        pins_next = pins[s];
        pending_next = pending[s];
        packets_next = packets[s];
        duplicate_next = duplicate[s];
        committed = 1'b0;

        if (chosen[s]) begin
          packets_next = '0;
          duplicate_next = 1'b0;
        end
        if (pin_valid & (pin_slot == SLOT_W'(s))) begin
          pins_next = pins_next + 6'd1;
        end
        if (fill_valid & (fill_slot == SLOT_W'(s))) begin
          pins_next = pins_next + 6'd1;
        end
        if (unpin_at_verdict & (verdict.slot == SLOT_W'(s))) begin
          pins_next = pins_next - 6'd1;
        end
        if (add_records & (verdict.slot == SLOT_W'(s))) begin
          pending_next = pending_next + verdict.records;
        end
        for (int j = 0; j < 2; j++) begin
          if (commit_valid[j] & (commit_slot[j] == SLOT_W'(s))) begin
            pending_next = pending_next - 7'd1;
            committed = 1'b1;
            if (commit_last[j]) begin
              pins_next = pins_next - 6'd1;
            end
          end
        end
        duplicate_next = duplicate_next | whole_duplicate[s];

        // a packet counts toward a sack once its last record has committed
        for (int j = 0; j < 2; j++) begin
          if (whole_here[s][j] & (packets_next != 2'd2)) begin
            packets_next = packets_next + 2'd1;
          end
        end

        pins[s] <= pins_next;
        pending[s] <= pending_next;
        packets[s] <= covered[s] ? 2'd0 : packets_next;
        duplicate[s] <= duplicate_next & ~covered[s];
        partial[s] <= partial_next[s];
        newest_done[s] <= newest_done_next[s];
        oldest_duplicate[s] <= oldest_duplicate_next[s];
        newer_duplicate[s] <= newer_duplicate_next[s];

        // a whole packet is owed an ack and no record older than the newest committed packet waits
        if (covered[s]) begin
          ack_pending[s] <= 1'b0;
        end else if (committed & ~overtaken[s] & ((|whole_here[s]) | ((packets[s] != '0) & ~chosen[s]))) begin
          ack_pending[s] <= 1'b1;
        end else if (chosen[s]) begin
          ack_pending[s] <= 1'b0;
        end

        if (chosen[s] | covered_late[s]) begin
          gap_open[s] <= nonzero[s];
        end

        for (int k = 0; k < 2; k++) begin
          if (write_valid[k] & (write_slot[k] == SLOT_W'(s))) begin
            nonzero[s] <= write_nonzero[k];
          end
        end

        if (fill_valid & (fill_slot == SLOT_W'(s))) begin
          occupied[s] <= 1'b1;
          slot_assoc[s] <= fill_assoc;
          gap_open[s] <= fill_gap_open;
          nonzero[s] <= fill_nonzero;
        end else if (drop_valid & (drop_slot == SLOT_W'(s))) begin
          occupied[s] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < CONTEXT_ENTRIES; s++) begin
      evictable[s] = occupied[s] & (pins[s] == '0) & (pending[s] == '0) & ~ack_pending[s];
    end
  end

  // acknowledgement output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
      ack_assoc <= '0;
      ack_now <= 1'b0;
      last_index <= '0;
    end else if (clear_state) begin
      ack_valid <= 1'b0;
      last_index <= '0;
    end else begin
      ack_valid <= issue;
      if (issue) begin
        ack_assoc <= slot_assoc[chosen_index];
        ack_now <= now;
        last_index <= chosen_index;
      end
    end
  end

  assign busy = (|pins) | (|pending) | (|ack_pending) | ack_valid;

  // counts stay in range
  for (genvar s = 0; s < CONTEXT_ENTRIES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) (pins[s] <= 6'(PACKETS)) & (pending[s] <= 7'(RECORDS)));
    assert property (@(posedge clk) disable iff (!rst_n) (partial[s] <= 6'(PACKETS)) & ((partial[s] == '0) | (pending[s] != '0)));
    assert property (@(posedge clk) disable iff (!rst_n) (duplicate[s] -> (packets[s] != '0)) & ((partial[s] == '0) -> ~oldest_duplicate[s]) & ((partial[s] <= 6'd1) -> ~newer_duplicate[s]));
  end

endmodule
