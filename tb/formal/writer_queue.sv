// ============================================================================
// writer_queue.sv : SRAM A write queue of the writer never overflows
// ============================================================================

module writer_queue
  import olr_pkg::*;
  import detector_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             run,
  input  logic [3:0]       length_log2,
  input  logic [11:0]      decimation,
  input  logic [23:0]      frames_per_second,
  input  logic [63:0]      mask,
  input  dec_word_t [1:0]  dec,
  input  logic             write_taken,
  input  logic             reader_busy,
  input  logic [6:0]       status_address
);

  logic          write_valid, handoff, overrun;
  sram_write_t   write;
  page_t         handoff_page;
  block_status_t status;
  logic [63:0]   present;

  detector_writer dut (
    .clk, .rst_n, .restart, .run, .length_log2, .decimation, .frames_per_second, .mask, .dec,
    .write_valid, .write, .write_taken,
    .reader_busy, .handoff, .handoff_page, .status_address, .status, .present, .overrun
  );

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb
    if (!started) assume (!rst_n);

  // No push into a full queue
  always_comb assert (!(dut.store && dut.write_queue.full_flag));

endmodule
