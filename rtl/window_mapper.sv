// Window mapper. It places each reference's 80x48 window at the prediction
// minus (32, 16), moves it inside the frame, and finds the byte address of
// the window's first row, base + wy * stride + wx. The product is formed by
// shift and add over 13 cycles and wx is added in one more, so a block takes
// 35 cycles.
module window_mapper (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [8:0]            width_blocks,
  input  logic [7:0]            height_blocks,
  input  logic [15:0]           stride,
  input  logic [1:0][39:0]      base,
  output logic                  busy,

  input  logic                  block_valid,
  output logic                  block_ready,
  input  logic [7:0]            block_x,
  input  logic [7:0]            block_y,
  input  logic                  block_last,
  input  logic [1:0][13:0]      predictor_x,
  input  logic [1:0][13:0]      predictor_y,

  output logic                  window_valid,
  input  logic                  window_ready,
  output logic [7:0]            window_block_x,
  output logic [7:0]            window_block_y,
  output logic                  window_last,
  output logic [1:0][13:0]      window_predictor_x,
  output logic [1:0][13:0]      window_predictor_y,
  output logic [1:0][11:0]      window_x,
  output logic [1:0][11:0]      window_y,
  output logic [1:0][39:0]      window_address
);

  logic unit_rst_n;

  // Local copy of the core reset
  reset_stage u_unit_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (unit_rst_n)
  );

  // One-hot states
  localparam logic [5:0] IDLE = 6'b000001;
  localparam logic [5:0] POSITION = 6'b000010;
  localparam logic [5:0] CLAMP = 6'b000100;
  localparam logic [5:0] MULTIPLY = 6'b001000;
  localparam logic [5:0] OFFSET = 6'b010000;
  localparam logic [5:0] ADDRESS = 6'b100000;

  logic [5:0]  state;
  logic        reference;
  logic [3:0]  step;
  logic [11:0] multiplier;
  logic [27:0] product;
  logic        accept;
  logic        record_clk;

  logic [13:0] predictor_column;
  logic [13:0] predictor_row;
  logic [15:0] x_position;
  logic [15:0] y_position;
  logic [15:0] x_placed;
  logic [15:0] y_placed;
  logic [15:0] x_limit;
  logic [15:0] y_limit;
  logic [11:0] x_clamped;
  logic [11:0] y_clamped;
  logic [11:0] current_x;
  logic [27:0] addend;

  assign block_ready = state[0] & ~window_valid;
  assign accept = block_valid & block_ready;
  assign busy = ~state[0] | window_valid;

  // Window origin
  assign predictor_column = reference ? window_predictor_x[1] : window_predictor_x[0];
  assign predictor_row = reference ? window_predictor_y[1] : window_predictor_y[0];
  assign x_position = {4'd0, window_block_x, 4'd0} + {{2{predictor_column[13]}}, predictor_column} - 16'd32;
  assign y_position = {4'd0, window_block_y, 4'd0} + {{2{predictor_row[13]}}, predictor_row} - 16'd16;

  // Clamp
  always_ff @(posedge clk) begin
    if (state[1]) begin
      x_placed <= x_position;
      y_placed <= y_position;
      x_limit <= {3'd0, width_blocks, 4'd0} - 16'd80;
      y_limit <= {4'd0, height_blocks, 4'd0} - 16'd48;
    end
  end

  always_comb begin
    if (x_placed[15]) begin
      x_clamped = 12'd0;
    end else if (x_placed > x_limit) begin
      x_clamped = x_limit[11:0];
    end else begin
      x_clamped = x_placed[11:0];
    end
    if (y_placed[15]) begin
      y_clamped = 12'd0;
    end else if (y_placed > y_limit) begin
      y_clamped = y_limit[11:0];
    end else begin
      y_clamped = y_placed[11:0];
    end
  end

  // Sequence
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      state <= IDLE;
      window_valid <= 1'b0;
      reference <= 1'b0;
      step <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (window_valid && window_ready) begin
            window_valid <= 1'b0;
          end else if (accept) begin
            state <= POSITION;
            reference <= 1'b0;
          end
        end
        POSITION: begin
          state <= CLAMP;
        end
        CLAMP: begin
          state <= MULTIPLY;
          step <= 4'd0;
        end
        MULTIPLY: begin
          step <= step + 4'd1;
          if (step == 4'd12) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          state <= ADDRESS;
        end
        default: begin
          reference <= ~reference;
          if (reference) begin
            state <= IDLE;
            window_valid <= 1'b1;
          end else begin
            state <= POSITION;
          end
        end
      endcase
    end
  end

  // Block fields
  clock_gate u_record_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    window_block_x <= block_x;
    window_block_y <= block_y;
    window_last <= block_last;
    window_predictor_x <= predictor_x;
    window_predictor_y <= predictor_y;
  end

  // Origin and first row address
  for (genvar f = 0; f < 2; f++) begin : g_reference
    logic        origin_clk;
    logic        address_clk;
    logic [11:0] origin_x;
    logic [11:0] origin_y;
    logic [39:0] first_row;

    clock_gate u_origin_gate (
      .clk       (clk),
      .enable    (state[2] && reference == 1'(f)),
      .test_mode (test_mode),
      .gated_clk (origin_clk)
    );

    always_ff @(posedge origin_clk) begin
      origin_x <= x_clamped;
      origin_y <= y_clamped;
    end

    assign window_x[f] = origin_x;
    assign window_y[f] = origin_y;

    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (state[5] && reference == 1'(f)),
      .test_mode (test_mode),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk) begin
      first_row <= base[f] + {12'd0, product};
    end

    assign window_address[f] = first_row;
  end

  // wy * stride + wx, addend chosen a step ahead
  assign current_x = reference ? window_x[1] : window_x[0];

  always_ff @(posedge clk) begin
    if (state[2]) begin
      multiplier <= y_clamped;
      product <= 28'd0;
    end else if (state[3]) begin
      multiplier <= {multiplier[10:0], 1'b0};
      if (step == 4'd12) begin
        addend <= {16'd0, current_x};
      end else if (multiplier[11]) begin
        addend <= {12'd0, stride};
      end else begin
        addend <= 28'd0;
      end
      if (step != 4'd0) begin
        product <= {product[26:0], 1'b0} + addend;
      end
    end else if (state[4]) begin
      product <= product + addend;
    end
  end

endmodule
