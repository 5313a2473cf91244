module miter
  import rcp_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic [10:0] start_last_byte,
  input logic [ASSOC_W-1:0] start_assoc,
  input logic beat_valid,
  input logic [255:0] beat_data,
  input logic beat_pop,
  input logic control_ready
);
  logic more_a, done_a, valid_a, last_a, more_b, done_b, valid_b, last_b;
  logic [63:0] data_a, data_b;
  logic [7:0] keep_a, keep_b;
  logic [ASSOC_W-1:0] cassoc_a, cassoc_b, assoc_a, assoc_b;
  logic [1:0] state_a, state_b;
  logic [10:0] cursor_a, cursor_b, last_byte_a, last_byte_b, remaining_a, remaining_b;
  logic [5:0] loaded_a, loaded_b;
  logic [31:0] carry_a, carry_b;

  ctl_real a (.clk, .rst_n, .start, .start_last_byte, .start_assoc, .beat_valid, .beat_data, .beat_pop,
    .more(more_a), .done(done_a), .control_valid(valid_a), .control_ready, .control_data(data_a),
    .control_keep(keep_a), .control_last(last_a), .control_assoc(cassoc_a), .probe_state(state_a),
    .probe_cursor(cursor_a), .probe_last_byte(last_byte_a), .probe_remaining(remaining_a),
    .probe_loaded(loaded_a), .probe_carry(carry_a), .probe_assoc(assoc_a));
  ctl_mutant b (.clk, .rst_n, .start, .start_last_byte, .start_assoc, .beat_valid, .beat_data, .beat_pop,
    .more(more_b), .done(done_b), .control_valid(valid_b), .control_ready, .control_data(data_b),
    .control_keep(keep_b), .control_last(last_b), .control_assoc(cassoc_b), .probe_state(state_b),
    .probe_cursor(cursor_b), .probe_last_byte(last_byte_b), .probe_remaining(remaining_b),
    .probe_loaded(loaded_b), .probe_carry(carry_b), .probe_assoc(assoc_b));

  // reset in the first cycle, then free inputs
  logic init = 1'b1;
  always_ff @(posedge clk) init <= 1'b0;
  always_comb if (init) assume (!rst_n);

  // registers that only load together: equal from the first cycle

  always_comb begin
    begin
      // outputs
      assert (more_a == more_b);
      assert (done_a == done_b);
      assert (valid_a == valid_b);
      assert (data_a == data_b);
      assert (keep_a == keep_b);
      assert (last_a == last_b);
      assert (cassoc_a == cassoc_b);
      // lemmas
      assert (state_a == state_b);
      assert (cursor_a == cursor_b);
      assert (cursor_a[1:0] == 2'b00);
      assert (last_byte_a[10:1] == last_byte_b[10:1]);
      assert (remaining_a == remaining_b);
      assert (loaded_a == loaded_b);
      assert (carry_a == carry_b);
      assert (assoc_a == assoc_b);
    end
  end
endmodule
