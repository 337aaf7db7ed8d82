// ============================================================================
// DELAYF.v : input delay for the full-length build, sampled lazily
// ============================================================================
`timescale 1ps/1ps

// Only the full-length build (mk/top.mk) reads this file in place of
// tb/ecp5/DELAYF.v. Z follows A without delay, and the IDDRX2F beside it reads
// the delayed level through level_at at its own clock edges, so the delayed
// edges cost no time steps. The taps, CFLAG and the transport delay of each
// change are those of tb/ecp5/DELAYF.v.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output wire Z,
  output reg  CFLAG = 1'b0
);

  integer tap_ps   = 25;
  integer taps_max = 127;
  integer start    = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  integer taps     = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  // Tap control
  always @(negedge LOADN) begin
    taps  = start;
    CFLAG = 1'b0;
  end

  always @(posedge MOVE) begin
    if (LOADN !== 1'b0) begin
      if (DIRECTION === 1'b1) begin
        CFLAG = (taps == 0);
        if (taps > 0) taps = taps - 1;
      end else begin
        CFLAG = (taps == taps_max);
        if (taps < taps_max) taps = taps + 1;
      end
    end
  end

  assign Z = A;

  // Pending changes
  // A ring of due times and levels, taken in order as tb/ecp5/DELAYF.v takes
  // its queue. Sixteen entries hold 127 taps of changes every 1.25 ns.
  time    due    [0:15];
  time    change [0:15];
  reg     level  [0:15];
  reg     delayed = 1'b0;
  integer head    = 0;
  integer count   = 0;

  always @(A) begin
    if (count == 16) begin
      $display("DELAYF %m: more than 16 changes pending");
      $finish;
    end
    due[(head + count) % 16]    = $time + taps * tap_ps;
    change[(head + count) % 16] = $time;
    level[(head + count) % 16]  = A;
    count = count + 1;
  end

  // Level at Z at the given time, no earlier than the last call. A change
  // with no taps reaches Z after the gearbox has sampled in its own time step,
  // as it does through the queue of tb/ecp5/DELAYF.v, so it waits a step here.
  function automatic reg level_at(input time at_time);
    while (count != 0 && due[head] <= at_time && change[head] < at_time) begin
      delayed = level[head];
      head    = (head + 1) % 16;
      count   = count - 1;
    end
    return delayed;
  endfunction

endmodule
