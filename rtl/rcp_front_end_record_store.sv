module rcp_front_end_record_store
  import rcp_pkg::*;
#(
  parameter int WIDTH = 67
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test_enable,

  input  logic [1:0] write_valid,
  input  logic [RECORD_W-1:0] write_entry,
  input  logic [1:0][WIDTH-1:0] write_data,

  input  logic [RECORD_W-2:0] lane_even_index,
  input  logic [RECORD_W-2:0] lane_odd_index,
  input  logic lane_swap,
  output logic [1:0][WIDTH-1:0] lane_data,
  input  logic [RECORD_W-1:0] head_entry,
  input  logic [RECORD_W-1:0] head_entry_next,
  output logic [1:0][WIDTH-1:0] head_data
);

  localparam int BANK = RECORDS / 2;
  localparam int BANK_W = RECORD_W - 1;

  function automatic logic [RECORD_W-1:0] entry_next(input logic [RECORD_W-1:0] entry);
    return entry == RECORD_W'(RECORDS - 1) ? '0 : entry + 1'b1;
  endfunction

  // write stage
  logic [1:0] stage_valid;
  logic [RECORD_W-1:0] stage_entry;
  logic [RECORD_W-1:0] stage_entry_next;
  logic [1:0][WIDTH-1:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_entry <= write_entry;
    stage_data <= write_data;
  end

  assign stage_entry_next = entry_next(stage_entry);

  // even and odd banks
  // neighbouring entries fall in opposite banks, so two neighbours, or any
  // two entries of opposite parity, take one read of each bank
  logic [WIDTH-1:0] even_bank [BANK];
  logic [WIDTH-1:0] odd_bank [BANK];
  logic even_write;
  logic odd_write;
  logic [BANK_W-1:0] even_write_index;
  logic [BANK_W-1:0] odd_write_index;
  logic [WIDTH-1:0] even_write_data;
  logic [WIDTH-1:0] odd_write_data;

  always_comb begin
    if (stage_entry[0]) begin
      odd_write = stage_valid[0];
      odd_write_index = stage_entry[RECORD_W-1:1];
      odd_write_data = stage_data[0];
      even_write = stage_valid[1];
      even_write_index = stage_entry_next[RECORD_W-1:1];
      even_write_data = stage_data[1];
    end else begin
      even_write = stage_valid[0];
      even_write_index = stage_entry[RECORD_W-1:1];
      even_write_data = stage_data[0];
      odd_write = stage_valid[1];
      odd_write_index = stage_entry_next[RECORD_W-1:1];
      odd_write_data = stage_data[1];
    end
  end

  // one clock gate per entry, since an entry loads once per record
  for (genvar index = 0; index < BANK; index++) begin : g_entry
    logic even_clock;
    logic odd_clock;
    logic [WIDTH-1:0] even_value;
    logic [WIDTH-1:0] odd_value;

    rcp_clock_gate u_even_gate (
      .clk(clk),
      .enable(even_write && even_write_index == BANK_W'(index)),
      .test_enable(gate_test_enable),
      .gated_clk(even_clock)
    );

    rcp_clock_gate u_odd_gate (
      .clk(clk),
      .enable(odd_write && odd_write_index == BANK_W'(index)),
      .test_enable(gate_test_enable),
      .gated_clk(odd_clock)
    );

    always_ff @(posedge even_clock) begin
      even_value <= even_write_data;
    end

    always_ff @(posedge odd_clock) begin
      odd_value <= odd_write_data;
    end

    assign even_bank[index] = even_value;
    assign odd_bank[index] = odd_value;
  end

  // lane port, one entry of each bank, lane 0 from the odd bank when swapped
  logic [WIDTH-1:0] lane_even;
  logic [WIDTH-1:0] lane_odd;

  assign lane_even = even_bank[lane_even_index];
  assign lane_odd = odd_bank[lane_odd_index];
  assign lane_data[0] = lane_swap ? lane_odd : lane_even;
  assign lane_data[1] = lane_swap ? lane_even : lane_odd;

  // head port, two neighbours
  logic [WIDTH-1:0] head_even;
  logic [WIDTH-1:0] head_odd;

  assign head_even = even_bank[head_entry[0] ? head_entry_next[RECORD_W-1:1] : head_entry[RECORD_W-1:1]];
  assign head_odd = odd_bank[head_entry[RECORD_W-1:1]];
  assign head_data[0] = head_entry[0] ? head_odd : head_even;
  assign head_data[1] = head_entry[0] ? head_even : head_odd;

endmodule
