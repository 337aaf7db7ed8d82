// ============================================================================
// net_regs.sv : network registers, MDIO, PHY reset and reboot
// ============================================================================

module net_regs
  import olr_pkg::*;
  import net_pkg::*;
#(
  parameter int MDC_HALF_CYCLES  = 10,        // 2.5 MHz MDC from 50 MHz
  parameter int PHY_RESET_CYCLES = 500_000,   // 10 ms
  parameter int REBOOT_CYCLES    = 50_000     // 1 ms after the response leaves
) (
  input  logic        clk,
  input  logic        rst_n,
  input  reg_req_t    reg_req,
  output reg_rsp_t    reg_rsp,

  output logic [47:0] device_mac,
  output logic [31:0] device_ip,
  output logic [15:0] control_port,

  // settings to tx, status from tx
  output logic [39:0] setting,
  output logic        setting_push,
  input  logic        setting_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] status,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        status_avail,
  output logic        status_pop,

  input  logic [31:0] tod_second,
  input  logic        tod_known,
  input  logic        link_status,
  input  logic        dsp_down,
  input  logic [31:0] session,
  input  logic [31:0] frames_received,
  input  logic [31:0] frames_bad,
  input  logic [31:0] requests_refused,
  input  logic        response_sent,

  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_drive,
  input  logic        mdio_in,
  output logic        phy_reset_n = 1'b0,
  output logic        prog_n,
  output logic        rebooting
);

  localparam logic [31:0] REBOOT_KEY = 32'h5245_424F;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] record_port, report_port;
  logic [31:0] tx_status [4];
  logic        phy_hold;
  logic        reboot_pending = 1'b0;
  logic        mdio_busy;
  logic [15:0] mdio_data;
  logic        mdio_start;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] mdio_command;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      device_mac     <= DEFAULT_MAC;
      device_ip      <= DEFAULT_IP;
      control_port   <= DEFAULT_CONTROL_PORT;
      host_mac       <= '1;
      host_ip        <= '1;
      record_port    <= DEFAULT_RECORD_PORT;
      report_port    <= DEFAULT_REPORT_PORT;
      phy_hold       <= 1'b0;
      reboot_pending <= 1'b0;
      mdio_start     <= 1'b0;
      mdio_command   <= '0;
      reg_rsp        <= '0;
    end else begin
      reg_rsp    <= '0;
      mdio_start <= 1'b0;
      if (reg_req.stb) begin
        reg_rsp.ack <= 1'b1;
        case (reg_req.address[11:0])
          12'h000: begin reg_rsp.data <= 32'h4E45_5401; reg_rsp.error <= reg_req.write; end
          12'h001: begin reg_rsp.data <= {16'h0, device_mac[47:32]}; if (reg_req.write) device_mac[47:32] <= reg_req.data[15:0]; end
          12'h002: begin reg_rsp.data <= device_mac[31:0];           if (reg_req.write) device_mac[31:0]  <= reg_req.data; end
          12'h003: begin reg_rsp.data <= device_ip;                  if (reg_req.write) device_ip         <= reg_req.data; end
          12'h004: begin reg_rsp.data <= {16'h0, control_port};      if (reg_req.write) control_port      <= reg_req.data[15:0]; end
          12'h005: begin reg_rsp.data <= {16'h0, host_mac[47:32]};   if (reg_req.write) host_mac[47:32]   <= reg_req.data[15:0]; end
          12'h006: begin reg_rsp.data <= host_mac[31:0];             if (reg_req.write) host_mac[31:0]    <= reg_req.data; end
          12'h007: begin reg_rsp.data <= host_ip;                    if (reg_req.write) host_ip           <= reg_req.data; end
          12'h008: begin reg_rsp.data <= {record_port, report_port}; if (reg_req.write) {record_port, report_port} <= reg_req.data; end
          12'h009: begin
            reg_rsp.data  <= {27'h0, reboot_pending, mdio_busy, tod_known, dsp_down, link_status};
            reg_rsp.error <= reg_req.write;
          end
          12'h00A: begin reg_rsp.data <= session;          reg_rsp.error <= reg_req.write; end
          12'h00B: begin reg_rsp.data <= frames_received;  reg_rsp.error <= reg_req.write; end
          12'h00C: begin reg_rsp.data <= frames_bad;       reg_rsp.error <= reg_req.write; end
          12'h00D: begin reg_rsp.data <= requests_refused; reg_rsp.error <= reg_req.write; end
          12'h00E: begin reg_rsp.data <= tx_status[0];     reg_rsp.error <= reg_req.write; end
          12'h00F: begin reg_rsp.data <= tx_status[1];     reg_rsp.error <= reg_req.write; end
          12'h010: begin reg_rsp.data <= tx_status[2];     reg_rsp.error <= reg_req.write; end
          12'h011: begin reg_rsp.data <= tx_status[3];     reg_rsp.error <= reg_req.write; end
          12'h012: begin
            reg_rsp.data <= {mdio_busy, 15'h0, mdio_data};
            if (reg_req.write) begin
              if (mdio_busy || !(reg_req.data[29:28] == 2'b01 || reg_req.data[29:28] == 2'b10))
                reg_rsp.error <= 1'b1;
              else begin
                mdio_command <= reg_req.data;
                mdio_start   <= 1'b1;
              end
            end
          end
          12'h013: begin reg_rsp.data <= {31'h0, phy_hold}; if (reg_req.write) phy_hold <= reg_req.data[0]; end
          12'h014: begin
            reg_rsp.data <= {31'h0, reboot_pending};
            if (reg_req.write) begin
              if (reg_req.data == REBOOT_KEY) reboot_pending <= 1'b1;
              else                            reg_rsp.error  <= 1'b1;
            end
          end
          default: reg_rsp.error <= 1'b1;
        endcase
      end
    end

  // --------------------------------------------------------------------------
  // Reboot after the response has left
  // --------------------------------------------------------------------------
  // No ctrl reset here: a reboot that the host has been told of must happen even
  // if a ctrl reset lands in the delay. Power-up values come from configuration.
  logic                                reboot_armed_q = 1'b0;
  logic [$clog2(REBOOT_CYCLES+1)-1:0] reboot_count_q = '0;
  logic                                prog_n_q       = 1'b1;

  always_ff @(posedge clk) begin
    if (reboot_pending && response_sent) reboot_armed_q <= 1'b1;
    if (reboot_armed_q) begin
      if (int'(reboot_count_q) == REBOOT_CYCLES) prog_n_q <= 1'b0;
      else                                       reboot_count_q <= reboot_count_q + 1'b1;
    end
  end

  assign prog_n       = prog_n_q;
  assign rebooting    = reboot_pending || reboot_armed_q;

  // --------------------------------------------------------------------------
  // PHY reset
  // --------------------------------------------------------------------------
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_count = '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      phy_count   <= '0;
      phy_reset_n <= 1'b0;
    end else begin
      if (int'(phy_count) != PHY_RESET_CYCLES) phy_count <= phy_count + 1'b1;
      phy_reset_n <= int'(phy_count) == PHY_RESET_CYCLES && !phy_hold;
    end

  // --------------------------------------------------------------------------
  // Settings scan to tx and status from tx
  // --------------------------------------------------------------------------
  logic [3:0] setting_index;

  assign setting_push = setting_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) setting_index <= '0;
    else if (setting_push) setting_index <= setting_index == 4'd9 ? 4'd0 : setting_index + 1'b1;

  always_comb
    case (setting_index)
      4'd0:    setting = {8'd0, 16'h0, device_mac[47:32]};
      4'd1:    setting = {8'd1, device_mac[31:0]};
      4'd2:    setting = {8'd2, device_ip};
      4'd3:    setting = {8'd3, 16'h0, host_mac[47:32]};
      4'd4:    setting = {8'd4, host_mac[31:0]};
      4'd5:    setting = {8'd5, host_ip};
      4'd6:    setting = {8'd6, record_port, report_port};
      4'd7:    setting = {8'd7, 32'h0};
      default: setting = {tod_known ? 8'd8 : 8'd9, tod_second};
    endcase

  assign status_pop = status_avail;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) for (int k = 0; k < 4; k++) tx_status[k] <= '0;
    else if (status_avail) tx_status[status[33:32]] <= status[31:0];

  // --------------------------------------------------------------------------
  // MDIO master
  // --------------------------------------------------------------------------
  logic [$clog2(MDC_HALF_CYCLES)-1:0] tick;
  logic [6:0]  bit_index;
  logic [63:0] frame;
  logic        read_op;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mdio_busy  <= 1'b0;
      mdio_data  <= '0;
      tick       <= '0;
      bit_index  <= '0;
      frame      <= '0;
      read_op    <= 1'b0;
      phy_mdc    <= 1'b0;
      mdio_out   <= 1'b1;
      mdio_drive <= 1'b0;
    end else if (mdio_start) begin
      mdio_busy <= 1'b1;
      read_op   <= mdio_command[29:28] == 2'b10;
      frame     <= {32'hFFFF_FFFF, 2'b01, mdio_command[29:28], mdio_command[25:21], mdio_command[20:16],
                    mdio_command[29:28] == 2'b10 ? 2'b11 : 2'b10, mdio_command[15:0]};
      bit_index <= '0;
      tick      <= '0;
      phy_mdc   <= 1'b0;
    end else if (mdio_busy) begin
      tick <= tick + 1'b1;
      if (int'(tick) == MDC_HALF_CYCLES - 1) begin
        tick    <= '0;
        phy_mdc <= ~phy_mdc;
        if (!phy_mdc) begin
          // Rising edge: the PHY samples, and read data is taken here
          if (read_op && bit_index > 7'd47) mdio_data <= {mdio_data[14:0], mdio_in};
        end else begin
          // Falling edge: next bit out
          bit_index <= bit_index + 1'b1;
          if (bit_index == 7'd63) begin
            mdio_busy  <= 1'b0;
            mdio_drive <= 1'b0;
          end
        end
      end
      if (int'(tick) == 0 && !phy_mdc) begin
        mdio_out   <= frame[63 - bit_index[5:0]];
        mdio_drive <= !(read_op && bit_index >= 7'd46);
      end
    end

endmodule
