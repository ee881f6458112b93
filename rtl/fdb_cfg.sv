// Configuration port: parser, transmitter and the crossings to clk_core.
module fdb_cfg
  import fdb_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic       clk_mgmt,
  input  logic       mgmt_rst_n,
  input  logic       clk_core,
  input  logic       core_rst_n,
  input  logic       scan_en,

  // CONFIGURATION STREAMS
  input  logic [7:0] cfg_rx_data,
  input  logic       cfg_rx_valid,
  input  logic       cfg_rx_last,
  output logic       cfg_rx_ready,
  output logic [7:0] cfg_tx_data,
  output logic       cfg_tx_valid,
  output logic       cfg_tx_last,
  input  logic       cfg_tx_ready,

  // CORE SIDE
  output logic       command_valid,
  output command_t   command,
  input  logic       command_take,
  input  logic       message_push,
  input  message_t   message,
  output logic [2:0] message_free,
  output logic       mgmt_in_reset,
  input  logic       clearing
);

  localparam int COMMAND_DEPTH = 2;
  localparam int MESSAGE_DEPTH = 4;

  logic       core_running;                             // core reset released, in clk_mgmt
  logic       core_in_reset;
  logic       core_clearing;                            // clearing, in clk_mgmt
  logic       mgmt_running;                             // management reset released, in clk_core
  logic [1:0] command_free;
  logic       command_push;
  command_t   parsed;
  logic       command_empty;
  logic       message_empty;
  message_t   message_head;
  logic       message_pop;
  logic       response_taken;
  logic       abort_pending;
  logic       abort_taken;

  // RESET AND CLEAR CROSSINGS
  // These synchronizers have no reset. Clearing them with their own domain's reset would hide the
  // other domain's state for two edges after the release and delay the first accepted byte.
  fdb_sync u_core_reset_sync (
    .clk   (clk_mgmt),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  fdb_sync u_clearing_sync (
    .clk   (clk_mgmt),
    .rst_n (1'b1),
    .d     (clearing),
    .q     (core_clearing)
  );

  fdb_sync u_mgmt_reset_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (mgmt_rst_n),
    .q     (mgmt_running)
  );

  assign core_in_reset = ~core_running;
  assign mgmt_in_reset = ~mgmt_running;

  // PARSER
  fdb_cfg_rx u_rx (
    .clk            (clk_mgmt),
    .rst_n          (mgmt_rst_n),
    .scan_en        (scan_en),
    .cfg_rx_data    (cfg_rx_data),
    .cfg_rx_valid   (cfg_rx_valid),
    .cfg_rx_last    (cfg_rx_last),
    .cfg_rx_ready   (cfg_rx_ready),
    .core_in_reset  (core_in_reset),
    .core_clearing  (core_clearing),
    .command_room   (command_free != 2'd0),
    .command_push   (command_push),
    .command        (parsed),
    .response_taken (response_taken),
    .abort_taken    (abort_taken),
    .abort_pending  (abort_pending)
  );

  // COMMAND FIFO
  // One command is outstanding at a time, so one entry would do once the core's read pointer is
  // seen. The second entry lets the next command be pushed before that pointer has crossed.
  fdb_async_fifo #(
    .WIDTH ($bits(command_t)),
    .DEPTH (COMMAND_DEPTH)
  ) u_command_fifo (
    .scan_en          (scan_en),
    .write_clk        (clk_mgmt),
    .write_rst_n      (mgmt_rst_n),
    .write_peer_reset (core_in_reset),
    .write_push       (command_push),
    .write_data       (parsed),
    .write_free       (command_free),
    .read_clk         (clk_core),
    .read_rst_n       (core_rst_n),
    .read_peer_reset  (mgmt_in_reset),
    .read_pop         (command_take),
    .read_empty       (command_empty),
    .read_data        (command)
  );

  assign command_valid = ~command_empty;

  // RESPONSE FIFO
  fdb_async_fifo #(
    .WIDTH ($bits(message_t)),
    .DEPTH (MESSAGE_DEPTH)
  ) u_message_fifo (
    .scan_en          (scan_en),
    .write_clk        (clk_core),
    .write_rst_n      (core_rst_n),
    .write_peer_reset (mgmt_in_reset),
    .write_push       (message_push),
    .write_data       (message),
    .write_free       (message_free),
    .read_clk         (clk_mgmt),
    .read_rst_n       (mgmt_rst_n),
    .read_peer_reset  (core_in_reset),
    .read_pop         (message_pop),
    .read_empty       (message_empty),
    .read_data        (message_head)
  );

  // TRANSMITTER
  fdb_cfg_tx u_tx (
    .clk            (clk_mgmt),
    .rst_n          (mgmt_rst_n),
    .scan_en        (scan_en),
    .message_empty  (message_empty),
    .message        (message_head),
    .message_pop    (message_pop),
    .response_taken (response_taken),
    .abort_pending  (abort_pending),
    .abort_opcode   (parsed.bytes[6:0]),
    .abort_tag      (parsed.bytes[15:8]),
    .abort_taken    (abort_taken),
    .cfg_tx_data    (cfg_tx_data),
    .cfg_tx_valid   (cfg_tx_valid),
    .cfg_tx_last    (cfg_tx_last),
    .cfg_tx_ready   (cfg_tx_ready)
  );

endmodule
