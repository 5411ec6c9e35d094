//------------------------------------------------------------------------------
// kariba_dlr.v : delay-line anode hit reconstructor, top level
//------------------------------------------------------------------------------
module kariba_dlr #(
    parameter DEPTH = 6
) (
    input  wire        core_clk,
    input  wire        core_rst_n,

    input  wire [3:0]  lane_clk,
    input  wire [31:0] lane_data,
    input  wire [3:0]  lane_frame,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,

    input  wire        hclk,
    input  wire        hresetn,
    input  wire        hsel,
    input  wire [15:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire        hresp,
    output wire [31:0] hrdata,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [19:0] scan_in,
    output wire [19:0] scan_out
);

    // Chains are stitched after placement
    assign scan_out = 20'd0;

    //--------------------------------------------------------------------------
    // Core reset
    //--------------------------------------------------------------------------
    wire rst_n;

    kdl_reset_sync u_core_rst (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .test_mode   (test_mode),
        .rst_n       (rst_n)
    );

    //--------------------------------------------------------------------------
    // Configuration and counters
    //--------------------------------------------------------------------------
    wire [1:0]   cfg_enable;
    wire [15:0]  cfg_window;
    wire [15:0]  cfg_tol;
    wire [23:0]  cfg_shift;
    wire [59:0]  cfg_offset;
    wire [15:0]  cnt_lane;
    wire [21:0]  cnt_det;
    wire [1:0]   cnt_stall;
    wire [1:0]   det_idle;
    wire [1:0]   empty_det;
    wire [5:0]   map_req;
    wire         map_we;
    wire [7:0]   map_addr;
    wire [31:0]  map_wdata;
    wire [5:0]   map_ack;
    wire [191:0] map_rdata;
    wire [5:0]   map_written;
    wire         map_toggle;

    //--------------------------------------------------------------------------
    // Lane receivers
    //--------------------------------------------------------------------------
    wire [3:0]   lane_rst_n;
    wire [3:0]   pop;
    wire [3:0]   head_valid;
    wire [127:0] head_word;
    wire [3:0]   head_aged;
    wire [3:0]   quiet;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            kdl_reset_sync u_lane_rst (
                .clk         (lane_clk[lane]),
                .async_rst_n (core_rst_n),
                .test_mode   (test_mode),
                .rst_n       (lane_rst_n[lane])
            );

            kdl_lane_rx #(
                .DETECTOR (lane / 2),
                .LANE     (lane % 2)
            ) u_lane_rx (
                .lane_clk     (lane_clk[lane]),
                .lane_rst_n   (lane_rst_n[lane]),
                .lane_data    (lane_data[8*lane+7:8*lane]),
                .lane_frame   (lane_frame[lane]),
                .clk          (core_clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .pop          (pop[lane]),
                .head_valid   (head_valid[lane]),
                .head_word    (head_word[32*lane+31:32*lane]),
                .head_aged    (head_aged[lane]),
                .quiet        (quiet[lane]),
                .cnt_accepted (cnt_lane[4*lane]),
                .cnt_filtered (cnt_lane[4*lane+1]),
                .cnt_lost     (cnt_lane[4*lane+2]),
                .cnt_framing  (cnt_lane[4*lane+3])
            );
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Detectors
    //--------------------------------------------------------------------------
    wire [1:0]   event_valid;
    wire [127:0] event_data;
    wire [1:0]   event_ready;

    genvar det;
    generate
        for (det = 0; det < 2; det = det + 1) begin : g_detector
            kdl_detector #(
                .DETECTOR (det),
                .DEPTH    (DEPTH)
            ) u_detector (
                .clk               (core_clk),
                .rst_n             (rst_n),
                .scan_en           (scan_en),
                .test_mode         (test_mode),
                .cfg_enable        (cfg_enable[det]),
                .cfg_window        (cfg_window),
                .cfg_tol           (cfg_tol),
                .cfg_shift         (cfg_shift[12*det+11:12*det]),
                .cfg_offset        (cfg_offset[30*det+29:30*det]),
                .head_valid0       (head_valid[2*det]),
                .head_word0        (head_word[64*det+31:64*det]),
                .head_aged0        (head_aged[2*det]),
                .lane_quiet0       (quiet[2*det]),
                .pop0              (pop[2*det]),
                .head_valid1       (head_valid[2*det+1]),
                .head_word1        (head_word[64*det+63:64*det+32]),
                .head_aged1        (head_aged[2*det+1]),
                .lane_quiet1       (quiet[2*det+1]),
                .pop1              (pop[2*det+1]),
                .out_valid         (event_valid[det]),
                .out_data          (event_data[64*det+63:64*det]),
                .out_ready         (event_ready[det]),
                .map_req           (map_req[3*det+2:3*det]),
                .map_we            (map_we),
                .map_addr          (map_addr),
                .map_wdata         (map_wdata),
                .map_ack           (map_ack[3*det+2:3*det]),
                .map_rdata         (map_rdata[96*det+95:96*det]),
                .map_written       (map_written[3*det+2:3*det]),
                .cnt_ring_write    (cnt_det[11*det]),
                .cnt_discarded     (cnt_det[11*det+1]),
                .cnt_mcp_hit       (cnt_det[11*det+2]),
                .cnt_mcp_dropped   (cnt_det[11*det+3]),
                .cnt_mcp_expired   (cnt_det[11*det+4]),
                .cnt_cand_overflow (cnt_det[11*det+5]),
                .cnt_resolved      (cnt_det[11*det+6]),
                .cnt_class1        (cnt_det[11*det+7]),
                .cnt_class2        (cnt_det[11*det+8]),
                .cnt_class3        (cnt_det[11*det+9]),
                .cnt_no_position   (cnt_det[11*det+10]),
                .cnt_stall_pass    (cnt_stall[det]),
                .idle              (det_idle[det])
            );
        end
    endgenerate

    //--------------------------------------------------------------------------
    // Stream output
    //--------------------------------------------------------------------------
    kdl_out_arbiter u_out_arbiter (
        .clk           (core_clk),
        .rst_n         (rst_n),
        .in_valid      (event_valid),
        .in_data       (event_data),
        .in_ready      (event_ready),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tready (m_axis_tready),
        .empty_det     (empty_det)
    );

    //--------------------------------------------------------------------------
    // Register access
    //--------------------------------------------------------------------------
    wire        req;
    wire [11:0] req_addr;
    wire        req_write;
    wire [31:0] req_wdata;
    wire        ack;
    wire        ack_error;
    wire [31:0] ack_rdata;

    kdl_ahb u_ahb (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .test_mode  (test_mode),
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
        .core_rst_n (rst_n),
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
        .DEPTH (DEPTH)
    ) u_regs (
        .clk        (core_clk),
        .rst_n      (rst_n),
        .hresetn    (hresetn),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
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
        .cnt_lane   (cnt_lane),
        .cnt_det    (cnt_det),
        .cnt_stall  (cnt_stall),
        .map_req    (map_req),
        .map_we     (map_we),
        .map_addr   (map_addr),
        .map_wdata  (map_wdata),
        .map_ack    (map_ack),
        .map_rdata  (map_rdata),
        .map_written (map_written),
        .map_toggle  (map_toggle)
    );

endmodule
