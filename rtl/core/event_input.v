// Event input of the core
//
// The flit at the pins is captured in the input register and written into
// the event FIFO in the next cycle, one entry for each valid spike slot (slot
// 0 first) or one entry for an end of timestep. The FIFO holds eight entries.
// Because event_in_ready comes from a register, it is computed for the worst
// case of a two-spike flit taken in this cycle and another in the next.
module event_input (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        scan_en,

    input  wire        event_in_valid,
    output wire        event_in_ready,
    input  wire [63:0] event_in_data,

    output wire        head_valid,
    output wire        head_end,
    output wire [9:0]  head_axon,
    output wire [7:0]  head_delta,
    input  wire        pop
);

    localparam DEPTH = 8;

    // input register at the pins
    reg        in_valid_q;
    reg        in_kind_q;
    reg  [1:0] in_slot_valid_q;
    reg  [9:0] in_axon0_q;
    reg  [7:0] in_delta0_q;
    reg  [9:0] in_axon1_q;
    reg  [7:0] in_delta1_q;
    reg        ready_q;

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= event_in_valid & ready_q;
        end
    end

    // The data fields load every cycle and are used only with in_valid_q.
    always @(posedge clk) begin
        in_kind_q       <= event_in_data[63];
        in_slot_valid_q <= {event_in_data[53], event_in_data[26]};
        in_axon1_q      <= event_in_data[44:35];
        in_delta1_q     <= event_in_data[34:27];
        in_axon0_q      <= event_in_data[17:8];
        in_delta0_q     <= event_in_data[7:0];
    end

    assign event_in_ready = ready_q & rst_n_sync;

    // entries to write
    wire        push_first;
    wire        push_second;
    wire [18:0] first_entry;
    wire [18:0] second_entry;

    assign push_first   = in_valid_q & (in_kind_q | in_slot_valid_q[0] | in_slot_valid_q[1]);
    assign push_second  = in_valid_q & ~in_kind_q & in_slot_valid_q[0] & in_slot_valid_q[1];
    assign first_entry  = in_kind_q          ? {1'b1, 18'd0} :
                          in_slot_valid_q[0] ? {1'b0, in_axon0_q, in_delta0_q} :
                                               {1'b0, in_axon1_q, in_delta1_q};
    assign second_entry = {1'b0, in_axon1_q, in_delta1_q};

    // FIFO
    reg  [18:0] entry_q [0:DEPTH-1];
    reg  [2:0]  write_pointer_q;
    reg  [2:0]  read_pointer_q;
    reg  [3:0]  count_q;

    wire [2:0]  second_pointer;
    wire [3:0]  count_pushed;
    wire [3:0]  count_reserved;
    wire        pop_taken;

    assign second_pointer = write_pointer_q + 3'd1;
    assign pop_taken      = pop & head_valid;
    assign count_pushed   = count_q + {3'd0, push_first} + {3'd0, push_second};
    assign count_reserved = count_pushed + (ready_q ? 4'd2 : 4'd0);

    wire fifo_clk;

    clock_gate u_fifo_gate (
        .clk     (clk),
        .enable  (push_first),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (fifo_clk)
    );

    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            always @(posedge fifo_clk) begin
                if (push_first && write_pointer_q == i) begin
                    entry_q[i] <= first_entry;
                end else if (push_second && second_pointer == i) begin
                    entry_q[i] <= second_entry;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n_sync) begin
            write_pointer_q <= 3'd0;
            read_pointer_q  <= 3'd0;
            count_q         <= 4'd0;
            ready_q         <= 1'b1;
        end else begin
            write_pointer_q <= write_pointer_q + {2'd0, push_first} + {2'd0, push_second};
            read_pointer_q  <= read_pointer_q + {2'd0, pop_taken};
            // pop is late, so it only picks between the two results
            if (pop_taken) begin
                count_q <= count_pushed - 4'd1;
                ready_q <= (count_reserved <= 4'd7);
            end else begin
                count_q <= count_pushed;
                ready_q <= (count_reserved <= 4'd6);
            end
        end
    end

    // head of the FIFO
    wire [18:0] head_entry;

    assign head_entry = entry_q[read_pointer_q];
    assign head_valid = (count_q != 4'd0);
    assign head_end   = head_entry[18];
    assign head_axon  = head_entry[17:8];
    assign head_delta = head_entry[7:0];

endmodule
