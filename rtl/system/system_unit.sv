// ============================================================================
// system_unit.sv : clocks, resets, clock monitors, time of day, register routing
// ============================================================================

module system_unit
  import olr_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int MEM_CAPTURE_CPHASE = 10,   // SRAM clock source, 6.5625 ns after mem_clk,
  parameter int MEM_CAPTURE_FPHASE = 2     // which is 0.9375 ns ahead of it
) (
  input  logic            ref_10m,
  input  logic            osc_25m,
  input  logic            osc_25m_mem,
  input  logic            pps_tod,

  input  logic [3:0]      cap_clk,
  input  logic [3:0]      cap_locked,
  output logic [3:0]      cap_reset_request,
  input  logic            rx_clk,
  output logic            rx_reset_request,

  output logic            chan_clk,
  output logic            chan_rst_n,
  output logic            dsp_clk,
  output logic            dsp_rst_n,
  output logic            mem_clk,
  output logic            mem_capture_clk,
  output logic            mem_rst_n,
  output logic            tx_clk,
  output logic            tx_clk90,
  output logic            tx_rst_n,
  output logic            ctrl_clk,
  output logic            ctrl_rst_n,

  output logic [31:0]     tod_second,
  output logic            tod_known,
  input  logic [3:0]      channel_lost,
  input  logic            link_up,
  input  logic            record_overflow,

  input  reg_req_t        bus_req,
  output reg_rsp_t        bus_rsp,
  output reg_req_t        chan_req,
  input  reg_rsp_t        chan_rsp,
  output reg_req_t        dsp_req,
  input  reg_rsp_t        dsp_rsp,
  output reg_req_t        mem_req,
  input  reg_rsp_t        mem_rsp,
  output reg_req_t        ctrl_req,
  input  reg_rsp_t        ctrl_rsp,

  output logic [3:0]      led
);

  // ==========================================================================
  // PLLs
  // ==========================================================================
  logic station_lock, mem_lock, local_lock;

  // chan 100 MHz and dsp 75 MHz from the 10 MHz station reference, VCO 600 MHz
  (* LOC = "PLL0_UL" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (10),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_DIV        (8),
    .CLKOS_CPHASE     (7),
    .CLKOS_FPHASE     (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOS_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP")
  ) station_pll (
    .CLKI (ref_10m), .CLKFB (chan_clk),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (chan_clk), .CLKOS (dsp_clk), .CLKOS2 (), .CLKOS3 (),
    .LOCK (station_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // mem 133.33 MHz and its read-capture phase from the 25 MHz oscillator, VCO 800 MHz
  (* LOC = "PLL0_UR" *)
  EHXPLLL #(
    .CLKI_DIV         (3),
    .CLKFB_DIV        (16),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (MEM_CAPTURE_CPHASE),
    .CLKOS_FPHASE     (MEM_CAPTURE_FPHASE),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOS_ENABLE     ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP")
  ) mem_pll (
    .CLKI (osc_25m_mem), .CLKFB (mem_clk),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (mem_clk), .CLKOS (mem_capture_clk), .CLKOS2 (), .CLKOS3 (),
    .LOCK (mem_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // tx 125 MHz, tx 125 MHz at 90 degrees and ctrl 50 MHz, VCO 500 MHz
  (* LOC = "PLL0_LL" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0),
    .CLKOS2_DIV       (10),
    .CLKOS2_CPHASE    (9),
    .CLKOS2_FPHASE    (0),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS2_ENABLE    ("ENABLED"),
    .FEEDBK_PATH      ("CLKOP")
  ) local_pll (
    .CLKI (osc_25m), .CLKFB (tx_clk),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0),
    .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
    .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (tx_clk), .CLKOS (tx_clk90), .CLKOS2 (ctrl_clk), .CLKOS3 (),
    .LOCK (local_lock), .INTLOCK (), .REFCLK (), .CLKINTFB ()
  );

  // ==========================================================================
  // ctrl reset
  // ==========================================================================
  // A host reset of ctrl must outlive ctrl's own reset, so its stretcher has none.
  logic [4:0] ctrl_self_reset = '0;
  logic       ctrl_reset_pulse;

  always_ff @(posedge ctrl_clk)
    if (ctrl_reset_pulse)             ctrl_self_reset <= 5'd31;
    else if (ctrl_self_reset != 0)    ctrl_self_reset <= ctrl_self_reset - 1'b1;

  // The ctrl, chan and dsp resets each reach thousands of flip-flops over the
  // whole die, so each leaves its synchronizer on a primary clock net.
  logic ctrl_rst_n_sync, chan_rst_n_sync, dsp_rst_n_sync;

  reset_sync ctrl_reset (
    .clk (ctrl_clk), .async_rst_n (local_lock && ctrl_self_reset == 0), .rst_n (ctrl_rst_n_sync)
  );
  global_buffer ctrl_reset_net (.i (ctrl_rst_n_sync), .o (ctrl_rst_n));

  // ==========================================================================
  // Clock monitors
  // ==========================================================================
  // Order: cap0..cap3, chan, dsp, mem, rx, tx
  localparam int MONITORS = 9;
  localparam int WINDOW   = 1024;                    // ctrl cycles, 20.48 us
  localparam logic [16*MONITORS-1:0] EXPECTED = {16'd2560, 16'd2560, 16'd2731, 16'd1536, 16'd2048,
                                                 16'd2048, 16'd2048, 16'd2048, 16'd2048};

  logic [MONITORS-1:0] monitored_clk;
  assign monitored_clk = {tx_clk, rx_clk, mem_clk, dsp_clk, chan_clk, cap_clk};

  logic [MONITORS-1:0]       clock_alive;
  logic [MONITORS-1:0][15:0] clock_count;
  logic [$clog2(WINDOW)-1:0] window_count;
  logic                      window_end;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) window_count <= '0;
    else             window_count <= window_count + 1'b1;

  assign window_end = &window_count;

  // A capture reset stops the divider that its monitor counts, so a window that held
  // such a reset says nothing about the clock and is not judged.
  logic [MONITORS-1:0] reset_in_window;

  for (genvar m = 0; m < MONITORS; m++) begin : g_monitor
    clock_monitor #(
      .EXPECTED (int'(EXPECTED[16*m +: 16]))
    ) monitor (
      .monitored_clk (monitored_clk[m]),
      .ctrl_clk, .ctrl_rst_n, .window_end,
      .ignore_window (reset_in_window[m]),
      .count (clock_count[m]),
      .alive (clock_alive[m])
    );
  end

  // ==========================================================================
  // Domain resets
  // ==========================================================================
  logic station_lock_s, mem_lock_s;
  logic [3:0] cap_locked_s;

  // A ctrl reset must not read as a loss of lock, so the synchronizers reset to locked
  sync_bit #(.RESET_VALUE (1'b1)) station_lock_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (station_lock), .q (station_lock_s));
  sync_bit #(.RESET_VALUE (1'b1)) mem_lock_sync     (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (mem_lock),     .q (mem_lock_s));
  for (genvar k = 0; k < 4; k++) begin : g_cap_lock
    sync_bit cap_lock_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (cap_locked[k]), .q (cap_locked_s[k]));
  end

  // Status levels of other domains
  logic [3:0] channel_lost_s;
  logic       record_overflow_s, local_lock_s;

  for (genvar k = 0; k < 4; k++) begin : g_lost
    sync_bit channel_lost_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (channel_lost[k]), .q (channel_lost_s[k]));
  end
  sync_bit record_overflow_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (record_overflow), .q (record_overflow_s));
  sync_bit #(.RESET_VALUE (1'b1)) local_lock_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (local_lock), .q (local_lock_s));

  // Order: cap0..cap3, chan, dsp, mem, rx, tx
  localparam int DOMAINS = 9;
  logic [DOMAINS-1:0] host_reset_pulse, domain_condition;
  logic [DOMAINS-1:0] domain_reset = '1;
  logic [DOMAINS-1:0][3:0] reset_stretch = '1;

  // A capture reset also resets the divider whose output the monitor counts, so a dead
  // capture clock is answered with a reset pulse and then three free windows to measure.
  // A held reset would keep the divider stopped and the clock dead for good.
  localparam int RETRY_CYCLES = 3 * WINDOW;

  logic [3:0]                          capture_retry;
  logic [3:0][$clog2(RETRY_CYCLES):0]  retry_wait;

  for (genvar k = 0; k < 4; k++) begin : g_capture_retry
    assign capture_retry[k] = !clock_alive[k] && retry_wait[k] == 0;

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
      if (!ctrl_rst_n)           retry_wait[k] <= '0;
      else if (capture_retry[k]) retry_wait[k] <= ($clog2(RETRY_CYCLES) + 1)'(RETRY_CYCLES);
      else if (retry_wait[k] != 0) retry_wait[k] <= retry_wait[k] - 1'b1;
  end

  assign domain_condition = {
    1'b0,                                    // tx: local PLL, as ctrl
    ~clock_alive[7],                         // rx: PHY clock
    ~mem_lock_s    | ~clock_alive[6],
    ~station_lock_s | ~clock_alive[5],
    ~station_lock_s | ~clock_alive[4],
    capture_retry                            // capture: frame lock is handled in the capture unit
  };

  // Every reset lasts at least 16 ctrl cycles, so the bridges always see it. The
  // requests have no reset and start asserted at configuration, because a ctrl
  // reset alone must leave the other domains running.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_reset
    always_ff @(posedge ctrl_clk) begin
      if (host_reset_pulse[d] || domain_condition[d]) reset_stretch[d] <= 4'hF;
      else if (reset_stretch[d] != 0)                 reset_stretch[d] <= reset_stretch[d] - 1'b1;
      domain_reset[d] <= host_reset_pulse[d] || domain_condition[d] || reset_stretch[d] != 0;
    end
  end

  assign cap_reset_request = domain_reset[3:0];
  assign rx_reset_request  = domain_reset[7];

  // Windows that held a capture reset; after a ctrl reset no window is judged at first
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) reset_in_window <= '1;
    else for (int m = 0; m < MONITORS; m++)
      if (m < 4 && domain_reset[m]) reset_in_window[m] <= 1'b1;
      else if (window_end)          reset_in_window[m] <= 1'b0;

  reset_sync chan_reset (.clk (chan_clk), .async_rst_n (~domain_reset[4]), .rst_n (chan_rst_n_sync));
  reset_sync dsp_reset  (.clk (dsp_clk),  .async_rst_n (~domain_reset[5]), .rst_n (dsp_rst_n_sync));
  global_buffer chan_reset_net (.i (chan_rst_n_sync), .o (chan_rst_n));
  global_buffer dsp_reset_net  (.i (dsp_rst_n_sync),  .o (dsp_rst_n));
  reset_sync mem_reset  (.clk (mem_clk),  .async_rst_n (~domain_reset[6]), .rst_n (mem_rst_n));
  reset_sync tx_reset   (.clk (tx_clk),   .async_rst_n (~domain_reset[8] & local_lock), .rst_n (tx_rst_n));

  // Domain up, as ctrl sees it
  logic chan_up_s, dsp_up_s, mem_up_s;

  sync_bit chan_up_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (chan_rst_n), .q (chan_up_s));
  sync_bit dsp_up_sync  (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (dsp_rst_n),  .q (dsp_up_s));
  sync_bit mem_up_sync  (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (mem_rst_n),  .q (mem_up_s));

  logic chan_up, dsp_up, mem_up;
  assign chan_up = chan_up_s && clock_alive[4] && !domain_reset[4];
  assign dsp_up  = dsp_up_s  && clock_alive[5] && !domain_reset[5];
  assign mem_up  = mem_up_s  && clock_alive[6] && !domain_reset[6];

  // ==========================================================================
  // Time of day
  // ==========================================================================
  logic        time_set_strobe;
  logic [31:0] time_set_value;
  logic [31:0] bridge_limit;
  logic        tod_bridging, tod_set_pending;
  logic [15:0] tod_bridged_run, pps_errors;

  time_of_day #(
    .CTRL_CYCLES_PER_SECOND (SAMPLES_PER_SECOND / 4)
  ) time_keeper (
    .clk (ctrl_clk), .rst_n (ctrl_rst_n),
    .pps (pps_tod),
    .set_strobe (time_set_strobe), .set_value (time_set_value),
    .bridge_limit,
    .second (tod_second), .known (tod_known),
    .bridging (tod_bridging), .set_pending (tod_set_pending),
    .bridged_run (tod_bridged_run), .pps_errors
  );

  // ==========================================================================
  // Register routing
  // ==========================================================================
  typedef enum logic [2:0] {ROUTE_SYSTEM, ROUTE_CTRL, ROUTE_CHAN, ROUTE_DSP, ROUTE_MEM, ROUTE_NONE} route_t;

  function automatic route_t route_of(logic [3:0] block);
    case (block)
      BLOCK_SYSTEM:                                        return ROUTE_SYSTEM;
      BLOCK_SCHEDULER, BLOCK_NETWORK, BLOCK_FLASH:         return ROUTE_CTRL;
      BLOCK_CAPTURE, BLOCK_SELECTOR, BLOCK_CHANNELIZER:    return ROUTE_CHAN;
      BLOCK_LANE, BLOCK_DECIMATOR, BLOCK_DETECTOR,
      BLOCK_RECORDER:                                      return ROUTE_DSP;
      BLOCK_MEMORY:                                        return ROUTE_MEM;
      default:                                             return ROUTE_NONE;
    endcase
  endfunction

  reg_req_t system_req, bridge_chan_req, bridge_dsp_req, bridge_mem_req;
  reg_rsp_t system_rsp, bridge_chan_rsp, bridge_dsp_rsp, bridge_mem_rsp;
  route_t   route;
  logic     busy;
  logic [$clog2(REG_TIMEOUT_CYCLES)+1:0] waited;

  always_comb begin
    route = route_of(bus_req.address[15:12]);
    system_req      = bus_req;
    ctrl_req        = bus_req;
    bridge_chan_req = bus_req;
    bridge_dsp_req  = bus_req;
    bridge_mem_req  = bus_req;
    system_req.stb      = bus_req.stb && !busy && route == ROUTE_SYSTEM;
    ctrl_req.stb        = bus_req.stb && !busy && route == ROUTE_CTRL;
    bridge_chan_req.stb = bus_req.stb && !busy && route == ROUTE_CHAN;
    bridge_dsp_req.stb  = bus_req.stb && !busy && route == ROUTE_DSP;
    bridge_mem_req.stb  = bus_req.stb && !busy && route == ROUTE_MEM;
  end

  // One access at a time; every access ends, with an error after the time-out.
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      busy    <= 1'b0;
      waited  <= '0;
      bus_rsp <= '0;
    end else begin
      bus_rsp <= '0;
      if (bus_req.stb && (busy || route == ROUTE_NONE)) begin
        bus_rsp.ack   <= 1'b1;
        bus_rsp.error <= 1'b1;
      end else if (bus_req.stb) begin
        busy   <= 1'b1;
        waited <= '0;
      end else if (busy) begin
        waited <= waited + 1'b1;
        if (system_rsp.ack || ctrl_rsp.ack || bridge_chan_rsp.ack || bridge_dsp_rsp.ack || bridge_mem_rsp.ack) begin
          busy    <= 1'b0;
          bus_rsp <= system_rsp | ctrl_rsp | bridge_chan_rsp | bridge_dsp_rsp | bridge_mem_rsp;
        end else if (int'(waited) == REG_TIMEOUT_CYCLES + 8) begin
          busy          <= 1'b0;
          bus_rsp.ack   <= 1'b1;
          bus_rsp.error <= 1'b1;
        end
      end
    end

  reg_bridge chan_bridge (
    .ctrl_clk, .ctrl_rst_n, .target_up (chan_up),
    .ctrl_req (bridge_chan_req), .ctrl_rsp (bridge_chan_rsp),
    .target_clk (chan_clk), .target_rst_n (chan_rst_n),
    .target_req (chan_req), .target_rsp (chan_rsp)
  );

  reg_bridge dsp_bridge (
    .ctrl_clk, .ctrl_rst_n, .target_up (dsp_up),
    .ctrl_req (bridge_dsp_req), .ctrl_rsp (bridge_dsp_rsp),
    .target_clk (dsp_clk), .target_rst_n (dsp_rst_n),
    .target_req (dsp_req), .target_rsp (dsp_rsp)
  );

  reg_bridge mem_bridge (
    .ctrl_clk, .ctrl_rst_n, .target_up (mem_up),
    .ctrl_req (bridge_mem_req), .ctrl_rsp (bridge_mem_rsp),
    .target_clk (mem_clk), .target_rst_n (mem_rst_n),
    .target_req (mem_req), .target_rsp (mem_rsp)
  );

  // ==========================================================================
  // System registers
  // ==========================================================================
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_BUILD        = 12'h001;
  localparam logic [11:0] REG_SCRATCH      = 12'h002;
  localparam logic [11:0] REG_RESET        = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h011;
  localparam logic [11:0] REG_CLOCK_COUNT  = 12'h020;   // 0x020 to 0x028
  localparam logic [11:0] REG_TIME_SECOND  = 12'h030;
  localparam logic [11:0] REG_TIME_SET     = 12'h031;
  localparam logic [11:0] REG_TIME_STATUS  = 12'h032;
  localparam logic [11:0] REG_BRIDGE_LIMIT = 12'h033;
  localparam logic [11:0] REG_PPS_ERRORS   = 12'h034;

  localparam logic [31:0] ID_VALUE = 32'h4F4C_5231;

  logic [31:0] scratch;
  logic [11:0] offset;
  assign offset = system_req.address[11:0];

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) begin
      system_rsp       <= '0;
      scratch          <= '0;
      host_reset_pulse <= '0;
      ctrl_reset_pulse <= 1'b0;
      time_set_strobe  <= 1'b0;
      time_set_value   <= '0;
      bridge_limit     <= (SAMPLES_PER_SECOND == SAMPLES_PER_SECOND_PROD) ? 32'd5_000 : 32'd4;
    end else begin
      system_rsp       <= '0;
      host_reset_pulse <= '0;
      ctrl_reset_pulse <= 1'b0;
      time_set_strobe  <= 1'b0;
      if (system_req.stb) begin
        system_rsp.ack <= 1'b1;
        if (system_req.write)
          case (offset)
            REG_SCRATCH:      scratch <= system_req.data;
            REG_RESET: begin
              host_reset_pulse <= system_req.data[DOMAINS-1:0];
              ctrl_reset_pulse <= system_req.data[9];
            end
            REG_TIME_SET: begin
              time_set_strobe <= 1'b1;
              time_set_value  <= system_req.data;
            end
            REG_BRIDGE_LIMIT: bridge_limit <= system_req.data;
            default:          system_rsp.error <= 1'b1;
          endcase
        else if (offset >= REG_CLOCK_COUNT && offset < REG_CLOCK_COUNT + 12'(MONITORS))
          system_rsp.data <= {16'd0, clock_count[offset - REG_CLOCK_COUNT]};
        else
          case (offset)
            REG_ID:           system_rsp.data <= ID_VALUE;
            REG_BUILD:        system_rsp.data <= SAMPLES_PER_SECOND;
            REG_SCRATCH:      system_rsp.data <= scratch;
            REG_STATUS:       system_rsp.data <= {domain_reset, 2'd0, clock_alive,
                                                  2'd0, record_overflow_s, link_up, channel_lost_s,
                                                  cap_locked_s[3:0] == 4'hF, local_lock_s, mem_lock_s, station_lock_s};
            REG_TIME_SECOND:  system_rsp.data <= tod_second;
            REG_TIME_STATUS:  system_rsp.data <= {tod_bridged_run, 13'd0, tod_bridging, tod_set_pending, tod_known};
            REG_BRIDGE_LIMIT: system_rsp.data <= bridge_limit;
            REG_PPS_ERRORS:   system_rsp.data <= {16'd0, pps_errors};
            default:          system_rsp.error <= 1'b1;
          endcase
      end
    end

  // ==========================================================================
  // LEDs
  // ==========================================================================
  logic [24:0] heartbeat;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) heartbeat <= '0;
    else             heartbeat <= heartbeat + 1'b1;

  assign led = {link_up, tod_known, station_lock_s & mem_lock_s, heartbeat[24]};

endmodule
