// ============================================================================
// detector_unit.sv : corner turn, FFT, power accumulation and tracking
// ============================================================================

module detector_unit
  import olr_pkg::*;
#(
  parameter int FFT_LOG2_MAX = 13
) (
  // dsp domain
  input  logic             dsp_clk,
  input  logic             dsp_rst_n,
  input  dec_word_t [1:0]  dec,
  input  logic [11:0]      decimation,
  input  logic [23:0]      frames_per_second,
  output logic [24:0]      block_frames,      // N x D, subband samples a block
  output update_t          update,
  input  logic             update_ready,
  output report_word_t     report,
  input  logic             report_ready,
  input  reg_req_t         dsp_reg_req,       // BLOCK_DETECTOR
  output reg_rsp_t         dsp_reg_rsp,

  // mem domain
  input  logic             mem_clk,           // 133.33 MHz
  input  logic             mem_capture_clk,   // read-capture phase of mem_clk
  input  logic             mem_rst_n,
  input  reg_req_t         mem_reg_req,       // BLOCK_MEMORY
  output reg_rsp_t         mem_reg_rsp,

  // SRAM A, corner turn
  output logic             sram_a_clk,
  output logic [19:0]      sram_a_addr,
  inout  wire  [35:0]      sram_a_dq,
  output logic             sram_a_ce_n,
  output logic             sram_a_we_n,
  output logic             sram_a_adv,

  // SRAM B, power accumulation
  output logic             sram_b_clk,
  output logic [19:0]      sram_b_addr,
  inout  wire  [35:0]      sram_b_dq,
  output logic             sram_b_ce_n,
  output logic             sram_b_we_n,
  output logic             sram_b_adv
);
  localparam logic [31:0] DETECTOR_ID = 32'h4445_5431;
  localparam logic [31:0] MEMORY_ID   = 32'h4D45_4D31;

  // --------------------------------------------------------------------------
  // SRAM controllers
  // --------------------------------------------------------------------------
  detector_pkg::sram_pair_t a_pair, b_pair;
  logic        a_pair_valid, a_pair_ready, a_read_room, a_read_avail, a_read_pop, a_up;
  logic        b_pair_valid, b_pair_ready, b_read_room, b_read_avail, b_read_pop, b_up;
  logic [35:0] a_read_data, b_read_data;
  logic [31:0] a_writes, a_reads, b_writes, b_reads;
  logic        a_overflow, b_overflow;

  sram_channel sram_a (
    .dsp_clk, .dsp_rst_n, .pair_valid (a_pair_valid), .pair (a_pair), .pair_ready (a_pair_ready),
    .read_room (a_read_room), .read_data (a_read_data), .read_avail (a_read_avail),
    .read_pop (a_read_pop), .memory_up (a_up),
    .mem_clk, .mem_capture_clk, .mem_rst_n, .write_count (a_writes), .read_count (a_reads),
    .response_overflow (a_overflow),
    .sram_clk (sram_a_clk), .sram_addr (sram_a_addr), .sram_dq (sram_a_dq),
    .sram_ce_n (sram_a_ce_n), .sram_we_n (sram_a_we_n), .sram_adv (sram_a_adv)
  );

  sram_channel sram_b (
    .dsp_clk, .dsp_rst_n, .pair_valid (b_pair_valid), .pair (b_pair), .pair_ready (b_pair_ready),
    .read_room (b_read_room), .read_data (b_read_data), .read_avail (b_read_avail),
    .read_pop (b_read_pop), .memory_up (b_up),
    .mem_clk, .mem_capture_clk, .mem_rst_n, .write_count (b_writes), .read_count (b_reads),
    .response_overflow (b_overflow),
    .sram_clk (sram_b_clk), .sram_addr (sram_b_addr), .sram_dq (sram_b_dq),
    .sram_ce_n (sram_b_ce_n), .sram_we_n (sram_b_we_n), .sram_adv (sram_b_adv)
  );

  // --------------------------------------------------------------------------
  // BLOCK_DETECTOR registers
  // --------------------------------------------------------------------------
  logic [31:0] updates, reports, dropped_count, overruns;
  logic        configured, mask_ok, ready;

  // Host settings have no reset and take their defaults when the device is
  // configured, so they hold through a dsp or mem reset and the restart that
  // follows brings the detector back with them.
  logic [1:0]  control       = '0;
  logic [3:0]  length_log2   = 4'(FFT_LOG2_MAX);
  logic [3:0]  power_shift   = '0;
  logic [7:0]  period_length = 8'd1;
  logic [63:0] mask          = '0;
  logic [6:0]  mask_count    = '0;
  logic [15:0] threshold     = 16'h0800;
  logic [12:0] scale         = 13'h1FFF;

  // Popcount of the mask that a write would leave. The request is held three
  // cycles, so the count of each byte and their sum have a cycle each.
  reg_req_t    request_1, request_2, request;
  logic [63:0] mask_new, mask_2, mask_held;
  logic [3:0]  byte_count [8];
  logic [6:0]  count_held;
  logic [11:0] address;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) begin
      request_1 <= '0;
      request_2 <= '0;
      request   <= '0;
    end else begin
      request_1 <= dsp_reg_req;
      request_2 <= request_1;
      request   <= request_2;
    end

  always_comb begin
    mask_new = mask;
    if (request_1.address[11:0] == 12'h004) mask_new[31:0]  = request_1.data;
    if (request_1.address[11:0] == 12'h005) mask_new[63:32] = request_1.data;
  end

  function automatic logic [3:0] ones(logic [7:0] bits);
    logic [1:0] pair [4];
    for (int k = 0; k < 4; k++) pair[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    return (4'(pair[0]) + 4'(pair[1])) + (4'(pair[2]) + 4'(pair[3]));
  endfunction

  always_ff @(posedge dsp_clk) begin
    for (int k = 0; k < 8; k++) byte_count[k] <= ones(mask_new[8*k +: 8]);
    mask_2     <= mask_new;
    mask_held  <= mask_2;
    count_held <= ((7'(byte_count[0]) + 7'(byte_count[1])) + (7'(byte_count[2]) + 7'(byte_count[3])))
                + ((7'(byte_count[4]) + 7'(byte_count[5])) + (7'(byte_count[6]) + 7'(byte_count[7])));
  end

  assign address = request.address[11:0];

  // 1.5625/D Msps per slot, 40 Msps in all
  function automatic logic rate_ok(logic [6:0] count, logic [11:0] d);
    return 19'({count, 2'b00}) + 19'(count) <= {d, 7'd0};
  endfunction

  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) mask_ok <= 1'b1;
    else            mask_ok <= rate_ok(mask_count, decimation);

  // Access decode
  logic        request_error, setting_write;
  logic [31:0] read_data;

  always_comb begin
    request_error = 1'b0;
    read_data     = '0;
    case (address)
      12'h000: begin read_data = DETECTOR_ID; request_error = request.write; end
      12'h001: read_data = 32'(control);
      12'h002: begin
        read_data     = 32'(length_log2);
        request_error = request.write &&
                        (request.data < 32'd8 || request.data > 32'(FFT_LOG2_MAX));
      end
      12'h003: begin
        read_data     = 32'(period_length);
        request_error = request.write && (request.data == '0 || request.data > 32'd255);
      end
      12'h004, 12'h005: begin
        read_data     = address[0] ? mask[63:32] : mask[31:0];
        request_error = request.write && !rate_ok(count_held, decimation);
      end
      12'h006: read_data = 32'(threshold);
      12'h007: read_data = 32'(scale);
      12'h008: begin
        read_data     = 32'(power_shift);
        request_error = request.write && request.data > 32'd15;
      end
      12'h010: begin read_data = {30'd0, ready, !mask_ok}; request_error = request.write; end
      12'h011: begin read_data = updates;       request_error = request.write; end
      12'h012: begin read_data = reports;       request_error = request.write; end
      12'h013: begin read_data = dropped_count; request_error = request.write; end
      12'h014: begin read_data = overruns;      request_error = request.write; end
      default: request_error = 1'b1;
    endcase
  end

  // The request registers are held clear in reset, so no write reaches a
  // setting then
  assign setting_write = request.stb && request.write && !request_error &&
                         address >= 12'h001 && address <= 12'h008;

  // Settings, each enabled by its own rule only, so the mask's rate compare
  // reaches the mask alone
  always_ff @(posedge dsp_clk)
    if (request.stb && request.write)
      case (address)
        12'h001: control <= request.data[1:0];
        12'h002:
          if (request.data >= 32'd8 && request.data <= 32'(FFT_LOG2_MAX))
            length_log2 <= request.data[3:0];
        12'h003:
          if (request.data != '0 && request.data <= 32'd255)
            period_length <= request.data[7:0];
        12'h004, 12'h005:
          if (rate_ok(count_held, decimation)) begin
            mask       <= mask_held;
            mask_count <= count_held;
          end
        12'h006: threshold <= request.data[15:0];
        12'h007: scale     <= request.data[12:0];
        12'h008:
          if (request.data <= 32'd15) power_shift <= request.data[3:0];
        default: ;
      endcase

  // Response
  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) begin
      dsp_reg_rsp <= '0;
      configured  <= 1'b0;
    end else begin
      configured  <= setting_write;
      dsp_reg_rsp <= request.stb ? {1'b1, request_error, request.write ? 32'd0 : read_data}
                                 : '0;
    end

  // --------------------------------------------------------------------------
  // Restart
  // --------------------------------------------------------------------------
  // A configuration write, a new D or a lost SRAM side restarts the detector.
  // The tables are cleared and read data still in flight is drained, then
  // the writer waits for the next block boundary.
  localparam int DRAIN_CYCLES = 128;

  logic [11:0] decimation_seen;
  logic [6:0]  sweep_count, sweep_next;
  logic        ready_next, sweep;
  logic        a_up_seen, b_up_seen;

  // Each SRAM side's state is registered here before the restart decision,
  // since it comes from the port's synchronizer beside the SRAM pins and the
  // decision feeds copies placed back by those ports (runs/top-pnr, run 22:
  // SRAM A's state crossed the die to the decision and back, 14.21 ns). A lost
  // side restarts the detector a cycle later; its port clears its own queues
  // at once.
  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) begin
      a_up_seen <= 1'b0;
      b_up_seen <= 1'b0;
    end else begin
      a_up_seen <= a_up;
      b_up_seen <= b_up;
    end

  always_comb begin
    sweep_next = sweep_count;
    ready_next = ready;
    if (configured || decimation != decimation_seen || !a_up_seen || !b_up_seen) begin
      sweep_next = '0;
      ready_next = 1'b0;
    end else if (!ready) begin
      sweep_next = sweep_count + 1'b1;
      if (sweep_count == 7'(DRAIN_CYCLES - 1)) ready_next = 1'b1;
    end
  end

  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) begin
      decimation_seen <= '0;
      sweep_count     <= '0;
      ready           <= 1'b0;
    end else begin
      decimation_seen <= decimation;
      sweep_count     <= sweep_next;
      ready           <= ready_next;
    end

  // Copies of the restart for the writer, reader, accumulator, finishing step
  // and the two SRAM response pops, each placed by what it serves. One flop
  // placed by SRAM B fed SRAM A's pop across the die (runs/top-pnr, run 18).
  logic [5:0] restart_copy;

  for (genvar k = 0; k < 6; k++) begin : g_restart
    register_copy #(.RESET_VALUE (1'b1)) restart_hold (
      .clk (dsp_clk), .rst_n (dsp_rst_n), .d (!ready_next), .q (restart_copy[k])
    );
  end

  // Block length for the lanes, from the length and D in force
  always_ff @(posedge dsp_clk) block_frames <= 25'(decimation) << length_log2;
  assign sweep   = !ready && !sweep_count[6];

  // --------------------------------------------------------------------------
  // Corner turn
  // --------------------------------------------------------------------------
  logic                        run, write_valid, write_taken, reader_busy, handoff;
  detector_pkg::sram_write_t   write;
  detector_pkg::page_t         handoff_page;
  detector_pkg::block_status_t status;
  logic [6:0]                  status_address;
  logic [63:0]                 present;
  logic                        overrun;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) run <= 1'b0;
    else            run <= ready && control[0] && mask_ok;

  detector_writer writer (
    .clk (dsp_clk), .rst_n (dsp_rst_n), .restart (restart_copy[0]), .run, .length_log2, .decimation,
    .frames_per_second, .mask, .dec,
    .write_valid, .write, .write_taken,
    .reader_busy, .handoff, .handoff_page, .status_address, .status, .present, .overrun
  );

  logic                    read_valid, read_taken, wait_clear, waiting, dropped;
  logic [19:0]             read_address;
  logic [5:0]              loop_slot, finish_slot;
  logic [3:0]              wait_tag;
  logic                    block_push, token_push, token_flush, block_room;
  logic [12:0]             token_last;
  detector_pkg::block_t    block;
  detector_pkg::period_t   finish_period;

  detector_reader reader (
    .clk (dsp_clk), .rst_n (dsp_rst_n), .restart (restart_copy[1]), .length_log2, .period_length, .mask,
    .handoff, .handoff_page, .busy (reader_busy), .status_address, .status, .present,
    .loop_slot, .waiting, .wait_tag, .wait_clear,
    .read_valid, .read_address, .read_taken,
    .block_push, .block, .token_push, .token_flush, .token_last, .block_room,
    .finish_slot, .finish_period, .sweep, .sweep_slot (sweep_count[5:0]), .dropped
  );

  // One pair carries a corner-turn write and a corner-turn read. Pairs leave
  // from a register with a skid entry behind it, so pair_ready from SRAM A
  // reaches these two entries and no writer or reader decision. Reads are
  // counted from the stage on, so the response FIFO's 16 words still bound
  // them. The stage drains through a restart and clears while SRAM A is down,
  // as the port's own count does.
  detector_pkg::sram_pair_t a_send, a_skid;
  logic       a_send_valid, a_send_ready, a_skid_valid, a_pair_free;
  logic [4:0] a_in_flight;

  assign a_send_ready = !a_skid_valid;
  assign write_taken  = write_valid && a_send_ready;
  assign read_taken   = read_valid && a_send_ready && !a_in_flight[4];
  assign a_send_valid = write_taken || read_taken;
  assign a_send       = {write_taken, write.address, write.data, read_taken, read_address, 1'b0};
  assign a_pair_free  = !a_pair_valid || a_pair_ready;

  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) begin
      a_pair_valid <= 1'b0;
      a_skid_valid <= 1'b0;
      a_in_flight  <= '0;
    end else if (!a_up) begin
      a_pair_valid <= 1'b0;
      a_skid_valid <= 1'b0;
      a_in_flight  <= '0;
    end else begin
      a_in_flight <= a_in_flight + 5'(read_taken) - 5'(a_read_pop && a_read_avail);
      if (a_pair_free) begin
        a_pair_valid <= a_skid_valid || a_send_valid;
        a_skid_valid <= 1'b0;
      end else if (a_send_valid) begin
        a_skid_valid <= 1'b1;
      end
    end

  always_ff @(posedge dsp_clk) begin
    if (a_pair_free)   a_pair <= a_skid_valid ? a_skid : a_send;
    if (!a_skid_valid) a_skid <= a_send;
  end

  // --------------------------------------------------------------------------
  // Transform and accumulation
  // --------------------------------------------------------------------------
  logic                  sample_pop, peak_taken, peak_valid, accumulator_idle;
  logic                  neighbour_valid, neighbour_fence, neighbour_taken, neighbour_data_valid;
  logic [19:0]           neighbour_address;
  logic [35:0]           neighbour_data;
  logic                  b_pop;
  detector_pkg::peak_t   peak;

  detector_accumulator #(.FFT_LOG2_MAX (FFT_LOG2_MAX)) accumulator (
    .clk (dsp_clk), .rst_n (dsp_rst_n), .restart (restart_copy[2]), .length_log2, .scale, .power_shift,
    .block_push, .block, .token_push, .token_flush, .token_last, .block_room,
    .sample_data (a_read_data), .sample_avail (a_read_avail), .sample_pop,
    .pair_valid (b_pair_valid), .pair (b_pair), .pair_ready (b_pair_ready),
    .read_data (b_read_data), .read_avail (b_read_avail), .read_pop (b_pop),
    .peak_valid, .peak, .peak_taken, .neighbour_valid, .neighbour_address, .neighbour_fence,
    .neighbour_taken,
    .neighbour_data_valid, .neighbour_data, .idle (accumulator_idle)
  );

  // Read data that was in flight at a restart is discarded
  assign a_read_pop = restart_copy[4] ? a_read_avail : sample_pop;
  assign b_read_pop = restart_copy[5] ? b_read_avail : b_pop;

  logic posted, reported;

  detector_finish finish (
    .clk (dsp_clk), .rst_n (dsp_rst_n), .restart (restart_copy[3]), .length_log2, .decimation, .threshold,
    .scale, .power_shift, .post_enable (control[1]),
    .peak_valid, .peak, .peak_taken, .neighbour_valid, .neighbour_address, .neighbour_fence,
    .neighbour_taken, .neighbour_data_valid, .neighbour_data,
    .period_slot (finish_slot), .period_read (finish_period),
    .reader_slot (loop_slot), .reader_waiting (waiting), .reader_wait_tag (wait_tag),
    .wait_clear, .sweep, .sweep_slot (sweep_count[5:0]),
    .update, .update_ready, .report, .report_ready, .posted, .reported
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  always_ff @(posedge dsp_clk or negedge dsp_rst_n)
    if (!dsp_rst_n) begin
      updates       <= '0;
      reports       <= '0;
      dropped_count <= '0;
      overruns      <= '0;
    end else begin
      if (posted)   updates       <= updates + 1'b1;
      if (reported) reports       <= reports + 1'b1;
      if (dropped)  dropped_count <= dropped_count + 1'b1;
      if (overrun)  overruns      <= overruns + 1'b1;
    end

  // --------------------------------------------------------------------------
  // BLOCK_MEMORY registers
  // --------------------------------------------------------------------------
  // The counters live in the two SRAM ports at opposite edges of the die, so
  // the read takes registered copies, a cycle old
  logic [1:0]  overflow_copy;
  logic [31:0] a_writes_copy, a_reads_copy, b_writes_copy, b_reads_copy;

  always_ff @(posedge mem_clk) begin
    overflow_copy <= {b_overflow, a_overflow};
    a_writes_copy <= a_writes;
    a_reads_copy  <= a_reads;
    b_writes_copy <= b_writes;
    b_reads_copy  <= b_reads;
  end

  // The address is decoded a cycle ahead of the answer. The bridge holds the
  // request fields still until the answer, so only the strobe is delayed.
  logic       memory_stb, memory_error;
  logic [2:0] memory_select;

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) memory_stb <= 1'b0;
    else            memory_stb <= mem_reg_req.stb;

  always_ff @(posedge mem_clk) begin
    memory_error  <= mem_reg_req.write || mem_reg_req.address[11:0] > 12'h005;
    memory_select <= mem_reg_req.address[2:0];
  end

  always_ff @(posedge mem_clk or negedge mem_rst_n)
    if (!mem_rst_n) mem_reg_rsp <= '0;
    else begin
      logic [31:0] data;
      case (memory_select)
        3'd0:    data = MEMORY_ID;
        3'd1:    data = {30'd0, overflow_copy};
        3'd2:    data = a_writes_copy;
        3'd3:    data = a_reads_copy;
        3'd4:    data = b_writes_copy;
        default: data = b_reads_copy;
      endcase
      mem_reg_rsp <= {memory_stb, memory_stb && memory_error,
                      memory_stb && !memory_error ? data : 32'd0};
    end

  logic unused;
  assign unused = ^{accumulator_idle, request.address[15:12], mem_reg_req.data,
                    mem_reg_req.address[15:12], a_read_room, b_read_room};

endmodule
