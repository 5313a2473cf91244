module rcp_sequencer_cache
  import rcp_pkg::*;
#(
  parameter int WAYS = 4,
  parameter int WAY_W = 2,
  parameter int INDEX_W = 4,
  parameter int ENTRIES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  input  logic [1:0] lookup_valid,
  input  logic [1:0][STREAM_W-1:0] lookup_stream,
  input  logic [ENTRIES-1:0] pinned,
  output logic [1:0] lookup_done,
  output logic [1:0][INDEX_W-1:0] lookup_index,

  input  logic [1:0][INDEX_W-1:0] read_index,
  output logic [1:0][15:0] read_ssn,
  output logic [1:0] read_ready,

  input  logic [2:0] write_enable,
  input  logic [2:0][INDEX_W-1:0] write_index,
  input  logic [2:0][15:0] write_ssn,

  input  logic drop_enable,
  input  logic [INDEX_W-1:0] drop_index,
  input  logic [STREAM_W-1:0] drop_base,
  input  logic [STREAM_W:0] drop_count,
  input  logic zero_enable,
  input  logic [8:0] zero_word,
  input  logic [3:0][31:0] zero_mask,

  output logic [3:0] ssn_wr_en,
  output logic [3:0][8:0] ssn_wr_addr,
  output logic [3:0][31:0] ssn_wr_data,
  output logic [3:0][31:0] ssn_wr_mask,
  output logic [3:0] ssn_rd_en,
  output logic [3:0][8:0] ssn_rd_addr,
  input  logic [3:0][31:0] ssn_rd_data
);

  localparam int TAG_BITS = STREAM_W - 2;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_dirty;
  logic [ENTRIES-1:0] entry_filling;
  logic [ENTRIES-1:0][TAG_BITS-1:0] entry_tag;
  logic [ENTRIES-1:0][15:0] entry_ssn;

  logic [1:0][1:0] set;
  logic [1:0] hit;
  logic [1:0][WAY_W-1:0] hit_way;
  logic [1:0] victim_found;
  logic [1:0][WAY_W-1:0] victim_way;
  logic [1:0] allocate;
  logic [1:0][INDEX_W-1:0] victim_index;
  logic same_stream;
  logic lane1_blocked;
  logic [ENTRIES-1:0] lane1_pinned;

  logic [1:0] fill_first_valid;
  logic [1:0][INDEX_W-1:0] fill_first_index;
  logic [1:0] fill_second_valid;
  logic [1:0][INDEX_W-1:0] fill_second_index;
  logic [1:0][15:0] fill_data;
  logic [STREAM_W-1:0] drop_offset;
  logic drop_hit;

  // set and hit per lane
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      set[lane] = lookup_stream[lane][1:0];
      hit[lane] = 1'b0;
      hit_way[lane] = '0;
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (entry_valid[{set[lane], WAY_W'(way)}] && entry_tag[{set[lane], WAY_W'(way)}] == lookup_stream[lane][STREAM_W-1:2]) begin
          hit[lane] = 1'b1;
          hit_way[lane] = WAY_W'(way);
        end
      end
    end
  end

  assign same_stream = lookup_valid[0] & (lookup_stream[1] == lookup_stream[0]);

  // lane 0 result is pinned for lane 1
  always_comb begin
    lane1_pinned = pinned;
    if (lookup_valid[0] && lookup_done[0]) begin
      lane1_pinned[lookup_index[0]] = 1'b1;
    end
  end

  // victims avoid pinned entries and the entry that shares the missing stream's word
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [WAYS-1:0] free_way;
      logic [WAYS-1:0] usable_way;
      victim_found[lane] = 1'b0;
      victim_way[lane] = '0;
      for (int way = 0; way < WAYS; way++) begin
        logic [INDEX_W-1:0] index;
        index = {set[lane], WAY_W'(way)};
        free_way[way] = ~entry_valid[index] & ~(lane == 0 ? pinned[index] : lane1_pinned[index]);
        usable_way[way] = entry_valid[index] & ~(lane == 0 ? pinned[index] : lane1_pinned[index])
                          & (entry_tag[index][TAG_BITS-1:1] != lookup_stream[lane][STREAM_W-1:3]);
      end
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (usable_way[way]) begin
          victim_found[lane] = 1'b1;
          victim_way[lane] = WAY_W'(way);
        end
      end
      for (int way = WAYS - 1; way >= 0; way--) begin
        if (free_way[way]) begin
          victim_found[lane] = 1'b1;
          victim_way[lane] = WAY_W'(way);
        end
      end
      victim_index[lane] = {set[lane], victim_way[lane]};
    end
  end

  // a miss pair in one bank takes two cycles
  assign lane1_blocked = lookup_valid[0] & ~hit[0] & ~hit[1] & ~same_stream & (set[1] == set[0]);

  always_comb begin
    allocate[0] = lookup_valid[0] & ~hit[0] & victim_found[0];
    lookup_done[0] = lookup_valid[0] & (hit[0] | victim_found[0]);
    lookup_index[0] = hit[0] ? {set[0], hit_way[0]} : victim_index[0];

    allocate[1] = 1'b0;
    lookup_done[1] = 1'b0;
    lookup_index[1] = {set[1], hit_way[1]};
    if (lookup_valid[1] && (lookup_done[0] || !lookup_valid[0])) begin
      if (same_stream) begin
        lookup_done[1] = 1'b1;
        lookup_index[1] = lookup_index[0];
      end else if (hit[1]) begin
        // an entry that lane 0 evicts in this cycle is read back from its bank next cycle
        lookup_done[1] = ~(allocate[0] & ({set[1], hit_way[1]} == victim_index[0]));
      end else if (!lane1_blocked && victim_found[1]) begin
        allocate[1] = 1'b1;
        lookup_done[1] = 1'b1;
        lookup_index[1] = victim_index[1];
      end
    end
  end

  // bank ports: eviction writes, miss reads, zeroing after a flush
  always_comb begin
    ssn_wr_en = '0;
    ssn_wr_addr = '0;
    ssn_wr_data = '0;
    ssn_wr_mask = '0;
    ssn_rd_en = '0;
    ssn_rd_addr = '0;
    for (int lane = 0; lane < 2; lane++) begin
      if (allocate[lane]) begin
        ssn_rd_en[set[lane]] = 1'b1;
        ssn_rd_addr[set[lane]] = lookup_stream[lane][STREAM_W-1:3];
        if (entry_valid[victim_index[lane]] && entry_dirty[victim_index[lane]]) begin
          ssn_wr_en[set[lane]] = 1'b1;
          ssn_wr_addr[set[lane]] = entry_tag[victim_index[lane]][TAG_BITS-1:1];
          ssn_wr_data[set[lane]] = {entry_ssn[victim_index[lane]], entry_ssn[victim_index[lane]]};
          ssn_wr_mask[set[lane]] = entry_tag[victim_index[lane]][0] ? 32'hffff_0000 : 32'h0000_ffff;
        end
      end
    end
    if (zero_enable) begin
      for (int bank = 0; bank < 4; bank++) begin
        ssn_wr_en[bank] = |zero_mask[bank];
        ssn_wr_addr[bank] = zero_word;
        ssn_wr_data[bank] = '0;
        ssn_wr_mask[bank] = zero_mask[bank];
      end
    end
  end

  // fills arrive two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_first_valid <= '0;
      fill_second_valid <= '0;
    end else begin
      fill_first_valid <= allocate & ~{2{clear}};
      fill_second_valid <= fill_first_valid & ~{2{clear}};
    end
  end

  always_ff @(posedge clk) begin
    fill_first_index <= victim_index;
    fill_second_index <= fill_first_index;
  end

  assign drop_offset = {entry_tag[drop_index], drop_index[INDEX_W-1:WAY_W]} - drop_base;
  assign drop_hit = {1'b0, drop_offset} < drop_count;

  // the fill takes its half of the word
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] bank;
      bank = fill_second_index[lane][INDEX_W-1:WAY_W];
      fill_data[lane] = entry_tag[fill_second_index[lane]][0] ? ssn_rd_data[bank][31:16] : ssn_rd_data[bank][15:0];
    end
  end

  // entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      entry_filling <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_dirty <= '0;
      entry_filling <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (fill_second_valid[lane]) begin
          entry_filling[fill_second_index[lane]] <= 1'b0;
        end
      end
      for (int port = 0; port < 3; port++) begin
        if (write_enable[port]) begin
          entry_dirty[write_index[port]] <= 1'b1;
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (allocate[lane]) begin
          entry_valid[victim_index[lane]] <= 1'b1;
          entry_dirty[victim_index[lane]] <= 1'b0;
          entry_filling[victim_index[lane]] <= 1'b1;
        end
      end
      // a flush drops the entries of its streams, one per cycle
      if (drop_enable && drop_hit) begin
        entry_valid[drop_index] <= 1'b0;
        entry_dirty[drop_index] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (allocate[lane]) begin
        entry_tag[victim_index[lane]] <= lookup_stream[lane][STREAM_W-1:2];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (fill_second_valid[lane]) begin
        entry_ssn[fill_second_index[lane]] <= fill_data[lane];
      end
    end
    for (int port = 0; port < 3; port++) begin
      if (write_enable[port]) begin
        entry_ssn[write_index[port]] <= write_ssn[port];
      end
    end
  end

  // reads for the decision stage
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      read_ssn[lane] = entry_ssn[read_index[lane]];
      read_ready[lane] = ~entry_filling[read_index[lane]];
    end
  end

  // an expected SSN only moves forward
  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 3; port++) begin
        if (write_enable[port]) begin
          logic [15:0] step;
          step = write_ssn[port] - entry_ssn[write_index[port]];
          assert (!entry_filling[write_index[port]]);
          assert (!step[15]);
        end
      end
    end
  end

endmodule
