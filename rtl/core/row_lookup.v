// Row lookup (LK0, LK1)
//
// A spike taken from the event FIFO reads its axon's entry in LK0, the
// macro's output is registered at the end of LK1, and the entry is decoded
// into a row of words and written to a four-entry row queue for the fetch.
// A credit counter covers the three lookup stages and the queue, so a spike
// is taken only when its row is sure to find room. Rows of length 0 are
// dropped when decoded. Ring accesses use the same macro registers while the
// core is held.
module row_lookup (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        scan_en,

    input  wire        head_valid,
    input  wire        head_end,
    input  wire [9:0]  head_axon,
    input  wire [7:0]  head_delta,
    output wire        pop,
    input  wire        hold,

    input  wire        row_take,
    output wire        row_valid,
    output wire [9:0]  row_first,
    output wire [6:0]  row_last_word,
    output wire [7:0]  row_last_mask,
    output wire [3:0]  row_exponent,
    output wire [6:0]  row_base,
    output wire [7:0]  row_delta,

    output wire        busy,

    input  wire        access_valid,
    input  wire        access_write,
    input  wire [8:0]  access_address,
    input  wire [63:0] access_write_data,
    output wire        access_done,
    output wire [63:0] access_read_data
);

    localparam QUEUE_DEPTH = 4;

    // credits for the lookup stages and the row queue
    reg  [2:0] credit_q;
    wire       take;
    wire       drop;
    wire       push;

    assign take = row_take & row_valid;
    assign pop  = head_valid & ~head_end & ~hold & ((credit_q != QUEUE_DEPTH) | take);

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            credit_q <= 3'd0;
        end else begin
            credit_q <= credit_q + {2'd0, pop} - {2'd0, take} - {2'd0, drop};
        end
    end

    assign busy = (credit_q != 3'd0);

    // LK0: macro inputs
    reg  [1:0]  ram_enable_q;
    reg         ram_write_q;
    reg  [7:0]  ram_address_q;
    reg  [63:0] ram_write_data_q;
    reg         lk0_valid_q;
    reg         lk0_access_q;
    reg         lk0_macro_q;
    reg         lk0_half_q;
    reg  [7:0]  lk0_delta_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            ram_enable_q <= 2'b00;
            ram_write_q  <= 1'b0;
            lk0_valid_q  <= 1'b0;
            lk0_access_q <= 1'b0;
        end else if (access_valid) begin
            ram_enable_q <= access_address[8] ? 2'b10 : 2'b01;
            ram_write_q  <= access_write;
            lk0_valid_q  <= 1'b0;
            lk0_access_q <= 1'b1;
        end else if (pop) begin
            ram_enable_q <= head_axon[9] ? 2'b10 : 2'b01;
            ram_write_q  <= 1'b0;
            lk0_valid_q  <= 1'b1;
            lk0_access_q <= 1'b0;
        end else begin
            ram_enable_q <= 2'b00;
            ram_write_q  <= 1'b0;
            lk0_valid_q  <= 1'b0;
            lk0_access_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access_valid) begin
            ram_address_q    <= access_address[7:0];
            ram_write_data_q <= access_write_data;
            lk0_macro_q      <= access_address[8];
        end else if (pop) begin
            ram_address_q <= head_axon[8:1];
            lk0_macro_q   <= head_axon[9];
            lk0_half_q    <= head_axon[0];
            lk0_delta_q   <= head_delta;
        end
    end

    // macros
    wire [63:0] read_data [0:1];

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_ram
            lookup_ram u_ram (
                .clk          (clk),
                .rst_n_sync   (rst_n_sync),
                .scan_en      (scan_en),
                .chip_enable  (ram_enable_q[m]),
                .write_enable (ram_write_q),
                .address      (ram_address_q),
                .write_data   (ram_write_data_q),
                .read_data    (read_data[m])
            );
        end
    endgenerate

    // LK1 and the registered output
    reg        lk1_valid_q;
    reg        lk1_access_q;
    reg        lk1_macro_q;
    reg        lk1_half_q;
    reg  [7:0] lk1_delta_q;
    reg        lk2_valid_q;
    reg        lk2_access_q;
    reg        lk2_macro_q;
    reg        lk2_half_q;
    reg  [7:0] lk2_delta_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            lk1_valid_q  <= 1'b0;
            lk1_access_q <= 1'b0;
            lk2_valid_q  <= 1'b0;
            lk2_access_q <= 1'b0;
        end else begin
            lk1_valid_q  <= lk0_valid_q;
            lk1_access_q <= lk0_access_q;
            lk2_valid_q  <= lk1_valid_q;
            lk2_access_q <= lk1_access_q;
        end
    end

    always @(posedge clk) begin
        lk1_macro_q <= lk0_macro_q;
        lk1_half_q  <= lk0_half_q;
        lk1_delta_q <= lk0_delta_q;
        lk2_macro_q <= lk1_macro_q;
        lk2_half_q  <= lk1_half_q;
        lk2_delta_q <= lk1_delta_q;
    end

    // entry decode
    wire [63:0] word;
    wire [31:0] entry;
    wire [10:0] length;
    wire [9:0]  length_less_one;
    wire [6:0]  last_word;
    wire [7:0]  last_mask;
    wire [2:0]  tail;

    assign word             = lk2_macro_q ? read_data[1] : read_data[0];
    assign entry            = lk2_half_q ? word[63:32] : word[31:0];
    assign length           = entry[20:10];
    assign length_less_one  = length[9:0] - 10'd1;
    assign last_word        = length[10] ? 7'd127 : length_less_one[9:3];
    assign tail             = length[10] ? 3'd0 : length[2:0];
    assign last_mask        = (tail == 3'd0) ? 8'hff : ((8'd1 << tail) - 8'd1);
    assign push             = lk2_valid_q & (length != 11'd0);
    assign drop             = lk2_valid_q & (length == 11'd0);

    assign access_done      = lk2_access_q;
    assign access_read_data = word;

    // row queue
    reg  [43:0] queue_q [0:QUEUE_DEPTH-1];
    reg  [1:0]  queue_write_q;
    reg  [1:0]  queue_read_q;
    reg  [2:0]  queue_count_q;
    wire [43:0] queue_entry;
    wire [43:0] queue_head;

    assign queue_entry = {entry[9:0], last_word, last_mask, entry[24:21], entry[31:25], lk2_delta_q};

    genvar q;
    generate
        for (q = 0; q < QUEUE_DEPTH; q = q + 1) begin : g_queue
            always @(posedge clk) begin
                if (push && queue_write_q == q) begin
                    queue_q[q] <= queue_entry;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            queue_write_q <= 2'd0;
            queue_read_q  <= 2'd0;
            queue_count_q <= 3'd0;
        end else begin
            queue_write_q <= queue_write_q + {1'b0, push};
            queue_read_q  <= queue_read_q + {1'b0, take};
            queue_count_q <= queue_count_q + {2'd0, push} - {2'd0, take};
        end
    end

    assign queue_head    = queue_q[queue_read_q];
    assign row_valid     = (queue_count_q != 3'd0);
    assign row_first     = queue_head[43:34];
    assign row_last_word = queue_head[33:27];
    assign row_last_mask = queue_head[26:19];
    assign row_exponent  = queue_head[18:15];
    assign row_base      = queue_head[14:8];
    assign row_delta     = queue_head[7:0];

endmodule
