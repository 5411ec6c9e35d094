//------------------------------------------------------------------------------
// kdl_merger.v : two-lane time-order merger and MCP queue
//------------------------------------------------------------------------------
module kdl_merger (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        cfg_enable,
    input  wire [15:0] cfg_window,

    input  wire        head_valid0,
    input  wire [31:0] head_word0,
    input  wire        head_aged0,
    input  wire        lane_quiet0,
    input  wire        head_valid1,
    // Bits 30 and 26 of both lanes are the same constants
    // verilator lint_off UNUSEDSIGNAL
    input  wire [31:0] head_word1,
    // verilator lint_on UNUSEDSIGNAL
    input  wire        head_aged1,
    input  wire        lane_quiet1,
    output wire        pop0,
    output wire        pop1,

    output reg         ring_we,
    output wire [8:0]  ring_waddr,
    output wire [31:0] ring_wdata,
    output wire [8:0]  wp,
    output reg         epoch_start,
    output reg  [9:0]  fill,

    output reg  [25:0] last0,
    output reg         last0_valid,
    output reg  [25:0] last1,
    output reg         last1_valid,
    output wire        quiet0,
    output wire        quiet1,
    output wire [8:0]  lane_end0,
    output wire        lane_end_valid0,
    output wire [8:0]  lane_end1,
    output wire        lane_end_valid1,

    output wire        q_valid,
    output wire [8:0]  q_start,
    output wire [25:0] q_time,
    output wire [15:0] q_window,
    output wire        q_due,
    output wire        q_expired,
    input  wire        q_pop,

    output wire        cnt_ring_write,
    output reg         cnt_discarded,
    output wire        cnt_mcp_hit,
    output reg         cnt_mcp_dropped,
    output wire        idle
);

    // a later than b: (a - b) mod 2^26 in 1 .. 2^25-1, where the sign of the
    // difference is the top bits' parity with the borrow of the rest
    function later;
        input [25:0] a;
        input [25:0] b;
        begin
            later = ~(a[25] ^ b[25] ^ (a[24:0] < b[24:0])) & (a != b);
        end
    endfunction

    // -------------------------------------------------------------------------
    // Pop decision
    // -------------------------------------------------------------------------

    // This is the one-cycle path from the head registers through the compare
    // to both FIFOs' load enables and the write port.
    wire choose1 = (head_aged0 ^ head_aged1) ? head_aged1
                                             : later(head_word0[25:0], head_word1[25:0]);

    assign pop0 = head_valid0 & (head_valid1 ? ~choose1 : head_aged0);
    assign pop1 = head_valid1 & (head_valid0 ?  choose1 : head_aged1);

    // A time-only head (channel 7) takes its pop slot but writes no ring entry
    wire time_only0 = (head_word0[29:27] == 3'd7);
    wire time_only1 = (head_word1[29:27] == 3'd7);
    wire popped     = (pop0 & ~time_only0) | (pop1 & ~time_only1);

    // -------------------------------------------------------------------------
    // Enable and epoch
    // -------------------------------------------------------------------------

    reg enable_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_q    <= 1'b0;
            epoch_start <= 1'b0;
        end else begin
            enable_q    <= cfg_enable;
            epoch_start <= cfg_enable & ~enable_q;
        end
    end

    // -------------------------------------------------------------------------
    // Ring write port
    // -------------------------------------------------------------------------

    reg [8:0] write_ptr;

    // -------------------------------------------------------------------------
    // Periods
    // -------------------------------------------------------------------------
    // Core cycles are counted in periods of 1,024. At the end of each period
    // fill falls to the writes of the period that ends, so fill holds the
    // entries written in the epoch since the start of the period before the
    // current one. An entry written 2,048 cycles or more before lies
    // outside fill and is never read. Without this an entry 2^25 bins
    // or more before an MCP hit compares as later than it.
    reg  [9:0] cycle_count;
    reg  [9:0] period_writes;
    wire       period_end = (cycle_count == 10'h3FF);
    wire [9:0] fill_base  = (period_end && period_writes < fill) ? period_writes : fill;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_we       <= 1'b0;
            cnt_discarded <= 1'b0;
            write_ptr     <= 9'd0;
            fill          <= 10'd0;
            cycle_count   <= 10'd0;
            period_writes <= 10'd0;
        end else begin
            ring_we       <= popped & enable_q;
            cnt_discarded <= popped & ~enable_q;
            cycle_count   <= cycle_count + 10'd1;
            if (ring_we) begin
                write_ptr <= write_ptr + 9'd1;
            end
            if (epoch_start) begin
                fill <= 10'd0;
            end else if (ring_we && fill_base != 10'd512) begin
                fill <= fill_base + 10'd1;
            end else begin
                fill <= fill_base;
            end
            if (period_end) begin
                period_writes <= {9'd0, ring_we};
            end else if (ring_we && period_writes != 10'd512) begin
                period_writes <= period_writes + 10'd1;
            end
        end
    end

    // The detector and edge bits are fixed by the lane receivers, so they
    // are wired through and not registered.
    reg        ring_lane;
    reg [2:0]  ring_channel;
    reg [25:0] ring_time;

    always @(posedge clk) begin
        ring_lane    <= pop1 ? head_word1[31] : head_word0[31];
        ring_channel <= pop1 ? head_word1[29:27] : head_word0[29:27];
        ring_time    <= pop1 ? head_word1[25:0] : head_word0[25:0];
    end

    assign ring_wdata = {ring_lane, head_word0[30], ring_channel, head_word0[26], ring_time};

    // wp is the address of the next write, so a pending word (ring_we) lands
    // there on the next edge.
    assign wp             = write_ptr;
    assign ring_waddr     = write_ptr;
    assign cnt_ring_write = ring_we;

    // -------------------------------------------------------------------------
    // Lane status
    // -------------------------------------------------------------------------

    // A lane's progress is dropped at the end of a period in which the lane
    // popped nothing, so a time kept is less than two periods old.
    reg [1:0] period_pops;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last0_valid <= 1'b0;
            last1_valid <= 1'b0;
            period_pops <= 2'b00;
        end else begin
            last0_valid <= pop0 | (last0_valid & ~epoch_start & ~(period_end & ~period_pops[0]));
            last1_valid <= pop1 | (last1_valid & ~epoch_start & ~(period_end & ~period_pops[1]));
            period_pops <= {pop1, pop0} | (period_pops & {2{~period_end}});
        end
    end

    always @(posedge clk) begin
        if (pop0) begin
            last0 <= head_word0[25:0];
        end
        if (pop1) begin
            last1 <= head_word1[25:0];
        end
    end

    // A lane that has popped nothing for 64 cycles is treated as quiet too.
    // This bounds the gather's wait when a lane carries only untimed words
    // or framing errors, which keep it from falling quiet.
    reg [5:0] since_pop0;
    reg [5:0] since_pop1;
    reg       stalled0;
    reg       stalled1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            since_pop0 <= 6'd0;
            since_pop1 <= 6'd0;
            stalled0   <= 1'b0;
            stalled1   <= 1'b0;
        end else begin
            since_pop0 <= pop0 ? 6'd0 : since_pop0 + {5'd0, ~stalled0};
            since_pop1 <= pop1 ? 6'd0 : since_pop1 + {5'd0, ~stalled1};
            stalled0   <= ~pop0 & (stalled0 | since_pop0 == 6'd63);
            stalled1   <= ~pop1 & (stalled1 | since_pop1 == 6'd63);
        end
    end

    assign quiet0 = lane_quiet0 | (stalled0 & ~head_valid0);
    assign quiet1 = lane_quiet1 | (stalled1 & ~head_valid1);

    // -------------------------------------------------------------------------
    // Gather start marks
    // -------------------------------------------------------------------------
    // Each lane keeps a table of the last eight 50 ns spans of its own time
    // (bits 25:14, 16384 bins) up to its newest entry. A span's slot holds the
    // ring address of the lane's first entry at or after the span's start. A
    // gather for an MCP word of the other lane starts at the slot of the MCP
    // hit's span, which lies at or before every younger entry of the lane.
    //
    // For an MCP hit more than eight spans behind the lane's newest entry,
    // two bounds serve, and the start is the newer of them. Spans that leave
    // the table while some of their entries may still be later than the
    // other lane's progress are covered by two backstop marks per lane, and
    // the ring keeps a block mark for each of its eight 64-entry blocks: the
    // later of the two lanes' newest spans, taken when the writer reaches the
    // block's first address. Every entry ahead of a block whose mark is
    // earlier than the MCP hit's span is older than the hit.
    //
    // A block mark counts only while its block lies within fill, and a
    // backstop is taken only when it is newer than the block start, so no
    // start beyond the table lies outside fill.
    localparam SLOTS  = 8;
    localparam BLOCKS = 8;

    wire        write_lane = ring_wdata[31];
    wire [25:0] write_time = ring_wdata[25:0];
    wire [11:0] write_span = write_time[25:14];

    wire [25:0] last_own         [0:1];
    wire [25:0] last_other       [0:1];
    wire [1:0]  last_other_valid;
    wire [8:0]  lane_start       [0:1];
    wire [11:0] lane_newest      [0:1];

    assign last_own[0]         = last0;
    assign last_own[1]         = last1;
    assign last_other[0]       = last1;
    assign last_other[1]       = last0;
    assign last_other_valid[0] = last1_valid;
    assign last_other_valid[1] = last0_valid;

    reg [8:0] last_addr [0:1];
    reg [1:0] last_addr_valid;

    wire [8:0] write_next = write_ptr + 9'd1;

    // The oldest entry left within fill
    wire [8:0] oldest_entry = (fill == 10'd512) ? write_next : write_ptr - fill[8:0];

    // A lane's newest entry within fill
    wire [1:0] lane_fresh;

    genvar x, s, b;
    generate
        for (x = 0; x < 2; x = x + 1) begin : g_fresh
            wire [8:0] end_back = write_ptr - last_addr[x];

            assign lane_fresh[x] = last_addr_valid[x] &
                                   ((fill == 10'd512) | ((end_back != 9'd0) & ({1'b0, end_back} <= fill)));
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Block marks
    // -------------------------------------------------------------------------
    // The marks change only when the writer takes a block's first address, so
    // their clock runs only then. A mark counts while its block's first
    // address lies within fill.
    wire [2:0]  write_block = write_ptr[8:6];
    wire        block_entry = ring_we & (write_ptr[5:0] == 6'd0);
    // Only the sign of the difference is read
    // verilator lint_off UNUSEDSIGNAL
    wire [11:0] newest_gap  = lane_newest[1] - lane_newest[0];
    // verilator lint_on UNUSEDSIGNAL
    wire [11:0] ring_newest = !lane_fresh[1] ? lane_newest[0] :
                              !lane_fresh[0] ? lane_newest[1] :
                              newest_gap[11] ? lane_newest[0] : lane_newest[1];
    wire        mark_clk;

    kdl_clock_gate u_mark_gate (
        .clk     (clk),
        .enable  (block_entry),
        .scan_en (scan_en),
        .gclk    (mark_clk)
    );

    reg  [11:0]       mark_span [0:BLOCKS-1];
    wire [BLOCKS-1:0] mark_before;
    wire [BLOCKS-1:0] before_by_age;

    generate
        for (b = 0; b < BLOCKS; b = b + 1) begin : g_block
            wire [2:0] block = b;
            wire [8:0] age   = write_ptr - {block, 6'd0};
            wire [11:0] gap  = write_span - mark_span[b];

            // The block's first address lies within fill and is not the one
            // written now, and every entry ahead of it is earlier than the
            // span of the MCP word written now. A mark 2,048 spans or more
            // back reads as later, which only moves the start back.
            assign mark_before[b] = (age != 9'd0) & ((fill == 10'd512) | ({1'b0, age} <= fill)) &
                                    ~gap[11] & (gap != 12'd0);

            // Block marks by age, the writer's own block first
            assign before_by_age[b] = mark_before[write_block - block];

            // With no entry of either lane within fill ahead of the block,
            // any mark serves
            always @(posedge mark_clk) begin
                if (block_entry && write_block == block) begin
                    mark_span[b] <= (lane_fresh == 2'b00) ? write_span : ring_newest;
                end
            end
        end
    endgenerate

    // The newest block that qualifies
    reg       block_found;
    reg [2:0] block_age;
    integer   age_index;

    always @(*) begin
        block_found = 1'b0;
        block_age   = 3'd0;
        for (age_index = BLOCKS - 1; age_index >= 0; age_index = age_index - 1) begin
            if (before_by_age[age_index]) begin
                block_found = 1'b1;
                block_age   = age_index[2:0];
            end
        end
    end

    // The block start and its distance back from the writer
    wire [8:0] block_start = block_found ? {write_block - block_age, 6'd0} : oldest_entry;
    wire [8:0] block_back  = block_found        ? {block_age, write_ptr[5:0]} :
                             (fill == 10'd512) ? 9'd511 : fill[8:0];

    // -------------------------------------------------------------------------
    // Span tables and backstops
    // -------------------------------------------------------------------------
    generate
        for (x = 0; x < 2; x = x + 1) begin : g_mark
            reg [8:0]  span_addr [0:SLOTS-1];
            reg        spans_valid;
            reg [11:0] newest_span;
            reg        back_valid;
            reg [8:0]  back_addr;
            reg [11:0] back_span;
            reg        next_valid;
            reg [8:0]  next_addr;
            reg [11:0] next_span;

            wire own_write = ring_we & (write_lane == x);
            wire passed    = last_other_valid[x] & ~later(last_own[x], last_other[x]);

            // A write after the lane's newest entry left fill starts the
            // table and backstops afresh
            wire restart = own_write & ~lane_fresh[x];

            // Table moves
            wire [11:0] advance    = write_span - newest_span;
            wire        far        = ~spans_valid | ~lane_fresh[x] | (advance >= SLOTS);
            wire        slide      = own_write & spans_valid & lane_fresh[x] & (advance != 12'd0);
            wire [2:0]  oldest     = newest_span[2:0] + 3'd1;
            wire [11:0] leave_span = far ? newest_span : write_span - SLOTS;
            wire        leave_open = ~last_other_valid[x] | later({leave_span, 14'h3FFF}, last_other[x]);
            wire        backstop   = slide & leave_open;
            wire        released   = back_valid & last_other_valid[x] & ~later({back_span, 14'h3FFF}, last_other[x]);

            // Addresses after this edge's overwrite
            wire [8:0] span_next [0:SLOTS-1];
            wire [8:0] back_now = (ring_we && back_addr == write_ptr) ? write_next : back_addr;
            wire [8:0] next_now = (ring_we && next_addr == write_ptr) ? write_next : next_addr;

            // Backstop moves
            wire take_next = released & next_valid;
            wire back_new  = backstop & (released ? ~next_valid : ~back_valid);
            wire next_new  = backstop & (released ? next_valid : (back_valid & ~next_valid));

            for (s = 0; s < SLOTS; s = s + 1) begin : g_span
                wire [2:0] index = s;
                wire [2:0] step  = index - newest_span[2:0];
                wire       renew = own_write & (far | ((step != 3'd0) & ({9'd0, step} <= advance)));

                assign span_next[s] = (ring_we && span_addr[s] == write_ptr) ? write_next : span_addr[s];

                always @(posedge clk) begin
                    if (renew) begin
                        span_addr[s] <= write_ptr;
                    end else begin
                        span_addr[s] <= span_next[s];
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    spans_valid <= 1'b0;
                    back_valid  <= 1'b0;
                    next_valid  <= 1'b0;
                end else if (epoch_start || passed) begin
                    spans_valid <= 1'b0;
                    back_valid  <= 1'b0;
                    next_valid  <= 1'b0;
                end else if (restart) begin
                    spans_valid <= 1'b1;
                    back_valid  <= 1'b0;
                    next_valid  <= 1'b0;
                end else begin
                    if (own_write) begin
                        spans_valid <= 1'b1;
                    end
                    if (released) begin
                        back_valid <= next_valid | backstop;
                        next_valid <= next_valid & backstop;
                    end else if (backstop) begin
                        back_valid <= 1'b1;
                        next_valid <= back_valid;
                    end
                end
            end

            always @(posedge clk) begin
                if (own_write) begin
                    newest_span <= write_span;
                end
                if (take_next) begin
                    back_addr <= next_now;
                    back_span <= next_span;
                end else if (back_new) begin
                    back_addr <= span_next[oldest];
                    back_span <= leave_span;
                end else begin
                    back_addr <= back_now;
                end
                if (next_new) begin
                    next_addr <= span_next[oldest];
                end else begin
                    next_addr <= next_now;
                end
                if (backstop && !back_new) begin
                    next_span <= leave_span;
                end
            end

            assign lane_newest[x] = newest_span;

            // Start for an MCP word of the other lane written now
            wire [11:0] depth      = newest_span - write_span;
            wire        ahead      = spans_valid & lane_fresh[x] & ~passed & ~depth[11];
            wire        in_table   = (depth < SLOTS);
            wire [8:0]  stop_back  = write_ptr - back_now;
            wire [8:0]  far_start  = (back_valid && stop_back < block_back) ? back_now : block_start;

            assign lane_start[x] = !ahead   ? write_ptr :
                                   in_table ? span_next[write_span[2:0]] : far_start;
        end
    endgenerate

    // Ring address of each lane's newest entry, which bounds a gather's reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_addr_valid <= 2'b00;
        end else if (epoch_start) begin
            last_addr_valid <= 2'b00;
        end else if (ring_we) begin
            last_addr_valid[write_lane] <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (ring_we) begin
            last_addr[write_lane] <= write_ptr;
        end
    end

    assign lane_end0       = last_addr[0];
    assign lane_end1       = last_addr[1];
    assign lane_end_valid0 = last_addr_valid[0];
    assign lane_end_valid1 = last_addr_valid[1];

    // -------------------------------------------------------------------------
    // MCP push
    // -------------------------------------------------------------------------
    // An MCP word's write pushes its entry in the same cycle with the word's
    // time and WINDOW. The start, which the write cycle's tables give, is
    // registered and reaches the entry one cycle later.

    reg       push_pending;
    reg [8:0] push_start;

    wire push = ring_we & (ring_wdata[29:27] == 3'd0);

    // Due comes window_cycles + 10 cycles after the write cycle, and the due
    // flag is registered, hence 9 here. A core cycle of 10 ns is 3276.8 TDC
    // bins of 12.5 ns / 4096, so the window takes ceil(5 * cfg_window / 2^14)
    // cycles, at most 20.
    wire [18:0] window_scaled = {1'b0, cfg_window, 2'b00} + {3'b000, cfg_window} + 19'd16383;
    wire [4:0]  window_cycles = window_scaled[18:14];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_pending <= 1'b0;
        end else begin
            push_pending <= push;
        end
    end

    always @(posedge clk) begin
        if (ring_we) begin
            push_start <= write_lane ? lane_start[0] : lane_start[1];
        end
    end

    wire push_accept;
    wire queue_empty;

    kdl_mcp_queue u_queue (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .now          (cycle_count[4:0]),
        .push         (push),
        .push_time    (write_time),
        .push_window  (cfg_window),
        .push_wait    (window_cycles + 5'd9),
        .push_accept  (push_accept),
        .push_start   (push_start),
        .ring_we      (ring_we),
        .ring_waddr   (write_ptr),
        .expire_all   (epoch_start),
        .pop          (q_pop),
        .empty        (queue_empty),
        .head_valid   (q_valid),
        .head_start   (q_start),
        .head_time    (q_time),
        .head_window  (q_window),
        .head_due     (q_due),
        .head_expired (q_expired)
    );

    assign cnt_mcp_hit = push_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_mcp_dropped <= 1'b0;
        end else begin
            cnt_mcp_dropped <= push & ~push_accept;
        end
    end

    // -------------------------------------------------------------------------
    // Idle
    // -------------------------------------------------------------------------

    wire heads_empty = ~head_valid0 & ~head_valid1;
    wire discarding  = ~cfg_enable & ~enable_q;

    assign idle = queue_empty & ~ring_we & ~push_pending & (heads_empty | discarding);

endmodule
