// Flash updater

module flash_updater #(
  parameter int CLOCK_DIVIDE = 8,
  parameter logic [7:0] GOLDEN_FIRST_SECTOR = 8'h80,
  parameter logic [7:0] GOLDEN_LAST_SECTOR = 8'hBF,
  parameter logic [7:0] JUMP_SECTOR = 8'hFF,
  parameter logic [7:0] CAPACITY_CODE = 8'h18,
  parameter int RELOAD_DELAY_CYCLES = 125_000,
  parameter int POLL_LIMIT = 1 << 22
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_valid,
  input  logic [9:0]  reg_address,
  input  logic        reg_write,
  input  logic [31:0] reg_write_data,
  output logic        reg_done,
  output logic [31:0] reg_read_data,

  output logic        flash_clk_o,
  output logic        flash_cs_n_o,
  output logic [3:0]  flash_dq_o,
  output logic [3:0]  flash_dq_oe,
  // Single-bit SPI reads dq1 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  flash_dq_i,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        reload_n_o
);

  localparam logic [31:0] RELOAD_KEY = 32'h5245_4C4F;
  localparam int HALF = CLOCK_DIVIDE / 2;
  localparam int PHASE_BITS = $clog2(3 * CLOCK_DIVIDE);

  // Command codes of the COMMAND register
  localparam logic [2:0] DO_READ_ID = 3'd1;
  localparam logic [2:0] DO_READ_STATUS = 3'd2;
  localparam logic [2:0] DO_READ_PAGE = 3'd3;
  localparam logic [2:0] DO_PROGRAM_PAGE = 3'd4;
  localparam logic [2:0] DO_ERASE_SECTOR = 3'd5;

  // Flash opcodes
  localparam logic [7:0] OP_READ_ID = 8'h9F;
  localparam logic [7:0] OP_READ_STATUS = 8'h05;
  localparam logic [7:0] OP_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_PROGRAM = 8'h02;
  localparam logic [7:0] OP_ERASE = 8'hD8;

  typedef enum logic [2:0] {
    IDLE, ENABLE, CHECK_ENABLE, OPERATE, POLL, RELOAD_WAIT
  } step_t;

  typedef enum logic [1:0] {
    LINK_IDLE, LINK_SELECT, LINK_SHIFT, LINK_DESELECT
  } link_state_t;

  // Register decode
  // The writes of the control registers are decoded into registers and act a cycle after the
  // request, because the command checks and the reload key compare behind a register slice do
  // not fit in one system clock cycle. The answer does not wait for them.
  logic        write_command;
  logic        write_address;
  logic        write_reload;
  logic [23:0] write_data;
  logic        reload_key_match;
  logic        buffer_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_command <= 1'b0;
      write_address <= 1'b0;
      write_reload <= 1'b0;
    end else begin
      write_command <= reg_valid && reg_write && reg_address == 10'd0;
      write_address <= reg_valid && reg_write && reg_address == 10'd1;
      write_reload <= reg_valid && reg_write && reg_address == 10'd4;
    end
    write_data <= reg_write_data[23:0];
    reload_key_match <= reg_write_data == RELOAD_KEY;
  end

  assign buffer_access = reg_address[9:6] == 4'b0100;

  // Registers
  step_t       step;
  logic [2:0]  command;
  logic [23:0] address;
  logic [15:0] command_page;
  logic [23:0] identification;
  logic [7:0]  flash_status;
  logic        refused_protected;
  logic        rejected;
  logic        enable_failed;
  logic        timed_out;
  logic        size_known;
  logic        size_unknown;
  logic        busy;
  logic        protected_hit;
  logic        accept_command;

  assign busy = step != IDLE;
  assign protected_hit = (address[23:16] >= GOLDEN_FIRST_SECTOR && address[23:16] <= GOLDEN_LAST_SECTOR) ||
                         address[23:16] == JUMP_SECTOR;
  assign accept_command = write_command && !busy &&
                          write_data[2:0] >= DO_READ_ID && write_data[2:0] <= DO_ERASE_SECTOR;

  // Transfer request toward the SPI link
  logic        transfer_start;
  logic [7:0]  transfer_opcode;
  logic        transfer_address;
  logic [8:0]  transfer_out;
  logic [8:0]  transfer_in;
  logic        transfer_done;
  logic [7:0]  last_byte;
  logic [23:0] received_id;

  // Page buffer, 64 words with byte 4k in bits 7:0 of word k. No read depends on a write to the
  // same word in the same cycle: a register write's read is not answered, and while busy the
  // transfer reads the page for a program and writes it for a read, never both. So the block RAM
  // needs no logic that orders a read and a write of one address (no_rw_check).
  (* no_rw_check *)
  logic [31:0] page [64];
  logic [5:0]  page_read_address;
  logic [31:0] page_read_data;
  logic        page_write;
  logic [5:0]  page_write_address;
  logic [31:0] page_write_data;
  logic        link_page_write;
  logic [5:0]  link_page_write_address;
  logic [31:0] link_page_write_data;
  logic [5:0]  link_page_read_address;

  assign page_read_address = busy ? link_page_read_address : reg_address[5:0];
  assign page_write = busy ? link_page_write : (reg_valid && reg_write && buffer_access);
  assign page_write_address = busy ? link_page_write_address : reg_address[5:0];
  assign page_write_data = busy ? link_page_write_data : reg_write_data;

  // The block RAM output is registered once more, because its clock-to-output time leaves too
  // little of the cycle for the byte select behind it.
  logic [31:0] page_word;

  always_ff @(posedge clk) begin
    if (page_write) page[page_write_address] <= page_write_data;
    page_read_data <= page[page_read_address];
    page_word <= page_read_data;
  end

  // Command sequence
  logic [$clog2(POLL_LIMIT+1)-1:0]          polls;
  logic [$clog2(RELOAD_DELAY_CYCLES+1)-1:0] reload_left;

  always_ff @(posedge clk) begin
    transfer_start <= 1'b0;
    if (rst) begin
      step <= IDLE;
      command <= '0;
      address <= '0;
      identification <= '0;
      flash_status <= '0;
      refused_protected <= 1'b0;
      rejected <= 1'b0;
      enable_failed <= 1'b0;
      timed_out <= 1'b0;
      size_known <= 1'b0;
      size_unknown <= 1'b0;
      reload_n_o <= 1'b1;
      reload_left <= '0;
    end else begin
      if (write_address) address <= write_data[23:0];

      // Start a command, or refuse it
      if (write_command && !accept_command) rejected <= 1'b1;
      if (accept_command) begin
        command <= write_data[2:0];
        command_page <= address[23:8];
        rejected <= 1'b0;
        refused_protected <= 1'b0;
        enable_failed <= 1'b0;
        timed_out <= 1'b0;
        size_unknown <= 1'b0;
        polls <= '0;
        transfer_start <= 1'b1;
        transfer_address <= 1'b0;
        transfer_out <= '0;
        transfer_in <= '0;
        step <= OPERATE;
        case (write_data[2:0])
          DO_READ_ID: begin
            transfer_opcode <= OP_READ_ID;
            transfer_in <= 9'd3;
          end
          DO_READ_STATUS: begin
            transfer_opcode <= OP_READ_STATUS;
            transfer_in <= 9'd1;
          end
          DO_READ_PAGE: begin
            transfer_opcode <= OP_READ;
            transfer_address <= 1'b1;
            transfer_in <= 9'd256;
          end
          default: begin
            // Never let a program or erase of the golden image or the jump sector reach the flash
            if (protected_hit) begin
              refused_protected <= 1'b1;
              transfer_start <= 1'b0;
              step <= IDLE;
            end else if (!size_known) begin
              // A smaller part would fold the golden region onto the primary image, so no write
              // goes out before the identification has shown the size of the layout.
              size_unknown <= 1'b1;
              transfer_start <= 1'b0;
              step <= IDLE;
            end else begin
              transfer_opcode <= OP_WRITE_ENABLE;
              step <= ENABLE;
            end
          end
        endcase
      end

      // Reload after the answer has had time to leave
      if (write_reload) begin
        if (busy || !reload_key_match) begin
          rejected <= 1'b1;
        end else begin
          rejected <= 1'b0;
          step <= RELOAD_WAIT;
          reload_left <= ($clog2(RELOAD_DELAY_CYCLES+1))'(RELOAD_DELAY_CYCLES);
        end
      end

      if (step == RELOAD_WAIT) begin
        if (reload_left != '0) reload_left <= reload_left - 1'b1;
        else reload_n_o <= 1'b0;
      end

      // Step through the transfers of a command
      if (transfer_done) begin
        case (step)
          ENABLE: begin
            transfer_start <= 1'b1;
            transfer_opcode <= OP_READ_STATUS;
            transfer_in <= 9'd1;
            step <= CHECK_ENABLE;
          end
          CHECK_ENABLE: begin
            flash_status <= last_byte;
            if (!last_byte[1]) begin
              enable_failed <= 1'b1;
              step <= IDLE;
            end else begin
              transfer_start <= 1'b1;
              transfer_address <= 1'b1;
              transfer_in <= '0;
              if (command == DO_PROGRAM_PAGE) begin
                transfer_opcode <= OP_PROGRAM;
                transfer_out <= 9'd256;
              end else begin
                transfer_opcode <= OP_ERASE;
              end
              step <= OPERATE;
            end
          end
          OPERATE: begin
            case (command)
              DO_READ_ID: begin
                identification <= received_id;
                size_known <= received_id[7:0] == CAPACITY_CODE;
                step <= IDLE;
              end
              DO_READ_STATUS: begin
                flash_status <= last_byte;
                step <= IDLE;
              end
              DO_READ_PAGE: step <= IDLE;
              default: begin
                transfer_start <= 1'b1;
                transfer_opcode <= OP_READ_STATUS;
                transfer_address <= 1'b0;
                transfer_out <= '0;
                transfer_in <= 9'd1;
                step <= POLL;
              end
            endcase
          end
          POLL: begin
            flash_status <= last_byte;
            if (!last_byte[0]) begin
              step <= IDLE;
            end else if (polls == ($clog2(POLL_LIMIT+1))'(POLL_LIMIT - 1)) begin
              timed_out <= 1'b1;
              step <= IDLE;
            end else begin
              polls <= polls + 1'b1;
              transfer_start <= 1'b1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // SPI link, mode 0, most significant bit first
  link_state_t          link_state;
  logic [PHASE_BITS-1:0] phase;
  logic [2:0]           bit_index;
  logic [9:0]           byte_index;
  logic [9:0]           byte_total;
  logic [9:0]           out_total;
  logic [7:0]           shift_out;
  logic [6:0]           shift_in;
  logic [7:0]           receive_index;
  logic [23:0]          page_address;
  logic [7:0]           opcode;
  logic [23:0]          gathered;
  logic                 dq1_sampled;
  logic                 mosi;
  logic [9:0]           next_byte;
  logic [7:0]           next_out;
  logic [7:0]           next_out_held;
  logic [9:0]           header_bytes;
  logic [7:0]           data_index;

  assign page_address = (command == DO_ERASE_SECTOR) ? {command_page[15:8], 16'h0000}
                                                     : {command_page, 8'h00};
  assign header_bytes = transfer_address ? 10'd4 : 10'd1;
  assign next_byte = byte_index + 1'b1;
  assign data_index = 8'(next_byte - header_bytes);
  assign receive_index = 8'(byte_index - out_total);
  assign link_page_read_address = data_index[7:2];

  // Next byte to send
  always_comb begin
    next_out = 8'h00;
    if (next_byte == 10'd1 && transfer_address) next_out = page_address[23:16];
    else if (next_byte == 10'd2 && transfer_address) next_out = page_address[15:8];
    else if (next_byte == 10'd3 && transfer_address) next_out = page_address[7:0];
    else if (next_byte < out_total) next_out = page_word[8 * data_index[1:0] +: 8];
  end

  // Register the data input once at the pin, and the next byte once after the page buffer
  always_ff @(posedge clk) begin
    dq1_sampled <= flash_dq_i[1];
    next_out_held <= next_out;
  end

  always_ff @(posedge clk) begin
    transfer_done <= 1'b0;
    link_page_write <= 1'b0;
    if (rst) begin
      link_state <= LINK_IDLE;
      flash_cs_n_o <= 1'b1;
      flash_clk_o <= 1'b0;
      mosi <= 1'b0;
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (transfer_start) begin
            opcode <= transfer_opcode;
            out_total <= (transfer_address ? 10'd4 : 10'd1) + 10'(transfer_out);
            byte_total <= (transfer_address ? 10'd4 : 10'd1) + 10'(transfer_out) + 10'(transfer_in);
            byte_index <= '0;
            bit_index <= '0;
            phase <= '0;
            shift_out <= transfer_opcode;
            flash_cs_n_o <= 1'b0;
            link_state <= LINK_SELECT;
          end
        end

        // Hold chip select for half a bit before the first edge
        LINK_SELECT: begin
          phase <= phase + 1'b1;
          if (phase == PHASE_BITS'(HALF - 1)) begin
            phase <= '0;
            mosi <= shift_out[7];
            link_state <= LINK_SHIFT;
          end
        end

        LINK_SHIFT: begin
          phase <= phase + 1'b1;
          if (phase == PHASE_BITS'(HALF - 1)) flash_clk_o <= 1'b1;

          // Sample late in the high half, one cycle before the falling edge
          if (phase == PHASE_BITS'(CLOCK_DIVIDE - 1)) begin
            phase <= '0;
            flash_clk_o <= 1'b0;
            bit_index <= bit_index + 1'b1;
            shift_in <= {shift_in[5:0], dq1_sampled};
            shift_out <= {shift_out[6:0], 1'b0};
            mosi <= shift_out[6];
            if (bit_index == 3'd7) begin
              byte_index <= next_byte;
              last_byte <= {shift_in, dq1_sampled};
              shift_out <= next_out_held;
              mosi <= next_out_held[7];

              // Collect received bytes into page words
              if (byte_index >= out_total) begin
                received_id <= {received_id[15:0], shift_in, dq1_sampled};
                gathered <= {shift_in, dq1_sampled, gathered[23:8]};
                if (opcode == OP_READ && receive_index[1:0] == 2'd3) begin
                  link_page_write <= 1'b1;
                  link_page_write_address <= receive_index[7:2];
                  link_page_write_data <= {shift_in, dq1_sampled, gathered};
                end
              end
              if (next_byte == byte_total) link_state <= LINK_DESELECT;
            end
          end
        end

        // Raise chip select half a bit after the last edge, then keep it high for two bits
        LINK_DESELECT: begin
          phase <= phase + 1'b1;
          if (phase == PHASE_BITS'(HALF - 1)) flash_cs_n_o <= 1'b1;
          if (phase == PHASE_BITS'(HALF + 2 * CLOCK_DIVIDE - 1)) begin
            transfer_done <= 1'b1;
            link_state <= LINK_IDLE;
          end
        end

        default: link_state <= LINK_IDLE;
      endcase
    end
  end

  // Hold WP# and HOLD# high and drive only dq0 toward the flash
  assign flash_dq_o = {3'b110, mosi};
  assign flash_dq_oe = 4'b1101;

  // Registers toward the bus
  logic [31:0] selected;
  logic [31:0] register_read;
  logic        buffer_read;

  always_comb begin
    case (reg_address)
      10'd0:   selected = {29'd0, command};
      10'd1:   selected = {8'd0, address};
      10'd2:   selected = {16'd0, flash_status, 1'b0, size_unknown, step == RELOAD_WAIT, timed_out,
                           enable_failed, rejected, refused_protected, busy};
      10'd3:   selected = {8'd0, identification};
      default: selected = '0;
    endcase
  end

  // Answer one cycle after the request, or two for a page read. A page read while busy gives zero.
  logic buffer_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      buffer_wait <= 1'b0;
      buffer_read <= 1'b0;
      register_read <= '0;
    end else begin
      buffer_wait <= reg_valid && !reg_write && buffer_access && !busy;
      buffer_read <= buffer_wait;
      reg_done <= (reg_valid && !(!reg_write && buffer_access && !busy)) || buffer_wait;
      if (reg_valid) register_read <= selected;
    end
  end

  assign reg_read_data = buffer_read ? page_word : register_read;

endmodule
