// Reference for the retire hub's equivalence check (scripts/checks/hub_equiv.sh):
// the direct form of the rule, entry i of slice s freed when any valid
// event names slice s and index i, as the hub was written up to release 1.0
module retire_hub_direct #(
    parameter TRACKER_ENTRIES = 32
) (
    input  wire                         clk,
    input  wire                         rst_n,
    input  wire [11:0]                  event_valid,
    input  wire [23:0]                  event_src,
    input  wire [71:0]                  event_idx,
    output reg  [4*TRACKER_ENTRIES-1:0] free
);

    reg [4*TRACKER_ENTRIES-1:0] free_next;
    integer                     slice;
    integer                     entry;
    integer                     e;

    always @(*) begin
        free_next = {4*TRACKER_ENTRIES{1'b0}};
        for (slice = 0; slice < 4; slice = slice + 1)
            for (entry = 0; entry < TRACKER_ENTRIES; entry = entry + 1)
                for (e = 0; e < 12; e = e + 1)
                    free_next[slice*TRACKER_ENTRIES + entry] = free_next[slice*TRACKER_ENTRIES + entry]
                        | (event_valid[e] & (event_src[2*e +: 2] == slice[1:0]) & (event_idx[6*e +: 6] == entry[5:0]));
    end

    always @(posedge clk) begin
        if (!rst_n)
            free <= {4*TRACKER_ENTRIES{1'b0}};
        else
            free <= free_next;
    end

endmodule
