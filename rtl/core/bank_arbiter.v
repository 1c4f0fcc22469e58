// Round-robin grant of one bank among the lanes
//
// The lanes above the last granted one come first. Both the masked and the
// plain first-one searches run side by side, and the mask only picks which
// of the two results is used.
module bank_arbiter #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             rst_n_sync,
    input  wire [LANES-1:0] request,
    output wire [LANES-1:0] grant
);

    reg  [LANES-1:0] priority_q;

    wire [LANES-1:0] masked;
    wire [LANES-1:0] masked_below;
    wire [LANES-1:0] plain_below;
    wire [LANES-1:0] masked_grant;
    wire [LANES-1:0] plain_grant;
    wire             use_masked;

    assign masked = request & priority_q;

    // lowest requesting lane
    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_first
            if (i == 0) begin : g_lane0
                assign masked_below[i] = 1'b0;
                assign plain_below[i]  = 1'b0;
            end else begin : g_lane
                assign masked_below[i] = |masked[i-1:0];
                assign plain_below[i]  = |request[i-1:0];
            end
        end
    endgenerate

    assign masked_grant = masked & ~masked_below;
    assign plain_grant  = request & ~plain_below;
    assign use_masked   = |masked;
    assign grant        = use_masked ? masked_grant : plain_grant;

    // lanes above the winner
    always @(posedge clk) begin
        if (!rst_n_sync)
            priority_q <= {LANES{1'b1}};
        else if (|request)
            priority_q <= ~(grant | (grant - 1'b1));
    end

endmodule
