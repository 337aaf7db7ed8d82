// ============================================================================
// tb_fft.sv : FFT pipeline against the bit-exact model, with gaps
// ============================================================================

`timescale 1ps/1ps

module tb_fft;

  parameter int LENGTH_LOG2_MAX = 8;

  logic clk = 1'b0, rst_n = 1'b0;
  always #5000 clk = !clk;

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  int          length_log2, blocks, points, scale_value;
  logic [17:0] stimulus_re [$], stimulus_im [$];
  logic [16:0] expected_re [$], expected_im [$];
  string       directory;

  initial begin
    int file, re, im;
    if (!$value$plusargs("case=%s", directory)) $fatal(1, "no +case=");
    file = $fopen({directory, "/stimulus.txt"}, "r");
    if (file == 0) $fatal(1, "no stimulus in %s", directory);
    if ($fscanf(file, "%d %h %d\n", length_log2, scale_value, blocks) != 3) $fatal(1, "bad header");
    points = blocks << length_log2;
    for (int k = 0; k < points; k++) begin
      if ($fscanf(file, "%h %h\n", re, im) != 2) $fatal(1, "stimulus line %0d unparsed", k);
      stimulus_re.push_back(18'(re));
      stimulus_im.push_back(18'(im));
    end
    $fclose(file);
    file = $fopen({directory, "/expected.txt"}, "r");
    if (file == 0) $fatal(1, "no expected output in %s", directory);
    for (int k = 0; k < points; k++) begin
      if ($fscanf(file, "%h %h\n", re, im) != 2) $fatal(1, "expected line %0d unparsed", k);
      expected_re.push_back(17'(re));
      expected_im.push_back(17'(im));
    end
    $fclose(file);
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic               in_valid, in_first, out_valid, out_first;
  logic signed [17:0] in_re, in_im;
  logic signed [16:0] out_re, out_im;

  fft_pipeline #(.LENGTH_LOG2_MAX (LENGTH_LOG2_MAX), .WIDTH (17)) dut (
    .clk, .rst_n, .clear (1'b0), .length_setting (4'(length_log2)),
    .scale_setting (13'(scale_value)),
    .in_valid, .in_first, .in_re, .in_im, .out_valid, .out_first, .out_re, .out_im
  );

  // --------------------------------------------------------------------------
  // Drive, with one block of zeros at the end to push the last one out
  // --------------------------------------------------------------------------
  int sent = 0, received = 0, errors = 0;
  logic started = 1'b0;

  always_comb begin
    in_first = sent % (1 << length_log2) == 0;
    in_re    = sent < points ? stimulus_re[sent] : '0;
    in_im    = sent < points ? stimulus_im[sent] : '0;
  end

  always @(posedge clk) begin
    in_valid <= rst_n && ($urandom % 5 != 0);
    if (in_valid) sent <= sent + 1;
  end

  // --------------------------------------------------------------------------
  // Check
  // --------------------------------------------------------------------------
  always @(posedge clk)
    if (out_valid) begin
      if (out_first) started = 1'b1;
      if (started && received < points) begin
        if (out_first != (received % (1 << length_log2) == 0)) begin
          errors++;
          $display("output %0d: block marker %b", received, out_first);
        end
        if (out_re !== expected_re[received] || out_im !== expected_im[received]) begin
          errors++;
          if (errors < 10)
            $display("output %0d: got %h %h, expected %h %h", received, out_re, out_im,
                     expected_re[received], expected_im[received]);
        end
        received++;
      end
    end

  initial begin
    in_valid = 1'b0;
    #(100_000);
    rst_n = 1'b1;
    wait (received >= points || sent > points + 4 * (1 << length_log2));
    repeat (20) @(posedge clk);
    if (received != points) begin
      errors++;
      $display("only %0d of %0d outputs", received, points);
    end
    $display("tb_fft: N = %0d, %0d blocks, scale %h, %0d outputs, %0d errors",
             1 << length_log2, blocks, scale_value, received, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
