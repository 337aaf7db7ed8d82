// ============================================================================
// detector_ooc.sv : detector unit with SRAM output pads for timing
// ============================================================================

// Outside the whole design the output registers need explicit pads, or the
// placer cannot put them in their I/O cells.
module detector_ooc
  import olr_pkg::*;
(
  input  logic             dsp_clk,
  input  logic             dsp_rst_n,
  input  dec_word_t [1:0]  dec,
  input  logic [11:0]      decimation,
  output logic [24:0]      block_frames,
  output update_t          update,
  input  logic             update_ready,
  output report_word_t     report,
  input  logic             report_ready,
  input  reg_req_t         dsp_reg_req,
  output reg_rsp_t         dsp_reg_rsp,
  input  logic             mem_clk,
  input  logic             mem_capture_clk,
  input  logic             mem_rst_n,
  input  reg_req_t         mem_reg_req,
  output reg_rsp_t         mem_reg_rsp,
  output logic             sram_a_clk,
  output logic [19:0]      sram_a_addr,
  inout  wire  [35:0]      sram_a_dq,
  output logic             sram_a_ce_n,
  output logic             sram_a_we_n,
  output logic             sram_a_adv,
  output logic             sram_b_clk,
  output logic [19:0]      sram_b_addr,
  inout  wire  [35:0]      sram_b_dq,
  output logic             sram_b_ce_n,
  output logic             sram_b_we_n,
  output logic             sram_b_adv
);

  logic [1:0]  clk_out, ce_out, we_out, adv_out;
  logic [19:0] a_addr_out, b_addr_out;

  detector_unit #(.FFT_LOG2_MAX (13)) unit (
    .dsp_clk, .dsp_rst_n, .dec, .decimation, .frames_per_second (24'(1_562_500)), .block_frames,
    .update, .update_ready, .report, .report_ready,
    .dsp_reg_req, .dsp_reg_rsp, .mem_clk, .mem_capture_clk, .mem_rst_n, .mem_reg_req,
    .mem_reg_rsp,
    .sram_a_clk (clk_out[0]), .sram_a_addr (a_addr_out), .sram_a_dq, .sram_a_ce_n (ce_out[0]),
    .sram_a_we_n (we_out[0]), .sram_a_adv (adv_out[0]),
    .sram_b_clk (clk_out[1]), .sram_b_addr (b_addr_out), .sram_b_dq, .sram_b_ce_n (ce_out[1]),
    .sram_b_we_n (we_out[1]), .sram_b_adv (adv_out[1])
  );

  OB a_clock_pad  (.I (clk_out[0]), .O (sram_a_clk));
  OB a_select_pad (.I (ce_out[0]),  .O (sram_a_ce_n));
  OB a_write_pad  (.I (we_out[0]),  .O (sram_a_we_n));
  OB a_load_pad   (.I (adv_out[0]), .O (sram_a_adv));
  OB b_clock_pad  (.I (clk_out[1]), .O (sram_b_clk));
  OB b_select_pad (.I (ce_out[1]),  .O (sram_b_ce_n));
  OB b_write_pad  (.I (we_out[1]),  .O (sram_b_we_n));
  OB b_load_pad   (.I (adv_out[1]), .O (sram_b_adv));
  for (genvar k = 0; k < 20; k++) begin : g_address
    OB a_address_pad (.I (a_addr_out[k]), .O (sram_a_addr[k]));
    OB b_address_pad (.I (b_addr_out[k]), .O (sram_b_addr[k]));
  end

endmodule
