// ============================================================================
// detector_finish.sv : threshold, interpolation, tracking update and report
// ============================================================================

module detector_finish
  import olr_pkg::*;
  import detector_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic [3:0]       length_log2,
  input  logic [11:0]      decimation,
  input  logic [15:0]      threshold,
  input  logic [12:0]      scale,
  input  logic [3:0]       power_shift,
  input  logic             post_enable,

  // Peak from the accumulator
  input  logic             peak_valid,
  input  peak_t            peak,
  output logic             peak_taken,
  output logic             neighbour_valid,
  output logic [19:0]      neighbour_address,
  output logic             neighbour_fence,
  input  logic             neighbour_taken,
  input  logic             neighbour_data_valid,
  input  logic [35:0]      neighbour_data,

  // Period table and loop state
  output logic [5:0]       period_slot,
  input  period_t          period_read,
  input  logic [5:0]       reader_slot,
  output logic             reader_waiting,
  output logic [3:0]       reader_wait_tag,
  input  logic             wait_clear,
  input  logic             sweep,
  input  logic [5:0]       sweep_slot,

  // Outputs
  output update_t          update,
  input  logic             update_ready,
  output report_word_t     report,
  input  logic             report_ready,
  output logic             posted,
  output logic             reported
);

  localparam logic [7:0] REPORT_FORMAT = 8'd2;

  // The period entry leaves the block RAM into a flop before any logic
  period_t period;

  // --------------------------------------------------------------------------
  // Loop state per slot
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [3:0]  tag;
    logic [TIME_BITS:0] centre;     // half output samples
  } loop_t;

  localparam int RATE_SHIFT_MAX = 2;   // rate gain 1, 1/2, then 1/4

  loop_t       loops [64];
  logic [3:0]  loop_tags [64];
  logic [1:0]  loop_rates [64];     // rate estimates so far, up to RATE_SHIFT_MAX
  logic [5:0]  peak_slot;
  loop_t       loop, loop_read, loop_write;
  logic [1:0]  rates, rates_read, rates_write;
  logic        loop_store;
  logic [63:0] waiting;

  // The loop table is a block RAM, so its word passes a fabric flop before any
  // logic. It is first used many cycles after the peak arrives. The reader
  // reads a copy of the tags in distributed RAM.
  always_ff @(posedge clk) begin
    loop_read  <= loops[peak_slot];
    loop       <= loop_read;
    rates_read <= loop_rates[peak_slot];
    rates      <= rates_read;
  end

  assign reader_wait_tag = loop_tags[reader_slot];
  assign reader_waiting  = waiting[reader_slot];

  always_ff @(posedge clk)
    if (sweep) begin
      loops[sweep_slot]      <= '0;
      loop_tags[sweep_slot]  <= '0;
      loop_rates[sweep_slot] <= '0;
    end else if (loop_store) begin
      loops[peak_slot]       <= loop_write;
      loop_tags[peak_slot]   <= loop_write.tag;
      loop_rates[peak_slot]  <= rates_write;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                waiting <= '0;
    else if (restart || sweep) waiting <= '0;
    else begin
      if (wait_clear) waiting[reader_slot] <= 1'b0;
      if (loop_store) waiting[peak_slot]   <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Sequential multiply, divide and square root
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {OP_MUL, OP_DIV, OP_SQRT} op_t;
  op_t         op;
  logic        run, done;
  logic [6:0]  steps, go_steps;
  logic [79:0] acc;
  logic [59:0] operand;
  logic [23:0] multiplier;
  logic [52:0] remainder;
  logic [21:0] root_rem;
  logic [17:0] root;

  logic        go, result;
  op_t         go_op;
  logic [79:0] go_a;
  logic [59:0] go_b;
  logic [16:0] go_remainder;

  // An operation starts a cycle after it is selected, so the state decode
  // and rate_valid reach these registers and not the 180 loads behind them
  logic        start;
  op_t         start_op;
  logic [79:0] start_a;
  logic [59:0] start_b;
  logic [16:0] start_remainder;
  logic [6:0]  start_steps;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) start <= 1'b0;
    else        start <= go;

  always_ff @(posedge clk) begin
    start_op        <= go_op;
    start_a         <= go_a;
    start_b         <= go_b;
    start_remainder <= go_remainder;
    start_steps     <= go_steps;
  end

  // One subtraction gives both the divider's compare and its new remainder
  logic [54:0] divide_difference;

  assign divide_difference = {1'b0, remainder, acc[79]} - {1'b0, operand[53:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run  <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        run <= 1'b1;
        op  <= start_op;
        case (start_op)
          OP_MUL: begin
            acc        <= '0;
            operand    <= start_a[59:0];
            multiplier <= start_b[23:0];
            steps      <= start_steps;
          end
          OP_DIV: begin
            acc       <= start_a;
            operand   <= start_b;
            remainder <= 53'(start_remainder);
            steps     <= start_steps;
          end
          default: begin
            acc      <= start_a;
            root_rem <= '0;
            root     <= '0;
            steps    <= 7'd18;
          end
        endcase
      end else if (run) begin
        steps <= steps - 1'b1;
        if (steps == 7'd1) begin
          run  <= 1'b0;
          done <= 1'b1;
        end
        case (op)
          OP_MUL: begin
            if (multiplier[0]) acc <= acc + 80'(operand);
            operand    <= operand << 1;
            multiplier <= multiplier >> 1;
          end
          OP_DIV: begin
            // Dividend bits leave the top of acc and quotient bits enter below
            if (!divide_difference[54]) begin
              remainder <= divide_difference[52:0];
              acc       <= {acc[78:0], 1'b1};
            end else begin
              remainder <= {remainder[51:0], acc[79]};
              acc       <= {acc[78:0], 1'b0};
            end
          end
          default: begin
            logic [21:0] trial_rem, trial;
            logic [22:0] difference;
            trial_rem  = {root_rem[19:0], acc[35:34]};
            trial      = {2'b00, root, 2'b01};
            difference = {1'b0, trial_rem} - {1'b0, trial};
            acc        <= acc << 2;
            if (!difference[22]) begin
              root_rem <= difference[21:0];
              root     <= {root[16:0], 1'b1};
            end else begin
              root_rem <= trial_rem;
              root     <= {root[16:0], 1'b0};
            end
          end
        endcase
      end
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  typedef enum logic [4:0] {
    IDLE, SQUARE, LOAD, NOISE, THRESHOLD, ROOT_CENTRE, NEIGHBOURS, ROOT_SIDE, FRACTION, ERROR,
    LEAD, LEAD_DIVIDE, FREQUENCY, SCALE, RATE, POST, MEASURE_WAIT, REPORT
  } state_t;

  state_t      state;
  logic        measure_done, powers_ready;
  logic [35:0] power_upper, power_lower;
  carrier_t    carrier;
  logic [TIME_BITS-1:0] last_end, span;
  logic [12:0] bin;
  logic [35:0] peak_sum, noise, upper, lower, earlier_upper, earlier_lower;
  logic        lower_done;
  logic [48:0] total;
  logic [2:0]  answers;
  logic        first;
  logic [7:0]  last_second;
  logic [12:0] last_start;
  logic        below, invalid, post, rate_valid, waiting_op, short;
  logic [17:0] centre_root, side_root;
  logic signed [15:0] fraction;
  logic signed [23:0] error, total_error;
  logic [TIME_BITS:0]   centre_time, interval, lead;
  logic [TIME_BITS-1:0] full_span, short_limit;
  logic [6:0]  lead_steps, rate_steps;
  logic signed [47:0] freq_step;
  logic signed [39:0] rate_step;
  logic [3:0]  word;
  logic        report_push, report_full, report_empty;
  logic [31:0] report_data;
  logic [52:0] operand_saved;
  logic signed [23:0] signed_bin;
  logic [12:0] points_last, half;
  logic [6:0]  frequency_steps, lead_bits;
  logic [TIME_BITS:0] block_halves;

  // The period entry is held while a report is sent, because a restart in that
  // time clears the period table and the report must still name its own period
  always_ff @(posedge clk)
    if (state != REPORT) period <= period_read;

  // The length changes only during a restart, so a local copy and its derived
  // values are registered. The copy keeps the register's own decode out of the
  // route from the register block.
  logic [3:0] length;

  always_ff @(posedge clk) begin
    length          <= length_log2;
    points_last     <= 13'((1 << length) - 1);
    half            <= 13'(1 << (length - 1));
    frequency_steps <= 7'd64 - 7'(length);
    lead_bits       <= 7'd8 + 7'(length);
    block_halves    <= (TIME_BITS+1)'(1) << (length + 1'b1);
  end

  // D squared for the rate is formed once after every restart, which a change
  // of D or of the length always brings, long before the first peak of the
  // restarted detector. The D that was squared and the length are kept for the
  // frequency step and the report, because a report already begun is completed
  // through the restart of a new D or length.
  logic [22:0] decimation_square;
  logic [11:0] run_decimation;
  logic [3:0]  run_length;
  logic        square_due;

  always_ff @(posedge clk)
    if (state == SQUARE && go) begin
      run_decimation <= decimation;
      run_length     <= length;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                        square_due <= 1'b1;
    else if (restart)                  square_due <= 1'b1;
    else if (state == SQUARE && result) square_due <= 1'b0;

  // The peak bin is loaded in IDLE, at least 17 cycles before ERROR reads it
  always_ff @(posedge clk)
    signed_bin <= bin >= half ? 24'(bin) - 24'(points_last) - 1'b1 : 24'(bin);

  assign period_slot = peak_slot;
  assign peak_taken  = state == IDLE && peak_valid && !square_due;

  // Neighbour sums, lower then upper, through one saturating adder
  logic [35:0] neighbour_sum;
  logic [36:0] neighbour_wide;

  logic [35:0] neighbour_earlier, neighbour_power;

  assign neighbour_earlier = first ? 36'd0 : lower_done ? earlier_upper : earlier_lower;
  assign neighbour_power   = lower_done ? power_upper : power_lower;
  assign neighbour_wide    = 37'(neighbour_earlier) + 37'(neighbour_power);
  assign neighbour_sum  = neighbour_wide[36] ? '1 : neighbour_wide[35:0];

  // Magnitude of a signed value
  function automatic logic [23:0] magnitude(logic signed [23:0] value);
    return value < 0 ? 24'(-value) : 24'(value);
  endfunction

  logic [23:0] error_magnitude;

  assign error_magnitude = magnitude(error);
  assign result     = done && waiting_op;

  // Period times in half output samples, settled while the threshold product
  // runs. The update takes effect a block after the period's last sample.
  always_ff @(posedge clk) begin
    span        <= last_end - period.start_time;
    centre_time <= {period.start_time, 1'b0} + (TIME_BITS+1)'(span);
    lead        <= (TIME_BITS+1)'(span) + block_halves;
    interval    <= centre_time - loop.centre;
    full_span   <= TIME_BITS'(period.count) << length;
    short_limit <= full_span - TIME_BITS'(half);
    short       <= span < short_limit;
  end

  // The rate gain is 2^-rates. Stopping a division early by that many steps
  // drops the same low bits from its quotient, so both divisions take it for
  // free.
  always_ff @(posedge clk) begin
    lead_steps <= 7'd54 - 7'(rates);
    rate_steps <= 7'd86 - 7'(length) - 7'(rates);
  end

  always_comb begin
    go    = 1'b0;
    go_op = OP_MUL;
    go_a  = '0;
    go_b  = '0;
    go_remainder = '0;
    go_steps = 7'd1;
    if (!run && !done && !waiting_op)
      case (state)
        NOISE: begin
          go = 1'b1; go_op = OP_MUL; go_steps = 7'd16;
          go_a = 80'(noise); go_b = 60'(threshold);
        end
        ROOT_CENTRE: begin
          go = 1'b1; go_op = OP_SQRT; go_a = 80'(peak_sum);
        end
        ROOT_SIDE: begin
          go = 1'b1; go_op = OP_SQRT; go_a = 80'(upper > lower ? upper : lower);
        end
        // A dividend of W bits starts at the top and takes W steps. Steps beyond
        // its own bits bring in zeros, which shifts it left for free. The
        // fraction is at most 256, so its top 17 quotient bits are zero and
        // start in the remainder instead.
        FRACTION: begin
          go = 1'b1; go_op = OP_DIV; go_steps = 7'd9;
          go_a = {side_root[0], 79'd0}; go_remainder = side_root[17:1];
          go_b = 60'(19'(centre_root) + 19'(side_root));
        end
        // |error| is under 2^(L+8), so L + 8 multiplier bits suffice
        LEAD: if (rate_valid) begin
          go = 1'b1; go_op = OP_MUL; go_steps = lead_bits;
          go_a = 80'(lead); go_b = 60'(magnitude(error));
        end
        LEAD_DIVIDE: begin
          go = 1'b1; go_op = OP_DIV; go_steps = lead_steps;
          go_a = {acc[53:0], 26'd0}; go_b = 60'(interval);
        end
        FREQUENCY: begin
          go = 1'b1; go_op = OP_DIV; go_steps = frequency_steps;
          go_a = {magnitude(total_error), 56'd0}; go_b = 60'(run_decimation);
        end
        SQUARE: begin
          go = 1'b1; go_op = OP_MUL; go_steps = 7'd12;
          go_a = 80'(decimation); go_b = 60'(decimation);
        end
        SCALE: begin
          go = 1'b1; go_op = OP_MUL; go_steps = 7'd23;
          go_a = 80'(interval); go_b = 60'(decimation_square);
        end
        RATE: begin
          go = 1'b1; go_op = OP_DIV; go_steps = rate_steps;
          go_a = {error_magnitude[20:0], 59'd0}; go_b = 60'(operand_saved);
        end
        default: ;
      endcase
  end

  // Quotients are clamped to the update fields
  function automatic logic signed [47:0] clamp_freq(logic [79:0] value, logic minus);
    if (value[79:47] != '0) return minus ? 48'sh8000_0000_0000 : 48'sh7FFF_FFFF_FFFF;
    return minus ? -48'(value[47:0]) : 48'(value[47:0]);
  endfunction

  function automatic logic signed [39:0] clamp_rate(logic [79:0] value, logic minus);
    if (value[79:39] != '0) return minus ? 40'sh80_0000_0000 : 40'sh7F_FFFF_FFFF;
    return minus ? -40'(value[39:0]) : 40'(value[39:0]);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= IDLE;
      waiting_op <= 1'b0;
      update     <= '0;
      loop_store <= 1'b0;
      posted     <= 1'b0;
      reported   <= 1'b0;
    end else if (restart && state != REPORT) begin
      // A report already begun is completed, so the stream stays framed. The
      // count pulses end here too, or the counters would count every restart cycle.
      state      <= IDLE;
      waiting_op <= 1'b0;
      update.stb <= 1'b0;
      loop_store <= 1'b0;
      posted     <= 1'b0;
      reported   <= 1'b0;
    end else begin
      loop_store <= 1'b0;
      posted     <= 1'b0;
      reported   <= 1'b0;
      if (go) waiting_op <= 1'b1;
      if (done) waiting_op <= 1'b0;

      if (update.stb && update_ready) update.stb <= 1'b0;

      case (state)
        IDLE:
          if (square_due) state <= SQUARE;
          else if (peak_valid) begin
            peak_slot    <= peak.slot;
            first        <= peak.first;
            last_end     <= peak.end_time;
            last_second  <= peak.second;
            last_start   <= peak.start;
            bin          <= peak.bin;
            peak_sum     <= peak.sum;
            total        <= peak.total;
            fraction     <= '0;
            lower_done   <= 1'b0;
            state        <= LOAD;
          end
        SQUARE:
          if (result) begin
            decimation_square <= acc[22:0];
            state             <= IDLE;
          end
        LOAD: begin
          noise <= 36'(total >> length);
          state <= NOISE;
        end
        NOISE:
          if (result) begin
            below   <= {8'd0, peak_sum, 8'd0} < acc[51:0];
            invalid <= period.invalid;
            state   <= THRESHOLD;
          end
        // The earlier sums of the neighbours are read while the centre's root runs
        THRESHOLD:
          state <= state_t'(below ? ERROR : ROOT_CENTRE);
        ROOT_CENTRE:
          if (result) begin
            centre_root <= root;
            state       <= NEIGHBOURS;
          end
        // The last block's power is added to the earlier sum, saturating as
        // the accumulator does
        NEIGHBOURS:
          if (powers_ready && (first || answers == 3'd7)) begin
            if (!lower_done) lower <= neighbour_sum;
            else begin
              upper <= neighbour_sum;
              state <= ROOT_SIDE;
            end
            lower_done <= 1'b1;
          end
        ROOT_SIDE:
          if (result) begin
            side_root <= root;
            state     <= FRACTION;
          end
        FRACTION:
          if (result) begin
            // A period with no power in the three bins divides by zero; its
            // fraction is 0, as the model has it
            if (centre_root == '0 && side_root == '0) fraction <= '0;
            else fraction <= upper > lower ? 16'(acc[8:0]) : -16'(acc[8:0]);
            state    <= ERROR;
          end
        ERROR: begin
          error      <= (signed_bin <<< 8) + 24'(fraction);
          post       <= post_enable && !invalid && !below && !short;
          rate_valid <= loop.valid && period.tag == loop.tag + 1'b1 && interval != '0;
          if (post_enable && !invalid && !below && !short) state <= LEAD;
          else                                             state <= MEASURE_WAIT;
        end
        LEAD:
          if (!rate_valid) begin
            total_error <= error;
            state       <= FREQUENCY;
          end else if (result) state <= LEAD_DIVIDE;
        LEAD_DIVIDE:
          if (result) begin
            total_error <= error + (error < 0 ? -24'(acc[23:0]) : 24'(acc[23:0]));
            state       <= FREQUENCY;
          end
        FREQUENCY:
          if (result) begin
            freq_step <= clamp_freq(acc, total_error < 0);
            rate_step <= '0;
            if (rate_valid) state <= SCALE;
            else            state <= POST;
          end
        SCALE:
          if (result) begin
            operand_saved <= acc[52:0];
            state         <= RATE;
          end
        RATE:
          if (result) begin
            rate_step <= clamp_rate(acc, error < 0);
            state     <= POST;
          end
        POST:
          if (!update.stb) begin
            update     <= {1'b1, peak_slot, period.tag, freq_step, rate_step};
            loop_write <= {1'b1, period.tag, centre_time};
            if (!rate_valid)                            rates_write <= '0;
            else if (rates == 2'(RATE_SHIFT_MAX))       rates_write <= rates;
            else                                        rates_write <= rates + 1'b1;
            loop_store <= 1'b1;
            posted     <= 1'b1;
            state      <= MEASURE_WAIT;
          end
        MEASURE_WAIT:
          if (measure_done) begin
            word  <= '0;
            state <= REPORT;
          end
        REPORT:
          if (!report_full) begin
            word <= word + 1'b1;
            if (word == 4'd11) begin
              reported <= 1'b1;
              state    <= IDLE;
            end
          end
        default:
          state <= IDLE;
      endcase
    end

  // --------------------------------------------------------------------------
  // Reads of the last block's X and the neighbour sums
  // --------------------------------------------------------------------------
  // Reads 0 to 4 fetch X at p - 2 to p + 2 from the upper half, 5 and 6 the
  // sums of the earlier blocks at p + 1 and p - 1 when the peak is above
  // threshold and P > 1. The words come back in that order. Only the first read carries the fence: every write
  // of the block went out in a pair ahead of it, and reads never pass reads.
  logic [2:0]  read_index, read_end, index_next, end_next;
  logic [12:0] read_bin;
  logic        upper_half;

  always_comb begin
    index_next = read_index + 3'(neighbour_valid && neighbour_taken);
    end_next   = read_end;
    if (state == THRESHOLD && !below && !first) end_next = 3'd7;
    upper_half = index_next < 3'd5;
    case (index_next)
      3'd0:    read_bin = bin - 13'd2;
      3'd1:    read_bin = bin - 13'd1;
      3'd2:    read_bin = bin;
      3'd3:    read_bin = bin + 13'd1;
      3'd4:    read_bin = bin + 13'd2;
      3'd5:    read_bin = bin + 13'd1;
      default: read_bin = bin - 13'd1;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_index      <= '0;
      read_end        <= '0;
      neighbour_valid <= 1'b0;
    end else if (restart && state != REPORT) begin
      read_index      <= '0;
      read_end        <= '0;
      neighbour_valid <= 1'b0;
    end else if (peak_taken) begin
      read_index      <= '0;
      read_end        <= 3'd5;
      neighbour_valid <= 1'b0;
    end else begin
      read_index      <= index_next;
      read_end        <= end_next;
      neighbour_valid <= index_next < end_next;
    end

  always_ff @(posedge clk) begin
    neighbour_address <= {upper_half, peak_slot, read_bin & points_last};
    neighbour_fence   <= index_next == '0;
  end

  always_ff @(posedge clk)
    if (peak_taken) answers <= '0;
    else if (neighbour_data_valid) begin
      answers <= answers + 1'b1;
      if (answers == 3'd5) earlier_upper <= neighbour_data;
      if (answers == 3'd6) earlier_lower <= neighbour_data;
    end

  // --------------------------------------------------------------------------
  // Carrier measurement, beside the loop arithmetic
  // --------------------------------------------------------------------------
  detector_measure measure (
    .clk, .rst_n, .restart, .length_log2, .scale, .power_shift,
    .begin_peak (peak_taken), .samples_last (peak.samples_last),
    .word_valid (neighbour_data_valid && answers < 3'd5), .word (neighbour_data),
    .powers_ready, .power_upper, .power_lower, .done (measure_done), .carrier
  );

  // --------------------------------------------------------------------------
  // Report words
  // --------------------------------------------------------------------------
  // The words wait in a queue, so report_ready reaches only its read side and
  // the sequence advances on the queue's registered full flag.
  assign report_push = state == REPORT && !report_full;

  always_comb
    case (word)
      4'd0:  report_data = {REPORT_FORMAT, 2'd0, peak_slot, period.tag, invalid, post, below,
                            short, period.count};
      4'd1:  report_data = {period.number, run_length, run_decimation};
      4'd2:  report_data = {period.second, 3'd0, period.start, 8'd0};
      4'd3:  report_data = {fraction, 3'd0, bin};
      4'd4:  report_data = {28'd0, peak_sum[35:32]};
      4'd5:  report_data = peak_sum[31:0];
      4'd6:  report_data = {28'd0, noise[35:32]};
      4'd7:  report_data = noise[31:0];
      4'd8:  report_data = {last_second, 1'b0, carrier.offset, last_start, 8'd0};
      4'd9:  report_data = {carrier.phase, carrier.fraction};
      4'd10: report_data = carrier.amplitude[63:32];
      default: report_data = carrier.amplitude[31:0];
    endcase

  detector_fifo #(.WIDTH (33), .DEPTH_LOG2 (2)) report_queue (
    .clk, .rst_n, .clear (1'b0),
    .push (report_push), .push_data ({word == 4'd11, report_data}), .full (report_full),
    .pop (report_ready), .pop_data ({report.last, report.data}), .empty (report_empty),
    .level ()
  );

  assign report.stb = !report_empty;

  logic unused;
  assign unused = ^{period.started, period.active, remainder[42], root_rem[21:20],
                    error_magnitude[23:21], divide_difference[53]};

endmodule
