// ============================================================================
// flash_ctrl.sv : SPI configuration flash access with region lock
// ============================================================================

module flash_ctrl
  import olr_pkg::*;
#(
  parameter logic [23:0] GOLDEN_BASE = 24'h80_0000
) (
  input  logic     clk,
  input  logic     rst_n,
  input  reg_req_t reg_req,
  output reg_rsp_t reg_rsp,

  output logic     flash_sck,
  output logic     flash_cs_n,
  output logic     flash_mosi,
  input  logic     flash_miso
);

  localparam logic [31:0] UNLOCK_KEY = 32'h474F_4C44;

  localparam logic [3:0] OP_READ_PAGE    = 4'd1;
  localparam logic [3:0] OP_PROGRAM_PAGE = 4'd2;
  localparam logic [3:0] OP_ERASE_SECTOR = 4'd3;
  localparam logic [3:0] OP_READ_ID      = 4'd4;

  // --------------------------------------------------------------------------
  // Page buffer
  // --------------------------------------------------------------------------
  logic [31:0] page [64];
  logic [31:0] page_read;
  logic [5:0]  page_index;
  logic        page_write_en;
  logic [31:0] page_write_data;
  logic [5:0]  page_write_index;

  always_ff @(posedge clk) begin
    if (page_write_en) page[page_write_index] <= page_write_data;
    page_read <= page[page_index];
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [23:0] address;
  logic [3:0]  command;
  logic        busy, refused;
  logic        unlocked;
  logic [23:0] flash_id;
  logic        start;
  logic        reading_page;
  logic        engine_page_write;
  logic [5:0]  engine_page_index;
  logic [31:0] engine_page_data;
  logic        protected_target;

  assign protected_target = address >= GOLDEN_BASE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      address      <= '0;
      command      <= '0;
      refused      <= 1'b0;
      unlocked     <= 1'b0;
      start        <= 1'b0;
      reading_page <= 1'b0;
      reg_rsp      <= '0;
    end else begin
      reg_rsp      <= '0;
      start        <= 1'b0;
      reading_page <= 1'b0;
      if (reading_page) begin
        reg_rsp.ack  <= 1'b1;
        reg_rsp.data <= page_read;
      end else if (reg_req.stb) begin
        reg_rsp.ack <= 1'b1;
        if (reg_req.address[11:6] == 6'b0001_00) begin
          // Page buffer, refused while the engine owns it
          if (busy) reg_rsp.error <= 1'b1;
          else if (!reg_req.write) begin
            reg_rsp.ack  <= 1'b0;
            reading_page <= 1'b1;
          end
        end else
          case (reg_req.address[11:0])
            12'h000: begin
              reg_rsp.data <= {command, 28'h0};
              if (reg_req.write) begin
                if (busy || reg_req.data[31:28] == 4'd0 || reg_req.data[31:28] > OP_READ_ID
                    || ((reg_req.data[31:28] == OP_PROGRAM_PAGE || reg_req.data[31:28] == OP_ERASE_SECTOR)
                        && protected_target && !unlocked)) begin
                  reg_rsp.error <= 1'b1;
                  refused       <= 1'b1;
                end else begin
                  command <= reg_req.data[31:28];
                  refused <= 1'b0;
                  start   <= 1'b1;
                end
              end
            end
            12'h001: begin
              reg_rsp.data <= {8'h0, address};
              if (reg_req.write) begin
                if (busy) reg_rsp.error <= 1'b1;
                else      address <= reg_req.data[23:0];
              end
            end
            12'h002: begin reg_rsp.data <= {30'h0, refused, busy}; reg_rsp.error <= reg_req.write; end
            12'h003: begin
              reg_rsp.data <= {31'h0, unlocked};
              if (reg_req.write) unlocked <= reg_req.data == UNLOCK_KEY;
            end
            12'h004: begin reg_rsp.data <= {8'h0, flash_id}; reg_rsp.error <= reg_req.write; end
            default: reg_rsp.error <= 1'b1;
          endcase
      end
    end

  always_comb begin
    page_index       = busy ? engine_page_index : reg_req.address[5:0];
    page_write_en    = engine_page_write || (reg_req.stb && reg_req.write && !busy
                                             && reg_req.address[11:6] == 6'b0001_00);
    page_write_index = engine_page_write ? engine_page_index : reg_req.address[5:0];
    page_write_data  = engine_page_write ? engine_page_data  : reg_req.data;
  end

  // --------------------------------------------------------------------------
  // SPI engine, mode 0 at half the ctrl clock
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {IDLE, ENABLE, GAP, COMMAND, PAYLOAD, POLL, POLL_READ, RELEASE, DONE} state_t;
  state_t state;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] shift_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  shift_in;
  logic [5:0]  bit_count;           // bits left in this shift
  logic        phase;
  logic [8:0]  byte_count;
  logic        sending;
  logic [23:0] word_in;
  logic [2:0]  gap_count;
  logic        after_gap_command;

  logic [7:0] opcode;
  always_comb
    case (command)
      OP_READ_PAGE:    opcode = 8'h03;
      OP_PROGRAM_PAGE: opcode = 8'h02;
      OP_ERASE_SECTOR: opcode = 8'hD8;
      default:         opcode = 8'h9F;
    endcase

  assign busy = state != IDLE;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= IDLE;
      flash_sck         <= 1'b0;
      flash_cs_n        <= 1'b1;
      flash_mosi        <= 1'b0;
      shift_out         <= '0;
      shift_in          <= '0;
      bit_count         <= '0;
      phase             <= 1'b0;
      byte_count        <= '0;
      sending           <= 1'b0;
      word_in           <= '0;
      gap_count         <= '0;
      after_gap_command <= 1'b0;
      flash_id          <= '0;
      engine_page_index <= '0;
      engine_page_write <= 1'b0;
      engine_page_data  <= '0;
    end else begin
      engine_page_write <= 1'b0;

      // Bit clock: MOSI moves while SCK is low. MISO is taken at the edge that
      // lowers SCK, a whole SCK period after the flash drove it, because SCK out,
      // the flash and MISO back take longer than the 20 ns to the rising edge.
      if (bit_count != '0) begin
        phase <= ~phase;
        if (!phase) begin
          flash_sck <= 1'b1;
        end else begin
          flash_sck  <= 1'b0;
          shift_in   <= {shift_in[6:0], flash_miso};
          bit_count  <= bit_count - 1'b1;
          shift_out  <= {shift_out[30:0], 1'b0};
          flash_mosi <= shift_out[30];
        end
      end else

      case (state)
        IDLE:
          if (start) begin
            engine_page_index <= '0;
            if (command == OP_PROGRAM_PAGE || command == OP_ERASE_SECTOR) begin
              flash_cs_n <= 1'b0;
              shift_out  <= {8'h06, 24'h0};
              flash_mosi <= 1'b0;
              bit_count  <= 6'd8;
              phase      <= 1'b0;
              state      <= ENABLE;
            end else begin
              after_gap_command <= 1'b1;
              gap_count         <= '0;
              state             <= GAP;
            end
          end

        ENABLE: begin
          flash_cs_n        <= 1'b1;
          after_gap_command <= 1'b1;
          gap_count         <= '0;
          state             <= GAP;
        end

        GAP: begin
          gap_count <= gap_count + 1'b1;
          if (gap_count == 3'd3) begin
            flash_cs_n <= 1'b0;
            phase      <= 1'b0;
            if (after_gap_command) begin
              shift_out  <= command == OP_READ_ID ? {opcode, 24'h0} : {opcode, address[23:8], command == OP_ERASE_SECTOR ? address[7:0] : 8'h00};
              flash_mosi <= opcode[7];
              bit_count  <= command == OP_READ_ID ? 6'd8 : 6'd32;
              byte_count <= '0;
              state      <= COMMAND;
            end else begin
              shift_out  <= {8'h05, 24'h0};
              flash_mosi <= 1'b0;
              bit_count  <= 6'd8;
              state      <= POLL;
            end
          end
        end

        COMMAND: begin
          sending <= command == OP_PROGRAM_PAGE;
          if (command == OP_ERASE_SECTOR) state <= RELEASE;
          else begin
            byte_count <= '0;
            state      <= PAYLOAD;
            word_in    <= '0;
          end
        end

        // One byte per pass: program sends from the page, read and ID fill it
        PAYLOAD: begin
          if (byte_count == (command == OP_READ_ID ? 9'd3 : 9'd256)) begin
            if (command == OP_READ_ID) flash_id <= {word_in[15:0], shift_in};
            if (command == OP_READ_PAGE) begin
              engine_page_write <= 1'b1;
              engine_page_data  <= {word_in[23:0], shift_in};
              engine_page_index <= 6'd63;
            end
            state <= RELEASE;
          end else begin
            if (byte_count != '0 && !sending) begin
              word_in <= {word_in[15:0], shift_in};
              if (byte_count[1:0] == 2'd0) begin
                engine_page_write <= 1'b1;
                engine_page_data  <= {word_in[23:0], shift_in};
                engine_page_index <= 6'((byte_count >> 2) - 1'b1);
              end
            end
            shift_out  <= {page_read[8*(3-int'(byte_count[1:0])) +: 8], 24'h0};
            flash_mosi <= sending ? page_read[8*(3-int'(byte_count[1:0])) + 7] : 1'b0;
            if (sending && byte_count[1:0] == 2'd3) engine_page_index <= engine_page_index + 1'b1;
            bit_count  <= 6'd8;
            phase      <= 1'b0;
            byte_count <= byte_count + 1'b1;
          end
        end

        RELEASE: begin
          flash_cs_n <= 1'b1;
          byte_count <= '0;
          if (command == OP_PROGRAM_PAGE || command == OP_ERASE_SECTOR) begin
            after_gap_command <= 1'b0;
            gap_count         <= '0;
            state             <= GAP;
          end else
            state <= DONE;
        end

        POLL:
          state <= POLL_READ;

        POLL_READ:
          if (byte_count == '0) begin
            shift_out  <= '0;
            flash_mosi <= 1'b0;
            bit_count  <= 6'd8;
            phase      <= 1'b0;
            byte_count <= 9'd1;
          end else begin
            flash_cs_n <= 1'b1;
            byte_count <= '0;
            gap_count  <= '0;
            if (shift_in[0]) state <= GAP;
            else             state <= DONE;
          end

        DONE: state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
