// ============================================================================
// olr_top.sv : open-loop receiver top level
// ============================================================================

module olr_top
  import olr_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int FFT_LOG2_MAX       = 13
) (
  // references
  input  logic        ref_10m,
  input  logic        osc_25m,
  input  logic        osc_25m_mem,
  input  logic        pps_tod,

  // converters, P sides of LVDS25 pairs
  input  logic [3:0]  adc_clk,
  input  logic [15:0] adc_data,
  input  logic [3:0]  adc_frame,
  input  logic [3:0]  adc_pps,

  // SRAM A
  output logic        sram_a_clk,
  output logic [19:0] sram_a_addr,
  inout  wire  [35:0] sram_a_dq,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_adv,

  // SRAM B
  output logic        sram_b_clk,
  output logic [19:0] sram_b_addr,
  inout  wire  [35:0] sram_b_dq,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_adv,

  // Ethernet PHY
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,

  // configuration flash
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        prog_n,

  output logic [3:0]  led
);

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic chan_clk, dsp_clk, mem_clk, mem_capture_clk, tx_clk, tx_clk90, ctrl_clk, rx_clk;
  logic chan_rst_n, dsp_rst_n, mem_rst_n, tx_rst_n, ctrl_rst_n;
  logic [3:0] cap_clk, cap_locked, cap_reset_request;
  logic       rx_reset_request;
  logic [31:0] tod_second;
  logic        tod_known;
  logic        link_up;
  logic        track_overflow;
  logic [3:0]  channel_lost, channel_lost_status;

  reg_req_t bus_req;
  reg_rsp_t bus_rsp;
  reg_req_t chan_req, dsp_req, mem_req, ctrl_req;
  reg_rsp_t chan_rsp, dsp_rsp, mem_rsp, ctrl_rsp;

  system_unit #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)
  ) system (
    .ref_10m, .osc_25m, .osc_25m_mem, .pps_tod,
    .cap_clk, .cap_locked, .cap_reset_request,
    .rx_clk, .rx_reset_request,
    .chan_clk, .chan_rst_n,
    .dsp_clk, .dsp_rst_n,
    .mem_clk, .mem_capture_clk, .mem_rst_n,
    .tx_clk, .tx_clk90, .tx_rst_n,
    .ctrl_clk, .ctrl_rst_n,
    .tod_second, .tod_known,
    .channel_lost (channel_lost_status), .link_up, .record_overflow (track_overflow),
    .bus_req, .bus_rsp,
    .chan_req, .chan_rsp,
    .dsp_req, .dsp_rsp,
    .mem_req, .mem_rsp,
    .ctrl_req, .ctrl_rsp,
    .led
  );

  // The lost flags are decoded from several capture registers, so they leave
  // chan from a register before the status synchronizers take them
  always_ff @(posedge chan_clk) channel_lost_status <= channel_lost;

  // --------------------------------------------------------------------------
  // Register blocks by domain
  // --------------------------------------------------------------------------
  reg_req_t capture_req, selector_req, lane_req, decimator_req, detector_req,
            recorder_req, memory_req, scheduler_req, network_req;
  reg_rsp_t capture_rsp, selector_rsp, lane_rsp, decimator_rsp, detector_rsp,
            recorder_rsp, memory_rsp, scheduler_rsp, network_rsp;

  reg_mux #(
    .TARGETS (2),
    .BLOCKS  ({BLOCK_SELECTOR, BLOCK_CAPTURE}),
    .SPANS   (2'b00)
  ) chan_mux (
    .clk (chan_clk), .rst_n (chan_rst_n),
    .req (chan_req), .rsp (chan_rsp),
    .target_req ({selector_req, capture_req}),
    .target_rsp ({selector_rsp, capture_rsp})
  );

  reg_mux #(
    .TARGETS (4),
    .BLOCKS  ({BLOCK_RECORDER, BLOCK_DETECTOR, BLOCK_DECIMATOR, BLOCK_LANE}),
    .SPANS   (4'b0000)
  ) dsp_mux (
    .clk (dsp_clk), .rst_n (dsp_rst_n),
    .req (dsp_req), .rsp (dsp_rsp),
    .target_req ({recorder_req, detector_req, decimator_req, lane_req}),
    .target_rsp ({recorder_rsp, detector_rsp, decimator_rsp, lane_rsp})
  );

  assign memory_req = mem_req;
  assign mem_rsp    = memory_rsp;

  // BLOCK_NETWORK and BLOCK_FLASH share one target
  reg_mux #(
    .TARGETS (2),
    .BLOCKS  ({BLOCK_NETWORK, BLOCK_SCHEDULER}),
    .SPANS   (2'b10)
  ) ctrl_mux (
    .clk (ctrl_clk), .rst_n (ctrl_rst_n),
    .req (ctrl_req), .rsp (ctrl_rsp),
    .target_req ({network_req, scheduler_req}),
    .target_rsp ({network_rsp, scheduler_rsp})
  );

  // --------------------------------------------------------------------------
  // Capture and channelizers
  // --------------------------------------------------------------------------
  chan_in_t  [3:0] chan_in, chan_in_staged;
  sub_word_t [3:0] sub, sub_staged;
  logic [31:0]     chan_second;

  capture_unit #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)
  ) capture (
    .adc_clk, .adc_data, .adc_frame, .adc_pps,
    .cap_reset_request, .cap_clk, .cap_locked,
    .chan_clk, .chan_rst_n, .chan_in, .chan_second, .channel_lost,
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known,
    .reg_req (capture_req), .reg_rsp (capture_rsp)
  );

  // The captures sit at the left and right edges, the channelizers in the DSP rows and
  // the selector in the middle, so each bus between them gets two register stages.
  pipe_stage #(.WIDTH ($bits(chan_in))) chan_in_stage (.clk (chan_clk), .d (chan_in), .q (chan_in_staged));
  pipe_stage #(.WIDTH ($bits(sub)))     sub_stage     (.clk (chan_clk), .d (sub),     .q (sub_staged));

  for (genvar k = 0; k < NUM_CONVERTERS; k++) begin : g_channelizer
    channelizer channelizer (
      .clk (chan_clk), .rst_n (chan_rst_n),
      .in  (chan_in_staged[k]),
      .out (sub[k])
    );
  end

  // --------------------------------------------------------------------------
  // Selector, dechirp and decimation
  // --------------------------------------------------------------------------
  mix_word_t [1:0] mix, mix_staged;
  lane_pkg::track_record_t [1:0] track_record, track_record_staged;
  dec_word_t [1:0] dec, dec_staged;
  logic [11:0]     decimation, decimation_staged;
  update_t         update, update_staged;
  logic [24:0]     detector_block_frames;
  logic            update_ready;

  // The channelizer delays every subband by exactly one subband sample. The
  // decimators label each output with its centred time, and the lanes switch
  // and count blocks on the same time.
  localparam int CHANNELIZER_DELAY = 1;

  subband_lanes #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
    .CHANNELIZER_DELAY  (CHANNELIZER_DELAY)
  ) lanes (
    .chan_clk, .chan_rst_n, .sub (sub_staged), .chan_second,
    .chan_reg_req (selector_req), .chan_reg_rsp (selector_rsp),
    .dsp_clk, .dsp_rst_n, .mix, .record (track_record), .update (update_staged), .update_ready,
    .block_length (32'(detector_block_frames)),
    .dsp_reg_req (lane_req), .dsp_reg_rsp (lane_rsp),
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known,
    .ctrl_reg_req (scheduler_req), .ctrl_reg_rsp (scheduler_rsp)
  );

  pipe_stage #(.WIDTH ($bits(mix))) mix_stage (.clk (dsp_clk), .d (mix), .q (mix_staged));
  pipe_stage #(.WIDTH ($bits(dec))) dec_stage (.clk (dsp_clk), .d (dec), .q (dec_staged));
  pipe_stage #(.WIDTH (12))         decimation_stage (.clk (dsp_clk), .d (decimation), .q (decimation_staged));

  // The detector and the recorder sit away from the lanes. An update in the
  // stages when dsp enters reset reaches the lanes in reset and is dropped there.
  pipe_stage #(.WIDTH ($bits(update)))       update_stage (.clk (dsp_clk), .d (update), .q (update_staged));
  pipe_stage #(.WIDTH ($bits(track_record))) record_stage (.clk (dsp_clk), .d (track_record),
                                                           .q (track_record_staged));

  decimator_unit #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
    .CHANNELIZER_DELAY  (CHANNELIZER_DELAY)
  ) decimators (
    .clk (dsp_clk), .rst_n (dsp_rst_n),
    .mix (mix_staged), .dec, .decimation,
    .reg_req (decimator_req), .reg_rsp (decimator_rsp)
  );

  // --------------------------------------------------------------------------
  // Detector and SRAMs
  // --------------------------------------------------------------------------
  report_word_t report;
  logic         report_ready;

  detector_unit #(
    .FFT_LOG2_MAX (FFT_LOG2_MAX)
  ) detector (
    .dsp_clk, .dsp_rst_n, .dec (dec_staged), .decimation (decimation_staged),
    .frames_per_second (24'(SAMPLES_PER_SECOND / 128)), .block_frames (detector_block_frames),
    .update, .update_ready, .report, .report_ready,
    .dsp_reg_req (detector_req), .dsp_reg_rsp (detector_rsp),
    .mem_clk, .mem_capture_clk, .mem_rst_n,
    .mem_reg_req (memory_req), .mem_reg_rsp (memory_rsp),
    .sram_a_clk, .sram_a_addr, .sram_a_dq, .sram_a_ce_n, .sram_a_we_n, .sram_a_adv,
    .sram_b_clk, .sram_b_addr, .sram_b_dq, .sram_b_ce_n, .sram_b_we_n, .sram_b_adv
  );

  // --------------------------------------------------------------------------
  // Network, recorder and flash
  // --------------------------------------------------------------------------
  net_pkg::track_record_t track;
  logic                   track_ready;

  track_merge tracks (
    .clk (dsp_clk), .rst_n (dsp_rst_n),
    .record (track_record_staged), .track, .track_ready, .overflow (track_overflow)
  );

  // Simulation seconds are short, so the waits of the network unit shrink with them.
  localparam bit PRODUCTION = SAMPLES_PER_SECOND == SAMPLES_PER_SECOND_PROD;

  network_unit #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
    .PHY_RESET_CYCLES   (PRODUCTION ? 500_000     : 200),
    .REBOOT_CYCLES      (PRODUCTION ? 50_000      : 500),
    .QUIET_CYCLES       (PRODUCTION ? 200_000_000 : 2_000)
  ) network (
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known,
    .bus_req, .bus_rsp,
    .ctrl_reg_req (network_req), .ctrl_reg_rsp (network_rsp),
    .tx_clk, .tx_clk90, .tx_rst_n, .rx_clk, .rx_reset_request,
    .dsp_clk, .dsp_rst_n, .dec (dec_staged), .decimation (decimation_staged), .report, .report_ready,
    .track, .track_ready,
    .dsp_reg_req (recorder_req), .dsp_reg_rsp (recorder_rsp),
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .prog_n,
    .link_up
  );

endmodule
