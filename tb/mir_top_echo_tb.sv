// mir_top_tb with a probe on the core's flush echo and late synchronizer resolution, for RTL only
`timescale 1ns/1ps

module mir_top_echo_tb;

  mir_top_tb bench ();

  // Options
  bit sync_late;
  int late_percent;
  int late_state;

  initial begin
    sync_late = $test$plusargs("sync_late");
    if (!$value$plusargs("late_percent=%d", late_percent))
      late_percent = 50;
    if (!$value$plusargs("seed=%d", late_state))
      late_state = 1;
    late_state = late_state * 7919 + 17;
    if (sync_late)
      $display("late synchronizer resolution on, %0d%% of input changes", late_percent);
  end

  function automatic bit [2:0] late_draw(int width);
    bit [2:0] bits;
    for (int i = 0; i < width; i++)
      bits[i] = ($random(late_state) & 32'h7FFF_FFFF) % 100 < late_percent;
    return bits;
  endfunction

  // Echo terms
  // A cycle counts for a term when the core is out of reset, flush_seen has
  // not yet been copied to flush_echo, and that term alone keeps the copy
  // from being made at the edge.
  localparam [2:0] IDLE = 3'd0;

  longint idle_term_cycles;
  longint request_term_cycles;

  always @(posedge bench.clk) begin
    if (bench.dut.u_cfg.reset_n && bench.dut.u_cfg.flush_seen != bench.dut.u_cfg.flush_echo) begin
      if (bench.dut.u_cfg.state != IDLE && !bench.dut.u_cfg.request_seen)
        idle_term_cycles++;
      if (bench.dut.u_cfg.state == IDLE && bench.dut.u_cfg.request_seen)
        request_term_cycles++;
    end
  end

  always @(bench.test_end) begin
    $display("flush echo held by one term alone: state == IDLE in %0d cycles, ~request_seen in %0d cycles",
             idle_term_cycles, request_term_cycles);
    if (sync_late && idle_term_cycles == 0)
      bench.fail("the state == IDLE term of the flush echo was never reached");
    if (sync_late && request_term_cycles == 0)
      bench.fail("the ~request_seen term of the flush echo was never reached");
  end

  // Late resolution
  // At a clock edge a first stage whose input has changed may keep its old
  // value for one cycle, as a metastable flop that resolves the wrong way
  // does. The force is applied 1 ps after the edge, so that the second stage
  // has already taken the value of the first, and it is lifted 1 ps after
  // the next edge with the value that the flop took there, so that release
  // leaves the right value in any simulator.
  bit       request_forced;
  bit       request_late;
  bit       request_value;
  bit       flush_forced;
  bit       flush_late;
  bit       flush_value;
  bit       echo_forced;
  bit       echo_late;
  bit       echo_value;
  bit       status_forced;
  bit [2:0] status_late;
  bit [2:0] status_value;

  always @(posedge bench.clk) begin
    bit data;
    bit held;
    if (sync_late) begin
      data = bench.dut.u_cfg.u_request_sync.data_in;
      held = bench.dut.u_cfg.u_request_sync.stage1;
      request_late = data != held && !request_late && late_draw(1) == 3'd1;
      #0.001;
      request_value = request_late ? held : data;
      if (request_late || request_forced)
        force bench.dut.u_cfg.u_request_sync.stage1 = request_value;
      if (!request_late && request_forced)
        release bench.dut.u_cfg.u_request_sync.stage1;
      request_forced = request_late;
    end
  end

  always @(posedge bench.clk) begin
    bit data;
    bit held;
    if (sync_late) begin
      data = bench.dut.u_cfg.u_flush_sync.data_in;
      held = bench.dut.u_cfg.u_flush_sync.stage1;
      flush_late = data != held && !flush_late && late_draw(1) == 3'd1;
      #0.001;
      flush_value = flush_late ? held : data;
      if (flush_late || flush_forced)
        force bench.dut.u_cfg.u_flush_sync.stage1 = flush_value;
      if (!flush_late && flush_forced)
        release bench.dut.u_cfg.u_flush_sync.stage1;
      flush_forced = flush_late;
    end
  end

  always @(posedge bench.reg_clk) begin
    bit data;
    bit held;
    if (sync_late) begin
      data = bench.dut.u_reg_port.u_echo_sync.data_in;
      held = bench.dut.u_reg_port.u_echo_sync.stage1;
      echo_late = data != held && !echo_late && late_draw(1) == 3'd1;
      #0.001;
      echo_value = echo_late ? held : data;
      if (echo_late || echo_forced)
        force bench.dut.u_reg_port.u_echo_sync.stage1 = echo_value;
      if (!echo_late && echo_forced)
        release bench.dut.u_reg_port.u_echo_sync.stage1;
      echo_forced = echo_late;
    end
  end

  // Each status bit (active, busy, acknowledge) is drawn on its own
  always @(posedge bench.reg_clk) begin
    bit [2:0] data;
    bit [2:0] held;
    if (sync_late) begin
      data = bench.dut.u_reg_port.u_core_sync.data_in;
      held = bench.dut.u_reg_port.u_core_sync.stage1;
      status_late = (data ^ held) & ~status_late & late_draw(3);
      #0.001;
      status_value = (data & ~status_late) | (held & status_late);
      if (status_late != 3'd0 || status_forced)
        force bench.dut.u_reg_port.u_core_sync.stage1 = status_value;
      if (status_late == 3'd0 && status_forced)
        release bench.dut.u_reg_port.u_core_sync.stage1;
      status_forced = status_late != 3'd0;
    end
  end

endmodule
