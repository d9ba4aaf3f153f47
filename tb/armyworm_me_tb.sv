`timescale 1ns/1ps
// Self-checking top-level testbench, one scenario per +test= run
module armyworm_me_tb;

  localparam logic [7:0] CONTROL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] FRAME_SIZE = 8'h08;
  localparam logic [7:0] STRIDE = 8'h0C;
  localparam logic [7:0] LAMBDA = 8'h10;
  localparam logic [7:0] FRAME_COUNT = 8'h14;
  localparam logic [7:0] REF0_BASE_LO = 8'h20;
  localparam logic [7:0] REF1_A3 = 8'h54;

  localparam logic [31:0] COMMIT = 32'h1;
  localparam logic [31:0] IRQ_ENABLE = 32'h2;
  localparam logic [31:0] PENDING = 32'h1;
  localparam logic [31:0] SET_TAKEN = 32'h2;
  localparam logic [31:0] SOURCE_ERROR = 32'h4;
  localparam logic [31:0] FETCH_ERROR = 32'h8;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int SET_WRITES = 19;
  localparam int TAKE_TIMEOUT = 100000;
  localparam int FRAME_TIMEOUT = 20000;
  localparam int EARLIEST_SOF = -4;
  localparam int LATEST_SOF = 12;

  // Clocks: axil_clk toggles on every rising edge of clk
  real  period_ns;
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8417;
    end
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Ports
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         src_valid;
  logic         src_ready;
  logic [127:0] src_data;
  logic         src_sof;
  logic         res_valid;
  logic         res_ready;
  logic [95:0]  res_data;
  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [34:0]  scan_in;
  logic [34:0]  scan_out;

  // Bench controls
  logic [7:0] latency;
  logic       address_stalls;
  logic       data_gaps;
  int         error_request;
  logic       source_gaps;
  logic       restart;
  int         beat_limit;
  logic       result_gaps;
  logic       jump;
  int         result_jump_to;
  int         request_jump_to;
  logic       checks_on;
  int         outstanding;
  int         accepted;
  int         source_total;
  int         result_index;
  int         result_total;
  int         request_index;
  int         request_total;
  logic       activity;

  armyworm_me dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .src_valid      (src_valid),
    .src_ready      (src_ready),
    .src_data       (src_data),
    .src_sof        (src_sof),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  axi_memory_model u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .latency        (latency),
    .address_stalls (address_stalls),
    .data_gaps      (data_gaps),
    .error_request  (error_request),
    .arvalid        (m_axi_arvalid),
    .arready        (m_axi_arready),
    .araddr         (m_axi_araddr),
    .arlen          (m_axi_arlen),
    .rvalid         (m_axi_rvalid),
    .rready         (m_axi_rready),
    .rdata          (m_axi_rdata),
    .rresp          (m_axi_rresp),
    .rlast          (m_axi_rlast)
  );

  axi_lite_master u_axil (
    .clk     (axil_clk),
    .rst_n   (axil_rst_n),
    .awaddr  (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata   (s_axil_wdata),
    .wstrb   (s_axil_wstrb),
    .wvalid  (s_axil_wvalid),
    .wready  (s_axil_wready),
    .bresp   (s_axil_bresp),
    .bvalid  (s_axil_bvalid),
    .bready  (s_axil_bready),
    .araddr  (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata   (s_axil_rdata),
    .rresp   (s_axil_rresp),
    .rvalid  (s_axil_rvalid),
    .rready  (s_axil_rready)
  );

  top_source_driver u_source (
    .clk        (clk),
    .gaps       (source_gaps),
    .restart    (restart),
    .beat_limit (beat_limit),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .src_sof    (src_sof),
    .accepted   (accepted),
    .total      (source_total)
  );

  top_result_checker u_results (
    .clk             (clk),
    .gaps            (result_gaps),
    .jump            (jump),
    .jump_to         (result_jump_to),
    .source_accepted (accepted),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .index           (result_index),
    .total           (result_total)
  );

  top_request_checker u_requests (
    .clk     (clk),
    .jump    (jump),
    .jump_to (request_jump_to),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .index   (request_index),
    .total   (request_total)
  );

  top_handshake_monitor u_monitor (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .enable         (checks_on),
    .src_ready      (src_ready),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .s_axil_awready (s_axil_awready),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .outstanding    (outstanding)
  );

  top_scan_monitor u_scan_monitor (
    .clk       (clk),
    .enable    (checks_on),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in)
  );

  assign activity = (src_valid && src_ready)
                 || (res_valid && res_ready)
                 || (m_axi_arvalid && m_axi_arready)
                 || (m_axi_rvalid && m_axi_rready)
                 || (s_axil_awvalid && s_axil_awready)
                 || (s_axil_arvalid && s_axil_arready);

  top_watchdog u_watchdog (
    .clk         (clk),
    .activity    (activity),
    .idle_limit  (40000),
    .cycle_limit (3000000)
  );

  // Run description
  logic [31:0] run_info [0:159];
  logic [39:0] set_words [0:1023];
  logic [31:0] group_counts [0:4095];
  string       test;

  function automatic int sets();
    return int'(run_info[0]);
  endfunction

  function automatic int frames();
    return int'(run_info[5]);
  endfunction

  function automatic int segment_results(input int segment);
    return int'(run_info[16 + segment]);
  endfunction

  function automatic int segment_requests(input int segment);
    return int'(run_info[24 + segment]);
  endfunction

  // Beat index of the sof of each frame, and the end of the stream after the last
  function automatic int sof(input int k);
    return k < frames() ? int'(run_info[32 + k]) : int'(run_info[1]);
  endfunction

  // First expected result and read request of each frame
  function automatic int frame_results(input int k);
    return k < frames() ? int'(run_info[64 + k]) : int'(run_info[2]);
  endfunction

  function automatic int frame_requests(input int k);
    return k < frames() ? int'(run_info[96 + k]) : int'(run_info[3]);
  endfunction

  function automatic logic [31:0] set_value(input int k, input logic [7:0] address);
    for (int i = 0; i < SET_WRITES; i++) begin
      if (set_words[k * SET_WRITES + i][39:32] == address) begin
        return set_words[k * SET_WRITES + i][31:0];
      end
    end
    return 32'h0;
  endfunction

  task automatic fail(input string message);
    $display("BENCH FAIL %s", message);
    $error("%s", message);
  endtask

  // Bench controls change a quarter period after an edge, never at one
  task automatic off_edge();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Register access

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    u_axil.write(address, data, response);
    if (response !== expected) begin
      fail($sformatf("write of %08h to %02h: bresp %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask,
                                 input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0] response;
    u_axil.read(address, data, response);
    if (response !== expected) begin
      fail($sformatf("read of %02h: rresp %b, expected %b", address, response, expected));
    end
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("read of %02h gave %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  task automatic stage_set(input int k);
    for (int i = 0; i < SET_WRITES; i++) begin
      write_register(set_words[k * SET_WRITES + i][39:32], set_words[k * SET_WRITES + i][31:0], OKAY);
    end
  endtask

  task automatic program_set(input int k);
    stage_set(k);
    write_register(CONTROL, COMMIT | IRQ_ENABLE, OKAY);
  endtask

  task automatic wait_irq(input string what);
    int waited;
    waited = 0;
    while (irq !== 1'b1) begin
      @(posedge axil_clk);
      waited = waited + 1;
      if (waited > TAKE_TIMEOUT) begin
        fail($sformatf("no irq for %s", what));
      end
    end
  endtask

  task automatic acknowledge_take(input string what);
    logic [31:0] status;
    logic [1:0] response;
    u_axil.read(STATUS, status, response);
    if (response !== OKAY || status[1:0] !== 2'b10) begin
      fail($sformatf("after %s STATUS reads %08h (rresp %b), expected SET_TAKEN set and PENDING clear",
                     what, status, response));
    end
    write_register(STATUS, SET_TAKEN, OKAY);
    expect_register(STATUS, 32'h0, SET_TAKEN, OKAY);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) begin
      fail($sformatf("irq still high after clearing SET_TAKEN of %s", what));
    end
  endtask

  // Commit each set once the previous one is taken
  task automatic follow_takes(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      wait_irq($sformatf("the take of set %0d", k));
      acknowledge_take($sformatf("the take of set %0d", k));
      if (k < last) begin
        program_set(k + 1);
      end
    end
  endtask

  task automatic wait_results(input int count);
    while (result_index < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_accepted(input int count);
    while (accepted < count) begin
      @(posedge clk);
    end
  endtask

  // Resets: each pin falls and rises between clock edges

  task automatic start_run();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.4);
    axil_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    #(period_ns * 0.7);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // The checkers move to the model's next segment, which starts at frame 0
  task automatic drop_core_reset(input int segment);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    off_edge();
    jump = 1'b1;
    result_jump_to = segment_results(segment);
    request_jump_to = segment_requests(segment);
    off_edge();
    jump = 1'b0;
  endtask

  // Both resets, with the source and the checkers back at the start of the run
  task automatic restart_run();
    off_edge();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    beat_limit = 0;
    restart = 1'b1;
    jump = 1'b1;
    result_jump_to = 0;
    request_jump_to = 0;
    off_edge();
    restart = 1'b0;
    jump = 1'b0;
    start_run();
  endtask

  task automatic release_core_reset();
    repeat (3) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
  endtask

  task automatic finish_run(input logic [31:0] status, input logic [31:0] status_mask, input int frames_started);
    while (result_index < result_total || request_index < request_total) begin
      @(posedge clk);
    end
    repeat (300) @(posedge clk);
    if (accepted != source_total) begin
      fail($sformatf("%0d of %0d source beats accepted", accepted, source_total));
    end
    if (outstanding != 0) begin
      fail($sformatf("%0d read beats still outstanding", outstanding));
    end
    expect_register(STATUS, status, status_mask, OKAY);
    expect_register(FRAME_COUNT, frames_started, 32'hFFFF, OKAY);
    $display("%s: %0d result words, %0d read requests, %0d source beats checked",
             test, result_total, request_total, source_total);
    $display("BENCH PASS");
    $finish;
  endtask

  // Runs

  task automatic run_stream(input logic [31:0] status);
    program_set(0);
    off_edge();
    beat_limit = source_total;
    follow_takes(0, sets() - 1);
    finish_run(status, 32'hF, sets());
  endtask

  task automatic run_core_reset();
    int stop;
    result_gaps = 1'b1;

    // Set 1 pending, frame 0 stopped at beat 17 of block 9
    stop = sof(0) + 9 * 32 + 17;
    program_set(0);
    off_edge();
    beat_limit = stop;
    wait_irq("the take of set 0");
    acknowledge_take("the take of set 0");
    program_set(1);
    wait_accepted(stop);

    // rst_n falls while beat 17 is offered and fetch is busy
    off_edge();
    beat_limit = sof(1);
    drop_core_reset(1);
    expect_register(STATUS, PENDING, PENDING | SET_TAKEN, OKAY);
    expect_register(LAMBDA, set_value(1, LAMBDA), 32'hFFFFFFFF, OKAY);
    expect_register(FRAME_SIZE, set_value(1, FRAME_SIZE), 32'hFFFFFFFF, OKAY);
    release_core_reset();

    // The rest of frame 0 is dropped and the core waits at the sof of frame 1
    wait_accepted(sof(1));
    repeat (200) @(posedge clk);
    if (request_index != segment_requests(1) || result_index != segment_results(1)) begin
      fail("reads or results after the core reset before the next src_sof");
    end
    expect_register(STATUS, PENDING | SOURCE_ERROR, 32'hF, OKAY);
    expect_register(FRAME_COUNT, 0, 32'hFFFF, OKAY);
    write_register(STATUS, SOURCE_ERROR, OKAY);

    // The pending set is taken at frame 1
    off_edge();
    beat_limit = sof(3);
    follow_takes(1, 2);

    // The sof of frame 3 waits with no set pending, and rst_n falls while
    // frame 2 returns results
    off_edge();
    beat_limit = source_total;
    wait_results(frame_results(2) + 6);
    drop_core_reset(2);
    expect_register(STATUS, 32'h0, PENDING | SET_TAKEN | SOURCE_ERROR, OKAY);
    release_core_reset();
    repeat (200) @(posedge clk);
    if (accepted != sof(3)) begin
      fail($sformatf("%0d source beats accepted, the sof of frame 3 at beat %0d had no set", accepted, sof(3)));
    end
    program_set(3);
    follow_takes(3, 3);
    finish_run(32'h0, 32'hF, 1);
  endtask

  task automatic run_axil_reset();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    longint release_cycle;
    int aborted;
    result_gaps = 1'b1;

    program_set(0);
    off_edge();
    beat_limit = sof(1);
    wait_irq("the take of set 0");
    acknowledge_take("the take of set 0");
    program_set(1);
    expect_register(STATUS, PENDING, PENDING | SET_TAKEN, OKAY);
    wait_results(6);

    // axil_rst_n falls after a read address is taken and before its data
    aborted = u_axil.aborted;
    fork
      u_axil.read(STATUS, data, read_response);
      begin
        do begin
          @(posedge axil_clk);
        end while (!(s_axil_arvalid && s_axil_arready));
        #(period_ns * 0.5);
        axil_rst_n = 1'b0;
      end
    join
    if (u_axil.aborted != aborted + 1) begin
      fail("a read answered after axil_rst_n fell");
    end
    repeat (4) @(posedge axil_clk);

    // A read and a write wait through the reset and go in the first cycle after it
    fork
      u_axil.read(FRAME_SIZE, data, read_response);
      u_axil.write(LAMBDA, 32'h33, write_response);
      begin
        repeat (3) @(posedge axil_clk);
        #(period_ns * 0.5);
        axil_rst_n = 1'b1;
        release_cycle = u_axil.cycle;
      end
    join
    if (read_response !== OKAY || data !== 32'h0 || write_response !== OKAY) begin
      fail($sformatf("first accesses after axil_rst_n: FRAME_SIZE %08h rresp %b, bresp %b",
                     data, read_response, write_response));
    end
    $display("axil_reset: read taken %0d and write %0d register cycles after the reset pin rose",
             u_axil.read_cycle - release_cycle, u_axil.write_cycle - release_cycle);
    if (irq !== 1'b0) begin
      fail("irq high after axil_rst_n");
    end

    // Defaults, with the pending commit cleared
    expect_register(CONTROL, 32'h0, 32'hFFFFFFFF, OKAY);
    expect_register(STATUS, 32'h0, 32'hFFFFFFFF, OKAY);
    expect_register(STRIDE, 32'h0, 32'hFFFFFFFF, OKAY);
    expect_register(LAMBDA, 32'h33, 32'hFFFFFFFF, OKAY);
    for (int offset = 'h20; offset <= 'h5C; offset += 4) begin
      expect_register(8'(offset), 32'h0, 32'hFFFFFFFF, OKAY);
    end

    // The core ends frame 0 with set 0, then frame 1 waits for a new commit
    off_edge();
    beat_limit = source_total;
    wait_results(frame_results(1));
    repeat (600) @(posedge clk);
    if (accepted != sof(1) || request_index != frame_requests(1)) begin
      fail($sformatf("frame 1 started although its commit was cleared by axil_rst_n: %0d beats of %0d, %0d reads of %0d",
                     accepted, sof(1), request_index, frame_requests(1)));
    end
    expect_register(STATUS, 32'h0, PENDING | SET_TAKEN, OKAY);
    program_set(1);
    follow_takes(1, 1);
    finish_run(32'h0, 32'hF, 2);
  endtask

  task automatic run_source_stall();
    int blocks;
    blocks = source_total / 32;
    program_set(0);
    fork
      follow_takes(0, sets() - 1);
      begin
        // Fetch fills every partition while block 0 is half sent
        off_edge();
        beat_limit = 17;
        repeat (3000) @(posedge clk);
        for (int b = 0; b < blocks; b++) begin
          off_edge();
          beat_limit = 32 * b + 17;
          wait_accepted(32 * b + 17);
          repeat (150) @(posedge clk);
          off_edge();
          beat_limit = 32 * (b + 1);
          wait_accepted(32 * (b + 1));
          repeat (350) @(posedge clk);
        end
        off_edge();
        beat_limit = source_total;
      end
    join
    finish_run(32'h0, 32'hF, sets());
  endtask

  task automatic run_commit_timing();
    program_set(0);
    off_edge();
    beat_limit = sof(2);
    wait_irq("the take of set 0");
    acknowledge_take("the take of set 0");

    // Late: frame 0 is done and the sof of frame 1 is offered with no set
    wait_results(frame_results(1));
    repeat (600) @(posedge clk);
    if (accepted != sof(1) || request_index != frame_requests(1)) begin
      fail($sformatf("frame 1 started before its set was committed: %0d beats of %0d, %0d reads of %0d",
                     accepted, sof(1), request_index, frame_requests(1)));
    end
    expect_register(STATUS, 32'h0, PENDING | SET_TAKEN, OKAY);
    if (irq !== 1'b0) begin
      fail("irq high before the late commit");
    end
    program_set(1);
    wait_irq("the late commit of set 1");
    acknowledge_take("the late commit of set 1");

    // Early: set 2 waits while frame 1 runs, and is taken at the sof of frame 2
    program_set(2);
    wait_accepted(sof(2));
    repeat (300) @(posedge clk);
    expect_register(STATUS, PENDING, PENDING | SET_TAKEN, OKAY);
    if (irq !== 1'b0) begin
      fail("irq high before the sof of frame 2");
    end
    off_edge();
    beat_limit = source_total;
    follow_takes(2, 2);
    finish_run(32'h0, 32'hF, 3);
  endtask

  task automatic run_short_frame();
    program_set(0);
    off_edge();
    beat_limit = sof(3);
    wait_irq("the take of set 0");
    expect_register(STATUS, 32'h0, SOURCE_ERROR, OKAY);
    acknowledge_take("the take of set 0");
    program_set(1);
    follow_takes(1, 2);

    // Frame 1 was cut short
    wait_results(frame_results(3));
    expect_register(STATUS, SOURCE_ERROR, SOURCE_ERROR | FETCH_ERROR, OKAY);
    write_register(STATUS, SOURCE_ERROR, OKAY);
    expect_register(STATUS, 32'h0, SOURCE_ERROR, OKAY);

    // Frame 3 is too long
    program_set(3);
    off_edge();
    beat_limit = source_total;
    follow_takes(3, 4);
    finish_run(SOURCE_ERROR, 32'hF, 5);
  endtask

  // A read and a write of one register offered in the same cycle
  task automatic race_read_write(input logic [7:0] address, input logic [31:0] old_value,
                                 input logic [31:0] new_value, input logic [31:0] mask);
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    logic [31:0] expected;
    @(posedge axil_clk);
    fork
      u_axil.read(address, data, read_response);
      u_axil.write(address, new_value, write_response);
    join
    expected = u_axil.read_cycle <= u_axil.write_cycle ? old_value : new_value;
    $display("register_race: read of %02h accepted %0d cycles after the write",
             address, u_axil.read_cycle - u_axil.write_cycle);
    if (read_response !== OKAY || write_response !== OKAY || (data & mask) !== (expected & mask)) begin
      fail($sformatf("read racing a write of %02h gave %08h (rresp %b, bresp %b), expected %08h",
                     address, data, read_response, write_response, expected));
    end
  endtask

  // Offer the sof of frame k at edge E0 and present a W1C of SET_TAKEN
  // after edge E0 + lead, then classify what irq did
  task automatic take_race(input int k, input int lead, output int outcome, output longint accepted_at);
    logic [1:0] response;
    logic dropped;
    logic rose;
    longint release_cycle;
    dropped = 1'b0;
    rose = 1'b0;
    @(posedge axil_clk);
    fork
      begin
        repeat (3) @(posedge axil_clk);
        release_cycle = u_axil.cycle;
        #(period_ns / 4.0);
        beat_limit = sof(k + 1);
        repeat (60) begin
          @(posedge axil_clk);
          if (irq !== 1'b1) begin
            dropped = 1'b1;
          end else if (dropped) begin
            rose = 1'b1;
          end
        end
      end
      begin
        repeat (lead + 2) @(posedge axil_clk);
        u_axil.write(STATUS, SET_TAKEN, response);
      end
    join
    accepted_at = u_axil.write_cycle - release_cycle;
    outcome = !dropped ? 1 : rose ? 0 : 2;
    if (response !== OKAY) begin
      fail("W1C of SET_TAKEN not OKAY");
    end
  endtask

  task automatic run_register_race();
    int take_latency;
    int outcome;
    int previous;
    longint accepted_at;
    longint previous_at;
    string names [0:2];
    names[0] = "clear before the take";
    names[1] = "clear and take in the same cycle";
    names[2] = "clear after the take";

    program_set(0);
    off_edge();
    beat_limit = sof(1);
    wait_irq("the take of set 0");
    acknowledge_take("the take of set 0");

    // WSTRB is ignored, every write is a full word
    u_axil.strobe = 4'h1;
    write_register(STRIDE, 32'h0000_1234, OKAY);
    u_axil.strobe = 4'h0;
    write_register(LAMBDA, 32'h2A, OKAY);
    u_axil.strobe = 4'hF;
    expect_register(STRIDE, 32'h0000_1234, 32'hFFFFFFFF, OKAY);
    expect_register(LAMBDA, 32'h2A, 32'hFFFFFFFF, OKAY);

    // Read and write of one register in the same cycle
    race_read_write(LAMBDA, 32'h2A, 32'h5C, 32'hFFFFFFFF);
    race_read_write(CONTROL, IRQ_ENABLE, 32'h0, IRQ_ENABLE);
    write_register(CONTROL, IRQ_ENABLE, OKAY);

    // Writes while PENDING is set are refused and change nothing
    program_set(1);
    write_register(LAMBDA, 32'h77, SLVERR);
    write_register(FRAME_SIZE, 32'h0003_0006, SLVERR);
    write_register(REF1_A3, 32'h1234_5678, SLVERR);
    write_register(REF0_BASE_LO, 32'h0, SLVERR);
    write_register(CONTROL, COMMIT | IRQ_ENABLE, SLVERR);
    expect_register(LAMBDA, set_value(1, LAMBDA), 32'hFFFFFFFF, OKAY);
    expect_register(FRAME_SIZE, set_value(1, FRAME_SIZE), 32'hFFFFFFFF, OKAY);
    expect_register(REF1_A3, set_value(1, REF1_A3), 32'hFFFFFFFF, OKAY);
    expect_register(REF0_BASE_LO, set_value(1, REF0_BASE_LO), 32'hFFFFFFFF, OKAY);
    expect_register(CONTROL, COMMIT | IRQ_ENABLE, 32'hFFFFFFFF, OKAY);

    // Unmapped offsets
    expect_register(8'h18, 32'h0, 32'hFFFFFFFF, SLVERR);
    expect_register(8'hFC, 32'h0, 32'hFFFFFFFF, SLVERR);
    write_register(8'h60, 32'hFFFFFFFF, SLVERR);

    // Take latency from the sof to irq, with SET_TAKEN clear
    wait_results(frame_results(1));
    @(posedge axil_clk);
    #(period_ns / 4.0);
    beat_limit = sof(2);
    take_latency = 0;
    while (irq !== 1'b1) begin
      @(posedge axil_clk);
      take_latency = take_latency + 1;
      if (take_latency > 1000) begin
        fail("no irq for the take of set 1");
      end
    end
    $display("register_race: irq %0d register cycles after the sof was offered", take_latency);
    expect_register(STATUS, SET_TAKEN, PENDING | SET_TAKEN, OKAY);

    // irq follows IRQ_ENABLE while SET_TAKEN stays
    write_register(CONTROL, 32'h0, OKAY);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE clear");
    end
    write_register(CONTROL, IRQ_ENABLE, OKAY);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b1) begin
      fail("irq low with SET_TAKEN and IRQ_ENABLE set");
    end

    // W1C of SET_TAKEN around the take, the edge moved by one from frame to frame
    previous = -1;
    previous_at = 0;
    for (int t = 0; t < 3; t++) begin
      wait_results(frame_results(2 + t));
      program_set(2 + t);
      if (previous == 2) begin
        // SET_TAKEN was cleared after the last take, so this take only sets it again
        off_edge();
        beat_limit = sof(3 + t);
        wait_irq($sformatf("the take of set %0d", 2 + t));
        previous = -1;
        continue;
      end
      expect_register(STATUS, PENDING | SET_TAKEN, PENDING | SET_TAKEN, OKAY);
      take_race(2 + t, (take_latency > 3 ? take_latency - 5 : -2) + t, outcome, accepted_at);
      $display("register_race: W1C accepted %0d cycles after the sof was offered: %s",
               accepted_at, names[outcome]);
      expect_register(STATUS, outcome == 2 ? 32'h0 : SET_TAKEN, PENDING | SET_TAKEN, OKAY);
      if (previous == 0 && outcome == 2 && accepted_at == previous_at + 1) begin
        fail("a W1C in the cycle of the take cleared SET_TAKEN");
      end
      if (previous > outcome) begin
        fail("W1C outcomes out of order");
      end
      previous = outcome;
      previous_at = accepted_at;
    end
    finish_run(32'h0, SOURCE_ERROR | FETCH_ERROR, sets());
  endtask

  task automatic run_virus();
    int blocks;
    longint first;
    longint last;
    longint span;
    program_set(0);
    off_edge();
    beat_limit = source_total;
    follow_takes(0, sets() - 1);
    while (result_index < result_total) begin
      @(posedge clk);
    end

    // Whole rounds of eight blocks, after the first two rounds
    blocks = result_total / 2;
    first = 16;
    last = first + 8 * ((blocks - 1 - first) / 8);
    span = u_results.word_cycle[2 * last + 1] - u_results.word_cycle[2 * first + 1];
    $display("FIGURE cycles_per_block %0d", (span + (last - first) / 2) / (last - first));
    finish_run(32'h0, 32'hF, sets());
  endtask

  // Both references of every block are the same, so each reference's group
  // covers the other's loop and a search reads its groups back to back.
  // Blocks n and n + 8 share a partition and their fetches take the same
  // time, so their results lie eight fetches apart plus 16 cycles for each
  // group that block n + 8 has more.
  task automatic run_search_time();
    int blocks;
    longint spacing;
    longint first_spacing;
    program_set(0);
    off_edge();
    beat_limit = source_total;
    follow_takes(0, sets() - 1);
    wait_results(result_total);

    blocks = result_total / 2;
    first_spacing = 0;
    for (int n = 0; n + 8 < blocks; n++) begin
      spacing = u_results.word_cycle[2 * (n + 8)] - u_results.word_cycle[2 * n]
              - 16 * (longint'(group_counts[n + 8]) - longint'(group_counts[n]));
      $display("search_time: blocks %0d and %0d, %0d and %0d groups, %0d cycles apart less the group difference",
               n, n + 8, group_counts[n], group_counts[n + 8], spacing);
      if (n == 0) begin
        first_spacing = spacing;
      end else if (spacing != first_spacing) begin
        fail($sformatf("blocks %0d and %0d lie %0d cycles apart less the group difference, blocks 0 and 8 %0d",
                       n, n + 8, spacing, first_spacing));
      end
    end
    finish_run(32'h0, 32'hF, sets());
  endtask

  // axil_rst_n falls a quarter period after clk edge F, with the src_sof
  // beat presented from edge F + lead. Either the core took the whole set
  // before the register reset, or the commit is cleared and the frame waits
  // for the same set committed again. It must run on that set either way.
  function automatic string fall_name(input int parity);
    return parity == 0 ? "fall after an axil_clk edge" : "fall one clk edge after an axil_clk edge";
  endfunction

  task automatic take_point(input int lead, input int parity, output logic started);
    string point;
    int waited;
    point = $sformatf("sof %0d cycles after the axil_rst_n fall, %0s", lead, fall_name(parity));
    $display("reset_take: %s", point);
    restart_run();
    program_set(0);
    expect_register(STATUS, PENDING, 32'hF, OKAY);

    @(posedge axil_clk);
    repeat (parity) @(posedge clk);
    fork
      begin
        repeat (8) @(posedge clk);
        #(period_ns / 4.0);
        axil_rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #(period_ns / 2.0);
        axil_rst_n = 1'b1;
      end
      begin
        repeat (7 + lead) @(posedge clk);
        #(period_ns / 4.0);
        beat_limit = source_total;
      end
    join

    // The commit is gone. A frame that has not started by the end of the
    // staging writes must wait for the new commit.
    expect_register(STATUS, 32'h0, 32'hF, OKAY);
    stage_set(0);
    started = request_index > 0;
    write_register(CONTROL, COMMIT | IRQ_ENABLE, OKAY);

    waited = 0;
    while (result_index < result_total || request_index < request_total) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > FRAME_TIMEOUT) begin
        fail($sformatf("%s: frame not done after %0d cycles, %0d of %0d read requests and %0d of %0d results",
                       point, FRAME_TIMEOUT, request_index, request_total, result_index, result_total));
        $finish;
      end
    end
    repeat (300) @(posedge clk);
    if (accepted != source_total || outstanding != 0) begin
      fail($sformatf("%s: %0d of %0d source beats accepted, %0d read beats outstanding",
                     point, accepted, source_total, outstanding));
    end

    // The set committed again is still pending, or was taken by this frame
    expect_register(STATUS, started ? PENDING : SET_TAKEN, 32'hF, OKAY);
    expect_register(FRAME_COUNT, 1, 32'hFFFF, OKAY);
    if (irq !== !started) begin
      fail($sformatf("%s: irq %b at the end of the frame", point, irq));
    end
    if (started) begin
      $display("reset_take: set taken before the register reset");
    end else begin
      $display("reset_take: commit cleared, frame waited for the new commit");
    end
  endtask

  task automatic run_reset_take();
    logic started;
    int taken;
    int waited;
    for (int parity = 0; parity < 2; parity++) begin
      taken = 0;
      waited = 0;
      for (int lead = EARLIEST_SOF; lead <= LATEST_SOF; lead++) begin
        take_point(lead, parity, started);
        if (started) begin
          taken = taken + 1;
        end else begin
          waited = waited + 1;
        end
      end

      // Both outcomes, or the sweep missed the register reset
      if (taken == 0 || waited == 0) begin
        fail($sformatf("%s: %0d sweep points took the set and %0d waited", fall_name(parity), taken, waited));
      end
      $display("reset_take: %s: %0d points took the set before the register reset, %0d waited",
               fall_name(parity), taken, waited);
    end
    $display("%s: %0d result words, %0d read requests, %0d source beats checked at each of %0d points",
             test, result_total, request_total, source_total, 2 * (LATEST_SOF - EARLIEST_SOF + 1));
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/top";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "normal";
    end
    $readmemh({cases, "/", test, "/run.memh"}, run_info);
    $readmemh({cases, "/", test, "/sets.memh"}, set_words);

    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    latency = 8'd12;
    address_stalls = 1'b0;
    data_gaps = 1'b0;
    error_request = -1;
    source_gaps = 1'b0;
    restart = 1'b0;
    beat_limit = 0;
    result_gaps = 1'b0;
    jump = 1'b0;
    result_jump_to = 0;
    request_jump_to = 0;
    checks_on = 1'b0;

    case (test)
      "backpressure": begin
        latency = 8'd30;
        address_stalls = 1'b1;
        data_gaps = 1'b1;
        source_gaps = 1'b1;
        result_gaps = 1'b1;
        error_request = 1000;
      end
      "virus": begin
        latency = 8'd16;
      end
      "search_time": begin
        $readmemh({cases, "/", test, "/groups.memh"}, group_counts);
      end
      default: begin
      end
    endcase

    start_run();
    case (test)
      "normal": run_stream(32'h0);
      "backpressure": run_stream(FETCH_ERROR);
      "edges": run_stream(32'h0);
      "core_reset": run_core_reset();
      "axil_reset": run_axil_reset();
      "source_stall": run_source_stall();
      "commit_timing": run_commit_timing();
      "short_frame": run_short_frame();
      "register_race": run_register_race();
      "virus": run_virus();
      "search_time": run_search_time();
      "reset_take": run_reset_take();
      default: fail($sformatf("unknown test %s", test));
    endcase
  end

endmodule
