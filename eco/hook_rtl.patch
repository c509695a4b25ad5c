--- a/rtl/quad/pdu_cancel.sv
+++ b/rtl/quad/pdu_cancel.sv
@@ -20,11 +20,11 @@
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
 
     function automatic bit self_or_diagonal(input int u, input int v);
         return (u == 0 && v == 0) || ((u == 1 || u == -1) && (v == 1 || v == -1));
