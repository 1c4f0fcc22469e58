// Pre-activation bank, wrapper of the 64x64 register file
module bank_ram (
    input  wire        clk,
    input  wire        rst_n_sync,
    input  wire        scan_en,
    input  wire        read_enable,
    input  wire [5:0]  read_address,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_address,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask
);

    wire read_clk;
    wire write_clk;

    // The macro's Liberty puts its whole energy on the clock pins at every edge, whatever
    // the enables say, so each port's clock runs only in the cycles that use it.
    clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_enable),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    clock_gate u_write_gate (
        .clk     (clk),
        .enable  (write_enable),
        .rst_n   (rst_n_sync),
        .scan_en (scan_en),
        .gclk    (write_clk)
    );

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable),
        .raddr_in  (read_address),
        .rdata_out (read_data),
        .wen_in    (write_enable),
        .waddr_in  (write_address),
        .wdata_in  (write_data),
        .wmask_in  (write_mask)
    );

endmodule
