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

  // Powers of X at p + 1 and p - 1, shifted as the accumulator's
  output logic        powers_ready,
  output logic [35:0] power_upper,
  output logic [35:0] power_lower,

  output logic        done,
  output carrier_t    carrier
);

  localparam logic signed [23:0] QUARTER = 24'sh40_0000;
  localparam logic signed [23:0] HALF    = 24'sh80_0000;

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
  // Neighbour powers
  // --------------------------------------------------------------------------
  // Four squares go through the multiplier as soon as the words are in, long
  // before the fraction's products, and the shift follows one place a cycle
  logic [35:0] lower_word, upper_word;
  logic [2:0]  power_step;
  logic        power_run, power_shifting;
  logic [3:0]  power_shifts;

  always_ff @(posedge clk) begin
    if (word_valid && word_count == 3'd1) lower_word <= word;
    if (word_valid && word_count == 3'd3) upper_word <= word;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      power_run      <= 1'b0;
      power_shifting <= 1'b0;
      powers_ready   <= 1'b0;
    end else if (restart || begin_peak) begin
      power_run      <= 1'b0;
      power_shifting <= 1'b0;
      powers_ready   <= 1'b0;
    end else if (word_valid && word_count == 3'd4) begin
      power_run  <= 1'b1;
      power_step <= '0;
    end else if (power_run) begin
      power_step <= power_step + 1'b1;
      if (power_step == 3'd6) begin
        power_run      <= 1'b0;
        power_shifting <= 1'b1;
        power_shifts   <= power_shift;
      end
    end else if (power_shifting) begin
      if (power_shifts == '0) begin
        power_shifting <= 1'b0;
        powers_ready   <= 1'b1;
      end else power_shifts <= power_shifts - 1'b1;
    end

  always_ff @(posedge clk)
    if (power_run)
      case (power_step)
        3'd3:    power_lower <= 36'(product);
        3'd4:    power_lower <= power_lower + 36'(product);
        3'd5:    power_upper <= 36'(product);
        3'd6:    power_upper <= power_upper + 36'(product);
        default: ;
      endcase
    else if (power_shifting && power_shifts != '0) begin
      power_lower <= power_lower >> 1;
      power_upper <= power_upper >> 1;
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Runs 0 to 2 vector p, p - 1 and p + 1. Runs 3 to 6 rotate the bins of the
  // own peak c: X(c + 1) by -pi/N, X(c - 1) by pi/N - alpha, X(c) by 0 and
  // X(c) by -alpha.
  typedef enum logic [3:0] {
    IDLE, LOAD, INIT, ITERATE, COLLECT, MAGNITUDE, NORMALISE, PRODUCTS, QUOTIENT, DIVIDE,
    CORRECT, GAIN, AMPLITUDE, DONE
  } state_t;

  state_t      state;
  logic [2:0]  run, index, step;
  logic        vectoring, amplitude_divide;
  logic [35:0] loaded;
  logic [23:0] angle;

  // CORDIC
  logic signed [24:0] x, y, x_shifted, y_shifted;
  logic signed [23:0] z;
  logic        turn_up;

  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign turn_up   = vectoring ? !y[24] : z[23];

  // Own peak, sums of the rotations, normalised operands
  logic [24:0]        best_magnitude;
  logic [23:0]        best_angle;
  logic signed [1:0]  offset;
  logic signed [25:0] num_re, num_im, den_re, den_im, bits;
  logic signed [32:0] dot;
  logic [32:0]        power, dot_magnitude;
  logic               dot_negative;

  // Divider, shared by the fraction and the amplitude
  logic [52:0] quotient;
  logic [32:0] remainder, divisor;
  logic [5:0]  divide_steps;

  logic signed [15:0] fraction;
  logic [15:0]        phase;
  logic [23:0]        correction;
  logic [14:0]        fraction_magnitude;
  logic [12:0]        phase_factor;
  logic [38:0]        amplitude_product;

  function automatic logic [25:0] magnitude(logic signed [25:0] value);
    return value[25] ? 26'(-value) : 26'(value);
  endfunction

  always_comb begin
    index = 3'd2;
    case (run)
      3'd0: index = 3'd2;
      3'd1: index = 3'd1;
      3'd2: index = 3'd3;
      3'd3: index = 3'(3'sd3 + 3'(offset));
      3'd4: index = 3'(3'sd1 + 3'(offset));
      default: index = 3'(3'sd2 + 3'(offset));
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= IDLE;
      done  <= 1'b0;
    end else if (restart || begin_peak) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (word_valid && word_count == 3'd4) begin
            run   <= '0;
            state <= LOAD;
          end

        // One CORDIC run: the bin, its start, 16 iterations, its result
        LOAD: begin
          loaded    <= stored[index];
          vectoring <= run < 3'd3;
          case (run)
            3'd3:    angle <= -bin_half;
            3'd4:    angle <= bin_half - alpha;
            3'd5:    angle <= '0;
            default: angle <= -alpha;
          endcase
          state <= INIT;
        end
        INIT: begin
          logic signed [24:0] re, im;
          re = 25'(signed'(loaded[35:18])) <<< 4;
          im = 25'(signed'(loaded[17:0])) <<< 4;
          iteration <= '0;
          if (vectoring) begin
            x <= re[24] ? -re : re;
            y <= re[24] ? -im : im;
            z <= re[24] ? HALF : '0;
          end else if (signed'(angle) > QUARTER) begin
            x <= -re;
            y <= -im;
            z <= signed'(angle) - HALF;
          end else if (signed'(angle) < -QUARTER) begin
            x <= -re;
            y <= -im;
            z <= signed'(angle) + HALF;
          end else begin
            x <= re;
            y <= im;
            z <= signed'(angle);
          end
          state <= ITERATE;
        end
        ITERATE: begin
          if (turn_up) begin
            x <= x + y_shifted;
            y <= y - x_shifted;
            z <= z + signed'(arctangent);
          end else begin
            x <= x - y_shifted;
            y <= y + x_shifted;
            z <= z - signed'(arctangent);
          end
          iteration <= iteration + 1'b1;
          if (iteration == 4'd15) state <= COLLECT;
        end
        COLLECT: begin
          run <= run + 1'b1;
          case (run)
            // The first of equal magnitudes in the order 0, -1, +1
            3'd0: begin
              best_magnitude <= x;
              best_angle     <= z;
              offset         <= 2'sd0;
              num_re <= '0;
              num_im <= '0;
              den_re <= '0;
              den_im <= '0;
            end
            3'd1, 3'd2:
              if (x > best_magnitude) begin
                best_magnitude <= x;
                best_angle     <= z;
                offset         <= run == 3'd1 ? -2'sd1 : 2'sd1;
              end
            3'd3: begin
              num_re <= num_re + 26'(x);
              num_im <= num_im + 26'(y);
              den_re <= den_re + 26'(x);
              den_im <= den_im + 26'(y);
            end
            3'd4: begin
              num_re <= num_re - 26'(x);
              num_im <= num_im - 26'(y);
              den_re <= den_re + 26'(x);
              den_im <= den_im + 26'(y);
            end
            default: begin
              den_re <= den_re - 26'(x);
              den_im <= den_im - 26'(y);
            end
          endcase
          state <= run == 3'd6 ? MAGNITUDE : LOAD;
        end

        // One shift brings all four into 16 bits; the largest magnitude sets it
        MAGNITUDE: begin
          bits  <= magnitude(num_re) | magnitude(num_im) | magnitude(den_re) | magnitude(den_im);
          state <= NORMALISE;
        end
        NORMALISE:
          if (bits[25:15] != '0) begin
            bits   <= bits >>> 1;
            num_re <= num_re >>> 1;
            num_im <= num_im >>> 1;
            den_re <= den_re >>> 1;
            den_im <= den_im >>> 1;
          end else begin
            step  <= '0;
            state <= PRODUCTS;
          end

        // The four products leave the multiplier three cycles after their operands
        PRODUCTS: begin
          step <= step + 1'b1;
          case (step)
            3'd3: dot   <= 33'(product);
            3'd4: dot   <= dot + 33'(product);
            3'd5: power <= 33'(product);
            3'd6: begin
              power <= power + 33'(product);
              state <= QUOTIENT;
            end
            default: ;
          endcase
        end
        QUOTIENT: begin
          dot_negative     <= dot[32];
          amplitude_divide <= 1'b0;
          if (power == '0) begin
            fraction <= '0;
            step     <= '0;
            state    <= CORRECT;
          end else if (dot_magnitude >= power) begin
            fraction <= dot[32] ? -16'sd32767 : 16'sd32767;
            step     <= '0;
            state    <= CORRECT;
          end else begin
            remainder    <= dot_magnitude;
            divisor      <= power;
            quotient     <= '0;
            divide_steps <= 6'd15;
            state        <= DIVIDE;
          end
        end

        // Restoring division: dividend bits leave the top of the quotient
        // register and quotient bits enter below
        DIVIDE: begin
          logic [33:0] trial;
          trial = {remainder, quotient[52]};
          if (trial >= 34'(divisor)) begin
            remainder <= 33'(trial - 34'(divisor));
            quotient  <= {quotient[51:0], 1'b1};
          end else begin
            remainder <= trial[32:0];
            quotient  <= {quotient[51:0], 1'b0};
          end
          divide_steps <= divide_steps - 1'b1;
          if (divide_steps == 6'd1) begin
            step  <= '0;
            state <= amplitude_divide ? DONE : CORRECT;
          end
        end

        // Phase less pi d (M - 1) / N and the gain index |d| M / N
        CORRECT: begin
          step <= step + 1'b1;
          if (step == 3'd0 && !amplitude_divide) begin
            logic [14:0] whole;
            whole = quotient[14:0];
            if (power != '0 && dot_magnitude < power)
              fraction <= dot_negative ? -16'(whole) : 16'(whole);
            amplitude_divide <= 1'b1;
          end
          if (step == 3'd0) phase_factor <= 13'(samples_scaled - unit_scaled);
          if (step == 3'd1) fraction_magnitude <= fraction[15] ? 15'(-fraction) : 15'(fraction);
          if (step == 3'd5) correction <= 24'(product >>> 5);
          if (step == 3'd6) begin
            logic [23:0] turned;
            logic [15:0] rounded;
            logic [14:0] w;
            logic [10:0] gain_index;
            turned  = best_angle - correction;
            rounded = 16'((turned + 24'd128) >> 8);
            phase <= rounded;
            w = 15'(product >> 13);
            gain_index = 11'((16'(w) + 16'd16) >> 5);
            gain_address <= gain_index > 11'd512 ? 10'd512 : 10'(gain_index);
            state <= GAIN;
            step  <= '0;
          end
        end
        GAIN: begin
          step <= step + 1'b1;
          if (step == 3'd5) begin
            amplitude_product <= 39'(product);
          end
          if (step == 3'd6) begin
            remainder    <= '0;
            divisor      <= 33'({samples, 4'd0});
            quotient     <= {39'(amplitude_product + (39'(product) << 17)), 14'd0};
            divide_steps <= 6'd39 + 6'(halvings);
            state        <= DIVIDE;
          end
        end
        DONE: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default:
          state <= IDLE;
      endcase
    end

  assign dot_magnitude = dot[32] ? 33'(-dot) : 33'(dot);

  // Operands of the multiplier, registered in the sysDSP block
  always_comb begin
    factor_a = '0;
    factor_b = '0;
    if (power_run)
      case (power_step)
        3'd0: begin factor_a = lower_word[35:18]; factor_b = lower_word[35:18]; end
        3'd1: begin factor_a = lower_word[17:0];  factor_b = lower_word[17:0];  end
        3'd2: begin factor_a = upper_word[35:18]; factor_b = upper_word[35:18]; end
        3'd3: begin factor_a = upper_word[17:0];  factor_b = upper_word[17:0];  end
        default: ;
      endcase
    else case (state)
      PRODUCTS:
        case (step)
          3'd0: begin factor_a = 18'(num_re); factor_b = 18'(den_re); end
          3'd1: begin factor_a = 18'(num_im); factor_b = 18'(den_im); end
          3'd2: begin factor_a = 18'(den_re); factor_b = 18'(den_re); end
          3'd3: begin factor_a = 18'(den_im); factor_b = 18'(den_im); end
          default: ;
        endcase
      CORRECT:
        case (step)
          3'd2: begin factor_a = 18'(fraction); factor_b = 18'(phase_factor); end
          3'd3: begin factor_a = 18'(fraction_magnitude); factor_b = 18'(samples_scaled); end
          default: ;
        endcase
      GAIN:
        case (step)
          3'd2: begin factor_a = 18'(best_magnitude[16:0]); factor_b = 18'(gain); end
          3'd3: begin factor_a = 18'(best_magnitude[21:17]); factor_b = 18'(gain); end
          default: ;
        endcase
      default: ;
    endcase
  end

  assign carrier = {offset, fraction, phase, 64'(quotient)};

  logic unused;
  assign unused = ^{best_magnitude[24:22], bits[14:0], product[35:33]};

endmodule
