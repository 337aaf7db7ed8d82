// ============================================================================
// sram_ctrl.sv : pipelined no-turnaround SRAM, I/O registers and capture
// ============================================================================

module sram_ctrl
  import olr_pkg::*;
(
  input  logic        clk,
  input  logic        capture_clk,      // SRAM clock source, 0.94 ns ahead of clk
  input  logic        rst_n,

  input  sram_req_t   request,
  output sram_rsp_t   response,

  output logic        sram_clk,
  output logic [19:0] sram_addr,
  inout  wire  [35:0] sram_dq,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv
);

  // Read data is in read_word after the fifth clk edge that follows the
  // request cycle, the capture edge being the one before it.
  localparam int READ_LATENCY = 5;

  // --------------------------------------------------------------------------
  // Forwarded clock
  // --------------------------------------------------------------------------
  // An I/O cell has one clock for its input and output registers, so read data
  // is captured on clk and the SRAM clock is moved instead. It is forwarded,
  // inverted, from capture_clk, so it rises 0.94 ns before the middle of each
  // address, control and write-data cell, which puts the read data window
  // around the clk edge that captures it.
  ODDRX1F clock_out (.SCLK (capture_clk), .RST (1'b0), .D0 (1'b0), .D1 (1'b1), .Q (sram_clk));

  // --------------------------------------------------------------------------
  // Local reset
  // --------------------------------------------------------------------------
  // The chip enable, write enable and ADV/LD registers take their preset or clear
  // from a register of their own, so no LUT lies between it and the I/O cells.
  logic local_rst_n, pad_reset;

  reset_sync ctrl_reset (.clk, .async_rst_n (rst_n), .rst_n (local_rst_n));

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) pad_reset <= 1'b1;
    else              pad_reset <= 1'b0;

  // --------------------------------------------------------------------------
  // Address and control
  // --------------------------------------------------------------------------
  // The SRAM pads sit at the die edge, far from the scheduler, so the request
  // takes one register on its way to them. Every output and the read pipeline
  // count from this register, so the capture timing is unchanged.
  logic        pending_stb, pending_write;
  logic [35:0] pending_data;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) begin
      pending_stb   <= 1'b0;
      pending_write <= 1'b0;
    end else begin
      pending_stb   <= request.stb;
      pending_write <= request.write;
    end

  // The address is held between accesses, so the address pads start from the
  // configuration value and never load the unwritten queue word of an idle cycle.
  logic [19:0] pending_address = '0;

  always_ff @(posedge clk)
    if (request.stb) pending_address <= request.address;

  always_ff @(posedge clk)
    pending_data <= request.data;

  logic select_n, write_n;

  assign select_n = !pending_stb;
  assign write_n  = !(pending_stb && pending_write);

  // Address, data, release and capture registers take no reset, because their
  // reset was one net along the whole pad edge and limited mem (run 12). Chip
  // enable and write enable keep theirs and hold the SRAM idle; a release
  // register starts released from the device's preset and follows release_2,
  // which is preset, one cycle into a reset.
  for (genvar k = 0; k < 20; k++) begin : g_address
    (* keep *) OFS1P3DX address_reg (
      .D (pending_address[k]), .SP (1'b1), .SCLK (clk), .CD (1'b0), .Q (sram_addr[k])
    );
  end

  (* keep *) OFS1P3BX select_reg (.D (select_n), .SP (1'b1), .SCLK (clk), .PD (pad_reset), .Q (sram_ce_n));
  (* keep *) OFS1P3BX write_reg  (.D (write_n),  .SP (1'b1), .SCLK (clk), .PD (pad_reset), .Q (sram_we_n));
  (* keep *) OFS1P3DX load_reg   (.D (1'b0),     .SP (1'b1), .SCLK (clk), .CD (pad_reset), .Q (sram_adv));

  // --------------------------------------------------------------------------
  // Write data, two cycles behind its address
  // --------------------------------------------------------------------------
  logic [35:0] write_data_1, write_data_2;
  logic        release_1;
  logic [8:0]  release_2;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) release_1 <= 1'b1;
    else              release_1 <= !(pending_stb && pending_write);

  // The data pads of SRAM A span 68 columns of the top edge, so the bus release
  // reaches them through one register per four pads. keep stops synthesis from
  // merging the copies back into one.
  for (genvar g = 0; g < 9; g++) begin : g_release
    (* keep *)
    always_ff @(posedge clk or negedge local_rst_n)
      if (!local_rst_n) release_2[g] <= 1'b1;
      else              release_2[g] <= release_1;
  end

  always_ff @(posedge clk) begin
    write_data_1 <= pending_data;
    write_data_2 <= write_data_1;
  end

  // --------------------------------------------------------------------------
  // Data pads
  // --------------------------------------------------------------------------
  logic [35:0] pad_out, pad_release, pad_in, captured;

  for (genvar k = 0; k < 36; k++) begin : g_data
    (* keep *) OFS1P3DX data_reg (
      .D (write_data_2[k]), .SP (1'b1), .SCLK (clk), .CD (1'b0), .Q (pad_out[k])
    );
    // One enable register per pad so that every one sits in its I/O cell
    (* keep *) OFS1P3BX release_reg (
      .D (release_2[k/4]), .SP (1'b1), .SCLK (clk), .PD (1'b0), .Q (pad_release[k])
    );
    BB pad (.I (pad_out[k]), .T (pad_release[k]), .O (pad_in[k]), .B (sram_dq[k]));
    (* keep *) IFS1P3DX capture_reg (
      .D (pad_in[k]), .SP (1'b1), .SCLK (clk), .CD (1'b0), .Q (captured[k])
    );
  end

  // --------------------------------------------------------------------------
  // Read word
  // --------------------------------------------------------------------------
  logic [35:0] read_word;

  always_ff @(posedge clk)
    read_word <= captured;

  // --------------------------------------------------------------------------
  // Response timing
  // --------------------------------------------------------------------------
  logic [READ_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk or negedge local_rst_n)
    if (!local_rst_n) read_pipe <= '0;
    else              read_pipe <= {read_pipe[READ_LATENCY-2:0], pending_stb && !pending_write};

  assign response.stb  = read_pipe[READ_LATENCY-1];
  assign response.data = read_word;

endmodule
