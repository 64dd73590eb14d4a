// Merge allocator at the centre of the strip.
// Each cycle it grants the first requesting stream in round-robin order from the
// pointer to output 0 and the second to output 1 when both have room, or the first
// to whichever output has room. The pointer then moves to the stream after the last
// grant. An encapsulation table access holds off every grant for one cycle, which
// frees the table port for it two cycles later.
module mir_merge_alloc (
  input  wire       clk,
  input  wire       reset_n,

  input  wire [7:0] request,
  input  wire       room0,
  input  wire       room1,
  input  wire       hold,

  output wire [7:0] grant0,
  output wire [7:0] grant1
);

  // Round-robin pointer, one-hot on the stream searched first
  reg [7:0] pointer;

  // For each stream, the streams that come before it from the pointer (bit
  // 8 * stream + other). These masks depend on the pointer alone, so they settle
  // while the requests are still on their way from the skid buffers.
  reg [63:0] ahead;
  reg [7:0] none_ahead;
  reg [7:0] one_ahead;
  reg       seen;
  reg       several;

  always @(*) begin : find_ahead
    integer stream;
    integer other;
    integer step;
    for (stream = 0; stream < 8; stream = stream + 1) begin
      for (other = 0; other < 8; other = other + 1) begin
        ahead[8 * stream + other] = 1'b0;
        for (step = 1; step < 8; step = step + 1)
          if (step <= (other - stream + 8) % 8)
            ahead[8 * stream + other] = ahead[8 * stream + other] | pointer[(stream + step) % 8];
      end
    end
  end

  always @(*) begin : count_ahead
    integer stream;
    integer other;
    for (stream = 0; stream < 8; stream = stream + 1) begin
      seen = 1'b0;
      several = 1'b0;
      for (other = 0; other < 8; other = other + 1) begin
        several = several | (seen & request[other] & ahead[8 * stream + other]);
        seen = seen | (request[other] & ahead[8 * stream + other]);
      end
      none_ahead[stream] = ~seen;
      one_ahead[stream] = seen & ~several;
    end
  end

  // Output assignment
  wire use0 = room0 & ~hold;
  wire use1 = room1 & ~hold;

  assign grant0 = use0 ? (request & none_ahead) : 8'd0;
  assign grant1 = use1 ? (request & (use0 ? one_ahead : none_ahead)) : 8'd0;

  // Pointer moves to the stream after the last grant
  wire [7:0] last = |grant1 ? grant1 : grant0;

  always @(posedge clk) begin
    if (!reset_n)
      pointer <= 8'd1;
    else if (|last)
      pointer <= {last[6:0], last[7]};
  end

endmodule
