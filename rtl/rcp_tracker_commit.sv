module rcp_tracker_commit
  import rcp_pkg::*;
#(
  parameter int CONTEXT_ENTRIES = 20
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_state,

  input  logic [1:0] lane_valid,
  input  lane_t [1:0] lane,
  input  logic lane_ready,

  input  logic borrow,
  input  logic [SLOT_W-1:0] borrow_slot,
  output logic [255:0] borrow_window,
  output logic [31:0] borrow_cumulative,
  output logic [STREAM_W-1:0] borrow_stream_base,
  output logic [STREAM_W:0] borrow_stream_count,

  input  logic [CONTEXT_ENTRIES-1:0][255:0] file_window,
  input  logic [CONTEXT_ENTRIES-1:0][31:0] file_cumulative,
  input  logic [CONTEXT_ENTRIES-1:0][STREAM_W-1:0] file_stream_base,
  input  logic [CONTEXT_ENTRIES-1:0][STREAM_W:0] file_stream_count,

  input  logic [7:0] pending_new,
  input  logic [10:0] room_entries,
  input  logic [6:0] room_rows,
  input  logic [6:0] room_packets,

  output logic [1:0] write_valid,
  output logic [1:0][SLOT_W-1:0] write_slot,
  output logic [1:0][255:0] write_window,
  output logic [1:0][31:0] write_cumulative,
  output logic [1:0] write_nonzero,

  output logic [1:0] commit_valid,
  output logic [1:0][SLOT_W-1:0] commit_slot,
  output logic [1:0] commit_last,
  output logic [1:0] commit_duplicate,

  output logic [1:0] result_valid,
  output logic [1:0][RECORD_W-1:0] result_entry,
  output outcome_t [1:0] result_outcome,
  output logic [1:0] result_at_cumulative,
  output logic [1:0][STREAM_W-1:0] result_stream_base,
  output logic [1:0][STREAM_W:0] result_stream_count,

  output logic [1:0] count_chunk_new,
  output logic [1:0] count_chunk_duplicate,
  output logic [1:0] count_chunk_beyond,
  output logic [1:0] count_chunk_refused,

  output logic busy
);

  // c1 context read and offsets
  logic [1:0] take;
  logic merged;
  logic [1:0][255:0] read_window;
  logic [1:0][31:0] read_cumulative;
  logic [1:0][STREAM_W-1:0] read_stream_base;
  logic [1:0][STREAM_W:0] read_stream_count;
  logic [1:0][11:0] low_difference;
  logic [1:0][20:0] high_decrement;
  logic [1:0] high_same;
  logic [1:0] high_next;
  logic [1:0] high_half;
  logic [1:0] high_half_next;
  logic [1:0] high_at_least;
  logic [1:0] high_greater;
  logic [1:0] near;
  logic [1:0][10:0] offset;
  logic [1:0][9:0] reference;

  assign take = lane_valid & {2{lane_ready}};
  assign merged = take[1] & (lane[1].slot == lane[0].slot);

  // The second port serves eviction and snapshots in cycles without lane 1 of another slot. Lane 1
  // of a pair of one slot takes its offsets from the first port, so that it is not held then.
  logic [1:0][SLOT_W-1:0] read_slot;
  logic [1:0][31:0] offset_cumulative;

  assign read_slot[0] = lane[0].slot;
  assign read_slot[1] = borrow ? borrow_slot : lane[1].slot;
  assign offset_cumulative[0] = read_cumulative[0];
  assign offset_cumulative[1] = (lane[1].slot == lane[0].slot) ? read_cumulative[0] : read_cumulative[1];
  assign borrow_window = read_window[1];
  assign borrow_cumulative = read_cumulative[1];
  assign borrow_stream_base = read_stream_base[1];
  assign borrow_stream_count = read_stream_count[1];

  for (genvar j = 0; j < 2; j++) begin : g_read
    assign read_window[j] = file_window[read_slot[j]];
    assign read_cumulative[j] = file_cumulative[read_slot[j]];
    assign read_stream_base[j] = file_stream_base[read_slot[j]];
    assign read_stream_count[j] = file_stream_count[read_slot[j]];
    assign reference[j] = read_cumulative[j][9:0] + 10'd1;

    // Each TSN is compared with the cumulative point here, so that C2 works on offsets and single bits
    // alone. The borrow of the low part chooses between the tests of the high part, and the TSN side
    // is decremented, since it arrives ahead of the read mux.
    assign low_difference[j] = {1'b0, lane[j].tsn[10:0]} - {1'b0, offset_cumulative[j][10:0]};
    assign high_decrement[j] = lane[j].tsn[31:11] - 21'd1;
    assign high_same[j] = lane[j].tsn[31:11] == offset_cumulative[j][31:11];
    assign high_next[j] = high_decrement[j] == offset_cumulative[j][31:11];
    assign high_half[j] = lane[j].tsn[31:11] == {~offset_cumulative[j][31], offset_cumulative[j][30:11]};
    assign high_half_next[j] = {~high_decrement[j][20], high_decrement[j][19:0]} == offset_cumulative[j][31:11];
    assign high_at_least[j] = lane[j].tsn[30:11] >= offset_cumulative[j][30:11];
    assign high_greater[j] = lane[j].tsn[30:11] > offset_cumulative[j][30:11];

    // difference of 1 to 2047
    assign near[j] = (low_difference[j][11] ? high_next[j] : high_same[j]) & (low_difference[j][10:0] != '0);
    assign offset[j] = low_difference[j][10:0];
  end

  // c2 registers
  logic [1:0] unit_valid;
  logic [1:0][SLOT_W-1:0] unit_slot;
  logic [1:0][255:0] unit_window;
  logic [1:0][9:0] unit_point;
  logic [1:0][3:0] unit_lap;
  logic [1:0][9:0] unit_reference;
  logic [1:0][31:0] unit_cumulative;
  logic [1:0][STREAM_W-1:0] unit_stream_base;
  logic [1:0][STREAM_W:0] unit_stream_count;
  logic [1:0] operand_valid;
  logic operand_merged;
  logic [1:0] operand_near;
  logic [1:0] operand_borrow;
  logic [1:0] operand_high_zero;
  logic [1:0] operand_high_half;
  logic [1:0] operand_high_half_next;
  logic [1:0] operand_high_at_least;
  logic [1:0] operand_high_greater;
  logic [1:0] operand_top_differs;
  logic [1:0][10:0] operand_offset;
  logic [1:0][8:0] operand_tsn;
  logic [1:0][RECORD_W-1:0] operand_entry;
  logic [1:0] operand_last;
  logic [1:0][9:0] operand_order;
  logic [1:0][PACKET_W-1:0] operand_packet;
  logic [1:0] operand_first_pair;
  logic [1:0] operand_passed;
  logic [1:0][9:0] operand_passed_tsn;
  logic [1:0][SLOT_W-1:0] operand_passed_slot;

  // packets passed by later first pairs, by packet number
  logic [PACKETS-1:0] passed_valid;
  logic [PACKETS-1:0][9:0] passed_tsn;
  logic [PACKETS-1:0][SLOT_W-1:0] passed_slot;

  // c2 results
  logic [1:0][255:0] next_window;
  logic [1:0][9:0] next_point;
  logic [9:0] point_after_first;
  logic [1:0] pair_new;
  logic [1:0] pair_at_point;
  logic [1:0] pair_refused;
  logic [1:0] pair_duplicate;
  logic [1:0] pair_beyond;
  logic [1:0] pair_counted;
  logic [0:0] single_new;
  logic [0:0] single_at_point;
  logic [0:0] single_refused;
  logic [0:0] single_duplicate;
  logic [0:0] single_beyond;
  logic [0:0] single_counted;
  logic [9:0] single_after_first;

  // c3 registers
  logic [1:0] late_unit_valid;
  logic [1:0][SLOT_W-1:0] late_unit_slot;
  logic [1:0][255:0] late_window;
  logic [1:0][9:0] late_point;
  logic [1:0][9:0] late_reference;
  logic [1:0][31:0] late_cumulative;
  logic [1:0][STREAM_W-1:0] late_stream_base;
  logic [1:0][STREAM_W:0] late_stream_count;

  // newest copy of each context
  // The slot compares that steer the window muxes are made once for each
  // quarter of the window, from copies of the slot and valid registers, so
  // that no select drives the whole window.
  localparam int PARTS = 4;
  localparam int PART_W = 256 / PARTS;

  logic [1:0][PARTS-1:0] unit_valid_part;
  logic [1:0][PARTS-1:0][SLOT_W-1:0] unit_slot_part;
  logic [1:0][PARTS-1:0] late_valid_part;
  logic [1:0][PARTS-1:0][SLOT_W-1:0] late_slot_part;
  logic [1:0][PARTS-1:0][1:0] bypass_hit;
  logic [1:0][PARTS-1:0][1:0] forward_hit;
  logic [1:0][9:0] older_point;
  logic [1:0][255:0] newest_window;
  logic [1:0][9:0] newest_point;

  for (genvar u = 0; u < 2; u++) begin : g_newest
    for (genvar p = 0; p < PARTS; p++) begin : g_part
      for (genvar k = 0; k < 2; k++) begin : g_source
        assign bypass_hit[u][p][k] = unit_valid_part[k][p] & (unit_slot_part[k][p] == lane[u].slot);
        assign forward_hit[u][p][k] = late_valid_part[k][p] & (late_slot_part[k][p] == lane[u].slot);
      end

      logic [PART_W-1:0] older_part;
      logic [PART_W-1:0] newest_part;

      always_comb begin
        if (forward_hit[u][p][0]) begin
          older_part = late_window[0][p * PART_W +: PART_W];
        end else if (forward_hit[u][p][1]) begin
          older_part = late_window[1][p * PART_W +: PART_W];
        end else begin
          older_part = read_window[u][p * PART_W +: PART_W];
        end
        if (bypass_hit[u][p][0]) begin
          newest_part = next_window[0][p * PART_W +: PART_W];
        end else if (bypass_hit[u][p][1]) begin
          newest_part = next_window[1][p * PART_W +: PART_W];
        end else begin
          newest_part = older_part;
        end
      end

      assign newest_window[u][p * PART_W +: PART_W] = newest_part;
    end

    always_comb begin
      if (forward_hit[u][0][0]) begin
        older_point[u] = late_point[0];
      end else if (forward_hit[u][0][1]) begin
        older_point[u] = late_point[1];
      end else begin
        older_point[u] = reference[u];
      end
      if (bypass_hit[u][0][0]) begin
        newest_point[u] = next_point[0];
      end else if (bypass_hit[u][0][1]) begin
        newest_point[u] = next_point[1];
      end else begin
        newest_point[u] = older_point[u];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_valid <= '0;
      unit_valid_part <= '0;
      operand_valid <= '0;
    end else if (clear_state) begin
      unit_valid <= '0;
      unit_valid_part <= '0;
      operand_valid <= '0;
    end else begin
      unit_valid <= {take[1] & ~merged, take[0]};
      unit_valid_part[0] <= {PARTS{take[0]}};
      unit_valid_part[1] <= {PARTS{take[1] & ~merged}};
      operand_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    unit_slot[0] <= lane[0].slot;
    unit_slot[1] <= lane[1].slot;
    unit_slot_part[0] <= {PARTS{lane[0].slot}};
    unit_slot_part[1] <= {PARTS{lane[1].slot}};
    unit_window <= newest_window;
    unit_point <= newest_point;
    unit_lap[0] <= {4{newest_point[0][8]}};
    unit_lap[1] <= {4{newest_point[1][8]}};
    unit_reference <= reference;
    unit_cumulative <= read_cumulative;
    unit_stream_base <= read_stream_base;
    unit_stream_count <= read_stream_count;
    operand_merged <= merged;
    operand_near <= near;
    operand_offset <= offset;
    for (int j = 0; j < 2; j++) begin
      operand_borrow[j] <= low_difference[j][11];
      operand_high_zero[j] <= low_difference[j][11] ? high_next[j] : high_same[j];
      operand_high_half[j] <= high_half[j];
      operand_high_half_next[j] <= high_half_next[j];
      operand_high_at_least[j] <= high_at_least[j];
      operand_high_greater[j] <= high_greater[j];
      operand_top_differs[j] <= lane[j].tsn[31] ^ offset_cumulative[j][31];
    end
    operand_tsn[0] <= lane[0].tsn[8:0];
    operand_tsn[1] <= lane[1].tsn[8:0];
    operand_entry[0] <= lane[0].entry;
    operand_entry[1] <= lane[1].entry;
    operand_last[0] <= lane[0].packet_last;
    operand_last[1] <= lane[1].packet_last;
    for (int j = 0; j < 2; j++) begin
      operand_order[j] <= lane[j].tsn[9:0];
      operand_packet[j] <= lane[j].packet;
      operand_passed[j] <= passed_valid[lane[j].packet];
      operand_passed_tsn[j] <= passed_tsn[lane[j].packet];
      operand_passed_slot[j] <= passed_slot[lane[j].packet];
    end
    operand_first_pair[0] <= lane[0].packet_first;
    operand_first_pair[1] <= lane[1].packet_first | (lane[0].packet_first & (lane[1].packet == lane[0].packet));
  end

  // classes that only choose between duplicate and beyond
  // difference of 2048 to 2^31 - 1 (far), 2^31 to 2^31 + 1023 (wrap), or else behind the point
  logic [1:0] operand_sign;
  logic [1:0] operand_far;
  logic [1:0] operand_wrap;
  logic [1:0] operand_behind;

  for (genvar j = 0; j < 2; j++) begin : g_class
    assign operand_sign[j] = operand_top_differs[j] ^ ~(operand_borrow[j] ? operand_high_greater[j] : operand_high_at_least[j]);
    assign operand_far[j] = ~operand_sign[j] & ~operand_high_zero[j];
    assign operand_wrap[j] = (operand_borrow[j] ? operand_high_half_next[j] : operand_high_half[j]) & ~operand_offset[j][10];
    assign operand_behind[j] = ~operand_near[j] & ~operand_far[j] & ~operand_wrap[j];
  end

  // reorder room
  logic [1:0] counted_last;
  logic [3:0] first_need;
  logic [3:0] second_need;
  logic signed [12:0] entries_margin;
  logic signed [12:0] rows_margin;
  logic signed [12:0] packets_margin;
  logic room_first;
  logic room_second;

  // room after pending records
  assign entries_margin = signed'(13'(room_entries)) - signed'(13'(pending_new));
  assign rows_margin = signed'(13'(room_rows)) - signed'(13'(pending_new));
  assign packets_margin = signed'(13'(room_packets)) - signed'(13'(pending_new));

  // need of the first and second lane
  // The last cycle's commits reach pending_new only with the next edge, so they are added here.
  assign first_need = 4'(counted_last) + 4'd1;
  assign second_need = 4'(counted_last) + 4'd2;
  assign room_first = (entries_margin >= signed'(13'(first_need))) & (rows_margin >= signed'(13'(first_need))) & (packets_margin >= signed'(13'(first_need)));
  assign room_second = (entries_margin >= signed'(13'(second_need))) & (rows_margin >= signed'(13'(second_need))) & (packets_margin >= signed'(13'(second_need)));

  // lower TSNs of later packets ahead of a record
  // A packet's row holds the lowest new TSN that a later packet's first pair of its slot
  // committed after the packet's own first pair. A remaining record at the point above that
  // TSN reaches the sequencer ahead of the lower TSN, so it may have to park there. It is
  // judged by room and counted like a record above the point, and is refused without room.
  // The low ten bits are compared, since the new records of one slot span less than 512 TSNs.
  function automatic logic below(logic [9:0] value, logic [9:0] limit);
    logic [9:0] step;
    step = value - limit;
    return step[9];
  endfunction

  logic [1:0] lane_new;
  logic [1:0] pass_lane;
  logic pass_first_lower;
  logic [9:0] pass_order;
  logic [SLOT_W-1:0] pass_slot;
  logic [PACKET_W-1:0] pass_packet;
  logic pass_last_valid;
  logic [9:0] pass_last_order;
  logic [SLOT_W-1:0] pass_last_slot;
  logic [PACKET_W-1:0] pass_last_packet;
  logic [1:0] passed_low;

  // The table was read in C1, and the first pairs of the last cycle's C2 are added here.
  for (genvar j = 0; j < 2; j++) begin : g_passed
    logic last_hit;
    assign last_hit = pass_last_valid & (pass_last_slot == unit_slot[j]) & (pass_last_packet != operand_packet[j]);
    assign passed_low[j] = ~operand_first_pair[j]
                           & ((operand_passed[j] & below(operand_passed_tsn[j], operand_order[j]))
                              | (last_hit & below(pass_last_order, operand_order[j])));
  end

  // first unit, both lanes of one slot
  rcp_tracker_update #(
    .LANES(2)
  ) u_pair (
    .window(unit_window[0]),
    .point(unit_point[0]),
    .lap(unit_lap[0]),
    .reference(unit_reference[0]),
    .valid({operand_valid[1] & operand_merged, operand_valid[0]}),
    .near(operand_near),
    .behind(operand_behind),
    .far(operand_far),
    .offset(operand_offset),
    .tsn(operand_tsn),
    .room_first(room_first),
    .room_second(room_second),
    .counted_before(1'b0),
    .passed(passed_low),
    .window_next(next_window[0]),
    .point_next(next_point[0]),
    .point_after_first(point_after_first),
    .is_new(pair_new),
    .at_point(pair_at_point),
    .refused(pair_refused),
    .duplicate(pair_duplicate),
    .beyond(pair_beyond),
    .counted(pair_counted)
  );

  // second unit, lane 1 of another slot
  rcp_tracker_update #(
    .LANES(1)
  ) u_single (
    .window(unit_window[1]),
    .point(unit_point[1]),
    .lap(unit_lap[1]),
    .reference(unit_reference[1]),
    .valid(operand_valid[1] & ~operand_merged),
    .near(operand_near[1]),
    .behind(operand_behind[1]),
    .far(operand_far[1]),
    .offset(operand_offset[1]),
    .tsn(operand_tsn[1]),
    .room_first(room_first),
    .room_second(room_second),
    .counted_before(pair_counted[0]),
    .passed(passed_low[1]),
    .window_next(next_window[1]),
    .point_next(next_point[1]),
    .point_after_first(single_after_first),
    .is_new(single_new),
    .at_point(single_at_point),
    .refused(single_refused),
    .duplicate(single_duplicate),
    .beyond(single_beyond),
    .counted(single_counted)
  );

  // new records of first pairs in this cycle, of one packet at most
  assign lane_new[0] = pair_new[0];
  assign lane_new[1] = operand_merged ? pair_new[1] : single_new[0];
  assign pass_lane = operand_valid & operand_first_pair & lane_new;
  assign pass_first_lower = ~below(operand_order[1], operand_order[0]);
  assign pass_order = (pass_lane[0] & (~pass_lane[1] | pass_first_lower)) ? operand_order[0] : operand_order[1];
  assign pass_slot = pass_lane[0] ? unit_slot[0] : unit_slot[1];
  assign pass_packet = pass_lane[0] ? operand_packet[0] : operand_packet[1];

  // A packet's first record clears its row when it is taken in C1, ahead of the C2 writes
  // of first pairs that were taken before it. The row compares are made for both lanes
  // from registers, and the new records of C2 only choose between them.
  logic [PACKETS-1:0] passed_clear;
  logic [PACKETS-1:0] passed_hit;
  logic [PACKETS-1:0] passed_lower;

  always_comb begin
    for (int p = 0; p < PACKETS; p++) begin
      logic [1:0] match;
      logic [1:0] lower;
      for (int j = 0; j < 2; j++) begin
        match[j] = (passed_slot[p] == unit_slot[j]) & (operand_packet[j] != PACKET_W'(p));
        lower[j] = below(operand_order[j], passed_tsn[p]);
      end
      passed_clear[p] = (take[0] & lane[0].packet_first & (lane[0].packet == PACKET_W'(p)))
                        | (take[1] & lane[1].packet_first & (lane[1].packet == PACKET_W'(p)));
      passed_hit[p] = pass_lane[0] ? match[0] : (pass_lane[1] & match[1]);
      passed_lower[p] = ~passed_valid[p] | ((pass_lane[0] & (~pass_lane[1] | pass_first_lower)) ? lower[0] : lower[1]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_valid <= '0;
      passed_slot <= '0;
      pass_last_valid <= 1'b0;
    end else if (clear_state) begin
      passed_valid <= '0;
      pass_last_valid <= 1'b0;
    end else begin
      pass_last_valid <= pass_lane != 2'b00;
      for (int p = 0; p < PACKETS; p++) begin
        if (passed_clear[p]) begin
          passed_valid[p] <= 1'b0;
          passed_slot[p] <= (take[0] & lane[0].packet_first & (lane[0].packet == PACKET_W'(p))) ? lane[0].slot : lane[1].slot;
        end else if (passed_hit[p]) begin
          passed_valid[p] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pass_last_order <= pass_order;
    pass_last_slot <= pass_slot;
    pass_last_packet <= pass_packet;
    for (int p = 0; p < PACKETS; p++) begin
      if (!passed_clear[p] && passed_hit[p] && passed_lower[p]) begin
        passed_tsn[p] <= pass_order;
      end
    end
  end

  // c3 lane registers
  logic [1:0] late_valid;
  logic late_merged;
  logic [1:0][RECORD_W-1:0] late_entry;
  logic [1:0] late_last;
  logic [1:0] late_new;
  logic [1:0] late_at_point;
  logic [1:0] late_refused;
  logic [1:0] late_duplicate;
  logic [1:0] late_beyond;
  logic [1:0] late_wrap;
  logic [1:0][9:0] late_wrap_offset;
  logic [1:0][9:0] late_lane_point;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_unit_valid <= '0;
      late_valid_part <= '0;
      late_valid <= '0;
      counted_last <= '0;
    end else if (clear_state) begin
      late_unit_valid <= '0;
      late_valid_part <= '0;
      late_valid <= '0;
      counted_last <= '0;
    end else begin
      late_unit_valid <= unit_valid;
      late_valid_part <= unit_valid_part;
      late_valid <= operand_valid;
      counted_last <= 2'(pair_counted[0]) + 2'(pair_counted[1]) + 2'(single_counted[0]);
    end
  end

  always_ff @(posedge clk) begin
    late_unit_slot <= unit_slot;
    late_slot_part <= unit_slot_part;
    late_window <= next_window;
    late_point <= next_point;
    late_reference <= unit_reference;
    late_cumulative <= unit_cumulative;
    late_stream_base <= unit_stream_base;
    late_stream_count <= unit_stream_count;
    late_merged <= operand_merged;
    late_entry <= operand_entry;
    late_last <= operand_last;
    late_wrap <= operand_wrap;
    late_wrap_offset[0] <= operand_offset[0][9:0];
    late_wrap_offset[1] <= operand_offset[1][9:0];
    late_lane_point[0] <= unit_point[0];
    late_new[0] <= pair_new[0];
    late_at_point[0] <= pair_at_point[0] & ~passed_low[0];
    late_refused[0] <= pair_refused[0];
    late_duplicate[0] <= pair_duplicate[0];
    late_beyond[0] <= pair_beyond[0];
    if (operand_merged) begin
      late_lane_point[1] <= point_after_first;
      late_new[1] <= pair_new[1];
      late_at_point[1] <= pair_at_point[1] & ~passed_low[1];
      late_refused[1] <= pair_refused[1];
      late_duplicate[1] <= pair_duplicate[1];
      late_beyond[1] <= pair_beyond[1];
    end else begin
      late_lane_point[1] <= unit_point[1];
      late_new[1] <= single_new[0];
      late_at_point[1] <= single_at_point[0] & ~passed_low[1];
      late_refused[1] <= single_refused[0];
      late_duplicate[1] <= single_duplicate[0];
      late_beyond[1] <= single_beyond[0];
    end
  end

  // c3 write-back
  logic [1:0][255:0] late_received;
  logic [1:0] late_any;

  for (genvar k = 0; k < 2; k++) begin : g_write
    rcp_tracker_received u_received (
      .window(late_window[k]),
      .point(late_point[k]),
      .received(late_received[k]),
      .any(late_any[k])
    );

    assign write_valid[k] = late_unit_valid[k];
    assign write_slot[k] = late_unit_slot[k];
    assign write_window[k] = late_window[k];
    assign write_cumulative[k] = late_cumulative[k] + 32'(10'(late_point[k] - late_reference[k]));
    assign write_nonzero[k] = late_any[k];
  end

  // c3 outcomes
  logic [1:0] lane_unit;
  logic [1:0][9:0] wrap_shift;
  logic [1:0] wrap_beyond;
  outcome_t [1:0] outcome;

  assign lane_unit[0] = 1'b0;
  assign lane_unit[1] = ~late_merged;

  for (genvar j = 0; j < 2; j++) begin : g_outcome
    // a TSN near half the sequence space behind turns beyond once the point has moved far enough
    assign wrap_shift[j] = late_lane_point[j] - late_reference[lane_unit[j]];
    assign wrap_beyond[j] = wrap_shift[j] > late_wrap_offset[j];

    always_comb begin
      if (late_new[j]) begin
        outcome[j] = OUTCOME_NEW;
      end else if (late_refused[j]) begin
        outcome[j] = OUTCOME_REFUSED;
      end else if (late_duplicate[j]) begin
        outcome[j] = OUTCOME_DUPLICATE;
      end else if (late_wrap[j] & ~wrap_beyond[j]) begin
        outcome[j] = OUTCOME_DUPLICATE;
      end else begin
        outcome[j] = OUTCOME_BEYOND;
      end
    end

    assign result_valid[j] = late_valid[j];
    assign result_entry[j] = late_valid[j] ? late_entry[j] : '0;
    assign result_outcome[j] = late_valid[j] ? outcome[j] : OUTCOME_NEW;
    assign result_at_cumulative[j] = late_valid[j] & late_new[j] & late_at_point[j];
    assign result_stream_base[j] = late_valid[j] ? late_stream_base[lane_unit[j]] : '0;
    assign result_stream_count[j] = late_valid[j] ? late_stream_count[lane_unit[j]] : '0;

    assign commit_valid[j] = late_valid[j];
    assign commit_slot[j] = late_unit_slot[lane_unit[j]];
    assign commit_last[j] = late_valid[j] & late_last[j];
    assign commit_duplicate[j] = late_valid[j] & (outcome[j] == OUTCOME_DUPLICATE);
  end

  always_comb begin
    count_chunk_new = '0;
    count_chunk_duplicate = '0;
    count_chunk_beyond = '0;
    count_chunk_refused = '0;
    for (int j = 0; j < 2; j++) begin
      if (late_valid[j]) begin
        count_chunk_new = count_chunk_new + 2'(outcome[j] == OUTCOME_NEW);
        count_chunk_duplicate = count_chunk_duplicate + 2'(outcome[j] == OUTCOME_DUPLICATE);
        count_chunk_beyond = count_chunk_beyond + 2'(outcome[j] == OUTCOME_BEYOND);
        count_chunk_refused = count_chunk_refused + 2'(outcome[j] == OUTCOME_REFUSED);
      end
    end
  end

  assign busy = (|take) | (|operand_valid) | (|late_valid);

  // the point never moves back, and no TSN at it is marked received
  for (genvar k = 0; k < 2; k++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) late_unit_valid[k] |-> ~late_received[k][late_point[k][7:0]]);
  end

  assert property (@(posedge clk) disable iff (!rst_n) unit_valid[0] |-> (10'(next_point[0] - unit_point[0]) <= 10'd257));
  assert property (@(posedge clk) disable iff (!rst_n) unit_valid[1] |-> (10'(next_point[1] - unit_point[1]) <= 10'd256));

  // first pairs of one cycle belong to one packet, and a first pair never commits ahead of a
  // remaining record of its own slot in the same cycle
  assert property (@(posedge clk) disable iff (!rst_n) pass_lane == 2'b11 |-> operand_packet[0] == operand_packet[1]);
  assert property (@(posedge clk) disable iff (!rst_n)
                   operand_valid == 2'b11 && operand_first_pair == 2'b01 && unit_slot[0] == unit_slot[1] |-> 1'b0);

  // a remaining record reads the row that its own packet's first record cleared
  for (genvar j = 0; j < 2; j++) begin : g_passed_check
    assert property (@(posedge clk) disable iff (!rst_n)
                     operand_valid[j] && !operand_first_pair[j] |-> operand_passed_slot[j] == unit_slot[j]);
  end

endmodule
