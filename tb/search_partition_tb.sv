// Self-checking testbench of one search partition
`timescale 1ns/1ps

module search_partition_tb;

  localparam int MAX_BLOCKS = 16;
  localparam int FILL_LINES = 241;
  localparam int WATCHDOG_CYCLES = 30000;
  localparam int SEARCH_LIMIT = 4800;
  localparam int RUN_LIMIT = 400000;
  localparam int MEASURE_FROM = 2;

  // Clock and reset
  real period_ns = 0.8417;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8417;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ports
  logic         fill_valid = 1'b0;
  logic         fill_desc = 1'b0;
  logic [7:0]   fill_addr = 8'd0;
  logic [255:0] fill_data = 256'd0;
  logic         fill_free;
  logic         src_valid = 1'b0;
  logic         src_ready;
  logic [127:0] src_data = 128'd0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [95:0]  res_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in = 4'd0;
  logic [3:0]   scan_out;

  search_partition dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fill_valid (fill_valid),
    .fill_desc  (fill_desc),
    .fill_addr  (fill_addr),
    .fill_data  (fill_data),
    .fill_free  (fill_free),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Case files
  string test_name = "normal";
  logic [264:0] fill_lines [0:MAX_BLOCKS*FILL_LINES-1];
  logic [127:0] source_rows [0:MAX_BLOCKS*16-1];
  logic [95:0]  result_words [0:MAX_BLOCKS*2-1];
  logic [31:0]  block_count_file [0:0];
  logic [31:0]  read_spans [0:MAX_BLOCKS-1];
  int block_count = 0;

  // Run settings
  int  fill_limit = 0;
  int  fill_gap_percent = 0;
  bit  fill_shuffle = 1'b0;
  int  source_limit = 0;
  int  source_gap_percent = 0;
  int  ready_percent = 100;
  bit  ready_hold = 1'b0;
  bit  drivers_on = 1'b0;

  // Status
  int  errors = 0;
  int  cycle = 0;
  int  last_progress = 0;
  int  fill_next = 0;
  int  fill_block = 0;
  int  fill_beat = 0;
  bit  fill_busy = 1'b0;
  bit  fill_started = 1'b0;
  int  fill_done_blocks = 0;
  int  source_next = 0;
  int  source_done = 0;
  int  descriptors = 0;
  int  result_next = 0;
  int  result_end = 0;
  int  first_word_cycle = -1;
  int  longest_search = 0;
  bit  measure = 1'b0;
  logic [31:0] fill_random = 32'h1234_5678;
  logic [31:0] source_random = 32'h9abc_def1;
  logic [31:0] sink_random = 32'h2468_ace1;

  // The first $error ends a Verilator run, so the line printed before it names the fault
  task automatic fail(input string message);
    errors = errors + 1;
    $display("BENCH FAIL %s: %s", test_name, message);
    $error("%s", message);
  endtask

  // Each driver draws from its own generator, so runs repeat in every simulator
  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic bit chance(input logic [31:0] state, input int percent);
    return (int'(state[30:0]) % 100) < percent;
  endfunction

  // Quarter-cycle step for the run sequence, away from both clock edges
  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #(period_ns / 4.0);
  endtask

  // Fill driver
  // A block starts only on fill_free high, once per low phase of fill_free
  function automatic int fill_line(input int block, input int beat);
    int order;
    order = beat;
    if (fill_shuffle && beat > 0) begin
      order = 1 + ((beat - 1) * 97) % 240;
    end
    return block * FILL_LINES + order;
  endfunction

  always @(negedge clk) begin
    logic [264:0] line;
    fill_valid <= 1'b0;
    if (!rst_n || !drivers_on) begin
      fill_busy <= 1'b0;
      fill_started <= 1'b0;
    end else begin
      if (!fill_free) begin
        fill_started <= 1'b0;
      end
      fill_random = advance(fill_random);
      if (fill_busy) begin
        if (!chance(fill_random, fill_gap_percent)) begin
          line = fill_lines[fill_line(fill_block, fill_beat)];
          fill_valid <= 1'b1;
          fill_desc <= line[264];
          fill_addr <= line[263:256];
          fill_data <= line[255:0];
          if (fill_beat == FILL_LINES - 1) begin
            fill_busy <= 1'b0;
            fill_done_blocks <= fill_done_blocks + 1;
          end
          fill_beat <= fill_beat + 1;
        end
      end else if (fill_next < fill_limit && fill_free === 1'b1 && !fill_started) begin
        line = fill_lines[fill_line(fill_next, 0)];
        fill_valid <= 1'b1;
        fill_desc <= line[264];
        fill_addr <= line[263:256];
        fill_data <= line[255:0];
        fill_block <= fill_next;
        fill_beat <= 1;
        fill_busy <= 1'b1;
        fill_started <= 1'b1;
        fill_next <= fill_next + 1;
      end
    end
  end

  // Source driver
  // A row stays on the port until it transfers, gaps come only between transfers
  always @(negedge clk) begin
    source_random = advance(source_random);
    if (!drivers_on) begin
      src_valid <= 1'b0;
    end else if (src_valid && source_done == source_next) begin
      src_valid <= 1'b1;
    end else if (source_done < source_limit && !chance(source_random, source_gap_percent)) begin
      src_valid <= 1'b1;
      src_data <= source_rows[source_done];
      source_next <= source_done;
    end else begin
      src_valid <= 1'b0;
      source_next <= -1;
    end
  end

  // Result sink
  always @(negedge clk) begin
    sink_random = advance(sink_random);
    res_ready <= !ready_hold && chance(sink_random, ready_percent);
  end

  // Port monitor and result checker
  logic        rst_n_seen = 1'b0;
  logic        reset_applied = 1'b0;
  logic        fill_free_seen = 1'b0;
  logic        descriptor_seen = 1'b0;
  logic        result_held = 1'b0;
  logic [95:0] result_held_word = 96'd0;

  function automatic string describe(input logic [95:0] word);
    return $sformatf("block (%0d,%0d) ref %0d last %0d mv (%0d,%0d) cost %0d sad %0d frame %0d",
                     word[7:0], word[15:8], word[16], word[17],
                     $signed(word[31:18]), $signed(word[45:32]), word[63:46], word[79:64], word[95:80]);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Nothing is offered while the partition is in reset
    if (!rst_n_seen && reset_applied) begin
      if (res_valid !== 1'b0 || src_ready !== 1'b0 || fill_free !== 1'b0) begin
        fail($sformatf("cycle %0d: res_valid %b src_ready %b fill_free %b in reset",
                       cycle, res_valid, src_ready, fill_free));
      end
    end

    if (rst_n && reset_applied) begin
      if ($isunknown(res_valid) || $isunknown(src_ready) || $isunknown(fill_free)) begin
        fail($sformatf("cycle %0d: unknown handshake output, res_valid %b src_ready %b fill_free %b",
                       cycle, res_valid, src_ready, fill_free));
      end

      // A held result word stays on the port unchanged
      if (result_held && (res_valid !== 1'b1 || res_data !== result_held_word)) begin
        fail($sformatf("cycle %0d: result word changed while not accepted", cycle));
      end

      // fill_free falls after an accepted descriptor
      if (descriptor_seen && fill_free) begin
        fail($sformatf("cycle %0d: fill_free high in the cycle after a descriptor", cycle));
      end

      // The buffers swap only when the source of the new block is complete
      if (fill_free && !fill_free_seen && descriptors > 0 && source_done < 16 * descriptors) begin
        fail($sformatf("cycle %0d: buffers swapped to block %0d with %0d of its rows",
                       cycle, descriptors - 1, source_done - 16 * (descriptors - 1)));
      end

      // A block's rows are never refused once its first row is in
      if (source_done % 16 != 0 && src_ready !== 1'b1) begin
        fail($sformatf("cycle %0d: src_ready low in mid-block at row %0d", cycle, source_done % 16));
      end

      if (fill_valid && fill_desc) begin
        descriptors <= descriptors + 1;
      end

      if (src_valid && src_ready) begin
        source_done <= source_done + 1;
      end

      if (res_valid && res_ready) begin
        last_progress <= cycle;
        if ($isunknown(res_data)) begin
          fail($sformatf("cycle %0d: unknown result word", cycle));
        end else if (result_next >= result_end) begin
          fail($sformatf("cycle %0d: unexpected result %s", cycle, describe(res_data)));
        end else if (res_data !== result_words[result_next]) begin
          fail($sformatf("cycle %0d: block %0d word %0d\n  expected %s\n  received %s",
                         cycle, result_next / 2, result_next % 2,
                         describe(result_words[result_next]), describe(res_data)));
        end
        if (result_next % 2 == 0) begin
          if (measure && first_word_cycle >= 0 && result_next / 2 >= MEASURE_FROM) begin
            if (cycle - first_word_cycle > longest_search) begin
              longest_search <= cycle - first_word_cycle;
            end
          end
          first_word_cycle <= cycle;
        end
        result_next <= result_next + 1;
      end
    end

    result_held <= rst_n && res_valid === 1'b1 && res_ready === 1'b0;
    result_held_word <= res_data;
    descriptor_seen <= rst_n && fill_valid && fill_desc;
    fill_free_seen <= fill_free === 1'b1;
    rst_n_seen <= rst_n;
    if (!rst_n) begin
      reset_applied <= 1'b1;
    end
  end

  // Search length against the read schedule
  // A search runs from the swap, where fill_free rises, to its first result
  // word. The generator gives the span of its window reads under the
  // interleave rules twice, once with each reference first, because the
  // rules leave that choice free. Every block must take the same number of
  // cycles over one of its two spans. Runs with a stalled result port or a
  // reset are left out, since a search there may wait for the output buffer.
  bit length_checks = 1'b0;
  int swaps = 0;
  int swap_cycle [MAX_BLOCKS];
  int lengths_checked = 0;
  int overhead [2];
  bit overhead_valid [2];
  logic res_valid_seen = 1'b0;

  always @(posedge clk) begin
    int length;
    int block;
    int span [2];
    bit matched [2];

    if (length_checks && rst_n) begin
      if (fill_free === 1'b1 && !fill_free_seen && descriptors > swaps && swaps < MAX_BLOCKS) begin
        swap_cycle[swaps] <= cycle;
        swaps <= swaps + 1;
      end

      if (res_valid === 1'b1 && !res_valid_seen && result_next % 2 == 0 && result_next / 2 < swaps) begin
        block = result_next / 2;
        length = cycle - swap_cycle[block];
        span[0] = int'(read_spans[block][31:16]);
        span[1] = int'(read_spans[block][15:0]);
        if (lengths_checked == 0) begin
          for (int i = 0; i < 2; i++) begin
            overhead[i] = length - span[i];
            overhead_valid[i] = 1'b1;
          end
        end else begin
          for (int i = 0; i < 2; i++) begin
            matched[i] = overhead_valid[i] && (overhead[i] == length - span[0] || overhead[i] == length - span[1]);
          end
          search_length: assert (matched[0] || matched[1])
            else fail($sformatf("block %0d searched in %0d cycles, for reads of %0d or %0d, %0d or %0d more in earlier blocks",
                                block, length, span[0], span[1], overhead[0], overhead[1]));
          for (int i = 0; i < 2; i++) begin
            overhead_valid[i] = matched[i];
          end
        end
        lengths_checked <= lengths_checked + 1;
      end
    end
    res_valid_seen <= res_valid === 1'b1;
  end

  // Scan ports held in functional mode
  // These react to the edge itself, so a pulse between clock edges is caught too.
  always @(scan_en) begin
    scan_enable_static: assert (!reset_applied)
      else fail($sformatf("scan_en changed to %b at %0.3f ns while the clock runs", scan_en, $realtime));
  end

  always @(test_mode) begin
    test_mode_static: assert (!reset_applied)
      else fail($sformatf("test_mode changed to %b at %0.3f ns while the clock runs", test_mode, $realtime));
  end

  always @(scan_in) begin
    scan_in_static: assert (!reset_applied || scan_en === 1'b1)
      else fail($sformatf("scan_in changed to %h at %0.3f ns with scan_en low", scan_in, $realtime));
  end

  always @(posedge clk) begin
    if (reset_applied) begin
      scan_controls_low: assert (scan_en === 1'b0 && test_mode === 1'b0)
        else fail($sformatf("cycle %0d: scan_en %b test_mode %b in a functional run", cycle, scan_en, test_mode));
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (result_next < result_end && cycle - last_progress > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL %s: no result for %0d cycles, %0d of %0d words received",
               test_name, WATCHDOG_CYCLES, result_next, result_end);
      $finish;
    end
    if (cycle > RUN_LIMIT) begin
      $display("BENCH FAIL %s: run still going after %0d cycles", test_name, RUN_LIMIT);
      $finish;
    end
  end

  // Run sequence helpers
  task automatic load_cases();
    string prefix;
    prefix = {"tests/cases/partition/", test_name};
    block_count_file[0] = 32'd0;
    $readmemh({prefix, "_blocks.hex"}, block_count_file);
    block_count = int'(block_count_file[0]);
    if (block_count < 1 || block_count > MAX_BLOCKS) begin
      $display("BENCH FAIL %s: no case files", test_name);
      $finish;
    end
    $readmemh({prefix, "_fill.hex"}, fill_lines, 0, block_count * FILL_LINES - 1);
    $readmemh({prefix, "_source.hex"}, source_rows, 0, block_count * 16 - 1);
    $readmemh({prefix, "_result.hex"}, result_words, 0, block_count * 2 - 1);
    $readmemh({prefix, "_spans.hex"}, read_spans, 0, block_count - 1);
  endtask

  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  // Restart the drivers at block first after a reset
  task automatic restart_at(input int first);
    fill_next = first;
    fill_done_blocks = first;
    source_done = 16 * first;
    descriptors = first;
    result_next = 2 * first;
    first_word_cycle = -1;
  endtask

  // The source row is on the port from the first cycle after rst_n rises, and
  // the descriptor follows in the first cycle in which fill_free allows it
  task automatic first_transfers(input int block);
    int latency;
    bit source_open;
    latency = 1;
    while (fill_free !== 1'b1 && latency < 16) begin
      step(1);
      latency = latency + 1;
    end
    source_open = src_ready === 1'b1;
    $display("reset released: fill_free high in cycle %0d, src_ready %b", latency, src_ready);
    step(1);
    if (descriptors != block + 1) begin
      fail($sformatf("descriptor of block %0d not taken in the first cycle after reset", block));
    end
    if (source_open && source_done <= 16 * block) begin
      fail($sformatf("first row of block %0d not taken in the first cycle after reset", block));
    end
  endtask

  task automatic wait_results(input int words);
    result_end = words;
    last_progress = cycle;
    while (result_next < words) begin
      step(1);
    end
  endtask

  task automatic wait_fill(input int blocks);
    while (fill_done_blocks < blocks || fill_busy) begin
      step(1);
    end
  endtask

  task automatic wait_source(input int rows);
    while (source_done < rows) begin
      step(1);
    end
  endtask

  task automatic run_all();
    fill_limit = block_count;
    source_limit = 16 * block_count;
    drivers_on = 1'b1;
    wait_results(2 * block_count);
  endtask

  // Runs
  task automatic run_backpressure();
    fill_gap_percent = 30;
    fill_shuffle = 1'b1;
    source_gap_percent = 40;
    ready_percent = 35;
    fill_limit = block_count;
    source_limit = 16 * block_count;
    result_end = 2 * block_count;
    drivers_on = 1'b1;

    // Hold the sink long enough for the next search to finish behind a full result buffer
    wait (res_valid === 1'b1);
    step(1);
    ready_hold = 1'b1;
    step(6000);
    ready_hold = 1'b0;
    wait_results(2 * block_count);
  endtask

  task automatic run_reset();
    // Reset in mid-search, mid-fill and mid-block of the source
    fill_limit = 2;
    source_limit = 16 + 8;
    drivers_on = 1'b1;
    result_end = 2 * block_count;
    wait (fill_done_blocks == 1 && fill_next == 2);
    fill_gap_percent = 85;
    step(600);
    if (!fill_busy || source_done != 24 || result_next != 0) begin
      fail("reset run: block 1 is not in mid-fill and mid-source at the reset");
    end

    // The next row waits on the port through the reset
    source_limit = 16 + 9;
    apply_reset(4);

    // Fresh blocks 2 and 3, offered in the first cycle out of reset
    restart_at(2);
    fill_gap_percent = 0;
    fill_limit = 4;
    source_limit = 16 * 4;
    first_transfers(2);
    wait_results(8);

    // Reset while a result word waits on the port and the next block is half sent
    ready_hold = 1'b1;
    fill_limit = 6;
    source_limit = 16 * 5 + 5;
    wait (res_valid === 1'b1);
    wait_source(16 * 5 + 5);
    step(20);
    apply_reset(2);
    ready_hold = 1'b0;

    restart_at(5);
    fill_limit = block_count;
    source_limit = 16 * block_count;
    first_transfers(5);
    wait_results(2 * block_count);
  endtask

  task automatic run_source_stall();
    // Fill runs ahead, source is held back in whole and in part
    result_end = 2 * block_count;
    fill_limit = block_count;
    source_limit = 16;
    drivers_on = 1'b1;
    for (int block = 1; block < block_count; block++) begin
      wait_fill(block + 1);
      if (block % 3 == 1) begin
        step(2500);
        source_limit = 16 * block + 9;
        wait_source(16 * block + 9);
        step(3000);
      end else if (block % 3 == 2) begin
        wait (result_next >= 2 * block);
        step(1500);
      end
      source_limit = 16 * (block + 1);
    end
    wait_results(2 * block_count);
  endtask

  task automatic run_virus();
    measure = 1'b1;
    run_all();
    $display("FIGURE search_cycles %0d", longest_search);
    if (longest_search > SEARCH_LIMIT) begin
      fail($sformatf("longest search %0d cycles, over %0d", longest_search, SEARCH_LIMIT));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "normal";
    end
    load_cases();

    rst_n = 1'b0;
    step(8);
    rst_n = 1'b1;
    step(4);

    length_checks = test_name == "normal" || test_name == "edges" || test_name == "source_stall"
                    || test_name == "virus";
    if (test_name == "normal" || test_name == "edges") begin
      run_all();
    end else if (test_name == "backpressure") begin
      run_backpressure();
    end else if (test_name == "reset") begin
      run_reset();
    end else if (test_name == "source_stall") begin
      run_source_stall();
    end else if (test_name == "virus") begin
      run_virus();
    end else begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end

    // Nothing more may come out
    ready_percent = 100;
    step(200);
    if (res_valid !== 1'b0) begin
      fail("result offered after the last expected word");
    end

    if (length_checks) begin
      for (int i = 0; i < 2; i++) begin
        if (overhead_valid[i] && !(i == 1 && overhead_valid[0] && overhead[0] == overhead[1])) begin
          $display("search lengths: %0d blocks, each %0d cycles over its reads", lengths_checked, overhead[i]);
        end
      end
      if (lengths_checked != block_count) begin
        fail($sformatf("%0d of %0d search lengths measured", lengths_checked, block_count));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
