// ============================================================================
// detector_ram_fifo.sv : block RAM first-word fall-through FIFO
// ============================================================================

module detector_ram_fifo #(
  parameter int WIDTH      = 8,
  parameter int DEPTH_LOG2 = 7
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  input  logic                push,
  input  logic [WIDTH-1:0]    push_data,
  output logic                full,

  input  logic                pop,
  output logic [WIDTH-1:0]    pop_data,
  output logic                empty,
  output logic [DEPTH_LOG2+1:0] level
);

  localparam logic [DEPTH_LOG2:0] DEPTH = (DEPTH_LOG2+1)'(2**DEPTH_LOG2);

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  // The block RAM output register feeds two fabric registers at the head. The
  // RAM read is decided from registered levels alone, so a pop never reaches
  // the RAM enable or its pointer.
  logic [WIDTH-1:0]    memory [2**DEPTH_LOG2];
  logic [WIDTH-1:0]    read_word;
  logic [WIDTH-1:0]    head [2];
  logic [DEPTH_LOG2:0] write_pointer, read_pointer, stored;
  logic [1:0]          head_level;
  logic                stored_empty, stored_full, word_valid;
  logic                do_push, do_pop, move, fetch;

  assign stored   = write_pointer - read_pointer;
  assign do_push  = push && !stored_full;
  assign do_pop   = pop && head_level != '0;
  assign move     = word_valid && head_level != 2'd2;
  assign fetch    = !stored_empty && (!word_valid || head_level != 2'd2);

  assign full     = stored_full;
  assign empty    = head_level == '0;
  assign pop_data = head[0];

  always_ff @(posedge clk) begin
    if (do_push) memory[write_pointer[DEPTH_LOG2-1:0]] <= push_data;
    if (fetch)   read_word <= memory[read_pointer[DEPTH_LOG2-1:0]];

    if (do_pop) head[0] <= head[1];
    if (move) begin
      if (head_level == '0 || (head_level == 2'd1 && do_pop)) head[0] <= read_word;
      else                                                    head[1] <= read_word;
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and flags
  // --------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_empty  <= 1'b1;
      stored_full   <= 1'b0;
      word_valid    <= 1'b0;
      head_level    <= '0;
      level         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored_empty  <= 1'b1;
      stored_full   <= 1'b0;
      word_valid    <= 1'b0;
      head_level    <= '0;
      level         <= '0;
    end else begin
      if (do_push) write_pointer <= write_pointer + 1'b1;
      if (fetch)   read_pointer  <= read_pointer + 1'b1;

      if (do_push && !fetch) begin
        stored_empty <= 1'b0;
        stored_full  <= stored == DEPTH - 1'b1;
      end else if (fetch && !do_push) begin
        stored_full  <= 1'b0;
        stored_empty <= stored == (DEPTH_LOG2+1)'(1);
      end

      if (fetch)     word_valid <= 1'b1;
      else if (move) word_valid <= 1'b0;

      head_level <= head_level + 2'(move) - 2'(do_pop);
      level      <= level + (DEPTH_LOG2+2)'(do_push) - (DEPTH_LOG2+2)'(do_pop);
    end

endmodule
