Relocation fix of design review row T1: a context takes only the return of a read granted in its
current learn, and the directed run's steps that show the race.

diff --git a/rtl/fdb_relocation.sv b/rtl/fdb_relocation.sv
index a967d39..358ff8c 100644
--- a/rtl/fdb_relocation.sv
+++ b/rtl/fdb_relocation.sv
@@ -186,7 +186,8 @@ module fdb_relocation
   end
 
   // READ OWNERS
-  // Engine read data return three cycles after the grant.
+  // Engine read data return three cycles after the grant, and only the current learn takes a return.
+  // A context that ends in its grant cycle is empty in the next one, so its owner bit is dropped there.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       owner_s2 <= '0;
@@ -194,7 +195,7 @@ module fdb_relocation
       owner_s4 <= '0;
     end else begin
       owner_s2 <= read_slot ? read_choice : '0;
-      owner_s3 <= owner_s2;
+      owner_s3 <= owner_s2 & busy;
       owner_s4 <= owner_s3;
     end
   end
diff --git a/tb/fdb_model.sv b/tb/fdb_model.sv
index 14b9f27..a95e886 100644
--- a/tb/fdb_model.sv
+++ b/tb/fdb_model.sv
@@ -228,6 +228,7 @@ package fdb_model_pkg;
     int         trap_drops;
     int         parity_errors;
     int         relocation_fails;
+    int         fails_expected;        // relocation_fails that a directed step predicts, -1 for none
     int         dropped_learns;        // pending learns found absent at a quiet point
     int         silent_dropped;        // of those, ones that a recheck at commit may explain
 
@@ -272,6 +273,7 @@ package fdb_model_pkg;
       trap_drops = 0;
       parity_errors = 0;
       relocation_fails = 0;
+      fails_expected = -1;
       dropped_learns = 0;
       silent_dropped = 0;
       // Trap events already in the response FIFO may or may not be sent after a core reset.
@@ -1204,6 +1206,10 @@ package fdb_model_pkg;
         seen[i] = {bytes[3 + 2 * i], bytes[4 + 2 * i]};
       expect_low = '{learn_drops, trap_drops, parity_errors, dropped_learns - silent_dropped};
       expect_high = '{learn_drops, trap_drops, parity_errors, dropped_learns};
+      if (fails_expected >= 0) begin
+        expect_low[3] = fails_expected;
+        expect_high[3] = fails_expected;
+      end
       // between quiet points the counters are only bounded
       if (!quiet) begin
         expect_high = '{65535, 65535, 65535, 65535};
diff --git a/tb/fdb_tb.sv b/tb/fdb_tb.sv
index 5eacc8e..bd47940 100644
--- a/tb/fdb_tb.sv
+++ b/tb/fdb_tb.sv
@@ -196,6 +196,65 @@ module fdb_tb;
       finish_run();
     end
 
+  // RELOCATION CONTEXT CHECKS
+  // These reach into the engine, which a netlist does not keep, and the sign-off bench may not
+  // reach inside the design, so they are compiled only where the file list defines
+  // FDB_RELOCATION_CHECKS. A stage-4 owner bit must belong to a read of the context's current learn,
+  // which waits for it, and a wait must end only on its own return.
+`ifdef FDB_RELOCATION_CHECKS
+  localparam int RELOCATION_CONTEXTS = 4;
+  localparam logic [2:0] CONTEXT_EMPTY = 3'd0;
+  localparam logic [2:0] CONTEXT_CANDIDATE_WAIT = 3'd2;
+  localparam logic [2:0] CONTEXT_VICTIM_WAIT = 3'd5;
+  int relocation_check_errors = 0;
+
+  for (genvar c = 0; c < RELOCATION_CONTEXTS; c++) begin : g_relocation_check
+    logic [2:0] state;
+    logic [2:0] state_before;
+    logic owner;
+    logic owner_before;
+    logic running = 1'b0;
+    int learn = 0;
+    int learn_before[3] = '{0, 0, 0};           // learn of each of the last three cycles, newest first
+
+    always @(negedge clk_core) begin
+      state = dut.u_core.u_engine.u_relocation.g_context[c].state;
+      owner = dut.u_core.u_engine.u_relocation.owner_s4[c];
+      if (dut.u_core.u_engine.u_relocation.rst_n !== 1'b1) begin
+        running = 1'b0;
+      end else begin
+        if (running && state_before == CONTEXT_EMPTY && state != CONTEXT_EMPTY)
+          learn++;
+
+        // P1 stage-4 owner
+        if (running && owner === 1'b1 && !(state inside {CONTEXT_CANDIDATE_WAIT, CONTEXT_VICTIM_WAIT})) begin
+          relocation_check_errors++;
+          error($sformatf("relocation context %0d: stage-4 owner bit set in state %0d", c, state));
+        end else if (running && owner === 1'b1 && learn_before[2] != learn) begin
+          relocation_check_errors++;
+          error($sformatf("relocation context %0d: stage-4 owner bit of learn %0d returns in learn %0d", c,
+                          learn_before[2], learn));
+        end
+
+        // P2 wait ends on its return
+        if (running && state_before inside {CONTEXT_CANDIDATE_WAIT, CONTEXT_VICTIM_WAIT} && state != state_before &&
+            owner_before !== 1'b1) begin
+          relocation_check_errors++;
+          error($sformatf("relocation context %0d: left wait state %0d for %0d without its stage-4 owner bit", c,
+                          state_before, state));
+        end
+
+        learn_before = '{learn, learn_before[0], learn_before[1]};
+        running = 1'b1;
+      end
+      state_before = state;
+      owner_before = owner;
+    end
+  end
+`else
+  initial $display("relocation context checks not compiled (FDB_RELOCATION_CHECKS undefined)");
+`endif
+
   initial begin
     #(64'd20_000_000);
     error("watchdog: 20 ms of simulated time");
diff --git a/tb/fdb_tests.svh b/tb/fdb_tests.svh
index 0082149..21cdcee 100644
--- a/tb/fdb_tests.svh
+++ b/tb/fdb_tests.svh
@@ -1818,65 +1818,436 @@ task automatic directed_count_ceiling();
   host_read_port(12, 1, count);
 endtask
 
-// A relocation context granted its victim read in the cycle in which a write to the victim row ends it
-// still gets that read back three cycles later. If it starts the next relocation at once and is granted
-// that one's candidate read a cycle later, it takes the old rows for its new candidates and can write the
-// new key over a live entry. The frozen RTL fails this case, so it runs only with +case=relocation_orphan.
-// The write's offset is swept, since the ports do not show when the core takes the command.
-task automatic directed_relocation_orphan();
+// ENDINGS OF A RELOCATION IN ITS READ GRANT
+// A context that ends in its read grant cycle and takes the next learn at once must not take the old
+// read's rows as its new candidates. The slots are swept, since the ports do not show when the core
+// takes the command.
+typedef enum int {
+  ORPHAN_DELETE,                                // victim deleted in the victim read
+  ORPHAN_RAW,                                   // victim row raw-written in the victim read
+  ORPHAN_ADD_VICTIM,                            // static add of the key in the victim read
+  ORPHAN_ADD_CANDIDATE,                         // static add of the key in the candidate read
+  ORPHAN_CANCEL_VICTIM,                         // add of the key without room in the victim read
+  ORPHAN_CANCEL_CANDIDATE                       // add of the key without room in the candidate read
+} orphan_ending_e;
+
+localparam int ORPHAN_RESIDENT_PORT = 21;
+
+task automatic relocation_orphan_once(orphan_ending_e ending, int first, int second);
   key_t key;
   key_t victim;
-  key_t resident;
   key_t waiting[4];
+  key_t residents[4][NUM_BANKS];
+  int read_slots[$];
+  int write_slots[$];
+  int fails;
+  int found;
+  int count;
+  int counters[4];
+  int errors_before;
+  longint window_edge;
+  logic [63:0] entry;
+  bit victim_read;
+  bit command_done;
+  bit got;
   logic [7:0] status;
-  for (int write = 4; write <= 6; write++) begin
-    for (int restart = write + 2; restart <= write + 4; restart++) begin
-      start_clean();
-      authorize_all();
-      replay_rows.delete();
+  bytes_t response;
+  string name;
+  name = $sformatf("relocation orphan %s at %0d/%0d", ending.name(), first, second);
+  start_clean();
+  errors_before = errors + model.errors;
+  for (int p = 3; p <= 9; p++)
+    host_set_port(p, 1, 4095);
+  host_set_port(ORPHAN_RESIDENT_PORT, 1, 4095);
+  replay_rows.delete();
+  victim_read = !(ending inside {ORPHAN_ADD_CANDIDATE, ORPHAN_CANCEL_CANDIDATE});
 
-      // the key's only dynamic candidate is the victim in bank 1, and four learns wait behind it
-      key = replay_key(-1, 0);
-      for (int b = 0; b < NUM_BANKS; b++)
-        if (b == 1)
-          fill_dynamic(b, row_of(key, b), victim);
-        else
-          fill_static(b, row_of(key, b));
-      for (int i = 0; i < 4; i++) begin
-        waiting[i] = replay_key(-1, 0);
-        for (int b = 0; b < NUM_BANKS; b++)
-          fill_dynamic(b, row_of(waiting[i], b), resident);
-      end
-      blocker[0] = 1;
-      blocker[1] = 1;
-      wait_core(8);
-      direct0.push_back(lookup(key, 3, 1));
-      for (int i = 0; i < 4; i++)
-        direct0.push_back(lookup(waiting[i], 4 + i, 1));
-      wait_core(60);
-
-      // one read slot takes the key's relocation to its victim read, then the victim is deleted
-      direct0.push_back(idle_slot());
-      wait_core(40);
-      fork
-        host_delete(victim, status);
-      join_none
-      wait_core(400);
-
-      // delete's read, its write, the victim read, and the next relocation's candidate read
-      for (int c = 0; c < 40; c++) begin
-        direct0.push_back((c == 0 || c == write + 1 || c == restart) ? idle_slot() : lookup(random_key(), 0, 0));
-        direct1.push_back((c == write) ? idle_slot() : lookup(random_key(), 0, 0));
+  // counted bank-0 residents of the learns that wait
+  for (int i = 0; i < 4; i++) begin
+    waiting[i] = replay_key(-1, 0);
+    residents[i][0] = replay_key(0, row_of(waiting[i], 0));
+    direct0.push_back(lookup(residents[i][0], ORPHAN_RESIDENT_PORT, 1));
+    direct0.push_back(idle_slot());
+  end
+  settle_pipes();
+  foreach (waiting[i]) begin
+    host_read_key(residents[i][0], 1, response);
+    if (response.size() != 8 || response[3] != 8'd0)
+      error($sformatf("%s: resident %s not learned into bank 0", name, key_text(residents[i][0])));
+  end
+
+  // the key's only dynamic candidate is the victim in bank 1, or it has none
+  key = replay_key(-1, 0);
+  for (int b = 0; b < NUM_BANKS; b++)
+    if (b == 1 && ending != ORPHAN_CANCEL_CANDIDATE)
+      fill_dynamic(b, row_of(key, b), victim);
+    else
+      fill_static(b, row_of(key, b));
+  if (ending == ORPHAN_CANCEL_VICTIM)
+    for (int b = 0; b < NUM_BANKS; b++)
+      if (b != 1)
+        fill_static(b, row_of(victim, b));
+  for (int i = 0; i < 4; i++)
+    for (int b = 1; b < NUM_BANKS; b++)
+      fill_dynamic(b, row_of(waiting[i], b), residents[i][b]);
+  host_read_counters(1, counters);
+
+  // the key's learn and four behind it, each relocating
+  blocker[0] = 1;
+  blocker[1] = 1;
+  wait_core(8);
+  direct0.push_back(lookup(key, 3, 1));
+  for (int i = 0; i < 4; i++)
+    direct0.push_back(lookup(waiting[i], 4 + i, 1));
+  wait_core(60);
+
+  // one read slot takes the key's relocation to its victim read
+  if (victim_read) begin
+    direct0.push_back(idle_slot());
+    wait_core(40);
+  end
+
+  // the command waits for its first slot
+  command_done = 0;
+  fork
+    begin
+      case (ending)
+        ORPHAN_DELETE:
+          host_delete(victim, status);
+        ORPHAN_RAW:
+          host_raw_write(1, row_of(key, 1), '0);
+        default:
+          host_add(key, 9, 0, status);
+      endcase
+      command_done = 1;
+    end
+  join_none
+  wait_core(200);
+
+  // Pipe 0 idle gives a read slot, pipe 1 idle a write slot. The first key's context ends at the
+  // snoop one cycle after the write or the cancel, and its read granted there returns three cycles
+  // later. The next learn starts in that context two cycles after the end.
+  case (ending)
+    ORPHAN_DELETE: begin
+      read_slots = '{0, first + 1, second};
+      write_slots = '{first};
+    end
+    ORPHAN_RAW: begin
+      read_slots = '{first, second};
+      write_slots = '{2};
+    end
+    ORPHAN_ADD_VICTIM, ORPHAN_ADD_CANDIDATE: begin
+      read_slots = '{0, 7, first + 1, second};
+      write_slots = '{first};
+    end
+    ORPHAN_CANCEL_VICTIM: begin
+      read_slots = '{0, 7, first, second};
+      write_slots.delete();
+    end
+    default: begin
+      read_slots = '{0, first, second};
+      write_slots.delete();
+    end
+  endcase
+  window_edge = core_edge;
+  for (int c = 0; c < 40; c++) begin
+    direct0.push_back((c inside {read_slots}) ? idle_slot() : lookup(random_key(), 0, 0));
+    direct1.push_back((c inside {write_slots}) ? idle_slot() : lookup(random_key(), 0, 0));
+  end
+  wait (direct0.size() == 0);
+  wait_core(20);
+  blocker[0] = 0;
+  blocker[1] = 0;
+  wait (command_done);
+  if (ending == ORPHAN_RAW) begin
+    model.keys[victim].presence = ABSENT;
+    model.keys[victim].loc_known = 0;
+  end
+
+  // A victim write counts the key's learn as failed. An add of the key ends it without a count.
+  fails = (ending inside {ORPHAN_DELETE, ORPHAN_RAW}) ? 1 : 0;
+  model.fails_expected = counters[3] + fails;
+  sweep_lookups();
+  foreach (waiting[i]) begin
+    string rows;
+    if (model.get(waiting[i], core_edge).presence == PRESENT)
+      continue;
+    rows = "";
+    for (int b = 0; b < NUM_BANKS; b++)
+      rows = {rows, $sformatf(" %0d/%0d", b, row_of(waiting[i], b))};
+    error($sformatf("%s: learn of %s dropped, candidate rows%s", name, key_text(waiting[i]), rows));
+  end
+
+  // lost residents, with what their rows hold now
+  // The lookups have checked every resident, so the rows are read only after an error. The reads go
+  // around the model, which has reported each loss already.
+  found = 4;
+  if (errors + model.errors != errors_before) begin
+    found = 0;
+    foreach (waiting[i])
+      for (int b = 0; b < NUM_BANKS; b++) begin
+        transact(packet_key(OP_READ_KEY, residents[i][b]), response, got);
+        if (!got || response.size() == 8) begin
+          if (b == 0)
+            found++;
+          continue;
+        end
+        host_read_location(b, row_of(waiting[i], b), entry, 0);
+        error($sformatf("%s: resident %s of row %0d/%0d lost after core edge %0d, the row holds %s port %0d",
+                        name, key_text(residents[i][b]), b, row_of(waiting[i], b), window_edge,
+                        entry[57] ? key_text(key_at({entry[51:32], entry[30:0]}, b, row_of(waiting[i], b)))
+                                  : "no entry", entry[56:52]));
       end
-      wait (direct0.size() == 0);
-      wait_core(20);
-      blocker[0] = 0;
-      blocker[1] = 0;
-      settle_pipes(400);
-      sweep_lookups();
-      check_table(0, 1);
+  end
+
+  // a lost resident must leave no count behind
+  host_read_port(ORPHAN_RESIDENT_PORT, 1, count);
+  if (count != found)
+    error($sformatf("%s: port %0d counts %0d entries, the table holds %0d", name, ORPHAN_RESIDENT_PORT, count,
+                    found));
+  host_read_counters(1, counters);
+  model.fails_expected = -1;
+  $display("%s: %s", name, (errors + model.errors == errors_before) ? "pass" : "FAIL");
+endtask
+
+// A static add's relocation writes its key in the cycle in which the key's own learn takes a context and
+// is granted its candidate read, and the next relocating learn restarts that context at once (the
+// counterexample of the update model). The add moves its victim into a bank-1 row that the next key
+// shares with it.
+task automatic relocation_orphan_add_race(int first, int gap);
+  key_t added;
+  key_t next;
+  key_t moved;
+  key_t resident;
+  key_t rebuilt;
+  key_t keys[4];
+  key_state_t s;
+  int rows[fdb_hash_pkg::MAX_BANKS];
+  int counters[4];
+  int errors_before;
+  int count;
+  int found;
+  logic [63:0] entry;
+  bit command_done;
+  bit got;
+  logic [7:0] status;
+  bytes_t response;
+  string name;
+  name = $sformatf("relocation orphan ADD_RACE at %0d/%0d", first, gap);
+  start_clean();
+  errors_before = errors + model.errors;
+  for (int p = 4; p <= 9; p++)
+    host_set_port(p, 1, 4095);
+  host_set_port(ORPHAN_RESIDENT_PORT, 1, 4095);
+  replay_rows.delete();
+
+  // rows 0/x and 1/y of the added key, 1/y shared with the resident, 0/x and 1/z with the next key
+  added = replay_key(-1, 0);
+  resident = replay_key(1, row_of(added, 1));
+  next = replay_key(0, row_of(added, 0));
+  rows = '{default: -1};
+  rows[0] = row_of(added, 0);
+  rows[1] = row_of(next, 1);
+  if (!key_with_rows(51'(random64()), rows, moved))
+    error($sformatf("%s: no key has rows 0/%0d and 1/%0d", name, rows[0], rows[1]));
+  for (int b = 0; b < NUM_BANKS; b++)
+    replay_rows[b * ROWS + int'(row_of(moved, b))] = 1;
+  rebuilt = key_at(tag_of(resident), 1, row_of(next, 1));
+
+  // every other candidate row static
+  keys = '{added, next, moved, resident};
+  foreach (keys[i])
+    for (int b = 2; b < NUM_BANKS; b++)
+      if (!model.static_at.exists(b * ROWS + int'(row_of(keys[i], b))))
+        fill_static(b, row_of(keys[i], b));
+
+  // the moved key learned and counted, the resident raw-written
+  direct0.push_back(lookup(moved, ORPHAN_RESIDENT_PORT, 1));
+  settle_pipes();
+  host_read_key(moved, 1, response);
+  if (response.size() != 8 || response[3] != 8'd0)
+    error($sformatf("%s: %s not learned into bank 0", name, key_text(moved)));
+  host_raw_write(1, row_of(resident, 1), make_entry(resident, 5'd20, 1, 0, 0, 3'd0));
+  model.raw_at.delete(ROWS + int'(row_of(resident, 1)));
+  s = model.fresh();
+  s.presence = PRESENT;
+  s.ports = 32'd1 << 20;
+  s.uncounted = 1;
+  s.loc_known = 1;
+  s.bank = 1;
+  s.row = row_of(resident, 1);
+  model.put(resident, s);
+  model.put(rebuilt, model.fresh());
+  host_read_counters(1, counters);
+
+  // the add waits for a write slot, then the two learns on pipe 1 around it
+  blocker[1] = 1;
+  wait_core(8);
+  command_done = 0;
+  fork
+    begin
+      host_add(added, 9, 0, status);
+      command_done = 1;
+    end
+  join_none
+  wait_core(200);
+  for (int c = 0; c < 40; c++) begin
+    if (c == first)
+      direct1.push_back(lookup(added, 4, 1));
+    else if (c == first + gap)
+      direct1.push_back(lookup(next, 5, 1));
+    else if (c == 20)
+      direct1.push_back(idle_slot());
+    else
+      direct1.push_back(lookup(random_key(), 0, 0));
+  end
+  wait (direct1.size() == 0);
+  wait_core(20);
+  blocker[1] = 0;
+  wait (command_done);
+
+  // The next key's only victim is the moved key, whose other rows are full, so its learn is dropped.
+  model.fails_expected = counters[3] + 1;
+  sweep_lookups();
+  if (model.get(next, core_edge).presence != ABSENT)
+    error($sformatf("%s: %s stored, its only victim has no free row", name, key_text(next)));
+  // read around the model, which keeps a lost key present
+  transact(packet_key(OP_READ_KEY, moved), response, got);
+  found = got && response.size() == 8;
+  if (!found) begin
+    host_read_location(1, row_of(moved, 1), entry, 0);
+    error($sformatf("%s: %s lost, row 1/%0d holds %s", name, key_text(moved), row_of(moved, 1),
+                    entry[57] ? key_text(key_at({entry[51:32], entry[30:0]}, 1, row_of(moved, 1))) : "no entry"));
+  end
+  host_read_port(ORPHAN_RESIDENT_PORT, 1, count);
+  if (count != found)
+    error($sformatf("%s: port %0d counts %0d entries, the table holds %0d", name, ORPHAN_RESIDENT_PORT, count,
+                    found));
+  host_read_counters(1, counters);
+  model.fails_expected = -1;
+  $display("%s: %s", name, (errors + model.errors == errors_before) ? "pass" : "FAIL");
+endtask
+
+// WRITES OF OTHER ROWS OF A RELOCATION
+// The key's only dynamic candidate is the victim in bank 1, which moves to a free row of its own. A
+// raw write puts back the static entry of another row, either the key's bank-2 row or the victim's
+// bank-2 row, at a swept write slot. Only a write of a row that the context still uses drops the learn.
+typedef enum int {
+  ROW_WRITE_CANDIDATE,                          // the key's bank-2 row
+  ROW_WRITE_RESIDENT                            // the victim's bank-2 row, neither its own nor its target
+} row_write_e;
+
+localparam int ROW_WRITE_VICTIM_READ = 8;       // read slot of the victim read
+localparam int ROW_WRITE_LAST_SLOT = 30;        // write slot of the relocation
+
+task automatic relocation_row_write_once(row_write_e kind, int slot, bit dropped);
+  key_t key;
+  key_t victim;
+  key_t written;
+  int row;
+  int counters[4];
+  int errors_before;
+  bit command_done;
+  string name;
+  name = $sformatf("relocation %s at %0d", kind.name(), slot);
+  start_clean();
+  errors_before = errors + model.errors;
+  host_set_port(3, 1, 4095);
+  replay_rows.delete();
+
+  // the key's rows static but bank 1, the victim's free but its target
+  key = replay_key(-1, 0);
+  for (int b = 0; b < NUM_BANKS; b++)
+    if (b == 1)
+      fill_dynamic(b, row_of(key, b), victim);
+    else
+      fill_static(b, row_of(key, b));
+  if (kind == ROW_WRITE_RESIDENT) begin
+    fill_static(0, row_of(victim, 0));
+    fill_static(2, row_of(victim, 2));
+    row = row_of(victim, 2);
+  end else begin
+    row = row_of(key, 2);
+  end
+  written = model.static_at[2 * ROWS + row];
+  host_read_counters(1, counters);
+
+  // the learn waits for its candidate read, the raw write for its slot
+  blocker[0] = 1;
+  blocker[1] = 1;
+  wait_core(8);
+  direct0.push_back(lookup(key, 3, 1));
+  wait_core(60);
+  command_done = 0;
+  fork
+    begin
+      host_raw_write(2, row, make_entry(written, 5'd23, 1, 1, 0, 3'd0));
+      command_done = 1;
     end
+  join_none
+  wait_core(200);
+  for (int c = 0; c < 40; c++) begin
+    direct0.push_back((c inside {0, ROW_WRITE_VICTIM_READ}) ? idle_slot() : lookup(random_key(), 0, 0));
+    direct1.push_back((c inside {slot, ROW_WRITE_LAST_SLOT}) ? idle_slot() : lookup(random_key(), 0, 0));
   end
+  wait (direct0.size() == 0);
+  wait_core(20);
+  blocker[0] = 0;
+  blocker[1] = 0;
+  wait (command_done);
+  model.raw_at.delete(2 * ROWS + row);
+
+  // a dropped learn counts once and leaves the victim where it was
+  model.fails_expected = counters[3] + (dropped ? 1 : 0);
+  sweep_lookups();
+  if (model.get(key, core_edge).presence != (dropped ? ABSENT : PRESENT))
+    error($sformatf("%s: %s %s, expected it %s", name, key_text(key), dropped ? "stored" : "not stored",
+                    dropped ? "dropped" : "stored"));
+  if (model.get(victim, core_edge).presence != PRESENT)
+    error($sformatf("%s: victim %s lost", name, key_text(victim)));
+  host_read_counters(1, counters);
+  model.fails_expected = -1;
+  $display("%s: %s", name, (errors + model.errors == errors_before) ? "pass" : "FAIL");
+endtask
+
+// Each ending runs alone with +case=orphan_delete and so on.
+task automatic directed_relocation_orphan(string only);
+  int low[orphan_ending_e];
+  int step[orphan_ending_e];
+  int resident_slots[$];
+  orphan_ending_e ending;
+  watchdog_edges = core_edge + 500000;
+
+  // first offset, and the second one's distance from it
+  low = '{ORPHAN_DELETE: 4, ORPHAN_RAW: 2, ORPHAN_ADD_VICTIM: 11, ORPHAN_ADD_CANDIDATE: 11,
+          ORPHAN_CANCEL_VICTIM: 11, ORPHAN_CANCEL_CANDIDATE: 4};
+  step = '{ORPHAN_DELETE: 2, ORPHAN_RAW: 1, ORPHAN_ADD_VICTIM: 2, ORPHAN_ADD_CANDIDATE: 2,
+           ORPHAN_CANCEL_VICTIM: 1, ORPHAN_CANCEL_CANDIDATE: 1};
+  resident_slots = '{6, 7, 8, 9, 10, 11, 12, 13, 20, 29};
+  ending = ending.first();
+  do begin
+    string label;
+    label = ending.name();
+    label = label.tolower();
+    if (only == "" || only == "relocation_orphan" || only == label)
+      for (int first = low[ending]; first <= low[ending] + 2; first++)
+        for (int second = first + step[ending]; second <= first + step[ending] + 2; second++)
+          relocation_orphan_once(ending, first, second);
+    ending = ending.next();
+  end while (ending != ending.first());
+  // From cycle 16 on, the added key's lookup can draw no learn while the add commits, which the model
+  // does not accept, so the sweep stops at cycle 15.
+  if (only == "" || only == "relocation_orphan" || only == "orphan_add_race")
+    for (int first = 13; first <= 15; first++)
+      for (int gap = 1; gap <= 3; gap++)
+        relocation_orphan_add_race(first, gap);
+
+  if (only == "" || only == "relocation_orphan" || only == "row_write_candidate")
+    for (int slot = 0; slot <= 10; slot++)
+      relocation_row_write_once(ROW_WRITE_CANDIDATE, slot, slot inside {1, 2});
+  if (only == "" || only == "relocation_orphan" || only == "row_write_resident")
+    foreach (resident_slots[i])
+      relocation_row_write_once(ROW_WRITE_RESIDENT, resident_slots[i], resident_slots[i] > ROW_WRITE_VICTIM_READ);
 endtask
 
 // R1 and R11 run in the resets test, R10 in the reset sweep, R19 also in the mixed runs and R20 in the
@@ -1954,8 +2325,7 @@ task automatic test_directed();
     start_clean();
     directed_write_wait();
   end
-  if (only == "relocation_orphan")
-    directed_relocation_orphan();
+  directed_relocation_orphan(only);
 endtask
 
 task automatic test_fill();
