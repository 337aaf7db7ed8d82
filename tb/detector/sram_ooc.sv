// ============================================================================
// sram_ooc.sv : both SRAM controllers with pads for timing
// ============================================================================

// Outside the whole design the output registers need explicit pads, or the
// placer cannot put them in their I/O cells. The mem reset comes from one
// synchronizer, as it does from the system unit, so its route to either
// controller is part of the run.
module sram_ooc
  import olr_pkg::*;
  import detector_pkg::*;
(
  input  logic             dsp_clk,
  input  logic             dsp_rst_n,
  input  logic [1:0]       pair_valid,
  input  sram_pair_t [1:0] pair,
  output logic [1:0]       pair_ready,
  output logic [1:0]       read_room,
  output logic [1:0][35:0] read_data,
  output logic [1:0]       read_avail,
  input  logic [1:0]       read_pop,
  output logic [1:0]       memory_up,

  input  logic             mem_clk,
  input  logic             mem_capture_clk,
  input  logic             mem_async_rst_n,
  output logic [1:0][31:0] write_count,
  output logic [1:0][31:0] read_count,
  output logic [1:0]       response_overflow,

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

  logic mem_rst_n;

  reset_sync mem_reset (.clk (mem_clk), .async_rst_n (mem_async_rst_n), .rst_n (mem_rst_n));

  logic [1:0]  clk_out, ce_out, we_out, adv_out;
  logic [19:0] a_addr_out, b_addr_out;

  sram_channel sram_a (
    .dsp_clk, .dsp_rst_n, .pair_valid (pair_valid[0]), .pair (pair[0]),
    .pair_ready (pair_ready[0]), .read_room (read_room[0]), .read_data (read_data[0]),
    .read_avail (read_avail[0]), .read_pop (read_pop[0]), .memory_up (memory_up[0]),
    .mem_clk, .mem_capture_clk, .mem_rst_n, .write_count (write_count[0]),
    .read_count (read_count[0]), .response_overflow (response_overflow[0]),
    .sram_clk (clk_out[0]), .sram_addr (a_addr_out), .sram_dq (sram_a_dq),
    .sram_ce_n (ce_out[0]), .sram_we_n (we_out[0]), .sram_adv (adv_out[0])
  );

  sram_channel sram_b (
    .dsp_clk, .dsp_rst_n, .pair_valid (pair_valid[1]), .pair (pair[1]),
    .pair_ready (pair_ready[1]), .read_room (read_room[1]), .read_data (read_data[1]),
    .read_avail (read_avail[1]), .read_pop (read_pop[1]), .memory_up (memory_up[1]),
    .mem_clk, .mem_capture_clk, .mem_rst_n, .write_count (write_count[1]),
    .read_count (read_count[1]), .response_overflow (response_overflow[1]),
    .sram_clk (clk_out[1]), .sram_addr (b_addr_out), .sram_dq (sram_b_dq),
    .sram_ce_n (ce_out[1]), .sram_we_n (we_out[1]), .sram_adv (adv_out[1])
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
