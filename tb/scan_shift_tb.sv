// Scan shift through every chain of a gate-level netlist.
// The netlist's top is named by the SCAN_TOP macro; chain lengths come as
// plusargs len0, len1 and so on. Every SDFH stage inverts, so a chain of
// length L returns its input L cycles later, inverted when L is odd.
// SCAN_ENABLE_PERIODS is the number of capture periods that the level's flow
// gives scan_en paths.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
`ifdef SCAN_REGISTER_CHAIN
  localparam int REGISTER_CHAIN = `SCAN_REGISTER_CHAIN;
`else
  localparam int REGISTER_CHAIN = -1;
`endif
`ifdef SCAN_ENABLE_PERIODS
  localparam int ENABLE_PERIODS = `SCAN_ENABLE_PERIODS;
`else
  localparam int ENABLE_PERIODS = 11;
`endif

  // Functional periods (ns) that the multicycle exceptions count in
  localparam real CORE_PERIOD = 0.8417;
  localparam real REGISTER_PERIOD = 1.6834;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real STROBE = 9.0;

  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int longest;
  int errors;
  int checked;
  logic [CHAINS-1:0] applied [];
  logic [CHAINS-1:0] word;
  logic [CHAINS-1:0] applied_last = '0;
  logic expected;
  int value;

  `SCAN_TOP dut (
    .clk       (clk),
    `SCAN_EXTRA_PORTS
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Shift clock, 10 ns, first rising edge a period after the pins are set
  initial begin
    #(SHIFT_PERIOD);
    forever begin
      #(SHIFT_PERIOD / 2.0);
      clk = ~clk;
    end
  end

  // Spacing of the scan pins from the shift edges
  real last_edge = -1.0e6;
  real enable_change = -1.0e6;
  real input_change [CHAINS];
  int  spacing_errors = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      input_change[chain] = -1.0e6;
    end
  end

  function automatic real capture_period(input int chain);
    return chain == REGISTER_CHAIN ? REGISTER_PERIOD : CORE_PERIOD;
  endfunction

  always @(scan_en) begin
    enable_change = $realtime;
  end

  always @(test_mode) begin
    test_mode_static: assert (last_edge < 0.0)
      else begin
        spacing_errors++;
        $display("SCAN SHIFT FAIL: test_mode changed at %0.3f ns while the clock runs", $realtime);
      end
  end

  always @(scan_in) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (scan_in[chain] !== applied_last[chain]) begin
        input_change[chain] = $realtime;
      end
    end
    applied_last = scan_in;
  end

  // A scan_en change reaches the flops within ENABLE_PERIODS periods of
  // their clock, and a scan_in change within five periods of its chain's
  // clock. Both clocks come from clk here, so an edge of clk is also one of
  // axil_clk.
  always @(posedge clk) begin
    scan_enable_setup: assert ($realtime - enable_change >= ENABLE_PERIODS * CORE_PERIOD)
      else begin
        spacing_errors++;
        $display("SCAN SHIFT FAIL: scan_en changed %0.3f ns before the shift edge at %0.3f ns",
                 $realtime - enable_change, $realtime);
      end
    if (REGISTER_CHAIN >= 0) begin
      scan_enable_register_setup: assert ($realtime - enable_change >= ENABLE_PERIODS * REGISTER_PERIOD)
        else begin
          spacing_errors++;
          $display("SCAN SHIFT FAIL: scan_en changed %0.3f ns before the axil_clk edge at %0.3f ns",
                   $realtime - enable_change, $realtime);
        end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in_setup: assert ($realtime - input_change[chain] >= 5.0 * capture_period(chain))
        else begin
          spacing_errors++;
          $display("SCAN SHIFT FAIL: scan_in[%0d] changed %0.3f ns before the shift edge at %0.3f ns",
                   chain, $realtime - input_change[chain], $realtime);
        end
    end
    last_edge = $realtime;
  end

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
    applied = new[longest + 66];

    // Shift mode, well ahead of the first shift edge
    #1;
    scan_en = 1'b1;

    // New data 1 ns after each shift edge, scan_out read 1 ns before the next
    scan_in = CHAINS'($urandom) ^ (CHAINS'($urandom) << 16);
    applied[1] = scan_in;
    for (int edge_index = 1; edge_index <= longest + 64; edge_index++) begin
      @(posedge clk);
      #1;
      scan_in = CHAINS'($urandom) ^ (CHAINS'($urandom) << 16);
      applied[edge_index + 1] = scan_in;
      #(STROBE - 1.0);

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_out_strobe: assert ($realtime - last_edge >= 5.0 * capture_period(chain)
                                 && $realtime - last_edge < SHIFT_PERIOD)
          else begin
            spacing_errors++;
            $display("SCAN SHIFT FAIL: scan_out[%0d] read %0.3f ns after the shift edge", chain,
                     $realtime - last_edge);
          end
      end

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

    if (errors == 0 && checked > 0 && spacing_errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits checked", CHAINS, checked);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d bits wrong, %0d spacing errors", errors, checked, spacing_errors);
    end
    $finish;
  end

endmodule
