//------------------------------------------------------------------------------
// latency_tb.sv : lane pin to ring write latency at swept phases
//------------------------------------------------------------------------------
`timescale 1ns/1fs

module latency_tb #(parameter real CORE_PERIOD_NS = 10.0);

  //----------------------------------------------------------------------------
  // Settings
  //----------------------------------------------------------------------------
  localparam real    CORE_PERIOD   = CORE_PERIOD_NS;
  localparam real    LANE_PERIOD   = CORE_PERIOD_NS;
  localparam int     PHASES        = 16;
  localparam int     SEGMENTS      = PHASES * PHASES;
  localparam int     SLOTS         = 24;
  localparam int     LANE_CYCLES   = 2 * SLOTS + 15;
  localparam real    SEGMENT_NS    = (LANE_CYCLES + 1) * CORE_PERIOD;
  localparam real    START_NS      = 500.0;
  localparam real    BOUND_NS      = 8.5 * CORE_PERIOD;
  localparam real    VALID_NS      = 2.2;

  // The TDC stamps a hit this long before it launches beat 0. Its bin is
  // 12.5 ns / 4096 whatever the clock period.
  localparam real    TDC_DELAY_NS  = 40.0;
  localparam real    BINS_PER_NS   = 4096.0 / 12.5;
  localparam longint WRAP          = 64'h400_0000;

  // The stopped lane carries a few words at the start of each segment, so the
  // change from two lanes to one is seen at every phase.
  localparam int     STOPPED_WORDS = 3;

  localparam int LOAD_FULL    = 0;
  localparam int LOAD_SKEW    = 1;
  localparam int LOAD_STOPPED = 2;
  localparam int LOADS        = 3;

  //----------------------------------------------------------------------------
  // Design under test
  //----------------------------------------------------------------------------
  logic       core_clk;
  logic       core_rst_n;
  logic       lane_rst_n;
  logic       lane_clk     [2];
  logic [7:0] lane_data    [2];
  logic       lane_frame   [2];

  wire        head_valid   [2];
  wire [31:0] head_word    [2];
  wire        head_aged    [2];
  wire        quiet        [2];
  wire        pop          [2];
  wire        cnt_accepted [2];
  wire        cnt_filtered [2];
  wire        cnt_lost     [2];
  wire        cnt_framing  [2];

  wire        ring_we;
  wire [8:0]  ring_waddr;
  wire [31:0] ring_wdata;
  wire        q_valid;
  wire        q_due;
  wire        q_expired;

  genvar l;
  generate
    for (l = 0; l < 2; l = l + 1) begin : g_lane
      kdl_lane_rx #(
        .DETECTOR (0),
        .LANE     (l)
      ) u_lane (
        .lane_clk     (lane_clk[l]),
        .lane_rst_n   (lane_rst_n),
        .lane_data    (lane_data[l]),
        .lane_frame   (lane_frame[l]),
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .scan_en      (1'b0),
        .pop          (pop[l]),
        .head_valid   (head_valid[l]),
        .head_word    (head_word[l]),
        .head_aged    (head_aged[l]),
        .quiet        (quiet[l]),
        .cnt_accepted (cnt_accepted[l]),
        .cnt_filtered (cnt_filtered[l]),
        .cnt_lost     (cnt_lost[l]),
        .cnt_framing  (cnt_framing[l])
      );
    end
  endgenerate

  // The gatherer is replaced by a sink that takes each MCP entry once due.
  kdl_merger u_merger (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (1'b0),
    .cfg_enable      (1'b1),
    .cfg_window      (16'h8000),
    .head_valid0     (head_valid[0]),
    .head_word0      (head_word[0]),
    .head_aged0      (head_aged[0]),
    .lane_quiet0     (quiet[0]),
    .head_valid1     (head_valid[1]),
    .head_word1      (head_word[1]),
    .head_aged1      (head_aged[1]),
    .lane_quiet1     (quiet[1]),
    .pop0            (pop[0]),
    .pop1            (pop[1]),
    .ring_we         (ring_we),
    .ring_waddr      (ring_waddr),
    .ring_wdata      (ring_wdata),
    .wp              (),
    .epoch_start     (),
    .fill            (),
    .last0           (),
    .last0_valid     (),
    .last1           (),
    .last1_valid     (),
    .quiet0          (),
    .quiet1          (),
    .q_valid         (q_valid),
    .q_start         (),
    .q_time          (),
    .q_due           (q_due),
    .q_expired       (q_expired),
    .q_pop           (q_valid & (q_due | q_expired)),
    .cnt_ring_write  (),
    .cnt_discarded   (),
    .cnt_mcp_hit     (),
    .cnt_mcp_dropped (),
    .idle            ()
  );

  //----------------------------------------------------------------------------
  // Bench state
  //----------------------------------------------------------------------------
  typedef struct {
    logic [31:0] ring_word;
    real         last_beat_ns;
    int          load;
    int          segment;
  } sent_word;

  sent_word expected [2][$];

  int          failures;
  int          words_sent    [LOADS];
  int          words_seen    [LOADS];
  real         latency_max   [LOADS];
  real         latency_min   [LOADS];
  real         latency_sum   [LOADS];
  int          worst_lane    [LOADS];
  int          worst_segment [LOADS];
  int          over_bound    [LOADS];
  int          out_of_order  [LOADS];
  int          lane_events   [2];
  int          ring_writes;
  logic [25:0] previous_time;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("%t ERROR %s", $realtime, message);
    end
  endfunction

  //----------------------------------------------------------------------------
  // Load plan
  //----------------------------------------------------------------------------
  function automatic string load_name(int load);
    case (load)
      LOAD_FULL: return "full";
      LOAD_SKEW: return "skewed";
      default:   return "stopped";
    endcase
  endfunction

  function automatic int lane_phase(int lane, int segment);
    return (lane == 0) ? segment % PHASES : segment / PHASES;
  endfunction

  // the lane that is skewed or stopped alternates over the sweep
  function automatic int odd_lane(int segment);
    return (segment + segment / PHASES) % 2;
  endfunction

  function automatic bit slot_used(int lane, int load, int segment, int slot);
    if (slot >= SLOTS) begin
      return 1'b0;
    end
    if (load == LOAD_STOPPED && lane == odd_lane(segment)) begin
      return slot < STOPPED_WORDS;
    end
    return 1'b1;
  endfunction

  function automatic real skew_ns(int lane, int load, int segment);
    if (load == LOAD_SKEW && lane == odd_lane(segment)) begin
      return (3 + segment % 3) * 2 * LANE_PERIOD;
    end
    return 0.0;
  endfunction

  // MCP, u1, u2, v1 on lane 0 and v2, w1, w2 on lane 1
  function automatic logic [2:0] slot_channel(int lane, int slot);
    if (lane == 0) begin
      return 3'(slot % 4);
    end
    return 3'(4 + slot % 3);
  endfunction

  //----------------------------------------------------------------------------
  // Clocks
  //----------------------------------------------------------------------------
  initial begin
    core_clk = 1'b0;
    #(CORE_PERIOD);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  task automatic wait_until(real target_ns);
    if (target_ns > $realtime) begin
      #(target_ns - $realtime);
    end
  endtask

  //----------------------------------------------------------------------------
  // Lane driver
  //----------------------------------------------------------------------------
  // Beats change a quarter period from each edge. Between 2.2 ns after an edge
  // and the change the byte is driven unknown, so that a capture on the wrong
  // edge shows in a four-state run.
  task automatic drive_segment(int lane, int load, int segment, real start_ns);
    real         first_edge;
    real         edge_ns;
    logic [31:0] word;
    logic [7:0]  rise_byte;
    logic [7:0]  fall_byte;
    logic        frame;
    logic [2:0]  channel;
    longint      stamp;
    int          slot;
    sent_word    sent;

    first_edge = start_ns + lane_phase(lane, segment) * LANE_PERIOD / PHASES;
    word       = '0;

    for (int cycle = 0; cycle < LANE_CYCLES; cycle++) begin
      edge_ns = first_edge + cycle * LANE_PERIOD;
      slot    = cycle / 2;
      frame   = 1'b0;

      if (slot_used(lane, load, segment, slot)) begin
        if (cycle % 2 == 0) begin
          channel = slot_channel(lane, slot);
          stamp   = longint'((edge_ns - TDC_DELAY_NS - skew_ns(lane, load, segment)) * BINS_PER_NS);
          stamp   = stamp % WRAP;
          word    = {1'b1, 1'b0, channel, 1'b0, stamp[25:0]};
          frame   = 1'b1;

          sent.ring_word    = {lane[0], 1'b0, channel, 1'b0, stamp[25:0]};
          sent.last_beat_ns = edge_ns + LANE_PERIOD * 1.5;
          sent.load         = load;
          sent.segment      = segment;
          expected[lane].push_back(sent);
          words_sent[load]++;
        end
        rise_byte = (cycle % 2 == 0) ? word[31:24] : word[15:8];
        fall_byte = (cycle % 2 == 0) ? word[23:16] : word[7:0];
      end else begin
        rise_byte = 8'h00;
        fall_byte = 8'h00;
      end

      // rising beat
      wait_until(edge_ns - LANE_PERIOD / 4);
      lane_data[lane]  = rise_byte;
      lane_frame[lane] = frame;
      wait_until(edge_ns);
      lane_clk[lane] = 1'b1;
      wait_until(edge_ns + VALID_NS);
      lane_data[lane]  = 'x;
      lane_frame[lane] = 1'bx;

      // falling beat
      wait_until(edge_ns + LANE_PERIOD / 4);
      lane_data[lane]  = fall_byte;
      lane_frame[lane] = frame;
      wait_until(edge_ns + LANE_PERIOD / 2);
      lane_clk[lane] = 1'b0;
      wait_until(edge_ns + LANE_PERIOD / 2 + VALID_NS);
      lane_data[lane]  = 'x;
      lane_frame[lane] = 1'bx;
    end
  endtask

  //----------------------------------------------------------------------------
  // Ring write monitor
  //----------------------------------------------------------------------------
  // The edge that samples ring_we high is the write, so the values read here
  // are those before the edge.
  always @(posedge core_clk) begin
    if (core_rst_n && ring_we) begin
      int       lane;
      real      latency;
      sent_word sent;

      lane = int'(ring_wdata[31]);
      if (ring_waddr != 9'(ring_writes)) begin
        fail($sformatf("ring address %0d, expected %0d", ring_waddr, 9'(ring_writes)));
      end
      ring_writes++;

      if (expected[lane].size() == 0) begin
        fail($sformatf("lane %0d word %08h written but never sent", lane, ring_wdata));
      end else begin
        sent = expected[lane].pop_front();
        if (ring_wdata !== sent.ring_word) begin
          fail($sformatf("lane %0d wrote %08h, next in lane order is %08h (load %0d, segment %0d)",
                         lane, ring_wdata, sent.ring_word, sent.load, sent.segment));
        end

        // times compared modulo 2^26
        if (ring_writes > 1 && 26'(ring_wdata[25:0] - previous_time) >= 26'h200_0000) begin
          out_of_order[sent.load]++;
        end
        previous_time = ring_wdata[25:0];

        latency = $realtime - sent.last_beat_ns;
        words_seen[sent.load]++;
        latency_sum[sent.load] += latency;
        if (latency > latency_max[sent.load]) begin
          latency_max[sent.load]   = latency;
          worst_lane[sent.load]    = lane;
          worst_segment[sent.load] = sent.segment;
        end
        if (latency < latency_min[sent.load]) begin
          latency_min[sent.load] = latency;
        end
        if (latency > BOUND_NS) begin
          over_bound[sent.load]++;
          if (over_bound[sent.load] <= 5) begin
            fail($sformatf("lane %0d word %08h took %.3f ns (load %0d, phases %0d/%0d)",
                           lane, ring_wdata, latency, sent.load,
                           lane_phase(0, sent.segment), lane_phase(1, sent.segment)));
          end
        end
      end
    end
  end

  // lost, filtered and framing events must never occur
  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (cnt_lost[lane] || cnt_filtered[lane] || cnt_framing[lane]) begin
          lane_events[lane]++;
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Sequence
  //----------------------------------------------------------------------------
  initial begin
    real figure_ns;
    int  figure_load;
    int  pending_words;

    $timeformat(-9, 3, " ns", 14);
    failures    = 0;
    ring_writes = 0;
    for (int load = 0; load < LOADS; load++) begin
      words_sent[load]   = 0;
      words_seen[load]   = 0;
      latency_max[load]  = 0.0;
      latency_min[load]  = 1.0e9;
      latency_sum[load]  = 0.0;
      over_bound[load]   = 0;
      out_of_order[load] = 0;
    end

    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      lane_clk[lane]    = 1'b0;
      lane_data[lane]   = 8'h00;
      lane_frame[lane]  = 1'b0;
      lane_events[lane] = 0;
    end

    // release between edges, with the lane clocks still stopped
    #(10 * CORE_PERIOD + CORE_PERIOD / 2);
    core_rst_n = 1'b1;
    lane_rst_n = 1'b1;

    // sweep
    for (int load = 0; load < LOADS; load++) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        real start_ns;
        start_ns = START_NS + (load * SEGMENTS + segment) * SEGMENT_NS;
        fork
          drive_segment(0, load, segment, start_ns);
          drive_segment(1, load, segment, start_ns);
        join
      end
    end

    // drain
    #(40 * CORE_PERIOD);

    // results
    $display("");
    $display("    Load   Words  Out of order  Minimum ns  Mean ns  Maximum ns  Cycles  Worst lane  Phases  Over bound");
    figure_ns   = 0.0;
    figure_load = 0;
    for (int load = 0; load < LOADS; load++) begin
      $display("%8s  %6d  %12d  %10.3f  %7.3f  %10.3f  %6.3f  %10d   %2d/%2d  %10d",
               load_name(load), words_seen[load], out_of_order[load], latency_min[load],
               latency_sum[load] / ((words_seen[load] > 0) ? words_seen[load] : 1),
               latency_max[load],
               latency_max[load] / CORE_PERIOD, worst_lane[load],
               lane_phase(0, worst_segment[load]), lane_phase(1, worst_segment[load]),
               over_bound[load]);
      if (words_seen[load] != words_sent[load]) begin
        fail($sformatf("load %s: %0d words sent, %0d written", load_name(load),
                       words_sent[load], words_seen[load]));
      end
      if (words_seen[load] == 0) begin
        fail($sformatf("load %s: no word measured", load_name(load)));
      end
      if (latency_max[load] > figure_ns) begin
        figure_ns   = latency_max[load];
        figure_load = load;
      end
    end
    $display("");

    pending_words = expected[0].size() + expected[1].size();
    if (pending_words != 0) begin
      fail($sformatf("%0d words sent but never written", pending_words));
    end
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_events[lane] != 0) begin
        fail($sformatf("lane %0d: %0d lost, filtered or framing events", lane, lane_events[lane]));
      end
    end

    $display("Zero-delay bound %.3f ns, worst load %s", BOUND_NS, load_name(figure_load));
    $display("FIGURE latency_max_ns %.3f", figure_ns);
    $display("FIGURE latency_max_cycles %.3f", figure_ns / CORE_PERIOD);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", failures);
      $fatal(1, "latency bench failed");
    end
    $finish;
  end

endmodule
