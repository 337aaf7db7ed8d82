// ============================================================================
// detector_accumulator.sv : FFT feed, power and accumulation in SRAM B
// ============================================================================

module detector_accumulator
  import detector_pkg::*;
#(
  parameter int FFT_LOG2_MAX = 13
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic [3:0]       length_log2,
  input  logic [12:0]      scale,
  input  logic [3:0]       power_shift,

  // Blocks from the reader
  input  logic             block_push,
  input  block_t           block,
  input  logic             token_push,
  input  logic             token_flush,
  input  logic [12:0]      token_last,
  output logic             block_room,

  // SRAM A read data
  input  logic [35:0]      sample_data,
  input  logic             sample_avail,
  output logic             sample_pop,

  // SRAM B
  output logic             pair_valid,
  output sram_pair_t       pair,
  input  logic             pair_ready,
  input  logic [35:0]      read_data,
  input  logic             read_avail,
  output logic             read_pop,

  // Peak of a finished period, held until the finishing step takes it
  output logic             peak_valid,
  output peak_t            peak,
  input  logic             peak_taken,
  input  logic             neighbour_valid,
  input  logic [19:0]      neighbour_address,
  input  logic             neighbour_fence,
  output logic             neighbour_taken,
  output logic             neighbour_data_valid,
  output logic [35:0]      neighbour_data,
  output logic             idle
);

  localparam logic [35:0] SUM_MAX = '1;

  // --------------------------------------------------------------------------
  // Tokens and block descriptors
  // --------------------------------------------------------------------------
  logic        token_empty, token_full, token_pop, token_load;
  logic [13:0] token;
  logic   block_empty, block_full, block_pop, block_load, block_held;
  block_t head, block_next;

  detector_fifo #(.WIDTH (14), .DEPTH_LOG2 (2)) tokens (
    .clk, .rst_n, .clear (restart),
    .push (token_push), .push_data ({token_flush, token_last}), .full (token_full),
    .pop (token_load), .pop_data (token), .empty (token_empty), .level ()
  );

  // The head token waits in flops, so the enable decision reads no queue memory
  logic        token_held, token_kind;
  logic [12:0] token_end_offset;

  assign token_load = !token_empty && (!token_held || token_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           token_held <= 1'b0;
    else if (restart)     token_held <= 1'b0;
    else if (token_load)  token_held <= 1'b1;
    else if (token_pop)   token_held <= 1'b0;

  always_ff @(posedge clk)
    if (token_load) {token_kind, token_end_offset} <= token;

  detector_fifo #(.WIDTH ($bits(block_t)), .DEPTH_LOG2 (2)) blocks (
    .clk, .rst_n, .clear (restart),
    .push (block_push), .push_data (block), .full (block_full),
    .pop (block_load), .pop_data (block_next), .empty (block_empty), .level ()
  );

  // The descriptor in use waits in flops, so the issue decision reads no queue
  // memory, and it is loaded only into an empty head so that the issue decision
  // reaches no queue pointer. That costs one cycle per block of N bins.
  assign block_load = !block_empty && !block_held;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           block_held <= 1'b0;
    else if (restart)     block_held <= 1'b0;
    else if (block_load)  block_held <= 1'b1;
    else if (block_pop)   block_held <= 1'b0;

  always_ff @(posedge clk)
    if (block_load) head <= block_next;

  assign block_room = !token_full && !block_full;

  // --------------------------------------------------------------------------
  // FFT feed
  // --------------------------------------------------------------------------
  // The pipeline holds a block for N plus its register stages (under 100), so
  // the zeros that push out the last block of a page run N + 128 samples.
  localparam int FLUSH_EXTRA = 128;

  logic [13:0] feed_count;
  logic [12:0] points_last;
  logic        enable_q, power_room;
  logic        fft_valid, fft_first;
  logic signed [16:0] fft_re, fft_im;

  // A sample enters the FFT in each cycle with enable_q set. It is decided a
  // cycle ahead: a sample must remain after the one taken now, and a block
  // boundary costs one idle cycle.
  logic        local_full, local_empty, token_end, flushing, padding;
  logic [2:0]  local_level;
  logic [35:0] local_sample;

  detector_fifo #(.WIDTH (36), .DEPTH_LOG2 (2)) samples (
    .clk, .rst_n, .clear (restart),
    .push (sample_pop), .push_data (sample_data), .full (local_full),
    .pop (enable_q && !flushing), .pop_data (local_sample), .empty (local_empty),
    .level (local_level)
  );

  assign sample_pop  = sample_avail && !local_full;
  // The length changes only during a restart, so its derived values are registered
  always_ff @(posedge clk) points_last <= 13'((1 << length_log2) - 1);
  // token_end says that the count stands at the last position of the head
  // token: N - 1 for a block, N + 127 for a flush, from the token kind of the
  // cycle before (the kind changes only in an idle cycle after a pop). It is
  // registered, compared from the count of the next cycle, so the enable chain
  // that it starts (the token pop, the token load and the next enable) begins
  // at a flop instead of a 14-bit compare.
  logic [13:0] feed_count_next, feed_last_next;

  always_comb begin
    feed_count_next = feed_count;
    if (restart)        feed_count_next = '0;
    else if (enable_q)  feed_count_next = token_end ? '0 : feed_count + 1'b1;
    feed_last_next = token_kind ? 14'(points_last) + 14'(FLUSH_EXTRA) : 14'(points_last);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)  token_end <= 1'b0;
    else         token_end <= feed_count_next == feed_last_next;

  // The head token changes only after a pop, which is followed by an idle
  // cycle, so its kind and length can be registered for the enabled cycles.

  always_ff @(posedge clk) flushing <= token_kind;
  assign token_pop   = enable_q && token_end;

  // The last block of a second is shorter than N. Its samples are read in
  // full and those after its last one enter the FFT as zeros.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        padding <= 1'b0;
    else if (restart)  padding <= 1'b0;
    else if (enable_q) padding <= !token_end && !flushing
                                  && (padding || feed_count[12:0] == token_end_offset);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        enable_q <= 1'b0;
    else if (restart)  enable_q <= 1'b0;
    else               enable_q <= token_held && !token_pop && power_room
                                   && (token_kind || 3'(local_level) > 3'(enable_q));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        feed_count <= '0;
    else if (restart)  feed_count <= '0;
    else               feed_count <= feed_count_next;

  // The sample or its zero is registered before the FFT's input rounding, so the
  // sample queue's LUT RAM read is the only logic ahead of it
  logic               feed_valid, feed_first;
  logic signed [17:0] feed_re, feed_im;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        feed_valid <= 1'b0;
    else if (restart)  feed_valid <= 1'b0;
    else               feed_valid <= enable_q;

  always_ff @(posedge clk) begin
    feed_first <= !flushing && feed_count == '0;
    feed_re    <= flushing || padding ? 18'sd0 : local_sample[35:18];
    feed_im    <= flushing || padding ? 18'sd0 : local_sample[17:0];
  end

  fft_pipeline #(.LENGTH_LOG2_MAX (FFT_LOG2_MAX), .WIDTH (17)) transform (
    .clk, .rst_n, .clear (restart), .length_setting (length_log2),
    .scale_setting (scale),
    .in_valid (feed_valid), .in_first (feed_first), .in_re (feed_re), .in_im (feed_im),
    .out_valid (fft_valid), .out_first (fft_first), .out_re (fft_re), .out_im (fft_im)
  );

  // --------------------------------------------------------------------------
  // Output positions of each block
  // --------------------------------------------------------------------------
  logic        in_block, out_valid, out_end;
  logic [12:0] position;

  assign out_valid = fft_valid && (fft_first || in_block);
  assign out_end   = out_valid && (fft_first ? points_last == '0 : position == points_last);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      in_block <= 1'b0;
      position <= '0;
    end else if (restart) begin
      in_block <= 1'b0;
    end else if (out_valid) begin
      position <= fft_first ? 13'd1 : position + 1'b1;
      in_block <= !out_end;
    end

  // --------------------------------------------------------------------------
  // Power
  // --------------------------------------------------------------------------
  logic signed [35:0] square_re, square_im;
  logic [3:0]         power_valid_pipe;
  logic [12:0]        position_pipe [4];
  logic [33:0]        x_pipe [4];
  logic [3:0]         end_pipe;
  logic [34:0]        power_sum;
  logic [35:0]        power;

  detector_mult square_1 (.clk, .enable (1'b1), .a (18'(fft_re)), .b (18'(fft_re)), .p (square_re));
  detector_mult square_2 (.clk, .enable (1'b1), .a (18'(fft_im)), .b (18'(fft_im)), .p (square_im));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        power_valid_pipe <= '0;
    else if (restart)  power_valid_pipe <= '0;
    else               power_valid_pipe <= {power_valid_pipe[2:0], out_valid};

  always_ff @(posedge clk) begin
    position_pipe[0] <= fft_first ? '0 : position;
    x_pipe[0]        <= {fft_re, fft_im};
    end_pipe[0]      <= out_end;
    for (int k = 1; k < 4; k++) begin
      position_pipe[k] <= position_pipe[k-1];
      x_pipe[k]        <= x_pipe[k-1];
      end_pipe[k]      <= end_pipe[k-1];
    end
    power_sum <= 35'(square_re) + 35'(square_im);
  end

  assign power = 36'(power_sum >> power_shift);

  // --------------------------------------------------------------------------
  // Power queue
  // --------------------------------------------------------------------------
  // X of every bin travels with its power, for the last block's second write
  typedef struct packed {
    logic        last_bin;
    logic [12:0] position;
    logic [35:0] power;
    logic [33:0] x;
  } bin_t;

  bin_t       bin_head;
  logic       bin_empty, bin_pop;
  logic [8:0] bin_level;

  detector_ram_fifo #(.WIDTH ($bits(bin_t)), .DEPTH_LOG2 (7)) bin_queue (
    .clk, .rst_n, .clear (restart),
    .push (power_valid_pipe[3]),
    .push_data ({end_pipe[3], position_pipe[3], power, x_pipe[3]}),
    .full (), .pop (bin_pop), .pop_data (bin_head), .empty (bin_empty), .level (bin_level)
  );

  // The FFT cannot hold its outputs, so a sample enters it only while the
  // queue has room for every sample in the feed register and the pipeline
  // (82 at L = 13), the four in the power stages and the two that pass while
  // the room is registered.
  logic [6:0] in_fft;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        in_fft <= '0;
    else if (restart)  in_fft <= '0;
    else               in_fft <= in_fft + 7'(enable_q) - 7'(fft_valid);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        power_room <= 1'b0;
    else if (restart)  power_room <= 1'b0;
    else               power_room <= bin_level + 9'(in_fft) < 9'd120;

  // --------------------------------------------------------------------------
  // Issue: one read (or a write-only entry) per bin, neighbour reads first
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic        neighbour;
    logic        fence;
    logic        read;
    logic        last;
    logic        last_bin;
    logic [19:0] address;
    logic [35:0] power;
    logic [33:0] x;
  } flight_t;

  flight_t     issue_entry, flight_head;
  logic        issue_valid, issue_go, flight_empty, flight_full, flight_pop;
  logic [12:0] bin_number;
  logic [4:0]  flight_level;

  // Bin k leaves the FFT at position bitrev(k)
  logic [3:0] bin_shift;

  always_ff @(posedge clk) bin_shift <= 4'd13 - length_log2;

  always_comb begin
    logic [12:0] head_position, reversed;
    head_position = bin_head.position;
    for (int k = 0; k < 13; k++) reversed[k] = head_position[12-k];
    bin_number = reversed >> bin_shift;
  end

  // A period's last block waits at its first bin while another last block is
  // in flight or its peak waits for the finishing step, so the sums of two
  // last blocks never meet in the peak search. The finishing step of one last
  // block runs beside the next.
  logic block_go, started_last, last_busy;
  assign block_go = !bin_empty && block_held && (!head.last || started_last || !last_busy);

  always_comb begin
    issue_valid = 1'b0;
    issue_entry = '0;
    if (neighbour_valid) begin
      issue_valid = 1'b1;
      // A read for the finishing step writes nothing, so its X is left as it stands
      issue_entry = {1'b1, neighbour_fence, 1'b1, 1'b0, 1'b0, neighbour_address, 36'd0, bin_head.x};
    end else if (block_go) begin
      issue_valid = 1'b1;
      issue_entry = {1'b0, 1'b0, !head.first, head.last, bin_head.last_bin,
                     1'b0, head.slot, bin_number, bin_head.power, bin_head.x};
    end
  end

  logic issue_read;
  assign issue_read = issue_valid && issue_entry.read;

  // --------------------------------------------------------------------------
  // In-flight entries and the pair to SRAM B
  // --------------------------------------------------------------------------
  logic        write_ready, write_go;
  logic [35:0] old_sum, new_sum;
  logic [36:0] wide_sum;

  assign write_ready = !flight_empty && (!flight_head.read || read_avail);
  assign old_sum     = flight_head.read ? read_data : '0;
  assign wide_sum    = 37'(old_sum) + 37'(flight_head.power);
  assign new_sum     = wide_sum[36] ? SUM_MAX : wide_sum[35:0];

  // The new sum waits a cycle in flops before it joins a pair, so the SRAM B
  // request takes no adder and no LUT RAM read of the in-flight queue
  logic        stage_valid, stage_load, stage_write;
  flight_t     stage;
  logic [35:0] stage_sum;
  logic        send_valid, send_ready;
  sram_pair_t  send, skid;
  logic [19:0] send_address;
  logic [35:0] send_data;

  // A neighbour read returns its word and writes nothing
  assign stage_write = stage_valid && !stage.neighbour;
  assign write_go    = stage_valid && (stage.neighbour || send_ready);
  assign stage_load  = write_ready && (!stage_valid || write_go);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)           stage_valid <= 1'b0;
    else if (restart)     stage_valid <= 1'b0;
    else if (stage_load)  stage_valid <= 1'b1;
    else if (write_go)    stage_valid <= 1'b0;

  always_ff @(posedge clk)
    if (stage_load) begin
      stage     <= flight_head;
      stage_sum <= new_sum;
    end

  // One pair carries the write of a returned sum and the read of a new bin.
  // Every read holds an in-flight entry until its word is popped, and the 16
  // entries match the port's response FIFO, so a free entry implies room in
  // it and the issue takes no room flag from the port.
  assign issue_go = issue_valid && !flight_full && (!issue_read || send_ready);

  assign send_valid = (stage_write && write_go) || (issue_read && issue_go);
  // A period's last block writes X of each bin to the upper half in place of
  // its sum, sign-extended to 18-bit fields as SRAM A's {I, Q}. The peak search
  // takes the sum from the stage, and the finishing step forms the two
  // neighbour sums from the earlier blocks' sums and X.
  assign send_address = {stage.last, stage.address[18:0]};
  assign send_data    = stage.last ? {stage.x[33], stage.x[33:17], stage.x[16], stage.x[16:0]}
                                   : stage_sum;

  assign send = {stage_write && write_go, send_address, send_data,
                 issue_read && issue_go, issue_entry.address, issue_entry.fence};

  // Pairs leave from a register with a skid entry behind it, so pair_ready
  // from the port at the far edge reaches these two entries alone and no
  // issue decision. The pair costs one more cycle on its way to SRAM B.
  logic skid_valid, pair_free;

  assign send_ready = !skid_valid;
  assign pair_free  = !pair_valid || pair_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (restart) begin
      pair_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pair_free) begin
      pair_valid <= skid_valid || send_valid;
      skid_valid <= 1'b0;
    end else if (send_valid) begin
      skid_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (pair_free)   pair <= skid_valid ? skid : send;
    if (!skid_valid) skid <= send;
  end

  assign flight_pop      = stage_load;
  assign read_pop        = stage_load && flight_head.read;
  assign neighbour_taken = neighbour_valid && issue_go;
  assign bin_pop         = !neighbour_valid && block_go && issue_go;
  assign block_pop       = bin_pop && bin_head.last_bin;

  detector_fifo #(.WIDTH ($bits(flight_t)), .DEPTH_LOG2 (4)) flight (
    .clk, .rst_n, .clear (restart),
    .push (issue_go), .push_data (issue_entry), .full (flight_full),
    .pop (flight_pop), .pop_data (flight_head), .empty (flight_empty), .level (flight_level)
  );

  // The neighbour's word goes out from flops, so the finishing step's answer
  // registers see no handshake of the stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        neighbour_data_valid <= 1'b0;
    else if (restart)  neighbour_data_valid <= 1'b0;
    else               neighbour_data_valid <= write_go && stage.neighbour;

  always_ff @(posedge clk) neighbour_data <= stage_sum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      started_last <= 1'b0;
      last_busy    <= 1'b0;
    end else if (restart) begin
      started_last <= 1'b0;
      last_busy    <= 1'b0;
    end else begin
      if (bin_pop && head.last) begin
        started_last <= !bin_head.last_bin;
        last_busy    <= 1'b1;
      end
      if (peak_taken) last_busy <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Peak search over the last block of a period
  // --------------------------------------------------------------------------
  logic [35:0] best;
  logic [12:0] best_bin;
  logic [48:0] total;
  logic [TIME_BITS-1:0] last_end;
  logic [5:0]  last_slot;
  logic        last_first;
  logic [7:0]  last_second;
  logic [12:0] last_start, last_samples;
  logic        scanning, search, search_end;
  logic [35:0] search_sum;
  logic [12:0] search_bin;

  always_ff @(posedge clk)
    if (bin_pop && head.last && !started_last) begin
      last_end     <= head.end_time;
      last_slot    <= head.slot;
      last_first   <= head.first;
      last_second  <= head.second;
      last_start   <= head.start;
      last_samples <= head.samples_last;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      peak_valid <= 1'b0;
      scanning   <= 1'b0;
      best       <= '0;
      best_bin   <= '0;
      total      <= '0;
    end else if (restart) begin
      peak_valid <= 1'b0;
      scanning   <= 1'b0;
    end else begin
      if (peak_taken) peak_valid <= 1'b0;
      if (search) begin
        if (!scanning || search_sum > best) begin
          best     <= search_sum;
          best_bin <= search_bin;
        end
        total      <= (scanning ? total : '0) + 49'(search_sum);
        scanning   <= !search_end;
        if (search_end) peak_valid <= 1'b1;
      end
    end

  // The sum reaches the peak search a cycle after its write
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        search <= 1'b0;
    else if (restart)  search <= 1'b0;
    else               search <= stage_write && write_go && stage.last;

  always_ff @(posedge clk) begin
    search_sum <= stage_sum;
    search_bin <= stage.address[12:0];
    search_end <= stage.last_bin;
  end

  assign peak = {last_slot, last_first, last_end, last_second, last_start, last_samples, best_bin, best, total};

  assign idle = !token_held && token_empty && !block_held && block_empty && bin_empty
                && flight_empty && !stage_valid && !in_block && power_valid_pipe == '0;

  logic unused;
  assign unused = ^{flight_level, square_re[35], square_im[35], local_empty, stage.read,
                    stage.power, stage.fence};

endmodule
