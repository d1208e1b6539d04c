// Redirected path of a slice: requests that another quad redirected here
// arrive on their own credit link, take one of four redirected tracker
// entries in arrival order, and go straight into delivery lane 1 once no
// older walk of their set waits for its completion. Nothing here waits for
// the crossbar or the mesh, so two quads that redirect to each other always
// drain. The entries are freed in order, one cycle after each output
// handshake, and the grant stage and the walker read them for set order.
module hre_redirected_path (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,
    input  wire         open,

    input  wire         flit_valid,
    input  wire [63:0]  flit_header,
    output wire         flit_credit,

    input  wire [7:0]   walk_active,
    input  wire [7:0]   walk_done,
    input  wire [7:0]   walk_cleared,
    input  wire [95:0]  walk_sets,

    input  wire         delivery_room,
    output wire         delivery_write,
    output wire [63:0]  delivery_header,
    input  wire         delivery_handshake,

    input  wire [11:0]  probe_set,
    output wire         probe_busy,

    output wire [3:0]   entry_valid,
    output wire [47:0]  entry_sets,
    output reg  [3:0]   entry_release
);

    // intake IR, fed on credits
    wire        intake_pop;
    wire        intake_present;
    wire [63:0] intake_head;
    reg         credit_pulse;

    hre_fifo #(
        .WIDTH   (64),
        .DEPTH   (4),
        .POINTER (2)
    ) u_intake (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (flit_valid),
        .push_data   (flit_header),
        .pop         (intake_pop),
        .head        (intake_head),
        .not_empty   (intake_present)
    );

    always @(posedge clk) begin
        if (!rst_n)
            credit_pulse <= 1'b0;
        else
            credit_pulse <= intake_pop;
    end

    assign flit_credit = credit_pulse;

    // tracker entries, taken and released in arrival order
    reg  [3:0]  valid;
    reg  [3:0]  after_walk;
    reg  [1:0]  take_ptr;
    reg  [1:0]  release_ptr;
    wire [3:0]  take_mask;
    wire [3:0]  release_mask;
    wire        entry_free;

    assign entry_free = !valid[take_ptr] || entry_release[take_ptr];

    // grant register GR
    reg         grant_valid;
    reg  [63:0] grant_header;
    reg  [7:0]  grant_walk;
    wire        grant_wait;
    wire        grant_leave;
    wire        grant_load;
    wire [11:0] intake_set;
    wire [7:0]  intake_walk;

    assign intake_set = intake_head[35:24];

    hre_set_match #(.COUNT (8)) u_walk_match (
        .set        (intake_set),
        .table_sets (walk_sets),
        .match      (intake_walk)
    );

    // A walk whose tracker wait had ended before the request entered GR
    // keeps it until the walk's completion. Any other walk of the set waits
    // for the request instead (probe below), so a request never waits for a
    // walk that still waits for the tracker, and through it for the mesh.
    assign grant_wait = |(grant_walk & walk_active & ~walk_done);
    assign grant_leave = grant_valid && !grant_wait && delivery_room;
    assign grant_load = intake_present && open && entry_free && (!grant_valid || grant_leave);
    assign intake_pop = grant_load;

    assign take_mask = {4{grant_load}} & (4'b0001 << take_ptr);
    assign release_mask = {4{delivery_handshake}} & (4'b0001 << release_ptr);

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_valid <= 1'b0;
            grant_walk <= 8'd0;
            valid <= 4'd0;
            after_walk <= 4'd0;
            take_ptr <= 2'd0;
            release_ptr <= 2'd0;
            entry_release <= 4'd0;
        end else begin
            grant_valid <= grant_load || (grant_valid && !grant_leave);
            if (grant_load)
                grant_walk <= intake_walk & walk_active & walk_cleared;
            valid <= (valid & ~entry_release) | take_mask;
            if (grant_load) begin
                after_walk[take_ptr] <= |(intake_walk & walk_active & walk_cleared);
                take_ptr <= take_ptr + 2'd1;
            end
            if (delivery_handshake)
                release_ptr <= release_ptr + 2'd1;
            entry_release <= release_mask;
        end
    end

    // entry sets
    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            wire       entry_clk;
            reg [11:0] set;

            hre_clock_gate u_gate (
                .clk         (clk),
                .enable      (take_mask[e]),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                set <= intake_set;
            end

            assign entry_sets[e*12 +: 12] = set;
        end
    endgenerate

    wire grant_clk;

    hre_clock_gate u_grant_gate (
        .clk         (clk),
        .enable      (grant_load),
        .test_enable (test_enable),
        .gated_clk   (grant_clk)
    );

    always @(posedge grant_clk) begin
        grant_header <= intake_head;
    end

    assign delivery_write = grant_leave;
    assign delivery_header = grant_header;

    // Walker probe. Entries taken after the walk's tracker wait ended do not
    // hold it, and a request entering GR holds it in that cycle, so the
    // wait cannot end at the edge at which such a request is taken.
    wire [3:0] probe_match;

    hre_set_match #(.COUNT (4)) u_probe (
        .set        (probe_set),
        .table_sets (entry_sets),
        .match      (probe_match)
    );

    assign probe_busy = |(probe_match & valid & ~after_walk) || (grant_load && intake_set == probe_set);
    assign entry_valid = valid;

endmodule
