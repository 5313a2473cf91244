module rcp_sequencer_rows
  import rcp_pkg::*;
#(
  parameter int ROWS = 64,
  parameter int ROW_W = 6,
  parameter int ENTRY_W = 10,
  parameter int TSN_LOW_W = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test_enable,
  input  logic clear,

  input  logic alloc_enable,
  input  logic [ROW_W-1:0] alloc_index,
  input  logic [STREAM_W-1:0] alloc_stream,
  input  logic alloc_unordered,
  input  logic [ASSOC_W-1:0] alloc_assoc,
  input  logic alloc_primary,

  input  logic chain_enable,
  input  logic [ROW_W-1:0] chain_index,
  input  logic chain_valid_in,
  input  logic head_enable,
  input  logic [ENTRY_W-1:0] head_in,
  input  logic head_first_in,
  input  logic [TSN_LOW_W-1:0] head_key_in,
  input  logic tail_enable,
  input  logic [ENTRY_W-1:0] tail_in,
  input  logic [TSN_LOW_W-1:0] tail_tsn_in,

  input  logic slot_enable,
  input  logic [ROW_W-1:0] slot_index,
  input  logic slot_valid_in,
  input  logic [TSN_LOW_W-1:0] slot_last_in,

  input  logic free_enable,
  input  logic [ROW_W-1:0] free_index,
  input  logic [ROWS-1:0] hold,

  input  logic [1:0][STREAM_W-1:0] search_stream,
  input  logic [1:0] search_unordered,
  output logic [1:0][ROWS-1:0] search_match,

  input  logic [ROWS-1:0] lookup_keys,
  output logic lookup_hit,
  output logic [ROW_W-1:0] lookup_index,
  output logic lookup_unordered,
  output logic lookup_chain_valid,
  output logic [ENTRY_W-1:0] lookup_head,
  output logic lookup_head_first,
  output logic [TSN_LOW_W-1:0] lookup_head_key,
  output logic [ENTRY_W-1:0] lookup_tail,
  output logic [TSN_LOW_W-1:0] lookup_tail_tsn,
  output logic lookup_slot_valid,
  output logic [TSN_LOW_W-1:0] lookup_slot_last,

  input  logic [TSN_LOW_W-1:0] continue_last,
  output logic continue_hit,
  output logic [ROW_W-1:0] continue_index,

  input  logic [ROWS-1:0] probe_keys,
  output logic probe_hit,

  input  logic [ASSOC_W-1:0] match_assoc,
  output logic match_any,
  output logic [ROW_W-1:0] match_index,

  output logic free_any,
  output logic [ROW_W-1:0] free_first,
  output logic [ROW_W:0] free_count
);

  logic [ROWS-1:0] row_valid;
  logic [ROWS-1:0] row_chain_valid;
  logic [ROWS-1:0] row_unordered;
  logic [ROWS-1:0][ENTRY_W-1:0] row_head;
  logic [ROWS-1:0] row_head_first;
  logic [ROWS-1:0][TSN_LOW_W-1:0] row_head_key;
  logic [ROWS-1:0][ENTRY_W-1:0] row_tail;
  logic [ROWS-1:0][TSN_LOW_W-1:0] row_tail_tsn;
  logic [ROWS-1:0] row_slot_valid;
  logic [ROWS-1:0][TSN_LOW_W-1:0] row_slot_last;

  logic [ROWS-1:0] lookup_match;
  logic [ROWS-1:0] probe_match;
  logic [ROWS-1:0] continue_match;
  logic [ROWS-1:0] assoc_match;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic alloc_hit;
    logic chain_hit;
    logic head_hit;
    logic tail_hit;
    logic slot_hit;
    logic free_hit;
    logic flags_enable;
    logic chain_valid_next;
    logic slot_valid_next;
    logic key_clk;
    logic head_clk;
    logic tail_clk;
    logic slot_clk;
    logic flags_clk;
    logic valid_q;
    logic chain_valid_q;
    logic slot_valid_q;
    logic [STREAM_W-1:0] stream_q;
    logic unordered_q;
    logic primary_q;
    logic [ASSOC_W-1:0] assoc_q;
    logic [ENTRY_W-1:0] head_q;
    logic head_first_q;
    logic [TSN_LOW_W-1:0] head_key_q;
    logic [ENTRY_W-1:0] tail_q;
    logic [TSN_LOW_W-1:0] tail_tsn_q;
    logic [TSN_LOW_W-1:0] slot_last_q;

    assign alloc_hit = alloc_enable & (alloc_index == r);
    assign chain_hit = chain_enable & (chain_index == r);
    assign head_hit = chain_hit & head_enable;
    assign tail_hit = chain_hit & tail_enable;
    assign slot_hit = slot_enable & (slot_index == r);
    assign free_hit = free_enable & (free_index == r);
    assign flags_enable = clear | alloc_hit | chain_hit | slot_hit | free_hit;

    // a fresh row starts with no chain and no open message
    assign chain_valid_next = chain_hit ? chain_valid_in : (chain_valid_q & ~alloc_hit);
    assign slot_valid_next = slot_hit ? slot_valid_in : (slot_valid_q & ~alloc_hit);

    rcp_clock_gate u_key_gate (
      .clk(clk),
      .enable(alloc_hit),
      .test_enable(gate_test_enable),
      .gated_clk(key_clk)
    );

    rcp_clock_gate u_head_gate (
      .clk(clk),
      .enable(head_hit),
      .test_enable(gate_test_enable),
      .gated_clk(head_clk)
    );

    rcp_clock_gate u_tail_gate (
      .clk(clk),
      .enable(tail_hit),
      .test_enable(gate_test_enable),
      .gated_clk(tail_clk)
    );

    rcp_clock_gate u_slot_gate (
      .clk(clk),
      .enable(slot_hit),
      .test_enable(gate_test_enable),
      .gated_clk(slot_clk)
    );

    rcp_clock_gate u_flags_gate (
      .clk(clk),
      .enable(flags_enable),
      .test_enable(gate_test_enable),
      .gated_clk(flags_clk)
    );

    // the row lives while it has a chain, an open message or the open run
    always_ff @(posedge flags_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        chain_valid_q <= 1'b0;
        slot_valid_q <= 1'b0;
      end else if (clear | free_hit) begin
        valid_q <= 1'b0;
        chain_valid_q <= 1'b0;
        slot_valid_q <= 1'b0;
      end else begin
        valid_q <= alloc_hit | chain_valid_next | slot_valid_next | hold[r];
        chain_valid_q <= chain_valid_next;
        slot_valid_q <= slot_valid_next;
      end
    end

    always_ff @(posedge key_clk) begin
      stream_q <= alloc_stream;
      unordered_q <= alloc_unordered;
      primary_q <= alloc_primary;
      assoc_q <= alloc_assoc;
    end

    // the head's first key lets a walk start only when it can release something
    always_ff @(posedge head_clk) begin
      head_q <= head_in;
      head_first_q <= head_first_in;
      head_key_q <= head_key_in;
    end

    always_ff @(posedge tail_clk) begin
      tail_q <= tail_in;
      tail_tsn_q <= tail_tsn_in;
    end

    always_ff @(posedge slot_clk) begin
      slot_last_q <= slot_last_in;
    end

    assign row_valid[r] = valid_q;
    assign row_chain_valid[r] = chain_valid_q;
    assign row_unordered[r] = unordered_q;
    assign row_head[r] = head_q;
    assign row_head_first[r] = head_first_q;
    assign row_head_key[r] = head_key_q;
    assign row_tail[r] = tail_q;
    assign row_tail_tsn[r] = tail_tsn_q;
    assign row_slot_valid[r] = slot_valid_q;
    assign row_slot_last[r] = slot_last_q;

    // searches
    // The key search runs a stage ahead and its result is kept current across allocations.
    // Only the primary row of a key holds the chain, and any row of the key may hold an
    // open message, found by its last delivered TSN.
    for (genvar lane = 0; lane < 2; lane++) begin : g_search
      assign search_match[lane][r] = (stream_q == search_stream[lane]) & (unordered_q == search_unordered[lane]);
    end
    assign lookup_match[r] = lookup_keys[r] & valid_q & primary_q;
    assign probe_match[r] = probe_keys[r] & valid_q;
    assign continue_match[r] = lookup_keys[r] & valid_q & slot_valid_q & (slot_last_q == continue_last);
    assign assoc_match[r] = valid_q & (assoc_q == match_assoc);
  end

  // lookup fields, by the one row of the key
  always_comb begin
    lookup_index = '0;
    lookup_unordered = 1'b0;
    lookup_chain_valid = 1'b0;
    lookup_head = '0;
    lookup_head_first = 1'b0;
    lookup_head_key = '0;
    lookup_tail = '0;
    lookup_tail_tsn = '0;
    lookup_slot_valid = 1'b0;
    lookup_slot_last = '0;
    for (int r = 0; r < ROWS; r++) begin
      lookup_index = lookup_index | ({ROW_W{lookup_match[r]}} & ROW_W'(r));
      lookup_unordered = lookup_unordered | (lookup_match[r] & row_unordered[r]);
      lookup_chain_valid = lookup_chain_valid | (lookup_match[r] & row_chain_valid[r]);
      lookup_head = lookup_head | ({ENTRY_W{lookup_match[r]}} & row_head[r]);
      lookup_head_first = lookup_head_first | (lookup_match[r] & row_head_first[r]);
      lookup_head_key = lookup_head_key | ({TSN_LOW_W{lookup_match[r]}} & row_head_key[r]);
      lookup_tail = lookup_tail | ({ENTRY_W{lookup_match[r]}} & row_tail[r]);
      lookup_tail_tsn = lookup_tail_tsn | ({TSN_LOW_W{lookup_match[r]}} & row_tail_tsn[r]);
      lookup_slot_valid = lookup_slot_valid | (lookup_match[r] & row_slot_valid[r]);
      lookup_slot_last = lookup_slot_last | ({TSN_LOW_W{lookup_match[r]}} & row_slot_last[r]);
    end
  end

  assign lookup_hit = |lookup_match;
  assign probe_hit = |probe_match;
  assign continue_hit = |continue_match;

  always_comb begin
    continue_index = '0;
    for (int r = 0; r < ROWS; r++) begin
      continue_index = continue_index | ({ROW_W{continue_match[r]}} & ROW_W'(r));
    end
  end

  // first row of an association, for flushing
  always_comb begin
    match_any = 1'b0;
    match_index = '0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (assoc_match[r]) begin
        match_any = 1'b1;
        match_index = ROW_W'(r);
      end
    end
  end

  // first free row and free count
  always_comb begin
    free_any = 1'b0;
    free_first = '0;
    free_count = '0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (!row_valid[r]) begin
        free_any = 1'b1;
        free_first = ROW_W'(r);
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      free_count = free_count + (ROW_W + 1)'(!row_valid[r]);
    end
  end

endmodule
