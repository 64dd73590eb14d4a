// Graffias-MIR block: four partitions, the merge onto two mirror outputs and the register port
module mir_top (
  input  wire         trig_ig0_valid,
  input  wire [7:0]   trig_ig0_session,
  input  wire [13:0]  trig_ig0_length,
  input  wire [19:0]  trig_ig0_handle,
  input  wire [15:0]  trig_ig0_timestamp,
  input  wire         trig_eg0_valid,
  input  wire [7:0]   trig_eg0_session,
  input  wire [13:0]  trig_eg0_length,
  input  wire [19:0]  trig_eg0_handle,
  input  wire [15:0]  trig_eg0_timestamp,

  input  wire         trig_ig1_valid,
  input  wire [7:0]   trig_ig1_session,
  input  wire [13:0]  trig_ig1_length,
  input  wire [19:0]  trig_ig1_handle,
  input  wire [15:0]  trig_ig1_timestamp,
  input  wire         trig_eg1_valid,
  input  wire [7:0]   trig_eg1_session,
  input  wire [13:0]  trig_eg1_length,
  input  wire [19:0]  trig_eg1_handle,
  input  wire [15:0]  trig_eg1_timestamp,

  input  wire         trig_ig2_valid,
  input  wire [7:0]   trig_ig2_session,
  input  wire [13:0]  trig_ig2_length,
  input  wire [19:0]  trig_ig2_handle,
  input  wire [15:0]  trig_ig2_timestamp,
  input  wire         trig_eg2_valid,
  input  wire [7:0]   trig_eg2_session,
  input  wire [13:0]  trig_eg2_length,
  input  wire [19:0]  trig_eg2_handle,
  input  wire [15:0]  trig_eg2_timestamp,

  input  wire         trig_ig3_valid,
  input  wire [7:0]   trig_ig3_session,
  input  wire [13:0]  trig_ig3_length,
  input  wire [19:0]  trig_ig3_handle,
  input  wire [15:0]  trig_ig3_timestamp,
  input  wire         trig_eg3_valid,
  input  wire [7:0]   trig_eg3_session,
  input  wire [13:0]  trig_eg3_length,
  input  wire [19:0]  trig_eg3_handle,
  input  wire [15:0]  trig_eg3_timestamp,

  output wire         mirror0_valid,
  output wire [111:0] mirror0_data,
  input  wire         mirror0_credit,
  output wire         mirror1_valid,
  output wire [111:0] mirror1_data,
  input  wire         mirror1_credit,

  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [15:0]  csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,

  input  wire         clk,
  input  wire         reg_clk,
  input  wire         rst_n,
  input  wire         reg_rst_n,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [36:0]  scan_in,
  output wire [36:0]  scan_out
);

  // Resets
  wire       core_reset_n;
  wire       register_reset_n;
  reg  [3:0] part_reset_n;

  mir_reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  mir_reset_sync u_register_reset (
    .clk         (reg_clk),
    .reset_in_n  (reg_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (register_reset_n)
  );

  // One more stage per partition, placed above it. The keep stops synthesis from
  // merging the four copies into one register.
  (* keep *)
  always @(posedge clk) begin
    part_reset_n[0] <= core_reset_n;
  end

  (* keep *)
  always @(posedge clk) begin
    part_reset_n[1] <= core_reset_n;
  end

  (* keep *)
  always @(posedge clk) begin
    part_reset_n[2] <= core_reset_n;
  end

  (* keep *)
  always @(posedge clk) begin
    part_reset_n[3] <= core_reset_n;
  end

  // Partitions, west to east
  wire [95:0]  desc_data [0:7];
  wire [7:0]   desc_valid;
  wire [7:0]   desc_ready;
  wire [3:0]   cfg_req;
  wire         cfg_write;
  wire [12:0]  cfg_addr;
  wire [31:0]  cfg_wdata;
  wire [3:0]   cfg_ack;
  wire [127:0] cfg_rdata;

  mir_part u_part0 (
    .clk                (clk),
    .rst_n              (part_reset_n[0]),
    .part_id            (2'd0),
    .trig_ig_valid      (trig_ig0_valid),
    .trig_ig_session    (trig_ig0_session),
    .trig_ig_length     (trig_ig0_length),
    .trig_ig_handle     (trig_ig0_handle),
    .trig_ig_timestamp  (trig_ig0_timestamp),
    .trig_eg_valid      (trig_eg0_valid),
    .trig_eg_session    (trig_eg0_session),
    .trig_eg_length     (trig_eg0_length),
    .trig_eg_handle     (trig_eg0_handle),
    .trig_eg_timestamp  (trig_eg0_timestamp),
    .desc_ig_valid      (desc_valid[0]),
    .desc_ig_data       (desc_data[0]),
    .desc_ig_ready      (desc_ready[0]),
    .desc_eg_valid      (desc_valid[1]),
    .desc_eg_data       (desc_data[1]),
    .desc_eg_ready      (desc_ready[1]),
    .cfg_req            (cfg_req[0]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[0]),
    .cfg_rdata          (cfg_rdata[31:0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );

  mir_part u_part1 (
    .clk                (clk),
    .rst_n              (part_reset_n[1]),
    .part_id            (2'd1),
    .trig_ig_valid      (trig_ig1_valid),
    .trig_ig_session    (trig_ig1_session),
    .trig_ig_length     (trig_ig1_length),
    .trig_ig_handle     (trig_ig1_handle),
    .trig_ig_timestamp  (trig_ig1_timestamp),
    .trig_eg_valid      (trig_eg1_valid),
    .trig_eg_session    (trig_eg1_session),
    .trig_eg_length     (trig_eg1_length),
    .trig_eg_handle     (trig_eg1_handle),
    .trig_eg_timestamp  (trig_eg1_timestamp),
    .desc_ig_valid      (desc_valid[2]),
    .desc_ig_data       (desc_data[2]),
    .desc_ig_ready      (desc_ready[2]),
    .desc_eg_valid      (desc_valid[3]),
    .desc_eg_data       (desc_data[3]),
    .desc_eg_ready      (desc_ready[3]),
    .cfg_req            (cfg_req[1]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[1]),
    .cfg_rdata          (cfg_rdata[63:32]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8])
  );

  mir_part u_part2 (
    .clk                (clk),
    .rst_n              (part_reset_n[2]),
    .part_id            (2'd2),
    .trig_ig_valid      (trig_ig2_valid),
    .trig_ig_session    (trig_ig2_session),
    .trig_ig_length     (trig_ig2_length),
    .trig_ig_handle     (trig_ig2_handle),
    .trig_ig_timestamp  (trig_ig2_timestamp),
    .trig_eg_valid      (trig_eg2_valid),
    .trig_eg_session    (trig_eg2_session),
    .trig_eg_length     (trig_eg2_length),
    .trig_eg_handle     (trig_eg2_handle),
    .trig_eg_timestamp  (trig_eg2_timestamp),
    .desc_ig_valid      (desc_valid[4]),
    .desc_ig_data       (desc_data[4]),
    .desc_ig_ready      (desc_ready[4]),
    .desc_eg_valid      (desc_valid[5]),
    .desc_eg_data       (desc_data[5]),
    .desc_eg_ready      (desc_ready[5]),
    .cfg_req            (cfg_req[2]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[2]),
    .cfg_rdata          (cfg_rdata[95:64]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16])
  );

  mir_part u_part3 (
    .clk                (clk),
    .rst_n              (part_reset_n[3]),
    .part_id            (2'd3),
    .trig_ig_valid      (trig_ig3_valid),
    .trig_ig_session    (trig_ig3_session),
    .trig_ig_length     (trig_ig3_length),
    .trig_ig_handle     (trig_ig3_handle),
    .trig_ig_timestamp  (trig_ig3_timestamp),
    .trig_eg_valid      (trig_eg3_valid),
    .trig_eg_session    (trig_eg3_session),
    .trig_eg_length     (trig_eg3_length),
    .trig_eg_handle     (trig_eg3_handle),
    .trig_eg_timestamp  (trig_eg3_timestamp),
    .desc_ig_valid      (desc_valid[6]),
    .desc_ig_data       (desc_data[6]),
    .desc_ig_ready      (desc_ready[6]),
    .desc_eg_valid      (desc_valid[7]),
    .desc_eg_data       (desc_data[7]),
    .desc_eg_ready      (desc_ready[7]),
    .cfg_req            (cfg_req[3]),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack[3]),
    .cfg_rdata          (cfg_rdata[127:96]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[36:32] = 5'd0;

  // Skid buffers and the two merge buses, registered once in each half
  wire [7:0]  request;
  wire [7:0]  grant0;
  wire [7:0]  grant1;
  wire [96:0] west_chain0 [0:3];
  wire [96:0] west_chain1 [0:3];
  wire [96:0] east_chain0 [0:3];
  wire [96:0] east_chain1 [0:3];

  mir_skid u_skid_ig0 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[0]),
    .desc_data  (desc_data[0]),
    .desc_ready (desc_ready[0]),
    .request    (request[0]),
    .grant0     (grant0[0]),
    .grant1     (grant1[0]),
    .bus0_in    (97'd0),
    .bus1_in    (97'd0),
    .bus0_out   (west_chain0[0]),
    .bus1_out   (west_chain1[0])
  );

  mir_skid u_skid_eg0 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[1]),
    .desc_data  (desc_data[1]),
    .desc_ready (desc_ready[1]),
    .request    (request[1]),
    .grant0     (grant0[1]),
    .grant1     (grant1[1]),
    .bus0_in    (west_chain0[0]),
    .bus1_in    (west_chain1[0]),
    .bus0_out   (west_chain0[1]),
    .bus1_out   (west_chain1[1])
  );

  mir_skid u_skid_ig1 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[2]),
    .desc_data  (desc_data[2]),
    .desc_ready (desc_ready[2]),
    .request    (request[2]),
    .grant0     (grant0[2]),
    .grant1     (grant1[2]),
    .bus0_in    (west_chain0[1]),
    .bus1_in    (west_chain1[1]),
    .bus0_out   (west_chain0[2]),
    .bus1_out   (west_chain1[2])
  );

  mir_skid u_skid_eg1 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[3]),
    .desc_data  (desc_data[3]),
    .desc_ready (desc_ready[3]),
    .request    (request[3]),
    .grant0     (grant0[3]),
    .grant1     (grant1[3]),
    .bus0_in    (west_chain0[2]),
    .bus1_in    (west_chain1[2]),
    .bus0_out   (west_chain0[3]),
    .bus1_out   (west_chain1[3])
  );

  mir_skid u_skid_ig2 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[4]),
    .desc_data  (desc_data[4]),
    .desc_ready (desc_ready[4]),
    .request    (request[4]),
    .grant0     (grant0[4]),
    .grant1     (grant1[4]),
    .bus0_in    (east_chain0[1]),
    .bus1_in    (east_chain1[1]),
    .bus0_out   (east_chain0[0]),
    .bus1_out   (east_chain1[0])
  );

  mir_skid u_skid_eg2 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[5]),
    .desc_data  (desc_data[5]),
    .desc_ready (desc_ready[5]),
    .request    (request[5]),
    .grant0     (grant0[5]),
    .grant1     (grant1[5]),
    .bus0_in    (east_chain0[2]),
    .bus1_in    (east_chain1[2]),
    .bus0_out   (east_chain0[1]),
    .bus1_out   (east_chain1[1])
  );

  mir_skid u_skid_ig3 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[6]),
    .desc_data  (desc_data[6]),
    .desc_ready (desc_ready[6]),
    .request    (request[6]),
    .grant0     (grant0[6]),
    .grant1     (grant1[6]),
    .bus0_in    (east_chain0[3]),
    .bus1_in    (east_chain1[3]),
    .bus0_out   (east_chain0[2]),
    .bus1_out   (east_chain1[2])
  );

  mir_skid u_skid_eg3 (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .desc_valid (desc_valid[7]),
    .desc_data  (desc_data[7]),
    .desc_ready (desc_ready[7]),
    .request    (request[7]),
    .grant0     (grant0[7]),
    .grant1     (grant1[7]),
    .bus0_in    (97'd0),
    .bus1_in    (97'd0),
    .bus0_out   (east_chain0[3]),
    .bus1_out   (east_chain1[3])
  );

  reg [96:0] west_bus0;
  reg [96:0] west_bus1;
  reg [96:0] east_bus0;
  reg [96:0] east_bus1;

  always @(posedge clk) begin
    west_bus0[95:0] <= west_chain0[3][95:0];
    west_bus1[95:0] <= west_chain1[3][95:0];
    east_bus0[95:0] <= east_chain0[0][95:0];
    east_bus1[95:0] <= east_chain1[0][95:0];
  end

  always @(posedge clk) begin
    if (!core_reset_n) begin
      west_bus0[96] <= 1'b0;
      west_bus1[96] <= 1'b0;
      east_bus0[96] <= 1'b0;
      east_bus1[96] <= 1'b0;
    end else begin
      west_bus0[96] <= west_chain0[3][96];
      west_bus1[96] <= west_chain1[3][96];
      east_bus0[96] <= east_chain0[0][96];
      east_bus1[96] <= east_chain1[0][96];
    end
  end

  // Allocator
  wire room0;
  wire room1;
  wire encap_slot;

  mir_merge_alloc u_alloc (
    .clk     (clk),
    .reset_n (core_reset_n),
    .request (request),
    .room0   (room0),
    .room1   (room1),
    .hold    (encap_slot),
    .grant0  (grant0),
    .grant1  (grant1)
  );

  // Output 0: queue logic, encapsulation copy and queue macros
  wire         encap_write;
  wire [7:0]   encap_address;
  wire [31:0]  encap_write_data;
  wire [7:0]   limit0;
  wire [7:0]   limit1;
  wire [1:0]   error_clear;
  wire [1:0]   credit_error;
  wire [7:0]   outstanding0;
  wire [7:0]   outstanding1;
  wire [31:0]  sent0;
  wire [31:0]  sent1;

  wire         encap0_enable;
  wire         encap0_write_enable;
  wire [7:0]   encap0_address;
  wire [31:0]  encap0_read_data;
  wire         queue0_write_enable;
  wire [5:0]   queue0_write_address;
  wire [111:0] queue0_write_data;
  wire         queue0_read_enable;
  wire [5:0]   queue0_read_address;
  wire [111:0] queue0_read_data;

  mir_out_queue u_queue0 (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .west_bus            (west_bus0),
    .east_bus            (east_bus0),
    .grant               (|grant0),
    .room                (room0),
    .encap_slot          (encap_slot),
    .encap_write         (encap_write),
    .encap_address       (encap_address),
    .encap_enable        (encap0_enable),
    .encap_write_enable  (encap0_write_enable),
    .encap_ram_address   (encap0_address),
    .encap_read_data     (encap0_read_data),
    .queue_write_enable  (queue0_write_enable),
    .queue_write_address (queue0_write_address),
    .queue_write_data    (queue0_write_data),
    .queue_read_enable   (queue0_read_enable),
    .queue_read_address  (queue0_read_address),
    .queue_read_data     (queue0_read_data),
    .limit               (limit0),
    .credit              (mirror0_credit),
    .error_clear         (error_clear[0]),
    .mirror_valid        (mirror0_valid),
    .mirror_data         (mirror0_data),
    .outstanding         (outstanding0),
    .sent                (sent0),
    .credit_error        (credit_error[0])
  );

  mir_sram_256x32 u_encap0 (
    .clk          (clk),
    .enable       (encap0_enable),
    .write_enable (encap0_write_enable),
    .address      (encap0_address),
    .write_data   (encap_write_data),
    .read_data    (encap0_read_data)
  );

  // Words are split 64 low, 48 high; the top 16 bits of the high macro are written as 0
  mir_rf_64x64 u_oq0_lo (
    .clk           (clk),
    .read_enable   (queue0_read_enable),
    .read_address  (queue0_read_address),
    .read_data     (queue0_read_data[63:0]),
    .write_enable  (queue0_write_enable),
    .write_address (queue0_write_address),
    .write_data    (queue0_write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  wire [15:0] queue0_spare;

  mir_rf_64x64 u_oq0_hi (
    .clk           (clk),
    .read_enable   (queue0_read_enable),
    .read_address  (queue0_read_address),
    .read_data     ({queue0_spare, queue0_read_data[111:64]}),
    .write_enable  (queue0_write_enable),
    .write_address (queue0_write_address),
    .write_data    ({16'd0, queue0_write_data[111:64]}),
    .write_mask    ({64{1'b1}})
  );

  // Output 1
  wire         encap1_enable;
  wire         encap1_write_enable;
  wire [7:0]   encap1_address;
  wire [31:0]  encap1_read_data;
  wire         queue1_write_enable;
  wire [5:0]   queue1_write_address;
  wire [111:0] queue1_write_data;
  wire         queue1_read_enable;
  wire [5:0]   queue1_read_address;
  wire [111:0] queue1_read_data;

  mir_out_queue u_queue1 (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .west_bus            (west_bus1),
    .east_bus            (east_bus1),
    .grant               (|grant1),
    .room                (room1),
    .encap_slot          (encap_slot),
    .encap_write         (encap_write),
    .encap_address       (encap_address),
    .encap_enable        (encap1_enable),
    .encap_write_enable  (encap1_write_enable),
    .encap_ram_address   (encap1_address),
    .encap_read_data     (encap1_read_data),
    .queue_write_enable  (queue1_write_enable),
    .queue_write_address (queue1_write_address),
    .queue_write_data    (queue1_write_data),
    .queue_read_enable   (queue1_read_enable),
    .queue_read_address  (queue1_read_address),
    .queue_read_data     (queue1_read_data),
    .limit               (limit1),
    .credit              (mirror1_credit),
    .error_clear         (error_clear[1]),
    .mirror_valid        (mirror1_valid),
    .mirror_data         (mirror1_data),
    .outstanding         (outstanding1),
    .sent                (sent1),
    .credit_error        (credit_error[1])
  );

  mir_sram_256x32 u_encap1 (
    .clk          (clk),
    .enable       (encap1_enable),
    .write_enable (encap1_write_enable),
    .address      (encap1_address),
    .write_data   (encap_write_data),
    .read_data    (encap1_read_data)
  );

  mir_rf_64x64 u_oq1_lo (
    .clk           (clk),
    .read_enable   (queue1_read_enable),
    .read_address  (queue1_read_address),
    .read_data     (queue1_read_data[63:0]),
    .write_enable  (queue1_write_enable),
    .write_address (queue1_write_address),
    .write_data    (queue1_write_data[63:0]),
    .write_mask    ({64{1'b1}})
  );

  wire [15:0] queue1_spare;

  mir_rf_64x64 u_oq1_hi (
    .clk           (clk),
    .read_enable   (queue1_read_enable),
    .read_address  (queue1_read_address),
    .read_data     ({queue1_spare, queue1_read_data[111:64]}),
    .write_enable  (queue1_write_enable),
    .write_address (queue1_write_address),
    .write_data    ({16'd0, queue1_write_data[111:64]}),
    .write_mask    ({64{1'b1}})
  );

  // Register port: register clock side, then the core side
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
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .encap_slot         (encap_slot),
    .encap_write        (encap_write),
    .encap_address      (encap_address),
    .encap_write_data   (encap_write_data),
    .encap_read_data    (encap0_read_data),
    .limit0             (limit0),
    .limit1             (limit1),
    .error_clear        (error_clear),
    .credit_error       (credit_error),
    .outstanding0       (outstanding0),
    .outstanding1       (outstanding1),
    .sent0              (sent0),
    .sent1              (sent1)
  );

endmodule
