// Reset bypass check, bound into every reset synchronizer
`timescale 1ns/1ps

module reset_bypass_check (
    input wire arst_n,
    input wire test_mode,
    input wire rst_n
);

    integer checks;
    integer violations;

    initial begin
        checks = 0;
        violations = 0;
    end

    // Each change is judged 1 ps later, when the bypass cell has settled
    // whatever order the simulator evaluated it in. A change that comes
    // before an earlier check has run starts a check of its own. Verilator
    // takes always @(...) for combinational logic and loops on the counts.
    always begin
        @(arst_n or test_mode or rst_n);
        fork
            begin
                #1ps;
                if (test_mode === 1'b1 && !$isunknown(arst_n) && !$isunknown(rst_n)) begin
                    checks = checks + 1;
                    if (rst_n !== arst_n) begin
                        violations = violations + 1;
                        if (violations <= 10)
                            $error("%m: rst_n %b and arst_n %b differ at %0t with test_mode high",
                                   rst_n, arst_n, $realtime);
                    end
                end
            end
        join_none
    end

    // A simulator that runs on after $error prints this line after the
    // bench's verdict, which then is no longer the last line.
    final begin
        if (violations != 0 || $test$plusargs("reset_bypass_report"))
            $display("%m: %0d checks with test_mode high, %0d violations",
                     checks, violations);
    end

endmodule

bind reset_sync reset_bypass_check u_reset_bypass_check (
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
);
