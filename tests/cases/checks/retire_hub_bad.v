// Bad input for the retire hub's equivalence check: the hub with each
// entry matched against the index one above its own within its group of eight
// Retire hub: the twelve output handshakes come back as retire events, and
// each source slice gets one registered mask of tracker entries to free.
// Each event's index is decoded once: its upper bits together with its
// valid and source slice select one group of eight entries, its lower
// bits one entry within every group, so that each entry matches an event
// by a two-input term.
module hre_retire_hub #(
    parameter TRACKER_ENTRIES = 32
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire [11:0]                  event_valid,
    input  wire [23:0]                  event_src,
    input  wire [71:0]                  event_idx,
    output reg  [4*TRACKER_ENTRIES-1:0] free
);

    localparam GROUPS = (TRACKER_ENTRIES + 7) / 8;

    // group_hit[e*4*GROUPS + slice*GROUPS + g]: event e is valid, from the
    // slice, and its index lies in group g; low_hit[e*8 + l]: its index's
    // lower bits are l
    reg [12*4*GROUPS-1:0]       group_hit;
    reg [12*8-1:0]              low_hit;
    reg [4*TRACKER_ENTRIES-1:0] free_next;
    integer                     slice;
    integer                     group;
    integer                     low;
    integer                     entry;
    integer                     e;

    always @(*) begin
        for (e = 0; e < 12; e = e + 1) begin
            for (slice = 0; slice < 4; slice = slice + 1)
                for (group = 0; group < GROUPS; group = group + 1)
                    group_hit[(e*4 + slice)*GROUPS + group] = event_valid[e]
                        & (event_src[2*e +: 2] == slice[1:0]) & (event_idx[6*e+3 +: 3] == group[2:0]);
            for (low = 0; low < 8; low = low + 1)
                low_hit[e*8 + low] = (event_idx[6*e +: 3] == low[2:0]);
        end
    end

    always @(*) begin
        free_next = {4*TRACKER_ENTRIES{1'b0}};
        for (slice = 0; slice < 4; slice = slice + 1)
            for (entry = 0; entry < TRACKER_ENTRIES; entry = entry + 1)
                for (e = 0; e < 12; e = e + 1)
                    free_next[slice*TRACKER_ENTRIES + entry] = free_next[slice*TRACKER_ENTRIES + entry]
                        | (group_hit[(e*4 + slice)*GROUPS + entry/8] & low_hit[e*8 + (entry+1)%8]);
    end

    always @(posedge clk) begin
        if (!rst_n)
            free <= {4*TRACKER_ENTRIES{1'b0}};
        else
            free <= free_next;
    end

endmodule
