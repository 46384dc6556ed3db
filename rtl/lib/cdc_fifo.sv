// Crossing FIFO

module cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  wr_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  wr_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_ready,
  output logic                  wr_abort,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  rd_rst,
  /* verilator lint_on SYNCASYNCNET */
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_ready,
  output logic                  rd_abort,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int DEPTH = 1 << DEPTH_LOG2;
  localparam int POINTER_BITS = DEPTH_LOG2 + 1;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Take each binary bit as the parity of the Gray bits above it, which synthesis builds as a
  // shallow tree per bit instead of one chain through every bit
  function automatic logic [POINTER_BITS-1:0] from_gray(input logic [POINTER_BITS-1:0] value);
    logic [POINTER_BITS-1:0] result;
    for (int i = 0; i < POINTER_BITS; i++) result[i] = ^(value >> i);
    return result;
  endfunction

  // Write side registers
  logic [POINTER_BITS-1:0] wr_pointer;
  logic [POINTER_BITS-1:0] wr_gray;
  logic                    wr_flush_request;
  logic                    wr_flush_ack;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic                    rd_request_at_wr;
  logic                    rd_request_at_wr_last;
  logic                    rd_ack_at_wr;
  logic                    wr_hold;
  logic                    wr_accept;

  // Read side registers
  logic [POINTER_BITS-1:0] rd_pointer;
  logic [POINTER_BITS-1:0] rd_gray;
  logic                    rd_flush_request;
  logic                    rd_flush_ack;
  logic [POINTER_BITS-1:0] wr_gray_at_rd;
  logic                    wr_request_at_rd;
  logic                    wr_request_at_rd_last;
  logic                    wr_ack_at_rd;
  logic                    rd_hold;
  logic                    rd_fetch;
  logic                    rd_holding_word;

  // Cross pointers and flush handshakes
  cdc_bit_sync #(.WIDTH(POINTER_BITS + 2)) sync_to_wr (
    .clk(wr_clk),
    .d({rd_gray, rd_flush_request, rd_flush_ack}),
    .q({rd_gray_at_wr, rd_request_at_wr, rd_ack_at_wr})
  );

  cdc_bit_sync #(.WIDTH(POINTER_BITS + 2)) sync_to_rd (
    .clk(rd_clk),
    .d({wr_gray, wr_flush_request, wr_flush_ack}),
    .q({wr_gray_at_rd, wr_request_at_rd, wr_ack_at_rd})
  );

  // Hold each side from its own reset until both flush handshakes are over
  assign wr_hold = wr_rst || wr_flush_request || wr_flush_ack || rd_request_at_wr || rd_ack_at_wr;
  assign rd_hold = rd_rst || rd_flush_request || rd_flush_ack || wr_request_at_rd || wr_ack_at_rd;

  // Convert the synchronized pointers a cycle late to keep the level paths short.
  // The level then lags by one more cycle, which only makes it pessimistic.
  logic [POINTER_BITS-1:0] rd_pointer_at_wr;
  logic [POINTER_BITS-1:0] wr_pointer_at_rd;

  always_ff @(posedge wr_clk) rd_pointer_at_wr <= from_gray(rd_gray_at_wr);
  always_ff @(posedge rd_clk) wr_pointer_at_rd <= from_gray(wr_gray_at_rd);

  // Write side
  logic [POINTER_BITS-1:0] wr_used;
  assign wr_used = wr_pointer - rd_pointer_at_wr;
  // Test full and empty by comparing pointers, which is shallower than the level's subtraction
  assign wr_ready = !wr_hold &&
                    (wr_pointer != {!rd_pointer_at_wr[DEPTH_LOG2], rd_pointer_at_wr[DEPTH_LOG2-1:0]});
  assign wr_accept = wr_valid && wr_ready;
  assign wr_level = wr_hold ? '0 : wr_used;
  assign wr_abort = rd_request_at_wr && !rd_request_at_wr_last && !wr_rst;

  // Raise the flush request at once on a reset, so that the read side sees the flush also
  // when the write clock has stopped and the reset has no edge to act on
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) begin
      wr_flush_request <= 1'b1;
      wr_flush_ack <= 1'b0;
    end else begin
      if (rd_ack_at_wr) wr_flush_request <= 1'b0;
      wr_flush_ack <= rd_request_at_wr;
    end
  end

  always_ff @(posedge wr_clk) begin
    rd_request_at_wr_last <= rd_request_at_wr;
    if (wr_rst || rd_request_at_wr) begin
      wr_pointer <= '0;
      wr_gray <= '0;
    end else if (wr_accept) begin
      wr_pointer <= wr_pointer + 1'b1;
      wr_gray <= to_gray(wr_pointer + 1'b1);
    end
  end

  // Read side
  logic [POINTER_BITS-1:0] rd_available;
  assign rd_available = wr_pointer_at_rd - rd_pointer;
  assign rd_fetch = !rd_hold && (wr_pointer_at_rd != rd_pointer) && (!rd_holding_word || rd_ready);
  assign rd_valid = rd_holding_word && !rd_hold;
  assign rd_level = rd_hold ? '0 : rd_available + POINTER_BITS'(rd_holding_word);
  assign rd_abort = wr_request_at_rd && !wr_request_at_rd_last && !rd_rst;

  // Likewise for a reset of the read side whose clock has stopped
  always_ff @(posedge rd_clk or posedge rd_rst) begin
    if (rd_rst) begin
      rd_flush_request <= 1'b1;
      rd_flush_ack <= 1'b0;
    end else begin
      if (wr_ack_at_rd) rd_flush_request <= 1'b0;
      rd_flush_ack <= wr_request_at_rd;
    end
  end

  always_ff @(posedge rd_clk) begin
    wr_request_at_rd_last <= wr_request_at_rd;
    if (rd_rst || wr_request_at_rd) begin
      rd_pointer <= '0;
      rd_gray <= '0;
      rd_holding_word <= 1'b0;
    end else if (rd_fetch) begin
      rd_pointer <= rd_pointer + 1'b1;
      rd_gray <= to_gray(rd_pointer + 1'b1);
      rd_holding_word <= 1'b1;
    end else if (rd_ready) begin
      rd_holding_word <= 1'b0;
    end
  end

  // Storage, block RAM for deep FIFOs and LUT RAM for shallow ones
  if (DEPTH_LOG2 > 5) begin : block_storage
    (* ram_style = "block" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_accept) memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_fetch) rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];
  end else begin : lut_storage
    (* ram_style = "distributed" *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_accept) memory[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_fetch) rd_data <= memory[rd_pointer[DEPTH_LOG2-1:0]];
  end

endmodule
