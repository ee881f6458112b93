// Queue of learns and moves with duplicate compares and snooped free vectors.
module fdb_learn_queue
  import fdb_pkg::*;
#(
  parameter int HISTORY = 3
) (
  input  logic                                           clk,
  input  logic                                           rst_n,
  input  logic                                           scan_en,

  // S1 DUPLICATE COMPARE
  input  logic [1:0]                                     s1_valid,
  input  logic [1:0][KEY_BITS-1:0]                       s1_key,
  output logic [1:0]                                     s1_match,

  // S5 REQUESTS
  input  logic [1:0]                                     s5_learn,
  input  logic [1:0]                                     s5_move,
  input  logic [1:0][KEY_BITS-1:0]                       s5_key,
  input  logic [1:0][PORT_BITS-1:0]                      s5_port,
  input  logic [1:0][NUM_BANKS-1:0][ROW_BITS-1:0]        s5_rows,
  input  logic [1:0][NUM_BANKS-1:0]                      s5_free,
  input  logic [1:0][BANK_BITS-1:0]                      s5_hit_bank,
  input  logic [1:0][PORT_BITS-1:0]                      s5_hit_port,
  input  logic [1:0]                                     s5_pending,      // a relocation of the key is in flight
  output logic [1:0]                                     s5_accepted,
  output logic [1:0]                                     s5_queue_full,

  // ADD WRITE OF THIS CYCLE, for the duplicate compares
  // A learn or move written from the queue head needs no compare of its own, because the
  // head entry is still valid in the cycle of its write.
  input  logic                                           write_key_taken,
  input  logic [KEY_BITS-1:0]                            write_key,

  // WRITES OF THE LAST CYCLES, newest first
  input  logic [HISTORY-1:0][NUM_BANKS-1:0]              history_bank,
  input  logic [HISTORY-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] history_row,
  input  logic [HISTORY-1:0][NUM_BANKS-1:0]              history_free,
  input  logic [HISTORY-1:0]                             history_key_valid,
  input  logic [HISTORY-1:0][KEY_BITS-1:0]               history_key,
  input  logic                                           history_cancel,  // cancel queued learns of history_key[0]

  // PORT STATE AND POP
  input  logic [NUM_PORTS-1:0]                           port_ok,         // authorized and below its limit
  input  logic [NUM_PORTS-1:0]                           port_wait,       // limit flag not yet current
  input  logic                                           limits_settling,
  input  logic                                           event_inc_valid, // count event of the last cycle
  input  logic [PORT_BITS-1:0]                           event_inc_port,
  input  logic                                           event_dec_valid,
  input  logic [PORT_BITS-1:0]                           event_dec_port,
  input  logic                                           pop,
  input  logic                                           skip,            // the head waits in the write register

  // OFFERED ENTRY, the head or the one behind it
  output logic                                           offer_move,
  output logic [KEY_BITS-1:0]                            offer_key,
  output logic [PORT_BITS-1:0]                           offer_port,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]             offer_rows,
  output logic [NUM_BANKS-1:0]                           offer_free,
  output logic [BANK_BITS-1:0]                           offer_bank,
  output logic [PORT_BITS-1:0]                           offer_old_port,
  output logic                                           offer_write_want, // learn with a free row, or move
  output logic                                           offer_relocate_want,
  output logic                                           offer_dead        // cancelled, stale or refused
);

  localparam int DEPTH = LEARN_QUEUE_DEPTH;
  localparam int INDEX_BITS = $clog2(DEPTH);

  // ENTRIES
  logic [DEPTH-1:0]                            entry_valid;
  logic [DEPTH-1:0][NUM_BANKS-1:0]             entry_free;
  logic [DEPTH-1:0]                            entry_move;
  logic [DEPTH-1:0][KEY_BITS-1:0]              entry_key;
  logic [DEPTH-1:0][PORT_BITS-1:0]             entry_port;
  logic [DEPTH-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] entry_rows;
  logic [DEPTH-1:0][BANK_BITS-1:0]             entry_bank;
  logic [DEPTH-1:0][PORT_BITS-1:0]             entry_old_port;

  logic [INDEX_BITS:0] head;
  logic [INDEX_BITS:0] offered;
  logic                offer_present;
  logic [INDEX_BITS:0] tail;
  logic [INDEX_BITS:0] occupancy;
  logic [INDEX_BITS:0] space;

  logic [1:0]          current_key_valid;
  logic                current_key_written;
  logic [1:0]          known;
  logic                want0;
  logic                want1;
  logic                take0;
  logic                take1;
  logic                same_key;
  logic                room_one;                         // one free entry at least
  logic                room_two;
  logic [1:0]          stale;
  logic [1:0]          want;
  logic [1:0]          take;
  logic [1:0][NUM_BANKS-1:0] corrected_free;
  logic [INDEX_BITS-1:0] slot0;
  logic [INDEX_BITS-1:0] slot1;
  logic [DEPTH-1:0]    load0;
  logic [DEPTH-1:0]    load1;
  logic [DEPTH-1:0]    load;
  logic [DEPTH-1:0]    gated_clk;
  logic [DEPTH-1:0]    entry_live;
  logic [DEPTH-1:0][NUM_BANKS-1:0] entry_snooped_free;
  logic [DEPTH-1:0]    entry_write_want;
  logic [DEPTH-1:0]    entry_relocate_want;
  logic [DEPTH-1:0]    entry_dead;
  logic [31:0]         port_ready_all;                  // authorized, below the limit and current
  logic [31:0]         port_refused_all;

  assign occupancy = tail - head;
  assign space = (INDEX_BITS+1)'(DEPTH) - occupancy;
  assign current_key_written = write_key_taken;

  // S1 COMPARE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      current_key_valid[p] = current_key_written && (write_key == s1_key[p]);
      s1_match[p] = s1_valid[p] && current_key_valid[p];
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && !entry_move[i] && (entry_key[i] == s1_key[p])) begin
          s1_match[p] = s1_valid[p];
        end
      end
    end
  end

  // S5 DUPLICATES AND STALE MOVES
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      known[p] = s5_pending[p] || (current_key_written && (write_key == s5_key[p]));
      for (int i = 0; i < DEPTH; i++) begin
        if (entry_valid[i] && !entry_move[i] && (entry_key[i] == s5_key[p])) begin
          known[p] = 1'b1;
        end
      end
      for (int j = 0; j < HISTORY; j++) begin
        if (history_key_valid[j] && (history_key[j] == s5_key[p])) begin
          known[p] = 1'b1;
        end
      end

      stale[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (BANK_BITS'(b) == s5_hit_bank[p]) begin
          for (int j = 0; j < HISTORY; j++) begin
            if (history_bank[j][b] && (history_row[j][b] == s5_rows[p][b])) begin
              stale[p] = 1'b1;
            end
          end
        end
      end
    end
  end

  // FREE VECTOR CORRECTION, oldest write first
  // The write of the enqueue cycle is left out: it reaches the new entry through the snoop of
  // the next cycle, like every other entry.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      corrected_free[p] = s5_free[p];
      for (int j = HISTORY - 1; j >= 0; j--) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (history_bank[j][b] && (history_row[j][b] == s5_rows[p][b])) begin
            corrected_free[p][b] = history_free[j][b];
          end
        end
      end
    end
  end

  // ADMISSION, pipe 0 first
  // A move whose row was just written still takes a slot but enters dead, so that its
  // result does not depend on the write history. Pipe 0 wins a key that both pipes learn
  // or move in one cycle, and pipe 1's request is suppressed even when pipe 0 finds the
  // queue full.
  assign room_one = head[INDEX_BITS-1:0] != tail[INDEX_BITS-1:0] || head[INDEX_BITS] == tail[INDEX_BITS];
  assign room_two = space > (INDEX_BITS+1)'(1);
  assign want0 = s5_move[0] || (s5_learn[0] && !known[0]);
  assign take0 = want0 && room_one;
  assign same_key = want0 && (s5_key[0] == s5_key[1]);
  assign want1 = (s5_move[1] || (s5_learn[1] && !known[1])) && !same_key;
  assign take1 = want1 && (want0 ? room_two : room_one);
  assign take = {take1, take0};
  assign want = {want1, want0};

  assign s5_accepted = take;
  assign s5_queue_full = want & ~take;

  assign slot0 = tail[INDEX_BITS-1:0];
  assign slot1 = tail[INDEX_BITS-1:0] + INDEX_BITS'(want0);

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else begin
      head <= head + (INDEX_BITS+1)'(pop);
      tail <= tail + (INDEX_BITS+1)'(take[0]) + (INDEX_BITS+1)'(take[1]);
    end
  end

  // SLOTS
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 cancel_hit;
    logic                 move_hit;
    logic                 popped;
    logic [NUM_BANKS-1:0] snooped_free;

    assign load0[i] = take[0] && (slot0 == INDEX_BITS'(i));
    assign load1[i] = take[1] && (slot1 == INDEX_BITS'(i));
    assign load[i] = load0[i] || load1[i];
    assign popped = pop && (head[INDEX_BITS-1:0] == INDEX_BITS'(i));
    assign cancel_hit = history_cancel && !entry_move[i] && (entry_key[i] == history_key[0]);

    // snoop the write of the last cycle on the candidate rows
    always_comb begin
      move_hit = 1'b0;
      snooped_free = entry_free[i];
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (history_bank[0][b] && (history_row[0][b] == entry_rows[i][b])) begin
          snooped_free[b] = history_free[0][b];
          if (entry_move[i] && (entry_bank[i] == BANK_BITS'(b))) begin
            move_hit = 1'b1;
          end
        end
      end
    end

    assign entry_live[i] = entry_valid[i] && !cancel_hit && !move_hit;
    assign entry_snooped_free[i] = snooped_free;

    // what the entry asks for once it is the head, formed ahead of the head choice
    // The port state is looked up into a register, one cycle old. A new entry, a count event
    // of the last cycle on the entry's port and a new setting make the entry wait instead.
    logic ready;
    logic ready_q;
    logic refused_q;
    logic port_moving;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q <= 1'b0;
        refused_q <= 1'b0;
      end else if (load[i]) begin
        ready_q <= 1'b0;
        refused_q <= 1'b0;
      end else begin
        ready_q <= port_ready_all[entry_port[i]];
        refused_q <= port_refused_all[entry_port[i]];
      end
    end

    assign port_moving = limits_settling || (event_inc_valid && (event_inc_port == entry_port[i])) || (event_dec_valid && (event_dec_port == entry_port[i]));
    assign ready = entry_live[i] && ready_q && !port_moving;
    assign entry_write_want[i] = ready && (entry_move[i] || (|snooped_free));
    assign entry_relocate_want[i] = ready && !entry_move[i] && !(|snooped_free);
    assign entry_dead[i] = !entry_live[i] || (refused_q && !port_moving);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        entry_free[i] <= '0;
      end else if (load0[i]) begin
        entry_valid[i] <= s5_learn[0] || !stale[0];
        entry_free[i] <= corrected_free[0];
      end else if (load1[i]) begin
        entry_valid[i] <= s5_learn[1] || !stale[1];
        entry_free[i] <= corrected_free[1];
      end else begin
        entry_valid[i] <= entry_live[i] && !popped;
        entry_free[i] <= snooped_free;
      end
    end

    fdb_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[i]),
      .scan_en (scan_en),
      .gclk    (gated_clk[i])
    );

    logic                               move_q;
    logic [KEY_BITS-1:0]                key_q;
    logic [PORT_BITS-1:0]               port_q;
    logic [NUM_BANKS-1:0][ROW_BITS-1:0] rows_q;
    logic [BANK_BITS-1:0]               bank_q;
    logic [PORT_BITS-1:0]               old_port_q;

    always_ff @(posedge gated_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        move_q <= 1'b0;
        key_q <= '0;
        port_q <= '0;
        rows_q <= '0;
        bank_q <= '0;
        old_port_q <= '0;
      end else if (load0[i]) begin
        move_q <= s5_move[0];
        key_q <= s5_key[0];
        port_q <= s5_port[0];
        rows_q <= s5_rows[0];
        bank_q <= s5_hit_bank[0];
        old_port_q <= s5_hit_port[0];
      end else begin
        move_q <= s5_move[1];
        key_q <= s5_key[1];
        port_q <= s5_port[1];
        rows_q <= s5_rows[1];
        bank_q <= s5_hit_bank[1];
        old_port_q <= s5_hit_port[1];
      end
    end

    assign entry_move[i] = move_q;
    assign entry_key[i] = key_q;
    assign entry_port[i] = port_q;
    assign entry_rows[i] = rows_q;
    assign entry_bank[i] = bank_q;
    assign entry_old_port[i] = old_port_q;
  end

  // OFFERED ENTRY
  // The entry is seen with the last cycle's write applied, so a grant never misses it. While
  // the head waits in the write register, the entry behind it is offered, so that it can be
  // loaded in the cycle in which the head is written.
  assign port_ready_all = 32'(port_ok) & ~32'(port_wait);
  assign port_refused_all = ~32'(port_ok) & ~32'(port_wait);
  assign offered = head + (INDEX_BITS+1)'(skip);

  always_comb begin
    logic [INDEX_BITS-1:0] index;
    index = offered[INDEX_BITS-1:0];
    offer_present = offered != tail;
    offer_move = entry_move[index];
    offer_key = entry_key[index];
    offer_port = entry_port[index];
    offer_rows = entry_rows[index];
    offer_free = entry_snooped_free[index];
    offer_bank = entry_bank[index];
    offer_old_port = entry_old_port[index];
    offer_write_want = offer_present && entry_write_want[index];
    offer_relocate_want = offer_present && entry_relocate_want[index];
    offer_dead = offer_present && entry_dead[index];
  end

endmodule
