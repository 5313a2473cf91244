`timescale 1ns / 1ps

module rcp_tb;
  import rcp_model_pkg::*;

  // clocks and resets
  real period_ns = 8.0;
  real tx_period_ns = 6.4;
  logic clk = 1'b0;
  logic tx_clk = 1'b0;
  logic rst_n = 1'b1;
  logic tx_rst_n = 1'b1;

  // west
  logic west_tvalid = 1'b0;
  logic west_tready;
  logic [255:0] west_tdata = '0;
  logic [31:0] west_tkeep = '0;
  logic west_tlast = 1'b0;
  logic [9:0] west_tuser = '0;

  // east
  logic east_tvalid;
  logic east_tready = 1'b1;
  logic [255:0] east_tdata;
  logic [31:0] east_tkeep;
  logic east_tlast;
  logic [15:0] east_tuser;
  logic east_desc_valid;
  logic east_desc_ready = 1'b1;
  logic [63:0] east_desc_data;

  // south
  logic south_tvalid;
  logic south_tready = 1'b1;
  logic [63:0] south_tdata;
  logic [7:0] south_tkeep;
  logic south_tlast;
  logic [8:0] south_tuser;

  // pass-through and test
  logic [287:0] txbus_in = '0;
  logic [287:0] txbus_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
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
    .east_tready(east_tready),
    .east_tdata(east_tdata),
    .east_tkeep(east_tkeep),
    .east_tlast(east_tlast),
    .east_tuser(east_tuser),
    .east_desc_valid(east_desc_valid),
    .east_desc_ready(east_desc_ready),
    .east_desc_data(east_desc_data),
    .south_tvalid(south_tvalid),
    .south_tready(south_tready),
    .south_tdata(south_tdata),
    .south_tkeep(south_tkeep),
    .south_tlast(south_tlast),
    .south_tuser(south_tuser),
    .txbus_in(txbus_in),
    .txbus_out(txbus_out),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rcp_model model = new();
  string test = "workload";
  int seed = 1;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  bit checking = 1'b0;
  bit finished = 1'b0;

  // Each process beside the test draws from its own generator, seeded from +seed, because the
  // simulator's generator is shared by every process in Verilator, and the order in which
  // processes of one time step run may differ from one build to the next.
  localparam int DRAW_READY = 0;
  localparam int DRAW_TXBUS = 1;
  localparam int DRAW_BUBBLE = 2;
  bit [63:0] draw_state[3];

  function automatic bit [31:0] draw(int stream);
    bit [63:0] z;
    draw_state[stream] = draw_state[stream] + 64'h9E37_79B9_7F4A_7C15;
    z = draw_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  function automatic int draw_percent(int stream);
    return int'(draw(stream) % 100);
  endfunction

  // readiness of the outputs, in percent
  int east_ready_percent = 100;
  int desc_ready_percent = 100;
  int south_ready_percent = 100;
  int west_bubble_percent = 0;

  // Runs of the core alone clock tx_clk with clk and in phase, so that both share every simulator
  // step, which nearly halves the time per cycle. The pass-through is still checked in those runs.
  initial begin
    string name = "workload";
    real tx_phase_ns;
    void'($value$plusargs("test=%s", name));
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    tx_period_ns = period_ns * 0.8;
    tx_phase_ns = period_ns * 0.3;
    if (!(name inside {"workload", "resets", "random"})) begin
      tx_period_ns = period_ns;
      tx_phase_ns = 0.0;
    end
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(tx_phase_ns);
        forever #(tx_period_ns / 2.0) tx_clk = ~tx_clk;
      end
    join
  end

  // west driver
  rcp_packet send_queue[$];
  int send_gap[$];
  rcp_packet drive_packet = null;
  int drive_beat = 0;
  bit west_taken = 1'b0;
  realtime driven_at = -1.0;
  longint west_beats = 0;
  longint west_stalls = 0;
  longint stall_mark = 0;
  longint first_stall = -1;
  int west_accepted_packets = 0;

  function automatic void present();
    if (drive_packet == null) begin
      west_tvalid = 1'b0;
      west_tlast = 1'b0;
      return;
    end
    west_tvalid = 1'b1;
    west_tdata = drive_packet.beat_data(drive_beat);
    west_tkeep = drive_packet.beat_keep(drive_beat);
    west_tlast = drive_beat == drive_packet.beats() - 1;
    west_tuser = {drive_packet.configuration, drive_packet.assoc};
  endfunction

  function automatic void drive_step();
    if ($realtime == driven_at)
      return;
    driven_at = $realtime;
    if (west_taken) begin
      drive_beat++;
      if (drive_beat >= drive_packet.beats())
        drive_packet = null;
    end
    west_taken = 1'b0;
    // a null test inside && or || is miscompiled by Verilator 5.046, so such tests stand alone
    if (drive_packet == null) begin
      if (send_queue.size() > 0) begin
        if (send_gap[0] > 0)
          send_gap[0]--;
        else begin
          drive_packet = send_queue.pop_front();
          void'(send_gap.pop_front());
          drive_beat = 0;
        end
      end
    end
    if (drive_packet != null)
      if (drive_beat > 0 && west_bubble_percent > 0 && draw_percent(DRAW_BUBBLE) < west_bubble_percent) begin
        west_tvalid = 1'b0;
        return;
      end
    present();
  endfunction

  // a packet cut by a core reset is given up, and one not yet started waits
  always @(negedge clk) begin
    if (!rst_n) begin
      if (drive_packet != null)
        if (drive_beat > 0 || west_taken)
          drive_packet = null;
      west_taken = 1'b0;
      present();
    end else
      drive_step();
  end

  // output readiness
  always @(negedge clk) begin
    east_tready = draw_percent(DRAW_READY) < east_ready_percent;
    east_desc_ready = draw_percent(DRAW_READY) < desc_ready_percent;
    south_tready = draw_percent(DRAW_READY) < south_ready_percent;
  end

  // pass-through stimulus and check
  logic [287:0] tx_sample_1 = '0;
  logic [287:0] tx_sample_2 = '0;
  bit tx_sample_1_reset = 1'b1;
  bit tx_sample_2_reset = 1'b1;
  int tx_since_release = 0;
  bit tx_checking = 1'b0;
  longint tx_words = 0;

  always @(negedge tx_clk)
    for (int i = 0; i < 9; i++)
      txbus_in[32 * i +: 32] = draw(DRAW_TXBUS);

  always @(posedge tx_clk) begin
    if (tx_checking && !finished) begin
      if ($isunknown(txbus_out))
        model.error("txbus_out is unknown");
      else if (!tx_rst_n || tx_sample_2_reset) begin
        if (txbus_out != '0)
          model.error("txbus_out is not 0 while the transmit reset holds or just after it");
      end else if (tx_since_release < 6) begin
        if (txbus_out != '0 && txbus_out != tx_sample_2)
          model.error("txbus_out after the transmit reset is neither 0 nor txbus_in of two cycles before");
      end else if (txbus_out != tx_sample_2)
        model.error("txbus_out is not txbus_in of two tx_clk cycles before");
      else
        tx_words++;
    end
    if (!tx_rst_n)
      tx_checking = 1'b1;
    tx_sample_2 = tx_sample_1;
    tx_sample_2_reset = tx_sample_1_reset;
    tx_sample_1 = txbus_in;
    tx_sample_1_reset = !tx_rst_n;
    tx_since_release = tx_rst_n ? tx_since_release + 1 : 0;
  end

  // core ports, every cycle
  bit rebuilding = 1'b1;
  longint last_output = 0;
  longint south_words = 0;
  int reset_edges = 0;
  bit rebuild_late = 1'b0;
  longint release_cycle = 0;

  // The rebuild after a core reset takes a fixed number of cycles, and the resets run holds
  // west_tready to it (Interface specification, Resets).
  localparam int READY_AFTER_RESET = 515;
  bit exact_ready = 1'b0;
  int ready_rises = 0;
  bit east_hold = 1'b0;
  bit desc_hold = 1'b0;
  bit south_hold = 1'b0;
  logic [255:0] east_data_held;
  logic [31:0] east_keep_held;
  logic east_last_held;
  logic [15:0] east_user_held;
  logic [63:0] desc_held;
  logic [63:0] south_data_held;
  logic [7:0] south_keep_held;
  logic south_last_held;
  logic [8:0] south_user_held;

  always @(posedge clk) begin
    cycle = cycle + 1;
    model.cycle = cycle;
    // from a random start the first reset acts only at a clock edge, so its first edge is not judged
    if (!rst_n) begin
      checking = checking || reset_edges > 0;
      reset_edges++;
      south_words = 0;
      rebuilding = 1'b1;
      rebuild_late = 1'b0;
      release_cycle = cycle;
    end
    if (checking && !finished)
      check_ports();
    if (west_tvalid && west_tready && rst_n)
      west_transfer();
    else if (west_tvalid && rst_n && !rebuilding) begin
      west_stalls++;
      if (first_stall < stall_mark)
        first_stall = cycle;
    end
    if (rst_n && south_tvalid && south_tready)
      south_words++;
    if (!east_tready || !east_desc_ready || !south_tready)
      model.last_unready = cycle;
    if (east_tvalid || east_desc_valid || south_tvalid)
      last_output = cycle;
    if (checking && !finished && rst_n && !rebuilding) begin
      if (east_tvalid && east_tready)
        model.east_beat(east_tdata, east_tkeep, east_tlast, east_tuser);
      if (east_desc_valid && east_desc_ready)
        model.descriptor_word(east_desc_data);
      if (south_tvalid && south_tready)
        model.south_beat(south_tdata, south_tkeep, south_tlast, south_tuser);
      if (!south_tready)
        model.last_south_stall = cycle;
      model.end_of_cycle();
      commit_judge();
    end
    if (model.shown >= model.error_limit && !finished)
      finish();
    if (cycle > watchdog_cycles && !finished) begin
      model.error($sformatf("watchdog: test %s still running after %0d cycles", test, watchdog_cycles));
      finish();
    end
  end

  function automatic void check_ports();
    if ($isunknown({west_tready, east_tvalid, east_desc_valid, south_tvalid}))
      model.error("a valid or ready output is unknown");
    if (east_tvalid && $isunknown({east_tdata, east_tkeep, east_tlast, east_tuser}))
      model.error("east payload is unknown while east_tvalid is high");
    if (east_desc_valid && $isunknown(east_desc_data))
      model.error("east_desc_data is unknown while east_desc_valid is high");
    if (south_tvalid && $isunknown({south_tdata, south_tkeep, south_tlast, south_tuser}))
      model.error("south payload is unknown while south_tvalid is high");
    if (!rst_n || rebuilding) begin
      if (west_tready === 1'b1 && !rst_n)
        model.error("west_tready is high while rst_n is low");
      if (east_tvalid !== 1'b0 || east_desc_valid !== 1'b0 || south_tvalid !== 1'b0) begin
        if (rst_n)
          model.error("an output valid is high before west_tready first rose after the core reset");
        else
          model.error("an output valid is high while rst_n is low");
      end
      if (rst_n && west_tready === 1'b1) begin
        rebuilding = 1'b0;
        if (exact_ready) begin
          ready_rises++;
          if (cycle - 1 - release_cycle != READY_AFTER_RESET)
            model.error($sformatf("west_tready rose %0d cycles after the core reset's release, not %0d",
                                  cycle - 1 - release_cycle, READY_AFTER_RESET));
        end
      end else if (rst_n && cycle - release_cycle > 600 && !rebuild_late) begin
        model.error("west_tready did not rise within 600 cycles of the core reset's release");
        rebuild_late = 1'b1;
      end
      east_hold = 1'b0;
      desc_hold = 1'b0;
      south_hold = 1'b0;
      return;
    end

    // outputs hold until taken
    if (east_hold && (east_tvalid !== 1'b1 || east_tdata !== east_data_held || east_tkeep !== east_keep_held ||
                      east_tlast !== east_last_held || east_tuser !== east_user_held))
      model.error("east stream changed or dropped valid before the transfer");
    if (desc_hold && (east_desc_valid !== 1'b1 || east_desc_data !== desc_held))
      model.error("descriptor changed or dropped valid before the transfer");
    if (south_hold && (south_tvalid !== 1'b1 || south_tdata !== south_data_held || south_tkeep !== south_keep_held ||
                       south_tlast !== south_last_held || south_tuser !== south_user_held))
      model.error("south stream changed or dropped valid before the transfer");
    east_hold = east_tvalid && !east_tready;
    east_data_held = east_tdata;
    east_keep_held = east_tkeep;
    east_last_held = east_tlast;
    east_user_held = east_tuser;
    desc_hold = east_desc_valid && !east_desc_ready;
    desc_held = east_desc_data;
    south_hold = south_tvalid && !south_tready;
    south_data_held = south_tdata;
    south_keep_held = south_tkeep;
    south_last_held = south_tlast;
    south_user_held = south_tuser;
  endfunction

  function automatic void west_transfer();
    west_taken = 1'b1;
    west_beats++;
    if (drive_packet == null) begin
      model.error("west transfer with no packet driven");
      return;
    end
    if (drive_beat == 0)
      drive_packet.first_cycle = cycle;
    if (west_tlast) begin
      int misses;
      int allowed;
      drive_packet.last_cycle = cycle;
      west_accepted_packets++;
      commit_taken(drive_packet, misses, allowed);
      model.accept(drive_packet, cycle);
      commit_accepted(drive_packet, misses, allowed);
    end
  endfunction

  function automatic void finish();
    finished = 1'b1;
    model.summary(test);
    commit_summary();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  `include "rcp_tb_commit.svh"
  `include "rcp_tb_tasks.svh"
  `include "rcp_tb_directed.svh"
  `include "rcp_tb_random.svh"

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (draw_state[i])
      draw_state[i] = {32'(seed), 32'(i + 1)};
    model.trace = $test$plusargs("trace");
    run_test();
  end
endmodule
