// ============================================================================
// DP16KD.v : block RAM model for the netlist simulation
// ============================================================================

// The Yosys cell library declares DP16KD as a black box only. This model
// covers the configurations the netlist uses: 18-bit true dual port with
// byte enables on address bits 1:0, and 36-bit pseudo dual port, written on
// port A with byte enables on ADA3:0 and read on port B. Outputs are not
// registered (REGMODE NOREG), except that the 18-bit configuration may take
// OUTREG, which loads the output register from the read latch at every clock
// edge with OCE high. Any other configuration stops the simulation.
`timescale 1ps/1ps

module DP16KD (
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

  parameter DATA_WIDTH_A        = 18;
  parameter DATA_WIDTH_B        = 18;
  parameter REGMODE_A           = "NOREG";
  parameter REGMODE_B           = "NOREG";
  parameter RESETMODE           = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A          = "0b000";
  parameter CSDECODE_B          = "0b000";
  parameter WRITEMODE_A         = "NORMAL";
  parameter WRITEMODE_B         = "NORMAL";
  parameter CLKAMUX             = "CLKA";
  parameter CLKBMUX             = "CLKB";
  parameter GSR                 = "ENABLED";
  parameter INIT_DATA           = "STATIC";

  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0;
  parameter [319:0] INITVAL_04 = 0, INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0;
  parameter [319:0] INITVAL_08 = 0, INITVAL_09 = 0, INITVAL_0A = 0, INITVAL_0B = 0;
  parameter [319:0] INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0, INITVAL_0F = 0;
  parameter [319:0] INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0;
  parameter [319:0] INITVAL_18 = 0, INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0;
  parameter [319:0] INITVAL_1C = 0, INITVAL_1D = 0, INITVAL_1E = 0, INITVAL_1F = 0;
  parameter [319:0] INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0, INITVAL_23 = 0;
  parameter [319:0] INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0;
  parameter [319:0] INITVAL_2C = 0, INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0;
  parameter [319:0] INITVAL_30 = 0, INITVAL_31 = 0, INITVAL_32 = 0, INITVAL_33 = 0;
  parameter [319:0] INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0, INITVAL_37 = 0;
  parameter [319:0] INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  // --------------------------------------------------------------------------
  // Array
  // --------------------------------------------------------------------------
  // 1,024 rows of 18 bits. A 36-bit word w is rows 2w (port A half) and 2w+1.
  reg [17:0] row [0:1023];

  localparam [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // Each 320-bit vector holds 16 rows, one in the low 18 bits of every 20
  integer r;
  initial begin
    if (!((DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) || (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36))
        || (REGMODE_A != "NOREG" && !(REGMODE_A == "OUTREG" && DATA_WIDTH_A == 18))
        || (REGMODE_B != "NOREG" && !(REGMODE_B == "OUTREG" && DATA_WIDTH_B == 18))
        || CSDECODE_A != "0b000"
        || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: configuration not modelled (widths %0d/%0d)", DATA_WIDTH_A,
             DATA_WIDTH_B);
    for (r = 0; r < 1024; r = r + 1)
      row[r] = INITVAL[r * 20 +: 18];
  end

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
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

  reg [17:0] out_a = 18'd0;
  reg [17:0] out_b = 18'd0;
  reg [17:0] registered_a = 18'd0;
  reg [17:0] registered_b = 18'd0;

  always @(posedge CLKA) if (RSTA) registered_a <= 18'd0; else if (OCEA) registered_a <= out_a;
  always @(posedge CLKB) if (RSTB) registered_b <= 18'd0; else if (OCEB) registered_b <= out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = REGMODE_A == "OUTREG" ? registered_a : out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = REGMODE_B == "OUTREG" ? registered_b : out_b;

  function [17:0] merge(input [17:0] old, input [17:0] new_data, input [1:0] enable);
    merge = {enable[1] ? new_data[17:9] : old[17:9], enable[0] ? new_data[8:0] : old[8:0]};
  endfunction

  // 18-bit true dual port: word address 13:4, byte enables 1:0
  wire [9:0] row_a = address_a[13:4];
  wire [9:0] row_b = address_b[13:4];

  // 36-bit pseudo dual port: word address 13:5
  wire [8:0] word_a = address_a[13:5];
  wire [8:0] word_b = address_b[13:5];

  generate
    if (DATA_WIDTH_A == 36) begin : g_wide

      always @(posedge CLKA)
        if (CEA && WEA && select_a) begin
          row[{word_a, 1'b0}] <= merge(row[{word_a, 1'b0}], data_a, address_a[1:0]);
          row[{word_a, 1'b1}] <= merge(row[{word_a, 1'b1}], data_b, address_a[3:2]);
        end

      wire reset_b_async = RESETMODE == "ASYNC" && RSTB;

      always @(posedge CLKB or posedge reset_b_async)
        if (RSTB) begin
          out_a <= 18'd0;
          out_b <= 18'd0;
        end else if (CEB && select_b) begin
          out_a <= row[{word_b, 1'b0}];
          out_b <= row[{word_b, 1'b1}];
        end

    end else begin : g_dual

      // A reset clears the output latch, at once or at the next edge
      wire reset_a_async = RESETMODE == "ASYNC" && RSTA;
      wire reset_b_async = RESETMODE == "ASYNC" && RSTB;

      always @(posedge CLKA or posedge reset_a_async)
        if (RSTA) out_a <= 18'd0;
        else if (CEA && select_a) begin
          if (WEA) begin
            row[row_a] <= merge(row[row_a], data_a, address_a[1:0]);
            if (WRITEMODE_A == "WRITETHROUGH")         out_a <= merge(row[row_a], data_a, address_a[1:0]);
            else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= row[row_a];
          end else
            out_a <= row[row_a];
        end

      always @(posedge CLKB or posedge reset_b_async)
        if (RSTB) out_b <= 18'd0;
        else if (CEB && select_b) begin
          if (WEB) begin
            row[row_b] <= merge(row[row_b], data_b, address_b[1:0]);
            if (WRITEMODE_B == "WRITETHROUGH")         out_b <= merge(row[row_b], data_b, address_b[1:0]);
            else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= row[row_b];
          end else
            out_b <= row[row_b];
        end

    end
  endgenerate

endmodule
