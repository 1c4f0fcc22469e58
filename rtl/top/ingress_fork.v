// Ingress fork of one station
//
// Each arriving flit is tagged with the slots meant for each of the three
// destinations (the west core, the east core and the station above) and held
// in a two-entry skid buffer. The head is offered to every destination that
// has a slot in it, each copy carrying only its own slots. A delivered bit per
// destination lets every copy leave as soon as its receiver is ready, and the
// head is released when the last copy has gone.
module ingress_fork #(
    parameter integer INDEX = 0
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         ingress_valid,
    output wire         ingress_ready,
    input  wire [63:0]  ingress_data,

    output wire [1:0]   core_in_valid,
    input  wire [1:0]   core_in_ready,
    output wire [127:0] core_in_data,

    output wire         upward_valid,
    input  wire         upward_ready,
    output wire [63:0]  upward_data
);

    localparam integer WEST = 2 * INDEX;
    localparam integer EAST = 2 * INDEX + 1;
    localparam [7:0] ABOVE = (8'hff << (2 * INDEX + 2)) & 8'hff;

    wire        kind;
    wire [1:0]  slot_valid;
    wire [7:0]  mask0;
    wire [7:0]  mask1;
    wire [63:0] flit;
    wire [1:0]  west_slots;
    wire [1:0]  east_slots;
    wire [1:0]  above_slots;
    wire [2:0]  has;
    wire        keep;

    wire        head_valid;
    wire [72:0] head;
    wire [63:0] head_flit;
    wire [1:0]  head_west;
    wire [1:0]  head_east;
    wire [1:0]  head_above;
    wire [2:0]  head_has;
    wire [2:0]  send;
    wire [2:0]  taken;
    wire        release_head;
    reg  [2:0]  delivered;

    // slot routing
    assign kind       = ingress_data[63];
    assign slot_valid = {ingress_data[53] & ~kind, ingress_data[26]};
    assign mask0      = ingress_data[25:18];
    assign mask1      = ingress_data[52:45];

    assign west_slots  = slot_valid & {mask1[WEST], mask0[WEST]};
    assign east_slots  = slot_valid & {mask1[EAST], mask0[EAST]};
    assign above_slots = slot_valid & {|(mask1 & ABOVE), |(mask0 & ABOVE)};
    assign has         = {|above_slots, |east_slots, |west_slots};

    // The port station clears slot 1 of an end flit and drops flits with no
    // destination. Copies sent upward always have a slot for some station.
    generate
        if (INDEX == 0) begin : g_port
            assign flit = kind ? {ingress_data[63:54], 27'd0, ingress_data[26:0]} : ingress_data;
            assign keep = ingress_valid & (|has);
        end else begin : g_spine
            assign flit = ingress_data;
            assign keep = ingress_valid;
        end
    endgenerate

    skid_buffer #(
        .WIDTH     (73),
        .PORT_SIDE (INDEX == 0)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (keep),
        .in_ready  (ingress_ready),
        .in_data   ({has, above_slots, east_slots, west_slots, flit}),
        .out_valid (head_valid),
        .out_ready (release_head),
        .out_data  (head)
    );

    assign head_flit  = head[63:0];
    assign head_west  = head[65:64];
    assign head_east  = head[67:66];
    assign head_above = head[69:68];
    assign head_has   = head[72:70];

    // copies
    assign send = {3{head_valid & rst_n}} & head_has & ~delivered;
    assign taken = send & {upward_ready, core_in_ready};
    assign release_head = &(~head_has | delivered | {upward_ready, core_in_ready});

    always @(posedge clk) begin
        if (!rst_n)
            delivered <= 3'b000;
        else if (head_valid & release_head)
            delivered <= 3'b000;
        else
            delivered <= delivered | taken;
    end

    assign core_in_valid = send[1:0];
    assign upward_valid  = send[2];

    assign core_in_data[63:0]   = {head_flit[63:54], head_west[1], head_flit[52:27], head_west[0], head_flit[25:0]};
    assign core_in_data[127:64] = {head_flit[63:54], head_east[1], head_flit[52:27], head_east[0], head_flit[25:0]};
    assign upward_data          = {head_flit[63:54], head_above[1], head_flit[52:27], head_above[0], head_flit[25:0]};

endmodule
