//------------------------------------------------------------------------------
// ahb_tb.sv : AHB slave, register crossing and register block testbench
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module ahb_tb #(parameter real CORE_PERIOD_NS = 10.0);

    //--------------------------------------------------------------------------
    // Clocks, resets, watchdog
    //--------------------------------------------------------------------------
    reg hclk = 1'b0;
    reg core_clk = 1'b0;
    reg hresetn = 1'b0;
    reg core_rst_n = 1'b0;

    always #10 hclk = ~hclk;
    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

    initial begin
        #4000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

    //--------------------------------------------------------------------------
    // Devices under test
    //--------------------------------------------------------------------------
    reg         hsel = 1'b0;
    reg  [15:0] haddr = 16'd0;
    reg  [1:0]  htrans = 2'b00;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'b010;
    reg  [31:0] hwdata = 32'd0;
    wire        hreadyout;
    wire        hresp;
    wire [31:0] hrdata;
    wire        hready = hreadyout;

    wire        core_rst_s;
    wire        req;
    wire [11:0] req_addr;
    wire        req_write;
    wire [31:0] req_wdata;
    wire        ack;
    wire        ack_error;
    wire [31:0] ack_rdata;

    reg  [1:0]   det_idle = 2'b11;
    reg  [1:0]   empty_det = 2'b11;
    reg  [3:0]   lane_rst_n = 4'b0000;
    reg  [15:0]  cnt_lane = 16'd0;
    reg  [21:0]  cnt_det = 22'd0;
    reg          count_on_start = 1'b0;
    reg  [1:0]   cnt_stall = 2'd0;
    reg  [1:0]   stall_on_start = 2'd0;
    reg          count_before_start = 1'b0;
    wire         early_count;
    wire [1:0]   cfg_enable;
    wire [15:0]  cfg_window;
    wire [15:0]  cfg_tol;
    wire [23:0]  cfg_shift;
    wire [59:0]  cfg_offset;
    wire [5:0]   map_req;
    wire         map_we;
    wire [7:0]   map_addr;
    wire [31:0]  map_wdata;
    reg  [5:0]   map_ack = 6'd0;
    reg  [191:0] map_rdata = 192'd0;
    wire [5:0]   stub_written;
    reg  [5:0]   written_pulse = 6'd0;
    wire [5:0]   map_written = stub_written | written_pulse;
    wire         map_toggle;

    kdl_reset_sync u_core_rst (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (1'b0),
        .rst_n       (core_rst_s)
    );

    kdl_ahb u_ahb (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .test_mode  (1'b0),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .core_rst_n (core_rst_s),
        .req        (req),
        .req_addr   (req_addr),
        .req_write  (req_write),
        .req_wdata  (req_wdata),
        .ack        (ack),
        .ack_error  (ack_error),
        .ack_rdata  (ack_rdata),
        .map_toggle (map_toggle)
    );

    kdl_regs #(
        .DEPTH (8)
    ) u_regs (
        .clk        (core_clk),
        .rst_n      (core_rst_s),
        .hresetn    (hresetn),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .req        (req),
        .req_addr   (req_addr),
        .req_write  (req_write),
        .req_wdata  (req_wdata),
        .ack        (ack),
        .ack_error  (ack_error),
        .ack_rdata  (ack_rdata),
        .cfg_enable (cfg_enable),
        .cfg_window (cfg_window),
        .cfg_tol    (cfg_tol),
        .cfg_shift  (cfg_shift),
        .cfg_offset (cfg_offset),
        .det_idle   (det_idle),
        .empty_det  (empty_det),
        .lane_rst_n (lane_rst_n),
        .cnt_lane   (cnt_lane | {16{early_count}}),
        .cnt_det    (cnt_det | {18'd0, count_on_start & u_regs.start, 3'd0} | {22{early_count}}),
        .cnt_stall  (cnt_stall | (stall_on_start & {2{u_regs.start}}) | {2{early_count}}),
        .map_req    (map_req),
        .map_we     (map_we),
        .map_addr   (map_addr),
        .map_wdata  (map_wdata),
        .map_ack     (map_ack),
        .map_rdata   (map_rdata),
        .map_written (map_written),
        .map_toggle  (map_toggle)
    );

    //--------------------------------------------------------------------------
    // Map stubs: acknowledge after map_delay cycles, log every write
    //--------------------------------------------------------------------------
    // A stub raises map_written in the cycle before the edge at which it
    // stores a write, as a layer does for its macro.
    reg  [31:0] map_mem [0:5][0:255];
    integer     map_delay = 1;
    integer     map_wait = 0;
    integer     map_writes = 0;
    integer     errors = 0;
    integer     L;
    integer     A;

    initial begin
        for (L = 0; L < 6; L = L + 1)
            for (A = 0; A < 256; A = A + 1)
                map_mem[L][A] = {L[7:0], A[7:0], 16'h5A5A};
    end

    assign stub_written = (map_we && map_ack == 6'd0 && map_wait >= map_delay) ? map_req : 6'd0;

    always @(posedge core_clk) begin
        map_ack <= 6'd0;
        if (map_req != 6'd0 && map_ack == 6'd0) begin
            if (map_wait < map_delay) begin
                map_wait <= map_wait + 1;
            end else begin
                map_wait <= 0;
                for (L = 0; L < 6; L = L + 1) begin
                    if (map_req[L]) begin
                        map_ack[L] <= 1'b1;
                        map_rdata[32*L +: 32] <= map_mem[L][map_addr];
                        if (map_we) begin
                            map_mem[L][map_addr] <= map_wdata;
                            map_writes = map_writes + 1;
                        end
                    end
                end
            end
        end else if (map_req == 6'd0) begin
            map_wait <= 0;
        end
        if ($countones(map_req) > 1) begin
            $display("ERROR several map requests %b", map_req);
            errors = errors + 1;
        end
    end

    //--------------------------------------------------------------------------
    // Crossing halves change on their own clock edges
    //--------------------------------------------------------------------------
    // Outside its own domain's reset, each half of the crossing may change
    // only at a rising edge of its own clock. A zero-delay run cannot show a
    // register that samples a reset between edges, but it shows the other
    // domain's reset reaching a half between them.
    realtime core_edge_time = -1.0;
    realtime hclk_edge_time = -1.0;
    integer  half_changes   = 0;

    always @(posedge core_clk)
        core_edge_time = $realtime;

    always @(posedge hclk)
        hclk_edge_time = $realtime;

    always @(u_regs.state or u_regs.ack or u_regs.map_req or u_regs.req_seen) begin
        if (core_rst_s === 1'b1) begin
            half_changes = half_changes + 1;
            if ($realtime != core_edge_time) begin
                $display("ERROR core half of the crossing changed at %0.3f ns, between core_clk edges",
                         $realtime);
                errors = errors + 1;
            end
        end
    end

    always @(u_ahb.ack_seen or u_ahb.state) begin
        if (u_ahb.hrst_n === 1'b1) begin
            half_changes = half_changes + 1;
            if ($realtime != hclk_edge_time) begin
                $display("ERROR hclk half of the crossing changed at %0.3f ns, between hclk edges",
                         $realtime);
                errors = errors + 1;
            end
        end
    end

    //--------------------------------------------------------------------------
    // AHB master
    //--------------------------------------------------------------------------
    reg         last_resp;
    reg         abandon = 1'b0;
    reg  [31:0] last_rdata;
    integer     last_waits;
    integer     error_cycles;
    reg         last_wait_resp;

    task ahb(input write, input [15:0] addr, input [2:0] size, input [31:0] wdata);
        integer guard;
        begin
            @(posedge hclk);
            #1;
            hsel   = 1'b1;
            htrans = 2'b10;
            haddr  = addr;
            hwrite = write;
            hsize  = size;
            guard  = 0;
            @(posedge hclk);
            while (!hready && guard < 200 && !abandon) begin
                @(posedge hclk);
                guard = guard + 1;
            end
            #1;
            hsel   = 1'b0;
            htrans = 2'b00;
            hwdata = wdata;
            last_waits = 0;
            error_cycles = 0;
            last_wait_resp = 1'b0;
            @(posedge hclk);
            while (!hready && guard < 400 && !abandon) begin
                last_waits = last_waits + 1;
                last_wait_resp = hresp;
                if (hresp)
                    error_cycles = error_cycles + 1;
                if (error_cycles > 1) begin
                    $display("ERROR first ERROR cycle longer than one");
                    errors = errors + 1;
                end
                @(posedge hclk);
                guard = guard + 1;
            end
            if (guard >= 400 && !abandon) begin
                $display("ERROR transfer to %h never completed", addr);
                errors = errors + 1;
            end
            if (hresp && !last_wait_resp && !abandon) begin
                $display("ERROR one-cycle ERROR response");
                errors = errors + 1;
            end
            if (!hresp && error_cycles != 0 && !abandon) begin
                $display("ERROR first ERROR cycle followed by OKAY");
                errors = errors + 1;
            end
            last_resp  = hresp;
            last_rdata = hrdata;
        end
    endtask

    // Two writes with the second address phase overlapping the first data phase
    task ahb_two_writes(input [15:0] addr1, input [31:0] data1, input [15:0] addr2, input [31:0] data2);
        integer guard;
        begin
            @(posedge hclk);
            #1;
            hsel   = 1'b1;
            htrans = 2'b10;
            haddr  = addr1;
            hwrite = 1'b1;
            hsize  = 3'b010;
            @(posedge hclk);
            #1;
            haddr  = addr2;
            hwdata = data1;
            guard  = 0;
            @(posedge hclk);
            while (!hready && guard < 400 && !abandon) begin
                @(posedge hclk);
                guard = guard + 1;
            end
            #1;
            hsel   = 1'b0;
            htrans = 2'b00;
            hwdata = data2;
            @(posedge hclk);
            while (!hready && guard < 400 && !abandon) begin
                @(posedge hclk);
                guard = guard + 1;
            end
            last_resp  = hresp;
            last_rdata = hrdata;
        end
    endtask

    task expect_read(input [15:0] addr, input [31:0] value);
        begin
            ahb(1'b0, addr, 3'b010, 32'd0);
            if (last_resp || last_rdata !== value) begin
                $display("ERROR read %h gave %h resp %b, expected %h", addr, last_rdata, last_resp, value);
                errors = errors + 1;
            end
        end
    endtask

    task expect_write(input [15:0] addr, input [31:0] value, input error);
        begin
            ahb(1'b1, addr, 3'b010, value);
            if (last_resp !== error) begin
                $display("ERROR write %h resp %b, expected %b", addr, last_resp, error);
                errors = errors + 1;
            end
        end
    endtask

    task expect_error(input write, input [15:0] addr, input [2:0] size);
        begin
            ahb(write, addr, size, 32'h1234_5678);
            if (!last_resp) begin
                $display("ERROR access %h size %0d not refused", addr, size);
                errors = errors + 1;
            end
        end
    endtask

    // hreadyout high and hresp OKAY in every cycle while check_ready is set
    reg check_ready = 1'b0;

    always @(negedge hclk) begin
        if (check_ready && (!hreadyout || hresp)) begin
            $display("ERROR %0t: hreadyout %b hresp %b, expected a zero-wait OKAY", $time, hreadyout, hresp);
            errors = errors + 1;
        end
    end

    // hresetn for some cycles, released just after a rising edge of hclk,
    // with hsel high and IDLE on the bus throughout
    task hresetn_pulse(input integer cycles);
        begin
            @(posedge hclk);
            #1;
            hsel        = 1'b1;
            htrans      = 2'b00;
            hresetn     = 1'b0;
            check_ready = 1'b1;
            repeat (cycles) @(posedge hclk);
            #1 hresetn = 1'b1;
        end
    endtask

    // A transfer whose address phase is sampled by the edge'th rising edge
    // after hresetn rises: the address phase is taken at that edge, and the
    // data phase waits until the domain is out of reset.
    task access_at_release(input integer edge_number, input write, input [15:0] addr,
                           input [31:0] data);
        integer guard;
        begin
            hresetn_pulse(3);
            repeat (edge_number - 1) @(posedge hclk);
            #1;
            check_ready = 1'b0;
            hsel   = 1'b1;
            htrans = 2'b10;
            haddr  = addr;
            hwrite = write;
            hsize  = 3'b010;
            @(posedge hclk);
            if (!hready) begin
                $display("ERROR address phase at edge %0d after hresetn not taken", edge_number);
                errors = errors + 1;
            end
            guard = 0;
            while (!hready && guard < 20) begin
                @(posedge hclk);
                guard = guard + 1;
            end
            #1;
            hsel   = 1'b0;
            htrans = 2'b00;
            hwdata = data;
            last_waits = 0;
            @(posedge hclk);
            while (!hready && guard < 200) begin
                last_waits = last_waits + 1;
                @(posedge hclk);
                guard = guard + 1;
            end
            last_resp  = hresp;
            last_rdata = hrdata;
            $display("hresetn: address phase at edge %0d, %0d wait states", edge_number, last_waits);
        end
    endtask

    //--------------------------------------------------------------------------
    // Request monitor
    //--------------------------------------------------------------------------
    integer requests = 0;
    reg     req_seen_prev = 1'b0;

    always @(posedge hclk) begin
        req_seen_prev <= req;
        if (req && !req_seen_prev)
            requests = requests + 1;
    end

    //--------------------------------------------------------------------------
    // Counter deposit
    //--------------------------------------------------------------------------
    // Each counter's deposit_value goes straight into its halves at a falling
    // edge, and the gated counter clocks are left alone. The carry flop is
    // cleared, as it is in any cycle after one without a wrap of the low half.
    reg   [31:0] deposit_value [0:39];
    event        deposit_now;
    genvar       counter;

    generate
        for (counter = 0; counter < 40; counter = counter + 1) begin : g_deposit
            always @(deposit_now) begin
                u_regs.g_count[counter].low   = deposit_value[counter][15:0];
                u_regs.g_count[counter].high  = deposit_value[counter][31:16];
                u_regs.g_count[counter].carry = 1'b0;
            end
        end
    endgenerate

    task deposit_counters;
        begin
            @(negedge core_clk);
            -> deposit_now;
            @(posedge core_clk);
        end
    endtask

    // Byte address of counter index, in the order of kdl_regs' count_event
    function [15:0] counter_address(input integer index);
        begin
            if (index < 16)
                counter_address = 16'h0100 + 32 * (index / 4) + 4 * (index % 4);
            else if (index < 38)
                counter_address = 16'h0200 + 64 * ((index - 16) / 11) + 4 * ((index - 16) % 11);
            else
                counter_address = 16'h022C + 64 * (index - 38);
        end
    endfunction

    // One event on every counter in the cycle before a read's start, so that
    // the read finds the carry still pending
    assign early_count = count_before_start & u_regs.u_req_sync.stage1 & ~u_regs.req_seen;

    //--------------------------------------------------------------------------
    // Reset in a handshake phase
    //--------------------------------------------------------------------------
    // Phase 0: request raised, not yet seen by the core. Phase 1: the core is
    // waiting for the map. Phase 2: acknowledge raised, not yet seen on hclk.
    // Phase 3: request lowered, acknowledge still high. Phases 2 and 3 first
    // wait for this access's request, because the last access's acknowledge
    // can still be high when it starts.
    wire core_in_map = (u_regs.state == 2'd1);
    wire req_low_ack_high = ~req & ack;
    wire open_ack_high = (u_ahb.state == 3'b001) & u_ahb.ack_seen;

    integer inject_phase = -1;
    reg     inject_core = 1'b0;
    integer inject_ns = 100;
    reg     injected = 1'b0;

    always begin
        wait (inject_phase >= 0);
        case (inject_phase)
            0: wait (req);
            1: wait (core_in_map);
            2: wait (req && ack);
            3: begin
                wait (req);
                wait (req_low_ack_high);
            end
            default: wait (open_ack_high);
        endcase
        if (inject_core) begin
            core_rst_n = 1'b0;
        end else begin
            hresetn = 1'b0;
            abandon = 1'b1;
        end
        #(inject_ns);
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        inject_phase = -1;
        injected = 1'b1;
    end

    task reset_in_phase(input integer phase, input which, input integer pulse_ns);
        integer writes_before;
        integer n;
        begin
            writes_before = map_writes;
            $display("reset in phase %0d, %s, %0d ns", phase, which ? "core_rst_n" : "hresetn", pulse_ns);
            map_delay = (phase == 1) ? 30 : 1;
            injected = 1'b0;
            inject_core = which;
            inject_ns = pulse_ns;
            inject_phase = phase;
            if (phase == 4)
                ahb_two_writes(16'h000C, 32'h0000_0055, 16'h1404, 32'hC0DE_0000 + phase);
            else
                ahb(1'b1, 16'h1404, 3'b010, 32'hC0DE_0000 + phase);
            wait (injected);
            if (abandon) begin
                hsel   = 1'b0;
                htrans = 2'b00;
                abandon = 1'b0;
            end else if (which && (phase < 2 || phase == 4) && !last_resp) begin
                $display("ERROR phase %0d: core reset did not end the access with ERROR", phase);
                errors = errors + 1;
            end else if (which && (phase == 2 || phase == 3) && (last_resp || error_cycles != 0)) begin
                $display("ERROR phase %0d: map write performed before the core reset not answered OKAY",
                         phase);
                errors = errors + 1;
            end
            for (n = 0; n < 60; n = n + 1)
                @(posedge core_clk);
            if ((phase < 2 || phase == 4) && map_writes != writes_before) begin
                $display("ERROR phase %0d %s: cut-off map write was performed", phase,
                         which ? "core_rst_n" : "hresetn");
                errors = errors + 1;
            end
            map_delay = 1;
            // the next access runs normally
            expect_write(16'h1408, 32'h600D_0000 + phase, 1'b0);
            expect_read(16'h1408, 32'h600D_0000 + phase);
        end
    endtask

    //--------------------------------------------------------------------------
    // Map write record and accesses cut by the core reset
    //--------------------------------------------------------------------------
    localparam [2:0] OPEN = 3'b001;
    localparam [2:0] WAIT = 3'b000;
    localparam [2:0] ERR1 = 3'b100;
    localparam [2:0] ERR2 = 3'b110;

    localparam [1:0] PASS    = 2'b00;
    localparam [1:0] CUT     = 2'b01;
    localparam [1:0] REPLAY1 = 2'b10;
    localparam [1:0] REPLAY2 = 2'b11;

    // One core cycle of map_written, started at a falling edge of core_clk
    task record_cycle(input [5:0] bits, input flip);
        reg previous;
        begin
            previous = map_toggle;
            written_pulse = bits;
            @(negedge core_clk);
            if (map_toggle !== (previous ^ flip)) begin
                $display("ERROR map_toggle %b after map_written %b, expected %b", map_toggle, bits,
                         previous ^ flip);
                errors = errors + 1;
            end
        end
    endtask

    // Answer to a cut, sampled in mid-cycle. The cycle in which the machine
    // sees the core in reset in OPEN or WAIT is followed by two cycles of CUT,
    // in ERR1 and ERR2, with hreadyout 0 and hresp OKAY. Then comes PASS with
    // hreadyout 1 and hresp OKAY, or REPLAY1 and REPLAY2 with the two cycles
    // of ERROR. hresetn may end the sequence anywhere. cut_from keeps the
    // state in which the hclk side first saw the core in reset.
    reg [2:0] cut_from = 3'b111;
    integer   cut_step = 0;
    integer   decisions = 0;
    reg       decided = 1'b0;
    reg       decided_okay = 1'b0;

    task answer_fault(input string what);
        begin
            $display("ERROR %0t: %0s with answer %b state %b hreadyout %b hresp %b", $time, what,
                     u_ahb.answer, u_ahb.state, hreadyout, hresp);
            errors = errors + 1;
        end
    endtask

    always @(negedge hclk) begin
        if (!u_ahb.hrst_n) begin
            cut_step = 0;
        end else begin
            case (cut_step)
                1, 2: begin
                    if (u_ahb.answer !== CUT || u_ahb.state !== ((cut_step == 1) ? ERR1 : ERR2)
                        || hreadyout !== 1'b0 || hresp !== 1'b0)
                        answer_fault($sformatf("cut cycle %0d", cut_step));
                    cut_step = cut_step + 1;
                end
                3: begin
                    cut_step = 0;
                    if (u_ahb.answer === PASS && hreadyout === 1'b1 && hresp === 1'b0) begin
                        decided      = 1'b1;
                        decided_okay = 1'b1;
                        decisions    = decisions + 1;
                    end else if (u_ahb.answer === REPLAY1 && hreadyout === 1'b0 && hresp === 1'b1) begin
                        cut_step = 4;
                    end else begin
                        answer_fault("cycle after the cut");
                    end
                end
                4: begin
                    cut_step = 0;
                    if (u_ahb.answer === REPLAY2 && hreadyout === 1'b1 && hresp === 1'b1) begin
                        decided      = 1'b1;
                        decided_okay = 1'b0;
                        decisions    = decisions + 1;
                    end else begin
                        answer_fault("second ERROR cycle after the cut");
                    end
                end
                default: begin
                    if (u_ahb.answer !== PASS)
                        answer_fault("answer away from PASS without a cut");
                end
            endcase
            if (cut_step == 0 && u_ahb.answer === PASS && u_ahb.core_alive === 1'b0
                && (u_ahb.state === OPEN || u_ahb.state === WAIT)) begin
                if (cut_from === 3'b111)
                    cut_from = u_ahb.state;
                cut_step = 1;
            end
        end
    end

    task expect_answer(input okay, input [2:0] state, input string what);
        begin
            if (okay && (last_resp || error_cycles != 0)) begin
                $display("ERROR %0s: resp %b after %0d ERROR cycles, expected OKAY", what, last_resp,
                         error_cycles);
                errors = errors + 1;
            end
            if (!okay && !last_resp) begin
                $display("ERROR %0s: answered OKAY, expected ERROR", what);
                errors = errors + 1;
            end
            if (cut_from !== state) begin
                $display("ERROR %0s: cut in state %b, expected %b", what, cut_from, state);
                errors = errors + 1;
            end
            if (!decided) begin
                $display("ERROR %0s: no complete answer after two cycles of CUT", what);
                errors = errors + 1;
            end else if (decided_okay !== okay) begin
                $display("ERROR %0s: answer went %0s", what, decided_okay ? "PASS" : "through REPLAY");
                errors = errors + 1;
            end
            cut_from = 3'b111;
            decided  = 1'b0;
        end
    endtask

    task end_core_reset;
        begin
            repeat (4) @(posedge hclk);
            #1 core_rst_n = 1'b1;
            repeat (8) @(posedge hclk);
            map_delay = 1;
        end
    endtask

    // The next map write and read after a cut run normally
    task expect_following(input [15:0] addr, input [31:0] value);
        begin
            expect_write(addr, value, 1'b0);
            expect_read(addr, value);
            expect_read(16'h0000, 32'h4B44_4C52);
        end
    endtask

    // Cut in WAIT. trigger 0: the stub stored the word, the acknowledge has
    // not left the core. 1: the core waits for the map. 2: the acknowledge is
    // raised and not yet seen on hclk.
    task cut_in_wait(input write, input [15:0] addr, input [31:0] data, input integer trigger,
                     input okay, input string what);
        integer     writes_before;
        integer     writes_expected;
        integer     requests_before;
        integer     layer;
        reg  [31:0] word_expected;
        begin
            layer = (addr - 16'h1000) >> 10;
            writes_before = map_writes;
            writes_expected = (write && trigger != 1) ? 1 : 0;
            if (addr >= 16'h1000)
                word_expected = writes_expected ? data : map_mem[layer][addr[9:2]];
            map_delay = (trigger == 1) ? 30 : 1;
            cut_from = 3'b111;
            decided  = 1'b0;
            fork
                ahb(write, addr, 3'b010, data);
                begin
                    case (trigger)
                        0: wait (map_ack != 6'd0);
                        1: wait (core_in_map);
                        default: wait (req && ack);
                    endcase
                    core_rst_n = 1'b0;
                end
            join
            expect_answer(okay, WAIT, what);
            requests_before = requests;
            end_core_reset;
            repeat (60) @(posedge core_clk);
            if (requests != requests_before) begin
                $display("ERROR %0s: request raised after the core reset", what);
                errors = errors + 1;
            end
            if (addr >= 16'h1000) begin
                if (map_writes != writes_before + writes_expected) begin
                    $display("ERROR %0s: %0d map writes, expected %0d", what, map_writes - writes_before,
                             writes_expected);
                    errors = errors + 1;
                end
                if (map_mem[layer][addr[9:2]] !== word_expected) begin
                    $display("ERROR %0s: map word %h, expected %h", what, map_mem[layer][addr[9:2]],
                             word_expected);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Cut in OPEN: the address phase is taken at the edge at which the hclk
    // side sees the core reset, so that no request is raised. With moved set,
    // the record changes at the core edge before the reset and reaches the
    // hclk side only after the address phase, so toggle_before keeps the old
    // value. The core never moves the record under an open access, so that
    // case checks the decision alone.
    task cut_in_open(input write, input [15:0] addr, input moved, input okay, input string what);
        integer requests_before;
        begin
            requests_before = requests;
            cut_from = 3'b111;
            decided  = 1'b0;
            @(posedge hclk);
            #0.5;
            if (moved) begin
                written_pulse = 6'b000100;
                @(posedge core_clk);
                #0.5 written_pulse = 6'd0;
            end
            core_rst_n = 1'b0;
            ahb(write, addr, 3'b010, 32'h0BAD_0000 + addr);
            expect_answer(okay, OPEN, what);
            end_core_reset;
            if (requests != requests_before) begin
                $display("ERROR %0s: request raised for an access cut in OPEN", what);
                errors = errors + 1;
            end
        end
    endtask

    // hresetn falls delay ns after the request of a WINDOW write rises, with
    // a write to COMBINE in its address phase behind it. The master is not
    // reset, so the second address phase is sampled while the hclk side is in
    // reset and the core half may still take the WINDOW request.
    integer window_new = 0;

    task reset_behind_write(input integer delay);
        begin
            expect_write(16'h000C, 32'h0000_8000, 1'b0);
            expect_write(16'h0010, 32'h0000_0100, 1'b0);
            fork
                ahb_two_writes(16'h000C, 32'h0000_1234, 16'h0010, 32'h0000_5678);
                begin
                    @(posedge req);
                    #(delay) hresetn = 1'b0;
                end
            join
            repeat (10) @(posedge hclk);
            #1 hresetn = 1'b1;
            repeat (6) @(posedge hclk);

            ahb(1'b0, 16'h0010, 3'b010, 32'd0);
            if (last_resp || (last_rdata !== 32'h0000_0100 && last_rdata !== 32'h0000_5678)) begin
                $display("ERROR hresetn %0d ns after the request: COMBINE %h resp %b", delay, last_rdata, last_resp);
                errors = errors + 1;
            end
            ahb(1'b0, 16'h000C, 3'b010, 32'd0);
            if (last_resp || (last_rdata !== 32'h0000_8000 && last_rdata !== 32'h0000_1234)) begin
                $display("ERROR hresetn %0d ns after the request: WINDOW %h resp %b", delay, last_rdata, last_resp);
                errors = errors + 1;
            end
            if (last_rdata === 32'h0000_1234)
                window_new = window_new + 1;
        end
    endtask

    //--------------------------------------------------------------------------
    // Sequence
    //--------------------------------------------------------------------------
    integer k;
    integer count_before;
    integer high_bit;
    reg [31:0] window_before;

    initial begin
        repeat (4) @(posedge hclk);
        hresetn = 1'b1;
        core_rst_n = 1'b1;
        lane_rst_n = 4'b1010;
        repeat (6) @(posedge hclk);

        // identity and reset values
        expect_read(16'h0000, 32'h4B44_4C52);
        expect_read(16'h0004, 32'h0000_0000);
        expect_read(16'h0008, 32'h0000_0503);
        expect_read(16'h000C, 32'h0000_8000);
        expect_read(16'h0010, 32'h0000_0100);
        expect_read(16'h0014, 32'h0000_8448);
        for (k = 0; k < 6; k = k + 1)
            expect_read(16'h0020 + 4 * k, 32'h0080_0008);

        // writes and read-back
        expect_write(16'h000C, 32'hFFFF_1234, 1'b0);
        expect_read(16'h000C, 32'h0000_1234);
        expect_write(16'h0010, 32'h0001_00FF, 1'b0);
        expect_read(16'h0010, 32'h0000_00FF);
        expect_write(16'h0034, 32'hFFFF_FFFF, 1'b0);
        expect_read(16'h0034, 32'h03FF_000F);
        expect_read(16'h0030, 32'h0080_0008);
        if (cfg_window != 16'h1234 || cfg_tol != 16'h00FF || cfg_shift[23:20] != 4'hF
            || cfg_offset[59:50] != 10'h3FF || cfg_shift[19:16] != 4'd8) begin
            $display("ERROR configuration outputs");
            errors = errors + 1;
        end
        expect_write(16'h0004, 32'h0000_0003, 1'b0);
        expect_read(16'h0004, 32'h0000_0003);
        expect_read(16'h0008, 32'h0000_0500);

        // read-only registers answer OKAY and keep their value
        expect_write(16'h0000, 32'h0, 1'b0);
        expect_read(16'h0000, 32'h4B44_4C52);
        expect_write(16'h0014, 32'h0, 1'b0);
        expect_read(16'h0014, 32'h0000_8448);

        // refused shapes and addresses
        count_before = requests;
        expect_error(1'b0, 16'h0000, 3'b000);
        expect_error(1'b0, 16'h0000, 3'b001);
        expect_error(1'b1, 16'h000C, 3'b011);
        expect_error(1'b0, 16'h0002, 3'b010);
        expect_error(1'b1, 16'h0005, 3'b010);
        expect_error(1'b0, 16'h3000, 3'b010);
        expect_error(1'b1, 16'hFFFC, 3'b010);
        if (requests != count_before) begin
            $display("ERROR a refused access crossed to the core");
            errors = errors + 1;
        end
        expect_read(16'h000C, 32'h0000_1234);

        // unmapped below 0x3000, answered by the core
        expect_error(1'b0, 16'h0018, 3'b010);
        expect_error(1'b1, 16'h001C, 3'b010);
        expect_error(1'b0, 16'h0038, 3'b010);
        expect_error(1'b0, 16'h0110, 3'b010);
        // STALL_PASS (ECO 1) is mapped at 0x2C of each counter block, and the
        // word after it is not
        expect_read(16'h022C, 32'd0);
        expect_read(16'h026C, 32'd0);
        expect_error(1'b0, 16'h0230, 3'b010);
        expect_error(1'b0, 16'h0270, 3'b010);
        expect_error(1'b1, 16'h0230, 3'b010);
        expect_error(1'b0, 16'h0300, 3'b010);
        expect_error(1'b0, 16'h2800, 3'b010);
        expect_error(1'b1, 16'h2FFC, 3'b010);

        // counters: count, read, clear on write
        for (k = 0; k < 5; k = k + 1) begin
            @(posedge core_clk);
            cnt_lane[5] <= 1'b1;
            cnt_det[21] <= 1'b1;
            @(posedge core_clk);
            cnt_lane[5] <= 1'b0;
            cnt_det[21] <= 1'b0;
        end
        expect_read(16'h0124, 32'd5);
        expect_read(16'h0268, 32'd5);
        expect_read(16'h0120, 32'd0);
        expect_read(16'h0228, 32'd0);
        expect_write(16'h0124, 32'hFFFF_FFFF, 1'b0);
        expect_read(16'h0124, 32'd0);
        expect_read(16'h0268, 32'd5);
        for (k = 0; k < 38; k = k + 1) begin
            @(posedge core_clk);
            cnt_lane  <= 16'hFFFF;
            cnt_det   <= 22'h3F_FFFF;
            cnt_stall <= 2'b11;
        end
        @(posedge core_clk);
        cnt_lane  <= 16'h0000;
        cnt_det   <= 22'h00_0000;
        cnt_stall <= 2'b00;
        for (k = 0; k < 4; k = k + 1) begin
            expect_read(16'h0100 + 32 * k, 32'd38);
            expect_read(16'h010C + 32 * k, 32'd38);
        end
        for (k = 0; k < 11; k = k + 1) begin
            expect_read(16'h0200 + 4 * k, 32'd38);
            expect_read(16'h0240 + 4 * k, (k == 10) ? 32'd43 : 32'd38);
        end
        expect_read(16'h022C, 32'd38);
        expect_read(16'h026C, 32'd38);
        // an event in the clearing cycle is the first count after the clear
        count_on_start = 1'b1;
        expect_write(16'h020C, 32'd0, 1'b0);
        count_on_start = 1'b0;
        expect_read(16'h020C, 32'd1);
        // the same for STALL_PASS, whose clear leaves the other detector's
        // count, and a read changes nothing
        stall_on_start = 2'b01;
        expect_write(16'h022C, 32'd0, 1'b0);
        stall_on_start = 2'b00;
        expect_read(16'h022C, 32'd1);
        expect_read(16'h022C, 32'd1);
        expect_read(16'h026C, 32'd38);
        // an event in the cycle of a read is counted after the value read
        stall_on_start = 2'b10;
        expect_read(16'h026C, 32'd38);
        stall_on_start = 2'b00;
        expect_read(16'h026C, 32'd39);
        expect_write(16'h026C, 32'h0000_0000, 1'b0);
        expect_read(16'h026C, 32'd0);
        expect_read(16'h022C, 32'd1);
        // the carry from the low half into the high half: 65,537 events
        @(posedge core_clk);
        cnt_stall <= 2'b10;
        repeat (65537) @(posedge core_clk);
        cnt_stall <= 2'b00;
        expect_read(16'h026C, 32'h0001_0001);
        expect_read(16'h022C, 32'd1);
        // exactly 65,536 events, so the carry reaches the high half in a
        // cycle without an event, and later reads give the same count
        expect_write(16'h026C, 32'h0000_0000, 1'b0);
        @(posedge core_clk);
        cnt_stall <= 2'b10;
        repeat (65536) @(posedge core_clk);
        cnt_stall <= 2'b00;
        repeat (3) @(posedge core_clk);
        if (u_regs.g_count[39].carry !== 1'b0 || u_regs.g_count[39].high !== 16'd1) begin
            $display("ERROR STALL_PASS carry not taken into the high half without an event");
            errors = errors + 1;
        end
        expect_read(16'h026C, 32'h0001_0000);
        repeat (5) @(posedge core_clk);
        expect_read(16'h026C, 32'h0001_0000);
        // every counter at once: 65,536 events, so that each one's carry
        // reaches its high half
        for (k = 0; k < 16; k = k + 1)
            expect_write(16'h0100 + 32 * (k / 4) + 4 * (k % 4), 32'h0, 1'b0);
        for (k = 0; k < 22; k = k + 1)
            expect_write(16'h0200 + 64 * (k / 11) + 4 * (k % 11), 32'h0, 1'b0);
        expect_write(16'h022C, 32'h0, 1'b0);
        expect_write(16'h026C, 32'h0, 1'b0);
        @(posedge core_clk);
        cnt_lane  <= 16'hFFFF;
        cnt_det   <= 22'h3F_FFFF;
        cnt_stall <= 2'b11;
        repeat (65536) @(posedge core_clk);
        cnt_lane  <= 16'h0000;
        cnt_det   <= 22'h00_0000;
        cnt_stall <= 2'b00;
        repeat (3) @(posedge core_clk);
        for (k = 0; k < 16; k = k + 1)
            expect_read(16'h0100 + 32 * (k / 4) + 4 * (k % 4), 32'h0001_0000);
        for (k = 0; k < 22; k = k + 1)
            expect_read(16'h0200 + 64 * (k / 11) + 4 * (k % 11), 32'h0001_0000);
        expect_read(16'h022C, 32'h0001_0000);
        expect_read(16'h026C, 32'h0001_0000);

        // every bit of the high half: one event on each counter set to
        // 2^n - 1, for n from 16 to 31, sets bit n - 16 of the high half and
        // clears the bits below it. n turns with the counter's index, so that
        // neighboring counters hold different counts.
        for (high_bit = 0; high_bit < 16; high_bit = high_bit + 1) begin
            for (k = 0; k < 40; k = k + 1)
                deposit_value[k] = (32'd1 << (16 + (high_bit + k) % 16)) - 32'd1;
            deposit_counters;
            @(posedge core_clk);
            cnt_lane  <= 16'hFFFF;
            cnt_det   <= 22'h3F_FFFF;
            cnt_stall <= 2'b11;
            @(posedge core_clk);
            cnt_lane  <= 16'h0000;
            cnt_det   <= 22'h00_0000;
            cnt_stall <= 2'b00;
            repeat (3) @(posedge core_clk);
            for (k = 0; k < 40; k = k + 1)
                expect_read(counter_address(k), deposit_value[k] + 32'd1);
        end
        // the wrap from 0xFFFFFFFF to 0, read first with the carry still
        // pending and then from the halves
        for (k = 0; k < 40; k = k + 1)
            deposit_value[k] = 32'hFFFF_FFFF;
        for (k = 0; k < 40; k = k + 1) begin
            deposit_counters;
            expect_read(counter_address(k), 32'hFFFF_FFFF);
            count_before_start = 1'b1;
            expect_read(counter_address(k), 32'h0000_0000);
            count_before_start = 1'b0;
            expect_read(counter_address(k), 32'h0000_0000);
        end

        // maps: refused while enabled or not drained
        count_before = map_writes;
        expect_write(16'h1000, 32'h1111_1111, 1'b1);
        expect_write(16'h2000, 32'h2222_2222, 1'b1);
        expect_error(1'b0, 16'h1000, 3'b010);
        expect_write(16'h0004, 32'h0000_0002, 1'b0);
        expect_write(16'h1000, 32'h1111_1111, 1'b0);
        expect_write(16'h2000, 32'h2222_2222, 1'b1);
        expect_write(16'h0004, 32'h0000_0000, 1'b0);
        det_idle = 2'b01;
        expect_write(16'h2004, 32'h3333_3333, 1'b1);
        det_idle = 2'b11;
        empty_det = 2'b10;
        expect_write(16'h0FFC, 32'h0, 1'b1);
        expect_write(16'h1008, 32'h4444_4444, 1'b1);
        expect_write(16'h2008, 32'h4444_4444, 1'b0);
        empty_det = 2'b11;
        if (map_writes != count_before + 2) begin
            $display("ERROR refused map writes changed a map");
            errors = errors + 1;
        end
        expect_read(16'h1000, 32'h1111_1111);
        expect_read(16'h2008, 32'h4444_4444);
        expect_read(16'h27FC, {8'd5, 8'd255, 16'h5A5A});
        expect_write(16'h1C40, 32'hABCD_0123, 1'b0);
        if (map_mem[3][16] !== 32'hABCD_0123) begin
            $display("ERROR map write landed in the wrong place");
            errors = errors + 1;
        end
        expect_read(16'h1C40, 32'hABCD_0123);
        expect_read(16'h1800, {8'd2, 8'd0, 16'h5A5A});

        // map write record: one change for each core cycle with any
        // map_written bit, whichever bits and however many
        @(negedge core_clk);
        record_cycle(6'b000001, 1'b1);
        record_cycle(6'b000000, 1'b0);
        for (k = 0; k < 6; k = k + 1) begin
            record_cycle(6'b000001 << k, 1'b1);
            record_cycle(6'b000000, 1'b0);
        end
        record_cycle(6'b010010, 1'b1);
        record_cycle(6'b000000, 1'b0);
        record_cycle(6'b111111, 1'b1);
        record_cycle(6'b000000, 1'b0);
        record_cycle(6'b000100, 1'b1);
        record_cycle(6'b100000, 1'b1);
        record_cycle(6'b001001, 1'b1);
        record_cycle(6'b000000, 1'b0);

        // the core reset keeps the record
        if (map_toggle !== 1'b1)
            record_cycle(6'b000001, 1'b1);
        written_pulse = 6'd0;
        core_rst_n = 1'b0;
        for (k = 0; k < 8; k = k + 1) begin
            @(negedge core_clk);
            if (map_toggle !== 1'b1) begin
                $display("ERROR map_toggle cleared by the core reset");
                errors = errors + 1;
            end
        end
        core_rst_n = 1'b1;
        repeat (3) @(negedge core_clk);
        if (map_toggle !== 1'b1) begin
            $display("ERROR map_toggle changed after the core reset");
            errors = errors + 1;
        end
        record_cycle(6'b100000, 1'b1);
        record_cycle(6'b000000, 1'b0);

        // hresetn clears it at once, and its synchronizer releases it on the
        // second core_clk edge after the pin rises, so the third edge counts
        if (map_toggle !== 1'b1)
            record_cycle(6'b000010, 1'b1);
        hresetn = 1'b0;
        #1;
        if (map_toggle !== 1'b0) begin
            $display("ERROR hresetn did not clear map_toggle");
            errors = errors + 1;
        end
        written_pulse = 6'b001000;
        for (k = 0; k < 5; k = k + 1) begin
            if (k == 3)
                hresetn = 1'b1;
            @(negedge core_clk);
            if (map_toggle !== 1'b0) begin
                $display("ERROR map_toggle %b in core cycle %0d of hresetn, expected 0", map_toggle, k);
                errors = errors + 1;
            end
        end
        @(negedge core_clk);
        written_pulse = 6'd0;
        if (map_toggle !== 1'b1) begin
            $display("ERROR map_toggle did not count on the third core_clk edge after hresetn");
            errors = errors + 1;
        end
        repeat (4) @(posedge hclk);
        expect_read(16'h0000, 32'h4B44_4C52);

        // core in reset: ERROR without a request
        core_rst_n = 1'b0;
        repeat (6) @(posedge hclk);
        count_before = requests;
        expect_error(1'b0, 16'h0000, 3'b010);
        expect_write(16'h1000, 32'h0, 1'b1);
        if (requests != count_before) begin
            $display("ERROR request raised while the core is in reset");
            errors = errors + 1;
        end

        // access in the first cycle after core_rst_n ends
        @(posedge hclk);
        #1 core_rst_n = 1'b1;
        for (k = 0; k < 8 && (k == 0 || last_resp); k = k + 1)
            ahb(1'b0, 16'h0000, 3'b010, 32'd0);
        if (last_resp || last_rdata != 32'h4B44_4C52 || k > 6) begin
            $display("ERROR no access after core reset in %0d tries", k);
            errors = errors + 1;
        end
        $display("core reset: %0d accesses refused after release", k - 1);
        expect_read(16'h000C, 32'h0000_8000);
        // core_rst_n clears STALL_PASS; three events to keep through hresetn
        expect_read(16'h022C, 32'd0);
        expect_read(16'h026C, 32'd0);
        repeat (3) begin
            @(posedge core_clk);
            cnt_stall <= 2'b01;
            @(posedge core_clk);
            cnt_stall <= 2'b00;
        end

        // access in the first cycle after hresetn ends
        expect_write(16'h000C, 32'h0000_4321, 1'b0);
        hresetn = 1'b0;
        repeat (3) @(posedge hclk);
        #1 hresetn = 1'b1;
        ahb(1'b0, 16'h000C, 3'b010, 32'd0);
        if (last_resp || last_rdata != 32'h0000_4321) begin
            $display("ERROR first access after hresetn: resp %b data %h", last_resp, last_rdata);
            errors = errors + 1;
        end
        $display("hresetn: first access took %0d wait states", last_waits);
        expect_read(16'h022C, 32'd3);

        // AMBA 3 AHB-Lite, chapter 7: hreadyout high through hresetn, and IDLE
        // gets a zero-wait OKAY also while the synchronizer holds the domain
        hresetn_pulse(4);
        repeat (4) @(posedge hclk);
        #1 check_ready = 1'b0;
        hsel = 1'b0;
        expect_read(16'h000C, 32'h0000_4321);

        // a transfer in the first and in the second address phase after
        // hresetn rises waits in its data phase and then completes
        access_at_release(1, 1'b1, 16'h000C, 32'h0000_1357);
        if (last_resp || last_waits == 0) begin
            $display("ERROR write at edge 1: resp %b after %0d wait states", last_resp, last_waits);
            errors = errors + 1;
        end
        expect_read(16'h000C, 32'h0000_1357);
        access_at_release(2, 1'b0, 16'h000C, 32'd0);
        if (last_resp || last_rdata !== 32'h0000_1357 || last_waits == 0) begin
            $display("ERROR read at edge 2: resp %b data %h after %0d wait states", last_resp, last_rdata,
                     last_waits);
            errors = errors + 1;
        end
        access_at_release(2, 1'b1, 16'h0002, 32'd0);
        if (!last_resp) begin
            $display("ERROR misaligned write at edge 2 not refused");
            errors = errors + 1;
        end
        access_at_release(1, 1'b0, 16'h0018, 32'd0);
        if (!last_resp) begin
            $display("ERROR unmapped read at edge 1 not refused");
            errors = errors + 1;
        end
        expect_write(16'h000C, 32'h0000_4321, 1'b0);

        // core_rst_n alone in mid-traffic: IDLE gets a zero-wait OKAY, and a
        // transfer gets the two-cycle ERROR, in every cycle of the reset
        fork
            begin
                repeat (3) begin
                    ahb(1'b1, 16'h000C, 3'b010, 32'h0000_2468);
                    ahb(1'b0, 16'h000C, 3'b010, 32'd0);
                end
            end
            begin
                repeat (5) @(posedge hclk);
                #3 core_rst_n = 1'b0;
            end
        join
        repeat (4) @(posedge hclk);
        #1 check_ready = 1'b1;
        hsel = 1'b1;
        repeat (4) @(posedge hclk);
        #1 check_ready = 1'b0;
        count_before = requests;
        for (k = 0; k < 4; k = k + 1) begin
            ahb(k[0], 16'h000C, 3'b010, 32'h0000_0BAD);
            if (!last_resp || last_waits != 1) begin
                $display("ERROR access %0d in core reset: resp %b after %0d wait states", k, last_resp,
                         last_waits);
                errors = errors + 1;
            end
        end
        if (requests != count_before) begin
            $display("ERROR request raised while the core is in reset");
            errors = errors + 1;
        end
        @(posedge hclk);
        #1 core_rst_n = 1'b1;
        for (k = 0; k < 8 && (k == 0 || last_resp); k = k + 1)
            ahb(1'b0, 16'h000C, 3'b010, 32'd0);
        if (last_resp || last_rdata != 32'h0000_8000) begin
            $display("ERROR after core reset: resp %b data %h", last_resp, last_rdata);
            errors = errors + 1;
        end
        expect_write(16'h000C, 32'h0000_4321, 1'b0);

        // each reset alone in each handshake phase, long and short pulses
        for (k = 0; k < 5; k = k + 1) begin
            reset_in_phase(k, 1'b1, 100);
            reset_in_phase(k, 1'b0, 100);
            reset_in_phase(k, 1'b1, 3);
            reset_in_phase(k, 1'b0, 3);
        end
        expect_read(16'h000C, 32'h0000_0055);

        // accesses cut by the core reset in WAIT: a map write that the stub
        // stored is answered OKAY, everything else ERROR
        cut_in_wait(1'b1, 16'h1410, 32'hA11C_E000, 0, 1'b1, "map write stored");
        expect_following(16'h1414, 32'h600D_0001);
        cut_in_wait(1'b1, 16'h1418, 32'hA11C_E001, 2, 1'b1, "map write acknowledged");
        expect_following(16'h1414, 32'h600D_0002);
        cut_in_wait(1'b1, 16'h141C, 32'hA11C_E002, 1, 1'b0, "map write waiting");
        expect_following(16'h1414, 32'h600D_0003);
        cut_in_wait(1'b0, 16'h1410, 32'd0, 0, 1'b0, "map read stored");
        expect_following(16'h1414, 32'h600D_0004);
        cut_in_wait(1'b0, 16'h1410, 32'd0, 1, 1'b0, "map read waiting");
        expect_following(16'h1414, 32'h600D_0005);
        cut_in_wait(1'b1, 16'h000C, 32'h0000_7777, 2, 1'b0, "register write acknowledged");
        expect_read(16'h000C, 32'h0000_8000);
        cut_in_wait(1'b0, 16'h0000, 32'd0, 2, 1'b0, "register read acknowledged");
        expect_following(16'h1414, 32'h600D_0006);

        // a read whose acknowledge the hclk side has sampled before the core
        // reset completes OKAY with its own data
        window_before = {16'd0, cfg_window};
        fork
            ahb(1'b0, 16'h000C, 3'b010, 32'd0);
            begin
                @(posedge u_ahb.u_ack_sync.stage1);
                #1 core_rst_n = 1'b0;
            end
        join
        if (last_resp !== 1'b0 || last_rdata !== window_before) begin
            $display("ERROR read acknowledged before the core reset: response %b, data %h", last_resp,
                     last_rdata);
            errors = errors + 1;
        end
        end_core_reset;
        expect_following(16'h1414, 32'h600D_000C);

        // cut in OPEN, the record moved and not moved
        cut_in_open(1'b1, 16'h1420, 1'b0, 1'b0, "open map write");
        expect_following(16'h1414, 32'h600D_0007);
        cut_in_open(1'b0, 16'h0000, 1'b0, 1'b0, "open register read");
        expect_following(16'h1414, 32'h600D_0008);
        cut_in_open(1'b1, 16'h1424, 1'b1, 1'b1, "open map write, record moved");
        expect_following(16'h1414, 32'h600D_0009);

        // hresetn in either cycle of CUT leaves the hclk side idle with
        // hreadyout 1, and the write is never performed
        for (k = 0; k < 2; k = k + 1) begin
            count_before = map_writes;
            map_delay = 30;
            fork
                ahb(1'b1, 16'h1428, 3'b010, 32'hA11C_E003);
                begin
                    wait (core_in_map);
                    core_rst_n = 1'b0;
                    wait (u_ahb.answer == CUT || hreadyout);
                    if (u_ahb.answer != CUT) begin
                        $display("ERROR write cut before hresetn %0d ended without CUT", k);
                        errors = errors + 1;
                    end
                    repeat (k) @(posedge hclk);
                    #5 hresetn = 1'b0;
                    abandon = 1'b1;
                    check_ready = 1'b1;
                end
            join
            hsel   = 1'b1;
            htrans = 2'b00;
            repeat (3) @(posedge hclk);
            #1 hresetn = 1'b1;
            repeat (6) @(posedge hclk);
            #1 check_ready = 1'b0;
            abandon = 1'b0;
            hsel = 1'b0;
            end_core_reset;
            if (map_writes != count_before) begin
                $display("ERROR write cut by both resets was performed");
                errors = errors + 1;
            end
            expect_following(16'h1428, 32'h600D_000A + k);
        end

        // an access taken while hresetn's synchronizer holds the hclk side
        // and then cut by the core reset is answered ERROR, also when the
        // record had moved before hresetn
        @(negedge core_clk);
        if (map_toggle !== 1'b1)
            record_cycle(6'b010000, 1'b1);
        written_pulse = 6'd0;
        map_delay = 30;
        fork
            access_at_release(1, 1'b1, 16'h142C, 32'hA11C_E004);
            begin
                wait (core_in_map);
                core_rst_n = 1'b0;
            end
        join
        if (!last_resp) begin
            $display("ERROR access at the hresetn release cut by the core reset answered OKAY");
            errors = errors + 1;
        end
        end_core_reset;
        expect_following(16'h142C, 32'h600D_000B);

        // hresetn alone keeps the core configuration
        expect_write(16'h0010, 32'h0000_0077, 1'b0);
        hresetn = 1'b0;
        repeat (5) @(posedge hclk);
        hresetn = 1'b1;
        repeat (3) @(posedge hclk);
        expect_read(16'h0010, 32'h0000_0077);

        // hresetn behind a register write with a pipelined write to another
        // register: COMBINE never takes WINDOW's data
        for (k = 2; k <= 30; k = k + 1)
            reset_behind_write(k);
        $display("hresetn behind a write: WINDOW written in %0d of 29", window_new);

        $display("core reset cuts: %0d decisions", decisions);
        $display("crossing half changes checked: %0d", half_changes);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
