// Compares every accepted read request with the model's next one
module top_request_checker (
  input  logic        clk,
  input  logic        jump,
  input  int          jump_to,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [39:0] araddr,
  input  logic [7:0]  arlen,
  output int          index,
  output int          total
);

  localparam int REQUESTS = 65536;

  logic [47:0] expected [0:REQUESTS-1];
  logic [31:0] run_info [0:159];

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
    $readmemh({cases, "/", test, "/requests.memh"}, expected);
    total = int'(run_info[3]);
    index = 0;
  end

  always @(posedge clk) begin
    if (arvalid && arready) begin
      if (index >= total) begin
        $display("BENCH FAIL read request %0d beyond the %0d expected: araddr %010h arlen %0d",
                 index, total, araddr, arlen);
        $error("unexpected read request");
      end else if ({arlen, araddr} !== expected[index]) begin
        $display("BENCH FAIL first differing read request %0d", index);
        $display("  got      araddr %010h arlen %0d", araddr, arlen);
        $display("  expected araddr %010h arlen %0d", expected[index][39:0], expected[index][47:40]);
        $error("read request mismatch");
      end
      index <= index + 1;
    end
    if (jump) begin
      index <= jump_to;
    end
  end

endmodule
