// ============================================================================
// subband_lanes.sv : selector, dechirp lanes and predict scheduler
// ============================================================================

module subband_lanes
  import olr_pkg::*;
  import lane_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int CHANNELIZER_DELAY  = 1
) (
  // chan domain
  input  logic                 chan_clk,
  // The chan reset level also crosses to dsp, where it clears the lanes'
  // loaded state, so it is read synchronously there
  // verilator lint_off SYNCASYNCNET
  input  logic                 chan_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  sub_word_t [3:0]      sub,
  input  logic [31:0]          chan_second,
  input  reg_req_t             chan_reg_req,     // BLOCK_SELECTOR
  output reg_rsp_t             chan_reg_rsp,

  // dsp domain
  input  logic                 dsp_clk,
  input  logic                 dsp_rst_n,
  output mix_word_t [1:0]      mix,
  output track_record_t [1:0]  record,
  input  update_t              update,
  output logic                 update_ready,
  input  logic [31:0]          block_length,     // detector's, in subband samples
  input  reg_req_t             dsp_reg_req,      // BLOCK_LANE
  output reg_rsp_t             dsp_reg_rsp,

  // ctrl domain
  input  logic                 ctrl_clk,
  input  logic                 ctrl_rst_n,
  input  logic [31:0]          tod_second,
  input  logic                 tod_known,
  input  reg_req_t             ctrl_reg_req,     // BLOCK_SCHEDULER
  output reg_rsp_t             ctrl_reg_rsp
);

  // --------------------------------------------------------------------------
  // Selector (chan)
  // --------------------------------------------------------------------------
  logic [1:0]       lane_write, lane_ready;
  lane_word_t [1:0] lane_word;
  logic [63:0]      switch_mask;
  logic [7:0]       switch_second;
  logic             switch_pulse;

  lane_selector #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
    .CHANNELIZER_DELAY  (CHANNELIZER_DELAY)
  ) selector (
    .clk           (chan_clk),
    .rst_n         (chan_rst_n),
    .sub           (sub),
    .chan_second   (chan_second),
    .reg_req       (chan_reg_req),
    .reg_rsp       (chan_reg_rsp),
    .lane_write    (lane_write),
    .lane_word     (lane_word),
    .lane_ready    (lane_ready),
    .switch_mask   (switch_mask),
    .switch_second (switch_second),
    .switch_pulse  (switch_pulse)
  );

  // --------------------------------------------------------------------------
  // Crossings
  // --------------------------------------------------------------------------
  logic [1:0]       lane_avail, lane_pop;
  lane_word_t [1:0] lane_in;

  for (genvar l = 0; l < 2; l++) begin : g_crossing
    cdc_fifo #(
      .WIDTH      ($bits(lane_word_t)),
      .DEPTH_LOG2 (5),
      .BLOCK_RAM  (1'b1)
    ) lane_fifo (
      .write_clk   (chan_clk),
      .write_rst_n (chan_rst_n),
      .write_en    (lane_write[l]),
      .write_data  (lane_word[l]),
      .write_ready (lane_ready[l]),
      .write_level (),
      .read_clk    (dsp_clk),
      .read_rst_n  (dsp_rst_n),
      .read_en     (lane_pop[l]),
      .read_data   (lane_in[l]),
      .read_avail  (lane_avail[l]),
      .read_level  ()
    );
  end

  logic select_pulse;

  pulse_sync select_crossing (
    .src_clk   (chan_clk),
    .src_rst_n (chan_rst_n),
    .src_pulse (switch_pulse),
    .src_busy  (),
    .dst_clk   (dsp_clk),
    .dst_rst_n (dsp_rst_n),
    .dst_pulse (select_pulse)
  );

  logic        stage_write, stage_ready, stage_avail, stage_pop;
  logic [41:0] stage_write_data, stage_read_data;

  cdc_fifo #(
    .WIDTH      (42),
    .DEPTH_LOG2 (4),
    .BLOCK_RAM  (1'b0)
  ) stage_fifo (
    .write_clk   (ctrl_clk),
    .write_rst_n (ctrl_rst_n),
    .write_en    (stage_write),
    .write_data  (stage_write_data),
    .write_ready (stage_ready),
    .write_level (),
    .read_clk    (dsp_clk),
    .read_rst_n  (dsp_rst_n),
    .read_en     (stage_pop),
    .read_data   (stage_read_data),
    .read_avail  (stage_avail),
    .read_level  ()
  );

  logic staged_dsp, staged_ctrl, taken_dsp, taken_ctrl;
  logic chan_up, lanes_loaded_dsp, lanes_loaded_ctrl, staged_all_dsp, staged_all_ctrl;

  sync_bit staged_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (staged_all_dsp),
    .q     (staged_all_ctrl)
  );

  sync_bit chan_down_sync (
    .clk   (dsp_clk),
    .rst_n (dsp_rst_n),
    .d     (chan_rst_n),
    .q     (chan_up)
  );

  // Reads as loaded in a ctrl reset, so the release starts no recovery of its own
  sync_bit #(.RESET_VALUE (1'b1)) loaded_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (lanes_loaded_dsp),
    .q     (lanes_loaded_ctrl)
  );

  pulse_sync staged_crossing (
    .src_clk   (dsp_clk),
    .src_rst_n (dsp_rst_n),
    .src_pulse (staged_dsp),
    .src_busy  (),
    .dst_clk   (ctrl_clk),
    .dst_rst_n (ctrl_rst_n),
    .dst_pulse (staged_ctrl)
  );

  pulse_sync taken_crossing (
    .src_clk   (dsp_clk),
    .src_rst_n (dsp_rst_n),
    .src_pulse (taken_dsp),
    .src_busy  (),
    .dst_clk   (ctrl_clk),
    .dst_rst_n (ctrl_rst_n),
    .dst_pulse (taken_ctrl)
  );

  // --------------------------------------------------------------------------
  // Predict scheduler (ctrl)
  // --------------------------------------------------------------------------
  logic       armed;
  logic [7:0] armed_second;

  predict_scheduler #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)
  ) scheduler (
    .clk          (ctrl_clk),
    .rst_n        (ctrl_rst_n),
    .tod_second   (tod_second),
    .tod_known    (tod_known),
    .reg_req      (ctrl_reg_req),
    .reg_rsp      (ctrl_reg_rsp),
    .stage_write  (stage_write),
    .stage_data   (stage_write_data),
    .stage_ready  (stage_ready),
    .staged       (staged_ctrl),
    .taken        (taken_ctrl),
    .lanes_loaded (lanes_loaded_ctrl),
    .staged_all   (staged_all_ctrl),
    .armed        (armed),
    .armed_second (armed_second)
  );

  // --------------------------------------------------------------------------
  // Lane control and dechirp lanes (dsp)
  // --------------------------------------------------------------------------
  logic [1:0]  stage_request, stage_grant;
  logic [4:0]  stage_position;
  predict_t    stage_predict;
  logic        flip_decided, select_decided;
  logic [7:0]  flip_second, select_second;
  logic [63:0] select_mask;
  logic [1:0]  update_write;
  logic [FRAME_BITS-1:0] block_frames;
  // Only lane 0 marks the decision point; lane 1 reaches it a word later
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  decide_point;
  logic [7:0]  decide_second [2];
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  epoch_word;
  logic [7:0]  word_second [2];
  logic [1:0]  flip_done, select_done, sequence_error, applied, discarded, loaded;

  // Registered before the crossing, so the level never glitches
  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) lanes_loaded_dsp <= 1'b0;
    else            lanes_loaded_dsp <= &loaded;

  lane_control control (
    .clk              (dsp_clk),
    .rst_n            (dsp_rst_n),
    .stage_avail      (stage_avail),
    .stage_data       (stage_read_data),
    .stage_pop        (stage_pop),
    .staged           (staged_dsp),
    .staged_all       (staged_all_dsp),
    .armed            (armed),
    .armed_second     (armed_second),
    .taken            (taken_dsp),
    .stream_lost      (!chan_up),
    .select_pulse     (select_pulse),
    .select_mask_in   (switch_mask),
    .select_second_in (switch_second),
    .update_stb       (update.stb),
    .update_odd       (update.slot[0]),
    .update_ready     (update_ready),
    .stage_request    (stage_request),
    .stage_position   (stage_position),
    .stage_predict    (stage_predict),
    .stage_grant      (stage_grant),
    .flip_decided     (flip_decided),
    .flip_second      (flip_second),
    .select_decided   (select_decided),
    .select_second    (select_second),
    .select_mask      (select_mask),
    .update_write     (update_write),
    .block_length     (block_length),
    .block_frames     (block_frames),
    .decide_point     (decide_point[0]),
    .decide_second    (decide_second[0]),
    .epoch_word       (epoch_word),
    .word_second      (word_second),
    .flip_done        (flip_done),
    .select_done      (select_done),
    .sequence_error   (sequence_error),
    .applied          (applied),
    .discarded        (discarded),
    .loaded           (loaded),
    .reg_req          (dsp_reg_req),
    .reg_rsp          (dsp_reg_rsp)
  );

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [31:0] lane_mask;

    always_comb
      for (int p = 0; p < 32; p++) lane_mask[p] = select_mask[2 * p + l];

    dechirp_lane #(
      .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
      .CHANNELIZER_DELAY  (CHANNELIZER_DELAY),
      .LANE               (1'(l))
    ) lane (
      .clk              (dsp_clk),
      .rst_n            (dsp_rst_n),
      .in_avail         (lane_avail[l]),
      .in_word          (lane_in[l]),
      .in_pop           (lane_pop[l]),
      .stage_request    (stage_request[l]),
      .stage_position   (stage_position),
      .stage_predict    (stage_predict),
      .stage_grant      (stage_grant[l]),
      .flip_decided     (flip_decided),
      .flip_second      (flip_second),
      .select_decided   (select_decided),
      .select_second    (select_second),
      .select_mask      (lane_mask),
      .stream_lost      (!chan_up),
      .update_write     (update_write[l]),
      .update_position  (update.slot[5:1]),
      .update_number    (update.number),
      .update_freq_step (update.freq_step),
      .update_rate_step (update.rate_step),
      .block_frames     (block_frames),
      .mix              (mix[l]),
      .record           (record[l]),
      .decide_point     (decide_point[l]),
      .decide_second    (decide_second[l]),
      .epoch_word       (epoch_word[l]),
      .epoch_second     (word_second[l]),
      .flip_done        (flip_done[l]),
      .select_done      (select_done[l]),
      .sequence_error   (sequence_error[l]),
      .applied          (applied[l]),
      .discarded        (discarded[l]),
      .loaded           (loaded[l])
    );
  end

endmodule
