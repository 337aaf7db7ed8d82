// ============================================================================
// tb_lanes.sv : subband_lanes testbench driven by a command file
// ============================================================================

`timescale 1ps / 1ps

module tb_lanes
  import olr_pkg::*;
  import lane_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = 32_000
);

  localparam int FRAMES_PER_SECOND = SAMPLES_PER_SECOND / 128;
  localparam int CTRL_PER_SECOND   = SAMPLES_PER_SECOND / 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic chan_clk = 1'b0, dsp_clk = 1'b0, ctrl_clk = 1'b0;
  logic chan_rst_n = 1'b0, dsp_rst_n = 1'b0, ctrl_rst_n = 1'b0;

  always #5000 chan_clk = ~chan_clk;
  always #6667 dsp_clk  = ~dsp_clk;
  initial begin
    #3100;
    forever #10000 ctrl_clk = ~ctrl_clk;
  end

  // ==========================================================================
  // Device
  // ==========================================================================
  sub_word_t [3:0]      sub;
  logic [31:0]          chan_second;
  reg_req_t             chan_req, dsp_req, ctrl_req;
  reg_rsp_t             chan_rsp, dsp_rsp, ctrl_rsp;
  mix_word_t [1:0]      mix;
  track_record_t [1:0]  record;
  update_t              update;
  logic                 update_ready;
  logic [31:0]          tod_second;
  logic                 tod_known;
  logic [31:0]          block_length = 32'd1;

  subband_lanes #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)
  ) dut (
    .chan_clk, .chan_rst_n, .sub, .chan_second,
    .chan_reg_req (chan_req), .chan_reg_rsp (chan_rsp),
    .dsp_clk, .dsp_rst_n, .mix, .record, .update, .update_ready, .block_length,
    .dsp_reg_req (dsp_req), .dsp_reg_rsp (dsp_rsp),
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known,
    .ctrl_reg_req (ctrl_req), .ctrl_reg_rsp (ctrl_rsp)
  );

  // ==========================================================================
  // Channelizer stream: one subband a cycle, all four converters together
  // ==========================================================================
  function automatic logic [31:0] pattern(int converter, int subband, int second, int frame);
    logic [31:0] x;
    x = 32'(converter) * 32'h9E3779B1 ^ 32'(subband) * 32'h85EBCA77 ^
        32'(frame) * 32'hC2B2AE3D ^ 32'(second) * 32'h27D4EB2F;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  int stream_second = 0, stream_frame = 0, stream_subband = 0;
  bit stream_on = 1'b0;

  // A muted stream runs on without words, as with the station reference
  // absent, and comes back at an epoch frame once it may
  bit stream_mute = 1'b0, stream_unmute = 1'b0, mute_now;

  always_comb mute_now = stream_mute && !(stream_unmute && stream_subband == 0 && stream_frame == 0);

  always_ff @(posedge chan_clk) begin
    stream_mute <= mute_now;
    for (int c = 0; c < 4; c++) begin
      logic [31:0] x;
      x = pattern(c, stream_subband, stream_second, stream_frame);
      sub[c].stb     <= stream_on && !mute_now;
      sub[c].valid   <= 1'b1;
      sub[c].epoch   <= stream_frame == 0;
      sub[c].subband <= 6'(stream_subband);
      sub[c].frame   <= FRAME_BITS'(stream_frame);
      sub[c].i       <= 18'(x[17:0]);
      sub[c].q       <= 18'(x[31:14]);
    end
    chan_second <= 32'(stream_second);
    if (stream_on) begin
      if (stream_subband == 63) begin
        stream_subband <= 0;
        if (stream_frame == FRAMES_PER_SECOND - 1) begin
          stream_frame  <= 0;
          stream_second <= stream_second + 1;
        end else
          stream_frame <= stream_frame + 1;
      end else
        stream_subband <= stream_subband + 1;
    end
  end

  // Time of day leads the stream by four frames, as the capture and
  // channelizer latency would
  int ctrl_cycle = 0;

  // Cycle within the second that a request presented now is sampled in,
  // counted here so that the unit's own count is not taken on trust
  int tod_cycle = 0;

  always_ff @(posedge ctrl_clk) begin
    ctrl_cycle <= ctrl_cycle + 1;
    tod_cycle  <= tod_cycle + 1;
    if (ctrl_cycle % CTRL_PER_SECOND == CTRL_PER_SECOND - 4 * 32) begin
      tod_second <= tod_second + 1;
      tod_known  <= 1'b1;
      tod_cycle  <= 0;
    end
  end

  // Word on the sub port, as a count of subbands from the stream start
  longint port_word;

  always_comb port_word = (longint'(chan_second) * FRAMES_PER_SECOND + longint'(sub[0].frame)) * 64 +
                          longint'(sub[0].subband);

  // ==========================================================================
  // Register access
  // ==========================================================================
  task automatic chan_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic error, output logic [31:0] value,
                             input bit at_once = 1'b0);
    if (!at_once) @(negedge chan_clk);
    chan_req = '{stb: 1'b1, write: write, address: address, data: data};
    @(negedge chan_clk);
    chan_req = '0;
    while (!chan_rsp.ack) @(negedge chan_clk);
    error = chan_rsp.error;
    value = chan_rsp.data;
  endtask

  task automatic dsp_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic error, output logic [31:0] value,
                            input bit at_once = 1'b0);
    if (!at_once) @(negedge dsp_clk);
    dsp_req = '{stb: 1'b1, write: write, address: address, data: data};
    @(negedge dsp_clk);
    dsp_req = '0;
    while (!dsp_rsp.ack) @(negedge dsp_clk);
    error = dsp_rsp.error;
    value = dsp_rsp.data;
  endtask

  // Time of day and cycle seen by the scheduler at the request
  logic [31:0] stb_second, stb_cycle;

  task automatic ctrl_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic error, output logic [31:0] value,
                             input bit at_once = 1'b0);
    if (!at_once) @(negedge ctrl_clk);
    ctrl_req = '{stb: 1'b1, write: write, address: address, data: data};
    stb_second = tod_second;
    stb_cycle  = dut.scheduler.cycle_in_second;
    @(negedge ctrl_clk);
    ctrl_req = '0;
    while (!ctrl_rsp.ack) @(negedge ctrl_clk);
    error = ctrl_rsp.error;
    value = ctrl_rsp.data;
  endtask

  // ==========================================================================
  // Output logs
  // ==========================================================================
  int mix_file, record_file, event_file;
  logic [3:0] last_tag [64];

  always_ff @(posedge dsp_clk)
    for (int l = 0; l < 2; l++) begin
      if (mix[l].stb) begin
        $fdisplay(mix_file, "%0d %0d %0d %0d %0d %0d %0d %0d", l, mix[l].position, mix[l].second,
                  mix[l].frame, mix[l].valid, mix[l].tag, $signed(mix[l].i), $signed(mix[l].q));
        last_tag[{mix[l].position, 1'(l)}] <= mix[l].tag;
      end
      if (record[l].stb)
        $fdisplay(record_file, "%0d %0d %0d %0d %0d %h %h %h", record[l].kind, record[l].slot,
                  record[l].second, record[l].frame, record[l].tag, record[l].phase,
                  record[l].offset_freq, record[l].offset_rate);
    end

  // ==========================================================================
  // Command interpreter
  // ==========================================================================
  string       command_path, out_dir;
  int          command_file;
  int          code, a, b;
  logic [63:0] c, d;
  logic        error;
  logic [31:0] value;
  int          errors = 0;
  int          held_acks;

  initial begin
    sub        = '0;
    chan_req   = '0;
    dsp_req    = '0;
    ctrl_req   = '0;
    update     = '0;
    tod_second = '0;
    tod_known  = 1'b1;
    if (!$value$plusargs("commands=%s", command_path)) $fatal(1, "no +commands=");
    if (!$value$plusargs("out=%s", out_dir)) $fatal(1, "no +out=");
    command_file = $fopen(command_path, "r");
    if (command_file == 0) $fatal(1, "cannot open %s", command_path);
    mix_file    = $fopen({out_dir, "/mix.txt"}, "w");
    record_file = $fopen({out_dir, "/records.txt"}, "w");
    event_file  = $fopen({out_dir, "/events.txt"}, "w");

    #20000;
    chan_rst_n = 1'b1;
    dsp_rst_n  = 1'b1;
    ctrl_rst_n = 1'b1;
    @(posedge chan_clk);
    stream_on = 1'b1;

    while ($fscanf(command_file, "%d %d %d %h %h\n", code, a, b, c, d) == 5) begin
      case (code)
        // wait for the stream to reach second a, frame b
        1: while (stream_second < a || (stream_second == a && stream_frame < b)) @(posedge chan_clk);
        2: begin
          chan_access(1'b1, 16'(a), c[31:0], error, value);
          $fdisplay(event_file, "W chan %0d %0d %0d %0d %0d", a, c[31:0], error, stream_second, stream_frame);
        end
        3: begin
          dsp_access(1'b1, 16'(a), c[31:0], error, value);
          $fdisplay(event_file, "W dsp %0d %0d %0d %0d %0d", a, c[31:0], error, stream_second, stream_frame);
        end
        4: begin
          ctrl_access(1'b1, 16'(a), c[31:0], error, value);
          $fdisplay(event_file, "W ctrl %0d %0d %0d %0d %0d", a, c[31:0], error, stb_second,
                    stb_cycle);
        end
        5: begin
          chan_access(1'b0, 16'(a), '0, error, value);
          $fdisplay(event_file, "R chan %0d %0d %0d", a, value, error);
        end
        6: begin
          dsp_access(1'b0, 16'(a), '0, error, value);
          $fdisplay(event_file, "R dsp %0d %0d %0d", a, value, error);
        end
        7: begin
          ctrl_access(1'b0, 16'(a), '0, error, value);
          $fdisplay(event_file, "R ctrl %0d %0d %0d", a, value, error);
        end
        // update for slot a; b < 0 takes the slot's current tag, b >= 16 a stale one
        8: begin
          @(negedge dsp_clk);
          update.stb       = 1'b1;
          update.slot      = 6'(a);
          update.number    = b < 0 ? last_tag[a] : b >= 16 ? last_tag[a] + 4'(b) : 4'(b);
          update.freq_step = c[47:0];
          update.rate_step = d[39:0];
          @(negedge dsp_clk);
          update.stb = 1'b0;
          // the lane's last word taken before the mailbox write
          $fdisplay(event_file, "U %0d %0d %h %h %0d %0d %0d", a, update.number, c[47:0], d[39:0],
                    a % 2 == 0 ? dut.g_lane[0].lane.last_second   : dut.g_lane[1].lane.last_second,
                    a % 2 == 0 ? dut.g_lane[0].lane.last_frame    : dut.g_lane[1].lane.last_frame,
                    a % 2 == 0 ? dut.g_lane[0].lane.last_position : dut.g_lane[1].lane.last_position);
        end
        // wait until ctrl is cycle b of time-of-day second a
        9: while (tod_second < a || (tod_second == a && dut.scheduler.cycle_in_second < b))
             @(posedge ctrl_clk);
        // armed flag raised at every dsp cycle from a to b relative to the
        // decision point, with ctrl and the staging count bypassed
        10: for (int k = a; k <= b; k++) begin
          int second;
          force dut.control.stage_complete = 1'b1;
          force dut.armed = 1'b0;
          do @(posedge dsp_clk);
          while (!(dut.g_lane[0].lane.pop && dut.g_lane[0].lane.position == 5'd0 &&
                   dut.g_lane[0].lane.word.frame == FRAME_BITS'(FRAMES_PER_SECOND - 3)));
          second = int'(dut.g_lane[0].lane.word.second) + 1;
          force dut.armed_second = 8'(second);
          repeat (96 + k) @(posedge dsp_clk);
          force dut.armed = 1'b1;
          do @(posedge dsp_clk);
          while (!(dut.g_lane[0].lane.pop && dut.g_lane[0].lane.word.frame == FRAME_BITS'(2)));
          force dut.armed = 1'b0;
          $fdisplay(event_file, "S %0d %0d", second % 256, k);
        end
        // reset domain a for b of its cycles, with a write of d[31:0] to
        // address d[47:32] held three cycles into it when d is not zero, then
        // read address c with the request presented at the release, so the
        // first edge after the release takes it
        11: begin
          held_acks = 0;
          case (a)
            1: begin
              @(negedge chan_clk) chan_rst_n = 1'b0;
              for (int k = 0; k < b; k++) begin
                chan_req = k == 3 && d != 0 ? '{stb: 1'b1, write: 1'b1, address: d[47:32], data: d[31:0]} : '0;
                @(negedge chan_clk);
                if (chan_rsp.ack) held_acks++;
              end
              chan_req   = '0;
              chan_rst_n = 1'b1;
              chan_access(1'b0, c[15:0], '0, error, value, 1'b1);
            end
            2: begin
              @(negedge dsp_clk) dsp_rst_n = 1'b0;
              for (int k = 0; k < b; k++) begin
                dsp_req = k == 3 && d != 0 ? '{stb: 1'b1, write: 1'b1, address: d[47:32], data: d[31:0]} : '0;
                @(negedge dsp_clk);
                if (dsp_rsp.ack) held_acks++;
              end
              dsp_req   = '0;
              dsp_rst_n = 1'b1;
              dsp_access(1'b0, c[15:0], '0, error, value, 1'b1);
            end
            default: begin
              @(negedge ctrl_clk) ctrl_rst_n = 1'b0;
              for (int k = 0; k < b; k++) begin
                ctrl_req = k == 3 && d != 0 ? '{stb: 1'b1, write: 1'b1, address: d[47:32], data: d[31:0]} : '0;
                @(negedge ctrl_clk);
                if (ctrl_rsp.ack) held_acks++;
              end
              ctrl_req   = '0;
              ctrl_rst_n = 1'b1;
              ctrl_access(1'b0, c[15:0], '0, error, value, 1'b1);
            end
          endcase
          $fdisplay(event_file, "X %0d %0d %0d %0d %0d %0d %0d", a, c[15:0], value, error,
                    stream_second, stream_frame, held_acks);
        end
        // outage of the domains in mask a (1 chan, 2 dsp) for b ctrl cycles;
        // the stream is muted from its start and returns at the first epoch
        // frame after the release, which is logged; later commands run meanwhile
        12: begin
          automatic int mask = a, cycles = b;
          fork begin
            int down_second, down_frame, up_second, up_frame;
            @(negedge chan_clk);
            stream_mute   = 1'b1;
            stream_unmute = 1'b0;
            down_second   = stream_second;
            down_frame    = stream_frame;
            if (mask[0]) chan_rst_n = 1'b0;
            if (mask[1]) dsp_rst_n  = 1'b0;
            repeat (cycles) @(posedge ctrl_clk);
            @(negedge dsp_clk) dsp_rst_n = 1'b1;
            @(negedge chan_clk) chan_rst_n = 1'b1;
            stream_unmute = 1'b1;
            while (stream_mute) @(posedge chan_clk);
            up_second = stream_second;
            up_frame  = stream_frame;
            $fdisplay(event_file, "O %0d %0d %0d %0d %0d %0d %0d", mask, down_second, down_frame,
                      up_second, up_frame, tod_second, dut.scheduler.cycle_in_second);
          end join_none
          @(negedge chan_clk);
        end
        // armed flag raised at dsp cycles a to b around the first epoch word
        // after a chan reset with the stream muted, with ctrl bypassed. The
        // first trial finds the latency from the unmute to that word; each
        // trial logs the offset of the flag from the word it actually saw. The
        // staging count is bypassed as in the sweep above.
        14: begin
          int latency = -1;
          force dut.control.stage_complete = 1'b1;
          for (int k = a - 1; k <= b; k++) begin
            int second, raise_at, arrival, cycle;
            bit raised;
            force dut.armed = 1'b0;
            @(negedge chan_clk);
            stream_mute   = 1'b1;
            stream_unmute = 1'b0;
            chan_rst_n    = 1'b0;
            repeat (20) @(negedge chan_clk);
            chan_rst_n    = 1'b1;
            second        = stream_second + 1;
            force dut.armed_second = 8'(second);
            stream_unmute = 1'b1;
            while (stream_mute) @(posedge chan_clk);
            raise_at = latency < 0 ? 1 << 30 : latency + k;
            raised   = 1'b0;
            arrival  = -1;
            cycle    = 0;
            while (arrival < 0 || latency >= 0 && cycle <= raise_at) begin
              @(posedge dsp_clk);
              if (cycle == raise_at) begin
                force dut.armed = 1'b1;
                raised = 1'b1;
              end
              if (arrival < 0 && (dut.g_lane[0].lane.epoch_word || dut.g_lane[1].lane.epoch_word))
                arrival = cycle;
              cycle++;
              if (cycle > 100_000) $fatal(1, "no epoch word after the chan reset");
            end
            if (latency < 0) latency = arrival;
            else $fdisplay(event_file, "E %0d %0d", second % 256, raise_at - arrival);
            repeat (2 * FRAMES_PER_SECOND / 3) @(posedge chan_clk);
            force dut.armed = 1'b0;
            repeat (64 * 4) @(posedge chan_clk);
          end
          release dut.armed;
          release dut.armed_second;
        end
        // write of d to address c presented so that the selector samples it
        // with the word b chan cycles from subband 0 of frame F-1 of second a
        // on the sub port (the decision point of an arm for a + 1)
        15: begin
          longint target;
          int port_second, port_frame, port_subband;
          target = (longint'(a) * FRAMES_PER_SECOND + FRAMES_PER_SECOND - 1) * 64 + longint'(b);
          @(negedge chan_clk);
          while (!(sub[0].stb && port_word == target)) begin
            if (sub[0].stb && port_word > target) $fatal(1, "decision point of second %0d passed", a);
            @(negedge chan_clk);
          end
          port_second  = chan_second;
          port_frame   = int'(sub[0].frame);
          port_subband = int'(sub[0].subband);
          chan_access(1'b1, 16'(c), d[31:0], error, value, 1'b1);
          $fdisplay(event_file, "K %0d %0d %0d %0d %0d %0d %0d", b, c[15:0], d[31:0], error,
                    port_second, port_frame, port_subband);
        end
        // write (16) or read (17) presented so that the scheduler samples it in
        // ctrl cycle b of time-of-day second a, by the testbench count
        16, 17: begin
          @(negedge ctrl_clk);
          while (!(tod_second == a && tod_cycle == b)) begin
            if (tod_second > a || tod_second == a && tod_cycle > b)
              $fatal(1, "ctrl cycle %0d of second %0d passed", b, a);
            @(negedge ctrl_clk);
          end
          ctrl_access(code == 16, 16'(c), d[31:0], error, value, 1'b1);
          if (code == 16)
            $fdisplay(event_file, "W ctrl %0d %0d %0d %0d %0d", c[15:0], d[31:0], error, a, b);
          else
            $fdisplay(event_file, "R ctrl %0d %0d %0d", c[15:0], value, error);
        end
        // block length from the detector, then a write of c to BLOCK_LANE 0x001
        13: begin
          @(negedge dsp_clk) block_length = 32'(a);
          dsp_access(1'b1, 16'h8001, c[31:0], error, value);
          $fdisplay(event_file, "B %0d %0d %0d %0d %0d", a, c[31:0], error, stream_second, stream_frame);
        end
        default: break;
      endcase
    end

    repeat (200) @(posedge dsp_clk);
    $fdisplay(event_file, "END %0d %0d", stream_second, stream_frame);
    $fclose(mix_file);
    $fclose(record_file);
    $fclose(event_file);
    $finish;
  end

endmodule
