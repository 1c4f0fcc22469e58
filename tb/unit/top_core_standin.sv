// Stand-in for neuron_core in the cluster testbench
//
// It takes input flits with a random registered ready and checks each one
// against the scoreboard, and sends the flits queued for it from a registered
// output. The ring passes through an input and an output register, and each
// scan chain is inverted so that the bench can see its wiring.
module neuron_core (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,
    input  wire        event_in_valid,
    output wire        event_in_ready,
    input  wire [63:0] event_in_data,
    output wire        event_out_valid,
    input  wire        event_out_ready,
    output wire [63:0] event_out_data,
    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame
);
    import top_bench_pkg::*;

    int id;
    string name;

    initial begin
        name = $sformatf("%m");
        id = name[name.len() - 1] - "0";
    end

    wire core_rst_n;
    wire ring_rst_n_sync;

    reset_sync u_rst_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_rst_n_sync)
    );

    // input register
    reg        in_ready_q;
    reg [63:0] in_data_q;
    logic [63:0] expected;

    assign event_in_ready = in_ready_q & core_rst_n;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            in_ready_q <= 1'b0;
        end else begin
            in_ready_q <= !hold_ready[id] && ($urandom_range(99) < ready_percent[id]);
            if (armed && event_in_valid && event_in_ready) begin
                in_data_q <= event_in_data;
                received[id]++;
                in_capture_time[id] = $time;
                if (!event_in_data[26] && !event_in_data[53])
                    fail($sformatf("core %0d got a flit with no valid slot: %h", id, event_in_data));
                if (expect_in[id].size() == 0) begin
                    fail($sformatf("core %0d got an unexpected flit %h", id, event_in_data));
                end else begin
                    expected = expect_in[id].pop_front();
                    if (event_in_data !== expected)
                        fail($sformatf("core %0d got %h, expected %h", id, event_in_data, expected));
                end
            end
        end
    end

    // output register
    reg        out_valid_q;
    reg [63:0] out_data_q;

    assign event_out_valid = out_valid_q & core_rst_n;
    assign event_out_data  = out_data_q;

    always @(posedge clk) begin
        if (!core_rst_n) begin
            out_valid_q <= 1'b0;
            out_data_q  <= 64'd0;
        end else if (!out_valid_q || event_out_ready) begin
            if (emit_queue[id].size() > 0 && $urandom_range(99) < emit_percent[id]) begin
                out_data_q  <= emit_queue[id][0];
                out_valid_q <= 1'b1;
                expect_out[id].push_back(tag_source(emit_queue[id][0], id));
                void'(emit_queue[id].pop_front());
                emitted[id]++;
                out_load_time[id] = $time;
            end else begin
                out_valid_q <= 1'b0;
            end
        end
    end

    // ring pass-through
    reg [7:0] ring_in_q;
    reg       ring_in_frame_q;
    reg [7:0] ring_out_q;
    reg       ring_out_frame_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n_sync) begin
            ring_in_q        <= 8'd0;
            ring_in_frame_q  <= 1'b0;
            ring_out_q       <= 8'd0;
            ring_out_frame_q <= 1'b0;
        end else begin
            ring_in_q        <= ring_in_data;
            ring_in_frame_q  <= ring_in_frame;
            ring_out_q       <= ring_in_q;
            ring_out_frame_q <= ring_in_frame_q;
            if (ring_in_frame && !ring_in_frame_q)
                ring_seen_time[id] = $time;
        end
    end

    assign ring_out_data  = ring_out_q;
    assign ring_out_frame = ring_out_frame_q;
    assign scan_out       = ~scan_in;

endmodule
