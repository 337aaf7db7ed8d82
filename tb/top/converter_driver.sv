// ============================================================================
// converter_driver.sv : converter pair clock, data and frame driver
// ============================================================================

`timescale 1ps/1ps

module converter_driver #(
  parameter int INDEX        = 0,
  parameter int DEPTH_LOG2   = 22
) (
  input  logic       pps,          // this converter's 1PPS ball
  output logic       pair_clock,
  output logic [3:0] pair_data,
  output logic       frame
);

  // --------------------------------------------------------------------------
  // Timing state
  // --------------------------------------------------------------------------
  localparam real NOMINAL_PERIOD = 5000.0;

  logic [7:0] samples [0:(1<<DEPTH_LOG2)-1];
  int         sample_count;
  int         next_sample;

  real start_time;          // time of sample 0 on the ideal grid
  real ppm;                 // true frequency offset
  real wander_amplitude;    // peak phase wander, ps
  real wander_period;       // in samples
  real wander_phase;        // radians
  real data_skew;           // data edge after clock edge, ps
  real ideal_time;          // ideal time of the next sample

  bit  running;
  bit  wrap;                // stimulus memory repeats
  bit  parity;              // frame divider phase of next_sample
  int  log_file;
  bit  pps_pending;
  real pps_time;
  real previous_time;

  initial begin
    pair_clock       = 1'b0;
    pair_data        = '0;
    frame            = 1'b0;
    running          = 1'b0;
    wrap             = 1'b0;
    parity           = 1'b0;
    ppm              = 0.0;
    wander_amplitude = 0.0;
    wander_period    = 1000.0;
    wander_phase     = 0.0;
    data_skew        = 0.0;
    next_sample      = 0;
    sample_count     = 0;
    pps_pending      = 1'b0;
    previous_time    = 0.0;
  end

  // --------------------------------------------------------------------------
  // Set-up from the testbench
  // --------------------------------------------------------------------------
  task automatic load(input string path, input string log_path);
    int file;
    int value;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "converter %0d: cannot open %s", INDEX, path);
    sample_count = 0;
    while (!$feof(file) && sample_count < (1 << DEPTH_LOG2)) begin
      if ($fscanf(file, "%h\n", value) == 1) begin
        samples[sample_count] = value[7:0];
        sample_count++;
      end else begin
        $fatal(1, "converter %0d: unparsed line %0d in %s", INDEX, sample_count + 1, path);
      end
    end
    if (!$feof(file))
      $fatal(1, "converter %0d: %s holds more than %0d samples", INDEX, path, 1 << DEPTH_LOG2);
    $fclose(file);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) $fatal(1, "converter %0d: cannot open %s", INDEX, log_path);
  endtask

  task automatic configure(input real start, input real amplitude, input real period,
                           input real phase, input real skew);
    start_time       = start;
    wander_amplitude = amplitude;
    wander_period    = period;
    wander_phase     = phase;
    data_skew        = skew;
  endtask

  // Sample n belongs to the ideal time start_time + n x 5 ns, so samples that
  // fall in a clock outage are lost and a restarted or relocked clock comes back
  // on the same grid, with a new frame divider phase after a restart.
  task automatic snap(input real at_time);
    int n;
    n = (at_time <= start_time) ? 0 : $rtoi($ceil((at_time - start_time) / NOMINAL_PERIOD)) + 1;
    next_sample = n;
    ideal_time  = start_time + n * NOMINAL_PERIOD;
  endtask

  task automatic set_ppm(input real value);
    if (value == 0.0 && ppm != 0.0) snap($realtime);
    ppm = value;
    $fdisplay(log_file, "ppm %0d %0.0f %0.3f %0d", INDEX, $realtime, value, next_sample);
  endtask

  task automatic start(input real at_time, input bit frame_parity);
    snap(at_time);
    parity  = frame_parity;
    running = 1'b1;
    $fdisplay(log_file, "start %0d %0.0f %0d %0d", INDEX, ideal_time, next_sample, parity);
  endtask

  task automatic stop();
    running = 1'b0;
    $fdisplay(log_file, "stop %0d %0.0f %0d", INDEX, $realtime, next_sample);
  endtask

  // --------------------------------------------------------------------------
  // Tones generated here
  // --------------------------------------------------------------------------
  // A run longer than the stimulus memory repeats its noise and adds its tones
  // here, so a swept carrier stays continuous over production seconds. Phase,
  // table and levels are integers that model/olr/stimulus.py computes the same
  // way, so the model rebuilds every sample of such a run exactly.
  localparam int TONES       = 8;
  localparam int FADES       = 4;
  localparam int COSINE_BITS = 16;
  localparam int TONE_SHIFT  = 24;   // 8 fraction bits of level, 16 of cosine

  int          cosine [0:(1<<COSINE_BITS)-1];
  bit          tone_on    [TONES];
  longint      tone_start [TONES];
  longint unsigned tone_phase [TONES];   // 2^-64 cycle
  longint unsigned tone_freq  [TONES];   // 2^-64 cycle per sample
  longint unsigned tone_rate  [TONES];   // 2^-64 cycle per sample^2
  int          tone_level [TONES];       // 2^-8 LSB
  int          fade_count [TONES];
  longint      fade_from  [TONES][FADES];
  longint      fade_to    [TONES][FADES];
  int          fade_level [TONES][FADES];

  initial for (int j = 0; j < TONES; j++) begin
    tone_on[j]    = 1'b0;
    fade_count[j] = 0;
  end

  task automatic load_cosine(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "converter %0d: cannot open %s", INDEX, path);
    $fclose(file);
    $readmemh(path, cosine);
  endtask

  task automatic add_tone(input int index, input longint first, input longint unsigned phase,
                          input longint unsigned frequency, input longint unsigned rate,
                          input int level);
    if (index < 0 || index >= TONES) $fatal(1, "converter %0d: no tone %0d", INDEX, index);
    tone_on[index]    = 1'b1;
    tone_start[index] = first;
    tone_phase[index] = phase;
    tone_freq[index]  = frequency;
    tone_rate[index]  = rate;
    tone_level[index] = level;
  endtask

  task automatic add_fade(input int index, input longint first, input longint last,
                          input int level);
    if (index < 0 || index >= TONES || !tone_on[index] || fade_count[index] == FADES)
      $fatal(1, "converter %0d: no room to fade tone %0d", INDEX, index);
    fade_from[index][fade_count[index]]  = first;
    fade_to[index][fade_count[index]]    = last;
    fade_level[index][fade_count[index]] = level;
    fade_count[index]++;
  endtask

  function automatic logic [7:0] sample_value(input longint n);
    longint          x;
    longint unsigned m, phase;
    int              level;
    x = longint'($signed(samples[wrap ? int'(n % longint'(sample_count)) : int'(n)]))
        <<< TONE_SHIFT;
    for (int j = 0; j < TONES; j++)
      if (tone_on[j] && n >= tone_start[j]) begin
        m     = longint'(n - tone_start[j]);
        phase = tone_phase[j] + tone_freq[j] * m + tone_rate[j] * ((m * (m - 1)) >> 1);
        level = tone_level[j];
        for (int f = 0; f < fade_count[j]; f++)
          if (n >= fade_from[j][f] && n < fade_to[j][f]) level = fade_level[j][f];
        x = x + longint'(level) * longint'(cosine[phase[63 -: COSINE_BITS]]);
      end
    x = (x + (longint'(1) <<< (TONE_SHIFT - 1))) >>> TONE_SHIFT;
    if (x > 127) x = 127;
    if (x < -128) x = -128;
    return x[7:0];
  endfunction

  function automatic real edge_time(input real ideal);
    return ideal + wander_amplitude *
           $sin(2.0 * 3.14159265358979323846 * (ideal - start_time)
                / (wander_period * NOMINAL_PERIOD) + wander_phase);
  endfunction

  // --------------------------------------------------------------------------
  // 1PPS edge log
  // --------------------------------------------------------------------------
  // Compared by hand, because an edge event on a port bit wakes on any bit of
  // the vector behind it in this simulator.
  logic pps_last;

  initial pps_last = 1'b0;

  always @(pps) begin
    if (pps === 1'b1 && pps_last !== 1'b1) begin
      pps_time    = $realtime;
      pps_pending = 1'b1;
    end
    pps_last = pps;
  end

  // --------------------------------------------------------------------------
  // Pair clock and data
  // --------------------------------------------------------------------------
  // Pair j carries bit 2j+1 after the rising edge and bit 2j after the falling
  // edge of each sample, and the frame pair is high for both bit times of every
  // even sample of the frame divider.
  initial begin
    real rise, fall, period;
    logic [7:0] value;
    forever begin
      wait (running);
      rise = edge_time(ideal_time);
      if (rise > $realtime) #(rise - $realtime);
      if (!running) continue;

      if (next_sample >= sample_count && !wrap)
        $fatal(1, "converter %0d: stimulus exhausted at sample %0d", INDEX, next_sample);
      value = sample_value(longint'(next_sample));
      if (pps_pending) begin
        $fdisplay(log_file, "pps %0d %0.0f %0d %0.0f %0.0f", INDEX, pps_time, next_sample,
                  rise, previous_time);
        pps_pending = 1'b0;
      end

      pair_clock = 1'b1;
      if (data_skew > 0.0) #(data_skew);
      for (int j = 0; j < 4; j++) pair_data[j] = value[2*j+1];
      frame = !parity;

      period = NOMINAL_PERIOD * (1.0 + ppm * 1.0e-6);
      fall   = edge_time(ideal_time + period / 2.0);
      if (fall > $realtime) #(fall - $realtime);
      pair_clock = 1'b0;
      if (data_skew > 0.0) #(data_skew);
      for (int j = 0; j < 4; j++) pair_data[j] = value[2*j];

      previous_time = rise;
      ideal_time    = ideal_time + period;
      next_sample   = next_sample + 1;
      parity        = !parity;
    end
  end

endmodule
