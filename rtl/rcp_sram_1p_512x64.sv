module rcp_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic        bist_enable,
  input  logic        bist_block,
  input  logic        bist_clear,
  input  logic        bist_a_access,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic        bist_data,
  input  logic        bist_data_load,
  input  logic        bist_compare_a,
  input  logic        bist_expected,
  output logic        bist_fail
);

  logic        access;
  logic        bist_select;
  logic [3:0]  bist_value;
  logic [63:0] bist_word;
  logic [63:0] macro_out;
  logic [63:0] read_data;
  logic        mismatch;

  // port enables, all off in test mode
  assign access = en & ~bist_block & ~test_mode;
  assign bist_select = bist_a_access & ~test_mode;
  assign bist_word = {{16{bist_value[3]}}, {16{bist_value[2]}}, {16{bist_value[1]}}, {16{bist_value[0]}}};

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

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_out),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (~bist_write),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_word),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read register at the macro
  always_ff @(posedge clk) begin
    read_data <= macro_out;
  end

  assign rdata = read_data;

  // comparator
  assign mismatch = bist_expected ? ~&read_data : |read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_compare_a & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
