// ============================================================================
// global_buffer.sv : a high-fanout control net on the primary clock network
// ============================================================================
// A domain reset or a pipeline enable that reaches thousands of flip-flops
// is carried on a free primary clock net instead of the general routing.
// The net must come straight from a flip-flop, and active-low resets reach
// the flip-flops without an inverter (flow/ff_map.v), so the primary net
// drives their LSR inputs directly.

module global_buffer (
  input  logic i,
  output logic o
);

  DCCA buffer (.CLKI (i), .CE (1'b1), .CLKO (o));

endmodule
