// Unit testbench of the sweep, ring accesses and output against the function of a core
`timescale 1ps/1ps

module back_sweep_tb;

    localparam LANES = 8;

    reg          clk;
    reg          rst_n_sync;
    reg          sweep_start;
    wire         sweep_busy;
    wire         sweep_done;
    reg  [7:0]   threshold;
    reg  [4:0]   shift;
    reg          acc_valid;
    reg          acc_write;
    reg          acc_clear;
    reg          acc_target;
    reg  [9:0]   acc_addr;
    reg  [63:0]  acc_wdata;
    wire         acc_done;
    wire [63:0]  acc_rdata;
    wire         clear_busy;
    wire         event_out_valid;
    reg          event_out_ready;
    wire [63:0]  event_out_data;

    wire         lq_stall_q;
    wire         scatter_empty;
    wire         bank_read;
    wire         bank_write;
    wire         bank_clear;
    wire [7:0]   bank_select;
    wire [5:0]   bank_word;
    wire         bank_half;
    wire [31:0]  bank_wdata;
    wire [511:0] bank_rdata;
    wire [4:0]   fifo_count;
    wire         push0;
    wire [38:0]  push0_flit;
    wire         push1;
    wire [38:0]  push1_flit;

    scatter_add #(.LANES(LANES)) u_scatter (
        .clk           (clk),
        .rst_n_sync    (rst_n_sync),
        .scan_en       (1'b0),
        .mu_valid      (1'b0),
        .mu_lane_valid (8'd0),
        .mu_target     (80'd0),
        .mu_value      (256'd0),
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

    sweep #(.LANES(LANES)) u_sweep (
        .clk         (clk),
        .rst_n_sync  (rst_n_sync),
        .scan_en     (1'b0),
        .sweep_start (sweep_start),
        .sweep_busy  (sweep_busy),
        .sweep_done  (sweep_done),
        .threshold   (threshold),
        .shift       (shift),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_clear   (acc_clear),
        .acc_target  (acc_target),
        .acc_addr    (acc_addr),
        .acc_wdata   (acc_wdata),
        .acc_done    (acc_done),
        .acc_rdata   (acc_rdata),
        .clear_busy  (clear_busy),
        .bank_read   (bank_read),
        .bank_write  (bank_write),
        .bank_clear  (bank_clear),
        .bank_select (bank_select),
        .bank_word   (bank_word),
        .bank_half   (bank_half),
        .bank_wdata  (bank_wdata),
        .bank_rdata  (bank_rdata),
        .fifo_count  (fifo_count),
        .push0       (push0),
        .push0_flit  (push0_flit),
        .push1       (push1),
        .push1_flit  (push1_flit)
    );

    event_output u_event_out (
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .scan_en         (1'b0),
        .push0           (push0),
        .push0_flit      (push0_flit),
        .push1           (push1),
        .push1_flit      (push1_flit),
        .fifo_count      (fifo_count),
        .event_out_valid (event_out_valid),
        .event_out_ready (event_out_ready),
        .event_out_data  (event_out_data)
    );

    initial clk = 1'b0;
    always #340 clk = ~clk;

    // model
    reg [31:0] pre [0:1023];
    reg [7:0]  last_sent [0:1023];
    integer    expected_neuron [0:1023];
    integer    expected_delta [0:1023];
    integer    expected_count;
    integer    received_count;
    integer    end_flits;
    integer    errors;
    integer    cycle;
    integer    ready_percent;
    integer    ready_hold;
    integer    overflow_seen;

    initial errors = 0;
    initial cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // sweep function of a core, applied to the model
    task automatic model_sweep;
        integer n;
        integer r;
        integer q;
        integer diff;
        integer magnitude;
        integer d;
        integer old;
        begin
            expected_count = 0;
            for (n = 0; n < 1024; n = n + 1) begin
                if (pre[n][31])
                    r = 0;
                else
                    r = pre[n];
                q = r >>> shift;
                if (q > 127)
                    q = 127;
                old  = $signed(last_sent[n]);
                diff = q - old;
                magnitude = (diff < 0) ? -diff : diff;
                if (magnitude > threshold) begin
                    d = diff;
                    if (d > 127)
                        d = 127;
                    if (d < -128)
                        d = -128;
                    expected_neuron[expected_count] = n;
                    expected_delta[expected_count]  = d;
                    expected_count = expected_count + 1;
                    last_sent[n] = old + d;
                end
            end
        end
    endtask

    // output checks: order, packing, end flit, and the valid/ready rules
    reg        last_valid;
    reg        last_ready;
    reg [63:0] last_data;
    reg        sweep_running;

    task automatic take_event(input [21:0] slot);
        begin
            if (slot[20:18] !== 3'd0) begin
                errors = errors + 1;
                $display("ERROR core field driven %0d", slot[20:18]);
            end
            if (received_count >= expected_count) begin
                errors = errors + 1;
                $display("ERROR unexpected event neuron %0d delta %0d", slot[17:8], $signed(slot[7:0]));
            end else if (slot[17:8] !== expected_neuron[received_count] || $signed(slot[7:0]) !== expected_delta[received_count]) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("ERROR event %0d: neuron %0d delta %0d, expected neuron %0d delta %0d", received_count,
                             slot[17:8], $signed(slot[7:0]), expected_neuron[received_count], expected_delta[received_count]);
            end
            received_count = received_count + 1;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n_sync) begin
            if (last_valid && !last_ready && (!event_out_valid || event_out_data !== last_data)) begin
                errors = errors + 1;
                $display("ERROR cycle %0d: output changed while waiting for ready", cycle);
            end
            if (event_out_valid && event_out_ready) begin
                if (event_out_data[62:44] !== 19'd0) begin
                    errors = errors + 1;
                    $display("ERROR reserved bits set %h", event_out_data);
                end
                if (!event_out_data[21]) begin
                    errors = errors + 1;
                    $display("ERROR slot 0 invalid in %h", event_out_data);
                end
                if (event_out_data[63]) begin
                    if (event_out_data[43:0] !== {22'd0, 1'b1, 21'd0}) begin
                        errors = errors + 1;
                        $display("ERROR end flit %h", event_out_data);
                    end
                    if (received_count != expected_count) begin
                        errors = errors + 1;
                        $display("ERROR end flit after %0d of %0d events", received_count, expected_count);
                    end
                    end_flits = end_flits + 1;
                end else begin
                    if (end_flits > 0) begin
                        errors = errors + 1;
                        $display("ERROR event flit after the end flit");
                    end
                    take_event(event_out_data[21:0]);
                    if (event_out_data[43])
                        take_event(event_out_data[43:22]);
                end
            end
            if (u_event_out.count_q > 16) begin
                overflow_seen = 1;
                errors = errors + 1;
                $display("ERROR output FIFO overflow");
            end
            if (sweep_done && end_flits == 0 && !u_event_out.out_valid_q && u_event_out.count_q == 0) begin
                errors = errors + 1;
                $display("ERROR sweep_done before the end flit was written");
            end
        end
        last_valid = event_out_valid;
        last_ready = event_out_ready;
        last_data  = event_out_data;
    end

    // egress back-pressure, with long stretches of ready low
    always @(negedge clk) begin
        if (ready_hold > 0) begin
            ready_hold = ready_hold - 1;
        end else if (($urandom % 1000) < 3 && ready_percent < 100) begin
            event_out_ready = 1'b0;
            ready_hold = 200 + ($urandom % 400);
        end else begin
            event_out_ready = ($urandom % 100) < ready_percent;
        end
    end

    // ring access, one at a time
    task automatic access(input write, input clear, input target, input [9:0] addr, input [63:0] wdata,
                          output [63:0] rdata, output integer cycles);
        integer start;
        begin
            @(negedge clk);
            acc_valid  = 1'b1;
            acc_write  = write;
            acc_clear  = clear;
            acc_target = target;
            acc_addr   = addr;
            acc_wdata  = wdata;
            start      = cycle;
            @(negedge clk);
            acc_valid  = 1'b0;
            acc_write  = 1'bx;
            acc_clear  = 1'bx;
            acc_target = 1'bx;
            acc_addr   = 10'bx;
            acc_wdata  = 64'bx;
            while (!acc_done)
                @(negedge clk);
            rdata  = acc_rdata;
            cycles = cycle - start;
        end
    endtask

    task automatic run_sweep(input integer percent, output integer cycles);
        integer start;
        begin
            ready_percent  = percent;
            received_count = 0;
            end_flits      = 0;
            model_sweep();
            @(negedge clk);
            sweep_start = 1'b1;
            start = cycle;
            @(negedge clk);
            sweep_start = 1'b0;
            if (!sweep_busy) begin
                errors = errors + 1;
                $display("ERROR sweep_busy low after sweep_start");
            end
            while (!sweep_done)
                @(negedge clk);
            cycles = cycle - start;
            @(negedge clk);
            if (sweep_busy) begin
                errors = errors + 1;
                $display("ERROR sweep_busy high after sweep_done");
            end
            while (end_flits == 0)
                @(negedge clk);
            if (received_count != expected_count) begin
                errors = errors + 1;
                $display("ERROR %0d events received, %0d expected", received_count, expected_count);
            end
        end
    endtask

    reg     [63:0] rdata;
    integer        cycles;
    integer        n;
    integer        k;
    integer        round;
    integer        kind;
    reg     [31:0] value;
    reg     [63:0] word;
    initial begin
        rst_n_sync      = 1'b0;
        sweep_start     = 1'b0;
        acc_valid       = 1'b0;
        threshold       = 0;
        shift           = 0;
        event_out_ready = 1'b1;
        ready_percent   = 100;
        ready_hold      = 0;
        overflow_seen   = 0;
        repeat (5) @(posedge clk);
        #1;
        rst_n_sync = 1'b1;
        if (event_out_valid !== 1'b0 || sweep_busy !== 1'b0 || clear_busy !== 1'b0 || acc_done !== 1'b0) begin
            errors = errors + 1;
            $display("ERROR a control output is not low after reset");
        end
        if (u_sweep.ls_enable_q !== 1'b0 || u_sweep.ls_write_q !== 1'b0 || push0 !== 1'b0 || push1 !== 1'b0 ||
            bank_read !== 1'b0 || bank_write !== 1'b0 || bank_clear !== 1'b0 || scatter_empty !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR a memory enable or push is unknown after reset");
        end

        // clear
        access(1'b0, 1'b1, 1'b0, 10'd0, 64'd0, rdata, cycles);
        $display("clear took %0d cycles from acc_valid to acc_done", cycles);
        for (n = 0; n < 1024; n = n + 1) begin
            pre[n]       = 0;
            last_sent[n] = 0;
        end
        for (k = 0; k < 64; k = k + 1) begin
            n = $urandom % 1024;
            access(1'b0, 1'b0, 1'b0, n, 64'd0, rdata, cycles);
            if (rdata !== 64'd0) begin
                errors = errors + 1;
                $display("ERROR neuron %0d not cleared: %h", n, rdata);
            end
            access(1'b0, 1'b0, 1'b1, n[6:0], 64'd0, rdata, cycles);
            if (rdata !== 64'd0) begin
                errors = errors + 1;
                $display("ERROR last-sent word %0d not cleared: %h", n[6:0], rdata);
            end
        end

        for (round = 0; round < 6; round = round + 1) begin
            // random pre-activations and last-sent values through the ring port
            if (round != 3) begin
                for (n = 0; n < 1024; n = n + 1) begin
                    kind = $urandom % 4;
                    case (kind)
                        0: value = $urandom;
                        1: value = $urandom % 300;
                        2: value = ($urandom % 256) << ($urandom % 24);
                        default: value = -($urandom % 1000);
                    endcase
                    pre[n] = value;
                    access(1'b1, 1'b0, 1'b0, n, {32'hdeadbeef, value}, rdata, cycles);
                end
                for (k = 0; k < 128; k = k + 1) begin
                    word = {$urandom, $urandom};
                    for (n = 0; n < 8; n = n + 1)
                        last_sent[k * 8 + n] = word[8*n +: 8];
                    access(1'b1, 1'b0, 1'b1, k, word, rdata, cycles);
                end
            end
            for (k = 0; k < 32; k = k + 1) begin
                n = $urandom % 1024;
                access(1'b0, 1'b0, 1'b0, n, 64'd0, rdata, cycles);
                if (rdata !== {32'd0, pre[n]}) begin
                    errors = errors + 1;
                    $display("ERROR ring read of neuron %0d: %h, model %h", n, rdata, pre[n]);
                end
            end

            threshold = (round == 0) ? 0 : (round == 5) ? 255 : $urandom % 40;
            shift     = (round == 0) ? 0 : (round == 1) ? 31 : $urandom % 20;
            run_sweep((round % 2 == 0) ? 100 : 40, cycles);
            $display("sweep %0d: THRESHOLD %0d SHIFT %0d, %0d events, %0d cycles from sweep_start to sweep_done",
                     round, threshold, shift, expected_count, cycles);

            // last-sent values written back
            for (k = 0; k < 128; k = k + 1) begin
                access(1'b0, 1'b0, 1'b1, k, 64'd0, rdata, cycles);
                for (n = 0; n < 8; n = n + 1) begin
                    if (rdata[8*n +: 8] !== last_sent[k * 8 + n]) begin
                        errors = errors + 1;
                        if (errors < 20)
                            $display("ERROR last sent of neuron %0d: %0d, model %0d", k * 8 + n, $signed(rdata[8*n +: 8]), $signed(last_sent[k * 8 + n]));
                    end
                end
            end
        end

        // sweep with no change: the fastest case
        threshold = 255;
        run_sweep(100, cycles);
        $display("sweep without events: %0d cycles from sweep_start to sweep_done", cycles);

        if (errors == 0)
            $display("PASS back_sweep_tb");
        else
            $display("FAIL back_sweep_tb: %0d errors", errors);
        $finish;
    end

endmodule
