// Sizes, entry layout and configuration message types of the forwarding database.
`ifndef FDB_NUM_BANKS
`define FDB_NUM_BANKS 5
`endif

package fdb_pkg;

  // TABLE SIZE
  localparam int NUM_BANKS = `FDB_NUM_BANKS;
  localparam int BANK_BITS = (NUM_BANKS > 4) ? 3 : 2;
  localparam int LOCATION_BITS = 12;              // {bank, row} in the result, bank in three bits
  localparam int ROWS = 512;
  localparam int ROW_BITS = 9;
  localparam int NUM_PORTS = 24;
  localparam int PORT_BITS = 5;
  localparam int COUNT_BITS = 12;
  localparam int LEARN_QUEUE_DEPTH = 8;
  localparam int CLEAR_CYCLES = 512;

  // KEY
  localparam int KEY_BITS = 60;                   // {vid, mac}
  localparam int TAG_BITS = 51;                   // {vid, mac[47:9]}

  // ENTRY FIELDS, word 1 (high macro) above word 0 (low macro)
  localparam int W0_TAG_BITS = 31;                // tag[30:0] in word 0 bits 30:0
  localparam int W1_TAG_BITS = 20;                // tag[50:31] in word 1 bits 19:0
  localparam int W1_PORT_LSB = 20;                // port in word 1 bits 24:20
  localparam int W1_VALID = 25;
  localparam int W1_STATIC = 26;
  localparam int W1_SECURE = 27;
  localparam int W1_AGE_LSB = 28;                 // age in word 1 bits 30:28
  localparam int W_PARITY = 31;                   // even parity over each 32-bit word

  // RESULT ACTION CODES
  localparam logic [2:0] ACTION_NONE = 3'd0;
  localparam logic [2:0] ACTION_FLOOD = 3'd1;
  localparam logic [2:0] ACTION_LEARN = 3'd2;
  localparam logic [2:0] ACTION_TRAP = 3'd3;
  localparam logic [2:0] ACTION_DROP = 3'd4;

  // RESULT REASON CODES
  localparam logic [2:0] REASON_NONE = 3'd0;
  localparam logic [2:0] REASON_INIT = 3'd1;
  localparam logic [2:0] REASON_UNAUTHORIZED = 3'd2;
  localparam logic [2:0] REASON_MOVE = 3'd3;
  localparam logic [2:0] REASON_SECURE = 3'd4;
  localparam logic [2:0] REASON_STATIC = 3'd5;
  localparam logic [2:0] REASON_LIMIT = 3'd6;
  localparam logic [2:0] REASON_QUEUE_FULL = 3'd7;

  // CONFIGURATION OPCODES
  localparam logic [7:0] OP_ADD = 8'h01;
  localparam logic [7:0] OP_DELETE = 8'h02;
  localparam logic [7:0] OP_READ_KEY = 8'h03;
  localparam logic [7:0] OP_READ_LOC = 8'h04;
  localparam logic [7:0] OP_WRITE_RAW = 8'h05;
  localparam logic [7:0] OP_SET_PORT = 8'h06;
  localparam logic [7:0] OP_SET_AGING = 8'h07;
  localparam logic [7:0] OP_READ_PORT = 8'h08;
  localparam logic [7:0] OP_READ_COUNTERS = 8'h09;

  // RESPONSE STATUS
  localparam logic [7:0] STATUS_OK = 8'h00;
  localparam logic [7:0] STATUS_NOT_FOUND = 8'h01;
  localparam logic [7:0] STATUS_BAD_COMMAND = 8'h02;
  localparam logic [7:0] STATUS_TABLE_FULL = 8'h03;
  localparam logic [7:0] STATUS_ABORTED = 8'h04;

  // MESSAGES CROSSING THE CLOCK DOMAINS
  localparam int MESSAGE_BYTES = 13;

  // a whole command packet as received, byte 0 first
  typedef struct packed {
    logic [3:0] length;                           // bytes received, 15 for longer packets
    logic [MESSAGE_BYTES*8-1:0] bytes;            // byte i in bits 8*i+7:8*i
  } command_t;

  // a whole response or trap message as sent, byte 0 first
  typedef struct packed {
    logic [3:0] length;
    logic [MESSAGE_BYTES*8-1:0] bytes;
  } message_t;

endpackage
