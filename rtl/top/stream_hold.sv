// Stream holding register

module stream_hold #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // Hold one word. The input is taken only while the register is empty, so that neither side
  // sees a combinational path to the other and the data register needs no multiplexer; a word
  // passes at most every second cycle.
  assign in_ready = !out_valid;

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else if (out_valid) out_valid <= !out_ready;
    else out_valid <= in_valid;
  end

  always_ff @(posedge clk) if (!out_valid) out_data <= in_data;

endmodule
