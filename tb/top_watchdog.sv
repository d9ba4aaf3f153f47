// Ends a run that makes no progress or runs too long
module top_watchdog (
  input  logic clk,
  input  logic activity,
  input  int   idle_limit,
  input  int   cycle_limit
);

  int idle;
  int cycles;

  initial begin
    idle = 0;
    cycles = 0;
  end

  always @(posedge clk) begin
    cycles <= cycles + 1;
    idle <= activity ? 0 : idle + 1;
    if (idle > idle_limit) begin
      $display("BENCH FAIL watchdog: no transfer on any port for %0d cycles", idle);
      $error("watchdog");
      $finish;
    end
    if (cycles > cycle_limit) begin
      $display("BENCH FAIL watchdog: run longer than %0d cycles", cycle_limit);
      $error("watchdog");
      $finish;
    end
  end

endmodule
