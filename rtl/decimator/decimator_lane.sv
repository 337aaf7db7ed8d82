// ============================================================================
// decimator_lane.sv : one lane of 32 slots, CIC, half-band and FIR
// ============================================================================

module decimator_lane
  import olr_pkg::*;
  import decimator_pkg::*;
#(
  parameter int FRAMES_PER_SECOND = SAMPLES_PER_SECOND_PROD / 128,
  parameter int CHANNELIZER_DELAY = 0
) (
  input  logic       clk,
  // The reset level also loads the D in force, so it is read synchronously too
  // verilator lint_off SYNCASYNCNET
  input  logic       rst_n,
  // verilator lint_on SYNCASYNCNET
  input  mix_word_t  mix,
  input  logic [3:0] pending,
  input  logic [3:0] scheduled,
  output logic       epoch,
  output logic [3:0] active,
  output logic       synced,
  output dec_word_t  dec,
  output logic       overflow
);

  // ==========================================================================
  // Per-factor constants
  // ==========================================================================
  localparam int W1 = 66, W2 = 56, W3 = 46, W4 = 37, W5 = 28;
  localparam int C1 = 24, C2 = 23, C3 = 22, C4 = 21, C5 = 21;
  localparam int INTEGRATOR_ROW = 2 * (W1 + W2 + W3 + W4 + W5) + 2 * SUB_BITS;
  localparam int COMB_ROW = 2 * (C1 + C2 + C3 + C4 + C5) + 40;
  localparam int T0 = -CHANNELIZER_DELAY;

  function automatic int floor_div(int a, int b);
    return (a >= 0) ? a / b : -((-a + b - 1) / b);
  endfunction

  function automatic int phase_at_epoch(int k);
    int n = T0 - int'(setting_offset(k));
    return n - int'(setting_period(k)) * floor_div(n, int'(setting_period(k)));
  endfunction

  function automatic int parity_at_epoch(int k);
    return floor_div(T0 - int'(setting_offset(k)), int'(setting_period(k))) & 1;
  endfunction

  function automatic int per_second_of(int k);
    return FRAMES_PER_SECOND / int'(setting_decimation(k));
  endfunction

  // First output after the epoch, as whole seconds back and an index
  function automatic int seconds_at_epoch(int k);
    int first = -floor_div(int'(setting_delay(k)) - T0, int'(setting_decimation(k)));
    return floor_div(first, per_second_of(k));
  endfunction

  function automatic int index_at_epoch(int k);
    int first = -floor_div(int'(setting_delay(k)) - T0, int'(setting_decimation(k)));
    return first - seconds_at_epoch(k) * per_second_of(k);
  endfunction

  // ==========================================================================
  // Frame tracking
  // ==========================================================================
  // The frame compares are made on the input register so that the frame
  // state enables come from flip-flops. A first word compares against the
  // frame of the previous first word, at least 32 cycles older.
  mix_word_t word0;
  logic      epoch0, follows0;
  logic [FRAME_BITS-1:0] frame_next;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      word0    <= '0;
      epoch0   <= 1'b0;
      follows0 <= 1'b0;
    end else begin
      word0    <= mix;
      epoch0   <= mix.frame == '0;
      follows0 <= mix.frame == frame_next;
    end

  logic [10:0] phase;
  logic        parity;
  logic [10:0] last_phase;
  logic [INDEX_BITS-1:0] index, last_index;
  logic signed [7:0]     seconds;
  logic [FRAME_BITS-1:0] frame;
  logic [2:0]  history_mod;
  logic [2:0]  history_div;
  logic        reprime;
  logic        bank_frame, job_frame, cic_active, bypass_active;

  assign job_frame = bank_frame && (!cic_active || parity);

  assign epoch = word0.stb && word0.first && epoch0;

  // The D in force follows the requested D while dsp is held in reset, so the
  // lanes and their users resume at the host's D. The reset synchronizer
  // holds the reset for clocked cycles after the clock returns.
  always_ff @(posedge clk)
    if (!rst_n)     active <= pending;
    else if (epoch) active <= scheduled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cic_active    <= setting_mode(0) == MODE_CIC;
      bypass_active <= setting_mode(0) == MODE_BYPASS;
      synced        <= 1'b0;
      phase         <= '0;
      bank_frame    <= 1'b1;
      parity      <= 1'b0;
      last_phase  <= 11'(int'(setting_period(0)) - 1);
      index       <= '0;
      last_index  <= INDEX_BITS'(per_second_of(0) - 1);
      seconds     <= '0;
      frame       <= '0;
      frame_next  <= FRAME_BITS'(1);
      history_mod <= '0;
      history_div <= '0;
      reprime     <= 1'b0;
    end else begin
      reprime <= 1'b0;
      if (word0.stb && word0.first) begin
        frame      <= word0.frame;
        frame_next <= word0.frame + 1'b1;
        if (epoch0) begin
          reprime <= !synced || scheduled != active;
          synced  <= 1'b1;
          for (int k = 0; k < SETTINGS; k++)
            if (scheduled == 4'(k)) begin
              cic_active    <= setting_mode(k) == MODE_CIC;
              bypass_active <= setting_mode(k) == MODE_BYPASS;
              phase      <= 11'(phase_at_epoch(k));
              bank_frame <= phase_at_epoch(k) == 0;
              last_phase <= 11'(int'(setting_period(k)) - 1);
              parity     <= 1'(parity_at_epoch(k));
              index      <= INDEX_BITS'(index_at_epoch(k));
              last_index <= INDEX_BITS'(per_second_of(k) - 1);
              seconds    <= 8'(seconds_at_epoch(k));
            end
        end else if (synced && follows0) begin
          if (job_frame) begin
            if (index == last_index) begin
              index   <= '0;
              seconds <= seconds + 1'b1;
            end else begin
              index <= index + 1'b1;
            end
          end
          // phase stays below 2,047, so the increment never wraps to zero
          if (phase == last_phase) begin
            phase      <= '0;
            bank_frame <= 1'b1;
            parity     <= !parity;
          end else begin
            phase      <= phase + 1'b1;
            bank_frame <= 1'b0;
          end
          if (bank_frame) begin
            history_mod <= (history_mod == 3'd4) ? 3'd0 : history_mod + 1'b1;
            if (history_mod == 3'd4)
              history_div <= history_div + 1'b1;
          end
        end else begin
          synced  <= 1'b0;
          reprime <= 1'b1;
        end
      end
    end

  // ==========================================================================
  // Row pipeline: labels, side state, integrators, combs
  // ==========================================================================
  typedef struct packed {
    logic                       live;
    logic                       valid;
    logic                       primed;
    logic [4:0]                 position;
    logic [3:0]                 tag;
    logic [SECOND_TAG_BITS-1:0] second;
    logic [INDEX_BITS-1:0]      index;
    logic                       bank;
    logic                       job;
    logic [2:0]                 history_mod;
    logic [2:0]                 history_div;
    logic [3:0]                 setting;
    logic signed [17:0]         i;
    logic signed [17:0]         q;
  } stage_t;

  logic [LANE_SLOTS-1:0] primed;
  stage_t s1, s2, s3, s4, s5, s6, s7, s8, s9;

  // The frame state for word0 settles in the same edge that loads s1.
  // An invalid word enters as zero. The pruned CIC integrators keep every
  // input in their low bits for good, so its data would otherwise reach
  // later valid outputs.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s1 <= '0;
    end else begin
      s1          <= '0;
      s1.live     <= word0.stb;
      s1.valid    <= word0.valid;
      s1.position <= word0.position;
      s1.tag      <= word0.tag;
      s1.second   <= word0.second;
      s1.i        <= word0.valid ? word0.i : '0;
      s1.q        <= word0.valid ? word0.q : '0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s2 <= '0;
    end else begin
      s2 <= s1;
      s2.live        <= s1.live && synced;
      s2.primed      <= primed[s1.position] && !reprime;
      s2.bank        <= bank_frame;
      s2.job         <= job_frame;
      s2.history_mod <= history_mod;
      s2.history_div <= history_div;
      s2.setting     <= active;
      s2.second      <= s1.second + seconds;
      s2.index       <= index;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) primed <= '0;
    else if (reprime) begin
      primed <= '0;
      if (s1.live && synced && !bypass_active)
        primed[s1.position] <= 1'b1;
    end else if (s1.live && synced && !bypass_active) begin
      primed[s1.position] <= 1'b1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s3 <= '0; s4 <= '0; s5 <= '0; s6 <= '0; s7 <= '0; s8 <= '0; s9 <= '0;
    end else begin
      s3 <= s2; s4 <= s3; s5 <= s4; s6 <= s5; s7 <= s6; s8 <= s7; s9 <= s8;
    end

  // --------------------------------------------------------------------------
  // State memories
  // --------------------------------------------------------------------------
  // Block RAM is forced because the 32-deep rows would otherwise become
  // distributed RAM several thousand LUTs wide. A slot's row is written back
  // at most seven cycles after it is read and read again 32 words later, so
  // the same address is never read and written in one cycle and the
  // read-during-write bypass is left out (no_rw_check).
  (* ram_style = "block", no_rw_check *) logic [INTEGRATOR_ROW-1:0] integrator_ram [LANE_SLOTS];
  (* ram_style = "block", no_rw_check *) logic [COMB_ROW-1:0]       comb_ram [LANE_SLOTS];
  logic [INTEGRATOR_ROW-1:0] integrator_read, integrator_q, integrator_write;
  logic [COMB_ROW-1:0]       comb_read, comb_q, comb_write;
  logic [4:0]                integrator_address;
  logic                      integrator_enable;

  // An unprimed slot reads as zero through the synchronous reset of the block
  // RAM output, which saves a gate on every row bit.
  always_ff @(posedge clk) begin
    if (!s2.primed) begin
      integrator_read <= '0;
      comb_read       <= '0;
    end else begin
      integrator_read <= integrator_ram[s2.position];
      comb_read       <= comb_ram[s2.position];
    end
    if (integrator_enable)
      integrator_ram[integrator_address] <= integrator_write;
    if (s9.live && setting_mode(int'(s9.setting)) != MODE_BYPASS)
      comb_ram[s9.position] <= comb_write;
  end

  always_ff @(posedge clk) begin
    integrator_q <= integrator_read;
    comb_q       <= comb_read;
  end

  // --------------------------------------------------------------------------
  // Stage 4: side state, input scaling, integrators 2 to 5
  // --------------------------------------------------------------------------
  setting_t work;
  assign work = setting_of(int'(s4.setting));

  logic [INTEGRATOR_ROW-1:0] integrator_row;
  logic [COMB_ROW-1:0]       comb_row;
  assign integrator_row = integrator_q;
  assign comb_row       = comb_q;

  logic [15:0] valid_count, tag_count, next_valid_count, next_tag_count;
  logic [3:0]  tag_out, tag_pending, next_tag_out, next_tag_pending;
  assign {valid_count, tag_count, tag_out, tag_pending} = comb_row[39:0];

  always_comb begin
    next_valid_count = valid_count;
    next_tag_count   = tag_count;
    next_tag_out     = tag_out;
    next_tag_pending = tag_pending;
    if (!s4.primed) begin
      next_valid_count = work.span;
      next_tag_count   = '0;
      next_tag_out     = s4.tag;
      next_tag_pending = s4.tag;
    end else if (!s4.valid) begin
      next_valid_count = work.span;
    end else if (valid_count != '0) begin
      next_valid_count = valid_count - 1'b1;
    end
    if (s4.tag != next_tag_pending) begin
      next_tag_pending = s4.tag;
      next_tag_count   = work.span - 1'b1;
    end else if (next_tag_count != '0) begin
      next_tag_count = next_tag_count - 1'b1;
    end
    if (next_tag_count == '0)
      next_tag_out = next_tag_pending;
  end

  // Integrators update from the previous values of the stage before, so all
  // five add at once. This delays the CIC by four input samples.
  function automatic logic signed [W1-1:0] scaled(input logic signed [18:0] u,
                                                  input logic [3:0] setting);
    logic signed [79:0] wide;
    wide = '0;
    for (int k = 0; k < SETTINGS; k++)
      if (setting == 4'(k))
        wide = 80'(u) <<< setting_shift(k);
    return wide[W1+4:5];
  endfunction

  typedef struct packed {
    logic signed [W5-1:0] s5;
    logic signed [W4-1:0] s4;
    logic signed [W3-1:0] s3;
    logic signed [W2-1:0] s2;
    logic signed [W1-1:0] s1;
  } integrators_t;

  integrators_t integ_i, integ_q, next_i, next_q;
  logic signed [17:0] previous_i, previous_q;
  assign {integ_q, integ_i, previous_q, previous_i} = integrator_row;

  // The first integrator is left for stage 5, where its input arrives
  function automatic integrators_t integrate_late(input integrators_t old);
    integrators_t n;
    n.s1 = old.s1;
    n.s2 = old.s2 + W2'(old.s1 >>> (W1 - W2));
    n.s3 = old.s3 + W3'(old.s2 >>> (W2 - W3));
    n.s4 = old.s4 + W4'(old.s3 >>> (W3 - W4));
    n.s5 = old.s5 + W5'(old.s4 >>> (W4 - W5));
    return n;
  endfunction

  logic signed [18:0] u_i, u_q;
  assign u_i = work.pre ? 19'(s4.i) + 19'(previous_i) : 19'(s4.i);
  assign u_q = work.pre ? 19'(s4.q) + 19'(previous_q) : 19'(s4.q);
  assign next_i = integrate_late(integ_i);
  assign next_q = integrate_late(integ_q);

  // Half-band odd history, seven samples, overlaid on the integrators
  logic [7*36-1:0] odd_history;
  logic [35:0]     centre;
  assign odd_history = integrator_row[36 +: 7*36];
  assign centre      = odd_history[6*36 +: 36];

  // Row without the first-integrator inputs, which are zero outside CIC mode.
  // The half-band row is written only on odd samples, and its bits outside the
  // odd history are never read in that mode.
  logic [INTEGRATOR_ROW-1:0] integrator_next;
  logic                      integrator_update;
  always_comb begin
    integrator_next = {next_q, next_i, s4.q, s4.i};
    if (work.mode == MODE_HALFBAND)
      integrator_next[36 +: 7*36] = {odd_history[0 +: 6*36], s4.q, s4.i};
  end

  assign integrator_update = s4.live &&
                             (work.mode == MODE_CIC || (work.mode == MODE_HALFBAND && !s4.bank));

  typedef struct packed {
    logic signed [C5-1:0] d5;
    logic signed [C4-1:0] d4;
    logic signed [C3-1:0] d3;
    logic signed [C2-1:0] d2;
    logic signed [C1-1:0] d1;
  } combs_t;

  localparam int FIRST_I = 36;
  localparam int FIRST_Q = 36 + W1 + W2 + W3 + W4 + W5;

  logic [INTEGRATOR_ROW-1:0] integrator_row5;
  logic signed [W1-1:0]      first_i5, first_q5;
  logic signed [C1-1:0]      comb_in_i5, comb_in_q5;
  logic                      cic5, update5;
  combs_t                    comb_i5, comb_q5;
  logic [39:0]               side5;
  logic [35:0]               centre5;

  always_ff @(posedge clk) begin
    integrator_row5 <= integrator_next;
    first_i5        <= work.mode == MODE_CIC ? scaled(u_i, s4.setting) : '0;
    first_q5        <= work.mode == MODE_CIC ? scaled(u_q, s4.setting) : '0;
    comb_in_i5      <= C1'(next_i.s5 >>> (W5 - C1));
    comb_in_q5      <= C1'(next_q.s5 >>> (W5 - C1));
    cic5            <= s4.bank && work.mode == MODE_CIC;
    update5         <= integrator_update;
    {comb_q5, comb_i5} <= comb_row[COMB_ROW-1:40];
    side5           <= {next_valid_count, next_tag_count, next_tag_out, next_tag_pending};
    centre5         <= centre;
  end

  // --------------------------------------------------------------------------
  // Stage 5: first integrator and write-back
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    integrator_enable  <= update5;
    integrator_address <= s5.position;
    integrator_write   <= integrator_row5;
    integrator_write[FIRST_I +: W1] <= W1'(integrator_row5[FIRST_I +: W1]) + first_i5;
    integrator_write[FIRST_Q +: W1] <= W1'(integrator_row5[FIRST_Q +: W1]) + first_q5;
  end

  // --------------------------------------------------------------------------
  // Stages 5 to 8: combs, two subtractions a stage, then rounding
  // --------------------------------------------------------------------------
  combs_t comb_i6, comb_q6, comb_i7, comb_q7, comb_i8, comb_q8, comb_i9, comb_q9;
  logic [39:0] side6, side7, side8, side9;
  logic [35:0] centre6, centre7, centre8, centre9;
  logic        cic6, cic7, cic8;
  logic signed [C2-1:0] flow_i6, flow_q6;
  logic signed [C4-1:0] flow_i7, flow_q7;
  logic signed [C5-1:0] last_i8, last_q8;
  logic signed [17:0]   cic_i9, cic_q9;

  function automatic logic signed [17:0] round_out(input logic signed [C5-1:0] value);
    logic signed [C5:0] sum;
    sum = (C5+1)'(value) + (C5+1)'(4);
    sum = sum >>> 3;
    if (sum > (C5+1)'(131071))       return 18'sd131071;
    else if (sum < -(C5+1)'(131072)) return -18'sd131072;
    else                             return 18'(sum);
  endfunction

  // comb stages 1 and 2
  always_ff @(posedge clk) begin
    side6   <= side5;
    centre6 <= centre5;
    cic6    <= cic5;
    comb_i6 <= comb_i5;
    comb_q6 <= comb_q5;
    flow_i6 <= 'x;
    flow_q6 <= 'x;
    if (cic5) begin : combs_12
      logic signed [C1-1:0] d_i, d_q;
      d_i  = comb_in_i5 - comb_i5.d1;
      d_q  = comb_in_q5 - comb_q5.d1;
      comb_i6.d1 <= comb_in_i5;
      comb_q6.d1 <= comb_in_q5;
      comb_i6.d2 <= C2'(d_i >>> 1);
      comb_q6.d2 <= C2'(d_q >>> 1);
      flow_i6 <= C2'(d_i >>> 1) - comb_i5.d2;
      flow_q6 <= C2'(d_q >>> 1) - comb_q5.d2;
    end
  end

  // comb stages 3 and 4
  always_ff @(posedge clk) begin
    side7   <= side6;
    centre7 <= centre6;
    cic7    <= cic6;
    comb_i7 <= comb_i6;
    comb_q7 <= comb_q6;
    flow_i7 <= 'x;
    flow_q7 <= 'x;
    if (cic6) begin : combs_34
      logic signed [C3-1:0] in_i, in_q, d_i, d_q;
      in_i = C3'(flow_i6 >>> 1);
      in_q = C3'(flow_q6 >>> 1);
      d_i  = in_i - comb_i6.d3;
      d_q  = in_q - comb_q6.d3;
      comb_i7.d3 <= in_i;
      comb_q7.d3 <= in_q;
      comb_i7.d4 <= C4'(d_i >>> 1);
      comb_q7.d4 <= C4'(d_q >>> 1);
      flow_i7 <= C4'(d_i >>> 1) - comb_i6.d4;
      flow_q7 <= C4'(d_q >>> 1) - comb_q6.d4;
    end
  end

  // comb stage 5
  always_ff @(posedge clk) begin
    side8   <= side7;
    centre8 <= centre7;
    cic8    <= cic7;
    comb_i8 <= comb_i7;
    comb_q8 <= comb_q7;
    last_i8 <= 'x;
    last_q8 <= 'x;
    if (cic7) begin
      comb_i8.d5 <= flow_i7;
      comb_q8.d5 <= flow_q7;
      last_i8    <= flow_i7 - comb_i7.d5;
      last_q8    <= flow_q7 - comb_q7.d5;
    end
  end

  // rounding
  always_ff @(posedge clk) begin
    side9   <= side8;
    centre9 <= centre8;
    comb_i9 <= comb_i8;
    comb_q9 <= comb_q8;
    cic_i9  <= 'x;
    cic_q9  <= 'x;
    if (cic8) begin
      cic_i9 <= round_out(last_i8);
      cic_q9 <= round_out(last_q8);
    end
  end

  assign comb_write = {comb_q9, comb_i9, side9};

  // ==========================================================================
  // Jobs
  // ==========================================================================
  typedef struct packed {
    logic [1:0]                 mode;
    logic                       paced;
    logic [3:0]                 setting;
    logic [4:0]                 position;
    logic [2:0]                 history_mod;
    logic [2:0]                 history_div;
    logic [35:0]                sample;
    logic                       valid;
    logic [3:0]                 tag;
    logic [SECOND_TAG_BITS-1:0] second;
    logic [INDEX_BITS-1:0]      index;
  } job_t;

  setting_t last;
  assign last = setting_of(int'(s9.setting));

  // The queue is sized for a change of D, when the old D's last jobs still
  // wait and the new D queues its jobs behind them. A fetch reads only an entry
  // written in an earlier cycle, and a write never reaches the entry being
  // fetched, so the read-during-write bypass is left out (no_rw_check).
  localparam int JOB_DEPTH = 512;
  localparam int JOB_BITS  = $clog2(JOB_DEPTH);

  job_t job_in, job_out;
  logic job_push, job_pop, job_ready, job_full, job_fetch;
  logic [JOB_BITS:0] job_write, job_read;
  (* ram_style = "block", no_rw_check *) job_t job_ram [JOB_DEPTH];

  always_comb begin
    job_in.mode        = last.mode;
    job_in.paced       = last.mode == MODE_BYPASS && s9.position == 5'd0;
    job_in.setting     = s9.setting;
    job_in.position    = s9.position;
    job_in.history_mod = s9.history_mod;
    job_in.history_div = s9.history_div;
    job_in.second      = s9.second;
    job_in.index       = s9.index;
    if (last.mode == MODE_BYPASS) begin
      job_in.sample = {s9.q, s9.i};
      job_in.valid  = s9.valid;
      job_in.tag    = s9.tag;
    end else begin
      job_in.sample = centre9;
      job_in.valid  = side9[39:24] == '0;
      job_in.tag    = side9[7:4];
    end
  end

  // job_out is the block RAM's read register and holds the next job whenever
  // job_ready is set. It is refilled in the cycle it is taken, so jobs of one
  // cycle still run back to back.
  //
  // The pop decision reads the head job's pacing flag, and the pop enables the
  // next fetch, which is the block RAM's read enable. The flag is therefore kept
  // a second time, in a LUT RAM of one bit a job written and read at the same
  // addresses and in the same cycles as the block RAM, and fetched into
  // head_paced, a flip-flop, so the decision starts at flip-flops instead of at
  // the block RAM's output (4.85 ns after the clock). head_paced equals
  // job_out.paced whenever job_ready is set, which tb_decimator checks.
  assign job_push  = s9.live && s9.job;
  assign job_full  = job_write == {!job_read[JOB_BITS], job_read[JOB_BITS-1:0]};
  assign job_fetch = job_write != job_read && (!job_ready || job_pop);

  (* ram_style = "distributed" *) logic paced_ram [JOB_DEPTH];
  logic head_paced;

  always_ff @(posedge clk) begin
    if (job_push && !job_full) begin
      job_ram[job_write[JOB_BITS-1:0]]   <= job_in;
      paced_ram[job_write[JOB_BITS-1:0]] <= job_in.paced;
    end
    if (job_fetch) begin
      job_out    <= job_ram[job_read[JOB_BITS-1:0]];
      head_paced <= paced_ram[job_read[JOB_BITS-1:0]];
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      job_write <= '0;
      job_read  <= '0;
      job_ready <= 1'b0;
      overflow  <= 1'b0;
    end else begin
      overflow <= job_push && job_full;
      if (job_push && !job_full)
        job_write <= job_write + 1'b1;
      if (job_fetch) begin
        job_read  <= job_read + 1'b1;
        job_ready <= 1'b1;
      end else if (job_pop) begin
        job_ready <= 1'b0;
      end
    end

  // ==========================================================================
  // History banks
  // ==========================================================================
  logic [35:0] bank_data;
  logic        bank_write;
  assign bank_write = s9.live && s9.bank && last.mode != MODE_BYPASS;
  assign bank_data  = last.mode == MODE_CIC ? {cic_q9, cic_i9} : {s9.q, s9.i};

  logic [7:0]  read_address [BANKS];
  logic [36*BANKS-1:0] bank_q;

  // An entry is rewritten 40 bank samples after it was written and a job reads
  // only the 23 newest, so a write meets an entry still to be read 18 samples
  // (36 frames) after the job was queued, long after it has run. The
  // read-during-write bypass is left out for that reason.
  for (genvar b = 0; b < BANKS; b++) begin : banks
    (* ram_style = "block", no_rw_check *) logic [35:0] memory [256];
    logic [35:0] read_word, read_q;
    always_ff @(posedge clk) begin
      if (bank_write && s9.history_mod == 3'(b))
        memory[{s9.position, s9.history_div}] <= bank_data;
      read_word <= memory[read_address[b]];
    end
    always_ff @(posedge clk)
      read_q <= read_word;
    assign bank_q[36*b +: 36] = read_q;
  end

  // ==========================================================================
  // Engine
  // ==========================================================================
  job_t        job;
  logic        busy;
  logic [2:0]  cycle;
  logic [2:0]  cycles;
  logic        table_mode;

  // Pacing of bypass instants
  // After a change to D = 1 the new instants wait behind the old D's last jobs
  // and would then leave one job a cycle, closer together than the recorder's
  // packer can take them at D = 1. The first job of a bypass instant therefore
  // starts no sooner than one frame after the last one, so the wait stays as a
  // fixed latency instead of a burst. Changes between D = 1 and D = 2 alone can
  // add to that latency, and pacing stops while the queue is that deep, so the
  // queue itself never overflows.
  localparam int FRAME_CYCLES = 48;
  localparam int PACE_LIMIT   = JOB_DEPTH - 64;

  logic [5:0] pace_count;
  logic       pace_open, queue_deep;

  assign cycles     = job.mode == MODE_CIC ? 3'd5 : job.mode == MODE_HALFBAND ? 3'd3 : 3'd1;
  assign job_pop    = job_ready && (!busy || cycle == cycles - 1'b1) && (pace_open || queue_deep || !head_paced);
  assign table_mode = job.mode == MODE_CIC;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) queue_deep <= 1'b0;
    else        queue_deep <= int'((JOB_BITS + 1)'(job_write - job_read)) >= PACE_LIMIT;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pace_count <= '0;
      pace_open  <= 1'b1;
    end else if (job_pop && head_paced) begin
      pace_count <= 6'd1;
      pace_open  <= 1'b0;
    end else if (!pace_open) begin
      pace_count <= pace_count + 1'b1;
      pace_open  <= int'(pace_count) == FRAME_CYCLES - 1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy  <= 1'b0;
      cycle <= '0;
      job   <= '0;
    end else begin
      if (job_pop) begin
        busy  <= 1'b1;
        cycle <= '0;
        job   <= job_out;
      end else if (busy && cycle == cycles - 1'b1) begin
        busy <= 1'b0;
      end else if (busy) begin
        cycle <= cycle + 1'b1;
      end
    end

  // --------------------------------------------------------------------------
  // Read plan, fixed at elaboration
  // --------------------------------------------------------------------------
  // Class of bank b is (history_mod - b) mod 5, and the bank holding class c
  // is (history_mod - c) mod 5.
  function automatic logic [2:0] class_of(input int r, input int b);
    return 3'((r - b + 5) % 5);
  endfunction

  // Entries back from history_div for each mode, cycle, rotation and bank
  localparam int PLANS = 2 * CYCLES * BANKS * BANKS;

  function automatic logic [3*PLANS-1:0] back_table();
    logic [3*PLANS-1:0] table_out;
    table_out = '0;
    for (int mode = 0; mode < 2; mode++)
      for (int step = 0; step < CYCLES; step++)
        for (int r = 0; r < BANKS; r++)
          for (int b = 0; b < BANKS; b++) begin
            int c, tap;
            c   = int'(class_of(r, b));
            tap = int'(READ_TAP[25*(mode * CYCLES + step) + 5*c +: 5]);
            table_out[3*(((mode * CYCLES + step) * BANKS + r) * BANKS + b) +: 3] =
              3'(tap / 5 + (r < c ? 1 : 0));
          end
    return table_out;
  endfunction

  localparam logic [3*PLANS-1:0] BACK = back_table();

  function automatic logic [2:0] back_of(input logic mode, input logic [2:0] step,
                                         input logic [2:0] r, input int b);
    logic [2:0] value;
    value = '0;
    for (int m = 0; m < 2; m++)
      for (int k = 0; k < CYCLES; k++)
        for (int n = 0; n < BANKS; n++)
          if (mode == 1'(m) && step == 3'(k) && r == 3'(n))
            value = BACK[3*(((m * CYCLES + k) * BANKS + n) * BANKS + b) +: 3];
    return value;
  endfunction

  function automatic logic [2:0] bank_of(input logic [2:0] r, input logic [2:0] c);
    return (c == 3'd7) ? 3'd7 : (r >= c) ? r - c : r + 3'd5 - c;
  endfunction

  // Control through the pipeline: e1 at the bank address, e3 at the bank
  // words, e4 at the multiplier inputs, e7 at the products, e10 at the output
  typedef struct packed {
    logic       on;
    logic       first;
    logic       last;
    logic       mode;
    logic [2:0] cycle;
    logic [3:0] setting;
    logic [1:0] kind;
  } step_t;

  // Multiplier 4 and both hold registers take one bank word a cycle, which
  // holds for the schedule in the package and is checked here. Operand B of
  // multiplier 4 always comes from its hold register.
  function automatic logic [2:0] spare_word_class(input int mode, input int step);
    logic [2:0] spare_a, load_b;
    spare_a = schedule_class(SPARE_A, 1'(mode), 3'(step));
    load_b  = schedule_class(LOAD_B, 1'(mode), 3'(step));
    return (spare_a != 3'd7) ? spare_a : load_b;
  endfunction

  function automatic bit schedule_fits();
    bit fits = 1'b1;
    for (int mode = 0; mode < 2; mode++)
      for (int step = 0; step < CYCLES; step++) begin
        logic [2:0] spare_b, load_a, load_b;
        spare_b = schedule_class(SPARE_B, 1'(mode), 3'(step));
        load_a  = schedule_class(LOAD_A, 1'(mode), 3'(step));
        load_b  = schedule_class(LOAD_B, 1'(mode), 3'(step));
        if (spare_b != 3'd7)
          fits = 1'b0;
        if (load_a != 3'd7 && load_a != spare_word_class(mode, step))
          fits = 1'b0;
        if (load_b != 3'd7 && load_b != spare_word_class(mode, step))
          fits = 1'b0;
      end
    return fits;
  endfunction

  if (!schedule_fits()) begin : schedule_check
    $error("engine schedule needs more than one spare bank word a cycle");
  end

  function automatic logic [BANKS-1:0] one_hot(input logic [2:0] bank);
    return (bank == 3'd7) ? '0 : BANKS'(1) << bank;
  endfunction

  // One-hot bank select of each operand word
  typedef struct packed {
    logic [BANKS-1:0] pair0_a;
    logic [BANKS-1:0] pair0_b;
    logic [BANKS-1:0] pair1_a;
    logic [BANKS-1:0] pair1_b;
    logic [BANKS-1:0] spare;
    logic             spare_hold;
    logic             load_a;
    logic             load_b;
  } select_t;

  step_t   e1, e2, e3, e4, e5, e6, e7, e8, e9, e10;
  select_t select1, select2, select3;
  job_t    label [1:10];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      e1 <= '0; e2 <= '0; e3 <= '0; e4 <= '0; e5 <= '0;
      e6 <= '0; e7 <= '0; e8 <= '0; e9 <= '0; e10 <= '0;
    end else begin
      e1.on      <= busy;
      e1.first   <= cycle == '0;
      e1.last    <= cycle == cycles - 1'b1;
      e1.mode    <= table_mode;
      e1.cycle   <= cycle;
      e1.setting <= job.setting;
      e1.kind    <= job.mode;
      e2 <= e1; e3 <= e2; e4 <= e3; e5 <= e4;
      e6 <= e5; e7 <= e6; e8 <= e7; e9 <= e8; e10 <= e9;
    end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++)
      read_address[b] <= {job.position,
                          job.history_div - back_of(table_mode, cycle, job.history_mod, b)};
    select1.pair0_a    <= one_hot(bank_of(job.history_mod, schedule_class(PAIR0_A, table_mode, cycle)));
    select1.pair0_b    <= one_hot(bank_of(job.history_mod, schedule_class(PAIR0_B, table_mode, cycle)));
    select1.pair1_a    <= one_hot(bank_of(job.history_mod, schedule_class(PAIR1_A, table_mode, cycle)));
    select1.pair1_b    <= one_hot(bank_of(job.history_mod, schedule_class(PAIR1_B, table_mode, cycle)));
    select1.spare      <= one_hot(bank_of(job.history_mod,
                                          spare_word_class(int'(table_mode), int'(cycle))));
    select1.spare_hold <= schedule_class(SPARE_A, table_mode, cycle) == 3'd7;
    select1.load_a     <= schedule_class(LOAD_A, table_mode, cycle) != 3'd7;
    select1.load_b     <= schedule_class(LOAD_B, table_mode, cycle) != 3'd7;
    select2 <= select1;
    select3 <= select2;
  end

  always_ff @(posedge clk) begin
    label[1] <= job;
    for (int n = 2; n <= 10; n++)
      label[n] <= label[n-1];
  end

  // --------------------------------------------------------------------------
  // Operands in e3, registered for e4
  // --------------------------------------------------------------------------
  function automatic logic [35:0] pick(input logic [BANKS-1:0]    select,
                                       input logic [36*BANKS-1:0] words);
    logic [35:0] word;
    word = '0;
    for (int b = 0; b < BANKS; b++)
      word = word | (words[36*b +: 36] & {36{select[b]}});
    return word;
  endfunction

  logic [35:0] hold_a, hold_b, spare_word;
  logic [35:0] pair0_a, pair0_b, pair1_a, pair1_b, spare_a, spare_b;
  assign spare_word = pick(select3.spare, bank_q);

  always_ff @(posedge clk) begin
    pair0_a <= pick(select3.pair0_a, bank_q);
    pair0_b <= pick(select3.pair0_b, bank_q);
    pair1_a <= pick(select3.pair1_a, bank_q);
    pair1_b <= pick(select3.pair1_b, bank_q);
    spare_a <= select3.spare_hold ? hold_a : spare_word;
    spare_b <= hold_b;
    if (select3.load_a) hold_a <= spare_word;
    if (select3.load_b) hold_b <= spare_word;
  end

  // Coefficients for e4, zero where a multiplier has no tap
  logic [53:0] coefficient;
  always_ff @(posedge clk) begin
    coefficient <= coefficient_of(int'(e3.setting), int'(e3.cycle));
    if (!e3.on || e3.kind == MODE_BYPASS)
      coefficient <= '0;
    else if (!schedule_flag(SPARE_ON, e3.mode, e3.cycle))
      coefficient[53:36] <= '0;
  end

  // Halving pre-adder keeps the sum inside the multiplier's 18 bits
  function automatic logic signed [17:0] halve(input logic signed [17:0] a,
                                               input logic signed [17:0] b);
    logic signed [18:0] sum;
    sum = 19'(a) + 19'(b);
    return sum[18:1];
  endfunction

  logic signed [17:0] operand [5];
  logic signed [17:0] weight [5];
  logic               spare_q4;
  assign spare_q4 = schedule_flag(SPARE_Q, e4.mode, e4.cycle);

  always_comb begin
    operand[0] = halve(pair0_a[17:0],  pair0_b[17:0]);
    operand[2] = halve(pair0_a[35:18], pair0_b[35:18]);
    operand[1] = halve(pair1_a[17:0],  pair1_b[17:0]);
    operand[3] = halve(pair1_a[35:18], pair1_b[35:18]);
    operand[4] = spare_q4 ? halve(spare_a[35:18], spare_b[35:18])
                          : halve(spare_a[17:0],  spare_b[17:0]);
    weight[0]  = coefficient[17:0];
    weight[2]  = coefficient[17:0];
    weight[1]  = coefficient[35:18];
    weight[3]  = coefficient[35:18];
    weight[4]  = coefficient[53:36];
  end

  // --------------------------------------------------------------------------
  // Multipliers: input, pipeline and output registers inside the block
  // --------------------------------------------------------------------------
  logic signed [35:0] product [5];

  for (genvar m = 0; m < 5; m++) begin : multipliers
    decimator_multiplier multiplier (
      .clk, .a(operand[m]), .b(weight[m]), .p(product[m])
    );
  end

  // e7 carries the products of e4
  logic signed [36:0] pair_i8, pair_q8;
  logic signed [35:0] spare_i8, spare_q8;
  always_ff @(posedge clk) begin
    pair_i8  <= 37'(product[0]) + 37'(product[1]);
    pair_q8  <= 37'(product[2]) + 37'(product[3]);
    spare_i8 <= schedule_flag(SPARE_Q, e7.mode, e7.cycle) ? 36'sd0 : product[4];
    spare_q8 <= schedule_flag(SPARE_Q, e7.mode, e7.cycle) ? product[4] : 36'sd0;
  end

  logic signed [39:0] sum_i, sum_q;
  always_ff @(posedge clk) begin
    sum_i <= 40'(pair_i8) + 40'(spare_i8);
    sum_q <= 40'(pair_q8) + 40'(spare_q8);
  end

  // e9 accumulates, the half-band centre entering with the first cycle
  logic signed [43:0] acc_i, acc_q, base_i, base_q;
  job_t               label9;
  assign label9 = label[9];

  always_comb begin
    base_i = acc_i;
    base_q = acc_q;
    if (e9.first) begin
      base_i = '0;
      base_q = '0;
      if (e9.kind == MODE_HALFBAND) begin
        base_i = 44'(signed'(label9.sample[17:0]))  <<< (COEF_FRAC - 1);
        base_q = 44'(signed'(label9.sample[35:18])) <<< (COEF_FRAC - 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    acc_i <= base_i + 44'(sum_i);
    acc_q <= base_q + 44'(sum_q);
  end

  function automatic logic signed [17:0] round_fir(input logic signed [43:0] acc);
    logic signed [43:0] r;
    r = (acc + 44'(1 << (COEF_FRAC - 1))) >>> COEF_FRAC;
    if (r > 44'sd131071)       return 18'sd131071;
    else if (r < -44'sd131072) return -18'sd131072;
    else                       return 18'(r);
  endfunction

  // e10 delivers
  job_t label10;
  assign label10 = label[10];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dec <= '0;
    end else begin
      dec.stb <= e10.on && e10.last;
      if (e10.on && e10.last) begin
        dec.valid      <= label10.valid;
        dec.position   <= label10.position;
        dec.second     <= label10.second;
        dec.index      <= label10.index;
        dec.decimation <= setting_decimation(int'(e10.setting));
        dec.tag        <= label10.tag;
        if (e10.kind == MODE_BYPASS) begin
          dec.i <= label10.sample[17:0];
          dec.q <= label10.sample[35:18];
        end else begin
          dec.i <= round_fir(acc_i);
          dec.q <= round_fir(acc_q);
        end
      end
    end

endmodule
