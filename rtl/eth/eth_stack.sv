// Ethernet stack

module eth_stack #(
  parameter int TICK_CYCLES = 125_000_000,
  parameter logic [47:0] DEFAULT_MAC = 48'h02_54_54_43_00_00,
  parameter logic [31:0] DEFAULT_IP = 32'hC0A8_0110
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  slot_addr,

  // MAC
  input  logic        rx_valid,
  input  logic [7:0]  rx_data,
  input  logic        rx_last,
  input  logic        rx_good,
  output logic        rx_ready,
  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,

  // Register bus master
  output logic        bus_valid,
  input  logic        bus_ready,
  output logic [31:0] bus_address,
  output logic        bus_write,
  output logic [31:0] bus_write_data,
  input  logic        bus_done,
  input  logic        bus_error,
  input  logic [31:0] bus_read_data,

  // Registers of block 9
  input  logic        reg_valid,
  input  logic [9:0]  reg_address,
  input  logic        reg_write,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,

  // Accepted events
  input  logic        ro_valid,
  input  logic [31:0] ro_data,
  input  logic        ro_last,
  output logic        ro_ready
);

  localparam int BUFFER_LOG2 = 11;
  localparam int EVICT_TICKS = 3;
  localparam int QUIET_TICKS = 3;
  localparam logic [1:0] KIND_ARP = 2'd1;
  localparam logic [1:0] KIND_ICMP = 2'd2;
  localparam logic [1:0] KIND_REQUEST = 2'd3;

  // Copy the reset next to each part of the stack
  // A single reset net spans the whole stack and took over 3 ns of route in the card. Every
  // part takes its reset one cycle late, so the parts still leave reset together.
  /* verilator lint_off PROCASSINIT */
  logic local_rst = 1'b1;
  logic receiver_rst = 1'b1;
  logic engine_rst = 1'b1;
  logic builder_rst = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge clk) begin
    local_rst <= rst;
    receiver_rst <= rst;
    engine_rst <= rst;
    builder_rst <= rst;
  end

  // Register words
  localparam logic [9:0] REG_CARD_MAC_HIGH = 10'h000;
  localparam logic [9:0] REG_CARD_MAC_LOW = 10'h001;
  localparam logic [9:0] REG_CARD_IP = 10'h002;
  localparam logic [9:0] REG_READOUT_CONTROL = 10'h003;
  localparam logic [9:0] REG_READOUT_MAC_HIGH = 10'h004;
  localparam logic [9:0] REG_READOUT_MAC_LOW = 10'h005;
  localparam logic [9:0] REG_READOUT_IP = 10'h006;
  localparam logic [9:0] REG_READOUT_PORT = 10'h007;
  localparam logic [9:0] REG_DATAGRAM_LIMIT = 10'h008;
  localparam logic [9:0] REG_SESSION = 10'h009;
  localparam logic [9:0] REG_STATUS = 10'h00A;
  localparam logic [9:0] REG_COUNTERS = 10'h010;
  localparam int COUNTERS = 16;

  logic [47:0] card_mac;
  logic [31:0] card_ip;
  logic        readout_enable;
  logic [47:0] readout_mac;
  logic [31:0] readout_ip;
  logic [15:0] readout_port;
  logic [15:0] datagram_limit;
  logic [31:0] session;
  logic [11:0] fragment_words;

  // One-second timer and the quiet time after reset
  localparam int TICK_BITS = $clog2(TICK_CYCLES);
  logic [TICK_BITS-1:0] tick_count;
  logic       tick;
  logic [1:0] quiet_ticks;
  logic       quiet;

  always_ff @(posedge clk) begin
    tick <= 1'b0;
    if (local_rst) begin
      tick_count <= '0;
      quiet_ticks <= '0;
    end else begin
      if (tick_count == TICK_BITS'(TICK_CYCLES - 1)) begin
        tick_count <= '0;
        tick <= 1'b1;
      end else begin
        tick_count <= tick_count + 1'b1;
      end
      if (tick && quiet_ticks != 2'(QUIET_TICKS)) quiet_ticks <= quiet_ticks + 1'b1;
    end
  end

  assign quiet = quiet_ticks != 2'(QUIET_TICKS);

  // Receive side
  logic        frame_valid;
  logic [1:0]  frame_kind;
  logic        frame_done;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [15:0] ip_length;
  logic [15:0] icmp_checksum;
  logic [31:0] icmp_ident;
  logic [31:0] request_seq;
  logic [31:0] request_session;
  logic [5:0]  request_count;
  logic [BUFFER_LOG2-1:0] buffer_address;
  logic [BUFFER_LOG2-1:0] engine_buffer_address;
  logic [BUFFER_LOG2-1:0] tx_buffer_address;
  logic [7:0]  buffer_data;
  logic [COUNTERS-1:0] count;

  eth_stack_rx #(.BUFFER_LOG2(BUFFER_LOG2)) receiver (
    .clk, .rst(receiver_rst),
    .rx_valid, .rx_data, .rx_last, .rx_good, .rx_ready,
    .card_mac, .card_ip,
    .frame_valid, .frame_kind, .frame_done,
    .peer_mac, .peer_ip, .peer_port, .ip_length, .icmp_checksum, .icmp_ident,
    .request_seq, .request_session, .request_count,
    .buffer_address, .buffer_data,
    .count_arp(count[0]), .count_icmp(count[1]), .count_request(count[2]),
    .drop_bad_frame(count[3]), .drop_foreign(count[4]), .drop_ip_header(count[5]),
    .drop_malformed(count[6])
  );

  assign buffer_address = frame_kind == KIND_ICMP ? tx_buffer_address : engine_buffer_address;

  // Register requests
  logic        request_done;
  logic        reply_valid;
  logic        ctrl_sent;
  logic [31:0] reply_seq;
  logic [31:0] reply_session;
  logic [1:0]  reply_status;
  logic [5:0]  reply_count;
  logic [1:0]  reply_entry;
  logic [7:0]  store_address;
  logic [31:0] store_data;

  eth_stack_request #(.BUFFER_LOG2(BUFFER_LOG2), .EVICT_TICKS(EVICT_TICKS)) engine (
    .clk, .rst(engine_rst), .tick, .quiet, .session,
    .request_valid(frame_valid && frame_kind == KIND_REQUEST), .request_done,
    .peer_ip, .peer_port, .request_seq, .request_session, .request_count,
    .buffer_address(engine_buffer_address), .buffer_data,
    .bus_valid, .bus_ready, .bus_address, .bus_write, .bus_write_data,
    .bus_done, .bus_error, .bus_read_data,
    .reply_valid, .reply_sent(ctrl_sent && frame_kind == KIND_REQUEST),
    .reply_seq, .reply_session, .reply_status, .reply_count, .reply_entry,
    .store_address, .store_data,
    .count_run(count[7]), .count_replayed(count[8]), .count_stale(count[9]),
    .count_busy(count[10]), .count_refused_write(count[11]), .count_bus_error(count[12])
  );

  assign frame_done = request_done || (ctrl_sent && frame_kind != KIND_REQUEST);

  // Frame builder. The reply request is registered and cleared by its own completion,
  // because its sources drop one cycle after ctrl_sent.
  logic ctrl_valid;

  always_ff @(posedge clk) begin
    if (local_rst || ctrl_sent) ctrl_valid <= 1'b0;
    else ctrl_valid <= reply_valid || (frame_valid && (frame_kind == KIND_ARP || frame_kind == KIND_ICMP));
  end

  // Keep up to 1,024 readout words ahead of the builder, because the SRAM buffer cannot read
  // during a run of raw writes and the builder, sending at the line rate, never makes up a stall
  localparam int READOUT_LOG2 = 10;
  localparam int READOUT_DEPTH = 1 << READOUT_LOG2;

  (* ram_style = "block" *) logic [32:0] readout_memory [READOUT_DEPTH];
  logic [READOUT_LOG2:0] readout_write;
  logic [READOUT_LOG2:0] readout_read;
  logic                  readout_space;
  logic                  readout_open;
  logic                  readout_fetch;
  logic                  readout_move;
  logic                  memory_valid;
  logic [32:0]           memory_word;
  logic                  fifo_valid;
  logic [32:0]           fifo_word;
  logic                  fifo_ready;

  // Take words while there is room, and a new event only while the readout is enabled
  assign ro_ready = !local_rst && readout_space && (readout_enable || readout_open);

  // Fetch only when the block RAM output is sure to be free, so that the builder's ready
  // never reaches the block RAM
  assign readout_fetch = readout_read != readout_write && (!memory_valid || !fifo_valid);
  assign readout_move = memory_valid && (!fifo_valid || fifo_ready);

  always_ff @(posedge clk) begin
    if (ro_valid && ro_ready) readout_memory[readout_write[READOUT_LOG2-1:0]] <= {ro_last, ro_data};
    if (readout_fetch) memory_word <= readout_memory[readout_read[READOUT_LOG2-1:0]];
    if (readout_move) fifo_word <= memory_word;
  end

  always_ff @(posedge clk) begin
    if (local_rst) begin
      readout_write <= '0;
      readout_read <= '0;
      readout_space <= 1'b0;
      readout_open <= 1'b0;
      memory_valid <= 1'b0;
      fifo_valid <= 1'b0;
    end else begin
      if (ro_valid && ro_ready) begin
        readout_write <= readout_write + 1'b1;
        readout_open <= !ro_last;
      end
      if (readout_fetch) readout_read <= readout_read + 1'b1;

      // Keep two words spare, because the room flag is a cycle old
      readout_space <= (READOUT_LOG2 + 1)'(readout_write - readout_read)
                       < (READOUT_LOG2 + 1)'(READOUT_DEPTH - 2);
      memory_valid <= readout_fetch || (memory_valid && !readout_move);
      fifo_valid <= readout_move || (fifo_valid && !fifo_ready);
    end
  end

  eth_stack_tx #(.BUFFER_LOG2(BUFFER_LOG2)) builder (
    .clk, .rst(builder_rst), .card_mac, .card_ip,
    .ctrl_valid, .ctrl_kind(frame_kind), .ctrl_sent,
    .peer_mac, .peer_ip, .peer_port,
    .icmp_length(ip_length), .icmp_checksum, .icmp_ident,
    .reply_seq, .reply_session, .reply_status, .reply_count, .reply_entry,
    .buffer_address(tx_buffer_address), .buffer_data,
    .store_address, .store_data,
    .readout_enable, .readout_mac, .readout_ip, .readout_port, .fragment_words,
    .ro_valid(fifo_valid), .ro_data(fifo_word[31:0]), .ro_last(fifo_word[32]), .ro_ready(fifo_ready),
    .tx_valid, .tx_data, .tx_last, .tx_ready,
    .count_datagram(count[13]), .count_event(count[14]), .count_mismatch(count[15])
  );

  // Largest datagram, kept inside 1,500 to 9,000 bytes
  logic [15:0] limit_written;
  assign limit_written = reg_write_data[15:0] < 16'd1500 ? 16'd1500
                       : reg_write_data[15:0] > 16'd9000 ? 16'd9000 : reg_write_data[15:0];

  logic [15:0] limit_payload;
  assign limit_payload = datagram_limit - 16'd44;

  always_ff @(posedge clk) fragment_words <= limit_payload[13:2];

  // Counters
  logic [31:0] counters [COUNTERS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (local_rst) counters[n] <= '0;
      else if (count[n]) counters[n] <= counters[n] + 1'b1;
    end
  end

  // Register port, answered two cycles after the request so that the counter
  // multiplexer has a cycle of its own
  logic        reg_pending;
  logic [9:4]  pending_address;
  logic [31:0] counter_read;
  logic [31:0] register_read;

  always_ff @(posedge clk) begin
    counter_read <= counters[reg_address[3:0]];
    reg_done <= 1'b0;
    if (local_rst) begin
      reg_pending <= 1'b0;
      card_mac <= {DEFAULT_MAC[47:4], slot_addr};
      card_ip <= {DEFAULT_IP[31:4], slot_addr};
      readout_enable <= 1'b0;
      readout_mac <= '0;
      readout_ip <= '0;
      readout_port <= '0;
      datagram_limit <= 16'd9000;
      session <= '0;
    end else begin
      reg_pending <= reg_valid && !reg_write;
      pending_address <= reg_address[9:4];

      // Write in the cycle of the request
      if (reg_valid && reg_write) begin
        reg_done <= 1'b1;
        case (reg_address)
          REG_CARD_MAC_HIGH: card_mac[47:32] <= reg_write_data[15:0];
          REG_CARD_MAC_LOW: card_mac[31:0] <= reg_write_data;
          REG_CARD_IP: card_ip <= reg_write_data;
          REG_READOUT_CONTROL: readout_enable <= reg_write_data[0];
          REG_READOUT_MAC_HIGH: readout_mac[47:32] <= reg_write_data[15:0];
          REG_READOUT_MAC_LOW: readout_mac[31:0] <= reg_write_data;
          REG_READOUT_IP: readout_ip <= reg_write_data;
          REG_READOUT_PORT: readout_port <= reg_write_data[15:0];
          REG_DATAGRAM_LIMIT: datagram_limit <= limit_written;
          REG_SESSION: session <= reg_write_data;
          default: ;
        endcase
      end

      // Read a cycle later
      if (reg_pending) begin
        reg_done <= 1'b1;
        reg_read_data <= '0;
        if (pending_address == REG_COUNTERS[9:4]) reg_read_data <= counter_read;
        if (pending_address == 6'd0) reg_read_data <= register_read;
      end
    end
  end

  // Select the register word in the cycle of the request
  always_ff @(posedge clk) begin
    register_read <= '0;
    case (reg_address[3:0])
      REG_CARD_MAC_HIGH[3:0]: register_read <= {16'h0000, card_mac[47:32]};
      REG_CARD_MAC_LOW[3:0]: register_read <= card_mac[31:0];
      REG_CARD_IP[3:0]: register_read <= card_ip;
      REG_READOUT_CONTROL[3:0]: register_read <= {31'd0, readout_enable};
      REG_READOUT_MAC_HIGH[3:0]: register_read <= {16'h0000, readout_mac[47:32]};
      REG_READOUT_MAC_LOW[3:0]: register_read <= readout_mac[31:0];
      REG_READOUT_IP[3:0]: register_read <= readout_ip;
      REG_READOUT_PORT[3:0]: register_read <= {16'h0000, readout_port};
      REG_DATAGRAM_LIMIT[3:0]: register_read <= {16'h0000, datagram_limit};
      REG_SESSION[3:0]: register_read <= session;
      REG_STATUS[3:0]: register_read <= {31'd0, quiet};
      default: ;
    endcase
  end

  logic unused;
  assign unused = ^{DEFAULT_MAC[3:0], DEFAULT_IP[3:0], limit_payload[15:14], limit_payload[1:0],
                    reg_write_data[31:16]};

endmodule
