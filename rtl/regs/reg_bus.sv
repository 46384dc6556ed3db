// Register bus

module reg_bus
  import sys_pkg::*;
#(
  parameter logic [31:0] IMAGE_ID = 32'h0000_0000,
  parameter int TIMEOUT_CYCLES = 256,
  parameter int ALIVE_CYCLES = 16,
  parameter int RESET_CYCLES = 16
) (
  input  logic             clk,
  input  logic             rst,

  // Master port of the Ethernet unit
  input  logic             bus_valid,
  output logic             bus_ready,
  // Bits 1:0 of the byte address are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      bus_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             bus_write,
  input  logic [31:0]      bus_write_data,
  output logic             bus_done,
  output logic             bus_error,
  output logic [31:0]      bus_read_data,

  // Far domains: 0 to 3 link n, 4 fast control, 5 pattern, 6 PHY receive
  input  logic [6:0]       far_clk,
  input  logic [6:0]       far_rst,
  output logic [6:0]       far_reg_valid,
  output logic [6:0][9:0]  far_reg_address,
  output logic [6:0]       far_reg_write,
  output logic [6:0][31:0] far_reg_write_data,
  input  logic [6:0]       far_reg_done,
  input  logic [6:0][31:0] far_reg_read_data,

  // System-domain blocks: 0 SRAM buffer, 1 MAC, 2 stack, 3 flash updater
  output logic [3:0]       sys_reg_valid,
  output logic [9:0]       sys_reg_address,
  output logic             sys_reg_write,
  output logic [31:0]      sys_reg_write_data,
  input  logic [3:0]       sys_reg_done,
  input  logic [3:0][31:0] sys_reg_read_data,

  // Card block
  input  logic [3:0]       link_aligned,
  input  logic [3:0]       link_down,
  input  logic             pll_system_locked,
  input  logic             pll_fc_locked,
  input  logic             pll_pattern_locked,
  input  logic             fc_aligned,
  input  logic             busy,
  output logic [3:0]       link_reset,
  output logic             pattern_reset
);

  // Decode the block
  logic       bus_card_hit;
  logic [6:0] bus_far_hit;
  logic [3:0] bus_sys_hit;

  always_comb begin
    bus_card_hit = 1'b0;
    bus_far_hit = '0;
    bus_sys_hit = '0;
    if (bus_address[31:16] == 16'd0) begin
      case (bus_address[15:12])
        BLOCK_CARD:    bus_card_hit = 1'b1;
        BLOCK_LINK0:   bus_far_hit[0] = 1'b1;
        BLOCK_LINK1:   bus_far_hit[1] = 1'b1;
        BLOCK_LINK2:   bus_far_hit[2] = 1'b1;
        BLOCK_LINK3:   bus_far_hit[3] = 1'b1;
        BLOCK_FC:      bus_far_hit[4] = 1'b1;
        BLOCK_PATTERN: bus_far_hit[5] = 1'b1;
        BLOCK_PHY_RX:  bus_far_hit[6] = 1'b1;
        BLOCK_SRAM:    bus_sys_hit[0] = 1'b1;
        BLOCK_MAC:     bus_sys_hit[1] = 1'b1;
        BLOCK_STACK:   bus_sys_hit[2] = 1'b1;
        BLOCK_FLASH:   bus_sys_hit[3] = 1'b1;
        default: ;
      endcase
    end
  end

  // Take each request and its block into registers first
  // The stack's request logic and the start of an access below are each a deep cone, and in the
  // whole card they sit far apart, so the request is registered before it starts.
  logic        request_pending;
  logic [11:2] request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        card_hit;
  logic [6:0]  far_hit;
  logic [3:0]  sys_hit;
  logic        waiting;

  assign bus_ready = !rst && !request_pending && !waiting;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pending <= 1'b0;
    end else if (bus_valid && bus_ready) begin
      request_pending <= 1'b1;
      request_address <= bus_address[11:2];
      request_write <= bus_write;
      request_write_data <= bus_write_data;
      card_hit <= bus_card_hit;
      far_hit <= bus_far_hit;
      sys_hit <= bus_sys_hit;
    end else begin
      request_pending <= 1'b0;
    end
  end

  // Start one access at a time
  logic take;

  assign take = request_pending;

  // Hold the access and start it on the next cycle
  logic [9:0]  word;
  logic        write;
  logic [31:0] write_data;
  logic        card_valid;
  logic [6:0]  bridge_valid;
  logic        card_selected;
  logic [6:0]  far_selected;
  logic [3:0]  sys_selected;
  logic [$clog2(TIMEOUT_CYCLES)-1:0] wait_cycles;

  logic        card_done;
  logic [31:0] card_read_data;
  logic [6:0]  bridge_ready;
  logic [6:0]  bridge_done;
  logic [6:0]  bridge_error;
  logic [6:0][31:0] bridge_read_data;
  logic [6:0]  domain_ready;

  logic        local_done;
  logic [31:0] local_read_data;

  // Register the system blocks' answers, which come from slices next to blocks across the die
  logic [3:0]       sys_done_held;
  logic [3:0][31:0] sys_data_held;

  always_ff @(posedge clk) begin
    if (rst) sys_done_held <= '0;
    else sys_done_held <= sys_reg_done;
    sys_data_held <= sys_reg_read_data;
  end

  // Pick the answer of the block in use
  always_comb begin
    local_done = card_selected && card_done;
    local_read_data = card_read_data;
    for (int index = 0; index < 4; index++) begin
      if (sys_selected[index] && sys_done_held[index]) begin
        local_done = 1'b1;
        local_read_data = sys_data_held[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    card_valid <= 1'b0;
    bridge_valid <= '0;
    sys_reg_valid <= '0;
    bus_done <= 1'b0;
    if (rst) begin
      waiting <= 1'b0;
      card_selected <= 1'b0;
      far_selected <= '0;
      sys_selected <= '0;
      bus_error <= 1'b0;
    end else if (take) begin
      word <= request_address[11:2];
      write <= request_write;
      write_data <= request_write_data;
      wait_cycles <= '0;
      // Refuse an unmapped address, or a bridge that is still busy, at once
      if (!card_hit && (far_hit & bridge_ready) == '0 && sys_hit == '0) begin
        bus_done <= 1'b1;
        bus_error <= 1'b1;
      end else begin
        waiting <= 1'b1;
        card_valid <= card_hit;
        bridge_valid <= far_hit;
        sys_reg_valid <= sys_hit;
        card_selected <= card_hit;
        far_selected <= far_hit;
        sys_selected <= sys_hit;
      end
    end else if (waiting) begin
      wait_cycles <= wait_cycles + 1'b1;
      if ((far_selected & bridge_done) != '0) begin
        waiting <= 1'b0;
        bus_done <= 1'b1;
        bus_error <= |(far_selected & bridge_error);
      end else if (local_done) begin
        waiting <= 1'b0;
        bus_done <= 1'b1;
        bus_error <= 1'b0;
      end else if (far_selected == '0 && wait_cycles == ($clog2(TIMEOUT_CYCLES))'(TIMEOUT_CYCLES - 1)) begin
        // A system-domain block that never answers must not hold the bus
        waiting <= 1'b0;
        bus_done <= 1'b1;
        bus_error <= 1'b1;
      end
    end
  end

  // Take the answer's data in every cycle, apart from the decisions above, and give zero with
  // an error. The data is valid in the cycle of bus_done.
  logic [31:0] bridge_answer_data;
  logic [31:0] answer_data;

  always_comb begin
    bridge_answer_data = '0;
    for (int index = 0; index < 7; index++)
      if (far_selected[index]) bridge_answer_data = bridge_answer_data | bridge_read_data[index];
  end

  always_ff @(posedge clk)
    answer_data <= ((far_selected & bridge_done) != '0) ? bridge_answer_data : local_read_data;

  assign bus_read_data = bus_error ? '0 : answer_data;

  assign sys_reg_address = word;
  assign sys_reg_write = write;
  assign sys_reg_write_data = write_data;

  // Block 0
  card_regs #(.IMAGE_ID(IMAGE_ID), .RESET_CYCLES(RESET_CYCLES)) card (
    .clk(clk), .rst(rst),
    .reg_valid(card_valid), .reg_address(word), .reg_write(write), .reg_write_data(write_data),
    .reg_done(card_done), .reg_read_data(card_read_data),
    .link_aligned(link_aligned), .link_down(link_down),
    .pll_system_locked(pll_system_locked), .pll_fc_locked(pll_fc_locked),
    .pll_pattern_locked(pll_pattern_locked), .fc_aligned(fc_aligned), .busy(busy),
    .domain_ready(domain_ready),
    .link_reset(link_reset), .pattern_reset(pattern_reset)
  );

  // One bridge per far domain
  for (genvar index = 0; index < 7; index++) begin : g_bridge
    cdc_bridge #(
      .ADDRESS_BITS(REG_WORD_BITS), .DATA_BITS(32), .TIMEOUT_CYCLES(TIMEOUT_CYCLES),
      .ALIVE_CYCLES(ALIVE_CYCLES)
    ) bridge (
      .sys_clk(clk), .sys_rst(rst),
      .sys_valid(bridge_valid[index]), .sys_ready(bridge_ready[index]),
      .sys_address(word), .sys_write(write), .sys_write_data(write_data),
      .sys_done(bridge_done[index]), .sys_error(bridge_error[index]),
      .sys_read_data(bridge_read_data[index]), .sys_far_ready(domain_ready[index]),
      .far_clk(far_clk[index]), .far_rst(far_rst[index]),
      .far_valid(far_reg_valid[index]), .far_address(far_reg_address[index]),
      .far_write(far_reg_write[index]), .far_write_data(far_reg_write_data[index]),
      .far_done(far_reg_done[index]), .far_read_data(far_reg_read_data[index])
    );
  end

endmodule
