// Stall bench of station 0's ingress: flits with no destination behind a stalled core
//
// The case is row P2 of the Kasai-NC design review: u_core0 holds event_in_ready low while flits
// with no destination arrive among flits for u_core0 and u_core1. The cycle model is written from
// the Kasai-NC interface (sections Ingress flit and Resets) and the Kasai-NC specification
// (sections Top level and spine, Ingress fork and Latency). The interface lets a flit with no
// destination hold its entry for at least one cycle; the specification fixes it to one cycle at
// the head, and that is what we check.
//
// Not checked, because the documents leave it free: the upward outputs while station 0 is in
// reset, data outputs while their valid is low, the egress side beyond egress_valid staying low,
// the port's reset synchronizer (we drive station 0's synchronized reset), and what the cores
// and u_station1 do with their copies.
`timescale 1ps/1ps

module station0_stall_tb;

    localparam integer PERIOD     = 680;
    localparam integer DRIVE      = 100;
    localparam integer MAX_ERRORS = 20;

    // receivers of the ingress fork
    localparam integer CORE0 = 0;
    localparam integer CORE1 = 1;
    localparam integer UP    = 2;

    // flit categories
    localparam integer CAT_SPIKE    = 0;  // spike flit with a destination
    localparam integer CAT_END      = 1;  // end flit with a destination
    localparam integer CAT_NO_VALID = 2;  // spike flit with no valid slot
    localparam integer CAT_NO_MASK  = 3;  // spike flit whose valid slots have an empty mask
    localparam integer CAT_END_INV  = 4;  // end flit whose slot 0 is invalid
    localparam integer CAT_END_NONE = 5;  // end flit whose slot 0 has an empty mask
    localparam integer CATEGORIES   = 6;

    reg          clk = 1'b0;
    reg          rst_n = 1'b0;
    reg          scan_en = 1'b0;
    reg          ingress_valid = 1'b0;
    wire         ingress_ready;
    reg  [63:0]  ingress_data = 64'd0;
    wire [1:0]   core_in_valid;
    reg  [1:0]   core_in_ready = 2'b00;
    wire [127:0] core_in_data;
    wire         upward_valid;
    reg          upward_ready = 1'b0;
    wire [63:0]  upward_data;
    wire         upward_rst_n;
    wire [1:0]   core_out_ready;
    wire         above_ready;
    wire         egress_valid;
    wire [63:0]  egress_data;
    wire [3:0]   egress_waiting;

    always #(PERIOD / 2) clk = ~clk;

    station #(
        .INDEX    (0),
        .STATIONS (4)
    ) dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .upward_rst_n   (upward_rst_n),
        .scan_en        (scan_en),
        .ingress_valid  (ingress_valid),
        .ingress_ready  (ingress_ready),
        .ingress_data   (ingress_data),
        .core_in_valid  (core_in_valid),
        .core_in_ready  (core_in_ready),
        .core_in_data   (core_in_data),
        .upward_valid   (upward_valid),
        .upward_ready   (upward_ready),
        .upward_data    (upward_data),
        .core_out_valid (2'b00),
        .core_out_ready (core_out_ready),
        .core_out_data  (128'd0),
        .above_valid    (1'b0),
        .above_ready    (above_ready),
        .above_data     (64'd0),
        .above_waiting  (4'd0),
        .egress_valid   (egress_valid),
        .egress_ready   (1'b1),
        .egress_data    (egress_data),
        .egress_waiting (egress_waiting)
    );

    // ------------------------------------------------------------------
    // flit rules of the interface

    function automatic string receiver_name(int d);
        case (d)
            CORE0:   return "u_core0";
            CORE1:   return "u_core1";
            default: return "u_station1";
        endcase
    endfunction

    // the slots of flit f that receiver d keeps, {slot 1, slot 0}
    function automatic logic [1:0] kept_slots(logic [63:0] f, int d);
        logic       kind;
        logic       valid0;
        logic       valid1;
        logic [7:0] mask0;
        logic [7:0] mask1;
        logic [7:0] mine;
        kind   = f[63];
        valid0 = f[26];
        valid1 = f[53] & ~kind;
        mask0  = f[25:18];
        mask1  = f[52:45];
        mine   = (d == UP) ? 8'hfc : (8'h01 << d);
        return {valid1 & |(mask1 & mine), valid0 & |(mask0 & mine)};
    endfunction

    function automatic logic [2:0] destinations(logic [63:0] f);
        return {|kept_slots(f, UP), |kept_slots(f, CORE1), |kept_slots(f, CORE0)};
    endfunction

    // the copy that receiver d gets of flit f
    function automatic logic [63:0] copy_for(logic [63:0] f, int d);
        logic [63:0] c;
        logic [1:0]  keep;
        keep = kept_slots(f, d);
        c = f;
        if (f[63])
            c[53:27] = 27'd0;
        c[26] = keep[0];
        c[53] = keep[1];
        return c;
    endfunction

    // a copy as its flit, less what the spine may change
    function automatic logic [63:0] unrouted(logic [63:0] f);
        logic [63:0] c;
        c = f;
        if (f[63])
            c[53:27] = 27'd0;
        c[26] = 1'b0;
        c[53] = 1'b0;
        return c;
    endfunction

    function automatic bit has_valid_slot(logic [63:0] c);
        return c[63] ? c[26] : (c[26] | c[53]);
    endfunction

    // ------------------------------------------------------------------
    // random numbers (xorshift32, so that a seed gives the same run anywhere)

    logic [31:0] rng = 32'h2545f491;

    function automatic logic [31:0] rnd();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    function automatic int below(int n);
        return int'(rnd() % n);
    endfunction

    function automatic logic [26:0] slot(logic valid, logic [7:0] mask);
        logic [31:0] r;
        r = rnd();
        return {valid, mask, r[17:0]};
    endfunction

    // a mask naming at least one core, most often u_core0 or u_core1
    function automatic logic [7:0] some_mask();
        logic [7:0] m;
        case (below(7))
            0, 1:    m = 8'h01;
            2, 3:    m = 8'h02;
            4:       m = 8'h03;
            5:       m = 8'h04 << below(6);
            default: m = 8'(rnd());
        endcase
        if (m == 8'h00)
            m = 8'h01;
        return m;
    endfunction

    // any mask, empty or not
    function automatic logic [7:0] any_mask();
        return below(4) == 0 ? 8'h00 : some_mask();
    endfunction

    function automatic logic [63:0] make_flit(int category);
        logic [63:0] f;
        logic        v0;
        logic        v1;
        logic [31:0] r;
        int          pick;
        case (category)
            CAT_SPIKE: begin
                pick = below(3);
                v0 = pick != 1;
                v1 = pick != 0;
                // an invalid slot may still carry a mask, which must not count
                f = {1'b0, 9'd0, slot(v1, v1 ? some_mask() : any_mask()), slot(v0, v0 ? some_mask() : any_mask())};
            end
            CAT_NO_VALID:
                f = {1'b0, 9'd0, slot(1'b0, any_mask()), slot(1'b0, any_mask())};
            CAT_NO_MASK: begin
                pick = below(3);
                v0 = pick != 1;
                v1 = pick != 0;
                f = {1'b0, 9'd0, slot(v1, v1 ? 8'h00 : any_mask()), slot(v0, v0 ? 8'h00 : any_mask())};
            end
            default: begin
                // end flits: slot 1 holds anything, slot 0 is set below
                r = rnd();
                f = {1'b1, 9'd0, r[26:0], 27'd0};
            end
        endcase
        if (category == CAT_END)
            f[26:0] = slot(1'b1, some_mask());
        else if (category == CAT_END_INV)
            f[26:0] = slot(1'b0, any_mask());
        else if (category == CAT_END_NONE)
            f[26:0] = slot(1'b1, 8'h00);
        return f;
    endfunction

    // ------------------------------------------------------------------
    // reference model of the port buffer, and the scoreboard

    typedef struct packed {
        logic [63:0] flit;
        logic [2:0]  pending;  // copies not yet taken: bit 0 u_core0, bit 1 u_core1, bit 2 upward
        logic [31:0] seq;      // ingress order
    } entry_t;

    typedef struct packed {
        logic [1:0]  dest;
        logic [63:0] copy;
        logic [31:0] seq;
    } expect_t;

    entry_t  model_q[$];
    expect_t expect_q[$];      // copies not yet delivered, in ingress order
    entry_t  lost_q[$];        // recent flits with no destination, to name a wrong delivery

    int    errors = 0;
    int    cycle = 0;          // cycles since the start of the run
    int    case_cycle = 0;     // cycles since the start of the current case
    string case_name = "reset";
    int    ingress_count = 0;  // flits taken, numbered in ingress order
    bit    trace = 1'b0;

    // measurements of a directed case
    int dut_fall;              // first case cycle with ingress_ready low outside reset
    int model_fall;
    int dut_core1_edge;        // edge of the last flit taken by u_core1
    int model_core1_edge;
    int core0_taken;

    // figures of the randomized run
    int accepted [CATEGORIES];
    int delivered [3];
    int stall_cycles;          // ingress_ready low outside reset
    int lost_stall_cycles;     // the same with a flit without destination held
    int reset_offers;          // cycles in reset with ingress_valid high
    int full_resets;           // resets that began with both entries held
    int scored_cycles;

    int category_of [$];       // category of every flit the router made, in order

    task automatic error(string msg);
        errors++;
        $display("ERROR %s cycle %0d (run cycle %0d): %s", case_name, case_cycle, cycle, msg);
        if (errors >= MAX_ERRORS) begin
            $display("station0_stall_tb: FAIL, stopped after %0d errors", errors);
            $fatal(1, "station0_stall_tb failed");
        end
    endtask

    // the outstanding copies for receiver d, oldest first
    function automatic int outstanding(int d, int nth);
        int n;
        n = 0;
        for (int i = 0; i < expect_q.size(); i++)
            if (int'(expect_q[i].dest) == d) begin
                if (n == nth)
                    return i;
                n++;
            end
        return -1;
    endfunction

    function automatic int outstanding_count(int d);
        int n;
        n = 0;
        for (int i = 0; i < expect_q.size(); i++)
            if (int'(expect_q[i].dest) == d)
                n++;
        return n;
    endfunction

    // a copy taken by receiver d in this cycle
    task automatic score_delivery(int d, logic [63:0] data);
        int found;
        int first;
        int at;
        first = outstanding(d, 0);
        if (!has_valid_slot(data)) begin
            error($sformatf("flit without destination delivered to %s: copy %h has no valid slot",
                            receiver_name(d), data));
            return;
        end
        if (d != UP && ((data[26] && !data[18 + d]) || (!data[63] && data[53] && !data[45 + d]))) begin
            error($sformatf("%s got copy %h with a valid slot whose mask does not name it",
                            receiver_name(d), data));
        end
        if (first >= 0 && expect_q[first].copy == data) begin
            expect_q.delete(first);
            delivered[d]++;
            return;
        end
        foreach (lost_q[i]) begin
            if (unrouted(lost_q[i].flit) == unrouted(data)) begin
                error($sformatf("flit without destination delivered to %s: copy %h of ingress flit #%0d (%h)",
                                receiver_name(d), data, lost_q[i].seq, lost_q[i].flit));
                return;
            end
        end
        if (first < 0) begin
            error($sformatf("%s took %h with no copy for it outstanding (duplicated or made up)",
                            receiver_name(d), data));
            return;
        end
        found = -1;
        for (int k = 0; k < expect_q.size(); k++)
            if (found < 0 && int'(expect_q[k].dest) == d && expect_q[k].copy == data)
                found = k;
        if (found < 0) begin
            error($sformatf("%s took %h, expected the copy %h of ingress flit #%0d (altered or duplicated)",
                            receiver_name(d), data, expect_q[first].copy, expect_q[first].seq));
        end else begin
            error($sformatf("%s took the copy of ingress flit #%0d before that of #%0d (out of order or lost)",
                            receiver_name(d), expect_q[found].seq, expect_q[first].seq));
            // drop the skipped copies and the one taken
            at = 0;
            while (at <= found) begin
                if (int'(expect_q[at].dest) == d) begin
                    expect_q.delete(at);
                    found--;
                end else begin
                    at++;
                end
            end
        end
    endtask

    // one cycle: sample at mid-cycle, score the transfers of the coming edge,
    // compare every output with the model, then step the model over the edge
    bit rst_n_before;

    task automatic check_cycle();
        logic        run;
        logic        iv;
        logic        ir;
        logic [63:0] idata;
        logic [1:0]  cv;
        logic [1:0]  cr;
        logic [63:0] cdata [2];
        logic        uv;
        logic        ur;
        logic [63:0] udata;
        logic        exp_ready;
        logic [2:0]  exp_valid;
        logic [63:0] exp_data [3];
        logic [2:0]  taken;
        logic [2:0]  dests;
        logic [2:0]  dut_valid;
        logic [2:0]  dut_ready;
        logic [63:0] dut_data [3];
        entry_t      head;
        int          lost_held;
        string       where;

        run      = rst_n;
        iv       = ingress_valid;
        ir       = ingress_ready;
        idata    = ingress_data;
        cv       = core_in_valid;
        cr       = core_in_ready;
        cdata[0] = core_in_data[63:0];
        cdata[1] = core_in_data[127:64];
        uv       = upward_valid;
        ur       = upward_ready;
        udata    = upward_data;
        dut_valid = {uv, cv};
        dut_ready = {ur, cr};
        dut_data[0] = cdata[0];
        dut_data[1] = cdata[1];
        dut_data[2] = udata;

        // what the documents expect in this cycle
        exp_ready = run && model_q.size() < 2;
        exp_valid = 3'b000;
        for (int d = 0; d < 3; d++) begin
            exp_data[d] = 64'd0;
            if (run && model_q.size() > 0 && model_q[0].pending[d]) begin
                exp_valid[d] = 1'b1;
                exp_data[d]  = copy_for(model_q[0].flit, d);
            end
        end

        if (trace)
            $display("TRACE %s cycle %2d: rst_n %b ingress valid %b ready %b data %h | u_core0 valid %b ready %b | u_core1 valid %b ready %b | up valid %b ready %b | held %0d",
                     case_name, case_cycle, run, iv, ir, idata, cv[0], cr[0], cv[1], cr[1], uv, ur, model_q.size());

        // transfers at the coming edge
        if (iv && ir) begin
            if (!run) begin
                error("ingress_ready was high and a flit was taken while station 0 is in reset");
            end else begin
                ingress_count++;
                dests = destinations(idata);
                for (int d = 0; d < 3; d++)
                    if (dests[d])
                        expect_q.push_back('{dest: d[1:0], copy: copy_for(idata, d), seq: ingress_count});
                if (dests == 3'b000) begin
                    lost_q.push_back('{flit: idata, pending: 3'b000, seq: ingress_count});
                    if (lost_q.size() > 8)
                        void'(lost_q.pop_front());
                end
            end
        end
        for (int d = 0; d < 3; d++) begin
            if (dut_valid[d] && dut_ready[d]) begin
                if (run) begin
                    score_delivery(d, dut_data[d]);
                    if (d == CORE1)
                        dut_core1_edge = case_cycle + 1;
                    if (d == CORE0)
                        core0_taken++;
                end else if (d != UP) begin
                    error($sformatf("%s took a flit while station 0 is in reset", receiver_name(d)));
                end
            end
        end

        // the cycle as the documents fix it
        if (ir !== exp_ready) begin
            where = run ? "" : ", station 0 in reset";
            error($sformatf("ingress_ready is %b, expected %b (entries held: %0d%s)", ir, exp_ready,
                            model_q.size(), where));
        end
        for (int d = 0; d < 3; d++) begin
            if (d == UP && !run)
                continue;
            if (dut_valid[d] !== exp_valid[d])
                error($sformatf("valid to %s is %b, expected %b%s", receiver_name(d), dut_valid[d], exp_valid[d],
                                model_q.size() > 0 && destinations(model_q[0].flit) == 3'b000 ?
                                $sformatf(" (the head, ingress flit #%0d, has no destination)", model_q[0].seq) : ""));
            else if (exp_valid[d] && dut_data[d] !== exp_data[d])
                error($sformatf("data to %s is %h, expected %h (ingress flit #%0d)", receiver_name(d),
                                dut_data[d], exp_data[d], model_q[0].seq));
        end
        if (egress_valid !== 1'b0)
            error("egress_valid is high while no egress source offers a flit");

        // measurements
        if (run && !ir && dut_fall < 0)
            dut_fall = case_cycle;
        if (run && !exp_ready && model_fall < 0)
            model_fall = case_cycle;
        if (model_q.size() > 0 && model_q[0].pending[CORE1] && cr[CORE1] && run)
            model_core1_edge = case_cycle + 1;

        lost_held = 0;
        foreach (model_q[i])
            if (destinations(model_q[i].flit) == 3'b000)
                lost_held++;
        if (run && !exp_ready) begin
            stall_cycles++;
            if (lost_held > 0)
                lost_stall_cycles++;
        end
        if (!run && iv)
            reset_offers++;
        if (!run && rst_n_before && model_q.size() == 2)
            full_resets++;
        scored_cycles++;

        // the model over the edge
        if (!run) begin
            model_q.delete();
            expect_q.delete();
        end else begin
            if (model_q.size() > 0) begin
                head = model_q[0];
                taken = head.pending & dut_ready;
                head.pending = head.pending & ~taken;
                if (head.pending == 3'b000)
                    void'(model_q.pop_front());
                else
                    model_q[0] = head;
            end
            if (iv && exp_ready) begin
                model_q.push_back('{flit: idata, pending: destinations(idata), seq: ingress_count});
            end
        end
        rst_n_before = run;
    endtask

    // ------------------------------------------------------------------
    // router: offers the flits of its list in turn, each until it is taken

    logic [63:0] router_list[$];
    bit          router_holding = 1'b0;

    // drives ingress for this cycle; valid never looks at ready
    task automatic router_drive(bit offer_new, int category);
        if (!router_holding && offer_new) begin
            if (router_list.size() > 0) begin
                ingress_data = router_list.pop_front();
                router_holding = 1'b1;
            end else if (category >= 0) begin
                ingress_data = make_flit(category);
                category_of.push_back(category);
                router_holding = 1'b1;
            end
        end
        if (router_holding) begin
            ingress_valid = 1'b1;
        end else begin
            // data is anything while valid is low, and the port loads it anyway
            ingress_valid = 1'b0;
            ingress_data  = {rnd(), rnd()};
        end
    endtask

    // after the cycle is checked: a flit taken at the edge frees the router
    task automatic router_after();
        if (router_holding && ingress_valid && ingress_ready && rst_n)
            router_holding = 1'b0;
    endtask

    task automatic cycle_with_router(bit offer_new, int category);
        router_drive(offer_new, category);
        @(negedge clk);
        check_cycle();
        router_after();
        @(posedge clk);
        #(DRIVE);
        cycle++;
        case_cycle++;
    endtask

    // ------------------------------------------------------------------
    // directed cases

    localparam logic [63:0] FLIT_CORE0 = {1'b0, 9'd0, 1'b0, 8'h00, 10'd0, 8'd0, 1'b1, 8'h01, 10'd17, 8'sd5};
    localparam logic [63:0] FLIT_CORE1 = {1'b0, 9'd0, 1'b0, 8'h02, 10'd9, 8'd1, 1'b1, 8'h02, 10'd23, -8'sd3};

    // Flits with no destination of each kind, each naming u_core0 or u_core1
    // somewhere that must not count.
    function automatic logic [63:0] no_destination(int category, int n);
        logic [9:0] axon;
        axon = 10'd100 + n[9:0];
        case (category)
            // no valid slot, both masks naming the pair
            CAT_NO_VALID: return {1'b0, 9'd0, 1'b0, 8'h02, axon, 8'd7, 1'b0, 8'h01, axon, 8'd7};
            // valid slots with empty masks, the invalid slot naming u_core0
            CAT_NO_MASK:  return (n % 2 == 0) ?
                                 {1'b0, 9'd0, 1'b0, 8'h01, axon, 8'd7, 1'b1, 8'h00, axon, 8'd7} :
                                 {1'b0, 9'd0, 1'b1, 8'h00, axon, 8'd7, 1'b1, 8'h00, axon, 8'd7};
            // end flit with slot 0 invalid, slot 1 a valid spike for u_core1
            CAT_END_INV:  return {1'b1, 9'd0, 1'b1, 8'h02, axon, 8'd7, 1'b0, 8'h03, axon, 8'd0};
            // end flit with an empty mask, slot 1 a valid spike for u_core0
            default:      return {1'b1, 9'd0, 1'b1, 8'h01, axon, 8'd7, 1'b1, 8'h00, axon, 8'd0};
        endcase
    endfunction

    // Offers its flits back to back from cycle 0. u_core0's ready is low until
    // cycle stall_until and u_core1's is high; station 0 is in reset in cycles
    // reset_from to reset_to - 1 (none when reset_from < 0). The expected fall
    // of ingress_ready and edge of u_core1's last flit are counted by hand from
    // the rules above and checked against both the design and the model.
    task automatic directed(string name, logic [63:0] flits[$], int stall_until, int reset_from, int reset_to,
                            int hand_fall, int hand_core1_edge, int hand_core0_taken, int review_fall,
                            int review_core1_edge);
        string measured;
        string counted;
        string review;
        case_name = name;
        case_cycle = 0;
        dut_fall = -1;
        model_fall = -1;
        dut_core1_edge = -1;
        model_core1_edge = -1;
        core0_taken = 0;
        router_list = flits;
        router_holding = 1'b0;
        upward_ready = 1'b1;
        while (case_cycle < 40) begin
            rst_n = !(reset_from >= 0 && case_cycle >= reset_from && case_cycle < reset_to);
            core_in_ready = {1'b1, case_cycle >= stall_until};
            cycle_with_router(1'b1, -1);
        end
        if (router_holding || router_list.size() > 0)
            error("the router could not hand over every flit in 40 cycles");
        for (int d = 0; d < 3; d++)
            if (outstanding_count(d) > 0)
                error($sformatf("%0d copies for %s were never delivered", outstanding_count(d), receiver_name(d)));
        if (dut_fall != model_fall || dut_fall != hand_fall)
            error($sformatf("ingress_ready fell at cycle %0d, the model says %0d and the count by hand %0d",
                            dut_fall, model_fall, hand_fall));
        if (dut_core1_edge != model_core1_edge || dut_core1_edge != hand_core1_edge)
            error($sformatf("the last flit reached u_core1 at edge %0d, the model says %0d and the count by hand %0d",
                            dut_core1_edge, model_core1_edge, hand_core1_edge));
        if (core0_taken != hand_core0_taken)
            error($sformatf("u_core0 took %0d flits, expected %0d", core0_taken, hand_core0_taken));
        measured = dut_fall < 0 ? "none" : $sformatf("%0d", dut_fall);
        counted  = hand_fall < 0 ? "none" : $sformatf("%0d", hand_fall);
        review   = "";
        if (review_fall >= 0)
            review = $sformatf(", review %0d", review_fall);
        $display("MEASURE %s: ingress_ready falls at cycle %s (documents %s%s), last flit at u_core1 at edge %0d (documents %0d%s)",
                 name, measured, counted, review, dut_core1_edge, hand_core1_edge,
                 review_core1_edge < 0 ? "" : $sformatf(", review %0d", review_core1_edge));
    endtask

    task automatic directed_cases();
        logic [63:0] flits[$];
        int          kinds [4];
        string       kind_name;

        // *Kasai-NC design review*, row P2: u_core0 stalls until cycle 7; a flit
        // for u_core0, three flits with no destination, one for u_core1.
        //   A taken at edge 1 into the head, offered to u_core0 from cycle 1.
        //   N1 taken at edge 2 into the second entry: two entries held, so
        //   ingress_ready is low from cycle 2.
        //   u_core0 ready in cycle 7: A leaves at edge 8, N1 becomes the head.
        //   N2 taken at edge 9, as N1 leaves (edge after it got to the head).
        //   N3 taken at edge 10 and B at edge 11, each straight into the head.
        //   B offered to u_core1 in cycle 11 and in its input register at edge 12.
        // The documents give the review's cycles, 2 and 12.
        flits = '{FLIT_CORE0, no_destination(CAT_NO_VALID, 1), no_destination(CAT_NO_MASK, 2),
                  no_destination(CAT_END_INV, 3), FLIT_CORE1};
        trace = 1'b1;
        directed("review_p2", flits, 7, -1, -1, 2, 12, 1, 2, 12);
        trace = 1'b0;

        // the same with the three flits of one kind each; the count is the same
        kinds = '{CAT_NO_VALID, CAT_NO_MASK, CAT_END_INV, CAT_END_NONE};
        foreach (kinds[k]) begin
            flits = '{FLIT_CORE0, no_destination(kinds[k], 1), no_destination(kinds[k], 2),
                      no_destination(kinds[k], 3), FLIT_CORE1};
            case (kinds[k])
                CAT_NO_VALID: kind_name = "no_valid_slot";
                CAT_NO_MASK:  kind_name = "empty_slot_mask";
                CAT_END_INV:  kind_name = "end_slot0_invalid";
                default:      kind_name = "end_empty_mask";
            endcase
            directed({"review_p2_", kind_name}, flits, 7, -1, -1, 2, 12, 1, 2, 12);
        end

        // without the stall every flit passes in its cycle: ingress_ready stays
        // high, A reaches u_core0 at edge 2 and B, offered in cycle 4, u_core1 at
        // edge 6
        flits = '{FLIT_CORE0, no_destination(CAT_NO_VALID, 1), no_destination(CAT_END_NONE, 2),
                  no_destination(CAT_NO_MASK, 3), FLIT_CORE1};
        directed("no_stall", flits, 0, -1, -1, -1, 6, 1, -1, -1);

        // a reset with both entries held (A and N1) and N2 offered: nothing is
        // taken in reset (cycles 4 to 7), A is discarded although u_core0 is
        // ready from cycle 5, N2 is taken at edge 9 in the first cycle out of
        // reset, and B, taken at edge 10, reaches u_core1 at edge 11
        flits = '{FLIT_CORE0, no_destination(CAT_NO_VALID, 1), no_destination(CAT_END_INV, 2), FLIT_CORE1};
        directed("reset_while_full", flits, 5, 4, 8, 2, 11, 0, -1, -1);
    endtask

    // ------------------------------------------------------------------
    // randomized run

    // a ready that holds each value for a random run of cycles
    typedef struct {
        int  left;
        bit  value;
    } runner_t;

    runner_t runner [3];

    function automatic bit next_ready(int d, int percent_high, int longest);
        if (runner[d].left == 0) begin
            runner[d].value = below(100) < percent_high;
            runner[d].left  = 1 + below(longest);
        end
        runner[d].left--;
        return runner[d].value;
    endfunction

    task automatic random_run(int cycles);
        int  valid_percent;
        int  lost_percent;
        int  ready_percent [3];
        int  longest [3];
        int  category;
        int  reset_left;
        int  next_reset;
        bit  up_reset [2];   // station 0's reset in the two cycles before: u_station1's reset now

        case_name = "random";
        case_cycle = 0;
        router_list.delete();
        router_holding = 1'b0;
        reset_left = 0;
        next_reset = 300 + below(400);
        up_reset = '{1'b0, 1'b0};
        foreach (runner[d])
            runner[d] = '{left: 0, value: 1'b1};

        for (int c = 0; c < cycles; c++) begin
            // a new phase every 200 cycles
            if (c % 200 == 0) begin
                valid_percent = 40 + below(61);
                lost_percent  = 10 * below(10);
                for (int d = 0; d < 3; d++) begin
                    ready_percent[d] = 20 + below(81);
                    longest[d]       = 1 + below(16);
                end
                // u_core0 stalls long in one phase of three, as in the review's case
                if (below(3) == 0) begin
                    ready_percent[CORE0] = 30;
                    longest[CORE0]       = 24;
                end
            end

            // resets, most of them begun with both entries held
            if (reset_left == 0 && c >= next_reset && (model_q.size() == 2 || c >= next_reset + 60)) begin
                reset_left = 1 + below(6);
                next_reset = c + 400 + below(500);
            end
            rst_n = reset_left == 0;
            if (reset_left > 0)
                reset_left--;

            core_in_ready[CORE0] = next_ready(CORE0, ready_percent[CORE0], longest[CORE0]);
            core_in_ready[CORE1] = next_ready(CORE1, ready_percent[CORE1], longest[CORE1]);
            upward_ready = next_ready(UP, ready_percent[UP], longest[UP]) && !up_reset[1];
            up_reset[1] = up_reset[0];
            up_reset[0] = !rst_n;

            if (below(100) < lost_percent)
                category = CAT_NO_VALID + below(4);
            else
                category = below(5) == 0 ? CAT_END : CAT_SPIKE;
            cycle_with_router(below(100) < valid_percent, category);
        end

        // drain: the router stops, every receiver is ready
        rst_n = 1'b1;
        core_in_ready = 2'b11;
        upward_ready = 1'b1;
        for (int c = 0; c < 10 || router_holding; c++)
            cycle_with_router(1'b0, -1);
        for (int d = 0; d < 3; d++)
            if (outstanding_count(d) > 0)
                error($sformatf("%0d copies for %s were never delivered, the first of ingress flit #%0d",
                                outstanding_count(d), receiver_name(d), expect_q[outstanding(d, 0)].seq));
        if (model_q.size() > 0)
            error("the model still holds flits after the drain");
    endtask

    // ------------------------------------------------------------------

    initial begin
        int seed;
        int cycles;
        int n;

        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = 5000;
        rng = 32'h2545f491 ^ (32'h9e3779b9 * seed);
        if (rng == 32'd0)
            rng = 32'h1;
        $display("station0_stall_tb: seed %0d, %0d random cycles", seed, cycles);

        // reset, with the router offering and every receiver ready: nothing may
        // be taken or delivered
        @(posedge clk);
        #(DRIVE);
        rst_n = 1'b0;
        core_in_ready = 2'b11;
        upward_ready = 1'b0;
        case_name = "reset";
        router_list = '{FLIT_CORE0};
        for (int c = 0; c < 6; c++)
            cycle_with_router(1'b1, -1);
        rst_n = 1'b1;
        upward_ready = 1'b1;
        // The held flit is taken in the first cycle out of reset and reaches u_core0 one edge later.
        for (int c = 0; c < 4; c++)
            cycle_with_router(1'b0, -1);
        if (delivered[CORE0] != 1)
            error("the flit offered through the reset did not reach u_core0 once after it");
        delivered[CORE0] = 0;

        directed_cases();

        foreach (accepted[k])
            accepted[k] = 0;
        stall_cycles = 0;
        lost_stall_cycles = 0;
        reset_offers = 0;
        full_resets = 0;
        foreach (delivered[d])
            delivered[d] = 0;
        category_of.delete();
        random_run(cycles);

        // what the randomized run went through: a weak mix would pass unseen
        n = 0;
        foreach (category_of[i]) begin
            accepted[category_of[i]]++;
            n++;
        end
        $display("RANDOM flits offered %0d: spikes %0d, end flits %0d, with no destination %0d no valid slot, %0d empty mask, %0d end slot 0 invalid, %0d end empty mask",
                 n, accepted[CAT_SPIKE], accepted[CAT_END], accepted[CAT_NO_VALID], accepted[CAT_NO_MASK],
                 accepted[CAT_END_INV], accepted[CAT_END_NONE]);
        $display("RANDOM delivered: u_core0 %0d, u_core1 %0d, upward %0d; ingress_ready low %0d cycles, %0d of them with a flit without destination held; %0d resets begun full, %0d offers in reset",
                 delivered[CORE0], delivered[CORE1], delivered[UP], stall_cycles, lost_stall_cycles,
                 full_resets, reset_offers);
        if (cycles >= 2000) begin
            for (int k = 0; k < CATEGORIES; k++)
                if (accepted[k] < 40)
                    error($sformatf("the randomized run offered only %0d flits of category %0d", accepted[k], k));
            if (delivered[CORE0] < 300 || delivered[CORE1] < 300 || delivered[UP] < 100)
                error("the randomized run delivered too few flits");
            if (lost_stall_cycles < 100)
                error("the randomized run rarely held flits without destination under a stall");
            if (full_resets < 2 || reset_offers < 5)
                error("the randomized run reset too rarely with the buffer full or a flit offered");
        end

        if (errors == 0) begin
            $display("station0_stall_tb: %0d cycles checked, 0 errors", scored_cycles);
            $display("station0_stall_tb: PASS");
            $finish;
        end else begin
            $display("station0_stall_tb: FAIL, %0d errors", errors);
            $fatal(1, "station0_stall_tb failed");
        end
    end

endmodule
