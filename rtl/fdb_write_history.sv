// Rows and keys written in the last cycles, newest first.
module fdb_write_history
  import fdb_pkg::*;
#(
  parameter int DEPTH = 3
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,

  // WRITE OF THIS CYCLE
  input  logic                                         write_taken,
  input  logic [NUM_BANKS-1:0]                         write_bank,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]           write_row,
  input  logic [NUM_BANKS-1:0]                         write_free,
  input  logic                                         write_key_valid,  // the write leaves this key valid
  input  logic [KEY_BITS-1:0]                          write_key,
  input  logic                                         write_cancel,     // cancel queued learns of write_key without a write

  // HISTORY
  output logic [DEPTH-1:0][NUM_BANKS-1:0]              history_bank,
  output logic [DEPTH-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] history_row,
  output logic [DEPTH-1:0][NUM_BANKS-1:0]              history_free,
  output logic [DEPTH-1:0]                             history_key_valid,
  output logic [DEPTH-1:0][KEY_BITS-1:0]               history_key,
  output logic                                         history_cancel    // newest slot cancels queued learns of its key
);

  logic [DEPTH-1:0][NUM_BANKS-1:0] bank_in;
  logic [DEPTH-1:0]                key_valid_in;
  logic [DEPTH-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] row_in;
  logic [DEPTH-1:0][NUM_BANKS-1:0] free_in;
  logic [DEPTH-1:0][KEY_BITS-1:0]  key_in;
  logic [DEPTH-1:0]                load;
  logic [DEPTH-1:0]                gated_clk;

  // SHIFT INPUTS
  always_comb begin
    bank_in[0] = write_taken ? write_bank : '0;
    key_valid_in[0] = write_taken && write_key_valid;
    row_in[0] = write_row;
    free_in[0] = write_free;
    key_in[0] = write_key;
    for (int i = 1; i < DEPTH; i++) begin
      bank_in[i] = history_bank[i-1];
      key_valid_in[i] = history_key_valid[i-1];
      row_in[i] = history_row[i-1];
      free_in[i] = history_free[i-1];
      key_in[i] = history_key[i-1];
    end
  end

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_bank <= '0;
      history_key_valid <= '0;
      history_cancel <= 1'b0;
    end else begin
      history_bank <= bank_in;
      history_key_valid <= key_valid_in;
      history_cancel <= key_valid_in[0] || write_cancel;
    end
  end

  // PAYLOAD, clocked only when a write moves into the slot
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign load[i] = (|bank_in[i]) || key_valid_in[i] || ((i == 0) && write_cancel);

    fdb_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[i]),
      .scan_en (scan_en),
      .gclk    (gated_clk[i])
    );

    logic [NUM_BANKS-1:0][ROW_BITS-1:0] row_q;
    logic [NUM_BANKS-1:0]               free_q;
    logic [KEY_BITS-1:0]                key_q;

    always_ff @(posedge gated_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        row_q <= '0;
        free_q <= '0;
        key_q <= '0;
      end else begin
        row_q <= row_in[i];
        free_q <= free_in[i];
        key_q <= key_in[i];
      end
    end

    assign history_row[i] = row_q;
    assign history_free[i] = free_q;
    assign history_key[i] = key_q;
  end

endmodule
