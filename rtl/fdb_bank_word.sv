// One macro word of a table bank with its own registers and partial matches.
module fdb_bank_word
  import fdb_pkg::*;
#(
  parameter int WORD = 0,
  localparam int SHARE_BITS = (WORD == 0) ? W0_TAG_BITS : W1_TAG_BITS,
  localparam int FIELD_BITS = (WORD == 0) ? 1 : 32 - W1_PORT_LSB
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // S1 ACCESSES
  input  logic                  port1_read,
  input  logic [ROW_BITS-1:0]   port1_row,
  input  logic                  port0_access,
  input  logic                  write,
  input  logic [ROW_BITS-1:0]   port0_row,
  input  logic [31:0]           write_data,

  // ACCESS STAGES FROM THE BANK
  input  logic                  port1_read_s3,
  input  logic                  port0_read_s3,
  input  logic                  collide_s2,
  input  logic                  collide_s3,
  input  logic                  collide_s4,

  // MACRO PINS
  output logic                  csb0,
  output logic                  web0,
  output logic [ROW_BITS-1:0]   addr0,
  output logic [31:0]           din0,
  input  logic [31:0]           dout0,
  output logic                  csb1,
  output logic [ROW_BITS-1:0]   addr1,
  input  logic [31:0]           dout1,

  // S4 COMPARES
  input  logic                  pipe0_compare,
  input  logic [SHARE_BITS-1:0] pipe0_tag,
  input  logic                  pipe1_compare,
  input  logic [SHARE_BITS-1:0] pipe1_tag,

  // S5 MATCH RESULTS
  output logic                  pipe0_match,
  output logic                  pipe0_good,
  output logic [FIELD_BITS-1:0] pipe0_fields,
  output logic                  pipe1_match,
  output logic                  pipe1_good,
  output logic [FIELD_BITS-1:0] pipe1_fields,

  // ENGINE READ
  input  logic                  engine_read_s4,
  input  logic                  engine_port1_s4,  // the engine read in S4 used port 1
  output logic                  engine_good,      // S4
  output logic [1:0]            engine_flags,     // S4, {static, valid} of word 1
  input  logic                  engine_select,    // S5
  output logic [31:0]           engine_data       // S5, zero unless selected
);

  logic port0_clk;
  logic write_clk;
  logic port1_clk;
  logic read0_clk;
  logic read1_clk;
  logic bypass_s3_clk;
  logic bypass_s4_clk;
  logic hold_clk;

  logic [31:0] read0;                             // read registers at the data pins
  logic [31:0] read1;
  logic [31:0] bypass_s3;
  logic [31:0] bypass_s4;
  logic [31:0] port1_word;
  logic [31:0] port0_word;
  logic [31:0] engine_word;
  logic [31:0] engine_hold;

  // CHIP SELECTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0 <= 1'b1;
      csb1 <= 1'b1;
    end else begin
      csb0 <= !port0_access;
      csb1 <= !port1_read;
    end
  end

  // PIN REGISTERS
  fdb_clock_gate u_port0_gate (
    .clk     (clk),
    .enable  (port0_access),
    .scan_en (scan_en),
    .gclk    (port0_clk)
  );

  always_ff @(posedge port0_clk) begin
    web0 <= !write;
    addr0 <= port0_row;
  end

  fdb_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    din0 <= write_data;
  end

  fdb_clock_gate u_port1_gate (
    .clk     (clk),
    .enable  (port1_read),
    .scan_en (scan_en),
    .gclk    (port1_clk)
  );

  always_ff @(posedge port1_clk) begin
    addr1 <= port1_row;
  end

  // READ REGISTERS
  fdb_clock_gate u_read0_gate (
    .clk     (clk),
    .enable  (port0_read_s3),
    .scan_en (scan_en),
    .gclk    (read0_clk)
  );

  always_ff @(posedge read0_clk) begin
    read0 <= dout0;
  end

  fdb_clock_gate u_read1_gate (
    .clk     (clk),
    .enable  (port1_read_s3),
    .scan_en (scan_en),
    .gclk    (read1_clk)
  );

  always_ff @(posedge read1_clk) begin
    read1 <= dout1;
  end

  // WRITTEN WORD KEPT FOR THE BYPASS
  fdb_clock_gate u_bypass_s3_gate (
    .clk     (clk),
    .enable  (collide_s2),
    .scan_en (scan_en),
    .gclk    (bypass_s3_clk)
  );

  always_ff @(posedge bypass_s3_clk) begin
    bypass_s3 <= din0;
  end

  fdb_clock_gate u_bypass_s4_gate (
    .clk     (clk),
    .enable  (collide_s3),
    .scan_en (scan_en),
    .gclk    (bypass_s4_clk)
  );

  always_ff @(posedge bypass_s4_clk) begin
    bypass_s4 <= bypass_s3;
  end

  // S4 READ DATA
  assign port1_word = collide_s4 ? bypass_s4 : read1;
  assign port0_word = read0;

  // S4 MATCHES
  fdb_match #(
    .WORD (WORD)
  ) u_match_pipe0 (
    .clk       (clk),
    .scan_en   (scan_en),
    .compare   (pipe0_compare),
    .tag_share (pipe0_tag),
    .word      (port1_word),
    .match     (pipe0_match),
    .good      (pipe0_good),
    .fields    (pipe0_fields)
  );

  fdb_match #(
    .WORD (WORD)
  ) u_match_pipe1 (
    .clk       (clk),
    .scan_en   (scan_en),
    .compare   (pipe1_compare),
    .tag_share (pipe1_tag),
    .word      (port0_word),
    .match     (pipe1_match),
    .good      (pipe1_good),
    .fields    (pipe1_fields)
  );

  // ENGINE FLAGS IN S4
  assign engine_word = engine_port1_s4 ? port1_word : port0_word;
  assign engine_good = !(^engine_word);

  if (WORD == 0) begin : g_low
    assign engine_flags = 2'b00;
  end else begin : g_high
    assign engine_flags = {engine_word[W1_STATIC], engine_word[W1_VALID]};
  end

  // ENGINE READ REGISTER
  // Every engine read is kept for one cycle, because the engine chooses the bank that drives the bus
  // from the flags of all banks.
  fdb_clock_gate u_hold_gate (
    .clk     (clk),
    .enable  (engine_read_s4),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    engine_hold <= engine_word;
  end

  assign engine_data = engine_select ? engine_hold : '0;

endmodule
