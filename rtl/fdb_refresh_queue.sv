// Two pending refreshes, each dropped by any write to its row, its own included.
module fdb_refresh_queue
  import fdb_pkg::*;
#(
  parameter int HISTORY = 3
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // S5 REQUESTS
  input  logic [1:0]                                     s5_refresh,
  input  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0]        s5_rows,
  input  logic [1:0][BANK_BITS-1:0]                      s5_hit_bank,
  input  logic [1:0][63:0]                               s5_hit_entry,

  // WRITES OF THE LAST CYCLES
  input  logic [HISTORY-1:0][NUM_BANKS-1:0]              history_bank,
  input  logic [HISTORY-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] history_row,

  // HEAD, dropped by its own write
  output logic                                           head_valid,
  output logic [BANK_BITS-1:0]                           head_bank,
  output logic [ROW_BITS-1:0]                            head_row,
  output logic [63:0]                                    head_entry     // age cleared, parity kept even
);

  logic [1:0]                 entry_valid;
  logic [1:0][BANK_BITS-1:0]  entry_bank;
  logic [1:0][ROW_BITS-1:0]   entry_row;
  logic [1:0][63:0]           entry_data;

  logic [1:0][ROW_BITS-1:0]   request_row;
  logic [1:0]                 stale;
  logic [1:0]                 written;
  logic [1:0]                 live;
  logic                       head_index;
  logic [1:0]                 load0;
  logic [1:0]                 load1;
  logic [1:0]                 gated_clk;

  // HELD ROW OF EACH REQUEST
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      request_row[p] = '0;
      stale[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (BANK_BITS'(b) == s5_hit_bank[p]) begin
          request_row[p] = s5_rows[p][b];
          for (int j = 0; j < HISTORY; j++) begin
            if (history_bank[j][b] && (history_row[j][b] == s5_rows[p][b])) begin
              stale[p] = 1'b1;
            end
          end
        end
      end
    end
  end

  // SNOOP
  // The write of the last cycle is applied here, and the write of the enqueue cycle reaches a
  // new entry the same way one cycle later.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      written[i] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (history_bank[0][b] && (entry_bank[i] == BANK_BITS'(b)) && (history_row[0][b] == entry_row[i])) begin
          written[i] = 1'b1;
        end
      end
      live[i] = entry_valid[i] && !written[i];
    end
  end

  // SLOT CHOICE, pipe 0 first; a full queue drops the request
  always_comb begin
    load0 = '0;
    load1 = '0;
    if (s5_refresh[0] && !stale[0]) begin
      if (!entry_valid[0]) begin
        load0[0] = 1'b1;
      end else if (!entry_valid[1]) begin
        load0[1] = 1'b1;
      end
    end
    if (s5_refresh[1] && !stale[1]) begin
      if (!entry_valid[0] && !load0[0]) begin
        load1[0] = 1'b1;
      end else if (!entry_valid[1] && !load0[1]) begin
        load1[1] = 1'b1;
      end
    end
  end

  assign head_index = !live[0];

  for (genvar i = 0; i < 2; i++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
      end else if (load0[i] || load1[i]) begin
        entry_valid[i] <= 1'b1;
      end else begin
        entry_valid[i] <= live[i];
      end
    end

    fdb_clock_gate u_gate (
      .clk     (clk),
      .enable  (load0[i] || load1[i]),
      .scan_en (scan_en),
      .gclk    (gated_clk[i])
    );

    logic [BANK_BITS-1:0] bank_q;
    logic [ROW_BITS-1:0]  row_q;
    logic [63:0]          data_q;

    always_ff @(posedge gated_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        bank_q <= '0;
        row_q <= '0;
        data_q <= '0;
      end else if (load0[i]) begin
        bank_q <= s5_hit_bank[0];
        row_q <= request_row[0];
        data_q <= s5_hit_entry[0];
      end else begin
        bank_q <= s5_hit_bank[1];
        row_q <= request_row[1];
        data_q <= s5_hit_entry[1];
      end
    end

    assign entry_bank[i] = bank_q;
    assign entry_row[i] = row_q;
    assign entry_data[i] = data_q;
  end

  // HEAD
  always_comb begin
    logic [2:0] age;
    head_valid = |live;
    head_bank = entry_bank[head_index];
    head_row = entry_row[head_index];
    head_entry = entry_data[head_index];
    age = head_entry[32 + W1_AGE_LSB +: 3];
    head_entry[32 + W1_AGE_LSB +: 3] = 3'd0;
    head_entry[32 + W_PARITY] = head_entry[32 + W_PARITY] ^ (^age);
  end

endmodule
