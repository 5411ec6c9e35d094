//------------------------------------------------------------------------------
// lane_merger_tb.sv : two lanes, merger and MCP queue testbench
//------------------------------------------------------------------------------
module lane_merger_tb #(parameter real CORE_PERIOD_NS = 10.0);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    localparam real PERIOD_NS = CORE_PERIOD_NS;
    localparam int  SLOT_BINS = 8192;
    localparam real SAMPLE_LEAD_NS = 0.1;
    localparam int  STALL_CYCLES = 64;

    real  phase0_ns  = 3.3;
    real  phase1_ns  = 8.1;
    logic clk        = 1'b0;
    logic lane_clk0  = 1'b0;
    logic lane_clk1  = 1'b0;
    logic core_rst_n = 1'b0;

    initial begin
        void'($value$plusargs("phase0=%f", phase0_ns));
        void'($value$plusargs("phase1=%f", phase1_ns));
        $display("lane phases %0.2f ns and %0.2f ns", phase0_ns, phase1_ns);
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    initial begin
        #(phase0_ns);
        forever #(PERIOD_NS / 2.0) lane_clk0 = ~lane_clk0;
    end

    initial begin
        #(phase1_ns);
        forever #(PERIOD_NS / 2.0) lane_clk1 = ~lane_clk1;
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

    // -------------------------------------------------------------------------
    // Lanes
    // -------------------------------------------------------------------------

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
    wire [3:0]  lane_count0;
    wire [3:0]  lane_count1;

    lane_driver #(.PERIOD_NS(PERIOD_NS)) u_driver0 (
        .lane_clk   (lane_clk0),
        .lane_data  (lane_data0),
        .lane_frame (lane_frame0)
    );

    lane_driver #(.PERIOD_NS(PERIOD_NS)) u_driver1 (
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
        .cnt_accepted (lane_count0[0]),
        .cnt_filtered (lane_count0[1]),
        .cnt_lost     (lane_count0[2]),
        .cnt_framing  (lane_count0[3])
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
        .cnt_accepted (lane_count1[0]),
        .cnt_filtered (lane_count1[1]),
        .cnt_lost     (lane_count1[2]),
        .cnt_framing  (lane_count1[3])
    );

    // -------------------------------------------------------------------------
    // Merger
    // -------------------------------------------------------------------------

    logic        cfg_enable    = 1'b0;
    logic [15:0] cfg_window    = 16'h8000;
    logic        gather_enable = 1'b1;

    wire         ring_we;
    wire [8:0]   ring_waddr;
    wire [31:0]  ring_wdata;
    wire [8:0]   wp;
    wire         epoch_start;
    wire [9:0]   fill;
    wire [25:0]  last0;
    wire [25:0]  last1;
    wire         last0_valid;
    wire         last1_valid;
    wire         quiet0;
    wire         quiet1;
    wire         q_valid;
    wire [8:0]   q_start;
    wire [25:0]  q_time;
    wire [15:0]  q_window;
    wire         q_due;
    wire         q_expired;
    wire         q_pop = gather_enable & q_valid & (q_due | q_expired);
    wire         cnt_ring_write;
    wire         cnt_discarded;
    wire         cnt_mcp_hit;
    wire         cnt_mcp_dropped;
    wire         idle;

    kdl_merger dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .cfg_enable      (cfg_enable),
        .cfg_window      (cfg_window),
        .head_valid0     (head_valid0),
        .head_word0      (head_word0),
        .head_aged0      (head_aged0),
        .lane_quiet0     (lane_quiet0),
        .head_valid1     (head_valid1),
        .head_word1      (head_word1),
        .head_aged1      (head_aged1),
        .lane_quiet1     (lane_quiet1),
        .pop0            (pop0),
        .pop1            (pop1),
        .ring_we         (ring_we),
        .ring_waddr      (ring_waddr),
        .ring_wdata      (ring_wdata),
        .wp              (wp),
        .epoch_start     (epoch_start),
        .fill            (fill),
        .last0           (last0),
        .last0_valid     (last0_valid),
        .last1           (last1),
        .last1_valid     (last1_valid),
        .quiet0          (quiet0),
        .quiet1          (quiet1),
        .q_valid         (q_valid),
        .q_start         (q_start),
        .q_time          (q_time),
        .q_window        (q_window),
        .q_due           (q_due),
        .q_expired       (q_expired),
        .q_pop           (q_pop),
        .cnt_ring_write  (cnt_ring_write),
        .cnt_discarded   (cnt_discarded),
        .cnt_mcp_hit     (cnt_mcp_hit),
        .cnt_mcp_dropped (cnt_mcp_dropped),
        .idle            (idle)
    );

    // -------------------------------------------------------------------------
    // Reference model
    // -------------------------------------------------------------------------

    // With exact clear the start is only bounded: at or before the earliest
    // younger entry (reach writes back) and inside the epoch (limit).
    typedef struct {
        logic [8:0]  start;
        logic [8:0]  address;
        int          reach;
        int          limit;
        logic        exact;
        logic [25:0] time_bins;
        logic [15:0] window;
        longint      due;
        logic        expired;
        longint      pushed;
    } entry_t;

    int          errors         = 0;
    longint      cycle          = 0;
    entry_t      queue_model    [$];
    entry_t      pending;
    logic        pending_valid  = 1'b0;
    logic [25:0] epoch_log      [$];
    logic [8:0]  wp_model       = 9'd0;
    int          fill_model     = 0;
    int          period_writes  = 0;
    int          full_pushes    = 0;
    logic        queue_full;
    logic        period_pops    [2] = '{1'b0, 1'b0};
    longint      period_last    = -1;
    logic [25:0] last_model     [2];
    logic        last_valid_model [2];
    logic [31:0] ring           [0:511];
    logic [8:0]  ring_address_log [$];
    real         beat_log       [$];
    int          writes         = 0;
    int          discards       = 0;
    int          mcp_hits       = 0;
    int          dropped        = 0;
    int          dropped_model  = 0;
    int          lost           = 0;
    int          epochs         = 0;
    real         max_latency    = 0.0;
    int          max_inversion  = 0;
    int          inversion_limit = 8;
    int          since_pop_model [2] = '{0, 0};
    logic        stall_watch     [2] = '{1'b0, 1'b0};
    int          stall_seen      [2] = '{-1, -1};

    task automatic fail(input string message);
        $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
        errors++;
    endtask

    function automatic logic later(input logic [25:0] a, input logic [25:0] b);
        logic [25:0] difference = a - b;
        return (difference != 0) && !difference[25];
    endfunction

    task automatic check_outputs();
        if (wp !== wp_model || ring_waddr !== wp_model) begin
            fail($sformatf("wp %0d, expected %0d", wp, wp_model));
        end
        if (int'(fill) != fill_model) begin
            fail($sformatf("fill %0d, expected %0d", fill, fill_model));
        end
        for (int l = 0; l < 2; l++) begin
            logic        valid_out = (l == 0) ? last0_valid : last1_valid;
            logic [25:0] last_out  = (l == 0) ? last0 : last1;
            if (valid_out !== last_valid_model[l] || (valid_out && last_out !== last_model[l])) begin
                fail($sformatf("lane %0d last %h/%0d, expected %h/%0d", l, last_out, valid_out,
                               last_model[l], last_valid_model[l]));
            end
        end
        if (q_valid !== (queue_model.size() != 0)) begin
            fail($sformatf("q_valid %0d with %0d entries modelled", q_valid, queue_model.size()));
        end else if (q_valid) begin
            entry_t     head    = queue_model[0];
            logic       due     = (cycle >= head.due);
            int         back    = int'(9'(head.address - q_start));
            logic       landed  = (cycle > head.pushed + 1);
            logic [8:0] start_out;

            // The start reaches the entry one cycle after the push
            start_out = landed ? q_start : head.start;

            // A bounded start is checked once, then followed for expiry
            if (landed && !head.exact) begin
                if (back < head.reach || back > head.limit) begin
                    fail($sformatf("queue head start %0d writes back, expected %0d to %0d",
                                   back, head.reach, head.limit));
                end
                queue_model[0].start = q_start;
                queue_model[0].exact = 1'b1;
                head      = queue_model[0];
                start_out = q_start;
            end
            if (start_out !== head.start || q_time !== head.time_bins || q_due !== due
                || q_expired !== head.expired || q_window !== head.window) begin
                fail($sformatf("queue head %0d %h due %0d expired %0d window %h, expected %0d %h %0d %0d %h",
                               q_start, q_time, q_due, q_expired, q_window,
                               head.start, head.time_bins, due, head.expired, head.window));
            end
        end
        for (int l = 0; l < 2; l++) begin
            logic receiver_quiet = (l == 0) ? lane_quiet0 : lane_quiet1;
            logic head_out       = (l == 0) ? head_valid0 : head_valid1;
            logic quiet_out      = (l == 0) ? quiet0 : quiet1;
            logic stalled        = (since_pop_model[l] >= STALL_CYCLES) && !head_out;
            if (quiet_out !== (receiver_quiet || stalled)) begin
                fail($sformatf("lane %0d quiet %0d, expected %0d (receiver %0d, head %0d, %0d cycles without a pop)",
                               l, quiet_out, receiver_quiet || stalled, receiver_quiet, head_out,
                               since_pop_model[l]));
            end
        end
    endtask

    // A watched lane notes how long it had gone without a pop when the merger
    // first called it quiet against the receiver's flag.
    task automatic track_stall();
        for (int l = 0; l < 2; l++) begin
            logic lane_pop       = (l == 0) ? pop0 : pop1;
            logic receiver_quiet = (l == 0) ? lane_quiet0 : lane_quiet1;
            logic quiet_out      = (l == 0) ? quiet0 : quiet1;
            if (stall_watch[l] && stall_seen[l] < 0 && quiet_out === 1'b1 && receiver_quiet === 1'b0) begin
                stall_seen[l] = since_pop_model[l];
            end
            if (lane_pop) begin
                since_pop_model[l] = 0;
                stall_seen[l]      = -1;
            end else begin
                since_pop_model[l]++;
            end
        end
    endtask

    // The ring write lands on the edge that samples ring_we, which is where
    // the latency from the last beat ends.
    task automatic record_write();
        int          lane  = int'(ring_wdata[31]);
        logic [31:0] sent;
        real         beat_time;
        real         latency;
        int          depth = 0;

        if (lane == 0) begin
            sent      = u_driver0.sent_word.pop_front();
            beat_time = u_driver0.sent_time.pop_front();
        end else begin
            sent      = u_driver1.sent_word.pop_front();
            beat_time = u_driver1.sent_time.pop_front();
        end
        if (ring_wdata !== {ring_wdata[31], sent[30:0]}) begin
            fail($sformatf("ring word %h, lane %0d sent %h next", ring_wdata, lane, sent));
        end
        latency = ($realtime + SAMPLE_LEAD_NS - beat_time) / PERIOD_NS;
        if ($test$plusargs("trace")) $display("write %h lane %0d last beat %0.2f latency %0.2f", ring_wdata, lane, beat_time, latency);
        if (latency > max_latency) begin
            max_latency = latency;
        end
        if (latency > 10.0) begin
            fail($sformatf("word %h reached the ring %0.2f cycles after its last beat", ring_wdata, latency));
        end

        // deepest earlier entry that is later than this word
        for (int j = 1; j <= epoch_log.size() && j <= 64; j++) begin
            if (later(epoch_log[epoch_log.size() - j], ring_wdata[25:0])) begin
                depth = j;
            end
        end
        if (depth > max_inversion) begin
            max_inversion = depth;
        end
        if (depth > inversion_limit) begin
            fail($sformatf("word %h follows a later entry %0d writes back", ring_wdata, depth));
        end

        // MCP hit: start offset and due cycle. The start is exact while the
        // younger entries lie within 8 writes and the eighth is not one.
        if (ring_wdata[29:27] == 3'd0) begin
            int k     = 0;
            int reach = 0;
            for (int j = 1; j <= epoch_log.size() && j <= 511; j++) begin
                if (later(epoch_log[epoch_log.size() - j], ring_wdata[25:0])) begin
                    reach = j;
                    if (j <= 8) begin
                        k = j;
                    end
                end
            end
            pending.start     = wp_model - 9'(k);
            pending.address   = wp_model;
            pending.reach     = reach;
            pending.limit     = (epoch_log.size() < 511) ? epoch_log.size() : 511;
            pending.exact     = (reach == k) && (k < 8);
            pending.time_bins = ring_wdata[25:0];
            pending.window    = cfg_window;
            pending.due       = cycle + (longint'(cfg_window) * 5 + 16383) / 16384 + 10;
            pending.expired   = 1'b0;
            pending.pushed    = cycle;
            pending_valid     = 1'b1;
            mcp_hits++;
        end

        for (int i = 0; i < queue_model.size(); i++) begin
            if (queue_model[i].exact && queue_model[i].start == wp_model) begin
                queue_model[i].expired = 1'b1;
            end
        end

        ring[wp_model] = ring_wdata;
        ring_address_log.push_back(wp_model);
        beat_log.push_back(beat_time);
        epoch_log.push_back(ring_wdata[25:0]);
        wp_model      = wp_model + 9'd1;
        fill_model    = (fill_model == 512) ? 512 : fill_model + 1;
        period_writes = (period_writes == 512) ? 512 : period_writes + 1;
        writes++;
    endtask

    // The model samples just ahead of each rising edge, where every output of
    // the cycle has settled whatever the order of events at the edge.
    always @(posedge clk) begin
        #(PERIOD_NS - SAMPLE_LEAD_NS);
        if (rst_n !== 1'b1) begin
            queue_model.delete();
            epoch_log.delete();
            pending_valid = 1'b0;
            wp_model      = 9'd0;
            fill_model    = 0;
            period_writes = 0;
            period_pops   = '{1'b0, 1'b0};
            period_last   = -1;
            last_valid_model[0] = 1'b0;
            last_valid_model[1] = 1'b0;
            since_pop_model[0]  = 0;
            since_pop_model[1]  = 0;
        end else begin
            check_outputs();
            track_stall();

            // Periods of 1,024 cycles: a lane's progress is dropped after a
            // period without a pop, and fill falls to the period's writes
            if (dut.period_end) begin
                if (period_last >= 0 && cycle - period_last != 1024) begin
                    fail($sformatf("period of %0d cycles", cycle - period_last));
                end
                period_last = cycle;
            end

            if (pop0) begin
                last_model[0]       = head_word0[25:0];
                last_valid_model[0] = 1'b1;
            end else if (epoch_start || (dut.period_end && !period_pops[0])) begin
                last_valid_model[0] = 1'b0;
            end
            if (pop1) begin
                last_model[1]       = head_word1[25:0];
                last_valid_model[1] = 1'b1;
            end else if (epoch_start || (dut.period_end && !period_pops[1])) begin
                last_valid_model[1] = 1'b0;
            end
            period_pops[0] = pop0 || (period_pops[0] && !dut.period_end);
            period_pops[1] = pop1 || (period_pops[1] && !dut.period_end);
            if (dut.period_end) begin
                if (period_writes < fill_model) begin
                    fill_model = period_writes;
                end
                period_writes = 0;
            end

            if (cnt_mcp_hit !== pending_valid) begin
                fail("MCP count does not follow the MCP write");
            end
            pending_valid = 1'b0;
            queue_full    = (queue_model.size() == 8);
            if (q_pop) begin
                void'(queue_model.pop_front());
            end
            if (epoch_start) begin
                for (int i = 0; i < queue_model.size(); i++) begin
                    queue_model[i].expired = 1'b1;
                end
                epoch_log.delete();
                fill_model = 0;
                epochs++;
            end

            // An MCP write pushes its entry in the same cycle
            if (ring_we) begin
                record_write();
                if (pending_valid) begin
                    full_pushes += int'(queue_full && q_pop);
                    if (queue_model.size() < 8) begin
                        queue_model.push_back(pending);
                    end else begin
                        dropped_model++;
                    end
                end
            end
            discards += int'(cnt_discarded);
            dropped  += int'(cnt_mcp_dropped);
            lost     += int'(lane_count0[2]) + int'(lane_count1[2]);
            if (cnt_ring_write !== ring_we) begin
                fail("cnt_ring_write differs from ring_we");
            end
            if (pop0 && pop1) begin
                fail("both lanes popped");
            end
            if (pop0 && !head_valid0 || pop1 && !head_valid1) begin
                fail("pop of an empty head");
            end
        end
        cycle++;
    end

    // -------------------------------------------------------------------------
    // Stimulus helpers
    // -------------------------------------------------------------------------

    // ion hit word: type 1, channel 0..6, leading edge
    function automatic logic [31:0] hit(input int channel, input longint time_bins);
        return {1'b1, 1'b0, 3'(channel), 1'b0, 26'(time_bins)};
    endfunction

    // Controls change on the falling edge, away from the edge that samples them.
    task automatic cycles(input int count);
        repeat (count) @(posedge clk);
        @(negedge clk);
    endtask

    // framed type-0 words, which move only the filtered count
    task automatic send_untimed(input int lane, input int words);
        repeat (words) begin
            if (lane == 0) begin
                u_driver0.send_cycle(1'b1, 1'b1, 8'h00, 8'h00);
                u_driver0.send_cycle(1'b0, 1'b0, 8'h00, 8'h00);
            end else begin
                u_driver1.send_cycle(1'b1, 1'b1, 8'h00, 8'h00);
                u_driver1.send_cycle(1'b0, 1'b0, 8'h00, 8'h00);
            end
        end
    endtask

    task automatic wait_lanes(input int count);
        fork
            u_driver0.wait_done();
            u_driver1.wait_done();
        join
        cycles(count);
    endtask

    task automatic check_drained(input string name);
        if (u_driver0.sent_word.size() != 0 || u_driver1.sent_word.size() != 0) begin
            fail($sformatf("%s: %0d and %0d words not written", name,
                           u_driver0.sent_word.size(), u_driver1.sent_word.size()));
        end
        if (lost != 0) begin
            fail($sformatf("%s: %0d words lost", name, lost));
        end
        $display("%s: writes %0d, max latency %0.2f cycles, deepest inversion %0d",
                 name, writes, max_latency, max_inversion);
        max_latency   = 0.0;
        max_inversion = 0;
    endtask

    // both lanes at full rate; lane 1 runs skew_slots behind its time stamps
    task automatic full_rate(input int words, input int skew_slots, input longint base);
        for (int s = 0; s < words; s++) begin
            u_driver0.send_word(hit($urandom_range(0, 3), base + s * SLOT_BINS));
            u_driver1.send_word(hit($urandom_range(4, 6), base + (s - skew_slots) * SLOT_BINS + SLOT_BINS / 2));
        end
        wait_lanes(30);
    endtask

    // A burst of older lane 1 hits delays its MCP word, so lane 0's younger
    // u2 and w1 reach the ring long before it. The queued start must reach
    // back to u2, however far.
    task automatic lag_event(input int strays, input longint mcp_time);
        int          first;
        int          mcp_at;
        int          u2_at;
        int          back;
        int          channel_order[4] = '{1, 3, 4, 6};

        first           = writes;
        gather_enable   = 1'b0;
        inversion_limit = 64;
        for (int s = 0; s < strays; s++) begin
            u_driver1.send_word(hit(channel_order[s % 4], mcp_time - 1100 - 110 * (strays - 1 - s)));
        end
        u_driver1.send_word(hit(0, mcp_time));
        u_driver1.send_word(hit(1, mcp_time + 20000));
        u_driver1.send_word(hit(3, mcp_time + 21000));
        u_driver1.send_word(hit(4, mcp_time + 22000));
        u_driver1.send_word(hit(6, mcp_time + 23700));
        u_driver0.send_word(hit(2, mcp_time + 300));
        u_driver0.send_word(hit(5, mcp_time + 3000));
        wait_lanes(30);

        mcp_at = -1;
        u2_at  = -1;
        for (int i = first; i < writes; i++) begin
            logic [31:0] word = ring[ring_address_log[i]];
            if (word[29:27] == 3'd0) begin
                mcp_at = int'(ring_address_log[i]);
            end
            if (word[29:27] == 3'd2 && word[25:0] == 26'(mcp_time + 300)) begin
                u2_at = int'(ring_address_log[i]);
            end
        end
        back = int'(9'(mcp_at - int'(q_start)));
        $display("lag %0d: u2 %0d writes ahead of the MCP word, start %0d writes back",
                 strays, int'(9'(mcp_at - u2_at)), back);
        if (!q_valid || back < int'(9'(mcp_at - u2_at)) || back > writes - first) begin
            fail($sformatf("lag %0d: start %0d writes back, u2 %0d writes back", strays, back,
                           int'(9'(mcp_at - u2_at))));
        end

        gather_enable = 1'b1;
        cycles(40);
        inversion_limit = 8;
        check_drained($sformatf("lag-%0d", strays));
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    longint base;
    int     mcp_address;
    int     start_expected;
    int     writes_before;
    int     hits_before;
    real    mcp_beat;
    real    w1_beat;
    real    u1_beat;

    initial begin
        #(20 * PERIOD_NS);
        core_rst_n = 1'b1;
        cycles(10);
        cfg_enable = 1'b1;
        cycles(10);

        // two lanes at full rate, aligned and then skewed
        base = 1000;
        full_rate(200, 0, base);
        check_drained("aligned");
        base = base + 300 * SLOT_BINS;
        full_rate(200, 3, base);
        check_drained("skewed");

        // MCP on lane 0 at 0 ns, w1 on lane 1 at 10 ns a cycle later, u1 on
        // lane 0 at 4 ns. Lane 1 is started half a cycle after the MCP's first
        // beat so that its next slot begins one cycle after it, within half a
        // cycle whatever the lane phases.
        base = base + 300 * SLOT_BINS;
        writes_before = writes;
        u_driver0.send_word(hit(0, base));
        u_driver0.send_word(hit(1, base + 1311));
        wait (u_driver0.beats.size() == 7);
        #(PERIOD_NS / 2.0);
        u_driver1.send_word(hit(5, base + 3277));
        wait_lanes(30);
        for (int i = 0; i < 3; i++) begin
            case (ring[ring_address_log[writes_before + i]][29:27])
                3'd1:    u1_beat = beat_log[writes_before + i];
                3'd5:    w1_beat = beat_log[writes_before + i];
                default: mcp_beat = beat_log[writes_before + i];
            endcase
        end
        $display("MCP, w1 and u1 last beats at %0.2f, %0.2f and %0.2f ns", mcp_beat, w1_beat, u1_beat);
        if (ring[ring_address_log[writes_before]][29:27] != 3'd0) begin
            fail("MCP not written first");
        end

        // With the two arrivals a cycle or less apart, u1 is never aged alone
        // while w1 waits, so the two are written in time order.
        if (u1_beat - w1_beat <= PERIOD_NS
            && ring[ring_address_log[writes_before + 1]][29:27] != 3'd1) begin
            fail("u1 not written before w1");
        end
        check_drained("mcp-u1-w1");

        // equal times on both lanes, started within half a cycle: lane 0 first
        base = base + 10 * SLOT_BINS;
        writes_before = writes;
        u_driver0.send_empty(1);
        u_driver0.send_word(hit(2, base));
        wait (u_driver0.beats.size() == 5);
        #(PERIOD_NS / 2.0);
        u_driver1.send_word(hit(6, base));
        wait_lanes(30);
        if (ring[ring_address_log[writes_before]][31] != 1'b0) begin
            fail("equal times: lane 1 written first");
        end
        check_drained("equal");

        // one lane stopped beside a full-rate lane, each way round
        cfg_window = 16'h1001;
        base = base + 100 * SLOT_BINS;
        for (int s = 0; s < 300; s++) begin
            u_driver0.send_word(hit($urandom_range(0, 3), base + s * SLOT_BINS));
        end
        wait_lanes(30);
        check_drained("lane1-off");
        base = base + 400 * SLOT_BINS;
        for (int s = 0; s < 100; s++) begin
            u_driver1.send_word(hit($urandom_range(4, 6), base + s * SLOT_BINS));
        end
        wait_lanes(30);
        check_drained("lane0-off");

        // longest window: due 20 + 10 cycles after the MCP hit's write
        cfg_window = 16'hFFFF;
        base = base + 200 * SLOT_BINS;
        for (int s = 0; s < 40; s++) begin
            u_driver0.send_word(hit(s % 4, base + s * SLOT_BINS));
        end
        wait_lanes(60);
        check_drained("longest-window");

        // WINDOW written in the cycle after an MCP word's ring write and again
        // while it waits: the entry keeps the first value and its due cycle
        base = base + 200 * SLOT_BINS;
        gather_enable = 1'b0;
        hits_before   = mcp_hits;
        u_driver0.send_word(hit(0, base));
        wait (mcp_hits == hits_before + 1);
        @(negedge clk);
        cfg_window = 16'h0800;
        cycles(5);
        cfg_window = 16'h2000;
        wait_lanes(10);
        if (!q_valid || q_window !== 16'hFFFF) begin
            fail($sformatf("queued WINDOW %h, expected ffff", q_window));
        end
        gather_enable = 1'b1;
        cycles(40);
        cfg_window = 16'hFFFF;
        check_drained("window-hold");

        // younger hits about 10 and 40 writes ahead of their MCP word
        base = base + 200 * SLOT_BINS;
        lag_event(10, base);
        base = base + 20 * SLOT_BINS;
        lag_event(40, base);

        // ring holds Y, O, MCP: start two entries back
        gather_enable = 1'b0;
        base = base + 200 * SLOT_BINS;
        u_driver1.send_word(hit(6, base + 2000));
        wait_lanes(10);
        u_driver0.send_word(hit(2, base));
        u_driver0.send_word(hit(0, base + 1000));
        wait_lanes(30);
        mcp_address    = int'(ring_address_log[writes - 1]);
        start_expected = (mcp_address + 510) % 512;
        if (!q_valid || int'(q_start) != start_expected || q_expired) begin
            fail($sformatf("start %0d, expected %0d", q_start, start_expected));
        end

        // ring holds Y, Y, O, MCP: start three entries back
        base = base + 10 * SLOT_BINS;
        u_driver1.send_word(hit(4, base + 2000));
        u_driver1.send_word(hit(5, base + 2500));
        wait_lanes(10);
        u_driver0.send_word(hit(3, base));
        u_driver0.send_word(hit(0, base + 1000));
        wait_lanes(30);
        if (int'(ring_address_log[writes - 1]) != (mcp_address + 4) % 512) begin
            fail("second MCP hit not four writes after the first");
        end
        check_drained("offset");

        // the writer reaches the first queued start 510 writes after its MCP hit
        base = base + 10 * SLOT_BINS;
        for (int s = 0; s < 505; s++) begin
            u_driver0.send_word(hit(1 + s % 3, base + s * SLOT_BINS));
        end
        wait_lanes(30);
        if (q_expired) begin
            fail("expired before the writer reached the start");
        end
        u_driver0.send_word(hit(2, base + 505 * SLOT_BINS));
        wait_lanes(30);
        if (!q_expired) begin
            fail("not expired after the writer reached the start");
        end
        check_drained("expiry");

        // queue full: two queued, six taken and one dropped, then a push in
        // the cycle of a pop from the full queue is taken
        base = base + 600 * SLOT_BINS;
        for (int s = 0; s < 7; s++) begin
            u_driver0.send_word(hit(0, base + s * SLOT_BINS));
        end
        wait_lanes(30);
        if (dropped != 1 || dropped_model != 1 || !q_valid) begin
            fail($sformatf("%0d MCP hits dropped, model %0d, expected 1", dropped, dropped_model));
        end
        // The pop of the MCP word comes a cycle ahead of its write and push,
        // so gathering starts right after that edge.
        u_driver0.send_word(hit(0, base + 7 * SLOT_BINS));
        @(posedge clk iff (pop0 === 1'b1 && head_word0[29:27] == 3'd0));
        #1 gather_enable = 1'b1;
        cycles(20);
        if (dropped != 1 || full_pushes != 1) begin
            fail($sformatf("%0d MCP hits dropped, expected 1, %0d pushes in the cycle of a pop from the full queue",
                           dropped, full_pushes));
        end
        check_drained("queue-full");

        // disabled: words are popped and discarded, then a new epoch
        gather_enable = 1'b0;
        base = base + 20 * SLOT_BINS;
        u_driver0.send_word(hit(0, base));
        wait_lanes(10);
        cfg_enable    = 1'b0;
        writes_before = writes;
        for (int s = 1; s <= 10; s++) begin
            u_driver0.send_word(hit(1, base + s * SLOT_BINS));
            u_driver1.send_word(hit(4, base + s * SLOT_BINS + 100));
        end
        fork
            u_driver0.wait_done();
            u_driver1.wait_done();
        join
        cycles(20);
        if (writes != writes_before || discards != 20) begin
            fail($sformatf("disabled: %0d writes, %0d discards", writes - writes_before, discards));
        end
        if (idle) begin
            fail("idle with an MCP hit queued");
        end
        u_driver0.sent_word.delete();
        u_driver0.sent_time.delete();
        u_driver1.sent_word.delete();
        u_driver1.sent_time.delete();
        cfg_enable = 1'b1;
        cycles(5);
        if (!q_expired || fill != 0) begin
            fail("queued MCP hit not expired, or fill not restarted, by a new epoch");
        end
        gather_enable = 1'b1;
        cycles(5);
        if (!idle) begin
            fail("not idle after drain");
        end

        // the previous epoch's later entries are not looked back on
        u_driver0.send_word(hit(0, base - 1000));
        wait_lanes(30);
        base = base + 20 * SLOT_BINS;
        full_rate(20, 0, base);
        check_drained("epoch");

        // untimed words past the stall limit, each lane in turn
        for (int l = 0; l < 2; l++) begin
            base           = base + 20 * SLOT_BINS;
            stall_watch[l] = 1'b1;
            if (l == 0) begin
                u_driver0.send_word(hit(1, base));
            end else begin
                u_driver1.send_word(hit(4, base));
            end
            send_untimed(l, 50);
            wait_lanes(0);
            if (stall_seen[l] < 0) begin
                fail($sformatf("lane %0d never quiet while it sent untimed words", l));
            end else if (stall_seen[l] != STALL_CYCLES) begin
                fail($sformatf("lane %0d quiet after %0d cycles without a pop, expected %0d",
                               l, stall_seen[l], STALL_CYCLES));
            end
            stall_watch[l] = 1'b0;
            if (l == 0) begin
                u_driver0.send_word(hit(2, base + SLOT_BINS));
            end else begin
                u_driver1.send_word(hit(5, base + SLOT_BINS));
            end
            wait_lanes(30);
        end
        check_drained("untimed");

        if (dropped != dropped_model) begin
            fail($sformatf("%0d MCP hits dropped, model %0d", dropped, dropped_model));
        end
        if (epochs != 2) begin
            fail($sformatf("%0d epoch starts, expected 2", epochs));
        end
        $display("ring writes %0d, MCP hits %0d, dropped %0d, discarded %0d", writes, mcp_hits, dropped, discards);
        if (errors == 0) begin
            $display("TEST PASS lane_merger_tb");
        end else begin
            $error("TEST FAIL lane_merger_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(1_000_000);
        $fatal(1, "watchdog");
    end

endmodule
