module rcp_sequencer_output #(
  parameter int DEPTH = 4,
  parameter int POINTER_W = 2
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] push_valid,
  input  logic [1:0][63:0] push_data,
  output logic space_pair,
  output logic space_one,

  input  logic reply_allowed,
  input  logic reply_valid,
  output logic reply_ready,
  input  logic [63:0] reply_data,

  output logic desc_valid,
  input  logic desc_ready,
  output logic [63:0] desc_data,
  output logic [1:0] count_descriptor,
  output logic empty
);

  logic [DEPTH-1:0][63:0] queue;
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0] count;
  logic pop;
  logic reply_push;
  logic [1:0] push_count;

  assign space_pair = count <= (POINTER_W + 1)'(DEPTH - 2);
  assign space_one = count <= (POINTER_W + 1)'(DEPTH - 1);
  assign empty = count == '0;

  // replies queue behind every descriptor already taken, in a cycle without others
  assign reply_push = reply_valid & reply_allowed & space_one;
  assign reply_ready = reply_push;

  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]) + 2'(reply_push);
  assign pop = desc_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(push_count);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W + 1)'(push_count) - (POINTER_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reply_push) begin
      queue[write_pointer] <= reply_data;
    end else if (push_valid[0]) begin
      queue[write_pointer] <= push_data[0];
      if (push_valid[1]) begin
        queue[write_pointer + POINTER_W'(1)] <= push_data[1];
      end
    end else if (push_valid[1]) begin
      queue[write_pointer] <= push_data[1];
    end
  end

  assign desc_valid = count != '0;
  assign desc_data = queue[read_pointer];

  // delivery descriptors only, replies carry 2 in the top bits
  assign count_descriptor = {1'b0, pop & (desc_data[63:62] != 2'b10)};

  // a delivery descriptor stays inside its packet, and names a chunk unless it finishes the tag
  always @(posedge clk) begin
    if (rst_n) begin
      if (desc_valid && desc_data[63:62] == 2'b00) begin
        assert ({1'b0, desc_data[45:39]} + {1'b0, desc_data[38:32]} <= 8'd73);
        assert (desc_data[38:32] != 7'd0 || desc_data[31]);
      end
      assert ((POINTER_W + 1)'(push_count) <= (POINTER_W + 1)'(DEPTH) - count);
    end
  end

endmodule
