--- a/model/minorca_model.sv
+++ b/model/minorca_model.sv
@@ -118,6 +118,9 @@
     longint lock_losses;
     longint master_errors;
 
+    // LOCK_LOST, one flag a channel
+    bit [15:0] lock_lost;
+
     segment_t segments[$];
     string doubts[$];
 
@@ -160,6 +163,7 @@
       drop_dead_time = 0;
       lock_losses = 0;
       master_errors = 0;
+      lock_lost = 0;
       segments.delete();
     endfunction
 
@@ -205,6 +209,11 @@
       dead_time[c] = value & 24'hFFFFFF;
     endfunction
 
+    // write-one-to-clear
+    function void write_lock_lost(bit [31:0] value);
+      lock_lost &= ~value[15:0];
+    endfunction
+
     // one record as the core decodes it
     function void record(bit [47:0] value, bit optional = 0);
       case (value[47:46])
@@ -335,6 +344,7 @@
         return;
       end
       lock_losses++;
+      lock_lost[c] = 1;
       foreach (state.open_list[i]) begin
         flush_one(c, state.open_list[i]);
       end
