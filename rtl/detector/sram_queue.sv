// ============================================================================
// sram_queue.sv : eight-entry SRAM access queue, staged write, registered head
// ============================================================================

module sram_queue #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             full,
  output logic             empty,
  output logic             occupied
);

  // The RAM is written one cycle after the push, from a staging register, so
  // the push reaches only the pointer and flags and never the write enables of
  // the RAM cells. The head is a register loaded from the RAM while it is
  // empty or leaving, so the RAM's read ends at flip-flops placed with it and
  // the head reaches the request registers from a flip-flop. An entry can
  // leave three cycles after its push. Occupancy is a thermometer code,
  // counted once over the whole queue for full and once over the entries
  // stored in the RAM for the head's load, so neither flag waits on pointer
  // arithmetic.
  function automatic logic [7:0] step(logic [7:0] count, logic up, logic down);
    if (up && !down) return {count[6:0], 1'b1};
    if (down && !up) return {1'b0, count[7:1]};
    return count;
  endfunction

  logic [WIDTH-1:0] memory [8];
  logic [WIDTH-1:0] staged;
  logic [2:0]       write_pointer, read_pointer, slot;
  logic             store, fetch, head_valid;
  logic [7:0]       used, held;

  assign fetch = held[0] && (!head_valid || pop);

  always_ff @(posedge clk) begin
    staged <= push_data;
    slot   <= write_pointer;
    if (store) memory[slot] <= staged;
    if (fetch) head <= memory[read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store         <= 1'b0;
      head_valid    <= 1'b0;
      used          <= '0;
      held          <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store         <= 1'b0;
      head_valid    <= 1'b0;
      used          <= '0;
      held          <= '0;
    end else begin
      if (push)  write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer  <= read_pointer + 1'b1;
      store      <= push;
      head_valid <= fetch || (head_valid && !pop);
      used       <= step(used, push, pop);
      held       <= step(held, store, fetch);
    end

  assign full     = used[7];
  assign empty    = !head_valid;
  assign occupied = used[0];

endmodule
