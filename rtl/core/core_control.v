// Core control
//
// The end flit at the head of the event FIFO starts the sweep once every
// stage from the row lookup to the bank writes is empty, and is popped when
// the sweep is done. Ring accesses arrive as a held request from the ring
// node. A pending request stops the FIFO for one cycle while the core checks
// that it is idle, then either answers busy or holds new spikes and the sweep
// start until the access is finished. THRESHOLD, SHIFT and STATUS live here.
module core_control (
    input  wire         clk,
    input  wire         rst_n_sync,

    input  wire         head_valid,
    input  wire         head_end,
    output wire         end_pop,
    output wire         hold,

    input  wire         lookup_busy,
    input  wire         fetch_busy,
    input  wire         target_busy,
    input  wire         multiply_busy,
    input  wire         scatter_empty,

    output reg          sweep_start,
    input  wire         sweep_busy,
    input  wire         sweep_done,
    input  wire         clear_busy,
    output reg  [7:0]   threshold,
    output reg  [4:0]   shift,

    input  wire         ring_request,
    input  wire [1:0]   ring_command,
    input  wire [2:0]   ring_target,
    input  wire [9:0]   ring_offset,
    input  wire [63:0]  ring_write_data,
    output reg          ring_acknowledge,
    output reg  [1:0]   ring_result,
    output reg  [127:0] ring_read_data,

    output reg          lookup_access_valid,
    output reg          lookup_access_write,
    input  wire         lookup_access_done,
    input  wire [63:0]  lookup_read_data,
    output reg          synapse_access_valid,
    output reg          synapse_access_write,
    input  wire         synapse_access_done,
    input  wire [127:0] synapse_read_data,

    output reg          acc_valid,
    output reg          acc_write,
    output reg          acc_clear,
    output reg          acc_target,
    output reg  [9:0]   acc_addr,
    output reg  [63:0]  acc_wdata,
    input  wire         acc_done,
    input  wire [63:0]  acc_rdata
);

    localparam IDLE        = 2'd0;
    localparam WAIT        = 2'd1;
    localparam ACKNOWLEDGE = 2'd2;

    localparam READ  = 2'd1;
    localparam WRITE = 2'd2;
    localparam CLEAR = 2'd3;

    localparam RESULT_DONE = 2'b01;
    localparam RESULT_BUSY = 2'b10;

    // request from the ring clock domain
    wire request_seen;

    sync_bit u_request_sync (
        .clk (clk),
        .d   (ring_request),
        .q   (request_seen)
    );

    reg  [1:0] state_q;
    reg        armed_q;
    reg        abandon_q;
    reg        clear_hold_q;
    reg        sweep_active_q;
    reg  [3:0] wait_target_q;

    // idle check
    wire datapath_busy;
    wire core_idle;
    wire pending;

    assign datapath_busy = lookup_busy | fetch_busy | target_busy | multiply_busy | ~scatter_empty;
    assign core_idle     = ~datapath_busy & ~sweep_start & ~sweep_active_q & ~sweep_busy & ~clear_hold_q & ~clear_busy;
    assign pending       = request_seen & armed_q & (state_q == IDLE);
    assign hold          = pending | (state_q == WAIT) | clear_hold_q;

    // registers
    wire [7:0] status;
    reg  [7:0] register_value;

    assign status = {5'd0, clear_hold_q | clear_busy, datapath_busy, sweep_active_q | sweep_busy};

    always @(*) begin
        case (ring_offset[1:0])
            2'd0:    register_value = threshold;
            2'd1:    register_value = {3'd0, shift};
            default: register_value = status;
        endcase
    end

    // access
    wire access_finished;

    assign access_finished = (wait_target_q[0] & lookup_access_done) | (wait_target_q[1] & synapse_access_done) |
                             ((wait_target_q[2] | wait_target_q[3]) & acc_done);

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            // ring_result keeps its value: the ring node can still take an
            // acknowledge that its synchronizer caught just before the reset.
            state_q              <= IDLE;
            armed_q              <= 1'b0;
            abandon_q            <= 1'b0;
            clear_hold_q         <= 1'b0;
            ring_acknowledge     <= 1'b0;
            lookup_access_valid  <= 1'b0;
            synapse_access_valid <= 1'b0;
            acc_valid            <= 1'b0;
            acc_clear            <= 1'b0;
            threshold            <= 8'd0;
            shift                <= 5'd0;
        end else begin
            lookup_access_valid  <= 1'b0;
            synapse_access_valid <= 1'b0;
            acc_valid            <= 1'b0;

            // A request left high across a reset is served only after it has
            // been seen low once.
            if (!request_seen) begin
                armed_q <= 1'b1;
            end

            if (clear_hold_q && acc_done) begin
                clear_hold_q <= 1'b0;
            end

            case (state_q)
                IDLE: begin
                    if (pending) begin
                        if (ring_command == READ && ring_target == 3'd4) begin
                            ring_result      <= RESULT_DONE;
                            ring_acknowledge <= 1'b1;
                            state_q          <= ACKNOWLEDGE;
                        end else if (!core_idle) begin
                            ring_result      <= RESULT_BUSY;
                            ring_acknowledge <= 1'b1;
                            state_q          <= ACKNOWLEDGE;
                        end else if (ring_command == CLEAR) begin
                            acc_valid        <= 1'b1;
                            acc_clear        <= 1'b1;
                            clear_hold_q     <= 1'b1;
                            ring_result      <= RESULT_DONE;
                            ring_acknowledge <= 1'b1;
                            state_q          <= ACKNOWLEDGE;
                        end else if (ring_target == 3'd4) begin
                            if (ring_offset[1:0] == 2'd0) begin
                                threshold <= ring_write_data[7:0];
                            end else begin
                                shift <= ring_write_data[4:0];
                            end
                            ring_result      <= RESULT_DONE;
                            ring_acknowledge <= 1'b1;
                            state_q          <= ACKNOWLEDGE;
                        end else if (ring_target == 3'd0) begin
                            lookup_access_valid <= 1'b1;
                            abandon_q           <= 1'b0;
                            state_q             <= WAIT;
                        end else if (ring_target == 3'd1) begin
                            synapse_access_valid <= 1'b1;
                            abandon_q            <= 1'b0;
                            state_q              <= WAIT;
                        end else begin
                            acc_valid <= 1'b1;
                            acc_clear <= 1'b0;
                            abandon_q <= 1'b0;
                            state_q   <= WAIT;
                        end
                    end
                end
                WAIT: begin
                    if (!request_seen) begin
                        abandon_q <= 1'b1;
                    end
                    if (access_finished) begin
                        ring_result <= RESULT_DONE;
                        if (abandon_q || !request_seen) begin
                            state_q <= IDLE;
                        end else begin
                            ring_acknowledge <= 1'b1;
                            state_q          <= ACKNOWLEDGE;
                        end
                    end
                end
                default: begin
                    if (!request_seen) begin
                        ring_acknowledge <= 1'b0;
                        state_q          <= IDLE;
                    end
                end
            endcase
        end
    end

    // access fields, held from the ring request
    always @(posedge clk) begin
        if (pending) begin
            wait_target_q        <= 4'b0001 << ring_target[1:0];
            lookup_access_write  <= (ring_command == WRITE);
            synapse_access_write <= (ring_command == WRITE);
            acc_write            <= (ring_command == WRITE);
            acc_target           <= (ring_target == 3'd3);
            acc_addr             <= ring_offset;
            acc_wdata            <= ring_write_data[63:0];
        end
    end

    // read data, zero beyond the width of the target
    always @(posedge clk) begin
        if (pending && ring_command == READ && ring_target == 3'd4) begin
            ring_read_data <= {120'd0, register_value};
        end else if (state_q == WAIT && access_finished) begin
            ring_read_data <= ({64'd0, lookup_read_data} & {128{wait_target_q[0]}}) |
                              (synapse_read_data & {128{wait_target_q[1]}}) |
                              ({96'd0, acc_rdata[31:0]} & {128{wait_target_q[2]}}) |
                              ({64'd0, acc_rdata} & {128{wait_target_q[3]}});
        end
    end

    // end of timestep
    wire sweep_ready;

    assign sweep_ready = head_valid & head_end & ~datapath_busy & ~sweep_start & ~sweep_active_q & ~hold & ~clear_busy;
    assign end_pop     = sweep_done & sweep_active_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            sweep_start    <= 1'b0;
            sweep_active_q <= 1'b0;
        end else begin
            sweep_start <= sweep_ready;
            if (sweep_ready) begin
                sweep_active_q <= 1'b1;
            end else if (sweep_done) begin
                sweep_active_q <= 1'b0;
            end
        end
    end

endmodule
