// Source buffer: eight block slots in the 64x256 SRAM, each word holding two
// rows (the even row in bits 127:0). Rows are paired in registers and written
// in a cycle in which the search does not read, and the search reads a word
// every other cycle. A slot is full on its eighth write and free again when
// the search of its block ends.
module source_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  input  logic         row_valid,
  input  logic [3:0]   row_index,
  input  logic         swap,
  input  logic         search_done,
  output logic         slot_ready,
  output logic [255:0] source_rows
);

  // Port register
  logic         accept;
  logic         beat_clk;
  logic         beat_valid;
  logic [3:0]   beat_row;
  logic [2:0]   beat_slot;
  logic [127:0] beat_data;
  logic [3:0]   port_row;
  logic [2:0]   port_slot;
  logic         ready;
  logic [7:0]   full;

  assign src_ready = ready && rst_n;
  assign accept = src_valid && src_ready;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_row <= port_row;
    beat_slot <= port_slot;
    beat_data <= src_data;
  end

  // A slot is only entered when free, and src_ready then stays high to the
  // end of the block.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      port_row <= 4'd0;
      port_slot <= 3'd0;
      ready <= 1'b0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        port_row <= port_row + 4'd1;
        if (port_row == 4'd15) begin
          port_slot <= port_slot + 3'd1;
        end
      end
      if (accept && port_row == 4'd15) begin
        ready <= !full[3'(port_slot + 3'd1)];
      end else if (accept || port_row != 4'd0) begin
        ready <= 1'b1;
      end else begin
        ready <= !full[port_slot];
      end
    end
  end

  // Row pairing
  logic         even_clk;
  logic [127:0] even_data;
  logic         odd_clk;
  logic [127:0] odd_data;
  logic         deferred;
  logic [5:0]   deferred_address;
  logic         odd_beat;
  logic         read_now;

  assign odd_beat = beat_valid && beat_row[0];

  clock_gate u_even_gate (
    .clk       (clk),
    .enable    (beat_valid && !beat_row[0]),
    .test_mode (test_mode),
    .gated_clk (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= beat_data;
  end

  // An odd row that meets a read waits one cycle in its own register
  clock_gate u_odd_gate (
    .clk       (clk),
    .enable    (odd_beat && read_now),
    .test_mode (test_mode),
    .gated_clk (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_data <= beat_data;
    deferred_address <= {beat_slot, beat_row[3:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deferred <= 1'b0;
    end else begin
      deferred <= odd_beat && read_now;
    end
  end

  // Search reads run two cycles behind the window reads, so that each word
  // arrives together with the span of its even row
  logic       request;
  logic [2:0] request_word;
  logic [2:0] search_slot;
  logic [2:0] next_slot;
  logic [5:0] read_address;
  logic       capture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      read_now <= 1'b0;
      capture <= 1'b0;
      search_slot <= 3'd0;
      next_slot <= 3'd0;
    end else begin
      request <= row_valid && !row_index[0];
      read_now <= request;
      capture <= read_now;
      if (swap) begin
        search_slot <= next_slot;
        next_slot <= next_slot + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    request_word <= row_index[3:1];
    read_address <= {search_slot, request_word};
  end

  // SRAM pins
  logic         write_now;
  logic [5:0]   write_address;
  logic         memory_enable;
  logic         memory_write;
  logic [5:0]   memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  assign write_now = deferred || (odd_beat && !read_now);
  assign write_address = deferred ? deferred_address : {beat_slot, beat_row[3:1]};
  assign memory_enable = read_now || write_now;
  assign memory_write = !read_now;
  assign memory_address = read_now ? read_address : write_address;
  assign memory_write_data = {deferred ? odd_data : beat_data, even_data};

  sram_64x256 u_source (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_write_data),
    .rdata (memory_read_data)
  );

  logic rows_clk;

  clock_gate u_rows_gate (
    .clk       (clk),
    .enable    (capture),
    .test_mode (test_mode),
    .gated_clk (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    source_rows <= memory_read_data;
  end

  // Slot occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 8'd0;
    end else begin
      if (write_now && write_address[2:0] == 3'd7) begin
        full[write_address[5:3]] <= 1'b1;
      end
      if (search_done) begin
        full[search_slot] <= 1'b0;
      end
    end
  end

  assign slot_ready = full[next_slot];

endmodule
