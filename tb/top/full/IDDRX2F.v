// ============================================================================
// IDDRX2F.v : 4:1 input gearbox for the full-length build
// ============================================================================
`timescale 1ps/1ps

// Only the full-length build (mk/top.mk) reads this file in place of
// tb/ecp5/IDDRX2F.v, together with tb/top/full/DELAYF.v. D is not read: each
// edge of ECLK takes the delayed level of its pin from the DELAYF named trim
// in the same scope, as capture_io places them. The word assembly is that of
// tb/ecp5/IDDRX2F.v.
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q3 = 1'b0,
  output reg  Q2 = 1'b0,
  output reg  Q1 = 1'b0,
  output reg  Q0 = 1'b0
);

  reg       rise_bit = 1'b0;
  reg [3:0] assembly = 4'b0;
  reg [3:0] word     = 4'b0;

  always @(posedge ECLK) rise_bit <= trim.level_at($time);

  always @(negedge ECLK) begin : fall
    reg bit_now;
    bit_now = trim.level_at($time);
    if (SCLK === 1'b1)
      assembly[1:0] <= {bit_now, rise_bit};
    else begin
      assembly[3:2] <= {bit_now, rise_bit};
      word          <= {bit_now, rise_bit, assembly[1:0]};
    end
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      {Q3, Q2, Q1, Q0} <= 4'b0;
    else
      {Q3, Q2, Q1, Q0} <= word;
  end

endmodule
