`timescale 1ns / 1ps

module rcp_reset_x_tb;

  // clocks and resets
  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst_n = 1'bx;
  logic tx_rst_n = 1'bx;

  always #4.0 clk = ~clk;

  initial begin
    #1.7;
    forever #3.2 tx_clk = ~tx_clk;
  end

  // ports
  logic west_tvalid = 1'b0;
  logic west_tready;
  logic [255:0] west_tdata = '0;
  logic [31:0] west_tkeep = '0;
  logic west_tlast = 1'b0;
  logic [9:0] west_tuser = '0;
  logic east_tvalid;
  logic [255:0] east_tdata;
  logic [31:0] east_tkeep;
  logic east_tlast;
  logic [15:0] east_tuser;
  logic east_desc_valid;
  logic [63:0] east_desc_data;
  logic south_tvalid;
  logic [63:0] south_tdata;
  logic [7:0] south_tkeep;
  logic south_tlast;
  logic [8:0] south_tuser;
  logic [287:0] txbus_in = '0;
  logic [287:0] txbus_out;
  logic [17:0] scan_out;

  rcp dut (
    .clk(clk),
    .rst_n(rst_n),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .west_tvalid(west_tvalid),
    .west_tready(west_tready),
    .west_tdata(west_tdata),
    .west_tkeep(west_tkeep),
    .west_tlast(west_tlast),
    .west_tuser(west_tuser),
    .east_tvalid(east_tvalid),
    .east_tready(1'b1),
    .east_tdata(east_tdata),
    .east_tkeep(east_tkeep),
    .east_tlast(east_tlast),
    .east_tuser(east_tuser),
    .east_desc_valid(east_desc_valid),
    .east_desc_ready(1'b1),
    .east_desc_data(east_desc_data),
    .south_tvalid(south_tvalid),
    .south_tready(1'b1),
    .south_tdata(south_tdata),
    .south_tkeep(south_tkeep),
    .south_tlast(south_tlast),
    .south_tuser(south_tuser),
    .txbus_in(txbus_in),
    .txbus_out(txbus_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  int errors = 0;
  int replies = 0;
  longint cycle = 0;
  bit core_judged = 1'b0;
  bit tx_judged = 1'b0;
  string phase = "start";

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $error("cycle %0d, %s: %s", cycle, phase, text);
  endfunction

  // control outputs of the core, from the first edge of the first core reset on
  always @(posedge clk) begin
    cycle++;
    if (!rst_n)
      core_judged = 1'b1;
    if (core_judged) begin
      if ($isunknown(west_tready))
        fail("west_tready is unknown");
      if ($isunknown(east_tvalid))
        fail("east_tvalid is unknown");
      if ($isunknown(east_desc_valid))
        fail("east_desc_valid is unknown");
      if ($isunknown(south_tvalid))
        fail("south_tvalid is unknown");
      if ($isunknown(scan_out[15:0]))
        fail("scan_out[15:0] is unknown");
      if (east_tvalid === 1'b1 && $isunknown(east_tlast))
        fail("east_tlast is unknown while east_tvalid is high");
      if (south_tvalid === 1'b1 && $isunknown(south_tlast))
        fail("south_tlast is unknown while south_tvalid is high");
      if (east_desc_valid === 1'b1 && $isunknown(east_desc_data))
        fail("east_desc_data is unknown while east_desc_valid is high");
      if (!rst_n && (west_tready !== 1'b0 || east_tvalid !== 1'b0 || east_desc_valid !== 1'b0 || south_tvalid !== 1'b0))
        fail("a valid or west_tready is not low while rst_n is low");
    end
    if (east_desc_valid === 1'b1) begin
      replies++;
      if (east_desc_data !== {2'd2, 6'h05, 8'h5A, 8'd0, 8'd0, 32'd65536})
        fail($sformatf("reply %016h, expected the a_rwnd reset value 65536", east_desc_data));
    end
  end

  // the transmit domain
  always @(posedge tx_clk) begin
    if (!tx_rst_n)
      tx_judged = 1'b1;
    if (tx_judged) begin
      if ($isunknown(scan_out[17:16]))
        fail("scan_out[17:16] is unknown");
      if (!tx_rst_n && txbus_out !== '0)
        fail("txbus_out is not 0 while tx_rst_n is low");
    end
  end

  always @(negedge tx_clk)
    for (int i = 0; i < 9; i++)
      txbus_in[32 * i +: 32] = $urandom;

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic tx_reset();
    @(negedge tx_clk);
    tx_rst_n = 1'b0;
    repeat (4) @(negedge tx_clk);
    tx_rst_n = 1'b1;
  endtask

  // A register read waits at the input from the release on, and its reply must come.
  task automatic read_a_rwnd();
    int earlier = replies;
    longint start = cycle;
    @(negedge clk);
    west_tvalid = 1'b1;
    west_tdata = '0;
    west_tdata[7:0] = 8'h05;
    west_tdata[15:8] = 8'h5A;
    west_tkeep = '1;
    west_tlast = 1'b1;
    west_tuser = 10'h200;
    do
      @(posedge clk);
    while (west_tready !== 1'b1 && cycle - start < 700);
    @(negedge clk);
    west_tvalid = 1'b0;
    west_tlast = 1'b0;
    west_tuser = '0;
    while (replies == earlier && cycle - start < 900)
      @(negedge clk);
    if (replies == earlier)
      fail("no reply to the register read within 900 cycles of the release");
    repeat (20) @(negedge clk);
  endtask

  // both resets are asserted from the start, as at power-up, and held for their minimum length
  initial begin
    #0.5;
    rst_n = 1'b0;
    tx_rst_n = 1'b0;
    phase = "both resets from an unknown state";
    fork
      begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (4) @(negedge tx_clk);
        tx_rst_n = 1'b1;
      end
    join
    read_a_rwnd();

    phase = "core reset alone";
    core_reset();
    read_a_rwnd();

    phase = "transmit reset alone";
    tx_reset();
    repeat (10) @(negedge clk);

    phase = "both resets";
    fork
      core_reset();
      tx_reset();
    join
    read_a_rwnd();

    if (errors == 0 && core_judged && tx_judged)
      $display("RESET-X PASS: control outputs known after each reset, %0d cycles", cycle);
    else
      $display("RESET-X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
