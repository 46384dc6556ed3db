// Card release testbench

`timescale 1ns / 1ps

module release_tb;

  import code8b10b_pkg::*;

  // Pins of the card
  logic [3:0]      link_clk_pad = '0;
  logic [3:0][3:0] link_data_pad = '0;
  logic            fc_clk_pad = 1'b0;
  logic            fc_data_pad = 1'b0;
  wire             dec_clk;
  wire             dec_data;
  wire             busy;
  wire  [31:0]     sram_dq;
  wire  [19:0]     sram_addr;
  wire             sram_clk;
  wire             sram_ce_n;
  wire             sram_we_n;
  wire             sram_adv_ld_n;
  wire  [3:0]      sram_bw_n;
  wire             sram_oe_n;
  wire             sram_cen_n;
  wire             rgmii_txc;
  wire             rgmii_tx_ctl;
  wire  [3:0]      rgmii_txd;
  logic            rgmii_rxc = 1'b0;
  logic            rgmii_rx_ctl = 1'b0;
  logic [3:0]      rgmii_rxd = '0;
  wire             mdc;
  wire             mdio;
  wire             phy_reset_n;
  logic            phy_int_n = 1'b1;
  logic            osc_25m = 1'b0;
  wire             reload_n;
  wire  [3:0]      led;
  logic [3:0]      slot_addr = 4'd5;
  wire             flash_cs_n;
  wire  [3:0]      flash_dq;

  card_top dut (
    .link0_clk(link_clk_pad[0]), .link0_data(link_data_pad[0]),
    .link1_clk(link_clk_pad[1]), .link1_data(link_data_pad[1]),
    .link2_clk(link_clk_pad[2]), .link2_data(link_data_pad[2]),
    .link3_clk(link_clk_pad[3]), .link3_data(link_data_pad[3]),
    .fc_clk(fc_clk_pad), .fc_data(fc_data_pad),
    .dec_clk, .dec_data, .busy,
    .sram_dq, .sram_addr, .sram_clk, .sram_ce_n, .sram_we_n, .sram_adv_ld_n, .sram_bw_n,
    .sram_oe_n, .sram_cen_n,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .mdc, .mdio, .phy_reset_n, .phy_int_n, .osc_25m, .reload_n, .led, .slot_addr,
    .flash_cs_n, .flash_dq
  );

  // Board pulls on the bidirectional pins
  // The SRAM and flash release their pins between commands, so the bus
  // is held by pulls here rather than left floating at z.
  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_sram_pull
    pulldown (sram_dq[bit_index]);
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_flash_pull
    pullup (flash_dq[bit_index]);
  end

  pullup (mdio);

  // Options
  string plant = "";
  string summary_path = "";
  bit    send_trigger = 1'b1;
  int    stop_us = 0;

  initial begin
    void'($value$plusargs("plant=%s", plant));
    void'($value$plusargs("summary=%s", summary_path));
    if ($test$plusargs("no_trigger")) send_trigger = 1'b0;
    void'($value$plusargs("stop_us=%d", stop_us));
  end

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      $display("[%0.3f us] ok    %s", $realtime / 1000.0, what);
    end else begin
      $display("[%0.3f us] ERROR %s", $realtime / 1000.0, what);
      errors++;
    end
  endtask

  // 8b/10b code table, indexed by running disparity and line code
  // Entry: {valid, k, value[7:0], disparity after}
  logic [10:0] code_table [2][1024];
  logic [7:0]  control_values [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC, 8'hFC,
                                       8'hF7, 8'hFB, 8'hFD, 8'hFE};

  initial begin
    logic [10:0] group;

    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) code_table[rd][code] = '0;
      for (int value = 0; value < 256; value++) begin
        group = encode_group(8'(value), 1'b0, 1'(rd));
        code_table[rd][group[9:0]] = {1'b1, 1'b0, 8'(value), group[10]};
      end
      for (int index = 0; index < 12; index++) begin
        group = encode_group(control_values[index], 1'b1, 1'(rd));
        code_table[rd][group[9:0]] = {1'b1, 1'b1, control_values[index], group[10]};
      end
    end
  end

  // Board oscillator, 25 MHz
  always #20 osc_25m = ~osc_25m;

  // PHY receive clock, 125 MHz, with RX_CTL low (no frame)
  always #4 rgmii_rxc = ~rgmii_rxc;

  // Sector links: 200 MHz clock, four lanes at 400 Mb/s with K28.5 idle
  // Every lane of every link carries the same symbol stream, with K28.3 as
  // every 16th idle word as the senders do.
  logic [9:0] link_code = '0;
  int         link_bit = 9;
  int         link_word = 0;
  logic       link_disparity = 1'b0;

  always #2.5 link_clk_pad = ~link_clk_pad;

  always @(link_clk_pad[0]) begin
    logic [10:0] group;

    #1.25;
    if (link_bit == 9) begin
      link_word = (link_word + 1) % 16;
      group = encode_group(link_word == 0 ? 8'h7C : 8'hBC, 1'b1, link_disparity);
      link_code = group[9:0];
      link_disparity = group[10];
      link_bit = 0;
    end else begin
      link_bit++;
    end
    link_data_pad = {16{link_code[link_bit]}};
  end

  // Fast-control link: 100 MHz clock, 100 Mb/s, K28.5 between messages
  logic [8:0] fc_queue [$];
  logic [9:0] fc_code = '0;
  int         fc_bit = 9;
  logic       fc_disparity = 1'b0;
  realtime    trigger_sent = 0.0;

  always #5 fc_clk_pad = ~fc_clk_pad;

  always @(posedge fc_clk_pad) begin
    logic [10:0] group;
    logic [8:0]  symbol;

    #3;
    if (fc_bit == 9) begin
      symbol = 9'h1BC;
      if (fc_queue.size() > 0) begin
        symbol = fc_queue.pop_front();
        if (fc_queue.size() == 0) trigger_sent = $realtime + 10.0 * 10;
      end
      group = encode_group(symbol[7:0], symbol[8], fc_disparity);
      fc_code = group[9:0];
      fc_disparity = group[10];
      fc_bit = 0;
    end else begin
      fc_bit++;
    end
    fc_data_pad = fc_code[fc_bit];
  end

  // Queue one trigger message: K28.0, three tag bytes, check byte
  task automatic queue_trigger(input logic [23:0] tag);
    fc_queue.push_back({1'b1, 8'h1C});
    fc_queue.push_back({1'b0, tag[23:16]});
    fc_queue.push_back({1'b0, tag[15:8]});
    fc_queue.push_back({1'b0, tag[7:0]});
    fc_queue.push_back({1'b0, 8'h1C ^ tag[23:16] ^ tag[15:8] ^ tag[7:0]});
  endtask

  // Domain resets, released at the last fall
  localparam int RESETS = 8;

  string   reset_name [RESETS] = '{"fc_rst", "pattern_rst", "system_rst", "phy_rx_rst",
                                   "link_rst[0]", "link_rst[1]", "link_rst[2]", "link_rst[3]"};
  logic [RESETS-1:0] reset_level;
  logic [RESETS-1:0] reset_asserted = '0;
  realtime reset_release [RESETS];

`ifdef RELEASE_NETLIST
  assign reset_level = {dut.\u_core.link_rst [3], dut.\u_core.link_rst [2],
                        dut.\u_core.link_rst [1], dut.\u_core.link_rst [0],
                        dut.\u_core.phy_rx_rst , dut.\u_core.system_rst ,
                        dut.\u_core.pattern_rst , dut.\u_core.fc_rst };
`else
  assign reset_level = {dut.u_core.link_rst, dut.u_core.phy_rx_rst, dut.u_core.system_rst,
                        dut.u_core.pattern_rst, dut.u_core.fc_rst};
`endif

  for (genvar index = 0; index < RESETS; index++) begin : g_reset
    initial reset_release[index] = -1.0;

    always @(reset_level[index]) begin
      if (reset_level[index] === 1'b0) reset_release[index] = $realtime;
      else reset_release[index] = -1.0;
    end
  end

  // Control outputs and the time by which each must be known
  localparam int OUTPUTS = 18;

  string   output_name [OUTPUTS] = '{"dec_clk", "dec_data", "busy", "rgmii_txc", "rgmii_tx_ctl",
                                     "rgmii_txd", "mdc", "phy_reset_n", "reload_n", "flash_cs_n",
                                     "sram_ce_n", "sram_we_n", "sram_oe_n", "sram_adv_ld_n",
                                     "sram_bw_n", "sram_cen_n", "sram_clk", "led"};
  realtime first_known [OUTPUTS];
  realtime last_unknown [OUTPUTS];
  bit      seen_known [OUTPUTS];

  function automatic bit output_known(input int index);
    case (index)
      0:  return !$isunknown(dec_clk);
      1:  return !$isunknown(dec_data);
      2:  return !$isunknown(busy);
      3:  return !$isunknown(rgmii_txc);
      4:  return !$isunknown(rgmii_tx_ctl);
      5:  return !$isunknown(rgmii_txd);
      6:  return !$isunknown(mdc);
      7:  return !$isunknown(phy_reset_n);
      8:  return !$isunknown(reload_n);
      9:  return !$isunknown(flash_cs_n);
      10: return !$isunknown(sram_ce_n);
      11: return !$isunknown(sram_we_n);
      12: return !$isunknown(sram_oe_n);
      13: return !$isunknown(sram_adv_ld_n);
      14: return !$isunknown(sram_bw_n);
      15: return !$isunknown(sram_cen_n);
      16: return !$isunknown(sram_clk);
      default: return !$isunknown(led);
    endcase
  endfunction

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_known[index] = -1.0;
      last_unknown[index] = -1.0;
      seen_known[index] = 1'b0;
    end
  end

  task automatic sample_outputs();
    for (int index = 0; index < RESETS; index++)
      if (reset_level[index] === 1'b1) reset_asserted[index] = 1'b1;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (output_known(index)) begin
        if (!seen_known[index]) first_known[index] = $realtime;
        seen_known[index] = 1'b1;
      end else begin
        last_unknown[index] = $realtime;
        seen_known[index] = 1'b0;
      end
    end
  endtask

  // Record known and unknown times on every change and every 2 ns
  // Reset assertion is sampled here too, because a reset that is high from time
  // zero shows no edge.
  always @(dec_clk, dec_data, busy, rgmii_txc, rgmii_tx_ctl, rgmii_txd, mdc, phy_reset_n, reload_n,
           flash_cs_n, sram_ce_n, sram_we_n, sram_oe_n, sram_adv_ld_n, sram_bw_n, sram_cen_n,
           sram_clk, led)
    sample_outputs();

  always #2 sample_outputs();

  // Planted faults, each seen by one of the checks
  // Strings are compared with if rather than case, which Icarus does not take.
  initial begin
    if (plant.len() > 0) begin
      $display("release_tb: planted fault %s", plant);
`ifndef RELEASE_NETLIST
      if (plant == "output_x") begin
        #100;
        force dut.mdc_o = 1'bx;
      end else if (plant == "output_z") begin
        force dut.flash_cs_n = 1'bz;
      end else if (plant == "reset_held") begin
        force dut.u_core.phy_rx_rst = 1'b1;
      end else if (plant == "decision_stuck") begin
        force dut.dec_d = 2'b00;
      end else
`endif
      begin
        $display("release_tb: FAIL, plant %s is not known here", plant);
        $fatal(1, "unknown plant");
      end
    end
  end

  // PLL lock times
  realtime lock_system = -1.0;
  realtime lock_fc = -1.0;
  realtime lock_pattern = -1.0;

`ifdef RELEASE_NETLIST
  wire pll_system_locked = dut.\io.pll_system .LOCK;
  wire pll_fc_locked = dut.\io.pll_fc .LOCK;
  wire pll_pattern_locked = dut.\io.pll_pattern .LOCK;
`else
  wire pll_system_locked = dut.io.pll_system.LOCK;
  wire pll_fc_locked = dut.io.pll_fc.LOCK;
  wire pll_pattern_locked = dut.io.pll_pattern.LOCK;
`endif

  initial begin
    wait (pll_system_locked === 1'b1);
    lock_system = $realtime;
  end

  initial begin
    wait (pll_fc_locked === 1'b1);
    lock_fc = $realtime;
  end

  initial begin
    wait (pll_pattern_locked === 1'b1);
    lock_pattern = $realtime;
  end

  // BUSY at the pin
  realtime busy_release = -1.0;
  realtime busy_asserted = -1.0;

  // Take a level that is already asserted at time zero, which raises no event
  initial begin
    #1;
    if (busy === 1'b1 && busy_asserted < 0.0) busy_asserted = $realtime;
  end

  always @(busy) begin
    if (busy === 1'b1 && busy_asserted < 0.0) busy_asserted = $realtime;
    if (busy === 1'b0 && busy_asserted >= 0.0) busy_release = $realtime;
    else if (busy === 1'b1) busy_release = -1.0;
  end

  // Decision link at the pins
  // The first bit of each pair is taken in the high half of dec_clk and the
  // second in the low half, halfway into each.
  logic [9:0]  line_bits = '0;
  int          line_count = 0;
  bit          line_locked = 1'b0;
  int          line_phase = 0;
  logic        line_disparity = 1'b0;
  realtime     comma_locked = -1.0;
  int          idle_symbols = 0;
  int          other_symbols = 0;
  int          code_errors = 0;
  int          decision_symbols [$];
  logic [7:0]  decision_bytes [$];
  realtime     decision_end = -1.0;
  int          decisions = 0;

  task automatic take_line_bit(input logic value);
    logic [10:0] entry;
    logic [9:0]  rd_minus;
    logic [9:0]  rd_plus;

    line_bits = {value, line_bits[9:1]};
    line_count++;
    rd_minus = encode_group(8'hBC, 1'b1, 1'b0);
    rd_plus = encode_group(8'hBC, 1'b1, 1'b1);

    // Lock on the first comma, then frame every tenth bit
    if (!line_locked) begin
      if (line_bits == rd_minus || line_bits == rd_plus) begin
        line_locked = 1'b1;
        line_phase = 0;
        line_disparity = (line_bits == rd_minus);
        comma_locked = $realtime;
        idle_symbols++;
      end
      return;
    end
    line_phase++;
    if (line_phase < 10) return;
    line_phase = 0;

    // Decode one symbol at the running disparity
    if ($isunknown(line_bits)) begin
      code_errors++;
      return;
    end
    entry = code_table[line_disparity][line_bits];
    if (!entry[10]) begin
      code_errors++;
      $display("[%0.3f us] decision link: code error %b", $realtime / 1000.0, line_bits);
      return;
    end
    line_disparity = entry[0];

    if (entry[9] && entry[8:1] == 8'hBC) begin
      idle_symbols++;
      if (decision_bytes.size() > 0 && decision_bytes.size() < 7) other_symbols++;
    end else if (entry[9] && entry[8:1] == 8'hFB) begin
      decision_bytes.delete();
      decision_bytes.push_back(8'hFB);
    end else if (!entry[9] && decision_bytes.size() > 0 && decision_bytes.size() < 8) begin
      decision_bytes.push_back(entry[8:1]);
      if (decision_bytes.size() == 8) begin
        decisions++;
        decision_end = $realtime;
        $display("[%0.3f us] decision link: decision %02x %02x %02x %02x %02x %02x %02x",
                 $realtime / 1000.0, decision_bytes[1], decision_bytes[2], decision_bytes[3],
                 decision_bytes[4], decision_bytes[5], decision_bytes[6], decision_bytes[7]);
      end
    end else begin
      other_symbols++;
      $display("[%0.3f us] decision link: unexpected symbol k=%0d %02x", $realtime / 1000.0,
               entry[9], entry[8:1]);
    end
  endtask

  always @(posedge dec_clk) begin
    #2.5;
    take_line_bit(dec_data);
  end

  always @(negedge dec_clk) begin
    if (lock_fc >= 0.0) begin
      #2.5;
      take_line_bit(dec_data);
    end
  end

  // Limits checked at the end
  localparam realtime KNOWN_AFTER_LOCK = 1000.0;
  localparam realtime RESET_LIMIT = 20000.0;
  localparam realtime BUSY_LIMIT = 80000.0;
  localparam realtime DECISION_LIMIT = 100000.0;

  function automatic realtime output_deadline(input int index);
    if (index <= 2) return lock_fc + KNOWN_AFTER_LOCK;
    if (index == 17) return lock_pattern + KNOWN_AFTER_LOCK;
    return lock_system + KNOWN_AFTER_LOCK;
  endfunction

  int summary_file = 0;

  task automatic note(input string line);
    $display("release_tb: %s", line);
    if (summary_file != 0) $fdisplay(summary_file, "%s", line);
  endtask

  // Report progress every 10 us
  always begin
    #10000;
    $display("[%0.3f us] release_tb: busy %b, led %b, resets %b, %0d idle commas, %0d decisions",
             $realtime / 1000.0, busy, led, reset_level, idle_symbols, decisions);
    $fflush();
  end

  // Sequence of the run
  logic [23:0] trigger_tag = 24'h0A0B0C;

  initial begin
    $display("release_tb: power-up, every input at a legal level");
    wait (lock_system >= 0.0 && lock_fc >= 0.0 && lock_pattern >= 0.0);
    $display("[%0.3f us] release_tb: PLL_UL, PLL_UR and PLL_LR locked", $realtime / 1000.0);

    #(RESET_LIMIT - $realtime);
    $display("[%0.3f us] release_tb: reset limit reached", $realtime / 1000.0);

    while (busy !== 1'b0 && $realtime < BUSY_LIMIT) #100;
    if (busy === 1'b0) $display("[%0.3f us] release_tb: BUSY released", $realtime / 1000.0);
    else $display("[%0.3f us] release_tb: BUSY not released (%b)", $realtime / 1000.0, busy);

    if (send_trigger && busy === 1'b0) begin
      #1000;
      $display("[%0.3f us] release_tb: sending trigger %06x", $realtime / 1000.0, trigger_tag);
      queue_trigger(trigger_tag);
      #1000;
      while (decisions == 0 && $realtime < trigger_sent + DECISION_LIMIT + 5000.0) #100;
      #2000;
    end else begin
      #5000;
    end
    finish_run();
  end

  // Stop a slow run early, leaving out the checks of BUSY release and the decision
  initial begin
    #1;
    if (stop_us > 0) begin
      #(stop_us * 1000.0 - 1.0);
      $display("[%0.3f us] release_tb: stopped early, BUSY release and the decision not checked",
               $realtime / 1000.0);
      finish_run();
    end
  end

  task automatic finish_run();
    realtime deadline;

    sample_outputs();
    if (summary_path.len() > 0) summary_file = $fopen(summary_path, "w");
    $display("release_tb: results at %0.3f us", $realtime / 1000.0);
    note($sformatf("end %0.3f", $realtime / 1000.0));
    note($sformatf("lock PLL_UL %0.3f", lock_system / 1000.0));
    note($sformatf("lock PLL_UR %0.3f", lock_fc / 1000.0));
    note($sformatf("lock PLL_LR %0.3f", lock_pattern / 1000.0));
    check(lock_system >= 0.0 && lock_fc >= 0.0 && lock_pattern >= 0.0, "every PLL locked");

    // Outputs known by their deadline and to the end
    for (int index = 0; index < OUTPUTS; index++) begin
      deadline = output_deadline(index);
      note($sformatf("known %s %0.3f deadline %0.3f last_unknown %0.3f", output_name[index],
                     first_known[index] / 1000.0, deadline / 1000.0, last_unknown[index] / 1000.0));
      if (seen_known[index] && last_unknown[index] < deadline)
        check(1'b1, $sformatf("%s known since %0.3f us, deadline %0.3f us", output_name[index],
                              first_known[index] / 1000.0, deadline / 1000.0));
      else
        check(1'b0, $sformatf("%s unknown at %0.3f us, after its deadline of %0.3f us",
                              output_name[index], last_unknown[index] / 1000.0, deadline / 1000.0));
    end

    // Every domain reset released in time and still released
    for (int index = 0; index < RESETS; index++) begin
      note($sformatf("reset %s %0.3f", reset_name[index], reset_release[index] / 1000.0));
      if (reset_asserted[index])
        check(1'b1, $sformatf("%s asserted at power-up", reset_name[index]));
      else
        check(1'b0, $sformatf("%s never asserted at power-up", reset_name[index]));
      check(reset_level[index] === 1'b0 && reset_release[index] >= 0.0
            && reset_release[index] < RESET_LIMIT,
            $sformatf("%s released at %0.3f us, limit %0.3f us", reset_name[index],
                      reset_release[index] / 1000.0, RESET_LIMIT / 1000.0));
    end

    // BUSY asserted from power-up and released once the fast-control receiver has trained
    note($sformatf("busy_asserted %0.3f", busy_asserted / 1000.0));
    if (stop_us == 0) note($sformatf("busy_release %0.3f", busy_release / 1000.0));
    if (busy_asserted < 0.0)
      check(1'b0, "BUSY never asserted");
    else
      check(busy_asserted < lock_fc + KNOWN_AFTER_LOCK,
            $sformatf("BUSY asserted at %0.3f us", busy_asserted / 1000.0));
    if (stop_us > 0)
      note($sformatf("stopped %0d", stop_us));
    else if (busy !== 1'b0 || busy_release < 0.0)
      check(1'b0, $sformatf("BUSY not released (%b)", busy));
    else
      check(busy_release < BUSY_LIMIT, $sformatf("BUSY released at %0.3f us, limit %0.3f us",
                                                 busy_release / 1000.0, BUSY_LIMIT / 1000.0));

    // Idle commas on the decision link
    note($sformatf("comma_lock %0.3f", comma_locked / 1000.0));
    note($sformatf("idle_symbols %0d", idle_symbols));
    check(comma_locked >= 0.0 && comma_locked < lock_fc + KNOWN_AFTER_LOCK,
          $sformatf("decision link framed on K28.5 at %0.3f us", comma_locked / 1000.0));
    check(idle_symbols > 100, $sformatf("decision link sent %0d idle commas", idle_symbols));
    check(code_errors == 0 && other_symbols == 0,
          $sformatf("decision link: %0d code errors, %0d unexpected symbols", code_errors,
                    other_symbols));

    // One decision for the one trigger
    if (stop_us > 0) begin
    end else if (send_trigger) begin
      check(decisions == 1, $sformatf("%0d decision for one trigger", decisions));
      if (decisions > 0) begin
        note($sformatf("decision %02x %02x %02x %02x %02x %02x %02x", decision_bytes[1],
                       decision_bytes[2], decision_bytes[3], decision_bytes[4], decision_bytes[5],
                       decision_bytes[6], decision_bytes[7]));
        note($sformatf("decision_delay %0.3f", (decision_end - trigger_sent) / 1000.0));
        check({decision_bytes[1], decision_bytes[2], decision_bytes[3]} == trigger_tag,
              "decision carries the trigger tag");
        check(decision_bytes[7] == (decision_bytes[1] ^ decision_bytes[2] ^ decision_bytes[3]
                                    ^ decision_bytes[4] ^ decision_bytes[5] ^ decision_bytes[6]),
              "decision check byte");
        check(decision_end - trigger_sent < DECISION_LIMIT,
              $sformatf("decision ended %0.3f us after the trigger", (decision_end - trigger_sent)
                                                                      / 1000.0));
      end
    end else begin
      check(decisions == 0, "no decision without a trigger");
    end

    note($sformatf("errors %0d", errors));
    if (summary_file != 0) $fclose(summary_file);
    if (errors == 0 && stop_us > 0) begin
      $display("release_tb: PARTIAL, no check failed before the stop at %0d us", stop_us);
      $finish;
    end else if (errors == 0) begin
      $display("release_tb: PASS");
      $finish;
    end
    $display("release_tb: FAIL with %0d errors", errors);
    $fatal(1, "release_tb failed");
  endtask

  // Bound the run
  initial begin
    #250000;
    $display("release_tb: FAIL, time-out");
    $fatal(1, "release_tb time-out");
  end

endmodule
