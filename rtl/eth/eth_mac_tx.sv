// Ethernet MAC transmit

module eth_mac_tx #(
  parameter int BUFFER_BYTES = 10240,
  parameter int GAP_BYTES = 12
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        tx_valid,
  input  logic [7:0]  tx_data,
  input  logic        tx_last,
  output logic        tx_ready,

  output logic [3:0]  txd_rise,
  output logic [3:0]  txd_fall,
  output logic        tx_ctl_rise,
  output logic        tx_ctl_fall,

  output logic        sent,
  output logic [13:0] sent_bytes,
  output logic        dropped
);

  // Frame sizes without the FCS
  localparam int TX_MIN_BYTES = 60;
  localparam int TX_MAX_BYTES = 9014;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;

  localparam int ADDRESS_BITS = $clog2(BUFFER_BYTES);
  localparam int USED_BITS = $clog2(BUFFER_BYTES + 1);

  function automatic logic [ADDRESS_BITS-1:0] next_address(input logic [ADDRESS_BITS-1:0] address);
    return (address == ADDRESS_BITS'(BUFFER_BYTES - 1)) ? '0 : address + 1'b1;
  endfunction

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] frame_start;
  logic [13:0]             frame_bytes;
  logic                    at_limit;
  logic                    dropping;
  logic [USED_BITS-1:0]    used;
  logic                    full;
  logic [ADDRESS_BITS:0]   frames_ready;
  logic                    accept;
  logic                    store;
  logic                    rewind;
  logic                    consume;
  logic                    take_frame;

  assign tx_ready = !rst && (dropping || !full);
  assign accept = tx_valid && tx_ready;
  assign rewind = accept && !dropping && at_limit;
  assign store = accept && !dropping && !rewind;

  // Write side, rewinding an overlong frame
  always_ff @(posedge clk) begin
    dropped <= rewind;
    if (rst) begin
      write_address <= '0;
      frame_start <= '0;
      frame_bytes <= '0;
      at_limit <= 1'b0;
      dropping <= 1'b0;
    end else if (rewind) begin
      write_address <= frame_start;
      frame_bytes <= '0;
      at_limit <= 1'b0;
      dropping <= !tx_last;
    end else if (store) begin
      write_address <= next_address(write_address);
      if (tx_last) begin
        frame_start <= next_address(write_address);
        frame_bytes <= '0;
        at_limit <= 1'b0;
      end else begin
        frame_bytes <= frame_bytes + 1'b1;
        at_limit <= frame_bytes == 14'(TX_MAX_BYTES - 1);
      end
    end else if (accept && tx_last) begin
      dropping <= 1'b0;
    end
  end

  // Fill level and count of whole frames waiting
  // The stores are counted a cycle late, so that the accept decision and the counters' adders
  // are not one path, and the full flag is taken from the level two bytes short of the end.
  logic stored;
  logic stored_last;
  logic rewound;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 1'b0;
      stored_last <= 1'b0;
      rewound <= 1'b0;
      used <= '0;
      full <= 1'b0;
      frames_ready <= '0;
    end else begin
      stored <= store;
      stored_last <= store && tx_last;
      rewound <= rewind;
      full <= used >= USED_BITS'(BUFFER_BYTES - 2);
      used <= used + USED_BITS'(stored) - USED_BITS'(consume) - (rewound ? USED_BITS'(TX_MAX_BYTES) : '0);
      frames_ready <= frames_ready + (ADDRESS_BITS + 1)'(stored_last) - (ADDRESS_BITS + 1)'(take_frame);
    end
  end

  // Frame buffer in banks of one DP16KD, one byte and its last flag per word
  localparam int BANK_WORDS = 2048;
  localparam int BANKS = BUFFER_BYTES / BANK_WORDS;
  localparam int BANK_BITS = ADDRESS_BITS - 11;

  logic [ADDRESS_BITS-1:0] fetch_address;
  logic [8:0]              bank_out [BANKS];

  // Register each bank output in the fabric before the bank multiplexer, because the
  // DP16KD output without its own register takes over 4 ns
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    (* ram_style = "block" *) logic [8:0] memory [BANK_WORDS];
    logic [8:0] word;
    logic [8:0] held;

    always_ff @(posedge clk)
      if (store && write_address[ADDRESS_BITS-1:11] == BANK_BITS'(bank)) memory[write_address[10:0]] <= {tx_last, tx_data};

    always_ff @(posedge clk) begin
      word <= memory[fetch_address[10:0]];
      held <= word;
    end

    assign bank_out[bank] = held;
  end

  // Read pipeline, three cycles from address to stage
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] held_address;
  logic [ADDRESS_BITS-1:0] stage_address;
  logic                    fetching;
  logic [7:0]              stage_byte;
  logic                    stage_last;

  always_ff @(posedge clk) begin
    read_address <= fetch_address;
    held_address <= read_address;
    stage_address <= held_address;
    {stage_last, stage_byte} <= bank_out[held_address[ADDRESS_BITS-1:11]];
  end

  // Framer
  typedef enum logic [2:0] {
    TX_IDLE,
    TX_PREAMBLE,
    TX_DATA,
    TX_PAD,
    TX_FCS,
    TX_GAP
  } tx_state_t;

  tx_state_t   state;
  logic [3:0]  step;
  logic [13:0] length;
  logic [31:0] crc;
  logic [7:0]  line_byte;
  logic        line_enable;
  logic [7:0]  crc_data;
  logic [31:0] crc_next;

  // Padding feeds zeros to the CRC
  assign crc_data = state == TX_DATA ? stage_byte : 8'h00;

  eth_mac_crc crc_step (.crc(crc), .data(crc_data), .next(crc_next));

  assign take_frame = frames_ready != '0 && (state == TX_IDLE || (state == TX_GAP && step == 4'(GAP_BYTES - 1)));
  assign consume = state == TX_DATA;

  always_ff @(posedge clk) begin
    sent <= 1'b0;
    if (rst) begin
      state <= TX_IDLE;
      line_enable <= 1'b0;
      line_byte <= 8'h00;
      fetch_address <= '0;
      fetching <= 1'b0;
    end else begin
      if (fetching) fetch_address <= next_address(fetch_address);

      case (state)
        TX_IDLE: begin
          line_enable <= 1'b0;
          line_byte <= 8'h00;
          step <= '0;
          if (take_frame) state <= TX_PREAMBLE;
        end

        // The buffer read starts three cycles before the first data byte
        TX_PREAMBLE: begin
          line_enable <= 1'b1;
          line_byte <= (step == 4'd7) ? SFD_BYTE : PREAMBLE_BYTE;
          step <= step + 1'b1;
          if (step == 4'd4) fetching <= 1'b1;
          if (step == 4'd7) begin
            state <= TX_DATA;
            length <= '0;
            crc <= '1;
          end
        end

        TX_DATA: begin
          line_byte <= stage_byte;
          crc <= crc_next;
          length <= length + 1'b1;
          if (stage_last) begin
            fetching <= 1'b0;
            fetch_address <= next_address(stage_address);
            step <= '0;
            if (length < 14'(TX_MIN_BYTES - 1)) state <= TX_PAD;
            else state <= TX_FCS;
          end
        end

        TX_PAD: begin
          line_byte <= 8'h00;
          crc <= crc_next;
          length <= length + 1'b1;
          if (length == 14'(TX_MIN_BYTES - 1)) state <= TX_FCS;
        end

        TX_FCS: begin
          line_byte <= ~crc[7:0];
          crc <= {8'h00, crc[31:8]};
          step <= step + 1'b1;
          if (step == 4'd3) begin
            sent <= 1'b1;
            sent_bytes <= length + 14'd4;
            step <= '0;
            state <= TX_GAP;
          end
        end

        TX_GAP: begin
          line_enable <= 1'b0;
          line_byte <= 8'h00;
          step <= step + 1'b1;
          if (step == 4'(GAP_BYTES - 1)) begin
            step <= '0;
            if (take_frame) state <= TX_PREAMBLE;
            else state <= TX_IDLE;
          end
        end

        default: state <= TX_IDLE;
      endcase
    end
  end

  // Line outputs, TX_ER never asserted
  assign txd_rise = line_byte[3:0];
  assign txd_fall = line_byte[7:4];
  assign tx_ctl_rise = line_enable;
  assign tx_ctl_fall = line_enable;

endmodule
