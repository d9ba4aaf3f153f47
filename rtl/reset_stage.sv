// One register stage of the synchronized core reset, placed near its loads
module reset_stage (
  input  logic clk,
  input  logic rst_n,
  output logic delayed_rst_n
);

  always_ff @(posedge clk) begin
    delayed_rst_n <= rst_n;
  end

endmodule
