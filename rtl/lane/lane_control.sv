// ============================================================================
// lane_control.sv : staging, switch decisions and lane registers (dsp)
// ============================================================================

module lane_control
  import olr_pkg::*;
  import lane_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // staging words from ctrl
  input  logic             stage_avail,
  input  logic [41:0]      stage_data,
  output logic             stage_pop,
  output logic             staged,
  output logic             staged_all,

  // armed flag from ctrl, synchronized here
  input  logic             armed,
  input  logic [7:0]       armed_second,
  output logic             taken,

  // chan reset level, synchronized here
  input  logic             stream_lost,

  // selection switch from chan
  input  logic             select_pulse,
  input  logic [63:0]      select_mask_in,
  input  logic [7:0]       select_second_in,

  // detector updates
  input  logic             update_stb,
  input  logic             update_odd,
  output logic             update_ready,

  // lanes
  output logic [1:0]       stage_request,
  output logic [4:0]       stage_position,
  output predict_t         stage_predict,
  input  logic [1:0]       stage_grant,
  output logic             flip_decided,
  output logic [7:0]       flip_second,
  output logic             select_decided,
  output logic [7:0]       select_second,
  output logic [63:0]      select_mask,
  output logic [1:0]       update_write,
  input  logic [31:0]      block_length,
  output logic [FRAME_BITS-1:0] block_frames,
  input  logic             decide_point,
  input  logic [7:0]       decide_second,
  input  logic [1:0]       epoch_word,
  input  logic [7:0]       word_second [2],
  input  logic [1:0]       flip_done,
  input  logic [1:0]       select_done,
  input  logic [1:0]       sequence_error,
  input  logic [1:0]       applied,
  input  logic [1:0]       discarded,
  input  logic [1:0]       loaded,

  input  reg_req_t         reg_req,
  output reg_rsp_t         reg_rsp
);

  // --------------------------------------------------------------------------
  // Staging: seven words per slot, then one write into the spare bank
  // --------------------------------------------------------------------------
  logic        stage_start;
  logic [5:0]  stage_slot;
  logic [2:0]  stage_word;
  logic [31:0] stage_value;
  logic [31:0] words [7];
  logic        holding;
  logic [6:0]  staged_count;

  assign {stage_start, stage_slot, stage_word, stage_value} = stage_data;
  assign stage_pop = stage_avail && !holding;

  always_ff @(posedge clk)
    if (stage_pop && stage_word != 3'd7) words[stage_word] <= stage_value;

  logic [5:0] hold_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      holding      <= 1'b0;
      hold_slot    <= '0;
      staged_count <= '0;
      staged       <= 1'b0;
    end else begin
      staged <= 1'b0;
      if (stage_pop && stage_start) staged_count <= '0;
      if (stage_pop && stage_word == 3'd6) begin
        holding   <= 1'b1;
        hold_slot <= stage_slot;
      end
      if (holding && |stage_grant) begin
        holding      <= 1'b0;
        staged_count <= staged_count + 1'b1;
        staged       <= staged_count == 7'd63;
      end
    end

  assign stage_request  = holding ? {hold_slot[0], !hold_slot[0]} : 2'b00;
  assign stage_position = hold_slot[5:1];

  always_comb begin
    stage_predict.phase = {words[1][15:0], words[0]};
    stage_predict.freq  = {words[3], words[2]};
    stage_predict.rate  = {words[5][15:0], words[4]};
    stage_predict.accel = words[6][ACCEL_BITS-1:0];
  end

  // --------------------------------------------------------------------------
  // Predict flip, sampled once at lane 0's last frame of the second
  // --------------------------------------------------------------------------
  logic       armed_sync;
  logic [1:0] flip_seen;

  sync_bit armed_synchronizer (.clk (clk), .rst_n (rst_n), .d (armed), .q (armed_sync));

  // When the decision point of a second was not seen, after a chan or dsp
  // reset, the flag is sampled instead two cycles after the first epoch word
  // of either lane, and the outcome holds for both lanes. The lanes switch a
  // frame after the epoch word, so the epoch is registered here first and the
  // route from the lanes ends at a flip-flop.
  // A dsp reset after staging clears the count and the bank bits, so the
  // staged bank is no longer the spare one and the flip must not happen
  logic       stage_complete;

  assign stage_complete = staged_count == 7'd64;

  // Registered for the level crossing to ctrl, which drops an arm whose
  // staging a dsp reset has cleared
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) staged_all <= 1'b0;
    else        staged_all <= stage_complete;

  logic       decide_seen, epoch_done, epoch_seen;
  logic [7:0] decide_for, epoch_done_second, epoch_second;
  logic       epoch_first, late_take;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) epoch_seen <= 1'b0;
    else        epoch_seen <= |epoch_word;

  always_ff @(posedge clk) epoch_second <= epoch_word[0] ? word_second[0] : word_second[1];

  assign epoch_first  = epoch_seen && !(epoch_done && epoch_done_second == epoch_second);
  assign late_take    = epoch_first && !flip_decided && armed_sync && stage_complete &&
                        armed_second == epoch_second && !(decide_seen && decide_for == epoch_second);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decide_seen       <= 1'b0;
      decide_for        <= '0;
      epoch_done        <= 1'b0;
      epoch_done_second <= '0;
    end else begin
      if (decide_point) begin
        decide_seen <= 1'b1;
        decide_for  <= decide_second + 8'd1;
      end
      if (epoch_first) begin
        epoch_done        <= 1'b1;
        epoch_done_second <= epoch_second;
      end
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flip_decided <= 1'b0;
      flip_second  <= '0;
      flip_seen    <= '0;
      taken        <= 1'b0;
    end else begin
      taken <= 1'b0;
      if (decide_point) begin
        // armed_second is held by ctrl while the flag is set
        flip_decided <= armed_sync && stage_complete && armed_second == decide_second + 8'd1;
        flip_second  <= armed_second;
        flip_seen    <= '0;
      end else if (late_take) begin
        flip_decided <= 1'b1;
        flip_second  <= armed_second;
        flip_seen    <= '0;
      end else if (epoch_first && flip_decided && flip_second != epoch_second) begin
        // The epoch of the decided flip went by unseen
        flip_decided <= 1'b0;
      end else if (flip_decided) begin
        if ((flip_seen | flip_done) == 2'b11) begin
          flip_decided <= 1'b0;
          taken        <= 1'b1;
        end
        flip_seen <= flip_seen | flip_done;
      end
    end

  // --------------------------------------------------------------------------
  // Selection switch, mask held by chan for the whole second
  // --------------------------------------------------------------------------
  logic [1:0] select_seen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      select_decided <= 1'b0;
      select_second  <= '0;
      select_mask    <= '0;
      select_seen    <= '0;
    end else begin
      if (select_pulse) begin
        select_decided <= 1'b1;
        select_second  <= select_second_in;
        select_mask    <= select_mask_in;
        select_seen    <= '0;
      end else if (stream_lost) begin
        // A chan reset drops the decided switch in the selector as well
        select_decided <= 1'b0;
      end else if (select_decided) begin
        if ((select_seen | select_done) == 2'b11) select_decided <= 1'b0;
        select_seen <= select_seen | select_done;
      end
    end

  // --------------------------------------------------------------------------
  // Updates to the slot's lane
  // --------------------------------------------------------------------------
  assign update_ready = rst_n;
  // Mailboxes have no reset, so an update in reset is dropped here
  assign update_write = update_stb && rst_n ? {update_odd, !update_odd} : 2'b00;

  // --------------------------------------------------------------------------
  // Counters and registers
  // --------------------------------------------------------------------------
  logic [31:0] applied_count, discarded_count, sequence_count, flip_count, update_count;
  logic [1:0]  sequence_seen;

  // A lane's sequence check is counted a cycle later from a register here,
  // since the counters are placed away from the lanes
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) sequence_seen <= '0;
    else        sequence_seen <= sequence_error;

  function automatic logic [31:0] bump(logic [31:0] count, logic [1:0] events);
    logic [32:0] sum;
    sum = {1'b0, count} + {31'd0, events[0]} + {31'd0, events[1]};
    return sum[32] ? '1 : sum[31:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      applied_count   <= '0;
      discarded_count <= '0;
      sequence_count  <= '0;
      flip_count      <= '0;
      update_count    <= '0;
    end else begin
      applied_count   <= bump(applied_count, applied);
      discarded_count <= bump(discarded_count, discarded);
      sequence_count  <= bump(sequence_count, sequence_seen);
      flip_count      <= bump(flip_count, {1'b0, taken});
      update_count    <= bump(update_count, {1'b0, update_stb});
    end

  logic [31:0] read_data;
  logic        refused, block_write;

  // The block length is the detector's. A write that agrees with it is
  // accepted and changes nothing, any other is refused.
  assign block_write = reg_req.stb && reg_req.write && reg_req.address[11:0] == 12'h001 &&
                       reg_req.data == block_length;

  // A block longer than any second has its only boundary at frame 0
  always_ff @(posedge clk)
    block_frames <= block_length == '0 ? FRAME_BITS'(1) :
                    block_length >= 32'(1 << FRAME_BITS) ? '1 : block_length[FRAME_BITS-1:0];

  always_comb begin
    read_data = '0;
    refused   = 1'b0;
    case (reg_req.address[11:0])
      12'h000: read_data = {26'd0, staged_count == 7'd64, holding, select_decided,
                            flip_decided, loaded};
      12'h001: read_data = block_length;
      12'h002: read_data = applied_count;
      12'h003: read_data = discarded_count;
      12'h004: read_data = sequence_count;
      12'h005: read_data = flip_count;
      12'h006: read_data = update_count;
      12'h007: read_data = {25'd0, staged_count};
      default: refused = 1'b1;
    endcase
    if (reg_req.write) refused = !block_write;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reg_rsp <= '0;
    else begin
      reg_rsp.ack   <= reg_req.stb;
      reg_rsp.error <= reg_req.stb && refused;
      reg_rsp.data  <= reg_req.stb && !reg_req.write ? read_data : '0;
    end

endmodule
