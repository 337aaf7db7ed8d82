// ============================================================================
// control_engine.sv : ARP, ICMP echo and UDP control sessions
// ============================================================================

module control_engine
  import olr_pkg::*;
  import net_pkg::*;
#(
  parameter int QUIET_CYCLES = 200_000_000    // 4 s
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [15:0] control_port,
  input  logic        rebooting,

  // received frames {last, error, bytes, data}
  input  logic [35:0] rx_word,
  input  logic        rx_avail,
  output logic        rx_pop,
  input  logic        rx_running,         // low while the rx FIFO is in reset

  // frames to tx
  input  logic        tx_running,         // low while the tx FIFOs are in reset
  output logic        tx_data_push,
  output logic [31:0] tx_data,
  input  logic        tx_data_ready,
  input  logic [9:0]  tx_data_level,
  output logic        tx_length_push,
  output logic [10:0] tx_length,
  input  logic        tx_length_ready,

  // register bus master
  output reg_req_t    bus_req,
  input  reg_rsp_t    bus_rsp,

  output logic        response_sent = 1'b0,
  output logic [31:0] session,
  output logic [31:0] frames_received,
  output logic [31:0] frames_bad,
  output logic [31:0] requests_refused
);

  // --------------------------------------------------------------------------
  // Message constants
  // --------------------------------------------------------------------------
  localparam logic [7:0] MSG_OPEN    = 8'h01;
  localparam logic [7:0] MSG_REQUEST = 8'h02;
  localparam logic [7:0] MSG_REPLY   = 8'h80;

  localparam logic [7:0] STATUS_OK            = 8'd0;
  localparam logic [7:0] STATUS_NO_SESSION    = 8'd2;
  localparam logic [7:0] STATUS_OTHER_SESSION = 8'd3;
  localparam logic [7:0] STATUS_STALE         = 8'd4;
  localparam logic [7:0] STATUS_MALFORMED     = 8'd5;
  localparam logic [7:0] STATUS_NOT_READY     = 8'd6;
  localparam logic [7:0] STATUS_OLD_SESSION   = 8'd7;
  localparam logic [7:0] STATUS_REBOOTING     = 8'd8;

  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [31:0] OP_OK          = 32'd0;
  localparam logic [31:0] OP_BUS_ERROR   = 32'd1;
  localparam logic [31:0] OP_UNKNOWN     = 32'd2;
  localparam logic [31:0] OP_NOT_RUN     = 32'd3;

  localparam int MAX_OPS      = 118;
  localparam int STORE_BASE   = 512;
  localparam int BUS_WATCHDOG = 4 * REG_TIMEOUT_CYCLES;

  // --------------------------------------------------------------------------
  // Frame memory: working frame below 512, last response payload above
  // --------------------------------------------------------------------------
  logic [31:0] ram [1024];
  logic [9:0]  read_address, write_address;
  logic [31:0] read_data, write_data;
  logic        write_en;

  always_ff @(posedge clk) begin
    if (write_en) ram[write_address] <= write_data;
    read_data <= ram[read_address];
  end

  // --------------------------------------------------------------------------
  // Header fields, taken as the frame arrives
  // --------------------------------------------------------------------------
  logic [8:0]  word_count;
  logic [1:0]  last_bytes;
  logic [47:0] dst_mac, src_mac, arp_sha;
  logic [15:0] ethertype;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] word4, word5, word6, word9, word10, word11, word12, word13, word14;
  logic [15:0] op_count;
  logic [31:0] op_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] src_ip, dst_ip, arp_spa, arp_tpa;
  logic [19:0] header_sum;

  logic [10:0] frame_length;          // without pad and FCS
  assign frame_length = {word_count, 2'b00} + 11'(last_bytes == 2'd0 ? 3'd4 : {1'b0, last_bytes}) - 11'd6 - 11'd4;

  // --------------------------------------------------------------------------
  // Session
  // --------------------------------------------------------------------------
  logic [31:0] last_sequence;
  logic        stored_valid;
  logic [8:0]  stored_words;
  logic [31:0] session_step;
  logic        newer;

  // Serial-number order, so a delayed open of an older session cannot take over
  assign session_step = word12 - session;
  assign newer        = session_step != '0 && !session_step[31];

  // Nothing opens until every datagram sent before the reset has died out
  logic [$clog2(QUIET_CYCLES+1)-1:0] quiet_count;
  logic quiet;

  assign quiet = int'(quiet_count) != QUIET_CYCLES;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)     quiet_count <= '0;
    else if (quiet) quiet_count <= quiet_count + 1'b1;

  // --------------------------------------------------------------------------
  // Decisions
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {DROP, ARP, ECHO, OPEN, EXECUTE, REPLAY, REFUSE} action_t;
  action_t action;
  logic [7:0]  status;

  logic for_us, is_arp, is_ip, ip_ok, is_echo, is_control, control_header_ok;
  logic [15:0] ip_length, udp_length;
  logic [17:0] ops_bytes;
  logic [8:0]  payload_words;       // control payload words, from word 11

  assign for_us     = {dst_mac} == device_mac || (dst_mac == '1 && ethertype == 16'h0806);
  assign is_arp     = ethertype == 16'h0806 && word4 == 32'h0001_0800 && word5 == 32'h0604_0001
                   && arp_tpa == device_ip && frame_length >= 11'd42;
  assign ip_length  = word4[15:0];
  assign is_ip      = ethertype == 16'h0800 && word4[31:24] == 8'h45 && dst_ip == device_ip
                   && (word5[13:0] == '0) && 11'(ip_length) + 11'd14 <= frame_length && ip_length >= 16'd28;
  assign ip_ok      = is_ip && header_sum[15:0] + 16'(header_sum[19:16]) == 16'hFFFF;
  assign is_echo    = ip_ok && word6[23:16] == 8'd1 && word9[31:16] == 16'h0800;
  assign udp_length = word10[31:16];
  assign is_control = ip_ok && word6[23:16] == 8'd17 && word9[15:0] == control_port
                   && udp_length + 16'd20 <= ip_length;
  assign control_header_ok = word11[31:8] == {CONTROL_MAGIC, VERSION} && udp_length >= 16'd24;
  assign payload_words = 9'((udp_length - 16'd8 + 16'd3) >> 2);

  // --------------------------------------------------------------------------
  // Engine
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {IDLE, RECEIVE, CHECK, DECIDE, OP_FETCH, OP_ADDRESS, OP_DATA, OP_WAIT,
                            OP_RESULT, COPY, HEADERS, SEND_WAIT, SEND, LENGTH} state_t;
  state_t state;

  logic [7:0]  op_index;
  logic [9:0]  op_base;
  logic [31:0] op_data;
  logic        op_failed;
  logic [11:0] watchdog;
  logic [9:0]  copy_from, copy_to;
  logic [8:0]  copy_left;
  logic        copy_valid, copy_written;
  logic        copy_store;            // working to stored, else stored to working
  logic [3:0]  step;
  logic [8:0]  send_index, send_words;
  logic [9:0]  level;                 // control FIFO level, registered
  logic        send_valid, send_written;
  logic        send_broken;
  logic        is_response;

  assign rx_pop = state == RECEIVE && rx_avail && rx_running;

  // Header rewrite list
  logic [9:0]  header_address;
  logic [31:0] header_data;
  logic        header_last;

  always_comb begin
    header_address = '0;
    header_data    = '0;
    header_last    = 1'b0;
    case (step)
      4'd0: begin header_address = 10'd0; header_data = {16'h0, src_mac[47:32]}; end
      4'd1: begin header_address = 10'd1; header_data = src_mac[31:0]; end
      4'd2: begin header_address = 10'd2; header_data = device_mac[47:16]; end
      4'd3: begin header_address = 10'd3; header_data = {device_mac[15:0], ethertype}; end
      default:
        if (action == ARP)
          case (step)
            4'd4:  begin header_address = 10'd5;  header_data = 32'h0604_0002; end
            4'd5:  begin header_address = 10'd6;  header_data = device_mac[47:16]; end
            4'd6:  begin header_address = 10'd7;  header_data = {device_mac[15:0], device_ip[31:16]}; end
            4'd7:  begin header_address = 10'd8;  header_data = {device_ip[15:0], arp_sha[47:32]}; end
            4'd8:  begin header_address = 10'd9;  header_data = arp_sha[31:0]; end
            default: begin header_address = 10'd10; header_data = arp_spa; header_last = 1'b1; end
          endcase
        else if (action == ECHO)
          case (step)
            4'd4:  begin header_address = 10'd7; header_data = dst_ip; end
            4'd5:  begin header_address = 10'd8; header_data = src_ip; end
            default: begin
              header_address = 10'd9;
              header_data    = {16'h0000, echo_checksum(word9[15:0])};
              header_last    = 1'b1;
            end
          endcase
        else
          case (step)
            4'd4:  begin header_address = 10'd7;  header_data = dst_ip; end
            4'd5:  begin header_address = 10'd8;  header_data = src_ip; end
            4'd6:  begin header_address = 10'd9;  header_data = {word9[15:0], word9[31:16]}; end
            4'd7:  begin header_address = 10'd10; header_data = {udp_length, 16'h0}; header_last = action == REPLAY; end
            4'd8:  begin header_address = 10'd11; header_data = {word11[31:8], word11[7:0] | MSG_REPLY}; end
            4'd9:  begin
              header_address = 10'd12;
              header_data    = action == OPEN ? session : word12;
            end
            4'd10: begin header_address = 10'd13; header_data = action == OPEN ? last_sequence : word13; end
            default: begin header_address = 10'd14; header_data = {word14[31:16], status, 8'h0}; header_last = 1'b1; end
          endcase
    endcase
  end

  // Type 8 to type 0 raises the ones'-complement checksum by 0x0800
  function automatic logic [15:0] echo_checksum(input logic [15:0] old);
    logic [16:0] total;
    total = 17'(old) + 17'h0800;
    return total[15:0] + 16'(total[16]);
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      word_count       <= '0;
      last_bytes       <= '0;
      dst_mac          <= '0;
      src_mac          <= '0;
      arp_sha          <= '0;
      ethertype        <= '0;
      {word4, word5, word6, word9, word10, word11, word12, word13, word14} <= '0;
      src_ip           <= '0;
      dst_ip           <= '0;
      arp_spa          <= '0;
      arp_tpa          <= '0;
      header_sum       <= '0;
      ops_bytes        <= '0;
      level            <= '0;
      session          <= '0;
      last_sequence    <= '0;
      stored_valid     <= 1'b0;
      stored_words     <= '0;
      action           <= DROP;
      status           <= '0;
      op_count         <= '0;
      op_index         <= '0;
      op_base          <= '0;
      op_word          <= '0;
      op_data          <= '0;
      op_failed        <= 1'b0;
      watchdog         <= '0;
      copy_from        <= '0;
      copy_to          <= '0;
      copy_left        <= '0;
      copy_valid       <= 1'b0;
      copy_written     <= 1'b0;
      copy_store       <= 1'b0;
      step             <= '0;
      send_index       <= '0;
      send_words       <= '0;
      send_valid       <= 1'b0;
      send_written     <= 1'b0;
      send_broken      <= 1'b0;
      is_response      <= 1'b0;
      read_address     <= '0;
      write_address    <= '0;
      write_data       <= '0;
      write_en         <= 1'b0;
      bus_req          <= '0;
      tx_data_push     <= 1'b0;
      tx_data          <= '0;
      tx_length_push   <= 1'b0;
      tx_length        <= '0;
      response_sent    <= 1'b0;
      frames_received  <= '0;
      frames_bad       <= '0;
      requests_refused <= '0;
    end else begin
      level          <= tx_data_level;
      write_en       <= 1'b0;
      bus_req.stb    <= 1'b0;
      tx_data_push   <= 1'b0;
      tx_length_push <= 1'b0;
      response_sent  <= 1'b0;
      if ((state == SEND || state == LENGTH) && (!tx_running || (tx_data_push && !tx_data_ready)))
        send_broken <= 1'b1;

      case (state)
        IDLE: begin
          word_count <= '0;
          header_sum <= '0;
          if (rx_avail) state <= RECEIVE;
        end

        // Store the frame and keep the header words that decide its fate. An rx
        // reset empties the FIFO in mid-frame, so the part already taken is dropped.
        RECEIVE:
          if (!rx_running)
            state <= IDLE;
          else if (rx_avail) begin
            write_en      <= 1'b1;
            write_address <= {1'b0, word_count};
            write_data    <= rx_word[31:0];
            word_count    <= word_count + 1'b1;
            last_bytes    <= rx_word[33:32];
            if (word_count == 9'd14)
              ops_bytes <= 18'({rx_word[31:16], 3'b000}) + 18'({rx_word[31:16], 2'b00});
            if (word_count >= 9'd4 && word_count <= 9'd8)
              header_sum <= header_sum + 20'(rx_word[31:16]) + 20'(rx_word[15:0]);
            case (word_count)
              9'd0:  dst_mac[47:32] <= rx_word[15:0];
              9'd1:  dst_mac[31:0]  <= rx_word[31:0];
              9'd2:  src_mac[47:16] <= rx_word[31:0];
              9'd3:  {src_mac[15:0], ethertype} <= rx_word[31:0];
              9'd4:  word4 <= rx_word[31:0];
              9'd5:  word5 <= rx_word[31:0];
              9'd6:  begin word6 <= rx_word[31:0]; arp_sha[47:16] <= rx_word[31:0]; end
              9'd7:  begin src_ip <= rx_word[31:0]; arp_sha[15:0] <= rx_word[31:16]; arp_spa[31:16] <= rx_word[15:0]; end
              9'd8:  begin dst_ip <= rx_word[31:0]; arp_spa[15:0] <= rx_word[31:16]; end
              9'd9:  word9  <= rx_word[31:0];
              9'd10: begin word10 <= rx_word[31:0]; arp_tpa <= rx_word[31:0]; end
              9'd11: word11 <= rx_word[31:0];
              9'd12: word12 <= rx_word[31:0];
              9'd13: word13 <= rx_word[31:0];
              9'd14: word14 <= rx_word[31:0];
              default: ;
            endcase
            if (rx_word[35]) begin
              frames_received <= frames_received + 1'b1;
              if (rx_word[34]) begin
                frames_bad <= frames_bad + 1'b1;
                state      <= IDLE;
              end else
                state <= CHECK;
            end
          end

        CHECK: begin
          step   <= '0;
          status <= STATUS_OK;
          action <= DROP;
          state  <= DECIDE;
          if (!for_us)
            action <= DROP;
          else if (is_arp)
            action <= ARP;
          else if (is_echo)
            action <= ECHO;
          else if (is_control && control_header_ok) begin
            if (word11[7:0] == MSG_OPEN) begin
              action <= REFUSE;
              if (word12 == '0)
                status <= STATUS_MALFORMED;
              else if (quiet)
                status <= STATUS_NOT_READY;
              else if (word12 == session)
                action <= OPEN;
              else if (rebooting)
                status <= STATUS_NOT_READY;
              else if (session == '0 || newer)
                action <= OPEN;
              else
                status <= STATUS_OLD_SESSION;
            end else if (word11[7:0] == MSG_REQUEST) begin
              action <= REFUSE;
              if (word14[31:16] > 16'(MAX_OPS) || 18'(udp_length) < 18'd24 + ops_bytes)
                status <= STATUS_MALFORMED;
              else if (quiet || session == '0)
                status <= STATUS_NO_SESSION;
              else if (word12 != session)
                status <= STATUS_OTHER_SESSION;
              else if (word13 == last_sequence + 1'b1) begin
                if (rebooting) status <= STATUS_REBOOTING;
                else           action <= EXECUTE;
              end else if (word13 == last_sequence && stored_valid && stored_words == payload_words)
                action <= REPLAY;
              else
                status <= STATUS_STALE;
            end else begin
              action <= REFUSE;
              status <= STATUS_MALFORMED;
            end
          end
        end

        DECIDE: begin
          op_count  <= word14[31:16];
          op_index  <= '0;
          op_base   <= 10'd15;
          op_failed <= 1'b0;
          case (action)
            DROP:    state <= IDLE;
            ARP, ECHO: state <= HEADERS;
            OPEN: begin
              if (word12 != session) begin
                session       <= word12;
                last_sequence <= '0;
                stored_valid  <= 1'b0;
              end
              state <= HEADERS;
            end
            REFUSE: begin
              requests_refused <= requests_refused + 1'b1;
              state            <= HEADERS;
            end
            REPLAY: begin
              copy_store <= 1'b0;
              copy_from  <= 10'(STORE_BASE);
              copy_to    <= 10'd11;
              copy_left  <= stored_words;
              copy_valid <= 1'b0;
              copy_written <= 1'b0;
              state      <= COPY;
            end
            default: state <= state_t'(word14[31:16] == '0 ? COPY : OP_FETCH);
          endcase
          if (action == EXECUTE) begin
            copy_store <= 1'b1;
            copy_from  <= 10'd11;
            copy_to    <= 10'(STORE_BASE);
            copy_left  <= payload_words;
            copy_valid <= 1'b0;
            copy_written <= 1'b0;
          end
        end

        // One register access per operation, in order, stopping at the first error
        OP_FETCH: begin
          if (op_index == op_count[7:0]) state <= COPY;
          else begin
            read_address <= op_base;
            state        <= OP_ADDRESS;
          end
        end

        OP_ADDRESS: begin
          read_address <= op_base + 10'd1;
          state        <= OP_DATA;
        end

        OP_DATA: begin
          op_word <= read_data;
          state   <= OP_WAIT;
          watchdog <= '0;
        end

        OP_WAIT: begin
          if (watchdog == '0) begin
            op_data  <= read_data;
            watchdog <= 12'd1;
            if (!op_failed && (op_word[31:24] == OP_READ || op_word[31:24] == OP_WRITE)) begin
              bus_req.stb     <= 1'b1;
              bus_req.write   <= op_word[31:24] == OP_WRITE;
              bus_req.address <= op_word[15:0];
              bus_req.data    <= read_data;
            end else begin
              write_en      <= 1'b1;
              write_address <= op_base + 10'd2;
              write_data    <= op_failed ? OP_NOT_RUN : OP_UNKNOWN;
              op_failed     <= 1'b1;
              state         <= OP_RESULT;
            end
          end else begin
            watchdog <= watchdog + 1'b1;
            if (bus_rsp.ack || int'(watchdog) == BUS_WATCHDOG) begin
              write_en      <= 1'b1;
              write_address <= op_base + 10'd2;
              write_data    <= bus_rsp.ack && !bus_rsp.error ? OP_OK : OP_BUS_ERROR;
              op_failed     <= !bus_rsp.ack || bus_rsp.error;
              if (bus_rsp.ack) op_data <= bus_req.write ? op_data : bus_rsp.data;
              state         <= OP_RESULT;
            end
          end
        end

        OP_RESULT: begin
          write_en      <= 1'b1;
          write_address <= op_base + 10'd1;
          write_data    <= op_data;
          op_base       <= op_base + 10'd3;
          op_index      <= op_index + 1'b1;
          state         <= OP_FETCH;
        end

        // Copy the payload between the working frame and the stored response
        COPY: begin
          read_address <= copy_from;
          copy_valid   <= copy_left != '0;
          copy_written <= copy_valid;
          if (copy_left != '0) begin
            copy_from <= copy_from + 1'b1;
            copy_left <= copy_left - 1'b1;
          end
          if (copy_written) begin
            write_en      <= 1'b1;
            write_address <= copy_to;
            write_data    <= read_data;
            if (copy_store && copy_to == 10'(STORE_BASE))
              write_data <= {word11[31:8], word11[7:0] | MSG_REPLY};
            if (copy_store && copy_to == 10'(STORE_BASE + 3))
              write_data <= {word14[31:16], STATUS_OK, 8'h0};
            copy_to <= copy_to + 1'b1;
          end
          if (copy_left == '0 && !copy_valid && !copy_written) begin
            if (action == EXECUTE) begin
              last_sequence <= word13;
              stored_valid  <= 1'b1;
              stored_words  <= payload_words;
            end
            step  <= '0;
            state <= HEADERS;
          end
        end

        HEADERS: begin
          write_en      <= 1'b1;
          write_address <= header_address;
          write_data    <= header_data;
          step          <= step + 1'b1;
          if (header_last) begin
            send_words  <= action == ARP ? 9'd11 : 9'((frame_length + 11'd5) >> 2);
            is_response <= action != ARP && action != ECHO;
            state       <= SEND_WAIT;
          end
        end

        // Start only when the tx side runs and the whole frame fits, then stream
        // without a stall
        SEND_WAIT: begin
          send_index   <= '0;
          send_valid   <= 1'b0;
          send_written <= 1'b0;
          send_broken  <= 1'b0;
          if (tx_running && tx_data_ready && tx_length_ready && int'(level) + int'(send_words) <= 512)
            state <= SEND;
        end

        SEND: begin
          read_address <= {1'b0, send_index};
          send_valid   <= send_index != send_words;
          send_written <= send_valid;
          if (send_index != send_words) send_index <= send_index + 1'b1;
          if (send_written) begin
            tx_data_push <= 1'b1;
            tx_data      <= read_data;
          end
          if (send_index == send_words && !send_valid && !send_written) state <= LENGTH;
        end

        // A tx reset during the send empties the FIFO, so the frame is sent again
        LENGTH:
          if (send_broken || !tx_running || (tx_data_push && !tx_data_ready))
            state <= SEND_WAIT;
          else if (tx_length_ready) begin
            tx_length_push <= 1'b1;
            tx_length      <= action == ARP ? 11'd42 : frame_length;
            response_sent  <= is_response;
            state          <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

endmodule
