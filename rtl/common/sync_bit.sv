// ============================================================================
// sync_bit.sv : multi-flop level synchronizer
// ============================================================================

(* keep_hierarchy *)
module sync_bit #(
  parameter int   STAGES      = 2,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain = {STAGES{RESET_VALUE}};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) chain <= {STAGES{RESET_VALUE}};
    else        chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];

endmodule
