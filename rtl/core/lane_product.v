// Signed 8x8 product in carry-save form (Baugh-Wooley rows, 3:2 tree)
module lane_product (
    input  wire [7:0]  weight,
    input  wire [7:0]  delta,
    output wire [15:0] sum,
    output wire [15:0] carry
);

    // partial product rows
    // The sign rows are inverted, and the constant 2^15 + 2^8 that this
    // leaves is placed in the free bits 8 of row 0 and 15 of row 7.
    wire [15:0] row [0:7];

    genvar j;
    generate
        for (j = 0; j < 7; j = j + 1) begin : g_row
            wire [7:0] bits;
            assign bits = {~(weight[7] & delta[j]), weight[6:0] & {7{delta[j]}}};
            if (j == 0) begin : g_first
                assign row[j] = {7'd0, 1'b1, bits};
            end else begin : g_other
                assign row[j] = {{(8-j){1'b0}}, bits, {j{1'b0}}};
            end
        end
    endgenerate

    assign row[7] = {1'b1, weight[7] & delta[7], ~(weight[6:0] & {7{delta[7]}}), 7'd0};

    // 3:2 compressor tree, 8 rows to 2
    wire [15:0] sum1a;
    wire [15:0] carry1a;
    wire [15:0] sum1b;
    wire [15:0] carry1b;
    wire [15:0] sum2a;
    wire [15:0] carry2a;
    wire [15:0] sum2b;
    wire [15:0] carry2b;
    wire [15:0] sum3;
    wire [15:0] carry3;

    assign sum1a   = row[0] ^ row[1] ^ row[2];
    assign carry1a = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    assign sum1b   = row[3] ^ row[4] ^ row[5];
    assign carry1b = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;

    assign sum2a   = sum1a ^ carry1a ^ sum1b;
    assign carry2a = ((sum1a & carry1a) | (sum1a & sum1b) | (carry1a & sum1b)) << 1;
    assign sum2b   = carry1b ^ row[6] ^ row[7];
    assign carry2b = ((carry1b & row[6]) | (carry1b & row[7]) | (row[6] & row[7])) << 1;

    assign sum3    = sum2a ^ carry2a ^ sum2b;
    assign carry3  = ((sum2a & carry2a) | (sum2a & sum2b) | (carry2a & sum2b)) << 1;

    assign sum     = sum3 ^ carry3 ^ carry2b;
    assign carry   = ((sum3 & carry3) | (sum3 & carry2b) | (carry3 & carry2b)) << 1;

endmodule
