// AXI4-Lite register file on axil_clk. It stages the next frame's parameter
// set, hands it to the core through PENDING, and keeps status and the
// interrupt. The core reads PENDING and the staged registers directly and
// answers with events that it holds for two clk cycles, one axil_clk edge.
module axil_regs (
  input  logic                  axil_clk,
  input  logic                  rst_n,
  input  logic                  gate_n,
  input  logic                  test_mode,

  input  logic [7:0]            s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [7:0]            s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic                  irq,

  output logic                  set_pending,
  output logic [8:0]            staged_width_blocks,
  output logic [7:0]            staged_height_blocks,
  output logic [15:0]           staged_stride,
  output logic [7:0]            staged_lambda,
  output logic [1:0][39:0]      staged_base,
  output logic [1:0][5:0][31:0] staged_affine,

  input  logic                  set_taken_event,
  input  logic                  source_error_event,
  input  logic                  fetch_error_event,
  input  logic [15:0]           frame_count
);

  localparam logic [5:0] CONTROL = 6'h00;
  localparam logic [5:0] STATUS = 6'h01;
  localparam logic [5:0] FRAME_SIZE = 6'h02;
  localparam logic [5:0] STRIDE = 6'h03;
  localparam logic [5:0] LAMBDA = 6'h04;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        write_ready;
  logic        write_accepted;
  logic [5:0]  write_index;
  logic [31:0] write_data;
  logic        read_ready;
  logic        read_accepted;
  logic [5:0]  read_index;
  logic        response_error;
  logic        bvalid;
  logic        rvalid;
  logic        rresp_error;

  logic        irq_enable;
  logic        set_taken;
  logic        source_error;
  logic        fetch_error;

  logic        write_reference;
  logic        write_staged;
  logic        write_allowed;
  logic        commit;
  logic [18:0] staged_write;
  logic        set_taken_next;
  logic        irq_enable_next;
  logic [23:0][31:0] register_view;
  logic [31:0] read_value;
  logic        read_error;

  // Write address and data together
  assign s_axil_awready = write_ready & gate_n;
  assign s_axil_wready = write_ready & gate_n;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_accepted <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & ~write_accepted & ~bvalid;
      write_accepted <= s_axil_awvalid & s_axil_wvalid & write_ready & gate_n;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (write_ready) begin
      write_index <= s_axil_awaddr[7:2];
      write_data <= s_axil_wdata;
    end
  end

  // Write response
  assign s_axil_bvalid = bvalid & gate_n;
  assign s_axil_bresp = response_error ? SLVERR : OKAY;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      bvalid <= 1'b0;
      response_error <= 1'b0;
    end else if (write_accepted) begin
      bvalid <= 1'b1;
      response_error <= ~write_allowed;
    end else if (s_axil_bready & gate_n) begin
      bvalid <= 1'b0;
    end
  end

  // Read address
  assign s_axil_arready = read_ready & gate_n;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_accepted <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & ~read_accepted & ~rvalid;
      read_accepted <= s_axil_arvalid & read_ready & gate_n;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_ready) begin
      read_index <= s_axil_araddr[7:2];
    end
  end

  // Write decode
  assign write_reference = (write_index[5:3] == 3'b001) | (write_index[5:3] == 3'b010);

  always_comb begin
    write_staged = write_reference;
    write_allowed = 1'b1;
    if (write_index == FRAME_SIZE || write_index == STRIDE || write_index == LAMBDA) begin
      write_staged = 1'b1;
    end
    if (write_staged && set_pending) begin
      write_allowed = 1'b0;
    end
    if (write_index == CONTROL && write_data[0] && set_pending) begin
      write_allowed = 1'b0;
    end
    if (write_index == 6'h06 || write_index == 6'h07 || write_index[5:3] > 3'b010) begin
      write_allowed = 1'b0;
    end
  end

  assign commit = write_accepted & write_allowed & (write_index == CONTROL) & write_data[0];

  // Pending set
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      set_pending <= 1'b0;
    end else if (set_taken_event) begin
      set_pending <= 1'b0;
    end else if (commit) begin
      set_pending <= 1'b1;
    end
  end

  // Status, events win over clears
  assign set_taken_next = set_taken_event | (set_taken & ~(write_accepted & write_index == STATUS & write_data[1]));
  assign irq_enable_next = (write_accepted & write_allowed & write_index == CONTROL) ? write_data[1] : irq_enable;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b0;
      set_taken <= 1'b0;
      source_error <= 1'b0;
      fetch_error <= 1'b0;
      irq <= 1'b0;
    end else begin
      irq_enable <= irq_enable_next;
      set_taken <= set_taken_next;
      source_error <= source_error_event | (source_error & ~(write_accepted & write_index == STATUS & write_data[2]));
      fetch_error <= fetch_error_event | (fetch_error & ~(write_accepted & write_index == STATUS & write_data[3]));
      irq <= set_taken_next & irq_enable_next;
    end
  end

  // Staged set
  always_comb begin
    staged_write = '0;
    if (write_accepted && write_allowed && write_staged) begin
      if (write_index == FRAME_SIZE) begin
        staged_write[0] = 1'b1;
      end
      if (write_index == STRIDE) begin
        staged_write[1] = 1'b1;
      end
      if (write_index == LAMBDA) begin
        staged_write[2] = 1'b1;
      end
      if (write_reference) begin
        staged_write[{1'b0, write_index[4], write_index[2:0]} + 5'd3] = 1'b1;
      end
    end
  end

  logic [18:0] staged_clk;
  logic [31:0] staged_value;

  // Reset loads zeros through the clock gates, so one masked copy of the
  // write data serves every staged register
  assign staged_value = rst_n ? write_data : 32'd0;

  for (genvar g = 0; g < 19; g++) begin : g_staged_gate
    clock_gate u_gate (
      .clk       (axil_clk),
      .enable    (staged_write[g] | ~rst_n),
      .test_mode (test_mode),
      .gated_clk (staged_clk[g])
    );
  end

  always_ff @(posedge staged_clk[0]) begin
    staged_width_blocks <= staged_value[8:0];
    staged_height_blocks <= staged_value[23:16];
  end

  always_ff @(posedge staged_clk[1]) begin
    staged_stride <= staged_value[15:0];
  end

  always_ff @(posedge staged_clk[2]) begin
    staged_lambda <= staged_value[7:0];
  end

  for (genvar f = 0; f < 2; f++) begin : g_reference
    logic [31:0] base_low;
    logic [7:0]  base_high;

    always_ff @(posedge staged_clk[8 * f + 3]) begin
      base_low <= staged_value;
    end

    always_ff @(posedge staged_clk[8 * f + 4]) begin
      base_high <= staged_value[7:0];
    end

    assign staged_base[f] = {base_high, base_low};

    for (genvar k = 0; k < 6; k++) begin : g_affine
      logic [31:0] parameter_value;

      always_ff @(posedge staged_clk[8 * f + k + 5]) begin
        parameter_value <= staged_value;
      end

      assign staged_affine[f][k] = parameter_value;
    end
  end

  // Read decode
  assign register_view[0] = {30'd0, irq_enable, set_pending};
  assign register_view[1] = {28'd0, fetch_error, source_error, set_taken, set_pending};
  assign register_view[2] = {8'd0, staged_height_blocks, 7'd0, staged_width_blocks};
  assign register_view[3] = {16'd0, staged_stride};
  assign register_view[4] = {24'd0, staged_lambda};
  assign register_view[5] = {16'd0, frame_count};
  assign register_view[6] = 32'd0;
  assign register_view[7] = 32'd0;

  for (genvar f = 0; f < 2; f++) begin : g_view
    assign register_view[8 * f + 8] = staged_base[f][31:0];
    assign register_view[8 * f + 9] = {24'd0, staged_base[f][39:32]};
    for (genvar k = 0; k < 6; k++) begin : g_affine
      assign register_view[8 * f + k + 10] = staged_affine[f][k];
    end
  end

  always_comb begin
    read_value = '0;
    for (int k = 0; k < 24; k++) begin
      read_value = read_value | (register_view[k] & {32{read_index == 6'(k)}});
    end
  end

  assign read_error = (read_index[5:3] > 3'b010) | (read_index == 6'h06) | (read_index == 6'h07);

  // Read data
  assign s_axil_rvalid = rvalid & gate_n;
  assign s_axil_rresp = rresp_error ? SLVERR : OKAY;

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      rvalid <= 1'b0;
    end else if (read_accepted) begin
      rvalid <= 1'b1;
    end else if (s_axil_rready & gate_n) begin
      rvalid <= 1'b0;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_rdata <= '0;
      rresp_error <= 1'b0;
    end else if (read_accepted) begin
      s_axil_rdata <= read_value;
      rresp_error <= read_error;
    end
  end

endmodule
