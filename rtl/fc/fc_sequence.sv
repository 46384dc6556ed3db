// Reset message toward the link receivers

module fc_sequence (
  input  logic        clk,
  input  logic        trigger_valid,
  input  logic [23:0] trigger_tag,
  input  logic        reset_valid,
  output logic        sequence_toggle,
  output logic [23:0] sequence_tag
);

  // Neither the toggle nor the tag is ever reset, so that a fast-control reset cannot look like a
  // Reset message. The names are kept, because the routed-delay check pairs a payload with its
  // request toggle by them.
  /* verilator lint_off PROCASSINIT */
  logic        request_toggle = 1'b0;
  logic [23:0] last_trigger_tag = '0;
  logic [23:0] cdc_payload_tag = '0;
  /* verilator lint_on PROCASSINIT */

  // Hold the last tag triggered before each Reset message until the next one. Messages are at
  // least five symbols (0.5 us) apart, so each link takes a still word on the toggle's edge.
  always_ff @(posedge clk) begin
    if (trigger_valid) last_trigger_tag <= trigger_tag;
    if (reset_valid) begin
      request_toggle <= !request_toggle;
      cdc_payload_tag <= last_trigger_tag;
    end
  end

  assign sequence_toggle = request_toggle;
  assign sequence_tag = cdc_payload_tag;

endmodule
