// Tag match, parity and free check of one bank's entry for one pipe.
module fdb_match
  import fdb_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // S4
  input  logic                 compare,         // the pipe read this bank
  input  logic [TAG_BITS-1:0]  tag,
  input  logic [63:0]          entry,           // after the bypass

  // S5
  output logic                 hit,
  output logic                 free,
  output logic [31:W1_PORT_LSB] word1_fields,   // port, valid, static, secure, age, parity
  output logic                 word0_parity
);

  logic [31:0] word0;
  logic [31:0] word1;
  logic tag0_match;
  logic tag1_match;
  logic parity_good;
  logic match_clk;

  assign word0 = entry[31:0];
  assign word1 = entry[63:32];

  // PARTIAL MATCHES PER WORD
  assign tag0_match = word0[W0_TAG_BITS-1:0] == tag[W0_TAG_BITS-1:0];
  assign tag1_match = word1[W1_VALID] && (word1[W1_TAG_BITS-1:0] == tag[TAG_BITS-1:W0_TAG_BITS]);

  // EVEN PARITY OF BOTH WORDS
  assign parity_good = !(^word0) && !(^word1);

  // S4 REGISTER
  fdb_clock_gate u_match_gate (
    .clk     (clk),
    .enable  (compare),
    .scan_en (scan_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    hit <= tag0_match && tag1_match && parity_good;
    free <= !word1[W1_VALID] && parity_good;
    word1_fields <= word1[31:W1_PORT_LSB];
    word0_parity <= word0[W_PARITY];
  end

endmodule
