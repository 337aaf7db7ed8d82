// ============================================================================
// decimator_unit.sv : two decimator lanes and their configuration
// ============================================================================

module decimator_unit
  import olr_pkg::*;
  import decimator_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int CHANNELIZER_DELAY  = 0
) (
  input  logic             clk,               // dsp
  input  logic             rst_n,
  input  mix_word_t [1:0]  mix,
  output dec_word_t [1:0]  dec,
  output logic [11:0]      decimation,        // D in force, 1 for bypass
  input  reg_req_t         reg_req,           // BLOCK_DECIMATOR
  output reg_rsp_t         reg_rsp
);

  localparam logic [11:0] ADDRESS_DECIMATION = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS     = 12'h001;
  localparam logic [11:0] ADDRESS_DELAY      = 12'h002;
  localparam logic [11:0] ADDRESS_OVERFLOWS  = 12'h003;

  // ==========================================================================
  // Configuration
  // ==========================================================================
  logic [3:0]  write_setting;
  logic        write_legal;
  logic [3:0]  active [2];
  logic [1:0]  synced, overflow, epoch;
  logic [15:0] overflows;

  // The legal values of D are distinct, so at most one row of the table
  // matches a written value. The row's number is the OR of the matches, a
  // tree of ORs and not a chain of priority multiplexers from the request
  // register to the requested D.
  logic [SETTINGS-1:0] write_match;

  always_comb begin
    for (int k = 0; k < SETTINGS; k++)
      write_match[k] = reg_req.data[31:12] == '0 && reg_req.data[11:0] == setting_decimation(k);
    write_legal   = |write_match;
    write_setting = '0;
    for (int k = 0; k < SETTINGS; k++)
      write_setting = write_setting | (write_match[k] ? 4'(k) : 4'd0);
  end

  // The requested D is host configuration, so it has no reset and keeps its
  // value through a dsp reset. Its write is gated by the reset level, because
  // a request in reset gets no acknowledge and must change nothing.
  logic [3:0] pending = '0;
  logic       host_write;

  assign host_write = rst_n && reg_req.stb && reg_req.write &&
                      reg_req.address[11:0] == ADDRESS_DECIMATION && write_legal;

  always_ff @(posedge clk)
    if (host_write) pending <= write_setting;

  // Both lanes take the scheduled D at their epoch words, which arrive up to
  // two cycles apart. It follows the requested D but is frozen from the
  // first epoch word of either lane for eight cycles, so a write landing
  // between the two words waits a second instead of splitting the lanes.
  logic [3:0] scheduled = '0;
  logic [2:0] epoch_window;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                  epoch_window <= '0;
    else if (epoch_window != '0) epoch_window <= epoch_window - 1'b1;
    else if (epoch != '0)        epoch_window <= 3'd7;

  always_ff @(posedge clk)
    if (epoch_window == '0 && epoch == '0)
      scheduled <= host_write ? write_setting : pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      overflows <= '0;
      reg_rsp   <= '0;
    end else begin
      if (overflow != '0 && overflows != '1)
        overflows <= overflows + 1'b1;

      reg_rsp <= '0;
      if (reg_req.stb) begin
        reg_rsp.ack <= 1'b1;
        case (reg_req.address[11:0])
          ADDRESS_DECIMATION:
            if (reg_req.write) begin
              if (!write_legal) reg_rsp.error <= 1'b1;
            end else begin
              reg_rsp.data <= 32'(setting_decimation(pending));
            end
          ADDRESS_STATUS:
            if (reg_req.write) reg_rsp.error <= 1'b1;
            else reg_rsp.data <= {14'd0, synced, 4'd0, setting_decimation(int'(active[0]))};
          ADDRESS_DELAY:
            if (reg_req.write) reg_rsp.error <= 1'b1;
            else reg_rsp.data <= {16'(CHANNELIZER_DELAY), setting_delay(int'(active[0]))};
          ADDRESS_OVERFLOWS:
            if (reg_req.write) reg_rsp.error <= 1'b1;
            else reg_rsp.data <= {16'd0, overflows};
          default:
            reg_rsp.error <= 1'b1;
        endcase
      end
    end

  assign decimation = setting_decimation(int'(active[0]));

  // ==========================================================================
  // Lanes
  // ==========================================================================
  for (genvar n = 0; n < 2; n++) begin : lanes
    decimator_lane #(
      .FRAMES_PER_SECOND (SAMPLES_PER_SECOND / 128),
      .CHANNELIZER_DELAY (CHANNELIZER_DELAY)
    ) lane (
      .clk, .rst_n,
      .mix      (mix[n]),
      .pending,
      .scheduled,
      .epoch    (epoch[n]),
      .active   (active[n]),
      .synced   (synced[n]),
      .dec      (dec[n]),
      .overflow (overflow[n])
    );
  end

endmodule
