diff -ru a/rtl/hle_ahb.sv b/rtl/hle_ahb.sv
--- a/rtl/hle_ahb.sv	2026-12-26 02:01:26.800619667 +0000
+++ b/rtl/hle_ahb.sv	2026-12-26 02:01:26.893253795 +0000
@@ -105,7 +105,7 @@
   assign hit_status = ahb_haddr == 16'h0004;
   assign hit_clear = ahb_haddr == 16'h0008;
   assign hit_counter = (ahb_haddr[15:8] == 8'h01)
-                       & ((ahb_haddr[7:0] <= 8'h24) | ((ahb_haddr[7:0] >= 8'h40) & (ahb_haddr[7:0] <= 8'h4C)));
+                       & ((ahb_haddr[7:0] <= 8'h24) | ((ahb_haddr[7:0] >= 8'h40) & (ahb_haddr[7:0] <= 8'h5C)));
   assign hit_outer = ahb_haddr[15:13] == 3'b010;
   assign hit_desc = ahb_haddr[15:11] == 5'b01100;
   assign hit_table = hit_outer | hit_desc;
diff -ru a/rtl/hle_counters.sv b/rtl/hle_counters.sv
--- a/rtl/hle_counters.sv	2026-12-26 02:01:26.800586364 +0000
+++ b/rtl/hle_counters.sv	2026-12-26 02:01:26.892487029 +0000
@@ -79,6 +79,25 @@
     assign count[i] = value;
   end
 
+  // stash high-water marks, loaded when the occupancy passes them
+  logic [3:0] stash_count [4];
+  logic [3:0] stash_mark [4];
+
+  assign stash_count[0] = stash_count0;
+  assign stash_count[1] = stash_count1;
+  assign stash_count[2] = stash_count2;
+  assign stash_count[3] = stash_count3;
+
+  for (genvar p = 0; p < 4; p++) begin : g_mark
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        stash_mark[p] <= 4'd0;
+      end else if (stash_count[p] > stash_mark[p]) begin
+        stash_mark[p] <= stash_count[p];
+      end
+    end
+  end
+
   // read mux
   always_comb begin
     read_value = '0;
@@ -90,6 +109,10 @@
       5'd17: read_value = {28'd0, stash_count1};
       5'd18: read_value = {28'd0, stash_count2};
       5'd19: read_value = {28'd0, stash_count3};
+      5'd20: read_value = {28'd0, stash_mark[0]};
+      5'd21: read_value = {28'd0, stash_mark[1]};
+      5'd22: read_value = {28'd0, stash_mark[2]};
+      5'd23: read_value = {28'd0, stash_mark[3]};
       default: ;
     endcase
   end
