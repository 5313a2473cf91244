module miter
  import rcp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic west_tvalid,
  input  logic [255:0] west_tdata,
  input  logic [31:0] west_tkeep,
  input  logic west_tlast,
  input  logic [9:0] west_tuser,
  input  logic init_done,
  input  logic room_one,
  input  logic room_two,
  input  logic config_done,
  input  logic take,
  input  logic [PACKET_W-1:0] packet
);
  logic west_tready;
  logic accept_first;
  logic config_received;
  logic beat_valid;
  logic [255:0] beat_data;
  logic [31:0] beat_keep;
  logic beat_first;
  logic beat_last;
  logic beat_config;
  logic [31:0] beat_checksum;
  logic beat_take;
  logic split_done;
  logic check_valid;
  logic [PACKET_W-1:0] check_packet;
  logic check_ok;
  logic check_ok_mutant;
  logic loaded;
  logic state_equal;

  // scan_en is low in every functional run
  rcp_front_end_ingress u_ingress (
    .clk, .rst_n, .gate_test_enable(1'b0), .west_tvalid, .west_tready, .west_tdata, .west_tkeep,
    .west_tlast, .west_tuser, .init_done, .room_one, .room_two, .config_done, .accept_first,
    .config_received, .beat_valid, .beat_data, .beat_keep, .beat_first, .beat_last, .beat_config,
    .beat_checksum, .beat_take);

  // the splitter takes a beat that is not a request, in any cycle
  assign split_done = beat_valid && !beat_config && take;
  assign beat_take = split_done || (beat_valid && beat_config && config_done);

  crc_check u_crc (
    .clk, .rst_n, .beat_valid(split_done), .beat_data, .beat_keep, .beat_first, .beat_last,
    .beat_packet(packet), .beat_checksum, .check_valid, .check_packet, .check_ok, .check_ok_mutant,
    .loaded, .state_equal);

  // reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  always_comb begin
    if (started && rst_n) begin
      // the state is read only once a first beat has loaded it, and both copies agree from then on
      assert (!split_done || beat_first || loaded);
      assert (!loaded || state_equal);

      // the verdict reads check_ok only with check_valid
      assert (!check_valid || loaded);
      assert (!check_valid || check_ok_mutant == check_ok);
    end
  end
endmodule
