// ============================================================================
// reg_bridge.sv : register access from ctrl into another clock domain
// ============================================================================

module reg_bridge
  import olr_pkg::*;
(
  // ctrl side
  input  logic     ctrl_clk,
  input  logic     ctrl_rst_n,
  input  logic     target_up,        // ctrl view: clock present and domain out of reset
  input  reg_req_t ctrl_req,
  output reg_rsp_t ctrl_rsp,

  // target side
  input  logic     target_clk,
  input  logic     target_rst_n,
  output reg_req_t target_req,
  input  reg_rsp_t target_rsp
);

  // --------------------------------------------------------------------------
  // ctrl side
  // --------------------------------------------------------------------------
  // The request fields stay still from the sequence step until the answer or the
  // time-out, so the target samples them after the two-flop delay of the sequence.
  reg_req_t   held;
  logic [1:0] request_sequence = '0;
  logic [1:0] answer_sequence;
  logic       pending;
  logic [$clog2(REG_TIMEOUT_CYCLES):0] waited;
  reg_rsp_t   answer_held;
  logic [1:0] target_request_sequence, target_seen_sequence;
  logic [1:0] target_answer_sequence = '0;
  logic       target_busy;

  function automatic logic [1:0] gray_step(logic [1:0] g);
    return {g[0], ~g[1]};
  endfunction

  sync_bit answer_sync0 (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (target_answer_sequence[0]), .q (answer_sequence[0]));
  sync_bit answer_sync1 (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (target_answer_sequence[1]), .q (answer_sequence[1]));

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      held             <= '0;
      request_sequence <= '0;
      pending          <= 1'b0;
      waited           <= '0;
      ctrl_rsp         <= '0;
    end else begin
      ctrl_rsp <= '0;
      if (!target_up) begin
        // Target reset also clears its own sequence, so both restart at zero.
        request_sequence <= '0;
        pending          <= 1'b0;
        if (pending || ctrl_req.stb) begin
          ctrl_rsp.ack   <= 1'b1;
          ctrl_rsp.error <= 1'b1;
        end
      end else if (ctrl_req.stb && !pending) begin
        held             <= ctrl_req;
        held.stb         <= 1'b0;
        request_sequence <= gray_step(request_sequence);
        pending          <= 1'b1;
        waited           <= '0;
      end else if (pending) begin
        waited <= waited + 1'b1;
        if (answer_sequence == request_sequence) begin
          pending  <= 1'b0;
          ctrl_rsp <= answer_held;
          ctrl_rsp.ack <= 1'b1;
        end else if (int'(waited) == REG_TIMEOUT_CYCLES - 1) begin
          pending        <= 1'b0;
          ctrl_rsp.ack   <= 1'b1;
          ctrl_rsp.error <= 1'b1;
        end
      end
    end

  // --------------------------------------------------------------------------
  // target side
  // --------------------------------------------------------------------------
  sync_bit request_sync0 (.clk (target_clk), .rst_n (target_rst_n), .d (request_sequence[0]), .q (target_request_sequence[0]));
  sync_bit request_sync1 (.clk (target_clk), .rst_n (target_rst_n), .d (request_sequence[1]), .q (target_request_sequence[1]));

  always_ff @(posedge target_clk or negedge target_rst_n)
    if (!target_rst_n) begin
      target_seen_sequence   <= '0;
      target_answer_sequence <= '0;
      target_busy            <= 1'b0;
      target_req             <= '0;
      answer_held            <= '0;
    end else begin
      target_req.stb <= 1'b0;
      if (!target_busy && target_request_sequence != target_seen_sequence) begin
        target_seen_sequence <= target_request_sequence;
        target_req           <= held;
        target_req.stb       <= 1'b1;
        target_busy          <= 1'b1;
      end else if (target_busy && target_rsp.ack) begin
        answer_held            <= target_rsp;
        target_answer_sequence <= target_seen_sequence;
        target_busy            <= 1'b0;
      end
    end

endmodule
