// Delivery lane to the cache slice: a FIFO fed on credits by the redirect,
// with the credit and the retire event of each output handshake. On lane 1
// the redirected path writes too, into two entries of its own; when both
// write in one cycle the crossbar's request goes first. A redirected entry
// returns no credit and no retire event, only its own handshake pulse.
module hre_delivery #(
    parameter REDIRECTED = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_enable,

    input  wire         in_valid,
    input  wire [63:0]  in_header,
    input  wire [1:0]   in_source,
    input  wire [5:0]   in_index,
    output wire         in_credit,

    input  wire         redirected_valid,
    input  wire [63:0]  redirected_header,
    output wire         redirected_room,
    output wire         redirected_handshake,
    output wire         redirected_epoch,

    output wire         out_valid,
    input  wire         out_ready,
    output wire [63:0]  out_header,

    output wire         retire_valid,
    output reg  [1:0]   retire_source,
    output reg  [5:0]   retire_index,
    output reg          retire_epoch
);

    localparam DEPTH = REDIRECTED ? 6 : 4;
    localparam WIDTH = 73;

    wire             push_redirected;
    wire [WIDTH-1:0] crossbar_word;
    wire [WIDTH-1:0] redirected_word;
    wire             fire;
    wire             head_redirected;

    assign push_redirected = REDIRECTED != 0 && redirected_valid;
    assign crossbar_word = {1'b0, in_index, in_source, in_header};
    // Without redirected writes the redirected inputs are left unread, so
    // that synthesis drops them with the constants tied to them.
    assign redirected_word = REDIRECTED ? {1'b1, 8'd0, redirected_header} : crossbar_word;

    // fill count
    reg  [2:0] fill;
    wire [2:0] kept;
    wire [2:0] fill_next;

    assign kept = fill - {2'd0, fire};
    assign fill_next = kept + {2'd0, in_valid} + {2'd0, push_redirected};

    always @(posedge clk) begin
        if (!rst_n)
            fill <= 3'd0;
        else
            fill <= fill_next;
    end

    // entries, oldest in entry 0
    wire [WIDTH*(DEPTH+1)-1:0] entries;

    assign entries[WIDTH*DEPTH +: WIDTH] = {WIDTH{1'b0}};

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            localparam [2:0] POSITION = i;
            localparam [2:0] BEHIND = i + 1;

            wire             shift;
            wire             first_slot;
            wire             second_slot;
            wire             load;
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            assign shift = fire && fill > BEHIND;
            assign first_slot = kept == POSITION && (in_valid || push_redirected);
            assign second_slot = kept + 3'd1 == POSITION && in_valid && push_redirected;
            assign load = shift || first_slot || second_slot;

            hre_clock_gate u_gate (
                .clk         (clk),
                .enable      (load),
                .test_enable (test_enable),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                if (shift)
                    data <= entries[(i+1)*WIDTH +: WIDTH];
                else if (REDIRECTED == 0 || (first_slot && in_valid))
                    data <= crossbar_word;
                else
                    data <= redirected_word;
            end

            assign entries[i*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // head
    reg not_empty;

    always @(posedge clk) begin
        if (!rst_n)
            not_empty <= 1'b0;
        else
            not_empty <= fill_next != 3'd0;
    end

    assign out_valid = not_empty;
    assign out_header = entries[63:0];
    assign head_redirected = entries[72];
    assign fire = not_empty && out_ready;

    // redirected room: at most two redirected entries at a time
    reg [1:0] redirected_count;

    always @(posedge clk) begin
        if (!rst_n)
            redirected_count <= 2'd0;
        else
            redirected_count <= redirected_count + {1'b0, push_redirected} - {1'b0, fire && head_redirected};
    end

    assign redirected_room = REDIRECTED != 0 && redirected_count != 2'd2;
    assign redirected_handshake = fire && head_redirected;
    assign redirected_epoch = entries[0];

    // credit and retire, one pulse per crossbar handshake
    reg handshake;

    always @(posedge clk) begin
        if (!rst_n)
            handshake <= 1'b0;
        else
            handshake <= fire && !head_redirected;
    end

    assign in_credit = handshake;
    assign retire_valid = handshake;

    always @(posedge clk) begin
        if (fire) begin
            retire_source <= entries[65:64];
            retire_index <= entries[71:66];
            retire_epoch <= entries[0];
        end
    end

endmodule
