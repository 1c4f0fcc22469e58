// Lane queue of the scatter-add
//
// Entries stay in their slot from push to pop, and a short list of slot
// numbers keeps their order, oldest first. The crossbar may take the oldest
// entry, the second oldest or both in one cycle, so each place in the list
// reloads from itself or from one or two places further on. Only the list,
// the valid bits and the decoded banks of the two oldest entries depend on
// the grants, which keeps the wide data out of the grant-and-pop loop. There
// are four slots and a fifth for the word that the registered stall still
// lets through, and fill_high tells the owner to stall.
module lane_queue #(
    parameter WIDTH     = 42,
    parameter BANKS     = 8,
    parameter BANK_BITS = 3,
    parameter BANK_LSB  = 32
) (
    input  wire             clk,
    input  wire             rst_n_sync,
    input  wire             scan_en,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop_head,
    input  wire             pop_second,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire             second_valid,
    output wire [WIDTH-1:0] second_data,
    output wire [BANKS-1:0] head_bank,
    output wire [BANKS-1:0] second_bank,
    output wire             fill_high,
    output wire             empty
);

    localparam DEPTH = 5;

    reg  [WIDTH-1:0] slot_q [0:DEPTH-1];
    reg  [2:0]       order_q [0:DEPTH-1];
    reg  [DEPTH-1:0] valid_q;
    reg  [BANKS-1:0] head_bank_q;
    reg  [BANKS-1:0] second_bank_q;

    wire [DEPTH-1:0] keep_0;
    wire [DEPTH-1:0] keep_1;
    wire [DEPTH-1:0] keep_2;
    wire [DEPTH-1:0] valid_kept;
    wire [DEPTH-1:0] push_here;
    wire [DEPTH-1:0] valid_next;
    wire [2:0]       order_next [0:DEPTH-1];
    wire [DEPTH-1:0] slot_used;
    wire [DEPTH-1:0] slot_free_below;
    wire [DEPTH-1:0] push_slot;
    wire [2:0]       push_index;
    wire             gated_clk;

    // free slot for the push
    // The stall rule leaves at least one slot free in every cycle with a
    // push, so the slot is chosen from the registered state alone.
    genvar i;
    genvar s;
    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : g_slot
            wire [DEPTH-1:0] holds;

            for (i = 0; i < DEPTH; i = i + 1) begin : g_place
                assign holds[i] = valid_q[i] & (order_q[i] == s);
            end

            assign slot_used[s] = |holds;

            if (s == 0) begin : g_first
                assign slot_free_below[s] = 1'b0;
            end else begin : g_rest
                assign slot_free_below[s] = |(~slot_used[s-1:0]);
            end

            assign push_slot[s] = ~slot_used[s] & ~slot_free_below[s];
        end
    endgenerate

    assign push_index = {push_slot[4], push_slot[3] | push_slot[2], push_slot[3] | push_slot[1]};

    // order list after the pops
    // Place 0 keeps its entry when only the second entry leaves.
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_place
            wire [2:0] order_1;
            wire [2:0] order_2;
            wire       valid_1;
            wire       valid_2;

            if (i + 1 < DEPTH) begin : g_has_1
                assign order_1 = order_q[i+1];
                assign valid_1 = valid_q[i+1];
            end else begin : g_no_1
                assign order_1 = 3'd0;
                assign valid_1 = 1'b0;
            end

            if (i + 2 < DEPTH) begin : g_has_2
                assign order_2 = order_q[i+2];
                assign valid_2 = valid_q[i+2];
            end else begin : g_no_2
                assign order_2 = 3'd0;
                assign valid_2 = 1'b0;
            end

            if (i == 0) begin : g_head
                assign keep_0[i] = ~pop_head;
                assign keep_1[i] = pop_head & ~pop_second;
                assign keep_2[i] = pop_head & pop_second;
            end else begin : g_rest
                assign keep_0[i] = ~pop_head & ~pop_second;
                assign keep_1[i] = pop_head ^ pop_second;
                assign keep_2[i] = pop_head & pop_second;
            end

            assign valid_kept[i] = (keep_0[i] & valid_q[i]) | (keep_1[i] & valid_1) | (keep_2[i] & valid_2);

            // the push joins behind the last kept entry
            if (i == 0) begin : g_push_head
                assign push_here[i] = push & ~valid_kept[i];
            end else begin : g_push_rest
                assign push_here[i] = push & ~valid_kept[i] & valid_kept[i-1];
            end

            assign valid_next[i] = valid_kept[i] | push_here[i];

            assign order_next[i] = push_here[i] ? push_index :
                                   ({3{keep_0[i]}} & order_q[i]) |
                                   ({3{keep_1[i]}} & order_1) |
                                   ({3{keep_2[i]}} & order_2);
        end
    endgenerate

    // decoded banks of the two oldest entries
    wire [BANK_BITS-1:0] slot_bank [0:DEPTH-1];
    wire [BANKS-1:0] push_bank;
    wire [BANKS-1:0] third_bank;
    wire [BANKS-1:0] fourth_bank;
    wire [BANKS-1:0] head_bank_next;
    wire [BANKS-1:0] second_bank_next;

    generate
        for (s = 0; s < DEPTH; s = s + 1) begin : g_slot_bank
            assign slot_bank[s] = slot_q[s][BANK_LSB +: BANK_BITS];
        end
    endgenerate

    assign push_bank   = {{(BANKS-1){1'b0}}, 1'b1} << push_data[BANK_LSB +: BANK_BITS];
    assign third_bank  = {{(BANKS-1){1'b0}}, 1'b1} << slot_bank[order_q[2]];
    assign fourth_bank = {{(BANKS-1){1'b0}}, 1'b1} << slot_bank[order_q[3]];

    assign head_bank_next   = push_here[0] ? push_bank :
                              ({BANKS{keep_0[0]}} & head_bank_q) |
                              ({BANKS{keep_1[0]}} & second_bank_q) |
                              ({BANKS{keep_2[0]}} & third_bank);
    assign second_bank_next = push_here[1] ? push_bank :
                              ({BANKS{keep_0[1]}} & second_bank_q) |
                              ({BANKS{keep_1[1]}} & third_bank) |
                              ({BANKS{keep_2[1]}} & fourth_bank);

    // control state
    integer k;
    integer w;
    always @(posedge clk) begin
        if (!rst_n_sync)
            valid_q <= {DEPTH{1'b0}};
        else
            valid_q <= valid_next;
    end

    always @(posedge clk) begin
        for (k = 0; k < DEPTH; k = k + 1)
            order_q[k] <= order_next[k];
        head_bank_q   <= head_bank_next;
        second_bank_q <= second_bank_next;
    end

    // slots
    clock_gate u_gate (
        .clk     (clk),
        .enable  (push),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    always @(posedge gated_clk) begin
        for (w = 0; w < DEPTH; w = w + 1)
            if (push_slot[w])
                slot_q[w] <= push_data;
    end

    // outputs
    assign head_valid   = valid_q[0];
    assign head_data    = slot_q[order_q[0]];
    assign second_valid = valid_q[1];
    assign second_data  = slot_q[order_q[1]];
    assign head_bank    = head_bank_q;
    assign second_bank  = second_bank_q;
    assign fill_high    = valid_q[DEPTH-1] | (valid_q[DEPTH-2] & push);
    assign empty        = ~valid_q[0];

endmodule
