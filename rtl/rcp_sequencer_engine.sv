module rcp_sequencer_engine
  import rcp_pkg::*;
#(
  parameter int ROW_W = 6,
  parameter int ENTRY_W = 10,
  parameter int ENTRIES = 1024,
  parameter int TSN_LOW_W = 9,
  parameter int CACHE_INDEX_W = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear_state,
  output logic init_done,
  output logic busy,
  output logic clear,

  // free entries
  input  logic take_entry,
  output logic entry_available,
  output logic [ENTRY_W-1:0] entry_next,
  output logic [ENTRY_W:0] entries_used,

  // closing the open run
  input  logic close_valid,
  input  logic [1:0] close_mode,
  input  logic [ENTRY_W-1:0] close_entry,
  input  logic [63:0] close_word,
  input  logic [ROW_W-1:0] close_row,
  input  logic close_unordered,
  input  logic [ENTRY_W-1:0] close_head,
  input  logic [ENTRY_W-1:0] close_tail,
  input  logic [TSN_LOW_W-1:0] close_last_tsn,

  // a parked run's word, and its link from the chain's tail
  input  logic store_write,
  input  logic [ENTRY_W-1:0] store_entry,
  input  logic [63:0] store_word,
  input  logic link_write,
  input  logic [ENTRY_W-1:0] link_tail,
  input  logic [ENTRY_W-1:0] link_entry,

  // walking a chain out
  input  logic walk_valid,
  input  logic [ROW_W-1:0] walk_row,
  input  logic [ROW_W-1:0] walk_slot_row,
  input  logic walk_unordered,
  input  logic [ENTRY_W-1:0] walk_head,
  input  logic [ENTRY_W-1:0] walk_tail,
  input  logic [TSN_LOW_W-1:0] walk_last,
  input  logic walk_open,
  input  logic [15:0] walk_expected,
  input  logic [CACHE_INDEX_W-1:0] walk_cache_index,
  input  logic [1:0] walk_owner,
  input  logic [ASSOC_W-1:0] walk_assoc,
  input  logic walk_row_slot_valid,

  // flushing an association
  input  logic flush_valid,
  input  logic flush_set,
  input  logic [ASSOC_W-1:0] flush_assoc,
  input  logic [STREAM_W-1:0] flush_base,
  input  logic [STREAM_W:0] flush_count,
  output logic flush_accept,
  output logic flush_done,
  output logic flush_pick,
  output logic flushing,

  // stream rows
  output logic chain_enable,
  output logic [ROW_W-1:0] chain_index,
  output logic chain_valid_out,
  output logic head_enable,
  output logic [ENTRY_W-1:0] head_out,
  output logic head_first_out,
  output logic [TSN_LOW_W-1:0] head_key_out,
  output logic tail_enable,
  output logic [ENTRY_W-1:0] tail_out,
  output logic [TSN_LOW_W-1:0] tail_tsn_out,
  output logic slot_enable,
  output logic [ROW_W-1:0] slot_index,
  output logic slot_valid_out,
  output logic [TSN_LOW_W-1:0] slot_last_out,
  output logic row_free_enable,
  output logic [ROW_W-1:0] row_free_index,
  output logic [ASSOC_W-1:0] row_match_assoc,
  input  logic row_match_any,
  input  logic [ROW_W-1:0] row_match_index,
  input  logic row_match_chain_valid,
  input  logic row_match_unordered,
  input  logic [ENTRY_W-1:0] row_match_head,
  input  logic [ENTRY_W-1:0] row_match_tail,

  // packet rows
  output logic packet_count_write,
  output logic [ROW_W-1:0] packet_index,
  output logic [6:0] packet_count_out,
  output logic packet_free,
  input  logic [TAG_W-1:0] packet_tag,
  input  logic [6:0] packet_count,
  input  logic packet_done,

  // expected SSN and open messages at the cumulative point
  output logic cache_write,
  output logic [CACHE_INDEX_W-1:0] cache_index,
  output logic [15:0] cache_ssn,
  output logic cache_drop,
  output logic [CACHE_INDEX_W-1:0] cache_drop_index,
  output logic [STREAM_W-1:0] cache_drop_base,
  output logic [STREAM_W:0] cache_drop_count,
  output logic cache_zero,
  output logic [8:0] cache_zero_word,
  output logic [3:0][31:0] cache_zero_mask,
  output logic assoc_slot_write,
  output logic [ASSOC_W-1:0] assoc_slot_assoc,
  output logic assoc_slot_valid,
  output logic [TSN_LOW_W-1:0] assoc_slot_last,

  // descriptors
  input  logic descriptor_ready,
  output logic descriptor_push,
  output logic [63:0] descriptor_data,

  // reorder store and links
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
  input  logic [1:0][15:0] lnk_rd_data
);

  localparam logic [1:0] CLOSE_EMPTY = 2'd0;
  localparam logic [1:0] CLOSE_APPEND = 2'd1;
  localparam logic [1:0] CLOSE_SEARCH = 2'd2;

  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_ROW = 2'd1;
  localparam logic [1:0] OWNER_ASSOC = 2'd2;

  typedef enum logic [3:0] {
    STATE_INIT,
    STATE_IDLE,
    STATE_WALK_START,
    STATE_WALK_WAIT,
    STATE_WALK,
    STATE_SEARCH_READ,
    STATE_SEARCH_WAIT,
    STATE_SEARCH,
    STATE_SEARCH_LINK,
    STATE_FLUSH_PICK,
    STATE_FLUSH_ROWS,
    STATE_FLUSH_DROP,
    STATE_FLUSH_ZERO,
    STATE_FLUSH_END
  } state_t;

  state_t state;
  state_t state_next;
  logic [8:0] init_count;
  logic pick_any;
  logic [ROW_W-1:0] pick_row;

  // free list
  logic [1:0] list_valid;
  logic [1:0][ENTRY_W-1:0] list_head;
  logic [1:0][ENTRY_W-1:0] list_tail;
  logic [1:0][1:0] pop_pending;
  logic [1:0][ENTRY_W-1:0] head_now;
  logic [1:0] pop_ready;
  logic pop_bank;
  logic pop_turn;
  logic [1:0] buffer_count;
  logic [1:0][ENTRY_W-1:0] buffer_entry;
  logic pop_issue;
  logic pop_last;
  logic push_valid;
  logic push_bank;
  logic [ENTRY_W-1:0] push_entry;
  logic [ENTRY_W:0] used_next;
  logic used_decrement;

  // the chain being walked or searched
  logic [ROW_W-1:0] row;
  logic [ROW_W-1:0] slot_row;
  logic unordered;
  logic [ENTRY_W-1:0] current;
  logic [ENTRY_W-1:0] previous;
  logic previous_valid;
  logic [TSN_LOW_W-1:0] previous_last;
  logic [ENTRY_W-1:0] tail;
  logic [TSN_LOW_W-1:0] last;
  logic open;
  logic [15:0] expected;
  logic [CACHE_INDEX_W-1:0] walk_cache;
  logic [1:0] owner;
  logic [ASSOC_W-1:0] assoc;
  logic row_slot_valid;
  logic discard;
  logic [ENTRY_W-1:0] insert_entry;
  logic insert_first;
  logic [TSN_LOW_W-1:0] insert_key;
  logic [TSN_LOW_W-1:0] insert_tsn;
  logic [TSN_LOW_W-1:0] insert_last_tsn;

  // flush request
  logic flush_streams;
  logic [STREAM_W-1:0] zero_base;
  logic [STREAM_W:0] zero_count;
  logic [8:0] zero_word;
  logic [8:0] zero_last_word;
  logic [CACHE_INDEX_W-1:0] drop_index;

  // stored entry as read
  logic [63:0] word;
  logic [ROW_W-1:0] entry_packet;
  logic [6:0] entry_index;
  logic [6:0] entry_count;
  logic [15:0] entry_ssn;
  logic [6:0] entry_span;
  logic [TSN_LOW_W-1:0] entry_tsn;
  logic entry_first;
  logic entry_complete;
  logic [ENTRY_W-1:0] entry_link;
  logic [TSN_LOW_W-1:0] entry_last_tsn;
  logic [15:0] entry_last_ssn;

  logic releasable;
  logic release_now;
  logic release_wait;
  logic skip;
  logic switch_owner;
  logic chain_end;
  logic walk_stop;
  logic insert_before;
  logic [TSN_LOW_W-1:0] tsn_step;
  logic [15:0] ssn_step;
  logic [TSN_LOW_W-1:0] insert_tsn_step;
  logic packet_empty;
  logic engine_read;
  logic [ENTRY_W-1:0] engine_read_entry;

  assign word = rod_rdata[current[ENTRY_W-1]];
  assign entry_packet = word[63:58];
  assign entry_index = word[57:51];
  assign entry_count = word[50:44];
  assign entry_ssn = word[43:28];
  assign entry_span = word[27:21];
  assign entry_tsn = word[20:12];
  assign entry_first = word[11];
  assign entry_complete = word[10];
  assign entry_link = lnk_rd_data[current[ENTRY_W-1]][ENTRY_W-1:0];
  assign entry_last_tsn = entry_tsn + TSN_LOW_W'(entry_count) - TSN_LOW_W'(1);
  assign entry_last_ssn = entry_ssn + 16'(entry_span);

  // release rule for the head of the chain
  assign tsn_step = entry_tsn - last;
  assign ssn_step = entry_ssn - expected;

  always_comb begin
    if (discard) begin
      releasable = 1'b1;
    end else if (unordered) begin
      if (entry_first) begin
        releasable = (owner == OWNER_ROW) ? ~open : ~row_slot_valid;
      end else begin
        releasable = open & (tsn_step == TSN_LOW_W'(1));
      end
    end else begin
      if (entry_first) begin
        releasable = (ssn_step == 16'd0);
      end else begin
        releasable = open & (tsn_step == TSN_LOW_W'(1)) & (ssn_step == 16'd0);
      end
    end
  end

  // an unordered first fragment in the chain waits for the row's own slot
  assign switch_owner = unordered & entry_first & (owner != OWNER_ROW) & ~discard;

  // An unordered walk passes the entries of other messages that lie before its own
  // message's next fragment, and cuts the fragments it releases out of the chain.
  assign skip = (state == STATE_WALK) & unordered & open & ~discard & ~releasable & tsn_step[TSN_LOW_W-1];

  assign release_wait = releasable & ~descriptor_ready;
  assign release_now = (state == STATE_WALK) & releasable & descriptor_ready;
  assign chain_end = current == tail;
  assign walk_stop = (state == STATE_WALK) & (~releasable | chain_end) & ~release_wait & ~(skip & ~chain_end);

  // a chain is kept in TSN order
  assign insert_tsn_step = insert_tsn - entry_tsn;
  assign insert_before = (insert_tsn_step == '0) | insert_tsn_step[TSN_LOW_W-1];

  // one chain read per cycle, ahead of the free list
  // A release that finds the descriptor queue full reads its entry again, since the
  // read data is held for one cycle only.
  always_comb begin
    engine_read = 1'b0;
    engine_read_entry = entry_link;
    case (state)
      STATE_WALK_START: begin
        engine_read = 1'b1;
        engine_read_entry = current;
      end
      STATE_WALK: begin
        if (release_wait) begin
          engine_read = 1'b1;
          engine_read_entry = current;
        end else begin
          engine_read = (release_now | skip) & ~chain_end;
        end
      end
      STATE_SEARCH_READ: begin
        engine_read = 1'b1;
        engine_read_entry = current;
      end
      STATE_SEARCH: begin
        engine_read = ~insert_before & ~chain_end;
      end
      default: begin
      end
    endcase
  end

  assign packet_index = entry_packet;
  assign packet_empty = packet_count == 7'd1;

  // state
  always_comb begin
    state_next = state;
    case (state)
      STATE_INIT: begin
        if (init_count == 9'd511) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_IDLE: begin
        if (walk_valid) begin
          state_next = STATE_WALK_START;
        end else if (close_valid && close_mode == CLOSE_SEARCH) begin
          state_next = STATE_SEARCH_READ;
        end else if (flush_accept) begin
          state_next = STATE_FLUSH_PICK;
        end
      end
      STATE_WALK_START: begin
        state_next = STATE_WALK_WAIT;
      end
      STATE_WALK_WAIT: begin
        state_next = STATE_WALK;
      end
      STATE_WALK: begin
        if (walk_stop) begin
          state_next = discard ? STATE_FLUSH_PICK : STATE_IDLE;
        end else begin
          state_next = STATE_WALK_WAIT;
        end
      end
      STATE_SEARCH_READ: begin
        state_next = STATE_SEARCH_WAIT;
      end
      STATE_SEARCH_WAIT: begin
        state_next = STATE_SEARCH;
      end
      STATE_SEARCH: begin
        if (insert_before && previous_valid && previous[ENTRY_W-1] == insert_entry[ENTRY_W-1]) begin
          state_next = STATE_SEARCH_LINK;
        end else if (insert_before || chain_end) begin
          state_next = STATE_IDLE;
        end else begin
          state_next = STATE_SEARCH_WAIT;
        end
      end
      STATE_SEARCH_LINK: begin
        state_next = STATE_IDLE;
      end
      STATE_FLUSH_PICK: begin
        state_next = STATE_FLUSH_ROWS;
      end
      STATE_FLUSH_ROWS: begin
        if (!pick_any) begin
          state_next = flush_streams ? STATE_FLUSH_DROP : STATE_FLUSH_END;
        end else if (row_match_chain_valid) begin
          state_next = STATE_WALK_START;
        end else begin
          state_next = STATE_FLUSH_PICK;
        end
      end
      STATE_FLUSH_DROP: begin
        if (drop_index == CACHE_INDEX_W'(2 ** CACHE_INDEX_W - 1)) begin
          state_next = STATE_FLUSH_ZERO;
        end
      end
      STATE_FLUSH_ZERO: begin
        if (zero_word == zero_last_word) begin
          state_next = STATE_FLUSH_END;
        end
      end
      STATE_FLUSH_END: begin
        state_next = STATE_IDLE;
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      init_count <= '0;
    end else if (clear_state) begin
      state <= STATE_INIT;
      init_count <= '0;
    end else begin
      state <= state_next;
      if (state == STATE_INIT) begin
        init_count <= init_count + 9'd1;
      end
    end
  end

  assign init_done = state != STATE_INIT;
  assign busy = state != STATE_IDLE;
  assign clear = state == STATE_INIT;
  assign flush_accept = (state == STATE_IDLE) & flush_valid & ~walk_valid & ~close_valid & (pop_pending == '0);
  assign flush_done = state == STATE_FLUSH_END;
  assign flush_pick = state == STATE_FLUSH_PICK;
  assign flushing = (state >= STATE_FLUSH_PICK) | discard;

  // The first row of the association is found in one cycle and read in the next, through
  // the stream rows' lookup port, which the decision stage leaves alone during a flush.
  always_ff @(posedge clk) begin
    if (state == STATE_FLUSH_PICK) begin
      pick_any <= row_match_any;
      pick_row <= row_match_index;
    end
  end

  // chain context
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && walk_valid) begin
      row <= walk_row;
      slot_row <= walk_slot_row;
      unordered <= walk_unordered;
      current <= walk_head;
      tail <= walk_tail;
      last <= walk_last;
      open <= walk_open;
      expected <= walk_expected;
      walk_cache <= walk_cache_index;
      owner <= walk_owner;
      assoc <= walk_assoc;
      row_slot_valid <= walk_row_slot_valid;
      previous_valid <= 1'b0;
    end else if (flush_accept) begin
      assoc <= flush_assoc;
    end else if (state == STATE_FLUSH_ROWS && pick_any && row_match_chain_valid) begin
      // a flushed chain is walked out without delivery
      row <= pick_row;
      slot_row <= pick_row;
      unordered <= row_match_unordered;
      current <= row_match_head;
      tail <= row_match_tail;
      owner <= OWNER_ROW;
      open <= 1'b0;
      previous_valid <= 1'b0;
    end else if (state == STATE_IDLE && close_valid && close_mode == CLOSE_SEARCH) begin
      row <= close_row;
      unordered <= close_unordered;
      current <= close_head;
      previous_valid <= 1'b0;
      tail <= close_tail;
      insert_entry <= close_entry;
      insert_first <= close_word[11];
      insert_key <= close_unordered ? close_word[20:12] : close_word[36:28];
      insert_tsn <= close_word[20:12];
      insert_last_tsn <= close_last_tsn;
    end else if (release_now) begin
      current <= entry_link;
      last <= entry_last_tsn;
      open <= ~entry_complete & ~discard;
      if (!unordered) begin
        expected <= entry_last_ssn + 16'(entry_complete);
      end
      if (switch_owner) begin
        owner <= OWNER_ROW;
      end
    end else if (skip && !chain_end) begin
      previous <= current;
      previous_valid <= 1'b1;
      previous_last <= entry_last_tsn;
      current <= entry_link;
    end else if (state == STATE_SEARCH && !insert_before && !chain_end) begin
      previous <= current;
      previous_valid <= 1'b1;
      current <= entry_link;
    end
  end

  // a flushed chain is released without delivery
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (state == STATE_FLUSH_ROWS && pick_any && row_match_chain_valid) begin
      discard <= 1'b1;
    end else if (state == STATE_IDLE || state == STATE_INIT || state == STATE_FLUSH_END) begin
      discard <= 1'b0;
    end
  end

  // flush request
  always_ff @(posedge clk) begin
    if (flush_accept) begin
      flush_streams <= flush_set;
      zero_base <= flush_base;
      zero_count <= flush_count;
      zero_word <= flush_base[STREAM_W-1:3];
      zero_last_word <= 9'((13'(flush_base) + flush_count - 13'd1) >> 3);
    end else if (state == STATE_FLUSH_ZERO) begin
      zero_word <= zero_word + 9'd1;
    end
    if (state != STATE_FLUSH_DROP) begin
      drop_index <= '0;
    end else begin
      drop_index <= drop_index + CACHE_INDEX_W'(1);
    end
  end

  // reorder store and link ports
  always_comb begin
    rod_en = '0;
    rod_we = '0;
    rod_addr = '0;
    rod_wdata = '0;
    lnk_wr_en = '0;
    lnk_wr_addr = '0;
    lnk_wr_data = '0;
    lnk_rd_en = '0;
    lnk_rd_addr = '0;

    case (state)
      STATE_INIT: begin
        lnk_wr_en = 2'b11;
        lnk_wr_addr[0] = init_count;
        lnk_wr_addr[1] = init_count;
        lnk_wr_data[0] = 16'({1'b0, init_count + 9'd1});
        lnk_wr_data[1] = 16'({1'b1, init_count + 9'd1});
      end
      STATE_SEARCH: begin
        if (insert_before) begin
          if (previous_valid) begin
            lnk_wr_en[previous[ENTRY_W-1]] = 1'b1;
            lnk_wr_addr[previous[ENTRY_W-1]] = previous[ENTRY_W-2:0];
            lnk_wr_data[previous[ENTRY_W-1]] = 16'(insert_entry);
          end
          if (!previous_valid || previous[ENTRY_W-1] != insert_entry[ENTRY_W-1]) begin
            lnk_wr_en[insert_entry[ENTRY_W-1]] = 1'b1;
            lnk_wr_addr[insert_entry[ENTRY_W-1]] = insert_entry[ENTRY_W-2:0];
            lnk_wr_data[insert_entry[ENTRY_W-1]] = 16'(current);
          end
        end else if (chain_end) begin
          lnk_wr_en[current[ENTRY_W-1]] = 1'b1;
          lnk_wr_addr[current[ENTRY_W-1]] = current[ENTRY_W-2:0];
          lnk_wr_data[current[ENTRY_W-1]] = 16'(insert_entry);
        end
      end
      STATE_SEARCH_LINK: begin
        lnk_wr_en[insert_entry[ENTRY_W-1]] = 1'b1;
        lnk_wr_addr[insert_entry[ENTRY_W-1]] = insert_entry[ENTRY_W-2:0];
        lnk_wr_data[insert_entry[ENTRY_W-1]] = 16'(current);
      end
      STATE_WALK: begin
        if (walk_stop && previous_valid && !release_now) begin
          lnk_wr_en[previous[ENTRY_W-1]] = 1'b1;
          lnk_wr_addr[previous[ENTRY_W-1]] = previous[ENTRY_W-2:0];
          lnk_wr_data[previous[ENTRY_W-1]] = 16'(current);
        end
      end
      default: begin
      end
    endcase

    // The decision stage stalls while the engine works, so these never meet an engine access.
    if (store_write && state != STATE_INIT) begin
      rod_en[store_entry[ENTRY_W-1]] = 1'b1;
      rod_we[store_entry[ENTRY_W-1]] = 1'b1;
      rod_addr[store_entry[ENTRY_W-1]] = store_entry[ENTRY_W-2:0];
      rod_wdata[store_entry[ENTRY_W-1]] = store_word;
    end
    if (link_write && state != STATE_INIT) begin
      lnk_wr_en[link_tail[ENTRY_W-1]] = 1'b1;
      lnk_wr_addr[link_tail[ENTRY_W-1]] = link_tail[ENTRY_W-2:0];
      lnk_wr_data[link_tail[ENTRY_W-1]] = 16'(link_entry);
    end

    if (engine_read) begin
      rod_en[engine_read_entry[ENTRY_W-1]] = 1'b1;
      rod_addr[engine_read_entry[ENTRY_W-1]] = engine_read_entry[ENTRY_W-2:0];
      lnk_rd_en[engine_read_entry[ENTRY_W-1]] = 1'b1;
      lnk_rd_addr[engine_read_entry[ENTRY_W-1]] = engine_read_entry[ENTRY_W-2:0];
    end

    // released entries go on the tail of the free list
    if (list_valid[push_bank] && push_valid) begin
      lnk_wr_en[push_bank] = 1'b1;
      lnk_wr_addr[push_bank] = list_tail[push_bank][ENTRY_W-2:0];
      lnk_wr_data[push_bank] = 16'(push_entry);
    end

    if (pop_issue && !pop_last) begin
      lnk_rd_en[pop_bank] = 1'b1;
      lnk_rd_addr[pop_bank] = head_now[pop_bank][ENTRY_W-2:0];
    end
  end

  // free lists, one per link bank
  // A pop with a read in flight leaves at least one element, so pushes only touch the tail.
  // A list's next head is taken from the link read as it returns, and the two lists take
  // turns, so that one entry can be handed out in every cycle. Pops run only while the
  // engine is idle, when it neither reads the links nor pushes.
  assign push_valid = release_now;
  assign push_entry = current;
  assign push_bank = current[ENTRY_W-1];

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      head_now[bank] = (pop_pending[bank] == 2'd1) ? ENTRY_W'(lnk_rd_data[bank]) : list_head[bank];
      pop_ready[bank] = list_valid[bank] & (pop_pending[bank] != 2'd2);
    end
    pop_bank = (pop_ready[1] & (pop_turn | ~pop_ready[0])) ? 1'b1 : 1'b0;
    pop_last = head_now[pop_bank] == list_tail[pop_bank];
    pop_issue = pop_ready[pop_bank] & (buffer_count != 2'd2) & (state == STATE_IDLE) & ~flush_valid;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
      pop_pending <= '0;
      pop_turn <= 1'b0;
      buffer_count <= '0;
    end else if (state == STATE_INIT) begin
      list_valid <= 2'b11;
      pop_pending <= '0;
      pop_turn <= 1'b0;
      buffer_count <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pop_issue && pop_bank == 1'(bank) && pop_last) begin
          list_valid[bank] <= 1'b0;
        end else if (!list_valid[bank] && push_valid && push_bank == 1'(bank)) begin
          list_valid[bank] <= 1'b1;
        end
        if (pop_issue && pop_bank == 1'(bank) && !pop_last) begin
          pop_pending[bank] <= 2'd2;
        end else if (pop_pending[bank] != 2'd0) begin
          pop_pending[bank] <= pop_pending[bank] - 2'd1;
        end
      end
      if (pop_issue) begin
        pop_turn <= ~pop_bank;
      end
      buffer_count <= buffer_count + 2'(pop_issue) - 2'(take_entry);
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_INIT) begin
      list_head[0] <= {1'b0, 9'd0};
      list_tail[0] <= {1'b0, 9'd511};
      list_head[1] <= {1'b1, 9'd0};
      list_tail[1] <= {1'b1, 9'd511};
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (pop_pending[bank] == 2'd1) begin
          list_head[bank] <= head_now[bank];
        end
        if (!list_valid[bank] && push_valid && push_bank == 1'(bank)) begin
          list_head[bank] <= push_entry;
          list_tail[bank] <= push_entry;
        end else if (push_valid && push_bank == 1'(bank)) begin
          list_tail[bank] <= push_entry;
        end
      end
    end
    if (take_entry) begin
      buffer_entry[0] <= buffer_entry[1];
    end
    if (pop_issue) begin
      buffer_entry[(buffer_count == 2'd1 && !take_entry) ? 1 : 0] <= head_now[pop_bank];
    end
  end

  assign entry_available = buffer_count != 2'd0;
  assign entry_next = buffer_entry[0];

  // entries in use
  assign used_decrement = release_now;
  assign used_next = entries_used + (ENTRY_W + 1)'(take_entry) - (ENTRY_W + 1)'(used_decrement);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries_used <= '0;
    end else if (state == STATE_INIT) begin
      entries_used <= '0;
    end else begin
      entries_used <= used_next;
    end
  end

  // row updates
  always_comb begin
    chain_enable = 1'b0;
    chain_index = row;
    chain_valid_out = 1'b1;
    head_enable = 1'b0;
    head_out = current;
    head_first_out = entry_first;
    head_key_out = unordered ? entry_tsn : entry_ssn[TSN_LOW_W-1:0];
    tail_enable = 1'b0;
    tail_out = insert_entry;
    tail_tsn_out = insert_last_tsn;
    slot_enable = 1'b0;
    slot_index = slot_row;
    slot_valid_out = open;
    slot_last_out = last;
    row_free_enable = 1'b0;
    row_free_index = pick_row;
    assoc_slot_write = 1'b0;
    assoc_slot_assoc = assoc;
    assoc_slot_valid = open;
    assoc_slot_last = last;
    cache_write = 1'b0;
    cache_index = walk_cache;
    cache_ssn = expected;

    case (state)
      STATE_INIT: begin
        assoc_slot_write = 1'b1;
        assoc_slot_assoc = init_count;
        assoc_slot_valid = 1'b0;
      end
      STATE_IDLE: begin
        if (close_valid && close_mode != CLOSE_SEARCH) begin
          chain_enable = 1'b1;
          chain_index = close_row;
          tail_enable = 1'b1;
          tail_out = close_entry;
          tail_tsn_out = close_last_tsn;
          head_enable = close_mode == CLOSE_EMPTY;
          head_out = close_entry;
          head_first_out = close_word[11];
          head_key_out = close_unordered ? close_word[20:12] : close_word[36:28];
        end
      end
      STATE_WALK: begin
        // a message at the cumulative point is written back before the row takes a new one
        if (switch_owner && release_now && owner == OWNER_ASSOC) begin
          assoc_slot_write = 1'b1;
        end
        if (walk_stop || (release_now && chain_end)) begin
          chain_enable = 1'b1;
          chain_valid_out = ~(release_now & chain_end) | previous_valid;
          head_enable = ~release_now & ~previous_valid;
          head_out = current;
          tail_enable = release_now & chain_end & previous_valid;
          tail_out = previous;
          tail_tsn_out = previous_last;
          if (owner == OWNER_ASSOC && !(switch_owner && release_now)) begin
            assoc_slot_write = 1'b1;
          end else if (owner == OWNER_ROW || (switch_owner && release_now)) begin
            slot_enable = 1'b1;
          end
          cache_write = ~unordered & ~discard;
        end
        // the walk's own results go out with its last step
        if (release_now) begin
          slot_valid_out = ~entry_complete & ~discard;
          slot_last_out = entry_last_tsn;
          if (!switch_owner) begin
            assoc_slot_valid = ~entry_complete;
            assoc_slot_last = entry_last_tsn;
          end
          cache_ssn = entry_last_ssn + 16'(entry_complete);
        end
      end
      STATE_SEARCH: begin
        if (insert_before && !previous_valid) begin
          chain_enable = 1'b1;
          head_enable = 1'b1;
          head_out = insert_entry;
          head_first_out = insert_first;
          head_key_out = insert_key;
        end else if (!insert_before && chain_end) begin
          chain_enable = 1'b1;
          tail_enable = 1'b1;
        end
      end
      STATE_FLUSH_ROWS: begin
        row_free_enable = pick_any & ~row_match_chain_valid;
      end
      STATE_FLUSH_END: begin
        assoc_slot_write = 1'b1;
        assoc_slot_valid = 1'b0;
      end
      default: begin
      end
    endcase
  end

  assign row_match_assoc = assoc;

  // packet rows
  assign packet_count_write = release_now;
  assign packet_count_out = packet_count - 7'd1;
  assign packet_free = release_now & packet_empty & packet_done;

  // descriptors
  always_comb begin
    descriptor_push = 1'b0;
    descriptor_data = {2'b00, packet_tag, entry_index, entry_count, packet_empty & packet_done, assoc, 22'd0};
    if (release_now) begin
      descriptor_push = ~discard | (packet_empty & packet_done);
      if (discard) begin
        descriptor_data = {2'b00, packet_tag, 7'd0, 7'd0, 1'b1, assoc, 22'd0};
      end
    end
  end

  // expected SSN reset for a range of streams
  assign cache_drop = state == STATE_FLUSH_DROP;
  assign cache_drop_index = drop_index;
  assign cache_drop_base = zero_base;
  assign cache_drop_count = zero_count;
  assign cache_zero = state == STATE_FLUSH_ZERO;
  assign cache_zero_word = zero_word;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int half = 0; half < 2; half++) begin
        logic [STREAM_W-1:0] stream;
        logic [STREAM_W-1:0] offset;
        stream = {zero_word, 1'(half), 2'(bank)};
        offset = stream - zero_base;
        cache_zero_mask[bank][16*half +: 16] = {16{{1'b0, offset} < zero_count}};
      end
    end
  end

  // every entry is in use, in the prefetch buffer or on the free list
  always @(posedge clk) begin
    if (rst_n && state != STATE_INIT) begin
      assert (entries_used <= (ENTRY_W + 1)'(ENTRIES));
      assert (list_valid != 2'b00 || entries_used + (ENTRY_W + 1)'(buffer_count) == (ENTRY_W + 1)'(ENTRIES));
      assert (!release_now || entries_used != '0);
      assert (!take_entry || entry_available);
      assert (!(pop_issue && (engine_read || push_valid)));
      assert (!(store_write && engine_read && store_entry[ENTRY_W-1] == engine_read_entry[ENTRY_W-1]));
      assert (!(link_write && (state == STATE_SEARCH || state == STATE_SEARCH_LINK || release_now)));
    end
  end

endmodule
