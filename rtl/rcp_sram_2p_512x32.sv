module rcp_sram_2p_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [31:0] wr_mask,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        bist_enable,
  input  logic        bist_block,
  input  logic        bist_clear,
  input  logic        bist_a_access,
  input  logic        bist_b_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_data_load,
  input  logic        bist_compare_a,
  input  logic        bist_compare_b,
  input  logic        bist_expected,
  output logic        bist_fail
);

  logic        write_access;
  logic        read_access;
  logic        bist_a_select;
  logic        bist_b_select;
  logic [3:0]  bist_value;
  logic [31:0] bist_a_word;
  logic [31:0] bist_b_word;
  logic [31:0] macro_a_out;
  logic [31:0] macro_b_out;
  logic [31:0] port_a_data;
  logic [31:0] port_b_data;
  logic        port_a_mismatch;
  logic        port_b_mismatch;

  // port enables, all off in test mode
  assign write_access = wr_en & ~bist_block & ~test_mode;
  assign read_access = rd_en & ~bist_block & ~test_mode;
  assign bist_a_select = bist_a_access & ~test_mode;
  assign bist_b_select = bist_b_access & ~test_mode;
  assign bist_a_word = {{16{bist_value[1]}}, {16{bist_value[0]}}};
  assign bist_b_word = {{16{bist_value[3]}}, {16{bist_value[2]}}};

  // data background
  // One register for every 16 data pins of the macro, so that each drives a
  // short net along the pin edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_value <= '0;
    end else if (bist_data_load) begin
      bist_value <= {4{bist_data}};
    end
  end

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_access),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (wr_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_a_out),
    .A_BM        (wr_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_a_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_a_word),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (rd_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_b_out),
    .B_BM        ({32{1'b0}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_b_select),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (~bist_write),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (bist_b_word),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read registers at the macro
  // Port A is read only by the BIST, but its output still gets a register of its own
  // because the slow-corner clock-to-output leaves no room for a mux ahead of one.
  always_ff @(posedge clk) begin
    port_a_data <= macro_a_out;
    port_b_data <= macro_b_out;
  end

  assign rd_data = port_b_data;

  // comparator
  assign port_a_mismatch = bist_expected ? ~&port_a_data : |port_a_data;
  assign port_b_mismatch = bist_expected ? ~&port_b_data : |port_b_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if ((bist_compare_a & port_a_mismatch) | (bist_compare_b & port_b_mismatch)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
