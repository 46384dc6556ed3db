// SRAM bus sequencer

module sram_port #(
  parameter int READ_LATENCY = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        capture_clk,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [19:0] command_address,
  input  logic [31:0] command_data,
  output logic        read_valid,
  output logic [31:0] read_data,

  output logic [19:0] sram_addr_o,
  output logic        sram_ce_n_o,
  output logic        sram_we_n_o,
  output logic        sram_adv_ld_n_o,
  output logic [3:0]  sram_bw_n_o,
  output logic        sram_oe_n_o,
  output logic        sram_cen_n_o,
  output logic [31:0] sram_dq_o,
  output logic        sram_dq_oe,
  input  logic [31:0] sram_dq_i
);

  // Address and control, one command per cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_addr_o <= '0;
      sram_ce_n_o <= 1'b1;
      sram_we_n_o <= 1'b1;
      sram_adv_ld_n_o <= 1'b0;
      sram_bw_n_o <= 4'hF;
      sram_oe_n_o <= 1'b1;
      sram_cen_n_o <= 1'b1;
    end else begin
      sram_addr_o <= command_address;
      sram_ce_n_o <= !command_valid;
      sram_we_n_o <= !(command_valid && command_write);
      sram_adv_ld_n_o <= 1'b0;
      sram_bw_n_o <= (command_valid && command_write) ? 4'h0 : 4'hF;
      sram_oe_n_o <= 1'b0;
      sram_cen_n_o <= 1'b0;
    end
  end

  // Write data two clocks behind its address
  logic [1:0]       write_pipe;
  logic [1:0][31:0] data_pipe;

  always_ff @(posedge clk) begin
    if (rst) write_pipe <= '0;
    else write_pipe <= {write_pipe[0], command_valid && command_write};
    data_pipe <= {data_pipe[0], command_data};
    sram_dq_o <= data_pipe[1];
  end

  // Drive the data pins in the first half of a write cycle only, so they are
  // free before a read that follows puts its word on the bus. The enable is the
  // XOR of a rising-edge toggle and its falling-edge copy, which never change
  // together, so it does not glitch.
  logic enable_toggle;

  always_ff @(posedge clk) begin
    if (rst) enable_toggle <= 1'b0;
    else if (write_pipe[1]) enable_toggle <= !enable_toggle;
  end

  // The falling-edge copy has no reset of its own, because the reset would have only
  // half a period to reach it. It follows the toggle, which reset clears, and starts at
  // zero so that a four-state simulation knows it from the first edge.
  /* verilator lint_off PROCASSINIT */
  logic enable_follow = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(negedge clk) enable_follow <= enable_toggle;

  assign sram_dq_oe = enable_toggle ^ enable_follow;

  // Sample read data on the capture phase, then retime it to the system clock.
  // The capture clock lags by 4.4 ns, so the path into read_data has 3.6 ns.
  logic [31:0] capture;

  always_ff @(posedge capture_clk) capture <= sram_dq_i;

  // Mark the cycle in which each read returns
  logic [READ_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk) begin
    if (rst) read_pipe <= '0;
    else read_pipe <= {read_pipe[READ_LATENCY-2:0], command_valid && !command_write};
    read_data <= capture;
  end

  assign read_valid = read_pipe[READ_LATENCY-1];

endmodule
