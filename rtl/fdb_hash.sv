// Candidate row of a key in one bank.
module fdb_hash
  import fdb_pkg::*;
  import fdb_hash_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic [KEY_BITS-1:0] key,                // {vid, mac}
  output logic [ROW_BITS-1:0] row
);

  logic [TAG_BITS-1:0] tag;

  assign tag = key[KEY_BITS-1:9];

  always_comb begin
    for (int i = 0; i < ROW_BITS; i++) begin
      row[i] = key[i] ^ (^(tag & HASH_ROWS[BANK][i]));
    end
  end

endmodule
