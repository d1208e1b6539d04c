// Slice partition of the home remap engine. Requests from the cache slice
// (port 0) and from the mesh (port 1) are hashed and granted against the
// in-flight set tracker, then sent on two credit lanes to the redirect.
// Requests that another quad redirected here take their own path to
// delivery lane 1.
// During a transition the walker rehomes every set of the cache slice and
// requests to a set under walk are parked in the replay store.
`include "hre_defs.vh"

module hre_slice #(
    parameter TRACKER_ENTRIES = `HRE_TRACKER_ENTRIES
) (
    input  wire                        core_clk,
    input  wire                        core_rst_n,
    input  wire                        scan_en,
    input  wire                        test_mode,
    input  wire [3:0]                  scan_in,
    output wire [3:0]                  scan_out,

    input  wire                        tag_req_valid,
    output wire                        tag_req_ready,
    input  wire [63:0]                 tag_req_header,

    output wire                        tag_dlv0_valid,
    input  wire                        tag_dlv0_ready,
    output wire [63:0]                 tag_dlv0_header,
    output wire                        tag_dlv1_valid,
    input  wire                        tag_dlv1_ready,
    output wire [63:0]                 tag_dlv1_header,

    output wire                        tag_rehome_valid,
    input  wire                        tag_rehome_ready,
    output wire [11:0]                 tag_rehome_set,
    output wire [2:0]                  tag_rehome_id,

    input  wire                        tag_done_valid,
    output wire                        tag_done_ready,
    input  wire [2:0]                  tag_done_id,

    input  wire                        mesh_valid,
    input  wire [63:0]                 mesh_header,
    output wire                        mesh_credit,

    input  wire                        mesh_redirect_valid,
    input  wire [63:0]                 mesh_redirect_header,
    output wire                        mesh_redirect_credit,

    output wire                        xbr_lane0_valid,
    output wire [63:0]                 xbr_lane0_header,
    output wire [3:0]                  xbr_lane0_dest,
    output wire [6:0]                  xbr_lane0_home,
    output wire [5:0]                  xbr_lane0_idx,
    input  wire                        xbr_lane0_credit,
    output wire                        xbr_lane1_valid,
    output wire [63:0]                 xbr_lane1_header,
    output wire [3:0]                  xbr_lane1_dest,
    output wire [6:0]                  xbr_lane1_home,
    output wire [5:0]                  xbr_lane1_idx,
    input  wire                        xbr_lane1_credit,

    input  wire                        xbr_dlv0_valid,
    input  wire [63:0]                 xbr_dlv0_header,
    input  wire [1:0]                  xbr_dlv0_src,
    input  wire [5:0]                  xbr_dlv0_idx,
    output wire                        xbr_dlv0_credit,
    input  wire                        xbr_dlv1_valid,
    input  wire [63:0]                 xbr_dlv1_header,
    input  wire [1:0]                  xbr_dlv1_src,
    input  wire [5:0]                  xbr_dlv1_idx,
    output wire                        xbr_dlv1_credit,

    output wire                        xbr_ret0_valid,
    output wire [1:0]                  xbr_ret0_src,
    output wire [5:0]                  xbr_ret0_idx,
    output wire                        xbr_ret0_epoch,
    output wire                        xbr_ret1_valid,
    output wire [1:0]                  xbr_ret1_src,
    output wire [5:0]                  xbr_ret1_idx,
    output wire                        xbr_ret1_epoch,

    input  wire [TRACKER_ENTRIES-1:0]  xbr_free,

    input  wire                        cfg_valid,
    input  wire                        cfg_write,
    input  wire [7:0]                  cfg_addr,
    input  wire [31:0]                 cfg_wdata,
    output wire                        cfg_rvalid,
    output wire [31:0]                 cfg_rdata,
    input  wire                        cfg_epoch,
    input  wire                        cfg_transition,
    output wire                        cfg_walk_idle,
    output wire                        cfg_walk_epoch,
    output wire [1:0]                  cfg_pending_zero,
    output wire                        cfg_intake_open
);

    // reset and test
    wire rst_n;
    wire test_enable;

    hre_reset_sync u_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .rst_n_out (rst_n)
    );

    assign test_enable = scan_en || test_mode;
    assign scan_out = 4'b0000;

    // epoch state from the top
    reg epoch;
    reg transition;
    reg lane0_credit;
    reg lane1_credit;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            epoch <= 1'b0;
            transition <= 1'b0;
            lane0_credit <= 1'b0;
            lane1_credit <= 1'b0;
        end else begin
            epoch <= cfg_epoch;
            transition <= cfg_transition;
            lane0_credit <= xbr_lane0_credit;
            lane1_credit <= xbr_lane1_credit;
        end
    end

    // configuration
    wire          enable;
    wire [6:0]    home_id;
    wire [279:0]  matrix0;
    wire [279:0]  matrix1;
    wire [63:0]   route;
    wire          clear_busy;
    wire          walk_busy;
    wire          walk_epoch;
    wire          done_error;
    wire          rvalid;

    hre_slice_cfg u_cfg (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .bus_valid   (cfg_valid),
        .bus_write   (cfg_write),
        .bus_address (cfg_addr),
        .bus_wdata   (cfg_wdata),
        .bus_rvalid  (rvalid),
        .bus_rdata   (cfg_rdata),
        .clear_busy  (clear_busy),
        .walk_busy   (walk_busy),
        .walk_epoch  (walk_epoch),
        .done_error  (done_error),
        .enable      (enable),
        .home_id     (home_id),
        .matrix0     (matrix0),
        .matrix1     (matrix1),
        .route       (route)
    );

    assign cfg_rvalid = rvalid && rst_n;

    // Both intake ports are open once the slice is enabled and the map is
    // clear. The open flag is registered, so it takes effect a cycle later.
    reg intake_open;

    always @(posedge core_clk) begin
        if (!rst_n)
            intake_open <= 1'b0;
        else
            intake_open <= enable && !clear_busy;
    end

    // intake port 0
    wire        intake0_ready;
    wire        intake0_fire;
    wire        intake0_pop;
    wire        intake0_valid;
    wire [63:0] intake0_header;

    assign tag_req_ready = intake0_ready && rst_n;
    assign intake0_fire = tag_req_valid && tag_req_ready;

    hre_intake u_intake0 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .open        (enable && !clear_busy),
        .push        (intake0_fire),
        .push_data   (tag_req_header),
        .pop         (intake0_pop),
        .ready       (intake0_ready),
        .valid       (intake0_valid),
        .head        (intake0_header)
    );

    // Intake port 1 is fed on credits, so it cannot refuse a flit. While the
    // slice is disabled or the map is cleared its requests stay in the FIFO.
    reg         mesh_credit_pulse;
    wire        intake1_pop;
    wire        intake1_present;
    wire        intake1_valid;
    wire [63:0] intake1_header;

    hre_fifo #(
        .WIDTH   (64),
        .DEPTH   (4),
        .POINTER (2)
    ) u_intake1 (
        .clk         (core_clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (mesh_valid),
        .push_data   (mesh_header),
        .pop         (intake1_pop),
        .head        (intake1_header),
        .not_empty   (intake1_present)
    );

    assign intake1_valid = intake1_present && intake_open;

    always @(posedge core_clk) begin
        if (!rst_n)
            mesh_credit_pulse <= 1'b0;
        else
            mesh_credit_pulse <= intake1_pop;
    end

    assign mesh_credit = mesh_credit_pulse && rst_n;

    // tracker
    wire                         alloc0;
    wire                         alloc1;
    wire [11:0]                  alloc0_set;
    wire [11:0]                  alloc1_set;
    wire [11:0]                  probe_set;
    wire                         probe_busy;
    wire [TRACKER_ENTRIES-1:0]   tracker_valid;
    wire [TRACKER_ENTRIES*12-1:0] tracker_sets;
    wire [TRACKER_ENTRIES-1:0]   tracker_pick0;
    wire [TRACKER_ENTRIES-1:0]   tracker_pick1;
    wire [5:0]                   tracker_index0;
    wire [5:0]                   tracker_index1;
    wire                         tracker_free0;
    wire                         tracker_free1;

    hre_tracker #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_tracker (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .alloc0       (alloc0),
        .alloc0_set   (alloc0_set),
        .alloc1       (alloc1),
        .alloc1_set   (alloc1_set),
        .release_mask (xbr_free),
        .probe_set    (probe_set),
        .probe_busy   (probe_busy),
        .valid        (tracker_valid),
        .sets         (tracker_sets),
        .pick0        (tracker_pick0),
        .pick1        (tracker_pick1),
        .index0       (tracker_index0),
        .index1       (tracker_index1),
        .free0        (tracker_free0),
        .free1        (tracker_free1)
    );

    // walker
    wire         rehome_valid;
    wire         done_fire;
    wire         walker_map_want;
    wire         walker_map_write;
    wire         walker_map_bank;
    wire [7:0]   walker_map_row;
    wire [31:0]  walker_map_wdata;
    wire         walker_map_granted;
    wire [31:0]  map_even_word;
    wire [31:0]  map_odd_word;
    wire [7:0]   region_empty;
    wire [7:0]   walk_active;
    wire [7:0]   walk_done;
    wire [7:0]   walk_cleared;
    wire [7:0]   walk_marked;
    wire [7:0]   walk_free;
    wire [95:0]  walk_sets;
    wire         walk_start;
    wire [2:0]   walk_start_id;
    wire [11:0]  walk_next_set;
    wire         walk_idle;
    reg          walk_idle_out;

    assign tag_done_ready = rst_n;
    assign done_fire = tag_done_valid && tag_done_ready;

    hre_walker u_walker (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .transition    (transition),
        .epoch         (epoch),
        .probe_set     (probe_set),
        .probe_busy    (probe_any),
        .rehome_valid  (rehome_valid),
        .rehome_ready  (tag_rehome_ready),
        .rehome_set    (tag_rehome_set),
        .rehome_id     (tag_rehome_id),
        .done_fire     (done_fire),
        .done_id       (tag_done_id),
        .done_error    (done_error),
        .map_want      (walker_map_want),
        .map_write     (walker_map_write),
        .map_bank      (walker_map_bank),
        .map_row       (walker_map_row),
        .map_wdata     (walker_map_wdata),
        .map_granted   (walker_map_granted),
        .map_even_word (map_even_word),
        .map_odd_word  (map_odd_word),
        .region_empty  (region_empty),
        .walk_active   (walk_active),
        .walk_done     (walk_done),
        .walk_cleared  (walk_cleared),
        .walk_marked   (walk_marked),
        .walk_free     (walk_free),
        .walk_sets     (walk_sets),
        .walk_start    (walk_start),
        .walk_start_id (walk_start_id),
        .walk_next_set (walk_next_set),
        .walk_busy     (walk_busy),
        .walk_idle     (walk_idle),
        .walk_epoch    (walk_epoch)
    );

    assign tag_rehome_valid = rehome_valid && rst_n;

    always @(posedge core_clk) begin
        if (!rst_n)
            walk_idle_out <= 1'b1;
        else
            walk_idle_out <= walk_idle;
    end

    assign cfg_walk_idle = walk_idle_out;
    assign cfg_walk_epoch = walk_epoch;
    assign cfg_intake_open = intake_open;

    // redirected path
    wire         probe_any;
    wire         redirected_probe_busy;
    wire         redirected_room;
    wire         redirected_write;
    wire [63:0]  redirected_header;
    wire         redirected_handshake;
    wire         redirected_epoch;
    wire [3:0]   redirected_valid;
    wire [47:0]  redirected_sets;
    wire [3:0]   redirected_release;
    wire         redirected_credit;

    hre_redirected_path u_redirected (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .test_enable        (test_enable),
        .open               (intake_open),
        .flit_valid         (mesh_redirect_valid),
        .flit_header        (mesh_redirect_header),
        .flit_credit        (redirected_credit),
        .walk_active        (walk_active),
        .walk_done          (walk_done),
        .walk_cleared       (walk_cleared),
        .walk_sets          (walk_sets),
        .delivery_room      (redirected_room),
        .delivery_write     (redirected_write),
        .delivery_header    (redirected_header),
        .delivery_handshake (redirected_handshake),
        .probe_set          (probe_set),
        .probe_busy         (redirected_probe_busy),
        .entry_valid        (redirected_valid),
        .entry_sets         (redirected_sets),
        .entry_release      (redirected_release)
    );

    assign mesh_redirect_credit = redirected_credit && rst_n;
    assign probe_any = probe_busy || redirected_probe_busy;

    // progress map
    wire map0_want;
    wire map1_want;
    wire map0_granted;
    wire map1_granted;

    hre_map u_map (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .port0_want     (map0_want),
        .port0_bank     (intake0_header[24]),
        .port0_row      (intake0_header[35:28]),
        .port1_want     (map1_want),
        .port1_bank     (intake1_header[24]),
        .port1_row      (intake1_header[35:28]),
        .port0_granted  (map0_granted),
        .port1_granted  (map1_granted),
        .walker_want    (walker_map_want),
        .walker_write   (walker_map_write),
        .walker_bank    (walker_map_bank),
        .walker_row     (walker_map_row),
        .walker_wdata   (walker_map_wdata),
        .walker_granted (walker_map_granted),
        .even_word      (map_even_word),
        .odd_word       (map_odd_word),
        .clear_busy     (clear_busy)
    );

    // replay store
    wire         park0;
    wire         park1;
    wire [2:0]   park0_id;
    wire [2:0]   park1_id;
    wire [63:0]  park0_header;
    wire [63:0]  park1_header;
    wire         stage0_free;
    wire         stage1_free;
    wire [7:0]   region_room;
    wire         replay_valid;
    wire [63:0]  replay_header;
    wire         replay_take;
    wire         replay_grant;

    hre_replay u_replay (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .park0         (park0),
        .park0_id      (park0_id),
        .park0_header  (park0_header),
        .park1         (park1),
        .park1_id      (park1_id),
        .park1_header  (park1_header),
        .stage0_free   (stage0_free),
        .stage1_free   (stage1_free),
        .walk_start    (walk_start),
        .walk_start_id (walk_start_id),
        .walk_marked   (walk_marked),
        .region_room   (region_room),
        .region_empty  (region_empty),
        .replay_valid  (replay_valid),
        .replay_header (replay_header),
        .replay_take   (replay_take),
        .replay_grant  (replay_grant)
    );

    // H and G stages, lane registers
    wire lane0_send;
    wire lane1_send;

    hre_grant #(
        .ENTRIES (TRACKER_ENTRIES)
    ) u_grant (
        .clk            (core_clk),
        .rst_n          (rst_n),
        .test_enable    (test_enable),
        .epoch          (epoch),
        .epoch_next     (cfg_epoch),
        .transition     (transition),
        .home_id        (home_id),
        .route          (route),
        .matrix0        (matrix0),
        .matrix1        (matrix1),
        .in0_valid      (intake0_valid),
        .in0_header     (intake0_header),
        .in0_pop        (intake0_pop),
        .in1_valid      (intake1_valid),
        .in1_header     (intake1_header),
        .in1_pop        (intake1_pop),
        .map0_want      (map0_want),
        .map1_want      (map1_want),
        .map0_granted   (map0_granted),
        .map1_granted   (map1_granted),
        .map_even_word  (map_even_word),
        .map_odd_word   (map_odd_word),
        .walk_active    (walk_active),
        .walk_done      (walk_done),
        .walk_free      (walk_free),
        .walk_sets      (walk_sets),
        .walk_start     (walk_start),
        .walk_start_id  (walk_start_id),
        .walk_next_set  (walk_next_set),
        .region_room    (region_room),
        .stage0_free    (stage0_free),
        .stage1_free    (stage1_free),
        .park0          (park0),
        .park1          (park1),
        .park0_id       (park0_id),
        .park1_id       (park1_id),
        .park0_header   (park0_header),
        .park1_header   (park1_header),
        .replay_valid   (replay_valid),
        .replay_header  (replay_header),
        .replay_take    (replay_take),
        .replay_grant   (replay_grant),
        .tracker_valid  (tracker_valid),
        .tracker_sets   (tracker_sets),
        .tracker_pick0  (tracker_pick0),
        .tracker_pick1  (tracker_pick1),
        .tracker_index0 (tracker_index0),
        .tracker_index1 (tracker_index1),
        .tracker_free0  (tracker_free0),
        .tracker_free1  (tracker_free1),
        .alloc0         (alloc0),
        .alloc1         (alloc1),
        .alloc0_set     (alloc0_set),
        .alloc1_set     (alloc1_set),
        .redirected_valid   (redirected_valid),
        .redirected_sets    (redirected_sets),
        .redirected_release (redirected_release),
        .lane0_credit   (lane0_credit),
        .lane0_send     (lane0_send),
        .lane0_header   (xbr_lane0_header),
        .lane0_dest     (xbr_lane0_dest),
        .lane0_home     (xbr_lane0_home),
        .lane0_index    (xbr_lane0_idx),
        .lane1_credit   (lane1_credit),
        .lane1_send     (lane1_send),
        .lane1_header   (xbr_lane1_header),
        .lane1_dest     (xbr_lane1_dest),
        .lane1_home     (xbr_lane1_home),
        .lane1_index    (xbr_lane1_idx)
    );

    assign xbr_lane0_valid = lane0_send && rst_n;
    assign xbr_lane1_valid = lane1_send && rst_n;

    // delivery lanes; lane 0 has no redirected writes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [2:0] lane0_unused;
    /* verilator lint_on UNUSEDSIGNAL */
    wire dlv0_valid;
    wire dlv1_valid;
    wire dlv0_credit;
    wire dlv1_credit;
    wire ret0_valid;
    wire ret1_valid;

    hre_delivery u_delivery0 (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .in_valid      (xbr_dlv0_valid),
        .in_header     (xbr_dlv0_header),
        .in_source     (xbr_dlv0_src),
        .in_index      (xbr_dlv0_idx),
        .in_credit     (dlv0_credit),
        .redirected_valid     (1'b0),
        .redirected_header    (64'd0),
        .redirected_room      (lane0_unused[0]),
        .redirected_handshake (lane0_unused[1]),
        .redirected_epoch     (lane0_unused[2]),
        .out_valid     (dlv0_valid),
        .out_ready     (tag_dlv0_ready),
        .out_header    (tag_dlv0_header),
        .retire_valid  (ret0_valid),
        .retire_source (xbr_ret0_src),
        .retire_index  (xbr_ret0_idx),
        .retire_epoch  (xbr_ret0_epoch)
    );

    hre_delivery #(
        .REDIRECTED (1)
    ) u_delivery1 (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .test_enable   (test_enable),
        .in_valid      (xbr_dlv1_valid),
        .in_header     (xbr_dlv1_header),
        .in_source     (xbr_dlv1_src),
        .in_index      (xbr_dlv1_idx),
        .in_credit     (dlv1_credit),
        .redirected_valid     (redirected_write),
        .redirected_header    (redirected_header),
        .redirected_room      (redirected_room),
        .redirected_handshake (redirected_handshake),
        .redirected_epoch     (redirected_epoch),
        .out_valid     (dlv1_valid),
        .out_ready     (tag_dlv1_ready),
        .out_header    (tag_dlv1_header),
        .retire_valid  (ret1_valid),
        .retire_source (xbr_ret1_src),
        .retire_index  (xbr_ret1_idx),
        .retire_epoch  (xbr_ret1_epoch)
    );

    assign tag_dlv0_valid = dlv0_valid && rst_n;
    assign tag_dlv1_valid = dlv1_valid && rst_n;
    assign xbr_dlv0_credit = dlv0_credit && rst_n;
    assign xbr_dlv1_credit = dlv1_credit && rst_n;
    assign xbr_ret0_valid = ret0_valid && rst_n;
    assign xbr_ret1_valid = ret1_valid && rst_n;

    // drain count
    hre_drain u_drain (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .intake0       (intake0_fire),
        .intake0_epoch (tag_req_header[0]),
        .intake1       (mesh_valid),
        .intake1_epoch (mesh_header[0]),
        .send0         (lane0_send),
        .send0_epoch   (xbr_lane0_header[0]),
        .send1         (lane1_send),
        .send1_epoch   (xbr_lane1_header[0]),
        .intake2       (mesh_redirect_valid),
        .intake2_epoch (mesh_redirect_header[0]),
        .send2         (redirected_handshake),
        .send2_epoch   (redirected_epoch),
        .zero          (cfg_pending_zero)
    );

endmodule
