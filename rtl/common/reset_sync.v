// Reset synchronizer for one clock domain
//
// The first two stages clear as soon as the raw reset falls and release it
// two edges after it rises. Two plain stages follow, so that the output both
// asserts and releases on the domain's clock: it is the only reset that
// registers, clock-gate enables and ready gating may use. test_mode hands the
// raw reset straight through so that the tester controls it.
module reset_sync (
    input  wire clk,
    input  wire arst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1_q;
    reg stage2_q;
    reg stage3_q;
    reg stage4_q;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1_q <= 1'b0;
            stage2_q <= 1'b0;
        end else begin
            stage1_q <= 1'b1;
            stage2_q <= stage1_q;
        end
    end

    // assertion is resynchronized here, since stage2_q falls between edges
    always @(posedge clk) begin
        stage3_q <= stage2_q;
        stage4_q <= stage3_q;
    end

    // Bypass as a fixed cell: synthesis otherwise adds the term
    // arst_n & stage4_q to the mux, and the raw reset then reaches every
    // register past the synchronizer whatever test_mode holds.
    wire run_rst_n;

    assign run_rst_n = stage4_q & ~test_mode;

    AO21x1_ASAP7_75t_R u_bypass (
        .A1 (arst_n),
        .A2 (test_mode),
        .B  (run_rst_n),
        .Y  (rst_n)
    );

endmodule
