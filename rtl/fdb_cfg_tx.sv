// Message transmitter on clk_mgmt: whole messages out byte by byte.
module fdb_cfg_tx
  import fdb_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // RESPONSE FIFO
  input  logic       message_empty,
  input  message_t   message,
  output logic       message_pop,
  output logic       response_taken,

  // ABORTED RESPONSE
  input  logic       abort_pending,
  input  logic [6:0] abort_opcode,                      // bit 7 of a response is always set
  input  logic [7:0] abort_tag,
  output logic       abort_taken,

  // MESSAGE STREAM
  output logic [7:0] cfg_tx_data,
  output logic       cfg_tx_valid,
  output logic       cfg_tx_last,
  input  logic       cfg_tx_ready
);

  logic [3:0] remaining;                                // bytes left, the one on cfg_tx_data included
  logic [MESSAGE_BYTES*8-1:0] shift;
  logic       shift_clk;
  logic       advance;
  logic       free;
  logic       load;
  message_t   aborted;

  assign cfg_tx_valid = (remaining != 4'd0);
  assign cfg_tx_last = (remaining == 4'd1);
  assign cfg_tx_data = shift[7:0];
  assign advance = cfg_tx_valid & cfg_tx_ready;

  // ARBITRATION
  // A message is loaded only when the previous one has gone, and the aborted response comes first
  // because the response FIFO stays empty while the core reset that caused it is seen.
  assign free = ~cfg_tx_valid | (cfg_tx_last & cfg_tx_ready);
  assign abort_taken = free & abort_pending;
  assign message_pop = free & ~abort_pending & ~message_empty;
  assign response_taken = message_pop & message.bytes[7];
  assign load = abort_taken | message_pop;

  // ABORTED RESPONSE
  assign aborted.length = 4'd3;
  assign aborted.bytes = {{(MESSAGE_BYTES-3){8'h00}}, STATUS_ABORTED, abort_tag, 1'b1, abort_opcode};

  // BYTE COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (load) begin
      remaining <= abort_pending ? aborted.length : message.length;
    end else if (advance) begin
      remaining <= remaining - 4'd1;
    end
  end

  // SHIFT REGISTER
  fdb_clock_gate u_gate (
    .clk     (clk),
    .enable  (load | advance),
    .scan_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (load) begin
      shift <= abort_pending ? aborted.bytes : message.bytes;
    end else begin
      shift <= {8'h00, shift[MESSAGE_BYTES*8-1:8]};
    end
  end

endmodule
