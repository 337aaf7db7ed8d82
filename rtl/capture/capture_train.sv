// ============================================================================
// capture_train.sv : frame eye search and input delay setting
// ============================================================================

module capture_train
  import capture_pkg::*;
#(
  parameter int WINDOW_WORDS = 64
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      frame_bits,

  // host settings from the configuration FIFO
  input  logic            config_load,
  input  logic            retrain,
  input  logic [5:0][6:0] offset,

  // DELAYF control, data pairs 0 to 3, frame 4, 1PPS 5
  output logic            loadn,
  output logic [5:0]      direction,
  output logic [5:0]      move,

  output logic            trained,
  output logic            busy,
  output train_report_t   report
);

  localparam int WINDOW_BITS = $clog2(WINDOW_WORDS + 1);

  typedef enum logic [3:0] {
    LOAD, SETTLE, MEASURE, TRACK, FINISH, SELECT, TARGET, STEP, PULSE, DONE
  } train_state_t;

  train_state_t     state, after_pulse;
  logic [5:0][6:0]  taps, target;
  logic [5:0][6:0]  offset_set = '0;
  logic [1:0]       pulse_count;
  logic [5:0]       pulse_mask;
  logic [WINDOW_BITS-1:0] count;
  logic [3:0]       reference;
  logic             stable, offset_pending;

  // Host settings, registered first because they come straight from the
  // configuration FIFO's memory. They have no reset, like the lane's copies,
  // so a capture domain reset keeps what the host set.
  logic            load_seen, retrain_seen, offset_moved;
  logic [5:0][6:0] offset_seen;

  always_ff @(posedge clk) begin
    offset_seen <= offset;
    if (load_seen) offset_set <= offset_seen;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_seen    <= 1'b0;
      retrain_seen <= 1'b0;
    end else begin
      load_seen    <= config_load;
      retrain_seen <= config_load && retrain;
    end

  assign offset_moved = load_seen && offset_seen != offset_set;

  // Frame word check
  function automatic logic frame_pattern(input logic [3:0] word);
    return word == 4'b0011 || word == 4'b0110 || word == 4'b1100 || word == 4'b1001;
  endfunction

  logic [3:0] frame_word;

  always_ff @(posedge clk) frame_word <= frame_bits;

  // --------------------------------------------------------------------------
  // Runs and transitions
  // --------------------------------------------------------------------------
  // A run of passing taps with one frame rotation ends at a failing tap, at a
  // change of rotation and at the end of the range. A transition is a run of
  // failing taps, or a rotation change between two passing taps. An eye with
  // both edges in the range gives its midpoint. Otherwise a transition with a
  // passing tap on each side gives the points half a nominal bit either side
  // of its middle. Positions are in half taps.
  logic [6:0] sweep_tap;
  logic       run_open, run_left, fail_open, fail_left;
  logic [6:0] run_start, fail_start;
  logic [3:0] run_word;

  logic       eye_valid, edge_valid;
  logic [7:0] eye_middle, edge_middle;   // half taps
  logic [6:0] eye_width, edge_width;

  logic [3:0] score_step;
  logic [7:0] try_distance;
  logic       try_valid, try_both;
  logic [8:0] try_middle;
  logic [6:0] try_width;

  logic       best_valid, best_both;
  logic [6:0] best_centre, best_width;
  logic [7:0] best_distance;

  function automatic logic [7:0] distance(input logic [8:0] middle);
    return (middle >= 9'(2 * TRIM_START)) ? 8'(middle - 9'(2 * TRIM_START))
                                          : 8'(9'(2 * TRIM_START) - middle);
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= LOAD;
      after_pulse     <= LOAD;
      loadn           <= 1'b0;
      direction       <= '0;
      move            <= '0;
      pulse_count     <= '0;
      pulse_mask      <= '0;
      taps            <= {7'(TRIM_START), {5{7'(TRAIN_START)}}};
      target          <= '0;
      count           <= '0;
      reference       <= '0;
      stable          <= 1'b0;
      sweep_tap       <= '0;
      run_open        <= 1'b0;
      run_left        <= 1'b0;
      run_start       <= '0;
      run_word        <= '0;
      fail_open       <= 1'b0;
      fail_left       <= 1'b0;
      fail_start      <= '0;
      eye_valid       <= 1'b0;
      eye_middle      <= '0;
      eye_width       <= '0;
      edge_valid      <= 1'b0;
      edge_middle     <= '0;
      edge_width      <= '0;
      score_step      <= '0;
      try_distance    <= '0;
      try_valid       <= 1'b0;
      try_both        <= 1'b0;
      try_middle      <= '0;
      try_width       <= '0;
      best_valid      <= 1'b0;
      best_both       <= 1'b0;
      best_centre     <= 7'(TRIM_START);
      best_width      <= '0;
      best_distance   <= '1;
      offset_pending  <= 1'b0;
      trained         <= 1'b0;
      busy            <= 1'b1;
      report          <= '0;
    end else begin
      if (offset_moved) offset_pending <= 1'b1;

      // Candidates of one tap, ranked while the frame steps to the next: the
      // eye, then either side of the transition, each loaded, measured and
      // ranked in three cycles. An eye between two edges goes before one from
      // a transition, then the one nearest the nominal delay, so the data keep
      // the latency of the 1PPS path where they can. The nine cycles end
      // before the next tap's check, which comes at least 10 cycles later.
      if (score_step != '0) begin
        score_step <= (score_step == 4'd9) ? 4'd0 : score_step + 1'b1;
        case (score_step)
          4'd1: begin
            try_valid  <= eye_valid;
            try_both   <= 1'b1;
            try_middle <= 9'(eye_middle);
            try_width  <= eye_width;
          end
          4'd4: begin
            try_valid  <= edge_valid && edge_middle >= 8'(2 * TRAIN_HALF_BIT);
            try_both   <= 1'b0;
            try_middle <= 9'(edge_middle) - 9'(2 * TRAIN_HALF_BIT);
            try_width  <= 7'(2 * TRAIN_HALF_BIT) - edge_width;
          end
          4'd7: begin
            try_valid  <= edge_valid && 9'(edge_middle) + 9'(2 * TRAIN_HALF_BIT) <= 9'd254;
            try_both   <= 1'b0;
            try_middle <= 9'(edge_middle) + 9'(2 * TRAIN_HALF_BIT);
            try_width  <= 7'(2 * TRAIN_HALF_BIT) - edge_width;
          end
          4'd2, 4'd5, 4'd8: try_distance <= distance(try_middle);
          default: begin
            if (try_valid && (!best_valid || (try_both && !best_both) ||
                              (try_both == best_both && try_distance < best_distance))) begin
              best_valid    <= 1'b1;
              best_both     <= try_both;
              best_centre   <= 7'(try_middle >> 1);
              best_width    <= try_width;
              best_distance <= try_distance;
            end
            try_valid <= 1'b0;
          end
        endcase
      end

      case (state)
        // LOADN low for two cycles puts the frame and data pairs on tap 0
        // and the 1PPS on its start value
        LOAD: begin
          taps          <= {7'(TRIM_START), {5{7'(TRAIN_START)}}};
          sweep_tap     <= '0;
          run_open      <= 1'b0;
          fail_open     <= 1'b0;
          best_valid    <= 1'b0;
          best_distance <= '1;
          count         <= count + 1'b1;
          if (count == WINDOW_BITS'(1)) begin
            loadn <= 1'b1;
            count <= '0;
            state <= SETTLE;
          end
        end

        // the gearbox and the word register show the new tap after 4 cycles
        SETTLE: begin
          count <= count + 1'b1;
          if (count == WINDOW_BITS'(3)) begin
            count  <= '0;
            stable <= 1'b1;
            state  <= MEASURE;
          end
        end

        MEASURE: begin
          count <= count + 1'b1;
          if (count == '0) reference <= frame_word;
          else if (frame_word != reference) stable <= 1'b0;
          if (count == WINDOW_BITS'(WINDOW_WORDS - 1)) state <= TRACK;
        end

        TRACK: begin
          eye_valid  <= 1'b0;
          edge_valid <= 1'b0;
          if (stable && frame_pattern(reference)) begin
            if (fail_open) begin
              edge_valid  <= fail_left;
              edge_middle <= 8'(fail_start) + 8'(sweep_tap) - 1'b1;
              edge_width  <= sweep_tap - fail_start;
            end else if (run_open && reference != run_word) begin
              edge_valid  <= 1'b1;
              edge_middle <= 8'(sweep_tap) + 8'(sweep_tap) - 1'b1;
              edge_width  <= '0;
            end
            if (run_open && reference != run_word) begin
              eye_valid  <= run_left && sweep_tap - run_start >= 7'(TRAIN_MIN_EYE);
              eye_middle <= 8'(run_start) + 8'(sweep_tap) - 1'b1;
              eye_width  <= sweep_tap - run_start;
            end
            if (!run_open || reference != run_word) begin
              run_start <= sweep_tap;
              run_left  <= sweep_tap != '0;
              run_word  <= reference;
            end
            run_open  <= 1'b1;
            fail_open <= 1'b0;
          end else begin
            if (run_open) begin
              eye_valid  <= run_left && sweep_tap - run_start >= 7'(TRAIN_MIN_EYE);
              eye_middle <= 8'(run_start) + 8'(sweep_tap) - 1'b1;
              eye_width  <= sweep_tap - run_start;
            end
            if (!fail_open) begin
              fail_start <= sweep_tap;
              fail_left  <= run_open;
            end
            run_open  <= 1'b0;
            fail_open <= 1'b1;
          end
          score_step <= 4'd1;
          count      <= '0;
          if (sweep_tap != 7'd127) begin
            pulse_mask  <= 6'b010000;
            direction   <= '0;
            sweep_tap   <= sweep_tap + 1'b1;
            after_pulse <= SETTLE;
            state       <= PULSE;
          end else begin
            state <= FINISH;
          end
        end

        // the last tap's candidates are ranked before the choice
        FINISH: if (score_step == '0) state <= SELECT;

        SELECT: begin
          report.centre    <= best_valid ? best_centre : 7'(TRIM_START);
          report.width     <= best_valid ? best_width : 7'd0;
          report.found     <= best_valid;
          report.both      <= best_valid && best_both;
          state            <= TARGET;
        end

        // every input at the centre plus its offset, the 1PPS at its start
        // value plus its offset
        TARGET: begin
          for (int i = 0; i < 6; i++)
            target[i] <= clamp_taps(8'(signed'(offset_set[i])) +
                                    ((i == 5) ? 8'(TRIM_START) : 8'(report.centre)));
          busy           <= 1'b1;
          offset_pending <= offset_moved;
          state          <= STEP;
        end

        // every input that is off its target moves one tap towards it
        STEP: begin
          for (int i = 0; i < 6; i++) begin
            pulse_mask[i] <= taps[i] != target[i];
            direction[i]  <= taps[i] > target[i];
          end
          after_pulse <= STEP;
          state       <= train_state_t'((taps != target) ? PULSE : DONE);
        end

        // one tap: MOVE high for two cycles and low for two, DIRECTION steady
        PULSE: begin
          pulse_count <= pulse_count + 1'b1;
          case (pulse_count)
            2'd0: move <= pulse_mask;
            2'd2: move <= '0;
            2'd3: begin
              state <= after_pulse;
              for (int i = 0; i < 6; i++)
                if (pulse_mask[i]) taps[i] <= direction[i] ? taps[i] - 1'b1 : taps[i] + 1'b1;
            end
            default: ;
          endcase
        end

        DONE: begin
          if (busy) begin
            report.taps <= taps;
            trained     <= 1'b1;
            busy        <= 1'b0;
          end else if (offset_pending) begin
            state <= TARGET;
          end
        end

        default: state <= LOAD;
      endcase

      // a host request restarts the search from any state
      if (retrain_seen) begin
        score_step <= '0;
        loadn   <= 1'b0;
        move    <= '0;
        count   <= '0;
        trained <= 1'b0;
        busy    <= 1'b1;
        state   <= LOAD;
      end
    end

  function automatic logic [6:0] clamp_taps(input logic [7:0] sum);
    if (sum[7] && sum >= 8'd192) return 7'd0;
    if (sum > 8'd127) return 7'd127;
    return sum[6:0];
  endfunction

endmodule
