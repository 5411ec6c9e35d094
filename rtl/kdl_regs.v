//------------------------------------------------------------------------------
// kdl_regs.v : core registers, counters and map access
//------------------------------------------------------------------------------
module kdl_regs #(
    parameter DEPTH = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hresetn,
    input  wire         test_mode,
    input  wire         scan_en,

    input  wire         req,
    input  wire [11:0]  req_addr,
    input  wire         req_write,
    input  wire [31:0]  req_wdata,
    output reg          ack,
    output reg          ack_error,
    output reg  [31:0]  ack_rdata,

    output reg  [1:0]   cfg_enable,
    output reg  [15:0]  cfg_window,
    output reg  [15:0]  cfg_tol,
    output wire [23:0]  cfg_shift,
    output wire [59:0]  cfg_offset,

    input  wire [1:0]   det_idle,
    input  wire [1:0]   empty_det,
    input  wire [3:0]   lane_rst_n,

    input  wire [15:0]  cnt_lane,
    input  wire [21:0]  cnt_det,
    input  wire [1:0]   cnt_stall,

    output reg  [5:0]   map_req,
    output reg          map_we,
    output reg  [7:0]   map_addr,
    output reg  [31:0]  map_wdata,
    input  wire [5:0]   map_ack,
    input  wire [191:0] map_rdata,
    input  wire [5:0]   map_written,
    output reg          map_toggle
);

    localparam [31:0] ID_VALUE    = 32'h4B44_4C52;
    localparam [3:0]  MATCHES     = 4'd4;
    localparam [3:0]  UNPAIRED    = 4'd4;
    localparam [3:0]  QUEUE_DEPTH = 4'd8;

    localparam NUM_LANE_COUNTERS = 16;
    localparam NUM_DET_COUNTERS  = 22;
    localparam NUM_ADDED         = 2;

    //--------------------------------------------------------------------------
    // Crossing half reset
    //--------------------------------------------------------------------------
    // The core reset clears this half at once. hresetn reaches it through the
    // record's reset copy, which holds even a short pulse, and a two-flop
    // synchronizer, so the half changes on core_clk edges alone and the
    // configuration, counters and clock gates that its start feeds never see
    // the hresetn pin. In test mode the core reset pin clears it.
    wire record_rst_n;
    wire hclk_alive;

    kdl_reset_sync u_record_rst (
        .clk         (clk),
        .async_rst_n (hresetn),
        .test_mode   (test_mode),
        .rst_n       (record_rst_n)
    );

    kdl_sync #(
        .WIDTH (1)
    ) u_hclk_alive (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (record_rst_n),
        .q     (hclk_alive)
    );

    wire crossing_rst_n = test_mode ? rst_n : hclk_alive;

    wire req_seen;

    kdl_sync #(
        .WIDTH (1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (crossing_rst_n),
        .d     (req),
        .q     (req_seen)
    );

    wire [3:0] lane_alive;

    kdl_sync #(
        .WIDTH (4)
    ) u_lane_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (lane_rst_n),
        .q     (lane_alive)
    );

    //--------------------------------------------------------------------------
    // Map write record
    //--------------------------------------------------------------------------
    // map_toggle changes at each edge at which a macro takes a map write. The
    // hclk side compares it before and after an access that the core reset
    // cut off, so it is cleared by hresetn alone: the core reset must not
    // erase a write that has taken effect.
    always @(posedge clk or negedge record_rst_n) begin
        if (!record_rst_n)
            map_toggle <= 1'b0;
        else
            map_toggle <= map_toggle ^ (|map_written);
    end

    //--------------------------------------------------------------------------
    // Access sequencing
    //--------------------------------------------------------------------------
    localparam [1:0] IDLE  = 2'd0;
    localparam [1:0] MAP   = 2'd1;
    localparam [1:0] DONE  = 2'd2;
    localparam [1:0] CLEAR = 2'd3;

    reg  [1:0] state;

    // Either reset drops the request, and this half is cleared with req_seen,
    // so a request that a reset cut off is never seen afterwards. The reset
    // sets both state bits, so the state never passes IDLE while they change
    // and start can only fall in reset.
    wire start = (state == IDLE) & req_seen;

    //--------------------------------------------------------------------------
    // Address decode
    //--------------------------------------------------------------------------
    wire       reg_space  = (req_addr[11:10] == 2'b00);
    wire [3:0] map_block  = req_addr[11:8];
    wire       map_space  = (map_block >= 4'd4) & (map_block <= 4'd9);
    wire       map_det    = (map_block >= 4'd7);
    wire [5:0] map_select;

    genvar layer;
    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_map_select
            assign map_select[layer] = (map_block == 4'd4 + layer);
        end
    endgenerate

    wire [1:0] drained = ~cfg_enable & det_idle & empty_det;
    wire       map_open = map_space & drained[map_det];

    reg  [31:0] read_value;
    reg         read_hit;
    wire        reg_write = start & req_write & reg_space;

    //--------------------------------------------------------------------------
    // Configuration
    //--------------------------------------------------------------------------
    // The gates of the configuration and the counters open on any access and
    // in reset, so that only the synchronized request reaches their enables
    // and a reset held from power-up still loads the reset values.
    wire access_open = start | ~rst_n;
    wire config_clk;

    kdl_clock_gate u_config_gate (
        .clk     (clk),
        .enable  (access_open),
        .scan_en (scan_en),
        .gclk    (config_clk)
    );

    always @(posedge config_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 2'b00;
            cfg_window <= 16'h8000;
            cfg_tol    <= 16'h0100;
        end else if (reg_write) begin
            case (req_addr)
                12'h001: cfg_enable <= req_wdata[1:0];
                12'h003: cfg_window <= req_wdata[15:0];
                12'h004: cfg_tol    <= req_wdata[15:0];
                default: ;
            endcase
        end
    end

    generate
        for (layer = 0; layer < 6; layer = layer + 1) begin : g_layer
            reg [3:0] shift;
            reg [9:0] offset;

            always @(posedge config_clk or negedge rst_n) begin
                if (!rst_n) begin
                    shift  <= 4'd8;
                    offset <= 10'd128;
                end else if (reg_write & (req_addr == 12'h008 + layer)) begin
                    shift  <= req_wdata[3:0];
                    offset <= req_wdata[25:16];
                end
            end

            assign cfg_shift[4*layer+3:4*layer]    = shift;
            assign cfg_offset[10*layer+9:10*layer] = offset;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Event counters
    //--------------------------------------------------------------------------
    // A write clears a counter. An event in the same cycle is kept as the
    // first count after the clear. Each counter is held as two 16-bit halves
    // and a wrap of the low half reaches the high half one cycle later, so the
    // read adds a pending carry to give the exact count.
    // STALL_PASS of each detector comes last, at offset 0x2C of its block, so
    // that the other counters keep their indices.
    localparam NUM_COUNTERS = NUM_LANE_COUNTERS + NUM_DET_COUNTERS + NUM_ADDED;

    wire [NUM_COUNTERS-1:0]    count_event = {cnt_stall, cnt_det, cnt_lane};
    wire [NUM_COUNTERS-1:0]    count_select;
    wire [16*NUM_COUNTERS-1:0] count_low;
    wire [16*NUM_COUNTERS-1:0] count_high;
    wire [NUM_COUNTERS-1:0]    count_carry;

    genvar index;
    generate
        for (index = 0; index < NUM_COUNTERS; index = index + 1) begin : g_count
            localparam [11:0] WORD = (index < NUM_LANE_COUNTERS)
                                   ? 12'h040 + 8 * (index / 4) + (index % 4)
                                   : (index < NUM_LANE_COUNTERS + NUM_DET_COUNTERS)
                                   ? 12'h080 + 16 * ((index - NUM_LANE_COUNTERS) / 11)
                                     + ((index - NUM_LANE_COUNTERS) % 11)
                                   : 12'h08B + 16 * (index - NUM_LANE_COUNTERS - NUM_DET_COUNTERS);
            reg [15:0] low;
            reg [15:0] high;
            reg        carry;

            assign count_select[index] = (req_addr == WORD);

            // Without an event, a pending carry or an access the counter holds
            // and carry is already 0, so its clock can stop.
            wire count_clear = reg_write & count_select[index];
            wire count_clk;

            kdl_clock_gate u_gate (
                .clk     (clk),
                .enable  (count_event[index] | carry | access_open),
                .scan_en (scan_en),
                .gclk    (count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n) begin
                    low   <= 16'd0;
                    high  <= 16'd0;
                    carry <= 1'b0;
                end else if (count_clear) begin
                    low   <= {15'd0, count_event[index]};
                    high  <= 16'd0;
                    carry <= 1'b0;
                end else begin
                    if (count_event[index])
                        low <= low + 16'd1;
                    if (carry)
                        high <= high + 16'd1;
                    carry <= count_event[index] & (&low);
                end
            end

            assign count_low[16*index+15:16*index]  = low;
            assign count_high[16*index+15:16*index] = high;
            assign count_carry[index]                = carry;
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Read mux
    //--------------------------------------------------------------------------
    integer k;

    reg  [15:0] read_low;
    reg  [15:0] read_high;
    reg         read_carry;

    always @(*) begin
        read_low   = 16'd0;
        read_high  = 16'd0;
        read_carry = 1'b0;
        for (k = 0; k < NUM_COUNTERS; k = k + 1) begin
            read_low   = read_low  | ({16{count_select[k]}} & count_low[16*k +: 16]);
            read_high  = read_high | ({16{count_select[k]}} & count_high[16*k +: 16]);
            read_carry = read_carry | (count_select[k] & count_carry[k]);
        end
    end

    always @(*) begin
        read_value = 32'd0;
        read_hit   = 1'b1;
        case (req_addr)
            12'h000: read_value = ID_VALUE;
            12'h001: read_value = {30'd0, cfg_enable};
            12'h002: read_value = {20'd0, ~lane_alive, 6'd0, drained};
            12'h003: read_value = {16'd0, cfg_window};
            12'h004: read_value = {16'd0, cfg_tol};
            12'h005: read_value = {16'd0, QUEUE_DEPTH, UNPAIRED, MATCHES, DEPTH[3:0]};
            12'h008: read_value = {6'd0, cfg_offset[9:0],   12'd0, cfg_shift[3:0]};
            12'h009: read_value = {6'd0, cfg_offset[19:10], 12'd0, cfg_shift[7:4]};
            12'h00A: read_value = {6'd0, cfg_offset[29:20], 12'd0, cfg_shift[11:8]};
            12'h00B: read_value = {6'd0, cfg_offset[39:30], 12'd0, cfg_shift[15:12]};
            12'h00C: read_value = {6'd0, cfg_offset[49:40], 12'd0, cfg_shift[19:16]};
            12'h00D: read_value = {6'd0, cfg_offset[59:50], 12'd0, cfg_shift[23:20]};
            default: begin
                read_hit   = |count_select;
                read_value = {read_high + {15'd0, read_carry}, read_low};
            end
        endcase
    end

    //--------------------------------------------------------------------------
    // Handshake and map access
    //--------------------------------------------------------------------------
    wire        map_answer = |(map_req & map_ack);
    reg  [31:0] map_value;

    always @(*) begin
        map_value = 32'd0;
        for (k = 0; k < 6; k = k + 1)
            map_value = map_value | ({32{map_req[k]}} & map_rdata[32*k +: 32]);
    end

    always @(posedge clk or negedge crossing_rst_n) begin
        if (!crossing_rst_n) begin
            state   <= CLEAR;
            ack     <= 1'b0;
            map_req <= 6'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        if (map_open) begin
                            map_req <= map_select;
                            state   <= MAP;
                        end else begin
                            ack   <= 1'b1;
                            state <= DONE;
                        end
                    end
                end

                MAP: begin
                    if (map_answer) begin
                        map_req <= 6'd0;
                        ack     <= 1'b1;
                        state   <= DONE;
                    end
                end

                default: begin
                    if (!req_seen) begin
                        ack   <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Response and map fields are held data, qualified by ack and map_req
    always @(posedge clk) begin
        if (start) begin
            ack_rdata <= read_value;
            ack_error <= reg_space ? ~read_hit : ~map_open;
            map_we    <= req_write;
            map_addr  <= req_addr[7:0];
            map_wdata <= req_wdata;
        end else if ((state == MAP) & map_answer & ~map_we) begin
            ack_rdata <= map_value;
        end
    end

endmodule
