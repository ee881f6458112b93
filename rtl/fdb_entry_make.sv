// Table entry of a valid key with age 0 and good parity.
module fdb_entry_make
  import fdb_pkg::*;
(
  input  logic [TAG_BITS-1:0]  tag,
  input  logic [PORT_BITS-1:0] port,
  input  logic                 is_static,
  input  logic                 secure,
  output logic [63:0]          entry
);

  logic [31:0] word0;
  logic [31:0] word1;

  always_comb begin
    word0 = '0;
    word0[W0_TAG_BITS-1:0] = tag[W0_TAG_BITS-1:0];
    word0[W_PARITY] = ^tag[W0_TAG_BITS-1:0];
    word1 = '0;
    word1[W1_TAG_BITS-1:0] = tag[TAG_BITS-1:W0_TAG_BITS];
    word1[W1_PORT_LSB +: PORT_BITS] = port;
    word1[W1_VALID] = 1'b1;
    word1[W1_STATIC] = is_static;
    word1[W1_SECURE] = secure;
    word1[W_PARITY] = ^word1[W_PARITY-1:0];
  end

  assign entry = {word1, word0};

endmodule
