// Layer-2 forwarding database: two lookup pipes, learning, aging and in-band configuration.
module fdb
  import fdb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_mgmt,
  input  logic        rst_mgmt_n,

  // PIPE 0 REQUESTS AND RESULTS
  input  logic        p0_req_valid,
  input  logic [47:0] p0_req_mac,
  input  logic [11:0] p0_req_vid,
  input  logic [4:0]  p0_req_port,
  input  logic        p0_req_sa,
  output logic        p0_res_valid,
  output logic [23:0] p0_res_data,

  // PIPE 1 REQUESTS AND RESULTS
  input  logic        p1_req_valid,
  input  logic [47:0] p1_req_mac,
  input  logic [11:0] p1_req_vid,
  input  logic [4:0]  p1_req_port,
  input  logic        p1_req_sa,
  output logic        p1_res_valid,
  output logic [23:0] p1_res_data,

  // CONFIGURATION STREAMS
  input  logic [7:0]  cfg_rx_data,
  input  logic        cfg_rx_valid,
  input  logic        cfg_rx_last,
  output logic        cfg_rx_ready,
  output logic [7:0]  cfg_tx_data,
  output logic        cfg_tx_valid,
  output logic        cfg_tx_last,
  input  logic        cfg_tx_ready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic core_rst_n;
  logic mgmt_rst_n;
  logic command_valid;
  command_t command;
  logic command_take;
  logic message_push;
  message_t message;
  logic [2:0] message_free;
  logic mgmt_in_reset;
  logic clearing;

  // RESETS
  fdb_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  fdb_reset_sync u_rst_mgmt (
    .clk       (clk_mgmt),
    .rst_in_n  (rst_mgmt_n),
    .test_mode (test_mode),
    .rst_out_n (mgmt_rst_n)
  );

  // LOOKUP, LEARNING AND TABLE
  fdb_core u_core (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .p0_req_valid  (p0_req_valid),
    .p0_req_mac    (p0_req_mac),
    .p0_req_vid    (p0_req_vid),
    .p0_req_port   (p0_req_port),
    .p0_req_sa     (p0_req_sa),
    .p0_res_valid  (p0_res_valid),
    .p0_res_data   (p0_res_data),
    .p1_req_valid  (p1_req_valid),
    .p1_req_mac    (p1_req_mac),
    .p1_req_vid    (p1_req_vid),
    .p1_req_port   (p1_req_port),
    .p1_req_sa     (p1_req_sa),
    .p1_res_valid  (p1_res_valid),
    .p1_res_data   (p1_res_data),
    .command_valid (command_valid),
    .command       (command),
    .command_take  (command_take),
    .message_push  (message_push),
    .message       (message),
    .message_free  (message_free),
    .mgmt_in_reset (mgmt_in_reset),
    .clearing      (clearing)
  );

  // CONFIGURATION PORT AND CROSSINGS
  fdb_cfg u_cfg (
    .clk_mgmt      (clk_mgmt),
    .mgmt_rst_n    (mgmt_rst_n),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .cfg_rx_data   (cfg_rx_data),
    .cfg_rx_valid  (cfg_rx_valid),
    .cfg_rx_last   (cfg_rx_last),
    .cfg_rx_ready  (cfg_rx_ready),
    .cfg_tx_data   (cfg_tx_data),
    .cfg_tx_valid  (cfg_tx_valid),
    .cfg_tx_last   (cfg_tx_last),
    .cfg_tx_ready  (cfg_tx_ready),
    .command_valid (command_valid),
    .command       (command),
    .command_take  (command_take),
    .message_push  (message_push),
    .message       (message),
    .message_free  (message_free),
    .mgmt_in_reset (mgmt_in_reset),
    .clearing      (clearing)
  );

  // Scan chains are stitched in the layout, so the outputs stay low until then.
  assign scan_out = 8'h00;

endmodule
