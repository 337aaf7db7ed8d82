// ============================================================================
// writer_queue_monitor.sv : SRAM A write queue of the detector writer
// ============================================================================

// The writer's take decision reads a registered room flag. The queue of 16
// must then never be full when a word arrives: a push into a full queue is a
// lost sample. The monitor stops the run at the first such push, and at the
// first level above +queue_limit (16 unless given), so a run with a bound cut
// below the level reached shows that the check fires.
module writer_queue_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic       push,
  input logic       full,
  input logic [4:0] level
);

  int limit = 16, level_max = 0;
  longint pushes = 0;

  initial void'($value$plusargs("queue_limit=%d", limit));

  always @(posedge clk)
    if (rst_n) begin
      if (push) pushes++;
      if (int'(level) > level_max) level_max = int'(level);
      if (push && full)
        $fatal(1, "writer_queue_monitor %m: push into a full SRAM A write queue");
      if (int'(level) > limit)
        $fatal(1, "writer_queue_monitor %m: level %0d above %0d", level, limit);
    end

  final
    $display("writer_queue_monitor: pushes %0d, level max %0d of %0d", pushes, level_max, limit);

endmodule

bind detector_writer writer_queue_monitor queue_monitor (
  .clk, .rst_n,
  .push  (store),
  .full  (write_queue.full),
  .level (write_level)
);
