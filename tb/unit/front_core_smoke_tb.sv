`timescale 1ns/1ps
// Smoke test of the whole core: memories loaded over the ring, one spike, one end flit
module front_core_smoke_tb;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    always #0.34 clk = ~clk;
    initial begin
        #0.2;
        forever #5 ring_clk = ~ring_clk;
    end

    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        event_in_valid = 1'b0;
    logic        event_in_ready;
    logic [63:0] event_in_data = 64'd0;
    logic        event_out_valid;
    logic        event_out_ready = 1'b1;
    logic [63:0] event_out_data;
    logic [7:0]  ring_in_data = 8'd0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [1:0]  scan_out;

    neuron_core u_core (
        .clk (clk), .ring_clk (ring_clk), .rst_n (rst_n), .ring_rst_n (ring_rst_n),
        .scan_en (1'b0), .test_mode (1'b0), .scan_in (2'b00), .scan_out (scan_out),
        .event_in_valid (event_in_valid), .event_in_ready (event_in_ready), .event_in_data (event_in_data),
        .event_out_valid (event_out_valid), .event_out_ready (event_out_ready), .event_out_data (event_out_data),
        .ring_in_data (ring_in_data), .ring_in_frame (ring_in_frame),
        .ring_out_data (ring_out_data), .ring_out_frame (ring_out_frame)
    );

    int bad = 0;

    // ring packets
    logic [7:0] out_status;
    int         out_index = 0;
    always @(posedge ring_clk) begin
        if (ring_out_frame) begin
            if (out_index == 32) out_status <= ring_out_data;
            out_index <= out_index + 1;
        end else begin
            out_index <= 0;
        end
    end

    task automatic packet(input logic [7:0] command, input logic [3:0] target, input logic [11:0] offset,
                          input logic [127:0] data, input string name);
        @(negedge ring_clk);
        for (int k = 0; k < 33; k++) begin
            logic [7:0] b;
            case (k)
                0: b = 8'h00;
                1: b = command;
                2: b = {target, offset[11:8]};
                3: b = offset[7:0];
                default: b = (k >= 10 && k < 26) ? data[8*(k-10) +: 8] : 8'h00;
            endcase
            ring_in_data  = b;
            ring_in_frame = 1'b1;
            @(negedge ring_clk);
        end
        ring_in_frame = 1'b0;
        repeat (4) @(negedge ring_clk);
        if (out_status !== 8'h01) begin
            $display("ERROR ring %s: status %h", name, out_status);
            bad++;
        end
    endtask

    // reference
    localparam int AXON     = 517;
    localparam int FIRST    = 300;
    localparam int LENGTH   = 21;
    localparam int EXPONENT = 5;
    localparam int BASE     = 100;
    localparam int SHIFT    = 3;
    localparam int THRESHOLD = 2;
    localparam logic [7:0] DELTA = 8'hb7;

    logic [127:0] words [0:2];
    logic signed [31:0] pre [0:1023];
    int expected_neuron [$];
    int expected_delta [$];

    task automatic build_reference();
        int target;
        for (int n = 0; n < 1024; n++) pre[n] = 0;
        for (int w = 0; w < 3; w++) words[w] = {$urandom, $urandom, $urandom, $urandom};
        target = BASE * 8;
        for (int i = 0; i < LENGTH; i++) begin
            logic [15:0] syn;
            logic signed [15:0] product;
            syn     = words[i / 8][16*(i%8) +: 16];
            target  = (target + syn[15:8]) % 1024;
            product = $signed(DELTA) * $signed(syn[7:0]);
            pre[target] = pre[target] + ({{16{product[15]}}, product} << EXPONENT);
        end
        for (int n = 0; n < 1024; n++) begin
            int r, q, diff;
            r = (pre[n] > 0) ? pre[n] : 0;
            q = r >>> SHIFT;
            if (q > 127) q = 127;
            diff = q;
            if (diff > THRESHOLD || -diff > THRESHOLD) begin
                expected_neuron.push_back(n);
                expected_delta.push_back(diff > 127 ? 127 : diff);
            end
        end
    endtask

    // output events
    int  events = 0;
    int  end_flits = 0;
    int  first_write = -1;
    int  cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    task automatic take_slot(input logic [21:0] s);
        int n, d;
        n = s[17:8];
        d = $signed(s[7:0]);
        if (expected_neuron.size() == 0) begin
            $display("ERROR: unexpected event neuron %0d delta %0d", n, d);
            bad++;
        end else begin
            int en, ed;
            en = expected_neuron.pop_front();
            ed = expected_delta.pop_front();
            if (en != n || ed != d) begin
                $display("ERROR: event neuron %0d delta %0d, expected %0d %0d", n, d, en, ed);
                bad++;
            end
        end
        events++;
    endtask

    always @(posedge clk) begin
        if (event_out_valid && event_out_ready) begin
            if (event_out_data[63]) begin
                end_flits++;
                if (event_out_data[43:0] !== 44'h00000200000) begin
                    $display("ERROR: end flit %h", event_out_data);
                    bad++;
                end
            end else begin
                if (!event_out_data[21]) begin
                    $display("ERROR: event flit with slot 0 invalid");
                    bad++;
                end
                take_slot(event_out_data[21:0]);
                if (event_out_data[43]) take_slot(event_out_data[43:22]);
            end
        end
    end

    task automatic send_flit(input logic [63:0] data);
        event_in_valid = 1'b1;
        event_in_data  = data;
        while (!event_in_ready) @(negedge clk);
        @(negedge clk);
        event_in_valid = 1'b0;
    endtask

    initial begin
        int expected_events;
        build_reference();
        expected_events = expected_neuron.size();
        #20;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        #100;

        packet(8'h03, 4'd0, 12'd0, 128'd0, "clear");
        repeat (30) @(posedge ring_clk);
        packet(8'h02, 4'd4, 12'd0, 128'(THRESHOLD), "threshold");
        packet(8'h02, 4'd4, 12'd1, 128'(SHIFT), "shift");
        packet(8'h02, 4'd0, 12'(AXON / 2), (128'({7'(BASE), 4'(EXPONENT), 11'(LENGTH), 10'(FIRST)}) << 32), "lookup entry");
        for (int w = 0; w < 3; w++) packet(8'h02, 4'd1, 12'(FIRST + w), words[w], "synapse word");

        repeat (10) @(negedge clk);
        send_flit({1'b0, 9'd0, 27'd0, 1'b1, 8'h01, 10'(AXON), DELTA});
        send_flit({1'b1, 9'd0, 27'd0, 1'b1, 8'h01, 10'd0, 8'd0});

        fork
            begin
                while (end_flits == 0) @(posedge clk);
            end
            begin
                repeat (20000) @(posedge clk);
                $display("ERROR: no end flit");
                bad++;
            end
        join_any
        repeat (20) @(posedge clk);

        if (expected_neuron.size() != 0) begin
            $display("ERROR: %0d events missing", expected_neuron.size());
            bad++;
        end
        if (end_flits != 1) begin
            $display("ERROR: %0d end flits", end_flits);
            bad++;
        end
        $display("smoke: %0d events (expected %0d), %0d end flit", events, expected_events, end_flits);
        if (bad == 0) $display("front_core_smoke_tb: PASS");
        else $display("front_core_smoke_tb: %0d errors", bad);
        $finish;
    end

endmodule
