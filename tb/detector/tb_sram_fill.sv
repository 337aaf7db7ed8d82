// ============================================================================
// tb_sram_fill.sv : SRAM response FIFOs filled behind a stalled consumer
// ============================================================================

`timescale 1ps/1ps

// ----------------------------------------------------------------------------
// Traffic and checks of one SRAM's dsp side
// ----------------------------------------------------------------------------
module sram_fill_side
  import detector_pkg::*;
#(
  parameter bit    ACCUMULATE = 1'b0,       // SRAM B accumulation, else SRAM A corner turn
  parameter string NAME       = "SRAM A"
) (
  input  logic        dsp_clk,
  input  logic        mem_clk,
  input  logic        dsp_rst_n,
  input  logic        memory_up,

  output logic        pair_valid,
  output sram_pair_t  pair,
  input  logic        pair_ready,
  input  logic [35:0] read_data,
  input  logic        read_avail,
  output logic        read_pop,

  input  logic [7:0]  fill,
  input  logic        fifo_full,
  input  logic        overflow,
  input  logic [31:0] write_count,
  input  logic [31:0] read_count,

  output logic        done,
  output int          errors
);

  localparam int     RESPONSE_DEPTH = 16;
  localparam int     PAGE           = 1024;   // 16 samples of 64 slots
  localparam int     PAGES          = 16;
  localparam int     BINS           = 256;
  localparam int     BLOCKS         = 40;
  localparam int     HOLD           = 400;
  localparam int     TRICKLE_POPS   = 400;
  localparam longint TRICKLE_GAP    = 23;
  localparam longint GUARD          = 64;     // dsp cycles from a write to a plain read of its address

  typedef enum {POP_STALL, POP_FREE, POP_TRICKLE, POP_RANDOM} pop_mode_t;
  typedef enum {PAGE_FREE, PAGE_WRITING, PAGE_FULL, PAGE_READING} page_state_t;

  localparam logic [1:0] KIND_SUM = 2'd0, KIND_NEIGHBOUR = 2'd1, KIND_READBACK = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [15:0] block;
    logic [19:0] address;
    logic [35:0] data;
    logic [35:0] power;
  } read_entry_t;

  typedef struct packed {
    logic [19:0] address;
    logic [35:0] data;
  } write_entry_t;

  // --------------------------------------------------------------------------
  // Traffic controls, set by the sequence
  // --------------------------------------------------------------------------
  pop_mode_t pop_mode   = POP_FREE;
  bit        writes_on  = 1'b0, reads_on = 1'b0, gaps = 1'b0, readback_on = 1'b0;
  bit        in_burst   = 1'b0, in_hold = 1'b0;
  int        spoil      = -1;
  int        read_limit = 16;

  // --------------------------------------------------------------------------
  // Reference and figures
  // --------------------------------------------------------------------------
  logic [35:0]  reference     [int];
  longint       written_serial[int];
  longint       written_cycle [int];
  int           reading       [int];
  read_entry_t  expected      [$];
  write_entry_t pending       [$];

  longint cycle = 0, write_serial = 0, full_cycles = 0;
  int     full_episodes = 0, refused = 0;
  int     outstanding = 0, outstanding_max = 0;
  int     reads_accepted = 0, writes_accepted = 0, compared = 0;
  int     mismatches = 0, unexpected = 0, stimulus_errors = 0, readback_errors = 0;
  int     fill_max = 0, fill_held = 0, outstanding_held = 0;
  int     run = 0, burst_run = 0, writes_while_full = 0;
  int     stall_left = 0;

  function automatic logic [35:0] pattern(longint n);
    return {4'(n + (ACCUMULATE ? 7 : 0)), 32'(n * 64'h9E3779B1)};
  endfunction

  function automatic logic [35:0] power(int block, int bin);
    return 36'((block * 7919 + bin * 104729 + 12345) & 32'h00FF_FFFF);
  endfunction

  function automatic int bit_reverse(int position);
    logic [7:0] forward, reversed;
    forward = 8'(position);
    for (int k = 0; k < 8; k++) reversed[k] = forward[7-k];
    return int'(reversed);
  endfunction

  function automatic logic [19:0] bin_address(int bin);
    return {1'b0, 6'd5, 13'(bin)};
  endfunction

  function automatic logic [35:0] bin_total(int bin);
    logic [35:0] total = '0;
    for (int block = 0; block < BLOCKS; block++) total += power(block, bin);
    return total;
  endfunction

  task automatic fail(string message);
    if (mismatches + unexpected + stimulus_errors + readback_errors < 12)
      $display("%t %s: %s", $time, NAME, message);
  endtask

  // --------------------------------------------------------------------------
  // Corner turn state (SRAM A)
  // --------------------------------------------------------------------------
  // The writer fills one page in sample order while the reader takes the other
  // slot by slot. A page is read once its last write is GUARD cycles old and is
  // written again only after every one of its reads has returned.
  page_state_t page_state [2] = '{PAGE_FREE, PAGE_FREE};
  longint      page_full_cycle [2];
  int          page_writes [2] = '{0, 0}, page_pops [2] = '{0, 0};
  int          pages_written = 0, write_index = 0;
  longint      writes_formed = 0;
  int          pages_begun = 0, read_index = 0, pages_read = 0;

  function automatic logic [19:0] page_address(int page, int index);
    return {1'(page), 19'(index)};
  endfunction

  // Sample k of slot s sits at {page, k, s}, and the reader walks one slot at a time
  function automatic logic [19:0] slot_address(int page, int index);
    return {1'(page), 19'((index % 16) * 64 + index / 16)};
  endfunction

  // --------------------------------------------------------------------------
  // Accumulation state (SRAM B)
  // --------------------------------------------------------------------------
  // Block 0 writes its powers, each later block reads a bin, adds its power to
  // the word when it is popped and writes the sum with a later pair. After a
  // block has returned and written every bin, two fenced reads fetch the
  // neighbours of a chosen peak. A final pass reads every bin back.
  int block = 0, position = 0, neighbours_left = 0, readback_index = 0;
  int block_pops [int];

  // --------------------------------------------------------------------------
  // Pair and word handling
  // --------------------------------------------------------------------------
  task automatic accept_pair(sram_pair_t accepted);
    int read_key, write_key;
    read_key  = int'(accepted.read_address);
    write_key = int'(accepted.write_address);

    if (accepted.read_valid) begin
      read_entry_t entry;
      entry = expected[reads_accepted - compared];
      if (!reference.exists(read_key)) begin
        stimulus_errors++;
        fail($sformatf("read of %h, never written", accepted.read_address));
      end else if (!accepted.fence && write_serial - written_serial[read_key] < 16
                   && cycle - written_cycle[read_key] < GUARD) begin
        stimulus_errors++;
        fail($sformatf("plain read of %h right behind its write", accepted.read_address));
      end
      if (accepted.write_valid && write_key == read_key) begin
        stimulus_errors++;
        fail($sformatf("pair writes and reads %h", accepted.read_address));
      end
      entry.data = reference.exists(read_key) ? reference[read_key] : 'x;
      expected[reads_accepted - compared] = entry;
      reading[read_key] = reading.exists(read_key) ? reading[read_key] + 1 : 1;
      reads_accepted++;
    end

    if (accepted.write_valid) begin
      if (reading.exists(write_key) && reading[write_key] > 0) begin
        stimulus_errors++;
        fail($sformatf("write of %h while a read of it is outstanding", accepted.write_address));
      end
      reference[write_key]      = accepted.write_data;
      written_serial[write_key] = write_serial;
      written_cycle[write_key]  = cycle;
      write_serial++;
      writes_accepted++;
      if (in_hold && fill == 8'(RESPONSE_DEPTH)) writes_while_full++;
      if (!ACCUMULATE) begin
        int page = int'(accepted.write_address[19]);
        page_writes[page]++;
        if (page_writes[page] == PAGE) begin
          page_writes[page]     = 0;
          page_state[page]      = PAGE_FULL;
          page_full_cycle[page] = cycle;
        end
      end
    end

    run = accepted.read_valid ? run + 1 : 0;
    if (in_burst && run > burst_run) burst_run = run;
  endtask

  task automatic take_word(logic [35:0] word);
    read_entry_t entry;
    logic [35:0] want;
    if (compared == reads_accepted) begin
      unexpected++;
      fail($sformatf("word %h with no read outstanding", word));
      return;
    end
    entry = expected.pop_front();
    want  = entry.data;
    if (compared == spoil) want[0] = !want[0];
    if (word !== want) begin
      mismatches++;
      fail($sformatf("read %0d of %h: got %h, expected %h", compared, entry.address, word, want));
    end
    compared++;
    outstanding--;
    reading[int'(entry.address)]--;

    if (!ACCUMULATE) begin
      int page = int'(entry.address[19]);
      page_pops[page]++;
      if (page_pops[page] == PAGE) begin
        page_pops[page]  = 0;
        page_state[page] = PAGE_FREE;
        pages_read++;
      end
    end else if (entry.kind == KIND_SUM) begin
      write_entry_t sum;
      sum.address = entry.address;
      sum.data    = word + entry.power;
      pending.push_back(sum);
      block_pops[int'(entry.block)] = block_pops.exists(int'(entry.block))
                                      ? block_pops[int'(entry.block)] + 1 : 1;
    end else if (entry.kind == KIND_READBACK) begin
      int bin = int'(entry.address[12:0]);
      if (word !== bin_total(bin)) begin
        readback_errors++;
        fail($sformatf("bin %0d sums to %h, expected %h", bin, word, bin_total(bin)));
      end
    end
  endtask

  // A read is formed only while fewer than read_limit are outstanding, counted
  // from the cycle in which it is formed, as the detector counts them.
  task automatic form_pair(int outstanding_before);
    sram_pair_t  next;
    read_entry_t entry;
    bit          skip, read_room;
    next      = '0;
    entry     = '0;
    skip      = gaps && $urandom % 4 == 0;
    read_room = reads_on && outstanding_before < read_limit && !skip;

    if (!ACCUMULATE) begin
      int write_page = pages_written % 2;
      int read_page  = pages_begun % 2;

      if (writes_on && !skip && pages_written < PAGES
          && (page_state[write_page] == PAGE_FREE || page_state[write_page] == PAGE_WRITING)) begin
        page_state[write_page] = PAGE_WRITING;
        next.write_valid   = 1'b1;
        next.write_address = page_address(write_page, write_index);
        next.write_data    = pattern(writes_formed);
        writes_formed++;
        write_index++;
        if (write_index == PAGE) begin
          write_index = 0;
          pages_written++;
        end
      end

      if (read_room && pages_begun < PAGES && read_index == 0 && page_state[read_page] == PAGE_FULL
          && cycle - page_full_cycle[read_page] >= GUARD)
        page_state[read_page] = PAGE_READING;
      if (read_room && pages_begun < PAGES && page_state[read_page] == PAGE_READING) begin
        next.read_valid   = 1'b1;
        next.read_address = slot_address(read_page, read_index);
        entry.address     = next.read_address;
        read_index++;
        if (read_index == PAGE) begin
          read_index = 0;
          pages_begun++;
        end
      end
    end else begin
      bit block_done;
      block_done = block_pops.exists(block) && block_pops[block] == BINS;

      // Sums go out first, each with the read of a later bin where there is one
      if (pending.size() != 0 && !skip) begin
        write_entry_t sum;
        sum = pending.pop_front();
        next.write_valid   = 1'b1;
        next.write_address = sum.address;
        next.write_data    = sum.data;
      end else if (block == 0 && writes_on && !skip) begin
        int bin = bit_reverse(position);
        next.write_valid   = 1'b1;
        next.write_address = bin_address(bin);
        next.write_data    = power(0, bin);
        position++;
        if (position == BINS) begin
          position = 0;
          block    = 1;
        end
      end

      if (read_room && block >= 1 && block < BLOCKS) begin
        if (neighbours_left != 0) begin
          // Neighbour reads follow every sum of the block, so they are fenced
          if (block_done && pending.size() == 0 && !next.write_valid) begin
            int peak = (block * 37 + 11) % BINS;
            int bin  = neighbours_left == 2 ? (peak + BINS - 1) % BINS : (peak + 1) % BINS;
            next.read_valid   = 1'b1;
            next.read_address = bin_address(bin);
            next.fence        = 1'b1;
            entry.kind        = KIND_NEIGHBOUR;
            neighbours_left--;
            if (neighbours_left == 0) block++;
          end
        end else begin
          int bin = bit_reverse(position);
          next.read_valid   = 1'b1;
          next.read_address = bin_address(bin);
          entry.kind        = KIND_SUM;
          entry.power       = power(block, bin);
          position++;
          if (position == BINS) begin
            position        = 0;
            neighbours_left = 2;
          end
        end
      end else if (read_room && readback_on && readback_index < BINS) begin
        next.read_valid   = 1'b1;
        next.read_address = bin_address(readback_index);
        entry.kind        = KIND_READBACK;
        readback_index++;
      end
      entry.block   = 16'(block);
      entry.address = next.read_address;
    end

    if (next.read_valid) begin
      entry.address = next.read_address;
      expected.push_back(entry);
      outstanding++;
      if (outstanding > outstanding_max) outstanding_max = outstanding;
    end
    pair_valid <= next.write_valid || next.read_valid;
    pair       <= next;
  endtask

  function automatic logic next_pop();
    case (pop_mode)
      POP_STALL:   return 1'b0;
      POP_FREE:    return 1'b1;
      POP_TRICKLE: return cycle % TRICKLE_GAP == 0;
      default: begin
        if (stall_left != 0) begin
          stall_left--;
          return 1'b0;
        end
        if ($urandom % 128 == 0) begin
          stall_left = 20 + $urandom % 300;
          return 1'b0;
        end
        return $urandom % 8 != 0;
      end
    endcase
  endfunction

  always @(posedge dsp_clk)
    if (!dsp_rst_n || !memory_up) begin
      pair_valid <= 1'b0;
      read_pop   <= 1'b0;
    end else begin
      int outstanding_before;
      cycle++;
      outstanding_before = outstanding;
      if (pair_valid && pair_ready) accept_pair(pair);
      else                          run = 0;
      if (pair_valid && !pair_ready) refused++;
      if (read_pop && read_avail) take_word(read_data);
      if (!pair_valid || pair_ready) form_pair(outstanding_before);
      read_pop <= next_pop();
    end

  // --------------------------------------------------------------------------
  // Response FIFO occupancy, from its pointers on both clocks
  // --------------------------------------------------------------------------
  logic was_full = 1'b0;

  always @(posedge mem_clk) begin
    if (int'(fill) > fill_max) fill_max = int'(fill);
    if (fifo_full) full_cycles++;
    if (fifo_full && !was_full) full_episodes++;
    was_full <= fifo_full;
  end

  always @(posedge dsp_clk)
    if (int'(fill) > fill_max) fill_max = int'(fill);

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  task automatic wait_cycles(int count);
    repeat (count) @(posedge dsp_clk);
  endtask

  // A phase that overruns its cycles stops the sequence, which then fails
  string  phase;
  longint deadline;
  bit     stuck = 1'b0;

  task automatic start_phase(string name, longint cycles);
    phase    = name;
    deadline = cycle + cycles;
  endtask

  function automatic bit waiting(bit condition);
    if (!condition || stuck) return 1'b0;
    if (cycle > deadline) begin
      stuck = 1'b1;
      $display("%s: %s phase did not finish", NAME, phase);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int   compared_before;
    logic [31:0] writes_issued, reads_issued;
    done   = 1'b0;
    errors = 0;
    void'($value$plusargs("spoil=%d", spoil));
    void'($value$plusargs("read_limit=%d", read_limit));
    while (!(dsp_rst_n && memory_up)) @(posedge dsp_clk);

    // Prepare: one page, or block 0, written
    start_phase("prepare", 10_000);
    writes_on = 1'b1;
    if (!ACCUMULATE) while (waiting(page_state[0] != PAGE_FULL)) @(posedge dsp_clk);
    else             while (waiting(block == 0 || writes_accepted < BINS)) @(posedge dsp_clk);
    wait_cycles(int'(GUARD));

    // Largest burst with the consumer stalled, then held full
    start_phase("burst", 1_000);
    pop_mode = POP_STALL;
    reads_on = 1'b1;
    in_burst = 1'b1;
    while (waiting(outstanding < read_limit)) @(posedge dsp_clk);
    wait_cycles(40);
    in_burst = 1'b0;
    in_hold  = 1'b1;
    wait_cycles(HOLD);
    fill_held        = int'(fill);
    outstanding_held = outstanding;
    in_hold          = 1'b0;

    // Release, then one pop every TRICKLE_GAP cycles with the reads kept at the limit
    pop_mode = POP_FREE;
    wait_cycles(40);
    start_phase("trickle", 20_000);
    pop_mode        = POP_TRICKLE;
    compared_before = compared;
    while (waiting(compared < compared_before + TRICKLE_POPS)) @(posedge dsp_clk);

    // Random stalls on both sides to the end of the traffic
    start_phase("random", 150_000);
    pop_mode = POP_RANDOM;
    gaps     = 1'b1;
    if (!ACCUMULATE) while (waiting(pages_read < PAGES)) @(posedge dsp_clk);
    else             while (waiting(block < BLOCKS)) @(posedge dsp_clk);

    // Drain, then read every bin back
    start_phase("drain", 10_000);
    pop_mode = POP_FREE;
    gaps     = 1'b0;
    while (waiting(expected.size() != 0 || pending.size() != 0 || pair_valid)) @(posedge dsp_clk);
    if (ACCUMULATE && !stuck) begin
      wait_cycles(int'(GUARD));
      start_phase("read-back", 10_000);
      readback_on = 1'b1;
      while (waiting(readback_index < BINS || expected.size() != 0)) @(posedge dsp_clk);
    end

    // Any word after this is a duplicate
    wait_cycles(200);
    writes_issued = write_count;
    reads_issued  = read_count;

    errors = mismatches + unexpected + stimulus_errors + readback_errors + int'(stuck);
    if (overflow) begin
      errors++;
      $display("%s: response_overflow set", NAME);
    end
    if (compared != reads_accepted) begin
      errors++;
      $display("%s: %0d of %0d reads returned", NAME, compared, reads_accepted);
    end
    if (fill_max != RESPONSE_DEPTH || full_cycles == 0) begin
      errors++;
      $display("%s: response FIFO reached %0d of %0d words, full for %0d mem cycles",
               NAME, fill_max, RESPONSE_DEPTH, full_cycles);
    end
    if (fill_held != outstanding_held) begin
      errors++;
      $display("%s: held full with %0d reads outstanding and %0d words in the FIFO",
               NAME, outstanding_held, fill_held);
    end
    if (outstanding_max > RESPONSE_DEPTH) begin
      errors++;
      $display("%s: %0d reads outstanding, more than the response FIFO holds", NAME, outstanding_max);
    end
    if (burst_run < read_limit) begin
      errors++;
      $display("%s: longest back-to-back read burst %0d, %0d wanted", NAME, burst_run, read_limit);
    end
    if (!ACCUMULATE && writes_while_full == 0) begin
      errors++;
      $display("%s: no write passed while the response FIFO was full", NAME);
    end
    if (int'(reads_issued) != reads_accepted || int'(writes_issued) != writes_accepted) begin
      errors++;
      $display("%s: SRAM saw %0d reads and %0d writes, pairs carried %0d and %0d",
               NAME, reads_issued, writes_issued, reads_accepted, writes_accepted);
    end
    if (ACCUMULATE && readback_index != BINS) begin
      errors++;
      $display("%s: %0d of %0d bins read back", NAME, readback_index, BINS);
    end

    $display("tb_sram_fill: %s reads %0d compared %0d writes %0d, fill max %0d of %0d, full %0d times for %0d mem cycles, outstanding max %0d, burst %0d, writes while full %0d, pairs refused %0d cycles, errors %0d",
             NAME, reads_accepted, compared, writes_accepted, fill_max, RESPONSE_DEPTH,
             full_episodes, full_cycles, outstanding_max, burst_run, writes_while_full, refused, errors);
    done = 1'b1;
  end

endmodule

// ----------------------------------------------------------------------------
// Both SRAM controllers with their board delays and parts
// ----------------------------------------------------------------------------
module tb_sram_fill;
  import olr_pkg::*;
  import detector_pkg::*;

  parameter int CAPTURE_PHASE = 6563;

  localparam int     MEM_PERIOD = 7500;
  localparam int     DSP_PERIOD = 13333;
  localparam longint TIMEOUT    = 64'd5_000_000_000;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  logic mem_clk = 1'b0, capture_clk = 1'b0, dsp_clk = 1'b0;
  logic mem_rst_n = 1'b0, dsp_rst_n = 1'b0;

  always #(MEM_PERIOD/2) mem_clk = !mem_clk;
  initial begin
    #(CAPTURE_PHASE);
    forever #(MEM_PERIOD/2) capture_clk = !capture_clk;
  end
  always #(DSP_PERIOD/2) dsp_clk = !dsp_clk;

  // --------------------------------------------------------------------------
  // SRAM A (corner turn) and SRAM B (accumulation)
  // --------------------------------------------------------------------------
  logic [1:0] done;
  int         side_errors [2];
  int         part_errors [2];

  for (genvar k = 0; k < 2; k++) begin : g_sram
    logic        pair_valid, pair_ready, read_avail, read_pop, memory_up, overflow;
    sram_pair_t  pair;
    logic [35:0] read_data;
    logic [31:0] write_count, read_count;
    logic [7:0]  fill;

    logic        pin_clk, pin_ce_n, pin_we_n, pin_adv;
    logic [19:0] pin_addr;
    wire  [35:0] pin_dq;
    logic        part_clk, part_ce_n, part_we_n, part_adv;
    logic [19:0] part_addr;
    wire  [35:0] part_dq;

    sram_channel channel (
      .dsp_clk, .dsp_rst_n, .pair_valid, .pair, .pair_ready, .read_room (),
      .read_data, .read_avail, .read_pop, .memory_up,
      .mem_clk, .mem_capture_clk (capture_clk), .mem_rst_n, .write_count, .read_count,
      .response_overflow (overflow),
      .sram_clk (pin_clk), .sram_addr (pin_addr), .sram_dq (pin_dq),
      .sram_ce_n (pin_ce_n), .sram_we_n (pin_we_n), .sram_adv (pin_adv)
    );

    // The braces keep the difference at the pointers' own width, so it wraps as they do
    assign fill = 8'({channel.port.response_fifo.write_bin - channel.port.response_fifo.read_bin});

    sram_board board (
      .fpga_clk (pin_clk), .fpga_addr (pin_addr), .fpga_ce_n (pin_ce_n),
      .fpga_we_n (pin_we_n), .fpga_adv (pin_adv), .fpga_dq (pin_dq),
      .fpga_drive (!channel.ctrl.pad_release[0]), .fpga_value (channel.ctrl.pad_out),
      .sram_clk (part_clk), .sram_addr (part_addr), .sram_ce_n (part_ce_n),
      .sram_we_n (part_we_n), .sram_adv (part_adv), .sram_dq (part_dq),
      .sram_drive (sram.drive), .sram_value (sram.drive_value)
    );

    sram_zbt sram (
      .clk (part_clk), .addr (part_addr), .dq (part_dq),
      .ce_n (part_ce_n), .we_n (part_we_n), .adv (part_adv)
    );

    sram_fill_side #(
      .ACCUMULATE (k == 1),
      .NAME       (k == 0 ? "SRAM A" : "SRAM B")
    ) side (
      .dsp_clk, .mem_clk, .dsp_rst_n, .memory_up,
      .pair_valid, .pair, .pair_ready, .read_data, .read_avail, .read_pop,
      .fill, .fifo_full (!channel.port.response_fifo.write_ready), .overflow,
      .write_count, .read_count,
      .done (done[k]), .errors (side_errors[k])
    );

    assign part_errors[k] = sram.errors;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    int errors;
    #(100_000);
    mem_rst_n = 1'b1;
    dsp_rst_n = 1'b1;
    while (done != 2'b11) @(posedge dsp_clk);
    @(posedge dsp_clk);
    errors = side_errors[0] + side_errors[1] + part_errors[0] + part_errors[1];
    $display("tb_sram_fill: read limit %0d, SRAM model errors %0d and %0d, %0d errors",
             g_sram[0].side.read_limit, part_errors[0], part_errors[1], errors);
    if (errors == 0) $display("PASS");
    else             $display("FAIL");
    $finish;
  end

  initial begin
    #(TIMEOUT);
    $display("tb_sram_fill: timed out, done %b", done);
    $display("FAIL");
    $finish;
  end

endmodule
