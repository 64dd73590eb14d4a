// Register resets against the register port and the configuration master
`timescale 1ns/1ps

module mir_reset_pairs_tb;

  localparam [15:0] ID_ADDRESS     = 16'h8000;
  localparam [15:0] LIMIT0_ADDRESS = 16'h8002;
  localparam [15:0] LIMIT1_ADDRESS = 16'h8003;
  localparam [31:0] BLOCK_ID       = 32'h4D495202;

  localparam int POWER_ON     = 0;
  localparam int SINGLE       = 1;
  localparam int PAIR_PENDING = 2;
  localparam int PAIR_ECHO    = 3;

  localparam int IDLE = 0;
  localparam int WAIT = 1;
  localparam int DROP = 2;

  // Options
  longint unsigned seed = 1;
  int              trials = 200;
  int              episodes = 8;
  string           ratios = "all";

  // Random numbers
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int count);
    return int'(random64() % 64'(count));
  endfunction

  function automatic real uniform(real low, real high);
    return low + (high - low) * (real'(random64() >> 11) / 9007199254740992.0);
  endfunction

  function automatic real log_uniform(real low, real high);
    return low * $exp($ln(high / low) * uniform(0.0, 1.0));
  endfunction

  // Clocks
  real  clk_period = 5.0;
  real  reg_period = 5.0;
  real  clk_phase = 0.0;
  real  reg_phase = 0.0;
  bit   clocks_on = 1'b0;
  real  last_reg_edge = 0.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    wait (clocks_on);
    clk = 1'b0;
    #(clk_phase);
    while (clocks_on) begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  always begin
    wait (clocks_on);
    reg_clk = 1'b0;
    #(reg_phase);
    while (clocks_on) begin
      reg_clk = 1'b1;
      last_reg_edge = $realtime;
      #(reg_period / 2.0);
      reg_clk = 1'b0;
      #(reg_period / 2.0);
    end
  end

  function automatic real slow_period();
    return (clk_period > reg_period) ? clk_period : reg_period;
  endfunction

  // Pins
  logic        rst_n = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [15:0] csr_addr = ID_ADDRESS;
  logic [31:0] csr_wdata = 32'd0;
  wire         csr_ack;
  wire  [31:0] csr_rdata;

  // Reset synchronizers
  wire core_reset_n;
  wire register_reset_n;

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
    .core_acknowledge (core_acknowledge),
    .core_busy        (core_busy),
    .core_active      (core_active),
    .core_read_data   (core_read_data),
    .flush            (core_flush),
    .flush_echo       (core_flush_echo)
  );

  // Configuration master, with the partitions and counters tied off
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
    .request            (core_request),
    .request_write      (core_write),
    .request_address    (core_address),
    .request_write_data (core_write_data),
    .acknowledge        (core_acknowledge),
    .busy               (core_busy),
    .active             (core_active),
    .read_data          (core_read_data),
    .flush              (core_flush),
    .flush_echo         (core_flush_echo),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (4'd0),
    .cfg_rdata          (128'd0),
    .encap_slot         (encap_slot),
    .encap_write        (encap_write),
    .encap_address      (encap_address),
    .encap_write_data   (encap_write_data),
    .encap_read_data    (32'd0),
    .limit0             (limit0),
    .limit1             (limit1),
    .error_clear        (error_clear),
    .credit_error       (2'd0),
    .outstanding0       (8'd0),
    .outstanding1       (8'd0),
    .sent0              (32'd0),
    .sent1              (32'd0)
  );

  // Tallies
  int    trial = 0;
  int    pattern = POWER_ON;
  int    bucket = 0;
  bit    trial_missed;
  int    misses = 0;
  int    answers = 0;
  int    hold_changes = 0;
  int    cut_writes = 0;
  int    pattern_resets [4];
  int    pattern_misses [4];
  int    bucket_trials [5];
  int    bucket_failed [5];
  int    bucket_misses [5];
  string pattern_names [4] = '{"power_on", "single", "pair_pending", "pair_echo"};
  string bucket_names [5] = '{"0.909/5 ns", "clk/reg_clk below 0.25", "clk/reg_clk 0.25 to 1",
                              "clk/reg_clk 1 to 4", "clk/reg_clk above 4"};

  function automatic void miss(string text);
    misses++;
    pattern_misses[pattern]++;
    bucket_misses[bucket]++;
    trial_missed = 1'b1;
    $display("MISS trial %0d clk %.3f reg_clk %.3f phase %.3f %.3f after %s at %.3f ns: %s",
             trial, clk_period, reg_period, clk_phase, reg_phase, pattern_names[pattern],
             $realtime, text);
  endfunction

  // Reference
  // Each limit keeps the set of values that it may hold, one bit per value.
  // A read narrows the set to the value returned, so a cut-off write that
  // lands after a later answer is a miss as well.
  logic [255:0] limit_values [2];
  logic [255:0] hold_values [2];

  function automatic int limit_index(logic [15:0] address);
    return (address == LIMIT1_ADDRESS) ? 1 : 0;
  endfunction

  function automatic string values_text(logic [255:0] values);
    string text = "";
    for (int value = 0; value < 256; value++)
      if (values[value])
        text = {text, $sformatf(" 0x%02h", value)};
    return text;
  endfunction

  function automatic string command_text(bit write, logic [15:0] address, logic [31:0] data);
    if (write)
      return $sformatf("write 0x%04h 0x%08h", address, data);
    return $sformatf("read 0x%04h", address);
  endfunction

  // Master
  int          master_state = IDLE;
  bit          master_enable = 1'b0;
  bit          powering = 1'b1;
  bit          trial_abort = 1'b0;
  int          gap_edges = 0;
  bit          request = 1'b0;
  bit          command_write = 1'b0;
  logic [15:0] command_address = ID_ADDRESS;
  logic [31:0] command_data = 32'd0;
  bit          held_change = 1'b0;
  bit          changed_last_edge = 1'b0;
  bit          pin_low_flag = 1'b0;
  logic [4:0]  low_history = 5'b11111;
  bit          hold_window;
  real         wait_start = 0.0;
  logic [15:0] forced_reads [$];

  function automatic void random_command();
    case (pick(3))
      0: command_address = ID_ADDRESS;
      1: command_address = LIMIT0_ADDRESS;
      default: command_address = LIMIT1_ADDRESS;
    endcase
    command_write = pick(2) == 1;
    if (command_address == ID_ADDRESS && pick(4) != 0)
      command_write = 1'b0;
    command_data = 32'(random64());
  endfunction

  function automatic void check_answer();
    int    index = limit_index(command_address);
    string note = "";
    if (command_address == ID_ADDRESS) begin
      if (!command_write && csr_rdata !== BLOCK_ID)
        miss($sformatf("%s answered 0x%08h, expected 0x%08h",
                       command_text(command_write, command_address, command_data), csr_rdata, BLOCK_ID));
    end else if (command_write) begin
      limit_values[index] = 256'd1 << command_data[7:0];
    end else begin
      if (csr_rdata[31:8] !== 24'd0 || !limit_values[index][csr_rdata[7:0]]) begin
        if (hold_values[index][csr_rdata[7:0]])
          note = " (a write given only under reset)";
        miss($sformatf("%s answered 0x%08h, expected one of%s%s",
                       command_text(command_write, command_address, command_data), csr_rdata,
                       values_text(limit_values[index]), note));
      end
      limit_values[index] = 256'd1 << csr_rdata[7:0];
    end
  endfunction

  function automatic void master_step();
    real timeout = 400.0 * slow_period();
    case (master_state)
      IDLE: begin
        if (csr_ack)
          miss("acknowledge without a request");
        if (!hold_window) begin
          if (gap_edges > 0) begin
            gap_edges--;
          end else if (forced_reads.size() > 0) begin
            command_write = 1'b0;
            command_address = forced_reads.pop_front();
            request = 1'b1;
            master_state = WAIT;
            wait_start = $realtime;
          end else if (master_enable) begin
            random_command();
            request = 1'b1;
            master_state = WAIT;
            wait_start = $realtime;
          end
        end
      end
      WAIT: begin
        if (csr_ack) begin
          check_answer();
          answers++;
          request = 1'b0;
          master_state = DROP;
          wait_start = $realtime;
        end else if ($realtime - wait_start > timeout) begin
          miss($sformatf("no answer to %s in %.0f ns",
                         command_text(command_write, command_address, command_data), timeout));
          trial_abort = 1'b1;
        end
      end
      default: begin
        if (!csr_ack) begin
          master_state = IDLE;
          gap_edges = pick(4);
        end else if ($realtime - wait_start > timeout) begin
          miss($sformatf("acknowledge held for %.0f ns after the request fell", timeout));
          trial_abort = 1'b1;
        end
      end
    endcase
  endfunction

  // Command changes under a register reset
  // The first change ends the access that the reset cut off. If that access
  // was a write, its value may or may not have reached the register.
  function automatic void hold_change();
    if (!held_change) begin
      if (master_state == WAIT && command_write && command_address != ID_ADDRESS) begin
        limit_values[limit_index(command_address)][command_data[7:0]] = 1'b1;
        cut_writes++;
      end
      held_change = 1'b1;
    end
    random_command();
    request = pick(10) < 7;
    if (command_write && command_address != ID_ADDRESS)
      hold_values[limit_index(command_address)][command_data[7:0]] = 1'b1;
    changed_last_edge = 1'b1;
    hold_changes++;
  endfunction

  always @(posedge reg_clk) begin
    // Pin history
    // The port is held from the third reg_clk edge after the pin falls to the
    // fourth after it rises. A change made at this edge reaches the port at
    // the next one, which is held if the pin was low in either of the two
    // periods before this edge.
    low_history = {low_history[3:0], pin_low_flag | ~reg_rst_n};
    pin_low_flag = ~reg_rst_n;
    hold_window = low_history[1] | low_history[2];

    if (changed_last_edge && register_reset_n)
      miss("bench: the command changed while the port was out of reset");
    changed_last_edge = 1'b0;

    if (powering) begin
      request = 1'b0;
      master_state = IDLE;
      held_change = 1'b0;
      gap_edges = 2;
    end else if (!trial_abort) begin
      if (hold_window)
        wait_start = $realtime;
      if (held_change && !hold_window) begin
        held_change = 1'b0;
        master_state = request ? WAIT : IDLE;
        gap_edges = pick(3);
      end
      if (!held_change)
        master_step();
      if (hold_window && pick(2) == 0)
        hold_change();
    end

    csr_req <= request;
    csr_write <= command_write;
    csr_addr <= command_address;
    csr_wdata <= command_data;
  end

  // Covers
  int resets_taken = 0;
  int resets_open = 0;
  int resets_echo_moving = 0;
  int resets_echo_high = 0;
  bit register_reset_last = 1'b0;

  always @(posedge reg_clk) begin
    if (!powering && register_reset_last && !register_reset_n) begin
      resets_taken++;
      if (u_reg_port.state == 2'd1)
        resets_open++;
      if (u_reg_port.echo_seen != core_flush_echo)
        resets_echo_moving++;
      if (u_reg_port.echo_seen & ~core_flush)
        resets_echo_high++;
    end
    register_reset_last = register_reset_n;
  end

  // Register reset pulses
  // A pin change on the same picosecond as a reg_clk edge is moved 20 ps
  // later, because the order of the two within the step would decide whether
  // the synchronizer or the master sees the change first.
  task automatic clear_of_edge();
    real since = $realtime - last_reg_edge;
    if (since < 0.01 || reg_period - since < 0.01)
      #(0.02);
  endtask

  task automatic pulse(real low_ns);
    clear_of_edge();
    reg_rst_n = 1'b0;
    pin_low_flag = 1'b1;
    pattern_resets[pattern]++;
    #(low_ns);
    clear_of_edge();
    reg_rst_n = 1'b1;
  endtask

  function automatic real short_low();
    return log_uniform(0.05 * reg_period, 2.5 * reg_period);
  endfunction

  task automatic wait_edges_until_read(int limit);
    for (int edge_count = 0; edge_count < limit && !trial_abort; edge_count++) begin
      if (master_state == WAIT && !command_write && !held_change && !hold_window)
        break;
      @(posedge reg_clk);
    end
  endtask

  task automatic settle(int count);
    int  target = answers + count;
    real limit = $realtime + 2000.0 * slow_period();
    while (answers < target && !trial_abort && $realtime < limit)
      @(posedge reg_clk);
  endtask

  // Power-on
  task automatic power_on();
    real release_core;
    real release_register;

    powering = 1'b1;
    master_enable = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    pin_low_flag = 1'b1;
    clocks_on = 1'b0;
    #(2.0 * slow_period() + 1.0);

    if (ratios == "spec" || (ratios == "all" && pick(4) == 0)) begin
      clk_period = 0.909;
      reg_period = 5.0;
      bucket = 0;
    end else begin
      clk_period = log_uniform(0.909, 50.0);
      reg_period = log_uniform(5.0, 50.0);
      if (clk_period < 0.25 * reg_period)
        bucket = 1;
      else if (clk_period < reg_period)
        bucket = 2;
      else if (clk_period < 4.0 * reg_period)
        bucket = 3;
      else
        bucket = 4;
    end
    clk_phase = uniform(0.0, clk_period);
    reg_phase = uniform(0.0, reg_period);
    clocks_on = 1'b1;

    // Both pins low for 20 periods of the slower clock, then released apart
    #(20.0 * slow_period() + clk_phase + reg_phase);
    release_core = uniform(0.0, 2.0 * slow_period());
    release_register = uniform(0.0, 2.0 * slow_period());
    if (release_core < release_register) begin
      #(release_core);
      rst_n = 1'b1;
      #(release_register - release_core);
      reg_rst_n = 1'b1;
    end else begin
      #(release_register);
      reg_rst_n = 1'b1;
      #(release_core - release_register);
      rst_n = 1'b1;
    end

    limit_values[0] = 256'd1 << 8'h20;
    limit_values[1] = 256'd1 << 8'h20;
    hold_values[0] = 256'd0;
    hold_values[1] = 256'd0;
    trial_abort = 1'b0;
    trial_missed = 1'b0;
    pattern = POWER_ON;
    forced_reads.delete();
    @(posedge reg_clk);
    powering = 1'b0;
    master_enable = 1'b1;
  endtask

  // Reset patterns
  task automatic run_pattern(int kind);
    real gap;
    pattern = kind;
    case (kind)
      SINGLE: begin
        if (pick(2) == 0)
          wait_edges_until_read(200);
        #(uniform(0.0, 3.0 * reg_period + 3.0 * clk_period));
        pulse(log_uniform(0.1 * reg_period, 60.0 * reg_period));
      end
      PAIR_PENDING: begin
        wait_edges_until_read(200);
        #(uniform(0.0, 4.0 * reg_period + 4.0 * clk_period));
        pulse(short_low());
        #(uniform(0.5, 8.0) * reg_period + uniform(0.0, 3.0) * clk_period);
        pulse(short_low());
      end
      default: begin
        if (pick(2) == 0)
          wait_edges_until_read(200);
        #(uniform(0.0, 2.0 * reg_period));
        pulse(short_low());

        // Second pulse while the echo of the first flush may be on its way
        wait (!register_reset_n);
        wait (register_reset_n);
        gap = uniform(-1.0, 3.0) * reg_period + uniform(1.0, 4.0) * clk_period;
        #((gap > 0.0) ? gap : uniform(0.0, 0.5 * reg_period));
        pulse(short_low());
      end
    endcase
  endtask

  // Final reads of every register
  task automatic finish_trial();
    real limit = $realtime + 2000.0 * slow_period();
    master_enable = 1'b0;
    forced_reads.push_back(LIMIT0_ADDRESS);
    forced_reads.push_back(LIMIT1_ADDRESS);
    forced_reads.push_back(ID_ADDRESS);
    while ((forced_reads.size() > 0 || master_state != IDLE || hold_window) && !trial_abort && $realtime < limit)
      @(posedge reg_clk);
    if (forced_reads.size() > 0 && !trial_abort)
      miss("final reads not finished");
  endtask

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = seed * 64'h9E3779B97F4A7C15 + 64'h2545F4914F6CDD1D;
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("ratios=%s", ratios));
    if (ratios != "spec" && ratios != "sweep" && ratios != "all") begin
      $display("PROBE FAIL unknown ratio set %s", ratios);
      $finish;
    end
    $display("probe: seed %0d, trials %0d, episodes %0d, ratios %s", seed, trials, episodes, ratios);

    for (trial = 0; trial < trials; trial++) begin
      power_on();
      for (int episode = 0; episode < episodes && !trial_abort; episode++) begin
        settle(1 + pick(4));
        if (!trial_abort)
          run_pattern(1 + pick(3));
      end
      if (!trial_abort)
        settle(2);
      if (!trial_abort)
        finish_trial();
      bucket_trials[bucket]++;
      if (trial_missed)
        bucket_failed[bucket]++;
    end

    // Summary
    $display("answers %0d, command changes under reset %0d, cut-off writes %0d", answers, hold_changes, cut_writes);
    $display("register resets taken by the port %0d, with an access open %0d, with an echo on its way %0d, with the echo high and flush low %0d",
             resets_taken, resets_open, resets_echo_moving, resets_echo_high);
    for (int index = 0; index < 4; index++)
      $display("pattern %s: pulses %0d, misses %0d", pattern_names[index], pattern_resets[index], pattern_misses[index]);
    for (int index = 0; index < 5; index++)
      $display("ratio %s: trials %0d, trials with misses %0d, misses %0d", bucket_names[index],
               bucket_trials[index], bucket_failed[index], bucket_misses[index]);
    if (answers == 0)
      $display("PROBE FAIL no answers in %0d trials", trials);
    else if (misses == 0)
      $display("PROBE PASS %0d trials", trials);
    else
      $display("PROBE FAIL %0d misses in %0d trials", misses, trials);
    $finish;
  end

endmodule
