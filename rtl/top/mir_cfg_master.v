// Core side of the register port and the top's own registers.
// An access is taken when the synchronized request rises: its address, direction
// and data, held still by the register clock side, are captured, then the access
// runs on a partition's configuration bus, on a top register or on both copies of
// the encapsulation table. The acknowledge stays high until the request falls, and
// busy covers the whole exchange so that the other side can tell when it is over.
// The flush echo tells the register clock side, after its reset, that no older
// access is open or still on its way through the request synchronizer.
module mir_cfg_master (
  input  wire        clk,
  input  wire        reset_n,

  // From the register clock side
  input  wire        request,
  input  wire        request_write,
  input  wire [15:0] request_address,
  input  wire [31:0] request_write_data,
  output reg         acknowledge,
  output reg         busy,
  output reg         active,
  output reg  [31:0] read_data,
  input  wire        flush,
  output reg         flush_echo,

  // Partition configuration buses
  output reg  [3:0]  cfg_req,
  output wire        cfg_write,
  output wire [12:0] cfg_addr,
  output wire [31:0] cfg_wdata,
  input  wire [3:0]  cfg_ack,
  input  wire [127:0] cfg_rdata,

  // Encapsulation table
  output reg         encap_slot,
  output wire        encap_write,
  output wire [7:0]  encap_address,
  output wire [31:0] encap_write_data,
  input  wire [31:0] encap_read_data,

  // Output registers
  output reg  [7:0]  limit0,
  output reg  [7:0]  limit1,
  output reg  [1:0]  error_clear,
  input  wire [1:0]  credit_error,
  input  wire [7:0]  outstanding0,
  input  wire [7:0]  outstanding1,
  input  wire [31:0] sent0,
  input  wire [31:0] sent1
);

  // Block code and revision
  localparam [31:0] BLOCK_ID = 32'h4D495202;

  localparam [2:0] IDLE         = 3'd0;
  localparam [2:0] DECODE       = 3'd1;
  localparam [2:0] PART_WAIT    = 3'd2;
  localparam [2:0] ENCAP_HOLD   = 3'd3;
  localparam [2:0] ENCAP_BUS    = 3'd4;
  localparam [2:0] ENCAP_ACCESS = 3'd5;
  localparam [2:0] ENCAP_READ   = 3'd6;
  localparam [2:0] DONE         = 3'd7;

  wire request_seen;

  mir_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  wire flush_seen;

  mir_sync #(
    .WIDTH (1)
  ) u_flush_sync (
    .clk      (clk),
    .data_in  (flush),
    .data_out (flush_seen)
  );

  reg  [2:0]  state;
  reg         access_write;
  reg  [15:0] access_address;
  reg  [31:0] access_data;
  wire        start = (state == IDLE) & request_seen;

  // Access capture, qualified by the synchronized request
  always @(posedge clk) begin
    if (start) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_write_data;
    end
  end

  assign cfg_write = access_write;
  assign cfg_addr = access_address[12:0];
  assign cfg_wdata = access_data;
  assign encap_write = access_write;
  assign encap_address = access_address[7:0];
  assign encap_write_data = access_data;

  // Target decode
  wire       partition_target = ~access_address[15];
  wire       top_target = access_address[15:13] == 3'd4;
  wire       encap_target = top_target & (access_address[12:8] == 5'h01);
  wire [3:0] partition_select = 4'd1 << access_address[14:13];

  // Top register read
  reg [31:0] top_read_data;

  always @(*) begin
    top_read_data = 32'd0;
    if (top_target & (access_address[12:3] == 10'd0)) begin
      case (access_address[2:0])
        3'd0: top_read_data = BLOCK_ID;
        3'd1: top_read_data = {30'd0, credit_error};
        3'd2: top_read_data = {24'd0, limit0};
        3'd3: top_read_data = {24'd0, limit1};
        3'd4: top_read_data = {24'd0, outstanding0};
        3'd5: top_read_data = {24'd0, outstanding1};
        3'd6: top_read_data = sent0;
        default: top_read_data = sent1;
      endcase
    end
  end

  wire top_write = (state == DECODE) & top_target & access_write & (access_address[12:3] == 10'd0);

  // Partition answers, registered at the boundary
  reg        part_ack;
  reg [31:0] part_read_data;

  always @(posedge clk) begin
    part_read_data <= cfg_rdata[31:0] | cfg_rdata[63:32] | cfg_rdata[95:64] | cfg_rdata[127:96];
  end

  // Reset status for the register clock side, kept apart from the partition
  // reset registers that synthesis would otherwise merge it with
  (* keep *)
  always @(posedge clk) begin
    active <= reset_n;
  end

  // Flush echo
  // A toggle of flush after a register reset comes after the request has fallen,
  // so by the time it is seen here the request synchronizer holds a low, and a
  // request seen low in IDLE means that nothing is open or still to arrive.
  always @(posedge clk) begin
    if (!reset_n)
      flush_echo <= 1'b0;
    else if ((state == IDLE) & ~request_seen)
      flush_echo <= flush_seen;
  end

  // Access sequence
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      busy <= 1'b0;
      cfg_req <= 4'd0;
      part_ack <= 1'b0;
      encap_slot <= 1'b0;
      error_clear <= 2'd0;
      limit0 <= 8'd32;
      limit1 <= 8'd32;
    end else begin
      cfg_req <= 4'd0;
      part_ack <= |cfg_ack;
      encap_slot <= 1'b0;
      error_clear <= 2'd0;
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
            busy <= 1'b1;
          end
        end
        DECODE: begin
          if (partition_target) begin
            cfg_req <= partition_select;
            state <= PART_WAIT;
          end else if (encap_target) begin
            encap_slot <= 1'b1;
            state <= ENCAP_HOLD;
          end else begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
          if (top_write) begin
            case (access_address[2:0])
              3'd1: error_clear <= access_data[1:0];
              3'd2: limit0 <= access_data[7:0];
              3'd3: limit1 <= access_data[7:0];
              default: ;
            endcase
          end
        end
        PART_WAIT: begin
          if (part_ack) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        ENCAP_HOLD: begin
          state <= ENCAP_BUS;
        end
        ENCAP_BUS: begin
          state <= ENCAP_ACCESS;
        end
        ENCAP_ACCESS: begin
          state <= ENCAP_READ;
        end
        ENCAP_READ: begin
          state <= DONE;
          acknowledge <= 1'b1;
        end
        DONE: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

  // Read data is kept through a core reset, because an acknowledge given just
  // before the reset can still be in the other side's synchronizer.
  always @(posedge clk) begin
    if (state == DECODE && !partition_target && !encap_target)
      read_data <= top_read_data;
    else if (state == PART_WAIT && part_ack)
      read_data <= part_read_data;
    else if (state == ENCAP_READ)
      read_data <= encap_read_data;
  end

endmodule
