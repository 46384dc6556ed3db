// Event builder

module event_builder
  import card_pkg::*;
  import sys_pkg::*;
  import evb_pkg::*;
#(
  parameter int HOLD_CYCLES = 1024
) (
  input  logic                          clk,
  input  logic                          rst,

  input  logic [NUM_SECTORS-1:0]        item_valid,
  input  sector_item_t [NUM_SECTORS-1:0] item_data,
  output logic [NUM_SECTORS-1:0]        item_ready,
  input  logic [NUM_SECTORS-1:0]        link_down,

  input  logic                          issue_valid,
  input  issued_msg_t                   issue_data,
  output logic                          issue_ready,
  input  logic                          issue_abort,

  output logic                          result_valid,
  output result_msg_t                   result_data,
  input  logic                          result_ready,
  input  logic                          result_abort,

  output logic                          seg_valid,
  output logic [31:0]                   seg_data,
  input  logic                          seg_ready,

  output logic [15:0]                   corrupt_count,
  output logic [15:0]                   corrupt_item_count,
  output logic [15:0]                   segment_drop_count,
  output logic [15:0]                   restart_count,
  output logic [15:0]                   forced_missing_count,
  output logic [15:0]                   result_record_drop_count
);

  localparam int S = NUM_SECTORS;
  localparam int SECTOR_BITS = $clog2(S);
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    ACT,
    SCAN,
    MISS_WAIT,
    MISS_CHECK,
    MISS_POST,
    SETTLE
  } state_t;

  typedef enum logic [2:0] {
    DO_FORWARD,
    DO_CLOSE,
    DO_DROP,
    DO_GIVE_UP,
    DO_LOOKUP,
    DO_MISSING,
    DO_SKIP,
    DO_NONE
  } action_t;

  function automatic logic [15:0] bump(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // Issued list, written by the intake and read by the sequencer
  (* ram_style = "block" *) tag_t issued_mem [QUEUE_DEPTH];
  tag_t                  mem_q;
  tag_t                  mem_data;
  logic                  mem_re;
  logic [QUEUE_LOG2-1:0] mem_raddr;
  logic                  mem_we;
  issued_msg_t           intake_data;

  always_ff @(posedge clk) begin
    if (mem_we) issued_mem[intake_data.seq[QUEUE_LOG2-1:0]] <= intake_data.tag;
    if (mem_re) mem_q <= issued_mem[mem_raddr];
    mem_data <= mem_q;
  end

  // Sector inputs, one register each
  sector_item_t [S-1:0] head;
  logic [S-1:0]         head_valid;
  logic [S-1:0]         pop;
  logic [S-1:0]         link_down_q;

  // Accept only into an empty head, so item_ready is a register gated by reset and the
  // sector streams never reach the pick logic in the same cycle.
  assign item_ready = rst ? '0 : ~head_valid;

  always_ff @(posedge clk) begin
    link_down_q <= link_down;
    for (int s = 0; s < S; s++)
      if (!head_valid[s]) head[s] <= item_data[s];
    if (rst) head_valid <= '0;
    else head_valid <= (head_valid & ~pop) | (item_valid & ~head_valid);
  end

  // Issued tag intake, one register
  logic intake_valid;
  logic intake_skip;
  logic based;
  seq_t issued_wr;

  // Refuse a tag offered with an abort, because it belongs to the flushed FIFO
  assign issue_ready = !rst && !intake_valid && !issue_abort && !result_abort;

  // List pointers and sector state
  seq_t [S-1:0]        owe;
  logic [S-1:0]        open;
  tag_t [S-1:0]        open_tag;
  logic [S-1:0][7:0]   segments;
  logic [S-1:0]        corrupt;
  tag_t [S-1:0]        corrupt_tag;
  logic [S-1:0]        held;
  logic [S-1:0]        grew;
  logic [S-1:0][HOLD_BITS-1:0] hold_timer;
  logic [S-1:0]        skipping;
  seq_t [S-1:0]        skip_end;

  // Sequencer
  state_t                 state;
  action_t                action;
  logic [SECTOR_BITS-1:0] sector;
  logic [SECTOR_BITS-1:0] turn;
  sector_item_t           work;
  seq_t                   work_owe;
  logic [7:0]             work_segments;
  logic                   work_forced;
  logic                   work_valid;
  logic                   work_based;
  seq_t                   work_skip_end;
  logic                   skip_last;

  // Scan pipeline over the issued list
  logic  scan_issue;
  seq_t  pointer;
  seq_t  scan_end;
  logic  [2:0] stage_valid;
  logic  [2:0] stage_last;
  logic  [2:0] stage_first;
  logic  scan_first;
  seq_t  [2:0] stage_seq;
  logic  stage_hit;

  // Result register toward the fast-control domain
  logic post_free;

  assign post_free = !result_valid || result_ready;

  // Segment buffer, whole records only, sized to one LUT RAM depth
  localparam int SEG_RECORDS = 16;

  // The pointers carry one bit more than the index, because a result record names the
  // segment records pushed before it by their count.
  (* ram_style = "distributed" *) logic [127:0] seg_buffer [SEG_RECORDS];
  logic [4:0]   seg_head;
  logic [4:0]   seg_tail;
  logic [4:0]   seg_count;
  logic [1:0]   seg_word;
  logic         seg_push;
  logic         seg_full;
  logic [127:0] seg_record;
  logic [127:0] seg_front;

  assign seg_front = seg_buffer[seg_head[3:0]];

  // Result records in a queue of their own, so that segments never take their room
  localparam int RESULT_LOG2 = 5;
  localparam int RESULT_RECORDS = 1 << RESULT_LOG2;

  // Each record keeps seg_tail from its post, the count of segment records ahead of it
  (* ram_style = "distributed" *) sector_result_t result_buffer [RESULT_RECORDS];
  (* ram_style = "distributed" *) logic [4:0]     result_after [RESULT_RECORDS];
  logic [RESULT_LOG2-1:0] result_head;
  logic [RESULT_LOG2-1:0] result_tail;
  logic [RESULT_LOG2:0]   result_level;
  logic [4:0]             result_head_after;
  logic                   result_push;
  logic                   result_pop;
  logic                   result_due;
  logic                   record_from_result;
  logic                   from_result;
  sector_result_t         result_front;
  logic [4:0]             result_second_after;
  result_word_t           result_first_word;
  logic [31:0]            result_data_word;

  assign result_front = result_buffer[result_head];
  assign result_second_after = result_after[result_head + 1'b1];

  // Send a result record once every segment record pushed before it has left
  assign result_due = result_level != '0 && result_head_after == seg_head;
  assign from_result = (seg_word == 2'd0) ? result_due : record_from_result;
  assign seg_valid = !rst && (seg_word != 2'd0 || seg_count != 5'd0 || result_level != '0);

  // Format the result record
  always_comb begin
    result_first_word = '0;
    result_first_word.sector = result_front.sector;
    result_first_word.status = result_front.status;
    result_first_word.segments = result_front.segments;
    result_first_word.kind = RECORD_RESULT;
    case (seg_word)
      2'd0:    result_data_word = result_first_word;
      2'd3:    result_data_word = {result_front.tag, 8'h00};
      default: result_data_word = '0;
    endcase
  end

  always_comb begin
    if (from_result) seg_data = result_data_word;
    else begin
      case (seg_word)
        2'd0:    seg_data = seg_front[127:96];
        2'd1:    seg_data = seg_front[95:64];
        2'd2:    seg_data = seg_front[63:32];
        default: seg_data = seg_front[31:0];
      endcase
    end
  end

  // Classify each sector head from registers
  logic [S-1:0] lag_full;
  logic [S-1:0] owes_any;
  logic [S-1:0] item_open;
  logic [S-1:0] item_corrupt;
  logic [S-1:0] can_scan;
  logic [S-1:0] hold_expired;
  logic [S-1:0] want_missing;
  logic [S-1:0][2:0] sector_action;

  always_comb begin : sector_requests
    seq_t sector_owe;
    for (int s = 0; s < S; s++) begin
      // The lag never exceeds the queue depth, so it equals the depth exactly when the low bits
      // agree and the high bits do not, which needs no subtraction
      sector_owe = owe[s];
      lag_full[s] = based && issued_wr[QUEUE_LOG2-1:0] == sector_owe[QUEUE_LOG2-1:0] &&
                    issued_wr[SEQ_BITS-1:QUEUE_LOG2] != sector_owe[SEQ_BITS-1:QUEUE_LOG2];
      owes_any[s] = based && (owe[s] != issued_wr);
      item_open[s] = head_valid[s] && open[s] && head[s].tag == open_tag[s];
      item_corrupt[s] = head_valid[s] && corrupt[s] && head[s].tag == corrupt_tag[s];
      hold_expired[s] = held[s] && hold_timer[s] >= HOLD_BITS'(HOLD_CYCLES);
      can_scan[s] = head_valid[s] && !item_open[s] && !item_corrupt[s] &&
                    (!held[s] || grew[s] || hold_expired[s]);
      want_missing[s] = !open[s] && owes_any[s] && (link_down_q[s] || lag_full[s]);
      if (item_open[s] && !head[s].end_of_event) sector_action[s] = DO_FORWARD;
      else if (item_open[s]) sector_action[s] = DO_CLOSE;
      else if (item_corrupt[s]) sector_action[s] = DO_DROP;
      else if (skipping[s]) sector_action[s] = DO_SKIP;
      else if (can_scan[s] && hold_expired[s]) sector_action[s] = DO_GIVE_UP;
      // Let a sector 256 behind settle its oldest tag before any lookup, because the intake
      // waits for it. The MISSING checks the waiting item against that tag on its own.
      else if (want_missing[s] && lag_full[s]) sector_action[s] = DO_MISSING;
      else if (can_scan[s]) sector_action[s] = DO_LOOKUP;
      else if (want_missing[s]) sector_action[s] = DO_MISSING;
      else sector_action[s] = DO_NONE;
    end
  end

  // Register the requests, which are one cycle old when picked
  logic [S-1:0]    request;
  logic [S-1:0][2:0] request_action;
  logic [S-1:0]    request_forced;

  always_ff @(posedge clk) begin
    request_action <= sector_action;
    request_forced <= ~link_down_q;
    if (rst) request <= '0;
    else request <= item_open | item_corrupt | skipping | can_scan | want_missing;
  end

  // Pick a sector in turn
  logic                   pick_valid;
  logic [SECTOR_BITS-1:0] pick;

  always_comb begin
    pick_valid = 1'b0;
    pick = turn;
    for (int i = 0; i < S; i++) begin
      if (!pick_valid && request[turn + i[SECTOR_BITS-1:0]]) begin
        pick_valid = 1'b1;
        pick = turn + i[SECTOR_BITS-1:0];
      end
    end
  end

  // Restart on a flush from either side or a gap in the issued sequence
  logic restart;
  logic intake_gap;
  logic intake_take;

  assign intake_gap = intake_valid && based && intake_skip;
  assign restart = issue_abort || result_abort || intake_gap;
  assign intake_take = intake_valid && !restart && (!based || !(|lag_full));
  assign mem_we = intake_take;

  // Record of the working segment
  segment_t work_segment;

  assign work_segment = work.segment;
  assign seg_record = {sector, work_segment.pivot, work_segment.road, work_segment.seed_wire,
                       work_segment.present, work_segment.flags, 2'b00,
                       work_segment.x0, work_segment.y0,
                       work_segment.tx, work_segment.ty,
                       work.tag, 8'h00};
  assign seg_full = seg_count == 5'(SEG_RECORDS);
  assign seg_push = state == ACT && action == DO_FORWARD && !seg_full && !restart;

  // Status of a closing sub-event
  sector_status_t close_status;

  always_comb begin
    if (work.status != '0) close_status = SECTOR_INCOMPLETE;
    else if (work.dropped) close_status = SECTOR_OVERFLOW;
    else close_status = SECTOR_OK;
  end

  // Result posted in this cycle, toward the sender and as a record
  logic           miss_opens;
  logic           post;
  seq_t           post_seq;
  sector_result_t post_result;

  assign miss_opens = action == DO_MISSING && work_valid && stage_hit;

  always_comb begin
    post = 1'b0;
    post_seq = work_owe;
    post_result.tag = mem_data;
    post_result.sector = sector;
    post_result.status = SECTOR_MISSING;
    post_result.segments = '0;
    if (!restart && post_free) begin
      if (state == ACT && action == DO_CLOSE) begin
        post = 1'b1;
        post_result.tag = work.tag;
        post_result.status = close_status;
        post_result.segments = work_segments;
      end else if (state == MISS_POST && !miss_opens) begin
        post = 1'b1;
      end
    end
  end

  assign result_push = post && result_level != (RESULT_LOG2 + 1)'(RESULT_RECORDS);
  assign result_pop = seg_valid && seg_ready && seg_word == 2'd3 && record_from_result;

  // Pop the head when its action is done
  always_comb begin
    pop = '0;
    if (state == ACT && !restart) begin
      case (action)
        DO_FORWARD, DO_DROP: pop[sector] = 1'b1;
        DO_CLOSE: pop[sector] = post_free;
        default: ;
      endcase
    end
  end

  // Read address of the issued list
  always_comb begin
    mem_re = 1'b0;
    mem_raddr = work_owe[QUEUE_LOG2-1:0];
    case (state)
      ACT: mem_re = action == DO_MISSING || action == DO_SKIP;
      SCAN: begin
        mem_re = scan_issue;
        mem_raddr = pointer[QUEUE_LOG2-1:0];
      end
      default: ;
    endcase
  end

  // Owed tags at the time of a lookup
  logic work_owes;

  assign work_owes = based && work_owe != issued_wr;

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_valid <= 1'b0;
      intake_skip <= 1'b0;
      intake_data <= '0;
      based <= 1'b0;
      issued_wr <= '0;
      owe <= '0;
      open <= '0;
      open_tag <= '0;
      segments <= '0;
      corrupt <= '0;
      corrupt_tag <= '0;
      held <= '0;
      grew <= '0;
      hold_timer <= '0;
      skipping <= '0;
      skip_end <= '0;
      state <= IDLE;
      action <= DO_NONE;
      sector <= '0;
      turn <= '0;
      work <= '0;
      work_owe <= '0;
      work_segments <= '0;
      work_forced <= 1'b0;
      work_valid <= 1'b0;
      work_based <= 1'b0;
      work_skip_end <= '0;
      skip_last <= 1'b0;
      scan_issue <= 1'b0;
      pointer <= '0;
      scan_end <= '0;
      stage_valid <= '0;
      stage_last <= '0;
      stage_first <= '0;
      scan_first <= 1'b0;
      stage_seq <= '0;
      stage_hit <= 1'b0;
      result_valid <= 1'b0;
      result_data <= '0;
      seg_head <= '0;
      seg_tail <= '0;
      seg_count <= '0;
      seg_word <= '0;
      result_head <= '0;
      result_tail <= '0;
      result_level <= '0;
      result_head_after <= '0;
      record_from_result <= 1'b0;
      result_record_drop_count <= '0;
      corrupt_count <= '0;
      corrupt_item_count <= '0;
      segment_drop_count <= '0;
      restart_count <= '0;
      forced_missing_count <= '0;
    end else begin
      // Drain the result register
      if (result_valid && result_ready) result_valid <= 1'b0;

      // Drain the record buffers, one word per handshake
      if (seg_valid && seg_ready) begin
        seg_word <= seg_word + 2'd1;
        if (seg_word == 2'd0) record_from_result <= result_due;
        if (seg_word == 2'd3 && !record_from_result) seg_head <= seg_head + 5'd1;
      end
      if (seg_push) begin
        seg_buffer[seg_tail[3:0]] <= seg_record;
        seg_tail <= seg_tail + 5'd1;
      end
      seg_count <= seg_count + 5'(seg_push) -
                   5'(seg_valid && seg_ready && seg_word == 2'd3 && !record_from_result);

      // Queue a result record, or count it when the queue is full
      if (result_push) begin
        result_buffer[result_tail] <= post_result;
        result_after[result_tail] <= seg_tail;
        result_tail <= result_tail + 1'b1;
      end
      if (post && !result_push) result_record_drop_count <= bump(result_record_drop_count);
      result_level <= result_level + (RESULT_LOG2 + 1)'(result_push) - (RESULT_LOG2 + 1)'(result_pop);
      if (result_pop) result_head <= result_head + 1'b1;

      // Keep the stamp of the queue head in a register, off the stream's select path
      if (result_push && (result_level == '0 || (result_level == 1 && result_pop)))
        result_head_after <= seg_tail;
      else if (result_pop) result_head_after <= result_second_after;

      // Load the result register
      if (post) begin
        result_valid <= 1'b1;
        result_data.seq <= post_seq;
        result_data.result <= post_result;
      end

      // Age the held sectors
      for (int s = 0; s < S; s++)
        if (held[s] && !hold_expired[s]) hold_timer[s] <= hold_timer[s] + 1'b1;

      // Register an issued tag and check its sequence while it waits
      if (issue_valid && issue_ready) begin
        intake_valid <= 1'b1;
        intake_data <= issue_data;
        intake_skip <= issue_data.seq != issued_wr;
      end

      // Advance the scan pipeline
      stage_valid <= {stage_valid[1:0], state == SCAN && scan_issue};
      stage_last <= {stage_last[1:0], pointer + 1'b1 == scan_end};
      stage_first <= {stage_first[1:0], scan_first};
      stage_seq <= {stage_seq[1:0], pointer};
      stage_hit <= mem_data == work.tag;

      if (restart) begin
        // Forget every issued tag; the fast-control side decides them alone
        if (issue_abort || result_abort) intake_valid <= 1'b0;
        based <= 1'b0;
        open <= '0;
        corrupt <= '0;
        held <= '0;
        grew <= '0;
        hold_timer <= '0;
        skipping <= '0;
        state <= SETTLE;
        scan_issue <= 1'b0;
        stage_valid <= '0;
        result_valid <= 1'b0;
        restart_count <= bump(restart_count);
      end else begin
        // Take an issued tag
        if (intake_take) begin
          intake_valid <= 1'b0;
          if (!based) begin
            based <= 1'b1;
            for (int s = 0; s < S; s++) owe[s] <= intake_data.seq;
          end
          issued_wr <= intake_data.seq + 1'b1;
          grew <= '1;
        end

        case (state)
          IDLE: if (pick_valid) begin
            sector <= pick;
            turn <= pick + 1'b1;
            state <= LOAD;
          end

          LOAD: begin
            work <= head[sector];
            work_owe <= owe[sector];
            work_segments <= segments[sector];
            work_forced <= request_forced[sector];
            work_valid <= head_valid[sector] && !item_corrupt[sector];
            work_based <= based;
            work_skip_end <= skip_end[sector];
            action <= action_t'(request_action[sector]);
            state <= ACT;
          end

          ACT: begin
            state <= SETTLE;
            case (action)
              DO_FORWARD: begin
                // Forward a segment of the open sub-event
                if (work_segments != 8'hFF) segments[sector] <= work_segments + 8'd1;
                if (seg_full) segment_drop_count <= bump(segment_drop_count);
              end

              DO_CLOSE: begin
                // Close the open sub-event
                if (post_free) begin
                  owe[sector] <= work_owe + 1'b1;
                  open[sector] <= 1'b0;
                end else begin
                  state <= ACT;
                end
              end

              DO_DROP: begin
                // Drop an item of a corrupt sub-event
                corrupt_item_count <= bump(corrupt_item_count);
                if (work.end_of_event) corrupt[sector] <= 1'b0;
              end

              DO_GIVE_UP: begin
                // Give up waiting for the tag to be issued
                corrupt[sector] <= 1'b1;
                corrupt_tag[sector] <= work.tag;
                held[sector] <= 1'b0;
                hold_timer[sector] <= '0;
                corrupt_count <= bump(corrupt_count);
              end

              // Skip a lookup when the list was started after LOAD, because the copied owe
              // pointer belongs to the old list. The intake that started it set grew, so the
              // sector asks again.
              DO_LOOKUP: if (work_based || !based) begin
                // Look the tag up among the tags this sector still owes
                open[sector] <= 1'b0;
                grew[sector] <= intake_take;
                if (!work_owes) begin
                  held[sector] <= 1'b1;
                end else begin
                  state <= SCAN;
                  scan_issue <= 1'b1;
                  scan_first <= 1'b1;
                  pointer <= work_owe;
                  scan_end <= issued_wr;
                end
              end

              DO_MISSING: begin
                // Post a missing result for a link that is down or a full list
                state <= MISS_WAIT;
              end

              DO_SKIP: begin
                // Post the next skipped tag as missing, one per turn, so that the other
                // sectors are served in between
                state <= MISS_WAIT;
                skip_last <= work_owe + 1'b1 == work_skip_end;
              end

              default: ;
            endcase
          end

          SCAN: begin
            // Issue one read per cycle and judge each three cycles later
            if (scan_issue) begin
              pointer <= pointer + 1'b1;
              scan_first <= 1'b0;
              if (pointer + 1'b1 == scan_end) scan_issue <= 1'b0;
            end
            if (stage_valid[2] && stage_hit) begin
              held[sector] <= 1'b0;
              hold_timer[sector] <= '0;
              scan_issue <= 1'b0;
              stage_valid <= '0;
              state <= SETTLE;
              if (stage_first[2]) begin
                open[sector] <= 1'b1;
                open_tag[sector] <= work.tag;
                segments[sector] <= '0;
              end else begin
                skipping[sector] <= 1'b1;
                skip_end[sector] <= stage_seq[2];
              end
            end else if (stage_valid[2] && stage_last[2]) begin
              held[sector] <= 1'b1;
              stage_valid <= '0;
              state <= SETTLE;
            end
          end

          MISS_WAIT: state <= MISS_CHECK;

          MISS_CHECK: state <= MISS_POST;

          MISS_POST: if (miss_opens) begin
            // Open the sub-event of a waiting item that names the tag
            open[sector] <= 1'b1;
            open_tag[sector] <= work.tag;
            segments[sector] <= '0;
            held[sector] <= 1'b0;
            hold_timer[sector] <= '0;
            state <= SETTLE;
          end else if (post_free) begin
            if (action == DO_MISSING && work_forced) forced_missing_count <= bump(forced_missing_count);
            owe[sector] <= work_owe + 1'b1;
            state <= SETTLE;

            // Open the found sub-event after its last skipped tag
            if (action == DO_SKIP && skip_last) begin
              skipping[sector] <= 1'b0;
              open[sector] <= 1'b1;
              open_tag[sector] <= work.tag;
              segments[sector] <= '0;
            end
          end

          // Let the requests see the last action
          default: state <= IDLE;
        endcase
      end
    end
  end

endmodule
