// Row-lookup memory, wrapper of the 256x64 SRAM with its output register
module lookup_ram (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        scan_en,
    input  wire        chip_enable,
    input  wire        write_enable,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire [63:0] macro_data;
    wire        gated_clk;
    wire        macro_clk;
    reg         read_q;

    // clock only in the cycles that access the macro
    clock_gate u_macro_gate (
        .clk     (clk),
        .enable  (chip_enable),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram_256x64 u_macro (
        .rd_out  (macro_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (macro_clk),
        .ce_in   (chip_enable)
    );

    // capture the word in the cycle after a read
    always @(posedge clk) begin
        if (!rst_n_sync) begin
            read_q <= 1'b0;
        end else begin
            read_q <= chip_enable & ~write_enable;
        end
    end

    clock_gate u_output_gate (
        .clk     (clk),
        .enable  (read_q),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    always @(posedge gated_clk) begin
        read_data <= macro_data;
    end

endmodule
