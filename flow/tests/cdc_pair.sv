// ============================================================================
// cdc_pair.sv : one synchronized and one bare crossing
// ============================================================================

module cdc_pair (
  input  logic chan_clk,
  input  logic dsp_clk,
  input  logic rst_n,
  input  logic d,
  output logic synced,
  output logic bare
);

  logic launched;

  always_ff @(posedge chan_clk or negedge rst_n)
    if (!rst_n) launched <= 1'b0;
    else        launched <= d;

  sync_bit level (.clk (dsp_clk), .rst_n (rst_n), .d (launched), .q (synced));

  // Planted fault: the same level taken straight into dsp
`ifdef BARE_CROSSING
  always_ff @(posedge dsp_clk or negedge rst_n)
    if (!rst_n) bare <= 1'b0;
    else        bare <= launched;
`else
  assign bare = 1'b0;
`endif

endmodule
