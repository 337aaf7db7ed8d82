// ============================================================================
// mac_tx.sv : transmit arbiter, UDP headers and RGMII transmit
// ============================================================================

module mac_tx
  import net_pkg::*;
#(
  parameter bit IO_CELLS = 1
) (
  input  logic               clk,
  input  logic               clk90,
  input  logic               rst_n,
  input  logic               dsp_fifo_rst_n,   // reset of the FIFOs from dsp, released in tx
  input  logic               ctrl_fifo_rst_n,  // reset of the FIFOs from ctrl, released in tx
  input  logic               config_rst_n,     // ctrl and tx reset together, released in tx
  input  logic               config_clear,     // ctrl reset, synchronized into tx

  // recorder packets
  input  record_descriptor_t record_descriptor,
  input  logic               record_descriptor_avail,
  output logic               record_descriptor_pop,
  input  logic [31:0]        record_data,
  input  logic               record_data_avail,
  input  logic [10:0]        record_data_level,
  output logic               record_data_pop,

  // tracking records
  /* verilator lint_off UNUSEDSIGNAL */
  input  track_record_t      track,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               track_avail,
  output logic               track_pop,

  // control frames, whole frames from ctrl with the 2-byte front pad
  input  logic [10:0]        control_length,
  input  logic               control_length_avail,
  output logic               control_length_pop,
  input  logic [31:0]        control_data,
  input  logic               control_data_avail,
  input  logic [9:0]         control_data_level,
  output logic               control_data_pop,

  // report fragments: {last, words}
  input  logic [9:0]         report_descriptor,
  input  logic               report_descriptor_avail,
  output logic               report_descriptor_pop,
  input  logic [31:0]        report_data,
  input  logic               report_data_avail,
  input  logic [10:0]        report_data_level,
  output logic               report_data_pop,

  // settings and status through the ctrl scan FIFOs
  input  logic [39:0]        setting,
  input  logic               setting_avail,
  output logic               setting_pop,
  output logic [39:0]        status,
  output logic               status_push,
  input  logic               status_ready,

  output logic               rgmii_txc,
  output logic [3:0]         rgmii_txd,
  output logic               rgmii_tx_ctl
);

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  logic [47:0] device_mac, host_mac;
  logic [31:0] device_ip, host_ip, tod_second;
  logic [15:0] record_port, report_port;
  logic        tod_known;

  typedef enum logic [3:0] {IDLE, LOAD, PREPARE, PREAMBLE, DATA, PAD, FCS, GAP} state_t;
  state_t state;

  // A ctrl reset returns the copies to their defaults between frames, like a
  // setting, because the header words and the IP checksum are read from them while
  // a frame leaves. A reset that finds a frame on the wire waits for its end.
  // Both flags are registers, so the synchronized level reaches neither the frame
  // decision nor the enables of the copies. A pending clear holds IDLE and the
  // setting pops, so the clear lands between frames and ahead of any later setting.
  logic clear_pending, clear_now;

  assign setting_pop = setting_avail && state == IDLE && !clear_pending;

  always_ff @(posedge clk or negedge config_rst_n)
    if (!config_rst_n) begin
      clear_pending <= 1'b0;
      clear_now     <= 1'b0;
    end else begin
      clear_pending <= config_clear || (clear_pending && !clear_now);
      clear_now     <= clear_pending && state == IDLE && !clear_now;
    end

  // Copies of the ctrl registers, kept through a tx reset so that no frame leaves
  // with the defaults before the scan has come round again. With tx in reset too no
  // frame is in flight, so the clear is then taken at once.
  always_ff @(posedge clk or negedge config_rst_n)
    if (!config_rst_n) begin
      device_mac  <= DEFAULT_MAC;
      device_ip   <= DEFAULT_IP;
      host_mac    <= '1;
      host_ip     <= '1;
      record_port <= DEFAULT_RECORD_PORT;
      report_port <= DEFAULT_REPORT_PORT;
      tod_second  <= '0;
      tod_known   <= 1'b0;
    end else if (clear_now) begin
      device_mac  <= DEFAULT_MAC;
      device_ip   <= DEFAULT_IP;
      host_mac    <= '1;
      host_ip     <= '1;
      record_port <= DEFAULT_RECORD_PORT;
      report_port <= DEFAULT_REPORT_PORT;
      tod_second  <= '0;
      tod_known   <= 1'b0;
    end else if (setting_pop)
      case (setting[39:32])
        8'd0: device_mac[47:32] <= setting[15:0];
        8'd1: device_mac[31:0]  <= setting[31:0];
        8'd2: device_ip         <= setting[31:0];
        8'd3: host_mac[47:32]   <= setting[15:0];
        8'd4: host_mac[31:0]    <= setting[31:0];
        8'd5: host_ip           <= setting[31:0];
        8'd6: {record_port, report_port} <= setting[31:0];
        8'd8: {tod_known, tod_second} <= {1'b1, setting[31:0]};
        8'd9: {tod_known, tod_second} <= {1'b0, setting[31:0]};
        default: ;
      endcase

  // Fixed part of the IP header sum
  logic [16:0] sum_device, sum_host;
  logic [18:0] sum_fixed;

  always_ff @(posedge clk) begin
    sum_device <= 17'(device_ip[31:16]) + 17'(device_ip[15:0]);
    sum_host   <= 17'(host_ip[31:16]) + 17'(host_ip[15:0]);
    sum_fixed  <= 19'(sum_device) + 19'(sum_host) + 19'h0_C511;
  end

  // --------------------------------------------------------------------------
  // Source choice
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {SAMPLES, TRACKING, CONTROL, REPORT} kind_t;
  kind_t kind;

  // Levels, lengths and ready flags are registered in two steps. They are read
  // only in IDLE and LOAD, at least 16 cycles after the last pop of a frame, so
  // the lag never starts a frame whose words are not all present.
  logic [10:0] record_level, report_level;
  logic [9:0]  control_level;
  logic        track_ready, record_ready, control_ready, report_ready;
  logic [8:0]  record_words, report_words, control_words;
  logic [10:0] control_bytes;

  // Header lengths of the waiting descriptors, a step behind the words, so LOAD
  // takes them without an adder. A holder's word is at least two cycles old at LOAD.
  logic [15:0] record_udp_length, report_udp_length, record_ip_length, report_ip_length;

  // The flags of each source are cleared by the reset that empties its FIFOs, so
  // none of them outlives its holder by the cycle of that lag.
  always_ff @(posedge clk or negedge dsp_fifo_rst_n)
    if (!dsp_fifo_rst_n) begin
      record_level       <= '0;
      report_level       <= '0;
      track_ready        <= 1'b0;
      record_ready       <= 1'b0;
      report_ready       <= 1'b0;
      record_words       <= '0;
      report_words       <= '0;
      record_udp_length  <= '0;
      record_ip_length   <= '0;
      report_udp_length  <= '0;
      report_ip_length   <= '0;
    end else begin
      record_words       <= record_descriptor.words;
      report_words       <= report_descriptor[8:0];
      record_udp_length  <= 16'd52 + {5'd0, record_words, 2'd0};
      record_ip_length   <= 16'd72 + {5'd0, record_words, 2'd0};
      report_udp_length  <= 16'd20 + {5'd0, report_words, 2'd0};
      report_ip_length   <= 16'd40 + {5'd0, report_words, 2'd0};
      record_level       <= record_data_level;
      report_level       <= report_data_level;
      track_ready        <= track_avail;
      record_ready       <= record_descriptor_avail && record_level >= 11'(record_words);
      report_ready       <= report_descriptor_avail && report_level >= 11'(report_words);
    end

  always_ff @(posedge clk or negedge ctrl_fifo_rst_n)
    if (!ctrl_fifo_rst_n) begin
      control_level <= '0;
      control_ready <= 1'b0;
      control_words <= '0;
      control_bytes <= '0;
    end else begin
      control_bytes <= control_length;
      control_words <= 9'((control_length + 11'd5) >> 2);
      control_level <= control_data_level;
      control_ready <= control_length_avail && control_level >= 10'(control_words);
    end

  // A reset that empties the FIFOs of the frame on the wire ends that frame's pops,
  // so the frame runs out of words and leaves with an inverted FCS, and words
  // written after the release stay for the frames they belong to.
  logic dsp_cut, ctrl_cut, payload_cut;

  always_ff @(posedge clk or negedge dsp_fifo_rst_n)
    if (!dsp_fifo_rst_n)    dsp_cut <= 1'b1;
    else if (state == IDLE) dsp_cut <= 1'b0;

  always_ff @(posedge clk or negedge ctrl_fifo_rst_n)
    if (!ctrl_fifo_rst_n)   ctrl_cut <= 1'b1;
    else if (state == IDLE) ctrl_cut <= 1'b0;

  assign payload_cut = kind == CONTROL ? ctrl_cut : dsp_cut;

  // --------------------------------------------------------------------------
  // Frame fields, loaded when the frame is chosen
  // --------------------------------------------------------------------------
  logic [31:0] body [10];            // header words 12 to 21
  logic [31:0] magic;
  logic [15:0] port;
  logic [7:0]  second_tag, second_step;
  logic [15:0] udp_length, ip_length;
  logic [19:0] checksum_sum;
  logic [15:0] ip_checksum;
  logic        report_last;
  logic [15:0] report_fragment;
  logic [31:0] report_number;
  logic [63:0] record_sequence;

  // --------------------------------------------------------------------------
  // Header words, two registered steps ahead of use
  // --------------------------------------------------------------------------
  // A one-hot token walks the header words in order, so every select bit drives
  // one word and the mux is an AND-OR of registered terms.
  logic [23:0] token;
  logic [31:0] header_group [3];
  logic [31:0] header_next;

  function automatic logic [31:0] header_value(input logic [4:0] index);
    case (index)
      5'd0:    return {16'h0, host_mac[47:32]};
      5'd1:    return host_mac[31:0];
      5'd2:    return device_mac[47:16];
      5'd3:    return {device_mac[15:0], 16'h0800};
      5'd4:    return {16'h4500, ip_length};
      5'd5:    return 32'h0000_4000;
      5'd6:    return {16'h4011, ip_checksum};
      5'd7:    return device_ip;
      5'd8:    return host_ip;
      5'd9:    return {port, port};
      5'd10:   return {udp_length, 16'h0};
      5'd11:   return magic;
      5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27, 5'd28, 5'd29, 5'd30, 5'd31:
               return '0;
      default: return body[4'(index - 5'd12)];
    endcase
  endfunction

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      logic [31:0] term;
      term = '0;
      for (int k = 0; k < 8; k++)
        if (token[8*g+k]) term = term | header_value(5'(8*g+k));
      header_group[g] <= term;
    end
    header_next <= header_group[0] | header_group[1] | header_group[2];
  end

  // --------------------------------------------------------------------------
  // Payload words, registered per source
  // --------------------------------------------------------------------------
  logic [31:0] record_word, control_word, report_word, payload_word;
  logic        record_present, control_present, report_present, payload_present;

  always_ff @(posedge clk) begin
    record_word     <= record_data;
    control_word    <= control_data;
    report_word     <= report_data;
    record_present  <= record_data_avail;
    control_present <= control_data_avail;
    report_present  <= report_data_avail;
    case (kind)
      CONTROL: {payload_present, payload_word} <= {control_present, control_present ? control_word : 32'h0};
      REPORT:  {payload_present, payload_word} <= {report_present,  report_present  ? report_word  : 32'h0};
      default: {payload_present, payload_word} <= {record_present,  record_present  ? record_word  : 32'h0};
    endcase
  end

  // The pops are registered, so each one lands in the cycle that loads its word.
  // They go to the FIFOs straight from the flops, because a FIFO ignores a pop
  // while it is empty and the AND would sit on its fetch path. The source and
  // header terms of each pop are registered a cycle ahead, which is safe because
  // loads are at least four cycles apart and a cut lasts longer than a cycle.
  logic pop_record, pop_control, pop_report;
  logic take_record, take_control, take_report;

  assign record_data_pop  = pop_record;
  assign control_data_pop = pop_control;
  assign report_data_pop  = pop_report;

  // --------------------------------------------------------------------------
  // Frame sequencer
  // --------------------------------------------------------------------------
  logic [1:0]  lane;
  logic [8:0]  words_left, header_left;
  logic [10:0] data_left, pad_bytes;
  logic        words_more, header_more, data_last, pad_last;
  logic        short_frame;
  logic [3:0]  count;
  logic [31:0] crc;
  logic [7:0]  tx_byte;
  logic        tx_en;
  logic        underrun;
  logic [31:0] underruns;
  logic [31:0] frames_sent;
  logic        load, shift, load_ahead;
  logic        body_load;
  logic        frame_end;

  // Word and byte counts of the frame that IDLE would choose, formed every cycle in
  // the order of its choice from the ready flags and words, so that LOAD takes
  // them without a select on the kind
  logic [8:0]  load_words;
  logic [10:0] load_bytes;

  always_ff @(posedge clk)
    if (record_ready) begin
      load_words <= 9'd22 + record_words;
      load_bytes <= 11'd86 + {record_words, 2'd0};
    end else if (track_ready) begin
      load_words <= 9'd22;
      load_bytes <= 11'd86;
    end else if (control_ready) begin
      load_words <= control_words;
      load_bytes <= control_bytes;
    end else begin
      load_words <= 9'd14 + report_words;
      load_bytes <= 11'd54 + {report_words, 2'd0};
    end

  // Word feed: the word in place is sent from its top byte up. A load comes in
  // the cycle of a word's last byte, and once in mid-preamble for the first word,
  // which two shifts then align to its two-byte front pad.
  logic [31:0] current;

  always_ff @(posedge clk)
    if (load)       current <= header_more ? header_next : payload_word;
    else if (shift) current <= {current[23:0], 8'h0};

  assign load_ahead = (state == DATA && lane == 2'd2 && words_more) || (state == PREAMBLE && count == 4'd2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state                 <= IDLE;
      kind                  <= SAMPLES;
      for (int k = 0; k < 10; k++) body[k] <= '0;
      magic                 <= '0;
      port                  <= '0;
      second_tag            <= '0;
      second_step           <= '0;
      udp_length            <= '0;
      ip_length             <= '0;
      checksum_sum          <= '0;
      ip_checksum           <= '0;
      report_last           <= 1'b0;
      report_fragment       <= '0;
      report_number         <= '0;
      record_sequence       <= '0;
      token                 <= 24'd1;
      lane                  <= '0;
      words_more            <= 1'b0;
      header_more           <= 1'b0;
      data_last             <= 1'b0;
      pad_last              <= 1'b0;
      load                  <= 1'b0;
      shift                 <= 1'b0;
      words_left            <= '0;
      header_left           <= '0;
      data_left             <= '0;
      pad_bytes             <= '0;
      short_frame           <= 1'b0;
      count                 <= '0;
      tx_byte               <= '0;
      tx_en                 <= 1'b0;
      underrun              <= 1'b0;
      underruns             <= '0;
      frames_sent           <= '0;
      frame_end             <= 1'b0;
      body_load             <= 1'b0;
      pop_record            <= 1'b0;
      pop_control           <= 1'b0;
      pop_report            <= 1'b0;
      take_record           <= 1'b0;
      take_control          <= 1'b0;
      take_report           <= 1'b0;
      record_descriptor_pop <= 1'b0;
      track_pop             <= 1'b0;
      control_length_pop    <= 1'b0;
      report_descriptor_pop <= 1'b0;
    end else begin
      record_descriptor_pop <= 1'b0;
      track_pop             <= 1'b0;
      control_length_pop    <= 1'b0;
      report_descriptor_pop <= 1'b0;
      frame_end             <= 1'b0;
      body_load             <= 1'b0;
      tx_en                 <= 1'b0;
      load                  <= load_ahead;
      shift                 <= state == DATA || (state == PREAMBLE && (count == 4'd3 || count == 4'd4 || count == 4'd7));
      take_record           <= !header_more && !dsp_cut && (kind == SAMPLES || kind == TRACKING);
      take_control          <= !header_more && !ctrl_cut && kind == CONTROL;
      take_report           <= !header_more && !dsp_cut && kind == REPORT;
      pop_record            <= load_ahead && take_record;
      pop_control           <= load_ahead && take_control;
      pop_report            <= load_ahead && take_report;

      if (load) begin
        words_left <= words_left - 1'b1;
        words_more <= words_left != 9'd1;
        if (header_more) begin
          header_left <= header_left - 1'b1;
          header_more <= header_left != 9'd1;
          token       <= token << 1;
        end else if (!payload_present || payload_cut)
          underrun <= 1'b1;
      end

      case (state)
        // Sample packets first, then tracking records, control and reports in
        // their gaps. A burst of tracking records at a predict switch would
        // otherwise hold the samples back longer than the record FIFO covers.
        IDLE: begin
          underrun    <= 1'b0;
          token       <= 24'd1;
          if (!setting_avail && !clear_pending) begin
            if (record_ready) begin
              kind                  <= SAMPLES;
              body_load             <= 1'b1;
              record_descriptor_pop <= 1'b1;
              state                 <= LOAD;
            end else if (track_ready) begin
              kind      <= TRACKING;
              body_load <= 1'b1;
              track_pop <= 1'b1;
              state     <= LOAD;
            end else if (control_ready) begin
              kind               <= CONTROL;
              control_length_pop <= 1'b1;
              state              <= LOAD;
            end else if (report_ready) begin
              kind                  <= REPORT;
              report_descriptor_pop <= 1'b1;
              state                 <= LOAD;
            end
          end
        end

        // Fields of the chosen frame; the FIFO heads are still in place. A control
        // answer carries its own headers and goes straight to the preamble.
        LOAD: begin
          port        <= kind == REPORT ? report_port : record_port;
          words_left  <= load_words;
          data_left   <= load_bytes;
          words_more  <= 1'b1;
          header_more <= 1'b1;
          data_last   <= 1'b0;
          body[0]     <= record_sequence[63:32];
          body[1]     <= record_sequence[31:0];
          count       <= '0;
          state       <= PREPARE;
          case (kind)
            CONTROL: begin
              header_left <= '0;
              header_more <= 1'b0;
              short_frame <= control_bytes < 11'd60;
              pad_bytes   <= 11'd60 - control_bytes;
              pad_last    <= control_bytes == 11'd59;
              state       <= PREAMBLE;
            end
            TRACKING: begin
              magic       <= {RECORD_MAGIC, VERSION, TYPE_TRACKING};
              udp_length  <= 16'd52;
              ip_length   <= 16'd72;
              header_left <= 9'd22;
            end
            REPORT: begin
              magic       <= {REPORT_MAGIC, VERSION, TYPE_REPORT};
              body[0]     <= report_number;
              body[1]     <= {report_descriptor[9], 15'h0, report_fragment};
              report_last <= report_descriptor[9];
              udp_length  <= report_udp_length;
              ip_length   <= report_ip_length;
              header_left <= 9'd14;
            end
            default: begin
              magic       <= {RECORD_MAGIC, VERSION, TYPE_SAMPLES};
              udp_length  <= record_udp_length;
              ip_length   <= record_ip_length;
              header_left <= 9'd22;
            end
          endcase
        end

        // Lengths, the time of the first sample and the IP header checksum
        PREPARE: begin
          count <= count + 1'b1;
          case (count[1:0])
            2'd0: begin
              second_step  <= second_tag - tod_second[7:0];
              checksum_sum <= 20'(sum_fixed) + 20'(ip_length);
              short_frame  <= data_left < 11'd60;
              pad_bytes    <= 11'd60 - data_left;
              pad_last     <= data_left == 11'd59;
            end
            2'd1: begin
              body[2]      <= tod_second + {{24{second_step[7]}}, second_step};
              checksum_sum <= {3'd0, 17'(checksum_sum[15:0]) + 17'(checksum_sum[19:16])};
            end
            default: begin
              ip_checksum <= ~(checksum_sum[15:0] + 16'(checksum_sum[16]));
              count       <= '0;
              state       <= PREAMBLE;
            end
          endcase
        end

        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_byte <= count == 4'd7 ? 8'hD5 : 8'h55;
          count   <= count + 1'b1;
          if (count == 4'd7) begin
            state <= DATA;
            lane  <= 2'd2;
          end
        end

        DATA: begin
          tx_en     <= 1'b1;
          tx_byte   <= current[31:24];
          lane      <= lane + 1'b1;
          data_left <= data_left - 1'b1;
          data_last <= data_left == 11'd2;
          if (data_last) begin
            data_left <= pad_bytes;
            data_last <= pad_last;
            count     <= '0;
            state     <= state_t'(short_frame ? PAD : FCS);
          end
        end

        PAD: begin
          tx_en     <= 1'b1;
          tx_byte   <= 8'h00;
          data_left <= data_left - 1'b1;
          data_last <= data_left == 11'd2;
          if (data_last) state <= FCS;
        end

        // The output stage puts the check sequence in place of tx_byte
        FCS: begin
          tx_en   <= 1'b1;
          count   <= count + 1'b1;
          if (count == 4'd3) begin
            count     <= '0;
            frame_end <= 1'b1;
            state     <= GAP;
          end
        end

        GAP: begin
          count <= count + 1'b1;
          if (count == 4'd11) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Words 15 to 21 of sample and tracking headers are loaded in LOAD under
      // a flag registered with the frame's kind, so their enables come from one
      // flip-flop and not from a decode of the state and kind that the frame
      // sequencer's own logic would share.
      if (body_load) begin
        if (kind == TRACKING) begin
          second_tag <= track.second;
          body[3]    <= {2'b0, track.slot, 3'b0, track.sample};
          body[4]    <= track.phase[47:16];
          body[5]    <= {6'h0, !tod_known, 1'b0, 2'b0, track.kind, track.tag, track.phase[15:0]};
          body[6]    <= track.freq_offset[63:32];
          body[7]    <= track.freq_offset[31:0];
          body[8]    <= {{16{track.rate_offset[47]}}, track.rate_offset[47:32]};
          body[9]    <= track.rate_offset[31:0];
        end else begin
          second_tag <= record_descriptor.second;
          body[3]    <= {11'h0, record_descriptor.index};
          body[4]    <= {record_descriptor.frames, 1'b0, record_descriptor.count, 8'd2 << record_descriptor.bits_code};
          body[5]    <= {5'h0, record_descriptor.lost, !tod_known, record_descriptor.discontinuity, 4'h0,
                         record_descriptor.decimation, 3'h0, record_descriptor.shift};
          body[6]    <= record_descriptor.mask[63:32];
          body[7]    <= record_descriptor.mask[31:0];
          body[8]    <= record_descriptor.invalid[63:32];
          body[9]    <= record_descriptor.invalid[31:0];
        end
      end

      // Counters step in the first cycle of the gap, from one registered flag
      if (frame_end) begin
        if (kind == SAMPLES || kind == TRACKING) record_sequence <= record_sequence + 1'b1;
        if (kind == REPORT && report_last) report_number <= report_number + 1'b1;
        if (kind == REPORT) report_fragment <= report_last ? '0 : report_fragment + 1'b1;
        if (underrun) underruns <= underruns + 1'b1;
        frames_sent <= frames_sent + 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Check sequence and output stage
  // --------------------------------------------------------------------------
  // The CRC steps on tx_byte, a cycle after the sequencer, and every byte passes
  // one more register, so the check sequence still follows the last byte. This
  // keeps current, which is wide and spread out, off the CRC's inputs.
  logic       crc_take, crc_clear, fcs_send;
  logic [7:0] out_byte = '0;
  logic       out_en   = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_take  <= 1'b0;
      crc_clear <= 1'b0;
      fcs_send  <= 1'b0;
      crc       <= '1;
      out_byte  <= '0;
      out_en    <= 1'b0;
    end else begin
      crc_take  <= state == DATA || state == PAD;
      crc_clear <= state == PREAMBLE;
      fcs_send  <= state == FCS;

      if (crc_clear)     crc <= '1;
      else if (crc_take) crc <= crc_step(crc, tx_byte);
      else if (fcs_send) crc <= {8'h0, crc[31:8]};

      // An underrun corrupts the check sequence, so the host drops the frame
      out_byte <= fcs_send ? ~crc[7:0] ^ {8{underrun}} : tx_byte;
      out_en   <= tx_en;
    end

  // --------------------------------------------------------------------------
  // Status scan to ctrl
  // --------------------------------------------------------------------------
  logic [1:0] status_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) status_index <= '0;
    else if (status_push) status_index <= status_index + 1'b1;

  assign status_push = status_ready;

  always_comb
    case (status_index)
      2'd0:    status = {8'd0, record_sequence[31:0]};
      2'd1:    status = {8'd1, record_sequence[63:32]};
      2'd2:    status = {8'd2, underruns};
      default: status = {8'd3, frames_sent};
    endcase

  // --------------------------------------------------------------------------
  // RGMII output
  // --------------------------------------------------------------------------
  if (IO_CELLS) begin : g_ddr
    for (genvar k = 0; k < 4; k++) begin : g_txd
      ODDRX1F data_ddr (.SCLK (clk), .RST (1'b0), .D0 (out_byte[k]), .D1 (out_byte[k+4]), .Q (rgmii_txd[k]));
    end
    ODDRX1F ctl_ddr   (.SCLK (clk),   .RST (1'b0), .D0 (out_en), .D1 (out_en), .Q (rgmii_tx_ctl));
    ODDRX1F clock_ddr (.SCLK (clk90), .RST (1'b0), .D0 (1'b1),  .D1 (1'b0),  .Q (rgmii_txc));
  end else begin : g_fabric
    // Out-of-context timing only: one flop per pin stands for the DDR cell
    always_ff @(posedge clk)   {rgmii_tx_ctl, rgmii_txd} <= {out_en, out_byte[3:0] ^ out_byte[7:4]};
    always_ff @(posedge clk90) rgmii_txc <= ~rgmii_txc;
  end

endmodule
