//------------------------------------------------------------------------------
// xcheck_tb.sv : no unknown control outputs after reset
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb #(parameter real CORE_PERIOD_NS = 10.0);

  //----------------------------------------------------------------------------
  // Settings
  //----------------------------------------------------------------------------
  localparam real CORE_HALF   = CORE_PERIOD_NS / 2.0;
  localparam real LANE_HALF   = CORE_PERIOD_NS / 2.0;
  localparam real AHB_HALF    = 10.0;
  localparam int  RESET_EDGES = 8;
  localparam int  RUN_EDGES   = 200;
  localparam int  MAX_REPORTS = 10;

  //----------------------------------------------------------------------------
  // Device
  //----------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic [3:0]  lane_clk = 4'b0000;
  logic        hclk = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic [31:0] lane_data;
  logic [3:0]  lane_frame;
  logic        m_axis_tready;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [19:0] scan_out;

  kariba_dlr dut (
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
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  // Lane clocks are offset from the core clock and from one another, so that
  // no crossing sees aligned edges.
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AHB_HALF) hclk = ~hclk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      #(1.3 + 2.1 * lane);
      forever #(LANE_HALF) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------
  bit core_checked = 1'b0;
  bit ahb_checked = 1'b0;
  int failures = 0;
  int core_samples = 0;
  int valid_samples = 0;
  int ahb_samples = 0;
  int reads_done = 0;
  string phase = "start";

  function automatic void report(string what);
    failures++;
    if (failures <= MAX_REPORTS)
      $display("%10.2f ns  %s: %s", $realtime, phase, what);
  endfunction

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(m_axis_tvalid))
        report("m_axis_tvalid is unknown");
      else if (m_axis_tvalid) valid_samples++;
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
        report($sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", m_axis_tdata));
      if ($isunknown(scan_out))
        report($sformatf("scan_out is %b", scan_out));
    end
  end

  always @(negedge hclk) begin
    if (ahb_checked) begin
      ahb_samples++;
      if ($isunknown(hreadyout)) report("hreadyout is unknown");
      if ($isunknown(hresp)) report("hresp is unknown");
    end
  end

  //----------------------------------------------------------------------------
  // Stimulus
  //----------------------------------------------------------------------------
  task automatic idle_inputs;
    lane_data     = 32'd0;
    lane_frame    = 4'd0;
    m_axis_tready = 1'b1;
    hsel          = 1'b0;
    haddr         = 16'd0;
    htrans        = 2'd0;
    hwrite        = 1'b0;
    hsize         = 3'd2;
    hwdata        = 32'd0;
    hready        = 1'b1;
    scan_in       = '0;
  endtask

  task automatic core_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic ahb_edges(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Single read, address phase then data phase until hreadyout
  task automatic ahb_read(logic [15:0] address);
    @(posedge hclk);
    #1;
    hsel   = 1'b1;
    haddr  = address;
    htrans = 2'd2;
    hwrite = 1'b0;
    @(posedge hclk);
    #1;
    hsel   = 1'b0;
    htrans = 2'd0;
    for (int wait_edges = 0; wait_edges < 64; wait_edges++) begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        reads_done++;
        break;
      end
    end
  endtask

  task automatic traffic;
    ahb_read(16'h0000);
    ahb_read(16'h0008);
    for (int edge_count = 0; edge_count < RUN_EDGES; edge_count++) begin
      @(posedge core_clk);
      #1;
      m_axis_tready = edge_count[2];
    end
    m_axis_tready = 1'b1;
  endtask

  //----------------------------------------------------------------------------
  // Run
  //----------------------------------------------------------------------------
  initial begin
    scan_en   = 1'b0;
    test_mode = 1'b0;

    // both resets, inputs unknown for the first half of reset
    phase = "both resets";
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    core_edges(RESET_EDGES / 2);
    idle_inputs();
    core_edges(RESET_EDGES / 2);
    ahb_edges(RESET_EDGES);
    #1;
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    core_checked = 1'b1;
    ahb_checked  = 1'b1;
    traffic();

    // core reset alone
    // an access while the core is held must end, with ERROR
    phase = "core reset";
    core_rst_n = 1'b0;
    ahb_read(16'h0000);
    core_edges(RESET_EDGES);
    #1;
    core_rst_n = 1'b1;
    traffic();

    // AHB reset alone
    phase = "AHB reset";
    hresetn = 1'b0;
    ahb_edges(RESET_EDGES);
    #1;
    hresetn = 1'b1;
    traffic();

    $display("checked %0d core_clk samples (%0d with m_axis_tvalid) and %0d hclk samples, %0d of 7 reads completed",
             core_samples, valid_samples, ahb_samples, reads_done);
    if (reads_done != 7) report("an AHB read never completed");
    if (failures == 0)
      $display("xcheck: PASS, no unknown control output after reset");
    else
      $fatal(1, "xcheck: FAIL, %0d unknown samples", failures);
    $finish;
  end

endmodule
