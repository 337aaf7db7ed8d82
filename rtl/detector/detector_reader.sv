// ============================================================================
// detector_reader.sv : corner-turn reader and accumulation periods
// ============================================================================

module detector_reader
  import detector_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic [3:0]       length_log2,
  input  logic [7:0]       period_length,
  input  logic [63:0]      mask,

  // Page from the writer
  input  logic             handoff,
  input  page_t            handoff_page,
  output logic             busy,
  output logic [6:0]       status_address,
  input  block_status_t    status,
  input  logic [63:0]      present,

  // Loop state of the slot in hand
  output logic [5:0]       loop_slot,
  input  logic             waiting,
  input  logic [3:0]       wait_tag,
  output logic             wait_clear,

  // SRAM A reads
  output logic             read_valid,
  output logic [19:0]      read_address,
  input  logic             read_taken,

  // Blocks to transform
  output logic             block_push,
  output block_t           block,
  output logic             token_push,
  output logic             token_flush,
  output logic [12:0]      token_last,
  input  logic             block_room,

  // Period table, read by the finishing step
  input  logic [5:0]       finish_slot,
  output period_t          finish_period,

  // Sweep of the table after a restart
  input  logic             sweep,
  input  logic [5:0]       sweep_slot,
  output logic             dropped
);

  // --------------------------------------------------------------------------
  // Period table
  // --------------------------------------------------------------------------
  period_t     periods [64];
  period_t     period, period_write;
  logic [5:0]  table_address;
  logic        table_write;

  always_ff @(posedge clk) begin
    if (table_write) periods[table_address] <= period_write;
    period <= periods[table_address];
  end

  always_ff @(posedge clk)
    finish_period <= periods[finish_slot];

  // --------------------------------------------------------------------------
  // Page scan
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {IDLE, LOAD, SCAN, FETCH, DECIDE, ACT, PUSH, ISSUE, NEXT, FLUSH} state_t;
  state_t      state;
  page_t       page;
  logic [5:0]  slot;
  logic [12:0] sample;
  logic        any, take_block;
  logic [63:0] remaining, present_left;
  logic        slot_step;
  logic        first, last, invalid;
  logic [12:0] points_last;
  period_t     next_period;

  // The length changes only during a restart, so its derived value is registered
  always_ff @(posedge clk) points_last <= 13'((1 << length_log2) - 1);

  // Inputs of the decision, taken in FETCH while the slot is steady
  block_status_t slot_status;
  logic          slot_present, slot_waiting;
  logic [3:0]    slot_wait_tag;

  // The period entry leaves the block RAM into a flop before the decision
  period_t period_held;

  // The mask and present bits still to scan shift down with the slot, so the
  // scan reads bit 0 of local registers instead of selecting among 64 bits.
  // The mask changes only with a restart, which returns the scan to IDLE, and
  // the present bits of a page only after it has been read.
  //
  // The 128 flops shift a cycle after the step that moves them, on a
  // registered copy of it, so the step decision is not shared with their
  // enables across the unit. A step still to be applied is taken into account
  // where the bits are read: bit 1 then names the slot in hand. IDLE and LOAD
  // follow no step, so a load never meets a pending shift.
  logic step_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)        step_pending <= 1'b0;
    else if (restart)  step_pending <= 1'b0;
    else               step_pending <= slot_step;

  logic remaining_now, present_now;

  assign remaining_now = step_pending ? remaining[1] : remaining[0];
  assign present_now   = step_pending ? present_left[1] : present_left[0];

  always_ff @(posedge clk) begin
    period_held   <= period;
    slot_status   <= status;
    slot_present  <= present_now;
    slot_waiting  <= waiting;
    slot_wait_tag <= wait_tag;
  end

  always_ff @(posedge clk)
    if (state == IDLE)
      remaining <= mask;
    else if (step_pending)
      remaining <= remaining >> 1;

  always_ff @(posedge clk)
    if (state == LOAD)
      present_left <= present;
    else if (step_pending)
      present_left <= present_left >> 1;

  assign status_address = {page.page, slot};
  assign loop_slot      = slot;

  // Decision for the block of this slot, registered and acted on in the next
  // cycle, because the slot step and the loop's wait flags load 192 flops
  // across the unit. The period entry is built in ACT from the registered
  // choice, so the choice reaches the entry's 80 bits through one mux.
  logic        take_held, first_held, waiting_held;

  always_comb begin
    take_block = 1'b0;
    first      = 1'b0;
    if (slot_present && !slot_status.straddle
        && !(slot_waiting && slot_status.tag == slot_wait_tag)) begin
      take_block = 1'b1;
      first      = !period_held.active || slot_status.tag != period_held.tag;
    end
  end

  always_ff @(posedge clk) begin
    take_held    <= take_block;
    waiting_held <= slot_waiting;
    first_held   <= first;
  end

  always_comb begin
    next_period = period_held;
    last        = 1'b0;
    invalid     = slot_status.invalid || !slot_status.complete || page.lost;
    if (!slot_present) begin
      if (period_held.active) next_period.invalid = 1'b1;
    end else if (slot_status.straddle) begin
      next_period.active = 1'b0;
    end else if (take_held) begin
      if (first_held) begin
        next_period.number     = period_held.started ? period_held.number + 1'b1 : '0;
        next_period.started    = 1'b1;
        next_period.tag        = slot_status.tag;
        next_period.count      = 8'd1;
        next_period.invalid    = invalid;
        next_period.second     = page.second;
        next_period.start      = page.start;
        next_period.start_time = page.start_time;
      end else begin
        next_period.count      = period_held.count + 1'b1;
        next_period.invalid    = period_held.invalid || invalid;
      end
      last = next_period.count == period_length;
      next_period.active = !last;
    end
  end

  always_comb begin
    table_address = sweep ? sweep_slot : slot;
    table_write   = sweep || state == ACT;
    period_write  = sweep ? '0 : next_period;
  end

  assign wait_clear = state == ACT && take_held && waiting_held;
  assign dropped    = state == ACT && slot_present && slot_status.straddle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state  <= IDLE;
      page   <= '0;
      slot   <= '0;
      sample <= '0;
      any    <= 1'b0;
      block  <= '0;
    end else if (restart) begin
      state  <= IDLE;
      any    <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (handoff) begin
            page  <= handoff_page;
            slot  <= '0;
            any   <= 1'b0;
            state <= LOAD;
          end
        LOAD:
          state <= SCAN;
        SCAN:
          if (remaining_now)       state <= FETCH;
          else if (slot == 6'd63)  state <= state_t'(any ? FLUSH : IDLE);
          else                     slot  <= slot + 1'b1;
        FETCH:
          state <= DECIDE;
        DECIDE:
          state <= ACT;
        ACT: begin
          block <= {slot, first_held, last, page.end_time, page.second, page.start, page.last};
          if (take_held) begin
            any   <= 1'b1;
            state <= PUSH;
          end else if (slot == 6'd63) begin
            state <= state_t'(any ? FLUSH : IDLE);
          end else begin
            slot  <= slot + 1'b1;
            state <= SCAN;
          end
        end
        PUSH:
          if (block_room) begin
            sample <= '0;
            state  <= ISSUE;
          end
        ISSUE:
          if (read_taken) begin
            sample <= sample + 1'b1;
            if (sample == points_last) state <= state_t'(slot == 6'd63 ? FLUSH : NEXT);
          end
        // The slot steps in a cycle of its own, away from the SRAM handshake
        NEXT: begin
          slot  <= slot + 1'b1;
          state <= SCAN;
        end
        FLUSH:
          if (block_room) state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end

  // The copies shift on every step of the scan, also past slot 63, which
  // keeps the slot counter out of the enable of their 128 flops. Past slot 63
  // the scan leaves for FLUSH or IDLE, and both copies are reloaded before the
  // next page.
  assign slot_step    = (state == SCAN && !remaining_now)
                        || (state == ACT && !take_held)
                        || state == NEXT;

  assign busy         = state != IDLE;
  assign read_valid   = state == ISSUE;
  assign read_address = {page.page, sample, slot};
  assign block_push   = state == PUSH && block_room;
  assign token_push   = (state == PUSH || state == FLUSH) && block_room;
  assign token_flush  = state == FLUSH;
  assign token_last   = page.last;

endmodule
