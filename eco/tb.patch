diff -ruN a/tb/qm_top_tb.sv b/tb/qm_top_tb.sv
--- a/tb/qm_top_tb.sv
+++ b/tb/qm_top_tb.sv
@@ -300,8 +300,9 @@
 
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
@@ -441,6 +441,68 @@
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
+  // Each ordered pair of colors on one page of its own queue in every slice, behind a stored packet so
+  // that no seal closes the run. The gaps of 1 to 4 cycles take the earlier run from each forwarding
+  // stage and from the tail-state memory. Lane l carries slices l and l + 4, six cycles apart.
+  task automatic hazard_color_pairs();
+    logic [8:0]  queue;
+    logic [22:0] page;
+    int          earlier [SLICES];
+    int          later;
+    int          expected;
+    int          t;
+
+    for (int gap = 1; gap <= 4; gap++) begin
+      for (int s = 0; s < SLICES; s++)
+        for (int pair = 0; pair < 16; pair++)
+          enqueue(s % 4, queue_id(s, pair / 4, pair % 4 + 8), new_page(), new_length(), 0);
+      wait_idle();
+      for (int s = 0; s < SLICES; s++)
+        read_free(s, earlier[s]);
+      expected = 0;
+      for (int pair = 0; pair < 16; pair++)
+        expected += (pair / 4 == pair % 4) ? 1 : 2;
+      t = cycle + 4;
+      for (int pair = 0; pair < 16; pair++)
+        for (int s = 0; s < SLICES; s++) begin
+          queue = queue_id(s, pair / 4, pair % 4 + 8);
+          page = new_page();
+          enqueue_color(s % 4, queue, page, new_length(), 2'(pair / 4), t + 12 * pair + 6 * (s / 4));
+          enqueue_color(s % 4, queue, page, new_length(), 2'(pair % 4), t + 12 * pair + 6 * (s / 4) + gap);
+        end
+      wait_idle();
+      for (int s = 0; s < SLICES; s++) begin
+        read_free(s, later);
+        if (earlier[s] - later != expected)
+          mismatch($sformatf("color pairs %0d cycles apart took %0d descriptors in slice %0d, expected %0d",
+                             gap, earlier[s] - later, s, expected));
+      end
+      drain();
+    end
+    check_all_descriptors();
+  endtask
+
   task automatic test_hazards();
     hazard_protocol_cases();
     hazard_enqueue_order();
@@ -452,6 +514,8 @@
     hazard_refill_stall();
     hazard_burst_descriptors();
     hazard_burst_every_queue();
+    hazard_color_pairs();
+    hazard_page_between();
   endtask
 
   // error injection
@@ -847,7 +911,8 @@
     for (int s = 0; s < SLICES; s += 3)
       check_counters(queue_id(s, 1, 3));
 
-    // the mark against a short threshold, counted from the first packet of the run
+    // the mark against a short threshold, counted from the first packet of the run; a packet of
+    // another color on the same page opens a run of its own, which is marked from its own arrival
     write_threshold(2, 1, 20'd8);
     write_threshold(2, 2, 20'd0);
     q = queue_id(2, 1, 0);
@@ -858,9 +923,13 @@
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
