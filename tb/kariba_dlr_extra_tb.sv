//------------------------------------------------------------------------------
// kariba_dlr_extra_tb.sv : directed tests of the top at its ports
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module kariba_dlr_extra_tb;
  import kdl_model_pkg::*;

  //----------------------------------------------------------------------------
  // Register map and map contents
  //----------------------------------------------------------------------------
  localparam logic [15:0] REG_CTRL     = 16'h0004;
  localparam logic [15:0] REG_WINDOW   = 16'h000C;
  localparam logic [15:0] REG_COMBINE  = 16'h0010;
  localparam logic [15:0] REG_PARAM    = 16'h0014;
  localparam logic [15:0] REG_LAYER    = 16'h0020;
  localparam logic [15:0] REG_LANE     = 16'h0100;
  localparam logic [15:0] REG_DETECTOR = 16'h0200;
  localparam logic [15:0] REG_MAP      = 16'h1000;

  localparam int ACCEPTED_OFFSET    = 16'h00;
  localparam int LOST_OFFSET        = 16'h08;
  localparam int RING_WRITES_OFFSET = 16'h00;
  localparam int MCP_HITS_OFFSET    = 16'h08;
  localparam int DROPPED_OFFSET     = 16'h0C;
  localparam int EXPIRED_OFFSET     = 16'h10;
  localparam int OVERFLOW_OFFSET    = 16'h14;
  localparam int RESOLVED_OFFSET    = 16'h18;
  localparam int CLASS1_OFFSET      = 16'h1C;
  localparam int CLASS2_OFFSET      = 16'h20;
  localparam int CLASS3_OFFSET      = 16'h24;
  localparam int NO_POSITION_OFFSET = 16'h28;

  localparam int TOL_VALUE = 16'h0100;

  // Every map word k holds S = SUM_BASE + SUM_STEP * (k - 128) and T = WINDOW_T,
  // so a rescue read one address off misses by SUM_STEP against T.
  localparam int SUM_BASE = 32000;
  localparam int SUM_STEP = 16;
  localparam int WINDOW_T = 12;

  // The lag test's maps keep every sum below WINDOW, so that both ends of a
  // particle lie in its window at any position.
  localparam int LAG_SUM_BASE  = 30000;
  localparam int LAG_SUM_STEP  = 4;
  localparam int LAG_WINDOW_T  = 12;

  // Lag test traffic, times in TDC bins of 12.5 ns / 4096
  localparam int     LAG_EVENTS  = 120;
  localparam int     LAG_LEAD    = 25;
  localparam longint WINDOW_BINS = 64'h8000;
  localparam longint BURST_STEP  = 328;
  localparam real    BINS_PER_NS = 4096.0 / 12.5;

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
  int        watchdog_us;

  // A lane word waits in its queue until its ready time. period marks the
  // first word of an event period, for the lag measurement.
  typedef struct {
    bit [31:0] word;
    realtime   ready_at;
    int        period;
  } lane_item;

  lane_item  lane_words [4][$];
  bit [31:0] layer_register [6];
  bit        lag_maps = 0;

  // Directed maps: every word holds S 0x1FFFF and T 0, which no sum reaches,
  // except the words set for a test, keyed by 256 * layer + address.
  bit        directed_maps = 0;
  bit [31:0] directed_words [int];

  // lane slot record
  bit        lane_busy [4];
  int        idle_slots [4];
  realtime   period_sent [4][LAG_EVENTS];
  bit        period_seen [4][LAG_EVENTS];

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
  // centred between the edges. A word starts in the first free lane cycle at
  // or after its ready time, and an empty queue sends empty slots.
  task automatic drive_lane(int lane);
    realtime   next_edge;
    bit [31:0] word;
    bit        second;

    lane_clock_bit[lane] = 0;
    lane_frame_bit[lane] = 0;
    lane_byte[lane]      = 0;
    next_edge = 20.0 + 1.3 + 3.1 * lane;
    second    = 0;
    lane_busy[lane]  = 0;
    idle_slots[lane] = 0;

    forever begin
      bit [7:0] rise_byte;
      bit [7:0] fall_byte;
      bit       frame;

      if (!second && lane_words[lane].size() > 0 && lane_words[lane][0].ready_at <= $realtime) begin
        lane_item item;
        item   = lane_words[lane].pop_front();
        word   = item.word;
        second = 1;
        if (item.period >= 0) begin
          period_sent[lane][item.period] = $realtime;
          period_seen[lane][item.period] = 1;
        end
        lane_busy[lane] = 1;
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
        if (lane_busy[lane] && lane_words[lane].size() > 0)
          idle_slots[lane]++;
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
  // stream_hold holds m_axis_tready low.
  bit stream_hold = 0;

  always @(negedge core_clk) begin
    m_axis_tready = !stream_hold;
    if (core_rst_n === 1'b1 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
      received[m_axis_tdata[63]].push_back(m_axis_tdata);
  end

  function automatic void queue_word(int lane, bit [31:0] word, realtime ready_at = 0.0,
                                     int period = -1);
    lane_item item;
    item.word     = word;
    item.ready_at = ready_at;
    item.period   = period;
    lane_words[lane].push_back(item);
  endfunction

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
  function automatic bit [31:0] map_word(int address, int layer = 0);
    int sum;
    if (directed_maps)
      return directed_words.exists(256 * layer + address) ? directed_words[256 * layer + address]
                                                          : {17'h1FFFF, 15'd0};
    if (lag_maps) begin
      sum = LAG_SUM_BASE + LAG_SUM_STEP * (address - 128);
      return {sum[16:0], 15'(LAG_WINDOW_T)};
    end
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
  // Map words first_word to last_word of table layers 0 to map_layers - 1
  // are loaded. The model holds every word, so a test that loads fewer must
  // address only loaded words.
  task automatic start_up(int map_layers = 6, int first_word = 0, int last_word = 255,
                          logic [31:0] control = 32'h3);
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
          models[detector].config_now.map[layer][address] = map_word(address, layer);
    end

    write_register(REG_COMBINE, TOL_VALUE);
    for (int table_layer = 0; table_layer < 6; table_layer++)
      set_layer(table_layer, 8, 128);
    for (int table_layer = 0; table_layer < map_layers; table_layer++)
      for (int address = first_word; address <= last_word; address++)
        write_register(REG_MAP + 16'(table_layer * 16'h400 + address * 4), map_word(address, table_layer % 3));
    write_register(REG_CTRL, control);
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
    queue_word(first_lane, word);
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
        queue_word(lane, word);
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
  // Lane lag at full lane load
  //----------------------------------------------------------------------------
  // Each detector carries MCP, u1, v1 and w1 on its first lane and u2, v2 and
  // w2 on its second. An event period of 50 core cycles holds one or two
  // particles, up to three strays in the first MCP hit's window and then
  // words past the window, so that every lane carries exactly 25 words in it.
  //
  // Both lanes are full from a lead-in of stray words onward, so the burst of
  // L strays on the first lane ahead of the first event keeps that lane L
  // slots behind the second for the whole run. Ahead of idle lanes, a burst
  // that ends 100 ns before the first MCP hit mostly drains before the event
  // and leaves no lasting lag. With swap the lanes change places, so the
  // second lane carries the MCP hits and lags.
  typedef struct {
    longint at;
    int     channel;
    int     period;
  } lag_hit;

  lag_hit      period_hits [2][$];
  int unsigned random_state;
  int          lag_words;
  int          lag_seed;
  bit          lag_rate;
  bit          lag_counted;
  bit          lag_swap;
  int          lag_resolved;
  int          words_offered [2];
  int          mcp_offered [2];

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void place_hit(int lane, longint at, int channel);
    lag_hit hit;
    int     index;
    lane        = lane ^ int'(lag_swap);
    hit.at      = at;
    hit.channel = channel;
    hit.period  = -1;
    index = period_hits[lane].size();
    while (index > 0 && period_hits[lane][index - 1].at > at)
      index--;
    period_hits[lane].insert(index, hit);
  endfunction

  // u - v + w = 0, and each layer's sum lies within T of its map word with
  // s = 2 mod 4, so that both end times are odd and never equal an MCP time.
  // One particle in four loses one end.
  function automatic void lag_particle(int detector, longint t0);
    int difference[3];
    int lost;

    do begin
      difference[0] = 4 * random_range(-5000, 5000);
      difference[1] = 4 * random_range(-5000, 5000);
      difference[2] = difference[1] - difference[0];
    end while (difference[2] > 28000 || difference[2] < -28000);
    lost = random_range(0, 3) == 0 ? random_range(0, 5) : -1;

    place_hit(0, t0, 0);
    for (int layer = 0; layer < 3; layer++) begin
      int sum;
      sum = map_sum(map_word(layer_address(3 * detector + layer, difference[layer])))
          + 4 * random_range(-3, 2) + 2;
      if (2 * layer != lost)
        place_hit(0, t0 + (sum + difference[layer]) / 2, 2 * layer + 1);
      if (2 * layer + 1 != lost)
        place_hit(1, t0 + (sum - difference[layer]) / 2, 2 * layer + 2);
    end
  endfunction

  function automatic void lag_period(int detector, longint t0, longint next_t0);
    longint window_end;
    int     strays;

    period_hits[0].delete();
    period_hits[1].delete();
    lag_particle(detector, t0);
    window_end = t0 + WINDOW_BINS;
    if (random_range(0, 1) == 1) begin
      longint second_t0;
      second_t0 = t0 + 2 * random_range(1000, 16000);
      lag_particle(detector, second_t0);
      window_end = second_t0 + WINDOW_BINS;
    end
    strays = random_range(0, 3);
    for (int k = 0; k < strays; k++) begin
      int channel;
      channel = random_range(1, 6);
      place_hit((channel - 1) % 2, t0 + 2 * random_range(0, 16383) + 1, channel);
    end

    // words past the window, spread up to the next event
    for (int lane = 0; lane < 2; lane++) begin
      int count;
      count = 25 - period_hits[lane ^ int'(lag_swap)].size();
      for (int k = 0; k < count; k++)
        place_hit(lane, (window_end + (next_t0 - window_end) * (k + 1) / (count + 1)) | 1,
                  2 * (k % 3) + lane + 1);
    end
  endfunction

  // Every lane word of a detector is queued with its ready time and added
  // to the model. The backlog is the least delay, common to both lanes, at
  // which no event word of either lane is late for its slot, plus one slot.
  task automatic lag_traffic(int detector, longint first_t0, realtime first_release,
                             real slot_ns, real event_ns, int events);
    lag_hit  plan [2][$];
    longint  period_bins;
    real     backlog_ns;
    realtime lead_release;
    longint  lead_base;
    longint  burst_first;

    period_bins = longint'(event_ns * BINS_PER_NS) & ~longint'(1);
    backlog_ns  = 0.0;
    for (int k = 0; k < events; k++) begin
      longint t0;
      t0 = first_t0 + k * period_bins;
      lag_period(detector, t0, t0 + period_bins);
      for (int lane = 0; lane < 2; lane++)
        for (int index = 0; index < period_hits[lane].size(); index++) begin
          lag_hit hit;
          real    late_ns;
          hit = period_hits[lane][index];
          if (index == 0)
            hit.period = k;
          late_ns = real'(hit.at - t0) / BINS_PER_NS - slot_ns * index;
          if (late_ns > backlog_ns)
            backlog_ns = late_ns;
          plan[lane].push_back(hit);
        end
    end
    backlog_ns += slot_ns;

    // lead-in on both lanes, then the burst on the first
    lead_release = first_release + backlog_ns - slot_ns * LAG_LEAD - period_ns;
    lead_base    = first_t0 + (longint'((lead_release - first_release) * BINS_PER_NS) & ~longint'(1));
    burst_first  = first_t0 - WINDOW_BINS - 1 - BURST_STEP * (lag_words - 1);
    check(lead_release > $realtime && lead_base + 2 * LAG_LEAD < burst_first,
          $sformatf("bench: detector %0d lead-in does not fit ahead of the burst", detector));
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < LAG_LEAD; k++)
        plan[lane].push_front('{lead_base + 2 * (LAG_LEAD - 1 - k) + 1, 2 * (k % 3) + lane + 1, -1});
    end
    for (int k = 0; k < lag_words; k++)
      plan[int'(lag_swap)].insert(LAG_LEAD + k, '{burst_first + BURST_STEP * k, 2 * (k % 3) + 1, -1});

    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < plan[lane].size(); index++) begin
        bit [31:0] word;
        word = hit_word(8 * detector + plan[lane][index].channel, plan[lane][index].at[25:0]);
        queue_word(2 * detector + lane, word,
                   first_release + real'(plan[lane][index].at - first_t0) / BINS_PER_NS,
                   plan[lane][index].period);
        models[detector].add(lane, word, plan[lane][index].at, arrivals[detector]++, 0);
        words_offered[detector]++;
        if (plan[lane][index].channel == 0)
          mcp_offered[detector]++;
      end
    $display("detector %0d: %0d events, %0d MCP hits, second lane's slots %0.0f ns behind each event",
             detector, events, mcp_offered[detector], backlog_ns);
  endtask

  task automatic wait_stream_quiet(realtime quiet_ns);
    int count;
    do begin
      count = received[0].size() + received[1].size();
      #(quiet_ns);
    end while (received[0].size() + received[1].size() != count);
  endtask

  function automatic logic [15:0] detector_register(int detector, int offset);
    return REG_DETECTOR + 16'(detector * 16'h40 + offset);
  endfunction

  // Lane slots as driven: the lag of the MCP lane in slots at each event's
  // first word, and slots left empty while words were waiting
  function automatic void check_lanes(int detector, real slot_ns, int events);
    real sum;
    int  count;
    real lag;
    sum   = 0.0;
    count = 0;
    for (int k = 0; k < events; k++)
      if (period_seen[2 * detector][k] && period_seen[2 * detector + 1][k]) begin
        sum += (period_sent[2 * detector + int'(lag_swap)][k] - period_sent[2 * detector + 1 - int'(lag_swap)][k]) / slot_ns;
        count++;
      end
    lag = count > 0 ? sum / count : -1.0;
    $display("detector %0d: MCP lane %0.2f slots behind the other, %0d and %0d empty slots",
             detector, lag, idle_slots[2 * detector], idle_slots[2 * detector + 1]);
    check(count == events && lag > lag_words - 0.5 && lag < lag_words + 0.5,
          $sformatf("bench: detector %0d lanes %0.2f slots apart, %0d intended", detector, lag,
                    lag_words));
    check(idle_slots[2 * detector] == 0 && idle_slots[2 * detector + 1] == 0,
          $sformatf("bench: detector %0d lanes not full", detector));
  endfunction

  // Every MCP hit is resolved, each word as the model predicts, and the
  // counters balance with nothing dropped or expired. With lag_rate set, MCP
  // hits may be dropped or expire: every word must still be a predicted one,
  // every MCP hit is resolved or counted, and each detector resolves at least
  // 2.0 M MCP hits/s. With lag_counted set the rate is not held, for lags
  // beyond the rated throughput. With resolved=N the two detectors together
  // must resolve at least N MCP hits.
  localparam real MIN_RATE_KHZ = 2000.0;

  task automatic check_lag_results(int detector, output int dropped, output int expired,
                                   output int hits, output int resolved);
    kdl_event    events[$];
    logic [31:0] counter [12];
    logic [31:0] accepted;
    logic [31:0] accepted_second;
    logic [31:0] lost;
    int          next;
    int          missing;
    int          wrong;
    int          unknown;
    int          shown;
    int          emitted;
    int          classes[4];
    int          no_position;
    int          overflow;

    models[detector].predict();
    events  = models[detector].events;
    next    = 0;
    missing = 0;
    wrong   = 0;
    unknown = 0;
    shown   = 0;
    for (int k = 0; k < received[detector].size(); k++) begin
      bit [63:0] word;
      int        found;
      word  = received[detector][k];
      found = -1;
      for (int index = next; index < events.size() && found < 0; index++)
        if (events[index].emits && events[index].mcp_time == word[25:0])
          found = index;
      if (found < 0) begin
        unknown++;
        if (shown++ < 5)
          $display("detector %0d word %h fits no predicted event", detector, word);
        continue;
      end
      for (int index = next; index < found; index++)
        if (events[index].emits) begin
          missing++;
          if (shown++ < 5)
            $display("detector %0d missing word %h (%s)", detector, events[index].word,
                     events[index].describe());
        end
      if (word != events[found].word) begin
        wrong++;
        if (shown++ < 5)
          $display("detector %0d word %h, expected %h (%s)", detector, word, events[found].word,
                   events[found].describe());
      end
      next = found + 1;
    end
    for (int index = next; index < events.size(); index++)
      if (events[index].emits)
        missing++;

    emitted     = 0;
    classes     = '{0, 0, 0, 0};
    no_position = 0;
    overflow    = 0;
    foreach (events[index]) begin
      overflow += events[index].overflow;
      if (events[index].emits) begin
        emitted++;
        classes[events[index].class_code]++;
      end else begin
        no_position++;
      end
    end

    for (int offset = 0; offset < 12; offset++)
      read_register(detector_register(detector, 4 * offset), counter[offset]);
    hits     = counter[MCP_HITS_OFFSET / 4];
    dropped  = counter[DROPPED_OFFSET / 4];
    expired  = counter[EXPIRED_OFFSET / 4];
    resolved = counter[RESOLVED_OFFSET / 4];
    $display("detector %0d: MCP_HITS %0d, MCP_DROPPED %0d, MCP_EXPIRED %0d, EVENTS_RESOLVED %0d",
             detector, hits, dropped, expired, counter[RESOLVED_OFFSET / 4]);
    $display("detector %0d: %0d words of %0d predicted, %0d missing, %0d differ, %0d unpredicted; CLASS1 %0d of %0d",
             detector, received[detector].size(), emitted, missing, wrong, unknown,
             counter[CLASS1_OFFSET / 4], classes[CLASS_THREE]);

    check(hits == events.size() && hits == mcp_offered[detector],
          $sformatf("detector %0d: MCP_HITS %0d, model %0d, offered %0d", detector, hits,
                    events.size(), mcp_offered[detector]));

    if (lag_rate) begin
      real rate_khz;
      rate_khz = 1.0e6 * real'(counter[RESOLVED_OFFSET / 4]) / (real'(LAG_EVENTS) * 50.0 * period_ns);
      $display("detector %0d: %0.0f kHz of MCP hits resolved", detector, rate_khz);
      check(counter[RESOLVED_OFFSET / 4] + dropped + expired == events.size(),
            $sformatf("detector %0d: EVENTS_RESOLVED %0d, MCP_DROPPED %0d and MCP_EXPIRED %0d of %0d MCP hits",
                      detector, counter[RESOLVED_OFFSET / 4], dropped, expired, events.size()));
      check(missing <= dropped + expired && wrong == 0 && unknown == 0,
            $sformatf("detector %0d: %0d predicted words missing against %0d MCP hits not gathered, %0d differ, %0d unpredicted",
                      detector, missing, dropped + expired, wrong, unknown));
      if (!lag_counted)
        check(rate_khz >= MIN_RATE_KHZ,
              $sformatf("detector %0d: %0.0f kHz of MCP hits resolved", detector, rate_khz));
      return;
    end

    check(dropped == 0, $sformatf("detector %0d: MCP_DROPPED %0d", detector, dropped));
    check(expired == 0, $sformatf("detector %0d: MCP_EXPIRED %0d", detector, expired));
    check(counter[RESOLVED_OFFSET / 4] == events.size(),
          $sformatf("detector %0d: EVENTS_RESOLVED %0d of %0d MCP hits", detector,
                    counter[RESOLVED_OFFSET / 4], events.size()));
    check(missing == 0 && wrong == 0 && unknown == 0,
          $sformatf("detector %0d: %0d predicted words missing, %0d differ, %0d unpredicted",
                    detector, missing, wrong, unknown));
    for (int code = 1; code <= 3; code++)
      check(counter[CLASS1_OFFSET / 4 + code - 1] == classes[code],
            $sformatf("detector %0d: CLASS%0d %0d, model %0d", detector, code,
                      counter[CLASS1_OFFSET / 4 + code - 1], classes[code]));
    check(counter[NO_POSITION_OFFSET / 4] == no_position,
          $sformatf("detector %0d: NO_POSITION %0d, model %0d", detector,
                    counter[NO_POSITION_OFFSET / 4], no_position));
    check(counter[OVERFLOW_OFFSET / 4] == overflow,
          $sformatf("detector %0d: CAND_OVERFLOW %0d, model %0d", detector,
                    counter[OVERFLOW_OFFSET / 4], overflow));

    // every offered word reached the ring
    for (int lane = 2 * detector; lane < 2 * detector + 2; lane++) begin
      read_register(REG_LANE + 16'(lane * 16'h20 + LOST_OFFSET), lost);
      check(lost == 0, $sformatf("lane %0d: LOST %0d", lane, lost));
    end
    read_register(REG_LANE + 16'(2 * detector * 16'h20 + ACCEPTED_OFFSET), accepted);
    read_register(REG_LANE + 16'((2 * detector + 1) * 16'h20 + ACCEPTED_OFFSET), accepted_second);
    check(accepted + accepted_second == words_offered[detector] &&
          counter[RING_WRITES_OFFSET / 4] == words_offered[detector],
          $sformatf("detector %0d: %0d words accepted, %0d written, %0d offered", detector,
                    accepted + accepted_second, counter[RING_WRITES_OFFSET / 4],
                    words_offered[detector]));
  endtask

  task automatic test_lag();
    logic [31:0] value;
    real         slot_ns;
    real         event_ns;
    realtime     first_release;
    int          dropped[2];
    int          expired[2];
    int          hits[2];
    int          resolved[2];

    lag_maps      = 1;
    arrivals      = '{0, 0};
    words_offered = '{0, 0};
    mcp_offered   = '{0, 0};
    for (int lane = 0; lane < 4; lane++)
      for (int k = 0; k < LAG_EVENTS; k++)
        period_seen[lane][k] = 0;
    start_up();
    read_register(REG_WINDOW, value);
    check(value == WINDOW_BINS, $sformatf("WINDOW reads %h", value));

    slot_ns       = 2.0 * period_ns;
    event_ns      = 50.0 * period_ns;
    first_release = $realtime + 2000.0;
    random_state  = 32'h9E37_79B9 ^ (lag_seed * 32'h0101_0101);
    for (int detector = 0; detector < 2; detector++)
      lag_traffic(detector, 64'h10_0000, first_release, slot_ns, event_ns, LAG_EVENTS);

    wait (lane_words[0].size() == 0 && lane_words[1].size() == 0 &&
          lane_words[2].size() == 0 && lane_words[3].size() == 0);
    wait_stream_quiet(3000.0);

    for (int detector = 0; detector < 2; detector++) begin
      check_lanes(detector, slot_ns, LAG_EVENTS);
      check_lag_results(detector, dropped[detector], expired[detector], hits[detector],
                        resolved[detector]);
    end
    $display("lag %0d words: %0d MCP hits, %0d dropped, %0d expired, %0d resolved", lag_words,
             hits[0] + hits[1], dropped[0] + dropped[1], expired[0] + expired[1],
             resolved[0] + resolved[1]);
    if (lag_resolved >= 0)
      check(resolved[0] + resolved[1] >= lag_resolved,
            $sformatf("%0d MCP hits resolved on both detectors, at least %0d required",
                      resolved[0] + resolved[1], lag_resolved));
  endtask

  //----------------------------------------------------------------------------
  // Silent MCP lane
  //----------------------------------------------------------------------------
  // The ion detector alone carries u1, v1 and w1 on lane 0 and MCP, u2, v2
  // and w2 on lane 1. Lane 0 sends strays 1 to 1.5 slots apart throughout.
  // Lane 1 stays silent through the first silent_strays strays (700 unless
  // set, more than the ring holds) and then carries SILENT_EVENTS particles
  // 2 us apart. Three words of type 0 hold the first MCP word three slots
  // behind its hit, while its u1, a few ns after the hit, takes the next
  // stray slot and leaves at once, so the ring holds u1 ahead of the MCP word.
  // With the late option, 22, 26 or 30 words of type 0 (seeds 1, 2 and 3,
  // and so on) hold it 440 to 600 ns behind its hit, more than eight 50 ns
  // spans behind lane 0's newest entry when it is written, while the
  // particle's ends on lane 0 leave at once. The held=N option holds it
  // behind N words of type 0; at 300 (6 us) its younger entries lie more
  // than four 64-entry blocks of the ring back.
  localparam int     SILENT_EVENTS  = 20;
  localparam longint SILENT_SPACING = 64'd655360;

  int silent_strays;
  bit silent_late;
  int silent_held;

  // u - v + w = 0 and every end in the window, as in lag_particle. With near
  // set, u1 lies 2.4 to 4.2 ns after the MCP hit, ahead of the other ends.
  function automatic void silent_ends(bit near, output int relative[6]);
    int difference[3];

    do begin
      difference[0] = near ? 4 * random_range(-7000, -6700) : 4 * random_range(-5000, 5000);
      difference[1] = 4 * random_range(-5000, 5000);
      difference[2] = difference[1] - difference[0];
    end while (difference[2] > 28000 || difference[2] < -28000);
    for (int layer = 0; layer < 3; layer++) begin
      int sum;
      sum = map_sum(map_word(layer_address(layer, difference[layer]))) + 4 * random_range(-3, 2) + 2;
      relative[2 * layer]     = (sum + difference[layer]) / 2;
      relative[2 * layer + 1] = (sum - difference[layer]) / 2;
    end
  endfunction

  function automatic void silent_particle(longint t0, int relative[6]);
    place_hit(1, t0, 0);
    for (int end_index = 0; end_index < 6; end_index++)
      place_hit(end_index % 2, t0 + relative[end_index], end_index + 1);
  endfunction

  task automatic test_silent();
    logic [31:0] value;
    real         slot_ns;
    int          low;
    int          high;
    int          relative[6];
    longint      first_t0;
    longint      stray_at;
    longint      particle_t0;
    realtime     first_release;
    realtime     mcp_ready;
    realtime     anode_ready;
    kdl_event    events[$];
    int          emitted;
    int          dropped;
    int          expired;
    int          hits;
    int          resolved;
    int          held;

    lag_maps      = 1;
    arrivals      = '{0, 0};
    words_offered = '{0, 0};
    mcp_offered   = '{0, 0};
    start_up(3, 0, 255, 32'h1);
    read_register(REG_WINDOW, value);
    check(value == WINDOW_BINS, $sformatf("WINDOW reads %h", value));

    slot_ns      = 2.0 * period_ns;
    low          = int'($ceil(slot_ns * BINS_PER_NS / 2.0));
    high         = int'($floor(1.5 * slot_ns * BINS_PER_NS / 2.0));
    random_state = 32'h9E37_79B9 ^ (lag_seed * 32'h0101_0101);
    first_t0     = 64'h10_0000;
    period_hits[0].delete();
    period_hits[1].delete();

    // strays, then the first particle with u1 in the next stray slot
    stray_at = first_t0 + 1;
    for (int k = 0; k < silent_strays; k++) begin
      place_hit(0, stray_at, 2 * random_range(0, 2) + 1);
      stray_at += 2 * random_range(low, high);
    end
    silent_ends(1, relative);
    particle_t0 = stray_at - relative[0];
    silent_particle(particle_t0, relative);
    period_hits[0][silent_strays].period = 0;
    period_hits[1][0].period             = 0;

    // strays on, the other particles 2 us apart
    stray_at += 2 * random_range(low, high);
    while (stray_at < particle_t0 + SILENT_EVENTS * SILENT_SPACING) begin
      place_hit(0, stray_at, 2 * random_range(0, 2) + 1);
      stray_at += 2 * random_range(low, high);
    end
    for (int k = 1; k < SILENT_EVENTS; k++) begin
      silent_ends(0, relative);
      silent_particle(particle_t0 + k * SILENT_SPACING, relative);
    end

    held          = silent_held > 0 ? silent_held : silent_late ? 22 + 4 * ((lag_seed - 1) % 3) : 3;
    first_release = $realtime + 2000.0;
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < period_hits[lane].size(); index++) begin
        lag_hit    hit;
        bit [31:0] word;
        realtime   ready;
        hit   = period_hits[lane][index];
        word  = hit_word(hit.channel, hit.at[25:0]);
        ready = first_release + real'(hit.at - first_t0) / BINS_PER_NS;
        if (hit.period == 0 && lane == 0)
          anode_ready = ready;
        if (hit.period == 0 && lane == 1) begin
          mcp_ready = ready;
          repeat (held)
            queue_word(1, 32'h0, ready);
        end
        queue_word(lane, word, ready, hit.period);
        models[0].add(lane, word, hit.at, arrivals[0]++, 0);
        words_offered[0]++;
        if (hit.channel == 0)
          mcp_offered[0]++;
      end

    wait (lane_words[0].size() == 0 && lane_words[1].size() == 0);
    wait_stream_quiet(3000.0);

    // first particle as sent
    $display("detector 0: first MCP word sent %0.1f ns after its hit, behind %0d words of type 0, and %0.1f ns after u1, u1 %0.1f ns after its hit",
             period_sent[1][0] - mcp_ready, held, period_sent[1][0] - period_sent[0][0],
             period_sent[0][0] - anode_ready);
    check(period_seen[0][0] && period_seen[1][0] && period_sent[1][0] - mcp_ready >= held * slot_ns &&
          period_sent[0][0] - anode_ready < period_ns &&
          period_sent[1][0] - period_sent[0][0] > 4.0 * period_ns,
          "bench: the first MCP word does not trail an early u1");
    if (silent_late || silent_held > 0)
      check(period_sent[1][0] - mcp_ready > 8.0 * 50.0 + slot_ns,
            "bench: the first MCP word is not more than eight spans late");

    check_lag_results(0, dropped, expired, hits, resolved);
    events  = models[0].events;
    emitted = 0;
    foreach (events[index])
      if (events[index].emits)
        emitted++;
    check(events.size() == SILENT_EVENTS && emitted == SILENT_EVENTS,
          $sformatf("bench: the model resolves %0d of %0d MCP hits, %0d offered", emitted,
                    events.size(), SILENT_EVENTS));
    check(received[0].size() == SILENT_EVENTS && received[1].size() == 0,
          $sformatf("%0d ion and %0d electron words, %0d ion words expected", received[0].size(),
                    received[1].size(), SILENT_EVENTS));
    $display("silent: %0d MCP hits, %0d words, %0d expired, %0d dropped", hits, received[0].size(),
             expired, dropped);
  endtask

  //----------------------------------------------------------------------------
  // Counter wrap
  //----------------------------------------------------------------------------
  // Both ion lanes carry anode words back to back, with no MCP hit, until
  // RING_WRITES of the ion detector has passed 65,536 and its low half has
  // wrapped into the high half. The words take their slot's time, so both
  // lanes stay in time order across the wrap of the time field.
  localparam int WRAP_WORDS = 32'h1_0000 + 64;

  task automatic test_wrap();
    logic [31:0] ring_writes;
    logic [31:0] accepted [2];
    logic [31:0] lost [2];
    longint      slot_bins;

    start_up(0);
    slot_bins = longint'(2.0 * period_ns * BINS_PER_NS);
    for (int k = 0; k < WRAP_WORDS; k++)
      queue_word(k % 2, hit_word(2 * ((k / 2) % 3) + k % 2 + 1,
                                 26'(64'h10_0000 + (k / 2) * slot_bins + k % 2)));

    wait (lane_words[0].size() == 0 && lane_words[1].size() == 0);
    #1000;
    read_register(detector_register(0, RING_WRITES_OFFSET), ring_writes);
    for (int lane = 0; lane < 2; lane++) begin
      read_register(REG_LANE + 16'(lane * 16'h20 + ACCEPTED_OFFSET), accepted[lane]);
      read_register(REG_LANE + 16'(lane * 16'h20 + LOST_OFFSET), lost[lane]);
    end
    $display("ion detector: %0d words offered, ACCEPTED %0d and %0d, LOST %0d and %0d, RING_WRITES %0d",
             WRAP_WORDS, accepted[0], accepted[1], lost[0], lost[1], ring_writes);
    check(accepted[0] + accepted[1] == WRAP_WORDS && lost[0] == 0 && lost[1] == 0,
          $sformatf("ion lanes accepted %0d of %0d words", accepted[0] + accepted[1], WRAP_WORDS));
    check(ring_writes == WRAP_WORDS,
          $sformatf("ion RING_WRITES %0d, %0d words written", ring_writes, WRAP_WORDS));
  endtask

  //----------------------------------------------------------------------------
  // LAYER copy at the search start
  //----------------------------------------------------------------------------
  // Ion events follow each other at 300 ns while OFFSET of layer v switches
  // between 128 and 120. Every v pair has its difference in the middle of one
  // SHIFT step, so each OFFSET gives one map word for the whole search. The
  // first v pair searched has the sum of the word at OFFSET 120, the last
  // pair that of the word at OFFSET 128, and the others match neither, so
  // either copy finds one v match and the same class 1 word. A search that
  // took 120 after its first lookup would find no v match.
  localparam int     COPY_EVENTS      = 40;
  localparam int     COPY_WRITES      = 24;
  localparam longint COPY_SPACING     = 64'h1_8000;
  localparam int     COPY_OFFSET_LATE = 120;
  localparam int     COPY_U           = 600;
  localparam int     COPY_W           = 552;

  task automatic test_layercopy();
    int                 difference[3];
    int                 first_step[6];
    int                 second_step[6];
    longint             first_t0;
    realtime            first_release;
    kdl_detector_model  alternate;
    kdl_event           events[$];
    kdl_event           alternate_events[$];
    bit [63:0]          predicted[$];
    int                 late_address;

    first_step  = '{0, 26, 29, 32, 35, 64};
    second_step = '{0, 27, 30, 33, 36, 64};
    difference  = '{COPY_U, COPY_U + COPY_W, COPY_W};

    start_up(3, 112, 151);
    check(models[0].config_now.depth >= 6, "bench: D below 6");
    alternate = new(0);
    alternate.config_now = models[0].config_now.copy();
    alternate.config_now.offset[1] = COPY_OFFSET_LATE;
    late_address = map_address(difference[1], 8, COPY_OFFSET_LATE);
    check(late_address >= 112 && late_address <= 151 && layer_address(1, difference[1]) <= 151,
          "bench: a v address lies outside the loaded words");

    // MCP, u1, v1 and w1 on the first lane, u2, v2 and w2 on the second
    first_t0      = 64'h10_0000;
    first_release = $realtime + 500.0;
    for (int k = 0; k < COPY_EVENTS; k++) begin
      longint t0;
      t0 = first_t0 + k * COPY_SPACING;
      period_hits[0].delete();
      period_hits[1].delete();
      place_hit(0, t0, 0);
      for (int layer = 0; layer < 3; layer += 2) begin
        int sum;
        sum = map_sum(map_word(layer_address(layer, difference[layer])));
        place_hit(0, t0 + (sum + difference[layer]) / 2, 2 * layer + 1);
        place_hit(1, t0 + (sum - difference[layer]) / 2, 2 * layer + 2);
      end
      for (int index = 0; index < 6; index++) begin
        int sum;
        sum = map_sum(map_word(late_address));
        place_hit(0, t0 + (sum + difference[1]) / 2 + first_step[index], 3);
        place_hit(1, t0 + (sum - difference[1]) / 2 + second_step[index], 4);
      end
      for (int lane = 0; lane < 2; lane++)
        for (int index = 0; index < period_hits[lane].size(); index++) begin
          bit [31:0] word;
          word = hit_word(period_hits[lane][index].channel, period_hits[lane][index].at[25:0]);
          queue_word(lane, word, first_release + real'(period_hits[lane][index].at - first_t0) / BINS_PER_NS);
          models[0].add(lane, word, period_hits[lane][index].at, arrivals[0], 0);
          alternate.add(lane, word, period_hits[lane][index].at, arrivals[0]++, 0);
        end
    end

    // OFFSET of v switches while the events run, at varied phases
    for (int k = 0; k < COPY_WRITES; k++) begin
      write_register(REG_LAYER + 16'h4, {6'd0, 10'(COPY_OFFSET_LATE), 12'd0, 4'd8});
      #(period_ns * (k * 7 % 19));
      write_register(REG_LAYER + 16'h4, {6'd0, 10'd128, 12'd0, 4'd8});
      #(period_ns * (k * 11 % 23));
    end
    wait (lane_words[0].size() == 0 && lane_words[1].size() == 0);
    wait_stream_quiet(3000.0);

    models[0].predict();
    alternate.predict();
    events           = models[0].events;
    alternate_events = alternate.events;
    check(events.size() == COPY_EVENTS && alternate_events.size() == COPY_EVENTS,
          $sformatf("bench: model has %0d and %0d events", events.size(), alternate_events.size()));
    foreach (events[index]) begin
      check(events[index].emits && events[index].class_code == CLASS_THREE && events[index].match_count[1] == 1
            && alternate_events[index].match_count[1] == 1 && alternate_events[index].word == events[index].word,
            $sformatf("bench: event %0d differs between the two OFFSET values (%s)", index,
                      events[index].describe()));
      predicted.push_back(events[index].word);
    end

    $display("ion detector: %0d words, %0d predicted, electron detector: %0d words", received[0].size(),
             predicted.size(), received[1].size());
    check(received[0].size() == predicted.size() && received[1].size() == 0,
          $sformatf("%0d ion and %0d electron words, %0d ion words expected", received[0].size(),
                    received[1].size(), predicted.size()));
    for (int k = 0; k < received[0].size() && k < predicted.size(); k++)
      check(received[0][k] == predicted[k],
            $sformatf("ion word %0d is %h (class %0d, pair %0d), expected %h", k, received[0][k],
                      received[0][k][62:61], received[0][k][59:58], predicted[k]));
  endtask

  //----------------------------------------------------------------------------
  // Core reset during an expiry burst
  //----------------------------------------------------------------------------
  // With m_axis_tready held low, each detector takes CUT_EVENTS particles,
  // more than its gather halves, combiner, share of the output FIFO and MCP
  // queue hold, so that its queue stays full and later MCP hits are dropped.
  // CTRL is then written 0 and 3. The rising enables start an epoch, which
  // marks every queued entry expired, and the gatherer drops them one a cycle,
  // each counted in MCP_EXPIRED (specification, section 3.2). A first pass
  // without a reset shows the expiries and times the write of 3. In trial k
  // the core reset falls k core cycles after that write starts, from before
  // the write to CUT_AFTER cycles after its length, so one trial falls in
  // each cycle of the burst. While core_rst_n is low, every counter takes its
  // reset value, and after it no word arrives (interface, section 7), so with
  // the lanes idle every lane and detector counter must read 0 and the stream
  // must stay empty.
  localparam int     CUT_EVENTS  = 16;
  localparam longint CUT_SPACING = 64'h1_0000;
  localparam int     CUT_AFTER   = 16;

  function automatic void cut_traffic(int detector, realtime first_release);
    for (int k = 0; k < CUT_EVENTS; k++) begin
      longint t0;
      t0 = 64'h10_0000 + k * CUT_SPACING;
      period_hits[0].delete();
      period_hits[1].delete();
      lag_particle(detector, t0);
      for (int lane = 0; lane < 2; lane++)
        for (int index = 0; index < period_hits[lane].size(); index++)
          queue_word(2 * detector + lane,
                     hit_word(8 * detector + period_hits[lane][index].channel,
                              period_hits[lane][index].at[25:0]),
                     first_release + real'(period_hits[lane][index].at - 64'h10_0000) / BINS_PER_NS);
    end
  endfunction

  // Both detectors full, the stream held, then CTRL 0. Returns with the
  // enables low and the queues full.
  task automatic cut_fill();
    received[0].delete();
    received[1].delete();
    stream_hold = 1;
    write_register(REG_CTRL, 32'h3);
    for (int detector = 0; detector < 2; detector++)
      cut_traffic(detector, $realtime + 500.0);
    for (int lane = 0; lane < 4; lane++)
      wait (lane_words[lane].size() == 0);
    #500;
    write_register(REG_CTRL, 32'h0);
  endtask

  task automatic cut_reset_release();
    #200;
    @(negedge core_clk);
    core_rst_n  = 1;
    stream_hold = 0;
    #500;
  endtask

  task automatic test_resetcut();
    logic [31:0] value;
    logic [31:0] unused;
    bit          error;
    realtime     write_start;
    real         write_ns;
    int          trials;
    int          nonzero;

    lag_maps = 1;
    random_state = 32'h9E37_79B9 ^ (lag_seed * 32'h0101_0101);
    start_up();

    // first pass: the expiries without a reset, and the write's length
    cut_fill();
    write_start = $realtime;
    write_register(REG_CTRL, 32'h3);
    write_ns = $realtime - write_start;
    #1000;
    for (int detector = 0; detector < 2; detector++) begin
      read_register(detector_register(detector, EXPIRED_OFFSET), value);
      $display("detector %0d: MCP_EXPIRED %0d after the enable rose with the stream held", detector,
               value);
      check(value > 0, $sformatf("bench: detector %0d MCP_EXPIRED %0d, no expiry to cut", detector,
                                 value));
    end
    core_rst_n = 0;
    cut_reset_release();

    trials  = int'($ceil(write_ns / period_ns)) + CUT_AFTER;
    nonzero = 0;
    for (int trial = 0; trial < trials; trial++) begin
      cut_fill();
      fork
        ahb_access(1, REG_CTRL, 32'h3, unused, error);
        begin
          #(trial * period_ns + 0.3);
          core_rst_n = 0;
        end
      join
      received[0].delete();
      received[1].delete();
      cut_reset_release();

      for (int detector = 0; detector < 2; detector++)
        for (int offset = 0; offset < 12; offset++) begin
          read_register(detector_register(detector, 4 * offset), value);
          if (value != 0) begin
            nonzero++;
            $display("trial %0d: detector %0d counter at offset %h reads %0d after the core reset",
                     trial, detector, 4 * offset, value);
          end
        end
      for (int lane = 0; lane < 4; lane++)
        for (int offset = 0; offset < 4; offset++) begin
          read_register(REG_LANE + 16'(lane * 16'h20 + 4 * offset), value);
          if (value != 0) begin
            nonzero++;
            $display("trial %0d: lane %0d counter at offset %h reads %0d after the core reset",
                     trial, lane, 4 * offset, value);
          end
        end
      check(received[0].size() == 0 && received[1].size() == 0,
            $sformatf("trial %0d: %0d ion and %0d electron words after the core reset", trial,
                      received[0].size(), received[1].size()));
    end
    check(nonzero == 0, $sformatf("%0d counter reads not 0 after a core reset", nonzero));
    $display("resetcut: %0d trials, write of CTRL %0.1f ns, %0d counter reads not 0, ended at %0.1f us",
             trials, write_ns, nonzero, $realtime / 1000.0);
  endtask

  //----------------------------------------------------------------------------
  // Hits half a wrap and more before an MCP hit
  //----------------------------------------------------------------------------
  // Times wrap every 2^26 bins (204.8 us) and are compared modulo 2^26, so an
  // entry 2^25 to 2^26 bins before an MCP hit reads as later than it. Such an
  // entry must neither end the hit's gather nor be loaded into it. The gap
  // and wrapgap tests use directed maps, in which only the words set for the
  // test can match, at SHIFT 8 and OFFSET 128 as start_up sets them.
  localparam real    HIT_DELAY_NS = 20.0;
  localparam longint TIME_WRAP    = 64'h400_0000;
  localparam longint SPAN_BINS    = 64'd16384;

  localparam int FIRST_X  = 9000;
  localparam int FIRST_Y  = -6351;
  localparam int SECOND_X = 4000;
  localparam int SECOND_Y = 0;

  longint  hit_origin;
  realtime release_origin;

  function automatic void set_directed(int layer, int difference, int sum, int tolerance);
    directed_words[256 * layer + map_address(difference, 8, 128)] = {17'(sum), 15'(tolerance)};
  endfunction

  // A hit leaves its lane HIT_DELAY_NS after its time, where hit_origin is the
  // time at release_origin. Each lane's hits must be sent in time order.
  function automatic void send_hit(int detector, int lane, longint at, int channel);
    bit [31:0] word;
    word = hit_word(8 * detector + channel, at[25:0]);
    queue_word(2 * detector + lane, word,
               release_origin + real'(at - hit_origin) / BINS_PER_NS + HIT_DELAY_NS);
    models[detector].add(lane, word, at, arrivals[detector]++, 0);
    words_offered[detector]++;
    if (channel == 0)
      mcp_offered[detector]++;
  endfunction

  function automatic bit [63:0] class_one_word(int detector, int x, int y, longint at);
    return {detector[0], 2'(CLASS_THREE), 1'b0, 2'(PAIR_UV), x[15:0], y[15:0], at[25:0]};
  endfunction

  function automatic string word_text(bit [63:0] word);
    return $sformatf("class %0d pair %0d x %0d y %0d", word[62:61], word[59:58],
                     16'(signed'(word[57:42])), 16'(signed'(word[41:26])));
  endfunction

  // The model must predict exactly the directed words
  function automatic void check_model(int detector, bit [63:0] directed[$], string label);
    kdl_event events[$];
    models[detector].predict();
    events = models[detector].events;
    check(events.size() == directed.size(),
          $sformatf("bench: %s: the model has %0d events, %0d directed", label, events.size(),
                    directed.size()));
    foreach (events[k])
      if (k < directed.size())
        check(events[k].emits && events[k].word == directed[k],
              $sformatf("bench: %s: the model predicts %h (%s), directed %h (%s)", label,
                        events[k].word, events[k].describe(), directed[k], word_text(directed[k])));
  endfunction

  // Each directed word must arrive once, matched by its MCP time. Returns the
  // number that arrived as directed.
  function automatic int check_directed(int detector, bit [63:0] directed[$], string label);
    int right;
    right = 0;
    foreach (directed[k]) begin
      int found;
      found = -1;
      for (int index = 0; index < received[detector].size(); index++)
        if (found < 0 && received[detector][index][25:0] == directed[k][25:0])
          found = index;
      if (found < 0) begin
        check(0, $sformatf("%s: no word for MCP time %07h, expected %s", label, directed[k][25:0],
                           word_text(directed[k])));
      end else if (received[detector][found] != directed[k]) begin
        check(0, $sformatf("%s: word %h (%s), expected %h (%s)", label, received[detector][found],
                           word_text(received[detector][found]), directed[k],
                           word_text(directed[k])));
      end else begin
        right++;
      end
    end
    check(received[detector].size() == directed.size(),
          $sformatf("%s: %0d words, %0d expected", label, received[detector].size(), directed.size()));
    return right;
  endfunction

  // Six identical ion events 110 to 190 us apart, so that each event's hits
  // lie between 2^25 and 2^26 bins before the next MCP hit. In bins after
  // the hit, one lane carries MCP 0, u2 2000, w1 10000, u1 20000 and a stray
  // u2 28000, the other v1 25000, v2 27000 and w2 30000, and even seeds swap
  // the two. With T 0 only u 18000, v -2000 and w -20000 match, so every
  // event is class 1 at x 9000, y -6351.
  localparam int GAP_EVENTS = 6;

  task automatic test_gap();
    logic [31:0] counter [12];
    bit [63:0]   directed[$];
    longint      t0;
    int          mcp_lane;
    int          right;
    string       gaps;

    directed_maps = 1;
    directed_words.delete();
    set_directed(0, 18000, 22000, 0);
    set_directed(1, -2000, 52000, 0);
    set_directed(2, -20000, 40000, 0);
    arrivals      = '{0, 0};
    words_offered = '{0, 0};
    mcp_offered   = '{0, 0};
    start_up(3, 0, 255, 32'h1);

    random_state   = 32'h9E37_79B9 ^ (lag_seed * 32'h0101_0101);
    mcp_lane       = lag_seed % 2 == 0 ? 1 : 0;
    hit_origin     = 64'h10_0000;
    release_origin = $realtime + 2000.0;
    t0             = hit_origin;
    gaps           = "";
    for (int k = 0; k < GAP_EVENTS; k++) begin
      if (k > 0) begin
        longint gap;
        gap = longint'(random_range(int'(110.0e3 * BINS_PER_NS), int'(190.0e3 * BINS_PER_NS)));
        t0 += gap;
        gaps = {gaps, $sformatf(" %0.1f", real'(gap) / BINS_PER_NS / 1000.0)};
      end
      send_hit(0, mcp_lane, t0, 0);
      send_hit(0, mcp_lane, t0 + 2000, 2);
      send_hit(0, mcp_lane, t0 + 10000, 5);
      send_hit(0, mcp_lane, t0 + 20000, 1);
      send_hit(0, mcp_lane, t0 + 28000, 2);
      send_hit(0, 1 - mcp_lane, t0 + 25000, 3);
      send_hit(0, 1 - mcp_lane, t0 + 27000, 4);
      send_hit(0, 1 - mcp_lane, t0 + 30000, 6);
      directed.push_back(class_one_word(0, FIRST_X, FIRST_Y, t0));
    end

    wait (lane_words[0].size() == 0 && lane_words[1].size() == 0);
    wait_stream_quiet(3000.0);

    check_model(0, directed, "gap");
    right = check_directed(0, directed, "gap");
    check(received[1].size() == 0, $sformatf("%0d electron words", received[1].size()));
    for (int offset = 0; offset < 12; offset++)
      read_register(detector_register(0, 4 * offset), counter[offset]);
    check(counter[MCP_HITS_OFFSET / 4] == GAP_EVENTS && counter[RESOLVED_OFFSET / 4] == GAP_EVENTS &&
          counter[CLASS1_OFFSET / 4] == GAP_EVENTS,
          $sformatf("MCP_HITS %0d, EVENTS_RESOLVED %0d, CLASS1 %0d, %0d events",
                    counter[MCP_HITS_OFFSET / 4], counter[RESOLVED_OFFSET / 4],
                    counter[CLASS1_OFFSET / 4], GAP_EVENTS));
    check(counter[NO_POSITION_OFFSET / 4] == 0,
          $sformatf("NO_POSITION %0d", counter[NO_POSITION_OFFSET / 4]));
    $display("gap: seed %0d, MCP on lane %0d, gaps%s us, %0d of %0d words right, NO_POSITION %0d",
             lag_seed, mcp_lane, gaps, right, GAP_EVENTS, counter[NO_POSITION_OFFSET / 4]);
  endtask

  // Event B comes a whole wrap and 100 to 700 bins after event A, whose MCP
  // hit lies 200 to 8,200 bins into a 50 ns span, so both MCP times fall in
  // one span modulo 2^26 and A's ends read as in B's window. The MCP hits
  // take one lane and the ends the other, the lanes changing places from
  // trial to trial, and each trial starts an epoch. Each layer has two
  // matching words with T 1500, one for each event, so that A's ends give
  // x 9000, y -6351 and B's give x 4000, y 0. A's ends, shifted by up to 700
  // bins, still match, so a gather of B that loads them finds A's position
  // first.
  localparam int WRAP_TRIALS = 4;

  task automatic test_wrapgap();
    int first_ends[6][2];
    int second_ends[6][2];
    int first_right;
    int second_right;

    directed_maps = 1;
    directed_words.delete();
    set_directed(0, 18000, 22000, 1500);
    set_directed(0, 8000, 20000, 1500);
    set_directed(1, -2000, 52000, 1500);
    set_directed(1, 4000, 28000, 1500);
    set_directed(2, -20000, 40000, 1500);
    set_directed(2, -4000, 26000, 1500);
    start_up(3, 0, 255, 32'h1);

    // bins after the MCP hit and channel, in time order
    first_ends  = '{'{2000, 2}, '{10000, 5}, '{20000, 1}, '{25000, 3}, '{27000, 4}, '{30000, 6}};
    second_ends = '{'{6000, 2}, '{11000, 5}, '{12000, 4}, '{14000, 1}, '{15000, 6}, '{16000, 3}};

    random_state   = 32'h9E37_79B9 ^ (lag_seed * 32'h0101_0101);
    hit_origin     = 64'h10_0000;
    release_origin = $realtime;
    first_right    = 0;
    second_right   = 0;
    for (int trial = 0; trial < WRAP_TRIALS; trial++) begin
      bit [63:0] directed[$];
      longint    now_bins;
      longint    first_t0;
      longint    second_t0;
      int        mcp_lane;
      int        right;
      string     label;

      write_register(REG_CTRL, 32'h0);
      write_register(REG_CTRL, 32'h1);
      models[0].restart();
      arrivals[0]  = 0;
      received[0].delete();

      // hit times follow the bench's time, from 1 us on
      now_bins  = hit_origin + longint'(($realtime + 1000.0 - release_origin) * BINS_PER_NS);
      first_t0  = (now_bins / SPAN_BINS + 1) * SPAN_BINS + random_range(200, 8200);
      second_t0 = first_t0 + TIME_WRAP + random_range(100, 700);
      mcp_lane  = trial % 2;
      send_hit(0, mcp_lane, first_t0, 0);
      send_hit(0, mcp_lane, second_t0, 0);
      for (int k = 0; k < 6; k++)
        send_hit(0, 1 - mcp_lane, first_t0 + first_ends[k][0], first_ends[k][1]);
      for (int k = 0; k < 6; k++)
        send_hit(0, 1 - mcp_lane, second_t0 + second_ends[k][0], second_ends[k][1]);
      directed.push_back(class_one_word(0, FIRST_X, FIRST_Y, first_t0));
      directed.push_back(class_one_word(0, SECOND_X, SECOND_Y, second_t0));

      wait (lane_words[0].size() == 0 && lane_words[1].size() == 0);
      wait_stream_quiet(3000.0);

      // each event gathers its own six ends alone
      label = $sformatf("trial %0d", trial);
      check_model(0, directed, label);
      foreach (models[0].events[k]) begin
        bit single;
        single = 1;
        for (int end_index = 0; end_index < 6; end_index++)
          if (models[0].events[k].candidate_count[end_index] != 1)
            single = 0;
        check(single, $sformatf("bench: %s: the model loads %s", label, models[0].events[k].describe()));
      end
      right = check_directed(0, directed, label);
      if (received[0].size() == 2 && received[0][0] == directed[0])
        first_right++;
      if (received[0].size() == 2 && received[0][1] == directed[1])
        second_right++;
      $display("trial %0d: MCP on lane %0d, A %0d bins into its span, B a wrap and %0d bins later, %0d words: %s",
               trial, mcp_lane, first_t0 % SPAN_BINS, second_t0 - first_t0 - TIME_WRAP,
               received[0].size(), received[0].size() > 0 ? word_text(received[0][received[0].size() - 1]) : "none");
    end
    check(received[1].size() == 0, $sformatf("%0d electron words", received[1].size()));
    $display("wrapgap: seed %0d, %0d trials, A right in %0d, B right in %0d", lag_seed, WRAP_TRIALS,
             first_right, second_right);
  endtask

  // Both detectors carry the TDC's channel assignment, MCP, u1, u2 and v1 on
  // the first lane and v2, w1 and w2 on the second, with the lag test's maps.
  // Particles come at random, at least 20 us and on average 250 us apart,
  // for 3 ms, so that many gaps lie between 2^25 and 2^26 bins modulo 2^26.
  // Every particle must give exactly the word that the model predicts.
  localparam real LOW_RATE_RUN_NS  = 3.0e6;
  localparam real LOW_RATE_MIN_NS  = 20.0e3;
  localparam real LOW_RATE_MEAN_NS = 250.0e3;

  function automatic real low_rate_gap_ns();
    real uniform;
    uniform = (real'(random32()) + 1.0) / 4294967296.0;
    return LOW_RATE_MIN_NS - (LOW_RATE_MEAN_NS - LOW_RATE_MIN_NS) * $ln(uniform);
  endfunction

  // u - v + w = 0 and sums within T of the map, as in lag_particle
  function automatic void low_rate_particle(int detector, longint t0);
    int difference[3];

    do begin
      difference[0] = 4 * random_range(-5000, 5000);
      difference[1] = 4 * random_range(-5000, 5000);
      difference[2] = difference[1] - difference[0];
    end while (difference[2] > 28000 || difference[2] < -28000);

    place_hit(0, t0, 0);
    for (int layer = 0; layer < 3; layer++) begin
      int sum;
      sum = map_sum(map_word(layer_address(3 * detector + layer, difference[layer])))
          + 4 * random_range(-3, 2) + 2;
      place_hit(2 * layer + 1 <= 3 ? 0 : 1, t0 + (sum + difference[layer]) / 2, 2 * layer + 1);
      place_hit(2 * layer + 2 <= 3 ? 0 : 1, t0 + (sum - difference[layer]) / 2, 2 * layer + 2);
    end
  endfunction

  task automatic test_lowrate();
    logic [31:0] counter [12];
    int          particles[2];
    int          halfwrap[2];
    int          total_particles;
    int          total_right;
    int          total_missing;
    int          total_wrong;
    int          total_unknown;

    lag_maps      = 1;
    arrivals      = '{0, 0};
    words_offered = '{0, 0};
    mcp_offered   = '{0, 0};
    start_up();

    random_state   = 32'h9E37_79B9 ^ (lag_seed * 32'h0101_0101);
    hit_origin     = 64'h10_0000;
    release_origin = $realtime + 2000.0;
    for (int detector = 0; detector < 2; detector++) begin
      real    at_ns;
      longint previous;
      period_hits[0].delete();
      period_hits[1].delete();
      particles[detector] = 0;
      halfwrap[detector]  = 0;
      previous = -1;
      at_ns    = real'(random_range(1000, 20000));
      while (at_ns < LOW_RATE_RUN_NS) begin
        longint t0;
        t0 = hit_origin + (longint'(at_ns * BINS_PER_NS) & ~longint'(1));
        if (previous >= 0 && (t0 - previous) % TIME_WRAP >= TIME_WRAP / 2)
          halfwrap[detector]++;
        low_rate_particle(detector, t0);
        particles[detector]++;
        previous = t0;
        at_ns += low_rate_gap_ns();
      end
      for (int lane = 0; lane < 2; lane++)
        for (int index = 0; index < period_hits[lane].size(); index++)
          send_hit(detector, lane, period_hits[lane][index].at, period_hits[lane][index].channel);
    end

    for (int lane = 0; lane < 4; lane++)
      wait (lane_words[lane].size() == 0);
    wait_stream_quiet(3000.0);

    total_particles = 0;
    total_right     = 0;
    total_missing   = 0;
    total_wrong     = 0;
    total_unknown   = 0;
    for (int detector = 0; detector < 2; detector++) begin
      kdl_event events[$];
      int       next;
      int       right;
      int       missing;
      int       wrong;
      int       unknown;

      models[detector].predict();
      events = models[detector].events;
      check(events.size() == particles[detector],
            $sformatf("bench: detector %0d: the model has %0d events, %0d particles", detector,
                      events.size(), particles[detector]));
      foreach (events[index])
        check(events[index].emits && events[index].class_code == CLASS_THREE,
              $sformatf("bench: detector %0d: the model predicts %s", detector, events[index].describe()));

      // received words in order against the predicted ones, by MCP time
      next    = 0;
      right   = 0;
      missing = 0;
      wrong   = 0;
      unknown = 0;
      for (int k = 0; k < received[detector].size(); k++) begin
        int found;
        found = -1;
        for (int index = next; index < events.size() && found < 0; index++)
          if (events[index].mcp_time == received[detector][k][25:0])
            found = index;
        if (found < 0) begin
          unknown++;
          check(0, $sformatf("detector %0d word %h (%s) fits no predicted event", detector,
                             received[detector][k], word_text(received[detector][k])));
          continue;
        end
        for (int index = next; index < found; index++) begin
          missing++;
          check(0, $sformatf("detector %0d missing word %h (%s)", detector, events[index].word,
                             events[index].describe()));
        end
        if (received[detector][k] == events[found].word) begin
          right++;
        end else begin
          wrong++;
          check(0, $sformatf("detector %0d word %h, expected %h (%s)", detector,
                             received[detector][k], events[found].word, events[found].describe()));
        end
        next = found + 1;
      end
      for (int index = next; index < events.size(); index++) begin
        missing++;
        check(0, $sformatf("detector %0d missing word %h (%s)", detector, events[index].word,
                           events[index].describe()));
      end

      for (int offset = 0; offset < 12; offset++)
        read_register(detector_register(detector, 4 * offset), counter[offset]);
      check(counter[MCP_HITS_OFFSET / 4] == particles[detector] &&
            counter[RESOLVED_OFFSET / 4] == particles[detector] &&
            counter[NO_POSITION_OFFSET / 4] == 0,
            $sformatf("detector %0d: MCP_HITS %0d, EVENTS_RESOLVED %0d, NO_POSITION %0d, %0d particles",
                      detector, counter[MCP_HITS_OFFSET / 4], counter[RESOLVED_OFFSET / 4],
                      counter[NO_POSITION_OFFSET / 4], particles[detector]));
      $display("detector %0d: %0d particles, %0d gaps of half a wrap to a wrap modulo 2^26, %0d words as predicted, NO_POSITION %0d",
               detector, particles[detector], halfwrap[detector], right,
               counter[NO_POSITION_OFFSET / 4]);
      total_particles += particles[detector];
      total_right     += right;
      total_missing   += missing;
      total_wrong     += wrong;
      total_unknown   += unknown;
    end
    $display("lowrate: seed %0d, %0d particles, %0d words as predicted, %0d missing, %0d differ, %0d unpredicted",
             lag_seed, total_particles, total_right, total_missing, total_wrong, total_unknown);
  endtask

  //----------------------------------------------------------------------------
  // Run
  //----------------------------------------------------------------------------
  // +test=NAME,OPTION=VALUE,...
  initial begin
    string items[$];
    int    from;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 10.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "rescue";
    scan_en       = 0;
    test_mode     = 0;
    scan_in       = '0;
    m_axis_tready = 1;
    lag_words     = 6;
    lag_seed      = 1;
    lag_rate      = 0;
    lag_counted   = 0;
    lag_swap      = 0;
    lag_resolved  = -1;
    silent_strays = 700;
    silent_late   = 0;
    silent_held   = 0;

    from = 0;
    for (int k = 0; k <= test_name.len(); k++)
      if (k == test_name.len() || test_name[k] == ",") begin
        items.push_back(test_name.substr(from, k - 1));
        from = k + 1;
      end
    for (int k = 1; k < items.size(); k++) begin
      if (items[k].len() > 4 && items[k].substr(0, 3) == "lag=")
        lag_words = items[k].substr(4, items[k].len() - 1).atoi();
      else if (items[k].len() > 5 && items[k].substr(0, 4) == "seed=")
        lag_seed = items[k].substr(5, items[k].len() - 1).atoi();
      else if (items[k].len() > 7 && items[k].substr(0, 6) == "strays=")
        silent_strays = items[k].substr(7, items[k].len() - 1).atoi();
      else if (items[k] == "swap")
        lag_swap = 1;
      else if (items[k] == "late")
        silent_late = 1;
      else if (items[k].len() > 5 && items[k].substr(0, 4) == "held=")
        silent_held = items[k].substr(5, items[k].len() - 1).atoi();

      else if (items[k].len() > 9 && items[k].substr(0, 8) == "resolved=")
        lag_resolved = items[k].substr(9, items[k].len() - 1).atoi();
      else if (items[k] == "rate")
        lag_rate = 1;
      else if (items[k] == "counted") begin
        lag_rate    = 1;
        lag_counted = 1;
      end
      else
        check(0, {"unknown option ", items[k]});
    end
    // the runs past the first wrap of the time field take longer
    case (items[0])
      "gap", "wrapgap": watchdog_us = 2000;
      "lowrate":        watchdog_us = 5000;
      default:          watchdog_us = 1000;
    endcase
    started = 1;

    case (items[0])
      "rescue":    test_rescue();
      "lag":       test_lag();
      "wrap":      test_wrap();
      "layercopy": test_layercopy();
      "silent":    test_silent();
      "resetcut":  test_resetcut();
      "gap":       test_gap();
      "wrapgap":   test_wrapgap();
      "lowrate":   test_lowrate();
      default:     check(0, {"unknown test ", items[0]});
    endcase
    end_run();
  end

  initial begin
    wait (started);
    #(real'(watchdog_us) * 1000.0);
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
