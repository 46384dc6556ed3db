// SRAM buffer core

module sram_core
  import card_pkg::*;
  import sys_pkg::*;
  import sram_pkg::*;
#(
  parameter int TICKS_PER_US = 125,
  parameter int FORCE_US = 1000,
  parameter int EXPIRE_US = 12000,
  parameter int WAIT_TRIES = 64,
  parameter int RETRY_CYCLES = 32
) (
  input  logic                          clk,
  input  logic                          rst,

  // Raw FIFOs
  input  logic [NUM_SECTORS-1:0]        raw_valid,
  input  raw_word_t [NUM_SECTORS-1:0]   raw_data,
  output logic [NUM_SECTORS-1:0]        raw_ready,
  input  logic [NUM_SECTORS-1:0]        raw_abort,
  input  logic [NUM_SECTORS-1:0]        sector_up,

  // Record and message FIFOs
  input  logic                          record_valid,
  input  record_word_t                  record_data,
  output logic                          record_ready,
  input  logic                          record_abort,
  input  logic                          message_valid,
  input  fc_message_t                   message_data,
  output logic                          message_ready,

  // SRAM commands
  output logic                          command_valid,
  output logic                          command_write,
  output logic [19:0]                   command_address,
  output logic [31:0]                   command_data,
  input  logic                          read_valid,
  input  logic [31:0]                   read_data,

  // Readout stream
  output logic                          ro_valid,
  output logic [31:0]                   ro_data,
  output logic                          ro_last,
  input  logic                          ro_ready,

  // BUSY levels
  output logic                          above_high,
  output logic                          below_low,
  output logic                          ring_above_high,
  output logic                          ring_below_low,

  // Register port, block 7
  input  logic                          reg_valid,
  input  logic [REG_WORD_BITS-1:0]      reg_address,
  input  logic                          reg_write,
  input  logic [31:0]                   reg_write_data,
  output logic                          reg_done,
  output logic [31:0]                   reg_read_data
);

  localparam int S = NUM_SECTORS;
  localparam int RING = 1 << RING_LOG2;

  // Time base

  logic [7:0]  tick_count;
  logic [13:0] now_us;

  always_ff @(posedge clk) begin
    if (rst) begin
      tick_count <= '0;
      now_us <= '0;
    end else if (tick_count == 8'(TICKS_PER_US - 1)) begin
      tick_count <= '0;
      now_us <= now_us + 14'd1;
    end else begin
      tick_count <= tick_count + 8'd1;
    end
  end

  // Settings

  logic [17:0]    raw_space_busy;
  logic [17:0]    raw_space_release;
  logic [14:0]    segment_space_busy;
  logic [14:0]    segment_space_release;
  logic [10:0]    ring_high;
  logic [10:0]    ring_low;
  logic [7:0]     pending_limit;

  // Region pointers, offsets inside each sector's raw and segment areas

  // Raw pointers carry a lap bit above the offset, so a full region is told from an empty one
  logic [18:0] raw_head [S];
  logic [18:0] raw_tail [S];
  logic [17:0] raw_used [S];
  logic [15:0] segment_head [S];
  logic [15:0] segment_tail [S];
  logic [15:0] segment_used [S];

  function automatic logic [18:0] raw_advance(input logic [18:0] pointer, input logic [17:0] step);
    logic [18:0] sum;
    sum = {1'b0, pointer[17:0]} + 19'(step);
    if (sum >= 19'(RAW_WORDS)) return {!pointer[18], 18'(sum - 19'(RAW_WORDS))};
    return {pointer[18], sum[17:0]};
  endfunction

  // Registered copies lag one cycle, which the space checks allow for
  logic [17:0] raw_used_q [S];
  logic [15:0] segment_used_q [S];
  logic [S-1:0] segment_near_full_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      raw_used_q[s] <= raw_used[s];
      segment_used_q[s] <= segment_used[s];
      segment_near_full_q[s] <= segment_used[s] > 16'(SEGMENT_WORDS - 8);
    end
  end

  for (genvar s = 0; s < S; s++) begin : g_used
    logic [18:0] raw_difference;
    assign raw_difference = {1'b0, raw_head[s][17:0]} - {1'b0, raw_tail[s][17:0]};
    assign raw_used[s] = (raw_head[s][18] != raw_tail[s][18]) ? 18'(raw_difference + 19'(RAW_WORDS))
                                                               : raw_difference[17:0];
    assign segment_used[s] = 16'(segment_head[s] - segment_tail[s]);
  end

  // Descriptor ring

  // The engine forms the new descriptor in the cycle after its execute cycle
  // and writes it one cycle later, still before the read of the next operation.
  // A word is therefore never read in the cycle it is written, and no_rw_check
  // keeps synthesis from adding a read-during-write bypass across the two ports.
  (* no_rw_check *) descriptor_t ring [RING];
  descriptor_t ring_q;
  logic                 ring_read;
  logic [RING_LOG2-1:0] ring_read_index;

  logic                 ring_write;
  logic [RING_LOG2-1:0] ring_write_index;
  descriptor_t          ring_write_data;

  always_ff @(posedge clk) begin
    if (ring_read) ring_q <= ring[ring_read_index];
    if (ring_write) ring[ring_write_index] <= ring_write_data;
  end

  ring_pointer_t head;
  ring_pointer_t write_pointer;
  ring_pointer_t decision_cursor;
  ring_pointer_t raw_cursor [S];
  ring_pointer_t result_cursor [S];
  logic [10:0]   ring_level;
  tag_t          newest_tag;
  logic          newest_valid;
  ring_pointer_t sequence_start;
  logic          sequence_old;
  logic          sequence_restart;
  logic [10:0] pending [S];

  assign ring_level = write_pointer - head;

  // The registered level serves the full test and the water marks
  logic [10:0] ring_level_q;

  always_ff @(posedge clk) ring_level_q <= ring_level;

  // Engine requests from the writers

  typedef enum logic [3:0] {
    OP_NONE, OP_ALLOC, OP_DECIDE, OP_SKIP_MESSAGE, OP_RAW_OPEN, OP_RAW_CLOSE,
    OP_SEGMENT, OP_RESULT, OP_DOWN_STEP, OP_HEAD, OP_FREE
  } op_t;

  localparam int OPS = 11;

  logic [S-1:0]           open_request;
  logic [S-1:0]           close_request;
  tag_t                   open_tag [S];
  logic [9:0]             close_length [S];
  logic [S-1:0]           close_truncated;
  logic [S-1:0]           close_cut;
  logic [S-1:0]           writer_open;
  logic [RING_LOG2-1:0]   writer_index [S];

  logic                   record_request;
  logic                   record_is_segment;
  logic [1:0]             record_sector;
  tag_t                   record_tag;
  sector_status_t         record_status;

  logic                   answer_valid;
  answer_t                answer;
  logic [2:0]             answer_to;        // 0..3 raw writers, 4 record writer
  logic [RING_LOG2-1:0]   answer_index;
  logic [14:2]            answer_segment_offset;

  // Head state shared with the writers and the readout
  logic                   cut_valid;
  logic [RING_LOG2-1:0]   cut_index;
  logic                   readout_start;
  logic                   readout_busy;
  logic                   readout_finished;
  descriptor_t            readout_descriptor;

  // Counters
  logic [15:0] stored_count;
  logic [15:0] readout_count;
  logic [15:0] rejected_count;
  logic [15:0] expired_count;
  logic [15:0] forced_count;
  logic [15:0] truncated_count;
  logic [15:0] late_count;
  logic [15:0] unknown_count;
  logic [15:0] segment_drop_count;
  logic [15:0] stray_count;

  function automatic logic [15:0] bump(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // Events of the execute cycle, counted a cycle later
  typedef struct packed {
    logic stored;
    logic readout;
    logic rejected;
    logic expired;
    logic forced;
    logic truncated;
    logic late;
    logic unknown;
    logic segment_drop;
  } count_events_t;

  count_events_t counted;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_count <= '0;
      readout_count <= '0;
      rejected_count <= '0;
      expired_count <= '0;
      forced_count <= '0;
      truncated_count <= '0;
      late_count <= '0;
      unknown_count <= '0;
      segment_drop_count <= '0;
    end else begin
      if (counted.stored) stored_count <= bump(stored_count);
      if (counted.readout) readout_count <= bump(readout_count);
      if (counted.rejected) rejected_count <= bump(rejected_count);
      if (counted.expired) expired_count <= bump(expired_count);
      if (counted.forced) forced_count <= bump(forced_count);
      if (counted.truncated) truncated_count <= bump(truncated_count);
      if (counted.late) late_count <= bump(late_count);
      if (counted.unknown) unknown_count <= bump(unknown_count);
      if (counted.segment_drop) segment_drop_count <= bump(segment_drop_count);
    end
  end

  // Engine: one descriptor read, modify and write per operation

  // Hold one message in a register, because the crossing FIFO's block RAM
  // output is too slow to steer the ring read in the same cycle
  logic                 message_held;
  fc_message_t          message_word;
  logic                 message_taken;

  assign message_ready = !message_held;

  always_ff @(posedge clk) begin
    if (rst) message_held <= 1'b0;
    else if (message_taken) message_held <= 1'b0;
    else if (message_valid) message_held <= 1'b1;
    if (!message_held) message_word <= message_data;
  end

  op_t                  op;
  op_t                  op_next;
  // The operation and the execute cycle are also kept as single flags, so that the
  // execute decisions start from one bit each instead of decoding the encoded values
  logic [OPS-1:0]       op_is;
  logic                 exec_cycle;
  logic [1:0]           op_sector;
  logic [1:0]           op_sector_next;
  logic [RING_LOG2-1:0] op_index;
  logic [RING_LOG2-1:0] pick_index;
  ring_pointer_t        pick_pointer;
  ring_pointer_t        op_pointer;
  fc_message_t          op_message;
  tag_t                 op_tag;
  logic [9:0]           op_length;
  logic                 op_truncated;
  logic                 op_cut;

  // Pick, read, load, compare, execute and write, so that the choice of
  // operation, the block RAM output, the tag comparisons and the descriptor
  // update each have a cycle of their own
  typedef enum logic [2:0] { E_IDLE, E_READ, E_LOAD, E_COMPARE, E_EXEC, E_WRITE } stage_t;
  stage_t               stage;
  logic [1:0]           raw_turn;
  logic [1:0]           down_turn;
  logic                 free_pending;

  // Candidates are a cycle old; the step checks the cursor again when it executes
  logic [S-1:0] down_candidate;

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++)
      down_candidate[s] <= !sector_up[s] && raw_cursor[s] != write_pointer && !writer_open[s];
  end

  // Pick the next operation by priority
  // Pick by priority from registered requests. A request register drops two
  // cycles after its answer, so the engine waits that long after each answer.
  logic [S-1:0] open_request_q;
  logic [S-1:0] close_request_q;
  logic         record_request_q;
  logic         answer_settling;
  logic         ring_occupied;

  // The occupancy is a cycle old; a head operation checks it again when it executes
  always_ff @(posedge clk) begin
    ring_occupied <= head != write_pointer;
    open_request_q <= open_request;
    close_request_q <= close_request;
    record_request_q <= record_request;
    answer_settling <= answer_valid && !rst;
  end

  logic [S-1:0] raw_requests;
  logic [S-1:0] raw_first;
  logic [S-1:0] down_first;

  always_comb begin : rotate
    raw_requests = open_request_q | close_request_q;
    raw_first = first_from(raw_requests, raw_turn);
    down_first = first_from(down_candidate, down_turn);
  end

  // The first requester at or after turn, as a one-hot vector. Each requester is
  // masked by those served before it, which keeps the logic two LUT levels deep.
  function automatic logic [3:0] first_from(input logic [3:0] requests, input logic [1:0] turn);
    logic [3:0] first;
    logic [3:0] ahead;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) ahead[j] = 2'(j - turn) < 2'(i - turn);
      first[i] = requests[i] && (requests & ahead) == '0;
    end
    return first;
  endfunction

  function automatic logic [1:0] index_of(input logic [3:0] one_hot);
    case (one_hot)
      4'b0010: return 2'd1;
      4'b0100: return 2'd2;
      4'b1000: return 2'd3;
      default: return 2'd0;
    endcase
  endfunction

  always_comb begin : pick
    op_next = OP_NONE;
    op_sector_next = '0;

    if (answer_valid || answer_settling) begin
      op_next = OP_NONE;
    end else if (free_pending) begin
      op_next = OP_FREE;
    end else if (message_held) begin
      if (message_word.command == FC_TRIGGER) op_next = OP_ALLOC;
      else if (message_word.command == FC_ACCEPT || message_word.command == FC_REJECT) op_next = OP_DECIDE;
      else op_next = OP_SKIP_MESSAGE;
    end else if (raw_requests != '0) begin
      op_sector_next = index_of(raw_first);
      op_next = op_t'((close_request_q & raw_first) != '0 ? OP_RAW_CLOSE : OP_RAW_OPEN);
    end else if (record_request_q) begin
      op_next = op_t'(record_is_segment ? OP_SEGMENT : OP_RESULT);
      op_sector_next = record_sector;
    end else if (down_candidate != '0) begin
      op_next = OP_DOWN_STEP;
      op_sector_next = index_of(down_first);
    end else if (ring_occupied && !readout_busy) begin
      op_next = OP_HEAD;
    end
  end

  // Register the choice and the next turns. The engine starts the registered
  // choice a cycle later, which its execute cycle checks again like the
  // candidates and the occupancy.
  op_t        pick_op;
  logic [1:0] pick_sector;
  logic [1:0] pick_raw_turn;
  logic [1:0] pick_down_turn;

  always_ff @(posedge clk) begin
    if (rst) pick_op <= OP_NONE;
    else pick_op <= op_next;
    pick_sector <= op_sector_next;
    pick_raw_turn <= index_of(raw_first) + 2'd1;
    pick_down_turn <= index_of(down_first) + 2'd1;
  end

  // Take the descriptor index from the registered choice and hold it in a register
  // for the read. Only the execute and write cycles of an operation move the cursors,
  // so the index is the same as one formed in the read cycle.
  always_comb begin
    case (pick_op)
      OP_ALLOC: pick_pointer = write_pointer;
      OP_DECIDE: pick_pointer = decision_cursor;
      OP_RAW_OPEN, OP_RAW_CLOSE, OP_DOWN_STEP: pick_pointer = raw_cursor[pick_sector];
      OP_SEGMENT, OP_RESULT: pick_pointer = result_cursor[pick_sector];
      default: pick_pointer = head;
    endcase
    pick_index = pick_pointer[RING_LOG2-1:0];
  end

  assign ring_read = stage == E_READ;

  // Decision of the operation in flight, from the descriptor just read
  descriptor_t    d;
  logic           decide_pop;
  logic           tag_equal;
  logic           tag_ahead;
  logic           newest_ahead;
  logic           age_force;
  logic           age_expire;

  // Mark an event triggered before the last Reset message. A tag that reaches the engine
  // after the Reset and differs from such an event's tag is newer, whatever its value. An
  // equal tag still matches, because an old event's records and decision can come after the
  // Reset, and the event builder posts MISSING for a skipped tag only once the link moves on.
  logic          entry_old;
  ring_pointer_t old_distance;

  assign old_distance = sequence_start - op_pointer;

  always_ff @(posedge clk) begin
    if (stage == E_LOAD) begin
      d <= ring_q;
      entry_old <= sequence_old && old_distance != '0 && old_distance <= ($bits(ring_pointer_t))'(RING);
    end
    if (stage == E_COMPARE) begin
      tag_equal <= d.tag == op_tag;
      tag_ahead <= tag_newer(op_tag, d.tag) || entry_old;
      newest_ahead <= tag_newer(op_tag, newest_tag);
      age_force <= 14'(now_us - d.stamp) >= 14'(FORCE_US);
      age_expire <= 14'(now_us - d.stamp) >= 14'(EXPIRE_US);
    end
  end

  // Per-sector views with constant selects
  logic [S-1:0] d_raw_closed;
  logic [S-1:0] d_result_closed;
  logic [9:0]   d_raw_length [S];
  logic [7:0]   d_segments [S];
  logic [S-1:0] out_result_seen;
  logic [S-1:0] out_truncated;
  logic [S-1:0] out_missing;
  sector_status_t [S-1:0] out_status;
  logic [9:0]   out_raw_length [S];
  logic [7:0]   out_segments [S];

  for (genvar s = 0; s < S; s++) begin : g_view
    assign d_raw_closed[s] = d.sectors[s].raw_closed;
    assign d_result_closed[s] = d.sectors[s].result_closed;
    assign d_raw_length[s] = d.sectors[s].raw_length;
    assign d_segments[s] = d.sectors[s].segments;
    assign out_result_seen[s] = readout_descriptor.sectors[s].result_seen;
    assign out_truncated[s] = readout_descriptor.sectors[s].truncated;
    assign out_missing[s] = readout_descriptor.sectors[s].missing;
    assign out_status[s] = readout_descriptor.sectors[s].status;
    assign out_raw_length[s] = readout_descriptor.sectors[s].raw_length;
    assign out_segments[s] = readout_descriptor.sectors[s].segments;
  end

  // Pointer comparisons of the operation in flight, registered in the compare
  // cycle; only the execute and write cycles move the pointers, and a writer opens
  // or closes only on an answer, so they still hold when the operation executes
  logic [S-1:0] writer_on_head;
  sector_entry_t op_entry;
  logic         segment_full;
  logic         message_at_end;
  logic         raw_at_end;
  logic         result_at_end;
  logic         ring_full;
  logic         head_empty;
  logic         op_writer_open;
  logic [S-1:0] raw_cursor_on_head;
  logic [S-1:0] result_cursor_on_head;
  logic         decision_on_head;
  logic         cut_on_head;

  always_ff @(posedge clk) begin : compare
    sector_entry_t selected;
    selected = entry_of(d.sectors, op_sector);
    if (stage == E_COMPARE) begin
      for (int s = 0; s < S; s++)
        writer_on_head[s] <= writer_open[s] && writer_index[s] == op_index;
      message_at_end <= decision_cursor == write_pointer;
      raw_at_end <= raw_cursor[op_sector] == write_pointer;
      result_at_end <= result_cursor[op_sector] == write_pointer;
      ring_full <= ring_level_q == 11'(RING);
      head_empty <= head == write_pointer;
      for (int s = 0; s < S; s++) begin
        raw_cursor_on_head[s] <= raw_cursor[s] == head;
        result_cursor_on_head[s] <= result_cursor[s] == head;
      end
      decision_on_head <= decision_cursor == head;
      cut_on_head <= cut_valid && cut_index == head[RING_LOG2-1:0];
      op_writer_open <= writer_open[op_sector];
      op_entry <= selected;
      segment_full <= selected.segments == 8'hFF || segment_near_full_q[op_sector];
    end
  end

  logic head_closed;

  always_ff @(posedge clk)
    if (stage == E_COMPARE) head_closed <= &d_raw_closed && &d_result_closed;


  // Pop a decision that matches its event. An event from before a Reset also sets tag_ahead,
  // so its own decision after the Reset would otherwise stay queued and count in UNKNOWN.
  always_comb begin
    decide_pop = 1'b0;
    if (op_is[OP_DECIDE])
      decide_pop = message_at_end || tag_equal || !tag_ahead;
  end

  assign message_taken = exec_cycle && (op_is[OP_ALLOC] || op_is[OP_SKIP_MESSAGE] || decide_pop);

  // Pending counts follow the engine a cycle later
  logic [S-1:0] pending_up;
  logic [S-1:0] pending_down;

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (rst) pending[s] <= '0;
      else pending[s] <= pending[s] + 11'(pending_up[s]) - 11'(pending_down[s]);
    end
  end

  // Free the head: advance the region tails and move every cursor off it
  task automatic free_head(input logic from_readout);
    for (int s = 0; s < S; s++) begin
      raw_tail[s] <= raw_advance(raw_tail[s], 18'(from_readout ? out_raw_length[s] : d_raw_length[s]));
      segment_tail[s] <= segment_tail[s] + {6'd0, from_readout ? out_segments[s] : d_segments[s], 2'b00};
      if (raw_cursor_on_head[s]) raw_cursor[s] <= head + 1'b1;
      if (result_cursor_on_head[s]) result_cursor[s] <= head + 1'b1;
    end
    if (decision_on_head) decision_cursor <= head + 1'b1;
    head <= head + 1'b1;
    if (cut_on_head) cut_valid <= 1'b0;
  endtask

  // Result of the execute cycle, merged into the descriptor in the write cycle. The
  // pointer steps are also taken there, which keeps the adders out of the execute
  // decisions.
  sector_entry_t        new_entry;
  logic                 alloc_step;
  logic                 decision_step;
  logic                 raw_step;
  logic                 result_step;
  logic                 segment_step;
  logic                 write_pending;
  logic [13:0]          alloc_stamp;
  logic [S-1:0]         alloc_up;

  always_ff @(posedge clk) begin : engine
    descriptor_t   d_next;
    sector_entry_t entry;
    sector_entry_t head_entry;
    logic          write_back;

    answer_valid <= 1'b0;
    readout_start <= 1'b0;
    counted <= '0;
    exec_cycle <= 1'b0;
    alloc_step <= 1'b0;
    decision_step <= 1'b0;
    raw_step <= 1'b0;
    result_step <= 1'b0;
    segment_step <= 1'b0;
    ring_write <= 1'b0;
    pending_up <= '0;
    pending_down <= '0;
    sequence_restart <= 1'b0;

    if (rst) begin
      stage <= E_IDLE;
      op <= OP_NONE;
      head <= '0;
      write_pointer <= '0;
      decision_cursor <= '0;
      for (int s = 0; s < S; s++) begin
        raw_cursor[s] <= '0;
        result_cursor[s] <= '0;
        raw_tail[s] <= '0;
        segment_head[s] <= '0;
        segment_tail[s] <= '0;
      end
      newest_valid <= 1'b0;
      cut_valid <= 1'b0;
      free_pending <= 1'b0;
      raw_turn <= '0;
      down_turn <= '0;
    end else if (exec_cycle) begin
      stage <= E_WRITE;
      d_next = '0;
      entry = op_entry;
      head_entry = '0;
      write_back = 1'b0;
      answer_to <= 3'(op_sector);
      answer_index <= op_index;

      case (1'b1)
        op_is[OP_ALLOC]: begin
          if (ring_full) begin
            counted.unknown <= 1'b1;
          end else begin
            alloc_stamp <= now_us;
            alloc_up <= sector_up;
            write_back = 1'b1;
            alloc_step <= 1'b1;
            newest_tag <= op_message.tag;
            newest_valid <= 1'b1;
            pending_up <= sector_up;
            counted.stored <= 1'b1;
          end
        end

        // Start a new tag sequence on a Reset: no trigger of it has come yet
        op_is[OP_SKIP_MESSAGE]: if (op_message.command == FC_RESET) begin
          newest_valid <= 1'b0;
          sequence_restart <= 1'b1;
        end

        op_is[OP_DECIDE]: begin
          if (message_at_end) begin
            counted.unknown <= 1'b1;
          end else if (tag_equal) begin
            if (d.decision == DECISION_NONE) write_back = 1'b1;
            decision_step <= 1'b1;
          end else if (tag_ahead) begin
            decision_step <= 1'b1;
          end else begin
            counted.late <= 1'b1;
          end
        end

        op_is[OP_RAW_OPEN]: begin
          answer_valid <= 1'b1;
          if (raw_at_end) begin
            if (newest_valid && !newest_ahead) begin
              answer <= ANSWER_DROP;
              counted.late <= 1'b1;
            end else begin
              answer <= ANSWER_WAIT;
            end
          end else if (tag_equal && !entry.raw_closed) begin
            answer <= ANSWER_OPEN;
          end else if (tag_equal) begin
            // Closed as missing or by the 1 ms rule: the record came too late
            answer <= ANSWER_DROP;
            counted.late <= 1'b1;
          end else if (tag_ahead) begin
            if (!entry.raw_closed) begin
              entry.raw_closed = 1'b1;
              entry.missing = 1'b1;
              write_back = 1'b1;
              pending_down[op_sector] <= 1'b1;
            end
            raw_step <= 1'b1;
            answer <= ANSWER_RETRY;
          end else begin
            answer <= ANSWER_DROP;
            counted.late <= 1'b1;
          end
        end

        op_is[OP_RAW_CLOSE]: begin
          entry.raw_closed = 1'b1;
          entry.raw_length = op_length;
          entry.truncated = op_truncated;
          write_back = 1'b1;
          raw_step <= 1'b1;
          pending_down[op_sector] <= 1'b1;
          if (op_truncated) counted.truncated <= 1'b1;
          answer_valid <= 1'b1;
          answer <= ANSWER_DONE;
        end

        op_is[OP_SEGMENT], op_is[OP_RESULT]: begin
          answer_valid <= 1'b1;
          answer_to <= 3'd4;
          answer_segment_offset <= segment_head[op_sector][14:2];
          if (result_at_end) begin
            if (newest_valid && !newest_ahead) begin
              answer <= ANSWER_DROP;
              counted.late <= 1'b1;
            end else begin
              answer <= ANSWER_WAIT;
            end
          end else if (tag_equal) begin
            if (entry.result_closed) begin
              answer <= ANSWER_DROP;
              counted.late <= 1'b1;
            end else if (op_is[OP_RESULT]) begin
              entry.result_closed = 1'b1;
              entry.result_seen = 1'b1;
              entry.status = record_status;
              write_back = 1'b1;
              result_step <= 1'b1;
              answer <= ANSWER_DONE;
            end else if (segment_full) begin
              answer <= ANSWER_DROP;
              counted.segment_drop <= 1'b1;
            end else begin
              entry.segments = entry.segments + 8'd1;
              write_back = 1'b1;
              segment_step <= 1'b1;
              answer <= ANSWER_WRITE;
            end
          end else if (tag_ahead) begin
            entry.result_closed = 1'b1;
            write_back = 1'b1;
            result_step <= 1'b1;
            answer <= ANSWER_RETRY;
          end else begin
            answer <= ANSWER_DROP;
            counted.late <= 1'b1;
          end
        end

        op_is[OP_DOWN_STEP]: if (!raw_at_end && !op_writer_open) begin
          if (!entry.raw_closed) begin
            entry.raw_closed = 1'b1;
            entry.missing = 1'b1;
            write_back = 1'b1;
            pending_down[op_sector] <= 1'b1;
          end
          raw_step <= 1'b1;
        end

        op_is[OP_HEAD]: if (!head_empty) begin
          if (!d.forced && age_force && !head_closed) begin
            // Force the head, merged in the write cycle
            for (int s = 0; s < S; s++)
              if (!d_raw_closed[s] && !writer_on_head[s]) pending_down[s] <= 1'b1;
            write_back = 1'b1;
            cut_valid <= 1'b1;
            cut_index <= op_index;
            counted.forced <= 1'b1;
          end else if (head_closed) begin
            if (d.decision == DECISION_ACCEPT) begin
              readout_start <= 1'b1;
              readout_descriptor <= d;
            end else if (d.decision == DECISION_REJECT) begin
              free_head(1'b0);
              counted.rejected <= 1'b1;
            end else if (age_expire || !decision_on_head) begin
              // Free an undecided head at once when a later decision has passed over it,
              // because decisions come in tag order and none can come for it any more.
              // A fast-control reset loses the decisions of its queued tags this way.
              free_head(1'b0);
              counted.expired <= 1'b1;
            end
          end
        end

        op_is[OP_FREE]: begin
          free_head(1'b1);
          free_pending <= 1'b0;
          counted.readout <= 1'b1;
        end

        default: ;
      endcase

      new_entry <= entry;
      write_pending <= write_back;
    end else if (stage == E_READ || stage == E_LOAD || stage == E_COMPARE) begin
      d_next = '0;
      entry = '0;
      head_entry = '0;
      write_back = 1'b0;
      stage <= stage_t'(stage + 3'd1);
      exec_cycle <= stage == E_COMPARE;
      if (stage == E_READ) begin
        op_index <= ring_read_index;
        op_length <= close_length[op_sector];
        op_truncated <= close_truncated[op_sector];
        op_cut <= close_cut[op_sector];
        case (op)
          OP_RAW_OPEN: op_tag <= open_tag[op_sector];
          OP_SEGMENT, OP_RESULT: op_tag <= record_tag;
          default: op_tag <= op_message.tag;
        endcase
      end
    end else if (stage == E_IDLE) begin
      d_next = '0;
      entry = '0;
      head_entry = '0;
      write_back = 1'b0;
      if (pick_op != OP_NONE) begin
        stage <= E_READ;
        op <= pick_op;
        op_is <= OPS'(1) << pick_op;
        op_sector <= pick_sector;
        ring_read_index <= pick_index;
        op_pointer <= pick_pointer;
        op_message <= message_word;
        if (pick_op == OP_RAW_OPEN || pick_op == OP_RAW_CLOSE) raw_turn <= pick_raw_turn;
        if (pick_op == OP_DOWN_STEP) down_turn <= pick_down_turn;
      end
    end else begin
      stage <= E_IDLE;
      entry = '0;
      head_entry = '0;
      write_back = 1'b0;

      // Merge the execute result into the descriptor
      d_next = d;
      case (op)
        OP_ALLOC: begin
          d_next = '0;
          d_next.tag = op_message.tag;
          d_next.stamp = alloc_stamp;
          for (int s = 0; s < S; s++) begin
            head_entry = '0;
            head_entry.raw_closed = !alloc_up[s];
            head_entry.missing = !alloc_up[s];
            d_next = with_entry(d_next, 2'(s), head_entry);
          end
        end

        OP_DECIDE:
          d_next.decision = (op_message.command == FC_ACCEPT) ? DECISION_ACCEPT : DECISION_REJECT;

        // Close what has not started; a record being written is cut by its writer
        OP_HEAD: begin
          d_next.forced = 1'b1;
          for (int s = 0; s < S; s++) begin
            head_entry = entry_of(d.sectors, 2'(s));
            if (!head_entry.raw_closed && !writer_on_head[s]) begin
              head_entry.raw_closed = 1'b1;
              head_entry.missing = 1'b1;
            end
            head_entry.result_closed = 1'b1;
            d_next = with_entry(d_next, 2'(s), head_entry);
          end
        end

        OP_RAW_CLOSE: begin
          d_next = with_entry(d_next, op_sector, new_entry);
          if (op_cut) d_next.late = 1'b1;
        end

        default: d_next = with_entry(d_next, op_sector, new_entry);
      endcase

      ring_write <= write_pending;
      ring_write_index <= op_index;
      ring_write_data <= d_next;

      // Step the pointers decided in the execute cycle
      if (alloc_step) write_pointer <= write_pointer + 1'b1;
      if (decision_step) decision_cursor <= decision_cursor + 1'b1;
      if (raw_step) raw_cursor[op_sector] <= raw_cursor[op_sector] + 1'b1;
      if (result_step) result_cursor[op_sector] <= result_cursor[op_sector] + 1'b1;
      if (segment_step) segment_head[op_sector] <= segment_head[op_sector] + 16'd4;
    end

    if (!rst && readout_finished) free_pending <= 1'b1;
  end

  // Keep where the new sequence starts until the head has freed every event before it.
  // The engine moves no pointer in the write cycle of a message, which takes the restart.
  always_ff @(posedge clk) begin
    if (rst) begin
      sequence_old <= 1'b0;
      sequence_start <= '0;
    end else if (sequence_restart) begin
      sequence_old <= head != write_pointer;
      sequence_start <= write_pointer;
    end else if (head == sequence_start) begin
      sequence_old <= 1'b0;
    end
  end

  // SRAM command arbiter: raw writes, then segment writes, then readout reads.
  // The slot of each cycle is chosen a cycle ahead from registered requests,
  // and the owner issues in it only if it still can (the grant); otherwise the
  // slot stays empty. This keeps the choice off the command path.

  // Keep the requests as nets, so that synthesis maps each writer's request on its own
  // and the choice behind them stays two LUT levels deep
  (* keep *) logic [S-1:0] raw_write_request;
  logic [S-1:0]       raw_issue_ok;
  logic [31:0]        raw_write_data [S];
  logic [S-1:0]       raw_slot;
  logic [S-1:0]       raw_grant;
  logic [1:0]         grant_turn;
  logic               segment_write_request;
  logic               segment_issue_ok;
  logic [19:0]        segment_write_address;
  logic [31:0]        segment_write_data;
  logic               segment_slot;
  logic               segment_grant;
  logic               read_request;
  logic               read_issue_ok;
  logic [19:0]        read_address;
  logic               read_slot;
  logic               read_grant;
  logic [S-1:0]       raw_choice;
  logic               segment_choice;
  logic               read_choice;

  assign raw_grant = raw_slot & raw_issue_ok;
  assign segment_grant = segment_slot && segment_issue_ok;
  assign read_grant = read_slot && read_issue_ok;

  // A read never follows a write in the next cycle, because the SRAM drives the
  // read word so soon after the edge that takes the write word that the pins
  // could not be released in time.
  always_comb begin : arbitrate
    raw_choice = first_from(raw_write_request, grant_turn);
    segment_choice = raw_write_request == '0 && segment_write_request;
    read_choice = raw_write_request == '0 && !segment_write_request && read_request &&
                  raw_slot == '0 && !segment_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_turn <= '0;
      raw_slot <= '0;
      segment_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      if (raw_write_request != '0) grant_turn <= grant_turn + 2'd1;
      raw_slot <= raw_choice;
      segment_slot <= segment_choice;
      read_slot <= read_choice;
    end
  end

  // Steer the address and data by the registered slot alone. The late issue
  // checks gate only the command valid, so they stay off the wide multiplexer.
  always_comb begin
    command_valid = raw_grant != '0 || segment_grant || read_grant;
    command_write = raw_grant != '0 || segment_grant;
    command_address = '0;
    command_data = '0;
    for (int s = 0; s < S; s++) begin
      command_address |= {20{raw_slot[s]}} & {2'(s), raw_head[s][17:0]};
      command_data |= {32{raw_slot[s]}} & raw_write_data[s];
    end
    command_address |= {20{segment_slot}} & segment_write_address;
    command_data |= {32{segment_slot}} & segment_write_data;
    command_address |= {20{read_slot}} & read_address;
  end

  // Raw writers, one per sector

  typedef enum logic [2:0] {
    W_IDLE, W_HEADER1, W_OPEN, W_HEAD0, W_HEAD1, W_BODY, W_CLOSE, W_DROP
  } writer_state_t;
  logic [S-1:0] stray_bump;
  logic [S-1:0] timeout_bump;

  for (genvar s = 0; s < S; s++) begin : g_writer
    writer_state_t state;
    logic [18:0] head_offset;
    logic [RING_LOG2-1:0] index;
    logic        stray;
    logic        timeout;
    logic [31:0] header0;
    logic [31:0] header1;
    logic        eop_seen;
    logic [9:0]  length;
    logic        truncated;
    logic        cut;
    logic        aborted;
    logic        after_close_drop;
    logic [6:0]  tries;
    logic [5:0]  retry_timer;
    logic        space;
    logic        answered;
    raw_word_t   word;
    logic        word_valid;
    logic        consume;
    logic        is_cut;
    raw_word_t   spare;
    logic [1:0]  held;

    assign raw_head[s] = head_offset;
    assign writer_index[s] = index;
    assign stray_bump[s] = stray;
    assign timeout_bump[s] = timeout;

    // The fill test is three cycles old here and a slot is chosen a cycle ahead,
    // so five words are kept in hand
    logic region_room;
    logic room_next;
    logic cut_next;
    logic writable;

    always_ff @(posedge clk) region_room <= raw_used_q[s] < 18'(RAW_WORDS - 5);

    assign room_next = region_room && length < 10'(MAX_RECORD_WORDS - 3);
    assign cut_next = cut_valid && cut_index == index;
    assign answered = answer_valid && answer_to == 3'(s);

    // Register space and cut, and their merge for the issue check
    always_ff @(posedge clk) begin
      space <= room_next;
      is_cut <= cut_next;
      writable <= room_next && !cut_next;
    end

    // Flags of the writing states, set with the state itself
    logic in_header;
    logic in_body;

    task automatic enter(input writer_state_t next);
      state <= next;
      in_header <= next == W_HEAD0 || next == W_HEAD1;
      in_body <= next == W_BODY;
    endtask

    // Register what the slot request needs of the state, the space and the abort.
    // These lag by a cycle. A request made on them can only cost an empty slot,
    // because the issue check in the slot uses the current state.
    logic request_enable;
    (* keep *) logic first_ready;
    (* keep *) logic second_ready;

    always_ff @(posedge clk) begin
      if (rst) request_enable <= 1'b0;
      else request_enable <= (in_header || in_body) && room_next && !cut_next && !aborted && !raw_abort[s];
    end

    // Whether a word is ready for the next slot, without and with this cycle's slot.
    // Both are kept as nets, so that synthesis does not merge them with the issue check.
    assign first_ready = in_header || word_valid && !word.sop;
    assign second_ready = !in_header && held == 2'd2 && !spare.sop;

    // Take words from the crossing FIFO into two registers, so that its block
    // RAM output never reaches the arbiter
    logic take;
    assign take = raw_valid[s] && held != 2'd2;
    assign raw_ready[s] = held != 2'd2;
    assign word_valid = held != 2'd0;

    // The words are loaded without regard to reset or abort, because an empty
    // count makes them unused, and that keeps their enables short
    always_ff @(posedge clk) begin
      if (consume || take && held == 2'd0) word <= take ? raw_data[s] : spare;
      if (take && !consume && held == 2'd1) spare <= raw_data[s];
      if (rst || raw_abort[s]) held <= '0;
      else held <= held + 2'(take) - 2'(consume);
    end

    assign open_request[s] = state == W_OPEN && retry_timer == '0;
    assign close_request[s] = state == W_CLOSE;
    assign open_tag[s] = header1[23:0];
    assign close_length[s] = length;
    assign close_truncated[s] = truncated;
    assign close_cut[s] = cut;
    assign writer_open[s] = state == W_HEAD0 || state == W_HEAD1 ||
                            state == W_BODY || state == W_CLOSE;

    // Write header 0, header 1, then every word up to the trailer. A request
    // asks for the next cycle's slot, so it counts the word that the slot of
    // this cycle may take.
    assign raw_write_request[s] = request_enable && (raw_slot[s] ? second_ready : first_ready);

    assign raw_issue_ok[s] = in_header && writable || in_body && word_valid && !word.sop && writable && !aborted;

    always_comb begin
      raw_write_data[s] = word.data;
      consume = 1'b0;
      case (state)
        W_IDLE: consume = word_valid;
        W_HEADER1: consume = word_valid && !word.sop && !aborted;
        W_HEAD0: raw_write_data[s] = header0;
        W_HEAD1: raw_write_data[s] = header1;
        W_DROP: consume = word_valid && !word.sop;
        default: ;
      endcase
      if (in_body) consume = raw_grant[s];
    end

    always_ff @(posedge clk) begin
      stray <= 1'b0;
      timeout <= 1'b0;
      if (rst) begin
        enter(W_IDLE);
        head_offset <= '0;
        aborted <= 1'b0;
        retry_timer <= '0;
      end else begin
        if (raw_abort[s]) aborted <= 1'b1;
        if (retry_timer != '0) retry_timer <= retry_timer - 6'd1;
        if (raw_grant[s]) begin
          head_offset <= raw_advance(head_offset, 18'd1);
          length <= length + 10'd1;
        end

        case (state)
          W_IDLE: begin
            aborted <= 1'b0;
            if (word_valid && !word.sop) stray <= 1'b1;
            if (word_valid && word.sop) begin
              header0 <= word.data;
              enter(W_HEADER1);
            end
          end

          W_HEADER1: begin
            if (aborted) begin
              enter(W_IDLE);
            end else if (word_valid && word.sop) begin
              stray <= 1'b1;
              enter(W_IDLE);
            end else if (word_valid) begin
              header1 <= word.data;
              eop_seen <= word.eop;
              tries <= '0;
              enter(W_OPEN);
            end
          end

          W_OPEN: begin
            if (answered) begin
              case (answer)
                ANSWER_OPEN: begin
                  index <= answer_index;
                  length <= '0;
                  truncated <= 1'b0;
                  cut <= 1'b0;
                  enter(W_HEAD0);
                end
                ANSWER_WAIT: begin
                  retry_timer <= 6'(RETRY_CYCLES - 1);
                  tries <= tries + 7'd1;
                  if (tries == 7'(WAIT_TRIES - 1)) begin
                    timeout <= 1'b1;
                    enter(writer_state_t'(eop_seen ? W_IDLE : W_DROP));
                  end
                end
                ANSWER_RETRY: ;
                default: enter(writer_state_t'(eop_seen ? W_IDLE : W_DROP));
              endcase
            end
          end

          W_HEAD0, W_HEAD1: begin
            if (is_cut || !space) begin
              truncated <= 1'b1;
              cut <= is_cut;
              after_close_drop <= !eop_seen;
              enter(W_CLOSE);
            end else if (raw_grant[s]) begin
              if (state == W_HEAD0) begin
                enter(W_HEAD1);
              end else if (eop_seen) begin
                after_close_drop <= 1'b0;
                enter(W_CLOSE);
              end else begin
                enter(W_BODY);
              end
            end
          end

          W_BODY: begin
            if (is_cut) begin
              truncated <= 1'b1;
              cut <= 1'b1;
              after_close_drop <= 1'b1;
              enter(W_CLOSE);
            end else if (aborted || (word_valid && word.sop)) begin
              truncated <= 1'b1;
              after_close_drop <= 1'b0;
              enter(W_CLOSE);
            end else if (word_valid && !space) begin
              truncated <= 1'b1;
              after_close_drop <= 1'b1;
              enter(W_CLOSE);
            end else if (raw_grant[s] && word.eop) begin
              after_close_drop <= 1'b0;
              enter(W_CLOSE);
            end
          end

          W_CLOSE: begin
            if (answered) enter(writer_state_t'(after_close_drop && !aborted ? W_DROP : W_IDLE));
          end

          W_DROP: begin
            if (aborted || (word_valid && word.sop)) enter(W_IDLE);
            else if (word_valid && word.eop) enter(W_IDLE);
          end

          default: enter(W_IDLE);
        endcase
      end
    end
  end

  // Segment and result records

  typedef enum logic [1:0] { R_COLLECT, R_OP, R_WRITE } record_state_t;

  record_state_t   record_state;
  logic [3:0][31:0] record_words;
  logic [1:0]      record_count;
  logic [1:0]      write_word;
  logic [19:2]     segment_base;
  logic [5:0]      record_timer;
  logic [6:0]      record_tries;
  logic            record_answered;

  assign record_answered = answer_valid && answer_to == 3'd4;
  assign record_is_segment = record_words[0][1:0] == RECORD_SEGMENT;
  assign record_sector = record_words[0][31:30];
  assign record_tag = record_words[3][31:8];
  assign record_status = sector_status_t'(record_words[0][29:28]);
  assign record_request = record_state == R_OP && record_timer == '0 &&
                          (record_words[0][1:0] == RECORD_SEGMENT || record_words[0][1:0] == RECORD_RESULT);

  // Hold each word in a register, because the record FIFO's block RAM output
  // is too slow for the collect logic. The abort is delayed with the words, and
  // a word held outside the collect state is dropped on it, as the FIFO would.
  logic         record_held;
  record_word_t record_hold;
  logic         record_abort_q;

  assign record_ready = !record_held || record_state == R_COLLECT;

  always_ff @(posedge clk) begin
    record_abort_q <= record_abort && !rst;
    if (rst) record_held <= 1'b0;
    else if (record_valid && record_ready) record_held <= 1'b1;
    else if (record_state == R_COLLECT || record_abort) record_held <= 1'b0;
    if (record_valid && record_ready) record_hold <= record_data;
  end

  assign segment_write_request = record_state == R_WRITE && !segment_slot;
  assign segment_issue_ok = record_state == R_WRITE;
  assign segment_write_address = {segment_base, write_word};
  assign segment_write_data = record_words[write_word];

  always_ff @(posedge clk) begin
    if (rst) begin
      record_state <= R_COLLECT;
      record_count <= '0;
      record_timer <= '0;
    end else begin
      if (record_timer != '0) record_timer <= record_timer - 6'd1;
      case (record_state)
        R_COLLECT: begin
          if (record_abort_q) begin
            record_count <= '0;
          end else if (record_held) begin
            if (record_hold.first) begin
              record_words[0] <= record_hold.data;
              record_count <= 2'd1;
            end else if (record_count != '0) begin
              record_words[record_count] <= record_hold.data;
              record_count <= record_count + 2'd1;
              if (record_count == 2'd3) begin
                record_tries <= '0;
                record_state <= R_OP;
              end
            end
          end
        end

        R_OP: begin
          if (record_words[0][1:0] != RECORD_SEGMENT && record_words[0][1:0] != RECORD_RESULT) begin
            record_state <= R_COLLECT;
          end else if (record_answered) begin
            case (answer)
              ANSWER_WRITE: begin
                segment_base <= {record_sector, SEGMENT_AREA, answer_segment_offset};
                write_word <= '0;
                record_state <= R_WRITE;
              end
              ANSWER_RETRY: ;
              ANSWER_WAIT: begin
                record_timer <= 6'(RETRY_CYCLES - 1);
                record_tries <= record_tries + 7'd1;
                if (record_tries == 7'(WAIT_TRIES - 1)) record_state <= R_COLLECT;
              end
              default: record_state <= R_COLLECT;
            endcase
          end
        end

        R_WRITE: begin
          if (segment_grant) begin
            write_word <= write_word + 2'd1;
            if (write_word == 2'd3) record_state <= R_COLLECT;
          end
        end

        default: record_state <= R_COLLECT;
      endcase
    end
  end

  // Readout: six header words, the raw records, then the segment records

  typedef enum logic [2:0] { O_IDLE, O_SUM, O_SIZE, O_HEADER, O_RAW, O_SEGMENT, O_DRAIN } readout_state_t;

  readout_state_t     readout_state;
  logic [2:0]         header_word;
  logic [1:0]         read_sector;
  logic [18:0]        read_offset;
  logic [9:0]         read_left;
  logic [14:0]        segment_offset;
  logic [9:0]         segment_left;
  logic               raw_left_zero;
  logic               raw_left_one;
  logic               segment_left_zero;
  logic               segment_left_one;
  logic [15:0]        words_left;
  logic [15:0]        event_words;
  logic [4:0]         queue_used;
  logic [4:0]         in_flight;
  logic               header_push;
  logic               queue_push;
  logic [31:0]        queue_push_data;
  logic               queue_write_valid;
  logic [31:0]        queue_write_data;
  logic               queue_pop;
  logic [31:0]        queue [16];
  logic [3:0]         queue_write;
  logic [3:0]         queue_read;
  logic [9:0]         segment_total;
  logic [31:0]        header_data;

  // Sum the sizes over two cycles after the descriptor is taken, while the
  // readout waits in O_SUM
  logic [15:0] raw_sum_low;
  logic [15:0] raw_sum_high;

  always_ff @(posedge clk) begin : sizes
    raw_sum_low <= 16'(EVENT_HEADER_WORDS) + 16'(out_raw_length[0]) + 16'(out_raw_length[1]);
    raw_sum_high <= 16'(out_raw_length[2]) + 16'(out_raw_length[3]);
    segment_total <= 10'(out_segments[0]) + 10'(out_segments[1]) + 10'(out_segments[2]) +
                     10'(out_segments[3]);
    event_words <= raw_sum_low + raw_sum_high + {4'd0, segment_total, 2'b00};
  end

  event_flags_t   header_flags;
  event_sectors_t header_sectors;

  assign header_flags = {5'd0, readout_descriptor.forced, readout_descriptor.late, 1'b1};
  assign header_sectors = {12'd0, out_result_seen, out_status, out_truncated, out_missing};

  always_comb begin
    case (header_word)
      3'd0: header_data = {EVENT_MARKER, readout_descriptor.tag};
      3'd1: header_data = {header_flags, 8'd0, event_words};
      3'd2: header_data = header_sectors;
      3'd3: header_data = {6'd0, out_raw_length[1], 6'd0, out_raw_length[0]};
      3'd4: header_data = {6'd0, out_raw_length[3], 6'd0, out_raw_length[2]};
      default: header_data = {22'd0, segment_total};
    endcase
  end

  // Reads go out only while the queue has room for every word in flight. The
  // check is a cycle old, so it keeps three entries in hand.
  logic room;
  always_ff @(posedge clk) room <= 5'(queue_used) + in_flight < 5'd12;
  assign read_request = room && (readout_state == O_RAW && !raw_left_zero && !(read_slot && raw_left_one) ||
                                 readout_state == O_SEGMENT && !segment_left_zero &&
                                 !(read_slot && segment_left_one));
  assign read_issue_ok = readout_state == O_RAW && !raw_left_zero ||
                         readout_state == O_SEGMENT && !segment_left_zero;
  assign read_address = readout_state == O_RAW ? {read_sector, read_offset[17:0]}
                                               : {read_sector, SEGMENT_AREA, segment_offset};

  assign header_push = readout_state == O_HEADER && room;
  assign queue_push = header_push || read_valid;
  assign queue_push_data = read_valid ? read_data : header_data;
  assign ro_valid = queue_used != '0 && !rst;
  assign ro_data = queue[queue_read];
  assign ro_last = words_left == 16'd1;
  assign queue_pop = ro_valid && ro_ready;
  assign readout_busy = readout_state != O_IDLE || readout_start || free_pending;
  assign readout_finished = queue_pop && ro_last;

  // Write each word into the queue a cycle after it arrives, so that the header multiplexer and
  // the read data do not reach the LUT RAM's write port directly. A word counts as in flight
  // until it is written.
  always_ff @(posedge clk) begin
    queue_write_valid <= queue_push && !rst;
    queue_write_data <= queue_push_data;
    if (queue_write_valid) queue[queue_write] <= queue_write_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      readout_state <= O_IDLE;
      queue_used <= '0;
      queue_write <= '0;
      queue_read <= '0;
      in_flight <= '0;
      words_left <= '0;
    end else begin
      queue_used <= queue_used + 5'(queue_write_valid) - 5'(queue_pop);
      in_flight <= in_flight + 5'(read_grant) + 5'(header_push) - 5'(queue_write_valid);
      if (queue_write_valid) queue_write <= queue_write + 4'd1;
      if (queue_pop) begin
        queue_read <= queue_read + 4'd1;
        words_left <= words_left - 16'd1;
      end

      case (readout_state)
        O_IDLE: if (readout_start) readout_state <= O_SUM;

        O_SUM: readout_state <= O_SIZE;

        O_SIZE: begin
          header_word <= '0;
          words_left <= event_words;
          readout_state <= O_HEADER;
        end

        O_HEADER: begin
          if (room) begin
            header_word <= header_word + 3'd1;
            if (header_word == 3'd5) begin
              read_sector <= '0;
              read_offset <= raw_tail[0];
              read_left <= out_raw_length[0];
              raw_left_zero <= out_raw_length[0] == '0;
              raw_left_one <= out_raw_length[0] == 10'd1;
              readout_state <= O_RAW;
            end
          end
        end

        O_RAW: begin
          if (read_grant) begin
            read_offset <= raw_advance(read_offset, 18'd1);
            read_left <= read_left - 10'd1;
            raw_left_zero <= read_left == 10'd1;
            raw_left_one <= read_left == 10'd2;
          end else if (raw_left_zero) begin
            if (read_sector == 2'(S - 1)) begin
              read_sector <= '0;
              segment_offset <= segment_tail[0][14:0];
              segment_left <= {out_segments[0], 2'b00};
              segment_left_zero <= out_segments[0] == '0;
              segment_left_one <= 1'b0;
              readout_state <= O_SEGMENT;
            end else begin
              read_sector <= read_sector + 2'd1;
              read_offset <= raw_tail[read_sector + 2'd1];
              read_left <= out_raw_length[read_sector + 2'd1];
              raw_left_zero <= out_raw_length[read_sector + 2'd1] == '0;
              raw_left_one <= out_raw_length[read_sector + 2'd1] == 10'd1;
            end
          end
        end

        O_SEGMENT: begin
          if (read_grant) begin
            segment_offset <= segment_offset + 15'd1;
            segment_left <= segment_left - 10'd1;
            segment_left_zero <= segment_left == 10'd1;
            segment_left_one <= segment_left == 10'd2;
          end else if (segment_left_zero) begin
            if (read_sector == 2'(S - 1)) begin
              readout_state <= O_DRAIN;
            end else begin
              read_sector <= read_sector + 2'd1;
              segment_offset <= segment_tail[read_sector + 2'd1][14:0];
              segment_left <= {out_segments[read_sector + 2'd1], 2'b00};
              segment_left_zero <= out_segments[read_sector + 2'd1] == '0;
              segment_left_one <= 1'b0;
            end
          end
        end

        O_DRAIN: ;

        default: readout_state <= O_IDLE;
      endcase

      // An event of header words only can end before the read phases are passed
      if (readout_finished) readout_state <= O_IDLE;
    end
  end

  // Stray words and headers that never found their trigger

  logic [15:0] timeout_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_count <= '0;
      timeout_count <= '0;
    end else begin
      if (stray_bump != '0) stray_count <= bump(stray_count);
      if (timeout_bump != '0) timeout_count <= bump(timeout_count);
    end
  end

  // BUSY levels

  logic [S-1:0] region_low;
  logic [S-1:0] region_clear;
  logic [S-1:0] pending_high;
  logic [17:0]  raw_free [S];
  logic [15:0]  segment_free [S];

  // Register the free space, so that the subtraction and the comparison each have a cycle
  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (rst) begin
        raw_free[s] <= 18'(RAW_WORDS);
        segment_free[s] <= 16'(SEGMENT_WORDS);
      end else begin
        raw_free[s] <= 18'(RAW_WORDS) - raw_used_q[s];
        segment_free[s] <= 16'(SEGMENT_WORDS) - segment_used_q[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < S; s++) begin
      region_low[s] = raw_free[s] < raw_space_busy || segment_free[s] < {1'b0, segment_space_busy};
      region_clear[s] = raw_free[s] >= raw_space_release && segment_free[s] >= {1'b0, segment_space_release};
      pending_high[s] = sector_up[s] && pending[s] >= 11'(pending_limit);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      above_high <= 1'b1;
      below_low <= 1'b0;
      ring_above_high <= 1'b1;
      ring_below_low <= 1'b0;
    end else begin
      above_high <= region_low != '0 || pending_high != '0;
      below_low <= region_clear == '1 && pending_high == '0;
      ring_above_high <= ring_level_q >= ring_high;
      ring_below_low <= ring_level_q < ring_low;
    end
  end

  // Registers

  // Decode the address in one cycle and move the data in the next. The bus holds the
  // address and write data until the access is done.
  localparam int READ_SOURCES = 31;
  localparam int SETTINGS = 7;

  function automatic logic [9:0] address_of(input int source);
    if (source < 13) return 10'(source);
    if (source < 24) return 10'(source - 13 + 'h010);
    return 10'(source - 24 + 'h020);
  endfunction

  logic                    access_valid;
  logic [READ_SOURCES-1:0] read_select;
  logic [SETTINGS-1:0]     write_select;
  logic [31:0]             read_source [READ_SOURCES];

  always_ff @(posedge clk) begin
    if (rst) access_valid <= 1'b0;
    else access_valid <= reg_valid;
    for (int i = 0; i < READ_SOURCES; i++) read_select[i] <= reg_address == address_of(i);
    for (int i = 0; i < SETTINGS; i++)
      write_select[i] <= reg_valid && reg_write && reg_address == address_of(24 + i);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_done <= 1'b0;
      raw_space_busy <= 18'd16384;
      raw_space_release <= 18'd32768;
      segment_space_busy <= 15'd2048;
      segment_space_release <= 15'd4096;
      ring_high <= 11'd896;
      ring_low <= 11'd768;
      pending_limit <= 8'd12;
    end else begin
      reg_done <= access_valid;
      if (write_select[0]) raw_space_busy <= reg_write_data[17:0];
      if (write_select[1]) raw_space_release <= reg_write_data[17:0];
      if (write_select[2]) segment_space_busy <= reg_write_data[14:0];
      if (write_select[3]) segment_space_release <= reg_write_data[14:0];
      if (write_select[4]) ring_high <= reg_write_data[10:0];
      if (write_select[5]) ring_low <= reg_write_data[10:0];
      if (write_select[6]) pending_limit <= reg_write_data[7:0];
    end
  end

  // Read sources in address order: status, raw words, segment words and pending tags of
  // each sector, the counters, then the settings
  always_comb begin
    read_source[0] = {8'd0, sector_up, ring_below_low, ring_above_high, below_low, above_high,
                      5'd0, ring_level_q};
    for (int s = 0; s < S; s++) begin
      read_source[1 + s] = 32'(raw_used_q[s]);
      read_source[5 + s] = 32'(segment_used_q[s]);
      read_source[9 + s] = 32'(pending[s]);
    end
    read_source[13] = 32'(stored_count);
    read_source[14] = 32'(readout_count);
    read_source[15] = 32'(rejected_count);
    read_source[16] = 32'(expired_count);
    read_source[17] = 32'(forced_count);
    read_source[18] = 32'(truncated_count);
    read_source[19] = 32'(late_count);
    read_source[20] = 32'(unknown_count);
    read_source[21] = 32'(segment_drop_count);
    read_source[22] = 32'(stray_count);
    read_source[23] = 32'(timeout_count);
    read_source[24] = 32'(raw_space_busy);
    read_source[25] = 32'(raw_space_release);
    read_source[26] = 32'(segment_space_busy);
    read_source[27] = 32'(segment_space_release);
    read_source[28] = 32'(ring_high);
    read_source[29] = 32'(ring_low);
    read_source[30] = 32'(pending_limit);
  end

  // Unmapped addresses read as zero
  always_ff @(posedge clk) begin : read_mux
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < READ_SOURCES; i++) value |= {32{read_select[i]}} & read_source[i];
    reg_read_data <= value;
  end

endmodule
