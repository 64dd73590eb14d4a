// Mirror partition: one packet pipeline's ingress and egress streams, each
// with its own session table, bucket state and descriptor queue, and the
// partition's register block. Every port is registered at the boundary
// except desc_<dir>_ready, which must act in the cycle that it is seen to
// move the descriptor held in the output register.
module mir_part #(
  parameter DESC_QUEUE_DEPTH = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  part_id,

  input  wire        trig_ig_valid,
  input  wire [7:0]  trig_ig_session,
  input  wire [13:0] trig_ig_length,
  input  wire [19:0] trig_ig_handle,
  input  wire [15:0] trig_ig_timestamp,
  input  wire        trig_eg_valid,
  input  wire [7:0]  trig_eg_session,
  input  wire [13:0] trig_eg_length,
  input  wire [19:0] trig_eg_handle,
  input  wire [15:0] trig_eg_timestamp,

  output wire        desc_ig_valid,
  output wire [95:0] desc_ig_data,
  input  wire        desc_ig_ready,
  output wire        desc_eg_valid,
  output wire [95:0] desc_eg_data,
  input  wire        desc_eg_ready,

  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [12:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // Port registers
  reg        reset_n;
  reg  [1:0] part_id_q;
  reg        ig_valid;
  reg  [7:0] ig_session;
  reg [13:0] ig_length;
  reg [19:0] ig_handle;
  reg [15:0] ig_timestamp;
  reg        eg_valid;
  reg  [7:0] eg_session;
  reg [13:0] eg_length;
  reg [19:0] eg_handle;
  reg [15:0] eg_timestamp;
  reg        cfg_req_q;
  reg        cfg_write_q;
  reg [12:0] cfg_addr_q;
  reg [31:0] cfg_wdata_q;

  always @(posedge clk) begin
    reset_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      ig_valid <= 1'b0;
      eg_valid <= 1'b0;
      cfg_req_q <= 1'b0;
    end else begin
      ig_valid <= trig_ig_valid;
      eg_valid <= trig_eg_valid;
      cfg_req_q <= cfg_req;
    end
  end

  always @(posedge clk) begin
    part_id_q <= part_id;
    ig_session <= trig_ig_session;
    ig_length <= trig_ig_length;
    ig_handle <= trig_ig_handle;
    ig_timestamp <= trig_ig_timestamp;
    eg_session <= trig_eg_session;
    eg_length <= trig_eg_length;
    eg_handle <= trig_eg_handle;
    eg_timestamp <= trig_eg_timestamp;
  end

  // Held until the next request, which comes only after the acknowledge
  always @(posedge clk) begin
    if (cfg_req) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // Register block
  wire [1:0]  enable;
  wire [3:0]  time_scale_ig;
  wire [3:0]  time_scale_eg;
  wire        seed_load_ig;
  wire        seed_load_eg;
  wire [31:0] seed_value;
  wire [31:0] lfsr_ig;
  wire [31:0] lfsr_eg;
  wire        access_start_ig;
  wire        access_start_eg;
  wire [1:0]  access_kind;
  wire [7:0]  access_session;
  wire [1:0]  access_word;
  wire        done_ig;
  wire [31:0] rdata_ig;
  wire        timeout_ig;
  wire        staging_error_ig;
  wire        done_eg;
  wire [31:0] rdata_eg;
  wire        timeout_eg;
  wire        staging_error_eg;
  wire [31:0] triggers_ig;
  wire [31:0] sampled_ig;
  wire [31:0] policed_ig;
  wire [31:0] dropped_ig;
  wire [31:0] descriptors_ig;
  wire [31:0] triggers_eg;
  wire [31:0] sampled_eg;
  wire [31:0] policed_eg;
  wire [31:0] dropped_eg;
  wire [31:0] descriptors_eg;

  mir_part_config u_config (
    .clk              (clk),
    .reset_n          (reset_n),
    .cfg_req          (cfg_req_q),
    .cfg_write        (cfg_write_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_ack          (cfg_ack),
    .cfg_rdata        (cfg_rdata),
    .enable           (enable),
    .time_scale_ig    (time_scale_ig),
    .time_scale_eg    (time_scale_eg),
    .seed_load_ig     (seed_load_ig),
    .seed_load_eg     (seed_load_eg),
    .seed_value       (seed_value),
    .lfsr_ig          (lfsr_ig),
    .lfsr_eg          (lfsr_eg),
    .access_start_ig  (access_start_ig),
    .access_start_eg  (access_start_eg),
    .access_kind      (access_kind),
    .access_session   (access_session),
    .access_word      (access_word),
    .done_ig          (done_ig),
    .rdata_ig         (rdata_ig),
    .timeout_ig       (timeout_ig),
    .staging_error_ig (staging_error_ig),
    .done_eg          (done_eg),
    .rdata_eg         (rdata_eg),
    .timeout_eg       (timeout_eg),
    .staging_error_eg (staging_error_eg),
    .triggers_ig      (triggers_ig),
    .sampled_ig       (sampled_ig),
    .policed_ig       (policed_ig),
    .dropped_ig       (dropped_ig),
    .descriptors_ig   (descriptors_ig),
    .triggers_eg      (triggers_eg),
    .sampled_eg       (sampled_eg),
    .policed_eg       (policed_eg),
    .dropped_eg       (dropped_eg),
    .descriptors_eg   (descriptors_eg)
  );

  // Ingress stream
  mir_stream #(
    .DIRECTION        (0),
    .DESC_QUEUE_DEPTH (DESC_QUEUE_DEPTH)
  ) u_ig (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .part_id              (part_id_q),
    .enable               (enable[0]),
    .time_scale           (time_scale_ig),
    .trig_valid           (ig_valid),
    .trig_session         (ig_session),
    .trig_length          (ig_length),
    .trig_handle          (ig_handle),
    .trig_timestamp       (ig_timestamp),
    .desc_valid           (desc_ig_valid),
    .desc_data            (desc_ig_data),
    .desc_ready           (desc_ig_ready),
    .seed_load            (seed_load_ig),
    .seed_value           (seed_value),
    .lfsr_state           (lfsr_ig),
    .access_start         (access_start_ig),
    .access_kind          (access_kind),
    .access_session       (access_session),
    .access_word          (access_word),
    .access_wdata         (cfg_wdata_q),
    .access_done          (done_ig),
    .access_rdata         (rdata_ig),
    .access_timeout       (timeout_ig),
    .access_staging_error (staging_error_ig),
    .count_triggers       (triggers_ig),
    .count_sampled        (sampled_ig),
    .count_policed        (policed_ig),
    .count_dropped        (dropped_ig),
    .count_descriptors    (descriptors_ig)
  );

  // Egress stream
  mir_stream #(
    .DIRECTION        (1),
    .DESC_QUEUE_DEPTH (DESC_QUEUE_DEPTH)
  ) u_eg (
    .clk                  (clk),
    .reset_n              (reset_n),
    .scan_en              (scan_en),
    .part_id              (part_id_q),
    .enable               (enable[1]),
    .time_scale           (time_scale_eg),
    .trig_valid           (eg_valid),
    .trig_session         (eg_session),
    .trig_length          (eg_length),
    .trig_handle          (eg_handle),
    .trig_timestamp       (eg_timestamp),
    .desc_valid           (desc_eg_valid),
    .desc_data            (desc_eg_data),
    .desc_ready           (desc_eg_ready),
    .seed_load            (seed_load_eg),
    .seed_value           (seed_value),
    .lfsr_state           (lfsr_eg),
    .access_start         (access_start_eg),
    .access_kind          (access_kind),
    .access_session       (access_session),
    .access_word          (access_word),
    .access_wdata         (cfg_wdata_q),
    .access_done          (done_eg),
    .access_rdata         (rdata_eg),
    .access_timeout       (timeout_eg),
    .access_staging_error (staging_error_eg),
    .count_triggers       (triggers_eg),
    .count_sampled        (sampled_eg),
    .count_policed        (policed_eg),
    .count_dropped        (dropped_eg),
    .count_descriptors    (descriptors_eg)
  );

endmodule
