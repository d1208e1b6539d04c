--- a/rtl/hre_grant.v
+++ b/rtl/hre_grant.v
@@ -16,6 +16,7 @@
     input  wire                  epoch_next,
     input  wire                  transition,
     input  wire [6:0]            home_id,
+    input  wire                  skip_same_home,
     input  wire [63:0]           route,
     input  wire [279:0]          matrix0,
     input  wire [279:0]          matrix1,
@@ -37,6 +38,7 @@
     input  wire [7:0]            walk_active,
     input  wire [7:0]            walk_done,
     input  wire [7:0]            walk_free,
+    input  wire [7:0]            walk_cleared,
     input  wire [95:0]           walk_sets,
     input  wire                  walk_start,
     input  wire [2:0]            walk_start_id,
@@ -176,6 +178,7 @@
     reg  [3:0]          g0_dest0;
     reg  [3:0]          g0_dest1;
     reg                 g0_own;
+    reg                 g0_same_home;
     reg  [ENTRIES-1:0]  g0_tracker;
     reg  [7:0]          g0_walk;
     reg                 g0_new;
@@ -190,6 +193,7 @@
     reg  [3:0]          g1_dest0;
     reg  [3:0]          g1_dest1;
     reg                 g1_own;
+    reg                 g1_same_home;
     reg  [ENTRIES-1:0]  g1_tracker;
     reg  [7:0]          g1_walk;
     reg                 g1_new;
@@ -288,9 +292,30 @@
     wire       g0_room;
     wire       g1_room;
 
+    // same-home skip
+    // A line whose home is this slice under both matrices stays here, so
+    // its request skips the walk and the entries of its own lane, which
+    // leaves it behind every earlier request to its line on that lane
+    // anyway. The other lane can reorder one line, so its entries still
+    // hold the request. Both homes are compared in H, so only the bit is
+    // added in the loop.
+    localparam HALF = ENTRIES / 2;
+
+    wire               g0_skip;
+    wire               g1_skip;
+    wire [ENTRIES-1:0] g0_live;
+    wire [ENTRIES-1:0] g1_live;
+    wire               g0_walk_wait;
+    wire               g1_walk_wait;
+
+    assign g0_skip = skip_same_home && g0_same_home;
+    assign g1_skip = skip_same_home && g1_same_home;
+    assign g0_live = g0_tracker & tracker_valid;
+    assign g1_live = g1_tracker & tracker_valid;
+
     // An earlier redirected request to the set holds the slot too.
-    assign g0_busy = |(g0_tracker & tracker_valid) || |g0_redirected;
-    assign g1_busy = |(g1_tracker & tracker_valid) || |g1_redirected;
+    assign g0_busy = (|g0_live[HALF-1:0] && !g0_skip) || |g0_live[ENTRIES-1:HALF] || |g0_redirected;
+    assign g1_busy = |g1_live[HALF-1:0] || (|g1_live[ENTRIES-1:HALF] && !g1_skip) || |g1_redirected;
     assign gr_busy = |(gr_tracker & tracker_valid) || |gr_redirected;
 
     assign g0_walk_live = g0_walk & walk_active;
@@ -298,6 +323,11 @@
     assign g0_under_walk = |g0_walk_live;
     assign g1_under_walk = |g1_walk_live;
 
+    // A skipping request still waits while the walk of its set waits for
+    // the tracker, or a stream of them to one set would hold the walk.
+    assign g0_walk_wait = g0_skip ? |(g0_walk_live & ~walk_cleared) : g0_under_walk;
+    assign g1_walk_wait = g1_skip ? |(g1_walk_live & ~walk_cleared) : g1_under_walk;
+
     // A set parks only until its completion arrives. After that its
     // requests wait in G until the walk frees its ID.
     assign g0_room = |(g0_walk_live & ~walk_done & region_room);
@@ -319,8 +349,8 @@
     wire grant1;
     wire grant_replay;
 
-    assign eligible0 = g0_valid && !hold0 && !g0_under_walk && !g0_busy && tracker_free0 && s0_ready;
-    assign eligible1 = g1_valid && !hold1 && !g1_under_walk && !g1_busy && tracker_free1 && s1_ready;
+    assign eligible0 = g0_valid && !hold0 && !g0_walk_wait && !g0_busy && tracker_free0 && s0_ready;
+    assign eligible1 = g1_valid && !hold1 && !g1_walk_wait && !g1_busy && tracker_free1 && s1_ready;
     assign eligible_replay = gr_valid && !gr_busy && tracker_free1 && s1_ready;
 
     // lane 1: port 1 and the replay take turns
@@ -329,8 +359,8 @@
     assign grant_replay = eligible_replay && !(eligible1 && !turn_replay);
 
     // parks, port 0 first into the replay store
-    assign park0 = g0_valid && !hold0 && g0_under_walk && g0_room && stage0_free;
-    assign park1 = g1_valid && !hold1 && g1_under_walk && g1_room && stage1_free;
+    assign park0 = g0_valid && !hold0 && g0_under_walk && !g0_skip && g0_room && stage0_free;
+    assign park1 = g1_valid && !hold1 && g1_under_walk && !g1_skip && g1_room && stage1_free;
 
     wire leave0;
     wire leave1;
@@ -536,6 +566,7 @@
         g0_dest0 <= h0_dest0;
         g0_dest1 <= h0_dest1;
         g0_own <= in0_header[0] ? h0_own1 : h0_own0;
+        g0_same_home <= h0_own0 && h0_own1;
     end
 
     always @(posedge g1_clk) begin
@@ -545,6 +576,7 @@
         g1_dest0 <= h1_dest0;
         g1_dest1 <= h1_dest1;
         g1_own <= in1_header[0] ? h1_own1 : h1_own0;
+        g1_same_home <= h1_own0 && h1_own1;
     end
 
     always @(posedge gr_clk) begin
--- a/rtl/hre_slice.v
+++ b/rtl/hre_slice.v
@@ -129,6 +129,7 @@
 
     // configuration
     wire          enable;
+    wire          skip_same_home;
     wire [6:0]    home_id;
     wire [279:0]  matrix0;
     wire [279:0]  matrix1;
@@ -150,10 +151,12 @@
         .bus_rvalid  (rvalid),
         .bus_rdata   (cfg_rdata),
         .clear_busy  (clear_busy),
+        .transition  (transition),
         .walk_busy   (walk_busy),
         .walk_epoch  (walk_epoch),
         .done_error  (done_error),
         .enable      (enable),
+        .skip_same_home (skip_same_home),
         .home_id     (home_id),
         .matrix0     (matrix0),
         .matrix1     (matrix1),
@@ -465,6 +468,7 @@
         .epoch_next     (cfg_epoch),
         .transition     (transition),
         .home_id        (home_id),
+        .skip_same_home (skip_same_home),
         .route          (route),
         .matrix0        (matrix0),
         .matrix1        (matrix1),
@@ -483,6 +487,7 @@
         .walk_active    (walk_active),
         .walk_done      (walk_done),
         .walk_free      (walk_free),
+        .walk_cleared   (walk_cleared),
         .walk_sets      (walk_sets),
         .walk_start     (walk_start),
         .walk_start_id  (walk_start_id),
--- a/rtl/hre_slice_cfg.v
+++ b/rtl/hre_slice_cfg.v
@@ -13,11 +13,13 @@
     output reg  [31:0]   bus_rdata,
 
     input  wire          clear_busy,
+    input  wire          transition,
     input  wire          walk_busy,
     input  wire          walk_epoch,
     input  wire          done_error,
 
     output reg           enable,
+    output reg           skip_same_home,
     output reg  [6:0]    home_id,
     output wire [279:0]  matrix0,
     output wire [279:0]  matrix1,
@@ -52,8 +54,17 @@
     assign store = access && write;
 
     // control and status
-    reg skip_same_home;
     reg done_error_flag;
+    reg skip_error_flag;
+
+    // The skip bit changes only while no transition runs and the replay
+    // store is empty, so no parked request can be passed on its line. A
+    // write that would change it at another time is refused whole.
+    wire control_store;
+    wire control_refused;
+
+    assign control_store = store && address == 8'h00;
+    assign control_refused = control_store && wdata[1] != skip_same_home && (transition || walk_busy);
 
     always @(posedge clk) begin
         if (!rst_n) begin
@@ -61,8 +72,9 @@
             skip_same_home <= 1'b0;
             home_id <= 7'd0;
             done_error_flag <= 1'b0;
+            skip_error_flag <= 1'b0;
         end else begin
-            if (store && address == 8'h00) begin
+            if (control_store && !control_refused) begin
                 enable <= wdata[0];
                 skip_same_home <= wdata[1];
             end
@@ -72,6 +84,10 @@
                 done_error_flag <= 1'b1;
             else if (store && address == 8'h02 && wdata[3])
                 done_error_flag <= 1'b0;
+            if (control_refused)
+                skip_error_flag <= 1'b1;
+            else if (store && address == 8'h02 && wdata[4])
+                skip_error_flag <= 1'b0;
         end
     end
 
@@ -173,7 +189,7 @@
         case (address)
             8'h00: read_value = {30'd0, skip_same_home, enable};
             8'h01: read_value = {25'd0, home_id};
-            8'h02: read_value = {28'd0, done_error_flag, walk_epoch, walk_busy, clear_busy};
+            8'h02: read_value = {27'd0, skip_error_flag, done_error_flag, walk_epoch, walk_busy, clear_busy};
             8'h30: read_value = route[31:0];
             8'h31: read_value = route[63:32];
             default: read_value = row_value;
