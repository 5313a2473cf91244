`timescale 1ns / 1ps

module rcp_scan_flush_tb;

  localparam int Chains = 18;
  localparam int PatternBits = 64;
  localparam realtime HalfPeriod = 10ns;

  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic [Chains-1:0] scan_in = '0;
  wire [Chains-1:0] scan_out;

  // functional inputs held idle, resets released, shift mode
  rcp dut (
    .clk(clk),
    .tx_clk(tx_clk),
    .rst_n(1'b1),
    .tx_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_tvalid(1'b0),
    .west_tlast(1'b0),
    .west_tdata('0),
    .west_tkeep('0),
    .west_tuser('0),
    .west_tready(),
    .east_tready(1'b0),
    .east_tvalid(),
    .east_tlast(),
    .east_tdata(),
    .east_tkeep(),
    .east_tuser(),
    .east_desc_ready(1'b0),
    .east_desc_valid(),
    .east_desc_data(),
    .south_tready(1'b0),
    .south_tvalid(),
    .south_tlast(),
    .south_tdata(),
    .south_tkeep(),
    .south_tuser(),
    .txbus_in('0),
    .txbus_out()
  );

  int length [Chains];
  bit inverted [Chains];
  logic [PatternBits-1:0] pattern [Chains];
  int errors [Chains];

  // chain lengths as traced from the netlist
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int count;
    int flip;
    string first;
    string last;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int line = 0; line < Chains; line++) begin
      if ($fscanf(file, "%d %d %d %s %s\n", chain, count, flip, first, last) != 5 || chain != line)
        $fatal(1, "%s: line %0d is not chain %0d", path, line + 1, line);
      length[chain] = count;
      inverted[chain] = flip[0];
    end
    $fclose(file);
  endtask

  // 0011 0101, the chain number, then a pseudo-random tail
  function automatic logic [PatternBits-1:0] chain_pattern(int chain);
    logic [31:0] state = 32'h1234_5678 ^ (32'(chain) * 32'h9e37_79b9);
    logic [PatternBits-1:0] bits = '0;
    for (int i = 0; i < PatternBits; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      bits[i] = state[0];
    end
    bits[7:0] = 8'b1010_1100;
    bits[15:8] = 8'(chain);
    return bits;
  endfunction

  initial begin
    int cycles;
    int failed;
    cycles = 0;
    failed = 0;
    read_chains();
    for (int chain = 0; chain < Chains; chain++) begin
      pattern[chain] = chain_pattern(chain);
      errors[chain] = 0;
      cycles = (length[chain] + PatternBits > cycles) ? length[chain] + PatternBits : cycles;
    end

    // Inputs change and outputs are read with both clocks low. After n
    // rising edges, scan_out of a chain of L flops shows bit n - L.
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        int bit_index;
        logic expected;
        bit_index = cycle - length[chain];
        if (bit_index >= 0 && bit_index < PatternBits) begin
          expected = pattern[chain][bit_index] ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4)
              $display("chain %0d: bit %0d of the pattern came out as %b, expected %b, cycle %0d",
                       chain, bit_index, scan_out[chain], expected, cycle);
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PatternBits ? pattern[chain][cycle] : 1'b0;
      end
      #HalfPeriod;
      clk = 1'b1;
      tx_clk = 1'b1;
      #HalfPeriod;
      clk = 1'b0;
      tx_clk = 1'b0;
    end

    for (int chain = 0; chain < Chains; chain++) begin
      $display("chain %2d: %5d flops, %0d of %0d pattern bits wrong", chain, length[chain], errors[chain],
               PatternBits);
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, Chains);
      $fatal(1);
    end
    $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", Chains, cycles);
    $finish;
  end

endmodule
