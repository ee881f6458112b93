// Relocations in flight, each checked against every table write until its own.
module fdb_relocation
  import fdb_pkg::*;
#(
  parameter int CONTEXTS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // START FROM THE QUEUE HEAD
  input  logic                                 start,
  input  logic [KEY_BITS-1:0]                  start_key,
  input  logic [PORT_BITS-1:0]                 start_port,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   start_rows,
  output logic                                 room,              // a context is free

  // PENDING KEY COMPARES
  input  logic [1:0]                           s1_valid,
  input  logic [1:0][KEY_BITS-1:0]             s1_key,
  output logic [1:0]                           s1_match,
  input  logic [1:0][KEY_BITS-1:0]             s5_key,
  output logic [1:0]                           s5_match,

  // WRITE OF THE LAST CYCLE
  input  logic [NUM_BANKS-1:0]                 snoop_bank,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   snoop_row,
  input  logic                                 snoop_cancel,      // cancel pending learns of snoop_key
  input  logic [KEY_BITS-1:0]                  snoop_key,

  // TABLE READ
  input  logic                                 read_slot,
  output logic                                 read_valid,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   read_row,
  input  logic                                 read_data_valid,
  input  logic [NUM_BANKS-1:0]                 read_free,         // S4
  input  logic [NUM_BANKS-1:0]                 read_movable,      // S4
  output logic [NUM_BANKS-1:0]                 read_select,       // S5, the chosen resident's bank
  input  logic [63:0]                          read_bus,          // S5

  // VICTIM HASH
  input  logic                                 hash_free,
  output logic [TAG_BITS-1:0]                  hash_tag,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   tag_hash,

  // PORT STATE
  input  logic [NUM_PORTS-1:0]                 port_ok,
  input  logic [NUM_PORTS-1:0]                 port_wait,
  input  logic                                 limits_settling,
  input  logic                                 event_inc_valid,
  input  logic [PORT_BITS-1:0]                 event_inc_port,
  input  logic                                 event_dec_valid,
  input  logic [PORT_BITS-1:0]                 event_dec_port,

  // WRITE REGISTER
  input  logic [CONTEXTS-1:0]                  held,              // the write register holds this context's write
  input  logic [CONTEXTS-1:0]                  written,           // and it is taken in this cycle
  input  logic [NUM_BANKS-1:0]                 taken_bank,        // write taken in this cycle
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   taken_row,
  input  logic                                 taken_inc_valid,
  input  logic [PORT_BITS-1:0]                 taken_inc_port,
  input  logic                                 taken_dec_valid,
  input  logic [PORT_BITS-1:0]                 taken_dec_port,

  // WRITE OFFER
  output logic                                 offer_present,     // a context waits for the write register
  output logic                                 offer_valid,       // its write may be loaded now
  output logic [CONTEXTS-1:0]                  offer_context,
  output logic [NUM_BANKS-1:0]                 offer_bank,
  output logic [NUM_BANKS-1:0]                 offer_moved_bank,  // bank that receives the resident
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   offer_rows,
  output logic [KEY_BITS-1:0]                  offer_key,
  output logic [PORT_BITS-1:0]                 offer_port,
  output logic [63:0]                          offer_moved_entry,

  // FAILED ATTEMPTS OF THIS CYCLE
  output logic [2:0]                           fail_count
);

  typedef enum logic [2:0] {
    CONTEXT_EMPTY,
    CONTEXT_CANDIDATE_READ,
    CONTEXT_CANDIDATE_WAIT,
    CONTEXT_TAKE,
    CONTEXT_HASH,
    CONTEXT_VICTIM_READ,
    CONTEXT_VICTIM_WAIT,
    CONTEXT_WRITE
  } context_state_t;

  // CONTEXTS
  logic [CONTEXTS-1:0][KEY_BITS-1:0]                 key;
  logic [CONTEXTS-1:0][PORT_BITS-1:0]                port;
  logic [CONTEXTS-1:0][NUM_BANKS-1:0][ROW_BITS-1:0]  rows;             // candidate rows, then the resident's rows
  logic [CONTEXTS-1:0][63:0]                         victim_entry;
  logic [CONTEXTS-1:0][BANK_BITS-1:0]                victim_bank;
  logic [CONTEXTS-1:0][BANK_BITS-1:0]                write_bank;       // free candidate, or the resident's new bank
  logic [CONTEXTS-1:0]                               relocate;
  logic [CONTEXTS-1:0]                               busy;
  logic [CONTEXTS-1:0]                               candidate_return;

  // CHOICES AMONG CONTEXTS
  logic [CONTEXTS-1:0] start_choice;
  logic [CONTEXTS-1:0] read_want;
  logic [CONTEXTS-1:0] read_choice;
  logic [CONTEXTS-1:0] hash_want;
  logic [CONTEXTS-1:0] hash_choice;
  logic [CONTEXTS-1:0] offer_early;
  logic [CONTEXTS-1:0] offer_now;
  logic [CONTEXTS-1:0] fail;

  // READ OWNERS BY STAGE
  logic [CONTEXTS-1:0] owner_s2;
  logic [CONTEXTS-1:0] owner_s3;
  logic [CONTEXTS-1:0] owner_s4;

  // RETURNED ROWS
  logic                    free_found;
  logic [BANK_BITS-1:0]    free_bank;
  logic                    victim_found;
  logic [BANK_BITS-1:0]    victim_choice;
  logic [BANK_BITS-1:0]    owner_victim_bank;
  logic                    place_found;
  logic [BANK_BITS-1:0]    place_bank;
  logic [BANK_BITS-1:0]    rotate;
  logic                    rotate_step;

  // HASH OF THE CHOSEN VICTIM
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] hash_rows;
  logic [BANK_BITS-1:0]               hash_victim_bank;
  logic [ROW_BITS-1:0]                victim_low;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] victim_rows;

  // PORT STATE
  logic [31:0] port_ready_all;
  logic [31:0] port_refused_all;

  assign port_ready_all = 32'(port_ok) & ~32'(port_wait);
  assign port_refused_all = ~32'(port_ok) & ~32'(port_wait);

  // LOWEST-NUMBERED CONTEXT OF EACH KIND
  always_comb begin
    start_choice = '0;
    read_choice = '0;
    hash_choice = '0;
    offer_context = '0;
    for (int i = CONTEXTS - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        start_choice = '0;
        start_choice[i] = 1'b1;
      end
      if (read_want[i]) begin
        read_choice = '0;
        read_choice[i] = 1'b1;
      end
      if (hash_want[i]) begin
        hash_choice = '0;
        hash_choice[i] = 1'b1;
      end
      if (offer_early[i]) begin
        offer_context = '0;
        offer_context[i] = 1'b1;
      end
    end
  end

  assign room = !(&busy);
  assign read_valid = |read_want;
  assign offer_present = |offer_early;
  assign offer_valid = |(offer_context & offer_now);

  // PENDING KEY COMPARES
  always_comb begin
    s1_match = '0;
    s5_match = '0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < CONTEXTS; i++) begin
        if (busy[i] && (key[i] == s1_key[p])) begin
          s1_match[p] = s1_valid[p];
        end
        if (busy[i] && (key[i] == s5_key[p])) begin
          s5_match[p] = 1'b1;
        end
      end
    end
  end

  // READ OWNERS
  // Engine read data return three cycles after the grant.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_s2 <= '0;
      owner_s3 <= '0;
      owner_s4 <= '0;
    end else begin
      owner_s2 <= read_slot ? read_choice : '0;
      owner_s3 <= owner_s2;
      owner_s4 <= owner_s3;
    end
  end

  // ROWS OF THE CHOSEN READ
  always_comb begin
    read_row = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (read_choice[i]) begin
        read_row = rows[i];
      end
    end
  end

  // RETURNED ROWS: LEFTMOST FREE, VICTIM FROM THE ROTATING BANK, RESIDENT'S NEW BANK
  always_comb begin
    owner_victim_bank = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (owner_s4[i]) begin
        owner_victim_bank = victim_bank[i];
      end
    end

    free_found = 1'b0;
    free_bank = '0;
    place_found = 1'b0;
    place_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (read_free[b]) begin
        free_found = 1'b1;
        free_bank = BANK_BITS'(b);
      end
      if (read_free[b] && (owner_victim_bank != BANK_BITS'(b))) begin
        place_found = 1'b1;
        place_bank = BANK_BITS'(b);
      end
    end

    victim_found = |read_movable;
    victim_choice = '0;
    for (int r = 0; r < NUM_BANKS; r++) begin
      if (rotate == BANK_BITS'(r)) begin
        for (int k = NUM_BANKS - 1; k >= 0; k--) begin
          if (read_movable[(r + k) % NUM_BANKS]) begin
            victim_choice = BANK_BITS'((r + k) % NUM_BANKS);
          end
        end
      end
    end
  end

  // RESIDENT'S BANK ON THE READ BUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_select[b] <= (|candidate_return) && victim_found && (victim_choice == BANK_BITS'(b));
      end
    end
  end

  assign rotate_step = (|candidate_return) && read_data_valid && !free_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate <= '0;
    end else if (rotate_step) begin
      rotate <= (rotate == BANK_BITS'(NUM_BANKS - 1)) ? '0 : rotate + 1'b1;
    end
  end

  // VICTIM HASH
  // One context a cycle uses the hash, and the sequencer goes first.
  always_comb begin
    hash_tag = '0;
    hash_rows = '0;
    hash_victim_bank = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (hash_choice[i]) begin
        hash_tag = {victim_entry[i][32 +: W1_TAG_BITS], victim_entry[i][W0_TAG_BITS-1:0]};
        hash_rows = rows[i];
        hash_victim_bank = victim_bank[i];
      end
    end

    victim_low = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (hash_victim_bank == BANK_BITS'(b)) begin
        victim_low = hash_rows[b] ^ tag_hash[b];
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      victim_rows[b] = victim_low ^ tag_hash[b];
    end
  end

  // CONTEXT STATE
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    context_state_t       state;
    logic                 dirty;                  // a row written after the read was granted
    logic                 cancelled;              // the key was written by another write
    logic                 relocate_q;
    logic [BANK_BITS-1:0] write_bank_q;
    logic [NUM_BANKS-1:0] bank_hit;
    logic                 row_hit;
    logic                 victim_hit;
    logic                 key_hit;
    logic                 returning;
    logic                 read_grant;
    logic                 hash_grant;
    logic                 dirty_now;
    logic                 cancelled_now;
    logic                 conflict;
    logic                 port_moving;
    logic                 ready_q;
    logic                 refused_q;
    logic                 start_here;
    logic                 key_clk;
    logic                 rows_clk;
    logic                 victim_clk;
    logic                 victim_bank_clk;
    logic [KEY_BITS-1:0]  key_q;
    logic [PORT_BITS-1:0] port_q;
    logic [NUM_BANKS-1:0][ROW_BITS-1:0] rows_q;
    logic [63:0]          victim_entry_q;
    logic [BANK_BITS-1:0] victim_bank_q;

    // SNOOP OF THE LAST CYCLE'S WRITE
    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        bank_hit[b] = snoop_bank[b] && (snoop_row[b] == rows_q[b]);
      end
      victim_hit = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (victim_bank_q == BANK_BITS'(b)) begin
          victim_hit = bank_hit[b];
        end
      end
    end

    assign row_hit = |bank_hit;
    assign key_hit = snoop_cancel && (snoop_key == key_q);
    // The read sees the write of its own grant cycle through the bypass, so that snoop is
    // skipped, except on the victim row, whose entry was taken from the first read.
    assign dirty_now = dirty || (row_hit && !owner_s2[i]) || (victim_hit && (state == CONTEXT_VICTIM_WAIT));
    assign cancelled_now = cancelled || key_hit;
    assign returning = owner_s4[i];
    assign read_grant = read_slot && read_choice[i];
    assign hash_grant = hash_free && hash_choice[i];
    assign start_here = start && start_choice[i];

    assign busy[i] = state != CONTEXT_EMPTY;
    assign read_want[i] = (state == CONTEXT_CANDIDATE_READ) || (state == CONTEXT_VICTIM_READ);
    assign hash_want[i] = state == CONTEXT_HASH;
    assign candidate_return[i] = returning && (state == CONTEXT_CANDIDATE_WAIT) && !cancelled_now && !dirty_now;

    // PORT STATE, one cycle old as for the queue entries
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        refused_q <= 1'b0;
      end else if (start_here) begin
        ready_q <= 1'b0;
        refused_q <= 1'b0;
      end else begin
        ready_q <= port_ready_all[port_q];
        refused_q <= port_refused_all[port_q];
      end
    end

    assign port_moving = limits_settling || (event_inc_valid && (event_inc_port == port_q)) || (event_dec_valid && (event_dec_port == port_q));

    // A write taken in this cycle on one of the rows or the port is not yet in the snoop, so
    // the offer waits a cycle for it.
    always_comb begin
      conflict = (taken_inc_valid && (taken_inc_port == port_q)) || (taken_dec_valid && (taken_dec_port == port_q));
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (taken_bank[b] && (taken_row[b] == rows_q[b])) begin
          conflict = 1'b1;
        end
      end
    end

    assign offer_early[i] = (state == CONTEXT_WRITE) && !held[i] && ready_q && !conflict;
    assign offer_now[i] = !port_moving && !row_hit && !key_hit;

    // NEXT STATE
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state <= CONTEXT_EMPTY;
        dirty <= 1'b0;
        cancelled <= 1'b0;
        relocate_q <= 1'b0;
        write_bank_q <= '0;
      end else begin
        case (state)
          CONTEXT_EMPTY: begin
            dirty <= 1'b0;
            cancelled <= 1'b0;
            if (start_here) begin
              state <= CONTEXT_CANDIDATE_READ;
            end
          end

          CONTEXT_CANDIDATE_READ, CONTEXT_VICTIM_READ: begin
            if (key_hit) begin
              state <= CONTEXT_EMPTY;
            end else if ((state == CONTEXT_VICTIM_READ) && victim_hit) begin
              state <= CONTEXT_EMPTY;
            end else if (read_grant) begin
              state <= (state == CONTEXT_CANDIDATE_READ) ? CONTEXT_CANDIDATE_WAIT : CONTEXT_VICTIM_WAIT;
            end
          end

          CONTEXT_CANDIDATE_WAIT, CONTEXT_VICTIM_WAIT: begin
            dirty <= dirty_now;
            cancelled <= cancelled_now;
            if (returning) begin
              dirty <= 1'b0;
              if (cancelled_now) begin
                state <= CONTEXT_EMPTY;
              end else if (!read_data_valid) begin
                state <= (state == CONTEXT_CANDIDATE_WAIT) ? CONTEXT_CANDIDATE_READ : CONTEXT_VICTIM_READ;
              end else if (dirty_now) begin
                state <= CONTEXT_EMPTY;
              end else if (state == CONTEXT_VICTIM_WAIT) begin
                relocate_q <= 1'b1;
                write_bank_q <= place_bank;
                state <= place_found ? CONTEXT_WRITE : CONTEXT_EMPTY;
              end else if (free_found) begin
                relocate_q <= 1'b0;
                write_bank_q <= free_bank;
                state <= CONTEXT_WRITE;
              end else begin
                state <= victim_found ? CONTEXT_TAKE : CONTEXT_EMPTY;
              end
            end
          end

          // The resident's entry arrives on the read bus in this cycle.
          CONTEXT_TAKE: begin
            if (key_hit || victim_hit) begin
              state <= CONTEXT_EMPTY;
            end else begin
              state <= CONTEXT_HASH;
            end
          end

          CONTEXT_HASH: begin
            if (key_hit || victim_hit) begin
              state <= CONTEXT_EMPTY;
            end else if (hash_grant) begin
              state <= CONTEXT_VICTIM_READ;
            end
          end

          CONTEXT_WRITE: begin
            if (written[i]) begin
              state <= CONTEXT_EMPTY;
            end else if (!held[i] && (key_hit || row_hit || (refused_q && !port_moving))) begin
              state <= CONTEXT_EMPTY;
            end
          end

          default: begin
            state <= CONTEXT_EMPTY;
          end
        endcase
      end
    end

    // FAILED ATTEMPT
    // A write of the key itself ends the learn without a count, and so does a refusal at the port.
    always_comb begin
      fail[i] = 1'b0;
      case (state)
        CONTEXT_CANDIDATE_WAIT: begin
          fail[i] = returning && !cancelled_now && read_data_valid && (dirty_now || (!free_found && !victim_found));
        end
        CONTEXT_VICTIM_WAIT: begin
          fail[i] = returning && !cancelled_now && read_data_valid && (dirty_now || !place_found);
        end
        CONTEXT_TAKE, CONTEXT_HASH, CONTEXT_VICTIM_READ: begin
          fail[i] = !key_hit && victim_hit;
        end
        CONTEXT_WRITE: begin
          fail[i] = !written[i] && !held[i] && !key_hit && row_hit;
        end
        default: begin
        end
      endcase
    end

    // KEY AND PORT
    fdb_clock_gate u_key_gate (
      .clk     (clk),
      .enable  (start_here || !rst_n),
      .scan_en (scan_en),
      .gclk    (key_clk)
    );

    always_ff @(posedge key_clk or negedge rst_n) begin
      if (!rst_n) begin
        key_q <= '0;
        port_q <= '0;
      end else begin
        key_q <= start_key;
        port_q <= start_port;
      end
    end

    // ROWS: THE CANDIDATES, THEN THE RESIDENT'S
    fdb_clock_gate u_rows_gate (
      .clk     (clk),
      .enable  (start_here || hash_grant || !rst_n),
      .scan_en (scan_en),
      .gclk    (rows_clk)
    );

    always_ff @(posedge rows_clk or negedge rst_n) begin
      if (!rst_n) begin
        rows_q <= '0;
      end else if (start_here) begin
        rows_q <= start_rows;
      end else begin
        rows_q <= victim_rows;
      end
    end

    // RESIDENT CHOSEN AT THE CANDIDATE READ, ITS ENTRY ONE CYCLE LATER
    fdb_clock_gate u_victim_bank_gate (
      .clk     (clk),
      .enable  ((returning && (state == CONTEXT_CANDIDATE_WAIT)) || !rst_n),
      .scan_en (scan_en),
      .gclk    (victim_bank_clk)
    );

    always_ff @(posedge victim_bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        victim_bank_q <= '0;
      end else begin
        victim_bank_q <= victim_choice;
      end
    end

    fdb_clock_gate u_victim_gate (
      .clk     (clk),
      .enable  ((state == CONTEXT_TAKE) || !rst_n),
      .scan_en (scan_en),
      .gclk    (victim_clk)
    );

    always_ff @(posedge victim_clk or negedge rst_n) begin
      if (!rst_n) begin
        victim_entry_q <= '0;
      end else begin
        victim_entry_q <= read_bus;
      end
    end

    assign key[i] = key_q;
    assign port[i] = port_q;
    assign rows[i] = rows_q;
    assign victim_entry[i] = victim_entry_q;
    assign victim_bank[i] = victim_bank_q;
    assign write_bank[i] = write_bank_q;
    assign relocate[i] = relocate_q;
  end

  // WRITE OFFER OF THE CHOSEN CONTEXT
  always_comb begin
    logic [BANK_BITS-1:0] new_bank;
    logic [BANK_BITS-1:0] moved_bank;
    logic                 moves;
    new_bank = '0;
    moved_bank = '0;
    moves = 1'b0;
    offer_rows = '0;
    offer_key = '0;
    offer_port = '0;
    offer_moved_entry = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (offer_context[i]) begin
        new_bank = relocate[i] ? victim_bank[i] : write_bank[i];
        moved_bank = write_bank[i];
        moves = relocate[i];
        offer_rows = rows[i];
        offer_key = key[i];
        offer_port = port[i];
        offer_moved_entry = victim_entry[i];
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      offer_moved_bank[b] = moves && (moved_bank == BANK_BITS'(b));
      offer_bank[b] = offer_moved_bank[b] || (new_bank == BANK_BITS'(b));
    end
  end

  // FAILED ATTEMPTS
  always_comb begin
    fail_count = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      fail_count = fail_count + 3'(fail[i]);
    end
  end

endmodule
