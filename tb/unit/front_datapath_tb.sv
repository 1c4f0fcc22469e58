// Unit bench of the front units: event input to multiply lanes, with the sweep start
module front_datapath_tb;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic rst_n = 1'b0;
    int   cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // event input
    logic        event_in_valid = 1'b0;
    logic        event_in_ready;
    logic [63:0] event_in_data = 64'd0;
    logic        head_valid;
    logic        head_end;
    logic [9:0]  head_axon;
    logic [7:0]  head_delta;
    logic        spike_pop;
    logic        end_pop;
    logic        hold;

    event_input u_event_in (
        .clk (clk), .rst_n_sync (rst_n), .scan_en (1'b0),
        .event_in_valid (event_in_valid), .event_in_ready (event_in_ready), .event_in_data (event_in_data),
        .head_valid (head_valid), .head_end (head_end), .head_axon (head_axon), .head_delta (head_delta),
        .pop (spike_pop | end_pop)
    );

    // lookup
    logic        row_take;
    logic        row_valid;
    logic        row_single;
    logic [9:0]  row_first;
    logic [6:0]  row_last_word;
    logic [7:0]  row_last_mask;
    logic [3:0]  row_exponent;
    logic [6:0]  row_base;
    logic [7:0]  row_delta;
    logic        lookup_busy;
    logic        lookup_done;
    logic [63:0] lookup_rdata;

    row_lookup u_lookup (
        .clk (clk), .rst_n_sync (rst_n), .scan_en (1'b0),
        .head_valid (head_valid), .head_end (head_end), .head_axon (head_axon), .head_delta (head_delta),
        .pop (spike_pop), .hold (hold),
        .row_take (row_take), .row_valid (row_valid), .row_single (row_single), .row_first (row_first),
        .row_last_word (row_last_word), .row_last_mask (row_last_mask), .row_exponent (row_exponent),
        .row_base (row_base), .row_delta (row_delta), .busy (lookup_busy),
        .access_valid (1'b0), .access_write (1'b0), .access_address (9'd0), .access_write_data (64'd0),
        .access_done (lookup_done), .access_read_data (lookup_rdata)
    );

    // fetch
    logic         lq_stall_q = 1'b0;
    logic         fd_valid;
    logic [127:0] fd_word;
    logic [7:0]   fd_mask;
    logic         fd_first;
    logic [6:0]   fd_base;
    logic [3:0]   fd_exponent;
    logic [7:0]   fd_delta;
    logic         fetch_busy;
    logic         fetch_done;
    logic [127:0] fetch_rdata;

    synapse_fetch u_fetch (
        .clk (clk), .rst_n_sync (rst_n), .scan_en (1'b0), .lq_stall_q (lq_stall_q),
        .row_valid (row_valid), .row_single (row_single), .row_first (row_first), .row_last_word (row_last_word),
        .row_last_mask (row_last_mask),
        .row_exponent (row_exponent), .row_base (row_base), .row_delta (row_delta), .row_take (row_take),
        .fd_valid (fd_valid), .fd_word (fd_word), .fd_mask (fd_mask), .fd_first (fd_first), .fd_base (fd_base),
        .fd_exponent (fd_exponent), .fd_delta (fd_delta), .busy (fetch_busy),
        .access_valid (1'b0), .access_write (1'b0), .access_address (10'd0), .access_write_data (128'd0),
        .access_done (fetch_done), .access_read_data (fetch_rdata)
    );

    // target sums and multiply
    logic         tg_valid;
    logic [79:0]  tg_target;
    logic [127:0] tg_sum;
    logic [127:0] tg_carry;
    logic [7:0]   tg_mask;
    logic [3:0]   tg_exponent;
    logic         target_busy;

    target_sums u_target (
        .clk (clk), .rst_n_sync (rst_n), .scan_en (1'b0), .lq_stall_q (lq_stall_q),
        .fd_valid (fd_valid), .fd_word (fd_word), .fd_mask (fd_mask), .fd_first (fd_first), .fd_base (fd_base),
        .fd_exponent (fd_exponent), .fd_delta (fd_delta),
        .tg_valid (tg_valid), .tg_target (tg_target), .tg_sum (tg_sum), .tg_carry (tg_carry), .tg_mask (tg_mask),
        .tg_exponent (tg_exponent), .busy (target_busy)
    );

    logic         mu_valid;
    logic [7:0]   mu_lane_valid;
    logic [79:0]  mu_target;
    logic [255:0] mu_value;
    logic         multiply_busy;

    multiply_lanes u_multiply (
        .clk (clk), .rst_n_sync (rst_n), .scan_en (1'b0), .lq_stall_q (lq_stall_q),
        .tg_valid (tg_valid), .tg_target (tg_target), .tg_sum (tg_sum), .tg_carry (tg_carry), .tg_mask (tg_mask),
        .tg_exponent (tg_exponent),
        .mu_valid (mu_valid), .mu_lane_valid (mu_lane_valid), .mu_target (mu_target), .mu_value (mu_value),
        .busy (multiply_busy)
    );

    // control
    logic        sweep_start;
    logic        sweep_busy = 1'b0;
    logic        sweep_done = 1'b0;
    logic        scatter_empty;
    logic [7:0]  threshold;
    logic [4:0]  shift;
    logic        ring_ack;
    logic [1:0]  ring_result;
    logic [127:0] ring_rdata;
    logic        lk_acc_valid, lk_acc_write, sy_acc_valid, sy_acc_write;
    logic        acc_valid, acc_write, acc_clear, acc_target;
    logic [9:0]  acc_addr;
    logic [63:0] acc_wdata;

    core_control u_control (
        .clk (clk), .rst_n_sync (rst_n),
        .head_valid (head_valid), .head_end (head_end), .end_pop (end_pop), .hold (hold),
        .lookup_busy (lookup_busy), .fetch_busy (fetch_busy), .target_busy (target_busy),
        .multiply_busy (multiply_busy), .scatter_empty (scatter_empty),
        .sweep_start (sweep_start), .sweep_busy (sweep_busy), .sweep_done (sweep_done), .clear_busy (1'b0),
        .threshold (threshold), .shift (shift),
        .ring_request (1'b0), .ring_command (2'd0), .ring_target (3'd0), .ring_offset (10'd0),
        .ring_write_data (64'd0), .ring_acknowledge (ring_ack), .ring_result (ring_result), .ring_read_data (ring_rdata),
        .lookup_access_valid (lk_acc_valid), .lookup_access_write (lk_acc_write), .lookup_access_done (lookup_done),
        .lookup_read_data (lookup_rdata), .synapse_access_valid (sy_acc_valid), .synapse_access_write (sy_acc_write),
        .synapse_access_done (fetch_done), .synapse_read_data (fetch_rdata),
        .acc_valid (acc_valid), .acc_write (acc_write), .acc_clear (acc_clear), .acc_target (acc_target),
        .acc_addr (acc_addr), .acc_wdata (acc_wdata), .acc_done (1'b0), .acc_rdata (64'd0)
    );

    // memories of the reference
    logic [31:0]  lookup_entry [0:1023];
    logic [127:0] synapse_word [0:1023];

    task automatic load_memories();
        for (int w = 0; w < 256; w++) begin
            u_lookup.g_ram[0].u_ram.u_macro.mem[w] = {lookup_entry[2*w+1], lookup_entry[2*w]};
            u_lookup.g_ram[1].u_ram.u_macro.mem[w] = {lookup_entry[512+2*w+1], lookup_entry[512+2*w]};
            u_fetch.g_ram[0].u_ram.u_macro.mem[w] = synapse_word[w];
            u_fetch.g_ram[1].u_ram.u_macro.mem[w] = synapse_word[256+w];
            u_fetch.g_ram[2].u_ram.u_macro.mem[w] = synapse_word[512+w];
            u_fetch.g_ram[3].u_ram.u_macro.mem[w] = synapse_word[768+w];
        end
    endtask

    // expected words
    typedef struct {
        logic [7:0]   mask;
        logic [79:0]  target;
        logic [255:0] value;
    } word_t;

    word_t expected [$];
    int    spikes_sent = 0;
    int    bad = 0;

    task automatic expect_spike(input logic [9:0] axon, input logic [7:0] delta);
        logic [31:0] entry;
        int          length;
        int          target;
        word_t       w;
        entry  = lookup_entry[axon];
        length = entry[20:10];
        if (length > 1024) length = 1024;
        target = entry[31:25] * 8;
        for (int i = 0; i < length; i++) begin
            logic [127:0] word;
            logic [15:0]  syn;
            logic signed [15:0] product;
            logic [31:0]  value;
            if (i % 8 == 0) begin
                w.mask = 8'd0;
                w.target = '0;
                w.value = '0;
            end
            word    = synapse_word[(entry[9:0] + i / 8) % 1024];
            syn     = word[16*(i%8) +: 16];
            target  = (target + syn[15:8]) % 1024;
            product = $signed(delta) * $signed(syn[7:0]);
            value   = {{16{product[15]}}, product} << entry[24:21];
            w.mask[i%8] = 1'b1;
            w.target[10*(i%8) +: 10] = target[9:0];
            w.value[32*(i%8) +: 32] = value;
            pre_expected[target] = pre_expected[target] + value;
            if (i % 8 == 7 || i == length - 1) expected.push_back(w);
        end
    endtask

    // scatter-add stand-in: accepts a word, writes its lanes six cycles later
    int  pending [$];
    int  last_write = -1;
    int  words_taken = 0;
    int  first_word_cycle = -1;
    int  last_word_cycle = -1;
    logic [31:0] pre [0:1023];
    logic [31:0] pre_expected [0:1023];
    typedef struct { int due; logic [9:0] target; logic [31:0] value; } update_t;
    update_t updates [$];

    assign scatter_empty = (updates.size() == 0);

    always @(posedge clk) begin
        while (updates.size() > 0 && updates[0].due <= cycle) begin
            pre[updates[0].target] = pre[updates[0].target] + updates[0].value;
            last_write = cycle;
            void'(updates.pop_front());
        end
        if (mu_valid && !lq_stall_q) begin
            word_t  w;
            words_taken++;
            if (first_word_cycle < 0) first_word_cycle = cycle;
            last_word_cycle = cycle;
            if (expected.size() == 0) begin
                $display("ERROR cycle %0d: word with none expected", cycle);
                bad++;
            end else begin
                w = expected.pop_front();
                if (w.mask !== mu_lane_valid) begin
                    $display("ERROR cycle %0d: lane mask %h, expected %h", cycle, mu_lane_valid, w.mask);
                    bad++;
                end
                for (int i = 0; i < 8; i++) begin
                    if (w.mask[i] && (w.target[10*i +: 10] !== mu_target[10*i +: 10] || w.value[32*i +: 32] !== mu_value[32*i +: 32])) begin
                        $display("ERROR cycle %0d: lane %0d target %0d value %h, expected %0d %h", cycle, i,
                                 mu_target[10*i +: 10], mu_value[32*i +: 32], w.target[10*i +: 10], w.value[32*i +: 32]);
                        bad++;
                    end
                end
            end
            for (int i = 0; i < 8; i++) begin
                if (mu_lane_valid[i]) begin
                    update_t u;
                    u.due = cycle + 6;
                    u.target = mu_target[10*i +: 10];
                    u.value = mu_value[32*i +: 32];
                    updates.push_back(u);
                end
            end
        end
    end

    // sweep stand-in and the drain check
    int sweep_starts = 0;
    int sweep_start_cycle = -1;

    always @(posedge clk) begin
        sweep_done <= 1'b0;
        if (sweep_start) begin
            sweep_starts++;
            sweep_start_cycle = cycle;
            if (updates.size() != 0 || last_write >= cycle || mu_valid || expected.size() != 0) begin
                $display("ERROR cycle %0d: sweep started with updates in flight (last write %0d, queued %0d, expected words %0d)",
                         cycle, last_write, updates.size(), expected.size());
                bad++;
            end
            sweep_busy <= 1'b1;
            fork
                begin
                    repeat (20) @(posedge clk);
                    sweep_done <= 1'b1;
                    sweep_busy <= 1'b0;
                end
            join_none
        end
        if (sweep_busy && (mu_valid || lookup_busy || fetch_busy || updates.size() != 0)) begin
            $display("ERROR cycle %0d: datapath active during the sweep", cycle);
            bad++;
        end
    end

    // skid invariants of the fetch
    always @(posedge clk) begin
        if (rst_n) begin
            if (!lq_stall_q && u_fetch.skid_valid_q && u_fetch.out_valid_q) begin
                $display("ERROR cycle %0d: skid entry and a new word at an advance", cycle);
                bad++;
            end
            if (lq_stall_q && u_fetch.out_valid_q && u_fetch.fd_valid_q && u_fetch.skid_valid_q) begin
                $display("ERROR cycle %0d: skid overflow", cycle);
                bad++;
            end
        end
    end

    // stimulus
    int stall_percent = 0;

    always @(posedge clk) begin
        lq_stall_q <= ($urandom_range(99) < stall_percent);
    end

    // Stimulus changes on the falling edge, so it never races the DUT.
    task automatic send_flit(input logic [63:0] data);
        event_in_valid = 1'b1;
        event_in_data  = data;
        while (!event_in_ready) @(negedge clk);
        @(negedge clk);
        event_in_valid = 1'b0;
    endtask

    function automatic logic [26:0] slot(input logic valid, input logic [9:0] axon, input logic [7:0] delta);
        return {valid, 8'hff, axon, delta};
    endfunction

    task automatic send_spikes(input int count, input int max_axon);
        int n = 0;
        while (n < count) begin
            logic [9:0] a0, a1;
            logic [7:0] d0, d1;
            logic       v0, v1;
            a0 = $urandom_range(max_axon);
            a1 = $urandom_range(max_axon);
            d0 = $urandom;
            d1 = $urandom;
            v0 = ($urandom_range(3) != 0);
            v1 = ($urandom_range(1) != 0) || !v0;
            if (v0) begin expect_spike(a0, d0); n++; end
            if (v1) begin expect_spike(a1, d1); n++; end
            send_flit({1'b0, 9'd0, slot(v1, a1, d1), slot(v0, a0, d0)});
        end
    endtask

    task automatic send_end();
        send_flit({1'b1, 9'd0, 27'd0, slot(1'b1, 10'd0, 8'd0)});
    endtask

    task automatic wait_sweep(input int starts_before);
        int limit = 0;
        while (sweep_starts == starts_before && limit < 200000) begin
            @(negedge clk);
            limit++;
        end
        if (limit >= 200000) begin
            $display("ERROR: no sweep start");
            bad++;
        end
        repeat (30) @(negedge clk);
    endtask

    task automatic check_pre(input string name);
        int errors = 0;
        for (int n = 0; n < 1024; n++) begin
            if (pre[n] !== pre_expected[n]) errors++;
        end
        if (errors != 0 || expected.size() != 0) begin
            $display("ERROR %s: %0d neurons differ, %0d words missing", name, errors, expected.size());
            bad++;
        end else begin
            $display("PASS %s", name);
        end
    endtask

    task automatic random_memories(input int long_rows);
        for (int a = 0; a < 1024; a++) begin
            int length;
            int pick = $urandom_range(99);
            if (pick < 5)       length = 0;
            else if (pick < 50) length = $urandom_range(1, 8);
            else if (pick < 95) length = $urandom_range(9, 40);
            else                length = long_rows ? ($urandom_range(1) ? 1024 : $urandom_range(1025, 2047)) : $urandom_range(41, 80);
            lookup_entry[a] = {7'($urandom), 4'($urandom), 11'(length), 10'($urandom)};
        end
        for (int w = 0; w < 1024; w++) begin
            synapse_word[w] = {$urandom, $urandom, $urandom, $urandom};
        end
        load_memories();
    endtask

    task automatic reset_core();
        rst_n = 1'b0;
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
    endtask

    initial begin
        int starts;
        for (int n = 0; n < 1024; n++) begin
            pre[n] = 32'd0;
            pre_expected[n] = 32'd0;
        end

        // 1: random rows, no stall
        random_memories(0);
        reset_core();
        starts = sweep_starts;
        fork
            send_spikes(300, 1023);
            begin
                repeat (3) @(negedge clk);
            end
        join
        send_end();
        wait_sweep(starts);
        check_pre("random rows, no stall");

        // 2: random rows with random stalls, some of 1024 synapses and longer
        random_memories(1);
        stall_percent = 40;
        starts = sweep_starts;
        send_spikes(60, 1023);
        send_end();
        wait_sweep(starts);
        check_pre("random rows, 40% stall, long rows");

        stall_percent = 80;
        starts = sweep_starts;
        send_spikes(100, 1023);
        send_end();
        wait_sweep(starts);
        check_pre("random rows, 80% stall");
        stall_percent = 0;

        // 3: throughput, rows of one word and of three words back to back
        for (int rows = 0; rows < 2; rows++) begin
            int words_before;
            int length;
            length = rows ? 20 : 8;
            for (int a = 0; a < 1024; a++) begin
                lookup_entry[a] = {7'(a), 4'd0, 11'(length), 10'(a)};
            end
            load_memories();
            repeat (10) @(negedge clk);
            words_before     = words_taken;
            first_word_cycle = -1;
            starts = sweep_starts;
            send_spikes(200, 1023);
                send_end();
            wait_sweep(starts);
            if (last_word_cycle - first_word_cycle + 1 != words_taken - words_before) begin
                $display("ERROR throughput: %0d words over %0d cycles", words_taken - words_before, last_word_cycle - first_word_cycle + 1);
                bad++;
            end else begin
                $display("PASS throughput: %0d words in %0d cycles, rows of %0d synapses", words_taken - words_before,
                         last_word_cycle - first_word_cycle + 1, length);
            end
            check_pre("throughput rows");
        end

        // 4: one spike into an idle core, then the end flit, at each spacing
        random_memories(0);
        for (int gap = 0; gap < 12; gap++) begin
            logic [9:0] axon;
            int spike_cycle;
            repeat (40) @(negedge clk);
            axon = $urandom_range(1023);
            lookup_entry[axon][20:10] = 11'($urandom_range(1, 24));
            load_memories();
            starts = sweep_starts;
            expect_spike(axon, 8'd3);
                spike_cycle = cycle;
            send_flit({1'b0, 9'd0, 27'd0, slot(1'b1, axon, 8'd3)});
            repeat (gap) @(negedge clk);
            send_end();
            wait_sweep(starts);
            if (sweep_start_cycle <= last_write) begin
                $display("ERROR drain gap %0d: sweep start %0d, last bank write %0d", gap, sweep_start_cycle, last_write);
                bad++;
            end else begin
                $display("PASS drain gap %0d: spike sent %0d, last bank write %0d, sweep start %0d", gap, spike_cycle, last_write, sweep_start_cycle);
            end
        end
        check_pre("single spikes before end");

        // 5: end flits back to back and a row of length 0
        for (int a = 0; a < 1024; a++) lookup_entry[a][20:10] = 11'd0;
        load_memories();
        starts = sweep_starts;
        send_spikes(10, 1023);
        send_end();
        send_end();
        wait_sweep(starts);
        wait_sweep(starts + 1);
        if (sweep_starts != starts + 2) begin
            $display("ERROR: %0d sweeps for two end flits", sweep_starts - starts);
            bad++;
        end
        check_pre("length 0 rows and two end flits");

        if (bad == 0) $display("front_datapath_tb: 0 errors");
        else $display("front_datapath_tb: %0d errors", bad);
        $finish;
    end

    // reset must clear every valid bit
    initial begin
        #1;
        @(posedge rst_n);
        if (mu_valid !== 1'b0 || u_fetch.busy !== 1'b0 || u_lookup.busy !== 1'b0 || sweep_start !== 1'b0 || event_in_ready !== 1'b0 && event_in_ready !== 1'b1) begin
            $display("ERROR: control unknown after reset");
            bad++;
        end
    end

endmodule
