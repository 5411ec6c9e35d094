//------------------------------------------------------------------------------
// arb_tb.sv : output arbiter unit testbench
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module arb_tb #(parameter real CORE_PERIOD_NS = 10.0);

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) clk = ~clk;

    initial begin
        #100000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    //--------------------------------------------------------------------------
    // Device under test
    //--------------------------------------------------------------------------
    reg  [1:0]   in_valid = 2'b00;
    reg  [127:0] in_data = 128'd0;
    reg          m_axis_tready = 1'b0;
    wire [1:0]   in_ready;
    wire         m_axis_tvalid;
    wire [63:0]  m_axis_tdata;
    wire [1:0]   empty_det;

    kdl_out_arbiter dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .in_valid      (in_valid),
        .in_data       (in_data),
        .in_ready      (in_ready),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tready (m_axis_tready),
        .empty_det     (empty_det)
    );

    //--------------------------------------------------------------------------
    // Sources: word = {detector, sequence number}
    //--------------------------------------------------------------------------
    integer errors = 0;
    integer sent [0:1];
    integer received [0:1];
    integer limit [0:1];
    integer offer_pct [0:1];
    integer ready_pct = 100;
    integer in_fifo [0:1];
    reg     [1:0] grant_log [0:63];
    integer grants = 0;

    initial begin
        sent[0] = 0;
        sent[1] = 0;
        received[0] = 0;
        received[1] = 0;
        limit[0] = 0;
        limit[1] = 0;
        offer_pct[0] = 100;
        offer_pct[1] = 100;
        in_fifo[0] = 0;
        in_fifo[1] = 0;
    end

    genvar d;
    generate
        for (d = 0; d < 2; d = d + 1) begin : g_source
            always @(posedge clk) begin
                if (in_valid[d] && in_ready[d]) begin
                    sent[d] = sent[d] + 1;
                    in_fifo[d] = in_fifo[d] + 1;
                    if (grants < 64)
                        grant_log[grants] = d;
                    grants = grants + 1;
                    in_valid[d] <= 1'b0;
                end
            end

            always @(negedge clk) begin
                if (rst_n && !in_valid[d] && sent[d] < limit[d] && ($urandom % 100) < offer_pct[d]) begin
                    in_valid[d] <= 1'b1;
                    in_data[64*d +: 64] <= {d[0], 31'd0, sent[d][31:0]};
                end
            end
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Sink and order check
    //--------------------------------------------------------------------------
    always @(negedge clk)
        m_axis_tready <= (($urandom % 100) < ready_pct);

    always @(posedge clk) begin
        if (!rst_n && m_axis_tvalid) begin
            $display("ERROR tvalid during reset");
            errors = errors + 1;
        end
        if (m_axis_tvalid && m_axis_tready) begin
            if (m_axis_tdata[31:0] != received[m_axis_tdata[63]]) begin
                $display("ERROR detector %0d word %0d, expected %0d",
                         m_axis_tdata[63], m_axis_tdata[31:0], received[m_axis_tdata[63]]);
                errors = errors + 1;
            end
            received[m_axis_tdata[63]] = received[m_axis_tdata[63]] + 1;
            in_fifo[m_axis_tdata[63]] = in_fifo[m_axis_tdata[63]] - 1;
        end
    end

    // empty_det against the count of words in the FIFO
    always @(negedge clk) begin
        if (rst_n && (empty_det[0] != (in_fifo[0] == 0) || empty_det[1] != (in_fifo[1] == 0))) begin
            $display("ERROR empty_det %b with %0d and %0d words", empty_det, in_fifo[0], in_fifo[1]);
            errors = errors + 1;
        end
    end

    task finish_phase(input integer cycles);
        integer n;
        begin
            n = 0;
            while ((received[0] < limit[0] || received[1] < limit[1]) && n < cycles) begin
                @(negedge clk);
                n = n + 1;
            end
            if (received[0] != limit[0] || received[1] != limit[1]) begin
                $display("ERROR received %0d and %0d of %0d and %0d",
                         received[0], received[1], limit[0], limit[1]);
                errors = errors + 1;
            end
        end
    endtask

    //--------------------------------------------------------------------------
    // Phases
    //--------------------------------------------------------------------------
    integer k;

    initial begin
        repeat (3) @(negedge clk);
        if (m_axis_tvalid !== 1'b0 || empty_det !== 2'b11) begin
            $display("ERROR outputs during reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;

        // both offer every cycle: ion first, then strict alternation
        limit[0] = 8;
        limit[1] = 8;
        finish_phase(200);
        for (k = 0; k < 16; k = k + 1) begin
            if (grant_log[k] != k % 2) begin
                $display("ERROR grant %0d went to %0d", k, grant_log[k]);
                errors = errors + 1;
            end
        end

        // back-pressure: sink stopped until the FIFO is full
        ready_pct = 0;
        limit[0] = 14;
        limit[1] = 14;
        repeat (20) @(negedge clk);
        if (in_ready !== 2'b00 || !m_axis_tvalid || in_fifo[0] + in_fifo[1] != 4) begin
            $display("ERROR FIFO not full and stalled: in_ready %b, %0d words",
                     in_ready, in_fifo[0] + in_fifo[1]);
            errors = errors + 1;
        end
        ready_pct = 100;
        finish_phase(200);

        // random offers and random back-pressure
        ready_pct = 40;
        offer_pct[0] = 70;
        offer_pct[1] = 30;
        limit[0] = 400;
        limit[1] = 214;
        finish_phase(5000);

        // one detector alone
        ready_pct = 90;
        offer_pct[1] = 100;
        limit[1] = 300;
        finish_phase(2000);

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
