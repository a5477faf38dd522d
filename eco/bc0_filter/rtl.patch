--- a/rtl/gb_bunch_counter.sv
+++ b/rtl/gb_bunch_counter.sv
@@ -20,6 +20,17 @@
 
   assign bunch_following = (bunch == LAST_BUNCH) ? 12'd0 : bunch + 12'd1;
 
+  // realignment filter: a BC0 that finds the aligned counter at another value than the offset leaves the count
+  // and sets realign_pending; the next BC0 with the flag set realigns, whatever it finds. offset_write follows
+  // the register load by one cycle, so a BC0 in that cycle counts as not aligned: it loads the new offset and is
+  // no mismatch.
+  logic realign_pending;
+  logic bc0_mismatch;
+  logic bc0_filtered;
+
+  assign bc0_mismatch = bc0 & aligned & ~offset_write & (bunch_following != bc0_offset);
+  assign bc0_filtered = bc0_mismatch & ~realign_pending;
+
   // bunch register
   logic bunch_clock;
 
@@ -33,7 +44,7 @@
   always_ff @(posedge bunch_clock or negedge core_rst_n) begin
     if (!core_rst_n) begin
       bunch <= '0;
-    end else if (bc0) begin
+    end else if (bc0 && !bc0_filtered) begin
       bunch <= bc0_offset;
     end else begin
       bunch <= bunch_following;
@@ -47,7 +58,7 @@
       bc0_seen <= 1'b0;
       mismatch <= 1'b0;
     end else begin
-      mismatch <= decoded & bc0 & aligned & (bunch_following != bc0_offset);
+      mismatch <= decoded & bc0_mismatch;
 
       // offset_write follows the register load by one cycle, so a bc0 in that cycle has used the new offset
       if (decoded && bc0) begin
@@ -62,6 +73,17 @@
     end
   end
 
+  // the flag of a filtered BC0; a write of BC0_OFFSET clears it, ahead of a set in the same cycle
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      realign_pending <= 1'b0;
+    end else if (offset_write) begin
+      realign_pending <= 1'b0;
+    end else if (decoded && bc0) begin
+      realign_pending <= bc0_filtered;
+    end
+  end
+
   // orbit counter
   logic orbit_enable;
   logic orbit_clock;
--- a/rtl/gb_register_file.sv
+++ b/rtl/gb_register_file.sv
@@ -68,7 +68,7 @@
 );
 
   localparam logic [11:0] PART_NUMBER = 12'h47B;
-  localparam logic [3:0] REVISION = 4'd3;
+  localparam logic [3:0] REVISION = 4'd4;
   localparam logic [11:0] LAST_BUNCH = 12'd3563;
 
   // the read distance is fixed by the buffer, and is recorded with the phases
