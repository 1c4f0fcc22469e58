// Target sums (TS) and target decode (TG)
//
// TS forms the eight prefix sums of the target deltas of a word, the last of
// which is the word's total. TG adds the running base to them, and the base
// of the next word is the base plus that total, so the only loop is the
// 10-bit add of a registered total. The first word of a row starts from the
// row's base in units of eight neurons.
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
    output reg  [8*LANES-1:0]  tg_weight,
    output reg  [LANES-1:0]    tg_mask,
    output reg  [3:0]          tg_exponent,
    output reg  [7:0]          tg_delta,

    output wire                busy
);

    wire advance;

    assign advance = ~lq_stall_q;

    // prefix sums, log-depth
    localparam LEVELS = (LANES > 4) ? 3 : 2;

    wire [10*LANES-1:0] level [0:LEVELS];
    wire [10*LANES-1:0] prefix;

    genvar i;
    genvar k;
    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_step
            assign level[0][10*i+9:10*i] = {2'b00, fd_word[16*i+15:16*i+8]};
        end
        for (k = 1; k <= LEVELS; k = k + 1) begin : g_level
            for (i = 0; i < LANES; i = i + 1) begin : g_lane
                if (i >= (1 << (k - 1))) begin : g_add
                    assign level[k][10*i+9:10*i] = level[k-1][10*i+9:10*i] + level[k-1][10*(i-(1<<(k-1)))+9:10*(i-(1<<(k-1)))];
                end else begin : g_pass
                    assign level[k][10*i+9:10*i] = level[k-1][10*i+9:10*i];
                end
            end
        end
    endgenerate

    assign prefix = level[LEVELS];

    // TS
    reg                 ts_valid_q;
    reg  [10*LANES-1:0] ts_prefix_q;
    reg  [8*LANES-1:0]  ts_weight_q;
    reg  [LANES-1:0]    ts_mask_q;
    reg                 ts_first_q;
    reg  [6:0]          ts_base_q;
    reg  [3:0]          ts_exponent_q;
    reg  [7:0]          ts_delta_q;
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

    generate
        for (i = 0; i < LANES; i = i + 1) begin : g_ts_weight
            always @(posedge ts_clk) begin
                ts_weight_q[8*i+7:8*i] <= fd_word[16*i+7:16*i];
            end
        end
    endgenerate

    always @(posedge ts_clk) begin
        ts_prefix_q   <= prefix;
        ts_mask_q     <= fd_mask;
        ts_first_q    <= fd_first;
        ts_base_q     <= fd_base;
        ts_exponent_q <= fd_exponent;
        ts_delta_q    <= fd_delta;
    end

    // TG: running base
    reg  [9:0] base_q;
    wire [9:0] base;
    wire       tg_load;
    wire       tg_clk;

    assign base    = ts_first_q ? {ts_base_q, 3'b000} : base_q;
    assign tg_load = advance & ts_valid_q;

    always @(posedge clk) begin
        if (tg_load) begin
            base_q <= base + ts_prefix_q[10*LANES-1:10*LANES-10];
        end
    end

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
        for (i = 0; i < LANES; i = i + 1) begin : g_target
            always @(posedge tg_clk) begin
                tg_target[10*i+9:10*i] <= base + ts_prefix_q[10*i+9:10*i];
            end
        end
    endgenerate

    always @(posedge tg_clk) begin
        tg_weight   <= ts_weight_q;
        tg_mask     <= ts_mask_q;
        tg_exponent <= ts_exponent_q;
        tg_delta    <= ts_delta_q;
    end

    assign busy = ts_valid_q | tg_valid;

endmodule
