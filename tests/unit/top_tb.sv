//------------------------------------------------------------------------------
// top_tb.sv : top-level integration smoke testbench
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module top_tb #(parameter real CORE_PERIOD_NS = 10.0);

    //--------------------------------------------------------------------------
    // Clocks, resets, watchdog
    //--------------------------------------------------------------------------
    reg        core_clk = 1'b0;
    reg        hclk = 1'b0;
    reg  [3:0] lane_clk = 4'b0000;
    reg        core_rst_n = 1'b0;
    reg        test_mode  = 1'b0;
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
        .DEPTH (8)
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
        .test_mode     (test_mode),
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
    // Sequence
    //--------------------------------------------------------------------------
    localparam [25:0] T0 = 26'h0100000;

    integer k;
    reg [63:0] word_seen;
    reg        got_word;
    reg [25:0] sweep_time;
    integer    sweep_x;
    integer    sweep_y;
    integer    sweep_wait;
    integer    sweep_class1 = 0;
    integer    sweep_class2 = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n && m_axis_tvalid) begin
            $display("ERROR m_axis_tvalid during reset");
            errors = errors + 1;
        end
        if (m_axis_tvalid && m_axis_tready) begin
            word_seen <= m_axis_tdata;
            got_word  <= 1'b1;
        end
    end

    initial begin
        got_word = 1'b0;
        repeat (8) @(posedge hclk);
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (8) @(posedge hclk);

        check(1'b0, 16'h0000, 32'h4B44_4C52, 1'b0);
        check(1'b0, 16'h0014, 32'h0000_8448, 1'b0);
        check(1'b0, 16'h0008, 32'h0000_0003, 1'b0);

        // every map through its layer's port 0
        for (k = 0; k < 6; k = k + 1)
            check(1'b1, 16'h1000 + 16'h0400 * k + 16'h0004 * k, 32'hA000_0000 + k, 1'b0);
        for (k = 0; k < 6; k = k + 1)
            check(1'b0, 16'h1000 + 16'h0400 * k + 16'h0004 * k, 32'hA000_0000 + k, 1'b0);

        // refused while the detector is enabled
        check(1'b1, 16'h0004, 32'h1, 1'b0);
        check(1'b1, 16'h1000, 32'h0, 1'b1);
        check(1'b1, 16'h2000, 32'h0000_BEEF, 1'b0);
        check(1'b1, 16'h0004, 32'h0, 1'b0);
        check(1'b0, 16'h1000, 32'hA000_0000, 1'b0);
        check(1'b0, 16'h2000, 32'h0000_BEEF, 1'b0);

        // map words for the event: S = 1600, T = 50 at the three addresses
        check(1'b1, 16'h1000 + 4 * 129, {17'd1600, 15'd50}, 1'b0);
        check(1'b1, 16'h1400 + 4 * 130, {17'd1600, 15'd50}, 1'b0);
        check(1'b1, 16'h1800 + 4 * 129, {17'd1600, 15'd50}, 1'b0);
        check(1'b1, 16'h0004, 32'h1, 1'b0);

        // one ion event: u = 400, v = 700, w = 300
        fork
            send_words(0, 4, {hit(4'd3, T0 + 1150), hit(4'd1, T0 + 1000), hit(4'd2, T0 + 600), hit(4'd0, T0)});
            send_words(1, 3, {32'd0, hit(4'd5, T0 + 950), hit(4'd6, T0 + 650), hit(4'd4, T0 + 450)});
        join

        k = 0;
        while (!got_word && k < 2000) begin
            @(posedge core_clk);
            k = k + 1;
        end
        if (!got_word) begin
            $display("ERROR no event word");
            errors = errors + 1;
        end else if (word_seen !== {1'b0, 2'd1, 1'b0, 2'd0, 16'd200, 16'd288, T0}) begin
            $display("ERROR event word %h", word_seen);
            errors = errors + 1;
        end else begin
            $display("event word %h after %0d core cycles", word_seen, k);
        end

        // counters
        check(1'b0, 16'h0100, 32'd4, 1'b0);
        check(1'b0, 16'h0120, 32'd3, 1'b0);
        check(1'b0, 16'h0200, 32'd7, 1'b0);
        check(1'b0, 16'h0208, 32'd1, 1'b0);
        check(1'b0, 16'h0218, 32'd1, 1'b0);
        check(1'b0, 16'h021C, 32'd1, 1'b0);

        // COMBINE written at each core cycle across an ion event whose
        // combinations all miss their prediction by 500: u = 3000, v = 1000,
        // w = -1500 at map addresses 139, 131 and 122. TOL 0 gives class 2
        // and TOL 1000 class 1, both from (u, v), and nothing else may come.
        check(1'b1, 16'h0004, 32'h0, 1'b0);
        check(1'b1, 16'h1000 + 4 * 139, {17'd15000, 15'd50}, 1'b0);
        check(1'b1, 16'h1400 + 4 * 131, {17'd7000, 15'd50}, 1'b0);
        check(1'b1, 16'h1800 + 4 * 122, {17'd11500, 15'd50}, 1'b0);
        check(1'b1, 16'h0004, 32'h1, 1'b0);
        kdl_model_pkg::kdl_detector_model::position(0, 3000, 1000, sweep_x, sweep_y);
        for (k = 0; k < 80; k = k + 1) begin
            check(1'b1, 16'h0010, 32'd0, 1'b0);
            sweep_time = T0 + 26'h10000 * (k + 1);
            got_word   = 1'b0;
            @(posedge hclk);
            fork
                begin
                    repeat (k)
                        @(posedge core_clk);
                    fork
                        send_words(0, 4, {hit(4'd1, sweep_time + 9000), hit(4'd2, sweep_time + 6000),
                                          hit(4'd3, sweep_time + 4000), hit(4'd0, sweep_time)});
                        send_words(1, 3, {32'd0, hit(4'd6, sweep_time + 6500), hit(4'd5, sweep_time + 5000),
                                          hit(4'd4, sweep_time + 3000)});
                    join
                end
                begin
                    repeat (40)
                        @(posedge hclk);
                    ahb(1'b1, 16'h0010, 32'd1000);
                end
            join
            sweep_wait = 0;
            while (!got_word && sweep_wait < 2000) begin
                @(posedge core_clk);
                sweep_wait = sweep_wait + 1;
            end
            if (got_word && word_seen === {1'b0, 2'd1, 1'b0, 2'd0, sweep_x[15:0], sweep_y[15:0], sweep_time}) begin
                sweep_class1 = sweep_class1 + 1;
            end else if (got_word && word_seen === {1'b0, 2'd2, 1'b0, 2'd0, sweep_x[15:0], sweep_y[15:0], sweep_time}) begin
                sweep_class2 = sweep_class2 + 1;
            end else begin
                $display("ERROR COMBINE written %0d ns after the event was sent: word %h", 800 - 10 * k, word_seen);
                errors = errors + 1;
            end
        end
        $display("COMBINE sweep: %0d events, %0d class 1 and %0d class 2 from (u, v)", k, sweep_class1, sweep_class2);
        check(1'b1, 16'h0010, 32'h100, 1'b0);

        // Map port resets: two core_clk edges after core_rst_n in function,
        // at once in test mode
        for (k = 0; k < 2; k = k + 1) begin
            test_mode = k;
            @(negedge core_clk);
            core_rst_n = 1'b0;
            #1;
            if ({dut.g_detector[1].u_detector.map_rst_n, dut.g_detector[0].u_detector.map_rst_n} !== (k ? 2'b00 : 2'b11)) begin
                $display("ERROR map port reset %b at once with test_mode %0d", {dut.g_detector[1].u_detector.map_rst_n,
                         dut.g_detector[0].u_detector.map_rst_n}, k);
                errors = errors + 1;
            end
            repeat (2) @(posedge core_clk);
            #1;
            if ({dut.g_detector[1].u_detector.map_rst_n, dut.g_detector[0].u_detector.map_rst_n} !== 2'b00) begin
                $display("ERROR map port reset not asserted two edges after core_rst_n, test_mode %0d", k);
                errors = errors + 1;
            end
            core_rst_n = 1'b1;
            test_mode  = 1'b0;
            repeat (6) @(posedge core_clk);
        end

        // The map write record's reset asserts with hresetn and releases two
        // core_clk edges after it in function, at once in test mode
        for (k = 0; k < 2; k = k + 1) begin
            @(negedge core_clk);
            hresetn = 1'b0;
            #1;
            if (dut.u_regs.record_rst_n !== 1'b0) begin
                $display("ERROR record reset not asserted with hresetn, test_mode %0d", k);
                errors = errors + 1;
            end
            test_mode = k;
            @(negedge core_clk);
            hresetn = 1'b1;
            #1;
            if (dut.u_regs.record_rst_n !== (k ? 1'b1 : 1'b0)) begin
                $display("ERROR record reset %b at the release with test_mode %0d", dut.u_regs.record_rst_n, k);
                errors = errors + 1;
            end
            repeat (2) @(posedge core_clk);
            #1;
            if (dut.u_regs.record_rst_n !== 1'b1) begin
                $display("ERROR record reset held two edges after hresetn, test_mode %0d", k);
                errors = errors + 1;
            end
            test_mode = 1'b0;
            repeat (6) @(posedge hclk);
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
