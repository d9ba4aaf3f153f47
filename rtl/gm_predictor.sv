// Global-motion predictor. For each block of the frame, in raster order, it
// evaluates the affine model of both references at the block centre and
// rounds to integer samples. One 46-bit adder forms A1 * cx + A2 * cy by
// shift and add, most significant bit first, in 21 cycles for each of the
// four components, so a block takes 84 cycles.
module gm_predictor (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  frame_start,
  input  logic [8:0]            width_blocks,
  input  logic [7:0]            height_blocks,
  input  logic [1:0][5:0][31:0] affine,
  output logic                  busy,

  output logic                  block_valid,
  input  logic                  block_ready,
  output logic [7:0]            block_x,
  output logic [7:0]            block_y,
  output logic                  block_last,
  output logic [1:0][13:0]      predictor_x,
  output logic [1:0][13:0]      predictor_y
);

  logic unit_rst_n;

  // Local copy of the core reset
  reset_stage u_unit_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (unit_rst_n)
  );

  localparam logic [4:0] OFFSET_STEP = 5'd19;
  localparam logic [4:0] ROUND_STEP = 5'd20;

  logic        running;
  logic        computing;
  logic [4:0]  step;
  logic [1:0]  component;
  logic [7:0]  column_bits;
  logic [8:0]  row_bits;
  logic [45:0] accumulator;

  logic        next_odd;
  logic        next_offset;
  logic        next_bit;
  logic        next_term;
  logic [383:0] affine_flat;
  logic [31:0] offset_term;
  logic [31:0] column_term;
  logic [31:0] row_term;
  logic [31:0] term_next;
  logic [31:0] term;
  logic        offset_phase;
  logic [45:0] addend_a;
  logic [45:0] addend_b;
  logic [13:0] rounded;
  logic        handoff;
  logic [3:0]  result_clk;

  assign computing = running & ~block_valid;
  assign handoff = block_valid & block_ready;
  assign busy = running | block_valid;

  // The centre is 8 (2 bx + 1, 2 by + 1), so the multiplier bits are
  // {bx, 1} and {by, 1}. Odd steps double and add A1 or 0, even steps add A2
  // or 0. The accumulator starts at 8, which nine doublings and the final
  // times 8 turn into the 2^15 rounding term. Terms are picked a step ahead.
  assign next_odd = ~step[0];
  assign next_offset = step == OFFSET_STEP - 5'd1;
  assign next_bit = (step == 5'd0) ? block_x[7] : (next_odd ? column_bits[7] : row_bits[8]);
  assign next_term = next_bit & (step < OFFSET_STEP - 5'd1);

  // Terms of the current component, A0 to A2 for x and A3 to A5 for y
  assign affine_flat = affine;

  always_comb begin
    offset_term = '0;
    column_term = '0;
    row_term = '0;
    for (int c = 0; c < 4; c++) begin
      offset_term = offset_term | (affine_flat[96 * c +: 32] & {32{component == 2'(c)}});
      column_term = column_term | (affine_flat[96 * c + 32 +: 32] & {32{component == 2'(c)}});
      row_term = row_term | (affine_flat[96 * c + 64 +: 32] & {32{component == 2'(c)}});
    end
  end

  assign term_next = (offset_term & {32{next_offset}}) | (column_term & {32{next_term & next_odd}}) | (row_term & {32{next_term & ~next_odd}});

  always_comb begin
    if (offset_phase) begin
      addend_a = {accumulator[42:0], 3'b000};
    end else if (step[0]) begin
      addend_a = {accumulator[44:0], 1'b0};
    end else begin
      addend_a = accumulator;
    end
  end

  assign addend_b = {{14{term[31]}}, term};

  // Shift and saturate
  always_comb begin
    if (accumulator[45:29] == {17{accumulator[29]}}) begin
      rounded = accumulator[29:16];
    end else if (accumulator[45]) begin
      rounded = 14'h2000;
    end else begin
      rounded = 14'h1fff;
    end
  end

  // Block sequence
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      running <= 1'b0;
      block_valid <= 1'b0;
      step <= 5'd0;
      component <= 2'd0;
      block_x <= 8'd0;
      block_y <= 8'd0;
    end else begin
      if (frame_start) begin
        running <= 1'b1;
        block_x <= 8'd0;
        block_y <= 8'd0;
        step <= 5'd0;
        component <= 2'd0;
      end else if (computing) begin
        if (step == ROUND_STEP) begin
          step <= 5'd0;
          component <= component + 2'd1;
          if (component == 2'd3) begin
            block_valid <= 1'b1;
          end
        end else begin
          step <= step + 5'd1;
        end
      end

      if (handoff) begin
        block_valid <= 1'b0;
        if (block_last) begin
          running <= 1'b0;
        end else if ({1'b0, block_x} == width_blocks - 9'd1) begin
          block_x <= 8'd0;
          block_y <= block_y + 8'd1;
        end else begin
          block_x <= block_x + 8'd1;
        end
      end
    end
  end

  assign block_last = ({1'b0, block_x} == width_blocks - 9'd1) & (block_y == height_blocks - 8'd1);

  // Multiply and accumulate
  always_ff @(posedge clk) begin
    if (computing) begin
      term <= term_next;
      offset_phase <= next_offset;
      if (step == 5'd0) begin
        accumulator <= 46'd8;
        column_bits <= {block_x[6:0], 1'b1};
        row_bits <= {block_y, 1'b1};
      end else if (step != ROUND_STEP) begin
        accumulator <= addend_a + addend_b;
        if (!step[0]) begin
          column_bits <= {column_bits[6:0], 1'b0};
          row_bits <= {row_bits[7:0], 1'b0};
        end
      end
    end
  end

  // Results
  for (genvar c = 0; c < 4; c++) begin : g_result
    logic [13:0] result;

    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (computing && step == ROUND_STEP && component == 2'(c)),
      .test_mode (test_mode),
      .gated_clk (result_clk[c])
    );

    always_ff @(posedge result_clk[c]) begin
      result <= rounded;
    end

    if (c % 2 == 0) begin : g_x
      assign predictor_x[c / 2] = result;
    end else begin : g_y
      assign predictor_y[c / 2] = result;
    end
  end

endmodule
