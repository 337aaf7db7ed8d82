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
  // One synchronizer for the scheduling logic, one for the counters and one for
  // each FIFO side, each placed with what it serves. The counters are read far
  // from the scheduler, so a shared reset would stretch between the two.
  logic port_rst_n, count_rst_n, request_rst_n, response_rst_n;

  reset_sync port_reset     (.clk (mem_clk), .async_rst_n (mem_rst_n), .rst_n (port_rst_n));
  reset_sync count_reset    (.clk (mem_clk), .async_rst_n (mem_rst_n), .rst_n (count_rst_n));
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
  logic        issue_write, issue_read, write_push, read_push;
  logic        write_used;
  sram_write_t write_head;
  logic [19:0] read_head;

  // Pairs wait in a two-entry queue between the crossing and the access
  // queues, so the pop from the crossing is decided from one registered flag.
  // The request FIFO is held empty while the dsp side is in reset, and the
  // queues clear while it is down, so the liveness flag stays out of the pop.

  // The push into the access queues is also this queue's pop, so it is decided
  // from flops only. The head's control bits are kept apart from the data
  // entries, and head_ready holds the head's valid and fence test for the
  // cycle ahead. That test counts the write queue as busy while its last
  // entry leaves, which may hold a fenced read one extra cycle. A pair that
  // enters the head straight from the crossing waits there one cycle, which
  // keeps the crossing's RAM read out of head_ready.
  typedef struct packed {
    sram_write_t write;
    logic [19:0] read_address;
  } hold_entry_t;

  hold_entry_t hold_entry [2];
  hold_entry_t hold_pair;
  logic        hold_write_slot, hold_read_slot, hold_push, hold_advance;
  logic        head_valid, head_ready, head_write, head_read, head_fenced;
  logic        spare_valid, spare_write, spare_read, spare_fenced;
  logic        incoming_fenced;
  logic        next_valid, next_fenced, next_pending, next_ready;

  assign hold_pair       = hold_entry[hold_read_slot];
  assign hold_push       = head_ready && !write_full && !read_full;
  assign hold_advance    = hold_push || !head_valid;
  assign request_pop     = request_avail && !spare_valid;
  assign incoming_fenced = request_pair.fence && request_pair.read_valid;
  assign write_push      = hold_push && head_write;
  assign read_push       = hold_push && head_read;

  always_ff @(posedge mem_clk)
    if (request_pop)
      hold_entry[hold_write_slot] <= {request_pair.write_address, request_pair.write_data,
                                      request_pair.read_address};

  always_comb begin
    next_pending = write_used || write_push;
    next_valid   = head_valid;
    next_fenced  = head_fenced;
    next_ready   = head_valid && !(head_fenced && next_pending);
    if (hold_advance) begin
      next_valid  = spare_valid || request_pop;
      next_fenced = spare_valid ? spare_fenced : incoming_fenced;
      next_ready  = spare_valid && !(spare_fenced && next_pending);
    end
  end

  always_ff @(posedge mem_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      hold_write_slot <= 1'b0;
      hold_read_slot  <= 1'b0;
      head_valid      <= 1'b0;
      head_ready      <= 1'b0;
      spare_valid     <= 1'b0;
    end else if (!dsp_up) begin
      hold_write_slot <= 1'b0;
      hold_read_slot  <= 1'b0;
      head_valid      <= 1'b0;
      head_ready      <= 1'b0;
      spare_valid     <= 1'b0;
    end else begin
      if (request_pop) hold_write_slot <= !hold_write_slot;
      if (hold_push)   hold_read_slot  <= !hold_read_slot;
      head_valid     <= next_valid;
      head_ready     <= next_ready;
      spare_valid    <= hold_advance ? spare_valid && request_pop : spare_valid || request_pop;
    end

  always_ff @(posedge mem_clk) begin
    head_fenced <= next_fenced;
    if (hold_advance)
      {head_write, head_read} <= spare_valid ? {spare_write, spare_read}
                                             : {request_pair.write_valid, request_pair.read_valid};
    if (request_pop)
      {spare_write, spare_read, spare_fenced} <= {request_pair.write_valid, request_pair.read_valid,
                                                  incoming_fenced};
  end

  sram_queue #(.WIDTH ($bits(sram_write_t))) write_queue (
    .clk (mem_clk), .rst_n (port_rst_n), .clear (!dsp_up),
    .push (write_push), .push_data (hold_pair.write),
    .pop (issue_write), .head (write_head),
    .full (write_full), .empty (write_empty), .occupied (write_used)
  );

  sram_queue #(.WIDTH (20)) read_queue (
    .clk (mem_clk), .rst_n (port_rst_n), .clear (!dsp_up),
    .push (read_push), .push_data (hold_pair.read_address),
    .pop (issue_read), .head (read_head),
    .full (read_full), .empty (read_empty), .occupied ()
  );

  // --------------------------------------------------------------------------
  // Scheduling
  // --------------------------------------------------------------------------
  // Accesses run in bursts of one direction. The cycle in which the direction
  // changes issues nothing, which leaves the bus idle for one cycle so that
  // neither side drives into the other's turn, and lets the address source
  // follow the registered direction. A read can pass at most the eight writes
  // queued here, far fewer than the accesses that separate two uses of one
  // accumulator.
  logic                          reading, request_stb, request_write;
  logic [19:0]                   request_address;
  logic [35:0]                   request_data;
  logic [$clog2(RUN_LENGTH):0]   run;
  logic                          run_done, continue_write, continue_read;

  assign run_done       = run[$clog2(RUN_LENGTH)];
  assign continue_write = !write_empty && !(run_done && !read_empty);
  assign continue_read  = !read_empty  && !(run_done && !write_empty);
  assign issue_write    = !reading && continue_write;
  assign issue_read     = reading && continue_read;

  always_ff @(posedge mem_clk or negedge port_rst_n)
    if (!port_rst_n) begin
      reading       <= 1'b0;
      run           <= '0;
      request_stb   <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_stb   <= issue_write || issue_read;
      request_write <= issue_write;
      if (!reading && !continue_write && !read_empty) begin
        reading <= 1'b1;
        run     <= '0;
      end else if (reading && !continue_read && !write_empty) begin
        reading <= 1'b0;
        run     <= '0;
      end else if (issue_write || issue_read) begin
        run     <= run + 1'b1;
      end
    end

  always_ff @(posedge mem_clk) begin
    request_address <= reading ? read_head : write_head.address;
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
  always_ff @(posedge mem_clk or negedge count_rst_n)
    if (!count_rst_n) begin
      write_count       <= '0;
      read_count        <= '0;
      response_overflow <= 1'b0;
    end else begin
      if (request.stb && request.write)  write_count <= write_count + 1'b1;
      if (request.stb && !request.write) read_count  <= read_count + 1'b1;
      if (response_valid && !response_ready) response_overflow <= 1'b1;
    end

endmodule
