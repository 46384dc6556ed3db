// Link receiver eye scan on clean edges

`timescale 1ns/1ps

module tb_link_scan;
  import card_pkg::*;

  localparam int BIT_PS = 2500;
  localparam int TAP_PS = 25;
  localparam int RING = 1 << 16;
  localparam int MARGIN_PS = 600;

  logic link_clk = 1'b0;
  logic pattern_clk = 1'b0;
  logic link_rst = 1'b1;
  logic pattern_rst = 1'b1;
  logic sequence_toggle = 1'b0;
  logic [23:0] sequence_tag = '0;

  logic [3:0][3:0] lane_q;
  logic [3:0] delay_loadn;
  logic [3:0] delay_move;
  logic [3:0] delay_direction;
  logic [3:0] delay_cflag;
  logic raw_valid, raw_sop, raw_eop;
  logic [31:0] raw_data;
  logic aligned;
  logic [15:0] realign_count, code_error_count, structure_error_count, misplaced_comma_count;
  logic [3:0][6:0] delay_taps;
  logic hit_valid;
  logic [33:0] hit_data;
  logic hit_ready = 1'b1;
  logic hit_abort;

  link_rx_fifo dut (.*);

  always #5.0 link_clk = !link_clk;
  always #5.555 pattern_clk = !pattern_clk;

  int errors = 0;
  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t ns: %s", $time / 1000.0, what);
  endtask

  // Reference code table, independent of the RTL coder
  logic [9:0] table_code [2][256][2];
  logic       table_rd   [2][256][2];

  task automatic read_table(input string path);
    int file, k, value, rd, rd_after, rows;
    string line, bits;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open table %s", path);
    rows = 0;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %h %d %s %d", k, value, rd, bits, rd_after) != 5) $fatal(1, "bad table line %s", line);
      for (int i = 0; i < 10; i++) table_code[k][value][rd][i] = (bits[i] == "1");
      table_rd[k][value][rd] = rd_after[0];
      rows++;
    end
    $fclose(file);
    if (rows != 536) $fatal(1, "table has %0d rows", rows);
  endtask

  // Idle words, K28.3 as every 16th
  logic lane_bits [4][RING];
  int   lane_written [4];
  logic lane_rd [4];
  int   lane_delay_ps [4];
  int   jitter_ps = 0;
  int   idle_run = 0;

  function automatic void send_word();
    logic [7:0] value;
    logic [9:0] code;
    value = (idle_run % 16 == 15) ? K28_3 : K28_5;
    idle_run++;
    for (int lane = 0; lane < 4; lane++) begin
      code = table_code[1][value][lane_rd[lane]];
      lane_rd[lane] = table_rd[1][value][lane_rd[lane]];
      for (int i = 0; i < 10; i++) begin
        lane_bits[lane][lane_written[lane] % RING] = code[i];
        lane_written[lane]++;
      end
    end
  endfunction

  // Follow the delay lines
  int   tap [4];
  logic move_last [4];
  longint cycle = 0;

  always @(posedge link_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!delay_loadn[lane]) tap[lane] = 0;
      else if (delay_move[lane] && !move_last[lane])
        tap[lane] = delay_direction[lane] ? (tap[lane] > 0 ? tap[lane] - 1 : 0) : (tap[lane] < 127 ? tap[lane] + 1 : 127);
      move_last[lane] = delay_move[lane];
      delay_cflag[lane] <= (tap[lane] == 127 && !delay_direction[lane]) || (tap[lane] == 0 && delay_direction[lane]);
    end
  end

  // Sample four bits a cycle, bit 0 first, with optional edge jitter
  always @(negedge link_clk) begin
    longint t, position;
    int bit_index, phase;
    logic [15:0] sampled;
    cycle++;
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_written[lane] < int'((cycle + 40) * 4) + 200) send_word();
      for (int slot = 0; slot < 4; slot++) begin
        t = (cycle + 40) * 10000 + slot * BIT_PS;
        position = t - lane_delay_ps[lane] - tap[lane] * TAP_PS;
        bit_index = int'(position / BIT_PS);
        phase = int'(position % BIT_PS);
        if (phase < jitter_ps && $urandom_range(1)) bit_index--;
        else if (phase > BIT_PS - jitter_ps && $urandom_range(1)) bit_index++;
        sampled[4 * lane + slot] = lane_bits[lane][bit_index % RING];
      end
    end
    lane_q <= sampled;
  end

  // Distance of a lane's sampling point from the nearest data edge
  function automatic int margin_ps(input int lane);
    int phase;
    phase = int'((longint'(40) * 10000 - lane_delay_ps[lane] - tap[lane] * TAP_PS) % BIT_PS);
    if (phase < 0) phase += BIT_PS;
    return phase < BIT_PS - phase ? phase : BIT_PS - phase;
  endfunction

  // Align from reset with clean edges, then check the margins and hold under jitter
  task automatic run_case(input string name, input int delay0, input int delay1, input int delay2, input int delay3);
    int waited;
    logic [15:0] realigns, code_errors;

    $display("%s: lane delays %0d %0d %0d %0d ps, no jitter", name, delay0, delay1, delay2, delay3);
    lane_delay_ps[0] = delay0;
    lane_delay_ps[1] = delay1;
    lane_delay_ps[2] = delay2;
    lane_delay_ps[3] = delay3;
    jitter_ps = 0;
    link_rst = 1'b1;
    repeat (10) @(posedge link_clk);
    link_rst = 1'b0;

    waited = 0;
    while (!aligned && waited < 60000) begin
      @(posedge link_clk);
      waited++;
    end
    if (!aligned) begin
      fail($sformatf("%s: not aligned after %0d cycles", name, waited));
      return;
    end
    $display("%s: aligned after %0d cycles", name, waited);

    for (int lane = 0; lane < 4; lane++) begin
      $display("%s: lane %0d at tap %0d, %0d ps from the nearest edge", name, lane, tap[lane], margin_ps(lane));
      if (margin_ps(lane) < MARGIN_PS)
        fail($sformatf("%s: lane %0d samples %0d ps from an edge, under %0d ps", name, lane, margin_ps(lane), MARGIN_PS));
    end

    // Add edge jitter, which an edge-hugging sample cannot survive
    jitter_ps = 300;
    realigns = realign_count;
    code_errors = code_error_count;
    $display("%s: 20000 cycles with 300 ps of edge jitter", name);
    repeat (20000) @(posedge link_clk);
    if (!aligned || realign_count != realigns)
      fail($sformatf("%s: alignment lost under jitter (%0d realignments)", name, realign_count - realigns));
    if (code_error_count != code_errors)
      fail($sformatf("%s: %0d code errors under jitter", name, code_error_count - code_errors));
  endtask

  initial begin
    string table_path;
    if (!$value$plusargs("table=%s", table_path)) $fatal(1, "no +table= given");
    read_table(table_path);
    for (int lane = 0; lane < 4; lane++) begin
      lane_rd[lane] = 1'b0;
      lane_written[lane] = 0;
      tap[lane] = 0;
      move_last[lane] = 1'b0;
    end
    pattern_rst = 1'b0;

    // Without the edge found, every position passes and the scan centres on tap 60,
    // which these delays put within 100 ps of an edge in lanes 0 and 2.
    run_case("edge at the centre", 950, 25000 + 1700, 50000 + 1000, 75000 + 400);
    run_case("edges near both ends", 2400, 25000 + 150, 50000 + 2200, 75000 + 1300);

    if (errors == 0) $display("PASS tb_link_scan");
    else $display("tb_link_scan: %0d failures", errors);
    $finish;
  end

endmodule
