module rcp_sequencer_slots
  import rcp_pkg::*;
#(
  parameter int TSN_LOW_W = 9
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_test_enable,

  input  logic [ASSOC_W-1:0] read_assoc,
  output logic read_valid,
  output logic [TSN_LOW_W-1:0] read_last,

  input  logic write_enable,
  input  logic [ASSOC_W-1:0] write_assoc,
  input  logic write_valid,
  input  logic [TSN_LOW_W-1:0] write_last,

  output logic pending_enable,
  output logic [ASSOC_W-1:0] pending_assoc,
  output logic pending_valid,
  output logic [TSN_LOW_W-1:0] pending_last
);

  logic [ASSOCS-1:0] slot_valid;
  logic [ASSOCS-1:0][TSN_LOW_W-1:0] slot_last;

  // A write lands one cycle after it is made, so that the 512 gate enables and the
  // data fan-out start at registers. Reads see it through the forward below.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_enable <= 1'b0;
    end else begin
      pending_enable <= write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      pending_assoc <= write_assoc;
      pending_valid <= write_valid;
      pending_last <= write_last;
    end
  end

  // one gate per association
  for (genvar a = 0; a < ASSOCS; a++) begin : g_slot
    logic enable;
    logic gated_clk;
    logic valid_q;
    logic [TSN_LOW_W-1:0] last_q;

    assign enable = pending_enable & (pending_assoc == a);

    rcp_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_enable(gate_test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pending_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      last_q <= pending_last;
    end

    assign slot_valid[a] = valid_q;
    assign slot_last[a] = last_q;
  end

  // read port
  always_comb begin
    if (pending_enable && pending_assoc == read_assoc) begin
      read_valid = pending_valid;
      read_last = pending_last;
    end else begin
      read_valid = slot_valid[read_assoc];
      read_last = slot_last[read_assoc];
    end
  end

endmodule
