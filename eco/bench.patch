--- a/tb/hre_tb.sv
+++ b/tb/hre_tb.sv
@@ -230,6 +230,7 @@
     longint cyc;
     longint watchdog_cycles;
     longint unsigned rng;
+    bit     skip_all;
 
     // Firmware view of the configuration
     bit [39:0] matrix [2][7];
@@ -826,7 +827,7 @@
         write_matrix(0);
         write_matrix(1);
         for (int i = 0; i < 4; i++)
-            reg_write(i, 8'h00, 32'd1);
+            reg_write(i, 8'h00, skip_all ? 32'd3 : 32'd1);
     endtask
 
     task automatic wait_cycles(int n);
@@ -2817,6 +2818,7 @@
         for (int k = 0; k < 8; k++)
             void'(rand32());
         watchdog_cycles = 400000;
+        skip_all = $test$plusargs("skip_same_home");
         $display("run %s, seed %0d", test_name, seed);
 
         case (test_name)
@@ -2829,6 +2831,7 @@
             "reset":     test_reset();
             "reset_min": test_reset_min();
             "crossing_reset": test_crossing_reset();
+            "skip":      test_skip();
             default: begin
                 $display("BENCH FAIL: no run named %s", test_name);
                 $finish;
@@ -2836,4 +2839,245 @@
         endcase
     end
 
+    // ECO revision, same-home skip: a line whose home is the slice under both matrices
+    function automatic bit [63:0] skip_req(int set, bit e, int slice);
+        return make_req(set, e, local_home(slice), local_home(slice));
+    endfunction
+
+    function automatic bit [63:0] same_line(bit [63:0] h, bit e);
+        serial++;
+        return {h[63:24], serial[22:0], e};
+    endfunction
+
+    task automatic expect_reg(int unit, int r, bit [31:0] mask, bit [31:0] want, string what);
+        bit [31:0] d;
+        reg_read(unit, r, d);
+        if ((d & mask) != want)
+            tb_fail($sformatf("%s: register %0d.%02h reads %08h, expected %08h under mask %08h", what, unit, r, d, want, mask));
+    endtask
+
+    // Order outside a transition, every slice with the bit set
+    task automatic case_skip_order();
+        bit [63:0] n;
+        bit [63:0] s;
+        bit [63:0] s2;
+
+        // the fence: a straggler held at slice 2, then a skipping request on the same port
+        n = make_req(40, !cur_epoch, local_home(1), local_home(2));
+        s = skip_req(40, cur_epoch, 1);
+        stall[4] = 1;
+        push_req(2, n);
+        push_req(2, s);
+        wait_cycles(40);
+        expect_port(s, 2, 2, "skip: current-epoch request past the fence on its own lane");
+        expect_not_out(n, "skip: straggler held at its output");
+        stall[4] = 0;
+        wait_out(n, 200);
+
+        // the same from the other port waits for the straggler
+        n = make_req(41, !cur_epoch, local_home(1), local_home(2));
+        s = skip_req(41, cur_epoch, 1);
+        stall[4] = 1;
+        push_req(2, n);
+        wait_cycles(4);
+        push_req(3, s);
+        wait_cycles(40);
+        expect_not_out(s, "skip: request behind an entry of the other lane");
+        stall[4] = 0;
+        wait_out(s, 200);
+        expect_order(n, s, "skip: set order against the other lane");
+        expect_port(s, 3, 3, "skip: port 1 request on its own lane");
+
+        // one line twice on one lane: the second is granted while the first is in flight
+        s = skip_req(42, cur_epoch, 1);
+        s2 = same_line(s, !cur_epoch);
+        stall[2] = 1;
+        push_req(2, s);
+        push_req(2, s2);
+        wait_cycles(40);
+        stall[2] = 0;
+        wait_out(s2, 200);
+        expect_order(s, s2, "skip: one line on one lane");
+        if (out_cyc.exists(s) && out_cyc.exists(s2) && out_cyc[s2] - out_cyc[s] > 2)
+            tb_fail($sformatf("skip: second request of a line left %0d cycles after the first, so it waited for its entry",
+                              out_cyc[s2] - out_cyc[s]));
+
+        // one line on both lanes: the second waits for the first
+        s = skip_req(43, cur_epoch, 1);
+        s2 = same_line(s, cur_epoch);
+        stall[2] = 1;
+        push_req(2, s);
+        wait_cycles(4);
+        push_req(3, s2);
+        wait_cycles(40);
+        expect_not_out(s2, "skip: one line on the other lane");
+        stall[2] = 0;
+        wait_out(s2, 200);
+        expect_order(s, s2, "skip: one line on both lanes");
+
+        // with the bit clear the fence holds again
+        reg_write(1, 8'h00, 32'd1);
+        n = make_req(44, !cur_epoch, local_home(1), local_home(2));
+        s = skip_req(44, cur_epoch, 1);
+        stall[4] = 1;
+        push_req(2, n);
+        push_req(2, s);
+        wait_cycles(40);
+        expect_not_out(s, "bit clear: same-home request held by the fence");
+        stall[4] = 0;
+        wait_out(s, 200);
+        expect_order(n, s, "bit clear: set order on one lane");
+        reg_write(1, 8'h00, 32'd3);
+        wait_idle(2000);
+    endtask
+
+    // A transition: skipping requests to a set under walk, refused writes, and a stream that must not hold a walk
+    task automatic case_skip_walk();
+        bit accepted;
+        bit [63:0] n;
+        bit [63:0] s;
+        bit [63:0] c;
+        longint t0;
+
+        // slice 2 keeps the bit clear, slice 1 stops its walk at set 100 and slice 0 at set 600
+        reg_write(2, 8'h00, 32'd1);
+        done_min = 2;
+        done_max = 10;
+        hold_from[1] = 100;
+        hold_from[0] = 600;
+        start_transition(accepted);
+        if (!accepted)
+            tb_fail("START refused on an idle quad");
+        t0 = cyc;
+        while ((rehome_count[1] < 108 || rehome_count[0] < 608) && cyc - t0 < 8000)
+            wait_cycles(10);
+        if (rehome_count[1] != 108 || rehome_count[0] != 608)
+            tb_fail($sformatf("skip: walkers of slices 0 and 1 sent %0d and %0d rehome commands (expected 608 and 108)",
+                              rehome_count[0], rehome_count[1]));
+        wait_cycles(40);
+
+        // set 103 is under walk: the old-epoch request parks, skipping ones of either epoch leave
+        n = make_req(103, !cur_epoch, local_home(1), local_home(3));
+        s = skip_req(103, !cur_epoch, 1);
+        c = skip_req(104, cur_epoch, 1);
+        push_req(2, n);
+        push_req(2, s);
+        push_req(3, c);
+        wait_cycles(60);
+        expect_not_out(n, "skip: old-epoch request to a set under walk");
+        expect_port(s, 2, 2, "skip: old-epoch skipping request to a set under walk");
+        expect_port(c, 3, 3, "skip: current-epoch skipping request to a set under walk");
+
+        // the bit can't change now: both directions are refused whole, an equal bit is taken
+        reg_write(1, 8'h00, 32'd1);
+        expect_reg(1, 8'h00, 32'hffff_ffff, 32'd3, "skip: refused clear");
+        expect_reg(1, 8'h02, 32'h10, 32'h10, "skip: SKIP_ERR after a refused write");
+        reg_write(2, 8'h00, 32'd2);
+        expect_reg(2, 8'h00, 32'hffff_ffff, 32'd1, "skip: refused set, ENABLE kept");
+        expect_reg(2, 8'h02, 32'h10, 32'h10, "skip: SKIP_ERR of the other slice");
+        reg_write(1, 8'h02, 32'h10);
+        expect_reg(1, 8'h02, 32'h10, 32'h00, "skip: SKIP_ERR cleared");
+        reg_write(1, 8'h00, 32'd2);
+        expect_reg(1, 8'h00, 32'hffff_ffff, 32'd2, "skip: ENABLE written during a transition");
+        expect_reg(1, 8'h02, 32'h10, 32'h00, "skip: no SKIP_ERR for an equal bit");
+        reg_write(1, 8'h00, 32'd3);
+        reg_write(1, 8'h00, 32'd1);
+        expect_reg(1, 8'h02, 32'h10, 32'h10, "skip: SKIP_ERR again");
+
+        // slice 0: skipping requests stream to set 610, which its walk has not reached
+        hold_from[0] = 4096;
+        t0 = cyc;
+        while (rehome_count[0] <= 611 && cyc - t0 < 6000) begin
+            @(negedge core_clk);
+            if (src_q[0].size() < 2)
+                src_q[0].push_back(skip_req(610, cur_epoch, 0));
+        end
+        if (rehome_count[0] <= 611)
+            tb_fail($sformatf("skip: walk of slice 0 stopped at set %0d under a stream of skipping requests", last_rehome_set[0]));
+
+        hold_from[1] = 4096;
+        wait_out(n, 3000);
+        expect_port(n, 7, 7, "skip: parked request replayed to its new home");
+        expect_order(s, n, "skip: skipping request before the parked one");
+        wait_complete(200000);
+
+        // after the transition the bit can change again
+        reg_write(2, 8'h00, 32'd3);
+        expect_reg(2, 8'h00, 32'hffff_ffff, 32'd3, "skip: set after the transition");
+        expect_reg(2, 8'h02, 32'h10, 32'h10, "skip: SKIP_ERR kept until cleared");
+        reg_write(2, 8'h02, 32'h10);
+        expect_reg(2, 8'h02, 32'h10, 32'h00, "skip: SKIP_ERR of slice 2 cleared");
+    endtask
+
+    // Each reset alone, with an access in the first cycle after it
+    task automatic case_skip_resets();
+        int id [2];
+        longint count0;
+        bit [63:0] s [2];
+
+        // ring reset alone: the bit and SKIP_ERR stay, traffic goes on
+        fork
+            ring_reset(3);
+            begin
+                repeat (2) @(posedge ring_clk);
+                id[0] = start_access(0, 1, 8'h00, 0);
+                id[1] = start_access(0, 1, 8'h02, 0);
+                s[0] = skip_req(50, cur_epoch, 1);
+                push_req(2, s[0]);
+            end
+        join
+        while (own_status[id[1]] == 0)
+            @(posedge ring_clk);
+        if (own_status[id[0]] != 1 || own_data[id[0]] != 32'd3)
+            tb_fail($sformatf("skip: CTRL reads %08h right after a ring reset", own_data[id[0]]));
+        if (own_status[id[1]] != 1 || !own_data[id[1]][4])
+            tb_fail($sformatf("skip: STATUS reads %08h right after a ring reset", own_data[id[1]]));
+        wait_out(s[0], 200);
+        expect_port(s[0], 2, 2, "skip: request during a ring reset");
+
+        // core reset alone: both clear; requests wait at the ports for the first open cycle
+        count0 = core_reset_count;
+        fork
+            core_reset(4);
+            begin
+                wait (core_reset_count != count0);
+                id[0] = start_access(0, 1, 8'h00, 0);
+                id[1] = start_access(0, 1, 8'h02, 0);
+            end
+        join
+        after_core_reset();
+        while (own_status[id[1]] == 0)
+            @(posedge ring_clk);
+        if (own_status[id[0]] != 1 || own_data[id[0]] != 32'd0)
+            tb_fail($sformatf("skip: CTRL reads %08h right after a core reset", own_data[id[0]]));
+        if (own_status[id[1]] != 1 || own_data[id[1]][4])
+            tb_fail($sformatf("skip: STATUS reads %08h right after a core reset", own_data[id[1]]));
+        s[0] = skip_req(51, cur_epoch, 1);
+        s[1] = skip_req(51, !cur_epoch, 1);
+        push_req(2, s[0]);
+        push_req(3, s[1]);
+        configure();
+        wait_out(s[1], 2000);
+        expect_port(s[0], 2, 2, "skip: first request after a core reset");
+        expect_port(s[1], 3, 3, "skip: first mesh request after a core reset");
+    endtask
+
+    task automatic test_skip();
+        skip_all = 1;
+        bring_up();
+        all_ready(100);
+        wait_map_clear();
+        case_skip_order();
+        case_skip_walk();
+        case_skip_resets();
+
+        // skipping and other requests meeting at random, with back-pressure
+        gen_mode = GEN_RANDOM;
+        hot_pct = 35;
+        gen_pct = 70;
+        all_ready(70);
+        wait_cycles(4000);
+        finish_run();
+    endtask
+
 endmodule
--- a/model/hre_ref.sv
+++ b/model/hre_ref.sv
@@ -71,6 +71,7 @@
         bit        pre_unclean;
         bit        meas;
         longint    gin;
+        int        passed;
         bit        redirected;
         bit        gr_known;
         longint    gr;
@@ -100,6 +101,7 @@
         bit        dont_care;
         bit        core_hit;
         longint    acc;
+        bit        skip_held;
     } ring_item_t;
 
     // Time and reset state
@@ -139,6 +141,18 @@
     bit complete;
     bit complete_amb;
 
+    // Same-home skip of the ECO revision
+    bit skip_err [4];
+    bit skip_err_amb [4];
+    longint skipwin_lo [4];
+    longint skipwin_hi [4];
+    bit skip_held;
+    int sps_pend [32768];
+    int n_skip;
+    int n_skip_passed;
+    int ss_last_lane [16384];
+    bit ss_last_skip [16384];
+
     // Requests in flight
     req_t pend [bit [63:0]];
     int ss_cnt [16384];
@@ -258,6 +272,63 @@
         return 8 + int'(route[2 * home[6:2] +: 2]);
     endfunction
 
+    // A line that hashes to this slice under both matrices stays here in every epoch
+    function automatic bit same_home(bit prev, int slice, bit [39:0] line);
+        bit [6:0] me;
+        me = prev ? home_p[slice] : home_q[slice];
+        return hash_home(prev, slice, 0, line) == me && hash_home(prev, slice, 1, line) == me;
+    endfunction
+
+    function automatic bit skip_class(bit prev, int slice, bit [39:0] line);
+        return ctrl_q[slice][1] && same_home(prev, slice, line);
+    endfunction
+
+    // A matrix is written one row at a time, so while it is written the
+    // slice hashes with some old and some new rows, and each home bit may
+    // come from either. The class may then differ from both the old and the
+    // new one.
+    function automatic bit mixed_unsure(int slice, bit [39:0] line);
+        bit [6:0] me;
+        bit [6:0] old_home;
+        bit [6:0] new_home;
+        bit may_skip;
+        bit may_not;
+        me = home_q[slice];
+        may_skip = ctrl_q[slice][1];
+        may_not = !ctrl_q[slice][1];
+        for (int m = 0; m < 2; m++) begin
+            old_home = hash_home(1, slice, m, line);
+            new_home = hash_home(0, slice, m, line);
+            if (((old_home ^ me) & (new_home ^ me)) != 0)
+                may_skip = 0;
+            if (((old_home ^ me) | (new_home ^ me)) != 0)
+                may_not = 1;
+        end
+        return may_skip && may_not;
+    endfunction
+
+    // The class is unsure while the skip bit, HOME_ID or a matrix may change
+    function automatic bit skip_unsure(int slice, bit [39:0] line, longint lo, longint hi);
+        if (skipwin_lo[slice] <= hi && skipwin_hi[slice] >= lo)
+            return 1;
+        if (amb_alt.exists(int'({4'd0, 4'(slice), 8'h00})))
+            return 1;
+        if (!cfg_overlap(lo, hi))
+            return 0;
+        return skip_class(1, slice, line) != skip_class(0, slice, line) || mixed_unsure(slice, line);
+    endfunction
+
+    // Lane of a request that left at output j; a port 0 request may have been replayed on lane 1
+    function automatic int lane_of(req_t r, int j);
+        if (j < 8)
+            return j % 2;
+        if (r.port == 1)
+            return 1;
+        if (transition_possible(r.t_in, cyc))
+            return -1;
+        return 0;
+    endfunction
+
     function automatic int port_index(req_t r);
         return r.redirected ? 8 + r.slice : r.slice * 2 + r.port;
     endfunction
@@ -337,7 +408,7 @@
     endfunction
 
     // Outcome check of one request
-    function automatic bit outcome_ok(req_t r, int j, bit [6:0] home, longint o, output string allowed);
+    function automatic bit outcome_ok(req_t r, int j, bit [6:0] home, longint o, bit unsure, output string allowed);
         bit [39:0] line;
         int ncfg;
         int st_c [$];
@@ -420,6 +491,15 @@
                     cand_cond[1] = COND_AFTER_DONE;
                     ncand = 2;
                 end
+                // a skipping request goes to its own lane at any time, and never parks
+                if (same_home(prev, r.slice, line) && (ctrl_q[r.slice][1] || unsure)) begin
+                    if (ctrl_q[r.slice][1] && !unsure)
+                        ncand = 0;
+                    cand_dest[ncand] = dest_of(prev, r.slice, me, r.port);
+                    cand_home[ncand] = me;
+                    cand_cond[ncand] = COND_NONE;
+                    ncand++;
+                end
                 for (int c = 0; c < ncand; c++) begin
                     bit cond_ok;
                     if (!known || cand_cond[c] == COND_NONE)
@@ -525,6 +605,8 @@
         key = sp * 4096 + r.set;
         r.seq = sps_in[key];
         sps_in[key]++;
+        sps_pend[key]++;
+        r.passed = 0;
 
         // same-set conflicts
         if (ss_cnt[ssk] > 0) begin
@@ -679,6 +761,8 @@
         int key;
         longint o;
         string allowed;
+        bit unsure;
+        bit loose;
         o = cyc;
         if (!pend.exists(h)) begin
             fail($sformatf("%s sent header %016h, which is not in flight (duplicate, erased or never entered)",
@@ -690,16 +774,20 @@
         ssk = r.slice * 4096 + r.set;
         sp = port_index(r);
         key = sp * 4096 + r.set;
+        unsure = !r.redirected && skip_unsure(r.slice, h[63:24], r.t_in - 2, o);
+        loose = unsure || (!r.redirected && skip_class(0, r.slice, h[63:24]));
+        if (loose && !unsure)
+            n_skip++;
 
         if (r.redirected)
             redirected_output(r, j, o);
         else
-            first_arrival_output(r, j, home, o);
+            first_arrival_output(r, j, home, o, unsure, loose);
 
         for (int n = trans_count - 2; n < trans_count; n++) begin
             if (n < 0)
                 continue;
-            if (rv_at[n % 2][r.slice][r.set] <= o && o <= dn_at[n % 2][r.slice][r.set])
+            if (!loose && rv_at[n % 2][r.slice][r.set] <= o && o <= dn_at[n % 2][r.slice][r.set])
                 fail($sformatf("header %016h to set %03h of slice %0d left at cycle %0d, between the set's rehome command (%0d) and its done",
                                h, r.set, r.slice, o, rv_at[n % 2][r.slice][r.set]));
         end
@@ -734,8 +822,12 @@
                     redirected_q[r.slice].delete(n);
                     break;
                 end
-        end else
+        end else begin
             ss_last_out[ssk] = o;
+            ss_last_lane[ssk] = lane_of(r, j);
+            ss_last_skip[ssk] = loose;
+            sps_pend[key]--;
+        end
         if (!r.grant_known && !r.redirected)
             port_unknown[sp]--;
         if (r.pdest >= 0) begin
@@ -759,6 +851,54 @@
         pend.delete(h);
     endfunction
 
+    // Order per port. A skipping request may pass earlier requests of its port to its set, but never one
+    // to its own line, and never one that leaves later at the output where it left, since the two share
+    // its lane from the lane register to that output. A parked request is off the lane, so the last rule
+    // holds only outside transitions.
+    function automatic void port_order_check(req_t r, int j, int key, bit loose);
+        bit early;
+        early = r.seq < sps_out[key] && r.passed == 0;
+        if (sps_pend[key] > 1)
+            foreach (pend[k])
+                if (pend[k].slice == r.slice && pend[k].port == r.port && pend[k].set == r.set && pend[k].seq < r.seq) begin
+                    if (!loose)
+                        early = 1;
+                    else if (pend[k].header[63:24] == r.header[63:24])
+                        fail($sformatf("skipping header %016h passed %016h of its port to the same line", r.header, k));
+                    else begin
+                        pend[k].passed = pend[k].passed | (1 << j);
+                        n_skip_passed++;
+                    end
+                end
+        if (early)
+            fail($sformatf("header %016h left out of arrival order among requests of %s%0d to set %03h",
+                           r.header, r.port ? "mesh_in" : "tag", r.slice, r.set));
+        if (r.passed[j] && !transition_possible(r.t_in, cyc))
+            fail($sformatf("header %016h left at %s after a later skipping request of its port that left there",
+                           r.header, out_name(j)));
+    endfunction
+
+    // Whether the request known to be granted first to the set came from r's own port; a skipping request
+    // may pass it when it leaves at another output
+    function automatic bit same_port_known(req_t r, int ssk);
+        if (!pend.exists(ss_known_h[ssk]))
+            return 0;
+        return pend[ss_known_h[ssk]].port == r.port;
+    endfunction
+
+    // Two requests of one slice to one set in flight together: a skipping request and an earlier request on
+    // its own lane, seen from either of the two, and a skipping request of port 0 and a replay on lane 1
+    // granted in the same cycle
+    function automatic bit together_ok(req_t r, int j, int ssk, bit loose);
+        int lane;
+        lane = lane_of(r, j);
+        if (loose && (ss_last_lane[ssk] < 0 || lane < 0 || ss_last_lane[ssk] == lane))
+            return 1;
+        if ((loose || ss_last_skip[ssk]) && lane != ss_last_lane[ssk] && transition_possible(r.t_in - 64, cyc))
+            return 1;
+        return ss_last_skip[ssk] && r.passed != 0;
+    endfunction
+
     // A redirected request leaves at lane 1 of its own slice, in arrival order of its port
     function automatic void redirected_output(req_t r, int j, longint o);
         if (j != 2 * r.slice + 1)
@@ -777,7 +917,7 @@
     endfunction
 
     // Order and destination checks of a first arrival or replay
-    function automatic void first_arrival_output(req_t r, int j, bit [6:0] home, longint o);
+    function automatic void first_arrival_output(req_t r, int j, bit [6:0] home, longint o, bit unsure, bit loose);
         bit [63:0] h;
         int ssk;
         int sp;
@@ -788,20 +928,19 @@
         sp = port_index(r);
         key = sp * 4096 + r.set;
 
-        if (!outcome_ok(r, j, home, o, allowed))
+        if (!outcome_ok(r, j, home, o, unsure, allowed))
             fail($sformatf("header %016h from %s%0d (set %03h, epoch %0d, in at %0d) left at %s home %02h; allowed:%s",
                            h, port_name(r.port), r.slice, r.set, r.epoch, r.t_in, out_name(j), home, allowed));
 
-        if (r.seq != sps_out[key])
-            fail($sformatf("header %016h left out of arrival order among requests of %s%0d to set %03h",
-                           h, port_name(r.port), r.slice, r.set));
+        if (r.seq != sps_out[key] || r.passed != 0)
+            port_order_check(r, j, key, loose);
         if (r.seq >= sps_out[key])
             sps_out[key] = r.seq + 1;
 
-        if (ss_last_out[ssk] != NONE && o - ss_last_out[ssk] < 4)
+        if (ss_last_out[ssk] != NONE && o - ss_last_out[ssk] < 4 && !together_ok(r, j, ssk, loose))
             fail($sformatf("header %016h left %0d cycles after another request of slice %0d to set %03h, so both were in flight",
                            h, o - ss_last_out[ssk], r.slice, r.set));
-        if (ss_known_g[ssk] != NONE && ss_known_h[ssk] != h && r.eg > ss_known_g[ssk])
+        if (ss_known_g[ssk] != NONE && ss_known_h[ssk] != h && r.eg > ss_known_g[ssk] && !(loose && same_port_known(r, ssk)))
             fail($sformatf("header %016h passed %016h, which slice %0d granted first to set %03h",
                            h, ss_known_h[ssk], r.slice, r.set));
         if (ss_known_h[ssk] == h)
@@ -945,10 +1084,13 @@
             ss_last_out[k] = NONE;
             ss_redirected_out[k] = NONE;
             ss_known_g[k] = NONE;
+            ss_last_lane[k] = -1;
+            ss_last_skip[k] = 0;
         end
         for (int k = 0; k < 32768; k++) begin
             sps_in[k] = 0;
             sps_out[k] = 0;
+            sps_pend[k] = 0;
         end
         for (int k = 0; k < 8; k++) begin
             run_start[k] = NONE;
@@ -1000,6 +1142,10 @@
             home_q[i] = '0;
             route_q[i] = '0;
             ctrl_q[i] = '0;
+            skip_err[i] = 0;
+            skip_err_amb[i] = 0;
+            skipwin_lo[i] = NEVER;
+            skipwin_hi[i] = NONE;
             en_off[i] = 1;
             done_err[i] = 0;
             done_err_amb[i] = 0;
@@ -1046,6 +1192,10 @@
                     route_p = route_q;
                     cfgwin_lo = cyc;
                     cfgwin_hi = NEVER;
+                end else begin
+                    skipwin_lo[rq[k].addr[11:8]] = cyc;
+                    skipwin_hi[rq[k].addr[11:8]] = NEVER;
+                    rq[k].skip_held = 0;
                 end
                 poke_static(rq[k].addr, rq[k].wdata);
             end
@@ -1139,11 +1289,34 @@
         end
     endfunction
 
+    // A change of SKIP_SAME_HOME is refused while the slice's transition flag or walk is busy: 1 when that is
+    // certain at the write, 2 when the write may fall on either side of the transition's end
+    function automatic int skip_locked(int i);
+        int live;
+        if (idle_since(cyc))
+            return 0;
+        live = last_live();
+        if (live >= 0 && trans_q[live].status == ST_ACCEPTED && trans_q[live].w1 < cyc && trans_q[live].end_cyc == NEVER &&
+            (walk_num[i] != trans_q[live].num || walk_dones[i] < 4032))
+            return 1;
+        return 2;
+    endfunction
+
     function automatic bit [31:0] apply_write(bit [15:0] a, bit [31:0] d);
         bit [31:0] old_value;
+        int lock;
         old_value = 0;
+        lock = 0;
         if (is_static_reg(a)) begin
             old_value = read_static(a);
+            if (a[7:0] == 8'h00 && d[1] != old_value[1])
+                lock = skip_locked(a[11:8]);
+            if (lock == 1) begin
+                skip_held = 1;
+                skip_err[a[11:8]] = 1;
+                skip_err_amb[a[11:8]] = 0;
+                return old_value;
+            end
             if (a[7:0] != 8'h00) begin
                 if (cyc > cfgwin_hi + 64 || cfgwin_hi == NONE) begin
                     hash_p = hash_q;
@@ -1157,6 +1330,15 @@
             poke_static(a, d);
             if (amb_alt.exists(int'(a)))
                 amb_alt.delete(int'(a));
+            if (a[7:0] == 8'h00 && d[1] != old_value[1]) begin
+                skipwin_lo[a[11:8]] = cyc;
+                skipwin_hi[a[11:8]] = NEVER;
+            end
+            if (lock == 2) begin
+                amb_alt[int'(a)] = old_value;
+                skip_err_amb[a[11:8]] = 1;
+                skip_held = 1;
+            end
             return old_value;
         end
         if (a[15:12] != 0)
@@ -1165,6 +1347,10 @@
             done_err[a[11:8]] = 0;
             done_err_amb[a[11:8]] = 1;
         end
+        if (a[11:8] < 4 && a[7:0] == 8'h02 && d[4]) begin
+            skip_err[a[11:8]] = 0;
+            skip_err_amb[a[11:8]] = 0;
+        end
         if (a == 16'h0501 && d[2]) begin
             start_err = 0;
             start_err_amb = 1;
@@ -1267,9 +1453,11 @@
         else begin
             it.own = 1;
             it.expect_flit = {1'b1, f[62], 5'b0, 9'b0, f[47:32], 32'b0};
-            if (f[62])
+            if (f[62]) begin
+                skip_held = 0;
                 it.old_value = apply_write(it.addr, it.wdata);
-            else
+                it.skip_held = skip_held;
+            end else
                 it.value = read_static(it.addr);
             drain_max[0] = epoch_pend[0];
             drain_max[1] = epoch_pend[1];
@@ -1309,8 +1497,14 @@
             bit idle;
             i = a[11:8];
             idle = idle_since(acc);
-            if (d[31:4] != 0)
-                fail($sformatf("slice %0d STATUS read %08h, with bits above 3 set", i, d));
+            if (d[31:5] != 0)
+                fail($sformatf("slice %0d STATUS read %08h, with bits above 4 set", i, d));
+            if (!skip_err_amb[i])
+                check_field($sformatf("slice %0d STATUS SKIP_ERR", i), d[4], skip_err[i]);
+            else begin
+                skip_err[i] = d[4];
+                skip_err_amb[i] = 0;
+            end
             if (acc >= clear_lo + 4 && resp <= clear_hi - 4)
                 check_field($sformatf("slice %0d STATUS map clear busy", i), d[0], 1);
             else if (acc >= clear_hi + 4)
@@ -1433,8 +1627,10 @@
                 start_response(it.acc);
             if (is_static_reg(it.addr) && it.addr[7:0] != 8'h00 && !routing_ambiguous())
                 cfgwin_hi = cyc;
-            if (is_static_reg(it.addr) && it.addr[7:0] == 8'h00 && !it.wdata[0])
+            if (is_static_reg(it.addr) && it.addr[7:0] == 8'h00 && !it.wdata[0] && !it.skip_held)
                 en_off[it.addr[11:8]] = 1;
+            if (is_static_reg(it.addr) && it.addr[7:0] == 8'h00 && skipwin_hi[it.addr[11:8]] == NEVER)
+                skipwin_hi[it.addr[11:8]] = cyc;
             return;
         end
         if (!it.dont_care) begin
@@ -1465,6 +1661,8 @@
                 start_err_amb = 1;
             if (rq[k].addr[15:12] == 0 && rq[k].addr[11:8] < 4 && rq[k].addr[7:0] == 8'h02)
                 done_err_amb[rq[k].addr[11:8]] = 1;
+            if (rq[k].addr[15:12] == 0 && rq[k].addr[11:8] < 4 && rq[k].addr[7:0] <= 8'h02)
+                skip_err_amb[rq[k].addr[11:8]] = 1;
         end
         rq.delete();
     endfunction
@@ -1485,6 +1683,8 @@
         n_walker_turns = 0;
         for (int k = 0; k < 4; k++)
             n_kind[k] = 0;
+        n_skip = 0;
+        n_skip_passed = 0;
         meas_outputs = 0;
         meas_cycles = 0;
         meas_latency_max = 0;
@@ -1690,6 +1890,7 @@
                  n_outputs, n_on_time, n_known_grant, n_rehome, n_done, n_flits, n_reads);
         $display("model: outcomes %0d before any transition, %0d at the old home before the rehome, %0d after the done, %0d outside a walk",
                  n_kind[COND_NONE], n_kind[COND_BEFORE_REHOME], n_kind[COND_AFTER_DONE], n_kind[COND_OUTSIDE_WALK]);
+        $display("model: %0d skipping requests, %0d earlier requests of their port passed", n_skip, n_skip_passed);
     endfunction
 
 endmodule
