// ============================================================================
// io_check.sv : one converter's capture primitives on their balls
// ============================================================================

module io_check (
  input  logic       ref_10m,
  input  logic       adc_clk,
  input  logic [3:0] adc_data,
  input  logic       adc_frame,
  input  logic       adc_pps,
  output logic       led
);

  // chan clock from the station reference, VCO 600 MHz
  logic chan_clk, pll_lock;

  EHXPLLL #(
    .CLKI_DIV (1), .CLKFB_DIV (10), .CLKOP_DIV (6), .CLKOP_CPHASE (5), .FEEDBK_PATH ("CLKOP")
  ) pll (
    .CLKI (ref_10m), .CLKFB (chan_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (chan_clk), .CLKOS (), .CLKOS2 (), .CLKOS3 (),
    .LOCK (pll_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // delays stepped from the capture clock, as in the design
  logic            capture_clk;
  logic            loadn = 1'b0;
  logic [5:0]      direction = '0, move = '0;

  always_ff @(posedge capture_clk) begin
    loadn     <= pll_lock;
    move      <= move + 1'b1;
    direction <= {direction[4:0], move[5]};
  end

  logic [3:0][3:0] data_bits;
  logic [3:0]      frame_bits, pps_bits;

  capture_io io (
    .pair_clk (adc_clk), .data_pin (adc_data), .frame_pin (adc_frame), .pps_pin (adc_pps),
    .divider_reset (!pll_lock),
    .trim_loadn (loadn), .trim_direction (direction), .trim_move (move), .trim_limit (),
    .capture_clk, .data_bits, .frame_bits, .pps_bits
  );

  always_ff @(posedge capture_clk) led <= ^{data_bits, frame_bits, pps_bits};

endmodule
