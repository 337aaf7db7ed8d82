// ============================================================================
// capture_release.sv : epoch alignment, release and loss of four channels
// ============================================================================

module capture_release
  import olr_pkg::*, capture_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // capture FIFO read sides
  input  fifo_word_t [3:0]           head,
  input  logic [3:0]                 avail,
  input  logic [3:0][FIFO_DEPTH_LOG2:0] level,
  output logic [3:0]                 read_en,
  output logic [3:0]                 fifo_clear,

  // realignment requests
  output logic [3:0]                 realign,

  // time of day, latest value seen in chan
  input  logic [31:0]                tod_second,
  input  logic                       tod_known,
  input  logic                       tod_fresh,     // changed within the last quarter second

  // channelizer inputs
  output chan_in_t [3:0]             chan_in,
  output logic [31:0]                chan_second,
  output logic [3:0]                 channel_lost,

  // status
  output logic                       released,
  output logic                       second_known,
  output logic [3:0]                 running,
  output logic [3:0]                 joined,
  output logic [3:0]                 lost_event,
  output logic [3:0]                 refused_event,
  output logic [3:0][7:0]            arrival,
  output logic [3:0][FIFO_DEPTH_LOG2:0] level_reference,
  output logic [3:0][FIFO_DEPTH_LOG2:0] level_now
);

  localparam int CYCLES_PER_SECOND = SAMPLES_PER_SECOND / 2;
  localparam int PHASE_BITS        = $clog2(CYCLES_PER_SECOND);

  // --------------------------------------------------------------------------
  // Common count
  // --------------------------------------------------------------------------
  logic                  releasing;
  logic [PHASE_BITS-1:0] phase, phase_now;
  logic                  phase_zero, at_zero, second_start;
  logic [7:0]            remaining;

  assign phase_now    = releasing ? '0 : phase;
  assign at_zero      = releasing || phase_zero;
  assign second_start = (released || releasing) && at_zero;
  assign remaining    = 8'(CYCLES_PER_SECOND) - 8'(phase_now);

  // Flags for the next cycle's phase, so no wide compare follows the release
  // mux. The compares themselves are taken a cycle ahead into phase_last and
  // join_span, so the flags reach the channels' copies through two LUTs.
  logic phase_zero_next, join_open_next;
  logic phase_last, join_span;

  assign phase_zero_next = !releasing && phase_last;
  assign join_open_next  = !releasing && join_span;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phase      <= '0;
      phase_zero <= 1'b1;
      phase_last <= 1'b0;
      join_span  <= 1'b0;
    end else begin
      phase      <= (phase_now == PHASE_BITS'(CYCLES_PER_SECOND - 1)) ? '0 : phase_now + 1'b1;
      phase_zero <= phase_zero_next;
      phase_last <= phase_now == PHASE_BITS'(CYCLES_PER_SECOND - 2);
      join_span  <= phase_now >= PHASE_BITS'(CYCLES_PER_SECOND - JOIN_EARLIEST - 2) &&
                    phase_now <= PHASE_BITS'(CYCLES_PER_SECOND - JOIN_LATEST - 2);
    end

  // --------------------------------------------------------------------------
  // Channel states
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {FLUSH, WAIT, HELD, RUN} channel_state_t;

  channel_state_t [3:0] state;
  logic [3:0]           epoch_head, arrive, join_now, discard, loss, settled_now, active;
  logic [3:0]           held_new;
  logic [3:0][1:0]      settle;
  logic [3:0][2:0]      clearing;
  logic [3:0]           level_fault;
  logic [3:0][FIFO_DEPTH_LOG2:0] level_high, level_low;

  logic       window_open;
  logic [2:0] window_count;
  logic [2:0] release_timer;

  // The shared logic takes the channels' arrivals and activity from registers,
  // a cycle after the channels decided them, so no path gathers the four
  // channels and returns to them in one cycle. The rules below are written
  // for that delay (see the release section of the specification).
  logic       arrived_any, active_any;

  // Copies of the shared flags by channel. The shared logic sits between the
  // four converters, so each channel reads copies registered from the shared
  // next values, which its own converter's logic can have beside it. They
  // equal the shared flags in every cycle. The next values depend on shared
  // registers only.
  logic       releasing_next, released_next, window_open_next;
  logic [2:0] window_count_next;
  logic [3:0] zero_copy, released_copy, arrive_copy, join_copy, pop_copy, dissolve_copy;

  for (genvar k = 0; k < 4; k++) begin : g_channel
    assign epoch_head[k] = avail[k] && head[k].data.valid && head[k].data.epoch;

    // at_zero, released, the arrival and join windows, the release pop of the
    // group and a dissolved group. The shared window count starts a cycle
    // after the first arrival, so arrivals 0 to 3 end one count earlier.
    register_copy #(.WIDTH (6), .RESET_VALUE (6'b101001)) flag_copy (
      .clk, .rst_n,
      .d ({releasing_next || phase_zero_next,
           released_next,
           !released_next && (!window_open_next || window_count_next < 3'(GROUP_WINDOW - 1)),
           released_next && join_open_next,
           releasing_next,
           !released_next && !window_open_next && !releasing_next}),
      .q ({zero_copy[k], released_copy[k], arrive_copy[k], join_copy[k], pop_copy[k],
           dissolve_copy[k]})
    );

    // first or later arrival of a group before release
    assign arrive[k] = state[k] == WAIT && epoch_head[k] && arrive_copy[k];

    // joining a released group on the common count
    assign join_now[k] = state[k] == WAIT && epoch_head[k] && join_copy[k];

    assign discard[k] = state[k] == WAIT && epoch_head[k] && !arrive[k] && !join_now[k];

    // running, held or joining in this cycle; the shared logic sees it in the next
    assign active[k] = state[k] == RUN || state[k] == HELD || join_now[k];

    assign settled_now[k] = settle[k] == 2'd3;

    // Level registered, then compared with bounds taken at release, so the
    // Gray decode and the compare sit in different cycles. A frequency error
    // moves the level far slower than this.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        level_now[k]   <= '0;
        level_fault[k] <= 1'b0;
      end else begin
        level_now[k]   <= level[k];
        level_fault[k] <= settled_now[k] && state[k] == RUN &&
                          (level_now[k] > level_high[k] || level_now[k] < level_low[k]);
      end

    always_comb begin
      loss[k] = 1'b0;
      if (state[k] == RUN) begin
        if (!avail[k] || !head[k].data.valid) loss[k] = 1'b1;
        if (head[k].data.epoch != zero_copy[k]) loss[k] = 1'b1;
        if (level_fault[k]) loss[k] = 1'b1;
      end
    end

    always_comb begin
      case (state[k])
        FLUSH:   read_en[k] = avail[k] && clearing[k] == '0;
        WAIT:    read_en[k] = avail[k] && (!epoch_head[k] || discard[k]);
        // Every held channel that did not join is a member of the group: no
        // arrival can fall in the cycle that decides the release
        HELD:    read_en[k] = (!joined[k] && pop_copy[k]) ||
                              (joined[k] && released_copy[k] && zero_copy[k]);
        RUN:     read_en[k] = avail[k];
        default: read_en[k] = 1'b0;
      endcase
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        state[k]           <= FLUSH;
        joined[k]          <= 1'b0;
        held_new[k]        <= 1'b0;
        arrival[k]         <= '0;
        settle[k]          <= '0;
        level_reference[k] <= '0;
        level_high[k]      <= '0;
        level_low[k]       <= '0;
        clearing[k]        <= '0;
      end else begin
        // the FIFO reset comes straight from a flop
        if (state[k] == RUN && loss[k])
          clearing[k] <= 3'b111;
        else
          clearing[k] <= clearing[k] >> 1;

        held_new[k] <= arrive[k];

        case (state[k])
          FLUSH: if (clearing[k] == '0 && avail[k] && !head[k].data.valid) state[k] <= WAIT;
          WAIT: begin
            if (arrive[k]) begin
              state[k]   <= HELD;
              joined[k]  <= 1'b0;
              arrival[k] <= window_open ? 8'(window_count) + 8'd1 :
                            arrived_any ? 8'd1 : 8'd0;
            end else if (join_now[k]) begin
              state[k]   <= HELD;
              joined[k]  <= 1'b1;
              arrival[k] <= remaining;
            end
          end
          HELD: begin
            if (read_en[k])
              state[k] <= RUN;
            else if (dissolve_copy[k] && !held_new[k])
              // the copy of the first held cycle predates this arrival
              state[k] <= WAIT;
            else if (joined[k] && !released_copy[k])
              state[k] <= WAIT;
          end
          RUN: if (loss[k]) state[k] <= FLUSH;
          default: state[k] <= FLUSH;
        endcase

        if (state[k] != RUN || loss[k])
          settle[k] <= '0;
        else if (!settled_now[k])
          settle[k] <= settle[k] + 1'b1;

        if (state[k] == RUN && settle[k] == 2'd2) begin
          level_reference[k] <= level_now[k];
          level_high[k]      <= level_now[k] + (FIFO_DEPTH_LOG2+1)'(LEVEL_TOLERANCE);
          level_low[k]       <= (level_now[k] > (FIFO_DEPTH_LOG2+1)'(LEVEL_TOLERANCE)) ?
                                level_now[k] - (FIFO_DEPTH_LOG2+1)'(LEVEL_TOLERANCE) : '0;
        end
      end

    assign running[k]       = state[k] == RUN;
    assign lost_event[k]    = loss[k];
    assign refused_event[k] = discard[k] && released_copy[k];
    assign realign[k]       = loss[k];
    assign fifo_clear[k]    = clearing[k][0];
    assign channel_lost[k]  = state[k] != RUN;
  end

  // --------------------------------------------------------------------------
  // Group window and release
  // --------------------------------------------------------------------------
  // releasing is decoded a cycle ahead, as window_open && release_timer == 0
  // && !released of the next cycle, so the pops it drives start from a flop.
  // It waits until the arrival window has closed for the cycle it is decoded
  // in, since an arrival in that cycle reaches the shared logic a cycle later.
  assign releasing_next = window_open && !releasing && !released && !arrived_any &&
                          window_count >= 3'(GROUP_WINDOW - 1) && release_timer <= 3'd1;

  always_comb begin
    window_open_next  = window_open;
    window_count_next = window_count;
    released_next     = released;
    if (arrived_any)
      window_open_next = 1'b1;
    if (window_open && window_count != 3'd7)
      window_count_next = window_count + 1'b1;
    else if (!window_open)
      window_count_next = 3'd1;
    if (releasing) begin
      released_next    = 1'b1;
      window_open_next = 1'b0;
    end else if (released && !active_any) begin
      released_next = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) releasing <= 1'b0;
    else        releasing <= releasing_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      arrived_any <= 1'b0;
      active_any  <= 1'b0;
    end else begin
      arrived_any <= |arrive;
      active_any  <= |active;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      released      <= 1'b0;
      window_open   <= 1'b0;
      window_count  <= '0;
      release_timer <= '0;
    end else begin
      // 4 cycles from an arrival to its release, one of them before the
      // shared logic sees it
      if (arrived_any) begin
        release_timer <= 3'(RELEASE_DELAY - 2);
      end else if (release_timer != '0) begin
        release_timer <= release_timer - 1'b1;
      end

      window_open  <= window_open_next;
      window_count <= window_count_next;
      released     <= released_next;
    end

  // --------------------------------------------------------------------------
  // Second number
  // --------------------------------------------------------------------------
  // The time of day changes a few microseconds after its own 1PPS edge, and the
  // release follows the converters' edges by a similar time. A value that
  // changed in the last quarter second already names the new second.
  logic [31:0] second;
  logic [31:0] second_from_tod;

  assign second_from_tod = tod_fresh ? tod_second : tod_second + 1'b1;

  logic [31:0] second_next;
  logic        second_known_next;

  always_comb begin
    second_next       = second;
    second_known_next = second_known;
    if (releasing || (second_start && !second_known)) begin
      second_next       = second_from_tod;
      second_known_next = tod_known;
    end else if (second_start) begin
      second_next = second + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      second       <= '0;
      second_known <= 1'b0;
    end else begin
      second       <= second_next;
      second_known <= second_known_next;
    end

  // --------------------------------------------------------------------------
  // Channelizer inputs
  // --------------------------------------------------------------------------
  // A word is valid when its channel passes it and the second is known. The
  // two halves are registered apart and joined at the output: the channel's
  // half is decided by that channel's logic at its converter, the second by
  // the shared logic, and a flop holding both would need a path from the
  // shared logic through the channel's logic. second_known is the registered
  // second_known_next, so the word is the one that a single flop would hold.
  chan_in_t [3:0] chan_word;

  for (genvar k = 0; k < 4; k++) begin : g_chan_in
    always_comb begin
      chan_in[k]       = chan_word[k];
      chan_in[k].valid = chan_word[k].valid && second_known;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      chan_word   <= '0;
      chan_second <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        chan_in_t word;
        word.valid       = read_en[k] && (state[k] == RUN || state[k] == HELD) && !loss[k];
        word.frame_start = phase_now[5:0] == '0;
        word.epoch       = second_start;
        if (read_en[k] && (state[k] == RUN || state[k] == HELD) && !loss[k]) begin
          word.sample0 = head[k].data.sample0;
          word.sample1 = head[k].data.sample1;
        end else begin
          word.sample0 = '0;
          word.sample1 = '0;
        end
        chan_word[k] <= word;
      end
      chan_second <= second_next;
    end


endmodule
