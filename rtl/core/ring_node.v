// Ring node
//
// Every byte passes from the input register at the pins to the output
// register two ring_clk cycles later. A packet that addresses this core hands
// its access to the core clock domain as a request held high with its fields
// held stable, and the core answers with an acknowledge held until the request
// falls. The result and read data stay unchanged until the core takes its next
// request, even across a core reset, so the request falls as soon as the
// answer is seen and a later core reset no longer changes the status. Reads
// and clears are requested as soon as the address is in, writes once the last
// data byte is in, and the answer must be back before the first data byte or
// the status byte leaves. The core's reset is synchronized here so that a core
// in reset is answered at once.
module ring_node (
    input  wire         ring_clk,
    input  wire         ring_rst_n_sync,

    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_frame,
    output reg  [7:0]   ring_out_data,
    output reg          ring_out_frame,

    input  wire         core_rst_n,

    output reg          request,
    output reg  [1:0]   request_command,
    output reg  [2:0]   request_target,
    output reg  [9:0]   request_offset,
    output reg  [127:0] request_write_data,
    input  wire         acknowledge,
    input  wire [1:0]   result,
    input  wire [127:0] read_data
);

    localparam READ  = 8'h01;
    localparam WRITE = 8'h02;
    localparam CLEAR = 8'h03;

    localparam STATUS_BUSY  = 4'b0010;
    localparam STATUS_RESET = 4'b0100;
    localparam STATUS_ERROR = 4'b1000;

    // synchronizers
    wire core_running;
    wire acknowledge_seen;

    sync_bit u_core_reset_sync (
        .clk (ring_clk),
        .d   (core_rst_n),
        .q   (core_running)
    );

    sync_bit u_acknowledge_sync (
        .clk (ring_clk),
        .d   (acknowledge),
        .q   (acknowledge_seen)
    );

    // input register and byte index
    reg  [7:0] in_data_q;
    reg        in_frame_q;
    reg  [5:0] index_q;

    always @(posedge ring_clk) begin
        in_data_q <= ring_in_data;
    end

    always @(posedge ring_clk) begin
        if (!ring_rst_n_sync) begin
            in_frame_q <= 1'b0;
            index_q    <= 6'd0;
        end else begin
            in_frame_q <= ring_in_frame;
            if (!in_frame_q) begin
                index_q <= 6'd0;
            end else if (index_q != 6'd63) begin
                index_q <= index_q + 6'd1;
            end
        end
    end

    wire at_route;
    wire at_command;
    wire at_address_high;
    wire at_address_low;
    wire at_data;
    wire at_first_data;
    wire at_last_data;
    wire at_status;

    assign at_route        = in_frame_q & (index_q == 6'd0);
    assign at_command      = in_frame_q & (index_q == 6'd1);
    assign at_address_high = in_frame_q & (index_q == 6'd2);
    assign at_address_low  = in_frame_q & (index_q == 6'd3);
    assign at_data         = in_frame_q & (index_q >= 6'd10) & (index_q <= 6'd25);
    assign at_first_data   = in_frame_q & (index_q == 6'd10);
    assign at_last_data    = in_frame_q & (index_q == 6'd25);
    assign at_status       = in_frame_q & (index_q == 6'd32);

    // packet fields
    reg        addressed_q;
    reg        broadcast_q;
    reg  [7:0] command_q;
    reg  [3:0] target_q;
    reg  [3:0] offset_high_q;
    reg  [7:0] offset_low_q;

    always @(posedge ring_clk) begin
        if (at_route) begin
            addressed_q <= in_data_q[7] | (in_data_q[6:0] == 7'd0);
            broadcast_q <= in_data_q[7];
        end
        if (at_command) begin
            command_q <= in_data_q;
        end
        if (at_address_high) begin
            target_q      <= in_data_q[7:4];
            offset_high_q <= in_data_q[3:0];
        end
        if (at_address_low) begin
            offset_low_q <= in_data_q;
        end
    end

    // checks, made while the low address byte is in the input register
    wire [11:0] offset;
    reg         in_range;
    wire        command_known;
    wire        packet_error;
    wire        is_read;
    wire        is_write;
    wire        is_clear;

    assign offset        = {offset_high_q, in_data_q};
    assign is_read       = (command_q == READ);
    assign is_write      = (command_q == WRITE);
    assign is_clear      = (command_q == CLEAR);
    assign command_known = is_read | is_write | is_clear;

    always @(*) begin
        case (target_q)
            4'd0:    in_range = (offset <= 12'd511);
            4'd1:    in_range = (offset <= 12'd1023);
            4'd2:    in_range = (offset <= 12'd1023);
            4'd3:    in_range = (offset <= 12'd127);
            4'd4:    in_range = is_read ? (offset <= 12'd2) : (offset <= 12'd1);
            default: in_range = 1'b0;
        endcase
    end

    assign packet_error = ~command_known | (~is_clear & ~in_range) | (broadcast_q & is_read);

    // access state
    reg        live_q;
    reg        live_read_q;
    reg        launch_q;
    reg        write_q;
    reg        request_live_q;
    reg        got_q;
    reg        substitute_q;
    reg  [3:0] status_q;

    wire       start_early;
    wire       start_write;
    wire       start;
    wire       handshake_free;
    wire       answer;
    wire       done_now;
    wire       got_now;
    wire       read_ready;
    wire       write_blocked;
    wire [3:0] status_now;

    assign start_early    = at_address_low & addressed_q & ~packet_error & core_running & (is_read | is_clear);
    assign start_write    = at_last_data & write_q & core_running;
    assign start          = start_early | start_write | launch_q;
    assign handshake_free = ~request & ~acknowledge_seen;
    assign answer         = request & request_live_q & acknowledge_seen & ~got_q;
    assign got_now        = got_q | answer;
    assign done_now       = status_q[0] | (answer & result[0]);
    assign read_ready     = live_q & live_read_q & got_now & done_now;
    assign write_blocked  = at_data & write_q & request;
    assign status_now     = status_q | (answer ? {2'b00, result} : 4'b0000) | ((live_q & ~got_now) ? STATUS_BUSY : 4'b0000);

    always @(posedge ring_clk) begin
        if (!ring_rst_n_sync) begin
            request        <= 1'b0;
            request_live_q <= 1'b0;
            live_q         <= 1'b0;
            live_read_q    <= 1'b0;
            launch_q       <= 1'b0;
            write_q        <= 1'b0;
            got_q          <= 1'b0;
            substitute_q   <= 1'b0;
            status_q       <= 4'b0000;
        end else begin
            // handshake
            if (answer) begin
                got_q    <= 1'b1;
                status_q <= status_q | {2'b00, result};
            end
            if (request && acknowledge_seen) begin
                request        <= 1'b0;
                request_live_q <= 1'b0;
            end else if (request && !core_running) begin
                request        <= 1'b0;
                request_live_q <= 1'b0;
                if (request_live_q && live_q) begin
                    status_q <= status_q | STATUS_RESET;
                    live_q   <= 1'b0;
                end
            end else if (start && handshake_free) begin
                request        <= 1'b1;
                request_live_q <= 1'b1;
            end
            if (start && handshake_free) begin
                launch_q <= 1'b0;
            end else if (start) begin
                launch_q <= 1'b1;
            end
            if (launch_q && !core_running) begin
                launch_q <= 1'b0;
                live_q   <= 1'b0;
                status_q <= status_q | STATUS_RESET;
            end

            // packet steps
            if (at_route) begin
                live_q         <= 1'b0;
                launch_q       <= 1'b0;
                write_q        <= 1'b0;
                got_q          <= 1'b0;
                substitute_q   <= 1'b0;
                status_q       <= 4'b0000;
                request_live_q <= 1'b0;
            end
            if (at_address_low && addressed_q) begin
                live_read_q <= is_read;
                if (packet_error) begin
                    status_q <= STATUS_ERROR;
                end else if (!core_running) begin
                    status_q <= STATUS_RESET;
                end else begin
                    live_q  <= 1'b1;
                    write_q <= is_write;
                end
            end
            if (write_blocked) begin
                write_q  <= 1'b0;
                live_q   <= 1'b0;
                status_q <= status_q | STATUS_BUSY;
            end
            if (at_last_data && write_q && !core_running) begin
                write_q  <= 1'b0;
                live_q   <= 1'b0;
                status_q <= status_q | STATUS_RESET;
            end
            if (at_first_data && live_q && live_read_q) begin
                if (read_ready) begin
                    substitute_q <= 1'b1;
                end else begin
                    live_q         <= 1'b0;
                    launch_q       <= 1'b0;
                    request_live_q <= 1'b0;
                    if (!got_now) begin
                        status_q <= status_q | STATUS_BUSY;
                    end
                end
            end
            if (at_last_data && live_read_q) begin
                substitute_q <= 1'b0;
                live_q       <= 1'b0;
            end
            if (at_status) begin
                live_q         <= 1'b0;
                launch_q       <= 1'b0;
                request_live_q <= 1'b0;
            end
        end
    end

    // held request fields
    always @(posedge ring_clk) begin
        if (start && handshake_free) begin
            request_command <= command_q[1:0];
            request_target  <= target_q[2:0];
            request_offset  <= start_early ? {offset_high_q[1:0], in_data_q} : {offset_high_q[1:0], offset_low_q};
        end
    end

    genvar b;
    generate
        for (b = 0; b < 16; b = b + 1) begin : g_write_byte
            always @(posedge ring_clk) begin
                if (at_data && write_q && !request && index_q == b + 10) begin
                    request_write_data[8*b+7:8*b] <= in_data_q;
                end
            end
        end
    endgenerate

    // output register
    wire [3:0] data_byte;
    wire [7:0] read_byte;

    assign data_byte = index_q[3:0] - 4'd10;
    assign read_byte = read_data[8*data_byte +: 8];

    always @(posedge ring_clk) begin
        if (!ring_rst_n_sync) begin
            ring_out_data  <= 8'd0;
            ring_out_frame <= 1'b0;
        end else begin
            ring_out_frame <= in_frame_q;
            if (at_route && !in_data_q[7]) begin
                ring_out_data <= {1'b0, in_data_q[6:0] - 7'd1};
            end else if (at_first_data && live_q && read_ready) begin
                ring_out_data <= read_byte;
            end else if (at_data && substitute_q) begin
                ring_out_data <= read_byte;
            end else if (at_status && addressed_q) begin
                ring_out_data <= in_data_q | {4'd0, status_now};
            end else begin
                ring_out_data <= in_data_q;
            end
        end
    end

endmodule
