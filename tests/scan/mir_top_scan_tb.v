// Scan shift through the top's own chains and, over its wiring, the partitions' chains
`timescale 1ns/1ps
module mir_top_scan_tb;

  localparam CHAINS = 37;

  `include "scan_shift.vh"

  reg reg_clk = 1'b0;

  always #5 reg_clk = ~reg_clk;

  // Functional pins left open
  mir_top dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(1'b1), .reg_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
