// Row lookup (LK0 to LK3)
//
// A spike taken from the event FIFO reads its axon's entry in LK0, the
// macro's output is registered at the end of LK1, and LK2 selects the entry
// and registers it. LK3 decodes the entry into a row of words and writes it
// to a six-entry row queue for the fetch. A credit counter covers the lookup
// stages and the queue, so a spike is taken only when its row is sure to find
// room. Rows of length 0 are dropped when decoded. Ring accesses use the same
// macro registers while the core is held.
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
    output wire        row_single,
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

    localparam QUEUE_DEPTH = 6;

    // credits for the lookup stages and the row queue
    // A credit freed by the fetch in this cycle is used only in the next, so
    // that lq_stall_q stays off the pop path. One credit more than the round
    // trip keeps a row a cycle going.
    reg  [2:0] credit_q;
    wire       take;
    wire       drop;
    wire       push;

    assign take = row_take & row_valid;
    assign pop  = head_valid & ~head_end & ~hold & (credit_q != QUEUE_DEPTH);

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

    // LK2: entry register
    // The entry is registered after the macro and half select, because the
    // select and the decode with the queue write behind it do not fit in one
    // cycle. The credits cover this stage as well.
    wire [63:0] word;
    wire [31:0] entry;
    reg         lk3_valid_q;
    reg  [31:0] lk3_entry_q;
    reg  [7:0]  lk3_delta_q;
    wire        lk3_clk;

    assign word  = lk2_macro_q ? read_data[1] : read_data[0];
    assign entry = lk2_half_q ? word[63:32] : word[31:0];

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            lk3_valid_q <= 1'b0;
        end else begin
            lk3_valid_q <= lk2_valid_q;
        end
    end

    clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (lk2_valid_q),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (lk3_clk)
    );

    always @(posedge lk3_clk) begin
        lk3_entry_q <= entry;
        lk3_delta_q <= lk2_delta_q;
    end

    assign access_done      = lk2_access_q;
    assign access_read_data = word;

    // entry decode
    wire [10:0] length;
    wire [9:0]  length_less_one;
    wire [6:0]  last_word;
    wire [7:0]  last_mask;
    wire [2:0]  tail;
    wire        single;

    assign length          = lk3_entry_q[20:10];
    assign length_less_one = length[9:0] - 10'd1;
    assign last_word       = length[10] ? 7'd127 : length_less_one[9:3];
    assign single          = ~length[10] & (length_less_one[9:3] == 7'd0);
    assign tail            = length[10] ? 3'd0 : length[2:0];
    assign last_mask       = (tail == 3'd0) ? 8'hff : ((8'd1 << tail) - 8'd1);
    assign push            = lk3_valid_q & (length != 11'd0);
    assign drop            = lk3_valid_q & (length == 11'd0);

    // row queue
    // Both pointers are one-hot, so that the head is an AND-OR of the entries
    // and the fetch can load it in the same cycle as it takes it.
    reg  [44:0]            queue_q [0:QUEUE_DEPTH-1];
    reg  [QUEUE_DEPTH-1:0] queue_write_q;
    reg  [QUEUE_DEPTH-1:0] queue_read_q;
    reg  [2:0]             queue_count_q;
    wire [44:0]            queue_entry;
    reg  [44:0]            queue_head;

    assign queue_entry = {single, lk3_entry_q[9:0], last_word, last_mask, lk3_entry_q[24:21], lk3_entry_q[31:25], lk3_delta_q};

    genvar q;
    generate
        for (q = 0; q < QUEUE_DEPTH; q = q + 1) begin : g_queue
            always @(posedge clk) begin
                if (push && queue_write_q[q]) begin
                    queue_q[q] <= queue_entry;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            queue_write_q <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
            queue_read_q  <= {{(QUEUE_DEPTH-1){1'b0}}, 1'b1};
            queue_count_q <= 3'd0;
        end else begin
            if (push) begin
                queue_write_q <= {queue_write_q[QUEUE_DEPTH-2:0], queue_write_q[QUEUE_DEPTH-1]};
            end
            if (take) begin
                queue_read_q <= {queue_read_q[QUEUE_DEPTH-2:0], queue_read_q[QUEUE_DEPTH-1]};
            end
            queue_count_q <= queue_count_q + {2'd0, push} - {2'd0, take};
        end
    end

    integer h;

    always @(*) begin
        queue_head = 45'd0;
        for (h = 0; h < QUEUE_DEPTH; h = h + 1) begin
            queue_head = queue_head | (queue_q[h] & {45{queue_read_q[h]}});
        end
    end

    assign row_valid     = (queue_count_q != 3'd0);
    assign row_single    = queue_head[44];
    assign row_first     = queue_head[43:34];
    assign row_last_word = queue_head[33:27];
    assign row_last_mask = queue_head[26:19];
    assign row_exponent  = queue_head[18:15];
    assign row_base      = queue_head[14:8];
    assign row_delta     = queue_head[7:0];

endmodule
