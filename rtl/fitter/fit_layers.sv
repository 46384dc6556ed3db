// Fitter layer passes

module fit_layers
  import fit_tables_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  logic             pass1_start,
  input  logic [11:0]      present,
  input  logic [11:0][7:0] wire_index,
  input  logic [11:0][9:0] drift,
  input  logic             pivot,
  input  logic [7:0]       seed_wire,
  input  logic             pass2_start,
  output logic             idle,

  input  logic             wb_valid,
  input  logic [4:0]       wb_reg,
  input  logic [24:0]      wb_data,
  input  logic             wb_part2,

  output logic             load_valid,
  output logic [4:0]       load_reg,
  output logic [24:0]      load_data,
  input  logic             load_ready,

  output logic             overflow_event,
  output logic             overflow_part2
);

  typedef enum logic [2:0] {IDLE, PASS1, LOAD1, SWEEP, SEARCH, LOAD2} state_t;

  localparam int PASS1_SLOTS = 26;   // seed, gap, then two slots per layer
  localparam int LAYERS = 12;

  // Cycles after the last slot until the loads may start. The matrix is
  // final 5 cycles after the last pass-1 slot, and the rhs loads follow 9
  // matrix loads, so pass 1 need not wait for the 9 cycles of its rhs tail.
  localparam int PASS1_DRAIN = 5;
  // The last rhs sum of a search pass lands 5 cycles after its last slot
  localparam int RHS_DRAIN = 4;

  state_t      state;
  logic [4:0]  slot;
  logic [3:0]  drain;
  logic [4:0]  load_count;
  logic        issuing;
  logic [3:0]  rhs_slot;
  logic        rhs_issue;
  logic [1:0]  chamber_done;

  // Sequence the passes
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      slot <= '0;
      drain <= '0;
      load_count <= '0;
      rhs_slot <= '0;
    end else begin
      case (state)
        IDLE: begin
          slot <= '0;
          drain <= '0;
          rhs_slot <= '0;
          if (pass1_start) state <= PASS1;
          else if (pass2_start) state <= SWEEP;
        end
        PASS1: begin
          if (issuing) slot <= slot + 1'b1;
          else drain <= drain + 1'b1;
          if (drain == 4'(PASS1_DRAIN)) begin
            state <= LOAD1;
            load_count <= 5'd0;
          end
        end
        SWEEP: begin
          slot <= slot + 1'b1;
          if (slot == 5'(LAYERS - 1)) state <= SEARCH;
        end
        SEARCH: begin
          if (rhs_issue) rhs_slot <= rhs_slot + 1'b1;
          if (rhs_slot == 4'(LAYERS)) drain <= drain + 1'b1;
          if (drain == 4'(RHS_DRAIN)) begin
            state <= LOAD2;
            load_count <= 5'(REG_B0);
          end
        end
        LOAD1, LOAD2: begin
          if (load_ready) begin
            load_count <= load_count + 1'b1;
            if (load_count == (state == LOAD1 ? 5'(REG_X) : 5'(REG_B3))) state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  assign issuing = state == PASS1 && slot < 5'(PASS1_SLOTS);
  assign idle = state == IDLE;

  // Decode the slot
  logic        p1_valid, p1_seed_slot, p1_phase;
  logic [3:0]  p1_layer;
  logic        sweep_valid;
  logic [3:0]  sweep_layer;
  logic [3:0]  p1_count;

  // Count layers in a register of their own, because the slot arithmetic
  // sat on the path to the multiplier operands
  // The drift time of the counted layer and of the seed layer are registered with the count,
  // so that the drift table's address is one multiplexer behind registers. The candidate's
  // inputs are stable from the cycle before pass 1 starts.
  logic [9:0] count_drift;
  logic [9:0] seed_drift;

  always_ff @(posedge clk) begin
    seed_drift <= pivot ? drift[card_pkg::PIVOT_LAYER1] : drift[card_pkg::PIVOT_LAYER0];
    if (state != PASS1) begin
      p1_seed_slot <= 1'b1;
      p1_count <= '0;
      count_drift <= drift[0];
    end else if (issuing) begin
      p1_seed_slot <= 1'b0;
      if (slot[0] && slot != 5'd1) begin
        p1_count <= p1_count + 1'b1;
        count_drift <= (p1_count == 4'(LAYERS - 1)) ? '0 : drift[p1_count + 1'b1];
      end
    end
  end

  assign p1_valid = state == PASS1 && issuing && slot != 5'd1;
  assign p1_phase = slot[0];
  assign p1_layer = p1_seed_slot ? (pivot ? 4'(card_pkg::PIVOT_LAYER1) : 4'(card_pkg::PIVOT_LAYER0)) : p1_count;
  assign sweep_valid = state == SWEEP;
  assign sweep_layer = slot[3:0];

  // A chamber's right-hand side terms go once its search is done
  assign rhs_issue = state == SEARCH && rhs_slot < 4'(LAYERS) &&
                     (rhs_slot < 4'(LAYERS / 2) ? chamber_done[0] : chamber_done[1]);

  // Multipliers shared by pass 1 and the sweep. Their operand registers
  // are the multiplier blocks' own, so the operands below are not registered.
  logic signed [17:0] op_a [0:5];
  logic signed [17:0] op_b [0:5];
  logic signed [35:0] product [0:5];

  for (genvar k = 0; k < 6; k++) begin : g_shared
    fit_mult #(.INPUT_REGS(1'b1)) u_mult (.clk(clk), .a(op_a[k]), .b(op_b[k]), .product(product[k]));
  end

  // Operand table of the shared multipliers, one word per pass-1 layer and
  // phase and per sweep layer, read a stage ahead so that it feeds the
  // multiplier blocks without a multiplexer
  localparam int OPERAND_WORDS = 64;

  (* rom_style = "block", ram_style = "block" *)
  logic [6*18-1:0] operand_rom [0:OPERAND_WORDS-1];
  logic [6*18-1:0] operand_word;
  logic [5:0]      operand_address;

  function automatic logic [17:0] layer_entry(input logic [215:0] table_bits, input int layer);
    return table_bits[18*layer +: 18];
  endfunction

  initial begin
    for (int i = 0; i < OPERAND_WORDS; i++) operand_rom[i] = '0;
    for (int l = 0; l < LAYERS; l++) begin
      operand_rom[2 * l] = {layer_entry(LAYER_K8, l), layer_entry(LAYER_K6, l), layer_entry(LAYER_K4, l),
                            layer_entry(LAYER_K2, l), layer_entry(LAYER_K0, l), layer_entry(LAYER_PITCH, l)};
      operand_rom[2 * l + 1] = {18'd0, layer_entry(LAYER_K7, l), layer_entry(LAYER_K5, l),
                                layer_entry(LAYER_K3, l), layer_entry(LAYER_K1, l), layer_entry(LAYER_A2, l)};
      operand_rom[32 + l] = {layer_entry(LAYER_A2, l), layer_entry(LAYER_A0, l), layer_entry(LAYER_A3, l),
                             layer_entry(LAYER_A2, l), layer_entry(LAYER_A1, l), layer_entry(LAYER_A0, l)};
    end
  end

  // Pass 1, stage A: drift table and operand table addresses
  logic        a1_valid, a1_seed, a1_phase, a1_present;
  logic [3:0]  a1_layer;
  logic [7:0]  a1_wire;
  logic signed [17:0] x_ref;

  always_ff @(posedge clk) begin
    a1_valid <= p1_valid;
    a1_seed <= p1_seed_slot;
    a1_phase <= p1_phase;
    a1_layer <= p1_layer;
    a1_present <= present[p1_layer];
    a1_wire <= wire_index[p1_layer];
    if (rst) a1_valid <= 1'b0;
  end

  logic [17:0] drift_rom [0:1023];
  logic [17:0] drift_word;

  initial for (int i = 0; i < 1024; i++) drift_rom[i] = DRIFT_TABLE[18*i +: 18];

  always_ff @(posedge clk) drift_word <= drift_rom[p1_seed_slot ? seed_drift : count_drift];

  assign operand_address = state == SWEEP ? {2'b10, slot[3:0]} : {1'b0, a1_layer, a1_phase};

  always_ff @(posedge clk) operand_word <= operand_rom[operand_address];

  // Pass 1, stage B: take weight and distance, and start all six products
  logic        b1_valid, b1_seed, b1_phase;
  logic [3:0]  b1_layer;
  logic [7:0]  b1_weight;
  logic [9:0]  b1_distance;
  logic        b1_present;
  logic [7:0]  b1_wire;

  always_ff @(posedge clk) begin
    b1_valid <= a1_valid;
    b1_seed <= a1_seed;
    b1_phase <= a1_phase;
    b1_layer <= a1_layer;
    b1_wire <= a1_wire;
    if (a1_valid && !a1_seed && !a1_phase) begin
      b1_weight <= a1_present ? drift_word[17:10] : 8'd0;
      b1_distance <= drift_word[9:0];
      b1_present <= a1_present;
    end
    if (rst) b1_valid <= 1'b0;
  end

  // Pass 1, stages C and D: the products of stage B land in stage D
  logic        c1_valid, c1_seed, c1_phase;
  logic [3:0]  c1_layer;
  logic [7:0]  c1_weight;
  logic [9:0]  c1_distance;
  logic        c1_present;
  logic        d1_valid, d1_seed, d1_phase;
  logic [3:0]  d1_layer;
  logic [7:0]  d1_weight;
  logic [9:0]  d1_distance;
  logic        d1_present;

  always_ff @(posedge clk) begin
    c1_valid <= b1_valid;
    c1_seed <= b1_seed;
    c1_phase <= b1_phase;
    c1_layer <= b1_layer;
    c1_weight <= b1_weight;
    c1_distance <= b1_distance;
    c1_present <= b1_present;
    d1_valid <= c1_valid;
    d1_seed <= c1_seed;
    d1_phase <= c1_phase;
    d1_layer <= c1_layer;
    d1_weight <= c1_weight;
    d1_distance <= c1_distance;
    d1_present <= c1_present;
    if (rst) begin
      c1_valid <= 1'b0;
      d1_valid <= 1'b0;
    end
  end

  // Pass 1, stage E: wire coordinate, reference shift and the seed reference
  logic        e1_valid, e1_phase;
  logic [3:0]  e1_layer;
  logic signed [17:0] wire_u;
  logic signed [17:0] shift_u;
  logic [7:0]  e1_weight;
  logic [9:0]  e1_distance;
  logic        e1_present;
  logic signed [35:0] rounded_shift;

  assign rounded_shift = product[0] + 36'sd32768;

  always_ff @(posedge clk) begin
    e1_valid <= d1_valid && !d1_seed;
    e1_phase <= d1_phase;
    e1_layer <= d1_layer;
    if (d1_valid && d1_seed) x_ref <= LAYER_OFFSET[18*d1_layer +: 18] + 18'(product[0] >>> 7);
    if (d1_valid && !d1_seed && !d1_phase) begin
      wire_u <= LAYER_OFFSET[18*d1_layer +: 18] + 18'(product[0] >>> 7);
      e1_weight <= d1_weight;
      e1_distance <= d1_distance;
      e1_present <= d1_present;
    end
    if (d1_valid && !d1_seed && d1_phase) shift_u <= 18'(rounded_shift >>> 16);
    if (rst) e1_valid <= 1'b0;
  end

  // Pass 1, stage F: relative coordinate
  logic        f1_valid, f1_phase;
  logic [3:0]  f1_layer;
  logic signed [18:0] coord_diff;
  logic signed [17:0] f1_coord;
  logic [7:0]  f1_weight;
  logic [9:0]  f1_distance;
  logic        f1_overflow;

  assign coord_diff = 19'(wire_u) - 19'(shift_u);

  always_ff @(posedge clk) begin
    f1_valid <= e1_valid;
    f1_phase <= e1_phase;
    f1_layer <= e1_layer;
    f1_overflow <= 1'b0;
    if (e1_valid && e1_phase) begin
      f1_weight <= e1_weight;
      f1_distance <= e1_distance;
      if (!e1_present)
        f1_coord <= '0;
      else if (coord_diff[18] != coord_diff[17]) begin
        f1_coord <= coord_diff[18] ? -18'sd131072 : 18'sd131071;
        f1_overflow <= 1'b1;
      end else
        f1_coord <= 18'(coord_diff);
    end
    if (rst) f1_valid <= 1'b0;
  end

  // Accumulate the normal matrix in stage D. Lanes 1 to 4 each fill two
  // entries in alternate cycles, so one adder serves both: the pair swaps
  // every cycle and holds the phase-0 sum in lane_swap after the last layer.
  // The pairs swap again on every engine load of LOAD1, which brings each
  // entry to lane_swap in its turn. Their products are zero by then,
  // because the weight operand is cleared outside the pass-1 slots.
  logic signed [24:0] lane_sum [1:4];
  logic signed [24:0] lane_swap [1:4];
  logic signed [24:0] lane_last;
  logic               load_swap;

  assign load_swap = state == LOAD1 && load_ready;

  always_ff @(posedge clk) begin
    if (state == IDLE && pass1_start) begin
      for (int k = 1; k < 5; k++) begin
        lane_sum[k] <= '0;
        lane_swap[k] <= '0;
      end
      lane_last <= '0;
    end else begin
      if ((d1_valid && !d1_seed) || load_swap)
        for (int k = 1; k < 5; k++) begin
          lane_sum[k] <= lane_swap[k] + 25'(product[k] >>> 3);
          lane_swap[k] <= lane_sum[k];
        end
      if (d1_valid && !d1_seed && !d1_phase) lane_last <= lane_last + 25'(product[5] >>> 3);
    end
  end

  // Search line and layer store
  logic signed [17:0] line [0:3];
  logic [3:0]  line_saturated;
  logic        line_overflow;

  // The store is block RAM. Each of its two reads already went into a
  // register, which the RAM's own output latch now replaces. No read that
  // is used falls in the cycle of a write, because pass 1 and the search
  // pass never overlap, so the collision logic is left out.
  (* ram_style = "block", no_rw_check *)
  logic [35:0] store [0:11];

  // Take the search line from the part-1 writes of q1. The part-3 writes of
  // the same registers pass through too, after the sweep, and leave q3 here
  // until the next part 1 for a later chi-square sweep.
  logic [3:0][4:0] line_regs;

  assign line_regs = wb_part2 ? {REG_A00, REG_T2, REG_T1, REG_T0} : {REG_Q3, REG_Q2, REG_Q1, REG_Q0};

  always_ff @(posedge clk) begin
    line_overflow <= 1'b0;
    if (wb_valid)
      for (int j = 0; j < 4; j++)
        if (wb_reg == line_regs[j]) begin
          logic signed [24:0] reduced;
          reduced = $signed(wb_data) >>> 4;
          line_saturated[j] <= !(&reduced[24:17] || !(|reduced[24:17]));
          if (!(&reduced[24:17] || !(|reduced[24:17]))) line[j] <= reduced[24] ? -18'sd131072 : 18'sd131071;
          else line[j] <= 18'(reduced);
        end
    if (state == SWEEP && slot == 5'd0) line_overflow <= |line_saturated;
  end

  always_ff @(posedge clk)
    if (f1_valid && f1_phase) store[f1_layer] <= {f1_coord, f1_distance, f1_weight};

  // Sweep layers run one cycle behind their slot, while the operand table
  // is read
  logic        sweep_operands;
  logic [3:0]  sweep_read_layer;

  always_ff @(posedge clk) begin
    sweep_operands <= sweep_valid;
    sweep_read_layer <= sweep_layer;
    if (rst) sweep_operands <= 1'b0;
  end

  // Select the data operands; the table operands come straight from the table
  always_comb begin
    for (int k = 0; k < 6; k++) op_b[k] = operand_word[18*k +: 18];
    if (sweep_operands) begin
      op_a[0] = line[0];
      op_a[1] = line[1];
      op_a[2] = line[2];
      op_a[3] = line[3];
      op_a[4] = line[1];
      op_a[5] = line[3];
    end else begin
      if (b1_seed) op_a[0] = 18'(seed_wire);
      else if (!b1_phase) op_a[0] = 18'(b1_wire);
      else op_a[0] = x_ref;
      for (int k = 1; k < 6; k++) op_a[k] = b1_valid ? 18'(b1_weight) : 18'd0;
    end
  end

  // Sweep, stage A: read the layer while the predictions multiply
  localparam int STAGES = 10;

  logic [STAGES:0]        sw_valid;
  logic [3:0]             sw_layer [0:STAGES];
  logic signed [17:0]     sw_coord [0:2];
  logic [9:0]             sw_distance [0:7];
  logic [7:0]             sw_weight [0:8];
  logic signed [15:0]     sw_residual [3:10];

  always_ff @(posedge clk) begin
    sw_valid <= {sw_valid[STAGES-1:0], sweep_operands};
    sw_layer[0] <= sweep_read_layer;
    for (int i = 1; i <= STAGES; i++) sw_layer[i] <= sw_layer[i - 1];
    for (int i = 1; i < 3; i++) sw_coord[i] <= sw_coord[i - 1];
    for (int i = 1; i < 8; i++) sw_distance[i] <= sw_distance[i - 1];
    for (int i = 1; i < 9; i++) sw_weight[i] <= sw_weight[i - 1];
    for (int i = 4; i <= 10; i++) sw_residual[i] <= sw_residual[i - 1];
    if (rst) sw_valid <= '0;
  end

  always_ff @(posedge clk) {sw_coord[0], sw_distance[0], sw_weight[0]} <= store[sweep_read_layer];

  // Stage C: sum the prediction and the slope
  logic signed [31:0] predicted;
  logic signed [30:0] slope_z;

  always_ff @(posedge clk) begin
    predicted <= 32'(product[0] >>> 8) + 32'(product[1] >>> 8) + 32'(product[2] >>> 8) + 32'(product[3] >>> 8);
    slope_z <= 31'(product[4] >>> 8) + 31'(product[5] >>> 8);
  end

  // Stage D: residual at 2^-10 mm, clamped, and the slope
  logic signed [31:0] residual_full;
  logic signed [17:0] slope_next;
  logic signed [30:0] slope_shifted;
  logic               slope_big;

  assign residual_full = (32'(sw_coord[2]) <<< 4) - (predicted >>> 6);
  assign slope_shifted = slope_z >>> Z_SHIFT;

  // Clamp to +-65535: positive with any bit above 15, or negative at or below -65536
  assign slope_big = slope_shifted[30] ? !(&slope_shifted[30:16] && |slope_shifted[15:0])
                                       : |slope_shifted[30:16];

  always_ff @(posedge clk) begin
    if (residual_full > 32'sd32767) sw_residual[3] <= 16'sd32767;
    else if (residual_full < -32'sd32767) sw_residual[3] <= -16'sd32767;
    else sw_residual[3] <= 16'(residual_full);
  end

  always_comb begin
    if (slope_big) slope_next = slope_shifted[30] ? -18'sd65535 : 18'sd65535;
    else slope_next = 18'(slope_shifted);
  end

  // Stages E to I: stretch the drift distance by sqrt(1 + slope^2), rounded
  // to 2^-6 mm for the fit and to 2^-10 mm for the search
  logic signed [35:0] slope_square_product, slope_fourth_product, stretch_product;
  logic [16:0] slope_square, slope_fourth;
  logic [16:0] f2_square;
  logic [16:0] stretch;
  logic [10:0] stretched;
  logic [14:0] fine;

  fit_mult #(.INPUT_REGS(1'b1)) u_slope_square (
    .clk(clk), .a(slope_next), .b(slope_next), .product(slope_square_product));
  fit_mult u_slope_fourth (
    .clk(clk), .a({1'b0, slope_square}), .b({1'b0, slope_square}), .product(slope_fourth_product));
  fit_mult u_stretch (
    .clk(clk), .a({8'd0, sw_distance[6]}), .b({1'b0, stretch}), .product(stretch_product));

  always_ff @(posedge clk) begin
    f2_square <= slope_square;
    stretch <= (f2_square >> 1) - (slope_fourth >> 3);
    stretched <= 11'(sw_distance[7]) + 11'((stretch_product + 36'sd32768) >>> 16);
    fine <= {1'b0, sw_distance[7], 4'd0} + 15'((stretch_product + 36'sd2048) >>> 12);
  end

  assign slope_square = 17'(slope_square_product >>> 16);
  assign slope_fourth = 17'(slope_fourth_product >>> 16);

  // Stage J: weighted distance
  logic signed [35:0] weighted_distance_product;
  logic [10:0]        j_stretched;

  fit_mult u_weighted_distance (
    .clk(clk), .a({10'd0, sw_weight[8]}), .b({3'd0, fine}), .product(weighted_distance_product));

  always_ff @(posedge clk) j_stretched <= stretched;

  // Stage K: linear and basis terms
  logic [15:0]        weighted_distance;
  logic signed [35:0] linear_product;
  logic signed [35:0] basis_product [0:3];
  logic [10:0]        k_stretched;

  assign weighted_distance = 16'(weighted_distance_product >>> 6);

  fit_mult u_linear (
    .clk(clk), .a({2'b00, weighted_distance}), .b(18'(sw_residual[9])), .product(linear_product));
  // The layer's basis constants are looked up a stage early and registered, so that each
  // multiplier's operand comes straight from a register next to it; synthesis otherwise shares
  // the four table lookups' logic, and the shared terms are routed between multiplier rows.
  logic signed [17:0] basis_b [0:3];

  always_ff @(posedge clk) begin
    basis_b[0] <= LAYER_B0[18*sw_layer[8] +: 18];
    basis_b[1] <= LAYER_B1[18*sw_layer[8] +: 18];
    basis_b[2] <= LAYER_B2[18*sw_layer[8] +: 18];
    basis_b[3] <= LAYER_B3[18*sw_layer[8] +: 18];
  end

  fit_mult u_basis0 (
    .clk(clk), .a({2'b00, weighted_distance}), .b(basis_b[0]), .product(basis_product[0]));
  fit_mult u_basis1 (
    .clk(clk), .a({2'b00, weighted_distance}), .b(basis_b[1]), .product(basis_product[1]));
  fit_mult u_basis2 (
    .clk(clk), .a({2'b00, weighted_distance}), .b(basis_b[2]), .product(basis_product[2]));
  fit_mult u_basis3 (
    .clk(clk), .a({2'b00, weighted_distance}), .b(basis_b[3]), .product(basis_product[3]));

  always_ff @(posedge clk) k_stretched <= j_stretched;

  // Stage L: write the terms to the chamber searches, keep the distance
  logic               term_valid [0:1];
  logic [2:0]         term_index;
  logic signed [17:0] term_linear;
  logic [3:0][13:0]   term_basis;
  logic [10:0]        kept_stretched [0:11];

  always_ff @(posedge clk) begin
    term_valid[0] <= sw_valid[10] && sw_layer[10] < 4'(LAYERS / 2);
    term_valid[1] <= sw_valid[10] && sw_layer[10] >= 4'(LAYERS / 2);
    term_index <= sw_layer[10] < 4'(LAYERS / 2) ? 3'(sw_layer[10]) : 3'(sw_layer[10] - 4'(LAYERS / 2));
    term_linear <= 18'(linear_product >>> 12);
    for (int j = 0; j < 4; j++) term_basis[j] <= 14'(basis_product[j] >>> 17);
    if (sw_valid[10]) kept_stretched[sw_layer[10]] <= k_stretched;
    if (rst) begin
      term_valid[0] <= 1'b0;
      term_valid[1] <= 1'b0;
    end
  end

  // Search each chamber twice; round 2 starts when both have done round 1,
  // because each takes the other's round-1 sides
  logic             round_start;
  logic [1:0]       round1_done, round2_done, round1_seen;
  logic             round2_start;
  logic [3:0][15:0] round1_change [0:1];
  logic [1:0]       round1_mirror;
  logic [5:0]       best [0:1];
  logic [11:0]      side;

  assign round_start = state == IDLE && pass2_start;

  // Clear the searches one cycle later, which keeps the sequencer's start
  // decision off their wide clear paths; the first term comes 11 cycles later
  logic walk_clear;

  always_ff @(posedge clk) walk_clear <= rst || round_start;

  always_ff @(posedge clk) begin
    round2_start <= 1'b0;
    if (rst || round_start) round1_seen <= '0;
    else if (&(round1_seen | round1_done)) begin
      round1_seen <= '0;
      round2_start <= 1'b1;
    end else round1_seen <= round1_seen | round1_done;
  end

  for (genvar c = 0; c < 2; c++) begin : g_chamber
    fit_walker u_walker (
      .clk(clk), .rst(rst),
      .pass_start(walk_clear),
      .term_valid(term_valid[c]), .term_index(term_index), .term_linear(term_linear), .term_basis(term_basis),
      .round2_start(round2_start), .offset(round1_change[1 - c]), .offset_negate(round1_mirror[1 - c]),
      .round1_done(round1_done[c]), .round2_done(round2_done[c]), .round1_change(round1_change[c]),
      .round1_mirror(round1_mirror[c]), .best_combination(best[c])
    );
  end

  always_ff @(posedge clk) begin
    if (rst || round_start) chamber_done <= '0;
    else chamber_done <= chamber_done | round2_done;
    if (round2_done[0]) side[5:0] <= best[0];
    if (round2_done[1]) side[11:6] <= best[1];
  end

  // Signed measurement of the chosen side. The store read gets a cycle of
  // its own, because the block RAM output is too slow to feed the adder.
  logic        read_valid, read_side;
  logic [3:0]  read_layer;
  logic [10:0] read_stretched;
  logic        r_valid, r_side;
  logic [3:0]  r_layer;
  logic signed [17:0] r_coord;
  logic [7:0]  r_weight;
  logic [10:0] r_stretched;

  // The distance field of this read is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] rhs_word;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) rhs_word <= store[rhs_slot];

  always_ff @(posedge clk) begin
    read_valid <= rhs_issue;
    read_layer <= rhs_slot;
    read_stretched <= kept_stretched[rhs_slot];
    read_side <= side[rhs_slot];
    r_valid <= read_valid;
    r_layer <= read_layer;
    r_stretched <= read_stretched;
    r_side <= read_side;
    r_coord <= rhs_word[35:18];
    r_weight <= rhs_word[7:0];
    if (rst) begin
      read_valid <= 1'b0;
      r_valid <= 1'b0;
    end
  end

  logic        j2_valid;
  logic [3:0]  j2_layer;
  logic [7:0]  j2_weight;
  logic signed [17:0] j2_coord;
  logic        j2_overflow;
  logic signed [18:0] measured;

  assign measured = r_side ? 19'(r_coord) + 19'(r_stretched) : 19'(r_coord) - 19'(r_stretched);

  always_ff @(posedge clk) begin
    j2_valid <= r_valid;
    j2_layer <= r_layer;
    j2_weight <= r_weight;
    j2_overflow <= 1'b0;
    if (measured[18] != measured[17]) begin
      j2_coord <= measured[18] ? -18'sd131072 : 18'sd131071;
      j2_overflow <= r_valid && r_weight != 8'd0;
    end else
      j2_coord <= 18'(measured);
    if (rst) j2_valid <= 1'b0;
  end

  // Tail: weight the measurement and accumulate the right-hand side
  logic        tail_valid;
  logic [3:0]  tail_layer;
  logic [7:0]  tail_weight;
  logic signed [17:0] tail_coord;
  logic signed [35:0] weighted_product;
  logic signed [17:0] weighted;
  logic        t1_valid, t2_valid;
  logic [3:0]  t1_layer;
  logic signed [35:0] rhs_product [0:3];
  logic signed [26:0] rhs [0:3];

  assign tail_valid = (f1_valid && f1_phase) || j2_valid;
  assign tail_layer = j2_valid ? j2_layer : f1_layer;
  assign tail_weight = j2_valid ? j2_weight : f1_weight;
  assign tail_coord = j2_valid ? j2_coord : f1_coord;

  fit_mult u_weighted (.clk(clk), .a({10'd0, tail_weight}), .b(tail_coord), .product(weighted_product));
  fit_mult u_rhs0 (.clk(clk), .a(weighted), .b(LAYER_A0[18*t1_layer +: 18]), .product(rhs_product[0]));
  fit_mult u_rhs1 (.clk(clk), .a(weighted), .b(LAYER_A1[18*t1_layer +: 18]), .product(rhs_product[1]));
  fit_mult u_rhs2 (.clk(clk), .a(weighted), .b(LAYER_A2[18*t1_layer +: 18]), .product(rhs_product[2]));
  fit_mult u_rhs3 (.clk(clk), .a(weighted), .b(LAYER_A3[18*t1_layer +: 18]), .product(rhs_product[3]));

  always_ff @(posedge clk) begin
    t1_valid <= tail_valid;
    t1_layer <= tail_layer;
    t2_valid <= t1_valid;
    if (rst) begin
      t1_valid <= 1'b0;
      t2_valid <= 1'b0;
    end
  end

  assign weighted = 18'(weighted_product >>> 7);

  // Rhs accumulators start at half of the transfer LSB
  always_ff @(posedge clk) begin
    if (state == IDLE && (pass1_start || pass2_start))
      for (int j = 0; j < 4; j++) rhs[j] <= 27'sd2;
    else if (t2_valid)
      for (int j = 0; j < 4; j++) rhs[j] <= rhs[j] + 27'(rhs_product[j] >>> 12);
  end

  // Flags
  assign overflow_event = f1_overflow || j2_overflow || line_overflow;
  assign overflow_part2 = !f1_overflow;

  // Load the engine
  always_comb begin
    load_data = '0;
    if (load_count == 5'(REG_A33))
      load_data = lane_last;
    else if (load_count < 5'(REG_A33))
      load_data = lane_swap[3'd1 + 3'(load_count[2:1])];
    else if (load_count <= 5'(REG_B3))
      load_data = 25'(rhs[2'(load_count - 5'(REG_B0))] >>> 2);
    else
      load_data = 25'(x_ref) <<< 6;
  end

  assign load_valid = state == LOAD1 || state == LOAD2;
  assign load_reg = load_count;

endmodule
