// ============================================================================
// fft_butterfly.sv : single-path delay-feedback radix-2 butterfly
// ============================================================================

module fft_butterfly #(
  parameter int  WIDTH         = 17,
  parameter int  SPAN_LOG2_MAX = 4,
  parameter bit  ROTATE        = 0      // -j on the second quarter of differences
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [3:0]              span_log2,
  input  logic                    scale,

  input  logic                    in_valid_port,
  input  logic                    in_first_port,
  input  logic signed [WIDTH-1:0] in_re_port,
  input  logic signed [WIDTH-1:0] in_im_port,

  output logic                    out_valid,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MIN = {1'b1, {(WIDTH-1){1'b0}}};

  // Overflow shows as differing top bits, which costs less than a compare.
  // Halving MAX - MIN rounds up past MAX, so the halved value is checked too.
  function automatic logic signed [WIDTH-1:0] limit(logic signed [WIDTH:0] value, logic halve);
    logic signed [WIDTH-1:0] halved;
    halved = value[WIDTH:1] + WIDTH'(value[0]);
    if (halve)
      return (!value[WIDTH] && halved[WIDTH-1]) ? MAX : halved;
    else if (value[WIDTH] != value[WIDTH-1])
      return value[WIDTH] ? MIN : MAX;
    else
      return value[WIDTH-1:0];
  endfunction

  function automatic logic signed [WIDTH-1:0] negate(logic signed [WIDTH-1:0] value);
    return value == MIN ? MAX : -value;
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // Stages land far apart next to their block RAMs, so each takes its input
  // into a flop before any arithmetic. Data flows on every cycle and only the
  // stage state (position, marker, delay line) steps on a valid sample, so the
  // valid flop of each stage reaches its own registers alone.
  logic                    in_valid, in_first;
  logic signed [WIDTH-1:0] in_re, in_im;

  always_ff @(posedge clk) begin
    in_re    <= in_re_port;
    in_im    <= in_im_port;
    in_first <= in_first_port;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)      in_valid <= 1'b0;
    else if (clear)  in_valid <= 1'b0;
    else             in_valid <= in_valid_port;

  // --------------------------------------------------------------------------
  // Position in the 2h window
  // --------------------------------------------------------------------------
  logic [SPAN_LOG2_MAX:0] position, position_now, window_mask, half;
  logic                   upper, rotate, armed;

  // The span of the lone stage is a runtime setting that changes only while
  // the pipeline is held clear, so its decoded masks are registered.
  always_ff @(posedge clk) begin
    window_mask <= (SPAN_LOG2_MAX+1)'((2 << span_log2) - 1);
    half        <= (SPAN_LOG2_MAX+1)'(1) << span_log2;
  end

  assign position_now = in_first ? '0 : (position + 1'b1) & window_mask;
  assign upper        = (position_now & half) != '0;
  assign rotate       = ROTATE && !upper && span_log2 != 0 && (position_now & (half >> 1)) != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position <= '0;
      armed    <= 1'b0;
    end else if (clear) begin
      position <= '0;
      armed    <= 1'b0;
    end else if (in_valid) begin
      position <= position_now;
      if (in_first) armed <= 1'b1;
    end

  // --------------------------------------------------------------------------
  // Delay line, holding the first half and then the differences
  // --------------------------------------------------------------------------
  // A line in block RAM takes its word two steps late, so that the
  // difference, its limit and the route to the RAM each have a cycle
  localparam bit STAGED = SPAN_LOG2_MAX > 2;

  logic                    held_first;
  logic signed [WIDTH-1:0] held_re, held_im;
  logic [2*WIDTH:0]        store;

  fft_delay #(.WIDTH (2*WIDTH+1), .DEPTH_LOG2 (SPAN_LOG2_MAX), .LAG (STAGED ? 2 : 0)) line (
    .clk, .rst_n, .enable (in_valid), .span_log2,
    .in (store), .out ({held_first, held_re, held_im})
  );

  logic signed [WIDTH:0] difference_re, difference_im;

  assign difference_re = held_re - in_re;
  assign difference_im = held_im - in_im;

  // The rounding bit of a halved sum rides in as the carry below the LSB, so
  // one carry chain gives (h + i + 1) >> 1, which can never leave the range.
  logic signed [WIDTH+1:0] carried_re, carried_im;
  logic signed [WIDTH-1:0] sum_out_re, sum_out_im;

  assign carried_re = {held_re[WIDTH-1], held_re, 1'b1} + {in_re[WIDTH-1], in_re, scale};
  assign carried_im = {held_im[WIDTH-1], held_im, 1'b1} + {in_im[WIDTH-1], in_im, scale};
  assign sum_out_re = scale ? carried_re[WIDTH+1:2] : limit(carried_re[WIDTH+1:1], 1'b0);
  assign sum_out_im = scale ? carried_im[WIDTH+1:2] : limit(carried_im[WIDTH+1:1], 1'b0);

  logic unused;
  assign unused = carried_re[0] ^ carried_im[0];

  if (STAGED) begin : g_staged
    logic signed [WIDTH:0] staged_re, staged_im;
    logic                  staged_upper;
    logic [2*WIDTH:0]      staged_word;

    always_ff @(posedge clk)
      if (in_valid) begin
        staged_re    <= difference_re;
        staged_im    <= difference_im;
        staged_upper <= upper;
        staged_word  <= {in_first, in_re, in_im};
        store        <= staged_upper ? {1'b0, limit(staged_re, scale), limit(staged_im, scale)}
                                     : staged_word;
      end
  end else begin : g_direct
    assign store = upper ? {1'b0, limit(difference_re, scale), limit(difference_im, scale)}
                         : {in_first, in_re, in_im};
  end

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------
  always_ff @(posedge clk)
    if (upper) begin
      out_re <= sum_out_re;
      out_im <= sum_out_im;
    end else if (rotate) begin
      out_re <= held_im;
      out_im <= negate(held_re);
    end else begin
      out_re <= held_re;
      out_im <= held_im;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else if (clear) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_first <= in_valid && upper && held_first && armed;
    end

endmodule
