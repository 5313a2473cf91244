module mbist_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_start,
  input  logic       request,
  output logic       bist_busy,
  output logic       bist_done,
  output logic       macro_enable,
  output logic       macro_clear,
  output logic       macro_a_access,
  output logic       macro_b_access,
  output logic       macro_write,
  output logic [8:0] macro_address,
  output logic       macro_data,
  output logic       macro_data_load,
  output logic       macro_compare_a,
  output logic       macro_compare_b,
  output logic       macro_expected,
  output logic       port_enable
);
  logic enable, block, clear, port_b, access, write, data, compare, compare_port_b, expected;
  logic [1:0] session, compare_session;
  logic [8:0] address;
  logic macro_block;
  logic macro_enable_before;

  rcp_mbist u_mbist (.clk, .rst_n, .bist_start, .bist_busy, .bist_done, .enable, .block, .clear,
    .session, .port_b, .access, .write, .address, .data, .compare, .compare_session, .compare_port_b,
    .expected);

  // block reaches every group through the same stage
  rcp_mbist_stage u_stage (.clk, .rst_n, .enable, .block, .clear, .session, .port_b, .access, .write,
    .address, .data, .compare, .compare_session, .compare_port_b, .expected,
    .bist_enable(macro_enable), .bist_block(macro_block), .bist_clear(macro_clear),
    .bist_a_access(macro_a_access), .bist_b_access(macro_b_access), .bist_write(macro_write),
    .bist_address(macro_address), .bist_data(macro_data), .bist_data_load(macro_data_load),
    .bist_compare_a(macro_compare_a), .bist_compare_b(macro_compare_b), .bist_expected(macro_expected));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable_before <= 1'b0;
    end else begin
      macro_enable_before <= macro_enable;
    end
  end

  // a functional port of a wrapper, with no request in the cycle in which the macros first see
  // BIST_EN low
  assign port_enable = request & ~(macro_enable_before & ~macro_enable) & ~macro_block;
endmodule
