// Kasai-NC cluster: eight neuron cores on a spine of four stations
//
// Ingress flits climb the spine from u_station0 and are forked to the cores
// whose mask bits are set; output events are merged on the way down. The ring
// runs from the ring head through u_core0 to u_core7 and back. Chains 16 and
// 17 hold the top's own registers and are stitched in the layout, so they are
// tied low here.
module kasai_nc (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,

    input  wire        ingress_valid,
    output wire        ingress_ready,
    input  wire [63:0] ingress_data,

    output wire        egress_valid,
    input  wire        egress_ready,
    output wire [63:0] egress_data,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [17:0] scan_in,
    output wire [17:0] scan_out
);

    wire         rst_n_sync;
    wire         ring_rst_n_sync;

    wire [7:0]   core_in_valid;
    wire [7:0]   core_in_ready;
    wire [511:0] core_in_data;
    wire [7:0]   core_out_valid;
    wire [7:0]   core_out_ready;
    wire [511:0] core_out_data;

    // spine links, index k is the hop between station k and station k+1
    wire [2:0]   upward_valid;
    wire [2:0]   upward_ready;
    wire [191:0] upward_data;
    wire [2:0]   above_valid;
    wire [2:0]   above_ready;
    wire [191:0] above_data;
    wire [11:0]  above_waiting;
    wire [2:0]   station_rst_n;

    // ring, index k is the byte leaving u_core(k-1), index 0 from the ring head
    wire [71:0]  ring_data;
    wire [8:0]   ring_frame;

    // reset synchronizers
    reset_sync u_rst_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_n_sync)
    );

    reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_rst_n_sync)
    );

    // ring head
    ring_head u_ring_head (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n_sync),
        .ring_in_data   (ring_in_data),
        .ring_in_frame  (ring_in_frame),
        .ring_out_data  (ring_out_data),
        .ring_out_frame (ring_out_frame),
        .first_data     (ring_data[7:0]),
        .first_frame    (ring_frame[0]),
        .last_data      (ring_data[71:64]),
        .last_frame     (ring_frame[8])
    );

    // spine
    station #(
        .INDEX (0)
    ) u_station0 (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .upward_rst_n   (station_rst_n[0]),
        .scan_en        (scan_en),
        .ingress_valid  (ingress_valid),
        .ingress_ready  (ingress_ready),
        .ingress_data   (ingress_data),
        .core_in_valid  (core_in_valid[1:0]),
        .core_in_ready  (core_in_ready[1:0]),
        .core_in_data   (core_in_data[127:0]),
        .upward_valid   (upward_valid[0]),
        .upward_ready   (upward_ready[0]),
        .upward_data    (upward_data[63:0]),
        .core_out_valid (core_out_valid[1:0]),
        .core_out_ready (core_out_ready[1:0]),
        .core_out_data  (core_out_data[127:0]),
        .above_valid    (above_valid[0]),
        .above_ready    (above_ready[0]),
        .above_data     (above_data[63:0]),
        .above_waiting  (above_waiting[3:0]),
        .egress_valid   (egress_valid),
        .egress_ready   (egress_ready),
        .egress_data    (egress_data),
        .egress_waiting ()
    );

    station #(
        .INDEX (1)
    ) u_station1 (
        .clk            (clk),
        .rst_n          (station_rst_n[0]),
        .upward_rst_n   (station_rst_n[1]),
        .scan_en        (scan_en),
        .ingress_valid  (upward_valid[0]),
        .ingress_ready  (upward_ready[0]),
        .ingress_data   (upward_data[63:0]),
        .core_in_valid  (core_in_valid[3:2]),
        .core_in_ready  (core_in_ready[3:2]),
        .core_in_data   (core_in_data[255:128]),
        .upward_valid   (upward_valid[1]),
        .upward_ready   (upward_ready[1]),
        .upward_data    (upward_data[127:64]),
        .core_out_valid (core_out_valid[3:2]),
        .core_out_ready (core_out_ready[3:2]),
        .core_out_data  (core_out_data[255:128]),
        .above_valid    (above_valid[1]),
        .above_ready    (above_ready[1]),
        .above_data     (above_data[127:64]),
        .above_waiting  (above_waiting[7:4]),
        .egress_valid   (above_valid[0]),
        .egress_ready   (above_ready[0]),
        .egress_data    (above_data[63:0]),
        .egress_waiting (above_waiting[3:0])
    );

    station #(
        .INDEX (2)
    ) u_station2 (
        .clk            (clk),
        .rst_n          (station_rst_n[1]),
        .upward_rst_n   (station_rst_n[2]),
        .scan_en        (scan_en),
        .ingress_valid  (upward_valid[1]),
        .ingress_ready  (upward_ready[1]),
        .ingress_data   (upward_data[127:64]),
        .core_in_valid  (core_in_valid[5:4]),
        .core_in_ready  (core_in_ready[5:4]),
        .core_in_data   (core_in_data[383:256]),
        .upward_valid   (upward_valid[2]),
        .upward_ready   (upward_ready[2]),
        .upward_data    (upward_data[191:128]),
        .core_out_valid (core_out_valid[5:4]),
        .core_out_ready (core_out_ready[5:4]),
        .core_out_data  (core_out_data[383:256]),
        .above_valid    (above_valid[2]),
        .above_ready    (above_ready[2]),
        .above_data     (above_data[191:128]),
        .above_waiting  (above_waiting[11:8]),
        .egress_valid   (above_valid[1]),
        .egress_ready   (above_ready[1]),
        .egress_data    (above_data[127:64]),
        .egress_waiting (above_waiting[7:4])
    );

    station #(
        .INDEX (3)
    ) u_station3 (
        .clk            (clk),
        .rst_n          (station_rst_n[2]),
        .upward_rst_n   (),
        .scan_en        (scan_en),
        .ingress_valid  (upward_valid[2]),
        .ingress_ready  (upward_ready[2]),
        .ingress_data   (upward_data[191:128]),
        .core_in_valid  (core_in_valid[7:6]),
        .core_in_ready  (core_in_ready[7:6]),
        .core_in_data   (core_in_data[511:384]),
        .upward_valid   (),
        .upward_ready   (1'b0),
        .upward_data    (),
        .core_out_valid (core_out_valid[7:6]),
        .core_out_ready (core_out_ready[7:6]),
        .core_out_data  (core_out_data[511:384]),
        .above_valid    (1'b0),
        .above_ready    (),
        .above_data     (64'd0),
        .above_waiting  (4'd0),
        .egress_valid   (above_valid[2]),
        .egress_ready   (above_ready[2]),
        .egress_data    (above_data[191:128]),
        .egress_waiting (above_waiting[11:8])
    );

    // cores
    neuron_core u_core0 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0]),
        .event_in_valid  (core_in_valid[0]),
        .event_in_ready  (core_in_ready[0]),
        .event_in_data   (core_in_data[63:0]),
        .event_out_valid (core_out_valid[0]),
        .event_out_ready (core_out_ready[0]),
        .event_out_data  (core_out_data[63:0]),
        .ring_in_data    (ring_data[7:0]),
        .ring_in_frame   (ring_frame[0]),
        .ring_out_data   (ring_data[15:8]),
        .ring_out_frame  (ring_frame[1])
    );

    neuron_core u_core1 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2]),
        .event_in_valid  (core_in_valid[1]),
        .event_in_ready  (core_in_ready[1]),
        .event_in_data   (core_in_data[127:64]),
        .event_out_valid (core_out_valid[1]),
        .event_out_ready (core_out_ready[1]),
        .event_out_data  (core_out_data[127:64]),
        .ring_in_data    (ring_data[15:8]),
        .ring_in_frame   (ring_frame[1]),
        .ring_out_data   (ring_data[23:16]),
        .ring_out_frame  (ring_frame[2])
    );

    neuron_core u_core2 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .event_in_valid  (core_in_valid[2]),
        .event_in_ready  (core_in_ready[2]),
        .event_in_data   (core_in_data[191:128]),
        .event_out_valid (core_out_valid[2]),
        .event_out_ready (core_out_ready[2]),
        .event_out_data  (core_out_data[191:128]),
        .ring_in_data    (ring_data[23:16]),
        .ring_in_frame   (ring_frame[2]),
        .ring_out_data   (ring_data[31:24]),
        .ring_out_frame  (ring_frame[3])
    );

    neuron_core u_core3 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .event_in_valid  (core_in_valid[3]),
        .event_in_ready  (core_in_ready[3]),
        .event_in_data   (core_in_data[255:192]),
        .event_out_valid (core_out_valid[3]),
        .event_out_ready (core_out_ready[3]),
        .event_out_data  (core_out_data[255:192]),
        .ring_in_data    (ring_data[31:24]),
        .ring_in_frame   (ring_frame[3]),
        .ring_out_data   (ring_data[39:32]),
        .ring_out_frame  (ring_frame[4])
    );

    neuron_core u_core4 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[9:8]),
        .scan_out        (scan_out[9:8]),
        .event_in_valid  (core_in_valid[4]),
        .event_in_ready  (core_in_ready[4]),
        .event_in_data   (core_in_data[319:256]),
        .event_out_valid (core_out_valid[4]),
        .event_out_ready (core_out_ready[4]),
        .event_out_data  (core_out_data[319:256]),
        .ring_in_data    (ring_data[39:32]),
        .ring_in_frame   (ring_frame[4]),
        .ring_out_data   (ring_data[47:40]),
        .ring_out_frame  (ring_frame[5])
    );

    neuron_core u_core5 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:10]),
        .scan_out        (scan_out[11:10]),
        .event_in_valid  (core_in_valid[5]),
        .event_in_ready  (core_in_ready[5]),
        .event_in_data   (core_in_data[383:320]),
        .event_out_valid (core_out_valid[5]),
        .event_out_ready (core_out_ready[5]),
        .event_out_data  (core_out_data[383:320]),
        .ring_in_data    (ring_data[47:40]),
        .ring_in_frame   (ring_frame[5]),
        .ring_out_data   (ring_data[55:48]),
        .ring_out_frame  (ring_frame[6])
    );

    neuron_core u_core6 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[13:12]),
        .scan_out        (scan_out[13:12]),
        .event_in_valid  (core_in_valid[6]),
        .event_in_ready  (core_in_ready[6]),
        .event_in_data   (core_in_data[447:384]),
        .event_out_valid (core_out_valid[6]),
        .event_out_ready (core_out_ready[6]),
        .event_out_data  (core_out_data[447:384]),
        .ring_in_data    (ring_data[55:48]),
        .ring_in_frame   (ring_frame[6]),
        .ring_out_data   (ring_data[63:56]),
        .ring_out_frame  (ring_frame[7])
    );

    neuron_core u_core7 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[15:14]),
        .scan_out        (scan_out[15:14]),
        .event_in_valid  (core_in_valid[7]),
        .event_in_ready  (core_in_ready[7]),
        .event_in_data   (core_in_data[511:448]),
        .event_out_valid (core_out_valid[7]),
        .event_out_ready (core_out_ready[7]),
        .event_out_data  (core_out_data[511:448]),
        .ring_in_data    (ring_data[63:56]),
        .ring_in_frame   (ring_frame[7]),
        .ring_out_data   (ring_data[71:64]),
        .ring_out_frame  (ring_frame[8])
    );

    assign scan_out[17:16] = 2'b00;

endmodule
