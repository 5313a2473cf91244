module rcp_mbist_stage #(
  parameter logic [1:0] SESSION = 2'd1
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       enable,
  input  logic       block,
  input  logic       clear,
  input  logic [1:0] session,
  input  logic       port_b,
  input  logic       access,
  input  logic       write,
  input  logic [8:0] address,
  input  logic       data,
  input  logic       compare,
  input  logic [1:0] compare_session,
  input  logic       compare_port_b,
  input  logic       expected,

  output logic       bist_enable,
  output logic       bist_block,
  output logic       bist_clear,
  output logic       bist_a_access,
  output logic       bist_b_access,
  output logic       bist_write,
  output logic [8:0] bist_address,
  output logic       bist_data,
  output logic       bist_data_load,
  output logic       bist_compare_a,
  output logic       bist_compare_b,
  output logic       bist_expected
);

  logic selected;
  logic compare_selected;

  assign selected = (session == SESSION);
  assign compare_selected = (compare_session == SESSION);

  // The BIST enable and block have no reset. A core reset clears the access
  // strobes at once, the enable falls at the next edge and the block two edges
  // after that, because the macros allow no access in the cycle before or
  // after a change of their BIST enable.
  logic enable_before;

  always_ff @(posedge clk) begin
    bist_enable <= enable;
    enable_before <= bist_enable;
    bist_block <= block | bist_enable | enable_before;
  end

  // mode and strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_clear <= 1'b0;
      bist_a_access <= 1'b0;
      bist_b_access <= 1'b0;
      bist_compare_a <= 1'b0;
      bist_compare_b <= 1'b0;
    end else begin
      bist_clear <= clear;
      bist_a_access <= access & selected & ~port_b;
      bist_b_access <= access & selected & port_b;
      bist_compare_a <= compare & compare_selected & ~compare_port_b;
      bist_compare_b <= compare & compare_selected & compare_port_b;
    end
  end

  // Address and data load only in this group's session, so the macro pins of the other
  // groups stay quiet. The data background is registered in each wrapper, since one register
  // here would drive the data pins of a whole group across the die.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_address <= 9'd0;
    end else if (selected) begin
      bist_write <= write;
      bist_address <= address;
    end
  end

  assign bist_data = data;
  assign bist_data_load = selected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_expected <= 1'b0;
    end else if (compare_selected) begin
      bist_expected <= expected;
    end
  end

endmodule
