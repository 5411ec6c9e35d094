//------------------------------------------------------------------------------
// kariba_dlr_extra_tb.sv : directed rescue tests at the block's ports
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module kariba_dlr_extra_tb;
  import kdl_model_pkg::*;

  //----------------------------------------------------------------------------
  // Register map and map contents
  //----------------------------------------------------------------------------
  localparam logic [15:0] REG_CTRL     = 16'h0004;
  localparam logic [15:0] REG_COMBINE  = 16'h0010;
  localparam logic [15:0] REG_PARAM    = 16'h0014;
  localparam logic [15:0] REG_LAYER    = 16'h0020;
  localparam logic [15:0] REG_DETECTOR = 16'h0200;
  localparam logic [15:0] REG_MAP      = 16'h1000;

  localparam int CLASS2_OFFSET = 16'h20;
  localparam int CLASS3_OFFSET = 16'h24;

  localparam int TOL_VALUE = 16'h0100;

  // Every map word k holds S = SUM_BASE + SUM_STEP * (k - 128) and T = WINDOW_T,
  // so a rescue read one address off misses by SUM_STEP against T.
  localparam int SUM_BASE = 32000;
  localparam int SUM_STEP = 16;
  localparam int WINDOW_T = 12;

  //----------------------------------------------------------------------------
  // Ports
  //----------------------------------------------------------------------------
  logic        core_clk;
  logic        core_rst_n;
  logic [3:0]  lane_clk;
  logic [31:0] lane_data;
  logic [3:0]  lane_frame;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready;
  logic        hclk;
  logic        hresetn;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  logic [7:0]  lane_byte [4];
  logic        lane_frame_bit [4];
  logic        lane_clock_bit [4];

  assign lane_data  = {lane_byte[3], lane_byte[2], lane_byte[1], lane_byte[0]};
  assign lane_frame = {lane_frame_bit[3], lane_frame_bit[2], lane_frame_bit[1], lane_frame_bit[0]};
  assign lane_clk   = {lane_clock_bit[3], lane_clock_bit[2], lane_clock_bit[1], lane_clock_bit[0]};

  // hready follows hreadyout in this slave's data phase
  logic data_phase_owner = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_phase_owner <= 0;
    else if (hready)
      data_phase_owner <= hsel === 1'b1 && htrans[1] === 1'b1;
  end

  assign hready = data_phase_owner ? hreadyout : 1'b1;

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
  // Bench state
  //----------------------------------------------------------------------------
  real       period_ns;
  string     test_name;
  int        checks   = 0;
  int        failures = 0;
  bit        started  = 0;

  bit [31:0] lane_words [4][$];
  bit [31:0] layer_register [6];

  kdl_detector_model models [2];
  longint            arrivals [2];
  bit [63:0]         expected [2][$];
  bit [63:0]         received [2][$];
  int                expected_class [2][4];

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  initial begin
    core_clk = 0;
    wait (started);
    #1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 0;
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  //----------------------------------------------------------------------------
  // Lanes
  //----------------------------------------------------------------------------
  // A word takes two lane cycles, frame (1, 1) then (0, 0), with each byte
  // centred between the edges. An empty queue sends empty slots.
  task automatic drive_lane(int lane);
    realtime   next_edge;
    bit [31:0] word;
    bit        second;

    lane_clock_bit[lane] = 0;
    lane_frame_bit[lane] = 0;
    lane_byte[lane]      = 0;
    next_edge = 20.0 + 1.3 + 3.1 * lane;
    second    = 0;

    forever begin
      bit [7:0] rise_byte;
      bit [7:0] fall_byte;
      bit       frame;

      if (!second && lane_words[lane].size() > 0) begin
        word   = lane_words[lane].pop_front();
        second = 1;
        frame  = 1;
        rise_byte = word[31:24];
        fall_byte = word[23:16];
      end else if (second) begin
        second = 0;
        frame  = 0;
        rise_byte = word[15:8];
        fall_byte = word[7:0];
      end else begin
        frame  = 0;
        rise_byte = 0;
        fall_byte = 0;
      end

      #(next_edge - period_ns / 4.0 - $realtime);
      lane_byte[lane]      = rise_byte;
      lane_frame_bit[lane] = frame;
      #(period_ns / 4.0);
      lane_clock_bit[lane] = 1;
      #(period_ns / 4.0);
      lane_byte[lane]      = fall_byte;
      #(period_ns / 4.0);
      lane_clock_bit[lane] = 0;
      next_edge += period_ns;
    end
  endtask

  initial begin
    wait (started);
    fork
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
      drive_lane(3);
    join_none
  end

  //----------------------------------------------------------------------------
  // Stream sink
  //----------------------------------------------------------------------------
  always @(negedge core_clk) begin
    m_axis_tready = 1;
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1)
      received[m_axis_tdata[63]].push_back(m_axis_tdata);
  end

  //----------------------------------------------------------------------------
  // AHB-Lite master
  //----------------------------------------------------------------------------
  // Inputs change 1 ns after a rising edge of hclk, outputs are sampled at
  // the falling edge.
  task automatic ahb_access(bit write, logic [15:0] address, logic [31:0] data_in,
                            output logic [31:0] data_out, output bit error);
    bit ready;
    @(posedge hclk);
    #1;
    hsel   = 1;
    haddr  = address;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;

    // address phase
    do begin
      @(negedge hclk);
      ready = hready;
      @(posedge hclk);
    end while (!ready);
    #1;
    hsel   = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data_in;

    // data phase
    do begin
      @(negedge hclk);
      ready    = hready;
      error    = hresp;
      data_out = hrdata;
      @(posedge hclk);
    end while (!ready);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1, address, data, unused, error);
    check(!error, $sformatf("write %h = %h answered ERROR", address, data));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 0, data, error);
    check(!error, $sformatf("read %h answered ERROR", address));
  endtask

  //----------------------------------------------------------------------------
  // Map and layer settings
  //----------------------------------------------------------------------------
  function automatic bit [31:0] map_word(int address);
    int sum;
    sum = SUM_BASE + SUM_STEP * (address - 128);
    return {sum[16:0], 15'(WINDOW_T)};
  endfunction

  function automatic int layer_address(int table_layer, int difference);
    return map_address(difference, layer_shift(layer_register[table_layer]),
                       layer_offset(layer_register[table_layer]));
  endfunction

  task automatic set_layer(int table_layer, int shift, int offset);
    bit [9:0] offset_bits;
    offset_bits = offset[9:0];
    layer_register[table_layer] = {6'd0, offset_bits, 12'd0, 4'(shift)};
    write_register(REG_LAYER + 16'(4 * table_layer), layer_register[table_layer]);
    models[table_layer / 3].config_now.shift[table_layer % 3]  = shift;
    models[table_layer / 3].config_now.offset[table_layer % 3] = offset;
  endtask

  //----------------------------------------------------------------------------
  // Start-up
  //----------------------------------------------------------------------------
  task automatic start_up();
    logic [31:0] value;

    core_rst_n = 1;
    hresetn    = 1;
    hsel       = 0;
    htrans     = 2'b00;
    hwrite     = 0;
    hsize      = 3'd2;
    haddr      = 0;
    hwdata     = 0;
    #10;
    core_rst_n = 0;
    hresetn    = 0;
    #200;
    @(negedge core_clk);
    core_rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    repeat (4) @(posedge hclk);

    read_register(REG_PARAM, value);
    check(value[3:0] >= 6 && value[3:0] <= 8, $sformatf("PARAM reads %h", value));
    for (int detector = 0; detector < 2; detector++) begin
      models[detector] = new(detector);
      models[detector].config_now.depth     = value[3:0];
      models[detector].config_now.tolerance = TOL_VALUE;
      for (int layer = 0; layer < 3; layer++)
        for (int address = 0; address < 256; address++)
          models[detector].config_now.map[layer][address] = map_word(address);
    end

    write_register(REG_COMBINE, TOL_VALUE);
    for (int table_layer = 0; table_layer < 6; table_layer++)
      set_layer(table_layer, 8, 128);
    for (int table_layer = 0; table_layer < 6; table_layer++)
      for (int address = 0; address < 256; address++)
        write_register(REG_MAP + 16'(table_layer * 16'h400 + address * 4), map_word(address));
    write_register(REG_CTRL, 32'h3);
  endtask

  //----------------------------------------------------------------------------
  // Rescue event
  //----------------------------------------------------------------------------
  // u1 is lost, v and w match once each and u2 is the lone candidate of u.
  // The only combination is (v, w), which predicts u' = v - w, and the rescue
  // reads u's map at addr(u'). With decoy clear, u2 is placed on that word's
  // sum, so the event is rescued (class 3). With decoy set, u2 is placed on
  // the sum of the word that a SHIFT one higher would address, which lies
  // SUM_STEP times the address step away, so the event stays class 2.
  longint next_t0 = 64'h10_0000;

  task automatic rescue_event(int detector, int difference_v, int difference_w, bit decoy);
    int        difference[3];
    int        relative[6];
    int        address_u;
    int        decoy_address;
    int        sum_u;
    int        x;
    int        y;
    int        klass;
    longint    t0;
    bit [31:0] word;
    int        first_lane;

    difference[1] = difference_v;
    difference[2] = difference_w;
    difference[0] = difference_v - difference_w;
    for (int layer = 1; layer < 3; layer++) begin
      int sum;
      sum = map_sum(map_word(layer_address(3 * detector + layer, difference[layer])));
      relative[2 * layer]     = (sum + difference[layer]) / 2;
      relative[2 * layer + 1] = (sum - difference[layer]) / 2;
    end

    address_u = layer_address(3 * detector, difference[0]);
    decoy_address = map_address(difference[0], layer_shift(layer_register[3 * detector]) | 1,
                                layer_offset(layer_register[3 * detector]));
    if (decoy && layer_shift(layer_register[3 * detector]) % 2 == 0)
      sum_u = map_sum(map_word(decoy_address));
    else
      sum_u = map_sum(map_word(address_u));
    relative[0] = 0;
    relative[1] = (sum_u - difference[0]) / 2;
    check(address_u != decoy_address || layer_shift(layer_register[3 * detector]) % 2 == 1,
          $sformatf("bench: u' = %0d gives no address step", difference[0]));

    klass = decoy ? CLASS_TWO : CLASS_RESCUED;
    expected_class[detector][klass]++;
    kdl_detector_model::position(PAIR_VW, difference[1], difference[2], x, y);
    t0 = next_t0;
    next_t0 += 64'h2_0000;
    expected[detector].push_back({detector[0], klass[1:0], 1'b0, PAIR_VW[1:0], x[15:0], y[15:0],
                                  t0[25:0]});

    // MCP first, then the ends in time order on their lanes
    first_lane = 2 * detector;
    word = hit_word(8 * detector, t0[25:0]);
    lane_words[first_lane].push_back(word);
    models[detector].add(0, word, t0, arrivals[detector]++, 0);
    #(4 * period_ns);
    for (int lane = first_lane; lane < first_lane + 2; lane++) begin
      int ends[$];
      for (int end_index = (lane == first_lane ? 1 : 3); end_index < (lane == first_lane ? 3 : 6);
           end_index++)
        ends.push_back(end_index);
      ends.sort() with (relative[item]);
      foreach (ends[k]) begin
        word = hit_word(8 * detector + ends[k] + 1, 26'(t0 + relative[ends[k]]));
        lane_words[lane].push_back(word);
        models[detector].add(lane - first_lane, word, t0 + relative[ends[k]], arrivals[detector]++, 0);
      end
    end
    #3000;
  endtask

  //----------------------------------------------------------------------------
  // Checks at the end of a test
  //----------------------------------------------------------------------------
  task automatic compare_stream();
    logic [31:0] count;

    for (int detector = 0; detector < 2; detector++) begin
      models[detector].predict();
      check(received[detector].size() == expected[detector].size(),
            $sformatf("detector %0d sent %0d words, expected %0d", detector,
                      received[detector].size(), expected[detector].size()));
      check(models[detector].events.size() == expected[detector].size(),
            $sformatf("bench: model has %0d events on detector %0d, expected %0d",
                      models[detector].events.size(), detector, expected[detector].size()));
      for (int k = 0; k < expected[detector].size(); k++) begin
        if (k < models[detector].events.size())
          check(models[detector].events[k].word == expected[detector][k],
                $sformatf("bench: model word %h, directed %h", models[detector].events[k].word,
                          expected[detector][k]));
        if (k < received[detector].size())
          check(received[detector][k] == expected[detector][k],
                $sformatf("detector %0d word %0d is %h (class %0d), expected %h (class %0d)",
                          detector, k, received[detector][k], received[detector][k][62:61],
                          expected[detector][k], expected[detector][k][62:61]));
      end

      $display("detector %0d: %0d words, %0d of class 2 and %0d of class 3 expected", detector,
               received[detector].size(), expected_class[detector][CLASS_TWO],
               expected_class[detector][CLASS_RESCUED]);
      read_register(REG_DETECTOR + 16'(detector * 16'h40 + CLASS2_OFFSET), count);
      check(count == expected_class[detector][CLASS_TWO],
            $sformatf("detector %0d CLASS2 reads %0d, expected %0d", detector, count,
                      expected_class[detector][CLASS_TWO]));
      read_register(REG_DETECTOR + 16'(detector * 16'h40 + CLASS3_OFFSET), count);
      check(count == expected_class[detector][CLASS_RESCUED],
            $sformatf("detector %0d CLASS3 reads %0d, expected %0d", detector, count,
                      expected_class[detector][CLASS_RESCUED]));
    end
  endtask

  //----------------------------------------------------------------------------
  // Tests
  //----------------------------------------------------------------------------
  // Rescues whose third layer is u, with u's SHIFT even (8, then 6), so that
  // its bit 0 moves the rescue address. Predictions of both signs.
  task automatic test_rescue();
    start_up();

    for (int detector = 1; detector >= 0; detector--) begin
      rescue_event(detector, 6000, -2000, 0);
      rescue_event(detector, 6000, -2000, 1);
      rescue_event(detector, -3000, 5200, 0);
      rescue_event(detector, -3000, 5200, 1);
    end

    set_layer(0, 6, 128);
    set_layer(3, 6, 128);
    for (int detector = 1; detector >= 0; detector--) begin
      rescue_event(detector, 2200, -1800, 0);
      rescue_event(detector, 2200, -1800, 1);
      rescue_event(detector, -1500, 1700, 0);
      rescue_event(detector, -1500, 1700, 1);
    end

    #2000;
    compare_stream();
  endtask

  //----------------------------------------------------------------------------
  // Run
  //----------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "rescue";
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;
    m_axis_tready = 1;
    started       = 1;

    case (test_name)
      "rescue": test_rescue();
      default:  check(0, {"unknown test ", test_name});
    endcase
    end_run();
  end

  initial begin
    wait (started);
    #1ms;
    check(0, "watchdog: the run did not finish");
    end_run();
  end

  function automatic void end_run();
    $display("test %s: %0d checks, %0d failed", test_name, checks, failures);
    if (failures > 0) begin
      $display("BENCH FAIL %0d of %0d checks failed", failures, checks);
      $error("%0d of %0d checks failed", failures, checks);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

endmodule
