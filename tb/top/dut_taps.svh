// Hierarchical taps into card_top

`define TAP_SEGMENT_CLOCK  card_top.u_core.pattern_clk
`define TAP_SEGMENT_VALID  card_top.u_core.seg_valid
`define TAP_SEGMENT_READY  card_top.u_core.seg_ready
`define TAP_SEGMENT_DATA   card_top.u_core.seg_data
`define TAP_PLL_PATTERN    card_top.io.pll_pattern.LOCK
`define TAP_PLL_SYSTEM     card_top.io.pll_system.LOCK
`define TAP_PLL_FC         card_top.io.pll_fc.LOCK
`define TAP_FLASH_CCLK     card_top.io.flash_clock.cclk
`define TAP_SRAM_DQ_O      card_top.io.sram_dq_q
`define TAP_SRAM_DQ_OE     (!card_top.io.sram_dq_t[0])
`define TAP_SRAM_PORT_DQ_O card_top.sram_dq_o
`define TAP_SRAM_PORT_DQ_OE card_top.sram_dq_oe
`define TAP_SYSTEM_RESET   card_top.u_core.system_rst
`define TAP_STACK_QUIET    card_top.u_core.u_stack.quiet
`define TAP_MDIO_OE        card_top.mdio_oe
`define TAP_LINK(n)        card_top.u_core.g_sector[n].u_link
