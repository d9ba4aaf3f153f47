// Result link sink, compares every word with the model in order
module top_result_checker (
  input  logic        clk,
  input  logic        gaps,
  input  logic        jump,
  input  int          jump_to,
  input  int          source_accepted,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [95:0] res_data,
  output int          index,
  output int          total
);

  localparam int WORDS = 8192;

  logic [95:0] expected [0:WORDS-1];
  logic [31:0] needs [0:WORDS-1];
  logic [31:0] run_info [0:159];
  longint      word_cycle [0:WORDS-1];
  longint      cycle;
  logic [31:0] lfsr;
  int          run_length;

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
    $readmemh({cases, "/", test, "/results.memh"}, expected);
    $readmemh({cases, "/", test, "/needs.memh"}, needs);
    total = int'(run_info[2]);
    index = 0;
    cycle = 0;
    lfsr = 32'h5EED1234;
    run_length = 0;
    res_ready = 1'b0;
    for (int i = 0; i < WORDS; i++) begin
      word_cycle[i] = 0;
    end
  end

  function automatic string fields(input logic [95:0] word);
    return $sformatf("frame %0d block (%0d,%0d) ref %0d last %0d mv (%0d,%0d) cost %0d sad %0d",
                     word[95:80], word[7:0], word[15:8], word[16], word[17],
                     $signed(word[31:18]), $signed(word[45:32]), word[63:46], word[79:64]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

    if (res_valid && res_ready) begin
      if (index >= total) begin
        $display("BENCH FAIL result %0d beyond the %0d expected: %024h", index, total, res_data);
        $error("unexpected result");
      end else if (res_data !== expected[index]) begin
        $display("BENCH FAIL first differing result word %0d", index);
        $display("  got      %024h  %s", res_data, fields(res_data));
        $display("  expected %024h  %s", expected[index], fields(expected[index]));
        $error("result mismatch");
      end else if (source_accepted < int'(needs[index])) begin
        $display("BENCH FAIL result %0d (%s) returned after %0d source beats, its block needs %0d",
                 index, fields(res_data), source_accepted, needs[index]);
        $error("result before its source");
      end
      word_cycle[index] = cycle;
      index <= index + 1;
    end
    if (jump) begin
      index <= jump_to;
    end

    // Ready drops in runs of up to seven cycles
    if (!gaps) begin
      res_ready <= 1'b1;
    end else if (run_length > 0) begin
      run_length = run_length - 1;
      res_ready <= 1'b0;
    end else if (lfsr[6:5] == 2'b00) begin
      run_length = int'(lfsr[2:0]);
      res_ready <= 1'b0;
    end else begin
      res_ready <= 1'b1;
    end
  end

endmodule
