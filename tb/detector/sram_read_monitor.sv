// ============================================================================
// sram_read_monitor.sv : reads outstanding and response fill per SRAM port
// ============================================================================

module sram_read_monitor #(
  parameter int RESPONSE_DEPTH = 16
) (
  input logic       dsp_clk,
  input logic       mem_clk,
  input logic       dsp_rst_n,
  input logic       memory_up,
  input logic       read_taken,
  input logic       word_taken,
  input logic [7:0] fill,
  input logic       overflow
);

  int     outstanding = 0, outstanding_max = 0, fill_max = 0, errors = 0;
  int     limit = RESPONSE_DEPTH;
  longint reads = 0, full_cycles = 0;

  initial void'($value$plusargs("read_limit=%d", limit));

  // Reads from pair acceptance at the port to the pop of their word
  always @(posedge dsp_clk)
    if (!dsp_rst_n || !memory_up) begin
      outstanding = 0;
    end else begin
      outstanding += int'(read_taken) - int'(word_taken);
      if (read_taken) reads++;
      if (outstanding > outstanding_max) outstanding_max = outstanding;
      if (outstanding > limit) begin
        if (errors < 5) $display("%t sram_read_monitor %m: %0d reads outstanding", $time, outstanding);
        errors++;
      end
    end

  always @(posedge mem_clk) begin
    if (int'(fill) > fill_max) fill_max = int'(fill);
    if (int'(fill) == RESPONSE_DEPTH) full_cycles++;
  end

  final begin
    if (overflow) errors++;
    $display("sram_read_monitor: %m reads %0d, outstanding max %0d of %0d, fill max %0d, full %0d mem cycles, overflow %0d, %s",
             reads, outstanding_max, limit, fill_max, full_cycles, overflow,
             errors == 0 ? "PASS" : "FAIL");
  end

endmodule

bind sram_port sram_read_monitor read_monitor (
  .dsp_clk, .mem_clk, .dsp_rst_n, .memory_up,
  .read_taken (pair_valid && pair_ready && pair.read_valid),
  .word_taken (read_pop && read_avail),
  .fill       (8'({response_fifo.write_bin - response_fifo.read_bin})),
  .overflow   (response_overflow)
);
