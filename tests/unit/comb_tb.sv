//------------------------------------------------------------------------------
// comb_tb.sv : combiner unit testbench
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module comb_tb #(parameter real CORE_PERIOD_NS = 10.0);

    //--------------------------------------------------------------------------
    // Clock, reset, watchdog
    //--------------------------------------------------------------------------
    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #200000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    //--------------------------------------------------------------------------
    // Device under test
    //--------------------------------------------------------------------------
    reg  [15:0]  cfg_tol = 16'h0100;
    reg  [2:0]   res_done = 3'b000;
    reg  [8:0]   res_nmatch = 9'd0;
    reg  [203:0] res_match = 204'd0;
    reg  [2:0]   res_overlap = 3'b000;
    reg  [8:0]   res_nun1 = 9'd0;
    reg  [191:0] res_un1 = 192'd0;
    reg  [8:0]   res_nun2 = 9'd0;
    reg  [191:0] res_un2 = 192'd0;
    reg  [11:0]  res_shift = {4'd8, 4'd8, 4'd8};
    reg  [29:0]  res_offset = {10'd128, 10'd128, 10'd128};
    reg  [25:0]  event_time = 26'd0;
    reg          out_ready = 1'b1;
    reg  [2:0]   resc_gnt;
    reg  [2:0]   resc_valid = 3'b000;
    reg  [95:0]  resc_rdata = 96'd0;

    wire         take;
    wire         out_valid;
    wire [63:0]  out_data;
    wire [2:0]   resc_req;
    wire [7:0]   resc_addr;
    wire         cnt_resolved;
    wire         cnt_class1;
    wire         cnt_class2;
    wire         cnt_class3;
    wire         cnt_no_position;
    wire         idle;

    kdl_combiner #(
        .DETECTOR (1)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_tol         (cfg_tol),
        .res_done        (res_done),
        .res_nmatch      (res_nmatch),
        .res_match       (res_match),
        .res_overlap     (res_overlap),
        .res_nun1        (res_nun1),
        .res_un1         (res_un1),
        .res_nun2        (res_nun2),
        .res_un2         (res_un2),
        .res_shift       (res_shift),
        .res_offset      (res_offset),
        .event_time      (event_time),
        .take            (take),
        .out_valid       (out_valid),
        .out_data        (out_data),
        .out_ready       (out_ready),
        .resc_req        (resc_req),
        .resc_addr       (resc_addr),
        .resc_gnt        (resc_gnt),
        .resc_valid      (resc_valid),
        .resc_rdata      (resc_rdata),
        .cnt_resolved    (cnt_resolved),
        .cnt_class1      (cnt_class1),
        .cnt_class2      (cnt_class2),
        .cnt_class3      (cnt_class3),
        .cnt_no_position (cnt_no_position),
        .idle            (idle)
    );

    //--------------------------------------------------------------------------
    // Layer side: results handshake and rescue port
    //--------------------------------------------------------------------------
    integer errors = 0;
    integer busy_cycles = 0;
    integer worst_cycles = 0;
    integer rescue_reads = 0;
    reg [1:0]  read_layer;
    reg [7:0]  read_addr;
    reg [31:0] map_word = 32'd0;
    reg [1:0]  pending = 2'd0;

    // Grant at once, or a cycle later as the layer gives it
    reg       layer_grant = 1'b0;
    reg [2:0] grant_reg;

    always @(posedge clk)
        grant_reg <= (busy_cycles == 0 && grant_reg == 3'b000) ? resc_req : 3'b000;

    always @(*) begin
        resc_gnt = 3'b000;
        if (layer_grant)
            resc_gnt = grant_reg;
        else if (busy_cycles == 0)
            resc_gnt = resc_req;
    end

    always @(posedge clk) begin
        if (busy_cycles > 0 && resc_req != 3'b000)
            busy_cycles <= busy_cycles - 1;
        resc_valid <= 3'b000;
        if (|resc_gnt) begin
            rescue_reads <= rescue_reads + 1;
            read_layer   <= resc_gnt[2] ? 2'd2 : resc_gnt[1] ? 2'd1 : 2'd0;
            read_addr    <= resc_addr;
            pending      <= 2'd2;
        end else if (pending != 2'd0) begin
            pending <= pending - 2'd1;
            if (pending == 2'd1) begin
                resc_valid[read_layer]            <= 1'b1;
                resc_rdata                        <= 96'hDEAD_BEEF_DEAD_BEEF_DEAD_BEEF;
                resc_rdata[32*read_layer +: 32]   <= map_word;
            end
        end
        if (take)
            res_done <= 3'b000;
    end

    //--------------------------------------------------------------------------
    // Counters seen
    //--------------------------------------------------------------------------
    integer seen_resolved = 0;
    integer seen_class [1:3];
    integer seen_none = 0;

    initial begin
        seen_class[1] = 0;
        seen_class[2] = 0;
        seen_class[3] = 0;
    end

    always @(posedge clk) begin
        if (cnt_resolved)
            seen_resolved <= seen_resolved + 1;
        if (cnt_class1)
            seen_class[1] <= seen_class[1] + 1;
        if (cnt_class2)
            seen_class[2] <= seen_class[2] + 1;
        if (cnt_class3)
            seen_class[3] <= seen_class[3] + 1;
        if (cnt_no_position)
            seen_none <= seen_none + 1;
    end

    // Cycles between two takes, which is the time that an event holds the
    // combiner when the next one is already waiting
    integer cycle_count = 0;
    integer take_cycle = 0;
    integer take_interval = 0;

    always @(posedge clk) begin
        cycle_count <= cycle_count + 1;
        if (take) begin
            take_interval <= cycle_count - take_cycle;
            take_cycle    <= cycle_count;
        end
    end

    // Rescue request timing. In the block the next search starts two cycles
    // after the take and reaches map port 1 in the sixth, so a request raised
    // by the fifth cycle after the take is granted at once. A later first
    // request could wait behind the search.
    localparam RESCUE_LATEST = 5;

    reg [2:0] last_req = 3'b000;
    integer   rescue_requests = 0;

    always @(posedge clk) begin
        last_req <= resc_req;
        if (resc_req != 3'b000 && last_req == 3'b000) begin
            rescue_requests <= rescue_requests + 1;
            if (cycle_count - take_cycle > RESCUE_LATEST) begin
                $display("ERROR rescue request %0d cycles after the take, latest %0d",
                         cycle_count - take_cycle, RESCUE_LATEST);
                errors = errors + 1;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Event helpers
    //--------------------------------------------------------------------------
    function [16:0] d17(input integer value);
        d17 = value[16:0];
    endfunction

    task clear_event;
        begin
            res_nmatch  = 9'd0;
            res_match   = {204{1'b1}};
            res_overlap = 3'b000;
            res_nun1    = 9'd0;
            res_un1     = {192{1'b1}};
            res_nun2    = 9'd0;
            res_un2     = {192{1'b1}};
        end
    endtask

    task set_match(input integer layer, input integer index, input integer value);
        begin
            res_match[68*layer + 17*index +: 17] = d17(value);
            if (res_nmatch[3*layer +: 3] < index + 1)
                res_nmatch[3*layer +: 3] = index + 1;
        end
    endtask

    task set_unpaired(input integer layer, input integer end_number, input integer index, input integer value);
        begin
            if (end_number == 1) begin
                res_un1[64*layer + 16*index +: 16] = value[15:0];
                if (res_nun1[3*layer +: 3] < index + 1)
                    res_nun1[3*layer +: 3] = index + 1;
            end else begin
                res_un2[64*layer + 16*index +: 16] = value[15:0];
                if (res_nun2[3*layer +: 3] < index + 1)
                    res_nun2[3*layer +: 3] = index + 1;
            end
        end
    endtask

    // Word of detector 1 without overlap, positioned by the reference model
    function [63:0] event_word(input integer class_code, input integer pair, input integer first,
                               input integer second, input [25:0] mcp_time);
        int x;
        int y;
        begin
            kdl_model_pkg::kdl_detector_model::position(pair, first, second, x, y);
            event_word = {1'b1, class_code[1:0], 1'b0, pair[1:0], x[15:0], y[15:0], mcp_time};
        end
    endfunction

    // Offer the event and wait for its word, or for its no-position count.
    // read_req is the request expected on the port, even if it is withdrawn.
    task run_event(input [63:0] expected, input integer emits, input integer reads,
                   input [2:0] read_req, input [7:0] read_at, input integer max_cycles);
        integer cycles;
        integer reads_before;
        reg     got;
        reg     saw_req;
        reg     port_free;
        begin
            reads_before = rescue_reads;
            port_free    = (busy_cycles == 0);
            event_time   = expected[25:0];
            @(negedge clk);
            res_done = 3'b111;
            cycles   = 0;
            got      = 1'b0;
            saw_req  = 1'b0;
            while (!got && cycles < max_cycles) begin
                @(negedge clk);
                cycles = cycles + 1;
                if (resc_req != 3'b000) begin
                    saw_req = 1'b1;
                    if (resc_req != read_req || resc_addr != read_at) begin
                        $display("ERROR rescue request %b at %0d, expected %b at %0d",
                                 resc_req, resc_addr, read_req, read_at);
                        errors = errors + 1;
                    end
                end
                if (emits != 0 && out_valid && out_ready)
                    got = 1'b1;
                if (emits == 0 && cnt_no_position)
                    got = 1'b1;
            end
            if (!got) begin
                $display("ERROR no result after %0d cycles", cycles);
                errors = errors + 1;
            end else if (emits != 0 && out_data !== expected) begin
                $display("ERROR word %h, expected %h", out_data, expected);
                errors = errors + 1;
            end else begin
                $display("event %h done after %0d cycles", expected, cycles);
            end
            @(negedge clk);
            if (emits != 0 && out_valid) begin
                $display("ERROR word repeated");
                errors = errors + 1;
            end
            if (rescue_reads - reads_before != reads || (read_req != 3'b000) != saw_req) begin
                $display("ERROR %0d rescue reads, expected %0d", rescue_reads - reads_before, reads);
                errors = errors + 1;
            end
            if (port_free && cycles > worst_cycles)
                worst_cycles = cycles;
            wait (idle);
        end
    endtask

    // Offer an event twice, the second as soon as the first is taken, and
    // measure the cycles between the two takes
    task back_to_back(input [63:0] expected, input integer budget);
        integer takes;
        integer words;
        integer cycles;
        begin
            takes  = 0;
            words  = 0;
            cycles = 0;
            event_time = expected[25:0];
            @(negedge clk);
            res_done = 3'b111;
            while (words < 2 && cycles < 4 * budget) begin
                @(posedge clk);
                if (take)
                    takes = takes + 1;
                if (out_valid && out_ready) begin
                    words = words + 1;
                    if (out_data !== expected) begin
                        $display("ERROR word %h, expected %h", out_data, expected);
                        errors = errors + 1;
                    end
                end
                @(negedge clk);
                cycles = cycles + 1;
                if (takes == 1)
                    res_done = 3'b111;
            end
            $display("event %h held the combiner for %0d cycles", expected, take_interval);
            if (takes != 2 || words != 2) begin
                $display("ERROR %0d takes and %0d words, expected 2 and 2", takes, words);
                errors = errors + 1;
            end else if (take_interval > budget) begin
                $display("ERROR event held the combiner for %0d cycles, budget %0d", take_interval, budget);
                errors = errors + 1;
            end
            wait (idle);
        end
    endtask

    // COMBINE written at each cycle across an event whose combinations all
    // miss their prediction by 500. The event must use the TOL of its take,
    // so it gives (u, v) in class 1 or class 2 and no other word.
    integer sweep_mixed = 0;
    integer sweep_late = 0;
    integer sweep_new = 0;

    task tol_sweep(input integer steps);
        integer    step;
        integer    cycles;
        reg        new_at_take;
        reg        got;
        reg [63:0] word;
        reg [63:0] class1;
        reg [63:0] class2;
        begin
            for (step = 0; step < steps; step = step + 1) begin
                cfg_tol    = 16'd0;
                event_time = 26'h100 + step;
                class1     = event_word(1, 0, 3000, 1000, event_time);
                class2     = event_word(2, 0, 3000, 1000, event_time);
                @(negedge clk);
                res_done    = 3'b111;
                cycles      = 0;
                got         = 1'b0;
                new_at_take = 1'b0;
                word        = 64'd0;
                while (!got && cycles < 60) begin
                    if (cycles == step)
                        cfg_tol = 16'd1000;
                    @(posedge clk);
                    if (take)
                        new_at_take = (cfg_tol == 16'd1000);
                    if (out_valid && out_ready) begin
                        got  = 1'b1;
                        word = out_data;
                    end
                    @(negedge clk);
                    cycles = cycles + 1;
                end
                if (new_at_take)
                    sweep_new = sweep_new + 1;
                if (!got || (word !== class1 && word !== class2)) begin
                    $display("ERROR TOL written %0d cycles after the offer: word %h, neither %h nor %h",
                             step, word, class1, class2);
                    sweep_mixed = sweep_mixed + 1;
                    errors = errors + 1;
                end else if (word !== (new_at_take ? class1 : class2)) begin
                    $display("ERROR TOL written %0d cycles after the offer: word %h, expected %h from the TOL at the take",
                             step, word, new_at_take ? class1 : class2);
                    sweep_late = sweep_late + 1;
                    errors = errors + 1;
                end
                wait (idle);
            end
            $display("TOL sweep: %0d write times, %0d taken after the write, %0d words of neither value, %0d not from the TOL at the take",
                     steps, sweep_new, sweep_mixed, sweep_late);
            cfg_tol = 16'h0100;
        end
    endtask

    // Layer w's SHIFT and OFFSET change some cycles after the take, as when
    // the next search starts with a new LAYER value. The rescue read of the
    // event in the combiner must still use the values of its own search.
    task layer_change(input integer delay, input [7:0] read_at);
        begin
            fork
                run_event(event_word(2, 0, 3000, 1000, 26'h200 + delay), 1, 1, 3'b100, read_at, 40);
                begin
                    @(posedge clk);
                    while (!take)
                        @(posedge clk);
                    repeat (delay)
                        @(posedge clk);
                    @(negedge clk);
                    res_shift[11:8]   = 4'd4;
                    res_offset[29:20] = 10'd0;
                end
            join
        end
    endtask

    //--------------------------------------------------------------------------
    // Cases
    //--------------------------------------------------------------------------
    integer step;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // class 1 on the first combination
        clear_event;
        set_match(0, 0, 100);
        set_match(1, 0, 300);
        set_match(2, 0, 200);
        run_event(64'ha000c80240123456, 1, 0, 3'b000, 8'd0, 20);

        // class 1, negative y
        clear_event;
        set_match(0, 0, 3000);
        set_match(1, 0, 1000);
        set_match(2, 0, -2000);
        run_event(64'ha01773fb7fffffff, 1, 0, 3'b000, 8'd0, 20);

        // class 1 on the second combination, after the first one's read
        clear_event;
        set_match(0, 0, 100);
        set_match(0, 1, 400);
        set_match(1, 0, 700);
        set_match(2, 0, 300);
        run_event(64'ha003200480000001, 1, 1, 3'b100, 8'd130, 20);

        // the same with the port held: the request is withdrawn
        busy_cycles = 10;
        run_event(64'ha003200480000001, 1, 0, 3'b100, 8'd130, 20);

        // read data still due when the word leaves
        busy_cycles = 1;
        run_event(64'ha003200480000001, 1, 1, 3'b100, 8'd130, 20);

        // layer grant in the cycle after the request is withdrawn
        layer_grant = 1'b1;
        busy_cycles = 1;
        run_event(64'ha003200480000001, 1, 1, 3'b100, 8'd130, 20);
        layer_grant = 1'b0;
        busy_cycles = 0;

        // tolerance edge: |w' - w| = TOL is class 1, TOL - 1 is not
        clear_event;
        set_match(0, 0, 0);
        set_match(1, 0, 1000);
        set_match(2, 0, 1256);
        run_event(64'ha000000904000002, 1, 0, 3'b000, 8'd0, 20);
        cfg_tol = 16'd255;
        map_word = {17'd0, 15'd0};
        run_event(64'hc000000904000002, 1, 1, 3'b100, 8'd131, 30);
        cfg_tol = 16'h0100;

        // two layers, rescue on end 1 of w: class 3
        clear_event;
        set_match(0, 0, 100);
        set_match(1, 0, 300);
        set_unpaired(2, 1, 0, 610);
        set_unpaired(2, 1, 1, 600);
        map_word = {17'd1000, 15'd10};
        busy_cycles = 5;
        run_event(64'he000c80240000003, 1, 1, 3'b100, 8'd128, 40);

        // rescue on end 2 at the window edge: class 3; one bin past: class 2
        clear_event;
        set_match(0, 0, 100);
        set_match(1, 0, 300);
        set_unpaired(2, 1, 0, 610);
        set_unpaired(2, 2, 0, 405);
        run_event(64'he000c80240000003, 1, 1, 3'b100, 8'd128, 40);
        set_unpaired(2, 2, 0, 406);
        run_event(64'hc000c80240000004, 1, 1, 3'b100, 8'd128, 40);

        // candidates beyond the count are ignored
        res_nun2[8:6] = 3'd0;
        set_unpaired(2, 2, 1, 405);
        res_nun2[8:6] = 3'd1;
        run_event(64'hc000c80240000004, 1, 1, 3'b100, 8'd128, 40);

        // pair vw with overlap, rescue on u at a shifted and offset address
        clear_event;
        set_match(1, 0, 500);
        set_match(2, 0, 200);
        res_overlap = 3'b010;
        res_shift[3:0]  = 4'd0;
        res_offset[9:0] = -10'sd100;
        map_word = {17'd5000, 15'd100};
        set_unpaired(0, 1, 0, 100);
        run_event(64'hd802580328000005, 1, 1, 3'b001, 8'd200, 40);

        // clamp at the top of the map
        res_offset[9:0] = 10'd100;
        run_event(64'hd802580328000005, 1, 1, 3'b001, 8'd255, 40);
        res_shift[3:0]  = 4'd8;
        res_offset[9:0] = 10'd128;

        // saturation of x and y
        clear_event;
        set_match(1, 0, 65535);
        set_match(2, 0, -65535);
        run_event(64'hc9fffc0000000006, 1, 1, 3'b001, 8'd255, 40);

        clear_event;
        set_match(0, 0, 65535);
        set_match(2, 0, 65535);
        run_event(64'hc5fffdfffc000007, 1, 1, 3'b010, 8'd255, 40);

        clear_event;
        set_match(0, 0, -65535);
        set_match(2, 0, -65535);
        run_event(64'hc600020000000008, 1, 1, 3'b010, 8'd0, 40);

        // one layer only: no position
        clear_event;
        set_match(0, 0, 100);
        run_event(64'h0000000000000009, 0, 0, 3'b000, 8'd0, 10);

        // no layer at all
        clear_event;
        run_event(64'h000000000000000a, 0, 0, 3'b000, 8'd0, 10);

        // full scan of 48 combinations, then rescue on w
        clear_event;
        set_match(0, 0, 1000);
        set_match(0, 1, 1001);
        set_match(0, 2, 1002);
        set_match(0, 3, 1003);
        set_match(1, 0, 5000);
        set_match(1, 1, 5001);
        set_match(1, 2, 5002);
        set_match(1, 3, 5003);
        set_match(2, 0, 20000);
        set_match(2, 1, 20001);
        set_match(2, 2, 20002);
        set_match(2, 3, 20003);
        res_shift[11:8]   = 4'd4;
        res_offset[29:20] = 10'd0;
        map_word = {17'd0, 15'd0};
        run_event(64'hc007d0289800000b, 1, 1, 3'b100, 8'd250, 80);

        // the same with the port held for a whole search
        busy_cycles = 32;
        run_event(64'hc007d0289800000b, 1, 1, 3'b100, 8'd250, 80);

        // the last uv combination is consistent
        set_match(0, 3, -15003);
        run_event(64'ha38ac870c400000c, 1, 1, 3'b100, 8'd250, 40);
        res_shift[11:8]   = 4'd8;
        res_offset[29:20] = 10'd128;

        // class 1 on lane 1: (u0, v1) after (u0, v0) in the same cycle
        clear_event;
        set_match(0, 0, 100);
        set_match(1, 0, 5000);
        set_match(1, 1, 300);
        set_match(2, 0, 200);
        run_event(event_word(1, 0, 100, 300, 26'h0e), 1, 1, 3'b100, 8'd147, 20);

        // both lanes agree: lane 0 comes first in the scan order and wins
        set_match(1, 0, 300);
        set_match(1, 1, 320);
        run_event(event_word(1, 0, 100, 300, 26'h0f), 1, 0, 3'b000, 8'd0, 20);

        // lane 1 of the second column, (u0, v3)
        set_match(1, 0, 5000);
        set_match(1, 1, 5001);
        set_match(1, 2, 5002);
        set_match(1, 3, 320);
        run_event(event_word(1, 0, 100, 320, 26'h10), 1, 1, 3'b100, 8'd147, 20);

        // rows of three: (u0, v0 v1), (u0, v2), (u1, v0 v1) and class 1 on (u1, v1)
        clear_event;
        set_match(0, 0, 100);
        set_match(0, 1, 1000);
        set_match(1, 0, 5000);
        set_match(1, 1, 1300);
        set_match(1, 2, 9000);
        set_match(2, 0, 300);
        run_event(event_word(1, 0, 1000, 1300, 26'h11), 1, 1, 3'b100, 8'd147, 20);

        // matches beyond the count are never combined, on either lane
        clear_event;
        set_match(0, 0, 100);
        set_match(1, 0, 5000);
        set_match(1, 1, 5001);
        set_match(1, 2, 300);
        set_match(1, 3, 300);
        set_match(2, 0, 200);
        res_nmatch[5:3] = 3'd2;
        run_event(event_word(2, 0, 100, 5000, 26'h12), 1, 1, 3'b100, 8'd147, 20);
        set_match(1, 1, 300);
        res_nmatch[5:3] = 3'd1;
        run_event(event_word(2, 0, 100, 5000, 26'h13), 1, 1, 3'b100, 8'd147, 20);

        // worst case with the rescue port free: 24 cycles of two combinations
        // and 6 pipeline cycles
        if (worst_cycles > 30) begin
            $display("ERROR worst case %0d cycles, limit 30", worst_cycles);
            errors = errors + 1;
        end

        // worst event offered back to back: four matches on every layer and
        // no class 1 must hold the combiner for at most the 50-cycle budget
        clear_event;
        set_match(0, 0, 1000);
        set_match(0, 1, 1001);
        set_match(0, 2, 1002);
        set_match(0, 3, 1003);
        set_match(1, 0, 5000);
        set_match(1, 1, 5001);
        set_match(1, 2, 5002);
        set_match(1, 3, 5003);
        set_match(2, 0, 20000);
        set_match(2, 1, 20001);
        set_match(2, 2, 20002);
        set_match(2, 3, 20003);
        res_shift[11:8]   = 4'd4;
        res_offset[29:20] = 10'd0;
        back_to_back(64'hc007d02898000014, 50);
        res_shift[11:8]   = 4'd8;
        res_offset[29:20] = 10'd128;

        // output held while not ready
        clear_event;
        set_match(0, 0, 100);
        set_match(1, 0, 300);
        set_match(2, 0, 200);
        out_ready = 1'b0;
        fork
            begin
                repeat (15) @(negedge clk);
                if (!out_valid || out_data !== 64'ha000c8024000000d) begin
                    $display("ERROR word not held while not ready");
                    errors = errors + 1;
                end
                out_ready = 1'b1;
            end
            run_event(64'ha000c8024000000d, 1, 0, 3'b000, 8'd0, 40);
        join

        // counters
        repeat (2) @(negedge clk);
        if (seen_resolved != 31 || seen_class[1] != 13 || seen_class[2] != 14
            || seen_class[3] != 2 || seen_none != 2) begin
            $display("ERROR counts resolved %0d class1 %0d class2 %0d class3 %0d none %0d",
                     seen_resolved, seen_class[1], seen_class[2], seen_class[3], seen_none);
            errors = errors + 1;
        end
        $display("%0d rescue requests checked against %0d cycles after the take",
                 rescue_requests, RESCUE_LATEST);

        // COMBINE written across the combine of an event
        clear_event;
        set_match(0, 0, 3000);
        set_match(1, 0, 1000);
        set_match(2, 0, -1500);
        map_word = {17'd0, 15'd0};
        tol_sweep(20);

        // LAYER changed after the take: the rescue of w' = -2000 reads
        // (-2000 >>> 8) + 128 = 120, and the next event reads with the new
        // values, clamped to 0
        clear_event;
        set_match(0, 0, 3000);
        set_match(1, 0, 1000);
        for (step = 0; step < 7; step = step + 1) begin
            res_shift[11:8]   = 4'd8;
            res_offset[29:20] = 10'd128;
            layer_change(step, 8'd120);
        end
        run_event(event_word(2, 0, 3000, 1000, 26'h2ff), 1, 1, 3'b100, 8'd0, 40);
        res_shift[11:8]   = 4'd8;
        res_offset[29:20] = 10'd128;

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
