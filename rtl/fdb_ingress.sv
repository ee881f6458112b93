// Input register and bank rows of one lookup pipe.
module fdb_ingress
  import fdb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // REQUEST PORT
  input  logic                               req_valid,
  input  logic [47:0]                        req_mac,
  input  logic [11:0]                        req_vid,
  input  logic [PORT_BITS-1:0]               req_port,
  input  logic                               req_sa,
  input  logic                               clearing,

  // REQUEST IN S1
  output logic                               s1_valid,
  output logic                               s1_clear,
  output logic                               s1_sa,
  output logic [PORT_BITS-1:0]               s1_port,
  output logic [KEY_BITS-1:0]                s1_key,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0] s1_row
);

  logic input_clk;

  // S0 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= req_valid;
    end
  end

  fdb_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (req_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    s1_clear <= clearing;
    s1_sa <= req_sa;
    s1_port <= req_port;
    s1_key <= {req_vid, req_mac};
  end

  // S1 BANK ROWS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_hash
    fdb_hash #(
      .BANK (b)
    ) u_hash (
      .key (s1_key),
      .row (s1_row[b])
    );
  end

endmodule
