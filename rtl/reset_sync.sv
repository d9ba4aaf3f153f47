// Reset synchronizer with a port gate and a logic reset.
// gate_n falls with the pin and is used only to block port handshakes.
// rst_n is synchronized on both edges, so a domain enters and leaves reset
// at one clock edge and never sees a half-cleared state.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic gate_n,
  output logic rst_n
);

  logic [1:0] gate_stages;
  logic [1:0] logic_stages;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_pin_n) begin
    if (!rst_pin_n) begin
      gate_stages <= 2'b00;
    end else begin
      gate_stages <= {gate_stages[0], 1'b1};
    end
  end

  // Synchronous on both edges
  always_ff @(posedge clk) begin
    logic_stages <= {logic_stages[0], rst_pin_n};
  end

  assign gate_n = test_mode ? rst_pin_n : gate_stages[1];
  assign rst_n = test_mode ? rst_pin_n : logic_stages[1];

endmodule
