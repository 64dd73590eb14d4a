// Scan shift through every chain of the placed partition netlist
`timescale 1ns/1ps
module mir_part_scan_tb;

  localparam CHAINS = 8;

  `include "scan_shift.vh"

  mir_part dut (
    .clk(clk), .rst_n(1'b0), .part_id(2'd0),
    .trig_ig_valid(1'b0), .trig_ig_session(8'd0), .trig_ig_length(14'd0), .trig_ig_handle(20'd0), .trig_ig_timestamp(16'd0),
    .trig_eg_valid(1'b0), .trig_eg_session(8'd0), .trig_eg_length(14'd0), .trig_eg_handle(20'd0), .trig_eg_timestamp(16'd0),
    .desc_ig_valid(), .desc_ig_data(), .desc_ig_ready(1'b0),
    .desc_eg_valid(), .desc_eg_data(), .desc_eg_ready(1'b0),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(13'd0), .cfg_wdata(32'd0), .cfg_ack(), .cfg_rdata(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

endmodule
