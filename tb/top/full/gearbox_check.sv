// ============================================================================
// gearbox_check.sv : full-build DELAYF and IDDRX2F against tb/ecp5 models
// ============================================================================

`timescale 1ps/1ps

module gearbox_pin_reference (
  input  logic       pin, eclk, sclk, loadn, move, direction,
  output logic [3:0] word,
  output logic       limit
);
  logic delayed;
  DELAYF_REFERENCE #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (0)) trim (
    .A (pin), .LOADN (loadn), .MOVE (move), .DIRECTION (direction), .Z (delayed), .CFLAG (limit)
  );
  IDDRX2F_REFERENCE gearbox (
    .D (delayed), .SCLK (sclk), .ECLK (eclk), .RST (1'b0), .ALIGNWD (1'b0),
    .Q3 (word[3]), .Q2 (word[2]), .Q1 (word[1]), .Q0 (word[0])
  );
endmodule

module gearbox_pin_fast (
  input  logic       pin, eclk, sclk, loadn, move, direction,
  output logic [3:0] word,
  output logic       limit
);
  logic delayed;
  DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (0)) trim (
    .A (pin), .LOADN (loadn), .MOVE (move), .DIRECTION (direction), .Z (delayed), .CFLAG (limit)
  );
  IDDRX2F gearbox (
    .D (delayed), .SCLK (sclk), .ECLK (eclk), .RST (1'b0), .ALIGNWD (1'b0),
    .Q3 (word[3]), .Q2 (word[2]), .Q1 (word[1]), .Q0 (word[0])
  );
endmodule

module gearbox_check;

  localparam int PINS  = 4;
  localparam int WORDS = 200_000;

  logic             eclk = 1'b0, sclk;
  logic [PINS-1:0]  pin = '0, move = '0, direction = '0;
  logic             loadn = 1'b1;
  logic [3:0]       word_reference [PINS], word_fast [PINS];
  logic [PINS-1:0]  limit_reference, limit_fast;
  int               mismatches = 0, compared = 0;
  int               skew [PINS] = '{0, 0, 300, 1250};

  CLKDIVF #(.DIV ("2.0")) divider (.CLKI (eclk), .RST (1'b0), .ALIGNWD (1'b0), .CDIVX (sclk));

  for (genvar p = 0; p < PINS; p++) begin : g_pin
    gearbox_pin_reference reference (
      .pin (pin[p]), .eclk, .sclk, .loadn, .move (move[p]), .direction (direction[p]),
      .word (word_reference[p]), .limit (limit_reference[p])
    );
    gearbox_pin_fast fast (
      .pin (pin[p]), .eclk, .sclk, .loadn, .move (move[p]), .direction (direction[p]),
      .word (word_fast[p]), .limit (limit_fast[p])
    );
  end

  // Pair clock with wander, data at the edges or after a skew
  initial begin
    real ideal, rise, fall;
    ideal = 10_000.0;
    repeat (2 * WORDS) begin
      rise = ideal + 1500.0 * $sin(ideal / 40_000_000.0);
      fall = ideal + 2500.0 + 1500.0 * $sin((ideal + 2500.0) / 40_000_000.0);
      #(rise - $realtime);
      eclk = 1'b1;
      for (int p = 0; p < PINS; p++)
        if (skew[p] == 0) pin[p] = $urandom_range(1);
        else fork automatic int q = p; begin #(skew[q]); pin[q] = $urandom_range(1); end join_none
      #(fall - $realtime);
      eclk = 1'b0;
      for (int p = 0; p < PINS; p++)
        if (skew[p] == 0) pin[p] = $urandom_range(1);
        else fork automatic int q = p; begin #(skew[q]); pin[q] = $urandom_range(1); end join_none
      ideal = ideal + 5000.0;
    end
    $display("gearbox_check: %0d words compared, %0d mismatches", compared, mismatches);
    if (mismatches != 0 || compared < WORDS / 2) $fatal(1, "gearbox_check: FAIL");
    $display("gearbox_check: PASS");
    $finish;
  end

  // Tap sweeps up and down, with reloads, on every pin
  initial forever begin
    @(posedge sclk);
    if ($urandom_range(199) == 0) begin
      loadn = 1'b0;
      @(posedge sclk);
      loadn = 1'b1;
    end else begin
      for (int p = 0; p < PINS; p++) begin
        direction[p] = ($realtime / 20_000_000.0) - $floor($realtime / 20_000_000.0) > 0.5;
        move[p]      = $urandom_range(3) == 0;
      end
      @(posedge sclk);
      move = '0;
    end
  end

  always @(posedge sclk) begin
    for (int p = 0; p < PINS; p++) begin
      compared++;
      if (word_reference[p] !== word_fast[p] || limit_reference[p] !== limit_fast[p]) begin
        mismatches++;
        if (mismatches <= 10)
          $display("[%0t] pin %0d: reference %b fast %b", $time, p, word_reference[p], word_fast[p]);
      end
    end
  end

endmodule
