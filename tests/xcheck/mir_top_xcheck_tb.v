// Four-state reset check: no control output of mir_top is unknown after reset
`timescale 1ns/1ps
module mir_top_xcheck_tb;

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  // Built with -DNO_RESET the resets never assert, which the check must catch
`ifdef NO_RESET
  reg rst_n = 1'b1;
  reg reg_rst_n = 1'b1;
`else
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
`endif
  reg [471:0] triggers = 472'd0;
  reg csr_req = 1'b0;
  reg csr_write = 1'b0;
  reg [15:0] csr_addr = 16'd0;
  reg [31:0] csr_wdata = 32'd0;
  reg [1:0] credit = 2'b00;
  wire csr_ack;
  wire [31:0] csr_rdata;
  wire mirror0_valid;
  wire mirror1_valid;
  wire [111:0] mirror0_data;
  wire [111:0] mirror1_data;
  wire [36:0] scan_out;
  integer cycle;
  integer errors = 0;
  integer lane;

  always #0.4545 clk = ~clk;
  always #2.5 reg_clk = ~reg_clk;

  mir_top dut (
    .clk(clk), .reg_clk(reg_clk), .rst_n(rst_n), .reg_rst_n(reg_rst_n),
    .trig_ig0_valid(triggers[0]), .trig_ig0_session(triggers[8:1]), .trig_ig0_length(triggers[22:9]),
    .trig_ig0_handle(triggers[42:23]), .trig_ig0_timestamp(triggers[58:43]),
    .trig_eg0_valid(triggers[59]), .trig_eg0_session(triggers[67:60]), .trig_eg0_length(triggers[81:68]),
    .trig_eg0_handle(triggers[101:82]), .trig_eg0_timestamp(triggers[117:102]),
    .trig_ig1_valid(triggers[118]), .trig_ig1_session(triggers[126:119]), .trig_ig1_length(triggers[140:127]),
    .trig_ig1_handle(triggers[160:141]), .trig_ig1_timestamp(triggers[176:161]),
    .trig_eg1_valid(triggers[177]), .trig_eg1_session(triggers[185:178]), .trig_eg1_length(triggers[199:186]),
    .trig_eg1_handle(triggers[219:200]), .trig_eg1_timestamp(triggers[235:220]),
    .trig_ig2_valid(triggers[236]), .trig_ig2_session(triggers[244:237]), .trig_ig2_length(triggers[258:245]),
    .trig_ig2_handle(triggers[278:259]), .trig_ig2_timestamp(triggers[294:279]),
    .trig_eg2_valid(triggers[295]), .trig_eg2_session(triggers[303:296]), .trig_eg2_length(triggers[317:304]),
    .trig_eg2_handle(triggers[337:318]), .trig_eg2_timestamp(triggers[353:338]),
    .trig_ig3_valid(triggers[354]), .trig_ig3_session(triggers[362:355]), .trig_ig3_length(triggers[376:363]),
    .trig_ig3_handle(triggers[396:377]), .trig_ig3_timestamp(triggers[412:397]),
    .trig_eg3_valid(triggers[413]), .trig_eg3_session(triggers[421:414]), .trig_eg3_length(triggers[435:422]),
    .trig_eg3_handle(triggers[455:436]), .trig_eg3_timestamp(triggers[471:456]),
    .mirror0_valid(mirror0_valid), .mirror0_data(mirror0_data), .mirror0_credit(credit[0]),
    .mirror1_valid(mirror1_valid), .mirror1_data(mirror1_data), .mirror1_credit(credit[1]),
    .csr_req(csr_req), .csr_write(csr_write), .csr_addr(csr_addr), .csr_wdata(csr_wdata),
    .csr_ack(csr_ack), .csr_rdata(csr_rdata),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(37'd0), .scan_out(scan_out)
  );

  // Triggers from the first cycle, every stream valid
  always @(negedge clk) begin
    for (lane = 0; lane < 8; lane = lane + 1)
      triggers[lane * 59 +: 59] <= {$random, $random} | 59'd1;
    credit <= $random;
  end

  // Control outputs after reset
  always @(posedge clk) begin
    if (cycle > 20) begin
      if (^{mirror0_valid, mirror1_valid} === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XCHECK unknown mirror valid at cycle %0d: %b %b", cycle, mirror0_valid, mirror1_valid);
      end
      if (^scan_out === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XCHECK unknown scan_out at cycle %0d", cycle);
      end
    end
  end

  always @(posedge reg_clk) begin
    if (cycle > 20 && csr_ack === 1'bx) begin
      errors = errors + 1;
      if (errors < 10)
        $display("XCHECK unknown csr_ack at cycle %0d", cycle);
    end
  end

  initial begin
    cycle = 0;
    #12 rst_n = 1'b1;
    #3 reg_rst_n = 1'b1;
    repeat (60) begin
      @(posedge clk);
      cycle = cycle + 1;
    end

    // A read of the identifier register must come back known
    @(posedge reg_clk);
    csr_addr <= 16'h8000;
    csr_write <= 1'b0;
    csr_req <= 1'b1;
    while (csr_ack !== 1'b1 && cycle < 400) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    if (csr_ack !== 1'b1 || ^csr_rdata === 1'bx) begin
      errors = errors + 1;
      $display("XCHECK register read did not complete cleanly: ack %b data %h", csr_ack, csr_rdata);
    end
    @(posedge reg_clk);
    csr_req <= 1'b0;
    repeat (100) begin
      @(posedge clk);
      cycle = cycle + 1;
    end

    if (errors == 0)
      $display("XCHECK PASS after %0d cycles", cycle);
    else
      $display("XCHECK FAIL with %0d unknown outputs", errors);
    $finish;
  end

endmodule
