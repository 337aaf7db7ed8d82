// ============================================================================
// tb_sram_pads.sv : SRAM control pins known after reset, four-state
// ============================================================================

`timescale 1ps/1ps

module tb_sram_pads;
  import olr_pkg::*;
  import detector_pkg::*;

  localparam int MEM_PERIOD = 7500;
  localparam int DSP_PERIOD = 13333;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic mem_clk = 1'b0, capture_clk = 1'b0, dsp_clk = 1'b0;
  logic mem_rst_n = 1'b0, dsp_rst_n = 1'b0;

  always #(MEM_PERIOD/2) mem_clk = !mem_clk;
  initial begin
    #(6563);
    forever #(MEM_PERIOD/2) capture_clk = !capture_clk;
  end
  always #(DSP_PERIOD/2) dsp_clk = !dsp_clk;

  // --------------------------------------------------------------------------
  // Design, idle on the dsp side
  // --------------------------------------------------------------------------
  logic        pair_ready, read_room, read_avail, memory_up, response_overflow;
  logic [35:0] read_data;
  logic [31:0] write_count, read_count;
  sram_pair_t  pair;
  sram_req_t   request;
  sram_rsp_t   response;

  assign pair = '0;

  sram_port port (
    .dsp_clk, .dsp_rst_n, .pair_valid (1'b0), .pair, .pair_ready, .read_room,
    .read_data, .read_avail, .read_pop (1'b0), .memory_up,
    .mem_clk, .mem_rst_n, .request, .response, .write_count, .read_count,
    .response_overflow
  );

  logic        pin_clk, pin_ce_n, pin_we_n, pin_adv;
  logic [19:0] pin_addr;
  wire  [35:0] pin_dq;

  sram_ctrl ctrl (
    .clk (mem_clk), .capture_clk, .rst_n (mem_rst_n),
    .request, .response,
    .sram_clk (pin_clk), .sram_addr (pin_addr), .sram_dq (pin_dq),
    .sram_ce_n (pin_ce_n), .sram_we_n (pin_we_n), .sram_adv (pin_adv)
  );

  // --------------------------------------------------------------------------
  // Check from the fourth mem cycle after the reset ends
  // --------------------------------------------------------------------------
  int cycles = 0, unknown = 0;

  always @(posedge mem_clk)
    if (mem_rst_n) begin
      cycles = cycles + 1;
      if (cycles > 4 && ^{pin_addr, pin_ce_n, pin_we_n, pin_adv} === 1'bx) begin
        if (unknown < 5)
          $display("tb_sram_pads: %0t ps address %h, CE# %b, WE# %b, ADV %b", $time, pin_addr,
                   pin_ce_n, pin_we_n, pin_adv);
        unknown = unknown + 1;
      end
    end

  initial begin
    #(100_000);
    mem_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    #(20_000_000);
    $display("tb_sram_pads: %0d mem cycles after reset, %0d with an unknown control pin",
             cycles, unknown);
    if (unknown == 0 && cycles > 1000) $display("PASS");
    else                               $display("FAIL");
    $finish;
  end

endmodule
