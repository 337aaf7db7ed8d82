// ============================================================================
// network_unit.sv : MAC, UDP, control sessions, recorder and flash
// ============================================================================

module network_unit
  import olr_pkg::*;
  import net_pkg::*;
/* verilator lint_off UNUSEDPARAM */
#(
  parameter int SAMPLES_PER_SECOND = SAMPLES_PER_SECOND_PROD,
  parameter int PHY_RESET_CYCLES   = 500_000,
  parameter int REBOOT_CYCLES      = 50_000,
  parameter int QUIET_CYCLES       = 200_000_000,
  parameter bit IO_CELLS           = 1
) (
/* verilator lint_on UNUSEDPARAM */
  // ctrl domain
  input  logic             ctrl_clk,          // 50 MHz
  input  logic             ctrl_rst_n,
  input  logic [31:0]      tod_second,
  input  logic             tod_known,
  output reg_req_t         bus_req,           // register bus master
  input  reg_rsp_t         bus_rsp,
  input  reg_req_t         ctrl_reg_req,      // BLOCK_NETWORK and BLOCK_FLASH
  output reg_rsp_t         ctrl_reg_rsp,

  // transmit and receive domains
  input  logic             tx_clk,            // 125 MHz
  input  logic             tx_clk90,          // 125 MHz, 90 degrees late
  input  logic             tx_rst_n,
  output logic             rx_clk,            // from the PHY, to the clock monitor
  input  logic             rx_reset_request,  // asynchronous, from the system unit

  // dsp domain
  input  logic             dsp_clk,
  input  logic             dsp_rst_n,
  input  dec_word_t [1:0]  dec,
  input  logic [11:0]      decimation,
  input  report_word_t     report,
  output logic             report_ready,
  input  track_record_t    track,
  output logic             track_ready,
  input  reg_req_t         dsp_reg_req,       // BLOCK_RECORDER
  output reg_rsp_t         dsp_reg_rsp,

  // RGMII and management
  input  logic             rgmii_rxc,
  input  logic [3:0]       rgmii_rxd,
  input  logic             rgmii_rx_ctl,
  output logic             rgmii_txc,
  output logic [3:0]       rgmii_txd,
  output logic             rgmii_tx_ctl,
  output logic             phy_mdc,
  inout  wire              phy_mdio,
  output logic             phy_reset_n,
  input  logic             phy_int_n,

  // configuration flash and reboot
  output logic             flash_cs_n,
  output logic             flash_mosi,
  input  logic             flash_miso,
  output logic             flash_wp_n,
  output logic             flash_hold_n,
  output logic             prog_n,

  output logic             link_up
);

  // --------------------------------------------------------------------------
  // Receive
  // --------------------------------------------------------------------------
  logic        rx_rst_n;
  logic        rx_push, rx_write_ready, rx_avail, rx_pop;
  logic [35:0] rx_word_in, rx_word_out;
  logic [9:0]  rx_write_level;
  logic        link_status_rx;

  assign rx_clk = rgmii_rxc;

  reset_sync rx_reset (.clk (rgmii_rxc), .async_rst_n (!rx_reset_request), .rst_n (rx_rst_n));

  mac_rx #(.IO_CELLS (IO_CELLS)) receiver (
    .clk (rgmii_rxc), .rst_n (rx_rst_n),
    .rgmii_rxd, .rgmii_rx_ctl,
    .word_valid (rx_push), .word (rx_word_in),
    .fifo_ready (rx_write_ready), .fifo_level (rx_write_level),
    .link_status (link_status_rx)
  );

  cdc_fifo #(.WIDTH (36), .DEPTH_LOG2 (9), .BLOCK_RAM (1)) rx_fifo (
    .write_clk (rgmii_rxc), .write_rst_n (rx_rst_n),
    .write_en (rx_push), .write_data (rx_word_in),
    .write_ready (rx_write_ready), .write_level (rx_write_level),
    .read_clk (ctrl_clk), .read_rst_n (ctrl_rst_n),
    .read_en (rx_pop), .read_data (rx_word_out), .read_avail (rx_avail),
    .read_level ()
  );

  // --------------------------------------------------------------------------
  // Control engine and registers (ctrl)
  // --------------------------------------------------------------------------
  logic [47:0] device_mac;
  logic [31:0] device_ip;
  logic [15:0] control_port;
  logic        control_push, control_length_push, control_length_ready;
  logic [31:0] control_word;
  logic [10:0] control_length;
  logic [9:0]  control_write_level;
  logic        response_sent;
  logic [31:0] session, frames_received, frames_bad, requests_refused;

  logic rebooting;
  logic rx_running, tx_running, control_ready;

  // The FIFOs' own reset, seen in ctrl: asserted with either side, released in ctrl
  reset_sync rx_seen (.clk (ctrl_clk), .async_rst_n (rx_rst_n & ctrl_rst_n), .rst_n (rx_running));
  reset_sync tx_seen (.clk (ctrl_clk), .async_rst_n (tx_rst_n & ctrl_rst_n), .rst_n (tx_running));

  control_engine #(
    .QUIET_CYCLES (QUIET_CYCLES)
  ) engine (
    .clk (ctrl_clk), .rst_n (ctrl_rst_n),
    .device_mac, .device_ip, .control_port, .rebooting,
    .rx_word (rx_word_out), .rx_avail, .rx_pop, .rx_running, .tx_running,
    .tx_data_push (control_push), .tx_data (control_word), .tx_data_ready (control_ready),
    .tx_data_level (control_write_level),
    .tx_length_push (control_length_push), .tx_length (control_length),
    .tx_length_ready (control_length_ready),
    .bus_req, .bus_rsp,
    .response_sent, .session, .frames_received, .frames_bad, .requests_refused
  );

  reg_req_t network_req, flash_req;
  reg_rsp_t network_rsp, flash_rsp;

  always_comb begin
    network_req     = ctrl_reg_req;
    flash_req       = ctrl_reg_req;
    network_req.stb = ctrl_reg_req.stb && !ctrl_reg_req.address[12];
    flash_req.stb   = ctrl_reg_req.stb && ctrl_reg_req.address[12];
    ctrl_reg_rsp    = network_rsp.ack ? network_rsp : flash_rsp;
  end

  logic [39:0] setting, status;
  logic        setting_push, setting_ready, status_avail, status_pop;
  logic        link_status, dsp_running;
  logic        mdio_out, mdio_drive, mdio_in;

  sync_bit link_sync (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (link_status_rx), .q (link_status));
  // The dsp reset is read as a level here, to report that no samples arrive
  sync_bit dsp_sync  (.clk (ctrl_clk), .rst_n (ctrl_rst_n), .d (dsp_rst_n),      .q (dsp_running));

  assign link_up = link_status;

  net_regs #(
    .PHY_RESET_CYCLES (PHY_RESET_CYCLES),
    .REBOOT_CYCLES    (REBOOT_CYCLES)
  ) registers (
    .clk (ctrl_clk), .rst_n (ctrl_rst_n),
    .reg_req (network_req), .reg_rsp (network_rsp),
    .device_mac, .device_ip, .control_port,
    .setting, .setting_push, .setting_ready,
    .status, .status_avail, .status_pop,
    .tod_second, .tod_known, .link_status, .dsp_down (!dsp_running),
    .session, .frames_received, .frames_bad, .requests_refused, .response_sent,
    .phy_mdc, .mdio_out, .mdio_drive, .mdio_in, .phy_reset_n, .prog_n, .rebooting
  );

  if (IO_CELLS) begin : g_mdio_pad
    BB mdio_pad (.I (mdio_out), .T (!mdio_drive), .O (mdio_in), .B (phy_mdio));
  end else begin : g_mdio_fabric
    // Out-of-context timing only: the pad is an input, so the MDIO driver drops out
    assign mdio_in = phy_mdio;
  end

  // --------------------------------------------------------------------------
  // Flash
  // --------------------------------------------------------------------------
  logic flash_sck;

  flash_ctrl flash (
    .clk (ctrl_clk), .rst_n (ctrl_rst_n),
    .reg_req (flash_req), .reg_rsp (flash_rsp),
    .flash_sck, .flash_cs_n, .flash_mosi, .flash_miso
  );

  // The flash clock leaves on the configuration clock pin
  if (IO_CELLS) begin : g_flash_clock
    USRMCLK flash_clock (.USRMCLKI (flash_sck), .USRMCLKTS (1'b0));
  end

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // --------------------------------------------------------------------------
  // Recorder (dsp)
  // --------------------------------------------------------------------------
  logic               record_push, record_ready, descriptor_push, descriptor_ready;
  logic [31:0]        record_word;
  record_descriptor_t descriptor_in, descriptor_out;
  logic               report_push, report_write_ready, report_descriptor_push, report_descriptor_ready;
  logic [31:0]        report_word;
  logic [9:0]         report_descriptor_in, report_descriptor_out;

  // The ctrl reset as a level for the settings in dsp and tx, taken from a register
  // so the reset net drives no data input
  logic ctrl_running;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n)
    if (!ctrl_rst_n) ctrl_running <= 1'b0;
    else             ctrl_running <= 1'b1;

  // Recorder settings return to their defaults only with a ctrl reset, taken as a
  // level in dsp and at once only while dsp is in reset as well
  logic dsp_config_rst_n, dsp_config_running, dsp_config_async_rst_n;

  assign dsp_config_async_rst_n = ctrl_rst_n | dsp_rst_n;

  reset_sync dsp_config_reset (.clk (dsp_clk), .async_rst_n (dsp_config_async_rst_n), .rst_n (dsp_config_rst_n));
  sync_bit   dsp_config_sync  (.clk (dsp_clk), .rst_n (dsp_config_rst_n), .d (ctrl_running), .q (dsp_config_running));

  // The record and report FIFOs' own reset, seen in dsp: asserted with either side
  logic dsp_sink_rst_n;

  reset_sync dsp_sink_reset (.clk (dsp_clk), .async_rst_n (dsp_rst_n & tx_rst_n), .rst_n (dsp_sink_rst_n));

  recorder recorder (
    .clk (dsp_clk), .rst_n (dsp_rst_n), .config_rst_n (dsp_config_rst_n),
    .config_clear (!dsp_config_running), .sink_rst_n (dsp_sink_rst_n),
    .dec, .decimation,
    .reg_req (dsp_reg_req), .reg_rsp (dsp_reg_rsp),
    .data_push (record_push), .data (record_word), .data_ready (record_ready),
    .descriptor_push, .descriptor (descriptor_in), .descriptor_ready,
    .report, .report_ready,
    .report_data_push (report_push), .report_data (report_word), .report_data_ready (report_write_ready),
    .report_descriptor_push, .report_descriptor (report_descriptor_in), .report_descriptor_ready
  );

  // --------------------------------------------------------------------------
  // Crossings into tx
  // --------------------------------------------------------------------------
  // The block-RAM FIFOs that tx reads take OUTPUT_REG, because the RAM's clock to
  // output alone nearly fills a tx cycle.
  logic        record_avail, record_pop, descriptor_avail, descriptor_pop;
  logic [31:0] record_out;
  logic [10:0] record_level;
  logic        track_avail, track_pop;
  logic [TRACK_BITS-1:0] track_out;
  logic        control_avail, control_pop, control_length_avail, control_length_pop;
  logic [31:0] control_out;
  logic [9:0]  control_read_level;
  logic [10:0] control_length_out;
  logic        report_avail, report_pop, report_descriptor_avail, report_descriptor_pop;
  logic [31:0] report_out;
  logic [10:0] report_level;
  logic        setting_avail, setting_pop;
  logic        setting_fetch, setting_fifo_avail;
  logic [39:0] setting_fifo_out;
  logic        descriptor_fetch, descriptor_fifo_avail;
  record_descriptor_t descriptor_fifo_out;
  logic        track_fetch, track_fifo_avail;
  logic [TRACK_BITS-1:0] track_fifo_out;
  logic        report_descriptor_fetch, report_descriptor_fifo_avail;
  logic [9:0]  report_descriptor_fifo_out;
  logic        control_length_fetch, control_length_fifo_avail;
  logic [10:0] control_length_fifo_out;
  logic [39:0] setting_out;
  logic        status_push, status_ready;
  logic [39:0] status_in;

  cdc_fifo #(.WIDTH (32), .DEPTH_LOG2 (10), .BLOCK_RAM (1), .OUTPUT_REG (1)) record_fifo (
    .write_clk (dsp_clk), .write_rst_n (dsp_rst_n),
    .write_en (record_push), .write_data (record_word), .write_ready (record_ready), .write_level (),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (record_pop), .read_data (record_out), .read_avail (record_avail), .read_level (record_level)
  );

  cdc_fifo #(.WIDTH ($bits(record_descriptor_t)), .DEPTH_LOG2 (4)) descriptor_fifo (
    .write_clk (dsp_clk), .write_rst_n (dsp_rst_n),
    .write_en (descriptor_push), .write_data (descriptor_in), .write_ready (descriptor_ready), .write_level (),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (descriptor_fetch), .read_data (descriptor_fifo_out), .read_avail (descriptor_fifo_avail), .read_level ()
  );

  cdc_fifo #(.WIDTH (TRACK_BITS), .DEPTH_LOG2 (3)) track_fifo (
    .write_clk (dsp_clk), .write_rst_n (dsp_rst_n),
    .write_en (track.stb), .write_data (track[TRACK_BITS-1:0]), .write_ready (track_ready), .write_level (),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (track_fetch), .read_data (track_fifo_out), .read_avail (track_fifo_avail), .read_level ()
  );

  // The report FIFOs cover the reports that wait behind a switch's tracking records
  // at the busiest detector setting, and the descriptor FIFO holds as many reports
  // of eight words as the word FIFO, so the word FIFO limits.
  cdc_fifo #(.WIDTH (32), .DEPTH_LOG2 (10), .BLOCK_RAM (1), .OUTPUT_REG (1)) report_fifo (
    .write_clk (dsp_clk), .write_rst_n (dsp_rst_n),
    .write_en (report_push), .write_data (report_word), .write_ready (report_write_ready), .write_level (),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (report_pop), .read_data (report_out), .read_avail (report_avail), .read_level (report_level)
  );

  cdc_fifo #(.WIDTH (10), .DEPTH_LOG2 (7)) report_descriptor_fifo (
    .write_clk (dsp_clk), .write_rst_n (dsp_rst_n),
    .write_en (report_descriptor_push), .write_data (report_descriptor_in),
    .write_ready (report_descriptor_ready), .write_level (),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (report_descriptor_fetch), .read_data (report_descriptor_fifo_out),
    .read_avail (report_descriptor_fifo_avail), .read_level ()
  );

  cdc_fifo #(.WIDTH (32), .DEPTH_LOG2 (9), .BLOCK_RAM (1), .OUTPUT_REG (1)) control_fifo (
    .write_clk (ctrl_clk), .write_rst_n (ctrl_rst_n),
    .write_en (control_push), .write_data (control_word), .write_ready (control_ready),
    .write_level (control_write_level),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (control_pop), .read_data (control_out), .read_avail (control_avail), .read_level (control_read_level)
  );

  cdc_fifo #(.WIDTH (11), .DEPTH_LOG2 (3)) control_length_fifo (
    .write_clk (ctrl_clk), .write_rst_n (ctrl_rst_n),
    .write_en (control_length_push), .write_data (control_length),
    .write_ready (control_length_ready), .write_level (),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (control_length_fetch), .read_data (control_length_fifo_out),
    .read_avail (control_length_fifo_avail), .read_level ()
  );

  cdc_fifo #(.WIDTH (40), .DEPTH_LOG2 (2)) setting_fifo (
    .write_clk (ctrl_clk), .write_rst_n (ctrl_rst_n),
    .write_en (setting_push), .write_data (setting), .write_ready (setting_ready), .write_level (),
    .read_clk (tx_clk), .read_rst_n (tx_rst_n),
    .read_en (setting_fetch), .read_data (setting_fifo_out), .read_avail (setting_fifo_avail), .read_level ()
  );

  // Read holders. The transmitter can be placed far from the read sides of
  // these FIFOs, which sit by their writers, so its pops clear a holder register
  // and never reach a read pointer themselves.
  // A holder is emptied by every reset that empties its FIFO, so no word outlives
  // the words it belongs with. The other side's reset passes its own synchronizer
  // and a register that the tx reset clears, so no gate joins the two resets on a
  // path across the die. The holder's reset asserts a tx cycle after the FIFO's
  // read side for a dsp or ctrl reset and releases some cycles apart from it, which
  // is safe because the FIFO shows no word while in reset or for several cycles
  // after its release.
  logic tx_dsp_fifo_rst_n = 1'b0, tx_ctrl_fifo_rst_n = 1'b0;
  logic dsp_running_tx, ctrl_running_tx;

  reset_sync tx_dsp_fifo_reset  (.clk (tx_clk), .async_rst_n (dsp_rst_n),  .rst_n (dsp_running_tx));
  reset_sync tx_ctrl_fifo_reset (.clk (tx_clk), .async_rst_n (ctrl_rst_n), .rst_n (ctrl_running_tx));

  always_ff @(posedge tx_clk or negedge tx_rst_n)
    if (!tx_rst_n) begin
      tx_dsp_fifo_rst_n  <= 1'b0;
      tx_ctrl_fifo_rst_n <= 1'b0;
    end else begin
      tx_dsp_fifo_rst_n  <= dsp_running_tx;
      tx_ctrl_fifo_rst_n <= ctrl_running_tx;
    end

  read_hold #(.WIDTH ($bits(record_descriptor_t))) descriptor_hold (
    .clk (tx_clk), .rst_n (tx_dsp_fifo_rst_n),
    .fifo_avail (descriptor_fifo_avail), .fifo_data (descriptor_fifo_out), .fifo_pop (descriptor_fetch),
    .avail (descriptor_avail), .data (descriptor_out), .pop (descriptor_pop)
  );

  read_hold #(.WIDTH (TRACK_BITS)) track_hold (
    .clk (tx_clk), .rst_n (tx_dsp_fifo_rst_n),
    .fifo_avail (track_fifo_avail), .fifo_data (track_fifo_out), .fifo_pop (track_fetch),
    .avail (track_avail), .data (track_out), .pop (track_pop)
  );

  read_hold #(.WIDTH (10)) report_descriptor_hold (
    .clk (tx_clk), .rst_n (tx_dsp_fifo_rst_n),
    .fifo_avail (report_descriptor_fifo_avail), .fifo_data (report_descriptor_fifo_out),
    .fifo_pop (report_descriptor_fetch),
    .avail (report_descriptor_avail), .data (report_descriptor_out), .pop (report_descriptor_pop)
  );

  read_hold #(.WIDTH (11)) control_length_hold (
    .clk (tx_clk), .rst_n (tx_ctrl_fifo_rst_n),
    .fifo_avail (control_length_fifo_avail), .fifo_data (control_length_fifo_out),
    .fifo_pop (control_length_fetch),
    .avail (control_length_avail), .data (control_length_out), .pop (control_length_pop)
  );

  read_hold #(.WIDTH (40)) setting_hold (
    .clk (tx_clk), .rst_n (tx_ctrl_fifo_rst_n),
    .fifo_avail (setting_fifo_avail), .fifo_data (setting_fifo_out), .fifo_pop (setting_fetch),
    .avail (setting_avail), .data (setting_out), .pop (setting_pop)
  );

  cdc_fifo #(.WIDTH (40), .DEPTH_LOG2 (2)) status_fifo (
    .write_clk (tx_clk), .write_rst_n (tx_rst_n),
    .write_en (status_push), .write_data (status_in), .write_ready (status_ready), .write_level (),
    .read_clk (ctrl_clk), .read_rst_n (ctrl_rst_n),
    .read_en (status_pop), .read_data (status), .read_avail (status_avail), .read_level ()
  );

  // --------------------------------------------------------------------------
  // Transmit
  // --------------------------------------------------------------------------
  track_record_t track_record;
  assign track_record = {1'b1, track_out};

  // Address copies in tx return to their defaults only with a ctrl reset. The
  // transmitter takes that reset as a level and applies it between frames. It
  // clears them at once only while tx is in reset as well, with no frame in flight.
  logic tx_config_rst_n, tx_config_running, tx_config_async_rst_n;

  assign tx_config_async_rst_n = ctrl_rst_n | tx_rst_n;

  reset_sync tx_config_reset (.clk (tx_clk), .async_rst_n (tx_config_async_rst_n), .rst_n (tx_config_rst_n));
  sync_bit   tx_config_sync  (.clk (tx_clk), .rst_n (tx_config_rst_n), .d (ctrl_running), .q (tx_config_running));

  mac_tx #(.IO_CELLS (IO_CELLS)) transmitter (
    .clk (tx_clk), .clk90 (tx_clk90), .rst_n (tx_rst_n),
    .dsp_fifo_rst_n (tx_dsp_fifo_rst_n), .ctrl_fifo_rst_n (tx_ctrl_fifo_rst_n),
    .config_rst_n (tx_config_rst_n), .config_clear (!tx_config_running),
    .record_descriptor (descriptor_out), .record_descriptor_avail (descriptor_avail),
    .record_descriptor_pop (descriptor_pop),
    .record_data (record_out), .record_data_avail (record_avail), .record_data_level (record_level),
    .record_data_pop (record_pop),
    .track (track_record), .track_avail, .track_pop,
    .control_length (control_length_out), .control_length_avail, .control_length_pop,
    .control_data (control_out), .control_data_avail (control_avail), .control_data_level (control_read_level),
    .control_data_pop (control_pop),
    .report_descriptor (report_descriptor_out), .report_descriptor_avail, .report_descriptor_pop,
    .report_data (report_out), .report_data_avail (report_avail), .report_data_level (report_level),
    .report_data_pop (report_pop),
    .setting (setting_out), .setting_avail, .setting_pop,
    .status (status_in), .status_push, .status_ready,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl
  );

  // PHY interrupt is not used; link state comes in-band
  logic unused;
  assign unused = phy_int_n;

endmodule
