// ============================================================================
// tb_network.sv : network unit testbench with RGMII PHY and flash models
// ============================================================================
`timescale 1ps/1ps

module tb_network;
  import olr_pkg::*;
  import net_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic ctrl_clk = 0, tx_clk = 0, tx_clk90 = 0, dsp_clk = 0, phy_clk = 0;
  logic ctrl_rst_n = 0, tx_rst_n = 0, dsp_rst_n = 0, rx_reset_request = 1;

  always #10000 ctrl_clk = !ctrl_clk;
  always #6667  dsp_clk  = !dsp_clk;
  initial forever begin #4000 tx_clk = !tx_clk; end
  initial begin #2000; forever begin #4000 tx_clk90 = !tx_clk90; end end
  // The PHY clock runs 200 ppm fast against tx
  always #4001 phy_clk = !phy_clk;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------
  reg_req_t     bus_req, ctrl_reg_req, dsp_reg_req;
  reg_rsp_t     bus_rsp, ctrl_reg_rsp, dsp_reg_rsp;
  dec_word_t [1:0] dec;
  report_word_t report;
  logic         report_ready;
  track_record_t track;
  logic         track_ready;
  logic         rx_clk, rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]   rgmii_rxd, rgmii_txd;
  logic         phy_mdc, phy_reset_n, flash_cs_n, flash_mosi, flash_miso, flash_wp_n, flash_hold_n;
  logic         prog_n, link_up;
  wire          phy_mdio;
  logic [31:0]  tod_second = 32'd1000;
  logic [11:0]  decimation = 12'd1;

  pullup (phy_mdio);

  network_unit #(
    .PHY_RESET_CYCLES (100),
    .REBOOT_CYCLES    (5000),
    .QUIET_CYCLES     (5000)
  ) dut (
    .ctrl_clk, .ctrl_rst_n, .tod_second, .tod_known (1'b1),
    .bus_req, .bus_rsp, .ctrl_reg_req, .ctrl_reg_rsp,
    .tx_clk, .tx_clk90, .tx_rst_n, .rx_clk, .rx_reset_request,
    .dsp_clk, .dsp_rst_n, .dec, .decimation, .report, .report_ready, .track, .track_ready,
    .dsp_reg_req, .dsp_reg_rsp,
    .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .phy_mdc, .phy_mdio, .phy_reset_n, .phy_int_n (1'b1),
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .prog_n, .link_up
  );

  spi_flash_model flash (.sck (dut.g_flash_clock.flash_clock.mclk === 1'b1), .cs_n (flash_cs_n), .mosi (flash_mosi), .miso (flash_miso));

  // --------------------------------------------------------------------------
  // Register targets behind the bus master
  // --------------------------------------------------------------------------
  logic [31:0] scratch [4096];
  int          scratch_writes = 0;
  int          bus_accesses = 0;

  initial begin
    ctrl_reg_req = '0;
    dsp_reg_req  = '0;
    bus_rsp      = '0;
  end

  always @(posedge ctrl_clk) begin
    bus_rsp <= '0;
    ctrl_reg_req.stb <= 1'b0;
    if (ctrl_reg_rsp.ack) bus_rsp <= ctrl_reg_rsp;
    if (bus_req.stb) begin
      bus_accesses++;
      case (bus_req.address[15:12])
        BLOCK_NETWORK, BLOCK_FLASH: ctrl_reg_req <= bus_req;
        BLOCK_RECORDER: fork dsp_access(bus_req); join_none
        BLOCK_LANE: begin
          bus_rsp.ack <= 1'b1;
          if (bus_req.address[11:0] == 12'hFFF) bus_rsp.data <= scratch_writes;
          else if (bus_req.write) begin
            scratch[bus_req.address[11:0]] = bus_req.data;
            scratch_writes++;
          end else bus_rsp.data <= scratch[bus_req.address[11:0]];
        end
        // A block that never answers, as a domain behind a broken bridge would
        4'hE: ;
        default: begin
          bus_rsp.ack   <= 1'b1;
          bus_rsp.error <= 1'b1;
        end
      endcase
    end
  end

  task automatic dsp_access(input reg_req_t request);
    reg_rsp_t answer;
    @(posedge dsp_clk);
    dsp_reg_req <= request;
    @(posedge dsp_clk);
    dsp_reg_req.stb <= 1'b0;
    while (!dsp_reg_rsp.ack) @(posedge dsp_clk);
    answer = dsp_reg_rsp;
    @(posedge ctrl_clk);
    bus_rsp <= answer;
    @(posedge ctrl_clk);
    bus_rsp <= '0;
  endtask

  // --------------------------------------------------------------------------
  // PHY receive side: frames to the device
  // --------------------------------------------------------------------------
  logic phy_data_clock = 0;
  initial rgmii_rxd = 4'h1;
  initial rgmii_rx_ctl = 1'b0;
  always @(phy_clk) phy_data_clock = phy_clk;
  // Receive clock delayed 2 ns behind the data, as the PHY does
  assign #2000 rgmii_rxc = phy_data_clock;

  logic [7:0] send_bytes [$];

  task automatic send_frame();
    while (send_bytes.size() != 0) begin
      @(posedge phy_clk);
      rgmii_rxd    = send_bytes[0][3:0];
      rgmii_rx_ctl = 1'b1;
      @(negedge phy_clk);
      rgmii_rxd    = send_bytes[0][7:4];
      void'(send_bytes.pop_front());
    end
    @(posedge phy_clk);
    rgmii_rxd    = 4'h1;
    rgmii_rx_ctl = 1'b0;
    repeat (12) @(posedge phy_clk);
  endtask

  // --------------------------------------------------------------------------
  // PHY transmit side: frames from the device
  // --------------------------------------------------------------------------
  int         out_file = 0;
  logic [7:0] frame_bytes [$];
  logic [3:0] low_nibble;
  logic       en_rise, active = 0;
  int         frames_out = 0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    en_rise    = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (en_rise) begin
      active = 1;
      frame_bytes.push_back({rgmii_txd, low_nibble});
    end else if (active) begin
      active = 0;
      $fwrite(out_file, "%0d ", $time / 1000);
      foreach (frame_bytes[k]) $fwrite(out_file, "%02x", frame_bytes[k]);
      $fwrite(out_file, "\n");
      frame_bytes.delete();
      frames_out++;
    end
  end

  int prog_n_falls = 0;
  always @(negedge prog_n) if (out_file != 0) begin
    prog_n_falls++;
    $fwrite(out_file, "progn %0d\n", $time / 1000);
  end

  // --------------------------------------------------------------------------
  // Decimated samples, both lanes, 32 positions a frame
  // --------------------------------------------------------------------------
  int record_frames = 0;
  int record_index = 0;
  int record_second = 0;
  int record_per_second = 2500;

  function automatic logic signed [17:0] sample_i(int slot, int index);
    return 18'((slot * 1237 + index * 71) % 262144 - 131072);
  endfunction

  function automatic logic signed [17:0] sample_q(int slot, int index);
    return 18'((slot * 3571 + index * 113 + 5) % 262144 - 131072);
  endfunction

  initial dec = '0;

  // A dsp reset holds the decimator in reset too, so no word of an instant that
  // meets the reset is sent from the reset on, and the words resume with the first
  // instant that starts after the release.
  task automatic run_recorder(input int frames, input int factor);
    bit dropped;
    for (int f = 0; f < frames; f++) begin
      dropped = 0;
      for (int p = 0; p < 48 * factor; p++) begin
        @(posedge dsp_clk);
        dropped |= !dsp_rst_n;
        for (int l = 0; l < 2; l++) begin
          dec[l].stb        <= p < 32 && !dropped;
          dec[l].position   <= 5'(p);
          dec[l].second     <= 8'(1000 + record_second);
          dec[l].index      <= 21'(record_index);
          dec[l].decimation <= 12'(factor);
          dec[l].valid      <= !(record_index % 97 == 13 && p == 2 && l == 1);
          dec[l].tag        <= '0;
          dec[l].i          <= sample_i(2 * p + l, record_index);
          dec[l].q          <= sample_q(2 * p + l, record_index);
        end
      end
      record_index++;
      if (record_index == record_per_second / factor) begin
        record_index = 0;
        record_second++;
      end
    end
    @(posedge dsp_clk);
    dec[0].stb <= 1'b0;
    dec[1].stb <= 1'b0;
  endtask

  // The packer's accumulator shift takes three bits: a chunk must enter below
  // 32 pending bits and on a multiple of 4
  int packer_entry;

  always @(posedge dsp_clk) begin
    packer_entry = !dut.recorder.emit ? int'(dut.recorder.pending)
                 : dut.recorder.pending > 7'd32 ? int'(dut.recorder.pending) - 32 : 0;
    if (dsp_rst_n && !dut.recorder.stall && dut.recorder.chunk_bits != '0
        && (packer_entry >= 32 || packer_entry % 4 != 0))
      $fatal(1, "packer chunk enters at %0d pending bits", packer_entry);
  end

  // The packer's successor flag of the next bank, taken at the end of DRAIN, comes
  // from bank flags derived a cycle or two late. Wherever the next bank's position-0
  // word is three or more cycles old, the flag must equal the test on the bank
  // registers of that cycle. WAIT acts on the flag only when the next bank is
  // already filled, 31 cycles or more after that word.
  longint dsp_cycle = 0;
  longint bank_started [2] = '{0, 0};
  int successor_checks = 0;

  always @(posedge dsp_clk) begin
    bit next_bank, expected;
    dsp_cycle++;
    next_bank = !dut.recorder.read_bank;
    if (dsp_rst_n && 32'(dut.recorder.state) == 32'd2 && dut.recorder.pipeline_empty
        && dsp_cycle - bank_started[next_bank] >= 3) begin
      expected = (dut.recorder.bank_index[next_bank] == dut.recorder.bank_index[!next_bank] + 21'd1
                  && dut.recorder.bank_second[next_bank] == dut.recorder.bank_second[!next_bank])
              || (dut.recorder.bank_index[next_bank] == '0
                  && dut.recorder.bank_second[next_bank] == dut.recorder.bank_second[!next_bank] + 8'd1);
      successor_checks++;
      if (dut.recorder.successor_next != expected)
        $fatal(1, "packer successor flag %0d, the bank registers give %0d", dut.recorder.successor_next, expected);
    end
    if (dut.recorder.dec[0].stb && dut.recorder.dec[0].position == 5'd0)
      bank_started[dut.recorder.write_bank[0]] = dsp_cycle;
  end

  // Peak fill of the record FIFO, for the buffer derivation
  int record_peak = 0;

  always @(posedge dsp_clk)
    if (int'(dut.record_fifo.write_level) > record_peak) record_peak = int'(dut.record_fifo.write_level);

  // Words of the open sample packet taken by the record FIFO, counted from the last
  // descriptor, so a reset can be placed at a chosen word of a packet
  int packet_pushes = 0;
  int descriptors_pushed = 0;

  always @(posedge dsp_clk)
    if (!dsp_rst_n) packet_pushes = 0;
    else if (dut.descriptor_push && dut.descriptor_ready) begin
      packet_pushes = 0;
      descriptors_pushed++;
    end else if (dut.record_push && dut.record_ready) packet_pushes++;

  // The wait looks on the falling edge, half a cycle after the word it counts
  task automatic packet_reset(input string domain, input int words, input longint hold_ns);
    int start, cycles;
    start = descriptors_pushed;
    cycles = 0;
    do begin
      @(negedge dsp_clk);
      if (++cycles > 200000) $fatal(1, "no packet reached word %0d", words);
    end while (descriptors_pushed == start || packet_pushes != words);
    $fwrite(out_file, "mark packreset %0d %s %0d\n", $time / 1000, domain, words);
    domain_reset(domain, hold_ns);
  endtask

  // --------------------------------------------------------------------------
  // Reports and tracking records
  // --------------------------------------------------------------------------
  int report_count = 0;
  initial begin report = '0; track = '0; end

  // Reports started and words of the current one taken, for resets placed by word
  int reports_started = 0;
  int report_taken = 0;

  // Inputs change on the falling edge, so the device samples them cleanly on the
  // rising edge whatever the scheduling order of the two processes
  task automatic send_report(input int words);
    reports_started++;
    report_taken = 0;
    for (int k = 0; k < words; k++) begin
      @(negedge dsp_clk);
      report.stb  = 1'b1;
      report.last = k == words - 1;
      report.data = {16'(report_count), 16'(k)};
      while (!report_ready) @(negedge dsp_clk);
      @(posedge dsp_clk);
      report_taken = k + 1;
    end
    @(negedge dsp_clk);
    report.stb = 1'b0;
    report_count++;
  endtask

  // A reset once the next report to start has handed over the given words
  task automatic report_reset(input string domain, input int words, input longint hold_ns);
    int target, cycles;
    target = reports_started + 1;
    cycles = 0;
    do begin
      @(negedge dsp_clk);
      if (++cycles > 200000) $fatal(1, "report %0d never reached word %0d", target, words);
    end while (reports_started != target || report_taken != words);
    $fwrite(out_file, "mark reportreset %0d %s %0d\n", $time / 1000, domain, words);
    domain_reset(domain, hold_ns);
  endtask

  // Back-to-back records as the lanes give them at a predict or selection switch
  task automatic send_tracks(input int records);
    for (int k = 0; k < records; k++) send_track(k % 64);
  endtask

  task automatic send_track(input int slot);
    @(negedge dsp_clk);
    track.stb         = 1'b1;
    track.kind        = 2'(slot % 3);
    track.slot        = 6'(slot);
    track.second      = 8'(1000 + record_second);
    track.sample      = 21'(record_index);
    track.tag         = 4'(slot % 16);
    track.phase       = 48'h1234_5678_9ABC + 48'(slot);
    track.freq_offset = 64'(-(longint'(slot) * 65_536_000));
    track.rate_offset = 48'(-(longint'(slot) * 315_392));
    while (!track_ready) @(negedge dsp_clk);
    @(posedge dsp_clk);
    @(negedge dsp_clk);
    track.stb = 1'b0;
  endtask

  // Tracking records taken by the unit, for the records a dsp reset empties
  int tracks_taken = 0;

  always @(posedge dsp_clk)
    if (track.stb && track_ready) tracks_taken++;

  // A reset once the descriptor or track holder has an entry waiting while a tracking
  // record's data leaves, at least 40 bytes before its end, so the entry is certain
  // to be held across the reset. A sample packet on the wire is avoided, because the
  // reset empties its words and it leaves with a bad FCS. The mark gives the records
  // taken before the reset.
  function automatic bit holder_waits(input string holder);
    bit sending;
    sending = 32'(dut.transmitter.state) == 32'd4 && 32'(dut.transmitter.kind) == 32'd1
              && dut.transmitter.data_left > 11'd40;
    case (holder)
      "descriptor": return sending && dut.descriptor_avail;
      "track":      return sending && dut.track_avail;
      default:      $fatal(1, "unknown holder %s", holder);
    endcase
    return 0;
  endfunction

  task automatic holder_reset(input string domain, input string holder, input longint hold_ns);
    int cycles;
    cycles = 0;
    do begin
      @(negedge tx_clk);
      if (++cycles > 200000) $fatal(1, "the %s holder never waited behind a frame", holder);
    end while (!holder_waits(holder));
    $fwrite(out_file, "mark holdreset %0d %s %0d\n", $time / 1000, domain, tracks_taken);
    domain_reset(domain, hold_ns);
  endtask

  // A reset once the next frame to start has the given bytes on the wire, preamble
  // included. Bytes are counted on the falling edge, so the test is on the rising.
  task automatic wire_reset(input string domain, input int bytes, input longint hold_ns);
    int cycles;
    cycles = 0;
    do begin
      @(posedge rgmii_txc);
      if (++cycles > 200000) $fatal(1, "no idle wire before a reset at byte %0d", bytes);
    end while (active);
    cycles = 0;
    do begin
      @(posedge rgmii_txc);
      if (++cycles > 200000) $fatal(1, "no frame reached byte %0d", bytes);
    end while (!(active && frame_bytes.size() == bytes));
    $fwrite(out_file, "mark wirereset %0d %s %0d\n", $time / 1000, domain, bytes);
    domain_reset(domain, hold_ns);
  endtask

  task automatic domain_reset(input string domain, input longint hold_ns);
    case (domain)
      "ctrl": ctrl_rst_n = 0;
      "dsp":  dsp_rst_n  = 0;
      "tx":   tx_rst_n   = 0;
      "rx":   rx_reset_request = 1;
      // A loss of lock of the local PLL resets ctrl and tx together
      "ctrl+tx": begin ctrl_rst_n = 0; tx_rst_n = 0; end
      default: $fatal(1, "unknown domain %s", domain);
    endcase
    #(hold_ns * 1000);
    ctrl_rst_n = 1; dsp_rst_n = 1; tx_rst_n = 1; rx_reset_request = 0;
  endtask

  // --------------------------------------------------------------------------
  // Event script
  // --------------------------------------------------------------------------
  initial begin
    string events_path, out_path, line, kind, hex, holder_name;
    int    file, code;
    longint at_ns, value, extra;
    int    scan_wait;

    if (!$value$plusargs("events=%s", events_path)) $fatal(1, "no +events");
    if (!$value$plusargs("out=%s", out_path)) $fatal(1, "no +out");
    out_file = $fopen(out_path, "w");
    file = $fopen(events_path, "r");
    if (file == 0 || out_file == 0) $fatal(1, "cannot open event or output file");

    #100000;
    rx_reset_request = 0;
    ctrl_rst_n = 1;
    tx_rst_n   = 1;
    dsp_rst_n  = 1;

    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      code = $sscanf(line, "%d %s", at_ns, kind);
      if (code != 2) $fatal(1, "unparsed event line: %s", line);
      if (at_ns * 1000 > $time) #(at_ns * 1000 - $time);
      case (kind)
        "frame": begin
          code = $sscanf(line, "%d %s %s", at_ns, kind, hex);
          if (code != 3 || hex.len() % 2 != 0) $fatal(1, "unparsed frame line: %s", line);
          for (int k = 0; k < hex.len() / 2; k++) send_bytes.push_back(8'(hex.substr(2*k, 2*k+1).atohex()));
          send_frame();
        end
        "reset": begin
          code = $sscanf(line, "%d %s %s %d", at_ns, kind, hex, value);
          if (code != 4) $fatal(1, "unparsed reset line: %s", line);
          domain_reset(hex, value);
        end
        "resetafter": begin
          code = $sscanf(line, "%d %s %s %d %d", at_ns, kind, hex, extra, value);
          if (code != 5) $fatal(1, "unparsed resetafter line: %s", line);
          fork
            automatic string domain = hex;
            automatic longint delay = extra, hold = value;
            begin
              #(delay * 1000);
              domain_reset(domain, hold);
            end
          join_none
        end
        "scanreset": begin
          code = $sscanf(line, "%d %s %d %d", at_ns, kind, extra, value);
          if (code != 4) $fatal(1, "unparsed scanreset line: %s", line);
          scan_wait = 0;
          do begin
            @(posedge dsp_clk);
            if (++scan_wait > 100000) $fatal(1, "packer never scanned position %0d", extra);
          end while (!(32'(dut.recorder.state) == 32'd1 && 32'(dut.recorder.position) == 32'(extra)));
          domain_reset("ctrl", value);
        end
        "packreset", "reportreset": begin
          code = $sscanf(line, "%d %s %s %d %d", at_ns, kind, hex, extra, value);
          if (code != 5) $fatal(1, "unparsed %s line: %s", kind, line);
          fork
            automatic string domain = hex, step = kind;
            automatic int words = int'(extra);
            automatic longint hold = value;
            if (step == "packreset") packet_reset(domain, words, hold);
            else                     report_reset(domain, words, hold);
          join_none
        end
        "holdreset": begin
          code = $sscanf(line, "%d %s %s %s %d", at_ns, kind, hex, holder_name, value);
          if (code != 5) $fatal(1, "unparsed holdreset line: %s", line);
          fork
            automatic string domain = hex, holder = holder_name;
            automatic longint hold = value;
            holder_reset(domain, holder, hold);
          join_none
        end
        "wirereset": begin
          code = $sscanf(line, "%d %s %s %d %d", at_ns, kind, hex, extra, value);
          if (code != 5) $fatal(1, "unparsed wirereset line: %s", line);
          fork
            automatic string domain = hex;
            automatic int bytes = int'(extra);
            automatic longint hold = value;
            wire_reset(domain, bytes, hold);
          join_none
        end
        "record": begin
          code = $sscanf(line, "%d %s %d %d", at_ns, kind, value, extra);
          if (code != 4) $fatal(1, "unparsed record line: %s", line);
          decimation = 12'(extra);
          fork run_recorder(int'(value), int'(extra)); join_none
        end
        "report": begin
          code = $sscanf(line, "%d %s %d", at_ns, kind, value);
          if (code != 3) $fatal(1, "unparsed report line: %s", line);
          fork send_report(int'(value)); join_none
        end
        "track": begin
          code = $sscanf(line, "%d %s %d", at_ns, kind, value);
          if (code != 3) $fatal(1, "unparsed track line: %s", line);
          fork send_track(int'(value)); join_none
        end
        "tracks": begin
          code = $sscanf(line, "%d %s %d", at_ns, kind, value);
          if (code != 3) $fatal(1, "unparsed tracks line: %s", line);
          fork send_tracks(int'(value)); join_none
        end
        "end": begin
          $fwrite(out_file, "summary frames_out=%0d scratch_writes=%0d protected_changes=%0d programs=%0d erases=%0d prog_n=%0d prog_n_falls=%0d record_peak=%0d successor_checks=%0d\n",
                  frames_out, scratch_writes, flash.protected_changes, flash.programs, flash.erases, prog_n, prog_n_falls,
                  record_peak, successor_checks);
          $fclose(out_file);
          $finish;
        end
        default: $fatal(1, "unknown event %s", kind);
      endcase
    end
    $fatal(1, "event file ended without an end line");
  end

endmodule
