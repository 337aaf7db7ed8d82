// ============================================================================
// sram_port.sv : dsp to mem crossing and access scheduling for one SRAM
// ============================================================================

module sram_port
  import olr_pkg::*;
  import detector_pkg::*;
#(
  parameter int RESPONSE_DEPTH_LOG2 = 4,
  parameter int RUN_LENGTH          = 8
) (
  // dsp side
  input  logic                dsp_clk,
  input  logic                dsp_rst_n,
  input  logic                pair_valid,
  input  sram_pair_t          pair,
  output logic                pair_ready,
  output logic                read_room,
  output logic [35:0]         read_data,
  output logic                read_avail,
  input  logic                read_pop,
  output logic                memory_up,

  // mem side
  input  logic                mem_clk,
  input  logic                mem_rst_n,
  output sram_req_t           request,
  input  sram_rsp_t           response,
  output logic [31:0]         write_count,
  output logic [31:0]         read_count,
  output logic                response_overflow
);

  // --------------------------------------------------------------------------
  // Local mem resets
  // --------------------------------------------------------------------------
  // One synchronizer for the scheduling logic and one for each FIFO side, each
  // placed with what it serves
  logic port_rst_n, request_rst_n, response_rst_n;

  reset_sync port_reset     (.clk (mem_clk), .async_rst_n (mem_rst_n), .rst_n (port_rst_n));
  reset_sync request_reset  (.clk (mem_clk), .async_rst_n (mem_rst_n), .rst_n (request_rst_n));
  reset_sync response_reset (.clk (mem_clk), .async_rst_n (mem_rst_n), .rst_n (response_rst_n));

  // --------------------------------------------------------------------------
  // Domain liveness
  // --------------------------------------------------------------------------
  logic mem_alive, dsp_alive, dsp_up;

  always_ff @(posedge mem_clk or negedge port_rst_n)
    if (!port_rst_n) mem_alive <= 1'b0;
    else             mem_alive <= 1'b1;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) dsp_alive <= 1'b0;
    else            dsp_alive <= 1'b1;

  sync_bit mem_to_dsp (.clk (dsp_clk), .rst_n (dsp_rst_n), .d (mem_alive), .q (memory_up));
  sync_bit dsp_to_mem (.clk (mem_clk), .rst_n (port_rst_n), .d (dsp_alive), .q (dsp_up));

  // --------------------------------------------------------------------------
  // Request crossing
  // --------------------------------------------------------------------------
  logic       request_write_ready, request_avail, request_pop;
  sram_pair_t request_pair;

  cdc_fifo #(
    .WIDTH      ($bits(sram_pair_t)),
    .DEPTH_LOG2 (4),
    .BLOCK_RAM  (0)
  ) request_fifo (
    .write_clk (dsp_clk), .write_rst_n (dsp_rst_n),
    .write_en (pair_valid && pair_ready), .write_data (pair),
    .write_ready (request_write_ready), .write_level (),
    .read_clk (mem_clk), .read_rst_n (request_rst_n),
    .read_en (request_pop), .read_data (request_pair),
    .read_avail (request_avail), .read_level ()
  );

  assign pair_ready = request_write_ready && memory_up;

  // Outstanding reads never exceed the response FIFO, so it cannot overflow.
  logic [RESPONSE_DEPTH_LOG2:0] outstanding;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n)
      outstanding <= '0;
    else if (!memory_up)
      outstanding <= '0;
    else
      outstanding <= outstanding + (pair_valid && pair_ready && pair.read_valid)
                                 - (read_pop && read_avail);

  assign read_room = outstanding < (RESPONSE_DEPTH_LOG2+1)'(2**RESPONSE_DEPTH_LOG2);

  // --------------------------------------------------------------------------
  // Write and read queues
  // --------------------------------------------------------------------------
  logic        write_full, write_empty, read_full, read_empty;
  logic        issue_write, issue_read;
  sram_write_t write_head;
  logic [19:0] read_head;

  // Pairs wait in a two-entry queue between the crossing and the access
  // queues, so the pop from the crossing is decided from one registered flag.
  // A fenced read is taken only when no earlier write is left to pass. The
  // request FIFO is held empty while the dsp side is in reset, and the queues
  // clear while it is down, so the liveness flag stays out of the pop: both
  // controllers share one synchronizer flop after synthesis, far from either.
  logic       hold_valid, hold_empty, hold_full, hold_push;
  sram_pair_t hold_pair;

  assign hold_valid  = !hold_empty;
  assign hold_push   = hold_valid && !write_full && !read_full
                       && !(hold_pair.fence && hold_pair.read_valid && !write_empty);
  assign request_pop = request_avail && !hold_full;

  detector_fifo #(.WIDTH ($bits(sram_pair_t)), .DEPTH_LOG2 (1)) hold (
    .clk (mem_clk), .rst_n (port_rst_n), .clear (!dsp_up),
    .push (request_pop), .push_data (request_pair), .full (hold_full),
    .pop (hold_push), .pop_data (hold_pair), .empty (hold_empty), .level ()
  );

  detector_fifo #(.WIDTH ($bits(sram_write_t)), .DEPTH_LOG2 (3)) write_queue (
    .clk (mem_clk), .rst_n (port_rst_n), .clear (!dsp_up),
    .push (hold_push && hold_pair.write_valid),
    .push_data ({hold_pair.write_address, hold_pair.write_data}),
    .full (write_full),
    .pop (issue_write), .pop_data (write_head), .empty (write_empty), .level ()
  );

  detector_fifo #(.WIDTH (20), .DEPTH_LOG2 (3)) read_queue (
    .clk (mem_clk), .rst_n (port_rst_n), .clear (!dsp_up),
    .push (hold_push && hold_pair.read_valid),
    .push_data (hold_pair.read_address),
    .full (read_full),
    .pop (issue_read), .pop_data (read_head), .empty (read_empty), .level ()
  );

  // --------------------------------------------------------------------------
  // Scheduling
  // --------------------------------------------------------------------------
  // Accesses run in bursts of one direction, and each change of direction
  // leaves the bus idle for one cycle so that neither side drives into the
  // other's turn. A read can pass at most the eight writes queued here, far
  // fewer than the accesses that separate two uses of one accumulator.
  logic                          reading, last_was_write, last_was_read;
  logic                          request_stb, request_write;
  logic [19:0]                   request_address;
  logic [35:0]                   request_data;
  logic [$clog2(RUN_LENGTH):0]   run;
  logic                          continue_write, continue_read;

  logic                          run_done;

  assign run_done       = run >= RUN_LENGTH[$clog2(RUN_LENGTH):0];
  assign continue_write = !write_empty && !(run_done && !read_empty);
  assign continue_read  = !read_empty  && !(run_done && !write_empty);

  always_comb begin
    issue_write = 1'b0;
    issue_read  = 1'b0;
    if (!reading) begin
      if (continue_write)     issue_write = 1'b1;
      else if (!read_empty)   issue_read  = !last_was_write;
    end else begin
      if (continue_read)      issue_read  = 1'b1;
      else if (!write_empty)  issue_write = !last_was_read;
    end
  end

  always_ff @(posedge mem_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      reading        <= 1'b0;
      last_was_write <= 1'b0;
      last_was_read  <= 1'b0;
      run            <= '0;
      request_stb    <= 1'b0;
      request_write  <= 1'b0;
    end else begin
      last_was_write <= issue_write;
      last_was_read  <= issue_read;
      request_stb    <= issue_write || issue_read;
      request_write  <= issue_write;
      if (!reading && !continue_write && !read_empty) begin
        reading <= 1'b1;
        run     <= {{$clog2(RUN_LENGTH){1'b0}}, issue_read};
      end else if (reading && !continue_read && !write_empty) begin
        reading <= 1'b0;
        run     <= {{$clog2(RUN_LENGTH){1'b0}}, issue_write};
      end else if (issue_write || issue_read) begin
        run     <= run + 1'b1;
      end
    end

  always_ff @(posedge mem_clk) begin
    request_address <= issue_write ? write_head.address : read_head;
    request_data    <= write_head.data;
  end

  assign request = {request_stb, request_write, request_address, request_data};

  // --------------------------------------------------------------------------
  // Response crossing
  // --------------------------------------------------------------------------
  logic response_ready;

  // Responses are registered once with the liveness flag before the crossing
  logic        response_valid;
  logic [35:0] response_data;

  always_ff @(posedge mem_clk or negedge response_rst_n)
    if (!response_rst_n) response_valid <= 1'b0;
    else                 response_valid <= response.stb && dsp_up;

  always_ff @(posedge mem_clk) response_data <= response.data;

  cdc_fifo #(
    .WIDTH      (36),
    .DEPTH_LOG2 (RESPONSE_DEPTH_LOG2),
    .BLOCK_RAM  (0)
  ) response_fifo (
    .write_clk (mem_clk), .write_rst_n (response_rst_n),
    .write_en (response_valid), .write_data (response_data),
    .write_ready (response_ready), .write_level (),
    .read_clk (dsp_clk), .read_rst_n (dsp_rst_n),
    .read_en (read_pop), .read_data (read_data),
    .read_avail (read_avail), .read_level ()
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  always_ff @(posedge mem_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      write_count       <= '0;
      read_count        <= '0;
      response_overflow <= 1'b0;
    end else begin
      if (request.stb && request.write)  write_count <= write_count + 1'b1;
      if (request.stb && !request.write) read_count  <= read_count + 1'b1;
      if (response_valid && !response_ready) response_overflow <= 1'b1;
    end

endmodule
