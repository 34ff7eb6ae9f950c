diff -ru a/tb/hle_tb.sv b/tb/hle_tb.sv
--- a/tb/hle_tb.sv	2026-12-26 02:05:39.449759749 +0000
+++ b/tb/hle_tb.sv	2026-12-26 02:26:38.665002988 +0000
@@ -47,6 +47,7 @@
   localparam logic [15:0] ADDRESS_MAP_CLEAR = 16'h0008;
   localparam logic [15:0] ADDRESS_COUNTERS = 16'h0100;
   localparam logic [15:0] ADDRESS_OCCUPANCY = 16'h0140;
+  localparam logic [15:0] ADDRESS_MARKS = 16'h0150;
   localparam logic [15:0] ADDRESS_OUTER = 16'h4000;
   localparam logic [15:0] ADDRESS_DESCRIPTOR = 16'h6000;
 
@@ -218,6 +219,10 @@
 
   logic [31:0] counter_history [HISTORY][COUNTERS];
 
+  // highest occupancy and mark read since the clk reset
+  int occupancy_seen [PARTITIONS];
+  int mark_seen [PARTITIONS];
+
   // -------------------------------------------------------------------------
   // driver state
 
@@ -507,6 +512,10 @@
 
   function void flushed_hook();
     live_keys.delete();
+    for (int p = 0; p < PARTITIONS; p++) begin
+      occupancy_seen[p] = 0;
+      mark_seen[p] = 0;
+    end
   endfunction
 
   // -------------------------------------------------------------------------
@@ -724,6 +733,8 @@
   bit background_busy = 0;
   bit background_on = 0;
   bit background_writes = 0;
+  bit background_marks = 0;
+  int marks_read = 0;
   int background_transfers = 0;
   int background_refused = 0;
 
@@ -1017,6 +1028,68 @@
       error($sformatf("counter %0d reads %0d, expected %0d to %0d", index, data, low, high));
   endtask
 
+  // an occupancy read, remembered for the marks
+  task automatic occupancy_transfer(int p, output logic [31:0] data, output int result);
+    int resets;
+    resets = reset_count;
+    ahb_transfer(0, ADDRESS_OCCUPANCY + 16'(4 * p), '0, 3'd2, data, result);
+    if (result == AHB_OKAY && reset_count == resets && !$isunknown(data) && int'(data) > occupancy_seen[p])
+      occupancy_seen[p] = int'(data);
+  endtask
+
+  // The model's mark runs ahead of the engine's during traffic, so it bounds the read from above.
+  // From below, a mark never falls under an occupancy or a mark read earlier since the reset.
+  task automatic mark_transfer(int p, bit exact, output logic [31:0] data, output int result);
+    int resets;
+    resets = reset_count;
+    ahb_transfer(0, ADDRESS_MARKS + 16'(4 * p), '0, 3'd2, data, result);
+    if (result != AHB_OKAY || reset_count != resets) return;
+    if ($isunknown(data) || data[31:4] != '0)
+      error($sformatf("stash mark %0d reads %08h", p, data));
+    else if (exact && int'(data) != model.stash_mark[p])
+      error($sformatf("stash mark %0d reads %0d, expected %0d", p, data, model.stash_mark[p]));
+    else if (int'(data) > model.stash_mark[p])
+      error($sformatf("stash mark %0d reads %0d, above the model's %0d", p, data, model.stash_mark[p]));
+    else if (int'(data) < occupancy_seen[p])
+      error($sformatf("stash mark %0d reads %0d, below the occupancy %0d read before it", p, data,
+                      occupancy_seen[p]));
+    else if (int'(data) < mark_seen[p])
+      error($sformatf("stash mark %0d reads %0d, below the mark %0d read before it", p, data, mark_seen[p]));
+    else
+      mark_seen[p] = int'(data);
+  endtask
+
+  task automatic check_occupancy(int p);
+    logic [31:0] data;
+    int result;
+    foreground_begin();
+    occupancy_transfer(p, data, result);
+    foreground_end();
+    if (result != AHB_OKAY) error($sformatf("stash occupancy %0d read gave %s", p, result_name(result)));
+    else if (data !== 32'(model.stash_occupancy(p)))
+      error($sformatf("stash occupancy %0d reads %0d, expected %0d", p, data, model.stash_occupancy(p)));
+  endtask
+
+  // the occupancy, then the mark, of one partition while its stash changes
+  task automatic read_pair(int p);
+    logic [31:0] data;
+    int result;
+    foreground_begin();
+    occupancy_transfer(p, data, result);
+    if (result == AHB_OKAY) mark_transfer(p, 0, data, result);
+    foreground_end();
+    if (result != AHB_OKAY) error($sformatf("stash occupancy or mark %0d read gave %s", p, result_name(result)));
+  endtask
+
+  task automatic check_mark(int p, bit exact);
+    logic [31:0] data;
+    int result;
+    foreground_begin();
+    mark_transfer(p, exact, data, result);
+    foreground_end();
+    if (result != AHB_OKAY) error($sformatf("stash mark %0d read gave %s", p, result_name(result)));
+  endtask
+
   task automatic check_registers(string when);
     stop_traffic();
     wait_clocks(8);
@@ -1024,9 +1097,10 @@
     expect_read(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     expect_read(ADDRESS_STATUS, 32'h1, 32'h3, "STATUS");
     for (int i = 0; i < COUNTERS; i++) check_counter(i, 1);
-    for (int p = 0; p < PARTITIONS; p++)
-      expect_read(ADDRESS_OCCUPANCY + 16'(4 * p), 32'(model.stash_occupancy(p)), 32'hFFFF_FFFF,
-                  $sformatf("stash occupancy %0d", p));
+    for (int p = 0; p < PARTITIONS; p++) begin
+      check_occupancy(p);
+      check_mark(p, 1);
+    end
   endtask
 
   // -------------------------------------------------------------------------
@@ -1173,6 +1247,7 @@
       "crossing_both": test_crossing_both();
       "ahb": test_ahb();
       "random": test_random();
+      "marks": test_marks();
       default: begin
         error($sformatf("unknown test '%s'", test_name));
         finish(0);
@@ -1231,6 +1306,7 @@
       while (foreground_depth > 0) @(posedge hclk);
       background_busy = 1;
       kind = ahb_random.below(background_writes ? 6 : 5);
+      if (background_marks && ahb_random.chance(30)) kind = 6;
       first = cycle;
       resets = reset_count;
       index = 0;
@@ -1277,6 +1353,16 @@
           end
         end
 
+        // occupancy, then the mark of the same partition
+        6: begin
+          index = ahb_random.below(PARTITIONS);
+          occupancy_transfer(index, data, result);
+          if (result == AHB_OKAY) mark_transfer(index, 0, data, result);
+          state = crossing_state(ahb_address_time, $realtime);
+          check_crossing_result(state, result, "stash occupancy and mark read");
+          marks_read++;
+        end
+
         // spare descriptor written and read back
         default: begin
           logic [7:0] spare;
@@ -2175,10 +2261,10 @@
 
     // ERROR responses
     $display("ahb: ERROR on unmapped addresses, read-only registers and other sizes");
-    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h0128, 16'h013C, 16'h0150, 16'h01FC, 16'h3FFC,
+    unmapped = '{16'h000C, 16'h0010, 16'h00FC, 16'h0128, 16'h013C, 16'h0160, 16'h01FC, 16'h3FFC,
                  16'h6800, 16'h7FFC, 16'h8000, 16'hC000, 16'hFFFC};
     read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_COUNTERS, ADDRESS_COUNTERS + 16'h24,
-                  ADDRESS_OCCUPANCY, ADDRESS_OCCUPANCY + 16'h0C};
+                  ADDRESS_OCCUPANCY, ADDRESS_OCCUPANCY + 16'h0C, ADDRESS_MARKS, ADDRESS_MARKS + 16'h0C};
     foreach (unmapped[i]) begin
       expect_error(0, unmapped[i], 3'd2, "read of an unmapped address");
       expect_error(1, unmapped[i], 3'd2, "write of an unmapped address");
@@ -2188,6 +2274,7 @@
       if (size == 2) continue;
       expect_error(0, ADDRESS_ID, 3'(size), "read of another size");
       expect_error(0, ADDRESS_COUNTERS, 3'(size), "read of another size");
+      expect_error(0, ADDRESS_MARKS + 16'h04, 3'(size), "read of another size");
       expect_error(0, descriptor_address(m_a.index), 3'(size), "read of another size");
       expect_error(1, outer_address(0, spare_row), 3'(size), "write of another size");
       expect_error(1, ADDRESS_MAP_CLEAR, 3'(size), "write of another size");
@@ -2865,6 +2952,7 @@
     $display("random: six maps, %0d%% lookups, %0d%% upserts, %0d%% deletes", share_lookup, share_upsert,
              share_delete);
     fill_traffic_maps(40);
+    background_marks = 1;
     start_background(1);
     for (int phase = 0; phase < 4; phase++) begin
       idle_percent = random.below(40);
@@ -2876,6 +2964,168 @@
       start_background(1);
     end
     stop_background();
+    $display("random: %0d occupancy and mark pairs read beside the traffic", marks_read);
+    if (marks_read == 0) error("no stash mark was read beside the traffic");
+  endtask
+
+  // -------------------------------------------------------------------------
+  // stash high-water marks
+
+  // new keys of a one-row map until the partition's stash holds the given number of entries
+  task automatic fill_stash(map_t map, int partition, int entries, bit watch);
+    while (model.stash_occupancy(partition) < entries) begin
+      send(OPCODE_UPSERT, map.outer, key_in(map, partition), random.next()[23:0]);
+      drain();
+      if (watch) begin
+        check_occupancy(partition);
+        check_mark(partition, 1);
+      end
+    end
+  endtask
+
+  // Poll STATUS[0] before a crossing read, because the ready flag reaches the hclk side some cycles
+  // after the clear ends and the read ends with ERROR until then.
+  task automatic wait_engine_ready();
+    logic [31:0] data;
+    int polls;
+    polls = 0;
+    do begin
+      read_okay(ADDRESS_STATUS, data);
+      polls++;
+      if (polls > 100) begin
+        error("STATUS[0] never rose after the clear");
+        return;
+      end
+    end while (data[0] !== 1'b1);
+  endtask
+
+  task automatic test_marks();
+    map_t map;
+    map_t walk_map;
+    key_t key;
+    key_t stashed;
+    outcome_t outcome;
+    int levels [PARTITIONS];
+    int polls;
+    int pairs;
+    int held;
+    bit found;
+
+    $display("marks: zero after reset");
+    wait_engine_ready();
+    for (int p = 0; p < PARTITIONS; p++) check_mark(p, 1);
+
+    // one stash full, the others lower, in a map of one row
+    $display("marks: stash of partition 2 filled until FULL, the others to 5, 10 and 3 entries");
+    create_map(map, 8'd1, 8'd0, 4'd0);
+    levels = '{5, 10, STASH_DEPTH, 3};
+    for (int p = 0; p < PARTITIONS; p++) fill_stash(map, p, levels[p], p == 2);
+    key = key_in(map, 2);
+    outcome = plan_update(OPCODE_UPSERT, map.outer, key, '0);
+    if (outcome.response.status != STATUS_FULL) error($sformatf("marks: insert into the full stash plans as %s",
+                                                                response_text(outcome.response)));
+    send(OPCODE_UPSERT, map.outer, key, random.next()[23:0]);
+    send(OPCODE_LOOKUP, map.outer, key);
+    check_registers("with the stash of partition 2 full");
+
+    // deletes and a map clear lower the occupancy, never the mark
+    $display("marks: seven stash entries of partition 2 deleted, then the map cleared");
+    for (int i = 0; i < 7; i++) begin
+      void'(stashed_of(map, 2, stashed));
+      send(OPCODE_DELETE, map.outer, stashed);
+      drain();
+    end
+    check_occupancy(2);
+    check_mark(2, 1);
+    clearing = 1;
+    clearing_index = map.index;
+    write_okay(ADDRESS_MAP_CLEAR, {12'd0, map.size, map.base, map.index});
+    wait_clear_status(polls);
+    drain();
+    model.map_clear(map.index, map.base, map.size);
+    clearing = 0;
+    check_registers("after the deletes and the map clear");
+
+    // a mark rises again only above its peak, read while the inserts run
+    $display("marks: stashes refilled to 9, 10, 6 and 2 entries, partition 0 read while it fills");
+    levels = '{9, 10, 6, 2};
+    for (int p = 1; p < PARTITIONS; p++) fill_stash(map, p, levels[p], 0);
+    pairs = 0;
+    for (int i = 0; i < 4 + levels[0]; i++) begin
+      send(OPCODE_UPSERT, map.outer, key_in(map, 0), random.next()[23:0]);
+      read_pair(0);
+      pairs++;
+    end
+    fork
+      drain();
+      while (pending.size() > 0 || offer_valid || updates.size() > 0) begin
+        read_pair(0);
+        pairs++;
+      end
+    join
+    $display("marks: %0d occupancy and mark pairs read while partition 0 filled", pairs);
+    check_registers("after the refill");
+
+    // a walk that ends in a slot holds the reserve entry for a few clocks
+    $display("marks: a walk in partition 1 that ends in a slot");
+    create_map(walk_map, 8'd2, 8'd8, 4'd3);
+    found = 0;
+    for (int round = 0; round < 64 && !found; round++) begin
+      key_t filler;
+      filler = '0;
+      for (int attempt = 0; attempt < 32 && !found; attempt++) begin
+        key = key_in(walk_map, 1);
+        outcome = plan_update(OPCODE_UPSERT, walk_map.outer, key, '0);
+        if (outcome.response.status != STATUS_INSERTED) continue;
+        if (outcome.steps > 0 && outcome.placed) found = 1;
+        else if (outcome.steps == 0 && !outcome.stashed) filler = key;
+      end
+      if (!found && filler != '0) begin
+        send(OPCODE_UPSERT, walk_map.outer, filler, random.next()[23:0]);
+        drain();
+      end
+    end
+    if (!found) error("marks: no insert with a walk that ends in a slot");
+    held = model.stash_occupancy(1);
+    if (model.stash_mark[1] != held) error("marks: the mark of partition 1 is above its occupancy before the walk");
+    $display("marks: walk of %0d steps, stash of partition 1 at %0d entries", outcome.steps, held);
+    send(OPCODE_UPSERT, walk_map.outer, key, random.next()[23:0]);
+    drain();
+    if (model.stash_occupancy(1) != held || model.stash_mark[1] != held + 1)
+      error($sformatf("marks: the model gives occupancy %0d and mark %0d after the walk", model.stash_occupancy(1),
+                      model.stash_mark[1]));
+    check_registers("after the walk");
+
+    // the marks are read-only, and hresetn leaves them
+    $display("marks: writes end with ERROR, hresetn keeps the marks");
+    expect_error(1, ADDRESS_MARKS, 3'd2, "write of a stash mark", 32'h0000_000F);
+    expect_error(1, ADDRESS_MARKS + 16'h08, 3'd2, "write of a stash mark", 32'h0000_0000);
+    expect_error(1, ADDRESS_MARKS + 16'h0C, 3'd2, "write of a stash mark", 32'hFFFF_FFFF);
+    for (int p = 0; p < PARTITIONS; p++) check_mark(p, 1);
+    pulse_hclk_reset(4);
+    for (int p = 0; p < PARTITIONS; p++) check_mark(p, 1);
+
+    // reads in the reset and in the clear after it end with ERROR, and the marks are zero after
+    $display("marks: rst_n clears the marks");
+    fork
+      pulse_clk_reset(40);
+      begin
+        wait (reset_state == HELD);
+        expect_error(0, ADDRESS_MARKS + 16'h08, 3'd2, "stash mark read during the reset");
+        if (rst_n !== 1'b0) error("marks: the read was not inside the reset");
+      end
+    join
+    expect_error(0, ADDRESS_MARKS, 3'd2, "stash mark read during the clear");
+    expect_error(0, ADDRESS_MARKS + 16'h0C, 3'd2, "stash mark read during the clear");
+    if (reset_state == RUNNING) error("marks: the reads were not inside the clear");
+    wait_clear_done();
+    wait_engine_ready();
+    for (int p = 0; p < PARTITIONS; p++) check_mark(p, 1);
+
+    // the marks count again from zero
+    create_map(map, 8'd1, 8'd0, 4'd0);
+    fill_stash(map, 3, 2, 1);
+    check_registers("after the reset");
   endtask
 
 endmodule
diff -ru a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh	2026-12-26 02:07:08.142268342 +0000
+++ b/tb/run.sh	2026-12-26 02:07:08.413201810 +0000
@@ -25,8 +25,9 @@
   [read_hold]="+test=read_hold"
   [crossing_clk]="+test=crossing_clk"
   [crossing_both]="+test=crossing_both"
+  [marks]="+test=marks"
 )
-order="workload latency updates hotflow reset_clk reset_hclk reset_both ahb random1 random2"
+order="workload latency updates hotflow reset_clk reset_hclk reset_both ahb random1 random2 marks"
 order="$order stale reset_release reset_update read_hold crossing_clk crossing_both"
 
 verilate() {
