//------------------------------------------------------------------------------
// gather_event_tb.sv : ion events that test the gather rules
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module gather_event_tb #(parameter real CORE_PERIOD_NS = 10.0);
    import kdl_model_pkg::*;

    //--------------------------------------------------------------------------
    // Clocks, resets, watchdog
    //--------------------------------------------------------------------------
    logic       core_clk   = 1'b0;
    logic       hclk       = 1'b0;
    logic [3:0] lane_clk   = 4'b0000;
    logic       core_rst_n = 1'b0;
    logic       hresetn    = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    always #10 hclk = ~hclk;

    for (genvar g = 0; g < 4; g++) begin : g_lane_clock
        initial begin
            #(1.3 + 2.1 * g);
            forever #(CORE_PERIOD_NS / 2.0) lane_clk[g] = ~lane_clk[g];
        end
    end

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    //--------------------------------------------------------------------------
    // Lanes and device
    //--------------------------------------------------------------------------
    wire [7:0]  lane_byte0;
    wire [7:0]  lane_byte1;
    wire        frame0;
    wire        frame1;

    lane_driver #(.PERIOD_NS(CORE_PERIOD_NS)) u_lane0 (
        .lane_clk   (lane_clk[0]),
        .lane_data  (lane_byte0),
        .lane_frame (frame0)
    );

    lane_driver #(.PERIOD_NS(CORE_PERIOD_NS)) u_lane1 (
        .lane_clk   (lane_clk[1]),
        .lane_data  (lane_byte1),
        .lane_frame (frame1)
    );

    logic        hsel   = 1'b0;
    logic [15:0] haddr  = 16'd0;
    logic [1:0]  htrans = 2'b00;
    logic        hwrite = 1'b0;
    logic [31:0] hwdata = 32'd0;
    wire         hready;
    wire         hresp;
    wire  [31:0] hrdata;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire  [19:0] scan_out;

    kariba_dlr #(
        .DEPTH (6)
    ) dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .lane_clk      (lane_clk),
        .lane_data     ({16'd0, lane_byte1, lane_byte0}),
        .lane_frame    ({2'b00, frame1, frame0}),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (1'b1),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (3'b010),
        .hwdata        (hwdata),
        .hready        (hready),
        .hreadyout     (hready),
        .hresp         (hresp),
        .hrdata        (hrdata),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (20'd0),
        .scan_out      (scan_out)
    );

    int errors = 0;

    task automatic fail(input string message);
        $display("ERROR %0t: %s", $time, message);
        errors++;
    endtask

    //--------------------------------------------------------------------------
    // AHB master
    //--------------------------------------------------------------------------
    localparam logic [15:0] CTRL          = 16'h0004;
    localparam logic [15:0] WINDOW        = 16'h000C;
    localparam logic [15:0] DETECTOR0     = 16'h0200;
    localparam int          MCP_EXPIRED   = 4;
    localparam int          CAND_OVERFLOW = 5;
    localparam int          CLASS1        = 7;
    localparam int          NO_POSITION   = 10;

    logic [31:0] read_data;

    task automatic ahb(input logic write, input logic [15:0] address, input logic [31:0] data);
        @(posedge hclk);
        #1;
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        @(posedge hclk);
        while (!hready) @(posedge hclk);
        #1;
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = data;
        @(posedge hclk);
        while (!hready) @(posedge hclk);
        read_data = hrdata;
        if (hresp) begin
            fail($sformatf("AHB %s %h answered ERROR", write ? "write" : "read", address));
        end
    endtask

    function automatic logic [15:0] counter(input int index);
        return DETECTOR0 + 16'(4 * index);
    endfunction

    task automatic clear_counters();
        for (int k = 0; k < 12; k++) begin
            ahb(1'b1, counter(k), 32'd0);
        end
    endtask

    task automatic read_counter(input int index, output int value);
        ahb(1'b0, counter(index), 32'd0);
        value = int'(read_data);
    endtask

    //--------------------------------------------------------------------------
    // Maps
    //--------------------------------------------------------------------------
    // Every word matches nothing but the pairs of the cases below, which lie
    // at different addresses of each layer at the reset SHIFT 8 and OFFSET 128.
    localparam logic [31:0] NO_MATCH = {17'h1FFFF, 15'd0};

    task automatic map_pair(input int layer, input int first, input int second);
        ahb(1'b1, 16'h1000 + 16'(layer * 'h400) + 16'(4 * map_address(first - second, 8, 128)),
            {17'(first + second), 15'd100});
    endtask

    //--------------------------------------------------------------------------
    // Output words
    //--------------------------------------------------------------------------
    logic [63:0] received [$];

    always @(posedge core_clk) begin
        if (m_axis_tvalid) begin
            received.push_back(m_axis_tdata);
        end
    end

    function automatic logic [63:0] ion_word(input int class_code, input int first,
                                             input int second, input logic [25:0] mcp_time);
        int x;
        int y;
        kdl_detector_model::position(PAIR_UV, first, second, x, y);
        return {1'b0, 2'(class_code), 1'b0, 2'(PAIR_UV), 16'(x), 16'(y), mcp_time};
    endfunction

    function automatic logic [31:0] hit(input int channel, input longint time_bins);
        return hit_word(channel, 26'(time_bins));
    endfunction

    // The event's word, or none when 3000 core cycles pass without one
    task automatic wait_word(output logic [63:0] word, output logic got);
        fork
            u_lane0.wait_done();
            u_lane1.wait_done();
        join
        got = 1'b0;
        for (int k = 0; k < 3000 && !got; k++) begin
            @(posedge core_clk);
            got = (received.size() != 0);
        end
        repeat (100) @(posedge core_clk);
        word = got ? received[0] : 64'd0;
        if (received.size() > 1) begin
            fail($sformatf("%0d words for one event", received.size()));
        end
        received.delete();
    endtask

    // One class-1 word from (u, v), no NO_POSITION and nothing lost
    task automatic check_event(input string name, input logic [63:0] expected);
        logic [63:0] word;
        logic        got;
        int          no_position;
        int          overflow;
        int          expired;

        wait_word(word, got);
        read_counter(NO_POSITION, no_position);
        read_counter(CAND_OVERFLOW, overflow);
        read_counter(MCP_EXPIRED, expired);
        if (!got || word !== expected || no_position != 0 || overflow != 0 || expired != 0) begin
            fail($sformatf("%s: word %h%s, expected %h, NO_POSITION %0d, CAND_OVERFLOW %0d, MCP_EXPIRED %0d",
                           name, word, got ? "" : " (none)", expected, no_position, overflow, expired));
        end else begin
            $display("%s: class 1 word %h", name, word);
        end
        clear_counters();
    endtask

    //--------------------------------------------------------------------------
    // Cases
    //--------------------------------------------------------------------------
    longint base = 64'h10_0000;

    // Lane 1 is quiet at step 1 after nine words in a row, while lane 0's
    // word just past the window is written ahead of its v1, v2 and w2.
    task automatic quiet_lane_case(input int lead_cycles);
        int channel_order[4] = '{1, 3, 4, 6};
        for (int k = 0; k < 4; k++) begin
            u_lane1.send_word(hit(channel_order[k], base - 400 + 100 * k));
        end
        u_lane1.send_word(hit(0, base));
        u_lane1.send_word(hit(1, base + 20000));
        u_lane1.send_word(hit(3, base + 25000));
        u_lane1.send_word(hit(4, base + 27000));
        u_lane1.send_word(hit(6, base + 30000));
        u_lane0.send_empty(lead_cycles);
        u_lane0.send_word(hit(2, base + 2000));
        u_lane0.send_word(hit(5, base + 10000));
        u_lane0.send_empty(6);
        u_lane0.send_word(hit(2, base + 33000));
        check_event($sformatf("quiet lane, lane 0 %0d cycles late", lead_cycles),
                    ion_word(CLASS_THREE, 18000, -2000, 26'(base)));
        base += 64'h2_0000;
    endtask

    // A burst of older lane 1 hits puts its MCP word far behind lane 0's
    // younger u2 and w1 in the ring.
    task automatic lag_case(input int strays);
        int channel_order[4] = '{1, 3, 4, 6};
        for (int s = 0; s < strays; s++) begin
            u_lane1.send_word(hit(channel_order[s % 4], base - 1100 - 110 * (strays - 1 - s)));
        end
        u_lane1.send_word(hit(0, base));
        u_lane1.send_word(hit(1, base + 20000));
        u_lane1.send_word(hit(3, base + 21000));
        u_lane1.send_word(hit(4, base + 22000));
        u_lane1.send_word(hit(6, base + 23700));
        u_lane0.send_word(hit(2, base + 300));
        u_lane0.send_word(hit(5, base + 3000));
        check_event($sformatf("lag of %0d stray hits", strays),
                    ion_word(CLASS_THREE, 19700, -1000, 26'(base)));
        base += 64'h2_0000;
    endtask

    //--------------------------------------------------------------------------
    // WINDOW written during an event
    //--------------------------------------------------------------------------
    // The w hits lie between the two windows, so the long window gives class 1
    // and the short one class 2, both from (u, v). They are sent after every
    // u and v hit has reached the ring, so that a stop at w2 loses no
    // candidate. The event must use the WINDOW in force at its MCP word's
    // ring write. Within two cycles of that write either value is accepted.
    localparam logic [15:0] LONG_WINDOW  = 16'h8000;
    localparam logic [15:0] SHORT_WINDOW = 16'h4000;

    realtime mcp_write_time;
    realtime window_time;

    always @(posedge core_clk) begin
        if (dut.g_detector[0].u_detector.u_merger.ring_we
            && dut.g_detector[0].u_detector.u_merger.ring_wdata[29:27] == 3'd0) begin
            mcp_write_time = $realtime;
        end
    end

    always @(dut.u_regs.cfg_window) begin
        window_time = $realtime;
    end

    int hold_events = 0;
    int hold_old    = 0;
    int hold_new    = 0;

    task automatic window_case(input logic [15:0] old_window, input logic [15:0] new_window,
                               input real offset_ns);
        logic [63:0] word;
        logic        got;
        logic [63:0] long_word;
        logic [63:0] short_word;
        logic [63:0] old_word;
        logic [63:0] new_word;
        realtime     lead;

        ahb(1'b1, WINDOW, {16'd0, old_window});
        repeat (20) @(posedge core_clk);

        long_word  = ion_word(CLASS_THREE, -2000, 2000, 26'(base));
        short_word = ion_word(CLASS_TWO, -2000, 2000, 26'(base));
        old_word   = (old_window == LONG_WINDOW) ? long_word : short_word;
        new_word   = (new_window == LONG_WINDOW) ? long_word : short_word;

        fork
            begin
                if (offset_ns > 0.0) #(offset_ns);
                ahb(1'b1, WINDOW, {16'd0, new_window});
            end
            begin
                if (offset_ns < 0.0) #(-offset_ns);
                u_lane0.send_word(hit(0, base));
                u_lane0.send_word(hit(1, base + 1000));
                u_lane0.send_word(hit(2, base + 3000));
                u_lane0.send_word(hit(3, base + 6000));
                u_lane1.send_empty(2);
                u_lane1.send_word(hit(4, base + 4000));
                u_lane1.send_empty(6);
                u_lane1.send_word(hit(6, base + 20000));
                u_lane1.send_word(hit(5, base + 24000));
            end
        join
        wait_word(word, got);

        lead = window_time - mcp_write_time;
        hold_events++;
        if (lead <= -2.0 * CORE_PERIOD_NS) begin
            if (word !== new_word) begin
                fail($sformatf("WINDOW %h to %h %0.1f ns before the MCP write: word %h, expected %h",
                               old_window, new_window, -lead, word, new_word));
            end
            hold_new++;
        end else if (lead >= 2.0 * CORE_PERIOD_NS) begin
            if (word !== old_word) begin
                fail($sformatf("WINDOW %h to %h %0.1f ns after the MCP write: word %h, expected %h",
                               old_window, new_window, lead, word, old_word));
            end
            hold_old++;
        end else if (word !== old_word && word !== new_word) begin
            fail($sformatf("WINDOW %h to %h %0.1f ns from the MCP write: word %h, expected %h or %h",
                           old_window, new_window, lead, word, old_word, new_word));
        end
        clear_counters();
        base += 64'h2_0000;
    endtask

    // Probe, run with +stale. Eight u1 hits are followed by an MCP hit that
    // is stamped almost a whole wrap (2^26 bins) later, so in modulo time the
    // old hits lie 10000 to 17000 bins after it, inside the window. They were
    // written long before the MCP hit and must not become its candidates.
    task automatic stale_case();
        longint mcp_time;
        for (int k = 0; k < 8; k++) begin
            u_lane0.send_word(hit(1, base + 1000 * k));
        end
        fork
            u_lane0.wait_done();
        join
        repeat (200) @(posedge core_clk);
        clear_counters();
        mcp_time = base + 64'h400_0000 - 10000;
        u_lane0.send_word(hit(0, mcp_time));
        u_lane0.send_word(hit(1, mcp_time + 1000));
        u_lane0.send_word(hit(2, mcp_time + 3000));
        u_lane0.send_word(hit(3, mcp_time + 6000));
        u_lane1.send_empty(2);
        u_lane1.send_word(hit(4, mcp_time + 4000));
        u_lane1.send_empty(6);
        u_lane1.send_word(hit(6, mcp_time + 20000));
        u_lane1.send_word(hit(5, mcp_time + 24000));
        check_event("stale hits a wrap old", ion_word(CLASS_THREE, -2000, 2000, 26'(mcp_time)));
        base = mcp_time + 64'h2_0000;
    endtask

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------
    initial begin
        repeat (8) @(posedge hclk);
        core_rst_n = 1'b1;
        hresetn    = 1'b1;
        repeat (8) @(posedge hclk);

        for (int layer = 0; layer < 3; layer++) begin
            for (int address = 0; address < 256; address++) begin
                ahb(1'b1, 16'h1000 + 16'(layer * 'h400) + 16'(4 * address), NO_MATCH);
            end
        end
        map_pair(0, 20000, 2000);
        map_pair(1, 25000, 27000);
        map_pair(2, 10000, 30000);
        map_pair(0, 20000, 300);
        map_pair(1, 21000, 22000);
        map_pair(2, 3000, 23700);
        map_pair(0, 1000, 3000);
        map_pair(1, 6000, 4000);
        map_pair(2, 24000, 20000);

        ahb(1'b1, CTRL, 32'h1);
        clear_counters();

        // quiet lane at step 1
        for (int lead = 0; lead < 3; lead++) begin
            quiet_lane_case(lead);
        end

        // younger hits long before the MCP word
        lag_case(10);
        lag_case(40);

        if ($test$plusargs("stale")) begin
            ahb(1'b1, WINDOW, {16'd0, LONG_WINDOW});
            stale_case();
        end

        // WINDOW written before, during and after the event
        for (real offset = -200.0; offset <= 700.0; offset += 15.0) begin
            window_case(LONG_WINDOW, SHORT_WINDOW, offset);
            window_case(SHORT_WINDOW, LONG_WINDOW, offset);
        end
        $display("WINDOW writes: %0d events, %0d with the new value, %0d with the old", hold_events,
                 hold_new, hold_old);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

endmodule
