// Ring head in the south band, one register each way
module ring_head (
    input  wire       ring_clk,
    input  wire       ring_rst_n,

    input  wire [7:0] ring_in_data,
    input  wire       ring_in_frame,
    output wire [7:0] ring_out_data,
    output wire       ring_out_frame,

    output wire [7:0] first_data,
    output wire       first_frame,
    input  wire [7:0] last_data,
    input  wire       last_frame
);

    reg [7:0] in_data_q;
    reg       in_frame_q;
    reg [7:0] out_data_q;
    reg       out_frame_q;

    always @(posedge ring_clk) begin
        if (!ring_rst_n) begin
            in_data_q   <= 8'd0;
            in_frame_q  <= 1'b0;
            out_data_q  <= 8'd0;
            out_frame_q <= 1'b0;
        end else begin
            in_data_q   <= ring_in_data;
            in_frame_q  <= ring_in_frame;
            out_data_q  <= last_data;
            out_frame_q <= last_frame;
        end
    end

    assign first_data     = in_data_q;
    assign first_frame    = in_frame_q & ring_rst_n;
    assign ring_out_data  = out_data_q;
    assign ring_out_frame = out_frame_q & ring_rst_n;

endmodule
