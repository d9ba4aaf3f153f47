// Result chain register at one row of the spine, shared by the row's partitions
module result_stage #(
  parameter int         PARTITIONS = 2,
  parameter logic [5:0] INDEX = 6'd0
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            request_in_valid,
  input  logic [2:0]                      request_in_target,
  output logic                            request_valid,
  output logic [2:0]                      request_target,

  input  logic                            word_in_valid,
  input  logic [95:0]                     word_in_data,
  output logic                            word_valid,
  output logic [95:0]                     word_data,

  input  logic [PARTITIONS-1:0]           partition_res_valid,
  output logic [PARTITIONS-1:0]           partition_res_ready,
  input  logic [PARTITIONS-1:0][95:0]     partition_res_data
);

  logic unit_rst_n;

  // Local copy of the core reset
  reset_stage u_unit_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (unit_rst_n)
  );

  logic [PARTITIONS-1:0][1:0] words_wanted;
  logic [PARTITIONS-1:0]      capture;
  logic [95:0]                merged_data;

  // Request
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_target <= request_in_target;
  end

  // Two words of a block
  for (genvar i = 0; i < PARTITIONS; i++) begin : g_partition
    assign partition_res_ready[i] = |words_wanted[i];
    assign capture[i] = partition_res_valid[i] & partition_res_ready[i];
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PARTITIONS; i++) begin
      if (!unit_rst_n) begin
        words_wanted[i] <= 2'd0;
      end else if (request_in_valid && request_in_target == INDEX[3 * i +: 3]) begin
        words_wanted[i] <= 2'd2;
      end else if (capture[i]) begin
        words_wanted[i] <= words_wanted[i] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= (|capture) | word_in_valid;
    end
  end

  // The data register holds zeros whenever it holds no word, so words merge
  // by OR. Only one block is requested at a time, so at most one partition
  // of the row captures in a cycle. The register has no reset because it
  // loads every cycle from a chain that ends in zeros, and so is flushed
  // within 3 cycles, long before a partition can return a word after a reset.
  always_comb begin
    merged_data = word_in_data;
    for (int i = 0; i < PARTITIONS; i++) begin
      merged_data = merged_data | (partition_res_data[i] & {96{capture[i]}});
    end
  end

  always_ff @(posedge clk) begin
    word_data <= merged_data;
  end

endmodule
