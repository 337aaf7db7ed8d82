// ============================================================================
// fft_twiddle.sv : twiddle factor multiplier after a radix-2^2 pair
// ============================================================================

module fft_twiddle #(
  parameter int WIDTH       = 17,
  parameter int GROUP_LOG2  = 4,    // twiddles are powers of exp(-j 2 pi / 2^GROUP_LOG2)
  parameter bit SINGLE      = 0     // after a lone radix-2 stage of runtime span
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [3:0]              length_log2,   // used when SINGLE

  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,

  output logic                    out_valid,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int G = GROUP_LOG2;
  localparam int LATENCY = 9;
  localparam logic signed [WIDTH-1:0] MAX = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic signed [WIDTH-1:0] MIN = {1'b1, {(WIDTH-1){1'b0}}};

  // --------------------------------------------------------------------------
  // Quarter-wave table
  // --------------------------------------------------------------------------
  // Cosine and negative sine of 2 pi r / 2^G with unity at 2^16
  typedef logic [36*2**(G-2)-1:0] table_t;

  function automatic table_t make_table();
    table_t entries;
    for (int r = 0; r < 2**(G-2); r++) begin
      real angle;
      logic signed [17:0] c, d;
      angle = 6.283185307179586 * r / (2.0 ** G);
      c = 18'($rtoi($floor($cos(angle) * 65536.0 + 0.5)));
      d = 18'($rtoi($floor(-$sin(angle) * 65536.0 + 0.5)));
      entries[36*r +: 36] = {c, d};
    end
    return entries;
  endfunction

  localparam table_t TABLE = make_table();

  // --------------------------------------------------------------------------
  // Exponent
  // --------------------------------------------------------------------------
  logic [G-1:0] position, position_now, exponent;
  logic [G-1:0] half, window_mask, index_mask;
  logic [3:0]   shift;

  // The length changes only while the pipeline is held clear, so the masks
  // and the shift that it decides are registered
  always_ff @(posedge clk) begin
    half        <= G'(1) << (length_log2 - 1'b1);
    window_mask <= G'((2 << (length_log2 - 1'b1)) - 1);
    index_mask  <= G'((1 << (length_log2 - 1'b1)) - 1);
    shift       <= 4'(G) - length_log2;
  end

  always_comb begin
    position_now = in_first ? '0 : position + 1'b1;
    if (SINGLE) begin
      // Differences of a span-h butterfly take exp(-j 2 pi j / 2h), j < h
      logic [G-1:0] index;
      position_now = in_first ? '0 : (position + 1'b1) & window_mask;
      index    = position_now & index_mask;
      exponent = (position_now & half) != '0 ? G'(index << shift) : '0;
    end else begin
      // Element (b1, b2, j1) of a group of 2^G takes exponent j1 (b1 + 2 b2)
      logic [G-3:0] j1;
      logic         b1, b2;
      {b1, b2, j1} = position_now;
      exponent = (b1 ? G'(j1) : '0) + (b2 ? G'({j1, 1'b0}) : '0);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)      position <= '0;
    else if (clear)  position <= '0;
    else if (in_valid) position <= position_now;

  // --------------------------------------------------------------------------
  // Table read, quadrant and sums
  // --------------------------------------------------------------------------
  logic [G-1:0]             exponent_1;
  logic [1:0]               quadrant_2, quadrant_t;
  logic [35:0]              entry_2, entry_t;
  logic signed [WIDTH-1:0]  re_1, im_1, re_2, im_2, re_t, im_t, re_3, im_3;
  logic signed [17:0]       c_3, d_minus_c_3, c_plus_d_3, sum_3;

  // Data moves on every cycle and the valid bit travels beside it
  always_ff @(posedge clk) begin
    exponent_1 <= exponent;
    re_1 <= in_re;
    im_1 <= in_im;

    entry_t    <= TABLE[36*exponent_1[G-3:0] +: 36];
    quadrant_t <= exponent_1[G-1:G-2];
    re_t <= re_1;
    im_t <= im_1;

    // The table word leaves the block RAM into a flop before any logic
    entry_2    <= entry_t;
    quadrant_2 <= quadrant_t;
    re_2 <= re_t;
    im_2 <= im_t;
  end

  always_ff @(posedge clk) begin
    logic signed [17:0] c, d, c0, d0;
    {c0, d0} = entry_2;
    case (quadrant_2)
      2'd0:    begin c = c0;  d = d0;  end
        2'd1:    begin c = d0;  d = -c0; end
        2'd2:    begin c = -c0; d = -d0; end
        default: begin c = -d0; d = c0;  end
      endcase
      c_3         <= c;
      d_minus_c_3 <= d - c;
      c_plus_d_3  <= c + d;
      sum_3       <= 18'(re_2) + 18'(im_2);
      re_3        <= re_2;
      im_3        <= im_2;
  end

  // --------------------------------------------------------------------------
  // Three products
  // --------------------------------------------------------------------------
  // (a + jb)(c + jd): re = c(a + b) - b(c + d), im = c(a + b) + a(d - c)
  logic signed [35:0] k1, k2, k3;

  detector_mult product_1 (.clk, .enable (1'b1), .a (sum_3),       .b (c_3),         .p (k1));
  detector_mult product_2 (.clk, .enable (1'b1), .a (18'(re_3)),   .b (d_minus_c_3), .p (k2));
  detector_mult product_3 (.clk, .enable (1'b1), .a (18'(im_3)),   .b (c_plus_d_3),  .p (k3));

  // --------------------------------------------------------------------------
  // Rounding and saturation
  // --------------------------------------------------------------------------
  logic signed [20:0] full_re, full_im;

  // Takes the product sum without its 16 fraction bits
  function automatic logic signed [WIDTH-1:0] limit(logic signed [20:0] value);
    logic [21-WIDTH:0] top;
    top = value[20:WIDTH-1];
    if (top == '0 || top == '1) return value[WIDTH-1:0];
    else                        return value[20] ? MIN : MAX;
  endfunction

  always_ff @(posedge clk) begin
    full_re <= 21'((37'(k1) - 37'(k3) + 37'(1 << 15)) >>> 16);
    full_im <= 21'((37'(k1) + 37'(k2) + 37'(1 << 15)) >>> 16);
    out_re  <= limit(full_re);
    out_im  <= limit(full_im);
  end

  // --------------------------------------------------------------------------
  // Valid and block marker
  // --------------------------------------------------------------------------
  logic [LATENCY-1:0] valid_pipe, first_pipe;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else if (clear) begin
      valid_pipe <= '0;
      first_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
      first_pipe <= {first_pipe[LATENCY-2:0], in_valid && in_first};
    end

  assign out_valid = valid_pipe[LATENCY-1];
  assign out_first = first_pipe[LATENCY-1];

endmodule
