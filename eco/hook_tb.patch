diff --git a/tb/pdu_quad_tb.sv b/tb/pdu_quad_tb.sv
index 8f07d9d..bbbc31e 100644
--- a/tb/pdu_quad_tb.sv
+++ b/tb/pdu_quad_tb.sv
@@ -173,6 +173,11 @@ module pdu_quad_tb;
   int     empty_event_rounds = 0;
   int     empty_correction_rounds = 0;
   int     rule_mattered = 0;
+  int     hook_cancelled = 0;
+  int     hook_kept = 0;
+  int     hook_guards[W + 4];
+  int     hook_held_rises = 0;
+  int     hook_held_falls = 0;
   int     resets = 0;
   int     resets_holding = 0;
   int     resets_mid_round = 0;
@@ -195,16 +200,25 @@ module pdu_quad_tb;
     raw[0] = (t >= 1) ? round_raw[(t - 1) % RB] : '0;
     for (int k = 0; k <= W; k++)
       raw[k + 1] = round_raw[(t + k) % RB];
-    decide(raw, round_live[t % RB], rules[0], rules[1], residual, clear_next, words);
+    decide_rules(raw, round_live[t % RB], rules, residual, clear_next, words);
 
-    // how often a disabled rule changes the outcome
-    if (rules[1:0] != 2'b11) begin
+    // how often a disabled rule changes the outcome, and the hook rule either way
+    begin
       frame_t residual_all;
       frame_t clear_all;
       bit [11:0] words_all[WORDS];
-      decide(raw, round_live[t % RB], 1'b1, 1'b1, residual_all, clear_all, words_all);
-      if ((residual_all & owned_sites) != (residual & owned_sites))
-        rule_mattered++;
+      decide_rules(raw, round_live[t % RB], rules ^ 3'b100, residual_all, clear_all, words_all);
+      if ((residual_all & owned_sites) != (residual & owned_sites)) begin
+        if (rules[2])
+          hook_cancelled++;
+        else
+          hook_kept++;
+      end
+      if (rules != 3'b111) begin
+        decide_rules(raw, round_live[t % RB], 3'b111, residual_all, clear_all, words_all);
+        if ((residual_all & owned_sites) != (residual & owned_sites))
+          rule_mattered++;
+      end
     end
 
     round_live[(t + 1) % RB] &= ~clear_next;
@@ -287,14 +301,15 @@ module pdu_quad_tb;
     return m;
   endfunction
 
-  // kind 0 pairs (c, r) with (c + 1, r + 1), kind 1 with (c - 1, r + 1), kind 2 is (c, r) in two rounds
+  // kind 0 pairs (c, r) with (c + 1, r + 1), kind 1 with (c - 1, r + 1), kind 2 is (c, r) in two rounds,
+  // kind 3 pairs (c, r) with (c + 1, r + 1) one round later
   function automatic bit try_pair(int kind, int c, int r, int t);
     int bc;
     int br;
     int a;
     int b;
     frame_t region;
-    bc = (kind == 0) ? c + 1 : (kind == 1) ? c - 1 : c;
+    bc = (kind == 1) ? c - 1 : (kind == 2) ? c : c + 1;
     br = (kind == 2) ? r : r + 1;
     if (!in_window(c, r) || !in_window(bc, br))
       return 1'b0;
@@ -306,11 +321,11 @@ module pdu_quad_tb;
         return 1'b0;
     if (plan_reserved[t % AHEAD][a] || plan_reserved[t % AHEAD][b])
       return 1'b0;
-    if (kind == 2 && plan_reserved[(t + 1) % AHEAD][a])
+    if (kind >= 2 && plan_reserved[(t + 1) % AHEAD][b])
       return 1'b0;
     plan_events[t % AHEAD][a] = 1'b1;
-    if (kind == 2)
-      plan_events[(t + 1) % AHEAD][a] = 1'b1;
+    if (kind >= 2)
+      plan_events[(t + 1) % AHEAD][b] = 1'b1;
     else
       plan_events[t % AHEAD][b] = 1'b1;
     for (int k = t - 1; k <= t + W; k++)
@@ -324,8 +339,11 @@ module pdu_quad_tb;
       gc = c - 1 + rnd(4);
       gr = r - 1 + rnd(4);
       k = t - 2 + rnd(W + 4);
-      if (in_window(gc, gr))
+      if (in_window(gc, gr)) begin
         plan_events[k % AHEAD][window_site(gc, gr)] = 1'b1;
+        if (kind == 3)
+          hook_guards[k - t + 2]++;
+      end
     end
     return 1'b1;
   endfunction
@@ -349,12 +367,12 @@ module pdu_quad_tb;
     // pairs decided at round k + 2, the first at the next place of a sweep over every site and kind
     for (int i = 0; i < pair_attempts; i++) begin
       if (i == 0) begin
-        void'(try_pair((sweep / 169) % 3, (sweep % 169) % SIZE, (sweep % 169) / SIZE, k + 2));
+        void'(try_pair((sweep / 169) % 4, (sweep % 169) % SIZE, (sweep % 169) / SIZE, k + 2));
         sweep++;
       end else begin
         int tries;
         tries = 0;
-        while (tries < 4 && !try_pair(rnd(3), rnd(SIZE), rnd(SIZE), k + 2))
+        while (tries < 4 && !try_pair(rnd(4), rnd(SIZE), rnd(SIZE), k + 2))
           tries++;
       end
     end
@@ -547,6 +565,8 @@ module pdu_quad_tb;
   bit        cor_hold = 1'b0;
   bit [33:0] cor_hold_value = '0;
   bit        ready_hold = 1'b0;
+  bit [2:0]  rules_taken = '0;
+  bit        shift_waiting = 1'b0;
 
   // syn_ready after row 12, counted from the last core reset
   int        after_rounds = 0;
@@ -682,6 +702,22 @@ module pdu_quad_tb;
     end
     low_prev = !core_rst_n;
 
+    // the hook enable changes while a full emit buffer holds the shift, each held shift counted once
+    // by the direction of its first change
+    if (!core_rst_n || syn_ready) begin
+      shift_waiting = 1'b0;
+    end else if (shift_waiting && rule_enable[2] != rules_taken[2]) begin
+      if (rules_taken[2])
+        hook_held_falls++;
+      else
+        hook_held_rises++;
+      shift_waiting = 1'b0;
+    end
+    if (core_rst_n && syn_valid && syn_ready && syn_last) begin
+      shift_waiting = 1'b1;
+      rules_taken = rule_enable;
+    end
+
     // rows, offered through a reset so that the first cycle after it has one
     if (!row_active && (traffic_on || reference_pending))
       start_round();
@@ -869,12 +905,23 @@ module pdu_quad_tb;
       fail("bench: no back-pressure on an output or no row held by syn_ready");
     if (after_armed == 0)
       fail("bench: no row 12 taken with a free emit buffer, so syn_ready after it was never checked");
+    if (hook_cancelled == 0 || hook_kept == 0)
+      fail("bench: no hook pair cancelled, or none kept by a clear enable");
+    if (hook_held_rises == 0)
+      fail("bench: the hook enable never rose while a shift was held");
+    if (hook_held_falls == 0)
+      fail("bench: the hook enable never fell while a shift was held");
+    for (int k = 0; k < W + 4; k++)
+      if (hook_guards[k] == 0)
+        fail($sformatf("bench: no hook pair with a guard event %0d rounds from its first round", k - 2));
     $display("summary [%s]: quadrant %0d, %0d rounds in, %0d decided (%0d and %0d without events or corrections), %0d residual events, %0d correction records, %0d decisions changed by a disabled rule, %0d resets (%0d holding an output, %0d in a round), %0d event and %0d correction beats, %0d cycles",
              test_name, quadrant_value, rounds_total, rounds_decided, empty_event_rounds, empty_correction_rounds,
              events_expected, records_expected, rule_mattered, resets, resets_holding, resets_mid_round, evt_beats,
              cor_beats, cycle);
     $display("summary [%s]: syn_ready after row 12 checked %0d times, %0d of them with a valid oldest round",
              test_name, after_armed, after_armed_oldest);
+    $display("summary [%s]: hook rule changed %0d decisions with its enable set and %0d with it clear, hook enable rose in %0d and fell in %0d held shifts",
+             test_name, hook_cancelled, hook_kept, hook_held_rises, hook_held_falls);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
diff --git a/tb/pdu_tb.sv b/tb/pdu_tb.sv
index 799a8f1..bd0877f 100644
--- a/tb/pdu_tb.sv
+++ b/tb/pdu_tb.sv
@@ -196,6 +196,8 @@ module pdu_tb;
   // statistics
   longint total_residual = 0;
   longint total_decided = 0;
+  longint hook_decisions = 0;
+  longint hook_changed = 0;
   int     quad_residual[4];
 
   // bench counters, mirroring the core registers
@@ -358,8 +360,20 @@ module pdu_tb;
 
     slot = t % RB;
     fill_raw(t, raw);
-    decide(raw, round_live[slot], ctrl[0], ctrl[1], residual, clear_next, words);
+    decide_rules(raw, round_live[slot], ctrl[2:0], residual, clear_next, words);
     previous = (t >= 1) ? round_residual[(t - 1) % RB] : '0;
+
+    // decisions with the hook rule on, and those that it changed
+    if (ctrl[2] && !uncertain) begin
+      frame_t residual_off;
+      frame_t clear_off;
+      bit [11:0] words_off[WORDS];
+      hook_decisions++;
+      decide_rules(raw, round_live[slot], {1'b0, ctrl[1:0]}, residual_off, clear_off, words_off);
+      if (residual_off != residual)
+        hook_changed++;
+    end
+
     escalate = ctrl[3];
     for (int i = 0; i < close_controls.size(); i++)
       if (close_controls[i].round == t)
@@ -372,7 +386,7 @@ module pdu_tb;
       bit [11:0] words2[WORDS];
       bit [7:0] crossed2;
       bit same;
-      decide(raw, round_live[slot], alt[0], alt[1], residual2, clear2, words2);
+      decide_rules(raw, round_live[slot], alt[2:0], residual2, clear2, words2);
       crossed2 = crossing(residual2, previous, alt[3]);
       same = (residual2 == residual) && (clear2 == clear_next) && (crossed2 == crossed);
       for (int w = 0; w < WORDS; w++)
@@ -1675,6 +1689,8 @@ module pdu_tb;
              (total_decided > 0) ? real'(total_residual) / real'(total_decided) : 0.0,
              quad_residual[0], quad_residual[1], quad_residual[2], quad_residual[3], core_resets,
              count_stale, count_unmatched, deferred_sent, deferred_to_empty, cycle);
+    $display("summary [%s]: %0d rounds decided with the hook rule on, %0d of them changed by it", test_name,
+             hook_decisions, hook_changed);
     finishing = 1'b1;
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -2075,6 +2091,56 @@ module pdu_tb;
     end
   endfunction
 
+  // hook pair a = (ax, ay) in round t and b = a + (1, 1) in round t + 1, t = block start + 2. Kind 0
+  // is the pair alone, kinds 1 to 72 add a guard on region site (kind - 1) % 8 in block round
+  // (kind - 1) / 8, kinds 73 to 75 one beside the region in round t + 1, and kinds 76 to 78 move the
+  // second event to another diagonal neighbour of a.
+  localparam int HOOK_CASES = 79;
+
+  function automatic void hook_case(int kind, int ax, int ay, int base, bit hook_on, bit check);
+    int region_x[8] = '{0, -1, 1, -1, 1, 2, 0, 2};
+    int region_y[8] = '{0, -1, -1, 1, 1, 0, 2, 2};
+    int other_x[6] = '{1, 0, 2, 1, -1, -1};
+    int other_y[6] = '{0, 1, 1, -1, 1, -1};
+    int bx;
+    int by;
+    bit cancelled;
+    bx = ax + 1;
+    by = ay + 1;
+    cancelled = hook_on && owner_of(ax, ay) == owner_of(bx, by);
+    if (kind >= 76) begin
+      bx = ax + other_x[kind - 73];
+      by = ay + other_y[kind - 73];
+      cancelled = 1'b0;
+    end else if (kind >= 73) begin
+      plan_event(ax + other_x[kind - 73], ay + other_y[kind - 73], 3);
+    end else if (kind >= 1) begin
+      int g;
+      int offset;
+      g = (kind - 1) % 8;
+      offset = (kind - 1) / 8;
+      if (!(g == 0 && offset == 2) && !(g == 4 && offset == 3)) begin
+        plan_event(ax + region_x[g], ay + region_y[g], offset);
+        if (offset >= 1 && offset <= 2 + W)
+          cancelled = 1'b0;
+      end
+    end
+    plan_event(ax, ay, 2);
+    plan_event(bx, by, 3);
+    plan_expect(check, base, ax, ay, 2, !cancelled);
+    plan_expect(check, base, bx, by, 3, !cancelled);
+  endfunction
+
+  // a hook pair with an optional guard (gx, gy) in block round goffset
+  function automatic void hook_at(int ax, int ay, int gx, int gy, int goffset, bit cancelled, int base);
+    plan_event(ax, ay, 2);
+    plan_event(ax + 1, ay + 1, 3);
+    if (gx >= 0)
+      plan_event(gx, gy, goffset);
+    plan_expect(1'b1, base, ax, ay, 2, !cancelled);
+    plan_expect(1'b1, base, ax + 1, ay + 1, 3, !cancelled);
+  endfunction
+
   task automatic send_plan();
     for (int i = 0; i < 10; i++)
       send_round(plan[i]);
@@ -2102,10 +2168,17 @@ module pdu_tb;
     share_pct = 50;
     inner_random = 1'b0;
     rounds = 160;
+
+    // The hook rule is on for the whole run, so that the power figure includes it. Every round
+    // decided so far must have been decided with it.
+    set_control(16'h0007);
     for (int r = 0; r < rounds; r++)
       send_round(workload_round());
     wait_north();
     $display("FIGURE round_cycles %0d", round_cycles(12, rounds - 1));
+    if (total_decided < rounds - W || hook_decisions != total_decided)
+      fail($sformatf("bench: %0d of %0d workload rounds decided with the hook rule on", hook_decisions,
+                     total_decided));
 
     // empty rounds at the end carry the last deferred corrections
     send_empty(4);
@@ -2509,6 +2582,72 @@ module pdu_tb;
       send_round(moderate_round());
   endtask
 
+  // CONTROL goes from old_control to new_control while full emit buffers hold back the shift of
+  // round t + W, so the new value applies from round t + W + 1. Rounds t - 2 and t - 1 fire on every
+  // site and fill both halves, and round t must still be decided with the rules of round t + W.
+  task automatic held_shift_rules(bit [15:0] old_control, bit [15:0] new_control);
+    frame_t holes;
+    frame_t pairs;
+    frame_t repeats;
+    int anchor_x[4] = '{3, 14, 3, 14};
+    int anchor_y[4] = '{3, 3, 14, 14};
+    int t;
+
+    set_control(old_control);
+    send_empty(W);
+    wait_quiet(15000);
+
+    // space-like pair a, a + (1, 1), time-like pair on a + (4, 0) and hook pair a + (1, 4), a + (2, 5),
+    // quiet around in round t - 1
+    holes = '0;
+    pairs = '0;
+    repeats = '0;
+    for (int q = 0; q < 4; q++) begin
+      int x;
+      int y;
+      x = anchor_x[q];
+      y = anchor_y[q];
+      for (int v = y - 2; v <= y + 7; v++)
+        for (int u = x - 2; u <= x + 6; u++)
+          holes[site(u, v)] = 1'b1;
+      pairs[site(x, y)] = 1'b1;
+      pairs[site(x + 1, y + 1)] = 1'b1;
+      pairs[site(x + 4, y)] = 1'b1;
+      repeats[site(x + 4, y)] = 1'b1;
+      pairs[site(x + 1, y + 4)] = 1'b1;
+      repeats[site(x + 2, y + 5)] = 1'b1;
+    end
+    next_round_index(t);
+    t += 3;
+    for (int q = 0; q < 4; q++) begin
+      expect_model(t, anchor_x[q], anchor_y[q], !old_control[0]);
+      expect_model(t, anchor_x[q] + 1, anchor_y[q] + 1, !old_control[0]);
+      expect_model(t, anchor_x[q] + 4, anchor_y[q], !old_control[1]);
+      expect_model(t, anchor_x[q] + 1, anchor_y[q] + 4, !old_control[2]);
+      expect_model(t + 1, anchor_x[q] + 2, anchor_y[q] + 5, !old_control[2]);
+    end
+    send_round('0);
+    send_round(present_sites);
+    send_round(present_sites & ~holes);
+    send_round(pairs);
+    send_round(repeats);
+    send_empty(W - 1);
+
+    // n_syn_ready rises again only once the rows of round t + W have left the frame register,
+    // so the write reaches the core after that round's boundary
+    wait_north();
+    repeat (2)
+      @(posedge core_clk);
+    do
+      @(negedge core_clk);
+    while (!n_syn_ready);
+    ring_write(REG_CONTROL, new_control);
+
+    // round t + 1, which round t + W + 1 decides, starts no pair, so either value may apply
+    send_round_uncertain('0, new_control[3:0]);
+    send_empty(W);
+  endtask
+
   task automatic test_cancel();
     int base;
     latency_min = 10;
@@ -2645,6 +2784,96 @@ module pdu_tb;
       send_plan();
     end
 
+    // hook pairs with every guard, all rules on
+    set_control(16'h0007);
+    for (int k = 0; k < 4; k++) begin
+      next_round_index(base);
+      for (int i = 0; i < 5; i++)
+        for (int j = 0; j < 5; j++)
+          hook_case((25 * k + 5 * i + j) % HOOK_CASES, 2 + 4 * i, 2 + 4 * j, base, 1'b1, 1'b1);
+      send_plan();
+    end
+
+    // hook pairs on the quadrant and patch edges and beside the corner sites of the windows
+    for (int k = 0; k < 7; k++) begin
+      next_round_index(base);
+      case (k)
+        0: begin
+          hook_at(10, 10, -1, 0, 0, 1'b1, base);
+          hook_at(10, 4, -1, 0, 0, 1'b1, base);
+          hook_at(4, 12, -1, 0, 0, 1'b1, base);
+          hook_at(12, 16, -1, 0, 0, 1'b1, base);
+          hook_at(16, 10, -1, 0, 0, 1'b1, base);
+          hook_at(1, 0, -1, 0, 0, 1'b1, base);
+          hook_at(0, 18, -1, 0, 0, 1'b1, base);
+          hook_at(21, 22, -1, 0, 0, 1'b1, base);
+          hook_at(22, 6, -1, 0, 0, 1'b1, base);
+        end
+        1: begin
+          hook_at(11, 11, -1, 0, 0, 1'b0, base);
+          hook_at(11, 4, -1, 0, 0, 1'b0, base);
+          hook_at(4, 11, -1, 0, 0, 1'b0, base);
+          hook_at(10, 16, -1, 0, 0, 1'b1, base);
+          hook_at(16, 12, -1, 0, 0, 1'b1, base);
+        end
+        2: begin
+          hook_at(12, 12, -1, 0, 0, 1'b1, base);
+          hook_at(12, 4, -1, 0, 0, 1'b1, base);
+        end
+        3: hook_at(10, 12, 12, 12, 3, 1'b0, base);
+        4: hook_at(12, 10, 11, 12, 3, 1'b1, base);
+        5: hook_at(10, 10, 12, 12, 3, 1'b0, base);
+        default: hook_at(12, 12, 11, 11, 1, 1'b0, base);
+      endcase
+      send_plan();
+    end
+
+    // isolated hook pairs are kept with the hook rule off, and cancelled with it alone
+    for (int k = 0; k < 2; k++) begin
+      set_control(k == 0 ? 16'h0003 : 16'h0004);
+      next_round_index(base);
+      for (int i = 0; i < 5; i++)
+        for (int j = 0; j < 5; j++)
+          hook_case((i + j) % 2 == 0 ? 0 : 1 + rnd(HOOK_CASES - 1), 2 + 4 * i, 2 + 4 * j, base, k == 1, 1'b1);
+      send_plan();
+    end
+
+    // every site as the first of a hook pair: kept with the hook rule off, and with it on kept when
+    // the site fires again in another visible round, or cancelled when alone
+    for (int k = 0; k < 32; k++) begin
+      int offsets[5] = '{1, 4, 5, 6, 7};
+      if (k % 16 == 0)
+        set_control(k == 0 ? 16'h0003 : 16'h0007);
+      next_round_index(base);
+      for (int i = 0; i < 6; i++)
+        for (int j = 0; j < 6; j++) begin
+          int ax;
+          int ay;
+          ax = k % 4 + 4 * i;
+          ay = (k / 4) % 4 + 4 * j;
+          if (ax < 23 && ay < 23 && present(ax, ay) && present(ax + 1, ay + 1))
+            hook_case((k < 16 || (i + j) % 3 == 0) ? 0 : 1 + 8 * offsets[(i + j + k) % 5], ax, ay, base, k >= 16,
+                      1'b1);
+        end
+      send_plan();
+    end
+
+    // time-like pairs on every present site, each guarded by a third event on the same site in round
+    // t - 1 or t + 2, one parity class of positions a plan
+    set_control(CONTROL_DEFAULT);
+    for (int k = 0; k < 4; k++) begin
+      next_round_index(base);
+      for (int y = k / 2; y < 24; y += 2)
+        for (int x = k % 2; x < 24; x += 2)
+          if (present(x, y)) begin
+            plan_event(x, y, 2);
+            plan_event(x, y, 3);
+            plan_event(x, y, ((x + y) / 2) % 2 == 0 ? 1 : 4);
+            plan_expect(1'b1, base, x, y, 2, 1'b1);
+          end
+      send_plan();
+    end
+
     // each rule combination through CONTROL
     begin
       bit [3:0] settings[8] = '{4'h1, 4'h2, 4'h0, 4'h7, 4'h4, 4'h5, 4'h6, 4'h3};
@@ -2653,71 +2882,50 @@ module pdu_tb;
         next_round_index(base);
         for (int i = 0; i < 5; i++)
           for (int j = 0; j < 5; j++)
-            scenario(rnd(17), 2 + 4 * i + (k % 2), 2 + 4 * j + (k / 4), base, 1'b0);
+            if ((i + j + k) % 3 == 0)
+              hook_case(rnd(HOOK_CASES), 2 + 4 * i + (k % 2), 2 + 4 * j + (k / 4), base, settings[k][2], 1'b1);
+            else
+              scenario(rnd(17), 2 + 4 * i + (k % 2), 2 + 4 * j + (k / 4), base, 1'b0);
         send_plan();
         for (int k2 = 0; k2 < 4; k2++)
           send_round(error_round(500, 300, 0, 22, 0, 22));
       end
     end
 
-    // rules off from round t + W + 1 while full emit buffers hold back the shift of round t + W.
-    // Rounds t - 2 and t - 1 fire on every site and fill both halves, and round t must still be
-    // decided with the rules of round t + W.
-    set_control(CONTROL_DEFAULT);
-    send_empty(W);
-    wait_quiet(15000);
-    begin
-      frame_t holes;
-      frame_t pairs;
-      frame_t repeats;
-      int anchor_x[4] = '{3, 14, 3, 14};
-      int anchor_y[4] = '{3, 3, 14, 14};
-      int t;
+    // the hook rule off to on and all rules on to off, each while a held shift waits
+    held_shift_rules(16'h0003, 16'h0007);
+    held_shift_rules(16'h0007, 16'h0000);
 
-      // space-like pair a, a + (1, 1) and time-like pair on a + (4, 0), quiet around in round t - 1
-      holes = '0;
-      pairs = '0;
-      repeats = '0;
-      for (int q = 0; q < 4; q++) begin
-        int x;
-        int y;
-        x = anchor_x[q];
-        y = anchor_y[q];
-        for (int v = y - 2; v <= y + 3; v++)
-          for (int u = x - 2; u <= x + 6; u++)
-            holes[site(u, v)] = 1'b1;
-        pairs[site(x, y)] = 1'b1;
-        pairs[site(x + 1, y + 1)] = 1'b1;
-        pairs[site(x + 4, y)] = 1'b1;
-        repeats[site(x + 4, y)] = 1'b1;
-      end
-      next_round_index(t);
-      t += 3;
-      for (int q = 0; q < 4; q++) begin
-        expect_model(t, anchor_x[q], anchor_y[q], 1'b0);
-        expect_model(t, anchor_x[q] + 1, anchor_y[q] + 1, 1'b0);
-        expect_model(t, anchor_x[q] + 4, anchor_y[q], 1'b0);
+    // a core reset while hook pairs are in the windows. Round numbers start again from 0, so the
+    // directed checks must all have run and are cleared first. The core takes CONTROL again over
+    // the crossing, bit 2 included.
+    set_control(16'h0007);
+    wait_quiet(15000);
+    if (model_checks_done != model_checks.size() + cross_checks.size())
+      fail($sformatf("bench: %0d of %0d directed model checks ran before the core reset", model_checks_done,
+                     model_checks.size() + cross_checks.size()));
+    model_checks.delete();
+    cross_checks.delete();
+    model_checks_done = 0;
+    next_round_index(base);
+    for (int i = 0; i < 5; i++)
+      for (int j = 0; j < 5; j++)
+        hook_case(rnd(HOOK_CASES), 2 + 4 * i, 2 + 4 * j, base, 1'b1, 1'b0);
+    for (int i = 0; i < 10; i++) begin
+      send_round(plan[i]);
+      plan[i] = '0;
+      if (i == 7) begin
+        while (n_rounds < base + 6)
+          @(posedge core_clk);
+        core_reset(2 + rnd(3));
       end
-      send_round('0);
-      send_round(present_sites);
-      send_round(present_sites & ~holes);
-      send_round(pairs);
-      send_round(repeats);
-      send_empty(W - 1);
-
-      // n_syn_ready rises again only once the rows of round t + W have left the frame register,
-      // so the write reaches the core after that round's boundary
-      wait_north();
-      repeat (2)
-        @(posedge core_clk);
-      do
-        @(negedge core_clk);
-      while (!n_syn_ready);
-      ring_write(REG_CONTROL, 16'h0000);
-
-      // round t + 1, which round t + W + 1 decides, has no pair, so either value may apply
-      send_round_uncertain('0, 4'h0);
-      send_empty(W);
+    end
+    for (int k = 0; k < 2; k++) begin
+      next_round_index(base);
+      for (int i = 0; i < 5; i++)
+        for (int j = 0; j < 5; j++)
+          hook_case(rnd(HOOK_CASES), 2 + 4 * i, 2 + 4 * j, base, 1'b1, 1'b1);
+      send_plan();
     end
     set_control(CONTROL_DEFAULT);
   endtask
diff --git a/tb/pdu_tb_pkg.sv b/tb/pdu_tb_pkg.sv
index 7b5d434..70bfc49 100644
--- a/tb/pdu_tb_pkg.sv
+++ b/tb/pdu_tb_pkg.sv
@@ -215,6 +215,54 @@ package pdu_tb_pkg;
     residual = live & ~cancelled;
   endfunction
 
+  // hook pairs of round t, each (a, t) with its south-east neighbour b in round t + 1
+  function automatic void decide_hook(input frame_t raw[W + 2], input frame_t live, inout frame_t residual,
+                                      inout frame_t clear_next, inout bit [11:0] words[WORDS]);
+    int ax[5];
+    int ay[5];
+    int bx[5];
+    int by[5];
+
+    for (int a = 0; a < 576; a++) begin
+      begin
+        int x;
+        int y;
+        bit isolated;
+        x = a % 24;
+        y = a / 24;
+        if (!live[a] || !event_at(raw[2], x + 1, y + 1) || owner_of(x, y) != owner_of(x + 1, y + 1))
+          continue;
+        neighbourhood(x, y, ax, ay);
+        neighbourhood(x + 1, y + 1, bx, by);
+        isolated = 1'b1;
+        for (int k = 0; k <= W + 1; k++)
+          for (int i = 0; i < 5; i++) begin
+            if (event_at(raw[k], ax[i], ay[i]) != ((k == 1 && i == 0) || (k == 2 && i == 4)))
+              isolated = 1'b0;
+            if (event_at(raw[k], bx[i], by[i]) != ((k == 1 && i == 1) || (k == 2 && i == 0)))
+              isolated = 1'b0;
+          end
+        if (isolated) begin
+          int half;
+          int w;
+          half = owner_of(x, y) % 2;
+          w = word_index(basis_of(x, y), y, half);
+          residual[a] = 1'b0;
+          clear_next[site(x + 1, y + 1)] = 1'b1;
+          words[w][x - 12 * half] = ~words[w][x - 12 * half];
+        end
+      end
+    end
+  endfunction
+
+  function automatic void decide_rules(input frame_t raw[W + 2], input frame_t live, input bit [2:0] rules,
+                                       output frame_t residual, output frame_t clear_next,
+                                       output bit [11:0] words[WORDS]);
+    decide(raw, live, rules[0], rules[1], residual, clear_next, words);
+    if (rules[2])
+      decide_hook(raw, live, residual, clear_next, words);
+  endfunction
+
   // crossing bin-rounds of one round
   function automatic bit [7:0] crossing(frame_t residual, frame_t previous, bit escalate_all);
     bit [7:0] crossed;
