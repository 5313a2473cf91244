module march_mirror (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  output logic       access,
  output logic       write,
  output logic       value,
  output logic [8:0] address,
  output logic       pass_end
);
  logic [8:0] march_address;

  rcp_mbist_march u_march (.clk, .rst_n, .start, .access, .write, .value, .address(march_address), .pass_end);

  // every word numbered from the other end
  assign address = ~march_address;
endmodule
