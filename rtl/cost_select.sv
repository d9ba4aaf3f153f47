// Cost and selection. While a group is read, a small pipeline works out the
// motion-vector cost of its candidates, one a cycle. When the group's SADs
// are complete the costs are added and compared with the running best, and
// the next cycle compares the candidates with each other and folds the
// group's best into the running best.
module cost_select #(
  parameter int CANDIDATES = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  input  logic                       search_init,
  input  logic [7:0]                 lambda,
  input  logic [29:0]                predictor_x,
  input  logic [29:0]                predictor_y,

  input  logic                       group_issue,
  input  logic                       group_ref,
  input  logic                       group_slot,
  input  logic [6:0]                 group_x0,
  input  logic [5:0]                 group_y,
  input  logic                       group_last,
  input  logic                       group_far,

  input  logic                       sad_valid,
  input  logic                       sad_slot,
  input  logic [CANDIDATES*16-1:0]   sad,

  output logic                       fold_valid,
  output logic                       fold_ref,
  output logic                       fold_replaced,
  output logic                       fold_last,
  output logic                       fold_far,
  // Running best of the folded reference
  output logic [6:0]                 fold_x,
  output logic [5:0]                 fold_y,
  output logic [13:0]                best_x,
  output logic [11:0]                best_y,
  output logic [33:0]                best_cost,
  output logic [25:0]                best_motion
);

  localparam int MOTION_START = 5;

  // bits(d) of the search program is 2 n + 1, n being the bit length of |d|,
  // so the motion cost is 2 lambda (nx + ny + 1).
  function automatic logic [3:0] bit_length(logic [14:0] value);
    logic [3:0] length;
    length = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (value[i]) begin
        length = 4'(i + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [14:0] magnitude(logic [14:0] value);
    return value[14] ? 15'd0 - value : value;
  endfunction

  // The cost is lower when best minus cost minus one is not negative. One
  // three-operand sum avoids an adder followed by a comparator.
  function automatic logic lower(logic [15:0] sad_value, logic [12:0] motion_value, logic [16:0] best);
    return 19'(best) - 19'(sad_value) - {5'd0, motion_value, 1'b0} - 19'd1 < 19'h40000;
  endfunction

  // Group slots
  logic [1:0] slot_ref;
  logic [6:0] slot_x0 [2];
  logic [5:0] slot_y [2];
  logic [1:0] slot_last;
  logic [1:0] slot_far;

  always_ff @(posedge clk) begin
    if (group_issue) begin
      slot_ref[group_slot] <= group_ref;
      slot_x0[group_slot] <= group_x0;
      slot_y[group_slot] <= group_y;
      slot_last[group_slot] <= group_last;
      slot_far[group_slot] <= group_far;
    end
  end

  // Motion cost, one candidate a cycle. Counting from the address cycle of a
  // group's first row, its values are shifted in at cycles MOTION_START + 3 to
  // MOTION_START + CANDIDATES + 2. That is after the previous group's fold (its
  // cycle 23, so at least our cycle 7) and before our own cost cycle 22, so
  // one register serves both groups in flight.
  logic        step_active;
  logic [4:0]  step_count;
  logic        step_busy;
  logic [6:0]  step_x;
  logic [5:0]  step_y;
  logic [14:0] step_predictor_x;
  logic [14:0] step_predictor_y;
  logic        difference_valid;
  logic [14:0] difference_x;
  logic [14:0] difference_y;
  logic        magnitude_valid;
  logic [14:0] magnitude_x;
  logic [14:0] magnitude_y;
  logic        length_valid;
  logic [4:0]  length_sum;

  assign step_busy = step_active && step_count >= 5'(MOTION_START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      difference_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      length_valid <= 1'b0;
    end else begin
      if (group_issue) begin
        step_active <= 1'b1;
      end else if (step_count == 5'(MOTION_START + CANDIDATES - 1)) begin
        step_active <= 1'b0;
      end
      difference_valid <= step_busy;
      magnitude_valid <= difference_valid;
      length_valid <= magnitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (group_issue) begin
      step_count <= 5'd0;
      step_x <= group_x0;
      step_y <= group_y;
      step_predictor_x <= predictor_x[15*group_ref +: 15];
      step_predictor_y <= predictor_y[15*group_ref +: 15];
    end else if (step_active) begin
      step_count <= step_count + 5'd1;
      if (step_busy) begin
        step_x <= step_x + 7'd1;
      end
    end

    if (step_busy) begin
      difference_x <= 15'(step_x) - step_predictor_x;
      difference_y <= 15'(step_y) - step_predictor_y;
    end

    if (difference_valid) begin
      magnitude_x <= magnitude(difference_x);
      magnitude_y <= magnitude(difference_y);
    end

    if (magnitude_valid) begin
      length_sum <= 5'(bit_length(magnitude_x)) + 5'(bit_length(magnitude_y)) + 5'd1;
    end
  end

  // Candidate i ends up in entry i; twice the value is added to the SAD
  logic                       motion_clk;
  logic [CANDIDATES*13-1:0]   motion;

  clock_gate u_motion_gate (
    .clk       (clk),
    .enable    (length_valid),
    .test_mode (test_mode),
    .gated_clk (motion_clk)
  );

  always_ff @(posedge motion_clk) begin
    motion <= {13'(lambda) * 13'(length_sum), motion[CANDIDATES*13-1:13]};
  end

  // Cost cycle, with each cost compared with the running best
  logic                       cost_clk;
  logic                       cost_valid;
  logic                       cost_slot;
  logic [CANDIDATES*17-1:0]   cost;
  logic [CANDIDATES-1:0]      below_best;
  logic [1:0]                 best_valid;
  logic                       sad_ref;
  logic [16:0]                sad_best;

  assign sad_ref = slot_ref[sad_slot];
  assign sad_best = best_cost[17*sad_ref +: 17];

  clock_gate u_cost_gate (
    .clk       (clk),
    .enable    (sad_valid),
    .test_mode (test_mode),
    .gated_clk (cost_clk)
  );

  always_ff @(posedge cost_clk) begin
    cost_slot <= sad_slot;
    for (int i = 0; i < CANDIDATES; i++) begin
      cost[17*i +: 17] <= 17'(sad[16*i +: 16]) + {3'd0, motion[13*i +: 13], 1'b0};
      below_best[i] <= !best_valid[sad_ref] || lower(sad[16*i +: 16], motion[13*i +: 13], sad_best);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sad_valid;
    end
  end

  // Group best folded into the running best. Candidate i wins when it is
  // below the running best, no higher than every later candidate and below
  // every earlier one.
  logic                             select_ref;
  logic [CANDIDATES*CANDIDATES-1:0] no_higher;
  logic [CANDIDATES-1:0]            win;
  logic                             replaced;
  logic [16:0]                      win_cost;
  logic [12:0]                      win_motion;
  logic [6:0]                       win_x;
  logic [16:0]                      ref_cost [2];
  logic [12:0]                      ref_motion [2];
  logic [6:0]                       ref_x [2];
  logic [5:0]                       ref_y [2];

  assign select_ref = slot_ref[cost_slot];

  always_comb begin
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        no_higher[CANDIDATES*i+j] = i < j ? cost[17*i +: 17] <= cost[17*j +: 17] : 1'b0;
      end
    end

    for (int i = 0; i < CANDIDATES; i++) begin
      win[i] = below_best[i];
      for (int j = 0; j < CANDIDATES; j++) begin
        if (j > i) begin
          win[i] = win[i] && no_higher[CANDIDATES*i+j];
        end
        if (j < i) begin
          win[i] = win[i] && !no_higher[CANDIDATES*j+i];
        end
      end
    end
    replaced = win != '0;

    // At most one candidate wins, so the selection is an AND-OR
    win_cost = '0;
    win_motion = '0;
    win_x = '0;
    for (int i = 0; i < CANDIDATES; i++) begin
      win_cost = win_cost | (cost[17*i +: 17] & {17{win[i]}});
      win_motion = win_motion | (motion[13*i +: 13] & {13{win[i]}});
      win_x = win_x | ((slot_x0[cost_slot] + 7'(i)) & {7{win[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_valid <= 2'b00;
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= cost_valid;
      if (search_init) begin
        best_valid <= 2'b00;
      end else if (cost_valid && replaced) begin
        best_valid[select_ref] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      fold_ref <= select_ref;
      fold_replaced <= replaced;
      fold_last <= slot_last[cost_slot];
      fold_far <= slot_far[cost_slot];
      fold_x <= replaced ? win_x : best_x[7*select_ref +: 7];
      fold_y <= replaced ? slot_y[cost_slot] : best_y[6*select_ref +: 6];
    end
    if (cost_valid && replaced) begin
      ref_cost[select_ref] <= win_cost;
      ref_motion[select_ref] <= win_motion;
      ref_x[select_ref] <= win_x;
      ref_y[select_ref] <= slot_y[cost_slot];
    end
  end

  // Running best of each reference. These are arrays because Yosys's
  // SystemVerilog reader loses a write to a part-select with a variable
  // offset, and the sign-off reads the RTL through it.
  assign best_cost = {ref_cost[1], ref_cost[0]};
  assign best_motion = {ref_motion[1], ref_motion[0]};
  assign best_x = {ref_x[1], ref_x[0]};
  assign best_y = {ref_y[1], ref_y[0]};

endmodule
