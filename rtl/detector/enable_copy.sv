// ============================================================================
// enable_copy.sv : one copy of a replicated pipeline enable flop
// ============================================================================

// Each copy is its own instance, so synthesis cannot merge the copies back
// into one flop with the whole fanout.
(* keep_hierarchy *)
module enable_copy (
  input  logic clk,
  input  logic rst_n,
  input  logic clear,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     q <= 1'b0;
    else if (clear) q <= 1'b0;
    else            q <= d;

endmodule
