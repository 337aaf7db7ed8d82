// ============================================================================
// reg_mux.sv : register block decoder within one domain
// ============================================================================

module reg_mux
  import olr_pkg::*;
#(
  parameter int                   TARGETS = 2,
  parameter logic [4*TARGETS-1:0] BLOCKS  = '0,
  parameter logic [TARGETS-1:0]   SPANS   = '0     // target takes the block pair {BLOCK[3:1], x}
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  reg_req_t                  req,
  output reg_rsp_t                  rsp,
  output reg_req_t [TARGETS-1:0]    target_req,
  input  reg_rsp_t [TARGETS-1:0]    target_rsp
);

  logic [TARGETS-1:0] hit;

  always_comb
    for (int t = 0; t < TARGETS; t++)
      hit[t] = SPANS[t] ? req.address[15:13] == BLOCKS[4*t+1 +: 3]
                        : req.address[15:12] == BLOCKS[4*t   +: 4];

  // Request stage
  logic miss;

  function automatic reg_req_t gated(input reg_req_t request, input logic enable);
    reg_req_t result;
    result     = request;
    result.stb = request.stb && enable;
    return result;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      target_req <= '0;
      miss       <= 1'b0;
    end else begin
      for (int t = 0; t < TARGETS; t++)
        target_req[t] <= gated(req, hit[t]);
      miss <= req.stb && hit == '0;
    end

  // Response stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rsp <= '0;
    else begin
      rsp <= '0;
      if (miss) begin
        rsp.ack   <= 1'b1;
        rsp.error <= 1'b1;
      end
      for (int t = 0; t < TARGETS; t++)
        if (target_rsp[t].ack) rsp <= target_rsp[t];
    end

endmodule
