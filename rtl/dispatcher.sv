// Dispatcher, which sends block n to partition n mod 8. The window side sends
// a block's descriptor once its partition has a free fill buffer, starts the
// fetch and forwards the fill beats. The source side packs pairs of beats
// into rows, handles frame starts, short and long frames, and takes the set.
// Both buses run along the spine through one register per row, shared by
// the row's partitions.
module dispatcher (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_n,
  input  logic                   test_mode,

  input  logic                   src_valid,
  output logic                   src_ready,
  input  logic [127:0]           src_data,
  input  logic                   src_sof,

  input  logic                   set_pending,
  input  logic                   register_rst_n,
  input  logic [8:0]             staged_width_blocks,
  input  logic [7:0]             staged_height_blocks,
  input  logic [15:0]            staged_stride,
  input  logic [7:0]             staged_lambda,
  input  logic [1:0][39:0]       staged_base,
  input  logic [1:0][5:0][31:0]  staged_affine,
  output logic                   set_taken_event,
  output logic                   source_error_event,
  output logic [15:0]            frame_count,

  output logic [8:0]             width_blocks,
  output logic [7:0]             height_blocks,
  output logic [15:0]            stride,
  output logic [1:0][39:0]       base,
  output logic [1:0][5:0][31:0]  affine,
  output logic                   frame_start,
  input  logic                   predictor_busy,
  input  logic                   mapper_busy,

  input  logic                   block_valid,
  output logic                   block_ready,
  input  logic [7:0]             block_x,
  input  logic [7:0]             block_y,
  input  logic                   block_last,
  input  logic [1:0][13:0]       block_predictor_x,
  input  logic [1:0][13:0]       block_predictor_y,
  input  logic [1:0][11:0]       block_window_x,
  input  logic [1:0][11:0]       block_window_y,

  output logic                   fetch_start,
  input  logic                   fetch_busy,
  input  logic                   beat_valid,
  input  logic                   beat_reference,
  input  logic [6:0]             beat_addr,
  input  logic [255:0]           beat_data,

  output logic [7:0]             partition_rst_n,
  output logic [7:0]             fill_valid,
  output logic [7:0]             fill_desc,
  output logic [7:0][7:0]        fill_addr,
  output logic [7:0][255:0]      fill_data,
  input  logic [7:0]             fill_free,
  output logic [7:0]             row_valid,
  output logic [7:0][127:0]      row_data,
  input  logic [7:0]             row_ready
);

  // Upstream neighbour of slots 5 down to 0. Slot 3 holds no partition, so
  // index 3 is the root of both chains. Fill runs from slot 3 north through
  // slots 4, 5 and south through rows 2, 1, 0. Source runs from the south
  // edge up through rows 0, 1, 2 and on through slots 4, 5.
  localparam logic [23:0] FILL_UPSTREAM = {4'd4, 4'd3, 4'd3, 4'd3, 4'd2, 4'd1};
  localparam logic [23:0] SOURCE_UPSTREAM = {4'd4, 4'd2, 4'd3, 4'd1, 4'd0, 4'd3};

  logic                  window_rst_n;
  logic                  source_rst_n;
  logic                  set_clk;
  logic                  frame_taken;
  logic                  set_offered;
  logic [7:0]            lambda;
  logic                  window_idle;
  logic                  take;
  logic [1:0]            taken_hold;
  logic [1:0]            error_hold;
  logic [15:0]           frame_number;

  // Source port
  logic [63:0]           src_samples;
  logic                  pin_ready;
  logic                  pin_valid;
  logic                  pin_sof;
  logic [63:0]           pin_samples;
  logic                  in_fire;
  logic                  core_room;
  logic                  start_open;
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic [1:0]            queue_write;
  logic [1:0]            queue_read;
  logic [2:0]            queue_sof;
  logic [2:0][63:0]      queue_data;
  logic                  queue_empty;
  logic                  queue_push;
  logic                  queue_pop;
  logic                  head_valid;
  logic                  head_sof;
  logic [63:0]           head_data;
  logic                  head_free;
  logic                  head_consume;
  logic                  port_boundary;
  logic                  port_frame_end;
  logic                  boundary_next;
  logic [4:0]            port_beat;
  logic [7:0]            port_block_x;
  logic [7:0]            port_block_y;
  logic [8:0]            port_last_x;
  logic [7:0]            port_last_y;
  logic                  port_last_column;
  logic                  port_last_row;

  // Source frame state
  logic                  frame_active;
  logic                  frame_fresh;
  logic                  zero_fill;
  logic [4:0]            beat_index;
  logic [2:0]            source_partition;
  logic [7:0]            source_block_x;
  logic [7:0]            source_block_y;
  logic [7:0]            source_ready_seen;
  logic                  head_drop;
  logic                  head_short;
  logic                  partition_open;
  logic                  beat_go;
  logic                  block_end;
  logic                  last_column;
  logic                  last_row;
  logic                  last_block;
  logic [63:0]           beat_samples;
  logic                  half_clk;
  logic [63:0]           half_row;
  logic                  row_clk;

  // Window side
  logic [2:0]            issue_partition;
  logic [2:0]            data_partition;
  logic [7:0]            fill_started;
  logic [7:0]            fill_free_seen;
  logic                  send_descriptor;
  logic [255:0]          descriptor;
  logic                  root_clk;

  // Spine chains by slot, index 3 is the root
  logic [5:0]            chain_rst_n;
  logic [5:0]            chain_valid;
  logic [5:0][2:0]       chain_target;
  logic [5:0]            chain_desc;
  logic [5:0][7:0]       chain_addr;
  logic [5:0][255:0]     chain_data;
  logic [7:0]            stage_free;
  logic [5:0]            row_chain_valid;
  logic [5:0][2:0]       row_chain_target;
  logic [5:0][127:0]     row_chain_data;
  logic [7:0]            stage_ready;

  // Local copies of the core reset. The source side sits at the south end of
  // the spine, the window side at the inner corner.
  reset_stage u_window_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (window_rst_n)
  );

  reset_stage u_source_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .delayed_rst_n (source_rst_n)
  );

  // PENDING and the register domain's own reset, taken into a clk register
  // before the take logic uses them. The register domain clears PENDING and
  // the staged set at the axil_clk edge after its reset goes low, at least
  // two clk edges later, so a take decided on set_offered, and the copy one
  // edge after it, both come before any such clear. Software cannot change
  // the staged set while PENDING is 1.
  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      set_offered <= 1'b0;
    end else begin
      set_offered <= set_pending & register_rst_n;
    end
  end

  // Core copy of the set, made at the edge after the take
  clock_gate u_set_gate (
    .clk       (clk),
    .enable    (frame_taken),
    .test_mode (test_mode),
    .gated_clk (set_clk)
  );

  always_ff @(posedge set_clk) begin
    width_blocks <= staged_width_blocks;
    height_blocks <= staged_height_blocks;
    stride <= staged_stride;
    lambda <= staged_lambda;
    base <= staged_base;
    affine <= staged_affine;
  end

  // Frame start. The source side takes the set when the src_sof beat reaches
  // the head of its queue and copies it at the next edge, with frame_start.
  // The window side counts the frame at that edge too, because the two sides
  // are far apart. PENDING holds the staged set still until the taken event
  // has reached the register domain, which is after the copy.
  assign take = head_valid & head_sof & ~frame_active & set_offered & window_idle;

  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      frame_taken <= 1'b0;
    end else begin
      frame_taken <= take;
    end
  end

  // Events held two clk cycles for one axil_clk edge
  assign set_taken_event = |taken_hold;
  assign source_error_event = |error_hold;

  always_ff @(posedge clk) begin
    if (!window_rst_n) begin
      window_idle <= 1'b0;
      taken_hold <= 2'b00;
      error_hold <= 2'b00;
      frame_start <= 1'b0;
      frame_count <= 16'd0;
    end else begin
      window_idle <= ~predictor_busy & ~mapper_busy & ~fetch_busy;
      taken_hold <= {taken_hold[0], frame_taken};
      error_hold <= {error_hold[0], head_drop | head_short};
      frame_start <= frame_taken;
      if (frame_taken) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (frame_taken) begin
      frame_number <= frame_count;
    end
  end

  // Source pin stage. It sits at the south edge, a cycle away from the queue
  // behind it, so ready comes from a credit: the queue grants it only while
  // the head alone is full, which leaves room for the three beats that can
  // still be on their way.
  for (genvar i = 0; i < 8; i++) begin : g_sample
    assign src_samples[8 * i +: 8] = src_data[16 * i + 2 +: 8];
  end

  assign src_ready = pin_ready & gate_n;
  assign in_fire = src_valid & src_ready;

  // Once a frame's last beat is in, ready waits for a pending set and an
  // idle window side, so that the next frame's src_sof stays at the port
  assign port_frame_end = in_fire & ~src_sof & ~port_boundary & (port_beat == 5'd31) & port_last_column & port_last_row;
  assign boundary_next = (port_boundary | port_frame_end) & ~(in_fire & src_sof);

  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      port_boundary <= 1'b1;
    end else begin
      pin_valid <= in_fire;
      pin_ready <= core_room & (~boundary_next | start_open);
      port_boundary <= boundary_next;
    end
  end

  always_ff @(posedge clk) begin
    pin_sof <= src_sof;
    pin_samples <= src_samples;
  end

  // Source queue: the head register and three entries behind it
  assign head_free = ~head_valid | head_consume;
  assign queue_empty = queue_count == 2'd0;
  assign queue_pop = head_free & ~queue_empty;
  assign queue_push = pin_valid & ~(head_free & queue_empty);
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      head_valid <= 1'b0;
      queue_count <= 2'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      core_room <= 1'b0;
      start_open <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= ~queue_empty | pin_valid;
      end
      queue_count <= queue_count_next;
      if (queue_push) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
      core_room <= queue_count_next == 2'd0;
      start_open <= set_pending & window_idle;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (queue_push && queue_write == 2'(entry)) begin
        queue_sof[entry] <= pin_sof;
        queue_data[entry] <= pin_samples;
      end
    end
    if (head_free) begin
      head_sof <= queue_empty ? pin_sof : queue_sof[queue_read];
      head_data <= queue_empty ? pin_samples : queue_data[queue_read];
    end
  end

  // Frame position of the beats taken at the port
  always_ff @(posedge clk) begin
    if (in_fire && src_sof) begin
      port_beat <= 5'd1;
      port_block_x <= 8'd0;
      port_block_y <= 8'd0;
    end else if (in_fire && !port_boundary) begin
      port_beat <= port_beat + 5'd1;
      if (port_beat == 5'd31) begin
        if (port_last_column) begin
          port_block_x <= 8'd0;
          port_block_y <= port_block_y + 8'd1;
        end else begin
          port_block_x <= port_block_x + 8'd1;
        end
      end
    end
  end

  // The frame size comes from the corner, so the pin stage compares against
  // a copy of its own. The copy lags the core copy by a cycle, and the first
  // compare that counts is at the end of the first block, 32 beats on.
  always_ff @(posedge clk) begin
    port_last_x <= width_blocks - 9'd1;
    port_last_y <= height_blocks - 8'd1;
  end

  always_ff @(posedge clk) begin
    port_last_column <= {1'b0, port_block_x} == port_last_x;
    port_last_row <= port_block_y == port_last_y;
  end

  // Source beats. A block's first beat waits for its partition's ready. That
  // ready reflects a row at most 8 cycles after the row leaves (5 stages up
  // the spine, the partition, 2 registers back), and the next block to the
  // same partition starts at least 7 blocks of 32 beats, 224 cycles, later.
  assign last_block = last_column & last_row;
  assign head_drop = head_valid & ~head_sof & ~frame_active;
  assign head_short = head_valid & head_sof & frame_active & ~frame_fresh & ~zero_fill;
  assign partition_open = (beat_index != 5'd0) | source_ready_seen[source_partition];
  assign beat_go = frame_active & partition_open & (zero_fill | (head_valid & (~head_sof | frame_fresh)));
  assign head_consume = head_drop | (beat_go & ~zero_fill);
  assign block_end = beat_go & (beat_index == 5'd31);
  assign beat_samples = zero_fill ? 64'd0 : head_data;

  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      frame_active <= 1'b0;
      frame_fresh <= 1'b0;
      zero_fill <= 1'b0;
      beat_index <= 5'd0;
      source_partition <= 3'd0;
    end else begin
      if (take) begin
        frame_active <= 1'b1;
        frame_fresh <= 1'b1;
        beat_index <= 5'd0;
      end
      if (head_short) begin
        zero_fill <= 1'b1;
      end
      if (beat_go) begin
        frame_fresh <= 1'b0;
        beat_index <= beat_index + 5'd1;
      end
      if (block_end) begin
        source_partition <= source_partition + 3'd1;
        if (last_block) begin
          frame_active <= 1'b0;
          zero_fill <= 1'b0;
        end
      end
    end
  end

  // Frame edge flags, a cycle behind the block position, which a 32-beat block hides
  always_ff @(posedge clk) begin
    last_column <= {1'b0, source_block_x} == width_blocks - 9'd1;
    last_row <= source_block_y == height_blocks - 8'd1;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      source_block_x <= 8'd0;
      source_block_y <= 8'd0;
    end else if (block_end) begin
      if (last_column) begin
        source_block_x <= 8'd0;
        source_block_y <= source_block_y + 8'd1;
      end else begin
        source_block_x <= source_block_x + 8'd1;
      end
    end
  end

  // Row assembly
  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (beat_go & ~beat_index[0]),
    .test_mode (test_mode),
    .gated_clk (half_clk)
  );

  always_ff @(posedge half_clk) begin
    half_row <= beat_samples;
  end

  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      row_chain_valid[3] <= 1'b0;
    end else begin
      row_chain_valid[3] <= beat_go & beat_index[0];
    end
  end

  clock_gate u_row_gate (
    .clk       (clk),
    .enable    (beat_go & beat_index[0]),
    .test_mode (test_mode),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_chain_target[3] <= source_partition;
    row_chain_data[3] <= {beat_samples, half_row};
  end

  always_ff @(posedge clk) begin
    if (!source_rst_n) begin
      source_ready_seen <= 8'd0;
    end else begin
      source_ready_seen <= stage_ready;
    end
  end

  // Window side, one block per free report
  assign send_descriptor = block_valid & fill_free_seen[issue_partition] & ~fill_started[issue_partition] & ~fetch_busy & ~beat_valid;
  assign block_ready = send_descriptor;
  assign fetch_start = send_descriptor;

  assign descriptor = {
    111'd0,
    block_predictor_y[1],
    block_predictor_x[1],
    block_window_y[1],
    block_window_x[1],
    block_predictor_y[0],
    block_predictor_x[0],
    block_window_y[0],
    block_window_x[0],
    lambda,
    block_last,
    frame_number,
    block_y,
    block_x
  };

  always_ff @(posedge clk) begin
    if (!window_rst_n) begin
      issue_partition <= 3'd0;
      data_partition <= 3'd0;
      fill_started <= 8'd0;
      fill_free_seen <= 8'd0;
    end else begin
      fill_free_seen <= stage_free;
      if (send_descriptor) begin
        issue_partition <= issue_partition + 3'd1;
      end
      if (beat_valid && beat_reference && beat_addr == 7'd119) begin
        data_partition <= data_partition + 3'd1;
      end
      for (int p = 0; p < 8; p++) begin
        if (send_descriptor && issue_partition == 3'(p)) begin
          fill_started[p] <= 1'b1;
        end else if (!fill_free_seen[p]) begin
          fill_started[p] <= 1'b0;
        end
      end
    end
  end

  // Fill bus root, descriptors in gaps between fill beats
  always_ff @(posedge clk) begin
    if (!window_rst_n) begin
      chain_valid[3] <= 1'b0;
    end else begin
      chain_valid[3] <= beat_valid | send_descriptor;
    end
  end

  clock_gate u_root_gate (
    .clk       (clk),
    .enable    (beat_valid | send_descriptor),
    .test_mode (test_mode),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    chain_desc[3] <= ~beat_valid;
    chain_addr[3] <= {beat_reference, beat_addr};
    if (beat_valid) begin
      chain_target[3] <= data_partition;
      chain_data[3] <= beat_data;
    end else begin
      chain_target[3] <= issue_partition;
      chain_data[3] <= descriptor;
    end
  end

  assign chain_rst_n[3] = window_rst_n;

  // Row stages. Rows 0 to 2 each serve a west partition and the mirrored
  // east partition beside it, slots 4 and 5 one partition each.
  for (genvar row = 0; row < 3; row++) begin : g_row
    localparam int FILL_FROM = int'(FILL_UPSTREAM[4 * row +: 4]);
    localparam int SOURCE_FROM = int'(SOURCE_UPSTREAM[4 * row +: 4]);

    fill_stage #(
      .PARTITIONS (2),
      .INDEX      ({3'(row + 5), 3'(row)})
    ) u_fill_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .upstream_rst_n  (chain_rst_n[FILL_FROM]),
      .upstream_valid  (chain_valid[FILL_FROM]),
      .upstream_target (chain_target[FILL_FROM]),
      .upstream_desc   (chain_desc[FILL_FROM]),
      .upstream_addr   (chain_addr[FILL_FROM]),
      .upstream_data   (chain_data[FILL_FROM]),
      .stage_rst_n     (chain_rst_n[row]),
      .stage_valid     (chain_valid[row]),
      .stage_target    (chain_target[row]),
      .stage_desc      (chain_desc[row]),
      .stage_addr      (chain_addr[row]),
      .stage_data      (chain_data[row]),
      .partition_valid ({fill_valid[row + 5], fill_valid[row]}),
      .partition_free  ({fill_free[row + 5], fill_free[row]}),
      .stage_free      ({stage_free[row + 5], stage_free[row]})
    );

    source_stage #(
      .PARTITIONS (2),
      .INDEX      ({3'(row + 5), 3'(row)})
    ) u_source_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .upstream_valid  (row_chain_valid[SOURCE_FROM]),
      .upstream_target (row_chain_target[SOURCE_FROM]),
      .upstream_data   (row_chain_data[SOURCE_FROM]),
      .stage_valid     (row_chain_valid[row]),
      .stage_target    (row_chain_target[row]),
      .stage_data      (row_chain_data[row]),
      .partition_rst_n (chain_rst_n[row]),
      .partition_valid ({row_valid[row + 5], row_valid[row]}),
      .partition_ready ({row_ready[row + 5], row_ready[row]}),
      .stage_ready     ({stage_ready[row + 5], stage_ready[row]})
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign partition_rst_n[row + 5 * side] = chain_rst_n[row];
      assign fill_desc[row + 5 * side] = chain_desc[row];
      assign fill_addr[row + 5 * side] = chain_addr[row];
      assign fill_data[row + 5 * side] = chain_data[row];
      assign row_data[row + 5 * side] = row_chain_data[row];
    end
  end

  for (genvar slot = 4; slot < 6; slot++) begin : g_north
    localparam int FILL_FROM = int'(FILL_UPSTREAM[4 * slot +: 4]);
    localparam int SOURCE_FROM = int'(SOURCE_UPSTREAM[4 * slot +: 4]);

    fill_stage #(
      .PARTITIONS (1),
      .INDEX      ({3'd0, 3'(slot - 1)})
    ) u_fill_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .upstream_rst_n  (chain_rst_n[FILL_FROM]),
      .upstream_valid  (chain_valid[FILL_FROM]),
      .upstream_target (chain_target[FILL_FROM]),
      .upstream_desc   (chain_desc[FILL_FROM]),
      .upstream_addr   (chain_addr[FILL_FROM]),
      .upstream_data   (chain_data[FILL_FROM]),
      .stage_rst_n     (chain_rst_n[slot]),
      .stage_valid     (chain_valid[slot]),
      .stage_target    (chain_target[slot]),
      .stage_desc      (chain_desc[slot]),
      .stage_addr      (chain_addr[slot]),
      .stage_data      (chain_data[slot]),
      .partition_valid (fill_valid[slot - 1]),
      .partition_free  (fill_free[slot - 1]),
      .stage_free      (stage_free[slot - 1])
    );

    source_stage #(
      .PARTITIONS (1),
      .INDEX      ({3'd0, 3'(slot - 1)})
    ) u_source_stage (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_mode       (test_mode),
      .upstream_valid  (row_chain_valid[SOURCE_FROM]),
      .upstream_target (row_chain_target[SOURCE_FROM]),
      .upstream_data   (row_chain_data[SOURCE_FROM]),
      .stage_valid     (row_chain_valid[slot]),
      .stage_target    (row_chain_target[slot]),
      .stage_data      (row_chain_data[slot]),
      .partition_rst_n (chain_rst_n[slot]),
      .partition_valid (row_valid[slot - 1]),
      .partition_ready (row_ready[slot - 1]),
      .stage_ready     (stage_ready[slot - 1])
    );

    assign partition_rst_n[slot - 1] = chain_rst_n[slot];
    assign fill_desc[slot - 1] = chain_desc[slot];
    assign fill_addr[slot - 1] = chain_addr[slot];
    assign fill_data[slot - 1] = chain_data[slot];
    assign row_data[slot - 1] = row_chain_data[slot];
  end

endmodule
