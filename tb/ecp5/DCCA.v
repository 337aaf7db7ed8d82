// ============================================================================
// DCCA.v : primary clock network driver with enable, simulation model
// ============================================================================
`timescale 1ps/1ps

module DCCA (
  input  wire CLKI,
  input  wire CE,
  output wire CLKO
);

  assign CLKO = CLKI & CE;

endmodule
