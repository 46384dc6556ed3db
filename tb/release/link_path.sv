// One sector link from its pads

module link_path (
  input  logic        link_clk_pad,
  input  logic [3:0]  link_data_pad,
  input  logic        pattern_clk,
  input  logic        pattern_rst,
  output logic        link_rst,
  output logic        aligned,
  output logic [15:0] realign_count,
  output logic [15:0] code_error_count,
  output logic [27:0] delay_taps,
  output logic        hit_valid,
  output logic [33:0] hit_data
);

  // Deserialize as card_io does
  logic            edge_clock;
  logic            link_clk;
  logic [3:0][3:0] lane_q;
  logic [3:0]      data_delayed;
  logic [3:0]      delay_loadn;
  logic [3:0]      delay_move;
  logic [3:0]      delay_direction;
  logic [3:0]      delay_cflag;

  ECLKSYNCB edge_sync (.ECLKI(link_clk_pad), .STOP(1'b0), .ECLKO(edge_clock));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_clk));

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(link_data_pad[lane]), .LOADN(delay_loadn[lane]), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction[lane]), .Z(data_delayed[lane]), .CFLAG(delay_cflag[lane])
    );
    IDDRX2F deserializer (
      .D(data_delayed[lane]), .SCLK(link_clk), .ECLK(edge_clock), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(lane_q[lane][0]), .Q1(lane_q[lane][1]), .Q2(lane_q[lane][2]), .Q3(lane_q[lane][3])
    );
  end

  // Reset the link as card_core does
  logic link_down;

  link_clock_monitor u_monitor (.link_clk(link_clk), .clk(pattern_clk), .down(link_down));
  cdc_reset_sync u_reset (.clk(link_clk), .rst_in(link_down), .rst_out(link_rst));

  // Receive
  logic [3:0][6:0] taps;
  logic            raw_valid;
  logic            raw_sop;
  logic            raw_eop;
  logic [31:0]     raw_data;
  logic [15:0]     structure_error_count;
  logic [15:0]     misplaced_comma_count;
  logic            hit_abort;

  link_rx_fifo u_link (
    .link_clk(link_clk), .link_rst(link_rst), .lane_q(lane_q),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .delay_cflag(delay_cflag), .delay_taps(taps),
    .raw_valid(raw_valid), .raw_sop(raw_sop), .raw_eop(raw_eop), .raw_data(raw_data),
    .aligned(aligned), .realign_count(realign_count), .code_error_count(code_error_count),
    .structure_error_count(structure_error_count), .misplaced_comma_count(misplaced_comma_count),
    .sequence_toggle(1'b0), .sequence_tag(24'd0), .pattern_clk(pattern_clk), .pattern_rst(pattern_rst),
    .hit_valid(hit_valid), .hit_data(hit_data), .hit_ready(1'b1), .hit_abort(hit_abort)
  );

  assign delay_taps = taps;

endmodule
