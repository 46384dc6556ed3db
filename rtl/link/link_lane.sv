// Link lane gearbox and comma alignment

module link_lane (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] q,
  input  logic       relock,
  input  logic       follow,
  output logic       locked,
  output logic       misplaced_comma,
  output logic       code_valid,
  output logic [9:0] code,
  output logic       code_mark
);

  // Register the IDDRX2F bits in the fabric first, because the route from the
  // I/O cell alone takes about a third of the link-clock period in the card
  logic [3:0]  incoming;
  logic [11:0] history;
  logic [15:0] window;

  always_ff @(posedge clk) begin
    incoming <= q;
    history <= window[15:4];
  end

  // Shift in four bits a cycle, oldest at the bottom
  assign window = {incoming, history};

  // Look for a comma at the four starts whose symbol ends in the new bits, a cycle
  // ahead of the boundary logic. Two commas never lie one to three bits apart, so
  // at most one start matches and its position needs no priority.
  logic [15:0] shifted;
  logic        comma_seen;
  logic [1:0]  comma_position;

  always_ff @(posedge clk) begin
    logic [3:0] comma_at;
    for (int s = 0; s < 4; s++) begin
      logic [6:0] head;
      head = window[s + 3 +: 7];
      comma_at[s] = (head == 7'b1111100) || (head == 7'b0000011);
    end
    shifted <= window;
    comma_seen <= |comma_at;
    comma_position <= {comma_at[3] || comma_at[2], comma_at[3] || comma_at[1]};
  end

  logic [3:0] pending;
  logic [4:0] filled;
  logic       emit_aligned;
  logic [1:0] emit_start;
  logic       may_lock;
  logic       comma_taken;
  logic       comma_found;
  logic       lock_on_comma;
  logic [1:0] comma_start;
  logic       mark_owed;

  assign filled = {1'b0, pending} + 5'd4;

  // Ignore a comma on the symbol boundary
  assign comma_found = comma_seen && !(emit_aligned && emit_start == comma_position);

  // Start the symbol at the comma that the lane locks on, or else at the boundary,
  // so that both cases share one ten-bit selector. A comma on the boundary starts
  // there as well, which keeps the boundary test off the selector.
  assign may_lock = follow || !locked;
  assign comma_taken = comma_seen && may_lock;
  assign lock_on_comma = comma_found && (follow || !locked);
  assign comma_start = comma_taken ? comma_position : emit_start;

  // Take the symbol at the current boundary, or lock on a new comma. A locked
  // lane that does not follow keeps its boundary, reports the misplaced comma
  // and marks the symbol that ends with it, or the next one, as an error.
  // Whether the boundary ends in the next four bits, and where, is worked out a
  // cycle ahead to keep the adder off the comma and selector paths. A cycle that
  // takes a symbol or locks leaves at most three bits, so the next one takes none.
  always_ff @(posedge clk) begin
    code_valid <= 1'b0;
    misplaced_comma <= 1'b0;
    emit_start <= 2'(5'd9 - filled);
    if (rst || relock) begin
      locked <= 1'b0;
      pending <= '0;
    end else if (lock_on_comma) begin
      misplaced_comma <= locked;
      locked <= 1'b1;
      pending <= 4'(3 - comma_position);
      code_valid <= 1'b1;
    end else if (emit_aligned) begin
      misplaced_comma <= comma_found;
      pending <= 4'(filled - 5'd10);
      code_valid <= 1'b1;
    end else begin
      misplaced_comma <= comma_found;
      pending <= filled[3:0];
    end
  end

  // Decide the boundary cycle and the owed mark outside the emit cycle, where the
  // comma mask does not apply and a lock needs only a comma and the follow rule
  always_ff @(posedge clk) begin
    emit_aligned <= !(rst || relock || emit_aligned || comma_taken) && locked && filled >= 5'd6;
    if (rst || relock || emit_aligned || comma_taken)
      mark_owed <= 1'b0;
    else if (comma_seen)
      mark_owed <= 1'b1;
  end

  // Load the symbol and its mark whenever one may be taken. Outside a take they
  // change only in reset or relock, when code_valid stays low and the decoder is flushed.
  always_ff @(posedge clk) begin
    if (emit_aligned || comma_taken)
      code <= shifted[comma_start + 3 +: 10];
    if (lock_on_comma)
      code_mark <= 1'b0;
    else if (emit_aligned)
      code_mark <= comma_found || mark_owed;
  end

endmodule
