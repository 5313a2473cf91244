module rcp_egress_control
  import rcp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0] beat_index,
  input  logic beat_last,
  input  logic [10:0] beat_last_byte,
  input  logic [ASSOC_W-1:0] beat_assoc,
  input  logic beat_leaves,
  output logic beat_release,
  output logic done,

  output logic control_valid,
  input  logic control_ready,
  output logic [63:0] control_data,
  output logic [7:0] control_keep,
  output logic control_last,
  output logic [ASSOC_W-1:0] control_assoc
);

  typedef enum logic [1:0] {
    DONE = 2'd0,
    HEADER = 2'd1,
    CONTROL = 2'd2
  } state_t;

  state_t state;
  logic [10:0] cursor;
  logic [10:0] remaining;
  logic word_short;
  logic word_final;
  logic [31:0] carry;

  // words of the head beat, each read as a chunk header
  logic [7:0][31:0] word;
  logic [7:0] is_data;
  logic [7:0][10:0] chunk_length;
  logic [7:0][10:0] follow;
  logic [7:0][2:0] follow_place;
  logic [7:0] follow_inside;
  logic [7:0] follow_within;
  logic [7:0] single;

  assign word = beat_data;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      is_data[w] = word[w][7:0] == CHUNK_DATA;
      chunk_length[w] = {word[w][18:16], word[w][31:24]};
      follow[w] = {9'({beat_index, 3'(w)}) + chunk_length[w][10:2] + 9'(chunk_length[w][1:0] != 2'b00), 2'b00};
      follow_place[w] = 3'(w) + chunk_length[w][4:2] + 3'(chunk_length[w][1:0] != 2'b00);
      follow_inside[w] = chunk_length[w] <= 11'(28 - 4 * w);
      follow_within[w] = !beat_last || follow_place[w] <= beat_last_byte[4:2];
      single[w] = !is_data[w] && chunk_length[w] <= 11'd8 && (w != 7 || chunk_length[w] <= 11'd4);
    end
  end

  // up to two chunk headers of the head beat a cycle
  // Each word's next header is found in parallel, and whether it lies in
  // this beat is judged from the word's own length, so only two selections
  // follow the chain. A control chunk of one output word is sent in the cycle
  // of its header, at most one a cycle. A longer one moves the parser to
  // CONTROL.
  logic header_state;
  logic output_free;
  logic [2:0] place_0;
  logic [2:0] place_1;
  logic [10:0] next_0;
  logic [10:0] next_1;
  logic here_0;
  logic here_1;
  logic emit_0;
  logic emit_1;
  logic take_0;
  logic take_1;
  logic long_0;
  logic [10:0] cursor_after;
  logic cursor_leaves;
  logic header_release;

  assign header_state = state != CONTROL;
  assign output_free = ~control_valid | control_ready;

  assign place_0 = cursor[4:2];
  assign next_0 = follow[place_0];
  assign here_0 = header_state & beat_valid & (cursor[10:5] == beat_index) & (cursor <= beat_last_byte);
  assign emit_0 = here_0 & single[place_0] & output_free;
  assign take_0 = here_0 & (is_data[place_0] | emit_0);
  assign long_0 = here_0 & ~is_data[place_0] & ~single[place_0];

  assign place_1 = follow_place[place_0];
  assign next_1 = follow[place_1];
  assign here_1 = take_0 & follow_inside[place_0] & follow_within[place_0];
  assign emit_1 = here_1 & single[place_1] & ~emit_0 & output_free;
  assign take_1 = here_1 & (is_data[place_1] | emit_1);

  always_comb begin
    if (take_1) begin
      cursor_after = next_1;
      cursor_leaves = ~follow_inside[place_1] | ~follow_within[place_1];
    end else if (take_0) begin
      cursor_after = next_0;
      cursor_leaves = ~follow_inside[place_0] | ~follow_within[place_0];
    end else begin
      cursor_after = cursor;
      cursor_leaves = (cursor[10:5] != beat_index) | (cursor > beat_last_byte);
    end
  end

  assign header_release = header_state & beat_valid & cursor_leaves;

  // long control chunks, eight bytes a cycle
  // A word that starts in the last four bytes of a beat ends in the next one,
  // and its first half then comes from the carry register. The head beat is
  // then the one after the cursor's, which the parser has let go.
  logic [31:0] cursor_word;
  logic [31:0] next_word;
  logic [3:0] word_bytes;
  logic need_next;
  logic control_ready_beat;
  logic emit_long;

  assign cursor_word = word[cursor[4:2]];
  assign next_word = word[3'(cursor[4:2] + 3'd1)];
  assign word_bytes = word_final ? remaining[3:0] : 4'd8;
  assign need_next = ~word_short & (&cursor[4:2]);
  assign control_ready_beat = beat_valid & (need_next ? (beat_index != cursor[10:5]) : (beat_index == cursor[10:5]));
  assign emit_long = (state == CONTROL) & control_ready_beat & output_free;

  // A beat leaves once the parser needs a later one and the east side has
  // sent it. Until then the parser may emit ahead, but it keeps the packet open.
  assign beat_release = header_state ? header_release : (beat_valid & ~control_ready_beat);
  assign done = state == DONE;

  // parse state
  // The cursor rests at the first header of the next packet, so a packet
  // starts from DONE with no cycle of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DONE;
      cursor <= 11'd12;
    end else if (header_state) begin
      if (header_release & beat_last & beat_leaves) begin
        state <= DONE;
        cursor <= 11'd12;
      end else if (long_0) begin
        state <= CONTROL;
      end else begin
        if (beat_valid) begin
          state <= HEADER;
        end
        cursor <= cursor_after;
      end
    end else if (emit_long) begin
      if (word_final) begin
        state <= HEADER;
      end
      cursor <= word_short ? cursor + 11'd4 : cursor + 11'd8;
    end
  end

  // the size of the next word is kept beside the bytes left
  always_ff @(posedge clk) begin
    if (long_0) begin
      remaining <= chunk_length[place_0];
      word_short <= chunk_length[place_0] <= 11'd4;
      word_final <= chunk_length[place_0] <= 11'd8;
    end else if (emit_long) begin
      remaining <= remaining - 11'd8;
      word_short <= remaining <= 11'd12;
      word_final <= remaining <= 11'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_release) begin
      carry <= word[7];
    end
  end

  // output word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
    end else if (emit_0 | emit_1 | emit_long) begin
      control_valid <= 1'b1;
    end else if (control_ready) begin
      control_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_long) begin
      if (cursor[10:5] == beat_index) begin
        control_data <= {next_word, cursor_word};
      end else begin
        control_data <= {next_word, carry};
      end
      for (int lane = 0; lane < 8; lane++) begin
        control_keep[lane] <= lane < word_bytes;
      end
      control_last <= word_final;
      control_assoc <= beat_assoc;
    end else if (emit_0 | emit_1) begin
      if (emit_1) begin
        control_data <= {word[3'(place_1 + 3'd1)], word[place_1]};
      end else begin
        control_data <= {word[3'(place_0 + 3'd1)], word[place_0]};
      end
      for (int lane = 0; lane < 8; lane++) begin
        control_keep[lane] <= 11'(lane) < (emit_1 ? chunk_length[place_1] : chunk_length[place_0]);
      end
      control_last <= 1'b1;
      control_assoc <= beat_assoc;
    end
  end

  // a passed packet has no chunk shorter than its header or longer than the packet
  chunk_sane: assert property (@(posedge clk) disable iff (!rst_n)
    here_0 |-> ((chunk_length[place_0] >= 11'd4) & (cursor + chunk_length[place_0] <= beat_last_byte + 11'd1)));

  // every packet starts at its first beat
  packet_start: assert property (@(posedge clk) disable iff (!rst_n)
    (state == DONE) & beat_valid |-> (beat_index == 6'd0));

endmodule
