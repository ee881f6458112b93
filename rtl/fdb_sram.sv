// One 512x32 table macro with both ports brought out.
module fdb_sram (
  input  logic        clk,
  // port 0, read-write
  input  logic        csb0,
  input  logic        web0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  // port 1, read-only
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  // Entries are always written whole, so the byte mask is tied high.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (web0),
    .wmask0 (4'hf),
    .addr0  (addr0),
    .din0   (din0),
    .dout0  (dout0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (dout1)
  );

endmodule
