// ============================================================================
// sram_check.sv : full-build SRAM pair against the board and SRAM models
// ============================================================================

`timescale 1ps/1ps

module sram_check;

  localparam int CYCLES = 40_000;

  logic        mem_clk = 1'b0, pin_clk = 1'b0;
  logic [19:0] addr = '0;
  logic        ce_n = 1'b1, we_n = 1'b1, adv = 1'b0;
  logic        drive = 1'b0;
  logic [35:0] value = '0;
  int          mismatches = 0, compared = 0;

  // Reference pair
  logic        reference_clk, reference_ce_n, reference_we_n, reference_adv;
  logic [19:0] reference_addr;
  wire  [35:0] reference_sram_dq, reference_fpga_dq;

  sram_board_REFERENCE reference_board (
    .fpga_clk (pin_clk), .fpga_addr (addr), .fpga_ce_n (ce_n), .fpga_we_n (we_n),
    .fpga_adv (adv), .fpga_dq (reference_fpga_dq), .fpga_drive (drive), .fpga_value (value),
    .sram_clk (reference_clk), .sram_addr (reference_addr), .sram_ce_n (reference_ce_n),
    .sram_we_n (reference_we_n), .sram_adv (reference_adv), .sram_dq (reference_sram_dq),
    .sram_drive (reference_sram.drive), .sram_value (reference_sram.drive_value)
  );

  sram_zbt_REFERENCE reference_sram (
    .clk (reference_clk), .addr (reference_addr), .dq (reference_sram_dq),
    .ce_n (reference_ce_n), .we_n (reference_we_n), .adv (reference_adv)
  );

  // Full-build pair
  logic        fast_clk, fast_ce_n, fast_we_n, fast_adv;
  logic [19:0] fast_addr;
  wire  [35:0] fast_sram_dq, fast_fpga_dq;

  sram_board fast_board (
    .fpga_clk (pin_clk), .fpga_addr (addr), .fpga_ce_n (ce_n), .fpga_we_n (we_n),
    .fpga_adv (adv), .fpga_dq (fast_fpga_dq), .fpga_drive (drive), .fpga_value (value),
    .sram_clk (fast_clk), .sram_addr (fast_addr), .sram_ce_n (fast_ce_n),
    .sram_we_n (fast_we_n), .sram_adv (fast_adv), .sram_dq (fast_sram_dq),
    .sram_drive (fast_sram.drive), .sram_value (fast_sram.drive_value)
  );

  sram_zbt fast_sram (
    .clk (fast_clk), .addr (fast_addr), .dq (fast_sram_dq),
    .ce_n (fast_ce_n), .we_n (fast_we_n), .adv (fast_adv)
  );

  // mem clock and the forwarded SRAM clock, 6,562 ps behind it and inverted
  initial forever begin
    #3750 mem_clk = 1'b1;
    #2812 pin_clk = 1'b0;
    #938  mem_clk = 1'b0;
    #2812 pin_clk = 1'b1;
    #938;
  end

  // Random accesses, bursts, idle cycles and write data two cycles late, with
  // stray drives that collide with read data
  logic [1:0] write_late = '0;

  always @(posedge mem_clk) begin
    int kind;
    kind = $urandom_range(9);
    ce_n <= kind >= 7;
    we_n <= kind < 3;
    adv  <= kind == 6;
    addr <= {12'h0, 8'($urandom_range(255))};
    write_late <= {write_late[0], kind < 3};
    drive <= write_late[1] || $urandom_range(7) == 0;
    value <= {$urandom, 4'($urandom)};
  end

  // Bus at the FPGA pins, compared every 125 ps
  initial begin
    #10_000;
    repeat (CYCLES * 60) begin
      #125;
      compared++;
      if (reference_fpga_dq !== fast_fpga_dq) begin
        mismatches++;
        if (mismatches <= 10)
          $display("[%0t] reference %h fast %h", $time, reference_fpga_dq, fast_fpga_dq);
      end
    end
    for (int a = 0; a < 256; a++)
      if (reference_sram.memory[a] !== fast_sram.memory[a]) begin
        mismatches++;
        if (mismatches <= 20)
          $display("address %0d: reference %h fast %h", a, reference_sram.memory[a], fast_sram.memory[a]);
      end
    if (reference_sram.errors != fast_sram.errors || reference_sram.reads != fast_sram.reads ||
        reference_sram.writes != fast_sram.writes) mismatches++;
    $display("sram_check: %0d samples, %0d reads, %0d writes, %0d turnaround flags, %0d mismatches",
             compared, fast_sram.reads, fast_sram.writes, fast_sram.errors, mismatches);
    if (mismatches != 0 || fast_sram.reads < CYCLES / 10 || fast_sram.writes < CYCLES / 10)
      $fatal(1, "sram_check: FAIL");
    $display("sram_check: PASS");
    $finish;
  end

endmodule
