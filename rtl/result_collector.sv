// Result collector, which takes block n from partition n mod 8 so that the
// link stays in raster order. A request for a block's two words travels out
// along the north branch (partitions 3, 4) or the south branch (2, 1, 0, 5,
// 6, 7), and the words come back on the same branch. The next request waits
// until the output has room for both.
module result_collector (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_n,
  input  logic              test_mode,

  output logic              res_valid,
  input  logic              res_ready,
  output logic [95:0]       res_data,

  input  logic [7:0]        partition_res_valid,
  output logic [7:0]        partition_res_ready,
  input  logic [7:0][95:0]  partition_res_data
);

  // Chain neighbours of partitions 7 down to 0. Requests come from the
  // nearer stage, where 8 is the north root and 9 the south root. Words come
  // from the farther stage, where 8 is the empty end of a branch.
  localparam logic [31:0] NEARER = {4'd6, 4'd5, 4'd0, 4'd3, 4'd8, 4'd9, 4'd2, 4'd1};
  localparam logic [31:0] FARTHER = {4'd8, 4'd7, 4'd6, 4'd8, 4'd4, 4'd1, 4'd0, 4'd5};

  logic [2:0]         due_partition;
  logic [1:0]         words_expected;
  logic               request;
  logic               north;
  logic               output_valid;
  logic               spare_valid;
  logic [95:0]        spare_data;
  logic               output_free;
  logic               arrive_valid;
  logic [95:0]        arrive_data;
  logic               spare_clk;

  logic [9:0]         request_valid;
  logic [9:0][2:0]    request_target;
  logic [8:0]         word_valid;
  logic [8:0][95:0]   word_data;

  // Requests
  assign request = (words_expected == 2'd0) & ~output_valid & ~spare_valid;
  assign north = (due_partition == 3'd3) | (due_partition == 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      due_partition <= 3'd0;
      words_expected <= 2'd0;
      request_valid[8] <= 1'b0;
      request_valid[9] <= 1'b0;
    end else begin
      request_valid[8] <= request & north;
      request_valid[9] <= request & ~north;
      if (request) begin
        words_expected <= 2'd2;
      end else if (arrive_valid) begin
        words_expected <= words_expected - 2'd1;
        if (words_expected == 2'd1) begin
          due_partition <= due_partition + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    request_target[8] <= due_partition;
    request_target[9] <= due_partition;
  end

  assign word_valid[8] = 1'b0;
  assign word_data[8] = '0;

  // Chain stages
  for (genvar p = 0; p < 8; p++) begin : g_stage
    localparam int NEAR = int'(NEARER[4 * p +: 4]);
    localparam int FAR = int'(FARTHER[4 * p +: 4]);

    result_stage #(
      .INDEX (3'(p))
    ) u_result_stage (
      .clk                 (clk),
      .rst_n               (rst_n),
      .request_in_valid    (request_valid[NEAR]),
      .request_in_target   (request_target[NEAR]),
      .request_valid       (request_valid[p]),
      .request_target      (request_target[p]),
      .word_in_valid       (word_valid[FAR]),
      .word_in_data        (word_data[FAR]),
      .word_valid          (word_valid[p]),
      .word_data           (word_data[p]),
      .partition_res_valid (partition_res_valid[p]),
      .partition_res_ready (partition_res_ready[p]),
      .partition_res_data  (partition_res_data[p])
    );
  end

  // Branch heads, partitions 3 and 2
  assign arrive_valid = word_valid[3] | word_valid[2];
  assign arrive_data = word_data[3] | word_data[2];

  // Output with one spare word
  assign res_valid = output_valid & gate_n;
  assign output_free = ~output_valid | (gate_n & res_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= spare_valid | arrive_valid;
        spare_valid <= spare_valid & arrive_valid;
      end else begin
        spare_valid <= spare_valid | arrive_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      res_data <= spare_valid ? spare_data : arrive_data;
    end
  end

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (arrive_valid),
    .test_mode (test_mode),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= arrive_data;
  end

endmodule
