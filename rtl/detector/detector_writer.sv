// ============================================================================
// detector_writer.sv : corner-turn writer and block status
// ============================================================================

module detector_writer
  import olr_pkg::*;
  import detector_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic             run,
  input  logic [3:0]       length_log2,
  input  logic [11:0]      decimation,
  input  logic [23:0]      frames_per_second,
  input  logic [63:0]      mask,
  input  dec_word_t [1:0]  dec,

  // SRAM A writes
  output logic             write_valid,
  output sram_write_t      write,
  input  logic             write_taken,

  // Page hand-off
  input  logic             reader_busy,
  output logic             handoff,
  output page_t            handoff_page,
  input  logic [6:0]       status_address,     // {page, slot}
  output block_status_t    status,
  output logic [63:0]      present,            // of the page being read
  output logic             overrun
);

  localparam int GUARD_CYCLES = 64;

  // --------------------------------------------------------------------------
  // Lane queues
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                       valid;
    logic [5:0]                 slot;
    logic [SECOND_TAG_BITS-1:0] second;
    logic [INDEX_BITS-1:0]      index;
    logic [TAG_BITS-1:0]        tag;
    logic signed [17:0]         i;
    logic signed [17:0]         q;
  } word_t;

  word_t [1:0] lane_word;
  logic  [1:0] lane_empty, lane_full, lane_push, lane_pop;
  logic        pick, lane_lost;

  // Each lane's word is registered on arrival, with the run state of its cycle, in a
  // register of the writer's own (register_copy, so synthesis cannot share it with the
  // recorder, which reads the same words across the die). The mask bit and the compare
  // of the word's D then start at local flops. A word is pushed a cycle after it
  // arrives, if run was high when it arrived. The queue's clear takes precedence over
  // a push and the restart lasts many cycles, so a restart that begins in either cycle
  // empties the queue of the word, as it did when words were pushed on arrival.
  //
  // Only words of the detector's own D are written. Words of another D are the last
  // of the old D after a change, whose blocks the restart for the new D has discarded.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    dec_word_t  offered, arrived;     // stb: the word arrived while run was high
    logic [5:0] slot;

    always_comb begin
      offered     = dec[lane];
      offered.stb = run && dec[lane].stb;
    end

    register_copy #(.WIDTH ($bits(dec_word_t))) arrival (
      .clk, .rst_n, .d (offered), .q (arrived)
    );

    assign slot = {arrived.position, 1'(lane)};
    assign lane_push[lane] = arrived.stb && mask[slot] && arrived.decimation == decimation;

    detector_fifo #(.WIDTH ($bits(word_t)), .DEPTH_LOG2 (4)) queue (
      .clk, .rst_n, .clear (restart),
      .push (lane_push[lane]),
      .push_data ({arrived.valid, slot, arrived.second, arrived.index, arrived.tag,
                   arrived.i, arrived.q}),
      .full (lane_full[lane]),
      .pop (lane_pop[lane]), .pop_data (lane_word[lane]), .empty (lane_empty[lane]), .level ()
    );
  end

  assign lane_lost = |(lane_push & lane_full);

  // --------------------------------------------------------------------------
  // Take one word a cycle, lanes alternating
  // --------------------------------------------------------------------------
  logic  take, taken_valid, write_room;
  logic  prefer;
  word_t word;

  assign pick     = lane_empty[0] ? 1'b1 : lane_empty[1] ? 1'b0 : prefer;
  assign take     = !(&lane_empty) && write_room;
  assign lane_pop = take ? (pick ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)       prefer <= 1'b0;
    else if (take)    prefer <= !pick;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        taken_valid <= 1'b0;
    else if (restart)  taken_valid <= 1'b0;
    else               taken_valid <= take;

  always_ff @(posedge clk)
    if (take) word <= lane_word[pick];

  // --------------------------------------------------------------------------
  // Outputs in a second
  // --------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] points_mask;

  // The quotient frames_per_second / D is recomputed every 25 cycles. A new D
  // restarts the detector for 128 cycles, so it is settled before any word.
  logic [4:0]  divide_step;
  logic [23:0] quotient, second_outputs;
  logic [20:0] last_index;
  logic [11:0] remainder;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                 divide_step <= '0;
    else if (divide_step == '0) divide_step <= 5'd24;
    else                        divide_step <= divide_step - 1'b1;

  always_ff @(posedge clk) begin
    logic [12:0] trial;
    trial = {remainder, quotient[23]};
    if (divide_step == '0) begin
      second_outputs <= quotient;
      quotient       <= frames_per_second;
      remainder      <= '0;
    end else if (trial >= 13'(decimation)) begin
      remainder <= 12'(trial - 13'(decimation));
      quotient  <= {quotient[22:0], 1'b1};
    end else begin
      remainder <= trial[11:0];
      quotient  <= {quotient[22:0], 1'b0};
    end
  end

  // The last block of a second is partial unless N divides the second
  logic [12:0] last_number, last_offset;
  logic [13:0] points;

  always_ff @(posedge clk) begin
    points      <= 14'(points_mask) + 1'b1;
    last_index  <= 21'(second_outputs - 1'b1);
    last_number <= 13'(last_index >> length_log2);
    last_offset <= 13'(last_index) & 13'(points_mask);
  end

  // --------------------------------------------------------------------------
  // Block number and offset of the word
  // --------------------------------------------------------------------------
  logic [12:0]           number, offset;
  logic                  offset_zero, offset_last, located, number_zero, number_last;
  logic [1:0]            present_now;
  word_t                 located_word;
  logic [63:0]           present_page [2];

  // The length changes only during a restart, so the writer keeps its own
  // copy of it next to the shifts, and the mask is registered. The copy is a
  // register_copy, because the finishing step keeps a copy of the same register
  // and synthesis merged the two, with one decode of it between the units.
  logic [3:0] length;

  register_copy #(.WIDTH (4)) length_copy (
    .clk, .rst_n (1'b1), .d (length_log2), .q (length)
  );

  always_ff @(posedge clk)
    points_mask <= (INDEX_BITS'(1) << length_log2) - 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        located <= 1'b0;
    else if (restart)  located <= 1'b0;
    else               located <= taken_valid;

  logic [12:0] word_number;

  assign word_number = 13'(word.index >> length);

  always_ff @(posedge clk) begin
    located_word <= word;
    number       <= word_number;
    offset       <= 13'(word.index & points_mask);
    offset_zero  <= (word.index & points_mask) == '0;
    offset_last  <= (word.index & points_mask) == points_mask || word.index == last_index;
    number_zero  <= word_number == '0;
    number_last  <= word_number == last_number;
    present_now  <= {present_page[1][word.slot], present_page[0][word.slot]};
  end

  // --------------------------------------------------------------------------
  // Page of the word
  // --------------------------------------------------------------------------
  logic [SECOND_TAG_BITS-1:0] block_second, next_second, previous_second;
  logic [12:0]                block_number, next_number, previous_number;
  logic [12:0]                block_start, previous_start;
  logic                       synced, page, guarding, block_last;
  logic [5:0]                 guard;
  logic                       same, successor, previous;
  logic [1:0]                 cleared;

  // The second and block number are compared a stage early, both with the
  // block state and with the word ahead, which may begin a block or swap the
  // pages in that same cycle. The decision picks the compare that matches
  // what the word ahead did.
  logic began, swapped;
  logic match_block, match_next, match_next_second, match_previous;
  logic match_ahead, match_ahead_next, match_ahead_next_second;

  always_ff @(posedge clk) begin
    match_block             <= word.second == block_second && word_number == block_number;
    match_next              <= word.second == block_second && word_number == next_number;
    match_next_second       <= word.second == next_second;
    match_previous          <= word.second == previous_second && word_number == previous_number;
    match_ahead             <= word.second == located_word.second && word_number == number;
    match_ahead_next        <= word.second == located_word.second && word_number == number + 1'b1;
    match_ahead_next_second <= word.second == located_word.second + 1'b1;
  end

  assign same      = synced && (began ? match_ahead : match_block);
  // Block 0 of the next second follows the last block of a second
  assign successor = synced && ((began ? match_ahead_next : match_next)
                                || (began ? match_ahead_next_second : match_next_second)
                                   && number_zero && block_last);
  // Trailing words are taken until shortly before the hand-off. After a swap
  // the previous block is the one that the stage-early compare saw as current.
  assign previous  = guarding && guard > 6'd3 && (swapped ? match_block : match_previous);

  typedef enum logic [1:0] {DROP, CURRENT, OLD} target_t;
  target_t target;
  logic    begin_block, swap, write_page, first_word;

  always_comb begin
    begin_block = 1'b0;
    swap        = 1'b0;
    target      = DROP;
    if (same)                     target = CURRENT;
    else if (previous)            target = OLD;
    else if (successor && offset_zero) begin
      begin_block = 1'b1;
      swap        = !reader_busy && !guarding;
      target      = CURRENT;
    end else if (offset_zero) begin
      begin_block = 1'b1;
      target      = CURRENT;
    end
    if (!located) begin
      begin_block = 1'b0;
      swap        = 1'b0;
      target      = DROP;
    end
  end

  // Present bits are updated two cycles after the word was taken, so a page
  // cleared in either of the last two cycles reads as present in that sample
  logic [1:0] present_fresh, clearing;
  logic       pending_set, pending_clear, pending_page;
  logic [5:0] pending_slot;

  assign clearing      = pending_clear ? (pending_page ? 2'b10 : 2'b01) : 2'b00;
  assign present_fresh = present_now & ~cleared & ~clearing;
  assign write_page    = (target == OLD || swap) ? !page : page;
  assign first_word    = !present_fresh[write_page] || begin_block;

  // --------------------------------------------------------------------------
  // Page state, guard and hand-off
  // --------------------------------------------------------------------------
  // Words of the old block may trail the first word of the new one by a few
  // cycles when the lanes are skewed, so the old page is handed off only
  // after a guard time in which it still takes them.
  logic [TIME_BITS-1:0] block_time, previous_time;
  logic [13:0]          block_length, previous_length;
  logic [12:0]          previous_last;
  logic                 lost_page [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      synced   <= 1'b0;
      page     <= 1'b0;
      guarding <= 1'b0;
      guard    <= '0;
      block_time      <= '0;
      block_length    <= '0;
      block_last      <= 1'b0;
      next_second     <= '0;
      previous_time   <= '0;
      previous_length <= '0;
      previous_last   <= '0;
      handoff  <= 1'b0;
      overrun  <= 1'b0;
      cleared  <= '0;
      block_second    <= '0;
      block_number    <= '0;
      next_number     <= '0;
      previous_second <= '0;
      previous_number <= '0;
      block_start     <= '0;
      previous_start  <= '0;
      handoff_page    <= '0;
      present_page[0] <= '0;
      present_page[1] <= '0;
      lost_page[0]    <= 1'b0;
      lost_page[1]    <= 1'b0;
    end else if (restart) begin
      synced   <= 1'b0;
      page     <= 1'b0;
      guarding <= 1'b0;
      handoff  <= 1'b0;
      overrun  <= 1'b0;
      cleared  <= 2'b11;
      present_page[0] <= '0;
      present_page[1] <= '0;
      lost_page[0]    <= 1'b0;
      lost_page[1]    <= 1'b0;
    end else begin
      handoff <= 1'b0;
      overrun <= 1'b0;
      cleared <= '0;

      // Present bits, a cycle after the page decision
      if (pending_clear) begin
        present_page[pending_page] <= '0;
        cleared[pending_page]      <= 1'b1;
      end
      if (pending_set) present_page[pending_page][pending_slot] <= 1'b1;

      if (guarding) begin
        guard <= guard - 1'b1;
        if (guard == '0) begin
          guarding <= 1'b0;
          handoff  <= 1'b1;
          handoff_page <= {!page, previous_time,
                           previous_time + TIME_BITS'(previous_length),
                           previous_last, previous_second, previous_start, lost_page[!page]};
        end
      end

      if (located && target == DROP && !same) synced <= 1'b0;

      if (begin_block) begin
        synced       <= 1'b1;
        // Across a gap the time advances by one block
        block_time   <= block_time + TIME_BITS'(successor ? block_length : points);
        block_length <= number_last ? 14'(last_offset) + 1'b1 : points;
        block_last   <= number_last;
        block_second <= located_word.second;
        next_second  <= located_word.second + 1'b1;
        block_number <= number;
        next_number  <= number + 1'b1;
        block_start  <= located_word.index[20:8];
        if (swap) begin
          page            <= !page;
          guarding        <= 1'b1;
          guard           <= 6'(GUARD_CYCLES - 1);
          previous_second <= block_second;
          previous_number <= block_number;
          previous_start  <= block_start;
          previous_time   <= block_time;
          previous_length <= block_length;
          previous_last   <= 13'(block_length - 1'b1);
        end else if (successor) begin
          overrun <= 1'b1;
        end
        lost_page[write_page]    <= successor && !swap;
      end

      if (lane_lost) lost_page[page] <= 1'b1;
      if (located && target == DROP && !offset_zero && !same && !previous)
        lost_page[page] <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pending_set   <= 1'b0;
      pending_clear <= 1'b0;
    end else if (restart) begin
      pending_set   <= 1'b0;
      pending_clear <= 1'b0;
    end else begin
      pending_set   <= target != DROP;
      pending_clear <= begin_block;
    end

  always_ff @(posedge clk) begin
    pending_page <= write_page;
    pending_slot <= located_word.slot;
    began        <= begin_block;
    swapped      <= swap;
  end

  assign present = present_page[status_address[6]];

  // --------------------------------------------------------------------------
  // Block status per {page, slot}, read a cycle after the page is known and
  // written back a cycle later
  // --------------------------------------------------------------------------
  // The entry read is registered before its update, so the table's read and
  // write sides each start from a register and the table can stand apart from
  // the SRAM A write queue that shares the slot register. Two words of one
  // slot are at least a frame apart, so an entry read here is never one that
  // either of the two previous cycles wrote.
  logic          store, store_first, store_valid, store_zero, store_last, store_page;
  logic [3:0]    store_tag;
  logic [5:0]    store_slot;
  logic [12:0]   store_offset;
  logic [35:0]   store_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        store <= 1'b0;
    else if (restart)  store <= 1'b0;
    else               store <= target != DROP;

  always_ff @(posedge clk) begin
    store_first  <= first_word;
    store_valid  <= located_word.valid;
    store_zero   <= offset_zero;
    store_last   <= offset_last;
    store_page   <= write_page;
    store_tag    <= located_word.tag;
    store_slot   <= located_word.slot;
    store_offset <= offset;
    store_data   <= {located_word.i, located_word.q};
  end

  block_status_t status_table [128];
  block_status_t entry, next_entry;
  logic [6:0]    entry_address, update_address;
  logic          update, update_first, update_valid, update_zero, update_last;
  logic [3:0]    update_tag;

  assign entry_address = {store_page, store_slot};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        update <= 1'b0;
    else if (restart)  update <= 1'b0;
    else               update <= store;

  always_ff @(posedge clk) begin
    entry          <= status_table[entry_address];
    update_address <= entry_address;
    update_first   <= store_first;
    update_valid   <= store_valid;
    update_zero    <= store_zero;
    update_last    <= store_last;
    update_tag     <= store_tag;
  end

  always_comb begin
    if (update_first) begin
      next_entry.tag      = update_tag;
      next_entry.straddle = 1'b0;
      next_entry.invalid  = !update_valid || !update_zero;
    end else begin
      next_entry.tag      = entry.tag;
      next_entry.straddle = entry.straddle || update_tag != entry.tag;
      next_entry.invalid  = entry.invalid || !update_valid;
    end
    next_entry.complete = update_last;
  end

  always_ff @(posedge clk)
    if (update) status_table[update_address] <= next_entry;

  assign status = status_table[status_address];

  // --------------------------------------------------------------------------
  // SRAM A write queue
  // --------------------------------------------------------------------------
  // Three words may be on their way into the queue behind the take decision.
  // The room flag is registered, so the take decision starts from a flop and
  // reads no queue pointer: it compares the level of the cycle before with a
  // bound one lower, which the level of this cycle can exceed by one push at
  // most. A take is therefore allowed only where the level of this cycle is
  // under 12, as with an unregistered compare against 12, and the queue of 16
  // never overflows.
  logic       write_empty;
  logic [4:0] write_level;

  detector_fifo #(.WIDTH ($bits(sram_write_t)), .DEPTH_LOG2 (4)) write_queue (
    .clk, .rst_n, .clear (restart),
    .push (store),
    .push_data ({store_page, store_offset, store_slot, store_data}),
    .full (),
    .pop (write_taken), .pop_data (write), .empty (write_empty), .level (write_level)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        write_room <= 1'b0;
    else if (restart)  write_room <= 1'b0;
    else               write_room <= write_level < 5'd11;
  assign write_valid = !write_empty;

  logic unused;
  assign unused = ^{entry.complete, located_word.index[7:0]};

endmodule
