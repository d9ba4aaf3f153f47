// AXI4 read slave over a 2 MB image of the fabric memory
module axi_memory_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   latency,
  input  logic         address_stalls,
  input  logic         data_gaps,
  input  int           error_request,
  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  localparam int DEPTH = 65536;
  localparam int QUEUE = 256;

  logic [255:0] memory [0:DEPTH-1];
  logic [39:0]  queue_address [0:QUEUE-1];
  logic [7:0]   queue_length [0:QUEUE-1];
  longint       queue_due [0:QUEUE-1];
  logic         queue_error [0:QUEUE-1];
  int           head;
  int           tail;
  int           count;
  int           beat;
  int           accepted;
  longint       cycle;
  logic [31:0]  lfsr;
  logic [15:0]  slot;
  logic         address_hold;
  logic         data_hold;

  // Image
  initial begin
    string cases;
    string test;
    for (int i = 0; i < DEPTH; i++) begin
      memory[i] = '0;
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases/top";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "normal";
    end
    $readmemh({cases, "/", test, "/memory.memh"}, memory);
  end

  initial begin
    head = 0;
    tail = 0;
    count = 0;
    beat = 0;
    accepted = 0;
    cycle = 0;
    lfsr = 32'h1F2E3D4C;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = 2'b00;
    rlast = 1'b0;
  end

  // The fabric port is reset with the core, so outstanding reads are dropped
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head = 0;
      tail = 0;
      count = 0;
      beat = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      rresp <= 2'b00;
    end else begin
      cycle = cycle + 1;
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};

      // Address channel
      if (arvalid && arready) begin
        queue_address[tail] = araddr;
        queue_length[tail] = arlen;
        queue_due[tail] = cycle + longint'(latency);
        queue_error[tail] = accepted == error_request;
        tail = (tail + 1) % QUEUE;
        count = count + 1;
        accepted = accepted + 1;
      end

      // Data channel
      if (rvalid && rready) begin
        if (beat == int'(queue_length[head])) begin
          head = (head + 1) % QUEUE;
          count = count - 1;
          beat = 0;
        end else begin
          beat = beat + 1;
        end
      end

      address_hold = address_stalls && lfsr[2:1] != 2'b00;
      arready <= count < QUEUE - 2 && !address_hold;

      data_hold = data_gaps && lfsr[9:8] == 2'b00;
      if (rvalid && !rready) begin
        rvalid <= 1'b1;
      end else if (count > 0 && queue_due[head] <= cycle && !data_hold) begin
        slot = queue_address[head][20:5] + 16'(beat);
        rvalid <= 1'b1;
        rdata <= memory[slot];
        rresp <= queue_error[head] ? 2'b10 : 2'b00;
        rlast <= beat == int'(queue_length[head]);
      end else begin
        rvalid <= 1'b0;
        rlast <= 1'b0;
      end
    end
  end

endmodule
