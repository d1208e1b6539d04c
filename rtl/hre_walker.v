// Walker of the slice. During a transition it walks sets 0 to 4095 with up
// to 8 walks outstanding, one walk register per ID. A new walk waits until
// the tracker holds no request to its set and then sends its rehome
// command, so commands leave in set order. Completions are marked in the map
// by a read-modify-write, one at a time, and an ID is freed once its replay
// region is empty.
module hre_walker (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         transition,
    input  wire         epoch,

    output wire [11:0]  probe_set,
    input  wire         probe_busy,

    output wire         rehome_valid,
    input  wire         rehome_ready,
    output wire [11:0]  rehome_set,
    output wire [2:0]   rehome_id,

    input  wire         done_fire,
    input  wire [2:0]   done_id,
    output reg          done_error,

    output wire         map_want,
    output wire         map_write,
    output wire         map_bank,
    output wire [7:0]   map_row,
    output reg  [31:0]  map_wdata,
    input  wire         map_granted,
    input  wire [31:0]  map_even_word,
    input  wire [31:0]  map_odd_word,

    input  wire [7:0]   region_empty,

    output wire [7:0]   walk_active,
    output wire [7:0]   walk_done,
    output wire [7:0]   walk_cleared,
    output wire [7:0]   walk_marked,
    output wire [7:0]   walk_free,
    output wire [95:0]  walk_sets,
    output wire         walk_start,
    output wire [2:0]   walk_start_id,
    output wire [11:0]  walk_next_set,

    output wire         walk_busy,
    output wire         walk_idle,
    output reg          walk_epoch
);

    localparam RMW_IDLE = 2'd0;
    localparam RMW_READ = 2'd1;
    localparam RMW_CAPTURE = 2'd2;
    localparam RMW_WRITE = 2'd3;

    reg         started;
    reg         walking;
    reg         issued_all;
    reg [11:0]  next_set;
    reg         run_epoch;

    reg [7:0]   active;
    reg [7:0]   sent;
    reg [7:0]   done;
    reg [7:0]   marked;
    reg [95:0]  sets;

    reg         pending;
    reg         pending_clear;
    reg [2:0]   pending_id;
    reg [11:0]  pending_set;

    reg [1:0]   rmw_state;
    reg [2:0]   rmw_id;
    reg [11:0]  rmw_set;

    // lowest free ID
    wire [7:0] idle_ids;
    wire [7:0] first_idle;
    reg  [2:0] start_id;

    assign idle_ids = ~active;
    assign first_idle = idle_ids & ~(idle_ids - 1'b1);

    integer i;
    always @(*) begin
        start_id = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            if (first_idle[i])
                start_id = start_id | i[2:0];
        end
    end

    // step 1: take an ID for the next set
    wire rehome_fire;
    wire start;

    assign rehome_fire = pending_clear && rehome_ready;
    assign start = walking && !issued_all && (!pending || rehome_fire) && |idle_ids;

    // Step 4 takes completions round robin from the ID after the last one
    // marked. Lowest first would starve a high ID while low IDs cycle.
    wire [7:0] to_mark;
    wire [2:0] mark_id;
    reg  [2:0] mark_start;

    assign to_mark = done & ~marked;

    hre_rotate_pick u_mark_pick (
        .request (to_mark),
        .start   (mark_start),
        .pick    (mark_id)
    );

    // step 6: free the ID once its region is empty
    assign walk_free = active & marked & region_empty;

    wire finish;

    assign finish = walking && issued_all && !pending && !(|active);

    // walk control
    always @(posedge clk) begin
        if (!rst_n) begin
            started <= 1'b0;
            walking <= 1'b0;
            issued_all <= 1'b0;
            next_set <= 12'd0;
            run_epoch <= 1'b0;
            walk_epoch <= 1'b0;
        end else begin
            if (!transition)
                started <= 1'b0;
            else if (!started)
                started <= 1'b1;

            if (transition && !started) begin
                walking <= 1'b1;
                issued_all <= 1'b0;
                next_set <= 12'd0;
                run_epoch <= epoch;
            end else begin
                if (start) begin
                    next_set <= next_set + 1'b1;
                    if (&next_set)
                        issued_all <= 1'b1;
                end
                if (finish) begin
                    walking <= 1'b0;
                    walk_epoch <= run_epoch;
                end
            end
        end
    end

    // walk registers
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 8'd0;
            sent <= 8'd0;
            done <= 8'd0;
            marked <= 8'd0;
            done_error <= 1'b0;
        end else begin
            done_error <= 1'b0;
            active <= (active & ~walk_free) | ({8{start}} & first_idle);
            if (start) begin
                sent[start_id] <= 1'b0;
                done[start_id] <= 1'b0;
                marked[start_id] <= 1'b0;
            end
            if (rehome_fire)
                sent[pending_id] <= 1'b1;
            if (done_fire) begin
                if (active[done_id] && sent[done_id] && !done[done_id])
                    done[done_id] <= 1'b1;
                else
                    done_error <= 1'b1;
            end
            if (rmw_state == RMW_WRITE && map_granted)
                marked[rmw_id] <= 1'b1;
        end
    end

    // Set of each walk register. Constant slices only: a variable part-select
    // write reaches simulation of a Yosys-written netlist as an out-of-range
    // select, which some simulators read as zero.
    genvar walk;
    generate
        for (walk = 0; walk < 8; walk = walk + 1) begin : g_set
            always @(posedge clk) begin
                if (start && first_idle[walk])
                    sets[walk*12 +: 12] <= next_set;
            end
        end
    endgenerate

    // steps 2 and 3: wait for the tracker, then send
    always @(posedge clk) begin
        if (!rst_n) begin
            pending <= 1'b0;
            pending_clear <= 1'b0;
            pending_id <= 3'd0;
            pending_set <= 12'd0;
        end else begin
            if (start) begin
                pending <= 1'b1;
                pending_clear <= 1'b0;
                pending_id <= start_id;
                pending_set <= next_set;
            end else if (rehome_fire) begin
                pending <= 1'b0;
                pending_clear <= 1'b0;
            end else if (pending && !probe_busy) begin
                pending_clear <= 1'b1;
            end
        end
    end

    assign probe_set = pending_set;
    assign rehome_valid = pending_clear;
    assign rehome_set = pending_set;
    assign rehome_id = pending_id;

    // set of the walk picked for marking
    reg [11:0] mark_set;
    integer pick;
    always @(*) begin
        mark_set = 12'd0;
        for (pick = 0; pick < 8; pick = pick + 1) begin
            if (mark_id == pick[2:0])
                mark_set = sets[pick*12 +: 12];
        end
    end

    // step 4: read-modify-write of the map word
    wire [31:0] read_word;
    reg  [31:0] marked_word;

    assign read_word = rmw_set[0] ? map_odd_word : map_even_word;

    integer group;
    always @(*) begin
        marked_word = read_word;
        for (group = 0; group < 8; group = group + 1) begin
            if (rmw_set[3:1] == group[2:0])
                marked_word[group*4 +: 4] = run_epoch ? 4'b1000 : 4'b0010;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            rmw_state <= RMW_IDLE;
            rmw_id <= 3'd0;
            rmw_set <= 12'd0;
            mark_start <= 3'd0;
        end else begin
            case (rmw_state)
                RMW_IDLE: begin
                    if (|to_mark) begin
                        rmw_state <= RMW_READ;
                        rmw_id <= mark_id;
                        rmw_set <= mark_set;
                        mark_start <= mark_id + 1'b1;
                    end
                end
                RMW_READ: begin
                    if (map_granted)
                        rmw_state <= RMW_CAPTURE;
                end
                RMW_CAPTURE: begin
                    rmw_state <= RMW_WRITE;
                end
                default: begin
                    if (map_granted)
                        rmw_state <= RMW_IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (rmw_state == RMW_CAPTURE)
            map_wdata <= marked_word;
    end

    assign map_want = rmw_state == RMW_READ || rmw_state == RMW_WRITE;
    assign map_write = rmw_state == RMW_WRITE;
    assign map_bank = rmw_set[0];
    assign map_row = rmw_set[11:4];

    assign walk_active = active;
    assign walk_done = done;
    assign walk_cleared = sent | ({8{pending_clear}} & (8'd1 << pending_id));
    assign walk_marked = marked;
    assign walk_sets = sets;
    assign walk_start = start;
    assign walk_start_id = start_id;
    assign walk_next_set = next_set;
    assign walk_busy = walking;
    assign walk_idle = !walking && !(transition && !started);

endmodule
