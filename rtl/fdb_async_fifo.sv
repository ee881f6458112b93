// Asynchronous FIFO of whole words with Gray-coded pointers.
module fdb_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4                               // power of two, 2 or more
) (
  input  logic                     scan_en,

  // WRITE SIDE
  input  logic                     write_clk,
  input  logic                     write_rst_n,
  input  logic                     write_peer_reset,    // read side's reset as seen in write_clk
  input  logic                     write_push,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_free,

  // READ SIDE
  input  logic                     read_clk,
  input  logic                     read_rst_n,
  input  logic                     read_peer_reset,     // write side's reset as seen in read_clk
  input  logic                     read_pop,
  output logic                     read_empty,
  output logic [WIDTH-1:0]         read_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam logic [POINTER_BITS-1:0] DEPTH_COUNT = POINTER_BITS'(DEPTH);

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] read_gray_seen;          // read pointer in write_clk
  logic [POINTER_BITS-1:0] write_used;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] write_gray_seen;         // write pointer in read_clk
  logic                    read_accept;
  logic [WIDTH-1:0]        stored [DEPTH];

  // WRITE POINTER
  // While the read side is in reset its pointer may jump by more than one step, so the write side
  // reports full and returns to zero with it.
  assign write_binary = gray_to_binary(write_gray);
  assign write_used = write_binary - gray_to_binary(read_gray_seen);
  assign write_free = write_peer_reset ? '0 : DEPTH_COUNT - write_used;
  assign write_accept = write_push & ~write_peer_reset & (write_used != DEPTH_COUNT);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_gray <= '0;
    end else if (write_peer_reset) begin
      write_gray <= '0;
    end else if (write_accept) begin
      write_gray <= binary_to_gray(write_binary + 1'b1);
    end
  end

  // STORAGE
  // Each word has its own clock gate, since a word is written once per message.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic word_clk;
    logic [WIDTH-1:0] word;

    fdb_clock_gate u_gate (
      .clk     (write_clk),
      .enable  (write_accept & (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign stored[i] = word;
  end

  // READ POINTER
  // While the write side is in reset its pointer may jump, so the read side reports empty and
  // returns to zero with it.
  assign read_binary = gray_to_binary(read_gray);
  assign read_empty = read_peer_reset | (read_gray == write_gray_seen);
  assign read_accept = read_pop & ~read_empty;
  assign read_data = stored[read_binary[INDEX_BITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_gray <= '0;
    end else if (read_peer_reset) begin
      read_gray <= '0;
    end else if (read_accept) begin
      read_gray <= binary_to_gray(read_binary + 1'b1);
    end
  end

  // POINTER CROSSINGS
  // Three stages, one more than the reset crossing, so that a pointer returned to zero by a reset is
  // never seen before that reset.
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_pointer_sync
    fdb_sync3 u_write_to_read (
      .clk   (read_clk),
      .rst_n (read_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_seen[i])
    );

    fdb_sync3 u_read_to_write (
      .clk   (write_clk),
      .rst_n (write_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_seen[i])
    );
  end

endmodule
