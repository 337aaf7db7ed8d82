// ============================================================================
// lane_memory_diff_tb.sv : a dechirp lane against an earlier form of itself
// ============================================================================
// Drives two dechirp lanes with the same random stimulus and compares every
// output in every cycle: `dechirp_lane`, as in the design, and
// `dechirp_lane_ref`, an earlier form of the module that flow/lane_memory_diff.sh
// takes from the repository's history and renames. The stimulus is a word
// stream in order with random gaps and occasional jumps, random staging,
// switches, losses, block lengths and tracking updates at random positions,
// with update numbers from a small set so that tags match often.
// +cycles=N sets the length, +seed=S the stimulus.

module lane_memory_diff_tb;
  import olr_pkg::*;
  import lane_pkg::*;

  localparam int SAMPLES = 128 * 6;          // six frames a second
  localparam int FRAMES  = SAMPLES / 128;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5 clk = ~clk;

  logic          in_avail;
  lane_word_t    in_word;
  logic          stage_request;
  logic [4:0]    stage_position;
  predict_t      stage_predict;
  logic          flip_decided, select_decided;
  logic [7:0]    flip_second, select_second;
  logic [31:0]   select_mask;
  logic          stream_lost;
  logic          update_write;
  logic [4:0]    update_position;
  logic [3:0]    update_number;
  logic [47:0]   update_freq_step;
  logic [39:0]   update_rate_step;
  logic [FRAME_BITS-1:0] block_frames;

  typedef struct packed {
    logic          in_pop;
    logic          stage_grant;
    mix_word_t     mix;
    track_record_t record;
    logic          decide_point;
    logic [7:0]    decide_second;
    logic          epoch_word;
    logic [7:0]    epoch_second;
    logic          flip_done;
    logic          select_done;
    logic          sequence_error;
    logic          applied;
    logic          discarded;
    logic          loaded;
  } outputs_t;

  outputs_t dut, ref_out;

  dechirp_lane #(.SAMPLES_PER_SECOND (SAMPLES), .LANE (1'b1)) lane (
    .clk, .rst_n, .in_avail, .in_word, .in_pop (dut.in_pop),
    .stage_request, .stage_position, .stage_predict, .stage_grant (dut.stage_grant),
    .flip_decided, .flip_second, .select_decided, .select_second, .select_mask,
    .stream_lost, .update_write, .update_position, .update_number, .update_freq_step,
    .update_rate_step, .block_frames,
    .mix (dut.mix), .record (dut.record), .decide_point (dut.decide_point),
    .decide_second (dut.decide_second), .epoch_word (dut.epoch_word),
    .epoch_second (dut.epoch_second), .flip_done (dut.flip_done), .select_done (dut.select_done),
    .sequence_error (dut.sequence_error), .applied (dut.applied), .discarded (dut.discarded),
    .loaded (dut.loaded));

  dechirp_lane_ref #(.SAMPLES_PER_SECOND (SAMPLES), .LANE (1'b1)) reference (
    .clk, .rst_n, .in_avail, .in_word, .in_pop (ref_out.in_pop),
    .stage_request, .stage_position, .stage_predict, .stage_grant (ref_out.stage_grant),
    .flip_decided, .flip_second, .select_decided, .select_second, .select_mask,
    .stream_lost, .update_write, .update_position, .update_number, .update_freq_step,
    .update_rate_step, .block_frames,
    .mix (ref_out.mix), .record (ref_out.record), .decide_point (ref_out.decide_point),
    .decide_second (ref_out.decide_second), .epoch_word (ref_out.epoch_word),
    .epoch_second (ref_out.epoch_second), .flip_done (ref_out.flip_done),
    .select_done (ref_out.select_done), .sequence_error (ref_out.sequence_error),
    .applied (ref_out.applied), .discarded (ref_out.discarded), .loaded (ref_out.loaded));

  // Stream position
  int unsigned position = 0, frame = 0, second = 0;
  int unsigned seed = 1, cycles = 200000;
  int unsigned mismatches = 0, applied = 0, discarded = 0, records = 0, words = 0, jumps = 0;
  int unsigned collisions = 0;

  function automatic int unsigned chance(int unsigned percent);
    return ($urandom % 1000) < percent ? 1 : 0;
  endfunction

  task automatic drive();
    in_avail = chance(750) != 0;
    if (in_avail) begin
      if (chance(2)) begin
        position = $urandom % 32;
        frame    = $urandom % FRAMES;
        jumps++;
      end
      in_word.valid    = chance(950) != 0;
      in_word.first    = position == 0;
      in_word.position = 5'(position);
      in_word.second   = 8'(second);
      in_word.frame    = FRAME_BITS'(frame);
      in_word.i        = SUB_BITS'($urandom);
      in_word.q        = SUB_BITS'($urandom);
      words++;
      position = position + 1;
      if (position == 32) begin
        position = 0;
        frame    = frame + 1;
        if (frame == FRAMES) begin
          frame  = 0;
          second = (second + 1) % 256;
        end
      end
    end
    stage_request  = chance(50) != 0;
    stage_position = 5'($urandom);
    stage_predict  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    if (chance(20)) begin
      flip_decided = chance(600) != 0;
      flip_second  = 8'(second + ($urandom % 2));
    end
    if (chance(20)) begin
      select_decided = chance(500) != 0;
      select_second  = 8'(second + ($urandom % 2));
      select_mask    = $urandom;
    end
    stream_lost      = chance(1) != 0;
    update_write     = chance(150) != 0;
    update_position  = 5'($urandom);
    update_number    = 4'($urandom % 3);
    update_freq_step = {$urandom, $urandom};
    update_rate_step = {$urandom, $urandom};
    if (chance(2)) block_frames = FRAME_BITS'($urandom % 4);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    in_avail = 1'b0; in_word = '0; stage_request = 1'b0; stage_position = '0; stage_predict = '0;
    flip_decided = 1'b0; flip_second = '0; select_decided = 1'b0; select_second = '0;
    select_mask = '0; stream_lost = 1'b0; update_write = 1'b0; update_position = '0;
    update_number = '0; update_freq_step = '0; update_rate_step = '0; block_frames = 2;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int unsigned c = 0; c < cycles; c++) begin
      @(negedge clk);
      drive();
      @(posedge clk);
      #1;
      if (dut !== ref_out) begin
        mismatches++;
        if (mismatches <= 5)
          $display("lane_memory_diff: cycle %0d differs\n  design    %h\n  reference %h", c, dut, ref_out);
      end
      if (lane.mailbox_hit || lane.offset_hit) collisions++;
      applied   += dut.applied;
      discarded += dut.discarded;
      records   += dut.record.stb;
    end
    $display("lane_memory_diff: seed %0d, %0d cycles, %0d words, %0d jumps, %0d records, %0d updates applied, %0d discarded, %0d forwarded reads, %0d cycles differ",
             seed, cycles, words, jumps, records, applied, discarded, collisions, mismatches);
    if (mismatches != 0 || applied == 0 || discarded == 0 || collisions == 0 || records == 0)
      $fatal(1, "lane_memory_diff: FAIL");
    $display("lane_memory_diff: PASS");
    $finish;
  end
endmodule
