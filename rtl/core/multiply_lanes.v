// Multiply lanes (MU0, MU1)
//
// The target sums hand over each lane's product in carry-save form. MU0 adds
// the two halves into the 16-bit signed product, and MU1 sign-extends it to
// 32 bits and shifts it left by the row's exponent. The MU1 registers are the
// word offered to the scatter-add, held while lq_stall_q is high.
module multiply_lanes #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n_sync,
    input  wire                scan_en,
    input  wire                lq_stall_q,

    input  wire                tg_valid,
    input  wire [10*LANES-1:0] tg_target,
    input  wire [16*LANES-1:0] tg_sum,
    input  wire [16*LANES-1:0] tg_carry,
    input  wire [LANES-1:0]    tg_mask,
    input  wire [3:0]          tg_exponent,

    output reg                 mu_valid,
    output reg  [LANES-1:0]    mu_lane_valid,
    output reg  [10*LANES-1:0] mu_target,
    output reg  [32*LANES-1:0] mu_value,

    output wire                busy
);

    wire advance;

    assign advance = ~lq_stall_q;

    // MU0
    reg                 mu0_valid_q;
    reg  [16*LANES-1:0] mu0_product_q;
    reg  [10*LANES-1:0] mu0_target_q;
    reg  [LANES-1:0]    mu0_mask_q;
    reg  [3:0]          mu0_exponent_q;
    wire                mu0_load;
    wire                mu0_clk;

    assign mu0_load = advance & tg_valid;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            mu0_valid_q <= 1'b0;
        end else if (advance) begin
            mu0_valid_q <= tg_valid;
        end
    end

    clock_gate u_mu0_gate (
        .clk     (clk),
        .enable  (mu0_load),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (mu0_clk)
    );

    genvar i;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_mu0
            always @(posedge mu0_clk) begin
                mu0_product_q[16*i+15:16*i] <= tg_sum[16*i+15:16*i] + tg_carry[16*i+15:16*i];
            end
        end
    endgenerate

    always @(posedge mu0_clk) begin
        mu0_target_q   <= tg_target;
        mu0_mask_q     <= tg_mask;
        mu0_exponent_q <= tg_exponent;
    end

    // MU1
    wire mu1_load;
    wire mu1_clk;

    assign mu1_load = advance & mu0_valid_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            mu_valid      <= 1'b0;
            mu_lane_valid <= {LANES{1'b0}};
        end else if (advance) begin
            mu_valid <= mu0_valid_q;
            if (mu0_valid_q) begin
                mu_lane_valid <= mu0_mask_q;
            end
        end
    end

    clock_gate u_mu1_gate (
        .clk     (clk),
        .enable  (mu1_load),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (mu1_clk)
    );

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_mu1
            wire [15:0] product;
            wire [31:0] extended;

            assign product  = mu0_product_q[16*i+15:16*i];
            assign extended = {{16{product[15]}}, product};

            always @(posedge mu1_clk) begin
                mu_value[32*i+31:32*i] <= extended << mu0_exponent_q;
            end
        end
    endgenerate

    always @(posedge mu1_clk) begin
        mu_target <= mu0_target_q;
    end

    assign busy = mu0_valid_q | mu_valid;

endmodule
