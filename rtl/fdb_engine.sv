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
  output logic [NUM_BANKS-1:0]                 write_moved_bank,  // banks that take the moved entry
  output logic [ROW_BITS-1:0]                  write_row,
  output logic [63:0]                          write_entry,
  output logic [ROW_BITS-1:0]                  moved_row,
  output logic [63:0]                          moved_entry,

  // TABLE READ, issued in S1, flags back in S4 after the bypass, one bank's entry in S5
  input  logic                                 read_slot,         // a macro port is free in S1; depends on write_valid, which wins port 0
  output logic                                 read_valid,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   read_row,
  input  logic                                 read_data_valid,   // S4 of a granted engine read
  input  logic [NUM_BANKS-1:0]                 read_free,
  input  logic [NUM_BANKS-1:0]                 read_movable,
  output logic [NUM_BANKS-1:0]                 read_select,       // S5, the bank that drives the bus
  input  logic [63:0]                          read_bus,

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

  localparam int HISTORY = 3;
  localparam int RELOCATIONS = 4;

  // CLEAR COUNTER
  logic [ROW_BITS:0] clear_count;

  // WRITE OF THIS CYCLE
  logic                                 write_taken;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   write_rows;
  logic [63:0]                          moved_source;
  logic [2:0]                           moved_age;
  logic [NUM_BANKS-1:0]                 write_free;
  logic                                 write_key_valid;
  logic [KEY_BITS-1:0]                  write_key;
  logic                                 history_cancel;

  // HISTORY
  logic [HISTORY-1:0][NUM_BANKS-1:0]    history_bank;
  logic [HISTORY-1:0][NUM_BANKS-1:0][ROW_BITS-1:0] history_row;
  logic [HISTORY-1:0][NUM_BANKS-1:0]    history_free;
  logic [HISTORY-1:0]                   history_key_valid;
  logic [HISTORY-1:0][KEY_BITS-1:0]     history_key;

  // OFFERED LEARN QUEUE ENTRY
  logic [1:0][PORT_BITS-1:0]            s5_hit_port;
  logic [1:0]                           queue_s1_match;
  logic                                 offer_move;
  logic [KEY_BITS-1:0]                  offer_key;
  logic [PORT_BITS-1:0]                 offer_port;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   offer_rows;
  logic [NUM_BANKS-1:0]                 offer_free;
  logic [BANK_BITS-1:0]                 offer_bank;
  logic [PORT_BITS-1:0]                 offer_old_port;
  logic                                 offer_write_want;
  logic                                 offer_relocate_want;
  logic                                 offer_dead;
  logic                                 queue_pop;
  logic                                 queue_skip;

  // RELOCATIONS
  logic                                 relocation_start;
  logic                                 relocation_room;
  logic [1:0]                           relocation_s1_match;
  logic [1:0]                           relocation_s5_match;
  logic                                 relocation_read_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   relocation_read_row;
  logic [NUM_BANKS-1:0]                 relocation_read_select;
  logic [TAG_BITS-1:0]                  relocation_hash_tag;
  logic [RELOCATIONS-1:0]               relocation_held;
  logic [RELOCATIONS-1:0]               relocation_written;
  logic                                 relocation_offer_present;
  logic                                 relocation_offer_valid;
  logic [RELOCATIONS-1:0]               relocation_offer_context;
  logic [NUM_BANKS-1:0]                 relocation_offer_bank;
  logic [NUM_BANKS-1:0]                 relocation_offer_moved_bank;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   relocation_offer_rows;
  logic [KEY_BITS-1:0]                  relocation_offer_key;
  logic [PORT_BITS-1:0]                 relocation_offer_port;
  logic [63:0]                          relocation_offer_moved_entry;
  logic [63:0]                          relocation_entry;
  logic [2:0]                           relocation_fail_count;

  // SHARED HASH
  logic                                 sequencer_hash_use;
  logic [TAG_BITS-1:0]                  sequencer_hash_tag;
  logic [TAG_BITS-1:0]                  hash_tag;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   tag_hash;

  // ENGINE READS
  logic                                 sequencer_read_valid;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   sequencer_read_row;
  logic [NUM_BANKS-1:0]                 sequencer_read_select;

  // REFRESH QUEUE HEAD
  logic                                 refresh_valid;
  logic [BANK_BITS-1:0]                 refresh_bank;
  logic [ROW_BITS-1:0]                  refresh_row;
  logic [63:0]                          refresh_entry;
  logic                                 refresh_turn;

  // SINGLE WRITES
  logic                                 queue_drop;
  logic                                 single_room;
  logic                                 relocation_pick;
  logic                                 grant_relocation;
  logic                                 grant_queue;
  logic                                 grant_refresh;
  logic                                 single_write_taken;
  logic                                 single_load;
  logic                                 refresh_first;
  logic                                 queue_conflict;
  logic                                 refresh_conflict;
  logic                                 single_valid;
  logic                                 single_clk;
  logic                                 single_from_queue;
  logic [RELOCATIONS-1:0]               single_context;
  logic [NUM_BANKS-1:0]                 single_bank;
  logic [NUM_BANKS-1:0]                 single_moved_bank;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   single_rows;
  logic [63:0]                          single_entry;
  logic [63:0]                          single_moved;
  logic [KEY_BITS-1:0]                  single_key;
  logic                                 single_counts;
  logic [PORT_BITS-1:0]                 single_inc_port;
  logic                                 single_dec_valid;
  logic [PORT_BITS-1:0]                 single_dec_port;
  logic [NUM_BANKS-1:0]                 taken_bank;
  logic                                 taken_inc_valid;
  logic                                 taken_dec_valid;
  logic [NUM_BANKS-1:0]                 queue_bank;
  logic [63:0]                          queue_entry;
  logic [NUM_PORTS-1:0]                 port_ok;
  logic [NUM_PORTS-1:0]                 port_wait;
  logic [NUM_PORTS-1:0]                 count_pending;
  logic                                 limits_settling;
  logic                                 event_inc_valid;
  logic [PORT_BITS-1:0]                 event_inc_port;
  logic                                 event_dec_valid;
  logic [PORT_BITS-1:0]                 event_dec_port;

  // SEQUENCER
  logic                                 sequencer_busy;
  logic                                 scan_waiting;
  logic                                 sequencer_write_valid;
  logic [NUM_BANKS-1:0]                 sequencer_write_bank;
  logic [NUM_BANKS-1:0]                 sequencer_moved_bank;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   sequencer_write_row;
  logic [63:0]                          sequencer_write_entry;
  logic [63:0]                          sequencer_moved_entry;
  logic [NUM_BANKS-1:0]                 sequencer_write_free;
  logic                                 sequencer_key_valid;
  logic [KEY_BITS-1:0]                  sequencer_key;
  logic                                 sequencer_cancel;
  logic                                 command_key_written;
  logic [KEY_BITS-1:0]                  command_key;
  logic                                 recount_active;
  logic [ROW_BITS-1:0]                  scan_row;

  // COUNT EVENTS
  logic                                 sequencer_live_dec_valid;
  logic [PORT_BITS-1:0]                 sequencer_live_dec_port;
  logic                                 sequencer_recount_inc_valid;
  logic [PORT_BITS-1:0]                 sequencer_recount_inc_port;
  logic                                 sequencer_recount_dec_valid;
  logic [PORT_BITS-1:0]                 sequencer_recount_dec_port;
  logic                                 live_inc_valid;
  logic [PORT_BITS-1:0]                 live_inc_port;
  logic                                 live_dec_valid;
  logic [PORT_BITS-1:0]                 live_dec_port;
  logic                                 recount_inc_valid;
  logic [PORT_BITS-1:0]                 recount_inc_port;
  logic                                 recount_dec_valid;
  logic [PORT_BITS-1:0]                 recount_dec_port;
  logic                                 recount_clear;
  logic                                 recount_switch;

  // SETTINGS
  logic                                 set_port_valid;
  logic [PORT_BITS-1:0]                 set_port;
  logic                                 set_authorized;
  logic [COUNT_BITS-1:0]                set_limit;
  logic [PORT_BITS-1:0]                 read_port;
  logic                                 read_authorized;
  logic [COUNT_BITS-1:0]                read_limit;
  logic [COUNT_BITS-1:0]                read_count;

  // MESSAGES AND COUNTERS
  logic                                 response_room;
  logic                                 trap_room;
  logic                                 response_load;
  logic                                 response_wait;
  message_t                             response;
  logic                                 reset_event_pending;
  logic                                 reset_event_load;
  logic                                 trap_load;
  logic                                 trap_pipe;
  message_t                             trap_message;
  message_t                             message_next;
  logic                                 message_load;
  logic                                 message_clk;
  logic [15:0]                          learn_drops;
  logic [15:0]                          trap_drops;
  logic [15:0]                          parity_errors;
  logic [15:0]                          relocation_fails;
  logic                                 parity_error_event;
  logic [1:0]                           trap_drop_count;
  logic [1:0]                           learn_drop_events;
  logic [1:0]                           trap_drop_events;
  logic                                 parity_error_q;
  logic [2:0]                           relocation_fail_q;

  // CLEAR
  // The clear owns every bank's write port for exactly CLEAR_CYCLES edges after reset, so
  // the first lookup after it reads a fully cleared table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      clearing <= 1'b1;
    end else if (clearing) begin
      clear_count <= clear_count + 1'b1;
      clearing <= (clear_count + 1'b1) < (ROW_BITS+1)'(CLEAR_CYCLES);
    end
  end

  // PORT STATE FOR THE COMMIT CHECK
  // A learn or move waits while its port's limit flag lags a count event or a new limit.
  assign port_ok = port_authorized & ~port_at_limit;
  assign port_wait = count_pending | {NUM_PORTS{limits_settling}};

  // SINGLE WRITES: LEARNS, MOVES, RELOCATIONS AND REFRESHES
  // A single write is chosen into a register and offered from there until a slot takes it, so
  // the table write starts from flops. It is the only write while it waits, so its choice stays
  // valid. A learn or move keeps its queue entry until it is taken, and a relocation its
  // context. A refresh needs no pop, because its own write drops it through the snoop. A
  // command that starts withdraws a waiting write, which is chosen again after it. A setting
  // then never waits for a write slot, and the commit sees the new port state.
  assign single_write_taken = single_valid && write_slot && !clearing;
  assign single_room = !clearing && !sequencer_busy && !scan_waiting && (!single_valid || single_write_taken);
  assign queue_skip = single_valid && single_from_queue;

  // The next write is chosen in the cycle in which the last one is taken. That write reaches the
  // snoop only in the next cycle, so a choice that shares a row or a port with it waits a cycle.
  assign taken_bank = single_write_taken ? single_bank : '0;
  assign taken_inc_valid = single_write_taken && single_counts;
  assign taken_dec_valid = single_write_taken && single_dec_valid;

  always_comb begin
    queue_conflict = (taken_inc_valid && (offer_port == single_inc_port)) || (taken_dec_valid && (offer_port == single_dec_port));
    refresh_conflict = 1'b0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (taken_bank[b] && (offer_rows[b] == single_rows[b])) begin
        queue_conflict = 1'b1;
      end
      if (taken_bank[b] && (refresh_bank == BANK_BITS'(b)) && (refresh_row == single_rows[b])) begin
        refresh_conflict = 1'b1;
      end
    end
  end

  // A waiting relocation goes first and is picked from early signals, so that its snoop of
  // this cycle reaches only the load.
  assign relocation_pick = relocation_offer_present;
  assign refresh_first = refresh_valid && (!offer_write_want || refresh_turn);
  assign grant_relocation = single_room && relocation_pick && relocation_offer_valid;
  assign grant_queue = single_room && !relocation_pick && offer_write_want && !refresh_first && !queue_conflict;
  assign grant_refresh = single_room && !relocation_pick && refresh_first && !refresh_conflict;
  assign single_load = grant_relocation || grant_queue || grant_refresh;

  // leftmost free candidate, or the held row of a move
  always_comb begin
    queue_bank = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (offer_move ? (offer_bank == BANK_BITS'(b)) : offer_free[b]) begin
        queue_bank = '0;
        queue_bank[b] = 1'b1;
      end
    end
  end

  fdb_entry_make u_queue_entry (
    .tag       (offer_key[KEY_BITS-1:ROW_BITS]),
    .port      (offer_port),
    .is_static (1'b0),
    .secure    (1'b0),
    .entry     (queue_entry)
  );

  fdb_entry_make u_relocation_entry (
    .tag       (relocation_offer_key[KEY_BITS-1:ROW_BITS]),
    .port      (relocation_offer_port),
    .is_static (1'b0),
    .secure    (1'b0),
    .entry     (relocation_entry)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_turn <= 1'b0;
      single_valid <= 1'b0;
    end else begin
      if (grant_queue || grant_refresh) begin
        refresh_turn <= grant_queue;
      end
      single_valid <= single_load || (single_valid && !single_write_taken && !command_take);
    end
  end

  // The payload loads in every cycle with room, chosen or not, because only single_valid says
  // that it holds a write.
  fdb_clock_gate u_single_gate (
    .clk     (clk),
    .enable  (single_room || !rst_n),
    .scan_en (scan_en),
    .gclk    (single_clk)
  );

  always_ff @(posedge single_clk or negedge rst_n) begin
    if (!rst_n) begin
      single_from_queue <= 1'b0;
      single_context <= '0;
      single_bank <= '0;
      single_moved_bank <= '0;
      single_rows <= '0;
      single_entry <= '0;
      single_moved <= '0;
      single_key <= '0;
      single_counts <= 1'b0;
      single_inc_port <= '0;
      single_dec_valid <= 1'b0;
      single_dec_port <= '0;
    end else begin
      single_moved <= relocation_offer_moved_entry;
      if (relocation_pick) begin
        single_from_queue <= 1'b0;
        single_context <= relocation_offer_context;
        single_bank <= relocation_offer_bank;
        single_moved_bank <= relocation_offer_moved_bank;
        single_rows <= relocation_offer_rows;
        single_entry <= relocation_entry;
        single_key <= relocation_offer_key;
        single_counts <= 1'b1;
        single_inc_port <= relocation_offer_port;
        single_dec_valid <= 1'b0;
        single_dec_port <= relocation_offer_port;
      end else if (!refresh_first) begin
        single_from_queue <= 1'b1;
        single_context <= '0;
        single_bank <= queue_bank;
        single_moved_bank <= '0;
        single_rows <= offer_rows;
        single_entry <= queue_entry;
        single_key <= offer_key;
        single_counts <= 1'b1;
        single_inc_port <= offer_port;
        single_dec_valid <= offer_move;
        single_dec_port <= offer_old_port;
      end else begin
        single_from_queue <= 1'b0;
        single_context <= '0;
        for (int b = 0; b < NUM_BANKS; b++) begin
          single_bank[b] <= refresh_bank == BANK_BITS'(b);
        end
        single_moved_bank <= '0;
        single_rows <= {NUM_BANKS{refresh_row}};
        single_entry <= refresh_entry;
        single_key <= offer_key;
        single_counts <= 1'b0;
        single_inc_port <= offer_port;
        single_dec_valid <= 1'b0;
        single_dec_port <= offer_old_port;
      end
    end
  end

  assign queue_drop = offer_dead && !queue_skip;
  assign relocation_start = offer_relocate_want && !queue_skip && relocation_room && !clearing;
  assign queue_pop = (single_write_taken && single_from_queue) || queue_drop || relocation_start;
  assign relocation_held = single_valid ? single_context : '0;
  assign relocation_written = single_write_taken ? single_context : '0;

  // TABLE WRITE
  // The sequencer writes only while no single write waits, and the clear before both.
  always_comb begin
    write_valid = 1'b0;
    write_bank = '0;
    write_moved_bank = '0;
    write_rows = sequencer_write_row;
    write_entry = sequencer_write_entry;
    moved_source = sequencer_moved_entry;
    write_free = '0;
    write_key_valid = 1'b0;
    write_key = sequencer_key;
    if (clearing) begin
      write_valid = 1'b1;
      write_bank = '1;
      write_rows = {NUM_BANKS{clear_count[ROW_BITS-1:0]}};
      write_entry = '0;
      write_free = '1;
    end else if (single_valid) begin
      write_valid = 1'b1;
      write_bank = single_bank;
      write_moved_bank = single_moved_bank;
      write_rows = single_rows;
      write_entry = single_entry;
      moved_source = single_moved;
      write_key_valid = single_counts;
      write_key = single_key;
    end else if (sequencer_write_valid) begin
      write_valid = 1'b1;
      write_bank = sequencer_write_bank;
      write_moved_bank = sequencer_moved_bank;
      write_free = sequencer_write_free;
      write_key_valid = sequencer_key_valid;
    end
  end

  // MOVED RESIDENT'S AGE
  // A resident that moves from a row that the scanner has passed in this pass to one that it has not
  // reached would be aged twice in the pass, so it is written one age younger.
  assign moved_age = moved_source[32 + W1_AGE_LSB +: 3];

  always_comb begin
    logic [2:0] younger;
    younger = moved_age - 1'b1;
    moved_entry = moved_source;
    if ((write_row < scan_row) && (moved_row >= scan_row) && (moved_age != '0)) begin
      moved_entry[32 + W1_AGE_LSB +: 3] = younger;
      moved_entry[32 + W_PARITY] = moved_source[32 + W_PARITY] ^ (^(moved_age ^ younger));
    end
  end

  // WRITE BUS ROWS
  // Every bank written from one entry shares its row, so each row is taken from its banks by OR.
  always_comb begin
    write_row = '0;
    moved_row = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (write_bank[b] && !write_moved_bank[b]) begin
        write_row = write_row | write_rows[b];
      end
      if (write_moved_bank[b]) begin
        moved_row = moved_row | write_rows[b];
      end
    end
  end

  // The clear writes whatever the slot, because pipe 1 does not read during it.
  assign write_taken = clearing || (write_valid && write_slot);

  // COUNT EVENTS
  // The scanner stands still while a single write waits, so its position is compared at take.
  // A relocation counts in the recount as a removal from the resident's old row and an insertion
  // in its new one, as the sequencer's own do.
  always_comb begin
    logic [ROW_BITS-1:0] new_row;
    logic [ROW_BITS-1:0] resident_row;
    logic                new_visited;
    logic                resident_visited;
    new_row = '0;
    resident_row = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (single_bank[b] && !single_moved_bank[b]) begin
        new_row = single_rows[b];
      end
      if (single_moved_bank[b]) begin
        resident_row = single_rows[b];
      end
    end
    new_visited = recount_active && (new_row < scan_row);
    resident_visited = recount_active && (resident_row < scan_row);

    live_inc_valid = 1'b0;
    live_inc_port = single_inc_port;
    live_dec_valid = sequencer_live_dec_valid;
    live_dec_port = sequencer_live_dec_port;
    recount_inc_valid = sequencer_recount_inc_valid;
    recount_inc_port = sequencer_recount_inc_port;
    recount_dec_valid = sequencer_recount_dec_valid;
    recount_dec_port = sequencer_recount_dec_port;
    if (single_write_taken && single_counts) begin
      live_inc_valid = 1'b1;
      live_dec_valid = single_dec_valid;
      live_dec_port = single_dec_port;
      recount_inc_port = single_inc_port;
      recount_dec_port = single_dec_port;
      if (|single_moved_bank) begin
        recount_inc_valid = new_visited || resident_visited;
        recount_dec_valid = new_visited && !resident_visited;
        recount_dec_port = single_moved[32 + W1_PORT_LSB +: PORT_BITS];
        if (!new_visited) begin
          recount_inc_port = single_moved[32 + W1_PORT_LSB +: PORT_BITS];
        end
      end else begin
        recount_inc_valid = new_visited;
        recount_dec_valid = single_dec_valid && new_visited;
      end
    end
  end

  // WRITE HISTORY
  fdb_write_history #(
    .DEPTH (HISTORY)
  ) u_history (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .write_taken       (write_taken),
    .write_bank        (write_bank),
    .write_row         (write_rows),
    .write_free        (write_free),
    .write_key_valid   (write_key_valid),
    .write_key         (write_key),
    .write_cancel      (sequencer_cancel),             // no write is granted while a command cancels
    .history_bank      (history_bank),
    .history_row       (history_row),
    .history_free      (history_free),
    .history_key_valid (history_key_valid),
    .history_key       (history_key),
    .history_cancel    (history_cancel)
  );

  // LEARN QUEUE
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      s5_hit_port[p] = s5_hit_entry[p][32 + W1_PORT_LSB +: PORT_BITS];
    end
  end

  fdb_learn_queue #(
    .HISTORY (HISTORY)
  ) u_learn_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s1_valid          (s1_valid),
    .s1_key            (s1_key),
    .s1_match          (queue_s1_match),
    .s5_learn          (s5_learn),
    .s5_move           (s5_move),
    .s5_key            (s5_key),
    .s5_port           (s5_port),
    .s5_rows           (s5_rows),
    .s5_free           (s5_free),
    .s5_hit_bank       (s5_hit_bank),
    .s5_hit_port       (s5_hit_port),
    .s5_pending        (relocation_s5_match),
    .s5_accepted       (s5_accepted),
    .s5_queue_full     (s5_queue_full),
    .write_key_taken   (command_key_written),
    .write_key         (command_key),
    .history_bank      (history_bank),
    .history_row       (history_row),
    .history_free      (history_free),
    .history_key_valid (history_key_valid),
    .history_key       (history_key),
    .history_cancel    (history_cancel),
    .port_ok           (port_ok),
    .port_wait         (port_wait),
    .limits_settling   (limits_settling),
    .event_inc_valid   (event_inc_valid),
    .event_inc_port    (event_inc_port),
    .event_dec_valid   (event_dec_valid),
    .event_dec_port    (event_dec_port),
    .pop                 (queue_pop),
    .skip                (queue_skip),
    .offer_move          (offer_move),
    .offer_key           (offer_key),
    .offer_port          (offer_port),
    .offer_rows          (offer_rows),
    .offer_free          (offer_free),
    .offer_bank          (offer_bank),
    .offer_old_port      (offer_old_port),
    .offer_write_want    (offer_write_want),
    .offer_relocate_want (offer_relocate_want),
    .offer_dead          (offer_dead)
  );

  assign s1_match = queue_s1_match | relocation_s1_match;

  // RELOCATIONS IN FLIGHT
  fdb_relocation #(
    .CONTEXTS (RELOCATIONS)
  ) u_relocation (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (relocation_start),
    .start_key         (offer_key),
    .start_port        (offer_port),
    .start_rows        (offer_rows),
    .room              (relocation_room),
    .s1_valid          (s1_valid),
    .s1_key            (s1_key),
    .s1_match          (relocation_s1_match),
    .s5_key            (s5_key),
    .s5_match          (relocation_s5_match),
    .snoop_bank        (history_bank[0]),
    .snoop_row         (history_row[0]),
    .snoop_cancel      (history_cancel),
    .snoop_key         (history_key[0]),
    .read_slot         (read_slot && !sequencer_read_valid),
    .read_valid        (relocation_read_valid),
    .read_row          (relocation_read_row),
    .read_data_valid   (read_data_valid),
    .read_free         (read_free),
    .read_movable      (read_movable),
    .read_select       (relocation_read_select),
    .read_bus          (read_bus),
    .hash_free         (!sequencer_hash_use),
    .hash_tag          (relocation_hash_tag),
    .tag_hash          (tag_hash),
    .port_ok           (port_ok),
    .port_wait         (port_wait),
    .limits_settling   (limits_settling),
    .event_inc_valid   (event_inc_valid),
    .event_inc_port    (event_inc_port),
    .event_dec_valid   (event_dec_valid),
    .event_dec_port    (event_dec_port),
    .held              (relocation_held),
    .written           (relocation_written),
    .taken_bank        (taken_bank),
    .taken_row         (single_rows),
    .taken_inc_valid   (taken_inc_valid),
    .taken_inc_port    (single_inc_port),
    .taken_dec_valid   (taken_dec_valid),
    .taken_dec_port    (single_dec_port),
    .offer_present     (relocation_offer_present),
    .offer_valid       (relocation_offer_valid),
    .offer_context     (relocation_offer_context),
    .offer_bank        (relocation_offer_bank),
    .offer_moved_bank  (relocation_offer_moved_bank),
    .offer_rows        (relocation_offer_rows),
    .offer_key         (relocation_offer_key),
    .offer_port        (relocation_offer_port),
    .offer_moved_entry (relocation_offer_moved_entry),
    .fail_count        (relocation_fail_count)
  );

  // REFRESH QUEUE
  fdb_refresh_queue #(
    .HISTORY (HISTORY)
  ) u_refresh_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .s5_refresh   (s5_refresh),
    .s5_rows      (s5_rows),
    .s5_hit_bank  (s5_hit_bank),
    .s5_hit_entry (s5_hit_entry),
    .history_bank (history_bank),
    .history_row  (history_row),
    .head_valid   (refresh_valid),
    .head_bank    (refresh_bank),
    .head_row     (refresh_row),
    .head_entry   (refresh_entry)
  );

  // ENGINE READS, the sequencer first
  assign read_valid = sequencer_read_valid || relocation_read_valid;
  assign read_row = sequencer_read_valid ? sequencer_read_row : relocation_read_row;

  // One read a cycle returns, so at most one of the two selects is set.
  assign read_select = sequencer_read_select | relocation_read_select;

  // SHARED HASH, the sequencer first
  assign hash_tag = sequencer_hash_use ? sequencer_hash_tag : relocation_hash_tag;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_hash
    fdb_hash #(
      .BANK (b)
    ) u_hash (
      .key ({hash_tag, {ROW_BITS{1'b0}}}),
      .row (tag_hash[b])
    );
  end

  // AGING AND COMMANDS
  fdb_sequencer u_sequencer (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .clearing              (clearing),
    .command_valid         (command_valid),
    .command               (command),
    .command_take          (command_take),
    .mgmt_in_reset         (mgmt_in_reset),
    .response_room         (response_room),
    .reset_event_pending   (reset_event_pending),
    .single_write_want     (offer_write_want || refresh_valid || relocation_offer_present),
    .single_write_taken    (single_write_taken),
    .single_pending        (single_valid),
    .busy                  (sequencer_busy),
    .scan_waiting          (scan_waiting),
    .hash_use              (sequencer_hash_use),
    .hash_tag              (sequencer_hash_tag),
    .tag_hash              (tag_hash),
    .read_slot             (read_slot),
    .read_valid            (sequencer_read_valid),
    .read_row              (sequencer_read_row),
    .read_free             (read_free),
    .read_select           (sequencer_read_select),
    .read_bus              (read_bus),
    .write_slot            (write_slot),
    .write_valid           (sequencer_write_valid),
    .write_bank            (sequencer_write_bank),
    .moved_bank            (sequencer_moved_bank),
    .write_row             (sequencer_write_row),
    .write_entry           (sequencer_write_entry),
    .moved_entry           (sequencer_moved_entry),
    .write_free            (sequencer_write_free),
    .write_key_valid       (sequencer_key_valid),
    .write_key             (sequencer_key),
    .cancel_valid          (sequencer_cancel),
    .command_key_written   (command_key_written),
    .command_key           (command_key),
    .live_dec_valid        (sequencer_live_dec_valid),
    .live_dec_port         (sequencer_live_dec_port),
    .recount_inc_valid     (sequencer_recount_inc_valid),
    .recount_inc_port      (sequencer_recount_inc_port),
    .recount_dec_valid     (sequencer_recount_dec_valid),
    .recount_dec_port      (sequencer_recount_dec_port),
    .recount_clear         (recount_clear),
    .recount_switch        (recount_switch),
    .recount_active        (recount_active),
    .scan_row              (scan_row),
    .set_port_valid        (set_port_valid),
    .set_port              (set_port),
    .set_authorized        (set_authorized),
    .set_limit             (set_limit),
    .read_port             (read_port),
    .read_authorized       (read_authorized),
    .read_limit            (read_limit),
    .read_count            (read_count),
    .learn_drops           (learn_drops),
    .trap_drops            (trap_drops),
    .parity_errors         (parity_errors),
    .relocation_fails      (relocation_fails),
    .parity_error_event    (parity_error_event),
    .response_load         (response_load),
    .response_wait         (response_wait),
    .response              (response)
  );

  // PORT TABLE
  fdb_port_table u_port_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .set_valid         (set_port_valid),
    .set_port          (set_port),
    .set_authorized    (set_authorized),
    .set_limit         (set_limit),
    .live_inc_valid    (live_inc_valid),
    .live_inc_port     (live_inc_port),
    .live_dec_valid    (live_dec_valid),
    .live_dec_port     (live_dec_port),
    .recount_inc_valid (recount_inc_valid),
    .recount_inc_port  (recount_inc_port),
    .recount_dec_valid (recount_dec_valid),
    .recount_dec_port  (recount_dec_port),
    .recount_clear     (recount_clear),
    .recount_switch    (recount_switch),
    .port_authorized   (port_authorized),
    .port_at_limit     (port_at_limit),
    .limits_settling   (limits_settling),
    .count_pending     (count_pending),
    .event_inc_valid   (event_inc_valid),
    .event_inc_port    (event_inc_port),
    .event_dec_valid   (event_dec_valid),
    .event_dec_port    (event_dec_port),
    .read_port         (read_port),
    .read_authorized   (read_authorized),
    .read_limit        (read_limit),
    .read_count        (read_count)
  );

  // MESSAGE ROOM
  // message_free does not yet count the message in the output register, so that one is
  // taken off before the room is judged.
  assign response_room = message_free > {2'b00, message_push};
  assign trap_room = message_free >= (3'd2 + {2'b00, message_push});

  // MESSAGE CHOICE: response, then the reset event, then one trap with pipe 0 first
  assign reset_event_load = reset_event_pending && !clearing && response_room && !response_load;
  assign trap_load = (|s5_trap) && trap_room && !response_load && !reset_event_load;
  assign trap_pipe = !s5_trap[0];
  assign message_load = response_load || reset_event_load || trap_load;

  always_comb begin
    logic [MESSAGE_BYTES-1:0][7:0] bytes;
    logic [KEY_BITS-1:0]           key;
    key = s5_key[trap_pipe];
    bytes = '0;
    bytes[0] = 8'h40 + 8'(s5_port[trap_pipe]);
    bytes[1] = {s5_trap_secure[trap_pipe], 3'b000, key[59:56]};
    bytes[2] = key[55:48];
    for (int i = 0; i < 6; i++) begin
      bytes[3 + i] = key[47 - 8 * i -: 8];
    end
    trap_message.length = 4'd9;
    trap_message.bytes = bytes;
  end

  // The data are chosen by what waits, not by what is loaded, so that the late FIFO room
  // reaches only the load enable. Whenever a response or the reset event waits and has no
  // room, no trap has room either.
  always_comb begin
    message_next = trap_message;
    if (response_wait) begin
      message_next = response;
    end else if (reset_event_pending && !clearing) begin
      message_next = '0;
      message_next.length = 4'd2;
      message_next.bytes[7:0] = 8'h7f;
    end
  end

  fdb_clock_gate u_message_gate (
    .clk     (clk),
    .enable  (message_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (message_clk)
  );

  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      message <= '0;
    end else begin
      message <= message_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      message_push <= 1'b0;
      reset_event_pending <= 1'b1;
    end else begin
      message_push <= message_load;
      if (reset_event_load) begin
        reset_event_pending <= 1'b0;
      end
    end
  end

  // ERROR COUNTERS, saturating
  // Every event is registered before it is counted, because most of them come late in the cycle.
  assign trap_drop_count = 2'(s5_trap[0]) + 2'(s5_trap[1]) - 2'(trap_load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_drop_events <= '0;
      trap_drop_events <= '0;
      parity_error_q <= 1'b0;
      relocation_fail_q <= '0;
      learn_drops <= '0;
      trap_drops <= '0;
      parity_errors <= '0;
      relocation_fails <= '0;
    end else begin
      learn_drop_events <= 2'(s5_queue_full[0]) + 2'(s5_queue_full[1]);
      trap_drop_events <= trap_drop_count;
      parity_error_q <= parity_error_event;
      relocation_fail_q <= relocation_fail_count;
      learn_drops <= saturate(learn_drops, 3'(learn_drop_events));
      trap_drops <= saturate(trap_drops, 3'(trap_drop_events));
      parity_errors <= saturate(parity_errors, 3'(parity_error_q));
      relocation_fails <= saturate(relocation_fails, relocation_fail_q);
    end
  end

  function automatic logic [15:0] saturate(input logic [15:0] value, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + {14'd0, increment};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

endmodule

