// ============================================================================
// recorder.sv : sample packer, report and tracking record feed
// ============================================================================

module recorder
  import olr_pkg::*;
  import net_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               config_rst_n,     // ctrl and dsp reset together, released in dsp
  input  logic               config_clear,     // ctrl reset, synchronized into dsp
  input  logic               sink_rst_n,       // tx or dsp reset, released in dsp
  input  dec_word_t [1:0]    dec,
  input  logic [11:0]        decimation,       // D in force, for the settings check
  input  reg_req_t           reg_req,
  output reg_rsp_t           reg_rsp,

  // packets to tx
  output logic               data_push,
  output logic [31:0]        data,
  input  logic               data_ready,
  output logic               descriptor_push,
  output record_descriptor_t descriptor,
  input  logic               descriptor_ready,

  // detection reports
  input  report_word_t       report,
  output logic               report_ready,
  output logic               report_data_push,
  output logic [31:0]        report_data,
  input  logic               report_data_ready,
  output logic               report_descriptor_push,
  output logic [9:0]         report_descriptor,
  input  logic               report_descriptor_ready
);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic        enable;
  logic [1:0]  bits_code;
  logic [4:0]  shift;
  logic [63:0] mask;
  logic [31:0] packets, frames_dropped, words_lost;
  logic        refused;

  // Candidate settings, checked against the payload limit before they apply
  logic        candidate_enable;
  logic [1:0]  candidate_bits;
  logic [4:0]  candidate_shift;
  logic [63:0] candidate_mask;
  logic [1:0]  check_step;
  logic        over_limit;
  logic [1:0]  count_part;
  logic [6:0]  candidate_count, mask_count;
  logic [11:0] candidate_load, load;
  logic [19:0] limit;
  logic [11:0] frame_bits;           // bits of one instant
  logic [12:0] frame_bits_twice;
  logic        rate_ok;
  logic signed [18:0] round_bias, sat_top, sat_bottom;

  function automatic logic [4:0] popcount16(input logic [15:0] value);
    logic [4:0] count;
    count = '0;
    for (int k = 0; k < 16; k++) count = count + 5'(value[k]);
    return count;
  endfunction

  // Subbands times bits may not pass 192 D, which is 600 Mb/s of payload
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) limit <= '0;
    else        limit <= {1'b0, decimation, 7'd0} + {2'b0, decimation, 6'd0};

  assign candidate_load = 12'(candidate_count) << (3'(candidate_bits) + 3'd1);
  assign rate_ok        = 20'(load) <= limit;

  // The host's settings are kept through a dsp reset, which a loss of the station
  // reference causes, so recording resumes with the samples. Only a ctrl reset
  // returns the defaults. It is taken as a level on a clock edge, as a write is, so
  // a packet that opens at that edge copies either the old settings or the defaults.
  logic apply;

  assign apply = check_step == 2'd3 && !over_limit;

  always_ff @(posedge clk or negedge config_rst_n)
    if (!config_rst_n) begin
      enable           <= 1'b0;
      bits_code        <= 2'd2;
      shift            <= '0;
      mask             <= '0;
      mask_count       <= '0;
      load             <= '0;
      frame_bits       <= '0;
      frame_bits_twice <= '0;
      round_bias       <= '0;
      sat_top          <= 19'sd127;
      sat_bottom       <= -19'sd128;
    end else if (config_clear) begin
      enable           <= 1'b0;
      bits_code        <= 2'd2;
      shift            <= '0;
      mask             <= '0;
      mask_count       <= '0;
      load             <= '0;
      frame_bits       <= '0;
      frame_bits_twice <= '0;
      round_bias       <= '0;
      sat_top          <= 19'sd127;
      sat_bottom       <= -19'sd128;
    end else if (apply) begin
      enable           <= candidate_enable;
      bits_code        <= candidate_bits;
      shift            <= candidate_shift;
      mask             <= candidate_mask;
      mask_count       <= candidate_count;
      load             <= candidate_load;
      frame_bits       <= 12'(candidate_count) << (3'(candidate_bits) + 3'd2);
      frame_bits_twice <= 13'(candidate_count) << (3'(candidate_bits) + 3'd3);
      round_bias       <= candidate_shift == '0 ? 19'sd0 : 19'sd1 <<< (candidate_shift - 1'b1);
      sat_top          <= (19'sd1 <<< ((5'd2 << candidate_bits) - 1'b1)) - 19'sd1;
      sat_bottom       <= -(19'sd1 <<< ((5'd2 << candidate_bits) - 1'b1));
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refused          <= 1'b0;
      candidate_enable <= 1'b0;
      candidate_bits   <= '0;
      candidate_shift  <= '0;
      candidate_mask   <= '0;
      candidate_count  <= '0;
      count_part       <= '0;
      over_limit       <= 1'b0;
      check_step       <= '0;
      reg_rsp          <= '0;
    end else begin
      reg_rsp <= '0;
      case (check_step)
        2'd0:
          if (reg_req.stb) begin
            candidate_enable <= enable;
            candidate_bits   <= bits_code;
            candidate_shift  <= shift;
            candidate_mask   <= mask;
            reg_rsp.ack      <= 1'b1;
            case (reg_req.address[11:0])
              12'h000: begin
                reg_rsp.data <= {31'h0, enable};
                if (reg_req.write) begin
                  candidate_enable <= reg_req.data[0];
                  reg_rsp.ack      <= 1'b0;
                  check_step       <= 2'd1;
                end
              end
              12'h001: begin
                reg_rsp.data <= {19'h0, shift, 6'h0, bits_code};
                if (reg_req.write) begin
                  candidate_bits  <= reg_req.data[1:0];
                  candidate_shift <= reg_req.data[12:8] > 5'd17 ? 5'd17 : reg_req.data[12:8];
                  reg_rsp.ack     <= 1'b0;
                  check_step      <= 2'd1;
                end
              end
              12'h002: begin
                reg_rsp.data <= mask[31:0];
                if (reg_req.write) begin
                  candidate_mask[31:0] <= reg_req.data;
                  reg_rsp.ack          <= 1'b0;
                  check_step           <= 2'd1;
                end
              end
              12'h003: begin
                reg_rsp.data <= mask[63:32];
                if (reg_req.write) begin
                  candidate_mask[63:32] <= reg_req.data;
                  reg_rsp.ack           <= 1'b0;
                  check_step            <= 2'd1;
                end
              end
              12'h004: begin
                reg_rsp.data  <= {28'h0, enable && !rate_ok, refused, enable && rate_ok, enable};
                reg_rsp.error <= reg_req.write;
              end
              12'h005: begin
                reg_rsp.data  <= packets;
                reg_rsp.error <= reg_req.write;
              end
              12'h006: begin
                reg_rsp.data  <= frames_dropped;
                reg_rsp.error <= reg_req.write;
              end
              12'h007: begin
                reg_rsp.data  <= words_lost;
                reg_rsp.error <= reg_req.write;
              end
              default: reg_rsp.error <= 1'b1;
            endcase
          end
        // Mask count 16 bits a cycle, so the product and the limit test are registered
        2'd1: begin
          candidate_count <= (count_part == 2'd0 ? 7'd0 : candidate_count)
                           + 7'(popcount16(candidate_mask[16*count_part +: 16]));
          count_part      <= count_part + 1'b1;
          if (count_part == 2'd3) check_step <= 2'd2;
        end
        // Limit test registered, so it does not drive the settings' enables
        2'd2: begin
          over_limit <= candidate_enable && 20'(candidate_load) > limit;
          check_step <= 2'd3;
        end
        default: begin
          check_step  <= 2'd0;
          reg_rsp.ack <= 1'b1;
          reg_rsp.error <= !apply;
          refused       <= !apply;
        end
      endcase
    end

  // --------------------------------------------------------------------------
  // Frame buffers, two banks per lane
  // --------------------------------------------------------------------------
  logic [1:0]  write_bank;
  logic [1:0][1:0][31:0] lane_valid;
  logic [1:0][1:0] filled;
  logic [7:0]  bank_second [2];
  logic [20:0] bank_index [2];
  logic [11:0] bank_decimation [2];
  logic [19:0] bank_limit [2];
  logic [1:0]  bank_fits, bank_same;
  logic [1:0]  clear_filled;
  logic        read_bank;

  logic        stall;
  logic [5:0]  position;             // bit 5 marks the end of the scan
  logic [35:0] read_word [2];

  // One simple dual-port RAM per lane, read under the pipeline enable
  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [35:0] ram [64];

    always_ff @(posedge clk)
      if (dec[l].stb) ram[{write_bank[l], dec[l].position}] <= {dec[l].i, dec[l].q};

    always_ff @(posedge clk)
      if (!stall) read_word[l] <= ram[{read_bank, position[4:0]}];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_bank[l] <= 1'b0;
        lane_valid[l] <= '0;
        filled[l]     <= '0;
      end else begin
        for (int b = 0; b < 2; b++)
          if (clear_filled[b]) filled[l][b] <= 1'b0;
        if (dec[l].stb) begin
          if (write_bank[l]) lane_valid[l][1][dec[l].position] <= dec[l].valid;
          else               lane_valid[l][0][dec[l].position] <= dec[l].valid;
          if (dec[l].position == 5'd31) begin
            filled[l][write_bank[l]] <= 1'b1;
            write_bank[l]            <= ~write_bank[l];
          end
        end
      end
  end

  always_ff @(posedge clk)
    if (dec[0].stb && dec[0].position == 5'd0) begin
      bank_second[write_bank[0]]     <= dec[0].second;
      bank_index[write_bank[0]]      <= dec[0].index;
      bank_decimation[write_bank[0]] <= dec[0].decimation;
      bank_limit[write_bank[0]]      <= {1'b0, dec[0].decimation, 7'd0} + {2'b0, dec[0].decimation, 6'd0};
    end

  // Each bank is checked against the payload limit at its own D and against the D
  // of the open packet. Both compares are registered, which is safe because a bank is
  // read only after slot 31 of its instant, at least 31 cycles after its position-0
  // word. A setting that applies in this cycle is checked in place of the old one.
  logic [11:0] next_load;

  assign next_load = apply ? candidate_load : load;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      bank_fits[b] <= 20'(next_load) <= bank_limit[b];
      bank_same[b] <= bank_decimation[b] == descriptor.decimation;
    end

  // Each bank's index and second plus one, and whether each bank holds the instant
  // after the other's, for the successor tests of the packer. They are derived from
  // the bank registers a cycle or two late, which is safe for the same reason: the
  // flag of a bank is acted on only when the bank is filled, at least 31 cycles after
  // its position-0 word, and until then WAIT takes the successor test afresh each
  // cycle. tb_network checks the flag taken at the end of each DRAIN against the test
  // on the bank registers, wherever the next bank's position-0 word is three or more
  // cycles old.
  logic [20:0] bank_index_next [2];
  logic [7:0]  bank_second_next [2];
  logic [1:0]  bank_follows;

  always_ff @(posedge clk)
    for (int b = 0; b < 2; b++) begin
      bank_index_next[b]  <= bank_index[b] + 1'b1;
      bank_second_next[b] <= bank_second[b] + 1'b1;
      bank_follows[b]     <= (bank_index[b] == bank_index_next[1-b] && bank_second[b] == bank_second[1-b])
                          || (bank_index[b] == '0 && bank_second[b] == bank_second_next[1-b]);
    end

  // Overrun: a lane starts a bank that the packer has not read yet
  logic overrun;
  assign overrun = (dec[0].stb && dec[0].position == 5'd0 && filled[0][write_bank[0]])
                || (dec[1].stb && dec[1].position == 5'd0 && filled[1][write_bank[1]]);

  // --------------------------------------------------------------------------
  // Packer pipeline
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {WAIT, SCAN, DRAIN, FLUSH, DESCRIBE} state_t;
  state_t state;

  logic        stage1_valid, stage2_valid;
  logic [1:0]  stage1_enabled, stage2_enabled;
  logic signed [18:0] rounded [4];
  logic [63:0] chunk;
  logic [6:0]  chunk_bits;
  logic [95:0] accumulator;
  logic [6:0]  pending;
  logic [4:0]  width;                // bits per component

  // Settings of the open packet
  // The scan and the drain work from copies taken when the packet opens, because a
  // ctrl reset can clear the host's settings in any cycle and would otherwise cut the
  // instant being scanned while the drain still counts it.
  logic signed [18:0] packet_round_bias, packet_sat_top, packet_sat_bottom;
  logic [11:0] packet_frame_bits;
  logic [12:0] packet_frame_bits_twice;
  logic        settings_moved;

  assign width = 5'd2 << descriptor.bits_code;

  function automatic logic signed [18:0] round_shift(input logic signed [17:0] value);
    return (19'(value) + packet_round_bias) >>> descriptor.shift;
  endfunction

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > packet_sat_top)         return 16'(packet_sat_top);
    else if (value < packet_sat_bottom) return 16'(packet_sat_bottom);
    else                                return value[15:0];
  endfunction

  function automatic logic [31:0] component_pair(input logic [15:0] i, input logic [15:0] q, input logic [1:0] code);
    case (code)
      2'd0:    return {i[1:0],  q[1:0],  28'h0};
      2'd1:    return {i[3:0],  q[3:0],  24'h0};
      2'd2:    return {i[7:0],  q[7:0],  16'h0};
      default: return {i[15:0], q[15:0]};
    endcase
  endfunction

  logic scan_active;
  assign scan_active = state == SCAN && !position[5];

  logic [63:0] scan_mask;
  assign scan_mask = descriptor.mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage2_valid    <= 1'b0;
      stage1_enabled  <= '0;
      stage2_enabled  <= '0;
      chunk           <= '0;
      chunk_bits      <= '0;
      for (int k = 0; k < 4; k++) rounded[k] <= '0;
    end else if (!stall) begin
      // Stage 1: RAM word present, round and shift
      stage1_valid    <= scan_active;
      stage1_enabled  <= {scan_mask[{position[4:0], 1'b1}], scan_mask[{position[4:0], 1'b0}]};

      stage2_valid   <= stage1_valid;
      stage2_enabled <= stage1_enabled;
      rounded[0]     <= round_shift(read_word[0][35:18]);
      rounded[1]     <= round_shift(read_word[0][17:0]);
      rounded[2]     <= round_shift(read_word[1][35:18]);
      rounded[3]     <= round_shift(read_word[1][17:0]);

      // Stage 2: saturate and join the enabled slots, lower slot first
      chunk      <= '0;
      chunk_bits <= '0;
      if (stage2_valid)
        case (stage2_enabled)
          2'b01: begin
            chunk      <= {component_pair(saturate(rounded[0]), saturate(rounded[1]), descriptor.bits_code), 32'h0};
            chunk_bits <= 7'(width) << 1;
          end
          2'b10: begin
            chunk      <= {component_pair(saturate(rounded[2]), saturate(rounded[3]), descriptor.bits_code), 32'h0};
            chunk_bits <= 7'(width) << 1;
          end
          2'b11: begin
            chunk      <= {component_pair(saturate(rounded[0]), saturate(rounded[1]), descriptor.bits_code), 32'h0}
                        | ({component_pair(saturate(rounded[2]), saturate(rounded[3]), descriptor.bits_code), 32'h0}
                           >> (7'(width) << 1));
            chunk_bits <= 7'(width) << 2;
          end
          default: ;
        endcase
    end

  // The pipeline holds while two words wait, so the accumulator never passes 96 bits
  assign stall = pending >= 7'd64;

  // --------------------------------------------------------------------------
  // Accumulator and packet state
  // --------------------------------------------------------------------------
  logic        emit;
  logic        packet_open;
  logic [13:0] packet_space;         // payload bits left in the packet
  logic [8:0]  packet_words;
  logic        packet_lost;
  logic        packet_drop;
  logic        gap;
  logic        expect_valid;
  logic [7:0]  expect_second, expect_next_second;
  logic [20:0] expect_next_index;
  logic        successor, successor_next, successor_held;
  logic [63:0] frame_invalid;
  logic        pipeline_empty;

  assign pipeline_empty = !stage1_valid && !stage2_valid && chunk_bits == '0;
  assign successor      = expect_valid
                       && ((bank_index[read_bank] == expect_next_index && bank_second[read_bank] == expect_second)
                        || (bank_index[read_bank] == '0 && bank_second[read_bank] == expect_next_second));

  // The successor test of the next bank, taken in DRAIN against the bank that
  // closes, so WAIT reads a register even in its first cycle
  assign successor_next = bank_follows[~read_bank];

  assign emit      = pending >= 7'd32 || (state == FLUSH && pending != '0);
  // A tx reset empties the record and descriptor FIFOs at once, so the packet being
  // packed is dropped whole and the instants that fill while the reset lasts are
  // let go, as when the recorder is disabled. Nothing is pushed until this side has
  // seen the release too, whichever synchronizer lets go first.
  assign data      = accumulator[95:64];
  assign data_push = emit && sink_rst_n && !packet_drop;

  logic [63:0] frame_valid_bits;
  logic [1:0][31:0] read_valid;
  assign read_valid[0] = lane_valid[0][read_bank];
  assign read_valid[1] = lane_valid[1][read_bank];

  always_comb
    for (int p = 0; p < 32; p++) begin
      frame_valid_bits[2*p]   = read_valid[0][p];
      frame_valid_bits[2*p+1] = read_valid[1][p];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= WAIT;
      position        <= '0;
      read_bank       <= 1'b0;
      clear_filled    <= '0;
      accumulator     <= '0;
      pending         <= '0;
      packet_open     <= 1'b0;
      packet_space    <= '0;
      packet_words    <= '0;
      packet_lost     <= 1'b0;
      packet_drop     <= 1'b0;
      gap             <= 1'b1;
      expect_valid    <= 1'b0;
      expect_second   <= '0;
      expect_next_second <= '0;
      expect_next_index  <= '0;
      successor_held     <= 1'b0;
      settings_moved     <= 1'b0;
      packet_round_bias       <= '0;
      packet_sat_top          <= '0;
      packet_sat_bottom       <= '0;
      packet_frame_bits       <= '0;
      packet_frame_bits_twice <= '0;
      frame_invalid   <= '0;
      descriptor      <= '0;
      descriptor_push <= 1'b0;
      packets         <= '0;
      frames_dropped  <= '0;
      words_lost      <= '0;
    end else begin
      clear_filled    <= '0;
      descriptor_push <= 1'b0;
      successor_held  <= successor;

      // A new configuration closes the open packet, so its header stays true. The
      // compare is registered and may see a change an instant late, which is safe
      // because the packet keeps its own copies.
      settings_moved  <= packet_open && (mask != descriptor.mask || bits_code != descriptor.bits_code
                                         || shift != descriptor.shift);

      // Accumulate one chunk and send one word
      begin
        logic [95:0] next_accumulator;
        logic [6:0]  next_pending;
        next_accumulator = accumulator;
        next_pending     = pending;
        if (emit) begin
          next_accumulator = {accumulator[63:0], 32'h0};
          next_pending     = pending > 7'd32 ? pending - 7'd32 : 7'd0;
          if (data_ready && data_push) packet_words <= packet_words + 1'b1;
          else begin
            packet_lost <= 1'b1;
            words_lost  <= words_lost + 1'b1;
          end
        end
        if (!stall && chunk_bits != '0) begin
          // A chunk enters only below 32 pending bits, on a multiple of 4 (stall at
          // 64, emit at 32), so the shift takes three bits; tb_network checks it
          next_accumulator = next_accumulator | ({chunk, 32'h0} >> {next_pending[4:2], 2'b00});
          next_pending     = next_pending + chunk_bits;
        end
        accumulator <= next_accumulator;
        pending     <= next_pending;
      end

      if (overrun) begin
        frames_dropped <= frames_dropped + 1'b1;
        gap            <= 1'b1;
      end

      case (state)
        WAIT:
          if (packet_open && (!enable || settings_moved || packet_drop || !sink_rst_n))
            state <= FLUSH;
          else if (filled[0][read_bank] && filled[1][read_bank]) begin
            if (packet_open && (!successor_held || gap || !bank_fits[read_bank]
                                || !bank_same[read_bank])) begin
              state <= FLUSH;
            end else if (!enable || !bank_fits[read_bank] || !sink_rst_n) begin
              clear_filled[read_bank] <= 1'b1;
              read_bank               <= ~read_bank;
              gap                     <= 1'b1;
              expect_valid            <= 1'b0;
              successor_held          <= 1'b0;
            end else begin
              if (!packet_open) begin
                packet_open              <= 1'b1;
                packet_space             <= 14'(PAYLOAD_MAX_BITS);
                packet_words             <= '0;
                packet_lost              <= 1'b0;
                frame_invalid            <= '0;
                descriptor.second        <= bank_second[read_bank];
                descriptor.index         <= bank_index[read_bank];
                descriptor.frames        <= '0;
                descriptor.discontinuity <= gap || !successor_held;
                descriptor.mask          <= mask;
                descriptor.count         <= mask_count;
                descriptor.bits_code     <= bits_code;
                descriptor.shift         <= shift;
                descriptor.decimation    <= bank_decimation[read_bank];
                packet_round_bias        <= round_bias;
                packet_sat_top           <= sat_top;
                packet_sat_bottom        <= sat_bottom;
                packet_frame_bits        <= frame_bits;
                packet_frame_bits_twice  <= frame_bits_twice;
                gap                      <= 1'b0;
              end
              position <= '0;
              state    <= SCAN;
            end
          end

        SCAN:
          if (!stall) begin
            if (position[5]) state <= DRAIN;
            else             position <= position + 1'b1;
          end

        DRAIN:
          if (pipeline_empty) begin
            clear_filled[read_bank] <= 1'b1;
            read_bank               <= ~read_bank;
            expect_valid            <= 1'b1;
            expect_second           <= bank_second[read_bank];
            expect_next_second      <= bank_second_next[read_bank];
            expect_next_index       <= bank_index_next[read_bank];
            successor_held          <= successor_next;
            frame_invalid           <= frame_invalid | (~frame_valid_bits & descriptor.mask);
            descriptor.frames       <= descriptor.frames + 1'b1;
            packet_space            <= packet_space - 14'(packet_frame_bits);
            state                   <= state_t'(14'(packet_frame_bits_twice) > packet_space ? FLUSH : WAIT);
          end

        FLUSH:
          if (pending == '0 && pipeline_empty) state <= DESCRIBE;

        DESCRIBE:
          if (packet_drop) begin
            packet_open <= 1'b0;
            packet_drop <= 1'b0;
            state       <= WAIT;
          end else if (descriptor_ready && sink_rst_n) begin
            descriptor_push    <= 1'b1;
            descriptor.words   <= packet_words;
            descriptor.lost    <= packet_lost;
            descriptor.invalid <= frame_invalid;
            packet_open        <= 1'b0;
            packets            <= packets + 1'b1;
            state              <= WAIT;
          end

        default: state <= WAIT;
      endcase

      // The words of the open packet that were in the FIFO went with the reset
      if (!sink_rst_n) begin
        gap <= 1'b1;
        if (packet_open && !(state == DESCRIBE && packet_drop)) packet_drop <= 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Detection reports, cut into fragments
  // --------------------------------------------------------------------------
  // The detector's words enter a register with a skid entry behind it, so the
  // detector pops its queue on report_ready, a function of this side's flops alone,
  // and the FIFO enable is decided from the register. A report is cut by a tx reset
  // when the reset finds one of its words taken here and its last word not: the
  // words in the register go with the FIFO, and the rest of the report is taken
  // from the detector and dropped, as when the words passed straight into the FIFO.
  logic        held_valid, held_last, skid_valid, skid_last;
  logic [31:0] held_data, skid_data;
  logic        port_open, port_skip, report_take, report_keep, report_accept, held_free;
  logic [8:0]  report_words;

  assign report_ready     = rst_n && !skid_valid && (port_skip || sink_rst_n);
  assign report_take      = report.stb && report_ready;
  assign report_keep      = report_take && !port_skip;
  assign report_accept    = held_valid && sink_rst_n && report_data_ready && report_descriptor_ready;
  assign held_free        = !held_valid || report_accept;
  assign report_data_push = report_accept;
  assign report_data      = held_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid             <= 1'b0;
      skid_valid             <= 1'b0;
      port_open              <= 1'b0;
      port_skip              <= 1'b0;
      report_words           <= '0;
      report_descriptor_push <= 1'b0;
      report_descriptor      <= '0;
    end else begin
      if (report_take) port_open <= !report.last;
      if (!sink_rst_n)                     port_skip <= report_take ? !report.last : port_open;
      else if (report_take && report.last) port_skip <= 1'b0;

      if (!sink_rst_n) begin
        held_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (held_free) begin
        held_valid <= skid_valid || report_keep;
        skid_valid <= 1'b0;
      end else if (report_keep) begin
        skid_valid <= 1'b1;
      end

      report_descriptor_push <= 1'b0;
      if (report_accept) begin
        report_words <= report_words + 1'b1;
        if (held_last || report_words == 9'(REPORT_FRAGMENT_WORDS - 1)) begin
          report_descriptor_push <= 1'b1;
          report_descriptor      <= {held_last, report_words + 1'b1};
          report_words           <= '0;
        end
      end
      if (!sink_rst_n) report_words <= '0;
    end

  always_ff @(posedge clk) begin
    if (held_free) {held_last, held_data} <= skid_valid ? {skid_last, skid_data}
                                                        : {report.last, report.data};
    if (!skid_valid) {skid_last, skid_data} <= {report.last, report.data};
  end

endmodule
