// Scan shift through every chain of a gate-level netlist.
// The netlist's top is named by the SCAN_TOP macro; chain lengths come as
// plusargs len0, len1 and so on. Every SDFH stage inverts, so a chain of
// length L returns its input L cycles later, inverted when L is odd.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int errors;
  int checked;
  logic [CHAINS-1:0] applied [0:4095];
  logic [CHAINS-1:0] word;
  logic expected;
  int value;

  `SCAN_TOP dut (
    .clk       (clk),
    `SCAN_EXTRA_PORTS
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  initial begin
    longest = 0;
    errors = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("len%0d=%%d", chain), value)) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    for (int edge_index = 1; edge_index <= longest + 64; edge_index++) begin
      scan_in = CHAINS'($urandom) ^ (CHAINS'($urandom) << 16);
      applied[edge_index] = scan_in;
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          word = applied[edge_index - length[chain] + 1];
          expected = word[chain] ^ (length[chain] % 2 == 1);
          checked++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 10) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edge_index, scan_out[chain], expected);
            end
          end
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAINS, checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    end
    $finish;
  end

endmodule
