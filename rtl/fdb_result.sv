// Result register of one pipe, placed at the result pins.
module fdb_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        s6_valid,
  input  logic [23:0] s6_result,

  output logic        res_valid,
  output logic [23:0] res_data
);

  logic result_clk;

  // S6 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s6_valid;
    end
  end

  fdb_clock_gate u_result_gate (
    .clk     (clk),
    .enable  (s6_valid),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= s6_result;
  end

endmodule
