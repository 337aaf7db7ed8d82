// ============================================================================
// capture_io.sv : converter clock path, delay trims and gearboxes
// ============================================================================

module capture_io #(
  parameter int TRIM_START  = 50,      // 1PPS DELAYF taps after LOADN
  parameter int TRAIN_START = 0        // frame and data pairs
) (
  input  logic            pair_clk,
  input  logic [3:0]      data_pin,
  input  logic            frame_pin,
  input  logic            pps_pin,

  input  logic            divider_reset,

  // delay trims, data pairs 0 to 3, frame 4, 1PPS 5
  input  logic            trim_loadn,
  input  logic [5:0]      trim_direction,
  input  logic [5:0]      trim_move,
  output logic [5:0]      trim_limit,

  output logic            capture_clk,
  output logic [3:0][3:0] data_bits,
  output logic [3:0]      frame_bits,
  output logic [3:0]      pps_bits
);

  // --------------------------------------------------------------------------
  // Clock path
  // --------------------------------------------------------------------------
  // The pair clock drives the edge clock directly. nextpnr-ecp5 has no
  // DLLDELD, so the inputs are delayed instead, by the taps that the eye
  // search sets, to put the sampling edges mid-bit.
  logic edge_clk;

  ECLKSYNCB edge_sync (.ECLKI (pair_clk), .STOP (1'b0), .ECLKO (edge_clk));

  CLKDIVF #(.DIV ("2.0")) divider (
    .CLKI (edge_clk), .RST (divider_reset), .ALIGNWD (1'b0), .CDIVX (capture_clk)
  );

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  logic [5:0]      pin, delayed;
  logic [5:0][3:0] bits;

  assign pin = {pps_pin, frame_pin, data_pin};

  for (genvar i = 0; i < 6; i++) begin : g_input
    DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (i == 5 ? TRIM_START : TRAIN_START)) trim (
      .A (pin[i]), .LOADN (trim_loadn), .MOVE (trim_move[i]), .DIRECTION (trim_direction[i]),
      .Z (delayed[i]), .CFLAG (trim_limit[i])
    );

    IDDRX2F gearbox (
      .D (delayed[i]), .SCLK (capture_clk), .ECLK (edge_clk), .RST (1'b0), .ALIGNWD (1'b0),
      .Q3 (bits[i][3]), .Q2 (bits[i][2]), .Q1 (bits[i][1]), .Q0 (bits[i][0])
    );
  end

  assign data_bits  = bits[3:0];
  assign frame_bits = bits[4];
  assign pps_bits   = bits[5];

endmodule
