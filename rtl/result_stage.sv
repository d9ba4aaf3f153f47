// Result chain register at one partition of the spine
module result_stage #(
  parameter logic [2:0] INDEX = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request_in_valid,
  input  logic [2:0]  request_in_target,
  output logic        request_valid,
  output logic [2:0]  request_target,

  input  logic        word_in_valid,
  input  logic [95:0] word_in_data,
  output logic        word_valid,
  output logic [95:0] word_data,

  input  logic        partition_res_valid,
  output logic        partition_res_ready,
  input  logic [95:0] partition_res_data
);

  logic [1:0] words_wanted;
  logic       capture;

  // Request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_target <= request_in_target;
  end

  // Two words of a block
  assign partition_res_ready = |words_wanted;
  assign capture = partition_res_valid & partition_res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_wanted <= 2'd0;
    end else if (request_in_valid && request_in_target == INDEX) begin
      words_wanted <= 2'd2;
    end else if (capture) begin
      words_wanted <= words_wanted - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= capture | word_in_valid;
    end
  end

  // The data register holds zeros whenever it holds no word, so words merge
  // by OR. It has no reset because it loads every cycle from a chain that
  // ends in zeros, and so is flushed within 6 cycles, long before a
  // partition can return a word after a reset.
  always_ff @(posedge clk) begin
    word_data <= (partition_res_data & {96{capture}}) | word_in_data;
  end

endmodule
