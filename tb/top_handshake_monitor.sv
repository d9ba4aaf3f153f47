// Port rules: reset gating, held valids and the read data ready
module top_handshake_monitor (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axil_clk,
  input  logic        axil_rst_n,
  input  logic        enable,
  input  logic        src_ready,
  input  logic        res_valid,
  input  logic        res_ready,
  input  logic [95:0] res_data,
  input  logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  input  logic [39:0] m_axi_araddr,
  input  logic [7:0]  m_axi_arlen,
  input  logic        m_axi_rvalid,
  input  logic        m_axi_rready,
  input  logic        s_axil_awready,
  input  logic        s_axil_wready,
  input  logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arready,
  input  logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic [31:0] s_axil_rdata,
  input  logic [1:0]  s_axil_rresp,
  output int          outstanding
);

  logic        core_held;
  logic        result_waiting;
  logic [95:0] result_word;
  logic        request_waiting;
  logic [47:0] request_word;
  logic        register_held;
  logic        write_waiting;
  logic [1:0]  write_response;
  logic        read_waiting;
  logic [33:0] read_response;

  initial begin
    outstanding = 0;
    core_held = 1'b0;
    result_waiting = 1'b0;
    request_waiting = 1'b0;
    register_held = 1'b0;
    write_waiting = 1'b0;
    read_waiting = 1'b0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endtask

  // Core domain
  always @(posedge clk) begin
    if (enable) begin
      if (!rst_n && (src_ready || res_valid || m_axi_arvalid || m_axi_rready)) begin
        fail($sformatf("core port open while rst_n is low: src_ready %b res_valid %b arvalid %b rready %b",
                       src_ready, res_valid, m_axi_arvalid, m_axi_rready));
      end
      if (rst_n && outstanding > 0 && !m_axi_rready) begin
        fail($sformatf("m_axi_rready low with %0d beats outstanding", outstanding));
      end
      if (m_axi_rvalid && m_axi_rready && outstanding == 0) begin
        fail("read data accepted with no read outstanding");
      end
      if (rst_n && core_held && result_waiting && (!res_valid || res_data !== result_word)) begin
        fail("res_valid dropped or res_data changed before res_ready");
      end
      if (rst_n && core_held && request_waiting && (!m_axi_arvalid || {m_axi_arlen, m_axi_araddr} !== request_word)) begin
        fail("m_axi_arvalid dropped or the request changed before m_axi_arready");
      end
    end

    if (!rst_n) begin
      outstanding <= 0;
    end else begin
      outstanding <= outstanding
                   + ((m_axi_arvalid && m_axi_arready) ? int'(m_axi_arlen) + 1 : 0)
                   - ((m_axi_rvalid && m_axi_rready) ? 1 : 0);
    end
    core_held <= rst_n;
    result_waiting <= res_valid && !res_ready;
    result_word <= res_data;
    request_waiting <= m_axi_arvalid && !m_axi_arready;
    request_word <= {m_axi_arlen, m_axi_araddr};
  end

  // Register domain
  always @(posedge axil_clk) begin
    if (enable) begin
      if (!axil_rst_n && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid)) begin
        fail($sformatf("AXI4-Lite port open while axil_rst_n is low: awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      end
      if (axil_rst_n && register_held && write_waiting && (!s_axil_bvalid || s_axil_bresp !== write_response)) begin
        fail("s_axil_bvalid dropped or bresp changed before bready");
      end
      if (axil_rst_n && register_held && read_waiting && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== read_response)) begin
        fail("s_axil_rvalid dropped or the read data changed before rready");
      end
    end
    register_held <= axil_rst_n;
    write_waiting <= s_axil_bvalid && !s_axil_bready;
    write_response <= s_axil_bresp;
    read_waiting <= s_axil_rvalid && !s_axil_rready;
    read_response <= {s_axil_rresp, s_axil_rdata};
  end

endmodule
