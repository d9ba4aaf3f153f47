// Fetch engine, the AXI4 read master. It turns each block's two windows into
// one request per row (3 or 4 beats, split at 4 KB boundaries) on one ID and
// keeps at most 16 bursts outstanding. Returned beats are rotated so that
// the row starts at the window origin and packed with the neighbouring rows
// into 32-byte fill beats, 120 for each reference.
module fetch_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               gate_n,
  input  logic               test_mode,

  output logic               m_axi_arvalid,
  input  logic               m_axi_arready,
  output logic [39:0]        m_axi_araddr,
  output logic [7:0]         m_axi_arlen,
  input  logic               m_axi_rvalid,
  output logic               m_axi_rready,
  input  logic [255:0]       m_axi_rdata,
  input  logic [1:0]         m_axi_rresp,
  input  logic               m_axi_rlast,

  input  logic [15:0]        stride,
  input  logic               block_start,
  input  logic [1:0][39:0]   block_address,
  output logic               busy,

  output logic               window_valid,
  output logic               window_reference,
  output logic [6:0]         window_addr,
  output logic [255:0]       window_data,
  output logic               fetch_error_event
);

  logic unit_rst_n;

  // Local copy of the core reset
  reset_stage u_unit_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (unit_rst_n)
  );

  // Row generator
  logic        row_active;
  logic [6:0]  row_count;
  logic [39:0] row_address;
  logic [39:0] second_address;
  logic        split_pending;
  logic [1:0]  second_length;
  logic [4:0]  bursts_outstanding;

  logic [4:0]  row_offset;
  logic        row_four;
  logic [7:0]  page_end;
  logic        row_split;
  logic [1:0]  first_length;
  logic        generate_burst;
  logic        burst_done;

  // Staged burst and the address port
  logic        staged_valid;
  logic [39:5] staged_address;
  logic [1:0]  staged_length;
  logic        ar_valid;
  logic [39:5] ar_address;
  logic [1:0]  ar_length;
  logic        ar_fire;
  logic        ar_load;
  logic        ar_fired;
  logic [2:0]  fired_beats;

  // Read data port
  logic        r_ready;
  logic        r_fire;
  logic        r_valid;
  logic [255:0] r_data;
  logic        r_error;
  logic        r_last;
  logic [6:0]  beats_outstanding;
  logic [6:0]  beats_left;
  logic [1:0]  error_hold;

  // Row offsets in flight
  logic [4:0]  offset_fifo [16];
  logic [3:0]  fifo_write;
  logic [3:0]  fifo_read;
  logic [4:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;

  // Current row of returned data
  logic        current_valid;
  logic [4:0]  current_offset;
  logic [4:0]  current_rotate;
  logic        current_four;
  logic [1:0]  beat_index;
  logic        row_odd;
  logic [4:0]  fill_count;
  logic        first_beat;
  logic        last_beat;
  logic [5:0]  beat_bytes;
  logic [5:0]  fill_total;
  logic        next_odd;
  logic [3:0]  byte_select;
  logic [3:0]  word_select;
  logic [3:0][255:0] byte_choice;
  logic [3:0][255:0] word_choice;
  logic [255:0] byte_rotated;
  logic [255:0] word_rotated;
  logic [255:0] rotated;

  // Merge stage
  logic        merge_valid;
  logic        merge_emit;
  logic [4:0]  merge_count;
  logic [255:0] merge_data;
  logic [255:0] carry;
  logic [31:0] keep;
  logic        merge_clk;

  // Bursts of the current row
  assign row_offset = row_address[4:0];
  assign row_four = row_offset > 5'd16;
  assign page_end = {1'b0, row_address[11:5]} + (row_four ? 8'd4 : 8'd3);
  assign row_split = page_end > 8'd128;
  assign first_length = row_split ? ~row_address[6:5] : {1'b1, row_four};

  assign generate_burst = row_active & ~staged_valid & (bursts_outstanding != 5'd16) & (split_pending | (fifo_count != 5'd16));
  assign busy = row_active;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      row_active <= 1'b0;
      split_pending <= 1'b0;
    end else if (block_start) begin
      row_active <= 1'b1;
    end else if (generate_burst) begin
      split_pending <= ~split_pending & row_split;
      if ((split_pending || !row_split) && row_count == 7'd95) begin
        row_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      row_count <= 7'd0;
      row_address <= block_address[0];
      second_address <= block_address[1];
    end else if (generate_burst) begin
      if (!split_pending && row_split) begin
        second_length <= {1'b1, row_four} - first_length - 2'd1;
      end else begin
        row_count <= row_count + 7'd1;
        if (row_count == 7'd47) begin
          row_address <= second_address;
        end else begin
          row_address <= row_address + {24'd0, stride};
        end
      end
    end
  end

  // Staged burst
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= (staged_valid & ~ar_load) | generate_burst;
    end
  end

  always_ff @(posedge clk) begin
    if (generate_burst) begin
      if (split_pending) begin
        staged_address <= {row_address[39:12] + 28'd1, 7'd0};
        staged_length <= second_length;
      end else begin
        staged_address <= row_address[39:5];
        staged_length <= first_length;
      end
    end
  end

  // Address port
  assign ar_fire = ar_valid & gate_n & m_axi_arready;
  assign ar_load = staged_valid & (~ar_valid | ar_fire);
  assign m_axi_arvalid = ar_valid & gate_n;
  assign m_axi_araddr = {ar_address, 5'd0};
  assign m_axi_arlen = {6'd0, ar_length};

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      ar_valid <= 1'b0;
      ar_length <= 2'd0;
      ar_fired <= 1'b0;
    end else begin
      ar_fired <= ar_fire;
      if (ar_load) begin
        ar_valid <= 1'b1;
        ar_length <= staged_length;
      end else if (ar_fire) begin
        ar_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      ar_address <= staged_address;
    end
    fired_beats <= {1'b0, ar_length} + 3'd1;
  end

  // Bursts from staging to last beat
  assign burst_done = r_valid & r_last;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      bursts_outstanding <= 5'd0;
    end else begin
      bursts_outstanding <= bursts_outstanding + {4'd0, generate_burst} - {4'd0, burst_done};
    end
  end

  // rready is high exactly while beats are outstanding. The count lags the
  // port by one edge, so this edge's transfers are added at the register.
  assign beats_left = beats_outstanding + (ar_fired ? {4'd0, fired_beats} : 7'd0) - {6'd0, r_valid};
  assign r_fire = m_axi_rvalid & r_ready & gate_n;
  assign m_axi_rready = r_ready & gate_n;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      beats_outstanding <= 7'd0;
      r_ready <= 1'b0;
      r_valid <= 1'b0;
      error_hold <= 2'b00;
    end else begin
      beats_outstanding <= beats_left;
      r_ready <= ar_fire | (beats_left > 7'd1) | ((beats_left == 7'd1) & ~r_fire);
      r_valid <= r_fire;
      error_hold <= {error_hold[0], r_valid & r_error};
    end
  end

  // Held two clk cycles for one axil_clk edge
  assign fetch_error_event = |error_hold;

  // Read data, used only with r_valid
  always_ff @(posedge clk) begin
    r_data <= m_axi_rdata;
    r_error <= |m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  // Row offset queue
  assign fifo_push = generate_burst & ~split_pending;
  assign fifo_pop = (fifo_count != 5'd0) & (~current_valid | (r_valid & last_beat));

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      fifo_count <= 5'd0;
    end else begin
      if (fifo_push) begin
        fifo_write <= fifo_write + 4'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 4'd1;
      end
      fifo_count <= fifo_count + {4'd0, fifo_push} - {4'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      offset_fifo[fifo_write] <= row_offset;
    end
  end

  // Beat bookkeeping. A row is 80 bytes, so even rows start at byte 0 of a
  // fill beat and odd rows at byte 16, and every beat of a row rotates by
  // the same offset - 16 * odd.
  assign first_beat = beat_index == 2'd0;
  assign last_beat = beat_index == (current_four ? 2'd3 : 2'd2);
  assign next_odd = (r_valid & last_beat) ? ~row_odd : row_odd;

  always_comb begin
    if (first_beat) begin
      beat_bytes = 6'd32 - {1'b0, current_offset};
    end else if (last_beat && current_four) begin
      beat_bytes = {1'b0, current_offset} - 6'd16;
    end else if (last_beat) begin
      beat_bytes = {1'b0, current_offset} + 6'd16;
    end else begin
      beat_bytes = 6'd32;
    end
  end

  assign fill_total = {1'b0, fill_count} + beat_bytes;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      current_valid <= 1'b0;
      beat_index <= 2'd0;
      row_odd <= 1'b0;
      fill_count <= 5'd0;
    end else begin
      if (r_valid) begin
        fill_count <= fill_total[4:0];
        if (last_beat) begin
          beat_index <= 2'd0;
          row_odd <= ~row_odd;
        end else begin
          beat_index <= beat_index + 2'd1;
        end
      end
      if (fifo_pop) begin
        current_valid <= 1'b1;
      end else if (r_valid && last_beat) begin
        current_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      current_offset <= offset_fifo[fifo_read];
      current_four <= offset_fifo[fifo_read] > 5'd16;
      current_rotate <= {offset_fifo[fifo_read][4] ^ next_odd, offset_fifo[fifo_read][3:0]};
    end
  end

  // Byte rotation
  for (genvar k = 0; k < 4; k++) begin : g_rotate_select
    assign byte_select[k] = current_rotate[1:0] == 2'(k);
    assign word_select[k] = current_rotate[3:2] == 2'(k);
  end

  for (genvar k = 0; k < 4; k++) begin : g_rotate_step
    localparam int BYTES = 8 * k;
    localparam int WORDS = 32 * k;
    if (k == 0) begin : g_none
      assign byte_choice[k] = r_data;
      assign word_choice[k] = byte_rotated;
    end else begin : g_some
      assign byte_choice[k] = {r_data[BYTES - 1:0], r_data[255:BYTES]};
      assign word_choice[k] = {byte_rotated[WORDS - 1:0], byte_rotated[255:WORDS]};
    end
  end

  always_comb begin
    byte_rotated = '0;
    word_rotated = '0;
    for (int k = 0; k < 4; k++) begin
      byte_rotated = byte_rotated | (byte_choice[k] & {256{byte_select[k]}});
    end
    for (int k = 0; k < 4; k++) begin
      word_rotated = word_rotated | (word_choice[k] & {256{word_select[k]}});
    end
  end

  assign rotated = current_rotate[4] ? {word_rotated[127:0], word_rotated[255:128]} : word_rotated;

  // Merge stage
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      merge_valid <= 1'b0;
      merge_emit <= 1'b0;
    end else begin
      merge_valid <= r_valid;
      merge_emit <= r_valid & fill_total[5];
    end
  end

  clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (r_valid),
    .test_mode (test_mode),
    .gated_clk (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_count <= fill_count;
    merge_data <= rotated;
  end

  // Fill beat from carried and new bytes
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      keep[b] = 5'(b) < merge_count;
    end
    for (int b = 0; b < 32; b++) begin
      window_data[8 * b +: 8] = keep[b] ? carry[8 * b +: 8] : merge_data[8 * b +: 8];
    end
  end

  assign window_valid = merge_emit;

  // Carried bytes
  for (genvar b = 0; b < 32; b++) begin : g_carry
    logic       carry_clk;
    logic [7:0] carry_byte;

    clock_gate u_carry_gate (
      .clk       (clk),
      .enable    (merge_valid & (merge_emit | ~keep[b])),
      .test_mode (test_mode),
      .gated_clk (carry_clk)
    );

    always_ff @(posedge carry_clk) begin
      carry_byte <= merge_data[8 * b +: 8];
    end

    assign carry[8 * b +: 8] = carry_byte;
  end

  // Fill beat address
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      window_addr <= 7'd0;
      window_reference <= 1'b0;
    end else if (window_valid) begin
      if (window_addr == 7'd119) begin
        window_addr <= 7'd0;
        window_reference <= ~window_reference;
      end else begin
        window_addr <= window_addr + 7'd1;
      end
    end
  end

endmodule
