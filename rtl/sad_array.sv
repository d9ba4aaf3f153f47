// SAD array: CANDIDATES x 16 absolute differences a cycle, two adder-tree
// stages and one accumulator per candidate. Candidate i compares span
// samples i to i + 15 with the 16 source samples of the same row, and the
// accumulators restart on row 0 of every group. An absolute difference is
// kept as a one's complement value and a carry bit, and the first tree
// stage adds the carries in, which saves an incrementer per difference.
module sad_array #(
  parameter int CANDIDATES = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_mode,

  input  logic                            span_valid,
  input  logic [3:0]                      span_row,
  input  logic                            span_slot,
  input  logic [(CANDIDATES+15)*8-1:0]    span,
  input  logic [255:0]                    source_rows,

  output logic                            sad_valid,
  output logic                            sad_slot,
  output logic [CANDIDATES*16-1:0]        sad
);

  // Absolute differences
  logic                                  difference_clk;
  logic                                  difference_valid;
  logic [3:0]                            difference_row;
  logic                                  difference_slot;
  logic [CANDIDATES*128-1:0]             difference;
  logic [CANDIDATES*16-1:0]              carry;
  logic [127:0]                          source;

  assign source = span_row[0] ? source_rows[255:128] : source_rows[127:0];

  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (span_valid),
    .test_mode (test_mode),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    difference_row <= span_row;
    difference_slot <= span_slot;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int j = 0; j < 16; j++) begin
        // a + ~b carries out when a > b and is then a - b - 1, otherwise
        // its complement is b - a
        logic [8:0] sum;
        sum = {1'b0, span[8*(i+j) +: 8]} + {1'b0, ~source[8*j +: 8]};
        difference[128*i+8*j +: 8] <= sum[7:0] ^ {8{!sum[8]}};
        carry[16*i+j] <= sum[8];
      end
    end
  end

  // First tree stage, two sums of eight
  logic                                  partial_clk;
  logic                                  partial_valid;
  logic [3:0]                            partial_row;
  logic                                  partial_slot;
  logic [CANDIDATES*22-1:0]              partial;

  clock_gate u_partial_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .test_mode (test_mode),
    .gated_clk (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_row <= difference_row;
    partial_slot <= difference_slot;
    for (int i = 0; i < CANDIDATES; i++) begin
      for (int p = 0; p < 2; p++) begin
        logic [10:0] sum;
        sum = 11'd0;
        for (int k = 0; k < 8; k++) begin
          sum = sum + 11'(difference[128*i+64*p+8*k +: 8]) + 11'(carry[16*i+8*p+k]);
        end
        partial[22*i+11*p +: 11] <= sum;
      end
    end
  end

  // Second tree stage and accumulate
  logic                                  total_clk;
  logic [CANDIDATES*16-1:0]              total;

  clock_gate u_total_gate (
    .clk       (clk),
    .enable    (partial_valid),
    .test_mode (test_mode),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    sad_slot <= partial_slot;
    for (int i = 0; i < CANDIDATES; i++) begin
      total[16*i +: 16] <= (partial_row == 4'd0 ? 16'd0 : total[16*i +: 16])
                           + 16'(partial[22*i +: 11]) + 16'(partial[22*i+11 +: 11]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
      partial_valid <= 1'b0;
      sad_valid <= 1'b0;
    end else begin
      difference_valid <= span_valid;
      partial_valid <= difference_valid;
      sad_valid <= partial_valid && partial_row == 4'd15;
    end
  end

  assign sad = total;

endmodule
