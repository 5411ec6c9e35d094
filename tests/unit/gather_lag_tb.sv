//------------------------------------------------------------------------------
// gather_lag_tb.sv : gather start and stop with lagging lanes
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module gather_lag_tb #(parameter real CORE_PERIOD_NS = 10.0);

    localparam int          DEPTH     = 6;
    localparam logic [15:0] WINDOW    = 16'h8000;
    localparam int          SLOT_BINS = int'(2.0 * CORE_PERIOD_NS * 4096.0 / 12.5);
    localparam logic [25:0] T0        = 26'd1000000;
    localparam int          MCP_EVERY = 50;
    localparam int          HOLD      = 300;
    localparam int          READS_MAX = 16;

    //--------------------------------------------------------------------------
    // Clocks, resets, watchdog
    //--------------------------------------------------------------------------
    logic clk        = 1'b0;
    logic lane_clk0  = 1'b0;
    logic lane_clk1  = 1'b0;
    logic core_rst_n = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #3.3;
        forever #(CORE_PERIOD_NS / 2.0) lane_clk0 = ~lane_clk0;
    end

    initial begin
        #8.1;
        forever #(CORE_PERIOD_NS / 2.0) lane_clk1 = ~lane_clk1;
    end

    initial begin
        #1000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    wire rst_n;
    wire lane_rst_n0;
    wire lane_rst_n1;

    kdl_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (rst_n)
    );

    kdl_reset_sync u_lane_reset0 (
        .clk         (lane_clk0),
        .async_rst_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (lane_rst_n0)
    );

    kdl_reset_sync u_lane_reset1 (
        .clk         (lane_clk1),
        .async_rst_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (lane_rst_n1)
    );

    //--------------------------------------------------------------------------
    // Lanes
    //--------------------------------------------------------------------------
    wire [7:0]  lane_data0;
    wire [7:0]  lane_data1;
    wire        lane_frame0;
    wire        lane_frame1;
    wire        head_valid0;
    wire        head_valid1;
    wire [31:0] head_word0;
    wire [31:0] head_word1;
    wire        head_aged0;
    wire        head_aged1;
    wire        lane_quiet0;
    wire        lane_quiet1;
    wire        pop0;
    wire        pop1;

    lane_driver #(.PERIOD_NS(CORE_PERIOD_NS)) u_driver0 (
        .lane_clk   (lane_clk0),
        .lane_data  (lane_data0),
        .lane_frame (lane_frame0)
    );

    lane_driver #(.PERIOD_NS(CORE_PERIOD_NS)) u_driver1 (
        .lane_clk   (lane_clk1),
        .lane_data  (lane_data1),
        .lane_frame (lane_frame1)
    );

    kdl_lane_rx #(
        .DETECTOR (0),
        .LANE     (0)
    ) u_lane0 (
        .lane_clk     (lane_clk0),
        .lane_rst_n   (lane_rst_n0),
        .lane_data    (lane_data0),
        .lane_frame   (lane_frame0),
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .pop          (pop0),
        .head_valid   (head_valid0),
        .head_word    (head_word0),
        .head_aged    (head_aged0),
        .quiet        (lane_quiet0),
        .cnt_accepted (),
        .cnt_filtered (),
        .cnt_lost     (),
        .cnt_framing  ()
    );

    kdl_lane_rx #(
        .DETECTOR (0),
        .LANE     (1)
    ) u_lane1 (
        .lane_clk     (lane_clk1),
        .lane_rst_n   (lane_rst_n1),
        .lane_data    (lane_data1),
        .lane_frame   (lane_frame1),
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .pop          (pop1),
        .head_valid   (head_valid1),
        .head_word    (head_word1),
        .head_aged    (head_aged1),
        .quiet        (lane_quiet1),
        .cnt_accepted (),
        .cnt_filtered (),
        .cnt_lost     (),
        .cnt_framing  ()
    );

    //--------------------------------------------------------------------------
    // Detector
    //--------------------------------------------------------------------------
    logic cfg_enable = 1'b0;

    wire [63:0] out_data;
    wire        out_valid;
    wire        cnt_mcp_dropped;
    wire        cnt_mcp_expired;
    wire        cnt_cand_overflow;
    wire        idle;

    kdl_detector #(
        .DETECTOR (0),
        .DEPTH    (DEPTH)
    ) dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .cfg_enable        (cfg_enable),
        .cfg_window        (WINDOW),
        .cfg_tol           (16'd0),
        .cfg_shift         (12'd0),
        .cfg_offset        (30'd0),
        .head_valid0       (head_valid0),
        .head_word0        (head_word0),
        .head_aged0        (head_aged0),
        .lane_quiet0       (lane_quiet0),
        .pop0              (pop0),
        .head_valid1       (head_valid1),
        .head_word1        (head_word1),
        .head_aged1        (head_aged1),
        .lane_quiet1       (lane_quiet1),
        .pop1              (pop1),
        .out_valid         (out_valid),
        .out_data          (out_data),
        .out_ready         (1'b1),
        .map_req           (3'b000),
        .map_we            (1'b0),
        .map_addr          (8'd0),
        .map_wdata         (32'd0),
        .map_ack           (),
        .map_rdata         (),
        .map_written       (),
        .cnt_ring_write    (),
        .cnt_discarded     (),
        .cnt_mcp_hit       (),
        .cnt_mcp_dropped   (cnt_mcp_dropped),
        .cnt_mcp_expired   (cnt_mcp_expired),
        .cnt_cand_overflow (cnt_cand_overflow),
        .cnt_resolved      (),
        .cnt_class1        (),
        .cnt_class2        (),
        .cnt_class3        (),
        .cnt_no_position   (),
        .cnt_stall_pass    (),
        .idle              (idle)
    );

    // Zero maps match no pair, so the search and combiner run on known data.
    initial begin
        for (int i = 0; i < 256; i++) begin
            dut.g_layer[0].u_layer.u_map.u_macro.memory[i] = 32'd0;
            dut.g_layer[1].u_layer.u_map.u_macro.memory[i] = 32'd0;
            dut.g_layer[2].u_layer.u_map.u_macro.memory[i] = 32'd0;
        end
    end

    //--------------------------------------------------------------------------
    // Scoreboard
    //--------------------------------------------------------------------------
    int          errors = 0;
    string       name;

    logic [31:0] ring_log     [$];
    logic [8:0]  mcp_addr;
    logic [25:0] pending      [$];
    logic [25:0] cut_start    [$];
    int          pushes;
    int          fills;
    int          dropped;
    int          expired;
    int          overflows;
    int          overflow_model;
    int          start_back_max;
    int          younger_back_max;
    int          trail_max;
    int          pending_max;
    int          push_cuts;
    int          reads_max;
    int          last_reads     [$];
    int          half_reads     [2];
    logic [15:0] loaded         [2][6][8];

    logic        check_start = 1'b0;
    int          start_slack = 0;

    function automatic logic later(input logic [25:0] a, input logic [25:0] b);
        logic [25:0] difference = a - b;
        return (difference != 0) && !difference[25];
    endfunction

    task automatic fail(input string message);
        $display("ERROR %0t %0s: %0s", $time, name, message);
        errors++;
    endtask

    task automatic clear_scoreboard();
        ring_log.delete();
        pending.delete();
        cut_start.delete();
        last_reads.delete();
        pushes           = 0;
        fills            = 0;
        dropped          = 0;
        expired          = 0;
        overflows        = 0;
        overflow_model   = 0;
        start_back_max   = 0;
        younger_back_max = 0;
        trail_max        = 0;
        pending_max      = 0;
        push_cuts        = 0;
        reads_max        = 0;
        half_reads       = '{0, 0};
    endtask

    // Pushes, against the ring writes of the epoch, in the cycle after the
    // MCP write, when its start reaches the queue
    always @(posedge clk) begin
        if (rst_n && dut.u_merger.push_pending) begin
            int          newest;
            int          back;
            int          need;
            logic [25:0] mcp;

            newest = ring_log.size() - 1;
            back   = 9'(mcp_addr - dut.u_merger.push_start);
            need   = 0;
            mcp    = ring_log[newest][25:0];
            for (int k = 1; k < 512 && newest - k >= 0; k++) begin
                if (later(ring_log[newest - k][25:0], mcp))
                    need = k;
            end
            pushes++;
            if (need > younger_back_max)
                younger_back_max = need;
            if (back > start_back_max)
                start_back_max = back;
            if (back - need > trail_max)
                trail_max = back - need;

            if (check_start && back < need) begin
                fail($sformatf("MCP %0d starts %0d entries back, younger entry %0d back", mcp, back, need));
            end
            if (check_start && back > need + start_slack)
                fail($sformatf("MCP %0d starts %0d entries back, younger entry %0d back, slack %0d",
                               mcp, back, need, start_slack));

            if (dut.ring_we && dut.ring_waddr == dut.u_merger.push_start) begin
                push_cuts++;
                cut_start.push_back(mcp);
            end
            if (!dut.u_merger.cnt_mcp_dropped)
                pending.push_back(mcp);
            if (pending.size() > pending_max)
                pending_max = pending.size();
        end

        if (rst_n && dut.ring_we) begin
            ring_log.push_back(dut.ring_wdata);
            if (dut.ring_wdata[29:27] == 3'd0)
                mcp_addr = dut.ring_waddr;
        end

        if (rst_n) begin
            dropped   += cnt_mcp_dropped;
            expired   += cnt_mcp_expired;
            overflows += cnt_cand_overflow;
        end
    end

    // Reads and loads per candidate half
    always @(posedge clk) begin
        if (rst_n && dut.u_gatherer.ring_re)
            half_reads[dut.u_gatherer.gather_half]++;
        if (rst_n && dut.u_gatherer.cand_we)
            loaded[dut.u_gatherer.cand_half][dut.u_gatherer.cand_end][dut.u_gatherer.cand_index]
                = dut.u_gatherer.cand_value;
        if (rst_n && dut.u_gatherer.fill_done)
            check_fill(dut.u_gatherer.fill_half, dut.u_gatherer.fill_time, dut.u_gatherer.fill_counts);
    end

    // Every word of the epoch later than the MCP hit by at most WINDOW is a
    // candidate, the first DEPTH of each end in time order.
    task automatic check_fill(input logic half, input logic [25:0] mcp, input logic [23:0] counts);
        logic [15:0] expected [6][$];
        int          found = -1;

        fills++;
        foreach (ring_log[i]) begin
            logic [2:0]  channel = ring_log[i][29:27];
            logic [25:0] rel     = ring_log[i][25:0] - mcp;

            if (channel != 3'd0 && channel != 3'd7 && rel != 0 && rel <= WINDOW)
                expected[channel - 1].push_back(rel[15:0]);
        end

        for (int e = 0; e < 6; e++) begin
            int count = counts[4*e +: 4];
            int want  = (expected[e].size() < DEPTH) ? expected[e].size() : DEPTH;

            expected[e].sort();
            overflow_model += expected[e].size() - want;
            if (count != want)
                fail($sformatf("MCP %0d end %0d: %0d loaded, %0d expected", mcp, e, count, want));
            for (int i = 0; i < count && i < want; i++) begin
                if (loaded[half][e][i] !== expected[e][i])
                    fail($sformatf("MCP %0d end %0d slot %0d: %0d loaded, %0d expected",
                                   mcp, e, i, loaded[half][e][i], expected[e][i]));
            end
        end

        foreach (pending[i]) begin
            if (pending[i] == mcp && found < 0)
                found = i;
        end
        if (found < 0)
            fail($sformatf("fill of MCP %0d, which is not queued", mcp));
        else
            pending.delete(found);

        foreach (cut_start[i]) begin
            if (cut_start[i] == mcp)
                fail($sformatf("MCP %0d gathered from a start written in its push cycle", mcp));
        end

        if (half_reads[half] > reads_max)
            reads_max = half_reads[half];
        last_reads.push_back(half_reads[half]);
        half_reads[half] = 0;
    endtask

    //--------------------------------------------------------------------------
    // Stimulus
    //--------------------------------------------------------------------------
    function automatic logic [31:0] hit(input logic [2:0] channel, input logic [25:0] time_bins);
        return {1'b1, 1'b0, channel, 1'b0, time_bins};
    endfunction

    task automatic restart();
        cfg_enable  = 1'b0;
        check_start = 1'b0;
        core_rst_n  = 1'b0;
        repeat (5) @(posedge clk);
        clear_scoreboard();
        core_rst_n = 1'b1;
        repeat (10) @(posedge clk);
        cfg_enable = 1'b1;
        repeat (10) @(posedge clk);
    endtask

    task automatic drain();
        u_driver0.wait_done();
        u_driver1.wait_done();
        for (int i = 0; i < 5000 && !(idle && pending.size() == 0); i++)
            @(posedge clk);
        repeat (20) @(posedge clk);
    endtask

    task automatic expect_clean();
        if (pending.size() != 0)
            fail($sformatf("%0d queued MCP hits never gathered", pending.size()));
        if (dropped != 0 || expired != 0)
            fail($sformatf("MCP_DROPPED %0d, MCP_EXPIRED %0d", dropped, expired));
        if (overflows != overflow_model)
            fail($sformatf("CAND_OVERFLOW %0d, %0d expected", overflows, overflow_model));
    endtask

    //--------------------------------------------------------------------------
    // Cases
    //--------------------------------------------------------------------------
    // The MCP lane lags the other by lag word slots in sustained traffic. Two
    // lanes write about two ring entries a slot, so the younger entries lie
    // about 2 * lag back. The start may trail the first of them by slack
    // entries.
    task automatic lag_case(input int lag, input int words, input int slack);
        name = $sformatf("lag %0d", lag);
        restart();
        check_start = 1'b1;
        start_slack = slack;

        for (int n = 0; n < words; n++) begin
            u_driver0.send_word(hit(3'd2, T0 + n * SLOT_BINS + 100));
            if (n < lag)
                u_driver1.send_word(hit(3'd3, T0 - 100 * (lag - n)));
            else
                u_driver1.send_word(hit(((n - lag) % MCP_EVERY == 0) ? 3'd0 : 3'd3,
                                        T0 + (n - lag) * SLOT_BINS));
        end
        drain();

        expect_clean();
        if (fills < words / MCP_EVERY - 1)
            fail($sformatf("%0d gathers", fills));
        if (younger_back_max < 2 * lag - 2)
            fail($sformatf("younger entries at most %0d back, case not reached", younger_back_max));
        $display("%0s: %0d events, younger entries %0d back, start at most %0d back and %0d before them (slack %0d), at most %0d reads",
                 name, fills, younger_back_max, start_back_max, trail_max, start_slack, reads_max);
    endtask

    // Lane 0 carries every word and lane 1 stays quiet. Both candidate halves
    // are held for HOLD cycles, so the queue backs up.
    task automatic hold_case(input int words);
        int recent = 0;

        name = "one lane, halves held";
        restart();

        fork
            for (int n = 0; n < words; n++)
                u_driver0.send_word(hit((n % MCP_EVERY == 0) ? 3'd0 : 3'd2, T0 + n * SLOT_BINS + 100));
            // The hold changes on falling edges, as a register output would, so
            // that the gatherer's clock gate and its registers see one value.
            begin
                repeat (600) @(posedge clk);
                @(negedge clk);
                force dut.half_free = 2'b00;
                repeat (HOLD) @(posedge clk);
                @(negedge clk);
                release dut.half_free;
            end
        join
        drain();

        expect_clean();
        if (fills < words / MCP_EVERY)
            fail($sformatf("%0d gathers", fills));
        if (pending_max < 3)
            fail($sformatf("queue held at most %0d entries, case not reached", pending_max));
        for (int i = last_reads.size() - 4; i < last_reads.size(); i++) begin
            if (i >= 0 && last_reads[i] > recent)
                recent = last_reads[i];
        end
        if (recent > READS_MAX)
            fail($sformatf("last gathers read up to %0d entries, limit %0d", recent, READS_MAX));
        $display("%0s: %0d events, queue up to %0d, at most %0d reads, last four at most %0d",
                 name, fills, pending_max, reads_max, recent);
    endtask

    // A u1 hit on lane 0 at exactly the MCP time of lane 1 is never a
    // candidate, whichever lane lags the other by lag stray hits. With the
    // MCP lane behind, the u1 hit is written before the MCP word, otherwise
    // after it.
    task automatic rel0_case(input int lag, input logic mcp_behind);
        name = $sformatf("rel 0, %0s lane behind by %0d", mcp_behind ? "MCP" : "u1", lag);
        restart();

        for (int n = 0; n < lag; n++) begin
            if (mcp_behind)
                u_driver1.send_word(hit(3'd3, T0 - 3000 + n * 100));
            else
                u_driver0.send_word(hit(3'd2, T0 - 3000 + n * 100));
        end
        u_driver1.send_word(hit(3'd0, T0));
        u_driver0.send_word(hit(3'd1, T0));
        for (int n = 1; n < 4; n++) begin
            u_driver0.send_word(hit(3'd2, T0 + n * 100));
            u_driver1.send_word(hit(3'd3, T0 + n * 100 + 50));
        end
        drain();

        expect_clean();
        if (fills != 1)
            fail($sformatf("%0d gathers, 1 expected", fills));
        $display("%0s: %0d event", name, fills);
    endtask

    // Lane 0 runs far ahead in time, so lane 0's start mark stays open and,
    // once the ring has lapped, follows the oldest entry. Each MCP hit of
    // lane 1 then starts at the entry that the next write replaces, and one
    // whose start is written in its push cycle must expire.
    task automatic overwrite_case(input int words);
        name = "start overwritten";
        restart();

        for (int n = 0; n < words; n++) begin
            u_driver0.send_word(hit(3'd2, T0 + 26'h1000000 + n * SLOT_BINS));
            u_driver1.send_word(hit((n >= words / 2 && n % 25 == 0) ? 3'd0 : 3'd3, T0 + n * SLOT_BINS));
        end
        drain();

        if (fills != 0)
            fail($sformatf("%0d gathers from overwritten starts", fills));
        if (expired != pushes || dropped != 0)
            fail($sformatf("MCP_EXPIRED %0d, MCP_DROPPED %0d of %0d MCP hits", expired, dropped, pushes));
        if (push_cuts == 0)
            fail("no start written in its push cycle, case not reached");
        $display("%0s: %0d MCP hits, %0d starts written in the push cycle, %0d expired",
                 name, pushes, push_cuts, expired);
    endtask

    initial begin
        lag_case(4, 600, 2);
        lag_case(10, 600, 2);

        // Beyond the eight spans of a lane's table, the backstops let the
        // start trail by more as the lag grows
        lag_case(14, 600, 4);
        lag_case(20, 600, 8);
        lag_case(40, 800, 32);

        hold_case(600);
        rel0_case(3, 1'b1);
        rel0_case(10, 1'b1);
        rel0_case(3, 1'b0);
        rel0_case(10, 1'b0);
        overwrite_case(600);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
