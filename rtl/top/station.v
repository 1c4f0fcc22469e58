// Spine station serving one pair of cores
//
// Station 0 stands in the south band, where its ingress and egress registers
// are the cluster's port registers, and it takes the synchronized reset as it
// is. Each station registers the reset that it passes up, and stations 1 to 3
// register the one that they take, so that no reset or ready gating crosses
// more than one hop in a cycle. Station k therefore enters and leaves reset
// k + 1 cycles after station 0, which is safe because each side of a link
// gates its own valid or ready.
module station #(
    parameter integer INDEX    = 0,
    parameter integer STATIONS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    output wire         upward_rst_n,
    input  wire         scan_en,

    // ingress, from below and on to the cores and upward
    input  wire         ingress_valid,
    output wire         ingress_ready,
    input  wire [63:0]  ingress_data,

    output wire [1:0]   core_in_valid,
    input  wire [1:0]   core_in_ready,
    output wire [127:0] core_in_data,

    output wire         upward_valid,
    input  wire         upward_ready,
    output wire [63:0]  upward_data,

    // egress, from the cores and from above on to below
    input  wire [1:0]   core_out_valid,
    output wire [1:0]   core_out_ready,
    input  wire [127:0] core_out_data,

    input  wire         above_valid,
    output wire         above_ready,
    input  wire [63:0]  above_data,
    input  wire [3:0]   above_waiting,

    output wire         egress_valid,
    input  wire         egress_ready,
    output wire [63:0]  egress_data,
    output wire [3:0]   egress_waiting
);

    wire local_rst_n;

    generate
        if (INDEX == 0) begin : g_port_reset
            assign local_rst_n = rst_n;
        end else begin : g_staged_reset
            reg rst_n_q;

            always @(posedge clk)
                rst_n_q <= rst_n;

            assign local_rst_n = rst_n_q;
        end
    endgenerate

    // The reset for the station above has a register of its own, so that the
    // long hop is a two-pin wire and not a branch of this station's reset tree.
    generate
        if (INDEX < STATIONS - 1) begin : g_upward_reset
            reg upward_rst_n_q;

            always @(posedge clk)
                upward_rst_n_q <= rst_n;

            assign upward_rst_n = upward_rst_n_q;
        end else begin : g_last_station
            assign upward_rst_n = 1'b1;
        end
    endgenerate

    ingress_fork #(
        .INDEX (INDEX)
    ) u_fork (
        .clk           (clk),
        .rst_n         (local_rst_n),
        .scan_en       (scan_en),
        .ingress_valid (ingress_valid),
        .ingress_ready (ingress_ready),
        .ingress_data  (ingress_data),
        .core_in_valid (core_in_valid),
        .core_in_ready (core_in_ready),
        .core_in_data  (core_in_data),
        .upward_valid  (upward_valid),
        .upward_ready  (upward_ready),
        .upward_data   (upward_data)
    );

    egress_merge #(
        .INDEX (INDEX)
    ) u_merge (
        .clk            (clk),
        .rst_n          (local_rst_n),
        .scan_en        (scan_en),
        .core_out_valid (core_out_valid),
        .core_out_ready (core_out_ready),
        .core_out_data  (core_out_data),
        .above_valid    (above_valid),
        .above_ready    (above_ready),
        .above_data     (above_data),
        .above_waiting  (above_waiting),
        .egress_valid   (egress_valid),
        .egress_ready   (egress_ready),
        .egress_data    (egress_data),
        .egress_waiting (egress_waiting)
    );

endmodule
