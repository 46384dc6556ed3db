// Reset synchronizer

module cdc_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Start asserted, as configuration leaves the flops, so that a simulation whose reset
  // source is low from time zero still sees a reset
  /* verilator lint_off PROCASSINIT */
  (* keep *) logic cdc_meta = 1'b1;
  (* keep *) logic cdc_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  // Assert at once and release on the second clock edge after rst_in falls
  // The flops are kept because synthesis otherwise merges every synchronizer of one source
  // into one, which undoes the copies given to units on opposite sides of the die.
  (* keep *) always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) begin
      cdc_meta <= 1'b1;
      cdc_hold <= 1'b1;
    end else begin
      cdc_meta <= 1'b0;
      cdc_hold <= cdc_meta;
    end
  end

  assign rst_out = cdc_hold;

endmodule
