// Synapse fetch (FA, FD)
//
// The fetch walks the current row one synapse word a cycle and loads the next
// row from the row queue in the cycle that issues the last word, so rows
// follow each other without a bubble. FA holds the macro inputs, and word
// address bits 9:8 select one of the four macros. The stage stalls in place
// on lq_stall_q, but the macro still reads in a stalled cycle and the word
// that was already on its way out is caught in its output register, so FD has
// a second entry (the skid) for the word that the register had to give up.
// The word leaves through a word register ahead of the target sums.
module synapse_fetch (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         scan_en,
    input  wire         lq_stall_q,

    input  wire         row_valid,
    input  wire         row_single,
    input  wire [9:0]   row_first,
    input  wire [6:0]   row_last_word,
    input  wire [7:0]   row_last_mask,
    input  wire [3:0]   row_exponent,
    input  wire [6:0]   row_base,
    input  wire [7:0]   row_delta,
    output wire         row_take,

    output wire         fd_valid,
    output wire [127:0] fd_word,
    output wire [7:0]   fd_mask,
    output wire         fd_first,
    output wire [6:0]   fd_base,
    output wire [3:0]   fd_exponent,
    output wire [7:0]   fd_delta,

    output wire         busy,

    input  wire         access_valid,
    input  wire         access_write,
    input  wire [9:0]   access_address,
    input  wire [127:0] access_write_data,
    output wire         access_done,
    output wire [127:0] access_read_data
);

    wire advance;

    assign advance = ~lq_stall_q;

    // current row
    reg        cur_valid_q;
    reg  [9:0] cur_address_q;
    reg  [6:0] cur_left_q;
    reg        cur_last_q;
    reg  [7:0] cur_mask_q;
    reg        cur_first_q;
    reg  [6:0] cur_base_q;
    reg  [3:0] cur_exponent_q;
    reg  [7:0] cur_delta_q;
    wire       issue;

    assign row_take = row_valid & (~cur_valid_q | (advance & cur_last_q));
    assign issue    = advance & cur_valid_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            cur_valid_q <= 1'b0;
        end else if (row_take) begin
            cur_valid_q <= 1'b1;
        end else if (issue && cur_last_q) begin
            cur_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (row_take) begin
            cur_address_q  <= row_first;
            cur_left_q     <= row_last_word;
            cur_last_q     <= row_single;
            cur_mask_q     <= row_last_mask;
            cur_first_q    <= 1'b1;
            cur_base_q     <= row_base;
            cur_exponent_q <= row_exponent;
            cur_delta_q    <= row_delta;
        end else if (issue) begin
            cur_address_q <= cur_address_q + 10'd1;
            cur_left_q    <= cur_left_q - 7'd1;
            cur_last_q    <= (cur_left_q == 7'd1);
            cur_first_q   <= 1'b0;
        end
    end

    // word fields carried along: mask, first, base, exponent, delta
    wire [27:0] cur_word_meta;

    assign cur_word_meta = {cur_last_q ? cur_mask_q : 8'hff, cur_first_q, cur_base_q, cur_exponent_q, cur_delta_q};

    // FA: macro inputs
    reg  [3:0]   ram_enable_q;
    reg          ram_write_q;
    reg  [7:0]   ram_address_q;
    reg  [127:0] ram_write_data_q;
    reg          fa_valid_q;
    reg          fa_access_q;
    reg  [1:0]   fa_macro_q;
    reg  [27:0]  fa_meta_q;
    wire [3:0]   cur_select;
    wire [3:0]   access_select;

    assign cur_select    = 4'b0001 << cur_address_q[9:8];
    assign access_select = 4'b0001 << access_address[9:8];

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            ram_enable_q <= 4'b0000;
            ram_write_q  <= 1'b0;
            fa_valid_q   <= 1'b0;
            fa_access_q  <= 1'b0;
        end else if (access_valid) begin
            ram_enable_q <= access_select;
            ram_write_q  <= access_write;
            fa_valid_q   <= 1'b0;
            fa_access_q  <= 1'b1;
        end else if (advance) begin
            ram_enable_q <= cur_valid_q ? cur_select : 4'b0000;
            ram_write_q  <= 1'b0;
            fa_valid_q   <= cur_valid_q;
            fa_access_q  <= 1'b0;
        end else begin
            ram_enable_q <= fa_valid_q ? ram_enable_q : 4'b0000;
            ram_write_q  <= 1'b0;
            fa_access_q  <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (access_valid) begin
            ram_address_q <= access_address[7:0];
            fa_macro_q    <= access_address[9:8];
        end else if (issue) begin
            ram_address_q <= cur_address_q[7:0];
            fa_macro_q    <= cur_address_q[9:8];
            fa_meta_q     <= cur_word_meta;
        end
    end

    wire write_data_clk;

    clock_gate u_write_data_gate (
        .clk     (clk),
        .enable  (access_valid),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (write_data_clk)
    );

    always @(posedge write_data_clk) begin
        ram_write_data_q <= access_write_data;
    end

    // macros and their output registers
    reg          out_valid_q;
    reg          out_access_q;
    reg          out_read_q;
    reg  [1:0]   out_macro_q;
    reg  [27:0]  out_meta_q;
    wire [127:0] read_data [0:3];

    genvar m;
    generate
        for (m = 0; m < 4; m = m + 1) begin : g_ram
            synapse_ram u_ram (
                .clk          (clk),
                .rst_n_sync   (rst_n_sync),
                .scan_en      (scan_en),
                .chip_enable  (ram_enable_q[m]),
                .write_enable (ram_write_q),
                .address      (ram_address_q),
                .write_data   (ram_write_data_q),
                .capture      ((out_valid_q | out_read_q) & (out_macro_q == m)),
                .read_data    (read_data[m])
            );
        end
    endgenerate

    // word on its way out of the macro
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            out_valid_q  <= 1'b0;
            out_access_q <= 1'b0;
            out_read_q   <= 1'b0;
        end else begin
            out_valid_q  <= advance & fa_valid_q;
            out_access_q <= fa_access_q;
            out_read_q   <= fa_access_q & ~ram_write_q;
        end
    end

    always @(posedge clk) begin
        if ((advance && fa_valid_q) || fa_access_q) begin
            out_macro_q <= fa_macro_q;
            out_meta_q  <= fa_meta_q;
        end
    end

    // FD: the word in an output register, and the skid entry
    reg          fd_valid_q;
    reg          fd_access_q;
    reg  [3:0]   fd_select_q;
    reg  [27:0]  fd_meta_q;
    reg          skid_valid_q;
    reg  [27:0]  skid_meta_q;
    reg  [127:0] skid_word_q;
    reg  [127:0] register_word;
    wire         skid_load;
    wire         skid_clk;

    integer r;

    always @(*) begin
        register_word = 128'd0;
        for (r = 0; r < 4; r = r + 1) begin
            register_word = register_word | (read_data[r] & {128{fd_select_q[r]}});
        end
    end

    assign skid_load     = ~advance & out_valid_q & fd_valid_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            fd_valid_q   <= 1'b0;
            fd_access_q  <= 1'b0;
            skid_valid_q <= 1'b0;
        end else begin
            fd_access_q <= out_access_q;
            if (advance) begin
                if (skid_valid_q) begin
                    skid_valid_q <= 1'b0;
                end else begin
                    fd_valid_q <= out_valid_q;
                end
            end else if (out_valid_q) begin
                fd_valid_q   <= 1'b1;
                skid_valid_q <= fd_valid_q;
            end
        end
    end

    always @(posedge clk) begin
        if (out_valid_q || out_access_q) begin
            fd_select_q <= 4'b0001 << out_macro_q;
            fd_meta_q  <= out_meta_q;
        end
        if (skid_load) begin
            skid_meta_q <= fd_meta_q;
        end
    end

    clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (skid_load),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_word_q <= register_word;
    end

    // word register
    // The selected word is registered once more, because the select of the
    // macro register and the skid entry does not fit ahead of the prefix sums.
    // The skid entry is older than the register entry, so it leaves first.
    wire         select_valid;
    wire [127:0] select_word;
    wire [27:0]  select_meta;
    reg          word_valid_q;
    reg  [127:0] word_q;
    reg  [27:0]  word_meta_q;
    wire         word_load;
    wire         word_clk;

    assign select_valid = skid_valid_q | fd_valid_q;
    assign select_word  = skid_valid_q ? skid_word_q : register_word;
    assign select_meta  = skid_valid_q ? skid_meta_q : fd_meta_q;
    assign word_load    = advance & select_valid;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            word_valid_q <= 1'b0;
        end else if (advance) begin
            word_valid_q <= select_valid;
        end
    end

    clock_gate u_word_gate (
        .clk     (clk),
        .enable  (word_load),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (word_clk)
    );

    always @(posedge word_clk) begin
        word_q      <= select_word;
        word_meta_q <= select_meta;
    end

    assign fd_valid    = word_valid_q;
    assign fd_word     = word_q;
    assign fd_mask     = word_meta_q[27:20];
    assign fd_first    = word_meta_q[19];
    assign fd_base     = word_meta_q[18:12];
    assign fd_exponent = word_meta_q[11:8];
    assign fd_delta    = word_meta_q[7:0];

    assign busy             = cur_valid_q | fa_valid_q | out_valid_q | fd_valid_q | skid_valid_q | word_valid_q;
    assign access_done      = fd_access_q;
    assign access_read_data = register_word;

endmodule
