diff -ru a/model/hle_model.sv b/model/hle_model.sv
--- a/model/hle_model.sv	2026-12-26 02:05:39.451153728 +0000
+++ b/model/hle_model.sv	2026-12-26 02:06:19.974638232 +0000
@@ -75,6 +75,7 @@
     entry_t      new_entry;
     int          transition;
     int          update_id;
+    int          old_mark;
   } change_t;
 
   typedef struct packed {
@@ -201,6 +202,7 @@
     key_t        slot_key [PARTITIONS][2][2][ROWS];
     logic [23:0] slot_value [PARTITIONS][2][2][ROWS];
     entry_t      stash [PARTITIONS][STASH_DEPTH];
+    int          stash_mark [PARTITIONS];
 
     logic [31:0] counter [COUNTERS];
 
@@ -237,6 +239,7 @@
           end
         end
         for (int e = 0; e < STASH_DEPTH; e++) stash[p][e] = '0;
+        stash_mark[p] = 0;
       end
       for (int i = 0; i < COUNTERS; i++) counter[i] = '0;
       log.delete();
@@ -450,8 +453,12 @@
       change.new_entry = entry;
       change.transition = transition;
       change.update_id = update_id;
+      change.old_mark = stash_mark[p];
       log.push_back(change);
       stash[p][e] = entry;
+
+      // every state counts, so a walk's reserve entry raises the mark while it is held
+      if (stash_occupancy(p) > stash_mark[p]) stash_mark[p] = stash_occupancy(p);
     endfunction
 
     // writes logged so far make one state that a probe can see
@@ -471,6 +478,7 @@
         change = log.pop_back();
         if (change.stash) begin
           stash[change.partition][change.entry] = change.old_entry;
+          stash_mark[change.partition] = change.old_mark;
         end else begin
           slot_key[change.partition][change.which_table][change.slot][change.row] = change.old_entry.key;
           slot_value[change.partition][change.which_table][change.slot][change.row] =
