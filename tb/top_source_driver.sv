// Source stream driver, plays the run's beats up to a limit
module top_source_driver (
  input  logic         clk,
  input  logic         gaps,
  input  logic         restart,
  input  int           beat_limit,
  output logic         src_valid,
  input  logic         src_ready,
  output logic [127:0] src_data,
  output logic         src_sof,
  output int           accepted,
  output int           total
);

  localparam int BEATS = 16384;

  logic [128:0] beats [0:BEATS-1];
  logic [31:0]  run_info [0:159];
  logic [31:0]  lfsr;
  int           next;

  initial begin
    string cases;
    string test;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/top";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "normal";
    end
    $readmemh({cases, "/", test, "/run.memh"}, run_info);
    $readmemh({cases, "/", test, "/source.memh"}, beats);
    total = int'(run_info[1]);
    accepted = 0;
    lfsr = 32'h0BADF00D;
    src_valid = 1'b0;
    src_data = '0;
    src_sof = 1'b0;
  end

  // A presented beat stays until it is taken, through a core reset too.
  // restart withdraws it and plays the stream again from beat 0.
  always @(posedge clk) begin
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    next = accepted;
    if (src_valid && src_ready) begin
      next = accepted + 1;
    end
    accepted <= next;
    if (restart) begin
      accepted <= 0;
      src_valid <= 1'b0;
      src_sof <= 1'b0;
    end else if (src_valid && !src_ready) begin
      src_valid <= 1'b1;
    end else if (next < beat_limit && next < total && !(gaps && lfsr[4:3] == 2'b00)) begin
      src_valid <= 1'b1;
      src_data <= beats[next][127:0];
      src_sof <= beats[next][128];
    end else begin
      src_valid <= 1'b0;
      src_sof <= 1'b0;
    end
  end

endmodule
