// Register access bridge

module cdc_bridge #(
  parameter int ADDRESS_BITS = 16,
  parameter int DATA_BITS = 32,
  parameter int TIMEOUT_CYCLES = 256,
  parameter int ALIVE_CYCLES = 16
) (
  input  logic                    sys_clk,
  input  logic                    sys_rst,
  input  logic                    sys_valid,
  output logic                    sys_ready,
  input  logic [ADDRESS_BITS-1:0] sys_address,
  input  logic                    sys_write,
  input  logic [DATA_BITS-1:0]    sys_write_data,
  output logic                    sys_done,
  output logic                    sys_error,
  output logic [DATA_BITS-1:0]    sys_read_data,
  output logic                    sys_far_ready,

  input  logic                    far_clk,
  input  logic                    far_rst,
  output logic                    far_valid,
  output logic [ADDRESS_BITS-1:0] far_address,
  output logic                    far_write,
  output logic [DATA_BITS-1:0]    far_write_data,
  input  logic                    far_done,
  input  logic [DATA_BITS-1:0]    far_read_data
);

  // Handshake toggles are never reset. A reset on either side therefore cannot
  // make the other side see a request or an answer that was never sent.
  /* verilator lint_off PROCASSINIT */
  logic request_toggle = 1'b0;
  logic cancel_toggle = 1'b0;
  logic answer_toggle = 1'b0;
  logic cancel_ack_toggle = 1'b0;
  logic heartbeat = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // System side launch registers
  logic [ADDRESS_BITS-1:0] cdc_payload_address;
  logic                    cdc_payload_write;
  logic [DATA_BITS-1:0]    cdc_payload_data;

  // Far side launch registers
  logic                    far_up;
  logic                    cdc_answer_error;
  logic [DATA_BITS-1:0]    cdc_answer_data;

  // Synchronized copies
  logic request_at_far;
  logic cancel_at_far;
  logic answer_at_sys;
  logic cancel_ack_at_sys;
  logic far_up_at_sys;
  logic heartbeat_at_sys;

  cdc_bit_sync #(.WIDTH(2)) sync_to_far (
    .clk(far_clk), .d({request_toggle, cancel_toggle}), .q({request_at_far, cancel_at_far})
  );

  cdc_bit_sync #(.WIDTH(4)) sync_to_sys (
    .clk(sys_clk),
    .d({answer_toggle, cancel_ack_toggle, far_up, heartbeat}),
    .q({answer_at_sys, cancel_ack_at_sys, far_up_at_sys, heartbeat_at_sys})
  );

  // Far side
  logic far_busy;
  logic far_new;
  logic far_cancel;

  assign far_new = (request_at_far != answer_toggle) && !far_busy;
  assign far_cancel = cancel_at_far != cancel_ack_toggle;
  assign far_valid = far_new && !far_rst && !far_cancel;
  assign far_address = cdc_payload_address;
  assign far_write = cdc_payload_write;
  assign far_write_data = cdc_payload_data;

  // A cancel only withdraws a request that has not started, and is always consumed
  always_ff @(posedge far_clk) begin
    heartbeat <= !heartbeat;
    far_up <= !far_rst;
    cancel_ack_toggle <= cancel_at_far;
    if (far_rst) begin
      far_busy <= 1'b0;
      if (request_at_far != answer_toggle) begin
        answer_toggle <= request_at_far;
        cdc_answer_error <= 1'b1;
      end
    end else if (far_new && far_cancel) begin
      answer_toggle <= request_at_far;
      cdc_answer_error <= 1'b1;
    end else if ((far_valid || far_busy) && far_done) begin
      answer_toggle <= request_at_far;
      cdc_answer_error <= 1'b0;
      cdc_answer_data <= far_read_data;
      far_busy <= 1'b0;
    end else if (far_valid) begin
      far_busy <= 1'b1;
    end
  end

  // Watch the far clock
  logic       heartbeat_last;
  logic [$clog2(ALIVE_CYCLES+1)-1:0] quiet_cycles;

  always_ff @(posedge sys_clk) begin
    heartbeat_last <= heartbeat_at_sys;
    if (sys_rst || heartbeat_at_sys != heartbeat_last)
      quiet_cycles <= '0;
    else if (quiet_cycles != ($clog2(ALIVE_CYCLES+1))'(ALIVE_CYCLES))
      quiet_cycles <= quiet_cycles + 1'b1;
  end

  // Register the ready level to keep the clock watch out of the request decision
  always_ff @(posedge sys_clk)
    sys_far_ready <= far_up_at_sys && (quiet_cycles != ($clog2(ALIVE_CYCLES+1))'(ALIVE_CYCLES));

  // System side
  logic waiting;
  logic [$clog2(TIMEOUT_CYCLES)-1:0] wait_cycles;

  assign sys_ready = !sys_rst && !waiting;

  always_ff @(posedge sys_clk) begin
    sys_done <= 1'b0;
    if (sys_rst) begin
      waiting <= 1'b0;
      sys_error <= 1'b0;
      if (request_toggle != answer_at_sys && cancel_toggle == cancel_ack_at_sys) cancel_toggle <= !cancel_toggle;
    end else if (!waiting) begin
      if (sys_valid) begin
        // Refuse at once while the far side is down or still owes an answer
        if (!sys_far_ready || request_toggle != answer_at_sys || cancel_toggle != cancel_ack_at_sys) begin
          sys_done <= 1'b1;
          sys_error <= 1'b1;
        end else begin
          cdc_payload_address <= sys_address;
          cdc_payload_write <= sys_write;
          cdc_payload_data <= sys_write_data;
          request_toggle <= !request_toggle;
          waiting <= 1'b1;
          wait_cycles <= '0;
        end
      end
    end else if (answer_at_sys == request_toggle) begin
      waiting <= 1'b0;
      sys_done <= 1'b1;
      sys_error <= cdc_answer_error;
      sys_read_data <= cdc_answer_data;
    end else if (wait_cycles == ($clog2(TIMEOUT_CYCLES))'(TIMEOUT_CYCLES - 1)) begin
      waiting <= 1'b0;
      sys_done <= 1'b1;
      sys_error <= 1'b1;
      cancel_toggle <= !cancel_toggle;
    end else begin
      wait_cycles <= wait_cycles + 1'b1;
    end
  end

endmodule
