// Source row register at one row of the spine, shared by the row's partitions
module source_stage #(
  parameter int         PARTITIONS = 2,
  parameter logic [5:0] INDEX = 6'd0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  upstream_valid,
  input  logic [2:0]            upstream_target,
  input  logic [127:0]          upstream_data,

  output logic                  stage_valid,
  output logic [2:0]            stage_target,
  output logic [127:0]          stage_data,

  input  logic                  partition_rst_n,
  output logic [PARTITIONS-1:0] partition_valid,
  input  logic [PARTITIONS-1:0] partition_ready,
  output logic [PARTITIONS-1:0] stage_ready
);

  logic unit_rst_n;

  // Local copy of the core reset
  reset_stage u_unit_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (unit_rst_n)
  );

  logic payload_clk;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= upstream_valid;
    end
  end

  // Payload
  clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (upstream_valid),
    .test_mode (test_mode),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    stage_target <= upstream_target;
    stage_data <= upstream_data;
  end

  for (genvar i = 0; i < PARTITIONS; i++) begin : g_partition
    assign partition_valid[i] = stage_valid & (stage_target == INDEX[3 * i +: 3]);
  end

  // Ready reports, masked in reset
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stage_ready <= '0;
    end else begin
      stage_ready <= partition_ready & {PARTITIONS{partition_rst_n}};
    end
  end

endmodule
