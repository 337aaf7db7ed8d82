// ============================================================================
// cdc_fifo.sv : dual-clock FIFO with Gray-coded pointers
// ============================================================================

module cdc_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 4,
  parameter bit BLOCK_RAM  = 0,
  parameter bit OUTPUT_REG = 0      // block RAM read registered once more, for fast readers
) (
  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_en,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_ready,
  output logic [DEPTH_LOG2:0]   write_level,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_en,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_avail,
  output logic [DEPTH_LOG2:0]   read_level
);

  localparam int A = DEPTH_LOG2;

  function automatic logic [A:0] to_gray(logic [A:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [A:0] from_gray(logic [A:0] g);
    logic [A:0] b;
    for (int k = 0; k <= A; k++) b[k] = ^(g >> k);
    return b;
  endfunction

  // First step of a two-step conversion: the upper bits in full, the lower bits
  // within their own group, which the upper group's lowest bit then completes
  localparam int LOW = (A + 1) / 2;

  function automatic logic [A:0] from_gray_grouped(logic [A:0] g);
    logic [A:0]     b;
    logic [LOW-1:0] lower;
    lower = g[LOW-1:0];
    for (int k = 0; k <= A; k++) b[k] = k >= LOW ? ^(g >> k) : ^(lower >> k);
    return b;
  endfunction

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Either side's reset empties the whole FIFO, so both sides restart at zero.
  logic write_side_rst_n, read_side_rst_n;

  reset_sync write_reset (.clk (write_clk), .async_rst_n (write_rst_n & read_rst_n), .rst_n (write_side_rst_n));
  reset_sync read_reset  (.clk (read_clk),  .async_rst_n (write_rst_n & read_rst_n), .rst_n (read_side_rst_n));

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // The words and their read side are one generate block named memory in every
  // configuration, because the clock-crossing check finds a FIFO's words by that
  // name. The registered block-RAM read instantiates its RAM, the others infer it.
  // Pointers and their synchronizers are declared at their reset values, which
  // configuration leaves, so a side whose clock has not started reads as empty.
  logic [A:0] write_bin = '0, write_gray = '0, read_bin = '0, read_gray = '0;
  logic [A:0] read_gray_at_write = '0, write_gray_at_read = '0;

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [A:0] read_gray_sync1 = '0;

  always_ff @(posedge write_clk or negedge write_side_rst_n)
    if (!write_side_rst_n) begin
      read_gray_sync1    <= '0;
      read_gray_at_write <= '0;
    end else begin
      read_gray_sync1    <= read_gray;
      read_gray_at_write <= read_gray_sync1;
    end

  // Full and the level are registered from the synchronized read pointer, one cycle
  // late, which keeps them off the writer's path and only ever overstates the fill.
  logic       full = 1'b0;
  logic       write_accept;
  // The Gray code of the next pointer is held ahead, so no carry chain lies in front
  // of the full compare. Both candidates are compared and the write picks one, which
  // leaves a single LUT level behind the writer's enable.
  logic [A:0] write_gray_ahead = (A + 1)'(1), read_bin_at_write = '0;
  logic [A:0] full_gray;
  (* keep *) logic full_after_write, full_after_idle;

  assign write_accept    = write_en && write_ready;
  assign write_ready     = write_side_rst_n && !full;
  assign full_gray       = {~read_gray_at_write[A:A-1], read_gray_at_write[A-2:0]};
  assign write_level     = write_bin - read_bin_at_write;

  // Kept apart, so synthesis does not fold the enable into the compares
  assign full_after_write = write_gray_ahead == full_gray;
  assign full_after_idle  = write_gray == full_gray;

  always_ff @(posedge write_clk or negedge write_side_rst_n)
    if (!write_side_rst_n) begin
      write_bin         <= '0;
      write_gray        <= '0;
      write_gray_ahead  <= (A + 1)'(1);
      full              <= 1'b0;
      read_bin_at_write <= '0;
    end else begin
      if (write_accept) begin
        write_bin        <= write_bin + 1'b1;
        write_gray       <= write_gray_ahead;
        write_gray_ahead <= to_gray(write_bin + (A + 1)'(2));
      end
      full              <= write_accept ? full_after_write : full_after_idle;
      read_bin_at_write <= from_gray(read_gray_at_write);
    end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic [A:0] write_gray_sync1 = '0;

  always_ff @(posedge read_clk or negedge read_side_rst_n)
    if (!read_side_rst_n) begin
      write_gray_sync1   <= '0;
      write_gray_at_read <= '0;
    end else begin
      write_gray_sync1   <= write_gray;
      write_gray_at_read <= write_gray_sync1;
    end

  // Stored and the level are registered from the synchronized write pointer, one cycle
  // late, which keeps them off the reader's path and only ever understates the fill.
  // Stored compares both candidate pointers and the fetch picks one, as on the write side.
  // With OUTPUT_REG the level's Gray conversion takes two register steps, because its
  // XOR chain at 1,024 words filled a fast reader's cycle, and the level lags one cycle more.
  logic       stored = 1'b0;
  logic       fetch;
  logic [A:0] read_gray_ahead = (A + 1)'(1), write_bin_at_read = '0, write_grouped_at_read = '0;
  (* keep *) logic stored_after_fetch, stored_after_idle;

  assign stored_after_fetch = read_gray_ahead != write_gray_at_read;
  assign stored_after_idle  = read_gray != write_gray_at_read;

  always_ff @(posedge read_clk or negedge read_side_rst_n)
    if (!read_side_rst_n) begin
      read_bin              <= '0;
      read_gray             <= '0;
      read_gray_ahead       <= (A + 1)'(1);
      stored                <= 1'b0;
      write_bin_at_read     <= '0;
      write_grouped_at_read <= '0;
    end else begin
      if (fetch) begin
        read_bin        <= read_bin + 1'b1;
        read_gray       <= read_gray_ahead;
        read_gray_ahead <= to_gray(read_bin + (A + 1)'(2));
      end
      stored <= fetch ? stored_after_fetch : stored_after_idle;
      if (OUTPUT_REG) begin
        write_grouped_at_read <= from_gray_grouped(write_gray_at_read);
        write_bin_at_read     <= {write_grouped_at_read[A:LOW],
                                  write_grouped_at_read[LOW-1:0] ^ {LOW{write_grouped_at_read[LOW]}}};
      end else
        write_bin_at_read     <= from_gray(write_gray_at_read);
    end

  if (BLOCK_RAM && OUTPUT_REG) begin : memory
    // Two-cycle read: the RAM's read latch, then its output register, into a four-word queue.
    // A fetch is issued only while the queue has room for every word in flight.
    logic [WIDTH-1:0]  piped_word;
    logic              ram_valid = 1'b0, piped_valid = 1'b0;
    logic [WIDTH-1:0]  queue [4];
    logic [1:0]        queue_head = '0, queue_tail = '0;
    logic [2:0]        queued = '0;
    logic [2:0]        in_flight;
    logic              pop;

    assign in_flight = 3'(ram_valid) + 3'(piped_valid);
    assign pop       = read_en && queued != 0;
    // The fetch ignores a pop of the same cycle, which keeps the reader's pop off
    // the pointer path; the queue settles at three words under a pop every cycle.
    assign fetch     = stored && queued + in_flight < 3'd4;

    // The RAM is instantiated with REGMODE OUTREG, because Yosys infers block RAM
    // without its output register, and the unregistered clock to output (about 5 ns)
    // left too little of a 166 MHz cycle for the route to the next register.
    // 1,024 x 18 tiles side by side, written on port A and read on port B.
    localparam int TILES = (WIDTH + 17) / 18;

    logic [TILES*18-1:0] tile_in, tile_out;
    logic [9:0]          write_row, read_row;

    if (A > 10) begin : g_too_deep
      $error("cdc_fifo: OUTPUT_REG takes at most 1,024 words");
    end

    assign tile_in    = (TILES*18)'(write_data);
    assign write_row  = 10'(write_bin[A-1:0]);
    assign read_row   = 10'(read_bin[A-1:0]);
    assign piped_word = tile_out[WIDTH-1:0];

    if (TILES * 18 > WIDTH) begin : g_spare
      logic unused;
      assign unused = ^tile_out[TILES*18-1:WIDTH];
    end

    for (genvar t = 0; t < TILES; t++) begin : g_tile
      logic [17:0] din, dout;

      assign din                   = tile_in[t*18 +: 18];
      assign tile_out[t*18 +: 18] = dout;

      DP16KD #(
        .DATA_WIDTH_A (18), .DATA_WIDTH_B (18), .REGMODE_A ("NOREG"), .REGMODE_B ("OUTREG"),
        .RESETMODE ("SYNC"), .ASYNC_RESET_RELEASE ("SYNC"), .CSDECODE_A ("0b000"),
        .CSDECODE_B ("0b000"), .WRITEMODE_A ("NORMAL"), .WRITEMODE_B ("NORMAL"), .GSR ("DISABLED")
      ) ram (
        .DIA17 (din[17]), .DIA16 (din[16]), .DIA15 (din[15]), .DIA14 (din[14]), .DIA13 (din[13]),
        .DIA12 (din[12]), .DIA11 (din[11]), .DIA10 (din[10]), .DIA9 (din[9]), .DIA8 (din[8]),
        .DIA7 (din[7]), .DIA6 (din[6]), .DIA5 (din[5]), .DIA4 (din[4]), .DIA3 (din[3]),
        .DIA2 (din[2]), .DIA1 (din[1]), .DIA0 (din[0]),
        .ADA13 (write_row[9]), .ADA12 (write_row[8]), .ADA11 (write_row[7]), .ADA10 (write_row[6]),
        .ADA9 (write_row[5]), .ADA8 (write_row[4]), .ADA7 (write_row[3]), .ADA6 (write_row[2]),
        .ADA5 (write_row[1]), .ADA4 (write_row[0]), .ADA3 (1'b0), .ADA2 (1'b0),
        .ADA1 (1'b1), .ADA0 (1'b1),
        .CEA (write_en && write_ready), .OCEA (1'b0), .CLKA (write_clk), .WEA (1'b1), .RSTA (1'b0),
        .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
        .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (), .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (),
        .DOA9 (), .DOA8 (), .DOA7 (), .DOA6 (), .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (), .DOA1 (),
        .DOA0 (),
        .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
        .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
        .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
        .ADB13 (read_row[9]), .ADB12 (read_row[8]), .ADB11 (read_row[7]), .ADB10 (read_row[6]),
        .ADB9 (read_row[5]), .ADB8 (read_row[4]), .ADB7 (read_row[3]), .ADB6 (read_row[2]),
        .ADB5 (read_row[1]), .ADB4 (read_row[0]), .ADB3 (1'b0), .ADB2 (1'b0),
        .ADB1 (1'b0), .ADB0 (1'b0),
        .CEB (fetch), .OCEB (1'b1), .CLKB (read_clk), .WEB (1'b0), .RSTB (1'b0),
        .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
        .DOB17 (dout[17]), .DOB16 (dout[16]), .DOB15 (dout[15]), .DOB14 (dout[14]),
        .DOB13 (dout[13]), .DOB12 (dout[12]), .DOB11 (dout[11]), .DOB10 (dout[10]),
        .DOB9 (dout[9]), .DOB8 (dout[8]), .DOB7 (dout[7]), .DOB6 (dout[6]), .DOB5 (dout[5]),
        .DOB4 (dout[4]), .DOB3 (dout[3]), .DOB2 (dout[2]), .DOB1 (dout[1]), .DOB0 (dout[0])
      );
    end

    always_ff @(posedge read_clk)
      if (piped_valid) queue[queue_tail] <= piped_word;

    always_ff @(posedge read_clk or negedge read_side_rst_n)
      if (!read_side_rst_n) begin
        ram_valid   <= 1'b0;
        piped_valid <= 1'b0;
        queue_head  <= '0;
        queue_tail  <= '0;
        queued      <= '0;
      end else begin
        ram_valid   <= fetch;
        piped_valid <= ram_valid;
        if (piped_valid) queue_tail <= queue_tail + 1'b1;
        if (pop)         queue_head <= queue_head + 1'b1;
        queued <= queued + 3'(piped_valid) - 3'(pop);
      end

    assign read_data  = queue[queue_head];
    assign read_avail = queued != 0;
    assign read_level = write_bin_at_read - read_bin + (DEPTH_LOG2 + 1)'(queued) + (DEPTH_LOG2 + 1)'(in_flight);
  end else if (BLOCK_RAM) begin : memory
    // Registered read, one word held ahead in the output register
    logic             held = 1'b0;
    logic [WIDTH-1:0] read_word;
    logic [WIDTH-1:0] word [2**A];

    always_ff @(posedge write_clk)
      if (write_en && write_ready) word[write_bin[A-1:0]] <= write_data;

    assign fetch = stored && (!held || read_en);

    always_ff @(posedge read_clk)
      if (fetch) read_word <= word[read_bin[A-1:0]];

    always_ff @(posedge read_clk or negedge read_side_rst_n)
      if (!read_side_rst_n) held <= 1'b0;
      else if (fetch)       held <= 1'b1;
      else if (read_en)     held <= 1'b0;

    assign read_data  = read_word;
    assign read_avail = held;
    assign read_level = write_bin_at_read - read_bin + {{A{1'b0}}, held};
  end else begin : memory
    // Kept in LUT RAM: Yosys would otherwise take a reader's register behind the
    // asynchronous read into a block RAM port, whose clock to output is about 5 ns.
    (* ram_style = "distributed" *) logic [WIDTH-1:0] word [2**A];

    always_ff @(posedge write_clk)
      if (write_en && write_ready) word[write_bin[A-1:0]] <= write_data;

    assign fetch      = stored && read_en;
    assign read_data  = word[read_bin[A-1:0]];
    assign read_avail = stored;
    assign read_level = write_bin_at_read - read_bin;
  end

endmodule
