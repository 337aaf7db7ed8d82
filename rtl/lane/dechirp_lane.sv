// ============================================================================
// dechirp_lane.sv : per-slot predict state, NCO and complex mixer
// ============================================================================

module dechirp_lane
  import olr_pkg::*;
  import lane_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int CHANNELIZER_DELAY  = 1,
  parameter bit LANE               = 1'b0
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_avail,
  input  lane_word_t    in_word,
  output logic          in_pop,

  input  logic          stage_request,
  input  logic [4:0]    stage_position,
  input  predict_t      stage_predict,
  output logic          stage_grant,

  input  logic          flip_decided,
  input  logic [7:0]    flip_second,
  input  logic          select_decided,
  input  logic [7:0]    select_second,
  input  logic [31:0]   select_mask,

  input  logic          stream_lost,

  input  logic          update_write,
  input  logic [4:0]    update_position,
  input  logic [3:0]    update_number,
  input  logic [47:0]   update_freq_step,
  input  logic [39:0]   update_rate_step,
  input  logic [FRAME_BITS-1:0] block_frames,

  output mix_word_t     mix,
  output track_record_t record,

  output logic          decide_point,
  output logic [7:0]    decide_second,
  output logic          epoch_word,
  output logic [7:0]    epoch_second,
  output logic          flip_done,
  output logic          select_done,
  output logic          sequence_error,
  output logic          applied,
  output logic          discarded,
  output logic          loaded
);

  localparam int FRAMES_PER_SECOND = SAMPLES_PER_SECOND / 128;
  localparam logic [FRAME_BITS-1:0] LAST_FRAME = FRAME_BITS'(FRAMES_PER_SECOND - 1);

  // The decimator labels frame f as output time f - CHANNELIZER_DELAY, so a
  // second of output time starts at frame CHANNELIZER_DELAY. Switches and the
  // block grid start there, a frame after the epoch word, which leaves lane
  // control that frame to take a late flip from a registered epoch.
  localparam logic [FRAME_BITS-1:0] SWITCH_FRAME = FRAME_BITS'(CHANNELIZER_DELAY);

  if (CHANNELIZER_DELAY < 1 || CHANNELIZER_DELAY >= FRAMES_PER_SECOND) begin : g_delay_check
    $error("CHANNELIZER_DELAY must lie between 1 and a second less one frame");
  end

  // ==========================================================================
  // Cycle 0: word arrives, state read
  // ==========================================================================
  lane_word_t word;
  logic       pop;
  logic [4:0] position;

  // The crossing FIFO sits apart from the lane, so its word is registered
  // here before any logic and the long route ends at a flip-flop. A second
  // register lets the memories be read a cycle ahead of cycle 0.
  lane_word_t ahead_word;
  logic       ahead_pop;

  assign in_pop = in_avail;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ahead_pop <= 1'b0;
      pop       <= 1'b0;
    end else begin
      ahead_pop <= in_avail;
      pop       <= ahead_pop;
    end

  // The word's frame and position compares are taken from the ahead word, so
  // that the switch and block boundary decisions of cycle 0 start from
  // registers (runs/top-pnr, run 20: the frame compare, the block count's
  // increment and its zero compare made one chain of eleven LUTs)
  logic word_first, word_start, word_last, word_switch;

  always_ff @(posedge clk) begin
    ahead_word  <= in_word;
    word        <= ahead_word;
    word_first  <= ahead_word.frame == '0;
    word_start  <= ahead_word.position == 5'd0;
    word_last   <= ahead_word.frame == LAST_FRAME;
    word_switch <= ahead_word.frame == SWITCH_FRAME;
  end

  // Epoch word for lane control, from flip-flops only
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) epoch_word <= 1'b0;
    else        epoch_word <= ahead_pop && ahead_word.position == 5'd0 && ahead_word.frame == '0;

  assign epoch_second = word.second;

  assign position = word.position;

  logic flip_now, select_now, select_clear;

  assign flip_now        = pop && flip_decided && word_switch && word.second == flip_second;
  assign select_now      = pop && select_decided && word_switch && word.second == select_second;
  assign select_clear    = select_now && select_mask[position];

  assign decide_point  = pop && word_start && word_last;
  assign decide_second = word.second;
  assign flip_done     = flip_now && position == 5'd31;
  assign select_done   = select_now && position == 5'd31;

  // Block boundaries. A block starts at position 0 of the switch frame of a
  // second or of the frame after a block's last; count_zero keeps
  // block_count == 0 as a register, so the boundary is one LUT deep. The
  // count never wraps to zero: it restarts once it reaches block_frames - 1,
  // and block_frames < 2^FRAME_BITS.
  logic [FRAME_BITS-1:0] block_count;
  logic        block_end, block_restart, count_zero, boundary;

  assign block_restart = word_switch || block_end;
  assign boundary      = word_start ? block_restart : count_zero;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      block_count <= '0;
      count_zero  <= 1'b1;
    end else if (pop && word_start) begin
      block_count <= block_restart ? '0 : block_count + 1'b1;
      count_zero  <= block_restart;
    end

  // The block count moves only at position 0, so its end compare is taken
  // one cycle late from registers
  always_ff @(posedge clk) block_end <= {1'b0, block_count} + 1'b1 >= {1'b0, block_frames};

  // Sequence check
  logic                  have_last;
  logic [4:0]            last_position;
  logic [FRAME_BITS-1:0] last_frame;
  logic [7:0]            last_second;
  logic                  in_sequence;

  always_comb begin
    in_sequence = word.position == last_position + 5'd1;
    if (last_position == 5'd31) begin
      if (last_frame == LAST_FRAME)
        in_sequence = in_sequence && word_first && word.second == last_second + 8'd1;
      else
        in_sequence = in_sequence && word.frame == last_frame + 1'b1 && word.second == last_second;
    end else
      in_sequence = in_sequence && word.frame == last_frame && word.second == last_second;
  end

  assign sequence_error = pop && have_last && !in_sequence;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      have_last     <= 1'b0;
      last_position <= '0;
      last_frame    <= '0;
      last_second   <= '0;
      loaded        <= 1'b0;
    end else if (pop) begin
      have_last     <= 1'b1;
      last_position <= word.position;
      last_frame    <= word.frame;
      last_second   <= word.second;
      if (flip_now && word_start) loaded <= 1'b1;
      else if (sequence_error)     loaded <= 1'b0;
    end else if (stream_lost) begin
      loaded <= 1'b0;
    end

  logic loaded_now;

  assign loaded_now = flip_now && word_start ? 1'b1 : sequence_error ? 1'b0 : loaded;

  // Bank bits, one per slot
  logic [31:0] bank;
  logic        read_bank;

  assign read_bank = bank[position] ^ flip_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        bank <= '0;
    else if (flip_now) bank[position] <= ~bank[position];

  // State memory, two banks of 32 predicts. A read and a write of one word
  // never meet: a slot is written back three cycles after its read and read
  // again 32 words later, and staging writes only the other bank.
  (* no_rw_check *) predict_t state_ram [64];
  predict_t state1;

  always_ff @(posedge clk)
    state1 <= state_ram[{read_bank, position}];

  // Loop offsets and mailbox in block RAM, read a cycle ahead at the ahead
  // word's position. Held in distributed RAM they took 104 LUT RAM slices
  // (624 LUT sites) per lane in a device whose logic is 85% full. A write in
  // the cycle of the read is forwarded, so that cycle 0 sees every write up
  // to the cycle before it, as a distributed read would.
  (* ram_style = "block", no_rw_check *) offset_t     offset_ram [32];
  (* ram_style = "block", no_rw_check *) logic [91:0] mailbox_ram [32];
  logic [31:0] offset_written;
  offset_t     offsets1;
  logic        offsets_known1;

  logic [31:0] pending;
  logic [91:4] mailbox1;
  logic        pending1, number_match1;

  offset_t     offset_read, offset_forward, write_offset;
  logic [91:0] mailbox_read, mailbox_forward, mailbox_write;
  logic        offset_hit, mailbox_hit;
  logic        offset_write;
  logic [4:0]  offset_address;

  assign mailbox_write = {update_rate_step, update_freq_step, update_number};

  always_ff @(posedge clk) begin
    offset_read  <= offset_ram[ahead_word.position];
    mailbox_read <= mailbox_ram[ahead_word.position];
    if (offset_write)
      offset_ram[offset_address] <= write_offset;
    if (update_write)
      mailbox_ram[update_position] <= mailbox_write;

    offset_hit      <= offset_write && offset_address == ahead_word.position;
    offset_forward  <= write_offset;
    mailbox_hit     <= update_write && update_position == ahead_word.position;
    mailbox_forward <= mailbox_write;
  end

  // The update's number is compared with the slot's tag as the words are read,
  // so the wide offset sums of cycle 1 wait on one registered match only
  offset_t     offset_word;
  logic [91:0] mailbox_word;

  assign offset_word  = offset_hit ? offset_forward : offset_read;
  assign mailbox_word = mailbox_hit ? mailbox_forward : mailbox_read;

  always_ff @(posedge clk) begin
    offsets1      <= offset_word;
    mailbox1      <= mailbox_word[91:4];
    number_match1 <= mailbox_word[3:0] == (offset_written[position] ? offset_word.tag : 4'd0);
  end

  // A new update wins over the one taken in the same cycle
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) pending <= '0;
    else begin
      if (pop && boundary) pending[position] <= 1'b0;
      if (update_write)    pending[update_position] <= 1'b1;
    end

  // Stage 1 registers
  logic                  valid1, flip1, select1, boundary1;
  logic                  first1;
  logic [4:0]            position1;
  logic [7:0]            second1;
  logic [FRAME_BITS-1:0] frame1;
  logic signed [17:0]    i1, q1;
  logic                  bank1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid1 <= 1'b0;
    else        valid1 <= pop;

  always_ff @(posedge clk) begin
    flip1          <= flip_now;
    select1        <= select_clear;
    boundary1      <= pop && boundary;
    pending1       <= pending[position];
    offsets_known1 <= offset_written[position];
    first1         <= word.first;
    position1      <= position;
    second1        <= word.second;
    frame1         <= word.frame;
    i1             <= word.i;
    q1             <= word.q;
    bank1          <= read_bank;
  end

  logic data_valid1;

  always_ff @(posedge clk) data_valid1 <= word.valid && loaded_now;

  // ==========================================================================
  // Cycle 1: switches and tracking update
  // ==========================================================================
  logic signed [47:0]                 freq_step1;
  logic signed [39:0]                 rate_step1;
  logic [3:0]                         tag_a, tag_b;
  logic [OFFSET_FREQ_BITS-1:0]        offset_freq_a, offset_freq_b;
  logic signed [OFFSET_RATE_BITS-1:0] offset_rate_a, offset_rate_b;
  logic                               switched, apply, discard;
  logic [1:0]                         kind;

  assign {rate_step1, freq_step1} = mailbox1;
  assign switched = flip1 || select1;

  always_comb begin
    tag_a         = offsets_known1 ? offsets1.tag : 4'd0;
    offset_freq_a = offsets_known1 && !select1 ? offsets1.offset_freq : '0;
    offset_rate_a = offsets_known1 && !select1 ? offsets1.offset_rate : '0;
    if (switched) tag_a = tag_a + 4'd1;

    apply   = valid1 && boundary1 && pending1 && !switched && number_match1;
    discard = valid1 && boundary1 && pending1 && !apply;

    tag_b         = tag_a;
    offset_freq_b = offset_freq_a;
    offset_rate_b = offset_rate_a;
    if (apply) begin
      tag_b         = tag_a + 4'd1;
      offset_freq_b = offset_freq_a + {freq_step1, 16'd0};
      offset_rate_b = offset_rate_a + {{(OFFSET_RATE_BITS - 40){rate_step1[39]}}, rate_step1};
    end

    kind = select1 ? KIND_SELECTION : flip1 ? KIND_PREDICT : KIND_UPDATE;
  end

  // Stage 2 registers
  logic                               valid2, data_valid2, first2;
  logic [4:0]                         position2;
  logic [7:0]                         second2;
  logic [FRAME_BITS-1:0]              frame2;
  logic signed [17:0]                 i2, q2;
  logic                               bank2;
  logic [3:0]                         tag2;
  predict_t                           state2;
  logic [OFFSET_FREQ_BITS-1:0]        offset_freq2;
  logic signed [OFFSET_RATE_BITS-1:0] offset_rate2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      valid2    <= 1'b0;
      applied   <= 1'b0;
      discarded <= 1'b0;
      record    <= '0;
    end else begin
      valid2             <= valid1;
      applied            <= apply;
      discarded          <= discard;
      record.stb         <= valid1 && (switched || apply);
      record.kind        <= kind;
      record.slot        <= {position1, LANE};
      record.second      <= second1;
      record.frame       <= frame1;
      record.tag         <= tag_b;
      record.phase       <= state1.phase;
      record.offset_freq <= offset_freq_b;
      record.offset_rate <= offset_rate_b;
    end

  always_ff @(posedge clk) begin
    data_valid2  <= data_valid1;
    first2       <= first1;
    position2    <= position1;
    second2      <= second1;
    frame2       <= frame1;
    i2           <= i1;
    q2           <= q1;
    bank2        <= bank1;
    tag2         <= tag_b;
    state2       <= state1;
    offset_freq2 <= offset_freq_b;
    offset_rate2 <= offset_rate_b;
  end

  // ==========================================================================
  // Cycles 2 and 3: advance and write back
  // ==========================================================================
  logic                               valid3, bank3;
  logic [4:0]                         position3;
  logic [PHASE_BITS-1:0]              phase3;
  logic [FREQ_BITS-1:0]               freq3;
  logic [PHASE_BITS-1:0]              total_freq3;
  logic signed [RATE_BITS-1:0]        rate3;
  logic signed [ACCEL_BITS-1:0]       accel3;
  logic [OFFSET_FREQ_BITS-1:0]        offset_freq3;
  logic signed [OFFSET_RATE_BITS-1:0] offset_rate3;
  logic [3:0]                         tag3;

  // Phase takes the top bits of the total frequency
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FREQ_BITS-1:0] total_freq2;
  /* verilator lint_on UNUSEDSIGNAL */

  assign total_freq2 = state2.freq + offset_freq2;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) valid3 <= 1'b0;
    else        valid3 <= valid2;

  always_ff @(posedge clk) begin
    bank3        <= bank2;
    position3    <= position2;
    phase3       <= state2.phase;
    total_freq3  <= total_freq2[FREQ_BITS-1 -: PHASE_BITS];
    freq3        <= state2.freq + FREQ_BITS'(state2.rate >>> 8);
    rate3        <= state2.rate + RATE_BITS'(state2.accel);
    accel3       <= state2.accel;
    offset_freq3 <= offset_freq2 + OFFSET_FREQ_BITS'(offset_rate2 >>> 8);
    offset_rate3 <= offset_rate2;
    tag3         <= tag2;
  end

  predict_t write_state;
  logic     write_enable;
  logic [5:0] write_address;

  always_comb begin
    write_state.phase = phase3 + total_freq3;
    write_state.freq  = freq3;
    write_state.rate  = rate3;
    write_state.accel = accel3;
  end

  assign stage_grant   = stage_request && !valid3 && !flip_decided;
  assign write_enable  = valid3 || stage_grant;
  assign write_address = valid3 ? {bank3, position3} : {~bank[stage_position], stage_position};

  always_ff @(posedge clk)
    if (write_enable) state_ram[write_address] <= valid3 ? write_state : stage_predict;

  always_comb begin
    write_offset.tag         = tag3;
    write_offset.offset_rate = offset_rate3;
    write_offset.offset_freq = offset_freq3;
  end

  assign offset_write   = valid3;
  assign offset_address = position3;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)      offset_written <= '0;
    else if (valid3) offset_written[position3] <= 1'b1;

  // ==========================================================================
  // Cycles 2 to 9: NCO and mixer
  // ==========================================================================
  logic [17:0] near3, far3;
  logic [1:0]  quadrant3;

  lane_nco_table nco_table (
    .clk          (clk),
    .near_address (state2.phase[PHASE_BITS-3:PHASE_BITS-12]),
    .far_address  (~state2.phase[PHASE_BITS-3:PHASE_BITS-12]),
    .near_value   (near3),
    .far_value    (far3)
  );

  // The table output is registered once more before the sign step, because
  // the block RAM clock-to-output alone takes half the cycle
  logic [17:0] near4, far4;
  logic [1:0]  quadrant4;

  always_ff @(posedge clk) begin
    quadrant3 <= state2.phase[PHASE_BITS-1:PHASE_BITS-2];
    quadrant4 <= quadrant3;
    near4     <= near3;
    far4      <= far3;
  end

  logic signed [17:0] cosine5, sine5, near_signed, far_signed;

  assign near_signed = signed'(near4);
  assign far_signed  = signed'(far4);

  always_ff @(posedge clk)
    case (quadrant4)
      2'd0: begin cosine5 <= far_signed;   sine5 <= near_signed;  end
      2'd1: begin cosine5 <= -near_signed; sine5 <= far_signed;   end
      2'd2: begin cosine5 <= -far_signed;  sine5 <= -near_signed; end
      2'd3: begin cosine5 <= near_signed;  sine5 <= -far_signed;  end
    endcase

  // Sample and tags ride alongside the NCO and multipliers
  typedef struct packed {
    logic                  data_valid;
    logic                  first;
    logic [4:0]            position;
    logic [7:0]            second;
    logic [FRAME_BITS-1:0] frame;
    logic [3:0]            tag;
  } tags_t;

  tags_t      tags [3:9];
  logic [9:3] tags_valid;
  logic signed [17:0] i3, q3, i4, q4, i5, q5;

  always_ff @(posedge clk) begin
    i3 <= i2;
    q3 <= q2;
    i4 <= i3;
    q4 <= q3;
    i5 <= i4;
    q5 <= q4;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tags_valid <= '0;
    else        tags_valid <= {tags_valid[8:3], valid2};

  tags_t tags2;

  always_comb begin
    tags2.data_valid = data_valid2;
    tags2.first      = first2;
    tags2.position   = position2;
    tags2.second     = second2;
    tags2.frame      = frame2;
    tags2.tag        = tag2;
  end

  always_ff @(posedge clk) begin
    tags[3] <= tags2;
    for (int s = 4; s <= 9; s++)
      tags[s] <= tags[s-1];
  end

  // Products valid in cycle 8
  logic signed [35:0] i_cosine, q_sine, q_cosine, i_sine;

  lane_multiplier multiply_i_cosine (.clk (clk), .a (i5), .b (cosine5), .product (i_cosine));
  lane_multiplier multiply_q_sine   (.clk (clk), .a (q5), .b (sine5),   .product (q_sine));
  lane_multiplier multiply_q_cosine (.clk (clk), .a (q5), .b (cosine5), .product (q_cosine));
  lane_multiplier multiply_i_sine   (.clk (clk), .a (i5), .b (sine5),   .product (i_sine));

  localparam logic signed [37:0] ROUNDING = 38'sd1 <<< 16;

  logic signed [37:0] sum_i9, sum_q9;

  always_ff @(posedge clk) begin
    sum_i9 <= 38'(i_cosine) + 38'(q_sine) + ROUNDING;
    sum_q9 <= 38'(q_cosine) - 38'(i_sine) + ROUNDING;
  end

  function automatic logic signed [17:0] saturate(logic signed [37:0] value);
    logic signed [20:0] scaled;
    scaled = 21'(value >>> 17);
    if (scaled > 21'sd131071)       return 18'sd131071;
    else if (scaled < -21'sd131072) return -18'sd131072;
    else                            return 18'(scaled);
  endfunction

  tags_t tags9;
  assign tags9 = tags[9];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) mix <= '0;
    else begin
      mix.stb      <= tags_valid[9];
      mix.valid    <= tags_valid[9] && tags9.data_valid;
      mix.first    <= tags9.first;
      mix.position <= tags9.position;
      mix.second   <= tags9.second;
      mix.frame    <= tags9.frame;
      mix.tag      <= tags9.tag;
      mix.i        <= saturate(sum_i9);
      mix.q        <= saturate(sum_q9);
    end

endmodule
