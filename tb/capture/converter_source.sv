// ============================================================================
// converter_source.sv : converter pair driver for the capture testbench
// ============================================================================
`timescale 1ps/1ps

module converter_source #(
  parameter int INDEX = 0
) (
  output logic       pair_clk,
  output logic [3:0] pair_data,
  output logic       frame
);

  localparam real PERIOD = 5000.0;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------
  real     phase_ps   = 0.0;     // grid offset of sample 0 from time 0
  real     ppm        = 0.0;
  real     slip_ps    = 0.0;     // phase gained while ppm was applied
  real     wander_ps  = 0.0;     // peak phase wander
  real     wander_samples = 20000.0;
  real     skew_ps    = 0.0;     // board delay of data and frame behind the clock
  real     closed_ps  = 0.0;     // random bits around every data transition
  bit      running    = 1'b0;
  bit      parity     = 1'b0;    // frame divider: frame high on samples with n % 2 == parity
  longint  next_sample = 0;

  // Sample values are a hash of the converter and the sample number, so any
  // slip of one sample shows in the data.
  function automatic logic [7:0] value(input int converter, input longint n);
    logic [31:0] x;
    x = 32'(n) * 32'd2654435761 + 32'(converter) * 32'd40503;
    x = x ^ (x >> 15);
    x = x * 32'd2246822519;
    return x[31:24] ^ x[7:0];
  endfunction

  function automatic real ideal_time(input longint n);
    return phase_ps + slip_ps + PERIOD * n;
  endfunction

  function automatic real edge_time(input longint n);
    real t;
    t = ideal_time(n);
    return t + wander_ps * $sin(2.0 * 3.14159265358979 * n / wander_samples);
  endfunction

  task automatic start(input bit frame_parity);
    longint n;
    n = longint'($ceil(($realtime - phase_ps - slip_ps) / PERIOD)) + 2;
    if (n < 0) n = 0;
    next_sample = n;
    parity      = frame_parity;
    running     = 1'b1;
  endtask

  task automatic stop();
    running = 1'b0;
  endtask

  // Data and frame of one bit time. With a skew or a closed part the bits
  // are scheduled from the clock edge, random until the eye opens. Each
  // change is a process of its own, because a delayed nonblocking assignment
  // lost changes in Verilator 5.046 once several were pending.
  task automatic drive_bits(input logic [4:0] bits);
    if (skew_ps == 0.0 && closed_ps == 0.0) begin
      {frame, pair_data} = bits;
    end else begin
      if (closed_ps > 0.0) set_bits_after(skew_ps - closed_ps / 2.0, 5'($urandom));
      set_bits_after(skew_ps + closed_ps / 2.0, bits);
    end
  endtask

  task automatic set_bits_after(input real delay, input logic [4:0] bits);
    fork
      begin
        #(delay);
        {frame, pair_data} = bits;
      end
    join_none
  endtask

  initial begin
    pair_clk  = 1'b0;
    pair_data = '0;
    frame     = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Pair clock and data, edge aligned
  // --------------------------------------------------------------------------
  initial begin
    real rise, fall, step;
    logic [7:0] sample;
    forever begin
      wait (running);
      rise = edge_time(next_sample);
      if (rise > $realtime) #(rise - $realtime);
      if (!running) continue;

      sample = value(INDEX, next_sample);
      pair_clk = 1'b1;
      drive_bits({((next_sample % 2) == longint'(parity)), sample[7], sample[5], sample[3], sample[1]});

      step = PERIOD * ppm * 1.0e-6;
      fall = rise + PERIOD / 2.0 + step / 2.0;
      if (fall > $realtime) #(fall - $realtime);
      pair_clk = 1'b0;
      drive_bits({((next_sample % 2) == longint'(parity)), sample[6], sample[4], sample[2], sample[0]});

      slip_ps     = slip_ps + step;
      next_sample = next_sample + 1;
    end
  end

endmodule
