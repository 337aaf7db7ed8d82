// ============================================================================
// tb_top.sv : top-level testbench of the receiver image
// ============================================================================

`timescale 1ps/1ps

module tb_top
  import olr_pkg::*;
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_SIM,
  parameter int FFT_LOG2_MAX       = 8
);

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        ref_10m, osc_25m, pps_tod;
  logic [3:0]  adc_clk, adc_frame, adc_pps;
  logic [15:0] adc_data;
  logic        sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv;
  logic        sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv;
  logic [19:0] sram_a_addr, sram_b_addr;
  wire  [35:0] sram_a_dq, sram_b_dq;
  logic        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_rxd, rgmii_txd;
  logic        phy_mdc, phy_reset_n, phy_int_n;
  wire         phy_mdio;
  logic        flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n, prog_n;
  logic [3:0]  led;

  // The synthesized netlist has its parameters built in
  olr_top
`ifndef TB_NETLIST
  #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
    .FFT_LOG2_MAX       (FFT_LOG2_MAX)
  )
`endif
  dut (
    .ref_10m, .osc_25m, .osc_25m_mem (osc_25m), .pps_tod,
    .adc_clk, .adc_data, .adc_frame, .adc_pps,
    .sram_a_clk, .sram_a_addr, .sram_a_dq, .sram_a_ce_n, .sram_a_we_n, .sram_a_adv,
    .sram_b_clk, .sram_b_addr, .sram_b_dq, .sram_b_ce_n, .sram_b_we_n, .sram_b_adv,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .prog_n,
    .led
  );

  assign phy_mdio  = 1'bz;

  // Reboot and status pins
  always @(prog_n) if (event_file != 0) $fdisplay(event_file, "%0.0f prog_n %0d", $realtime, prog_n);
  always @(phy_reset_n or led) if (event_file != 0)
    $fdisplay(event_file, "%0.0f pins phy_reset_n %0d led %h", $realtime, phy_reset_n, led);
  assign phy_int_n = 1'b1;

  // --------------------------------------------------------------------------
  // Station reference and local oscillators
  // --------------------------------------------------------------------------
  real reference_ppm  = 0.0;
  real oscillator_ppm = 13.0;   // local oscillator against the station reference
  bit  reference_run  = 1'b1;

  initial begin
    ref_10m = 1'b0;
    forever begin
      #(50_000.0 * (1.0 + reference_ppm * 1.0e-6));
      ref_10m = reference_run ? !ref_10m : 1'b0;
    end
  end

  initial begin
    osc_25m = 1'b0;
    forever begin
      #(20_000.0 * (1.0 + oscillator_ppm * 1.0e-6));
      osc_25m = !osc_25m;
    end
  end

  // --------------------------------------------------------------------------
  // Converters
  // --------------------------------------------------------------------------
  for (genvar k = 0; k < NUM_CONVERTERS; k++) begin : g_converter
    converter_driver #(.INDEX (k)) driver (
      .pps        (adc_pps[k]),
      .pair_clock (adc_clk[k]),
      .pair_data  (adc_data[4*k +: 4]),
      .frame      (adc_frame[k])
    );
  end

  // --------------------------------------------------------------------------
  // 1PPS to five balls
  // --------------------------------------------------------------------------
  bit  pps_run = 1'b1;
  bit  pps_request [0:4];
  real pps_width   [0:4];
  logic [4:0] pps_ball;

  assign adc_pps = pps_ball[3:0];
  assign pps_tod = pps_ball[4];

  for (genvar b = 0; b < 5; b++) begin : g_pps
    initial begin
      pps_ball[b]    = 1'b0;
      pps_request[b] = 1'b0;
      forever begin
        wait (pps_request[b]);
        pps_request[b] = 1'b0;
        pps_ball[b]    = 1'b1;
        #(pps_width[b]);
        pps_ball[b]    = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ethernet PHY, SRAMs and flash
  // --------------------------------------------------------------------------
  bit rx_clock_run = 1'b1;

  rgmii_phy phy (
    .txc    (rgmii_txc), .txd (rgmii_txd), .tx_ctl (rgmii_tx_ctl),
    .rxc    (rgmii_rxc), .rxd (rgmii_rxd), .rx_ctl (rgmii_rx_ctl),
    .rx_clock_run
  );

  // The read capture is timed for the board's trace delays, so each SRAM sits
  // behind them. The board model drives the data bus from the pad registers,
  // which only the RTL build has.
`ifdef TB_SRAM_BOARD
  logic        board_a_clk, board_a_ce_n, board_a_we_n, board_a_adv;
  logic        board_b_clk, board_b_ce_n, board_b_we_n, board_b_adv;
  logic [19:0] board_a_addr, board_b_addr;
  wire  [35:0] board_a_dq, board_b_dq;

  sram_board board_a (
    .fpga_clk (sram_a_clk), .fpga_addr (sram_a_addr), .fpga_ce_n (sram_a_ce_n),
    .fpga_we_n (sram_a_we_n), .fpga_adv (sram_a_adv), .fpga_dq (sram_a_dq),
    .fpga_drive (!dut.detector.sram_a.ctrl.pad_release[0]),
    .fpga_value (dut.detector.sram_a.ctrl.pad_out),
    .sram_clk (board_a_clk), .sram_addr (board_a_addr), .sram_ce_n (board_a_ce_n),
    .sram_we_n (board_a_we_n), .sram_adv (board_a_adv), .sram_dq (board_a_dq),
    .sram_drive (sram_a.drive), .sram_value (sram_a.drive_value)
  );

  sram_zbt sram_a (
    .clk (board_a_clk), .addr (board_a_addr), .dq (board_a_dq),
    .ce_n (board_a_ce_n), .we_n (board_a_we_n), .adv (board_a_adv)
  );

  sram_board board_b (
    .fpga_clk (sram_b_clk), .fpga_addr (sram_b_addr), .fpga_ce_n (sram_b_ce_n),
    .fpga_we_n (sram_b_we_n), .fpga_adv (sram_b_adv), .fpga_dq (sram_b_dq),
    .fpga_drive (!dut.detector.sram_b.ctrl.pad_release[0]),
    .fpga_value (dut.detector.sram_b.ctrl.pad_out),
    .sram_clk (board_b_clk), .sram_addr (board_b_addr), .sram_ce_n (board_b_ce_n),
    .sram_we_n (board_b_we_n), .sram_adv (board_b_adv), .sram_dq (board_b_dq),
    .sram_drive (sram_b.drive), .sram_value (sram_b.drive_value)
  );

  sram_zbt sram_b (
    .clk (board_b_clk), .addr (board_b_addr), .dq (board_b_dq),
    .ce_n (board_b_ce_n), .we_n (board_b_we_n), .adv (board_b_adv)
  );
`else
`ifdef TB_SRAM_FALLBACK
  sram_fallback sram_a (
`else
  sram_zbt sram_a (
`endif
    .clk (sram_a_clk), .addr (sram_a_addr), .dq (sram_a_dq),
    .ce_n (sram_a_ce_n), .we_n (sram_a_we_n), .adv (sram_a_adv)
  );

`ifdef TB_SRAM_FALLBACK
  sram_fallback sram_b (
`else
  sram_zbt sram_b (
`endif
    .clk (sram_b_clk), .addr (sram_b_addr), .dq (sram_b_dq),
    .ce_n (sram_b_ce_n), .we_n (sram_b_we_n), .adv (sram_b_adv)
  );

`endif

  // The flash clock leaves on the configuration clock pin through USRMCLK,
  // which has no port at the top level, so a bound probe brings it here.
  logic flash_sck;
  initial flash_sck = 1'b0;

  spi_flash flash (
    .sck (flash_sck), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso),
    .wp_n (flash_wp_n), .hold_n (flash_hold_n)
  );

  // --------------------------------------------------------------------------
  // Domain resets and register accesses at the block ports
  // --------------------------------------------------------------------------
  int  event_file;
  int  check_errors = 0;
  int  accesses     = 0;

  task automatic fail(input string message);
    check_errors++;
    $fdisplay(event_file, "%0.0f fail %s", $realtime, message);
    $display("[%0.0f ps] tb_top: %s", $realtime, message);
  endtask

`ifndef TB_NETLIST
  task automatic wait_edge(input string domain, input bit falling);
    case (domain)
      "chan": if (falling) @(negedge dut.chan_clk);   else @(posedge dut.chan_clk);
      "dsp":  if (falling) @(negedge dut.dsp_clk);    else @(posedge dut.dsp_clk);
      "mem":  if (falling) @(negedge dut.mem_clk);    else @(posedge dut.mem_clk);
      "ctrl": if (falling) @(negedge dut.ctrl_clk);   else @(posedge dut.ctrl_clk);
      "tx":   if (falling) @(negedge dut.tx_clk);     else @(posedge dut.tx_clk);
      "rx":   if (falling) @(negedge dut.rx_clk);     else @(posedge dut.rx_clk);
      "cap0": if (falling) @(negedge dut.cap_clk[0]); else @(posedge dut.cap_clk[0]);
      "cap1": if (falling) @(negedge dut.cap_clk[1]); else @(posedge dut.cap_clk[1]);
      "cap2": if (falling) @(negedge dut.cap_clk[2]); else @(posedge dut.cap_clk[2]);
      "cap3": if (falling) @(negedge dut.cap_clk[3]); else @(posedge dut.cap_clk[3]);
      default: $fatal(1, "unknown domain %s", domain);
    endcase
  endtask

  // A domain without a clock must not hang the schedule, so each wait for an
  // edge gives up after CLOCK_WAIT and reports it.
  localparam real CLOCK_WAIT = 1_000_000.0;

  task automatic wait_domain_edge(input string domain, output bit seen, input bit falling = 1'b0);
    bit edge_seen;
    edge_seen = 1'b0;
    fork
      begin
        wait_edge(domain, falling);
        edge_seen = 1'b1;
      end
      #(CLOCK_WAIT);
    join_any
    disable fork;
    seen = edge_seen;
    if (!seen) fail($sformatf("no clock edge in domain %s for %0.0f ps", domain, CLOCK_WAIT));
  endtask

  function automatic string block_domain(input string block);
    if (block == "capture" || block == "selector") return "chan";
    if (block == "lane" || block == "decimator" || block == "detector" || block == "recorder")
      return "dsp";
    if (block == "memory") return "mem";
    if (block == "scheduler" || block == "network" || block == "bus") return "ctrl";
    $fatal(1, "unknown register block %s", block);
    return "";
  endfunction

  task automatic drive_block(input string block, input reg_req_t request);
    case (block)
      "capture":   force dut.capture_req   = request;
      "selector":  force dut.selector_req  = request;
      "lane":      force dut.lane_req      = request;
      "decimator": force dut.decimator_req = request;
      "detector":  force dut.detector_req  = request;
      "recorder":  force dut.recorder_req  = request;
      "memory":    force dut.memory_req    = request;
      "scheduler": force dut.scheduler_req = request;
      "network":   force dut.network_req   = request;
      "bus":       force dut.bus_req       = request;
      default: ;
    endcase
  endtask

  task automatic release_block(input string block);
    case (block)
      "capture":   release dut.capture_req;
      "selector":  release dut.selector_req;
      "lane":      release dut.lane_req;
      "decimator": release dut.decimator_req;
      "detector":  release dut.detector_req;
      "recorder":  release dut.recorder_req;
      "memory":    release dut.memory_req;
      "scheduler": release dut.scheduler_req;
      "network":   release dut.network_req;
      "bus":       release dut.bus_req;
      default: ;
    endcase
  endtask

  function automatic reg_rsp_t block_response(input string block);
    case (block)
      "capture":   return dut.capture_rsp;
      "selector":  return dut.selector_rsp;
      "lane":      return dut.lane_rsp;
      "decimator": return dut.decimator_rsp;
      "detector":  return dut.detector_rsp;
      "recorder":  return dut.recorder_rsp;
      "memory":    return dut.memory_rsp;
      "scheduler": return dut.scheduler_rsp;
      "network":   return dut.network_rsp;
      "bus":       return dut.bus_rsp;
      default:     return '0;
    endcase
  endfunction

  // The request is held on the block port for one cycle of its domain, then the
  // answer must come within REG_ACK_CYCLES with the expected error flag. The bus
  // pseudo-block is the ctrl side of the system router, which answers within
  // its own time-out.
  bit block_busy [0:9];

  function automatic int block_index(input string block);
    case (block)
      "capture":   return 0;
      "selector":  return 1;
      "lane":      return 2;
      "decimator": return 3;
      "detector":  return 4;
      "recorder":  return 5;
      "memory":    return 6;
      "scheduler": return 7;
      "network":   return 8;
      default:     return 9;
    endcase
  endfunction

  task automatic access(input string block, input bit write, input logic [15:0] address,
                        input logic [31:0] data, input int expect_error);
    bit       seen;
    int       index;
    reg_req_t request;
    reg_rsp_t response;
    string    domain;
    int       cycles;
    int       limit;
    domain  = block_domain(block);
    limit   = (block == "bus") ? REG_TIMEOUT_CYCLES + 16 : REG_ACK_CYCLES;
    request = '{stb: 1'b1, write: write, address: address, data: data};
    accesses++;
    index = block_index(block);
    wait (!block_busy[index]);
    block_busy[index] = 1'b1;

    // The strobe is raised at a falling edge, because a schedule time can fall on a
    // rising edge, where the design could sample it twice.
    wait_domain_edge(domain, seen, 1'b1);
    drive_block(block, request);
    if (seen) wait_domain_edge(domain, seen);
    #1;
    request.stb = 1'b0;
    drive_block(block, request);
    cycles = 0;
    response = '0;
    while (cycles <= limit) begin
      response = block_response(block);
      if (response.ack || !seen) break;
      wait_domain_edge(domain, seen);
      #1;
      cycles++;
    end
    release_block(block);
    block_busy[index] = 1'b0;
    $fdisplay(event_file, "%0.0f access %s %s %04x %08x ack %0d cycles %0d error %0d data %08x",
              $realtime, block, write ? "w" : "r", address, data, response.ack, cycles,
              response.error, response.data);
    if (!response.ack)
      fail($sformatf("no answer from %s to %04x within %0d cycles", block, address, limit));
    else if (expect_error >= 0 && response.error != expect_error[0])
      fail($sformatf("%s %04x answered error %0d, expected %0d", block, address,
                     response.error, expect_error));
  endtask

  // Resets are forced on the domain's reset net and released just after a rising
  // edge of its clock, so the release is synchronous as the reset cells make it.
  // A capture reset is forced on the system's request, where its clock monitor
  // sees it and leaves that window unjudged, as it does for a host reset.
  task automatic assert_reset(input string domain, input real duration);
    bit seen;
    $fdisplay(event_file, "%0.0f reset %s %0.0f", $realtime, domain, duration);
    case (domain)
      "chan": force dut.chan_rst_n = 1'b0;
      "dsp":  force dut.dsp_rst_n  = 1'b0;
      "mem":  force dut.mem_rst_n  = 1'b0;
      "ctrl": force dut.ctrl_rst_n = 1'b0;
      "tx":   force dut.tx_rst_n   = 1'b0;
      "rx":   force dut.rx_reset_request = 1'b1;
      "cap0": force dut.system.domain_reset[0] = 1'b1;
      "cap1": force dut.system.domain_reset[1] = 1'b1;
      "cap2": force dut.system.domain_reset[2] = 1'b1;
      "cap3": force dut.system.domain_reset[3] = 1'b1;
      default: $fatal(1, "unknown domain %s", domain);
    endcase
    #(duration);

    // A capture request also stops the divider that clocks its domain, so it is
    // released without an edge and the capture's own reset cell synchronizes it.
    if (domain.substr(0, 2) != "cap") begin
      wait_domain_edge(domain, seen);
      if (seen) #100;
    end
    case (domain)
      "chan": release dut.chan_rst_n;
      "dsp":  release dut.dsp_rst_n;
      "mem":  release dut.mem_rst_n;
      "ctrl": release dut.ctrl_rst_n;
      "tx":   release dut.tx_rst_n;
      "rx":   release dut.rx_reset_request;
      "cap0": release dut.system.domain_reset[0];
      "cap1": release dut.system.domain_reset[1];
      "cap2": release dut.system.domain_reset[2];
      "cap3": release dut.system.domain_reset[3];
      default: ;
    endcase
    if (domain.substr(0, 2) == "cap") wait_domain_edge(domain, seen);
    $fdisplay(event_file, "%0.0f reset-end %s", $realtime, domain);
  endtask

`else
  // The netlist has no block ports or domain reset nets to force, so a case
  // with block accesses or domain resets stops with a failure.
  task automatic access(input string block, input bit write, input logic [15:0] address,
                        input logic [31:0] data, input int expect_error);
    accesses++;
    fail($sformatf("block access %s %04x needs the RTL build", block, address));
    $fatal(1, "tb_top: block accesses are not available on the netlist");
  endtask

  task automatic assert_reset(input string domain, input real duration);
    fail($sformatf("reset of %s needs the RTL build", domain));
    $fatal(1, "tb_top: domain resets are not available on the netlist");
  endtask
`endif

  // --------------------------------------------------------------------------
  // Data path monitors
  // --------------------------------------------------------------------------
  // The monitors read top-level nets through typed copies, because the netlist
  // keeps these nets by name but as flat vectors
  chan_in_t  [NUM_CONVERTERS-1:0] chan_observed;
  dec_word_t [1:0]                dec_observed;

  assign chan_observed = dut.chan_in;
  assign dec_observed  = dut.dec;

  // Channelizer input validity per converter, with the word's place in its second
  int chan_position [NUM_CONVERTERS];
  bit chan_valid    [NUM_CONVERTERS];

  always @(posedge dut.chan_clk) if (event_file != 0)
    for (int k = 0; k < NUM_CONVERTERS; k++) begin
      if (chan_observed[k].frame_start && chan_observed[k].epoch) chan_position[k] = 0;
      else chan_position[k]++;
      if (chan_observed[k].valid != chan_valid[k])
        $fdisplay(event_file, "%0.0f chan %0d %0d %0d", $realtime, k, chan_observed[k].valid,
                  chan_position[k]);
      chan_valid[k] = chan_observed[k].valid;
    end

  // Domain reset levels as the design sees them, whether forced or requested by
  // the host, sampled on the ctrl clock; a capture or rx reset is its request
  localparam int RESET_NETS = 10;
  logic [RESET_NETS-1:0] reset_level, reset_logged;
  bit                    reset_seen;
  string                 reset_names [RESET_NETS] = '{"chan", "dsp", "mem", "tx", "ctrl", "rx",
                                                     "cap0", "cap1", "cap2", "cap3"};

  assign reset_level = {~dut.cap_reset_request, ~dut.rx_reset_request, dut.ctrl_rst_n,
                        dut.tx_rst_n, dut.mem_rst_n, dut.dsp_rst_n, dut.chan_rst_n};

  always @(posedge dut.ctrl_clk) if (event_file != 0) begin
    for (int n = 0; n < RESET_NETS; n++)
      if (!reset_seen || reset_level[n] != reset_logged[n])
        $fdisplay(event_file, "%0.0f rst %s %0d", $realtime, reset_names[n], reset_level[n]);
    reset_logged = reset_level;
    reset_seen   = 1'b1;
  end

  // Decimator output instants that do not follow the previous one
  bit   dec_seen;
  logic [SECOND_TAG_BITS-1:0] dec_second;
  logic [INDEX_BITS-1:0]      dec_index;

  always @(posedge dut.dsp_clk) if (event_file != 0 && dec_observed[0].stb && dec_observed[0].position == 0) begin
    if (!dec_seen || dec_observed[0].second != dec_second || dec_observed[0].index != dec_index + 1'b1)
      $fdisplay(event_file, "%0.0f dec %0d %0d %0d %0d", $realtime, dec_seen ? dec_second : 0,
                dec_seen ? dec_index : 0, dec_observed[0].second, dec_observed[0].index);
    dec_seen   = 1'b1;
    dec_second = dec_observed[0].second;
    dec_index  = dec_observed[0].index;
  end

`ifndef TB_NETLIST
  // Tracking updates into the lanes and predict staging writes
  always @(posedge dut.dsp_clk) if (event_file != 0) begin
    if (dut.update.stb && dut.update_ready)
      $fdisplay(event_file, "%0.0f update %0d %0d", $realtime, dut.update.slot, dut.update.number);
    if (dut.lanes.stage_grant != 2'b00)
      $fdisplay(event_file, "%0.0f stage %0d %0d", $realtime, dut.lanes.stage_grant,
                dut.lanes.stage_position);
  end
`endif

  // SRAM transfers, counted at the pins and logged as running totals
  real    rate_interval = 0.0;
  longint sram_a_writes, sram_a_reads, sram_b_writes, sram_b_reads;

  initial begin
    sram_a_writes = 0;
    sram_a_reads  = 0;
    sram_b_writes = 0;
    sram_b_reads  = 0;
  end

  always @(posedge sram_a_clk) if (rate_interval > 0.0 && !sram_a_ce_n) begin
    if (!sram_a_we_n) sram_a_writes++;
    else sram_a_reads++;
  end

  always @(posedge sram_b_clk) if (rate_interval > 0.0 && !sram_b_ce_n) begin
    if (!sram_b_we_n) sram_b_writes++;
    else sram_b_reads++;
  end

  initial begin
    wait (rate_interval > 0.0);
    forever begin
      #(rate_interval);
      $fdisplay(event_file, "%0.0f rates sram_a %0d %0d sram_b %0d %0d", $realtime,
                sram_a_writes, sram_a_reads, sram_b_writes, sram_b_reads);
      $fflush(event_file);
      $fflush(phy.out_file);
    end
  end

  // --------------------------------------------------------------------------
  // Schedule
  // --------------------------------------------------------------------------
  string case_directory;
  real   end_time;

  task automatic converter_command(input int k, input string command, input real a,
                                   input real b, input real c, input real d, input real e,
                                   input int f);
    case (k)
      0: run_converter_command(0, command, a, b, c, d, e, f);
      1: run_converter_command(1, command, a, b, c, d, e, f);
      2: run_converter_command(2, command, a, b, c, d, e, f);
      3: run_converter_command(3, command, a, b, c, d, e, f);
      default: $fatal(1, "no converter %0d", k);
    endcase
  endtask

  `define CONVERTER_CASE(K) \
    K: case (command) \
      "load":  g_converter[K].driver.load($sformatf("%s/adc%0d.hex", case_directory, K), \
                                          $sformatf("%s/converter%0d.log", case_directory, K)); \
      "configure": g_converter[K].driver.configure(a, b, c, d, e); \
      "start": g_converter[K].driver.start(a, f[0]); \
      "stop":  g_converter[K].driver.stop(); \
      "ppm":   g_converter[K].driver.set_ppm(a); \
      "wrap": begin \
        g_converter[K].driver.wrap = 1'b1; \
        g_converter[K].driver.load_cosine({case_directory, "/cosine.hex"}); \
      end \
      default: $fatal(1, "unknown converter command %s", command); \
    endcase

  // Tone words are 64-bit integers, which the real arguments above cannot carry
  `define CONVERTER_TONE(K) \
    K: if (fade) g_converter[K].driver.add_fade(index, first, last, level); \
       else g_converter[K].driver.add_tone(index, first, phase, frequency, rate, level);

  task automatic converter_tone(input int k, input bit fade, input int index,
                                input longint first, input longint last,
                                input longint unsigned phase, input longint unsigned frequency,
                                input longint unsigned rate, input int level);
    case (k)
      `CONVERTER_TONE(0)
      `CONVERTER_TONE(1)
      `CONVERTER_TONE(2)
      `CONVERTER_TONE(3)
      default: $fatal(1, "no converter %0d", k);
    endcase
  endtask

  task automatic run_converter_command(input int k, input string command, input real a,
                                       input real b, input real c, input real d,
                                       input real e, input int f);
    case (k)
      `CONVERTER_CASE(0)
      `CONVERTER_CASE(1)
      `CONVERTER_CASE(2)
      `CONVERTER_CASE(3)
      default: ;
    endcase
  endtask

  task automatic run_line(input string line);
    string command;
    real   at_time, a, b, c, d, e;
    int    k, f, count, level;
    longint first, last;
    longint unsigned phase, frequency, rate;

    count = $sscanf(line, "%f %s", at_time, command);
    if (count != 2) $fatal(1, "schedule: unparsed line: %s", line);
    if (at_time > $realtime) #(at_time - $realtime);

    case (command)
      "converter": begin
        count = $sscanf(line, "%f %s %d %f %f %f %f %f %d", at_time, command, k, a, b, c, d,
                        e, f);
        if (count != 9) $fatal(1, "schedule: unparsed line: %s", line);
        converter_command(k, "load", 0, 0, 0, 0, 0, 0);
        converter_command(k, "configure", a, b, c, d, e, 0);
        converter_command(k, "start", a, 0, 0, 0, 0, f);
      end
      "stop": begin
        if ($sscanf(line, "%f %s %d", at_time, command, k) != 3)
          $fatal(1, "schedule: unparsed line: %s", line);
        converter_command(k, "stop", 0, 0, 0, 0, 0, 0);
      end
      "start": begin
        if ($sscanf(line, "%f %s %d %d", at_time, command, k, f) != 4)
          $fatal(1, "schedule: unparsed line: %s", line);
        converter_command(k, "start", $realtime, 0, 0, 0, 0, f);
      end
      "ppm": begin
        if ($sscanf(line, "%f %s %d %f", at_time, command, k, a) != 4)
          $fatal(1, "schedule: unparsed line: %s", line);
        converter_command(k, "ppm", a, 0, 0, 0, 0, 0);
      end
      "pps": begin
        if ($sscanf(line, "%f %s %d %f", at_time, command, k, a) != 4 || k < 0 || k > 4)
          $fatal(1, "schedule: unparsed line: %s", line);
        $fdisplay(event_file, "%0.0f pps %0d %0d", $realtime, k, pps_run);
        if (pps_run) begin
          pps_width[k]   = a;
          pps_request[k] = 1'b1;
        end
      end
      "wrap": begin
        if ($sscanf(line, "%f %s %d", at_time, command, k) != 3)
          $fatal(1, "schedule: unparsed line: %s", line);
        converter_command(k, "wrap", 0, 0, 0, 0, 0, 0);
      end
      "tone": begin
        if ($sscanf(line, "%f %s %d %d %d %h %h %h %d", at_time, command, k, f, first, phase,
                    frequency, rate, level) != 9)
          $fatal(1, "schedule: unparsed line: %s", line);
        converter_tone(k, 1'b0, f, first, 0, phase, frequency, rate, level);
      end
      "fade": begin
        if ($sscanf(line, "%f %s %d %d %d %d %d", at_time, command, k, f, first, last,
                    level) != 7)
          $fatal(1, "schedule: unparsed line: %s", line);
        converter_tone(k, 1'b1, f, first, last, 0, 0, 0, level);
      end
      "monitor_rates": begin
        if ($sscanf(line, "%f %s %f", at_time, command, a) != 3 || a <= 0.0)
          $fatal(1, "schedule: unparsed line: %s", line);
        rate_interval = a;
      end
      "pps_run": begin
        if ($sscanf(line, "%f %s %d", at_time, command, f) != 3)
          $fatal(1, "schedule: unparsed line: %s", line);
        pps_run = f[0];
      end
      "reference": begin
        if ($sscanf(line, "%f %s %d", at_time, command, f) != 3)
          $fatal(1, "schedule: unparsed line: %s", line);
        reference_run = f[0];
        $fdisplay(event_file, "%0.0f reference %0d", $realtime, f);
      end
      "oscillator_ppm": begin
        if ($sscanf(line, "%f %s %f", at_time, command, a) != 3)
          $fatal(1, "schedule: unparsed line: %s", line);
        oscillator_ppm = a;
      end
      "reset":  reset_queue.push_back(line);
      "access": access_queue.push_back(line);
      "end": end_time = at_time;
      default: $fatal(1, "schedule: unknown command: %s", line);
    endcase
  endtask

  // --------------------------------------------------------------------------
  // Reset and access engines
  // --------------------------------------------------------------------------
  // Each engine takes its schedule lines in order and runs one at a time, so a
  // request never shares its arguments with another one in flight.
  string reset_queue  [$];
  string access_queue [$];

  initial forever begin
    string line, command, domain, block;
    real   at_time, duration;
    int    count, address, expect_error;
    wait (reset_queue.size() != 0);
    line  = reset_queue.pop_front();
    count = $sscanf(line, "%f %s %s %f %s %h %d", at_time, command, domain, duration, block,
                    address, expect_error);
    if (count != 4 && count != 7) $fatal(1, "schedule: unparsed line: %s", line);
    assert_reset(domain, duration);
    if (count == 7) access(block, 1'b0, address[15:0], '0, expect_error);
  end

  initial forever begin
    string line, command, block, direction;
    real   at_time;
    int    count, address, data, expect_error;
    wait (access_queue.size() != 0);
    line  = access_queue.pop_front();
    count = $sscanf(line, "%f %s %s %s %h %h %d", at_time, command, block, direction, address,
                    data, expect_error);
    if (count != 7 || (direction != "r" && direction != "w"))
      $fatal(1, "schedule: unparsed line: %s", line);
    access(block, direction == "w", address[15:0], data, expect_error);
  end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin
    int    file;
    string line;
    string flash_image;

    if (!$value$plusargs("case=%s", case_directory))
      $fatal(1, "tb_top: +case=<directory> is required");

    event_file = $fopen({case_directory, "/events.log"}, "w");
    if (event_file == 0) $fatal(1, "tb_top: cannot write %s/events.log", case_directory);
    phy.open_output({case_directory, "/phy_out.txt"});
    flash.open_log({case_directory, "/flash.log"});
    if ($value$plusargs("flash=%s", flash_image)) flash.preload(flash_image);

    fork
      phy.play({case_directory, "/phy_in.txt"});
    join_none

    end_time = -1.0;
    file = $fopen({case_directory, "/schedule.txt"}, "r");
    if (file == 0) $fatal(1, "tb_top: cannot open %s/schedule.txt", case_directory);
    while (end_time < 0.0 && $fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      run_line(line);
    end
    $fclose(file);
    if (end_time < 0.0) $fatal(1, "tb_top: schedule has no end line");
    if (end_time > $realtime) #(end_time - $realtime);

    $fdisplay(event_file, "%0.0f end accesses %0d errors %0d frames_good %0d frames_bad %0d sent %0d",
              $realtime, accesses, check_errors, phy.frames_good, phy.frames_bad,
              phy.frames_sent);
    $fclose(event_file);
    $fclose(phy.out_file);
    flash.dump({case_directory, "/flash_dump.txt"});
`ifdef TB_COVERAGE
    // Coverage data is written only at $finish, so a run with failures ends
    // there too. The failures stay in the event log for the compare.
    if (check_errors != 0) $display("tb_top: %0d check errors", check_errors);
`else
    if (check_errors != 0) $fatal(1, "tb_top: %0d check errors", check_errors);
`endif
    $finish;
  end

endmodule
