// ============================================================================
// predict_scheduler.sv : predict table, arm and staging (ctrl)
// ============================================================================

module predict_scheduler
  import olr_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] tod_second,
  input  logic        tod_known,
  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp,

  output logic        stage_write,
  output logic [41:0] stage_data,
  input  logic        stage_ready,
  input  logic        staged,
  input  logic        taken,
  input  logic        lanes_loaded,
  input  logic        staged_all,

  output logic        armed,
  output logic [7:0]  armed_second
);

  // Nominal ctrl cycles in one second and the last cycle of second S-1 at
  // which the armed flag may still rise. The guard of one eighth of a second
  // covers the ctrl oscillator error and the lane pipeline latency.
  localparam int CYCLES_PER_SECOND = SAMPLES_PER_SECOND / 4;
  localparam int DEADLINE          = CYCLES_PER_SECOND - CYCLES_PER_SECOND / 8;
  localparam int STAGE_BUDGET      = 2048;
  localparam int ARM_LIMIT         = DEADLINE - STAGE_BUDGET;

  // --------------------------------------------------------------------------
  // Time within the second
  // --------------------------------------------------------------------------
  // The count reads 0 in the cycle in which the time of day steps, so no arm
  // rule pairs the new second with the last count of the second before
  logic [31:0] last_second;
  logic [31:0] cycle_count, cycle_in_second;
  logic        second_step, below_arm_limit, below_deadline;

  assign second_step     = tod_second != last_second;
  assign cycle_in_second = second_step ? '0 : cycle_count;
  assign below_arm_limit = second_step || cycle_count < 32'(ARM_LIMIT);
  assign below_deadline  = second_step || cycle_count < 32'(DEADLINE);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_second <= '0;
      cycle_count <= '0;
    end else begin
      last_second <= tod_second;
      if (second_step)            cycle_count <= 32'd1;
      else if (cycle_count != '1) cycle_count <= cycle_count + 1'b1;
    end

  // --------------------------------------------------------------------------
  // Arm state
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {IDLE, STAGING, WAIT_STAGED, ARMED, COPY} state_t;

  state_t      state;
  logic [31:0] arm_second = '0, effect_second = '0;
  logic [31:0] target_second;
  logic        refused_late, staging_late, missed;
  logic [31:0] arm_ahead, now_ahead;
  logic        arm_request, arm_accept, recover_start;
  logic        before_deadline;
  logic        recovering, staged_seen;
  logic [15:0] recoveries;

  assign arm_ahead   = reg_req.data - tod_second;
  assign now_ahead   = target_second - tod_second;
  assign arm_request = reg_req.stb && reg_req.write && reg_req.address[11:0] == 12'h001;
  // A host arm is also taken while a recovery arm is outstanding: one for the
  // same second replaces it, one for a later second waits for it to end
  logic        host_waiting;
  logic [31:0] host_second;
  logic        before_recovery, recovery_open;

  assign before_recovery = reg_req.data - target_second >= 32'h8000_0000;
  assign recovery_open   = recovering && (state == STAGING || state == WAIT_STAGED || state == ARMED) &&
                           !host_waiting && !before_recovery;
  assign arm_accept  = rst_n && arm_request && (state == IDLE && !host_waiting || recovery_open) &&
                       tod_known && arm_ahead != 32'd0 && !arm_ahead[31] &&
                       (arm_ahead != 32'd1 || below_arm_limit);
  assign before_deadline = tod_known && now_ahead != 32'd0 && !now_ahead[31] &&
                           (now_ahead != 32'd1 || below_deadline);

  // Staging read-out: 64 slots of seven words
  logic [5:0] stage_slot;
  logic [2:0] stage_word;
  logic       stage_fetched, stage_done;

  // Copy of the armed table into the kept table once it is taken
  logic [8:0] copy_address;
  logic       copy_fetched;

  // Kept table, the predicts in force advanced to the coming epoch
  logic        kept_valid = 1'b0, kept_open = 1'b0;
  logic [31:0] kept_second = '0;
  logic        kept_usable, kept_ready, kept_behind, step_idle, step_start, step_done;

  assign kept_usable = kept_valid && !kept_open && tod_known;
  assign kept_ready  = kept_usable && kept_second == tod_second + 32'd1;
  assign kept_behind = kept_usable && (kept_second - tod_second - 32'd1) >= 32'h8000_0000;

  assign recover_start = rst_n && state == IDLE && !host_waiting && !arm_request && kept_ready && step_idle &&
                         !lanes_loaded && below_arm_limit;

  // The armed second and the second of the table in force are kept through a
  // ctrl reset. The arm itself is lost, since the time of day it is checked
  // against and the staging words in flight are cleared with the same reset.
  // An arm is accepted only out of reset, and the state is held in IDLE
  // while in reset, so neither register changes then.
  always_ff @(posedge clk)
    if (arm_accept) arm_second <= reg_req.data;
    else if (state == ARMED && taken) effect_second <= target_second;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= IDLE;
      refused_late  <= 1'b0;
      staging_late  <= 1'b0;
      missed        <= 1'b0;
      stage_slot    <= '0;
      stage_word    <= '0;
      stage_fetched <= 1'b0;
      stage_done    <= 1'b0;
      target_second <= '0;
      recovering    <= 1'b0;
      staged_seen   <= 1'b0;
      recoveries    <= '0;
      armed         <= 1'b0;
      host_waiting  <= 1'b0;
      host_second   <= '0;
      copy_address  <= '0;
      copy_fetched  <= 1'b0;
    end else begin
      if (arm_request) refused_late <= !arm_accept;

      case (state)
        IDLE:
          if (host_waiting || arm_accept || recover_start) begin
            state         <= STAGING;
            target_second <= host_waiting ? host_second : arm_accept ? reg_req.data : kept_second;
            recovering    <= !host_waiting && !arm_accept;
            host_waiting  <= 1'b0;
            stage_slot    <= '0;
            stage_word    <= '0;
            stage_fetched <= 1'b0;
            if (arm_accept) begin
              staging_late <= 1'b0;
              missed       <= 1'b0;
              stage_done   <= 1'b0;
            end
          end

        // A recovery arm that cannot finish staging, because dsp is still
        // in reset, ends quietly and is tried again in the next second
        STAGING:
          if (!before_deadline) begin
            state        <= IDLE;
            staging_late <= staging_late || !recovering;
          end else if (!stage_fetched) begin
            stage_fetched <= 1'b1;
          end else if (stage_ready) begin
            stage_fetched <= 1'b0;
            if (stage_word == 3'd6) begin
              stage_word <= '0;
              stage_slot <= stage_slot + 1'b1;
              if (stage_slot == 6'd63) state <= WAIT_STAGED;
            end else
              stage_word <= stage_word + 1'b1;
          end

        WAIT_STAGED:
          if (!before_deadline) begin
            state        <= IDLE;
            staging_late <= staging_late || !recovering;
          end else if (staged) begin
            state       <= ARMED;
            armed       <= 1'b1;
            stage_done  <= stage_done || !recovering;
            staged_seen <= 1'b0;
          end

        // A dsp reset after staging clears the lanes' staging, and the table
        // can no longer be taken
        ARMED: begin
          if (staged_all) staged_seen <= 1'b1;
          if (taken) begin
            state        <= state_t'(recovering ? IDLE : COPY);
            armed        <= 1'b0;
            copy_address <= '0;
            copy_fetched <= 1'b0;
            if (recovering && recoveries != '1) recoveries <= recoveries + 1'b1;
          end else if (tod_known && now_ahead[31] || staged_seen && !staged_all) begin
            state  <= IDLE;
            armed  <= 1'b0;
            missed <= missed || !recovering;
          end
        end

        // The taken table becomes the kept table, once a step in progress ends
        COPY:
          if (step_idle) begin
            copy_address <= copy_address + 1'b1;
            copy_fetched <= 1'b1;
            if (copy_fetched && copy_address == '0) state <= IDLE;
          end

        default: begin
          state <= IDLE;
          armed <= 1'b0;
        end
      endcase

      // No flip of the recovery can be decided yet, since a host arm for its
      // second comes before D - 2,048 and the decision point after D
      if (arm_accept && state != IDLE) begin
        staging_late <= 1'b0;
        missed       <= 1'b0;
        stage_done   <= 1'b0;
        if (reg_req.data == target_second) begin
          state         <= STAGING;
          armed         <= 1'b0;
          recovering    <= 1'b0;
          stage_slot    <= '0;
          stage_word    <= '0;
          stage_fetched <= 1'b0;
        end else begin
          host_waiting <= 1'b1;
          host_second  <= reg_req.data;
        end
      end
    end

  // The flag crosses to dsp, so it is a flip-flop set and cleared with the
  // state, never a decode of it
  assign armed_second = target_second[7:0];

  // --------------------------------------------------------------------------
  // Predict table, 64 slots of eight words
  // --------------------------------------------------------------------------
  logic [31:0] table_ram [512];
  logic [31:0] table_read;
  logic [8:0]  table_address;
  logic        table_space, host_write;

  // All 0 when the device is configured
  initial
    for (int word = 0; word < 512; word++) table_ram[word] = '0;

  // The table has no reset, so its write is gated by the reset level to keep
  // a request in reset, which gets no acknowledge, from changing it
  assign table_space   = reg_req.address[11:9] == 3'b001;
  assign host_write    = rst_n && reg_req.stb && reg_req.write && table_space && !host_waiting &&
                         (state == IDLE || recovering && state != COPY) &&
                         reg_req.address[2:0] != 3'd7;
  assign table_address = state == STAGING && !recovering ? {stage_slot, stage_word} :
                         state == COPY                  ? copy_address : reg_req.address[8:0];

  always_ff @(posedge clk) begin
    if (host_write) table_ram[reg_req.address[8:0]] <= reg_req.data;
    table_read <= table_ram[table_address];
  end

  // --------------------------------------------------------------------------
  // Kept table and its one-second step
  // --------------------------------------------------------------------------
  // The step adds the terms of one second of N samples to every slot:
  // phase += (256 N F + C(N,2) R + C(N,3) A) / 2^24, frequency += (N R +
  // C(N,2) A) / 2^8, rate += N A, all modulo their widths. The products are
  // formed bit-serially in Horner form, one bit a cycle from the top.
  localparam int          FRAMES      = SAMPLES_PER_SECOND / 128;
  localparam logic [71:0] N1          = 72'(FRAMES);
  localparam logic [71:0] N2          = N1 * (N1 - 72'd1) / 72'd2;
  localparam logic [71:0] N3          = N1 * (N1 - 72'd1) * (N1 - 72'd2) / 72'd6;

  function automatic int width_of(logic [71:0] value);
    int width = 0;
    for (int k = 0; k < 72; k++) if (value[k]) width = k + 1;
    return width;
  endfunction

  localparam int STEP_CYCLES = width_of(N2) > 20 ? width_of(N2) : 20;

  logic [31:0] kept_ram [512];
  logic [31:0] kept_read;
  logic [8:0]  kept_read_address, kept_write_address;
  logic [31:0] kept_write_data;
  logic        kept_write;

  // All 0 when the device is configured
  initial
    for (int word = 0; word < 512; word++) kept_ram[word] = '0;

  typedef enum logic [1:0] {STEP_IDLE, STEP_READ, STEP_RUN, STEP_WRITE} step_state_t;

  step_state_t        step_state;
  logic [5:0]         step_slot;
  logic [3:0]         step_word;
  logic [6:0]         step_bit;
  logic [47:0]        step_phase;
  logic [63:0]        step_freq;
  logic signed [47:0] step_rate;
  logic signed [19:0] step_accel;
  logic [71:0]        sum_phase, sum_freq, rate_wide;
  logic [47:0]        sum_rate;

  assign step_idle  = step_state == STEP_IDLE;
  // The top acceleration bit weighs -2^19, so its terms are the negated constants
  logic        accel_bit, accel_top;
  logic [71:0] accel_phase, accel_freq;
  logic [47:0] accel_rate;

  assign accel_top   = step_bit == 7'd19;
  assign accel_bit   = step_bit < 7'd20 && step_accel[step_bit[4:0]];
  assign accel_phase = accel_top ? -N3 : N3;
  assign accel_freq  = accel_top ? -N2 : N2;
  assign accel_rate  = accel_top ? -N1[47:0] : N1[47:0];

  assign rate_wide  = {{24{step_rate[47]}}, step_rate};
  // No step while a table waits to be taken or copied, so the copy starts at once
  assign step_start = rst_n && step_idle && kept_behind && state != COPY && state != ARMED &&
                      !(state != IDLE && recovering);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      step_state <= STEP_IDLE;
      step_slot  <= '0;
      step_word  <= '0;
      step_bit   <= '0;
      sum_phase  <= '0;
      sum_freq   <= '0;
      sum_rate   <= '0;
    end else
      case (step_state)
        STEP_IDLE:
          if (step_start) begin
            step_state <= STEP_READ;
            step_slot  <= '0;
            step_word  <= '0;
          end

        // Seven words, the first one cycle after its address
        STEP_READ: begin
          step_word <= step_word + 1'b1;
          if (step_word == 4'd7) begin
            step_state <= STEP_RUN;
            step_bit   <= 7'(STEP_CYCLES - 1);
            sum_phase  <= '0;
            sum_freq   <= '0;
            sum_rate   <= '0;
          end
        end

        STEP_RUN: begin
          sum_phase <= (sum_phase << 1)
                     + (N1[step_bit] ? {step_freq, 8'd0} : 72'd0)
                     + (N2[step_bit] ? rate_wide         : 72'd0)
                     + (accel_bit    ? accel_phase       : 72'd0);
          sum_freq  <= (sum_freq << 1)
                     + (N1[step_bit] ? rate_wide         : 72'd0)
                     + (accel_bit    ? accel_freq        : 72'd0);
          sum_rate  <= (sum_rate << 1)
                     + (accel_bit    ? accel_rate        : 48'd0);
          step_bit <= step_bit - 1'b1;
          if (step_bit == '0) begin
            step_state <= STEP_WRITE;
            step_word  <= '0;
          end
        end

        STEP_WRITE: begin
          step_word <= step_word + 1'b1;
          if (step_word == 4'd6) begin
            step_word <= '0;
            step_slot <= step_slot + 1'b1;
            step_state <= step_state_t'(step_slot == 6'd63 ? STEP_IDLE : STEP_READ);
          end
        end

        default: step_state <= STEP_IDLE;
      endcase

  assign step_done = step_state == STEP_WRITE && step_word == 4'd6 && step_slot == 6'd63;

  // Words of the slot being stepped
  always_ff @(posedge clk)
    if (step_state == STEP_READ)
      case (step_word)
        4'd1: step_phase[31:0]  <= kept_read;
        4'd2: step_phase[47:32] <= kept_read[15:0];
        4'd3: step_freq[31:0]   <= kept_read;
        4'd4: step_freq[63:32]  <= kept_read;
        4'd5: step_rate[31:0]   <= kept_read;
        4'd6: step_rate[47:32]  <= kept_read[15:0];
        4'd7: step_accel        <= kept_read[19:0];
        default: ;
      endcase

  logic [47:0] next_phase, next_rate;
  logic [63:0] next_freq;

  assign next_phase = step_phase + sum_phase[71:24];
  assign next_freq  = step_freq + sum_freq[71:8];
  assign next_rate  = step_rate + sum_rate;

  always_comb
    case (step_word[2:0])
      3'd0:    kept_write_data = next_phase[31:0];
      3'd1:    kept_write_data = {16'd0, next_phase[47:32]};
      3'd2:    kept_write_data = next_freq[31:0];
      3'd3:    kept_write_data = next_freq[63:32];
      3'd4:    kept_write_data = next_rate[31:0];
      3'd5:    kept_write_data = {16'd0, next_rate[47:32]};
      default: kept_write_data = {12'd0, step_accel};
    endcase

  // Kept table port use: staging and the step read, the copy and the step write
  assign kept_read_address  = state == STAGING && recovering ? {stage_slot, stage_word}
                                                             : {step_slot, step_word[2:0]};
  assign kept_write         = state == COPY && copy_fetched || step_state == STEP_WRITE;
  assign kept_write_address = state == COPY ? copy_address - 9'd1 : {step_slot, step_word[2:0]};

  always_ff @(posedge clk) begin
    if (kept_write)
      kept_ram[kept_write_address] <= state == COPY ? table_read : kept_write_data;
    kept_read <= kept_ram[kept_read_address];
  end

  // The kept table and its second have no reset. A copy or a step cut by a
  // ctrl reset leaves kept_open set, and the table is then dropped. Both
  // engines are held idle in reset, so nothing else changes then.
  always_ff @(posedge clk)
    if (state == COPY && step_idle && !kept_open) begin
      kept_open  <= 1'b1;
      kept_valid <= 1'b0;
    end else if (state == COPY && copy_fetched && copy_address == '0) begin
      kept_open   <= 1'b0;
      kept_valid  <= 1'b1;
      kept_second <= target_second;
    end else if (step_start) begin
      kept_open <= 1'b1;
    end else if (step_done) begin
      kept_open   <= 1'b0;
      kept_second <= kept_second + 32'd1;
    end else if (kept_open && step_idle && state != COPY) begin
      kept_open  <= 1'b0;
      kept_valid <= 1'b0;
    end else if (kept_usable && !kept_ready && !kept_behind && step_idle) begin
      kept_valid <= 1'b0;
    end

  assign stage_write = state == STAGING && stage_fetched && before_deadline;
  assign stage_data  = {stage_slot == '0 && stage_word == '0, stage_slot, stage_word,
                        recovering ? kept_read : table_read};

  // --------------------------------------------------------------------------
  // Register access, one cycle later for the table read
  // --------------------------------------------------------------------------
  logic        pending_read;
  logic [31:0] read_data;
  logic        refused, table_busy;

  assign table_busy = state == STAGING && !recovering || state == COPY;


  always_comb begin
    read_data = '0;
    refused   = 1'b0;
    case (reg_req.address[11:0])
      12'h000: read_data = {24'd0, recovering && state != IDLE, kept_valid, stage_done, missed,
                            staging_late, refused_late, state == ARMED && !recovering,
                            (state == STAGING || state == WAIT_STAGED) && !recovering};
      12'h001: read_data = arm_second;
      12'h002: read_data = effect_second;
      12'h003: read_data = cycle_in_second;
      12'h004: read_data = kept_second;
      12'h005: read_data = {16'd0, recoveries};
      default: refused = !table_space;
    endcase
    if (reg_req.write)
      refused = reg_req.address[11:0] == 12'h001 ? !arm_accept : !host_write;
  end

  // Table reads wait one cycle for the block RAM and are refused while the
  // table is staged or copied
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_rsp      <= '0;
      pending_read <= 1'b0;
    end else begin
      pending_read <= reg_req.stb && !reg_req.write && table_space && !table_busy;
      reg_rsp      <= '0;
      if (pending_read) begin
        reg_rsp.ack  <= 1'b1;
        reg_rsp.data <= table_read;
      end else if (reg_req.stb && !(table_space && !reg_req.write && !table_busy)) begin
        reg_rsp.ack   <= 1'b1;
        reg_rsp.error <= refused || (table_space && !reg_req.write && table_busy);
        reg_rsp.data  <= reg_req.write ? '0 : read_data;
      end
    end

endmodule
