// ============================================================================
// capture_unit.sv : converter capture, alignment and channel release
// ============================================================================

module capture_unit
  import olr_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int TRAIN_WINDOW       = 64
) (
  // converter pins, P sides of LVDS25 pairs
  input  logic [3:0]       adc_clk,
  input  logic [15:0]      adc_data,           // converter k, pair j at 4*k+j
  input  logic [3:0]       adc_frame,
  input  logic [3:0]       adc_pps,

  // capture domains
  input  logic [3:0]       cap_reset_request,  // asynchronous, from the system unit
  output logic [3:0]       cap_clk,            // 100 MHz, to the clock monitors
  output logic [3:0]       cap_locked,

  // chan domain
  input  logic             chan_clk,
  // The chan reset level also refuses configuration writes, in the register
  // block's own chan cycle, so it is read synchronously as well.
  // verilator lint_off SYNCASYNCNET
  input  logic             chan_rst_n,
  // verilator lint_on SYNCASYNCNET
  output chan_in_t [3:0]   chan_in,
  output logic [31:0]      chan_second,        // second of the frame in chan_in
  output logic [3:0]       channel_lost,

  // time of day, ctrl domain, steady for a second at a time
  input  logic             ctrl_clk,
  input  logic             ctrl_rst_n,
  input  logic [31:0]      tod_second,
  input  logic             tod_known,

  // registers, chan domain
  input  reg_req_t         reg_req,
  output reg_rsp_t         reg_rsp
);

  // ==========================================================================
  // Converter inputs
  // ==========================================================================
  logic [3:0][3:0][3:0] data_bits;
  logic [3:0][3:0]      frame_bits, pps_bits;
  logic [3:0]           trim_loadn;
  logic [3:0][5:0]      trim_direction, trim_move;

  for (genvar k = 0; k < 4; k++) begin : g_io
    capture_io #(
      .TRIM_START (capture_pkg::TRIM_START), .TRAIN_START (capture_pkg::TRAIN_START)
    ) io (
      .pair_clk (adc_clk[k]), .data_pin (adc_data[4*k +: 4]), .frame_pin (adc_frame[k]),
      .pps_pin (adc_pps[k]),
      .divider_reset (cap_reset_request[k]),
      .trim_loadn (trim_loadn[k]), .trim_direction (trim_direction[k]), .trim_move (trim_move[k]),
      .trim_limit (),
      .capture_clk (cap_clk[k]),
      .data_bits (data_bits[k]), .frame_bits (frame_bits[k]), .pps_bits (pps_bits[k])
    );
  end

  // ==========================================================================
  // Alignment, release and registers
  // ==========================================================================
  capture_core #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND), .TRAIN_WINDOW (TRAIN_WINDOW)
  ) core (
    .cap_clk, .data_bits, .frame_bits, .pps_bits, .cap_reset_request,
    .frame_locked (cap_locked),
    .trim_loadn, .trim_direction, .trim_move,
    .chan_clk, .chan_rst_n, .chan_in, .chan_second, .channel_lost,
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known,
    .reg_req, .reg_rsp
  );

endmodule
