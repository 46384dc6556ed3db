// Two-flop bit synchronizer

module cdc_bit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Keep the register names, because timing scripts find crossings by the cdc_meta prefix.
  (* keep *) logic [WIDTH-1:0] cdc_meta;
  (* keep *) logic [WIDTH-1:0] cdc_hold;

  // Keep the flops as well, because synthesis otherwise merges the synchronizers of one source
  // in different units into one, which is then placed far from some of its loads.
  (* keep *) always_ff @(posedge clk) begin
    cdc_meta <= d;
    cdc_hold <= cdc_meta;
  end

  assign q = cdc_hold;

endmodule
