// Sector link receiver

module link_rx
  import card_pkg::*;
#(
  parameter int TAP_STEP = 4,
  parameter int POSITIONS = 32,
  parameter int SETTLE_CYCLES = 32,
  parameter int WINDOW_CYCLES = 1024,
  parameter int LOCK_TIMEOUT = 16384,
  parameter int ERROR_LIMIT = 8,
  parameter int CLEAN_WORDS = 1024,
  parameter int COMMA_WINDOW = 256,
  parameter int FIFO_DEPTH = 1024,
  parameter logic DELAY_UP = 1'b0
) (
  input  logic            clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic            rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic            sequence_restart,
  input  logic [23:0]     restart_tag,

  // Lanes from the I/O shell
  input  logic [3:0][3:0] lane_q,
  output logic [3:0]      delay_loadn,
  output logic [3:0]      delay_move,
  output logic [3:0]      delay_direction,
  input  logic [3:0]      delay_cflag,
  output logic [3:0][6:0] delay_taps,

  // Hit FIFO write port
  output logic            hit_valid,
  output logic [33:0]     hit_data,
  input  logic            hit_ready,
  input  logic            hit_abort,
  input  logic [$clog2(FIFO_DEPTH):0] hit_level,

  // Raw sub-event words
  output logic            raw_valid,
  output logic            raw_sop,
  output logic            raw_eop,
  output logic [31:0]     raw_data,

  // Status
  output logic            aligned,
  output logic [15:0]     realign_count,
  output logic [15:0]     code_error_count,
  output logic [15:0]     structure_error_count,
  output logic [15:0]     misplaced_comma_count
);

  // Lanes
  logic [3:0]      lane_relock;
  logic            lane_follow;
  logic [3:0]      lane_locked;
  logic [3:0]      lane_misplaced;
  logic [3:0]      lane_code_valid;
  logic [3:0][9:0] lane_code;
  logic [3:0]      lane_mark;
  logic [3:0]      lane_valid;
  logic [3:0][7:0] lane_data;
  logic [3:0]      lane_k;
  logic [3:0][3:0] lane_kind;
  logic [3:0]      lane_error;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    link_lane receiver (
      .clk(clk), .rst(rst), .q(lane_q[lane]), .relock(lane_relock[lane]), .follow(lane_follow),
      .locked(lane_locked[lane]), .misplaced_comma(lane_misplaced[lane]),
      .code_valid(lane_code_valid[lane]), .code(lane_code[lane]), .code_mark(lane_mark[lane])
    );
  end

  link_decoder decoder (
    .clk(clk), .rst(rst), .flush(lane_relock), .code_valid(lane_code_valid), .code(lane_code),
    .code_mark(lane_mark), .symbol_valid(lane_valid), .symbol_data(lane_data), .symbol_k(lane_k),
    .symbol_kind(lane_kind), .symbol_error(lane_error)
  );

  // Deskew queues of eight symbols per lane, the oldest held in a register at the head
  logic [3:0]       queue_flush;
  logic [3:0]       queue_pop;
  logic [3:0]       queue_full;
  logic [3:0]       head_valid;
  logic [3:0][13:0] queue_head;
  logic [3:0][3:0]  queue_write;
  logic [3:0][3:0]  queue_read;

  // Queue each symbol with its kind from the code table, which keeps the compares off the pop paths
  for (genvar lane = 0; lane < 4; lane++) begin : queues
    logic [13:0] slots [8];
    logic        stored;
    logic        fetch;
    logic [3:0]  used;

    // Refill the head only once it is empty, which leaves the pop decision off the
    // RAM read. A word is popped at most every other cycle, so the gap costs nothing.
    assign stored = queue_write[lane] != queue_read[lane];
    assign fetch = stored && !head_valid[lane];
    assign used = queue_write[lane] - queue_read[lane];

    // The full flag is a cycle late. A lane writes at most every other cycle,
    // so the write that it misses never comes.
    always_ff @(posedge clk) begin
      if (lane_valid[lane] && !queue_full[lane])
        slots[queue_write[lane][2:0]] <= {lane_kind[lane], lane_error[lane], lane_k[lane], lane_data[lane]};
      if (fetch) queue_head[lane] <= slots[queue_read[lane][2:0]];
      if (rst || queue_flush[lane]) begin
        queue_write[lane] <= '0;
        queue_read[lane] <= '0;
        head_valid[lane] <= 1'b0;
        queue_full[lane] <= 1'b0;
      end else begin
        if (lane_valid[lane] && !queue_full[lane]) queue_write[lane] <= queue_write[lane] + 1'b1;
        if (fetch) queue_read[lane] <= queue_read[lane] + 1'b1;
        head_valid[lane] <= head_valid[lane] ? !queue_pop[lane] : stored;
        queue_full[lane] <= used[3] || (used[2:0] == 3'd7 && head_valid[lane]);
      end
    end
  end

  // Classify the word at the queue heads
  logic [3:0] head_align;
  logic [3:0] head_comma;
  logic [3:0] head_start;
  logic [3:0] head_end;
  logic [3:0] head_k;
  logic [3:0] head_error;
  logic [31:0] head_word;

  for (genvar lane = 0; lane < 4; lane++) begin : heads
    assign {head_align[lane], head_comma[lane], head_start[lane], head_end[lane]} = queue_head[lane][13:10];
    assign head_error[lane] = queue_head[lane][9];
    assign head_k[lane] = queue_head[lane][8];
    assign head_word[8*lane +: 8] = queue_head[lane][7:0];
  end

  // Take a control word from three lanes of four, so that one corrupt lane can
  // neither make nor hide one, and count a word whose lanes disagree as an error
  function automatic logic most(input logic [3:0] votes);
    return $countones(votes) >= 3;
  endfunction

  function automatic logic split(input logic [3:0] votes);
    return |votes && !(&votes);
  endfunction

  logic any_k;
  logic word_control;
  logic word_error;
  logic word_comma;
  logic word_align;
  logic word_start;
  logic word_end;

  assign any_k = |head_k;
  assign word_control = most(head_k);
  assign word_error = |head_error || split(head_align) || split(head_comma) || split(head_start) || split(head_end);
  assign word_comma = most(head_comma);
  assign word_align = most(head_align);
  assign word_start = most(head_start);
  assign word_end = most(head_end);

  // Alignment states
  typedef enum logic [3:0] {
    SCAN_LOAD, SCAN_MOVE, SCAN_SETTLE, SCAN_MEASURE,
    CENTRE_FIND, CENTRE_NEXT, CENTRE_LOAD, CENTRE_MOVE, LOCK_WAIT, DESKEW, VERIFY, ALIGNED
  } align_state_t;

  localparam int TIMER_WIDTH = $clog2(LOCK_TIMEOUT+1);

  align_state_t state;
  logic [TIMER_WIDTH-1:0]           timer;
  logic                             settle_over;
  logic                             window_over;
  logic                             lock_over;
  logic [$clog2(POSITIONS)-1:0]     position;
  logic [7:0]                       moves_left;
  logic [1:0]                       move_phase;
  logic [3:0]                       window_fail;
  logic [3:0][6:0]                  centre_tap;
  logic [3:0]                       at_centre;
  logic [4*POSITIONS-1:0]           pass_map;
  logic [1:0]                       search_lane;
  logic                             lane_empty;
  logic [$clog2(POSITIONS+1)-1:0]   run_start;
  logic [$clog2(POSITIONS+1)-1:0]   run_length;
  logic [$clog2(POSITIONS+1)-1:0]   best_start;
  logic [$clog2(POSITIONS+1)-1:0]   best_length;
  logic [$clog2(ERROR_LIMIT+1)-1:0]  error_budget;
  logic [$clog2(CLEAN_WORDS+1)-1:0]  clean_words;
  logic                             clean_over;
  logic                             pop_last;
  logic                             word_pop;
  logic                             lost;
  logic                             realign_step;
  logic [$clog2(COMMA_WINDOW)-1:0]  comma_timer;
  logic                             comma_window;
  logic                             lanes_locked;
  logic                             queue_overrun;
  logic                             word_fatal;
  logic                             comma_event;
  logic                             comma_step;

  // Pop whole words no faster than every other cycle
  assign word_pop = (state == VERIFY || aligned) && head_valid == 4'b1111 && !pop_last;

  always_comb begin
    queue_pop = '0;
    if (word_pop)
      queue_pop = 4'b1111;
    else if (state == DESKEW && &head_align && head_valid == 4'b1111)
      queue_pop = 4'b1111;
    else if (state == DESKEW)
      for (int lane = 0; lane < 4; lane++)
        queue_pop[lane] = head_valid[lane] && !head_align[lane];
  end

  // Register each popped word with its class, so that the alignment checks,
  // the error counts and the framer all start from registers
  logic        word_valid;
  logic        word_aligned;
  logic        word_split;
  logic [2:0]  word_error_lanes;
  logic        frame_valid;
  logic [31:0] frame_word;
  logic        frame_any_k;
  logic        frame_control;
  logic        frame_error;
  logic        frame_start;
  logic        frame_end;
  logic        frame_break;
  logic [1:0]  frame_tag_skip;
  logic        frame_tag_old;
  logic [23:0] expected_tag;
  logic [23:0] previous_tag;

  always_ff @(posedge clk) begin
    word_valid <= word_pop && !rst;
    word_aligned <= &head_align;
    word_split <= |head_align && !(&head_align);
    word_error_lanes <= 3'($countones(head_error));
    frame_valid <= word_pop && aligned && !rst;
    frame_word <= head_word;
    frame_any_k <= any_k;
    frame_control <= word_control;
    frame_error <= word_error;
    frame_start <= word_start;
    frame_end <= word_end;
    frame_break <= any_k && (word_start || word_comma || word_align);
    frame_tag_skip <= {head_word[23:12] != expected_tag[23:12], head_word[11:0] != expected_tag[11:0]};

    // Mark a tag after the previous one and up to the last one triggered before the Reset
    // message, on the circle of 24-bit tags. The range is empty when the two are equal.
    if (previous_tag < restart_tag)
      frame_tag_old <= head_word[23:0] > previous_tag && head_word[23:0] <= restart_tag;
    else
      frame_tag_old <= previous_tag != restart_tag &&
                       (head_word[23:0] > previous_tag || head_word[23:0] <= restart_tag);
  end

  // Count every misplaced comma while aligned. One bit error forms at most one,
  // so a second one inside the window is taken as a real loss.
  assign comma_event = aligned && |lane_misplaced;

  always_ff @(posedge clk) begin
    if (rst || !aligned)
      comma_timer <= '0;
    else if (comma_event)
      comma_timer <= ($clog2(COMMA_WINDOW))'(COMMA_WINDOW - 1);
    else if (comma_timer != '0)
      comma_timer <= comma_timer - 1'b1;

    // Keep the window flag equal to a nonzero timer, worked out from the step before
    comma_window <= !rst && aligned && (comma_event || comma_timer > ($clog2(COMMA_WINDOW))'(1));

    comma_step <= comma_event && !rst;
    if (rst)
      misplaced_comma_count <= '0;
    else if (comma_step)
      misplaced_comma_count <= misplaced_comma_count + 1'b1;
  end

  // Judge the lanes, the queues and the error budget a cycle ahead. The budget
  // moves only with a popped word, and no word is popped in the cycle after one.
  always_ff @(posedge clk) begin
    lanes_locked <= lane_locked == 4'b1111;
    queue_overrun <= |queue_full;
    word_fatal <= word_error && error_budget == ($clog2(ERROR_LIMIT+1))'(ERROR_LIMIT - 1);
  end

  // Declare loss on a second misplaced comma within the window, a full queue or too many errors.
  // Error words are judged in the cycle after their pop, which never pops.
  always_comb begin
    lost = 1'b0;
    if (aligned) begin
      if ((comma_event && comma_window != '0) ||
          !lanes_locked || queue_overrun)
        lost = 1'b1;
      if (word_valid && word_fatal)
        lost = 1'b1;
    end
  end

  // Follow misplaced commas in the lanes except while aligned
  always_ff @(posedge clk) lane_follow <= !aligned;

  // Compare the delay taps with their centres a cycle late, which the moves every fourth cycle allow
  always_ff @(posedge clk)
    for (int lane = 0; lane < 4; lane++) at_centre[lane] <= delay_taps[lane] == centre_tap[lane];

  // Flag the last cycle of each timed state a cycle ahead. The timer starts from
  // zero in every one of them and steps every cycle until it ends.
  always_ff @(posedge clk) begin
    settle_over <= state == SCAN_SETTLE && timer == TIMER_WIDTH'(SETTLE_CYCLES - 2);
    window_over <= state == SCAN_MEASURE && timer == TIMER_WIDTH'(WINDOW_CYCLES - 2);
    lock_over <= (state == LOCK_WAIT || state == DESKEW || state == VERIFY) &&
                 timer == TIMER_WIDTH'(LOCK_TIMEOUT - 2);
  end

  // Count error words while aligned, and forgive them after a run of clean words
  always_ff @(posedge clk) begin
    clean_over <= clean_words == ($clog2(CLEAN_WORDS+1))'(CLEAN_WORDS - 1);
    if (rst || !aligned) begin
      error_budget <= '0;
      clean_words <= '0;
    end else if (word_valid) begin
      if (frame_error) begin
        error_budget <= error_budget + 1'b1;
        clean_words <= '0;
      end else if (clean_over) begin
        error_budget <= '0;
        clean_words <= '0;
      end else begin
        clean_words <= clean_words + 1'b1;
      end
    end
  end

  // Follow the runs of the lane under search, a position a cycle
  always_ff @(posedge clk) begin
    if (state != CENTRE_FIND) begin
      run_length <= '0;
      best_length <= '0;
      best_start <= '0;
    end else if (pass_map[0]) begin
      if (run_length == '0) run_start <= ($clog2(POSITIONS+1))'(position);
      run_length <= run_length + 1'b1;
      if (run_length >= best_length) begin
        best_length <= run_length + 1'b1;
        best_start <= (run_length == '0) ? ($clog2(POSITIONS+1))'(position) : run_start;
      end
    end else begin
      run_length <= '0;
    end
  end

  // Pace the delay moves, one every fourth cycle. The centring starts a phase
  // late, so that its first move sees the loaded taps at their centres.
  always_ff @(posedge clk) begin
    if (state == SCAN_MOVE || state == CENTRE_MOVE)
      move_phase <= move_phase + 1'b1;
    else if (state == CENTRE_LOAD)
      move_phase <= 2'd1;
    else
      move_phase <= '0;

    if (state != SCAN_MOVE)
      moves_left <= 8'(TAP_STEP);
    else if (move_phase == 2'd3)
      moves_left <= moves_left - 1'b1;
  end

  // Scan the delay range, then centre every lane in its widest passing run
  always_ff @(posedge clk) begin
    logic [TIMER_WIDTH-1:0] timer_next;

    timer_next = timer + 1'b1;

    delay_loadn <= 4'b1111;
    delay_move <= 4'b0000;
    delay_direction <= {4{DELAY_UP}};
    lane_relock <= 4'b0000;
    queue_flush <= 4'b0000;
    pop_last <= word_pop;
    realign_step <= 1'b0;

    if (rst) begin
      state <= SCAN_LOAD;
      delay_taps <= '0;
      timer <= '0;
    end else begin
      case (state)
        SCAN_LOAD: begin
          delay_loadn <= 4'b0000;
          delay_taps <= '0;
          position <= '0;
          timer <= '0;
          window_fail <= '0;
          state <= SCAN_SETTLE;
        end

        // A step across a data edge slips the lane by one bit, and it relocks on the
        // next comma long before the window opens. Fail the new position on that
        // relock, because a clean window alone can hide the edge.
        SCAN_MOVE: begin
          for (int lane = 0; lane < 4; lane++)
            if (lane_misplaced[lane] || (lane_valid[lane] && lane_error[lane])) window_fail[lane] <= 1'b1;
          if (move_phase == 2'd0) begin
            delay_move <= 4'b1111;
            for (int lane = 0; lane < 4; lane++)
              if (delay_taps[lane] != 7'd127) delay_taps[lane] <= delay_taps[lane] + 1'b1;
          end
          if (move_phase == 2'd3 && moves_left == 8'd1) state <= SCAN_SETTLE;
        end

        // Ignore the settle at tap 0, where the load itself may have slipped the lanes
        SCAN_SETTLE: begin
          timer <= timer_next;
          for (int lane = 0; lane < 4; lane++)
            if (position != '0 && (lane_misplaced[lane] || (lane_valid[lane] && lane_error[lane])))
              window_fail[lane] <= 1'b1;
          if (settle_over) begin
            timer <= '0;
            state <= SCAN_MEASURE;
          end
        end

        SCAN_MEASURE: begin
          timer <= timer_next;
          for (int lane = 0; lane < 4; lane++)
            if (!lane_locked[lane] || lane_misplaced[lane] || delay_cflag[lane] ||
                (lane_valid[lane] && lane_error[lane]))
              window_fail[lane] <= 1'b1;
          if (window_over) begin
            timer <= '0;
            for (int lane = 0; lane < 4; lane++)
              pass_map[lane * POSITIONS +: POSITIONS] <=
                {!window_fail[lane], pass_map[lane * POSITIONS + 1 +: POSITIONS - 1]};
            window_fail <= '0;
            if (position == ($clog2(POSITIONS))'(POSITIONS - 1)) begin
              position <= '0;
              search_lane <= '0;
              lane_empty <= 1'b0;
              state <= CENTRE_FIND;
            end else begin
              position <= position + 1'b1;
              state <= SCAN_MOVE;
            end
          end
        end

        // Find the longest passing run of one lane at a time, a position a cycle,
        // because one shared search is much smaller than four. The four pass maps
        // turn as one ring, so every lane's map passes bit 0 in its turn.
        CENTRE_FIND: begin
          pass_map <= {pass_map[0], pass_map[4*POSITIONS-1:1]};
          position <= position + 1'b1;
          if (position == ($clog2(POSITIONS))'(POSITIONS - 1)) state <= CENTRE_NEXT;
        end

        CENTRE_NEXT: begin
          centre_tap[search_lane] <= 7'((32'(best_start) + (32'(best_length) - 1) / 2) * TAP_STEP);
          if (best_length == '0) lane_empty <= 1'b1;
          search_lane <= search_lane + 1'b1;
          if (search_lane == 2'd3) state <= CENTRE_LOAD;
          else state <= CENTRE_FIND;
        end

        CENTRE_LOAD: begin
          delay_loadn <= 4'b0000;
          delay_taps <= '0;
          if (lane_empty) state <= SCAN_LOAD;
          else state <= CENTRE_MOVE;
        end

        // Step each lane up to its centre, counting the taps as they are ordered
        CENTRE_MOVE: begin
          if (move_phase == 2'd0)
            for (int lane = 0; lane < 4; lane++)
              if (!at_centre[lane]) begin
                delay_move[lane] <= 1'b1;
                delay_taps[lane] <= delay_taps[lane] + 1'b1;
              end
          if (move_phase == 2'd3 && &at_centre) begin
            lane_relock <= 4'b1111;
            queue_flush <= 4'b1111;
            timer <= '0;
            state <= LOCK_WAIT;
          end
        end

        LOCK_WAIT, DESKEW, VERIFY: begin
          timer <= timer_next;
          if (lock_over) begin
            state <= SCAN_LOAD;
          end else if (state == LOCK_WAIT) begin
            queue_flush <= 4'b1111;
            if (lane_locked == 4'b1111) state <= DESKEW;
          end else if (state == DESKEW) begin
            if (|queue_full || lane_locked != 4'b1111) begin
              queue_flush <= 4'b1111;
              state <= LOCK_WAIT;
            end else if (&head_align && head_valid == 4'b1111) begin
              state <= VERIFY;
            end
          end else if (word_valid && word_split) begin
            queue_flush <= 4'b1111;
            state <= LOCK_WAIT;
          end else if (word_valid && word_aligned) begin
            state <= ALIGNED;
          end
        end

        default: begin
          if (lost) begin
            realign_step <= 1'b1;
            state <= SCAN_LOAD;
          end
        end
      endcase
    end

    if (rst)
      realign_count <= '0;
    else if (realign_step)
      realign_count <= realign_count + 1'b1;
  end

  // Clear the aligned flag at once on a reset, because the reset of a link whose clock
  // stopped has no clock edge to act on, and the status, the light and the SRAM buffer read the flag
  logic align_gain;

  assign align_gain = state == VERIFY && !lock_over && word_valid && !word_split && word_aligned;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) aligned <= 1'b0;
    else if (align_gain) aligned <= 1'b1;
    else if (lost) aligned <= 1'b0;
  end

  // Count symbol errors while the lanes are locked
  always_ff @(posedge clk) begin
    if (rst)
      code_error_count <= '0;
    else if (frame_valid && frame_error)
      code_error_count <= code_error_count + 16'(word_error_lanes);
  end

  // Framing and structure check
  typedef enum logic [2:0] {
    FRAME_IDLE, FRAME_HEADER0, FRAME_HEADER1, FRAME_BODY, FRAME_SKIP
  } frame_state_t;

  (* fsm_encoding = "one-hot" *)
  frame_state_t       frame;
  subevent_status_t   flags;
  logic [15:0]        size;
  logic               previous_known;
  logic               restart_pending;
  logic               restart_open;
  logic               tag_doubt;
  logic [15:0]        hits_received;
  logic               hits_full;
  logic               held_valid;
  logic [31:0]        held_word;
  logic               subevent_open;
  logic               dropping;
  logic               end_owed;
  subevent_status_t   end_flags;
  logic [15:0]        end_count;
  logic               raw_held;
  logic               raw_held_first;
  logic [31:0]        raw_held_word;
  logic               raw_close_owed;
  logic               raw_step;
  logic               raw_step_first;
  logic [31:0]        raw_step_word;
  logic               raw_step_close;
  logic               framer_on;
  logic               close_owed;
  logic               close_open;
  logic               close_dropping;
  logic [15:0]        end_size;
  logic [15:0]        end_trailer;
  logic               end_trailer_check;
  logic               end_count_check;
  subevent_status_t   final_flags;
  subevent_status_t   end_status;
  logic [15:0]        end_hits;
  logic               end_ready;
  logic               close_ready;
  logic               close_unopened;
  logic               structure_step;
  logic [1:0]         hit_kind;
  logic               hit_end;

  // END status, END count and raw step word hold still in the cycle of their FIFO write
  assign hit_data = {hit_kind, hit_end ? {end_status, 8'h00, end_hits} : raw_step_word};

  // Take a Reset message as open from the cycle in which it arrives
  assign restart_open = restart_pending || sequence_restart;

  // Follow the alignment a cycle late, to keep the alignment logic off the framing paths
  always_ff @(posedge clk) framer_on <= aligned && !rst;

  // Check the sizes in the cycle after the close, and write the END in the cycle after that.
  // The next FIFO write is a HEADER at least two words later, so the END never meets one.
  always_comb begin
    final_flags = end_flags;
    if ((end_count_check && end_count != end_size) || (end_trailer_check && end_trailer != end_size))
      final_flags.size_mismatch = 1'b1;
  end

  // Judge the room from a registered level with eight words spare. Up to three
  // writes can be missing from it, and two words must stay free for HIT and END.
  logic room_for_two;

  always_ff @(posedge clk)
    room_for_two <= hit_ready && hit_level <= ($clog2(FIFO_DEPTH)+1)'(FIFO_DEPTH - 8);

  // Words reach the framer at most every other cycle, so the END of a close
  // and the last raw word always find the cycle after it free.
  always_ff @(posedge clk) begin
    frame_state_t     next_frame;
    subevent_status_t next_flags;
    logic [15:0]      next_hits;
    logic             next_held_valid;
    logic             next_open;
    logic             next_doubt;
    logic             close;
    logic             counted;
    logic             write_hit;
    logic             write_header;
    logic             raw_push;
    logic             raw_first;
    logic             start;
    logic             sequence_begun;

    start = 1'b0;
    sequence_begun = 1'b0;
    next_frame = frame;
    next_flags = flags;
    next_hits = hits_received;
    next_held_valid = held_valid;
    next_open = subevent_open;
    next_doubt = tag_doubt;
    close = 1'b0;
    counted = 1'b0;
    write_hit = 1'b0;
    write_header = 1'b0;
    raw_push = 1'b0;
    raw_first = 1'b0;

    // Take the held word as a hit, up to the size limit and while room for END is kept
    if (frame_valid || !framer_on) begin
      if (held_valid && (!framer_on || !frame_end)) begin
        if (next_hits != 16'hffff) next_hits = next_hits + 1'b1;
        counted = 1'b1;
        if (hits_full) begin
          next_flags.oversized = 1'b1;
        end else begin
          raw_push = 1'b1;
          if (subevent_open && room_for_two) write_hit = 1'b1;
          else if (subevent_open) next_flags.overflow = 1'b1;
        end
        next_held_valid = 1'b0;
      end
    end

    if (!framer_on) begin
      // Close at loss of alignment
      if (frame != FRAME_IDLE && frame != FRAME_SKIP) begin
        next_flags.truncated = 1'b1;
        next_flags.realigned = 1'b1;
        close = 1'b1;
      end
      next_frame = FRAME_IDLE;
    end else if (frame_valid) begin
      case (frame)
        FRAME_IDLE, FRAME_SKIP: begin
          if (frame_end) next_frame = FRAME_IDLE;
        end

        FRAME_HEADER0: begin
          if (frame_control) begin
            next_frame = FRAME_IDLE;
            close = 1'b1;
          end else begin
            size <= frame_word[31:16];
            raw_push = 1'b1;
            raw_first = 1'b1;
            if (frame_error || frame_any_k) begin
              next_flags.code_error = 1'b1;
              next_doubt = 1'b1;
            end
            next_frame = FRAME_HEADER1;
          end
        end

        FRAME_HEADER1: begin
          if (frame_control) begin
            next_frame = FRAME_IDLE;
            close = 1'b1;
          end else begin
            raw_push = 1'b1;
            if (previous_known && frame_tag_skip != 2'b00 && (!restart_open || frame_tag_old))
              next_flags.tag_order = 1'b1;
            if (!previous_known || !frame_tag_old)
              sequence_begun = 1'b1;
            if (frame_error || frame_any_k) begin
              next_flags.code_error = 1'b1;
              next_doubt = 1'b1;
            end
            expected_tag <= frame_word[23:0] + 1'b1;
            previous_tag <= frame_word[23:0];
            previous_known <= !next_doubt;
            if (!dropping && room_for_two) begin
              write_header = 1'b1;
              next_open = 1'b1;
            end
            // Close a sub-event with a corrupt header at once. An error in its K27.7 word
            // only flags it, because the marker carries nothing that the header needs.
            if (next_doubt) begin
              close = 1'b1;
              next_frame = FRAME_SKIP;
            end else begin
              next_frame = FRAME_BODY;
            end
          end
        end

        default: begin
          if (frame_end) begin
            // The word before K29.7 is the trailer
            if (!held_valid) next_flags.missing_trailer = 1'b1;
            if (frame_error) begin
              next_flags.code_error = 1'b1;
              next_doubt = 1'b1;
            end
            if (held_valid) begin
              raw_push = 1'b1;
            end
            next_held_valid = 1'b0;
            close = 1'b1;
            next_frame = FRAME_IDLE;
          end else if (frame_break) begin
            next_flags.missing_trailer = 1'b1;
            close = 1'b1;
            next_frame = FRAME_IDLE;
          end else begin
            next_held_valid = 1'b1;
            held_word <= frame_word;
            if (frame_error || frame_any_k) begin
              next_flags.code_error = 1'b1;
              next_doubt = 1'b1;
            end
          end
        end
      endcase

      // Open a new sub-event on K27.7, also when it ends the one before. K27.7 in
      // three lanes is a control word, so it always closes a sub-event in progress.
      if (frame_start) begin
        next_frame = FRAME_HEADER0;
        start = 1'b1;
      end
    end

    // Register the framer
    if (rst) begin
      frame <= FRAME_IDLE;
      flags <= '0;
      hits_received <= '0;
      held_valid <= 1'b0;
      subevent_open <= 1'b0;
      previous_known <= 1'b0;
      restart_pending <= 1'b0;
      tag_doubt <= 1'b0;
      dropping <= 1'b0;
      hits_full <= 1'b0;
      end_owed <= 1'b0;
      close_owed <= 1'b0;
      end_ready <= 1'b0;
      close_ready <= 1'b0;
      structure_step <= 1'b0;
      structure_error_count <= '0;
    end else begin
      frame <= next_frame;
      held_valid <= next_held_valid;

      // Capture the close figures in every cycle, because they are read only in the
      // cycle after a close. This keeps the close decision off their enables.
      close_owed <= close;
      end_flags <= next_flags;
      end_count <= next_hits;
      end_size <= size;
      end_trailer <= held_word[15:0];
      end_trailer_check <= frame_valid && frame_end && held_valid;
      end_count_check <= frame == FRAME_BODY;
      end_owed <= close && next_open;
      close_open <= next_open;
      close_dropping <= dropping;
      if (close) next_open = 1'b0;

      // Judge the closed sub-event from its registered status, then count it
      if (close_owed) begin
        end_status <= final_flags;
        end_hits <= end_count;
      end
      end_ready <= end_owed;
      close_ready <= close_owed;
      close_unopened <= !close_open && !close_dropping;
      structure_step <= close_ready && (end_status != '0 || close_unopened);
      if (structure_step)
        structure_error_count <= structure_error_count + 1'b1;

      subevent_open <= next_open;
      if (start) begin
        flags <= '0;
        flags.code_error <= frame_error;
        tag_doubt <= 1'b0;
        hits_received <= '0;
        hits_full <= 1'b0;
        held_valid <= 1'b0;
        dropping <= 1'b0;
      end else begin
        flags <= next_flags;
        tag_doubt <= next_doubt;
        hits_received <= next_hits;
        if (counted) hits_full <= hits_received >= 16'(MAX_SUBEVENT_HITS - 1);
      end
      // Check the next tag only against a sub-event received without a code error after
      // its K27.7, because a corrupt tag can pass as valid symbols when the error shows later
      if (!framer_on || (close && next_doubt)) previous_known <= 1'b0;

      // Keep a Reset message open while headers carry old tags, because their sub-events can
      // still arrive after it. The first header with any other tag starts the new sequence.
      restart_pending <= restart_open && !sequence_begun;

      // The pattern side was reset and the FIFO flushed, so drop words until the next header
      if (hit_abort) begin
        subevent_open <= 1'b0;
        end_owed <= 1'b0;
        end_ready <= 1'b0;
        dropping <= 1'b1;
      end
    end

    // Write the hit FIFO, the owed END two cycles after its close. A HEADER or HIT
    // is the word that the raw stream steps in the same cycle, so it is read from there.
    // The kind is taken in every cycle, without the reset and abort terms, and is read only
    // with hit_valid
    hit_valid <= 1'b0;
    hit_end <= 1'b0;
    hit_kind <= write_header ? HF_HEADER : write_hit ? HF_HIT : HF_END;
    if (!rst && !hit_abort) begin
      if (write_header || write_hit) begin
        hit_valid <= 1'b1;
      end else if (end_ready) begin
        hit_valid <= 1'b1;
        hit_end <= 1'b1;
      end
    end

    // Register the raw stream step, which keeps the framer decisions off its wide
    // enables. A pushed word is the held one whenever a word is held, because
    // the header states never hold one.
    raw_step <= raw_push && !rst;
    raw_step_first <= raw_first;
    raw_step_word <= held_valid ? held_word : frame_word;
    raw_step_close <= close && !rst;

    // Pass sub-event words to the raw stream, one behind, to mark the last one
    raw_valid <= 1'b0;
    if (rst) begin
      raw_held <= 1'b0;
      raw_close_owed <= 1'b0;
    end else begin
      raw_close_owed <= raw_step_close;
      if (raw_step) begin
        raw_held <= 1'b1;
        raw_held_first <= raw_step_first;
        raw_held_word <= raw_step_word;
        raw_valid <= raw_held;
        raw_sop <= raw_held_first;
        raw_eop <= 1'b0;
        raw_data <= raw_held_word;
      end else if (raw_close_owed && raw_held) begin
        raw_held <= 1'b0;
        raw_valid <= 1'b1;
        raw_sop <= raw_held_first;
        raw_eop <= 1'b1;
        raw_data <= raw_held_word;
      end
    end
  end

endmodule
