//------------------------------------------------------------------------------
// ring_latency_probe.sv : ring latency and gather length probe
//------------------------------------------------------------------------------
// The sign-off bench may not look inside the design, so this probe is bound
// into the testbench only by the latency runs.
module kdl_ring_latency_probe;
  import kdl_model_pkg::*;

  localparam real LIMIT_CYCLES = 10.0;

  typedef struct {
    bit [31:0] ring_word;
    realtime   last_beat;
  } pin_word;

  bit            measuring = 0;
  kdl_lane_model framers[4];
  pin_word       sent[2][2][$];
  bit            rise_frame[4];
  bit [7:0]      rise_data[4];
  int            words[2];
  int            over_limit;
  int            mismatches;
  real           worst_ns[2];
  int            gathers[2];
  int            gather_reads[2];
  int            longest_gather[2];

  // Only the sustained-load runs keep both detectors enabled throughout
  initial begin
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    for (int lane = 0; lane < 4; lane++)
      framers[lane] = new(lane / 2);
    words      = '{0, 0};
    gathers        = '{0, 0};
    gather_reads   = '{0, 0};
    longest_gather = '{0, 0};
    worst_ns   = '{0.0, 0.0};
    over_limit = 0;
    mismatches = 0;
    if (test_name == "workload" || test_name == "worst") begin
      @(negedge kariba_dlr_tb.core_rst_n);
      @(posedge kariba_dlr_tb.core_rst_n);
      #200;
      measuring = 1;
    end
  end

  //----------------------------------------------------------------------------
  // Words at the pins
  //----------------------------------------------------------------------------
  // The word's last beat is taken on the falling edge that ends its second
  // lane cycle.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    always @(posedge kariba_dlr_tb.lane_clk[lane]) begin
      rise_frame[lane] = kariba_dlr_tb.lane_frame[lane];
      rise_data[lane]  = kariba_dlr_tb.lane_data[8 * lane +: 8];
    end

    always @(negedge kariba_dlr_tb.lane_clk[lane]) begin
      bit [31:0] word;
      if (framers[lane].cycle(rise_frame[lane], kariba_dlr_tb.lane_frame[lane], rise_data[lane],
                              kariba_dlr_tb.lane_data[8 * lane +: 8], word) && measuring) begin
        pin_word item;
        item.ring_word = {1'(lane % 2), word[30:27], 1'b0, word[25:0]};
        item.last_beat = $realtime;
        sent[lane / 2][lane % 2].push_back(item);
      end
    end
  end

  //----------------------------------------------------------------------------
  // Ring writes
  //----------------------------------------------------------------------------
  // The edge that samples ring_we high is the write.
  for (genvar detector = 0; detector < 2; detector++) begin : g_detector
    always @(posedge kariba_dlr_tb.core_clk) begin
      if (measuring && kariba_dlr_tb.dut.g_detector[detector].u_detector.ring_we === 1'b1) begin
        bit [31:0] ring_word;
        int        lane;
        ring_word = kariba_dlr_tb.dut.g_detector[detector].u_detector.ring_wdata;
        lane      = ring_word[31];
        if (sent[detector][lane].size() == 0 || sent[detector][lane][0].ring_word != ring_word) begin
          mismatches++;
          kariba_dlr_tb.check(0, $sformatf("latency probe: ring word %h of detector %0d was not next at the pins",
                                           ring_word, detector));
          sent[detector][lane].delete();
        end else begin
          pin_word item;
          real     latency;
          item    = sent[detector][lane].pop_front();
          latency = $realtime - item.last_beat;
          words[detector]++;
          if (latency > worst_ns[detector])
            worst_ns[detector] = latency;
          if (latency > LIMIT_CYCLES * kariba_dlr_tb.period_ns) begin
            over_limit++;
            kariba_dlr_tb.check(0, $sformatf("latency probe: ring word %h took %.3f ns", ring_word,
                                             latency));
          end
        end
      end
    end
  end

  //----------------------------------------------------------------------------
  // Gather length
  //----------------------------------------------------------------------------
  // Ring reads of each gather. A read is issued in every cycle in which a
  // gather is active, and a launch ends the count of the gather before it.
  for (genvar detector = 0; detector < 2; detector++) begin : g_gather
    int reads = 0;

    always @(posedge kariba_dlr_tb.core_clk) begin
      bit read;
      bit launch;
      read   = kariba_dlr_tb.dut.g_detector[detector].u_detector.u_gatherer.ring_re === 1'b1;
      launch = kariba_dlr_tb.dut.g_detector[detector].u_detector.u_gatherer.launch_go === 1'b1;
      if (read)
        reads++;
      if ((launch || !read) && reads != 0) begin
        if (measuring) begin
          gathers[detector]++;
          gather_reads[detector] += reads;
          if (reads > longest_gather[detector])
            longest_gather[detector] = reads;
        end
        reads = 0;
      end
    end
  end

  final begin
    real worst;
    if (measuring) begin
      worst = worst_ns[0] > worst_ns[1] ? worst_ns[0] : worst_ns[1];
      $display("latency probe: %0d and %0d words, worst %.3f and %.3f ns, %0d over %0.0f cycles, %0d not matched",
               words[0], words[1], worst_ns[0], worst_ns[1], over_limit, LIMIT_CYCLES, mismatches);
      for (int detector = 0; detector < 2; detector++)
        $display("gather probe: detector %0d, %0d gathers, %.1f reads on average, longest %0d",
                 detector, gathers[detector],
                 gathers[detector] == 0 ? 0.0 : real'(gather_reads[detector]) / gathers[detector],
                 longest_gather[detector]);
      $display("FIGURE latency_worst_ns %.3f", worst);
      $display("FIGURE latency_worst_cycles %.3f", worst / kariba_dlr_tb.period_ns);
    end
  end

endmodule

bind kariba_dlr_tb kdl_ring_latency_probe u_latency_probe ();
