//------------------------------------------------------------------------------
// kdl_mcp_queue.v : eight-entry MCP hit queue with due and expiry
//------------------------------------------------------------------------------
module kdl_mcp_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [4:0]  now,

    input  wire        push,
    input  wire [25:0] push_time,
    input  wire [15:0] push_window,
    input  wire [4:0]  push_wait,
    output wire        push_accept,
    input  wire [8:0]  push_start,

    input  wire        ring_we,
    input  wire [8:0]  ring_waddr,
    input  wire        expire_all,

    input  wire        pop,
    output wire        empty,
    output wire        head_valid,
    output wire [8:0]  head_start,
    output wire [25:0] head_time,
    output wire [15:0] head_window,
    output wire        head_due,
    output wire        head_expired
);

    reg [8:0]  entry_start  [0:7];
    reg [25:0] entry_time   [0:7];
    reg [15:0] entry_window [0:7];
    reg [4:0]  entry_target [0:7];
    reg [7:0]  entry_valid;
    reg [7:0]  entry_due;
    reg [7:0]  entry_expired;
    reg [2:0]  read_ptr;
    reg [2:0]  write_ptr;
    reg        start_pending;

    // Slots are valid from the read pointer up to the write pointer, so an
    // occupied write slot means the queue is full.
    wire full = entry_valid[write_ptr];

    assign empty       = ~entry_valid[read_ptr];
    assign push_accept = push & (~full | pop);

    wire take = pop & ~empty;

    // -------------------------------------------------------------------------
    // Pointers
    // -------------------------------------------------------------------------

    // The start of the entry pushed last cycle lands in the slot behind the
    // write pointer
    wire [2:0] start_slot = write_ptr - 3'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr      <= 3'd0;
            write_ptr     <= 3'd0;
            start_pending <= 1'b0;
        end else begin
            start_pending <= push_accept;
            if (take) begin
                read_ptr <= read_ptr + 3'd1;
            end
            if (push_accept) begin
                write_ptr <= write_ptr + 3'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Entries
    // -------------------------------------------------------------------------

    // The entry fields change only on a push and the start write after it,
    // so their clock runs only then
    wire entry_clk;

    kdl_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (push | start_pending),
        .scan_en (scan_en),
        .gclk    (entry_clk)
    );

    // The due flag is set on the cycle count matching the stored target, which
    // lies at most 29 cycles ahead of the push and so within one count period.
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            wire [2:0] slot       = i;
            wire       fill_slot  = push_accept & (write_ptr == slot);
            wire       start_here = start_pending & (start_slot == slot);
            wire       empty_slot = take & (read_ptr == slot);
            wire       reached    = ring_we & (start_here ? (ring_waddr == push_start)
                                                          : (ring_waddr == entry_start[i]));

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_valid[i]   <= 1'b0;
                    entry_due[i]     <= 1'b0;
                    entry_expired[i] <= 1'b0;
                end else if (fill_slot) begin
                    entry_valid[i]   <= 1'b1;
                    entry_due[i]     <= 1'b0;
                    entry_expired[i] <= expire_all;
                end else begin
                    if (empty_slot) begin
                        entry_valid[i] <= 1'b0;
                    end
                    if (entry_valid[i] && now == entry_target[i]) begin
                        entry_due[i] <= 1'b1;
                    end
                    if (entry_valid[i] && (expire_all || reached)) begin
                        entry_expired[i] <= 1'b1;
                    end
                end
            end

            always @(posedge entry_clk) begin
                if (fill_slot) begin
                    entry_time[i]   <= push_time;
                    entry_window[i] <= push_window;
                    entry_target[i] <= now + push_wait;
                end
                if (start_here) begin
                    entry_start[i] <= push_start;
                end
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Head
    // -------------------------------------------------------------------------

    assign head_valid   = ~empty;
    assign head_start   = entry_start[read_ptr];
    assign head_time    = entry_time[read_ptr];
    assign head_window  = entry_window[read_ptr];
    assign head_due     = entry_due[read_ptr];
    assign head_expired = entry_expired[read_ptr];

endmodule
