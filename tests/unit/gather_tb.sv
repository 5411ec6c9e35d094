//------------------------------------------------------------------------------
// gather_tb.sv : gatherer unit testbench on a modelled ring
//------------------------------------------------------------------------------

`timescale 1ns/1ps

module tb #(parameter real CORE_PERIOD_NS = 10.0);

    localparam DEPTH  = 8;
    localparam WINDOW = 16'h8000;

    // Tenths of a ns to bins, 4096 bins per 12.5 ns
    function automatic [25:0] from_tenths(input integer tenth_ns);
        from_tenths = (tenth_ns * 4096) / 125;
    endfunction

    function automatic [31:0] hit(input lane, input [2:0] channel, input [25:0] time_bins);
        hit = {lane, 1'b0, channel, 1'b0, time_bins};
    endfunction

    //--------------------------------------------------------------------------
    // Clock, reset, plusargs
    //--------------------------------------------------------------------------

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    integer errors = 0;
    integer collide_test = 0;

    //--------------------------------------------------------------------------
    // Ring writer, queue and lane status
    //--------------------------------------------------------------------------

    reg         writer_we = 1'b0;
    reg  [8:0]  writer_ptr = 9'd0;
    reg  [31:0] writer_data = 32'd0;

    always @(posedge clk) begin
        if (writer_we) begin
            writer_ptr <= writer_ptr + 9'd1;
        end
    end

    reg  [8:0]  queue_start   [0:7];
    reg  [25:0] queue_time    [0:7];
    reg  [7:0]  queue_expired = 8'd0;
    integer     queue_count = 0;
    reg         queue_due = 1'b1;

    wire        q_valid   = (queue_count > 0);
    wire [8:0]  q_start   = queue_start[0];
    wire [25:0] q_time    = queue_time[0];
    wire        q_expired = queue_expired[0] && q_valid;
    wire        q_pop;

    integer qi;

    task automatic push(input [8:0] start, input [25:0] mcp_time, input expired);
        begin
            queue_start[queue_count]   = start;
            queue_time[queue_count]    = mcp_time;
            queue_expired[queue_count] = expired;
            queue_count = queue_count + 1;
        end
    endtask

    always @(posedge clk) begin
        if (q_pop) begin
            for (qi = 0; qi < 7; qi = qi + 1) begin
                queue_start[qi]   <= queue_start[qi+1];
                queue_time[qi]    <= queue_time[qi+1];
                queue_expired[qi] <= queue_expired[qi+1];
            end
            queue_count <= queue_count - 1;
        end
    end

    reg [25:0] last0 = 26'd0;
    reg [25:0] last1 = 26'd0;
    reg        last0_valid = 1'b0;
    reg        last1_valid = 1'b0;
    reg        quiet0 = 1'b0;
    reg        quiet1 = 1'b0;
    reg        lane_quiet0 = 1'b0;
    reg        lane_quiet1 = 1'b0;
    reg        epoch_start = 1'b0;

    //--------------------------------------------------------------------------
    // Half model of the layers
    //--------------------------------------------------------------------------

    wire        fill_done;
    wire        fill_half;
    wire [23:0] fill_counts;
    wire [25:0] fill_time;
    reg  [1:0]  half_busy = 2'b00;
    integer     busy_left [0:1];
    integer     hold_cycles = 20;

    always @(posedge clk) begin
        if (fill_done) begin
            half_busy[fill_half] <= 1'b1;
            busy_left[fill_half] <= hold_cycles;
        end
        for (qi = 0; qi < 2; qi = qi + 1) begin
            if (half_busy[qi] && !(fill_done && fill_half == qi)) begin
                if (busy_left[qi] == 0) begin
                    half_busy[qi] <= 1'b0;
                end else begin
                    busy_left[qi] <= busy_left[qi] - 1;
                end
            end
        end
    end

    //--------------------------------------------------------------------------
    // Device and ring
    //--------------------------------------------------------------------------

    wire        ring_re;
    wire [8:0]  ring_raddr;
    wire [31:0] ring_rdata;
    wire        cand_we;
    wire        cand_half;
    wire [2:0]  cand_end;
    wire [2:0]  cand_index;
    wire [15:0] cand_value;
    wire        cnt_mcp_expired;
    wire        cnt_cand_overflow;
    wire        cnt_stall_pass;
    wire        idle;

    // Each lane's newest ring entry, as the merger keeps it
    reg [8:0] lane_end [0:1];
    reg [1:0] lane_end_valid = 2'b00;

    always @(posedge clk) begin
        if (epoch_start) begin
            lane_end_valid <= 2'b00;
        end else if (writer_we) begin
            lane_end[writer_data[31]]       <= writer_ptr;
            lane_end_valid[writer_data[31]] <= 1'b1;
        end
    end

    kdl_gatherer #(.DEPTH(DEPTH)) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .q_valid           (q_valid),
        .q_start           (q_start),
        .q_time            (q_time),
        .q_window          (WINDOW),
        .q_due             (queue_due),
        .q_expired         (q_expired),
        .q_pop             (q_pop),
        .wp                (writer_ptr),
        .ring_we           (writer_we),
        .epoch_start       (epoch_start),
        .last0             (last0),
        .last0_valid       (last0_valid),
        .last1             (last1),
        .last1_valid       (last1_valid),
        .quiet0            (quiet0),
        .quiet1            (quiet1),
        .lane_quiet0       (lane_quiet0),
        .lane_quiet1       (lane_quiet1),
        .lane_end0         (lane_end[0]),
        .lane_end_valid0   (lane_end_valid[0]),
        .lane_end1         (lane_end[1]),
        .lane_end_valid1   (lane_end_valid[1]),
        .ring_re           (ring_re),
        .ring_raddr        (ring_raddr),
        .ring_rdata        (ring_rdata),
        .half_free         (~half_busy),
        .cand_we           (cand_we),
        .cand_half         (cand_half),
        .cand_end          (cand_end),
        .cand_index        (cand_index),
        .cand_value        (cand_value),
        .fill_done         (fill_done),
        .fill_half         (fill_half),
        .fill_counts       (fill_counts),
        .fill_time         (fill_time),
        .cnt_mcp_expired   (cnt_mcp_expired),
        .cnt_cand_overflow (cnt_cand_overflow),
        .cnt_stall_pass    (cnt_stall_pass),
        .idle              (idle)
    );

    // The checker's own test drives port 1 from the bench
    reg        bench_read = 1'b0;
    reg  [8:0] bench_addr = 9'd0;
    wire [31:0] unused_dout0;

    kdl_ring_ram u_ring (
        .scan_en (1'b0),
        .clk0    (clk),
        .en0     (writer_we),
        .we0     (writer_we),
        .addr0   (writer_ptr),
        .din0    (writer_data),
        .dout0   (unused_dout0),
        .clk1    (clk),
        .en1     (bench_read ? 1'b1 : ring_re),
        .addr1   (bench_read ? bench_addr : ring_raddr),
        .dout1   (ring_rdata)
    );

    //--------------------------------------------------------------------------
    // Checkers and records
    //--------------------------------------------------------------------------

    // Never read the address that the macro writes at the same edge
    always @(posedge clk) begin
        if (u_ring.en0 && u_ring.we0 && u_ring.en1 && (u_ring.addr0 == u_ring.addr1)) begin
            $error("ring read at the address being written (%0d)", u_ring.addr1);
            errors = errors + 1;
        end
    end

    // Port clocks of the macro: an edge in each selected cycle and in the
    // cycle after it, and none otherwise, once the selects are known
    reg [1:0] port0_selected = 2'bxx;
    reg [1:0] port1_selected = 2'bxx;

    always @(negedge clk) begin
        port0_selected <= {port0_selected[0], u_ring.en0};
        port1_selected <= {port1_selected[0], u_ring.en1};
    end

    always @(posedge clk) begin
        #1;
        if (^{port0_selected, port1_selected} !== 1'bx && (u_ring.u_macro.clk0 !== (|port0_selected) || u_ring.u_macro.clk1 !== (|port1_selected))) begin
            $error("ring port clocks %b%b, expected %b%b", u_ring.u_macro.clk0, u_ring.u_macro.clk1,
                   |port0_selected, |port1_selected);
            errors = errors + 1;
        end
    end

    integer cycle = 0;
    integer load_count = 0;
    integer fill_count = 0;
    integer expired_count = 0;
    integer overflow_count = 0;
    integer stall_pass_count = 0;
    integer stall_pass_stray = 0;
    integer read_count = 0;
    integer first_read_cycle = -1;
    integer last_read_cycle = -1;
    integer read_gap = 0;
    reg [8:0]  read_trace [0:1023];
    reg [31:0] load_trace [0:255];
    reg [23:0] last_counts;
    reg [25:0] last_time;
    reg        last_half;
    reg        popped = 1'b0;

    // A STALL_PASS pulse that does not follow a queue pop by exactly one
    // cycle is stray. An unknown level counts as a pulse.
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (ring_re) begin
            if (last_read_cycle >= 0 && cycle != last_read_cycle + 1) begin
                read_gap = read_gap + (cycle - last_read_cycle - 1);
            end
            if (first_read_cycle < 0) begin
                first_read_cycle = cycle;
            end
            last_read_cycle = cycle;
            read_trace[read_count] = ring_raddr;
            read_count = read_count + 1;
        end
        if (cand_we) begin
            load_trace[load_count] = {9'd0, cand_half, cand_end, cand_index, cand_value};
            load_count = load_count + 1;
        end
        if (fill_done) begin
            fill_count = fill_count + 1;
            last_counts = fill_counts;
            last_time = fill_time;
            last_half = fill_half;
        end
        if (cnt_mcp_expired) begin
            expired_count = expired_count + 1;
        end
        if (cnt_cand_overflow) begin
            overflow_count = overflow_count + 1;
        end
        if (rst_n && cnt_stall_pass !== 1'b0) begin
            stall_pass_count = stall_pass_count + 1;
            if (!popped) begin
                stall_pass_stray = stall_pass_stray + 1;
            end
        end
        popped <= q_pop;
    end

    task automatic clear_records;
        begin
            load_count = 0;
            fill_count = 0;
            expired_count = 0;
            overflow_count = 0;
            stall_pass_count = 0;
            stall_pass_stray = 0;
            read_count = 0;
            first_read_cycle = -1;
            last_read_cycle = -1;
            read_gap = 0;
        end
    endtask

    task automatic check(input condition, input [8*64-1:0] what);
        begin
            if (!condition) begin
                $error("check failed: %0s", what);
                errors = errors + 1;
            end
        end
    endtask

    task automatic expect_load(input integer n, input half, input [2:0] end_index,
                               input [2:0] index, input [15:0] value);
        begin
            if (load_trace[n][22:0] != {half, end_index, index, value}) begin
                $error("load %0d: got half %0d end %0d index %0d value %0d, expected %0d %0d %0d %0d",
                       n, load_trace[n][22], load_trace[n][21:19], load_trace[n][18:16], load_trace[n][15:0],
                       half, end_index, index, value);
                errors = errors + 1;
            end
        end
    endtask

    task automatic expect_stall_pass(input integer expected, input [8*64-1:0] what);
        begin
            if (stall_pass_count != expected || stall_pass_stray != 0) begin
                $error("%0s: %0d STALL_PASS pulses, %0d stray, expected %0d", what,
                       stall_pass_count, stall_pass_stray, expected);
                errors = errors + 1;
            end
        end
    endtask

    //--------------------------------------------------------------------------
    // Stimulus helpers
    //--------------------------------------------------------------------------

    // Stimulus changes at the falling edge, clear of the sampling edge
    task automatic write_word(input [31:0] word);
        begin
            writer_we   = 1'b1;
            writer_data = word;
            @(negedge clk);
            writer_we   = 1'b0;
        end
    endtask

    task automatic wait_cycles(input integer n);
        integer i;
        begin
            for (i = 0; i < n; i = i + 1) begin
                @(negedge clk);
            end
        end
    endtask

    // Lane status, bit l for lane l
    task automatic set_quiet(input [1:0] quiet, input [1:0] lane_quiet);
        begin
            {quiet1, quiet0}           = quiet;
            {lane_quiet1, lane_quiet0} = lane_quiet;
        end
    endtask

    task automatic wait_idle;
        integer i;
        begin
            i = 0;
            @(negedge clk);
            while ((!idle || q_valid) && i < 2000) begin
                @(negedge clk);
                i = i + 1;
            end
            wait_cycles(2);
        end
    endtask

    // An MCP word and a u2 hit 50 bins later, gathered at once
    task automatic gather_event(input [25:0] mcp_time);
        reg [8:0] start;
        begin
            clear_records;
            start = writer_ptr;
            write_word(hit(1'b0, 3'd0, mcp_time));
            write_word(hit(1'b1, 3'd2, mcp_time + 26'd50));
            push(start, mcp_time, 1'b0);
            wait_idle;
        end
    endtask

    // Expected loads of one gather, built as its entries are written. Every
    // anode hit from the start on with rel in 1..WINDOW loads while its end
    // holds fewer than DEPTH and counts as an overflow after that.
    reg  [25:0] expect_time;
    reg  [22:0] expect_trace [0:255];
    reg  [23:0] expect_counts;
    integer     expect_loads;
    integer     expect_overflow;

    task automatic expect_begin(input [25:0] mcp_time);
        begin
            expect_time     = mcp_time;
            expect_counts   = 24'd0;
            expect_loads    = 0;
            expect_overflow = 0;
        end
    endtask

    task automatic ring_hit(input lane, input [2:0] channel, input [25:0] time_bins);
        reg [25:0] relative;
        reg [2:0]  end_index;
        reg [3:0]  held;
        begin
            write_word(hit(lane, channel, time_bins));
            relative = time_bins - expect_time;
            if (!relative[25] && relative != 26'd0 && relative <= WINDOW && channel != 3'd0) begin
                end_index = channel - 3'd1;
                held      = expect_counts[4*end_index +: 4];
                if (held < DEPTH) begin
                    expect_trace[expect_loads] = {1'b0, end_index, held[2:0], relative[15:0]};
                    expect_loads = expect_loads + 1;
                    expect_counts[4*end_index +: 4] = held + 4'd1;
                end else begin
                    expect_overflow = expect_overflow + 1;
                end
            end
        end
    endtask

    task automatic check_gather(input [8*32-1:0] name);
        integer n;
        begin
            check(fill_count == 1, {name, " one fill"});
            check(load_count == expect_loads, {name, " load count"});
            check(overflow_count == expect_overflow, {name, " overflow count"});
            check(last_counts == expect_counts, {name, " end counts"});
            check(last_time == expect_time, {name, " time"});
            for (n = 0; n < expect_loads && n < load_count; n = n + 1) begin
                expect_load(n, last_half, expect_trace[n][21:19], expect_trace[n][18:16],
                            expect_trace[n][15:0]);
            end
            $display("%0s: %0d reads, %0d loads of %0d, %0d overflows of %0d", name, read_count,
                     load_count, expect_loads, overflow_count, expect_overflow);
        end
    endtask

    // A lane that is quiet at step 1 carries the MCP hit and most of its
    // hits. The needed lane's word past the window is written ahead of the
    // quiet lane's v1, v2 and w2, which must still load.
    task automatic quiet_lane_event(input quiet_lane, input [25:0] mcp_time);
        reg [8:0] start;
        reg       needed_lane;
        begin
            needed_lane = !quiet_lane;
            clear_records;
            write_word(hit(quiet_lane, 3'd1, mcp_time - 26'd400));
            write_word(hit(quiet_lane, 3'd3, mcp_time - 26'd300));
            start = writer_ptr;
            expect_begin(mcp_time);
            ring_hit(needed_lane, 3'd2, mcp_time + 26'd2000);
            ring_hit(quiet_lane,  3'd4, mcp_time - 26'd200);
            ring_hit(needed_lane, 3'd5, mcp_time + 26'd10000);
            ring_hit(quiet_lane,  3'd6, mcp_time - 26'd100);
            ring_hit(quiet_lane,  3'd0, mcp_time);
            ring_hit(quiet_lane,  3'd1, mcp_time + 26'd20000);
            ring_hit(needed_lane, 3'd2, mcp_time + 26'd33000);
            ring_hit(quiet_lane,  3'd3, mcp_time + 26'd25000);
            ring_hit(quiet_lane,  3'd4, mcp_time + 26'd27000);
            ring_hit(quiet_lane,  3'd6, mcp_time + 26'd30000);

            if (quiet_lane) begin
                last0 = mcp_time + 26'd33000;
                last1 = mcp_time + 26'd30000;
                set_quiet(2'b10, 2'b10);
            end else begin
                last0 = mcp_time + 26'd30000;
                last1 = mcp_time + 26'd33000;
                set_quiet(2'b01, 2'b01);
            end
            last0_valid = 1'b1;
            last1_valid = 1'b1;
            push(start, mcp_time, 1'b0);
            wait_idle;
        end
    endtask

    //--------------------------------------------------------------------------
    // Tests
    //--------------------------------------------------------------------------

    reg [25:0] t0;
    integer i;
    integer start_at;

    initial begin
        if ($test$plusargs("collide")) begin
            collide_test = 1;
        end

        wait_cycles(3);
        rst_n = 1'b1;
        wait_cycles(2);

        // Checker self-test: a bench read at the write address must be flagged
        if (collide_test) begin
            $display("checker self-test: read at the write address");
            writer_we   = 1'b1;
            writer_data = 32'h1234;
            bench_read  = 1'b1;
            bench_addr  = writer_ptr;
            @(negedge clk);
            writer_we  = 1'b0;
            bench_read = 1'b0;
            wait_cycles(2);
        end

        //----------------------------------------------------------------------
        // 1. Out-of-order lanes: 104 ns on lane 0 ahead of 96 ns on lane 1
        //----------------------------------------------------------------------
        $display("test 1: past-window entry ahead of a later lane's hit");
        clear_records;
        t0 = 26'd1000;
        write_word(hit(1'b1, 3'd3, t0 - from_tenths(50)));     // v1 before the MCP
        start_at = writer_ptr;
        write_word(hit(1'b0, 3'd0, t0));                // MCP
        write_word(hit(1'b0, 3'd1, t0 + from_tenths(200)));    // u1 20 ns
        write_word(hit(1'b1, 3'd4, t0 + from_tenths(300)));    // v2 30 ns
        write_word(hit(1'b0, 3'd0, t0 + from_tenths(400)));    // another MCP
        write_word(hit(1'b0, 3'd2, t0 + from_tenths(1040)));   // u2 104 ns, past
        write_word(hit(1'b1, 3'd5, t0 + from_tenths(960)));    // w1 96 ns, loaded
        write_word(hit(1'b1, 3'd6, t0 + from_tenths(1100)));   // w2 110 ns, past
        for (i = 0; i < 8; i = i + 1) begin
            write_word(hit(1'b0, 3'd1, t0 + from_tenths(500))); // after the stop
        end
        last0 = t0 + from_tenths(1040);
        last0_valid = 1'b1;
        last1 = t0 + from_tenths(1100);
        last1_valid = 1'b1;
        push(start_at[8:0] - 9'd1, t0, 1'b0);
        wait_idle;

        check(fill_count == 1, "test 1 one fill");
        check(load_count == 3, "test 1 three loads");
        expect_load(0, 1'b0, 3'd0, 3'd0, from_tenths(200));
        expect_load(1, 1'b0, 3'd3, 3'd0, from_tenths(300));
        expect_load(2, 1'b0, 3'd4, 3'd0, from_tenths(960));
        check(last_counts == {4'd0, 4'd1, 4'd1, 4'd0, 4'd0, 4'd1}, "test 1 counts");
        check(last_time == t0, "test 1 time");
        // The stop is seen five cycles after the stopping read is issued
        check(read_count == 8 + 4, "test 1 reads end four past the stop");
        expect_stall_pass(0, "test 1 needed lanes");
        $display("test 1: %0d reads, %0d loads", read_count, load_count);

        //----------------------------------------------------------------------
        // 2. Back-to-back gathers to the captured pointer with no lost cycle
        //----------------------------------------------------------------------
        $display("test 2: back-to-back gathers");
        clear_records;
        hold_cycles = 200;
        t0 = 26'd200000;
        start_at = writer_ptr;
        write_word(hit(1'b0, 3'd0, t0));
        for (i = 0; i < 120; i = i + 1) begin
            write_word(hit(i[0], 3'd1 + (i % 6), t0 + 26'd10 + i));
        end
        last0_valid = 1'b0;
        last1_valid = 1'b0;
        set_quiet(2'b11, 2'b11);
        queue_due = 1'b0;
        push(start_at[8:0], t0, 1'b0);
        push(start_at[8:0] + 9'd60, t0 + 26'd40, 1'b0);
        wait_cycles(4);
        queue_due = 1'b1;
        wait_idle;

        // 121 and 61 entries, 20 and 10 or 11 hits per end
        check(fill_count == 2, "test 2 two fills");
        check(read_count == 121 + 61, "test 2 reads");
        check(read_gap == 0, "test 2 no lost cycle");
        check(read_trace[120] == start_at[8:0] + 9'd120, "test 2 first gather end");
        check(read_trace[121] == start_at[8:0] + 9'd60, "test 2 second gather start");
        check(load_count == 12 * DEPTH, "test 2 loads");
        check(overflow_count == (120 - 6 * DEPTH) + (61 - 6 * DEPTH), "test 2 overflow");
        expect_stall_pass(0, "test 2 quiet lanes");
        $display("test 2: %0d reads from cycle %0d to %0d, gap %0d", read_count,
                 first_read_cycle, last_read_cycle, read_gap);
        hold_cycles = 20;
        wait_cycles(200);

        //----------------------------------------------------------------------
        // 3. Candidate overflow and the read limit
        //----------------------------------------------------------------------
        $display("test 3: overflow");
        clear_records;
        t0 = 26'd300000;
        start_at = writer_ptr;
        write_word(hit(1'b0, 3'd0, t0));
        for (i = 0; i < DEPTH + 3; i = i + 1) begin
            write_word(hit(1'b0, 3'd2, t0 + 26'd5 + i));
        end
        push(start_at[8:0], t0, 1'b0);
        wait_idle;
        check(fill_count == 1, "test 3 one fill");
        check(load_count == DEPTH, "test 3 loads");
        check(overflow_count == 3, "test 3 overflow count");
        check(last_counts[7:4] == DEPTH, "test 3 count");
        check(read_count == DEPTH + 4, "test 3 reads end at the captured pointer");
        expect_stall_pass(0, "test 3 quiet lanes");

        //----------------------------------------------------------------------
        // 4. Reads chase a running writer and stop at the captured pointer
        //----------------------------------------------------------------------
        $display("test 4: reads behind a running writer");
        clear_records;
        t0 = 26'd400000;
        start_at = writer_ptr;
        write_word(hit(1'b0, 3'd0, t0));
        write_word(hit(1'b0, 3'd1, t0 + 26'd7));
        write_word(hit(1'b1, 3'd3, t0 + 26'd9));
        push(start_at[8:0], t0, 1'b0);
        writer_we   = 1'b1;
        writer_data = hit(1'b0, 3'd5, t0 + 26'd11);
        wait_cycles(40);
        writer_we = 1'b0;
        wait_idle;
        check(fill_count == 1, "test 4 one fill");
        check(read_count >= 3, "test 4 reads");
        check(expired_count == 0, "test 4 not expired");
        expect_stall_pass(0, "test 4 quiet lanes");
        $display("test 4: %0d reads, %0d loads", read_count, load_count);

        //----------------------------------------------------------------------
        // 5. Writer laps the start: abort at the write pointer
        //----------------------------------------------------------------------
        $display("test 5: lapped start");
        clear_records;
        t0 = 26'd500000;
        queue_due = 1'b0;
        start_at = writer_ptr + 9'd5;
        push(start_at[8:0], t0, 1'b0);
        wait_cycles(4);
        writer_we   = 1'b1;
        writer_data = hit(1'b0, 3'd1, t0 + 26'd3);
        // Open the entry while the writer is one address short of it
        @(negedge clk);
        while (writer_ptr != start_at[8:0] - 9'd1) begin
            @(negedge clk);
        end
        queue_due = 1'b1;
        wait_cycles(3);
        writer_we = 1'b0;
        wait_idle;
        check(fill_count == 0, "test 5 no fill");
        check(load_count == 0, "test 5 no loads");
        check(read_count == 0, "test 5 no reads");
        check(expired_count == 1, "test 5 expired count");
        expect_stall_pass(0, "test 5 quiet lanes");

        // Start equal to the write pointer
        clear_records;
        push(writer_ptr, t0, 1'b0);
        wait_idle;
        check(fill_count == 0 && read_count == 0 && expired_count == 1, "test 5 start at wp");
        expect_stall_pass(0, "test 5 start at wp, quiet lanes");

        //----------------------------------------------------------------------
        // 6. Expired head and epoch start during a gather
        //----------------------------------------------------------------------
        $display("test 6: expired head, epoch abort");
        clear_records;
        push(9'd0, t0, 1'b1);
        wait_idle;
        check(expired_count == 1 && read_count == 0, "test 6 expired head dropped");
        expect_stall_pass(0, "test 6 expired head");

        clear_records;
        t0 = 26'd600000;
        start_at = writer_ptr;
        write_word(hit(1'b0, 3'd0, t0));
        for (i = 0; i < 30; i = i + 1) begin
            write_word(hit(1'b0, 3'd1, t0 + 26'd1 + i));
        end
        push(start_at[8:0], t0, 1'b0);
        while (!ring_re) begin
            @(negedge clk);
        end
        wait_cycles(5);
        epoch_start = 1'b1;
        @(negedge clk);
        epoch_start = 1'b0;
        wait_idle;
        check(fill_count == 0, "test 6 no fill after epoch abort");
        check(expired_count == 1, "test 6 epoch abort counted");
        expect_stall_pass(0, "test 6 epoch abort, quiet lanes");

        //----------------------------------------------------------------------
        // 7. A gather after the aborts still loads normally
        //----------------------------------------------------------------------
        $display("test 7: normal gather after aborts");
        clear_records;
        t0 = 26'd700000;
        start_at = writer_ptr;
        write_word(hit(1'b0, 3'd0, t0));
        write_word(hit(1'b1, 3'd6, t0 + 26'd77));
        push(start_at[8:0], t0, 1'b0);
        wait_idle;
        check(fill_count == 1 && load_count == 1, "test 7 one load");
        expect_load(0, last_half, 3'd5, 3'd0, 16'd77);
        expect_stall_pass(0, "test 7 quiet lanes");

        //----------------------------------------------------------------------
        // 8. STALL_PASS of gathers that pass step 1
        //----------------------------------------------------------------------
        $display("test 8: STALL_PASS");
        last0_valid = 1'b0;
        last1_valid = 1'b0;

        // Lane 0, lane 1, then both quiet by the stall rule alone
        set_quiet(2'b11, 2'b10);
        gather_event(26'd800000);
        check(fill_count == 1, "test 8 lane 0 stalled: one fill");
        expect_stall_pass(1, "test 8 lane 0 stalled");

        set_quiet(2'b11, 2'b01);
        gather_event(26'd810000);
        check(fill_count == 1, "test 8 lane 1 stalled: one fill");
        expect_stall_pass(1, "test 8 lane 1 stalled");

        set_quiet(2'b11, 2'b00);
        gather_event(26'd820000);
        check(fill_count == 1, "test 8 both lanes stalled: one fill");
        expect_stall_pass(1, "test 8 both lanes stalled, one gather");

        // Both lanes quiet by the 4-cycle rule as well
        set_quiet(2'b11, 2'b11);
        gather_event(26'd830000);
        check(fill_count == 1, "test 8 quiet lanes: one fill");
        expect_stall_pass(0, "test 8 quiet lanes");

        // Lane 0 needed by a word 1 bin past T_end, then also stalled
        t0 = 26'd840000;
        last0 = t0 + WINDOW + 26'd1;
        last0_valid = 1'b1;
        set_quiet(2'b10, 2'b10);
        gather_event(t0);
        check(fill_count == 1, "test 8 lane 0 needed: one fill");
        expect_stall_pass(0, "test 8 lane 0 needed");

        t0 = 26'd850000;
        last0 = t0 + WINDOW + 26'd1;
        set_quiet(2'b11, 2'b10);
        gather_event(t0);
        expect_stall_pass(0, "test 8 lane 0 needed and stalled");

        // A word at T_end itself is not past it
        t0 = 26'd860000;
        last0 = t0 + WINDOW;
        gather_event(t0);
        check(fill_count == 1, "test 8 lane 0 at T_end: one fill");
        expect_stall_pass(1, "test 8 lane 0 at T_end, stalled");
        last0_valid = 1'b0;

        // Lane 1 needed and stalled
        t0 = 26'd870000;
        last1 = t0 + WINDOW + 26'd1;
        last1_valid = 1'b1;
        set_quiet(2'b11, 2'b01);
        gather_event(t0);
        expect_stall_pass(0, "test 8 lane 1 needed and stalled");
        last1_valid = 1'b0;

        // Three gathers with lane 0 stalled, the third waiting for a half
        clear_records;
        hold_cycles = 200;
        set_quiet(2'b11, 2'b10);
        queue_due = 1'b0;
        for (i = 0; i < 3; i = i + 1) begin
            t0 = 26'd880000 + 26'd1000 * i;
            start_at = writer_ptr;
            write_word(hit(1'b0, 3'd0, t0));
            write_word(hit(1'b1, 3'd2, t0 + 26'd50));
            push(start_at[8:0], t0, 1'b0);
        end
        queue_due = 1'b1;
        wait_idle;
        check(fill_count == 3, "test 8 waiting gather: three fills");
        check(last_read_cycle - first_read_cycle > 150, "test 8 third gather waited");
        expect_stall_pass(3, "test 8 waiting gather counted once");
        hold_cycles = 20;
        wait_cycles(200);

        //----------------------------------------------------------------------
        // 9. STALL_PASS of gathers aborted at once, dropped or aborted later
        //----------------------------------------------------------------------
        $display("test 9: STALL_PASS of aborted gathers");
        set_quiet(2'b11, 2'b10);

        // Start one past the write pointer while the writer writes
        clear_records;
        t0 = 26'd900000;
        queue_due = 1'b0;
        start_at = writer_ptr + 9'd5;
        push(start_at[8:0], t0, 1'b0);
        wait_cycles(4);
        writer_we   = 1'b1;
        writer_data = hit(1'b0, 3'd1, t0 + 26'd3);
        @(negedge clk);
        while (writer_ptr != start_at[8:0] - 9'd1) begin
            @(negedge clk);
        end
        queue_due = 1'b1;
        wait_cycles(3);
        writer_we = 1'b0;
        wait_idle;
        check(fill_count == 0 && read_count == 0, "test 9 start at wp + 1: no reads");
        check(expired_count == 1, "test 9 start at wp + 1: expired");
        expect_stall_pass(1, "test 9 start at wp + 1, stalled");

        // Start at the write pointer
        clear_records;
        push(writer_ptr, t0, 1'b0);
        wait_idle;
        check(fill_count == 0 && read_count == 0, "test 9 start at wp: no reads");
        check(expired_count == 1, "test 9 start at wp: expired");
        expect_stall_pass(1, "test 9 start at wp, stalled");

        // Expired head, dropped without a gather
        clear_records;
        push(9'd0, t0, 1'b1);
        wait_idle;
        check(expired_count == 1 && read_count == 0, "test 9 expired head dropped");
        expect_stall_pass(0, "test 9 expired head, stalled");

        // Epoch start during the gather
        clear_records;
        t0 = 26'd910000;
        start_at = writer_ptr;
        write_word(hit(1'b0, 3'd0, t0));
        for (i = 0; i < 30; i = i + 1) begin
            write_word(hit(1'b0, 3'd1, t0 + 26'd1 + i));
        end
        push(start_at[8:0], t0, 1'b0);
        while (!ring_re) begin
            @(negedge clk);
        end
        wait_cycles(5);
        epoch_start = 1'b1;
        @(negedge clk);
        epoch_start = 1'b0;
        wait_idle;
        check(fill_count == 0 && expired_count == 1, "test 9 epoch abort");
        expect_stall_pass(1, "test 9 epoch abort, stalled");

        //----------------------------------------------------------------------
        // 10. A lane quiet at step 1 never ends the gather
        //----------------------------------------------------------------------
        $display("test 10: quiet lane behind the needed lane's past word");
        quiet_lane_event(1'b1, 26'd1000000);
        check_gather("test 10 lane 1 quiet");
        check(expect_loads == 6, "test 10 lane 1 quiet, six hits expected");
        expect_stall_pass(0, "test 10 lane 1 quiet");
        quiet_lane_event(1'b0, 26'd1050000);
        check_gather("test 10 lane 0 quiet");
        expect_stall_pass(0, "test 10 lane 0 quiet");
        last0_valid = 1'b0;
        last1_valid = 1'b0;

        //----------------------------------------------------------------------
        // 11. D hits on every end behind early entries and a second MCP word
        //----------------------------------------------------------------------
        $display("test 11: 6*D hits after entries that are not candidates");
        set_quiet(2'b11, 2'b11);
        clear_records;
        t0 = 26'd1100000;
        start_at = writer_ptr;
        expect_begin(t0);
        ring_hit(1'b1, 3'd5, t0 - 26'd700);
        ring_hit(1'b0, 3'd1, t0 - 26'd350);
        ring_hit(1'b0, 3'd0, t0);
        for (i = 0; i < 6 * DEPTH; i = i + 1) begin
            if (i == 3 * DEPTH) begin
                ring_hit(1'b0, 3'd0, t0 + 26'd300 + 26'd600 * i - 26'd100);
            end
            ring_hit(i % 6 >= 4, 3'd1 + i % 6, t0 + 26'd300 + 26'd600 * i);
        end
        push(start_at[8:0], t0, 1'b0);
        wait_idle;
        check_gather("test 11");
        check(expect_loads == 6 * DEPTH && expect_overflow == 0, "test 11 6*D loads expected");
        expect_stall_pass(0, "test 11 quiet lanes");

        //----------------------------------------------------------------------
        // 12. More than 6*D in-window hits: first D per end load, the rest count
        //----------------------------------------------------------------------
        $display("test 12: overflow past 6*D reads");
        clear_records;
        t0 = 26'd1200000;
        start_at = writer_ptr;
        expect_begin(t0);
        ring_hit(1'b0, 3'd0, t0);
        ring_hit(1'b0, 3'd1, t0 + 26'd1000);
        ring_hit(1'b0, 3'd2, t0 + 26'd2000);
        ring_hit(1'b0, 3'd3, t0 + 26'd3000);
        ring_hit(1'b0, 3'd4, t0 + 26'd5000);
        for (i = 0; i < 6 * DEPTH - 6; i = i + 1) begin
            ring_hit(1'b0, 3'd1, t0 + 26'd6000 + 26'd600 * i);
        end
        ring_hit(1'b0, 3'd5, t0 + 26'd31000);
        ring_hit(1'b0, 3'd6, t0 + 26'd31500);
        push(start_at[8:0], t0, 1'b0);
        wait_idle;
        check_gather("test 12 one lane");
        check(expect_loads == DEPTH + 5 && expect_overflow == 6 * DEPTH - 6 + 1 - DEPTH,
              "test 12 one lane, loads and overflows expected");
        expect_stall_pass(0, "test 12 one lane");

        // D + 2 hits on every end, both lanes interleaved
        clear_records;
        t0 = 26'd1300000;
        start_at = writer_ptr;
        expect_begin(t0);
        ring_hit(1'b0, 3'd0, t0);
        for (i = 0; i < 6 * (DEPTH + 2); i = i + 1) begin
            ring_hit(i[0], 3'd1 + i % 6, t0 + 26'd200 + 26'd500 * i);
        end
        push(start_at[8:0], t0, 1'b0);
        wait_idle;
        check_gather("test 12 every end");
        check(expect_loads == 6 * DEPTH && expect_overflow == 12, "test 12 every end, counts expected");
        expect_stall_pass(0, "test 12 every end");

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #200000;
        $fatal(1, "BENCH FAIL watchdog");
        $finish;
    end

endmodule
