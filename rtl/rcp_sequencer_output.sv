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
  logic [POINTER_W:0] taken;
  logic pop;
  logic reply_push;
  logic [1:0] write_count;

  // A push waits one cycle in the input stage, so that the queue is written from
  // registers. Delivery descriptors carry fields in bits 61 to 22 only.
  logic [1:0] stage_valid;
  logic [1:0][39:0] stage_fields;
  logic [1:0][63:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= push_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      stage_fields[lane] <= push_data[lane][61:22];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      stage_data[lane] = {2'b00, stage_fields[lane], 22'd0};
    end
  end

  // space counts the staged pushes
  assign taken = count + (POINTER_W + 1)'(stage_valid[0]) + (POINTER_W + 1)'(stage_valid[1]);
  assign space_pair = taken <= (POINTER_W + 1)'(DEPTH - 2);
  assign space_one = taken <= (POINTER_W + 1)'(DEPTH - 1);
  assign empty = taken == '0;

  // replies queue behind every descriptor already taken, in a cycle without others
  assign reply_push = reply_valid & reply_allowed & space_one & (stage_valid == 2'b00);
  assign reply_ready = reply_push;

  assign write_count = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(reply_push);
  assign pop = desc_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_W'(write_count);
      read_pointer <= read_pointer + POINTER_W'(pop);
      count <= count + (POINTER_W + 1)'(write_count) - (POINTER_W + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reply_push) begin
      queue[write_pointer] <= reply_data;
    end else if (stage_valid[0]) begin
      queue[write_pointer] <= stage_data[0];
      if (stage_valid[1]) begin
        queue[write_pointer + POINTER_W'(1)] <= stage_data[1];
      end
    end else if (stage_valid[1]) begin
      queue[write_pointer] <= stage_data[1];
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
      for (int lane = 0; lane < 2; lane++) begin
        assert (!push_valid[lane] || (push_data[lane][63:62] == 2'b00 && push_data[lane][21:0] == '0));
      end
      assert ((POINTER_W + 1)'(write_count) <= (POINTER_W + 1)'(DEPTH) - count);
    end
  end

endmodule
