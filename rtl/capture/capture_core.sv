// ============================================================================
// capture_core.sv : capture logic behind the I/O primitives
// ============================================================================

module capture_core
  import olr_pkg::*, capture_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD
) (
  // gearbox outputs per converter, bit 0 earliest
  input  logic [3:0]             cap_clk,
  input  logic [3:0][3:0][3:0]   data_bits,
  input  logic [3:0][3:0]        frame_bits,
  input  logic [3:0][3:0]        pps_bits,
  input  logic [3:0]             cap_reset_request,
  output logic [3:0]             frame_locked,       // capture domains

  // delay trims
  output logic                   trim_loadn,
  output logic                   trim_direction,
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
  // Trims, offsets and boundaries have no reset, so a chan reset caused by a
  // reference outage keeps what the host set. They take these values when the
  // device is configured.
  logic [23:0][6:0]     trim_target = {24{7'(TRIM_START)}};
  logic [3:0][7:0]      offset      = '0;
  logic [3:0]           boundary    = '0;

  // ==========================================================================
  // Capture lanes
  // ==========================================================================
  logic [23:0][6:0]          trim_current;
  logic [23:0]               trim_written;

  fifo_word_t [3:0]          head;
  logic [3:0]                avail, read_en, fifo_clear;
  logic [3:0][FIFO_DEPTH_LOG2:0] level;

  logic [3:0]                config_ready, realign;
  config_word_t [3:0]        config_out;
  logic [3:0]                config_push;
  logic [3:0]                config_write;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic            cap_rst_n;
    fifo_word_t      write_word;
    logic            write_en, write_ready;
    config_word_t    config_in;
    logic            config_avail, config_take;
    fifo_word_t      fifo_word;
    logic            fifo_avail, fifo_take;

    reset_sync cap_reset (
      .clk (cap_clk[k]), .async_rst_n (!cap_reset_request[k]), .rst_n (cap_rst_n)
    );

    capture_lane #(
      .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND)
    ) lane (
      .clk (cap_clk[k]), .rst_n (cap_rst_n),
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
  logic [3:0] cap_up;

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
  // Delay trims
  // ==========================================================================
  logic [23:0] move_flat;

  capture_trim #(.INPUTS (24), .START (TRIM_START)) trims (
    .clk (chan_clk), .rst_n (chan_rst_n),
    .target (trim_target), .written (trim_written), .current (trim_current),
    .loadn (trim_loadn), .direction (trim_direction), .move (move_flat)
  );

  assign trim_move = move_flat;

  // ==========================================================================
  // Per-channel status
  // ==========================================================================
  logic [3:0]       aligned, sticky_lost, sticky_marginal, sticky_mismatch, sticky_refused;
  logic [3:0][1:0]  pps_phase;
  pps_check_t [3:0] pps_check;
  logic [3:0][15:0] loss_count, refusal_count;
  logic [3:0]       config_dirty, realign_pending, config_ready_last;
  logic [3:0]       status_clear;
  logic [3:0][3:0]  status_clear_bits;
  logic [3:0]       counter_clear;

  for (genvar k = 0; k < 4; k++) begin : g_status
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
        if (read_en[k] && avail[k]) begin
          aligned[k] <= head[k].aligned;
          if (head[k].pps) begin
            pps_phase[k] <= head[k].pps_phase;
            pps_check[k] <= head[k].pps_check;
          end
        end

        if (status_clear[k]) begin
          if (status_clear_bits[k][0]) sticky_lost[k]     <= 1'b0;
          if (status_clear_bits[k][1]) sticky_marginal[k] <= 1'b0;
          if (status_clear_bits[k][2]) sticky_mismatch[k] <= 1'b0;
          if (status_clear_bits[k][3]) sticky_refused[k]  <= 1'b0;
        end
        if (lost_event[k]) sticky_lost[k] <= 1'b1;
        if (read_en[k] && avail[k] && head[k].pps && head[k].pps_check == PPS_MARGINAL)
          sticky_marginal[k] <= 1'b1;
        if (read_en[k] && avail[k] && head[k].pps && head[k].pps_check == PPS_MISMATCH)
          sticky_mismatch[k] <= 1'b1;
        if (refused_event[k]) sticky_refused[k] <= 1'b1;

        if (counter_clear[k]) begin
          loss_count[k]    <= '0;
          refusal_count[k] <= '0;
        end else begin
          if (lost_event[k] && loss_count[k] != '1)       loss_count[k]    <= loss_count[k] + 1'b1;
          if (refused_event[k] && refusal_count[k] != '1) refusal_count[k] <= refusal_count[k] + 1'b1;
        end
      end

    // Configuration and realignment requests go to capk whenever the FIFO
    // takes them, and again after either side's reset has emptied it.
    always_ff @(posedge chan_clk or negedge chan_rst_n)
      if (!chan_rst_n) begin
        config_dirty[k]      <= 1'b1;
        realign_pending[k]   <= 1'b1;
        config_ready_last[k] <= 1'b0;
      end else begin
        config_ready_last[k] <= config_ready[k];
        if (config_push[k]) begin
          config_dirty[k]    <= 1'b0;
          realign_pending[k] <= 1'b0;
        end
        if (config_write[k] || (config_ready[k] && !config_ready_last[k]))
          config_dirty[k] <= 1'b1;
        if (realign[k])
          realign_pending[k] <= 1'b1;
      end

    assign config_push[k] = config_ready[k] && (config_dirty[k] || realign_pending[k]);
    assign config_out[k].realign  = realign_pending[k];
    assign config_out[k].boundary = boundary[k];
    assign config_out[k].offset   = offset[k];
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic [11:0] address;
  logic [2:0]  input_index;
  logic [1:0]  channel;
  logic [3:0][5:0][6:0] targets_by_channel, currents_by_channel;
  logic [5:0][6:0]      channel_target, channel_current;

  assign address     = reg_req.address[11:0];
  assign channel     = address[4:3] ;
  assign input_index = address[2:0];

  // Trims are kept flat, as capture_trim takes them, and written in loops so
  // that no select on them has two variable indices
  assign targets_by_channel  = trim_target;
  assign currents_by_channel = trim_current;
  assign channel_target      = targets_by_channel[channel];
  assign channel_current     = currents_by_channel[channel];

  // Configuration writes are gated by the reset level, because a request in
  // reset gets no acknowledge and must change nothing. The gate stays inside
  // the block, because Verilator 5.046 updated a separate gate net only when
  // the reset changed, which lost every write in simulation.
  always_ff @(posedge chan_clk)
    if (chan_rst_n && reg_req.stb && reg_req.write)
      casez (address)
        12'b0000_000?_????:
          for (int c = 0; c < 4; c++)
            for (int i = 0; i < 6; i++)
              if (channel == 2'(c) && input_index == 3'(i)) trim_target[6*c + i] <= reg_req.data[6:0];

        12'b0000_0010_00??: begin
          offset[address[1:0]]   <= reg_req.data[7:0];
          boundary[address[1:0]] <= reg_req.data[8];
        end

        default: ;
      endcase

  // Responses, strobes and clears
  always_ff @(posedge chan_clk or negedge chan_rst_n)
    if (!chan_rst_n) begin
      reg_rsp           <= '0;
      trim_written      <= '0;
      config_write      <= '0;
      status_clear      <= '0;
      status_clear_bits <= '0;
      counter_clear     <= '0;
    end else begin
      reg_rsp       <= '0;
      trim_written  <= '0;
      config_write  <= '0;
      status_clear  <= '0;
      counter_clear <= '0;

      if (reg_req.stb) begin
        reg_rsp.ack <= 1'b1;
        casez (address)
          // trims, 8 words per channel
          12'b0000_000?_????: begin
            if (input_index > 3'd5) reg_rsp.error <= 1'b1;
            else if (reg_req.write) begin
              for (int c = 0; c < 4; c++)
                for (int i = 0; i < 6; i++)
                  if (channel == 2'(c) && input_index == 3'(i)) trim_written[6*c + i] <= 1'b1;
            end else reg_rsp.data <= {channel_current[input_index] != channel_target[input_index],
                                      16'd0, channel_current[input_index], 1'b0,
                                      channel_target[input_index]};
          end

          // sample offset and decision boundary
          12'b0000_0010_00??: begin
            if (reg_req.write) config_write[address[1:0]] <= 1'b1;
            else reg_rsp.data <= {23'd0, boundary[address[1:0]], offset[address[1:0]]};
          end

          // status, sticky bits cleared by writing ones
          12'b0000_0011_00??: begin
            if (reg_req.write) begin
              status_clear[address[1:0]]      <= 1'b1;
              status_clear_bits[address[1:0]] <= reg_req.data[11:8];
            end else begin
              reg_rsp.data <= status_word(address[1:0]);
            end
          end

          // arrival and FIFO levels
          12'b0000_0100_00??: begin
            if (reg_req.write) reg_rsp.error <= 1'b1;
            else reg_rsp.data <= {3'd0, level_reference[address[1:0]], 3'd0, level_now[address[1:0]],
                                  8'd0, arrival[address[1:0]]};
          end

          // loss and refused-join counters, cleared by any write
          12'b0000_0101_00??: begin
            if (reg_req.write) counter_clear[address[1:0]] <= 1'b1;
            else reg_rsp.data <= {refusal_count[address[1:0]], loss_count[address[1:0]]};
          end

          12'h060: begin
            if (reg_req.write) reg_rsp.error <= 1'b1;
            else reg_rsp.data <= {28'd0, tod_chan.fresh, tod_chan.known, second_known, released};
          end

          12'h061: begin
            if (reg_req.write) reg_rsp.error <= 1'b1;
            else reg_rsp.data <= chan_second;
          end

          default: reg_rsp.error <= 1'b1;
        endcase
      end
    end

  function automatic logic [31:0] status_word(input logic [1:0] k);
    return {3'd0, level_reference[k], 3'd0, level_now[k], 4'd0,
            sticky_refused[k], sticky_mismatch[k], sticky_marginal[k], sticky_lost[k],
            pps_check[k], pps_phase[k], cap_up[k], joined[k], running[k], aligned[k]};
  endfunction

endmodule
