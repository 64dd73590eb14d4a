// Self-checking testbench of the mir_part partition
`timescale 1ns/1ps

module mir_part_tb;
  import mir_model_pkg::*;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [1:0]  part_id;
  logic        trig_ig_valid;
  logic [7:0]  trig_ig_session;
  logic [13:0] trig_ig_length;
  logic [19:0] trig_ig_handle;
  logic [15:0] trig_ig_timestamp;
  logic        trig_eg_valid;
  logic [7:0]  trig_eg_session;
  logic [13:0] trig_eg_length;
  logic [19:0] trig_eg_handle;
  logic [15:0] trig_eg_timestamp;
  wire         desc_ig_valid;
  wire  [95:0] desc_ig_data;
  logic        desc_ig_ready;
  wire         desc_eg_valid;
  wire  [95:0] desc_eg_data;
  logic        desc_eg_ready;
  logic        cfg_req;
  logic        cfg_write;
  logic [12:0] cfg_addr;
  logic [31:0] cfg_wdata;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  mir_part dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .part_id           (part_id),
    .trig_ig_valid     (trig_ig_valid),
    .trig_ig_session   (trig_ig_session),
    .trig_ig_length    (trig_ig_length),
    .trig_ig_handle    (trig_ig_handle),
    .trig_ig_timestamp (trig_ig_timestamp),
    .trig_eg_valid     (trig_eg_valid),
    .trig_eg_session   (trig_eg_session),
    .trig_eg_length    (trig_eg_length),
    .trig_eg_handle    (trig_eg_handle),
    .trig_eg_timestamp (trig_eg_timestamp),
    .desc_ig_valid     (desc_ig_valid),
    .desc_ig_data      (desc_ig_data),
    .desc_ig_ready     (desc_ig_ready),
    .desc_eg_valid     (desc_eg_valid),
    .desc_eg_data      (desc_eg_data),
    .desc_eg_ready     (desc_eg_ready),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Clock from +period_ns
  real period_ns;
  string test_name;
  int unsigned seed;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Watchdog
  initial begin
    #1;
    #(period_ns * 400000.0);
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Checking state
  mir_part_model model;
  mir_stream_checker monitor [2];
  int errors;
  longint edge_count;

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Stimulus state, owned by the edge process
  // With take_all set the length is the bucket level that the model expects
  typedef struct {
    bit valid;
    bit [7:0] session;
    bit [13:0] length;
    bit take_all;
  } trigger_t;

  trigger_t directed [2][$];
  int traffic_mode [2];          // 0 none, 1 every cycle, 2 random
  int traffic_percent [2];
  bit [7:0] traffic_sessions [2][$];
  int length_min;
  int length_max;
  int ready_mode [2];            // 0 high, 1 random, 2 low
  int ready_percent;
  longint time_step;
  longint time_jump;
  longint absolute_time;
  bit [19:0] next_handle [2];
  longint trigger_edge [2][int];

  // Reset tracking
  bit accepting;
  longint accept_from;
  longint reset_seen_edge;
  bit in_reset;

  // Latency and transfer tracking
  bit previous_valid [2];
  bit previous_transfer [2];
  longint last_transfer_edge [2];
  longint last_ready_low [2];
  int worst_latency;
  int latency_samples;
  int unsigned transfers [2];

  // Configuration access in flight
  bit access_active;
  bit access_write;
  bit [12:0] access_address;
  bit [31:0] access_data;
  bit access_expect_timeout;
  bit access_check;
  bit access_applied_early;
  bit [1:0] access_optional;
  longint access_edge;
  longint ack_edge;
  bit [31:0] ack_data;
  int ack_count;

  function automatic bit address_stream(bit [12:0] address);
    if (address >= PART_BUCKET_EG)
      return 1;
    if (address >= PART_BUCKET_IG)
      return 0;
    return address >= PART_SESSION_EG;
  endfunction

  function automatic void apply_write(bit [12:0] address, bit [31:0] data, bit timed_out);
    bit direction;
    direction = address_stream(address);
    if (timed_out) begin
      model.streams[direction].time_out = 1;
      return;
    end
    model.write(address, data);
  endfunction

  function automatic bit [31:0] expected_read(bit [12:0] address);
    int unsigned dropped [2];
    int unsigned descriptors [2];
    bit [31:0] expected;
    for (int d = 0; d < 2; d++) begin
      dropped[d] = monitor[d].dropped;
      descriptors[d] = monitor[d].emitted;
    end
    expected = model.read(address, dropped, descriptors);
    // triggers that the design was free to skip and did skip were not sampled
    for (int d = 0; d < 2; d++)
      if (address == counter_address(d, COUNT_SAMPLED))
        expected -= model.streams[d].optional_conforming - monitor[d].optional_seen;
    return expected;
  endfunction

  function automatic trigger_t next_trigger(int d);
    trigger_t t;
    longint level;
    t.valid = 0;
    t.session = 0;
    t.length = 14'($urandom_range(length_max, length_min));
    t.take_all = 0;
    if (directed[d].size() > 0) begin
      t = directed[d].pop_front();
      if (t.take_all) begin
        level = model.streams[d].bucket_level(t.session, model.streams[d].current_word(t.session));
        t.length = 14'(level < 1 ? 1 : level > 16383 ? 16383 : level);
      end
      return t;
    end
    if (traffic_mode[d] == 1 || (traffic_mode[d] == 2 && $urandom_range(99) < traffic_percent[d])) begin
      t.valid = 1;
      t.session = traffic_sessions[d][$urandom_range(traffic_sessions[d].size() - 1)];
    end
    return t;
  endfunction

  // Descriptor ports
  task automatic observe_stream(int d, bit valid, bit [95:0] data, bit ready);
    longint origin;
    int latency;
    string message;
    bit fresh;

    fresh = valid && (!previous_valid[d] || previous_transfer[d]);
    if (fresh && accepting) begin
      if (trigger_edge[d].exists(int'(data[84:65]))) begin
        origin = trigger_edge[d][int'(data[84:65])];
        latency = int'(edge_count - 1 - origin);
        if (last_ready_low[d] < origin && ready && last_transfer_edge[d] <= origin + 5) begin
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
          if (latency > 8)
            fail($sformatf("stream %0d latency %0d cycles above the bound of 8: %s", d, latency,
                           descriptor_text(data)));
        end
      end
    end

    if (valid && ready) begin
      if (in_reset && edge_count > reset_seen_edge + 3)
        fail($sformatf("stream %0d descriptor moved during reset: %s", d, descriptor_text(data)));
      else if (in_reset && reset_seen_edge == 0)
        ;
      else if (!in_reset && edge_count < accept_from + 7)
        fail($sformatf("stream %0d descriptor right after reset: %s", d, descriptor_text(data)));
      else begin
        message = monitor[d].observe(model.streams[d], data);
        if (message != "")
          fail(message);
        transfers[d]++;
      end
      last_transfer_edge[d] = edge_count;
    end

    if (!ready)
      last_ready_low[d] = edge_count;
    previous_valid[d] = valid;
    previous_transfer[d] = valid && ready;
  endtask

  // Every edge: sample the outputs, then drive the inputs for the next edge
  always @(posedge clk) begin
    trigger_t t [2];
    bit [31:0] expected;
    bit stream_direction;

    edge_count++;

    // reset as the partition sees it
    if (!rst_n) begin
      if (!in_reset)
        reset_seen_edge = edge_count;
      in_reset = 1;
      accepting = 0;
    end else if (in_reset) begin
      in_reset = 0;
      accept_from = edge_count + 1;
      model.core_reset();
      monitor[0].restart();
      monitor[1].restart();
      for (int d = 0; d < 2; d++) begin
        trigger_edge[d].delete();
        last_transfer_edge[d] = 0;
      end
    end

    observe_stream(0, desc_ig_valid, desc_ig_data, desc_ig_ready);
    observe_stream(1, desc_eg_valid, desc_eg_data, desc_eg_ready);

    // configuration acknowledge
    if (!in_reset && edge_count > accept_from && cfg_ack !== 1'b1 && cfg_rdata !== 32'd0)
      fail($sformatf("cfg_rdata 0x%08h outside the acknowledge cycle", cfg_rdata));
    if (!in_reset && cfg_ack === 1'b1) begin
      if (!access_active) begin
        fail("cfg_ack without an access");
      end else begin
        stream_direction = address_stream(access_address);
        if (access_write) begin
          if (!access_applied_early)
            apply_write(access_address, access_data, access_expect_timeout);
        end else begin
          expected = access_expect_timeout ? 32'd0 : expected_read(access_address);
          if (access_expect_timeout)
            model.streams[stream_direction].time_out = 1;
          if (access_check && cfg_rdata !== expected)
            fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", access_address, cfg_rdata, expected));
        end
        if (access_expect_timeout && (edge_count - access_edge < ACCESS_TIMEOUT ||
                                      edge_count - access_edge > ACCESS_TIMEOUT + 64))
          fail($sformatf("access to 0x%03h timed out after %0d cycles, expected 4096 and a few more",
                         access_address, edge_count - access_edge));
        if (!access_expect_timeout && access_address >= PART_SESSION_IG && edge_count - access_edge > 200)
          fail($sformatf("access to 0x%03h took %0d cycles with idle slots available", access_address,
                         edge_count - access_edge));
        for (int d = 0; d < 2; d++)
          if (access_optional[d])
            model.streams[d].mark_optional = 0;
        ack_data = cfg_rdata;
        ack_edge = edge_count;
        access_active = 0;
      end
      ack_count++;
    end
    if (cfg_req === 1'b1)
      access_edge = edge_count;

    // stimulus for the next edge
    absolute_time += time_step + time_jump;
    time_jump = 0;
    for (int d = 0; d < 2; d++) begin
      t[d] = next_trigger(d);
      if (t[d].valid && accepting_next())
        trigger_edge[d][int'(next_handle[d])] = edge_count + 1;
    end
    trig_ig_valid <= t[0].valid;
    trig_ig_session <= t[0].session;
    trig_ig_length <= t[0].length;
    trig_ig_handle <= next_handle[0];
    trig_ig_timestamp <= absolute_time[15:0];
    trig_eg_valid <= t[1].valid;
    trig_eg_session <= t[1].session;
    trig_eg_length <= t[1].length;
    trig_eg_handle <= next_handle[1];
    trig_eg_timestamp <= absolute_time[15:0];
    if (accepting_next())
      for (int d = 0; d < 2; d++)
        model.streams[d].cycle(t[d].valid, t[d].session, t[d].length, next_handle[d], absolute_time[15:0]);
    for (int d = 0; d < 2; d++)
      if (t[d].valid)
        next_handle[d]++;

    desc_ig_ready <= ready_value(0);
    desc_eg_ready <= ready_value(1);

    if (!in_reset && edge_count + 1 >= accept_from)
      accepting = 1;
  end

  function automatic bit accepting_next();
    return !in_reset && rst_n && edge_count + 1 >= accept_from;
  endfunction

  function automatic bit ready_value(int d);
    case (ready_mode[d])
      0: return 1;
      1: return $urandom_range(99) < ready_percent;
      default: return 0;
    endcase
  endfunction

  // Configuration access: one-cycle request, then wait for the acknowledge.
  // With early set the model takes the write before the request, and the
  // triggers of the streams in optional_mask from then until the acknowledge
  // may be handled under either setting.
  task automatic access(bit write, bit [12:0] address, bit [31:0] data, output bit [31:0] rdata,
                        input bit expect_timeout = 0, input bit check = 1, input bit early = 0,
                        input bit [1:0] optional_mask = 0);
    int start;
    longint waited;
    @(negedge clk);
    if (early || optional_mask != 0) begin
      if (early)
        apply_write(address, data, 0);
      for (int d = 0; d < 2; d++)
        if (optional_mask[d])
          model.streams[d].mark_optional = 1;
      @(negedge clk);
    end
    access_active = 1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_expect_timeout = expect_timeout;
    access_check = check;
    access_applied_early = early;
    access_optional = optional_mask;
    start = ack_count;
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    @(negedge clk);
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    waited = 0;
    while (ack_count == start) begin
      @(negedge clk);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("no cfg_ack for access to 0x%03h", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
    rdata = ack_data;
  endtask

  task automatic write_register(bit [12:0] address, bit [31:0] data);
    bit [31:0] unused;
    access(1, address, data, unused);
  endtask

  task automatic check_register(bit [12:0] address);
    bit [31:0] unused;
    access(0, address, 0, unused);
  endtask

  // Four words, word 3 last, the others in a random order
  task automatic write_session(bit direction, bit [7:0] session, bit [127:0] word);
    int order [3] = '{0, 1, 2};
    order.shuffle();
    for (int i = 0; i < 3; i++)
      write_register(session_address(direction, session, order[i]), word[32 * order[i] +: 32]);
    write_register(session_address(direction, session, 3), word[127:96]);
  endtask

  task automatic check_session(bit direction, bit [7:0] session);
    for (int w = 0; w < 4; w++)
      check_register(session_address(direction, session, w));
  endtask

  // Bucket write with the stream's current unit time
  task automatic write_bucket(bit direction, bit [7:0] session, bit [19:0] tokens);
    bit [30:0] unit;
    unit = model.streams[direction].unit_time();
    write_register(bucket_address(direction, session), {unit[11:0], tokens});
  endtask

  // Under traffic, a stream being switched on is modelled as on from the
  // request, and one being switched off as on until the acknowledge
  task automatic set_enable(bit [1:0] mask, bit under_traffic = 0);
    bit [31:0] unused;
    bit [1:0] current;
    bit [1:0] changing;
    longint window_begin;
    current = {model.streams[1].enable, model.streams[0].enable};
    changing = under_traffic ? (current ^ mask) : 2'b00;
    window_begin = edge_count;
    access(1, PART_CTRL, {30'd0, mask}, unused, 0, 1, (current & ~mask) == 0 && changing != 0, changing);
    for (int d = 0; d < 2; d++)
      if (changing[d])
        check_window(d, window_begin, ack_edge, mask[d]);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_directed();
    while (directed[0].size() > 0 || directed[1].size() > 0)
      @(negedge clk);
  endtask

  // Stop traffic, open ready and let every descriptor leave
  task automatic drain();
    traffic_mode[0] = 0;
    traffic_mode[1] = 0;
    wait_directed();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_cycles(60);
  endtask

  task automatic check_counters();
    string message;
    for (int d = 0; d < 2; d++) begin
      message = monitor[d].finish(model.streams[d]);
      if (message != "")
        fail(message);
    end
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 5; c++)
        check_register(counter_address(d, c));
    check_register(PART_SEED);
    check_register(PART_SEED + 1);
    check_register(PART_STATUS);
    check_register(PART_CTRL);
  endtask

  task automatic push_trigger(int d, bit valid, bit [7:0] session, bit [13:0] length);
    trigger_t t;
    t.valid = valid;
    t.session = session;
    t.length = length;
    t.take_all = 0;
    directed[d].push_back(t);
  endtask

  task automatic push_gap(int d, int cycles);
    for (int i = 0; i < cycles; i++)
      push_trigger(d, 0, 0, 0);
  endtask

  // Returns at the negedge before the first edge that sees rst_n high
  task automatic reset_pulse(int cycles);
    @(negedge clk);
    rst_n = 0;
    wait_cycles(cycles);
    rst_n = 1;
    absolute_time = 'h100;
  endtask

  // Session words used by most runs
  localparam bit [31:0] ALWAYS = 32'hFFFFFFFF;
  localparam bit [31:0] NEVER = 32'h0;

  function automatic bit [127:0] open_session(bit [31:0] threshold, bit [13:0] truncation);
    return session_word(threshold, {18'h2A5A5, truncation}, {12'hC3C, 20'hFFFFF}, {12'h5A5, 20'hFFFFF});
  endfunction

  task automatic setup_open(bit [7:0] sessions [$]);
    foreach (sessions[i])
      for (int d = 0; d < 2; d++) begin
        write_session(d, sessions[i], open_session(ALWAYS, 14'(sessions[i] % 3 == 0 ? 0 : 64 + sessions[i])));
        write_bucket(d, sessions[i], 20'hFFFFF);
      end
  endtask

  // Isolated triggers, so that the latency figure has samples in every run
  task automatic latency_probe();
    bit [7:0] probe [$] = '{8'd254};
    traffic_mode[0] = 0;
    traffic_mode[1] = 0;
    wait_directed();
    ready_mode[0] = 0;
    ready_mode[1] = 0;
    wait_cycles(40);
    setup_open(probe);
    set_enable(2'b11);
    for (int i = 0; i < 6; i++)
      for (int d = 0; d < 2; d++) begin
        push_trigger(d, 1, 254, 14'(100 + i));
        push_gap(d, 11 + i);
      end
    wait_directed();
    wait_cycles(30);
  endtask

  task automatic finish_test();
    drain();
    check_counters();
    if (latency_samples > 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    $display("descriptors ig %0d eg %0d, latency samples %0d, worst %0d cycles", transfers[0], transfers[1],
             latency_samples, worst_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Tests

  task automatic test_smoke();
    bit [7:0] sessions [$] = '{0, 1, 2, 3, 4, 5, 6, 7};
    setup_open(sessions);
    write_session(0, 1, session_word(32'h80000000, 0, 2000, 30000));
    write_session(1, 2, session_word(32'h40000000, 200, 50, 4000));
    write_bucket(1, 2, 1000);
    check_session(0, 1);
    check_session(1, 2);
    check_register(bucket_address(1, 2));
    set_enable(2'b11);
    traffic_sessions[0] = sessions;
    traffic_sessions[1] = sessions;
    time_step = 3;
    length_min = 40;
    length_max = 1600;
    traffic_mode[0] = 2;
    traffic_mode[1] = 2;
    traffic_percent[0] = 30;
    traffic_percent[1] = 20;
    wait_cycles(3000);
    drain();
    for (int s = 0; s < 8; s++) begin
      check_register(bucket_address(0, 8'(s)));
      check_register(bucket_address(1, 8'(s)));
    end
    latency_probe();
  endtask

  // R8: thresholds 0 and all ones over a long stream, and the seed rule
  task automatic test_sampling();
    bit [7:0] sessions [$] = '{0, 1, 2, 3, 4};
    int unsigned sampled_before [2];
    setup_open(sessions);
    write_session(0, 0, open_session(NEVER, 0));
    write_session(0, 1, open_session(ALWAYS, 0));
    write_session(0, 2, open_session(32'h80000000, 0));
    write_session(0, 3, open_session(32'h00000001, 0));
    write_session(0, 4, open_session(32'hFFFFFFFE, 0));
    write_session(1, 0, open_session(NEVER, 0));
    write_session(1, 1, open_session(ALWAYS, 0));
    write_session(1, 2, open_session(32'h80000000, 0));
    write_session(1, 3, open_session(32'h00000001, 0));
    write_session(1, 4, open_session(32'hFFFFFFFE, 0));
    check_register(PART_SEED);
    write_register(PART_SEED, 0);
    write_register(PART_SEED + 1, 32'h12345678);
    check_register(PART_SEED);
    check_register(PART_SEED + 1);
    set_enable(2'b11);
    time_step = 1;
    length_min = 64;
    length_max = 64;

    // first draws straight after a seed write
    for (int i = 0; i < 4; i++) begin
      push_trigger(0, 1, 2, 64);
      push_trigger(1, 1, 2, 64);
    end
    wait_directed();
    wait_cycles(20);

    // seeds chosen so that the draw meets the threshold exactly: all ones,
    // equal, and one above
    for (int d = 0; d < 2; d++) begin
      write_session(d, 5, open_session(32'h12345678, 0));
      write_session(d, 6, open_session(32'h12345678, 0));
    end
    for (int d = 0; d < 2; d++)
      sampled_before[d] = model.streams[d].sampled;
    for (int d = 0; d < 2; d++) begin
      write_register(PART_SEED + 13'(d), lfsr_unstep(32'hFFFFFFFF, 32));
      push_trigger(d, 1, 1, 64);
      wait_directed();
      wait_cycles(4);
      write_register(PART_SEED + 13'(d), lfsr_unstep(32'h12345678, 32));
      push_trigger(d, 1, 5, 64);
      wait_directed();
      wait_cycles(4);
      write_register(PART_SEED + 13'(d), lfsr_unstep(32'h12345679, 32));
      push_trigger(d, 1, 6, 64);
      wait_directed();
      wait_cycles(4);
      check_register(PART_SEED + 13'(d));
    end
    wait_cycles(20);
    for (int d = 0; d < 2; d++)
      if (model.streams[d].sampled - sampled_before[d] != 2)
        fail($sformatf("model of stream %0d sampled %0d of the three directed draws, expected 2", d,
                       model.streams[d].sampled - sampled_before[d]));

    // ingress mostly always-sampling sessions so its sequence number wraps
    traffic_sessions[0] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 4, 0, 2, 3};
    traffic_sessions[1] = '{0, 1, 2, 3, 4};
    traffic_mode[0] = 1;
    traffic_mode[1] = 1;
    wait_cycles(80000);
    traffic_mode[0] = 0;
    traffic_mode[1] = 0;
    wait_cycles(30);
    check_register(PART_SEED);
    check_register(PART_SEED + 1);
    write_register(PART_SEED, 32'hDEADBEEF);
    check_register(PART_SEED);
    traffic_mode[0] = 1;
    traffic_mode[1] = 1;
    wait_cycles(500);
    latency_probe();
    if (monitor[0].emitted <= 65536)
      fail($sformatf("only %0d ingress descriptors, so the sequence number never wrapped", monitor[0].emitted));
  endtask

  // R2, R10: one session and its pair at distances 1 to 6, and a sustained rate
  task automatic test_policer();
    bit [7:0] sessions [$] = '{4, 5, 6, 7};
    for (int d = 0; d < 2; d++)
      foreach (sessions[i]) begin
        write_session(d, sessions[i], session_word(ALWAYS, 0, 10 + 7 * i, 3000 + 500 * i));
        write_bucket(d, sessions[i], 20'(1000 * i));
      end
    set_enable(2'b11);
    time_step = 16;

    for (int distance = 1; distance <= 6; distance++)
      for (int d = 0; d < 2; d++) begin
        // same session twice, then three times
        push_trigger(d, 1, 5, 14'(900 + 40 * distance));
        push_gap(d, distance - 1);
        push_trigger(d, 1, 5, 14'(700 + 30 * distance));
        push_gap(d, distance - 1);
        push_trigger(d, 1, 5, 14'(300 + 10 * distance));
        push_gap(d, 12);
        // paired session in the same bucket word
        push_trigger(d, 1, 4, 14'(800 + 20 * distance));
        push_gap(d, distance - 1);
        push_trigger(d, 1, 5, 14'(600 + 10 * distance));
        push_gap(d, distance - 1);
        push_trigger(d, 1, 4, 14'(500 + 25 * distance));
        push_gap(d, 12);
      end
    wait_directed();
    wait_cycles(30);
    for (int s = 4; s < 8; s++)
      for (int d = 0; d < 2; d++)
        check_register(bucket_address(d, 8'(s)));

    // sustained one-session rate, then a shuffle over the four sessions
    length_min = 40;
    length_max = 120;
    traffic_sessions[0] = '{5};
    traffic_sessions[1] = '{4};
    traffic_mode[0] = 1;
    traffic_mode[1] = 1;
    wait_cycles(3000);
    length_min = 20;
    length_max = 1500;
    traffic_sessions[0] = sessions;
    traffic_sessions[1] = '{4, 5};
    wait_cycles(3000);
    time_step = 5;
    traffic_mode[0] = 2;
    traffic_percent[0] = 60;
    wait_cycles(3000);
    drain();
    for (int s = 4; s < 8; s++)
      for (int d = 0; d < 2; d++)
        check_register(bucket_address(d, 8'(s)));
    latency_probe();
  endtask

  // Time-advance without triggers, in steps below half a bit-11 period
  task automatic advance_units(int direction, longint units);
    longint ticks;
    longint scale;
    scale = longint'(model.streams[direction].time_scale);
    ticks = units << (4 + scale);
    while (ticks > 0) begin
      @(negedge clk);
      if (ticks > 8192) begin
        time_jump = 8192;
        ticks -= 8192;
      end else begin
        time_jump = ticks;
        ticks = 0;
      end
    end
    wait_cycles(2);
  endtask

  task automatic advance_ticks(longint ticks);
    while (ticks > 0) begin
      @(negedge clk);
      time_jump = ticks > 8192 ? 8192 : ticks;
      ticks -= time_jump;
    end
    wait_cycles(2);
  endtask

  // R7 and the long-idle refill rule
  task automatic test_idle();
    longint target;
    time_step = 0;
    write_session(0, 5, session_word(ALWAYS, 0, 10, 1000000));
    write_session(0, 6, session_word(ALWAYS, 0, 1, 4096));
    write_session(0, 7, session_word(ALWAYS, 0, 100, 1000000));
    write_session(1, 5, session_word(ALWAYS, 0, 10, 1000000));
    write_session(1, 9, session_word(ALWAYS, 0, 3, 60000));
    set_enable(2'b01);

    // burst 1,000,000 at rate 10, emptied, then 4,100 units idle
    write_bucket(0, 5, 0);
    advance_units(0, 4100);
    for (int i = 0; i < 3; i++)
      push_trigger(0, 1, 5, 16383);
    wait_directed();
    wait_cycles(20);
    check_register(bucket_address(0, 5));

    // drained at timestamp 0x1230, then gaps just under and over 65,536 ticks
    target = absolute_time + ((64'h1230 - absolute_time) & 64'hFFFF);
    advance_units(0, (target - absolute_time) >> 4);
    write_bucket(0, 6, 0);
    advance_units(0, 65520 / 16);
    push_trigger(0, 1, 6, 4096);
    wait_directed();
    wait_cycles(20);
    check_register(bucket_address(0, 6));
    write_bucket(0, 6, 0);
    advance_units(0, 65552 / 16);
    push_trigger(0, 1, 6, 4096);
    wait_directed();
    wait_cycles(20);
    check_register(bucket_address(0, 6));

    // ages of 2 and 3 with partial bit-11 periods
    for (int gap = 0; gap < 6; gap++) begin
      write_bucket(0, 7, 0);
      advance_units(0, 3000 + 1731 * gap);
      push_trigger(0, 1, 7, 16000);
      push_trigger(0, 1, 7, 16000);
      push_trigger(0, 1, 7, 9000);
      wait_directed();
      wait_cycles(20);
      check_register(bucket_address(0, 7));
    end

    // a bucket write under a scale of 3 on the disabled egress stream
    write_register(PART_TIME_SCALE + 1, 3);
    check_register(PART_TIME_SCALE + 1);
    wait_cycles(4);
    write_bucket(1, 5, 0);
    write_bucket(1, 9, 500);
    set_enable(2'b11);
    advance_units(1, 4100);
    for (int i = 0; i < 3; i++)
      push_trigger(1, 1, 5, 16383);
    push_trigger(1, 1, 9, 16383);
    wait_directed();
    advance_units(1, 900);
    push_trigger(1, 1, 9, 2000);
    push_trigger(1, 1, 9, 2000);
    wait_directed();
    wait_cycles(20);
    check_register(bucket_address(1, 5));
    check_register(bucket_address(1, 9));

    time_step = 7;
    length_min = 100;
    length_max = 3000;
    traffic_sessions[0] = '{5, 6, 7};
    traffic_sessions[1] = '{5, 9};
    traffic_mode[0] = 2;
    traffic_mode[1] = 2;
    traffic_percent[0] = 10;
    traffic_percent[1] = 10;
    wait_cycles(4000);
    drain();
    latency_probe();
  endtask

  // Every session's age, under scales that bring the wrap count into the
  // unit time, then the ages that a core reset leaves
  task automatic test_ages();
    time_step = 0;
    write_register(PART_TIME_SCALE, 2);
    write_register(PART_TIME_SCALE + 1, 1);
    for (int s = 0; s < 256; s++)
      for (int d = 0; d < 2; d++)
        write_session(d, 8'(s), session_word(ALWAYS, 0, 32'(1 + (s + d) % 7), 1000000));
    for (int s = 0; s < 256; s++)
      for (int d = 0; d < 2; d++)
        write_bucket(d, 8'(s), 20'(s));
    set_enable(2'b11);

    // a quarter of the sessions each round, so idle spans run from one
    // round to the whole test
    for (int round = 0; round < 7; round++) begin
      advance_ticks(100000 + 7000 * round);
      for (int s = 0; s < 256; s++)
        for (int d = 0; d < 2; d++)
          if ((s + d + round) % 4 == 0 && !(round < 4 && s % 3 == 0))
            push_trigger(d, 1, 8'(s), 14'(1 + s % 3));
      wait_directed();
      wait_cycles(10);
    end
    for (int s = 0; s < 256; s++)
      for (int d = 0; d < 2; d++)
        check_register(bucket_address(d, 8'(s)));

    // after a core reset every age is 3 and the buckets keep their words
    set_enable(2'b00);
    wait_cycles(10);
    reset_pulse(4);
    wait_cycles(10);
    write_register(PART_TIME_SCALE, 2);
    write_register(PART_TIME_SCALE + 1, 1);
    set_enable(2'b11);
    advance_ticks(20000);
    for (int s = 0; s < 256; s++)
      for (int d = 0; d < 2; d++)
        push_trigger(d, 1, 8'(s), 14'd1);
    wait_directed();
    wait_cycles(20);
    for (int s = 0; s < 256; s += 3)
      for (int d = 0; d < 2; d++)
        check_register(bucket_address(d, 8'(s)));
    set_enable(2'b00);
    write_register(PART_TIME_SCALE, 0);
    write_register(PART_TIME_SCALE + 1, 0);
    latency_probe();
  endtask

  // Every session of both streams, with the ages that the bucket sees after
  // zero to five changes of the unit time's bit 11 and after a core reset.
  // Each probe costs the bucket level that the model expects, and a second
  // probe of cost 1 follows it, so a level that is lower loses the
  // descriptor and one that is higher gains the second one. With a rate of
  // 4 and a burst of 16383 the ages 0 to 3 give four different levels as
  // long as the unit time's low 11 bits stand below those of the last update.
  task automatic test_sessions();
    // unit time of each pass, with the bit-11 changes since the previous
    // pass and the level expected
    longint passes [7] = '{3584,    // after reset  16383
                           3840,    // 0            1024
                           5376,    // 1            6144
                           9216,    // 2            15360
                           15104,   // 3            16383
                           23040,   // 4            16383
                           33024};  // 5            16383
    time_step = 0;
    for (int s = 0; s < 256; s++)
      for (int d = 0; d < 2; d++)
        write_session(d, 8'(s), session_word(ALWAYS, 0, 4, 16383));
    set_enable(2'b11);

    foreach (passes[n]) begin
      advance_ticks(passes[n] * 16 + 8 - absolute_time);
      if (n == 2)
        read_all_buckets();
      probe_all_sessions();
    end

    // ages after a core reset, with the buckets kept from the last pass
    drain();
    check_counters();
    set_enable(2'b00);
    wait_cycles(10);
    reset_pulse(4);
    wait_cycles(10);
    time_step = 0;
    set_enable(2'b11);
    advance_ticks(128 * 16 + 8 - absolute_time);
    probe_all_sessions();
    latency_probe();
  endtask

  // Two probes of each session on both streams, in a different order on each
  task automatic probe_all_sessions();
    trigger_t t;
    t.valid = 1;
    t.length = 1;
    for (int pass = 0; pass < 2; pass++)
      for (int j = 0; j < 256; j++)
        for (int d = 0; d < 2; d++) begin
          t.session = 8'(37 * j + 128 * d);
          t.take_all = pass == 0;
          directed[d].push_back(t);
        end
    wait_directed();
    wait_cycles(20);
  endtask

  // An idle stream carries the session of the last register access down its
  // pipeline, and that must leave the session's age alone
  task automatic read_all_buckets();
    for (int s = 0; s < 256; s++)
      for (int d = 0; d < 2; d++)
        check_register(bucket_address(d, 8'(s)));
  endtask

  // R4, R6, table access on a disabled stream under load, staging error
  task automatic test_tables();
    bit [31:0] data;
    bit [7:0] sessions [$] = '{10, 11, 12, 13};
    longint window_begin;
    setup_open(sessions);
    time_step = 1;
    length_min = 64;
    length_max = 200;

    // one field changed, whole word read back
    write_session(0, 20, session_word(32'h11223344, 32'hFFFF_C123, 32'hABCD_E012, 32'h9876_5432));
    check_session(0, 20);
    write_session(0, 20, session_word(32'h11223344, 32'hFFFF_C123, 32'hABCD_E012, 32'h0006_0000));
    check_session(0, 20);
    write_register(session_address(0, 20, 1), 32'h77);
    write_register(session_address(0, 20, 3), 32'h0);
    check_register(PART_STATUS);
    check_session(0, 20);
    write_register(session_address(0, 20, 3), 32'h0);
    check_register(PART_STATUS);
    write_register(PART_STATUS, 32'h4);
    check_register(PART_STATUS);

    // disabled stream with a trigger every cycle: every cycle is an idle slot
    traffic_sessions[0] = sessions;
    traffic_sessions[1] = sessions;
    traffic_mode[0] = 1;
    traffic_mode[1] = 1;
    wait_cycles(10);
    write_session(1, 21, session_word(32'h5555AAAA, 100, 33, 44));
    write_session(1, 22, session_word(32'h0F0F0F0F, 200, 55, 66));
    check_session(1, 21);
    check_session(1, 22);
    write_bucket(1, 21, 777);
    check_register(bucket_address(1, 21));
    check_register(PART_STATUS);

    // enabled stream under full load: the old word never samples, the new one always
    write_session(0, 30, open_session(NEVER, 0));
    write_bucket(0, 30, 20'hFFFFF);
    write_session(0, 31, session_word(32'hA1A1A1A1, 32'h11, 32'h22, 32'h33));
    write_bucket(0, 32, 20'h4321);
    set_enable(2'b01);
    traffic_sessions[0] = '{30};
    wait_cycles(50);

    // a read and a bucket write find no idle slot
    access(0, session_address(0, 30, 0), 0, data, 1);
    access(1, bucket_address(0, 32), 32'h12345, data, 1);
    check_register(PART_STATUS);

    // commit under load goes to the pending buffer and takes effect
    for (int w = 0; w < 3; w++)
      write_register(session_address(0, 30, w), open_session(ALWAYS, 0) >> (32 * w));
    window_begin = edge_count;
    access(1, session_address(0, 30, 3), 32'h5A5_FFFFF, data, 0, 1, 1, 2'b01);
    check_window(0, window_begin, ack_edge, 1);
    wait_cycles(300);

    // a second commit finds the pending buffer full and times out
    for (int w = 0; w < 3; w++)
      write_register(session_address(0, 31, w), open_session(ALWAYS, 0) >> (32 * w));
    access(1, session_address(0, 31, 3), 32'h5A5_FFFFF, data, 1);
    check_register(PART_STATUS);
    write_register(PART_STATUS, 32'hF);
    check_register(PART_STATUS);

    // one idle cycle drains the pending word; the accesses that timed out
    // left their session and bucket as they were
    traffic_mode[0] = 0;
    wait_cycles(3);
    traffic_mode[0] = 1;
    wait_cycles(3);
    traffic_mode[0] = 0;
    check_session(0, 31);
    check_register(bucket_address(0, 32));
    traffic_mode[0] = 1;
    wait_cycles(3);

    // the new commit now goes through under load
    write_session(0, 31, open_session(NEVER, 0));
    traffic_mode[0] = 0;
    wait_cycles(20);
    check_session(0, 30);
    check_session(0, 31);
    check_register(bucket_address(0, 30));
    // the same time-out on the egress stream
    traffic_sessions[1] = '{10};
    set_enable(2'b11, 1);
    wait_cycles(20);
    access(0, session_address(1, 11, 2), 0, data, 1);
    check_register(PART_STATUS);
    write_register(PART_STATUS, 32'h2);
    traffic_mode[1] = 0;
    wait_cycles(20);
    check_session(1, 11);
    write_register(PART_SEED + 1, 32'h0);
    latency_probe();
  endtask

  // Triggers from the request to the acknowledge were marked optional.
  // Those more than 9 cycles before the acknowledge must still follow the
  // old setting: no descriptor when the new one is on, one when it is off.
  // The wait lets every optional descriptor out first.
  task automatic check_window(int d, longint window_begin, longint ack, bit new_gives_descriptor);
    mir_stream_model stream;
    int handle;
    bit seen;
    wait_cycles(40);
    stream = model.streams[d];
    for (int i = 0; i < stream.expected.size(); i++) begin
      if (!stream.expected[i].optional)
        continue;
      handle = int'(stream.expected[i].fields[84:65]);
      seen = monitor[d].seen_handle.exists(handle);
      if (!trigger_edge[d].exists(handle) || trigger_edge[d][handle] < window_begin ||
          trigger_edge[d][handle] >= ack - 9)
        continue;
      if (seen == new_gives_descriptor)
        fail($sformatf("stream %0d: trigger at edge %0d, %0d cycles before the acknowledge, %s",
                       d, trigger_edge[d][handle], ack - trigger_edge[d][handle],
                       seen ? "used the new setting" : "did not use the old setting"));
    end
  endtask

  // Queue full, drops and drop fields, sequence numbers, ready toggling
  task automatic test_backpressure();
    bit [7:0] sessions [$] = '{1, 2, 3};
    int unsigned start_count [2];
    int depth [2];
    setup_open(sessions);
    set_enable(2'b11);
    time_step = 2;
    length_min = 64;
    length_max = 700;
    for (int d = 0; d < 2; d++)
      monitor[d].allow_drops = 1;

    // ready low: the queue and the output register fill, the rest is dropped
    for (int round = 0; round < 2; round++) begin
      ready_mode[0] = 2;
      ready_mode[1] = 2;
      wait_cycles(4);
      for (int d = 0; d < 2; d++) begin
        start_count[d] = transfers[d];
        for (int i = 0; i < 60; i++)
          push_trigger(d, 1, 8'(1 + i % 3), 14'(100 + i));
      end
      wait_directed();
      wait_cycles(20);
      ready_mode[0] = 0;
      ready_mode[1] = 0;
      wait_cycles(40);
      for (int d = 0; d < 2; d++) begin
        depth[d] = int'(transfers[d] - start_count[d]) - 1;
        $display("round %0d stream %0d: %0d descriptors held with ready low", round, d, depth[d] + 1);
      end
      if (depth[0] != depth[1])
        fail($sformatf("the two streams held %0d and %0d descriptors", depth[0] + 1, depth[1] + 1));
      if (depth[0] < 1)
        fail("no descriptor held while ready was low");
      // one more descriptor carries the count of the 60 - depth - 1 drops
      for (int d = 0; d < 2; d++)
        push_trigger(d, 1, 1, 14'd99);
      wait_directed();
      wait_cycles(20);
      if (monitor[0].most_drops_field != 31)
        fail("the drop field did not saturate at 31");
    end

    // a conforming descriptor dropped for a full queue is still charged
    write_session(0, 9, session_word(ALWAYS, 0, 2, 20000));
    write_bucket(0, 9, 20000);
    time_step = 0;
    ready_mode[0] = 2;
    wait_cycles(4);
    for (int i = 0; i < 40; i++)
      push_trigger(0, 1, 9, 300);
    wait_directed();
    wait_cycles(20);
    check_register(bucket_address(0, 9));
    ready_mode[0] = 0;
    wait_cycles(30);
    for (int i = 0; i < 30; i++)
      push_trigger(0, 1, 9, 300);
    wait_directed();
    wait_cycles(30);
    check_register(bucket_address(0, 9));
    time_step = 2;

    // ready toggling under random and full traffic
    traffic_sessions[0] = sessions;
    traffic_sessions[1] = sessions;
    traffic_mode[0] = 2;
    traffic_mode[1] = 1;
    traffic_percent[0] = 70;
    ready_mode[0] = 1;
    ready_mode[1] = 1;
    ready_percent = 60;
    wait_cycles(4000);
    ready_percent = 95;
    traffic_percent[0] = 50;
    wait_cycles(3000);
    ready_percent = 20;
    wait_cycles(2000);
    drain();
    latency_probe();
  endtask

  // Core reset alone in mid-traffic, trigger and access right after it
  task automatic test_reset();
    bit [7:0] sessions [$] = '{3, 4, 5};
    bit [31:0] data;
    setup_open(sessions);
    write_session(0, 40, session_word(32'hCAFEF00D, 123, 456, 789));
    wait_cycles(4);
    check_session(0, 40);
    set_enable(2'b11);
    time_step = 3;
    length_min = 64;
    length_max = 1000;
    traffic_sessions[0] = sessions;
    traffic_sessions[1] = sessions;
    traffic_mode[0] = 2;
    traffic_mode[1] = 1;
    traffic_percent[0] = 50;
    ready_mode[0] = 1;
    ready_mode[1] = 0;
    ready_percent = 70;
    for (int d = 0; d < 2; d++)
      monitor[d].allow_drops = 1;
    wait_cycles(800);

    // reset with everything in flight; triggers stay valid throughout, and
    // a read is requested in the first cycle after the reset ends
    traffic_mode[0] = 1;
    reset_pulse(6);
    for (int d = 0; d < 2; d++)
      monitor[d].allow_drops = 0;
    ready_mode[0] = 0;
    access(0, PART_SEED, 0, data);
    wait_cycles(30);
    traffic_mode[0] = 0;
    traffic_mode[1] = 0;
    wait_cycles(5);
    check_register(PART_CTRL);
    check_register(PART_STATUS);
    check_register(PART_TIME_SCALE);
    check_register(PART_SEED + 1);
    for (int d = 0; d < 2; d++)
      for (int c = 0; c < 5; c++)
        check_register(counter_address(d, c));
    check_session(0, 40);

    // tables are rewritten after a core reset
    setup_open(sessions);
    set_enable(2'b11);
    traffic_mode[0] = 2;
    traffic_mode[1] = 2;
    traffic_percent[0] = 40;
    traffic_percent[1] = 40;
    wait_cycles(1500);

    // a second reset, released with the triggers valid in every cycle
    traffic_mode[0] = 1;
    traffic_mode[1] = 1;
    reset_pulse(3);
    wait_cycles(40);
    traffic_mode[0] = 0;
    traffic_mode[1] = 0;
    wait_cycles(5);
    for (int d = 0; d < 2; d++)
      check_register(counter_address(d, COUNT_TRIGGERS));
    latency_probe();
  endtask

  // R9: triggers from the first cycle, streams enabled one at a time
  task automatic test_enable();
    bit [7:0] sessions [$] = '{0, 7, 99, 200};
    time_step = 1;
    length_min = 64;
    length_max = 1500;
    traffic_sessions[0] = sessions;
    traffic_sessions[1] = sessions;
    traffic_mode[0] = 1;
    traffic_mode[1] = 1;
    reset_pulse(4);
    wait_cycles(300);
    traffic_mode[0] = 0;
    traffic_mode[1] = 0;
    wait_cycles(3);
    for (int d = 0; d < 2; d++)
      check_register(counter_address(d, COUNT_TRIGGERS));
    check_register(PART_SEED);
    check_register(PART_SEED + 1);
    traffic_mode[0] = 1;
    traffic_mode[1] = 1;

    // tables written under load on the disabled streams
    setup_open(sessions);
    check_register(PART_STATUS);

    // ingress only
    set_enable(2'b01, 1);
    wait_cycles(400);
    if (transfers[1] != 0)
      fail("egress descriptors while only ingress was enabled");
    if (transfers[0] < 300)
      fail($sformatf("only %0d ingress descriptors after the enable", transfers[0]));

    // then egress, then ingress off
    set_enable(2'b11, 1);
    wait_cycles(400);
    set_enable(2'b10, 1);
    wait_cycles(400);
    traffic_mode[0] = 0;
    traffic_mode[1] = 0;
    wait_cycles(30);

    // the draws in the switch windows are free, so the LFSRs are reloaded
    write_register(PART_SEED, 32'h600DF00D);
    write_register(PART_SEED + 1, 32'h0);
    latency_probe();
  endtask

  // Random traffic, lengths, ready and time
  task automatic test_random();
    bit [7:0] sessions [$];
    bit [31:0] threshold;
    for (int i = 0; i < 12; i++)
      sessions.push_back(8'($urandom_range(255)));
    foreach (sessions[i])
      for (int d = 0; d < 2; d++) begin
        threshold = ($urandom_range(3) == 0) ? ALWAYS : $urandom();
        write_session(d, sessions[i], session_word(threshold, $urandom_range(3) == 0 ? 0 : $urandom(),
                                                   $urandom_range(200), $urandom_range(200000)));
        write_bucket(d, sessions[i], 20'($urandom()));
      end
    write_register(PART_SEED, $urandom());
    write_register(PART_SEED + 1, $urandom());
    set_enable(2'b11);
    traffic_sessions[0] = sessions;
    traffic_sessions[1] = sessions;
    for (int d = 0; d < 2; d++)
      monitor[d].allow_drops = 1;
    for (int phase = 0; phase < 8; phase++) begin
      time_step = $urandom_range(40);
      length_min = $urandom_range(2000);
      length_max = length_min + $urandom_range(14000);
      if (length_max > 16383)
        length_max = 16383;
      traffic_mode[0] = $urandom_range(2);
      traffic_mode[1] = $urandom_range(2);
      traffic_percent[0] = $urandom_range(100);
      traffic_percent[1] = $urandom_range(100);
      ready_mode[0] = $urandom_range(1);
      ready_mode[1] = $urandom_range(1);
      ready_percent = $urandom_range(30, 100);
      wait_cycles(1500);
    end
    drain();
    foreach (sessions[i])
      for (int d = 0; d < 2; d++)
        check_register(bucket_address(d, sessions[i]));
    latency_probe();
  endtask

  initial begin
    errors = 0;
    edge_count = 0;
    model = new(2'd2);
    monitor[0] = new("ingress");
    monitor[1] = new("egress");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    part_id = 2'd2;
    rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    cfg_req = 0;
    cfg_write = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    trig_ig_valid = 0;
    trig_eg_valid = 0;
    desc_ig_ready = 1;
    desc_eg_ready = 1;
    for (int d = 0; d < 2; d++) begin
      traffic_mode[d] = 0;
      traffic_percent[d] = 0;
      ready_mode[d] = 0;
      next_handle[d] = 20'(16 * d + 1);
      last_transfer_edge[d] = 0;
      last_ready_low[d] = 0;
      transfers[d] = 0;
    end
    ready_percent = 100;
    length_min = 64;
    length_max = 64;
    time_step = 1;
    time_jump = 0;
    absolute_time = 'h100;
    in_reset = 1;
    accepting = 0;
    accept_from = 1 << 40;
    worst_latency = 0;
    latency_samples = 0;
    reset_seen_edge = 0;
    access_active = 0;
    access_write = 0;
    access_address = 0;
    access_data = 0;
    access_expect_timeout = 0;
    access_check = 0;
    access_applied_early = 0;
    access_optional = 0;
    access_edge = 0;
    ack_edge = 0;
    ack_data = 0;
    ack_count = 0;
    for (int d = 0; d < 2; d++) begin
      previous_valid[d] = 0;
      previous_transfer[d] = 0;
    end

    wait_cycles(5);
    rst_n = 1;
    wait_cycles(3);

    case (test_name)
      "smoke": test_smoke();
      "sampling": test_sampling();
      "policer": test_policer();
      "idle": test_idle();
      "tables": test_tables();
      "ages": test_ages();
      "sessions": test_sessions();
      "backpressure": test_backpressure();
      "reset": test_reset();
      "enable": test_enable();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
