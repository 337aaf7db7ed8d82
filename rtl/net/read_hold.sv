// ============================================================================
// read_hold.sv : one FIFO word held ahead of its reader
// ============================================================================

// The FIFO is read only while the holder is empty, so a word waits a cycle
// after each pop, and the reader's pop reaches the holder flag alone.
module read_hold #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             fifo_avail,
  input  logic [WIDTH-1:0] fifo_data,
  output logic             fifo_pop,
  output logic             avail,
  output logic [WIDTH-1:0] data,
  input  logic             pop
);

  assign fifo_pop = fifo_avail && !avail;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        avail <= 1'b0;
    else if (fifo_pop) avail <= 1'b1;
    else if (pop)      avail <= 1'b0;

  always_ff @(posedge clk)
    if (fifo_pop) data <= fifo_data;

endmodule
