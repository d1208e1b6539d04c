// Mesh egress FIFO E of one mesh port. It takes the redirect's egress output
// over a 4-credit link, drives mesh_out from flops and returns a credit and
// a retire event for every mesh_out handshake.
module hre_mesh_egress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire        in_valid,
    input  wire [63:0] in_header,
    input  wire [6:0]  in_home,
    input  wire [1:0]  in_src,
    input  wire [5:0]  in_idx,
    output reg         in_credit,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [63:0] out_header,
    output wire [6:0]  out_home,

    output reg         ret_valid,
    output reg  [1:0]  ret_src,
    output reg  [5:0]  ret_idx,
    output reg         ret_epoch
);

    localparam WIDTH = 79;

    // The head sits in entry 0 of a shifting FIFO, so mesh_out comes
    // straight from flops.
    wire [WIDTH-1:0] head_entry;
    wire             head_valid;
    wire             handshake;

    hre_fifo #(
        .WIDTH   (WIDTH),
        .DEPTH   (4),
        .POINTER (2)
    ) u_fifo (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .push        (in_valid),
        .push_data   ({in_idx, in_src, in_home, in_header}),
        .pop         (handshake),
        .head        (head_entry),
        .not_empty   (head_valid)
    );

    assign out_valid  = head_valid & rst_n;
    assign out_header = head_entry[63:0];
    assign out_home   = head_entry[70:64];
    assign handshake  = out_valid & out_ready;

    // credit and retire event
    always @(posedge clk) begin
        if (!rst_n) begin
            in_credit <= 1'b0;
            ret_valid <= 1'b0;
        end else begin
            in_credit <= handshake;
            ret_valid <= handshake;
        end
    end

    always @(posedge clk) begin
        if (handshake) begin
            ret_src   <= head_entry[72:71];
            ret_idx   <= head_entry[78:73];
            ret_epoch <= head_entry[0];
        end
    end

endmodule
