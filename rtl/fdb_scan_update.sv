// Aging step of one entry visited by the scanner.
module fdb_scan_update
  import fdb_pkg::*;
(
  input  logic [63:0]          entry,
  output logic                 changed,
  output logic [63:0]          new_entry,
  output logic                 removed,          // row left free
  output logic                 bad_parity,
  output logic                 count_return,     // return the count of the stored port
  output logic                 survivor,         // dynamic entry still valid after the visit
  output logic                 recount_needed,   // the port of a removed entry cannot be trusted
  output logic [PORT_BITS-1:0] port
);

  logic       valid;
  logic       is_static;
  logic [2:0] age;
  logic [2:0] age_next;
  logic       word0_good;
  logic       word1_good;
  logic       dynamic;
  logic       expire;
  logic [63:0] aged_entry;

  // FIELDS
  assign port = entry[32 + W1_PORT_LSB +: PORT_BITS];
  assign valid = entry[32 + W1_VALID];
  assign is_static = entry[32 + W1_STATIC];
  assign age = entry[32 + W1_AGE_LSB +: 3];
  assign word0_good = ~^entry[31:0];
  assign word1_good = ~^entry[63:32];

  assign bad_parity = !word0_good || !word1_good;
  assign dynamic = valid && !bad_parity && !is_static;
  assign expire = dynamic && (age >= 3'd6);
  assign age_next = age + 3'd1;

  // age plus one, word 1 parity kept even
  always_comb begin
    aged_entry = entry;
    aged_entry[32 + W1_AGE_LSB +: 3] = age_next;
    aged_entry[32 + W_PARITY] = entry[32 + W_PARITY] ^ (^age) ^ (^age_next);
  end

  assign removed = bad_parity || expire;
  assign changed = bad_parity || dynamic;
  assign new_entry = removed ? 64'd0 : aged_entry;
  assign count_return = (expire || (bad_parity && word1_good)) && valid && !is_static;
  assign survivor = dynamic && !expire;
  assign recount_needed = !word1_good;

endmodule
