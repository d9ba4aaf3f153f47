// Search-pattern sequencer. Each reference walks its program as stages of
// independent points, and a shared two-cycle generator turns the points of a
// stage into groups ahead of time. The issue logic alternates the groups of
// the two references and streams one window row a cycle to the four banks.
// When the last group of a stage is folded, the first group of the next stage
// is placed in the same cycle, so a dependent group is read 11 cycles after
// the last row it depends on.
module search_sequencer #(
  parameter int CANDIDATES = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             swap,
  input  logic             result_empty,
  output logic             search_idle,
  output logic             search_init,
  output logic             search_done,

  input  logic [25:0]      zero_x,
  input  logic [25:0]      zero_y,
  input  logic [29:0]      predictor_x,
  input  logic [29:0]      predictor_y,

  input  logic             fold_valid,
  input  logic             fold_ref,
  input  logic             fold_replaced,
  input  logic             fold_last,
  input  logic             fold_far,
  input  logic [6:0]       fold_x,
  input  logic [5:0]       fold_y,

  output logic             group_issue,
  output logic             group_ref,
  output logic             group_slot,
  output logic [6:0]       group_x0,
  output logic [5:0]       group_y,
  output logic             group_last,
  output logic             group_far,

  output logic             row_valid,
  output logic [3:0]       row_index,
  output logic             row_slot,
  output logic [1:0]       row_rotate,
  output logic [2:0]       row_offset,
  output logic [3:0]       bank_read,
  output logic [31:0]      bank_address
);

  localparam int HALF = CANDIDATES / 2;
  localparam int X0_MAX = 65 - CANDIDATES;
  localparam int RASTER_COLUMNS = (64 + CANDIDATES) / CANDIDATES > 9 ? 9 : (64 + CANDIDATES) / CANDIDATES;

  localparam logic [2:0] STAGE_START = 3'd0;
  localparam logic [2:0] STAGE_EXPAND = 3'd1;
  localparam logic [2:0] STAGE_RASTER = 3'd2;
  localparam logic [2:0] STAGE_REFINE = 3'd3;
  localparam logic [2:0] STAGE_DONE = 3'd4;

  // Point tables in program order. Expansion points 0 to 11 are the rings
  // of four at distances 1, 2 and 4, and 12 to 27 the rings of eight at 8
  // and 16.
  function automatic int expand_dx(int index);
    case (index)
      1: return -1;
      2: return 1;
      5: return -2;
      6: return 2;
      9: return -4;
      10: return 4;
      13: return -4;
      14: return 4;
      15: return -8;
      16: return 8;
      17: return -4;
      18: return 4;
      21: return -8;
      22: return 8;
      23: return -16;
      24: return 16;
      25: return -8;
      26: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic int expand_dy(int index);
    case (index)
      0: return -1;
      3: return 1;
      4: return -2;
      7: return 2;
      8: return -4;
      11: return 4;
      12: return -8;
      13: return -4;
      14: return -4;
      17: return 4;
      18: return 4;
      19: return 8;
      20: return -16;
      21: return -8;
      22: return -8;
      25: return 8;
      26: return 8;
      27: return 16;
      default: return 0;
    endcase
  endfunction

  function automatic int refine_dx(int index);
    case (index)
      2: return -HALF;
      3: return CANDIDATES - HALF;
      default: return 0;
    endcase
  endfunction

  function automatic int refine_dy(int index);
    case (index)
      0: return -2;
      1: return -1;
      4: return 1;
      5: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic logic point_inside(logic [6:0] cx, logic [5:0] cy, int dx, int dy);
    int x;
    int y;
    x = int'(cx) + dx;
    y = int'(cy) + dy;
    return x >= 0 && x <= 64 && y >= 0 && y <= 32;
  endfunction

  function automatic logic [27:0] expand_mask(logic [6:0] cx, logic [5:0] cy);
    logic [27:0] mask;
    for (int i = 0; i < 28; i++) begin
      mask[i] = point_inside(cx, cy, expand_dx(i), expand_dy(i));
    end
    return mask;
  endfunction

  function automatic logic [27:0] refine_mask(logic [6:0] cx, logic [5:0] cy);
    logic [27:0] mask;
    mask = '0;
    for (int i = 0; i < 6; i++) begin
      mask[i] = point_inside(cx, cy, refine_dx(i), refine_dy(i));
    end
    return mask;
  endfunction

  // Lowest set bit
  function automatic logic [27:0] first_bit(logic [27:0] mask);
    logic [27:0] first;
    first[0] = mask[0];
    for (int i = 1; i < 28; i++) begin
      first[i] = mask[i] && (mask & ((28'd1 << i) - 28'd1)) == '0;
    end
    return first;
  endfunction

  // Group origin for a point: x0 = clamp(x - H, 0, 65 - C)
  function automatic logic [6:0] clamp_origin(logic [6:0] x);
    if (int'(x) < HALF) begin
      return 7'd0;
    end
    if (int'(x) > X0_MAX + HALF) begin
      return 7'(X0_MAX);
    end
    return x - 7'(HALF);
  endfunction

  // The same for the point offset samples right of x, with the limits
  // compared on x so that they do not wait for the sum
  function automatic logic [6:0] offset_origin(logic [6:0] x, int offset);
    if (int'(x) + offset < HALF) begin
      return 7'd0;
    end
    if (int'(x) + offset > X0_MAX + HALF) begin
      return 7'(X0_MAX);
    end
    return 7'(int'(x) + offset - HALF);
  endfunction

  // Per-reference program state

  logic        searching;
  logic        initializing;
  logic [2:0]  stage [2];
  logic [27:0] mask [2];
  logic [6:0]  centre_x [2];
  logic [5:0]  centre_y [2];
  logic [1:0]  round [2];
  logic [1:0]  far;
  logic [1:0]  moved;
  logic [3:0]  raster_row [2];
  logic [3:0]  raster_column [2];
  logic [6:0]  raster_x0 [2];
  logic [1:0]  more;

  // Next group of each reference
  logic [1:0]  next_valid;
  logic [6:0]  next_x0 [2];
  logic [5:0]  next_y [2];
  logic [1:0]  next_last;
  logic [1:0]  next_far;

  // Generator point, a base and an offset
  logic        point_valid;
  logic        point_ref;
  logic [6:0]  point_base_x;
  logic [5:0]  point_base_y;
  logic [5:0]  point_dx;
  logic [5:0]  point_dy;
  logic        point_far;

  assign search_idle = !searching && !initializing;
  assign search_init = initializing;
  assign search_done = searching && stage[0] == STAGE_DONE && stage[1] == STAGE_DONE && result_empty;

  // Start points
  logic [6:0] start_x [2];
  logic [5:0] start_y [2];
  logic [6:0] zero_point_x [2];
  logic [5:0] zero_point_y [2];
  logic [1:0] zero_inside;

  for (genvar f = 0; f < 2; f++) begin : g_start
    logic signed [14:0] px;
    logic signed [14:0] py;
    logic signed [12:0] zx;
    logic signed [12:0] zy;

    assign px = predictor_x[15*f +: 15];
    assign py = predictor_y[15*f +: 15];
    assign zx = zero_x[13*f +: 13];
    assign zy = zero_y[13*f +: 13];
    assign start_x[f] = px < 0 ? 7'd0 : px > 64 ? 7'd64 : px[6:0];
    assign start_y[f] = py < 0 ? 6'd0 : py > 32 ? 6'd32 : py[5:0];
    assign zero_point_x[f] = zx[6:0];
    assign zero_point_y[f] = zy[5:0];
    assign zero_inside[f] = zx >= 0 && zx <= 64 && zy >= 0 && zy <= 32;
  end

  // Generator, first cycle: pick a reference and the next point of its stage
  logic [1:0]  generate_ready;
  logic        generate_pick;
  logic        generate_ref;
  logic        generate_toggle;
  logic [6:0]  generate_base_x;
  logic [5:0]  generate_base_y;
  logic [5:0]  generate_dx;
  logic [5:0]  generate_dy;
  logic        generate_far;

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      generate_ready[f] = searching && more[f] && !next_valid[f] && !(point_valid && point_ref == 1'(f));
    end
  end

  assign generate_pick = generate_ready != 2'b00;
  assign generate_ref = generate_ready == 2'b11 ? generate_toggle : generate_ready[1];

  // Both references are worked out in parallel and the picked one is taken
  logic [27:0] select_rest [2];
  logic [6:0]  select_base_x [2];
  logic [5:0]  select_base_y [2];
  logic [5:0]  select_dx [2];
  logic [5:0]  select_dy [2];
  logic [1:0]  select_far;

  for (genvar f = 0; f < 2; f++) begin : g_select
    logic [27:0] first;
    logic        first_start;
    logic        first_far;

    assign first = first_bit(mask[f]);
    assign first_start = first[0];
    assign first_far = first[27:12] != '0;

    always_comb begin
      int dx;
      int dy;

      select_rest[f] = mask[f] & ~first;
      select_base_x[f] = centre_x[f];
      select_base_y[f] = centre_y[f];
      dx = 0;
      dy = 0;
      select_far[f] = 1'b0;

      case (stage[f])
        STAGE_START: begin
          if (first_start) begin
            select_base_x[f] = start_x[f];
            select_base_y[f] = start_y[f];
          end else begin
            select_base_x[f] = zero_point_x[f];
            select_base_y[f] = zero_point_y[f];
          end
        end
        STAGE_EXPAND: begin
          for (int i = 0; i < 28; i++) begin
            dx = dx | (first[i] ? expand_dx(i) : 0);
            dy = dy | (first[i] ? expand_dy(i) : 0);
          end
          select_far[f] = first_far;
        end
        STAGE_REFINE: begin
          for (int i = 0; i < 6; i++) begin
            dx = dx | (first[i] ? refine_dx(i) : 0);
            dy = dy | (first[i] ? refine_dy(i) : 0);
          end
        end
        default: begin
          select_base_x[f] = raster_x0[f];
          select_base_y[f] = {raster_row[f], 2'b00};
          dx = HALF;
        end
      endcase
      select_dx[f] = 6'(dx);
      select_dy[f] = 6'(dy);
    end
  end

  assign generate_base_x = select_base_x[generate_ref];
  assign generate_base_y = select_base_y[generate_ref];
  assign generate_dx = select_dx[generate_ref];
  assign generate_dy = select_dy[generate_ref];
  assign generate_far = select_far[generate_ref];

  // Generator, second cycle: place the group. The stage state was advanced
  // at the first cycle, so a stage without more points marks the last group.
  logic [6:0] place_x;
  logic [5:0] place_y;
  logic [6:0] place_x0;
  logic       place_last;

  assign place_last = !more[point_ref];
  assign place_x = point_base_x + {point_dx[5], point_dx};
  assign place_y = point_base_y + point_dy;
  assign place_x0 = clamp_origin(place_x);

  // Stage decision at the fold of a group
  logic [2:0]  fold_stage;
  logic        far_effective;
  logic        moved_effective;
  logic [2:0]  decided_stage;

  always_comb begin
    fold_stage = stage[fold_ref];
    far_effective = fold_stage == STAGE_EXPAND && fold_replaced ? fold_far : far[fold_ref];
    moved_effective = moved[fold_ref] || (fold_stage == STAGE_REFINE && fold_replaced);
    case (fold_stage)
      STAGE_START: decided_stage = STAGE_EXPAND;
      STAGE_EXPAND: decided_stage = far_effective ? STAGE_RASTER : STAGE_REFINE;
      STAGE_RASTER: decided_stage = STAGE_REFINE;
      default: decided_stage = moved_effective && round[fold_ref] != 2'd3 ? STAGE_REFINE : STAGE_DONE;
    endcase
  end

  // First group of the new stage, placed in the decision cycle. Its point is
  // the first valid one of (0, -1), (-1, 0), (1, 0) for an expansion and of
  // (0, -2), (0, -1), (-H, 0), (C - H, 0) for a refinement round; one of
  // these is always inside. Every candidate origin is worked out in parallel.
  logic        above_1;
  logic        above_2;
  logic        right_of_1;
  logic        right_of_half;
  logic [6:0]  origin_same;
  logic [6:0]  origin_left;
  logic [6:0]  origin_right;
  logic [6:0]  origin_half_left;
  logic [6:0]  origin_half_right;
  logic [27:0] expand_rest;
  logic [27:0] refine_rest;
  logic [6:0]  expand_x0;
  logic [5:0]  expand_y;
  logic [6:0]  refine_x0;
  logic [5:0]  refine_y;
  logic [27:0] decided_mask;
  logic [6:0]  decided_x0;
  logic [5:0]  decided_y;

  assign above_1 = fold_y >= 6'd1;
  assign above_2 = fold_y >= 6'd2;
  assign right_of_1 = fold_x >= 7'd1;
  assign right_of_half = int'(fold_x) >= HALF;
  assign origin_same = offset_origin(fold_x, 0);
  assign origin_left = offset_origin(fold_x, -1);
  assign origin_right = offset_origin(fold_x, 1);
  assign origin_half_left = offset_origin(fold_x, -HALF);
  assign origin_half_right = offset_origin(fold_x, CANDIDATES - HALF);

  always_comb begin
    expand_rest = expand_mask(fold_x, fold_y);
    if (above_1) begin
      expand_x0 = origin_same;
      expand_y = fold_y - 6'd1;
      expand_rest[0] = 1'b0;
    end else if (right_of_1) begin
      expand_x0 = origin_left;
      expand_y = fold_y;
      expand_rest[1] = 1'b0;
    end else begin
      expand_x0 = origin_right;
      expand_y = fold_y;
      expand_rest[2] = 1'b0;
    end

    refine_rest = refine_mask(fold_x, fold_y);
    if (above_2) begin
      refine_x0 = origin_same;
      refine_y = fold_y - 6'd2;
      refine_rest[0] = 1'b0;
    end else if (above_1) begin
      refine_x0 = origin_same;
      refine_y = fold_y - 6'd1;
      refine_rest[1] = 1'b0;
    end else if (right_of_half) begin
      refine_x0 = origin_half_left;
      refine_y = fold_y;
      refine_rest[2] = 1'b0;
    end else begin
      refine_x0 = origin_half_right;
      refine_y = fold_y;
      refine_rest[3] = 1'b0;
    end

    case (decided_stage)
      STAGE_EXPAND: begin
        decided_mask = expand_rest;
        decided_x0 = expand_x0;
        decided_y = expand_y;
      end
      STAGE_REFINE: begin
        decided_mask = refine_rest;
        decided_x0 = refine_x0;
        decided_y = refine_y;
      end
      default: begin
        decided_mask = '0;
        decided_x0 = 7'd0;
        decided_y = 6'd0;
      end
    endcase
  end

  // Issue and address stage
  logic            address_valid;
  logic [3:0]      address_row;
  logic            address_ref;
  logic            address_slot;
  logic [8:0]      address_line;
  logic [2:0]      address_offset;
  logic            issue_toggle;
  logic            last_issued_ref;
  logic            continue_group;
  logic [1:0]      issue_ready;
  logic            issue;
  logic            issue_ref;
  logic [8:0]      line_next;
  logic [2:0]      offset_next;
  logic            ref_next;
  logic            valid_next;
  logic            three_words;
  logic [2:0]      issue_word;
  logic [2:0]      issue_offset;

  assign continue_group = address_valid && address_row != 4'd15;
  assign issue_ready = searching ? next_valid : 2'b00;
  assign issue = !continue_group && issue_ready != 2'b00;
  assign issue_ref = issue_ready == 2'b11 ? !last_issued_ref : issue_ready[1];

  assign group_issue = issue;
  assign group_ref = issue_ref;
  assign group_slot = issue_toggle;
  assign group_x0 = next_x0[issue_ref];
  assign issue_word = group_x0[5:3];
  assign issue_offset = group_x0[2:0];
  assign group_y = next_y[issue_ref];
  assign group_last = next_last[issue_ref];
  assign group_far = next_far[issue_ref];

  // Line is the linear window word of the span's first word
  always_comb begin
    if (continue_group) begin
      line_next = address_line + 9'd10;
      offset_next = address_offset;
      ref_next = address_ref;
    end else begin
      line_next = 9'(10 * int'(group_y)) + {6'd0, issue_word};
      offset_next = issue_offset;
      ref_next = issue_ref;
    end
    valid_next = continue_group || issue;
    three_words = int'(offset_next) + CANDIDATES + 14 < 24;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      bank_read <= 4'd0;
      issue_toggle <= 1'b0;
      last_issued_ref <= 1'b1;
    end else begin
      address_valid <= valid_next;
      for (int b = 0; b < 4; b++) begin
        bank_read[b] <= valid_next && !(three_words && 2'(line_next[1:0] + 2'd3) == 2'(b));
      end
      if (issue) begin
        issue_toggle <= !issue_toggle;
        last_issued_ref <= issue_ref;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_next) begin
      address_row <= continue_group ? address_row + 4'd1 : 4'd0;
      address_line <= line_next;
      address_offset <= offset_next;
      address_ref <= ref_next;
      if (issue) begin
        address_slot <= issue_toggle;
      end
      for (int b = 0; b < 4; b++) begin
        bank_address[8*b +: 8] <= {ref_next, 7'((10'(line_next) + 10'd3 - 10'(b)) >> 2)};
      end
    end
  end

  assign row_valid = address_valid;
  assign row_index = address_row;
  assign row_slot = address_slot;
  assign row_rotate = address_line[1:0];
  assign row_offset = address_offset;

  // Program state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      searching <= 1'b0;
      initializing <= 1'b0;
      generate_toggle <= 1'b0;
      point_valid <= 1'b0;
      for (int f = 0; f < 2; f++) begin
        stage[f] <= STAGE_DONE;
        next_valid[f] <= 1'b0;
      end
    end else begin
      if (swap) begin
        initializing <= 1'b1;
      end
      if (initializing) begin
        initializing <= 1'b0;
        searching <= 1'b1;
      end
      if (search_done) begin
        searching <= 1'b0;
      end

      point_valid <= generate_pick;
      if (generate_pick) begin
        generate_toggle <= !generate_ref;
      end

      for (int f = 0; f < 2; f++) begin
        if (initializing) begin
          stage[f] <= STAGE_START;
          next_valid[f] <= 1'b0;
        end

        if (point_valid && point_ref == 1'(f)) begin
          next_valid[f] <= 1'b1;
        end

        if (issue && issue_ref == 1'(f)) begin
          next_valid[f] <= 1'b0;
        end

        if (fold_valid && fold_ref == 1'(f) && fold_last) begin
          stage[f] <= decided_stage;
          if (decided_stage != STAGE_DONE) begin
            next_valid[f] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generate_pick) begin
      point_ref <= generate_ref;
      point_base_x <= generate_base_x;
      point_base_y <= generate_base_y;
      point_dx <= generate_dx;
      point_dy <= generate_dy;
      point_far <= generate_far;
    end

    for (int f = 0; f < 2; f++) begin
      if (initializing) begin
        mask[f] <= {26'd0, zero_inside[f], 1'b1};
        more[f] <= 1'b1;
        far[f] <= 1'b0;
        moved[f] <= 1'b0;
        round[f] <= 2'd0;
      end

      if (generate_pick && generate_ref == 1'(f)) begin
        if (stage[f] == STAGE_RASTER) begin
          if (raster_column[f] == 4'(RASTER_COLUMNS - 1)) begin
            raster_column[f] <= 4'd0;
            raster_x0[f] <= 7'd0;
            raster_row[f] <= raster_row[f] + 4'd1;
            more[f] <= raster_row[f] != 4'd8;
          end else begin
            raster_column[f] <= raster_column[f] + 4'd1;
            raster_x0[f] <= int'(raster_x0[f]) + CANDIDATES > X0_MAX ? 7'(X0_MAX)
                                                                     : raster_x0[f] + 7'(CANDIDATES);
          end
        end else begin
          mask[f] <= select_rest[f];
          more[f] <= select_rest[f] != '0;
        end
      end

      if (point_valid && point_ref == 1'(f)) begin
        next_x0[f] <= place_x0;
        next_y[f] <= place_y;
        next_last[f] <= place_last;
        next_far[f] <= point_far;
      end

      if (fold_valid && fold_ref == 1'(f)) begin
        far[f] <= far_effective;
        moved[f] <= moved_effective;
        if (fold_last) begin
          centre_x[f] <= fold_x;
          centre_y[f] <= fold_y;
          mask[f] <= decided_mask;
          // A new stage always has points after its first
          more[f] <= decided_stage != STAGE_DONE;
          next_x0[f] <= decided_x0;
          next_y[f] <= decided_y;
          next_last[f] <= 1'b0;
          next_far[f] <= 1'b0;
          if (decided_stage == STAGE_EXPAND) begin
            far[f] <= 1'b0;
          end
          if (decided_stage == STAGE_REFINE) begin
            moved[f] <= 1'b0;
            round[f] <= fold_stage == STAGE_REFINE ? round[f] + 2'd1 : 2'd0;
          end
          if (decided_stage == STAGE_RASTER) begin
            raster_row[f] <= 4'd0;
            raster_column[f] <= 4'd1;
            raster_x0[f] <= 7'(CANDIDATES);
          end
        end
      end
    end
  end

  // Every read stays inside the window of its reference, checked from the
  // first reset on. Before it, a simulation that starts every register at a
  // random value (the sign-off's gate-level run of the top, whose netlist
  // drives this reset from a register) has rst_n high over random state.
  // The flag drives nothing but the checks, so synthesis removes it.
  logic checks_armed = 1'b0;
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          assert (bank_address[8*b +: 7] <= 7'd119 && bank_address[8*b+7] == address_ref);
        end
      end
      if (group_issue) begin
        assert (int'(group_x0) <= X0_MAX && group_y <= 6'd32);
      end
    end
  end

endmodule
