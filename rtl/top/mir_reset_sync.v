// Reset synchronizer with two retiming flops after it
module mir_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire test_mode,
  output wire reset_out_n
);

  reg [1:0] sync;
  reg [1:0] delay;

  // Asynchronous assert from the pin
  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n)
      sync <= 2'b00;
    else
      sync <= {sync[0], 1'b1};
  end

  // Plain flops, so assertion also reaches the logic on a clock edge
  always @(posedge clk) begin
    delay <= {delay[0], sync[1]};
  end

  // The pin drives the logic directly in test mode, so the chains control it
  assign reset_out_n = test_mode ? reset_in_n : delay[1];

endmodule
