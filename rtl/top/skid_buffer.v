// Two-entry skid buffer with a registered ready
//
// The head entry drives the output. A flit that arrives while the head is
// held goes into the skid entry, and ready stays low while that entry is
// full, so ready never depends on the output side within the cycle.
module skid_buffer #(
    parameter integer WIDTH     = 64,
    parameter integer PORT_SIDE = 0
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,

    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,

    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             head_valid;
    reg             skid_valid;
    reg [WIDTH-1:0] head_data;
    reg [WIDTH-1:0] skid_data;

    wire head_free;
    wire in_take;
    wire head_load;
    wire skid_load;
    wire head_enable;
    wire skid_enable;
    wire head_clk;
    wire skid_clk;

    assign in_ready  = ~skid_valid & rst_n;
    assign out_valid = head_valid;
    assign out_data  = head_data;

    // handshake
    assign in_take   = in_valid & ~skid_valid;
    assign head_free = ~head_valid | out_ready;
    assign head_load = head_free & (skid_valid | in_take);
    assign skid_load = in_take & ~head_free;

    // Only the valid bit waits for the output side. The skid data is written
    // with every flit taken, so its clock gate does not see the late ready.
    //
    // On a cluster port the input valid arrives too late for a clock gate,
    // whose clock runs ahead of its registers. There each entry loads while it
    // is free, whatever the input holds, and the valid bits alone say what the
    // entries contain.
    generate
        if (PORT_SIDE != 0) begin : g_port_enable
            assign head_enable = head_free;
            assign skid_enable = ~skid_valid;
        end else begin : g_load_enable
            assign head_enable = head_load;
            assign skid_enable = in_take;
        end
    endgenerate

    // entry state
    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            head_valid <= ~head_free | skid_valid | in_take;
            skid_valid <= skid_valid ? ~head_free : skid_load;
        end
    end

    // entry data
    clock_gate u_head_gate (
        .clk     (clk),
        .enable  (head_enable),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        if (!rst_n)
            head_data <= {WIDTH{1'b0}};
        else
            head_data <= skid_valid ? skid_data : in_data;
    end

    clock_gate u_skid_gate (
        .clk     (clk),
        .enable  (skid_enable),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .gclk    (skid_clk)
    );

    always @(posedge skid_clk) begin
        if (!rst_n)
            skid_data <= {WIDTH{1'b0}};
        else
            skid_data <= in_data;
    end

endmodule
