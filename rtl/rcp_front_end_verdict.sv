module rcp_front_end_verdict
  import rcp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test_enable,

  input  logic accept_first,
  input  logic [PACKET_W-1:0] alloc_packet,
  input  logic [ASSOC_W-1:0] accept_assoc,
  input  logic [255:0] accept_data,
  output logic room_one,
  output logic room_two,

  output logic lookup_valid,
  input  logic lookup_ready,
  output logic [ASSOC_W-1:0] lookup_assoc,
  output logic [PACKET_W-1:0] lookup_packet,
  input  logic lookup_done,
  input  logic [PACKET_W-1:0] lookup_done_packet,
  input  logic [SLOT_W-1:0] lookup_slot,
  input  logic lookup_assoc_valid,
  input  logic [31:0] lookup_local_tag,
  input  logic [31:0] lookup_peer_tag,
  input  logic fill_done,
  input  logic [PACKET_W-1:0] fill_done_packet,
  input  logic [SLOT_W-1:0] fill_done_slot,
  input  logic [31:0] fill_done_local_tag,
  input  logic [31:0] fill_done_peer_tag,

  input  logic packet_end,
  input  logic [PACKET_W-1:0] end_packet,
  input  logic end_too_long,
  input  logic end_malformed,
  input  logic end_has_data,
  input  logic end_has_control,
  input  logic end_many_chunks,
  input  logic [6:0] end_records,
  input  logic [10:0] end_length,
  input  logic [RECORD_W-1:0] end_first_entry,
  input  logic [8:0] end_start,

  input  logic check_valid,
  input  logic [PACKET_W-1:0] check_packet,
  input  logic check_ok,

  input  logic [TAG_W-1:0] tag_next,
  input  logic tag_available,
  output logic tag_take,
  input  logic queue_room,

  output logic verdict_held,
  output logic verdict_valid,
  output verdict_t verdict,
  output logic [RECORD_W-1:0] verdict_first_entry,
  output logic pending_empty,

  output logic [1:0] count_received,
  output logic [1:0] count_passed,
  output logic [1:0] count_crc_fail,
  output logic [1:0] count_tag_fail,
  output logic [1:0] count_invalid_assoc,
  output logic [1:0] count_too_long,
  output logic [1:0] count_malformed
);

  localparam int PENDING = 8;
  localparam int LOOKUPS = 4;

  // tag rules of the first chunk
  localparam logic [1:0] RULE_LOCAL = 2'd0;
  localparam logic [1:0] RULE_PEER = 2'd1;
  localparam logic [1:0] RULE_ZERO = 2'd2;

  // packets awaiting their verdict
  logic [PENDING-1:0][ASSOC_W-1:0] assoc;
  logic [PENDING-1:0][31:0] packet_tag;
  logic [PENDING-1:0][1:0] rule;
  logic [PENDING-1:0][SLOT_W-1:0] slot;
  logic [PENDING-1:0] answered;
  logic [PENDING-1:0] assoc_valid;
  logic [PENDING-1:0] tag_ok;
  logic [PENDING-1:0] ended;
  logic [PENDING-1:0] too_long;
  logic [PENDING-1:0] malformed;
  logic [PENDING-1:0] has_data;
  logic [PENDING-1:0] has_control;
  logic [PENDING-1:0] many_chunks;
  logic [PENDING-1:0][6:0] records;
  logic [PENDING-1:0][10:0] length;
  logic [PENDING-1:0][RECORD_W-1:0] first_entry;
  logic [PENDING-1:0][8:0] start;
  logic [PENDING-1:0] crc_done;
  logic [PENDING-1:0] crc_ok;

  logic [2:0] alloc_index;
  logic [2:0] end_index;
  logic [2:0] check_index;

  assign alloc_index = alloc_packet[2:0];
  assign end_index = end_packet[2:0];
  assign check_index = check_packet[2:0];

  // tag rule from the first chunk header
  logic [7:0] first_type;
  logic [7:0] first_flags;
  logic [1:0] accept_rule;

  assign first_type = accept_data[103:96];
  assign first_flags = accept_data[111:104];

  always_comb begin
    accept_rule = RULE_LOCAL;
    if (first_type == CHUNK_INIT) begin
      accept_rule = RULE_ZERO;
    end else if ((first_type == CHUNK_ABORT || first_type == CHUNK_SHUTDOWN_COMPLETE) && first_flags[0]) begin
      accept_rule = RULE_PEER;
    end
  end

  logic [31:0] accept_tag;
  logic [2:0] answer_index;
  logic answer_tag_ok;
  logic [2:0] fill_index;
  logic fill_tag_ok;

  assign accept_tag = {accept_data[39:32], accept_data[47:40], accept_data[55:48], accept_data[63:56]};

  // an entry is written once at each step of its packet, and each step has
  // a clock gate per entry
  for (genvar row = 0; row < PENDING; row++) begin : g_entry
    logic accept_clock;
    logic answer_clock;
    logic end_clock;

    rcp_clock_gate u_accept_gate (
      .clk(clk),
      .enable(accept_first && alloc_index == 3'(row)),
      .test_enable(gate_test_enable),
      .gated_clk(accept_clock)
    );

    logic fill_here;

    assign fill_here = fill_done && fill_index == 3'(row);

    rcp_clock_gate u_answer_gate (
      .clk(clk),
      .enable((lookup_done && answer_index == 3'(row)) || fill_here),
      .test_enable(gate_test_enable),
      .gated_clk(answer_clock)
    );

    rcp_clock_gate u_end_gate (
      .clk(clk),
      .enable(packet_end && end_index == 3'(row)),
      .test_enable(gate_test_enable),
      .gated_clk(end_clock)
    );

    always_ff @(posedge accept_clock) begin
      assoc[row] <= accept_assoc;
      packet_tag[row] <= accept_tag;
      rule[row] <= accept_rule;
    end

    always_ff @(posedge answer_clock) begin
      slot[row] <= fill_here ? fill_done_slot : lookup_slot;
      assoc_valid[row] <= fill_here || lookup_assoc_valid;
      tag_ok[row] <= fill_here ? fill_tag_ok : answer_tag_ok;
    end

    always_ff @(posedge end_clock) begin
      too_long[row] <= end_too_long;
      malformed[row] <= end_malformed;
      has_data[row] <= end_has_data;
      has_control[row] <= end_has_control;
      many_chunks[row] <= end_many_chunks;
      records[row] <= end_records;
      length[row] <= end_length;
      first_entry[row] <= end_first_entry;
      start[row] <= end_start;
    end
  end

  // lookup requests in arrival order
  logic [LOOKUPS-1:0] request_valid;
  logic [ASSOC_W-1:0] request_assoc [LOOKUPS];
  logic [PACKET_W-1:0] request_packet [LOOKUPS];
  logic request_pop;
  logic [2:0] request_count;

  assign request_pop = lookup_valid && lookup_ready;
  assign lookup_valid = request_valid[0];
  assign lookup_assoc = request_assoc[0];
  assign lookup_packet = request_packet[0];

  always_comb begin
    request_count = '0;
    for (int index = 0; index < LOOKUPS; index++) begin
      request_count = request_count + 3'(request_valid[index]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      for (int index = 0; index < LOOKUPS; index++) begin
        logic hold;
        logic shifted;
        logic pushed;
        hold = request_valid[index] && !request_pop;
        shifted = index < LOOKUPS - 1 && request_pop && request_valid[(index + 1) % LOOKUPS];
        pushed = accept_first && request_count - 3'(request_pop) == 3'(index);
        request_valid[index] <= hold || shifted || pushed;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < LOOKUPS; index++) begin
      if (accept_first && request_count - 3'(request_pop) == 3'(index)) begin
        request_assoc[index] <= accept_assoc;
        request_packet[index] <= alloc_packet;
      end else if (request_pop && index < LOOKUPS - 1) begin
        request_assoc[index] <= request_assoc[(index + 1) % LOOKUPS];
        request_packet[index] <= request_packet[(index + 1) % LOOKUPS];
      end
    end
  end

  // lookup answers, in any order, since a fill answers after hits behind it
  logic [31:0] answer_packet_tag;
  logic [31:0] fill_packet_tag;

  assign answer_index = lookup_done_packet[2:0];
  assign answer_packet_tag = packet_tag[answer_index];
  assign fill_index = fill_done_packet[2:0];
  assign fill_packet_tag = packet_tag[fill_index];

  always_comb begin
    case (rule[answer_index])
      RULE_ZERO: answer_tag_ok = answer_packet_tag == '0;
      RULE_PEER: answer_tag_ok = answer_packet_tag == lookup_peer_tag;
      default: answer_tag_ok = answer_packet_tag == lookup_local_tag;
    endcase
    case (rule[fill_index])
      RULE_ZERO: fill_tag_ok = fill_packet_tag == '0;
      RULE_PEER: fill_tag_ok = fill_packet_tag == fill_done_peer_tag;
      default: fill_tag_ok = fill_packet_tag == fill_done_local_tag;
    endcase
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      crc_ok[check_index] <= check_ok;
    end
  end

  // progress of each entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answered <= '0;
      ended <= '0;
      crc_done <= '0;
    end else begin
      if (accept_first) begin
        answered[alloc_index] <= 1'b0;
        ended[alloc_index] <= 1'b0;
        crc_done[alloc_index] <= 1'b0;
      end
      if (lookup_done) begin
        answered[answer_index] <= 1'b1;
      end
      if (fill_done) begin
        answered[fill_index] <= 1'b1;
      end
      if (packet_end) begin
        ended[end_index] <= 1'b1;
      end
      if (check_valid) begin
        crc_done[check_index] <= 1'b1;
      end
    end
  end

  // oldest packet, with this cycle's answers passed through
  logic [PACKET_W-1:0] oldest;
  logic [2:0] oldest_index;
  logic [3:0] pending_count;
  logic answer_now;
  logic fill_now;
  logic check_now;
  logic oldest_answered;
  logic oldest_assoc_valid;
  logic [SLOT_W-1:0] oldest_slot;
  logic oldest_tag_ok;
  logic oldest_init_bundled;
  logic oldest_tag_pass;
  logic oldest_crc_known;
  logic oldest_crc_ok;
  logic oldest_ready;
  logic oldest_pass;

  assign oldest_index = oldest[2:0];
  assign answer_now = lookup_done && lookup_done_packet == oldest;
  assign fill_now = fill_done && fill_done_packet == oldest;
  assign check_now = check_valid && check_packet == oldest;
  assign oldest_answered = answered[oldest_index] || answer_now || fill_now;

  always_comb begin
    if (answered[oldest_index]) begin
      oldest_assoc_valid = assoc_valid[oldest_index];
      oldest_tag_ok = tag_ok[oldest_index];
      oldest_slot = slot[oldest_index];
    end else if (fill_now) begin
      oldest_assoc_valid = 1'b1;
      oldest_tag_ok = fill_tag_ok;
      oldest_slot = fill_done_slot;
    end else begin
      oldest_assoc_valid = lookup_assoc_valid;
      oldest_tag_ok = answer_tag_ok;
      oldest_slot = lookup_slot;
    end
  end

  // an INIT passes with tag 0 only as the packet's one chunk
  assign oldest_init_bundled = rule[oldest_index] == RULE_ZERO && many_chunks[oldest_index];
  assign oldest_tag_pass = oldest_tag_ok && !oldest_init_bundled;

  assign oldest_crc_known = crc_done[oldest_index] || check_now;
  assign oldest_crc_ok = crc_done[oldest_index] ? crc_ok[oldest_index] : check_ok;
  assign oldest_ready = pending_count != 0 && ended[oldest_index] && oldest_answered && oldest_crc_known;
  assign oldest_pass = !too_long[oldest_index] && !malformed[oldest_index] && oldest_crc_ok
                       && oldest_assoc_valid && oldest_tag_pass;

  // verdict register
  localparam int REASON_PASS = 0;
  localparam int REASON_TOO_LONG = 1;
  localparam int REASON_MALFORMED = 2;
  localparam int REASON_CRC = 3;
  localparam int REASON_ASSOC = 4;
  localparam int REASON_TAG = 5;

  logic held;
  verdict_t held_verdict;
  logic [RECORD_W-1:0] held_first_entry;
  logic [5:0] held_reason;
  logic emit;
  logic load;
  logic [5:0] oldest_reason;

  always_comb begin
    oldest_reason = '0;
    if (too_long[oldest_index]) begin
      oldest_reason[REASON_TOO_LONG] = 1'b1;
    end else if (malformed[oldest_index]) begin
      oldest_reason[REASON_MALFORMED] = 1'b1;
    end else if (!oldest_crc_ok) begin
      oldest_reason[REASON_CRC] = 1'b1;
    end else if (!oldest_assoc_valid) begin
      oldest_reason[REASON_ASSOC] = 1'b1;
    end else if (!oldest_tag_pass) begin
      oldest_reason[REASON_TAG] = 1'b1;
    end else begin
      oldest_reason[REASON_PASS] = 1'b1;
    end
  end

  assign emit = held && queue_room && (!(held_verdict.pass && held_verdict.has_data) || tag_available);
  assign load = oldest_ready && (!held || emit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      oldest <= '0;
      pending_count <= '0;
    end else begin
      if (load) begin
        held <= 1'b1;
        oldest <= oldest + 1'b1;
      end else if (emit) begin
        held <= 1'b0;
      end
      pending_count <= pending_count + 4'(accept_first) - 4'(load);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      held_verdict.packet <= oldest;
      held_verdict.pass <= oldest_pass;
      held_verdict.slot <= oldest_slot;
      held_verdict.assoc <= assoc[oldest_index];
      held_verdict.records <= records[oldest_index];
      held_verdict.has_data <= has_data[oldest_index];
      held_verdict.has_control <= has_control[oldest_index];
      held_verdict.start_beat <= start[oldest_index];
      held_verdict.length <= length[oldest_index];
      held_first_entry <= first_entry[oldest_index];
      held_reason <= oldest_reason;
    end
  end

  always_comb begin
    verdict = held_verdict;
    verdict.tag = tag_next;
  end

  assign verdict_held = held;
  assign verdict_valid = emit;
  assign verdict_first_entry = held_first_entry;
  assign tag_take = emit && held_verdict.pass && held_verdict.has_data;
  assign pending_empty = pending_count == 0 && !held;

  // room for new packets
  assign room_one = pending_count < PENDING && request_count < LOOKUPS;
  assign room_two = pending_count < PENDING - 1 && request_count < LOOKUPS - 1;

  // counters
  assign count_received = {1'b0, emit};
  assign count_passed = {1'b0, emit && held_reason[REASON_PASS]};
  assign count_too_long = {1'b0, emit && held_reason[REASON_TOO_LONG]};
  assign count_malformed = {1'b0, emit && held_reason[REASON_MALFORMED]};
  assign count_crc_fail = {1'b0, emit && held_reason[REASON_CRC]};
  assign count_invalid_assoc = {1'b0, emit && held_reason[REASON_ASSOC]};
  assign count_tag_fail = {1'b0, emit && held_reason[REASON_TAG]};

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) lookup_done |-> pending_count != 0 && !answered[answer_index]);
  assert property (@(posedge clk) disable iff (!rst_n) fill_done |-> pending_count != 0 && !answered[fill_index]);
  assert property (@(posedge clk) disable iff (!rst_n) lookup_done && fill_done |-> answer_index != fill_index);
  assert property (@(posedge clk) disable iff (!rst_n) accept_first |-> pending_count < PENDING && request_count < LOOKUPS);
  assert property (@(posedge clk) disable iff (!rst_n) check_valid |-> !crc_done[check_index]);
  assert property (@(posedge clk) disable iff (!rst_n) packet_end |-> !ended[end_index]);
  assert property (@(posedge clk) disable iff (!rst_n) held |-> $onehot(held_reason));

  // a complete packet takes the free verdict register in the same cycle, so
  // a checksum result in L+2 and an answer by then give the verdict in L+3
  assert property (@(posedge clk) disable iff (!rst_n)
                   oldest_ready && (!held || emit) |=> held && held_verdict.packet == $past(oldest));

endmodule
