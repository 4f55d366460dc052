--- a/rtl/slice_enqueue.sv
+++ b/rtl/slice_enqueue.sv
@@ -159,6 +159,7 @@
   logic  select_f1;
   logic  select_f2;
   logic  select_memory;
+  logic  color_forward;
   head_t e2_memory;
   logic  e2_single;
   logic  e2_double;
@@ -179,6 +180,9 @@
     select_f1 <= !match_e2 && match_e3;
     select_f2 <= !match_e2 && !match_e3 && match_f1;
     select_memory <= !match_e2 && !match_e3 && !match_f1;
+    color_forward <= match_e2 ? e2.color == e1.color
+                   : match_e3 ? e3_run.color == e1.color
+                   : f1_run.color == e1.color;
   end
 
   // source run of the merge
@@ -210,6 +214,7 @@
 
   // merge compare
   logic page_equal;
+  logic color_equal;
   logic run_full;
   logic seal_hit;
   logic merge_match;
@@ -219,9 +224,14 @@
                       | (select_f1 & (f1_run.page == e2.page))
                       | (select_f2 & (f2_run.page == e2.page))
                       | (select_memory & (e2_memory.run.page == e2.page));
+
+  // The color of a forwarded run is compared a cycle ahead, so only a select enters the merge loop.
+  // The run still being decided in E2 is compared through its packet's color, which it always has,
+  // because a packet of another color never merges.
+  assign color_equal = select_memory ? e2_memory.run.color == e2.color : color_forward;
   assign run_full = source.count == 2'(RUN_PACKETS - 1);
   assign seal_hit = seal_valid && seal_queue == e2.queue && seal_index == tail_now;
-  assign merge_match = page_equal & ~run_full & open_now & ~seal_hit;
+  assign merge_match = page_equal & color_equal & ~run_full & open_now & ~seal_hit;
 
   // decision
   logic memory_used;
