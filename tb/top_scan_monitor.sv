// Scan ports held in functional mode while the clocks run
module top_scan_monitor (
  input  logic        clk,
  input  logic        enable,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [34:0] scan_in
);

  logic armed;

  initial begin
    armed = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endtask

  always @(posedge clk) begin
    if (enable) begin
      armed <= 1'b1;
    end
  end

  // Both controls low at every edge
  always @(posedge clk) begin
    if (armed) begin
      test_controls_low: assert (scan_en === 1'b0 && test_mode === 1'b0)
        else fail($sformatf("scan_en %b test_mode %b at a clk edge of a functional run", scan_en, test_mode));
    end
  end

  // The checks below react to the edge itself, so a pulse between clock edges is caught too.
  always @(scan_en or test_mode) begin
    test_controls_static: assert (!armed)
      else fail($sformatf("scan_en or test_mode changed to %b %b at %0.3f ns while the clocks run",
                          scan_en, test_mode, $realtime));
  end

  always @(scan_in) begin
    scan_in_static: assert (!armed || scan_en === 1'b1)
      else fail($sformatf("scan_in changed to %h at %0.3f ns with scan_en low", scan_in, $realtime));
  end

endmodule
