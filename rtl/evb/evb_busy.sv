// BUSY toward the central trigger

module evb_busy
  import evb_pkg::*;
#(
  parameter int QUEUE_HIGH = 224,
  parameter int QUEUE_LOW = 160
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                fc_aligned,
  input  logic                sys_not_ready,
  input  logic                sram_above_high,
  input  logic                sram_below_low,
  input  logic                ring_above_high,
  input  logic                ring_below_low,
  input  logic [QUEUE_LOG2:0] queue_level,
  output logic                busy_d
);

  // Hold the not-ready level until it has been low for two clocks
  logic system_held;

  cdc_reset_sync system_sync (
    .clk(clk),
    .rst_in(sys_not_ready),
    .rst_out(system_held)
  );

  // Set at once by the system side, released only below every low-water mark
  // A receiver that is still training would lose any trigger, so hold BUSY until it is aligned.
  logic set_busy;
  logic release_busy;

  assign set_busy = rst || !fc_aligned || system_held || sram_above_high || ring_above_high ||
                    queue_level > (QUEUE_LOG2 + 1)'(QUEUE_HIGH);
  assign release_busy = sram_below_low && ring_below_low &&
                        queue_level < (QUEUE_LOG2 + 1)'(QUEUE_LOW);

  // Start asserted, as the system reset sets it from configuration on, so that BUSY is known
  // at the pin before any clock runs
  /* verilator lint_off PROCASSINIT */
  logic busy_level = 1'b1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge sys_not_ready) begin
    if (sys_not_ready) busy_level <= 1'b1;
    else if (set_busy) busy_level <= 1'b1;
    else if (release_busy) busy_level <= 1'b0;
  end

  assign busy_d = busy_level;

endmodule
