// Partial tag match of one macro word for one pipe, registered at the word.
module fdb_match
  import fdb_pkg::*;
#(
  parameter int WORD = 0,
  localparam int SHARE_BITS = (WORD == 0) ? W0_TAG_BITS : W1_TAG_BITS,
  localparam int FIELD_BITS = (WORD == 0) ? 1 : 32 - W1_PORT_LSB
) (
  input  logic                  clk,
  input  logic                  scan_en,

  // S4
  input  logic                  compare,        // the pipe read this bank
  input  logic [SHARE_BITS-1:0] tag_share,
  input  logic [31:0]           word,           // after the bypass

  // S5
  output logic                  match,          // tag share equal, parity good, and valid in word 1
  output logic                  good,           // even parity over the word
  output logic [FIELD_BITS-1:0] fields          // word 0: its parity bit; word 1: bits 31:20
);

  logic share_equal;
  logic parity_good;
  logic qualified;
  logic match_clk;

  assign share_equal = word[SHARE_BITS-1:0] == tag_share;
  assign parity_good = !(^word);

  if (WORD == 0) begin : g_low
    assign qualified = 1'b1;
  end else begin : g_high
    assign qualified = word[W1_VALID];
  end

  // S4 REGISTER
  fdb_clock_gate u_match_gate (
    .clk     (clk),
    .enable  (compare),
    .scan_en (scan_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match <= share_equal && qualified && parity_good;
    good <= parity_good;
    fields <= word[31 -: FIELD_BITS];
  end

endmodule
