// ============================================================================
// capture_tb.sv : capture unit testbench, alignment, release and loss cases
// ============================================================================
`timescale 1ps/1ps

module capture_tb;

  import olr_pkg::*, capture_pkg::*;

  localparam int  SPS        = 7680;
  localparam int  TRAIN_WORDS = 4;
  localparam real SECOND_PS  = SPS * 5000.0;
  localparam real CHAN_PS    = 10000.0;
  localparam int  CYCLES     = SPS / 2;

  string test_case;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%0t ERROR %s", $time, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic chan_clk = 0, ctrl_clk = 0;
  real  ctrl_half = 10003.0;

  always #5000 chan_clk = ~chan_clk;
  initial forever #(ctrl_half) ctrl_clk = ~ctrl_clk;

  logic chan_reset = 1, ctrl_reset = 1;
  logic chan_rst_n, ctrl_rst_n;

  reset_sync chan_reset_sync (.clk (chan_clk), .async_rst_n (!chan_reset), .rst_n (chan_rst_n));
  reset_sync ctrl_reset_sync (.clk (ctrl_clk), .async_rst_n (!ctrl_reset), .rst_n (ctrl_rst_n));

  // ==========================================================================
  // Converters and 1PPS
  // ==========================================================================
  logic [3:0]  adc_clk, adc_frame, adc_pps = '0;
  logic [15:0] adc_data;
  logic [3:0]  cap_reset_request = 4'hF;

  converter_source #(.INDEX (0)) source0 (.pair_clk (adc_clk[0]), .pair_data (adc_data[3:0]),   .frame (adc_frame[0]));
  converter_source #(.INDEX (1)) source1 (.pair_clk (adc_clk[1]), .pair_data (adc_data[7:4]),   .frame (adc_frame[1]));
  converter_source #(.INDEX (2)) source2 (.pair_clk (adc_clk[2]), .pair_data (adc_data[11:8]),  .frame (adc_frame[2]));
  converter_source #(.INDEX (3)) source3 (.pair_clk (adc_clk[3]), .pair_data (adc_data[15:12]), .frame (adc_frame[3]));

  // 1PPS per ball: second s starts at s x SECOND_PS + pps_phase + pps_offset[k] + jitter
  real pps_phase = 600.0;
  real pps_offset [4] = '{0.0, 0.0, 0.0, 0.0};
  real pps_jitter = 0.0;
  real pps_width = 1000000.0;
  real glitch_width = 0.0;               // glitch 400 ns ahead of each edge
  real edge_at [4];
  int  edge_second [4];
  int  tod_value = 0;

  for (genvar k = 0; k < 4; k++) begin : g_pps
    initial begin
      real t, jitter;
      for (int s = 1; s < 100000; s++) begin
        t = s * SECOND_PS - 2000000.0;
        if (t > $realtime) #(t - $realtime);
        jitter = (pps_jitter > 0.0) ? pps_jitter * (2.0 * ($urandom % 10001) / 10000.0 - 1.0) : 0.0;
        t = s * SECOND_PS + pps_phase + pps_offset[k] + jitter;
        if (glitch_width > 0.0) begin
          if (t - 400000.0 > $realtime) #(t - 400000.0 - $realtime);
          adc_pps[k] = 1'b1;
          #(glitch_width);
          adc_pps[k] = 1'b0;
        end
        if (t > $realtime) #(t - $realtime);
        edge_at[k]     = t;
        edge_second[k] = s;
        record_edge(k, s, t);
        adc_pps[k] = 1'b1;
        #(pps_width);
        adc_pps[k] = 1'b0;
      end
    end
  end

  // time of day, a little after its own 1PPS edge
  logic [31:0] tod_second = '0;
  logic        tod_known = 1'b1;

  initial begin
    real t;
    for (int s = 1; s < 100000; s++) begin
      t = s * SECOND_PS + pps_phase + 300000.0;
      if (t > $realtime) #(t - $realtime);
      @(posedge ctrl_clk);
      tod_second <= 32'(s);
    end
  end

  // ==========================================================================
  // Unit
  // ==========================================================================
  reg_req_t    reg_req = '0;
  reg_rsp_t    reg_rsp;
  chan_in_t [3:0] chan_in;
  logic [31:0] chan_second;
  logic [3:0]  channel_lost, cap_clk, cap_locked;

  capture_unit #(.SAMPLES_PER_SECOND (SPS), .TRAIN_WINDOW (TRAIN_WORDS)) dut (
    .adc_clk, .adc_data, .adc_frame, .adc_pps,
    .cap_reset_request, .cap_clk, .cap_locked,
    .chan_clk, .chan_rst_n, .chan_in, .chan_second, .channel_lost,
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known,
    .reg_req, .reg_rsp
  );

  // ==========================================================================
  // Expected epochs
  // ==========================================================================
  // The first sampling instant after the 1PPS edge, counted in bits of the
  // converter's grid, gives the epoch sample through the decision boundary
  // and the sample offset. pps_trim counts taps beyond TRIM_START.
  int     boundary [4] = '{0, 0, 0, 0};
  int     offset [4]   = '{0, 0, 0, 0};
  longint expected_epoch [4];
  int     expected_second [4];
  int     pps_trim [4] = '{0, 0, 0, 0};

  function automatic real grid(input int k);
    case (k)
      0: return source0.phase_ps + source0.slip_ps;
      1: return source1.phase_ps + source1.slip_ps;
      2: return source2.phase_ps + source2.slip_ps;
      default: return source3.phase_ps + source3.slip_ps;
    endcase
  endfunction

  // +bad_expectation shifts the expected epoch by one sample, so the checks
  // can be seen to fail
  bit bad_expectation = 0;

  function automatic longint epoch_for(input int k, input real edge_time);
    longint p;
    real    late;
    late = edge_time + 25.0 * pps_trim[k];
    p = longint'($ceil((late - grid(k) - 1250.0) / 2500.0));
    return (p + 2 - boundary[k]) / 2 + offset[k] + longint'(bad_expectation);
  endfunction

  task automatic record_edge(input int k, input int s, input real t);
    expected_epoch[k]  = epoch_for(k, t);
    expected_second[k] = s;
  endtask

  // ==========================================================================
  // Stream checker
  // ==========================================================================
  logic [3:0] was_valid = '0;
  longint     index [4];
  int         valid_cycles [4] = '{0, 0, 0, 0};
  int         realignments [4] = '{0, 0, 0, 0};
  int         frame_gap = 0;
  longint     epoch_cycle [4];
  longint     cycle = 0;
  bit         allow_marginal = 0;
  int         level_min [4] = '{99, 99, 99, 99};
  int         level_max [4] = '{0, 0, 0, 0};
  bit         track_levels = 0;
  bit         trace = 0;
  int         log_file = 0;

  always @(posedge chan_clk)
    if (trace)
      for (int k = 0; k < 4; k++) begin
        if (dut.core.lost_event[k]) $display("%0t channel %0d lost: avail %b valid %b epoch %b level %0d ref %0d up %b",
                                        $time, k, dut.core.avail[k], dut.core.head[k].data.valid, dut.core.head[k].data.epoch,
                                        dut.core.level[k], dut.core.level_reference[k], dut.core.cap_up[k]);
        if (dut.core.refused_event[k]) $display("%0t channel %0d join refused, %0d cycles ahead", $time, k,
                                           dut.core.release_logic.remaining);
        if (dut.core.avail[k] && dut.core.read_en[k] && dut.core.head[k].pps)
          $display("%0t channel %0d 1PPS phase %0d check %0d", $time, k, dut.core.head[k].pps_phase, dut.core.head[k].pps_check);
      end

  function automatic logic [7:0] value(input int k, input longint n);
    return source0.value(k, n);
  endfunction

  always @(posedge chan_clk) begin
    cycle++;
    if (chan_rst_n) begin
      frame_gap = chan_in[0].frame_start ? 0 : frame_gap + 1;
      if (frame_gap >= 64) fail("frame_start missing");
    end
    for (int k = 0; k < 4; k++) begin
      if (chan_in[k].epoch && !chan_in[k].frame_start) fail($sformatf("channel %0d epoch without frame_start", k));
      if (chan_in[k].valid) begin
        valid_cycles[k]++;
        if (!was_valid[k]) begin
          if (!chan_in[k].epoch) fail($sformatf("channel %0d valid starts off the epoch", k));
          index[k] = expected_epoch[k];
          realignments[k]++;
          if (log_file != 0)
            $fdisplay(log_file, "align %0d %0d %0d %0.1f %0.1f %0d %0d %0d", k, expected_second[k],
                      index[k], edge_at[k], grid(k), pps_trim[k], boundary[k], offset[k]);
          if (trace) $display("%0t channel %0d aligned at sample %0d second %0d joined %b arrival %0d",
                              $time, k, index[k], chan_second, dut.core.release_logic.joined[k], dut.core.arrival[k]);
          epoch_cycle[k] = cycle;
        end else begin
          index[k] += 2;
          if (chan_in[k].epoch) begin
            epoch_cycle[k] = cycle;
            if (index[k] != expected_epoch[k] &&
                !(allow_marginal && (index[k] - expected_epoch[k] == 1 || expected_epoch[k] - index[k] == 1)))
              fail($sformatf("channel %0d counted epoch %0d, 1PPS gives %0d", k, index[k], expected_epoch[k]));
          end
        end
        if (chan_in[k].epoch && chan_second != 32'(expected_second[k]))
          fail($sformatf("channel %0d epoch second %0d, expected %0d", k, chan_second, expected_second[k]));
        if (chan_in[k].sample0 !== value(k, index[k]) || chan_in[k].sample1 !== value(k, index[k] + 1))
          fail($sformatf("channel %0d sample %0d: %h %h, expected %h %h", k, index[k],
                         chan_in[k].sample0, chan_in[k].sample1, value(k, index[k]), value(k, index[k] + 1)));
      end else if (chan_in[k].sample0 !== 8'd0 || chan_in[k].sample1 !== 8'd0) begin
        fail($sformatf("channel %0d invalid word not zero", k));
      end
      was_valid[k] = chan_in[k].valid;
    end

    // all channels valid in a cycle share the epoch cycle
    for (int k = 1; k < 4; k++)
      if (chan_in[k].valid && chan_in[0].valid && epoch_cycle[k] != epoch_cycle[0] &&
          (chan_in[k].epoch || chan_in[0].epoch))
        fail("channels released on different cycles");

    if (track_levels)
      for (int k = 0; k < 4; k++)
        if (dut.core.release_logic.running[k]) begin
          if (int'(dut.core.level[k]) < level_min[k]) level_min[k] = int'(dut.core.level[k]);
          if (int'(dut.core.level[k]) > level_max[k]) level_max[k] = int'(dut.core.level[k]);
        end
  end

  // capk edge distance from the nearest chan rising edge
  real chan_rise_time = 0.0;
  real edge_distance_min [4] = '{1.0e9, 1.0e9, 1.0e9, 1.0e9};
  real edge_distance_max [4] = '{-1.0e9, -1.0e9, -1.0e9, -1.0e9};

  always @(posedge chan_clk) chan_rise_time = $realtime;

  for (genvar k = 0; k < 4; k++) begin : g_edge_probe
    always @(posedge cap_clk[k]) begin
      real d;
      d = $realtime - chan_rise_time;
      if (d > 5000.0) d = d - 10000.0;
      if (track_levels) begin
        if (d < edge_distance_min[k]) edge_distance_min[k] = d;
        if (d > edge_distance_max[k]) edge_distance_max[k] = d;
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  // MOVE rises after a chan reset, counted in chan cycles from the release
  real    release_at = 0.0;
  int     restore_rises = 0, restore_last = 0;
  logic [23:0] move_last = '0;

  always @(posedge chan_rst_n) begin
    release_at    = $realtime;
    restore_rises = 0;
    restore_last  = 0;
  end

  always @(dut.trim_move) begin
    for (int i = 0; i < 24; i++)
      if (dut.trim_move[i / 6][i % 6] && !move_last[i]) begin
        restore_rises++;
        restore_last = int'(($realtime - release_at) / CHAN_PS);
      end
    move_last = dut.trim_move;
  end

  // every eye search and tap step of the given converters over, as chan sees it
  task automatic wait_trains_idle(input logic [3:0] converters);
    int waited = 0;
    while ((dut.core.train_busy & converters) != '0 && waited < 100000) begin
      @(posedge chan_clk);
      waited++;
    end
    if ((dut.core.train_busy & converters) != '0) fail("eye search or tap steps never ended");
  endtask

  // centres the eye search reported, read through the TRAIN registers
  int trained_centre [4] = '{0, 0, 0, 0};

  task automatic read_centres();
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      reg_read(12'h070 + 12'(k), data);
      trained_centre[k] = int'(data[6:0]);
    end
  endtask

  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int waited;
    @(posedge chan_clk);
    reg_req <= '{stb: 1'b1, write: write, address: {BLOCK_CAPTURE, address}, data: data};
    @(posedge chan_clk);
    reg_req <= '0;
    waited = 0;
    while (!reg_rsp.ack && waited < REG_ACK_CYCLES) begin
      @(posedge chan_clk);
      waited++;
    end
    if (!reg_rsp.ack) fail($sformatf("no acknowledge at %h", address));
    read_data = reg_rsp.data;
    error     = reg_rsp.error;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    reg_access(1'b1, address, data, unused, error);
    if (error) fail($sformatf("write error at %h", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    reg_access(1'b0, address, '0, data, error);
    if (error) fail($sformatf("read error at %h", address));
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================
  task automatic start_converter(input int k, input bit parity);
    case (k)
      0: source0.start(parity);
      1: source1.start(parity);
      2: source2.start(parity);
      default: source3.start(parity);
    endcase
    fork
      #2us cap_reset_request[k] = 1'b0;
    join_none
  endtask

  task automatic stop_converter(input int k);
    case (k)
      0: source0.stop();
      1: source1.stop();
      2: source2.stop();
      default: source3.stop();
    endcase
    #1us cap_reset_request[k] = 1'b1;
  endtask

  task automatic set_phase(input int k, input real phase);
    case (k)
      0: source0.phase_ps = phase;
      1: source1.phase_ps = phase;
      2: source2.phase_ps = phase;
      default: source3.phase_ps = phase;
    endcase
  endtask

  task automatic wait_seconds(input real seconds);
    #(seconds * SECOND_PS);
  endtask

  function automatic int losses(input int k);
    return int'(dut.core.loss_count[k]);
  endfunction

  task automatic expect_running(input logic [3:0] mask, input string where);
    if (dut.core.release_logic.running !== mask)
      fail($sformatf("%s: running %b, expected %b", where, dut.core.release_logic.running, mask));
  endtask

  task automatic set_alignment(input int k, input int samples, input int decision);
    offset[k]   = samples;
    boundary[k] = decision;
    reg_write(12'h020 + 12'(k), {23'd0, 1'(decision), 8'(samples)});
  endtask

  task automatic begin_run();
    #200ns chan_reset = 0;
    ctrl_reset = 0;
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  task automatic case_basic();
    set_phase(0, 0.0); set_phase(1, 700.0); set_phase(2, 1900.0); set_phase(3, 3000.0);
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    wait_seconds(4.5);
    expect_running(4'hF, "basic");
    for (int k = 0; k < 4; k++) begin
      if (realignments[k] != 1) fail($sformatf("channel %0d aligned %0d times", k, realignments[k]));
      if (losses(k) != 0) fail($sformatf("channel %0d lost %0d times", k, losses(k)));
      if (valid_cycles[k] < 3 * CYCLES) fail($sformatf("channel %0d valid for %0d cycles", k, valid_cycles[k]));
    end
  endtask

  // 1PPS at every 1.25 ns of a word, each converter restarted with a random
  // frame parity, pair clocks 0 to 3 ns apart
  task automatic case_dr1_phases();
    set_phase(0, 0.0); set_phase(1, 1000.0); set_phase(2, 2000.0); set_phase(3, 3000.0);
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    wait_seconds(1.5);
    for (int step = 0; step < 8; step++) begin
      pps_phase = 600.0 + 1250.0 * step + 0.37 * step;
      for (int k = 0; k < 4; k++) stop_converter(k);
      #3us;
      for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
      wait_seconds(2.0);
      expect_running(4'hF, $sformatf("1PPS phase %0d", step));
      for (int k = 0; k < 4; k++)
        if (realignments[k] != step + 2)
          fail($sformatf("phase %0d: channel %0d aligned %0d times", step, k, realignments[k]));
    end
  endtask

  // converter 0 dropped and restored with each frame parity while the others run
  task automatic case_dr1_parity();
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'b0);
    wait_seconds(2.5);
    for (int round = 0; round < 4; round++) begin
      stop_converter(0);
      #5us;
      start_converter(0, 1'(round));
      wait_seconds(2.0);
      expect_running(4'hF, $sformatf("parity %0d", round % 2));
      for (int k = 1; k < 4; k++)
        if (losses(k) != 0) fail($sformatf("channel %0d lost while converter 0 restarted", k));
    end
    if (realignments[0] != 5) fail($sformatf("converter 0 aligned %0d times", realignments[0]));
  endtask

  // capture clocks within 100 ps of a chan edge, with wander across it
  task automatic case_dr2_edges(input int seconds);
    real delta [4] = '{-60.0, -20.0, 25.0, 60.0};
    for (int k = 0; k < 4; k++) set_phase(k, delta[k] + 5000.0);
    source0.wander_ps = 40.0; source1.wander_ps = 40.0; source2.wander_ps = 40.0; source3.wander_ps = 40.0;
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    #2us;

    // the divider may start on either pair clock edge, so move a lane that
    // came up half a word away onto the chan edge
    track_levels = 1;
    #1us;
    track_levels = 0;
    // a 5 ns jump of the running clock keeps the divider's phase and moves its edges
    for (int k = 0; k < 4; k++)
      if (edge_distance_max[k] > 2500.0 || edge_distance_min[k] < -2500.0)
        set_phase(k, delta[k] + 10000.0);
    for (int k = 0; k < 4; k++) begin
      edge_distance_min[k] = 1.0e9;
      edge_distance_max[k] = -1.0e9;
    end
    wait_seconds(2.5);
    for (int k = 0; k < 4; k++) begin
      level_min[k] = 99;
      level_max[k] = 0;
    end
    track_levels = 1;
    wait_seconds(seconds);
    track_levels = 0;
    expect_running(4'hF, "edges");
    for (int k = 0; k < 4; k++) begin
      $display("channel %0d: capk edge %0.0f to %0.0f ps from chan, level %0d to %0d, reference %0d, losses %0d",
               k, edge_distance_min[k], edge_distance_max[k], level_min[k], level_max[k],
               dut.core.level_reference[k], losses(k));
      if (losses(k) != 0) fail($sformatf("channel %0d lost near a chan edge", k));
      if (edge_distance_min[k] < -101.0 || edge_distance_max[k] > 101.0)
        fail($sformatf("channel %0d capk edge not near the chan edge", k));
    end
    $display("%0d chan cycles with levels tracked", seconds * CYCLES);
  endtask

  // a true frequency offset on converter 2, reported and recovered
  task automatic case_dr2_offset();
    logic [31:0] status;
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    wait_seconds(2.2);
    source2.ppm = 3000.0;
    wait_seconds(0.5);
    source2.ppm = 0.0;
    reg_read(12'h032, status);
    if (!status[8]) fail("frequency offset: loss not reported in status");
    if (losses(2) == 0) fail("frequency offset: no loss counted");
    wait_seconds(1.0);
    expect_running(4'hF, "after the next 1PPS");
    for (int k = 0; k < 4; k++)
      if (k != 2 && losses(k) != 0) fail($sformatf("channel %0d lost during the offset", k));
    if (realignments[2] < 2) fail("frequency offset: channel 2 did not realign");
  endtask

  // one dead converter never stops the others, and joins later
  task automatic case_dead();
    begin_run();
    for (int k = 0; k < 3; k++) start_converter(k, 1'($urandom));
    wait_seconds(2.5);
    expect_running(4'h7, "converter 3 dead");
    chan_reset = 1;
    #1us chan_reset = 0;
    wait_seconds(1.5);
    expect_running(4'h7, "after a chan reset");
    start_converter(3, 1'($urandom));
    wait_seconds(2.0);
    expect_running(4'hF, "converter 3 joined");
    if (dut.core.release_logic.joined[3] !== 1'b1) fail("converter 3 did not join the running group");
  endtask

  // 1PPS jitter differing between channels, decision boundary from a trim sweep
  task automatic case_jitter();
    int   phase_count [4];
    int   first_phase, shift_tap, decision;
    logic [31:0] status;
    for (int k = 0; k < 4; k++) set_phase(k, 0.0);
    pps_phase = 10000.0 + 3750.0 - 300.0;       // 0.3 ns before an odd sampling instant
    pps_jitter = 400.0;
    allow_marginal = 1;
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    wait_seconds(6.5);
    reg_read(12'h030, status);
    begin
      int marginal = 0;
      for (int k = 0; k < 4; k++) begin
        reg_read(12'h030 + 12'(k), status);
        marginal += status[9];
      end
      $display("boundary at the edge: %0d of 4 channels marginal", marginal);
      if (marginal == 0) fail("jitter at the decision boundary raised no marginal flag");
    end

    // sweep the 1PPS trim of channel 0 in 100 ps steps until the phase moves
    reg_read(12'h030, status);
    first_phase = int'(status[5:4]);
    shift_tap = -1;
    for (int tap = 4; tap <= 100 && shift_tap < 0; tap += 4) begin
      int moved = 0;
      reg_write(12'h005, tap);
      pps_trim[0] = tap;
      for (int s = 0; s < 3; s++) begin
        wait_seconds(1.0);
        reg_read(12'h030, status);
        if (int'(status[5:4]) != first_phase) moved++;
      end
      if (moved == 3) shift_tap = tap;
    end
    reg_write(12'h005, 0);
    pps_trim[0] = 0;
    decision = (shift_tap * 25 < 1250) ? first_phase % 2 : (first_phase + 1) % 2;
    $display("sweep: phase %0d moves at tap %0d, decision boundary %0d", first_phase, shift_tap, decision);
    if (shift_tap < 0) fail("sweep found no phase change");

    for (int k = 0; k < 4; k++) set_alignment(k, 0, decision);
    for (int k = 0; k < 4; k++) reg_write(12'h030 + 12'(k), 32'hF00);
    allow_marginal = 0;
    for (int k = 0; k < 4; k++) stop_converter(k);
    #3us;
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    wait_seconds(5.0);
    expect_running(4'hF, "jitter with the boundary set");
    for (int k = 0; k < 4; k++) begin
      reg_read(12'h030 + 12'(k), status);
      if (status[9]) fail($sformatf("channel %0d marginal with the boundary set", k));
      if (expected_epoch[k] != expected_epoch[0]) fail($sformatf("channel %0d epoch one sample off", k));
    end
  endtask

  // Offsets and boundaries written while running: an edge whose epoch moves,
  // also by one sample, drops the channel before the old epoch is delivered,
  // and the edge after it realigns the channel on the new epoch
  task automatic case_align_change();
    logic [31:0] status;
    int   before_losses [4], before_alignments [4];
    bit   moves [4];
    real  next_edge;
    set_phase(0, 0.0); set_phase(1, 700.0); set_phase(2, 0.0); set_phase(3, 2500.0);
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    wait_seconds(2.5);
    expect_running(4'hF, "before the change");
    next_edge = 3.0 * SECOND_PS + pps_phase;
    for (int k = 0; k < 4; k++) begin
      before_losses[k]     = losses(k);
      before_alignments[k] = realignments[k];
      moves[k]             = 1'b0;
    end

    // raised by four samples, raised by one, and both boundaries
    begin
      longint old_epoch [4];
      for (int k = 0; k < 4; k++) old_epoch[k] = epoch_for(k, next_edge);
      set_alignment(0, 4, 0);
      set_alignment(1, 1, 0);
      set_alignment(2, 0, 1);
      set_alignment(3, 0, 1);
      for (int k = 0; k < 4; k++) moves[k] = epoch_for(k, next_edge) != old_epoch[k];
    end
    $display("epoch moved by the change: %b %b %b %b", moves[3], moves[2], moves[1], moves[0]);
    if (!(moves[2] ^ moves[3])) fail("boundary change should move exactly one of channels 2 and 3");

    wait_seconds(1.0);
    for (int k = 0; k < 4; k++) begin
      reg_read(12'h030 + 12'(k), status);
      if (moves[k]) begin
        if (dut.core.release_logic.running[k]) fail($sformatf("channel %0d kept running after its epoch moved", k));
        if (status[7:6] != 2'd3 || !status[10]) fail($sformatf("channel %0d: moved epoch not reported as mismatch", k));
        if (losses(k) != before_losses[k] + 1) fail($sformatf("channel %0d lost %0d times", k, losses(k) - before_losses[k]));
      end else begin
        if (!dut.core.release_logic.running[k]) fail($sformatf("channel %0d dropped by a change that keeps its epoch", k));
        if (status[9] || status[10]) fail($sformatf("channel %0d flagged by a change that keeps its epoch", k));
        if (losses(k) != before_losses[k]) fail($sformatf("channel %0d lost", k));
      end
    end

    wait_seconds(1.0);
    expect_running(4'hF, "edge after the change");
    for (int k = 0; k < 4; k++)
      if (realignments[k] != before_alignments[k] + int'(moves[k]))
        fail($sformatf("channel %0d aligned %0d times after the change", k, realignments[k] - before_alignments[k]));
  endtask

  // sample offsets and the register map
  task automatic case_registers();
    logic [31:0] data;
    bit error;
    begin_run();
    // access in the first cycle after the chan reset ends
    @(posedge chan_rst_n);
    reg_access(1'b0, 12'h030, '0, data, error);
    if (error) fail("read in the first cycle after reset refused");
    reg_access(1'b0, 12'h7FF, '0, data, error);
    if (!error) fail("unknown address accepted");
    reg_access(1'b1, 12'h040, 32'h1, data, error);
    if (!error) fail("write to a read-only register accepted");
    reg_access(1'b1, 12'h006, 32'h1, data, error);
    if (!error) fail("trim of a missing input accepted");
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    set_alignment(1, 3, 0);
    set_alignment(2, 2, 1);
    set_alignment(3, 12, 0);
    // a trim offset moves one input from the centre the eye search found,
    // one tap every five capture cycles once the configuration word arrives
    wait_trains_idle(4'hF);
    begin
      real written_at;
      int  cycles, goal;
      read_centres();
      goal = trained_centre[1] - 33;
      reg_write(12'h00A, 32'h5F);
      written_at = $realtime;
      while (dut.g_io[1].io.g_input[2].trim.taps != goal && $realtime - written_at < 20.0e6)
        @(dut.g_io[1].io.g_input[2].trim.taps or posedge chan_clk);
      cycles = int'(($realtime - written_at) / CHAN_PS);
      $display("trim: offset -33, taps %0d, last step %0d chan cycles after the acknowledge",
               dut.g_io[1].io.g_input[2].trim.taps, cycles);
      if (cycles > 5 * 33 + 20) fail($sformatf("33 taps took %0d chan cycles, at most %0d", cycles, 5 * 33 + 20));
      wait_seconds(3.5);
      reg_read(12'h00A, data);
      if (data[6:0] != 7'h5F || data[14:8] != 7'(goal) || data[31]) fail($sformatf("trim readback %h", data));
      if (dut.g_io[1].io.g_input[2].trim.taps != goal)
        fail($sformatf("DELAYF of channel 1 pair 2 at %0d taps, expected %0d", dut.g_io[1].io.g_input[2].trim.taps, goal));
    end

    // an offset beyond the release window is refused every second
    expect_running(4'b0111, "offset outside the window");
    reg_read(12'h053, data);
    if (data[31:16] < 16'd2) fail($sformatf("refused joins of channel 3: %0d", data[31:16]));
    reg_read(12'h033, data);
    if (!data[11]) fail("refused join not flagged");
    set_alignment(3, 1, 0);
    wait_seconds(2.0);
    expect_running(4'hF, "offsets within the window");
    reg_read(12'h041, data);
    $display("channel 1 arrival %0d, level %0d, reference %0d", data[7:0], data[20:16], data[28:24]);
  endtask

  // each capture domain reset alone, chan reset alone and ctrl reset alone
  task automatic case_resets();
    logic [31:0] data;
    bit error;
    begin_run();
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    wait_seconds(2.3);
    cap_reset_request[1] = 1'b1;
    #200ns cap_reset_request[1] = 1'b0;
    wait_seconds(0.2);
    expect_running(4'b1101, "capture reset of channel 1");
    wait_seconds(1.5);
    expect_running(4'hF, "channel 1 rejoined");

    ctrl_reset = 1;
    #500ns ctrl_reset = 0;
    wait_seconds(1.5);
    expect_running(4'hF, "ctrl reset");
    for (int k = 0; k < 4; k++)
      if (k != 1 && losses(k) != 0) fail($sformatf("channel %0d lost in a reset of another domain", k));

    chan_reset = 1;
    #300ns chan_reset = 0;
    @(posedge chan_rst_n);
    reg_access(1'b0, 12'h061, '0, data, error);
    if (error) fail("read in the first cycle after the chan reset refused");
    wait_seconds(1.5);
    expect_running(4'hF, "chan reset");
  endtask

  // Host settings through a chan reset and a capture domain reset, each alone
  // in traffic: every register reads back in the first cycle after the reset,
  // a chan reset leaves the taps alone, a capture reset searches the eye again
  // and restores the offsets, and the channels release on the samples that
  // the kept offsets, boundaries and 1PPS trims give
  typedef struct {
    int converter;
    int pin;
    int taps;      // offset from the centre, or from the start value for the 1PPS
  } trim_setting_t;

  trim_setting_t trims [4] = '{'{0, 5, 30}, '{2, 1, 12}, '{1, 4, -10}, '{3, 5, -12}};

  function automatic int expected_taps(input int t);
    return trims[t].taps + ((trims[t].pin == 5) ? TRIM_START : trained_centre[trims[t].converter]);
  endfunction

  // The strobe is raised now and taken at the next chan edge. It is dropped
  // half a cycle after that edge, and the answer is read half a cycle after
  // the edge that ends the fourth cycle, so nothing changes at an edge.
  task automatic first_cycle_read(input logic [11:0] address, output logic [31:0] data);
    reg_req <= '{stb: 1'b1, write: 1'b0, address: {BLOCK_CAPTURE, address}, data: '0};
    @(posedge chan_clk);
    @(negedge chan_clk);
    reg_req <= '0;
    repeat (3) @(negedge chan_clk);
    if (!reg_rsp.ack) fail($sformatf("read of %h in the first cycle after the reset not acknowledged", address));
    if (reg_rsp.error) fail($sformatf("read of %h in the first cycle after the reset refused", address));
    data = reg_rsp.data;
  endtask

  task automatic check_settings(input string where, input bit taps_settled);
    logic [31:0] data;
    for (int k = 0; k < 4; k++) begin
      reg_read(12'h020 + 12'(k), data);
      if (data[8:0] != {1'(boundary[k]), 8'(offset[k])})
        fail($sformatf("%s: ALIGN %0d reads %h", where, k, data[8:0]));
    end
    foreach (trims[t]) begin
      reg_read(12'(8 * trims[t].converter + trims[t].pin), data);
      if (data[6:0] != 7'(trims[t].taps))
        fail($sformatf("%s: TRIM %0d.%0d offset %0d", where, trims[t].converter, trims[t].pin, data[6:0]));
      if (taps_settled && (data[14:8] != 7'(expected_taps(t)) || data[31]))
        fail($sformatf("%s: TRIM %0d.%0d taps %0d, moving %b", where, trims[t].converter, trims[t].pin,
                       data[14:8], data[31]));
    end
  endtask

  function automatic int delay_taps(input int k, input int pin);
    case (k)
      0: case (pin) 1: return dut.g_io[0].io.g_input[1].trim.taps; 4: return dut.g_io[0].io.g_input[4].trim.taps;
                    default: return dut.g_io[0].io.g_input[5].trim.taps; endcase
      1: case (pin) 1: return dut.g_io[1].io.g_input[1].trim.taps; 4: return dut.g_io[1].io.g_input[4].trim.taps;
                    default: return dut.g_io[1].io.g_input[5].trim.taps; endcase
      2: case (pin) 1: return dut.g_io[2].io.g_input[1].trim.taps; 4: return dut.g_io[2].io.g_input[4].trim.taps;
                    default: return dut.g_io[2].io.g_input[5].trim.taps; endcase
      default: case (pin) 1: return dut.g_io[3].io.g_input[1].trim.taps; 4: return dut.g_io[3].io.g_input[4].trim.taps;
                    default: return dut.g_io[3].io.g_input[5].trim.taps; endcase
    endcase
  endfunction

  task automatic check_taps(input string where);
    foreach (trims[t])
      if (delay_taps(trims[t].converter, trims[t].pin) != expected_taps(t))
        fail($sformatf("%s: DELAYF %0d.%0d at %0d taps, target %0d", where, trims[t].converter, trims[t].pin,
                       delay_taps(trims[t].converter, trims[t].pin), expected_taps(t)));
  endtask

  task automatic case_config_resets();
    logic [31:0] data;
    int          alignments [4], before_losses [4];
    set_phase(0, 0.0); set_phase(1, 700.0); set_phase(2, 1900.0); set_phase(3, 3000.0);
    begin_run();
    @(posedge chan_rst_n);

    // settings away from the defaults, sent to each capture domain when it starts
    set_alignment(0, 3, 1);
    set_alignment(1, 2, 0);
    set_alignment(2, 1, 1);
    set_alignment(3, 0, 0);
    foreach (trims[t]) begin
      reg_write(12'(8 * trims[t].converter + trims[t].pin), 32'(7'(trims[t].taps)));
      if (trims[t].pin == 5) pps_trim[trims[t].converter] = trims[t].taps;
    end
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    #3us;
    wait_trains_idle(4'hF);
    read_centres();
    check_taps("trained");
    wait_seconds(2.5);
    expect_running(4'hF, "before the resets");
    for (int k = 0; k < 4; k++) alignments[k] = realignments[k];

    // chan reset alone, half a second after an edge
    chan_reset = 1;
    #300ns chan_reset = 0;
    @(posedge chan_rst_n);
    first_cycle_read(12'h020, data);
    if (data[8:0] != 9'h103) fail($sformatf("ALIGN 0 reads %h in the first cycle after the chan reset", data[8:0]));
    check_settings("after the chan reset", 1'b0);
    wait_trains_idle(4'hF);
    $display("chan reset: %0d MOVE rises after the release", restore_rises);
    if (restore_rises != 0) fail($sformatf("%0d MOVE rises after a chan reset", restore_rises));
    check_taps("after the chan reset");
    check_settings("after the chan reset", 1'b1);
    wait_seconds(1.0);
    expect_running(4'hF, "after the chan reset");
    for (int k = 0; k < 4; k++) begin
      if (realignments[k] != alignments[k] + 1)
        fail($sformatf("channel %0d aligned %0d times after the chan reset", k, realignments[k] - alignments[k]));
      alignments[k]    = realignments[k];
      before_losses[k] = losses(k);
    end

    // capture domain reset of converter 0 alone, with its 1PPS trim and offset
    wait_seconds(0.4);
    cap_reset_request[0] = 1'b1;
    #200ns cap_reset_request[0] = 1'b0;
    @(posedge dut.core.g_lane[0].cap_rst_n);
    first_cycle_read(12'h020, data);
    if (data[8:0] != 9'h103) fail($sformatf("ALIGN 0 reads %h in the first cycle after the capture reset", data[8:0]));
    if (dut.core.g_lane[0].lane.sample_offset != 8'd3 || dut.core.g_lane[0].lane.boundary != 1'b1)
      fail("lane 0 lost its offset or boundary in the capture reset");
    wait_trains_idle(4'h1);
    read_centres();
    check_settings("after the capture reset", 1'b1);
    check_taps("after the capture reset");
    wait_seconds(1.2);
    expect_running(4'hF, "after the capture reset");
    if (realignments[0] != alignments[0] + 1)
      fail($sformatf("channel 0 aligned %0d times after its capture reset", realignments[0] - alignments[0]));
    for (int k = 1; k < 4; k++)
      if (realignments[k] != alignments[k] || losses(k) != before_losses[k])
        fail($sformatf("channel %0d disturbed by the capture reset of channel 0", k));
  endtask

  // ==========================================================================
  // Eye search
  // ==========================================================================
  // Converters 0 to 2 have data eyes 0.6 ns narrower than the bit and three
  // board skews, converter 3 ideal edges. Every search is logged for the
  // model, which derives the centre from the skew alone.
  task automatic set_eye(input int k, input real skew, input real closed);
    case (k)
      0: begin source0.skew_ps = skew; source0.closed_ps = closed; end
      1: begin source1.skew_ps = skew; source1.closed_ps = closed; end
      2: begin source2.skew_ps = skew; source2.closed_ps = closed; end
      default: begin source3.skew_ps = skew; source3.closed_ps = closed; end
    endcase
  endtask

  function automatic real eye_skew(input int k);
    case (k)
      0: return source0.skew_ps;
      1: return source1.skew_ps;
      2: return source2.skew_ps;
      default: return source3.skew_ps;
    endcase
  endfunction

  function automatic real eye_closed(input int k);
    case (k)
      0: return source0.closed_ps;
      1: return source1.closed_ps;
      2: return source2.closed_ps;
      default: return source3.closed_ps;
    endcase
  endfunction

  task automatic check_search(input int k, input string where);
    logic [31:0] data;
    int centre;
    reg_read(12'h070 + 12'(k), data);
    centre = int'(data[6:0]);
    $display("%s: converter %0d skew %0.0f ps closed %0.0f ps, centre %0d width %0d found %b both %b",
             where, k, eye_skew(k), eye_closed(k), centre, data[14:8], data[16], data[17]);
    if (log_file != 0)
      $fdisplay(log_file, "train %0d %0.1f %0.1f %0d %0d %0d %0d", k, eye_skew(k), eye_closed(k),
                centre, data[14:8], data[16], data[17]);
    if (!data[16]) fail($sformatf("%s: converter %0d found no eye", where, k));
    if (data[18]) fail($sformatf("%s: converter %0d still busy", where, k));
    for (int pin = 0; pin < 5; pin++) begin
      reg_read(12'(8 * k + pin), data);
      if (int'(data[14:8]) != centre + int'(signed'(data[6:0])))
        fail($sformatf("%s: TRIM %0d.%0d taps %0d, centre %0d offset %0d", where, k, pin, data[14:8],
                       centre, signed'(data[6:0])));
    end
  endtask

  task automatic case_training();
    logic [31:0] data;
    int alignments;
    set_phase(0, 0.0); set_phase(1, 1100.0); set_phase(2, 2300.0); set_phase(3, 3400.0);
    set_eye(0, 300.0, 600.0);
    set_eye(1, 700.0, 600.0);
    set_eye(2, 1100.0, 600.0);
    begin_run();
    @(posedge chan_rst_n);
    reg_write(12'h008 + 12'h001, 32'h03);          // converter 1, pair 1: +3
    reg_write(12'h008 + 12'h003, 32'h7E);          // converter 1, pair 3: -2
    for (int k = 0; k < 4; k++) start_converter(k, 1'($urandom));
    begin
      real released;
      @(posedge dut.core.g_lane[0].cap_rst_n);
      released = $realtime;
      @(negedge dut.core.g_lane[0].train.busy);
      $display("search of converter 0: %0.0f capture cycles from the reset to the last step",
               ($realtime - released) / CHAN_PS);
    end
    wait_trains_idle(4'hF);
    for (int k = 0; k < 4; k++) check_search(k, "first search");
    wait_seconds(1.5);
    expect_running(4'hF, "after the first search");

    // a host request searches converter 1 again, the others run on
    alignments = realignments[0];
    reg_write(12'h071, 32'h1);
    #1us;
    if (!dut.core.train_busy[1]) fail("retrain request did not start a search");
    wait_trains_idle(4'h2);
    check_search(1, "host request");
    wait_seconds(1.5);
    expect_running(4'hF, "after the host request");
    if (realignments[0] != alignments) fail("converter 0 disturbed by the search of converter 1");

    // the skew of converter 2 drifts by 400 ps while its clock is lost, and
    // it returns on the new centre without host action
    stop_converter(2);
    set_eye(2, 1500.0, 600.0);
    #2us;
    start_converter(2, 1'($urandom));
    #3us;
    wait_trains_idle(4'h4);
    check_search(2, "clock loss");
    wait_seconds(1.5);
    expect_running(4'hF, "after the clock loss");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    int seconds;
    if (!$value$plusargs("case=%s", test_case)) test_case = "basic";
    if (!$value$plusargs("seconds=%d", seconds)) seconds = 20;
    trace = $test$plusargs("trace");
    bad_expectation = $test$plusargs("bad_expectation");
    begin
      string log_path;
      if ($value$plusargs("log=%s", log_path)) log_file = $fopen(log_path, "w");
    end
    void'($urandom(test_case.len() * 7919));
    case (test_case)
      "basic":       case_basic();
      "dr1_phases":  case_dr1_phases();
      "pps_width":   begin
                       // shortest pulse of the pin protocol, a 4.9 ns glitch ahead of it
                       pps_width    = 10000.0;
                       glitch_width = 4900.0;
                       case_dr1_phases();
                     end
      "dr1_parity":  case_dr1_parity();
      "dr2_edges":   case_dr2_edges(seconds);
      "dr2_offset":  case_dr2_offset();
      "dead":        case_dead();
      "jitter":      case_jitter();
      "align_change": case_align_change();
      "registers":   case_registers();
      "resets":      case_resets();
      "config_resets": case_config_resets();
      "training":    case_training();
      default: begin
        $display("FAIL unknown case %s", test_case);
        $finish;
      end
    endcase
    for (int k = 0; k < 4; k++)
      $display("channel %0d: %0d valid cycles, %0d alignments, %0d losses", k, valid_cycles[k],
               realignments[k], losses(k));
    if (log_file != 0) $fclose(log_file);
    if (errors == 0) $display("PASS capture_tb %s", test_case);
    else             $display("FAIL capture_tb %s %0d errors", test_case, errors);
    $finish;
  end

endmodule
