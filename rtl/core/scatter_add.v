// Scatter-add: lane queues, crossbar and the eight bank pipelines
//
// Each lane queues its updates, and each bank grants one request a cycle,
// round-robin, among the two oldest entries of every lane. A lane offers its
// second entry only to a bank other than that of its oldest, so a bank sees
// at most one request a lane, and a lane can send both entries in one cycle
// to two banks. The granted update goes straight into BK0 of its bank. The
// stall to the multiply lanes is registered from the occupancy after this
// cycle's push, and the fifth queue entry takes the word that comes while
// the stall is on its way.
module scatter_add #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n_sync,
    input  wire                scan_en,
    input  wire                mu_valid,
    input  wire [LANES-1:0]    mu_lane_valid,
    input  wire [10*LANES-1:0] mu_target,
    input  wire [32*LANES-1:0] mu_value,
    output reg                 lq_stall_q,
    output wire                scatter_empty,
    input  wire                bank_read,
    input  wire                bank_write,
    input  wire                bank_clear,
    input  wire [LANES-1:0]    bank_select,
    input  wire [5:0]          bank_word,
    input  wire                bank_half,
    input  wire [31:0]         bank_wdata,
    output wire [64*LANES-1:0] bank_rdata
);

    localparam ENTRY = 42;

    wire             push_word;
    wire [LANES-1:0] fill_high;
    wire [LANES-1:0] lane_empty;
    wire [LANES-1:0] bank_busy;

    wire [LANES-1:0] head_valid;
    wire [LANES-1:0] second_valid;
    wire [LANES-1:0] pop_head;
    wire [LANES-1:0] pop_second;
    wire [ENTRY-1:0] head_data   [0:LANES-1];
    wire [ENTRY-1:0] second_data [0:LANES-1];

    // head_bank[b][l]: the oldest entry of lane l is for bank b
    wire [LANES-1:0] lane_head_bank   [0:LANES-1];
    wire [LANES-1:0] lane_second_bank [0:LANES-1];
    wire [LANES-1:0] head_bank        [0:LANES-1];
    wire [LANES-1:0] second_bank      [0:LANES-1];
    wire [LANES-1:0] request     [0:LANES-1];
    wire [LANES-1:0] grant       [0:LANES-1];

    assign push_word = mu_valid & ~lq_stall_q;

    // lane queues
    genvar l;
    genvar b;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            lane_queue #(
                .WIDTH     (ENTRY),
                .BANKS     (LANES),
                .BANK_BITS (3),
                .BANK_LSB  (32)
            ) u_queue (
                .clk          (clk),
                .rst_n_sync   (rst_n_sync),
                .scan_en      (scan_en),
                .push         (push_word & mu_lane_valid[l]),
                .push_data    ({mu_target[10*l +: 10], mu_value[32*l +: 32]}),
                .pop_head     (pop_head[l]),
                .pop_second   (pop_second[l]),
                .head_valid   (head_valid[l]),
                .head_data    (head_data[l]),
                .second_valid (second_valid[l]),
                .second_data  (second_data[l]),
                .head_bank    (lane_head_bank[l]),
                .second_bank  (lane_second_bank[l]),
                .fill_high    (fill_high[l]),
                .empty        (lane_empty[l])
            );
        end
    endgenerate

    // requests
    generate
        for (b = 0; b < LANES; b = b + 1) begin : g_request
            for (l = 0; l < LANES; l = l + 1) begin : g_lane
                assign head_bank[b][l]   = lane_head_bank[l][b];
                assign second_bank[b][l] = lane_second_bank[l][b];
                assign request[b][l]     = (head_valid[l] & head_bank[b][l]) |
                                           (second_valid[l] & second_bank[b][l] & ~head_bank[b][l]);
            end
        end
    endgenerate

    // arbiters and crossbar
    generate
        for (b = 0; b < LANES; b = b + 1) begin : g_bank
            wire [38:0] candidate [0:LANES-1];
            wire [38:0] selected  [0:LANES];

            bank_arbiter #(
                .LANES (LANES)
            ) u_arbiter (
                .clk        (clk),
                .rst_n_sync (rst_n_sync),
                .request    (request[b]),
                .grant      (grant[b])
            );

            assign selected[0] = 39'd0;
            for (l = 0; l < LANES; l = l + 1) begin : g_lane
                assign candidate[l]  = head_bank[b][l] ? {head_data[l][41:35], head_data[l][31:0]} :
                                                         {second_data[l][41:35], second_data[l][31:0]};
                assign selected[l+1] = selected[l] | ({39{grant[b][l]}} & candidate[l]);
            end

            bank_pipe u_pipe (
                .clk          (clk),
                .rst_n_sync   (rst_n_sync),
                .scan_en      (scan_en),
                .update_valid (|request[b]),
                .update_word  (selected[LANES][38:33]),
                .update_half  (selected[LANES][32]),
                .update_value (selected[LANES][31:0]),
                .port_read    (bank_read & bank_select[b]),
                .port_write   (bank_write & bank_select[b]),
                .port_clear   (bank_clear & bank_select[b]),
                .port_word    (bank_word),
                .port_half    (bank_half),
                .port_wdata   (bank_wdata),
                .read_data    (bank_rdata[64*b +: 64]),
                .busy         (bank_busy[b])
            );
        end
    endgenerate

    // pops
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_pop
            wire [LANES-1:0] head_granted;
            wire [LANES-1:0] second_granted;

            for (b = 0; b < LANES; b = b + 1) begin : g_bank
                assign head_granted[b]   = grant[b][l] & head_bank[b][l];
                assign second_granted[b] = grant[b][l] & ~head_bank[b][l];
            end

            assign pop_head[l]   = |head_granted;
            assign pop_second[l] = |second_granted;
        end
    endgenerate

    // stall to the multiply lanes
    always @(posedge clk) begin
        if (!rst_n_sync)
            lq_stall_q <= 1'b0;
        else
            lq_stall_q <= |fill_high;
    end

    assign scatter_empty = (&lane_empty) & ~(|bank_busy);

endmodule
