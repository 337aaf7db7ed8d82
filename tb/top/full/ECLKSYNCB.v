// ============================================================================
// ECLKSYNCB.v : edge clock synchronizer for the full-length build
// ============================================================================
`timescale 1ps/1ps

// Only the full-length build (mk/top.mk) reads this file in place of
// tb/ecp5/ECLKSYNCB.v. The capture ties STOP low, so the edge clock is the
// pair clock itself and costs no evaluation step of its own.
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  always @(posedge STOP) begin
    $display("ECLKSYNCB %m: STOP is not modelled in the full-length build");
    $finish;
  end

  assign ECLKO = ECLKI;

endmodule
