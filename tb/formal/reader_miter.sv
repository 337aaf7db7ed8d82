// ============================================================================
// reader_miter.sv : detector reader against its previous revision
// ============================================================================

module reader_miter
  import detector_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  input  logic [3:0]       length_log2,
  input  logic [7:0]       period_length,
  input  logic [63:0]      mask,
  input  logic             handoff,
  input  page_t            handoff_page,
  input  block_status_t    status,
  input  logic [63:0]      present,
  input  logic             waiting,
  input  logic [3:0]       wait_tag,
  input  logic             read_taken,
  input  logic             block_room,
  input  logic [5:0]       finish_slot,
  input  logic             sweep,
  input  logic [5:0]       sweep_slot
);

  // --------------------------------------------------------------------------
  // Both revisions on shared inputs
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic          busy;
    logic [6:0]    status_address;
    logic [5:0]    loop_slot;
    logic          wait_clear;
    logic          read_valid;
    logic [19:0]   read_address;
    logic          block_push;
    block_t        block;
    logic          token_push;
    logic          token_flush;
    logic [12:0]   token_last;
    period_t       finish_period;
    logic          dropped;
  } outputs_t;

  outputs_t base_out, dut_out;

  detector_reader_base base (
    .clk, .rst_n, .restart, .length_log2, .period_length, .mask,
    .handoff, .handoff_page, .busy (base_out.busy), .status_address (base_out.status_address),
    .status, .present,
    .loop_slot (base_out.loop_slot), .waiting, .wait_tag, .wait_clear (base_out.wait_clear),
    .read_valid (base_out.read_valid), .read_address (base_out.read_address), .read_taken,
    .block_push (base_out.block_push), .block (base_out.block),
    .token_push (base_out.token_push), .token_flush (base_out.token_flush),
    .token_last (base_out.token_last), .block_room,
    .finish_slot, .finish_period (base_out.finish_period),
    .sweep, .sweep_slot, .dropped (base_out.dropped)
  );

  detector_reader dut (
    .clk, .rst_n, .restart, .length_log2, .period_length, .mask,
    .handoff, .handoff_page, .busy (dut_out.busy), .status_address (dut_out.status_address),
    .status, .present,
    .loop_slot (dut_out.loop_slot), .waiting, .wait_tag, .wait_clear (dut_out.wait_clear),
    .read_valid (dut_out.read_valid), .read_address (dut_out.read_address), .read_taken,
    .block_push (dut_out.block_push), .block (dut_out.block),
    .token_push (dut_out.token_push), .token_flush (dut_out.token_flush),
    .token_last (dut_out.token_last), .block_room,
    .finish_slot, .finish_period (dut_out.finish_period),
    .sweep, .sweep_slot, .dropped (dut_out.dropped)
  );

  // --------------------------------------------------------------------------
  // Start in reset, with equal contents in every flop and RAM without reset
  // --------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_n);
      assume (base.remaining == dut.remaining);
      assume (base.present_left == dut.present_left);
      assume (base.slot_present == dut.slot_present);
      assume (base.take_held == dut.take_held);
      assume (base.first_held == dut.first_held);
    end

  // The other flops are assumed equal at the start and asserted equal after
  `define SAME(name) \
    begin \
      if (!started) assume (base.name == dut.name); \
      assert (base.name == dut.name); \
    end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_comb assert (base_out == dut_out);

  // --------------------------------------------------------------------------
  // Invariants for the induction
  // --------------------------------------------------------------------------
  // Every flop common to both revisions is equal, except the scan copies and
  // the decision inputs that follow them, which may differ where they are not
  // read. A pending step in the new revision leaves its copies one shift
  // behind the previous revision's.
  // State encoding of the reader, in declaration order
  localparam logic [3:0] IDLE   = 4'd0,
                         LOAD   = 4'd1,
                         SCAN   = 4'd2,
                         DECIDE = 4'd4,
                         ACT    = 4'd5,
                         PUSH   = 4'd6,
                         ISSUE  = 4'd7,
                         NEXT   = 4'd8;

  logic [3:0] state;
  logic       scan_state, decide_state;

  assign state        = base.state;
  assign scan_state   = state != IDLE;
  assign decide_state = state inside {DECIDE, ACT, PUSH, ISSUE, NEXT};

  always_comb begin
    `SAME(state)
    `SAME(page)
    `SAME(slot)
    `SAME(sample)
    `SAME(any)
    `SAME(block)
    `SAME(points_last)
    `SAME(period)
    `SAME(finish_period)
    `SAME(period_held)
    `SAME(slot_status)
    `SAME(slot_waiting)
    `SAME(slot_wait_tag)
    `SAME(waiting_held)

    if (scan_state)
      assert (base.remaining == (dut.step_pending ? dut.remaining >> 1 : dut.remaining));
    if (scan_state && state != LOAD)
      assert (base.present_left == (dut.step_pending ? dut.present_left >> 1 : dut.present_left));
    if (scan_state && state != LOAD && state != SCAN)
      assert (base.slot_present == dut.slot_present);
    if (decide_state) begin
      assert (base.take_held == dut.take_held);
      assert (base.first_held == dut.first_held);
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_period
    always_comb begin
      `SAME(periods[entry])
    end
  end

endmodule
