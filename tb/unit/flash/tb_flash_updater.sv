// Flash updater testbench

`timescale 1ns / 1ps

module tb_flash_updater;

  localparam int RELOAD_DELAY = 300;
  localparam int POLL_LIMIT = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4.0 clk = !clk;

  logic        reg_valid = 1'b0;
  logic [9:0]  reg_address = '0;
  logic        reg_write = 1'b0;
  logic [31:0] reg_write_data = '0;
  logic        reg_done;
  logic [31:0] reg_read_data;
  logic        flash_clk_o;
  logic        flash_cs_n_o;
  logic [3:0]  flash_dq_o;
  logic [3:0]  flash_dq_oe;
  logic [3:0]  flash_dq_i;
  logic        reload_n_o;

  flash_updater #(.RELOAD_DELAY_CYCLES(RELOAD_DELAY), .POLL_LIMIT(POLL_LIMIT)) dut (.*);

  // Pins with the board delays of the clock out and the data back
  real clock_delay = 4.0;
  real data_delay = 3.0;
  wire [3:0] flash_pad;
  logic      flash_sck;

  always @(flash_clk_o) flash_sck <= #(clock_delay) flash_clk_o;

  for (genvar pin = 0; pin < 4; pin++) begin : g_pad
    assign flash_pad[pin] = flash_dq_oe[pin] ? flash_dq_o[pin] : 1'bz;
    pullup (flash_pad[pin]);
    always @(flash_pad[pin]) flash_dq_i[pin] <= #(data_delay) flash_pad[pin];
  end

  spi_flash_model flash (.sck(flash_sck), .cs_n(flash_cs_n_o), .dq(flash_pad));

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // Count chip selects, so a refused command can be shown to leave the pins alone
  int selects = 0;
  always @(negedge flash_cs_n_o) selects++;

  // Register access
  task automatic access(input logic write, input int word, input logic [31:0] data, output logic [31:0] value);
    int cycles;
    @(posedge clk);
    reg_valid <= 1'b1; reg_write <= write; reg_address <= 10'(word); reg_write_data <= data;
    @(posedge clk);
    reg_valid <= 1'b0;
    cycles = 0;
    while (!reg_done && cycles < 10) begin @(posedge clk); cycles++; end
    if (!reg_done) fail($sformatf("no answer to word %0d", word));
    value = reg_read_data;
  endtask

  task automatic write_word(input int word, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, word, data, unused);
  endtask

  function automatic logic [31:0] read_now();
    return reg_read_data;
  endfunction

  task automatic read_word(input int word, output logic [31:0] value);
    access(1'b0, word, '0, value);
  endtask

  // Control registers, each 0 after a reset
  localparam int CONTROLS = 5;

  function automatic string control_name(input int word);
    case (word)
      0:       return "COMMAND";
      1:       return "ADDRESS";
      2:       return "STATUS";
      3:       return "IDENTIFICATION";
      default: return "RELOAD";
    endcase
  endfunction

  task automatic check_reset_values(input string when);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int word = 0; word < CONTROLS; word++) begin
      read_word(word, value);
      if (value !== 32'h0) begin
        fail($sformatf("%s reads %h %s, reset value 0", control_name(word), value, when));
        wrong++;
      end
    end
    if (wrong == 0) $display("  control registers at their reset values %s", when);
  endtask

  // Run one command and wait until it ends
  task automatic run_command(input int code, input logic [23:0] address, output logic [31:0] status);
    int polls;
    write_word(1, {8'd0, address});
    write_word(0, code);
    polls = 0;
    do begin
      repeat (20) @(posedge clk);
      read_word(2, status);
      polls++;
    end while (status[0] && polls < 20000);
    if (status[0]) fail($sformatf("command %0d at %h never ended", code, address));
  endtask

  // Page buffer helpers
  typedef logic [255:0][7:0] page_t;

  page_t pattern_a;
  page_t pattern_b;

  task automatic fill_buffer(input page_t bytes);
    for (int word = 0; word < 64; word++)
      write_word(256 + word, {bytes[4 * word + 3], bytes[4 * word + 2], bytes[4 * word + 1], bytes[4 * word]});
  endtask

  task automatic check_buffer(input page_t bytes, input string what);
    logic [31:0] value;
    int wrong;
    wrong = 0;
    for (int word = 0; word < 64; word++) begin
      read_word(256 + word, value);
      if (value !== {bytes[4 * word + 3], bytes[4 * word + 2], bytes[4 * word + 1], bytes[4 * word]}) wrong++;
    end
    if (wrong != 0) fail($sformatf("%s: %0d buffer words differ", what, wrong));
  endtask

  task automatic check_flash(input logic [23:0] page, input page_t bytes, input string what);
    int wrong;
    wrong = 0;
    for (int offset = 0; offset < 256; offset++)
      if (flash.peek(page + 24'(offset)) !== bytes[offset]) wrong++;
    if (wrong != 0) fail($sformatf("%s: %0d flash bytes differ", what, wrong));
  endtask

  // Golden image and jump page content, loaded before the tests
  localparam int MARKS = 8;
  logic [23:0] marked [MARKS] = '{24'h800000, 24'h800100, 24'h9F1234, 24'hBFFFFF, 24'hFF0000, 24'hFFFF00,
                                  24'hFFFF10, 24'hFFFFFF};

  task automatic check_marks(input string what);
    for (int mark = 0; mark < MARKS; mark++)
      if (flash.peek(marked[mark]) !== (8'h5A ^ 8'(mark))) fail($sformatf("%s: byte %h changed", what, marked[mark]));
  endtask

  // A refused command must send nothing and leave the flash as it was
  task automatic refused(input int code, input logic [23:0] address);
    logic [31:0] status;
    int before_selects, before_enable, before_program, before_erase, before_changes;
    before_selects = selects;
    before_enable = flash.opcode_count[8'h06];
    before_program = flash.opcode_count[8'h02];
    before_erase = flash.opcode_count[8'hD8];
    before_changes = flash.program_count + flash.erase_count;
    run_command(code, address, status);
    if (!status[1]) fail($sformatf("command %0d at %h was not refused", code, address));
    if (selects != before_selects) fail($sformatf("command %0d at %h selected the flash", code, address));
    if (flash.opcode_count[8'h06] != before_enable || flash.opcode_count[8'h02] != before_program ||
        flash.opcode_count[8'hD8] != before_erase)
      fail($sformatf("command %0d at %h reached the flash", code, address));
    if (flash.program_count + flash.erase_count != before_changes) fail("flash content changed");
    check_marks($sformatf("command %0d at %h", code, address));
    $display("  refused %s at %h, no chip select", code == 4 ? "program" : "erase", address);
  endtask

  // A program or erase before the flash size is known must send nothing
  task automatic refused_size(input int code, input logic [23:0] address);
    logic [31:0] status;
    int before_selects, before_changes;
    before_selects = selects;
    before_changes = flash.program_count + flash.erase_count;
    run_command(code, address, status);
    if (!status[6] || status[1]) fail($sformatf("command %0d at %h not refused for the flash size", code, address));
    if (selects != before_selects) fail($sformatf("command %0d at %h selected the flash", code, address));
    if (flash.program_count + flash.erase_count != before_changes) fail("flash content changed");
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    page_t       expected;
    int          start_programs;
    int          cycles;

    if ($value$plusargs("clock_delay=%f", clock_delay)) $display("clock delay %0.1f ns", clock_delay);
    if ($value$plusargs("data_delay=%f", data_delay)) $display("data delay %0.1f ns", data_delay);

    for (int index = 0; index < 256; index++) begin
      pattern_a[index] = 8'($urandom);
      pattern_b[index] = 8'($urandom);
    end
    for (int mark = 0; mark < MARKS; mark++) flash.poke(marked[mark], 8'h5A ^ 8'(mark));
    for (int offset = 0; offset < 256; offset++) flash.poke(24'h010000 + 24'(offset), 8'h00);

    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    if (flash_cs_n_o !== 1'b1 || flash_clk_o !== 1'b0 || reload_n_o !== 1'b1 || flash_dq_oe !== 4'b1101 ||
        flash_dq_o[3:2] !== 2'b11)
      fail("pins not idle after reset");

    $display("test reset_values");
    check_reset_values("after the first reset");

    $display("test size_unknown");
    refused_size(4, 24'h010000);
    refused_size(5, 24'h010000);

    $display("test read_id");
    run_command(1, 24'h0, status);
    read_word(3, value);
    if (value !== 32'h00EF4018) fail($sformatf("identification %h", value));
    if (status[4:1] !== 4'b0000) fail($sformatf("status %h after a read", status));

    $display("test read_status");
    run_command(2, 24'h0, status);
    if (status[15:8] !== 8'h00) fail($sformatf("flash status %h", status[15:8]));

    $display("test erase");
    run_command(5, 24'h01_2345, status);
    if (status[4:1] !== 4'b0000) fail($sformatf("status %h after an erase", status));
    if (flash.erase_count != 1) fail("erase not seen by the flash");
    for (int offset = 0; offset < 256; offset++) expected[offset] = 8'hFF;
    check_flash(24'h010000, expected, "erased sector");

    $display("test program");
    fill_buffer(pattern_a);
    run_command(4, 24'h01_0155, status);
    if (status[4:1] !== 4'b0000) fail($sformatf("status %h after a program", status));
    check_flash(24'h010100, pattern_a, "programmed page");

    $display("test read_page");
    fill_buffer(pattern_b);
    run_command(3, 24'h01_0100, status);
    check_buffer(pattern_a, "page read back");

    $display("test program_clears_only");
    fill_buffer(pattern_b);
    run_command(4, 24'h01_0100, status);
    for (int offset = 0; offset < 256; offset++) expected[offset] = pattern_a[offset] & pattern_b[offset];
    check_flash(24'h010100, expected, "second program");
    run_command(3, 24'h01_0100, status);
    check_buffer(expected, "second program read back");

    $display("test protected");
    start_programs = flash.program_count;
    refused(4, 24'h800000);
    refused(4, 24'h9F1200);
    refused(4, 24'hBFFF00);
    refused(4, 24'hFF0000);
    refused(4, 24'hFFFF00);
    refused(5, 24'h800000);
    refused(5, 24'hA00000);
    refused(5, 24'hBF0000);
    refused(5, 24'hFF0000);
    refused(5, 24'hFFFFFF);

    $display("test smaller_part");
    flash.identification = 24'hEF4017;
    run_command(1, 24'h0, status);
    refused_size(4, 24'h010000);
    flash.identification = 24'hEF4018;
    run_command(1, 24'h0, status);

    $display("test boundaries");
    run_command(4, 24'h7FFF00, status);
    if (status[1] || flash.program_count != start_programs + 1) fail("program below the golden region refused");
    run_command(5, 24'hC00000, status);
    if (status[1]) fail("erase above the golden region refused");
    run_command(5, 24'hFE0000, status);
    if (status[1]) fail("erase below the jump sector refused");
    check_marks("boundaries");

    $display("test busy");
    write_word(1, 24'h020000);
    write_word(0, 5);
    repeat (10) @(posedge clk);
    write_word(0, 1);
    read_word(2, status);
    if (!status[0] || !status[2]) fail($sformatf("command while busy not rejected, status %h", status));
    write_word(256, 32'h12345678);
    read_word(256, value);
    if (value !== 32'h0) fail("page buffer readable while busy");
    do begin repeat (50) @(posedge clk); read_word(2, status); end while (status[0]);
    if (!status[2]) fail("rejection cleared before the next command");
    read_word(256, value);
    if (value === 32'h12345678) fail("page buffer written while busy");
    run_command(2, 24'h0, status);
    if (status[2]) fail("rejection not cleared by the next command");

    $display("test bad_code");
    write_word(0, 7);
    read_word(2, status);
    if (!status[2] || status[0]) fail("unknown command code not rejected");

    $display("test write_enable_failed");
    flash.refuse_write_enable = 1;
    start_programs = flash.opcode_count[8'h02];
    run_command(4, 24'h030000, status);
    if (!status[3]) fail("missing write enable not reported");
    if (flash.opcode_count[8'h02] != start_programs) fail("program sent without write enable");
    flash.refuse_write_enable = 0;

    $display("test timeout");
    flash.stay_busy = 1;
    run_command(5, 24'h040000, status);
    if (!status[4]) fail("flash stuck busy not reported");
    flash.stay_busy = 0;
    do begin run_command(2, 24'h0, status); end while (status[8]);

    $display("test reset_mid_program");
    fill_buffer(pattern_a);
    write_word(1, 24'h050000);
    write_word(0, 4);

    // Show the command and address that the reset must clear
    read_word(0, value);
    if (value !== 32'd4) fail($sformatf("COMMAND reads %h with a program running", value));
    read_word(1, value);
    if (value !== 32'h050000) fail($sformatf("ADDRESS reads %h with a program running", value));

    wait (dut.link_state == dut.LINK_SHIFT && dut.opcode == 8'h02 && dut.byte_index == 10'd100);
    @(posedge clk);
    rst <= 1'b1;
    repeat (2) @(posedge clk);
    if (flash_cs_n_o !== 1'b1 || flash_clk_o !== 1'b0) fail("chip select not raised by the reset");
    @(posedge clk);
    // Ask for the status in the first cycle after the reset ends
    rst <= 1'b0;
    reg_valid <= 1'b1; reg_write <= 1'b0; reg_address <= 10'd2;
    @(posedge clk);
    reg_valid <= 1'b0;
    @(posedge clk);
    if (!reg_done) fail("no answer to a read in the first cycle after the reset");
    else if (reg_read_data !== 32'h0) fail($sformatf("status %h in the first cycle after the reset", reg_read_data));
    check_reset_values("after a reset during a program");
    do begin run_command(2, 24'h0, status); end while (status[8]);
    refused_size(4, 24'h060000);
    run_command(1, 24'h0, status);
    run_command(4, 24'h060000, status);
    if (status[4:1] !== 4'b0000) fail($sformatf("status %h on the first program after the reset", status));
    check_flash(24'h060000, pattern_a, "first program after the reset");

    $display("test reset_cancels_reload");
    write_word(4, 32'h5245_4C4F);
    repeat (20) @(posedge clk);
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    repeat (RELOAD_DELAY + 50) @(posedge clk);
    if (reload_n_o !== 1'b1) fail("PROGRAMN pulled after a reset cancelled the reload");
    read_word(2, status);
    if (status[5] || status[0]) fail("reload still pending after the reset");

    $display("test reload");
    write_word(4, 32'h1234_5678);
    read_word(2, status);
    if (!status[2] || status[5]) fail("reload with a wrong key not rejected");
    repeat (RELOAD_DELAY + 50) @(posedge clk);
    if (reload_n_o !== 1'b1) fail("PROGRAMN pulled by a wrong key");
    @(posedge clk);
    reg_valid <= 1'b1; reg_write <= 1'b1; reg_address <= 10'd4; reg_write_data <= 32'h5245_4C4F;
    @(posedge clk);
    reg_valid <= 1'b0;
    @(posedge clk);
    if (!reg_done) fail("reload write not answered in the next cycle");
    cycles = 0;
    while (reload_n_o === 1'b1 && cycles < 10 * RELOAD_DELAY) begin @(posedge clk); cycles++; end
    $display("  PROGRAMN low %0d cycles after the answer", cycles);
    if (cycles < RELOAD_DELAY || cycles > RELOAD_DELAY + 2) fail($sformatf("PROGRAMN after %0d cycles", cycles));
    write_word(0, 2);
    read_word(2, status);
    if (!status[2] || !status[5]) fail("command accepted after the reload");
    repeat (100) @(posedge clk);
    if (reload_n_o !== 1'b0) fail("PROGRAMN released");

    if (flash.error_count != 0) fail($sformatf("%0d flash interface errors", flash.error_count));
    if (errors == 0) $display("PASS flash_updater");
    else $display("FAIL flash_updater: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL flash_updater: time-out");
    $finish;
  end

endmodule
