// Two-entry skid buffer above one partition stream, with its taps on the merge buses.
// The ready to the partition is registered, so the buffer keeps room for the
// descriptor that may still arrive in the cycle after ready falls. A grant from
// the allocator pops the head at once, and the popped entry is driven onto that
// output's AND-OR bus in the next cycle from a registered copy of the grant, which
// keeps the allocator out of the bus timing.
module mir_skid (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        desc_valid,
  input  wire [95:0] desc_data,
  output reg         desc_ready,

  output reg         request,
  input  wire        grant0,
  input  wire        grant1,

  input  wire [96:0] bus0_in,
  input  wire [96:0] bus1_in,
  output wire [96:0] bus0_out,
  output wire [96:0] bus1_out
);

  reg  [1:0]  count;
  reg         drive0;
  reg         drive1;
  reg         write_pointer;
  reg         read_pointer;
  reg  [95:0] entry0;
  reg  [95:0] entry1;
  wire        entry0_clk;
  wire        entry1_clk;

  wire push = desc_valid & desc_ready;
  wire pop = grant0 | grant1;
  wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

  // Occupancy
  always @(posedge clk) begin
    if (!reset_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      desc_ready <= 1'b0;
      request <= 1'b0;
      drive0 <= 1'b0;
      drive1 <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      desc_ready <= count_next != 2'd2;
      request <= count_next != 2'd0;
      drive0 <= grant0;
      drive1 <= grant1;
    end
  end

  // Entries
  mir_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (push & ~write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  mir_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (push & write_pointer),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  always @(posedge entry0_clk) begin
    entry0 <= desc_data;
  end

  always @(posedge entry1_clk) begin
    entry1 <= desc_data;
  end

  // Bus taps. The popped entry is the one behind the read pointer, and it cannot
  // be overwritten before the end of this cycle: a push in the grant cycle went to
  // the other entry, because a full buffer takes no push.
  wire [96:0] popped = {1'b1, read_pointer ? entry0 : entry1};

  assign bus0_out = bus0_in | (popped & {97{drive0}});
  assign bus1_out = bus1_in | (popped & {97{drive1}});

endmodule
