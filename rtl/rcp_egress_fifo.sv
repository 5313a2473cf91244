module rcp_egress_fifo #(
  parameter int WIDTH = 8,
  parameter int INDEX_W = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test_enable,

  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head,
  output logic empty,
  output logic full
);

  localparam int DEPTH = 1 << INDEX_W;

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0] count;

  // storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    rcp_clock_gate u_gate (
      .clk(clk),
      .enable(push & (write_index == INDEX_W'(entry))),
      .test_enable(gate_test_enable),
      .gated_clk(entry_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entries[entry] = value;
  end

  assign head = entries[read_index];
  assign empty = (count == '0);
  assign full = count[INDEX_W];

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
      if (push & ~pop) begin
        count <= count + 1'b1;
      end else if (pop & ~push) begin
        count <= count - 1'b1;
      end
    end
  end

  push_room: assert property (@(posedge clk) disable iff (!rst_n) push |-> (~full | pop));
  pop_data: assert property (@(posedge clk) disable iff (!rst_n) pop |-> ~empty);

endmodule
