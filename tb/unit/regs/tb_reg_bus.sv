// Register bus testbench

`timescale 1ns / 1ps

// Register block stand-in with a set latency
module tb_register_stub #(
  parameter int LATENCY = 0,
  parameter logic [7:0] SIGNATURE = 8'h00
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        mute,
  input  logic        reg_valid,
  input  logic [9:0]  reg_address,
  input  logic        reg_write,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data
);
  logic [31:0] registers [16];
  int          requests = 0;
  int          countdown = -1;
  logic [9:0]  held_address;

  initial foreach (registers[index]) registers[index] = {SIGNATURE, 24'(index)};

  assign reg_done = !mute && ((reg_valid && LATENCY == 0) || countdown == 0);
  assign reg_read_data = registers[reg_valid ? reg_address[3:0] : held_address[3:0]];

  always @(posedge clk) begin
    if (rst) begin
      countdown <= -1;
    end else begin
      if (reg_valid) begin
        requests <= requests + 1;
        held_address <= reg_address;
        if (reg_write) registers[reg_address[3:0]] <= reg_write_data;
        countdown <= LATENCY - 1;
      end else if (countdown >= 0) begin
        countdown <= countdown - 1;
      end
    end
  end
endmodule

module tb_reg_bus;
  import sys_pkg::*;

  localparam logic [31:0] IMAGE = 32'hC0DE_0042;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.0 clk = !clk;

  // Far clocks: links 0 to 3, fast control, pattern, PHY receive
  real        far_half [7] = '{5.0, 4.95, 5.05, 5.1, 5.0, 5.555, 4.05};
  logic [6:0] far_clk = '0;
  logic [6:0] clock_on = '1;

  for (genvar index = 0; index < 7; index++) begin : g_clock
    initial forever begin
      #(far_half[index]);
      if (clock_on[index]) far_clk[index] = !far_clk[index];
    end
  end

  // Far resets through the synchronizers, as in the card core
  logic [6:0] reset_in = '1;
  logic [6:0] reset_now = '0;
  logic [6:0] far_synced;
  logic [6:0] far_rst;
  logic [3:0] link_reset;
  logic       pattern_reset;
  logic [6:0] card_request;

  assign card_request = {1'b0, pattern_reset, 1'b0, link_reset};

  for (genvar index = 0; index < 7; index++) begin : g_reset
    cdc_reset_sync sync (.clk(far_clk[index]), .rst_in(reset_in[index] | card_request[index]),
                         .rst_out(far_synced[index]));
  end

  assign far_rst = far_synced | reset_now;

  // Bus
  logic        bus_valid = 1'b0;
  logic        bus_ready;
  logic [31:0] bus_address = '0;
  logic        bus_write = 1'b0;
  logic [31:0] bus_write_data = '0;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_read_data;

  logic [6:0]       far_reg_valid;
  logic [6:0][9:0]  far_reg_address;
  logic [6:0]       far_reg_write;
  logic [6:0][31:0] far_reg_write_data;
  logic [6:0]       far_reg_done;
  logic [6:0][31:0] far_reg_read_data;
  logic [3:0]       sys_reg_valid;
  logic [9:0]       sys_reg_address;
  logic             sys_reg_write;
  logic [31:0]      sys_reg_write_data;
  logic [3:0]       sys_reg_done;
  logic [3:0][31:0] sys_reg_read_data;

  logic [3:0] link_aligned = 4'b1010;
  logic [3:0] link_down = 4'b0100;
  logic       pll_system_locked = 1'b1;
  logic       pll_fc_locked = 1'b1;
  logic       pll_pattern_locked = 1'b0;
  logic       fc_aligned = 1'b1;
  logic       busy = 1'b1;

  reg_bus #(.IMAGE_ID(IMAGE)) dut (.*);

  // Link blocks
  for (genvar link = 0; link < 4; link++) begin : g_link
    link_regs block (
      .clk(far_clk[link]), .rst(far_rst[link]),
      .reg_valid(far_reg_valid[link]), .reg_address(far_reg_address[link]),
      .reg_write(far_reg_write[link]), .reg_write_data(far_reg_write_data[link]),
      .reg_done(far_reg_done[link]), .reg_read_data(far_reg_read_data[link]),
      .aligned(link_aligned[link]),
      .realign_count(16'h1100 + 16'(link)), .code_error_count(16'h2200 + 16'(link)),
      .structure_error_count(16'h3300 + 16'(link)), .misplaced_comma_count(16'h4400 + 16'(link)),
      .delay_taps({7'(link + 4), 7'(link + 3), 7'(link + 2), 7'(link + 1)})
    );
  end

  // Fast-control block, with triggers that can be placed in the cycle of an access
  logic       trigger_pulse = 1'b0;
  logic       meet_read = 1'b0;
  logic       meet_clear = 1'b0;
  logic       trigger_valid;
  logic [7:0] decision_min_segments;

  assign trigger_valid = trigger_pulse ||
    (meet_read && far_reg_valid[4] && !far_reg_write[4] && far_reg_address[4] == 10'd6) ||
    (meet_clear && far_reg_valid[4] && far_reg_write[4] && far_reg_address[4] == 10'd9);

  fc_regs fc_block (
    .clk(far_clk[4]), .rst(far_rst[4]),
    .reg_valid(far_reg_valid[4]), .reg_address(far_reg_address[4]),
    .reg_write(far_reg_write[4]), .reg_write_data(far_reg_write_data[4]),
    .reg_done(far_reg_done[4]), .reg_read_data(far_reg_read_data[4]),
    .aligned(1'b1), .sample_select(1'b1), .delay_taps(7'd77),
    .realign_count(16'd5), .code_error_count(16'd6), .message_error_count(16'd7), .tag_order_count(16'd8),
    .trigger_valid(trigger_valid), .accept_valid(1'b0), .reject_valid(1'b0),
    .queue_level(9'd230), .decision_count(16'd11), .timeout_count(16'd12), .forced_count(16'd13),
    .overflow_count(16'd14), .late_result_count(16'd15), .unknown_result_count(16'd16),
    .duplicate_result_count(16'd17), .busy(1'b1), .sys_not_ready(1'b0), .sram_above_high(1'b1),
    .ring_above_high(1'b0), .decision_min_segments(decision_min_segments)
  );

  // Pattern block
  pattern_regs pattern_block (
    .clk(far_clk[5]), .rst(far_rst[5]),
    .reg_valid(far_reg_valid[5]), .reg_address(far_reg_address[5]),
    .reg_write(far_reg_write[5]), .reg_write_data(far_reg_write_data[5]),
    .reg_done(far_reg_done[5]), .reg_read_data(far_reg_read_data[5]),
    .link_down(4'b1001), .corrupt_count(16'd21), .corrupt_item_count(16'd22), .segment_drop_count(16'd23),
    .restart_count(16'd24), .forced_missing_count(16'd25),
    .invalid_hits({16'd34, 16'd33, 16'd32, 16'd31})
  );

  // PHY receive stand-in, three far cycles late
  tb_register_stub #(.LATENCY(3), .SIGNATURE(8'hAA)) phy_block (
    .clk(far_clk[6]), .rst(far_rst[6]), .mute(1'b0),
    .reg_valid(far_reg_valid[6]), .reg_address(far_reg_address[6]),
    .reg_write(far_reg_write[6]), .reg_write_data(far_reg_write_data[6]),
    .reg_done(far_reg_done[6]), .reg_read_data(far_reg_read_data[6])
  );

  // System-domain stand-ins: SRAM buffer, MAC, stack, flash updater
  logic stack_mute = 1'b0;

  tb_register_stub #(.LATENCY(0), .SIGNATURE(8'h77)) sram_block (
    .clk(clk), .rst(rst), .mute(1'b0),
    .reg_valid(sys_reg_valid[0]), .reg_address(sys_reg_address), .reg_write(sys_reg_write),
    .reg_write_data(sys_reg_write_data), .reg_done(sys_reg_done[0]), .reg_read_data(sys_reg_read_data[0])
  );
  tb_register_stub #(.LATENCY(2), .SIGNATURE(8'h88)) mac_block (
    .clk(clk), .rst(rst), .mute(1'b0),
    .reg_valid(sys_reg_valid[1]), .reg_address(sys_reg_address), .reg_write(sys_reg_write),
    .reg_write_data(sys_reg_write_data), .reg_done(sys_reg_done[1]), .reg_read_data(sys_reg_read_data[1])
  );
  tb_register_stub #(.LATENCY(1), .SIGNATURE(8'h99)) stack_block (
    .clk(clk), .rst(rst), .mute(stack_mute),
    .reg_valid(sys_reg_valid[2]), .reg_address(sys_reg_address), .reg_write(sys_reg_write),
    .reg_write_data(sys_reg_write_data), .reg_done(sys_reg_done[2]), .reg_read_data(sys_reg_read_data[2])
  );

  // Flash updater with the flash model on its pins
  logic       flash_clk_o;
  logic       flash_cs_n_o;
  logic [3:0] flash_dq_o;
  logic [3:0] flash_dq_oe;
  logic [3:0] flash_dq_i;
  logic       reload_n_o;
  wire  [3:0] flash_pad;

  flash_updater flash_block (
    .clk(clk), .rst(rst),
    .reg_valid(sys_reg_valid[3]), .reg_address(sys_reg_address), .reg_write(sys_reg_write),
    .reg_write_data(sys_reg_write_data), .reg_done(sys_reg_done[3]), .reg_read_data(sys_reg_read_data[3]),
    .flash_clk_o(flash_clk_o), .flash_cs_n_o(flash_cs_n_o), .flash_dq_o(flash_dq_o),
    .flash_dq_oe(flash_dq_oe), .flash_dq_i(flash_dq_i), .reload_n_o(reload_n_o)
  );

  for (genvar pin = 0; pin < 4; pin++) begin : g_pad
    assign flash_pad[pin] = flash_dq_oe[pin] ? flash_dq_o[pin] : 1'bz;
    pullup (flash_pad[pin]);
  end

  assign flash_dq_i = flash_pad;

  spi_flash_model flash (.sck(flash_clk_o), .cs_n(flash_cs_n_o), .dq(flash_pad));

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // Requests seen by every block, far and system
  int far_requests [7] = '{0, 0, 0, 0, 0, 0, 0};
  int sys_requests [4] = '{0, 0, 0, 0};

  for (genvar index = 0; index < 7; index++) begin : g_count_far
    always @(posedge far_clk[index]) if (far_reg_valid[index]) far_requests[index]++;
  end
  always @(posedge clk) for (int index = 0; index < 4; index++) if (sys_reg_valid[index]) sys_requests[index]++;

  // Time of the last write that reached the fast-control block
  realtime fc_write_time = 0.0;

  always @(posedge far_clk[4]) if (far_reg_valid[4] && far_reg_write[4] && !far_rst[4]) fc_write_time = $realtime;

  function automatic int total_requests();
    int total;
    total = 0;
    foreach (far_requests[index]) total += far_requests[index];
    foreach (sys_requests[index]) total += sys_requests[index];
    return total;
  endfunction

  // One bus access, from the cycle it is taken to its answer
  task automatic access(input logic write, input logic [31:0] address, input logic [31:0] data,
                        output logic error, output logic [31:0] value, output int cycles);
    bus_valid <= 1'b1; bus_write <= write; bus_address <= address; bus_write_data <= data;
    @(posedge clk);
    while (!bus_ready) @(posedge clk);
    bus_valid <= 1'b0;
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
    end while (!bus_done && cycles < 2000);
    if (!bus_done) fail($sformatf("no answer for %h", address));
    error = bus_error;
    value = bus_read_data;
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input string what);
    logic error;
    logic [31:0] value;
    int cycles;
    access(1'b0, address, '0, error, value, cycles);
    if (error) fail($sformatf("%s: error reading %h", what, address));
    else if (value !== expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_read_any(input logic [31:0] address, output logic [31:0] value);
    logic error;
    int cycles;
    access(1'b0, address, '0, error, value, cycles);
    if (error) fail($sformatf("error reading %h", address));
  endtask

  task automatic expect_error(input logic write, input logic [31:0] address, input int max_cycles, input string what);
    logic error;
    logic [31:0] value;
    int cycles;
    access(write, address, 32'hFFFF_FFFF, error, value, cycles);
    if (!error) fail($sformatf("%s: %h answered without error", what, address));
    if (cycles > max_cycles) fail($sformatf("%s: error after %0d cycles, expected at most %0d", what, cycles, max_cycles));
    $display("  %s: error after %0d cycles", what, cycles);
  endtask

  task automatic expect_write(input logic [31:0] address, input logic [31:0] data, input string what);
    logic error;
    logic [31:0] value;
    int cycles;
    access(1'b1, address, data, error, value, cycles);
    if (error) fail($sformatf("%s: error writing %h", what, address));
  endtask

  task automatic wait_ready(input int index);
    int cycles;
    cycles = 0;
    while (!dut.domain_ready[index] && cycles < 5000) begin @(posedge clk); cycles++; end
    if (!dut.domain_ready[index]) fail($sformatf("far domain %0d never ready", index));
  endtask

  logic [31:0] latency_address [9] = '{32'h0000, 32'h1000, 32'h5000, 32'h6000, 32'h7000, 32'h8000, 32'h9000,
                                       32'hA000, 32'hB000};

  initial begin
    logic error;
    logic [31:0] value;
    int cycles;
    int earlier;
    int high_cycles;
    int first_cycle_cases;
    realtime reset_time;

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    reset_in <= '0;
    for (int index = 0; index < 7; index++) wait_ready(index);
    repeat (10) @(posedge clk);

    $display("test every_block");
    expect_read(32'h0000, IMAGE, "image identifier");
    expect_write(32'h0004, 32'h1234_ABCD, "scratch");
    expect_read(32'h0004, 32'h1234_ABCD, "scratch");
    expect_read(32'h000C, {9'd0, 7'h7F, 3'd0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b1, 4'b0100, 4'b1010}, "card status");
    for (int link = 0; link < 4; link++) begin
      expect_read(32'(link + 1) << 12, {31'd0, link_aligned[link]}, "link status");
      expect_read((32'(link + 1) << 12) + 32'h4, 32'h1100 + 32'(link), "realign count");
      expect_read((32'(link + 1) << 12) + 32'h10, 32'h4400 + 32'(link), "misplaced comma count");
      expect_read((32'(link + 1) << 12) + 32'h14, {1'b0, 7'(link + 4), 1'b0, 7'(link + 3), 1'b0, 7'(link + 2),
                                                    1'b0, 7'(link + 1)}, "delay taps");
    end
    expect_read(32'h5000, {19'd0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b0, 5'd0, 1'b1, 1'b1, 1'b1}, "fc status");
    expect_read(32'h5004, 32'd77, "fc taps");
    expect_read(32'h5028, 32'd230, "queue level");
    expect_read(32'h5044, 32'd17, "duplicate results");
    expect_read(32'h5048, 32'd1, "decision threshold after reset");
    expect_write(32'h5048, 32'd3, "decision threshold");
    expect_read(32'h5048, 32'd3, "decision threshold");
    if (decision_min_segments !== 8'd3) fail("decision threshold not on its port");
    expect_read(32'h6000, 32'b1001, "pattern link down");
    expect_read(32'h6014, 32'd25, "forced missing");
    expect_read(32'h602C, 32'd34, "invalid hits 3");
    expect_read(32'h7008, 32'h7700_0002, "SRAM block");
    expect_read(32'h8010, 32'h8800_0004, "MAC block");
    expect_read(32'h9000, 32'h9900_0000, "stack block");
    expect_write(32'hA004, 32'h5555_0001, "PHY receive block");
    expect_read(32'hA004, 32'h5555_0001, "PHY receive block");
    expect_write(32'hB004, 32'h00AB_CD00, "flash address");
    expect_read(32'hB004, 32'h00AB_CD00, "flash address");
    expect_write(32'hB000, 32'h1, "flash identification command");
    do expect_read_any(32'hB008, value); while (value[0]);
    expect_read(32'hB00C, 32'h00EF_4018, "flash identification");
    expect_read(32'h0FFC, 32'h0, "unused card word");

    $display("test latency");
    foreach (latency_address[index]) begin
      access(1'b0, latency_address[index], '0, error, value, cycles);
      $display("  block %0d: answer %0d cycles after the request was taken", latency_address[index][15:12], cycles);
      if (error || cycles > 20) fail($sformatf("block %0d answered late or with an error", latency_address[index][15:12]));
    end

    $display("test unmapped");
    earlier = total_requests();
    expect_error(1'b0, 32'h0000_C000, 2, "block 12");
    expect_error(1'b1, 32'h0000_D004, 2, "block 13");
    expect_error(1'b0, 32'h0000_F000, 2, "block 15");
    expect_error(1'b0, 32'h0001_0000, 2, "bit 16");
    expect_error(1'b1, 32'h8000_6000, 2, "bit 31");
    repeat (20) @(posedge clk);
    if (total_requests() != earlier) fail("an unmapped access reached a block");

    $display("test far_reset");
    reset_in[2] <= 1'b1;
    repeat (10) @(posedge clk);
    earlier = far_requests[2];
    expect_error(1'b0, 32'h3000, 4, "link 2 in reset");
    expect_read(32'h5048, 32'd3, "fast control after link 2");
    reset_in[2] <= 1'b0;
    wait_ready(2);
    expect_read(32'h3000, 32'h0, "link 2 after its reset");
    if (far_requests[2] != earlier + 1) fail("link 2 saw a request while in reset");

    $display("test clock_stopped");
    clock_on[5] <= 1'b0;
    repeat (40) @(posedge clk);
    expect_error(1'b0, 32'h6000, 4, "pattern clock stopped");
    expect_read(32'hB008, 32'h0, "flash status right after the pattern error");
    clock_on[5] <= 1'b1;
    wait_ready(5);
    expect_read(32'h6004, 32'd21, "pattern after its clock returned");

    $display("test clock_stops_in_flight");
    fork
      access(1'b0, 32'h6008, '0, error, value, cycles);
      begin @(posedge clk); clock_on[5] <= 1'b0; end
    join
    if (!error) fail("access with the clock stopped in flight answered without error");
    $display("  in flight: error after %0d cycles", cycles);
    if (cycles < 200 || cycles > 270) fail($sformatf("in-flight error after %0d cycles, expected the time-out", cycles));
    expect_read(32'h4010, 32'h4403, "link 3 after the time-out");
    clock_on[5] <= 1'b1;
    wait_ready(5);
    repeat (20) @(posedge clk);
    expect_read(32'h6008, 32'd22, "pattern after the cancel");

    $display("test system_timeout");
    stack_mute <= 1'b1;
    expect_error(1'b0, 32'h9004, 260, "stack block silent");
    stack_mute <= 1'b0;
    expect_read(32'h8000, 32'h8800_0000, "MAC after the stack time-out");

    $display("test domain_reset");
    expect_write(32'h0008, 32'h0000_0011, "reset link 0 and pattern");
    high_cycles = 0;
    while (link_reset[0] && high_cycles < 100) begin @(posedge clk); high_cycles++; end
    $display("  link 0 reset held %0d cycles after the answer", high_cycles);
    if (high_cycles < 13 || high_cycles > 16) fail($sformatf("link reset held %0d cycles", high_cycles));
    expect_error(1'b0, 32'h1000, 4, "link 0 during its reset");
    // Issue accesses back to back from the first cycle after the reset ends
    cycles = 0;
    do begin
      access(1'b0, 32'h1004, '0, error, value, high_cycles);
      cycles++;
    end while (error && cycles < 50);
    $display("  link 0 answered on access %0d after its reset", cycles);
    if (error || value !== 32'h1100) fail("link 0 never answered after its reset");
    wait_ready(5);
    expect_read(32'h5048, 32'd3, "fast control untouched by the pattern reset");
    expect_read(32'h6010, 32'd24, "pattern after its reset");

    $display("test first_cycle_after_reset");
    first_cycle_cases = 0;
    for (int delay = 0; delay < 12; delay++) begin
      logic [7:0] written;
      int executed;
      written = 8'(40 + delay);
      earlier = far_requests[4];
      fork
        access(1'b1, 32'h5048, {24'd0, written}, error, value, cycles);
        begin
          // Reset the fast-control domain for two of its cycles while the write crosses
          repeat (delay) @(posedge clk);
          @(posedge far_clk[4]);
          reset_now[4] <= 1'b1;
          reset_time = $realtime;
          repeat (2) @(posedge far_clk[4]);
          reset_now[4] <= 1'b0;
          @(posedge far_clk[4]);
          if (far_reg_valid[4]) first_cycle_cases++;
        end
      join
      executed = far_requests[4] - earlier;
      repeat (10) @(posedge clk);
      wait_ready(4);
      // A write executed before the reset is cleared by it, one executed after it must stay
      if (executed > 1) fail($sformatf("delay %0d: write executed %0d times", delay, executed));
      if (!error && executed != 1) fail($sformatf("delay %0d: answered but not executed", delay));
      if (executed == 1 && fc_write_time > reset_time && decision_min_segments !== written)
        fail($sformatf("delay %0d: written after the reset but not kept", delay));
      if ((executed == 0 || fc_write_time <= reset_time) && decision_min_segments !== 8'd1)
        fail($sformatf("delay %0d: %0d kept through the reset", delay, decision_min_segments));
      $display("  delay %0d: %s, %s, threshold %0d", delay, error ? "error" : "done",
               executed == 0 ? "not executed" : fc_write_time <= reset_time ? "executed before the reset"
                                                                         : "executed after the reset",
               decision_min_segments);
    end
    if (first_cycle_cases == 0) fail("no access reached the first cycle after the reset");
    $display("  %0d accesses in the first cycle after the reset", first_cycle_cases);

    $display("test system_reset");
    earlier = far_requests[6];
    @(posedge clk);
    bus_valid <= 1'b1; bus_write <= 1'b1; bus_address <= 32'hA014; bus_write_data <= 32'h0BAD_0005;
    @(posedge clk);
    bus_valid <= 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    // Read the scratch in the first cycle after the reset ends
    access(1'b0, 32'h0004, '0, error, value, cycles);
    if (error || value !== 32'h0) fail($sformatf("scratch %h (error %b) in the first cycle after the reset", value, error));
    cycles = 0;
    do begin
      access(1'b0, 32'hA014, '0, error, value, high_cycles);
      cycles++;
    end while (error && cycles < 50);
    $display("  PHY receive block answered on access %0d after the system reset", cycles);
    if (error) fail("PHY receive block never answered after the system reset");
    if (far_requests[6] - earlier > 2) fail("the interrupted write was repeated");
    if (value !== 32'h0BAD_0005 && value !== 32'hAA00_0005) fail($sformatf("PHY word 5 reads %h", value));
    $display("  interrupted write %s", value === 32'h0BAD_0005 ? "executed once" : "not executed");

    $display("test read_meets_count");
    expect_write(32'h5024, 32'h7, "clear counters");
    trigger_pulse <= 1'b1;
    repeat (3) @(posedge far_clk[4]);
    trigger_pulse <= 1'b0;
    repeat (5) @(posedge clk);
    meet_read <= 1'b1;
    expect_read(32'h5018, 32'd3, "trigger count read in the cycle of a trigger");
    meet_read <= 1'b0;
    expect_read(32'h5018, 32'd4, "trigger count after it");

    $display("test clear_meets_count");
    meet_clear <= 1'b1;
    expect_write(32'h5024, 32'h1, "clear with a trigger");
    meet_clear <= 1'b0;
    expect_read(32'h5018, 32'd1, "trigger count after a clear that met a trigger");

    if (flash.error_count != 0) fail($sformatf("%0d flash interface errors", flash.error_count));
    if (errors == 0) $display("PASS reg_bus");
    else $display("FAIL reg_bus: %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL reg_bus: time-out");
    $finish;
  end

endmodule
