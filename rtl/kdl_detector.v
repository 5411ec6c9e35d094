//------------------------------------------------------------------------------
// kdl_detector.v : one detector from lane heads to events
//------------------------------------------------------------------------------

module kdl_detector #(
    parameter DETECTOR = 0,
    parameter DEPTH    = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         test_mode,

    input  wire         cfg_enable,
    input  wire [15:0]  cfg_window,
    input  wire [15:0]  cfg_tol,
    input  wire [11:0]  cfg_shift,
    input  wire [29:0]  cfg_offset,

    input  wire         head_valid0,
    input  wire [31:0]  head_word0,
    input  wire         head_aged0,
    input  wire         lane_quiet0,
    output wire         pop0,
    input  wire         head_valid1,
    input  wire [31:0]  head_word1,
    input  wire         head_aged1,
    input  wire         lane_quiet1,
    output wire         pop1,

    output wire         out_valid,
    output wire [63:0]  out_data,
    input  wire         out_ready,

    input  wire [2:0]   map_req,
    input  wire         map_we,
    input  wire [7:0]   map_addr,
    input  wire [31:0]  map_wdata,
    output wire [2:0]   map_ack,
    output wire [95:0]  map_rdata,
    output wire [2:0]   map_written,

    output wire         cnt_ring_write,
    output wire         cnt_discarded,
    output wire         cnt_mcp_hit,
    output wire         cnt_mcp_dropped,
    output wire         cnt_mcp_expired,
    output wire         cnt_cand_overflow,
    output wire         cnt_resolved,
    output wire         cnt_class1,
    output wire         cnt_class2,
    output wire         cnt_class3,
    output wire         cnt_no_position,
    output wire         cnt_stall_pass,
    output wire         idle
);

    //--------------------------------------------------------------------------
    // Merger and ring
    //--------------------------------------------------------------------------

    wire        ring_we;
    wire [8:0]  ring_waddr;
    wire [31:0] ring_wdata;
    wire [8:0]  wp;
    wire        epoch_start;
    wire [25:0] last0;
    wire        last0_valid;
    wire [25:0] last1;
    wire        last1_valid;
    wire        quiet0;
    wire        quiet1;
    wire [8:0]  lane_end0;
    wire        lane_end_valid0;
    wire [8:0]  lane_end1;
    wire        lane_end_valid1;
    wire        q_valid;
    wire [8:0]  q_start;
    wire [25:0] q_time;
    wire [15:0] q_window;
    wire        q_due;
    wire        q_expired;
    wire        q_pop;
    wire        merger_idle;

    // verilator lint_off PINCONNECTEMPTY
    kdl_merger u_merger (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cfg_enable      (cfg_enable),
        .cfg_window      (cfg_window),
        .head_valid0     (head_valid0),
        .head_word0      (head_word0),
        .head_aged0      (head_aged0),
        .lane_quiet0     (lane_quiet0),
        .head_valid1     (head_valid1),
        .head_word1      (head_word1),
        .head_aged1      (head_aged1),
        .lane_quiet1     (lane_quiet1),
        .pop0            (pop0),
        .pop1            (pop1),
        .ring_we         (ring_we),
        .ring_waddr      (ring_waddr),
        .ring_wdata      (ring_wdata),
        .wp              (wp),
        .epoch_start     (epoch_start),
        .fill            (),
        .last0           (last0),
        .last0_valid     (last0_valid),
        .last1           (last1),
        .last1_valid     (last1_valid),
        .quiet0          (quiet0),
        .quiet1          (quiet1),
        .lane_end0       (lane_end0),
        .lane_end_valid0 (lane_end_valid0),
        .lane_end1       (lane_end1),
        .lane_end_valid1 (lane_end_valid1),
        .q_valid         (q_valid),
        .q_start         (q_start),
        .q_time          (q_time),
        .q_window        (q_window),
        .q_due           (q_due),
        .q_expired       (q_expired),
        .q_pop           (q_pop),
        .cnt_ring_write  (cnt_ring_write),
        .cnt_discarded   (cnt_discarded),
        .cnt_mcp_hit     (cnt_mcp_hit),
        .cnt_mcp_dropped (cnt_mcp_dropped),
        .idle            (merger_idle)
    );

    wire        ring_re;
    wire [8:0]  ring_raddr;
    wire [31:0] ring_rdata;

    // Port 0 only writes, so its read data is left open.
    kdl_ring_ram u_ring (
        .scan_en (scan_en),
        .clk0    (clk),
        .en0     (ring_we),
        .we0     (ring_we),
        .addr0   (ring_waddr),
        .din0    (ring_wdata),
        .dout0   (),
        .clk1    (clk),
        .en1     (ring_re),
        .addr1   (ring_raddr),
        .dout1   (ring_rdata)
    );
    // verilator lint_on PINCONNECTEMPTY

    //--------------------------------------------------------------------------
    // Gatherer
    //--------------------------------------------------------------------------

    wire [1:0]  half_free;
    wire        cand_we;
    wire        cand_half;
    wire [2:0]  cand_end;
    wire [2:0]  cand_index;
    wire [15:0] cand_value;
    wire        fill_done;
    wire        fill_half;
    wire [23:0] fill_counts;
    wire [25:0] fill_time;
    wire        gatherer_idle;

    kdl_gatherer #(.DEPTH(DEPTH)) u_gatherer (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .q_valid           (q_valid),
        .q_start           (q_start),
        .q_time            (q_time),
        .q_window          (q_window),
        .q_due             (q_due),
        .q_expired         (q_expired),
        .q_pop             (q_pop),
        .wp                (wp),
        .ring_we           (ring_we),
        .epoch_start       (epoch_start),
        .last0             (last0),
        .last0_valid       (last0_valid),
        .last1             (last1),
        .last1_valid       (last1_valid),
        .quiet0            (quiet0),
        .quiet1            (quiet1),
        .lane_quiet0       (lane_quiet0),
        .lane_quiet1       (lane_quiet1),
        .lane_end0         (lane_end0),
        .lane_end_valid0   (lane_end_valid0),
        .lane_end1         (lane_end1),
        .lane_end_valid1   (lane_end_valid1),
        .ring_re           (ring_re),
        .ring_raddr        (ring_raddr),
        .ring_rdata        (ring_rdata),
        .half_free         (half_free),
        .cand_we           (cand_we),
        .cand_half         (cand_half),
        .cand_end          (cand_end),
        .cand_index        (cand_index),
        .cand_value        (cand_value),
        .fill_done         (fill_done),
        .fill_half         (fill_half),
        .fill_counts       (fill_counts),
        .fill_time         (fill_time),
        .cnt_mcp_expired   (cnt_mcp_expired),
        .cnt_cand_overflow (cnt_cand_overflow),
        .cnt_stall_pass    (cnt_stall_pass),
        .idle              (gatherer_idle)
    );

    //--------------------------------------------------------------------------
    // Half sequencing
    //--------------------------------------------------------------------------

    // A filled half waits in full[] until the three engines are idle. Halves
    // are searched in fill order, which older_half keeps when both are full.
    reg [1:0]  full;
    reg        older_half;
    reg [25:0] half_time   [0:1];
    reg [23:0] half_counts [0:1];
    reg        search_busy;
    reg        search_half;
    reg        start;
    reg [25:0] event_time;

    wire [2:0] layer_idle;
    wire [5:0] layer_half_free;
    wire       take;

    wire engines_ready = !search_busy && (layer_idle == 3'b111);
    wire launch        = engines_ready && (full != 2'b00);
    wire launch_half   = (full == 2'b11) ? older_half : full[1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full        <= 2'b00;
            older_half  <= 1'b0;
            search_busy <= 1'b0;
            search_half <= 1'b0;
            start       <= 1'b0;
        end else begin
            start <= launch;

            if (launch) begin
                full[launch_half] <= 1'b0;
                search_busy       <= 1'b1;
                search_half       <= launch_half;
            end else if (take) begin
                search_busy <= 1'b0;
            end

            if (fill_done) begin
                full[fill_half] <= 1'b1;
                if (!full[!fill_half] || (launch && (launch_half == !fill_half))) begin
                    older_half <= fill_half;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (fill_done) begin
            half_time[fill_half]   <= fill_time;
            half_counts[fill_half] <= fill_counts;
        end

        if (launch) begin
            event_time <= half_time[launch_half];
        end
    end

    wire [23:0] search_counts = half_counts[search_half];

    genvar h;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_free
            assign half_free[h] = !full[h] && !(search_busy && (search_half == h))
                               && layer_half_free[h] && layer_half_free[2+h] && layer_half_free[4+h];
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Layer units
    //--------------------------------------------------------------------------

    wire [2:0]   done;
    wire [8:0]   res_nmatch;
    wire [203:0] res_match;
    wire [2:0]   res_overlap;
    wire [8:0]   res_nun1;
    wire [191:0] res_un1;
    wire [8:0]   res_nun2;
    wire [191:0] res_un2;
    wire [11:0]  res_shift;
    wire [29:0]  res_offset;
    wire [2:0]   resc_req;
    wire [7:0]   resc_addr;
    wire [2:0]   resc_gnt;
    wire [2:0]   resc_valid;
    wire [95:0]  resc_rdata;

    //--------------------------------------------------------------------------
    // Map port reset
    //--------------------------------------------------------------------------
    // The layers' map select and write enable are cleared on clock edges, two
    // edges after the core reset asserts, so that a map and the map write
    // record take the same value at each edge. A map write that a layer has
    // started then ends, and is recorded. In test mode the reset pin clears
    // them at once.
    wire map_rst_q;
    wire map_rst_n;

    kdl_sync #(
        .WIDTH (1)
    ) u_map_rst (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (rst_n),
        .q     (map_rst_q)
    );

    assign map_rst_n = test_mode ? rst_n : map_rst_q;

    genvar l;
    generate
        for (l = 0; l < 3; l = l + 1) begin : g_layer
            kdl_layer #(.DEPTH(DEPTH)) u_layer (
                .clk          (clk),
                .rst_n        (rst_n),
                .map_rst_n    (map_rst_n),
                .scan_en      (scan_en),
                .cfg_shift    (cfg_shift[4*l +: 4]),
                .cfg_offset   (cfg_offset[10*l +: 10]),
                .cand_we      (cand_we && (cand_end[2:1] == l)),
                .cand_half    (cand_half),
                .cand_end_sel (cand_end[0]),
                .cand_index   (cand_index),
                .cand_value   (cand_value),
                .start        (start),
                .start_half   (search_half),
                .n1           (search_counts[8*l +: 4]),
                .n2           (search_counts[8*l+4 +: 4]),
                .take         (take),
                .resc_req     (resc_req[l]),
                .resc_addr    (resc_addr),
                .resc_gnt     (resc_gnt[l]),
                .resc_valid   (resc_valid[l]),
                .resc_rdata   (resc_rdata[32*l +: 32]),
                .map_req      (map_req[l]),
                .map_we       (map_we),
                .map_addr     (map_addr),
                .map_wdata    (map_wdata),
                .map_ack      (map_ack[l]),
                .map_rdata    (map_rdata[32*l +: 32]),
                .map_written  (map_written[l]),
                .half_free    (layer_half_free[2*l +: 2]),
                .done         (done[l]),
                .res_nmatch   (res_nmatch[3*l +: 3]),
                .res_match    (res_match[68*l +: 68]),
                .res_overlap  (res_overlap[l]),
                .res_nun1     (res_nun1[3*l +: 3]),
                .res_un1      (res_un1[64*l +: 64]),
                .res_nun2     (res_nun2[3*l +: 3]),
                .res_un2      (res_un2[64*l +: 64]),
                .res_shift    (res_shift[4*l +: 4]),
                .res_offset   (res_offset[10*l +: 10]),
                .idle         (layer_idle[l])
            );
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Combiner
    //--------------------------------------------------------------------------

    wire combiner_idle;

    kdl_combiner #(.DETECTOR(DETECTOR)) u_combiner (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .cfg_tol         (cfg_tol),
        .res_done        (done),
        .res_nmatch      (res_nmatch),
        .res_match       (res_match),
        .res_overlap     (res_overlap),
        .res_nun1        (res_nun1),
        .res_un1         (res_un1),
        .res_nun2        (res_nun2),
        .res_un2         (res_un2),
        .res_shift       (res_shift),
        .res_offset      (res_offset),
        .event_time      (event_time),
        .take            (take),
        .out_valid       (out_valid),
        .out_data        (out_data),
        .out_ready       (out_ready),
        .resc_req        (resc_req),
        .resc_addr       (resc_addr),
        .resc_gnt        (resc_gnt),
        .resc_valid      (resc_valid),
        .resc_rdata      (resc_rdata),
        .cnt_resolved    (cnt_resolved),
        .cnt_class1      (cnt_class1),
        .cnt_class2      (cnt_class2),
        .cnt_class3      (cnt_class3),
        .cnt_no_position (cnt_no_position),
        .idle            (combiner_idle)
    );

    //--------------------------------------------------------------------------
    // Idle
    //--------------------------------------------------------------------------

    assign idle = merger_idle && gatherer_idle && !fill_done && (full == 2'b00)
               && !search_busy && (layer_idle == 3'b111) && combiner_idle;

endmodule
