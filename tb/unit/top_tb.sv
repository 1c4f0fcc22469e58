// Unit testbench of the cluster spine, with stand-ins for the cores
`timescale 1ps/1ps

module top_tb;
    import top_bench_pkg::*;

    localparam integer PERIOD      = 680;
    localparam integer RING_PERIOD = 10000;

    reg         clk            = 1'b0;
    reg         ring_clk       = 1'b0;
    reg         rst_n          = 1'b0;
    reg         ring_rst_n     = 1'b0;
    reg         ingress_valid  = 1'b0;
    wire        ingress_ready;
    reg  [63:0] ingress_data   = 64'd0;
    wire        egress_valid;
    reg         egress_ready   = 1'b0;
    wire [63:0] egress_data;
    reg  [7:0]  ring_in_data   = 8'd0;
    reg         ring_in_frame  = 1'b0;
    wire [7:0]  ring_out_data;
    wire        ring_out_frame;
    reg         scan_en        = 1'b0;
    reg         test_mode      = 1'b0;
    reg  [17:0] scan_in        = 18'd0;
    wire [17:0] scan_out;

    always #(PERIOD / 2) clk = ~clk;
    always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

    kasai_nc dut (
        .clk            (clk),
        .ring_clk       (ring_clk),
        .rst_n          (rst_n),
        .ring_rst_n     (ring_rst_n),
        .ingress_valid  (ingress_valid),
        .ingress_ready  (ingress_ready),
        .ingress_data   (ingress_data),
        .egress_valid   (egress_valid),
        .egress_ready   (egress_ready),
        .egress_data    (egress_data),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // flit builders
    function automatic logic [63:0] spike_flit(bit valid1, logic [7:0] mask1, logic [9:0] axon1, logic [7:0] delta1,
                                               bit valid0, logic [7:0] mask0, logic [9:0] axon0, logic [7:0] delta0);
        return {1'b0, 9'd0, valid1, mask1, axon1, delta1, valid0, mask0, axon0, delta0};
    endfunction

    function automatic logic [63:0] end_flit(logic [7:0] mask, logic [26:0] slot1_junk, logic [17:0] slot0_junk);
        return {1'b1, 9'd0, slot1_junk, 1'b1, mask, slot0_junk};
    endfunction

    function automatic logic [63:0] event_flit(bit valid1, logic [9:0] neuron1, logic [7:0] delta1,
                                               logic [9:0] neuron0, logic [7:0] delta0);
        return {1'b0, 19'd0, valid1, 3'd0, neuron1, delta1, 1'b1, 3'd0, neuron0, delta0};
    endfunction

    function automatic logic [63:0] event_end_flit();
        return {1'b1, 19'd0, 22'd0, 1'b1, 21'd0};
    endfunction

    // ingress reference: the copy each core must receive
    int dropped_count;
    int ingress_count;

    function automatic void model_ingress(logic [63:0] flit);
        logic        kind;
        logic [1:0]  slot_valid;
        logic [63:0] base;
        logic [63:0] copy;
        bit          any;
        kind       = flit[63];
        slot_valid = {flit[53] & ~kind, flit[26]};
        base       = kind ? {flit[63:54], 27'd0, flit[26:0]} : flit;
        any        = 0;
        for (int core = 0; core < 8; core++) begin
            copy     = base;
            copy[26] = slot_valid[0] & flit[18 + core];
            copy[53] = slot_valid[1] & flit[45 + core];
            if (copy[26] || copy[53]) begin
                expect_in[core].push_back(copy);
                any = 1;
            end
        end
        ingress_count++;
        if (!any)
            dropped_count++;
    endfunction

    // ingress driver
    logic [63:0] send_queue [$];
    int unsigned send_gap_percent = 0;
    longint      last_ingress_time;
    int          ingress_stall_cycles;

    always @(posedge clk) begin
        if (armed && ingress_valid && ingress_ready) begin
            model_ingress(ingress_data);
            last_ingress_time = $time;
        end
        if (ingress_valid && !ingress_ready && dut.rst_n_sync)
            ingress_stall_cycles++;
        if (!ingress_valid || ingress_ready) begin
            if (send_queue.size() > 0 && $urandom_range(99) >= send_gap_percent) begin
                ingress_data  <= send_queue.pop_front();
                ingress_valid <= 1'b1;
            end else begin
                ingress_valid <= 1'b0;
            end
        end
    end

    // egress monitor
    int unsigned egress_ready_percent = 100;
    int          egress_from [8];
    int          egress_total;
    longint      egress_first_time;
    logic [63:0] egress_expected;

    // egress_valid as sampled here was set at the previous edge
    always @(posedge clk) begin
        if (egress_valid && egress_first_time == 0)
            egress_first_time = $time - PERIOD;
        if (armed && egress_valid && egress_ready) begin
            automatic int core = egress_data[20:18];
            egress_from[core]++;
            egress_total++;
            if (!egress_data[21])
                fail($sformatf("egress flit with slot 0 invalid: %h", egress_data));
            if (expect_out[core].size() == 0) begin
                fail($sformatf("unexpected egress flit %h", egress_data));
            end else begin
                egress_expected = expect_out[core].pop_front();
                if (egress_data !== egress_expected)
                    fail($sformatf("egress %h, expected %h from core %0d", egress_data, egress_expected, core));
            end
        end
        egress_ready <= ($urandom_range(99) < egress_ready_percent);
    end

    // Each station gates the valids and readies at its cores with its own
    // reset, which lags that of u_station0 by one cycle a station.
    wire [3:0] station_rst_n = {dut.u_station3.local_rst_n, dut.u_station2.local_rst_n,
                                dut.u_station1.local_rst_n, dut.u_station0.local_rst_n};

    always @(posedge clk) begin
        for (int core = 0; core < 8; core++) begin
            if (armed && !station_rst_n[core / 2] && (dut.core_in_valid[core] || dut.core_out_ready[core]))
                fail($sformatf("station %0d drives core %0d in reset", core / 2, core));
        end
    end

    // No port or core transfer may complete while the spine is in reset. The
    // synchronizer's last stages and the stations' reset stages hold their
    // power-up state for a few edges, so checking starts once the reset has
    // reached all of them.
    int reset_cycles;

    always @(posedge clk) begin
        if (dut.rst_n_sync === 1'b0 && dut.u_rst_sync.stage3_q === 1'b0 && station_rst_n === 4'b0000)
            armed = 1;
        if (armed && $isunknown({ingress_ready, egress_valid, dut.core_in_valid, dut.core_out_ready, dut.rst_n_sync}))
            fail("a ready or valid is unknown");
        if (armed && !dut.rst_n_sync) begin
            reset_cycles++;
            if (ingress_ready)
                fail("ingress_ready high in reset");
            if (egress_valid)
                fail("egress_valid high in reset");
            if ((dut.core_in_valid & dut.core_in_ready) != 8'd0)
                fail("a core took a flit in reset");
            if ((dut.core_out_valid & dut.core_out_ready) != 8'd0)
                fail("a station took a flit in reset");
            for (int core = 0; core < 8; core++) begin
                expect_in[core].delete();
                expect_out[core].delete();
                emit_queue[core].delete();
            end
        end
    end

    // helpers
    task automatic set_ready_all(int unsigned percent);
        for (int core = 0; core < 8; core++) begin
            ready_percent[core] = percent;
            hold_ready[core]    = 0;
            emit_percent[core]  = 100;
        end
    endtask

    function automatic bit quiet();
        bit idle;
        idle = (send_queue.size() == 0) && !ingress_valid;
        for (int core = 0; core < 8; core++)
            idle &= (expect_in[core].size() == 0) && (emit_queue[core].size() == 0)
                    && (expect_out[core].size() == 0);
        return idle;
    endfunction

    task automatic drain(string label, int limit = 200000);
        int waited;
        waited = 0;
        while (!quiet() && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        repeat (20) @(posedge clk);
        if (!quiet()) begin
            fail($sformatf("%s: traffic did not drain", label));
            for (int core = 0; core < 8; core++)
                $display("  core %0d: %0d in, %0d to emit, %0d out left", core,
                         expect_in[core].size(), emit_queue[core].size(), expect_out[core].size());
        end
    endtask

    task automatic check(bit condition, string message);
        if (!condition)
            fail(message);
    endtask

    // Releases rst_n between edges and checks that ingress_ready rises on the
    // fourth edge after it.
    task automatic release_reset(string label);
        int edges;
        #(PERIOD / 3);
        rst_n = 1'b1;
        edges = 0;
        while (!ingress_ready && edges < 20) begin
            @(posedge clk);
            #1;
            edges++;
        end
        check(edges == 4, $sformatf("%s: ingress_ready rose %0d edges after reset", label, edges));
    endtask

    int errors_before;

    task automatic section(string label);
        $display("%s: %0d errors", label, errors - errors_before);
        errors_before = errors;
    endtask

    // random traffic
    function automatic logic [7:0] random_mask();
        case ($urandom_range(9))
            0:       return 8'd0;
            1, 2, 3: return 8'd1 << $urandom_range(7);
            4, 5:    return (8'd1 << $urandom_range(7)) | (8'd1 << $urandom_range(7));
            default: return 8'($urandom);
        endcase
    endfunction

    function automatic logic [63:0] random_ingress();
        logic [63:0] flit;
        if ($urandom_range(9) == 0) begin
            flit = end_flit(random_mask(), 27'($urandom), 18'($urandom));
        end else begin
            flit = spike_flit($urandom_range(3) != 0, random_mask(), 10'($urandom), 8'($urandom),
                              $urandom_range(3) != 0, random_mask(), 10'($urandom), 8'($urandom));
        end
        flit[62:54] = 9'($urandom);
        return flit;
    endfunction

    task automatic load_sweeps(int flits);
        for (int core = 0; core < 8; core++) begin
            for (int n = 0; n < flits; n++)
                emit_queue[core].push_back(event_flit($urandom_range(1), 10'($urandom), 8'($urandom),
                                                      10'($urandom), 8'($urandom)));
            emit_queue[core].push_back(event_end_flit());
        end
    endtask

    task automatic randomize_cores();
        for (int core = 0; core < 8; core++) begin
            ready_percent[core] = $urandom_range(100, 20);
            emit_percent[core]  = $urandom_range(100, 30);
            hold_ready[core]    = 0;
        end
        ready_percent[$urandom_range(7)] = 5;
    endtask

    // Two or more cores send together with nothing else on the egress; each
    // must get an equal share of the flits leaving the cluster.
    task automatic fairness(logic [7:0] cores, int unsigned ready_pct);
        int  start_total;
        int  start_from [8];
        int  count;
        int  window;
        real share;
        real equal;
        string line;
        count = $countones(cores);
        window = 240 * count;
        equal = 1.0 / real'(count);
        egress_ready_percent = ready_pct;
        for (int core = 0; core < 8; core++) begin
            if (cores[core]) begin
                emit_percent[core] = 100;
                for (int n = 0; n < 2 * window; n++)
                    emit_queue[core].push_back(event_flit(1, 10'(2 * n + 1), 8'(n), 10'(2 * n), 8'(n)));
            end
        end
        start_total = egress_total;
        while (egress_total < start_total + 100)
            @(posedge clk);
        start_from  = egress_from;
        start_total = egress_total;
        while (egress_total < start_total + window)
            @(posedge clk);
        line = "";
        for (int core = 0; core < 8; core++) begin
            if (cores[core]) begin
                share = real'(egress_from[core] - start_from[core]) / real'(window);
                line = {line, $sformatf(" core%0d %.3f", core, share)};
                check(share > equal - 0.02 && share < equal + 0.02,
                      $sformatf("core %0d got a share of %.3f of the egress", core, share));
            end
        end
        $display("MEASURE egress_share ready %0d%%:%s", ready_pct, line);
        drain("fairness");
        egress_ready_percent = 100;
    endtask

    // tests
    initial begin : main
        longint ring_start;
        longint edge_time;
        int     snapshot [8];
        int     stall_before;

        set_ready_all(100);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(RING_PERIOD * 6);
        ring_rst_n = 1'b1;
        release_reset("power-up");
        repeat (4) @(posedge ring_clk);
        section("reset release");

        // scan chain map
        for (int chain = 0; chain < 18; chain++) begin
            scan_in = 18'd1 << chain;
            #10;
            check(scan_out === (~scan_in & 18'h0ffff), $sformatf("scan_out %h for scan_in %h", scan_out, scan_in));
        end
        scan_in = 18'd0;
        section("scan chain map");

        // ring order and latency
        @(negedge ring_clk);
        ring_in_data  = 8'ha5;
        ring_in_frame = 1'b1;
        ring_start    = $time + RING_PERIOD / 2;
        @(negedge ring_clk);
        ring_in_data  = 8'd0;
        ring_in_frame = 1'b0;
        while (!ring_out_frame && $time < ring_start + 30 * RING_PERIOD)
            @(negedge ring_clk);
        begin
            longint ring_edge;
            ring_edge = ($time - RING_PERIOD / 2 - ring_start) / RING_PERIOD + 1;
            $display("MEASURE ring_latency_cycles %0d", ring_edge);
            check(ring_edge == 18 && ring_out_data == 8'ha5,
                  $sformatf("ring byte %h at edge %0d", ring_out_data, ring_edge));
        end
        for (int core = 0; core < 8; core++)
            check(ring_seen_time[core] == ring_start + (2 * core + 1) * RING_PERIOD,
                  $sformatf("ring byte reached core %0d at %0t", core, ring_seen_time[core]));
        section("ring");

        // ingress latency without contention, and the register of each station on the way
        repeat (10) @(posedge clk);
        last_ingress_time = 0;
        send_queue.push_back(spike_flit(0, 0, 0, 0, 1, 8'hc0, 10'd77, 8'h12));
        while (last_ingress_time == 0) begin
            @(posedge clk);
            #1;
        end
        check(dut.u_station0.u_fork.u_buffer.head_data[25:18] == 8'hc0, "wrong flit in u_station0 at edge 1");
        check(dut.u_station0.u_fork.u_buffer.head_valid, "flit not in u_station0 at edge 1");
        @(posedge clk);
        #1;
        check(dut.u_station1.u_fork.u_buffer.head_valid, "flit not in u_station1 at edge 2");
        @(posedge clk);
        #1;
        check(dut.u_station2.u_fork.u_buffer.head_valid, "flit not in u_station2 at edge 3");
        @(posedge clk);
        #1;
        check(dut.u_station3.u_fork.u_buffer.head_valid, "flit not in u_station3 at edge 4");
        repeat (10) @(posedge clk);
        begin
            longint cycles6;
            longint cycles7;
            cycles6 = (in_capture_time[6] - last_ingress_time) / PERIOD + 1;
            cycles7 = (in_capture_time[7] - last_ingress_time) / PERIOD + 1;
            $display("MEASURE ingress_latency_cycles core6 %0d core7 %0d", cycles6, cycles7);
            check(cycles6 == 5 && cycles7 == 5, "ingress latency to pair 3 is not 5");
        end

        // egress latency without contention, from each core
        for (int core = 0; core < 8; core++) begin
            longint cycles;
            egress_first_time = 0;
            emit_queue[core].push_back(event_flit(0, 0, 0, 10'(300 + core), 8'h7f));
            repeat (12) @(posedge clk);
            cycles = (egress_first_time - out_load_time[core]) / PERIOD;
            $display("MEASURE egress_latency_cycles core%0d %0d", core, cycles);
            check(cycles == core / 2 + 1, $sformatf("egress latency from core %0d is %0d", core, cycles));
        end
        drain("latency");
        section("latency");

        // per-slot delivery over every pair of cores
        for (int a = 0; a < 8; a++) begin
            for (int b = 0; b < 8; b++) begin
                send_queue.push_back(spike_flit(1, 8'd1 << b, 10'(16 * a + b), 8'($urandom),
                                                1, 8'd1 << a, 10'(512 + 16 * a + b), 8'($urandom)));
                send_queue.push_back(spike_flit(1, 8'd1 << b, 10'(16 * a + b), 8'($urandom),
                                                0, 8'd1 << a, 10'($urandom), 8'($urandom)));
                send_queue.push_back(spike_flit(0, 8'd1 << b, 10'($urandom), 8'($urandom),
                                                1, (8'd1 << a) | (8'd1 << b), 10'(16 * a + b), 8'($urandom)));
                send_queue.push_back(end_flit((8'd1 << a) | (8'd1 << b), 27'($urandom) | 27'h4000000, 18'($urandom)));
            end
        end
        send_queue.push_back(spike_flit(0, 8'hff, 10'd1, 8'd1, 0, 8'hff, 10'd2, 8'd2));
        send_queue.push_back(spike_flit(1, 8'h00, 10'd1, 8'd1, 1, 8'h00, 10'd2, 8'd2));
        send_queue.push_back(end_flit(8'h00, 27'h7ffffff, 18'd0));
        snapshot = received;
        drain("pairs");
        begin
            int total;
            total = 0;
            for (int core = 0; core < 8; core++)
                total += received[core] - snapshot[core];
            $display("MEASURE pair_copies %0d dropped %0d", total, dropped_count);
            check(total == 3 * (8 + 56 * 2) + 64, $sformatf("%0d copies delivered", total));
            check(dropped_count == 3, $sformatf("%0d flits dropped", dropped_count));
        end
        section("pairs");

        // a stopped core holds only the flit at its own station
        hold_ready[2] = 1;
        snapshot = received;
        send_queue.push_back(spike_flit(0, 0, 0, 0, 1, 8'h84, 10'd900, 8'h01));
        repeat (20) @(posedge clk);
        check(received[7] == snapshot[7] + 1, "core 7 did not get its copy while core 2 was stopped");
        check(received[2] == snapshot[2], "core 2 took a flit while stopped");
        for (int n = 0; n < 5; n++)
            send_queue.push_back(spike_flit(0, 0, 0, 0, 1, 8'h01, 10'(n), 8'h02));
        repeat (20) @(posedge clk);
        check(received[0] == snapshot[0] + 5, "core 0 was held up by the stopped core");
        stall_before = ingress_stall_cycles;
        for (int n = 0; n < 20; n++) begin
            send_queue.push_back(spike_flit(0, 0, 0, 0, 1, 8'h20, 10'(n), 8'h03));
            send_queue.push_back(spike_flit(0, 0, 0, 0, 1, 8'h02, 10'(n), 8'h04));
        end
        repeat (60) @(posedge clk);
        check(received[5] == snapshot[5], "core 5 got a flit past the held one");
        check(ingress_stall_cycles > stall_before, "ingress was not back-pressured");
        $display("MEASURE stopped_core ingress_stall_cycles %0d core1_copies %0d", ingress_stall_cycles - stall_before,
                 received[1] - snapshot[1]);
        hold_ready[2] = 0;
        drain("stopped core");
        section("stopped core");

        // random traffic both ways with slow cores and a slow egress
        randomize_cores();
        egress_ready_percent = 60;
        send_gap_percent = 20;
        for (int n = 0; n < 4000; n++)
            send_queue.push_back(random_ingress());
        load_sweeps(300);
        drain("random");
        send_gap_percent = 0;
        egress_ready_percent = 100;
        $display("MEASURE random ingress %0d dropped %0d egress %0d", ingress_count, dropped_count, egress_total);
        section("random traffic");

        // egress shares
        set_ready_all(100);
        fairness(8'b00000011, 100);
        fairness(8'b10000001, 100);
        fairness(8'b01000010, 100);
        fairness(8'b00100100, 100);
        fairness(8'b00011000, 100);
        fairness(8'b00000101, 100);
        fairness(8'b00100010, 100);
        fairness(8'b10010000, 100);
        fairness(8'b11000000, 100);
        fairness(8'b10000001, 50);
        fairness(8'b01001000, 50);
        fairness(8'b10001001, 100);
        fairness(8'b11111111, 100);
        section("egress shares");

        // reset in the middle of traffic, at random phases
        for (int round = 0; round < 6; round++) begin
            randomize_cores();
            egress_ready_percent = 70;
            for (int n = 0; n < 600; n++)
                send_queue.push_back(random_ingress());
            load_sweeps(100);
            repeat ($urandom_range(400, 30)) @(posedge clk);
            #($urandom_range(PERIOD - 1, 1));
            rst_n = 1'b0;
            repeat (60) @(posedge clk);
            send_queue.push_front(spike_flit(0, 0, 0, 0, 1, 8'h80, 10'd5, 8'd5));
            release_reset($sformatf("reset round %0d", round));
            check(ingress_valid, "no flit offered in the first cycle after reset");
            edge_time = $time - 1 + PERIOD;
            @(posedge clk);
            #1;
            check(last_ingress_time == edge_time, "flit offered in the first cycle after reset was not taken");
            drain($sformatf("reset round %0d", round));
        end
        $display("MEASURE reset rounds 6 cycles_in_reset %0d", reset_cycles);
        section("reset in traffic");

        if (errors == 0)
            $display("PASS top_tb");
        else
            $error("FAIL top_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #(64'd2000000000);
        $error("FAIL top_tb: time-out");
        $finish;
    end

endmodule
