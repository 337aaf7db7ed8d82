// ============================================================================
// tb_sram.sv : SRAM port and controller against the SRAM model
// ============================================================================

`timescale 1ps/1ps

module tb_sram;
  import olr_pkg::*;
  import detector_pkg::*;

  // Phase of the SRAM clock source in ps after mem_clk, as the PLL gives it
  parameter int CAPTURE_PHASE = 1250;
  parameter int PAIRS         = 20000;

  localparam int MEM_PERIOD = 7500;
  localparam int DSP_PERIOD = 13333;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic mem_clk = 1'b0, capture_clk = 1'b0, dsp_clk = 1'b0;
  logic mem_rst_n = 1'b0, dsp_rst_n = 1'b0;

  always #(MEM_PERIOD/2) mem_clk = !mem_clk;
  initial begin
    #(CAPTURE_PHASE);
    forever #(MEM_PERIOD/2) capture_clk = !capture_clk;
  end
  always #(DSP_PERIOD/2) dsp_clk = !dsp_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic        pair_valid, pair_ready, read_room, read_avail, read_pop, memory_up;
  sram_pair_t  pair;
  logic [35:0] read_data;
  sram_req_t   request;
  sram_rsp_t   response;
  logic [31:0] write_count, read_count;
  logic        response_overflow;

  sram_port port (
    .dsp_clk, .dsp_rst_n, .pair_valid, .pair, .pair_ready, .read_room,
    .read_data, .read_avail, .read_pop, .memory_up,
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

  logic        part_clk, part_ce_n, part_we_n, part_adv;
  logic [19:0] part_addr;
  wire  [35:0] part_dq;

  sram_board board (
    .fpga_clk (pin_clk), .fpga_addr (pin_addr), .fpga_ce_n (pin_ce_n),
    .fpga_we_n (pin_we_n), .fpga_adv (pin_adv), .fpga_dq (pin_dq),
    .fpga_drive (!ctrl.pad_release[0]), .fpga_value (ctrl.pad_out),
    .sram_clk (part_clk), .sram_addr (part_addr), .sram_ce_n (part_ce_n),
    .sram_we_n (part_we_n), .sram_adv (part_adv), .sram_dq (part_dq),
    .sram_drive (sram.drive), .sram_value (sram.drive_value)
  );

  sram_zbt sram (
    .clk (part_clk), .addr (part_addr), .dq (part_dq),
    .ce_n (part_ce_n), .we_n (part_we_n), .adv (part_adv)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  // Every pair writes one new address and reads the one written 64 pairs
  // earlier, which is far behind any write still queued. Every eighth pair
  // instead reads, with a fence, the address that the pair before it wrote, so
  // a read that passed that write would return the old word.
  logic [35:0] reference [0:4095];
  logic [35:0] expected  [$];
  int          pushed = 0, checked = 0, errors = 0;
  logic        stimulus_on = 1'b0, want_push = 1'b0;

  assign pair_valid = stimulus_on && read_room && want_push && pushed < PAIRS;

  function automatic logic [35:0] pattern(int n);
    return {n[3:0], 32'(n * 32'h9E3779B1)};
  endfunction

  logic fenced;
  int   read_index;

  assign fenced     = pushed >= 64 && pushed % 8 == 0;
  assign read_index = fenced ? pushed - 1 : pushed - 64;

  always_comb begin
    pair = '0;
    pair.write_valid   = 1'b1;
    pair.write_address = 20'(pushed % 4096);
    pair.write_data    = pattern(pushed);
    pair.read_valid    = pushed >= 64;
    pair.read_address  = 20'(read_index % 4096);
    pair.fence         = fenced;
  end

  always @(posedge dsp_clk) begin
    want_push  <= ($urandom % 4 != 0);
    read_pop   <= ($urandom % 8 != 0);
  end

  always @(posedge dsp_clk)
    if (dsp_rst_n) begin
      if (pair_valid && pair_ready) begin
        reference[pushed % 4096] = pattern(pushed);
        if (pushed >= 64) expected.push_back(reference[read_index % 4096]);
        pushed <= pushed + 1;
      end
      if (read_pop && read_avail) begin
        if (expected.size() == 0) begin
          errors++;
          $display("%t unexpected read response %h", $time, read_data);
        end else begin
          logic [35:0] want;
          want = expected.pop_front();
          if (want !== read_data) begin
            errors++;
            if (errors < 10) $display("%t read %0d: got %h, expected %h", $time, checked, read_data, want);
          end
          checked++;
        end
      end
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    read_pop   = 1'b0;
    #(100_000);
    mem_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    wait (memory_up);
    @(posedge dsp_clk) stimulus_on = 1'b1;
    wait (pushed == PAIRS);
    #(2_000_000);
    if (checked != PAIRS - 64) begin
      errors++;
      $display("only %0d of %0d reads returned", checked, PAIRS - 64);
    end
    errors += sram.errors;
    if (response_overflow) errors++;
    $display("tb_sram: capture phase %0d ps, %0d reads checked, SRAM %0d writes %0d reads, %0d errors",
             CAPTURE_PHASE, checked, write_count, read_count, errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

endmodule
