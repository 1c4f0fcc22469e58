// Shared state of the cluster testbench and its core stand-ins
package top_bench_pkg;

    // stand-in behaviour, per core
    int unsigned ready_percent [8];
    bit          hold_ready [8];
    int unsigned emit_percent [8];
    logic [63:0] emit_queue [8][$];

    // scoreboard, armed once the spine has been seen in reset
    bit          armed;
    logic [63:0] expect_in [8][$];
    logic [63:0] expect_out [8][$];
    int          errors;
    int          received [8];
    int          emitted [8];
    longint      in_capture_time [8];
    longint      out_load_time [8];
    longint      ring_seen_time [8];

    function automatic logic [63:0] tag_source(logic [63:0] flit, int core);
        logic [63:0] result;
        result = flit;
        if (flit[21] || flit[63])
            result[20:18] = core[2:0];
        if (flit[43])
            result[42:40] = core[2:0];
        return result;
    endfunction

    task automatic fail(string message);
        errors++;
        $display("ERROR %0t: %s", $time, message);
    endtask

endpackage
