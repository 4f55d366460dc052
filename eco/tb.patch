diff -ruN a/tb/qm_top_tb.sv b/tb/qm_top_tb.sv
--- a/tb/qm_top_tb.sv
+++ b/tb/qm_top_tb.sv
@@ -283,8 +283,9 @@
 
     older = model_queue[queue].size() - tail_remaining[queue];
     if (!tail_exists[queue] || tail_remaining[queue] == 0 || tail_page[queue] != page ||
-        (tail_certain[queue] && tail_count[queue] == 4)) begin
+        !tail_colors[queue][color] || (tail_certain[queue] && tail_count[queue] == 4)) begin
       run_serial++;
+      tail_remaining[queue] = 0;
       tail_exists[queue] = 1'b1;
       tail_page[queue] = page;
       tail_count[queue] = 1;
diff -ruN a/tb/qm_top_tb_tests.svh b/tb/qm_top_tb_tests.svh
--- a/tb/qm_top_tb_tests.svh
+++ b/tb/qm_top_tb_tests.svh
@@ -441,6 +441,59 @@
     end
   endtask
 
+  // the page of a run two or three entries back, with a run of another page but the same color in
+  // between, opens a descriptor
+  task automatic hazard_page_between();
+    logic [8:0]  queue = queue_id(0, 3, 12);
+    logic [22:0] first;
+    int          t;
+
+    enqueue(0, queue, new_page(), new_length(), 0);
+    wait_idle();
+    for (int gap = 1; gap <= 3; gap++) begin
+      first = new_page();
+      t = cycle + 4;
+      enqueue(0, queue, first, new_length(), t);
+      enqueue_color(0, queue, new_page(), new_length(), page_color(first), t + 1);
+      enqueue(0, queue, first, new_length(), t + 1 + gap);
+      wait_idle();
+    end
+    drain();
+    check_descriptors(0);
+  endtask
+
+  // Each ordered pair of colors on one page of its own queue, behind a stored packet so that no seal
+  // closes the run. The gaps of 1 to 4 cycles take the earlier run from each forwarding stage and
+  // from the tail-state memory.
+  task automatic hazard_color_pairs();
+    logic [22:0] page;
+    int          earlier;
+    int          later;
+    int          expected;
+    int          t;
+
+    for (int gap = 1; gap <= 4; gap++) begin
+      for (int pair = 0; pair < 16; pair++)
+        enqueue(pair % 4, queue_id(0, pair / 4, pair % 4 + 8), new_page(), new_length(), 0);
+      wait_idle();
+      read_free(0, earlier);
+      expected = 0;
+      t = cycle + 4;
+      for (int pair = 0; pair < 16; pair++) begin
+        page = new_page();
+        enqueue_color(0, queue_id(0, pair / 4, pair % 4 + 8), page, new_length(), 2'(pair / 4), t + 8 * pair);
+        enqueue_color(0, queue_id(0, pair / 4, pair % 4 + 8), page, new_length(), 2'(pair % 4), t + 8 * pair + gap);
+        expected += (pair / 4 == pair % 4) ? 1 : 2;
+      end
+      wait_idle();
+      read_free(0, later);
+      if (earlier - later != expected)
+        mismatch($sformatf("color pairs %0d cycles apart took %0d descriptors, expected %0d", gap, earlier - later, expected));
+      drain();
+    end
+    check_descriptors(0);
+  endtask
+
   task automatic test_hazards();
     hazard_protocol_cases();
     hazard_enqueue_order();
@@ -452,6 +505,8 @@
     hazard_refill_stall();
     hazard_burst_descriptors();
     hazard_burst_every_queue();
+    hazard_color_pairs();
+    hazard_page_between();
   endtask
 
   // error injection
@@ -847,7 +902,8 @@
     for (int s = 0; s < SLICES; s += 3)
       check_counters(queue_id(s, 1, 3));
 
-    // the mark against a short threshold, counted from the first packet of the run
+    // the mark against a short threshold, counted from the first packet of the run; a packet of
+    // another color on the same page opens a run of its own, which is marked from its own arrival
     write_threshold(2, 1, 20'd8);
     write_threshold(2, 2, 20'd0);
     q = queue_id(2, 1, 0);
@@ -858,9 +914,13 @@
     page = new_page();
     enqueue_color(0, deep, page, new_length(), 2'd1, 0);
     step(400);
+    read_register(slice_address(2, FREE_DESCRIPTORS), data);
+    start = int'(data);
     enqueue(0, q, new_page(), new_length(), 0);
     enqueue_color(0, deep, page, new_length(), 2'd3, 0);
     wait_idle();
+    expect_register(slice_address(2, FREE_DESCRIPTORS), 32'(start - 2), 32'hFFFF_FFFF,
+                    "descriptors after a packet of another color on the open page");
     request(q, 0);
     request(q, 0);
     request(deep, 0);
