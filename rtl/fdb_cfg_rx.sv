// Command packet parser on clk_mgmt, one command at a time.
module fdb_cfg_rx
  import fdb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // COMMAND STREAM
  input  logic [7:0] cfg_rx_data,
  input  logic       cfg_rx_valid,
  input  logic       cfg_rx_last,
  output logic       cfg_rx_ready,

  // CORE STATE IN CLK_MGMT
  input  logic       core_in_reset,
  input  logic       core_clearing,

  // COMMAND FIFO
  input  logic       command_room,                      // the command FIFO has a free entry
  output logic       command_push,
  output command_t   command,

  // RESPONSE TRACKING
  input  logic       response_taken,                    // a response left the response FIFO
  input  logic       abort_taken,                       // the aborted response was loaded for sending
  output logic       abort_pending
);

  localparam logic [3:0] FULL_LENGTH = 4'(MESSAGE_BYTES);
  localparam logic [3:0] LONG_LENGTH = 4'd15;

  logic [3:0] count;                                    // bytes of the packet so far
  logic [3:0] count_next;
  logic [MESSAGE_BYTES*8-1:0] packet;
  logic       accept;
  logic       accept_last;
  logic       outstanding;                              // pushed, response not yet taken
  logic       outstanding_next;
  logic       abort_next;

  assign accept = cfg_rx_valid & cfg_rx_ready;
  assign accept_last = accept & cfg_rx_last;

  // BYTE COUNT
  // The count holds the packet's length until the push, then starts again at zero.
  assign count_next = (count >= FULL_LENGTH) ? LONG_LENGTH : count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (command_push) begin
      count <= '0;
    end else if (accept) begin
      count <= count_next;
    end
  end

  // PACKET BYTES
  // The first byte of a packet also clears every later byte, so that bytes a short packet leaves
  // out read as zero in the command and in an aborted response.
  for (genvar i = 0; i < MESSAGE_BYTES; i++) begin : g_byte
    logic byte_clk;
    logic here;
    logic [7:0] value;

    assign here = (count == 4'(i));

    fdb_clock_gate u_gate (
      .clk     (clk),
      .enable  (accept & (here | (count == 4'd0))),
      .scan_en (scan_en),
      .gclk    (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      value <= cfg_rx_data & {8{here}};
    end

    assign packet[8*i +: 8] = value;
  end

  assign command.length = count;
  assign command.bytes = packet;

  // PUSH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_push <= 1'b0;
    end else begin
      command_push <= accept_last;
    end
  end

  // OUTSTANDING COMMAND AND ABORT
  // A core reset loses the command and any response to it, so the response is made here.
  always_comb begin
    outstanding_next = outstanding;
    abort_next = abort_pending & ~abort_taken;
    if (accept_last) begin
      outstanding_next = 1'b1;
    end else if (response_taken) begin
      outstanding_next = 1'b0;
    end else if (outstanding & core_in_reset) begin
      outstanding_next = 1'b0;
      abort_next = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      abort_pending <= abort_next;
    end
  end

  // READY
  // The command FIFO reports no room while the core reset is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rx_ready <= 1'b0;
    end else begin
      cfg_rx_ready <= command_room & ~core_clearing & ~outstanding_next & ~abort_next;
    end
  end

endmodule
