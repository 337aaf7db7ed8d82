// ============================================================================
// cdc_pair.sv : a synchronized level and two planted faults
// ============================================================================

module cdc_pair (
  input  logic chan_clk,
  input  logic dsp_clk,
  input  logic rst_n,
  input  logic d,
  output logic synced,
  output logic bare
);

  logic launched, other;

  always_ff @(posedge chan_clk or negedge rst_n)
    if (!rst_n) {launched, other} <= 2'b00;
    else        {launched, other} <= {d, launched};

  // Planted fault: a level formed by logic from two registers, which can glitch
`ifdef LOGIC_IN_FRONT
  sync_bit level (.clk (dsp_clk), .rst_n (rst_n), .d (launched ^ other), .q (synced));
`else
  sync_bit level (.clk (dsp_clk), .rst_n (rst_n), .d (launched), .q (synced));
`endif

  // Planted fault: the same level taken straight into dsp
`ifdef BARE_CROSSING
  always_ff @(posedge dsp_clk or negedge rst_n)
    if (!rst_n) bare <= 1'b0;
    else        bare <= launched;
`else
  assign bare = 1'b0;
`endif

endmodule
