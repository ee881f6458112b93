// Aging visits and configuration commands, one at a time and alone among the writes.
module fdb_sequencer
  import fdb_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 clearing,

  // START REQUESTS
  input  logic                                 command_valid,
  input  command_t                             command,
  output logic                                 command_take,
  input  logic                                 mgmt_in_reset,
  input  logic                                 response_room,      // the response FIFO takes one more message
  input  logic                                 reset_event_pending,
  input  logic                                 single_write_want,  // learn, move, relocation or refresh waiting for a slot
  input  logic                                 single_write_taken,
  input  logic                                 single_pending,     // a chosen single write waits for its slot
  output logic                                 busy,               // no single write in this cycle
  output logic                                 scan_waiting,       // an aging visit waits for the single writes to stop

  // HASH, shared with the relocations
  output logic                                 hash_use,
  output logic [TAG_BITS-1:0]                  hash_tag,
  input  logic [NUM_BANKS-1:0][ROW_BITS-1:0]   tag_hash,

  // TABLE READ
  input  logic                                 read_slot,
  output logic                                 read_valid,
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   read_row,
  input  logic [NUM_BANKS-1:0]                 read_free,          // S4
  output logic [NUM_BANKS-1:0]                 read_select,        // S5, the bank that drives the bus
  input  logic [63:0]                          read_bus,           // S5

  // TABLE WRITE
  input  logic                                 write_slot,
  output logic                                 write_valid,
  output logic [NUM_BANKS-1:0]                 write_bank,
  output logic [NUM_BANKS-1:0]                 moved_bank,         // bank that takes moved_entry
  output logic [NUM_BANKS-1:0][ROW_BITS-1:0]   write_row,
  output logic [63:0]                          write_entry,
  output logic [63:0]                          moved_entry,
  output logic [NUM_BANKS-1:0]                 write_free,
  output logic                                 write_key_valid,
  output logic [KEY_BITS-1:0]                  write_key,
  output logic                                 cancel_valid,       // an add that found no room still cancels
  output logic                                 command_key_written, // an add writes command_key in this slot
  output logic [KEY_BITS-1:0]                  command_key,

  // COUNT EVENTS
  output logic                                 live_dec_valid,
  output logic [PORT_BITS-1:0]                 live_dec_port,
  output logic                                 recount_inc_valid,
  output logic [PORT_BITS-1:0]                 recount_inc_port,
  output logic                                 recount_dec_valid,
  output logic [PORT_BITS-1:0]                 recount_dec_port,
  output logic                                 recount_clear,
  output logic                                 recount_switch,
  output logic                                 recount_active,
  output logic [ROW_BITS-1:0]                  scan_row,           // next row of the scanner

  // SETTINGS
  output logic                                 set_port_valid,
  output logic [PORT_BITS-1:0]                 set_port,
  output logic                                 set_authorized,
  output logic [COUNT_BITS-1:0]                set_limit,
  output logic [PORT_BITS-1:0]                 read_port,
  input  logic                                 read_authorized,
  input  logic [COUNT_BITS-1:0]                read_limit,
  input  logic [COUNT_BITS-1:0]                read_count,

  // ERROR COUNTERS
  input  logic [15:0]                          learn_drops,
  input  logic [15:0]                          trap_drops,
  input  logic [15:0]                          parity_errors,
  input  logic [15:0]                          relocation_fails,
  output logic                                 parity_error_event,

  // RESPONSE
  output logic                                 response_load,
  output logic                                 response_wait,      // a response waits for room
  output message_t                             response
);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_READ,
    STATE_WAIT,
    STATE_EVALUATE,
    STATE_VICTIM,
    STATE_VICTIM_READ,
    STATE_VICTIM_WAIT,
    STATE_PLACE,
    STATE_WRITE,
    STATE_COUNT,
    STATE_RESPOND
  } state_t;

  typedef enum logic {
    KIND_SCAN,
    KIND_COMMAND
  } kind_t;

  typedef enum logic [1:0] {
    WRITE_RELOCATE,
    WRITE_NEW,
    WRITE_ZERO,
    WRITE_RAW
  } write_kind_t;

  localparam logic [23:0] AGE_TICK_DEFAULT = 24'd6540000;
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);

  state_t      state;
  kind_t       kind;
  write_kind_t write_kind;

  // OPERATION STATE
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] op_rows;
  logic [NUM_BANKS-1:0][63:0]         entry_reg;
  logic [BANK_BITS-1:0]               victim_bank;
  logic [63:0]                        victim_entry;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] victim_rows;
  logic [BANK_BITS-1:0]               place_bank;
  logic                               old_dynamic;
  logic [PORT_BITS-1:0]               old_port;
  logic [7:0]                         status;
  logic [PORT_BITS-1:0]               response_port;      // port of a read port command
  command_t                           command_reg;
  logic                               discard;
  logic [BANK_BITS-1:0]               rotate;
  logic [3:0]                         read_pipe;          // own reads in S2 to S5
  logic [3:0]                         read_pipe_data;     // and whether they take an entry
  logic [3:0][BANK_BITS-1:0]          read_pipe_bank;
  logic [BANK_BITS-1:0]               read_bank;          // bank of the next read
  logic [BANK_BITS-1:0]               read_final;         // bank of the last read
  logic [NUM_BANKS-1:0]               place_free;         // free flags of the resident's rows
  logic [NUM_BANKS-1:0]               captured;           // banks of the visit read so far
  logic [BANK_BITS-1:0]               count_index;
  logic                               count_write;
  logic                               count_step;
  logic                               recount_found;      // the counted bank needs a recount

  // SCANNER STATE
  logic [23:0]                        age_tick;
  logic [23:0]                        tick;
  logic                               tick_fire;
  logic                               scan_due;
  logic [ROW_BITS-1:0]                scan_ptr;
  logic                               recount_pending;
  logic                               scan_turn;

  // DECODED COMMAND
  logic [7:0]                         opcode;
  logic [7:0]                         sequence_tag;
  logic                               command_bad;
  logic [PORT_BITS-1:0]               command_port;
  logic                               command_secure;
  logic [BANK_BITS-1:0]               command_bank;
  logic [ROW_BITS-1:0]                command_row;
  logic [63:0]                        raw_entry;
  logic                               command_authorized;
  logic [COUNT_BITS-1:0]              command_limit;
  logic [23:0]                        command_age_tick;

  // PER-BANK VIEW OF THE CAPTURED ROWS
  logic [NUM_BANKS-1:0][TAG_BITS-1:0] stored_tag;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0] stored_port;
  logic [NUM_BANKS-1:0]               stored_static;
  logic [NUM_BANKS-1:0]               stored_free;
  logic [NUM_BANKS-1:0]               stored_live;
  logic                               bus_static;
  logic                               bus_free;
  logic                               bus_live;
  logic [NUM_BANKS-1:0]               hit;

  logic [NUM_BANKS-1:0]               scan_changed;
  logic [NUM_BANKS-1:0][63:0]         scan_entry;
  logic [NUM_BANKS-1:0]               scan_removed;
  logic [NUM_BANKS-1:0]               scan_bad;
  logic [NUM_BANKS-1:0]               scan_return;
  logic [NUM_BANKS-1:0]               scan_survivor;
  logic [NUM_BANKS-1:0]               scan_recount_needed;
  logic [NUM_BANKS-1:0][PORT_BITS-1:0] scan_port;

  // CHOICES
  logic                               free_found;
  logic [BANK_BITS-1:0]               free_bank;
  logic                               hit_found;
  logic [BANK_BITS-1:0]               hit_bank;
  logic                               hit_static;
  logic [PORT_BITS-1:0]               hit_port;
  logic                               victim_found;
  logic [BANK_BITS-1:0]               victim_choice;
  logic                               place_found;
  logic [BANK_BITS-1:0]               place_choice;
  logic [BANK_BITS-1:0]               rotate_next;

  // NEW ENTRY
  logic [63:0]                        new_entry;

  // HASH
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] command_rows;
  logic [NUM_BANKS-1:0][ROW_BITS-1:0] victim_rows_next;
  logic [ROW_BITS-1:0]                victim_low;

  // CONTROL
  logic                               idle;
  logic                               start_command;
  logic                               start_scan;
  logic                               scan_choice;
  logic                               read_done;
  logic                               write_taken;
  logic                               discard_now;
  logic                               capture;
  logic                               last_capture;
  logic                               victim_load;
  logic                               relocating;
  logic                               victim_clk;
  logic                               command_clk;
  logic                               age_tick_clk;
  logic                               age_tick_load;
  logic                               age_tick_loaded;

  // START
  assign idle = state == STATE_IDLE;
  assign start_command = idle && !clearing && command_valid && !mgmt_in_reset && response_room && !reset_event_pending;
  assign scan_choice = scan_due && (scan_turn || !single_write_want);
  assign start_scan = idle && !single_pending && !clearing && !start_command && scan_choice;
  assign command_take = start_command;

  // A due visit in its turn stops new single writes, so that the one waiting drains and the
  // visit starts. Out of its turn it starts only when no single write is wanted, so busy needs
  // no term for it.
  assign scan_waiting = idle && !clearing && scan_due && scan_turn;
  assign busy = !idle || start_command;

  // COMMAND REGISTER
  fdb_clock_gate u_command_gate (
    .clk     (clk),
    .enable  (start_command || !rst_n),
    .scan_en (scan_en),
    .gclk    (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_reg <= '0;
    end else begin
      command_reg <= command;
    end
  end

  fdb_command_decode u_decode (
    .command      (command_reg),
    .opcode       (opcode),
    .sequence_tag (sequence_tag),
    .bad          (command_bad),
    .key          (command_key),
    .port         (command_port),
    .secure       (command_secure),
    .bank         (command_bank),
    .row          (command_row),
    .raw_entry    (raw_entry),
    .authorized   (command_authorized),
    .limit        (command_limit),
    .age_tick     (command_age_tick)
  );

  // HASH OF THE COMMAND KEY OR THE VICTIM TAG
  assign hash_use = (state == STATE_DECODE) || (state == STATE_VICTIM);
  assign hash_tag = (state == STATE_VICTIM) ? {victim_entry[32 +: W1_TAG_BITS], victim_entry[W0_TAG_BITS-1:0]} : command_key[KEY_BITS-1:ROW_BITS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_rows
    assign command_rows[b] = command_key[ROW_BITS-1:0] ^ tag_hash[b];
  end

  // The victim's mac[8:0] is its row xor its own bank's hash, and its rows in the other
  // banks follow from that.
  always_comb begin
    victim_low = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (victim_bank == BANK_BITS'(b)) begin
        victim_low = op_rows[b] ^ tag_hash[b];
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      victim_rows_next[b] = victim_low ^ tag_hash[b];
    end
  end

  // CAPTURED ROWS
  // The parity of every captured row is checked before its register, so that the choices
  // of the next cycle start from flops.
  fdb_entry_check u_check (
    .entry     (read_bus),
    .is_static (bus_static),
    .free      (bus_free),
    .live      (bus_live)
  );

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic        entry_clk;
    logic [63:0] entry_q;
    logic        static_q;
    logic        free_q;
    logic        live_q;

    fdb_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  ((capture && (read_pipe_bank[3] == BANK_BITS'(b))) || !rst_n),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
        static_q <= 1'b0;
        free_q <= 1'b0;
        live_q <= 1'b0;
      end else begin
        entry_q <= read_bus;
        static_q <= bus_static;
        free_q <= bus_free;
        live_q <= bus_live;
      end
    end

    assign entry_reg[b] = entry_q;
    assign stored_static[b] = static_q;
    assign stored_free[b] = free_q;
    assign stored_live[b] = live_q;

    assign stored_tag[b] = {entry_reg[b][32 +: W1_TAG_BITS], entry_reg[b][W0_TAG_BITS-1:0]};
    assign stored_port[b] = entry_reg[b][32 + W1_PORT_LSB +: PORT_BITS];

    assign hit[b] = stored_live[b] && (stored_tag[b] == command_key[KEY_BITS-1:ROW_BITS]);

    fdb_scan_update u_scan (
      .entry          (entry_reg[b]),
      .changed        (scan_changed[b]),
      .new_entry      (scan_entry[b]),
      .removed        (scan_removed[b]),
      .bad_parity     (scan_bad[b]),
      .count_return   (scan_return[b]),
      .survivor       (scan_survivor[b]),
      .recount_needed (scan_recount_needed[b]),
      .port           (scan_port[b])
    );
  end

  // LEFTMOST FREE, LEFTMOST HIT, VICTIM FROM THE ROTATING BANK, VICTIM'S NEW BANK
  always_comb begin
    free_found = 1'b0;
    free_bank = '0;
    hit_found = 1'b0;
    hit_bank = '0;
    hit_static = 1'b0;
    hit_port = '0;
    place_found = 1'b0;
    place_choice = '0;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (stored_free[b]) begin
        free_found = 1'b1;
        free_bank = BANK_BITS'(b);
      end
      if (hit[b]) begin
        hit_found = 1'b1;
        hit_bank = BANK_BITS'(b);
        hit_static = stored_static[b];
        hit_port = stored_port[b];
      end
      if (place_free[b] && (victim_bank != BANK_BITS'(b))) begin
        place_found = 1'b1;
        place_choice = BANK_BITS'(b);
      end
    end

    // first dynamic resident at or after the rotating bank, one encoder per start bank
    victim_found = |(stored_live & ~stored_static);
    victim_choice = '0;
    for (int r = 0; r < NUM_BANKS; r++) begin
      if (rotate == BANK_BITS'(r)) begin
        for (int k = NUM_BANKS - 1; k >= 0; k--) begin
          if (stored_live[(r + k) % NUM_BANKS] && !stored_static[(r + k) % NUM_BANKS]) begin
            victim_choice = BANK_BITS'((r + k) % NUM_BANKS);
          end
        end
      end
    end

    rotate_next = rotate + 1'b1;
    if (rotate == BANK_BITS'(NUM_BANKS - 1)) begin
      rotate_next = '0;
    end
  end

  // NEW ENTRY OF AN ADD
  fdb_entry_make u_make (
    .tag       (command_key[KEY_BITS-1:ROW_BITS]),
    .port      (command_port),
    .is_static (1'b1),
    .secure    (command_secure),
    .entry     (new_entry)
  );

  // READS, ONE BANK'S ENTRY EACH
  // Every read reads the rows of all banks. The entry of the read's bank comes back on the bus in
  // S5, and the free flags of all banks in S4, which the resident's read alone uses.
  assign read_valid = (state == STATE_READ) || (state == STATE_VICTIM_READ);
  assign read_row = (state == STATE_VICTIM_READ) ? victim_rows : op_rows;
  assign capture = read_pipe[3] && read_pipe_data[3];
  assign last_capture = capture && (read_pipe[2:0] == '0) && (state == STATE_WAIT);
  assign read_done = read_pipe[2] && (state == STATE_VICTIM_WAIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
      read_pipe_data <= '0;
      read_pipe_bank <= '0;
      read_select <= '0;
    end else begin
      read_pipe <= {read_pipe[2:0], read_valid && read_slot};
      read_pipe_data <= {read_pipe_data[2:0], state == STATE_READ};
      read_pipe_bank <= {read_pipe_bank[2:0], read_bank};
      for (int b = 0; b < NUM_BANKS; b++) begin
        read_select[b] <= read_pipe[2] && read_pipe_data[2] && (read_pipe_bank[2] == BANK_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_free <= '0;
    end else if (read_done) begin
      place_free <= read_free;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= '0;
    end else if (idle) begin
      captured <= '0;
    end else if (capture) begin
      captured[read_pipe_bank[3]] <= 1'b1;
    end
  end

  // WRITE
  // The scanner counts each bank as soon as its entry is in, and writes a changed one in a slot of
  // its own while it counts it.
  assign count_write = (state == STATE_COUNT) && captured[count_index] && scan_changed[count_index];
  assign count_step = (state == STATE_COUNT) && captured[count_index] && (!scan_changed[count_index] || write_slot);
  assign recount_found = scan_recount_needed[count_index] && !recount_active;
  assign moved_entry = victim_entry;

  always_comb begin
    write_valid = 1'b0;
    write_bank = '0;
    moved_bank = '0;
    write_row = op_rows;
    write_entry = '0;
    write_free = '0;
    write_key_valid = 1'b0;
    if (count_write) begin
      write_valid = 1'b1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (count_index == BANK_BITS'(b)) begin
          write_bank[b] = 1'b1;
          write_entry = scan_entry[b];
          write_free[b] = scan_removed[b];
        end
      end
    end
    if (state == STATE_WRITE) begin
      write_valid = 1'b1;
      case (write_kind)
        WRITE_RELOCATE: begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            if (victim_bank == BANK_BITS'(b)) begin
              write_bank[b] = 1'b1;
            end
            if (place_bank == BANK_BITS'(b)) begin
              write_bank[b] = 1'b1;
              moved_bank[b] = 1'b1;
              write_row[b] = victim_rows[b];
            end
          end
          write_entry = new_entry;
          write_key_valid = 1'b1;
        end
        WRITE_NEW: begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            write_bank[b] = place_bank == BANK_BITS'(b);
          end
          write_entry = new_entry;
          write_key_valid = 1'b1;
        end
        WRITE_ZERO: begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            write_bank[b] = place_bank == BANK_BITS'(b);
          end
          write_free = '1;
        end
        default: begin
          for (int b = 0; b < NUM_BANKS; b++) begin
            write_bank[b] = command_bank == BANK_BITS'(b);
            write_row[b] = command_row;
            write_free[b] = !raw_entry[32 + W1_VALID] && !(^raw_entry[31:0]) && !(^raw_entry[63:32]);
          end
          write_entry = raw_entry;
        end
      endcase
    end
  end

  assign write_key = command_key;
  assign command_key_written = write_valid && write_key_valid && write_slot;
  assign write_taken = write_valid && write_slot;

  // COUNT EVENTS
  // An add leaves a static entry, which no count holds. A write in a row that the recount has
  // already passed is applied to the recount too, and there a relocation counts as a removal
  // from the resident's old row and an insertion in its new one.
  always_comb begin
    logic [ROW_BITS-1:0] new_row;
    logic [ROW_BITS-1:0] moved_row;
    logic                new_visited;
    logic                moved_visited;
    new_row = '0;
    moved_row = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (victim_bank == BANK_BITS'(b) && (write_kind == WRITE_RELOCATE)) begin
        new_row = op_rows[b];
      end
      if (place_bank == BANK_BITS'(b)) begin
        moved_row = victim_rows[b];
        if (write_kind != WRITE_RELOCATE) begin
          new_row = op_rows[b];
        end
      end
    end
    new_visited = recount_active && (new_row < scan_ptr);
    moved_visited = recount_active && (moved_row < scan_ptr);

    live_dec_valid = 1'b0;
    live_dec_port = old_port;
    recount_inc_valid = 1'b0;
    recount_inc_port = victim_entry[32 + W1_PORT_LSB +: PORT_BITS];
    recount_dec_valid = 1'b0;
    recount_dec_port = old_port;
    parity_error_event = 1'b0;

    if ((state == STATE_WRITE) && write_taken) begin
      case (write_kind)
        WRITE_RELOCATE: begin
          recount_inc_valid = !new_visited && moved_visited;
          recount_dec_valid = new_visited && !moved_visited;
          recount_dec_port = victim_entry[32 + W1_PORT_LSB +: PORT_BITS];
        end
        WRITE_NEW, WRITE_ZERO: begin
          live_dec_valid = old_dynamic;
          recount_dec_valid = old_dynamic && new_visited;
        end
        default: begin
        end
      endcase
    end

    if (count_step) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (count_index == BANK_BITS'(b)) begin
          live_dec_valid = scan_return[b];
          live_dec_port = scan_port[b];
          recount_inc_valid = recount_active && scan_survivor[b];
          recount_inc_port = scan_port[b];
          parity_error_event = scan_bad[b];
        end
      end
    end
  end

  // SETTINGS FROM COMMANDS
  assign set_port_valid = (state == STATE_DECODE) && !command_bad && (opcode == OP_SET_PORT);
  assign set_port = command_port;
  assign set_authorized = command_authorized;
  assign set_limit = command_limit;
  assign read_port = response_port;
  assign age_tick_load = (state == STATE_DECODE) && !command_bad && (opcode == OP_SET_AGING);

  fdb_clock_gate u_age_tick_gate (
    .clk     (clk),
    .enable  (age_tick_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (age_tick_clk)
  );

  always_ff @(posedge age_tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_tick <= AGE_TICK_DEFAULT;
    end else begin
      age_tick <= command_age_tick;
    end
  end

  // SCAN TIMER
  // The timer counts down from age_tick to 1 in two halves, so that no carry runs through
  // all 24 bits in one cycle.
  assign tick_fire = !clearing && (age_tick != '0) && (tick[23:12] == '0) && (tick[11:0] == 12'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= '0;
      scan_due <= 1'b0;
      age_tick_loaded <= 1'b0;
    end else begin
      age_tick_loaded <= age_tick_load;
      if (clearing || age_tick_loaded || (age_tick == '0) || tick_fire) begin
        tick <= age_tick;
      end else if (tick[11:0] == '0) begin
        tick[23:12] <= tick[23:12] - 12'd1;
        tick[11:0] <= '1;
      end else begin
        tick[11:0] <= tick[11:0] - 12'd1;
      end
      scan_due <= (scan_due && !start_scan && (age_tick != '0)) || tick_fire;
    end
  end

  assign scan_row = scan_ptr;

  // VICTIM REGISTERS
  assign relocating = (kind == KIND_COMMAND) && (opcode == OP_ADD) && !hit_found;
  assign victim_load = ((state == STATE_EVALUATE) && relocating && !free_found && victim_found) || (state == STATE_VICTIM);

  fdb_clock_gate u_victim_gate (
    .clk     (clk),
    .enable  (victim_load || !rst_n),
    .scan_en (scan_en),
    .gclk    (victim_clk)
  );

  always_ff @(posedge victim_clk or negedge rst_n) begin
    if (!rst_n) begin
      victim_entry <= '0;
      victim_rows <= '0;
    end else if (state == STATE_VICTIM) begin
      victim_rows <= victim_rows_next;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (victim_choice == BANK_BITS'(b)) begin
          victim_entry <= entry_reg[b];
        end
      end
    end
  end

  // RESPONSE
  assign discard_now = discard || mgmt_in_reset;
  assign response_wait = (state == STATE_RESPOND) && !discard_now;
  assign response_load = response_wait && response_room;

  always_comb begin
    logic [MESSAGE_BYTES-1:0][7:0] bytes;
    logic [63:0]                   location_entry;
    logic [ROW_BITS-1:0]           hit_row;
    location_entry = '0;
    hit_row = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (place_bank == BANK_BITS'(b)) begin
        location_entry = entry_reg[b];
        hit_row = op_rows[b];
      end
    end

    bytes = '0;
    bytes[0] = 8'h80 | opcode;
    bytes[1] = sequence_tag;
    bytes[2] = status;
    response.length = 4'd3;
    if (status == STATUS_OK) begin
      case (opcode)
        OP_READ_KEY: begin
          response.length = 4'd8;
          bytes[3] = 8'(place_bank);
          bytes[4] = 8'(hit_row[ROW_BITS-1:8]);
          bytes[5] = hit_row[7:0];
          bytes[6] = 8'(location_entry[32 + W1_PORT_LSB +: PORT_BITS]);
          bytes[7] = {3'b000, location_entry[32 + W1_AGE_LSB +: 3], location_entry[32 + W1_SECURE], location_entry[32 + W1_STATIC]};
        end
        OP_READ_LOC: begin
          response.length = 4'd11;
          for (int i = 0; i < 8; i++) begin
            bytes[3 + i] = location_entry[63 - 8 * i -: 8];
          end
        end
        OP_READ_PORT: begin
          response.length = 4'd8;
          bytes[3] = 8'(read_authorized);
          bytes[4] = 8'(read_limit[COUNT_BITS-1:8]);
          bytes[5] = read_limit[7:0];
          bytes[6] = 8'(read_count[COUNT_BITS-1:8]);
          bytes[7] = read_count[7:0];
        end
        OP_READ_COUNTERS: begin
          response.length = 4'd11;
          bytes[3] = learn_drops[15:8];
          bytes[4] = learn_drops[7:0];
          bytes[5] = trap_drops[15:8];
          bytes[6] = trap_drops[7:0];
          bytes[7] = parity_errors[15:8];
          bytes[8] = parity_errors[7:0];
          bytes[9] = relocation_fails[15:8];
          bytes[10] = relocation_fails[7:0];
        end
        default: begin
        end
      endcase
    end
    response.bytes = bytes;
  end

  // SEQUENCE
  // An add that finds no room still cancels a pending learn of its key.
  always_comb begin
    cancel_valid = 1'b0;
    recount_clear = 1'b0;
    recount_switch = 1'b0;
    if ((state == STATE_PLACE) && !place_found) begin
      cancel_valid = 1'b1;
    end
    if ((state == STATE_EVALUATE) && (kind == KIND_COMMAND) && (opcode == OP_ADD) && !hit_found && !free_found && !victim_found) begin
      cancel_valid = 1'b1;
    end
    if (count_step && (count_index == BANK_BITS'(NUM_BANKS - 1)) && (scan_ptr == LAST_ROW)) begin
      recount_switch = recount_active;
      recount_clear = recount_pending || recount_found;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      kind <= KIND_SCAN;
      write_kind <= WRITE_NEW;
      op_rows <= '0;
      read_bank <= '0;
      read_final <= '0;
      place_bank <= '0;
      victim_bank <= '0;
      old_dynamic <= 1'b0;
      old_port <= '0;
      status <= STATUS_OK;
      response_port <= '0;
      discard <= 1'b0;
      rotate <= '0;
      count_index <= '0;
      scan_ptr <= '0;
      recount_pending <= 1'b0;
      recount_active <= 1'b0;
      scan_turn <= 1'b1;
    end else begin
      if (mgmt_in_reset && (kind == KIND_COMMAND)) begin
        discard <= 1'b1;
      end
      if (single_write_taken) begin
        scan_turn <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          // rows of the visit that may start, whatever the command decides
          op_rows <= {NUM_BANKS{scan_ptr}};
          count_index <= '0;
          read_bank <= '0;
          read_final <= BANK_BITS'(NUM_BANKS - 1);
          if (start_command) begin
            state <= STATE_DECODE;
            kind <= KIND_COMMAND;
            discard <= 1'b0;
          end else if (start_scan) begin
            state <= STATE_READ;
            kind <= KIND_SCAN;
            scan_turn <= 1'b0;
          end
        end

        STATE_DECODE: begin
          status <= STATUS_OK;
          response_port <= command_port;
          state <= STATE_RESPOND;
          if (command_bad) begin
            status <= STATUS_BAD_COMMAND;
          end else begin
            case (opcode)
              OP_ADD, OP_DELETE, OP_READ_KEY: begin
                op_rows <= command_rows;
                state <= STATE_READ;
              end
              OP_READ_LOC: begin
                op_rows <= {NUM_BANKS{command_row}};
                place_bank <= command_bank;
                read_bank <= command_bank;
                read_final <= command_bank;
                state <= STATE_READ;
              end
              OP_WRITE_RAW: begin
                write_kind <= WRITE_RAW;
                state <= STATE_WRITE;
              end
              default: begin
              end
            endcase
          end
        end

        STATE_READ: begin
          if (read_slot) begin
            read_bank <= read_bank + 1'b1;
            if (read_bank == read_final) begin
              state <= (kind == KIND_SCAN) ? STATE_COUNT : STATE_WAIT;
            end
          end
        end

        STATE_WAIT: begin
          if (last_capture) begin
            state <= STATE_EVALUATE;
          end
        end

        STATE_EVALUATE: begin
          // Only commands come here, because a visit counts each bank as its entry arrives.
          state <= STATE_RESPOND;
          case (opcode)
            OP_READ_KEY: begin
              place_bank <= hit_bank;
              status <= hit_found ? STATUS_OK : STATUS_NOT_FOUND;
            end
            OP_DELETE: begin
              place_bank <= hit_bank;
              old_dynamic <= !hit_static;
              old_port <= hit_port;
              write_kind <= WRITE_ZERO;
              status <= hit_found ? STATUS_OK : STATUS_NOT_FOUND;
              if (hit_found) begin
                state <= STATE_WRITE;
              end
            end
            OP_ADD: begin
              if (hit_found) begin
                place_bank <= hit_bank;
                old_dynamic <= !hit_static;
                old_port <= hit_port;
                write_kind <= WRITE_NEW;
                state <= STATE_WRITE;
              end else if (free_found) begin
                place_bank <= free_bank;
                old_dynamic <= 1'b0;
                write_kind <= WRITE_NEW;
                state <= STATE_WRITE;
              end else begin
                rotate <= rotate_next;
                victim_bank <= victim_choice;
                status <= STATUS_TABLE_FULL;
                if (victim_found) begin
                  state <= STATE_VICTIM;
                end
              end
            end
            default: begin
            end
          endcase
        end

        STATE_VICTIM: begin
          state <= STATE_VICTIM_READ;
        end

        STATE_VICTIM_READ: begin
          if (read_slot) begin
            state <= STATE_VICTIM_WAIT;
          end
        end

        STATE_VICTIM_WAIT: begin
          if (read_done) begin
            state <= STATE_PLACE;
          end
        end

        STATE_PLACE: begin
          if (place_found) begin
            place_bank <= place_choice;
            old_dynamic <= 1'b0;
            status <= STATUS_OK;
            write_kind <= WRITE_RELOCATE;
            state <= STATE_WRITE;
          end else begin
            state <= STATE_RESPOND;
          end
        end

        STATE_WRITE: begin
          if (write_slot) begin
            state <= STATE_RESPOND;
          end
        end

        STATE_COUNT: begin
          if (count_step) begin
            count_index <= count_index + 1'b1;
            if (recount_found) begin
              recount_pending <= 1'b1;
            end
          end
          if (count_step && (count_index == BANK_BITS'(NUM_BANKS - 1))) begin
            state <= STATE_IDLE;
            scan_ptr <= scan_ptr + 1'b1;
            if (scan_ptr == LAST_ROW) begin
              recount_active <= recount_pending || recount_found;
              recount_pending <= 1'b0;
            end
          end
        end

        STATE_RESPOND: begin
          if (discard_now || response_room) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
