// ============================================================================
// channelizer.sv : 128-branch polyphase filter bank and real FFT
// ============================================================================

module channelizer
  import olr_pkg::*;
  import chan_tables_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  chan_in_t  in,
  output sub_word_t out
);

  // Register stages from the input register to the output register. The frame
  // histories are tapped by this count, so it must follow any change of the
  // pipeline.
  localparam int CHAIN_DEPTH  = 38;
  localparam int LATENCY      = 2 * SUBBANDS - 1 + CHAIN_DEPTH;
  localparam int HISTORY_TAP  = (LATENCY - 2) / SUBBANDS;
  localparam int BLANK_CYCLES = LATENCY + 62;
  localparam int LABEL_DELAY  = LATENCY - 1;

  // ==========================================================================
  // Input and frame control
  // ==========================================================================
  logic              valid_a, frame_start_a, epoch_a;
  logic signed [7:0] sample0_a, sample1_a;

  // The frame start and epoch flags are equal for the four channelizers, so
  // synthesis would merge their input flops into one for the whole die. Each
  // channelizer keeps its own copy beside its frame counter.
  register_copy #(.WIDTH (3)) input_flags (
    .clk, .rst_n,
    .d ({in.valid, in.frame_start, in.epoch}),
    .q ({valid_a, frame_start_a, epoch_a})
  );

  always_ff @(posedge clk) begin
    sample0_a <= in.sample0;
    sample1_a <= in.sample1;
  end

  // Position in frame, bit 6 alternates per frame
  logic [6:0] counter, position;
  logic       synced, expected, starts, sync_event;

  assign expected   = counter[5:0] == 6'd0;
  assign position   = frame_start_a ? {counter[6] ^ !expected, 6'd0} : counter;
  assign starts     = position[5:0] == 6'd0 && (synced || frame_start_a);
  assign sync_event = frame_start_a && (!synced || !expected);

  // Completed-frame history, entry 0 newest
  logic [HISTORY_TAP+2:0] ok_history;
  logic                   frame_ok;
  logic [7:0]             blank;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      counter    <= '0;
      synced     <= 1'b0;
      frame_ok   <= 1'b0;
      blank      <= '0;
      ok_history <= '0;
    end else begin
      counter <= position + 1'b1;
      synced  <= synced | frame_start_a;

      if (sync_event)
        blank <= 8'(BLANK_CYCLES);
      else if (blank != 0)
        blank <= blank - 1'b1;

      if (starts) begin
        ok_history <= {ok_history[HISTORY_TAP+1:0], synced & frame_ok & expected};
        frame_ok   <= valid_a & frame_start_a;
      end else begin
        frame_ok <= frame_ok & valid_a;
      end
    end

  // Frame starts delayed to the output, where they open each output frame.
  // Labels follow this line rather than the FFT index, so a frame cut short
  // by a realignment ends when the next one begins. The line has no reset;
  // the fill count masks what was in it before the reset.
  logic [LABEL_DELAY-1:0] start_line, epoch_line;
  logic [7:0]             fill;
  logic                   label_start, label_epoch;

  always_ff @(posedge clk) begin
    start_line <= {start_line[LABEL_DELAY-2:0], starts};
    epoch_line <= {epoch_line[LABEL_DELAY-2:0], frame_start_a & epoch_a};
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                             fill <= '0;
    else if (fill != 8'(LABEL_DELAY))       fill <= fill + 1'b1;

  assign label_start = start_line[LABEL_DELAY-1] && fill == 8'(LABEL_DELAY);
  assign label_epoch = epoch_line[LABEL_DELAY-1];

  // ==========================================================================
  // Polyphase filter
  // ==========================================================================
  // The sample memory holds the three previous frames at each position. It is
  // read at stage A and written back two cycles later with the newest frame
  // shifted in, so a read never meets a write to the same address.
  (* ram_style = "block" *) logic [47:0] sample_memory [SUBBANDS];

  logic [47:0]        history_b, history_c;
  logic [143:0]       coefficient_b, coefficient_c;
  logic [15:0]        pair_b, pair_c;
  logic [6:0]         position_c, position_fft;

  always_ff @(posedge clk) begin
    history_b     <= sample_memory[position[5:0]];
    coefficient_b <= coefficient(position[5:0]);
    pair_b        <= {sample1_a, sample0_a};

    history_c     <= history_b;
    coefficient_c <= coefficient_b;
    pair_c        <= pair_b;

    sample_memory[position_c[5:0]] <= {history_c[31:0], pair_c};
  end

  chan_pipe #(.WIDTH(7), .DEPTH(2)) position_to_c (.clk, .in(position), .out(position_c));
  chan_pipe #(.WIDTH(7), .DEPTH(6)) position_to_fft (.clk, .in(position_c), .out(position_fft));

  // Tap 0 is the oldest frame
  logic signed [7:0]  tap_sample [4][2];
  logic signed [35:0] product [4][2];

  for (genvar sample = 0; sample < 2; sample++) begin : g_sample
    assign tap_sample[0][sample] = history_c[32 + 8 * sample +: 8];
    assign tap_sample[1][sample] = history_c[16 + 8 * sample +: 8];
    assign tap_sample[2][sample] = history_c[8 * sample +: 8];
    assign tap_sample[3][sample] = pair_c[8 * sample +: 8];

    for (genvar tap = 0; tap < 4; tap++) begin : g_tap
      chan_mult multiply (
        .clk,
        .a (coefficient_c[18 * (2 * tap + sample) +: 18]),
        .b (18'(tap_sample[tap][sample])),
        .p (product[tap][sample])
      );
    end
  end

  // Adder tree and rounding to 18 bits
  logic signed [26:0] early_sum [2], late_sum [2];
  logic signed [27:0] branch_sum [2], branch_rounded [2];
  logic signed [17:0] branch [2];

  for (genvar sample = 0; sample < 2; sample++) begin : g_sum
    assign branch_rounded[sample] = (branch_sum[sample] + 28'sd64) >>> 7;

    always_ff @(posedge clk) begin
      early_sum[sample]  <= 27'(product[0][sample]) + 27'(product[1][sample]);
      late_sum[sample]   <= 27'(product[2][sample]) + 27'(product[3][sample]);
      branch_sum[sample] <= 28'(early_sum[sample]) + 28'(late_sum[sample]);
      branch[sample]     <= branch_rounded[sample][17:0];
    end
  end

  // ==========================================================================
  // 64-point FFT, radix 2^2, even branch real and odd branch imaginary
  // ==========================================================================
  logic signed [18:0] stage1_re, stage1_im;
  logic signed [19:0] stage2_re, stage2_im;
  logic signed [17:0] round1_re, round1_im, twiddle1_re, twiddle1_im;
  logic signed [17:0] rotate1_re, rotate1_im;
  logic signed [18:0] stage3_re, stage3_im;
  logic signed [19:0] stage4_re, stage4_im;
  logic signed [17:0] round2_re, round2_im, twiddle2_re, twiddle2_im;
  logic signed [17:0] rotate2_re, rotate2_im;
  logic signed [18:0] stage5_re, stage5_im;
  logic signed [19:0] stage6_re, stage6_im;
  logic signed [17:0] fft_re, fft_im;
  logic [6:0]         index1, index2, index_round1, index_rotate1;
  logic [6:0]         index3, index4, index_round2, index_rotate2;
  logic [6:0]         index5, index6, index_fft;

  // Upper bits are sign copies, the model bounds every quarter to 18 bits
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic signed [17:0] quarter(input logic signed [19:0] value);
    logic signed [19:0] rounded;
    rounded = (value + 20'sd2) >>> 2;
    return rounded[17:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  chan_butterfly #(.DELAY(32), .WIDTH(18), .ROTATE(1'b0)) stage1 (
    .clk, .in_re(branch[0]), .in_im(branch[1]), .in_index(position_fft),
    .out_re(stage1_re), .out_im(stage1_im), .out_index(index1)
  );
  chan_butterfly #(.DELAY(16), .WIDTH(19), .ROTATE(1'b1)) stage2 (
    .clk, .in_re(stage1_re), .in_im(stage1_im), .in_index(index1),
    .out_re(stage2_re), .out_im(stage2_im), .out_index(index2)
  );

  // Twiddle tables land in block RAM, whose slow read gets a fabric register
  // of its own before the multiplier, so each table is read one element early.
  logic [5:0]  twiddle1_address;
  logic [35:0] twiddle1_read, twiddle2_read;

  assign twiddle1_address = index1[5:0] - 6'd16;

  always_ff @(posedge clk) begin
    twiddle1_read              <= twiddle_first(twiddle1_address);
    round1_re                  <= quarter(stage2_re);
    round1_im                  <= quarter(stage2_im);
    {twiddle1_re, twiddle1_im} <= twiddle1_read;
    index_round1               <= index2;
  end

  // The first twiddle also halves, which keeps its product within 18 bits
  chan_cmult #(.SHIFT(17)) rotate1 (
    .clk, .data_re(round1_re), .data_im(round1_im),
    .twiddle_re(twiddle1_re), .twiddle_im(twiddle1_im),
    .product_re(rotate1_re), .product_im(rotate1_im)
  );
  chan_pipe #(.WIDTH(7), .DEPTH(5)) index_to_rotate1 (.clk, .in(index_round1), .out(index_rotate1));

  chan_butterfly #(.DELAY(8), .WIDTH(18), .ROTATE(1'b0)) stage3 (
    .clk, .in_re(rotate1_re), .in_im(rotate1_im), .in_index(index_rotate1),
    .out_re(stage3_re), .out_im(stage3_im), .out_index(index3)
  );
  chan_butterfly #(.DELAY(4), .WIDTH(19), .ROTATE(1'b1)) stage4 (
    .clk, .in_re(stage3_re), .in_im(stage3_im), .in_index(index3),
    .out_re(stage4_re), .out_im(stage4_im), .out_index(index4)
  );

  logic [3:0] twiddle2_address;

  assign twiddle2_address = index3[3:0] - 4'd4;

  always_ff @(posedge clk) begin
    twiddle2_read              <= twiddle_second(twiddle2_address);
    round2_re                  <= quarter(stage4_re);
    round2_im                  <= quarter(stage4_im);
    {twiddle2_re, twiddle2_im} <= twiddle2_read;
    index_round2               <= index4;
  end

  chan_cmult #(.SHIFT(16)) rotate2 (
    .clk, .data_re(round2_re), .data_im(round2_im),
    .twiddle_re(twiddle2_re), .twiddle_im(twiddle2_im),
    .product_re(rotate2_re), .product_im(rotate2_im)
  );
  chan_pipe #(.WIDTH(7), .DEPTH(5)) index_to_rotate2 (.clk, .in(index_round2), .out(index_rotate2));

  chan_butterfly #(.DELAY(2), .WIDTH(18), .ROTATE(1'b0)) stage5 (
    .clk, .in_re(rotate2_re), .in_im(rotate2_im), .in_index(index_rotate2),
    .out_re(stage5_re), .out_im(stage5_im), .out_index(index5)
  );
  chan_butterfly #(.DELAY(1), .WIDTH(19), .ROTATE(1'b1)) stage6 (
    .clk, .in_re(stage5_re), .in_im(stage5_im), .in_index(index5),
    .out_re(stage6_re), .out_im(stage6_im), .out_index(index6)
  );

  always_ff @(posedge clk) begin
    fft_re    <= quarter(stage6_re);
    fft_im    <= quarter(stage6_im);
    index_fft <= index6;
  end

  // ==========================================================================
  // Split and output
  // ==========================================================================
  logic signed [18:0] subband_re, subband_im;

  chan_split split (
    .clk, .in_re(fft_re), .in_im(fft_im), .in_index(index_fft),
    .out_re(subband_re), .out_im(subband_im)
  );

  function automatic logic signed [17:0] clamp(input logic signed [18:0] value);
    if (value > 19'sd131071)       return 18'sd131071;
    else if (value < -19'sd131072) return -18'sd131072;
    else                           return value[17:0];
  endfunction

  // Output frame fields
  logic                  frame_valid, window_ok, more;
  logic                  out_stb, out_valid, out_epoch;
  logic [5:0]            out_subband;
  logic [FRAME_BITS-1:0] out_frame;
  logic signed [17:0]    out_i, out_q;

  assign window_ok = &ok_history[HISTORY_TAP+2:HISTORY_TAP-1];
  assign more      = out_stb && out_subband != 6'd63;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_valid <= 1'b0;
      out_stb     <= 1'b0;
      out_valid   <= 1'b0;
      out_epoch   <= 1'b0;
      out_frame   <= '0;
      out_subband <= '0;
    end else begin
      if (label_start) begin
        frame_valid <= window_ok;
        out_stb     <= 1'b1;
        out_epoch   <= label_epoch;
        out_frame   <= label_epoch ? '0 : out_frame + 1'b1;
        out_subband <= '0;
      end else if (more) begin
        out_subband <= out_subband + 1'b1;
      end else begin
        out_stb <= 1'b0;
      end
      out_valid <= (label_start ? window_ok : more && frame_valid) && blank == 0;
    end

  always_ff @(posedge clk) begin
    out_i <= clamp(subband_re);
    out_q <= clamp(subband_im);
  end

  assign out.stb     = out_stb;
  assign out.valid   = out_valid;
  assign out.epoch   = out_epoch;
  assign out.subband = out_subband;
  assign out.frame   = out_frame;
  assign out.i       = out_i;
  assign out.q       = out_q;

endmodule
