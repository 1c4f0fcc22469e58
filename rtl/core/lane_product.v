// Signed 8x8 product in carry-save form, radix-4 Booth rows
module lane_product (
    input  wire [7:0]  weight,
    input  wire [3:0]  booth_one,
    input  wire [3:0]  booth_two,
    input  wire [3:0]  booth_negative,
    output wire [15:0] sum,
    output wire [15:0] carry
);

    // partial product rows
    // Each row is the 9-bit signed digit times weight, inverted for a negative
    // digit, with its sign bit flipped. The +1 of each negative digit goes
    // into a free bit of the next row, and the constant 0xAB00 undoes the
    // flipped sign bits (modulo 2^16).
    wire [8:0]  weight_one;
    wire [8:0]  weight_two;
    wire [8:0]  digit_row [0:3];
    wire [15:0] row [0:4];

    assign weight_one = {weight[7], weight};
    assign weight_two = {weight, 1'b0};

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_digit
            wire [8:0] selected;
            assign selected     = (weight_one & {9{booth_one[k]}}) | (weight_two & {9{booth_two[k]}});
            assign digit_row[k] = (selected ^ {9{booth_negative[k]}}) ^ 9'h100;
        end
    endgenerate

    assign row[0] = {7'd0, digit_row[0]};
    assign row[1] = {5'd0, digit_row[1], 1'b0, booth_negative[0]};
    assign row[2] = {3'd0, digit_row[2], 1'b0, booth_negative[1], 2'd0};
    assign row[3] = {1'b0, digit_row[3], 1'b0, booth_negative[2], 4'd0};
    assign row[4] = 16'hab00 | {9'd0, booth_negative[3], 6'd0};

    // 3:2 compressor tree, 5 rows to 2
    wire [15:0] sum1;
    wire [15:0] carry1;
    wire [15:0] sum2;
    wire [15:0] carry2;

    assign sum1   = row[0] ^ row[1] ^ row[2];
    assign carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;

    assign sum2   = sum1 ^ carry1 ^ row[3];
    assign carry2 = ((sum1 & carry1) | (sum1 & row[3]) | (carry1 & row[3])) << 1;

    assign sum    = sum2 ^ carry2 ^ row[4];
    assign carry  = ((sum2 & carry2) | (sum2 & row[4]) | (carry2 & row[4])) << 1;

endmodule
