//------------------------------------------------------------------------------
// map_cut_tb.sv : map writes cut off by a reset
//------------------------------------------------------------------------------
`timescale 1ns/1ps

module map_cut_tb #(parameter real CORE_PERIOD_NS = 10.0);

  //----------------------------------------------------------------------------
  // Settings
  //----------------------------------------------------------------------------
  function automatic int gcd(int a, int b);
    return b == 0 ? a : gcd(b, a % b);
  endfunction

  localparam real CORE_HALF    = CORE_PERIOD_NS / 2.0;
  localparam real CORE_PERIOD  = CORE_PERIOD_NS;
  localparam real HCLK_PERIOD  = 20.0;
  localparam int  CORE_PS      = int'(CORE_PERIOD_NS * 1000.0);
  localparam int  CORE_RISE_PS = CORE_PS / 2;
  localparam int  HCLK_PS      = 20000;
  localparam int  SLOTS        = CORE_PS / gcd(CORE_PS, HCLK_PS);
  localparam int  MAX_REPORTS  = 30;
  localparam int  BUS_LIMIT    = 200;

  localparam logic [15:0] REG_MAP = 16'h1000;

  // hclk rise minus core_clk rise on the aligned edges, in eighths of the
  // core period
  localparam real PHASES [8] = '{0.0, 0.125 * CORE_PERIOD, 0.25 * CORE_PERIOD,
                                 0.375 * CORE_PERIOD, 0.5 * CORE_PERIOD, 0.625 * CORE_PERIOD,
                                 0.75 * CORE_PERIOD, 0.875 * CORE_PERIOD};

  // Points of each core cycle at which a reset falls, ns after its rising
  // edge. The last lies just ahead of the next edge. Each keeps at least
  // 0.15 ns from every clock edge at every phase, because a reset on an edge
  // is a race in a zero-delay simulation, and the bench fails such a point.
  // The points are fractions of the core period, and the margin holds at
  // 10 ns, where every hclk edge falls on an eighth of it.
  localparam real STEPS [5] = '{0.15, 0.265 * CORE_PERIOD, CORE_HALF + 0.15,
                                0.765 * CORE_PERIOD, CORE_PERIOD - 0.15};

  // hresetn after core_rst_n, ns, from inside the cut answer to past its end
  localparam real HOST_DELAYS [12] = '{0.92, 11.28, 23.78, 37.2, 51.9, 68.78, 86.28, 103.78,
                                       121.28, 138.78, 157.2, 176.28};

  // responses, NONE for a transfer that hresetn ended
  localparam int OKAY  = 0;
  localparam int ERROR = 1;
  localparam int NONE  = 2;

  localparam string RESPONSE_NAMES [3] = '{"OKAY", "ERROR", "none"};

  // outcomes, passing ones first
  localparam int OKAY_WRITTEN      = 0;
  localparam int ERROR_UNCHANGED   = 1;
  localparam int UNJUDGED_OLD      = 2;
  localparam int UNJUDGED_NEW      = 3;
  localparam int ERROR_CHANGED     = 4;
  localparam int OKAY_UNCHANGED    = 5;
  localparam int CORRUPTED         = 6;
  localparam int UNANSWERED        = 7;
  localparam int ACCEPTED_IN_RESET = 8;
  localparam int READ_REFUSED      = 9;
  localparam int OUTCOMES          = 10;
  localparam int FIRST_FAILING     = ERROR_CHANGED;

  localparam string OUTCOME_NAMES [OUTCOMES] = '{"okay_written", "error_unchanged", "unjudged_old",
                                                 "unjudged_new", "error_changed", "okay_unchanged",
                                                 "corrupted", "unanswered", "accepted_in_reset",
                                                 "read_refused"};

  // case groups
  localparam int CORE_CUT     = 0;
  localparam int SHORT_PULSE  = 1;
  localparam int BACK_TO_BACK = 2;
  localparam int IN_RESET     = 3;
  localparam int FIRST_CYCLE  = 4;
  localparam int HOST_CUT     = 5;
  localparam int BOTH_RESETS  = 6;
  localparam int HOST_ALONE   = 7;
  localparam int GROUPS       = 8;

  localparam string GROUP_NAMES [GROUPS] = '{"core_rst_n", "short pulse", "back-to-back",
                                             "in reset", "first cycle", "then hresetn",
                                             "both resets", "hresetn alone"};

  // core_rst_n pulses that end before the cut answer, ns
  localparam real PULSES [2] = '{1.1, 7.3};

  localparam real NO_RESET = -1000.0;

  //----------------------------------------------------------------------------
  // Device
  //----------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        hclk     = 1'b0;
  logic        core_rst_n;
  logic        hresetn;
  logic        lane_clock [4];
  logic [3:0]  lane_clk;
  logic [31:0] lane_data;
  logic [3:0]  lane_frame;
  logic        m_axis_tready;
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  wire         hready;
  logic        scan_en;
  logic        test_mode;
  logic [19:0] scan_in;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire  [19:0] scan_out;

  assign lane_clk = {lane_clock[3], lane_clock[2], lane_clock[1], lane_clock[0]};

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
  always #(CORE_HALF) core_clk = ~core_clk;

  // idle lanes, each clock at its own phase
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      lane_clock[lane] = 1'b0;
      #(1.3 + 3.1 * lane);
      forever #(CORE_HALF) lane_clock[lane] = ~lane_clock[lane];
    end
  end

  // hclk rises on a grid of its phase against core_clk. A new phase
  // stretches one low phase, so the clock never runs fast. hclk_slot numbers
  // each rising edge modulo SLOTS, the hclk periods after which the phase
  // against core_clk repeats, and slot 0 is the edge whose phase is the one
  // asked. At a 10 ns core period SLOTS is 1, so every hclk edge has the
  // phase asked.
  real    hclk_phase = 0.0;
  longint hclk_rise_ps = -HCLK_PS;
  int     hclk_slot;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  initial begin
    forever begin
      longint grid;
      longint next;
      longint index;
      grid  = CORE_RISE_PS + longint'(hclk_phase * 1000.0);
      next  = hclk_rise_ps + HCLK_PS;
      index = (next - grid) / HCLK_PS;
      if (grid + index * HCLK_PS < next)
        index++;
      next = grid + index * HCLK_PS;
      hclk_slot = int'(((index % SLOTS) + SLOTS) % SLOTS);
      #((next - now_ps()) / 1000.0);
      hclk = 1'b1;
      hclk_rise_ps = next;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
    end
  end

  task automatic set_phase(real phase);
    hclk_phase = phase;
    repeat (3) @(posedge hclk);
  endtask

  task automatic align(int slot);
    do
      @(posedge hclk);
    while (hclk_slot != slot);
  endtask

  // first rising edge of core_clk at or after a time
  function automatic longint core_edge_from(longint from_ps);
    longint index;
    index = (from_ps - CORE_RISE_PS + CORE_PS - 1) / CORE_PS;
    return CORE_RISE_PS + index * CORE_PS;
  endfunction

  int bench_errors = 0;

  task automatic reset_at(longint at_ps);
    longint grid;
    grid = CORE_RISE_PS + longint'(hclk_phase * 1000.0);
    if (at_ps % (CORE_PS / 2) == 0 || (at_ps - grid) % (HCLK_PS / 2) == 0) begin
      bench_errors++;
      $display("%t ERROR bench: a reset at %0d ps falls on a clock edge", $realtime, at_ps);
    end
    if (at_ps > now_ps())
      #((at_ps - now_ps()) / 1000.0);
  endtask

  //----------------------------------------------------------------------------
  // Tally
  //----------------------------------------------------------------------------
  int tally [GROUPS][OUTCOMES];
  int serial = 0;
  int reports = 0;
  int load_failures = 0;
  int cut_answers [2] = '{0, 0};

  function automatic logic [31:0] old_value(int number);
    return {number[15:0], 16'h5AC3 ^ number[15:0]};
  endfunction

  function automatic void report(string message);
    reports++;
    if (reports <= MAX_REPORTS)
      $display("%t ERROR %s", $realtime, message);
  endfunction

  // Judges one access against the word read back. Groups that start the
  // access in reset must be refused. In a pair, the first write takes the
  // word from original to middle and the second from middle to written.
  function automatic void judge(int group, string where, int first_response, int response,
                                int read_result, logic [31:0] original, logic [31:0] middle,
                                logic [31:0] written, logic [31:0] word);
    logic [31:0] previous;
    int outcome;
    previous = first_response == OKAY ? middle : original;
    if (read_result != OKAY)
      outcome = READ_REFUSED;
    else if (middle !== original && first_response == ERROR && word === middle)
      outcome = ERROR_CHANGED;
    else if (middle !== original && first_response == OKAY && word === original)
      outcome = OKAY_UNCHANGED;
    else if (response == NONE && group inside {HOST_CUT, BOTH_RESETS, HOST_ALONE})
      outcome = word === previous ? UNJUDGED_OLD : word === written ? UNJUDGED_NEW : CORRUPTED;
    else if (response == NONE)
      outcome = UNANSWERED;
    else if (word !== previous && word !== written)
      outcome = CORRUPTED;
    else if (response == OKAY)
      outcome = word === written ? OKAY_WRITTEN : OKAY_UNCHANGED;
    else
      outcome = word === previous ? ERROR_UNCHANGED : ERROR_CHANGED;
    if (outcome == OKAY_WRITTEN && (group == IN_RESET || group == FIRST_CYCLE))
      outcome = ACCEPTED_IN_RESET;
    tally[group][outcome]++;
    if (outcome >= FIRST_FAILING)
      report($sformatf("%s %s: answered %s%s, %s, old %h new %h read %h",
                       GROUP_NAMES[group], where,
                       middle !== original ? {RESPONSE_NAMES[first_response], " then "} : "",
                       RESPONSE_NAMES[response], OUTCOME_NAMES[outcome], previous, written, word));
  endfunction

  //----------------------------------------------------------------------------
  // Bus
  //----------------------------------------------------------------------------
  // A single slave: the interconnect returns its hreadyout during its data
  // phase and a default slave answers ready otherwise.
  logic data_phase_owner = 1'b0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_phase_owner <= 1'b0;
    else if (hready)
      data_phase_owner <= hsel === 1'b1 && htrans[1] === 1'b1;
  end

  assign hready = data_phase_owner ? hreadyout : 1'b1;

  int protocol_errors = 0;

  always @(negedge hclk) begin
    if (hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      protocol_errors++;
      if (protocol_errors <= MAX_REPORTS)
        $display("%t ERROR hreadyout %b hresp %b during hresetn", $realtime, hreadyout, hresp);
    end
  end

  task automatic bus_idle();
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
  endtask

  task automatic drive_address(bit write, logic [15:0] address);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    hsize  = 3'd2;
    haddr  = address;
  endtask

  // Up to two transfers, the second one's address phase in the first one's
  // last data cycle. Starts at a rising edge of hclk. Inputs change 1 ns
  // after a rising edge and outputs are sampled at the falling edge. A
  // transfer still open when hresetn falls gets NONE.
  int          bus_count;
  bit          bus_write   [2];
  logic [15:0] bus_address [2];
  logic [31:0] bus_wdata   [2];
  int          bus_result  [2];
  logic [31:0] bus_rdata   [2];
  longint      bus_end_ps  [2];

  task automatic bus_run();
    int   pending;
    int   current;
    int   next;
    int   cycles;
    bit   ready;
    bit   response;
    bit   error_first;
    logic [31:0] sampled;

    for (int k = 0; k < 2; k++) begin
      bus_result[k] = NONE;
      bus_rdata[k]  = 'x;
      bus_end_ps[k] = -1;
    end
    #1;
    drive_address(bus_write[0], bus_address[0]);
    pending     = 0;
    next        = 1;
    current     = -1;
    cycles      = 0;
    error_first = 0;

    while (cycles < BUS_LIMIT) begin
      @(negedge hclk);
      ready    = hready;
      response = hresp;
      sampled  = hrdata;
      @(posedge hclk);
      cycles++;
      if (!hresetn)
        break;
      if (ready) begin
        if (current >= 0) begin
          if (response && !error_first) begin
            protocol_errors++;
            report($sformatf("response at %h without its first ERROR cycle",
                             bus_address[current]));
          end
          bus_result[current] = response ? ERROR : OKAY;
          bus_rdata[current]  = response ? 'x : sampled;
          bus_end_ps[current] = now_ps();
        end
        error_first = 0;
        current     = pending;
        #1;
        if (next < bus_count) begin
          drive_address(bus_write[next], bus_address[next]);
          pending = next;
          next++;
        end else begin
          bus_idle();
          pending = -1;
        end
        if (current < 0)
          break;
        hwdata = bus_wdata[current];
      end else if (response) begin
        error_first = 1;
      end
    end
    #1;
    bus_idle();
  endtask

  function automatic logic [15:0] map_address(int layer, int word);
    return REG_MAP + 16'(layer * 16'h400 + word * 4);
  endfunction

  task automatic single(bit write, int layer, int word, logic [31:0] value, output int result,
                        output logic [31:0] data);
    bus_count      = 1;
    bus_write[0]   = write;
    bus_address[0] = map_address(layer, word);
    bus_wdata[0]   = value;
    bus_run();
    result = bus_result[0];
    data   = bus_rdata[0];
  endtask

  //----------------------------------------------------------------------------
  // Case steps
  //----------------------------------------------------------------------------
  int      case_layer;
  int      case_word;
  logic [31:0] case_old;
  logic [31:0] case_new;
  longint  access_start_ps;
  longint  access_edge_ps;

  // Loads the known word on an aligned edge and returns how long the write
  // took, which is the length of the access the case then cuts.
  task automatic prepare(int layer, int slot, output bit loaded, output longint length_ps);
    int   result;
    logic [31:0] unused;
    serial++;
    case_layer = layer;
    case_word  = (serial * 37) % 256;
    case_old   = old_value(serial);
    case_new   = ~case_old;
    align(slot);
    access_start_ps = now_ps();
    single(1, layer, case_word, case_old, result, unused);
    loaded    = result == OKAY;
    length_ps = bus_end_ps[0] - access_start_ps;
    if (!loaded) begin
      load_failures++;
      report($sformatf("load of map %0d word %0d answered %0d", layer, case_word, result));
    end
  endtask

  // Both resets go high again, and the read waits until the core and the
  // hclk side are out of reset: two core_clk edges and four hclk edges.
  task automatic release_and_read(output int result, output logic [31:0] word);
    repeat (3) @(posedge hclk);
    if (!core_rst_n) begin
      @(negedge core_clk);
      core_rst_n = 1'b1;
    end
    if (!hresetn) begin
      @(posedge hclk);
      #1;
      hresetn = 1'b1;
    end
    repeat (5) @(posedge hclk);
    single(0, case_layer, case_word, 0, result, word);
  endtask

  // One access from an aligned edge with core_rst_n, hresetn or both falling
  // at the given times after the first core_clk edge of the access.
  // NO_RESET leaves that reset alone, and a pulse width other than 0 raises
  // core_rst_n again after it. With pair set, a write to the same word runs
  // first and the second one is judged.
  task automatic cut_access(int group, int layer, int slot, bit pair, real core_at, real pulse,
                            real host_at);
    bit      loaded;
    longint  length_ps;
    longint  core_ps;
    longint  host_ps;
    int      read_result;
    logic [31:0] word;
    logic [31:0] middle;
    int      first_response;
    int      response;
    string   where;

    prepare(layer, slot, loaded, length_ps);
    if (!loaded)
      return;
    middle         = case_old;
    bus_count      = 1;
    bus_write[0]   = 1'b1;
    bus_address[0] = map_address(layer, case_word);
    bus_wdata[0]   = case_new;
    if (pair) begin
      middle         = case_old ^ 32'h00FF_FF00;
      case_new       = ~middle;
      bus_count      = 2;
      bus_write[1]   = 1'b1;
      bus_address[1] = bus_address[0];
      bus_wdata[0]   = middle;
      bus_wdata[1]   = case_new;
    end

    align(slot);
    access_start_ps = now_ps();
    access_edge_ps  = core_edge_from(access_start_ps);
    core_ps = core_at == NO_RESET ? -1 : access_edge_ps + longint'(core_at * 1000.0);
    host_ps = host_at == NO_RESET ? -1 : access_edge_ps + longint'(host_at * 1000.0);
    fork
      bus_run();
      if (core_ps >= 0) begin
        reset_at(core_ps);
        core_rst_n = 1'b0;
        if (pulse > 0.0) begin
          #(pulse);
          core_rst_n = 1'b1;
        end
      end
      if (host_ps >= 0) begin
        reset_at(host_ps);
        hresetn = 1'b0;
      end
    join

    where = $sformatf("phase %0.2f slot %0d map %0d word %0d core %0.3f pulse %0.1f host %0.3f",
                      hclk_phase, slot, layer, case_word, core_at, pulse, host_at);
    first_response = pair ? bus_result[0] : OKAY;
    response       = bus_result[pair ? 1 : 0];

    // answers given after the core reset fell
    if (core_ps >= 0 && host_ps < 0 && response != NONE && core_ps < bus_end_ps[pair ? 1 : 0])
      cut_answers[response]++;

    release_and_read(read_result, word);
    judge(group, where, first_response, response, read_result, case_old, middle, case_new,
          word);
  endtask

  // A write whose address phase comes a number of hclk edges after
  // core_rst_n fell, while the core is held in reset
  task automatic write_in_reset(int layer, int slot, int edges);
    bit      loaded;
    longint  length_ps;
    int      result;
    int      read_result;
    logic [31:0] unused;
    logic [31:0] word;

    prepare(layer, slot, loaded, length_ps);
    if (!loaded)
      return;
    align(slot);
    #1.7;
    core_rst_n = 1'b0;
    repeat (edges + 1) @(posedge hclk);
    single(1, layer, case_word, case_new, result, unused);
    release_and_read(read_result, word);
    judge(IN_RESET, $sformatf("phase %0.2f map %0d after %0d edges", hclk_phase, layer, edges),
          OKAY, result, read_result, case_old, case_old, case_new, word);
  endtask

  // A write whose address phase is the first hclk cycle after core_rst_n
  // rises, at a point of the hclk cycle before
  task automatic write_after_release(int layer, int slot, real release_at);
    bit      loaded;
    longint  length_ps;
    int      result;
    int      read_result;
    logic [31:0] unused;
    logic [31:0] word;

    prepare(layer, slot, loaded, length_ps);
    if (!loaded)
      return;
    align(slot);
    #1.7;
    core_rst_n = 1'b0;
    repeat (4) @(posedge hclk);
    #(release_at);
    core_rst_n = 1'b1;
    @(posedge hclk);
    single(1, layer, case_word, case_new, result, unused);
    release_and_read(read_result, word);
    judge(FIRST_CYCLE, $sformatf("phase %0.2f map %0d release %0.1f", hclk_phase, layer,
                                 release_at),
          OKAY, result, read_result, case_old, case_old, case_new, word);
  endtask

  //----------------------------------------------------------------------------
  // Sweeps
  //----------------------------------------------------------------------------
  // The reset falls in every core cycle of the access, from the one before
  // its address phase to the one after its response, at each step or at
  // every step_stride-th. extra is the pulse width or the hresetn delay.
  // For a pair, the second access is swept, from the last data cycle of the
  // first. The span comes from an access that no reset cuts, on the same
  // aligned edge.
  task automatic core_sweep(int group, int layer, int slot, bit pair, int step_stride,
                            real extra);
    bit     loaded;
    longint length_ps;
    longint edge_ps;
    longint from_ps;
    int     first_cycle;
    int     last_cycle;

    prepare(layer, slot, loaded, length_ps);
    if (!loaded)
      return;
    edge_ps = core_edge_from(access_start_ps);
    from_ps = access_start_ps;
    if (pair) begin
      bus_count      = 2;
      bus_write[0]   = 1'b1;
      bus_write[1]   = 1'b1;
      bus_address[0] = map_address(layer, case_word);
      bus_address[1] = bus_address[0];
      bus_wdata[0]   = case_new;
      bus_wdata[1]   = case_old;
      align(slot);
      access_start_ps = now_ps();
      edge_ps   = core_edge_from(access_start_ps);
      bus_run();
      from_ps   = bus_end_ps[0] - HCLK_PS;
      length_ps = bus_end_ps[1] - access_start_ps;
    end
    first_cycle = int'($floor(real'(from_ps - edge_ps) / CORE_PS));
    last_cycle  = int'($floor(real'(access_start_ps + length_ps - edge_ps) / CORE_PS)) + 1;
    for (int cycle = first_cycle; cycle <= last_cycle; cycle++)
      for (int step = 0; step < $size(STEPS); step += step_stride) begin
        real core_at;
        core_at = cycle * CORE_PERIOD + STEPS[step];
        case (group)
          SHORT_PULSE: cut_access(group, layer, slot, pair, core_at, extra, NO_RESET);
          HOST_CUT:    cut_access(group, layer, slot, pair, core_at, 0.0, core_at + extra);
          BOTH_RESETS: cut_access(group, layer, slot, pair, core_at, 0.0, core_at);
          HOST_ALONE:  cut_access(group, layer, slot, pair, NO_RESET, 0.0, core_at);
          default:     cut_access(group, layer, slot, pair, core_at, 0.0, NO_RESET);
        endcase
      end
  endtask

  //----------------------------------------------------------------------------
  // Main sequence
  //----------------------------------------------------------------------------
  initial begin
    int failures;
    int total [OUTCOMES];

    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    lane_data     = '0;
    lane_frame    = '0;
    m_axis_tready = 1'b1;
    hwdata        = '0;
    haddr         = '0;
    hsize         = 3'd2;
    bus_idle();
    for (int group = 0; group < GROUPS; group++)
      for (int outcome = 0; outcome < OUTCOMES; outcome++)
        tally[group][outcome] = 0;

    // Both resets start high and then fall, so that every flop with an
    // asynchronous reset sees its edge.
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    #10;
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    #200;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge hclk);
    #1;
    hresetn = 1'b1;
    repeat (5) @(posedge hclk);

    // Each phase starts with the hresetn cases, so that the record is seen
    // working after them. Each map starts its accesses on its own hclk slot,
    // where SLOTS is above 1.
    foreach (PHASES[index]) begin
      set_phase(PHASES[index]);

      for (int layer = index % 3; layer < 6; layer += 3) begin
        core_sweep(HOST_ALONE, layer, layer % SLOTS, 0, 1, 0.0);
        foreach (HOST_DELAYS[delay])
          core_sweep(HOST_CUT, layer, layer % SLOTS, 0, 5, HOST_DELAYS[delay]);
        core_sweep(BOTH_RESETS, layer, layer % SLOTS, 0, 2, 0.0);
      end

      for (int layer = 0; layer < 6; layer++) begin
        for (int edges = 0; edges < 4; edges++)
          write_in_reset(layer, layer % SLOTS, edges);
        for (int point = 0; point < 4; point++)
          write_after_release(layer, layer % SLOTS, 0.3 + 5.2 * point);
        core_sweep(CORE_CUT, layer, layer % SLOTS, 0, 1, 0.0);
      end

      for (int layer = (index + 1) % 3; layer < 6; layer += 3)
        foreach (PULSES[width])
          core_sweep(SHORT_PULSE, layer, (layer + 2) % SLOTS, 0, 1, PULSES[width]);

      for (int layer = index % 2; layer < 6; layer += 3)
        core_sweep(BACK_TO_BACK, layer, (layer + index) % SLOTS, 1, 1, 0.0);
    end

    // Results
    failures = protocol_errors + load_failures + bench_errors;
    for (int outcome = 0; outcome < OUTCOMES; outcome++)
      total[outcome] = 0;
    $display("%-14s %s", "group", "okay_written error_unchanged unjudged_old unjudged_new failing");
    for (int group = 0; group < GROUPS; group++) begin
      int failing;
      failing = 0;
      for (int outcome = 0; outcome < OUTCOMES; outcome++) begin
        total[outcome] += tally[group][outcome];
        if (outcome >= FIRST_FAILING)
          failing += tally[group][outcome];
      end
      failures += failing;
      $display("%-14s %12d %15d %12d %12d %7d", GROUP_NAMES[group], tally[group][OKAY_WRITTEN],
               tally[group][ERROR_UNCHANGED], tally[group][UNJUDGED_OLD],
               tally[group][UNJUDGED_NEW], failing);
    end
    $display("MAP CUT cases %0d okay_written %0d error_unchanged %0d error_changed %0d okay_unchanged %0d corrupted %0d unanswered %0d accepted_in_reset %0d read_refused %0d unjudged_old %0d unjudged_new %0d okay_after_reset %0d error_after_reset %0d load_failures %0d protocol_errors %0d bench_errors %0d",
             serial, total[OKAY_WRITTEN], total[ERROR_UNCHANGED], total[ERROR_CHANGED],
             total[OKAY_UNCHANGED], total[CORRUPTED], total[UNANSWERED], total[ACCEPTED_IN_RESET],
             total[READ_REFUSED], total[UNJUDGED_OLD], total[UNJUDGED_NEW], cut_answers[OKAY],
             cut_answers[ERROR], load_failures, protocol_errors, bench_errors);
    if (failures == 0) begin
      $display("TEST PASS map_cut: %0d cases, every ERROR unchanged and every OKAY written",
               serial);
    end else begin
      if (total[ERROR_CHANGED] > 0)
        $display("%0d map writes answered ERROR had taken effect", total[ERROR_CHANGED]);
      if (total[OKAY_UNCHANGED] > 0)
        $display("%0d map writes answered OKAY had not taken effect", total[OKAY_UNCHANGED]);
      $display("TEST FAIL map_cut: %0d failures in %0d cases", failures, serial);
      $error("%0d failures", failures);
    end
    $finish;
  end

  // watchdog
  initial begin
    #20ms;
    $display("TEST FAIL map_cut: watchdog, the run did not finish");
    $error("watchdog");
    $finish;
  end

endmodule
