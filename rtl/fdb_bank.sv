// One table bank with its two macros, pin and read registers, bypass and S4 matches.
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
  input  logic                       write,               // granted engine write into this bank
  input  logic [ROW_BITS-1:0]        write_row,
  input  logic [63:0]                write_entry,

  // S4 READ DATA
  input  logic                       engine_port1_s4,     // the engine read in S4 used port 1
  output logic [63:0]                engine_entry,        // after the bypass

  // S4 COMPARES
  input  logic                       pipe0_compare,
  input  logic [TAG_BITS-1:0]        pipe0_tag,
  input  logic                       pipe1_compare,
  input  logic [TAG_BITS-1:0]        pipe1_tag,

  // S5 MATCH RESULTS
  output logic                       pipe0_hit,
  output logic                       pipe0_free,
  output logic [31:W1_PORT_LSB]      pipe0_fields,
  output logic                       pipe0_parity,
  output logic                       pipe1_hit,
  output logic                       pipe1_free,
  output logic [31:W1_PORT_LSB]      pipe1_fields,
  output logic                       pipe1_parity
);

  logic [63:0] port1_entry;
  logic [63:0] port0_entry;

  logic port1_read;
  logic [ROW_BITS-1:0] port1_row;
  logic port0_access;
  logic [ROW_BITS-1:0] port0_row;
  logic collide;

  logic [1:0] csb0;                                       // macro pins, word 0 in the low macro
  logic [1:0] web0;
  logic [1:0][ROW_BITS-1:0] addr0;
  logic [1:0][31:0] din0;
  logic [1:0] csb1;
  logic [1:0][ROW_BITS-1:0] addr1;
  logic [1:0][31:0] dout0;
  logic [1:0][31:0] dout1;
  logic [1:0][31:0] read0;                                // bank read registers
  logic [1:0][31:0] read1;

  logic port1_read_s2;
  logic port1_read_s3;
  logic port0_read_s2;
  logic port0_read_s3;
  logic collide_s2;
  logic collide_s3;
  logic collide_s4;
  logic [63:0] bypass_s3;
  logic [63:0] bypass_s4;
  logic bypass_s3_clk;
  logic bypass_s4_clk;

  // S1 PORT SELECTION
  assign port1_read = pipe0_read || engine_read_port1;
  assign port1_row = pipe0_read ? pipe0_row : engine_read_row;
  assign port0_access = pipe1_read || engine_read_port0 || write;
  assign port0_row = pipe1_read ? pipe1_row : (write ? write_row : engine_read_row);

  // A port-0 write and a port-1 read of one row in S2 leave the read data undefined.
  assign collide = write && port1_read && (port1_row == write_row);

  // CHIP SELECTS AND ACCESS BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      csb0 <= 2'b11;
      csb1 <= 2'b11;
      port1_read_s2 <= 1'b0;
      port1_read_s3 <= 1'b0;
      port0_read_s2 <= 1'b0;
      port0_read_s3 <= 1'b0;
      collide_s2 <= 1'b0;
      collide_s3 <= 1'b0;
      collide_s4 <= 1'b0;
    end else begin
      csb0 <= {2{!port0_access}};
      csb1 <= {2{!port1_read}};
      port1_read_s2 <= port1_read;
      port1_read_s3 <= port1_read_s2;
      port0_read_s2 <= port0_access && !write;
      port0_read_s3 <= port0_read_s2;
      collide_s2 <= collide;
      collide_s3 <= collide_s2;
      collide_s4 <= collide_s3;
    end
  end

  // PIN AND READ REGISTERS OF EACH MACRO
  for (genvar w = 0; w < 2; w++) begin : g_word
    logic port0_clk;
    logic write_clk;
    logic port1_clk;
    logic read0_clk;
    logic read1_clk;
    logic web0_pin;
    logic [ROW_BITS-1:0] addr0_pin;
    logic [31:0] din0_pin;
    logic [ROW_BITS-1:0] addr1_pin;
    logic [31:0] read0_data;
    logic [31:0] read1_data;

    fdb_clock_gate u_port0_gate (
      .clk     (clk),
      .enable  (port0_access),
      .scan_en (scan_en),
      .gclk    (port0_clk)
    );

    always_ff @(posedge port0_clk) begin
      web0_pin <= !write;
      addr0_pin <= port0_row;
    end

    fdb_clock_gate u_write_gate (
      .clk     (clk),
      .enable  (write),
      .scan_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      din0_pin <= write_entry[32*w +: 32];
    end

    fdb_clock_gate u_port1_gate (
      .clk     (clk),
      .enable  (port1_read),
      .scan_en (scan_en),
      .gclk    (port1_clk)
    );

    always_ff @(posedge port1_clk) begin
      addr1_pin <= port1_row;
    end

    fdb_clock_gate u_read0_gate (
      .clk     (clk),
      .enable  (port0_read_s3),
      .scan_en (scan_en),
      .gclk    (read0_clk)
    );

    always_ff @(posedge read0_clk) begin
      read0_data <= dout0[w];
    end

    fdb_clock_gate u_read1_gate (
      .clk     (clk),
      .enable  (port1_read_s3),
      .scan_en (scan_en),
      .gclk    (read1_clk)
    );

    always_ff @(posedge read1_clk) begin
      read1_data <= dout1[w];
    end

    assign web0[w] = web0_pin;
    assign addr0[w] = addr0_pin;
    assign din0[w] = din0_pin;
    assign addr1[w] = addr1_pin;
    assign read0[w] = read0_data;
    assign read1[w] = read1_data;
  end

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

  // WRITTEN ENTRY KEPT FOR THE BYPASS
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
  assign port1_entry = collide_s4 ? bypass_s4 : read1;
  assign port0_entry = read0;

  // The engine's port is chosen here, so that one entry and not both leaves the bank.
  assign engine_entry = engine_port1_s4 ? port1_entry : port0_entry;

  // S4 MATCHES
  fdb_match u_match_pipe0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .compare      (pipe0_compare),
    .tag          (pipe0_tag),
    .entry        (port1_entry),
    .hit          (pipe0_hit),
    .free         (pipe0_free),
    .word1_fields (pipe0_fields),
    .word0_parity (pipe0_parity)
  );

  fdb_match u_match_pipe1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .compare      (pipe1_compare),
    .tag          (pipe1_tag),
    .entry        (port0_entry),
    .hit          (pipe1_hit),
    .free         (pipe1_free),
    .word1_fields (pipe1_fields),
    .word0_parity (pipe1_parity)
  );

endmodule
