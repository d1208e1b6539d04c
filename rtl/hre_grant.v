// H and G stages of the slice. Each intake port and the replay path own one
// slot in G, and the H logic hashes and decodes the next request of each
// source and compares it with the tracker, the walk registers and every G
// slot, so the one-cycle grant loop only ANDs and ORs slot flops. At every
// edge the slot match vectors take in that edge's allocations and walk
// starts. A granted request loads its lane register S, which sends on
// credits to the redirect.
module hre_grant #(
    parameter ENTRIES = 32
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  test_enable,

    input  wire                  epoch,
    input  wire                  epoch_next,
    input  wire                  transition,
    input  wire [6:0]            home_id,
    input  wire [63:0]           route,
    input  wire [279:0]          matrix0,
    input  wire [279:0]          matrix1,

    input  wire                  in0_valid,
    input  wire [63:0]           in0_header,
    output wire                  in0_pop,
    input  wire                  in1_valid,
    input  wire [63:0]           in1_header,
    output wire                  in1_pop,

    output wire                  map0_want,
    output wire                  map1_want,
    input  wire                  map0_granted,
    input  wire                  map1_granted,
    input  wire [31:0]           map_even_word,
    input  wire [31:0]           map_odd_word,

    input  wire [7:0]            walk_active,
    input  wire [7:0]            walk_done,
    input  wire [7:0]            walk_free,
    input  wire [95:0]           walk_sets,
    input  wire                  walk_start,
    input  wire [2:0]            walk_start_id,
    input  wire [11:0]           walk_next_set,

    input  wire [7:0]            region_room,
    input  wire                  stage0_free,
    input  wire                  stage1_free,
    output wire                  park0,
    output wire                  park1,
    output wire [2:0]            park0_id,
    output wire [2:0]            park1_id,
    output wire [63:0]           park0_header,
    output wire [63:0]           park1_header,

    input  wire                  replay_valid,
    input  wire [63:0]           replay_header,
    output wire                  replay_take,
    output wire                  replay_grant,

    input  wire [ENTRIES-1:0]    tracker_valid,
    input  wire [ENTRIES*12-1:0] tracker_sets,
    input  wire [ENTRIES-1:0]    tracker_pick0,
    input  wire [ENTRIES-1:0]    tracker_pick1,
    input  wire [5:0]            tracker_index0,
    input  wire [5:0]            tracker_index1,
    input  wire                  tracker_free0,
    input  wire                  tracker_free1,
    output wire                  alloc0,
    output wire                  alloc1,
    output wire [11:0]           alloc0_set,
    output wire [11:0]           alloc1_set,

    input  wire [3:0]            redirected_valid,
    input  wire [47:0]           redirected_sets,
    input  wire [3:0]            redirected_release,

    input  wire                  lane0_credit,
    output wire                  lane0_send,
    output reg  [63:0]           lane0_header,
    output reg  [3:0]            lane0_dest,
    output reg  [6:0]            lane0_home,
    output reg  [5:0]            lane0_index,
    input  wire                  lane1_credit,
    output wire                  lane1_send,
    output reg  [63:0]           lane1_header,
    output reg  [3:0]            lane1_dest,
    output reg  [6:0]            lane1_home,
    output reg  [5:0]            lane1_index
);

    // H stage

    wire [11:0] h0_set;
    wire [11:0] h1_set;
    wire [11:0] hr_set;

    assign h0_set = in0_header[35:24];
    assign h1_set = in1_header[35:24];
    assign hr_set = replay_header[35:24];

    // both homes of each port
    wire [6:0] h0_home0;
    wire [6:0] h0_home1;
    wire [6:0] h1_home0;
    wire [6:0] h1_home1;
    wire [6:0] hr_home;

    hre_hash u_hash_p0m0 (.matrix (matrix0), .line (in0_header[63:24]), .home (h0_home0));
    hre_hash u_hash_p0m1 (.matrix (matrix1), .line (in0_header[63:24]), .home (h0_home1));
    hre_hash u_hash_p1m0 (.matrix (matrix0), .line (in1_header[63:24]), .home (h1_home0));
    hre_hash u_hash_p1m1 (.matrix (matrix1), .line (in1_header[63:24]), .home (h1_home1));

    // A replay always goes to its current home, so it needs one hash only.
    wire [279:0] current_matrix;

    assign current_matrix = epoch ? matrix1 : matrix0;

    hre_hash u_hash_replay (.matrix (current_matrix), .line (replay_header[63:24]), .home (hr_home));

    // destinations
    wire [3:0] h0_dest0;
    wire [3:0] h0_dest1;
    wire [3:0] h1_dest0;
    wire [3:0] h1_dest1;
    wire [3:0] hr_dest;
    wire       h0_own0;
    wire       h0_own1;
    wire       h1_own0;
    wire       h1_own1;

    hre_route #(.LANE (0)) u_route_p0m0 (.home (h0_home0), .quad (home_id[6:2]), .route (route), .dest (h0_dest0));
    hre_route #(.LANE (0)) u_route_p0m1 (.home (h0_home1), .quad (home_id[6:2]), .route (route), .dest (h0_dest1));
    hre_route #(.LANE (1)) u_route_p1m0 (.home (h1_home0), .quad (home_id[6:2]), .route (route), .dest (h1_dest0));
    hre_route #(.LANE (1)) u_route_p1m1 (.home (h1_home1), .quad (home_id[6:2]), .route (route), .dest (h1_dest1));
    hre_route #(.LANE (1)) u_route_replay (.home (hr_home), .quad (home_id[6:2]), .route (route), .dest (hr_dest));

    assign h0_own0 = h0_home0 == home_id;
    assign h0_own1 = h0_home1 == home_id;
    assign h1_own0 = h1_home0 == home_id;
    assign h1_own1 = h1_home1 == home_id;

    // tracker compares
    wire [ENTRIES-1:0] h0_tracker;
    wire [ENTRIES-1:0] h1_tracker;
    wire [ENTRIES-1:0] hr_tracker;

    hre_set_match #(.COUNT (ENTRIES)) u_track_p0 (.set (h0_set), .table_sets (tracker_sets), .match (h0_tracker));
    hre_set_match #(.COUNT (ENTRIES)) u_track_p1 (.set (h1_set), .table_sets (tracker_sets), .match (h1_tracker));
    hre_set_match #(.COUNT (ENTRIES)) u_track_replay (.set (hr_set), .table_sets (tracker_sets), .match (hr_tracker));

    // redirected entry compares, without entries released at this edge
    wire [3:0] h0_redirected;
    wire [3:0] h1_redirected;
    wire [3:0] hr_redirected;
    wire [3:0] redirected_live;

    assign redirected_live = redirected_valid & ~redirected_release;

    hre_set_match #(.COUNT (4)) u_redirected_p0 (.set (h0_set), .table_sets (redirected_sets), .match (h0_redirected));
    hre_set_match #(.COUNT (4)) u_redirected_p1 (.set (h1_set), .table_sets (redirected_sets), .match (h1_redirected));
    hre_set_match #(.COUNT (4)) u_redirected_replay (.set (hr_set), .table_sets (redirected_sets), .match (hr_redirected));

    // walk register compares
    wire [7:0] h0_walk;
    wire [7:0] h1_walk;

    hre_set_match #(.COUNT (8)) u_walk_p0 (.set (h0_set), .table_sets (walk_sets), .match (h0_walk));
    hre_set_match #(.COUNT (8)) u_walk_p1 (.set (h1_set), .table_sets (walk_sets), .match (h1_walk));

    // G slots

    reg                 g0_valid;
    reg  [63:0]         g0_header;
    reg  [6:0]          g0_home0;
    reg  [6:0]          g0_home1;
    reg  [3:0]          g0_dest0;
    reg  [3:0]          g0_dest1;
    reg                 g0_own;
    reg  [ENTRIES-1:0]  g0_tracker;
    reg  [7:0]          g0_walk;
    reg                 g0_new;
    reg                 g0_map_read;
    reg                 g0_walked;
    reg  [3:0]          g0_redirected;

    reg                 g1_valid;
    reg  [63:0]         g1_header;
    reg  [6:0]          g1_home0;
    reg  [6:0]          g1_home1;
    reg  [3:0]          g1_dest0;
    reg  [3:0]          g1_dest1;
    reg                 g1_own;
    reg  [ENTRIES-1:0]  g1_tracker;
    reg  [7:0]          g1_walk;
    reg                 g1_new;
    reg                 g1_map_read;
    reg                 g1_walked;
    reg  [3:0]          g1_redirected;

    reg                 gr_valid;
    reg  [63:0]         gr_header;
    reg  [6:0]          gr_home;
    reg  [3:0]          gr_dest;
    reg  [ENTRIES-1:0]  gr_tracker;
    reg  [3:0]          gr_redirected;

    // same-set flags between the slots
    reg                 same01;
    reg                 same0r;
    reg                 same1r;

    reg                 tie_port1;
    reg                 first1;
    reg                 turn_replay;

    wire [11:0] g0_set;
    wire [11:0] g1_set;
    wire [11:0] gr_set;

    assign g0_set = g0_header[35:24];
    assign g1_set = g1_header[35:24];
    assign gr_set = gr_header[35:24];

    // H requests against G slots and against each other
    wire h0_g0;
    wire h0_g1;
    wire h0_gr;
    wire h1_g0;
    wire h1_g1;
    wire h1_gr;
    wire hr_g0;
    wire hr_g1;
    wire hr_gr;
    wire h0_h1;
    wire h0_hr;
    wire h1_hr;

    assign h0_g0 = h0_set == g0_set;
    assign h0_g1 = h0_set == g1_set;
    assign h0_gr = h0_set == gr_set;
    assign h1_g0 = h1_set == g0_set;
    assign h1_g1 = h1_set == g1_set;
    assign h1_gr = h1_set == gr_set;
    assign hr_g0 = hr_set == g0_set;
    assign hr_g1 = hr_set == g1_set;
    assign hr_gr = hr_set == gr_set;
    assign h0_h1 = h0_set == h1_set;
    assign h0_hr = h0_set == hr_set;
    assign h1_hr = h1_set == hr_set;

    // against the set the walker takes next
    wire h0_next_walk;
    wire h1_next_walk;
    wire g0_next_walk;
    wire g1_next_walk;

    assign h0_next_walk = h0_set == walk_next_set;
    assign h1_next_walk = h1_set == walk_next_set;
    assign g0_next_walk = g0_set == walk_next_set;
    assign g1_next_walk = g1_set == walk_next_set;

    // grant loop
    // The credit counts exclude the pulse held in the credit input
    // register, which is usable in the cycle it is held.
    reg        s0_valid;
    reg        s1_valid;
    reg  [1:0] credit0;
    reg  [1:0] credit1;
    wire       s0_credit;
    wire       s1_credit;
    wire       s0_ready;
    wire       s1_ready;

    assign s0_credit = credit0 != 2'd0 || lane0_credit;
    assign s1_credit = credit1 != 2'd0 || lane1_credit;

    // S is free when it is empty or sends in this cycle
    assign s0_ready = !s0_valid || s0_credit;
    assign s1_ready = !s1_valid || s1_credit;

    wire       g0_busy;
    wire       g1_busy;
    wire       gr_busy;
    wire [7:0] g0_walk_live;
    wire [7:0] g1_walk_live;
    wire       g0_under_walk;
    wire       g1_under_walk;
    wire       g0_room;
    wire       g1_room;

    // An earlier redirected request to the set holds the slot too.
    assign g0_busy = |(g0_tracker & tracker_valid) || |g0_redirected;
    assign g1_busy = |(g1_tracker & tracker_valid) || |g1_redirected;
    assign gr_busy = |(gr_tracker & tracker_valid) || |gr_redirected;

    assign g0_walk_live = g0_walk & walk_active;
    assign g1_walk_live = g1_walk & walk_active;
    assign g0_under_walk = |g0_walk_live;
    assign g1_under_walk = |g1_walk_live;

    // A set parks only until its completion arrives. After that its
    // requests wait in G until the walk frees its ID.
    assign g0_room = |(g0_walk_live & ~walk_done & region_room);
    assign g1_room = |(g1_walk_live & ~walk_done & region_room);

    // Of two requests to one set in G, the older goes first, even while it
    // is stalled. The younger neither grants nor parks, so same-set parks
    // never share a cycle.
    wire hold0;
    wire hold1;

    assign hold0 = same01 && g1_valid && first1;
    assign hold1 = same01 && g0_valid && !first1;

    wire eligible0;
    wire eligible1;
    wire eligible_replay;
    wire grant0;
    wire grant1;
    wire grant_replay;

    assign eligible0 = g0_valid && !hold0 && !g0_under_walk && !g0_busy && tracker_free0 && s0_ready;
    assign eligible1 = g1_valid && !hold1 && !g1_under_walk && !g1_busy && tracker_free1 && s1_ready;
    assign eligible_replay = gr_valid && !gr_busy && tracker_free1 && s1_ready;

    // lane 1: port 1 and the replay take turns
    assign grant0 = eligible0;
    assign grant1 = eligible1 && !(eligible_replay && turn_replay);
    assign grant_replay = eligible_replay && !(eligible1 && !turn_replay);

    // parks, port 0 first into the replay store
    assign park0 = g0_valid && !hold0 && g0_under_walk && g0_room && stage0_free;
    assign park1 = g1_valid && !hold1 && g1_under_walk && g1_room && stage1_free;

    wire leave0;
    wire leave1;
    wire move0;
    wire move1;
    wire move_replay;

    assign leave0 = grant0 || park0;
    assign leave1 = grant1 || park1;
    assign move0 = in0_valid && (!g0_valid || leave0) && (!transition || map0_granted);
    assign move1 = in1_valid && (!g1_valid || leave1) && (!transition || map1_granted);
    assign move_replay = replay_valid && (!gr_valid || grant_replay);

    assign in0_pop = move0;
    assign in1_pop = move1;
    assign replay_take = move_replay;
    assign replay_grant = grant_replay;

    // A port reads the map only when its G slot is empty or holds a new
    // request, because a slot that already waited is unlikely to leave.
    assign map0_want = transition && in0_valid && (!g0_valid || g0_new);
    assign map1_want = transition && in1_valid && (!g1_valid || g1_new);

    // tracker allocation
    assign alloc0 = grant0;
    assign alloc1 = grant1 || grant_replay;
    assign alloc0_set = g0_set;
    assign alloc1_set = grant1 ? g1_set : gr_set;

    // slot updates
    wire [ENTRIES-1:0] taken0;
    wire [ENTRIES-1:0] taken1;
    wire [ENTRIES-1:0] kept;

    assign taken0 = {ENTRIES{alloc0}} & tracker_pick0;
    assign taken1 = {ENTRIES{alloc1}} & tracker_pick1;
    assign kept = ~(taken0 | taken1);

    // match against the request allocated on each lane at this edge
    wire g0_on_lane0;
    wire g0_on_lane1;
    wire g1_on_lane0;
    wire g1_on_lane1;
    wire gr_on_lane0;
    wire gr_on_lane1;

    assign g0_on_lane0 = move0 && h0_g0;
    assign g0_on_lane1 = move0 ? (grant1 ? h0_g1 : h0_gr) : (grant1 ? same01 : same0r);
    assign g1_on_lane0 = move1 ? h1_g0 : same01;
    assign g1_on_lane1 = move1 ? (grant1 ? h1_g1 : h1_gr) : same1r;
    assign gr_on_lane0 = move_replay ? hr_g0 : same0r;
    assign gr_on_lane1 = move_replay ? (grant1 ? hr_g1 : hr_gr) : same1r;

    wire [ENTRIES-1:0] g0_tracker_base;
    wire [ENTRIES-1:0] g1_tracker_base;
    wire [ENTRIES-1:0] gr_tracker_base;
    wire [ENTRIES-1:0] g0_tracker_next;
    wire [ENTRIES-1:0] g1_tracker_next;
    wire [ENTRIES-1:0] gr_tracker_next;

    assign g0_tracker_base = move0 ? h0_tracker : g0_tracker;
    assign g1_tracker_base = move1 ? h1_tracker : g1_tracker;
    assign gr_tracker_base = move_replay ? hr_tracker : gr_tracker;
    assign g0_tracker_next = (g0_tracker_base & kept) | (taken0 & {ENTRIES{g0_on_lane0}}) | (taken1 & {ENTRIES{g0_on_lane1}});
    assign g1_tracker_next = (g1_tracker_base & kept) | (taken0 & {ENTRIES{g1_on_lane0}}) | (taken1 & {ENTRIES{g1_on_lane1}});
    assign gr_tracker_next = (gr_tracker_base & kept) | (taken0 & {ENTRIES{gr_on_lane0}}) | (taken1 & {ENTRIES{gr_on_lane1}});

    // walk match, with the walk that starts at this edge
    wire [7:0] start_mask;
    wire [7:0] g0_walk_base;
    wire [7:0] g1_walk_base;
    wire       g0_start_match;
    wire       g1_start_match;
    wire [7:0] g0_walk_next;
    wire [7:0] g1_walk_next;

    assign start_mask = {8{walk_start}} & (8'd1 << walk_start_id);
    assign g0_walk_base = move0 ? h0_walk : g0_walk;
    assign g1_walk_base = move1 ? h1_walk : g1_walk;
    // Written as AND-OR so that synthesis keeps both compares ahead of the
    // late move select instead of sharing one comparator behind a mux.
    assign g0_start_match = (move0 && h0_next_walk) || (!move0 && g0_next_walk);
    assign g1_start_match = (move1 && h1_next_walk) || (!move1 && g1_next_walk);
    assign g0_walk_next = (g0_walk_base & ~start_mask) | (start_mask & {8{g0_start_match}});
    assign g1_walk_next = (g1_walk_base & ~start_mask) | (start_mask & {8{g1_start_match}});

    // Map bits: the bank word is valid in the first G cycle only, so the
    // walked bit is taken from it then and held afterwards.
    wire [31:0] g0_word;
    wire [31:0] g1_word;
    wire [4:0]  g0_bit;
    wire [4:0]  g1_bit;
    wire        g0_walked_now;
    wire        g1_walked_now;
    wire        epoch_flip;

    assign g0_word = g0_header[24] ? map_odd_word : map_even_word;
    assign g1_word = g1_header[24] ? map_odd_word : map_even_word;
    assign g0_bit = {g0_header[27:25], epoch, 1'b1};
    assign g1_bit = {g1_header[27:25], epoch, 1'b1};
    assign g0_walked_now = g0_walked || (g0_new && g0_map_read && g0_word[g0_bit]);
    assign g1_walked_now = g1_walked || (g1_new && g1_map_read && g1_word[g1_bit]);

    // The slot of the next transition is clean in the map, so held bits
    // are dropped when the epoch flips.
    assign epoch_flip = epoch_next != epoch;

    always @(posedge clk) begin
        if (!rst_n) begin
            g0_valid <= 1'b0;
            g0_tracker <= {ENTRIES{1'b0}};
            g0_walk <= 8'd0;
            g0_new <= 1'b0;
            g0_map_read <= 1'b0;
            g0_walked <= 1'b0;
            g0_redirected <= 4'd0;
            g1_valid <= 1'b0;
            g1_tracker <= {ENTRIES{1'b0}};
            g1_walk <= 8'd0;
            g1_new <= 1'b0;
            g1_map_read <= 1'b0;
            g1_walked <= 1'b0;
            g1_redirected <= 4'd0;
            gr_valid <= 1'b0;
            gr_tracker <= {ENTRIES{1'b0}};
            gr_redirected <= 4'd0;
            same01 <= 1'b0;
            same0r <= 1'b0;
            same1r <= 1'b0;
            tie_port1 <= 1'b0;
            first1 <= 1'b0;
            turn_replay <= 1'b0;
        end else begin
            g0_valid <= move0 || (g0_valid && !leave0);
            g0_tracker <= g0_tracker_next;
            g0_walk <= g0_walk_next;
            g0_new <= move0;
            g0_map_read <= move0 && transition;
            g0_walked <= !epoch_flip && (move0 ? |(walk_free & h0_walk) : (g0_walked_now || |(walk_free & g0_walk)));

            g1_valid <= move1 || (g1_valid && !leave1);
            g1_tracker <= g1_tracker_next;
            g1_walk <= g1_walk_next;
            g1_new <= move1;
            g1_map_read <= move1 && transition;
            g1_walked <= !epoch_flip && (move1 ? |(walk_free & h1_walk) : (g1_walked_now || |(walk_free & g1_walk)));

            gr_valid <= move_replay || (gr_valid && !grant_replay);
            gr_tracker <= gr_tracker_next;

            // Entries taken at this edge are younger and are not matched.
            g0_redirected <= (move0 ? h0_redirected & redirected_live : g0_redirected) & ~redirected_release;
            g1_redirected <= (move1 ? h1_redirected & redirected_live : g1_redirected) & ~redirected_release;
            gr_redirected <= (move_replay ? hr_redirected & redirected_live : gr_redirected) & ~redirected_release;

            if (move0)
                same01 <= move1 ? h0_h1 : h0_g1;
            else if (move1)
                same01 <= h1_g0;

            if (move0)
                same0r <= move_replay ? h0_hr : h0_gr;
            else if (move_replay)
                same0r <= hr_g0;

            if (move1)
                same1r <= move_replay ? h1_hr : h1_gr;
            else if (move_replay)
                same1r <= hr_g1;

            // Two requests to one set that enter together are ordered by
            // the tie rule: the port that lost the last tie goes first.
            if (move0 && move1) begin
                first1 <= tie_port1;
                if (h0_h1)
                    tie_port1 <= !tie_port1;
            end else if (move0) begin
                first1 <= 1'b1;
            end else if (move1) begin
                first1 <= 1'b0;
            end

            if (eligible1 && eligible_replay)
                turn_replay <= !turn_replay;
        end
    end

    // Slot and lane payloads load through clock gates, so the late move
    // and grant signals drive one gate enable each instead of a mux per bit.
    wire g0_clk;
    wire g1_clk;
    wire gr_clk;

    hre_clock_gate u_g0_gate (.clk (clk), .enable (move0), .test_enable (test_enable), .gated_clk (g0_clk));
    hre_clock_gate u_g1_gate (.clk (clk), .enable (move1), .test_enable (test_enable), .gated_clk (g1_clk));
    hre_clock_gate u_gr_gate (.clk (clk), .enable (move_replay), .test_enable (test_enable), .gated_clk (gr_clk));

    // slot payloads
    always @(posedge g0_clk) begin
        g0_header <= in0_header;
        g0_home0 <= h0_home0;
        g0_home1 <= h0_home1;
        g0_dest0 <= h0_dest0;
        g0_dest1 <= h0_dest1;
        g0_own <= in0_header[0] ? h0_own1 : h0_own0;
    end

    always @(posedge g1_clk) begin
        g1_header <= in1_header;
        g1_home0 <= h1_home0;
        g1_home1 <= h1_home1;
        g1_dest0 <= h1_dest0;
        g1_dest1 <= h1_dest1;
        g1_own <= in1_header[0] ? h1_own1 : h1_own0;
    end

    always @(posedge gr_clk) begin
        gr_header <= replay_header;
        gr_home <= hr_home;
        gr_dest <= hr_dest;
    end

    assign park0_id = {|g0_walk_live[7:4], |{g0_walk_live[7:6], g0_walk_live[3:2]}, |{g0_walk_live[7], g0_walk_live[5], g0_walk_live[3], g0_walk_live[1]}};
    assign park1_id = {|g1_walk_live[7:4], |{g1_walk_live[7:6], g1_walk_live[3:2]}, |{g1_walk_live[7], g1_walk_live[5], g1_walk_live[3], g1_walk_live[1]}};
    assign park0_header = g0_header;
    assign park1_header = g1_header;

    // routing decision and lane registers

    // A request at its old home during a transition stays here unless its
    // set is walked, and every other request goes to its current home. The
    // home of matrix 1 is taken when the current epoch and the stay-here
    // case disagree.
    wire g0_stay;
    wire g1_stay;
    wire g0_matrix1;
    wire g1_matrix1;

    assign g0_stay = transition && (g0_header[0] != epoch) && g0_own && !g0_walked_now;
    assign g1_stay = transition && (g1_header[0] != epoch) && g1_own && !g1_walked_now;
    assign g0_matrix1 = epoch ^ g0_stay;
    assign g1_matrix1 = epoch ^ g1_stay;

    assign lane0_send = s0_valid && s0_credit;
    assign lane1_send = s1_valid && s1_credit;

    always @(posedge clk) begin
        if (!rst_n) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            credit0 <= 2'd3;
            credit1 <= 2'd3;
        end else begin
            s0_valid <= grant0 || (s0_valid && !lane0_send);
            s1_valid <= grant1 || grant_replay || (s1_valid && !lane1_send);
            credit0 <= credit0 + {1'b0, lane0_credit} - {1'b0, lane0_send};
            credit1 <= credit1 + {1'b0, lane1_credit} - {1'b0, lane1_send};
        end
    end

    // lane payloads
    wire s0_clk;
    wire s1_clk;

    hre_clock_gate u_s0_gate (.clk (clk), .enable (alloc0), .test_enable (test_enable), .gated_clk (s0_clk));
    hre_clock_gate u_s1_gate (.clk (clk), .enable (alloc1), .test_enable (test_enable), .gated_clk (s1_clk));

    always @(posedge s0_clk) begin
        lane0_header <= g0_header;
        lane0_dest <= g0_matrix1 ? g0_dest1 : g0_dest0;
        lane0_home <= g0_matrix1 ? g0_home1 : g0_home0;
        lane0_index <= tracker_index0;
    end

    always @(posedge s1_clk) begin
        lane1_header <= grant_replay ? gr_header : g1_header;
        lane1_dest <= grant_replay ? gr_dest : (g1_matrix1 ? g1_dest1 : g1_dest0);
        lane1_home <= grant_replay ? gr_home : (g1_matrix1 ? g1_home1 : g1_home0);
        lane1_index <= tracker_index1;
    end

endmodule
