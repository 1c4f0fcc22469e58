// Output FIFO and the output register at the pins
//
// The sweep pushes up to two flits a cycle, and the output register takes
// one a cycle from the FIFO whenever it is empty or the station takes its
// flit. Flits are held in a short form (kind and two slots without the core
// field), and the reserved and core bits are driven 0 at the pins.
module event_output #(
    parameter DEPTH   = 16,
    parameter POINTER = 4
) (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         scan_en,
    input  wire         push0,
    input  wire [38:0]  push0_flit,
    input  wire         push1,
    input  wire [38:0]  push1_flit,
    output wire [POINTER:0] fifo_count,
    output wire         event_out_valid,
    input  wire         event_out_ready,
    output wire [63:0]  event_out_data
);

    reg  [38:0]        entry_q [0:DEPTH-1];
    reg  [POINTER-1:0] write_q;
    reg  [POINTER-1:0] read_q;
    reg  [POINTER:0]   count_q;
    reg                out_valid_q;
    reg  [38:0]        out_flit_q;

    wire               load;
    wire               pop;
    wire [POINTER-1:0] write_next;
    wire               gclk_out;

    assign load       = ~out_valid_q | event_out_ready;
    assign pop        = load & (count_q != {(POINTER+1){1'b0}});
    assign write_next = write_q + 1'b1;

    // storage
    integer i;
    always @(posedge clk) begin
        for (i = 0; i < DEPTH; i = i + 1) begin
            if (push0 & ({{(32-POINTER){1'b0}}, write_q} == i))
                entry_q[i] <= push0_flit;
            else if (push1 & ({{(32-POINTER){1'b0}}, write_next} == i))
                entry_q[i] <= push1_flit;
        end
    end

    // pointers and count
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            write_q <= {POINTER{1'b0}};
            read_q  <= {POINTER{1'b0}};
            count_q <= {(POINTER+1){1'b0}};
        end else begin
            write_q <= write_q + {{(POINTER-1){1'b0}}, push0} + {{(POINTER-1){1'b0}}, push1};
            read_q  <= read_q + {{(POINTER-1){1'b0}}, pop};
            count_q <= count_q + {{POINTER{1'b0}}, push0} + {{POINTER{1'b0}}, push1} - {{POINTER{1'b0}}, pop};
        end
    end

    // output register
    always @(posedge clk) begin
        if (!rst_n_sync)
            out_valid_q <= 1'b0;
        else if (load)
            out_valid_q <= pop;
    end

    clock_gate u_gate_out (
        .clk     (clk),
        .enable  (pop),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gclk_out)
    );

    always @(posedge gclk_out) begin
        out_flit_q <= entry_q[read_q];
    end

    // The valid falls with the synchronized reset, a cycle before its register clears.
    assign event_out_valid = out_valid_q & rst_n_sync;
    assign event_out_data  = {out_flit_q[38], 19'd0,
                              out_flit_q[37], 3'b000, out_flit_q[36:19],
                              out_flit_q[18], 3'b000, out_flit_q[17:0]};
    assign fifo_count      = count_q;

endmodule
