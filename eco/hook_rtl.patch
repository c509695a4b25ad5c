--- a/rtl/quad/pdu_cancel.sv
+++ b/rtl/quad/pdu_cancel.sv
@@ -20,11 +20,19 @@
     localparam int FOLLOWING = 2;
 
     // pair table: the second event lies (dx, dy) sites and dt rounds (0 or 1) from the first
-    localparam int PAIRS = 3;
-    localparam int PAIR_DX [PAIRS] = '{1, 1, 0};
-    localparam int PAIR_DY [PAIRS] = '{1, -1, 0};
-    localparam int PAIR_DT [PAIRS] = '{0, 0, 1};
-    localparam int PAIR_RULE [PAIRS] = '{0, 0, 1};
+    localparam int PAIRS = 4;
+    localparam int PAIR_DX [PAIRS] = '{1, 1, 0, 1};
+    localparam int PAIR_DY [PAIRS] = '{1, -1, 0, 1};
+    localparam int PAIR_DT [PAIRS] = '{0, 0, 1, 1};
+    localparam int PAIR_RULE [PAIRS] = '{0, 0, 1, 2};
+
+    // The hook pair, the last entry, was added by an ECO. The results of the other pairs
+    // are kept as nets of their own, so that the ECO adds the hook pair's effect to them.
+    localparam int HOOK = 3;
+    (* keep *) logic [168:0] base_residual;
+    (* keep *) logic [168:0] base_next_live;
+    (* keep *) logic [143:0] base_flip_main;
+    (* keep *) logic [143:0] base_flip_anti;
 
     function automatic bit self_or_diagonal(input int u, input int v);
         return (u == 0 && v == 0) || ((u == 1 || u == -1) && (v == 1 || v == -1));
@@ -170,8 +178,10 @@
             end
         end
 
-        assign residual_events[p] = live_events[p] & owned[p] & ~|cancelled;
-        assign next_live_events[p] = round_events[FOLLOWING][p] & ~|killed;
+        assign base_residual[p] = live_events[p] & owned[p] & ~|cancelled[HOOK-1:0];
+        assign base_next_live[p] = round_events[FOLLOWING][p] & ~|killed[HOOK-1:0];
+        assign residual_events[p] = base_residual[p] & ~cancelled[HOOK];
+        assign next_live_events[p] = base_next_live[p] & ~killed[HOOK];
     end
 
     // data flips, one per cancelled pair of distinct sites
@@ -197,8 +207,10 @@
             end
         end
 
-        assign flip_main[d] = |main_pair;
-        assign flip_anti[d] = |anti_pair;
+        assign base_flip_main[d] = |main_pair[HOOK-1:0];
+        assign flip_main[d] = base_flip_main[d] | main_pair[HOOK];
+        assign base_flip_anti[d] = |anti_pair[HOOK-1:0];
+        assign flip_anti[d] = base_flip_anti[d] | anti_pair[HOOK];
     end
 
 endmodule
