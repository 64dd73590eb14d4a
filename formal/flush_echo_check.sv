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

  // Master
  // The master is reset at the pin, so csr_req falls at the next step while
  // the port still runs for two reg_clk edges. Out of reset it keeps the
  // four-phase rules on the values it samples at each reg_clk rise.
  reg        csr_req = 1'b0;
  reg        csr_write;
  reg [15:0] csr_addr;
  reg [31:0] csr_wdata;
  reg        answer_taken = 1'b0;
  wire       csr_ack;
  wire [31:0] csr_rdata;

  wire master_sample = reg_clk_rise & reg_rst_n;
  wire master_raise = master_sample & ~csr_req & req_next;
  wire master_take = master_sample & csr_req & ~answer_taken & csr_ack;

  always @(posedge formal_clock) begin
    if (reg_clk_rise) begin
      csr_write <= write_next;
      csr_addr <= addr_next;
      csr_wdata <= wdata_next;
    end
    if (!reg_rst_n) begin
      csr_req <= 1'b0;
      answer_taken <= 1'b0;
    end else if (reg_clk_rise) begin
      csr_req <= req_next;
      answer_taken <= req_next & csr_req & (answer_taken | csr_ack);
    end
  end

  always @* begin
    if (master_sample) begin
      if (csr_req && !answer_taken && !csr_ack)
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
  wire core_start = clk_rise & core_reset_n & u_cfg.start;
  wire data_write = clk_rise & (((u_cfg.state == 3'd1) & ~u_cfg.partition_target & ~u_cfg.encap_target)
                                | ((u_cfg.state == 3'd2) & u_cfg.part_ack)
                                | (u_cfg.state == 3'd6));
  wire data_capture = reg_clk_rise & u_reg_port.answer;
  wire port_answer = reg_clk_rise & register_reset_n & u_reg_port.answer;

  // Ownership
  // An access in the core belongs to the master's open access when the core
  // starts it with that access's address, direction and data. The read data
  // belongs to it when an owned access wrote it, and csr_rdata when the port
  // took it from there. A write is done once an owned access has completed
  // out of core reset. The master's next access takes every mark away.
  wire command_held = core_write == csr_write && core_address == csr_addr && core_write_data == csr_wdata;
  reg  access_owned = 1'b0;
  reg  data_owned = 1'b0;
  reg  answer_owned = 1'b0;
  reg  write_done = 1'b0;

  always @(posedge formal_clock) begin
    if (core_start)
      access_owned <= csr_req & ~answer_taken & command_held;
    if (data_write)
      data_owned <= access_owned;
    if (data_write & core_reset_n & access_owned)
      write_done <= 1'b1;
    if (data_capture)
      answer_owned <= data_owned;
    if (master_raise) begin
      access_owned <= 1'b0;
      data_owned <= 1'b0;
      answer_owned <= 1'b0;
      write_done <= 1'b0;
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

  // Answers checked
  // Every answer that the master takes after power-on is checked, not only
  // the first after a register reset. With EVERY_ANSWER the register reset
  // pin stays high after power-on, so that core resets alone are tried.
  wire checked = powered;

`ifdef EVERY_ANSWER
  always @* begin
    if (powered)
      assume (reg_rst_n);
  end
`endif

  // The answer stays until csr_req falls
  always @* begin
    if (checked && master_sample && csr_req && answer_taken)
      answer_held: assert (csr_ack);
  end

`ifndef REPLAY
  // The master's answer is its own access's
  always @* begin
    if (checked && master_take)
      answer_own: assert (csr_write ? write_done : answer_owned);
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
  reg [15:0] answer_address;

  always @(posedge formal_clock) begin
    if (data_write)
      data_address <= u_cfg.access_address;
    if (data_capture)
      answer_address <= data_address;
  end

  always @* begin
    if (checked && master_take && !csr_write)
      answer_address_read: assert (answer_address == csr_addr);
  end
`endif

  // Covers
  // A register reset reaching the port while it sees the echo high and flush
  // low, and one while an echo is still on its way to the port. The third
  // is a register reset pulse after which, before it reaches the port, the
  // core answers the access that the reset withdrew and the master raises
  // its next one. Each is followed by an answer that the master takes.
  reg second_reset = 1'b0;
  reg echo_on_its_way = 1'b0;
  reg reset_on_its_way = 1'b0;
  reg early_access = 1'b0;
  reg withdrawn_answer = 1'b0;
  reg withdrawn_case = 1'b0;

  always @(posedge formal_clock) begin
    if (powered & reg_clk_rise & ~register_reset_n & ~u_reg_port.flush & u_reg_port.echo_seen)
      second_reset <= 1'b1;
    if (powered & reg_clk_rise & ~register_reset_n & (u_reg_port.echo_seen != core_flush_echo))
      echo_on_its_way <= 1'b1;

    if (powered & ~reg_rst_n)
      reset_on_its_way <= 1'b1;
    if (master_raise & reset_on_its_way)
      early_access <= 1'b1;
    if (port_answer & reset_on_its_way & ~csr_req)
      withdrawn_answer <= 1'b1;
    if (~register_reset_n) begin
      if (early_access & withdrawn_answer)
        withdrawn_case <= 1'b1;
      reset_on_its_way <= 1'b0;
      early_access <= 1'b0;
      withdrawn_answer <= 1'b0;
    end
  end

  always @* begin
    cover (second_reset & master_take);
    cover (echo_on_its_way & master_take);
    cover (withdrawn_case & master_take);
  end

endmodule
