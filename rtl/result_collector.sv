// Result collector, which takes block n from partition n mod 8 so that the
// link stays in raster order. A request for a block's two words travels out
// from slot 3 along both branches of the spine, north through slots 4, 5 and
// south through rows 2, 1, 0. The row stage of the requested partition
// returns the words on its own branch. The next request waits until the
// output has room for both.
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

  logic unit_rst_n;

  // Local copy of the core reset
  reset_stage u_unit_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (unit_rst_n)
  );

  // Chains are indexed by slot. Slot 3 holds no partition, so index 3 is
  // the request root and the empty end of both word chains. Neighbours are
  // listed for slots 5 down to 0, requests from the nearer slot and words
  // from the farther one.
  localparam logic [23:0] NEARER = {4'd4, 4'd3, 4'd3, 4'd3, 4'd2, 4'd1};
  localparam logic [23:0] FARTHER = {4'd3, 4'd5, 4'd3, 4'd1, 4'd0, 4'd3};

  logic [2:0]         due_partition;
  logic [1:0]         words_expected;
  logic               request;
  logic               output_valid;
  logic               spare_valid;
  logic [95:0]        spare_data;
  logic               output_free;
  logic               arrive_valid;
  logic [95:0]        arrive_data;
  logic               spare_clk;

  logic [5:0]         request_valid;
  logic [5:0][2:0]    request_target;
  logic [5:0]         word_valid;
  logic [5:0][95:0]   word_data;

  // Requests
  assign request = (words_expected == 2'd0) & ~output_valid & ~spare_valid;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      due_partition <= 3'd0;
      words_expected <= 2'd0;
      request_valid[3] <= 1'b0;
    end else begin
      request_valid[3] <= request;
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
    request_target[3] <= due_partition;
  end

  assign word_valid[3] = 1'b0;
  assign word_data[3] = '0;

  // Row stages. Rows 0 to 2 each serve a west partition and the mirrored
  // east partition beside it, slots 4 and 5 one partition each.
  for (genvar row = 0; row < 3; row++) begin : g_row
    localparam int NEAR = int'(NEARER[4 * row +: 4]);
    localparam int FAR = int'(FARTHER[4 * row +: 4]);

    result_stage #(
      .PARTITIONS (2),
      .INDEX      ({3'(row + 5), 3'(row)})
    ) u_result_stage (
      .clk                 (clk),
      .rst_n               (rst_n),
      .request_in_valid    (request_valid[NEAR]),
      .request_in_target   (request_target[NEAR]),
      .request_valid       (request_valid[row]),
      .request_target      (request_target[row]),
      .word_in_valid       (word_valid[FAR]),
      .word_in_data        (word_data[FAR]),
      .word_valid          (word_valid[row]),
      .word_data           (word_data[row]),
      .partition_res_valid ({partition_res_valid[row + 5], partition_res_valid[row]}),
      .partition_res_ready ({partition_res_ready[row + 5], partition_res_ready[row]}),
      .partition_res_data  ({partition_res_data[row + 5], partition_res_data[row]})
    );
  end

  for (genvar slot = 4; slot < 6; slot++) begin : g_north
    localparam int NEAR = int'(NEARER[4 * slot +: 4]);
    localparam int FAR = int'(FARTHER[4 * slot +: 4]);

    result_stage #(
      .PARTITIONS (1),
      .INDEX      ({3'd0, 3'(slot - 1)})
    ) u_result_stage (
      .clk                 (clk),
      .rst_n               (rst_n),
      .request_in_valid    (request_valid[NEAR]),
      .request_in_target   (request_target[NEAR]),
      .request_valid       (request_valid[slot]),
      .request_target      (request_target[slot]),
      .word_in_valid       (word_valid[FAR]),
      .word_in_data        (word_data[FAR]),
      .word_valid          (word_valid[slot]),
      .word_data           (word_data[slot]),
      .partition_res_valid (partition_res_valid[slot - 1]),
      .partition_res_ready (partition_res_ready[slot - 1]),
      .partition_res_data  (partition_res_data[slot - 1])
    );
  end

  // Branch heads, slots 4 and 2
  assign arrive_valid = word_valid[4] | word_valid[2];
  assign arrive_data = word_data[4] | word_data[2];

  // Output with one spare word
  assign res_valid = output_valid & gate_n;
  assign output_free = ~output_valid | (gate_n & res_ready);

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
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
