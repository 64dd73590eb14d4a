// Scan shift through every chain of the placed partition netlist
`timescale 1ns/1ps
module mir_part_scan_tb;

  localparam CHAINS = 8;
  localparam CYCLES = 1600;

  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  reg [CHAINS-1:0] shifted_in [0:CYCLES-1];
  reg [CHAINS-1:0] shifted_out [0:CYCLES-1];
  integer length [0:CHAINS-1];
  integer chain;
  integer given;
  integer cycle;
  integer errors = 0;
  integer mismatches;
  integer inverted;
  reg [31:0] pattern = 32'h1ACE5EED;

  always #5 clk = ~clk;

  mir_part dut (
    .clk(clk), .rst_n(1'b0), .part_id(2'd0),
    .trig_ig_valid(1'b0), .trig_ig_session(8'd0), .trig_ig_length(14'd0), .trig_ig_handle(20'd0), .trig_ig_timestamp(16'd0),
    .trig_eg_valid(1'b0), .trig_eg_session(8'd0), .trig_eg_length(14'd0), .trig_eg_handle(20'd0), .trig_eg_timestamp(16'd0),
    .desc_ig_valid(), .desc_ig_data(), .desc_ig_ready(1'b0),
    .desc_eg_valid(), .desc_eg_data(), .desc_eg_ready(1'b0),
    .cfg_req(1'b0), .cfg_write(1'b0), .cfg_addr(13'd0), .cfg_wdata(32'd0), .cfg_ack(), .cfg_rdata(),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  initial begin
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      if ($value$plusargs($sformatf("length%0d=%%d", chain), given))
        length[chain] = given;
      else begin
        $display("SCAN no length given for chain %0d", chain);
        $finish;
      end

    // Pseudo-random bits in, one per chain per cycle
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      scan_in = pattern[CHAINS-1:0] ^ pattern[31:24];
      shifted_in[cycle] = scan_in;
      @(posedge clk);
      #1 shifted_out[cycle] = scan_out;
    end

    // A bit taken at edge t leaves a chain of n flops after edge t + n - 1
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      mismatches = 0;
      inverted = shifted_out[length[chain] + 10][chain] ^ shifted_in[11][chain];
      for (cycle = length[chain] + 10; cycle < CYCLES; cycle = cycle + 1)
        if (shifted_out[cycle][chain] !== (shifted_in[cycle - length[chain] + 1][chain] ^ inverted))
          mismatches = mismatches + 1;
      $display("SCAN chain %0d length %0d inverted %0d mismatches %0d", chain, length[chain], inverted, mismatches);
      if (mismatches != 0)
        errors = errors + 1;
    end

    if (errors == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL in %0d chains", errors);
    $finish;
  end

endmodule
