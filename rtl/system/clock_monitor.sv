// ============================================================================
// clock_monitor.sv : frequency check of one clock against ctrl
// ============================================================================

module clock_monitor #(
  parameter int EXPECTED = 2048     // monitored cycles per window
) (
  input  logic        monitored_clk,
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        window_end,
  input  logic        ignore_window,    // the window held a reset of the clock's source
  output logic [15:0] count,
  output logic        alive
);

  // Monitored side runs without reset, so it counts while its own domain is held.
  logic [15:0] binary = '0;
  logic [15:0] gray   = '0;

  always_ff @(posedge monitored_clk) begin
    binary <= binary + 1'b1;
    gray   <= (binary + 1'b1) ^ ((binary + 1'b1) >> 1);
  end

  // ctrl side
  (* async_reg = "true" *) logic [15:0] gray_sync1 = '0, gray_sync2 = '0;
  logic [15:0] now, previous, delta;

  always_ff @(posedge ctrl_clk) begin
    gray_sync1 <= gray;
    gray_sync2 <= gray_sync1;
  end

  function automatic logic [15:0] from_gray(logic [15:0] g);
    logic [15:0] b;
    b[15] = g[15];
    for (int k = 14; k >= 0; k--) b[k] = b[k+1] ^ g[k];
    return b;
  endfunction

  assign now   = from_gray(gray_sync2);
  assign delta = now - previous;

  localparam int TOLERANCE = EXPECTED / 16;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      previous <= '0;
      count    <= '0;
    end else if (window_end) begin
      previous <= now;
      count    <= delta;
    end

  // The verdict keeps its value through a ctrl reset, whose first window is not
  // judged, so the reset does not read as a dead clock.
  logic judged = 1'b0;

  always_ff @(posedge ctrl_clk)
    if (ctrl_rst_n && window_end && !ignore_window)
      judged <= int'(delta) >= EXPECTED - TOLERANCE && int'(delta) <= EXPECTED + TOLERANCE;

  assign alive = judged;

endmodule
