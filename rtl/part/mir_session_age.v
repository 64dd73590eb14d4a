// Session ages of one stream: bit-11 changes of the unit time since each
// session's last bucket write, saturating at 3. Every age steps on a change
// of bit 11, and the written session takes the age that its writer computed,
// which already counts the changes seen while the write was in flight.
module mir_session_age (
  input  wire       clk,
  input  wire       reset_n,

  input  wire       unit_flip,
  input  wire [7:0] read_session,
  output wire [1:0] read_age,

  input  wire       write_enable,
  input  wire [7:0] write_session,
  input  wire [1:0] write_age
);

  reg [511:0] ages;

  assign read_age = ages[{read_session, 1'b0} +: 2];

  genvar s;
  generate
    for (s = 0; s < 256; s = s + 1) begin : gen_session
      wire [1:0] age = ages[2 * s +: 2];
      wire       written = write_enable && write_session == s;

      always @(posedge clk) begin
        if (!reset_n)
          ages[2 * s +: 2] <= 2'd3;
        else if (written)
          ages[2 * s +: 2] <= write_age;
        else if (unit_flip && age != 2'd3)
          ages[2 * s +: 2] <= age + 2'd1;
      end
    end
  endgenerate

endmodule
