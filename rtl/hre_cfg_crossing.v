// Configuration crossing from ring_clk to core_clk by a four-phase request
// and acknowledge. The ring side holds the access and raises req one cycle
// later; the core side issues it on the configuration bus, holds the read
// data and raises ack. The held registers have no reset on purpose, so a
// reset of one side never changes data that the other side may be sampling.
// For the same reason the core side's request synchronizer and acknowledge
// are outside the core reset: an acknowledge that the ring side may have
// seen stays up until the request falls, so a core reset alone never lets
// the core side perform the access again and rewrite held_rdata while the
// ring node may load it.
module hre_cfg_crossing (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_port_rst_n,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_enable,

    // Ring side
    input  wire        start,
    input  wire        start_write,
    input  wire [15:0] start_addr,
    input  wire [31:0] start_wdata,
    output wire        done,
    output reg         held_write,
    output reg  [15:0] held_addr,
    output reg  [31:0] held_rdata,

    // Core side
    output wire        issue,
    output wire        issue_write,
    output wire [15:0] issue_addr,
    output wire [31:0] issue_wdata,
    input  wire        rsp_valid,
    input  wire [31:0] rsp_data
);

    reg        pending;
    reg        req;
    reg [31:0] held_wdata;
    wire       ack_sync;
    wire       raise;
    wire       ring_held_clk;
    reg        busy;
    reg        ack;
    wire       req_sync;
    wire       ring_up;
    wire       capture;
    wire       core_held_clk;

    // Ring side: held access, request

    hre_clock_gate u_ring_held_gate (
        .clk         (ring_clk),
        .enable      (start),
        .test_enable (test_enable),
        .gated_clk   (ring_held_clk)
    );

    always @(posedge ring_held_clk) begin
        held_write <= start_write;
        held_addr  <= start_addr;
        held_wdata <= start_wdata;
    end

    hre_sync u_ack_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .async_in (ack),
        .sync_out (ack_sync)
    );

    // A new request waits until the acknowledge of the last one has fallen
    assign raise = pending & ~ack_sync;
    assign done  = req & ack_sync;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            pending <= 1'b0;
            req     <= 1'b0;
        end else begin
            pending <= (pending & ~raise) | start;
            if (raise)
                req <= 1'b1;
            else if (done)
                req <= 1'b0;
        end
    end

    // Core side: issue, read data, acknowledge. The request synchronizer
    // follows req through a core reset (see above); the ring reset clears
    // req itself.
    hre_sync u_req_sync (
        .clk      (core_clk),
        .rst_n    (1'b1),
        .async_in (req),
        .sync_out (req_sync)
    );

    // The ring side's registers are random until its reset has taken effect,
    // which at power-up can be long after the core reset ends. A request
    // counts only while the ring reset port is released, as the core side
    // sees it; the minimum ring reset length covers the clearing.
    hre_sync u_ring_up_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .async_in (ring_port_rst_n),
        .sync_out (ring_up)
    );

    assign issue       = req_sync & ring_up & ~ack & ~busy;
    assign issue_write = held_write;
    assign issue_addr  = held_addr;
    assign issue_wdata = held_wdata;
    assign capture     = busy & rsp_valid;

    hre_clock_gate u_core_held_gate (
        .clk         (core_clk),
        .enable      (capture),
        .test_enable (test_enable),
        .gated_clk   (core_held_clk)
    );

    always @(posedge core_held_clk) begin
        held_rdata <= rsp_data;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n)
            busy <= 1'b0;
        else
            busy <= (busy & ~rsp_valid) | issue;
    end

    // The acknowledge has no reset: it rises only with a capture of the read
    // data and falls only once the synchronized request has fallen. During a
    // core reset busy is clear, so no capture can raise it; at power-up the
    // ring reset clears req, and the acknowledge falls within three core_clk
    // edges, long before the ring reset ends.
    always @(posedge core_clk) begin
        ack <= (ack & req_sync) | capture;
    end

endmodule
