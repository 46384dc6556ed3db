// Top-level testbench shell

`timescale 1ns / 1ps
`include "dut_taps.svh"
`include "mdio_phy_model.svh"

module tb_top (
  input  logic [3:0]  link_clk,
  input  logic [15:0] link_data,
  input  logic        fc_clk,
  input  logic        fc_data,
  input  logic        osc_25m,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  input  logic [2:0]  pll_unlock,
  output logic        dec_clk,
  output logic        dec_data,
  output logic        busy,
  output logic [3:0]  led,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_reset_n,
  output logic        reload_n,
  output logic        flash_cs_n,
  output logic [31:0] sram_errors,
  output logic [31:0] flash_errors,
  output logic [31:0] flash_writes,
  output logic [31:0] mdio_errors
);

  import "DPI-C" function void tb_segment_word(input int unsigned word);
  import "DPI-C" function void tb_sram_cycle(input bit write, input bit read);
  import "DPI-C" function void tb_sequence_restart(input int link);
  import "DPI-C" function void tb_header_check(input int link);

  // One delay for every SRAM output of the card, so that the SRAM sees the phases of the shell
  localparam real SRAM_PAD_DELAY = 4.0;
  localparam real SRAM_TRACE_DELAY = 1.0;

  wire [31:0] sram_dq;
  wire [19:0] sram_addr;
  wire [3:0]  sram_bw_n;
  wire        sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n, sram_cen_n;
  wire        mdc, mdio;
  wire [3:0]  flash_dq;

  card_top card_top (
    .link0_clk(link_clk[0]), .link0_data(link_data[3:0]),
    .link1_clk(link_clk[1]), .link1_data(link_data[7:4]),
    .link2_clk(link_clk[2]), .link2_data(link_data[11:8]),
    .link3_clk(link_clk[3]), .link3_data(link_data[15:12]),
    .fc_clk(fc_clk), .fc_data(fc_data),
    .dec_clk(dec_clk), .dec_data(dec_data), .busy(busy),
    .sram_dq(sram_dq), .sram_addr(sram_addr), .sram_clk(sram_clk), .sram_ce_n(sram_ce_n),
    .sram_we_n(sram_we_n), .sram_adv_ld_n(sram_adv_ld_n), .sram_bw_n(sram_bw_n),
    .sram_oe_n(sram_oe_n), .sram_cen_n(sram_cen_n),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .mdc(mdc), .mdio(mdio), .phy_reset_n(phy_reset_n), .phy_int_n(1'b1),
    .osc_25m(osc_25m), .reload_n(reload_n), .led(led), .slot_addr(4'h0),
    .flash_cs_n(flash_cs_n), .flash_dq(flash_dq)
  );

  // SRAM behind its board delays
  wire [19:0] pad_addr;
  wire [3:0]  pad_bw_n;
  wire        pad_clk, pad_ce_n, pad_we_n, pad_adv_ld_n, pad_oe_n, pad_cen_n;
  logic       sram_driving;

  assign #(SRAM_PAD_DELAY) pad_clk = sram_clk;
  assign #(SRAM_PAD_DELAY) pad_addr = sram_addr;
  assign #(SRAM_PAD_DELAY) pad_ce_n = sram_ce_n;
  assign #(SRAM_PAD_DELAY) pad_we_n = sram_we_n;
  assign #(SRAM_PAD_DELAY) pad_adv_ld_n = sram_adv_ld_n;
  assign #(SRAM_PAD_DELAY) pad_bw_n = sram_bw_n;
  assign #(SRAM_PAD_DELAY) pad_oe_n = sram_oe_n;
  assign #(SRAM_PAD_DELAY) pad_cen_n = sram_cen_n;

  // Delay the card's write data as its other outputs, and pass the SRAM's read data straight back,
  // because the model's clock-to-output time already holds the trace back
  wire [31:0] pad_dq;
  logic [31:0] card_dq_late;
  logic        card_dq_oe_late;

  assign #(SRAM_PAD_DELAY) card_dq_late = `TAP_SRAM_DQ_O;
  assign #(SRAM_PAD_DELAY) card_dq_oe_late = `TAP_SRAM_DQ_OE;
  // A planted fault drives the SRAM port's write data straight to the pins, a cycle early and without
  // the delay, as if the shell had lost its data registers
  bit plant_sram_data = 1'b0;

  initial plant_sram_data = $test$plusargs("plant_sram_data");

  assign pad_dq = plant_sram_data ? (`TAP_SRAM_PORT_DQ_OE ? `TAP_SRAM_PORT_DQ_O : 'z)
                                  : (card_dq_oe_late ? card_dq_late : 'z);
  assign sram_dq = sram_driving ? pad_dq : 'z;

  sram_model #(
    .T_CO(3.4 + SRAM_TRACE_DELAY), .T_DOH(1.5 + SRAM_TRACE_DELAY), .T_CLZ(1.0 + SRAM_TRACE_DELAY),
    .T_CHZ(3.4 + SRAM_TRACE_DELAY)
  ) sram (
    .clk(pad_clk), .addr(pad_addr), .ce_n(pad_ce_n), .we_n(pad_we_n), .adv_ld_n(pad_adv_ld_n),
    .bw_n(pad_bw_n), .oe_n(pad_oe_n), .cen_n(pad_cen_n), .dq(pad_dq), .driving(sram_driving)
  );

  // Count contention on the SRAM data pins
  int unsigned sram_contention = 0;

  always @(posedge pad_clk)
    if (sram_driving && card_dq_oe_late) sram_contention++;

  assign sram_errors = sram.timing_errors + sram.protocol_errors + sram_contention;

  // Report every enabled SRAM clock at the pins, as the SRAM takes its command
  always @(posedge pad_clk)
    if (!pad_cen_n) tb_sram_cycle(!pad_ce_n && !pad_adv_ld_n && !pad_we_n, !pad_ce_n && !pad_adv_ld_n && pad_we_n);

  // Configuration flash on CCLK, with the board's pull-ups on the data pins
  pullup (flash_dq[0]);
  pullup (flash_dq[1]);
  pullup (flash_dq[2]);
  pullup (flash_dq[3]);
  pullup (mdio);

  spi_flash_model flash (.sck(`TAP_FLASH_CCLK), .cs_n(flash_cs_n), .dq(flash_dq));

  // PHY management interface at the MDC and MDIO pins
  mdio_phy_model phy_management (.mdc(mdc), .mdio(mdio), .card_driving(`TAP_MDIO_OE));

  assign mdio_errors = phy_management.error_count;

  assign flash_errors = flash.error_count;
  assign flash_writes = flash.program_count + flash.erase_count;

  // End the quiet time of register access 300 us after each system reset instead of after three
  // one-second ticks, because a simulation cannot last seconds
  always @(negedge `TAP_SYSTEM_RESET) begin
    #300000;
    if (!`TAP_SYSTEM_RESET) force `TAP_STACK_QUIET = 1'b0;
  end

  always @(posedge `TAP_SYSTEM_RESET) release `TAP_STACK_QUIET;

  // Report every word that leaves the event builder
  always @(posedge `TAP_SEGMENT_CLOCK)
    if (`TAP_SEGMENT_VALID && `TAP_SEGMENT_READY) tb_segment_word(`TAP_SEGMENT_DATA);

  // Report each link receiver's restart pulse, and each header 1 as it reaches the tag check.
  // The framer state is matched by its value (FRAME_HEADER1), because its enum is local to link_rx.
  for (genvar link = 0; link < 4; link++) begin : g_link_taps
    always @(posedge `TAP_LINK(link).sequence_restart) tb_sequence_restart(link);

    always @(posedge `TAP_LINK(link).link_clk)
      if (`TAP_LINK(link).receiver.framer_on && `TAP_LINK(link).receiver.frame_valid &&
          `TAP_LINK(link).receiver.frame == 3'd2)
        tb_header_check(link);
  end

  // Hold a PLL's lock low to reset its domains alone
  always @(pll_unlock[0])
    if (pll_unlock[0]) force `TAP_PLL_PATTERN = 1'b0;
    else release `TAP_PLL_PATTERN;

  always @(pll_unlock[1])
    if (pll_unlock[1]) force `TAP_PLL_SYSTEM = 1'b0;
    else release `TAP_PLL_SYSTEM;

  always @(pll_unlock[2])
    if (pll_unlock[2]) force `TAP_PLL_FC = 1'b0;
    else release `TAP_PLL_FC;

endmodule
