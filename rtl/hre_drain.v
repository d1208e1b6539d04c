// Requests of each epoch bit between intake and the lane registers, parked
// ones included, and redirected ones until their delivery handshake
module hre_drain (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        intake0,
    input  wire        intake0_epoch,
    input  wire        intake1,
    input  wire        intake1_epoch,
    input  wire        send0,
    input  wire        send0_epoch,
    input  wire        send1,
    input  wire        send1_epoch,
    input  wire        intake2,
    input  wire        intake2_epoch,
    input  wire        send2,
    input  wire        send2_epoch,

    output reg  [1:0]  zero
);

    reg  [7:0] count [0:1];
    reg  [7:0] count_next [0:1];
    integer    e;

    wire [1:0] add0;
    wire [1:0] add1;
    wire [1:0] sub0;
    wire [1:0] sub1;
    wire [1:0] add2;
    wire [1:0] sub2;

    assign add0 = {intake0 && intake0_epoch, intake0 && !intake0_epoch};
    assign add1 = {intake1 && intake1_epoch, intake1 && !intake1_epoch};
    assign sub0 = {send0 && send0_epoch, send0 && !send0_epoch};
    assign sub1 = {send1 && send1_epoch, send1 && !send1_epoch};
    assign add2 = {intake2 && intake2_epoch, intake2 && !intake2_epoch};
    assign sub2 = {send2 && send2_epoch, send2 && !send2_epoch};

    always @(*) begin
        for (e = 0; e < 2; e = e + 1) begin
            count_next[e] = count[e] + {7'd0, add0[e]} + {7'd0, add1[e]} + {7'd0, add2[e]}
                           - {7'd0, sub0[e]} - {7'd0, sub1[e]} - {7'd0, sub2[e]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count[0] <= 8'd0;
            count[1] <= 8'd0;
            zero <= 2'b11;
        end else begin
            count[0] <= count_next[0];
            count[1] <= count_next[1];
            zero[0] <= count_next[0] == 8'd0;
            zero[1] <= count_next[1] == 8'd0;
        end
    end

endmodule
