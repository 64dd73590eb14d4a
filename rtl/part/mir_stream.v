// One direction of the partition. A trigger reads both session macros and
// the bucket macro at S1, is sampled at S3, has its refill multiplied over S4
// and S5, is policed in the one-cycle loop at S6, and writes the bucket and
// leaves through the queue at S7. Younger triggers within six cycles of a
// bucket write take its last-update time and tokens from the stages ahead.
module mir_stream #(
  parameter DIRECTION = 0,
  parameter DESC_QUEUE_DEPTH = 4
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire [1:0]  part_id,
  input  wire        enable,
  input  wire [3:0]  time_scale,

  input  wire        trig_valid,
  input  wire [7:0]  trig_session,
  input  wire [13:0] trig_length,
  input  wire [19:0] trig_handle,
  input  wire [15:0] trig_timestamp,

  output wire        desc_valid,
  output wire [95:0] desc_data,
  input  wire        desc_ready,

  input  wire        seed_load,
  input  wire [31:0] seed_value,
  output wire [31:0] lfsr_state,

  input  wire        access_start,
  input  wire [1:0]  access_kind,
  input  wire [7:0]  access_session,
  input  wire [1:0]  access_word,
  input  wire [31:0] access_wdata,
  output reg         access_done,
  output reg  [31:0] access_rdata,
  output reg         access_timeout,
  output reg         access_staging_error,

  output reg  [31:0] count_triggers,
  output reg  [31:0] count_sampled,
  output reg  [31:0] count_policed,
  output reg  [31:0] count_dropped,
  output reg  [31:0] count_descriptors
);

  localparam [1:0] KIND_SESSION_READ = 2'd0;
  localparam [1:0] KIND_SESSION_WRITE = 2'd1;
  localparam [1:0] KIND_BUCKET_READ = 2'd2;
  localparam [1:0] KIND_BUCKET_WRITE = 2'd3;
  localparam [31:0] LFSR_RESET = 32'h1ACE5EED;
  localparam [0:0] DIRECTION_BIT = DIRECTION;

  // 32 steps of x^32 + x^22 + x^2 + x + 1
  function [31:0] lfsr_advance;
    input [31:0] state;
    integer step;
    reg [31:0] value;
    begin
      value = state;
      for (step = 0; step < 32; step = step + 1)
        value = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
      lfsr_advance = value;
    end
  endfunction

  function [1:0] saturate_age;
    input [2:0] changes;
    begin
      saturate_age = (changes > 3'd3) ? 2'd3 : changes[1:0];
    end
  endfunction

  // Elapsed units for one source of last-update time, 0 when negative
  function [12:0] elapsed_units;
    input [1:0]  age;
    input [10:0] now;
    input [10:0] last;
    reg   [13:0] value;
    begin
      value = {1'b0, age, now} - {3'd0, last};
      elapsed_units = value[13] ? 13'd0 : value[12:0];
    end
  endfunction

  // Slot use at S0
  reg         op_wait;
  reg         commit_wait;
  reg  [11:0] wait_count;
  reg         pend_valid;
  reg  [7:0]  pend_session;
  reg  [127:0] pend_word;

  wire        trigger = trig_valid && enable;
  wire        slot = !trigger;
  wire        pend_write = slot && pend_valid;
  wire        op_bucket = access_kind[1];
  wire        inject = op_wait && slot && (op_bucket || !pend_valid);
  wire        inject_session_read = inject && access_kind == KIND_SESSION_READ;
  wire        inject_bucket_read = inject && access_kind == KIND_BUCKET_READ;
  wire        inject_bucket_write = inject && access_kind == KIND_BUCKET_WRITE;
  wire [7:0]  session_next = trigger ? trig_session : access_session;

  // LFSR
  reg  [31:0] lfsr;
  wire [31:0] lfsr_next = lfsr_advance(lfsr);

  assign lfsr_state = lfsr;

  always @(posedge clk) begin
    if (!reset_n)
      lfsr <= LFSR_RESET;
    else if (seed_load)
      lfsr <= (seed_value == 32'd0) ? LFSR_RESET : seed_value;
    else if (trigger)
      lfsr <= lfsr_next;
  end

  // S1 macro reads, draw and wrap count
  reg         s1_trigger;
  reg         s1_session_read;
  reg         s1_bucket_read;
  reg         s1_bucket_write;
  reg  [7:0]  s1_session;
  reg  [13:0] s1_length;
  reg  [19:0] s1_handle;
  reg  [15:0] s1_timestamp;
  reg  [31:0] s1_draw;
  reg         s1_pend_hit;
  reg  [14:0] s1_wraps;
  reg         s0_live;
  reg         previous_msb;

  always @(posedge clk) begin
    if (!reset_n) begin
      s1_trigger <= 1'b0;
      s1_session_read <= 1'b0;
      s1_bucket_read <= 1'b0;
      s1_bucket_write <= 1'b0;
      s1_wraps <= 15'd0;
      s0_live <= 1'b0;
      previous_msb <= 1'b0;
    end else begin
      s1_trigger <= trigger;
      s1_session_read <= inject_session_read;
      s1_bucket_read <= inject_bucket_read;
      s1_bucket_write <= inject_bucket_write;
      s1_wraps <= s1_wraps + {14'd0, previous_msb & ~trig_timestamp[15]};
      s0_live <= 1'b1;
      previous_msb <= s0_live & trig_timestamp[15];
    end
  end

  always @(posedge clk) begin
    s1_session <= session_next;
    s1_length <= trig_length;
    s1_handle <= trig_handle;
    s1_timestamp <= trig_timestamp;
    s1_draw <= lfsr_next;
    s1_pend_hit <= pend_valid && pend_session == session_next;
  end

  // Session table, low half words 0 and 1, high half words 2 and 3
  wire        session_enable = trigger || inject_session_read || pend_write;
  wire [7:0]  session_address = pend_write ? pend_session : session_next;
  wire [63:0] session_low_data;
  wire [63:0] session_high_data;

  generate
    if (DIRECTION == 0) begin : gen_ig_tables
      mir_sram_256x64 u_ig_cfg_lo (
        .clk   (clk),
        .ce    (session_enable),
        .we    (pend_write),
        .addr  (session_address),
        .wdata (pend_word[63:0]),
        .rdata (session_low_data)
      );

      mir_sram_256x64 u_ig_cfg_hi (
        .clk   (clk),
        .ce    (session_enable),
        .we    (pend_write),
        .addr  (session_address),
        .wdata (pend_word[127:64]),
        .rdata (session_high_data)
      );
    end else begin : gen_eg_tables
      mir_sram_256x64 u_eg_cfg_lo (
        .clk   (clk),
        .ce    (session_enable),
        .we    (pend_write),
        .addr  (session_address),
        .wdata (pend_word[63:0]),
        .rdata (session_low_data)
      );

      mir_sram_256x64 u_eg_cfg_hi (
        .clk   (clk),
        .ce    (session_enable),
        .we    (pend_write),
        .addr  (session_address),
        .wdata (pend_word[127:64]),
        .rdata (session_high_data)
      );
    end
  endgenerate

  // Bucket state, two sessions a word, session[0] picks the half
  reg         s6_write;
  reg  [7:0]  s6_session;
  reg  [19:0] s6_tokens;
  reg  [11:0] s6_last;
  reg  [2:0]  s6_epoch;

  wire        bucket_read = trigger || inject_bucket_read || inject_bucket_write;
  wire [63:0] bucket_data;
  wire [31:0] bucket_half = {s6_last, s6_tokens};
  wire [63:0] bucket_mask = s6_session[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  generate
    if (DIRECTION == 0) begin : gen_ig_bucket
      mir_rf_128x64 u_ig_bucket (
        .clk          (clk),
        .read_enable  (bucket_read),
        .read_addr    (session_next[7:1]),
        .read_data    (bucket_data),
        .write_enable (s6_write),
        .write_addr   (s6_session[7:1]),
        .write_data   ({bucket_half, bucket_half}),
        .write_mask   (bucket_mask)
      );
    end else begin : gen_eg_bucket
      mir_rf_128x64 u_eg_bucket (
        .clk          (clk),
        .read_enable  (bucket_read),
        .read_addr    (session_next[7:1]),
        .read_data    (bucket_data),
        .write_enable (s6_write),
        .write_addr   (s6_session[7:1]),
        .write_data   ({bucket_half, bucket_half}),
        .write_mask   (bucket_mask)
      );
    end
  endgenerate

  // S2 macro data, unit time, age and older writers
  reg         s2_trigger;
  reg         s2_session_read;
  reg         s2_bucket_read;
  reg         s2_bucket_write;
  reg  [7:0]  s2_session;
  reg  [13:0] s2_length;
  reg  [19:0] s2_handle;
  reg  [15:0] s2_timestamp;
  reg  [31:0] s2_draw;
  reg         s2_pend_hit;
  reg  [63:0] s2_low;
  reg  [63:0] s2_high;
  reg  [63:0] s2_bucket;
  reg  [11:0] s2_unit;
  reg  [2:0]  s2_epoch;
  reg  [1:0]  s2_age;
  reg         s2_older_hit;
  reg  [11:0] s2_older_last;
  reg  [2:0]  s2_older_epoch;

  reg         s3_write;
  reg  [7:0]  s3_session;
  reg  [11:0] s3_last;
  reg  [2:0]  s3_epoch;
  reg         s4_write;
  reg  [7:0]  s4_session;
  reg  [11:0] s4_last;
  reg  [2:0]  s4_epoch;
  reg         s5_write;
  reg  [7:0]  s5_session;
  reg  [11:0] s5_last;
  reg  [2:0]  s5_epoch;
  reg  [3:0]  recent_valid;
  reg  [31:0] recent_session;
  reg  [79:0] recent_tokens;
  reg  [11:0] recent_last;
  reg  [2:0]  recent_epoch;

  // Unit time
  wire [30:0] time_extended = {s1_wraps, s1_timestamp};
  wire [4:0]  unit_shift = {1'b0, time_scale} + 5'd4;
  wire [11:0] unit_next = time_extended[unit_shift +: 12];
  wire        unit_flip = unit_next[11] ^ s2_unit[11];
  wire [2:0]  epoch_next = s2_epoch + {2'd0, unit_flip};

  // Age from the flops, stepped by this cycle's change of bit 11
  wire [1:0]  stored_age;
  wire [1:0]  age_write = saturate_age(epoch_next - s6_epoch);

  mir_session_age u_age (
    .clk           (clk),
    .reset_n       (reset_n),
    .unit_flip     (unit_flip),
    .read_session  (s1_session),
    .read_age      (stored_age),
    .write_enable  (s6_write),
    .write_session (s6_session),
    .write_age     (age_write)
  );

  wire [1:0]  age_next = (stored_age == 2'd3) ? 2'd3 : stored_age + {1'b0, unit_flip};

  // Youngest older writer at distances 2 to 6; distance 1 is still being
  // sampled here and is checked at S3
  wire        older2 = s3_write && s3_session == s1_session;
  wire        older3 = s4_write && s4_session == s1_session;
  wire        older4 = s5_write && s5_session == s1_session;
  wire        older5 = s6_write && s6_session == s1_session;
  wire        older6 = recent_valid[0] && recent_session[7:0] == s1_session;

  always @(posedge clk) begin
    if (!reset_n) begin
      s2_trigger <= 1'b0;
      s2_session_read <= 1'b0;
      s2_bucket_read <= 1'b0;
      s2_bucket_write <= 1'b0;
      s2_epoch <= 3'd0;
    end else begin
      s2_trigger <= s1_trigger;
      s2_session_read <= s1_session_read;
      s2_bucket_read <= s1_bucket_read;
      s2_bucket_write <= s1_bucket_write;
      s2_epoch <= epoch_next;
    end
  end

  always @(posedge clk) begin
    s2_session <= s1_session;
    s2_length <= s1_length;
    s2_handle <= s1_handle;
    s2_timestamp <= s1_timestamp;
    s2_draw <= s1_draw;
    s2_pend_hit <= s1_pend_hit;
    s2_low <= session_low_data;
    s2_high <= session_high_data;
    s2_bucket <= bucket_data;
    s2_unit <= unit_next;
    s2_age <= age_next;
    s2_older_hit <= older2 || older3 || older4 || older5 || older6;
    if (older2) begin
      s2_older_last <= s3_last;
      s2_older_epoch <= s3_epoch;
    end else if (older3) begin
      s2_older_last <= s4_last;
      s2_older_epoch <= s4_epoch;
    end else if (older4) begin
      s2_older_last <= s5_last;
      s2_older_epoch <= s5_epoch;
    end else if (older5) begin
      s2_older_last <= s6_last;
      s2_older_epoch <= s6_epoch;
    end else begin
      s2_older_last <= recent_last;
      s2_older_epoch <= recent_epoch;
    end
  end

  // S3 sample test and elapsed units
  wire [63:0] word_low = s2_pend_hit ? pend_word[63:0] : s2_low;
  wire [63:0] word_high = s2_pend_hit ? pend_word[127:64] : s2_high;
  wire [31:0] threshold = word_low[31:0];
  wire [13:0] truncation = word_low[45:32];
  wire        sampled = s2_trigger && s2_draw <= threshold;
  wire [13:0] cost = (truncation != 14'd0 && truncation < s2_length) ? truncation : s2_length;

  wire [31:0] stored_half = s2_session[0] ? s2_bucket[63:32] : s2_bucket[31:0];
  wire        older1 = s3_write && s3_session == s2_session;
  wire [1:0]  age1 = saturate_age(s2_epoch - s3_epoch);
  wire [1:0]  age_older = saturate_age(s2_epoch - s2_older_epoch);
  wire [12:0] elapsed1 = elapsed_units(age1, s2_unit[10:0], s3_last[10:0]);
  wire [12:0] elapsed_older = elapsed_units(age_older, s2_unit[10:0], s2_older_last[10:0]);
  wire [12:0] elapsed_stored = elapsed_units(s2_age, s2_unit[10:0], stored_half[30:20]);
  wire [12:0] elapsed = older1 ? elapsed1 : s2_older_hit ? elapsed_older : elapsed_stored;
  wire [11:0] last_seen = older1 ? s3_last : s2_older_hit ? s2_older_last : stored_half[31:20];
  wire [31:0] session_read_word = access_word[1] ? (access_word[0] ? word_high[63:32] : word_high[31:0])
                                                 : (access_word[0] ? word_low[63:32] : word_low[31:0]);

  reg         s3_sampled;
  reg         s3_bucket_read;
  reg         s3_bucket_write;
  reg         s3_access;
  reg  [13:0] s3_length;
  reg  [19:0] s3_handle;
  reg  [15:0] s3_timestamp;
  reg  [13:0] s3_cost;
  reg  [19:0] s3_rate;
  reg  [19:0] s3_burst;
  reg  [12:0] s3_elapsed;
  reg  [19:0] s3_tokens;
  reg  [31:0] op_result;

  always @(posedge clk) begin
    if (!reset_n) begin
      s3_sampled <= 1'b0;
      s3_write <= 1'b0;
      s3_bucket_read <= 1'b0;
      s3_bucket_write <= 1'b0;
      s3_access <= 1'b0;
    end else begin
      s3_sampled <= sampled;
      s3_write <= sampled || s2_bucket_write;
      s3_bucket_read <= s2_bucket_read;
      s3_bucket_write <= s2_bucket_write;
      s3_access <= s2_session_read || s2_bucket_read || s2_bucket_write;
    end
  end

  // A register bucket write carries its own last-update time as a trigger does
  always @(posedge clk) begin
    s3_session <= s2_session;
    s3_last <= s2_bucket_write ? access_wdata[31:20] : s2_unit;
    s3_epoch <= s2_epoch;
    s3_length <= s2_length;
    s3_handle <= s2_handle;
    s3_timestamp <= s2_timestamp;
    s3_cost <= cost;
    s3_rate <= word_high[19:0];
    s3_burst <= word_high[51:32];
    s3_elapsed <= elapsed;
    s3_tokens <= stored_half[19:0];
  end

  always @(posedge clk) begin
    if (s2_session_read)
      op_result <= session_read_word;
    else if (s2_bucket_read)
      op_result <= {last_seen, 20'd0};
  end

  // S4 refill product halves
  reg         s4_sampled;
  reg         s4_bucket_read;
  reg         s4_bucket_write;
  reg         s4_access;
  reg  [13:0] s4_length;
  reg  [19:0] s4_handle;
  reg  [15:0] s4_timestamp;
  reg  [13:0] s4_cost;
  reg  [19:0] s4_burst;
  reg  [19:0] s4_tokens;
  reg  [26:0] s4_product_low;
  reg  [25:0] s4_product_high;

  always @(posedge clk) begin
    if (!reset_n) begin
      s4_sampled <= 1'b0;
      s4_write <= 1'b0;
      s4_bucket_read <= 1'b0;
      s4_bucket_write <= 1'b0;
      s4_access <= 1'b0;
    end else begin
      s4_sampled <= s3_sampled;
      s4_write <= s3_write;
      s4_bucket_read <= s3_bucket_read;
      s4_bucket_write <= s3_bucket_write;
      s4_access <= s3_access;
    end
  end

  always @(posedge clk) begin
    s4_session <= s3_session;
    s4_last <= s3_last;
    s4_epoch <= s3_epoch;
    s4_length <= s3_length;
    s4_handle <= s3_handle;
    s4_timestamp <= s3_timestamp;
    s4_cost <= s3_cost;
    s4_burst <= s3_burst;
    s4_tokens <= s3_tokens;
    s4_product_low <= s3_rate * s3_elapsed[6:0];
    s4_product_high <= s3_rate * s3_elapsed[12:7];
  end

  // S5 refill, loop operands and token forwarding
  // The differences are taken from the unsaturated low sum in parallel with
  // the sum itself, which is exact whenever the product is not saturated.
  wire [32:0] product = {6'd0, s4_product_low} + {s4_product_high, 7'd0};
  wire        refill_full = |product[32:20];
  wire [21:0] low_minus_burst = {2'd0, s4_product_low[19:0]} + {2'd0, s4_product_high[12:0], 7'd0}
                                - {2'd0, s4_burst};
  wire [21:0] low_minus_cost = {2'd0, s4_product_low[19:0]} + {2'd0, s4_product_high[12:0], 7'd0}
                               - {8'd0, s4_cost};
  wire [19:0] refill = refill_full ? 20'hFFFFF : product[19:0];
  wire [21:0] refill_minus_burst = refill_full ? {2'd0, ~s4_burst} : low_minus_burst;
  wire [21:0] refill_minus_cost = refill_full ? {8'h3F, ~s4_cost} : low_minus_cost;
  wire [20:0] burst_minus_cost = {1'b0, s4_burst} - {7'd0, s4_cost};

  // Tokens of the youngest older writer at distances 2 to 6; distance 1 is
  // taken inside the loop
  wire        forward2 = s6_write && s6_session == s4_session;
  wire        forward3 = recent_valid[0] && recent_session[7:0] == s4_session;
  wire        forward4 = recent_valid[1] && recent_session[15:8] == s4_session;
  wire        forward5 = recent_valid[2] && recent_session[23:16] == s4_session;
  wire        forward6 = recent_valid[3] && recent_session[31:24] == s4_session;
  wire [19:0] tokens_forward = forward2 ? s6_tokens :
                               forward3 ? recent_tokens[19:0] :
                               forward4 ? recent_tokens[39:20] :
                               forward5 ? recent_tokens[59:40] :
                               forward6 ? recent_tokens[79:60] : s4_tokens;

  reg         s5_sampled;
  reg         s5_bucket_read;
  reg         s5_bucket_write;
  reg         s5_access;
  reg         s5_loop_hit;
  reg  [13:0] s5_length;
  reg  [19:0] s5_handle;
  reg  [15:0] s5_timestamp;
  reg  [13:0] s5_cost;
  reg  [19:0] s5_burst;
  reg  [19:0] s5_tokens;
  reg  [19:0] s5_refill;
  reg  [21:0] s5_refill_minus_burst;
  reg  [21:0] s5_refill_minus_cost;
  reg  [19:0] s5_burst_minus_cost;
  reg         s5_burst_covers;

  always @(posedge clk) begin
    if (!reset_n) begin
      s5_sampled <= 1'b0;
      s5_write <= 1'b0;
      s5_bucket_read <= 1'b0;
      s5_bucket_write <= 1'b0;
      s5_access <= 1'b0;
    end else begin
      s5_sampled <= s4_sampled;
      s5_write <= s4_write;
      s5_bucket_read <= s4_bucket_read;
      s5_bucket_write <= s4_bucket_write;
      s5_access <= s4_access;
    end
  end

  always @(posedge clk) begin
    s5_session <= s4_session;
    s5_last <= s4_last;
    s5_epoch <= s4_epoch;
    s5_loop_hit <= s5_write && s5_session == s4_session;
    s5_length <= s4_length;
    s5_handle <= s4_handle;
    s5_timestamp <= s4_timestamp;
    s5_cost <= s4_cost;
    s5_burst <= s4_burst;
    s5_tokens <= tokens_forward;
    s5_refill <= refill;
    s5_refill_minus_burst <= refill_minus_burst;
    s5_refill_minus_cost <= refill_minus_cost;
    s5_burst_minus_cost <= burst_minus_cost[19:0];
    s5_burst_covers <= !burst_minus_cost[20];
  end

  // S6 bucket loop
  // Back-to-back hits take the tokens that this stage has just written
  wire [19:0] tokens_in = s5_loop_hit ? s6_tokens : s5_tokens;
  wire [19:0] level_sum = tokens_in + s5_refill;
  wire [21:0] over_burst = {2'd0, tokens_in} + s5_refill_minus_burst;
  wire [21:0] over_cost = {2'd0, tokens_in} + s5_refill_minus_cost;
  wire        capped = !over_burst[21];
  wire        conform = capped ? s5_burst_covers : !over_cost[21];
  wire [19:0] level = capped ? s5_burst : level_sum;
  wire [19:0] charged = capped ? s5_burst_minus_cost : over_cost[19:0];
  wire [19:0] tokens_new = s5_bucket_write ? access_wdata[19:0] : conform ? charged : level;

  reg         s6_conform;
  reg         s6_policed;
  reg  [13:0] s6_length;
  reg  [19:0] s6_handle;
  reg  [15:0] s6_timestamp;
  reg  [13:0] s6_cost;

  always @(posedge clk) begin
    if (!reset_n) begin
      s6_write <= 1'b0;
      s6_conform <= 1'b0;
      s6_policed <= 1'b0;
    end else begin
      s6_write <= s5_write;
      s6_conform <= s5_sampled && conform;
      s6_policed <= s5_sampled && !conform;
    end
  end

  always @(posedge clk) begin
    s6_session <= s5_session;
    s6_tokens <= tokens_new;
    s6_last <= s5_last;
    s6_epoch <= s5_epoch;
    s6_length <= s5_length;
    s6_handle <= s5_handle;
    s6_timestamp <= s5_timestamp;
    s6_cost <= s5_cost;
  end

  // S7 bucket write and descriptor
  always @(posedge clk) begin
    if (!reset_n)
      recent_valid <= 4'd0;
    else
      recent_valid <= {recent_valid[2:0], s6_write};
  end

  always @(posedge clk) begin
    recent_session <= {recent_session[23:0], s6_session};
    recent_tokens <= {recent_tokens[59:0], s6_tokens};
    recent_last <= s6_last;
    recent_epoch <= s6_epoch;
  end

  wire        desc_written;
  wire        desc_dropped;
  wire [74:0] desc_fields = {part_id, DIRECTION_BIT, s6_session, s6_handle, s6_length, s6_cost, s6_timestamp};

  mir_desc_queue #(
    .DEPTH (DESC_QUEUE_DEPTH)
  ) u_queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .push        (s6_conform),
    .push_fields (desc_fields),
    .written     (desc_written),
    .dropped     (desc_dropped),
    .out_valid   (desc_valid),
    .out_data    (desc_data),
    .out_ready   (desc_ready)
  );

  // Counters
  always @(posedge clk) begin
    if (!reset_n) begin
      count_triggers <= 32'd0;
      count_sampled <= 32'd0;
      count_policed <= 32'd0;
      count_dropped <= 32'd0;
      count_descriptors <= 32'd0;
    end else begin
      if (trig_valid)
        count_triggers <= count_triggers + 32'd1;
      if (s3_sampled)
        count_sampled <= count_sampled + 32'd1;
      if (s6_policed)
        count_policed <= count_policed + 32'd1;
      if (desc_dropped)
        count_dropped <= count_dropped + 32'd1;
      if (desc_written)
        count_descriptors <= count_descriptors + 32'd1;
    end
  end

  // Register accesses
  reg  [2:0]  staged;
  reg  [31:0] staging0;
  reg  [31:0] staging1;
  reg  [31:0] staging2;

  wire        start_staging = access_start && access_kind == KIND_SESSION_WRITE;
  wire        start_commit = start_staging && access_word == 2'd3;
  wire        staging_complete = staged == 3'b111;
  wire        commit_now = commit_wait && !pend_valid;
  wire        waiting = (op_wait && !inject) || (commit_wait && pend_valid);
  wire        expired = waiting && wait_count == 12'hFFF;
  wire        op_finish = s5_access;

  always @(posedge clk) begin
    if (start_staging && access_word == 2'd0)
      staging0 <= access_wdata;
    if (start_staging && access_word == 2'd1)
      staging1 <= access_wdata;
    if (start_staging && access_word == 2'd2)
      staging2 <= access_wdata;
  end

  // The pending word leaves in an idle slot and is replaced no earlier than
  // the edge after, so the triggers that matched it can still use it at S3.
  always @(posedge clk) begin
    if (!reset_n) begin
      staged <= 3'd0;
      pend_valid <= 1'b0;
      op_wait <= 1'b0;
      commit_wait <= 1'b0;
      wait_count <= 12'd0;
    end else begin
      if (start_staging && !start_commit)
        staged <= staged | (3'd1 << access_word);
      else if (start_commit && !staging_complete)
        staged <= 3'd0;
      else if (commit_now)
        staged <= 3'd0;

      if (commit_now)
        pend_valid <= 1'b1;
      else if (pend_write)
        pend_valid <= 1'b0;

      if (access_start && access_kind != KIND_SESSION_WRITE)
        op_wait <= 1'b1;
      else if (inject || expired)
        op_wait <= 1'b0;

      if (start_commit && staging_complete)
        commit_wait <= 1'b1;
      else if (commit_now || expired)
        commit_wait <= 1'b0;

      if (access_start)
        wait_count <= 12'd0;
      else if (waiting)
        wait_count <= wait_count + 12'd1;
    end
  end

  always @(posedge clk) begin
    if (commit_now) begin
      pend_session <= access_session;
      pend_word <= {access_wdata, staging2, staging1, staging0};
    end
  end

  // Completion, one cycle per access
  always @(posedge clk) begin
    if (!reset_n) begin
      access_done <= 1'b0;
      access_rdata <= 32'd0;
      access_timeout <= 1'b0;
      access_staging_error <= 1'b0;
    end else begin
      access_done <= (start_staging && (!start_commit || !staging_complete)) || commit_now || expired || op_finish;
      access_timeout <= expired;
      access_staging_error <= start_commit && !staging_complete;
      if (op_finish && s5_bucket_read)
        access_rdata <= {op_result[31:20], tokens_in};
      else if (op_finish && !s5_bucket_write)
        access_rdata <= op_result;
      else
        access_rdata <= 32'd0;
    end
  end

endmodule
