// ============================================================================
// DP16KD.v : sysMEM block RAM, simulation model
// ============================================================================

// Covers the 1,024 x 18 true dual-port configuration with byte enables on
// address bits 1:0, NOREG or OUTREG on either port and NORMAL write mode, which
// is what the design instantiates. Any other configuration stops the
// simulation. The output register loads the read latch on every clock edge with
// OCE high, and RST clears the latch and the output register.

`timescale 1ps / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A        = 18,
  parameter DATA_WIDTH_B        = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
         DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
         DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
         DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
         DOB4, DOB3, DOB2, DOB1, DOB0
);

  // --------------------------------------------------------------------------
  // Configuration check
  // --------------------------------------------------------------------------
  initial
    if (DATA_WIDTH_A != 18 || DATA_WIDTH_B != 18 || RESETMODE != "SYNC"
        || (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG")
        || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
        || WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL"
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000"
        || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: configuration not modelled");

  // --------------------------------------------------------------------------
  // Array and ports
  // --------------------------------------------------------------------------
  reg [17:0] row [0:1023];

  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8,
                           DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8,
                           DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                           ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                           ADB3, ADB2, ADB1, ADB0};
  wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;

  function [17:0] merge(input [17:0] old, input [17:0] new_data, input [1:0] enable);
    merge = {enable[1] ? new_data[17:9] : old[17:9], enable[0] ? new_data[8:0] : old[8:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Write and read latch, then the optional output register
  // --------------------------------------------------------------------------
  reg [17:0] latch_a = 18'd0, latch_b = 18'd0, register_a = 18'd0, register_b = 18'd0;

  always @(posedge CLKA)
    if (RSTA) begin
      latch_a    <= 18'd0;
      register_a <= 18'd0;
    end else begin
      if (CEA && select_a) begin
        if (WEA) row[address_a[13:4]] <= merge(row[address_a[13:4]], data_a, address_a[1:0]);
        else     latch_a <= row[address_a[13:4]];
      end
      if (OCEA) register_a <= latch_a;
    end

  always @(posedge CLKB)
    if (RSTB) begin
      latch_b    <= 18'd0;
      register_b <= 18'd0;
    end else begin
      if (CEB && select_b) begin
        if (WEB) row[address_b[13:4]] <= merge(row[address_b[13:4]], data_b, address_b[1:0]);
        else     latch_b <= row[address_b[13:4]];
      end
      if (OCEB) register_b <= latch_b;
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? register_a : latch_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? register_b : latch_b;

endmodule
