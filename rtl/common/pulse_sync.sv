// ============================================================================
// pulse_sync.sv : toggle handshake for single pulses
// ============================================================================

module pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  // Both sides are held in reset while either is, so a toggle is never left half way.
  logic src_side_rst_n, dst_side_rst_n;

  reset_sync src_reset (.clk (src_clk), .async_rst_n (src_rst_n & dst_rst_n), .rst_n (src_side_rst_n));
  reset_sync dst_reset (.clk (dst_clk), .async_rst_n (src_rst_n & dst_rst_n), .rst_n (dst_side_rst_n));

  // Source side
  logic src_toggle = 1'b0;
  logic ack_toggle;

  always_ff @(posedge src_clk or negedge src_side_rst_n)
    if (!src_side_rst_n)             src_toggle <= 1'b0;
    else if (src_pulse && !src_busy) src_toggle <= ~src_toggle;

  assign src_busy = (src_toggle ^ ack_toggle) | ~src_side_rst_n;

  // Destination side
  logic dst_toggle;
  logic dst_toggle_last = 1'b0;

  sync_bit req_sync (.clk (dst_clk), .rst_n (dst_side_rst_n), .d (src_toggle), .q (dst_toggle));

  always_ff @(posedge dst_clk or negedge dst_side_rst_n)
    if (!dst_side_rst_n) dst_toggle_last <= 1'b0;
    else                 dst_toggle_last <= dst_toggle;

  assign dst_pulse = dst_toggle ^ dst_toggle_last;

  sync_bit ack_sync (.clk (src_clk), .rst_n (src_side_rst_n), .d (dst_toggle_last), .q (ack_toggle));

endmodule
