// Four-state check: no control output of the top is unknown after reset.
// Every sink holds its ready low, so a valid that lost its reset stays unknown.
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic         m_axi_arvalid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rready;
  logic         src_ready;
  logic         res_valid;
  logic [95:0]  res_data;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         irq;
  logic [34:0]  scan_out;

  integer cycle;
  integer unknown;

  armyworm_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .src_valid      (1'b0),
    .src_ready      (src_ready),
    .src_data       (128'd0),
    .src_sof        (1'b0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_data       (res_data),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (35'd0),
    .scan_out       (scan_out)
  );

  // Clocks: axil_clk rises on every other rising edge of clk. Both come
  // from delays, so neither is derived in the NBA region of the other.
  initial begin
    #0.421;
    forever begin
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.421;
      clk = 1'b0;
      #0.421;
    end
  end

  // Control outputs sampled after each edge
  always @(negedge clk) begin
    if (rst_n && axil_rst_n && cycle > 8) begin
      if (^{m_axi_arvalid, m_axi_rready, src_ready, res_valid} === 1'bx) begin
        $display("unknown core control output at cycle %0d: arvalid=%b rready=%b src_ready=%b res_valid=%b",
                 cycle, m_axi_arvalid, m_axi_rready, src_ready, res_valid);
        unknown = unknown + 1;
      end
      if (^{s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq} === 1'bx) begin
        $display("unknown register control output at cycle %0d: awready=%b wready=%b bvalid=%b arready=%b rvalid=%b irq=%b",
                 cycle, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq);
        unknown = unknown + 1;
      end
    end
  end

  initial begin
    cycle = 0;
    unknown = 0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (200) begin
      @(posedge clk);
      cycle = cycle + 1;
    end
    if (unknown != 0) begin
      $display("RESET XCHECK FAIL: %0d unknown control outputs after reset", unknown);
    end else begin
      $display("RESET XCHECK PASS");
    end
    $finish;
  end

endmodule
