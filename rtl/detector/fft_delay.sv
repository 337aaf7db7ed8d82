// ============================================================================
// fft_delay.sv : delay line of 2^span_log2 enabled cycles
// ============================================================================

module fft_delay #(
  parameter int WIDTH      = 35,
  parameter int DEPTH_LOG2 = 4,
  parameter int LAG        = 0      // steps by which the input trails its stage
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [3:0]            span_log2,
  input  logic [WIDTH-1:0]      in,
  output logic [WIDTH-1:0]      out
);

  if (LAG != 0 && DEPTH_LOG2 <= 2) begin : g_lag_check
    $error("fft_delay: LAG needs the block RAM line");
  end

  if (DEPTH_LOG2 == 0) begin : g_register
    logic unused;
    assign unused = rst_n ^ (|span_log2);

    always_ff @(posedge clk)
      if (enable) out <= in;

  end else if (DEPTH_LOG2 <= 2) begin : g_small
    // The read runs one address ahead of the write, and the registered read
    // adds the last cycle of the delay.
    logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
    logic [DEPTH_LOG2-1:0] pointer, mask, next;

    // The span changes only while the pipeline is held clear
    always_ff @(posedge clk) mask <= DEPTH_LOG2'((1 << span_log2) - 1);

    assign next = (pointer + 1'b1) & mask;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)      pointer <= '0;
      else if (enable) pointer <= next;

    always_ff @(posedge clk)
      if (enable) begin
        memory[pointer] <= in;
        out             <= memory[next];
      end

  end else begin : g_memory
    // The read runs two addresses ahead of the write. The block RAM's own
    // read register and one fabric register behind it add the last two cycles
    // of the delay, so the slow block RAM output drives only a flop. An input
    // that trails by LAG steps is read LAG addresses further ahead. The span
    // in use is at least eight here, so the word read is always one written
    // in an earlier step.
    logic [WIDTH-1:0]      memory [2**DEPTH_LOG2];
    logic [WIDTH-1:0]      read_word;
    logic [DEPTH_LOG2-1:0] pointer, mask, next, ahead;

    always_ff @(posedge clk) mask <= DEPTH_LOG2'((1 << span_log2) - 1);

    assign next  = (pointer + 1'b1) & mask;
    assign ahead = (pointer + DEPTH_LOG2'(2 + LAG)) & mask;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)      pointer <= '0;
      else if (enable) pointer <= next;

    always_ff @(posedge clk)
      if (enable) begin
        memory[pointer] <= in;
        read_word       <= memory[ahead];
        out             <= read_word;
      end
  end

endmodule
