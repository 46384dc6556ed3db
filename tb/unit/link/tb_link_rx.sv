// Link receiver testbench

`timescale 1ns/1ps

module tb_link_rx;
  import card_pkg::*;

  localparam int BIT_PS = 2500;
  localparam int TAP_PS = 25;
  localparam int RING = 1 << 16;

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
  string test_case = "";
  task automatic fail(input string what);
    errors++;
    if (errors <= 200) $display("FAIL %0t ns: %s%s", $time / 1000.0, test_case, what);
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

  // Lane bit streams as sent, indexed by bit number
  logic lane_bits [4][RING];
  int   lane_written [4];
  logic lane_rd [4];
  int   lane_delay_ps [4];
  int   jitter_ps = 350;

  // Word queue: bit 35 control, bit 34 corrupt lane 1, bits 31:0 content. Bit 36 flips
  // bit 42:39 of the symbol in lane 38:37, and bit 43 offers the word for a misplaced comma.
  logic [43:0] send_queue [$];
  int idle_run = 0;
  logic after_subevent = 1'b0;

  // Idle flips, misplaced-comma plants and noise, requested by the test sequence
  logic       idle_flip_pending = 1'b0;
  int         idle_flip_lane;
  int         idle_flip_bit;
  logic [7:0] idle_flip_value;
  logic       plant_pending = 1'b0;
  logic       plant_in_idle = 1'b0;
  int         plant_lane;
  logic       plant_offered = 1'b0;
  int         noise_end [4];

  function automatic void send_symbol(input int lane, input logic k, input logic [7:0] value, input logic corrupt);
    logic [9:0] code;
    code = table_code[k][value][lane_rd[lane]];
    lane_rd[lane] = table_rd[k][value][lane_rd[lane]];
    if (corrupt) code[4] = !code[4];
    for (int i = 0; i < 10; i++) begin
      lane_bits[lane][lane_written[lane] % RING] = lane_written[lane] < noise_end[lane] ? 1'($urandom_range(1)) : code[i];
      lane_written[lane]++;
    end
  endfunction

  function automatic void flip_lane_bit(input int lane, input int index);
    lane_bits[lane][index % RING] = !lane_bits[lane][index % RING];
  endfunction

  // A comma that holds the given bit and starts off the symbol boundary. The lane
  // has written whole symbols, and a slip moves its boundaries, so they are
  // counted back from the end.
  function automatic logic misplaced_comma_at(input int lane, input int index);
    logic [6:0] head;
    for (int start = index - 6; start <= index; start++) begin
      if (start < 0 || (lane_written[lane] - start) % 10 == 0 || start + 6 >= lane_written[lane]) continue;
      for (int i = 0; i < 7; i++) head[i] = lane_bits[lane][(start + i) % RING];
      if (head == 7'b1111100 || head == 7'b0000011) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Flip the first bit of the previous symbol that forms a misplaced comma, if any does
  function automatic void try_plant();
    int first;
    first = lane_written[plant_lane] - 20;
    for (int index = first; index < first + 10 && plant_pending; index++) begin
      flip_lane_bit(plant_lane, index);
      if (misplaced_comma_at(plant_lane, index)) plant_pending = 1'b0;
      else flip_lane_bit(plant_lane, index);
    end
  endfunction

  function automatic void send_word();
    logic [43:0] word;
    logic idle;
    idle = send_queue.size() == 0;
    if (!idle) begin
      word = send_queue.pop_front();
      idle_run = 0;
      after_subevent = word[35] && word[7:0] == K29_7;
    end else begin
      if (after_subevent || idle_run % 16 == 15) word = {8'b0, 1'b1, 3'b0, {4{K28_3}}};
      else word = {8'b0, 1'b1, 3'b0, {4{K28_5}}};
      after_subevent = 1'b0;
      idle_run++;
    end
    for (int lane = 0; lane < 4; lane++)
      send_symbol(lane, word[35], word[8*lane +: 8], word[34] && lane == 1);

    // Apply the flips planned for this word
    if (word[36]) flip_lane_bit(int'(word[38:37]), lane_written[word[38:37]] - 10 + int'(word[42:39]));
    if (idle && idle_flip_pending && word[7:0] == idle_flip_value) begin
      flip_lane_bit(idle_flip_lane, lane_written[idle_flip_lane] - 10 + idle_flip_bit);
      idle_flip_pending = 1'b0;
    end

    // Plant a misplaced comma in the word before, now that the bits after it are known
    if (plant_pending && plant_offered) try_plant();
    plant_offered = idle ? plant_in_idle && word[7:0] == K28_5 : word[43];
  endfunction

  // Sample the lanes through the delay lines, four bits a cycle, bit 0 first
  int   tap [4];
  logic move_last [4];
  int   since_reset = 0;
  longint cycle = 0;

  always @(posedge link_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!delay_loadn[lane]) tap[lane] = 0;
      else if (delay_move[lane] && !move_last[lane])
        tap[lane] = delay_direction[lane] ? (tap[lane] > 0 ? tap[lane] - 1 : 0) : (tap[lane] < 127 ? tap[lane] + 1 : 127);
      move_last[lane] = delay_move[lane];
      delay_cflag[lane] <= (tap[lane] == 127 && !delay_direction[lane]) || (tap[lane] == 0 && delay_direction[lane]);
    end

    // The receiver's own tap count leads the delay line by the cycle of its registered
    // outputs, so compare the count from before this edge. A reset leaves the delay line
    // where it was until the scan loads it.
    since_reset = link_rst ? 0 : since_reset + 1;
    for (int lane = 0; lane < 4; lane++)
      if (since_reset > 2 && int'(delay_taps[lane]) != tap[lane])
        fail($sformatf("lane %0d: delay_taps %0d, delay line at tap %0d", lane, delay_taps[lane], tap[lane]));
  end

  // Count the cycles in which alignment was lost while it was watched
  logic watch_alignment = 1'b0;
  int   alignment_drops = 0;

  always @(posedge link_clk)
    if (watch_alignment && !aligned) alignment_drops++;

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

  // Expected hit FIFO words
  // Bit 34 marks a hit whose content is not checked, and bit 35 stands for a whole sub-event
  // that may hold anything but must end with code_error and without a loss of alignment
  logic [35:0] expect_queue [$];
  logic        loose_hits = 1'b0;
  logic        any_hits = 1'b0;
  int          aborts = 0;
  int          words_checked = 0;
  int          hits_checked = 0;
  logic [23:0] next_tag = 24'h000100;

  task automatic queue_subevent(input int hits, input int size_field, input logic trailer, input logic corrupt_hit,
                                input subevent_status_t flags, input logic [23:0] tag);
    logic [31:0] hit;
    send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
    send_queue.push_back({4'b0, 16'(size_field), 8'h01, 8'h02});
    send_queue.push_back({4'b0, 8'h5a, tag});
    expect_queue.push_back({HF_HEADER, 8'h5a, tag});
    for (int i = 0; i < hits; i++) begin
      hit = {4'($urandom_range(11)), 8'($urandom), 10'd0, 10'($urandom)};
      // Keep the corrupted lane at D0.0, because a flipped bit in D1.0 or D3.0 can form a comma
      // with its neighbours, and the lane would then relock instead of reporting a code error
      if (corrupt_hit && i == hits / 2) hit[9:8] = 2'b00;
      send_queue.push_back({1'b0, corrupt_hit && i == hits / 2, 2'b0, hit});
      if (i < MAX_SUBEVENT_HITS) expect_queue.push_back({corrupt_hit && i == hits / 2, HF_HIT, hit});
    end
    if (trailer) send_queue.push_back({4'b0, tag[15:0], 16'(hits)});
    send_queue.push_back({1'b1, 3'b0, {4{K29_7}}});
    expect_queue.push_back({HF_END, flags, 8'h00, 16'(hits)});
  endtask

  function automatic subevent_status_t no_flags();
    return '0;
  endfunction

  // Read the hit FIFO and compare
  always @(posedge pattern_clk) begin
    if (hit_abort) aborts++;
    if (hit_valid && hit_ready && !pattern_rst) begin
      logic [34:0] want;
      words_checked++;
      if (any_hits) begin
        // After a lane slip the hits before the loss may be garbled, and the END must say why
        if (hit_data[33:32] == HF_END) begin
          if ((hit_data[31:24] & 8'h60) != 8'h60) fail($sformatf("END after loss %h lacks truncated and realigned", hit_data));
          expect_queue.delete();
        end else if (hit_data[33:32] != HF_HIT) begin
          fail($sformatf("unexpected word %h after the slip", hit_data));
        end
      end else if (expect_queue.size() == 0) begin
        fail($sformatf("unexpected word %h", hit_data));
      end else if (expect_queue[0][35]) begin
        if (hit_data[33:32] == HF_END) begin
          void'(expect_queue.pop_front());
          if (!hit_data[26] || hit_data[29] || hit_data[30])
            fail($sformatf("END %h of a sub-event with a flipped bit, expected code_error only from it", hit_data));
        end
      end else begin
        want = expect_queue[0];
        if (loose_hits && want[33:32] == HF_HIT && hit_data[33:32] == HF_END) begin
          // Hits dropped on a full FIFO: skip the rest of them
          while (expect_queue.size() > 0 && want[33:32] == HF_HIT) begin
            void'(expect_queue.pop_front());
            want = expect_queue[0];
          end
        end
        void'(expect_queue.pop_front());
        if (want[34] ? hit_data[33:32] !== want[33:32] : hit_data !== want[33:0])
          fail($sformatf("hit FIFO word %h, expected %h", hit_data, want[33:0]));
        if (hit_data[33:32] == HF_HIT) hits_checked++;
      end
    end
  end

  // Raw stream framing
  logic raw_open = 1'b0;
  int raw_subevents = 0;
  always @(posedge link_clk) begin
    if (link_rst) raw_open = 1'b0;
    else if (raw_valid) begin
      if (raw_sop && raw_open) fail("raw start inside a sub-event");
      if (!raw_sop && !raw_open) fail("raw word outside a sub-event");
      raw_open = !raw_eop;
      if (raw_eop) raw_subevents++;
    end
  end

  // One lane on its own, fed without delay or jitter
  logic       single_rst = 1'b1;
  logic       single_relock = 1'b0;
  logic [3:0] single_q = '0;
  logic       single_locked, single_misplaced, single_valid, single_k, single_error;
  logic [7:0] single_data;
  logic       single_bits [$];
  logic       single_rd = 1'b0;
  logic [9:0] single_received [$];
  int         single_misplaced_count = 0;
  longint     single_taken = 0;

  logic       single_follow = 1'b1;
  logic       single_code_valid, single_mark;
  logic [9:0] single_code;
  logic [3:0] single_kind;

  link_lane single_lane (
    .clk(link_clk), .rst(single_rst), .q(single_q), .relock(single_relock), .follow(single_follow),
    .locked(single_locked), .misplaced_comma(single_misplaced), .code_valid(single_code_valid),
    .code(single_code), .code_mark(single_mark)
  );

  // Decode the lone lane in slot 1 of a code table, the others idle
  logic [3:0] single_valid_all, single_k_all, single_error_all;
  logic [3:0][7:0] single_data_all;
  logic [3:0][3:0] single_kind_all;

  link_decoder single_decoder (
    .clk(link_clk), .rst(single_rst), .flush({2'b00, single_relock, 1'b0}),
    .code_valid({2'b00, single_code_valid, 1'b0}), .code({30'd0, single_code, 10'd0}),
    .code_mark({2'b00, single_mark, 1'b0}), .symbol_valid(single_valid_all), .symbol_data(single_data_all),
    .symbol_k(single_k_all), .symbol_kind(single_kind_all), .symbol_error(single_error_all)
  );

  assign single_valid = single_valid_all[1];
  assign single_data = single_data_all[1];
  assign single_k = single_k_all[1];
  assign single_kind = single_kind_all[1];
  assign single_error = single_error_all[1];

  function automatic void single_send(input logic k, input logic [7:0] value);
    logic [9:0] code;
    code = table_code[k][value][single_rd];
    single_rd = table_rd[k][value][single_rd];
    for (int i = 0; i < 10; i++) single_bits.push_back(code[i]);
  endfunction

  // Fill with D21.5, which is balanced and alternates, so it never forms a comma with a slipped bit
  always @(negedge link_clk) begin
    logic [3:0] next_bits;
    while (single_bits.size() < 4) single_send(1'b0, 8'hb5);
    for (int i = 0; i < 4; i++) next_bits[i] = single_bits.pop_front();
    single_taken += 4;
    single_q <= next_bits;
  end

  always @(posedge link_clk) begin
    if (single_valid) single_received.push_back({single_error, single_k, single_data});
    if (single_misplaced) single_misplaced_count++;
  end

  // Send a comma and data, then compare what the lane delivers from the comma on.
  // The list of sent symbols is kept outside the task, because vvp crashes on a queue local to an automatic task.
  logic [9:0] single_sent [$];

  task automatic single_check(input string what, input logic comma_first, input logic check_errors);
    logic [7:0] value;
    int start;
    longint last_bit;
    single_sent.delete();
    single_send(1'b1, K28_5);
    single_sent.push_back({1'b0, 1'b1, K28_5});
    for (int i = 0; i < 24; i++) begin
      value = 8'($urandom);
      single_send(1'b0, value);
      single_sent.push_back({2'b00, value});
    end
    last_bit = single_taken + single_bits.size();
    while (single_taken < last_bit) @(posedge link_clk);
    wait_link(12);
    start = comma_first ? 0 : -1;
    for (int i = 0; i < single_received.size() && start < 0; i++) begin
      logic [9:0] symbol;
      symbol = single_received[i];
      if (symbol[8:0] == {1'b1, K28_5}) start = i;
    end
    if (start < 0) begin
      fail($sformatf("single lane, %s: no K28.5 delivered", what));
    end else if (single_received.size() < start + single_sent.size()) begin
      fail($sformatf("single lane, %s: %0d symbols after the comma, expected %0d", what,
                     single_received.size() - start, single_sent.size()));
    end else begin
      for (int i = 0; i < single_sent.size(); i++) begin
        logic [9:0] got;
        got = single_received[start + i];
        if (!check_errors && i == 0) got[9] = 1'b0;
        if (got !== single_sent[i]) fail($sformatf("single lane, %s: symbol %0d is %h, expected %h", what, i, got, single_sent[i]));
      end
    end
    $display("single lane, %s: %0d symbols checked from the comma on", what, single_sent.size());
  endtask

  // Wait until the lone lane has taken every queued bit and decoded the last symbol
  task automatic single_wait_sent();
    longint last_bit;
    last_bit = single_taken + single_bits.size();
    while (single_taken < last_bit) @(posedge link_clk);
    wait_link(12);
  endtask

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge link_clk);
  endtask

  task automatic wait_drained(input int limit);
    int n;
    n = 0;
    while ((send_queue.size() > 0 || expect_queue.size() > 0) && n < limit) begin
      @(posedge link_clk);
      n++;
    end
    if (expect_queue.size() > 0) fail($sformatf("%0d expected words never arrived", expect_queue.size()));
    expect_queue.delete();
  endtask

  task automatic wait_aligned(input string what, output int cycles);
    cycles = 0;
    while (!aligned && cycles < 150000) begin
      @(posedge link_clk);
      cycles++;
    end
    if (!aligned) fail($sformatf("%s: not aligned after %0d cycles", what, cycles));
    else if (cycles > 100000) fail($sformatf("%s: aligned after %0d cycles, more than 1 ms", what, cycles));
    $display("%s: aligned after %0d cycles (%0.3f ms), taps %0d %0d %0d %0d", what, cycles, cycles / 100000.0,
             tap[0], tap[1], tap[2], tap[3]);
  endtask

  // Flip one bit of a sub-event, or of an idle word before a clean one, and follow it
  // with a clean sub-event. The gap after it holds more than 1,024 clean words, so the
  // error count of one flip never adds to the next one.
  localparam int FLIP_HIT = 0, FLIP_HEADER0 = 1, FLIP_HEADER1 = 2, FLIP_START = 3, FLIP_END = 4,
                 FLIP_TRAILER = 5, FLIP_COMMA = 6, FLIP_ALIGN = 7;
  localparam int FLIP_GAP = 2800;

  task automatic flip_case(input int target, input int lane, input int bit_index);
    logic [43:0] flip;
    logic [31:0] hit;
    subevent_status_t flags;
    logic loose;
    flip = {1'b0, 4'(bit_index), 2'(lane), 1'b1, 36'd0};
    test_case = $sformatf("flip %0d in lane %0d, bit %0d: ", target, lane, bit_index);
    if (target == FLIP_COMMA || target == FLIP_ALIGN) begin
      idle_flip_lane = lane;
      idle_flip_bit = bit_index;
      idle_flip_value = (target == FLIP_COMMA) ? K28_5 : K28_3;
      idle_flip_pending = 1'b1;
      while (idle_flip_pending) @(posedge link_clk);
      wait_link(100);
    end else begin
      loose = target == FLIP_HEADER0 || target == FLIP_HEADER1 || target == FLIP_START || target == FLIP_TRAILER;
      send_queue.push_back({8'b0, 1'b1, 3'b0, {4{K27_7}}} | (target == FLIP_START ? flip : 44'd0));
      send_queue.push_back({8'b0, 4'b0, 16'd12, 8'h01, 8'h02} | (target == FLIP_HEADER0 ? flip : 44'd0));
      send_queue.push_back({8'b0, 4'b0, 8'h5a, next_tag} | (target == FLIP_HEADER1 ? flip : 44'd0));
      if (loose) expect_queue.push_back({1'b1, 35'd0});
      else expect_queue.push_back({2'b00, HF_HEADER, 8'h5a, next_tag});
      for (int i = 0; i < 12; i++) begin
        hit = {4'($urandom_range(11)), 8'($urandom), 10'd0, 10'($urandom)};
        send_queue.push_back({8'b0, 4'b0, hit} | (target == FLIP_HIT && i == 6 ? flip : 44'd0));
        if (!loose) expect_queue.push_back({1'b0, target == FLIP_HIT && i == 6, HF_HIT, hit});
      end
      send_queue.push_back({8'b0, 4'b0, next_tag[15:0], 16'd12} | (target == FLIP_TRAILER ? flip : 44'd0));
      send_queue.push_back({8'b0, 1'b1, 3'b0, {4{K29_7}}} | (target == FLIP_END ? flip : 44'd0));
      flags = '0;
      flags.code_error = 1'b1;
      if (!loose) expect_queue.push_back({2'b00, HF_END, flags, 8'h00, 16'd12});
      next_tag++;
    end

    // Send idle words before the clean sub-event, because a flip that leaves a valid group
    // shows as a disparity error only at the next unbalanced symbol of its lane
    while (send_queue.size() > 0) @(posedge link_clk);
    wait_link(20);
    queue_subevent(12, 12, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    wait_link(FLIP_GAP);
  endtask

  // Plant one misplaced comma in a lane, inside a sub-event or in the idle words before
  // a clean one. Four hits are offered, so their content is not checked.
  task automatic plant_case(input int lane, input logic in_idle);
    int count_before;
    int n;
    logic [31:0] hit;
    subevent_status_t flags;
    count_before = misplaced_comma_count;
    if (in_idle) test_case = $sformatf("misplaced comma in lane %0d in idle: ", lane);
    else test_case = $sformatf("misplaced comma in lane %0d: ", lane);
    plant_lane = lane;
    plant_in_idle = in_idle;
    plant_offered = 1'b0;
    plant_pending = 1'b1;
    if (in_idle) begin
      n = 0;
      while (plant_pending && n < 4000) begin
        @(posedge link_clk);
        n++;
      end
      wait_link(100);
    end else begin
      send_queue.push_back({8'b0, 1'b1, 3'b0, {4{K27_7}}});
      send_queue.push_back({8'b0, 4'b0, 16'd12, 8'h01, 8'h02});
      send_queue.push_back({8'b0, 4'b0, 8'h5a, next_tag});
      expect_queue.push_back({2'b00, HF_HEADER, 8'h5a, next_tag});
      for (int i = 0; i < 12; i++) begin
        hit = {4'($urandom_range(11)), 8'($urandom), 10'd0, 10'($urandom)};
        send_queue.push_back({i >= 4 && i < 8, 7'b0, 4'b0, hit});
        expect_queue.push_back({1'b0, i >= 4 && i < 8, HF_HIT, hit});
      end
      send_queue.push_back({8'b0, 4'b0, next_tag[15:0], 16'd12});
      send_queue.push_back({8'b0, 1'b1, 3'b0, {4{K29_7}}});
      flags = '0;
      flags.code_error = 1'b1;
      expect_queue.push_back({2'b00, HF_END, flags, 8'h00, 16'd12});
      next_tag++;
    end
    while (send_queue.size() > 0) @(posedge link_clk);
    wait_link(20);
    queue_subevent(12, 12, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    if (plant_pending) fail($sformatf("lane %0d: no single flip formed a misplaced comma", lane));
    plant_pending = 1'b0;
    if (misplaced_comma_count != 16'(count_before + 1))
      fail($sformatf("misplaced_comma_count moved by %0d for one misplaced comma",
                     misplaced_comma_count - count_before));
    wait_link(FLIP_GAP);
  endtask

  // Delay one lane by some bits from now on, as a slip of its sampling would
  task automatic slip_lane(input int lane, input int bits);
    repeat (bits) begin
      for (int i = lane_written[lane]; i > lane_written[lane] - 4000; i--)
        lane_bits[lane][i % RING] = lane_bits[lane][(i - 1) % RING];
      lane_written[lane]++;
    end
  endtask

  // A real loss must end the alignment once and be aligned again within 1 ms
  task automatic expect_realign(input string what, input longint since, input int realigns_before);
    int cycles;
    while (aligned && cycle - since < 100000) @(posedge link_clk);
    if (aligned) fail($sformatf("%s: alignment kept", what));
    else $display("%s: loss declared %0d cycles after it began", what, cycle - since);
    wait_aligned(what, cycles);
    if (cycle - since > 100000) fail($sformatf("%s: aligned %0d cycles after it began, more than 1 ms", what, cycle - since));
    else $display("%s: aligned again %0d cycles (%0.3f ms) after it began", what, cycle - since, (cycle - since) / 100000.0);
    if (realign_count != 16'(realigns_before + 1))
      fail($sformatf("%s: realign count moved by %0d, expected 1", what, realign_count - realigns_before));
  endtask

  function automatic subevent_status_t tag_order_only();
    subevent_status_t flags;
    flags = '0;
    flags.tag_order = 1'b1;
    return flags;
  endfunction

  // Framer events, read between clock edges, where they hold the values of the next edge
  function automatic logic framer_takes_start();
    return dut.receiver.framer_on && dut.receiver.frame_valid && dut.receiver.frame_start;
  endfunction

  function automatic logic framer_takes_header1();
    return dut.receiver.framer_on && dut.receiver.frame_valid && !dut.receiver.frame_control &&
           dut.receiver.frame.name() == "FRAME_HEADER1";
  endfunction

  // Record how many cycles after K27.7 the framer takes header 1, by the K27.7 cycle modulo 10,
  // since the last alignment. Words arrive every 2.5 cycles and lane pairs share a decoder port
  // in alternate cycles, so the gap repeats with that period. A residue seen with two gaps is
  // marked unusable.
  longint framer_cycle = 0;
  longint start_cycle = -1;
  int     header_gap [10] = '{default: 0};

  always @(posedge link_clk) framer_cycle++;

  always @(negedge link_clk) begin
    if (!dut.receiver.framer_on) begin
      header_gap = '{default: 0};
      start_cycle = -1;
    end else if (framer_takes_start()) begin
      start_cycle = framer_cycle;
    end else if (start_cycle >= 0 && framer_takes_header1()) begin
      if (header_gap[start_cycle % 10] == 0) header_gap[start_cycle % 10] = int'(framer_cycle - start_cycle);
      else if (header_gap[start_cycle % 10] != int'(framer_cycle - start_cycle)) header_gap[start_cycle % 10] = -1;
      start_cycle = -1;
    end
  end

  // Send a Reset message with the last tag triggered before it, and time the restart
  // pulse in the link domain
  int restart_latency = -1;

  task automatic send_reset_message(input logic [23:0] last_tag);
    int waited;
    @(negedge link_clk);
    sequence_toggle <= !sequence_toggle;
    sequence_tag <= last_tag;
    waited = 0;
    do begin
      @(negedge link_clk);
      waited++;
    end while (!dut.sequence_restart && waited < 20);
    if (!dut.sequence_restart) begin
      fail("no sequence_restart within 20 cycles of a toggle");
    end else begin
      if (restart_latency >= 0 && waited != restart_latency)
        fail($sformatf("sequence_restart %0d cycles after a toggle, %0d before", waited, restart_latency));
      restart_latency = waited;
      @(negedge link_clk);
      if (dut.sequence_restart) fail("sequence_restart high for more than one cycle");
    end
  endtask

  // Send a Reset message timed to reach the framer in the cycle that takes header 1 of the
  // next sub-event, and tell whether it did so with no restart open before. Where the gap
  // is not known yet, toggle at K27.7, because the pulse then arrives ahead of header 1:
  // two words are never taken in consecutive cycles.
  task automatic reset_with_header1(input logic [23:0] tag, input logic [23:0] last_tag, output int gap,
                                    output int toggle_after, output logic hit);
    int waited;
    int expected_gap;
    gap = -1;
    toggle_after = 0;
    hit = 1'b0;
    waited = 0;
    do begin
      @(negedge link_clk);
      waited++;
    end while (!framer_takes_start() && waited < 5000);
    if (!framer_takes_start()) begin
      fail($sformatf("K27.7 of tag %h never reached the framer", tag));
      return;
    end
    if (restart_latency < 0) begin
      fail("restart pulse latency not measured, so the toggle cannot be timed");
      return;
    end
    expected_gap = header_gap[framer_cycle % 10];
    if (expected_gap > 0 && expected_gap >= restart_latency) toggle_after = expected_gap - restart_latency;

    for (int step = 0; step < 20; step++) begin
      if (step == toggle_after) begin
        sequence_toggle <= !sequence_toggle;
        sequence_tag <= last_tag;
      end
      @(negedge link_clk);
      if (framer_takes_header1() && dut.receiver.frame_word[23:0] == tag) begin
        gap = step + 1;
        hit = dut.sequence_restart && !dut.receiver.restart_pending;
        if (step < toggle_after) fail($sformatf("header 1 of tag %h taken %0d cycles after K27.7, before the toggle", tag, gap));
        return;
      end
    end
    fail($sformatf("header 1 of tag %h not taken within 20 cycles of its K27.7", tag));
  endtask

  initial begin
    string path;
    int cycles;
    subevent_status_t flags;
    int realigns_before;
    longint slip_cycle;
    int structure_before;
    int raw_before;
    int misplaced_before;
    int flips;
    int restart_flagged;
    int header_gap_taken;
    int toggle_after;
    logic restart_hit;
    logic [23:0] tag;
    logic [23:0] old_tag;

    if (!$value$plusargs("table=%s", path)) $fatal(1, "no +table= given");
    read_table(path);
    for (int lane = 0; lane < 4; lane++) begin
      lane_written[lane] = 0;
      lane_rd[lane] = 1'b0;
      tap[lane] = 0;
      move_last[lane] = 1'b0;
    end

    // Skew the lanes by 0 to 3 symbols, with bit phases that put tap 0 on or near an edge
    lane_delay_ps[0] = 0 * 25000 + 100;
    lane_delay_ps[1] = 2 * 25000 + 1300;
    lane_delay_ps[2] = 1 * 25000 + 2400;
    lane_delay_ps[3] = 3 * 25000 + 700;

    repeat (20) @(posedge link_clk);
    link_rst <= 1'b0;
    repeat (5) @(posedge pattern_clk);
    pattern_rst <= 1'b0;

    // Align from reset
    wait_aligned("start-up", cycles);
    if (realign_count != 0) fail("realign count not zero after start-up");

    // Send plain sub-events, the first one not tag-checked
    for (int n = 0; n < 12; n++) begin
      int hits;
      hits = (n == 5) ? 600 : $urandom_range(40);
      queue_subevent(hits, hits, 1'b1, 1'b0, no_flags(), next_tag);
      next_tag++;
    end
    wait_drained(40000);
    $display("plain sub-events: %0d words checked, %0d hits", words_checked, hits_checked);

    // Code error inside the hits
    flags = '0; flags.code_error = 1'b1;
    queue_subevent(20, 20, 1'b1, 1'b1, flags, next_tag++);
    // Wrong size in the header
    flags = '0; flags.size_mismatch = 1'b1;
    queue_subevent(10, 12, 1'b1, 1'b0, flags, next_tag++);
    // Tag skipped
    next_tag++;
    flags = '0; flags.tag_order = 1'b1;
    queue_subevent(5, 5, 1'b1, 1'b0, flags, next_tag++);
    queue_subevent(5, 5, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);

    // Missing trailer: the last hit is taken for the trailer
    begin
      logic [31:0] hit;
      send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
      send_queue.push_back({4'b0, 16'd4, 8'h01, 8'h02});
      send_queue.push_back({4'b0, 8'h5a, next_tag});
      expect_queue.push_back({HF_HEADER, 8'h5a, next_tag});
      for (int i = 0; i < 4; i++) begin
        hit = {4'd3, 8'(i), 10'd0, 10'(i)};
        send_queue.push_back({4'b0, hit});
        if (i < 3) expect_queue.push_back({HF_HIT, hit});
      end
      send_queue.push_back({1'b1, 3'b0, {4{K29_7}}});
      flags = '0; flags.size_mismatch = 1'b1;
      expect_queue.push_back({HF_END, flags, 8'h00, 16'd3});
      next_tag++;
      // K27.7 before K29.7
      send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
      send_queue.push_back({4'b0, 16'd2, 8'h01, 8'h02});
      send_queue.push_back({4'b0, 8'h5a, next_tag});
      expect_queue.push_back({HF_HEADER, 8'h5a, next_tag});
      hit = 32'h3010_0005;
      send_queue.push_back({4'b0, hit});
      send_queue.push_back({4'b0, hit});
      expect_queue.push_back({HF_HIT, hit});
      expect_queue.push_back({HF_HIT, hit});
      flags = '0; flags.missing_trailer = 1'b1;
      expect_queue.push_back({HF_END, flags, 8'h00, 16'd2});
      next_tag++;
      queue_subevent(3, 3, 1'b1, 1'b0, no_flags(), next_tag++);
    end
    wait_drained(20000);

    // Cut header 0 and then header 1 with a comma word: no FIFO word, one structure error each,
    // and header 0 of the second leaves the raw stream alone
    structure_before = structure_error_count;
    raw_before = raw_subevents;
    send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
    send_queue.push_back({1'b1, 3'b0, {4{K28_5}}});
    send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
    send_queue.push_back({4'b0, 16'd3, 8'h01, 8'h02});
    send_queue.push_back({1'b1, 3'b0, {4{K28_5}}});
    queue_subevent(3, 3, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    wait_link(20);
    if (structure_error_count != 16'(structure_before + 2))
      fail($sformatf("%0d structure errors for two cut headers, expected 2", structure_error_count - structure_before));
    if (raw_subevents != raw_before + 2)
      fail($sformatf("%0d raw sub-events ended for a cut header and a whole one, expected 2", raw_subevents - raw_before));

    // End a sub-event on K27.7 and cut the next header with a comma word at once. The END
    // of the first keeps its own count, although the second closes two cycles after it.
    structure_before = structure_error_count;
    raw_before = raw_subevents;
    begin
      logic [31:0] hit;
      send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
      send_queue.push_back({4'b0, 16'd2, 8'h01, 8'h02});
      send_queue.push_back({4'b0, 8'h5a, next_tag});
      expect_queue.push_back({HF_HEADER, 8'h5a, next_tag});
      hit = 32'h3010_0007;
      send_queue.push_back({4'b0, hit});
      send_queue.push_back({4'b0, hit});
      expect_queue.push_back({HF_HIT, hit});
      expect_queue.push_back({HF_HIT, hit});
      flags = '0; flags.missing_trailer = 1'b1;
      expect_queue.push_back({HF_END, flags, 8'h00, 16'd2});
      next_tag++;
      send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
      send_queue.push_back({1'b1, 3'b0, {4{K28_5}}});
      queue_subevent(3, 3, 1'b1, 1'b0, no_flags(), next_tag++);
    end
    wait_drained(20000);
    wait_link(20);
    if (structure_error_count != 16'(structure_before + 2))
      fail($sformatf("%0d structure errors for a missing trailer and a cut header, expected 2",
                     structure_error_count - structure_before));
    if (raw_subevents != raw_before + 2)
      fail($sformatf("%0d raw sub-events ended around a cut header, expected 2", raw_subevents - raw_before));
    $display("faulty sub-events checked, structure errors %0d, code errors %0d", structure_error_count, code_error_count);

    // Oversized sub-event
    flags = '0; flags.oversized = 1'b1;
    queue_subevent(1010, 1010, 1'b1, 1'b0, flags, next_tag++);
    queue_subevent(2, 2, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(40000);
    $display("oversized sub-event checked");

    // Full FIFO: stop the reader across four sub-events of 600 hits
    hit_ready = 1'b0;
    loose_hits = 1'b1;
    flags = '0;
    repeat (3) queue_subevent(600, 600, 1'b1, 1'b0, flags, next_tag++);
    flags.overflow = 1'b1;
    queue_subevent(600, 600, 1'b1, 1'b0, flags, next_tag++);
    while (send_queue.size() > 0) @(posedge link_clk);
    wait_link(200);
    hit_ready = 1'b1;
    wait_drained(40000);
    loose_hits = 1'b0;
    $display("full FIFO checked, END kept");

    // Slip one lane by a bit in mid-sub-event and realign
    realigns_before = realign_count;
    queue_subevent(300, 300, 1'b1, 1'b0, no_flags(), next_tag);
    while (send_queue.size() > 200) @(posedge link_clk);
    for (int i = lane_written[2]; i > lane_written[2] - 4000; i--)
      lane_bits[2][i % RING] = lane_bits[2][(i - 1) % RING];
    lane_written[2]++;
    slip_cycle = cycle;
    any_hits = 1'b1;
    while (aligned && cycle - slip_cycle < 100000) @(posedge link_clk);
    if (aligned) fail("alignment kept after a slip in mid-sub-event");
    $display("loss declared %0d cycles after the slip", cycle - slip_cycle);
    wait_aligned("after lane slip", cycles);
    if (cycle - slip_cycle > 100000) fail($sformatf("realigned %0d cycles after the slip", cycle - slip_cycle));
    if (realign_count != 16'(realigns_before + 1)) fail($sformatf("realign count %0d", realign_count));
    wait_link(100);
    if (expect_queue.size() > 0) fail("no END after the slip");
    expect_queue.delete();
    any_hits = 1'b0;
    next_tag++;
    queue_subevent(30, 30, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    $display("realignment checked");

    // Slip one lane by a bit between sub-events, where the next comma is misplaced and must end
    // the alignment at once, before any split alignment word or error count can
    realigns_before = realign_count;
    wait_link(50);
    for (int i = lane_written[1]; i > lane_written[1] - 4000; i--)
      lane_bits[1][i % RING] = lane_bits[1][(i - 1) % RING];
    lane_written[1]++;
    slip_cycle = cycle;
    while (aligned && cycle - slip_cycle < 2000) @(posedge link_clk);
    if (aligned) fail("alignment kept after a misplaced comma between sub-events");
    else if (cycle - slip_cycle > 12) fail($sformatf("misplaced comma ended the alignment after %0d cycles", cycle - slip_cycle));
    $display("loss declared %0d cycles after a slip between sub-events", cycle - slip_cycle);
    wait_aligned("after a slip between sub-events", cycles);
    if (realign_count != 16'(realigns_before + 1)) fail($sformatf("realign count %0d", realign_count));
    queue_subevent(30, 30, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);

    // Reset the link domain in mid-sub-event: the pattern side sees the abort
    queue_subevent(400, 400, 1'b1, 1'b0, no_flags(), next_tag++);
    while (send_queue.size() > 200) @(posedge link_clk);
    link_rst <= 1'b1;
    wait_link(4);
    link_rst <= 1'b0;
    expect_queue.delete();
    wait_aligned("after link reset", cycles);
    if (aborts != 1) fail($sformatf("%0d hit_abort pulses after the link reset", aborts));
    queue_subevent(30, 30, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);

    // Reset the pattern domain in mid-sub-event: the link side drops to the next header
    queue_subevent(400, 400, 1'b1, 1'b0, no_flags(), next_tag++);
    while (send_queue.size() > 200) @(posedge link_clk);
    @(posedge pattern_clk);
    pattern_rst <= 1'b1;
    repeat (3) @(posedge pattern_clk);
    pattern_rst <= 1'b0;
    expect_queue.delete();
    while (send_queue.size() > 0) @(posedge link_clk);
    wait_link(100);
    queue_subevent(30, 30, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    $display("domain resets checked");

    // Single bit flips while aligned: each costs one flagged sub-event at most, never a realignment
    realigns_before = realign_count;
    alignment_drops = 0;
    watch_alignment = 1'b1;
    wait_link(FLIP_GAP);
    for (int lane = 0; lane < 4; lane++)
      for (int b = 0; b < 10; b++) flip_case(FLIP_HIT, lane, b);
    $display("bit flips in hits: 40 done, realign count %0d, alignment lost in %0d cycles",
             realign_count - realigns_before, alignment_drops);
    for (int lane = 0; lane < 4; lane++)
      for (int b = lane % 2; b < 10; b += 2) begin
        flip_case(FLIP_HEADER0, lane, b);
        flip_case(FLIP_HEADER1, lane, 9 - b);
      end
    $display("bit flips in headers: 40 done, realign count %0d, alignment lost in %0d cycles",
             realign_count - realigns_before, alignment_drops);
    flips = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int b = lane % 3; b < 10; b += 3) begin
        flip_case(FLIP_START, lane, b);
        flip_case(FLIP_END, lane, b);
        flip_case(FLIP_TRAILER, lane, 9 - b);
        flips += 3;
      end
    $display("bit flips in K27.7, K29.7 and trailers: %0d done, realign count %0d, alignment lost in %0d cycles",
             flips, realign_count - realigns_before, alignment_drops);
    for (int lane = 0; lane < 4; lane++)
      for (int b = 0; b < 10; b++) begin
        flip_case(FLIP_COMMA, lane, b);
        flip_case(FLIP_ALIGN, lane, b);
      end
    $display("bit flips in idle K28.5 and K28.3: 80 done, realign count %0d, alignment lost in %0d cycles",
             realign_count - realigns_before, alignment_drops);

    // One misplaced comma in each lane, in a sub-event and in idle words
    for (int lane = 0; lane < 4; lane++) begin
      plant_case(lane, 1'b0);
      plant_case(lane, 1'b1);
    end
    $display("misplaced commas: 8 planted, count %0d, realign count %0d, alignment lost in %0d cycles",
             misplaced_comma_count, realign_count - realigns_before, alignment_drops);
    watch_alignment = 1'b0;
    test_case = "";
    if (realign_count != realigns_before || alignment_drops != 0)
      fail($sformatf("single bit errors realigned %0d times, alignment lost in %0d cycles",
                     realign_count - realigns_before, alignment_drops));

    // Real losses: a lane slipped by a whole symbol or by two bits in idle, where only the
    // alignment words or the commas show it, and continuous errors in mid-sub-event
    realigns_before = realign_count;
    slip_lane(0, 10);
    expect_realign("lane 0 slipped by a symbol", cycle, realigns_before);
    queue_subevent(30, 30, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    realigns_before = realign_count;
    slip_lane(2, 2);
    expect_realign("lane 2 slipped by two bits", cycle, realigns_before);
    queue_subevent(30, 30, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    realigns_before = realign_count;
    queue_subevent(300, 300, 1'b1, 1'b0, no_flags(), next_tag);
    while (send_queue.size() > 200) @(posedge link_clk);
    noise_end[3] = lane_written[3] + 3000;
    slip_cycle = cycle;
    any_hits = 1'b1;
    expect_realign("lane 3 noise for 300 symbols", slip_cycle, realigns_before);
    wait_link(100);
    if (expect_queue.size() > 0) fail("no END after the noise");
    expect_queue.delete();
    any_hits = 1'b0;
    next_tag++;
    queue_subevent(30, 30, 1'b1, 1'b0, no_flags(), next_tag++);
    wait_drained(20000);
    $display("real losses checked");

    // Reset message: old tags still follow, and the first other tag starts the new sequence
    structure_before = structure_error_count;
    restart_flagged = 0;
    test_case = "Reset message, late old sub-event: ";
    tag = next_tag;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    send_reset_message(tag + 2);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 2);
    old_tag = tag + 2;
    tag = tag + 24'h000100;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 3);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, late old sub-event checked: pulse %0d cycles after the toggle, old tag %h, new tag %h, skip to %h",
             restart_latency, old_tag, tag, 24'(tag + 3));
    tag = tag + 3;

    // Reset message followed at once by the new sequence
    test_case = "Reset message, new sequence: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 2);
    wait_drained(20000);
    send_reset_message(tag + 2);
    tag = tag + 24'h000200;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, new sequence checked: new tag %h, skip to %h", tag, 24'(tag + 2));
    tag = tag + 2;

    // Two Reset messages before the first new sub-event
    test_case = "two Reset messages: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    send_reset_message(tag + 1);
    wait_link(300);
    send_reset_message(tag + 1);
    tag = tag + 24'h000300;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("two Reset messages 300 cycles apart checked: new tag %h, skip to %h", tag, 24'(tag + 2));
    tag = tag + 2;

    // Corrupt the trigger type of header 1 and keep the tag, so that the sub-event follows
    // the previous tag and leaves the restart open. D0.0 with bit e flipped is a group of the
    // other disparity, which the decoder reports at once.
    test_case = "Reset message, corrupt header 1: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    send_reset_message(tag + 2);
    tag = tag + 2;
    send_queue.push_back({1'b1, 3'b0, {4{K27_7}}});
    send_queue.push_back({4'b0, 16'd6, 8'h01, 8'h02});
    send_queue.push_back({1'b0, 4'd4, 2'd3, 1'b1, 4'b0, 8'h00, tag});
    for (int i = 0; i < 6; i++) send_queue.push_back({4'b0, 4'd2, 8'(i), 10'd0, 10'(i)});
    send_queue.push_back({4'b0, tag[15:0], 16'd6});
    send_queue.push_back({1'b1, 3'b0, {4{K29_7}}});
    expect_queue.push_back({2'b01, HF_HEADER, 32'd0});
    flags = '0; flags.code_error = 1'b1;
    expect_queue.push_back({2'b00, HF_END, flags, 8'h00, 16'd0});
    restart_flagged++;
    old_tag = tag;
    tag = tag + 24'h000400;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, corrupt header 1 checked: corrupt tag %h, next tag %h, skip to %h",
             old_tag, tag, 24'(tag + 2));
    tag = tag + 2;

    // Reset message in the cycle that takes header 1 of the first new sub-event. An attempt
    // that misses is early, which leaves the same outcome, so up to four are made.
    test_case = "Reset message with header 1: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    tag = tag + 1;
    restart_hit = 1'b0;
    for (int attempt = 1; attempt <= 4 && !restart_hit; attempt++) begin
      old_tag = tag;
      tag = tag + 24'h000500;
      queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
      reset_with_header1(tag, old_tag, header_gap_taken, toggle_after, restart_hit);
      wait_drained(20000);
      $display("Reset message with header 1, attempt %0d: toggle %0d cycles after K27.7, header 1 taken %0d cycles after K27.7, %s, new tag %h",
               attempt, toggle_after, header_gap_taken, restart_hit ? "pulse in the same cycle" : "pulse not in that cycle", tag);
    end
    if (!restart_hit) fail("sequence_restart never reached the framer in the cycle that takes header 1");
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 3);
    wait_drained(20000);
    $display("Reset message with header 1 checked: skip to %h", 24'(tag + 2));
    tag = tag + 3;

    // Late old sub-event after a skipped tag: flagged for the skip, and the new sequence is not
    test_case = "Reset message, late old sub-event after a skip: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 2);
    wait_drained(20000);
    send_reset_message(tag + 4);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 4);
    restart_flagged++;
    old_tag = tag + 4;
    tag = tag + 24'h000600;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, late old sub-event after a skip checked: skip to old tag %h, new tag %h, skip to %h",
             old_tag, tag, 24'(tag + 2));
    tag = tag + 2;

    // Two late old sub-events in order, the second on the last tag
    test_case = "Reset message, late old sub-events in order: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    send_reset_message(tag + 3);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 2);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 3);
    old_tag = tag + 3;
    tag = tag + 24'h000700;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    $display("Reset message, late old sub-events in order checked: old tags up to %h, new tag %h",
             old_tag, tag);
    tag = tag + 1;

    // Last old tag never sent by the crate
    test_case = "Reset message, last old tag not sent: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    send_reset_message(tag + 2);
    old_tag = tag + 2;
    tag = tag + 24'h000800;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, last old tag not sent checked: old tag %h, new tag %h, skip to %h",
             old_tag, tag, 24'(tag + 2));
    tag = tag + 2;

    // New sequence going on from the old tag, which leaves no tag old and flags its first skip
    test_case = "Reset message, sequence going on from the old tag: ";
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 1);
    wait_drained(20000);
    send_reset_message(tag + 1);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 2);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag + 3);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 5);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, sequence going on from the old tag checked: last tag %h, skip to %h",
             24'(tag + 1), 24'(tag + 5));
    tag = tag + 5;

    // Old tags across the wrap of the tag circle
    test_case = "Reset message, old tags across the wrap: ";

    // Start a sequence below the wrap
    send_reset_message(tag);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), 24'hfffffd);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), 24'hfffffe);
    wait_drained(20000);

    // Send the late old sub-events, then the new sequence
    send_reset_message(24'h000001);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), 24'hffffff);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), 24'h000000);
    tag = 24'h000400;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, old tags across the wrap checked: old tags ffffff and 000000, new tag %h, skip to %h",
             tag, 24'(tag + 2));
    tag = tag + 2;

    // New tag between the ends of a wrapped old range, which is not old
    test_case = "Reset message, new tag between wrapped ends: ";

    // Start a sequence below the wrap
    send_reset_message(tag);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), 24'hfffff0);
    wait_drained(20000);

    // Send the new sequence first, while the old range still wraps
    send_reset_message(24'h000010);
    tag = 24'h800000;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, new tag between wrapped ends checked: old tags fffff1 to 000010, new tag %h, skip to %h",
             tag, 24'(tag + 2));
    tag = tag + 2;

    // Late sub-event on the last old tag across the wrap, after two skipped tags
    test_case = "Reset message, late last tag across the wrap: ";

    // Start a sequence below the wrap
    send_reset_message(tag);
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), 24'hfffffe);
    wait_drained(20000);

    // Send the late last tag without ffffff and 000000, then the new sequence
    send_reset_message(24'h000001);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), 24'h000001);
    restart_flagged++;
    tag = 24'h400000;
    queue_subevent(6, 6, 1'b1, 1'b0, no_flags(), tag);
    queue_subevent(6, 6, 1'b1, 1'b0, tag_order_only(), tag + 2);
    restart_flagged++;
    wait_drained(20000);
    $display("Reset message, late last tag across the wrap checked: skip to old tag 000001, new tag %h, skip to %h",
             tag, 24'(tag + 2));
    next_tag = tag + 3;

    // Count the flagged sub-events of the section
    test_case = "Reset message: ";
    wait_link(20);
    if (structure_error_count != 16'(structure_before + restart_flagged))
      fail($sformatf("structure_error_count rose by %0d, expected %0d", 16'(structure_error_count - structure_before),
                     restart_flagged));
    $display("Reset message cases checked, structure errors %0d for %0d flagged sub-events",
             16'(structure_error_count - structure_before), restart_flagged);
    test_case = "";

    // Lane alone: lock after reset on a comma of negative disparity
    single_rst <= 1'b0;
    wait_link(4);
    single_received.delete();
    single_check("lock after reset", 1'b1, 1'b1);

    // Relock on a comma of positive disparity, with balanced symbols around the relock so that
    // the decoder's running disparity still matches the sender's
    while (!single_rd) single_send(1'b0, 8'($urandom));
    for (int i = 0; i < 8; i++) single_send(1'b0, 8'hb5);
    while (single_bits.size() > 40) @(posedge link_clk);
    single_relock <= 1'b1;
    @(posedge link_clk);
    single_relock <= 1'b0;
    @(negedge link_clk);
    single_received.delete();
    if (!single_rd) fail("single lane: sender not at positive disparity before the relock comma");
    single_check("relock at positive disparity", 1'b1, 1'b1);
    if (single_misplaced_count != 0) fail($sformatf("single lane: %0d misplaced commas reported on a first lock", single_misplaced_count));

    // Insert one bit while locked: the next comma is misplaced, reported once and locked on
    misplaced_before = single_misplaced_count;
    for (int i = 0; i < 4; i++) single_send(1'b0, 8'hb5);
    single_bits.push_back(1'b0);
    for (int i = 0; i < 4; i++) single_send(1'b0, 8'hb5);
    single_received.delete();
    single_check("misplaced comma", 1'b0, 1'b0);
    if (single_misplaced_count != misplaced_before + 1)
      fail($sformatf("single lane: %0d misplaced commas reported after a one-bit slip, expected 1",
                     single_misplaced_count - misplaced_before));

    // Lane that keeps its boundary: K28.7 and a balanced group that starts with the two bits
    // that end K28.7 form a comma five bits off the boundary, with no code error at all.
    // The lane reports it once, keeps its boundary and marks one of the two symbols.
    test_case = "single lane, boundary kept: ";
    single_follow <= 1'b0;
    for (int i = 0; i < 4; i++) single_send(1'b0, 8'hb5);
    single_wait_sent();
    single_received.delete();
    misplaced_before = single_misplaced_count;
    begin
      logic [7:0] after_k28_7;
      int found;
      for (int i = 0; i < 6; i++) single_send(1'b0, 8'hb5);
      after_k28_7 = single_rd ? 8'h03 : 8'h0c;
      single_send(1'b1, 8'hfc);
      single_send(1'b0, after_k28_7);
      for (int i = 0; i < 6; i++) single_send(1'b0, 8'hb5);
      single_wait_sent();
      found = -1;
      for (int i = 0; i < single_received.size(); i++)
        if (single_received[i][8:0] == 9'h1fc) found = i;
      if (found < 0 || found + 1 >= single_received.size()) begin
        fail("K28.7 and the group after it not delivered");
      end else begin
        if (single_received[found + 1][8:0] != {1'b0, after_k28_7})
          fail($sformatf("symbol after K28.7 is %h, expected %h", single_received[found + 1][8:0], after_k28_7));
        if (!single_received[found][9] && !single_received[found + 1][9])
          fail("neither symbol under the misplaced comma is marked as an error");
        for (int i = 0; i < single_received.size(); i++)
          if (i != found && i != found + 1 && single_received[i] != {2'b00, 8'hb5})
            fail($sformatf("symbol %0d is %h, expected a clean D21.5", i, single_received[i]));
      end
      if (single_misplaced_count != misplaced_before + 1)
        fail($sformatf("%0d misplaced commas reported, expected 1", single_misplaced_count - misplaced_before));
      $display("single lane, boundary kept: %0d symbols checked around a comma across K28.7",
               single_received.size());
    end
    test_case = "";

    $display("raw stream carried %0d sub-events", raw_subevents);
    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("PASS tb_link_rx: %0d words and %0d hits checked", words_checked, hits_checked);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
