// Raw FIFO of one link

module sram_raw_input
  import sys_pkg::*;
(
  input  logic        link_clk,
  input  logic        link_rst,
  input  logic        raw_valid,
  input  logic        raw_sop,
  input  logic        raw_eop,
  input  logic [31:0] raw_data,

  input  logic        clk,
  input  logic        rst,
  output logic        word_valid,
  output raw_word_t   word_data,
  input  logic        word_ready,
  output logic        word_abort
);

  logic      write_valid;
  logic      write_ready;
  logic      write_abort;
  raw_word_t write_word;
  logic      dropping;

  // Drop from a refused word until the next header, also after a far-side flush
  assign write_word = {raw_sop, raw_eop, raw_data};
  assign write_valid = raw_valid && !(dropping && !raw_sop);

  always_ff @(posedge link_clk) begin
    if (link_rst || write_abort) dropping <= 1'b1;
    else if (write_valid && !write_ready) dropping <= 1'b1;
    else if (write_valid) dropping <= 1'b0;
  end

  logic      fifo_valid;
  raw_word_t fifo_data;
  logic      fifo_ready;

  cdc_fifo #(.WIDTH($bits(raw_word_t)), .DEPTH_LOG2(RAW_FIFO_LOG2)) fifo (
    .wr_clk(link_clk), .wr_rst(link_rst),
    .wr_valid(write_valid), .wr_data(write_word), .wr_ready(write_ready),
    .wr_abort(write_abort), .wr_level(),
    .rd_clk(clk), .rd_rst(rst),
    .rd_valid(fifo_valid), .rd_data(fifo_data), .rd_ready(fifo_ready),
    .rd_abort(word_abort), .rd_level()
  );

  // Register the word next to the block RAM, whose output is slow (4.3 ns), before it
  // travels to the writer. A flush drops the registered word with the FIFO's own.
  assign fifo_ready = !word_valid || word_ready;

  always_ff @(posedge clk) begin
    if (rst || word_abort) word_valid <= 1'b0;
    else if (fifo_ready) word_valid <= fifo_valid;
    if (fifo_ready && fifo_valid) word_data <= fifo_data;
  end

endmodule
