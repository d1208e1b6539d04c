--- a/tb/hre_quads_tb.sv
+++ b/tb/hre_quads_tb.sv
@@ -208,6 +208,8 @@
     int        behind_pct;
     int        remote_pct;
     bit        mutual;
+    bit        skip;
+    longint    skipped;
     int        hot_set [2][4][8];
     bit [39:0] hot_line [2][4][8][3];
     bit [6:0]  hot_new [2][4][8][3];
@@ -513,6 +515,16 @@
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
@@ -619,6 +631,11 @@
         $display("run seed %0d: %0d requests sent, %0d entered, %0d delivered, %0d through the mesh, %0d core cycles",
                  seed, generated, entered, delivered, egressed, cyc);
         $display("FIGURE two_quad_requests_per_cycle %0.3f (cycles %0d to %0d)", rate, window_start, last);
+        if (skip) begin
+            $display("FIGURE two_quad_skipped_in_walk %0d (same-home requests delivered between their set's rehome command and its walk's end)", skipped);
+            if (skipped == 0)
+                fail("SKIP_SAME_HOME set, but no same-home request left during a walk of its set");
+        end
     endfunction
 
     // Clocks
@@ -888,7 +905,7 @@
             d = 1;
             while (d[0])
                 reg_read(q, i, 8'h02, d);
-            reg_write(q, i, 8'h00, 32'd1);
+            reg_write(q, i, 8'h00, {30'd0, skip, 1'b1});
             reg_read(q, i, 8'h01, d);
             if (d[6:0] != {quad_id[q], 2'(i)})
                 fail($sformatf("HOME_ID of quad %s slice %0d reads %02h", quad_name(q), i, d[6:0]));
@@ -988,6 +1005,9 @@
             mutual = 1;
         if (!$value$plusargs("remote=%d", remote_pct))
             remote_pct = 70;
+        if (!$value$plusargs("skip=%d", skip))
+            skip = 0;
+        skipped = 0;
         if (!$value$plusargs("fault=%s", fault))
             fault = "none";
         if (!$value$plusargs("hang_cycles=%d", hang_cycles))
@@ -1004,6 +1024,12 @@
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
