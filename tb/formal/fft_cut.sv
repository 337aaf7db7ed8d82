// ============================================================================
// fft_cut.sv : FFT and multiplier cut points for the accumulator miter
// ============================================================================

// Both accumulator copies read the same free FFT output, which the miter
// justifies by asserting that both copies drive the same FFT inputs.
module fft_pipeline #(
  parameter int LENGTH_LOG2_MAX = 13,
  parameter int WIDTH           = 17
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,
  input  logic [3:0]              length_setting,
  input  logic [12:0]             scale_setting,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [17:0]      in_re,
  input  logic signed [17:0]      in_im,
  output logic                    out_valid,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  assign out_valid = accumulator_miter.fft_valid;
  assign out_first = accumulator_miter.fft_first;
  assign out_re    = WIDTH'(accumulator_miter.fft_re);
  assign out_im    = WIDTH'(accumulator_miter.fft_im);

endmodule

// The operands pass through the three enabled stages in place of their
// product. Both copies square the same shared FFT output, so any function of
// the operands that both compute alike serves the comparison.
module detector_mult (
  input  logic               clk,
  input  logic               enable,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  logic [35:0] stage [3];

  always_ff @(posedge clk)
    if (enable) begin
      stage[0] <= {a, b};
      stage[1] <= stage[0];
      stage[2] <= stage[1];
    end

  assign p = stage[2];

endmodule
