// One pipeline register of a lookup request on its way from the hash to the merge.
module fdb_request_stage
  import fdb_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               in_valid,
  input  logic                               in_clear,
  input  logic                               in_sa,
  input  logic [PORT_BITS-1:0]               in_port,
  input  logic [KEY_BITS-1:0]                in_key,
  input  logic                               in_match,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0] in_row,

  output logic                               out_valid,
  output logic                               out_clear,
  output logic                               out_sa,
  output logic [PORT_BITS-1:0]               out_port,
  output logic [KEY_BITS-1:0]                out_key,
  output logic                               out_match,     // key of a pending learn or of the S2 write
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0] out_row
);

  logic stage_clk;

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // REQUEST FIELDS
  fdb_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_clear <= in_clear;
    out_sa <= in_sa;
    out_port <= in_port;
    out_key <= in_key;
    out_match <= in_match;
    out_row <= in_row;
  end

endmodule
