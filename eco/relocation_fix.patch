Relocation fix of design review row T1: a context takes only the return of a read granted in its
current learn, and the directed run's steps that show the race.

diff --git a/rtl/fdb_relocation.sv b/rtl/fdb_relocation.sv
index a967d39..cfd8c39 100644
--- a/rtl/fdb_relocation.sv
+++ b/rtl/fdb_relocation.sv
@@ -186,7 +186,9 @@ module fdb_relocation
   end
 
   // READ OWNERS
-  // Engine read data return three cycles after the grant.
+  // Engine read data return three cycles after the grant. A context takes only the return of a read
+  // granted in its current learn: one that leaves in its grant cycle is empty in the next cycle, so
+  // its owner bit is dropped there, and a context that restarts at once owns only its new read.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       owner_s2 <= '0;
@@ -194,7 +196,7 @@ module fdb_relocation
       owner_s4 <= '0;
     end else begin
       owner_s2 <= read_slot ? read_choice : '0;
-      owner_s3 <= owner_s2;
+      owner_s3 <= owner_s2 & busy;
       owner_s4 <= owner_s3;
     end
   end
