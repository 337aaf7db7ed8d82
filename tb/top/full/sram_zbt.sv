// ============================================================================
// sram_zbt.sv : pipelined SRAM answering at the FPGA pins, full build
// ============================================================================

`timescale 1ps/1ps

// Only the full-length build (mk/top.mk) reads this file in place of
// tb/models/sram_zbt.sv, together with tb/top/full/sram_board.sv. Each clock
// edge is taken at the FPGA pin, where the inputs hold the values that reach
// the part BOARD_OUT_DELAY later, and the outputs change when they would
// reach the FPGA, BOARD_OUT_DELAY and BOARD_IN_DELAY after the part's own
// times. dq carries the FPGA's drive only, and the part's own drive leaves on
// drive and drive_value. The part never drives at a write edge, because a
// read and a write two edges back exclude each other, so dq at an edge is the
// bus that tb/models/sram_zbt.sv writes.
module sram_zbt #(
  parameter int CLOCK_TO_OUTPUT  = 4200,
  parameter int OUTPUT_HOLD      = 1500,
  parameter bit CHECK_TURNAROUND = 1,
  parameter int BOARD_OUT_DELAY  = 4200,
  parameter int BOARD_IN_DELAY   = 1650
) (
  input  logic        clk,
  input  logic [19:0] addr,
  inout  wire  [35:0] dq,
  input  logic        ce_n,
  input  logic        we_n,
  input  logic        adv
);

  localparam int TRIP = BOARD_OUT_DELAY + BOARD_IN_DELAY;

  // --------------------------------------------------------------------------
  // Array and pipeline
  // --------------------------------------------------------------------------
  logic [35:0] memory [0:(1<<20)-1];

  logic        read_1, write_1, write_2;
  logic [19:0] address_1, address_2, burst_address;
  logic        data_cycle_was_write;
  int          errors = 0;
  longint      reads = 0, writes = 0;

  // Output at the FPGA pins, and whether the part drives after the changes
  // due from the last edge
  logic [35:0] drive_value = '0;
  logic        drive       = 1'b0;
  logic        part_drive  = 1'b0;

  initial begin
    read_1  = 1'b0;
    write_1 = 1'b0;
    write_2 = 1'b0;
    data_cycle_was_write = 1'b0;
    burst_address = '0;
  end

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    logic [19:0] address_now;
    logic        selected;

    if (write_2) begin
      memory[address_2] <= dq;
      writes++;
    end

    if (CHECK_TURNAROUND && read_1 && data_cycle_was_write) begin
      errors++;
      $display("%t sram_zbt %m: read data cycle right after a write data cycle", $time);
    end
    data_cycle_was_write = write_1;

    // A release is scheduled only when the output is driven or about to be,
    // so an idle part adds no time step
    if (read_1) begin
      logic [35:0] word;
      word = write_2 && address_2 == address_1 ? dq : memory[address_1];
      part_drive = 1'b1;
      fork
        automatic logic [35:0] value = word;
        begin
          #(TRIP + OUTPUT_HOLD);
          drive       = 1'b1;
          drive_value = ~value;
          #(CLOCK_TO_OUTPUT - OUTPUT_HOLD);
          drive_value = value;
        end
      join_none
      reads++;
    end else if (part_drive) begin
      part_drive = 1'b0;
      fork
        begin
          #(TRIP + OUTPUT_HOLD);
          drive = 1'b0;
        end
      join_none
    end

    selected    = !ce_n || adv;
    address_now = adv ? burst_address + 1'b1 : addr;
    if (adv && !read_1 && !write_1) selected = 1'b0;

    write_2   <= write_1;
    address_2 <= address_1;
    if (!adv) begin
      read_1  <= !ce_n && we_n;
      write_1 <= !ce_n && !we_n;
    end
    address_1     <= address_now;
    burst_address <= address_now;
    if (!selected) begin
      read_1  <= 1'b0;
      write_1 <= 1'b0;
    end
  end

endmodule
