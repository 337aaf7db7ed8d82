// ============================================================================
// DELAYF.v : adjustable input delay, simulation model
// ============================================================================
`timescale 1ps/1ps
// verilator lint_off ZERODLY

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  wire A,
  input  wire LOADN,
  input  wire MOVE,
  input  wire DIRECTION,
  output reg  Z = 1'b0,
  output reg  CFLAG = 1'b0
);

  // Tap size of 25 ps is a model assumption, not a data sheet figure. No
  // localparam is used, because synthesis reads this file as a black box and
  // would pass one on to the cell.
  integer tap_ps   = 25;
  integer taps_max = 127;
  integer start    = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  integer taps     = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;

  // Tap control
  // LOADN low reloads DEL_VALUE. Each MOVE rising edge steps one tap,
  // DIRECTION low towards more delay. CFLAG marks a step refused at an end.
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

  // Transport delay through a queue of pending changes. An intra-assignment
  // delay lost changes in Verilator 5.046 once several were pending, which
  // happens above about 100 taps and with a narrow data eye.
  time due [$];
  reg  level [$];

  always @(A) begin
    due.push_back($time + taps * tap_ps);
    level.push_back(A);
  end

  initial forever begin
    wait (due.size() != 0);
    if (due[0] > $time) #(due[0] - $time);
    Z = level.pop_front();
    void'(due.pop_front());
  end

endmodule
