/* verilator coverage_off */

package rcp_tb_unit_checks_pkg;
  int verdict_units = 0;
  int sram_wrappers = 0;
endpackage

module rcp_tb_verdict_check (
  input  logic clk,
  input  logic rst_n,
  input  logic load,
  input  logic oldest_crc_done,
  input  logic oldest_checked
);
  initial rcp_tb_unit_checks_pkg::verdict_units++;

  // check_ok is read only in the cycle that brings the oldest packet's result
  assert property (@(posedge clk) disable iff (!rst_n) load && !oldest_crc_done |-> oldest_checked)
    else $error("verdict loaded with the oldest packet's checksum result neither stored nor in check_valid");
endmodule

module rcp_tb_sram_check (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_enable,
  input  logic request
);
  logic enable_before;

  initial rcp_tb_unit_checks_pkg::sram_wrappers++;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_before <= 1'b0;
    end else begin
      enable_before <= bist_enable;
    end
  end

  // first cycle of bist_enable low
  assert property (@(posedge clk) disable iff (!rst_n) enable_before && !bist_enable |-> !request)
    else $error("functional request in the cycle in which bist_enable fell");
endmodule

// The checks are bound into RTL modules, and a netlist build has none of them in its design, so
// it binds none. The report says so, since the run would pass all the same.
module rcp_tb_unit_checks_report (
  input  logic clk
);
  initial begin
    @(posedge clk);
    if (rcp_tb_unit_checks_pkg::verdict_units == 0 && rcp_tb_unit_checks_pkg::sram_wrappers == 0)
      $display("UNIT CHECKS none bound, since this build holds no RTL units: the verdict's checksum read and the SRAM requests at BIST_EN low go unchecked");
    else
      $display("UNIT CHECKS bound to %0d verdict unit and %0d SRAM wrappers",
               rcp_tb_unit_checks_pkg::verdict_units, rcp_tb_unit_checks_pkg::sram_wrappers);
  end
endmodule

bind rcp_front_end_verdict rcp_tb_verdict_check u_bench_check (
  .clk(clk),
  .rst_n(rst_n),
  .load(load),
  .oldest_crc_done(crc_done[oldest_index]),
  .oldest_checked(check_valid && check_packet == oldest)
);

bind rcp_sram_1p_512x64 rcp_tb_sram_check u_bench_check (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .request(en)
);

bind rcp_sram_2p_512x32 rcp_tb_sram_check u_bench_check (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .request(wr_en || rd_en)
);

bind rcp_sram_2p_512x16 rcp_tb_sram_check u_bench_check (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .request(wr_en || rd_en)
);

bind rcp_sram_2p_256x32 rcp_tb_sram_check u_bench_check (
  .clk(clk),
  .rst_n(rst_n),
  .bist_enable(bist_enable),
  .request(wr_en || rd_en)
);

bind rcp_tb rcp_tb_unit_checks_report u_unit_checks_report (
  .clk(clk)
);

/* verilator coverage_on */
