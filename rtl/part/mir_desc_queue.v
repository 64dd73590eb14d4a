// Descriptor queue of one stream, ahead of the partition's output register.
// A descriptor that finds the queue empty and the output register free goes
// straight into the output register, otherwise it is written into the queue,
// or dropped and counted when the queue is full. The sequence number and the
// drop field are filled in here, as the descriptor is written.
module mir_desc_queue #(
  parameter DEPTH = 8
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        push,
  input  wire [74:0] push_fields,
  output wire        written,
  output wire        dropped,

  output reg         out_valid,
  output reg  [95:0] out_data,
  input  wire        out_ready
);

  localparam PW = (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : 2;
  localparam integer LAST = DEPTH - 1;
  localparam [3:0] FULL = DEPTH;

  reg  [PW-1:0] write_pointer;
  reg  [PW-1:0] read_pointer;
  reg  [3:0]    count;
  reg  [15:0]   sequence_number;
  reg  [4:0]    drops;
  wire [DEPTH*96-1:0] entries;

  // Stream numbering
  wire        full = count == FULL;
  wire        accept = push && !full;
  wire [95:0] descriptor = {push_fields, sequence_number, drops};

  assign written = accept;
  assign dropped = push && full;

  always @(posedge clk) begin
    if (!reset_n) begin
      sequence_number <= 16'd0;
      drops <= 5'd0;
    end else if (accept) begin
      sequence_number <= sequence_number + 16'd1;
      drops <= 5'd0;
    end else if (push && drops != 5'd31) begin
      drops <= drops + 5'd1;
    end
  end

  // Occupancy
  wire empty = count == 4'd0;
  wire take = out_valid && out_ready;
  wire out_free = !out_valid || take;
  wire pop = out_free && !empty;
  wire bypass = out_free && empty && accept;
  wire enqueue = accept && !bypass;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= {PW{1'b0}};
      read_pointer <= {PW{1'b0}};
      count <= 4'd0;
      out_valid <= 1'b0;
    end else begin
      if (enqueue)
        write_pointer <= (write_pointer == LAST[PW-1:0]) ? {PW{1'b0}} : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == LAST[PW-1:0]) ? {PW{1'b0}} : read_pointer + 1'b1;
      count <= count + {3'd0, enqueue} - {3'd0, pop};
      out_valid <= pop || bypass || (out_valid && !take);
    end
  end

  // Entries, each behind its own clock gate
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
      wire       entry_clk;
      reg [95:0] data;

      mir_clock_gate u_gate (
        .clk         (clk),
        .enable      (enqueue && write_pointer == i),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= descriptor;
      end

      assign entries[i * 96 +: 96] = data;
    end
  endgenerate

  // Output register
  wire output_clk;
  wire [95:0] head = entries[read_pointer * 96 +: 96];

  mir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop || bypass),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk) begin
    out_data <= pop ? head : descriptor;
  end

endmodule
