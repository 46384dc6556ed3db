// Register port slice

module reg_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  input  logic [9:0]  in_address,
  input  logic        in_write,
  input  logic [31:0] in_write_data,
  output logic        in_done,
  output logic [31:0] in_read_data,

  output logic        out_valid,
  output logic [9:0]  out_address,
  output logic        out_write,
  output logic [31:0] out_write_data,
  input  logic        out_done,
  input  logic [31:0] out_read_data
);

  // Register the strobes in the block's own reset
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      in_done <= 1'b0;
    end else begin
      out_valid <= in_valid;
      in_done <= out_done;
    end
  end

  // Register the access and the answer
  // The flops are kept so that synthesis does not merge the copies of the shared address and
  // data, each of which is placed next to its own block.
  (* keep *) always_ff @(posedge clk) begin
    if (in_valid) begin
      out_address <= in_address;
      out_write <= in_write;
      out_write_data <= in_write_data;
    end
    if (out_done) in_read_data <= out_read_data;
  end

endmodule
