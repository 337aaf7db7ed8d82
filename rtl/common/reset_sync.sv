// ============================================================================
// reset_sync.sv : asynchronous assert, synchronous release
// ============================================================================

(* keep_hierarchy *)
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  // The chain is declared at 0, its value after configuration. The reset input
  // is low from power-up and is released by the lock that starts the clock, so
  // no edge would otherwise clear the chain.
  (* async_reg = "true" *) logic [2:0] chain = '0;

  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) chain <= '0;
    else              chain <= {chain[1:0], 1'b1};

  assign rst_n = chain[2];

endmodule
