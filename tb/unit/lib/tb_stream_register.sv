// Stream register testbench

`timescale 1ns/1ps

module tb_stream_register #(
  parameter bit HOLD = 1'b0
);

  localparam int WIDTH = 16;
  localparam int CAPACITY = HOLD ? 1 : 2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             in_ready;
  logic             out_valid;
  logic [WIDTH-1:0] out_data;
  logic             out_ready = 1'b0;

  generate
    if (HOLD) begin : unit
      stream_hold #(.WIDTH(WIDTH)) dut (
        .clk(clk), .rst(rst), .in_valid(in_valid), .in_data(in_data), .in_ready(in_ready),
        .out_valid(out_valid), .out_data(out_data), .out_ready(out_ready));
    end else begin : unit
      stream_slice #(.WIDTH(WIDTH)) dut (
        .clk(clk), .rst(rst), .in_valid(in_valid), .in_data(in_data), .in_ready(in_ready),
        .out_valid(out_valid), .out_data(out_data), .out_ready(out_ready));
    end
  endgenerate

  always #5 clk = !clk;

  string unit_name = HOLD ? "stream_hold" : "stream_slice";
  integer seed = 1;
  int errors = 0;

  // Show the first errors and the first of every check, and stop once a fault is beyond doubt
  string checks_shown[$];
  task automatic fail(input string check, input string what);
    bit shown;

    errors++;
    shown = 1'b0;
    foreach (checks_shown[i]) if (checks_shown[i] == check) shown = 1'b1;
    if (!shown) checks_shown.push_back(check);
    if (errors <= 20 || !shown) $display("FAIL %0t: %s: %s", $time, unit_name, what);
    if (errors >= 2000) begin
      $display("FAIL %s: stopped after %0d errors", unit_name, errors);
      $fatal(1, "%0d errors", errors);
    end
  endtask

  function automatic bit chance(input int percent);
    return ($unsigned($random(seed)) % 100) < percent;
  endfunction

  // Spread the word number over every bit, one to one
  function automatic logic [WIDTH-1:0] word(input int number);
    return WIDTH'(number * 40503 + 4660);
  endfunction

  // Scoreboard and edge history
  logic [WIDTH-1:0] expected[$];
  int sent = 0;
  int received = 0;
  int in_fires = 0;
  int out_fires = 0;
  int peak = 0;
  bit stalled = 1'b0;
  logic [WIDTH-1:0] stalled_data;
  bit taken = 1'b0;
  logic [WIDTH-1:0] taken_data;
  int resets = 0;
  int resets_in_flight = 0;
  int resets_full = 0;
  int ready_in_reset = 0;

  // Flip the inputs between edges and check that no output follows them
  task automatic probe;
    logic ready_seen, valid_seen;
    logic [WIDTH-1:0] data_seen;
    logic keep_valid, keep_ready, keep_rst;
    logic [WIDTH-1:0] keep_data;

    #1;
    ready_seen = in_ready;
    valid_seen = out_valid;
    data_seen = out_data;
    keep_valid = in_valid;
    keep_ready = out_ready;
    keep_rst = rst;
    keep_data = in_data;

    for (int combo = 1; combo < 8; combo++) begin
      in_valid = keep_valid ^ combo[2];
      out_ready = keep_ready ^ combo[1];
      rst = keep_rst ^ combo[0];
      in_data = combo[0] ? ~keep_data : keep_data;
      #0.5;
      if (in_ready !== ready_seen)
        fail("ready path", $sformatf("in_ready moves from %b to %b between edges (in_valid %b, out_ready %b, rst %b)",
                       ready_seen, in_ready, in_valid, out_ready, rst));
      if (out_valid !== valid_seen || out_data !== data_seen)
        fail("output path", "out_valid or out_data moves between edges");
    end

    in_valid = keep_valid;
    out_ready = keep_ready;
    rst = keep_rst;
    in_data = keep_data;
    #1;
  endtask

  // Judge the values that the coming edge will take
  task automatic judge;
    bit in_fire;
    bit out_fire;
    logic [WIDTH-1:0] due;

    // Icarus gives $isunknown of a concatenation as true, so reduce the bits instead
    if (!rst && (^{in_ready, out_valid}) === 1'bx)
      fail("unknown", $sformatf("unknown control: in_ready %b, out_valid %b", in_ready, out_valid));

    if (rst) begin
      resets++;
      if (expected.size() > 0) resets_in_flight++;
      if (expected.size() == CAPACITY) resets_full++;
      if (in_ready) ready_in_reset++;
      expected.delete();
      stalled = 1'b0;
      taken = 1'b0;
      return;
    end

    in_fire = in_valid && in_ready;
    out_fire = out_valid && out_ready;

    if (stalled && (out_valid !== 1'b1 || out_data !== stalled_data))
      fail("stability", $sformatf("offered word %h withdrawn or changed to %h (out_valid %b) before it was taken",
                     stalled_data, out_data, out_valid));
    if (HOLD && in_ready !== !out_valid)
      fail("hold ready", $sformatf("in_ready %b with out_valid %b", in_ready, out_valid));
    if (HOLD && taken && (out_valid !== 1'b1 || out_data !== taken_data))
      fail("latency", $sformatf("word %h taken at the last edge is not offered now (out_valid %b, out_data %h)",
                     taken_data, out_valid, out_data));
    if (expected.size() == 0 && in_ready !== 1'b1)
      fail("empty ready", "empty, but in_ready is low");
    if (expected.size() == 0 && out_valid)
      fail("phantom", $sformatf("offers word %h that was never taken", out_data));

    if (out_fire && expected.size() > 0) begin
      due = expected.pop_front();
      if (out_data !== due) fail("order", $sformatf("delivered word %h where %h was due", out_data, due));
      out_fires++;
      received++;
    end

    if (in_fire) begin
      expected.push_back(in_data);
      in_fires++;
      sent++;
    end

    if (expected.size() > CAPACITY) fail("capacity", $sformatf("holds %0d words", expected.size()));
    if (expected.size() > peak) peak = expected.size();

    stalled = out_valid && !out_ready;
    stalled_data = out_data;
    taken = in_fire;
    taken_data = in_data;
  endtask

  // Run one clock cycle from just after an edge to just after the next
  task automatic cycle(input logic valid, input logic ready, input logic reset = 1'b0);
    rst = reset;
    in_valid = valid;
    out_ready = ready;
    in_data = word(sent);
    probe();
    #2;
    judge();
    @(posedge clk);
    #1;
  endtask

  // Empty the unit and check that nothing is left behind
  task automatic drain;
    repeat (CAPACITY + 2) cycle(1'b0, 1'b1);
    if (expected.size() != 0) fail("lost", $sformatf("%0d words never delivered", expected.size()));
    if (out_valid !== 1'b0) fail("drain", "out_valid still high after draining");
    expected.delete();
  endtask

  // Reset for two cycles
  task automatic reset_unit;
    repeat (2) cycle(1'b0, 1'b0, 1'b1);
    if (out_valid !== 1'b0) fail("reset", "out_valid high after the reset edge");
  endtask

  // Run random traffic until the given number of words is out
  task automatic traffic(input int words, input int valid_percent, input int ready_percent);
    int start;
    int cycles;

    start = received;
    cycles = 0;
    peak = 0;
    while (received - start < words) begin
      cycle(chance(valid_percent), chance(ready_percent));
      cycles++;
    end
    drain();
    $display("%s: %0d words at in_valid %0d%%, out_ready %0d%% in %0d cycles, peak %0d words held, %0d errors",
             unit_name, received - start, valid_percent, ready_percent, cycles, peak, errors);
    if (peak != CAPACITY) fail("peak", $sformatf("peak of %0d words held under stalls, %0d expected", peak, CAPACITY));
  endtask

  initial begin
    int measured;
    int fill;
    int ready_run;
    int start;
    logic ready;

    void'($value$plusargs("seed=%d", seed));
    $display("%s: seed %0d", unit_name, seed);

    reset_unit();

    // Fill with the output stalled
    in_fires = 0;
    repeat (6) cycle(1'b1, 1'b0);
    $display("%s: %0d words taken with the output stalled", unit_name, in_fires);
    if (in_fires != CAPACITY) fail("fill", $sformatf("took %0d words with the output stalled, %0d expected", in_fires, CAPACITY));
    drain();

    // Measure the rate with both sides always ready
    repeat (10) cycle(1'b1, 1'b1);
    in_fires = 0;
    out_fires = 0;
    repeat (200) cycle(1'b1, 1'b1);
    measured = HOLD ? 100 : 200;
    $display("%s: %0d words in, %0d out in 200 cycles with both sides ready", unit_name, in_fires, out_fires);
    if (in_fires != measured || out_fires != measured)
      fail("rate", $sformatf("rate of %0d in and %0d out per 200 cycles, %0d expected", in_fires, out_fires, measured));
    drain();

    // Random traffic at several stall densities
    traffic(3000, 50, 50);
    traffic(3000, 90, 25);
    traffic(3000, 25, 90);
    traffic(3000, 95, 80);

    // Hold out_ready in runs of one to eight cycles
    start = received;
    while (received - start < 3000) begin
      ready = chance(50);
      ready_run = 1 + $unsigned($random(seed)) % 8;
      repeat (ready_run) cycle(chance(85), ready);
    end
    drain();
    $display("%s: %0d words with out_ready in runs, %0d errors", unit_name, received - start, errors);

    // Reset with words in flight, then offer a word in the first cycle after it
    for (int trial = 0; trial < 60; trial++) begin
      repeat (trial % 4) cycle(1'b1, 1'b0);
      fill = $unsigned($random(seed)) % 4;
      repeat (fill) cycle(chance(70), chance(50));
      repeat (1 + trial % 2) cycle(chance(50), chance(50), 1'b1);
      if (out_valid !== 1'b0) fail("reset", "out_valid high after the reset edge");
      if (in_ready !== 1'b1) fail("reset ready", "in_ready low in the first cycle after reset");
      in_fires = 0;
      cycle(1'b1, chance(50));
      if (in_fires != 1) fail("reset take", "word offered in the first cycle after reset was not taken");
      repeat (4) cycle(chance(60), chance(60));
      drain();
    end
    $display("%s: %0d reset cycles, %0d with words in flight, %0d with the unit full, in_ready high in %0d, %0d errors",
             unit_name, resets, resets_in_flight, resets_full, ready_in_reset, errors);
    if (resets_in_flight < 20 || resets_full < 10) fail("reset coverage", "too few resets met words in flight");

    $display("%s: %0d words sent, %0d delivered", unit_name, sent, received);
    if (errors == 0) begin
      $display("PASS %s", unit_name);
      $finish;
    end
    $display("FAIL %s: %0d errors", unit_name, errors);
    $fatal(1, "%0d errors", errors);
  end

  initial begin
    #2ms;
    $display("FAIL %s: time-out", unit_name);
    $fatal(1, "time-out");
  end

endmodule
