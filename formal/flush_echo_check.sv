module flush_echo_check (
  input wire         formal_clock,

  // Clock edges and resets
  input wire         clk_step,
  input wire         reg_clk_step,
  input wire         rst_n,
  input wire         reg_rst_n,

  // Synchronizer first stages that resolve late
  input wire [1:0]   core_late_next,
  input wire [3:0]   port_late_next,

  // Master
  input wire         req_next,
  input wire         write_next,
  input wire [15:0]  addr_next,
  input wire [31:0]  wdata_next,

  // Partitions, encapsulation table and counters
  input wire [3:0]   cfg_ack,
  input wire [127:0] cfg_rdata,
  input wire [31:0]  encap_read_data,
  input wire [1:0]   credit_error,
  input wire [7:0]   outstanding0,
  input wire [7:0]   outstanding1,
  input wire [31:0]  sent0,
  input wire [31:0]  sent1
);

  // Clocks
  // Each clock toggles on a formal clock edge chosen by the solver, so every
  // ratio and phase of the two clocks is covered, coincident edges included.
  reg clk = 1'b0;
  reg reg_clk = 1'b0;

  always @(posedge formal_clock) begin
    if (clk_step)
      clk <= ~clk;
    if (reg_clk_step)
      reg_clk <= ~reg_clk;
  end

  wire clk_rise = ~clk & clk_step;
  wire reg_clk_rise = ~reg_clk & reg_clk_step;

  // Resets
  // The pins change at any time and pass through the reset synchronizers as
  // in the top. Both pins are held low through power-on, below, so that
  // every synchronizer holds a known value.
  wire      core_reset_n;
  wire      register_reset_n;
  mir_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (1'b0),
    .reset_out_n (core_reset_n)
  );

  mir_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (1'b0),
    .reset_out_n (register_reset_n)
  );

  // Power-on
  // Both resets are held at the logic for POWER_ON_ROUNDS rounds, and a round
  // ends once each clock has risen, as it does with two free-running clocks.
`ifndef POWER_ON_ROUNDS
`define POWER_ON_ROUNDS 8
`endif
  wire      both_reset = ~core_reset_n & ~register_reset_n;
  reg [4:0] power_on_rounds = 5'd0;
  reg       round_clk = 1'b0;
  reg       round_reg_clk = 1'b0;

  always @(posedge formal_clock) begin
    if (both_reset && power_on_rounds != `POWER_ON_ROUNDS) begin
      if ((round_clk | clk_rise) & (round_reg_clk | reg_clk_rise)) begin
        power_on_rounds <= power_on_rounds + 5'd1;
        round_clk <= 1'b0;
        round_reg_clk <= 1'b0;
      end else begin
        round_clk <= round_clk | clk_rise;
        round_reg_clk <= round_reg_clk | reg_clk_rise;
      end
    end
  end

  wire powered = power_on_rounds == `POWER_ON_ROUNDS;

  always @* begin
    if (!powered)
      assume (!rst_n && !reg_rst_n);
  end

  // With REGISTER_RESETS the core reset pin stays high after power-on
`ifdef REGISTER_RESETS
  always @* begin
    if (powered)
      assume (rst_n);
  end
`endif

  // Master, four-phase while the register reset is released
  reg        csr_req = 1'b0;
  reg        csr_write;
  reg [15:0] csr_addr;
  reg [31:0] csr_wdata;
  wire       csr_ack;
  wire [31:0] csr_rdata;

  always @(posedge reg_clk) begin
    csr_req <= req_next;
    csr_write <= write_next;
    csr_addr <= addr_next;
    csr_wdata <= wdata_next;
  end

  always @* begin
    if (register_reset_n) begin
      if (csr_req && !csr_ack)
        assume (req_next);
      if (!csr_req && csr_ack)
        assume (!req_next);
      if (csr_req && req_next)
        assume (write_next == csr_write && addr_next == csr_addr && wdata_next == csr_wdata);
    end
  end

  // Register port
  wire        core_request;
  wire        core_write;
  wire [15:0] core_address;
  wire [31:0] core_write_data;
  wire        core_acknowledge;
  wire        core_busy;
  wire        core_active;
  wire [31:0] core_read_data;
  wire        core_flush;
  wire        core_flush_echo;

  // Late resolution
  // A synchronizer's first stage can take an input change one edge late, as
  // a metastable flop that resolves to the old value does, never twice in a
  // row. Each bit is chosen apart from the others, so two bits that change on
  // the same edge can be seen on different edges.
  wire [1:0] core_live = {core_flush, core_request};
  reg  [1:0] core_held;
  reg  [1:0] core_late = 2'b11;
  wire [1:0] core_take_late = core_late_next & ~core_late;
  wire [1:0] core_seen = (core_take_late & core_held) | (~core_take_late & core_live);

  always @(posedge clk) begin
    core_held <= core_live;
    core_late <= core_take_late;
  end

  wire [3:0] port_live = {core_flush_echo, core_active, core_busy, core_acknowledge};
  reg  [3:0] port_held;
  reg  [3:0] port_late = 4'b1111;
  wire [3:0] port_take_late = port_late_next & ~port_late;
  wire [3:0] port_seen = (port_take_late & port_held) | (~port_take_late & port_live);

  always @(posedge reg_clk) begin
    port_held <= port_live;
    port_late <= port_take_late;
  end

  mir_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reset_n          (register_reset_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .core_request     (core_request),
    .core_write       (core_write),
    .core_address     (core_address),
    .core_write_data  (core_write_data),
    .core_acknowledge (port_seen[0]),
    .core_busy        (port_seen[1]),
    .core_active      (port_seen[2]),
    .core_read_data   (core_read_data),
    .flush            (core_flush),
    .flush_echo       (port_seen[3])
  );

  // Configuration master
  wire [3:0]  cfg_req;
  wire        cfg_write;
  wire [12:0] cfg_addr;
  wire [31:0] cfg_wdata;
  wire        encap_slot;
  wire        encap_write;
  wire [7:0]  encap_address;
  wire [31:0] encap_write_data;
  wire [7:0]  limit0;
  wire [7:0]  limit1;
  wire [1:0]  error_clear;

  mir_cfg_master u_cfg (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .request            (core_seen[0]),
    .request_write      (core_write),
    .request_address    (core_address),
    .request_write_data (core_write_data),
    .acknowledge        (core_acknowledge),
    .busy               (core_busy),
    .active             (core_active),
    .read_data          (core_read_data),
    .flush              (core_seen[1]),
    .flush_echo         (core_flush_echo),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .encap_slot         (encap_slot),
    .encap_write        (encap_write),
    .encap_address      (encap_address),
    .encap_write_data   (encap_write_data),
    .encap_read_data    (encap_read_data),
    .limit0             (limit0),
    .limit1             (limit1),
    .error_clear        (error_clear),
    .credit_error       (credit_error),
    .outstanding0       (outstanding0),
    .outstanding1       (outstanding1),
    .sent0              (sent0),
    .sent1              (sent1)
  );

  // Events at the next formal clock edge, from the values that the flops sample
  wire port_waiting = u_reg_port.state == 2'd1;
  wire port_raise = reg_clk_rise & register_reset_n & (u_reg_port.state == 2'd0) & u_reg_port.request_in & u_reg_port.ready;
  wire port_answer = reg_clk_rise & register_reset_n & u_reg_port.answer;
  wire core_start = clk_rise & core_reset_n & u_cfg.start;
  wire data_write = clk_rise & (((u_cfg.state == 3'd1) & ~u_cfg.partition_target & ~u_cfg.encap_target)
                                | ((u_cfg.state == 3'd2) & u_cfg.part_ack)
                                | (u_cfg.state == 3'd6));

  // Ownership
  // An access belongs to the port's open request when the core starts it
  // while the port waits, with address, direction and data held still. The
  // read data belongs to it when that access wrote it. A new request takes
  // ownership away from everything that the core holds.
  reg access_owned = 1'b0;
  reg data_owned = 1'b0;

  always @(posedge formal_clock) begin
    if (core_start)
      access_owned <= port_waiting;
    if (data_write)
      data_owned <= access_owned;
    if (port_raise) begin
      access_owned <= 1'b0;
      data_owned <= 1'b0;
    end
  end

  // Clock ratio
  // With CLK_RATIO set, every reg_clk cycle after power-on holds at least
  // that many rising edges of clk.
`ifdef CLK_RATIO
  reg [2:0] clk_rises = 3'd0;

  always @(posedge formal_clock) begin
    if (reg_clk_rise)
      clk_rises <= 3'd0;
    else if (clk_rise && clk_rises != 3'd7)
      clk_rises <= clk_rises + 3'd1;
  end

  always @* begin
    if (powered && reg_clk_rise)
      assume (clk_rises >= `CLK_RATIO);
  end
`endif

  // First answer after a register reset
  // Power-on counts as a register reset. With EVERY_ANSWER the register
  // reset pin stays high after power-on and every answer is checked, so
  // that core resets alone are tried against the handshake.
  reg first_answer = 1'b0;

  always @(posedge formal_clock) begin
    if (reg_clk_rise & ~register_reset_n)
      first_answer <= 1'b1;
    else if (port_answer)
      first_answer <= 1'b0;
  end

`ifdef EVERY_ANSWER
  wire checked = powered;

  always @* begin
    if (powered)
      assume (reg_rst_n);
  end
`else
  wire checked = powered & first_answer;
`endif

`ifndef REPLAY
  // The answer carries the read data of the port's own access
  always @* begin
    if (checked && port_answer)
      assert (data_owned);
  end
`else
  // Replay variant
  // The synchronizers resolve every change on time, no two clock edges
  // coincide, the core reset stays released after power-on, the register
  // reset pin falls twice after it and the master reads ID or LIMIT0, so
  // that the trace can be run in a zero-delay testbench. The check is on the
  // value that software sees: a read is answered from the address it read.
  reg       reg_rst_n_last = 1'b0;
  reg [1:0] register_resets = 2'd0;

  always @(posedge formal_clock) begin
    reg_rst_n_last <= reg_rst_n;
    if (powered && reg_rst_n_last && !reg_rst_n && register_resets != 2'd3)
      register_resets <= register_resets + 2'd1;
  end

  always @* begin
    assume (core_late_next == 2'd0 && port_late_next == 4'd0);
    assume (!(clk_rise && reg_clk_rise));
    if (powered)
      assume (rst_n);
    if (register_resets == 2'd2)
      assume (reg_rst_n || !reg_rst_n_last);
    assume (addr_next == 16'h8000 || addr_next == 16'h8002);
  end

  reg [15:0] data_address;

  always @(posedge formal_clock) begin
    if (data_write)
      data_address <= u_cfg.access_address;
  end

  always @* begin
    if (checked && port_answer && !core_write)
      assert (data_address == core_address);
  end
`endif

  // Register resets met by an older echo
  // The first cover is a register reset while the port sees the echo high
  // and flush low, the second one while an echo is still on its way to the
  // port. Each must be followed by an answer.
  reg second_reset = 1'b0;
  reg echo_on_its_way = 1'b0;

  always @(posedge formal_clock) begin
    if (powered & reg_clk_rise & ~register_reset_n & ~u_reg_port.flush & u_reg_port.echo_seen)
      second_reset <= 1'b1;
    if (powered & reg_clk_rise & ~register_reset_n & (u_reg_port.echo_seen != core_flush_echo))
      echo_on_its_way <= 1'b1;
  end

  always @* begin
    cover (second_reset & port_answer);
    cover (echo_on_its_way & port_answer);
  end

endmodule
