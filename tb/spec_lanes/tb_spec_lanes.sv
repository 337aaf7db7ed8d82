// ============================================================================
// tb_spec_lanes.sv : selector and lanes, command player and port log
// ============================================================================

`timescale 1ps / 1ps

module tb_spec_lanes;
  import olr_pkg::*;
  import lane_pkg::*;

  parameter int SAMPLES_PER_SECOND = 32_000;
  localparam int FRAMES_PER_SECOND = SAMPLES_PER_SECOND / 128;
  localparam int CHAN_HALF = 5000;
  localparam int DSP_HALF  = 6667;
  localparam int CTRL_HALF = 10001;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the unit
  // ---------------------------------------------------------------------------
  logic chan_clk = 1'b0, dsp_clk = 1'b0, ctrl_clk = 1'b0;
  logic chan_rst_n = 1'b0, dsp_rst_n = 1'b0, ctrl_rst_n = 1'b0;

  always #(CHAN_HALF) chan_clk = ~chan_clk;
  initial begin
    #(1700);
    forever #(DSP_HALF) dsp_clk = ~dsp_clk;
  end
  initial begin
    #(3100);
    forever #(CTRL_HALF) ctrl_clk = ~ctrl_clk;
  end

  sub_word_t [3:0]      sub;
  logic [31:0]          chan_second;
  reg_req_t             chan_reg_req, dsp_reg_req, ctrl_reg_req;
  reg_rsp_t             chan_reg_rsp, dsp_reg_rsp, ctrl_reg_rsp;
  mix_word_t [1:0]      mix;
  track_record_t [1:0]  record;
  update_t              update;
  logic                 update_ready;
  logic [31:0]          tod_second;
  logic                 tod_known;
  logic [31:0]          block_length = 32'd1;

  subband_lanes #(.SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)) unit (
    .chan_clk, .chan_rst_n, .sub, .chan_second, .chan_reg_req, .chan_reg_rsp,
    .dsp_clk, .dsp_rst_n, .mix, .record, .update, .update_ready, .block_length,
    .dsp_reg_req, .dsp_reg_rsp,
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known, .ctrl_reg_req, .ctrl_reg_rsp
  );

  // ---------------------------------------------------------------------------
  // Log and cycle counters
  // ---------------------------------------------------------------------------
  int log_file;
  longint chan_cycle = 0, dsp_cycle = 0, ctrl_cycle = 0;

  always @(posedge chan_clk) chan_cycle <= chan_cycle + 1;
  always @(posedge dsp_clk)  dsp_cycle  <= dsp_cycle + 1;
  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

  // ---------------------------------------------------------------------------
  // Subband stream, as four channelizers deliver it
  // ---------------------------------------------------------------------------
  // Frame 0 of second first_second is on the port at chan cycle data_start,
  // and the stream begins lead_frames earlier.
  // Converter c, subband s, frame f carries I = 700 (64c + s) - 89,600 and
  // Q = 1,000 ((37f + 11c + 5s) mod 181 - 90).
  longint data_start = 2048;
  int     lead_frames = 20;
  int     first_second = 1;
  longint tod_lag = 0;              // chan cycles from a data epoch to its tod_second
  logic [3:0] converter_valid = '1;

  function automatic logic signed [17:0] data_i(int c, int s);
    return 18'((c * 64 + s) * 700 - 89600);
  endfunction

  function automatic logic signed [17:0] data_q(int c, int s, int f);
    return 18'(((f * 37 + c * 11 + s * 5) % 181 - 90) * 1000);
  endfunction

  // A chan reset silences the channelizers until the next epoch, where the capture
  // unit releases them; the channelizer strobes every frame from that frame start on.
  // With quiet_to_epoch cleared, the stream comes back four frames after the reset
  // instead, as a realignment inside the second would give.
  longint quiet_until = 0;
  bit     quiet_to_epoch = 1;

  always @(posedge chan_clk) begin
    longint offset;
    int s, f, second;
    #1;
    offset = chan_cycle - 1 - data_start + 64 * FRAMES_PER_SECOND;
    if (!chan_rst_n)
      quiet_until = quiet_to_epoch ? (offset / (64 * FRAMES_PER_SECOND) + 1) * 64 * FRAMES_PER_SECOND
                                   : (offset / 64 + 5) * 64;
    if (offset < 64 * (FRAMES_PER_SECOND - lead_frames) || offset < quiet_until) begin
      sub <= '0;
      chan_second <= '0;
    end else begin
      s = int'(offset % 64);
      f = int'((offset / 64) % FRAMES_PER_SECOND);
      second = first_second - 1 + int'(offset / (64 * FRAMES_PER_SECOND));
      for (int c = 0; c < 4; c++) begin
        sub[c].stb     <= 1'b1;
        sub[c].valid   <= converter_valid[c];
        sub[c].epoch   <= (f == 0);
        sub[c].subband <= 6'(s);
        sub[c].frame   <= FRAME_BITS'(f);
        sub[c].i       <= data_i(c, s);
        sub[c].q       <= data_q(c, s, f);
      end
      if (f == 0 && s == 0) chan_second <= 32'(second);
    end
  end

  // Time of day follows the data second, tod_lag chan cycles late
  always @(posedge ctrl_clk) begin
    longint offset;
    #1;
    offset = chan_cycle - data_start - tod_lag;
    if (offset >= 0) tod_second <= 32'(first_second + offset / (64 * FRAMES_PER_SECOND));
    else tod_second <= 32'(first_second - 1);
  end

  // ---------------------------------------------------------------------------
  // Port monitors
  // ---------------------------------------------------------------------------
  // +mix_log=0 logs only lane 0 position 0, for long runs
  int mix_log = 1;
  initial begin
    void'($value$plusargs("mix_log=%d", mix_log));
    void'($value$plusargs("data_start=%d", data_start));
    void'($value$plusargs("lead_frames=%d", lead_frames));
  end

  always @(posedge dsp_clk) begin
    for (int l = 0; l < 2; l++) begin
      if (mix[l].stb && (mix_log != 0 || (l == 0 && mix[l].position == 0)))
        $fwrite(log_file, "M %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", l, dsp_cycle,
                mix[l].valid, mix[l].first, mix[l].position, mix[l].second, mix[l].frame,
                mix[l].tag, mix[l].i, mix[l].q, dsp_rst_n);
      if (record[l].stb)
        $fwrite(log_file, "R %0d %0d %0d %0d %0d %0d %0d %h %h %h %0d\n", l, dsp_cycle,
                record[l].kind, record[l].slot, record[l].second, record[l].frame, record[l].tag,
                record[l].phase, record[l].offset_freq, record[l].offset_rate, dsp_rst_n);
    end
    if (!dsp_rst_n && update_ready)
      $fwrite(log_file, "V dsp %0d update_ready high in reset\n", dsp_cycle);
  end

  // A domain in reset must not acknowledge a request
  always @(posedge chan_clk) if (!chan_rst_n && chan_reg_rsp.ack)
    $fwrite(log_file, "V chan %0d register ack in reset\n", chan_cycle);
  always @(posedge dsp_clk) if (!dsp_rst_n && dsp_reg_rsp.ack)
    $fwrite(log_file, "V dsp %0d register ack in reset\n", dsp_cycle);
  always @(posedge ctrl_clk) if (!ctrl_rst_n && ctrl_reg_rsp.ack)
    $fwrite(log_file, "V ctrl %0d register ack in reset\n", ctrl_cycle);

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  // One command a line: time in ns, domain, operation and its arguments.
  //   <ns> chan|dsp|ctrl reg <address> <write> <data>
  //   <ns> chan|dsp|ctrl reset <0|1>
  //   <ns> dsp update <slot> <number> <freq_step> <rate_step>
  //   <ns> dsp block <block length from the detector>
  //   <ns> ctrl tod_known <0|1>
  //   <ns> chan tod_lag <chan cycles>
  //   <ns> chan valid <mask>
  //   <ns> chan quiet_to_epoch <0|1>
  //   <ns> chan end
  typedef struct {
    string  op;
    longint a, b, c, d;
  } command_t;

  command_t chan_queue [$], dsp_queue [$], ctrl_queue [$];
  bit finished = 0;

  // One register access: request for one cycle, then up to 64 cycles for
  // the acknowledge. Logged with the cycle of the request and the wait.
`define REGISTER_ACCESS(NAME, REQ, RSP, CLK, CYCLE) \
    begin \
      longint issued; \
      int waited; \
      REQ.stb = 1'b1; \
      REQ.write = command.b[0]; \
      REQ.address = 16'(command.a); \
      REQ.data = 32'(command.c); \
      issued = CYCLE; \
      @(posedge CLK); \
      #1; \
      REQ = '0; \
      waited = 1; \
      while (waited < 64 && !RSP.ack) begin \
        @(posedge CLK); \
        #1; \
        waited++; \
      end \
      if (RSP.ack) \
        $fwrite(log_file, "A %s %0d %0h %0d %0h %0d %0d %0h\n", NAME, issued, command.a, \
                command.b, command.c, waited, RSP.error, RSP.data); \
      else \
        $fwrite(log_file, "A %s %0d %0h %0d %0h -1 0 0\n", NAME, issued, command.a, \
                command.b, command.c); \
      same_cycle = 1; \
    end

  // Each domain runs its queue. A command starts 1 ns after a rising edge; a
  // release leaves the rest of that cycle to the next command, so a register
  // access can be issued in the first cycle after a reset ends.
  initial begin : chan_runner
    command_t command;
    bit same_cycle = 0;
    chan_reg_req = '0;
    forever begin
      if (!same_cycle) begin
        @(posedge chan_clk);
        #1;
      end
      same_cycle = 0;
      if (chan_queue.size() == 0) continue;
      command = chan_queue.pop_front();
      case (command.op)
        "reg":     `REGISTER_ACCESS("chan", chan_reg_req, chan_reg_rsp, chan_clk, chan_cycle)
        "reset":   begin
                     chan_rst_n = command.a[0];
                     $fwrite(log_file, "X chan %0d %0d\n", command.a, chan_cycle);
                     same_cycle = command.a[0];
                   end
        "tod_lag": tod_lag = command.a;
        "valid":   converter_valid = 4'(command.a);
        "quiet_to_epoch": quiet_to_epoch = command.a[0];
        default:   ;
      endcase
    end
  end

  initial begin : dsp_runner
    command_t command;
    bit same_cycle = 0;
    dsp_reg_req = '0;
    update = '0;
    forever begin
      if (!same_cycle) begin
        @(posedge dsp_clk);
        #1;
      end
      same_cycle = 0;
      update = '0;
      if (dsp_queue.size() == 0) continue;
      command = dsp_queue.pop_front();
      case (command.op)
        "reg":    `REGISTER_ACCESS("dsp", dsp_reg_req, dsp_reg_rsp, dsp_clk, dsp_cycle)
        "reset":  begin
                    dsp_rst_n = command.a[0];
                    $fwrite(log_file, "X dsp %0d %0d\n", command.a, dsp_cycle);
                    same_cycle = command.a[0];
                  end
        "update": begin
                    update.stb       = 1'b1;
                    update.slot      = 6'(command.a);
                    update.number    = 4'(command.b);
                    update.freq_step = 48'(command.c);
                    update.rate_step = 40'(command.d);
                    $fwrite(log_file, "U %0d %0d %0d %0d %0d\n", dsp_cycle, command.a, command.b,
                            update_ready, dsp_rst_n);
                  end
        "block":  block_length = 32'(command.a);
        default:  ;
      endcase
    end
  end

  initial begin : ctrl_runner
    command_t command;
    bit same_cycle = 0;
    ctrl_reg_req = '0;
    tod_known = 1'b1;
    forever begin
      if (!same_cycle) begin
        @(posedge ctrl_clk);
        #1;
      end
      same_cycle = 0;
      if (ctrl_queue.size() == 0) continue;
      command = ctrl_queue.pop_front();
      case (command.op)
        "reg":       `REGISTER_ACCESS("ctrl", ctrl_reg_req, ctrl_reg_rsp, ctrl_clk, ctrl_cycle)
        "reset":     begin
                       ctrl_rst_n = command.a[0];
                       $fwrite(log_file, "X ctrl %0d %0d\n", command.a, ctrl_cycle);
                       same_cycle = command.a[0];
                     end
        "tod_known": tod_known = command.a[0];
        default:     ;
      endcase
    end
  end

  // Dispatcher: commands leave the file at their time and wait in their queue
  initial begin : dispatcher
    string path, out_path, domain, op;
    int command_file, fields;
    longint at_ns, a, b, c, d;
    command_t command;

    if (!$value$plusargs("commands=%s", path) || !$value$plusargs("log=%s", out_path)) begin
      $display("tb_spec_lanes: +commands= and +log= are required");
      $fatal(1);
    end
    command_file = $fopen(path, "r");
    log_file = $fopen(out_path, "w");
    if (command_file == 0 || log_file == 0) begin
      $display("tb_spec_lanes: cannot open %s or %s", path, out_path);
      $fatal(1);
    end
    $fwrite(log_file, "P %0d %0d %0d %0d\n", SAMPLES_PER_SECOND, CHAN_HALF, DSP_HALF, CTRL_HALF);

    while (!$feof(command_file)) begin
      a = 0; b = 0; c = 0; d = 0;
      fields = $fscanf(command_file, "%d %s %s %d %d %d %d\n", at_ns, domain, op, a, b, c, d);
      if (fields <= 0) break;
      if (fields < 3) begin
        $display("tb_spec_lanes: bad command line");
        $fatal(1);
      end
      if (longint'($time) < at_ns * 1000) #(at_ns * 1000 - longint'($time));
      command.op = op; command.a = a; command.b = b; command.c = c; command.d = d;
      if (op == "end") break;
      case (domain)
        "chan":  chan_queue.push_back(command);
        "dsp":   dsp_queue.push_back(command);
        "ctrl":  ctrl_queue.push_back(command);
        default: begin
                   $display("tb_spec_lanes: unknown domain %s", domain);
                   $fatal(1);
                 end
      endcase
    end
    $fwrite(log_file, "Z %0d %0d %0d\n", chan_cycle, dsp_cycle, ctrl_cycle);
    $fclose(log_file);
    $finish;
  end

endmodule
