// ============================================================================
// spec_capture_tb.sv : capture unit checked against its specification
// ============================================================================
`timescale 1ps/1ps

module spec_capture_tb;
  import olr_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes and times
  // --------------------------------------------------------------------------
  // A second holds an eye search of four words a tap (about 23 us) and the
  // frame lock from any point past its middle.
  localparam int     SPS         = 11520;             // 90 frames of 64 words
  localparam int     WORDS       = SPS / 2;
  localparam int     TRAIN_WORDS = 4;
  localparam longint SAMPLE_PS   = 5000;
  localparam longint SECOND_PS   = SPS * SAMPLE_PS;   // 57.6 us
  localparam longint PPS_ORIGIN  = 60_000_000;        // edge 0
  localparam int     SECOND_BASE = 1000;              // time of day after edge 0
  localparam int     MAX_EDGES   = 64;

  // --------------------------------------------------------------------------
  // Unit under test
  // --------------------------------------------------------------------------
  logic [3:0]     adc_clk = '0;
  logic [15:0]    adc_data = '0;
  logic [3:0]     adc_frame = '0;
  logic [3:0]     adc_pps = '0;
  logic [3:0]     cap_reset_request = '1;
  logic [3:0]     cap_clk, cap_locked;
  logic           chan_clk = 1'b0;
  logic           chan_rst_n = 1'b0;
  chan_in_t [3:0] chan_in;
  logic [31:0]    chan_second;
  logic [3:0]     channel_lost;
  logic           ctrl_clk = 1'b0;
  logic           ctrl_rst_n = 1'b0;
  logic [31:0]    tod_second = SECOND_BASE - 1;
  logic           tod_known = 1'b1;
  reg_req_t       reg_req = '0;
  reg_rsp_t       reg_rsp;

  capture_unit #(.SAMPLES_PER_SECOND(SPS), .TRAIN_WINDOW(TRAIN_WORDS)) dut (
    .adc_clk, .adc_data, .adc_frame, .adc_pps,
    .cap_reset_request, .cap_clk, .cap_locked,
    .chan_clk, .chan_rst_n, .chan_in, .chan_second, .channel_lost,
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known,
    .reg_req, .reg_rsp
  );

  // --------------------------------------------------------------------------
  // Check bookkeeping
  // --------------------------------------------------------------------------
  string case_name;
  int    errors [string];
  int    passes [string];

  function automatic void fail(string check, string message);
    if (!errors.exists(check)) errors[check] = 0;
    if (errors[check] < 8) $display("%0t ps FAIL %s: %s", $time, check, message);
    errors[check]++;
  endfunction

  function automatic void pass(string check);
    if (!passes.exists(check)) passes[check] = 0;
    passes[check]++;
  endfunction

  function automatic void expect_equal(string check, longint got, longint want, string what);
    if (got != want) fail(check, $sformatf("%s is %0d, expected %0d", what, got, want));
    else pass(check);
  endfunction

  // --------------------------------------------------------------------------
  // Clocks: chan locked to the converters, ctrl free running
  // --------------------------------------------------------------------------
  initial begin
    #3300;
    forever begin chan_clk = 1'b1; #5000; chan_clk = 1'b0; #5000; end
  end

  initial begin
    #1700;
    forever begin ctrl_clk = 1'b1; #9999; ctrl_clk = 1'b0; #9999; end
  end

  // --------------------------------------------------------------------------
  // Reference 1PPS and the per-converter balls
  // --------------------------------------------------------------------------
  event   pps_tick;
  int     pps_index = -1;
  longint pps_delay [4] = '{default: 0};
  longint pps_width = 200_000;

  initial begin
    #(PPS_ORIGIN);
    forever begin
      pps_index++;
      -> pps_tick;
      #(SECOND_PS);
    end
  end

  for (genvar k = 0; k < 4; k++) begin : ball
    initial forever begin
      @(pps_tick);
      #(pps_delay[k]);
      adc_pps[k] = 1'b1;
      #(pps_width);
      adc_pps[k] = 1'b0;
    end
  end

  // Time of day counts the same edge within a few ctrl cycles
  initial forever begin
    @(pps_tick);
    repeat (3) @(posedge ctrl_clk);
    tod_second <= SECOND_BASE + pps_index;
  end

  function automatic longint edge_time(int m);
    return PPS_ORIGIN + longint'(m) * SECOND_PS;
  endfunction

  // --------------------------------------------------------------------------
  // Converter drivers
  // --------------------------------------------------------------------------
  // Sample n of converter k carries sample_value(k, n). Pair j sends bit 2j+1
  // after the rising edge and bit 2j after the falling edge. The frame pair is
  // high for the even samples of the converter's own divider, which restarts
  // with a chosen or random parity after every stop.
  logic [3:0] conv_run = '0;
  int         conv_period [4] = '{default: 5000};
  longint     conv_skew [4] = '{default: 0};
  int         conv_target_phase [4] = '{default: -1};
  bit         conv_parity [4];
  longint     conv_samples [4];

  // offset and boundary in force at the next edge, as written
  int         align_offset [4] = '{default: 0};
  int         align_boundary [4] = '{default: 0};

  longint     expected_sample [4][MAX_EDGES];
  bit         expected_known [4][MAX_EDGES];
  int         edge_word_phase [4][MAX_EDGES];
  int         last_word_phase [4];
  bit         phase_seen [4][4][2];

  function automatic logic [7:0] sample_value(int k, longint n);
    logic [31:0] x;
    x = n[31:0] * 32'h9E37_79B1 ^ (32'h85EB_CA6B * (k + 1));
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    return x[7:0];
  endfunction

  // Parity that puts the next edge at the wanted phase of the aligned word
  function automatic bit parity_for(int k, longint start, longint n0, int target);
    longint first_edge, instant;
    int     m;
    m = (start - PPS_ORIGIN + SECOND_PS - 1) / SECOND_PS;
    if (start < PPS_ORIGIN) m = 0;
    first_edge = edge_time(m) + pps_delay[k];
    if (first_edge <= start + 1250) first_edge += SECOND_PS;
    instant = (first_edge - start - 1250 + 2499) / 2500;
    // word phase = instant bit + 2 when the edge sample is the odd one
    return bit'((((target / 2) + n0 + instant / 2) % 2));
  endfunction

  for (genvar k = 0; k < 4; k++) begin : converter
    initial begin
      longint n;
      longint now;
      longint next;
      int     period;
      int     p;
      int     m;
      int     word_phase;
      bit     last_pps;
      logic [7:0] value;

      n = 0;
      last_pps = 1'b1;
      forever begin
        if (!conv_run[k]) begin
          adc_clk[k] = 1'b0;
          wait (conv_run[k]);
          now  = $time;
          next = ((now - conv_skew[k] + SAMPLE_PS - 1) / SAMPLE_PS) * SAMPLE_PS + conv_skew[k];
          #(next - now);
          if (conv_target_phase[k] >= 0)
            conv_parity[k] = parity_for(k, next, n, conv_target_phase[k]);
          else
            conv_parity[k] = bit'($urandom_range(1));
          last_pps = adc_pps[k];
        end
        period = conv_period[k];
        value  = sample_value(k, n);

        // rising edge: odd bits
        adc_clk[k] = 1'b1;
        for (int j = 0; j < 4; j++) adc_data[4*k+j] = value[2*j+1];
        adc_frame[k] = ((n + conv_parity[k]) % 2 == 0);
        #(period / 4);
        for (int b = 0; b < 2; b++) begin
          if (b == 1) begin
            #(period / 4);
            adc_clk[k] = 1'b0;
            for (int j = 0; j < 4; j++) adc_data[4*k+j] = value[2*j];
            #(period / 4);
          end

          // 1PPS seen at this sampling instant: bit 2n + b
          if (adc_pps[k] && !last_pps) begin
            p = int'(2 * n + b);
            m = pps_index;
            word_phase = b + (((n + conv_parity[k]) % 2 == 0) ? 0 : 2);
            if (m >= 0 && m < MAX_EDGES) begin
              expected_sample[k][m] = (longint'(p) + 2 - align_boundary[k]) / 2 + align_offset[k];
              expected_known[k][m]  = 1'b1;
              edge_word_phase[k][m] = word_phase;
            end
            last_word_phase[k] = word_phase;
            phase_seen[k][word_phase][conv_parity[k]] = 1'b1;
          end
          last_pps = adc_pps[k];
        end
        #(period / 4);
        n++;
        conv_samples[k] = n;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output checker (chan)
  // --------------------------------------------------------------------------
  longint expected_index [4];
  bit     previous_valid [4];
  int     loss_events [4] = '{default: 0};
  int     valid_cycles [4] = '{default: 0};
  bit [3:0] valid_at_epoch [MAX_EDGES];
  bit     epoch_seen [MAX_EDGES];
  int     frame_cycle = -1;
  longint epoch_cycle = -1;
  longint cycle = 0;
  logic [31:0] running_second;
  bit     any_running;
  bit     checker_on = 1'b1;
  string  epoch_check [4] = '{default: "epoch_sample"};

  always @(posedge chan_clk) begin
    cycle++;
    if (!chan_rst_n) begin
      for (int k = 0; k < 4; k++) begin
        if (chan_in[k].valid) fail("reset_outputs", $sformatf("channel %0d valid in chan reset", k));
        else pass("reset_outputs");
        previous_valid[k] = 1'b0;
      end
      any_running = 1'b0;
      frame_cycle = -1;
      epoch_cycle = -1;
    end else if (checker_on) begin
      bit any_valid;
      bit epoch_now;
      any_valid = 1'b0;
      epoch_now = chan_in[0].epoch && chan_in[0].frame_start;

      // common fields
      for (int k = 1; k < 4; k++)
        if (chan_in[k].frame_start != chan_in[0].frame_start || chan_in[k].epoch != chan_in[0].epoch)
          fail("common_timing", $sformatf("channel %0d frame_start/epoch differ from channel 0", k));
        else pass("common_timing");
      if (chan_in[0].epoch && !chan_in[0].frame_start)
        fail("common_timing", "epoch without frame_start");

      for (int k = 0; k < 4; k++) begin
        if (!chan_in[k].valid) begin
          if (chan_in[k].sample0 != 0 || chan_in[k].sample1 != 0)
            fail("invalid_zero", $sformatf("channel %0d invalid with samples %0d %0d", k,
                 chan_in[k].sample0, chan_in[k].sample1));
          else pass("invalid_zero");
          if (!channel_lost[k]) fail("channel_lost", $sformatf("channel %0d invalid, channel_lost low", k));
          else pass("channel_lost");
          if (previous_valid[k]) loss_events[k]++;
        end else begin
          any_valid = 1'b1;
          valid_cycles[k]++;
          if (channel_lost[k]) fail("channel_lost", $sformatf("channel %0d valid, channel_lost high", k));
          else pass("channel_lost");
          if (epoch_now) begin
            int m;
            m = pps_index;
            if (m < 0 || !expected_known[k][m]) begin
              fail("epoch_sample", $sformatf("channel %0d valid at an epoch with no 1PPS edge seen", k));
              expected_index[k] = -1000000;
            end else begin
              if (previous_valid[k] && expected_index[k] + 2 != expected_sample[k][m])
                fail(epoch_check[k], $sformatf("channel %0d count ran %0d samples off the edge of second %0d",
                     k, expected_index[k] + 2 - expected_sample[k][m], m));
              expected_index[k] = expected_sample[k][m];
              if (!previous_valid[k]) pass("start_on_epoch");
            end
          end else if (!previous_valid[k]) begin
            fail("start_on_epoch", $sformatf("channel %0d became valid off the epoch", k));
            expected_index[k] = -1000000;
          end else
            expected_index[k] += 2;

          if (expected_index[k] >= 0) begin
            if (chan_in[k].sample0 != sample_value(k, expected_index[k]) ||
                chan_in[k].sample1 != sample_value(k, expected_index[k] + 1)) begin
              fail(epoch_now ? epoch_check[k] : "samples", $sformatf("channel %0d word of sample %0d: got %02x %02x, expected %02x %02x",
                   k, expected_index[k], chan_in[k].sample0, chan_in[k].sample1,
                   sample_value(k, expected_index[k]), sample_value(k, expected_index[k] + 1)));
              expected_index[k] = -1000000;
            end else pass("samples");
          end
        end
        previous_valid[k] = chan_in[k].valid;
      end

      // frame cadence and second number while a channel runs
      if (chan_in[0].frame_start) begin
        if (any_running && frame_cycle != 63)
          fail("frame_cadence", $sformatf("frame_start after %0d cycles", frame_cycle + 1));
        else if (any_running) pass("frame_cadence");
        frame_cycle = 0;
      end else if (frame_cycle >= 0) begin
        frame_cycle++;
        if (any_running && frame_cycle > 63) fail("frame_cadence", "frame_start missing");
      end

      if (epoch_now) begin
        int m;
        m = pps_index;
        if (any_valid) begin
          if (any_running && epoch_cycle >= 0 && cycle - epoch_cycle != WORDS)
            fail("epoch_cadence", $sformatf("epoch after %0d cycles", cycle - epoch_cycle));
          else if (any_running && epoch_cycle >= 0) pass("epoch_cadence");
          expect_equal("second", chan_second, SECOND_BASE + m, "chan_second at the epoch");
          running_second = chan_second;
          epoch_cycle = cycle;
        end
        if (m >= 0 && m < MAX_EDGES) begin
          for (int k = 0; k < 4; k++) valid_at_epoch[m][k] = chan_in[k].valid;
          epoch_seen[m] = 1'b1;
        end
      end else if (any_valid && any_running && chan_second != running_second)
        fail("second", "chan_second changed off the epoch");

      any_running = any_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Head register probes (chan)
  // --------------------------------------------------------------------------
  // The release rules count cycles at the head register of each channel's
  // queue, which no port shows, so the release cases watch it and its pop
  // inside the unit. Outputs are logged on the same cycle count.
  longint head_cycle = 0;
  longint arrival_at [4][MAX_EDGES];
  longint pop_at [4][MAX_EDGES];
  longint start_at [4][MAX_EDGES];
  longint epoch_out_at [MAX_EDGES];
  longint lost_at [4] = '{default: -1};
  bit     epoch_held [4] = '{default: 1'b0};
  bit     was_valid [4] = '{default: 1'b0};

  initial
    for (int m = 0; m < MAX_EDGES; m++) begin
      epoch_out_at[m] = -1;
      for (int k = 0; k < 4; k++) begin
        arrival_at[k][m] = -1;
        pop_at[k][m]     = -1;
        start_at[k][m]   = -1;
      end
    end

  always @(posedge chan_clk) begin
    int m;
    head_cycle++;
    m = pps_index;
    for (int k = 0; k < 4; k++) begin
      bit at_head;
      at_head = chan_rst_n && dut.core.avail[k] && dut.core.head[k].data.valid &&
                dut.core.head[k].data.epoch;
      if (m >= 0 && m < MAX_EDGES) begin
        if (at_head && !epoch_held[k]) arrival_at[k][m] = head_cycle;
        if (at_head && dut.core.read_en[k]) pop_at[k][m] = head_cycle;
        if (chan_in[k].valid && !was_valid[k]) start_at[k][m] = head_cycle;
      end
      epoch_held[k] = at_head && !dut.core.read_en[k];
      was_valid[k]  = chan_rst_n && chan_in[k].valid;
      if (chan_rst_n && dut.core.lost_event[k]) lost_at[k] = head_cycle;
    end
    if (chan_rst_n && chan_in[0].epoch && chan_in[0].frame_start && m >= 0 && m < MAX_EDGES)
      epoch_out_at[m] = head_cycle;
  end

  // --------------------------------------------------------------------------
  // Register access (chan), acknowledged in the fourth cycle after the strobe
  // --------------------------------------------------------------------------
  // Driven and sampled on the falling edge, so the ack seen at the fourth
  // falling edge after the strobe was set in the fourth cycle after it.
  task automatic reg_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    reg_req = '{stb: 1'b1, write: write, address: {BLOCK_CAPTURE, offset}, data: data};
    @(negedge chan_clk);
    reg_req = '0;
    waited = 1;
    while (!reg_rsp.ack && waited < 40) begin
      @(negedge chan_clk);
      waited++;
    end
    if (!reg_rsp.ack) begin
      fail("reg_ack", $sformatf("no ack for offset %03x", offset));
      error = 1'b1;
      read_data = 'x;
    end else begin
      if (waited != 4) fail("reg_ack", $sformatf("offset %03x acknowledged %0d cycles after the strobe", offset, waited));
      else pass("reg_ack");
      error = reg_rsp.error;
      read_data = reg_rsp.data;
    end
  endtask

  task automatic reg_write(input logic [11:0] offset, input logic [31:0] data, input bit want_error = 1'b0);
    logic [31:0] unused;
    bit error;
    @(negedge chan_clk);
    reg_access(1'b1, offset, data, unused, error);
    expect_equal(want_error ? "reg_refused" : "reg_write", error, want_error,
                 $sformatf("error of write %03x", offset));
  endtask

  task automatic reg_read(input logic [11:0] offset, output logic [31:0] data, input bit want_error = 1'b0);
    bit error;
    @(negedge chan_clk);
    reg_access(1'b0, offset, 32'h0, data, error);
    expect_equal(want_error ? "reg_refused" : "reg_read", error, want_error,
                 $sformatf("error of read %03x", offset));
  endtask

  task automatic set_align(int k, int offset, int boundary);
    reg_write(12'h020 + 12'(k), {23'h0, 1'(boundary), 8'(offset)});
    align_offset[k]   = offset;
    align_boundary[k] = boundary;
  endtask

  // --------------------------------------------------------------------------
  // Sequencing helpers
  // --------------------------------------------------------------------------
  task automatic wait_until(longint when);
    if (when > $time) #(when - $time);
  endtask

  // time within second m, as a fraction in 1/100
  task automatic wait_second(int m, int hundredths);
    wait_until(edge_time(m) + SECOND_PS * hundredths / 100);
  endtask

  // after the epoch of edge m has reached chan, its valid mask must match
  task automatic expect_epoch(int m, bit [3:0] mask, string check);
    wait_second(m, 40);
    if (!epoch_seen[m] && mask != 0) fail(check, $sformatf("no epoch seen for edge %0d", m));
    else if (valid_at_epoch[m] != mask)
      fail(check, $sformatf("valid at the epoch of edge %0d is %b, expected %b", m, valid_at_epoch[m], mask));
    else pass(check);
  endtask

  function automatic void expect_losses(string check, int earlier [4], bit [3:0] may_lose);
    for (int k = 0; k < 4; k++)
      if (!may_lose[k] && loss_events[k] != earlier[k])
        fail(check, $sformatf("channel %0d lost %0d times", k, loss_events[k] - earlier[k]));
      else pass(check);
  endfunction

  // Edge between two sampling instants, at a chosen half sample of converter k
  // Sampling instants lie 1250 ps after each half-sample boundary, so an edge
  // at a boundary plus or minus less than 1250 ps is seen at instant `half`.
  function automatic longint delay_for(int k, int half, int jitter);
    return conv_skew[k] + longint'(half) * 2500 + jitter;
  endfunction

  task automatic start_converters(bit [3:0] which);
    for (int k = 0; k < 4; k++) if (which[k]) conv_run[k] = 1'b1;
  endtask

  task automatic stop_converters(bit [3:0] which);
    for (int k = 0; k < 4; k++) if (which[k]) conv_run[k] = 1'b0;
  endtask

  task automatic pulse_chan_reset(int cycles);
    logic [31:0] data;
    bit error;
    #1700;                               // asynchronous assertion
    // Host settings survive the reset (clocks and resets datasheet), so the expected
    // offsets and boundaries stay as last written.
    chan_rst_n = 1'b0;
    repeat (cycles) @(negedge chan_clk);
    // release and access in the same first cycle
    chan_rst_n = 1'b1;
    reg_access(1'b0, 12'h021, 32'h0, data, error);
    expect_equal("reset_first_access", error, 0, "error of ALIGN 1 read after chan reset");
    expect_equal("reset_first_access", data, {align_boundary[1], align_offset[1]}, "ALIGN 1 after chan reset");
    reg_read(12'h008, data);
    expect_equal("reset_values", data[6:0], 0, "TRIM 1.0 offset after chan reset");
    // the taps are not touched, and chan reads them again a few cycles after its reset
    repeat (8) @(negedge chan_clk);
    reg_read(12'h071, data);
    begin
      int centre;
      centre = int'(data[6:0]);
      reg_read(12'h008, data);
      expect_equal("reset_values", data[14:8], centre, "TRIM 1.0 taps after chan reset");
      expect_equal("reset_values", data[31], 0, "TRIM 1.0 moving after chan reset");
    end
  endtask

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  task automatic bring_up();
    #1000_000;
    @(negedge chan_clk) chan_rst_n = 1'b1;
    @(negedge ctrl_clk) ctrl_rst_n = 1'b1;
    cap_reset_request = '0;
    #500_000;
  endtask

  // 1PPS at every phase of the aligned word, random skew and parity, all four
  // converters dropped and restarted for every trial
  task automatic case_phases(int trials, longint width);
    int earlier [4];
    pps_width = width;
    bring_up();
    for (int trial = 0; trial < trials; trial++) begin
      int m;
      m = 1 + 3 * trial;
      stop_converters(4'hF);
      wait_second(m - 1, 30);
      for (int k = 0; k < 4; k++) begin
        int phase;
        phase = (trial + k) % 4;
        conv_skew[k] = longint'($urandom_range(3000));
        conv_target_phase[k] = (trial < 8) ? phase : -1;
        pps_delay[k] = delay_for(k, phase % 2 + 2, int'($urandom_range(1400)) - 700);
      end
      wait_second(m - 1, 50);
      start_converters(4'hF);
      expect_epoch(m, 4'hF, "release_all");
      earlier = loss_events;
      wait_second(m + 2, 20);
      expect_epoch(m + 1, 4'hF, "stay_running");
      expect_losses("no_loss", earlier, 4'h0);
    end
    for (int k = 0; k < 4; k++)
      for (int phase = 0; phase < 4; phase++)
        if (!(phase_seen[k][phase][0] || phase_seen[k][phase][1]))
          fail("phase_coverage", $sformatf("converter %0d never had its edge at word phase %0d", k, phase));
        else pass("phase_coverage");
  endtask

  // One converter dropped and restarted with each parity while the others run
  task automatic case_loss();
    int earlier [4];
    bring_up();
    for (int k = 0; k < 4; k++) begin
      conv_skew[k] = 700 * k;
      pps_delay[k] = delay_for(k, 2 + k % 2, 0);
    end
    start_converters(4'hF);
    expect_epoch(0, 4'hF, "release_all");
    for (int trial = 0; trial < 4; trial++) begin
      int m;
      m = 2 + 2 * trial;
      earlier = loss_events;
      wait_second(m - 1, 30);
      stop_converters(4'h1);
      // the clock monitor's reset request accompanies the second and fourth stops
      if (trial % 2 == 1) cap_reset_request[0] = 1'b1;
      wait_second(m - 1, 45);
      cap_reset_request[0] = 1'b0;
      conv_target_phase[0] = 2 * (trial % 2);
      wait_second(m - 1, 50);
      start_converters(4'h1);
      expect_epoch(m, 4'hF, "rejoin");
      expect_losses("others_run", earlier, 4'h1);
      expect_equal("one_loss", loss_events[0] - earlier[0], 1, "losses of channel 0");
    end
  endtask

  // Converter 3 dead at start, later joins; converter 1 drops out and returns;
  // a chan reset with converter 3 dead again
  task automatic case_dead();
    int earlier [4];
    logic [31:0] data;
    bring_up();
    for (int k = 0; k < 4; k++) begin
      conv_skew[k] = 900 * k;
      pps_delay[k] = delay_for(k, 3, 0);
    end
    start_converters(4'h7);
    expect_epoch(0, 4'h7, "three_release");
    expect_epoch(1, 4'h7, "three_release");
    earlier = loss_events;
    wait_second(2, 50);
    start_converters(4'h8);
    expect_epoch(3, 4'hF, "dead_joins");
    expect_losses("others_run", earlier, 4'h0);

    wait_second(4, 50);
    stop_converters(4'h2);
    expect_epoch(5, 4'hD, "second_dead");
    wait_second(6, 50);
    start_converters(4'h2);
    expect_epoch(7, 4'hF, "dead_joins");
    expect_losses("others_run", earlier, 4'h2);

    wait_second(8, 50);
    stop_converters(4'h8);
    wait_second(8, 60);
    pulse_chan_reset(12);
    expect_epoch(9, 4'h7, "reset_release_dead");
    reg_read(12'h033, data);
    expect_equal("status", data[1], 0, "running bit of the dead channel 3");
    wait_second(9, 50);
    start_converters(4'h8);
    expect_epoch(10, 4'hF, "dead_joins");
  endtask

  // True frequency offset on converter 2 for half a second
  task automatic case_offset();
    int earlier [4];
    logic [31:0] data;
    bring_up();
    for (int k = 0; k < 4; k++) begin
      conv_skew[k] = 500 * k;
      pps_delay[k] = delay_for(k, 2, 0);
    end
    start_converters(4'hF);
    expect_epoch(0, 4'hF, "release_all");
    expect_epoch(1, 4'hF, "release_all");
    reg_read(12'h052, data);
    expect_equal("counters", data[15:0], 0, "losses of channel 2 earlier the offset");
    earlier = loss_events;
    // 1,000 ppm for half a second slips the converter by 29 ns, which keeps its
    // epoch word inside the join window once it realigns
    wait_second(1, 25);
    conv_period[2] = 4995;
    wait_second(1, 75);
    conv_period[2] = 5000;
    // the level moved by about three words
    expect_equal("offset_lost", loss_events[2] - earlier[2], 1, "losses of channel 2 in the offset");
    expect_losses("others_run", earlier, 4'h4);
    reg_read(12'h032, data);
    expect_equal("offset_reported", data[8], 1, "sticky lost flag of channel 2");
    expect_equal("offset_reported", data[1], 0, "running bit of channel 2");
    reg_read(12'h052, data);
    expect_equal("offset_reported", data[15:0], 1, "loss counter of channel 2");
    expect_epoch(2, 4'hF, "offset_recovers");
    expect_epoch(3, 4'hF, "offset_recovers");
    reg_read(12'h032, data);
    expect_equal("offset_recovers", data[1], 1, "running bit of channel 2 after recovery");
    expect_equal("offset_recovers", data[2], 1, "joined bit of channel 2 after recovery");
    expect_losses("others_run", earlier, 4'h4);
  endtask

  // Offsets, boundaries and the register map
  task automatic case_align();
    logic [31:0] data;
    int earlier [4];
    bring_up();

    // map and refusals
    reg_read(12'h074, data, 1'b1);
    reg_read(12'h7FF, data, 1'b1);
    reg_write(12'h040, 32'h1, 1'b1);
    reg_write(12'h060, 32'h1, 1'b1);
    reg_write(12'h061, 32'h1, 1'b1);
    reg_read(12'h006, data, 1'b1);
    reg_read(12'h01F, data, 1'b1);
    reg_write(12'h00E, 32'd60, 1'b1);
    reg_read(12'h000, data);
    expect_equal("trim", data[6:0], 0, "TRIM 0.0 offset at configuration");
    expect_equal("trim", data[31], 1, "TRIM 0.0 moving while its capture domain is down");

    // edges between instants 2n-1 and 2n, where the boundary decides
    for (int k = 0; k < 4; k++) begin
      conv_skew[k] = 0;
      pps_delay[k] = delay_for(k, 2, 0);
    end
    set_align(0, 0, 1);
    set_align(1, 3, 0);
    set_align(2, 2, 1);
    set_align(3, 1, 0);
    reg_read(12'h021, data);
    expect_equal("align_readback", data[8:0], 9'h003, "ALIGN 1");
    reg_read(12'h022, data);
    expect_equal("align_readback", data[8:0], 9'h102, "ALIGN 2");
    start_converters(4'hF);
    expect_epoch(0, 4'hF, "align_release");
    reg_read(12'h060, data);
    expect_equal("release_reg", data[2:0], 3'b111, "RELEASE released, second and time known");
    reg_read(12'h061, data);
    expect_equal("release_reg", data, SECOND_BASE + 0, "SECOND");
    wait_second(1, 50);
    for (int k = 0; k < 4; k++) begin
      logic [31:0] arrival;
      reg_read(12'h030 + 12'(k), data);
      expect_equal("status", data[3:0], 4'b1011, $sformatf("aligned, running, joined, up of channel %0d", k));
      expect_equal("status", data[7:6], 1, $sformatf("1PPS check of channel %0d", k));
      expect_equal("status", data[5:4], last_word_phase[k], $sformatf("1PPS phase of channel %0d", k));
      reg_read(12'h040 + 12'(k), arrival);
      expect_equal("arrival", arrival[28:24], data[28:24], $sformatf("level at release of channel %0d", k));
      if (int'(arrival[20:16]) - int'(arrival[28:24]) > 1 || int'(arrival[28:24]) - int'(arrival[20:16]) > 1)
        fail("arrival", $sformatf("channel %0d level %0d against %0d at release", k, arrival[20:16], arrival[28:24]));
      if (arrival[28:24] < 2 || arrival[28:24] > 14)
        fail("arrival", $sformatf("channel %0d level at release %0d", k, arrival[28:24]));
    end

    // other boundaries and offsets through a restart
    stop_converters(4'hF);
    wait_second(1, 70);
    set_align(0, 1, 0);
    set_align(1, 2, 1);
    set_align(2, 0, 0);
    set_align(3, 3, 1);
    start_converters(4'hF);
    expect_epoch(2, 4'hF, "align_release");

    // an offset change while running drops the channel at the next edge
    wait_second(2, 50);
    earlier = loss_events;
    epoch_check[1] = "offset_change_epoch";
    set_align(1, 0, 1);
    expect_epoch(3, 4'hD, "align_change_drops");
    reg_read(12'h031, data);
    expect_equal("align_change_drops", data[7:6], 3, "1PPS check of channel 1 after the change");
    expect_equal("align_change_drops", data[10], 1, "mismatch flag of channel 1");
    expect_equal("align_change_drops", data[8], 1, "lost flag of channel 1");
    epoch_check[1] = "epoch_sample";
    expect_epoch(4, 4'hF, "align_change_rejoins");
    reg_read(12'h031, data);
    expect_equal("status", data[2], 1, "joined bit of channel 1");
    expect_losses("others_run", earlier, 4'h2);

    // W1C and WC
    reg_write(12'h031, 32'h0000_0F00);
    reg_read(12'h031, data);
    expect_equal("w1c", data[11:8], 0, "sticky flags of channel 1 after W1C");
    expect_equal("w1c", data[1], 1, "running bit of channel 1 after W1C");
    reg_read(12'h051, data);
    expect_equal("counters", data[15:0], loss_events[1], "losses of channel 1 (stop and drop)");
    reg_write(12'h051, 32'h0);
    reg_read(12'h051, data);
    expect_equal("counters", data, 0, "COUNTERS 1 after a write");

    // an offset outside the join window is refused every second
    wait_second(4, 50);
    epoch_check[3] = "offset_change_epoch";
    set_align(3, 40, 1);
    expect_epoch(5, 4'h7, "join_refused");
    epoch_check[3] = "epoch_sample";
    expect_epoch(6, 4'h7, "join_refused");
    expect_epoch(7, 4'h7, "join_refused");
    reg_read(12'h033, data);
    expect_equal("join_refused", data[11], 1, "refused flag of channel 3");
    reg_read(12'h053, data);
    expect_equal("join_refused", data[31:16], 2, "refused joins of channel 3");
    // the lane counts from the refused epoch, so the edge after the write
    // drops it again and the one after that realigns
    set_align(3, 3, 1);
    expect_epoch(8, 4'h7, "join_after_refusals");
    expect_epoch(9, 4'hF, "join_after_refusals");
    expect_losses("others_run", earlier, 4'hA);

    // trim offsets: written while converter 1 is stopped they wait for its
    // capture domain, and a change on a running converter moves its taps from
    // the centre that the eye search found
    stop_converters(4'h2);
    reg_write(12'h00C, 32'h7F);
    reg_read(12'h00C, data);
    expect_equal("trim", data[6:0], 7'h7F, "TRIM 1.4 offset");
    reg_read(12'h072, data);
    begin
      int centre, cycles;
      centre = int'(data[6:0]);
      expect_equal("train", data[16], 1, "eye of converter 2 found");
      reg_write(12'h011, 32'd10);
      cycles = 0;
      do begin
        reg_read(12'h011, data);
        cycles += 4;
      end while ((data[14:8] != 7'(centre + 10) || data[31]) && cycles < 40000);
      $display("trim: offset of 10 taps set after %0d chan cycles", cycles);
      if (cycles > 5 * 10 + 40)
        fail("trim_rate", $sformatf("10 taps took %0d cycles, documented at most 90", cycles));
      else pass("trim_rate");
      reg_write(12'h011, 32'd0);
      repeat (200) @(negedge chan_clk);
      reg_read(12'h011, data);
      expect_equal("trim", data[14:8], centre, "TRIM 2.1 taps back on the centre");
      expect_equal("trim", data[31], 0, "TRIM 2.1 moving after stepping");
    end
  endtask

  // A capture domain, chan and ctrl each reset alone in traffic
  task automatic case_resets();
    logic [31:0] data;
    bit error;
    int earlier [4];
    bring_up();
    for (int k = 0; k < 4; k++) begin
      conv_skew[k] = 800 * k;
      pps_delay[k] = delay_for(k, 2 + (k / 2), 0);
    end
    set_align(1, 2, 0);
    start_converters(4'hF);
    expect_epoch(0, 4'hF, "release_all");

    // capture domain 1
    wait_second(1, 50);
    earlier = loss_events;
    cap_reset_request[1] = 1'b1;
    #300_000;
    reg_read(12'h031, data);
    expect_equal("cap_reset", data[3], 0, "capture up bit of channel 1 in its reset");
    expect_equal("cap_reset", data[1], 0, "running bit of channel 1 in its reset");
    #200_000;
    @(posedge chan_clk);
    #2300;
    cap_reset_request[1] = 1'b0;
    @(negedge chan_clk);
    reg_access(1'b0, 12'h021, 32'h0, data, error);
    expect_equal("cap_reset_first_access", error, 0, "error of ALIGN 1 read after the capture reset");
    expect_equal("cap_reset_first_access", data[8:0], 2, "ALIGN 1 after the capture reset");
    expect_epoch(2, 4'hF, "cap_reset_rejoins");
    expect_losses("others_run", earlier, 4'h2);
    expect_equal("cap_reset", loss_events[1] - earlier[1], 1, "losses of channel 1");
    reg_read(12'h031, data);
    expect_equal("cap_reset", data[3], 1, "capture up bit of channel 1 after its reset");

    // chan
    wait_second(2, 50);
    pulse_chan_reset(20);
    expect_epoch(3, 4'hF, "chan_reset_release");
    reg_read(12'h060, data);
    expect_equal("chan_reset_release", data[1:0], 2'b11, "RELEASE after the chan reset");

    // ctrl
    wait_second(3, 50);
    earlier = loss_events;
    #3100;
    ctrl_rst_n = 1'b0;
    repeat (10) @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    expect_epoch(4, 4'hF, "ctrl_reset");
    expect_epoch(5, 4'hF, "ctrl_reset");
    expect_losses("others_run", earlier, 4'h0);
    reg_read(12'h061, data);
    expect_equal("ctrl_reset", data, SECOND_BASE + 5, "SECOND after the ctrl reset");
  endtask

  // --------------------------------------------------------------------------
  // Release rules at the head register
  // --------------------------------------------------------------------------
  localparam int GROUP_WINDOW  = 4;    // arrival cycles 0 to 3
  localparam int AFTER_LAST    = 4;
  localparam int AFTER_FIRST   = 5;
  localparam int JOIN_LEAD_MIN = 2;
  localparam int JOIN_LEAD_MAX = 10;

  // +spoil=1 moves every expectation of the release cases by one, so each of
  // their checks can be seen to fail
  int spoil = 0;

  function automatic bit spoiled(bit value);
    return value ^ (spoil != 0);
  endfunction

  // One grid for every converter and the 1PPS between instants 2n-1 and 2n,
  // so two samples of offset move an epoch word by one chan cycle
  task automatic same_grid();
    for (int k = 0; k < 4; k++) begin
      conv_skew[k]         = 0;
      conv_target_phase[k] = 2;
      pps_delay[k]         = delay_for(k, 2, 0);
    end
  endtask

  // Group of edge m: arrivals as planned, every member popped at the release
  // and an epoch word after the window popped in its own arrival cycle
  task automatic expect_group(int m, int planned [4], output longint release_cycle);
    longint first, last;
    first = -1;
    last  = -1;
    for (int k = 0; k < 4; k++)
      if (planned[k] >= 0) begin
        if (arrival_at[k][m] < 0) fail("release_arrivals", $sformatf("no epoch word of channel %0d at edge %0d", k, m));
        else if (first < 0 || arrival_at[k][m] < first) first = arrival_at[k][m];
      end
    release_cycle = -1;
    if (first < 0) return;

    for (int k = 0; k < 4; k++)
      if (planned[k] >= 0) begin
        expect_equal("release_arrivals", arrival_at[k][m] - first, planned[k] + spoil,
                     $sformatf("arrival cycle of channel %0d at edge %0d", k, m));
        if (planned[k] < GROUP_WINDOW && arrival_at[k][m] > last) last = arrival_at[k][m];
      end
    release_cycle = (last + AFTER_LAST > first + AFTER_FIRST) ? last + AFTER_LAST : first + AFTER_FIRST;
    $display("edge %0d: group released %0d cycles after its first arrival", m, release_cycle - first);

    for (int k = 0; k < 4; k++)
      if (planned[k] >= 0 && planned[k] < GROUP_WINDOW)
        expect_equal("release_cycle", pop_at[k][m] - first, release_cycle - first + spoil,
                     $sformatf("pop of channel %0d after the first arrival of edge %0d", k, m));
      else if (planned[k] >= GROUP_WINDOW)
        expect_equal("release_discard", pop_at[k][m] - arrival_at[k][m], spoil,
                     $sformatf("cycles channel %0d held its late epoch word of edge %0d", k, m));
  endtask

  // Running channels pop their epoch words on the common count
  task automatic expect_count(int m, bit [3:0] running, longint common_epoch);
    for (int k = 0; k < 4; k++)
      if (running[k])
        expect_equal("release_count", pop_at[k][m], common_epoch + spoil,
                     $sformatf("pop of channel %0d at edge %0d", k, m));
  endtask

  // A join holds its epoch word 2 to 10 cycles and pops at the common epoch
  task automatic expect_join(int m, int k, longint common_epoch, int lead);
    expect_equal("release_join", common_epoch - arrival_at[k][m], lead + spoil,
                 $sformatf("lead of channel %0d on the common epoch of edge %0d", k, m));
    expect_equal("release_join", pop_at[k][m], common_epoch,
                 $sformatf("pop of joining channel %0d at edge %0d", k, m));
  endtask

  // STATUS running and joined, and ARRIVAL when given
  task automatic expect_channel(string check, int k, bit running, bit joined, int arrival = -1);
    logic [31:0] data;
    reg_read(12'h030 + 12'(k), data);
    expect_equal(check, data[1], spoiled(running), $sformatf("running bit of channel %0d", k));
    expect_equal(check, data[2], spoiled(joined), $sformatf("joined bit of channel %0d", k));
    if (arrival >= 0) begin
      reg_read(12'h040 + 12'(k), data);
      expect_equal(check, data[7:0], arrival + spoil, $sformatf("ARRIVAL of channel %0d", k));
    end
  endtask

  task automatic expect_refused(string check, int k, bit flag, int count);
    logic [31:0] data;
    reg_read(12'h030 + 12'(k), data);
    expect_equal(check, data[11], spoiled(flag), $sformatf("refused flag of channel %0d", k));
    reg_read(12'h050 + 12'(k), data);
    expect_equal(check, data[31:16], count + spoil, $sformatf("refused joins of channel %0d", k));
  endtask

  // Converter 0 alone: released 5 cycles after its arrival
  task automatic case_release_lone();
    int     planned [4] = '{0, -1, -1, -1};
    longint release_cycle;
    bring_up();
    same_grid();
    start_converters(4'h1);
    expect_epoch(0, spoiled(1'b0) ? 4'h0 : 4'h1, "release_mask");
    expect_group(0, planned, release_cycle);
    expect_channel("release_status", 0, 1'b1, 1'b0, 0);
    expect_epoch(1, 4'h1, "release_mask");
    expect_count(1, 4'h1, release_cycle + WORDS);
    expect_channel("release_status", 1, 1'b0, 1'b0);
  endtask

  // Arrivals 0 and 3: released 4 cycles after the last
  task automatic case_release_pair();
    int     planned [4] = '{0, 3, -1, -1};
    longint release_cycle;
    bring_up();
    same_grid();
    set_align(1, 6, 0);
    start_converters(4'h3);
    expect_epoch(0, spoiled(1'b0) ? 4'h1 : 4'h3, "release_mask");
    expect_group(0, planned, release_cycle);
    expect_channel("release_status", 0, 1'b1, 1'b0, 0);
    expect_channel("release_status", 1, 1'b1, 1'b0, 3);
    expect_epoch(1, 4'h3, "release_mask");
    expect_count(1, 4'h3, release_cycle + WORDS);
  endtask

  // Arrivals 0, 3 and 4: the epoch word in cycle 4 is discarded, and with the
  // release 7 cycles after the first that channel joins at the next edge with
  // a lead of 3 cycles
  task automatic case_release_late();
    int     planned [4] = '{0, 3, 4, -1};
    longint release_cycle;
    bring_up();
    same_grid();
    set_align(1, 6, 0);
    set_align(2, 8, 0);
    start_converters(4'h7);
    expect_epoch(0, spoiled(1'b0) ? 4'h7 : 4'h3, "release_mask");
    expect_group(0, planned, release_cycle);
    expect_channel("release_status", 2, 1'b0, 1'b0);
    expect_refused("release_refused", 2, 1'b0, 0);
    expect_epoch(1, spoiled(1'b0) ? 4'h3 : 4'h7, "release_mask");
    expect_count(1, 4'h3, release_cycle + WORDS);
    expect_join(1, 2, release_cycle + WORDS, 3);
    expect_channel("release_status", 2, 1'b1, 1'b1, 3);
    expect_refused("release_refused", 2, 1'b0, 0);
    expect_epoch(2, 4'h7, "release_mask");
    expect_count(2, 4'h7, release_cycle + 2 * WORDS);
  endtask

  // Arrivals 0 and 4: the lone release comes 5 cycles after the first, so the
  // late channel leads the common epoch by one cycle at every later edge,
  // outside the join window, and is refused each second
  task automatic case_release_refused();
    int     planned [4] = '{0, 4, -1, -1};
    longint release_cycle;
    bring_up();
    same_grid();
    set_align(1, 8, 0);
    start_converters(4'h3);
    expect_epoch(0, spoiled(1'b0) ? 4'h3 : 4'h1, "release_mask");
    expect_group(0, planned, release_cycle);
    expect_refused("release_refused", 1, 1'b0, 0);
    for (int m = 1; m <= 2; m++) begin
      expect_epoch(m, spoiled(1'b0) ? 4'h3 : 4'h1, "release_mask");
      expect_count(m, 4'h1, release_cycle + m * WORDS);
      expect_equal("release_refused", release_cycle + m * WORDS - arrival_at[1][m], 1 + spoil,
                   $sformatf("lead of channel 1 on the common epoch of edge %0d", m));
      expect_equal("release_refused", pop_at[1][m], arrival_at[1][m] + spoil,
                   $sformatf("pop of the refused epoch word of edge %0d", m));
      expect_refused("release_refused", 1, 1'b1, m);
      expect_channel("release_status", 1, 1'b0, 1'b0);
    end
  endtask

  // Channel 1 joins one or two cycles after channel 0, the last running one,
  // is lost. A join in the cycle after the loss is seen as activity and keeps
  // the count, so the channel runs on the old count with its joined bit set.
  // A join one cycle later meets the stopped count and goes back to waiting,
  // so none of its samples leaves on the old count.
  task automatic case_join_after_loss(int gap, int stop_lead, bit kept);
    int     planned [4] = '{0, -1, -1, -1};
    longint release_cycle, old_epoch;
    logic [31:0] data;
    // Converter 0 stops stop_lead samples before its 1PPS edge. The values
    // were found by logging the loss against the join, and loss_join_setup
    // fails when they no longer give the planned gap.
    void'($value$plusargs("stop_lead=%d", stop_lead));
    bring_up();
    same_grid();
    set_align(0, 6, 0);
    start_converters(4'h1);
    expect_epoch(0, 4'h1, "release_mask");
    expect_group(0, planned, release_cycle);
    wait_second(0, 50);
    start_converters(4'h2);

    wait_until(edge_time(1) + pps_delay[0] - longint'(stop_lead) * SAMPLE_PS);
    stop_converters(4'h1);
    wait_second(1, 40);
    old_epoch = release_cycle + WORDS;
    $display("cycles from the old common epoch: channel 0 lost %0d, epoch word of channel 1 %0d, its pop %0d",
             lost_at[0] - old_epoch, arrival_at[1][1] - old_epoch, pop_at[1][1] - old_epoch);
    expect_equal("loss_join_setup", arrival_at[1][1] - lost_at[0], gap + spoil,
                 "cycles from the loss of channel 0 to the epoch word of channel 1");
    if (old_epoch - arrival_at[1][1] < JOIN_LEAD_MIN || old_epoch - arrival_at[1][1] > JOIN_LEAD_MAX)
      fail("loss_join_setup", $sformatf("channel 1 leads the old epoch by %0d cycles, outside the join window",
           old_epoch - arrival_at[1][1]));
    else pass("loss_join_setup");

    if ((pop_at[1][1] == old_epoch) != spoiled(kept))
      fail("loss_join_old_count", kept ? "channel 1 not popped on the old common epoch"
                                       : "channel 1 popped on the old common epoch");
    else pass("loss_join_old_count");
    if ((start_at[1][1] >= 0 && start_at[1][1] - old_epoch == start_at[0][0] - release_cycle) != spoiled(kept))
      fail("loss_join_old_count", kept ? "channel 1 not valid from the old common epoch"
                                       : "channel 1 valid from the old common epoch");
    else pass("loss_join_old_count");

    expect_epoch(2, spoiled(1'b0) ? 4'h3 : 4'h2, "release_mask");
    wait_second(2, 50);
    expect_channel("loss_join_status", 0, 1'b0, 1'b0);
    expect_channel("loss_join_status", 1, 1'b1, kept);
    reg_read(12'h030, data);
    expect_equal("loss_join_status", data[8], spoiled(1'b1), "lost flag of channel 0");
    reg_read(12'h050, data);
    expect_equal("loss_join_status", data[15:0], 1 + spoil, "losses of channel 0");
    reg_read(12'h031, data);
    expect_equal("loss_join_status", data[8], spoiled(1'b0), "lost flag of channel 1");
  endtask

  // --------------------------------------------------------------------------
  // Run one case and report each check
  // --------------------------------------------------------------------------
  initial begin
    int seed;
    int total;
    if (!$value$plusargs("case=%s", case_name)) case_name = "phases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("spoil=%d", spoil)) spoil = 0;
    $display("case %s seed %0d", case_name, seed);
    case (case_name)
      "phases":          case_phases(16, 200_000);
      "pps_width":       case_phases(8, 11_000);
      "loss":            case_loss();
      "dead":            case_dead();
      "offset":          case_offset();
      "align":           case_align();
      "resets":          case_resets();
      "release_lone":    case_release_lone();
      "release_pair":    case_release_pair();
      "release_late":    case_release_late();
      "release_refused": case_release_refused();
      "join_after_loss": case_join_after_loss(1, -10, 1'b1);
      "join_later":      case_join_after_loss(2, -9, 1'b0);
      default:           fail("case", {"unknown case ", case_name});
    endcase
    repeat (10) @(posedge chan_clk);

    total = 0;
    foreach (passes[check])
      if (!errors.exists(check)) $display("CHECK %-24s PASS %0d", check, passes[check]);
    foreach (errors[check]) begin
      $display("CHECK %-24s FAIL %0d of %0d", check, errors[check],
               errors[check] + (passes.exists(check) ? passes[check] : 0));
      total += errors[check];
    end
    for (int k = 0; k < 4; k++)
      $display("channel %0d: %0d valid cycles, %0d losses", k, valid_cycles[k], loss_events[k]);
    if (total == 0) $display("PASS spec_capture %s", case_name);
    else $display("FAIL spec_capture %s (%0d errors)", case_name, total);
    $finish;
  end

endmodule
