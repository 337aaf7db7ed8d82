// ============================================================================
// rgmii_phy.sv : RGMII PHY model, frame decoder and injector
// ============================================================================

`timescale 1ps/1ps

module rgmii_phy #(
  parameter real RX_PERIOD = 8000.0,   // PHY receive clock, ps
  parameter real RX_DELAY  = 2000.0    // receive clock delay inside the PHY
) (
  // from the device
  input  logic       txc,
  input  logic [3:0] txd,
  input  logic       tx_ctl,

  // to the device
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl,

  input  logic       rx_clock_run
);

  // --------------------------------------------------------------------------
  // CRC-32
  // --------------------------------------------------------------------------
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'h0, data};
    for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : (c >> 1);
    return c;
  endfunction

  // --------------------------------------------------------------------------
  // Transmit decoder
  // --------------------------------------------------------------------------
  int          out_file;
  int          frames_good;
  int          frames_bad;
  logic [7:0]  frame_bytes [0:16383];
  int          frame_length;
  logic [3:0]  low_nibble;
  logic        en_rise;
  logic        active;
  logic        error_seen;
  real         frame_start;

  initial begin
    out_file     = 0;
    frames_good  = 0;
    frames_bad   = 0;
    frame_length = 0;
    active       = 1'b0;
    error_seen   = 1'b0;
    en_rise      = 1'b0;
    low_nibble   = 4'h0;
  end

  task automatic open_output(input string path);
    out_file = $fopen(path, "w");
    if (out_file == 0) $fatal(1, "rgmii_phy: cannot open %s", path);
  endtask

  // One line per frame: start time, status and the bytes from the destination
  // address up to and including the frame check sequence.
  task automatic finish_frame();
    int          first;
    logic [31:0] crc;
    string       status;
    first = 0;
    while (first < frame_length && frame_bytes[first] == 8'h55) first++;
    if (first != 7 || first >= frame_length || frame_bytes[first] != 8'hD5)
      status = "preamble";
    else begin
      first++;
      crc = 32'hFFFF_FFFF;
      for (int i = first; i < frame_length; i++) crc = crc_byte(crc, frame_bytes[i]);
      if (error_seen)                  status = "error";
      else if (frame_length - first < 64) status = "short";
      else if (crc != 32'hDEBB_20E3)   status = "crc";
      else                             status = "good";
    end
    if (status == "good") frames_good++; else frames_bad++;
    if (out_file != 0) begin
      $fwrite(out_file, "frame %0.0f %s ", frame_start, status);
      for (int i = (status == "preamble") ? 0 : first; i < frame_length; i++)
        $fwrite(out_file, "%02x", frame_bytes[i]);
      $fwrite(out_file, "\n");
    end
  endtask

  always @(posedge txc) begin
    low_nibble = txd;
    en_rise    = tx_ctl;
  end

  always @(negedge txc) begin
    if (en_rise) begin
      if (!active) begin
        active       = 1'b1;
        frame_length = 0;
        error_seen   = 1'b0;
        frame_start  = $realtime;
      end
      if (frame_length < 16384) frame_bytes[frame_length] = {txd, low_nibble};
      frame_length++;
      if (!tx_ctl) error_seen = 1'b1;
    end else if (active) begin
      active = 1'b0;
      finish_frame();
    end
  end

  // --------------------------------------------------------------------------
  // Receive clock
  // --------------------------------------------------------------------------
  // The PHY delays its clock behind the data (RGMII-ID), so data and control
  // change on the undelayed grid and rxc follows by RX_DELAY.
  logic grid_clock;

  initial begin
    grid_clock = 1'b0;
    rxc        = 1'b0;
    forever begin
      #(RX_PERIOD / 2.0);
      if (rx_clock_run) grid_clock = !grid_clock;
    end
  end

  always @(grid_clock) rxc <= #(RX_DELAY) grid_clock;

  // --------------------------------------------------------------------------
  // Frame injection
  // --------------------------------------------------------------------------
  // Input lines are "<time_ps> <hex bytes>" with the preamble, start delimiter
  // and check sequence already in place, so a test can send a bad frame.
  logic [7:0] send_bytes [0:16383];
  int         send_length;
  int         frames_sent;

  initial begin
    rxd         = 4'h0;
    rx_ctl      = 1'b0;
    frames_sent = 0;
  end

  task automatic send_frame();
    for (int i = 0; i < send_length; i++) begin
      @(posedge grid_clock);
      rxd    = send_bytes[i][3:0];
      rx_ctl = 1'b1;
      @(negedge grid_clock);
      rxd    = send_bytes[i][7:4];
      rx_ctl = 1'b1;
    end
    @(posedge grid_clock);
    rxd    = 4'h0;
    rx_ctl = 1'b0;
    repeat (12) @(posedge grid_clock);
    frames_sent++;
  endtask

  task automatic play(input string path);
    int    file;
    string line;
    string hex;
    real   at_time;
    int    code;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "rgmii_phy: cannot open %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      code = $sscanf(line, "%f %s", at_time, hex);
      if (code != 2 || (hex.len() % 2) != 0)
        $fatal(1, "rgmii_phy: unparsed line in %s: %s", path, line);
      send_length = hex.len() / 2;
      for (int i = 0; i < send_length; i++)
        send_bytes[i] = 8'(hex.substr(2*i, 2*i+1).atohex());
      if (at_time > $realtime) #(at_time - $realtime);
      send_frame();
    end
    $fclose(file);
  endtask

endmodule
