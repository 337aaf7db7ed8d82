// ============================================================================
// capture_lane.sv : bit alignment, 1PPS epoch and re-pairing
// ============================================================================

module capture_lane
  import olr_pkg::*, capture_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD
) (
  input  logic             clk,
  input  logic             rst_n,

  // gearbox outputs, bit 0 earliest
  input  logic [3:0][3:0]  data_bits,
  input  logic [3:0]       frame_bits,
  input  logic [3:0]       pps_bits,

  // configuration from chan
  // the trim fields of the word are the eye search's
  // verilator lint_off UNUSEDSIGNAL
  input  config_word_t     config_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic             config_avail,
  output logic             config_take,

  // capture FIFO
  output logic             write_en,
  output fifo_word_t       write_word,
  input  logic             write_ready,
  output logic             frame_locked
);

  localparam int WORDS_PER_SECOND = SAMPLES_PER_SECOND / 2;
  localparam int POSITION_BITS    = $clog2(WORDS_PER_SECOND);
  localparam int LOCK_WORDS       = 16;

  // --------------------------------------------------------------------------
  // Input registers and bit history
  // --------------------------------------------------------------------------
  logic [5:0][3:0] word_now, word_last;
  logic [5:0][7:0] history;

  always_ff @(posedge clk) begin
    word_now  <= {pps_bits, frame_bits, data_bits};
    word_last <= word_now;
  end

  for (genvar i = 0; i < 6; i++) begin : g_history
    assign history[i] = {word_now[i], word_last[i]};
  end

  // --------------------------------------------------------------------------
  // Frame alignment
  // --------------------------------------------------------------------------
  // The frame pair reads 1,1,0,0 in time order at exactly one of the four bit
  // offsets, which also fixes the converter's even sample as the first of a word.
  logic [3:0] frame_match;
  logic [1:0] frame_offset, candidate;
  logic [$clog2(LOCK_WORDS)-1:0] lock_count;
  logic       aligned;

  for (genvar o = 0; o < 4; o++) begin : g_match
    assign frame_match[o] = history[4][o +: 4] == 4'b0011;
  end

  logic [1:0] matching_offset;
  always_comb begin
    matching_offset = 2'd0;
    for (int o = 3; o >= 0; o--)
      if (frame_match[o]) matching_offset = 2'(o);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      aligned      <= 1'b0;
      candidate    <= '0;
      frame_offset <= '0;
      lock_count   <= '0;
    end else if (aligned) begin
      if (!frame_match[frame_offset]) begin
        aligned    <= 1'b0;
        lock_count <= '0;
      end
    end else if (frame_match[candidate]) begin
      lock_count <= lock_count + 1'b1;
      if (&lock_count) begin
        aligned      <= 1'b1;
        frame_offset <= candidate;
      end
    end else begin
      candidate  <= matching_offset;
      lock_count <= '0;
    end

  // --------------------------------------------------------------------------
  // Aligned word
  // --------------------------------------------------------------------------
  logic [SAMPLE_BITS-1:0] early_sample, late_sample;
  logic [3:0]             pps_window;
  logic                   window_aligned;

  function automatic logic bit_at(input logic [7:0] bits, input logic [2:0] index);
    return bits[index];
  endfunction

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      early_sample[2*j+1] <= bit_at(history[j], {1'b0, frame_offset});
      early_sample[2*j]   <= bit_at(history[j], frame_offset + 3'd1);
      late_sample[2*j+1]  <= bit_at(history[j], frame_offset + 3'd2);
      late_sample[2*j]    <= bit_at(history[j], frame_offset + 3'd3);
    end
    pps_window <= history[5][{1'b0, frame_offset} +: 4];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) window_aligned <= 1'b0;
    else        window_aligned <= aligned && frame_match[frame_offset];

  // --------------------------------------------------------------------------
  // 1PPS edge
  // --------------------------------------------------------------------------
  // An edge is taken when the ball is high at its first instant and the two
  // after it, so a pulse of 7.5 ns or more is taken at every phase and a
  // glitch under 5 ns never. After a taken edge the ball must read low for a
  // whole word before the next one, so a bouncing pulse gives one edge.
  logic       pps_last_bit, edge_seen, edge_confirmed, armed, head_high;
  logic [3:0] rising, candidate_edge;
  logic [1:0] edge_phase, rising_phase;

  assign rising = pps_window & ~{pps_window[2:0], pps_last_bit};

  // rising instants followed by high instants within the word
  assign candidate_edge[0] = rising[0] && pps_window[1] && pps_window[2];
  assign candidate_edge[1] = rising[1] && pps_window[2] && pps_window[3];
  assign candidate_edge[2] = rising[2] && pps_window[3];
  assign candidate_edge[3] = rising[3];

  always_comb begin
    rising_phase = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (candidate_edge[b]) rising_phase = 2'(b);
  end

  // instants of the next word
  always_comb
    case (edge_phase)
      2'd2:    head_high = pps_window[0];
      2'd3:    head_high = pps_window[0] && pps_window[1];
      default: head_high = 1'b1;
    endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pps_last_bit <= 1'b1;
      edge_seen    <= 1'b0;
      edge_phase   <= '0;
      armed        <= 1'b0;
    end else begin
      pps_last_bit <= pps_window[3];
      edge_seen    <= window_aligned && armed && !edge_confirmed && |candidate_edge;
      edge_phase   <= rising_phase;
      if (edge_confirmed)
        armed <= 1'b0;
      else if (pps_window == 4'b0000)
        armed <= 1'b1;
    end

  assign edge_confirmed = edge_seen && head_high && window_aligned;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // The offset and boundary copies are host configuration and have no reset,
  // so a capture domain reset keeps them. No gate by the reset level is needed,
  // because the configuration FIFO is held empty while the domain is in reset.
  logic [7:0] sample_offset = '0;
  logic       boundary      = 1'b0;
  logic       realign_request, config_changed;

  assign config_take = config_avail;

  always_ff @(posedge clk)
    if (config_avail) begin
      sample_offset <= config_word.offset;
      boundary      <= config_word.boundary;
    end

  // A changed offset or boundary is first used by the next confirmed edge,
  // which is then checked without the one-sample tolerance.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      realign_request <= 1'b0;
      config_changed  <= 1'b0;
    end else begin
      realign_request <= config_avail && config_word.realign;
      if (config_avail && (config_word.offset != sample_offset || config_word.boundary != boundary))
        config_changed <= 1'b1;
      else if (edge_confirmed)
        config_changed <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Epoch countdown
  // --------------------------------------------------------------------------
  // The edge word is two words ahead of the re-pairing input, so the countdown
  // starts at the epoch's sample number counted from that input's early sample.
  logic [8:0] countdown, countdown_start;
  logic       counting, fire, fire_phase, strict_edge, early_drop;
  logic [1:0] fire_edge_phase;

  // Sample chosen from the first sampling instant after the edge, counted
  // from the edge word's early sample. The decision instant lies 1.25 ns
  // before a sample's clock edge with boundary 0 and 1.25 ns after it with 1.
  logic [2:0] decision_sample;
  assign decision_sample = (3'(edge_phase) + 3'd2 - 3'(boundary)) >> 1;
  assign countdown_start = 9'(decision_sample) + 9'(sample_offset);
  assign fire_phase      = countdown[0];

  // fire is decoded one cycle ahead of the word it marks
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counting        <= 1'b0;
      fire            <= 1'b0;
      countdown       <= '0;
      fire_edge_phase <= '0;
      strict_edge     <= 1'b0;
    end else if (edge_confirmed) begin
      counting        <= 1'b1;
      countdown       <= countdown_start;
      fire            <= countdown_start <= 9'd1;
      fire_edge_phase <= edge_phase;
      strict_edge     <= config_changed;
    end else if (fire || early_drop) begin
      counting <= 1'b0;
      fire     <= 1'b0;
    end else if (counting) begin
      countdown <= countdown - 9'd2;
      fire      <= countdown <= 9'd3;
    end

  // --------------------------------------------------------------------------
  // Delay line and re-pairing
  // --------------------------------------------------------------------------
  logic [SAMPLE_BITS-1:0] early_delay, late_delay, early_now, late_now, late_before;

  always_ff @(posedge clk) begin
    early_delay <= early_sample;
    late_delay  <= late_sample;
    early_now   <= early_delay;
    late_now    <= late_delay;
    late_before <= late_now;
  end

  // --------------------------------------------------------------------------
  // Seek and run
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {HUNT, SEEK, RUN} lane_state_t;

  lane_state_t                state;
  logic                       pairing, pending_take;
  logic [POSITION_BITS-1:0]   position;
  logic                       overflow;

  // counted epoch relative to the 1PPS decision, in samples
  logic                       pair_now, take_now, counted_epoch, epoch_now;
  logic                       at_epoch, before_epoch, after_epoch;
  logic signed [3:0]          offset_samples;
  logic                       near_count;
  pps_check_t                 check;

  assign counted_epoch = state == RUN && at_epoch;

  // The count's epoch lies within a word either side when the count agrees
  always_comb begin
    near_count     = 1'b0;
    offset_samples = '0;
    if (at_epoch) begin
      near_count     = 1'b1;
      offset_samples = 4'(fire_phase) + 4'(pairing);
    end else if (before_epoch) begin
      near_count     = 1'b1;
      offset_samples = 4'(fire_phase) - 4'sd2 + 4'(pairing);
    end else if (after_epoch) begin
      near_count     = 1'b1;
      offset_samples = 4'(fire_phase) + 4'sd2 + 4'(pairing);
    end
  end

  always_comb begin
    if (state != RUN)
      check = PPS_TAKEN;
    else if (near_count && offset_samples == 4'sd0)
      check = PPS_AGREES;
    else if (near_count && (offset_samples == 4'sd1 || offset_samples == -4'sd1) && !strict_edge)
      check = PPS_MARGINAL;
    else
      check = PPS_MISMATCH;
  end

  // A counted epoch reached while the edge's own epoch is still counted down
  // lies a word or more before it, which the check at fire would refuse. The
  // lane drops here, so the old epoch is never delivered, and the pending
  // fire is cancelled, so the channel realigns at the edge after this one.
  assign early_drop = counted_epoch && counting && !fire;

  assign take_now = fire && state == SEEK && window_aligned;
  assign pair_now = take_now ? fire_phase : pairing;
  assign epoch_now = (take_now && !fire_phase) || pending_take || counted_epoch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= HUNT;
      pairing       <= 1'b0;
      pending_take  <= 1'b0;
      position      <= '0;
      at_epoch      <= 1'b0;
      before_epoch  <= 1'b0;
      after_epoch   <= 1'b0;
    end else begin
      pending_take <= take_now && fire_phase;

      // position of the word emitted next, with its flags decoded a cycle early
      if (pending_take || (take_now && !fire_phase)) begin
        position     <= POSITION_BITS'(1);
        at_epoch     <= 1'b0;
        before_epoch <= WORDS_PER_SECOND == 2;
        after_epoch  <= 1'b1;
      end else begin
        position     <= (position == POSITION_BITS'(WORDS_PER_SECOND - 1)) ? '0 : position + 1'b1;
        at_epoch     <= position == POSITION_BITS'(WORDS_PER_SECOND - 1);
        before_epoch <= position == POSITION_BITS'(WORDS_PER_SECOND - 2);
        after_epoch  <= position == '0;
      end

      if (take_now)
        pairing <= fire_phase;

      case (state)
        HUNT: if (aligned) state <= SEEK;
        SEEK: if (pending_take || (take_now && !fire_phase)) state <= RUN;
        RUN:  if ((fire && check == PPS_MISMATCH) || early_drop) state <= SEEK;
        default: state <= HUNT;
      endcase

      if (!window_aligned && state != HUNT)
        state <= HUNT;
      else if ((realign_request || overflow) && state == RUN)
        state <= SEEK;
    end

  // --------------------------------------------------------------------------
  // FIFO word
  // --------------------------------------------------------------------------
  logic word_valid;

  assign word_valid = (state == RUN || pending_take) && window_aligned &&
                      !(fire && check == PPS_MISMATCH) && !early_drop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_word <= '0;
    end else begin
      write_en                     <= 1'b1;
      write_word.aligned           <= window_aligned;
      write_word.pps               <= fire || early_drop;
      write_word.pps_phase         <= fire_edge_phase;
      write_word.pps_check         <= pps_check_t'(early_drop ? PPS_MISMATCH : check);
      write_word.data.valid        <= word_valid || (take_now && !fire_phase);
      write_word.data.epoch        <= epoch_now && (word_valid || (take_now && !fire_phase));
      write_word.data.sample0      <= pair_now ? late_before : early_now;
      write_word.data.sample1      <= pair_now ? early_now : late_now;
    end

  assign overflow     = write_en && !write_ready;
  assign frame_locked = aligned;

endmodule
