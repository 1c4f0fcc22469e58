// Neuron core partition: 1,024 neurons, their row lookup, synapse and bank memories, and a ring node
module neuron_core (
    input  wire        clk,
    input  wire        ring_clk,
    input  wire        rst_n,
    input  wire        ring_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,

    input  wire        event_in_valid,
    output wire        event_in_ready,
    input  wire [63:0] event_in_data,
    output wire        event_out_valid,
    input  wire        event_out_ready,
    output wire [63:0] event_out_data,

    input  wire [7:0]  ring_in_data,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out_data,
    output wire        ring_out_frame
);

    // resets
    wire rst_n_sync;
    wire ring_rst_n_sync;

    reset_sync u_rst_sync (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n     (rst_n_sync)
    );

    reset_sync u_ring_rst_sync (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n     (ring_rst_n_sync)
    );

    // The chains are stitched in layout.
    assign scan_out = 2'b00;

    // event input
    wire       head_valid;
    wire       head_end;
    wire [9:0] head_axon;
    wire [7:0] head_delta;
    wire       spike_pop;
    wire       end_pop;
    wire       hold;

    event_input u_event_in (
        .clk            (clk),
        .rst_n_sync     (rst_n_sync),
        .scan_en        (scan_en),
        .event_in_valid (event_in_valid),
        .event_in_ready (event_in_ready),
        .event_in_data  (event_in_data),
        .head_valid     (head_valid),
        .head_end       (head_end),
        .head_axon      (head_axon),
        .head_delta     (head_delta),
        .pop            (spike_pop | end_pop)
    );

    // row lookup
    wire        row_take;
    wire        row_valid;
    wire        row_single;
    wire [9:0]  row_first;
    wire [6:0]  row_last_word;
    wire [7:0]  row_last_mask;
    wire [3:0]  row_exponent;
    wire [6:0]  row_base;
    wire [7:0]  row_delta;
    wire        lookup_busy;
    wire        lookup_access_valid;
    wire        lookup_access_write;
    wire        lookup_access_done;
    wire [63:0] lookup_read_data;

    wire         request;
    wire [1:0]   request_command;
    wire [2:0]   request_target;
    wire [9:0]   request_offset;
    wire [127:0] request_write_data;

    row_lookup u_lookup (
        .clk               (clk),
        .rst_n_sync        (rst_n_sync),
        .scan_en           (scan_en),
        .head_valid        (head_valid),
        .head_end          (head_end),
        .head_axon         (head_axon),
        .head_delta        (head_delta),
        .pop               (spike_pop),
        .hold              (hold),
        .row_take          (row_take),
        .row_valid         (row_valid),
        .row_single        (row_single),
        .row_first         (row_first),
        .row_last_word     (row_last_word),
        .row_last_mask     (row_last_mask),
        .row_exponent      (row_exponent),
        .row_base          (row_base),
        .row_delta         (row_delta),
        .busy              (lookup_busy),
        .access_valid      (lookup_access_valid),
        .access_write      (lookup_access_write),
        .access_address    (request_offset[8:0]),
        .access_write_data (request_write_data[63:0]),
        .access_done       (lookup_access_done),
        .access_read_data  (lookup_read_data)
    );

    // synapse fetch
    wire         lq_stall_q;
    wire         fd_valid;
    wire [127:0] fd_word;
    wire [7:0]   fd_mask;
    wire         fd_first;
    wire [6:0]   fd_base;
    wire [3:0]   fd_exponent;
    wire [7:0]   fd_delta;
    wire         fetch_busy;
    wire         synapse_access_valid;
    wire         synapse_access_write;
    wire         synapse_access_done;
    wire [127:0] synapse_read_data;

    synapse_fetch u_fetch (
        .clk               (clk),
        .rst_n_sync        (rst_n_sync),
        .scan_en           (scan_en),
        .lq_stall_q        (lq_stall_q),
        .row_valid         (row_valid),
        .row_single        (row_single),
        .row_first         (row_first),
        .row_last_word     (row_last_word),
        .row_last_mask     (row_last_mask),
        .row_exponent      (row_exponent),
        .row_base          (row_base),
        .row_delta         (row_delta),
        .row_take          (row_take),
        .fd_valid          (fd_valid),
        .fd_word           (fd_word),
        .fd_mask           (fd_mask),
        .fd_first          (fd_first),
        .fd_base           (fd_base),
        .fd_exponent       (fd_exponent),
        .fd_delta          (fd_delta),
        .busy              (fetch_busy),
        .access_valid      (synapse_access_valid),
        .access_write      (synapse_access_write),
        .access_address    (request_offset),
        .access_write_data (request_write_data),
        .access_done       (synapse_access_done),
        .access_read_data  (synapse_read_data)
    );

    // target sums
    wire         tg_valid;
    wire [79:0]  tg_target;
    wire [127:0] tg_sum;
    wire [127:0] tg_carry;
    wire [7:0]   tg_mask;
    wire [3:0]   tg_exponent;
    wire         target_busy;

    target_sums u_target (
        .clk         (clk),
        .rst_n_sync  (rst_n_sync),
        .scan_en     (scan_en),
        .lq_stall_q  (lq_stall_q),
        .fd_valid    (fd_valid),
        .fd_word     (fd_word),
        .fd_mask     (fd_mask),
        .fd_first    (fd_first),
        .fd_base     (fd_base),
        .fd_exponent (fd_exponent),
        .fd_delta    (fd_delta),
        .tg_valid    (tg_valid),
        .tg_target   (tg_target),
        .tg_sum      (tg_sum),
        .tg_carry    (tg_carry),
        .tg_mask     (tg_mask),
        .tg_exponent (tg_exponent),
        .busy        (target_busy)
    );

    // multiply lanes
    wire         mu_valid;
    wire [7:0]   mu_lane_valid;
    wire [79:0]  mu_target;
    wire [255:0] mu_value;
    wire         multiply_busy;

    multiply_lanes u_multiply (
        .clk           (clk),
        .rst_n_sync    (rst_n_sync),
        .scan_en       (scan_en),
        .lq_stall_q    (lq_stall_q),
        .tg_valid      (tg_valid),
        .tg_target     (tg_target),
        .tg_sum        (tg_sum),
        .tg_carry      (tg_carry),
        .tg_mask       (tg_mask),
        .tg_exponent   (tg_exponent),
        .mu_valid      (mu_valid),
        .mu_lane_valid (mu_lane_valid),
        .mu_target     (mu_target),
        .mu_value      (mu_value),
        .busy          (multiply_busy)
    );

    // scatter-add
    wire         scatter_empty;
    wire         bank_read;
    wire         bank_write;
    wire         bank_clear;
    wire [7:0]   bank_select;
    wire [5:0]   bank_word;
    wire         bank_half;
    wire [31:0]  bank_wdata;
    wire [511:0] bank_rdata;

    scatter_add u_scatter (
        .clk           (clk),
        .rst_n_sync    (rst_n_sync),
        .scan_en       (scan_en),
        .mu_valid      (mu_valid),
        .mu_lane_valid (mu_lane_valid),
        .mu_target     (mu_target),
        .mu_value      (mu_value),
        .lq_stall_q    (lq_stall_q),
        .scatter_empty (scatter_empty),
        .bank_read     (bank_read),
        .bank_write    (bank_write),
        .bank_clear    (bank_clear),
        .bank_select   (bank_select),
        .bank_word     (bank_word),
        .bank_half     (bank_half),
        .bank_wdata    (bank_wdata),
        .bank_rdata    (bank_rdata)
    );

    // sweep and ring accesses to the banks
    wire        sweep_start;
    wire        sweep_busy;
    wire        sweep_done;
    wire [7:0]  threshold;
    wire [4:0]  shift;
    wire        acc_valid;
    wire        acc_write;
    wire        acc_clear;
    wire        acc_target;
    wire [9:0]  acc_addr;
    wire [63:0] acc_wdata;
    wire        acc_done;
    wire [63:0] acc_rdata;
    wire        clear_busy;
    wire [4:0]  fifo_count;
    wire        push0;
    wire [38:0] push0_flit;
    wire        push1;
    wire [38:0] push1_flit;

    sweep u_sweep (
        .clk         (clk),
        .rst_n_sync  (rst_n_sync),
        .scan_en     (scan_en),
        .sweep_start (sweep_start),
        .sweep_busy  (sweep_busy),
        .sweep_done  (sweep_done),
        .threshold   (threshold),
        .shift       (shift),
        .acc_valid   (acc_valid),
        .acc_write   (acc_write),
        .acc_clear   (acc_clear),
        .acc_target  (acc_target),
        .acc_addr    (acc_addr),
        .acc_wdata   (acc_wdata),
        .acc_done    (acc_done),
        .acc_rdata   (acc_rdata),
        .clear_busy  (clear_busy),
        .bank_read   (bank_read),
        .bank_write  (bank_write),
        .bank_clear  (bank_clear),
        .bank_select (bank_select),
        .bank_word   (bank_word),
        .bank_half   (bank_half),
        .bank_wdata  (bank_wdata),
        .bank_rdata  (bank_rdata),
        .fifo_count  (fifo_count),
        .push0       (push0),
        .push0_flit  (push0_flit),
        .push1       (push1),
        .push1_flit  (push1_flit)
    );

    // event output
    event_output u_event_out (
        .clk             (clk),
        .rst_n_sync      (rst_n_sync),
        .scan_en         (scan_en),
        .push0           (push0),
        .push0_flit      (push0_flit),
        .push1           (push1),
        .push1_flit      (push1_flit),
        .fifo_count      (fifo_count),
        .event_out_valid (event_out_valid),
        .event_out_ready (event_out_ready),
        .event_out_data  (event_out_data)
    );

    // control
    wire         acknowledge;
    wire [1:0]   result;
    wire [127:0] read_data;

    core_control u_control (
        .clk                  (clk),
        .rst_n_sync           (rst_n_sync),
        .head_valid           (head_valid),
        .head_end             (head_end),
        .end_pop              (end_pop),
        .hold                 (hold),
        .lookup_busy          (lookup_busy),
        .fetch_busy           (fetch_busy),
        .target_busy          (target_busy),
        .multiply_busy        (multiply_busy),
        .scatter_empty        (scatter_empty),
        .sweep_start          (sweep_start),
        .sweep_busy           (sweep_busy),
        .sweep_done           (sweep_done),
        .clear_busy           (clear_busy),
        .threshold            (threshold),
        .shift                (shift),
        .ring_request         (request),
        .ring_command         (request_command),
        .ring_target          (request_target),
        .ring_offset          (request_offset),
        .ring_write_data      (request_write_data[63:0]),
        .ring_acknowledge     (acknowledge),
        .ring_result          (result),
        .ring_read_data       (read_data),
        .lookup_access_valid  (lookup_access_valid),
        .lookup_access_write  (lookup_access_write),
        .lookup_access_done   (lookup_access_done),
        .lookup_read_data     (lookup_read_data),
        .synapse_access_valid (synapse_access_valid),
        .synapse_access_write (synapse_access_write),
        .synapse_access_done  (synapse_access_done),
        .synapse_read_data    (synapse_read_data),
        .acc_valid            (acc_valid),
        .acc_write            (acc_write),
        .acc_clear            (acc_clear),
        .acc_target           (acc_target),
        .acc_addr             (acc_addr),
        .acc_wdata            (acc_wdata),
        .acc_done             (acc_done),
        .acc_rdata            (acc_rdata)
    );

    // ring node
    ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_rst_n_sync    (ring_rst_n_sync),
        .ring_in_data       (ring_in_data),
        .ring_in_frame      (ring_in_frame),
        .ring_out_data      (ring_out_data),
        .ring_out_frame     (ring_out_frame),
        .core_rst_n         (rst_n_sync),
        .request            (request),
        .request_command    (request_command),
        .request_target     (request_target),
        .request_offset     (request_offset),
        .request_write_data (request_write_data),
        .acknowledge        (acknowledge),
        .result             (result),
        .read_data          (read_data)
    );

endmodule
