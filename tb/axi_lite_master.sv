`timescale 1ns/1ps
// AXI4-Lite master with blocking access tasks
module axi_lite_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // Register clock edges, and the edge that accepted the last address of each channel
  longint cycle;
  longint write_cycle;
  longint read_cycle;
  int     aborted;
  logic [3:0] strobe;
  real    skew;

  // Outputs change a quarter core period after an edge and inputs are read
  // at the edge. Driving at the edge itself would race the slave's registers.
  // An address is held through a reset and taken when the slave allows. A
  // response still owed when the reset falls is abandoned and counted, and
  // reads back as DECERR, which the slave never gives.
  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8417;
    end
    skew = period_ns / 4.0;
    cycle = 0;
    write_cycle = -1;
    read_cycle = -1;
    aborted = 0;
    strobe = 4'hF;
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_done;
    bit data_done;
    longint data_cycle;
    @(posedge clk);
    #(skew);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    bready = 1'b1;
    address_done = 0;
    data_done = 0;
    data_cycle = -1;
    while (!(address_done && data_done)) begin
      @(posedge clk);
      if (awvalid && awready) begin
        address_done = 1;
        write_cycle = cycle;
      end
      if (wvalid && wready) begin
        data_done = 1;
        data_cycle = cycle;
      end
      #(skew);
      if (address_done) begin
        awvalid = 1'b0;
      end
      if (data_done) begin
        wvalid = 1'b0;
      end
    end
    if (data_cycle != write_cycle) begin
      $display("BENCH FAIL write to %02h: address and data accepted in different cycles", address);
      $error("AXI4-Lite write split");
    end
    response = 2'b11;
    forever begin
      if (!rst_n) begin
        aborted = aborted + 1;
        break;
      end
      @(posedge clk);
      if (bvalid && bready) begin
        response = bresp;
        break;
      end
    end
    #(skew);
    bready = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    @(posedge clk);
    #(skew);
    araddr = address;
    arvalid = 1'b1;
    rready = 1'b1;
    forever begin
      @(posedge clk);
      if (arvalid && arready) begin
        read_cycle = cycle;
        break;
      end
    end
    #(skew);
    arvalid = 1'b0;
    data = '0;
    response = 2'b11;
    forever begin
      if (!rst_n) begin
        aborted = aborted + 1;
        break;
      end
      @(posedge clk);
      if (rvalid && rready) begin
        data = rdata;
        response = rresp;
        break;
      end
    end
    #(skew);
    rready = 1'b0;
  endtask

endmodule
