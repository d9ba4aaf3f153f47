// Window fill port. Fill beats are registered and written into the window
// buffer that the search is not reading, and the block descriptor of that
// buffer is kept, already reduced to window offsets, until the buffers swap.
// A swap needs an idle search, a complete fill (descriptor and 240 window
// beats) and a full source slot for the block.
module fill_port (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             fill_valid,
  input  logic             fill_desc,
  input  logic [7:0]       fill_addr,
  input  logic [255:0]     fill_data,
  output logic             fill_free,

  input  logic             search_idle,
  input  logic             slot_ready,
  output logic             swap,
  output logic             active_buffer,

  output logic             write_enable,
  output logic [7:0]       write_address,
  output logic [255:0]     write_data,

  output logic [7:0]       block_x,
  output logic [7:0]       block_y,
  output logic [15:0]      frame,
  output logic             last_block,
  output logic [7:0]       lambda,
  output logic [25:0]      zero_x,
  output logic [25:0]      zero_y,
  output logic [29:0]      predictor_x,
  output logic [29:0]      predictor_y
);

  // Port register
  logic         beat_clk;
  logic         beat_valid;
  logic         beat_desc;
  logic [7:0]   beat_addr;
  logic [255:0] beat_data;

  clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (fill_valid),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_desc <= fill_desc;
    beat_addr <= fill_addr;
    beat_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  assign write_enable = beat_valid && !beat_desc;
  assign write_address = beat_addr;
  assign write_data = beat_data;

  // Descriptor of the fill buffer, as offsets in the window: the zero vector
  // is at (16 bx - wx, 16 by - wy) and the predictor at that plus (px, py).
  logic                desc_clk;
  logic                desc_in;
  logic [25:0]         beat_zero_x;
  logic [25:0]         beat_zero_y;
  logic [29:0]         beat_predictor_x;
  logic [29:0]         beat_predictor_y;
  logic [7:0]          pending_block_x;
  logic [7:0]          pending_block_y;
  logic [15:0]         pending_frame;
  logic                pending_last;
  logic [7:0]          pending_lambda;
  logic [25:0]         pending_zero_x;
  logic [25:0]         pending_zero_y;
  logic [29:0]         pending_predictor_x;
  logic [29:0]         pending_predictor_y;

  assign desc_in = beat_valid && beat_desc;

  for (genvar f = 0; f < 2; f++) begin : g_offset
    assign beat_zero_x[13*f +: 13] = {1'b0, beat_data[7:0], 4'd0} - {1'b0, beat_data[41+52*f +: 12]};
    assign beat_zero_y[13*f +: 13] = {1'b0, beat_data[15:8], 4'd0} - {1'b0, beat_data[53+52*f +: 12]};
    assign beat_predictor_x[15*f +: 15] = {3'd0, beat_data[7:0], 4'd0} - {3'd0, beat_data[41+52*f +: 12]}
                                          + {beat_data[78+52*f], beat_data[65+52*f +: 14]};
    assign beat_predictor_y[15*f +: 15] = {3'd0, beat_data[15:8], 4'd0} - {3'd0, beat_data[53+52*f +: 12]}
                                          + {beat_data[92+52*f], beat_data[79+52*f +: 14]};
  end

  clock_gate u_desc_gate (
    .clk       (clk),
    .enable    (desc_in),
    .test_mode (test_mode),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    pending_block_x <= beat_data[7:0];
    pending_block_y <= beat_data[15:8];
    pending_frame <= beat_data[31:16];
    pending_last <= beat_data[32];
    pending_lambda <= beat_data[40:33];
    pending_zero_x <= beat_zero_x;
    pending_zero_y <= beat_zero_y;
    pending_predictor_x <= beat_predictor_x;
    pending_predictor_y <= beat_predictor_y;
  end

  // Buffer ownership. fill_free falls at the edge that takes a descriptor
  // beat at the port and rises again at the swap.
  logic       holding;
  logic [7:0] window_beats;
  logic       free;

  assign swap = holding && window_beats == 8'd240 && search_idle && slot_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      window_beats <= 8'd0;
      active_buffer <= 1'b0;
      free <= 1'b0;
    end else begin
      if (swap) begin
        holding <= 1'b0;
        window_beats <= 8'd0;
        active_buffer <= !active_buffer;
      end else begin
        if (desc_in) begin
          holding <= 1'b1;
        end
        if (write_enable) begin
          window_beats <= window_beats + 8'd1;
        end
      end
      if (fill_valid && fill_desc) begin
        free <= 1'b0;
      end else if (swap || (!holding && !desc_in)) begin
        free <= 1'b1;
      end
    end
  end

  assign fill_free = free && rst_n;

  // Descriptor of the active buffer
  logic active_clk;

  clock_gate u_active_gate (
    .clk       (clk),
    .enable    (swap),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    block_x <= pending_block_x;
    block_y <= pending_block_y;
    frame <= pending_frame;
    last_block <= pending_last;
    lambda <= pending_lambda;
    zero_x <= pending_zero_x;
    zero_y <= pending_zero_y;
    predictor_x <= pending_predictor_x;
    predictor_y <= pending_predictor_y;
  end

endmodule
