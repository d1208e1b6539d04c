--- a/tb/hre_quads_tb.sv
+++ b/tb/hre_quads_tb.sv
@@ -7,6 +7,14 @@
     localparam int REDIRECT_DEPTH = 4;
     localparam int FIRST_DEPTH = 4;
 
+    // Sets ahead of the walker that same-home requests are aimed at
+    localparam int WALK_AHEAD = 4;
+
+    // Fewest same-home requests that must leave during a walk of their set
+    // with the skip. Unaimed traffic gives 46 to 66 on seeds 1 to 3, aimed
+    // traffic about 100,000.
+    localparam int SKIPPED_FLOOR = 200;
+
     // Where a request is
     localparam int AT_SOURCE = 0;
     localparam int AT_QUAD = 1;
@@ -208,6 +216,11 @@
     int        behind_pct;
     int        remote_pct;
     bit        mutual;
+    bit        skip;
+    int        aim_pct;
+    longint    aimed;
+    longint    skipped;
+    bit [39:0] same_line [bit [15:0]];
     int        hot_set [2][4][8];
     bit [39:0] hot_line [2][4][8][3];
     bit [6:0]  hot_new [2][4][8][3];
@@ -395,16 +408,58 @@
         return rnd(4096);
     endfunction
 
+    // A set that the walker of slice i of quad q holds (rehome command
+    // taken, done not yet taken) or takes next, or -1 if there is none
+    function automatic int walk_target(int q, int i);
+        int sets [$];
+        foreach (done_queue[q][i][n])
+            sets.push_back(done_queue[q][i][n].set);
+        if (done_busy[q][i])
+            sets.push_back(done_set[q][i]);
+        if (window_start != 0)
+            for (int s = last_set[q][i] + 1; s <= last_set[q][i] + WALK_AHEAD && s < 4096; s++)
+                sets.push_back(s);
+        if (sets.size() == 0)
+            return -1;
+        return sets[rnd(sets.size())];
+    endfunction
+
+    // Two same-home lines per set and slice, reused so that requests to
+    // one line meet inside the slice
+    function automatic bit [39:0] same_home_line(int q, int i, int set);
+        bit [15:0] key;
+        key = {1'(q), 2'(i), 12'(set), 1'(rnd(2))};
+        if (!same_line.exists(key))
+            same_line[key] = solve_line(set, {quad_id[q], 2'(i)}, {quad_id[q], 2'(i)});
+        return same_line[key];
+    endfunction
+
     // A first arrival at its old home, slice i of quad q, with the old epoch
     function automatic bit [63:0] new_request(int q, int i, int port);
         request_t r;
         bit [63:0] h;
+        int aim;
         r.quad = q;
         r.slice = i;
         r.port = port;
         r.home_old = {quad_id[q], 2'(i)};
-        r.hot = chance(hot_pct);
-        if (r.hot) begin
+
+        // with the skip, a share of requests go to same-home lines of the
+        // sets around the walker
+        aim = -1;
+        if (skip && aim_pct > 0) begin
+            if (chance(aim_pct))
+                aim = walk_target(q, i);
+        end
+        r.hot = 0;
+        if (aim < 0)
+            r.hot = chance(hot_pct);
+        if (aim >= 0) begin
+            r.set = aim;
+            r.home_new = r.home_old;
+            r.line = same_home_line(q, i, aim);
+            aimed++;
+        end else if (r.hot) begin
             int k;
             int n;
             k = rnd(8);
@@ -513,6 +568,16 @@
             if (l != r.port || r.hopped)
                 fail($sformatf("%016h delivered at its old home on lane %0d, entered on port %0d", h, l, r.port));
         end
+        // ECO revision, SKIP_SAME_HOME set: a first arrival whose homes under
+        // both matrices are this slice skips the walk of its set, and may
+        // leave at any time on its own lane (specification, Late change)
+        if (!ok && skip && here == r.home_old && here == r.home_new && !r.hopped) begin
+            ok = 1;
+            if (l != r.port)
+                fail($sformatf("%016h skipping delivered on lane %0d, entered on port %0d", h, l, r.port));
+            if (rehome != 0 && cyc >= rehome && (done == 0 || cyc <= done))
+                skipped++;
+        end
         if (!ok && here == r.home_new && done != 0 && cyc > done) begin
             ok = 1;
             if (q != r.quad && l != 1)
@@ -619,6 +684,13 @@
         $display("run seed %0d: %0d requests sent, %0d entered, %0d delivered, %0d through the mesh, %0d core cycles",
                  seed, generated, entered, delivered, egressed, cyc);
         $display("FIGURE two_quad_requests_per_cycle %0.3f (cycles %0d to %0d)", rate, window_start, last);
+        if (skip) begin
+            $display("FIGURE two_quad_skipped_in_walk %0d (same-home requests delivered between their set's rehome command and its walk's end)", skipped);
+            $display("same-home requests aimed at walks: %0d of %0d sent (+aim=%0d)", aimed, generated, aim_pct);
+            if (skipped < SKIPPED_FLOOR)
+                fail($sformatf("SKIP_SAME_HOME set, but only %0d same-home requests left during a walk of their set, fewer than %0d",
+                               skipped, SKIPPED_FLOOR));
+        end
     endfunction
 
     // Clocks
@@ -888,7 +960,7 @@
             d = 1;
             while (d[0])
                 reg_read(q, i, 8'h02, d);
-            reg_write(q, i, 8'h00, 32'd1);
+            reg_write(q, i, 8'h00, {30'd0, skip, 1'b1});
             reg_read(q, i, 8'h01, d);
             if (d[6:0] != {quad_id[q], 2'(i)})
                 fail($sformatf("HOME_ID of quad %s slice %0d reads %02h", quad_name(q), i, d[6:0]));
@@ -988,6 +1060,12 @@
             mutual = 1;
         if (!$value$plusargs("remote=%d", remote_pct))
             remote_pct = 70;
+        if (!$value$plusargs("skip=%d", skip))
+            skip = 0;
+        if (!$value$plusargs("aim=%d", aim_pct))
+            aim_pct = 25;
+        aimed = 0;
+        skipped = 0;
         if (!$value$plusargs("fault=%s", fault))
             fault = "none";
         if (!$value$plusargs("hang_cycles=%d", hang_cycles))
@@ -1004,6 +1082,12 @@
         rehome_pct = 80;
         done_min = 1;
         done_max = 40;
+        // with the skip, walks are held open longer (a slower cache), so
+        // that same-home requests meet walks of their sets
+        if (skip) begin
+            done_min = 40;
+            done_max = 400;
+        end
         pressure = 1;
         draw_pressure();
         init_firmware();
