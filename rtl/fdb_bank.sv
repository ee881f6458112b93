// One table bank with its two macros, a unit at each and the port selection that they share.
module fdb_bank
  import fdb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // S1 ACCESSES
  input  logic                       pipe0_read,          // pipe 0 reads on port 1
  input  logic [ROW_BITS-1:0]        pipe0_row,
  input  logic                       pipe1_read,          // pipe 1 reads on port 0
  input  logic [ROW_BITS-1:0]        pipe1_row,
  input  logic                       engine_read_port1,
  input  logic                       engine_read_port0,
  input  logic [ROW_BITS-1:0]        engine_read_row,

  // S1 WRITE BUS
  input  logic                       write,               // granted engine write into this bank
  input  logic                       write_moved,         // this bank takes the moved resident
  input  logic [ROW_BITS-1:0]        write_row,
  input  logic [63:0]                write_entry,
  input  logic [ROW_BITS-1:0]        moved_row,
  input  logic [63:0]                moved_entry,

  // ENGINE READ
  input  logic                       engine_read_s4,
  input  logic                       engine_port1_s4,     // the engine read in S4 used port 1
  output logic                       engine_free,         // S4, after the bypass
  output logic                       engine_movable,      // S4, a dynamic entry with good parity
  input  logic                       engine_select,       // S5
  output logic [63:0]                engine_data,         // S5, zero unless selected

  // S4 COMPARES
  input  logic                       pipe0_compare,
  input  logic [TAG_BITS-1:0]        pipe0_tag,
  input  logic                       pipe1_compare,
  input  logic [TAG_BITS-1:0]        pipe1_tag,

  // S5 MATCH RESULTS BY WORD
  output logic [1:0]                 pipe0_match,
  output logic [1:0]                 pipe0_good,
  output logic                       pipe0_parity,        // word 0's parity bit
  output logic [31:W1_PORT_LSB]      pipe0_fields,
  output logic [1:0]                 pipe1_match,
  output logic [1:0]                 pipe1_good,
  output logic                       pipe1_parity,
  output logic [31:W1_PORT_LSB]      pipe1_fields
);

  logic port1_read;
  logic [ROW_BITS-1:0] port1_row;
  logic port0_access;
  logic [ROW_BITS-1:0] port0_row;
  logic [ROW_BITS-1:0] bank_write_row;
  logic [63:0] write_data;
  logic collide;

  logic [1:0] csb0;                                       // macro pins, word 0 in the low macro
  logic [1:0] web0;
  logic [1:0][ROW_BITS-1:0] addr0;
  logic [1:0][31:0] din0;
  logic [1:0] csb1;
  logic [1:0][ROW_BITS-1:0] addr1;
  logic [1:0][31:0] dout0;
  logic [1:0][31:0] dout1;

  logic port1_read_s2;
  logic port1_read_s3;
  logic port0_read_s2;
  logic port0_read_s3;
  logic collide_s2;
  logic collide_s3;
  logic collide_s4;
  logic [1:0] engine_good;
  logic [1:0] engine_flags;                               // {static, valid} of word 1

  // S1 WRITE LANE
  assign bank_write_row = write_moved ? moved_row : write_row;
  assign write_data = write_moved ? moved_entry : write_entry;

  // S1 PORT SELECTION
  assign port1_read = pipe0_read || engine_read_port1;
  assign port1_row = pipe0_read ? pipe0_row : engine_read_row;
  assign port0_access = pipe1_read || engine_read_port0 || write;
  assign port0_row = pipe1_read ? pipe1_row : (write ? bank_write_row : engine_read_row);

  // A port-0 write and a port-1 read of one row in S2 leave the read data undefined.
  assign collide = write && port1_read && (port1_row == bank_write_row);

  // ACCESS STAGES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port1_read_s2 <= 1'b0;
      port1_read_s3 <= 1'b0;
      port0_read_s2 <= 1'b0;
      port0_read_s3 <= 1'b0;
      collide_s2 <= 1'b0;
      collide_s3 <= 1'b0;
      collide_s4 <= 1'b0;
    end else begin
      port1_read_s2 <= port1_read;
      port1_read_s3 <= port1_read_s2;
      port0_read_s2 <= port0_access && !write;
      port0_read_s3 <= port0_read_s2;
      collide_s2 <= collide;
      collide_s3 <= collide_s2;
      collide_s4 <= collide_s3;
    end
  end

  // WORD 0 AT THE LOW MACRO
  fdb_bank_word #(
    .WORD (0)
  ) u_word_lo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .port1_read      (port1_read),
    .port1_row       (port1_row),
    .port0_access    (port0_access),
    .write           (write),
    .port0_row       (port0_row),
    .write_data      (write_data[31:0]),
    .port1_read_s3   (port1_read_s3),
    .port0_read_s3   (port0_read_s3),
    .collide_s2      (collide_s2),
    .collide_s3      (collide_s3),
    .collide_s4      (collide_s4),
    .csb0            (csb0[0]),
    .web0            (web0[0]),
    .addr0           (addr0[0]),
    .din0            (din0[0]),
    .dout0           (dout0[0]),
    .csb1            (csb1[0]),
    .addr1           (addr1[0]),
    .dout1           (dout1[0]),
    .pipe0_compare   (pipe0_compare),
    .pipe0_tag       (pipe0_tag[W0_TAG_BITS-1:0]),
    .pipe1_compare   (pipe1_compare),
    .pipe1_tag       (pipe1_tag[W0_TAG_BITS-1:0]),
    .pipe0_match     (pipe0_match[0]),
    .pipe0_good      (pipe0_good[0]),
    .pipe0_fields    (pipe0_parity),
    .pipe1_match     (pipe1_match[0]),
    .pipe1_good      (pipe1_good[0]),
    .pipe1_fields    (pipe1_parity),
    .engine_read_s4  (engine_read_s4),
    .engine_port1_s4 (engine_port1_s4),
    .engine_good     (engine_good[0]),
    .engine_flags    (),
    .engine_select   (engine_select),
    .engine_data     (engine_data[31:0])
  );

  // WORD 1 AT THE HIGH MACRO
  fdb_bank_word #(
    .WORD (1)
  ) u_word_hi (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .port1_read      (port1_read),
    .port1_row       (port1_row),
    .port0_access    (port0_access),
    .write           (write),
    .port0_row       (port0_row),
    .write_data      (write_data[63:32]),
    .port1_read_s3   (port1_read_s3),
    .port0_read_s3   (port0_read_s3),
    .collide_s2      (collide_s2),
    .collide_s3      (collide_s3),
    .collide_s4      (collide_s4),
    .csb0            (csb0[1]),
    .web0            (web0[1]),
    .addr0           (addr0[1]),
    .din0            (din0[1]),
    .dout0           (dout0[1]),
    .csb1            (csb1[1]),
    .addr1           (addr1[1]),
    .dout1           (dout1[1]),
    .pipe0_compare   (pipe0_compare),
    .pipe0_tag       (pipe0_tag[TAG_BITS-1:W0_TAG_BITS]),
    .pipe1_compare   (pipe1_compare),
    .pipe1_tag       (pipe1_tag[TAG_BITS-1:W0_TAG_BITS]),
    .pipe0_match     (pipe0_match[1]),
    .pipe0_good      (pipe0_good[1]),
    .pipe0_fields    (pipe0_fields),
    .pipe1_match     (pipe1_match[1]),
    .pipe1_good      (pipe1_good[1]),
    .pipe1_fields    (pipe1_fields),
    .engine_read_s4  (engine_read_s4),
    .engine_port1_s4 (engine_port1_s4),
    .engine_good     (engine_good[1]),
    .engine_flags    (engine_flags),
    .engine_select   (engine_select),
    .engine_data     (engine_data[63:32])
  );

  // ENGINE FLAGS
  assign engine_free = !engine_flags[0] && (&engine_good);
  assign engine_movable = engine_flags[0] && !engine_flags[1] && (&engine_good);

  // MACROS
  fdb_sram u_ram_lo (
    .clk   (clk),
    .csb0  (csb0[0]),
    .web0  (web0[0]),
    .addr0 (addr0[0]),
    .din0  (din0[0]),
    .dout0 (dout0[0]),
    .csb1  (csb1[0]),
    .addr1 (addr1[0]),
    .dout1 (dout1[0])
  );

  fdb_sram u_ram_hi (
    .clk   (clk),
    .csb0  (csb0[1]),
    .web0  (web0[1]),
    .addr0 (addr0[1]),
    .din0  (din0[1]),
    .dout0 (dout0[1]),
    .csb1  (csb1[1]),
    .addr1 (addr1[1]),
    .dout1 (dout1[1])
  );

endmodule
