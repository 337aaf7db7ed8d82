// ============================================================================
// sram_board.sv : SRAM board connection for the full-length build
// ============================================================================

`timescale 1ps/1ps

// Only the full-length build (mk/top.mk) reads this file in place of
// tb/detector/sram_board.sv, together with tb/top/full/sram_zbt.sv. The board
// delays are not applied here: the SRAM model of the full build answers at the
// FPGA's own pins, at the times that both delays give, so the pair drives the
// FPGA's data bus with the same waveform as tb/detector/sram_board.sv and
// tb/models/sram_zbt.sv, without the time steps of the SRAM side.
module sram_board #(
  parameter int OUT_DELAY = 4200,   // clock to pad and trace
  parameter int IN_DELAY  = 1650    // trace and input buffer
) (
  // FPGA pins
  input  logic        fpga_clk,
  input  logic [19:0] fpga_addr,
  input  logic        fpga_ce_n,
  input  logic        fpga_we_n,
  input  logic        fpga_adv,
  inout  wire  [35:0] fpga_dq,
  input  logic        fpga_drive,
  input  logic [35:0] fpga_value,

  // SRAM pins, seen at the FPGA's time
  output logic        sram_clk,
  output logic [19:0] sram_addr,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv,
  inout  wire  [35:0] sram_dq,
  input  logic        sram_drive,
  input  logic [35:0] sram_value
);

  assign sram_clk  = fpga_clk;
  assign sram_addr = fpga_addr;
  assign sram_ce_n = fpga_ce_n;
  assign sram_we_n = fpga_we_n;
  assign sram_adv  = fpga_adv;

  assign sram_dq = fpga_drive ? fpga_value : 'z;
  assign fpga_dq = sram_drive ? sram_value : 'z;

endmodule
