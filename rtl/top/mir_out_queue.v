// Queue and flow control of one mirror output.
// A granted descriptor arrives from the two half buses, reads its pointer from the
// output's encapsulation table copy and is written as a 112-bit word into the
// register-file queue three cycles after its grant. Words are read ahead into a
// buffer and the output register, so one word a cycle leaves in every cycle in
// which the outstanding count stays below the limit. The credit input counts in
// the cycle it arrives.
module mir_out_queue (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  // Merge
  input  wire [96:0]  west_bus,
  input  wire [96:0]  east_bus,
  input  wire         grant,
  output reg          room,

  // Encapsulation table copy
  input  wire         encap_slot,
  input  wire         encap_write,
  input  wire [7:0]   encap_address,
  output wire         encap_enable,
  output wire         encap_write_enable,
  output wire [7:0]   encap_ram_address,
  input  wire [31:0]  encap_read_data,

  // Queue macros
  output wire         queue_write_enable,
  output wire [5:0]   queue_write_address,
  output wire [111:0] queue_write_data,
  output wire         queue_read_enable,
  output wire [5:0]   queue_read_address,
  input  wire [111:0] queue_read_data,

  // Mirror output and registers
  input  wire [7:0]   limit,
  input  wire         credit,
  input  wire         error_clear,
  output reg          mirror_valid,
  output reg  [111:0] mirror_data,
  output reg  [7:0]   outstanding,
  output reg  [31:0]  sent,
  output reg          credit_error
);

  // Merge of the two halves
  wire [96:0] merged = west_bus | east_bus;
  wire        merged_valid = merged[96];

  // Encapsulation read, or the register access in the slot left free by the
  // allocator two cycles before
  reg slot_bus;
  reg slot;

  always @(posedge clk) begin
    if (!reset_n) begin
      slot_bus <= 1'b0;
      slot <= 1'b0;
    end else begin
      slot_bus <= encap_slot;
      slot <= slot_bus;
    end
  end

  assign encap_enable = merged_valid | slot;
  assign encap_write_enable = slot & encap_write;
  assign encap_ram_address = slot ? encap_address : merged[92:85];

  // Descriptor beside the table read
  reg        desc_valid;
  reg [95:0] desc;
  wire       desc_clk;

  always @(posedge clk) begin
    if (!reset_n)
      desc_valid <= 1'b0;
    else
      desc_valid <= merged_valid;
  end

  mir_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (merged_valid),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always @(posedge desc_clk) begin
    desc <= merged[95:0];
  end

  // Queue write
  wire [15:0] pointer = desc[93] ? encap_read_data[31:16] : encap_read_data[15:0];
  reg  [6:0]  write_pointer;
  reg  [6:0]  read_pointer;

  assign queue_write_enable = desc_valid;
  assign queue_write_address = write_pointer[5:0];
  assign queue_write_data = {pointer, desc};

  // Read-ahead: the output register can hold an unsent word (held), one more word
  // waits in the buffer (buffered) and one comes out of the macro (read_valid).
  // A read is issued only while at most one of them is taken, so the read data
  // always finds a place whatever the credit does in the next cycle.
  reg          held;
  reg          buffered;
  reg          read_valid;
  reg  [111:0] buffer;
  wire         buffer_clk;
  wire         output_clk;

  wire candidate = held | buffered | read_valid;
  wire two_taken = (held & buffered) | (held & read_valid) | (buffered & read_valid);
  wire queue_empty = write_pointer == read_pointer;

  assign queue_read_enable = ~queue_empty & ~two_taken;
  assign queue_read_address = read_pointer[5:0];

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      read_valid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, desc_valid};
      read_pointer <= read_pointer + {6'd0, queue_read_enable};
      read_valid <= queue_read_enable;
    end
  end

  // Room counts words in the queue and granted words still on their way to it.
  // The grant arrives late from the allocator, so it only selects between sums
  // made in advance.
  reg  [6:0] reserved;
  wire [6:0] reserved_up = reserved + 7'd1;
  wire [6:0] reserved_down = reserved - 7'd1;
  wire       below63 = reserved < 7'd63;
  wire       below64 = reserved < 7'd64;

  always @(posedge clk) begin
    if (!reset_n) begin
      reserved <= 7'd0;
      room <= 1'b0;
    end else begin
      case ({grant, queue_read_enable})
        2'b10: begin
          reserved <= reserved_up;
          room <= below63;
        end
        2'b01: begin
          reserved <= reserved_down;
          room <= 1'b1;
        end
        default: begin
          room <= below64;
        end
      endcase
    end
  end

  // Outstanding count against the limit. Both outcomes of the credit are made
  // from registers, because the credit input arrives late in the cycle.
  wire [8:0] base = {1'b0, outstanding} + {8'd0, mirror_valid};
  wire [7:0] base_less_one = base[7:0] - 8'd1;
  wire       below_without_credit = base < {1'b0, limit};
  wire       below_with_credit = base <= {1'b0, limit};
  wire       credit_taken = credit & (outstanding != 8'd0);
  wire       allowed = credit_taken ? below_with_credit : below_without_credit;
  wire       send = candidate & allowed;

  always @(posedge clk) begin
    if (!reset_n) begin
      outstanding <= 8'd0;
      mirror_valid <= 1'b0;
      held <= 1'b0;
      buffered <= 1'b0;
      sent <= 32'd0;
      credit_error <= 1'b0;
    end else begin
      outstanding <= credit_taken ? base_less_one : base[7:0];
      mirror_valid <= send;
      held <= candidate & ~allowed;
      buffered <= two_taken;
      sent <= sent + {31'd0, mirror_valid};
      if (credit & (outstanding == 8'd0))
        credit_error <= 1'b1;
      else if (error_clear)
        credit_error <= 1'b0;
    end
  end

  // Output register and buffer
  mir_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (~held & (buffered | read_valid)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  mir_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (read_valid & (held | buffered)),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always @(posedge output_clk) begin
    mirror_data <= buffered ? buffer : queue_read_data;
  end

  always @(posedge buffer_clk) begin
    buffer <= queue_read_data;
  end

endmodule
