// Unit testbench of the scatter-add against a behavioural model of the pre-activations
`timescale 1ps/1ps

module back_scatter_tb;

    localparam LANES = 8;

    reg                 clk;
    reg                 rst_n_sync;
    reg                 mu_valid;
    reg  [LANES-1:0]    mu_lane_valid;
    reg  [10*LANES-1:0] mu_target;
    reg  [32*LANES-1:0] mu_value;
    wire                lq_stall_q;
    wire                scatter_empty;
    reg                 bank_read;
    reg                 bank_write;
    reg                 bank_clear;
    reg  [LANES-1:0]    bank_select;
    reg  [5:0]          bank_word;
    reg                 bank_half;
    reg  [31:0]         bank_wdata;
    wire [64*LANES-1:0] bank_rdata;

    scatter_add #(.LANES(LANES)) dut (
        .clk           (clk),
        .rst_n_sync    (rst_n_sync),
        .scan_en       (1'b0),
        .mu_valid      (mu_valid),
        .mu_lane_valid (mu_lane_valid),
        .mu_target     (mu_target),
        .mu_value      (mu_value),
        .lq_stall_q    (lq_stall_q),
        .scatter_empty (scatter_empty),
        .bank_read     (bank_read),
        .bank_write    (bank_write),
        .bank_clear    (bank_clear),
        .bank_select   (bank_select),
        .bank_word     (bank_word),
        .bank_half     (bank_half),
        .bank_wdata    (bank_wdata),
        .bank_rdata    (bank_rdata)
    );

    initial clk = 1'b0;
    always #340 clk = ~clk;

    // model and counters
    reg [31:0] model [0:1023];
    integer    errors;
    integer    cycle;
    integer    accepted_updates;
    integer    bank_writes;
    integer    first_write;
    integer    last_write;
    integer    max_fill;
    integer    spare_used;
    reg        count_writes;
    reg        check_now;

    // producer state
    integer    mode;
    integer    offer_percent;
    integer    lane_percent;
    integer    words_left;
    integer    dense_base;
    integer    fixed_neuron;
    integer    fixed_bank;
    reg        holding;

    initial errors = 0;
    initial cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    // accepted words go into the model
    integer l;
    always @(posedge clk) begin
        if (rst_n_sync && mu_valid && !lq_stall_q) begin
            for (l = 0; l < LANES; l = l + 1) begin
                if (mu_lane_valid[l]) begin
                    model[mu_target[10*l +: 10]] = model[mu_target[10*l +: 10]] + mu_value[32*l +: 32];
                    accepted_updates = accepted_updates + 1;
                end
            end
        end
    end

    // per-bank monitors: writes, queue overflow and memory contents
    wire [LANES-1:0] bank_write_now;
    wire [LANES-1:0] lane_overflow;
    wire [LANES-1:0] lane_full;
    wire [LANES-1:0] lane_push;
    wire [2:0]       lane_fill [0:LANES-1];
    genvar gb;
    generate
        for (gb = 0; gb < LANES; gb = gb + 1) begin : g_monitor
            assign bank_write_now[gb] = dut.g_bank[gb].u_pipe.write_q & dut.g_bank[gb].u_pipe.forward3_q;
            assign lane_full[gb]      = dut.g_lane[gb].u_queue.valid_q[4];
            assign lane_push[gb]      = dut.g_lane[gb].u_queue.push;
            assign lane_fill[gb]      = dut.g_lane[gb].u_queue.valid_q[0] + dut.g_lane[gb].u_queue.valid_q[1] +
                                        dut.g_lane[gb].u_queue.valid_q[2] + dut.g_lane[gb].u_queue.valid_q[3] +
                                        dut.g_lane[gb].u_queue.valid_q[4];
            assign lane_overflow[gb]  = lane_full[gb] & lane_push[gb] &
                                        ~dut.g_lane[gb].u_queue.pop_head & ~dut.g_lane[gb].u_queue.pop_second;

            integer w;
            integer n;
            always @(posedge clk) begin
                if (check_now) begin
                    for (w = 0; w < 64; w = w + 1) begin
                        n = w * 16 + gb;
                        if (dut.g_bank[gb].u_pipe.u_ram.u_macro.mem[w][31:0] !== model[n]) begin
                            errors = errors + 1;
                            if (errors < 10)
                                $display("ERROR neuron %0d: bank holds %h, model %h", n, dut.g_bank[gb].u_pipe.u_ram.u_macro.mem[w][31:0], model[n]);
                        end
                        if (dut.g_bank[gb].u_pipe.u_ram.u_macro.mem[w][63:32] !== model[n + 8]) begin
                            errors = errors + 1;
                            if (errors < 10)
                                $display("ERROR neuron %0d: bank holds %h, model %h", n + 8, dut.g_bank[gb].u_pipe.u_ram.u_macro.mem[w][63:32], model[n + 8]);
                        end
                    end
                end
            end
        end
    endgenerate

    integer b;
    integer fill;
    always @(posedge clk) begin
        if (rst_n_sync) begin
            if (|lane_overflow) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: lane queue overflow %b", cycle, lane_overflow);
            end
            if (count_writes) begin
                for (b = 0; b < LANES; b = b + 1) begin
                    if (bank_write_now[b]) begin
                        bank_writes = bank_writes + 1;
                        if (first_write < 0)
                            first_write = cycle;
                        last_write = cycle;
                    end
                end
            end
            for (b = 0; b < LANES; b = b + 1) begin
                fill = lane_fill[b];
                if (fill > max_fill)
                    max_fill = fill;
                if (fill == 5)
                    spare_used = spare_used + 1;
            end
            if (scatter_empty && (lane_fill[0] != 0 || lane_fill[7] != 0)) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: scatter_empty with a lane queue holding entries", cycle);
            end
        end
    end

    // one word of lane updates for the current mode
    task automatic make_word;
        integer i;
        integer t;
        begin
            mu_lane_valid = 0;
            for (i = 0; i < LANES; i = i + 1) begin
                mu_lane_valid[i] = ($urandom % 100) < lane_percent;
                case (mode)
                    0: t = dense_base * 8 + i;
                    1: t = $urandom % 1024;
                    2: t = fixed_neuron;
                    3: t = (($urandom % 128) * 8) + fixed_bank;
                    4: t = (i == 0) ? fixed_neuron : ($urandom % 1024);
                    5: t = (($urandom % 2) * 8) + fixed_bank + (($urandom % 2) * 16);
                    default: t = $urandom % 1024;
                endcase
                mu_target[10*i +: 10] = t[9:0];
                mu_value[32*i +: 32]  = $urandom;
            end
            dense_base = (dense_base + 1) % 128;
        end
    endtask

    // producer, following the stall rule: a word is held until it is taken
    always @(negedge clk) begin
        if (!rst_n_sync) begin
            mu_valid = 1'b0;
            holding  = 1'b0;
        end else begin
            if (holding && !lq_stall_q && mu_valid)
                holding = 1'b0;
            if (!holding) begin
                if (words_left > 0 && (($urandom % 100) < offer_percent)) begin
                    make_word();
                    mu_valid   = 1'b1;
                    holding    = 1'b1;
                    words_left = words_left - 1;
                end else begin
                    mu_valid      = 1'b0;
                    mu_lane_valid = {LANES{1'bx}};
                    mu_target     = {10*LANES{1'bx}};
                    mu_value      = {32*LANES{1'bx}};
                end
            end
        end
    end

    task automatic wait_idle;
        begin
            while (words_left > 0 || holding)
                @(posedge clk);
            @(negedge clk);
            while (!scatter_empty || mu_valid)
                @(negedge clk);
        end
    endtask

    // compare every bank word with the model as soon as scatter_empty rises
    task automatic check_banks;
        begin
            check_now = 1'b1;
            @(posedge clk);
            #1;
            check_now = 1'b0;
        end
    endtask

    task automatic run_phase(input integer phase_mode, input integer words, input integer offer, input integer lanes,
                             input [8*24-1:0] name, input integer report);
        integer start_updates;
        real    rate;
        begin
            mode          = phase_mode;
            offer_percent = offer;
            lane_percent  = lanes;
            fixed_neuron  = $urandom % 1024;
            fixed_bank    = $urandom % 8;
            start_updates = accepted_updates;
            bank_writes   = 0;
            first_write   = -1;
            last_write    = -1;
            count_writes  = 1'b1;
            @(negedge clk);
            words_left = words;
            wait_idle();
            count_writes = 1'b0;
            check_banks();
            if (bank_writes != accepted_updates - start_updates) begin
                errors = errors + 1;
                $display("ERROR %0s: %0d updates taken, %0d bank writes", name, accepted_updates - start_updates, bank_writes);
            end
            rate = bank_writes * 1.0 / (last_write - first_write + 1);
            $display("phase %0s: %0d updates, %0d cycles first to last write, %0.3f updates a cycle",
                     name, bank_writes, last_write - first_write + 1, rate);
            if (report == 1)
                $display("FIGURE dense_updates_per_cycle %0.3f", rate);
            if (report == 2)
                $display("FIGURE random_updates_per_cycle %0.3f", rate);
        end
    endtask

    integer k;
    integer w;
    integer n;
    integer value;
    initial begin
        rst_n_sync    = 1'b0;
        mu_valid      = 1'b0;
        bank_read     = 1'b0;
        bank_write    = 1'b0;
        bank_clear    = 1'b0;
        bank_select   = 0;
        bank_word     = 0;
        bank_half     = 0;
        bank_wdata    = 0;
        words_left    = 0;
        dense_base    = 0;
        check_now     = 1'b0;
        count_writes  = 1'b0;
        accepted_updates = 0;
        max_fill      = 0;
        spare_used    = 0;
        for (k = 0; k < 1024; k = k + 1)
            model[k] = 0;
        repeat (5) @(posedge clk);
        #1;
        rst_n_sync = 1'b1;
        if (lq_stall_q !== 1'b0 || scatter_empty !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR lq_stall_q or scatter_empty unknown or wrong after reset");
        end
        if (dut.g_bank[0].u_pipe.write_q !== 1'b0 || dut.g_bank[7].u_pipe.write_q !== 1'b0 ||
            dut.g_bank[0].u_pipe.read0_q !== 1'b0 || dut.g_bank[7].u_pipe.read0_q !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR a bank enable is unknown after reset");
        end

        // clear every word through the port
        for (w = 0; w < 64; w = w + 1) begin
            @(negedge clk);
            bank_clear  = 1'b1;
            bank_select = 8'hff;
            bank_word   = w;
        end
        @(negedge clk);
        bank_clear = 1'b0;
        repeat (6) @(negedge clk);
        check_banks();

        // ring writes of single neurons through the port
        for (k = 0; k < 64; k = k + 1) begin
            n     = $urandom % 1024;
            value = $urandom;
            @(negedge clk);
            bank_write  = 1'b1;
            bank_select = 8'h01 << n[2:0];
            bank_word   = n[9:4];
            bank_half   = n[3];
            bank_wdata  = value;
            model[n]    = value;
            @(negedge clk);
            bank_write = 1'b0;
        end
        repeat (6) @(negedge clk);
        check_banks();

        run_phase(0, 2000, 100, 100, "dense", 1);
        run_phase(1, 2000, 100, 100, "random", 2);
        run_phase(2, 300, 100, 100, "one neuron", 0);
        run_phase(3, 300, 100, 100, "one bank", 0);
        run_phase(4, 500, 100, 100, "lane 0 one neuron", 0);
        run_phase(5, 500, 100, 100, "four neurons one bank", 0);
        run_phase(1, 3000, 60, 70, "random with gaps", 0);
        for (k = 0; k < 6; k = k + 1)
            run_phase(k, 400, 30 + 10 * k, 50 + 10 * k, "mixed", 0);

        // ring reads through the port
        for (k = 0; k < 32; k = k + 1) begin
            n = $urandom % 1024;
            @(negedge clk);
            bank_read   = 1'b1;
            bank_select = 8'h01 << n[2:0];
            bank_word   = n[9:4];
            @(negedge clk);
            bank_read = 1'b0;
            repeat (2) @(negedge clk);
            if (bank_rdata[64*n[2:0] + 32*n[3] +: 32] !== model[n]) begin
                errors = errors + 1;
                $display("ERROR port read of neuron %0d: %h, model %h", n, bank_rdata[64*n[2:0] + 32*n[3] +: 32], model[n]);
            end
        end

        $display("largest lane occupancy %0d, lane-cycles with the spare entry in use %0d", max_fill, spare_used);
        if (max_fill != 5) begin
            errors = errors + 1;
            $display("ERROR the spare entry was never used");
        end
        $display("FIGURE lanes %0d", LANES);
        if (errors == 0)
            $display("PASS back_scatter_tb");
        else
            $display("FAIL back_scatter_tb: %0d errors", errors);
        $finish;
    end

endmodule
