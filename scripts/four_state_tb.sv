`timescale 1ns/1ps

module fdb_four_state_tb;

  localparam real CORE_PERIOD = 12.8;
  localparam real MGMT_PERIOD = 20.0;
  localparam int RESET_MGMT_CYCLES = 16;                // twice the specification's minimum
  localparam int SETTLE_CYCLES = 3;                     // edges before the first check
  localparam int RUN_CORE_CYCLES = 1500;                // past the 512-cycle clear and the reset message

  logic        clk_core = 1'b0;
  logic        clk_mgmt = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_mgmt_n = 1'b0;
  logic        p0_req_valid = 1'b0;
  logic [47:0] p0_req_mac = '0;
  logic [11:0] p0_req_vid = '0;
  logic [4:0]  p0_req_port = '0;
  logic        p0_req_sa = 1'b0;
  logic        p0_res_valid;
  logic [23:0] p0_res_data;
  logic        p1_req_valid = 1'b0;
  logic [47:0] p1_req_mac = '0;
  logic [11:0] p1_req_vid = '0;
  logic [4:0]  p1_req_port = '0;
  logic        p1_req_sa = 1'b0;
  logic        p1_res_valid;
  logic [23:0] p1_res_data;
  logic [7:0]  cfg_rx_data = '0;
  logic        cfg_rx_valid = 1'b0;
  logic        cfg_rx_last = 1'b0;
  logic        cfg_rx_ready;
  logic [7:0]  cfg_tx_data;
  logic        cfg_tx_valid;
  logic        cfg_tx_last;
  logic        cfg_tx_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  fdb dut (.*);

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(MGMT_PERIOD / 2) clk_mgmt = ~clk_mgmt;

  // CHECKS
  // Outputs are sampled on the falling edge of their clock, when they have settled.
  int core_edges;
  int mgmt_edges;
  int checks;
  int unknowns;
  int results [2];
  int messages;

  task automatic unknown(input string name, input logic [23:0] value);
    unknowns++;
    if (unknowns <= 20) $error("%s is %b at %t", name, value, $realtime);
  endtask

  always @(negedge clk_core) begin
    core_edges++;
    if (core_edges > SETTLE_CYCLES) begin
      checks++;
      if ($isunknown(p0_res_valid)) unknown("p0_res_valid", 24'(p0_res_valid));
      if ($isunknown(p1_res_valid)) unknown("p1_res_valid", 24'(p1_res_valid));
      if (p0_res_valid === 1'b1) begin
        results[0]++;
        if ($isunknown(p0_res_data)) unknown("p0_res_data", p0_res_data);
      end
      if (p1_res_valid === 1'b1) begin
        results[1]++;
        if ($isunknown(p1_res_data)) unknown("p1_res_data", p1_res_data);
      end
    end
  end

  always @(negedge clk_mgmt) begin
    mgmt_edges++;
    if (mgmt_edges > SETTLE_CYCLES) begin
      checks++;
      if ($isunknown(cfg_rx_ready)) unknown("cfg_rx_ready", 24'(cfg_rx_ready));
      if ($isunknown(cfg_tx_valid)) unknown("cfg_tx_valid", 24'(cfg_tx_valid));
      if ($isunknown(cfg_tx_last)) unknown("cfg_tx_last", 24'(cfg_tx_last));
      if (cfg_tx_valid === 1'b1 && $isunknown(cfg_tx_data)) unknown("cfg_tx_data", 24'(cfg_tx_data));
      if (cfg_tx_valid === 1'b1 && cfg_tx_last === 1'b1) messages++;
    end
  end

  // RESETS AND TRAFFIC
  // Both resets are held from time zero and released together. Each pipe then sends a request every
  // other cycle, so results come back during the clear and after it.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (RESET_MGMT_CYCLES) @(posedge clk_mgmt);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_mgmt_n = 1'b1;
    for (int cycle = 0; cycle < RUN_CORE_CYCLES; cycle++) begin
      @(negedge clk_core);
      p0_req_valid = cycle[0];
      p0_req_mac = {16'h0200, 32'(cycle)};
      p0_req_vid = 12'd1;
      p0_req_port = 5'(cycle % 12);
      p0_req_sa = cycle[1];
      p1_req_valid = ~cycle[0];
      p1_req_mac = {16'h0201, 32'(cycle)};
      p1_req_vid = 12'd2;
      p1_req_port = 5'(12 + cycle % 12);
      p1_req_sa = cycle[1];
    end
    p0_req_valid = 1'b0;
    p1_req_valid = 1'b0;
    repeat (20) @(negedge clk_core);

    $display("four-state: %0d checks, %0d unknown, results %0d and %0d, messages %0d",
             checks, unknowns, results[0], results[1], messages);
    if (results[0] == 0 || results[1] == 0 || messages == 0) begin
      $error("a port never produced output, so its check is empty");
    end
    if (unknowns == 0) $display("PASS four-state");
    else $error("FAIL four-state: %0d unknown samples", unknowns);
    $finish;
  end

endmodule
