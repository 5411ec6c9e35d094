//------------------------------------------------------------------------------
// kdl_model_pkg.sv : reference model of lanes, gather, search and combine
//------------------------------------------------------------------------------
package kdl_model_pkg;

  //----------------------------------------------------------------------------
  // Parameters
  //----------------------------------------------------------------------------
  // Largest candidate depth. The depth in use comes from the PARAM register.
  localparam int DEPTH    = 8;
  localparam int MATCHES  = 4;
  localparam int UNPAIRED = 4;

  localparam int unsigned TIME_HALF = 32'h0200_0000;

  localparam int CLASS_THREE   = 1;
  localparam int CLASS_TWO     = 2;
  localparam int CLASS_RESCUED = 3;

  localparam int PAIR_UV = 0;
  localparam int PAIR_UW = 1;
  localparam int PAIR_VW = 2;

  //----------------------------------------------------------------------------
  // Arithmetic helpers
  //----------------------------------------------------------------------------
  // a is later than b when (a - b) mod 2^26 lies in 1 .. 2^25-1
  function automatic bit later(bit [25:0] a, bit [25:0] b);
    bit [25:0] difference;
    difference = a - b;
    return difference != 0 && difference < TIME_HALF;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic int saturate(int value, int bits);
    int high;
    int low;
    high = (1 << (bits - 1)) - 1;
    low  = -(1 << (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic int map_address(int difference, int shift, int offset);
    int address;
    address = (difference >>> shift) + offset;
    if (address < 0)
      return 0;
    if (address > 255)
      return 255;
    return address;
  endfunction

  function automatic int map_sum(bit [31:0] word);
    return int'(word[31:15]);
  endfunction

  function automatic int map_tolerance(bit [31:0] word);
    return int'(word[14:0]);
  endfunction

  // LAYER register: SHIFT in [3:0], signed OFFSET in [25:16]
  function automatic int layer_shift(bit [31:0] register);
    return int'(register[3:0]);
  endfunction

  function automatic int layer_offset(bit [31:0] register);
    return int'(signed'(register[25:16]));
  endfunction

  //----------------------------------------------------------------------------
  // Hit word filter
  //----------------------------------------------------------------------------
  function automatic bit accepted(bit [31:0] word, int detector);
    if (!word[31] || word[26])
      return 0;
    if (word[29:27] == 3'd7)
      return 0;
    return word[30] == detector[0];
  endfunction

  function automatic bit [31:0] hit_word(int channel, bit [25:0] time_bins);
    return {1'b1, channel[3:0], 1'b0, time_bins};
  endfunction

  //----------------------------------------------------------------------------
  // Lane framing and filter
  //----------------------------------------------------------------------------
  class kdl_lane_model;
    int detector;
    int passed;
    int filtered;
    int framing;
    bit second;
    bit [15:0] upper;

    function new(int detector);
      this.detector = detector;
      clear();
    endfunction

    function void clear();
      passed   = 0;
      filtered = 0;
      framing  = 0;
      second   = 0;
    endfunction

    // One lane clock cycle. Returns 1 with the word when it passes the filter.
    function bit cycle(bit frame_rise, bit frame_fall, bit [7:0] data_rise,
                       bit [7:0] data_fall, output bit [31:0] word);
      word = '0;
      if (!second) begin
        if (frame_rise && frame_fall) begin
          upper  = {data_rise, data_fall};
          second = 1;
        end else if (frame_rise || frame_fall) begin
          framing++;
        end
        return 0;
      end
      second = 0;
      if (frame_rise || frame_fall) begin
        framing++;
        return 0;
      end
      word = {upper, data_rise, data_fall};
      if (!accepted(word, detector)) begin
        filtered++;
        return 0;
      end
      passed++;
      return 1;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Configuration of one detector
  //----------------------------------------------------------------------------
  class kdl_config;
    int depth;
    int window;
    int tolerance;
    int shift[3];
    int offset[3];
    bit [31:0] map[3][256];

    function new();
      depth     = DEPTH;
      window    = 16'h8000;
      tolerance = 16'h0100;
      for (int layer = 0; layer < 3; layer++) begin
        shift[layer]  = 8;
        offset[layer] = 128;
      end
    endfunction

    function kdl_config copy();
      kdl_config other;
      other = new();
      other.depth     = depth;
      other.window    = window;
      other.tolerance = tolerance;
      other.shift     = shift;
      other.offset    = offset;
      other.map       = map;
      return other;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Ring entry and event record
  //----------------------------------------------------------------------------
  typedef struct {
    longint    order;
    longint    arrival;
    bit [25:0] time_bins;
    bit [2:0]  channel;
    bit        lane;
    bit        optional;
  } kdl_entry;

  class kdl_event;
    bit [25:0] mcp_time;
    bit        optional;
    bit        uncertain;
    int        overflow;
    int        candidate_count[6];
    int        candidates[6][DEPTH];
    int        match_count[3];
    int        match_list[3][MATCHES];
    bit        overlap[3];
    int        unpaired_count[3][2];
    int        unpaired[3][2][UNPAIRED];
    int        class_code;
    int        pair;
    int        x;
    int        y;
    bit        emits;
    bit [63:0] word;

    function string describe();
      string text;
      text = $sformatf("mcp %07h", mcp_time);
      for (int layer = 0; layer < 3; layer++) begin
        text = {text, $sformatf(" L%0d n%0d/%0d m%0d", layer, candidate_count[2 * layer],
                                candidate_count[2 * layer + 1], match_count[layer])};
        for (int k = 0; k < match_count[layer]; k++)
          text = {text, $sformatf(" %0d", match_list[layer][k])};
        if (overlap[layer])
          text = {text, " ov"};
      end
      if (emits)
        text = {text, $sformatf(" class %0d pair %0d x %0d y %0d", class_code, pair, x, y)};
      else
        text = {text, " no position"};
      return text;
    endfunction
  endclass

  //----------------------------------------------------------------------------
  // Detector: gather, pair search and combine
  //----------------------------------------------------------------------------
  class kdl_detector_model;
    int         detector;
    kdl_config  config_now;
    kdl_entry   lane_words[2][$];
    kdl_config  mcp_config[$];
    kdl_event   events[$];
    bit         arrival_ring;

    function new(int detector);
      this.detector = detector;
      config_now   = new();
      arrival_ring = 0;
    endfunction

    // A core reset starts a new epoch with an empty ring
    function void restart();
      lane_words[0].delete();
      lane_words[1].delete();
      mcp_config.delete();
      events.delete();
    endfunction

    // Every word that passed the filter, in lane order. The order key is the
    // unwrapped time, so words a whole wrap apart still sort correctly, and
    // arrival counts the detector's words as they complete at the pins. An
    // MCP hit takes the configuration in force when it is recorded.
    function void add(int lane, bit [31:0] word, longint order, longint arrival, bit optional);
      kdl_entry entry;
      entry.order     = order;
      entry.arrival   = arrival;
      entry.time_bins = word[25:0];
      entry.channel   = word[29:27];
      entry.lane      = lane[0];
      entry.optional  = optional;
      lane_words[lane].push_back(entry);
      if (entry.channel == 0)
        mcp_config.push_back(config_now.copy());
    endfunction

    // Time order across the two lanes, equal times lane 0 first. With
    // arrival_ring set, the ring is taken in the order the words completed at
    // the pins, which holds when the stimulus keeps the lanes' bursts apart.
    function void merge(ref kdl_entry ring[$]);
      int index0;
      int index1;
      index0 = 0;
      index1 = 0;
      ring.delete();
      while (index0 < lane_words[0].size() || index1 < lane_words[1].size()) begin
        bit take_second;
        if (index1 >= lane_words[1].size())
          take_second = 0;
        else if (index0 >= lane_words[0].size())
          take_second = 1;
        else if (arrival_ring)
          take_second = lane_words[0][index0].arrival > lane_words[1][index1].arrival;
        else
          take_second = lane_words[0][index0].order > lane_words[1][index1].order;
        if (take_second) begin
          ring.push_back(lane_words[1][index1]);
          index1++;
        end else begin
          ring.push_back(lane_words[0][index0]);
          index0++;
        end
      end
    endfunction

    // Ring entries from an MCP hit to the end of its window, for diagnosis
    function void dump(bit [25:0] mcp_time, int window);
      kdl_entry ring[$];
      merge(ring);
      foreach (ring[index])
        if (ring[index].channel == 0 && ring[index].time_bins == mcp_time)
          for (int k = index; k < ring.size() && k < index + 60; k++) begin
            bit [25:0] relative;
            relative = ring[k].time_bins - mcp_time;
            $display("  ring %0d lane %0d channel %0d time %07h relative %0d", k - index,
                     ring[k].lane, ring[k].channel, ring[k].time_bins, relative);
            if (relative > window && relative < TIME_HALF)
              break;
          end
    endfunction

    // Every event is predicted, so uncertain stays 0. The gather reaches back
    // to the earliest younger entry at any distance.
    function void predict();
      kdl_entry ring[$];
      int mcp_index;
      merge(ring);
      events.delete();
      mcp_index = 0;
      for (int position = 0; position < ring.size(); position++) begin
        if (ring[position].channel == 0) begin
          kdl_event event_record;
          event_record = new();
          event_record.mcp_time  = ring[position].time_bins;
          event_record.optional  = ring[position].optional;
          event_record.uncertain = 0;
          gather(ring, position, mcp_config[mcp_index], event_record);
          for (int layer = 0; layer < 3; layer++)
            search(mcp_config[mcp_index], layer, event_record);
          combine(mcp_config[mcp_index], event_record);
          events.push_back(event_record);
          mcp_index++;
        end
      end
    endfunction

    //--------------------------------------------------------------------------
    // Gather
    //--------------------------------------------------------------------------
    // In time order the younger words of the other lane come after the MCP
    // entry. In arrival order the gather starts at the earliest younger entry
    // of the epoch, however far back. Each lane is in time order, so once
    // both lanes have shown a word past the window every in-window word has
    // been read. A word at the MCP hit's own time is not a candidate.
    function void gather(ref kdl_entry ring[$], input int position, input kdl_config setting,
                         input kdl_event event_record);
      bit seen[2];
      int start;

      // The unwrapped order keeps entries more than half a wrap old from
      // counting as younger.
      start = position;
      if (arrival_ring)
        for (int back = 1; back <= position; back++)
          if (ring[position - back].order > ring[position].order)
            start = position - back;

      // Times compare modulo 2^26, so the unwrapped order decides for an
      // entry half a wrap or more from the MCP hit. One before the hit is
      // skipped, and one after it lies past the window.
      seen[0] = 0;
      seen[1] = 0;
      for (int index = start; index < ring.size(); index++) begin
        bit [25:0] relative;
        longint    distance;
        relative = ring[index].time_bins - event_record.mcp_time;
        distance = ring[index].order - ring[position].order;
        if (distance <= -longint'(TIME_HALF)) begin
        end else if (distance >= longint'(TIME_HALF)) begin
          seen[ring[index].lane] = 1;
        end else if (relative >= TIME_HALF || relative == 0) begin
        end else if (relative > setting.window[15:0]) begin
          seen[ring[index].lane] = 1;
        end else if (ring[index].channel == 0) begin
        end else begin
          int end_index;
          end_index = ring[index].channel - 1;
          if (event_record.candidate_count[end_index] < setting.depth) begin
            event_record.candidates[end_index][event_record.candidate_count[end_index]] =
              int'(relative[15:0]);
            event_record.candidate_count[end_index]++;
          end else begin
            event_record.overflow++;
          end
        end
        if (seen[0] && seen[1])
          break;
      end
    endfunction

    //--------------------------------------------------------------------------
    // Pair search of one layer
    //--------------------------------------------------------------------------
    function void search(kdl_config setting, int layer, kdl_event event_record);
      int first_count;
      int second_count;
      bit matched_first[DEPTH];
      bit matched_second[DEPTH];

      first_count  = event_record.candidate_count[2 * layer];
      second_count = event_record.candidate_count[2 * layer + 1];
      event_record.match_count[layer] = 0;
      event_record.overlap[layer]     = 0;
      for (int k = 0; k < DEPTH; k++) begin
        matched_first[k]  = 0;
        matched_second[k] = 0;
      end

      for (int i = 0; i < first_count; i++) begin
        for (int j = 0; j < second_count; j++) begin
          int first;
          int second;
          int difference;
          int sum;
          bit [31:0] map_word;
          first      = event_record.candidates[2 * layer][i];
          second     = event_record.candidates[2 * layer + 1][j];
          difference = first - second;
          sum        = first + second;
          map_word   = setting.map[layer][map_address(difference, setting.shift[layer],
                                                      setting.offset[layer])];
          if (absolute(sum - map_sum(map_word)) <= map_tolerance(map_word)) begin
            if (event_record.match_count[layer] < MATCHES) begin
              event_record.match_list[layer][event_record.match_count[layer]] = difference;
              event_record.match_count[layer]++;
            end else begin
              event_record.overlap[layer] = 1;
            end
            matched_first[i]  = 1;
            matched_second[j] = 1;
          end
        end
      end

      event_record.unpaired_count[layer][0] = 0;
      event_record.unpaired_count[layer][1] = 0;
      for (int i = 0; i < first_count; i++)
        if (!matched_first[i] && event_record.unpaired_count[layer][0] < UNPAIRED) begin
          event_record.unpaired[layer][0][event_record.unpaired_count[layer][0]] =
            event_record.candidates[2 * layer][i];
          event_record.unpaired_count[layer][0]++;
        end
      for (int j = 0; j < second_count; j++)
        if (!matched_second[j] && event_record.unpaired_count[layer][1] < UNPAIRED) begin
          event_record.unpaired[layer][1][event_record.unpaired_count[layer][1]] =
            event_record.candidates[2 * layer + 1][j];
          event_record.unpaired_count[layer][1]++;
        end
    endfunction

    //--------------------------------------------------------------------------
    // Combine
    //--------------------------------------------------------------------------
    static function int predicted(int pair, int first, int second);
      case (pair)
        PAIR_UV: return second - first;
        PAIR_UW: return first + second;
        default: return first - second;
      endcase
    endfunction

    function void combine(kdl_config setting, kdl_event event_record);
      int  layer_a[3];
      int  layer_b[3];
      int  layer_c[3];
      bit  found;
      bit  remembered;
      int  kept_pair;
      int  kept_first;
      int  kept_second;
      int  kept_prediction;
      bit  overlap_any;

      layer_a = '{0, 0, 1};
      layer_b = '{1, 2, 2};
      layer_c = '{2, 1, 0};
      found      = 0;
      remembered = 0;

      for (int pair = 0; pair < 3 && !found; pair++) begin
        for (int i = 0; i < event_record.match_count[layer_a[pair]] && !found; i++) begin
          for (int j = 0; j < event_record.match_count[layer_b[pair]] && !found; j++) begin
            int first;
            int second;
            int prediction;
            bit agrees;
            first      = event_record.match_list[layer_a[pair]][i];
            second     = event_record.match_list[layer_b[pair]][j];
            prediction = predicted(pair, first, second);
            agrees     = 0;
            for (int k = 0; k < event_record.match_count[layer_c[pair]]; k++)
              if (absolute(prediction - event_record.match_list[layer_c[pair]][k]) <= setting.tolerance)
                agrees = 1;
            if (agrees) begin
              found       = 1;
              kept_pair   = pair;
              kept_first  = first;
              kept_second = second;
            end else if (!remembered) begin
              remembered      = 1;
              kept_pair       = pair;
              kept_first      = first;
              kept_second     = second;
              kept_prediction = prediction;
            end
          end
        end
      end

      overlap_any = event_record.overlap[0] || event_record.overlap[1] || event_record.overlap[2];

      if (found) begin
        event_record.class_code = CLASS_THREE;
      end else if (remembered) begin
        int third;
        int estimate;
        bit [31:0] map_word;
        int sum;
        int tolerance;
        bit rescued;
        third     = layer_c[kept_pair];
        estimate  = saturate(kept_prediction, 17);
        map_word  = setting.map[third][map_address(estimate, setting.shift[third], setting.offset[third])];
        sum       = map_sum(map_word);
        tolerance = map_tolerance(map_word);
        rescued   = 0;
        for (int k = 0; k < event_record.unpaired_count[third][0]; k++)
          if (absolute(2 * event_record.unpaired[third][0][k] - (sum + estimate)) <= tolerance)
            rescued = 1;
        for (int k = 0; k < event_record.unpaired_count[third][1]; k++)
          if (absolute(2 * event_record.unpaired[third][1][k] - (sum - estimate)) <= tolerance)
            rescued = 1;
        event_record.class_code = rescued ? CLASS_RESCUED : CLASS_TWO;
      end else begin
        event_record.class_code = 0;
        event_record.emits      = 0;
        return;
      end

      event_record.emits = 1;
      event_record.pair  = kept_pair;
      position(kept_pair, kept_first, kept_second, event_record.x, event_record.y);
      event_record.word = {detector[0], event_record.class_code[1:0], overlap_any,
                           kept_pair[1:0], event_record.x[15:0], event_record.y[15:0],
                           event_record.mcp_time};
    endfunction

    // Y = (Yr * 37837) >>> 16, then x and y are halved and saturated to 16 bits
    static function void position(int pair, int first, int second, output int x, output int y);
      longint across;
      longint along;
      longint scaled;
      case (pair)
        PAIR_UV: begin
          across = first;
          along  = 2 * second - first;
        end
        PAIR_UW: begin
          across = first;
          along  = 2 * second + first;
        end
        default: begin
          across = first - second;
          along  = first + second;
        end
      endcase
      scaled = (along * 37837) >>> 16;
      x = saturate(int'(across >>> 1), 16);
      y = saturate(int'(scaled >>> 1), 16);
    endfunction
  endclass

endpackage
