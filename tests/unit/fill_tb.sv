//------------------------------------------------------------------------------
// fill_tb.sv : gather wait with a lane that never falls quiet
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module fill_tb #(parameter real CORE_PERIOD_NS = 10.0);

    //--------------------------------------------------------------------------
    // Clocks, resets, watchdog
    //--------------------------------------------------------------------------
    reg        core_clk = 1'b0;
    reg        hclk = 1'b0;
    reg  [3:0] lane_clk = 4'b0000;
    reg        core_rst_n = 1'b0;
    reg        hresetn = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    always #10 hclk = ~hclk;

    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_lane_clock
            initial begin
                #(1.3 + 2.1 * g);
                forever #(CORE_PERIOD_NS / 2.0) lane_clk[g] = ~lane_clk[g];
            end
        end
    endgenerate

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    //--------------------------------------------------------------------------
    // Device under test
    //--------------------------------------------------------------------------
    reg  [31:0] lane_data = 32'd0;
    reg  [3:0]  lane_frame = 4'd0;
    reg         m_axis_tready = 1'b1;
    reg         hsel = 1'b0;
    reg  [15:0] haddr = 16'd0;
    reg  [1:0]  htrans = 2'b00;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'b010;
    reg  [31:0] hwdata = 32'd0;
    wire        hready;
    wire        hresp;
    wire [31:0] hrdata;
    wire [63:0] m_axis_tdata;
    wire        m_axis_tvalid;
    wire [19:0] scan_out;

    kariba_dlr #(
        .DEPTH (6)
    ) dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .lane_clk      (lane_clk),
        .lane_data     (lane_data),
        .lane_frame    (lane_frame),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (hsize),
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

    integer errors = 0;

    //--------------------------------------------------------------------------
    // AHB master
    //--------------------------------------------------------------------------
    reg         last_resp;
    reg  [31:0] last_rdata;

    task ahb(input write, input [15:0] addr, input [31:0] wdata);
        begin
            @(posedge hclk);
            #1;
            hsel   = 1'b1;
            htrans = 2'b10;
            haddr  = addr;
            hwrite = write;
            @(posedge hclk);
            while (!hready)
                @(posedge hclk);
            #1;
            hsel   = 1'b0;
            htrans = 2'b00;
            hwdata = wdata;
            @(posedge hclk);
            while (!hready)
                @(posedge hclk);
            last_resp  = hresp;
            last_rdata = hrdata;
        end
    endtask

    task check(input write, input [15:0] addr, input [31:0] value, input error);
        begin
            ahb(write, addr, value);
            if (last_resp !== error || (!write && !error && last_rdata !== value)) begin
                $display("ERROR %s %h: resp %b data %h, expected resp %b data %h",
                         write ? "write" : "read", addr, last_resp, last_rdata, error, value);
                errors = errors + 1;
            end
        end
    endtask

    //--------------------------------------------------------------------------
    // Lane driver: four beats a word, MSB first, frame on the first two
    //--------------------------------------------------------------------------
    // Data changes a quarter lane cycle after each edge, so every beat is
    // centered on the edge that samples it.
    task automatic send_words(input integer lane, input integer count, input [127:0] words);
        integer n;
        reg [31:0] word;
        begin
            @(negedge lane_clk[lane]);
            #(CORE_PERIOD_NS / 4.0);
            lane_data[8*lane +: 8] = words[31:24];
            lane_frame[lane] = 1'b1;
            for (n = 0; n < count; n = n + 1) begin
                word = words[32*n +: 32];
                @(posedge lane_clk[lane]);
                #(CORE_PERIOD_NS / 4.0);
                lane_data[8*lane +: 8] = word[23:16];
                @(negedge lane_clk[lane]);
                #(CORE_PERIOD_NS / 4.0);
                lane_data[8*lane +: 8] = word[15:8];
                lane_frame[lane] = 1'b0;
                @(posedge lane_clk[lane]);
                #(CORE_PERIOD_NS / 4.0);
                lane_data[8*lane +: 8] = word[7:0];
                @(negedge lane_clk[lane]);
                #(CORE_PERIOD_NS / 4.0);
                if (n + 1 < count) begin
                    lane_data[8*lane +: 8] = words[32*(n+1) + 24 +: 8];
                    lane_frame[lane] = 1'b1;
                end else begin
                    lane_data[8*lane +: 8] = 8'd0;
                end
            end
        end
    endtask

    function [31:0] hit(input [3:0] channel, input [25:0] time_bins);
        hit = {1'b1, channel, 1'b0, time_bins};
    endfunction

    //--------------------------------------------------------------------------
    // Lane 1 filler
    //--------------------------------------------------------------------------
    // Mode 1 sends type-0 words, mode 2 channel-7 leading-edge words far past
    // the window and mode 3 holds the frame line at 1. No mode leaves an
    // empty slot, so the filler's lane never falls quiet.
    localparam [25:0] T0 = 26'h0100000;

    localparam [31:0] LATE_WORD = {1'b1, 4'd7, 1'b0, T0 + 26'h0020000};

    integer filler = 0;
    integer filler_lane = 1;

    initial forever begin
        @(negedge lane_clk[filler_lane]);
        if (filler == 1 || filler == 2) begin
            #(CORE_PERIOD_NS / 4.0);
            lane_frame[filler_lane]        = 1'b1;
            lane_data[8*filler_lane +: 8] = (filler == 2) ? LATE_WORD[31:24] : 8'd0;
            @(posedge lane_clk[filler_lane]);
            #(CORE_PERIOD_NS / 4.0);
            lane_data[8*filler_lane +: 8] = (filler == 2) ? LATE_WORD[23:16] : 8'd0;
            @(negedge lane_clk[filler_lane]);
            #(CORE_PERIOD_NS / 4.0);
            lane_frame[filler_lane]        = 1'b0;
            lane_data[8*filler_lane +: 8] = (filler == 2) ? LATE_WORD[15:8] : 8'd0;
            @(posedge lane_clk[filler_lane]);
            #(CORE_PERIOD_NS / 4.0);
            lane_data[8*filler_lane +: 8] = (filler == 2) ? LATE_WORD[7:0] : 8'd0;
        end else if (filler == 3) begin
            #(CORE_PERIOD_NS / 4.0);
            lane_frame[filler_lane] = 1'b1;
        end
    end

    task stop_filler;
        begin
            filler = 0;
            @(negedge lane_clk[filler_lane]);
            #(CORE_PERIOD_NS / 4.0);
            lane_frame[filler_lane]        = 1'b0;
            lane_data[8*filler_lane +: 8] = 8'd0;
        end
    endtask

    //--------------------------------------------------------------------------
    // Output
    //--------------------------------------------------------------------------
    reg [63:0] word_seen;
    reg        got_word;

    always @(posedge core_clk) begin
        if (m_axis_tvalid && m_axis_tready) begin
            word_seen <= m_axis_tdata;
            got_word  <= 1'b1;
        end
    end

    localparam [63:0] EVENT_WORD = {1'b0, 2'd1, 1'b0, 2'd0, 16'd200, 16'd288, T0};

    //--------------------------------------------------------------------------
    // Cases
    //--------------------------------------------------------------------------
    integer k;
    integer base_cycles;
    reg [31:0] accepted0;
    reg [31:0] accepted1;
    reg [31:0] ring_writes;
    reg [31:0] discarded;

    task clear_counters;
        begin
            for (k = 0; k < 8; k = k + 1)
                ahb(1'b1, 16'h0100 + 16'h0020 * (k / 4) + 4 * (k % 4), 32'd0);
            for (k = 0; k < 11; k = k + 1)
                ahb(1'b1, 16'h0200 + 4 * k, 32'd0);
        end
    endtask

    // One ion event, then the filler runs until the detector has drained
    // after its disable. With the filler on lane 1 the event is split over
    // both lanes as the TDC sends it. With the filler on lane 0 all seven
    // words come on lane 1, and lane 0 carries only the filler. limit bounds
    // the cycles to the event word.
    task run_case(input integer lane, input integer mode, input integer limit, input [8*24-1:0] name);
        integer cycles;
        begin
            clear_counters;
            got_word = 1'b0;
            filler_lane = lane;
            check(1'b1, 16'h0004, 32'h1, 1'b0);

            if (lane == 1) begin
                fork
                    send_words(0, 4, {hit(4'd3, T0 + 1150), hit(4'd1, T0 + 1000), hit(4'd2, T0 + 600), hit(4'd0, T0)});
                    begin
                        send_words(1, 3, {32'd0, hit(4'd5, T0 + 950), hit(4'd6, T0 + 650), hit(4'd4, T0 + 450)});
                        filler = mode;
                    end
                join
            end else begin
                filler = mode;
                send_words(1, 4, {hit(4'd6, T0 + 650), hit(4'd2, T0 + 600), hit(4'd4, T0 + 450), hit(4'd0, T0)});
                send_words(1, 3, {32'd0, hit(4'd3, T0 + 1150), hit(4'd1, T0 + 1000), hit(4'd5, T0 + 950)});
            end

            cycles = 0;
            while (!got_word && cycles < 20000) begin
                @(posedge core_clk);
                cycles = cycles + 1;
            end
            if (!got_word) begin
                $display("ERROR %0s: no event word after %0d core cycles", name, cycles);
                errors = errors + 1;
            end else if (word_seen !== EVENT_WORD) begin
                $display("ERROR %0s: event word %h, expected %h", name, word_seen, EVENT_WORD);
                errors = errors + 1;
            end else if (cycles > limit) begin
                $display("ERROR %0s: event word after %0d core cycles, limit %0d", name, cycles, limit);
                errors = errors + 1;
            end else begin
                $display("%0s: event word after %0d core cycles", name, cycles);
            end
            if (mode == 0)
                base_cycles = cycles;

            // drained with the filler still running
            check(1'b1, 16'h0004, 32'h0, 1'b0);
            repeat (200) @(posedge core_clk);
            ahb(1'b0, 16'h0008, 32'd0);
            if (last_rdata[0] !== 1'b1) begin
                $display("ERROR %0s: STATUS %h 200 cycles after disable, ion not drained", name, last_rdata);
                errors = errors + 1;
            end
            check(1'b1, 16'h1000, 32'h0, 1'b0);

            // counter sums with the filler still running
            ahb(1'b0, 16'h0100, 32'd0);
            accepted0 = last_rdata;
            ahb(1'b0, 16'h0120, 32'd0);
            accepted1 = last_rdata;
            ahb(1'b0, 16'h0200, 32'd0);
            ring_writes = last_rdata;
            ahb(1'b0, 16'h0204, 32'd0);
            discarded = last_rdata;
            if (accepted0 + accepted1 !== 32'd7 || accepted0 !== ((lane == 1) ? 32'd4 : 32'd0)
                    || ring_writes !== 32'd7 || discarded !== 32'd0) begin
                $display("ERROR %0s: ACCEPTED %0d and %0d, RING_WRITES %0d, DISCARDED %0d",
                         name, accepted0, accepted1, ring_writes, discarded);
                errors = errors + 1;
            end

            stop_filler;
            repeat (300) @(posedge core_clk);
            ahb(1'b0, 16'h0008, 32'd0);
            if (last_rdata[1:0] !== 2'b11) begin
                $display("ERROR %0s: STATUS %h after the filler stopped", name, last_rdata);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        got_word = 1'b0;
        repeat (8) @(posedge hclk);
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (8) @(posedge hclk);

        // S = 1600, T = 50 at the event's three map addresses
        check(1'b1, 16'h1000 + 4 * 129, {17'd1600, 15'd50}, 1'b0);
        check(1'b1, 16'h1400 + 4 * 130, {17'd1600, 15'd50}, 1'b0);
        check(1'b1, 16'h1800 + 4 * 129, {17'd1600, 15'd50}, 1'b0);

        run_case(1, 0, 20000, "no filler");
        run_case(1, 2, base_cycles + 16, "late channel-7 words");
        run_case(1, 1, base_cycles + 100, "type-0 words");
        run_case(1, 3, base_cycles + 100, "frame held at 1");
        run_case(0, 3, base_cycles + 100, "lane 0 frame held at 1");

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
