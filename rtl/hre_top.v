// Quad top: four slice partitions in a row, the redirect partition below
// them, and the top's own logic. The top holds the register ring node and its
// crossing into core_clk, the configuration bus and the epoch sequencer, the
// mesh ingress registers P and egress FIFOs E, and the reset synchronizers
// with one distribution register per partition.
`include "hre_defs.vh"

module hre_top #(
    parameter TRACKER_ENTRIES = `HRE_TRACKER_ENTRIES
) (
    input  wire          core_clk,
    input  wire          ring_clk,
    input  wire          core_rst_n,
    input  wire          ring_rst_n,
    input  wire          scan_en,
    input  wire          test_mode,
    // verilator lint_off UNUSEDSIGNAL
    input  wire [22:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output wire [22:0]   scan_out,

    // Tag interface of slice 0
    input  wire          tag0_req_valid,
    output wire          tag0_req_ready,
    input  wire [63:0]   tag0_req_header,
    output wire          tag0_dlv0_valid,
    input  wire          tag0_dlv0_ready,
    output wire [63:0]   tag0_dlv0_header,
    output wire          tag0_dlv1_valid,
    input  wire          tag0_dlv1_ready,
    output wire [63:0]   tag0_dlv1_header,
    output wire          tag0_rehome_valid,
    input  wire          tag0_rehome_ready,
    output wire [11:0]   tag0_rehome_set,
    output wire [2:0]    tag0_rehome_id,
    input  wire          tag0_done_valid,
    output wire          tag0_done_ready,
    input  wire [2:0]    tag0_done_id,

    // Tag interface of slice 1
    input  wire          tag1_req_valid,
    output wire          tag1_req_ready,
    input  wire [63:0]   tag1_req_header,
    output wire          tag1_dlv0_valid,
    input  wire          tag1_dlv0_ready,
    output wire [63:0]   tag1_dlv0_header,
    output wire          tag1_dlv1_valid,
    input  wire          tag1_dlv1_ready,
    output wire [63:0]   tag1_dlv1_header,
    output wire          tag1_rehome_valid,
    input  wire          tag1_rehome_ready,
    output wire [11:0]   tag1_rehome_set,
    output wire [2:0]    tag1_rehome_id,
    input  wire          tag1_done_valid,
    output wire          tag1_done_ready,
    input  wire [2:0]    tag1_done_id,

    // Tag interface of slice 2
    input  wire          tag2_req_valid,
    output wire          tag2_req_ready,
    input  wire [63:0]   tag2_req_header,
    output wire          tag2_dlv0_valid,
    input  wire          tag2_dlv0_ready,
    output wire [63:0]   tag2_dlv0_header,
    output wire          tag2_dlv1_valid,
    input  wire          tag2_dlv1_ready,
    output wire [63:0]   tag2_dlv1_header,
    output wire          tag2_rehome_valid,
    input  wire          tag2_rehome_ready,
    output wire [11:0]   tag2_rehome_set,
    output wire [2:0]    tag2_rehome_id,
    input  wire          tag2_done_valid,
    output wire          tag2_done_ready,
    input  wire [2:0]    tag2_done_id,

    // Tag interface of slice 3
    input  wire          tag3_req_valid,
    output wire          tag3_req_ready,
    input  wire [63:0]   tag3_req_header,
    output wire          tag3_dlv0_valid,
    input  wire          tag3_dlv0_ready,
    output wire [63:0]   tag3_dlv0_header,
    output wire          tag3_dlv1_valid,
    input  wire          tag3_dlv1_ready,
    output wire [63:0]   tag3_dlv1_header,
    output wire          tag3_rehome_valid,
    input  wire          tag3_rehome_ready,
    output wire [11:0]   tag3_rehome_set,
    output wire [2:0]    tag3_rehome_id,
    input  wire          tag3_done_valid,
    output wire          tag3_done_ready,
    input  wire [2:0]    tag3_done_id,

    // Mesh port 0
    input  wire          mesh_in0_valid,
    output wire          mesh_in0_ready,
    input  wire [63:0]   mesh_in0_header,
    input  wire          mesh_redirect0_valid,
    output wire          mesh_redirect0_ready,
    input  wire [63:0]   mesh_redirect0_header,
    output wire          mesh_out0_valid,
    input  wire          mesh_out0_ready,
    output wire [63:0]   mesh_out0_header,
    output wire [6:0]    mesh_out0_home,

    // Mesh port 1
    input  wire          mesh_in1_valid,
    output wire          mesh_in1_ready,
    input  wire [63:0]   mesh_in1_header,
    input  wire          mesh_redirect1_valid,
    output wire          mesh_redirect1_ready,
    input  wire [63:0]   mesh_redirect1_header,
    output wire          mesh_out1_valid,
    input  wire          mesh_out1_ready,
    output wire [63:0]   mesh_out1_header,
    output wire [6:0]    mesh_out1_home,

    // Mesh port 2
    input  wire          mesh_in2_valid,
    output wire          mesh_in2_ready,
    input  wire [63:0]   mesh_in2_header,
    input  wire          mesh_redirect2_valid,
    output wire          mesh_redirect2_ready,
    input  wire [63:0]   mesh_redirect2_header,
    output wire          mesh_out2_valid,
    input  wire          mesh_out2_ready,
    output wire [63:0]   mesh_out2_header,
    output wire [6:0]    mesh_out2_home,

    // Mesh port 3
    input  wire          mesh_in3_valid,
    output wire          mesh_in3_ready,
    input  wire [63:0]   mesh_in3_header,
    input  wire          mesh_redirect3_valid,
    output wire          mesh_redirect3_ready,
    input  wire [63:0]   mesh_redirect3_header,
    output wire          mesh_out3_valid,
    input  wire          mesh_out3_ready,
    output wire [63:0]   mesh_out3_header,
    output wire [6:0]    mesh_out3_home,

    // Register ring
    input  wire          ring_in_valid,
    output wire          ring_in_ready,
    input  wire [63:0]   ring_in_flit,
    output wire          ring_out_valid,
    input  wire          ring_out_ready,
    output wire [63:0]   ring_out_flit
);

    // Resets. The core reset is synchronized once, then one register per
    // partition carries it to that partition's own two-stage reset register;
    // the top's own core logic takes the same five stages. The keep attribute
    // stops synthesis from merging the distribution registers, which must
    // stay apart to be placed near their partitions.
    wire       core_rst_sync;
    wire       core_rst;
    wire       ring_rst;
    reg        slice0_rst_n;
    reg        slice1_rst_n;
    reg        slice2_rst_n;
    reg        slice3_rst_n;
    reg        redirect_rst_n;
    reg        top_rst_n;

    hre_reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (core_rst_sync)
    );

    (* keep *)
    always @(posedge core_clk) begin
        slice0_rst_n   <= core_rst_sync;
        slice1_rst_n   <= core_rst_sync;
        slice2_rst_n   <= core_rst_sync;
        slice3_rst_n   <= core_rst_sync;
        redirect_rst_n <= core_rst_sync;
        top_rst_n      <= core_rst_sync;
    end

    hre_reset_sync u_top_reset_sync (
        .clk       (core_clk),
        .rst_n_in  (top_rst_n),
        .rst_n_out (core_rst)
    );

    hre_reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .rst_n_out (ring_rst)
    );

    wire test_enable;

    assign test_enable = scan_en | test_mode;

    // Slice to redirect lanes, delivery lanes, retire events and free masks
    wire                       slc0_lane0_valid;
    wire [63:0]                slc0_lane0_header;
    wire [3:0]                 slc0_lane0_dest;
    wire [6:0]                 slc0_lane0_home;
    wire [5:0]                 slc0_lane0_idx;
    wire                       slc0_lane0_credit;
    wire                       slc0_lane1_valid;
    wire [63:0]                slc0_lane1_header;
    wire [3:0]                 slc0_lane1_dest;
    wire [6:0]                 slc0_lane1_home;
    wire [5:0]                 slc0_lane1_idx;
    wire                       slc0_lane1_credit;
    wire                       slc0_dlv0_valid;
    wire [63:0]                slc0_dlv0_header;
    wire [1:0]                 slc0_dlv0_src;
    wire [5:0]                 slc0_dlv0_idx;
    wire                       slc0_dlv0_credit;
    wire                       slc0_ret0_valid;
    wire [1:0]                 slc0_ret0_src;
    wire [5:0]                 slc0_ret0_idx;
    wire                       slc0_ret0_epoch;
    wire                       slc0_dlv1_valid;
    wire [63:0]                slc0_dlv1_header;
    wire [1:0]                 slc0_dlv1_src;
    wire [5:0]                 slc0_dlv1_idx;
    wire                       slc0_dlv1_credit;
    wire                       slc0_ret1_valid;
    wire [1:0]                 slc0_ret1_src;
    wire [5:0]                 slc0_ret1_idx;
    wire                       slc0_ret1_epoch;
    wire [TRACKER_ENTRIES-1:0] slc0_free;

    wire                       slc1_lane0_valid;
    wire [63:0]                slc1_lane0_header;
    wire [3:0]                 slc1_lane0_dest;
    wire [6:0]                 slc1_lane0_home;
    wire [5:0]                 slc1_lane0_idx;
    wire                       slc1_lane0_credit;
    wire                       slc1_lane1_valid;
    wire [63:0]                slc1_lane1_header;
    wire [3:0]                 slc1_lane1_dest;
    wire [6:0]                 slc1_lane1_home;
    wire [5:0]                 slc1_lane1_idx;
    wire                       slc1_lane1_credit;
    wire                       slc1_dlv0_valid;
    wire [63:0]                slc1_dlv0_header;
    wire [1:0]                 slc1_dlv0_src;
    wire [5:0]                 slc1_dlv0_idx;
    wire                       slc1_dlv0_credit;
    wire                       slc1_ret0_valid;
    wire [1:0]                 slc1_ret0_src;
    wire [5:0]                 slc1_ret0_idx;
    wire                       slc1_ret0_epoch;
    wire                       slc1_dlv1_valid;
    wire [63:0]                slc1_dlv1_header;
    wire [1:0]                 slc1_dlv1_src;
    wire [5:0]                 slc1_dlv1_idx;
    wire                       slc1_dlv1_credit;
    wire                       slc1_ret1_valid;
    wire [1:0]                 slc1_ret1_src;
    wire [5:0]                 slc1_ret1_idx;
    wire                       slc1_ret1_epoch;
    wire [TRACKER_ENTRIES-1:0] slc1_free;

    wire                       slc2_lane0_valid;
    wire [63:0]                slc2_lane0_header;
    wire [3:0]                 slc2_lane0_dest;
    wire [6:0]                 slc2_lane0_home;
    wire [5:0]                 slc2_lane0_idx;
    wire                       slc2_lane0_credit;
    wire                       slc2_lane1_valid;
    wire [63:0]                slc2_lane1_header;
    wire [3:0]                 slc2_lane1_dest;
    wire [6:0]                 slc2_lane1_home;
    wire [5:0]                 slc2_lane1_idx;
    wire                       slc2_lane1_credit;
    wire                       slc2_dlv0_valid;
    wire [63:0]                slc2_dlv0_header;
    wire [1:0]                 slc2_dlv0_src;
    wire [5:0]                 slc2_dlv0_idx;
    wire                       slc2_dlv0_credit;
    wire                       slc2_ret0_valid;
    wire [1:0]                 slc2_ret0_src;
    wire [5:0]                 slc2_ret0_idx;
    wire                       slc2_ret0_epoch;
    wire                       slc2_dlv1_valid;
    wire [63:0]                slc2_dlv1_header;
    wire [1:0]                 slc2_dlv1_src;
    wire [5:0]                 slc2_dlv1_idx;
    wire                       slc2_dlv1_credit;
    wire                       slc2_ret1_valid;
    wire [1:0]                 slc2_ret1_src;
    wire [5:0]                 slc2_ret1_idx;
    wire                       slc2_ret1_epoch;
    wire [TRACKER_ENTRIES-1:0] slc2_free;

    wire                       slc3_lane0_valid;
    wire [63:0]                slc3_lane0_header;
    wire [3:0]                 slc3_lane0_dest;
    wire [6:0]                 slc3_lane0_home;
    wire [5:0]                 slc3_lane0_idx;
    wire                       slc3_lane0_credit;
    wire                       slc3_lane1_valid;
    wire [63:0]                slc3_lane1_header;
    wire [3:0]                 slc3_lane1_dest;
    wire [6:0]                 slc3_lane1_home;
    wire [5:0]                 slc3_lane1_idx;
    wire                       slc3_lane1_credit;
    wire                       slc3_dlv0_valid;
    wire [63:0]                slc3_dlv0_header;
    wire [1:0]                 slc3_dlv0_src;
    wire [5:0]                 slc3_dlv0_idx;
    wire                       slc3_dlv0_credit;
    wire                       slc3_ret0_valid;
    wire [1:0]                 slc3_ret0_src;
    wire [5:0]                 slc3_ret0_idx;
    wire                       slc3_ret0_epoch;
    wire                       slc3_dlv1_valid;
    wire [63:0]                slc3_dlv1_header;
    wire [1:0]                 slc3_dlv1_src;
    wire [5:0]                 slc3_dlv1_idx;
    wire                       slc3_dlv1_credit;
    wire                       slc3_ret1_valid;
    wire [1:0]                 slc3_ret1_src;
    wire [5:0]                 slc3_ret1_idx;
    wire                       slc3_ret1_epoch;
    wire [TRACKER_ENTRIES-1:0] slc3_free;

    // Redirect to mesh egress, and mesh ingress to slice
    wire                       egr0_valid;
    wire [63:0]                egr0_header;
    wire [6:0]                 egr0_home;
    wire [1:0]                 egr0_src;
    wire [5:0]                 egr0_idx;
    wire                       egr0_credit;
    wire                       egr0_ret_valid;
    wire [1:0]                 egr0_ret_src;
    wire [5:0]                 egr0_ret_idx;
    wire                       egr0_ret_epoch;
    wire                       ingress0_valid;
    wire [63:0]                ingress0_header;
    wire                       ingress0_credit;
    wire                       redirect0_valid;
    wire [63:0]                redirect0_header;
    wire                       redirect0_credit;

    wire                       egr1_valid;
    wire [63:0]                egr1_header;
    wire [6:0]                 egr1_home;
    wire [1:0]                 egr1_src;
    wire [5:0]                 egr1_idx;
    wire                       egr1_credit;
    wire                       egr1_ret_valid;
    wire [1:0]                 egr1_ret_src;
    wire [5:0]                 egr1_ret_idx;
    wire                       egr1_ret_epoch;
    wire                       ingress1_valid;
    wire [63:0]                ingress1_header;
    wire                       ingress1_credit;
    wire                       redirect1_valid;
    wire [63:0]                redirect1_header;
    wire                       redirect1_credit;

    wire                       egr2_valid;
    wire [63:0]                egr2_header;
    wire [6:0]                 egr2_home;
    wire [1:0]                 egr2_src;
    wire [5:0]                 egr2_idx;
    wire                       egr2_credit;
    wire                       egr2_ret_valid;
    wire [1:0]                 egr2_ret_src;
    wire [5:0]                 egr2_ret_idx;
    wire                       egr2_ret_epoch;
    wire                       ingress2_valid;
    wire [63:0]                ingress2_header;
    wire                       ingress2_credit;
    wire                       redirect2_valid;
    wire [63:0]                redirect2_header;
    wire                       redirect2_credit;

    wire                       egr3_valid;
    wire [63:0]                egr3_header;
    wire [6:0]                 egr3_home;
    wire [1:0]                 egr3_src;
    wire [5:0]                 egr3_idx;
    wire                       egr3_credit;
    wire                       egr3_ret_valid;
    wire [1:0]                 egr3_ret_src;
    wire [5:0]                 egr3_ret_idx;
    wire                       egr3_ret_epoch;
    wire                       ingress3_valid;
    wire [63:0]                ingress3_header;
    wire                       ingress3_credit;
    wire                       redirect3_valid;
    wire [63:0]                redirect3_header;
    wire                       redirect3_credit;

    // Configuration and status
    wire [5:0]   unit_valid;
    wire         cfg_write;
    wire [7:0]   cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [5:0]   unit_rvalid;
    wire [191:0] unit_rdata;
    wire         epoch;
    wire         transition;
    wire [3:0]   walk_idle;
    wire [3:0]   walk_epoch;
    wire [7:0]   pending_zero;
    wire [1:0]   drain_zero;
    wire [7:0]   ingress_empty;

    // Register ring node and crossing
    wire        access_start;
    wire        access_done;
    wire        access_write;
    wire [15:0] access_addr;
    wire [31:0] access_rdata;
    wire        issue;
    wire        issue_write;
    wire [15:0] issue_addr;
    wire [31:0] issue_wdata;
    wire        rsp_valid;
    wire [31:0] rsp_data;

    hre_ring_node u_ring_node (
        .clk            (ring_clk),
        .rst_n          (ring_rst),
        .test_enable    (test_enable),
        .ring_in_valid  (ring_in_valid),
        .ring_in_ready  (ring_in_ready),
        .ring_in_flit   (ring_in_flit),
        .ring_out_valid (ring_out_valid),
        .ring_out_ready (ring_out_ready),
        .ring_out_flit  (ring_out_flit),
        .access_start   (access_start),
        .access_done    (access_done),
        .access_write   (access_write),
        .access_addr    (access_addr),
        .access_rdata   (access_rdata)
    );

    hre_cfg_crossing u_crossing (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst),
        .ring_port_rst_n (ring_rst_n),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst),
        .test_enable (test_enable),
        .start       (access_start),
        .start_write (ring_in_flit[62]),
        .start_addr  (ring_in_flit[47:32]),
        .start_wdata (ring_in_flit[31:0]),
        .done        (access_done),
        .held_write  (access_write),
        .held_addr   (access_addr),
        .held_rdata  (access_rdata),
        .issue       (issue),
        .issue_write (issue_write),
        .issue_addr  (issue_addr),
        .issue_wdata (issue_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_data    (rsp_data)
    );

    hre_cfg_bus u_cfg_bus (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .issue       (issue),
        .issue_write (issue_write),
        .issue_addr  (issue_addr),
        .issue_wdata (issue_wdata),
        .rsp_valid   (rsp_valid),
        .rsp_data    (rsp_data),
        .unit_valid  (unit_valid),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .unit_rvalid (unit_rvalid),
        .unit_rdata  (unit_rdata)
    );

    // Epoch sequencer
    hre_sequencer u_sequencer (
        .clk                (core_clk),
        .rst_n              (core_rst),
        .cfg_valid          (unit_valid[5]),
        .cfg_write          (cfg_write),
        .cfg_addr           (cfg_addr),
        .cfg_wdata          (cfg_wdata),
        .cfg_rvalid         (unit_rvalid[5]),
        .cfg_rdata          (unit_rdata[160 +: 32]),
        .slice_pending_zero (pending_zero),
        .slice_walk_idle    (walk_idle),
        .slice_walk_epoch   (walk_epoch),
        .drain_zero         (drain_zero),
        .ingress_empty      (ingress_empty),
        .epoch              (epoch),
        .transition         (transition)
    );

    // Intake port 1 and the redirected intake of each slice open with the
    // slice's own intake
    wire [3:0] intake_open;
    wire [7:0] first_empty;
    wire [7:0] redirect_empty;

    assign ingress_empty = first_empty & redirect_empty;

    // Mesh port 0: ingress P and egress E
    hre_mesh_ingress u_ingress0 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[0]),
        .in_valid    (mesh_in0_valid),
        .in_ready    (mesh_in0_ready),
        .in_header   (mesh_in0_header),
        .out_valid   (ingress0_valid),
        .out_header  (ingress0_header),
        .out_credit  (ingress0_credit),
        .empty       (first_empty[1:0])
    );

    hre_mesh_ingress u_ingress_redirect0 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[0]),
        .in_valid    (mesh_redirect0_valid),
        .in_ready    (mesh_redirect0_ready),
        .in_header   (mesh_redirect0_header),
        .out_valid   (redirect0_valid),
        .out_header  (redirect0_header),
        .out_credit  (redirect0_credit),
        .empty       (redirect_empty[1:0])
    );

    hre_mesh_egress u_egress0 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .in_valid    (egr0_valid),
        .in_header   (egr0_header),
        .in_home     (egr0_home),
        .in_src      (egr0_src),
        .in_idx      (egr0_idx),
        .in_credit   (egr0_credit),
        .out_valid   (mesh_out0_valid),
        .out_ready   (mesh_out0_ready),
        .out_header  (mesh_out0_header),
        .out_home    (mesh_out0_home),
        .ret_valid   (egr0_ret_valid),
        .ret_src     (egr0_ret_src),
        .ret_idx     (egr0_ret_idx),
        .ret_epoch   (egr0_ret_epoch)
    );

    // Mesh port 1: ingress P and egress E
    hre_mesh_ingress u_ingress1 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[1]),
        .in_valid    (mesh_in1_valid),
        .in_ready    (mesh_in1_ready),
        .in_header   (mesh_in1_header),
        .out_valid   (ingress1_valid),
        .out_header  (ingress1_header),
        .out_credit  (ingress1_credit),
        .empty       (first_empty[3:2])
    );

    hre_mesh_ingress u_ingress_redirect1 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[1]),
        .in_valid    (mesh_redirect1_valid),
        .in_ready    (mesh_redirect1_ready),
        .in_header   (mesh_redirect1_header),
        .out_valid   (redirect1_valid),
        .out_header  (redirect1_header),
        .out_credit  (redirect1_credit),
        .empty       (redirect_empty[3:2])
    );

    hre_mesh_egress u_egress1 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .in_valid    (egr1_valid),
        .in_header   (egr1_header),
        .in_home     (egr1_home),
        .in_src      (egr1_src),
        .in_idx      (egr1_idx),
        .in_credit   (egr1_credit),
        .out_valid   (mesh_out1_valid),
        .out_ready   (mesh_out1_ready),
        .out_header  (mesh_out1_header),
        .out_home    (mesh_out1_home),
        .ret_valid   (egr1_ret_valid),
        .ret_src     (egr1_ret_src),
        .ret_idx     (egr1_ret_idx),
        .ret_epoch   (egr1_ret_epoch)
    );

    // Mesh port 2: ingress P and egress E
    hre_mesh_ingress u_ingress2 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[2]),
        .in_valid    (mesh_in2_valid),
        .in_ready    (mesh_in2_ready),
        .in_header   (mesh_in2_header),
        .out_valid   (ingress2_valid),
        .out_header  (ingress2_header),
        .out_credit  (ingress2_credit),
        .empty       (first_empty[5:4])
    );

    hre_mesh_ingress u_ingress_redirect2 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[2]),
        .in_valid    (mesh_redirect2_valid),
        .in_ready    (mesh_redirect2_ready),
        .in_header   (mesh_redirect2_header),
        .out_valid   (redirect2_valid),
        .out_header  (redirect2_header),
        .out_credit  (redirect2_credit),
        .empty       (redirect_empty[5:4])
    );

    hre_mesh_egress u_egress2 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .in_valid    (egr2_valid),
        .in_header   (egr2_header),
        .in_home     (egr2_home),
        .in_src      (egr2_src),
        .in_idx      (egr2_idx),
        .in_credit   (egr2_credit),
        .out_valid   (mesh_out2_valid),
        .out_ready   (mesh_out2_ready),
        .out_header  (mesh_out2_header),
        .out_home    (mesh_out2_home),
        .ret_valid   (egr2_ret_valid),
        .ret_src     (egr2_ret_src),
        .ret_idx     (egr2_ret_idx),
        .ret_epoch   (egr2_ret_epoch)
    );

    // Mesh port 3: ingress P and egress E
    hre_mesh_ingress u_ingress3 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[3]),
        .in_valid    (mesh_in3_valid),
        .in_ready    (mesh_in3_ready),
        .in_header   (mesh_in3_header),
        .out_valid   (ingress3_valid),
        .out_header  (ingress3_header),
        .out_credit  (ingress3_credit),
        .empty       (first_empty[7:6])
    );

    hre_mesh_ingress u_ingress_redirect3 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .open        (intake_open[3]),
        .in_valid    (mesh_redirect3_valid),
        .in_ready    (mesh_redirect3_ready),
        .in_header   (mesh_redirect3_header),
        .out_valid   (redirect3_valid),
        .out_header  (redirect3_header),
        .out_credit  (redirect3_credit),
        .empty       (redirect_empty[7:6])
    );

    hre_mesh_egress u_egress3 (
        .clk         (core_clk),
        .rst_n       (core_rst),
        .test_enable (test_enable),
        .in_valid    (egr3_valid),
        .in_header   (egr3_header),
        .in_home     (egr3_home),
        .in_src      (egr3_src),
        .in_idx      (egr3_idx),
        .in_credit   (egr3_credit),
        .out_valid   (mesh_out3_valid),
        .out_ready   (mesh_out3_ready),
        .out_header  (mesh_out3_header),
        .out_home    (mesh_out3_home),
        .ret_valid   (egr3_ret_valid),
        .ret_src     (egr3_ret_src),
        .ret_idx     (egr3_ret_idx),
        .ret_epoch   (egr3_ret_epoch)
    );

    // Slice partition 0
    hre_slice u_slice0 (
        .core_clk         (core_clk),
        .core_rst_n       (slice0_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[3:0]),
        .scan_out         (scan_out[3:0]),
        .tag_req_valid    (tag0_req_valid),
        .tag_req_ready    (tag0_req_ready),
        .tag_req_header   (tag0_req_header),
        .tag_dlv0_valid   (tag0_dlv0_valid),
        .tag_dlv0_ready   (tag0_dlv0_ready),
        .tag_dlv0_header  (tag0_dlv0_header),
        .tag_dlv1_valid   (tag0_dlv1_valid),
        .tag_dlv1_ready   (tag0_dlv1_ready),
        .tag_dlv1_header  (tag0_dlv1_header),
        .tag_rehome_valid (tag0_rehome_valid),
        .tag_rehome_ready (tag0_rehome_ready),
        .tag_rehome_set   (tag0_rehome_set),
        .tag_rehome_id    (tag0_rehome_id),
        .tag_done_valid   (tag0_done_valid),
        .tag_done_ready   (tag0_done_ready),
        .tag_done_id      (tag0_done_id),
        .mesh_valid       (ingress0_valid),
        .mesh_header      (ingress0_header),
        .mesh_credit      (ingress0_credit),
        .mesh_redirect_valid  (redirect0_valid),
        .mesh_redirect_header (redirect0_header),
        .mesh_redirect_credit (redirect0_credit),
        .xbr_lane0_valid  (slc0_lane0_valid),
        .xbr_lane0_header (slc0_lane0_header),
        .xbr_lane0_dest   (slc0_lane0_dest),
        .xbr_lane0_home   (slc0_lane0_home),
        .xbr_lane0_idx    (slc0_lane0_idx),
        .xbr_lane0_credit (slc0_lane0_credit),
        .xbr_lane1_valid  (slc0_lane1_valid),
        .xbr_lane1_header (slc0_lane1_header),
        .xbr_lane1_dest   (slc0_lane1_dest),
        .xbr_lane1_home   (slc0_lane1_home),
        .xbr_lane1_idx    (slc0_lane1_idx),
        .xbr_lane1_credit (slc0_lane1_credit),
        .xbr_dlv0_valid   (slc0_dlv0_valid),
        .xbr_dlv0_header  (slc0_dlv0_header),
        .xbr_dlv0_src     (slc0_dlv0_src),
        .xbr_dlv0_idx     (slc0_dlv0_idx),
        .xbr_dlv0_credit  (slc0_dlv0_credit),
        .xbr_dlv1_valid   (slc0_dlv1_valid),
        .xbr_dlv1_header  (slc0_dlv1_header),
        .xbr_dlv1_src     (slc0_dlv1_src),
        .xbr_dlv1_idx     (slc0_dlv1_idx),
        .xbr_dlv1_credit  (slc0_dlv1_credit),
        .xbr_ret0_valid   (slc0_ret0_valid),
        .xbr_ret0_src     (slc0_ret0_src),
        .xbr_ret0_idx     (slc0_ret0_idx),
        .xbr_ret0_epoch   (slc0_ret0_epoch),
        .xbr_ret1_valid   (slc0_ret1_valid),
        .xbr_ret1_src     (slc0_ret1_src),
        .xbr_ret1_idx     (slc0_ret1_idx),
        .xbr_ret1_epoch   (slc0_ret1_epoch),
        .xbr_free         (slc0_free),
        .cfg_valid        (unit_valid[0]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (unit_rvalid[0]),
        .cfg_rdata        (unit_rdata[0 +: 32]),
        .cfg_epoch        (epoch),
        .cfg_transition   (transition),
        .cfg_walk_idle    (walk_idle[0]),
        .cfg_walk_epoch   (walk_epoch[0]),
        .cfg_pending_zero (pending_zero[1:0]),
        .cfg_intake_open  (intake_open[0])
    );

    // Slice partition 1
    hre_slice u_slice1 (
        .core_clk         (core_clk),
        .core_rst_n       (slice1_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4]),
        .tag_req_valid    (tag1_req_valid),
        .tag_req_ready    (tag1_req_ready),
        .tag_req_header   (tag1_req_header),
        .tag_dlv0_valid   (tag1_dlv0_valid),
        .tag_dlv0_ready   (tag1_dlv0_ready),
        .tag_dlv0_header  (tag1_dlv0_header),
        .tag_dlv1_valid   (tag1_dlv1_valid),
        .tag_dlv1_ready   (tag1_dlv1_ready),
        .tag_dlv1_header  (tag1_dlv1_header),
        .tag_rehome_valid (tag1_rehome_valid),
        .tag_rehome_ready (tag1_rehome_ready),
        .tag_rehome_set   (tag1_rehome_set),
        .tag_rehome_id    (tag1_rehome_id),
        .tag_done_valid   (tag1_done_valid),
        .tag_done_ready   (tag1_done_ready),
        .tag_done_id      (tag1_done_id),
        .mesh_valid       (ingress1_valid),
        .mesh_header      (ingress1_header),
        .mesh_credit      (ingress1_credit),
        .mesh_redirect_valid  (redirect1_valid),
        .mesh_redirect_header (redirect1_header),
        .mesh_redirect_credit (redirect1_credit),
        .xbr_lane0_valid  (slc1_lane0_valid),
        .xbr_lane0_header (slc1_lane0_header),
        .xbr_lane0_dest   (slc1_lane0_dest),
        .xbr_lane0_home   (slc1_lane0_home),
        .xbr_lane0_idx    (slc1_lane0_idx),
        .xbr_lane0_credit (slc1_lane0_credit),
        .xbr_lane1_valid  (slc1_lane1_valid),
        .xbr_lane1_header (slc1_lane1_header),
        .xbr_lane1_dest   (slc1_lane1_dest),
        .xbr_lane1_home   (slc1_lane1_home),
        .xbr_lane1_idx    (slc1_lane1_idx),
        .xbr_lane1_credit (slc1_lane1_credit),
        .xbr_dlv0_valid   (slc1_dlv0_valid),
        .xbr_dlv0_header  (slc1_dlv0_header),
        .xbr_dlv0_src     (slc1_dlv0_src),
        .xbr_dlv0_idx     (slc1_dlv0_idx),
        .xbr_dlv0_credit  (slc1_dlv0_credit),
        .xbr_dlv1_valid   (slc1_dlv1_valid),
        .xbr_dlv1_header  (slc1_dlv1_header),
        .xbr_dlv1_src     (slc1_dlv1_src),
        .xbr_dlv1_idx     (slc1_dlv1_idx),
        .xbr_dlv1_credit  (slc1_dlv1_credit),
        .xbr_ret0_valid   (slc1_ret0_valid),
        .xbr_ret0_src     (slc1_ret0_src),
        .xbr_ret0_idx     (slc1_ret0_idx),
        .xbr_ret0_epoch   (slc1_ret0_epoch),
        .xbr_ret1_valid   (slc1_ret1_valid),
        .xbr_ret1_src     (slc1_ret1_src),
        .xbr_ret1_idx     (slc1_ret1_idx),
        .xbr_ret1_epoch   (slc1_ret1_epoch),
        .xbr_free         (slc1_free),
        .cfg_valid        (unit_valid[1]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (unit_rvalid[1]),
        .cfg_rdata        (unit_rdata[32 +: 32]),
        .cfg_epoch        (epoch),
        .cfg_transition   (transition),
        .cfg_walk_idle    (walk_idle[1]),
        .cfg_walk_epoch   (walk_epoch[1]),
        .cfg_pending_zero (pending_zero[3:2]),
        .cfg_intake_open  (intake_open[1])
    );

    // Slice partition 2
    hre_slice u_slice2 (
        .core_clk         (core_clk),
        .core_rst_n       (slice2_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .tag_req_valid    (tag2_req_valid),
        .tag_req_ready    (tag2_req_ready),
        .tag_req_header   (tag2_req_header),
        .tag_dlv0_valid   (tag2_dlv0_valid),
        .tag_dlv0_ready   (tag2_dlv0_ready),
        .tag_dlv0_header  (tag2_dlv0_header),
        .tag_dlv1_valid   (tag2_dlv1_valid),
        .tag_dlv1_ready   (tag2_dlv1_ready),
        .tag_dlv1_header  (tag2_dlv1_header),
        .tag_rehome_valid (tag2_rehome_valid),
        .tag_rehome_ready (tag2_rehome_ready),
        .tag_rehome_set   (tag2_rehome_set),
        .tag_rehome_id    (tag2_rehome_id),
        .tag_done_valid   (tag2_done_valid),
        .tag_done_ready   (tag2_done_ready),
        .tag_done_id      (tag2_done_id),
        .mesh_valid       (ingress2_valid),
        .mesh_header      (ingress2_header),
        .mesh_credit      (ingress2_credit),
        .mesh_redirect_valid  (redirect2_valid),
        .mesh_redirect_header (redirect2_header),
        .mesh_redirect_credit (redirect2_credit),
        .xbr_lane0_valid  (slc2_lane0_valid),
        .xbr_lane0_header (slc2_lane0_header),
        .xbr_lane0_dest   (slc2_lane0_dest),
        .xbr_lane0_home   (slc2_lane0_home),
        .xbr_lane0_idx    (slc2_lane0_idx),
        .xbr_lane0_credit (slc2_lane0_credit),
        .xbr_lane1_valid  (slc2_lane1_valid),
        .xbr_lane1_header (slc2_lane1_header),
        .xbr_lane1_dest   (slc2_lane1_dest),
        .xbr_lane1_home   (slc2_lane1_home),
        .xbr_lane1_idx    (slc2_lane1_idx),
        .xbr_lane1_credit (slc2_lane1_credit),
        .xbr_dlv0_valid   (slc2_dlv0_valid),
        .xbr_dlv0_header  (slc2_dlv0_header),
        .xbr_dlv0_src     (slc2_dlv0_src),
        .xbr_dlv0_idx     (slc2_dlv0_idx),
        .xbr_dlv0_credit  (slc2_dlv0_credit),
        .xbr_dlv1_valid   (slc2_dlv1_valid),
        .xbr_dlv1_header  (slc2_dlv1_header),
        .xbr_dlv1_src     (slc2_dlv1_src),
        .xbr_dlv1_idx     (slc2_dlv1_idx),
        .xbr_dlv1_credit  (slc2_dlv1_credit),
        .xbr_ret0_valid   (slc2_ret0_valid),
        .xbr_ret0_src     (slc2_ret0_src),
        .xbr_ret0_idx     (slc2_ret0_idx),
        .xbr_ret0_epoch   (slc2_ret0_epoch),
        .xbr_ret1_valid   (slc2_ret1_valid),
        .xbr_ret1_src     (slc2_ret1_src),
        .xbr_ret1_idx     (slc2_ret1_idx),
        .xbr_ret1_epoch   (slc2_ret1_epoch),
        .xbr_free         (slc2_free),
        .cfg_valid        (unit_valid[2]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (unit_rvalid[2]),
        .cfg_rdata        (unit_rdata[64 +: 32]),
        .cfg_epoch        (epoch),
        .cfg_transition   (transition),
        .cfg_walk_idle    (walk_idle[2]),
        .cfg_walk_epoch   (walk_epoch[2]),
        .cfg_pending_zero (pending_zero[5:4]),
        .cfg_intake_open  (intake_open[2])
    );

    // Slice partition 3
    hre_slice u_slice3 (
        .core_clk         (core_clk),
        .core_rst_n       (slice3_rst_n),
        .scan_en          (scan_en),
        .test_mode        (test_mode),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .tag_req_valid    (tag3_req_valid),
        .tag_req_ready    (tag3_req_ready),
        .tag_req_header   (tag3_req_header),
        .tag_dlv0_valid   (tag3_dlv0_valid),
        .tag_dlv0_ready   (tag3_dlv0_ready),
        .tag_dlv0_header  (tag3_dlv0_header),
        .tag_dlv1_valid   (tag3_dlv1_valid),
        .tag_dlv1_ready   (tag3_dlv1_ready),
        .tag_dlv1_header  (tag3_dlv1_header),
        .tag_rehome_valid (tag3_rehome_valid),
        .tag_rehome_ready (tag3_rehome_ready),
        .tag_rehome_set   (tag3_rehome_set),
        .tag_rehome_id    (tag3_rehome_id),
        .tag_done_valid   (tag3_done_valid),
        .tag_done_ready   (tag3_done_ready),
        .tag_done_id      (tag3_done_id),
        .mesh_valid       (ingress3_valid),
        .mesh_header      (ingress3_header),
        .mesh_credit      (ingress3_credit),
        .mesh_redirect_valid  (redirect3_valid),
        .mesh_redirect_header (redirect3_header),
        .mesh_redirect_credit (redirect3_credit),
        .xbr_lane0_valid  (slc3_lane0_valid),
        .xbr_lane0_header (slc3_lane0_header),
        .xbr_lane0_dest   (slc3_lane0_dest),
        .xbr_lane0_home   (slc3_lane0_home),
        .xbr_lane0_idx    (slc3_lane0_idx),
        .xbr_lane0_credit (slc3_lane0_credit),
        .xbr_lane1_valid  (slc3_lane1_valid),
        .xbr_lane1_header (slc3_lane1_header),
        .xbr_lane1_dest   (slc3_lane1_dest),
        .xbr_lane1_home   (slc3_lane1_home),
        .xbr_lane1_idx    (slc3_lane1_idx),
        .xbr_lane1_credit (slc3_lane1_credit),
        .xbr_dlv0_valid   (slc3_dlv0_valid),
        .xbr_dlv0_header  (slc3_dlv0_header),
        .xbr_dlv0_src     (slc3_dlv0_src),
        .xbr_dlv0_idx     (slc3_dlv0_idx),
        .xbr_dlv0_credit  (slc3_dlv0_credit),
        .xbr_dlv1_valid   (slc3_dlv1_valid),
        .xbr_dlv1_header  (slc3_dlv1_header),
        .xbr_dlv1_src     (slc3_dlv1_src),
        .xbr_dlv1_idx     (slc3_dlv1_idx),
        .xbr_dlv1_credit  (slc3_dlv1_credit),
        .xbr_ret0_valid   (slc3_ret0_valid),
        .xbr_ret0_src     (slc3_ret0_src),
        .xbr_ret0_idx     (slc3_ret0_idx),
        .xbr_ret0_epoch   (slc3_ret0_epoch),
        .xbr_ret1_valid   (slc3_ret1_valid),
        .xbr_ret1_src     (slc3_ret1_src),
        .xbr_ret1_idx     (slc3_ret1_idx),
        .xbr_ret1_epoch   (slc3_ret1_epoch),
        .xbr_free         (slc3_free),
        .cfg_valid        (unit_valid[3]),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (unit_rvalid[3]),
        .cfg_rdata        (unit_rdata[96 +: 32]),
        .cfg_epoch        (epoch),
        .cfg_transition   (transition),
        .cfg_walk_idle    (walk_idle[3]),
        .cfg_walk_epoch   (walk_epoch[3]),
        .cfg_pending_zero (pending_zero[7:6]),
        .cfg_intake_open  (intake_open[3])
    );

    // Redirect partition
    hre_redirect u_redirect (
        .core_clk          (core_clk),
        .core_rst_n        (redirect_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in[19:16]),
        .scan_out          (scan_out[19:16]),
        .slc0_lane0_valid  (slc0_lane0_valid),
        .slc0_lane0_header (slc0_lane0_header),
        .slc0_lane0_dest   (slc0_lane0_dest),
        .slc0_lane0_home   (slc0_lane0_home),
        .slc0_lane0_idx    (slc0_lane0_idx),
        .slc0_lane0_credit (slc0_lane0_credit),
        .slc0_lane1_valid  (slc0_lane1_valid),
        .slc0_lane1_header (slc0_lane1_header),
        .slc0_lane1_dest   (slc0_lane1_dest),
        .slc0_lane1_home   (slc0_lane1_home),
        .slc0_lane1_idx    (slc0_lane1_idx),
        .slc0_lane1_credit (slc0_lane1_credit),
        .slc1_lane0_valid  (slc1_lane0_valid),
        .slc1_lane0_header (slc1_lane0_header),
        .slc1_lane0_dest   (slc1_lane0_dest),
        .slc1_lane0_home   (slc1_lane0_home),
        .slc1_lane0_idx    (slc1_lane0_idx),
        .slc1_lane0_credit (slc1_lane0_credit),
        .slc1_lane1_valid  (slc1_lane1_valid),
        .slc1_lane1_header (slc1_lane1_header),
        .slc1_lane1_dest   (slc1_lane1_dest),
        .slc1_lane1_home   (slc1_lane1_home),
        .slc1_lane1_idx    (slc1_lane1_idx),
        .slc1_lane1_credit (slc1_lane1_credit),
        .slc2_lane0_valid  (slc2_lane0_valid),
        .slc2_lane0_header (slc2_lane0_header),
        .slc2_lane0_dest   (slc2_lane0_dest),
        .slc2_lane0_home   (slc2_lane0_home),
        .slc2_lane0_idx    (slc2_lane0_idx),
        .slc2_lane0_credit (slc2_lane0_credit),
        .slc2_lane1_valid  (slc2_lane1_valid),
        .slc2_lane1_header (slc2_lane1_header),
        .slc2_lane1_dest   (slc2_lane1_dest),
        .slc2_lane1_home   (slc2_lane1_home),
        .slc2_lane1_idx    (slc2_lane1_idx),
        .slc2_lane1_credit (slc2_lane1_credit),
        .slc3_lane0_valid  (slc3_lane0_valid),
        .slc3_lane0_header (slc3_lane0_header),
        .slc3_lane0_dest   (slc3_lane0_dest),
        .slc3_lane0_home   (slc3_lane0_home),
        .slc3_lane0_idx    (slc3_lane0_idx),
        .slc3_lane0_credit (slc3_lane0_credit),
        .slc3_lane1_valid  (slc3_lane1_valid),
        .slc3_lane1_header (slc3_lane1_header),
        .slc3_lane1_dest   (slc3_lane1_dest),
        .slc3_lane1_home   (slc3_lane1_home),
        .slc3_lane1_idx    (slc3_lane1_idx),
        .slc3_lane1_credit (slc3_lane1_credit),
        .slc0_dlv0_valid   (slc0_dlv0_valid),
        .slc0_dlv0_header  (slc0_dlv0_header),
        .slc0_dlv0_src     (slc0_dlv0_src),
        .slc0_dlv0_idx     (slc0_dlv0_idx),
        .slc0_dlv0_credit  (slc0_dlv0_credit),
        .slc0_ret0_valid   (slc0_ret0_valid),
        .slc0_ret0_src     (slc0_ret0_src),
        .slc0_ret0_idx     (slc0_ret0_idx),
        .slc0_ret0_epoch   (slc0_ret0_epoch),
        .slc0_dlv1_valid   (slc0_dlv1_valid),
        .slc0_dlv1_header  (slc0_dlv1_header),
        .slc0_dlv1_src     (slc0_dlv1_src),
        .slc0_dlv1_idx     (slc0_dlv1_idx),
        .slc0_dlv1_credit  (slc0_dlv1_credit),
        .slc0_ret1_valid   (slc0_ret1_valid),
        .slc0_ret1_src     (slc0_ret1_src),
        .slc0_ret1_idx     (slc0_ret1_idx),
        .slc0_ret1_epoch   (slc0_ret1_epoch),
        .slc1_dlv0_valid   (slc1_dlv0_valid),
        .slc1_dlv0_header  (slc1_dlv0_header),
        .slc1_dlv0_src     (slc1_dlv0_src),
        .slc1_dlv0_idx     (slc1_dlv0_idx),
        .slc1_dlv0_credit  (slc1_dlv0_credit),
        .slc1_ret0_valid   (slc1_ret0_valid),
        .slc1_ret0_src     (slc1_ret0_src),
        .slc1_ret0_idx     (slc1_ret0_idx),
        .slc1_ret0_epoch   (slc1_ret0_epoch),
        .slc1_dlv1_valid   (slc1_dlv1_valid),
        .slc1_dlv1_header  (slc1_dlv1_header),
        .slc1_dlv1_src     (slc1_dlv1_src),
        .slc1_dlv1_idx     (slc1_dlv1_idx),
        .slc1_dlv1_credit  (slc1_dlv1_credit),
        .slc1_ret1_valid   (slc1_ret1_valid),
        .slc1_ret1_src     (slc1_ret1_src),
        .slc1_ret1_idx     (slc1_ret1_idx),
        .slc1_ret1_epoch   (slc1_ret1_epoch),
        .slc2_dlv0_valid   (slc2_dlv0_valid),
        .slc2_dlv0_header  (slc2_dlv0_header),
        .slc2_dlv0_src     (slc2_dlv0_src),
        .slc2_dlv0_idx     (slc2_dlv0_idx),
        .slc2_dlv0_credit  (slc2_dlv0_credit),
        .slc2_ret0_valid   (slc2_ret0_valid),
        .slc2_ret0_src     (slc2_ret0_src),
        .slc2_ret0_idx     (slc2_ret0_idx),
        .slc2_ret0_epoch   (slc2_ret0_epoch),
        .slc2_dlv1_valid   (slc2_dlv1_valid),
        .slc2_dlv1_header  (slc2_dlv1_header),
        .slc2_dlv1_src     (slc2_dlv1_src),
        .slc2_dlv1_idx     (slc2_dlv1_idx),
        .slc2_dlv1_credit  (slc2_dlv1_credit),
        .slc2_ret1_valid   (slc2_ret1_valid),
        .slc2_ret1_src     (slc2_ret1_src),
        .slc2_ret1_idx     (slc2_ret1_idx),
        .slc2_ret1_epoch   (slc2_ret1_epoch),
        .slc3_dlv0_valid   (slc3_dlv0_valid),
        .slc3_dlv0_header  (slc3_dlv0_header),
        .slc3_dlv0_src     (slc3_dlv0_src),
        .slc3_dlv0_idx     (slc3_dlv0_idx),
        .slc3_dlv0_credit  (slc3_dlv0_credit),
        .slc3_ret0_valid   (slc3_ret0_valid),
        .slc3_ret0_src     (slc3_ret0_src),
        .slc3_ret0_idx     (slc3_ret0_idx),
        .slc3_ret0_epoch   (slc3_ret0_epoch),
        .slc3_dlv1_valid   (slc3_dlv1_valid),
        .slc3_dlv1_header  (slc3_dlv1_header),
        .slc3_dlv1_src     (slc3_dlv1_src),
        .slc3_dlv1_idx     (slc3_dlv1_idx),
        .slc3_dlv1_credit  (slc3_dlv1_credit),
        .slc3_ret1_valid   (slc3_ret1_valid),
        .slc3_ret1_src     (slc3_ret1_src),
        .slc3_ret1_idx     (slc3_ret1_idx),
        .slc3_ret1_epoch   (slc3_ret1_epoch),
        .slc0_free         (slc0_free),
        .slc1_free         (slc1_free),
        .slc2_free         (slc2_free),
        .slc3_free         (slc3_free),
        .egr0_valid        (egr0_valid),
        .egr0_header       (egr0_header),
        .egr0_home         (egr0_home),
        .egr0_src          (egr0_src),
        .egr0_idx          (egr0_idx),
        .egr0_credit       (egr0_credit),
        .egr0_ret_valid    (egr0_ret_valid),
        .egr0_ret_src      (egr0_ret_src),
        .egr0_ret_idx      (egr0_ret_idx),
        .egr0_ret_epoch    (egr0_ret_epoch),
        .egr1_valid        (egr1_valid),
        .egr1_header       (egr1_header),
        .egr1_home         (egr1_home),
        .egr1_src          (egr1_src),
        .egr1_idx          (egr1_idx),
        .egr1_credit       (egr1_credit),
        .egr1_ret_valid    (egr1_ret_valid),
        .egr1_ret_src      (egr1_ret_src),
        .egr1_ret_idx      (egr1_ret_idx),
        .egr1_ret_epoch    (egr1_ret_epoch),
        .egr2_valid        (egr2_valid),
        .egr2_header       (egr2_header),
        .egr2_home         (egr2_home),
        .egr2_src          (egr2_src),
        .egr2_idx          (egr2_idx),
        .egr2_credit       (egr2_credit),
        .egr2_ret_valid    (egr2_ret_valid),
        .egr2_ret_src      (egr2_ret_src),
        .egr2_ret_idx      (egr2_ret_idx),
        .egr2_ret_epoch    (egr2_ret_epoch),
        .egr3_valid        (egr3_valid),
        .egr3_header       (egr3_header),
        .egr3_home         (egr3_home),
        .egr3_src          (egr3_src),
        .egr3_idx          (egr3_idx),
        .egr3_credit       (egr3_credit),
        .egr3_ret_valid    (egr3_ret_valid),
        .egr3_ret_src      (egr3_ret_src),
        .egr3_ret_idx      (egr3_ret_idx),
        .egr3_ret_epoch    (egr3_ret_epoch),
        .cfg_valid         (unit_valid[4]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (unit_rvalid[4]),
        .cfg_rdata         (unit_rdata[128 +: 32]),
        .cfg_drain_zero    (drain_zero)
    );

    // The top's own chains are stitched on the netlist
    assign scan_out[22:20] = 3'd0;

endmodule
