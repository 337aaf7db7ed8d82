// ============================================================================
// register_copy.sv : register copy kept apart for placement
// ============================================================================

// Kept as a hierarchy of its own, so synthesis does not merge the copies of one
// signal and each copy can be placed by the logic that reads it.
(* keep_hierarchy *)
module register_copy #(
  parameter int               WIDTH       = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) q <= RESET_VALUE;
    else        q <= d;

endmodule
