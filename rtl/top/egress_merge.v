// Egress merge of one station
//
// Three sources (the west core, the east core and the station above) share
// the output register. Each source has a skid entry of its own, which with
// the output register makes a two-entry skid buffer per source. Grants go
// round-robin, and the station above keeps its turn for as many grants in a
// row as there are cores above with flits waiting, so every active core gets
// an equal share. The waiting count of this station and those above is
// registered and passed down beside the bus. Station 0 has two output
// registers used in turn, so that the cluster's egress ready reaches only
// their valid bits and the read pointer.
module egress_merge #(
    parameter integer INDEX = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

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

    localparam integer WEST = 2 * INDEX;
    localparam integer EAST = 2 * INDEX + 1;

    // The source core goes into every valid slot and into slot 0 of an end flit.
    function [63:0] tag_source;
        input [63:0] flit;
        input [2:0]  core;
        begin
            tag_source = flit;
            if (flit[21] | flit[63])
                tag_source[20:18] = core;
            if (flit[43])
                tag_source[42:40] = core;
        end
    endfunction

    wire [2:0]  in_valid;
    wire [63:0] in_data [0:2];
    wire [2:0]  skid_valid;
    wire [63:0] skid_data [0:2];
    wire [2:0]  skid_load;
    wire [2:0]  request;
    wire [2:0]  grant;
    wire        main_free;
    wire        advance;
    wire        last_run;
    wire [63:0] next_data;

    reg  [2:0]  turn;
    reg  [2:0]  run;
    reg  [3:0]  waiting;

    assign in_valid   = {above_valid, core_out_valid};
    assign in_data[0] = tag_source(core_out_data[63:0], WEST[2:0]);
    assign in_data[1] = tag_source(core_out_data[127:64], EAST[2:0]);
    assign in_data[2] = above_data;

    assign core_out_ready = ~skid_valid[1:0] & {2{rst_n}};
    assign above_ready    = ~skid_valid[2] & rst_n;
    assign egress_waiting = waiting;

    // arbitration
    assign request   = skid_valid | in_valid;
    assign advance   = main_free & (|request);

    assign grant[0] = request[0] & (turn[0] | (turn[1] & ~request[1] & ~request[2]) | (turn[2] & ~request[2]));
    assign grant[1] = request[1] & (turn[1] | (turn[2] & ~request[2] & ~request[0]) | (turn[0] & ~request[0]));
    assign grant[2] = request[2] & (turn[2] | (turn[0] & ~request[0] & ~request[1]) | (turn[1] & ~request[1]));

    // A count of 0 from above still gives the upstream source one grant,
    // because the count lags the flits by a cycle per station.
    assign last_run = ({1'b0, run} + 4'd1) >= above_waiting;

    always @(posedge clk) begin
        if (!rst_n) begin
            turn <= 3'b001;
            run  <= 3'd0;
        end else if (advance) begin
            if (grant[2] & ~last_run) begin
                turn <= 3'b100;
                run  <= run + 3'd1;
            end else begin
                turn <= {grant[1], grant[0], grant[2]};
                run  <= 3'd0;
            end
        end
    end

    // skid entries
    genvar i;
    generate
        for (i = 0; i < 3; i = i + 1) begin : g_source
            reg        entry_valid;
            reg [63:0] entry_data;
            wire       skid_clk;

            // The entry's data is written with every flit that the source
            // hands over, so that its clock gate does not wait for the grant.
            assign skid_valid[i] = entry_valid;
            assign skid_data[i]  = entry_data;
            assign skid_load[i]  = in_valid[i] & ~entry_valid;

            always @(posedge clk) begin
                if (!rst_n)
                    entry_valid <= 1'b0;
                else
                    entry_valid <= (entry_valid | in_valid[i]) & ~(advance & grant[i]);
            end

            clock_gate u_skid_gate (
                .clk     (clk),
                .enable  (skid_load[i]),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .gclk    (skid_clk)
            );

            always @(posedge skid_clk) begin
                if (!rst_n)
                    entry_data <= 64'd0;
                else
                    entry_data <= in_data[i];
            end
        end
    endgenerate

    // output register
    //
    // The heads are put in priority order by the registered turn first, so
    // that the requests, which arrive late over the wire, only drive the two
    // last levels of the multiplexer.
    wire [63:0] head [0:2];
    wire [63:0] first;
    wire [63:0] second;
    wire [63:0] third;
    wire        first_request;
    wire        second_request;

    assign head[0] = skid_valid[0] ? skid_data[0] : in_data[0];
    assign head[1] = skid_valid[1] ? skid_data[1] : in_data[1];
    assign head[2] = skid_valid[2] ? skid_data[2] : in_data[2];

    assign first  = ({64{turn[0]}} & head[0]) | ({64{turn[1]}} & head[1]) | ({64{turn[2]}} & head[2]);
    assign second = ({64{turn[0]}} & head[1]) | ({64{turn[1]}} & head[2]) | ({64{turn[2]}} & head[0]);
    assign third  = ({64{turn[0]}} & head[2]) | ({64{turn[1]}} & head[0]) | ({64{turn[2]}} & head[1]);

    assign first_request  = |(turn & request);
    assign second_request = |(turn & {request[0], request[2], request[1]});

    assign next_data = first_request ? first : (second_request ? second : third);

    // On the cluster port the ready arrives too late for a clock gate or for
    // the multiplexers of 64 data registers. Station 0 therefore writes its two
    // output registers in turn and sends them in turn, so that egress_ready
    // only clears a valid bit and moves the read pointer. A flit is written
    // only into a register that was free at the start of the cycle, and each
    // register holds its flit through a multiplexer.
    generate
        if (INDEX == 0) begin : g_port_pair
            reg  [1:0]  out_valid;
            reg  [63:0] out_data0;
            reg  [63:0] out_data1;
            reg         write_q;
            reg         read_q;
            wire        sent;

            assign egress_valid = (read_q ? out_valid[1] : out_valid[0]) & rst_n;
            assign egress_data  = read_q ? out_data1 : out_data0;
            assign sent         = (read_q ? out_valid[1] : out_valid[0]) & egress_ready;
            assign main_free    = write_q ? ~out_valid[1] : ~out_valid[0];

            always @(posedge clk) begin
                if (!rst_n) begin
                    out_valid <= 2'b00;
                    write_q   <= 1'b0;
                    read_q    <= 1'b0;
                end else begin
                    out_valid[0] <= (out_valid[0] & ~(sent & ~read_q)) | (advance & ~write_q);
                    out_valid[1] <= (out_valid[1] & ~(sent & read_q)) | (advance & write_q);
                    write_q      <= write_q ^ advance;
                    read_q       <= read_q ^ sent;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    out_data0 <= 64'd0;
                    out_data1 <= 64'd0;
                end else begin
                    if (advance & ~write_q)
                        out_data0 <= next_data;
                    if (advance & write_q)
                        out_data1 <= next_data;
                end
            end
        end else begin : g_gated
            reg         main_valid;
            reg  [63:0] main_data;
            wire        main_clk;

            assign egress_valid = main_valid & rst_n;
            assign egress_data  = main_data;
            assign main_free    = ~main_valid | egress_ready;

            always @(posedge clk) begin
                if (!rst_n)
                    main_valid <= 1'b0;
                else
                    main_valid <= advance | ~main_free;
            end

            clock_gate u_main_gate (
                .clk     (clk),
                .enable  (advance),
                .rst_n   (rst_n),
                .scan_en (scan_en),
                .gclk    (main_clk)
            );

            always @(posedge main_clk) begin
                if (!rst_n)
                    main_data <= 64'd0;
                else
                    main_data <= next_data;
            end
        end
    endgenerate

    // waiting count passed down
    always @(posedge clk) begin
        if (!rst_n)
            waiting <= 4'd0;
        else
            waiting <= {3'd0, request[0]} + {3'd0, request[1]} + above_waiting;
    end

endmodule
