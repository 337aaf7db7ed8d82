// ============================================================================
// tb_fourstate.sv : unknown control outputs after reset, Icarus
// ============================================================================

`timescale 1ps/1ps

module tb_fourstate #(
  parameter real RUN_TIME = 100_000_000.0     // ps
);

  localparam int SAMPLES_PER_SECOND = 320_000;
  localparam int FFT_LOG2_MAX       = 8;
  localparam int SETTLE_CYCLES      = 4;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------
  logic        ref_10m, osc_25m, pps_tod;
  logic [3:0]  adc_clk, adc_frame, adc_pps;
  logic [15:0] adc_data;
  wire         sram_a_clk, sram_a_ce_n, sram_a_we_n, sram_a_adv;
  wire         sram_b_clk, sram_b_ce_n, sram_b_we_n, sram_b_adv;
  wire  [19:0] sram_a_addr, sram_b_addr;
  wire  [35:0] sram_a_dq, sram_b_dq;
  logic        rgmii_rxc, rgmii_rx_ctl, phy_int_n, flash_miso;
  logic [3:0]  rgmii_rxd;
  wire         rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_reset_n;
  wire  [3:0]  rgmii_txd, led;
  wire         phy_mdio;
  wire         flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, prog_n;

  olr_top #(
    .SAMPLES_PER_SECOND (SAMPLES_PER_SECOND),
    .FFT_LOG2_MAX       (FFT_LOG2_MAX)
  ) dut (
    .ref_10m, .osc_25m, .osc_25m_mem (osc_25m), .pps_tod,
    .adc_clk, .adc_data, .adc_frame, .adc_pps,
    .sram_a_clk, .sram_a_addr, .sram_a_dq, .sram_a_ce_n, .sram_a_we_n, .sram_a_adv,
    .sram_b_clk, .sram_b_addr, .sram_b_dq, .sram_b_ce_n, .sram_b_we_n, .sram_b_adv,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .prog_n,
    .led
  );

  // --------------------------------------------------------------------------
  // Board
  // --------------------------------------------------------------------------
  // The SRAM model needs automatic variables inside fork, which Icarus does
  // not take, so weak pull-downs stand in for the parts and reads return zero.
  assign (weak0, weak1) sram_a_dq = '0;
  assign (weak0, weak1) sram_b_dq = '0;

  // PHY pull-up on MDIO
  assign (weak1, weak0) phy_mdio = 1'b1;

  initial begin
    pps_tod      = 1'b0;
    adc_pps      = '0;
    phy_int_n    = 1'b1;
    flash_miso   = 1'b1;
    rgmii_rxd    = '0;
    rgmii_rx_ctl = 1'b0;
  end

  initial begin
    ref_10m = 1'b0;
    forever #50_000 ref_10m = !ref_10m;
  end

  initial begin
    osc_25m = 1'b0;
    forever #20_000 osc_25m = !osc_25m;
  end

  initial begin
    rgmii_rxc = 1'b0;
    #1_000;
    forever #4_000 rgmii_rxc = !rgmii_rxc;
  end

  // Converter pairs: 200 MHz pair clock, bit 2j+1 of a sample on pair j after
  // the rising edge and bit 2j after the falling edge, frame high on even samples.
  // Data changes a quarter bit after each clock edge.
  for (genvar k = 0; k < 4; k++) begin : g_converter
    initial begin
      logic [7:0] sample;
      int         n;
      adc_clk[k]          = 1'b0;
      adc_frame[k]        = 1'b0;
      adc_data[4*k +: 4]  = '0;
      #(40_000 + 700 * k);
      for (n = 0; ; n++) begin
        sample = 8'(n * 37 + k);
        adc_clk[k] = 1'b1;
        #625;
        adc_data[4*k +: 4] = {sample[7], sample[5], sample[3], sample[1]};
        adc_frame[k]       = n % 2 == 0;
        #1_875;
        adc_clk[k] = 1'b0;
        #625;
        adc_data[4*k +: 4] = {sample[6], sample[4], sample[2], sample[0]};
        #1_875;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Domain resets
  // --------------------------------------------------------------------------
  // Configuration leaves every flip-flop at its initial value. The RTL declares
  // it on the reset synchronizers and the configuration registers, and every
  // other register starts unknown here and must be cleared by its reset.
  localparam int DOMAINS = 10;
  string domain_name [DOMAINS] = '{"ctrl", "tx", "mem", "chan", "dsp", "rx",
                                   "cap0", "cap1", "cap2", "cap3"};
  wire [DOMAINS-1:0] domain_rst_n = {dut.capture.core.g_lane[3].cap_rst_n,
                                     dut.capture.core.g_lane[2].cap_rst_n,
                                     dut.capture.core.g_lane[1].cap_rst_n,
                                     dut.capture.core.g_lane[0].cap_rst_n,
                                     dut.network.rx_rst_n, dut.dsp_rst_n, dut.chan_rst_n,
                                     dut.mem_rst_n, dut.tx_rst_n, dut.ctrl_rst_n};
  wire [DOMAINS-1:0] domain_clk = {dut.cap_clk, rgmii_rxc, dut.dsp_clk, dut.chan_clk,
                                   dut.mem_clk, dut.tx_clk, dut.ctrl_clk};
  real release_time [DOMAINS];

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    initial begin
      release_time[d] = -1.0;
      #2;
      wait (domain_rst_n[d] === 1'b1);
      release_time[d] = $realtime;
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs by domain
  // --------------------------------------------------------------------------
  localparam int OUTPUTS = 21;
  string output_name [OUTPUTS] = '{
    "sram_a_clk", "sram_a_addr", "sram_a_ce_n", "sram_a_we_n", "sram_a_adv", "sram_a_dq enable",
    "sram_b_clk", "sram_b_addr", "sram_b_ce_n", "sram_b_we_n", "sram_b_adv", "sram_b_dq enable",
    "rgmii_txc", "rgmii_txd", "rgmii_tx_ctl",
    "phy_mdc", "phy_mdio enable", "phy_reset_n",
    "flash_cs_n, mosi, wp_n, hold_n", "prog_n, led", "flash clock"};
  int output_domain [OUTPUTS] = '{2, 2, 2, 2, 2, 2,  2, 2, 2, 2, 2, 2,  1, 1, 1,
                                  0, 0, 0,  0, 0, 0};

  function automatic bit unknown(input int index);
    case (index)
      0:  return $isunknown(sram_a_clk);
      1:  return $isunknown(sram_a_addr);
      2:  return $isunknown(sram_a_ce_n);
      3:  return $isunknown(sram_a_we_n);
      4:  return $isunknown(sram_a_adv);
      5:  return $isunknown(dut.detector.sram_a.ctrl.pad_release);
      6:  return $isunknown(sram_b_clk);
      7:  return $isunknown(sram_b_addr);
      8:  return $isunknown(sram_b_ce_n);
      9:  return $isunknown(sram_b_we_n);
      10: return $isunknown(sram_b_adv);
      11: return $isunknown(dut.detector.sram_b.ctrl.pad_release);
      12: return $isunknown(rgmii_txc);
      13: return $isunknown(rgmii_txd);
      14: return $isunknown(rgmii_tx_ctl);
      15: return $isunknown(phy_mdc);
      16: return $isunknown(dut.network.mdio_drive);
      17: return $isunknown(phy_reset_n);
      18: return $isunknown({flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n});
      19: return $isunknown({prog_n, led});
      20: return $isunknown(dut.network.flash_sck);
      default: return 1'b1;
    endcase
  endfunction

  // A planted unknown on one output must fail the check
`ifdef FOURSTATE_PLANT_X
  initial begin
    wait (dut.ctrl_rst_n === 1'b1);
    #2_000_000;
    force phy_mdc = 1'bx;
    #100_000;
    release phy_mdc;
  end
`endif

  // Each output is sampled on both edges of its domain's clock from
  // SETTLE_CYCLES after the domain's reset ends, since the pad registers
  // take their reset value one or two cycles behind the reset net.
  int  unknown_count [OUTPUTS];
  real first_unknown [OUTPUTS];
  real first_checked [OUTPUTS];
  int  samples       [OUTPUTS];

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    initial begin
      int d;
      d = output_domain[o];
      unknown_count[o] = 0;
      samples[o]       = 0;
      first_unknown[o] = -1.0;
      first_checked[o] = -1.0;
      wait (release_time[d] >= 0.0);
      repeat (SETTLE_CYCLES) @(posedge domain_clk[d]);
      first_checked[o] = $realtime;
      forever begin
        @(domain_clk[d]);
        #1;
        samples[o]++;
        if (unknown(o)) begin
          if (unknown_count[o] == 0) first_unknown[o] = $realtime;
          unknown_count[o]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    int failures;
    int d, o;
    #(RUN_TIME);
    failures = 0;

    $display("%-8s %14s", "domain", "reset end/ns");
    for (d = 0; d < DOMAINS; d++) begin
      if (release_time[d] < 0.0) begin
        $display("%-8s %14s", domain_name[d], "never");
        failures++;
      end else
        $display("%-8s %14.1f", domain_name[d], release_time[d] / 1000.0);
    end

    $display("%-32s %-6s %14s %9s %8s %16s", "output", "domain", "checked/ns", "samples",
             "unknown", "first/ns");
    for (o = 0; o < OUTPUTS; o++) begin
      $display("%-32s %-6s %14.1f %9d %8d %16.1f", output_name[o],
               domain_name[output_domain[o]], first_checked[o] / 1000.0, samples[o],
               unknown_count[o], first_unknown[o] / 1000.0);
      if (samples[o] == 0 || unknown_count[o] != 0) failures++;
    end
    for (o = 0; o < OUTPUTS; o++)
      if (samples[o] == 0)
        $display("fourstate: %s never checked", output_name[o]);
      else if (unknown_count[o] != 0)
        $display("fourstate: %s unknown from %0.1f ns", output_name[o], first_unknown[o] / 1000.0);

    if (failures == 0) $display("fourstate: PASS");
    else               $display("fourstate: FAIL, %0d problems", failures);
    $finish;
  end

endmodule
