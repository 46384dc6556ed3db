// Link receiver with its hit FIFO

module link_rx_fifo #(
  parameter int TAP_STEP = 4,
  parameter int POSITIONS = 32,
  parameter int SETTLE_CYCLES = 32,
  parameter int WINDOW_CYCLES = 1024,
  parameter int LOCK_TIMEOUT = 16384,
  parameter logic DELAY_UP = 1'b0
) (
  input  logic            link_clk,
  input  logic            link_rst,
  input  logic [3:0][3:0] lane_q,
  output logic [3:0]      delay_loadn,
  output logic [3:0]      delay_move,
  output logic [3:0]      delay_direction,
  input  logic [3:0]      delay_cflag,
  output logic [3:0][6:0] delay_taps,

  output logic            raw_valid,
  output logic            raw_sop,
  output logic            raw_eop,
  output logic [31:0]     raw_data,

  output logic            aligned,
  output logic [15:0]     realign_count,
  output logic [15:0]     code_error_count,
  output logic [15:0]     structure_error_count,
  output logic [15:0]     misplaced_comma_count,

  // Toggled by each fast-control Reset message, with the last tag triggered before it
  input  logic            sequence_toggle,
  input  logic [23:0]     sequence_tag,

  input  logic            pattern_clk,
  input  logic            pattern_rst,
  output logic            hit_valid,
  output logic [33:0]     hit_data,
  input  logic            hit_ready,
  output logic            hit_abort
);

  logic        write_valid;
  logic [33:0] write_data;
  logic        write_ready;
  logic        write_abort;
  logic [11:0] write_level;

  // The read-side level is not needed by the hit-map builder.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] read_level;
  /* verilator lint_on UNUSEDSIGNAL */

  // Restart the tag-order check on a Reset message
  logic        sequence_sync;
  logic        sequence_seen;
  logic        sequence_edge;
  logic        sequence_restart;
  /* verilator lint_off PROCASSINIT */
  logic [23:0] restart_tag = '0;
  /* verilator lint_on PROCASSINIT */

  cdc_bit_sync #(.WIDTH(1)) sequence_crossing (.clk(link_clk), .d(sequence_toggle), .q(sequence_sync));

  // Take the tag on the toggle's edge, while it holds still, and open the restart a cycle
  // later, once the receiver's tag comparisons have seen the new tag
  always_ff @(posedge link_clk) begin
    sequence_seen <= sequence_sync;
    sequence_edge <= sequence_sync != sequence_seen;
    if (sequence_sync != sequence_seen) restart_tag <= sequence_tag;
    sequence_restart <= sequence_edge;
  end

  link_rx #(
    .TAP_STEP(TAP_STEP), .POSITIONS(POSITIONS), .SETTLE_CYCLES(SETTLE_CYCLES),
    .WINDOW_CYCLES(WINDOW_CYCLES), .LOCK_TIMEOUT(LOCK_TIMEOUT), .FIFO_DEPTH(2048), .DELAY_UP(DELAY_UP)
  ) receiver (
    .clk(link_clk), .rst(link_rst), .sequence_restart(sequence_restart), .restart_tag(restart_tag),
    .lane_q(lane_q), .delay_loadn(delay_loadn), .delay_move(delay_move),
    .delay_direction(delay_direction), .delay_cflag(delay_cflag), .delay_taps(delay_taps),
    .hit_valid(write_valid), .hit_data(write_data), .hit_ready(write_ready),
    .hit_abort(write_abort), .hit_level(write_level),
    .raw_valid(raw_valid), .raw_sop(raw_sop), .raw_eop(raw_eop), .raw_data(raw_data),
    .aligned(aligned), .realign_count(realign_count), .code_error_count(code_error_count),
    .structure_error_count(structure_error_count), .misplaced_comma_count(misplaced_comma_count)
  );

  cdc_fifo #(.WIDTH(34), .DEPTH_LOG2(11)) hit_fifo (
    .wr_clk(link_clk), .wr_rst(link_rst),
    .wr_valid(write_valid), .wr_data(write_data), .wr_ready(write_ready),
    .wr_abort(write_abort), .wr_level(write_level),
    .rd_clk(pattern_clk), .rd_rst(pattern_rst),
    .rd_valid(hit_valid), .rd_data(hit_data), .rd_ready(hit_ready),
    .rd_abort(hit_abort), .rd_level(read_level)
  );

endmodule
