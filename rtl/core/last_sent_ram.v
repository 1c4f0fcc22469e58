// Last-sent values, wrapper of the 128x64 single-port memory
module last_sent_ram (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        write_enable,
    input  wire [6:0]  address,
    input  wire [63:0] write_data,
    output wire [63:0] read_data
);

    wire macro_clk;

    // clock only in the cycles that access the macro
    clock_gate u_macro_gate (
        .clk     (clk),
        .enable  (enable),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram7_128x64 u_macro (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (macro_clk),
        .ce_in   (enable)
    );

endmodule
