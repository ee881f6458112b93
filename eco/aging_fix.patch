Aging fix of design review row N13: a relocated resident is written one age younger when its new row comes first in the scanner's order.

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
index e72c309..2365aa8 100644
--- a/rtl/fdb_pkg.sv
+++ b/rtl/fdb_pkg.sv
@@ -31,6 +31,27 @@ package fdb_pkg;
   localparam int W1_AGE_LSB = 28;                 // age in word 1 bits 30:28
   localparam int W_PARITY = 31;                   // even parity over each 32-bit word
 
+  // AGE OF A MOVED RESIDENT
+  // A dynamic resident moved to a row that the scanner reaches before its old one is written one age
+  // younger. Otherwise the move would count a second visit in the pass and age the entry out a
+  // period early.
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
