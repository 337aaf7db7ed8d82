// ============================================================================
// accumulator_miter.sv : detector accumulator against its previous revision
// ============================================================================

module accumulator_miter
  import detector_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               restart,
  input  logic [3:0]         length_log2,
  input  logic [12:0]        scale,
  input  logic [3:0]         power_shift,
  input  logic               block_push,
  input  block_t             block,
  input  logic               token_push,
  input  logic               token_flush,
  input  logic [12:0]        token_last,
  input  logic [35:0]        sample_data,
  input  logic               sample_avail,
  input  logic               pair_ready,
  input  logic [35:0]        read_data,
  input  logic               read_avail,
  input  logic               finish_idle,
  input  logic               neighbour_valid,
  input  logic [19:0]        neighbour_address,

  // Shared FFT output
  input  logic               fft_valid,
  input  logic               fft_first,
  input  logic signed [16:0] fft_re,
  input  logic signed [16:0] fft_im
);

  // --------------------------------------------------------------------------
  // Both revisions on shared inputs
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        block_room;
    logic        sample_pop;
    logic        pair_valid;
    sram_pair_t  pair;
    logic        read_pop;
    logic        peak_valid;
    peak_t       peak;
    logic        neighbour_taken;
    logic        neighbour_data_valid;
    logic [35:0] neighbour_data;
    logic        idle;
  } outputs_t;

  outputs_t base_out, dut_out;

  detector_accumulator_base base (
    .clk, .rst_n, .restart, .length_log2, .scale, .power_shift,
    .block_push, .block, .token_push, .token_flush, .token_last,
    .block_room (base_out.block_room),
    .sample_data, .sample_avail, .sample_pop (base_out.sample_pop),
    .pair_valid (base_out.pair_valid), .pair (base_out.pair), .pair_ready,
    .read_data, .read_avail, .read_pop (base_out.read_pop),
    .finish_idle, .peak_valid (base_out.peak_valid), .peak (base_out.peak),
    .neighbour_valid, .neighbour_address, .neighbour_taken (base_out.neighbour_taken),
    .neighbour_data_valid (base_out.neighbour_data_valid),
    .neighbour_data (base_out.neighbour_data), .idle (base_out.idle)
  );

  detector_accumulator dut (
    .clk, .rst_n, .restart, .length_log2, .scale, .power_shift,
    .block_push, .block, .token_push, .token_flush, .token_last,
    .block_room (dut_out.block_room),
    .sample_data, .sample_avail, .sample_pop (dut_out.sample_pop),
    .pair_valid (dut_out.pair_valid), .pair (dut_out.pair), .pair_ready,
    .read_data, .read_avail, .read_pop (dut_out.read_pop),
    .finish_idle, .peak_valid (dut_out.peak_valid), .peak (dut_out.peak),
    .neighbour_valid, .neighbour_address, .neighbour_taken (dut_out.neighbour_taken),
    .neighbour_data_valid (dut_out.neighbour_data_valid),
    .neighbour_data (dut_out.neighbour_data), .idle (dut_out.idle)
  );

  // --------------------------------------------------------------------------
  // Start in reset, with equal contents in every flop and RAM without reset
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb
    if (!started) assume (!rst_n);

  `define SAME(name) \
    begin \
      if (!started) assume (base.name == dut.name); \
      assert (base.name == dut.name); \
    end

  // The new token_end holds its reset value in the first cycle after reset
  logic settled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)  settled <= 1'b0;
    else         settled <= 1'b1;

  // --------------------------------------------------------------------------
  // Outputs and FFT inputs
  // --------------------------------------------------------------------------
  always_comb begin
    assert (base_out == dut_out);
    `SAME(feed_valid)
    `SAME(feed_first)
    `SAME(feed_re)
    `SAME(feed_im)
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------
  always_comb begin
    if (settled) assert (base.token_end == dut.token_end);

    `SAME(token_held)
    `SAME(token_kind)
    `SAME(token_end_offset)
    `SAME(block_held)
    `SAME(head)
    `SAME(points_last)
    `SAME(enable_q)
    `SAME(power_room)
    `SAME(flushing)
    `SAME(padding)
    `SAME(feed_count)
    `SAME(in_block)
    `SAME(position)
    `SAME(power_valid_pipe)
    `SAME(end_pipe)
    `SAME(power_sum)
    `SAME(in_fft)
    `SAME(bin_shift)
    `SAME(stage_valid)
    `SAME(stage)
    `SAME(stage_sum)
    `SAME(pair_valid)
    `SAME(skid_valid)
    `SAME(pair)
    `SAME(skid)
    `SAME(neighbour_data_valid)
    `SAME(neighbour_data)
    `SAME(started_last)
    `SAME(last_busy)
    `SAME(last_end)
    `SAME(last_slot)
    `SAME(peak_valid)
    `SAME(scanning)
    `SAME(best)
    `SAME(best_bin)
    `SAME(total)
    `SAME(search)
    `SAME(search_sum)
    `SAME(search_bin)
    `SAME(search_end)

    `SAME(tokens.write_pointer)
    `SAME(tokens.read_pointer)
    `SAME(tokens.empty_flag)
    `SAME(tokens.full_flag)
    `SAME(blocks.write_pointer)
    `SAME(blocks.read_pointer)
    `SAME(blocks.empty_flag)
    `SAME(blocks.full_flag)
    `SAME(samples.write_pointer)
    `SAME(samples.read_pointer)
    `SAME(samples.empty_flag)
    `SAME(samples.full_flag)
    `SAME(flight.write_pointer)
    `SAME(flight.read_pointer)
    `SAME(flight.empty_flag)
    `SAME(flight.full_flag)

    `SAME(bin_queue.read_word)
    `SAME(bin_queue.head[0])
    `SAME(bin_queue.head[1])
    `SAME(bin_queue.write_pointer)
    `SAME(bin_queue.read_pointer)
    `SAME(bin_queue.stored_empty)
    `SAME(bin_queue.stored_full)
    `SAME(bin_queue.word_valid)
    `SAME(bin_queue.head_level)
    `SAME(bin_queue.level)
  end

  for (genvar k = 0; k < 4; k++) begin : g_small
    always_comb begin
      `SAME(position_pipe[k])
      `SAME(tokens.memory[k])
      `SAME(blocks.memory[k])
      `SAME(samples.memory[k])
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_mult
    always_comb begin
      `SAME(square_1.stage[k])
      `SAME(square_2.stage[k])
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_flight
    always_comb `SAME(flight.memory[k])
  end

  for (genvar k = 0; k < 128; k++) begin : g_bin
    always_comb `SAME(bin_queue.memory[k])
  end

endmodule
