// ============================================================================
// sram_channel.sv : one SRAM controller, crossing to its pins
// ============================================================================

module sram_channel
  import olr_pkg::*;
  import detector_pkg::*;
(
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,
  input  logic        pair_valid,
  input  sram_pair_t  pair,
  output logic        pair_ready,
  output logic        read_room,
  output logic [35:0] read_data,
  output logic        read_avail,
  input  logic        read_pop,
  output logic        memory_up,

  input  logic        mem_clk,
  input  logic        mem_capture_clk,
  input  logic        mem_rst_n,
  output logic [31:0] write_count,
  output logic [31:0] read_count,
  output logic        response_overflow,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv
);

  sram_req_t request;
  sram_rsp_t response;

  // The mem reset arrives from the middle of the top edge and this controller may sit
  // at the far corner, so it is taken once more here and again next to each of its
  // loads. Each stage is a separate synchronizer, which synthesis cannot merge with
  // the other controller's, and every hop stays one register to the next.
  logic channel_rst_n;

  reset_sync channel_reset (.clk (mem_clk), .async_rst_n (mem_rst_n), .rst_n (channel_rst_n));

  sram_port port (
    .dsp_clk, .dsp_rst_n, .pair_valid, .pair, .pair_ready, .read_room,
    .read_data, .read_avail, .read_pop, .memory_up,
    .mem_clk, .mem_rst_n (channel_rst_n), .request, .response, .write_count, .read_count,
    .response_overflow
  );

  sram_ctrl ctrl (
    .clk (mem_clk), .capture_clk (mem_capture_clk), .rst_n (channel_rst_n),
    .request, .response,
    .sram_clk, .sram_addr, .sram_dq, .sram_ce_n, .sram_we_n, .sram_adv
  );

endmodule
