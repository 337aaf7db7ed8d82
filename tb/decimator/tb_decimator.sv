// ============================================================================
// tb_decimator.sv : decimator unit against the model's expected words
// ============================================================================

`timescale 1ns / 1ps

module tb_decimator;
  import olr_pkg::*;

  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_SIM;
  parameter int CHANNELIZER_DELAY  = 3;

  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  mix_word_t [1:0] mix;
  dec_word_t [1:0] dec;
  logic [11:0]     decimation;
  reg_req_t        reg_req;
  reg_rsp_t        reg_rsp;

  always #6.667 clk = !clk;

  decimator_unit #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
    .CHANNELIZER_DELAY  (CHANNELIZER_DELAY)
  ) dut (.*);

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  task automatic access(input logic write, input logic [11:0] address,
                        input logic [31:0] data, output logic error,
                        output logic [31:0] read);
    int wait_cycles = 0;
    @(posedge clk);
    reg_req <= '{stb: 1'b1, write: write, address: {BLOCK_DECIMATOR, address}, data: data};
    @(posedge clk);
    reg_req <= '0;
    while (!reg_rsp.ack) begin
      @(posedge clk);
      wait_cycles++;
      if (wait_cycles > REG_ACK_CYCLES) $fatal(1, "no register acknowledge");
    end
    error = reg_rsp.error;
    read  = reg_rsp.data;
  endtask

  // --------------------------------------------------------------------------
  // Read-during-write on a used read
  // --------------------------------------------------------------------------
  // The state and history memories are synthesized without a bypass, so a
  // read that is used must never meet a write to the same address.
  for (genvar n = 0; n < 2; n++) begin : collisions
    always @(posedge clk) begin
      if (dut.lanes[n].lane.s2.live &&
          ((dut.lanes[n].lane.integrator_enable &&
            dut.lanes[n].lane.integrator_address == dut.lanes[n].lane.s2.position) ||
           (dut.lanes[n].lane.s9.live &&
            dut.lanes[n].lane.s9.position == dut.lanes[n].lane.s2.position)))
        $fatal(1, "lane %0d: state row read during write", n);
      for (int b = 0; b < decimator_pkg::BANKS; b++)
        if (dut.lanes[n].lane.e1.on && dut.lanes[n].lane.bank_write &&
            dut.lanes[n].lane.s9.history_mod == 3'(b) &&
            {dut.lanes[n].lane.s9.position, dut.lanes[n].lane.s9.history_div} ==
              dut.lanes[n].lane.read_address[b])
          $fatal(1, "lane %0d: history bank %0d read during write", n, b);
    end
  end

  // The pop decision reads the head job's pacing flag from its own copy, which
  // must equal the flag in the block RAM's read register while a job waits there
  for (genvar n = 0; n < 2; n++) begin : paced_copy
    always @(posedge clk)
      if (dut.lanes[n].lane.job_ready
          && dut.lanes[n].lane.head_paced !== dut.lanes[n].lane.job_out.paced)
        $fatal(1, "lane %0d: head_paced %0d, the head job's flag %0d", n,
               dut.lanes[n].lane.head_paced, dut.lanes[n].lane.job_out.paced);
  end

  // --------------------------------------------------------------------------
  // Stimulus and capture
  // --------------------------------------------------------------------------
  string stimulus_path, output_path, command;
  int    stimulus, output_file, status, cycle;
  logic [76:0] word0, word1;

  always @(posedge clk)
    for (int n = 0; n < 2; n++)
      if (dec[n].stb)
        $fwrite(output_file, "O %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", n, dec[n].valid,
                dec[n].position, dec[n].second, dec[n].index, dec[n].tag,
                $signed(dec[n].i), $signed(dec[n].q), dec[n].decimation);

  // Clock count, epoch words on mix, changes of the decimation port, and the
  // response to a request presented alongside the words
  int          clock_cycle = 0;
  logic [11:0] decimation_seen = '0;
  reg_req_t    queued = '0;
  bit          request_open = 1'b0;
  int          request_cycle;
  reg_req_t    request_sent;

  always @(posedge clk) begin
    for (int n = 0; n < 2; n++)
      if (mix[n].stb && mix[n].first && mix[n].frame == '0)
        $fwrite(output_file, "E %0d %0d %0d\n", n, clock_cycle, mix[n].second);
    if (decimation != decimation_seen) begin
      $fwrite(output_file, "G %0d %0d\n", clock_cycle, decimation);
      decimation_seen <= decimation;
    end
    if (reg_req.stb) request_cycle <= clock_cycle;
    if (request_open && reg_rsp.ack) begin
      $fwrite(output_file, "A %0d %0d %h %h %0d %h\n", request_cycle, request_sent.write,
              request_sent.address[11:0], request_sent.data, reg_rsp.error, reg_rsp.data);
      request_open <= 1'b0;
    end
    clock_cycle <= clock_cycle + 1;
  end

  initial begin
    logic        error;
    logic [31:0] read;
    logic [31:0] value;
    reg_req = '0;
    mix     = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("output=%s", output_path)) $fatal(1, "no +output");
    stimulus    = $fopen(stimulus_path, "r");
    output_file = $fopen(output_path, "w");
    if (stimulus == 0 || output_file == 0) $fatal(1, "cannot open files");

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    forever begin
      status = $fscanf(stimulus, "%s", command);
      if (status != 1) break;
      if (command == "W" || command == "R") begin
        logic [31:0] address;
        logic [31:0] expect_error;
        status = $fscanf(stimulus, "%h %h %h\n", address, value, expect_error);
        if (status != 3) $fatal(1, "bad register line");
        @(posedge clk);
        mix <= '0;
        access(command == "W", address[11:0], value, error, read);
        $fwrite(output_file, "%s %h %h %0d\n", command, address, read, error);
      end else if (command == "Q") begin
        // request presented in the cycle of the next words, for one cycle
        logic [31:0] write, address;
        status = $fscanf(stimulus, "%h %h %h\n", write, address, value);
        if (status != 3) $fatal(1, "bad queued request line");
        queued = '{stb: 1'b1, write: write[0], address: {BLOCK_DECIMATOR, address[11:0]}, data: value};
      end else if (command == "C") begin
        status = $fscanf(stimulus, "%h %h\n", word0, word1);
        if (status != 2) $fatal(1, "bad cycle line");
        @(posedge clk);
        mix[0] <= mix_word_t'(word0);
        mix[1] <= mix_word_t'(word1);
        reg_req <= queued;
        if (queued.stb) begin
          if (request_open) $fatal(1, "queued request while one is open");
          request_open  <= 1'b1;
          request_sent  <= queued;
        end
        queued = '0;
        cycle++;
      end else if (command == "X") begin
        // dsp reset for a number of cycles with a write of D held in it, then
        // a read of DECIMATION presented in the first cycle after the release
        logic [31:0] cycles, held;
        int          held_acks, wait_cycles;
        status = $fscanf(stimulus, "%d %h\n", cycles, held);
        if (status != 2) $fatal(1, "bad reset line");
        held_acks = 0;
        @(posedge clk);
        mix <= '0;
        rst_n <= 1'b0;
        $fwrite(output_file, "M\n");
        @(posedge clk);
        reg_req <= '{stb: 1'b1, write: 1'b1, address: {BLOCK_DECIMATOR, 12'h000}, data: held};
        @(posedge clk);
        reg_req <= '0;
        repeat (cycles) begin
          @(posedge clk);
          if (reg_rsp.ack) held_acks++;
        end
        rst_n   <= 1'b1;
        reg_req <= '{stb: 1'b1, write: 1'b0, address: {BLOCK_DECIMATOR, 12'h000}, data: '0};
        @(posedge clk);
        reg_req <= '0;
        wait_cycles = 0;
        while (!reg_rsp.ack && wait_cycles <= REG_ACK_CYCLES) begin
          @(posedge clk);
          wait_cycles++;
        end
        $fwrite(output_file, "X %0d %0d %h %0d\n", held_acks, wait_cycles, reg_rsp.data,
                reg_rsp.error);
      end else if (command == "I") begin
        status = $fscanf(stimulus, "%d\n", value);
        @(posedge clk);
        mix <= '0;
        repeat (value) @(posedge clk);
      end else begin
        $fatal(1, "unknown stimulus line %s", command);
      end
    end
    @(posedge clk);
    mix <= '0;
    repeat (2000) @(posedge clk);
    $fwrite(output_file, "D %0d\n", decimation);
    $fclose(output_file);
    $finish;
  end

endmodule
