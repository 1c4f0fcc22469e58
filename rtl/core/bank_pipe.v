// One pre-activation bank and its read-add-write pipeline
//
// BK0 holds the read address of the bank, BK1 registers the word read, BK2
// adds the update to the old value and BK3 writes the half word back. A read
// misses the writes of the three updates ahead of it (the last of them lands
// on the edge of the read, which returns the old word), so BK2 takes the
// newest of their sums instead: from BK3, which is the one-cycle loop, or from
// a forward register loaded a cycle early from BK3 or the write-behind
// register W1. The selects are worked out a cycle early as well.
module bank_pipe (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        scan_en,
    input  wire        update_valid,
    input  wire [5:0]  update_word,
    input  wire        update_half,
    input  wire [31:0] update_value,
    input  wire        port_read,
    input  wire        port_write,
    input  wire        port_clear,
    input  wire [5:0]  port_word,
    input  wire        port_half,
    input  wire [31:0] port_wdata,
    output wire [63:0] read_data,
    output wire        busy
);

    localparam SEL_LOOP = 0;
    localparam SEL_FWD  = 1;
    localparam SEL_LOW  = 2;
    localparam SEL_HIGH = 3;

    wire        gclk_stage0;
    wire        gclk_stage1;
    wire        gclk_read;
    wire [63:0] macro_rdata;

    // BK2, BK3 and write-behind registers
    reg         update2_valid_q;
    reg         forward2_q;
    reg  [5:0]  word2_q;
    reg         half2_q;
    reg         clear2_q;
    reg  [31:0] value2_q;
    reg  [3:0]  select_q;
    reg  [31:0] fwd_q;
    reg         write_q;
    reg         forward3_q;
    reg  [5:0]  waddr_q;
    reg         half3_q;
    reg  [1:0]  mask_q;
    reg  [31:0] sum_q;
    reg         forward_w1_q;
    reg  [6:0]  neuron_w1_q;
    reg  [31:0] sum_w1_q;

    // BK0: read address
    reg         update0_valid_q;
    reg         read0_q;
    reg  [5:0]  word0_q;
    reg         half0_q;
    reg  [31:0] value0_q;

    clock_gate u_gate_stage0 (
        .clk     (clk),
        .enable  (update_valid | port_read),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gclk_stage0)
    );

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            update0_valid_q <= 1'b0;
            read0_q         <= 1'b0;
        end else begin
            update0_valid_q <= update_valid;
            read0_q         <= update_valid | port_read;
        end
    end

    always @(posedge gclk_stage0) begin
        word0_q  <= port_read ? port_word : update_word;
        half0_q  <= update_half;
        value0_q <= update_value;
    end

    bank_ram u_ram (
        .clk           (clk),
        .rst_n_sync    (rst_n_sync),
        .scan_en       (scan_en),
        .read_enable   (read0_q),
        .read_address  (word0_q),
        .read_data     (macro_rdata),
        .write_enable  (write_q),
        .write_address (waddr_q),
        .write_data    ({sum_q, sum_q}),
        .write_mask    ({{32{mask_q[1]}}, {32{mask_q[0]}}})
    );

    // BK1: word read
    reg         update1_valid_q;
    reg         read1_q;
    reg  [5:0]  word1_q;
    reg         half1_q;
    reg  [31:0] value1_q;
    reg  [63:0] rdata_q;

    clock_gate u_gate_stage1 (
        .clk     (clk),
        .enable  (update0_valid_q),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gclk_stage1)
    );

    clock_gate u_gate_read (
        .clk     (clk),
        .enable  (read1_q),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gclk_read)
    );

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            update1_valid_q <= 1'b0;
            read1_q         <= 1'b0;
        end else begin
            update1_valid_q <= update0_valid_q;
            read1_q         <= read0_q;
        end
    end

    always @(posedge gclk_stage1) begin
        word1_q  <= word0_q;
        half1_q  <= half0_q;
        value1_q <= value0_q;
    end

    always @(posedge gclk_read) begin
        rdata_q <= macro_rdata;
    end

    // forwarding selects for BK2
    // The sum of the update two ahead is in BK3 now and in W1 at the add,
    // and that of the update three ahead in W1 now and gone at the add, so
    // either is copied into the forward register a cycle early.
    wire [6:0]  neuron1;
    wire        hit_bk2;
    wire        hit_bk3;
    wire        hit_w1;
    wire [3:0]  select_next;
    wire        port_inject;

    assign neuron1 = {word1_q, half1_q};
    assign hit_bk2 = update2_valid_q & forward2_q & ({word2_q, half2_q} == neuron1);
    assign hit_bk3 = write_q & forward3_q & ({waddr_q, half3_q} == neuron1);
    assign hit_w1  = forward_w1_q & (neuron_w1_q == neuron1);

    assign select_next[SEL_LOOP] = hit_bk2;
    assign select_next[SEL_FWD]  = ~hit_bk2 & (hit_bk3 | hit_w1);
    assign select_next[SEL_LOW]  = ~hit_bk2 & ~hit_bk3 & ~hit_w1 & ~half1_q;
    assign select_next[SEL_HIGH] = ~hit_bk2 & ~hit_bk3 & ~hit_w1 & half1_q;

    // Ring writes and clear enter at BK2 as an add to a forwarded zero.
    assign port_inject = port_write | port_clear;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            update2_valid_q <= 1'b0;
            forward2_q      <= 1'b0;
        end else begin
            update2_valid_q <= update1_valid_q | port_inject;
            forward2_q      <= ~port_clear;
        end
    end

    always @(posedge clk) begin
        if (port_inject) begin
            word2_q  <= port_word;
            half2_q  <= port_half;
            clear2_q <= port_clear;
            value2_q <= port_clear ? 32'd0 : port_wdata;
            select_q <= 4'b0010;
            fwd_q    <= 32'd0;
        end else begin
            word2_q  <= word1_q;
            half2_q  <= half1_q;
            clear2_q <= 1'b0;
            value2_q <= value1_q;
            select_q <= select_next;
            fwd_q    <= hit_bk3 ? sum_q : sum_w1_q;
        end
    end

    // BK2: add with forwarding
    // The loop from BK3 has an adder of its own, so that it is an adder and
    // a 2:1 mux, and the other sources share the second adder.
    wire [31:0] base;
    wire [31:0] sum_loop;
    wire [31:0] sum_other;
    wire [31:0] sum_next;

    assign base = ({32{select_q[SEL_FWD]}}  & fwd_q) |
                  ({32{select_q[SEL_LOW]}}  & rdata_q[31:0]) |
                  ({32{select_q[SEL_HIGH]}} & rdata_q[63:32]);

    assign sum_loop  = sum_q + value2_q;
    assign sum_other = base + value2_q;
    assign sum_next  = select_q[SEL_LOOP] ? sum_loop : sum_other;

    // BK3: write back
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            write_q    <= 1'b0;
            forward3_q <= 1'b0;
        end else begin
            write_q    <= update2_valid_q;
            forward3_q <= update2_valid_q & forward2_q;
        end
    end

    always @(posedge clk) begin
        waddr_q <= word2_q;
        half3_q <= half2_q;
        mask_q  <= {half2_q | clear2_q, ~half2_q | clear2_q};
        sum_q   <= sum_next;
    end

    // write-behind copy W1
    always @(posedge clk) begin
        if (!rst_n_sync)
            forward_w1_q <= 1'b0;
        else
            forward_w1_q <= write_q & forward3_q;
    end

    always @(posedge clk) begin
        neuron_w1_q <= {waddr_q, half3_q};
        sum_w1_q    <= sum_q;
    end

    assign read_data = rdata_q;
    assign busy      = update0_valid_q | update1_valid_q | update2_valid_q | write_q;

endmodule
