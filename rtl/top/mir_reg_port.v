// Register clock side of the register port.
// It owns the four-phase handshake with the master and passes each access to the
// core as a level request, holding address, direction and data still until the
// core's acknowledge is seen. An acknowledge is taken only while the core reports
// itself out of reset, so an access cut off by a core reset stays requested and
// runs again once the reset ends. flush and its echo make a two-phase handshake that
// runs on through register resets: the port toggles flush, and the core copies it to
// the echo only when it sees no request and has no access open. After a register
// reset no request is raised, and the input registers hold the last command, until a
// toggle made after the reset has come back, whatever the clock ratio. An answer
// is passed to the master only while csr_req is high both at the edge that
// takes it and at the edge before, so that an access that the master withdrew
// when it was reset gets no csr_ack: the port still runs for two edges after
// the register reset falls at the pin, and the master may raise its next access
// at the first of them.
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
  reg       drain;
  reg       drain_sent;

  wire echo_back = echo_seen == flush;
  wire ready = ~drain & active_seen & ~busy_seen & ~acknowledge_seen;
  wire answer = (state == WAIT) & acknowledge_seen & active_seen;
  wire requested = csr_req & request_in;

  // Handshake
  always @(posedge reg_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      request_in <= 1'b0;
      core_request <= 1'b0;
      csr_ack <= 1'b0;
      drain <= 1'b1;
      drain_sent <= 1'b0;
    end else begin
      request_in <= csr_req;

      // Drain
      // A toggle still on its way at the reset was sent before it, so the
      // drain ends only on the return of one sent afterwards. A core reset
      // clears the echo, so a drain under way starts again after it.
      if (!active_seen) begin
        drain_sent <= 1'b0;
      end else if (echo_back) begin
        if (drain_sent) begin
          drain <= 1'b0;
          drain_sent <= 1'b0;
        end else if (drain) begin
          drain_sent <= 1'b1;
        end
      end
      case (state)
        IDLE: begin
          if (request_in & ready) begin
            state <= WAIT;
            core_request <= 1'b1;
          end
        end
        // The core's answer ends the access. It is discarded when the master
        // has withdrawn the request.
        WAIT: begin
          if (answer) begin
            core_request <= 1'b0;
            if (requested) begin
              state <= DONE;
              csr_ack <= 1'b1;
            end else begin
              state <= IDLE;
            end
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

  // Flush toggle
  // It is not reset by the register reset, which would break the handshake,
  // but held low while the core is in reset, as the echo is.
  always @(posedge reg_clk) begin
    if (!active_seen)
      flush <= 1'b0;
    else if (reset_n & echo_back & drain & ~drain_sent)
      flush <= ~flush;
  end

  // Input registers
  // They are also frozen from a register reset until the drain ends, because
  // the core can still start a request that the reset cut off.
  always @(posedge reg_clk) begin
    if (!core_request & !drain) begin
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
