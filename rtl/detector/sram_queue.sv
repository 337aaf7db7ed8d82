// ============================================================================
// sram_queue.sv : eight-entry SRAM access queue, staged write, two output registers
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
  // the RAM cells. Two output registers are filled from the RAM in turn and
  // read in turn. A fetch is decided from flip-flops alone, an entry stored
  // and an output register free, so the reader's pop reaches the output
  // stage's read slot and counts but not the RAM's read pointer, and the head
  // reaches the request registers from flip-flops. With one entry waiting in
  // the output stage a fetch follows every pop, so a burst leaves at one entry
  // a cycle. An entry can leave three cycles after its push. Occupancy is a
  // thermometer code, counted over the whole queue for full, over the entries
  // stored in the RAM for the fetch and over the output registers for empty,
  // so no flag waits on pointer arithmetic.
  function automatic logic [7:0] step(logic [7:0] count, logic up, logic down);
    if (up && !down) return {count[6:0], 1'b1};
    if (down && !up) return {1'b0, count[7:1]};
    return count;
  endfunction

  logic [WIDTH-1:0] memory [8];
  logic [WIDTH-1:0] staged;
  logic [WIDTH-1:0] out0, out1;     // flip-flops, not a memory
  logic [2:0]       write_pointer, read_pointer, slot;
  logic             store, fetch, out_write, out_read;
  logic [1:0]       ready;
  logic [7:0]       used, held;

  assign fetch = held[0] && !ready[1];

  always_ff @(posedge clk) begin
    staged <= push_data;
    slot   <= write_pointer;
    if (store) memory[slot] <= staged;
    if (fetch && !out_write) out0 <= memory[read_pointer];
    if (fetch &&  out_write) out1 <= memory[read_pointer];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store         <= 1'b0;
      out_write     <= 1'b0;
      out_read      <= 1'b0;
      ready         <= '0;
      used          <= '0;
      held          <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      store         <= 1'b0;
      out_write     <= 1'b0;
      out_read      <= 1'b0;
      ready         <= '0;
      used          <= '0;
      held          <= '0;
    end else begin
      if (push) write_pointer <= write_pointer + 1'b1;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        out_write    <= !out_write;
      end
      if (pop) out_read <= !out_read;
      store <= push;
      if (fetch && !pop)      ready <= {ready[0], 1'b1};
      else if (pop && !fetch) ready <= {1'b0, ready[1]};
      used <= step(used, push, pop);
      held <= step(held, store, fetch);
    end

  assign head     = out_read ? out1 : out0;
  assign full     = used[7];
  assign empty    = !ready[0];
  assign occupied = used[0];

endmodule
