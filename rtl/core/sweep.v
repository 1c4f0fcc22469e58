// End-of-timestep sweep, ring accesses to the banks and last-sent memory, and clear
//
// The sweep takes eight neurons a group: one half word of every bank and one
// last-sent word, requantized in one stage and compared in the next. A group
// is issued at most every second cycle, because the last-sent memory has a
// single port and each group reads it and then writes it back three cycles
// later. Issue also waits until the output FIFO has room for four flits of
// every group in flight, so no stage after the issue ever stalls. The emit
// stage packs the events of the lower four neurons and then the upper four,
// two events a flit, so a group leaves as at most four flits.
// Ring accesses and the clear use the same bank port and memory port while
// the core is idle.
module sweep #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n_sync,
    input  wire                scan_en,
    input  wire                sweep_start,
    output wire                sweep_busy,
    output wire                sweep_done,
    input  wire [7:0]          threshold,
    input  wire [4:0]          shift,
    input  wire                acc_valid,
    input  wire                acc_write,
    input  wire                acc_clear,
    input  wire                acc_target,
    input  wire [9:0]          acc_addr,
    input  wire [63:0]         acc_wdata,
    output wire                acc_done,
    output wire [63:0]         acc_rdata,
    output wire                clear_busy,
    output wire                bank_read,
    output wire                bank_write,
    output wire                bank_clear,
    output wire [LANES-1:0]    bank_select,
    output wire [5:0]          bank_word,
    output wire                bank_half,
    output wire [31:0]         bank_wdata,
    input  wire [64*LANES-1:0] bank_rdata,
    input  wire [4:0]          fifo_count,
    output wire                push0,
    output wire [38:0]         push0_flit,
    output wire                push1,
    output wire [38:0]         push1_flit
);

    // sweep control
    reg        active_q;
    reg        end_q;
    reg        done_q;
    reg  [7:0] next_group_q;
    reg  [7:0] threshold_q;
    reg  [4:0] shift_q;
    reg  [30:0] saturate_mask_q;

    // pipeline from issue to compare
    reg        issue_q;
    reg        read_q;
    reg        out_q;
    reg        level_q;
    reg        compare_q;
    reg  [6:0] issue_group_q;
    reg  [6:0] read_group_q;
    reg  [6:0] out_group_q;
    reg  [6:0] level_group_q;
    reg  [6:0] compare_group_q;
    reg  [55:0] level_value_q;

    // emit stage and push registers
    reg        emit_valid_q;
    reg        emit_phase_q;
    reg  [7:0] emit_flags_q;
    reg  [63:0] emit_delta_q;
    reg  [6:0] emit_group_q;
    reg        push0_q;
    reg        push1_q;
    reg  [38:0] push0_flit_q;
    reg  [38:0] push1_flit_q;

    // bank port
    reg              port_read_q;
    reg              port_write_q;
    reg              port_clear_q;
    reg  [LANES-1:0] port_select_q;
    reg  [5:0]       port_word_q;
    reg              port_half_q;
    reg  [31:0]      port_wdata_q;

    // last-sent memory port
    reg         ls_enable_q;
    reg         ls_write_q;
    reg  [6:0]  ls_address_q;
    reg  [63:0] ls_wdata_q;
    reg         ls_out_q;
    reg  [63:0] ls_rdata_q;
    wire [63:0] ls_macro_rdata;
    wire        gclk_ls_rdata;
    wire        gclk_level;

    // ring access
    reg         acc_busy_q;
    reg  [7:0]  acc_step_q;
    reg         acc_write_q;
    reg         acc_clear_q;
    reg         acc_target_q;
    reg  [9:0]  acc_addr_q;
    reg  [63:0] acc_wdata_q;
    reg         acc_done_q;
    reg  [63:0] acc_rdata_q;

    // issue decision
    // The FIFO must hold four flits for the new group and for each group
    // behind the issue, plus what the emit stage and the push registers
    // still have to write.
    wire       pipe_empty;
    wire       last_issued;
    wire [1:0] lower_flits;
    wire [1:0] upper_flits;
    wire [2:0] emit_pending;
    wire [5:0] reserved;
    wire       room;
    wire       issue;
    wire       end_push;

    wire lower_three;
    wire upper_three;

    assign lower_three = (emit_flags_q[0] & emit_flags_q[1] & (emit_flags_q[2] | emit_flags_q[3])) |
                         (emit_flags_q[2] & emit_flags_q[3] & (emit_flags_q[0] | emit_flags_q[1]));
    assign upper_three = (emit_flags_q[4] & emit_flags_q[5] & (emit_flags_q[6] | emit_flags_q[7])) |
                         (emit_flags_q[6] & emit_flags_q[7] & (emit_flags_q[4] | emit_flags_q[5]));
    assign lower_flits = {lower_three, ~lower_three & (|emit_flags_q[3:0])};
    assign upper_flits = {upper_three, ~upper_three & (|emit_flags_q[7:4])};
    assign emit_pending = ~emit_valid_q ? 3'd0 :
                          emit_phase_q  ? {1'b0, upper_flits} :
                                          ({1'b0, lower_flits} + {1'b0, upper_flits});
    assign reserved     = {1'b0, fifo_count} + {5'd0, push0_q} + {5'd0, push1_q} + {3'b000, emit_pending} +
                          {3'b000, read_q, 2'b00} + {3'b000, out_q, 2'b00} +
                          {3'b000, level_q, 2'b00} + {3'b000, compare_q, 2'b00};
    assign room         = reserved <= 6'd12;
    assign pipe_empty   = ~issue_q & ~read_q & ~out_q & ~level_q & ~compare_q & ~emit_valid_q &
                          ~push0_q & ~end_q;
    assign last_issued  = next_group_q[7];
    assign issue        = active_q & ~last_issued & ~issue_q & ~out_q & room;
    assign end_push     = active_q & last_issued & pipe_empty & ~fifo_count[4];

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            active_q     <= 1'b0;
            end_q        <= 1'b0;
            done_q       <= 1'b0;
            next_group_q <= 8'd0;
        end else begin
            end_q  <= end_push;
            done_q <= end_q;
            if (sweep_start) begin
                active_q     <= 1'b1;
                next_group_q <= 8'd0;
            end else begin
                if (end_push)
                    active_q <= 1'b0;
                if (issue)
                    next_group_q <= next_group_q + 8'd1;
            end
        end
    end

    // THRESHOLD and SHIFT are copied at the start, with the mask of the
    // bits that saturate the requantized value.
    genvar m;
    generate
        for (m = 0; m < 31; m = m + 1) begin : g_mask
            always @(posedge clk) begin
                if (sweep_start)
                    saturate_mask_q[m] <= (m >= shift + 7);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (sweep_start) begin
            threshold_q <= threshold;
            shift_q     <= shift;
        end
    end

    assign sweep_busy = active_q | end_q | done_q;
    assign sweep_done = done_q;

    // stage valids
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            issue_q   <= 1'b0;
            read_q    <= 1'b0;
            out_q     <= 1'b0;
            level_q   <= 1'b0;
            compare_q <= 1'b0;
        end else begin
            issue_q   <= issue;
            read_q    <= issue_q;
            out_q     <= read_q;
            level_q   <= out_q;
            compare_q <= level_q;
        end
    end

    always @(posedge clk) begin
        issue_group_q   <= next_group_q[6:0];
        read_group_q    <= issue_group_q;
        out_group_q     <= read_group_q;
        level_group_q   <= out_group_q;
        compare_group_q <= level_group_q;
    end

    // requantize
    wire [55:0] level_next;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_level
            wire [31:0] pre;
            wire [37:0] extended;
            wire [6:0]  window;
            wire        saturate;

            assign pre      = level_group_q[0] ? bank_rdata[64*j+32 +: 32] : bank_rdata[64*j +: 32];
            assign extended = {7'd0, pre[30:0]};
            assign window   = extended[{1'b0, shift_q} +: 7];
            assign saturate = |(pre[30:0] & saturate_mask_q);

            assign level_next[7*j +: 7] = pre[31] ? 7'd0 : (saturate ? 7'h7f : window);
        end
    endgenerate

    clock_gate u_gate_level (
        .clk     (clk),
        .enable  (level_q),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gclk_level)
    );

    always @(posedge gclk_level) begin
        level_value_q <= level_next;
    end

    // compare with the last value sent
    // Both bounds are formed beside the difference, so the compare follows
    // the level directly.
    wire [7:0]  flags_next;
    wire [63:0] delta_next;
    wire [63:0] last_sent_next;

    generate
        for (j = 0; j < 8; j = j + 1) begin : g_compare
            wire signed [9:0] level;
            wire signed [9:0] last_sent;
            wire signed [9:0] limit;
            wire signed [9:0] upper;
            wire signed [9:0] lower;
            wire signed [9:0] diff;
            wire              emit;
            wire              clamp;
            wire        [7:0] last_sent_plus;

            assign level     = {3'b000, level_value_q[7*j +: 7]};
            assign last_sent = {{2{ls_rdata_q[8*j+7]}}, ls_rdata_q[8*j +: 8]};
            assign limit     = {2'b00, threshold_q};
            assign upper     = last_sent + limit;
            assign lower     = last_sent - limit;
            assign diff      = level - last_sent;
            assign emit      = (level > upper) | (level < lower);

            // diff is never below -127, so only the upper clamp applies
            assign clamp          = ~diff[9] & (diff[8] | diff[7]);
            assign last_sent_plus = ls_rdata_q[8*j +: 8] + 8'd127;

            assign flags_next[j]            = emit;
            assign delta_next[8*j +: 8]     = clamp ? 8'h7f : diff[7:0];
            assign last_sent_next[8*j +: 8] = ~emit ? ls_rdata_q[8*j +: 8] :
                                              clamp ? last_sent_plus : {1'b0, level_value_q[7*j +: 7]};
        end
    endgenerate

    // emit stage
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            emit_valid_q <= 1'b0;
            emit_phase_q <= 1'b0;
        end else if (compare_q) begin
            emit_valid_q <= 1'b1;
            emit_phase_q <= 1'b0;
        end else if (emit_valid_q) begin
            emit_valid_q <= ~emit_phase_q;
            emit_phase_q <= ~emit_phase_q;
        end
    end

    always @(posedge clk) begin
        if (compare_q) begin
            emit_flags_q <= flags_next;
            emit_delta_q <= delta_next;
            emit_group_q <= compare_group_q;
        end
    end

    // pack four neurons into two flits
    wire [3:0]  pack_flags;
    wire [31:0] pack_delta;
    wire [18:0] pack_event [0:3];
    wire [1:0]  pack_position [0:3];
    wire [18:0] pack_slot [0:3];

    assign pack_flags = emit_phase_q ? emit_flags_q[7:4] : emit_flags_q[3:0];
    assign pack_delta = emit_phase_q ? emit_delta_q[63:32] : emit_delta_q[31:0];

    assign pack_position[0] = 2'd0;
    assign pack_position[1] = {1'b0, pack_flags[0]};
    assign pack_position[2] = {1'b0, pack_flags[0]} + {1'b0, pack_flags[1]};
    assign pack_position[3] = {1'b0, pack_flags[0]} + {1'b0, pack_flags[1]} + {1'b0, pack_flags[2]};

    genvar s;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_event
            localparam [1:0] INDEX = j;
            assign pack_event[j] = {pack_flags[j], emit_group_q, emit_phase_q, INDEX, pack_delta[8*j +: 8]};
        end
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            assign pack_slot[s] = ({19{pack_flags[0] & (pack_position[0] == s)}} & pack_event[0]) |
                                  ({19{pack_flags[1] & (pack_position[1] == s)}} & pack_event[1]) |
                                  ({19{pack_flags[2] & (pack_position[2] == s)}} & pack_event[2]) |
                                  ({19{pack_flags[3] & (pack_position[3] == s)}} & pack_event[3]);
        end
    endgenerate

    // The end flit goes out alone once the last group has been written.
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            push0_q <= 1'b0;
            push1_q <= 1'b0;
        end else begin
            push0_q <= (emit_valid_q & (|pack_flags)) | end_push;
            push1_q <= emit_valid_q & pack_slot[2][18];
        end
    end

    always @(posedge clk) begin
        push0_flit_q <= end_push ? {1'b1, 19'd0, 1'b1, 18'd0} : {1'b0, pack_slot[1], pack_slot[0]};
        push1_flit_q <= {1'b0, pack_slot[3], pack_slot[2]};
    end

    assign push0      = push0_q;
    assign push0_flit = push0_flit_q;
    assign push1      = push1_q;
    assign push1_flit = push1_flit_q;

    // ring access sequence
    // Steps count from the cycle after acc_valid. Reads and writes of one
    // location are issued in step 0, and the clear writes one last-sent word
    // a step and, in the first 64 steps, one word of every bank.
    wire       acc_bank;
    wire [7:0] acc_last_step;
    wire       acc_issue;
    wire       acc_finish;

    assign acc_bank      = ~acc_target_q & ~acc_clear_q;
    assign acc_last_step = acc_clear_q ? 8'd128 :
                           acc_bank    ? (acc_write_q ? 8'd3 : 8'd4) :
                                         (acc_write_q ? 8'd1 : 8'd3);
    assign acc_issue     = acc_busy_q & (acc_step_q == 8'd0);
    assign acc_finish    = acc_busy_q & (acc_step_q == acc_last_step);

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            acc_busy_q   <= 1'b0;
            acc_step_q   <= 8'd0;
            acc_write_q  <= 1'b0;
            acc_clear_q  <= 1'b0;
            acc_target_q <= 1'b0;
            acc_done_q   <= 1'b0;
        end else begin
            acc_done_q <= acc_finish;
            if (acc_valid) begin
                acc_busy_q   <= 1'b1;
                acc_step_q   <= 8'd0;
                acc_write_q  <= acc_write;
                acc_clear_q  <= acc_clear;
                acc_target_q <= acc_target;
            end else if (acc_finish) begin
                acc_busy_q <= 1'b0;
            end else if (acc_busy_q) begin
                acc_step_q <= acc_step_q + 8'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (acc_valid) begin
            acc_addr_q  <= acc_addr;
            acc_wdata_q <= acc_wdata;
        end
    end

    wire [63:0] acc_bank_word;
    wire [31:0] acc_bank_half;

    assign acc_bank_word = bank_rdata[64*acc_addr_q[2:0] +: 64];
    assign acc_bank_half = acc_addr_q[3] ? acc_bank_word[63:32] : acc_bank_word[31:0];

    always @(posedge clk) begin
        if (acc_finish & ~acc_write_q & ~acc_clear_q)
            acc_rdata_q <= acc_target_q ? ls_rdata_q : {32'd0, acc_bank_half};
    end

    assign acc_done   = acc_done_q;
    assign acc_rdata  = acc_rdata_q;
    assign clear_busy = acc_busy_q & acc_clear_q;

    // bank port registers
    wire acc_bank_issue;
    wire clear_bank;

    assign acc_bank_issue = acc_issue & acc_bank;
    assign clear_bank     = acc_busy_q & acc_clear_q & ~acc_step_q[7] & ~acc_step_q[6];

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            port_read_q  <= 1'b0;
            port_write_q <= 1'b0;
            port_clear_q <= 1'b0;
        end else begin
            port_read_q  <= issue | (acc_bank_issue & ~acc_write_q);
            port_write_q <= acc_bank_issue & acc_write_q;
            port_clear_q <= clear_bank;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            port_select_q <= {LANES{1'b1}};
            port_word_q   <= next_group_q[6:1];
            port_half_q   <= next_group_q[0];
        end else if (clear_bank) begin
            port_select_q <= {LANES{1'b1}};
            port_word_q   <= acc_step_q[5:0];
            port_half_q   <= 1'b0;
        end else begin
            port_select_q <= {{(LANES-1){1'b0}}, 1'b1} << acc_addr_q[2:0];
            port_word_q   <= acc_addr_q[9:4];
            port_half_q   <= acc_addr_q[3];
        end
        port_wdata_q <= acc_wdata_q[31:0];
    end

    assign bank_read   = port_read_q;
    assign bank_write  = port_write_q;
    assign bank_clear  = port_clear_q;
    assign bank_select = port_select_q;
    assign bank_word   = port_word_q;
    assign bank_half   = port_half_q;
    assign bank_wdata  = port_wdata_q;

    // last-sent port registers
    // A sweep read is loaded a cycle after the bank read, since its data is
    // needed a stage later, and the write-back of the same group comes from
    // the compare stage. The issue rule keeps them on alternate cycles.
    wire ls_acc_issue;
    wire ls_clear;

    assign ls_acc_issue = acc_issue & acc_target_q & ~acc_clear_q;
    assign ls_clear     = acc_busy_q & acc_clear_q & ~acc_step_q[7];

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            ls_enable_q <= 1'b0;
            ls_write_q  <= 1'b0;
            ls_out_q    <= 1'b0;
        end else begin
            ls_enable_q <= read_q | compare_q | ls_acc_issue | ls_clear;
            ls_write_q  <= compare_q | (ls_acc_issue & acc_write_q) | ls_clear;
            ls_out_q    <= ls_enable_q & ~ls_write_q;
        end
    end

    always @(posedge clk) begin
        if (compare_q) begin
            ls_address_q <= compare_group_q;
            ls_wdata_q   <= last_sent_next;
        end else if (read_q) begin
            ls_address_q <= read_group_q;
            ls_wdata_q   <= last_sent_next;
        end else if (ls_clear) begin
            ls_address_q <= acc_step_q[6:0];
            ls_wdata_q   <= 64'd0;
        end else begin
            ls_address_q <= acc_addr_q[6:0];
            ls_wdata_q   <= acc_wdata_q;
        end
    end

    last_sent_ram u_last_sent (
        .clk          (clk),
        .rst_n_sync   (rst_n_sync),
        .scan_en      (scan_en),
        .enable       (ls_enable_q),
        .write_enable (ls_write_q),
        .address      (ls_address_q),
        .write_data   (ls_wdata_q),
        .read_data    (ls_macro_rdata)
    );

    clock_gate u_gate_ls_rdata (
        .clk     (clk),
        .enable  (ls_out_q),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gclk_ls_rdata)
    );

    always @(posedge gclk_ls_rdata) begin
        ls_rdata_q <= ls_macro_rdata;
    end

endmodule
