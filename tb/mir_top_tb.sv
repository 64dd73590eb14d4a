// Self-checking testbench of the mir_top block
`timescale 1ns/1ps

module mir_top_tb;
  import mir_model_pkg::*;

  // Ports; stream i is pipeline i / 2, ingress for even i and egress for odd
  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         trig_valid [8];
  logic [7:0]   trig_session [8];
  logic [13:0]  trig_length [8];
  logic [19:0]  trig_handle [8];
  logic [15:0]  trig_timestamp [8];
  wire          mirror0_valid;
  wire  [111:0] mirror0_data;
  logic         mirror0_credit;
  wire          mirror1_valid;
  wire  [111:0] mirror1_data;
  logic         mirror1_credit;
  logic         csr_req;
  logic         csr_write;
  logic [15:0]  csr_addr;
  logic [31:0]  csr_wdata;
  wire          csr_ack;
  wire  [31:0]  csr_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [36:0]  scan_in;
  wire  [36:0]  scan_out;

  mir_top dut (
    .clk               (clk),
    .reg_clk           (reg_clk),
    .rst_n             (rst_n),
    .reg_rst_n         (reg_rst_n),
    .trig_ig0_valid     (trig_valid[0]),
    .trig_ig0_session   (trig_session[0]),
    .trig_ig0_length    (trig_length[0]),
    .trig_ig0_handle    (trig_handle[0]),
    .trig_ig0_timestamp (trig_timestamp[0]),
    .trig_ig1_valid     (trig_valid[2]),
    .trig_ig1_session   (trig_session[2]),
    .trig_ig1_length    (trig_length[2]),
    .trig_ig1_handle    (trig_handle[2]),
    .trig_ig1_timestamp (trig_timestamp[2]),
    .trig_ig2_valid     (trig_valid[4]),
    .trig_ig2_session   (trig_session[4]),
    .trig_ig2_length    (trig_length[4]),
    .trig_ig2_handle    (trig_handle[4]),
    .trig_ig2_timestamp (trig_timestamp[4]),
    .trig_ig3_valid     (trig_valid[6]),
    .trig_ig3_session   (trig_session[6]),
    .trig_ig3_length    (trig_length[6]),
    .trig_ig3_handle    (trig_handle[6]),
    .trig_ig3_timestamp (trig_timestamp[6]),
    .trig_eg0_valid     (trig_valid[1]),
    .trig_eg0_session   (trig_session[1]),
    .trig_eg0_length    (trig_length[1]),
    .trig_eg0_handle    (trig_handle[1]),
    .trig_eg0_timestamp (trig_timestamp[1]),
    .trig_eg1_valid     (trig_valid[3]),
    .trig_eg1_session   (trig_session[3]),
    .trig_eg1_length    (trig_length[3]),
    .trig_eg1_handle    (trig_handle[3]),
    .trig_eg1_timestamp (trig_timestamp[3]),
    .trig_eg2_valid     (trig_valid[5]),
    .trig_eg2_session   (trig_session[5]),
    .trig_eg2_length    (trig_length[5]),
    .trig_eg2_handle    (trig_handle[5]),
    .trig_eg2_timestamp (trig_timestamp[5]),
    .trig_eg3_valid     (trig_valid[7]),
    .trig_eg3_session   (trig_session[7]),
    .trig_eg3_length    (trig_length[7]),
    .trig_eg3_handle    (trig_handle[7]),
    .trig_eg3_timestamp (trig_timestamp[7]),
    .mirror0_valid     (mirror0_valid),
    .mirror0_data      (mirror0_data),
    .mirror0_credit    (mirror0_credit),
    .mirror1_valid     (mirror1_valid),
    .mirror1_data      (mirror1_data),
    .mirror1_credit    (mirror1_credit),
    .csr_req           (csr_req),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Clocks: clk from +period_ns, reg_clk at 5.0 ns with an unrelated phase.
  // Only the reg_reset_ratio run changes the half periods or stretches a
  // phase, and a stretch applies to one half period.
  real period_ns;
  real clk_half_ns;
  real clk_stretch_ns = 0.0;
  real reg_half_ns = 2.5;
  real reg_stretch_ns = 0.0;
  string test_name;
  int unsigned seed;

  initial begin
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    clk_half_ns = period_ns / 2.0;
    forever begin
      #(clk_half_ns + clk_stretch_ns) clk = ~clk;
      clk_stretch_ns = 0.0;
    end
  end

  initial begin
    reg_clk = 0;
    #1.37;
    forever begin
      #(reg_half_ns + reg_stretch_ns) reg_clk = ~reg_clk;
      reg_stretch_ns = 0.0;
    end
  end

  // Watchdog, longer for the runs that write every session or slow the clocks
  initial begin
    #1;
    #(period_ns * (test_name == "sessions" || test_name == "reg_reset_ratio" ? 900000.0 : 300000.0));
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  mir_top_model model;
  mir_stream_checker monitor [8];
  int errors;
  int error_limit = 20;
  longint edge_count;

  // Printed with every error while set
  string trial_note;

  function automatic void fail(string message);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, message);
    if (trial_note != "")
      $display("ERROR   in %s", trial_note);
    if (errors >= error_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Trigger stimulus, owned by the clk process
  int traffic_mode [8];          // 0 none, 1 every cycle, 2 random
  int traffic_percent [8];
  bit [7:0] traffic_sessions [8][$];
  bit [7:0] directed [8][$];

  // Age probes: a trigger that costs the whole expected bucket level, or 1
  typedef struct {
    bit [7:0] session;
    bit take_all;
  } probe_t;
  probe_t probes [8][$];
  int probe_spacing;
  int length_min;
  int length_max;
  longint time_step;
  longint absolute_time;
  bit [19:0] next_handle [8];
  longint trigger_edge [8][int];
  bit drive_in_reset;
  longint trigger_cycles_all;

  // Core reset as seen at the pin
  bit in_reset;
  longint reset_fall_edge;
  longint accept_from;

  // Packet buffer side of each output
  int outstanding [2];
  int limit_during_write [2];
  bit credit_return;
  int credit_delay_min;
  int credit_delay_max;
  longint credit_due [2][$];
  bit credit_drive [2];
  bit stray_credit [2];
  int unsigned sent [2];
  longint window_start;
  longint window_end;
  longint window_words;
  int last_version [2][256];

  // Reorder per stream: words leave in sequence order on each output only
  bit [111:0] held [8][int];
  longint word_edge [8][int];
  longint last_word_edge [8];
  int worst_gap [8];
  longint gap_from;
  int unsigned stream_words [8];

  // Register access in flight
  bit access_active;
  bit access_write;
  bit [15:0] access_address;
  bit [31:0] access_data;
  bit access_check;
  bit access_expect_timeout;
  bit access_applied_early;
  bit [7:0] access_optional;
  bit [31:0] ack_data;
  int ack_count;
  bit previous_req;
  bit previous_ack;
  int reg_reset_edges;
  int reg_low_edges;

  // Register view of the core state at the acknowledge
  function automatic bit [31:0] expected_read(bit [15:0] address);
    int unsigned dropped [2];
    int unsigned descriptors [2];
    bit [31:0] value;
    int p;
    p = int'(address[15:13]);
    if (p < 4) begin
      for (int d = 0; d < 2; d++) begin
        dropped[d] = monitor[2 * p + d].dropped;
        descriptors[d] = monitor[2 * p + d].emitted;
      end
      value = model.parts[p].read(address[12:0], dropped, descriptors);
      for (int d = 0; d < 2; d++)
        if (address[12:0] == counter_address(d, COUNT_SAMPLED))
          value -= model.stream(2 * p + d).optional_conforming - monitor[2 * p + d].optional_seen -
                   monitor[2 * p + d].optional_dropped;
      return value;
    end
    if (p > 4)
      return 0;
    case (address[12:0])
      TOP_ID: return BLOCK_ID;
      TOP_STATUS: return {30'd0, model.credit_error[1], model.credit_error[0]};
      TOP_LIMIT, TOP_LIMIT + 13'd1: return {24'd0, model.limit[address[0]]};
      TOP_OUTSTANDING, TOP_OUTSTANDING + 13'd1: return outstanding[address[0]];
      TOP_SENT, TOP_SENT + 13'd1: return sent[address[0]];
      default: ;
    endcase
    if (address[12:0] >= TOP_ENCAP && address[12:0] < TOP_ENCAP + 13'h100)
      return model.read_encap(address[7:0]);
    return 0;
  endfunction

  function automatic void apply_write(bit [15:0] address, bit [31:0] data, bit timed_out);
    int p;
    bit direction;
    p = int'(address[15:13]);
    if (p < 4) begin
      if (timed_out) begin
        direction = address[12:0] >= PART_BUCKET_EG ? 1 :
                    address[12:0] >= PART_BUCKET_IG ? 0 : address[12:0] >= PART_SESSION_EG;
        model.parts[p].streams[direction].time_out = 1;
      end else
        model.parts[p].write(address[12:0], data);
      return;
    end
    if (p > 4)
      return;
    case (address[12:0])
      TOP_STATUS: begin
        if (data[0]) model.credit_error[0] = 0;
        if (data[1]) model.credit_error[1] = 0;
      end
      TOP_LIMIT, TOP_LIMIT + 13'd1: model.limit[address[0]] = data[7:0];
      default:
        if (address[12:0] >= TOP_ENCAP && address[12:0] < TOP_ENCAP + 13'h100)
          model.acknowledge_encap(address[7:0]);
    endcase
  endfunction

  // ID fields, each against the model's word
  function automatic void check_id(logic [31:0] data, bit [31:0] expected);
    if (data[31:8] !== expected[31:8])
      fail($sformatf("ID block code (bits 31:8) expected 0x%06h, read 0x%06h", expected[31:8], data[31:8]));
    if (data[7:0] !== expected[7:0])
      fail($sformatf("ID revision (bits 7:0) expected 0x%02h, read 0x%02h", expected[7:0], data[7:0]));
  endfunction

  // A pulse that falls and rises between two reg_clk edges is never seen
  // low by the monitor below, but still resets the port at the third edge.
  always @(negedge reg_rst_n)
    reg_reset_edges = 0;

  // Register port monitor and acknowledge handling
  always @(posedge reg_clk) begin
    bit [31:0] expected;
    if (!reg_rst_n)
      reg_reset_edges = 0;
    else if (reg_reset_edges < 100)
      reg_reset_edges++;
    if (!reg_rst_n && reg_low_edges >= 4 && csr_ack !== 1'b0)
      fail("csr_ack high during the register reset");
    reg_low_edges = reg_rst_n ? 0 : reg_low_edges + 1;
    if (reg_reset_edges > 6 && previous_req && previous_ack && csr_ack !== 1'b1)
      fail("csr_ack fell while csr_req was still high");
    if (reg_rst_n && csr_ack === 1'b1 && !previous_ack) begin
      if (!access_active) begin
        fail("csr_ack without an access");
      end else begin
        if (access_write) begin
          if (!access_applied_early)
            apply_write(access_address, access_data, access_expect_timeout);
        end else begin
          expected = access_expect_timeout ? 32'd0 : expected_read(access_address);
          if (access_expect_timeout)
            apply_write(access_address, 0, 1);
          if (access_check && access_address == {3'd4, TOP_ID} && !access_expect_timeout)
            check_id(csr_rdata, expected);
          else if (access_check && csr_rdata !== expected)
            fail($sformatf("read of 0x%04h returned 0x%08h, expected 0x%08h", access_address, csr_rdata, expected));
        end
        for (int i = 0; i < 8; i++)
          if (access_optional[i])
            model.stream(i).mark_optional = 0;
        if (access_address == {3'd4, TOP_LIMIT} || access_address == {3'd4, TOP_LIMIT + 13'd1})
          limit_during_write[access_address[0]] = -1;
        ack_data = csr_rdata;
        access_active = 0;
      end
      ack_count++;
    end
    previous_req = csr_req;
    previous_ack = csr_ack === 1'b1;
  end

  // Mirror outputs and packet buffer
  task automatic observe_output(int k, bit valid, bit [111:0] word);
    int stream;
    int limit;
    bit [15:0] sequence_number;
    int handle;
    int index;
    int version;
    expected_t entry;
    string message;

    if (credit_drive[k]) begin
      if (outstanding[k] > 0)
        outstanding[k]--;
      else if (!in_reset)
        model.credit_error[k] = 1;
    end

    if (!valid)
      return;

    // outputs are judged only once the reset has acted; words in the five
    // edges after a later fall still belong to the old traffic
    if (in_reset && edge_count > reset_fall_edge + 5) begin
      fail($sformatf("mirror%0d word during reset", k));
      return;
    end
    if (in_reset && reset_fall_edge == 0)
      return;
    if (!in_reset && edge_count < accept_from - 2) begin
      fail($sformatf("mirror%0d word before the core came out of reset", k));
      return;
    end
    limit = model.limit[k];
    if (limit_during_write[k] > limit)
      limit = limit_during_write[k];
    if (outstanding[k] >= limit)
      fail($sformatf("mirror%0d sent with %0d words outstanding against a limit of %0d", k, outstanding[k], limit));
    outstanding[k]++;
    sent[k]++;
    if (edge_count >= window_start && edge_count < window_end)
      window_words++;
    if (credit_return && !in_reset)
      credit_due[k].push_back(edge_count + $urandom_range(credit_delay_max, credit_delay_min));

    stream = 2 * int'(word[95:94]) + int'(word[93]);
    monitor[stream].index(model.stream(stream));
    handle = int'(word[84:65]);
    if (!monitor[stream].index_of_handle.exists(handle)) begin
      fail($sformatf("mirror%0d word matches no conforming trigger: %s", k, descriptor_text(word[95:0])));
      return;
    end

    // pointer of the entry's version or of a later write, never older than
    // what this output already carried for the session
    index = monitor[stream].index_of_handle[handle];
    entry = model.stream(stream).expected[index];
    version = entry.encap_version;
    if (last_version[k][word[92:85]] > version)
      version = last_version[k][word[92:85]];
    version = model.encap_match(word[92:85], word[93], version, word[111:96]);
    if (version < 0)
      fail($sformatf("mirror%0d pointer 0x%04h for session %0d not allowed (trigger saw version %0d): %s", k,
                     word[111:96], word[92:85], entry.encap_version, descriptor_text(word[95:0])));
    else
      last_version[k][word[92:85]] = version;

    sequence_number = word[20:5];
    if (held[stream].exists(int'(sequence_number)))
      fail($sformatf("stream %0d sequence %0d seen twice", stream, sequence_number));
    held[stream][int'(sequence_number)] = word;
    word_edge[stream][int'(sequence_number)] = edge_count;
    while (held[stream].exists(int'(monitor[stream].next_sequence))) begin
      sequence_number = monitor[stream].next_sequence;
      if (edge_count >= gap_from && last_word_edge[stream] >= gap_from &&
          int'(word_edge[stream][int'(sequence_number)] - last_word_edge[stream]) > worst_gap[stream])
        worst_gap[stream] = int'(word_edge[stream][int'(sequence_number)] - last_word_edge[stream]);
      last_word_edge[stream] = word_edge[stream][int'(sequence_number)];
      message = monitor[stream].observe(model.stream(stream), held[stream][int'(sequence_number)][95:0]);
      if (message != "")
        fail(message);
      held[stream].delete(int'(sequence_number));
      word_edge[stream].delete(int'(sequence_number));
      stream_words[stream]++;
      if (held[stream].num() == 0)
        break;
    end
  endtask

  function automatic bit accepting_next();
    return !in_reset && edge_count + 1 >= accept_from;
  endfunction

  always @(posedge clk) begin
    bit valid;
    bit [7:0] session;
    bit [13:0] length;
    bit next_credit [2];
    probe_t probe;
    longint level;

    edge_count++;
    observe_output(0, mirror0_valid === 1'b1, mirror0_data);
    observe_output(1, mirror1_valid === 1'b1, mirror1_data);

    // credits for the next edge
    for (int k = 0; k < 2; k++) begin
      next_credit[k] = 0;
      if (stray_credit[k]) begin
        next_credit[k] = 1;
        stray_credit[k] = 0;
      end else if (credit_due[k].size() > 0 && credit_due[k][0] <= edge_count) begin
        void'(credit_due[k].pop_front());
        next_credit[k] = 1;
      end
      credit_drive[k] = next_credit[k];
    end
    mirror0_credit <= next_credit[0];
    mirror1_credit <= next_credit[1];

    // triggers for the next edge
    absolute_time += time_step;
    for (int i = 0; i < 8; i++) begin
      valid = 0;
      session = 0;
      length = 14'($urandom_range(length_max, length_min));
      if (probes[i].size() > 0) begin
        if (edge_count % probe_spacing == 0) begin
          probe = probes[i].pop_front();
          valid = 1;
          session = probe.session;
          length = 1;
          if (probe.take_all) begin
            level = model.stream(i).bucket_level(session, model.stream(i).current_word(session));
            length = 14'(level < 1 ? 1 : level > 16383 ? 16383 : level);
          end
        end
      end else if (directed[i].size() > 0) begin
        valid = 1;
        session = directed[i].pop_front();
        length = 14'(1 + session % 3);
      end else if (traffic_mode[i] == 1 || (traffic_mode[i] == 2 && $urandom_range(99) < traffic_percent[i])) begin
        valid = 1;
        session = traffic_sessions[i][$urandom_range(traffic_sessions[i].size() - 1)];
      end
      // the two edges before the partitions accept again are left quiet
      if (!accepting_next() && !(in_reset && drive_in_reset))
        valid = 0;
      if (in_reset && edge_count + 1 >= accept_from - 2)
        valid = 0;
      trig_valid[i] <= valid;
      trig_session[i] <= session;
      trig_length[i] <= length;
      trig_handle[i] <= next_handle[i];
      trig_timestamp[i] <= absolute_time[15:0];
      if (accepting_next()) begin
        model.stream(i).cycle(valid, session, length, next_handle[i], absolute_time[15:0]);
        if (valid)
          trigger_edge[i][int'(next_handle[i])] = edge_count + 1;
      end
      if (valid)
        next_handle[i]++;
    end
    if (accepting_next() && traffic_mode.sum() == 8)
      trigger_cycles_all++;
  end

  // Register master: four-phase handshake on reg_clk. With early set the
  // model takes the write at the request, and the triggers of the streams in
  // optional_mask between request and acknowledge may go either way.
  task automatic csr(bit write, bit [15:0] address, bit [31:0] data, output bit [31:0] rdata,
                     input bit expect_timeout = 0, input bit check = 1, input bit early = 0,
                     input bit [7:0] optional_mask = 0);
    int start;
    @(negedge reg_clk);
    if (early)
      apply_write(address, data, 0);
    if (write && address[15:13] == 3'd4 && address[12:0] >= TOP_ENCAP && address[12:0] < TOP_ENCAP + 13'h100)
      model.request_encap(address[7:0], data);
    for (int i = 0; i < 8; i++)
      if (optional_mask[i])
        model.stream(i).mark_optional = 1;
    start = ack_count;
    raise_request(write, address, data, check, expect_timeout, early, optional_mask);
    complete_access(address, start, rdata);
  endtask

  // Waits for the acknowledge after raise_request, then ends the handshake
  task automatic complete_access(bit [15:0] address, int start, output bit [31:0] rdata);
    int waited;
    waited = 0;
    while (ack_count == start) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no csr_ack for access to 0x%04h", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
    rdata = ack_data;
    csr_req = 0;
    while (csr_ack !== 1'b0) begin
      @(negedge reg_clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("csr_ack stuck high after access to 0x%04h", address));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // Called at a reg_clk negedge, or at any time in the reg_reset_ratio run;
  // the acknowledge is handled by the monitor
  task automatic raise_request(bit write, bit [15:0] address, bit [31:0] data, bit check = 1,
                               bit expect_timeout = 0, bit early = 0, bit [7:0] optional_mask = 0);
    access_active = 1;
    access_write = write;
    access_address = address;
    access_data = data;
    access_check = check;
    access_expect_timeout = expect_timeout;
    access_applied_early = early;
    access_optional = optional_mask;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
  endtask

  task automatic write_register(bit [15:0] address, bit [31:0] data);
    bit [31:0] unused;
    csr(1, address, data, unused);
  endtask

  task automatic check_register(bit [15:0] address);
    bit [31:0] unused;
    csr(0, address, 0, unused);
  endtask

  function automatic bit [15:0] part_address(int stream, bit [12:0] address);
    return {3'(stream / 2), address};
  endfunction

  function automatic bit [15:0] top_address(bit [12:0] address);
    return {3'd4, address};
  endfunction

  task automatic write_session(int stream, bit [7:0] session, bit [127:0] word);
    for (int w = 0; w < 4; w++)
      write_register(part_address(stream, session_address(stream % 2, session, w)), word[32 * w +: 32]);
  endtask

  task automatic check_session(int stream, bit [7:0] session);
    for (int w = 0; w < 4; w++)
      check_register(part_address(stream, session_address(stream % 2, session, w)));
  endtask

  task automatic write_bucket(int stream, bit [7:0] session, bit [19:0] tokens);
    bit [30:0] unit;
    unit = model.stream(stream).unit_time();
    write_register(part_address(stream, bucket_address(stream % 2, session)), {unit[11:0], tokens});
  endtask

  int encap_serial;

  task automatic write_encap(bit [7:0] session);
    encap_serial++;
    write_register(top_address(TOP_ENCAP + 13'(session)), {4'hE, 12'(encap_serial), 4'h1, 12'(encap_serial)});
  endtask

  localparam bit [31:0] ALWAYS = 32'hFFFFFFFF;

  function automatic bit [127:0] open_session(bit [7:0] session);
    return session_word(ALWAYS, {18'h2A5A5, session % 2 == 0 ? 14'd0 : 14'(96 + session)}, {12'hC3C, 20'hFFFFF},
                        {12'h5A5, 20'hFFFFF});
  endfunction

  // Tables of the given streams and sessions, with every encap entry used
  task automatic setup_open(bit [7:0] streams, bit [7:0] sessions [$]);
    foreach (sessions[j]) begin
      write_encap(sessions[j]);
      for (int i = 0; i < 8; i++)
        if (streams[i]) begin
          write_session(i, sessions[j], open_session(sessions[j]));
          write_bucket(i, sessions[j], 20'hFFFFF);
        end
    end
  endtask

  task automatic set_enable(int pipeline, bit [1:0] mask, bit under_traffic = 0);
    bit [31:0] unused;
    bit [1:0] current;
    bit [1:0] changing;
    bit [7:0] optional_mask;
    longint request_edge;
    current = {model.parts[pipeline].streams[1].enable, model.parts[pipeline].streams[0].enable};
    changing = under_traffic ? (current ^ mask) : 2'b00;
    optional_mask = 8'(changing) << (2 * pipeline);
    request_edge = edge_count;
    csr(1, {3'(pipeline), PART_CTRL}, {30'd0, mask}, unused, 0, 1, (current & ~mask) == 0 && changing != 0,
        optional_mask);
    for (int d = 0; d < 2; d++)
      if (changing[d])
        check_window(2 * pipeline + d, request_edge, mask[d]);
  endtask

  // Triggers before the request must follow the old setting
  task automatic check_window(int stream, longint request_edge, bit new_gives_descriptor);
    mir_stream_model model_stream;
    int handle;
    bit seen;
    wait_cycles(200);
    model_stream = model.stream(stream);
    for (int i = 0; i < model_stream.expected.size(); i++) begin
      if (!model_stream.expected[i].optional)
        continue;
      handle = int'(model_stream.expected[i].fields[84:65]);
      seen = monitor[stream].seen_handle.exists(handle);
      if (!trigger_edge[stream].exists(handle) || trigger_edge[stream][handle] > request_edge ||
          trigger_edge[stream][handle] < request_edge - 200)
        continue;
      if (seen == new_gives_descriptor)
        fail($sformatf("stream %0d: trigger at edge %0d, before the request at %0d, %s", stream,
                       trigger_edge[stream][handle], request_edge,
                       seen ? "used the new setting" : "did not use the old setting"));
    end
  endtask

  task automatic set_limit(int k, int value);
    bit [31:0] unused;
    limit_during_write[k] = model.limit[k];
    csr(1, top_address(TOP_LIMIT + 13'(k)), value, unused, 0, 1, 1);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic traffic(bit [7:0] streams, int mode, int percent = 100);
    for (int i = 0; i < 8; i++)
      if (streams[i]) begin
        traffic_mode[i] = mode;
        traffic_percent[i] = percent;
      end
  endtask

  task automatic drain();
    traffic(8'hFF, 0);
    credit_return = 1;
    wait_cycles(20);
    for (int k = 0; k < 2; k++)
      if (model.limit[k] == 0)
        set_limit(k, 32);
    for (int k = 0; k < 2; k++)
      while (credit_due[k].size() > 0 || outstanding[k] > 0) begin
        wait_cycles(50);
        if (credit_due[k].size() == 0 && outstanding[k] > 0) begin
          // words sent while credits were held back
          for (int n = 0; n < outstanding[k]; n++)
            credit_due[k].push_back(edge_count + n);
        end
      end
    wait_cycles(300);
  endtask

  task automatic check_counters(bit [7:0] streams = 8'hFF);
    string message;
    for (int i = 0; i < 8; i++) begin
      message = monitor[i].finish(model.stream(i));
      if (message != "")
        fail(message);
      if (held[i].num() != 0)
        fail($sformatf("stream %0d: %0d words stuck out of sequence, expected sequence %0d", i, held[i].num(),
                       monitor[i].next_sequence));
    end
    for (int i = 0; i < 8; i++)
      if (streams[i]) begin
        if (!monitor[i].uncertain) begin
          for (int c = 0; c < 5; c++)
            check_register(part_address(i, counter_address(i % 2, c)));
        end else
          check_counter_relation(i);
      end
    for (int k = 0; k < 2; k++) begin
      check_register(top_address(TOP_OUTSTANDING + 13'(k)));
      check_register(top_address(TOP_SENT + 13'(k)));
    end
    check_register(top_address(TOP_STATUS));
  endtask

  // A saturated drop field over optional descriptors hides how many were
  // dropped, so only the sum rule and the exact counters are checked
  task automatic check_counter_relation(int i);
    bit [31:0] counts [5];
    bit [31:0] unused;
    for (int c = 0; c < 5; c++)
      csr(0, part_address(i, counter_address(i % 2, c)), 0, counts[c], 0, c == COUNT_TRIGGERS ||
          c == COUNT_POLICED || c == COUNT_DESCRIPTORS);
    if (counts[COUNT_SAMPLED] != counts[COUNT_POLICED] + counts[COUNT_DROPPED] + counts[COUNT_DESCRIPTORS])
      fail($sformatf("stream %0d: SAMPLED %0d is not POLICED %0d + DROPPED %0d + DESCRIPTORS %0d", i,
                     counts[COUNT_SAMPLED], counts[COUNT_POLICED], counts[COUNT_DROPPED], counts[COUNT_DESCRIPTORS]));
  endtask

  // Core reset at the pin. Returns with rst_n high again, at the negedge
  // after the last edge that sees it low.
  task automatic core_reset_pulse(int cycles, bit credits_in_reset = 0);
    @(negedge clk);
    core_reset_assert();
    wait_cycles(5);
    core_reset_clear();
    wait_cycles(cycles);
    if (credits_in_reset) begin
      stray_credit[0] = 1;
      stray_credit[1] = 1;
      wait_cycles(3);
    end
    core_reset_release();
  endtask

  task automatic core_reset_assert();
    rst_n = 0;
    in_reset = 1;
    reset_fall_edge = edge_count + 1;
    credit_return = 0;
  endtask

  // Packet buffer side once the reset has reached the outputs
  task automatic core_reset_clear();
    for (int k = 0; k < 2; k++) begin
      credit_due[k].delete();
      outstanding[k] = 0;
      sent[k] = 0;
    end
  endtask

  // Called at a clk negedge
  task automatic core_reset_release();
    rst_n = 1;
    accept_from = edge_count + 7;
    model.core_reset();
    for (int i = 0; i < 8; i++) begin
      monitor[i].restart();
      held[i].delete();
      word_edge[i].delete();
      trigger_edge[i].delete();
    end
    absolute_time = 'h100;
    in_reset = 0;
    credit_return = 1;
  endtask

  // A bench that wraps this one can add its own checks at test_end
  event test_end;

  task automatic finish_test();
    drain();
    check_counters();
    -> test_end;
    #1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Tests

  // Sustained workload: eight streams valid in every cycle, sampling always,
  // never policed, credits returned within a few cycles
  task automatic test_workload();
    bit [7:0] sessions [$];
    bit [31:0] triggers_total;
    bit [31:0] data;
    longint window_cycles;
    for (int s = 0; s < 16; s++)
      sessions.push_back(8'(16 * s + 3));
    setup_open(8'hFF, sessions);
    for (int i = 0; i < 8; i++) begin
      traffic_sessions[i] = sessions;
      monitor[i].allow_drops = 1;
    end
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    time_step = 16;
    length_min = 64;
    length_max = 9216;
    credit_delay_min = 2;
    credit_delay_max = 6;

    @(negedge clk);
    trigger_cycles_all = 0;
    traffic(8'hFF, 1);
    window_start = edge_count + 400;
    window_end = edge_count + 12400;
    wait_cycles(12400);
    traffic(8'hFF, 0);
    wait_cycles(2);
    window_cycles = trigger_cycles_all;
    drain();
    check_counters();

    triggers_total = 0;
    for (int i = 0; i < 8; i++) begin
      csr(0, part_address(i, counter_address(i % 2, COUNT_TRIGGERS)), 0, data);
      triggers_total += data;
    end
    $display("FIGURE triggers_per_cycle %0.3f", real'(triggers_total) / real'(window_cycles));
    $display("FIGURE mirrors_per_cycle %0.3f", real'(window_words) / real'(window_end - window_start));
    $display("triggers %0d over %0d cycles, mirror words %0d in the %0d-cycle steady window",
             triggers_total, window_cycles, window_words, window_end - window_start);
  endtask

  // ID, limits, status, encapsulation copies, partition registers, holes
  task automatic test_csr();
    bit [7:0] sessions [$] = '{0, 1, 77, 255};
    bit [12:0] holes [10] = '{13'h006, 13'h00D, 13'h3FF, 13'hE00, 13'hF04, 13'h1000, 13'h1404, 13'h1807,
                              13'h1C00, 13'h1FFF};
    check_register(top_address(TOP_ID));
    check_register(top_address(TOP_STATUS));
    for (int k = 0; k < 2; k++) begin
      check_register(top_address(TOP_LIMIT + 13'(k)));
      check_register(top_address(TOP_OUTSTANDING + 13'(k)));
      check_register(top_address(TOP_SENT + 13'(k)));
    end
    write_register(top_address(TOP_ID), 0);
    check_register(top_address(TOP_ID));
    set_limit(0, 200);
    set_limit(1, 7);
    check_register(top_address(TOP_LIMIT));
    check_register(top_address(TOP_LIMIT + 1));
    set_limit(0, 32);
    set_limit(1, 32);

    // targets 5 to 7 and unlisted addresses
    write_register({3'd5, 13'h000}, 32'h1234);
    check_register({3'd5, 13'h000});
    check_register({3'd7, 13'h101});
    check_register(top_address(13'h008));
    check_register(top_address(13'h0FF));
    check_register(top_address(13'h200));
    for (int p = 0; p < 4; p++) begin
      check_register({3'(p), PART_CTRL});
      check_register({3'(p), PART_SEED});
      check_register({3'(p), PART_SEED + 13'd1});
      write_register({3'(p), PART_SEED + 13'd1}, 32'h1000 * (p + 1) + 5);
      check_register({3'(p), PART_SEED + 13'd1});
      write_register({3'(p), PART_TIME_SCALE}, 32'hFFFF_FFF1 + p);
      write_register({3'(p), PART_TIME_SCALE + 13'd1}, 32'hFFFF_FFF5 + p);
      check_register({3'(p), PART_TIME_SCALE});
      check_register({3'(p), PART_TIME_SCALE + 13'd1});
      write_register({3'(p), PART_TIME_SCALE}, 0);
      write_register({3'(p), PART_TIME_SCALE + 13'd1}, 0);
      write_register({3'(p), counter_address(0, COUNT_TRIGGERS)}, 32'h55);
      check_register({3'(p), counter_address(0, COUNT_TRIGGERS)});
    end

    // encapsulation entries, read back and carried on both outputs
    setup_open(8'hFF, sessions);
    foreach (sessions[j])
      check_register(top_address(TOP_ENCAP + 13'(sessions[j])));
    for (int i = 0; i < 8; i++)
      check_session(i, sessions[i % 4]);

    // unlisted partition addresses next to the tables read 0 and ignore writes
    for (int p = 0; p < 4; p++) begin
      foreach (holes[n]) begin
        write_register({3'(p), holes[n]}, 32'h0BAD0000 + n);
        check_register({3'(p), holes[n]});
      end
      check_register({3'(p), PART_STATUS});
      check_register({3'(p), bucket_address(0, 0)});
      check_register({3'(p), bucket_address(1, 0)});
      check_session(2 * p, 1);
    end


    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);

    // seeds that put each stream's draw on its threshold and one below it,
    // for a word and its complement
    draws_on_threshold();

    for (int i = 0; i < 8; i++)
      traffic_sessions[i] = sessions;
    time_step = 16;
    length_min = 64;
    length_max = 2000;
    credit_delay_min = 1;
    credit_delay_max = 8;
    traffic(8'hFF, 2, 30);
    wait_cycles(2000);
    drain();
    for (int k = 0; k < 2; k++)
      if (sent[k] < 200)
        fail($sformatf("only %0d words on mirror%0d", sent[k], k));
  endtask

  task automatic draws_on_threshold();
    bit [31:0] draws [2] = '{32'h5A0F3C96, 32'hA5F0C369};
    bit [7:0] sessions [4] = '{8'd180, 8'd181, 8'd182, 8'd183};
    int unsigned sampled_before [8];
    for (int j = 0; j < 4; j++) begin
      write_encap(sessions[j]);
      for (int i = 0; i < 8; i++) begin
        write_session(i, sessions[j], session_word(draws[j / 2] - 32'(j % 2), 0, 20'hFFFFF, 20'hFFFFF));
        write_bucket(i, sessions[j], 20'hFFFFF);
      end
    end
    for (int i = 0; i < 8; i++)
      sampled_before[i] = model.stream(i).sampled;
    for (int j = 0; j < 4; j++) begin
      for (int p = 0; p < 4; p++) begin
        write_register({3'(p), PART_SEED}, lfsr_unstep(draws[j / 2], 32));
        write_register({3'(p), PART_SEED + 13'd1}, lfsr_unstep(draws[j / 2], 32));
      end
      for (int i = 0; i < 8; i++)
        directed[i].push_back(sessions[j]);
      wait_cycles(30);
    end
    for (int i = 0; i < 8; i++)
      if (model.stream(i).sampled - sampled_before[i] != 2)
        fail($sformatf("model of stream %0d sampled %0d of the four draws on a threshold, expected 2", i,
                       model.stream(i).sampled - sampled_before[i]));
  endtask

  // R5: limits of 1, 16 and 63, a change under traffic, a stray credit
  task automatic test_credits();
    bit [7:0] sessions [$] = '{2, 3, 4};
    int limits [3] = '{1, 16, 63};
    setup_open(8'hFF, sessions);
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    for (int i = 0; i < 8; i++) begin
      traffic_sessions[i] = sessions;
      monitor[i].allow_drops = 1;
    end
    time_step = 16;
    length_min = 64;
    length_max = 1500;

    foreach (limits[n]) begin
      set_limit(0, limits[n]);
      set_limit(1, limits[n]);
      credit_delay_min = 1;
      credit_delay_max = 12;
      traffic(8'hFF, 2, 40);
      wait_cycles(1500);

      // credits held back: each output stops at its limit
      credit_return = 0;
      wait_cycles(300);
      for (int k = 0; k < 2; k++)
        if (outstanding[k] != model.limit[k])
          fail($sformatf("mirror%0d stopped at %0d outstanding, limit %0d", k, outstanding[k], model.limit[k]));
      check_register(top_address(TOP_OUTSTANDING));
      check_register(top_address(TOP_OUTSTANDING + 1));
      credit_return = 1;
      for (int k = 0; k < 2; k++)
        for (int w = 0; w < outstanding[k]; w++)
          credit_due[k].push_back(edge_count + 2 * w);
      wait_cycles(400);
    end

    // lowered under traffic while the count is high, then 0, then raised
    credit_return = 0;
    wait_cycles(200);
    set_limit(0, 5);
    set_limit(1, 0);
    credit_return = 1;
    for (int k = 0; k < 2; k++)
      for (int w = 0; w < outstanding[k]; w++)
        credit_due[k].push_back(edge_count + 3 * w);
    wait_cycles(600);
    set_limit(1, 20);
    wait_cycles(600);
    drain();
    set_limit(0, 32);
    set_limit(1, 32);

    // stray credit on each output at a count of 0
    wait_cycles(50);
    for (int k = 0; k < 2; k++) begin
      @(negedge clk);
      stray_credit[k] = 1;
      wait_cycles(20);
      check_register(top_address(TOP_STATUS));
      check_register(top_address(TOP_OUTSTANDING + 13'(k)));
    end
    write_register(top_address(TOP_STATUS), 1);
    check_register(top_address(TOP_STATUS));
    write_register(top_address(TOP_STATUS), 2);
    check_register(top_address(TOP_STATUS));

    // the ignored credit must not let an output run past its limit
    set_limit(0, 2);
    set_limit(1, 2);
    @(negedge clk);
    stray_credit[0] = 1;
    stray_credit[1] = 1;
    wait_cycles(10);
    credit_return = 0;
    traffic(8'hFF, 2, 30);
    wait_cycles(300);
    for (int k = 0; k < 2; k++)
      check_register(top_address(TOP_OUTSTANDING + 13'(k)));
    write_register(top_address(TOP_STATUS), 3);
    credit_return = 1;
    for (int k = 0; k < 2; k++)
      for (int w = 0; w < outstanding[k]; w++)
        credit_due[k].push_back(edge_count + w + 1);
    set_limit(0, 32);
    set_limit(1, 32);
  endtask

  // R1 and a cut-off commit: core reset alone in mid-access and mid-traffic
  task automatic test_core_reset();
    bit [7:0] sessions [$] = '{5, 6, 9};
    bit [31:0] data;
    bit [31:0] expected;
    setup_open(8'hFF, sessions);
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    for (int i = 0; i < 8; i++)
      traffic_sessions[i] = sessions;
    time_step = 16;
    length_min = 64;
    length_max = 3000;
    credit_delay_min = 1;
    credit_delay_max = 10;
    traffic(8'hFF, 2, 60);
    wait_cycles(1500);
    traffic(8'hFF, 1);

    // a read cut off by the core reset is reissued once the core is back
    drive_in_reset = 1;
    fork
      begin
        expected = model.read_encap(9);
        csr(0, top_address(TOP_ENCAP + 13'd9), 0, data, 0, 0);
        if (data !== expected)
          fail($sformatf("reissued read returned 0x%08h, expected 0x%08h", data, expected));
      end
      begin
        @(negedge reg_clk);
        #1.3;
        core_reset_pulse(40, 1);
      end
    join

    // trigger and access in the first cycle after the reset ends
    check_register(top_address(TOP_STATUS));
    check_register(top_address(TOP_LIMIT));
    check_register(top_address(TOP_ID));
    wait_cycles(20);
    traffic(8'hFF, 0);
    wait_cycles(10);
    for (int i = 0; i < 8; i++)
      check_register(part_address(i, counter_address(i % 2, COUNT_TRIGGERS)));
    for (int i = 0; i < 8; i++)
      check_session(i, sessions[i % 3]);
    check_register(top_address(TOP_ENCAP + 13'd5));

    // acknowledged access held across a core reset, then a new access
    traffic(8'hFF, 2, 50);
    @(negedge reg_clk);
    raise_request(0, top_address(TOP_ENCAP + 13'd6), 0);
    while (access_active)
      @(negedge reg_clk);
    core_reset_pulse(30);
    wait_cycles(60);
    if (csr_ack !== 1'b1)
      fail("csr_ack dropped by the core reset while csr_req was high");
    csr_req = 0;
    while (csr_ack !== 1'b0)
      @(negedge reg_clk);
    check_register(top_address(TOP_ID));
    check_register(top_address(TOP_ENCAP + 13'd5));

    // a session commit cut off by the core reset: the reissue finds its
    // staging flags cleared, so the word stays as it was
    traffic(8'hFF, 0);
    wait_cycles(20);
    setup_open(8'b0001_0000, '{8'd200});
    set_enable(2, 2'b01);
    traffic_sessions[4] = '{5};
    traffic(8'b0001_0000, 1);
    wait_cycles(20);
    for (int w = 0; w < 3; w++)
      write_register(part_address(4, session_address(0, 200, w)), 32'h7000_0000 + w);
    fork
      begin
        csr(1, part_address(4, session_address(0, 200, 3)), 32'h7000_0003, data);
      end
      begin
        @(negedge reg_clk);
        #0.2;
        core_reset_pulse(20);
      end
    join
    check_register(part_address(4, PART_STATUS));
    check_session(4, 200);
    wait_cycles(20);
    traffic(8'hFF, 0);
    drive_in_reset = 0;
    setup_open(8'hFF, sessions);
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    traffic(8'hFF, 2, 40);
    wait_cycles(1000);

    // a fresh access in the first register cycle after the release, with
    // triggers valid in every cycle through the reset
    traffic(8'hFF, 1);
    drive_in_reset = 1;
    core_reset_pulse(12);
    check_register(top_address(TOP_LIMIT + 1));
    wait_cycles(10);
    traffic(8'hFF, 0);
    wait_cycles(10);
    for (int i = 0; i < 8; i++)
      check_register(part_address(i, counter_address(i % 2, COUNT_TRIGGERS)));
  endtask

  // R1 and a register reset while a table read waits in the core
  task automatic test_reg_reset();
    bit [7:0] sessions [$] = '{12, 13};
    bit [31:0] data;
    setup_open(8'hFF, sessions);
    write_encap(200);
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    for (int i = 0; i < 8; i++)
      traffic_sessions[i] = sessions;
    time_step = 16;
    length_min = 64;
    length_max = 3000;
    credit_delay_min = 1;
    credit_delay_max = 6;
    traffic(8'hFF, 2, 50);
    wait_cycles(500);

    // register reset in mid-access, then an access in its first cycle after
    @(negedge reg_clk);
    raise_request(0, top_address(TOP_ENCAP + 13'd12), 0, 0);
    @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 0;
    csr_req = 0;
    access_active = 0;
    repeat (6) @(negedge reg_clk);
    reg_rst_n = 1;
    check_register(top_address(TOP_ID));
    write_register(top_address(TOP_LIMIT + 1), 20);
    check_register(top_address(TOP_LIMIT + 1));

    // full load on pipeline 1 egress keeps a session read waiting in the core
    traffic(8'b0000_1000, 1);
    wait_cycles(20);
    fork
      begin
        csr(0, part_address(3, session_address(1, 12, 0)), 0, data, 0, 0);
      end
      begin
        repeat (8) @(negedge reg_clk);
        reg_rst_n = 0;
        csr_req = 0;
        access_active = 0;
        ack_count++;
        repeat (5) @(negedge reg_clk);
        reg_rst_n = 1;
      end
    join
    // the read times out in the core while the new write waits for it
    model.parts[1].streams[1].time_out = 1;
    encap_serial = 900;
    write_encap(200);
    check_register(top_address(TOP_ENCAP + 13'd200));
    check_register(part_address(3, PART_STATUS));
    write_register(part_address(3, PART_STATUS), 32'hF);
    traffic(8'hFF, 0);
    wait_cycles(20);
    check_register(part_address(3, PART_STATUS));
    check_session(3, 12);
  endtask

  // Register resets against an older access at clock ratios well away from
  // the specified ones: clk from 0.909 to 50 ns with reg_clk at 5 ns, then
  // reg_clk from 5 to 50 ns with clk at 0.909 ns. Every register used holds
  // a value of its own, so an access answered with another one's data shows.
  // Core periods between 8 and 25 ns get more trials, because there an
  // older request can still be in the core's synchronizer when the first
  // request after the reset is raised.
  bit [15:0] ratio_reads [$];
  bit [15:0] ratio_writes [$];
  int ratio_trials;

  task automatic test_reg_reset_ratio();
    real clk_periods [$] = '{0.909, 1.5, 2.5, 3.7, 5.0, 6.3, 7.6, 8.9, 10.1, 11.0, 11.7, 12.4, 13.0, 13.6,
                             14.3, 15.0, 15.8, 16.9, 18.2, 20.4, 23.5, 27.7, 33.0, 41.3, 50.0};
    real reg_periods [$] = '{5.0, 6.1, 7.9, 10.3, 13.4, 17.2, 22.6, 29.3, 38.1, 50.0};
    int reg_trials = 4;

    encap_serial = 400;
    write_encap(8'd17);
    write_encap(8'd99);
    write_register(top_address(TOP_LIMIT), 32'hA7);
    write_register(top_address(TOP_LIMIT + 13'd1), 32'h3C);
    for (int p = 0; p < 4; p++)
      write_register({3'(p), PART_SEED}, 32'h5EED0000 + 32'h1111 * p);
    ratio_reads = '{top_address(TOP_ID), top_address(TOP_LIMIT), top_address(TOP_ENCAP + 13'd17),
                    top_address(TOP_ENCAP + 13'd99), {3'd0, PART_SEED}, {3'd1, PART_SEED}, {3'd2, PART_SEED},
                    {3'd3, PART_SEED}};
    ratio_writes = '{top_address(TOP_LIMIT + 13'd1), top_address(TOP_ENCAP + 13'd99), {3'd1, PART_SEED},
                     {3'd3, PART_SEED}};
    ratio_trials = 0;

    // a miss leaves the model behind the registers, so the sweep ends there
    foreach (clk_periods[n])
      for (int t = 0; t < (clk_periods[n] > 8.0 && clk_periods[n] < 25.0 ? 24 : 10) && errors == 0; t++)
        reset_trial(clk_periods[n], 5.0);
    foreach (reg_periods[n])
      for (int t = 0; t < reg_trials && errors == 0; t++)
        reset_trial(0.909, reg_periods[n]);

    set_clock_periods(period_ns, 5.0);
    trial_note = "";
    if (errors == 0)
      $display("%0d register resets over %0d clk and %0d reg_clk periods", ratio_trials, clk_periods.size(),
               reg_periods.size());
    else
      $display("register reset sweep stopped at trial %0d, the first miss", ratio_trials);
  endtask

  function automatic string access_kind(bit write);
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    return kind;
  endfunction

  task automatic set_clock_periods(real clk_period, real reg_period);
    @(negedge reg_clk);
    clk_half_ns = clk_period / 2.0;
    reg_half_ns = reg_period / 2.0;
  endtask

  // One or two register resets, each cutting off an older access. The reset
  // pin falls a random time after that access is raised and stays low for
  // 0.1 ns to four reg_clk periods. The earliest time for the next access is
  // the release, or the third reg_clk edge after the fall if that is later,
  // because only from that edge on has the reset reached the register port
  // and taken csr_ack low. A third of the accesses are raised then, the
  // others up to four reg_clk and three clk periods later, while the core may
  // still be taking the older access.
  task automatic reset_trial(real clk_period, real reg_period);
    bit old_write;
    bit [15:0] old_address;
    bit [31:0] old_data;
    bit [15:0] cut_off [$];
    bit new_write;
    bit [15:0] new_address;
    bit [31:0] new_data;
    bit [31:0] data;
    int resets;
    real lead_ns;
    real reset_ns;
    real wait_ns;
    int start;

    set_clock_periods(clk_period, reg_period);
    clk_stretch_ns = clk_period * $urandom_range(999) / 1000.0;
    reg_stretch_ns = reg_period * $urandom_range(999) / 1000.0;
    repeat (3) @(negedge reg_clk);
    wait_cycles(3);
    @(negedge reg_clk);

    ratio_trials++;
    trial_note = $sformatf("reg_reset_ratio seed %0d trial %0d: clk %0.3f ns, reg_clk %0.3f ns", seed,
                           ratio_trials, clk_period, reg_period);
    resets = $urandom_range(1) + 1;
    wait_ns = 0.0;
    for (int r = 0; r < resets; r++) begin
      pick_older_access(old_write, old_address, old_data);
      cut_off.push_back(old_address);
      if (r > 0)
        lead_ns = (6.0 * reg_period + 6.0 * clk_period) * $urandom_range(1000) / 1000.0;
      else if ($urandom_range(3) == 0)
        lead_ns = (5.0 * reg_period + 12.0 * clk_period) * $urandom_range(1000) / 1000.0;
      else
        lead_ns = (3.0 * reg_period + 3.0 * clk_period) * $urandom_range(1000) / 1000.0;
      reset_ns = 0.1 * ((40.0 * reg_period) ** ($urandom_range(1000) / 1000.0));
      trial_note = {trial_note, $sformatf(", %s of 0x%04h", access_kind(old_write), old_address)};
      if (r > 0)
        trial_note = {trial_note, $sformatf(" %0.2f ns after the earliest time", wait_ns)};
      trial_note = {trial_note, $sformatf(", reset of %0.2f ns falling %0.2f ns later", reset_ns, lead_ns)};

      raise_request(old_write, old_address, old_data);
      #(lead_ns);
      reg_rst_n = 0;
      csr_req = 0;
      fork
        #(reset_ns) reg_rst_n = 1;
        repeat (3) @(posedge reg_clk);
      join
      #0.01;
      access_active = 0;
      wait_ns = 0.0;
      if ($urandom_range(2) != 0)
        wait_ns = (4.0 * reg_period + 3.0 * clk_period) * $urandom_range(1000) / 1000.0;
      #(wait_ns);
      while (csr_ack !== 1'b0)
        @(negedge reg_clk);
    end

    // next access, on another register with another value
    new_write = $urandom_range(2) == 0;
    do begin
      if (new_write)
        new_address = ratio_writes[$urandom_range(ratio_writes.size() - 1)];
      else
        new_address = ratio_reads[$urandom_range(ratio_reads.size() - 1)];
    end while (new_address inside {cut_off});
    if (new_address == top_address(TOP_LIMIT + 13'd1)) begin
      new_data = 32'($urandom_range(255, 64));
      if (new_data == expected_read(new_address))
        new_data = new_data ^ 32'h1;
    end else
      new_data = $urandom() | 32'h0001_0000;
    trial_note = {trial_note, $sformatf(", then a %s of 0x%04h %0.2f ns after the earliest time",
                                        access_kind(new_write), new_address, wait_ns)};

    start = ack_count;
    if (new_write && new_address[15:13] == 3'd4 && new_address[12:0] >= TOP_ENCAP)
      model.request_encap(new_address[7:0], new_data);
    raise_request(new_write, new_address, new_data);
    complete_access(new_address, start, data);
    if (new_write)
      check_register(new_address);
    else
      check_register(ratio_reads[$urandom_range(ratio_reads.size() - 1)]);
  endtask

  // A read, or a write that leaves its register as it was
  task automatic pick_older_access(output bit write, output bit [15:0] address, output bit [31:0] data);
    write = $urandom_range(2) == 0;
    data = 0;
    if (write) begin
      case ($urandom_range(3))
        0: address = top_address(TOP_ID);
        1: address = top_address(TOP_LIMIT + 13'd1);
        2: address = {3'($urandom_range(3)), PART_SEED};
        default: address = {3'($urandom_range(3)), 13'h006};
      endcase
      data = address == top_address(TOP_ID) ? $urandom() : expected_read(address);
    end else
      address = ratio_reads[$urandom_range(ratio_reads.size() - 1)];
  endtask

  // Register resets that meet the end of a core reset. An older read is
  // raised, and the core reset falls just after the register port raises its
  // request, so the core holds the request unstarted. The register reset
  // then drops the request and raises flush on one reg_clk edge, and rst_n is
  // released so that the core leaves its reset in the cycle in which flush
  // is first seen. The first access after the resets must get its own answer.
  realtime clk_rise_ns;

  always @(posedge clk)
    clk_rise_ns = $realtime;

  task automatic test_flush_echo();
    bit [15:0] reads [$] = '{top_address(TOP_ID), top_address(TOP_LIMIT), top_address(TOP_LIMIT + 13'd1),
                             {3'd0, PART_SEED}, {3'd2, PART_SEED}};
    bit [15:0] writes [$] = '{top_address(TOP_LIMIT + 13'd1), {3'd1, PART_SEED}, {3'd3, PART_SEED}};
    int trials = 120;

    for (int t = 1; t <= trials && errors == 0; t++)
      echo_trial(t, reads, writes);
    trial_note = "";
    if (errors == 0)
      $display("%0d register resets at the end of a core reset", trials);
  endtask

  task automatic echo_trial(int trial, bit [15:0] reads [$], bit [15:0] writes [$]);
    real clk_period;
    realtime flush_ns;
    realtime first_edge_ns;
    realtime release_ns;
    bit [15:0] old_address;
    bit new_write;
    bit [15:0] new_address;
    bit [31:0] new_data;
    bit [31:0] data;
    int start;

    // new phase between the clocks
    clk_period = 2.0 * clk_half_ns;
    clk_stretch_ns = clk_period * $urandom_range(999) / 1000.0;
    reg_stretch_ns = 2.0 * reg_half_ns * $urandom_range(999) / 1000.0;
    repeat (3) @(negedge reg_clk);
    wait_cycles(3);
    @(negedge reg_clk);

    old_address = reads[$urandom_range(reads.size() - 1)];
    trial_note = $sformatf("flush_echo seed %0d trial %0d: read of 0x%04h", seed, trial, old_address);
    raise_request(0, old_address, 0);
    repeat (2) @(posedge reg_clk);
    #0.01;
    core_reset_assert();
    @(negedge reg_clk);
    reg_rst_n = 0;
    csr_req = 0;

    // flush rises on the third reg_clk edge after the pin falls; rst_n rises
    // between the third and second clk edge before the first clk edge after it
    repeat (2) @(posedge reg_clk);
    flush_ns = $realtime + 2.0 * reg_half_ns;
    first_edge_ns = clk_rise_ns + clk_period * ($floor((flush_ns - clk_rise_ns) / clk_period) + 1.0);
    release_ns = first_edge_ns - 2.5 * clk_period;
    #(release_ns - $realtime);
    core_reset_clear();
    core_reset_release();

    @(posedge reg_clk);
    #0.01;
    access_active = 0;
    repeat ($urandom_range(3)) @(negedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1;
    while (csr_ack !== 1'b0)
      @(negedge reg_clk);

    // next access, on another register
    new_write = $urandom_range(2) == 0;
    do begin
      if (new_write)
        new_address = writes[$urandom_range(writes.size() - 1)];
      else
        new_address = reads[$urandom_range(reads.size() - 1)];
    end while (new_address == old_address);
    new_data = new_address == top_address(TOP_LIMIT + 13'd1) ? 32'($urandom_range(255, 64)) :
               $urandom() | 32'h0001_0000;
    trial_note = {trial_note, $sformatf(", then a %s of 0x%04h", access_kind(new_write), new_address)};
    start = ack_count;
    raise_request(new_write, new_address, new_data);
    complete_access(new_address, start, data);
    if (new_write)
      check_register(new_address);
    else
      check_register(reads[$urandom_range(reads.size() - 1)]);
  endtask

  // Register resets shorter than one reg_clk period, with the master reset
  // at the same pin. Each trial raises an older read twice at the same phase
  // of the two clocks: once without a reset, to find the reg_clk edge that
  // gives its csr_ack, then with a reset pulse between edges E0 and E1 that
  // leaves the answer due at E1, E2, E3 or E4. The master drops csr_req at
  // the fall and raises its next access, on LIMIT0, just after E1.
  int short_due [4];
  int short_misses [4];
  int short_raised [2];
  int short_reads;
  int short_writes;

  task automatic test_reg_reset_short();
    bit [15:0] older_reads [$] = '{top_address(TOP_ID), top_address(TOP_ENCAP + 13'd17),
                                   top_address(TOP_ENCAP + 13'd99)};
    int trials = 160;
    realtime first_ns;
    int clk_ps;
    int reg_ps;
    int divisor;
    int remainder;
    int repeat_cycles;

    encap_serial = 600;
    write_encap(8'd17);
    write_encap(8'd99);

    // Periods as generated, in whole ps. The phase between the clocks
    // repeats after clk_ps / gcd reg_clk periods (91 at the rated clocks).
    @(posedge clk);
    first_ns = $realtime;
    @(posedge clk);
    clk_ps = $rtoi(($realtime - first_ns) * 1000.0 + 0.5);
    @(posedge reg_clk);
    first_ns = $realtime;
    @(posedge reg_clk);
    reg_ps = $rtoi(($realtime - first_ns) * 1000.0 + 0.5);
    divisor = reg_ps;
    remainder = clk_ps;
    while (remainder != 0) begin
      int next = divisor % remainder;
      divisor = remainder;
      remainder = next;
    end
    repeat_cycles = clk_ps / divisor;
    if (repeat_cycles > 200) begin
      fail($sformatf("clk %0d ps and reg_clk %0d ps repeat their phase only after %0d reg_clk periods", clk_ps,
                     reg_ps, repeat_cycles));
      return;
    end

    // every trial is judged, so a miss does not end the run
    error_limit = 20 + 3 * trials;
    for (int t = 1; t <= trials; t++)
      short_trial(t, older_reads, repeat_cycles, reg_ps / 1000.0);
    trial_note = "";
    write_register(top_address(TOP_LIMIT), 32);

    $display("reg_reset_short: %0d trials, %0d first reads and %0d first writes of LIMIT0", trials, short_reads,
             short_writes);
    $display("reg_reset_short: older answer due at E1 in %0d, E2 in %0d, E3 in %0d, E4 in %0d trials",
             short_due[0], short_due[1], short_due[2], short_due[3]);
    $display("reg_reset_short: failed trials with the answer due at E1 %0d, E2 %0d, E3 %0d, E4 %0d",
             short_misses[0], short_misses[1], short_misses[2], short_misses[3]);
    $display("reg_reset_short: csr_ack raised for the withdrawn read at E1 in %0d, at E2 in %0d trials",
             short_raised[0], short_raised[1]);
    for (int d = 0; d < 2; d++)
      if (short_due[d] < trials / 8)
        fail($sformatf("only %0d of %0d trials with the older answer due at E%0d", short_due[d], trials, d + 1));
  endtask

  task automatic short_trial(int trial, bit [15:0] older_reads [$], int repeat_cycles, real reg_period);
    bit [15:0] older;
    bit [15:0] limit_address;
    bit [31:0] value;
    bit new_write;
    bit [31:0] new_value;
    bit [31:0] data;
    int due;
    int answer_edge;
    int first_edge;
    int raised_at;
    int start;
    int errors_before;
    bit ack_low;
    real width_ns;
    real offset_ns;
    realtime raised_ns;
    realtime phase_ns;
    realtime edge_ns;
    realtime fall_ns;
    realtime rise_ns;

    errors_before = errors;
    limit_address = top_address(TOP_LIMIT);
    repeat ($urandom_range(15)) @(negedge reg_clk);

    // draw of the trial
    older = older_reads[$urandom_range(older_reads.size() - 1)];
    value = $urandom_range(255, 1);
    if (value == model.limit[0])
      value = value % 255 + 1;
    new_write = $urandom_range(1);
    new_value = $urandom_range(254, 1);
    if (new_value >= value)
      new_value++;
    case ($urandom_range(19)) inside
      [0:6]: due = 1;
      [7:13]: due = 2;
      [14:16]: due = 3;
      default: due = 4;
    endcase
    width_ns = 0.2 + (reg_period - 0.4) * $urandom_range(1000) / 1000.0;
    offset_ns = 0.05 + (reg_period - 0.1 - width_ns) * $urandom_range(1000) / 1000.0;
    trial_note = $sformatf("reg_reset_short seed %0d trial %0d: LIMIT0 at 0x%02h, read of 0x%04h", seed, trial,
                           value, older);
    write_register(limit_address, value);

    // reference read
    @(negedge reg_clk);
    raised_ns = $realtime;
    phase_ns = raised_ns - clk_rise_ns;
    start = ack_count;
    raise_request(0, older, 0);
    answer_edge = 0;
    while (csr_ack !== 1'b1 && answer_edge < 100) begin
      @(posedge reg_clk);
      answer_edge++;
      #0.01;
    end
    complete_access(older, start, data);
    first_edge = answer_edge - due;
    trial_note = {trial_note, $sformatf(" answered at reg_clk edge %0d after its raise", answer_edge)};
    trial_note = {trial_note, $sformatf(", reset of %0.3f ns falling %0.3f ns after edge %0d", width_ns, offset_ns,
                                        first_edge)};
    trial_note = {trial_note, $sformatf(" (answer due at E%0d), then a %s of LIMIT0", due, access_kind(new_write))};
    if (new_write)
      trial_note = {trial_note, $sformatf(" with 0x%02h", new_value)};
    if (first_edge < 1) begin
      fail($sformatf("no edge E0 after the raise: the older read was answered at edge %0d", answer_edge));
      return;
    end

    // the same read at the same phase
    while ($realtime < raised_ns + repeat_cycles * reg_period - reg_period / 4.0)
      @(negedge reg_clk);
    if ($realtime - raised_ns > repeat_cycles * reg_period + 0.0005 ||
        ($realtime - clk_rise_ns) - phase_ns > 0.0005 || phase_ns - ($realtime - clk_rise_ns) > 0.0005) begin
      fail($sformatf("older read not raised again at the phase of its reference (%0.3f ns, now %0.3f ns)",
                     phase_ns, $realtime - clk_rise_ns));
      return;
    end
    raise_request(0, older, 0);
    repeat (first_edge) @(posedge reg_clk);
    edge_ns = $realtime;

    // reset pulse between E0 and E1, with the master reset at the same pin
    #(offset_ns);
    ack_low = csr_ack === 1'b0;
    fall_ns = $realtime;
    reg_rst_n = 0;
    csr_req = 0;
    access_active = 0;
    #(width_ns);
    reg_rst_n = 1;
    rise_ns = $realtime;
    if (!(fall_ns > edge_ns && rise_ns < edge_ns + reg_period))
      fail($sformatf("reset pulse from %0.3f to %0.3f ns not between E0 at %0.3f and E1 at %0.3f ns", fall_ns,
                     rise_ns, edge_ns, edge_ns + reg_period));
    if (!ack_low) begin
      fail("older read answered before the reset, so the next access cannot follow at E1");
      while (csr_ack !== 1'b0)
        @(negedge reg_clk);
    end
    @(posedge reg_clk);

    // next access just after E1
    #0.01;
    if (new_write)
      short_writes++;
    else
      short_reads++;
    start = ack_count;
    raise_request(new_write, limit_address, new_value);
    fork
      begin
        raised_at = csr_ack === 1'b1 ? 1 : 0;
        @(posedge reg_clk);
        #0.01;
        if (raised_at == 0 && csr_ack === 1'b1)
          raised_at = 2;
        @(posedge reg_clk);
        #0.01;
        if (csr_ack !== 1'b0)
          fail("csr_ack high after E3, where the register reset has reached the port");
      end
      complete_access(limit_address, start, data);
    join
    if (new_write) begin
      csr(0, limit_address, 0, data, 0, 0);
      if (data !== new_value)
        fail($sformatf("write of 0x%08h to 0x%04h lost, read back 0x%08h", new_value, limit_address, data));
    end

    // csr_ack after the fall can only be the older answer
    if (raised_at != 0) begin
      short_raised[raised_at - 1]++;
      if (raised_at != due)
        fail($sformatf("csr_ack raised at E%0d after the reset, the older answer was due at E%0d", raised_at, due));
    end
    short_due[due - 1]++;
    if (errors != errors_before)
      short_misses[due - 1]++;
  endtask

  // Counterexample of the formal check of the flush and echo (its replay
  // task), driven through the whole top. Trace step k is k - 1 steps of
  // 2.5 ns after the first clk edge. Both clocks toggle at every step except
  // in the half periods of three steps that start at the steps listed. Pins
  // change half a step after the edges of their step, because the formal
  // wrapper's flops take the values of the step before.
  task automatic test_flush_replay();
    real step_ns = 2.5;
    int clk_slow [$] = '{25, 28, 35, 47};
    int reg_slow [$] = '{20, 23, 32};
    int clk_next = 2;
    int reg_next = 2;
    int start;
    bit [31:0] data;

    // The generators read their half period at each toggle, so every change
    // is made in the half period before. reg_clk first rises at step 2, after
    // its generator's start offset of 1.37 ns.
    #0.01;
    reg_half_ns = clk_half_ns + step_ns - 1.37;
    clk_half_ns = step_ns;

    // The master's command as from step 20. The solver changed it only
    // during power-on, while the port's input registers just follow it.
    csr_write = 0;
    csr_addr = top_address(TOP_LIMIT);
    csr_wdata = 32'hD000_0000;

    @(posedge clk);
    #(step_ns / 2.0);

    for (int k = 1; k <= 51; k++) begin
      // half periods that start at the next step
      if (clk_next == k + 1) begin
        clk_half_ns = (k + 1) inside {clk_slow} ? 3.0 * step_ns : step_ns;
        clk_next = (k + 1) inside {clk_slow} ? k + 4 : k + 2;
      end
      if (reg_next == k + 1) begin
        reg_half_ns = (k + 1) inside {reg_slow} ? 3.0 * step_ns : step_ns;
        reg_next = (k + 1) inside {reg_slow} ? k + 4 : k + 2;
      end

      case (k)
        // power-on ends
        16: begin
          rst_n = 1;
          accept_from = edge_count + 7;
          in_reset = 0;
        end
        17: reg_rst_n = 1;

        // reset A, then the read of LIMIT0
        26: reg_rst_n = 0;
        27: reg_rst_n = 1;
        30: raise_request(0, top_address(TOP_LIMIT), 32'hD000_0000);

        // reset B cuts the read off
        36: reg_rst_n = 0;
        37: reg_rst_n = 1;

        // The reset holds the port from step 42, so the master may change
        // its command with csr_req high. The trace sets csr_write for one
        // reg_clk cycle and then reads ID.
        42: begin
          access_active = 0;
          csr_write = 1;
        end
        44: begin
          start = ack_count;
          raise_request(0, top_address(TOP_ID), 32'hD000_0000);
        end
        default: ;
      endcase
      #(step_ns);
    end

    // first read after both resets, then three more on other registers
    complete_access(top_address(TOP_ID), start, data);
    $display("flush_replay: first read after the resets, of ID, answered with 0x%08h", data);
    check_register(top_address(TOP_LIMIT + 13'd1));
    check_register(top_address(TOP_ID));
    check_register(top_address(TOP_LIMIT));
  endtask

  // Encapsulation writes under traffic: order per output, new pointer after csr_ack
  task automatic test_encap();
    bit [7:0] sessions [$] = '{20, 21, 22, 23};
    setup_open(8'hFF, sessions);
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    for (int i = 0; i < 8; i++) begin
      traffic_sessions[i] = sessions;
      monitor[i].allow_drops = 1;
    end
    time_step = 16;
    length_min = 64;
    length_max = 3000;
    credit_delay_min = 1;
    credit_delay_max = 20;
    traffic(8'hFF, 2, 50);
    wait_cycles(300);
    for (int n = 0; n < 24; n++) begin
      write_encap(sessions[n % 4]);
      wait_cycles($urandom_range(5, 60));
      if (n % 6 == 5)
        check_register(top_address(TOP_ENCAP + 13'(sessions[n % 4])));
    end
    traffic(8'hFF, 1);
    for (int n = 0; n < 8; n++) begin
      write_encap(sessions[n % 4]);
      wait_cycles(40);
    end
  endtask

  // Round robin: a stream valid in every cycle waits at most 3 cycles between grants
  task automatic test_fairness();
    bit [7:0] sessions [$] = '{30, 31};
    int full [5] = '{0, 1, 3, 4, 6};
    int unsigned words_before [8];
    setup_open(8'hFF, sessions);
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    for (int i = 0; i < 8; i++) begin
      traffic_sessions[i] = sessions;
      monitor[i].allow_drops = 1;
    end
    time_step = 16;
    length_min = 64;
    length_max = 200;
    credit_delay_min = 1;
    credit_delay_max = 3;

    // all eight, then three full and five random
    // The gap allows one cycle more than the grant spacing, because the
    // two outputs' latencies are not fixed to be equal. The count per
    // stream over the window holds the share to one quarter of the grants.
    traffic(8'hFF, 1);
    wait_cycles(300);
    gap_from = edge_count;
    for (int i = 0; i < 8; i++) begin
      worst_gap[i] = 0;
      words_before[i] = stream_words[i];
    end
    wait_cycles(3000);
    for (int i = 0; i < 8; i++) begin
      if (worst_gap[i] > 5)
        fail($sformatf("stream %0d waited %0d cycles between words with all eight valid", i, worst_gap[i]));
      if (stream_words[i] - words_before[i] < 3000 / 4 - 4)
        fail($sformatf("stream %0d sent %0d words in 3000 cycles with all eight valid", i,
                       stream_words[i] - words_before[i]));
    end
    $display("worst gap between words with eight streams valid: %0d %0d %0d %0d %0d %0d %0d %0d",
             worst_gap[0], worst_gap[1], worst_gap[2], worst_gap[3], worst_gap[4], worst_gap[5], worst_gap[6],
             worst_gap[7]);
    traffic(8'b1010_0100, 2, 60);
    traffic(8'b0101_1011, 1);
    wait_cycles(300);
    gap_from = edge_count;
    for (int i = 0; i < 8; i++)
      worst_gap[i] = 0;
    wait_cycles(3000);
    foreach (full[n])
      if (worst_gap[full[n]] > 5)
        fail($sformatf("stream %0d waited %0d cycles between words", full[n], worst_gap[full[n]]));
    gap_from = 1 << 40;
  endtask

  // R9: triggers from the first cycle after reset, streams enabled one at a time
  task automatic test_enable();
    bit [7:0] sessions [$] = '{0, 40, 41, 250};
    bit [31:0] data;
    time_step = 16;
    length_min = 64;
    length_max = 1500;
    credit_delay_min = 1;
    credit_delay_max = 6;
    for (int i = 0; i < 8; i++) begin
      traffic_sessions[i] = sessions;
      monitor[i].allow_drops = 1;
    end
    wait_cycles(200);
    traffic(8'hFF, 0);
    wait_cycles(5);
    for (int i = 0; i < 8; i++)
      check_register(part_address(i, counter_address(i % 2, COUNT_TRIGGERS)));
    traffic(8'hFF, 1);
    setup_open(8'hFF, sessions);
    for (int i = 0; i < 8; i++) begin
      set_enable(i / 2, {model.parts[i / 2].streams[1].enable, model.parts[i / 2].streams[0].enable} |
                        2'(1 << (i % 2)), 1);
      wait_cycles(150);
      for (int j = i + 1; j < 8; j++)
        if (stream_words[j] != 0)
          fail($sformatf("stream %0d sent words before it was enabled", j));
      if (stream_words[i] == 0)
        fail($sformatf("stream %0d sent nothing after it was enabled", i));
    end
    traffic(8'hFF, 0);
    wait_cycles(30);
    for (int p = 0; p < 4; p++) begin
      write_register({3'(p), PART_SEED}, 32'h600D0000 + p);
      write_register({3'(p), PART_SEED + 13'd1}, 32'h0);
    end
  endtask

  // Session ages in every partition under scales that bring the wrap count
  // into the unit time, then the ages that a core reset leaves. Sixteen
  // sessions spread over the table are used, to keep the run short.
  task automatic test_ages();
    bit [7:0] sessions [8][$];
    time_step = 0;
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 8; i++)
        sessions[i].push_back(8'(16 * k + (7 * k + 3) % 16));
      write_encap(sessions[0][k]);
    end
    for (int p = 0; p < 4; p++) begin
      write_register({3'(p), PART_TIME_SCALE}, 1 + p % 3);
      write_register({3'(p), PART_TIME_SCALE + 13'd1}, 1 + (p + 1) % 3);
    end
    for (int i = 0; i < 8; i++)
      foreach (sessions[i][j]) begin
        write_session(i, sessions[i][j], session_word(ALWAYS, 0, 32'(1 + (j + i) % 7), 1000000));
        write_bucket(i, sessions[i][j], 20'(j));
      end
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);

    for (int round = 0; round < 6; round++) begin
      advance_ticks(120000 + 9000 * round);
      for (int i = 0; i < 8; i++)
        foreach (sessions[i][j])
          if ((j + round) % 3 == 0 && !(round < 3 && j % 4 == 1))
            directed[i].push_back(sessions[i][j]);
      wait_directed();
    end
    for (int i = 0; i < 8; i++)
      foreach (sessions[i][j])
        if (j % 2 == i % 2)
          check_register(part_address(i, bucket_address(i % 2, sessions[i][j])));


    // core reset with the tables left as they are
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b00);
    wait_cycles(100);
    core_reset_pulse(10);
    wait_cycles(20);
    for (int p = 0; p < 4; p++) begin
      write_register({3'(p), PART_TIME_SCALE}, 1 + p % 3);
      write_register({3'(p), PART_TIME_SCALE + 13'd1}, 1 + (p + 1) % 3);
      set_enable(p, 2'b11);
    end
    advance_ticks(30000);
    for (int i = 0; i < 8; i++)
      foreach (sessions[i][j])
        directed[i].push_back(sessions[i][j]);
    wait_directed();
    for (int i = 0; i < 8; i++)
      foreach (sessions[i][j])
        if (j % 4 == i % 4)
          check_register(part_address(i, bucket_address(i % 2, sessions[i][j])));
    for (int p = 0; p < 4; p++) begin
      set_enable(p, 2'b00);
      write_register({3'(p), PART_TIME_SCALE}, 0);
      write_register({3'(p), PART_TIME_SCALE + 13'd1}, 0);
    end
  endtask

  // Every session of every stream, with the ages that the bucket sees after
  // zero to five changes of the unit time's bit 11 and after a core reset.
  // Each probe costs the bucket level that the model expects, and a second
  // probe of cost 1 follows it, so a level that is lower loses the
  // descriptor and one that is higher gains the second one. With a rate of
  // 4 and a burst of 16383 the ages 0 to 3 give four different levels as
  // long as the unit time's low 11 bits stand below those of the last update.
  task automatic test_sessions();
    bit [127:0] word;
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
    word = session_word(ALWAYS, 0, 4, 16383);
    for (int s = 0; s < 256; s++) begin
      write_encap(8'(s));
      for (int i = 0; i < 8; i++)
        write_session(i, 8'(s), word);
    end
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    credit_delay_min = 1;
    credit_delay_max = 4;
    probe_spacing = 5;

    foreach (passes[n]) begin
      move_to_unit(passes[n]);
      if (n == 2)
        read_all_buckets();
      probe_all_sessions();
    end

    // ages after a core reset, with the buckets kept from the last pass
    drain();
    check_counters();
    core_reset_pulse(10);
    wait_cycles(20);
    time_step = 0;
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    move_to_unit(128);
    probe_all_sessions();
  endtask

  // Two probes of each session on all eight streams, in a different order on each
  task automatic probe_all_sessions();
    probe_t probe;
    for (int pass = 0; pass < 2; pass++)
      for (int j = 0; j < 256; j++)
        for (int i = 0; i < 8; i++) begin
          probe.session = 8'(37 * j + 32 * i);
          probe.take_all = pass == 0;
          probes[i].push_back(probe);
        end
    wait_probes();
  endtask

  // A bucket read of every session in every partition, ingress and egress in
  // turn. An idle stream carries the session of its partition's last register
  // access down its pipeline, and that must leave the session's age alone.
  task automatic read_all_buckets();
    for (int s = 0; s < 256; s++)
      for (int p = 0; p < 4; p++)
        check_register({3'(p), bucket_address((s + p) % 2, 8'(s))});
  endtask

  // Scale 0: sixteen ticks to the unit, at most 8192 ticks a cycle
  task automatic move_to_unit(longint unit);
    advance_ticks(unit * 16 + 8 - absolute_time);
  endtask

  task automatic wait_probes();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int i = 0; i < 8; i++)
        if (probes[i].size() > 0)
          busy = 1;
    end while (busy);
    wait_cycles(40);
  endtask

  task automatic advance_ticks(longint ticks);
    while (ticks > 0) begin
      @(negedge clk);
      absolute_time += ticks > 8192 ? 8192 : ticks;
      ticks -= 8192;
    end
    wait_cycles(2);
  endtask

  task automatic wait_directed();
    bit busy;
    do begin
      @(negedge clk);
      busy = 0;
      for (int i = 0; i < 8; i++)
        if (directed[i].size() > 0)
          busy = 1;
    end while (busy);
    wait_cycles(40);
  endtask

  // Random traffic, credits and sessions
  task automatic test_random();
    bit [7:0] sessions [$];
    bit [31:0] threshold;
    for (int j = 0; j < 6; j++)
      sessions.push_back(8'($urandom_range(255)));
    foreach (sessions[j]) begin
      write_encap(sessions[j]);
      for (int i = 0; i < 8; i++) begin
        threshold = ($urandom_range(2) == 0) ? ALWAYS : $urandom();
        write_session(i, sessions[j], session_word(threshold, $urandom_range(3) == 0 ? 0 : $urandom(),
                                                   $urandom_range(300), $urandom_range(300000)));
        write_bucket(i, sessions[j], 20'($urandom()));
      end
    end
    for (int p = 0; p < 4; p++)
      set_enable(p, 2'b11);
    for (int i = 0; i < 8; i++) begin
      traffic_sessions[i] = sessions;
      monitor[i].allow_drops = 1;
    end
    for (int phase = 0; phase < 6; phase++) begin
      time_step = $urandom_range(32);
      length_min = $urandom_range(3000);
      length_max = length_min + $urandom_range(9000);
      credit_delay_min = $urandom_range(1, 4);
      credit_delay_max = credit_delay_min + $urandom_range(40);
      for (int i = 0; i < 8; i++) begin
        traffic_mode[i] = $urandom_range(2);
        traffic_percent[i] = $urandom_range(100);
      end
      wait_cycles(1200);
    end
  endtask

  initial begin
    errors = 0;
    edge_count = 0;
    model = new();
    // the eight streams can always outrun the two outputs, so drops are
    // legal in every run; the drop fields still account for each one
    for (int i = 0; i < 8; i++) begin
      monitor[i] = new($sformatf("stream %0d", i));
      monitor[i].allow_drops = 1;
    end
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    rst_n = 0;
    reg_rst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    csr_req = 0;
    csr_write = 0;
    csr_addr = 0;
    csr_wdata = 0;
    mirror0_credit = 0;
    mirror1_credit = 0;
    for (int i = 0; i < 8; i++) begin
      trig_valid[i] = 0;
      trig_session[i] = 0;
      trig_length[i] = 0;
      trig_handle[i] = 0;
      trig_timestamp[i] = 0;
      traffic_mode[i] = 0;
      traffic_percent[i] = 0;
      traffic_sessions[i] = '{0};
      next_handle[i] = 20'(i + 1);
      last_word_edge[i] = 0;
      worst_gap[i] = 0;
      stream_words[i] = 0;
    end
    for (int k = 0; k < 2; k++) begin
      outstanding[k] = 0;
      sent[k] = 0;
      limit_during_write[k] = -1;
      credit_drive[k] = 0;
      stray_credit[k] = 0;
      for (int s = 0; s < 256; s++)
        last_version[k][s] = 0;
    end
    length_min = 64;
    length_max = 64;
    time_step = 1;
    absolute_time = 'h100;
    credit_return = 1;
    credit_delay_min = 1;
    credit_delay_max = 4;
    drive_in_reset = 0;
    in_reset = 1;
    reset_fall_edge = 0;
    accept_from = 1 << 40;
    gap_from = 1 << 40;
    window_start = 1 << 40;
    window_end = 1 << 40;
    window_words = 0;
    trigger_cycles_all = 0;
    access_active = 0;
    access_write = 0;
    access_address = 0;
    access_data = 0;
    access_check = 0;
    access_expect_timeout = 0;
    access_applied_early = 0;
    access_optional = 0;
    ack_data = 0;
    ack_count = 0;
    previous_req = 0;
    previous_ack = 0;
    reg_reset_edges = 0;
    reg_low_edges = 0;
    encap_serial = 0;
    probe_spacing = 1;

    // both resets, released apart; the replay releases them as in its trace
    if (test_name != "flush_replay") begin
      repeat (4) @(negedge reg_clk);
      reg_rst_n = 1;
      wait_cycles(3);
      if (test_name == "enable")
        traffic(8'hFF, 1);
      rst_n = 1;
      accept_from = edge_count + 7;
      in_reset = 0;
      wait_cycles(10);
      repeat (8) @(negedge reg_clk);
    end

    case (test_name)
      "workload": test_workload();
      "csr": test_csr();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reg_reset_ratio": test_reg_reset_ratio();
      "flush_echo": test_flush_echo();
      "reg_reset_short": test_reg_reset_short();
      "flush_replay": test_flush_replay();
      "encap": test_encap();
      "fairness": test_fairness();
      "enable": test_enable();
      "random": test_random();
      "ages": test_ages();
      "sessions": test_sessions();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

endmodule
