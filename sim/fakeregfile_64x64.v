// Behavioural model of the fakeregfile_64x64 macro, with its Liberty pin names
module fakeregfile_64x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [5:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [5:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  reg [63:0] mem [0:63];

  // Read check
  // The output queues read each word once, so an entry read again with no
  // write since its last read marks a wasted read. Each port keeps its own
  // record, so a write and a read on the same edge give the same result in
  // either order. Scan shift runs turn the check off with +no_read_check.
  reg [31:0] writes [0:63];
  reg [31:0] writes_at_read [0:63];
  reg [63:0] read_before;
  reg        read_check;
  integer    entry;

  initial begin
    for (entry = 0; entry < 64; entry = entry + 1) begin
      writes[entry] = 32'd0;
      writes_at_read[entry] = 32'd0;
    end
    read_before = 64'd0;
    read_check = !$test$plusargs("no_read_check");
  end

  // Bits with their mask bit high are written
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      writes[waddr_in] <= writes[waddr_in] + 32'd1;
    end
  end

  // A read of the word being written on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
      if (read_check && read_before[raddr_in] === 1'b1 && writes_at_read[raddr_in] === writes[raddr_in])
        $error("entry %0d read again with no write since its last read", raddr_in);
      read_before[raddr_in] <= 1'b1;
      writes_at_read[raddr_in] <= writes[raddr_in];
    end
  end

endmodule
