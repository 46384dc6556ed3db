// Ethernet stack frame builder

module eth_stack_tx #(
  parameter int BUFFER_LOG2 = 11,
  parameter logic [15:0] REQUEST_PORT = 16'h4C52,
  parameter logic [15:0] READOUT_PORT = 16'h4C53
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,

  // ARP, ICMP and register replies
  input  logic        ctrl_valid,
  input  logic [1:0]  ctrl_kind,
  output logic        ctrl_sent,
  input  logic [47:0] peer_mac,
  input  logic [31:0] peer_ip,
  input  logic [15:0] peer_port,
  input  logic [15:0] icmp_length,
  input  logic [15:0] icmp_checksum,
  input  logic [31:0] icmp_ident,
  input  logic [31:0] reply_seq,
  input  logic [31:0] reply_session,
  input  logic [1:0]  reply_status,
  input  logic [5:0]  reply_count,
  input  logic [1:0]  reply_entry,
  output logic [BUFFER_LOG2-1:0] buffer_address,
  input  logic [7:0]  buffer_data,
  output logic [7:0]  store_address,
  input  logic [31:0] store_data,

  // Readout
  input  logic        readout_enable,
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [15:0] readout_port,
  input  logic [11:0] fragment_words,
  input  logic        ro_valid,
  input  logic [31:0] ro_data,
  input  logic        ro_last,
  output logic        ro_ready,

  output logic        tx_valid,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_ready,

  output logic        count_datagram,
  output logic        count_event,
  output logic        count_mismatch
);

  localparam logic [1:0] KIND_ARP = 2'd1;
  localparam logic [1:0] KIND_ICMP = 2'd2;
  localparam logic [1:0] KIND_REPLY = 2'd3;
  localparam logic [1:0] KIND_READOUT = 2'd0;

  typedef enum logic [3:0] {
    IDLE, EVENT_WORD0, EVENT_WORD1, EVENT_COUNT, SUM_TERMS, SUM_TOTAL, SUM_FOLD, HEADER, BODY,
    FRAME_END, DRAIN
  } state_t;
  state_t state;

  // Frame being sent
  logic [1:0]  kind;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] dst_port;
  logic [15:0] src_port;
  logic [15:0] ip_length;
  logic [7:0]  protocol;
  logic [15:0] ip_ident;
  logic [15:0] ip_checksum;
  logic [5:0]  header_next;
  logic        header_final;
  logic [31:0] header_word;
  logic [31:0] header_staged;
  logic [3:0]  header_slot;
  logic [1:0]  header_phase;
  logic        header_reload;
  logic [63:0] transport;

  // Event in progress
  logic        event_active;
  logic [31:0] event_word0;
  logic [31:0] event_word1;
  logic [15:0] event_length;
  logic [15:0] event_remaining;
  logic [15:0] event_offset;
  logic [15:0] fragment_number;
  logic [15:0] fragment_count;
  logic [15:0] count_rest;
  logic        count_phase;
  logic        rest_over;
  logic [15:0] fragment_size;
  logic        event_ended;
  logic        event_mismatch;
  logic [31:0] datagram_seq;

  // Body words
  logic [31:0] word;
  logic [1:0]  word_byte;
  logic        word_end;
  logic        word_valid;
  logic [15:0] words_left;
  logic [15:0] body_words;
  logic [10:0] body_bytes;
  logic [BUFFER_LOG2-1:0] body_pointer;
  logic [5:0]  store_pointer;
  logic [1:0]  byte_wait;
  logic        echo_valid;
  logic        header_ends;
  logic        body_ends;

  // Header bytes
  logic [335:0] header;

  always_comb begin
    header = '0;
    header[335:240] = {dst_mac, card_mac};
    if (kind == KIND_ARP) begin
      header[239:0] = {16'h0806, 64'h0001_0800_0604_0002, card_mac, card_ip, dst_mac, dst_ip};
    end else begin
      header[239:0] = {16'h0800, 16'h4500, ip_length, ip_ident, 16'h4000, 8'd64, protocol,
                       ip_checksum, card_ip, dst_ip, transport};
    end
  end

  // Header words after the first two bytes, so that the body starts on a word
  logic [31:0] header_words [16];

  always_comb begin
    for (int k = 0; k < 16; k++) header_words[k] = '0;
    for (int k = 1; k <= 10; k++) header_words[k] = header[351 - 32 * k -: 32];
  end

  // Next body word, chosen by a registered slot so that no counter sits in the load path
  localparam logic [2:0] SLOT_STORE = 3'd3;
  localparam logic [2:0] SLOT_WORD0 = 3'd4;
  localparam logic [2:0] SLOT_WORD1 = 3'd5;
  localparam logic [2:0] SLOT_STREAM = 3'd6;

  logic [2:0]  slot;
  logic        all_loaded;
  logic        first_fragment;
  logic        last_fragment;
  // Keep the readiness as a net, because synthesis otherwise builds it into the slot
  // decode and the load enable from eleven LUT levels in a row
  (* keep *) logic next_ready;
  logic [31:0] next_word;
  logic        next_from_ro;
  logic        next_from_store;
  logic [2:0]  next_slot;

  always_comb begin
    next_ready = 1'b1;
    next_from_ro = 1'b0;
    next_from_store = 1'b0;
    next_word = '0;
    next_slot = slot + 1'b1;
    if (kind == KIND_REPLY) begin
      case (slot)
        3'd0: next_word = reply_seq;
        3'd1: next_word = reply_session;
        3'd2: next_word = {8'd1, 2'b00, reply_count, 6'b000000, reply_status, 8'h00};
        default: begin
          next_word = store_data;
          next_from_store = 1'b1;
          next_slot = SLOT_STORE;
        end
      endcase
    end else begin
      case (slot)
        3'd0: next_word = datagram_seq;
        3'd1: next_word = {8'd1, event_word0[23:0]};
        3'd2: next_word = {fragment_number, fragment_count};
        3'd3: begin
          next_word = {event_offset, event_length};
          next_slot = first_fragment ? SLOT_WORD0 : SLOT_STREAM;
        end
        SLOT_WORD0: next_word = event_word0;
        SLOT_WORD1: next_word = event_word1;
        default: begin
          next_slot = SLOT_STREAM;
          if (!event_ended) begin
            next_word = ro_data;
            next_ready = ro_valid;
            next_from_ro = 1'b1;
          end
        end
      endcase
    end
  end

  // A staged word is fetched while the previous one is sent, so the output stage
  // reaches only the word being sent and never the sources
  (* keep *) logic fill;
  logic        take;
  logic [31:0] staged_word;
  logic        staged_valid;
  logic        staged_last;
  logic        word_last;
  logic        sending_header;
  logic        sending_words;
  logic        sending_echo;
  logic        room;

  assign fill = sending_words && !all_loaded && !staged_valid && next_ready;
  assign take = staged_valid && (!word_valid || (room && word_end));

  assign ro_ready = (fill && next_from_ro)
                    || (ro_valid && (state == EVENT_WORD0 || state == EVENT_WORD1 || state == DRAIN));

  // Byte offered to the output stage
  logic       header_push;
  logic       echo_push;
  logic       word_push;
  logic       push;
  logic [7:0] byte_data;
  logic       byte_last;

  assign header_push = sending_header && room;
  assign echo_push = echo_valid && room;
  assign word_push = word_valid && room;
  assign push = header_push || echo_push || word_push;

  always_comb begin
    byte_data = header_word[31:24];
    byte_last = header_final && header_ends;
    if (sending_echo) begin
      byte_data = buffer_data;
      byte_last = body_ends;
    end else if (sending_words) begin
      byte_data = word[8 * (3 - int'(word_byte)) +: 8];
      byte_last = word_end && word_last;
    end
  end

  // Registered read pointers. A stored word is read at least four cycles before it is
  // needed, and the echo data leaves at one byte in three cycles.
  assign buffer_address = body_pointer;
  assign store_address = {reply_entry, store_pointer};

  // Frame-end flags, registered because they sit in front of every frame-end update
  always_ff @(posedge clk) begin
    rest_over <= count_rest > 16'(fragment_words);
    header_ends <= kind == KIND_ARP || (kind == KIND_ICMP && body_bytes == 11'd0);
    body_ends <= body_bytes == 11'd1;
  end

  // A padding word loaded after the event's end marks the event as mismatched. The flag is
  // registered apart from the state machine and merged a cycle later: a load needs all_loaded
  // low, so the word being sent is not the frame's last and the state is still BODY in the next
  // cycle, and the frame-end update that reads event_mismatch comes at least four cycles later.
  logic pad_loaded;

  always_ff @(posedge clk)
    pad_loaded <= fill && kind == KIND_READOUT && slot == SLOT_STREAM && event_ended;

  // Checksum terms
  logic [17:0] sum_a;
  logic [17:0] sum_b;
  logic [17:0] sum_c;
  logic [19:0] sum_total;

  always_ff @(posedge clk) begin
    ctrl_sent <= 1'b0;
    count_datagram <= 1'b0;
    count_event <= 1'b0;
    count_mismatch <= 1'b0;

    if (rst) begin
      state <= IDLE;
      event_active <= 1'b0;
      fragment_count <= '0;
      sending_header <= 1'b0;
      sending_words <= 1'b0;
      sending_echo <= 1'b0;
      echo_valid <= 1'b0;
      datagram_seq <= '0;
      ip_ident <= '0;
      word_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          header_next <= 6'd1;
          header_final <= 1'b0;
          slot <= '0;
          all_loaded <= 1'b0;
          staged_valid <= 1'b0;
          word_valid <= 1'b0;
          word_byte <= '0;
          word_end <= 1'b0;
          echo_valid <= 1'b0;
          store_pointer <= '0;
          byte_wait <= '0;
          body_pointer <= BUFFER_LOG2'(42);
          if (ctrl_valid && !ctrl_sent) begin
            kind <= ctrl_kind;
            dst_mac <= peer_mac;
            dst_ip <= peer_ip;
            dst_port <= peer_port;
            src_port <= REQUEST_PORT;
            protocol <= ctrl_kind == KIND_ICMP ? 8'd1 : 8'd17;
            ip_length <= ctrl_kind == KIND_ICMP ? icmp_length
                                                : 16'd40 + {7'd0, reply_count, 3'b000};
            body_bytes <= 11'(icmp_length - 16'd28);
            body_words <= 16'd3 + {9'd0, reply_count, 1'b0};
            state <= SUM_TERMS;
          end else if (event_active) begin
            kind <= KIND_READOUT;
            dst_mac <= readout_mac;
            dst_ip <= readout_ip;
            dst_port <= readout_port;
            src_port <= READOUT_PORT;
            protocol <= 8'd17;
            fragment_size <= event_remaining < 16'(fragment_words) ? event_remaining
                                                                  : 16'(fragment_words);
            last_fragment <= event_remaining <= 16'(fragment_words);
            first_fragment <= event_offset == 16'd0;
            state <= SUM_TERMS;
          end else if (readout_enable && ro_valid) begin
            state <= EVENT_WORD0;
          end
        end

        EVENT_WORD0: if (ro_valid) begin
          event_word0 <= ro_data;
          event_ended <= ro_last;
          event_mismatch <= ro_last;
          event_word1 <= '0;
          if (ro_last) state <= EVENT_COUNT;
          else state <= EVENT_WORD1;
        end

        EVENT_WORD1: if (ro_valid) begin
          event_word1 <= ro_data;
          event_ended <= ro_last;
          state <= EVENT_COUNT;
        end

        // Count fragments by repeated subtraction
        EVENT_COUNT: begin
          count_phase <= !count_phase;
          if (fragment_count == 16'd0) begin
            if (event_word1[15:0] < 16'd2) event_mismatch <= 1'b1;
            count_rest <= event_word1[15:0] < 16'd2 ? 16'd2 : event_word1[15:0];
            event_length <= event_word1[15:0] < 16'd2 ? 16'd2 : event_word1[15:0];
            event_remaining <= event_word1[15:0] < 16'd2 ? 16'd2 : event_word1[15:0];
            event_offset <= '0;
            fragment_number <= '0;
            fragment_count <= 16'd1;
            count_phase <= 1'b0;
          end else if (count_phase && rest_over) begin
            count_rest <= count_rest - 16'(fragment_words);
            fragment_count <= fragment_count + 1'b1;
          end else if (count_phase) begin
            event_active <= 1'b1;
            state <= IDLE;
          end
        end

        // Sum the IPv4 header over three cycles
        SUM_TERMS: begin
          if (kind == KIND_READOUT) begin
            ip_length <= 16'd44 + {fragment_size[13:0], 2'b00};
            body_words <= 16'd4 + fragment_size;
          end
          sum_a <= 18'h4500 + 18'h4000 + {10'd64, protocol};
          sum_b <= 18'(card_ip[31:16]) + 18'(card_ip[15:0]) + 18'(ip_ident);
          sum_c <= 18'(dst_ip[31:16]) + 18'(dst_ip[15:0]);
          state <= SUM_TOTAL;
        end

        SUM_TOTAL: begin
          sum_total <= 20'(sum_a) + 20'(sum_b) + 20'(sum_c) + 20'(ip_length);
          state <= SUM_FOLD;
        end

        SUM_FOLD: begin
          ip_checksum <= ~fold(sum_total);
          header_word <= {dst_mac[47:32], 16'h0000};
          header_staged <= dst_mac[31:0];
          header_slot <= 4'd2;
          header_phase <= 2'd2;
          header_reload <= 1'b0;
          if (kind == KIND_ICMP) transport <= {16'h0000, icmp_checksum, icmp_ident};
          else transport <= {src_port, dst_port, ip_length - 16'd20, 16'h0000};
          words_left <= body_words;
          sending_header <= 1'b1;
          state <= HEADER;
        end

        HEADER: if (header_push) begin
          header_next <= header_next + 1'b1;
          header_final <= header_next == 6'd41;
          header_phase <= header_phase + 1'b1;
          header_reload <= header_phase == 2'd2;
          if (header_reload) begin
            header_word <= header_staged;
            header_staged <= header_words[header_slot];
            header_slot <= header_slot + 1'b1;
          end else begin
            header_word <= {header_word[23:0], 8'h00};
          end
          if (header_final) begin
            sending_header <= 1'b0;
            if (header_ends) begin
              state <= FRAME_END;
            end else begin
              state <= BODY;
              sending_words <= kind != KIND_ICMP;
              sending_echo <= kind == KIND_ICMP;
              echo_valid <= kind == KIND_ICMP;
            end
          end
        end

        BODY: begin
          if (kind == KIND_ICMP) begin
            if (byte_wait != 2'd0) byte_wait <= byte_wait - 1'b1;
            if (byte_wait == 2'd1) echo_valid <= 1'b1;
            if (echo_push) begin
              byte_wait <= 2'd2;
              echo_valid <= 1'b0;
              body_pointer <= body_pointer + 1'b1;
              body_bytes <= body_bytes - 1'b1;
            end
          end else begin
            if (word_push) begin
              word_byte <= word_byte + 1'b1;
              word_end <= word_byte == 2'd2;
            end
            if (word_push && word_end) word_valid <= 1'b0;
            if (take) begin
              word <= staged_word;
              word_last <= staged_last;
              word_valid <= 1'b1;
              staged_valid <= 1'b0;
            end
            if (fill) begin
              staged_word <= next_word;
              staged_last <= words_left == 16'd1;
              staged_valid <= 1'b1;
              words_left <= words_left - 1'b1;
              slot <= next_slot;
              all_loaded <= words_left == 16'd1;
              if (next_from_store) store_pointer <= store_pointer + 1'b1;
              if (next_from_ro && ro_last) event_ended <= 1'b1;
            end
            if (pad_loaded) event_mismatch <= 1'b1;
          end

          if (push && byte_last) begin
            sending_words <= 1'b0;
            sending_echo <= 1'b0;
            state <= FRAME_END;
          end
        end

        // Account for the frame a cycle after its last byte
        FRAME_END: begin
          state <= IDLE;
          if (kind != KIND_ARP) ip_ident <= ip_ident + 1'b1;
          if (kind == KIND_READOUT) begin
            count_datagram <= 1'b1;
            datagram_seq <= datagram_seq + 1'b1;
            event_remaining <= event_remaining - fragment_size;
            event_offset <= event_offset + fragment_size;
            fragment_number <= fragment_number + 1'b1;
            if (last_fragment) begin
              event_active <= 1'b0;
              fragment_count <= '0;
              if (event_ended) begin
                count_event <= 1'b1;
                count_mismatch <= event_mismatch;
              end else begin
                state <= DRAIN;
              end
            end
          end else begin
            ctrl_sent <= 1'b1;
          end
        end

        // Drop words past the event length
        DRAIN: if (ro_valid && ro_last) begin
          count_event <= 1'b1;
          count_mismatch <= 1'b1;
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Output stage with a skid register. The MAC's ready reaches only these registers,
  // and the builder sees the registered room flag.
  logic       skid_valid;
  logic [7:0] skid_data;
  logic       skid_last;

  assign room = !skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_valid <= 1'b0;
      tx_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!tx_valid || tx_ready) begin
      tx_valid <= skid_valid || push;
      tx_data <= skid_valid ? skid_data : byte_data;
      tx_last <= skid_valid ? skid_last : push && byte_last;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_data <= byte_data;
      skid_last <= byte_last;
    end
  end

  function automatic logic [15:0] fold(input logic [19:0] value);
    logic [16:0] once;
    once = {1'b0, value[15:0]} + 17'(value[19:16]);
    return once[15:0] + 16'(once[16]);
  endfunction

endmodule
