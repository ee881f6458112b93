// Occupancy and parity state of one stored entry.
module fdb_entry_check
  import fdb_pkg::*;
(
  input  logic [63:0]          entry,
  output logic                 is_static,
  output logic                 free,             // valid 0 and both parities good
  output logic                 live              // valid and both parities good
);

  logic [31:0] word0;
  logic [31:0] word1;
  logic        valid;
  logic        parity_good;

  assign word0 = entry[31:0];
  assign word1 = entry[63:32];

  assign valid = word1[W1_VALID];
  assign is_static = word1[W1_STATIC];

  // even parity over each whole word
  assign parity_good = !(^word0) && !(^word1);

  assign free = !valid && parity_good;
  assign live = valid && parity_good;

endmodule
