package fdb_model_pkg;

  import fdb_pkg::*;
  import fdb_hash_pkg::*;

  typedef logic [59:0] key_t;                     // {vid, mac}
  typedef logic [7:0] byte_queue_t[$];
  typedef logic [59:0] key_queue_t[$];

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  localparam int MAX_ENTRIES = NUM_BANKS * ROWS;

  // Lookups and writes may wait this long for a write slot before the model treats them as late.
  localparam longint COMMIT_SLACK = 4096;

  // A row visit ends this long after its age_tick at most, with write slots free.
  localparam longint VISIT_CYCLES = 64;

  // RESULT WORD
  typedef struct packed {
    logic [2:0] bank;
    logic [8:0] row;
    logic [2:0] reason;
    logic [2:0] action;
    logic       hit;
    logic [4:0] port;
  } result_t;

  // KEY, HASH AND ENTRY
  function automatic logic [50:0] tag_of(key_t key);
    return key[59:9];
  endfunction

  function automatic logic [8:0] hash_fold(logic [50:0] tag, int bank);
    logic [8:0] fold;
    for (int i = 0; i < 9; i++)
      fold[i] = ^(tag & HASH_ROWS[bank][i]);
    return fold;
  endfunction

  function automatic logic [8:0] row_of(key_t key, int bank);
    return key[8:0] ^ hash_fold(tag_of(key), bank);
  endfunction

  function automatic key_t key_at(logic [50:0] tag, int bank, logic [8:0] row);
    return {tag, row ^ hash_fold(tag, bank)};
  endfunction

  // a key whose row in the given bank is the given row
  function automatic key_t key_for_row(logic [50:0] tag, int bank, logic [8:0] row);
    return key_at(tag, bank, row);
  endfunction

  function automatic logic [63:0] make_entry(key_t key, logic [4:0] port, bit valid, bit is_static,
                                             bit secure, logic [2:0] age);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [50:0] tag;
    tag = tag_of(key);
    word0 = {1'b0, tag[30:0]};
    word1 = {1'b0, age, secure, is_static, valid, port, tag[50:31]};
    word0[31] = ^word0[30:0];
    word1[31] = ^word1[30:0];
    return {word1, word0};
  endfunction

  function automatic bit parity_good(logic [63:0] entry);
    return (^entry[31:0] == 1'b0) && (^entry[63:32] == 1'b0);
  endfunction

  function automatic string key_text(key_t key);
    return $sformatf("vid %03h mac %012h", key[59:48], key[47:0]);
  endfunction

  function automatic string result_text(logic [23:0] word);
    result_t r;
    string actions[8];
    r = word;
    actions = '{"none", "flood", "learn", "trap", "drop", "action5", "action6", "action7"};
    return $sformatf("%06h(port %0d hit %0d action %s reason %0d location %0d/%0d)", word, r.port, r.hit,
                     actions[r.action], r.reason, r.bank, r.row);
  endfunction

  // KEY STATE
  typedef enum logic [1:0] {ABSENT, PRESENT, MAYBE} presence_e;

  typedef struct {
    presence_e   presence;
    logic [31:0] ports;        // ports the entry may be on
    bit          is_static;
    bit          secure;
    bit          uncounted;    // placed by raw write, so no port counts it
    bit          loc_known;
    int          bank;
    int          row;
    bit          pending;      // a learn or move may still commit
    bit          pending_move;
    logic [4:0]  pending_port;
    longint      pending_cycle;
    bit          silent_drop;  // the pending learn may be refused at commit without a count
    bit          deleting;     // a delete is in flight
    bit          adding;       // a static add is in flight
    longint      remove_lo;    // no age-out before this cycle
    longint      remove_hi;    // removed by this cycle unless touched
  } key_state_t;

  typedef struct {
    longint     cycle;
    int         pipe;
    logic [4:0] port;
    bit         secure;
    key_t       key;
    bit         optional;
  } trap_t;

  class fdb_model;

    key_state_t keys[key_t];
    key_t       static_at[int];        // bank * ROWS + row of static entries
    logic [63:0] raw_at[int];          // rows last written by raw write

    bit         authorized[32];
    int         limit[32];
    longint     age_tick;
    longint     period;                // aging period in clk_core cycles, NEVER when stopped
    longint     tick_sent;             // the last age_tick was sent at this cycle
    longint     tick_set;              // and answered at this one

    int         learn_drops;
    int         trap_drops;
    int         parity_errors;
    int         relocation_fails;
    int         dropped_learns;        // pending learns found absent at a quiet point
    int         silent_dropped;        // of those, ones that a recheck at commit may explain

    int         count_offset[32];      // counts the table no longer explains, such as a raw-overwritten entry
    bit         offset_maybe[32];      // the scanner may have recounted that port already
    bit         quiet;                 // no traffic: a miss settles a pending learn
    bit         strict_aging;          // idle table: removal is due by the upper bound too

    key_t       full_key;              // last source lookup answered queue full
    longint     full_cycle;

    trap_t      traps[$];
    int         errors;
    string      last_error;

    function new();
      quiet = 0;
      strict_aging = 0;
      errors = 0;
      last_error = "";
      full_key = '1;
      full_cycle = -1;
      reset();
    endfunction

    // SETTINGS AND RESET
    function void reset();
      keys.delete();
      static_at.delete();
      raw_at.delete();
      for (int p = 0; p < 32; p++) begin
        authorized[p] = 0;
        limit[p] = 4095;
      end
      set_age_tick(6540000, 0);
      for (int p = 0; p < 32; p++) begin
        count_offset[p] = 0;
        offset_maybe[p] = 0;
      end
      learn_drops = 0;
      trap_drops = 0;
      parity_errors = 0;
      relocation_fails = 0;
      dropped_learns = 0;
      silent_dropped = 0;
      // Trap events already in the response FIFO may or may not be sent after a core reset.
      foreach (traps[i])
        traps[i].optional = 1;
    endfunction

    function void set_age_tick(longint tick, longint cycle, longint sent = -1);
      key_queue_t list;
      age_tick = tick;
      period = (tick == 0) ? NEVER : 512 * tick;
      tick_sent = (sent < 0) ? cycle : sent;
      tick_set = cycle;
      list = key_list();
      foreach (list[i]) begin
        key_t k;
        k = list[i];
        if (!keys[k].is_static && keys[k].presence != ABSENT) begin
          // an entry the scanner may already have removed stays uncertain
          if (!keys[k].pending && cycle > keys[k].remove_lo)
            keys[k].presence = MAYBE;
          keys[k].remove_lo = (tick == 0) ? NEVER : cycle;
          keys[k].remove_hi = (tick == 0) ? NEVER : cycle + 8 * period + COMMIT_SLACK;
        end
      end
    endfunction

    // Loops over the keys go through this list, because foreach over the associative array lost updates
    // to locals in this simulator.
    function key_queue_t key_list();
      key_queue_t list;
      key_t k;
      if (keys.first(k)) begin
        do
          list.push_back(k);
        while (keys.next(k));
      end
      return list;
    endfunction

    function longint later(longint cycle, longint periods);
      if (period == NEVER)
        return NEVER;
      return cycle + periods * period;
    endfunction

    function void fail(string text);
      errors++;
      last_error = text;
    endfunction

    // STATE ACCESS
    function key_state_t fresh();
      key_state_t s;
      s.presence = ABSENT;
      s.ports = 0;
      s.is_static = 0;
      s.secure = 0;
      s.uncounted = 0;
      s.loc_known = 0;
      s.bank = 0;
      s.row = 0;
      s.pending = 0;
      s.pending_move = 0;
      s.pending_port = 0;
      s.pending_cycle = 0;
      s.silent_drop = 0;
      s.deleting = 0;
      s.adding = 0;
      s.remove_lo = NEVER;
      s.remove_hi = NEVER;
      return s;
    endfunction

    function key_state_t get(key_t key, longint cycle);
      key_state_t s;
      if (keys.exists(key))
        s = keys[key];
      else
        s = fresh();
      settle(s, cycle);
      return s;
    endfunction

    function void put(key_t key, key_state_t s);
      keys[key] = s;
    endfunction

    // aging of a dynamic entry as seen at this cycle
    function void settle(ref key_state_t s, input longint cycle);
      if (s.is_static || s.presence == ABSENT || (s.pending && !s.pending_move))
        return;
      // Under traffic the scanner waits for free slots, so only the lower bound holds there.
      if (cycle > s.remove_hi && strict_aging)
        s.presence = ABSENT;
      else if (cycle > s.remove_lo)
        s.presence = MAYBE;
    endfunction

    function bit has_port(logic [31:0] ports, int port);
      return ((ports >> port) & 32'd1) != 0;
    endfunction

    function bit single_port(logic [31:0] ports, logic [4:0] port);
      return ports == (32'd1 << port);
    endfunction

    // count of valid dynamic entries of a port, as a range over what may have committed
    typedef struct {
      int low;
      int high;
    } range_t;

    function range_t count_range(int port, longint cycle);
      range_t range;
      int sure;
      int possible;
      key_queue_t list;
      sure = 0;
      possible = 0;
      list = key_list();
      foreach (list[i]) begin
        key_state_t s;
        s = keys[list[i]];
        settle(s, cycle);
        if (!s.is_static && !s.uncounted && s.presence != ABSENT && has_port(s.ports, port))
          possible = possible + 1;
        if (!s.is_static && !s.uncounted && s.presence == PRESENT && !s.pending && single_port(s.ports, port[4:0]))
          sure = sure + 1;
      end
      possible += count_offset[port];
      if (!offset_maybe[port])
        sure += count_offset[port];
      range.low = sure;
      range.high = possible;
      return range;
    endfunction

    // ROW VISITS
    // Row visits since the last setting that a lookup or count at this cycle sees, for an age_tick of
    // 16 or more with write slots free. Visit n ends no earlier than n age_ticks after the command was
    // sent, and no later than VISIT_CYCLES beyond n age_ticks after its response.
    function range_t visits(longint cycle);
      range_t range;
      range.low = 0;
      range.high = 0;
      if (period == NEVER)
        return range;
      if (cycle > tick_set + VISIT_CYCLES)
        range.low = int'((cycle - tick_set - VISIT_CYCLES) / age_tick);
      if (cycle > tick_sent)
        range.high = int'((cycle - tick_sent) / age_tick);
      return range;
    endfunction

    // A dynamic entry of known age when the setting took effect is removed at the visit of its row that
    // would take it to 7: after at least (6 - age) * 512 + 1 visits, and by (7 - age) * 512.
    function void age_known(key_t key, int age);
      if (period == NEVER || !keys.exists(key) || keys[key].is_static)
        return;
      keys[key].remove_lo = tick_sent + longint'((6 - age) * ROWS + 1) * age_tick - 1;
      keys[key].remove_hi = tick_set + longint'((7 - age) * ROWS) * (age_tick + VISIT_CYCLES);
    endfunction

    // entries whose ages are known to be 0, as when the scanner starts for the first time
    // events in the response FIFO that a management reset cleared were neither sent nor counted
    function void traps_lost();
      foreach (traps[i])
        traps[i].optional = 1;
    endfunction

    function void ages_zero(longint cycle);
      key_queue_t list;
      list = key_list();
      foreach (list[i]) begin
        key_t k;
        k = list[i];
        if (!keys[k].is_static && keys[k].presence != ABSENT) begin
          keys[k].remove_lo = later(cycle, 6);
          keys[k].remove_hi = later(cycle, 8) + COMMIT_SLACK;
        end
      end
    endfunction

    function void limit_state(int port, longint cycle, output bit may, output bit must);
      range_t range;
      may = 0;
      must = 0;
      if (port > 23)
        return;
      // Raw writes can leave a count above the entries that the table holds.
      if (limit[port] > MAX_ENTRIES + count_offset[port])
        return;
      range = count_range(port, cycle);
      may = range.high >= limit[port];
      // The lookup's check may miss learns committed in the last cycles, so the drop is never required.
      must = 0;
    endfunction

    function int total_present();
      int n;
      key_queue_t list;
      n = 0;
      list = key_list();
      foreach (list[i])
        if (keys[list[i]].presence != ABSENT)
          n = n + 1;
      return n;
    endfunction

    // every candidate row of the key may be occupied
    function bit candidates_may_be_full(key_t key, longint cycle);
      bit busy[8];
      key_queue_t list;
      for (int b = 0; b < NUM_BANKS; b++)
        busy[b] = raw_at.exists(b * ROWS + int'(row_of(key, b)));
      list = key_list();
      foreach (list[i]) begin
        key_state_t s;
        key_t k;
        k = list[i];
        if (k == key)
          continue;
        s = keys[k];
        settle(s, cycle);
        if (s.presence == ABSENT && !s.pending)
          continue;
        for (int b = 0; b < NUM_BANKS; b++)
          if (row_of(k, b) == row_of(key, b))
            busy[b] = 1;
      end
      for (int b = 0; b < NUM_BANKS; b++)
        if (!busy[b])
          return 0;
      return 1;
    endfunction

    // OBSERVED ENTRY
    // Checks a location and port seen for a key and records it.
    function string observe_hit(key_t key, ref key_state_t s, input int bank, input int row,
                                input logic [4:0] port, input longint cycle);
      int place;
      if (bank >= NUM_BANKS || row != int'(row_of(key, bank)))
        return $sformatf("location %0d/%0d is not a candidate row of %s", bank, row, key_text(key));
      if (s.presence == ABSENT)
        return $sformatf("%s found, expected absent", key_text(key));
      if (!has_port(s.ports, port))
        return $sformatf("%s found on port %0d, expected port mask %08h", key_text(key), port, s.ports);
      place = bank * ROWS + row;
      if (s.is_static && s.loc_known && (s.bank != bank || s.row != row))
        return $sformatf("static %s moved from %0d/%0d to %0d/%0d", key_text(key), s.bank, s.row, bank, row);
      if (static_at.exists(place) && static_at[place] != key)
        return $sformatf("%s found at %0d/%0d, which holds static %s", key_text(key), bank, row,
                         key_text(static_at[place]));
      s.presence = PRESENT;
      s.loc_known = 1;
      s.bank = bank;
      s.row = row;
      if (s.is_static)
        static_at[place] = key;
      if (s.pending && s.pending_move && port != s.pending_port) begin
        s.ports = s.ports | (32'd1 << port);
      end else begin
        if (s.pending && !s.pending_move && !s.is_static) begin
          s.remove_lo = later(s.pending_cycle, 6);
          s.remove_hi = later(cycle, 8);
        end
        if (s.pending && s.pending_move) begin
          s.remove_lo = (s.remove_lo < later(s.pending_cycle, 6)) ? s.remove_lo : later(s.pending_cycle, 6);
          s.remove_hi = later(cycle, 8);
        end
        s.pending = 0;
        s.pending_move = 0;
        s.ports = 32'd1 << port;
      end
      return "";
    endfunction

    function string observe_miss(key_t key, ref key_state_t s);
      if (s.presence == PRESENT && !s.pending && !s.deleting)
        return $sformatf("%s missed, expected a hit on port mask %08h", key_text(key), s.ports);
      if (s.presence == PRESENT && s.pending && s.pending_move)
        return $sformatf("%s missed while its move was pending", key_text(key));
      // a pending move of an entry that may have aged out is dropped with it
      if (s.pending && s.pending_move) begin
        s.pending = 0;
        s.pending_move = 0;
      end
      if (s.pending && quiet && !s.pending_move) begin
        dropped_learns++;
        if (s.silent_drop)
          silent_dropped++;
        s.pending = 0;
      end
      if (!s.pending) begin
        s.presence = ABSENT;
        s.loc_known = 0;
      end
      return "";
    endfunction

    // LOOKUP RESULT
    function bit is(result_t r, logic [2:0] action, logic [2:0] reason);
      return r.action == action && r.reason == reason;
    endfunction

    // Returns an empty string when the result is one that the interface allows.
    function string check_lookup(int pipe, longint cycle, key_t key, logic [4:0] port, bit sa,
                                 bit clear, logic [23:0] word);
      result_t r;
      key_state_t s;
      string e;
      bit auth;
      r = word;

      // clear after a core reset, where every port is unauthorized
      if (clear) begin
        if (!sa && word != {12'd0, REASON_INIT, ACTION_FLOOD, 6'd0})
          return "expected action flood with reason init during the clear";
        if (sa && word != {12'd0, REASON_UNAUTHORIZED, ACTION_TRAP, 6'd0})
          return "expected trap with reason unauthorized during the clear";
        if (sa)
          traps.push_back('{cycle, pipe, port, 1'b0, key, 1'b0});
        return "";
      end

      s = get(key, cycle);
      auth = port < 24 && authorized[port];
      if (!r.hit && (r.port != 0 || r.bank != 0 || r.row != 0))
        return "port or location set without a hit";

      // unauthorized source, reported without the hit
      if (sa && !auth) begin
        if (word != {12'd0, REASON_UNAUTHORIZED, ACTION_TRAP, 6'd0})
          return "expected trap with reason unauthorized and no hit";
        traps.push_back('{cycle, pipe, port, 1'b0, key, 1'b0});
        return "";
      end

      // below five banks the top bit shows a static entry and the bank takes two bits
      if (r.hit && NUM_BANKS <= 4 && r.bank[2] != s.is_static && !s.adding)
        return $sformatf("static bit %0d for an entry whose static flag is %0d", r.bank[2], s.is_static);
      if (r.hit)
        e = observe_hit(key, s, NUM_BANKS <= 4 ? int'(r.bank[1:0]) : int'(r.bank), r.row, r.port, cycle);
      else
        e = observe_miss(key, s);
      if (e != "")
        return e;

      // destination lookup
      if (!sa) begin
        put(key, s);
        if (r.hit && !is(r, ACTION_NONE, REASON_NONE))
          return "expected a plain hit";
        if (!r.hit && !is(r, ACTION_FLOOD, REASON_NONE))
          return "expected action flood with reason none";
        return "";
      end

      // source hit on its own port
      if (r.hit && r.port == port) begin
        if (!is(r, ACTION_NONE, REASON_NONE))
          return "expected a plain hit on the own port";
        if (!s.is_static)
          s.remove_hi = later(cycle, 8) + COMMIT_SLACK;
        put(key, s);
        return "";
      end

      // source hit on another port
      if (r.hit) begin
        if (s.is_static && s.secure) begin
          put(key, s);
          if (!is(r, ACTION_TRAP, REASON_SECURE))
            return "expected trap with reason secure";
          traps.push_back('{cycle, pipe, port, 1'b1, key, 1'b0});
          return "";
        end
        if (s.is_static) begin
          put(key, s);
          if (!is(r, ACTION_DROP, REASON_STATIC))
            return "expected drop with reason static";
          return "";
        end
        return source_update(pipe, cycle, key, port, s, r, 1);
      end

      // source miss
      return source_update(pipe, cycle, key, port, s, r, 0);
    endfunction

    // learn or move outcome of an authorized source lookup that did not end at a static entry
    function string source_update(int pipe, longint cycle, key_t key, logic [4:0] port,
                                  ref key_state_t s, input result_t r, input bit hit);
      bit may_limit;
      bit must_limit;
      bit same_cycle;
      logic [2:0] learn_reason;
      limit_state(port, cycle, may_limit, must_limit);
      same_cycle = (s.pending && s.pending_cycle == cycle) || (pipe == 1 && full_key == key && full_cycle == cycle);
      learn_reason = hit ? REASON_MOVE : REASON_NONE;

      // learn or move queued
      if (is(r, ACTION_LEARN, learn_reason)) begin
        if (must_limit)
          return "expected drop with reason limit";
        if (same_cycle)
          return "second learn of a key in one cycle, expected none on pipe 1";
        if (s.presence == ABSENT)
          s.ports = 0;
        s.presence = hit ? PRESENT : MAYBE;
        s.ports = s.ports | (32'd1 << port);
        s.pending = 1;
        s.pending_move = hit;
        s.pending_port = port;
        s.pending_cycle = cycle;
        // with a small limit the recheck at commit may refuse it
        s.silent_drop = limit[port] <= MAX_ENTRIES;
        s.uncounted = 0;
        if (!hit) begin
          s.remove_lo = later(cycle, 6);
          s.remove_hi = later(cycle, 8) + COMMIT_SLACK;
        end
        put(key, s);
        return "";
      end

      // refused at the address limit
      if (is(r, ACTION_DROP, REASON_LIMIT)) begin
        put(key, s);
        if (!may_limit)
          return "drop with reason limit below the port's limit";
        return "";
      end

      // learn queue full
      if (is(r, ACTION_NONE, REASON_QUEUE_FULL)) begin
        put(key, s);
        if (must_limit)
          return "expected drop with reason limit, got queue full";
        if (same_cycle)
          return "queue full for a key learned by the other pipe in the same cycle";
        learn_drops++;
        full_key = key;
        full_cycle = cycle;
        return "";
      end

      // learn or move of the key already pending
      if (is(r, ACTION_NONE, REASON_NONE)) begin
        put(key, s);
        // pipe 1 sets nothing when pipe 0 took the same key in the same cycle, even to a full queue
        if (!s.pending && full_key == key && full_cycle == cycle && pipe == 1)
          return "";
        if (!s.pending)
          return hit ? "expected a move" : "expected a learn";
        return "";
      end

      put(key, s);
      return hit ? "unexpected result for a source hit on another port"
                 : "unexpected result for a source miss";
    endfunction

    // TRAP EVENTS
    function string check_trap_event(logic [7:0] bytes[$]);
      int found;
      logic [4:0] port;
      bit secure;
      key_t key;
      trap_t kept[$];
      if (bytes.size() != 9)
        return $sformatf("trap event of %0d bytes", bytes.size());
      port = bytes[0][4:0];
      secure = bytes[1][7];
      if (bytes[1][6:4] != 0)
        return "trap event with reserved bits set";
      key = {bytes[1][3:0], bytes[2], bytes[3], bytes[4], bytes[5], bytes[6], bytes[7], bytes[8]};
      found = -1;
      foreach (traps[i]) begin
        if (traps[i].port == port && traps[i].secure == secure && traps[i].key == key) begin
          found = i;
          break;
        end
      end
      if (found < 0)
        return $sformatf("trap event port %0d secure %0d %s matches no trapped lookup", port, secure,
                         key_text(key));

      // Events are sent in lookup order, so the unmatched ones before it were dropped.
      for (int i = 0; i < found; i++) begin
        if (traps[i].cycle == traps[found].cycle)
          kept.push_back(traps[i]);
        else if (!traps[i].optional)
          trap_drops++;
      end
      for (int i = found + 1; i < traps.size(); i++)
        kept.push_back(traps[i]);
      traps = kept;
      return "";
    endfunction

    // at a quiet point every event not yet sent was dropped
    function void traps_settled();
      foreach (traps[i])
        if (!traps[i].optional)
          trap_drops++;
      traps.delete();
    endfunction

    // CONFIGURATION RESPONSES
    function string check_add(key_t key, logic [4:0] port, bit secure, logic [7:0] status, longint cycle);
      key_state_t s;
      s = get(key, cycle);
      s.adding = 0;
      if (status == STATUS_TABLE_FULL) begin
        put(key, s);
        if (s.presence == PRESENT)
          return "add answered table full for a present key";
        if (!candidates_may_be_full(key, cycle))
          return "add answered table full with a candidate row free";
        return "";
      end
      if (status != STATUS_OK)
        return $sformatf("add status %02h", status);
      if (s.loc_known && s.presence != ABSENT && static_at.exists(s.bank * ROWS + s.row))
        static_at.delete(s.bank * ROWS + s.row);
      s.presence = PRESENT;
      s.ports = 32'd1 << port;
      s.is_static = 1;
      s.secure = secure;
      s.uncounted = 0;
      s.pending = 0;
      s.pending_move = 0;
      s.remove_lo = NEVER;
      s.remove_hi = NEVER;
      if (s.loc_known)
        static_at[s.bank * ROWS + s.row] = key;
      put(key, s);
      return "";
    endfunction

    function string check_delete(key_t key, logic [7:0] status, longint cycle);
      key_state_t s;
      s = get(key, cycle);
      s.deleting = 0;
      if (status == STATUS_OK) begin
        if (s.presence == ABSENT && !s.pending) begin
          put(key, s);
          return "delete found an absent key";
        end
      end else if (status == STATUS_NOT_FOUND) begin
        if (s.presence == PRESENT && !s.pending) begin
          put(key, s);
          return "delete answered not found for a present key";
        end
      end else begin
        return $sformatf("delete status %02h", status);
      end
      if (s.loc_known && static_at.exists(s.bank * ROWS + s.row) && static_at[s.bank * ROWS + s.row] == key)
        static_at.delete(s.bank * ROWS + s.row);
      s.is_static = 0;
      s.secure = 0;
      s.loc_known = 0;
      s.uncounted = 0;
      // A learn queued before the delete may still store the key again.
      if (s.pending && !s.pending_move) begin
        s.presence = MAYBE;
        s.ports = 32'd1 << s.pending_port;
      end else begin
        s.presence = ABSENT;
        s.pending = 0;
        s.pending_move = 0;
      end
      put(key, s);
      return "";
    endfunction

    // Read by key. At a quiet point nothing is pending any more, so the answer settles the key.
    function string check_read_key(key_t key, logic [7:0] bytes[$], longint cycle, bit quiet);
      key_state_t s;
      logic [7:0] status;
      int bank;
      int row;
      logic [4:0] port;
      logic [7:0] flags;
      string e;
      s = get(key, cycle);
      status = bytes[2];
      if (status == STATUS_NOT_FOUND) begin
        if (bytes.size() != 3)
          return "not-found response with data";
        if (s.presence == PRESENT && !s.deleting && !(s.pending && !s.pending_move))
          return $sformatf("read by key: %s not found, expected present", key_text(key));
        if (quiet || !s.pending) begin
          if (s.pending && !s.pending_move) begin
            dropped_learns++;
            if (s.silent_drop)
              silent_dropped++;
          end
          s.presence = ABSENT;
          s.pending = 0;
          s.pending_move = 0;
          s.loc_known = 0;
        end
        put(key, s);
        return "";
      end
      if (status != STATUS_OK)
        return $sformatf("read by key status %02h", status);
      if (bytes.size() != 8)
        return $sformatf("read by key response of %0d bytes", bytes.size());
      bank = bytes[3];
      row = {bytes[4], bytes[5]};
      port = bytes[6][4:0];
      flags = bytes[7];
      if (bytes[6][7:5] != 0 || row > 511)
        return "read by key: field out of range";
      if (flags[7:5] != 0)
        return "read by key: reserved flag bits set";
      if (flags[0] != s.is_static && s.presence != ABSENT)
        return $sformatf("read by key: static %0d, expected %0d", flags[0], s.is_static);
      if (flags[1] != (s.is_static && s.secure))
        return $sformatf("read by key: secure %0d, expected %0d", flags[1], s.secure);
      if (flags[4:2] > 6 || (flags[0] && flags[4:2] != 0))
        return $sformatf("read by key: age %0d", flags[4:2]);
      e = observe_hit(key, s, bank, row, port, cycle);
      if (e != "")
        return e;
      if (quiet) begin
        s.pending = 0;
        s.pending_move = 0;
      end
      if (!s.is_static && period != NEVER) begin
        s.remove_lo = later(cycle, 5 - longint'(flags[4:2]));
        s.remove_hi = later(cycle, 8 - longint'(flags[4:2])) + COMMIT_SLACK;
      end
      put(key, s);
      return "";
    endfunction

    // Read location: the stored entry must belong to a key that may be there.
    function string check_read_location(int bank, int row, logic [63:0] entry, longint cycle);
      int place;
      key_t key;
      key_state_t s;
      string e;
      place = bank * ROWS + row;
      if (raw_at.exists(place)) begin
        if (entry == raw_at[place])
          return "";
        if (parity_good(raw_at[place]) && raw_at[place][57])
          return $sformatf("row %0d/%0d holds %016h, raw write stored %016h", bank, row, entry, raw_at[place]);
        // a bad-parity row may have been cleared by the scanner since
        if (entry != 64'h0)
          return $sformatf("row %0d/%0d holds %016h, expected the raw %016h or a cleared row", bank, row,
                           entry, raw_at[place]);
        return "";
      end
      if (!parity_good(entry))
        return $sformatf("row %0d/%0d holds %016h with bad parity", bank, row, entry);
      if (!entry[57]) begin
        if (static_at.exists(place))
          return $sformatf("row %0d/%0d is free, expected static %s", bank, row, key_text(static_at[place]));
        return "";
      end
      key = key_at({entry[51:32], entry[30:0]}, bank, row);
      s = get(key, cycle);
      if (entry[58] != s.is_static)
        return $sformatf("row %0d/%0d: static bit %0d for %s", bank, row, entry[58], key_text(key));
      if (entry[59] && !entry[58])
        return $sformatf("row %0d/%0d: secure without static", bank, row);
      if (entry[58] && entry[62:60] != 0)
        return $sformatf("row %0d/%0d: static entry with age %0d", bank, row, entry[62:60]);
      if (entry[62:60] == 7)
        return $sformatf("row %0d/%0d: age 7 stored", bank, row);
      e = observe_hit(key, s, bank, row, entry[56:52], cycle);
      if (e != "")
        return e;
      put(key, s);
      return "";
    endfunction

    function string check_read_port(int port, logic [7:0] bytes[$], longint cycle, bit quiet, range_t sent);
      range_t range;
      int count;
      if (bytes.size() != 8)
        return $sformatf("read port response of %0d bytes", bytes.size());
      if (bytes[3] != {7'd0, authorized[port]})
        return $sformatf("port %0d authorized %0d, expected %0d", port, bytes[3], authorized[port]);
      if ({bytes[4], bytes[5]} != limit[port])
        return $sformatf("port %0d limit %0d, expected %0d", port, {bytes[4], bytes[5]}, limit[port]);
      count = {bytes[6], bytes[7]};
      range = count_range(port, cycle);
      // The count is taken while the command runs, and its response can wait long on cfg_tx, so the range
      // when the command was sent is accepted too.
      if (sent.low < range.low)
        range.low = sent.low;
      if (sent.high > range.high)
        range.high = sent.high;
      // between quiet points the count may be one event behind
      if (!quiet) begin
        range.low--;
        range.high++;
      end
      if (count < range.low || count > range.high)
        return $sformatf("port %0d count %0d, expected %0d to %0d", port, count, range.low, range.high);
      return "";
    endfunction

    function string check_counters(logic [7:0] bytes[$], bit quiet);
      int seen[4];
      int expect_low[4];
      int expect_high[4];
      string names[4];
      names = '{"learn_drops", "trap_drops", "parity_errors", "relocation_fails"};
      if (bytes.size() != 11)
        return $sformatf("read counters response of %0d bytes", bytes.size());
      for (int i = 0; i < 4; i++)
        seen[i] = {bytes[3 + 2 * i], bytes[4 + 2 * i]};
      expect_low = '{learn_drops, trap_drops, parity_errors, dropped_learns - silent_dropped};
      expect_high = '{learn_drops, trap_drops, parity_errors, dropped_learns};
      // between quiet points the counters are only bounded
      if (!quiet) begin
        expect_high = '{65535, 65535, 65535, 65535};
        expect_low = '{0, 0, 0, 0};
      end
      for (int i = 0; i < 4; i++) begin
        if (expect_low[i] > 65535)
          expect_low[i] = 65535;
        if (expect_high[i] > 65535)
          expect_high[i] = 65535;
        if (seen[i] < expect_low[i] || seen[i] > expect_high[i])
          return $sformatf("%s %0d, expected %0d to %0d", names[i], seen[i], expect_low[i], expect_high[i]);
      end
      relocation_fails = seen[3];
      return "";
    endfunction

  endclass

endpackage
