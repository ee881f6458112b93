Aging fix of design review row N13: a relocated resident is written one age younger when its new row
comes first in the scanner's order, and the aging run's steps that show the hole and its bound.

diff --git a/rtl/fdb_engine.sv b/rtl/fdb_engine.sv
index f0282cf..6f303e1 100644
--- a/rtl/fdb_engine.sv
+++ b/rtl/fdb_engine.sv
@@ -155,6 +155,7 @@ module fdb_engine
   logic [NUM_BANKS-1:0][ROW_BITS-1:0]   single_rows;
   logic [63:0]                          single_entry;
   logic [63:0]                          single_moved;
+  logic [63:0]                          moved_resident;
   logic [KEY_BITS-1:0]                  single_key;
   logic                                 single_counts;
   logic [PORT_BITS-1:0]                 single_inc_port;
@@ -412,6 +413,24 @@ module fdb_engine
   assign relocation_held = single_valid ? single_context : '0;
   assign relocation_written = single_write_taken ? single_context : '0;
 
+  // MOVED RESIDENT
+  // The new key takes the resident's old row, and the scanner stands still while the write waits.
+  always_comb begin
+    logic [ROW_BITS-1:0] old_row;
+    logic [ROW_BITS-1:0] new_row;
+    old_row = '0;
+    new_row = '0;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      if (single_bank[b] && !single_moved_bank[b]) begin
+        old_row = single_rows[b];
+      end
+      if (single_moved_bank[b]) begin
+        new_row = single_rows[b];
+      end
+    end
+    moved_resident = moved_entry(single_moved, old_row, new_row, scan_row);
+  end
+
   // TABLE WRITE
   // The sequencer writes only while no single write waits, and the clear before both.
   always_comb begin
@@ -433,7 +452,7 @@ module fdb_engine
       write_bank = single_bank;
       write_row = single_rows;
       for (int b = 0; b < NUM_BANKS; b++) begin
-        write_entry[b] = single_moved_bank[b] ? single_moved : single_entry;
+        write_entry[b] = single_moved_bank[b] ? moved_resident : single_entry;
       end
       write_key_valid = single_counts;
       write_key = single_key;
diff --git a/rtl/fdb_pkg.sv b/rtl/fdb_pkg.sv
index e72c309..8c3be2f 100644
--- a/rtl/fdb_pkg.sv
+++ b/rtl/fdb_pkg.sv
@@ -31,6 +31,27 @@ package fdb_pkg;
   localparam int W1_AGE_LSB = 28;                 // age in word 1 bits 30:28
   localparam int W_PARITY = 31;                   // even parity over each 32-bit word
 
+  // AGE OF A MOVED RESIDENT
+  // A dynamic resident moved to a row that the scanner reaches before its old one is written one age
+  // younger. Otherwise the move would count a second visit in the pass and could age the entry out up
+  // to a period early.
+  function automatic logic [63:0] moved_entry(input logic [63:0] entry, input logic [ROW_BITS-1:0] old_row,
+                                              input logic [ROW_BITS-1:0] new_row, input logic [ROW_BITS-1:0] scan_row);
+    logic [ROW_BITS-1:0] old_distance;
+    logic [ROW_BITS-1:0] new_distance;
+    logic [2:0]          age;
+    logic [2:0]          age_next;
+    old_distance = old_row - scan_row;
+    new_distance = new_row - scan_row;
+    age = entry[32 + W1_AGE_LSB +: 3];
+    age_next = age - 3'd1;
+    moved_entry = entry;
+    if ((new_distance < old_distance) && (age != 3'd0) && !entry[32 + W1_STATIC]) begin
+      moved_entry[32 + W1_AGE_LSB +: 3] = age_next;
+      moved_entry[32 + W_PARITY] = entry[32 + W_PARITY] ^ (^age) ^ (^age_next);
+    end
+  endfunction
+
   // RESULT ACTION CODES
   localparam logic [2:0] ACTION_NONE = 3'd0;
   localparam logic [2:0] ACTION_FLOOD = 3'd1;
diff --git a/rtl/fdb_sequencer.sv b/rtl/fdb_sequencer.sv
index a9ef624..790ed52 100644
--- a/rtl/fdb_sequencer.sv
+++ b/rtl/fdb_sequencer.sv
@@ -120,6 +120,7 @@ module fdb_sequencer
   logic [NUM_BANKS-1:0][63:0]         entry_reg;
   logic [BANK_BITS-1:0]               victim_bank;
   logic [63:0]                        victim_entry;
+  logic [63:0]                        moved_victim;
   logic [NUM_BANKS-1:0][ROW_BITS-1:0] victim_rows;
   logic [BANK_BITS-1:0]               place_bank;
   logic                               old_dynamic;
@@ -399,6 +400,24 @@ module fdb_sequencer
     end
   end
 
+  // MOVED RESIDENT
+  // The command's key takes the resident's old row in the victim bank.
+  always_comb begin
+    logic [ROW_BITS-1:0] old_row;
+    logic [ROW_BITS-1:0] new_row;
+    old_row = '0;
+    new_row = '0;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      if (victim_bank == BANK_BITS'(b)) begin
+        old_row = op_rows[b];
+      end
+      if (place_bank == BANK_BITS'(b)) begin
+        new_row = victim_rows[b];
+      end
+    end
+    moved_victim = moved_entry(victim_entry, old_row, new_row, scan_ptr);
+  end
+
   // WRITE
   always_comb begin
     write_valid = 1'b0;
@@ -424,7 +443,7 @@ module fdb_sequencer
             if (place_bank == BANK_BITS'(b)) begin
               write_bank[b] = 1'b1;
               write_row[b] = victim_rows[b];
-              write_entry[b] = victim_entry;
+              write_entry[b] = moved_victim;
             end
           end
           write_key_valid = 1'b1;
diff --git a/tb/fdb_model.sv b/tb/fdb_model.sv
index 93f96e2..14b9f27 100644
--- a/tb/fdb_model.sv
+++ b/tb/fdb_model.sv
@@ -15,6 +15,7 @@ package fdb_model_pkg;
 
   // A row visit ends this long after its age_tick at most, with write slots free.
   localparam longint VISIT_CYCLES = 64;
+  localparam longint LOOKUP_SLACK = 4;          // a lookup reads the table within this many cycles of its edge
 
   // RESULT WORD
   typedef struct packed {
@@ -51,6 +52,85 @@ package fdb_model_pkg;
     return key_at(tag, bank, row);
   endfunction
 
+  // A key whose candidate rows are the given ones (-1 leaves a bank's row open), unicast, with its other
+  // bits from seed. Each row bit is a parity of the tag, so the rows are linear equations in the tag
+  // bits, which are solved by elimination. Returns 0 when the rows can't be met.
+  function automatic bit key_with_rows(logic [50:0] seed, int rows[MAX_BANKS], output key_t key);
+    logic [50:0] equation[4 * 9 + 1];
+    bit value[4 * 9 + 1];
+    int pivot[4 * 9 + 1];
+    int count;
+    int rank;
+    int first;
+    logic [50:0] tag;
+    logic [50:0] swap_equation;
+    bit swap_value;
+    key = '0;
+    first = -1;
+    count = 0;
+    for (int b = 0; b < NUM_BANKS; b++) begin
+      if (rows[b] < 0)
+        continue;
+      if (first < 0) begin
+        first = b;
+        continue;
+      end
+      for (int i = 0; i < 9; i++) begin
+        equation[count] = HASH_ROWS[b][i] ^ HASH_ROWS[first][i];
+        value[count] = rows[b][i] ^ rows[first][i];
+        count++;
+      end
+    end
+    if (first < 0)
+      return 0;
+
+    // key bit 40 is tag bit 31, clear for unicast
+    equation[count] = 51'd1 << 31;
+    value[count] = 0;
+    count++;
+
+    // reduce to one equation per pivot column
+    rank = 0;
+    for (int column = 0; column < 51 && rank < count; column++) begin
+      int found;
+      found = -1;
+      for (int k = rank; k < count; k++)
+        if (equation[k][column]) begin
+          found = k;
+          break;
+        end
+      if (found < 0)
+        continue;
+      swap_equation = equation[rank];
+      equation[rank] = equation[found];
+      equation[found] = swap_equation;
+      swap_value = value[rank];
+      value[rank] = value[found];
+      value[found] = swap_value;
+      for (int k = 0; k < count; k++)
+        if (k != rank && equation[k][column]) begin
+          equation[k] ^= equation[rank];
+          value[k] ^= value[rank];
+        end
+      pivot[rank] = column;
+      rank++;
+    end
+    for (int k = rank; k < count; k++)
+      if (value[k])
+        return 0;
+
+    tag = seed;
+    for (int k = 0; k < rank; k++) begin
+      tag[pivot[k]] = 1'b0;
+      tag[pivot[k]] = ^(equation[k] & tag) ^ value[k];
+    end
+    key = key_at(tag, first, 9'(rows[first]));
+    for (int b = 0; b < NUM_BANKS; b++)
+      if (rows[b] >= 0 && row_of(key, b) != 9'(rows[b]))
+        return 0;
+    return 1;
+  endfunction
+
   function automatic logic [63:0] make_entry(key_t key, logic [4:0] port, bit valid, bit is_static,
                                              bit secure, logic [2:0] age);
     logic [31:0] word0;
@@ -113,11 +193,27 @@ package fdb_model_pkg;
     bit         optional;
   } trap_t;
 
+  // AGING HISTORY
+  // What sets a dynamic entry's age, each within a span of cycles: a written age (raw write), age 0 (a
+  // learn, or a refresh), or a relocation to another row.
+  typedef enum logic [1:0] {AGE_WRITTEN, AGE_CLEARED, AGE_MOVED} age_event_e;
+
+  typedef struct {
+    age_event_e kind;
+    longint     first;
+    longint     last;
+    int         age;
+    int         row;
+  } age_event_t;
+
+  typedef age_event_t age_history_t[$];
+
   class fdb_model;
 
     key_state_t keys[key_t];
     key_t       static_at[int];        // bank * ROWS + row of static entries
     logic [63:0] raw_at[int];          // rows last written by raw write
+    age_history_t age_history[key_t];  // keys whose removal is predicted by row visits
 
     bit         authorized[32];
     int         limit[32];
@@ -125,6 +221,8 @@ package fdb_model_pkg;
     longint     period;                // aging period in clk_core cycles, NEVER when stopped
     longint     tick_sent;             // the last age_tick was sent at this cycle
     longint     tick_set;              // and answered at this one
+    int         scan_first;            // row of the first visit after the setting, from scan_first
+    int         scan_spread;           // to scan_first + scan_spread, ROWS - 1 while unknown
 
     int         learn_drops;
     int         trap_drops;
@@ -160,6 +258,7 @@ package fdb_model_pkg;
       keys.delete();
       static_at.delete();
       raw_at.delete();
+      age_history.delete();
       for (int p = 0; p < 32; p++) begin
         authorized[p] = 0;
         limit[p] = 4095;
@@ -184,6 +283,9 @@ package fdb_model_pkg;
       key_queue_t list;
       age_tick = tick;
       period = (tick == 0) ? NEVER : 512 * tick;
+      // the interface note does not say which row a new setting starts at
+      scan_first = 0;
+      scan_spread = ROWS - 1;
       tick_sent = (sent < 0) ? cycle : sent;
       tick_set = cycle;
       list = key_list();
@@ -337,6 +439,213 @@ package fdb_model_pkg;
       keys[key].remove_hi = tick_set + longint'((7 - age) * ROWS) * (age_tick + VISIT_CYCLES);
     endfunction
 
+    // SCANNER POSITION
+    // Visit n after a setting takes row scan_first + n - 1, so everything below counts visits and only
+    // visits() knows the time.
+    function int row_mod(int value);
+      return ((value % ROWS) + ROWS) % ROWS;
+    endfunction
+
+    // A visit of the row had an index in the range, which narrows the first row. Returns 0 when that
+    // contradicts the visits seen before.
+    function bit scan_seen(int row, range_t visit);
+      int low;
+      int high;
+      low = row + 1 - visit.high;
+      high = row + 1 - visit.low;
+      if (scan_spread >= ROWS - 1) begin
+        scan_first = row_mod(low);
+        scan_spread = high - low;
+        return 1;
+      end
+      high = high - low;
+      low = scan_first + row_mod(low - scan_first + ROWS / 2) - ROWS / 2;
+      high = high + low;
+      if (low < scan_first)
+        low = scan_first;
+      if (high > scan_first + scan_spread)
+        high = scan_first + scan_spread;
+      if (low > high)
+        return 0;
+      scan_first = row_mod(low);
+      scan_spread = high - low;
+      return 1;
+    endfunction
+
+    // next row to visit at this cycle, from .low to .high, counted on past ROWS
+    function range_t scan_next(longint cycle);
+      range_t seen;
+      range_t next;
+      seen = visits(cycle);
+      next.low = scan_first + seen.low;
+      next.high = scan_first + scan_spread + seen.high;
+      return next;
+    endfunction
+
+    // index of the first visit of the row after visit done, when the first row is given
+    function int visit_of_row(int row, int first_row, int done);
+      return done + 1 + row_mod(row - first_row - done);
+    endfunction
+
+    // indices that the first visit of the row after this cycle may have
+    function range_t row_visit(int row, longint cycle);
+      range_t seen;
+      range_t visit;
+      seen = visits(cycle);
+      visit.low = 32'h7fff_ffff;
+      visit.high = -1;
+      for (int first_row = scan_first; first_row <= scan_first + scan_spread; first_row++)
+        for (int done = seen.low; done <= seen.high; done++) begin
+          int n;
+          n = visit_of_row(row, first_row, done);
+          if (n < visit.low)
+            visit.low = n;
+          if (n > visit.high)
+            visit.high = n;
+        end
+      return visit;
+    endfunction
+
+    function longint visit_earliest(int visit);
+      return tick_sent + longint'(visit) * age_tick;
+    endfunction
+
+    function longint visit_latest(int visit);
+      return tick_set + longint'(visit) * age_tick + VISIT_CYCLES;
+    endfunction
+
+    // REMOVAL BY ROW VISITS
+    // The first event of a key's history sets its age and the later ones move it. Events before a
+    // setting count as before its first visit.
+    function void age_written(key_t key, int age, int row, longint first, longint last);
+      age_history_t events;
+      events.push_back('{AGE_WRITTEN, first, last, age, row});
+      age_history[key] = events;
+      by_visits(key, last);
+    endfunction
+
+    function void age_cleared(key_t key, int row, longint first, longint last);
+      age_history_t events;
+      events.push_back('{AGE_CLEARED, first, last, 0, row});
+      age_history[key] = events;
+      by_visits(key, last);
+    endfunction
+
+    function void age_moved(key_t key, int row, longint first, longint last);
+      if (!age_history.exists(key))
+        return;
+      age_history[key].push_back('{AGE_MOVED, first, last, 0, row});
+      by_visits(key, last);
+    endfunction
+
+    // the removal is judged by visits, so the time bounds of the lookups no longer apply
+    function void by_visits(key_t key, longint cycle);
+      if (!keys.exists(key))
+        return;
+      keys[key].remove_lo = cycle;
+      keys[key].remove_hi = NEVER;
+    endfunction
+
+    // visits that may have ended between a lookup that saw the key and one that did not
+    function range_t removal_seen(longint present, longint absent);
+      range_t range;
+      range.low = visits(present - LOOKUP_SLACK).low + 1;
+      range.high = visits(absent + LOOKUP_SLACK).high;
+      return range;
+    endfunction
+
+    // The removal visit by the interface note's rule, and the note's bound on it, over every first row
+    // and every count of visits before each event that the timing allows. A written age a stands for a
+    // learn between the visits of the row a + 1 and a periods before its next visit. From a learn before
+    // visit i, the removal must come at visit i + 6 * ROWS or later, and, after n relocations, be done
+    // (7 + n) * ROWS visits after the one before visit i. Empty ranges (low above high) when the first
+    // row is not known yet or no order fits.
+    function void removal_range(key_t key, output range_t predicted, output range_t bound);
+      age_history_t events;
+      range_t spans[$];
+      int choices;
+      predicted.low = 32'h7fff_ffff;
+      predicted.high = -1;
+      bound = predicted;
+      if (!age_history.exists(key) || scan_spread >= ROWS - 1 || period == NEVER)
+        return;
+      events = age_history[key];
+      choices = scan_spread + 1;
+      foreach (events[i]) begin
+        range_t span;
+        span.low = visits(events[i].first).low;
+        span.high = visits(events[i].last).high;
+        spans.push_back(span);
+        choices *= span.high - span.low + 1;
+      end
+
+      for (int choice = 0; choice < choices; choice++) begin
+        int rest;
+        int first_row;
+        int done[$];
+        bit fits;
+        int age;
+        int row;
+        int reference_low;
+        int reference_high;
+        int removal;
+        rest = choice;
+        first_row = scan_first + rest % (scan_spread + 1);
+        rest /= scan_spread + 1;
+        fits = 1;
+        foreach (spans[i]) begin
+          done.push_back(spans[i].low + rest % (spans[i].high - spans[i].low + 1));
+          rest /= spans[i].high - spans[i].low + 1;
+          if (i > 0 && done[i] < done[i - 1])
+            fits = 0;
+        end
+        if (!fits)
+          continue;
+
+        // age set
+        row = events[0].row;
+        if (events[0].kind == AGE_WRITTEN) begin
+          age = events[0].age;
+          reference_high = visit_of_row(row, first_row, done[0]) - age * ROWS;
+          reference_low = reference_high - (ROWS - 1);
+        end else begin
+          age = 0;
+          reference_high = done[0] + 1;
+          reference_low = done[0] + 1;
+        end
+
+        // relocations, each after the visits before it
+        for (int i = 1; i < events.size(); i++) begin
+          int visit;
+          int next_row;
+          visit = visit_of_row(row, first_row, done[i - 1]);
+          if (visit <= done[i])
+            age += 1 + (done[i] - visit) / ROWS;
+          // an entry removed before a relocation that was seen is no order that happened
+          if (age >= 7) begin
+            fits = 0;
+            break;
+          end
+          next_row = row_mod(first_row + done[i]);
+          if (age != 0 && row_mod(events[i].row - next_row) < row_mod(row - next_row))
+            age--;
+          row = events[i].row;
+        end
+        if (!fits)
+          continue;
+
+        removal = visit_of_row(row, first_row, done[events.size() - 1]) + (6 - age) * ROWS;
+        if (removal < predicted.low)
+          predicted.low = removal;
+        if (removal > predicted.high)
+          predicted.high = removal;
+        if (reference_high + 6 * ROWS < bound.low)
+          bound.low = reference_high + 6 * ROWS;
+        if (reference_low - 1 + (6 + events.size()) * ROWS > bound.high)
+          bound.high = reference_low - 1 + (6 + events.size()) * ROWS;
+      end
+    endfunction
+
     // entries whose ages are known to be 0, as when the scanner starts for the first time
     // events in the response FIFO that a management reset cleared were neither sent nor counted
     function void traps_lost();
diff --git a/tb/fdb_tests.svh b/tb/fdb_tests.svh
index bb0d5ba..0082149 100644
--- a/tb/fdb_tests.svh
+++ b/tb/fdb_tests.svh
@@ -2630,4 +2630,595 @@ task automatic test_aging();
   aging_refill();
   aging_period(5000);
   host_read_counters(1, counters);
+
+  aging_relocations();
+endtask
+
+// RELOCATIONS ACROSS THE SCANNER
+// Residents are relocated while the scanner runs at an age_tick of MOVE_TICK, and pipe 0 looks up every
+// watched key in turn, so that each relocation and each removal is seen within a few visits. Pipe 1
+// stays idle, which leaves every write slot free.
+
+localparam int MOVE_TICK = 64;
+localparam int MOVE_PORT = 10;                  // residents and markers
+localparam int LEARN_PORT = 11;                 // keys whose learns force the relocations
+localparam int STATIC_ROW = 32;                 // static filler of every bank
+localparam int MARKERS = 8;
+localparam int MOVE_LEAD = 96;                  // rows between the scanner and the first case
+localparam int SWEEP_POINTS = 12;
+localparam int SWEEP_GAP = 12;                  // rows between old and new row in a sweep
+localparam int SWEEP_BEFORE = 96;               // cycles swept before and after a visit's window
+localparam int SWEEP_AFTER = 32;
+localparam int FOCUS_CYCLES = 96;               // cycles a resident is looked up every cycle after its learn
+
+typedef struct {
+  key_t   key;
+  string  name;
+  bit     awaited;                              // the run waits for its removal
+  bit     marker;
+  bit     located;
+  int     bank;
+  int     row;
+  string  rows;                                 // locations seen, in order, with the edges of each move
+  longint present;                              // last request edge that found the key
+  longint absent;                               // first request edge that missed it after that
+  longint focus_from;                           // looked up every cycle from here
+  longint focus_until;
+  int     moves;                                // locations seen after the first
+  bit     judged;
+} watch_t;
+
+typedef struct {
+  longint due;
+  key_t   key;
+  int     port;
+} timed_lookup_t;
+
+watch_t watches[$];
+int watch_of[key_t];
+timed_lookup_t timed_lookups[$];                // source lookups in edge order
+longint source_edge[key_t];                     // request edge of a key's last source lookup
+bit move_rows[int];                             // bank * ROWS + row in use
+bit watching = 0;
+int watch_next = 0;
+int focus_next = 0;
+int move_errors = 0;
+
+function automatic string location_text(int bank, int row);
+  return $sformatf("%0d/%0d", bank, row);
+endfunction
+
+function automatic int watch_add(key_t key, string name, bit awaited);
+  watch_t w;
+  w.key = key;
+  w.name = name;
+  w.awaited = awaited;
+  w.marker = 0;
+  w.located = 0;
+  w.bank = -1;
+  w.row = -1;
+  w.rows = "";
+  w.present = 0;
+  w.absent = 0;
+  w.focus_from = 0;
+  w.focus_until = 0;
+  w.moves = 0;
+  w.judged = 0;
+  watches.push_back(w);
+  watch_of[key] = watches.size() - 1;
+  return watches.size() - 1;
+endfunction
+
+function automatic void timed_source(key_t key, int port, longint due);
+  timed_lookup_t t;
+  int at;
+  t = '{due, key, port};
+  at = timed_lookups.size();
+  while (at > 0 && timed_lookups[at - 1].due > due)
+    at--;
+  timed_lookups.insert(at, t);
+endfunction
+
+// a free row at or after the one asked for, away from the markers and fillers (multiples of 32)
+function automatic int move_row(int bank, int row);
+  int r;
+  r = model.row_mod(row);
+  while (r % 32 == 0 || move_rows.exists(bank * ROWS + r))
+    r = model.row_mod(r + 1);
+  move_rows[bank * ROWS + r] = 1;
+  return r;
+endfunction
+
+function automatic key_t move_key(int row0, int row1, int row2, int row3);
+  int rows[fdb_hash_pkg::MAX_BANKS];
+  key_t key;
+  rows = '{row0, row1, row2, row3, -1};
+  if (!key_with_rows(51'(random64()), rows, key))
+    error($sformatf("aging: no key has rows %0d, %0d, %0d, %0d", row0, row1, row2, row3));
+  return key;
+endfunction
+
+// edge by which the scanner's next visit of the row has surely ended
+function automatic longint scan_past(int row);
+  return model.visit_latest(model.row_visit(model.row_mod(row), core_edge).high);
+endfunction
+
+// JUDGING A REMOVAL
+function automatic void move_judge(int i);
+  fdb_model::range_t seen;
+  fdb_model::range_t predicted;
+  fdb_model::range_t bound;
+  string text;
+  watches[i].judged = 1;
+  seen = model.removal_seen(watches[i].present, watches[i].absent);
+  if (watches[i].marker && !model.scan_seen(watches[i].row, seen))
+    error($sformatf("aging: marker at row %0d removed at visit %0d to %0d, against the scanner's row order",
+                    watches[i].row, seen.low, seen.high));
+  model.removal_range(watches[i].key, predicted, bound);
+  text = $sformatf("%s %s (rows %s) removed at visit %0d to %0d (edge %0d), predicted %0d to %0d, bound %0d to %0d",
+                   watches[i].name, key_text(watches[i].key), watches[i].rows, seen.low, seen.high,
+                   watches[i].absent, predicted.low, predicted.high, bound.low, bound.high);
+  if (watches[i].awaited)
+    $display("aging: %s", text);
+  if (bound.low > bound.high) begin
+    move_errors++;
+    error($sformatf("aging: %s: no bound, the scanner's row is not known", text));
+  end else if (seen.high < bound.low) begin
+    move_errors++;
+    error($sformatf("aging: %s: removed before the bound", text));
+  end else if (seen.low > bound.high) begin
+    move_errors++;
+    error($sformatf("aging: %s: removed after the bound", text));
+  end else if (seen.high < predicted.low || seen.low > predicted.high) begin
+    move_errors++;
+    error($sformatf("aging: %s: removed outside the prediction", text));
+  end
+endfunction
+
+// a watched key found at a location
+function automatic void move_found(int i, int bank, int row, longint due);
+  key_t key;
+  key = watches[i].key;
+  if (!watches[i].located) begin
+    watches[i].located = 1;
+    watches[i].rows = location_text(bank, row);
+    // first sight of a learned key, so its learn committed since its source lookup
+    if (source_edge.exists(key) && !watches[i].awaited)
+      model.age_cleared(key, row, source_edge[key], due);
+  end else if (bank != watches[i].bank || row != watches[i].row) begin
+    watches[i].rows = {watches[i].rows, $sformatf(" to %s in edges %0d to %0d", location_text(bank, row),
+                                                  watches[i].present, due)};
+    watches[i].moves++;
+    model.age_moved(key, row, watches[i].present, due);
+  end
+  watches[i].bank = bank;
+  watches[i].row = row;
+  watches[i].present = due;
+endfunction
+
+function automatic void move_collect();
+  seen_t s;
+  result_t r;
+  int i;
+  while (seen.size() != 0) begin
+    s = seen.pop_front();
+    if (s.pipe != 0)
+      continue;
+    if (s.sa) begin
+      source_edge[s.key] = s.cycle;
+      continue;
+    end
+    if (!watch_of.exists(s.key))
+      continue;
+    i = watch_of[s.key];
+    r = s.word;
+    if (r.hit)
+      move_found(i, int'(r.bank[1:0]), int'(r.row), s.cycle);
+    else if (watches[i].located && watches[i].absent == 0) begin
+      watches[i].absent = s.cycle;
+      move_judge(i);
+    end
+  end
+endfunction
+
+// next key to look up: a resident whose relocation is in flight, else the next watched key
+function automatic int move_pick();
+  int count;
+  int k;
+  count = watches.size();
+  for (int i = 0; i < count; i++) begin
+    k = (focus_next + i) % count;
+    if (watches[k].focus_from <= core_edge && watches[k].focus_until >= core_edge && watches[k].absent == 0) begin
+      focus_next = k + 1;
+      return k;
+    end
+  end
+  for (int i = 0; i < count; i++) begin
+    k = (watch_next + i) % count;
+    if (watches[k].absent == 0) begin
+      watch_next = k + 1;
+      return k;
+    end
+  end
+  return -1;
+endfunction
+
+// pipe 0 request every cycle while watching
+task automatic move_drive();
+  int pick;
+  seen.delete();
+  keep_seen = 1;
+  while (watching) begin
+    @(posedge clk_core);
+    move_collect();
+    if (direct0.size() != 0)
+      continue;
+    if (timed_lookups.size() != 0 && timed_lookups[0].due <= core_edge + 2) begin
+      direct0.push_back(lookup(timed_lookups[0].key, timed_lookups[0].port, 1));
+      void'(timed_lookups.pop_front());
+      continue;
+    end
+    pick = move_pick();
+    if (pick >= 0)
+      direct0.push_back(lookup(watches[pick].key, 0, 0));
+  end
+  keep_seen = 0;
+endtask
+
+// CASES
+// A resident has its own row in bank 0 and its target row in bank 1, with its rows in banks 2 and 3
+// held by static fillers (or bank 2 by a temporary one that a second move frees), so that its only
+// free candidate is the target. The key that forces the move shares the resident's row in bank 0, and
+// its other rows are static fillers, so the resident is the only entry that can make room.
+
+typedef struct {
+  key_t   key;
+  int     watch;
+  int     age;
+  int     row;                                  // in bank 0
+  int     target;                               // in bank 1
+  int     moves;                                // relocations that its case needs
+  int     sweep;                                // 0 old row, 1 new row, -1 none
+  int     swept_row;
+  int     swept_visit;
+  key_t   learned;                              // key of the last learn that moves it
+} resident_t;
+
+resident_t residents[$];
+
+function automatic int resident(string name, int row0, int row1, int row2, int age, int moves);
+  resident_t r;
+  r.key = move_key(row0, row1, row2 < 0 ? STATIC_ROW : row2, STATIC_ROW);
+  r.watch = watch_add(r.key, name, 1);
+  r.age = age;
+  r.row = row0;
+  r.target = row1;
+  r.moves = moves;
+  r.sweep = -1;
+  r.swept_row = 0;
+  r.swept_visit = 0;
+  r.learned = '0;
+  timed_source(r.key, MOVE_PORT, core_edge + 8 + 8 * residents.size());
+  residents.push_back(r);
+  return residents.size() - 1;
+endfunction
+
+// learn of a new key into full candidate rows at the edge, which moves the resident out of row0
+function automatic void move_at(int index, int row0, int row1, longint due);
+  key_t key;
+  key = move_key(row0, row1, STATIC_ROW, STATIC_ROW);
+  void'(watch_add(key, {watches[residents[index].watch].name, ", learn"}, 0));
+  timed_source(key, LEARN_PORT, due);
+  residents[index].learned = key;
+  watches[residents[index].watch].focus_from = due;
+  watches[residents[index].watch].focus_until = due + FOCUS_CYCLES;
+endfunction
+
+// raw write of the resident's age where its learn put it, before the scanner can reach the row
+task automatic resident_age(int index);
+  resident_t r;
+  longint sent;
+  longint first_visit;
+  int w;
+  r = residents[index];
+  w = r.watch;
+  if (!watches[w].located || watches[w].bank != 0 || watches[w].row != r.row) begin
+    error($sformatf("aging: %s: %s not learned into 0/%0d", watches[w].name, key_text(r.key), r.row));
+    return;
+  end
+  sent = core_edge;
+  first_visit = model.visit_earliest(model.row_visit(r.row, sent).low);
+  host_raw_write(0, r.row, make_entry(r.key, 5'(MOVE_PORT), 1, 0, 0, 3'(r.age)));
+  model.raw_at.delete(r.row);
+  model.age_written(r.key, r.age, r.row, sent, core_edge);
+  if (core_edge >= first_visit)
+    error($sformatf("aging: %s: age written at edge %0d, after its row's visit may have begun", watches[w].name,
+                    core_edge));
+endtask
+
+// refresh by a source lookup on the resident's own port, confirmed by its age before the row's visit
+task automatic resident_refresh(int index, longint due);
+  bytes_t response;
+  key_t key;
+  key = residents[index].key;
+  timed_source(key, MOVE_PORT, due);
+  source_edge.delete(key);
+  while (!source_edge.exists(key))
+    wait_core(1);
+  host_read_key(key, 0, response);
+  if (response.size() != 8 || response[7][4:2] != 3'd0) begin
+    error($sformatf("aging: %s: %s not refreshed, the case can't run", watches[residents[index].watch].name,
+                    key_text(key)));
+    return;
+  end
+  model.age_cleared(key, int'({response[4], response[5]}), source_edge[key], core_edge);
+endtask
+
+// second move of a resident that first moved to row1: the filler of its row in bank 2 is deleted, and a
+// new key with rows STATIC_ROW and row1 moves it there
+task automatic resident_second_move(int index, int row2, longint deadline);
+  logic [7:0] status;
+  string name;
+  int row1;
+  int w;
+  w = residents[index].watch;
+  name = watches[w].name;
+  row1 = residents[index].target;
+  while (!(watches[w].bank == 1 && watches[w].row == row1) && core_edge < deadline)
+    wait_core(4);
+  if (watches[w].bank != 1) begin
+    error($sformatf("aging: %s: first relocation not seen by edge %0d, the case can't run", name, core_edge));
+    return;
+  end
+  host_delete(model.static_at[2 * ROWS + row2], status);
+  if (status != STATUS_OK)
+    error($sformatf("aging: %s: filler of 2/%0d not deleted", name, row2));
+  move_at(index, STATIC_ROW, row1, core_edge + 8);
+endtask
+
+// Every case must have had its relocations, and each sweep must have moved a resident surely before
+// the swept visit and one surely after it.
+function automatic void move_coverage();
+  int sides[2][2];
+  string names[2];
+  names = '{"old row", "new row"};
+  sides = '{'{0, 0}, '{0, 0}};
+  foreach (residents[i]) begin
+    resident_t r;
+    age_event_t moved;
+    fdb_model::range_t starts;
+    fdb_model::range_t ends;
+    string side;
+    bit found;
+    longint learn_edge;
+    r = residents[i];
+    if (watches[r.watch].moves < r.moves)
+      error($sformatf("aging: %s: %0d of %0d relocations seen, so the case did not run", watches[r.watch].name,
+                      watches[r.watch].moves, r.moves));
+    if (r.sweep < 0)
+      continue;
+    found = 0;
+    if (model.age_history.exists(r.key))
+      foreach (model.age_history[r.key][j])
+        if (model.age_history[r.key][j].kind == AGE_MOVED) begin
+          moved = model.age_history[r.key][j];
+          found = 1;
+        end
+    learn_edge = source_edge.exists(r.learned) ? source_edge[r.learned] : -1;
+    if (!found) begin
+      $display("aging: %s: learn at edge %0d, visit %0d of row %0d from edge %0d to %0d, not moved",
+               watches[r.watch].name, learn_edge, r.swept_visit, r.swept_row,
+               model.visit_earliest(r.swept_visit), model.visit_latest(r.swept_visit));
+      continue;
+    end
+    starts = model.visits(moved.first);
+    ends = model.visits(moved.last);
+    side = "either side of it";
+    if (ends.high < r.swept_visit) begin
+      side = "before it";
+      sides[r.sweep][0]++;
+    end else if (starts.low >= r.swept_visit) begin
+      side = "after it";
+      sides[r.sweep][1]++;
+    end
+    $display("aging: %s: learn at edge %0d, visit %0d of row %0d from edge %0d to %0d, moved in edges %0d to %0d, %s",
+             watches[r.watch].name, learn_edge, r.swept_visit, r.swept_row, model.visit_earliest(r.swept_visit),
+             model.visit_latest(r.swept_visit), moved.first, moved.last, side);
+  end
+  for (int k = 0; k < 2; k++)
+    if (sides[k][0] == 0 || sides[k][1] == 0)
+      error($sformatf("aging: %s sweep: %0d moves surely before the visit and %0d surely after, so it does not span the window",
+                      names[k], sides[k][0], sides[k][1]));
+endfunction
+
+task automatic aging_relocations();
+  key_t key;
+  int base;
+  int x;
+  int y;
+  int index;
+  int refresh_first;
+  int refresh_later;
+  int twice_farther;
+  int twice_nearer;
+  int twice_rows[2][3];
+  longint deadline;
+  longint earliest;
+  longint latest;
+  longint due;
+  fdb_model::range_t visit;
+  bit done;
+
+  watchdog_edges = core_edge + 400000;
+  start_clean();
+  host_set_port(MOVE_PORT, 1, 4095);
+  host_set_port(LEARN_PORT, 1, 4095);
+  replay_rows.delete();
+  for (int b = 0; b < NUM_BANKS; b++)
+    fill_static(b, STATIC_ROW);
+  watching = 1;
+  fork
+    move_drive();
+  join_none
+
+  // Markers, learned into bank 0 and written to age 6, so that the visit of each marker row removes its
+  // marker. The first removal locates the scanner and the others check its row order.
+  for (int m = 0; m < MARKERS; m++) begin
+    key = move_key(m * ROWS / MARKERS, -1, -1, -1);
+    index = watch_add(key, $sformatf("marker %0d", m), 1);
+    watches[index].marker = 1;
+    timed_source(key, MOVE_PORT, core_edge + 8 + 8 * m);
+  end
+  wait_core(8 * MARKERS + 128);
+  foreach (watches[i]) begin
+    longint sent;
+    if (!watches[i].located || watches[i].bank != 0) begin
+      error($sformatf("aging: %s not learned into bank 0", watches[i].name));
+      continue;
+    end
+    sent = core_edge;
+    host_raw_write(0, watches[i].row, make_entry(watches[i].key, 5'(MOVE_PORT), 1, 0, 0, 3'd6));
+    model.raw_at.delete(watches[i].row);
+    model.age_written(watches[i].key, 6, watches[i].row, sent, core_edge);
+  end
+  host_set_aging(MOVE_TICK);
+  deadline = core_edge + 2 * (ROWS / MARKERS + 4) * MOVE_TICK;
+  while (model.scan_spread >= ROWS - 1 && core_edge < deadline)
+    wait_core(8);
+  if (model.scan_spread >= ROWS - 1) begin
+    error("aging: no marker removed, so the scanner can't be located");
+    watching = 0;
+    return;
+  end
+  visit = model.scan_next(core_edge);
+  base = visit.high + MOVE_LEAD;
+  $display("aging: edge %0d: set aging sent at %0d, answered at %0d; first row %0d to %0d, next row %0d to %0d",
+           core_edge, model.tick_sent, model.tick_set, model.scan_first, model.scan_first + model.scan_spread,
+           model.row_mod(visit.low), model.row_mod(visit.high));
+
+  // Residents, each with the age that its case needs, and their learns. A written age a stands for a
+  // learn just before the visit of the row a periods before its next one, so the bound of an entry that
+  // is not moved is exactly the visit that takes it from 6 to 7, and each relocation adds one period to
+  // the upper end.
+  refresh_first = resident("refresh, pass, move", move_row(0, base), move_row(1, base + 24), -1, 3, 1);
+  move_at(refresh_first, residents[refresh_first].row, STATIC_ROW, scan_past(base + 2));
+
+  index = resident("passed to not reached", move_row(0, base + 4), move_row(1, base + 28), -1, 5, 1);
+  move_at(index, residents[index].row, STATIC_ROW, scan_past(base + 6));
+
+  index = resident("not reached to passed", move_row(0, base + 40), move_row(1, base + 8), -1, 6, 1);
+  move_at(index, residents[index].row, STATIC_ROW, scan_past(base + 20));
+
+  index = resident("not reached to nearer", move_row(0, base + 36), move_row(1, base + 20), -1, 6, 1);
+  move_at(index, residents[index].row, STATIC_ROW, scan_past(base + 12));
+
+  index = resident("not reached to farther", move_row(0, base + 22), move_row(1, base + 38), -1, 6, 1);
+  move_at(index, residents[index].row, STATIC_ROW, scan_past(base + 14));
+
+  // moved twice in one pass, the second time farther from the scanner, or nearer
+  twice_rows[0][0] = move_row(0, base + 30);
+  twice_rows[0][1] = move_row(1, base + 54);
+  twice_rows[0][2] = move_row(2, base + 78);
+  twice_farther = resident("twice, second farther", twice_rows[0][0], twice_rows[0][1], twice_rows[0][2], 5, 2);
+  move_at(twice_farther, twice_rows[0][0], STATIC_ROW, scan_past(base + 32));
+  twice_rows[1][0] = move_row(0, base + 44);
+  twice_rows[1][1] = move_row(1, base + 92);
+  twice_rows[1][2] = move_row(2, base + 68);
+  twice_nearer = resident("twice, second nearer", twice_rows[1][0], twice_rows[1][1], twice_rows[1][2], 5, 2);
+  move_at(twice_nearer, twice_rows[1][0], STATIC_ROW, scan_past(base + 46));
+
+  refresh_later = resident("pass, move, refresh", move_row(0, base + 2), move_row(1, base + 26), -1, 5, 1);
+  move_at(refresh_later, residents[refresh_later].row, STATIC_ROW, scan_past(base + 4));
+
+  // The learn's edge swept across the window of the old row's visit, then of the new row's. The new
+  // row is SWEEP_GAP rows after the old one, so the scanner is between them after the old row's visit.
+  for (int k = 0; k < SWEEP_POINTS; k++) begin
+    x = move_row(0, base + 100 + k);
+    index = resident($sformatf("old row sweep %0d", k), x, move_row(1, x + SWEEP_GAP), -1, 5, 0);
+    visit = model.row_visit(x, core_edge);
+    residents[index].sweep = 0;
+    residents[index].swept_row = x;
+    residents[index].swept_visit = visit.low;
+    earliest = model.visit_earliest(visit.low) - SWEEP_BEFORE;
+    latest = model.visit_latest(visit.high) + SWEEP_AFTER;
+    move_at(index, x, STATIC_ROW, earliest + k * (latest - earliest) / (SWEEP_POINTS - 1));
+  end
+  for (int k = 0; k < SWEEP_POINTS; k++) begin
+    y = move_row(1, base + 140 + k);
+    index = resident($sformatf("new row sweep %0d", k), move_row(0, y - SWEEP_GAP), y, -1, 5, 0);
+    visit = model.row_visit(y, core_edge);
+    residents[index].sweep = 1;
+    residents[index].swept_row = y;
+    residents[index].swept_visit = visit.low;
+    earliest = model.visit_earliest(visit.low) - SWEEP_BEFORE;
+    latest = model.visit_latest(visit.high) + SWEEP_AFTER;
+    move_at(index, residents[index].row, STATIC_ROW, earliest + k * (latest - earliest) / (SWEEP_POINTS - 1));
+  end
+
+  // fillers that the second moves free, then the written ages
+  for (int t = 0; t < 2; t++)
+    fill_static(2, twice_rows[t][2]);
+  wait_core(8 * residents.size() + 128);
+  foreach (residents[i])
+    resident_age(i);
+
+  // commands at their scanner rows, in order
+  due = scan_past(base - 14);
+  while (core_edge < due)
+    wait_core(1);
+  resident_refresh(refresh_first, core_edge);
+  due = scan_past(base + 14);
+  while (core_edge < due)
+    wait_core(1);
+  resident_refresh(refresh_later, core_edge);
+  resident_second_move(twice_farther, twice_rows[0][2], scan_past(base + 40));
+  resident_second_move(twice_nearer, twice_rows[1][2], scan_past(base + 56));
+
+  // until every awaited key is removed, or is overdue
+  done = 0;
+  while (!done) begin
+    wait_core(256);
+    done = 1;
+    foreach (watches[i]) begin
+      fdb_model::range_t predicted;
+      fdb_model::range_t bound;
+      if (!watches[i].awaited || watches[i].judged)
+        continue;
+      model.removal_range(watches[i].key, predicted, bound);
+      if (bound.low > bound.high) begin
+        watches[i].judged = 1;
+        move_errors++;
+        error($sformatf("aging: %s %s has no bound, so its removal can't be judged", watches[i].name,
+                        key_text(watches[i].key)));
+      end else if (core_edge > model.visit_latest(bound.high) + 256) begin
+        watches[i].judged = 1;
+        move_errors++;
+        error($sformatf("aging: %s %s (rows %s) still present at edge %0d, after the bound %0d to %0d",
+                        watches[i].name, key_text(watches[i].key), watches[i].rows, watches[i].present,
+                        bound.low, bound.high));
+      end else begin
+        done = 0;
+      end
+    end
+  end
+
+  // keys learned by the relocations that are still present are only checked against their bound
+  foreach (watches[i]) begin
+    fdb_model::range_t predicted;
+    fdb_model::range_t bound;
+    if (watches[i].judged || !watches[i].located)
+      continue;
+    model.removal_range(watches[i].key, predicted, bound);
+    if (bound.low <= bound.high && core_edge > model.visit_latest(bound.high) + 256)
+      error($sformatf("aging: %s %s (rows %s) still present at edge %0d, after the bound %0d to %0d",
+                      watches[i].name, key_text(watches[i].key), watches[i].rows, watches[i].present,
+                      bound.low, bound.high));
+  end
+  move_coverage();
+  $display("aging: relocations: %0d keys watched, %0d outside the bound or the prediction", watches.size(),
+           move_errors);
+  host_set_aging(0);
+  watching = 0;
+  wait_core(4);
+  check_table(0, 1);
 endtask
