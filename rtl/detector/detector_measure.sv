// ============================================================================
// detector_measure.sv : carrier phase and amplitude of a last block
// ============================================================================

module detector_measure
  import detector_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart,
  input  logic [3:0]  length_log2,
  input  logic [12:0] scale,
  input  logic [3:0]  power_shift,

  // X at p - 2 to p + 2 in turn, after begin_peak
  input  logic        begin_peak,
  input  logic [12:0] samples_last,
  input  logic        word_valid,
  input  logic [35:0] word,

  // Powers of X at p - 1 and p + 1, shifted as the accumulator's
  output logic        powers_ready,
  output logic [35:0] power_lower,
  output logic [35:0] power_upper,

  output logic        done,
  output carrier_t    carrier
);

  // --------------------------------------------------------------------------
  // Settings and block constants
  // --------------------------------------------------------------------------
  // The length and scale change only during a restart, so their derived
  // values are registered
  logic [3:0]  length;
  logic [12:0] points_last;
  logic [4:0]  halvings;
  logic [4:0]  shifts_to_angle;

  always_ff @(posedge clk) begin
    length          <= length_log2;
    points_last     <= 13'((1 << length) - 1);
    halvings        <= 5'd1 + 5'($countones(scale & points_last));
    shifts_to_angle <= 5'd24 - 5'(length);
  end

  // M and 1 are moved up to 2^(24-L) one place a cycle after the peak, which
  // gives the angle of M samples, half a bin and the scaled M of the products
  // without a shifter. The first rotation needs them over 50 cycles later.
  logic [24:0] samples_angle, unit_angle;
  logic [4:0]  shifts_left;
  logic [13:0] samples;

  always_ff @(posedge clk)
    if (begin_peak) begin
      samples       <= 14'(samples_last) + 1'b1;
      samples_angle <= 25'(samples_last) + 1'b1;
      unit_angle    <= 25'd1;
      shifts_left   <= shifts_to_angle;
    end else if (shifts_left != '0) begin
      samples_angle <= samples_angle << 1;
      unit_angle    <= unit_angle << 1;
      shifts_left   <= shifts_left - 1'b1;
    end

  logic [23:0] alpha, bin_half;
  logic [13:0] samples_scaled, unit_scaled;

  assign alpha          = samples_angle[23:0];
  assign bin_half       = unit_angle[24:1];
  assign samples_scaled = samples_angle[24:11];
  assign unit_scaled    = unit_angle[24:11];

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  logic [35:0] stored [8];
  logic [2:0]  word_count;

  always_ff @(posedge clk)
    if (word_valid) stored[word_count] <= word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                      word_count <= '0;
    else if (restart || begin_peak)  word_count <= '0;
    else if (word_valid)             word_count <= word_count + 1'b1;

  // --------------------------------------------------------------------------
  // Tables and the multiplier
  // --------------------------------------------------------------------------
  logic [3:0]  iteration;
  logic [23:0] arctangent;
  logic [9:0]  gain_address;
  logic [15:0] gain;

  detector_measure_tables tables (
    .clk, .iteration, .arctangent, .gain_address, .gain
  );

  logic signed [17:0] factor_a, factor_b;
  logic signed [35:0] product;

  detector_mult multiplier (.clk, .enable (1'b1), .a (factor_a), .b (factor_b), .p (product));

  // --------------------------------------------------------------------------
  // Registers of the sequence
  // --------------------------------------------------------------------------
  // The neighbour powers come first. Runs 0 to 2 then vector p, p - 1 and
  // p + 1, and runs 3 to 6 rotate the bins of the own peak c: X(c + 1) by
  // -pi/N, X(c - 1) by pi/N - alpha, X(c) by 0 and X(c) by -alpha.
  typedef enum logic [3:0] {
    IDLE, POWERS, LOAD, SETUP_TURN, SETUP_X, SETUP_Y, ITERATE, COLLECT, MAGNITUDE, NORMALISE,
    PRODUCTS, QUOTIENT, DIVIDE, CORRECT, GAIN, DONE
  } state_t;

  typedef enum logic [3:0] {
    FEED_NONE, FEED_RE, FEED_IM, FEED_DOT_RE, FEED_DOT_IM, FEED_POWER_RE, FEED_POWER_IM,
    FEED_PHASE, FEED_INDEX, FEED_LOW, FEED_HIGH
  } feed_t;

  state_t      state;
  feed_t       feed;
  logic [2:0]  run, index, read_index;
  logic [3:0]  step;
  logic        vectoring, turn, amplitude_divide;
  logic [35:0] loaded;
  logic [23:0] angle;

  // CORDIC, with one negator for the half turn of both inputs
  logic signed [24:0] x, y, x_shifted, y_shifted, negated, negator_in;
  logic signed [23:0] z;
  logic               turn_up, past_quarter, turn_now;

  // Own peak
  logic [22:0]       best_magnitude;
  logic [23:0]       best_angle;
  logic signed [1:0] offset;

  // num and den of the fraction circulate through one adder, num_re, num_im,
  // den_re and den_im from ring[0] on
  logic signed [24:0] ring [4];
  logic signed [24:0] ring_base, ring_operand, ring_sum, ring_magnitude;
  logic               ring_add, ring_subtract, ring_step;
  logic [24:0]        bits;
  logic [3:0]         normal_shift;
  logic signed [15:0] operand [4];

  // Products and powers in one accumulator
  logic [35:0]        sum;
  logic [3:0]         power_count, power_shifts;
  logic               power_run;
  logic signed [32:0] dot;
  logic [32:0]        dot_magnitude, power;
  logic               power_zero;

  // Divider, shared by the fraction and the amplitude
  logic [52:0] quotient;
  logic [32:0] remainder, divisor;
  logic [33:0] trial, difference;
  logic [5:0]  divide_steps;

  logic signed [15:0] fraction;
  logic [14:0]        fraction_magnitude;
  logic [15:0]        phase;
  logic [23:0]        turned;
  logic [12:0]        phase_factor;
  logic [33:0]        amplitude_low;

  // --------------------------------------------------------------------------
  // CORDIC
  // --------------------------------------------------------------------------
  always_comb
    case (run)
      3'd0:    index = 3'd2;
      3'd1:    index = 3'd1;
      3'd2:    index = 3'd3;
      3'd3:    index = 3'(3'sd3 + 3'(offset));
      3'd4:    index = 3'(3'sd1 + 3'(offset));
      default: index = 3'(3'sd2 + 3'(offset));
    endcase

  // One read port: the neighbours for their powers, then the bin of each run
  assign read_index = state == POWERS ? (step == 4'd0 ? 3'd1 : 3'd3) : index;

  // A vector with re < 0, or a rotation past a quarter turn, starts half a turn round
  assign past_quarter = angle[23:22] == 2'b10 || (angle[23:22] == 2'b01 && angle[21:0] != '0);
  assign turn_now     = vectoring ? loaded[35] : past_quarter;
  assign negator_in   = state == SETUP_X ? 25'(signed'(loaded[35:18])) <<< 4
                                         : 25'(signed'(loaded[17:0])) <<< 4;
  assign negated      = turn ? -negator_in : negator_in;

  // The shifters also normalise the fraction's operands
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign turn_up   = vectoring ? !y[24] : z[23];

  always_ff @(posedge clk)
    case (state)
      SETUP_TURN: begin
        turn      <= turn_now;
        z         <= vectoring ? {loaded[35], 23'd0} : {angle[23] ^ past_quarter, angle[22:0]};
        iteration <= '0;
      end
      SETUP_X:
        x <= negated;
      SETUP_Y:
        y <= negated;
      ITERATE: begin
        x <= x + ((turn_up ? y_shifted : ~y_shifted) + 25'(!turn_up));
        y <= y + ((turn_up ? ~x_shifted : x_shifted) + 25'(turn_up));
        z <= z + ((turn_up ? arctangent : ~arctangent) + 24'(!turn_up));
        iteration <= iteration + 1'b1;
      end
      NORMALISE: begin
        x <= ring[0];
        if (step == 4'd0) iteration <= normal_shift;
      end
      default: ;
    endcase

  // --------------------------------------------------------------------------
  // Fraction operands
  // --------------------------------------------------------------------------
  // The head leaves the ring, changed or not, and enters at its tail. In a
  // rotation's four steps r1 adds to num and den, r2 subtracts from num and
  // adds to den, and r3 and r4 subtract from den. The first rotation starts
  // every entry from zero.
  always_comb begin
    ring_add      = 1'b0;
    ring_subtract = 1'b0;
    if (state == COLLECT) begin
      ring_add      = run < 3'd5 || step[1];
      ring_subtract = step[1] ? run > 3'd4 : run == 3'd4;
    end
    ring_base    = state == COLLECT && run == 3'd3 ? 25'sd0 : ring[0];
    ring_operand = ring_add ? (step[0] ? y : x) : 25'sd0;
    ring_sum     = ring_base + ((ring_subtract ? ~ring_operand : ring_operand)
                                + 25'(ring_subtract));
  end

  assign ring_step      = state == COLLECT && !vectoring || state == MAGNITUDE
                          || state == NORMALISE && step < 4'd4;
  assign ring_magnitude = ring[0][24] ? -ring[0] : ring[0];

  always_ff @(posedge clk)
    if (ring_step) begin
      ring[0] <= ring[1];
      ring[1] <= ring[2];
      ring[2] <= ring[3];
      ring[3] <= ring_sum;
    end

  // The largest magnitude's top bit over bit 14 gives the one shift that
  // brings all four into 16 bits
  always_comb begin
    normal_shift = '0;
    for (int k = 15; k < 25; k++)
      if (bits[k]) normal_shift = 4'(k - 14);
  end

  always_ff @(posedge clk) begin
    if (state == MAGNITUDE) bits <= (step == 4'd0 ? '0 : bits) | ring_magnitude;
    if (state == NORMALISE && step != 4'd0) operand[step[1:0] - 2'd1] <= 16'(x_shifted);
  end

  // --------------------------------------------------------------------------
  // Multiplier operands and the accumulator
  // --------------------------------------------------------------------------
  always_comb begin
    factor_a = '0;
    factor_b = '0;
    case (feed)
      FEED_RE:       begin factor_a = loaded[35:18];          factor_b = loaded[35:18]; end
      FEED_IM:       begin factor_a = loaded[17:0];           factor_b = loaded[17:0];  end
      FEED_DOT_RE:   begin factor_a = 18'(operand[0]);        factor_b = 18'(operand[2]); end
      FEED_DOT_IM:   begin factor_a = 18'(operand[1]);        factor_b = 18'(operand[3]); end
      FEED_POWER_RE: begin factor_a = 18'(operand[2]);        factor_b = 18'(operand[2]); end
      FEED_POWER_IM: begin factor_a = 18'(operand[3]);        factor_b = 18'(operand[3]); end
      FEED_PHASE:    begin factor_a = 18'(fraction);          factor_b = 18'(phase_factor); end
      FEED_INDEX:    begin factor_a = 18'(fraction_magnitude); factor_b = 18'(samples_scaled); end
      FEED_LOW:      begin factor_a = 18'(best_magnitude[16:0]); factor_b = 18'(gain); end
      FEED_HIGH:     begin factor_a = 18'(best_magnitude[22:17]); factor_b = 18'(gain); end
      default: ;
    endcase
  end

  // The neighbour powers run beside the first CORDIC runs: the squares leave
  // the multiplier at counts 4 to 7, and the two sums are then shifted in place
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      power_run    <= 1'b0;
      powers_ready <= 1'b0;
    end else if (restart || begin_peak) begin
      power_run    <= 1'b0;
      powers_ready <= 1'b0;
    end else if (state == IDLE && word_valid && word_count == 3'd4) begin
      power_run   <= 1'b1;
      power_count <= '0;
    end else if (power_run) begin
      if (power_count != 4'd9) power_count <= power_count + 1'b1;
      else if (power_shifts == '0) begin
        power_run    <= 1'b0;
        powers_ready <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (power_run)
      case (power_count)
        4'd6: power_lower  <= sum;
        4'd8: begin
          power_upper  <= sum;
          power_shifts <= power_shift;
        end
        4'd9:
          if (power_shifts != '0) begin
            power_lower  <= power_lower >> 1;
            power_upper  <= power_upper >> 1;
            power_shifts <= power_shifts - 1'b1;
          end
        default: ;
      endcase

    // Operands enter the multiplier a cycle after their feed is chosen and
    // leave it three cycles later, and pairs of them are summed here
    if (power_run && (power_count == 4'd4 || power_count == 4'd6)
        || state == PRODUCTS && (step == 4'd4 || step == 4'd6))
      sum <= 36'(product);
    else if (power_run && (power_count == 4'd5 || power_count == 4'd7)
             || state == PRODUCTS && (step == 4'd5 || step == 4'd7))
      sum <= sum + 36'(product);
  end

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------
  // Restoring division: dividend bits leave the top of the quotient register
  // and quotient bits enter below
  assign trial         = {remainder, quotient[52]};
  assign difference    = trial - {1'b0, divisor};
  assign dot_magnitude = dot[32] ? 33'(-dot) : 33'(dot);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      feed  <= FEED_NONE;
      done  <= 1'b0;
    end else if (restart || begin_peak) begin
      state <= IDLE;
      feed  <= FEED_NONE;
      done  <= 1'b0;
    end else begin
      feed <= FEED_NONE;
      case (state)
        IDLE:
          if (word_valid && word_count == 3'd4) begin
            step  <= '0;
            state <= POWERS;
          end

        // X at p - 1, then X at p + 1, into the multiplier
        POWERS: begin
          step <= step + 1'b1;
          case (step)
            4'd0: begin loaded <= stored[read_index]; feed <= FEED_RE; end
            4'd1: feed <= FEED_IM;
            4'd2: begin loaded <= stored[read_index]; feed <= FEED_RE; end
            4'd3: begin
              feed  <= FEED_IM;
              run   <= '0;
              state <= LOAD;
            end
            default: ;
          endcase
        end

        // One CORDIC run: the bin, its half turn, 16 iterations, its result
        LOAD: begin
          loaded    <= stored[read_index];
          vectoring <= run < 3'd3;
          case (run)
            3'd3:    angle <= -bin_half;
            3'd4:    angle <= bin_half - alpha;
            3'd5:    angle <= '0;
            default: angle <= -alpha;
          endcase
          state <= SETUP_TURN;
        end
        SETUP_TURN:
          state <= SETUP_X;
        SETUP_X:
          state <= SETUP_Y;
        SETUP_Y:
          state <= ITERATE;
        ITERATE:
          if (iteration == 4'd15) begin
            step  <= '0;
            state <= COLLECT;
          end
        COLLECT: begin
          step <= step + 1'b1;
          if (vectoring) begin
            // The first of equal magnitudes in the order 0, -1, +1
            if (run == 3'd0 || 23'(x) > best_magnitude) begin
              best_magnitude <= 23'(x);
              best_angle     <= z;
              offset         <= run == 3'd0 ? 2'sd0 : run == 3'd1 ? -2'sd1 : 2'sd1;
            end
          end
          if (vectoring || step == 4'd3) begin
            run   <= run + 1'b1;
            step  <= '0;
            state <= state_t'(run == 3'd6 ? MAGNITUDE : LOAD);
          end
        end

        // The four magnitudes, then the four operands shifted alike
        MAGNITUDE: begin
          step <= step + 1'b1;
          if (step == 4'd3) begin
            step  <= '0;
            state <= NORMALISE;
          end
        end
        NORMALISE: begin
          step <= step + 1'b1;
          if (step == 4'd4) begin
            step  <= '0;
            state <= PRODUCTS;
          end
        end

        // dot = num . den and power = |den|^2
        PRODUCTS: begin
          step <= step + 1'b1;
          case (step)
            4'd0: feed <= FEED_DOT_RE;
            4'd1: feed <= FEED_DOT_IM;
            4'd2: feed <= FEED_POWER_RE;
            4'd3: feed <= FEED_POWER_IM;
            4'd6: dot <= 33'(signed'(sum));
            4'd8: begin
              power <= 33'(sum);
              state <= QUOTIENT;
            end
            default: ;
          endcase
        end

        // The first of 16 steps compares |dot| with the power, and a quotient
        // of 2^15 or more is clamped
        QUOTIENT: begin
          power_zero       <= power == '0;
          remainder        <= dot_magnitude >> 1;
          quotient         <= {dot_magnitude[0], 52'd0};
          divisor          <= power;
          divide_steps     <= 6'd16;
          amplitude_divide <= 1'b0;
          state            <= DIVIDE;
        end
        DIVIDE: begin
          if (!difference[33]) begin
            remainder <= difference[32:0];
            quotient  <= {quotient[51:0], 1'b1};
          end else begin
            remainder <= trial[32:0];
            quotient  <= {quotient[51:0], 1'b0};
          end
          divide_steps <= divide_steps - 1'b1;
          if (divide_steps == 6'd1) begin
            step  <= '0;
            state <= state_t'(amplitude_divide ? DONE : CORRECT);
          end
        end

        // Phase less pi d (M - 1) / N, and the gain index |d| M / N
        CORRECT: begin
          step <= step + 1'b1;
          case (step)
            4'd0: begin
              logic [14:0] whole;
              whole = power_zero ? 15'd0 : quotient[15] ? 15'd32767 : quotient[14:0];
              fraction           <= dot[32] ? -16'(whole) : 16'(whole);
              fraction_magnitude <= whole;
              phase_factor       <= 13'(samples_scaled - unit_scaled);
            end
            4'd1: feed <= FEED_PHASE;
            4'd2: feed <= FEED_INDEX;
            4'd5: turned <= best_angle - 24'(product >>> 5);
            4'd6: begin
              logic [10:0] gain_index;
              phase        <= 16'((turned + 24'd128) >> 8);
              gain_index   = 11'((16'(product >> 13) + 16'd16) >> 5);
              gain_address <= gain_index > 11'd512 ? 10'd512 : 10'(gain_index);
              step         <= '0;
              state        <= GAIN;
            end
            default: ;
          endcase
        end

        // |X| K 2^4 times the table's gain, the low 17 bits and the rest
        GAIN: begin
          step <= step + 1'b1;
          case (step)
            4'd1: feed <= FEED_LOW;
            4'd2: feed <= FEED_HIGH;
            4'd5: amplitude_low <= 34'(product);
            4'd6: begin
              remainder        <= '0;
              divisor          <= 33'({samples, 4'd0});
              quotient         <= {22'(36'(product) + 36'(amplitude_low[33:17])),
                                   amplitude_low[16:0], 14'd0};
              divide_steps     <= 6'd39 + 6'(halvings);
              amplitude_divide <= 1'b1;
              state            <= DIVIDE;
            end
            default: ;
          endcase
        end
        DONE: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end

  assign carrier = {offset, fraction, phase, 64'(quotient)};

  logic unused;
  assign unused = ^{bits[14:0], product[35:34], x_shifted[24:16]};

endmodule
