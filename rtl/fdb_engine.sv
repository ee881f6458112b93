// Update engine: the only writer of the table.
module fdb_engine
  import fdb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // CLEAR
  output logic                                 clearing,          // high from reset for exactly CLEAR_CYCLES sampled edges

  // S1 DUPLICATE COMPARE, one per pipe, combinational within S1
  input  logic [1:0]                           s1_valid,
  input  logic [1:0][KEY_BITS-1:0]             s1_key,
  output logic [1:0]                           s1_match,

  // TABLE WRITE, issued in S1, taken when write_slot is high
  input  logic                                 write_slot,        // pipe 1 has no reading request in S1
  output logic                                 write_valid,
  output logic [NUM_BANKS-1:0]                 write_bank,        // banks written in this slot
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   write_row,
  output logic [NUM_BANKS-1:0][63:0]           write_entry,

  // TABLE READ, issued in S1, data back in S4 after the bypass
  input  logic                                 read_slot,         // pipe 0 or pipe 1 has no request in S1
  output logic                                 read_valid,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   read_row,
  input  logic                                 read_data_valid,   // S4 of a granted engine read
  input  logic [NUM_BANKS-1:0][63:0]           read_entry,

  // S5 UPDATE REQUESTS, one per pipe, answered combinationally
  input  logic [1:0]                           s5_learn,          // miss: learn the key
  input  logic [1:0]                           s5_move,           // hit on another port, dynamic entry
  input  logic [1:0]                           s5_refresh,        // hit on its own port, dynamic, age not 0
  input  logic [1:0][KEY_BITS-1:0]             s5_key,
  input  logic [1:0][PORT_BITS-1:0]            s5_port,           // source port
  input  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0] s5_rows,        // candidate rows
  input  logic [1:0][NUM_BANKS-1:0]            s5_free,           // free candidate rows after the bypass
  input  logic [1:0][BANK_BITS-1:0]            s5_hit_bank,       // location of the hit entry
  input  logic [1:0][63:0]                     s5_hit_entry,      // hit entry after the bypass
  output logic [1:0]                           s5_accepted,       // learn or move queued
  output logic [1:0]                           s5_queue_full,     // learn or move refused for lack of room

  // S5 TRAP EVENTS
  input  logic [1:0]                           s5_trap,
  input  logic [1:0]                           s5_trap_secure,

  // PORT STATE FOR S5
  output logic [NUM_PORTS-1:0]                 port_authorized,
  output logic [NUM_PORTS-1:0]                 port_at_limit,     // count not below limit

  // CONFIGURATION MESSAGES
  input  logic                                 command_valid,
  input  command_t                             command,
  output logic                                 command_take,
  output logic                                 message_push,
  output message_t                             message,
  input  logic [2:0]                           message_free,      // free response FIFO entries, 0 while full or in reset
  input  logic                                 mgmt_in_reset      // management reset as seen in clk_core
);

endmodule
