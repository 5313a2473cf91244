module rcp_sequencer
  import rcp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test_enable,

  input  logic [1:0] sequenced_valid,
  input  sequenced_t [1:0] sequenced,
  output logic sequenced_ready,

  output logic [TAG_W-1:0] tag_next,
  output logic tag_available,
  input  logic tag_take,

  output logic [10:0] room_entries,
  output logic [6:0] room_rows,
  output logic [6:0] room_packets,
  input  logic [7:0] pending_new,
  input  logic [1:0] result_valid,
  input  outcome_t [1:0] result_outcome,
  input  logic [1:0] result_at_cumulative,

  output logic [3:0] ssn_wr_en,
  output logic [3:0][8:0] ssn_wr_addr,
  output logic [3:0][31:0] ssn_wr_data,
  output logic [3:0][31:0] ssn_wr_mask,
  output logic [3:0] ssn_rd_en,
  output logic [3:0][8:0] ssn_rd_addr,
  input  logic [3:0][31:0] ssn_rd_data,
  output logic [1:0] rod_en,
  output logic [1:0] rod_we,
  output logic [1:0][8:0] rod_addr,
  output logic [1:0][63:0] rod_wdata,
  input  logic [1:0][63:0] rod_rdata,
  output logic [1:0] lnk_wr_en,
  output logic [1:0][8:0] lnk_wr_addr,
  output logic [1:0][15:0] lnk_wr_data,
  output logic [1:0] lnk_rd_en,
  output logic [1:0][8:0] lnk_rd_addr,
  input  logic [1:0][15:0] lnk_rd_data,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc_data,
  input  logic reply_valid,
  output logic reply_ready,
  input  logic [63:0] reply_data,

  input  logic streams_request,
  input  logic streams_set,
  input  logic [ASSOC_W-1:0] streams_assoc,
  input  logic [STREAM_W-1:0] streams_base,
  input  logic [STREAM_W:0] streams_count,
  output logic streams_done,
  input  logic clear_state,
  output logic init_done,
  output logic idle,

  output logic [1:0] count_descriptor,
  output logic [1:0] count_invalid_stream,
  output logic [1:0] count_discarded
);

  localparam int TSN_LOW_W = 9;
  localparam int ENTRY_W = 10;
  localparam int ENTRIES = 1024;
  localparam int ROWS = 64;
  localparam int ROW_W = 6;
  localparam int CACHE_ENTRIES = 16;
  localparam int CACHE_INDEX_W = 4;

  localparam logic [1:0] CLOSE_EMPTY = 2'd0;
  localparam logic [1:0] CLOSE_APPEND = 2'd1;
  localparam logic [1:0] CLOSE_SEARCH = 2'd2;

  localparam logic [1:0] HOLDER_NONE = 2'd0;
  localparam logic [1:0] HOLDER_ROW = 2'd1;
  localparam logic [1:0] HOLDER_ASSOC = 2'd2;
  localparam logic [1:0] HOLDER_NEW_ROW = 2'd3;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_ROW = 2'd1;
  localparam logic [1:0] OWNER_ASSOC = 2'd2;

  typedef struct packed {
    logic [TSN_LOW_W-1:0] tsn;
    logic [15:0] ssn;
    logic unordered;
    logic first;
    logic last;
    logic [6:0] index;
    logic [ASSOC_W-1:0] assoc;
    logic [TAG_W-1:0] tag;
    logic fresh;
    logic at_cumulative;
    logic packet_first;
    logic packet_last;
    logic [STREAM_W-1:0] stream;
    logic stream_ok;
  } record_t;

  // a record is ordered data that needs its stream's expected SSN
  function automatic logic needs_ssn(record_t record);
    return record.fresh & record.stream_ok & ~record.unordered;
  endfunction

  function automatic logic reserves(record_t record);
    return record.fresh & ~record.at_cumulative;
  endfunction

  // a chain is kept in TSN order
  function automatic logic tsn_after(logic [TSN_LOW_W-1:0] tsn, logic [TSN_LOW_W-1:0] ref_tsn);
    logic [TSN_LOW_W-1:0] step;
    step = tsn - ref_tsn;
    return (step != '0) & ~step[TSN_LOW_W-1];
  endfunction

  function automatic logic [63:0] descriptor(logic [TAG_W-1:0] tag, logic [6:0] first, logic [6:0] count,
                                             logic done, logic [ASSOC_W-1:0] assoc);
    return {2'b00, tag, first, count, done, assoc, 22'd0};
  endfunction

  // engine and tables
  logic engine_busy;
  logic engine_clear;
  logic take_entry;
  logic entry_available;
  logic [ENTRY_W-1:0] entry_next;
  logic [ENTRY_W:0] entries_used;
  logic close_valid;
  logic [1:0] close_mode;
  logic [63:0] close_word;
  logic [TSN_LOW_W-1:0] close_last_tsn;
  logic walk_valid;
  logic [ROW_W-1:0] walk_row;
  logic walk_unordered;
  logic [ENTRY_W-1:0] walk_head;
  logic [ENTRY_W-1:0] walk_tail;
  logic [TSN_LOW_W-1:0] walk_last;
  logic walk_open;
  logic [15:0] walk_expected;
  logic [CACHE_INDEX_W-1:0] walk_cache_index;
  logic [1:0] walk_owner;
  logic [ASSOC_W-1:0] walk_assoc;
  logic walk_row_slot_valid;
  logic flush_valid;
  logic flush_accept;
  logic flush_done;

  logic engine_chain_enable;
  logic [ROW_W-1:0] engine_chain_index;
  logic engine_chain_valid;
  logic engine_head_enable;
  logic [ENTRY_W-1:0] engine_head;
  logic engine_head_first;
  logic [TSN_LOW_W-1:0] engine_head_key;
  logic engine_tail_enable;
  logic [ENTRY_W-1:0] engine_tail;
  logic [TSN_LOW_W-1:0] engine_tail_tsn;
  logic engine_slot_enable;
  logic [ROW_W-1:0] engine_slot_index;
  logic engine_slot_valid;
  logic [TSN_LOW_W-1:0] engine_slot_last;
  logic engine_row_free;
  logic [ROW_W-1:0] engine_row_free_index;
  logic [ASSOC_W-1:0] row_match_assoc;
  logic row_match_any;
  logic [ROW_W-1:0] row_match_index;
  logic row_lookup_unordered;
  logic engine_pick;
  logic engine_flushing;
  logic park_same_key;
  logic second_fresh;
  logic second_ordered;
  logic second_ssn_after_lane0;
  logic second_ssn_cached;
  logic second_tsn_after_lane0;
  logic second_park_key;
  logic second_extends_lane0;
  logic second_extends_park;
  logic second_breaks_held_run;
  logic second_follows_lane0;
  logic second_follows_held_run;
  logic [2:0] push_total;

  logic engine_packet_count_write;
  logic [ROW_W-1:0] engine_packet_index;
  logic [6:0] engine_packet_count;
  logic engine_packet_free;
  logic [TAG_W-1:0] packet_release_tag;
  logic [6:0] packet_release_count;
  logic packet_release_done;

  logic engine_cache_write;
  logic [CACHE_INDEX_W-1:0] engine_cache_index;
  logic [15:0] engine_cache_ssn;
  logic cache_drop;
  logic [CACHE_INDEX_W-1:0] cache_drop_index;
  logic [STREAM_W-1:0] cache_drop_base;
  logic [STREAM_W:0] cache_drop_count;
  logic cache_zero;
  logic [8:0] cache_zero_word;
  logic [3:0][31:0] cache_zero_mask;
  logic engine_slot_write;
  logic [ASSOC_W-1:0] engine_slot_assoc;
  logic engine_slot_write_valid;
  logic [TSN_LOW_W-1:0] engine_slot_write_last;
  logic engine_push;
  logic [63:0] engine_push_data;

  // output queue
  logic [1:0] queue_push;
  logic [1:0][63:0] queue_data;
  logic queue_space_pair;
  logic queue_space_one;
  logic queue_empty;

  // stream rows
  logic row_alloc;
  logic [ROW_W-1:0] row_alloc_index;
  logic [STREAM_W-1:0] row_alloc_stream;
  logic row_alloc_unordered;
  logic row_chain_enable;
  logic [ROW_W-1:0] row_chain_index;
  logic row_chain_valid_in;
  logic row_head_enable;
  logic [ENTRY_W-1:0] row_head_in;
  logic row_head_first_in;
  logic [TSN_LOW_W-1:0] row_head_key_in;
  logic row_tail_enable;
  logic [ENTRY_W-1:0] row_tail_in;
  logic [TSN_LOW_W-1:0] row_tail_tsn_in;
  logic row_slot_enable;
  logic [ROW_W-1:0] row_slot_index;
  logic row_slot_valid_in;
  logic [TSN_LOW_W-1:0] row_slot_last_in;
  logic [ROWS-1:0] row_hold;
  logic row_hit;
  logic [ROW_W-1:0] row_index;
  logic row_chain_valid;
  logic [ENTRY_W-1:0] row_head;
  logic row_head_first;
  logic [TSN_LOW_W-1:0] row_head_key;
  logic [ENTRY_W-1:0] row_tail;
  logic [TSN_LOW_W-1:0] row_tail_tsn;
  logic row_slot_valid;
  logic [TSN_LOW_W-1:0] row_slot_last;
  logic probe_hit;
  logic [1:0][ROWS-1:0] slot_match;
  logic row_continue_hit;
  logic [ROW_W-1:0] row_continue_index;
  logic row_alloc_primary;
  logic [ROWS-1:0] row_alloc_onehot;
  logic [ROWS-1:0] pick_onehot;
  logic rows_free_any;
  logic [ROW_W-1:0] rows_free_first;
  logic [ROW_W:0] rows_free_count;

  // packet rows
  logic packet_alloc;
  logic packet_alloc_any;
  logic [ROW_W-1:0] packet_alloc_index;
  logic packet_increment;
  logic [ROW_W-1:0] packet_increment_index;
  logic packet_done_enable;
  logic [ROW_W-1:0] packet_done_index;
  logic packet_free;
  logic [ROW_W-1:0] packet_free_index;
  logic [6:0] packet_count_value;
  logic [ROW_W:0] packets_free_count;
  logic [TAG_W-1:0] packet_alloc_tag;
  logic packets_count_enable;
  logic [ROW_W-1:0] packets_count_index;
  logic [6:0] packets_count_value;

  // open messages at the cumulative point
  logic [ASSOC_W-1:0] slot_read_assoc;
  logic slot_read_valid;
  logic [TSN_LOW_W-1:0] slot_read_last;
  logic slot_write;
  logic [ASSOC_W-1:0] slot_write_assoc;
  logic slot_write_valid;
  logic [TSN_LOW_W-1:0] slot_write_last;
  logic slot_pending;
  logic [ASSOC_W-1:0] slot_pending_assoc;
  logic slot_pending_valid;
  logic [TSN_LOW_W-1:0] slot_pending_last;

  // expected SSN cache
  logic [1:0] lookup_valid;
  logic [1:0][STREAM_W-1:0] lookup_stream;
  logic [1:0] ahead_valid;
  logic [1:0][STREAM_W-1:0] ahead_stream;
  logic [CACHE_ENTRIES-1:0] cache_pinned;
  logic [1:0] lookup_done;
  logic [1:0][CACHE_INDEX_W-1:0] lookup_index;
  logic [1:0][CACHE_INDEX_W-1:0] cache_read_index;
  logic [1:0][15:0] cache_read_ssn;
  logic [1:0] cache_read_ready;
  logic [2:0] cache_write;
  logic [2:0][CACHE_INDEX_W-1:0] cache_write_index;
  logic [2:0][15:0] cache_write_ssn;

  // input queue, two pairs
  record_t [1:0][1:0] input_record;
  logic [1:0][1:0] input_valid;
  logic input_write;
  logic input_read;
  logic input_read_pointer;
  logic input_write_pointer;
  logic [1:0] input_count;
  record_t [1:0] incoming;

  // pipeline: lookup, wait, slots, decision
  logic [1:0] lookup_stage_valid;
  record_t [1:0] lookup_stage;
  logic [1:0] lookup_resolved;
  logic [1:0][CACHE_INDEX_W-1:0] lookup_stage_cache;
  logic lookup_advance;
  logic lookup_load;

  logic [1:0] wait_stage_valid;
  record_t [1:0] wait_stage;
  logic [1:0][CACHE_INDEX_W-1:0] wait_stage_cache;
  logic wait_advance;

  logic [1:0] slot_stage_valid;
  record_t [1:0] slot_stage;
  logic [1:0][CACHE_INDEX_W-1:0] slot_stage_cache;
  logic slot_advance;
  logic slot_split;
  logic [1:0] slot_need;
  logic [1:0] slot_taken;
  logic [1:0] slot_capture_valid;
  logic [1:0][TSN_LOW_W-1:0] slot_capture_last;
  logic [1:0] slot_capture_ok;

  logic [1:0] decide_valid;
  record_t [1:0] decide;
  logic [1:0][CACHE_INDEX_W-1:0] decide_cache;
  logic [1:0] decide_slot_valid;
  logic [1:0][TSN_LOW_W-1:0] decide_slot_last;
  logic [1:0] decide_slot_ok;
  logic [1:0] decide_slot_now_valid;
  logic [1:0][TSN_LOW_W-1:0] decide_slot_now_last;
  logic [1:0] decide_slot_now_ok;
  logic [1:0][ROWS-1:0] decide_match;
  logic [1:0][TSN_LOW_W-1:0] decide_tsn_before;
  logic [1:0] slot_same_key;
  logic second_same_key;

  // delivery run of the current packet
  logic run_valid;
  logic [TAG_W-1:0] run_tag;
  logic [ASSOC_W-1:0] run_assoc;
  logic [6:0] run_first;
  logic [6:0] run_count;

  // park run being built
  logic park_open;
  logic park_current;
  logic [ENTRY_W-1:0] park_entry;
  logic [ROW_W-1:0] park_row;
  logic [ROW_W-1:0] park_packet;
  logic [STREAM_W-1:0] park_stream;
  logic park_unordered;
  logic [6:0] park_first_index;
  logic [6:0] park_count;
  logic [15:0] park_ssn;
  logic [6:0] park_span;
  logic [TSN_LOW_W-1:0] park_tsn;
  logic park_first;
  logic park_complete;
  logic park_chain_valid;
  logic park_append;
  logic [ENTRY_W-1:0] park_head;
  logic [ENTRY_W-1:0] park_tail;
  logic [6:0] park_last_index;
  logic [15:0] park_last_ssn;
  logic [TSN_LOW_W-1:0] park_last_tsn;
  logic close_same_row;
  logic start_chain_valid;
  logic [ENTRY_W-1:0] start_head;
  logic [ENTRY_W-1:0] start_tail;
  logic start_append;
  logic store_write;
  logic link_write;
  logic [ROW_W-1:0] walk_slot_row;

  // packet in the decision stage
  logic packet_row_valid;
  logic [ROW_W-1:0] packet_row;

  // walk in progress
  logic walk_pin_valid;
  logic [CACHE_INDEX_W-1:0] walk_pin;

  // flush request
  logic streams_request_seen;
  logic flush_pending;
  logic flush_set_held;
  logic [ASSOC_W-1:0] flush_assoc_held;
  logic [STREAM_W-1:0] flush_base_held;
  logic [STREAM_W:0] flush_count_held;

  // decision results
  logic run_next_valid;
  logic [TAG_W-1:0] run_next_tag;
  logic [ASSOC_W-1:0] run_next_assoc;
  logic [6:0] run_next_first;
  logic [6:0] run_next_count;
  logic packet_row_next_valid;
  logic [ROW_W-1:0] packet_row_next;
  logic park_next_open;
  logic park_next_current;
  logic [1:0] park_next_extend;
  logic park_next_start;
  logic [ROW_W-1:0] park_next_row;
  logic [1:0] consume;
  logic close_now;
  logic decide_accept;
  logic [1:0] deliver;
  logic [1:0] park;
  logic [1:0] invalid_stream;
  logic pipeline_empty;

  // room taken by a record at the cumulative point, per entry, stream row and packet row
  logic [2:0] claim;
  logic [2:0] claimed;
  logic [2:0] checked;
  logic [2:0] unreserved;
  logic [2:0] unreserved_held;
  logic discard;
  logic decide_active;

  //--------------------------------------------------------------------------
  // input queue

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      incoming[lane].tsn = sequenced[lane].chunk.tsn[TSN_LOW_W-1:0];
      incoming[lane].ssn = sequenced[lane].chunk.ssn;
      incoming[lane].unordered = sequenced[lane].chunk.unordered;
      incoming[lane].first = sequenced[lane].chunk.first_fragment;
      incoming[lane].last = sequenced[lane].chunk.last_fragment;
      incoming[lane].index = sequenced[lane].chunk.index;
      incoming[lane].assoc = sequenced[lane].assoc;
      incoming[lane].tag = sequenced[lane].tag;
      incoming[lane].fresh = sequenced[lane].outcome == OUTCOME_NEW;
      incoming[lane].at_cumulative = sequenced[lane].at_cumulative;
      incoming[lane].packet_first = sequenced[lane].packet_first;
      incoming[lane].packet_last = sequenced[lane].packet_last;
      incoming[lane].stream = sequenced[lane].stream_base + sequenced[lane].chunk.stream[STREAM_W-1:0];
      incoming[lane].stream_ok = sequenced[lane].chunk.stream < 16'(sequenced[lane].stream_count);
    end
  end

  assign sequenced_ready = (input_count != 2'd2) & init_done & ~clear_state;
  assign input_write = sequenced_ready & sequenced_valid[0];
  assign input_read = (input_count != 2'd0) & lookup_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      input_read_pointer <= 1'b0;
      input_write_pointer <= 1'b0;
      input_valid <= '0;
    end else if (engine_clear) begin
      input_count <= '0;
      input_read_pointer <= 1'b0;
      input_write_pointer <= 1'b0;
      input_valid <= '0;
    end else begin
      input_count <= input_count + 2'(input_write) - 2'(input_read);
      if (input_write) begin
        input_write_pointer <= ~input_write_pointer;
        input_valid[input_write_pointer] <= sequenced_valid;
      end
      if (input_read) begin
        input_read_pointer <= ~input_read_pointer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_write) begin
      input_record[input_write_pointer] <= incoming;
    end
  end

  //--------------------------------------------------------------------------
  // lookup stage: the expected SSN cache resolves each ordered lane

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lookup_valid[lane] = lookup_stage_valid[lane] & needs_ssn(lookup_stage[lane]) & ~lookup_resolved[lane];
      lookup_stream[lane] = lookup_stage[lane].stream;
    end
  end

  // the next pair's streams, which may miss in the next cycle
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ahead_valid[lane] = (input_count != 2'd0) & input_valid[input_read_pointer][lane]
                          & needs_ssn(input_record[input_read_pointer][lane]);
      ahead_stream[lane] = input_record[input_read_pointer][lane].stream;
    end
  end

  assign lookup_advance = (lookup_stage_valid != 2'b00)
                          & ((lookup_resolved | lookup_done | ~lookup_valid) == 2'b11)
                          & ((wait_stage_valid == 2'b00) | wait_advance);
  assign lookup_load = (lookup_stage_valid == 2'b00) | lookup_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_stage_valid <= '0;
      lookup_resolved <= '0;
    end else if (engine_clear) begin
      lookup_stage_valid <= '0;
      lookup_resolved <= '0;
    end else if (lookup_load) begin
      lookup_stage_valid <= input_read ? input_valid[input_read_pointer] : 2'b00;
      lookup_resolved <= '0;
    end else begin
      lookup_resolved <= lookup_resolved | lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_load && input_read) begin
      lookup_stage <= input_record[input_read_pointer];
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lookup_done[lane]) begin
        lookup_stage_cache[lane] <= lookup_index[lane];
      end
    end
  end

  //--------------------------------------------------------------------------
  // wait stage, while a missed SSN word comes back

  assign wait_advance = (wait_stage_valid != 2'b00) & ((slot_stage_valid == 2'b00) | (slot_advance & ~slot_split));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_stage_valid <= '0;
    end else if (engine_clear) begin
      wait_stage_valid <= '0;
    end else if (lookup_advance) begin
      wait_stage_valid <= lookup_stage_valid;
    end else if (wait_advance) begin
      wait_stage_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_advance) begin
      wait_stage <= lookup_stage;
      for (int lane = 0; lane < 2; lane++) begin
        wait_stage_cache[lane] <= lookup_done[lane] ? lookup_index[lane] : lookup_stage_cache[lane];
      end
    end
  end

  //--------------------------------------------------------------------------
  // slot stage: reads the open message at the cumulative point and probes lane 1's row
  // One slot read serves the pair. Later fragments and first fragments flagged at the point
  // need it, and two such records of different associations split the pair, so that the
  // second lane reads in the next cycle.

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      slot_need[lane] = slot_stage_valid[lane] & slot_stage[lane].fresh
                        & (~slot_stage[lane].first | (~slot_stage[lane].last & slot_stage[lane].at_cumulative));
    end
    slot_read_assoc = (slot_need[0] | ~slot_need[1]) ? slot_stage[0].assoc : slot_stage[1].assoc;
    slot_split = slot_need[0] & slot_need[1] & (slot_stage[0].assoc != slot_stage[1].assoc);
    for (int lane = 0; lane < 2; lane++) begin
      slot_taken[lane] = slot_stage[lane].assoc == slot_read_assoc;
      slot_capture_valid[lane] = slot_read_valid;
      slot_capture_last[lane] = slot_read_last;
      slot_capture_ok[lane] = slot_taken[lane];
    end
  end

  // key of each lane against the row that lane 0 allocates in this cycle
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      slot_same_key[lane] = (slot_stage[lane].stream == decide[0].stream) & (slot_stage[lane].unordered == decide[0].unordered);
    end
    second_same_key = (decide[1].stream == decide[0].stream) & (decide[1].unordered == decide[0].unordered);
    row_alloc_onehot = '0;
    row_alloc_onehot[row_alloc_index] = row_alloc;
    pick_onehot = '0;
    pick_onehot[row_match_index] = 1'b1;
  end

  // During a flush the engine reads rows through the decision stage's lookup, so the stage
  // takes no new records.
  assign slot_advance = (slot_stage_valid != 2'b00) & decide_accept & ~engine_flushing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_stage_valid <= '0;
    end else if (engine_clear) begin
      slot_stage_valid <= '0;
    end else if (wait_advance) begin
      slot_stage_valid <= wait_stage_valid;
    end else if (slot_advance) begin
      slot_stage_valid <= slot_split ? 2'b01 : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (wait_advance) begin
      slot_stage <= wait_stage;
      slot_stage_cache <= wait_stage_cache;
    end else if (slot_advance && slot_split) begin
      slot_stage[0] <= slot_stage[1];
      slot_stage_cache[0] <= slot_stage_cache[1];
    end
  end

  //--------------------------------------------------------------------------
  // decision stage

  // the stage takes a new pair once its own records are gone
  assign decide_accept = ((decide_valid & ~consume) == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= '0;
    end else if (engine_clear) begin
      decide_valid <= '0;
    end else if (slot_advance) begin
      decide_valid <= slot_split ? 2'b01 : slot_stage_valid;
    end else if (consume == 2'b01 && decide_valid[1]) begin
      decide_valid <= 2'b01;
    end else begin
      decide_valid <= decide_valid & ~consume;
    end
  end

  // The slot write of the last cycle reaches the slot table only now, so a record in
  // this stage takes it from the table's pending register.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (slot_pending && slot_pending_assoc == decide[lane].assoc) begin
        decide_slot_now_valid[lane] = slot_pending_valid;
        decide_slot_now_last[lane] = slot_pending_last;
        decide_slot_now_ok[lane] = 1'b1;
      end else begin
        decide_slot_now_valid[lane] = decide_slot_valid[lane];
        decide_slot_now_last[lane] = decide_slot_last[lane];
        decide_slot_now_ok[lane] = decide_slot_ok[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_advance) begin
      decide <= slot_stage;
      decide_cache <= slot_stage_cache;
      decide_slot_valid <= slot_capture_valid;
      decide_slot_last <= slot_capture_last;
      decide_slot_ok <= slot_capture_ok;
      for (int lane = 0; lane < 2; lane++) begin
        decide_match[lane] <= (slot_match[lane] & ~row_alloc_onehot) | (row_alloc_onehot & {ROWS{slot_same_key[lane]}});
        decide_tsn_before[lane] <= slot_stage[lane].tsn - TSN_LOW_W'(1);
      end
    end else if (consume == 2'b01 && decide_valid[1]) begin
      decide[0] <= decide[1];
      decide_cache[0] <= decide_cache[1];
      decide_tsn_before[0] <= decide_tsn_before[1];
      decide_slot_valid[0] <= decide_slot_now_valid[1];
      decide_slot_last[0] <= decide_slot_now_last[1];
      decide_slot_ok[0] <= decide_slot_now_ok[1];
      decide_match[0] <= (decide_match[1] & ~row_alloc_onehot) | (row_alloc_onehot & {ROWS{second_same_key}});
    end else begin
      decide_slot_valid <= decide_slot_now_valid;
      decide_slot_last <= decide_slot_now_last;
      decide_slot_ok <= decide_slot_now_ok;
      decide_match[0] <= engine_pick ? pick_onehot : (decide_match[0] | row_alloc_onehot);
      decide_match[1] <= (decide_match[1] & ~row_alloc_onehot) | (row_alloc_onehot & {ROWS{second_same_key}});
    end
  end

  assign cache_read_index = decide_cache;

  // lane decisions
  logic [6:0] packet_count_now;
  logic space;

  // lane 1 tests that need registers only
  always_comb begin
    record_t record;
    record_t second;
    record = decide[0];
    second = decide[1];
    second_fresh = second.fresh & second.stream_ok;
    second_ordered = ~second.unordered;
    second_ssn_after_lane0 = second.ssn == record.ssn + 16'd1;
    second_ssn_cached = second.ssn == cache_read_ssn[1];
    second_tsn_after_lane0 = decide_tsn_before[1] == record.tsn;
    second_park_key = (second.stream == park_stream) & (second.unordered == park_unordered);
    second_extends_lane0 = second_same_key & (second.index == record.index + 7'd1) & second_tsn_after_lane0
                           & (record.last ? (second.first & second_ordered & second_ssn_after_lane0)
                                          : (~second.first & (~second_ordered | (second.ssn == record.ssn))));
    second_extends_park = second_park_key & (second.index == park_last_index + 7'd1)
                          & (second.tsn == park_last_tsn + TSN_LOW_W'(1))
                          & (park_complete ? (second.first & second_ordered & (second.ssn == park_last_ssn + 16'd1))
                                           : (~second.first & (~second_ordered | (second.ssn == park_last_ssn))));
    second_follows_lane0 = second.index == record.index + 7'd1;
    second_follows_held_run = second.index == run_first + run_count;
    second_breaks_held_run = run_valid & ~second_follows_held_run;
  end

  // The open run's row is the primary row of its key, so a key compare finds it.
  assign park_same_key = (decide[0].stream == park_stream) & (decide[0].unordered == park_unordered);

  assign decide_active = decide_valid[0] & ~engine_busy & space;

  // lane 0 may use every table, lane 1 only where it needs no row of its own
  always_comb begin
    record_t record;
    record_t second;
    logic fresh;
    logic ordered;
    logic ssn_match;
    logic assoc_slot_free;
    logic continues_assoc;
    logic continues_row;
    logic [1:0] holder;
    logic [1:0] matched;
    logic can_deliver;
    logic walk_needed;
    logic walk_head_ready;
    logic [15:0] walk_ssn_after;
    logic [TSN_LOW_W-1:0] walk_target;
    logic extend;
    logic new_row;
    logic new_packet_row;
    logic [2:0] pushes;
    logic outstanding;
    logic [6:0] count_after;
    logic lane0_slot_written;
    logic lane0_slot_valid;
    logic [TSN_LOW_W-1:0] lane0_slot_last;
    logic lane0_cache_written;
    logic [15:0] lane0_expected_after;
    logic second_ssn_ok;
    logic second_slot_free;
    logic second_continues;
    logic second_deliver;
    logic second_writes_slot;
    logic second_slot_valid_out;
    logic second_extend;
    logic second_has_row;
    logic second_same_row;
    logic second_breaks_run;
    logic second_allowed;
    logic second_walk;
    logic parks;
    logic close_needed;
    logic close_alone;
    logic point;
    logic claim_wait;

    record = decide[0];
    second = decide[1];

    consume = 2'b00;
    close_now = 1'b0;
    deliver = 2'b00;
    park = 2'b00;
    invalid_stream = 2'b00;
    take_entry = 1'b0;
    walk_valid = 1'b0;
    walk_owner = OWNER_NONE;
    walk_open = ~record.last;
    walk_last = record.tsn;
    walk_expected = cache_read_ssn[0];
    walk_row_slot_valid = row_slot_valid;
    queue_push = 2'b00;
    queue_data = '0;
    pushes = 3'd0;
    row_alloc = 1'b0;
    row_alloc_primary = 1'b1;
    walk_slot_row = row_index;
    close_same_row = 1'b0;
    row_slot_enable = 1'b0;
    row_slot_index = row_index;
    row_slot_valid_in = 1'b0;
    row_slot_last_in = record.tsn;
    slot_write = 1'b0;
    slot_write_assoc = record.assoc;
    slot_write_valid = 1'b0;
    slot_write_last = record.tsn;
    cache_write[1:0] = 2'b00;
    cache_write_index[1:0] = decide_cache;
    cache_write_ssn[1:0] = '0;
    packet_alloc = 1'b0;
    packet_increment = 1'b0;
    packet_increment_index = packet_row;
    packet_done_enable = 1'b0;
    packet_done_index = packet_row;
    packet_free = 1'b0;
    packet_free_index = packet_row;

    run_next_valid = run_valid;
    run_next_tag = run_tag;
    run_next_assoc = run_assoc;
    run_next_first = run_first;
    run_next_count = run_count;
    packet_row_next_valid = packet_row_valid;
    packet_row_next = packet_row;
    park_next_open = park_open;
    park_next_current = park_current;
    park_next_extend = 2'b00;
    park_next_start = 1'b0;
    park_next_row = row_hit ? row_index : rows_free_first;

    count_after = packet_count_now;
    outstanding = 1'b0;
    holder = HOLDER_NONE;
    matched = HOLDER_NONE;
    can_deliver = 1'b0;
    walk_needed = 1'b0;
    extend = 1'b0;
    new_row = 1'b0;
    new_packet_row = 1'b0;
    lane0_slot_written = 1'b0;
    lane0_slot_valid = 1'b0;
    lane0_slot_last = record.tsn;
    lane0_cache_written = 1'b0;
    lane0_expected_after = cache_read_ssn[0];

    fresh = record.fresh & record.stream_ok;
    ordered = ~record.unordered;
    // a walk follows a delivery, so the record's SSN is the expected one
    walk_ssn_after = record.ssn + 16'(record.last);
    ssn_match = record.ssn == cache_read_ssn[0];
    continues_assoc = decide_slot_now_ok[0] & decide_slot_now_valid[0] & (decide_tsn_before[0] == decide_slot_now_last[0]);
    assoc_slot_free = decide_slot_now_ok[0] & ~decide_slot_now_valid[0];
    continues_row = row_continue_hit;

    // deliverable, and where an opened message is held
    // An unordered message above the point whose stream row already holds another open
    // message gets a row of its own, since its first fragment is delivered at once.
    // A first fragment flagged at the point finds the association's slot still open only when
    // the open message's fragments do not carry consecutive TSNs. Its message then takes a row
    // of its own as well.
    if (fresh && record.first) begin
      if (!record.last) begin
        if (row_hit && (ordered || !row_slot_valid)) begin
          holder = HOLDER_ROW;
        end else if (record.at_cumulative && assoc_slot_free) begin
          holder = HOLDER_ASSOC;
        end else begin
          holder = HOLDER_NEW_ROW;
        end
      end
      can_deliver = (~ordered | ssn_match) & (record.last | (holder != HOLDER_NONE));
    end else if (fresh) begin
      matched = continues_row ? HOLDER_ROW : (continues_assoc ? HOLDER_ASSOC : HOLDER_NONE);
      can_deliver = (continues_row | continues_assoc) & (~ordered | ssn_match);
    end

    // A walk starts only when the chain may hold a chunk that follows this one. An unordered
    // chain holds the parked fragments of several messages in TSN order, so the next
    // fragment of this message may lie anywhere between the head and the tail.
    walk_target = record.tsn + TSN_LOW_W'(1);
    if (ordered) begin
      walk_head_ready = (row_head_first | ~record.last) & (row_head_key == walk_ssn_after[TSN_LOW_W-1:0]);
    end else begin
      walk_head_ready = row_head_first
                        | (~record.last & ~tsn_after(row_head_key, walk_target) & ~tsn_after(walk_target, row_tail_tsn));
    end
    walk_needed = can_deliver & row_hit & row_chain_valid & walk_head_ready;
    extend = park_open & park_current & park_same_key
             & (record.index == park_last_index + 7'd1)
             & (record.tsn == park_last_tsn + TSN_LOW_W'(1))
             & (park_complete ? (record.first & ordered & (record.ssn == park_last_ssn + 16'd1))
                              : (~record.first & (~ordered | (record.ssn == park_last_ssn))));
    parks = fresh & ~can_deliver & ~extend;
    new_row = (parks & ~row_hit) | (can_deliver & (holder == HOLDER_NEW_ROW));
    new_packet_row = parks & ~(packet_row_valid & ~record.packet_first);

    // A record flagged at the cumulative point reserved no room at commit. The tracker flags
    // one only when every lower TSN comes ahead of it in packet order, so it needs room only
    // when the peer skips an SSN or breaks a message's TSN run. It claims what it needs
    // for a cycle first, so that the tracker grants none of it, and then takes it only where
    // no record in flight holds it; otherwise the chunk is discarded. Nothing that the record
    // needs changes while it waits, so the claims of the last cycle stand for its needs.
    // The room is compared in the second cycle of the claim and used in the third, which
    // keeps the free-row counts off the consume path. No grant of the second cycle can take
    // what the claim holds, so the comparison still stands in the third.
    point = decide_valid[0] & fresh & record.at_cumulative;
    claim = {3{point}} & {new_packet_row, new_row, parks};
    claim_wait = (claim & ~checked) != 3'b000;
    discard = point & ((checked & ~unreserved_held) != 3'b000);

    // The open run goes into its chain before a walk on its row or a new run. A new run
    // starts in the same cycle unless the close has to search its chain.
    close_needed = park_open & ((can_deliver & park_same_key) | parks);
    close_alone = ~parks | (park_chain_valid & ~park_append);
    //------------------------------------------------------------------
    // lane 0
    // The record waits for a close that must go alone, for its claim to be seen, or for the
    // free list to refill the entry buffer.
    if (decide_active) begin
      close_now = close_needed;
      consume[0] = ~(close_needed & close_alone) & ~claim_wait & ~(parks & ~entry_available & (~point | unreserved_held[0]));
    end else if (decide_valid == 2'b00 && !engine_busy && park_open && pipeline_empty) begin
      close_now = 1'b1;
    end
    if (close_now) begin
      park_next_open = 1'b0;
    end
    close_same_row = close_now & park_same_key;

    if (consume[0]) begin
      invalid_stream[0] = record.fresh & ~record.stream_ok;
      if (record.packet_first) begin
        packet_row_next_valid = 1'b0;
        park_next_current = 1'b0;
      end

      // a first fragment at the point that finds no unreserved row for its message is
      // discarded like a chunk that cannot park
      if (fresh && can_deliver && !discard) begin
        deliver[0] = 1'b1;

        if (ordered && record.last) begin
          lane0_expected_after = record.ssn + 16'd1;
          lane0_cache_written = 1'b1;
          cache_write[0] = 1'b1;
          cache_write_ssn[0] = lane0_expected_after;
        end

        // open message state
        if (record.first && !record.last) begin
          case (holder)
            HOLDER_ASSOC: begin
              lane0_slot_written = 1'b1;
              lane0_slot_valid = 1'b1;
            end
            HOLDER_NEW_ROW: begin
              row_alloc = 1'b1;
              row_alloc_primary = ~row_hit;
              row_slot_enable = 1'b1;
              row_slot_index = rows_free_first;
              row_slot_valid_in = 1'b1;
            end
            default: begin
              row_slot_enable = 1'b1;
              row_slot_valid_in = 1'b1;
            end
          endcase
        end else if (!record.first) begin
          if (matched == HOLDER_ROW) begin
            row_slot_enable = 1'b1;
            row_slot_index = row_continue_index;
            row_slot_valid_in = ~record.last;
          end else if (ordered && row_hit && !record.last) begin
            // an ordered message moves into its stream's row, where a walk finds it
            lane0_slot_written = 1'b1;
            lane0_slot_valid = 1'b0;
            row_slot_enable = 1'b1;
            row_slot_valid_in = 1'b1;
          end else begin
            lane0_slot_written = 1'b1;
            lane0_slot_valid = ~record.last;
          end
        end

        // delivery run
        if (run_next_valid && record.index == run_next_first + run_next_count) begin
          run_next_count = run_next_count + 7'd1;
        end else begin
          if (run_next_valid) begin
            queue_push[pushes[0]] = 1'b1;
            queue_data[pushes[0]] = descriptor(run_next_tag, run_next_first, run_next_count, 1'b0, run_next_assoc);
            pushes = pushes + 3'd1;
          end
          run_next_valid = 1'b1;
          run_next_tag = record.tag;
          run_next_assoc = record.assoc;
          run_next_first = record.index;
          run_next_count = 7'd1;
        end

        // walk out the chain behind it
        if (walk_needed) begin
          walk_valid = 1'b1;
          walk_expected = lane0_expected_after;
          walk_row_slot_valid = row_slot_enable ? row_slot_valid_in : row_slot_valid;
          if (record.first && !record.last && holder == HOLDER_NEW_ROW) begin
            walk_slot_row = rows_free_first;
          end else if (!record.first && matched == HOLDER_ROW) begin
            walk_slot_row = row_continue_index;
          end
          if (ordered || (record.first && !record.last && (holder == HOLDER_ROW || holder == HOLDER_NEW_ROW))
              || (!record.first && matched == HOLDER_ROW)) begin
            walk_owner = OWNER_ROW;
          end else if (!record.first && matched == HOLDER_ASSOC) begin
            walk_owner = OWNER_ASSOC;
          end else if (record.first && !record.last && holder == HOLDER_ASSOC) begin
            walk_owner = OWNER_ASSOC;
          end
        end
      end else if (fresh && !discard) begin
        park[0] = 1'b1;
        if (extend) begin
          park_next_extend[0] = 1'b1;
        end else begin
          park_next_start = 1'b1;
          park_next_open = 1'b1;
          take_entry = 1'b1;
          if (!row_hit) begin
            row_alloc = 1'b1;
          end
          if (!packet_row_next_valid) begin
            packet_alloc = 1'b1;
            packet_row_next_valid = 1'b1;
            packet_row_next = packet_alloc_index;
            count_after = 7'd0;
          end
          packet_increment = 1'b1;
          packet_increment_index = packet_row_next;
          count_after = count_after + 7'd1;
        end
        park_next_current = 1'b1;
      end

      // descriptors so far go out ahead of a walk, and a packet's end closes its run
      if (walk_valid || record.packet_last) begin
        outstanding = packet_row_next_valid & (count_after != 7'd0);
        if (run_next_valid) begin
          queue_push[pushes[0]] = 1'b1;
          queue_data[pushes[0]] = descriptor(run_next_tag, run_next_first, run_next_count,
                                              record.packet_last & ~outstanding, run_next_assoc);
          pushes = pushes + 3'd1;
          run_next_valid = 1'b0;
        end else if (record.packet_last && !outstanding) begin
          queue_push[pushes[0]] = 1'b1;
          queue_data[pushes[0]] = descriptor(record.tag, 7'd0, 7'd0, 1'b1, record.assoc);
          pushes = pushes + 3'd1;
        end
      end

      if (record.packet_last) begin
        if (packet_row_next_valid) begin
          if (outstanding) begin
            packet_done_enable = 1'b1;
            packet_done_index = packet_row_next;
          end else begin
            packet_free = 1'b1;
            packet_free_index = packet_row_next;
          end
        end
        packet_row_next_valid = 1'b0;
        park_next_current = 1'b0;
      end

      if (lane0_slot_written) begin
        slot_write = 1'b1;
        slot_write_valid = lane0_slot_valid;
      end
    end

    //------------------------------------------------------------------
    // lane 1
    // Each test is made against both possible predecessors, lane 0 and the state before
    // it, and the choice comes last.
    second_ssn_ok = (lane0_cache_written && decide_cache[1] == decide_cache[0]) ? second_ssn_after_lane0
                                                                               : second_ssn_cached;
    if (lane0_slot_written && record.assoc == second.assoc) begin
      second_continues = lane0_slot_valid & second_tsn_after_lane0;
      second_slot_free = ~lane0_slot_valid;
    end else begin
      second_continues = decide_slot_now_ok[1] & decide_slot_now_valid[1]
                         & (decide_tsn_before[1] == decide_slot_now_last[1]);
      second_slot_free = decide_slot_now_ok[1] & ~decide_slot_now_valid[1];
    end

    second_has_row = probe_hit
                     | (row_alloc & second_same_key)
                     | (park_next_open & (park_next_start ? second_same_key : second_park_key));

    second_deliver = 1'b0;
    second_writes_slot = 1'b0;
    second_slot_valid_out = 1'b0;
    if (second_fresh && second.first) begin
      second_deliver = (~second_ordered | second_ssn_ok) & (second.last | (second.at_cumulative & second_slot_free));
      second_writes_slot = ~second.last;
      second_slot_valid_out = 1'b1;
    end else if (second_fresh) begin
      second_deliver = second_continues & (~second_ordered | second_ssn_ok);
      second_writes_slot = 1'b1;
      second_slot_valid_out = ~second.last;
    end

    if (park_next_start || park_next_extend[0]) begin
      second_extend = park_next_open & second_extends_lane0 & ~record.packet_last;
    end else begin
      second_extend = park_next_open & second_extends_park & park_current
                      & ~(consume[0] & (record.packet_last | record.packet_first));
    end

    // the pair's chunks are consecutive, so a delivered lane 0 leaves the run ending at lane 1
    second_breaks_run = second_deliver & ~deliver[0] & second_breaks_held_run;

    // a complete chunk behind lane 0 on the same row needs no row write unless it starts a walk
    second_same_row = row_hit & ~row_alloc & second_same_key;
    second_walk = row_chain_valid & row_head_first
                  & (~second_ordered | (row_head_key == TSN_LOW_W'(second.ssn + 16'd1)));

    second_allowed = decide_valid[1] & consume[0] & ~walk_valid;
    if (second_fresh) begin
      if (second_has_row) begin
        if (second_same_row && deliver[0] && !row_slot_enable && second.first && second.last && !second_walk) begin
          second_allowed = second_allowed & second_deliver;
        end else begin
          second_allowed = second_allowed & ~second_deliver & second_extend;
        end
      end else begin
        second_allowed = second_allowed & second_deliver;
      end
    end
    if (second_deliver && second_writes_slot && slot_write && record.assoc != second.assoc) begin
      second_allowed = 1'b0;
    end

    if (second_allowed) begin
      consume[1] = 1'b1;
      invalid_stream[1] = second.fresh & ~second.stream_ok;
      if (second.packet_first) begin
        packet_row_next_valid = 1'b0;
        park_next_current = 1'b0;
      end

      if (second_fresh && second_deliver) begin
        deliver[1] = 1'b1;
        if (second_ordered && second.last) begin
          cache_write[1] = 1'b1;
          cache_write_ssn[1] = second.ssn + 16'd1;
        end
        if (second_writes_slot) begin
          slot_write = 1'b1;
          slot_write_assoc = second.assoc;
          slot_write_valid = second_slot_valid_out;
          slot_write_last = second.tsn;
        end
        // a delivered lane 0 leaves the run ending at its own chunk
        if (run_next_valid && (deliver[0] ? second_follows_lane0 : second_follows_held_run)) begin
          run_next_count = run_next_count + 7'd1;
        end else begin
          if (run_next_valid) begin
            queue_push[pushes[0]] = 1'b1;
            queue_data[pushes[0]] = descriptor(run_next_tag, run_next_first, run_next_count, 1'b0, run_next_assoc);
            pushes = pushes + 3'd1;
          end
          run_next_valid = 1'b1;
          run_next_tag = second.tag;
          run_next_assoc = second.assoc;
          run_next_first = second.index;
          run_next_count = 7'd1;
        end
      end else if (second_fresh) begin
        park[1] = 1'b1;
        park_next_extend[1] = 1'b1;
      end

      if (second.packet_last) begin
        outstanding = packet_row_next_valid & (count_after != 7'd0);
        if (run_next_valid) begin
          queue_push[pushes[0]] = 1'b1;
          queue_data[pushes[0]] = descriptor(run_next_tag, run_next_first, run_next_count, ~outstanding, run_next_assoc);
          pushes = pushes + 3'd1;
          run_next_valid = 1'b0;
        end else if (!outstanding) begin
          queue_push[pushes[0]] = 1'b1;
          queue_data[pushes[0]] = descriptor(second.tag, 7'd0, 7'd0, 1'b1, second.assoc);
          pushes = pushes + 3'd1;
        end
        if (packet_row_next_valid) begin
          if (outstanding) begin
            packet_done_enable = 1'b1;
            packet_done_index = packet_row_next;
          end else begin
            packet_free = 1'b1;
            packet_free_index = packet_row_next;
          end
        end
        packet_row_next_valid = 1'b0;
        park_next_current = 1'b0;
      end
    end
    push_total = pushes;
  end

  assign row_alloc_index = rows_free_first;
  assign row_alloc_stream = decide[0].stream;
  assign row_alloc_unordered = decide[0].unordered;
  assign packet_alloc_tag = decide[0].tag;
  assign space = queue_space_pair;
  assign packet_count_now = packet_count_value;

  // open message and expected SSN handed to the walk
  assign walk_row = row_index;
  assign walk_unordered = decide[0].unordered;
  assign walk_head = row_head;
  assign walk_tail = row_tail;
  assign walk_cache_index = decide_cache[0];
  assign walk_assoc = decide[0].assoc;

  // closing the open run
  assign close_valid = close_now;
  assign close_mode = ~park_chain_valid ? CLOSE_EMPTY : (park_append ? CLOSE_APPEND : CLOSE_SEARCH);
  assign close_last_tsn = park_last_tsn;
  assign close_word = {park_packet, park_first_index, park_count, park_ssn, park_span, park_tsn,
                       park_first, park_complete, 10'd0};

  // decision state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid <= 1'b0;
      park_open <= 1'b0;
      park_current <= 1'b0;
      packet_row_valid <= 1'b0;
      walk_pin_valid <= 1'b0;
    end else if (engine_clear) begin
      run_valid <= 1'b0;
      park_open <= 1'b0;
      park_current <= 1'b0;
      packet_row_valid <= 1'b0;
      walk_pin_valid <= 1'b0;
    end else begin
      run_valid <= run_next_valid;
      park_open <= park_next_open;
      park_current <= park_next_current & park_next_open;
      packet_row_valid <= packet_row_next_valid;
      if (walk_valid) begin
        walk_pin_valid <= ~decide[0].unordered;
      end else if (!engine_busy) begin
        walk_pin_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    run_tag <= run_next_tag;
    run_assoc <= run_next_assoc;
    run_first <= run_next_first;
    run_count <= run_next_count;
    packet_row <= packet_row_next;
    if (walk_valid) begin
      walk_pin <= decide_cache[0];
    end
    if (park_next_start) begin
      park_entry <= entry_next;
      park_row <= park_next_row;
      park_packet <= packet_increment_index;
      park_stream <= decide[0].stream;
      park_unordered <= decide[0].unordered;
      park_first_index <= decide[0].index;
      park_count <= 7'd1 + 7'(park_next_extend[1]);
      park_ssn <= decide[0].ssn;
      park_span <= (park_next_extend[1] && !decide[0].unordered && decide[0].last) ? 7'd1 : 7'd0;
      park_tsn <= decide[0].tsn;
      park_first <= decide[0].first;
      park_complete <= park_next_extend[1] ? decide[1].last : decide[0].last;
      park_last_index <= park_next_extend[1] ? decide[1].index : decide[0].index;
      park_last_tsn <= park_next_extend[1] ? decide[1].tsn : decide[0].tsn;
      park_last_ssn <= park_next_extend[1] ? decide[1].ssn : decide[0].ssn;
      park_chain_valid <= start_chain_valid;
      park_head <= start_head;
      park_tail <= start_tail;
      park_append <= start_append;
    end else if (park_next_extend != 2'b00) begin
      park_count <= park_count + 7'(park_next_extend[0]) + 7'(park_next_extend[1]);
      if (!park_unordered) begin
        park_span <= 7'((park_next_extend[1] ? decide[1].ssn : decide[0].ssn) - park_ssn);
      end
      park_complete <= park_next_extend[1] ? decide[1].last : decide[0].last;
      park_last_index <= park_next_extend[1] ? decide[1].index : decide[0].index;
      park_last_tsn <= park_next_extend[1] ? decide[1].tsn : decide[0].tsn;
      park_last_ssn <= park_next_extend[1] ? decide[1].ssn : decide[0].ssn;
    end
  end

  // chain of a new run
  // A run closed into the same row in this cycle is already that chain's tail.
  always_comb begin
    if (close_same_row) begin
      start_chain_valid = 1'b1;
      start_head = park_chain_valid ? row_head : park_entry;
      start_tail = park_entry;
      start_append = tsn_after(decide[0].tsn, park_last_tsn);
    end else begin
      start_chain_valid = row_hit & row_chain_valid;
      start_head = row_head;
      start_tail = row_tail;
      start_append = tsn_after(decide[0].tsn, row_tail_tsn);
    end
  end

  // A run's word is written to its entry in the cycle after the run starts or grows, and
  // the link from the chain's tail in the cycle after it starts, so that the store and
  // link ports are driven from registers. Nothing reads either before the run closes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_write <= 1'b0;
      link_write <= 1'b0;
    end else if (engine_clear) begin
      store_write <= 1'b0;
      link_write <= 1'b0;
    end else begin
      store_write <= park_next_start | (park_next_extend != 2'b00);
      link_write <= park_next_start & start_chain_valid & start_append;
    end
  end

  // rows held by the open run
  always_comb begin
    row_hold = '0;
    if (park_next_open) begin
      row_hold[park_next_start ? park_next_row : park_row] = 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // row and table write ports: the decision stage, or the engine while it runs

  always_comb begin
    row_chain_enable = engine_chain_enable;
    row_chain_index = engine_chain_index;
    row_chain_valid_in = engine_chain_valid;
    row_head_enable = engine_head_enable;
    row_head_in = engine_head;
    row_head_first_in = engine_head_first;
    row_head_key_in = engine_head_key;
    row_tail_enable = engine_tail_enable;
    row_tail_in = engine_tail;
    row_tail_tsn_in = engine_tail_tsn;
  end

  logic rows_slot_enable;
  logic [ROW_W-1:0] rows_slot_index;
  logic rows_slot_valid;
  logic [TSN_LOW_W-1:0] rows_slot_last;
  logic slots_write;
  logic [ASSOC_W-1:0] slots_write_assoc;
  logic slots_write_valid;
  logic [TSN_LOW_W-1:0] slots_write_last;

  always_comb begin
    if (engine_slot_enable) begin
      rows_slot_enable = 1'b1;
      rows_slot_index = engine_slot_index;
      rows_slot_valid = engine_slot_valid;
      rows_slot_last = engine_slot_last;
    end else begin
      rows_slot_enable = row_slot_enable;
      rows_slot_index = row_slot_index;
      rows_slot_valid = row_slot_valid_in;
      rows_slot_last = row_slot_last_in;
    end
    if (engine_slot_write) begin
      slots_write = 1'b1;
      slots_write_assoc = engine_slot_assoc;
      slots_write_valid = engine_slot_write_valid;
      slots_write_last = engine_slot_write_last;
    end else begin
      slots_write = slot_write;
      slots_write_assoc = slot_write_assoc;
      slots_write_valid = slot_write_valid;
      slots_write_last = slot_write_last;
    end
  end

  assign cache_write[2] = engine_cache_write;
  assign cache_write_index[2] = engine_cache_index;
  assign cache_write_ssn[2] = engine_cache_ssn;

  // pinned cache entries
  always_comb begin
    cache_pinned = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (lookup_stage_valid[lane] && lookup_resolved[lane] && needs_ssn(lookup_stage[lane])) begin
        cache_pinned[lookup_stage_cache[lane]] = 1'b1;
      end
      if (wait_stage_valid[lane] && needs_ssn(wait_stage[lane])) begin
        cache_pinned[wait_stage_cache[lane]] = 1'b1;
      end
      if (slot_stage_valid[lane] && needs_ssn(slot_stage[lane])) begin
        cache_pinned[slot_stage_cache[lane]] = 1'b1;
      end
      if (decide_valid[lane] && needs_ssn(decide[lane])) begin
        cache_pinned[decide_cache[lane]] = 1'b1;
      end
    end
    if (walk_pin_valid) begin
      cache_pinned[walk_pin] = 1'b1;
    end
  end

  //--------------------------------------------------------------------------
  // flush of an association, when nothing else is in flight

  assign pipeline_empty = (input_count == 2'd0) & (lookup_stage_valid == 2'b00) & (wait_stage_valid == 2'b00)
                          & (slot_stage_valid == 2'b00) & (decide_valid == 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streams_request_seen <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      streams_request_seen <= streams_request;
      if (streams_request && !streams_request_seen) begin
        flush_pending <= 1'b1;
      end else if (flush_accept) begin
        flush_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (streams_request && !streams_request_seen) begin
      flush_set_held <= streams_set;
      flush_assoc_held <= streams_assoc;
      flush_base_held <= streams_base;
      flush_count_held <= streams_count;
    end
  end

  assign flush_valid = flush_pending & pipeline_empty & ~park_open & ~run_valid & ~engine_busy;
  assign streams_done = flush_done;

  //--------------------------------------------------------------------------
  // resources left for the tracker, net of records taken in

  logic [3:0] reserve;
  logic [3:0] reserve_held;
  logic [1:0] reserve_incoming;
  logic [1:0] results_reserving;
  logic [11:0] reserved_total;
  logic [11:0] entries_free;

  always_comb begin
    reserve_held = '0;
    reserve_incoming = '0;
    results_reserving = '0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (slot < input_count && input_valid[input_read_pointer ^ slot[0]][lane]
            && reserves(input_record[input_read_pointer ^ slot[0]][lane])) begin
          reserve_held = reserve_held + 4'd1;
        end
      end
      if (lookup_stage_valid[lane] && reserves(lookup_stage[lane])) begin
        reserve_held = reserve_held + 4'd1;
      end
      if (wait_stage_valid[lane] && reserves(wait_stage[lane])) begin
        reserve_held = reserve_held + 4'd1;
      end
      if (slot_stage_valid[lane] && reserves(slot_stage[lane])) begin
        reserve_held = reserve_held + 4'd1;
      end
      if (decide_valid[lane] && reserves(decide[lane])) begin
        reserve_held = reserve_held + 4'd1;
      end
      if (input_write && sequenced_valid[lane] && reserves(incoming[lane])) begin
        reserve_incoming = reserve_incoming + 2'd1;
      end
      if (result_valid[lane] && result_outcome[lane] == OUTCOME_NEW && !result_at_cumulative[lane]) begin
        results_reserving = results_reserving + 2'd1;
      end
    end
    reserve = reserve_held + 4'(reserve_incoming);
  end

  assign entries_free = 12'(ENTRIES) - 12'(entries_used);

  // Records reserve room from the tracker's commit until the decision stage takes them.
  // The incoming pair still counts in pending_new, and the results of the last commit
  // reach pending_new only in the next cycle.
  assign reserved_total = 12'(reserve_held) + 12'(pending_new) + 12'(results_reserving);
  assign unreserved[0] = entries_free > reserved_total;
  assign unreserved[1] = 12'(rows_free_count) > reserved_total;
  assign unreserved[2] = 12'(packets_free_count) > reserved_total;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      checked <= '0;
      unreserved_held <= '0;
    end else begin
      unreserved_held <= unreserved;
      if (engine_clear) begin
        claimed <= '0;
        checked <= '0;
      end else begin
        claimed <= claim & {3{decide_active & ~consume[0]}};
        checked <= claim & claimed & {3{decide_active & ~consume[0]}};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_entries <= '0;
      room_rows <= '0;
      room_packets <= '0;
    end else begin
      room_entries <= (entries_free > 12'(reserve) + 12'(claim[0])) ? 11'(entries_free - 12'(reserve) - 12'(claim[0])) : 11'd0;
      room_rows <= (rows_free_count > 7'(reserve) + 7'(claim[1])) ? 7'(rows_free_count - 7'(reserve) - 7'(claim[1])) : 7'd0;
      room_packets <= (packets_free_count > 7'(reserve) + 7'(claim[2])) ? 7'(packets_free_count - 7'(reserve) - 7'(claim[2])) : 7'd0;
    end
  end

  assign count_invalid_stream = 2'(invalid_stream[0]) + 2'(invalid_stream[1]);
  assign count_discarded = {1'b0, consume[0] & discard};
  assign idle = pipeline_empty & ~engine_busy & queue_empty & ~run_valid & ~park_open & ~flush_pending & init_done;

  //--------------------------------------------------------------------------
  // units

  rcp_sequencer_cache u_cache (
    .clk(clk),
    .rst_n(rst_n),
    .clear(engine_clear),
    .lookup_valid(lookup_valid),
    .lookup_stream(lookup_stream),
    .pinned(cache_pinned),
    .ahead_valid(ahead_valid),
    .ahead_stream(ahead_stream),
    .lookup_done(lookup_done),
    .lookup_index(lookup_index),
    .read_index(cache_read_index),
    .read_ssn(cache_read_ssn),
    .read_ready(cache_read_ready),
    .write_enable(cache_write),
    .write_index(cache_write_index),
    .write_ssn(cache_write_ssn),
    .drop_enable(cache_drop),
    .drop_index(cache_drop_index),
    .drop_base(cache_drop_base),
    .drop_count(cache_drop_count),
    .zero_enable(cache_zero),
    .zero_word(cache_zero_word),
    .zero_mask(cache_zero_mask),
    .ssn_wr_en(ssn_wr_en),
    .ssn_wr_addr(ssn_wr_addr),
    .ssn_wr_data(ssn_wr_data),
    .ssn_wr_mask(ssn_wr_mask),
    .ssn_rd_en(ssn_rd_en),
    .ssn_rd_addr(ssn_rd_addr),
    .ssn_rd_data(ssn_rd_data)
  );

  rcp_sequencer_slots #(
    .TSN_LOW_W(TSN_LOW_W)
  ) u_slots (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test_enable(gate_test_enable),
    .read_assoc(slot_read_assoc),
    .read_valid(slot_read_valid),
    .read_last(slot_read_last),
    .write_enable(slots_write),
    .write_assoc(slots_write_assoc),
    .write_valid(slots_write_valid),
    .write_last(slots_write_last),
    .pending_enable(slot_pending),
    .pending_assoc(slot_pending_assoc),
    .pending_valid(slot_pending_valid),
    .pending_last(slot_pending_last)
  );

  rcp_sequencer_rows #(
    .ROWS(ROWS),
    .ROW_W(ROW_W),
    .ENTRY_W(ENTRY_W),
    .TSN_LOW_W(TSN_LOW_W)
  ) u_rows (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test_enable(gate_test_enable),
    .clear(engine_clear),
    .alloc_enable(row_alloc),
    .alloc_index(row_alloc_index),
    .alloc_stream(row_alloc_stream),
    .alloc_unordered(row_alloc_unordered),
    .alloc_assoc(decide[0].assoc),
    .alloc_primary(row_alloc_primary),
    .chain_enable(row_chain_enable),
    .chain_index(row_chain_index),
    .chain_valid_in(row_chain_valid_in),
    .head_enable(row_head_enable),
    .head_in(row_head_in),
    .head_first_in(row_head_first_in),
    .head_key_in(row_head_key_in),
    .tail_enable(row_tail_enable),
    .tail_in(row_tail_in),
    .tail_tsn_in(row_tail_tsn_in),
    .slot_enable(rows_slot_enable),
    .slot_index(rows_slot_index),
    .slot_valid_in(rows_slot_valid),
    .slot_last_in(rows_slot_last),
    .free_enable(engine_row_free),
    .free_index(engine_row_free_index),
    .hold(row_hold),
    .search_stream({slot_stage[1].stream, slot_stage[0].stream}),
    .search_unordered({slot_stage[1].unordered, slot_stage[0].unordered}),
    .search_match(slot_match),
    .lookup_keys(decide_match[0]),
    .lookup_hit(row_hit),
    .lookup_index(row_index),
    .lookup_unordered(row_lookup_unordered),
    .lookup_chain_valid(row_chain_valid),
    .lookup_head(row_head),
    .lookup_head_first(row_head_first),
    .lookup_head_key(row_head_key),
    .lookup_tail(row_tail),
    .lookup_tail_tsn(row_tail_tsn),
    .lookup_slot_valid(row_slot_valid),
    .lookup_slot_last(row_slot_last),
    .continue_last(decide_tsn_before[0]),
    .continue_hit(row_continue_hit),
    .continue_index(row_continue_index),
    .probe_keys(decide_match[1]),
    .probe_hit(probe_hit),
    .match_assoc(row_match_assoc),
    .match_any(row_match_any),
    .match_index(row_match_index),
    .free_any(rows_free_any),
    .free_first(rows_free_first),
    .free_count(rows_free_count)
  );

  // A packet row is marked done or freed one cycle after the decision. Nothing reads the
  // mark that early, since the engine is idle then, and a freed row only returns late.
  logic packet_done_held;
  logic [ROW_W-1:0] packet_done_index_held;
  logic packet_free_held;
  logic [ROW_W-1:0] packet_free_index_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_done_held <= 1'b0;
      packet_free_held <= 1'b0;
    end else begin
      packet_done_held <= packet_done_enable & ~engine_clear;
      packet_free_held <= packet_free & ~engine_clear;
    end
  end

  always_ff @(posedge clk) begin
    packet_done_index_held <= packet_done_index;
    packet_free_index_held <= packet_free_index;
  end

  // one count port: the decision stage adds a parked entry, the engine's walk removes one
  assign packets_count_enable = engine_packet_count_write | packet_increment;
  assign packets_count_index = engine_packet_count_write ? engine_packet_index : packet_increment_index;
  assign packets_count_value = engine_packet_count_write ? engine_packet_count
                               : (packet_alloc ? 7'd1 : packet_count_value + 7'd1);

  rcp_sequencer_packets #(
    .ROWS(ROWS),
    .ROW_W(ROW_W)
  ) u_packets (
    .clk(clk),
    .rst_n(rst_n),
    .gate_test_enable(gate_test_enable),
    .clear(engine_clear),
    .tag_next(tag_next),
    .tag_available(tag_available),
    .tag_take(tag_take),
    .alloc_enable(packet_alloc),
    .alloc_tag(packet_alloc_tag),
    .alloc_any(packet_alloc_any),
    .alloc_index(packet_alloc_index),
    .count_enable(packets_count_enable),
    .count_index(packets_count_index),
    .count_value(packets_count_value),
    .done_enable(packet_done_held),
    .done_index(packet_done_index_held),
    .free_enable(packet_free_held | engine_packet_free),
    .free_index(engine_packet_free ? engine_packet_index : packet_free_index_held),
    .read_index(packet_row),
    .read_count(packet_count_value),
    .release_index(engine_packet_index),
    .release_tag(packet_release_tag),
    .release_count(packet_release_count),
    .release_done(packet_release_done),
    .free_count(packets_free_count)
  );

  rcp_sequencer_engine #(
    .ROW_W(ROW_W),
    .ENTRY_W(ENTRY_W),
    .ENTRIES(ENTRIES),
    .TSN_LOW_W(TSN_LOW_W),
    .CACHE_INDEX_W(CACHE_INDEX_W)
  ) u_engine (
    .clk(clk),
    .rst_n(rst_n),
    .clear_state(clear_state),
    .init_done(init_done),
    .busy(engine_busy),
    .clear(engine_clear),
    .take_entry(take_entry),
    .entry_available(entry_available),
    .entry_next(entry_next),
    .entries_used(entries_used),
    .close_valid(close_valid),
    .close_mode(close_mode),
    .close_entry(park_entry),
    .close_word(close_word),
    .close_row(park_row),
    .close_unordered(park_unordered),
    .close_head(park_head),
    .close_tail(park_tail),
    .close_last_tsn(close_last_tsn),
    .store_write(store_write),
    .store_entry(park_entry),
    .store_word(close_word),
    .link_write(link_write),
    .link_tail(park_tail),
    .link_entry(park_entry),
    .walk_valid(walk_valid),
    .walk_row(walk_row),
    .walk_slot_row(walk_slot_row),
    .walk_unordered(walk_unordered),
    .walk_head(walk_head),
    .walk_tail(walk_tail),
    .walk_last(walk_last),
    .walk_open(walk_open),
    .walk_expected(walk_expected),
    .walk_cache_index(walk_cache_index),
    .walk_owner(walk_owner),
    .walk_assoc(walk_assoc),
    .walk_row_slot_valid(walk_row_slot_valid),
    .flush_valid(flush_valid),
    .flush_set(flush_set_held),
    .flush_assoc(flush_assoc_held),
    .flush_base(flush_base_held),
    .flush_count(flush_count_held),
    .flush_accept(flush_accept),
    .flush_done(flush_done),
    .flush_pick(engine_pick),
    .flushing(engine_flushing),
    .chain_enable(engine_chain_enable),
    .chain_index(engine_chain_index),
    .chain_valid_out(engine_chain_valid),
    .head_enable(engine_head_enable),
    .head_out(engine_head),
    .head_first_out(engine_head_first),
    .head_key_out(engine_head_key),
    .tail_enable(engine_tail_enable),
    .tail_out(engine_tail),
    .tail_tsn_out(engine_tail_tsn),
    .slot_enable(engine_slot_enable),
    .slot_index(engine_slot_index),
    .slot_valid_out(engine_slot_valid),
    .slot_last_out(engine_slot_last),
    .row_free_enable(engine_row_free),
    .row_free_index(engine_row_free_index),
    .row_match_assoc(row_match_assoc),
    .row_match_any(row_match_any),
    .row_match_index(row_match_index),
    .row_match_chain_valid(row_chain_valid),
    .row_match_unordered(row_lookup_unordered),
    .row_match_head(row_head),
    .row_match_tail(row_tail),
    .packet_count_write(engine_packet_count_write),
    .packet_index(engine_packet_index),
    .packet_count_out(engine_packet_count),
    .packet_free(engine_packet_free),
    .packet_tag(packet_release_tag),
    .packet_count(packet_release_count),
    .packet_done(packet_release_done),
    .cache_write(engine_cache_write),
    .cache_index(engine_cache_index),
    .cache_ssn(engine_cache_ssn),
    .cache_drop(cache_drop),
    .cache_drop_index(cache_drop_index),
    .cache_drop_base(cache_drop_base),
    .cache_drop_count(cache_drop_count),
    .cache_zero(cache_zero),
    .cache_zero_word(cache_zero_word),
    .cache_zero_mask(cache_zero_mask),
    .assoc_slot_write(engine_slot_write),
    .assoc_slot_assoc(engine_slot_assoc),
    .assoc_slot_valid(engine_slot_write_valid),
    .assoc_slot_last(engine_slot_write_last),
    .descriptor_ready(queue_space_one),
    .descriptor_push(engine_push),
    .descriptor_data(engine_push_data),
    .rod_en(rod_en),
    .rod_we(rod_we),
    .rod_addr(rod_addr),
    .rod_wdata(rod_wdata),
    .rod_rdata(rod_rdata),
    .lnk_wr_en(lnk_wr_en),
    .lnk_wr_addr(lnk_wr_addr),
    .lnk_wr_data(lnk_wr_data),
    .lnk_rd_en(lnk_rd_en),
    .lnk_rd_addr(lnk_rd_addr),
    .lnk_rd_data(lnk_rd_data)
  );

  logic [1:0] output_push;
  logic [1:0][63:0] output_data;

  // The decision stage pushes nothing while the engine works, and its data is zero
  // without a push, so the engine's descriptor is merged without a select.
  assign output_push = {queue_push[1], queue_push[0] | engine_push};
  assign output_data = {queue_data[1], queue_data[0] | (engine_busy ? engine_push_data : 64'd0)};

  rcp_sequencer_output u_output (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(output_push),
    .push_data(output_data),
    .space_pair(queue_space_pair),
    .space_one(queue_space_one),
    .reply_allowed(decide_valid == 2'b00 && !engine_busy && !walk_valid),
    .reply_valid(reply_valid),
    .reply_ready(reply_ready),
    .reply_data(reply_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .count_descriptor(count_descriptor),
    .empty(queue_empty)
  );

  // each record is delivered, parked or dropped once, with its expected SSN present
  always @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        assert (!(deliver[lane] && park[lane]));
        assert (!(deliver[lane] || park[lane]) || consume[lane]);
        assert (!(consume[lane] && needs_ssn(decide[lane])) || cache_read_ready[lane]);
      end
      assert (!(consume == 2'b11 && decide[0].tag == decide[1].tag && !decide[1].packet_first)
              || decide[1].index > decide[0].index);
      assert (push_total <= 3'd2);
      assert (!(packet_free_held && engine_packet_free));
      assert (!(engine_push && (queue_push != 2'b00 || !engine_busy)));
      assert (!(consume == 2'b11) || (decide[1].tag == decide[0].tag && decide[1].index == decide[0].index + 7'd1));
      // room reserved by records in flight stays free, so every allocation finds a row
      assert (entries_free >= reserved_total);
      assert (12'(rows_free_count) >= reserved_total);
      assert (12'(packets_free_count) >= reserved_total);
      assert (!row_alloc || rows_free_any);
      assert (!packet_alloc || packet_alloc_any);
      assert (claimed == 3'b000 || claim == claimed);
      assert (checked == 3'b000 || claim == checked);
    end
  end

endmodule
