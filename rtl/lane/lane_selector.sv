// ============================================================================
// lane_selector.sv : subband selection and lane interleave
// ============================================================================

module lane_selector
  import olr_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int CHANNELIZER_DELAY  = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  sub_word_t [3:0]   sub,
  input  logic [31:0]       chan_second,
  input  reg_req_t          reg_req,
  output reg_rsp_t          reg_rsp,

  output logic [1:0]        lane_write,
  output lane_word_t [1:0]  lane_word,
  input  logic [1:0]        lane_ready,

  output logic [63:0]       switch_mask,
  output logic [7:0]        switch_second,
  output logic              switch_pulse
);

  localparam int FRAMES_PER_SECOND = SAMPLES_PER_SECOND / 128;
  localparam int ARM_MARGIN_FRAMES = 3;
  localparam logic [FRAME_BITS-1:0] LAST_FRAME = FRAME_BITS'(FRAMES_PER_SECOND - 1);
  localparam logic [FRAME_BITS-1:0] ARM_LIMIT  = FRAME_BITS'(FRAMES_PER_SECOND - 1 - ARM_MARGIN_FRAMES);

  // The table switches on the frame that the decimator labels output time 0
  // of the second, with the lanes. Its compare is registered with the frame
  // number, so the switch at the frame's completion starts from a flip-flop.
  localparam logic [FRAME_BITS-1:0] SWITCH_FRAME = FRAME_BITS'(CHANNELIZER_DELAY);

  // --------------------------------------------------------------------------
  // Selection tables
  // --------------------------------------------------------------------------
  logic [7:0] table0 [64];
  logic [7:0] table1 [64];
  logic        active = 1'b0;
  logic        armed = 1'b0, missed = 1'b0;
  logic        decided, second_known;
  logic [31:0] arm_second = '0, effect_second = '0;
  logic [31:0] data_second;

  // Both tables are 0 when the device is configured
  initial
    for (int slot = 0; slot < 64; slot++) begin
      table0[slot] = '0;
      table1[slot] = '0;
    end

  // Requests are handled one cycle late, so the arm checks start from flops
  reg_req_t request;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) request <= '0;
    else        request <= reg_req;

  // Table entries for a host read are taken with the request register, so the
  // response logic starts from flops. A unit receives no request before the
  // answer to the last one, so a table write has always landed when the next
  // request is read here.
  logic [7:0] host_entry0, host_entry1;

  logic       host_write;
  logic [5:0] host_slot;
  logic       host_next_space, host_active_space;

  assign host_slot         = request.address[5:0];
  assign host_next_space   = request.address[11:6] == 6'h01;
  assign host_active_space = request.address[11:6] == 6'h02;
  assign host_write        = request.stb && request.write && host_next_space && !armed;

  always_ff @(posedge clk) begin
    if (host_write && active)  table0[host_slot] <= request.data[7:0];
    if (host_write && !active) table1[host_slot] <= request.data[7:0];
    host_entry0 <= table0[reg_req.address[5:0]];
    host_entry1 <= table1[reg_req.address[5:0]];
  end

  // --------------------------------------------------------------------------
  // Frame buffer write
  // --------------------------------------------------------------------------
  // Four banks, so a frame is read out while the next two are written
  (* no_rw_check *) logic [143:0] frame_buffer [256];

  logic [1:0]            write_bank;
  logic [5:0]            expect_subband;
  logic                  frame_open;
  logic [3:0]            frame_valid;
  logic [FRAME_BITS-1:0] frame_number;
  logic                  frame_switch;
  logic                  start_frame;
  logic [3:0]            word_valid;

  assign start_frame = sub[0].stb && sub[0].subband == 6'd0;

  // The read pass starts on the edge that completes the frame, so it ends
  // before the next frame can complete
  logic frame_complete;

  assign frame_complete = sub[0].stb && sub[0].subband == 6'd63 && frame_open &&
                          sub[0].subband == expect_subband;

  always_comb
    for (int c = 0; c < 4; c++) word_valid[c] = sub[c].stb && sub[c].valid;

  always_ff @(posedge clk)
    if (sub[0].stb)
      frame_buffer[{write_bank, sub[0].subband}] <=
        {sub[3].i, sub[3].q, sub[2].i, sub[2].q, sub[1].i, sub[1].q, sub[0].i, sub[0].q};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_bank     <= '0;
      expect_subband <= '0;
      frame_open     <= 1'b0;
      frame_valid    <= '0;
      frame_number   <= '0;
      frame_switch   <= 1'b0;
      data_second    <= '0;
      second_known   <= 1'b0;
    end else begin
      if (sub[0].stb) begin
        expect_subband <= sub[0].subband + 1'b1;
        if (start_frame) begin
          frame_open   <= 1'b1;
          frame_valid  <= word_valid;
          frame_number <= sub[0].frame;
          frame_switch <= sub[0].frame == SWITCH_FRAME;
          if (sub[0].epoch) begin
            data_second  <= chan_second;
            second_known <= 1'b1;
          end
        end else begin
          frame_valid <= frame_valid & word_valid;
          if (sub[0].subband != expect_subband) frame_open <= 1'b0;
        end
        if (frame_complete) begin
          write_bank <= write_bank + 1'b1;
          frame_open <= 1'b0;
        end
      end
    end

  // --------------------------------------------------------------------------
  // Arm, decision and table switch
  // --------------------------------------------------------------------------
  logic [31:0] arm_ahead, decide_ahead;
  logic        arm_late, arm_request, arm_accept;
  logic        disarm_request, disarm_accept;
  logic        decide_point, decide_now, decide_take, switch_now;
  logic [63:0] changed;

  logic late_frame, ahead_armed, decide_due, decide_late;

  // The decision and a cancel read the same registered flags. They stay low
  // until a new arm second has passed both registers, so a difference left by
  // the previous arm takes no decision.
  always_ff @(posedge clk) begin
    arm_ahead    <= reg_req.data - data_second;
    late_frame   <= frame_number >= ARM_LIMIT;
    decide_ahead <= arm_second - data_second;
    ahead_armed  <= armed;
    decide_late  <= armed && ahead_armed && (decide_ahead == 32'd0 || decide_ahead[31]);
    decide_due   <= armed && ahead_armed &&
                    (decide_ahead == 32'd1 || decide_ahead == 32'd0 || decide_ahead[31]);
  end

  assign arm_late       = arm_ahead == 32'd0 || arm_ahead[31] || (arm_ahead == 32'd1 && late_frame);
  assign arm_request    = request.stb && request.write && request.address[11:0] == 12'h001;
  assign arm_accept     = arm_request && !armed && second_known && !arm_late;
  assign disarm_request = request.stb && request.write && request.address[11:0] == 12'h003;
  // A cancel in the cycle of the decision is refused, as the switch is taken then
  assign disarm_accept  = disarm_request && armed && !decided && !decide_take;

  // The decision is taken in the cycle after the first word of the last frame,
  // from a register, to keep the subband compare out of the arm and response logic
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) decide_point <= 1'b0;
    else        decide_point <= start_frame && sub[0].frame == LAST_FRAME;

  logic [1:0]            read_bank;
  logic [FRAME_BITS-1:0] read_frame;
  logic [7:0]            read_second;
  logic [3:0]            read_valid;
  logic                  read_active;

  assign switch_now     = frame_complete && decided && frame_switch &&
                          data_second[7:0] == arm_second[7:0];

  // The bank in force, the arm and their status are host configuration. They
  // have no reset, so the tables keep their roles and a pending arm survives a
  // chan reset. Every change below needs the request register, the decision
  // or the decided flag, and all three are held clear while the domain is in
  // reset. The decision also waits for the data second, which a reset clears.
  assign decide_now  = decide_point && armed && !decided && second_known;
  assign decide_take = decide_now && decide_due;

  always_ff @(posedge clk) begin
    if (arm_accept) begin
      armed      <= 1'b1;
      missed     <= 1'b0;
      arm_second <= request.data;
    end
    if (disarm_accept) armed <= 1'b0;
    // An arm whose decision point went by unseen, in a chan reset or a
    // reference outage, is taken at the next decision point instead
    if (decide_now && decide_late) begin
      missed     <= 1'b1;
      arm_second <= data_second + 32'd1;
    end
    if (switch_now) begin
      active        <= ~active;
      armed         <= 1'b0;
      effect_second <= arm_second;
    end
  end

  // The mask and second registers sit with the lanes, across the die, so they
  // load a cycle after the decision from copies taken with it
  logic        decide_taken;
  logic [63:0] changed_taken;
  logic [7:0]  second_taken;

  always_ff @(posedge clk) begin
    changed_taken <= changed;
    second_taken  <= data_second[7:0] + 8'd1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decided       <= 1'b0;
      decide_taken  <= 1'b0;
      switch_mask   <= '0;
      switch_second <= '0;
      switch_pulse  <= 1'b0;
    end else begin
      if (decide_take) decided <= 1'b1;
      decide_taken <= decide_take;
      if (decide_taken) begin
        switch_mask   <= changed_taken;
        switch_second <= second_taken;
      end
      // Mask and second settle a cycle before the pulse leaves
      switch_pulse <= decide_taken;
      if (switch_now) decided <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Read pass in slot order
  // --------------------------------------------------------------------------
  logic       reading;
  logic [5:0] read_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reading     <= 1'b0;
      read_slot   <= '0;
      read_bank   <= '0;
      read_frame  <= '0;
      read_second <= '0;
      read_valid  <= '0;
      read_active <= 1'b0;
    end else begin
      if (frame_complete) begin
        reading     <= 1'b1;
        read_slot   <= '0;
        read_bank   <= write_bank;
        read_frame  <= frame_number;
        read_second <= data_second[7:0];
        read_valid  <= frame_valid & word_valid;
        // The bank in force for this frame, as the switch on this edge leaves it;
        // it rides with the pass, since the next frame's switch can come before
        // the pass has read its last slot
        read_active <= switch_now ? ~active : active;
      end else if (reading) begin
        read_slot <= read_slot + 1'b1;
        if (read_slot == 6'd63) reading <= 1'b0;
      end
    end

  // Stage 1: table entry, frame details ride along with the slot
  typedef struct packed {
    logic [5:0]            slot;
    logic [1:0]            bank;
    logic [FRAME_BITS-1:0] frame;
    logic [7:0]            second;
    logic [3:0]            valid;
  } pass_t;

  logic [7:0] entry0, entry1;
  logic       stage0, stage1, stage2;
  pass_t      pass0, pass1;
  logic       active0;
  logic [5:0] slot2;
  logic [FRAME_BITS-1:0] frame2;
  logic [7:0] second2;
  logic [3:0] valid2;
  logic [7:0] entry_active;
  logic       differs1;

  // Stage 0 registers the two table reads, so the bank choice and the compare
  // below start from flops and not from the distributed RAM outputs
  always_ff @(posedge clk) begin
    entry0       <= table0[read_slot];
    entry1       <= table1[read_slot];
    pass0.slot   <= read_slot;
    pass0.bank   <= read_bank;
    pass0.frame  <= read_frame;
    pass0.second <= read_second;
    pass0.valid  <= read_valid;
    active0      <= read_active;
  end

  always_ff @(posedge clk) begin
    entry_active <= active0 ? entry1 : entry0;
    differs1     <= entry0 != entry1;
    pass1.slot   <= pass0.slot;
    pass1.bank   <= pass0.bank;
    pass1.frame  <= pass0.frame;
    pass1.second <= pass0.second;
    pass1.valid  <= pass0.valid;
    slot2        <= pass1.slot;
    frame2       <= pass1.frame;
    second2      <= pass1.second;
    valid2       <= pass1.valid;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      changed <= '0;
      stage0  <= 1'b0;
      stage1  <= 1'b0;
      stage2  <= 1'b0;
    end else begin
      stage0 <= reading;
      stage1 <= stage0;
      stage2 <= stage1;
      if (stage1) changed[pass1.slot] <= differs1;
    end

  // Stage 2: frame buffer read, with a second register because the block
  // RAM output alone takes half the cycle
  logic [143:0] buffer_read, buffer_word;
  logic [1:0]   converter2, converter3;
  logic         stage3;
  logic [5:0]   slot3;
  logic [FRAME_BITS-1:0] frame3;
  logic [7:0]   second3;
  logic [3:0]   valid3;

  always_ff @(posedge clk) begin
    buffer_read <= frame_buffer[{pass1.bank, entry_active[5:0]}];
    converter2  <= entry_active[7:6];
    buffer_word <= buffer_read;
    converter3  <= converter2;
    slot3       <= slot2;
    frame3      <= frame2;
    second3     <= second2;
    valid3      <= valid2;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) stage3 <= 1'b0;
    else        stage3 <= stage2;

  // Stage 3: lane word
  logic [35:0] picked;

  always_comb begin
    picked = buffer_word[35:0];
    case (converter3)
      2'd0: picked = buffer_word[35:0];
      2'd1: picked = buffer_word[71:36];
      2'd2: picked = buffer_word[107:72];
      2'd3: picked = buffer_word[143:108];
    endcase
  end

  lane_word_t word_out;

  always_comb begin
    word_out          = '0;
    word_out.valid    = valid3[converter3] && second_known;
    word_out.first    = slot3[5:1] == 5'd0;
    word_out.position = slot3[5:1];
    word_out.second   = second3;
    word_out.frame    = frame3;
    word_out.i        = picked[35:18];
    word_out.q        = picked[17:0];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lane_write <= '0;
    else        lane_write <= {stage3 && slot3[0], stage3 && !slot3[0]};

  always_ff @(posedge clk) begin
    lane_word[0] <= word_out;
    lane_word[1] <= word_out;
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] overflow_count, frame_error_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overflow_count    <= '0;
      frame_error_count <= '0;
    end else begin
      if (|(lane_write & ~lane_ready) && overflow_count != '1)
        overflow_count <= overflow_count + 1'b1;
      if (sub[0].stb && !start_frame && sub[0].subband != expect_subband && frame_open &&
          frame_error_count != '1)
        frame_error_count <= frame_error_count + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  logic [31:0] read_data;
  logic        refused;

  always_comb begin
    read_data = '0;
    refused   = 1'b0;
    case (request.address[11:0])
      12'h000: read_data = {27'd0, second_known, active, missed, decided, armed};
      12'h001: read_data = arm_second;
      12'h002: read_data = effect_second;
      12'h004: read_data = overflow_count;
      12'h005: read_data = frame_error_count;
      12'h006: read_data = data_second;
      default: refused = !host_next_space && !host_active_space;
    endcase
    if (host_next_space)
      read_data = {24'd0, active ? host_entry0 : host_entry1};
    if (host_active_space)
      read_data = {24'd0, active ? host_entry1 : host_entry0};
    if (request.write)
      case (request.address[11:0])
        12'h001: refused = !arm_accept;
        12'h003: refused = !disarm_accept;
        default: refused = !host_write;
      endcase
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_rsp <= '0;
    else begin
      reg_rsp.ack   <= request.stb;
      reg_rsp.error <= request.stb && refused;
      reg_rsp.data  <= request.stb && !request.write ? read_data : '0;
    end

endmodule
