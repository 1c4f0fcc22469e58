// Unit bench of the ring node and the core-clock side of ring accesses
`timescale 1ns/1ps
module front_ring_tb;

    realtime clk_half  = 0.34;
    realtime ring_half = 5.0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    always #(clk_half) clk = ~clk;
    initial begin
        #(0.123);
        forever #(ring_half) ring_clk = ~ring_clk;
    end

    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic rst_n_sync;
    logic ring_rst_n_sync;

    reset_sync u_rst_sync (.clk (clk), .arst_n (rst_n), .test_mode (1'b0), .rst_n (rst_n_sync));
    reset_sync u_ring_rst_sync (.clk (ring_clk), .arst_n (ring_rst_n), .test_mode (1'b0), .rst_n (ring_rst_n_sync));

    // ring node
    logic [7:0]   ring_in_data = 8'd0;
    logic         ring_in_frame = 1'b0;
    logic [7:0]   ring_out_data;
    logic         ring_out_frame;
    logic         request;
    logic [1:0]   request_command;
    logic [2:0]   request_target;
    logic [9:0]   request_offset;
    logic [127:0] request_write_data;
    logic         acknowledge;
    logic [1:0]   result;
    logic [127:0] read_data;

    ring_node u_ring_node (
        .ring_clk (ring_clk), .ring_rst_n_sync (ring_rst_n_sync),
        .ring_in_data (ring_in_data), .ring_in_frame (ring_in_frame),
        .ring_out_data (ring_out_data), .ring_out_frame (ring_out_frame),
        .core_rst_n (rst_n_sync),
        .request (request), .request_command (request_command), .request_target (request_target),
        .request_offset (request_offset), .request_write_data (request_write_data),
        .acknowledge (acknowledge), .result (result), .read_data (read_data)
    );

    // core side
    logic        lk_valid, lk_write, lk_done;
    logic [63:0] lk_rdata;
    logic        sy_valid, sy_write, sy_done;
    logic [127:0] sy_rdata;
    logic        acc_valid, acc_write, acc_clear, acc_target;
    logic [9:0]  acc_addr;
    logic [63:0] acc_wdata;
    logic        acc_done = 1'b0;
    logic [63:0] acc_rdata = 64'd0;
    logic        scatter_empty = 1'b1;
    logic        clear_busy = 1'b0;
    logic        hold;
    logic        sweep_start;
    logic [7:0]  threshold;
    logic [4:0]  shift;
    logic        end_pop;
    logic        row_valid;
    logic        spike_pop;
    logic        lookup_busy, fetch_busy;

    core_control u_control (
        .clk (clk), .rst_n_sync (rst_n_sync),
        .head_valid (1'b0), .head_end (1'b0), .end_pop (end_pop), .hold (hold),
        .lookup_busy (lookup_busy), .fetch_busy (fetch_busy), .target_busy (1'b0),
        .multiply_busy (1'b0), .scatter_empty (scatter_empty),
        .sweep_start (sweep_start), .sweep_busy (1'b0), .sweep_done (1'b0), .clear_busy (clear_busy),
        .threshold (threshold), .shift (shift),
        .ring_request (request), .ring_command (request_command), .ring_target (request_target),
        .ring_offset (request_offset), .ring_write_data (request_write_data[63:0]),
        .ring_acknowledge (acknowledge), .ring_result (result), .ring_read_data (read_data),
        .lookup_access_valid (lk_valid), .lookup_access_write (lk_write), .lookup_access_done (lk_done),
        .lookup_read_data (lk_rdata), .synapse_access_valid (sy_valid), .synapse_access_write (sy_write),
        .synapse_access_done (sy_done), .synapse_read_data (sy_rdata),
        .acc_valid (acc_valid), .acc_write (acc_write), .acc_clear (acc_clear), .acc_target (acc_target),
        .acc_addr (acc_addr), .acc_wdata (acc_wdata), .acc_done (acc_done), .acc_rdata (acc_rdata)
    );

    logic [9:0] no_axon = 10'd0;
    logic       row_take;

    row_lookup u_lookup (
        .clk (clk), .rst_n_sync (rst_n_sync), .scan_en (1'b0),
        .head_valid (1'b0), .head_end (1'b0), .head_axon (no_axon), .head_delta (8'd0),
        .pop (spike_pop), .hold (hold),
        .row_take (row_take), .row_valid (row_valid), .row_single (), .row_first (), .row_last_word (),
        .row_last_mask (), .row_exponent (), .row_base (), .row_delta (),
        .busy (lookup_busy),
        .access_valid (lk_valid), .access_write (lk_write), .access_address (request_offset[8:0]),
        .access_write_data (request_write_data[63:0]), .access_done (lk_done), .access_read_data (lk_rdata)
    );

    synapse_fetch u_fetch (
        .clk (clk), .rst_n_sync (rst_n_sync), .scan_en (1'b0), .lq_stall_q (1'b0),
        .row_valid (1'b0), .row_single (1'b0), .row_first (10'd0), .row_last_word (7'd0), .row_last_mask (8'd0),
        .row_exponent (4'd0), .row_base (7'd0), .row_delta (8'd0), .row_take (row_take),
        .fd_valid (), .fd_word (), .fd_mask (), .fd_first (), .fd_base (),
        .fd_exponent (), .fd_delta (), .busy (fetch_busy),
        .access_valid (sy_valid), .access_write (sy_write), .access_address (request_offset),
        .access_write_data (request_write_data), .access_done (sy_done), .access_read_data (sy_rdata)
    );

    // back-end stand-in: pre-activations and last-sent words, done after a set latency
    int          acc_latency = 6;
    logic [31:0] pre [0:1023];
    logic [63:0] last_sent [0:127];
    int          clears = 0;
    int          clear_cycles = 2000;

    always @(posedge clk) begin
        if (acc_valid) begin
            fork
                automatic logic       write  = acc_write;
                automatic logic       clear  = acc_clear;
                automatic logic       target = acc_target;
                automatic logic [9:0] addr   = acc_addr;
                automatic logic [63:0] data  = acc_wdata;
                begin
                    if (clear) begin
                        @(negedge clk);
                        clear_busy = 1'b1;
                        repeat (clear_cycles) @(negedge clk);
                        for (int n = 0; n < 1024; n++) pre[n] = 32'd0;
                        for (int n = 0; n < 128; n++) last_sent[n] = 64'd0;
                        clears++;
                        clear_busy = 1'b0;
                        acc_done = 1'b1;
                        @(negedge clk);
                        acc_done = 1'b0;
                    end else begin
                        @(negedge clk);
                        repeat (acc_latency - 1) @(negedge clk);
                        if (write && !target) pre[addr] = data[31:0];
                        if (write && target) last_sent[addr[6:0]] = data;
                        acc_rdata = target ? last_sent[addr[6:0]] : {32'd0, pre[addr]};
                        acc_done = 1'b1;
                        @(negedge clk);
                        acc_done = 1'b0;
                    end
                end
            join_none
        end
    end

    // packets
    int bad = 0;
    int checks = 0;
    logic [7:0] sent [0:32];
    logic [7:0] seen [0:32];
    int seen_count;

    always @(posedge ring_clk) begin
        if (ring_out_frame) begin
            if (seen_count < 33) seen[seen_count] <= ring_out_data;
            seen_count <= seen_count + 1;
        end
    end

    task automatic send_packet(input logic [7:0] route, input logic [7:0] command, input logic [3:0] target,
                               input logic [11:0] offset, input logic [127:0] data);
        sent[0] = route;
        sent[1] = command;
        sent[2] = {target, offset[11:8]};
        sent[3] = offset[7:0];
        for (int k = 4; k < 10; k++) sent[k] = 8'($urandom);
        for (int k = 0; k < 16; k++) sent[10+k] = data[8*k +: 8];
        for (int k = 26; k < 32; k++) sent[k] = 8'($urandom);
        sent[32] = 8'd0;
        @(negedge ring_clk);
        seen_count = 0;
        for (int k = 0; k < 33; k++) begin
            ring_in_data  = sent[k];
            ring_in_frame = 1'b1;
            @(negedge ring_clk);
        end
        ring_in_frame = 1'b0;
        ring_in_data  = 8'd0;
        repeat (3) @(negedge ring_clk);
    endtask

    task automatic check(input string name, input logic [7:0] status, input logic [7:0] route_out,
                         input int read_bytes, input logic [127:0] read_value);
        int ok = 1;
        checks++;
        if (seen_count != 33) ok = 0;
        if (seen[0] !== route_out) ok = 0;
        for (int k = 1; k < 10; k++) if (seen[k] !== sent[k]) ok = 0;
        for (int k = 0; k < 16; k++) begin
            logic [7:0] want;
            want = (read_bytes < 0) ? sent[10+k] : (k < read_bytes ? read_value[8*k +: 8] : 8'd0);
            if (seen[10+k] !== want) ok = 0;
        end
        for (int k = 26; k < 32; k++) if (seen[k] !== sent[k]) ok = 0;
        if (seen[32] !== status) ok = 0;
        if (!ok) begin
            $display("ERROR %s: status %h (expected %h), route %h (expected %h), data %h..%h", name, seen[32], status,
                     seen[0], route_out, seen[10], seen[25]);
            bad++;
        end
    endtask

    localparam logic [7:0] RD = 8'h01;
    localparam logic [7:0] WR = 8'h02;
    localparam logic [7:0] CL = 8'h03;

    task automatic access_suite(input string label);
        logic [127:0] value;
        logic [127:0] value2;

        // lookup, synapse, pre-activation and last-sent words
        value = {$urandom, $urandom, $urandom, $urandom};
        send_packet(8'h00, WR, 4'd0, 12'd300, value);
        check({label, " lookup write"}, 8'h01, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd0, 12'd300, 128'd0);
        check({label, " lookup read"}, 8'h01, 8'h7f, 8, value);

        value2 = {$urandom, $urandom, $urandom, $urandom};
        send_packet(8'h00, WR, 4'd1, 12'd1000, value2);
        check({label, " synapse write"}, 8'h01, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd1, 12'd1000, 128'd0);
        check({label, " synapse read"}, 8'h01, 8'h7f, 16, value2);
        send_packet(8'h00, RD, 4'd0, 12'd300, 128'd0);
        check({label, " lookup read again"}, 8'h01, 8'h7f, 8, value);

        send_packet(8'h00, WR, 4'd2, 12'd777, value);
        check({label, " pre-activation write"}, 8'h01, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd2, 12'd777, 128'd0);
        check({label, " pre-activation read"}, 8'h01, 8'h7f, 4, value);
        send_packet(8'h00, WR, 4'd3, 12'd127, value2);
        check({label, " last-sent write"}, 8'h01, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd3, 12'd127, 128'd0);
        check({label, " last-sent read"}, 8'h01, 8'h7f, 8, value2);

        // registers
        send_packet(8'h00, WR, 4'd4, 12'd0, 128'h5a);
        check({label, " threshold write"}, 8'h01, 8'h7f, -1, 0);
        send_packet(8'h00, WR, 4'd4, 12'd1, 128'hff);
        check({label, " shift write"}, 8'h01, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd4, 12'd0, 128'd0);
        check({label, " threshold read"}, 8'h01, 8'h7f, 1, 128'h5a);
        send_packet(8'h00, RD, 4'd4, 12'd1, 128'd0);
        check({label, " shift read"}, 8'h01, 8'h7f, 1, 128'h1f);
        if (threshold !== 8'h5a || shift !== 5'h1f) begin
            $display("ERROR %s: registers %h %h", label, threshold, shift);
            bad++;
        end
        send_packet(8'h00, RD, 4'd4, 12'd2, 128'd0);
        check({label, " status read, idle"}, 8'h01, 8'h7f, 1, 128'h0);

        // errors
        send_packet(8'h00, 8'h07, 4'd0, 12'd0, value);
        check({label, " unknown command"}, 8'h08, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd5, 12'd0, value);
        check({label, " unknown target"}, 8'h08, 8'h7f, -1, 0);
        send_packet(8'h00, WR, 4'd0, 12'd512, value);
        check({label, " lookup offset"}, 8'h08, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd3, 12'd128, value);
        check({label, " last-sent offset"}, 8'h08, 8'h7f, -1, 0);
        send_packet(8'h00, WR, 4'd4, 12'd2, value);
        check({label, " status write"}, 8'h08, 8'h7f, -1, 0);
        send_packet(8'h80, RD, 4'd0, 12'd0, value);
        check({label, " broadcast read"}, 8'h08, 8'h80, -1, 0);
        send_packet(8'h00, RD, 4'd0, 12'd300, 128'd0);
        check({label, " lookup kept after errors"}, 8'h01, 8'h7f, 8, value);

        // other cores' packets pass, hop count counts down
        send_packet(8'h03, WR, 4'd0, 12'd300, value2);
        check({label, " hop 3"}, 8'h00, 8'h02, -1, 0);
        send_packet(8'h00, RD, 4'd0, 12'd300, 128'd0);
        check({label, " lookup not written by hop 3"}, 8'h01, 8'h7f, 8, value);
        send_packet(8'h80, WR, 4'd0, 12'd300, value2);
        check({label, " broadcast write"}, 8'h01, 8'h80, -1, 0);
        send_packet(8'h00, RD, 4'd0, 12'd300, 128'd0);
        check({label, " broadcast write took"}, 8'h01, 8'h7f, 8, value2);

        // busy datapath
        scatter_empty = 1'b0;
        send_packet(8'h00, WR, 4'd0, 12'd300, value);
        check({label, " write while busy"}, 8'h02, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd4, 12'd2, 128'd0);
        check({label, " status read while busy"}, 8'h01, 8'h7f, 1, 128'h2);
        scatter_empty = 1'b1;
        send_packet(8'h00, RD, 4'd0, 12'd300, 128'd0);
        check({label, " write while busy did nothing"}, 8'h01, 8'h7f, 8, value2);

        // clear, then an access during the clear
        pre[5] = 32'h1234;
        send_packet(8'h00, CL, 4'd0, 12'd0, 128'd0);
        check({label, " clear"}, 8'h01, 8'h7f, -1, 0);
        send_packet(8'h00, RD, 4'd2, 12'd5, 128'd0);
        check({label, " read during clear"}, 8'h02, 8'h7f, -1, 0);
        while (clear_busy || u_control.clear_hold_q) @(posedge ring_clk);
        send_packet(8'h00, RD, 4'd2, 12'd5, 128'd0);
        check({label, " read after clear"}, 8'h01, 8'h7f, 4, 128'd0);
    endtask

    // back-to-back packets with one idle cycle
    task automatic back_to_back(input string label);
        logic [127:0] value;
        value = {$urandom, $urandom, $urandom, $urandom};
        fork
            begin
                send_packet_gap(8'h00, WR, 4'd2, 12'd9, value);
                send_packet_gap(8'h00, RD, 4'd2, 12'd9, 128'd0);
            end
        join
    endtask

    logic [7:0] b2b_status [0:1];
    logic [7:0] b2b_data;

    task automatic send_packet_gap(input logic [7:0] route, input logic [7:0] command, input logic [3:0] target,
                                   input logic [11:0] offset, input logic [127:0] data);
        for (int k = 0; k < 33; k++) begin
            logic [7:0] b;
            case (k)
                0: b = route;
                1: b = command;
                2: b = {target, offset[11:8]};
                3: b = offset[7:0];
                32: b = 8'd0;
                default: b = (k >= 10 && k < 26) ? data[8*(k-10) +: 8] : 8'h00;
            endcase
            ring_in_data  = b;
            ring_in_frame = 1'b1;
            @(negedge ring_clk);
        end
        ring_in_frame = 1'b0;
        @(negedge ring_clk);
    endtask

    int out_packets = 0;
    int out_index = 0;
    logic [7:0] out_bytes [0:1][0:32];
    always @(posedge ring_clk) begin
        if (ring_out_frame) begin
            if (out_index < 33 && out_packets < 2) out_bytes[out_packets][out_index] <= ring_out_data;
            out_index <= out_index + 1;
        end else if (out_index != 0) begin
            out_packets <= out_packets + 1;
            out_index <= 0;
        end
    end

    task automatic run_back_to_back(input string label);
        logic [127:0] value;
        value = {$urandom, $urandom, $urandom, $urandom};
        @(negedge ring_clk);
        out_packets = 0;
        send_packet_gap(8'h00, WR, 4'd2, 12'd9, value);
        send_packet_gap(8'h00, RD, 4'd2, 12'd9, 128'd0);
        repeat (4) @(negedge ring_clk);
        checks++;
        if (out_bytes[0][32] !== 8'h01 || out_bytes[1][32] !== 8'h01 || {out_bytes[1][13], out_bytes[1][12], out_bytes[1][11], out_bytes[1][10]} !== value[31:0]) begin
            $display("ERROR %s back to back: status %h %h, read %h%h%h%h, expected %h", label, out_bytes[0][32], out_bytes[1][32],
                     out_bytes[1][13], out_bytes[1][12], out_bytes[1][11], out_bytes[1][10], value[31:0]);
            bad++;
        end
        out_packets = 0;
        send_packet_gap(8'h00, WR, 4'd1, 12'd3, value);
        send_packet_gap(8'h00, RD, 4'd1, 12'd3, 128'd0);
        repeat (4) @(negedge ring_clk);
        checks++;
        if (out_bytes[0][32] !== 8'h01 || out_bytes[1][32] !== 8'h01 || out_bytes[1][25] !== value[127:120]) begin
            $display("ERROR %s back to back synapse: status %h %h", label, out_bytes[0][32], out_bytes[1][32]);
            bad++;
        end
    endtask

    // resets
    task automatic reset_cases(input string label);
        logic [127:0] value;
        value = {$urandom, $urandom, $urandom, $urandom};

        // core in reset: answered at once
        fork
            begin
                @(negedge ring_clk);
                rst_n = 1'b0;
            end
        join
        repeat (3) @(negedge ring_clk);
        send_packet(8'h00, RD, 4'd0, 12'd1, 128'd0);
        check({label, " read, core in reset"}, 8'h04, 8'h7f, -1, 0);
        send_packet(8'h00, WR, 4'd2, 12'd1, value);
        check({label, " write, core in reset"}, 8'h04, 8'h7f, -1, 0);
        rst_n = 1'b1;
        repeat (2) @(negedge ring_clk);
        send_packet(8'h00, WR, 4'd2, 12'd1, value);
        check({label, " write after core reset"}, 8'h01, 8'h7f, -1, 0);

        // core reset in the middle of each phase of a read
        for (int delay = 0; delay < 14; delay++) begin
            fork
                send_packet(8'h00, RD, 4'd2, 12'd1, 128'd0);
                begin
                    repeat (4) @(negedge ring_clk);
                    repeat (delay) @(posedge clk);
                    rst_n = 1'b0;
                    repeat (4) @(negedge ring_clk);
                    #(0.2);
                    rst_n = 1'b1;
                end
            join
            checks++;
            if (seen[32] !== 8'h01 && seen[32] !== 8'h04 && seen[32] !== 8'h02) begin
                $display("ERROR %s: status %h after a core reset %0d cycles into a read", label, seen[32], delay);
                bad++;
            end
            repeat (3) @(negedge ring_clk);
            send_packet(8'h00, RD, 4'd2, 12'd1, 128'd0);
            check({label, " read after a core reset in a read"}, 8'h01, 8'h7f, 4, value);
        end

        // ring reset alone in the middle of each phase of a write
        for (int delay = 0; delay < 14; delay++) begin
            fork
                send_packet(8'h00, WR, 4'd2, 12'd2, value);
                begin
                    repeat (26) @(negedge ring_clk);
                    repeat (delay) @(posedge clk);
                    ring_rst_n = 1'b0;
                    repeat (4) @(negedge ring_clk);
                    #(0.3);
                    ring_rst_n = 1'b1;
                end
            join
            repeat (6) @(negedge ring_clk);
            value = {$urandom, $urandom, $urandom, $urandom};
            send_packet(8'h00, WR, 4'd2, 12'd2, value);
            check({label, " write after a ring reset in a write"}, 8'h01, 8'h7f, -1, 0);
            send_packet(8'h00, RD, 4'd2, 12'd2, 128'd0);
            check({label, " read after a ring reset in a write"}, 8'h01, 8'h7f, 4, value);
        end
    endtask

    // no request may be acted on by the core before it has seen the request low after its reset
    always @(posedge clk) begin
        if (rst_n_sync && !u_control.armed_q && (lk_valid || sy_valid || acc_valid || acknowledge)) begin
            $display("ERROR: core acted on a request before it was armed");
            bad++;
        end
    end

    initial begin
        for (int n = 0; n < 1024; n++) pre[n] = 32'd0;
        for (int n = 0; n < 128; n++) last_sent[n] = 64'd0;
        #(50);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #(100);

        if (!$value$plusargs("latency=%d", acc_latency)) acc_latency = 6;
        access_suite("10 ns ring");
        run_back_to_back("10 ns ring");
        reset_cases("10 ns ring");

        // slowest core clock for the ring: three core cycles a ring cycle, and the slowest stand-in
        clk_half = 5.0 / 3.0;
        #(100);
        access_suite("ratio 3");
        run_back_to_back("ratio 3");
        reset_cases("ratio 3");

        clk_half = 5.0 / 3.1;
        #(100);
        access_suite("ratio 3.1");
        run_back_to_back("ratio 3.1");

        $display("front_ring_tb: %0d checks, %0d errors", checks, bad);
        $finish;
    end

endmodule
