// Track trigger card core

module card_core
  import card_pkg::*;
  import sys_pkg::*;
#(
  parameter logic [31:0] IMAGE_ID = 32'h4854_0104
) (
  // Sector links from the I/O shell
  input  logic [3:0]            link_clk,
  input  logic [3:0][3:0][3:0]  link_q,
  output logic [3:0][3:0]       link_delay_loadn,
  output logic [3:0][3:0]       link_delay_move,
  output logic [3:0][3:0]       link_delay_direction,
  input  logic [3:0][3:0]       link_delay_cflag,

  // Fast control, decision link and BUSY
  input  logic                  fc_clk,
  input  logic                  pll_fc_locked,
  input  logic [1:0]            fc_q,
  output logic                  fc_delay_loadn,
  output logic                  fc_delay_move,
  output logic                  fc_delay_direction,
  input  logic                  fc_delay_cflag,
  output logic [1:0]            dec_d,
  output logic                  busy_d,

  // Pattern and system clocks
  input  logic                  pattern_clk,
  input  logic                  pll_pattern_locked,
  input  logic                  system_clk,
  input  logic                  pll_system_locked,

  // SRAM
  output logic [19:0]           sram_addr_o,
  output logic                  sram_ce_n_o,
  output logic                  sram_we_n_o,
  output logic                  sram_adv_ld_n_o,
  output logic [3:0]            sram_bw_n_o,
  output logic                  sram_oe_n_o,
  output logic                  sram_cen_n_o,
  output logic [31:0]           sram_dq_o,
  output logic                  sram_dq_oe,
  input  logic [31:0]           sram_dq_i,

  // RGMII, MDIO and PHY reset
  output logic [3:0]            rgmii_txd_rise,
  output logic [3:0]            rgmii_txd_fall,
  output logic                  rgmii_tx_ctl_rise,
  output logic                  rgmii_tx_ctl_fall,
  input  logic                  phy_rx_clk,
  input  logic [3:0]            rgmii_rxd_rise,
  input  logic [3:0]            rgmii_rxd_fall,
  input  logic                  rgmii_rx_ctl_rise,
  input  logic                  rgmii_rx_ctl_fall,
  output logic                  mdc_o,
  output logic                  mdio_o,
  output logic                  mdio_oe,
  input  logic                  mdio_i,
  output logic                  phy_reset_n_o,
  input  logic                  phy_int_n_i,
  input  logic [3:0]            slot_addr_i,

  // Flash and reload
  output logic                  flash_clk_o,
  output logic                  flash_cs_n_o,
  output logic [3:0]            flash_dq_o,
  output logic [3:0]            flash_dq_oe,
  input  logic [3:0]            flash_dq_i,
  output logic                  reload_n_o,

  output logic [3:0]            led_o
);

  // Domain resets
  // The pattern PLL takes its reference from the fast-control clock, so it also resets when that
  // PLL loses lock.
  logic       fc_rst;
  logic       pattern_rst;
  logic       system_rst;
  logic       phy_rx_rst;
  logic [3:0] register_link_reset;
  logic       register_pattern_reset;

  cdc_reset_sync u_fc_reset (.clk(fc_clk), .rst_in(!pll_fc_locked), .rst_out(fc_rst));
  cdc_reset_sync u_pattern_reset (
    .clk(pattern_clk), .rst_in(!pll_pattern_locked || !pll_fc_locked || register_pattern_reset),
    .rst_out(pattern_rst)
  );
  cdc_reset_sync u_system_reset (.clk(system_clk), .rst_in(!pll_system_locked), .rst_out(system_rst));

  // Give the event builder its own pattern reset synchronizer
  // The shared pattern reset crosses the die to reach the event builder, where it feeds the
  // result-record logic through the crossing FIFOs' hold terms, and limited the pattern clock
  // in full place and route. A second synchronizer of the same source is placed next to it.
  logic evb_pattern_rst;

  cdc_reset_sync u_evb_pattern_reset (
    .clk(pattern_clk), .rst_in(!pll_pattern_locked || !pll_fc_locked || register_pattern_reset),
    .rst_out(evb_pattern_rst)
  );

  // Give the decision sender its own fast-control reset synchronizer
  // The shared one sits at the fast-control receiver and reached the sender's queue through the
  // result FIFO's flush terms with 4 ns of route.
  logic evb_fc_rst;

  cdc_reset_sync u_evb_fc_reset (.clk(fc_clk), .rst_in(!pll_fc_locked), .rst_out(evb_fc_rst));

  // Give each system-domain unit its own reset synchronizer
  // One shared system reset crossed the die into the stack's receiver and the SRAM buffer
  // through their ready terms and limited the system clock in full place and route.
  logic sram_rst;
  logic mac_rst;
  logic stack_rst;
  logic bus_rst;

  cdc_reset_sync u_sram_reset (.clk(system_clk), .rst_in(!pll_system_locked), .rst_out(sram_rst));
  cdc_reset_sync u_mac_reset (.clk(system_clk), .rst_in(!pll_system_locked), .rst_out(mac_rst));
  cdc_reset_sync u_stack_reset (.clk(system_clk), .rst_in(!pll_system_locked), .rst_out(stack_rst));
  cdc_reset_sync u_bus_reset (.clk(system_clk), .rst_in(!pll_system_locked), .rst_out(bus_rst));

  // Hold the PHY receive domain in reset while RXC is stopped
  logic phy_rx_down;

  link_clock_monitor u_phy_rx_monitor (.link_clk(phy_rx_clk), .clk(system_clk), .down(phy_rx_down));
  cdc_reset_sync u_phy_rx_reset (.clk(phy_rx_clk), .rst_in(phy_rx_down), .rst_out(phy_rx_rst));

  // Link clock monitors and link resets
  logic [3:0] link_down;
  logic [3:0] link_rst;

  for (genvar sector = 0; sector < NUM_SECTORS; sector++) begin : g_link_reset
    link_clock_monitor u_monitor (
      .link_clk(link_clk[sector]), .clk(pattern_clk), .down(link_down[sector])
    );
    cdc_reset_sync u_reset (
      .clk(link_clk[sector]), .rst_in(link_down[sector] || register_link_reset[sector]),
      .rst_out(link_rst[sector])
    );
  end

  // Register ports of the far domains: 0 to 3 link n, 4 fast control, 5 pattern, 6 PHY receive
  logic [6:0]       far_reg_valid;
  logic [6:0][9:0]  far_reg_address;
  logic [6:0]       far_reg_write;
  logic [6:0][31:0] far_reg_write_data;
  logic [6:0]       far_reg_done;
  logic [6:0][31:0] far_reg_read_data;

  // Register ports of the system blocks: 0 SRAM buffer, 1 MAC, 2 stack, 3 flash updater
  logic [3:0]       sys_reg_valid;
  logic [9:0]       sys_reg_address;
  logic             sys_reg_write;
  logic [31:0]      sys_reg_write_data;
  logic [3:0]       sys_reg_done;
  logic [3:0][31:0] sys_reg_read_data;

  logic [3:0]       block_reg_valid;
  logic [3:0][9:0]  block_reg_address;
  logic [3:0]       block_reg_write;
  logic [3:0][31:0] block_reg_write_data;
  logic [3:0]       block_reg_done;
  logic [3:0][31:0] block_reg_read_data;

  // Sector chains
  logic [3:0]            link_aligned;
  logic [3:0]            raw_valid;
  logic [3:0]            raw_sop;
  logic [3:0]            raw_eop;
  logic [3:0][31:0]      raw_data;
  logic [3:0][15:0]      invalid_hits;
  sector_item_t [3:0]    sector_item;
  logic [3:0]            sector_valid;
  logic [3:0]            sector_ready;
  logic                  sequence_toggle;
  logic [23:0]           sequence_tag;

  for (genvar sector = 0; sector < NUM_SECTORS; sector++) begin : g_sector
    logic            hit_valid;
    logic [33:0]     hit_data;
    logic            hit_ready;
    logic            hit_abort;
    pattern_item_t   pattern_item, fitter_item;
    logic            pattern_valid, fitter_valid;
    logic            pattern_ready, fitter_ready;
    logic [3:0][6:0] delay_taps;
    logic [15:0]     realign_count;
    logic [15:0]     code_error_count;
    logic [15:0]     structure_error_count;
    logic [15:0]     misplaced_comma_count;
    logic            sector_rst;

    // Give each sector chain its own pattern reset synchronizer
    // One shared synchronizer reached the fitters of all four sectors across the die and
    // limited the pattern clock in full place and route.
    cdc_reset_sync u_sector_reset (
      .clk(pattern_clk), .rst_in(!pll_pattern_locked || !pll_fc_locked || register_pattern_reset),
      .rst_out(sector_rst)
    );

    // Receive the link and cross into the pattern domain
    link_rx_fifo u_link (
      .link_clk(link_clk[sector]), .link_rst(link_rst[sector]),
      .lane_q(link_q[sector]),
      .delay_loadn(link_delay_loadn[sector]), .delay_move(link_delay_move[sector]),
      .delay_direction(link_delay_direction[sector]), .delay_cflag(link_delay_cflag[sector]),
      .delay_taps(delay_taps),
      .raw_valid(raw_valid[sector]), .raw_sop(raw_sop[sector]), .raw_eop(raw_eop[sector]),
      .raw_data(raw_data[sector]),
      .aligned(link_aligned[sector]), .realign_count(realign_count),
      .code_error_count(code_error_count), .structure_error_count(structure_error_count),
      .misplaced_comma_count(misplaced_comma_count), .sequence_toggle(sequence_toggle),
      .sequence_tag(sequence_tag),
      .pattern_clk(pattern_clk), .pattern_rst(sector_rst),
      .hit_valid(hit_valid), .hit_data(hit_data), .hit_ready(hit_ready), .hit_abort(hit_abort)
    );

    // Registers of the link
    link_regs u_link_regs (
      .clk(link_clk[sector]), .rst(link_rst[sector]),
      .reg_valid(far_reg_valid[sector]), .reg_address(far_reg_address[sector]),
      .reg_write(far_reg_write[sector]), .reg_write_data(far_reg_write_data[sector]),
      .reg_done(far_reg_done[sector]), .reg_read_data(far_reg_read_data[sector]),
      .aligned(link_aligned[sector]), .realign_count(realign_count),
      .code_error_count(code_error_count), .structure_error_count(structure_error_count),
      .misplaced_comma_count(misplaced_comma_count), .delay_taps(delay_taps)
    );

    // Fill hit maps and find roads
    sector_pattern u_pattern (
      .clk(pattern_clk), .rst(sector_rst),
      .hit_valid(hit_valid), .hit_word(hit_fifo_word_t'(hit_data)), .hit_ready(hit_ready),
      .hit_abort(hit_abort),
      .out_item(pattern_item), .out_valid(pattern_valid), .out_ready(pattern_ready),
      .invalid_hits(invalid_hits[sector])
    );

    // Register the candidate stream, so that the fitter's input handshake and its slot state
    // stay local to the fitter instead of running through the pattern unit's output queue. The
    // pattern unit offers at most one candidate per seed loop of nine cycles and the fitter spends
    // far longer on each, so a holding register that passes a word every second cycle costs no
    // throughput.
    // Copy the sector reset next to the fitter, whose synchronous reset otherwise runs from the
    // sector's synchronizer across the die into its state logic. The fitter and the holding
    // register leave reset a cycle after the pattern unit, whose output is low in every reset
    // cycle and in the first cycle after it.
    /* verilator lint_off PROCASSINIT */
    logic fitter_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge pattern_clk) fitter_rst <= sector_rst;

    stream_hold #(.WIDTH($bits(pattern_item_t))) u_candidate_hold (
      .clk(pattern_clk), .rst(fitter_rst),
      .in_valid(pattern_valid), .in_data(pattern_item), .in_ready(pattern_ready),
      .out_valid(fitter_valid), .out_data(fitter_item), .out_ready(fitter_ready)
    );

    // Fit accepted roads
    sector_item_t result_item;
    logic         result_valid;
    logic         result_ready;

    segment_fitter u_fitter (
      .clk(pattern_clk), .rst(fitter_rst),
      .in_item(fitter_item), .in_valid(fitter_valid), .in_ready(fitter_ready),
      .out_item(result_item), .out_valid(result_valid), .out_ready(result_ready)
    );

    // Hold the result stream at the sector's edge, so that the event builder's ready does not
    // reach into the fitter's output state across the die. The fitter gives at most one item
    // per fit of some 270 cycles, so a word every second cycle is plenty.
    stream_hold #(.WIDTH($bits(sector_item_t))) u_result_hold (
      .clk(pattern_clk), .rst(fitter_rst),
      .in_valid(result_valid), .in_data(result_item), .in_ready(result_ready),
      .out_valid(sector_valid[sector]), .out_data(sector_item[sector]),
      .out_ready(sector_ready[sector])
    );
  end

  // Fast-control receiver
  logic        trigger_valid;
  logic [23:0] trigger_tag;
  logic        accept_valid;
  logic [23:0] accept_tag;
  logic        reject_valid;
  logic [23:0] reject_tag;
  logic        reset_valid;
  logic        fc_aligned;
  logic        fc_sample_select;
  logic [6:0]  fc_delay_taps;
  logic [15:0] fc_realign_count;
  logic [15:0] fc_code_error_count;
  logic [15:0] fc_message_error_count;
  logic [15:0] fc_tag_order_count;

  fc_rx u_fc_rx (
    .clk(fc_clk), .rst(fc_rst),
    .q(fc_q),
    .delay_loadn(fc_delay_loadn), .delay_move(fc_delay_move),
    .delay_direction(fc_delay_direction), .delay_cflag(fc_delay_cflag),
    .trigger_valid(trigger_valid), .trigger_tag(trigger_tag),
    .accept_valid(accept_valid), .accept_tag(accept_tag),
    .reject_valid(reject_valid), .reject_tag(reject_tag),
    .reset_valid(reset_valid),
    .aligned(fc_aligned), .realign_count(fc_realign_count), .code_error_count(fc_code_error_count),
    .message_error_count(fc_message_error_count), .tag_order_count(fc_tag_order_count),
    .sample_select(fc_sample_select), .delay_taps(fc_delay_taps)
  );

  // Pass each Reset message to the link receivers with the last tag triggered before it
  fc_sequence u_sequence (
    .clk(fc_clk), .trigger_valid(trigger_valid), .trigger_tag(trigger_tag), .reset_valid(reset_valid),
    .sequence_toggle(sequence_toggle), .sequence_tag(sequence_tag)
  );

  // Messages toward the SRAM buffer; the receiver decodes at most one per cycle
  logic        message_source_valid;
  fc_message_t message_source;
  logic        message_valid;
  fc_message_t message;

  always_ff @(posedge fc_clk) begin
    if (fc_rst) message_source_valid <= 1'b0;
    else message_source_valid <= trigger_valid || accept_valid || reject_valid || reset_valid;

    message_source.command <= FC_REJECT;
    message_source.tag <= reject_tag;
    if (trigger_valid) begin
      message_source.command <= FC_TRIGGER;
      message_source.tag <= trigger_tag;
    end else if (accept_valid) begin
      message_source.command <= FC_ACCEPT;
      message_source.tag <= accept_tag;
    end else if (reset_valid) begin
      message_source.command <= FC_RESET;
    end
  end

  // Register the messages again at the SRAM buffer's edge
  always_ff @(posedge fc_clk) begin
    if (fc_rst) message_valid <= 1'b0;
    else message_valid <= message_source_valid;
    message <= message_source;
  end

  // Event builder and decision sender
  logic        seg_valid, record_valid;
  logic [31:0] seg_data, record_data;
  logic        seg_ready, record_ready;
  logic        sram_above_high;
  logic        sram_below_low;
  logic        ring_above_high;
  logic        ring_below_low;
  logic [7:0]  decision_min_segments;
  logic [8:0]  queue_level;
  logic [15:0] decision_count;
  logic [15:0] timeout_count;
  logic [15:0] forced_count;
  logic [15:0] overflow_count;
  logic [15:0] late_result_count;
  logic [15:0] unknown_result_count;
  logic [15:0] duplicate_result_count;
  logic [15:0] corrupt_count;
  logic [15:0] corrupt_item_count;
  logic [15:0] segment_drop_count;
  logic [15:0] restart_count;
  logic [15:0] forced_missing_count;

  evb_top u_evb (
    .fc_clk(fc_clk), .fc_rst(evb_fc_rst),
    .trigger_valid(trigger_valid), .trigger_tag(trigger_tag), .fc_aligned(fc_aligned),
    .decision_min_segments(decision_min_segments),
    .dec_d(dec_d), .busy_d(busy_d),
    .sys_not_ready(system_rst),
    .sram_above_high(sram_above_high), .sram_below_low(sram_below_low),
    .ring_above_high(ring_above_high), .ring_below_low(ring_below_low),
    .queue_level(queue_level), .decision_count(decision_count), .timeout_count(timeout_count),
    .forced_count(forced_count), .overflow_count(overflow_count),
    .late_result_count(late_result_count), .unknown_result_count(unknown_result_count),
    .duplicate_result_count(duplicate_result_count),
    .pt_clk(pattern_clk), .pt_rst(evb_pattern_rst),
    .item_valid(sector_valid), .item_data(sector_item), .item_ready(sector_ready),
    .link_down(link_down),
    .seg_valid(seg_valid), .seg_data(seg_data), .seg_ready(seg_ready),
    .corrupt_count(corrupt_count), .corrupt_item_count(corrupt_item_count),
    .segment_drop_count(segment_drop_count), .restart_count(restart_count),
    .forced_missing_count(forced_missing_count), .result_record_drop_count()
  );

  // Register the segment stream at both ends, so that the event builder's queue state and the
  // SRAM buffer's FIFO space do not form one combinational path through the handshake
  logic        segment_middle_valid;
  logic [31:0] segment_middle_data;
  logic        segment_middle_ready;

  stream_slice #(.WIDTH(32)) u_segment_slice (
    .clk(pattern_clk), .rst(evb_pattern_rst),
    .in_valid(seg_valid), .in_data(seg_data), .in_ready(seg_ready),
    .out_valid(segment_middle_valid), .out_data(segment_middle_data),
    .out_ready(segment_middle_ready)
  );

  stream_slice #(.WIDTH(32)) u_segment_sink_slice (
    .clk(pattern_clk), .rst(evb_pattern_rst),
    .in_valid(segment_middle_valid), .in_data(segment_middle_data),
    .in_ready(segment_middle_ready),
    .out_valid(record_valid), .out_data(record_data), .out_ready(record_ready)
  );

  // Registers of the fast-control and pattern domains
  fc_regs u_fc_regs (
    .clk(fc_clk), .rst(fc_rst),
    .reg_valid(far_reg_valid[4]), .reg_address(far_reg_address[4]),
    .reg_write(far_reg_write[4]), .reg_write_data(far_reg_write_data[4]),
    .reg_done(far_reg_done[4]), .reg_read_data(far_reg_read_data[4]),
    .aligned(fc_aligned), .sample_select(fc_sample_select), .delay_taps(fc_delay_taps),
    .realign_count(fc_realign_count), .code_error_count(fc_code_error_count),
    .message_error_count(fc_message_error_count), .tag_order_count(fc_tag_order_count),
    .trigger_valid(trigger_valid), .accept_valid(accept_valid), .reject_valid(reject_valid),
    .queue_level(queue_level), .decision_count(decision_count), .timeout_count(timeout_count),
    .forced_count(forced_count), .overflow_count(overflow_count),
    .late_result_count(late_result_count), .unknown_result_count(unknown_result_count),
    .duplicate_result_count(duplicate_result_count),
    .busy(busy_d), .sys_not_ready(system_rst), .sram_above_high(sram_above_high),
    .ring_above_high(ring_above_high), .decision_min_segments(decision_min_segments)
  );

  pattern_regs u_pattern_regs (
    .clk(pattern_clk), .rst(pattern_rst),
    .reg_valid(far_reg_valid[5]), .reg_address(far_reg_address[5]),
    .reg_write(far_reg_write[5]), .reg_write_data(far_reg_write_data[5]),
    .reg_done(far_reg_done[5]), .reg_read_data(far_reg_read_data[5]),
    .link_down(link_down), .corrupt_count(corrupt_count), .corrupt_item_count(corrupt_item_count),
    .segment_drop_count(segment_drop_count), .restart_count(restart_count),
    .forced_missing_count(forced_missing_count), .invalid_hits(invalid_hits)
  );

  // Register each raw stream again at the SRAM buffer's edge, in its link clock
  logic [3:0]       raw_sink_valid;
  logic [3:0]       raw_sink_sop;
  logic [3:0]       raw_sink_eop;
  logic [3:0][31:0] raw_sink_data;

  for (genvar sector = 0; sector < NUM_SECTORS; sector++) begin : g_raw_sink
    logic        valid;
    logic        sop;
    logic        eop;
    logic [31:0] data;

    always_ff @(posedge link_clk[sector]) begin
      if (link_rst[sector]) valid <= 1'b0;
      else valid <= raw_valid[sector];
      sop <= raw_sop[sector];
      eop <= raw_eop[sector];
      data <= raw_data[sector];
    end

    assign raw_sink_valid[sector] = valid;
    assign raw_sink_sop[sector] = sop;
    assign raw_sink_eop[sector] = eop;
    assign raw_sink_data[sector] = data;
  end

  // SRAM raw-event buffer
  logic        ro_valid;
  logic [31:0] ro_data;
  logic        ro_last;
  logic        ro_ready;
  logic        readout_valid;
  logic [31:0] readout_data;
  logic        readout_last;
  logic        readout_ready;

  sram_buffer_top u_sram (
    .link_clk(link_clk), .link_rst(link_rst),
    .raw_valid(raw_sink_valid), .raw_sop(raw_sink_sop), .raw_eop(raw_sink_eop),
    .raw_data(raw_sink_data), .link_aligned(link_aligned),
    .pattern_clk(pattern_clk), .pattern_rst(evb_pattern_rst),
    .seg_valid(record_valid), .seg_data(record_data), .seg_ready(record_ready),
    .link_down(link_down), .fc_clk(fc_clk), .fc_rst(fc_rst), .message_valid(message_valid), .message(message),
    .clk(system_clk), .rst(sram_rst),
    .sram_addr_o(sram_addr_o), .sram_ce_n_o(sram_ce_n_o), .sram_we_n_o(sram_we_n_o),
    .sram_adv_ld_n_o(sram_adv_ld_n_o), .sram_bw_n_o(sram_bw_n_o), .sram_oe_n_o(sram_oe_n_o),
    .sram_cen_n_o(sram_cen_n_o), .sram_dq_o(sram_dq_o), .sram_dq_oe(sram_dq_oe),
    .sram_dq_i(sram_dq_i),
    .ro_valid(ro_valid), .ro_data(ro_data), .ro_last(ro_last), .ro_ready(ro_ready),
    .above_high(sram_above_high), .below_low(sram_below_low),
    .ring_above_high(ring_above_high), .ring_below_low(ring_below_low),
    .reg_valid(block_reg_valid[0]), .reg_address(block_reg_address[0]),
    .reg_write(block_reg_write[0]), .reg_write_data(block_reg_write_data[0]),
    .reg_done(block_reg_done[0]),
    .reg_read_data(block_reg_read_data[0])
  );

  // Ethernet MAC
  logic       mac_rx_valid;
  logic [9:0] mac_rx_word;
  logic       mac_rx_ready;
  logic       mac_tx_valid;
  logic [8:0] mac_tx_word;
  logic       mac_tx_ready;

  logic       tx_valid;
  logic [7:0] tx_data;
  logic       tx_last;
  logic       tx_ready;
  logic       rx_valid;
  logic [7:0] rx_data;
  logic       rx_last;
  logic       rx_good;
  logic       rx_ready;

  eth_mac u_mac (
    .system_clk(system_clk), .system_rst(mac_rst),
    .tx_valid(mac_tx_valid), .tx_data(mac_tx_word[8:1]), .tx_last(mac_tx_word[0]),
    .tx_ready(mac_tx_ready),
    .rx_valid(mac_rx_valid), .rx_data(mac_rx_word[9:2]), .rx_last(mac_rx_word[1]),
    .rx_good(mac_rx_word[0]), .rx_ready(mac_rx_ready),
    .rgmii_txd_rise(rgmii_txd_rise), .rgmii_txd_fall(rgmii_txd_fall),
    .rgmii_tx_ctl_rise(rgmii_tx_ctl_rise), .rgmii_tx_ctl_fall(rgmii_tx_ctl_fall),
    .mdc_o(mdc_o), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
    .phy_reset_n_o(phy_reset_n_o), .phy_int_n_i(phy_int_n_i),
    .mac_reg_valid(block_reg_valid[1]), .mac_reg_address(block_reg_address[1]),
    .mac_reg_write(block_reg_write[1]), .mac_reg_write_data(block_reg_write_data[1]),
    .mac_reg_done(block_reg_done[1]), .mac_reg_read_data(block_reg_read_data[1]),
    .phy_rx_clk(phy_rx_clk), .phy_rx_rst(phy_rx_rst),
    .rgmii_rxd_rise(rgmii_rxd_rise), .rgmii_rxd_fall(rgmii_rxd_fall),
    .rgmii_rx_ctl_rise(rgmii_rx_ctl_rise), .rgmii_rx_ctl_fall(rgmii_rx_ctl_fall),
    .rx_reg_valid(far_reg_valid[6]), .rx_reg_address(far_reg_address[6]),
    .rx_reg_write(far_reg_write[6]), .rx_reg_write_data(far_reg_write_data[6]),
    .rx_reg_done(far_reg_done[6]), .rx_reg_read_data(far_reg_read_data[6])
  );

  // Register both frame streams twice between the MAC and the stack, whose ends sit far apart,
  // so that one slice can be placed at each end
  logic       rx_middle_valid;
  logic [9:0] rx_middle_word;
  logic       rx_middle_ready;
  logic       tx_middle_valid;
  logic [8:0] tx_middle_word;
  logic       tx_middle_ready;

  stream_slice #(.WIDTH(10)) u_rx_slice (
    .clk(system_clk), .rst(mac_rst),
    .in_valid(mac_rx_valid), .in_data(mac_rx_word), .in_ready(mac_rx_ready),
    .out_valid(rx_middle_valid), .out_data(rx_middle_word), .out_ready(rx_middle_ready)
  );

  stream_slice #(.WIDTH(10)) u_rx_stack_slice (
    .clk(system_clk), .rst(stack_rst),
    .in_valid(rx_middle_valid), .in_data(rx_middle_word), .in_ready(rx_middle_ready),
    .out_valid(rx_valid), .out_data({rx_data, rx_last, rx_good}), .out_ready(rx_ready)
  );

  stream_slice #(.WIDTH(9)) u_tx_stack_slice (
    .clk(system_clk), .rst(stack_rst),
    .in_valid(tx_valid), .in_data({tx_data, tx_last}), .in_ready(tx_ready),
    .out_valid(tx_middle_valid), .out_data(tx_middle_word), .out_ready(tx_middle_ready)
  );

  stream_slice #(.WIDTH(9)) u_tx_slice (
    .clk(system_clk), .rst(mac_rst),
    .in_valid(tx_middle_valid), .in_data(tx_middle_word), .in_ready(tx_middle_ready),
    .out_valid(mac_tx_valid), .out_data(mac_tx_word), .out_ready(mac_tx_ready)
  );

  // Register the readout stream twice between the SRAM buffer and the stack, whose ends sit far
  // apart: one slice takes the buffer's queue output next to the buffer, the other feeds the stack
  logic        ro_middle_valid;
  logic [32:0] ro_middle_word;
  logic        ro_middle_ready;

  stream_slice #(.WIDTH(33)) u_readout_near_slice (
    .clk(system_clk), .rst(stack_rst),
    .in_valid(ro_valid), .in_data({ro_data, ro_last}), .in_ready(ro_ready),
    .out_valid(ro_middle_valid), .out_data(ro_middle_word), .out_ready(ro_middle_ready)
  );

  stream_slice #(.WIDTH(33)) u_readout_slice (
    .clk(system_clk), .rst(stack_rst),
    .in_valid(ro_middle_valid), .in_data(ro_middle_word), .in_ready(ro_middle_ready),
    .out_valid(readout_valid), .out_data({readout_data, readout_last}), .out_ready(readout_ready)
  );

  // ARP, ICMP, register access and UDP readout
  logic        bus_valid;
  logic        bus_ready;
  logic [31:0] bus_address;
  logic        bus_write;
  logic [31:0] bus_write_data;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_read_data;

  eth_stack u_stack (
    .clk(system_clk), .rst(stack_rst), .slot_addr(slot_addr_i),
    .rx_valid(rx_valid), .rx_data(rx_data), .rx_last(rx_last), .rx_good(rx_good),
    .rx_ready(rx_ready),
    .tx_valid(tx_valid), .tx_data(tx_data), .tx_last(tx_last), .tx_ready(tx_ready),
    .bus_valid(bus_valid), .bus_ready(bus_ready), .bus_address(bus_address),
    .bus_write(bus_write), .bus_write_data(bus_write_data), .bus_done(bus_done),
    .bus_error(bus_error), .bus_read_data(bus_read_data),
    .reg_valid(block_reg_valid[2]), .reg_address(block_reg_address[2]),
    .reg_write(block_reg_write[2]), .reg_write_data(block_reg_write_data[2]),
    .reg_done(block_reg_done[2]),
    .reg_read_data(block_reg_read_data[2]),
    .ro_valid(readout_valid), .ro_data(readout_data), .ro_last(readout_last),
    .ro_ready(readout_ready)
  );

  // Register bus with its bridges and the card block
  reg_bus #(.IMAGE_ID(IMAGE_ID)) u_reg_bus (
    .clk(system_clk), .rst(bus_rst),
    .bus_valid(bus_valid), .bus_ready(bus_ready), .bus_address(bus_address),
    .bus_write(bus_write), .bus_write_data(bus_write_data), .bus_done(bus_done),
    .bus_error(bus_error), .bus_read_data(bus_read_data),
    .far_clk({phy_rx_clk, pattern_clk, fc_clk, link_clk}),
    .far_rst({phy_rx_rst, pattern_rst, fc_rst, link_rst}),
    .far_reg_valid(far_reg_valid), .far_reg_address(far_reg_address),
    .far_reg_write(far_reg_write), .far_reg_write_data(far_reg_write_data),
    .far_reg_done(far_reg_done), .far_reg_read_data(far_reg_read_data),
    .sys_reg_valid(sys_reg_valid), .sys_reg_address(sys_reg_address),
    .sys_reg_write(sys_reg_write), .sys_reg_write_data(sys_reg_write_data),
    .sys_reg_done(sys_reg_done), .sys_reg_read_data(sys_reg_read_data),
    .link_aligned(link_aligned), .link_down(link_down),
    .pll_system_locked(pll_system_locked), .pll_fc_locked(pll_fc_locked),
    .pll_pattern_locked(pll_pattern_locked), .fc_aligned(fc_aligned), .busy(busy_d),
    .link_reset(register_link_reset), .pattern_reset(register_pattern_reset)
  );

  // Register each system block's port next to the block
  // The register bus sits between blocks on opposite sides of the die, and its address and
  // strobes fed their register read logic directly.
  logic [3:0] block_rst;

  assign block_rst = {bus_rst, stack_rst, mac_rst, sram_rst};

  for (genvar block = 0; block < 4; block++) begin : g_reg_slice
    reg_slice u_slice (
      .clk(system_clk), .rst(block_rst[block]),
      .in_valid(sys_reg_valid[block]), .in_address(sys_reg_address), .in_write(sys_reg_write),
      .in_write_data(sys_reg_write_data), .in_done(sys_reg_done[block]),
      .in_read_data(sys_reg_read_data[block]),
      .out_valid(block_reg_valid[block]), .out_address(block_reg_address[block]),
      .out_write(block_reg_write[block]), .out_write_data(block_reg_write_data[block]),
      .out_done(block_reg_done[block]), .out_read_data(block_reg_read_data[block])
    );
  end

  // Flash updater and reload
  flash_updater u_flash (
    .clk(system_clk), .rst(bus_rst),
    .reg_valid(block_reg_valid[3]), .reg_address(block_reg_address[3]),
    .reg_write(block_reg_write[3]), .reg_write_data(block_reg_write_data[3]),
    .reg_done(block_reg_done[3]),
    .reg_read_data(block_reg_read_data[3]),
    .flash_clk_o(flash_clk_o), .flash_cs_n_o(flash_cs_n_o), .flash_dq_o(flash_dq_o),
    .flash_dq_oe(flash_dq_oe), .flash_dq_i(flash_dq_i), .reload_n_o(reload_n_o)
  );

  // Status lights
  assign led_o = {busy_d, &link_aligned, fc_aligned, !pattern_rst};

endmodule
