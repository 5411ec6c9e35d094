//------------------------------------------------------------------------------
// kdl_gatherer.v : ring reader that fills the candidate halves
//------------------------------------------------------------------------------

module kdl_gatherer #(
    parameter DEPTH = 8
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        q_valid,
    input  wire [8:0]  q_start,
    input  wire [25:0] q_time,
    input  wire [15:0] q_window,
    input  wire        q_due,
    input  wire        q_expired,
    output wire        q_pop,

    input  wire [8:0]  wp,
    input  wire        ring_we,
    input  wire        epoch_start,
    input  wire [25:0] last0,
    input  wire        last0_valid,
    input  wire [25:0] last1,
    input  wire        last1_valid,
    input  wire        quiet0,
    input  wire        quiet1,
    input  wire        lane_quiet0,
    input  wire        lane_quiet1,
    input  wire [8:0]  lane_end0,
    input  wire        lane_end_valid0,
    input  wire [8:0]  lane_end1,
    input  wire        lane_end_valid1,

    output wire        ring_re,
    output reg  [8:0]  ring_raddr,
    // Bits 30 and 26 of a ring word are the detector and edge bits, not read.
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] ring_rdata,
    // verilator lint_on UNUSEDSIGNAL

    input  wire [1:0]  half_free,

    output reg         cand_we,
    output reg         cand_half,
    output reg  [2:0]  cand_end,
    output reg  [2:0]  cand_index,
    output reg  [15:0] cand_value,

    output reg         fill_done,
    output reg         fill_half,
    output reg  [23:0] fill_counts,
    output reg  [25:0] fill_time,

    output reg         cnt_mcp_expired,
    output reg         cnt_cand_overflow,
    output reg         cnt_stall_pass,
    output wire        idle
);

    // (later - earlier) mod 2^26, with the upper half chosen by the lower
    // borrow so that no carry runs through all 26 bits
    function [25:0] time_diff;
        input [25:0] later;
        input [25:0] earlier;
        reg   [13:0] low;
        reg   [12:0] high;
        reg   [12:0] high_borrow;
        begin
            low         = {1'b0, later[12:0]} - {1'b0, earlier[12:0]};
            high        = later[25:13] - earlier[25:13];
            high_borrow = later[25:13] + ~earlier[25:13];
            time_diff   = {low[13] ? high_borrow : high, low[12:0]};
        end
    endfunction

    //--------------------------------------------------------------------------
    // Lane condition of the queue head
    //--------------------------------------------------------------------------

    // The head's lane tests are registered, and a launch waits until
    // head_settle reaches 2, two cycles after the head changes.
    reg [1:0]  head_settle;
    reg        passed0;
    reg        passed1;

    // Window end as a low sum and both results of the high part
    wire [16:0] end_low      = {1'b0, q_time[15:0]} + {1'b0, q_window};
    wire [9:0]  end_high     = q_time[25:16];
    wire [9:0]  end_high_inc = q_time[25:16] + 10'd1;
    wire [25:0] window_end   = {end_low[16] ? end_high_inc : end_high, end_low[15:0]};

    wire [25:0] lead0 = time_diff(last0, window_end);
    wire [25:0] lead1 = time_diff(last1, window_end);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_settle <= 2'd0;
        end else if (q_pop || !q_valid) begin
            head_settle <= 2'd0;
        end else if (head_settle != 2'd2) begin
            head_settle <= head_settle + 2'd1;
        end
    end

    always @(posedge clk) begin
        passed0 <= last0_valid && (lead0 != 26'd0) && !lead0[25];
        passed1 <= last1_valid && (lead1 != 26'd0) && !lead1[25];
    end

    wire lanes_ready = (passed0 || quiet0) && (passed1 || quiet1);

    // A lane that is neither needed nor quiet by the 4-cycle rule passed
    // step 1 by the 64-cycle stall rule alone.
    wire stall_only = (!passed0 && !lane_quiet0) || (!passed1 && !lane_quiet1);

    //--------------------------------------------------------------------------
    // Read issue
    //--------------------------------------------------------------------------

    reg        active;
    reg        gather_half;
    reg        next_half;
    reg [8:0]  read_addr;
    reg [8:0]  cap;
    reg [1:0]  own;
    reg [1:0]  issued;
    reg [1:0]  stopped;
    reg [1:0]  aborted;

    // A read reaches the macro two edges after its issue cycle. The writer
    // writes wp at the next edge and, if it writes now, wp + 1 at the one
    // after, so both addresses are closed to a read.
    wire [8:0] wp_next = wp + 9'd1;

    // Every in-window word of a passed or quiet lane lies at or below the
    // lane's newest entry at the launch, so no read is issued past both
    // lanes' newest entries. A stop at a word past the window must still wait
    // for the other lane's newest entry to leave the read pipeline, since
    // reads behind a stop are discarded.
    reg  [8:0] gather_end  [0:1];
    reg  [1:0] gather_left;
    reg  [1:0] half_done   [0:1];

    wire [1:0] end_now;
    wire [1:0] lanes_left;

    assign end_now[0]    = (ring_raddr == gather_end[0]);
    assign end_now[1]    = (ring_raddr == gather_end[1]);
    assign lanes_left    = gather_left & ~end_now;

    wire finish = active && (stopped[gather_half] || (read_addr == cap) || (lanes_left == 2'b00));
    wire lap    = active && !finish && ((read_addr == wp) || (ring_we && (read_addr == wp_next)) || epoch_start);
    wire cont   = active && !finish && !lap;

    wire head_ready = q_valid && !q_expired && q_due && (head_settle == 2'd2) && lanes_ready;
    wire half_ok    = half_free[next_half] && !own[next_half];
    wire launch     = (!active || finish) && !epoch_start && head_ready && half_ok;
    wire launch_lap = launch && ((q_start == wp) || (ring_we && (q_start == wp_next)));
    wire launch_go  = launch && !launch_lap;
    wire drop       = q_valid && q_expired && !lap;

    assign q_pop = launch || drop;

    // A read is issued in every cycle in which a gather is active
    assign ring_re = active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active      <= 1'b0;
            gather_half <= 1'b0;
            next_half   <= 1'b0;
            read_addr   <= 9'd0;
            cap         <= 9'd0;
            ring_raddr  <= 9'd0;
        end else begin
            if (launch_go) begin
                active      <= 1'b1;
                gather_half <= next_half;
                next_half   <= !next_half;
                cap         <= wp;
                ring_raddr  <= q_start;
                read_addr   <= q_start + 9'd1;
            end else if (cont) begin
                ring_raddr <= read_addr;
                read_addr  <= read_addr + 9'd1;
            end else if (finish || lap) begin
                active <= 1'b0;
            end
        end
    end

    //--------------------------------------------------------------------------
    // Half context
    //--------------------------------------------------------------------------

    reg [25:0] half_time   [0:1];
    reg [15:0] half_window [0:1];

    // A lane's newest entry bounds the reads only if it lies between the
    // start and cap
    wire [8:0] span      = wp - q_start;
    wire [8:0] end_span0 = lane_end0 - q_start;
    wire [8:0] end_span1 = lane_end1 - q_start;
    wire       bound0    = lane_end_valid0 && (end_span0 < span);
    wire       bound1    = lane_end_valid1 && (end_span1 < span);

    // The half context changes only at a launch, so its clock runs only then
    wire context_clk;

    kdl_clock_gate u_context_gate (
        .clk     (clk),
        .enable  (launch_go),
        .scan_en (scan_en),
        .gclk    (context_clk)
    );

    always @(posedge context_clk) begin
        if (launch_go) begin
            half_time[next_half]   <= q_time;
            half_window[next_half] <= q_window;
            gather_end[0]          <= lane_end0;
            gather_end[1]          <= lane_end1;
        end
    end

    //--------------------------------------------------------------------------
    // Read pipeline
    //--------------------------------------------------------------------------

    reg        macro_valid;
    reg        macro_half;
    reg        data_valid;
    reg        data_half;
    reg        read_lane;
    reg [2:0]  read_channel;
    reg [25:0] read_time;
    reg        rel_valid;
    reg        rel_half;
    reg [1:0]  macro_end;
    reg [1:0]  data_end;
    reg [1:0]  rel_end;
    reg        rel_lane;
    reg [2:0]  rel_channel;
    reg [25:0] rel_time;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_valid <= 1'b0;
            macro_half  <= 1'b0;
            data_valid  <= 1'b0;
            data_half   <= 1'b0;
            rel_valid   <= 1'b0;
            rel_half    <= 1'b0;
        end else begin
            macro_valid <= ring_re;
            macro_half  <= gather_half;
            data_valid  <= macro_valid;
            data_half   <= macro_half;
            rel_valid   <= data_valid;
            rel_half    <= data_half;
        end
    end

    // Which lane's newest entry each read is
    always @(posedge clk) begin
        macro_end <= end_now;
        data_end  <= macro_end;
        rel_end   <= data_end;
    end

    // Data register, with the channel's detector bit and the edge bit dropped
    always @(posedge clk) begin
        if (macro_valid) begin
            read_lane    <= ring_rdata[31];
            read_channel <= ring_rdata[29:27];
            read_time    <= ring_rdata[25:0];
        end
    end

    // Relative time. A half's MCP time stays put while any read of the half
    // is in flight, because a half is launched again only when none is.
    always @(posedge clk) begin
        rel_lane    <= read_lane;
        rel_channel <= read_channel;
        rel_time    <= time_diff(read_time, half_time[data_half]);
    end

    wire [1:0] in_flight;

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_flight
            assign in_flight[h] = (ring_re     && (gather_half == h))
                               || (macro_valid && (macro_half == h))
                               || (data_valid  && (data_half  == h))
                               || (rel_valid   && (rel_half   == h));
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Classify and load
    //--------------------------------------------------------------------------

    reg [23:0] counts [0:1];
    reg [1:0]  seen   [0:1];

    // A word at the MCP hit's own time is not later than it, whatever its
    // place in the ring
    wire       early    = rel_time[25] || (rel_time == 26'd0);
    wire [15:0] window  = half_window[rel_half];
    wire       past     = !early && ((rel_time[24:16] != 9'd0) || (rel_time[15:0] > window));
    wire       live     = rel_valid && !stopped[rel_half] && !aborted[rel_half];
    wire       is_end   = (rel_channel != 3'd0) && (rel_channel != 3'd7);
    wire [2:0] hit_end  = rel_channel - 3'd1;
    wire       load     = live && !early && !past && is_end;
    wire [23:0] half_counts = counts[rel_half];
    reg  [3:0] count;
    wire       room     = (count < DEPTH);

    always @(*) begin
        case (hit_end)
            3'd0:    count = half_counts[3:0];
            3'd1:    count = half_counts[7:4];
            3'd2:    count = half_counts[11:8];
            3'd3:    count = half_counts[15:12];
            3'd4:    count = half_counts[19:16];
            3'd5:    count = half_counts[23:20];
            default: count = 4'd0;
        endcase
    end

    wire [1:0] seen_now = seen[rel_half] | (rel_lane ? 2'b10 : 2'b01);
    wire [1:0] done_now = half_done[rel_half] | rel_end;
    wire       stop     = live && past && ((seen_now | done_now) == 2'b11);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_we           <= 1'b0;
            cnt_cand_overflow <= 1'b0;
        end else begin
            cand_we           <= load && room;
            cnt_cand_overflow <= load && !room;
        end
    end

    always @(posedge clk) begin
        cand_half  <= rel_half;
        cand_end   <= hit_end;
        cand_index <= count[2:0];
        cand_value <= rel_time[15:0];
    end

    wire [23:0] counts_next;

    genvar e;
    generate
        for (e = 0; e < 6; e = e + 1) begin : g_count
            assign counts_next[4*e +: 4] = (hit_end == e) ? count + 4'd1 : half_counts[4*e +: 4];
        end
    endgenerate

    always @(posedge clk) begin
        if (launch_go) begin
            counts[next_half] <= 24'd0;
            seen[next_half]   <= 2'b00;
        end

        if (load && room) begin
            counts[rel_half] <= counts_next;
        end

        if (live && past) begin
            seen[rel_half] <= seen_now;
        end
    end

    //--------------------------------------------------------------------------
    // Half ownership and handover
    //--------------------------------------------------------------------------

    wire [1:0] complete    = own & issued & ~in_flight;
    wire       done_half   = !complete[0];
    wire       done_any    = |complete;
    wire       done_loaded = done_any && !aborted[done_half];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own             <= 2'b00;
            issued          <= 2'b00;
            gather_left     <= 2'b00;
            half_done[0]    <= 2'b00;
            half_done[1]    <= 2'b00;
            stopped         <= 2'b00;
            aborted         <= 2'b00;
            fill_done       <= 1'b0;
            fill_half       <= 1'b0;
            cnt_mcp_expired <= 1'b0;
            cnt_stall_pass  <= 1'b0;
        end else begin
            fill_done       <= done_loaded;
            cnt_mcp_expired <= drop || launch_lap || lap;
            cnt_stall_pass  <= launch && stall_only;

            if (active) begin
                gather_left <= lanes_left;
            end

            if (launch_go) begin
                own[next_half]       <= 1'b1;
                issued[next_half]    <= 1'b0;
                stopped[next_half]   <= 1'b0;
                aborted[next_half]   <= 1'b0;
                gather_left          <= {bound1, bound0};
                half_done[next_half] <= ~{bound1, bound0};
            end

            if (live) begin
                half_done[rel_half] <= done_now;
            end

            if (finish || lap) begin
                issued[gather_half] <= 1'b1;
            end

            if (lap) begin
                aborted[gather_half] <= 1'b1;
            end

            if (stop) begin
                stopped[rel_half] <= 1'b1;
            end

            // The layers mark a half busy one edge after fill_done, so own
            // is held through the fill_done cycle to keep the half closed.
            if (done_any) begin
                issued[done_half] <= 1'b0;
                fill_half         <= done_half;
                if (aborted[done_half]) begin
                    own[done_half] <= 1'b0;
                end
            end

            if (fill_done) begin
                own[fill_half] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (done_loaded) begin
            fill_counts <= counts[done_half];
            fill_time   <= half_time[done_half];
        end
    end

    assign idle = !active && (own == 2'b00);

endmodule
