// Fast-control receiver

module fc_rx
  import card_pkg::*;
#(
  parameter int STEP_TAPS = 8,
  parameter int STEPS = 16,
  parameter int SETTLE_CYCLES = 16,
  parameter int WINDOW_CYCLES = 256,
  parameter int LOCK_TIMEOUT = 1024,
  parameter int ERROR_LIMIT = 8,
  parameter int CLEAN_SYMBOLS = 1024,
  parameter logic DELAY_UP = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  q,
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,
  input  logic        delay_cflag,

  output logic        trigger_valid,
  output logic [23:0] trigger_tag,
  output logic        accept_valid,
  output logic [23:0] accept_tag,
  output logic        reject_valid,
  output logic [23:0] reject_tag,
  output logic        reset_valid,

  output logic        aligned,
  output logic [15:0] realign_count,
  output logic [15:0] code_error_count,
  output logic [15:0] message_error_count,
  output logic [15:0] tag_order_count,
  output logic        sample_select,
  output logic [6:0]  delay_taps
);

  localparam int TIMER_BITS = $clog2(LOCK_TIMEOUT + WINDOW_CYCLES + 1);

  typedef enum logic [3:0] {
    TRAIN_LOAD, TRAIN_SETTLE, TRAIN_MEASURE, TRAIN_SORT, TRAIN_JUDGE, TRAIN_MOVE, SET_LOAD, SET_MOVE,
    LOCK_WAIT, LOCKED
  } train_state_t;

  train_state_t state;
  logic         lost;

  // Symbol path
  logic [9:0] window;
  logic [3:0] bit_count;
  logic       symbol_locked;
  logic       comma_here;
  logic [9:0] code;
  logic       code_valid;
  logic       misplaced;
  logic       symbol_valid;
  logic       symbol_error;
  logic [7:0] value;
  logic       value_k;

  // Register the samples, keeping the falling sample of the cycle before
  logic [1:0] samples;
  logic       falling_last;

  always_ff @(posedge clk) begin
    samples <= q;
    falling_last <= samples[1];
  end

  // Training registers
  logic [TIMER_BITS-1:0]              timer;
  logic [$clog2(WINDOW_CYCLES+1)-1:0] first_half_edges;
  logic [$clog2(WINDOW_CYCLES+1)-1:0] second_half_edges;
  logic [$clog2(STEPS+1)-1:0]         step;
  logic [1:0]                         move_phase;
  logic [7:0]                         moves_left;
  logic [$clog2(WINDOW_CYCLES+1)-1:0] fewer_edges;
  logic [$clog2(WINDOW_CYCLES+1)-1:0] more_edges;
  logic                               first_half_now;
  logic                               clean_now;

  assign clean_now = 32'(fewer_edges) * 8 < 32'(more_edges);
  logic [$clog2(WINDOW_CYCLES+1)-1:0] best_mix;
  logic [$clog2(STEPS+1)-1:0]         best_step;
  logic                               clean_seen;
  logic                               clean_half;
  logic                               before_known;
  logic                               before_half;
  logic                               after_known;
  logic                               after_half;

  // Drop the aligned flag with the reset itself, which may come from a stopped clock
  assign aligned = state == LOCKED && !rst;

  // Train the delay on idle commas: find where the data edge crosses a sample,
  // then sample with the other clock edge at that delay.
  always_ff @(posedge clk) begin
    delay_loadn <= 1'b1;
    delay_move <= 1'b0;
    delay_direction <= DELAY_UP;

    if (rst) begin
      state <= TRAIN_LOAD;
      realign_count <= '0;
      sample_select <= 1'b0;
      delay_taps <= '0;
      timer <= '0;
    end else begin
      case (state)
        TRAIN_LOAD: begin
          delay_loadn <= 1'b0;
          delay_taps <= '0;
          step <= '0;
          timer <= '0;
          best_mix <= '0;
          best_step <= '0;
          clean_seen <= 1'b0;
          before_known <= 1'b0;
          after_known <= 1'b0;
          state <= TRAIN_SETTLE;
        end

        TRAIN_SETTLE: begin
          timer <= timer + 1'b1;
          first_half_edges <= '0;
          second_half_edges <= '0;
          if (timer == TIMER_BITS'(SETTLE_CYCLES - 1)) begin
            timer <= '0;
            state <= TRAIN_MEASURE;
          end
        end

        // A step is clean when nearly all edges fall in one half. The step where
        // both halves see edges most evenly has the edge on a sample.
        TRAIN_MEASURE: begin
          timer <= timer + 1'b1;
          if (samples[0] != samples[1]) first_half_edges <= first_half_edges + 1'b1;
          if (falling_last != samples[0]) second_half_edges <= second_half_edges + 1'b1;
          if (timer == TIMER_BITS'(WINDOW_CYCLES - 1)) begin
            timer <= '0;
            state <= TRAIN_SORT;
          end
        end

        // Sort the counts, then judge the step, a cycle each
        TRAIN_SORT: begin
          first_half_now <= first_half_edges > second_half_edges;
          fewer_edges <= (first_half_edges > second_half_edges) ? second_half_edges : first_half_edges;
          more_edges <= (first_half_edges > second_half_edges) ? first_half_edges : second_half_edges;
          state <= TRAIN_JUDGE;
        end

        TRAIN_JUDGE: begin
          moves_left <= 8'(STEP_TAPS);
          move_phase <= '0;
          step <= step + 1'b1;
          if (32'(fewer_edges) + 32'(more_edges) < WINDOW_CYCLES / 8) begin
            // Too few transitions to judge, so start again
            state <= TRAIN_LOAD;
          end else begin
            if (fewer_edges > best_mix) begin
              best_mix <= fewer_edges;
              best_step <= step;
              before_known <= clean_seen;
              before_half <= clean_half;
              after_known <= 1'b0;
            end else if (clean_now && !after_known) begin
              after_known <= 1'b1;
              after_half <= first_half_now;
            end
            if (clean_now) begin
              clean_seen <= 1'b1;
              clean_half <= first_half_now;
            end
            if (step == ($clog2(STEPS+1))'(STEPS - 1) || delay_cflag)
              state <= SET_LOAD;
            else
              state <= TRAIN_MOVE;
          end
        end

        TRAIN_MOVE, SET_MOVE: begin
          move_phase <= move_phase + 1'b1;
          if (move_phase == 2'd0) delay_move <= 1'b1;
          if (move_phase == 2'd3) begin
            moves_left <= moves_left - 1'b1;
            if (moves_left == 8'd1 && state == TRAIN_MOVE) state <= TRAIN_SETTLE;
            else if (moves_left == 8'd1) state <= LOCK_WAIT;
          end
        end

        // With the edge on a sample, use the other sample: an edge that moves
        // from the first half into the second crossed the falling sample. With
        // no edge near a sample, keep tap 0 and use the sample after the edge.
        SET_LOAD: begin
          logic crossed;
          logic select;
          crossed = 32'(best_mix) * 8 >= 32'(fewer_edges) + 32'(more_edges) &&
                    (after_known || before_known);
          if (!crossed)
            select = clean_half;
          else if (after_known)
            select = after_half;
          else
            select = !before_half;
          delay_loadn <= 1'b0;
          delay_taps <= crossed ? 7'(32'(best_step) * STEP_TAPS) : '0;
          sample_select <= select;
          moves_left <= crossed ? 8'(32'(best_step) * STEP_TAPS) : '0;
          move_phase <= '0;
          timer <= '0;
          if (!clean_seen)
            state <= TRAIN_LOAD;
          else if (!crossed || best_step == '0)
            state <= LOCK_WAIT;
          else
            state <= SET_MOVE;
        end

        LOCK_WAIT: begin
          timer <= timer + 1'b1;
          if (symbol_valid && value_k && value == K28_5 && !symbol_error)
            state <= LOCKED;
          else if (timer == TIMER_BITS'(LOCK_TIMEOUT))
            state <= TRAIN_LOAD;
        end

        default: begin
          if (lost) begin
            realign_count <= realign_count + 1'b1;
            state <= TRAIN_LOAD;
          end
        end
      endcase
    end
  end

  // Find commas in the chosen sample stream, one bit a cycle, first bit at the bottom
  assign comma_here = window[6:0] == 7'b1111100 || window[6:0] == 7'b0000011;

  always_ff @(posedge clk) begin
    window <= {sample_select ? samples[1] : samples[0], window[9:1]};
    code_valid <= 1'b0;
    misplaced <= 1'b0;
    // Wait 16 cycles after training, so that no bit of the other sample or the old delay is used
    if (rst || (state != LOCK_WAIT && state != LOCKED) || lost || (state == LOCK_WAIT && timer < TIMER_BITS'(16))) begin
      symbol_locked <= 1'b0;
      bit_count <= '0;
    end else if (comma_here && !(symbol_locked && bit_count == 4'd9)) begin
      misplaced <= symbol_locked;
      symbol_locked <= 1'b1;
      bit_count <= '0;
      code <= window;
      code_valid <= 1'b1;
    end else if (bit_count == 4'd9) begin
      bit_count <= '0;
      code <= window;
      code_valid <= symbol_locked;
    end else begin
      bit_count <= bit_count + 1'b1;
    end
  end

  // Decode with the running disparity of the link
  dec_8b10b_pipe decoder (
    .clk(clk), .rst(rst), .flush(!symbol_locked), .code_valid(code_valid), .code(code),
    .symbol_valid(symbol_valid), .symbol_data(value), .symbol_k(value_k), .symbol_error(symbol_error)
  );

  // Drop the alignment on a misplaced comma or too many symbol errors
  logic [$clog2(ERROR_LIMIT+1)-1:0]   error_budget;
  logic [$clog2(CLEAN_SYMBOLS+1)-1:0] clean_symbols;

  assign lost = state == LOCKED &&
                (misplaced || (symbol_valid && symbol_error &&
                               error_budget == ($clog2(ERROR_LIMIT+1))'(ERROR_LIMIT - 1)));

  always_ff @(posedge clk) begin
    if (rst || state != LOCKED) begin
      error_budget <= '0;
      clean_symbols <= '0;
    end else if (symbol_valid && symbol_error) begin
      error_budget <= error_budget + 1'b1;
      clean_symbols <= '0;
    end else if (symbol_valid) begin
      if (clean_symbols == ($clog2(CLEAN_SYMBOLS+1))'(CLEAN_SYMBOLS - 1)) begin
        error_budget <= '0;
        clean_symbols <= '0;
      end else begin
        clean_symbols <= clean_symbols + 1'b1;
      end
    end
  end

  // Messages: command symbol, three tag bytes high first, check byte
  logic        in_message;
  logic [1:0]  message_command;
  logic [2:0]  bytes_taken;
  logic [23:0] message_tag;
  logic [7:0]  message_check;
  logic [23:0] previous_trigger;
  logic        previous_known;
  logic        message_end;
  logic        message_good;
  logic        is_command;
  logic [1:0]  command;

  always_comb begin
    is_command = value_k;
    command = FC_TRIGGER;
    case (value)
      K28_0: command = FC_TRIGGER;
      K28_2: command = FC_ACCEPT;
      K28_4: command = FC_REJECT;
      K28_6: command = FC_RESET;
      default: is_command = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    trigger_valid <= 1'b0;
    accept_valid <= 1'b0;
    reject_valid <= 1'b0;
    reset_valid <= 1'b0;
    message_end <= 1'b0;

    if (rst) begin
      in_message <= 1'b0;
      previous_known <= 1'b0;
      code_error_count <= '0;
      message_error_count <= '0;
      tag_order_count <= '0;
    end else if (state != LOCKED) begin
      if (in_message) message_error_count <= message_error_count + 1'b1;
      in_message <= 1'b0;
    end else if (symbol_valid) begin
      if (symbol_error) code_error_count <= code_error_count + 1'b1;

      if (symbol_error || (value_k && in_message)) begin
        // Drop a message cut by a bad symbol or a control symbol in a data position
        if (in_message) message_error_count <= message_error_count + 1'b1;
        in_message <= 1'b0;
      end

      if (!symbol_error && is_command) begin
        in_message <= 1'b1;
        message_command <= command;
        message_check <= value;
        bytes_taken <= '0;
      end else if (!symbol_error && !value_k && in_message) begin
        bytes_taken <= bytes_taken + 1'b1;
        message_check <= message_check ^ value;
        if (bytes_taken != 3'd3) begin
          message_tag <= {message_tag[15:0], value};
        end else begin
          in_message <= 1'b0;
          message_end <= 1'b1;
          message_good <= message_check == value;
          if (message_check != value) message_error_count <= message_error_count + 1'b1;
        end
      end
    end

    // Pass a complete message on in the next cycle, from registered flags only. The tag and the
    // command change only on a command symbol or a data symbol inside a message, and neither can
    // come within ten cycles of the check byte: only a comma can come early, after a realignment.
    if (!rst && message_end && message_good) begin
      case (message_command)
        FC_TRIGGER: begin
          trigger_valid <= 1'b1;
          trigger_tag <= message_tag;
          if (previous_known && message_tag != previous_trigger + 1'b1)
            tag_order_count <= tag_order_count + 1'b1;
          previous_trigger <= message_tag;
          previous_known <= 1'b1;
        end
        FC_ACCEPT: begin
          accept_valid <= 1'b1;
          accept_tag <= message_tag;
        end
        FC_REJECT: begin
          reject_valid <= 1'b1;
          reject_tag <= message_tag;
        end
        default: begin
          reset_valid <= 1'b1;
          previous_known <= 1'b0;
        end
      endcase
    end
  end

endmodule
