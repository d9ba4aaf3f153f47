// Search partition. Searches one block at a time against the windows of two
// references held in a double-buffered, four-bank window memory, while the
// fill port loads the next block's windows into the other buffer and the
// source port runs up to seven blocks ahead. The two results of a block wait
// in a two-word output buffer.
module search_partition #(
  parameter int CANDIDATES = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fill_valid,
  input  logic         fill_desc,
  input  logic [7:0]   fill_addr,
  input  logic [255:0] fill_data,
  output logic         fill_free,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [95:0]  res_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 4'd0;

  // Partition reset, registered once and used as the synchronous reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Fill port and descriptors
  logic             swap;
  logic             active_buffer;
  logic             write_enable;
  logic [7:0]       write_address;
  logic [255:0]     write_data;
  logic [7:0]       block_x;
  logic [7:0]       block_y;
  logic [15:0]      frame;
  logic             last_block;
  logic [7:0]       lambda;
  logic [25:0]      zero_x;
  logic [25:0]      zero_y;
  logic [29:0]      predictor_x;
  logic [29:0]      predictor_y;
  logic             search_idle;
  logic             slot_ready;

  fill_port u_fill_port (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .fill_valid    (fill_valid),
    .fill_desc     (fill_desc),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data),
    .fill_free     (fill_free),
    .search_idle   (search_idle),
    .slot_ready    (slot_ready),
    .swap          (swap),
    .active_buffer (active_buffer),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .block_x       (block_x),
    .block_y       (block_y),
    .frame         (frame),
    .last_block    (last_block),
    .lambda        (lambda),
    .zero_x        (zero_x),
    .zero_y        (zero_y),
    .predictor_x   (predictor_x),
    .predictor_y   (predictor_y)
  );

  // Sequencer
  logic            result_empty;
  logic            search_init;
  logic            search_done;
  logic            fold_valid;
  logic            fold_ref;
  logic            fold_replaced;
  logic            fold_last;
  logic            fold_far;
  logic [6:0]      fold_x;
  logic [5:0]      fold_y;
  logic [13:0]     best_x;
  logic [11:0]     best_y;
  logic [33:0]     best_cost;
  logic [25:0]     best_motion;
  logic            group_issue;
  logic            group_ref;
  logic            group_slot;
  logic [6:0]      group_x0;
  logic [5:0]      group_y;
  logic            group_last;
  logic            group_far;
  logic            row_valid;
  logic [3:0]      row_index;
  logic            row_slot;
  logic [1:0]      row_rotate;
  logic [2:0]      row_offset;
  logic [3:0]      bank_read;
  logic [31:0]     bank_address;

  search_sequencer #(
    .CANDIDATES (CANDIDATES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (reset_n),
    .swap          (swap),
    .result_empty  (result_empty),
    .search_idle   (search_idle),
    .search_init   (search_init),
    .search_done   (search_done),
    .zero_x        (zero_x),
    .zero_y        (zero_y),
    .predictor_x   (predictor_x),
    .predictor_y   (predictor_y),
    .fold_valid    (fold_valid),
    .fold_ref      (fold_ref),
    .fold_replaced (fold_replaced),
    .fold_last     (fold_last),
    .fold_far      (fold_far),
    .fold_x        (fold_x),
    .fold_y        (fold_y),
    .group_issue   (group_issue),
    .group_ref     (group_ref),
    .group_slot    (group_slot),
    .group_x0      (group_x0),
    .group_y       (group_y),
    .group_last    (group_last),
    .group_far     (group_far),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_slot      (row_slot),
    .row_rotate    (row_rotate),
    .row_offset    (row_offset),
    .bank_read     (bank_read),
    .bank_address  (bank_address)
  );

  // Window memory, bank b of buffer u. The buffer being searched is read and
  // the other one takes fill writes.
  logic [1:0][255:0] buffer_data;

  for (genvar u = 0; u < 2; u++) begin : g_buffer
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic searched;

      assign searched = active_buffer == u;

      sram_256x64 u_window (
        .clk   (clk),
        .ce    (searched ? bank_read[b] : write_enable),
        .we    (!searched),
        .addr  (searched ? bank_address[8*b +: 8] : write_address),
        .wdata (write_data[64*b +: 64]),
        .rdata (buffer_data[u][64*b +: 64])
      );
    end
  end

  // Source memory
  logic [255:0] source_rows;

  source_buffer u_source_buffer (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .row_valid   (row_valid),
    .row_index   (row_index),
    .swap        (swap),
    .search_done (search_done),
    .slot_ready  (slot_ready),
    .source_rows (source_rows)
  );

  // Datapath
  logic                            span_valid;
  logic [3:0]                      span_row;
  logic                            span_slot;
  logic [(CANDIDATES+15)*8-1:0]    span;
  logic                            sad_valid;
  logic                            sad_slot;
  logic [CANDIDATES*16-1:0]        sad;

  row_aligner #(
    .CANDIDATES (CANDIDATES)
  ) u_row_aligner (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .row_valid     (row_valid),
    .row_index     (row_index),
    .row_slot      (row_slot),
    .row_rotate    (row_rotate),
    .row_offset    (row_offset),
    .active_buffer (active_buffer),
    .buffer0_data  (buffer_data[0]),
    .buffer1_data  (buffer_data[1]),
    .span_valid    (span_valid),
    .span_row      (span_row),
    .span_slot     (span_slot),
    .span          (span)
  );

  sad_array #(
    .CANDIDATES (CANDIDATES)
  ) u_sad_array (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
    .span_valid  (span_valid),
    .span_row    (span_row),
    .span_slot   (span_slot),
    .span        (span),
    .source_rows (source_rows),
    .sad_valid   (sad_valid),
    .sad_slot    (sad_slot),
    .sad         (sad)
  );

  cost_select #(
    .CANDIDATES (CANDIDATES)
  ) u_cost_select (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .search_init   (search_init),
    .lambda        (lambda),
    .predictor_x   (predictor_x),
    .predictor_y   (predictor_y),
    .group_issue   (group_issue),
    .group_ref     (group_ref),
    .group_slot    (group_slot),
    .group_x0      (group_x0),
    .group_y       (group_y),
    .group_last    (group_last),
    .group_far     (group_far),
    .sad_valid     (sad_valid),
    .sad_slot      (sad_slot),
    .sad           (sad),
    .fold_valid    (fold_valid),
    .fold_ref      (fold_ref),
    .fold_replaced (fold_replaced),
    .fold_last     (fold_last),
    .fold_far      (fold_far),
    .fold_x        (fold_x),
    .fold_y        (fold_y),
    .best_x        (best_x),
    .best_y        (best_y),
    .best_cost     (best_cost),
    .best_motion   (best_motion)
  );

  // Result words
  logic [1:0][95:0] result_word;

  for (genvar f = 0; f < 2; f++) begin : g_result
    logic [12:0] zx;
    logic [12:0] zy;
    logic [16:0] cost;

    assign zx = zero_x[13*f +: 13];
    assign zy = zero_y[13*f +: 13];
    assign cost = best_cost[17*f +: 17];
    assign result_word[f][7:0] = block_x;
    assign result_word[f][15:8] = block_y;
    assign result_word[f][16] = 1'(f);
    assign result_word[f][17] = last_block;
    assign result_word[f][31:18] = {7'd0, best_x[7*f +: 7]} - {zx[12], zx};
    assign result_word[f][45:32] = {8'd0, best_y[6*f +: 6]} - {zy[12], zy};
    assign result_word[f][63:46] = {1'b0, cost};
    assign result_word[f][79:64] = 16'(cost - {3'd0, best_motion[13*f +: 13], 1'b0});
    assign result_word[f][95:80] = frame;
  end

  // Output buffer: reference 0 in the output register, reference 1 behind it
  logic        output_valid;
  logic        hold_valid;
  logic        take;
  logic        output_clk;
  logic        hold_clk;
  logic [95:0] hold_data;

  assign result_empty = !output_valid && !hold_valid;
  assign res_valid = output_valid && reset_n;
  assign take = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      hold_valid <= 1'b0;
    end else if (search_done) begin
      output_valid <= 1'b1;
      hold_valid <= 1'b1;
    end else if (take) begin
      if (hold_valid) begin
        hold_valid <= 1'b0;
      end else begin
        output_valid <= 1'b0;
      end
    end
  end

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (search_done || (take && hold_valid)),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    res_data <= search_done ? result_word[0] : hold_data;
  end

  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (search_done),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= result_word[1];
  end

endmodule
