// Behavioural model of the 64x256 source SRAM macro
module fakeram7_64x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [5:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:63];

  // A write stores the word and leaves the read data undefined
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        rd_out <= 256'bx;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= 256'bx;
    end
  end

endmodule
