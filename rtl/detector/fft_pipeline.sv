// ============================================================================
// fft_pipeline.sv : variable-length radix-2^2 single-path delay-feedback FFT
// ============================================================================

module fft_pipeline #(
  parameter int LENGTH_LOG2_MAX = 13,
  parameter int WIDTH           = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [3:0]              length_setting,   // 8 to LENGTH_LOG2_MAX
  input  logic [12:0]             scale_setting,    // bit e halves the stage of span 2^e

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [17:0]      in_re,
  input  logic signed [17:0]      in_im,

  // Natural-order input leaves in bit-reversed order
  output logic                    out_valid,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int PAIRS = LENGTH_LOG2_MAX / 2;
  // A lone radix-2 stage serves every odd length
  localparam bit HAS_SINGLE   = LENGTH_LOG2_MAX >= 9;
  localparam int SINGLE_LOG2  = (LENGTH_LOG2_MAX % 2 == 1) ? LENGTH_LOG2_MAX - 1 : LENGTH_LOG2_MAX - 2;

  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH-1){1'b1}}};

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  // Length and scale change only while the pipeline is held clear, so they and
  // the values derived from them are registered before they reach any stage.
  logic [3:0]  length_log2;
  logic [12:0] scale;

  always_ff @(posedge clk) begin
    length_log2 <= length_setting;
    scale       <= scale_setting;
  end

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------
  // Each stage takes the clear through a register of its own (register_copy, so
  // synthesis keeps the copies apart), placed by the stage it serves, so the clear's
  // source drives only these flops across the die. Every stage is therefore held
  // clear one cycle after the clear port, the same cycle for all. The accumulator's
  // feed register is cleared by the same restart, so no sample enters in the cycle
  // after the restart ends, and every reader of the FFT's output gives the restart
  // precedence, so an output of the cycle after it begins is discarded (tb_detector
  // checks the first).
  logic input_clear;

  register_copy input_clear_hold (.clk, .rst_n, .d (clear), .q (input_clear));

  // --------------------------------------------------------------------------
  // Input rounding to the working width
  // --------------------------------------------------------------------------
  logic                    valid_0, first_0;
  logic signed [WIDTH-1:0] re_0, im_0;

  function automatic logic signed [WIDTH-1:0] round_in(logic signed [17:0] value);
    logic signed [18:0] rounded;
    rounded = (19'(value) + 19'sd1) >>> 1;
    return rounded > 19'(MAX) ? MAX : rounded[WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    re_0 <= round_in(in_re);
    im_0 <= round_in(in_im);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_0 <= 1'b0;
      first_0 <= 1'b0;
    end else if (input_clear) begin
      valid_0 <= 1'b0;
      first_0 <= 1'b0;
    end else begin
      valid_0 <= in_valid;
      first_0 <= in_valid && in_first;
    end

  // --------------------------------------------------------------------------
  // Lone radix-2 stage for odd lengths
  // --------------------------------------------------------------------------
  logic                    entry_valid, entry_first;
  logic signed [WIDTH-1:0] entry_re, entry_im;
  logic                    odd;

  assign odd = length_log2[0];

  if (HAS_SINGLE) begin : g_single
    logic                    bf_valid, tw_valid, bf_first, tw_first;
    logic signed [WIDTH-1:0] bf_re, bf_im, tw_re, tw_im;
    logic [3:0]              span;

    logic single_scale, unused;
    logic butterfly_clear, twiddle_clear;

    register_copy butterfly_clear_hold (.clk, .rst_n, .d (clear), .q (butterfly_clear));
    register_copy twiddle_clear_hold   (.clk, .rst_n, .d (clear), .q (twiddle_clear));

    // The lone stage takes its scale bit straight from the setting
    assign unused = ^scale[12:2*PAIRS];

    always_ff @(posedge clk) begin
      span         <= length_setting - 1'b1;
      single_scale <= scale_setting[length_setting - 1'b1];
    end

    fft_butterfly #(.WIDTH (WIDTH), .SPAN_LOG2_MAX (SINGLE_LOG2), .ROTATE (0)) butterfly (
      .clk, .rst_n, .clear (butterfly_clear), .span_log2 (span), .scale (single_scale),
      .in_valid_port (valid_0 && odd), .in_first_port (first_0), .in_re_port (re_0),
      .in_im_port (im_0), .out_valid (bf_valid), .out_first (bf_first), .out_re (bf_re),
      .out_im (bf_im)
    );

    fft_twiddle #(.WIDTH (WIDTH), .GROUP_LOG2 (SINGLE_LOG2 + 1), .SINGLE (1)) twiddle (
      .clk, .rst_n, .clear (twiddle_clear), .length_log2,
      .in_valid (bf_valid), .in_first (bf_first), .in_re (bf_re), .in_im (bf_im),
      .out_valid (tw_valid), .out_first (tw_first), .out_re (tw_re), .out_im (tw_im)
    );

    assign entry_valid = odd ? tw_valid : valid_0;
    assign entry_first = odd ? tw_first : first_0;
    assign entry_re    = odd ? tw_re    : re_0;
    assign entry_im    = odd ? tw_im    : im_0;
  end else begin : g_no_single
    logic unused;
    assign unused = odd ^ (|scale[12:8]);

    assign entry_valid = valid_0;
    assign entry_first = first_0;
    assign entry_re    = re_0;
    assign entry_im    = im_0;
  end

  // --------------------------------------------------------------------------
  // Radix-2^2 pairs, spans 2^(2k+1) and 2^(2k)
  // --------------------------------------------------------------------------
  // The first pair in use is number length_log2 / 2 - 1; the ones above it
  // are bypassed.
  logic                    pair_valid [PAIRS+1], pair_first [PAIRS+1];
  logic signed [WIDTH-1:0] pair_re [PAIRS+1], pair_im [PAIRS+1];

  assign pair_valid[PAIRS] = 1'b0;
  assign pair_first[PAIRS] = 1'b0;
  assign pair_re[PAIRS]    = '0;
  assign pair_im[PAIRS]    = '0;

  for (genvar k = PAIRS - 1; k >= 0; k--) begin : g_pair
    logic                    entry, in_valid_k, in_first_k, valid_1, valid_2, first_1, first_2;
    logic signed [WIDTH-1:0] in_re_k, in_im_k, re_1, im_1, re_2, im_2;
    logic                    first_clear, second_clear;

    register_copy first_clear_hold  (.clk, .rst_n, .d (clear), .q (first_clear));
    register_copy second_clear_hold (.clk, .rst_n, .d (clear), .q (second_clear));

    assign entry      = 32'(length_log2 >> 1) == k + 1;
    assign in_valid_k = entry ? entry_valid : pair_valid[k+1];
    assign in_first_k = entry ? entry_first : pair_first[k+1];
    assign in_re_k    = entry ? entry_re    : pair_re[k+1];
    assign in_im_k    = entry ? entry_im    : pair_im[k+1];

    fft_butterfly #(.WIDTH (WIDTH), .SPAN_LOG2_MAX (2*k+1), .ROTATE (1)) first_stage (
      .clk, .rst_n, .clear (first_clear), .span_log2 (4'(2*k+1)), .scale (scale[2*k+1]),
      .in_valid_port (in_valid_k), .in_first_port (in_first_k), .in_re_port (in_re_k),
      .in_im_port (in_im_k), .out_valid (valid_1), .out_first (first_1), .out_re (re_1),
      .out_im (im_1)
    );

    fft_butterfly #(.WIDTH (WIDTH), .SPAN_LOG2_MAX (2*k), .ROTATE (0)) second_stage (
      .clk, .rst_n, .clear (second_clear), .span_log2 (4'(2*k)), .scale (scale[2*k]),
      .in_valid_port (valid_1), .in_first_port (first_1), .in_re_port (re_1),
      .in_im_port (im_1), .out_valid (valid_2), .out_first (first_2), .out_re (re_2),
      .out_im (im_2)
    );

    if (k > 0) begin : g_twiddle
      logic twiddle_clear;

      register_copy twiddle_clear_hold (.clk, .rst_n, .d (clear), .q (twiddle_clear));

      fft_twiddle #(.WIDTH (WIDTH), .GROUP_LOG2 (2*k+2), .SINGLE (0)) twiddle (
        .clk, .rst_n, .clear (twiddle_clear), .length_log2,
        .in_valid (valid_2), .in_first (first_2), .in_re (re_2), .in_im (im_2),
        .out_valid (pair_valid[k]), .out_first (pair_first[k]), .out_re (pair_re[k]),
        .out_im (pair_im[k])
      );
    end else begin : g_last
      assign pair_valid[k] = valid_2;
      assign pair_first[k] = first_2;
      assign pair_re[k]    = re_2;
      assign pair_im[k]    = im_2;
    end
  end

  assign out_valid = pair_valid[0];
  assign out_first = pair_first[0];
  assign out_re    = pair_re[0];
  assign out_im    = pair_im[0];

endmodule
