// Fields and validity of a configuration command packet.
module fdb_command_decode
  import fdb_pkg::*;
(
  input  command_t                command,
  output logic [7:0]              opcode,
  output logic [7:0]              sequence_tag,
  output logic                    bad,
  output logic [KEY_BITS-1:0]     key,
  output logic [PORT_BITS-1:0]    port,
  output logic                    secure,
  output logic [BANK_BITS-1:0]    bank,
  output logic [ROW_BITS-1:0]     row,
  output logic [63:0]             raw_entry,
  output logic                    authorized,
  output logic [COUNT_BITS-1:0]   limit,
  output logic [23:0]             age_tick
);

  logic [MESSAGE_BYTES-1:0][7:0] bytes;
  logic [3:0]                    expected_length;
  logic                          known;
  logic                          has_port;
  logic                          has_location;
  logic [7:0]                    port_byte;
  logic [15:0]                   row_field;
  logic [15:0]                   limit_field;

  assign bytes = command.bytes;
  assign opcode = bytes[0];
  assign sequence_tag = bytes[1];

  // LENGTH BY OPCODE
  always_comb begin
    known = 1'b1;
    expected_length = 4'd0;
    case (opcode)
      OP_ADD:           expected_length = 4'd12;
      OP_DELETE:        expected_length = 4'd10;
      OP_READ_KEY:      expected_length = 4'd10;
      OP_READ_LOC:      expected_length = 4'd5;
      OP_WRITE_RAW:     expected_length = 4'd13;
      OP_SET_PORT:      expected_length = 4'd6;
      OP_SET_AGING:     expected_length = 4'd5;
      OP_READ_PORT:     expected_length = 4'd3;
      OP_READ_COUNTERS: expected_length = 4'd2;
      default:          known = 1'b0;
    endcase
  end

  // FIELDS
  assign has_port = (opcode == OP_ADD) || (opcode == OP_SET_PORT) || (opcode == OP_READ_PORT);
  assign has_location = (opcode == OP_READ_LOC) || (opcode == OP_WRITE_RAW);
  assign port_byte = (opcode == OP_ADD) ? bytes[10] : bytes[2];
  assign port = port_byte[PORT_BITS-1:0];
  assign row_field = {bytes[3], bytes[4]};
  assign row = row_field[ROW_BITS-1:0];
  assign bank = bytes[2][BANK_BITS-1:0];
  assign key = {bytes[2][3:0], bytes[3], bytes[4], bytes[5], bytes[6], bytes[7], bytes[8], bytes[9]};
  assign secure = bytes[11][0];
  assign raw_entry = {bytes[5], bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11], bytes[12]};
  assign authorized = bytes[3][0];
  assign limit_field = {bytes[4], bytes[5]};
  assign limit = (|limit_field[15:COUNT_BITS]) ? '1 : limit_field[COUNT_BITS-1:0];
  assign age_tick = {bytes[2], bytes[3], bytes[4]};

  // VALIDITY
  assign bad = !known
            || (command.length != expected_length)
            || (has_port && (port_byte >= 8'(NUM_PORTS)))
            || (has_location && (bytes[2] >= 8'(NUM_BANKS)))
            || (has_location && (row_field >= 16'(ROWS)));

endmodule
