// Macro clock gating check, bound into the memory wrappers
`timescale 1ns/1ps

module macro_clock_check (
    input wire clk,
    input wire rst_n_sync,
    input wire scan_en,
    input wire enable,
    input wire macro_clock
);

    reg      open;
    realtime rise_time;
    realtime fall_time;
    integer  macro_edges;
    integer  idle_edges;
    integer  violations;

    // nothing to judge before the first low phase
    initial begin
        open = 1'b1;
        rise_time = 0.0;
        fall_time = 0.0;
        macro_edges = 0;
        idle_edges = 0;
        violations = 0;
    end

    // Gate condition as it stands just before the rising edge. Sampling at the
    // falling edge alone misses the test-mode reset, which bypasses the
    // synchronizer and can fall later in the low phase.
    always @(clk or enable or rst_n_sync or scan_en) begin
        if (clk === 1'b0)
            open = enable | ~rst_n_sync | scan_en;
    end

    always @(negedge clk)
        fall_time = $realtime;

    always @(posedge clk) begin
        rise_time = $realtime;
        if (open === 1'b0)
            idle_edges = idle_edges + 1;
    end

    // The clk edge of this time step may not be recorded yet when the macro
    // clock rises; a record older than the last falling edge then stands for it.
    always @(posedge macro_clock) begin
        if (macro_clock === 1'b1) begin
            macro_edges = macro_edges + 1;
            if (clk === 1'b0 || (rise_time != $realtime && rise_time > fall_time)) begin
                violations = violations + 1;
                if (violations <= 10)
                    $error("%m: macro clock rose at %0t away from a rising edge of clk", $realtime);
            end else if (open === 1'b0) begin
                violations = violations + 1;
                if (violations <= 10)
                    $error("%m: macro clock rose at %0t after a cycle with its enable low", $realtime);
            end
        end
    end

    // Some simulators run on after $error, so a failing checker prints its
    // line even without the plusarg: the bench's last line is then no pass.
    final begin
        if (violations != 0 || $test$plusargs("macro_clock_report"))
            $display("%m: %0d macro clock edges, %0d idle clk edges, %0d violations",
                     macro_edges, idle_edges, violations);
    end

endmodule

bind lookup_ram macro_clock_check u_macro_clock_check (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .enable      (chip_enable),
    .macro_clock (macro_clk)
);

bind synapse_ram macro_clock_check u_macro_clock_check (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .enable      (chip_enable),
    .macro_clock (macro_clk)
);

bind last_sent_ram macro_clock_check u_macro_clock_check (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .enable      (enable),
    .macro_clock (macro_clk)
);

bind bank_ram macro_clock_check u_read_clock_check (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .enable      (read_enable),
    .macro_clock (read_clk)
);

bind bank_ram macro_clock_check u_write_clock_check (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .scan_en     (scan_en),
    .enable      (write_enable),
    .macro_clock (write_clk)
);
