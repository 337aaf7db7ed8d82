// ============================================================================
// capture_core.sv : capture logic behind the I/O primitives
// ============================================================================

module capture_core
  import olr_pkg::*, capture_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int TRAIN_WINDOW       = 64         // frame words per tap of the eye search
) (
  // gearbox outputs per converter, bit 0 earliest
  input  logic [3:0]             cap_clk,
  input  logic [3:0][3:0][3:0]   data_bits,
  input  logic [3:0][3:0]        frame_bits,
  input  logic [3:0][3:0]        pps_bits,
  input  logic [3:0]             cap_reset_request,
  output logic [3:0]             frame_locked,       // capture domains

  // delay control, capture domains
  output logic [3:0]             trim_loadn,
  output logic [3:0][5:0]        trim_direction,
  output logic [3:0][5:0]        trim_move,

  // chan domain
  input  logic                   chan_clk,
  input  logic                   chan_rst_n,
  output chan_in_t [3:0]         chan_in,
  output logic [31:0]            chan_second,
  output logic [3:0]             channel_lost,

  // time of day, ctrl domain
  input  logic                   ctrl_clk,
  input  logic                   ctrl_rst_n,
  input  logic [31:0]            tod_second,
  input  logic                   tod_known,

  // registers, chan domain
  input  reg_req_t               reg_req,
  output reg_rsp_t               reg_rsp
);

  // ==========================================================================
  // Host configuration
  // ==========================================================================
  // Trim offsets, sample offsets and boundaries have no reset, so a chan
  // reset caused by a reference outage keeps what the host set. They take
  // these values when the device is configured.
  logic [3:0][5:0][6:0] trim_offset = '0;
  logic [3:0][7:0]      offset      = '0;
  logic [3:0]           boundary    = '0;

  // ==========================================================================
  // Capture lanes
  // ==========================================================================
  train_report_t [3:0]       train_report;
  logic [3:0]                train_busy, cap_up;

  fifo_word_t [3:0]          head;
  logic [3:0]                avail, read_en, fifo_clear;
  logic [3:0][FIFO_DEPTH_LOG2:0] level;

  logic [3:0]                config_ready, realign;
  config_word_t [3:0]        config_out;
  logic [3:0]                config_push;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic            cap_rst_n, lane_rst_n, trained;
    fifo_word_t      write_word;
    logic            write_en, write_ready;
    config_word_t    config_in;
    logic            config_avail, config_take;
    fifo_word_t      fifo_word;
    logic            fifo_avail, fifo_take;

    reset_sync cap_reset (
      .clk (cap_clk[k]), .async_rst_n (!cap_reset_request[k]), .rst_n (cap_rst_n)
    );

    // Eye search on the frame pair. The lane is held in reset until every
    // input is on its delay, so it never aligns to a moving frame.
    train_report_t report;
    logic          busy, busy_chan;
    logic [1:0]    busy_history;

    capture_train #(.WINDOW_WORDS (TRAIN_WINDOW)) train (
      .clk (cap_clk[k]), .rst_n (cap_rst_n), .frame_bits (frame_bits[k]),
      .config_load (config_avail), .retrain (config_in.retrain), .offset (config_in.trim_offset),
      .loadn (trim_loadn[k]), .direction (trim_direction[k]), .move (trim_move[k]),
      .trained, .busy, .report
    );

    assign lane_rst_n = cap_rst_n && trained;

    // The report changes only in the capture cycle in which busy falls, and
    // chan copies it once busy has read low for three cycles, so every bit
    // is steady when it is taken.
    sync_bit #(.RESET_VALUE (1'b1)) busy_sync (
      .clk (chan_clk), .rst_n (chan_rst_n), .d (busy), .q (busy_chan)
    );

    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) begin
        busy_history    <= '1;
        train_busy[k]   <= 1'b1;
        train_report[k] <= '0;
      end else begin
        busy_history  <= {busy_history[0], busy_chan};
        train_busy[k] <= busy_chan || (|busy_history) || !cap_up[k];
        if (!busy_chan && !(|busy_history))
          train_report[k] <= report;
      end

    capture_lane #(
      .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)
    ) lane (
      .clk (cap_clk[k]), .rst_n (lane_rst_n),
      .data_bits (data_bits[k]), .frame_bits (frame_bits[k]), .pps_bits (pps_bits[k]),
      .config_word (config_in), .config_avail, .config_take,
      .write_en, .write_word, .write_ready, .frame_locked (frame_locked[k])
    );

    // capk to chan, samples and 1PPS status
    cdc_fifo #(
      .WIDTH ($bits(fifo_word_t)), .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
    ) capture_fifo (
      .write_clk (cap_clk[k]), .write_rst_n (cap_rst_n),
      .write_en, .write_data (write_word), .write_ready, .write_level (),
      .read_clk (chan_clk), .read_rst_n (chan_rst_n && !fifo_clear[k]),
      .read_en (fifo_take), .read_data (fifo_word), .read_avail (fifo_avail), .read_level (level[k])
    );

    // Two-word queue in front of the release logic, head first. The FIFO is
    // popped whenever the second place is free, a decision taken from flops
    // only, so the release logic's pop never reaches the FIFO pointers. A
    // running channel pops every cycle and keeps the second place empty.
    fifo_word_t next_word;
    logic       next_held;

    assign fifo_take = fifo_avail && !next_held && !fifo_clear[k];

    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) begin
        avail[k]  <= 1'b0;
        next_held <= 1'b0;
      end else if (fifo_clear[k]) begin
        avail[k]  <= 1'b0;
        next_held <= 1'b0;
      end else begin
        avail[k]  <= next_held || fifo_take || (avail[k] && !read_en[k]);
        next_held <= !read_en[k] && (next_held || (avail[k] && fifo_take));
      end

    always_ff @(posedge chan_clk) begin
      if (fifo_take)
        next_word <= fifo_word;
      if (read_en[k] || !avail[k])
        head[k] <= (read_en[k] && next_held) ? next_word : fifo_word;
    end

    // chan to capk, offsets and realignment
    cdc_fifo #(
      .WIDTH ($bits(config_word_t)), .DEPTH_LOG2 (2)
    ) config_fifo (
      .write_clk (chan_clk), .write_rst_n (chan_rst_n),
      .write_en (config_push[k]), .write_data (config_out[k]), .write_ready (config_ready[k]),
      .write_level (),
      .read_clk (cap_clk[k]), .read_rst_n (cap_rst_n),
      .read_en (config_take), .read_data (config_in), .read_avail (config_avail), .read_level ()
    );
  end

  // ==========================================================================
  // Time of day into chan
  // ==========================================================================
  localparam int QUARTER_SECOND = SAMPLES_PER_SECOND / 16;   // ctrl cycles

  typedef struct packed {
    logic [31:0] second;
    logic        known;
    logic        fresh;
  } tod_word_t;

  tod_word_t tod_ctrl, tod_sent, tod_chan, tod_in;
  logic [$clog2(QUARTER_SECOND):0] tod_age;
  logic [31:0] tod_last;
  logic        tod_ready, tod_ready_last, tod_push, tod_avail;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      tod_last <= '0;
      tod_age  <= ($clog2(QUARTER_SECOND)+1)'(QUARTER_SECOND);
    end else begin
      tod_last <= tod_second;
      if (tod_second != tod_last)
        tod_age <= '0;
      else if (tod_age != ($clog2(QUARTER_SECOND)+1)'(QUARTER_SECOND))
        tod_age <= tod_age + 1'b1;
    end

  assign tod_ctrl.second = tod_second;
  assign tod_ctrl.known  = tod_known;
  assign tod_ctrl.fresh  = tod_age != ($clog2(QUARTER_SECOND)+1)'(QUARTER_SECOND);

  // Resend after either side's reset, because the FIFO then empties
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      tod_sent       <= '0;
      tod_ready_last <= 1'b0;
    end else begin
      tod_ready_last <= tod_ready;
      if (tod_push) tod_sent <= tod_ctrl;
    end

  assign tod_push = tod_ready && (tod_ctrl != tod_sent || !tod_ready_last);

  cdc_fifo #(
    .WIDTH ($bits(tod_word_t)), .DEPTH_LOG2 (2)
  ) tod_fifo (
    .write_clk (ctrl_clk), .write_rst_n (ctrl_rst_n),
    .write_en (tod_push), .write_data (tod_ctrl), .write_ready (tod_ready), .write_level (),
    .read_clk (chan_clk), .read_rst_n (chan_rst_n),
    .read_en (tod_avail), .read_data (tod_in), .read_avail (tod_avail), .read_level ()
  );

  always_ff @(posedge chan_clk or negedge chan_rst_n)
    if (!chan_rst_n)    tod_chan <= '0;
    else if (tod_avail) tod_chan <= tod_in;

  // ==========================================================================
  // Release
  // ==========================================================================

  for (genvar k = 0; k < 4; k++) begin : g_up_sync
    logic up;

    always_ff @(posedge cap_clk[k] or negedge g_lane[k].cap_rst_n)
      if (!g_lane[k].cap_rst_n) up <= 1'b0;
      else                      up <= 1'b1;

    sync_bit up_sync (.clk (chan_clk), .rst_n (chan_rst_n), .d (up), .q (cap_up[k]));
  end

  logic       released, second_known;
  logic [3:0] running, joined, lost_event, refused_event;
  logic [3:0][7:0] arrival;
  logic [3:0][FIFO_DEPTH_LOG2:0] level_reference, level_now;

  capture_release #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)
  ) release_logic (
    .clk (chan_clk), .rst_n (chan_rst_n),
    .head, .avail, .level, .read_en, .fifo_clear,
    .realign,
    .tod_second (tod_chan.second), .tod_known (tod_chan.known), .tod_fresh (tod_chan.fresh),
    .chan_in, .chan_second, .channel_lost,
    .released, .second_known, .running, .joined, .lost_event, .refused_event,
    .arrival, .level_reference, .level_now
  );

  // ==========================================================================
  // Per-channel status
  // ==========================================================================
  // The release decisions are registered here before they reach the status
  // flags and counters, so those sit a cycle behind the channel states and
  // can be placed by their own converter.
  typedef struct packed {
    logic       pps;
    logic       aligned;
    logic [1:0] pps_phase;
    pps_check_t pps_check;
  } taken_word_t;

  logic [3:0]        taken, lost_seen, refused_seen;
  taken_word_t [3:0] taken_word;

  logic [3:0]       aligned, sticky_lost, sticky_marginal, sticky_mismatch, sticky_refused;
  logic [3:0][1:0]  pps_phase;
  pps_check_t [3:0] pps_check;
  logic [3:0][15:0] loss_count, refusal_count;
  logic [3:0]       config_dirty, realign_pending, retrain_pending, config_ready_last;
  logic [3:0]       config_write, retrain_write, status_clear, counter_clear;
  logic [3:0][3:0]  status_clear_bits;

  for (genvar k = 0; k < 4; k++) begin : g_status
    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) begin
        taken[k]        <= 1'b0;
        lost_seen[k]    <= 1'b0;
        refused_seen[k] <= 1'b0;
      end else begin
        taken[k]        <= read_en[k] && avail[k];
        lost_seen[k]    <= lost_event[k];
        refused_seen[k] <= refused_event[k];
      end

    always_ff @(posedge chan_clk) begin
      taken_word[k].pps       <= head[k].pps;
      taken_word[k].aligned   <= head[k].aligned;
      taken_word[k].pps_phase <= head[k].pps_phase;
      taken_word[k].pps_check <= head[k].pps_check;
    end

    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) begin
        aligned[k]         <= 1'b0;
        pps_phase[k]       <= '0;
        pps_check[k]       <= PPS_TAKEN;
        sticky_lost[k]     <= 1'b0;
        sticky_marginal[k] <= 1'b0;
        sticky_mismatch[k] <= 1'b0;
        sticky_refused[k]  <= 1'b0;
        loss_count[k]      <= '0;
        refusal_count[k]   <= '0;
      end else begin
        if (taken[k]) begin
          aligned[k] <= taken_word[k].aligned;
          if (taken_word[k].pps) begin
            pps_phase[k] <= taken_word[k].pps_phase;
            pps_check[k] <= taken_word[k].pps_check;
          end
        end

        if (status_clear[k]) begin
          if (status_clear_bits[k][0]) sticky_lost[k]     <= 1'b0;
          if (status_clear_bits[k][1]) sticky_marginal[k] <= 1'b0;
          if (status_clear_bits[k][2]) sticky_mismatch[k] <= 1'b0;
          if (status_clear_bits[k][3]) sticky_refused[k]  <= 1'b0;
        end
        if (lost_seen[k]) sticky_lost[k] <= 1'b1;
        if (taken[k] && taken_word[k].pps && taken_word[k].pps_check == PPS_MARGINAL)
          sticky_marginal[k] <= 1'b1;
        if (taken[k] && taken_word[k].pps && taken_word[k].pps_check == PPS_MISMATCH)
          sticky_mismatch[k] <= 1'b1;
        if (refused_seen[k]) sticky_refused[k] <= 1'b1;

        if (counter_clear[k]) begin
          loss_count[k]    <= '0;
          refusal_count[k] <= '0;
        end else begin
          if (lost_seen[k] && loss_count[k] != '1)       loss_count[k]    <= loss_count[k] + 1'b1;
          if (refused_seen[k] && refusal_count[k] != '1) refusal_count[k] <= refusal_count[k] + 1'b1;
        end
      end

    // Configuration and realignment requests go to capk whenever the FIFO
    // takes them, and again after either side's reset has emptied it.
    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) begin
        config_dirty[k]      <= 1'b1;
        realign_pending[k]   <= 1'b1;
        retrain_pending[k]   <= 1'b0;
        config_ready_last[k] <= 1'b0;
      end else begin
        config_ready_last[k] <= config_ready[k];
        if (config_push[k]) begin
          config_dirty[k]    <= 1'b0;
          realign_pending[k] <= 1'b0;
          retrain_pending[k] <= 1'b0;
        end
        if (retrain_write[k])
          retrain_pending[k] <= 1'b1;
        if (config_write[k] || (config_ready[k] && !config_ready_last[k]))
          config_dirty[k] <= 1'b1;
        if (realign[k])
          realign_pending[k] <= 1'b1;
      end

    assign config_push[k] = config_ready[k] && (config_dirty[k] || realign_pending[k] || retrain_pending[k]);
    assign config_out[k].retrain     = retrain_pending[k];
    assign config_out[k].trim_offset = trim_offset[k];
    assign config_out[k].realign     = realign_pending[k];
    assign config_out[k].boundary    = boundary[k];
    assign config_out[k].offset      = offset[k];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  // A request takes four cycles: a copy of it is registered by each
  // converter's own registers and by the shared registers before any decode,
  // the decoded request and the read word are registered there, and the words
  // are merged into the response. The bus request comes from the middle of the
  // die and the converters sit at its edges, so no path carries the request
  // across the die into a decode or a read multiplexer.
  typedef struct packed {
    logic        write;
    logic        trim;       // decoded with the copy, one level less in the read
    logic [6:4]  kind;
    logic [2:0]  index;
    logic [11:0] data;
  } local_request_t;

  // Register classes of one address
  function automatic logic is_trim(input logic [11:5] bits);
    return bits == '0;
  endfunction

  function automatic logic is_channel(input logic [11:2] bits);
    return bits[11:7] == '0 && ((bits[6:4] >= 3'd2 && bits[6:4] <= 3'd5) || bits[6:4] == 3'd7) && bits[3:2] == '0;
  endfunction

  // The register classes are decoded once ahead of the copies, so a copy by a
  // converter decodes only the channel bits that pick its converter
  typedef struct packed {
    logic        stb;
    logic        write;
    logic        trim;       // is_trim of the address
    logic        channel;    // is_channel of the address
    logic [11:0] address;
    logic [11:0] data;
  } bus_copy_t;

  function automatic logic addressed(input logic trim, input logic channel_class,
                                     input logic [1:0] trim_bits, input logic [1:0] channel_bits,
                                     input logic [1:0] channel);
    return (trim && trim_bits == channel) || (channel_class && channel_bits == channel);
  endfunction

  local_request_t [3:0] request;
  logic [3:0]           request_stb;
  logic [3:0][31:0]     read_word;
  bus_copy_t [4:0]      bus;

  // Copies of the bus request, four by the converters and one shared
  for (genvar k = 0; k < 5; k++) begin : g_bus
    register_copy #(.WIDTH ($bits(bus_copy_t))) bus_copy (
      .clk (chan_clk), .rst_n (chan_rst_n),
      .d ({reg_req.stb, reg_req.write, is_trim(reg_req.address[11:5]),
           is_channel(reg_req.address[11:2]), reg_req.address[11:0], reg_req.data[11:0]}),
      .q (bus[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_register
    logic [2:0]      input_index;
    logic [5:0][6:0] report_taps;

    assign input_index = request[k].index;
    assign report_taps = train_report[k].taps;

    // Request copy. Loaded only when this converter is addressed, which also
    // keeps synthesis from merging the four copies into one. The decode sits
    // inside the flop blocks, because Verilator 5.046 evaluated a separate
    // decode net a cycle late.
    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) request_stb[k] <= 1'b0;
      else             request_stb[k] <= bus[k].stb && addressed(bus[k].trim, bus[k].channel,
                                                               bus[k].address[4:3],
                                                               bus[k].address[1:0], 2'(k));

    always_ff @(posedge chan_clk)
      if (bus[k].stb && addressed(bus[k].trim, bus[k].channel, bus[k].address[4:3],
                                  bus[k].address[1:0], 2'(k))) begin
        request[k].write   <= bus[k].write;
        request[k].trim    <= bus[k].trim;
        request[k].kind    <= bus[k].address[6:4];
        request[k].index   <= bus[k].address[2:0];
        request[k].data    <= bus[k].data;
      end

    // Configuration writes are gated by the reset level, because a request in
    // reset gets no acknowledge and must change nothing. The gate stays inside
    // the block, because Verilator 5.046 updated a separate gate net only when
    // the reset changed, which lost every write in simulation.
    always_ff @(posedge chan_clk)
      if (chan_rst_n && request_stb[k] && request[k].write) begin
        if (request[k].trim && input_index <= 3'd5)
          trim_offset[k][input_index] <= request[k].data[6:0];
        if (request[k].kind == 3'd2) begin
          offset[k]   <= request[k].data[7:0];
          boundary[k] <= request[k].data[8];
        end
      end

    // Strobes, clears and read word
    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) begin
        config_write[k]      <= 1'b0;
        retrain_write[k]     <= 1'b0;
        status_clear[k]      <= 1'b0;
        status_clear_bits[k] <= '0;
        counter_clear[k]     <= 1'b0;
        read_word[k]         <= '0;
      end else begin
        config_write[k]  <= 1'b0;
        retrain_write[k] <= 1'b0;
        status_clear[k]  <= 1'b0;
        counter_clear[k] <= 1'b0;
        read_word[k]     <= '0;

        if (request_stb[k]) begin
          if (request[k].trim) begin
            if (input_index <= 3'd5) begin
              if (request[k].write) config_write[k] <= 1'b1;
              else read_word[k] <= {train_busy[k], 16'd0, report_taps[input_index], 1'b0,
                                    trim_offset[k][input_index]};
            end
          end else begin
            case (request[k].kind)
              3'd2: if (request[k].write) config_write[k] <= 1'b1;
                    else read_word[k] <= {23'd0, boundary[k], offset[k]};
              3'd3: if (request[k].write) begin
                      status_clear[k]      <= 1'b1;
                      status_clear_bits[k] <= request[k].data[11:8];
                    end else begin
                      read_word[k] <= status_word(k);
                    end
              3'd4: if (!request[k].write)
                      read_word[k] <= {3'd0, level_reference[k], 3'd0, level_now[k], 8'd0, arrival[k]};
              3'd5: if (request[k].write) counter_clear[k] <= 1'b1;
                    else read_word[k] <= {refusal_count[k], loss_count[k]};
              default: if (request[k].write) retrain_write[k] <= request[k].data[0];
                       else read_word[k] <= {13'd0, train_busy[k], train_report[k].both,
                                             train_report[k].found, 1'b0, train_report[k].width,
                                             1'b0, train_report[k].centre};
            endcase
          end
        end
      end
  end

  // Shared registers, acknowledge and errors
  logic        shared_stb, shared_write, shared_trim, shared_channel;
  logic [11:0] shared_address;
  logic        answer, answer_error;
  logic [31:0] answer_word;

  always_ff @(posedge chan_clk or negedge chan_rst_n)
    if (!chan_rst_n) begin
      shared_stb     <= 1'b0;
      shared_write   <= 1'b0;
      shared_address <= '0;
      shared_trim    <= 1'b0;
      shared_channel <= 1'b0;
      answer         <= 1'b0;
      answer_error   <= 1'b0;
      answer_word    <= '0;
      reg_rsp        <= '0;
    end else begin
      shared_stb     <= bus[4].stb;
      shared_write   <= bus[4].write;
      shared_address <= bus[4].address;
      shared_trim    <= bus[4].trim;
      shared_channel <= bus[4].channel;

      answer       <= shared_stb;
      answer_error <= 1'b0;
      answer_word  <= '0;
      if (shared_stb) begin
        if (shared_trim)
          answer_error <= shared_address[2:0] > 3'd5;
        else if (shared_channel)
          answer_error <= shared_write && shared_address[6:4] == 3'd4;
        else if (shared_address == 12'h060)
          if (shared_write) answer_error <= 1'b1;
          else answer_word <= {28'd0, tod_chan.fresh, tod_chan.known, second_known, released};
        else if (shared_address == 12'h061)
          if (shared_write) answer_error <= 1'b1;
          else answer_word <= chan_second;
        else
          answer_error <= 1'b1;
      end

      reg_rsp.ack   <= answer;
      reg_rsp.error <= answer_error;
      reg_rsp.data  <= answer_word | read_word[0] | read_word[1] | read_word[2] | read_word[3];
    end

  function automatic logic [31:0] status_word(input int channel);
    return {3'd0, level_reference[channel], 3'd0, level_now[channel], 4'd0,
            sticky_refused[channel], sticky_mismatch[channel], sticky_marginal[channel],
            sticky_lost[channel], pps_check[channel], pps_phase[channel], cap_up[channel],
            joined[channel], running[channel], aligned[channel]};
  endfunction

endmodule
