// Row aligner. The four bank words of the active buffer are registered as
// they leave the SRAMs, one cycle after the address stage. They are then
// rotated into window order, word j from bank rotate + j, and the span of
// CANDIDATES + 15 samples that starts at the offset within the first word is
// selected.
module row_aligner #(
  parameter int CANDIDATES = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  input  logic                          row_valid,
  input  logic [3:0]                    row_index,
  input  logic                          row_slot,
  input  logic [1:0]                    row_rotate,
  input  logic [2:0]                    row_offset,

  input  logic                          active_buffer,
  input  logic [255:0]                  buffer0_data,
  input  logic [255:0]                  buffer1_data,

  output logic                          span_valid,
  output logic [3:0]                    span_row,
  output logic                          span_slot,
  output logic [(CANDIDATES+15)*8-1:0]  span
);

  localparam int SPAN_BITS = (CANDIDATES + 15) * 8;

  // Row in the SRAM cycle
  logic            read_valid;
  logic [3:0]      read_row;
  logic            read_slot;
  logic [1:0]      read_rotate;
  logic [2:0]      read_offset;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      read_row <= row_index;
      read_slot <= row_slot;
      read_rotate <= row_rotate;
      read_offset <= row_offset;
    end
  end

  // SRAM output register
  logic            bank_clk;
  logic            bank_valid;
  logic [3:0]      bank_row;
  logic            bank_slot;
  logic [1:0]      bank_rotate;
  logic [2:0]      bank_offset;
  logic [255:0]    bank_data;

  clock_gate u_bank_gate (
    .clk       (clk),
    .enable    (read_valid),
    .test_mode (test_mode),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_row <= read_row;
    bank_slot <= read_slot;
    bank_rotate <= read_rotate;
    bank_offset <= read_offset;
    bank_data <= active_buffer ? buffer1_data : buffer0_data;
  end

  // Rotate into window order
  logic            rotate_clk;
  logic            rotate_valid;
  logic [3:0]      rotate_row;
  logic            rotate_slot;
  logic [2:0]      rotate_offset;
  logic [255:0]    rotate_data;

  clock_gate u_rotate_gate (
    .clk       (clk),
    .enable    (bank_valid),
    .test_mode (test_mode),
    .gated_clk (rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_row <= bank_row;
    rotate_slot <= bank_slot;
    rotate_offset <= bank_offset;
    for (int j = 0; j < 4; j++) begin
      rotate_data[64*j +: 64] <= bank_data[64*(2'(bank_rotate + 2'(j))) +: 64];
    end
  end

  // Span select
  logic            span_clk;

  clock_gate u_span_gate (
    .clk       (clk),
    .enable    (rotate_valid),
    .test_mode (test_mode),
    .gated_clk (span_clk)
  );

  always_ff @(posedge span_clk) begin
    span_row <= rotate_row;
    span_slot <= rotate_slot;
    span <= SPAN_BITS'(rotate_data >> (8 * rotate_offset));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      bank_valid <= 1'b0;
      rotate_valid <= 1'b0;
      span_valid <= 1'b0;
    end else begin
      read_valid <= row_valid;
      bank_valid <= read_valid;
      rotate_valid <= bank_valid;
      span_valid <= rotate_valid;
    end
  end

endmodule
