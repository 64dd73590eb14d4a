// Register clock side of the register port.
// It owns the four-phase handshake with the master and passes each access to the
// core as a level request, holding address, direction and data still until the
// core's acknowledge is seen. An acknowledge is taken only while the core reports
// itself out of reset, so an access cut off by a core reset stays requested and
// runs again once the reset ends. A register reset raises flush, which the core
// echoes once it sees the request low with no access open. flush falls at the echo,
// and no request is raised until the echo has fallen too, whatever the clock ratio.
module mir_reg_port (
  input  wire        reg_clk,
  input  wire        reset_n,

  // Master
  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [15:0] csr_addr,
  input  wire [31:0] csr_wdata,
  output reg         csr_ack,
  output reg  [31:0] csr_rdata,

  // Core
  output reg         core_request,
  output reg         core_write,
  output reg  [15:0] core_address,
  output reg  [31:0] core_write_data,
  input  wire        core_acknowledge,
  input  wire        core_busy,
  input  wire        core_active,
  input  wire [31:0] core_read_data,
  output reg         flush,
  input  wire        flush_echo
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] WAIT = 2'd1;
  localparam [1:0] DONE = 2'd2;

  wire acknowledge_seen;
  wire busy_seen;
  wire active_seen;

  mir_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (reg_clk),
    .data_in  ({core_active, core_busy, core_acknowledge}),
    .data_out ({active_seen, busy_seen, acknowledge_seen})
  );

  // The echo has its own synchronizer, so that the status bits keep theirs
  wire echo_seen;

  mir_sync #(
    .WIDTH (1)
  ) u_echo_sync (
    .clk      (reg_clk),
    .data_in  (flush_echo),
    .data_out (echo_seen)
  );

  reg [1:0] state;
  reg       request_in;

  wire ready = ~flush & ~echo_seen & active_seen & ~busy_seen & ~acknowledge_seen;
  wire answer = (state == WAIT) & acknowledge_seen & active_seen;

  // Handshake
  always @(posedge reg_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      request_in <= 1'b0;
      flush <= 1'b1;
      core_request <= 1'b0;
      csr_ack <= 1'b0;
    end else begin
      request_in <= csr_req;
      if (echo_seen)
        flush <= 1'b0;
      case (state)
        IDLE: begin
          if (request_in & ready) begin
            state <= WAIT;
            core_request <= 1'b1;
          end
        end
        WAIT: begin
          if (answer) begin
            state <= DONE;
            core_request <= 1'b0;
            csr_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_in) begin
            state <= IDLE;
            csr_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // Input registers, frozen while a request is out
  always @(posedge reg_clk) begin
    if (!core_request) begin
      core_write <= csr_write;
      core_address <= csr_addr;
      core_write_data <= csr_wdata;
    end
  end

  // Read data, qualified by the synchronized acknowledge
  always @(posedge reg_clk) begin
    if (answer)
      csr_rdata <= core_read_data;
  end

endmodule
