// Armyworm-ME top: register file, window side, dispatcher, result collector
// and eight search partitions
module armyworm_me (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,
  input  logic         src_sof,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [34:0]  scan_in,
  output logic [34:0]  scan_out
);

  // Resets
  logic core_gate_n;
  logic core_rst_n;
  logic axil_gate_n;
  logic axil_logic_rst_n;

  // Register domain to core
  logic                  set_pending;
  logic [8:0]            staged_width_blocks;
  logic [7:0]            staged_height_blocks;
  logic [15:0]           staged_stride;
  logic [7:0]            staged_lambda;
  logic [1:0][39:0]      staged_base;
  logic [1:0][5:0][31:0] staged_affine;
  logic                  set_taken_event;
  logic                  source_error_event;
  logic                  fetch_error_event;
  logic [15:0]           frame_count;

  // Core copy of the set
  logic [8:0]            width_blocks;
  logic [7:0]            height_blocks;
  logic [15:0]           stride;
  logic [1:0][39:0]      base;
  logic [1:0][5:0][31:0] affine;
  logic                  frame_start;

  // Predictor to mapper
  logic                  predictor_busy;
  logic                  predicted_valid;
  logic                  predicted_ready;
  logic [7:0]            predicted_x;
  logic [7:0]            predicted_y;
  logic                  predicted_last;
  logic [1:0][13:0]      predictor_x;
  logic [1:0][13:0]      predictor_y;

  // Mapper to dispatcher and fetch
  logic                  mapper_busy;
  logic                  mapped_valid;
  logic                  mapped_ready;
  logic [7:0]            mapped_x;
  logic [7:0]            mapped_y;
  logic                  mapped_last;
  logic [1:0][13:0]      mapped_predictor_x;
  logic [1:0][13:0]      mapped_predictor_y;
  logic [1:0][11:0]      mapped_window_x;
  logic [1:0][11:0]      mapped_window_y;
  logic [1:0][39:0]      mapped_address;

  // Fetch to dispatcher
  logic                  fetch_start;
  logic                  fetch_busy;
  logic                  beat_valid;
  logic                  beat_reference;
  logic [6:0]            beat_addr;
  logic [255:0]          beat_data;

  // Partitions
  logic [7:0]            partition_rst_n;
  logic [7:0]            fill_valid;
  logic [7:0]            fill_desc;
  logic [7:0][7:0]       fill_addr;
  logic [7:0][255:0]     fill_data;
  logic [7:0]            fill_free;
  logic [7:0]            row_valid;
  logic [7:0][127:0]     row_data;
  logic [7:0]            row_ready;
  logic [7:0]            partition_res_valid;
  logic [7:0]            partition_res_ready;
  logic [7:0][95:0]      partition_res_data;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .gate_n    (core_gate_n),
    .rst_n     (core_rst_n)
  );

  reset_sync u_axil_reset (
    .clk       (axil_clk),
    .rst_pin_n (axil_rst_n),
    .test_mode (test_mode),
    .gate_n    (axil_gate_n),
    .rst_n     (axil_logic_rst_n)
  );

  // Clock crossings. axil_clk is divided from clk and timed with it as a
  // related clock, so no synchronizer is needed. PENDING and the staged set
  // are axil_clk registers that the core samples at its next edge, and
  // software cannot change the set while PENDING is 1. The core holds its
  // events (set taken, source and fetch errors) for two clk cycles, so
  // exactly one axil_clk edge samples each. FRAME_COUNT is a clk register
  // that the register read samples.
  axil_regs u_axil_regs (
    .axil_clk             (axil_clk),
    .rst_n                (axil_logic_rst_n),
    .gate_n               (axil_gate_n),
    .test_mode            (test_mode),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .irq                  (irq),
    .set_pending          (set_pending),
    .staged_width_blocks  (staged_width_blocks),
    .staged_height_blocks (staged_height_blocks),
    .staged_stride        (staged_stride),
    .staged_lambda        (staged_lambda),
    .staged_base          (staged_base),
    .staged_affine        (staged_affine),
    .set_taken_event      (set_taken_event),
    .source_error_event   (source_error_event),
    .fetch_error_event    (fetch_error_event),
    .frame_count          (frame_count)
  );

  gm_predictor u_predictor (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .frame_start   (frame_start),
    .width_blocks  (width_blocks),
    .height_blocks (height_blocks),
    .affine        (affine),
    .busy          (predictor_busy),
    .block_valid   (predicted_valid),
    .block_ready   (predicted_ready),
    .block_x       (predicted_x),
    .block_y       (predicted_y),
    .block_last    (predicted_last),
    .predictor_x   (predictor_x),
    .predictor_y   (predictor_y)
  );

  window_mapper u_mapper (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .width_blocks       (width_blocks),
    .height_blocks      (height_blocks),
    .stride             (stride),
    .base               (base),
    .busy               (mapper_busy),
    .block_valid        (predicted_valid),
    .block_ready        (predicted_ready),
    .block_x            (predicted_x),
    .block_y            (predicted_y),
    .block_last         (predicted_last),
    .predictor_x        (predictor_x),
    .predictor_y        (predictor_y),
    .window_valid       (mapped_valid),
    .window_ready       (mapped_ready),
    .window_block_x     (mapped_x),
    .window_block_y     (mapped_y),
    .window_last        (mapped_last),
    .window_predictor_x (mapped_predictor_x),
    .window_predictor_y (mapped_predictor_y),
    .window_x           (mapped_window_x),
    .window_y           (mapped_window_y),
    .window_address     (mapped_address)
  );

  fetch_engine u_fetch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .gate_n            (core_gate_n),
    .test_mode         (test_mode),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .stride            (stride),
    .block_start       (fetch_start),
    .block_address     (mapped_address),
    .busy              (fetch_busy),
    .window_valid      (beat_valid),
    .window_reference  (beat_reference),
    .window_addr       (beat_addr),
    .window_data       (beat_data),
    .fetch_error_event (fetch_error_event)
  );

  dispatcher u_dispatcher (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .gate_n               (core_gate_n),
    .test_mode            (test_mode),
    .src_valid            (src_valid),
    .src_ready            (src_ready),
    .src_data             (src_data),
    .src_sof              (src_sof),
    .set_pending          (set_pending),
    .register_rst_n       (axil_logic_rst_n),
    .staged_width_blocks  (staged_width_blocks),
    .staged_height_blocks (staged_height_blocks),
    .staged_stride        (staged_stride),
    .staged_lambda        (staged_lambda),
    .staged_base          (staged_base),
    .staged_affine        (staged_affine),
    .set_taken_event      (set_taken_event),
    .source_error_event   (source_error_event),
    .frame_count          (frame_count),
    .width_blocks         (width_blocks),
    .height_blocks        (height_blocks),
    .stride               (stride),
    .base                 (base),
    .affine               (affine),
    .frame_start          (frame_start),
    .predictor_busy       (predictor_busy),
    .mapper_busy          (mapper_busy),
    .block_valid          (mapped_valid),
    .block_ready          (mapped_ready),
    .block_x              (mapped_x),
    .block_y              (mapped_y),
    .block_last           (mapped_last),
    .block_predictor_x    (mapped_predictor_x),
    .block_predictor_y    (mapped_predictor_y),
    .block_window_x       (mapped_window_x),
    .block_window_y       (mapped_window_y),
    .fetch_start          (fetch_start),
    .fetch_busy           (fetch_busy),
    .beat_valid           (beat_valid),
    .beat_reference       (beat_reference),
    .beat_addr            (beat_addr),
    .beat_data            (beat_data),
    .partition_rst_n      (partition_rst_n),
    .fill_valid           (fill_valid),
    .fill_desc            (fill_desc),
    .fill_addr            (fill_addr),
    .fill_data            (fill_data),
    .fill_free            (fill_free),
    .row_valid            (row_valid),
    .row_data             (row_data),
    .row_ready            (row_ready)
  );

  result_collector u_collector (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .gate_n              (core_gate_n),
    .test_mode           (test_mode),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .partition_res_valid (partition_res_valid),
    .partition_res_ready (partition_res_ready),
    .partition_res_data  (partition_res_data)
  );

  // Search partitions, chain 4p+k of the top is chain k of partition p
  for (genvar p = 0; p < 8; p++) begin : g_partition
    search_partition u_partition (
      .clk        (clk),
      .rst_n      (partition_rst_n[p]),
      .fill_valid (fill_valid[p]),
      .fill_desc  (fill_desc[p]),
      .fill_addr  (fill_addr[p]),
      .fill_data  (fill_data[p]),
      .fill_free  (fill_free[p]),
      .src_valid  (row_valid[p]),
      .src_ready  (row_ready[p]),
      .src_data   (row_data[p]),
      .res_valid  (partition_res_valid[p]),
      .res_ready  (partition_res_ready[p]),
      .res_data   (partition_res_data[p]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (scan_in[4 * p +: 4]),
      .scan_out   (scan_out[4 * p +: 4])
    );
  end

  // The top's own chains are stitched after synthesis
  assign scan_out[34:32] = 3'b000;

endmodule
