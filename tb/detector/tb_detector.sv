// ============================================================================
// tb_detector.sv : detector unit against the bit-exact model
// ============================================================================

`timescale 1ps/1ps

module tb_detector;
  import olr_pkg::*;

  parameter int FFT_LOG2_MAX  = 8;
  parameter int CAPTURE_PHASE = 6563;   // SRAM clock source phase after mem_clk

  localparam int MEM_PERIOD = 7500;
  localparam int DSP_PERIOD = 13334;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic mem_clk = 1'b0, capture_clk = 1'b0, dsp_clk = 1'b0;
  logic mem_rst_n = 1'b0, dsp_rst_n = 1'b0;

  always #(MEM_PERIOD/2) mem_clk = !mem_clk;
  initial begin
    #(CAPTURE_PHASE);
    forever #(MEM_PERIOD/2) capture_clk = !capture_clk;
  end
  always #(DSP_PERIOD/2) dsp_clk = !dsp_clk;

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------
  string directory;
  int    length_log2, period_length, scale_value, power_shift, decimation_value, post, pace;
  int    second_frames;
  int    mask_low, mask_high, threshold_value;
  initial decimation_value = 1;

  typedef struct {
    int          time_step;
    int          slot;
    int          second;
    int          index;
    int          valid;
    int          tag;
    logic [17:0] i;
    logic [17:0] q;
  } word_t;

  typedef struct {
    int          slot;
    int          number;
    logic [47:0] freq;
    logic [39:0] rate;
    int          deadline;
  } expected_update_t;

  word_t            words [];
  expected_update_t expected_updates [$];
  logic [31:0]      expected_reports [$];
  int               report_lengths [$];    // words of each report, from its format
  int               sram_addresses [];
  logic [35:0]      sram_values [];

  // Words of a report by the format in its word 0, 0 for an unknown format
  function automatic int report_length(logic [31:0] head);
    case (head[31:24])
      8'd1:    return 8;
      8'd2:    return 12;
      default: return 0;
    endcase
  endfunction

  initial begin
    int file, count;
    if (!$value$plusargs("case=%s", directory)) $fatal(1, "no +case=");
    file = $fopen({directory, "/config.txt"}, "r");
    if (file == 0) $fatal(1, "no config in %s", directory);
    if ($fscanf(file, "%d %d %h %h %h %h %d %d %d %d %d", length_log2, period_length, mask_low,
                mask_high, threshold_value, scale_value, power_shift, decimation_value,
                post, pace, second_frames) != 11) $fatal(1, "config unparsed");
    $fclose(file);

    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1) $fatal(1, "no stimulus");
    words = new[count];
    foreach (words[k])
      if ($fscanf(file, "%d %d %d %d %d %d %h %h", words[k].time_step, words[k].slot,
                  words[k].second, words[k].index, words[k].valid, words[k].tag,
                  words[k].i, words[k].q) != 8) $fatal(1, "stimulus line %0d unparsed", k);
    $fclose(file);

    file = $fopen({directory, "/updates.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1) $fatal(1, "no updates");
    for (int k = 0; k < count; k++) begin
      expected_update_t u;
      if ($fscanf(file, "%d %d %h %h %d", u.slot, u.number, u.freq, u.rate, u.deadline) != 5)
        $fatal(1, "update line %0d unparsed", k);
      expected_updates.push_back(u);
    end
    $fclose(file);

    file = $fopen({directory, "/reports.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1) $fatal(1, "no reports");
    for (int k = 0; k < count; k++) begin
      logic [31:0] w;
      int          length;
      if ($fscanf(file, "%h", w) != 1) $fatal(1, "report %0d unparsed", k);
      length = report_length(w);
      if (length == 0) $fatal(1, "report %0d has format %0d", k, w[31:24]);
      report_lengths.push_back(length);
      expected_reports.push_back(w);
      for (int j = 1; j < length; j++) begin
        if ($fscanf(file, "%h", w) != 1) $fatal(1, "report %0d word %0d unparsed", k, j);
        expected_reports.push_back(w);
      end
    end
    $fclose(file);

    file = $fopen({directory, "/sram_b.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d", count) != 1) $fatal(1, "no SRAM B image");
    sram_addresses = new[count];
    sram_values    = new[count];
    foreach (sram_addresses[k])
      if ($fscanf(file, "%h %h", sram_addresses[k], sram_values[k]) != 2)
        $fatal(1, "SRAM B line %0d unparsed", k);
    $fclose(file);
  end

  // --------------------------------------------------------------------------
  // Design and SRAMs
  // --------------------------------------------------------------------------
  dec_word_t [1:0] dec;
  update_t         update;
  report_word_t    report;
  logic            report_ready;
  reg_req_t        dsp_req, mem_req;
  reg_rsp_t        dsp_rsp, mem_rsp;
  logic [11:0]     decimation;
  logic [24:0]     block_frames;

  logic        a_clk, a_ce_n, a_we_n, a_adv, b_clk, b_ce_n, b_we_n, b_adv;
  logic [19:0] a_addr, b_addr;
  wire  [35:0] a_dq, b_dq;

  detector_unit #(.FFT_LOG2_MAX (FFT_LOG2_MAX)) dut (
    .dsp_clk, .dsp_rst_n, .dec, .decimation, .frames_per_second (24'(second_frames)),
    .block_frames, .update, .update_ready (1'b1),
    .report, .report_ready, .dsp_reg_req (dsp_req), .dsp_reg_rsp (dsp_rsp),
    .mem_clk, .mem_capture_clk (capture_clk), .mem_rst_n,
    .mem_reg_req (mem_req), .mem_reg_rsp (mem_rsp),
    .sram_a_clk (a_clk), .sram_a_addr (a_addr), .sram_a_dq (a_dq), .sram_a_ce_n (a_ce_n),
    .sram_a_we_n (a_we_n), .sram_a_adv (a_adv),
    .sram_b_clk (b_clk), .sram_b_addr (b_addr), .sram_b_dq (b_dq), .sram_b_ce_n (b_ce_n),
    .sram_b_we_n (b_we_n), .sram_b_adv (b_adv)
  );

  logic        pa_clk, pa_ce_n, pa_we_n, pa_adv, pb_clk, pb_ce_n, pb_we_n, pb_adv;
  logic [19:0] pa_addr, pb_addr;
  wire  [35:0] pa_dq, pb_dq;

  sram_board board_a (
    .fpga_clk (a_clk), .fpga_addr (a_addr), .fpga_ce_n (a_ce_n), .fpga_we_n (a_we_n),
    .fpga_adv (a_adv), .fpga_dq (a_dq),
    .fpga_drive (!dut.sram_a.ctrl.pad_release[0]), .fpga_value (dut.sram_a.ctrl.pad_out),
    .sram_clk (pa_clk), .sram_addr (pa_addr), .sram_ce_n (pa_ce_n), .sram_we_n (pa_we_n),
    .sram_adv (pa_adv), .sram_dq (pa_dq),
    .sram_drive (sram_a.drive), .sram_value (sram_a.drive_value)
  );

  sram_zbt sram_a (.clk (pa_clk), .addr (pa_addr), .dq (pa_dq), .ce_n (pa_ce_n),
                   .we_n (pa_we_n), .adv (pa_adv));

  sram_board board_b (
    .fpga_clk (b_clk), .fpga_addr (b_addr), .fpga_ce_n (b_ce_n), .fpga_we_n (b_we_n),
    .fpga_adv (b_adv), .fpga_dq (b_dq),
    .fpga_drive (!dut.sram_b.ctrl.pad_release[0]), .fpga_value (dut.sram_b.ctrl.pad_out),
    .sram_clk (pb_clk), .sram_addr (pb_addr), .sram_ce_n (pb_ce_n), .sram_we_n (pb_we_n),
    .sram_adv (pb_adv), .sram_dq (pb_dq),
    .sram_drive (sram_b.drive), .sram_value (sram_b.drive_value)
  );

  sram_zbt sram_b (.clk (pb_clk), .addr (pb_addr), .dq (pb_dq), .ce_n (pb_ce_n),
                   .we_n (pb_we_n), .adv (pb_adv));

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  int errors = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input logic expect_error, output logic [31:0] value);
    @(negedge dsp_clk);
    dsp_req = '{stb: 1'b1, write: write, address: address, data: data};
    @(negedge dsp_clk);
    dsp_req = '0;
    for (int k = 0; k < REG_ACK_CYCLES && !dsp_rsp.ack; k++) @(negedge dsp_clk);
    if (!dsp_rsp.ack) begin
      errors++;
      $display("register %h: no acknowledge", address);
    end else if (dsp_rsp.error != expect_error) begin
      errors++;
      $display("register %h: error %b, expected %b", address, dsp_rsp.error, expect_error);
    end
    value = dsp_rsp.data;
  endtask

  task automatic write_register(input logic [11:0] address, input int data,
                                input logic expect_error = 1'b0);
    logic [31:0] value;
    access(1'b1, {BLOCK_DETECTOR, address}, data, expect_error, value);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    access(1'b0, {BLOCK_DETECTOR, address}, '0, 1'b0, value);
    if (value !== expected) begin
      errors++;
      $display("register %h reads %h, expected %h", address, value, expected);
    end
  endtask

  task automatic check_settings();
    check_register(12'h001, post ? 3 : 1);
    check_register(12'h002, length_log2);
    check_register(12'h003, period_length);
    check_register(12'h004, mask_low);
    check_register(12'h005, mask_high);
    check_register(12'h006, threshold_value);
    check_register(12'h007, scale_value);
    check_register(12'h008, power_shift);
  endtask

  // --------------------------------------------------------------------------
  // Stimulus, one output sample of every slot per pace dsp cycles (48 D in the system)
  // --------------------------------------------------------------------------
  // Reset in mid-traffic: +reset=mem or +reset=dsp at the time step of the
  // case's restart file, which also gives the model's reports and updates
  // before it
  string reset_kind = "";
  int    reset_step = -1;
  int    reports_before = 0, updates_before = 0;
  logic  reset_done = 1'b0;
  int    reset_time = 0;          // first time step driven after the reset
  int    reports_after = 0, late_reports = 0;

  // Change of a setting while a report is held: +change_length=L or
  // +change_decimation=D at the time step of the restart file
  string change_kind = "";
  int    change_value = 0;
  logic  change_done = 1'b0;

  initial begin
    int file;
    void'($value$plusargs("reset=%s", reset_kind));
    if ($value$plusargs("change_length=%d", change_value))     change_kind = "length";
    if ($value$plusargs("change_decimation=%d", change_value)) change_kind = "decimation";
    if (reset_kind != "" || change_kind != "") begin
      file = $fopen({directory, "/restart.txt"}, "r");
      if (file == 0) $fatal(1, "no restart file in %s", directory);
      if ($fscanf(file, "%d %d %d", reset_step, reports_before, updates_before) != 3)
        $fatal(1, "restart file unparsed");
      $fclose(file);
    end
  end

  int   time_now = -1;
  int   next_word = 0;
  int   step_cycle = 0;
  logic driving = 1'b0;

  initial dec = '0;

  // Both lanes take a word in the same cycle, then the step idles to its end
  always @(negedge dsp_clk) begin
    dec = '0;
    if (driving && next_word < words.size() && !((reset_kind != "" && !reset_done
        || change_kind != "" && !change_done) && words[next_word].time_step >= reset_step)) begin
      if (words[next_word].time_step != time_now && step_cycle >= pace) begin
        time_now   = words[next_word].time_step;
        step_cycle = 0;
      end
      for (int lane = 0; lane < 2; lane++)
        if (next_word < words.size() && words[next_word].time_step == time_now
            && words[next_word].slot % 2 == lane) begin
          dec[lane] = '{stb: 1'b1, valid: words[next_word].valid == 1,
                        position: 5'(words[next_word].slot / 2),
                        second: 8'(words[next_word].second),
                        index: 21'(words[next_word].index), decimation: decimation,
                        tag: 4'(words[next_word].tag),
                        i: words[next_word].i, q: words[next_word].q};
          next_word++;
        end
    end
    step_cycle++;
  end

  // --------------------------------------------------------------------------
  // Updates
  // --------------------------------------------------------------------------
  int updates_seen = 0, updates_taken = 0, late_updates = 0;

  // After a change of setting the model no longer applies
  logic model_off = 1'b0;

  always @(posedge dsp_clk)
    if (update.stb && model_off)
      updates_seen++;
    else if (update.stb) begin
      if (expected_updates.size() == 0) begin
        errors++;
        $display("%t unexpected update slot %0d", $time, update.slot);
      end else begin
        expected_update_t u;
        u = expected_updates.pop_front();
        updates_taken++;
        if (update.slot != 6'(u.slot) || update.number != 4'(u.number)
            || update.freq_step !== u.freq || update.rate_step !== u.rate) begin
          errors++;
          $display("%t update %0d: slot %0d number %0d freq %h rate %h, expected %0d %0d %h %h",
                   $time, updates_seen, update.slot, update.number, update.freq_step,
                   update.rate_step, u.slot, u.number, u.freq, u.rate);
        end
        if (time_now >= u.deadline) begin
          errors++;
          late_updates++;
          $display("%t update %0d posted at time step %0d, after its block began at %0d",
                   $time, updates_seen, time_now, u.deadline);
        end
      end
      updates_seen++;
    end

  // --------------------------------------------------------------------------
  // DR-7 criteria on the first and last slot read
  // --------------------------------------------------------------------------
  // Each carrier gets exactly one step of more than 10 bins, and the residual
  // measured in its third period is under one bin.
  int first_slot, last_slot;
  int large_steps [2] = '{0, 0};
  int periods_seen [2] = '{0, 0};
  real third_residual [2] = '{99.0, 99.0};

  initial begin
    #1;
    first_slot = 0;
    while (!({mask_high, mask_low} >> first_slot & 64'd1)) first_slot++;
    last_slot = 63;
    while (!({mask_high, mask_low} >> last_slot & 64'd1)) last_slot--;
  end

  always @(posedge dsp_clk)
    if (update.stb && (update.slot == 6'(first_slot) || update.slot == 6'(last_slot))) begin
      real step;
      step = real'(update.freq_step) * (1 << length_log2) * decimation_value / (2.0 ** 48);
      if (step > 10.0 || step < -10.0) large_steps[update.slot == 6'(last_slot)]++;
    end

  logic [5:0] report_slot;
  int         criteria_words = 0;
  always @(posedge dsp_clk)
    if (report.stb && report_ready) begin
      if (criteria_words == 0) report_slot = report.data[21:16];
      criteria_words = report.last ? 0 : criteria_words + 1;
      if (criteria_words == 4 && (report_slot == 6'(first_slot) || report_slot == 6'(last_slot))) begin
        int  which, bin;
        real residual;
        which = report_slot == 6'(last_slot);
        bin   = report.data[12:0];
        if (bin >= (1 << length_log2) / 2) bin -= 1 << length_log2;
        residual = bin + real'($signed(report.data[31:16])) / 256.0;
        periods_seen[which]++;
        if (periods_seen[which] == 3) third_residual[which] = residual;
      end
    end

  // --------------------------------------------------------------------------
  // Reports, with stalls
  // --------------------------------------------------------------------------
  // Words into the report being sent, and reports sent
  int report_words = 0, reports_sent = 0;

  logic hold_reports = 1'b0;

  always @(posedge dsp_clk) report_ready <= !hold_reports && ($urandom % 4 != 0);

  // After a reset every new report must cover a period that began after it,
  // in output samples of the simulation second
  int   reports_taken = 0;
  logic exempt = 1'b0;

  // Reports counted by the second of their period
  int report_seconds [int];

  // Short rule: a period is short exactly when it holds the partial block of a
  // second and that block has fewer than N/2 samples, and a short period posts
  // nothing. +partial=short or +partial=posted requires the case to show it.
  string       partial_kind = "";
  int          short_periods = 0, short_detections = 0, partial_posts = 0;
  logic [31:0] report_head;
  initial void'($value$plusargs("partial=%s", partial_kind));

  task automatic check_short_rule(input logic [31:0] head, input logic [31:0] start,
                                  input int period_log2, input int period_decimation);
    int   outputs, partial, last_block, first_block;
    logic holds_partial, short_expected;
    outputs        = second_frames / period_decimation;
    partial        = (outputs - 1) % (1 << period_log2) + 1;
    last_block     = (outputs - 1) >> period_log2;
    first_block    = int'(start[20:0]) >> period_log2;
    holds_partial  = first_block + int'(head[7:0]) - 1 >= last_block;
    short_expected = holds_partial && 2 * partial < (1 << period_log2);
    short_periods += int'(head[8]);
    if (head[8] && !head[11] && !head[9]) short_detections++;
    if (holds_partial && head[10]) partial_posts++;
    if (head[8] != short_expected || (head[8] && head[10])) begin
      errors++;
      $display("%t report of slot %0d from index %0d: short %b posted %b, the %0d-sample partial block gives short %b",
               $time, head[21:16], start[20:0], head[8], head[10], partial, short_expected);
    end
  endtask

  // Word 1 of every report must give the length and D in force when its period
  // began. Entry k holds the settings from the sample of key setting_from[k] on.
  longint      setting_from [$];
  int          setting_log2 [$], setting_decimation [$];
  logic        change_written = 1'b0, report_after_change = 1'b0;
  logic [31:0] report_settings;
  int          held_reports = 0, changed_reports = 0, setting_errors = 0;

  function automatic longint sample_key(input int second, input int index);
    return longint'(second % 256) << 21 | longint'(index);
  endfunction

  initial begin
    #1;
    setting_from.push_back(0);
    setting_log2.push_back(length_log2);
    setting_decimation.push_back(decimation_value);
  end

  function automatic int setting_at(input logic [31:0] start);
    int k;
    k = setting_from.size() - 1;
    while (k > 0 && setting_from[k] > sample_key(int'(start[31:24]), int'(start[20:0]))) k--;
    return k;
  endfunction

  task automatic check_report_settings(input logic [31:0] head, input logic [31:0] settings,
                                       input logic [31:0] start, input int k);
    if (k < setting_from.size() - 1 && report_after_change) held_reports++;
    if (k > 0 && k == setting_from.size() - 1) changed_reports++;
    if (settings[15:12] != 4'(setting_log2[k]) || settings[11:0] != 12'(setting_decimation[k])) begin
      errors++;
      setting_errors++;
      $display("%t report of slot %0d from second %0d index %0d: word 1 gives L = %0d, D = %0d, its period began at L = %0d, D = %0d",
               $time, head[21:16], start[31:24], start[20:0], settings[15:12], settings[11:0],
               setting_log2[k], setting_decimation[k]);
    end
  endtask

  always @(posedge dsp_clk)
    if (report.stb && report_ready) begin
      if (exempt) begin
        if (report.last) exempt <= 1'b0;
      end else begin
        if (report_words == 0) begin
          report_head         = report.data;
          report_after_change = change_written;
        end
        if (report_words == 1) report_settings = report.data;
        if (report_words == 2) begin
          logic [31:0] start;
          int          k;
          // The period's start is the model's while the model applies
          start = model_off || expected_reports.size() == 0 ? report.data : expected_reports[0];
          k     = setting_at(start);
          check_short_rule(report_head, report.data, setting_log2[k], setting_decimation[k]);
          check_report_settings(report_head, report_settings, start, k);
          report_seconds[int'(report.data[31:24])]++;
        end
        if (reset_done && report_words == 2) begin
          int start;
          start = report.data[31:24] * (second_frames / decimation_value) + report.data[20:0];
          reports_after++;
          if (start < reset_time) begin
            late_reports++;
            errors++;
            $display("%t report after the reset covers a period from time %0d, before %0d",
                     $time, start, reset_time);
          end
        end
        if (model_off) begin
          if (report.last != (report_words == report_length(report_head) - 1)) begin
            errors++;
            $display("%t report word %0d: last %b", $time, report_words, report.last);
          end
        end else if (expected_reports.size() == 0) begin
          errors++;
          $display("%t unexpected report word %h", $time, report.data);
        end else begin
          logic [31:0] w;
          w = expected_reports.pop_front();
          reports_taken++;
          if (report.data !== w || report.last != (report_words == report_length(report_head) - 1)) begin
            errors++;
            if (errors < 20)
              $display("%t report word %0d: %h last %b, expected %h", $time, report_words,
                       report.data, report.last, w);
          end
        end
      end
      report_words = report.last ? 0 : report_words + 1;
      reports_sent += int'(report.last);
    end

  // At the reset the model's output before it that the design did not reach is
  // dropped, and every later report and update must follow the model exactly
  task automatic skip_to_restart();
    int words_before = 0;
    for (int k = 0; k < reports_before; k++) words_before += report_lengths[k];
    if (reports_taken > words_before || updates_taken > updates_before) begin
      errors++;
      $display("%0d report words and %0d updates before the reset, the model has %0d and %0d",
               reports_taken, updates_taken, words_before, updates_before);
    end
    while (reports_taken < words_before) begin
      void'(expected_reports.pop_front());
      reports_taken++;
    end
    while (updates_taken < updates_before) begin
      void'(expected_updates.pop_front());
      updates_taken++;
    end
  endtask

  // --------------------------------------------------------------------------
  // The FFT's stages take the restart a cycle late, through copies of their own,
  // so no sample may enter the FFT while its input stage is still held clear
  // after the accumulator's restart has ended
  // --------------------------------------------------------------------------
  always @(posedge dsp_clk)
    if (dsp_rst_n && dut.accumulator.transform.input_clear && !dut.accumulator.restart
        && dut.accumulator.feed_valid)
      $fatal(1, "tb_detector: a sample enters the FFT while its stages are held clear");

  // --------------------------------------------------------------------------
  // Longest finishing step and longest page read, in dsp cycles
  // --------------------------------------------------------------------------
  int finish_run = 0, finish_longest = 0, page_run = 0, page_longest = 0;

  logic finish_idle;
  assign finish_idle = int'(dut.finish.state) == 0;

  always @(posedge dsp_clk) begin
    finish_run = finish_idle ? 0 : finish_run + 1;
    if (finish_run > finish_longest) finish_longest = finish_run;
    page_run = dut.reader_busy ? page_run + 1 : 0;
    if (page_run > page_longest) page_longest = page_run;
  end

  // --------------------------------------------------------------------------
  // Page budget, finishing step and reports per second
  // --------------------------------------------------------------------------
  // A page is timed from the swap that begins the block after it to the end of
  // its read, guard included, so it overruns once it passes that block's time.
  // The work counted while a page is read includes the tail of the page before.
  typedef struct {
    int cycles;
    int length;
    int blocks, last_blocks, a_reads, b_writes, b_reads, finish_busy, finish_wait;
    int slot_cycles, slots_timed;
  } page_record_t;

  // A period's last block held at its first bin for the peak before it
  logic finish_stall;
  assign finish_stall = dut.accumulator.block_held && !dut.accumulator.bin_empty
                        && dut.accumulator.head.last && !dut.accumulator.started_last
                        && !dut.accumulator.neighbour_valid && !dut.accumulator.block_go;

  page_record_t page_now, page_worst [2];
  int   cycle = 0, swap_cycle = 0, overrun_pulses = 0;
  int   pages [2] = '{0, 0};
  logic page_open = 1'b0, busy_before = 1'b0;

  initial foreach (page_worst[k]) page_worst[k] = '{default: 0};

  // Finishing step from the peak to the end of its report, by kind: below
  // threshold, measured, posted with a frequency step alone, posted with a rate
  int     finish_start = 0;
  int     finish_count [4] = '{0, 0, 0, 0}, finish_most [4] = '{0, 0, 0, 0};
  longint finish_total [4] = '{0, 0, 0, 0};

  // Cycle of one slot's last block in the accumulator: its bins, the peak
  // search behind the last of them, the peak waiting for the finishing step
  // and the start of the next last block. Gaps of 4 N or more lie between pages.
  int     bins_start = 0, bins_end = 0, peak_cycle = 0, taken_cycle = 0, slot_start = -1;
  logic   peak_before = 1'b0;
  int     slot_count = 0, slot_most = 0;
  longint slot_total = 0, part_total [4] = '{0, 0, 0, 0};

  // One block, so that the steps of a cycle are taken in order
  always @(posedge dsp_clk) begin
    cycle++;

    // Finishing step, from the peak's take to the end of its report. A waiting
    // peak is taken in the cycle that ends the report before it.
    if (dut.finish.reported) begin
      int kind, length;
      kind       = dut.finish.below ? 0 : !dut.finish.post ? 1 : !dut.finish.rate_valid ? 2 : 3;
      length     = cycle - finish_start;
      finish_count[kind]++;
      finish_total[kind] += length;
      if (length > finish_most[kind]) finish_most[kind] = length;
    end
    if (dut.peak_valid && !peak_before) peak_cycle = cycle;
    peak_before = dut.peak_valid;
    if (dut.peak_taken) begin
      finish_start = cycle;
      taken_cycle  = cycle;
    end

    // Slot cycle
    if (dut.accumulator.bin_pop && dut.accumulator.head.last) begin
      if (!dut.accumulator.started_last) begin
        if (slot_start >= 0 && cycle - slot_start < 4 << length_log2) begin
          slot_count++;
          slot_total += cycle - slot_start;
          if (cycle - slot_start > slot_most) slot_most = cycle - slot_start;
          part_total[0] += bins_end - bins_start;
          part_total[1] += peak_cycle - bins_end;
          part_total[2] += taken_cycle - peak_cycle;
          part_total[3] += cycle - taken_cycle;
          if (page_open) begin
            page_now.slot_cycles += cycle - slot_start;
            page_now.slots_timed++;
          end
        end
        slot_start = cycle;
        bins_start = cycle;
      end
      if (dut.accumulator.bin_head.last_bin) bins_end = cycle;
    end

    // Pages
    if (dut.writer.begin_block && dut.writer.swap) swap_cycle = cycle;
    if (dut.overrun) overrun_pulses++;
    if (dut.handoff) begin
      page_now        = '{default: 0};
      page_now.length = int'(dut.writer.block_length);
      page_now.cycles = swap_cycle;
      page_open       = 1'b1;
    end
    if (page_open) begin
      page_now.blocks      += int'(dut.block_push);
      page_now.last_blocks += int'(dut.block_push && dut.block.last);
      page_now.a_reads     += int'(dut.read_taken);
      page_now.b_writes    += int'(dut.b_pair_valid && dut.b_pair_ready && dut.b_pair.write_valid);
      page_now.b_reads     += int'(dut.b_pair_valid && dut.b_pair_ready && dut.b_pair.read_valid);
      page_now.finish_busy += int'(!finish_idle);
      page_now.finish_wait += int'(finish_stall);
    end
    if (page_open && busy_before && !dut.reader_busy) begin
      int kind;
      page_open       = 1'b0;
      page_now.cycles = cycle - page_now.cycles;
      kind            = page_now.length < (1 << length_log2);
      pages[kind]++;
      if (page_now.cycles > page_worst[kind].cycles) page_worst[kind] = page_now;
    end
    busy_before = dut.reader_busy;
  end

  task automatic report_busiest();
    string  names [4] = '{"below threshold", "measured", "frequency step", "rate step"};
    string  blocks_after [2] = '{"whole", "partial"};
    string  line;
    logic [31:0] value;
    int     outputs, blocks, slots, whole, short_seconds, lost;
    outputs = second_frames / decimation_value;
    blocks  = (outputs - 1) / (1 << length_log2) + 1;
    slots   = $countones({mask_high, mask_low});
    access(1'b0, {BLOCK_DETECTOR, 12'h014}, '0, 1'b0, value);
    lost = report_lengths.size() > 0 ? expected_reports.size() / report_lengths[0] : 0;
    $display("tb_detector: busiest: OVERRUNS %0d (%0d pulses), reports %0d, %0d of the model's lost, %0d of %0d updates late",
             value, overrun_pulses, reports_sent, lost, late_updates, updates_seen);
    // A second is whole once the run has begun the block after its partial one
    whole = 0;
    short_seconds = 0;
    line  = "";
    foreach (report_seconds[s]) begin
      line = {line, $sformatf(" %0d:%0d", s, report_seconds[s])};
      if (words[words.size() - 1].time_step >= (s + 1) * outputs) begin
        whole++;
        if (report_seconds[s] != slots * blocks) short_seconds++;
      end
    end
    $display("tb_detector: busiest: reports by second%s, %0d whole, %0d x %0d = %0d if every slot reports each block",
             line, whole, slots, blocks, slots * blocks);
    if ($test$plusargs("every_block") && (short_seconds != 0 || whole < 2)) begin
      errors++;
      $display("%0d of %0d whole seconds lack a report of some slot and block", short_seconds,
               whole);
    end
    for (int k = 0; k < 2; k++) begin
      page_record_t p;
      p = page_worst[k];
      $display("tb_detector: busiest: %0d pages before a %s block, worst %0d of %0d cycles (%0d%%): %0d blocks, %0d last, SRAM A %0d reads, SRAM B %0d writes %0d reads, finishing %0d busy %0d waited for, %0d slot cycles in %0d cycles",
               pages[k], blocks_after[k], p.cycles, pace * p.length,
               p.length ? 100 * p.cycles / (pace * p.length) : 0, p.blocks, p.last_blocks,
               p.a_reads, p.b_writes, p.b_reads, p.finish_busy, p.finish_wait,
               p.slots_timed, p.slot_cycles);
    end
    if (slot_count != 0)
      $display("tb_detector: busiest: slot cycle %0d.%0d mean, %0d most, over %0d slots: bins %0d.%0d, to the peak %0d.%0d, peak waiting %0d.%0d, to the next block %0d.%0d",
               int'(slot_total / slot_count), int'(slot_total * 10 / slot_count % 10), slot_most,
               slot_count,
               int'(part_total[0] / slot_count), int'(part_total[0] * 10 / slot_count % 10),
               int'(part_total[1] / slot_count), int'(part_total[1] * 10 / slot_count % 10),
               int'(part_total[2] / slot_count), int'(part_total[2] * 10 / slot_count % 10),
               int'(part_total[3] / slot_count), int'(part_total[3] * 10 / slot_count % 10));
    for (int k = 0; k < 4; k++)
      $display("tb_detector: busiest: finishing step, %s: %0d reports, at most %0d cycles, mean %0d",
               names[k], finish_count[k], finish_most[k],
               finish_count[k] ? int'(finish_total[k] / finish_count[k]) : 0);
  endtask

  // --------------------------------------------------------------------------
  // Carrier phase and amplitude against the injected tones
  // --------------------------------------------------------------------------
  // With +carrier, carrier.txt gives the tone's phase (cycles) and amplitude at
  // the first sample of the period's last block for each report that must meet
  // the bars, keyed by slot and that sample's second and index. Each entry must
  // be met by exactly one report.
  typedef struct {
    real phase;
    real amplitude;
    int  check_phase;
    int  check_amplitude;
    int  seen;
  } tone_t;

  tone_t       tones [longint];
  int          tones_checked = 0, tone_misses = 0, tone_unmatched = 0;
  real         phase_bar, amplitude_bar, worst_phase = 0.0, worst_amplitude = 0.0;
  logic [31:0] carrier_report [$];

  function automatic longint tone_key(input int slot, input int second, input int index);
    return longint'(slot) << 32 | longint'(second) << 24 | longint'(index);
  endfunction

  initial if ($test$plusargs("carrier")) begin
    int file, count;
    #1;
    file = $fopen({directory, "/carrier.txt"}, "r");
    if (file == 0 || $fscanf(file, "%d %f %f", count, phase_bar, amplitude_bar) != 3)
      $fatal(1, "no carrier table in %s", directory);
    for (int k = 0; k < count; k++) begin
      tone_t t;
      int    slot, second, index;
      if ($fscanf(file, "%d %d %d %f %f %d %d", slot, second, index, t.phase, t.amplitude,
                  t.check_phase, t.check_amplitude) != 7)
        $fatal(1, "carrier line %0d unparsed", k);
      t.seen = 0;
      tones[tone_key(slot, second, index)] = t;
    end
    $fclose(file);
  end

  task automatic check_carrier(input logic [31:0] words [$]);
    longint key;
    real    phase, amplitude, phase_error, amplitude_error;
    logic   miss;
    if (words.size() != 12) begin
      errors++;
      tone_misses++;
      $display("%t carrier: report of %0d words", $time, words.size());
      return;
    end
    key = tone_key(int'(words[0][21:16]), int'(words[8][31:24]), int'(words[8][20:0]));
    if (!tones.exists(key)) return;
    if (tones[key].seen != 0) begin
      errors++;
      tone_misses++;
      $display("%t carrier: slot %0d, second %0d, index %0d reported twice", $time,
               words[0][21:16], words[8][31:24], words[8][20:0]);
    end
    tones[key].seen = tones[key].seen + 1;
    phase           = real'(words[9][31:16]) / 65536.0;
    amplitude       = real'({words[10], words[11]}) / 65536.0;
    phase_error     = phase - tones[key].phase;
    phase_error     = 360.0 * (phase_error - $floor(phase_error + 0.5));
    amplitude_error = 100.0 * (amplitude / tones[key].amplitude - 1.0);
    phase_error     = phase_error < 0.0 ? -phase_error : phase_error;
    amplitude_error = amplitude_error < 0.0 ? -amplitude_error : amplitude_error;
    tones_checked++;
    if (tones[key].check_phase != 0 && phase_error > worst_phase) worst_phase = phase_error;
    if (amplitude_error > worst_amplitude) worst_amplitude = amplitude_error;
    miss = tones[key].check_phase != 0 && phase_error > phase_bar
           || tones[key].check_amplitude != 0 && amplitude_error > amplitude_bar;
    if (miss) begin
      errors++;
      tone_misses++;
      $display("%t carrier: slot %0d, second %0d, index %0d: phase %.4f cycle (%.3f deg off), amplitude %.2f (%.3f%% off), tone %.4f cycle, %.2f",
               $time, words[0][21:16], words[8][31:24], words[8][20:0], phase, phase_error,
               amplitude, amplitude_error, tones[key].phase, tones[key].amplitude);
    end
  endtask

  always @(posedge dsp_clk)
    if ($test$plusargs("carrier") && report.stb && report_ready) begin
      carrier_report.push_back(report.data);
      if (report.last) begin
        check_carrier(carrier_report);
        carrier_report = {};
      end
    end

  task automatic report_carrier();
    foreach (tones[key]) tone_unmatched += int'(tones[key].seen == 0);
    $display("tb_detector: carrier: %0d of %0d reports met by a tone, worst phase %.3f deg, amplitude %.3f%%, %0d outside the bars",
             tones_checked, tones.size(), worst_phase, worst_amplitude, tone_misses);
    if (tone_unmatched != 0 || tones.size() == 0) begin
      errors++;
      $display("%0d of %0d carrier entries without a report", tone_unmatched, tones.size());
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    logic [31:0] value;
    dsp_req = '0;
    mem_req = '0;
    decimation = '0;
    #(100_000);
    decimation = 12'(decimation_value);
    mem_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    repeat (20) @(posedge dsp_clk);

    // Registers: identity, refused values, then the case
    check_register(12'h000, 32'h4445_5431);
    write_register(12'h002, 7, 1'b1);
    write_register(12'h002, FFT_LOG2_MAX + 1, 1'b1);
    write_register(12'h003, 0, 1'b1);
    write_register(12'h008, 16, 1'b1);
    write_register(12'h000, 0, 1'b1);
    write_register(12'h0FF, 0, 1'b1);
    // 26 slots need more than 40 Msps at D = 1 and are refused at D = 1
    write_register(12'h004, 32'h03FF_FFFF, decimation_value == 1);
    write_register(12'h004, 0);
    write_register(12'h002, length_log2);
    write_register(12'h003, period_length);
    write_register(12'h004, mask_low);
    write_register(12'h005, mask_high);
    write_register(12'h006, threshold_value);
    write_register(12'h007, scale_value);
    write_register(12'h008, power_shift);
    write_register(12'h001, post ? 3 : 1);
    check_register(12'h004, mask_low);
    check_register(12'h005, mask_high);
    // A full upper half is refused where it breaks the rate rule and leaves the mask
    if (5 * ($countones(mask_low) + 32) > 128 * decimation_value) begin
      write_register(12'h005, 32'hFFFF_FFFF, 1'b1);
      check_register(12'h005, mask_high);
    end
    repeat (200) @(posedge dsp_clk);
    check_register(12'h010, 32'h2);
    if (block_frames != 25'(decimation_value << length_log2)) begin
      errors++;
      $display("block_frames %0d, expected %0d", block_frames, decimation_value << length_log2);
    end

    @(negedge dsp_clk) driving = 1'b1;
    if (reset_kind != "") begin
      wait (words[next_word].time_step >= reset_step);
      repeat (pace / 2) @(posedge dsp_clk);
      // A report already begun when the reset comes is left out of both checks
      exempt = report_words != 0;
      if (reset_kind == "mem") begin
        logic [31:0] value;
        @(negedge mem_clk) mem_rst_n = 1'b0;
        repeat (20) @(negedge mem_clk);
        mem_rst_n = 1'b1;
        // An access in the first cycle after the reset ends, answered two
        // mem cycles after its strobe
        mem_req = '{stb: 1'b1, write: 1'b0, address: {BLOCK_MEMORY, 12'h000}, data: '0};
        @(negedge mem_clk) mem_req.stb = 1'b0;
        @(negedge mem_clk) mem_req = '0;
        if (!mem_rsp.ack || mem_rsp.error || mem_rsp.data != 32'h4D45_4D31) begin
          errors++;
          $display("memory register read right after the mem reset: ack %b error %b data %h",
                   mem_rsp.ack, mem_rsp.error, mem_rsp.data);
        end
        check_register(12'h010, 32'h0);
        check_settings();
      end else begin
        @(negedge dsp_clk) dsp_rst_n = 1'b0;
        repeat (20) @(negedge dsp_clk);
        dsp_rst_n = 1'b1;
        exempt = 1'b0;
        report_words = 0;
        reports_sent = 0;
        updates_seen = 0;
        // An access in the first cycle after the reset ends, then every setting
        // as it was before the reset, with no host write
        check_register(12'h000, 32'h4445_5431);
        check_settings();
        check_register(12'h011, 0);
        check_register(12'h012, 0);
      end
      skip_to_restart();
      reset_time = words[next_word].time_step;
      reset_done = 1'b1;
      $display("tb_detector: %s reset, driving resumes at time step %0d", reset_kind,
               reset_time);
      // The detector runs again by itself
      repeat (300) @(posedge dsp_clk);
      check_register(12'h010, 32'h2);
    end

    if (change_kind != "") begin
      wait (words[next_word].time_step >= reset_step);
      // Hold the stream as word 8 of a report is taken, so that its last three
      // words leave room in the four-word queue for the first of the next report
      do @(negedge dsp_clk); while (!(report.stb && report_ready && report_words == 8));
      hold_reports = 1'b1;
      repeat (2000) @(posedge dsp_clk);
      if (change_kind == "length") begin
        write_register(12'h002, change_value);
        length_log2 = change_value;
      end else begin
        @(negedge dsp_clk) decimation = 12'(change_value);
        decimation_value = change_value;
      end
      change_written = 1'b1;
      setting_from.push_back(sample_key(words[next_word].second, words[next_word].index));
      setting_log2.push_back(length_log2);
      setting_decimation.push_back(decimation_value);

      // The restart runs with the report still held
      repeat (300) @(posedge dsp_clk);
      if (block_frames != 25'(decimation_value << length_log2)) begin
        errors++;
        $display("block_frames %0d after the change, expected %0d", block_frames,
                 decimation_value << length_log2);
      end
      hold_reports = 1'b0;
      repeat (300) @(posedge dsp_clk);
      check_register(12'h010, 32'h2);

      // The model's reports and updates end at the change. Its samples are at
      // the old D, so none are driven after a change of D.
      skip_to_restart();
      expected_reports = {};
      expected_updates = {};
      model_off = 1'b1;
      $display("tb_detector: %s changed to %0d at time step %0d with a report held",
               change_kind, change_value, words[next_word].time_step);
      if (change_kind == "decimation") next_word = words.size();
      change_done = 1'b1;
    end
    wait (next_word == words.size());
    // The last pages are read, transformed and reported within a block time
    repeat (2 * pace * (1 << length_log2)) @(posedge dsp_clk);
    driving = 1'b0;

    if (reset_done) begin
      $display("tb_detector: %0d reports after the reset, %0d cover earlier samples",
               reports_after, late_reports);
      if (reports_after == 0) begin
        errors++;
        $display("no report after the reset");
      end
    end

    // SRAM B against the model's sums
    if (model_off)
      $display("tb_detector: SRAM B not compared after the change");
    else begin
      int mismatches = 0;
      foreach (sram_addresses[k])
        if (sram_b.memory[sram_addresses[k]] !== sram_values[k]) begin
          mismatches++;
          if (mismatches < 10)
            $display("SRAM B %h: %h, expected %h", sram_addresses[k],
                     sram_b.memory[sram_addresses[k]], sram_values[k]);
        end
      errors += mismatches;
      $display("tb_detector: SRAM B %0d words compared, %0d differ", sram_addresses.size(),
               mismatches);
    end

    if (expected_updates.size() != 0) begin
      errors++;
      $display("%0d updates missing", expected_updates.size());
    end
    if (expected_reports.size() != 0) begin
      errors++;
      $display("%0d report words missing", expected_reports.size());
    end
    if (change_done) begin
      $display("tb_detector: %0d reports held through the change, %0d from periods after it, %0d with word 1 wrong",
               held_reports, changed_reports, setting_errors);
      if (held_reports == 0) begin
        errors++;
        $display("no report was held through the change");
      end
      if (change_kind == "length" && changed_reports == 0) begin
        errors++;
        $display("no report from a period after the change");
      end
    end
    // Cases other than DR-7, and the reset and change cases, compare with the model only
    if ($test$plusargs("no_criteria") || reset_done || change_done)
      $display("tb_detector: DR-7 criteria not evaluated");
    else
      for (int k = 0; k < 2; k++) begin
        $display("tb_detector: slot %0d, %0d step(s) over 10 bins, residual %.3f bin in period 3",
                 k ? last_slot : first_slot, large_steps[k], third_residual[k]);
        if (large_steps[k] != 1 || third_residual[k] > 1.0 || third_residual[k] < -1.0) begin
          errors++;
          $display("DR-7 criteria not met on slot %0d", k ? last_slot : first_slot);
        end
      end
    $display("tb_detector: %0d short periods (%0d valid and above threshold), %0d posted periods hold a partial block",
             short_periods, short_detections, partial_posts);
    if (partial_kind == "short" && short_detections == 0
        || partial_kind == "posted" && partial_posts == 0
        || partial_kind != "" && partial_kind != "short" && partial_kind != "posted") begin
      errors++;
      $display("the case holds no %s period with a partial block", partial_kind);
    end
    check_register(12'h011, updates_seen);
    check_register(12'h012, reports_sent);
    check_register(12'h014, 0);
    if ($test$plusargs("busiest")) report_busiest();
    if ($test$plusargs("carrier")) report_carrier();
    errors += sram_a.errors + sram_b.errors;
    $display("tb_detector: finishing step at most %0d cycles, page read at most %0d of %0d",
             finish_longest, page_longest, pace << length_log2);
    $display("tb_detector: P = %0d, N = %0d, D = %0d, %0d words, %0d updates, %0d reports, %0d errors",
             period_length, 1 << length_log2, decimation_value, words.size(), updates_seen,
             reports_sent, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
