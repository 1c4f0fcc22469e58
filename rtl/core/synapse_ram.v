// Synapse memory, wrapper of the 256x128 SRAM with its output register
module synapse_ram (
    input  wire         clk,
    input  wire         rst_n_sync,
    input  wire         scan_en,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [127:0] write_data,
    input  wire         capture,
    output reg  [127:0] read_data
);

    wire [127:0] macro_data;
    wire         gated_clk;
    wire         macro_clk;

    // clock only in the cycles that access the macro
    clock_gate u_macro_gate (
        .clk     (clk),
        .enable  (chip_enable),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram_256x128 u_macro (
        .rd_out  (macro_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (macro_clk),
        .ce_in   (chip_enable)
    );

    // The owner decides which reads are captured, because a stalled fetch
    // repeats its read and only the first one carries a new word.
    clock_gate u_output_gate (
        .clk     (clk),
        .enable  (capture),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    always @(posedge gated_clk) begin
        read_data <= macro_data;
    end

endmodule
