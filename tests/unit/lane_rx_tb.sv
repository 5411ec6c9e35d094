//------------------------------------------------------------------------------
// lane_rx_tb.sv : lane receiver unit testbench
//------------------------------------------------------------------------------
module lane_rx_tb #(parameter real CORE_PERIOD_NS = 10.0);

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    localparam real PERIOD_NS = CORE_PERIOD_NS;

    real  lane_phase_ns = 3.3;
    logic clk           = 1'b0;
    logic lane_clk      = 1'b0;
    logic core_rst_n    = 1'b0;

    initial begin
        if ($value$plusargs("phase=%f", lane_phase_ns)) begin
            $display("lane phase %0.2f ns", lane_phase_ns);
        end
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    real lane_half_ns = PERIOD_NS / 2.0;

    initial begin
        #(lane_phase_ns);
        forever #(lane_half_ns) lane_clk = ~lane_clk;
    end

    wire rst_n;
    wire lane_rst_n;

    kdl_reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (rst_n)
    );

    kdl_reset_sync u_lane_reset (
        .clk         (lane_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (lane_rst_n)
    );

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------

    wire [7:0]  lane_data;
    wire        lane_frame;
    wire        head_valid;
    wire [31:0] head_word;
    wire        head_aged;
    wire        quiet;
    wire        cnt_accepted;
    wire        cnt_filtered;
    wire        cnt_lost;
    wire        cnt_framing;
    logic       pop_enable    = 1'b1;
    logic       pop_aged_only = 1'b1;
    wire        pop           = head_valid & pop_enable & (~pop_aged_only | head_aged);

    lane_driver #(.PERIOD_NS(PERIOD_NS)) u_driver (
        .lane_clk   (lane_clk),
        .lane_data  (lane_data),
        .lane_frame (lane_frame)
    );

    kdl_lane_rx #(
        .DETECTOR (1),
        .LANE     (1)
    ) dut (
        .lane_clk     (lane_clk),
        .lane_rst_n   (lane_rst_n),
        .lane_data    (lane_data),
        .lane_frame   (lane_frame),
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .pop          (pop),
        .head_valid   (head_valid),
        .head_word    (head_word),
        .head_aged    (head_aged),
        .quiet        (quiet),
        .cnt_accepted (cnt_accepted),
        .cnt_filtered (cnt_filtered),
        .cnt_lost     (cnt_lost),
        .cnt_framing  (cnt_framing)
    );

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    int          errors      = 0;
    int          accepted    = 0;
    int          filtered    = 0;
    int          lost        = 0;
    int          framing     = 0;
    int          popped      = 0;
    int          valid_run   = 0;
    int          max_wait    = 0;
    int          sent_before = 0;
    logic        streaming   = 1'b0;
    logic        checking    = 1'b1;
    logic [31:0] expected    [$];

    task automatic fail(input string message);
        $display("ERROR %0t: %s", $time, message);
        errors++;
    endtask

    // Outputs are sampled just ahead of each rising edge, where they have
    // settled whatever the order of events at the edge.
    always @(posedge clk) begin
        #(PERIOD_NS - 0.1);
        if (rst_n) begin
            accepted += int'(cnt_accepted);
            filtered += int'(cnt_filtered);
            lost     += int'(cnt_lost);
            framing  += int'(cnt_framing);
        end
        if (head_valid && !rst_n) begin
            fail("head valid in reset");
        end
        if (streaming && quiet) begin
            fail("quiet while a word stream is running");
        end
        if (head_valid) begin
            valid_run++;
        end
        if (pop && checking) begin
            if (expected.size() == 0) begin
                fail($sformatf("unexpected word %h", head_word));
            end else if (head_word !== expected[0]) begin
                fail($sformatf("word %h, expected %h", head_word, expected[0]));
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
            end
            if (valid_run > max_wait) begin
                max_wait = valid_run;
            end
            valid_run = 0;
            popped++;
        end
    end

    // -------------------------------------------------------------------------
    // Stimulus helpers
    // -------------------------------------------------------------------------

    // detector 1 hit word: type 1, channel 8 + end, leading edge
    function automatic logic [31:0] hit(input logic [2:0] channel, input logic [25:0] time_bins);
        return {1'b1, 1'b1, channel, 1'b0, time_bins};
    endfunction

    function automatic logic [31:0] ring_word(input logic [31:0] word);
        return {1'b1, word[30:27], 1'b0, word[25:0]};
    endfunction

    // A filtered word of type 1 reaches the head as a time-only entry
    function automatic logic [31:0] time_only_word(input logic [31:0] word);
        return {1'b1, 1'b1, 3'd7, 1'b0, word[25:0]};
    endfunction

    task automatic send_hit(input logic [31:0] word, input logic keep);
        u_driver.send_word(word);
        if (keep) begin
            expected.push_back(ring_word(word));
        end else if (word[31]) begin
            expected.push_back(time_only_word(word));
        end
    endtask

    // Controls change on the falling edge, away from the edge that samples them.
    task automatic settle(input int count);
        u_driver.wait_done();
        repeat (count) @(posedge clk);
        @(negedge clk);
    endtask

    task automatic expect_counts(input string name, input int acc, input int filt,
                                 input int lose, input int frame);
        if (accepted != acc || filtered != filt || lost != lose || framing != frame) begin
            fail($sformatf("%s: counts %0d %0d %0d %0d, expected %0d %0d %0d %0d", name,
                           accepted, filtered, lost, framing, acc, filt, lose, frame));
        end
        if (expected.size() != 0) begin
            fail($sformatf("%s: %0d words not delivered", name, expected.size()));
            expected.delete();
        end
    endtask

    // Rising lane edges since a mark, and the first of them on which the lane
    // is out of reset
    int lane_edges = 0;
    int first_out  = -1;

    always @(posedge lane_clk) begin
        lane_edges++;
        if (first_out < 0 && lane_rst_n) begin
            first_out = lane_edges;
        end
    end

    // Words back to back, beat 0 of word n on rising edge 2n+1 after the mark,
    // and the reset pin released during beat 'beat' of word 2. Every word
    // whose beat 0 comes after the release edge must be received, and the
    // word cut by the release must be lost without a count.
    task automatic release_in_beat(input int beat);
        logic [31:0] word;
        core_rst_n = 1'b0;
        checking   = 1'b0;
        u_driver.wait_done();
        repeat (4) @(posedge lane_clk);
        #1;
        lane_edges = 0;
        first_out  = -1;
        for (int i = 0; i < 12; i++) begin
            u_driver.send_word(hit(3'd6, 26'(40000 + 100 * beat + i)));
        end
        repeat (9 + beat) @(lane_clk);
        #(PERIOD_NS / 2.0 - 1.0);
        core_rst_n = 1'b1;
        wait (first_out >= 0);
        accepted = 0;
        filtered = 0;
        lost     = 0;
        framing  = 0;
        for (int i = 0; i < 12; i++) begin
            if (2 * i + 1 >= first_out) begin
                expected.push_back(ring_word(hit(3'd6, 26'(40000 + 100 * beat + i))));
            end
        end
        $display("release in beat %0d: lane out of reset from rising edge %0d, %0d words due",
                 beat, first_out, expected.size());
        checking = 1'b1;
        settle(20);
        expect_counts($sformatf("release in beat %0d", beat), 12 - first_out / 2, 0, 0, 0);
    endtask

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------

    initial begin
        #(20 * PERIOD_NS);
        core_rst_n = 1'b1;
        repeat (20) @(posedge clk);
        @(negedge clk);

        // idle after reset
        if (!quiet || head_valid) begin
            fail("not quiet after reset");
        end

        // full-rate stream, popped once aged
        for (int i = 0; i < 40; i++) begin
            send_hit(hit(3'(i % 7), 26'(1000 + 8192 * i)), 1'b1);
        end
        wait (popped == 1);
        streaming = 1'b1;
        wait (u_driver.sent_count == 40);
        streaming = 1'b0;
        settle(20);
        expect_counts("stream", 40, 0, 0, 0);
        // valid with age 0, 1 and 2, popped at 2
        if (max_wait != 3) begin
            fail($sformatf("lone head valid for %0d cycles, expected 3", max_wait));
        end
        if (!quiet) begin
            fail("not quiet after the stream");
        end

        // filter
        send_hit(hit(3'd1, 26'd100), 1'b1);
        send_hit({1'b0, 1'b1, 3'd1, 1'b0, 26'd200}, 1'b0);
        send_hit({1'b1, 1'b1, 3'd2, 1'b1, 26'd300}, 1'b0);
        send_hit({1'b1, 1'b1, 3'd7, 1'b0, 26'd400}, 1'b0);
        send_hit({1'b1, 1'b0, 3'd7, 1'b0, 26'd500}, 1'b0);
        send_hit({1'b1, 1'b0, 3'd3, 1'b0, 26'd600}, 1'b0);
        send_hit(hit(3'd0, 26'd700), 1'b1);
        send_hit(hit(3'd6, 26'h3ffffff), 1'b1);
        settle(20);
        expect_counts("filter", 43, 5, 0, 0);

        // framing
        u_driver.send_cycle(1'b1, 1'b0, 8'hc8, 8'h00);
        u_driver.send_cycle(1'b0, 1'b1, 8'hc8, 8'h00);
        u_driver.send_cycle(1'b1, 1'b1, 8'hc8, 8'h01);
        u_driver.send_cycle(1'b1, 1'b0, 8'h02, 8'h03);
        u_driver.send_cycle(1'b1, 1'b1, 8'hc8, 8'h01);
        u_driver.send_cycle(1'b0, 1'b1, 8'h02, 8'h03);
        u_driver.send_cycle(1'b1, 1'b1, 8'hc8, 8'h01);
        u_driver.send_cycle(1'b1, 1'b1, 8'h02, 8'h03);
        u_driver.send_empty(1);
        send_hit(hit(3'd4, 26'd800), 1'b1);
        settle(20);
        expect_counts("framing", 44, 5, 0, 5);

        // a held head is not quiet
        pop_enable = 1'b0;
        send_hit(hit(3'd4, 26'd900), 1'b1);
        settle(10);
        if (quiet || !head_valid) begin
            fail("quiet with a word in the head register");
        end
        pop_enable = 1'b1;
        settle(5);
        expect_counts("held", 45, 5, 0, 5);

        // Errors on a lane clock 25% fast move the count by two in some core
        // cycles, and every one must still be counted.
        lane_half_ns = 0.4 * PERIOD_NS;
        repeat (40) u_driver.send_cycle(1'b1, 1'b0, 8'h00, 8'h00);
        settle(20);
        lane_half_ns = PERIOD_NS / 2.0;
        settle(10);
        expect_counts("burst", 45, 5, 0, 45);

        // FIFO full: eight entries and the head are kept. Time-only entries
        // that find it full are dropped without a lost count.
        pop_enable = 1'b0;
        for (int i = 0; i < 12; i++) begin
            if (i < 9) begin
                send_hit(hit(3'd2, 26'(5000 + i)), 1'b1);
            end else begin
                u_driver.send_word(hit(3'd2, 26'(5000 + i)));
            end
        end
        u_driver.send_word({1'b1, 1'b1, 3'd2, 1'b1, 26'd5100});
        u_driver.send_word({1'b1, 1'b1, 3'd7, 1'b0, 26'd5101});
        settle(20);
        if (quiet) begin
            fail("quiet with a full FIFO");
        end
        pop_enable    = 1'b1;
        pop_aged_only = 1'b0;
        settle(20);
        expect_counts("full", 54, 7, 3, 45);

        // core reset in mid-traffic, then words right after release
        pop_aged_only = 1'b1;
        checking      = 1'b0;
        sent_before   = u_driver.sent_count;
        for (int i = 0; i < 10; i++) begin
            u_driver.send_word(hit(3'd5, 26'(9000 + i)));
        end
        wait (u_driver.sent_count == sent_before + 5);
        core_rst_n = 1'b0;
        u_driver.wait_done();
        core_rst_n = 1'b1;
        checking   = 1'b1;
        accepted = 0;
        filtered = 0;
        lost     = 0;
        framing  = 0;
        repeat (3) @(posedge lane_clk);
        for (int i = 0; i < 5; i++) begin
            send_hit(hit(3'd3, 26'(9500 + i)), 1'b1);
        end
        settle(20);
        expect_counts("reset", 5, 0, 0, 0);

        // Filtered words fill their slots, so a lane that carries only them,
        // or a few accepted words among them, is never quiet.
        sent_before = u_driver.sent_count;
        for (int i = 0; i < 40; i++) begin
            case (i % 4)
                0: send_hit({1'b1, 1'b1, 3'd2, 1'b1, 26'(20000 + i)}, 1'b0);
                1: send_hit({1'b0, 1'b1, 3'd1, 1'b0, 26'(20000 + i)}, 1'b0);
                2: send_hit({1'b1, 1'b1, 3'd7, 1'b0, 26'(20000 + i)}, 1'b0);
                default: send_hit({1'b1, 1'b0, 3'd3, 1'b0, 26'(20000 + i)}, 1'b0);
            endcase
        end
        wait (filtered == 1);
        streaming = 1'b1;
        wait (u_driver.sent_count == sent_before + 40);
        streaming = 1'b0;
        settle(20);
        expect_counts("filtered stream", 5, 40, 0, 0);
        if (!quiet) begin
            fail("not quiet after the filtered stream");
        end

        sent_before = u_driver.sent_count;
        for (int i = 0; i < 40; i++) begin
            send_hit((i % 4 == 3) ? hit(3'd4, 26'(30000 + i)) : {1'b1, 1'b1, 3'd4, 1'b1, 26'(30000 + i)},
                     i % 4 == 3);
        end
        wait (filtered == 41);
        streaming = 1'b1;
        wait (u_driver.sent_count == sent_before + 40);
        streaming = 1'b0;
        settle(20);
        expect_counts("mixed stream", 15, 70, 0, 0);

        // framing errors in every lane cycle
        sent_before = u_driver.sent_count;
        repeat (40) u_driver.send_cycle(1'b0, 1'b1, 8'h00, 8'h00);
        wait (framing == 1);
        streaming = 1'b1;
        wait (u_driver.beats.size() == 0);
        streaming = 1'b0;
        settle(20);
        expect_counts("framing stream", 15, 70, 0, 40);
        if (!quiet) begin
            fail("not quiet after the framing stream");
        end

        // lane reset released in each beat of a word
        for (int beat = 0; beat < 4; beat++) begin
            release_in_beat(beat);
        end

        if (errors == 0) begin
            $display("TEST PASS lane_rx_tb");
        end else begin
            $error("TEST FAIL lane_rx_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #(100_000);
        $fatal(1, "watchdog");
    end

endmodule
