//------------------------------------------------------------------------------
// merger_start_tb.sv : random check of the queued gather start
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module merger_start_tb #(parameter real CORE_PERIOD_NS = 10.0);

    localparam int RING = 512;

    // Run options
    string test        = "random";
    int    seed        = 1;
    int    cycles      = 200000;
    int    lag_words   = 20;
    int    lag_length  = 3000;
    int    slot_bins   = 0;
    int    verbose     = 0;
    int    trace_from  = -1;
    int    trace_to    = -1;

    // Results
    int    errors         = 0;
    int    pushes         = 0;
    int    younger        = 0;
    int    expired        = 0;
    int    needless       = 0;
    bit    needless_fails = 1'b0;
    int    report_limit   = 8;
    int    cycle_count    = 0;

    // -------------------------------------------------------------------------
    // Clock and reset
    // -------------------------------------------------------------------------

    logic clk   = 1'b0;
    logic rst_n = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    // -------------------------------------------------------------------------
    // Merger
    // -------------------------------------------------------------------------

    logic        cfg_enable  = 1'b0;
    logic [1:0]  head_valid  = 2'b00;
    logic [1:0]  head_aged   = 2'b00;
    logic [31:0] head_word   [0:1];
    logic        q_pop       = 1'b0;

    wire         pop0;
    wire         pop1;
    wire         ring_we;
    wire [8:0]   ring_waddr;
    wire [31:0]  ring_wdata;
    wire         epoch_start;
    wire         q_valid;
    wire         q_due;
    wire         q_expired;

    kdl_merger dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_enable      (cfg_enable),
        .cfg_window      (16'h8000),
        .head_valid0     (head_valid[0]),
        .head_word0      (head_word[0]),
        .head_aged0      (head_aged[0]),
        .lane_quiet0     (1'b0),
        .head_valid1     (head_valid[1]),
        .head_word1      (head_word[1]),
        .head_aged1      (head_aged[1]),
        .lane_quiet1     (1'b0),
        .pop0            (pop0),
        .pop1            (pop1),
        .ring_we         (ring_we),
        .ring_waddr      (ring_waddr),
        .ring_wdata      (ring_wdata),
        .wp              (),
        .epoch_start     (epoch_start),
        .fill            (),
        .last0           (),
        .last0_valid     (),
        .last1           (),
        .last1_valid     (),
        .quiet0          (),
        .quiet1          (),
        .lane_end0       (),
        .lane_end_valid0 (),
        .lane_end1       (),
        .lane_end_valid1 (),
        .q_valid         (q_valid),
        .q_start         (),
        .q_time          (),
        .q_window        (),
        .q_due           (q_due),
        .q_expired       (q_expired),
        .q_pop           (q_pop),
        .cnt_ring_write  (),
        .cnt_discarded   (),
        .cnt_mcp_hit     (),
        .cnt_mcp_dropped (),
        .idle            ()
    );

    // -------------------------------------------------------------------------
    // Lane streams
    // -------------------------------------------------------------------------
    // Each lane is in time order. A phase sets how often each lane offers a
    // head and how far its time steps, so either lane can lead in time by
    // up to a few hundred blocks, in either direction, at any load.

    logic [25:0] lane_time   [0:1];
    longint      lane_clock  [0:1];
    longint      head_clock  [0:1];
    int          offer_pct   [0:1];
    int          step_scale  [0:1];
    int          mcp_pct;
    int          time_only_pct;
    int          phase_left  = 0;
    bit          stream      = 1'b0;
    int          stream_pct  = 30;
    int          lead_max    = 300;
    int          epoch_every = 20000;

    function automatic int pick_step(input int scale);
        int roll;
        roll = $urandom_range(99);
        case (scale)
            0: return (roll < 30) ? 0 : $urandom_range(600);
            1: return (roll < 10) ? 0 : $urandom_range(4096 * 3);
            2: return $urandom_range(4096 * 24);
            default: return (roll < 50) ? $urandom_range(4096 * 4) : $urandom_range(4096 * 300);
        endcase
    endfunction

    function automatic logic [31:0] next_word(input int lane);
        int          roll;
        int          step;
        logic [2:0]  channel;
        logic [25:0] lead;
        step = pick_step(step_scale[lane]);

        // a jump in a stream passes many of the other lane's entries at once
        if (stream && $urandom_range(99) < 3) begin
            step = $urandom_range(12 * ((step_scale[lane] == 0) ? 210 : 5500));
        end
        lead = lane_time[lane] + 26'(step) - lane_time[1 - lane];

        // keep the lanes within 2^22 bins of each other so that time order is defined
        if (!lead[25] && lead > 26'd4194304) begin
            step = 0;
        end
        lane_time[lane] = lane_time[lane] + 26'(step);
        lane_clock[lane] += step;
        head_clock[lane] = lane_clock[lane];
        roll = $urandom_range(99);
        if (roll < mcp_pct) begin
            channel = 3'd0;
        end else if (roll < mcp_pct + time_only_pct) begin
            channel = 3'd7;
        end else begin
            channel = 3'($urandom_range(1, 6));
        end
        return {1'(lane), 1'b0, channel, 1'b0, lane_time[lane]};
    endfunction

    // A stream phase runs both lanes at full load, one word each per two
    // cycles, and first moves one lane ahead in time by up to 300 words.
    task automatic new_phase();
        int roll;
        int lead_words;
        longint lead_clock;
        phase_left = $urandom_range(1, 400);
        stream     = ($urandom_range(99) < stream_pct);
        for (int lane = 0; lane < 2; lane++) begin
            roll = $urandom_range(99);
            offer_pct[lane]  = (roll < 15) ? 0 : (roll < 30) ? $urandom_range(1, 20) : (roll < 60) ? 100 : $urandom_range(20, 100);
            step_scale[lane] = $urandom_range(3);
        end
        if (stream) begin
            phase_left    = $urandom_range(200, 3000);
            step_scale[0] = $urandom_range(1);
            step_scale[1] = step_scale[0];
            lead_words    = $urandom_range(0, 3) == 0 ? $urandom_range(0, lead_max) : $urandom_range(0, 40);
            roll          = $urandom_range(1);
            lead_clock    = lane_clock[1 - roll] + lead_words * ((step_scale[0] == 0) ? 210 : 5500);
            if (lead_clock > lane_clock[roll]) begin
                lane_time[roll]  = lane_time[roll] + 26'(lead_clock - lane_clock[roll]);
                lane_clock[roll] = lead_clock;
            end else begin
                lead_clock           = lane_clock[roll] - lead_words * ((step_scale[0] == 0) ? 210 : 5500);
                lane_time[1 - roll]  = lane_time[1 - roll] + 26'(lead_clock - lane_clock[1 - roll]);
                lane_clock[1 - roll] = lead_clock;
            end
        end
        mcp_pct       = $urandom_range(0, 30);
        time_only_pct = $urandom_range(0, 30);
    endtask

    // -------------------------------------------------------------------------
    // Ring shadow
    // -------------------------------------------------------------------------

    logic [25:0] write_time    [$];
    longint      write_clock   [$];
    longint      popped_clock;
    logic        write_lane    [$];
    logic [8:0]  write_address [$];
    int          epoch_first   = 0;
    int          trail_max     = 0;
    longint      trail_sum     = 0;
    int          trail_count   = 0;
    int          trail_hist    [0:6];
    int          events        [0:1][0:9];

    // The MCP word of a push was written in the cycle before it
    // An MCP word not later than this clock may find its start at the write
    // pointer, while the start follows the writer after an overwrite
    longint      chase_clock = -1;

    // Whether the start of the last MCP word of each lane came from beyond
    // the other lane's table
    bit          start_source [0:1];
    bit          source_now   [0:1];

    task automatic check_push();
        int          mcp_index;
        int          first_younger;
        int          first_in_span;
        int          search_from;
        int          start_back;
        int          younger_back;
        int          epoch_back;
        int          trail;
        logic [25:0] mcp_time;
        logic        mcp_lane;
        logic [8:0]  mcp_address;
        logic [8:0]  start;
        bit          lapped;

        mcp_index   = write_time.size() - 1;
        mcp_time    = write_time[mcp_index];
        mcp_lane    = write_lane[mcp_index];
        mcp_address = write_address[mcp_index];
        start       = dut.push_start;
        pushes++;

        // The entry pushed in the write cycle holds the MCP time
        if (dut.u_queue.start_pending && dut.u_queue.entry_time[dut.u_queue.start_slot] !== mcp_time) begin
            errors++;
            $display("ERROR cycle %0d: push of ring address %0d does not match the last write", cycle_count, mcp_address);
            return;
        end

        // Earliest entry of the epoch before the MCP word that is later than
        // it. Such entries are a suffix of the other lane, so a search over
        // the last 1024 writes finds the first one, or one that is already
        // overwritten.
        first_younger = -1;
        first_in_span = -1;
        search_from   = (epoch_first > mcp_index - 1024) ? epoch_first : mcp_index - 1024;
        for (int index = search_from; index < mcp_index; index++) begin
            if (write_lane[index] != mcp_lane && write_clock[index] >= write_clock[mcp_index] - longint'(mcp_time[13:0])) begin
                first_in_span = index;
                break;
            end
        end
        for (int index = search_from; index < mcp_index; index++) begin
            if (write_clock[index] > write_clock[mcp_index]) begin
                first_younger = index;
                break;
            end
        end

        // The start is read backward from the MCP word's address. A start at
        // the write pointer is the oldest entry, which the gatherer treats as
        // overwritten, and a write there now marks the entry expired.
        start_back = int'(9'(mcp_address - start));
        epoch_back = mcp_index - epoch_first;
        lapped     = (start == 9'(mcp_address + 9'd1));
        if (lapped) begin
            expired++;
            if ((first_younger < 0 || mcp_index - first_younger < RING - 16) && write_clock[mcp_index] > chase_clock) begin
                needless++;
                if (needless_fails) begin
                    errors++;
                    if (errors <= report_limit) begin
                        $display("ERROR cycle %0d: MCP lane %0d at ring %0d: start at the write pointer, first younger entry %0d back, first entry of its span %0d back (%s)",
                                 cycle_count, mcp_lane, mcp_address, (first_younger < 0) ? -1 : mcp_index - first_younger,
                                 (first_in_span < 0) ? -1 : mcp_index - first_in_span,
                                 start_source[mcp_lane] ? "beyond the table" : "table slot or own address");
                    end
                end
            end
        end

        if (first_younger >= 0) begin
            younger++;
            younger_back = mcp_index - first_younger;
            if (!lapped && (younger_back >= RING || start_back < younger_back)) begin
                errors++;
                if (errors <= report_limit) begin
                    $display("ERROR cycle %0d: MCP lane %0d time %0d at ring %0d (write %0d): start %0d is %0d back, first younger entry (lane %0d, time %0d, ring %0d) is %0d back",
                             cycle_count, mcp_lane, mcp_time, mcp_address, mcp_index, start, start_back,
                             write_lane[first_younger], write_time[first_younger], write_address[first_younger], younger_back);
                end
            end
            trail = start_back - younger_back;
        end else begin
            trail = start_back;
        end

        if (!lapped && start_back > epoch_back) begin
            errors++;
            if (errors <= report_limit) begin
                $display("ERROR cycle %0d: MCP lane %0d at ring %0d: start %0d is %0d back, before the epoch's first entry %0d back",
                         cycle_count, mcp_lane, mcp_address, start, start_back, epoch_back);
            end
        end

        if (!lapped) begin
            trail_max = (trail > trail_max) ? trail : trail_max;
            trail_sum += trail;
            trail_count++;
            trail_hist[(trail == 0) ? 0 : (trail < 4) ? 1 : (trail < 16) ? 2 : (trail < 64) ? 3 : (trail < 256) ? 4 : 5]++;
        end
        if (verbose) begin
            $display("push cycle %0d lane %0d time %0d ring %0d start %0d back %0d younger %0d",
                     cycle_count, mcp_lane, mcp_time, mcp_address, start, start_back,
                     (first_younger >= 0) ? mcp_index - first_younger : -1);
        end
    endtask

    // -------------------------------------------------------------------------
    // Sample at each edge
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        cycle_count++;

        // trace of both lanes' span tables and the block marks that the
        // writer's block holds
        if (cycle_count >= trace_from && cycle_count <= trace_to) begin
            $write("%0d: we %0b wa %0d lane %0d ch %0d t %0d span %0d | pop %0b%0b | last0 %0d last1 %0d",
                cycle_count, ring_we, ring_waddr, ring_wdata[31], ring_wdata[29:27], ring_wdata[25:0], ring_wdata[25:14], pop1, pop0,
                dut.last0, dut.last1);
            $write(" | m%0b@%0d | t0 %0b n%0d :", dut.block_found, dut.block_start,
                dut.g_mark[0].spans_valid, dut.g_mark[0].newest_span);
            for (int e = 0; e < 8; e++) $write(" %0d", dut.g_mark[0].span_addr[e]);
            $write(" | t1 %0b n%0d :", dut.g_mark[1].spans_valid, dut.g_mark[1].newest_span);
            for (int e = 0; e < 8; e++) $write(" %0d", dut.g_mark[1].span_addr[e]);
            $write("\n");
        end
        if (rst_n) begin
            for (int lane = 0; lane < 2; lane++) begin
                events[lane][0] += (lane == 0) ? dut.g_mark[0].own_write : dut.g_mark[1].own_write;
                events[lane][1] += (lane == 0) ? (dut.g_mark[0].own_write & dut.g_mark[0].far) : (dut.g_mark[1].own_write & dut.g_mark[1].far);
                events[lane][2] += dut.block_entry;
                events[lane][5] += (lane == 0) ? (dut.g_mark[0].passed & dut.g_mark[0].spans_valid) : (dut.g_mark[1].passed & dut.g_mark[1].spans_valid);
                if (ring_we && ring_wdata[29:27] == 3'd0 && ring_wdata[31] != 1'(lane)) begin
                    source_now[1 - lane] = (lane == 0) ? (dut.g_mark[0].ahead & !dut.g_mark[0].in_table)
                                                         : (dut.g_mark[1].ahead & !dut.g_mark[1].in_table);
                    events[lane][6] += (lane == 0) ? (!dut.g_mark[0].ahead) : (!dut.g_mark[1].ahead);
                    events[lane][7] += (lane == 0) ? (dut.g_mark[0].ahead & dut.g_mark[0].in_table) : (dut.g_mark[1].ahead & dut.g_mark[1].in_table);
                    events[lane][8] += (lane == 0) ? (dut.g_mark[0].ahead & !dut.g_mark[0].in_table & dut.block_found)
                                                   : (dut.g_mark[1].ahead & !dut.g_mark[1].in_table & dut.block_found);
                    events[lane][9] += (lane == 0) ? (dut.g_mark[0].ahead & !dut.g_mark[0].in_table & !dut.block_found)
                                                   : (dut.g_mark[1].ahead & !dut.g_mark[1].in_table & !dut.block_found);
                end
            end

            // A push in the cycle of an epoch start is marked expired
            if (dut.push_pending && !epoch_start) begin
                check_push();
            end
            start_source = source_now;
            if (epoch_start) begin
                epoch_first = write_time.size();
            end
            if (ring_we) begin
                write_time.push_back(ring_wdata[25:0]);
                write_lane.push_back(ring_wdata[31]);
                write_address.push_back(ring_waddr);
                write_clock.push_back(popped_clock);
            end
            popped_clock = pop1 ? head_clock[1] : head_clock[0];
            if (pop0) begin
                head_valid[0] <= 1'b0;
                head_aged[0]  <= 1'b0;
            end
            if (pop1) begin
                head_valid[1] <= 1'b0;
                head_aged[1]  <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Directed cases
    // -------------------------------------------------------------------------

    localparam logic [25:0] BASE  = 26'd1000000;
    localparam int          BLOCK = 4096;

    // One word on one lane, popped at the next edge
    task automatic put(input int lane, input logic [2:0] channel, input longint clock);
        @(negedge clk);
        head_word[lane]  = {1'(lane), 1'b0, channel, 1'b0, BASE + 26'(clock)};
        head_clock[lane] = clock;
        head_valid[lane] = 1'b1;
        head_aged[lane]  = 1'b1;
    endtask

    // Lane 0 lists A, then B five writes later, and lane 1 passes A's block.
    // The MCP word of lane 1 lies between A and B in time, so its start
    // must not lie after B.
    task automatic distance_five();
        put(1, 3'd1, 0);
        put(0, 3'd1, 10 * BLOCK);
        for (int word = 1; word <= 4; word++) begin
            put(1, 3'd1, word);
        end
        put(0, 3'd2, 20 * BLOCK);
        put(1, 3'd1, 12 * BLOCK);
        put(1, 3'd0, 13 * BLOCK);
        repeat (4) @(negedge clk);
    endtask

    // Lane 1 stalls while lane 0 writes 600 entries, so lane 0's mark is
    // overwritten. Both lanes then run at full load with lane 1 ten words
    // behind, and every MCP word of lane 1 has its younger entries about
    // 20 writes back. The start follows the writer only until lane 1 passes
    // lane 0's last word of the stall.
    task automatic overwrite_recovery(input int stalled);
        longint clock;
        put(1, 3'd1, 0);
        clock = 0;
        for (int word = 0; word < stalled; word++) begin
            clock += 5500;
            put(0, 3'd1, clock);
        end
        chase_clock = (stalled > RING) ? clock : -1;
        for (int word = 0; word < 400; word++) begin
            clock += 5500;
            put(0, 3'd2, clock);
            put(1, (word % 10 == 9) ? 3'd0 : 3'd3, clock - 10 * 5500);
        end
        repeat (4) @(negedge clk);
    endtask

    // Lane 1 is silent while lane 0 writes more entries than the ring holds.
    // Lane 0 then goes on, and lane 1's first MCP word comes with its hit a
    // fixed number of lane 0's words back, more than eight spans behind lane
    // 0's newest entry, followed by lane 1's words at the same lag with an
    // MCP word every tenth. Every start must lie at or before its first
    // younger entry, and none may be at the writer.
    task automatic silence_late(input int stalled, input int lag);
        longint clock;
        put(1, 3'd1, 0);
        clock = 0;
        for (int word = 0; word < stalled + lag; word++) begin
            clock += 5500;
            put(0, 3'd1, clock);
        end
        for (int word = 0; word < 400; word++) begin
            clock += 5500;
            put(0, 3'd2, clock);
            put(1, (word % 10 == 0) ? 3'd0 : 3'd3, clock - lag * 5500 + 1);
        end
        repeat (4) @(negedge clk);
    endtask

    // Both lanes at full load, lane 0 ahead in time by a fixed number of
    // words, and an MCP word on lane 1 every tenth word
    task automatic steady_lag(input int lag, input int words);
        longint clock;
        clock = 0;
        put(1, 3'd1, 0);
        for (int word = 0; word < words; word++) begin
            clock += (slot_bins != 0) ? slot_bins : $urandom_range(2000, 9000);
            put(0, 3'd2, clock + lag * ((slot_bins != 0) ? slot_bins : 5500));
            put(1, (word % 10 == 9) ? 3'd0 : 3'd3, clock);
        end
        repeat (4) @(negedge clk);
    endtask

    // -------------------------------------------------------------------------
    // Drive between edges
    // -------------------------------------------------------------------------

    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("verbose=%d", verbose));
        void'($value$plusargs("stream=%d", stream_pct));
        void'($value$plusargs("lead=%d", lead_max));
        void'($value$plusargs("epoch=%d", epoch_every));
        void'($value$plusargs("trace_from=%d", trace_from));
        void'($value$plusargs("trace_to=%d", trace_to));
        if ($test$plusargs("needless")) begin
            needless_fails = 1'b1;
            report_limit   = 40;
        end
        process::self().srandom(seed);
        lane_time[0] = 26'h3FF_0000 + 26'($urandom_range(65535));
        lane_time[1] = lane_time[0];
        lane_clock[0] = 0;
        lane_clock[1] = 0;
        head_word[0] = '0;
        head_word[1] = '0;

        void'($value$plusargs("test=%s", test));

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        cfg_enable = 1'b1;

        if (test == "distance5") begin
            cycles = 0;
            distance_five();
        end else if (test == "overwrite") begin
            cycles         = 0;
            needless_fails = 1'b1;
            overwrite_recovery(600);
        end else if (test == "lag") begin
            cycles         = 0;
            needless_fails = 1'b1;
            void'($value$plusargs("lag=%d", lag_words));
            void'($value$plusargs("slot=%d", slot_bins));
            void'($value$plusargs("words=%d", lag_length));
            steady_lag(lag_words, lag_length);
        end else if (test == "silence") begin
            cycles         = 0;
            needless_fails = 1'b1;
            lag_words      = 36;
            void'($value$plusargs("lag=%d", lag_words));
            silence_late(700, lag_words);
        end else if (test == "overwrite_control") begin
            cycles         = 0;
            needless_fails = 1'b1;
            overwrite_recovery(200);
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            if (phase_left == 0) begin
                new_phase();
            end
            phase_left--;

            // a short disable now and then starts a new epoch
            if (cfg_enable && $urandom_range(epoch_every - 1) == 0) begin
                cfg_enable = 1'b0;
            end else if (!cfg_enable && $urandom_range(9) == 0) begin
                cfg_enable = 1'b1;
            end

            for (int lane = 0; lane < 2; lane++) begin
                if (stream && !head_valid[lane] && ((cycle + lane) % 2 == 0) && $urandom_range(99) != 0) begin
                    head_word[lane]  = next_word(lane);
                    head_valid[lane] = 1'b1;
                    head_aged[lane]  = 1'b1;
                end else if (!stream && !head_valid[lane] && $urandom_range(99) < offer_pct[lane]) begin
                    head_word[lane]  = next_word(lane);
                    head_valid[lane] = 1'b1;
                    head_aged[lane]  = ($urandom_range(3) != 0);
                end else if (head_valid[lane] && !head_aged[lane]) begin
                    head_aged[lane] = ($urandom_range(1) != 0);
                end
            end

            // the gatherer takes due heads at a random pace
            q_pop = q_valid && (q_due || q_expired) && ($urandom_range(3) != 0);
        end

        $display("seed %0d: %0d cycles, %0d ring writes, %0d MCP pushes, %0d with a younger entry, %0d at the write pointer (%0d with no younger entry 496 or more back)",
                 seed, cycles, write_time.size(), pushes, younger, expired, needless);
        $display("trail: max %0d, mean %0.2f; 0: %0d, 1-3: %0d, 4-15: %0d, 16-63: %0d, 64-255: %0d, 256+: %0d",
                 trail_max, (trail_count != 0) ? real'(trail_sum) / trail_count : 0.0,
                 trail_hist[0], trail_hist[1], trail_hist[2], trail_hist[3], trail_hist[4], trail_hist[5]);
        for (int lane = 0; lane < 2; lane++) begin
            $display("lane %0d table: %0d writes, %0d far, %0d block marks taken, %0d passed; starts: %0d own, %0d slot, %0d block mark, %0d oldest entry",
                     lane, events[lane][0], events[lane][1], events[lane][2],
                     events[lane][5], events[lane][6], events[lane][7], events[lane][8], events[lane][9]);
        end
        if (errors == 0 && pushes > 0) begin
            $display("BENCH PASS merger_start_tb %s seed %0d", test, seed);
        end else begin
            $display("BENCH FAIL merger_start_tb %s seed %0d: %0d errors", test, seed, errors);
        end
        $finish;
    end

endmodule
