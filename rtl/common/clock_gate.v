// Clock gate for a group of registers
//
// The synchronized reset is ORed into the enable, so that gated registers
// see the reset edges even when their own enable is low or unknown.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire rst_n,
    input  wire scan_en,
    output wire gclk
);

    wire gate_enable;

    assign gate_enable = enable | ~rst_n;

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (gate_enable),
        .SE   (scan_en),
        .GCLK (gclk)
    );

endmodule
