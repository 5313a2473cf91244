module rcp_front_end_splitter
  import rcp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic go,
  input  logic [255:0] beat_data,
  input  logic [31:0] beat_keep,
  input  logic beat_last,
  input  logic [5:0] beat_index,
  input  logic [PACKET_W-1:0] beat_packet,
  output logic beat_done,

  input  logic [RECORD_W-1:0] tail_entry,
  output logic [1:0] record_valid,
  output chunk_t [1:0] record,

  output logic packet_end,
  output logic end_too_long,
  output logic end_malformed,
  output logic end_has_data,
  output logic end_has_control,
  output logic end_many_chunks,
  output logic [6:0] end_records,
  output logic [10:0] end_length,
  output logic [RECORD_W-1:0] end_first_entry
);

  // words of the beat
  logic [7:0][31:0] word;
  logic [7:0] present;
  logic [7:0] is_data;
  logic [7:0] bad;
  logic [7:0][15:0] chunk_length;
  logic [7:0][7:0] chunk_flags;
  logic [7:0][3:0] span_low;
  logic [7:0][2:0] follow_place;
  logic [7:0] follow_inside;
  logic [7:0][14:0] follow_beyond;
  logic [7:0] fits;
  logic [31:0] keep_edge;
  logic [4:0] last_lane;
  logic [5:0] bytes;

  always_comb begin
    keep_edge = beat_keep & ~{1'b0, beat_keep[31:1]};
    last_lane = '0;
    for (int lane = 0; lane < 32; lane++) begin
      if (keep_edge[lane]) begin
        last_lane = last_lane | 5'(lane);
      end
    end
  end

  assign bytes = 6'(last_lane) + 6'd1;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word[w] = beat_data[32*w +: 32];
      present[w] = beat_keep[4*w];
      chunk_flags[w] = word[w][15:8];
      chunk_length[w] = {word[w][23:16], word[w][31:24]};
      is_data[w] = word[w][7:0] == CHUNK_DATA;
      bad[w] = chunk_length[w] < 16'd4 || (is_data[w] && chunk_length[w] < 16'd17);
      span_low[w] = 4'((6'(chunk_length[w][4:0]) + 6'd3) >> 2);
      follow_place[w] = 3'(w) + span_low[w][2:0];
      follow_inside[w] = chunk_length[w][15:5] == '0 && 5'(w) + 5'(span_low[w]) < 5'd8;
      follow_beyond[w] = 15'(chunk_length[w][15:2]) + 15'(signed'(5'(w) + 5'(chunk_length[w][1:0] != '0) - 5'd8));
      fits[w] = chunk_length[w][15:6] == '0 && 7'(chunk_length[w][5:0]) + 7'(4 * w) <= 7'(bytes);
    end
  end

  // walk state
  logic walk;
  logic fresh;
  logic [14:0] next_word;
  logic straddle_valid;
  logic straddle_at_six;
  logic [31:0] straddle_tsn;
  logic [2:0] straddle_flags;
  logic [6:0] data_count;
  logic [6:0] records;
  logic has_data;
  logic has_control;
  logic chunk_seen;
  logic many_chunks;
  logic malformed;
  logic [10:0] end_offset;
  logic [15:0] end_span;
  logic [RECORD_W-1:0] first_entry;

  // packet length so far
  logic [11:0] length_now;
  logic too_long_now;

  assign length_now = {beat_index, 5'b0} + 12'(beat_last ? bytes : 6'd32);
  assign too_long_now = beat_index > 6'd46 || (beat_index == 6'd46 && (!beat_last || bytes > 6'd8));

  // up to two chunk headers
  logic [2:0] place_0;
  logic [2:0] place_1;
  logic [2:0] place_2;
  logic chunk_0;
  logic chunk_1;
  logic more;

  assign place_0 = next_word[2:0];
  assign chunk_0 = walk && !too_long_now && next_word < 15'd8 && present[place_0];
  assign place_1 = follow_place[place_0];
  assign chunk_1 = chunk_0 && !bad[place_0] && follow_inside[place_0] && present[place_1];
  assign place_2 = follow_place[place_1];
  assign more = chunk_1 && !bad[place_1] && follow_inside[place_1] && present[place_2];

  assign beat_done = go && !more;

  // DATA records
  logic data_0;
  logic data_1;
  logic queue_0;
  logic queue_1;
  logic complete_0;
  logic complete_1;
  logic straddle_done;
  chunk_t straddle_record;
  chunk_t record_0;
  chunk_t record_1;

  function automatic logic [31:0] network_word(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic chunk_t data_record(input logic [31:0] tsn, input logic [31:0] stream_word,
                                         input logic [7:0] flags,
                                         input logic [PACKET_W-1:0] packet);
    chunk_t value;
    value.tsn = tsn;
    value.stream = {stream_word[7:0], stream_word[15:8]};
    value.ssn = {stream_word[23:16], stream_word[31:24]};
    value.unordered = flags[2];
    value.first_fragment = flags[1];
    value.last_fragment = flags[0];
    // the record queue numbers the records of a packet itself
    value.index = '0;
    value.packet = packet;
    return value;
  endfunction

  assign data_0 = chunk_0 && is_data[place_0] && !bad[place_0];
  assign data_1 = chunk_1 && is_data[place_1] && !bad[place_1];
  assign queue_0 = data_0 && data_count < MAX_DATA_CHUNKS;
  assign queue_1 = data_1 && (data_0 ? data_count < MAX_DATA_CHUNKS - 1 : data_count < MAX_DATA_CHUNKS);
  assign complete_0 = queue_0 && place_0 <= 3'd5;
  assign complete_1 = queue_1 && place_1 <= 3'd5;
  assign straddle_done = fresh && straddle_valid;

  assign straddle_record = data_record(straddle_at_six ? straddle_tsn : network_word(word[0]),
                                       straddle_at_six ? word[0] : word[1],
                                       {5'b0, straddle_flags}, beat_packet);
  assign record_0 = data_record(network_word(word[3'(place_0 + 3'd1)]), word[3'(place_0 + 3'd2)],
                                chunk_flags[place_0], beat_packet);
  assign record_1 = data_record(network_word(word[3'(place_1 + 3'd1)]), word[3'(place_1 + 3'd2)],
                                chunk_flags[place_1], beat_packet);

  // two records at most, in chunk order
  // a DATA header at word 6 or 7 spans at least five words, so a straddled
  // record never meets two completed ones in the same beat
  logic [1:0] produced;

  always_comb begin
    record_valid = '0;
    record[0] = record_1;
    record[1] = record_1;
    if (go) begin
      if (straddle_done) begin
        record[0] = straddle_record;
        record[1] = complete_0 ? record_0 : record_1;
        record_valid = {complete_0 || complete_1, 1'b1};
      end else if (complete_0) begin
        record[0] = record_0;
        record_valid = {complete_1, 1'b1};
      end else begin
        record_valid = {1'b0, complete_1};
      end
    end
  end

  assign produced = 2'(record_valid[0]) + 2'(record_valid[1]);

  // end of packet
  // the last chunk before this cycle reaches as far as required_end, so
  // the packet must be at least that long
  logic [10:0] offset_0;
  logic [10:0] offset_1;
  logic [16:0] required_end;
  logic format_error;
  logic end_error;

  assign offset_0 = {beat_index, place_0, 2'b00};
  assign offset_1 = {beat_index, place_1, 2'b00};
  assign required_end = 17'(end_offset) + 17'(end_span);
  assign format_error = (chunk_0 && bad[place_0]) || (chunk_1 && bad[place_1]);
  assign end_error = beat_last
                     && (required_end > 17'(length_now)
                         || length_now < 12'd16
                         || (chunk_0 && !fits[place_0])
                         || (chunk_1 && !fits[place_1]));

  assign packet_end = beat_done && beat_last;
  assign end_too_long = too_long_now;
  assign end_malformed = malformed || format_error || end_error;
  assign end_has_data = has_data || (chunk_0 && is_data[place_0]) || (chunk_1 && is_data[place_1]);
  assign end_has_control = has_control || (chunk_0 && !is_data[place_0]) || (chunk_1 && !is_data[place_1]);
  assign end_many_chunks = many_chunks || chunk_1 || (chunk_seen && chunk_0);
  assign end_length = length_now > 12'd2047 ? 11'd2047 : 11'(length_now);
  assign end_first_entry = records == '0 ? tail_entry : first_entry;

  // record count, summed ahead and chosen late
  logic [6:0] records_plus_one;
  logic [6:0] records_plus_two;

  assign records_plus_one = records + 7'd1;
  assign records_plus_two = records + 7'd2;

  always_comb begin
    case (produced)
      2'd0: end_records = records;
      2'd1: end_records = records_plus_one;
      default: end_records = records_plus_two;
    endcase
  end

  // walk update
  // each word's distance to the next header, less one beat, is summed in
  // parallel, so only a choice follows the header chain
  logic [14:0] next_word_after;

  always_comb begin
    if (chunk_1) begin
      next_word_after = follow_beyond[place_1];
    end else if (chunk_0) begin
      next_word_after = follow_beyond[place_0];
    end else begin
      next_word_after = next_word - 15'd8;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk <= 1'b1;
      fresh <= 1'b1;
      next_word <= 15'd3;
      straddle_valid <= 1'b0;
      data_count <= '0;
      records <= '0;
      has_data <= 1'b0;
      has_control <= 1'b0;
      chunk_seen <= 1'b0;
      many_chunks <= 1'b0;
      malformed <= 1'b0;
      end_offset <= '0;
      end_span <= '0;
    end else if (packet_end) begin
      walk <= 1'b1;
      fresh <= 1'b1;
      next_word <= 15'd3;
      straddle_valid <= 1'b0;
      data_count <= '0;
      records <= '0;
      has_data <= 1'b0;
      has_control <= 1'b0;
      chunk_seen <= 1'b0;
      many_chunks <= 1'b0;
      malformed <= 1'b0;
      end_offset <= '0;
      end_span <= '0;
    end else if (go) begin
      fresh <= !more;
      if (format_error || too_long_now) begin
        walk <= 1'b0;
      end
      if (more) begin
        next_word <= 15'(place_2);
      end else begin
        next_word <= next_word_after;
      end
      if (straddle_done) begin
        straddle_valid <= 1'b0;
      end
      if ((queue_0 && !complete_0) || (queue_1 && !complete_1)) begin
        straddle_valid <= 1'b1;
      end
      data_count <= data_count + 7'(data_0) + 7'(data_1);
      records <= end_records;
      has_data <= end_has_data;
      has_control <= end_has_control;
      chunk_seen <= chunk_seen || chunk_0;
      many_chunks <= end_many_chunks;
      malformed <= malformed || format_error || end_error;
      if (chunk_1) begin
        end_offset <= offset_1;
        end_span <= chunk_length[place_1];
      end else if (chunk_0) begin
        end_offset <= offset_0;
        end_span <= chunk_length[place_0];
      end
    end
  end

  // straddled header
  logic straddle_from_1;

  assign straddle_from_1 = queue_1 && !complete_1;

  always_ff @(posedge clk) begin
    if (go && ((queue_0 && !complete_0) || straddle_from_1)) begin
      straddle_at_six <= straddle_from_1 ? place_1 == 3'd6 : place_0 == 3'd6;
      straddle_tsn <= network_word(word[7]);
      straddle_flags <= straddle_from_1 ? chunk_flags[place_1][2:0] : chunk_flags[place_0][2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_entry <= '0;
    end else if (go && records == '0 && record_valid[0]) begin
      first_entry <= tail_entry;
    end
  end

  // checks
  assert property (@(posedge clk) disable iff (!rst_n)
                   go |-> 2'(straddle_done) + 2'(complete_0) + 2'(complete_1) <= 2'd2);
  assert property (@(posedge clk) disable iff (!rst_n)
                   go && queue_0 && !complete_0 |-> !chunk_1);

endmodule
