diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-21 15:38:53.726892170 +0000
+++ b/design.json	2026-12-21 15:38:53.734658504 +0000
@@ -86,7 +86,7 @@
       "+test=regs,dr6,epoch",
       "+test=cases",
       "+test=overlap",
-      "+test=reach,progress,stall,heldlane",
+      "+test=reach,progress,stall,heldlane,stallcount",
       "+test=midreset,lanereset"
     ]
   },
diff -ruN a/rtl/kariba_dlr.v b/rtl/kariba_dlr.v
--- a/rtl/kariba_dlr.v	2026-12-21 15:38:53.722641921 +0000
+++ b/rtl/kariba_dlr.v	2026-12-21 15:38:53.734957745 +0000
@@ -59,6 +59,7 @@
     wire [59:0]  cfg_offset;
     wire [15:0]  cnt_lane;
     wire [21:0]  cnt_det;
+    wire [1:0]   cnt_stall;
     wire [1:0]   det_idle;
     wire [1:0]   empty_det;
     wire [5:0]   map_req;
@@ -164,6 +165,7 @@
                 .cnt_class2        (cnt_det[11*det+8]),
                 .cnt_class3        (cnt_det[11*det+9]),
                 .cnt_no_position   (cnt_det[11*det+10]),
+                .cnt_stall_pass    (cnt_stall[det]),
                 .idle              (det_idle[det])
             );
         end
@@ -243,6 +245,7 @@
         .lane_rst_n (lane_rst_n),
         .cnt_lane   (cnt_lane),
         .cnt_det    (cnt_det),
+        .cnt_stall  (cnt_stall),
         .map_req    (map_req),
         .map_we     (map_we),
         .map_addr   (map_addr),
diff -ruN a/rtl/kdl_detector.v b/rtl/kdl_detector.v
--- a/rtl/kdl_detector.v	2026-12-21 15:38:53.723556504 +0000
+++ b/rtl/kdl_detector.v	2026-12-21 15:38:53.735175743 +0000
@@ -49,6 +49,7 @@
     output wire         cnt_class2,
     output wire         cnt_class3,
     output wire         cnt_no_position,
+    output wire         cnt_stall_pass,
     output wire         idle
 );
 
@@ -170,6 +171,8 @@
         .last1_valid       (last1_valid),
         .quiet0            (quiet0),
         .quiet1            (quiet1),
+        .lane_quiet0       (lane_quiet0),
+        .lane_quiet1       (lane_quiet1),
         .ring_re           (ring_re),
         .ring_raddr        (ring_raddr),
         .ring_rdata        (ring_rdata),
@@ -185,6 +188,7 @@
         .fill_time         (fill_time),
         .cnt_mcp_expired   (cnt_mcp_expired),
         .cnt_cand_overflow (cnt_cand_overflow),
+        .cnt_stall_pass    (cnt_stall_pass),
         .idle              (gatherer_idle)
     );
 
diff -ruN a/rtl/kdl_gatherer.v b/rtl/kdl_gatherer.v
--- a/rtl/kdl_gatherer.v	2026-12-21 15:38:53.723693621 +0000
+++ b/rtl/kdl_gatherer.v	2026-12-21 15:38:53.735405744 +0000
@@ -25,6 +25,8 @@
     input  wire        last1_valid,
     input  wire        quiet0,
     input  wire        quiet1,
+    input  wire        lane_quiet0,
+    input  wire        lane_quiet1,
 
     output wire        ring_re,
     output reg  [8:0]  ring_raddr,
@@ -48,6 +50,7 @@
 
     output reg         cnt_mcp_expired,
     output reg         cnt_cand_overflow,
+    output reg         cnt_stall_pass,
     output wire        idle
 );
 
@@ -106,6 +109,10 @@
 
     wire lanes_ready = (passed0 || quiet0) && (passed1 || quiet1);
 
+    // A lane that is neither needed nor quiet by the 4-cycle rule passed
+    // step 1 by the 64-cycle stall rule alone.
+    wire stall_only = (!passed0 && !lane_quiet0) || (!passed1 && !lane_quiet1);
+
     //--------------------------------------------------------------------------
     // Read issue
     //--------------------------------------------------------------------------
@@ -341,9 +348,11 @@
             fill_done       <= 1'b0;
             fill_half       <= 1'b0;
             cnt_mcp_expired <= 1'b0;
+            cnt_stall_pass  <= 1'b0;
         end else begin
             fill_done       <= done_loaded;
             cnt_mcp_expired <= drop || launch_lap || lap;
+            cnt_stall_pass  <= launch && stall_only;
 
             if (launch_go) begin
                 own[next_half]     <= 1'b1;
diff -ruN a/rtl/kdl_regs.v b/rtl/kdl_regs.v
--- a/rtl/kdl_regs.v	2026-12-21 15:38:53.724776228 +0000
+++ b/rtl/kdl_regs.v	2026-12-21 15:38:53.735621367 +0000
@@ -29,6 +29,7 @@
 
     input  wire [15:0]  cnt_lane,
     input  wire [21:0]  cnt_det,
+    input  wire [1:0]   cnt_stall,
 
     output reg  [5:0]   map_req,
     output reg          map_we,
@@ -45,6 +46,7 @@
 
     localparam NUM_LANE_COUNTERS = 16;
     localparam NUM_DET_COUNTERS  = 22;
+    localparam NUM_ADDED         = 2;
 
     //--------------------------------------------------------------------------
     // Crossing half reset
@@ -162,9 +164,11 @@
     // first count after the clear. Each counter is held as two 16-bit halves
     // and a wrap of the low half reaches the high half one cycle later, so the
     // read adds a pending carry to give the exact count.
-    localparam NUM_COUNTERS = NUM_LANE_COUNTERS + NUM_DET_COUNTERS;
+    // STALL_PASS of each detector comes last, at offset 0x2C of its block, so
+    // that the other counters keep their indices.
+    localparam NUM_COUNTERS = NUM_LANE_COUNTERS + NUM_DET_COUNTERS + NUM_ADDED;
 
-    wire [NUM_COUNTERS-1:0]    count_event = {cnt_det, cnt_lane};
+    wire [NUM_COUNTERS-1:0]    count_event = {cnt_stall, cnt_det, cnt_lane};
     wire [NUM_COUNTERS-1:0]    count_select;
     wire [16*NUM_COUNTERS-1:0] count_low;
     wire [16*NUM_COUNTERS-1:0] count_high;
@@ -175,8 +179,10 @@
         for (index = 0; index < NUM_COUNTERS; index = index + 1) begin : g_count
             localparam [11:0] WORD = (index < NUM_LANE_COUNTERS)
                                    ? 12'h040 + 8 * (index / 4) + (index % 4)
-                                   : 12'h080 + 16 * ((index - NUM_LANE_COUNTERS) / 11)
-                                     + ((index - NUM_LANE_COUNTERS) % 11);
+                                   : (index < NUM_LANE_COUNTERS + NUM_DET_COUNTERS)
+                                   ? 12'h080 + 16 * ((index - NUM_LANE_COUNTERS) / 11)
+                                     + ((index - NUM_LANE_COUNTERS) % 11)
+                                   : 12'h08B + 16 * (index - NUM_LANE_COUNTERS - NUM_DET_COUNTERS);
             reg [15:0] low;
             reg [15:0] high;
             reg        carry;
diff -ruN a/tb/kariba_dlr_tb.sv b/tb/kariba_dlr_tb.sv
--- a/tb/kariba_dlr_tb.sv	2026-12-21 15:38:53.725140630 +0000
+++ b/tb/kariba_dlr_tb.sv	2026-12-21 15:38:53.736152963 +0000
@@ -786,6 +786,9 @@
   localparam int CLASS2          = 8;
   localparam int CLASS3          = 9;
   localparam int NO_POSITION     = 10;
+  localparam int STALL_PASS      = 11;
+
+  localparam int DETECTOR_COUNTERS = 12;
 
   localparam logic [31:0] ID_VALUE     = 32'h4B44_4C52;
   // PARAM with the candidate depth field left at 0
@@ -921,7 +924,7 @@
   // counters
   typedef struct {
     bit [31:0] lane[4][4];
-    bit [31:0] detector[2][11];
+    bit [31:0] detector[2][DETECTOR_COUNTERS];
   } counter_set;
 
   // event generation
@@ -1293,7 +1296,7 @@
       for (int counter = 0; counter < 4; counter++)
         read_register(lane_counter(lane, counter), counters.lane[lane][counter]);
     for (int detector = 0; detector < 2; detector++)
-      for (int counter = 0; counter < 11; counter++)
+      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
         read_register(detector_counter(detector, counter), counters.detector[detector][counter]);
   endtask
 
@@ -1573,7 +1576,7 @@
       for (int counter = 0; counter < 4; counter++)
         counters.lane[lane][counter] = 0;
     for (int detector = 0; detector < 2; detector++)
-      for (int counter = 0; counter < 11; counter++)
+      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
         counters.detector[detector][counter] = 0;
     return counters;
   endfunction
@@ -1799,7 +1802,7 @@
     expect_register(REG_LAYER, 32'h03FF_000F, LAYER_RESET, "LAYER 0 after core reset");
 
     // maps are memories and keep their contents
-    for (int k = 0; k < 6; k++) begin
+    for (int k = 0; k < 10; k++) begin
       int layer;
       int word;
       layer = k % 3;
@@ -2479,7 +2482,7 @@
                 $sformatf("reset %0d: lane %0d counter %0d reads %0d", attempt, lane, counter,
                           finish.lane[lane][counter]));
       for (int detector = 0; detector < 2; detector++)
-        for (int counter = 0; counter < 11; counter++)
+        for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
           check(finish.detector[detector][counter] == 0,
                 $sformatf("reset %0d: detector %0d counter %0d reads %0d", attempt, detector,
                           counter, finish.detector[detector][counter]));
@@ -2537,7 +2540,7 @@
         check(start.lane[lane][counter] == 0, $sformatf("lane %0d counter %0d not 0 after reset",
                                                          lane, counter));
     for (int detector = 0; detector < 2; detector++)
-      for (int counter = 0; counter < 11; counter++)
+      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
         check(start.detector[detector][counter] == 0,
               $sformatf("detector %0d counter %0d not 0 after reset", detector, counter));
 
@@ -2593,7 +2596,7 @@
     expect_error(1, 16'h000E, 3'd2, "unaligned write");
     expect_error(0, map_address_of(2, 5) + 16'd1, 3'd2, "unaligned map read");
     unmapped = '{16'h0018, 16'h001C, 16'h0038, 16'h0040, 16'h00FC, 16'h0110, 16'h0180,
-                 16'h022C, 16'h023C, 16'h026C, 16'h0280, 16'h0400, 16'h0FFC, 16'h2800,
+                 16'h0230, 16'h023C, 16'h0270, 16'h0280, 16'h0400, 16'h0FFC, 16'h2800,
                  16'h2FFC, 16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
     foreach (unmapped[k]) begin
       expect_error(0, unmapped[k], 3'd2, "read of unmapped address");
@@ -2607,7 +2610,7 @@
     for (int lane = 0; lane < 4; lane++) begin
       int detector;
       detector = lane / 2;
-      for (int k = 0; k < 6; k++) begin
+      for (int k = 0; k < 10; k++) begin
         stim.queue_raw(lane, 2, 4'b1100, hit_word(stim.lane_channel(lane, k), 26'(1000 * k + 100 * lane + 1)));
         stim.queue_raw(lane, 1, 4'b0000, 0);
       end
@@ -2660,7 +2663,7 @@
       for (int counter = 0; counter < 4; counter++)
         write_register(lane_counter(lane, counter), 32'hFFFF_FFFF);
     for (int detector = 0; detector < 2; detector++)
-      for (int counter = 0; counter < 11; counter++)
+      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
         write_register(detector_counter(detector, counter), 32'h1);
     read_counters(finish);
     for (int lane = 0; lane < 4; lane++)
@@ -2669,7 +2672,7 @@
               $sformatf("lane %0d counter %0d reads %0d after a write", lane, counter,
                         finish.lane[lane][counter]));
     for (int detector = 0; detector < 2; detector++)
-      for (int counter = 0; counter < 11; counter++)
+      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
         check(finish.detector[detector][counter] == 0,
               $sformatf("detector %0d counter %0d reads %0d after a write", detector, counter,
                         finish.detector[detector][counter]));
@@ -3034,6 +3037,284 @@
   endtask
 
   //----------------------------------------------------------------------------
+  // stallcount: STALL_PASS with and without the stall rule
+  //----------------------------------------------------------------------------
+  // The event of the stall test on either detector, with its three map words
+  // loaded for both. A lane that must stay busy without time sends type-0
+  // words or holds its frame line at 1, so that its filtered or framing count
+  // moves every two lane cycles and the 4-cycle rule never finds it quiet.
+  localparam logic [31:0] UNTIMED_WORD = {1'b0, 4'd0, 1'b0, 26'h2A_AAAA};
+
+  localparam int HITS_SECOND = 0;
+  localparam int HITS_SPLIT  = 1;
+  localparam int HITS_FIRST  = 2;
+
+  bit [63:0] stall_reference;
+  longint    stall_t0[2];
+  int        stall_events[2];
+  int        stall_expected[2];
+
+  // All seven hits on lane 2d + 1, on lane 2d, or split as the TDC sends them.
+  // Events queued before the lane has sent the last one need their own ahead.
+  task automatic stall_event(int detector, int placement, longint ahead = 0);
+    realtime now;
+    stall_t0[detector] = stim.fresh_t0(detector, 64'h4_0000 + ahead);
+    now = $realtime;
+    for (int k = 0; k < 7; k++) begin
+      int lane;
+      lane = 2 * detector + (placement == HITS_FIRST ? 0 : placement == HITS_SECOND ? 1
+                             : STALL_CHANNEL[k] <= 3 ? 0 : 1);
+      stim.queue_hit(lane, stall_t0[detector] + STALL_RELATIVE[k], 8 * detector + STALL_CHANNEL[k],
+                     0, now);
+    end
+    stim.events_issued[detector]++;
+    stall_events[detector]++;
+  endtask
+
+  // One word from each detector in the mask, with the position and class of
+  // the reference event and the event's own MCP time
+  task automatic expect_words(bit [1:0] mask, int words_before[2], string name);
+    realtime give_up;
+    give_up = $realtime + 20000.0;
+    for (int detector = 0; detector < 2; detector++)
+      if (mask[detector])
+        while (received[detector].size() == words_before[detector] && $realtime < give_up)
+          #(period_ns);
+    core_edges(100);
+    for (int detector = 0; detector < 2; detector++) begin
+      bit [63:0] word;
+      check(received[detector].size() == words_before[detector] + int'(mask[detector]),
+            $sformatf("%s: %0d words of detector %0d, expected %0d", name,
+                      received[detector].size() - words_before[detector], detector,
+                      mask[detector]));
+      if (!mask[detector] || received[detector].size() <= words_before[detector])
+        continue;
+      word = received[detector][words_before[detector]];
+      check(word[63] == detector && word[62:26] == stall_reference[62:26] &&
+            word[25:0] == stall_t0[detector][25:0],
+            $sformatf("%s: detector %0d word %h, expected %h with MCP time %07h", name, detector,
+                      word, stall_reference, stall_t0[detector][25:0]));
+    end
+  endtask
+
+  task automatic expect_stall_pass(string name);
+    expect_register(detector_counter(0, STALL_PASS), 32'hFFFF_FFFF, stall_expected[0],
+                    {name, ": ion STALL_PASS"});
+    expect_register(detector_counter(1, STALL_PASS), 32'hFFFF_FFFF, stall_expected[1],
+                    {name, ": electron STALL_PASS"});
+  endtask
+
+  // One event with the detector's lanes in the given modes from 200 cycles
+  // before it until its word is out. A late lane follows its hits with
+  // channel-7 words past T_end and never falls quiet.
+  task automatic stall_round(int detector, int placement, int first_mode, int second_mode,
+                             int late_lane, bit counted, string name);
+    int words_before[2];
+    int lane;
+
+    lane = 2 * detector;
+    stim.lane_mode[lane]     = first_mode;
+    stim.lane_mode[lane + 1] = second_mode;
+    core_edges(200);
+    words_before = '{received[0].size(), received[1].size()};
+    stall_event(detector, placement);
+    if (late_lane >= 0) begin
+      stim.repeat_word[lane + late_lane] = {1'b1, 4'(8 * detector + 7), 1'b0,
+                                            26'(stall_t0[detector] + 64'h2_0000)};
+      stim.lane_mode[lane + late_lane]   = MODE_REPEAT;
+    end
+    expect_words(detector == 0 ? 2'b01 : 2'b10, words_before, name);
+
+    stim.lane_mode[lane]       = MODE_SPARSE;
+    stim.lane_mode[lane + 1]   = MODE_SPARSE;
+    stim.repeat_word[lane]     = UNTIMED_WORD;
+    stim.repeat_word[lane + 1] = UNTIMED_WORD;
+    stall_expected[detector] += int'(counted);
+    expect_stall_pass(name);
+    core_edges(300);
+  endtask
+
+  task automatic test_stallcount();
+    counter_set  start;
+    counter_set  finish;
+    int          difference[3];
+    int          words_before[2];
+    logic [31:0] data;
+    logic [31:0] overflow_before;
+    real         cycles;
+    realtime     give_up;
+    longint      queued_t0[10];
+
+    start_up(2'b00, 2'b00);
+    difference = '{1000 - 600, 1150 - 450, 950 - 650};
+    for (int layer = 0; layer < 6; layer++) begin
+      int address;
+      address = map_address(difference[layer % 3], layer_shift(stim.layer_register[layer]),
+                            layer_offset(stim.layer_register[layer]));
+      stim.map_table[layer][address] = {17'd1600, 15'd50};
+      write_register(map_address_of(layer, address), stim.map_table[layer][address]);
+    end
+    model_config();
+    set_enable(2'b11);
+    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
+    for (int lane = 0; lane < 4; lane++)
+      stim.repeat_word[lane] = UNTIMED_WORD;
+    read_counters(start);
+    clear_lane_models();
+    stall_events   = '{0, 0};
+    stall_expected = '{0, 0};
+    core_edges(200);
+
+    // reference event, lane 0 empty and so quiet by the 4-cycle rule
+    words_before = '{received[0].size(), received[1].size()};
+    stall_event(0, HITS_SECOND);
+    give_up = $realtime + 20000.0;
+    while (received[0].size() == words_before[0] && $realtime < give_up)
+      #(period_ns);
+    stall_reference = received[0].size() > words_before[0] ? received[0][words_before[0]] : '0;
+    check(class_code(stall_reference) == 1,
+          $sformatf("lane 0 empty: word %h, expected class 1", stall_reference));
+    expect_words(2'b01, words_before, "lane 0 empty");
+    expect_stall_pass("lane 0 empty");
+    core_edges(300);
+
+    // type-0 words on lane 0 that stop 40 cycles before the event, so that
+    // the lane meets both rules at the launch
+    stim.lane_mode[0] = MODE_REPEAT;
+    core_edges(200);
+    stim.lane_mode[0] = MODE_SPARSE;
+    core_edges(40);
+    words_before = '{received[0].size(), received[1].size()};
+    stall_event(0, HITS_SECOND);
+    expect_words(2'b01, words_before, "untimed run before the event");
+    expect_stall_pass("untimed run before the event");
+    core_edges(300);
+
+    // type-0 words on lane 0 around the event, and D in-window u1 hits that
+    // lane 0 sends 80 cycles later, after the gather has captured its end.
+    // Had the gather read them, u1 would hold D + 1 and CAND_OVERFLOW move.
+    stim.lane_mode[0] = MODE_REPEAT;
+    core_edges(200);
+    read_register(detector_counter(0, CAND_OVERFLOW), overflow_before);
+    words_before = '{received[0].size(), received[1].size()};
+    stall_event(0, HITS_SECOND);
+    for (int k = 0; k < stim.depth; k++)
+      stim.queue_hit(0, stall_t0[0] + 3000 + k, 1, 0, $realtime + 80.0 * period_ns);
+    expect_words(2'b01, words_before, "type-0 words on lane 0");
+    stim.lane_mode[0] = MODE_SPARSE;
+    stall_expected[0]++;
+    expect_stall_pass("type-0 words on lane 0");
+    expect_register(detector_counter(0, CAND_OVERFLOW), 32'hFFFF_FFFF, overflow_before,
+                    "type-0 words on lane 0: late hits not gathered");
+    core_edges(300);
+
+    // ten events sent back to back behind the held lane while the stream is
+    // stalled, one count each. The output FIFO, the combiner and the two
+    // halves take seven events, so the last gathers wait for a free half.
+    stim.lane_mode[0] = MODE_REPEAT;
+    core_edges(200);
+    words_before = '{received[0].size(), received[1].size()};
+    sink_mode = READY_LOW;
+    for (int k = 0; k < 10; k++) begin
+      stall_event(0, HITS_SECOND, 64'h4_0000 * k);
+      queued_t0[k] = stall_t0[0];
+    end
+    core_edges(400);
+    sink_mode = READY_ALWAYS;
+    give_up = $realtime + 20000.0;
+    while (received[0].size() < words_before[0] + 10 && $realtime < give_up)
+      #(period_ns);
+    core_edges(100);
+    check(received[0].size() == words_before[0] + 10,
+          $sformatf("ten events queued: %0d words", received[0].size() - words_before[0]));
+    for (int k = 0; k < 10 && words_before[0] + k < received[0].size(); k++)
+      check(received[0][words_before[0] + k][62:26] == stall_reference[62:26] &&
+            received[0][words_before[0] + k][25:0] == queued_t0[k][25:0],
+            $sformatf("ten events queued: word %h, expected MCP time %07h",
+                      received[0][words_before[0] + k], queued_t0[k][25:0]));
+    stim.lane_mode[0] = MODE_SPARSE;
+    stall_expected[0] += 10;
+    expect_stall_pass("ten events queued");
+    core_edges(300);
+
+    // each lane held alone, needed alone, and both held
+    stall_round(0, HITS_FIRST, MODE_SPARSE, MODE_FRAME, -1, 1, "lane 1 frame held at 1");
+    stall_round(0, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 1, 0, "lane 1 past T_end");
+    stall_round(0, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 0, 0, "lane 0 past T_end");
+    stall_round(0, HITS_SPLIT, MODE_SPARSE, MODE_REPEAT, 0, 1,
+                "lane 0 past T_end, type-0 words on lane 1");
+    stall_round(0, HITS_SPLIT, MODE_REPEAT, MODE_REPEAT, -1, 1, "type-0 words on both lanes");
+    cycles = (last_received - (last_word_end[0] > last_word_end[1] ? last_word_end[0]
+                                                                     : last_word_end[1])) / period_ns;
+    $display("type-0 words on both lanes: event word %0.1f core cycles after the last hit's last beat",
+             cycles);
+    check(cycles > 64.0,
+          $sformatf("type-0 words on both lanes: event word after %0.1f core cycles, within the stall rule's 64",
+                    cycles));
+
+    stall_round(1, HITS_SECOND, MODE_SPARSE, MODE_SPARSE, -1, 0, "lane 2 empty");
+    stall_round(1, HITS_SECOND, MODE_FRAME, MODE_SPARSE, -1, 1, "lane 2 frame held at 1");
+    stall_round(1, HITS_FIRST, MODE_SPARSE, MODE_REPEAT, -1, 1, "type-0 words on lane 3");
+    stall_round(1, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 1, 0, "lane 3 past T_end");
+    stall_round(1, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 0, 0, "lane 2 past T_end");
+
+    // a read leaves the count, a write of any value clears it
+    expect_stall_pass("second read");
+    write_register(detector_counter(0, STALL_PASS), 32'h0000_0005);
+    stall_expected[0] = 0;
+    expect_stall_pass("ion STALL_PASS written");
+    write_register(detector_counter(1, STALL_PASS), 32'h0000_0000);
+    stall_expected[1] = 0;
+    expect_stall_pass("electron STALL_PASS written");
+
+    // both detectors at once, a held lane on each, for a run of events
+    set_lanes(MODE_REPEAT, MODE_SPARSE, MODE_SPARSE, MODE_FRAME);
+    core_edges(200);
+    for (int round = 0; round < 31; round++) begin
+      words_before = '{received[0].size(), received[1].size()};
+      stall_event(0, HITS_SECOND);
+      stall_event(1, HITS_FIRST);
+      expect_words(2'b11, words_before, $sformatf("both detectors, event %0d", round));
+    end
+    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
+    stall_expected = '{31, 31};
+    expect_stall_pass("both detectors");
+    core_edges(400);
+
+    // every event resolved and nothing else moved
+    read_counters(finish);
+    for (int detector = 0; detector < 2; detector++) begin
+      check(count_delta(start, finish, detector, MCP_HITS) == stall_events[detector] &&
+            count_delta(start, finish, detector, EVENTS_RESOLVED) == stall_events[detector] &&
+            count_delta(start, finish, detector, CLASS1) == stall_events[detector],
+            $sformatf("detector %0d: MCP_HITS %0d, EVENTS_RESOLVED %0d, CLASS1 %0d for %0d events",
+                      detector, count_delta(start, finish, detector, MCP_HITS),
+                      count_delta(start, finish, detector, EVENTS_RESOLVED),
+                      count_delta(start, finish, detector, CLASS1), stall_events[detector]));
+      check(count_delta(start, finish, detector, MCP_DROPPED) == 0 &&
+            count_delta(start, finish, detector, MCP_EXPIRED) == 0 &&
+            count_delta(start, finish, detector, CAND_OVERFLOW) == 0,
+            $sformatf("detector %0d: MCP hits dropped or expired, or candidates lost", detector));
+    end
+    check(check_lanes(start, finish, 1) == 0, "hit words lost");
+    check(stim.faults == 0, "bench could not build every event");
+
+    // hresetn alone keeps the counts, core_rst_n clears them
+    hresetn = 0;
+    hclk_edges(3);
+    release_at_hclk(0);
+    hclk_edges(2);
+    expect_stall_pass("after hresetn");
+    core_rst_n = 0;
+    #400;
+    @(negedge core_clk);
+    core_rst_n = 1;
+    settled_read(REG_ID, data);
+    stall_expected = '{0, 0};
+    expect_stall_pass("after core_rst_n");
+  endtask
+
+  //----------------------------------------------------------------------------
   // ahbreset: the AHB-Lite port through each reset alone, in mid-traffic
   //----------------------------------------------------------------------------
   // Drives hsel and an IDLE for the given number of cycles from the next
@@ -3546,6 +3827,7 @@
         "shortreset": test_shortreset();
         "stall":     test_stall();
         "heldlane":  test_heldlane();
+        "stallcount": test_stallcount();
         default:     check(0, {"unknown test ", test_list[index]});
       endcase
       if (test_list.size() > 1)
diff -ruN a/tests/unit/ahb_tb.sv b/tests/unit/ahb_tb.sv
--- a/tests/unit/ahb_tb.sv	2026-12-21 15:38:53.726005941 +0000
+++ b/tests/unit/ahb_tb.sv	2026-12-21 15:39:07.113865506 +0000
@@ -17,7 +17,7 @@
     always #6.25 core_clk = ~core_clk;
 
     initial begin
-        #400000;
+        #1600000;
         $display("BENCH FAIL watchdog");
         $finish;
     end
@@ -51,6 +51,8 @@
     reg  [15:0]  cnt_lane = 16'd0;
     reg  [21:0]  cnt_det = 22'd0;
     reg          count_on_start = 1'b0;
+    reg  [1:0]   cnt_stall = 2'd0;
+    reg  [1:0]   stall_on_start = 2'd0;
     wire [1:0]   cfg_enable;
     wire [15:0]  cfg_window;
     wire [15:0]  cfg_tol;
@@ -118,6 +120,7 @@
         .lane_rst_n (lane_rst_n),
         .cnt_lane   (cnt_lane),
         .cnt_det    (cnt_det | {18'd0, count_on_start & u_regs.start, 3'd0}),
+        .cnt_stall  (cnt_stall | (stall_on_start & {2{u_regs.start}})),
         .map_req    (map_req),
         .map_we     (map_we),
         .map_addr   (map_addr),
@@ -512,7 +515,13 @@
         expect_error(1'b1, 16'h001C, 3'b010);
         expect_error(1'b0, 16'h0038, 3'b010);
         expect_error(1'b0, 16'h0110, 3'b010);
-        expect_error(1'b0, 16'h022C, 3'b010);
+        // STALL_PASS (ECO 1) is mapped at 0x2C of each counter block, and the
+        // word after it is not
+        expect_read(16'h022C, 32'd0);
+        expect_read(16'h026C, 32'd0);
+        expect_error(1'b0, 16'h0230, 3'b010);
+        expect_error(1'b0, 16'h0270, 3'b010);
+        expect_error(1'b1, 16'h0230, 3'b010);
         expect_error(1'b0, 16'h0300, 3'b010);
         expect_error(1'b0, 16'h2800, 3'b010);
         expect_error(1'b1, 16'h2FFC, 3'b010);
@@ -535,12 +544,14 @@
         expect_read(16'h0268, 32'd5);
         for (k = 0; k < 38; k = k + 1) begin
             @(posedge core_clk);
-            cnt_lane <= 16'hFFFF;
-            cnt_det  <= 22'h3F_FFFF;
+            cnt_lane  <= 16'hFFFF;
+            cnt_det   <= 22'h3F_FFFF;
+            cnt_stall <= 2'b11;
         end
         @(posedge core_clk);
-        cnt_lane <= 16'h0000;
-        cnt_det  <= 22'h00_0000;
+        cnt_lane  <= 16'h0000;
+        cnt_det   <= 22'h00_0000;
+        cnt_stall <= 2'b00;
         for (k = 0; k < 4; k = k + 1) begin
             expect_read(16'h0100 + 32 * k, 32'd38);
             expect_read(16'h010C + 32 * k, 32'd38);
@@ -549,11 +560,36 @@
             expect_read(16'h0200 + 4 * k, 32'd38);
             expect_read(16'h0240 + 4 * k, (k == 10) ? 32'd43 : 32'd38);
         end
+        expect_read(16'h022C, 32'd38);
+        expect_read(16'h026C, 32'd38);
         // an event in the clearing cycle is the first count after the clear
         count_on_start = 1'b1;
         expect_write(16'h020C, 32'd0, 1'b0);
         count_on_start = 1'b0;
         expect_read(16'h020C, 32'd1);
+        // the same for STALL_PASS, whose clear leaves the other detector's
+        // count, and a read changes nothing
+        stall_on_start = 2'b01;
+        expect_write(16'h022C, 32'd0, 1'b0);
+        stall_on_start = 2'b00;
+        expect_read(16'h022C, 32'd1);
+        expect_read(16'h022C, 32'd1);
+        expect_read(16'h026C, 32'd38);
+        // an event in the cycle of a read is counted after the value read
+        stall_on_start = 2'b10;
+        expect_read(16'h026C, 32'd38);
+        stall_on_start = 2'b00;
+        expect_read(16'h026C, 32'd39);
+        expect_write(16'h026C, 32'h0000_0000, 1'b0);
+        expect_read(16'h026C, 32'd0);
+        expect_read(16'h022C, 32'd1);
+        // the carry from the low half into the high half: 65,537 events
+        @(posedge core_clk);
+        cnt_stall <= 2'b10;
+        repeat (65537) @(posedge core_clk);
+        cnt_stall <= 2'b00;
+        expect_read(16'h026C, 32'h0001_0001);
+        expect_read(16'h022C, 32'd1);
 
         // maps: refused while enabled or not drained
         count_before = map_writes;
@@ -609,6 +645,15 @@
         end
         $display("core reset: %0d accesses refused after release", k - 1);
         expect_read(16'h000C, 32'h0000_8000);
+        // core_rst_n clears STALL_PASS; three events to keep through hresetn
+        expect_read(16'h022C, 32'd0);
+        expect_read(16'h026C, 32'd0);
+        repeat (3) begin
+            @(posedge core_clk);
+            cnt_stall <= 2'b01;
+            @(posedge core_clk);
+            cnt_stall <= 2'b00;
+        end
 
         // access in the first cycle after hresetn ends
         expect_write(16'h000C, 32'h0000_4321, 1'b0);
@@ -621,6 +666,7 @@
             errors = errors + 1;
         end
         $display("hresetn: first access took %0d wait states", last_waits);
+        expect_read(16'h022C, 32'd3);
 
         // AMBA 3 AHB-Lite, chapter 7: hreadyout high through hresetn, and IDLE
         // gets a zero-wait OKAY also while the synchronizer holds the domain
diff -ruN a/tests/unit/gather_tb.sv b/tests/unit/gather_tb.sv
--- a/tests/unit/gather_tb.sv	2026-12-21 15:38:53.726222567 +0000
+++ b/tests/unit/gather_tb.sv	2026-12-21 15:38:53.737019065 +0000
@@ -84,6 +84,8 @@
     reg        last1_valid = 1'b0;
     reg        quiet0 = 1'b0;
     reg        quiet1 = 1'b0;
+    reg        lane_quiet0 = 1'b0;
+    reg        lane_quiet1 = 1'b0;
     reg        epoch_start = 1'b0;
 
     //--------------------------------------------------------------------------
@@ -128,6 +130,7 @@
     wire [15:0] cand_value;
     wire        cnt_mcp_expired;
     wire        cnt_cand_overflow;
+    wire        cnt_stall_pass;
     wire        idle;
 
     kdl_gatherer #(.DEPTH(DEPTH)) dut (
@@ -149,6 +152,8 @@
         .last1_valid       (last1_valid),
         .quiet0            (quiet0),
         .quiet1            (quiet1),
+        .lane_quiet0       (lane_quiet0),
+        .lane_quiet1       (lane_quiet1),
         .ring_re           (ring_re),
         .ring_raddr        (ring_raddr),
         .ring_rdata        (ring_rdata),
@@ -164,6 +169,7 @@
         .fill_time         (fill_time),
         .cnt_mcp_expired   (cnt_mcp_expired),
         .cnt_cand_overflow (cnt_cand_overflow),
+        .cnt_stall_pass    (cnt_stall_pass),
         .idle              (idle)
     );
 
@@ -202,6 +208,8 @@
     integer fill_count = 0;
     integer expired_count = 0;
     integer overflow_count = 0;
+    integer stall_pass_count = 0;
+    integer stall_pass_stray = 0;
     integer read_count = 0;
     integer first_read_cycle = -1;
     integer last_read_cycle = -1;
@@ -211,7 +219,10 @@
     reg [23:0] last_counts;
     reg [25:0] last_time;
     reg        last_half;
+    reg        popped = 1'b0;
 
+    // A STALL_PASS pulse that does not follow a queue pop by exactly one
+    // cycle is stray. An unknown level counts as a pulse.
     always @(posedge clk) begin
         cycle <= cycle + 1;
         if (ring_re) begin
@@ -241,6 +252,13 @@
         if (cnt_cand_overflow) begin
             overflow_count = overflow_count + 1;
         end
+        if (rst_n && cnt_stall_pass !== 1'b0) begin
+            stall_pass_count = stall_pass_count + 1;
+            if (!popped) begin
+                stall_pass_stray = stall_pass_stray + 1;
+            end
+        end
+        popped <= q_pop;
     end
 
     task automatic clear_records;
@@ -249,6 +267,8 @@
             fill_count = 0;
             expired_count = 0;
             overflow_count = 0;
+            stall_pass_count = 0;
+            stall_pass_stray = 0;
             read_count = 0;
             first_read_cycle = -1;
             last_read_cycle = -1;
@@ -277,6 +297,16 @@
         end
     endtask
 
+    task automatic expect_stall_pass(input integer expected, input [8*64-1:0] what);
+        begin
+            if (stall_pass_count != expected || stall_pass_stray != 0) begin
+                $error("%0s: %0d STALL_PASS pulses, %0d stray, expected %0d", what,
+                       stall_pass_count, stall_pass_stray, expected);
+                errors = errors + 1;
+            end
+        end
+    endtask
+
     //--------------------------------------------------------------------------
     // Stimulus helpers
     //--------------------------------------------------------------------------
@@ -300,6 +330,14 @@
         end
     endtask
 
+    // Lane status, bit l for lane l
+    task automatic set_quiet(input [1:0] quiet, input [1:0] lane_quiet);
+        begin
+            {quiet1, quiet0}           = quiet;
+            {lane_quiet1, lane_quiet0} = lane_quiet;
+        end
+    endtask
+
     task automatic wait_idle;
         integer i;
         begin
@@ -313,6 +351,19 @@
         end
     endtask
 
+    // An MCP word and a u2 hit 50 bins later, gathered at once
+    task automatic gather_event(input [25:0] mcp_time);
+        reg [8:0] start;
+        begin
+            clear_records;
+            start = writer_ptr;
+            write_word(hit(1'b0, 3'd0, mcp_time));
+            write_word(hit(1'b1, 3'd2, mcp_time + 26'd50));
+            push(start, mcp_time, 1'b0);
+            wait_idle;
+        end
+    endtask
+
     //--------------------------------------------------------------------------
     // Tests
     //--------------------------------------------------------------------------
@@ -377,6 +428,7 @@
         check(last_time == t0, "test 1 time");
         // The stop is seen five cycles after the stopping read is issued
         check(read_count == 8 + 4, "test 1 reads end four past the stop");
+        expect_stall_pass(0, "test 1 needed lanes");
         $display("test 1: %0d reads, %0d loads", read_count, load_count);
 
         //----------------------------------------------------------------------
@@ -393,8 +445,7 @@
         end
         last0_valid = 1'b0;
         last1_valid = 1'b0;
-        quiet0 = 1'b1;
-        quiet1 = 1'b1;
+        set_quiet(2'b11, 2'b11);
         queue_due = 1'b0;
         push(start_at[8:0], t0, 1'b0);
         push(start_at[8:0] + 9'd60, t0 + 26'd40, 1'b0);
@@ -409,6 +460,7 @@
         check(read_trace[6*DEPTH] == start_at[8:0] + 9'd60, "test 2 second gather start");
         check(load_count == 12 * DEPTH - 1, "test 2 loads");
         check(overflow_count == 0, "test 2 no overflow");
+        expect_stall_pass(0, "test 2 quiet lanes");
         $display("test 2: %0d reads from cycle %0d to %0d, gap %0d", read_count,
                  first_read_cycle, last_read_cycle, read_gap);
         hold_cycles = 20;
@@ -432,6 +484,7 @@
         check(overflow_count == 3, "test 3 overflow count");
         check(last_counts[7:4] == DEPTH, "test 3 count");
         check(read_count == DEPTH + 4, "test 3 reads end at the captured pointer");
+        expect_stall_pass(0, "test 3 quiet lanes");
 
         //----------------------------------------------------------------------
         // 4. Reads chase a running writer and stop at the captured pointer
@@ -452,6 +505,7 @@
         check(fill_count == 1, "test 4 one fill");
         check(read_count >= 3, "test 4 reads");
         check(expired_count == 0, "test 4 not expired");
+        expect_stall_pass(0, "test 4 quiet lanes");
         $display("test 4: %0d reads, %0d loads", read_count, load_count);
 
         //----------------------------------------------------------------------
@@ -479,12 +533,14 @@
         check(load_count == 0, "test 5 no loads");
         check(read_count == 0, "test 5 no reads");
         check(expired_count == 1, "test 5 expired count");
+        expect_stall_pass(0, "test 5 quiet lanes");
 
         // Start equal to the write pointer
         clear_records;
         push(writer_ptr, t0, 1'b0);
         wait_idle;
         check(fill_count == 0 && read_count == 0 && expired_count == 1, "test 5 start at wp");
+        expect_stall_pass(0, "test 5 start at wp, quiet lanes");
 
         //----------------------------------------------------------------------
         // 6. Expired head and epoch start during a gather
@@ -494,6 +550,7 @@
         push(9'd0, t0, 1'b1);
         wait_idle;
         check(expired_count == 1 && read_count == 0, "test 6 expired head dropped");
+        expect_stall_pass(0, "test 6 expired head");
 
         clear_records;
         t0 = 26'd600000;
@@ -513,6 +570,7 @@
         wait_idle;
         check(fill_count == 0, "test 6 no fill after epoch abort");
         check(expired_count == 1, "test 6 epoch abort counted");
+        expect_stall_pass(0, "test 6 epoch abort, quiet lanes");
 
         //----------------------------------------------------------------------
         // 7. A gather after the aborts still loads normally
@@ -527,6 +585,150 @@
         wait_idle;
         check(fill_count == 1 && load_count == 1, "test 7 one load");
         expect_load(0, last_half, 3'd5, 3'd0, 16'd77);
+        expect_stall_pass(0, "test 7 quiet lanes");
+
+        //----------------------------------------------------------------------
+        // 8. STALL_PASS of gathers that pass step 1
+        //----------------------------------------------------------------------
+        $display("test 8: STALL_PASS");
+        last0_valid = 1'b0;
+        last1_valid = 1'b0;
+
+        // Lane 0, lane 1, then both quiet by the stall rule alone
+        set_quiet(2'b11, 2'b10);
+        gather_event(26'd800000);
+        check(fill_count == 1, "test 8 lane 0 stalled: one fill");
+        expect_stall_pass(1, "test 8 lane 0 stalled");
+
+        set_quiet(2'b11, 2'b01);
+        gather_event(26'd810000);
+        check(fill_count == 1, "test 8 lane 1 stalled: one fill");
+        expect_stall_pass(1, "test 8 lane 1 stalled");
+
+        set_quiet(2'b11, 2'b00);
+        gather_event(26'd820000);
+        check(fill_count == 1, "test 8 both lanes stalled: one fill");
+        expect_stall_pass(1, "test 8 both lanes stalled, one gather");
+
+        // Both lanes quiet by the 4-cycle rule as well
+        set_quiet(2'b11, 2'b11);
+        gather_event(26'd830000);
+        check(fill_count == 1, "test 8 quiet lanes: one fill");
+        expect_stall_pass(0, "test 8 quiet lanes");
+
+        // Lane 0 needed by a word 1 bin past T_end, then also stalled
+        t0 = 26'd840000;
+        last0 = t0 + WINDOW + 26'd1;
+        last0_valid = 1'b1;
+        set_quiet(2'b10, 2'b10);
+        gather_event(t0);
+        check(fill_count == 1, "test 8 lane 0 needed: one fill");
+        expect_stall_pass(0, "test 8 lane 0 needed");
+
+        t0 = 26'd850000;
+        last0 = t0 + WINDOW + 26'd1;
+        set_quiet(2'b11, 2'b10);
+        gather_event(t0);
+        expect_stall_pass(0, "test 8 lane 0 needed and stalled");
+
+        // A word at T_end itself is not past it
+        t0 = 26'd860000;
+        last0 = t0 + WINDOW;
+        gather_event(t0);
+        check(fill_count == 1, "test 8 lane 0 at T_end: one fill");
+        expect_stall_pass(1, "test 8 lane 0 at T_end, stalled");
+        last0_valid = 1'b0;
+
+        // Lane 1 needed and stalled
+        t0 = 26'd870000;
+        last1 = t0 + WINDOW + 26'd1;
+        last1_valid = 1'b1;
+        set_quiet(2'b11, 2'b01);
+        gather_event(t0);
+        expect_stall_pass(0, "test 8 lane 1 needed and stalled");
+        last1_valid = 1'b0;
+
+        // Three gathers with lane 0 stalled, the third waiting for a half
+        clear_records;
+        hold_cycles = 200;
+        set_quiet(2'b11, 2'b10);
+        queue_due = 1'b0;
+        for (i = 0; i < 3; i = i + 1) begin
+            t0 = 26'd880000 + 26'd1000 * i;
+            start_at = writer_ptr;
+            write_word(hit(1'b0, 3'd0, t0));
+            write_word(hit(1'b1, 3'd2, t0 + 26'd50));
+            push(start_at[8:0], t0, 1'b0);
+        end
+        queue_due = 1'b1;
+        wait_idle;
+        check(fill_count == 3, "test 8 waiting gather: three fills");
+        check(last_read_cycle - first_read_cycle > 150, "test 8 third gather waited");
+        expect_stall_pass(3, "test 8 waiting gather counted once");
+        hold_cycles = 20;
+        wait_cycles(200);
+
+        //----------------------------------------------------------------------
+        // 9. STALL_PASS of gathers aborted at once, dropped or aborted later
+        //----------------------------------------------------------------------
+        $display("test 9: STALL_PASS of aborted gathers");
+        set_quiet(2'b11, 2'b10);
+
+        // Start one past the write pointer while the writer writes
+        clear_records;
+        t0 = 26'd900000;
+        queue_due = 1'b0;
+        start_at = writer_ptr + 9'd5;
+        push(start_at[8:0], t0, 1'b0);
+        wait_cycles(4);
+        writer_we   = 1'b1;
+        writer_data = hit(1'b0, 3'd1, t0 + 26'd3);
+        @(negedge clk);
+        while (writer_ptr != start_at[8:0] - 9'd1) begin
+            @(negedge clk);
+        end
+        queue_due = 1'b1;
+        wait_cycles(3);
+        writer_we = 1'b0;
+        wait_idle;
+        check(fill_count == 0 && read_count == 0, "test 9 start at wp + 1: no reads");
+        check(expired_count == 1, "test 9 start at wp + 1: expired");
+        expect_stall_pass(1, "test 9 start at wp + 1, stalled");
+
+        // Start at the write pointer
+        clear_records;
+        push(writer_ptr, t0, 1'b0);
+        wait_idle;
+        check(fill_count == 0 && read_count == 0, "test 9 start at wp: no reads");
+        check(expired_count == 1, "test 9 start at wp: expired");
+        expect_stall_pass(1, "test 9 start at wp, stalled");
+
+        // Expired head, dropped without a gather
+        clear_records;
+        push(9'd0, t0, 1'b1);
+        wait_idle;
+        check(expired_count == 1 && read_count == 0, "test 9 expired head dropped");
+        expect_stall_pass(0, "test 9 expired head, stalled");
+
+        // Epoch start during the gather
+        clear_records;
+        t0 = 26'd910000;
+        start_at = writer_ptr;
+        write_word(hit(1'b0, 3'd0, t0));
+        for (i = 0; i < 30; i = i + 1) begin
+            write_word(hit(1'b0, 3'd1, t0 + 26'd1 + i));
+        end
+        push(start_at[8:0], t0, 1'b0);
+        while (!ring_re) begin
+            @(negedge clk);
+        end
+        wait_cycles(5);
+        epoch_start = 1'b1;
+        @(negedge clk);
+        epoch_start = 1'b0;
+        wait_idle;
+        check(fill_count == 0 && expired_count == 1, "test 9 epoch abort");
+        expect_stall_pass(1, "test 9 epoch abort, stalled");
 
         if (errors == 0) begin
             $display("BENCH PASS");
@@ -538,7 +740,7 @@
 
     initial begin
         #200000;
-        $display("BENCH FAIL watchdog");
+        $fatal(1, "BENCH FAIL watchdog");
         $finish;
     end
 
