// Target sums (TS) and target decode (TG)
//
// TS forms the eight prefix sums of the target deltas of a word, the last of
// which is the word's total, and recodes the spike delta into radix-4 Booth
// digits. TG adds the word's base to the prefix sums and forms each lane's
// product of weight and delta in carry-save form. The base register always
// holds the base of the word in TS: the next word of the row gets the base
// plus the total, and the first word of a row the row's base in units of
// eight neurons, so the only loop is a 10-bit add of registered values.
module target_sums #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n_sync,
    input  wire                scan_en,
    input  wire                lq_stall_q,

    input  wire                fd_valid,
    input  wire [16*LANES-1:0] fd_word,
    input  wire [LANES-1:0]    fd_mask,
    input  wire                fd_first,
    input  wire [6:0]          fd_base,
    input  wire [3:0]          fd_exponent,
    input  wire [7:0]          fd_delta,

    output reg                 tg_valid,
    output reg  [10*LANES-1:0] tg_target,
    output reg  [16*LANES-1:0] tg_sum,
    output reg  [16*LANES-1:0] tg_carry,
    output reg  [LANES-1:0]    tg_mask,
    output reg  [3:0]          tg_exponent,

    output wire                busy
);

    wire advance;

    assign advance = ~lq_stall_q;

    // prefix sums
    // Every prefix is its own sum of target deltas, so that synthesis can
    // build each as a carry-save tree with one carry-propagate add.
    reg [10*LANES-1:0] prefix;
    reg [9:0]          running;

    integer i;
    integer j;

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            running = 10'd0;
            for (j = 0; j <= i; j = j + 1) begin
                running = running + {2'b00, fd_word[16*j+8 +: 8]};
            end
            prefix[10*i +: 10] = running;
        end
    end

    // Booth digits of the delta
    wire [8:0] delta_bits;
    wire [3:0] booth_one;
    wire [3:0] booth_two;
    wire [3:0] booth_negative;

    assign delta_bits = {fd_delta, 1'b0};

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_booth
            wire high;
            wire middle;
            wire low;
            assign high              = delta_bits[2*k+2];
            assign middle            = delta_bits[2*k+1];
            assign low               = delta_bits[2*k];
            assign booth_one[k]      = middle ^ low;
            assign booth_two[k]      = (high & ~middle & ~low) | (~high & middle & low);
            assign booth_negative[k] = high;
        end
    endgenerate

    // TS
    reg                 ts_valid_q;
    reg  [10*LANES-1:0] ts_prefix_q;
    reg  [8*LANES-1:0]  ts_weight_q;
    reg  [LANES-1:0]    ts_mask_q;
    reg  [3:0]          ts_exponent_q;
    reg  [3:0]          ts_booth_one_q;
    reg  [3:0]          ts_booth_two_q;
    reg  [3:0]          ts_booth_negative_q;
    wire                ts_load;
    wire                ts_clk;

    assign ts_load = advance & fd_valid;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            ts_valid_q <= 1'b0;
        end else if (advance) begin
            ts_valid_q <= fd_valid;
        end
    end

    clock_gate u_ts_gate (
        .clk     (clk),
        .enable  (ts_load),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (ts_clk)
    );

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_ts_weight
            always @(posedge ts_clk) begin
                ts_weight_q[8*l+7:8*l] <= fd_word[16*l+7:16*l];
            end
        end
    endgenerate

    always @(posedge ts_clk) begin
        ts_prefix_q         <= prefix;
        ts_mask_q           <= fd_mask;
        ts_exponent_q       <= fd_exponent;
        ts_booth_one_q      <= booth_one;
        ts_booth_two_q      <= booth_two;
        ts_booth_negative_q <= booth_negative;
    end

    // base of the word in TS
    reg  [9:0] base_q;
    wire [9:0] following;

    assign following = ts_valid_q ? base_q + ts_prefix_q[10*LANES-1:10*LANES-10] : base_q;

    always @(posedge clk) begin
        if (advance) begin
            base_q <= (fd_valid && fd_first) ? {fd_base, 3'b000} : following;
        end
    end

    // TG
    wire tg_load;
    wire tg_clk;

    assign tg_load = advance & ts_valid_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            tg_valid <= 1'b0;
        end else if (advance) begin
            tg_valid <= ts_valid_q;
        end
    end

    clock_gate u_tg_gate (
        .clk     (clk),
        .enable  (tg_load),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (tg_clk)
    );

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            wire [15:0] sum;
            wire [15:0] carry;

            lane_product u_product (
                .weight         (ts_weight_q[8*l+7:8*l]),
                .booth_one      (ts_booth_one_q),
                .booth_two      (ts_booth_two_q),
                .booth_negative (ts_booth_negative_q),
                .sum            (sum),
                .carry          (carry)
            );

            always @(posedge tg_clk) begin
                tg_target[10*l+9:10*l] <= base_q + ts_prefix_q[10*l+9:10*l];
                tg_sum[16*l+15:16*l]   <= sum;
                tg_carry[16*l+15:16*l] <= carry;
            end
        end
    endgenerate

    always @(posedge tg_clk) begin
        tg_mask     <= ts_mask_q;
        tg_exponent <= ts_exponent_q;
    end

    assign busy = ts_valid_q | tg_valid;

endmodule
