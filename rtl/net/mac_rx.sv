// ============================================================================
// mac_rx.sv : RGMII receive, frame check and word packing
// ============================================================================

module mac_rx
  import net_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9,
  parameter bit IO_CELLS   = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [3:0]           rgmii_rxd,
  input  logic                 rgmii_rx_ctl,

  // frame words to the rx FIFO: {last, error, bytes in last word, data}
  output logic                 word_valid,
  output logic [35:0]          word,
  input  logic                 fifo_ready,
  input  logic [DEPTH_LOG2:0]  fifo_level,

  output logic                 link_status
);

  // --------------------------------------------------------------------------
  // DDR capture
  // --------------------------------------------------------------------------
  logic [3:0] rise_nibble, fall_nibble;
  logic       rise_ctl, fall_ctl;

  if (IO_CELLS) begin : g_ddr
    for (genvar k = 0; k < 4; k++) begin : g_rxd
      IDDRX1F data_ddr (.D (rgmii_rxd[k]), .SCLK (clk), .RST (1'b0),
                        .Q0 (rise_nibble[k]), .Q1 (fall_nibble[k]));
    end
    IDDRX1F ctl_ddr (.D (rgmii_rx_ctl), .SCLK (clk), .RST (1'b0), .Q0 (rise_ctl), .Q1 (fall_ctl));
  end else begin : g_fabric
    // Out-of-context timing only: nextpnr places DDR cells on top-level pins alone
    logic [4:0] rise_early, fall_early;
    always_ff @(posedge clk) rise_early <= {rgmii_rx_ctl, rgmii_rxd};
    always_ff @(negedge clk) fall_early <= {rgmii_rx_ctl, rgmii_rxd};
    always_ff @(posedge clk) {rise_ctl, rise_nibble, fall_ctl, fall_nibble} <= {rise_early, fall_early};
  end

  // The preamble and start delimiter compares are registered with the byte
  logic [7:0] rx_byte;
  logic       rx_dv, rx_er, rx_preamble, rx_start;

  always_ff @(posedge clk) begin
    rx_byte     <= {fall_nibble, rise_nibble};
    rx_dv       <= rise_ctl;
    rx_er       <= rise_ctl ^ fall_ctl;
    rx_preamble <= {fall_nibble, rise_nibble} == 8'h55;
    rx_start    <= {fall_nibble, rise_nibble} == 8'hD5;
  end

  // In-band status between frames
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)                link_status <= 1'b0;
    else if (!rx_dv && !rx_er) link_status <= rx_byte[0];

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, DISCARD, FLUSH_HELD, FLUSH_PART} state_t;
  state_t state;

  localparam int ROOM = 2**DEPTH_LOG2 - FRAME_MAX_WORDS - 2;

  logic [31:0] crc;
  logic [31:0] assembly, held;
  logic [1:0]  lane;
  logic [3:0]  lane_hot;             // one-hot copy of lane, for the byte enables
  logic        held_valid;
  logic        bad;
  logic [8:0]  words;
  logic        words_last;           // words == FRAME_MAX_WORDS - 1
  logic        too_long;
  logic [6:0]  frame_bytes;          // counts to 64 and stops
  logic        long_enough;          // 64 bytes or more with the FCS
  logic        room;
  logic        crc_good;

  // Room for a whole frame, registered in two steps. The last write of a frame
  // comes at least eight cycles ahead of the next start delimiter (gap and
  // preamble), and the reader only lowers the level, so the lag is safe.
  // The FIFO's ready flag is registered too, because the FIFO sits by its block
  // RAM, away from the frame state. A FIFO reset lasts more than a cycle and the
  // room test keeps the FIFO from filling in a frame, so the flag is only seen a
  // cycle late at a reset, and a word written in that cycle goes with the reset.
  logic [DEPTH_LOG2:0] level;
  logic                fifo_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      level     <= '0;
      room      <= 1'b0;
      fifo_open <= 1'b0;
    end else begin
      level     <= fifo_level;
      room      <= fifo_ready && int'(level) <= ROOM;
      fifo_open <= fifo_ready;
    end

  // CRC apart from the frame state, so its enable is one state decode
  logic crc_start, crc_run;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      crc_start <= 1'b0;
      crc_run   <= 1'b0;
    end else begin
      crc_start <= state == PREAMBLE && rx_dv && rx_start;
      crc_run   <= (state == PREAMBLE && rx_dv && rx_start) || (crc_run && rx_dv);
    end

  always_ff @(posedge clk)
    if (crc_run && rx_dv) crc <= crc_step(crc_start ? '1 : crc, rx_byte);

  // The check sequence is compared a cycle ahead of its use. The CRC holds still
  // once rx_dv falls, and the flush states come at least a cycle after that.
  always_ff @(posedge clk) crc_good <= crc == CRC_RESIDUE;

  // Runts under 64 bytes are dropped like bad frames, as IEEE 802.3 does
  logic frame_error;
  assign long_enough = frame_bytes[6];
  assign frame_error = bad || too_long || !crc_good || !long_enough;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state       <= IDLE;
      assembly    <= '0;
      held        <= '0;
      lane        <= '0;
      lane_hot    <= 4'b0001;
      held_valid  <= 1'b0;
      bad         <= 1'b0;
      words       <= '0;
      words_last  <= 1'b0;
      too_long    <= 1'b0;
      frame_bytes <= '0;
      word_valid  <= 1'b0;
      word        <= '0;
    end else begin
      word_valid <= 1'b0;
      case (state)
        IDLE:
          if (rx_dv && rx_preamble) state <= PREAMBLE;

        PREAMBLE:
          if (!rx_dv)                  state <= IDLE;
          else if (rx_start) begin
            // Take the frame only if the FIFO can hold a whole one
            state      <= state_t'(room ? FRAME : DISCARD);
            assembly   <= '0;
            lane       <= 2'd2;
            lane_hot   <= 4'b0100;
            held_valid <= 1'b0;
            bad        <= 1'b0;
            words      <= '0;
            words_last <= 1'b0;
            too_long   <= 1'b0;
            frame_bytes <= '0;
          end else if (!rx_preamble) state <= DISCARD;

        // A FIFO reset in mid-frame loses the head, so drop the tail too
        FRAME:
          if (!fifo_open)
            state <= DISCARD;
          else if (rx_dv) begin
            if (rx_er) bad <= 1'b1;
            // Any byte after the word that ends at 1,522 bytes makes the frame too long,
            // even when the frame ends in a partial word
            // The byte lane and the word limit are decoded ahead, into lane_hot and
            // words_last, so the byte enables and the word end start at flops
            if (words_last) too_long <= 1'b1;
            if (!long_enough) frame_bytes <= frame_bytes + 1'b1;
            for (int k = 0; k < 4; k++)
              if (lane_hot[k]) assembly[8*(3-k) +: 8] <= rx_byte;
            lane     <= lane + 1'b1;
            lane_hot <= {lane_hot[2:0], lane_hot[3]};
            if (lane_hot[3]) begin
              if (held_valid && !too_long) begin
                word_valid <= 1'b1;
                word       <= {2'b00, 2'd0, held};
                words      <= words + 1'b1;
                words_last <= words == 9'(FRAME_MAX_WORDS - 2);
              end
              held       <= {assembly[31:8], rx_byte};
              held_valid <= 1'b1;
              assembly   <= '0;
            end
          end else
            state <= FLUSH_HELD;

        // The held word is the last one unless a partial word follows it
        FLUSH_HELD: begin
          if (held_valid && fifo_open) begin
            word_valid <= 1'b1;
            word       <= {lane == 2'd0, (lane == 2'd0) && frame_error, 2'd0, held};
          end
          state <= state_t'(lane == 2'd0 ? IDLE : FLUSH_PART);
        end

        FLUSH_PART: begin
          word_valid <= fifo_open;
          word       <= {1'b1, frame_error, lane, assembly};
          state      <= IDLE;
        end

        DISCARD:
          if (!rx_dv) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

endmodule
