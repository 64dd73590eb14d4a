// Partition register block. Local registers answer in one cycle; session
// table and bucket accesses are handed to their stream, which answers when
// the access has run or timed out.
module mir_part_config (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [12:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,

  output reg  [1:0]  enable,
  output reg  [3:0]  time_scale_ig,
  output reg  [3:0]  time_scale_eg,
  output wire        seed_load_ig,
  output wire        seed_load_eg,
  output reg  [31:0] seed_value,
  input  wire [31:0] lfsr_ig,
  input  wire [31:0] lfsr_eg,

  output wire        access_start_ig,
  output wire        access_start_eg,
  output wire [1:0]  access_kind,
  output wire [7:0]  access_session,
  output wire [1:0]  access_word,

  input  wire        done_ig,
  input  wire [31:0] rdata_ig,
  input  wire        timeout_ig,
  input  wire        staging_error_ig,
  input  wire        done_eg,
  input  wire [31:0] rdata_eg,
  input  wire        timeout_eg,
  input  wire        staging_error_eg,

  input  wire [31:0] triggers_ig,
  input  wire [31:0] sampled_ig,
  input  wire [31:0] policed_ig,
  input  wire [31:0] dropped_ig,
  input  wire [31:0] descriptors_ig,
  input  wire [31:0] triggers_eg,
  input  wire [31:0] sampled_eg,
  input  wire [31:0] policed_eg,
  input  wire [31:0] dropped_eg,
  input  wire [31:0] descriptors_eg
);

  // Address decode
  wire [2:0] region = cfg_addr[12:10];
  wire       session_access = region == 3'd1 || region == 3'd2;
  wire       bucket_access = region == 3'd3 && !cfg_addr[9];
  wire       stream_access = session_access || bucket_access;
  wire       egress = session_access ? region[1] : cfg_addr[8];
  wire       local_access = cfg_req && !stream_access;
  wire       local_write = local_access && cfg_write;

  assign access_start_ig = cfg_req && stream_access && !egress;
  assign access_start_eg = cfg_req && stream_access && egress;
  assign access_kind = {bucket_access, cfg_write};
  assign access_session = session_access ? cfg_addr[9:2] : cfg_addr[7:0];
  assign access_word = cfg_addr[1:0];

  wire       register_page = region == 3'd0 && cfg_addr[9:5] == 5'd0;
  wire [4:0] offset = cfg_addr[4:0];

  // Local registers
  reg  [1:0] ctrl;
  reg  [1:0] ctrl_delay;
  reg  [3:0] status;
  reg  [1:0] seed_delay_ig;
  reg  [1:0] seed_delay_eg;

  wire       write_ctrl = local_write && register_page && offset == 5'h00;
  wire       write_status = local_write && register_page && offset == 5'h01;
  wire       write_seed_ig = local_write && register_page && offset == 5'h02;
  wire       write_seed_eg = local_write && register_page && offset == 5'h03;
  wire       write_scale_ig = local_write && register_page && offset == 5'h04;
  wire       write_scale_eg = local_write && register_page && offset == 5'h05;

  // A new enable or seed takes effect two edges after the write, so that the
  // triggers presented up to the acknowledge are still handled as before.
  assign seed_load_ig = seed_delay_ig[1];
  assign seed_load_eg = seed_delay_eg[1];

  always @(posedge clk) begin
    if (!reset_n) begin
      ctrl <= 2'd0;
      ctrl_delay <= 2'd0;
      enable <= 2'd0;
      time_scale_ig <= 4'd0;
      time_scale_eg <= 4'd0;
      status <= 4'd0;
      seed_delay_ig <= 2'd0;
      seed_delay_eg <= 2'd0;
    end else begin
      if (write_ctrl)
        ctrl <= cfg_wdata[1:0];
      ctrl_delay <= ctrl;
      enable <= ctrl_delay;
      if (write_scale_ig)
        time_scale_ig <= cfg_wdata[3:0];
      if (write_scale_eg)
        time_scale_eg <= cfg_wdata[3:0];
      seed_delay_ig <= {seed_delay_ig[0], write_seed_ig};
      seed_delay_eg <= {seed_delay_eg[0], write_seed_eg};
      status <= (status & ~({4{write_status}} & cfg_wdata[3:0]))
                | {staging_error_eg, staging_error_ig, timeout_eg, timeout_ig};
    end
  end

  always @(posedge clk) begin
    if (write_seed_ig || write_seed_eg)
      seed_value <= cfg_wdata;
  end

  // Read data
  reg [31:0] local_rdata;

  always @(*) begin
    local_rdata = 32'd0;
    if (register_page) begin
      case (offset)
        5'h00: local_rdata = {30'd0, ctrl};
        5'h01: local_rdata = {28'd0, status};
        5'h02: local_rdata = lfsr_ig;
        5'h03: local_rdata = lfsr_eg;
        5'h04: local_rdata = {28'd0, time_scale_ig};
        5'h05: local_rdata = {28'd0, time_scale_eg};
        5'h08: local_rdata = triggers_ig;
        5'h09: local_rdata = sampled_ig;
        5'h0A: local_rdata = policed_ig;
        5'h0B: local_rdata = dropped_ig;
        5'h0C: local_rdata = descriptors_ig;
        5'h10: local_rdata = triggers_eg;
        5'h11: local_rdata = sampled_eg;
        5'h12: local_rdata = policed_eg;
        5'h13: local_rdata = dropped_eg;
        5'h14: local_rdata = descriptors_eg;
        default: local_rdata = 32'd0;
      endcase
    end
  end

  // Acknowledge, read data only in its cycle
  always @(posedge clk) begin
    if (!reset_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack <= local_access || done_ig || done_eg;
      if (local_access && !cfg_write)
        cfg_rdata <= local_rdata;
      else if (done_ig)
        cfg_rdata <= rdata_ig;
      else if (done_eg)
        cfg_rdata <= rdata_eg;
      else
        cfg_rdata <= 32'd0;
    end
  end

endmodule
