// Ingress fork of one station
//
// Each flit is held in a two-entry skid buffer, tagged with the slots meant
// for each of the three destinations (the west core, the east core and the
// station above). The head is offered to every destination that has a slot in
// it, each copy carrying only its own slots. A delivered bit per destination
// lets every copy leave as soon as its receiver is ready, and the head is
// released when the last copy has gone. Station 0 takes the port's bits into
// its buffer as they are and tags the head, so that no logic lies between the
// cluster's ingress pins and their registers. The other stations tag a flit
// on its way in.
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

    localparam integer WIDTH = (INDEX == 0) ? 64 : 73;

    wire [WIDTH-1:0] buffer_in;
    wire             buffer_in_valid;
    wire             head_valid;
    wire [WIDTH-1:0] head;
    wire [63:0]      head_flit;
    wire [1:0]       head_west;
    wire [1:0]       head_east;
    wire [1:0]       head_above;
    wire [2:0]       head_has;
    wire [2:0]       send;
    wire [2:0]       taken;
    wire             release_head;
    reg  [2:0]       delivered;

    generate
        if (INDEX == 0) begin : g_port
            wire       kind;
            wire [1:0] slot_valid;
            wire [7:0] mask0;
            wire [7:0] mask1;

            assign buffer_in       = ingress_data;
            assign buffer_in_valid = ingress_valid;

            // slot routing of the head
            assign kind       = head[63];
            assign slot_valid = {head[53] & ~kind, head[26]};
            assign mask0      = head[25:18];
            assign mask1      = head[52:45];

            assign head_west  = slot_valid & {mask1[WEST], mask0[WEST]};
            assign head_east  = slot_valid & {mask1[EAST], mask0[EAST]};
            assign head_above = slot_valid & {|(mask1 & ABOVE), |(mask0 & ABOVE)};
            assign head_has   = {|head_above, |head_east, |head_west};

            // Slot 1 of an end flit is cleared. A flit with no destination
            // sends no copy and leaves the head at the next edge.
            assign head_flit = kind ? {head[63:54], 27'd0, head[26:0]} : head;
        end else begin : g_spine
            wire       kind;
            wire [1:0] slot_valid;
            wire [7:0] mask0;
            wire [7:0] mask1;
            wire [1:0] west_slots;
            wire [1:0] east_slots;
            wire [1:0] above_slots;
            wire [2:0] has;

            // slot routing
            assign kind       = ingress_data[63];
            assign slot_valid = {ingress_data[53] & ~kind, ingress_data[26]};
            assign mask0      = ingress_data[25:18];
            assign mask1      = ingress_data[52:45];

            assign west_slots  = slot_valid & {mask1[WEST], mask0[WEST]};
            assign east_slots  = slot_valid & {mask1[EAST], mask0[EAST]};
            assign above_slots = slot_valid & {|(mask1 & ABOVE), |(mask0 & ABOVE)};
            assign has         = {|above_slots, |east_slots, |west_slots};

            // Copies sent upward always have a slot for some station.
            assign buffer_in       = {has, above_slots, east_slots, west_slots, ingress_data};
            assign buffer_in_valid = ingress_valid;

            assign head_flit  = head[63:0];
            assign head_west  = head[65:64];
            assign head_east  = head[67:66];
            assign head_above = head[69:68];
            assign head_has   = head[72:70];
        end
    endgenerate

    skid_buffer #(
        .WIDTH     (WIDTH),
        .PORT_SIDE (INDEX == 0)
    ) u_buffer (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (buffer_in_valid),
        .in_ready  (ingress_ready),
        .in_data   (buffer_in),
        .out_valid (head_valid),
        .out_ready (release_head),
        .out_data  (head)
    );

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
