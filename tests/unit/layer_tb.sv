//------------------------------------------------------------------------------
// layer_tb.sv : layer unit testbench against a pair-search model
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module tb #(parameter real CORE_PERIOD_NS = 10.0);

    localparam DEPTH = 8;

    //--------------------------------------------------------------------------
    // Clock and reset
    //--------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    integer errors = 0;
    integer cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    //--------------------------------------------------------------------------
    // Device
    //--------------------------------------------------------------------------

    reg  [3:0]  cfg_shift = 4'd4;
    reg  [9:0]  cfg_offset = 10'd128;
    reg         cand_we = 1'b0;
    reg         cand_half = 1'b0;
    reg         cand_end_sel = 1'b0;
    reg  [2:0]  cand_index = 3'd0;
    reg  [15:0] cand_value = 16'd0;
    reg         start = 1'b0;
    reg         start_half = 1'b0;
    reg  [3:0]  n1 = 4'd0;
    reg  [3:0]  n2 = 4'd0;
    reg         take = 1'b0;
    reg         resc_req = 1'b0;
    reg  [7:0]  resc_addr = 8'd0;
    reg         map_req = 1'b0;
    reg         map_we = 1'b0;
    reg  [7:0]  map_addr = 8'd0;
    reg  [31:0] map_wdata = 32'd0;

    wire        resc_gnt;
    wire        resc_valid;
    wire [31:0] resc_rdata;
    wire        map_ack;
    wire [31:0] map_rdata;
    wire        map_written;
    wire [1:0]  half_free;
    wire        done;
    wire [2:0]  res_nmatch;
    wire [67:0] res_match;
    wire        res_overlap;
    wire [2:0]  res_nun1;
    wire [63:0] res_un1;
    wire [2:0]  res_nun2;
    wire [63:0] res_un2;
    wire [3:0]  res_shift;
    wire [9:0]  res_offset;
    wire        idle;

    kdl_layer #(.DEPTH(DEPTH)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .cfg_shift    (cfg_shift),
        .cfg_offset   (cfg_offset),
        .cand_we      (cand_we),
        .cand_half    (cand_half),
        .cand_end_sel (cand_end_sel),
        .cand_index   (cand_index),
        .cand_value   (cand_value),
        .start        (start),
        .start_half   (start_half),
        .n1           (n1),
        .n2           (n2),
        .take         (take),
        .resc_req     (resc_req),
        .resc_addr    (resc_addr),
        .resc_gnt     (resc_gnt),
        .resc_valid   (resc_valid),
        .resc_rdata   (resc_rdata),
        .map_req      (map_req),
        .map_we       (map_we),
        .map_addr     (map_addr),
        .map_wdata    (map_wdata),
        .map_ack      (map_ack),
        .map_rdata    (map_rdata),
        .map_written  (map_written),
        .half_free    (half_free),
        .done         (done),
        .res_nmatch   (res_nmatch),
        .res_match    (res_match),
        .res_overlap  (res_overlap),
        .res_nun1     (res_nun1),
        .res_un1      (res_un1),
        .res_nun2     (res_nun2),
        .res_un2      (res_un2),
        .res_shift    (res_shift),
        .res_offset   (res_offset),
        .idle         (idle)
    );

    // map_written is high exactly in the cycles before the edges at which the
    // macro stores a map write
    integer written_cycles = 0;
    integer writes_issued = 0;

    always @(posedge clk) begin
        if (map_written !== (!dut.u_map.u_macro.csb0 && !dut.u_map.u_macro.web0)) begin
            $error("map_written %b with csb0 %b web0 %b", map_written, dut.u_map.u_macro.csb0,
                   dut.u_map.u_macro.web0);
            errors = errors + 1;
        end
        if (map_written === 1'b1)
            written_cycles = written_cycles + 1;
    end

    // Port clocks of the macro: an edge in each selected cycle and in the
    // cycle after it, and none otherwise, once the selects are known
    reg [1:0] port0_selected = 2'bxx;
    reg [1:0] port1_selected = 2'bxx;

    always @(negedge clk) begin
        port0_selected <= {port0_selected[0], dut.u_map.en0};
        port1_selected <= {port1_selected[0], dut.u_map.en1};
    end

    always @(posedge clk) begin
        #1;
        if (^{port0_selected, port1_selected} !== 1'bx && (dut.u_map.u_macro.clk0 !== (|port0_selected) || dut.u_map.u_macro.clk1 !== (|port1_selected))) begin
            $error("map port clocks %b%b, expected %b%b", dut.u_map.u_macro.clk0, dut.u_map.u_macro.clk1,
                   |port0_selected, |port1_selected);
            errors = errors + 1;
        end
    end

    //--------------------------------------------------------------------------
    // Reference model
    //--------------------------------------------------------------------------

    reg [31:0] map_copy [0:255];
    reg [15:0] cand1 [0:1][0:DEPTH-1];
    reg [15:0] cand2 [0:1][0:DEPTH-1];

    integer    model_nmatch;
    reg [16:0] model_match [0:3];
    reg        model_overlap;
    integer    model_nun1;
    integer    model_nun2;
    reg [15:0] model_un1 [0:3];
    reg [15:0] model_un2 [0:3];
    reg [DEPTH-1:0] model_matched1;
    reg [DEPTH-1:0] model_matched2;

    function automatic [7:0] map_index_with(input integer difference, input integer shift, input integer offset);
        integer shifted;
        begin
            shifted = (difference >>> shift) + offset;
            if (shifted < 0) begin
                map_index_with = 8'd0;
            end else if (shifted > 255) begin
                map_index_with = 8'd255;
            end else begin
                map_index_with = shifted[7:0];
            end
        end
    endfunction

    function automatic [7:0] map_index(input integer difference);
        begin
            map_index = map_index_with(difference, cfg_shift, $signed(cfg_offset));
        end
    endfunction

    function automatic pair_match(input integer a, input integer b);
        integer expected;
        integer tolerance;
        integer gap;
        reg [31:0] word;
        begin
            word      = map_copy[map_index(a - b)];
            expected  = word[31:15];
            tolerance = word[14:0];
            gap       = a + b - expected;
            if (gap < 0) begin
                gap = -gap;
            end
            pair_match = (gap <= tolerance);
        end
    endfunction

    task automatic model_pair(input integer half, input integer i, input integer j);
        integer a;
        integer b;
        begin
            a = cand1[half][i];
            b = cand2[half][j];
            if (pair_match(a, b)) begin
                if (model_nmatch < 4) begin
                    model_match[model_nmatch] = a - b;
                    model_nmatch = model_nmatch + 1;
                end else begin
                    model_overlap = 1'b1;
                end
                model_matched1[i] = 1'b1;
                model_matched2[j] = 1'b1;
            end
        end
    endtask

    task automatic run_model(input integer half, input integer count1, input integer count2);
        integer i;
        integer j;
        begin
            model_nmatch = 0;
            model_overlap = 1'b0;
            model_matched1 = 0;
            model_matched2 = 0;
            for (i = 0; i < count1; i = i + 1) begin
                for (j = 0; j < count2; j = j + 2) begin
                    model_pair(half, i, j);
                    if (j + 1 < count2) begin
                        model_pair(half, i, j + 1);
                    end
                end
            end
            model_nun1 = 0;
            model_nun2 = 0;
            for (i = 0; i < count1; i = i + 1) begin
                if (!model_matched1[i] && model_nun1 < 4) begin
                    model_un1[model_nun1] = cand1[half][i];
                    model_nun1 = model_nun1 + 1;
                end
            end
            for (i = 0; i < count2; i = i + 1) begin
                if (!model_matched2[i] && model_nun2 < 4) begin
                    model_un2[model_nun2] = cand2[half][i];
                    model_nun2 = model_nun2 + 1;
                end
            end
        end
    endtask

    task automatic compare_results(input [8*24-1:0] name);
        integer k;
        begin
            if (res_nmatch != model_nmatch || res_overlap != model_overlap
                || res_nun1 != model_nun1 || res_nun2 != model_nun2) begin
                $error("%0s: matches %0d overlap %0d unpaired %0d %0d, expected %0d %0d %0d %0d", name,
                       res_nmatch, res_overlap, res_nun1, res_nun2,
                       model_nmatch, model_overlap, model_nun1, model_nun2);
                errors = errors + 1;
            end
            for (k = 0; k < 4; k = k + 1) begin
                if (k < model_nmatch && res_match[17*k +: 17] != model_match[k]) begin
                    $error("%0s: match %0d is %0d, expected %0d", name, k,
                           $signed(res_match[17*k +: 17]), $signed(model_match[k]));
                    errors = errors + 1;
                end
                if (k < model_nun1 && res_un1[16*k +: 16] != model_un1[k]) begin
                    $error("%0s: unpaired end 1 slot %0d is %0d, expected %0d", name, k,
                           res_un1[16*k +: 16], model_un1[k]);
                    errors = errors + 1;
                end
                if (k < model_nun2 && res_un2[16*k +: 16] != model_un2[k]) begin
                    $error("%0s: unpaired end 2 slot %0d is %0d, expected %0d", name, k,
                           res_un2[16*k +: 16], model_un2[k]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    //--------------------------------------------------------------------------
    // Lookup addresses
    //--------------------------------------------------------------------------

    // Every search lookup in issue order, port 0 and port 1 apart
    integer   lookups_a = 0;
    integer   lookups_b = 0;
    reg [7:0] lookup_a [0:63];
    reg [7:0] lookup_b [0:63];

    always @(posedge clk) begin
        if (dut.look_a) begin
            lookup_a[lookups_a % 64] <= dut.addr0;
            lookups_a <= lookups_a + 1;
        end
        if (dut.look_b) begin
            lookup_b[lookups_b % 64] <= dut.addr1;
            lookups_b <= lookups_b + 1;
        end
    end

    // Counts the lookups of a search whose address is not the one that the
    // given SHIFT and OFFSET give, missing and extra lookups included
    task automatic check_lookups(input integer half, input integer count1, input integer count2,
                                 input integer shift, input integer offset, output integer wrong);
        integer i;
        integer j;
        integer na;
        integer nb;
        begin
            wrong = 0;
            na = 0;
            nb = 0;
            for (i = 0; i < count1; i = i + 1) begin
                for (j = 0; j < count2; j = j + 2) begin
                    if (na >= lookups_a
                        || lookup_a[na] != map_index_with(cand1[half][i] - cand2[half][j], shift, offset)) begin
                        wrong = wrong + 1;
                    end
                    na = na + 1;
                    if (j + 1 < count2) begin
                        if (nb >= lookups_b
                            || lookup_b[nb] != map_index_with(cand1[half][i] - cand2[half][j + 1], shift, offset)) begin
                            wrong = wrong + 1;
                        end
                        nb = nb + 1;
                    end
                end
            end
            if (lookups_a > na) begin
                wrong = wrong + lookups_a - na;
            end
            if (lookups_b > nb) begin
                wrong = wrong + lookups_b - nb;
            end
        end
    endtask

    //--------------------------------------------------------------------------
    // Stimulus helpers, driven at the falling edge
    //--------------------------------------------------------------------------

    task automatic wait_cycles(input integer n);
        integer i;
        begin
            for (i = 0; i < n; i = i + 1) begin
                @(negedge clk);
            end
        end
    endtask

    task automatic map_access(input write, input [7:0] address, input [31:0] data);
        integer i;
        begin
            map_req   = 1'b1;
            map_we    = write;
            map_addr  = address;
            map_wdata = data;
            i = 0;
            @(negedge clk);
            while (!map_ack && i < 20) begin
                @(negedge clk);
                i = i + 1;
            end
            if (!map_ack) begin
                $error("map access without acknowledge");
                errors = errors + 1;
            end
            if (!write && map_rdata != map_copy[address]) begin
                $error("map read of %0d gave %h, expected %h", address, map_rdata, map_copy[address]);
                errors = errors + 1;
            end
            map_req = 1'b0;
            @(negedge clk);
        end
    endtask

    task automatic map_write(input [7:0] address, input [31:0] data);
        begin
            map_copy[address] = data;
            writes_issued = writes_issued + 1;
            map_access(1'b1, address, data);
        end
    endtask

    task automatic load_candidate(input half, input end_sel, input [2:0] index, input [15:0] value);
        begin
            if (end_sel) begin
                cand2[half][index] = value;
            end else begin
                cand1[half][index] = value;
            end
            cand_we      = 1'b1;
            cand_half    = half;
            cand_end_sel = end_sel;
            cand_index   = index;
            cand_value   = value;
            @(negedge clk);
            cand_we = 1'b0;
        end
    endtask

    integer search_cycles;

    task automatic search(input half, input [3:0] count1, input [3:0] count2);
        integer i;
        begin
            start      = 1'b1;
            start_half = half;
            n1         = count1;
            n2         = count2;
            @(negedge clk);
            start = 1'b0;
            i = 1;
            while (!done && i < 200) begin
                @(negedge clk);
                i = i + 1;
            end
            search_cycles = i;
            if (!done) begin
                $error("search did not finish");
                errors = errors + 1;
            end
        end
    endtask

    task automatic take_results;
        begin
            take = 1'b1;
            @(negedge clk);
            take = 1'b0;
            if (done || half_free != 2'b11 || !idle) begin
                $error("take did not release the half");
                errors = errors + 1;
            end
        end
    endtask

    // Sets the map word at a pair's address so that the pair matches
    task automatic make_match(input integer a, input integer b, input integer tolerance);
        reg [16:0] sum;
        begin
            sum = a + b;
            map_write(map_index(a - b), {sum, tolerance[14:0]});
        end
    endtask

    //--------------------------------------------------------------------------
    // Rescue reads
    //--------------------------------------------------------------------------

    integer rescue_count = 0;
    integer rescue_gnt_cycle;

    always @(posedge clk) begin
        if (resc_gnt) begin
            rescue_gnt_cycle <= cycle;
        end
        if (resc_valid) begin
            if (cycle != rescue_gnt_cycle + 2) begin
                $error("rescue data %0d cycles after the grant", cycle - rescue_gnt_cycle);
                errors = errors + 1;
            end
            if (resc_rdata != map_copy[resc_addr]) begin
                $error("rescue read of %0d gave %h", resc_addr, resc_rdata);
                errors = errors + 1;
            end
            rescue_count <= rescue_count + 1;
        end
    end

    //--------------------------------------------------------------------------
    // Tests
    //--------------------------------------------------------------------------

    integer i;
    integer j;
    integer trial;
    integer seed;
    integer count1;
    integer count2;
    integer value;
    integer used_shift;
    integer used_offset;

    initial begin
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
            $display("seed %0d", seed);
        end

        for (i = 0; i < 256; i = i + 1) begin
            map_copy[i] = 32'd0;
        end

        wait_cycles(3);
        rst_n = 1'b1;
        wait_cycles(2);

        // Map load and read-back through port 0
        $display("test 1: map load and read-back");
        for (i = 0; i < 256; i = i + 1) begin
            map_write(i[7:0], 32'd0);
        end
        map_write(8'd7, 32'hDEAD_BEEF);
        map_access(1'b0, 8'd7, 32'd0);
        map_write(8'd7, 32'd0);
        map_access(1'b0, 8'd7, 32'd0);

        // Directed search: three matches, two of them in one step
        $display("test 2: directed search");
        load_candidate(1'b0, 1'b0, 3'd0, 16'd1000);
        load_candidate(1'b0, 1'b0, 3'd1, 16'd2000);
        load_candidate(1'b0, 1'b0, 3'd2, 16'd3000);
        load_candidate(1'b0, 1'b1, 3'd0, 16'd1100);
        load_candidate(1'b0, 1'b1, 3'd1, 16'd5000);
        load_candidate(1'b0, 1'b1, 3'd2, 16'd1900);
        load_candidate(1'b0, 1'b1, 3'd3, 16'd2950);
        load_candidate(1'b0, 1'b1, 3'd4, 16'd9000);
        make_match(1000, 1100, 5);
        make_match(1000, 5000, 0);
        make_match(2000, 1900, 0);
        search(1'b0, 4'd3, 4'd5);
        run_model(0, 3, 5);
        compare_results("directed");
        // Pairs (0,0) and (0,1) match in the same step
        if (res_nmatch != 3 || res_nun1 != 1 || res_nun2 != 2) begin
            $error("directed search: %0d matches, %0d and %0d unpaired", res_nmatch, res_nun1, res_nun2);
            errors = errors + 1;
        end
        if (half_free != 2'b10) begin
            $error("half 0 not held during results");
            errors = errors + 1;
        end
        $display("test 2: %0d matches, %0d cycles from start to done", res_nmatch, search_cycles);

        // Fill half 1 while half 0 is held, then release and search it
        $display("test 3: overlap and full depth on half 1");
        for (i = 0; i < DEPTH; i = i + 1) begin
            load_candidate(1'b1, 1'b0, i[2:0], 16'd20000 + 16'd64 * i[15:0]);
            load_candidate(1'b1, 1'b1, i[2:0], 16'd20000 + 16'd64 * i[15:0]);
        end
        take_results;
        make_match(20000, 20000, 2000);
        search(1'b1, DEPTH, DEPTH);
        run_model(1, DEPTH, DEPTH);
        compare_results("overlap");
        if (!res_overlap) begin
            $error("overlap not flagged");
            errors = errors + 1;
        end
        $display("test 3: %0d matches, overlap %0d, %0d cycles", res_nmatch, res_overlap, search_cycles);
        take_results;

        // Empty end: no reads, every candidate unpaired
        $display("test 4: empty end");
        search(1'b0, 4'd3, 4'd0);
        run_model(0, 3, 0);
        compare_results("empty end");
        take_results;

        // Rescue reads alongside a search, port 1 first to the search
        $display("test 5: rescue reads during a search");
        map_write(8'd99, 32'h1234_5678);
        resc_addr = 8'd99;
        resc_req = 1'b1;
        start      = 1'b1;
        start_half = 1'b1;
        n1         = DEPTH;
        n2         = DEPTH;
        @(negedge clk);
        start = 1'b0;
        i = 0;
        while (!done && i < 200) begin
            if (resc_gnt) begin
                resc_req = 1'b0;
            end
            @(negedge clk);
            i = i + 1;
        end
        resc_req = 1'b0;
        wait_cycles(4);
        if (rescue_count != 1) begin
            $error("rescue count %0d", rescue_count);
            errors = errors + 1;
        end
        run_model(1, DEPTH, DEPTH);
        compare_results("with rescue");
        take_results;

        // The block's own order: take, the next search two cycles later and
        // the combiner's rescue request in the fifth cycle after the take.
        // The request must be granted in its first cycle, because nothing
        // in the combiner allows for a delayed rescue read.
        $display("test 5b: rescue request beside the next search");
        for (i = 0; i < DEPTH; i = i + 1) begin
            load_candidate(1'b0, 1'b0, i[2:0], 16'd20000 + 16'd64 * i[15:0]);
            load_candidate(1'b0, 1'b1, i[2:0], 16'd20000 + 16'd64 * i[15:0]);
        end
        search(1'b0, DEPTH, DEPTH);
        for (i = 0; i < DEPTH; i = i + 1) begin
            load_candidate(1'b1, 1'b0, i[2:0], 16'd20000 + 16'd64 * i[15:0]);
            load_candidate(1'b1, 1'b1, i[2:0], 16'd20000 + 16'd64 * i[15:0]);
        end
        value = rescue_count;
        take = 1'b1;
        @(negedge clk);
        take = 1'b0;
        @(negedge clk);
        start      = 1'b1;
        start_half = 1'b1;
        n1         = DEPTH;
        n2         = DEPTH;
        @(negedge clk);
        start = 1'b0;
        wait_cycles(2);
        resc_addr = 8'd99;
        resc_req  = 1'b1;
        @(negedge clk);
        if (!resc_gnt) begin
            $error("rescue request in the fifth cycle after the take not granted at once");
            errors = errors + 1;
        end
        i = 0;
        while (!resc_gnt && i < 200) begin
            @(negedge clk);
            i = i + 1;
        end
        resc_req = 1'b0;
        while (!done) begin
            @(negedge clk);
        end
        wait_cycles(2);
        if (rescue_count != value + 1) begin
            $error("rescue count %0d, expected %0d", rescue_count, value + 1);
            errors = errors + 1;
        end
        run_model(1, DEPTH, DEPTH);
        compare_results("rescue beside the next search");
        take_results;

        // Random candidates against the model
        $display("test 6: random searches");
        for (trial = 0; trial < 40; trial = trial + 1) begin
            cfg_shift  = $urandom(seed + trial) % 10;
            cfg_offset = ($urandom % 400) - 100;
            count1 = $urandom % (DEPTH + 1);
            count2 = $urandom % (DEPTH + 1);
            for (i = 0; i < DEPTH; i = i + 1) begin
                load_candidate(trial[0], 1'b0, i[2:0], $urandom % 40000);
                load_candidate(trial[0], 1'b1, i[2:0], $urandom % 40000);
            end
            for (i = 0; i < count1; i = i + 1) begin
                for (j = 0; j < count2; j = j + 1) begin
                    if ($urandom % 4 == 0) begin
                        make_match(cand1[trial[0]][i], cand2[trial[0]][j], $urandom % 64);
                    end
                end
            end
            search(trial[0], count1[3:0], count2[3:0]);
            run_model(trial[0], count1, count2);
            compare_results("random");
            take_results;
        end

        // SHIFT and OFFSET written at each point of a search, and once with
        // the start. Every lookup and the held copy must use the values at
        // the start.
        $display("test 7: layer register written during a search");
        for (i = 0; i < DEPTH; i = i + 1) begin
            load_candidate(1'b0, 1'b0, i[2:0], 16'd10000 + 16'd700 * i[15:0]);
            load_candidate(1'b0, 1'b1, i[2:0], 16'd9000 + 16'd450 * i[15:0]);
        end
        cfg_shift  = 4'd4;
        cfg_offset = 10'd128;
        make_match(10000, 9000, 10);
        make_match(10700, 9450, 10);
        make_match(14900, 12150, 10);
        for (trial = -1; trial < 45; trial = trial + 3) begin
            cfg_shift  = 4'd4;
            cfg_offset = 10'd128;
            lookups_a  = 0;
            lookups_b  = 0;
            start      = 1'b1;
            start_half = 1'b0;
            n1         = DEPTH;
            n2         = DEPTH;
            if (trial < 0) begin
                cfg_shift  = 4'd2;
                cfg_offset = -10'sd50;
            end
            @(negedge clk);
            start = 1'b0;
            i = 0;
            while (!done && i < 200) begin
                if (i == trial) begin
                    cfg_shift  = 4'd2;
                    cfg_offset = -10'sd50;
                end
                @(negedge clk);
                i = i + 1;
            end
            if (trial < 0) begin
                used_shift  = 2;
                used_offset = -50;
            end else begin
                used_shift  = 4;
                used_offset = 128;
            end
            check_lookups(0, DEPTH, DEPTH, used_shift, used_offset, value);
            if (value != 0) begin
                $error("test 7, write %0d cycles after the start: %0d of %0d lookups not at the SHIFT %0d and OFFSET %0d of the start",
                       trial, value, DEPTH * DEPTH, used_shift, used_offset);
                errors = errors + 1;
            end
            if (res_shift !== used_shift[3:0] || res_offset !== used_offset[9:0]) begin
                $error("test 7, write %0d cycles after the start: held SHIFT %0d OFFSET %0d, expected %0d %0d",
                       trial, res_shift, $signed(res_offset), used_shift, used_offset);
                errors = errors + 1;
            end
            cfg_shift  = used_shift[3:0];
            cfg_offset = used_offset[9:0];
            run_model(0, DEPTH, DEPTH);
            compare_results("written during a search");
            take_results;
        end
        $display("test 7: %0d matches with the values of the start, write at -1 to 44 cycles", res_nmatch);

        if (written_cycles != writes_issued) begin
            $error("map_written high in %0d cycles for %0d map writes", written_cycles, writes_issued);
            errors = errors + 1;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
