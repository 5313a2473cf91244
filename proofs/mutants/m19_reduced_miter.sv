module faulty_array #(
  parameter int WORDS = 8
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       access,
  input  logic       write,
  input  logic       value,
  input  logic [2:0] address,
  input  logic       stuck,
  input  logic [2:0] stuck_address,
  input  logic       stuck_bit,
  input  logic       stuck_value,
  input  logic       coupled,
  input  logic [2:0] aggressor,
  input  logic [2:0] victim,
  input  logic       coupled_bit,
  output logic       fail
);
  // two bits a word, every bit written alike, as the data background does
  logic [1:0] memory [8];
  logic in_range;
  logic [1:0] word;
  logic [1:0] written;
  logic couple;
  logic mismatch;

  // a sweep over more addresses than words skips the upper ones, as the 256-word wrappers do
  assign in_range = 32'(address) < WORDS;

  always_comb begin
    word = memory[address];
    if (stuck && address == stuck_address) begin
      word[stuck_bit] = stuck_value;
    end
  end

  assign written = {2{value}};
  assign couple = coupled && address == aggressor && !word[coupled_bit] && written[coupled_bit];

  // start contents are free
  always_ff @(posedge clk) begin
    if (access && write && in_range) begin
      memory[address] <= written;
      if (couple) begin
        memory[victim][coupled_bit] <= 1'b1;
      end
    end
  end

  // The word is compared in the cycle of its read. The wrapper compares the same word two cycles
  // later, and both orders see the same delay.
  assign mismatch = value ? ~&word : |word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (access && !write && in_range && mismatch) begin
      fail <= 1'b1;
    end
  end
endmodule

module reduced_miter #(
  parameter int WORDS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start
);
  logic access, write, value, pass_end;
  logic [2:0] address;
  logic mirror_access, mirror_write, mirror_value, mirror_pass_end;
  logic [2:0] mirror_address;
  logic fail, mirror_fail;

  // one fault site of each kind, free but fixed for the whole run
  logic stuck, stuck_bit, stuck_value, coupled, coupled_bit;
  logic [2:0] stuck_address, aggressor, victim;

  always_ff @(posedge clk) begin
    {stuck, stuck_bit, stuck_value, coupled, coupled_bit} <= {stuck, stuck_bit, stuck_value, coupled, coupled_bit};
    {stuck_address, aggressor, victim} <= {stuck_address, aggressor, victim};
  end

  march_reduced #(.MIRROR(1'b0)) u_march (.clk, .rst_n, .start, .access, .write, .value, .address, .pass_end);
  march_reduced #(.MIRROR(1'b1)) u_mirror (.clk, .rst_n, .start, .access(mirror_access), .write(mirror_write),
    .value(mirror_value), .address(mirror_address), .pass_end(mirror_pass_end));

  faulty_array #(.WORDS(WORDS)) u_array (.clk, .rst_n, .access, .write, .value, .address, .stuck, .stuck_address,
    .stuck_bit, .stuck_value, .coupled, .aggressor, .victim, .coupled_bit, .fail);
  faulty_array #(.WORDS(WORDS)) u_mirror_array (.clk, .rst_n, .access(mirror_access), .write(mirror_write),
    .value(mirror_value), .address(mirror_address), .stuck, .stuck_address, .stuck_bit, .stuck_value, .coupled,
    .aggressor, .victim, .coupled_bit, .fail(mirror_fail));

  // set by the end of the first pass
  logic passed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      passed <= 1'b0;
    end else if (pass_end) begin
      passed <= 1'b1;
    end
  end

  // reset in the first cycle
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (!rst_n);

    // faults lie within the words, and a pass starts only when the last one has ended
    assume (32'(stuck_address) < WORDS && 32'(aggressor) < WORDS && 32'(victim) < WORDS);
    assume (!start || !access || pass_end);

    if (started && rst_n) begin
      // same operations in the same cycles, on the words numbered from the other end
      assert (mirror_access == access && mirror_write == write && mirror_value == value);
      assert (mirror_pass_end == pass_end);
      assert (!access || mirror_address == ~address);

      // once a pass has ended, both flags are final and equal
      assert (access || mirror_fail == fail);
      assert (access || !passed || fail == (stuck || (coupled && aggressor != victim)));
    end
  end
endmodule

// every word in range, and the 256-word wrappers' case of a sweep twice their size
module miter (
  input  logic clk,
  input  logic rst_n,
  input  logic start_full,
  input  logic start_half
);
  reduced_miter #(.WORDS(8)) u_full (.clk, .rst_n, .start(start_full));
  reduced_miter #(.WORDS(4)) u_half (.clk, .rst_n, .start(start_half));
endmodule
