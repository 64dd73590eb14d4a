// Encapsulation table copy on one fakeram7_256x32
module mir_sram_256x32 (
  input  wire        clk,
  input  wire        enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
