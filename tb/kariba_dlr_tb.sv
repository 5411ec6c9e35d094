//------------------------------------------------------------------------------
// kariba_dlr_tb.sv : self-checking top-level testbench
//------------------------------------------------------------------------------
package kdl_bench_pkg;
  import kdl_model_pkg::*;

  localparam int MODE_OFF    = 0;
  localparam int MODE_SPARSE = 1;
  localparam int MODE_FULL   = 2;
  localparam int MODE_FRAME  = 3;
  localparam int MODE_REPEAT = 4;

  localparam int KIND_NORMAL   = 0;
  localparam int KIND_LOST     = 1;
  localparam int KIND_LOST_FAR = 2;
  localparam int KIND_OVERLAP  = 3;
  localparam int KIND_PILEUP   = 4;
  localparam int KIND_BARE     = 5;
  localparam int KIND_MIXED    = 6;

  // TDC bins of 12.5 ns / 4096
  localparam real    BINS_PER_NS = 4096.0 / 12.5;
  localparam longint WRAP        = 64'h400_0000;

  typedef struct {
    longint    abs_time;
    realtime   release_time;
    int        channel;
    bit        optional;
    bit        framed;
    bit [31:0] word;
  } pending_hit;

  typedef struct {
    int        cycles;
    bit [3:0]  frames;
    bit [31:0] word;
  } raw_item;

  //----------------------------------------------------------------------------
  // Lane traffic and particles
  //----------------------------------------------------------------------------
  class kdl_stimulus;
    int unsigned random_state;
    int          faults;
    pending_hit  pending[4][$];
    raw_item     raw_queue[4][$];
    longint      last_sent[4];
    int          lane_mode[4];
    bit [31:0]   repeat_word[4];
    real         lane_skew[4];
    // With swap set, a detector's MCP hits and its u1, u2 and v1 hits go on
    // its second lane and v2, w1 and w2 on its first (particles and bare MCP
    // hits of issue_event; the directed events keep the first lane).
    bit          swap[2];
    longint      time_origin;
    bit [31:0]   layer_register[6];
    int          window_register;
    bit [31:0]   map_table[6][256];
    int          centre[6];
    int          events_issued[2];
    longint      shared_base;
    longint      shared_wraps;
    int          depth;

    function new(int unsigned seed);
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      if (random_state == 0)
        random_state = 1;
      faults          = 0;
      time_origin     = 64'h4000_0000;
      window_register = 16'h8000;
      depth           = DEPTH;
      events_issued   = '{0, 0};
      swap            = '{0, 0};
      centre          = '{15500, 16000, 16500, 15800, 16300, 15200};
      for (int lane = 0; lane < 4; lane++) begin
        last_sent[lane]   = 0;
        lane_mode[lane]   = MODE_SPARSE;
        repeat_word[lane] = 0;
        lane_skew[lane] = 20.0;
      end
      for (int layer = 0; layer < 6; layer++) begin
        layer_register[layer] = 32'h0080_0008;
        for (int address = 0; address < 256; address++)
          map_table[layer][address] = map_entry(layer, address);
      end
    endfunction

    function int unsigned random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    function longint time_at(realtime moment);
      return time_origin + longint'(moment * BINS_PER_NS);
    endfunction

    function realtime moment_of(longint abs_time);
      return real'(abs_time - time_origin) / BINS_PER_NS;
    endfunction

    function int lane_channel(int lane, int pick);
      int detector;
      detector = lane / 2;
      if (lane % 2 == int'(swap[detector]))
        return 8 * detector + 1 + pick % 3;
      return 8 * detector + 4 + pick % 3;
    endfunction

    function int mcp_lane(int detector);
      return 2 * detector + int'(swap[detector]);
    endfunction

    function void next_item(realtime now, int lane, output raw_item item, output longint order,
                            output bit optional, output bit is_hit);
      longint noise_time;
      order    = last_sent[lane];
      optional = 0;
      is_hit   = 0;
      item.cycles = 1;
      item.frames = 4'b0000;
      item.word   = '0;

      if (raw_queue[lane].size() > 0) begin
        item  = raw_queue[lane].pop_front();
        order = last_sent[lane];
        return;
      end
      if (lane_mode[lane] == MODE_OFF)
        return;

      noise_time = time_at(now - lane_skew[lane]) | 1;
      if (noise_time <= last_sent[lane])
        noise_time = last_sent[lane] + 1;

      if (pending[lane].size() > 0 &&
          (pending[lane][0].release_time <= now ||
           (lane_mode[lane] == MODE_FULL && pending[lane][0].abs_time <= noise_time))) begin
        pending_hit hit;
        hit = pending[lane].pop_front();
        item.cycles     = 2;
        item.frames     = 4'b1100;
        item.word       = hit.framed ? hit.word : hit_word(hit.channel, hit.abs_time[25:0]);
        order           = hit.abs_time;
        optional        = hit.optional;
        is_hit          = !hit.framed;
        last_sent[lane] = hit.abs_time;
        return;
      end

      // frame line held at 1, a framing error in every slot
      if (lane_mode[lane] == MODE_FRAME) begin
        item.frames = 4'b1100;
        return;
      end

      if (lane_mode[lane] == MODE_REPEAT) begin
        item.cycles = 2;
        item.frames = 4'b1100;
        item.word   = repeat_word[lane];
        return;
      end

      if (lane_mode[lane] == MODE_FULL) begin
        item.cycles     = 2;
        item.frames     = 4'b1100;
        item.word       = hit_word(lane_channel(lane, random_range(0, 2)), noise_time[25:0]);
        order           = noise_time;
        is_hit          = 1;
        last_sent[lane] = noise_time;
      end
    endfunction

    // Hits are queued in time order. A hit behind what the lane has sent would
    // break the lane's time order, so it is a bench fault.
    function void queue_hit(int lane, longint abs_time, int channel, bit optional,
                            realtime release_time, bit framed = 0, bit [31:0] word = 0);
      pending_hit hit;
      int index;
      if (abs_time <= last_sent[lane]) begin
        $display("ERROR bench: hit %0d on lane %0d is behind the lane (%0d)", abs_time, lane,
                 last_sent[lane]);
        faults++;
        return;
      end
      hit.abs_time = abs_time;
      hit.channel  = channel;
      hit.optional = optional;
      hit.framed   = framed;
      hit.word     = word;
      hit.release_time = release_time;
      index = pending[lane].size();
      while (index > 0 && pending[lane][index - 1].abs_time > abs_time)
        index--;
      pending[lane].insert(index, hit);
    endfunction

    function void queue_raw(int lane, int cycles, bit [3:0] frames, bit [31:0] word);
      raw_item item;
      item.cycles = cycles;
      item.frames = frames;
      item.word   = word;
      raw_queue[lane].push_back(item);
    endfunction

    // A whole word that the filter drops, sent in time order with the hits
    function void queue_frame(int lane, longint abs_time, bit [31:0] word, realtime release_time);
      queue_hit(lane, abs_time, 0, 0, release_time, 1, word);
    endfunction

    function bit [31:0] map_entry(int layer, int address);
      int sum;
      int tolerance;
      sum       = 2 * centre[layer] + 8 * (address - 128);
      tolerance = 4 + (address * 7 + layer * 3) % 13;
      return {sum[16:0], tolerance[14:0]};
    endfunction

    function int end_lane(int detector, int end_index);
      return 2 * detector + ((end_index < 3 ? 0 : 1) ^ int'(swap[detector]));
    endfunction

    // A sum near the map's expected sum with s = 2 mod 4, so that with a
    // difference of 0 mod 4 both end times are odd and never equal an MCP time.
    function int pick_sum(int expected, int tolerance);
      int options[$];
      for (int sum = expected - tolerance; sum <= expected + tolerance; sum++)
        if (sum % 4 == 2)
          options.push_back(sum);
      return options[random_range(0, options.size() - 1)];
    endfunction

    function void end_times(int detector, int layer, int difference, output int first,
                            output int second);
      int        table_layer;
      int        address;
      bit [31:0] entry;
      int        sum;
      table_layer = 3 * detector + layer;
      address = map_address(difference, layer_shift(layer_register[table_layer]),
                            layer_offset(layer_register[table_layer]));
      entry  = map_table[table_layer][address];
      sum    = pick_sum(map_sum(entry), map_tolerance(entry));
      first  = (sum + difference) / 2;
      second = (sum - difference) / 2;
    endfunction

    function void random_position(int error, output int difference[3]);
      do begin
        difference[0] = 4 * random_range(-5000, 5000);
        difference[1] = 4 * random_range(-5000, 5000);
        difference[2] = difference[1] - difference[0] + error;
      end while (difference[2] > 28000 || difference[2] < -28000);
    endfunction

    // One particle: the MCP hit at t0 and a pair of end hits per layer. A lost
    // end is left out, and a pile-up adds close hits on both ends of one layer.
    function void particle(int detector, longint t0, int difference[3], bit [5:0] lost,
                           int pileup_layer, bit optional, realtime release_time);
      int relative[6];
      for (int layer = 0; layer < 3; layer++)
        end_times(detector, layer, difference[layer], relative[2 * layer], relative[2 * layer + 1]);

      if (lane_mode[mcp_lane(detector)] != MODE_OFF)
        queue_hit(mcp_lane(detector), t0, 8 * detector, optional,
                  release_time > 0 ? release_time : moment_of(t0) + lane_skew[mcp_lane(detector)]);
      for (int end_index = 0; end_index < 6; end_index++) begin
        int lane;
        lane = end_lane(detector, end_index);
        if (lost[end_index] || lane_mode[lane] == MODE_OFF)
          continue;
        queue_hit(lane, t0 + relative[end_index], 8 * detector + end_index + 1, optional,
                  release_time > 0 ? release_time : moment_of(t0 + relative[end_index]) + lane_skew[lane]);
        if (pileup_layer == end_index / 2) begin
          int extra;
          extra = end_index % 2 == 0 ? 2 : 1;
          for (int k = 1; k <= extra; k++)
            queue_hit(lane, t0 + relative[end_index] + 2 * k, 8 * detector + end_index + 1,
                      optional, release_time > 0 ? release_time
                      : moment_of(t0 + relative[end_index] + 2 * k) + lane_skew[lane]);
        end
      end
    endfunction

    function void issue_event(realtime now, int detector, int kind, int variant, bit optional,
                              real lead_ns);
      longint t0;
      int     difference[3];
      t0 = time_at(now + lead_ns) & ~longint'(1);
      if (kind == KIND_MIXED) begin
        int pick;
        pick = random_range(0, 19);
        kind = pick < 12 ? KIND_NORMAL : pick < 15 ? KIND_LOST : pick < 16 ? KIND_LOST_FAR
             : pick < 18 ? KIND_PILEUP : pick < 19 ? KIND_OVERLAP : KIND_BARE;
        variant = random_range(0, 5);
      end
      case (kind)
        KIND_NORMAL: begin
          random_position(4 * random_range(-25, 25), difference);
          particle(detector, t0, difference, 6'b0, -1, optional, 0);
        end
        KIND_LOST: begin
          random_position(0, difference);
          particle(detector, t0, difference, 6'b1 << (variant % 6), -1, optional, 0);
        end
        KIND_LOST_FAR: begin
          random_position(4 * random_range(100, 150), difference);
          particle(detector, t0, difference, 6'b1 << (variant % 6), -1, optional, 0);
        end
        KIND_OVERLAP: begin
          random_position(0, difference);
          particle(detector, t0, difference, 6'b0, -1, optional, 0);
          random_position(0, difference);
          particle(detector, t0 + 2 * longint'(random_range(6000, 9000)), difference, 6'b0, -1,
                   optional, 0);
          events_issued[detector]++;
        end
        KIND_PILEUP: begin
          random_position(0, difference);
          particle(detector, t0, difference, 6'b0, variant % 3, optional, 0);
        end
        default: begin
          if (lane_mode[mcp_lane(detector)] != MODE_OFF)
            queue_hit(mcp_lane(detector), t0, 8 * detector, optional,
                      moment_of(t0) + lane_skew[mcp_lane(detector)]);
        end
      endcase
      events_issued[detector]++;
    endfunction

    // Shared-window events lie whole wraps of the 26-bit time apart, so every
    // stale ring entry written at the shared window looks like a hit of a
    // later event. Steps of a quarter and a half wrap keep each lane in time
    // order, and spacers put older entries right before the next MCP hit.
    function void shared_steps(int lane, longint base, realtime release_time);
      int channel;
      channel = lane_channel(lane, 0);
      queue_hit(lane, base + 64'h100_0000 + lane, channel, 0, release_time);
      queue_hit(lane, base + 64'h200_0000 + lane, channel, 0, release_time);
      for (int k = 0; k < 5; k++)
        queue_hit(lane, base + 64'h300_0000 + 2 * k + lane, channel, 0, release_time);
    endfunction

    // The filler's in-window words are fixed pairs of the v and w layers, so
    // a gather that reads a stale entry finds matches that no event made.
    function void shared_filler(realtime now, int detector, int cycles);
      int difference[3];
      int stale[4];
      random_position(0, difference);
      end_times(detector, 1, difference[1], stale[0], stale[1]);
      end_times(detector, 2, difference[2], stale[2], stale[3]);
      for (int j = 0; j < cycles; j++) begin
        longint base;
        int     pick;
        shared_wraps++;
        base = shared_base + shared_wraps * WRAP;
        pick = 1 + j % 3;
        queue_hit(2 * detector, base + stale[0], 8 * detector + 3, 0, now);
        queue_hit(2 * detector + 1, base + stale[pick], 8 * detector + 3 + pick, 0, now);
        for (int lane = 2 * detector; lane < 2 * detector + 2; lane++)
          shared_steps(lane, base, now);
      end
    endfunction

    // An event at the shared window, complete or with the u layer alone
    function void shared_event(realtime now, int detector, bit u_alone, real step_delay_ns);
      longint base;
      int     difference[3];
      shared_wraps++;
      base = shared_base + shared_wraps * WRAP;
      random_position(4 * random_range(-20, 20), difference);
      particle(detector, base, difference, u_alone ? 6'b111100 : 6'b0, -1, 0, now);
      events_issued[detector]++;
      for (int lane = 2 * detector; lane < 2 * detector + 2; lane++)
        shared_steps(lane, base, now + step_delay_ns);
    endfunction

    function void burst(int detector, int per_end[6], realtime release_time);
      longint t0;
      t0 = (last_sent[2 * detector] > last_sent[2 * detector + 1] ? last_sent[2 * detector]
            : last_sent[2 * detector + 1]) + 64'h1_0000;
      t0 = t0 & ~longint'(1);
      queue_hit(2 * detector, t0, 8 * detector, 0, release_time);

      // true pairs first, then single hits to fill each end
      for (int layer = 0; layer < 3; layer++) begin
        int firsts[$];
        int seconds[$];
        for (int k = 0; k < DEPTH; k++) begin
          int difference[3];
          int first;
          int second;
          random_position(0, difference);
          end_times(detector, layer, difference[layer], first, second);
          if (firsts.size() < per_end[2 * layer])
            firsts.push_back(first);
          if (seconds.size() < per_end[2 * layer + 1])
            seconds.push_back(second);
        end
        while (firsts.size() < per_end[2 * layer])
          firsts.push_back(2 * random_range(500, 15000) + 1);
        while (seconds.size() < per_end[2 * layer + 1])
          seconds.push_back(2 * random_range(500, 15000) + 1);
        firsts.sort();
        seconds.sort();
        foreach (firsts[k])
          queue_hit(end_lane(detector, 2 * layer), t0 + firsts[k], 8 * detector + 2 * layer + 1, 0,
                    release_time);
        foreach (seconds[k])
          queue_hit(end_lane(detector, 2 * layer + 1), t0 + seconds[k], 8 * detector + 2 * layer + 2,
                    0, release_time);
      end

      for (int lane = 2 * detector; lane < 2 * detector + 2; lane++)
        queue_hit(lane, t0 + window_register + 5001 + 2 * lane, lane_channel(lane, 1), 0,
                  release_time + 700.0);
      events_issued[detector]++;
    endfunction

    function longint fresh_t0(int detector, longint gap);
      longint t0;
      t0 = (last_sent[2 * detector] > last_sent[2 * detector + 1] ? last_sent[2 * detector]
            : last_sent[2 * detector + 1]) + gap;
      return t0 & ~longint'(1);
    endfunction

    // Odd relative times that pair with no candidate of the other end
    function int filler_time(bit high);
      if (high)
        return window_register - 2 * random_range(100, 1400) - 1;
      return 2 * random_range(100, 1400) + 1;
    endfunction

    // Differences of one layer in ascending order, with the true one at place
    // The simulator sorts a queue of int as unsigned, so values are placed
    // in order one at a time instead.
    function void insert_sorted(ref int list[$], input int value);
      int index;
      index = list.size();
      while (index > 0 && list[index - 1] > value)
        index--;
      list.insert(index, value);
    endfunction

    function bit layer_list(int truth, int place, int count, int spread, output int list[$]);
      list.delete();
      if (truth - 400 < -spread || truth + 400 > spread)
        return 0;
      for (int k = 0; k < place; k++)
        insert_sorted(list, 4 * random_range(-spread / 4, (truth - 400) / 4));
      insert_sorted(list, truth);
      for (int k = place + 1; k < count; k++)
        insert_sorted(list, 4 * random_range((truth + 400) / 4, spread / 4));
      if (list[place] != truth)
        return 0;
      for (int k = 1; k < count; k++)
        if (list[k] - list[k - 1] < 400)
          return 0;
      return 1;
    endfunction

    // Differences of each layer's matches: the true one at place, and decoys
    // that form no triplet within the tolerance. Without triplet the true
    // match of w is moved off, so no class 1 exists.
    function bit match_lists(int place[3], int count[3], bit triplet, int tolerance, int spread,
                             ref int list[3][$]);
      int truth[3];
      bit good;

      good = 0;
      for (int attempt = 0; attempt < 400 && !good; attempt++) begin
        truth[0] = 4 * random_range(-spread / 8, spread / 8);
        truth[1] = 4 * random_range(-spread / 8, spread / 8);
        truth[2] = truth[1] - truth[0];
        if (!triplet)
          truth[2] += truth[2] > 0 ? -4 * random_range(500, 900) : 4 * random_range(500, 900);
        good = 1;
        for (int layer = 0; layer < 3; layer++) begin
          int one_list[$];
          if (good && !layer_list(truth[layer], place[layer], count[layer], spread, one_list))
            good = 0;
          list[layer] = one_list;
        end
        for (int i = 0; i < count[0] && good; i++)
          for (int j = 0; j < count[1] && good; j++)
            for (int k = 0; k < count[2] && good; k++)
              if (!(i == place[0] && j == place[1] && k == place[2]) &&
                  absolute(list[1][j] - list[0][i] - list[2][k]) <= tolerance + 64)
                good = 0;
      end
      return good;
    endfunction

    // Several particles on one MCP hit: one true triplet, decoy pairs on each
    // layer and unpaired hits low or high in the window. place gives the true
    // match's index in each layer's list and count the matches per layer. low
    // and high give the unpaired hits per end, and a layer takes one or the
    // other, because a low and a high hit can pair.
    function bit multi_event(int detector, int place[3], int count[3], int low[6], int high[6],
                             bit triplet, int tolerance, int spread, realtime release_time);
      int     list[3][$];
      longint t0;

      if (!match_lists(place, count, triplet, tolerance, spread, list)) begin
        $display("ERROR bench: no multi-particle event for places %0d %0d %0d", place[0], place[1],
                 place[2]);
        faults++;
        return 0;
      end

      t0 = fresh_t0(detector, 64'h1_0000);
      queue_hit(2 * detector, t0, 8 * detector, 0, release_time);
      for (int layer = 0; layer < 3; layer++) begin
        int firsts[$];
        int seconds[$];
        foreach (list[layer][k]) begin
          int first;
          int second;
          end_times(detector, layer, list[layer][k], first, second);
          firsts.push_back(first);
          seconds.push_back(second);
        end
        for (int k = 0; k < low[2 * layer]; k++)
          firsts.push_back(filler_time(0));
        for (int k = 0; k < high[2 * layer]; k++)
          firsts.push_back(filler_time(1));
        for (int k = 0; k < low[2 * layer + 1]; k++)
          seconds.push_back(filler_time(0));
        for (int k = 0; k < high[2 * layer + 1]; k++)
          seconds.push_back(filler_time(1));
        foreach (firsts[k])
          queue_hit(end_lane(detector, 2 * layer), t0 + firsts[k], 8 * detector + 2 * layer + 1, 0,
                    release_time + 40.0);
        foreach (seconds[k])
          queue_hit(end_lane(detector, 2 * layer + 1), t0 + seconds[k],
                    8 * detector + 2 * layer + 2, 0, release_time + 40.0);
      end
      for (int lane = 2 * detector; lane < 2 * detector + 2; lane++)
        queue_hit(lane, t0 + window_register + 5001 + 2 * lane, lane_channel(lane, 1), 0,
                  release_time + 700.0);
      events_issued[detector]++;
      return 1;
    endfunction

    // The combiner's worst event on full lanes of 24 word slots. Each end
    // holds depth hits in the window: four true pairs per layer with no
    // triplet, then unpaired hits late in the window. The MCP lane's latest
    // hit lies on the window's last bin, and every one of the 6*D hits is
    // loaded. Words past the window fill the slots.
    function bit worst_event(int detector, longint t0, int tolerance, realtime release_time);
      int place[3];
      int count[3];
      int list[3][$];
      int in_window[2];
      int last_end;

      count = '{4, 4, 4};
      foreach (place[layer])
        place[layer] = random_range(0, 3);
      if (3 * depth + 2 > 24 || !match_lists(place, count, 0, tolerance, 16000, list)) begin
        $display("ERROR bench: no worst event at depth %0d", depth);
        faults++;
        return 0;
      end

      queue_hit(2 * detector, t0, 8 * detector, 0, release_time);
      for (int layer = 0; layer < 3; layer++)
        foreach (list[layer][k]) begin
          int first;
          int second;
          end_times(detector, layer, list[layer][k], first, second);
          queue_hit(end_lane(detector, 2 * layer), t0 + first, 8 * detector + 2 * layer + 1, 0,
                    release_time);
          queue_hit(end_lane(detector, 2 * layer + 1), t0 + second, 8 * detector + 2 * layer + 2, 0,
                    release_time);
        end

      last_end = random_range(0, 2);
      for (int end_index = 0; end_index < 6; end_index++)
        for (int k = 4; k < depth; k++) begin
          longint late;
          late = end_index == last_end && k == depth - 1 ? window_register - 1 : filler_time(1);
          queue_hit(end_lane(detector, end_index), t0 + late, 8 * detector + end_index + 1, 0,
                    release_time);
        end
      in_window = '{1 + 3 * depth, 3 * depth};
      for (int lane = 0; lane < 2; lane++)
        for (int k = in_window[lane]; k < 24; k++)
          queue_hit(2 * detector + lane, t0 + window_register + 2001 + 4000 * k + 2 * lane,
                    lane_channel(2 * detector + lane, k), 0, release_time);
      events_issued[detector]++;
      return 1;
    endfunction

    // A rescue of w by an early w2 candidate while a later one is matched.
    // u and v hold one true match each and w1 of the particle is lost. A
    // decoy w pair ends on the last w2 candidate, and unpaired w2 hits lie
    // around the particle's own, which stands at index ahead.
    function bit hidden_rescue(int detector, int ahead, realtime release_time);
      int     difference[3];
      int     relative[6];
      int     decoy[2];
      int     late[$];
      int     table_layer;
      longint t0;
      bit     good;

      table_layer = 3 * detector + 2;
      good = 0;
      for (int attempt = 0; attempt < 400 && !good; attempt++) begin
        random_position(0, difference);
        if (difference[2] < 6000 || difference[2] > 14000)
          continue;
        for (int layer = 0; layer < 3; layer++)
          end_times(detector, layer, difference[layer], relative[2 * layer], relative[2 * layer + 1]);
        end_times(detector, 2, -4 * random_range(2500, 3500), decoy[0], decoy[1]);
        late.delete();
        for (int k = 0; k < ahead; k++)
          late.push_back(relative[5] - 2 * random_range(300, 1400) - 1);
        for (int k = 1; k <= 3; k++)
          late.push_back(relative[5] + (decoy[1] - relative[5]) * k / 4 + 2 * random_range(-40, 40) + 1);
        good = decoy[1] - relative[5] > 2000 && !pairs(table_layer, decoy[0], relative[5]);
        foreach (late[k])
          if (late[k] <= 0 || pairs(table_layer, decoy[0], late[k]))
            good = 0;
      end
      if (!good) begin
        $display("ERROR bench: no hidden rescue event");
        faults++;
        return 0;
      end

      t0 = fresh_t0(detector, 64'h1_0000);
      queue_hit(2 * detector, t0, 8 * detector, 0, release_time);
      for (int end_index = 0; end_index < 4; end_index++)
        queue_hit(end_lane(detector, end_index), t0 + relative[end_index], 8 * detector + end_index + 1,
                  0, release_time + 40.0);
      queue_hit(2 * detector + 1, t0 + decoy[0], 8 * detector + 5, 0, release_time + 40.0);
      queue_hit(2 * detector + 1, t0 + decoy[1], 8 * detector + 6, 0, release_time + 40.0);
      queue_hit(2 * detector + 1, t0 + relative[5], 8 * detector + 6, 0, release_time + 40.0);
      foreach (late[k])
        queue_hit(2 * detector + 1, t0 + late[k], 8 * detector + 6, 0, release_time + 40.0);
      for (int lane = 2 * detector; lane < 2 * detector + 2; lane++)
        queue_hit(lane, t0 + window_register + 5001 + 2 * lane, lane_channel(lane, 1), 0,
                  release_time + 700.0);
      events_issued[detector]++;
      return 1;
    endfunction

    // Whether two end times of a layer match in its map
    function bit pairs(int table_layer, int first, int second);
      bit [31:0] entry;
      entry = map_table[table_layer][map_address(first - second,
                                                 layer_shift(layer_register[table_layer]),
                                                 layer_offset(layer_register[table_layer]))];
      return absolute(first + second - map_sum(entry)) <= map_tolerance(entry);
    endfunction

    // The second lane's hits reach the ring before the MCP hit, younger ones
    // from `younger` entries back. Only the true triplet is in the window, and
    // its earliest hit on that lane is the farthest back.
    function void reach_event(int detector, int younger, realtime release_time);
      int     difference[3];
      int     relative[6];
      longint t0;
      realtime later_release;

      do begin
        random_position(0, difference);
        for (int layer = 0; layer < 3; layer++)
          end_times(detector, layer, difference[layer], relative[2 * layer], relative[2 * layer + 1]);
      end while (relative[3] > window_register - 4500 || relative[4] > window_register - 4500 ||
                 relative[5] > window_register - 4500);

      t0 = fresh_t0(detector, 64'h2_0000);
      for (int end_index = 3; end_index < 6; end_index++)
        queue_hit(2 * detector + 1, t0 + relative[end_index], 8 * detector + end_index + 1, 0,
                  release_time);
      for (int k = 0; k < younger - 3; k++)
        queue_hit(2 * detector + 1, t0 + window_register - 4001 + 2 * k,
                  8 * detector + 4 + k % 3, 0, release_time);

      later_release = release_time + 25.0 * younger + 150.0;
      queue_hit(2 * detector, t0, 8 * detector, 0, later_release);
      for (int end_index = 0; end_index < 3; end_index++)
        queue_hit(2 * detector, t0 + relative[end_index], 8 * detector + end_index + 1, 0,
                  later_release);
      queue_hit(2 * detector, t0 + window_register + 5001, lane_channel(2 * detector, 1), 0,
                later_release);
      events_issued[detector]++;
    endfunction

    // The MCP lane runs late with a backlog of window hits and ends on three
    // hits at exactly T_end, the last of which overflows its end. With
    // trail_gap 0 a hit just past T_end follows at once, else after that
    // many ns, so the lane goes quiet at T_end first.
    function void edge_event(int detector, real trail_gap, realtime release_time);
      int     difference[3];
      int     relative[6];
      longint t0;
      longint window_end;
      int     fill_channel[9];

      random_position(4 * random_range(-20, 20), difference);
      for (int layer = 0; layer < 3; layer++)
        end_times(detector, layer, difference[layer], relative[2 * layer], relative[2 * layer + 1]);
      t0         = fresh_t0(detector, 64'h2_0000);
      window_end = t0 + window_register;
      fill_channel = '{1, 1, 1, 1, 1, 2, 2, 2, 3};

      queue_hit(2 * detector, t0, 8 * detector, 0, release_time);
      for (int end_index = 0; end_index < 3; end_index++)
        queue_hit(2 * detector, t0 + relative[end_index], 8 * detector + end_index + 1, 0,
                  release_time);
      foreach (fill_channel[k])
        queue_hit(2 * detector, t0 + filler_time(1), 8 * detector + fill_channel[k], 0,
                  release_time);
      queue_hit(2 * detector, window_end, 8 * detector + 2, 0, release_time);
      queue_hit(2 * detector, window_end, 8 * detector + 3, 0, release_time);
      queue_hit(2 * detector, window_end, 8 * detector + 1, 0, release_time);
      queue_hit(2 * detector, window_end + 2, 8 * detector + 2, 0, release_time + trail_gap);

      for (int end_index = 3; end_index < 6; end_index++)
        queue_hit(2 * detector + 1, t0 + relative[end_index], 8 * detector + end_index + 1, 0,
                  release_time + 40.0);
      queue_hit(2 * detector + 1, window_end + 5001, lane_channel(2 * detector + 1, 1), 0,
                release_time + 40.0);
      events_issued[detector]++;
    endfunction

    // Noise carries on from the latest time any lane has sent
    function void resync_time(realtime now);
      longint latest;
      latest = 0;
      for (int lane = 0; lane < 4; lane++)
        if (last_sent[lane] > latest)
          latest = last_sent[lane];
      time_origin += latest + 2000 - time_at(now);
    endfunction

    // Configuration as written, for the model
    function void apply(kdl_detector_model model, int detector, int tolerance);
      model.config_now.depth     = depth;
      model.config_now.window    = window_register;
      model.config_now.tolerance = tolerance;
      for (int layer = 0; layer < 3; layer++) begin
        model.config_now.shift[layer]  = layer_shift(layer_register[3 * detector + layer]);
        model.config_now.offset[layer] = layer_offset(layer_register[3 * detector + layer]);
        for (int address = 0; address < 256; address++)
          model.config_now.map[layer][address] = map_table[3 * detector + layer][address];
      end
    endfunction
  endclass

endpackage

module kariba_dlr_tb;
  import kdl_model_pkg::*;
  import kdl_bench_pkg::*;

  //----------------------------------------------------------------------------
  // Register map
  //----------------------------------------------------------------------------
  localparam logic [15:0] REG_ID       = 16'h0000;
  localparam logic [15:0] REG_CTRL     = 16'h0004;
  localparam logic [15:0] REG_STATUS   = 16'h0008;
  localparam logic [15:0] REG_WINDOW   = 16'h000C;
  localparam logic [15:0] REG_COMBINE  = 16'h0010;
  localparam logic [15:0] REG_PARAM    = 16'h0014;
  localparam logic [15:0] REG_LAYER    = 16'h0020;
  localparam logic [15:0] REG_LANE     = 16'h0100;
  localparam logic [15:0] REG_DETECTOR = 16'h0200;
  localparam logic [15:0] REG_MAP      = 16'h1000;

  localparam int LANE_ACCEPTED = 0;
  localparam int LANE_FILTERED = 1;
  localparam int LANE_LOST     = 2;
  localparam int LANE_FRAMING  = 3;

  localparam int RING_WRITES     = 0;
  localparam int DISCARDED       = 1;
  localparam int MCP_HITS        = 2;
  localparam int MCP_DROPPED     = 3;
  localparam int MCP_EXPIRED     = 4;
  localparam int CAND_OVERFLOW   = 5;
  localparam int EVENTS_RESOLVED = 6;
  localparam int CLASS1          = 7;
  localparam int CLASS2          = 8;
  localparam int CLASS3          = 9;
  localparam int NO_POSITION     = 10;
  localparam int STALL_PASS      = 11;

  localparam int DETECTOR_COUNTERS = 12;

  localparam logic [31:0] ID_VALUE     = 32'h4B44_4C52;
  // PARAM with the candidate depth field left at 0
  localparam logic [31:0] PARAM_VALUE  = 32'h0000_8440;
  localparam logic [31:0] LAYER_RESET  = 32'h0080_0008;

  localparam int AHB_OKAY  = 0;
  localparam int AHB_ERROR = 1;
  localparam int AHB_ABORT = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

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

  // The interconnect returns the hreadyout of the slave whose data phase is
  // in progress, and a default slave answers every other cycle ready.
  logic data_phase_owner = 0;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      data_phase_owner <= 0;
    else if (hready)
      data_phase_owner <= hsel === 1'b1;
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
  real   period_ns;
  string test_name;
  bit    started = 0;
  int    checks;
  int    failures;

  kdl_stimulus       stim;
  kdl_lane_model     lane_models[4];
  kdl_detector_model models[2];
  // a second model of a detector under another configuration, fed the same
  // words when set
  kdl_detector_model shadow[2];
  longint            arrivals[2];

  // lane clocks, and the rising edges that carry beat 0 of a word
  real        lane_period[4];
  real        lane_phase[4];
  real        drift_step[4];
  bit         lane_clock_on[4];
  bit         beat_log = 0;
  realtime    beat0_time[4][$];

  // last beat of the latest accepted word per lane
  realtime    last_word_end[4];

  // slot statistics for the workload
  bit         slot_counting;
  longint     slot_cycles[4];
  longint     slot_word_cycles[4];

  // stream sink
  int         sink_mode;
  int         sink_ready_percent;
  bit [63:0]  received[2][$];
  realtime    last_received;
  bit         previous_stalled;
  bit [63:0]  previous_data;
  bit         core_reset_seen = 0;

  // configuration as written
  int         tolerance_register;

  // counters
  typedef struct {
    bit [31:0] lane[4][4];
    bit [31:0] detector[2][DETECTOR_COUNTERS];
  } counter_set;

  // event generation
  bit stop_events;

  //----------------------------------------------------------------------------
  // Checks
  //----------------------------------------------------------------------------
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
    #1;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    hclk = 0;
    #3.7;
    forever #10.0 hclk = ~hclk;
  end

  // Each lane clock runs at the core period with its own phase, and the phase
  // walks back and forth by a few ps per cycle over a full period.
  task automatic drive_lane(int lane);
    realtime next_edge;
    real     offset;
    real     direction;
    raw_item item;
    int      cycle_index;
    longint  item_order;
    bit      item_optional;
    bit      item_is_hit;

    next_edge     = 20.0 + lane_phase[lane];
    offset        = 0.0;
    direction     = 1.0;
    cycle_index   = 0;
    item.cycles   = 1;
    item.frames   = 4'b0000;
    item.word     = '0;
    item_is_hit   = 0;
    item_order    = 0;
    item_optional = 0;
    lane_clock_bit[lane] = 0;
    lane_frame_bit[lane] = 0;
    lane_byte[lane]      = 0;

    forever begin
      real       period;
      bit        frame_rise;
      bit        frame_fall;
      bit [7:0]  data_rise;
      bit [7:0]  data_fall;
      bit [31:0] word;

      period = lane_period[lane];

      // clock stopped
      if (!lane_clock_on[lane] && cycle_index == 0) begin
        lane_frame_bit[lane] = 0;
        #(period);
        next_edge = $realtime + period / 4.0;
        continue;
      end

      // next item
      if (cycle_index == 0) begin
        stim.next_item($realtime, lane, item, item_order, item_optional, item_is_hit);
      end
      if (cycle_index == 0) begin
        frame_rise = item.frames[3];
        frame_fall = item.frames[2];
        data_rise  = item.word[31:24];
        data_fall  = item.word[23:16];
      end else begin
        frame_rise = item.frames[1];
        frame_fall = item.frames[0];
        data_rise  = item.word[15:8];
        data_fall  = item.word[7:0];
      end
      if (item.frames == 0 && item.cycles == 1) begin
        data_rise = stim.random32();
        data_fall = stim.random32();
      end

      // beats centred between edges
      if (next_edge - period / 4.0 > $realtime)
        #(next_edge - period / 4.0 - $realtime);
      lane_byte[lane]      = data_rise;
      lane_frame_bit[lane] = frame_rise;
      #(next_edge - $realtime);
      lane_clock_bit[lane] = 1;
      if (beat_log && cycle_index == 0 && frame_rise && frame_fall)
        beat0_time[lane].push_back($realtime);
      #(period / 4.0);
      lane_byte[lane]      = data_fall;
      lane_frame_bit[lane] = frame_fall;
      #(period / 4.0);
      lane_clock_bit[lane] = 0;

      if (slot_counting) begin
        slot_cycles[lane]++;
        if (item_is_hit)
          slot_word_cycles[lane]++;
      end

      if (lane_models[lane].cycle(frame_rise, frame_fall, data_rise, data_fall, word)) begin
        models[lane / 2].add(lane % 2, word, item_order, arrivals[lane / 2], item_optional);
        if (shadow[lane / 2] != null)
          shadow[lane / 2].add(lane % 2, word, item_order, arrivals[lane / 2], item_optional);
        arrivals[lane / 2]++;
        last_word_end[lane] = $realtime;
      end

      cycle_index++;
      if (cycle_index == item.cycles)
        cycle_index = 0;

      // drift
      offset += direction * drift_step[lane];
      if (offset > period / 2.0 || offset < -period / 2.0)
        direction = -direction;
      next_edge += period + direction * drift_step[lane];
    end
  endtask

  initial begin
    #5;
    fork
      drive_lane(0);
      drive_lane(1);
      drive_lane(2);
      drive_lane(3);
    join_none
  end

  //----------------------------------------------------------------------------
  // Events
  //----------------------------------------------------------------------------

  task automatic event_stream(int detector, real interval_ns, int count, int kind, bit optional);
    for (int k = 0; k < count && !stop_events; k++) begin
      stim.issue_event($realtime, detector, kind, k, optional, 60.0);
      #(interval_ns * (0.8 + 0.4 * real'(stim.random_range(0, 1000)) / 1000.0));
    end
  endtask

  //----------------------------------------------------------------------------
  // Stream sink
  //----------------------------------------------------------------------------
  always @(negedge core_clk) begin
    case (sink_mode)
      READY_ALWAYS: m_axis_tready = 1;
      READY_RANDOM: m_axis_tready = stim.random_range(0, 99) < sink_ready_percent;
      default:      m_axis_tready = 0;
    endcase

    if (core_rst_n === 1'b0)
      core_reset_seen = 1;
    if (core_rst_n !== 1'b1 || !core_reset_seen) begin
      if (core_rst_n === 1'b0 && $realtime > 20.0)
        check(m_axis_tvalid === 1'b0, "m_axis_tvalid high in core reset");
      previous_stalled = 0;
    end else begin
      if (previous_stalled)
        check(m_axis_tvalid === 1'b1 && m_axis_tdata === previous_data,
              "m_axis word changed or withdrawn before it was taken");
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        received[m_axis_tdata[63]].push_back(m_axis_tdata);
        last_received = $realtime;
      end
      previous_stalled = m_axis_tvalid === 1'b1 && !m_axis_tready;
      previous_data    = m_axis_tdata;
    end
  end

  //----------------------------------------------------------------------------
  // AHB-Lite master
  //----------------------------------------------------------------------------
  task automatic bus_idle();
    hsel   = 0;
    htrans = 2'b00;
    hwrite = 0;
  endtask

  // One single transfer, run by the master process below so that callers stay
  // small. The caller is anywhere, unless at_edge says it is at a rising edge
  // of hclk already.
  bit          bus_go;
  bit          bus_write;
  logic [15:0] bus_address;
  logic [31:0] bus_data_in;
  logic [2:0]  bus_size;
  bit          bus_at_edge;
  logic [31:0] bus_data_out;
  int          bus_result;

  task automatic ahb_transfer(bit write, logic [15:0] address, logic [31:0] data_in,
                              logic [2:0] size, bit at_edge, output logic [31:0] data_out,
                              output int result);
    bus_write   = write;
    bus_address = address;
    bus_data_in = data_in;
    bus_size    = size;
    bus_at_edge = at_edge;
    bus_go      = 1;
    wait (!bus_go);
    data_out = bus_data_out;
    result   = bus_result;
  endtask

  // Inputs change 1 ns after a rising edge and outputs are sampled at the
  // falling edge. The simulator may let a change made exactly at the edge
  // reach logic clocked by that same edge.
  initial begin
    bit ready;
    bit response;
    bit error_first;
    bus_go = 0;
    forever begin
      wait (bus_go);
      bus_data_out = 'x;
      bus_result   = AHB_ABORT;
      if (!bus_at_edge)
        @(posedge hclk);
      #1;
      hsel   = 1;
      haddr  = bus_address;
      htrans = 2'b10;
      hwrite = bus_write;
      hsize  = bus_size;

      // address phase
      forever begin
        @(negedge hclk);
        ready = hready;
        @(posedge hclk);
        if (!hresetn || ready)
          break;
      end
      #1;
      bus_idle();
      hwdata = bus_data_in;

      // data phase
      error_first = 0;
      while (hresetn) begin
        @(negedge hclk);
        ready    = hready;
        response = hresp;
        bus_data_out = hrdata;
        @(posedge hclk);
        if (!hresetn)
          break;
        if (ready) begin
          if (response) begin
            check(error_first, $sformatf("ERROR at %h without its first cycle", bus_address));
            bus_result = AHB_ERROR;
          end else begin
            check(!error_first, $sformatf("ERROR at %h ended with OKAY", bus_address));
            bus_result = AHB_OKAY;
          end
          break;
        end
        if (response)
          error_first = 1;
      end
      if (bus_result != AHB_OKAY)
        bus_data_out = 'x;
      bus_go = 0;
    end
  end

  // An IDLE or BUSY to this slave gets a zero-wait OKAY. Where a test asks
  // for it, hreadyout is also held high and hresp low during hresetn.
  bit idle_phase        = 0;
  bit check_reset_ready = 0;

  always @(posedge hclk)
    idle_phase <= hresetn === 1'b1 && hready === 1'b1 && hsel === 1'b1 && htrans[1] === 1'b0;

  always @(negedge hclk) begin
    if (idle_phase && hresetn === 1'b1)
      check(hreadyout === 1'b1 && hresp === 1'b0,
            $sformatf("IDLE answered with hreadyout %b hresp %b", hreadyout, hresp));
    if (check_reset_ready && hresetn === 1'b0)
      check(hreadyout === 1'b1 && hresp === 1'b0,
            $sformatf("hreadyout %b hresp %b during hresetn", hreadyout, hresp));
  end

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    int result;
    ahb_transfer(1, address, data, 3'd2, 0, unused, result);
    check(result == AHB_OKAY, $sformatf("write %h = %h answered %0d", address, data, result));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    int result;
    ahb_transfer(0, address, 0, 3'd2, 0, data, result);
    check(result == AHB_OKAY, $sformatf("read %h answered %0d", address, result));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] mask, logic [31:0] value,
                                 string name);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) === (value & mask),
          $sformatf("%s at %h reads %h, expected %h (mask %h)", name, address, data, value, mask));
  endtask

  task automatic expect_error(bit write, logic [15:0] address, logic [2:0] size, string name);
    logic [31:0] data;
    int result;
    ahb_transfer(write, address, 32'h5A5A_0F0F, size, 0, data, result);
    check(result == AHB_ERROR, $sformatf("%s at %h size %0d answered %0d, expected ERROR",
                                         name, address, size, result));
  endtask

  //----------------------------------------------------------------------------
  // Configuration
  //----------------------------------------------------------------------------
  function automatic logic [15:0] map_address_of(int layer, int word);
    return REG_MAP + 16'(layer * 16'h400 + word * 4);
  endfunction

  function automatic logic [15:0] lane_counter(int lane, int counter);
    return REG_LANE + 16'(lane * 16'h20 + counter * 4);
  endfunction

  function automatic logic [15:0] detector_counter(int detector, int counter);
    return REG_DETECTOR + 16'(detector * 16'h40 + counter * 4);
  endfunction

  function automatic void model_config();
    for (int detector = 0; detector < 2; detector++)
      stim.apply(models[detector], detector, tolerance_register);
  endfunction

  task automatic write_config();
    write_register(REG_WINDOW, stim.window_register);
    write_register(REG_COMBINE, tolerance_register);
    for (int layer = 0; layer < 6; layer++)
      write_register(REG_LAYER + 16'(4 * layer), stim.layer_register[layer]);
    model_config();
  endtask

  task automatic load_maps(int detector);
    for (int layer = 3 * detector; layer < 3 * detector + 3; layer++)
      for (int word = 0; word < 256; word++)
        write_register(map_address_of(layer, word), stim.map_table[layer][word]);
    model_config();
  endtask

  task automatic set_enable(bit [1:0] enable);
    write_register(REG_CTRL, {30'b0, enable});
  endtask

  task automatic read_counters(output counter_set counters);
    for (int lane = 0; lane < 4; lane++)
      for (int counter = 0; counter < 4; counter++)
        read_register(lane_counter(lane, counter), counters.lane[lane][counter]);
    for (int detector = 0; detector < 2; detector++)
      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
        read_register(detector_counter(detector, counter), counters.detector[detector][counter]);
  endtask

  task automatic wait_drained(int detector, real limit_ns);
    logic [31:0] status;
    realtime give_up;
    give_up = $realtime + limit_ns;
    do
      read_register(REG_STATUS, status);
    while (!status[detector] && $realtime < give_up);
    check(status[detector], $sformatf("detector %0d not drained after %0.0f ns", detector, limit_ns));
  endtask

  //----------------------------------------------------------------------------
  // Reset and start-up
  //----------------------------------------------------------------------------
  task automatic hclk_edges(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic core_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Both resets start high and then fall, so that flops with an
  // asynchronous reset see its edge from any start state.
  task automatic power_on();
    core_rst_n = 1;
    hresetn    = 1;
    bus_idle();
    #10;
    core_rst_n = 0;
    hresetn    = 0;
    hsize  = 3'd2;
    haddr  = 0;
    hwdata = 0;
    #200;
    @(negedge core_clk);
    core_rst_n = 1;
    @(posedge hclk);
    #1;
    hresetn = 1;
    hclk_edges(4);

    // candidate depth in use
    begin
      logic [31:0] parameters;
      read_register(REG_PARAM, parameters);
      check(parameters[15:4] == PARAM_VALUE[15:4] && parameters[3:0] >= 6 && parameters[3:0] <= 8,
            $sformatf("PARAM reads %h", parameters));
      stim.depth = parameters[3:0] >= 6 && parameters[3:0] <= 8 ? int'(parameters[3:0]) : DEPTH;
    end
  endtask

  task automatic start_up(bit [1:0] loaded, bit [1:0] enable);
    power_on();
    write_config();
    for (int detector = 0; detector < 2; detector++)
      if (loaded[detector])
        load_maps(detector);
    set_enable(enable);
    // the 26-bit time wraps 20 us into the traffic
    stim.time_origin = 64'h4000_0000 - longint'(($realtime + 20000.0) * BINS_PER_NS);
  endtask

  task automatic quiet_lanes(real settle_ns);
    for (int lane = 0; lane < 4; lane++)
      stim.lane_mode[lane] = MODE_SPARSE;
    wait_lanes_empty();
    #(settle_ns);
  endtask

  task automatic wait_lanes_empty();
    for (int lane = 0; lane < 4; lane++)
      while (stim.pending[lane].size() > 0 || stim.raw_queue[lane].size() > 0)
        #(period_ns);
    #(4 * period_ns);
  endtask

  task automatic wait_stream_quiet(real quiet_ns);
    last_received = $realtime;
    while ($realtime - last_received < quiet_ns)
      #(quiet_ns / 4.0);
  endtask

  //----------------------------------------------------------------------------
  // Scoreboard
  //----------------------------------------------------------------------------
  function automatic int class_code(bit [63:0] word);
    return int'(word[62:61]);
  endfunction

  // Matches one detector's received words against the model in order, by MCP
  // time. A predicted word may be missing only if its event is optional, or
  // while the missing words number no more than the growth of MCP_DROPPED
  // plus MCP_EXPIRED. An event whose other lane ran ahead of the start
  // offset's reach is neither required nor compared, and such events must
  // stay under 5%. With exact set, MCP_HITS must grow by the MCP hits
  // offered, EVENTS_RESOLVED + MCP_DROPPED + MCP_EXPIRED must equal them,
  // each CLASS counter must grow by the words of its class, NO_POSITION by
  // the events resolved without a word, and CAND_OVERFLOW as the model says
  // when nothing was dropped.
  function automatic int compare_stream(int detector, counter_set start, counter_set finish,
                                        bit exact);
    kdl_event events[$];
    int next;
    int missing;
    int unpredicted;
    int classes[4];
    int dropped;
    int expired;
    int overflow;
    int mcp_events;

    models[detector].predict();
    events  = models[detector].events;
    next    = 0;
    missing     = 0;
    unpredicted = 0;
    classes = '{0, 0, 0, 0};

    foreach (received[detector][k]) begin
      bit [63:0] word;
      int found;
      word  = received[detector][k];
      found = -1;
      for (int index = next; index < events.size(); index++)
        if (events[index].emits && events[index].mcp_time == word[25:0]) begin
          found = index;
          break;
        end
      check(found >= 0, $sformatf("detector %0d word %h fits no predicted event", detector, word));
      if (found < 0)
        continue;
      for (int index = next; index < found; index++)
        if (events[index].emits && !events[index].optional && !events[index].uncertain)
          missing++;
      classes[class_code(word)]++;
      if (events[found].uncertain) begin
        unpredicted++;
        next = found + 1;
        continue;
      end
      check(word == events[found].word,
            $sformatf("detector %0d word %h, expected %h (%s)", detector, word,
                      events[found].word, events[found].describe()));
      if (word != events[found].word && $test$plusargs("verbose"))
        models[detector].dump(events[found].mcp_time, stim.window_register);
      next = found + 1;
    end
    for (int index = next; index < events.size(); index++)
      if (events[index].emits && !events[index].optional && !events[index].uncertain)
        missing++;

    dropped  = finish.detector[detector][MCP_DROPPED] - start.detector[detector][MCP_DROPPED];
    expired  = finish.detector[detector][MCP_EXPIRED] - start.detector[detector][MCP_EXPIRED];
    overflow = 0;
    mcp_events = 0;
    foreach (events[index]) begin
      overflow += events[index].overflow;
      mcp_events++;
    end

    $display("detector %0d: %0d events predicted, %0d words received, %0d missing, %0d dropped, %0d expired, %0d not compared",
             detector, events.size(), received[detector].size(), missing, dropped, expired,
             unpredicted);
    check(unpredicted * 20 <= events.size(),
          $sformatf("detector %0d: %0d events beyond the start offset's reach", detector, unpredicted));
    check(missing <= dropped + expired,
          $sformatf("detector %0d: %0d predicted words missing, counters account for %0d",
                    detector, missing, dropped + expired));

    if (exact) begin
      int resolved;
      int hits;
      hits     = finish.detector[detector][MCP_HITS] - start.detector[detector][MCP_HITS];
      resolved = finish.detector[detector][EVENTS_RESOLVED] - start.detector[detector][EVENTS_RESOLVED];
      check(hits == mcp_events,
            $sformatf("detector %0d: MCP_HITS moved %0d, %0d MCP hits offered", detector, hits,
                      mcp_events));
      check(resolved + dropped + expired == mcp_events,
            $sformatf("detector %0d: %0d resolved + %0d dropped + %0d expired for %0d MCP hits",
                      detector, resolved, dropped, expired, mcp_events));
      for (int code = 1; code <= 3; code++)
        check(finish.detector[detector][CLASS1 + code - 1] - start.detector[detector][CLASS1 + code - 1]
              == classes[code],
              $sformatf("detector %0d: CLASS%0d moved %0d, %0d words of that class", detector, code,
                        finish.detector[detector][CLASS1 + code - 1]
                        - start.detector[detector][CLASS1 + code - 1], classes[code]));
      check(finish.detector[detector][NO_POSITION] - start.detector[detector][NO_POSITION]
            == resolved - received[detector].size(),
            $sformatf("detector %0d: NO_POSITION does not balance", detector));
      if (dropped + expired == 0)
        check(finish.detector[detector][CAND_OVERFLOW] - start.detector[detector][CAND_OVERFLOW]
              == overflow,
              $sformatf("detector %0d: CAND_OVERFLOW moved %0d, model %0d", detector,
                        finish.detector[detector][CAND_OVERFLOW]
                        - start.detector[detector][CAND_OVERFLOW], overflow));
    end
    return missing;
  endfunction

  // Every word accepted at a lane reaches the ring or is discarded whole
  function automatic int check_lanes(counter_set start, counter_set finish, bit model_counts);
    int lost_total;
    lost_total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int accepted;
      int lost;
      accepted = finish.lane[lane][LANE_ACCEPTED] - start.lane[lane][LANE_ACCEPTED];
      lost     = finish.lane[lane][LANE_LOST] - start.lane[lane][LANE_LOST];
      lost_total += lost;
      if (model_counts) begin
        check(accepted + lost == lane_models[lane].passed,
              $sformatf("lane %0d: ACCEPTED %0d + LOST %0d, %0d words passed the filter", lane,
                        accepted, lost, lane_models[lane].passed));
        check(finish.lane[lane][LANE_FILTERED] - start.lane[lane][LANE_FILTERED]
              == lane_models[lane].filtered,
              $sformatf("lane %0d: FILTERED %0d, model %0d", lane,
                        finish.lane[lane][LANE_FILTERED] - start.lane[lane][LANE_FILTERED],
                        lane_models[lane].filtered));
        check(finish.lane[lane][LANE_FRAMING] - start.lane[lane][LANE_FRAMING]
              == lane_models[lane].framing,
              $sformatf("lane %0d: FRAMING %0d, model %0d", lane,
                        finish.lane[lane][LANE_FRAMING] - start.lane[lane][LANE_FRAMING],
                        lane_models[lane].framing));
      end
    end
    for (int detector = 0; detector < 2; detector++) begin
      int accepted;
      int written;
      accepted = 0;
      for (int lane = 2 * detector; lane < 2 * detector + 2; lane++)
        accepted += finish.lane[lane][LANE_ACCEPTED] - start.lane[lane][LANE_ACCEPTED];
      written = finish.detector[detector][RING_WRITES] - start.detector[detector][RING_WRITES]
              + finish.detector[detector][DISCARDED] - start.detector[detector][DISCARDED];
      check(accepted == written,
            $sformatf("detector %0d: %0d words accepted, %0d written or discarded", detector,
                      accepted, written));
      lost_total += accepted > written ? accepted - written : written - accepted;
    end
    return lost_total;
  endfunction

  function automatic void clear_lane_models();
    for (int lane = 0; lane < 4; lane++) begin
      lane_models[lane].passed   = 0;
      lane_models[lane].filtered = 0;
      lane_models[lane].framing  = 0;
    end
  endfunction

  //----------------------------------------------------------------------------
  // Traffic helpers
  //----------------------------------------------------------------------------
  task automatic set_lanes(int mode0, int mode1, int mode2, int mode3);
    stim.lane_mode[0] = mode0;
    stim.lane_mode[1] = mode1;
    stim.lane_mode[2] = mode2;
    stim.lane_mode[3] = mode3;
  endtask

  // Stop new events, let their windows pass on full lanes, then wait until
  // the stream has been quiet long enough for the queues to empty.
  task automatic finish_traffic();
    stop_events = 1;
    wait_lanes_empty();
    #1000;
    quiet_lanes(200);
    wait_stream_quiet(6000);
    stop_events = 0;
  endtask

  function automatic counter_set zero_counters();
    counter_set counters;
    for (int lane = 0; lane < 4; lane++)
      for (int counter = 0; counter < 4; counter++)
        counters.lane[lane][counter] = 0;
    for (int detector = 0; detector < 2; detector++)
      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
        counters.detector[detector][counter] = 0;
    return counters;
  endfunction

  function automatic int count_delta(counter_set start, counter_set finish, int detector,
                                     int counter);
    return int'(finish.detector[detector][counter] - start.detector[detector][counter]);
  endfunction

  //----------------------------------------------------------------------------
  // workload: full lanes and MCP hits above the resolvable rate
  //----------------------------------------------------------------------------
  task automatic test_workload();
    counter_set start;
    counter_set finish;
    logic [31:0] resolved_start[2];
    logic [31:0] resolved_end[2];
    realtime     time_start[2];
    realtime     time_end[2];
    int          rate_khz[2];
    int          lowest_rate;
    int          lowest_slots;
    int          words_lost;
    real         offered_ns;

    if (!$value$plusargs("offered_ns=%f", offered_ns))
      offered_ns = 200.0;
    stim.layer_register[3] = {6'b0, 10'd120, 12'b0, 4'd9};
    stim.layer_register[4] = {6'b0, 10'd140, 12'b0, 4'd7};
    stim.layer_register[5] = {6'b0, 10'd100, 12'b0, 4'd8};
    tolerance_register = 16'h00C0;
    start_up(2'b11, 2'b11);
    read_counters(start);
    clear_lane_models();

    for (int lane = 0; lane < 4; lane++)
      stim.lane_skew[lane] = 20.0 + 4.0 * lane;
    sink_mode          = READY_RANDOM;
    sink_ready_percent = 75;
    set_lanes(MODE_FULL, MODE_FULL, MODE_FULL, MODE_FULL);
    fork
      event_stream(0, offered_ns, 100000, KIND_MIXED, 0);
      event_stream(1, offered_ns, 100000, KIND_MIXED, 0);
    join_none

    #5000;
    for (int detector = 0; detector < 2; detector++) begin
      read_register(detector_counter(detector, EVENTS_RESOLVED), resolved_start[detector]);
      time_start[detector] = $realtime;
    end
    for (int lane = 0; lane < 4; lane++) begin
      slot_cycles[lane]      = 0;
      slot_word_cycles[lane] = 0;
    end
    slot_counting = 1;
    #40000;
    slot_counting = 0;
    for (int detector = 0; detector < 2; detector++) begin
      read_register(detector_counter(detector, EVENTS_RESOLVED), resolved_end[detector]);
      time_end[detector] = $realtime;
    end

    finish_traffic();
    read_counters(finish);
    for (int detector = 0; detector < 2; detector++)
      void'(compare_stream(detector, start, finish, 1));
    words_lost = check_lanes(start, finish, 1);

    lowest_rate = 0;
    for (int detector = 0; detector < 2; detector++) begin
      rate_khz[detector] = int'(real'(resolved_end[detector] - resolved_start[detector]) * 1.0e6
                                / (time_end[detector] - time_start[detector]));
      $display("detector %0d: %0d events resolved in %0.0f ns, %0d kHz, %0d MCP hits offered",
               detector, resolved_end[detector] - resolved_start[detector],
               time_end[detector] - time_start[detector], rate_khz[detector],
               stim.events_issued[detector]);
      if (detector == 0 || rate_khz[detector] < lowest_rate)
        lowest_rate = rate_khz[detector];
    end
    lowest_slots = 100;
    for (int lane = 0; lane < 4; lane++) begin
      int percent;
      percent = slot_cycles[lane] == 0 ? 0 : int'(100 * slot_word_cycles[lane] / slot_cycles[lane]);
      $display("lane %0d: %0d of %0d lane cycles carried hit words", lane, slot_word_cycles[lane],
               slot_cycles[lane]);
      if (percent < lowest_slots)
        lowest_slots = percent;
    end
    check(words_lost == 0, $sformatf("%0d hit words lost", words_lost));
    $display("FIGURE mcp_rate_khz %0d", lowest_rate);
    $display("FIGURE words_lost %0d", words_lost);
    $display("FIGURE lane_slots_pct %0d", lowest_slots);
  endtask

  //----------------------------------------------------------------------------
  // dr1: skewed lanes and a stopped lane beside a full one
  //----------------------------------------------------------------------------
  task automatic test_dr1();
    counter_set start;
    counter_set finish;

    start_up(2'b01, 2'b01);
    read_counters(start);
    clear_lane_models();
    set_lanes(MODE_FULL, MODE_FULL, MODE_FULL, MODE_FULL);

    // lane 1 late by 150 ns
    stim.lane_skew[0] = 20.0;
    stim.lane_skew[1] = 170.0;
    event_stream(0, 1000.0, 12, KIND_MIXED, 0);

    // lane 0 late by 35 ns, about three ring writes
    stim.lane_skew[0] = 55.0;
    stim.lane_skew[1] = 20.0;
    event_stream(0, 1000.0, 12, KIND_MIXED, 0);
    wait_lanes_empty();

    // lane 1 stopped
    stim.lane_mode[1] = MODE_OFF;
    event_stream(0, 1000.0, 8, KIND_NORMAL, 0);
    wait_lanes_empty();
    #500;

    // lane 0 stopped
    stim.lane_mode[0] = MODE_OFF;
    stim.lane_mode[1] = MODE_FULL;
    #6000;

    // both lanes again
    stim.lane_mode[0] = MODE_FULL;
    stim.lane_skew[0] = 20.0;
    event_stream(0, 1000.0, 6, KIND_NORMAL, 0);

    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, start, finish, 1));
    check(count_delta(start, finish, 0, MCP_DROPPED) == 0, "MCP hits dropped at 1 M/s");
    check(count_delta(start, finish, 0, MCP_EXPIRED) == 0, "MCP hits expired at 1 M/s");
    check(check_lanes(start, finish, 1) == 0, "hit words lost");
    for (int lane = 0; lane < 4; lane++)
      check(finish.lane[lane][LANE_LOST] == start.lane[lane][LANE_LOST],
            $sformatf("lane %0d lost words", lane));
    check(count_delta(start, finish, 1, RING_WRITES) == 0, "disabled detector wrote its ring");
  endtask

  //----------------------------------------------------------------------------
  // dr2: m_axis_tready low for 10 us at full rate
  //----------------------------------------------------------------------------
  task automatic test_dr2();
    counter_set start;
    counter_set finish;
    int received_before;

    start_up(2'b01, 2'b01);
    read_counters(start);
    clear_lane_models();
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    fork
      event_stream(0, 500.0, 100000, KIND_MIXED, 0);
    join_none
    #4000;
    sink_mode = READY_LOW;
    #10000;
    received_before = received[0].size();
    sink_mode = READY_ALWAYS;
    #10000;
    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, start, finish, 1));
    check(count_delta(start, finish, 0, MCP_EXPIRED) > 0, "no MCP hit expired in the stall");
    check(count_delta(start, finish, 0, MCP_DROPPED) > 0, "no MCP hit dropped in the stall");
    check(received[0].size() - received_before > 10, "too few words after the stall");
    check(check_lanes(start, finish, 1) == 0, "hit words lost");
  endtask

  //----------------------------------------------------------------------------
  // dr3: low event rate over stale ring entries, then core_rst_n alone
  //----------------------------------------------------------------------------
  task automatic test_dr3();
    counter_set finish;
    logic [31:0] data;

    start_up(2'b01, 2'b01);
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    event_stream(0, 700.0, 6, KIND_NORMAL, 0);
    stop_events = 1;
    wait_lanes_empty();
    #600;
    stop_events = 0;
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    #400;

    // ring filled with entries inside the shared window
    stim.shared_base  = (stim.last_sent[0] > stim.last_sent[1] ? stim.last_sent[0]
                         : stim.last_sent[1]) + 64'h10_0000;
    stim.shared_base  = stim.shared_base & ~longint'(1);
    stim.shared_wraps = 0;
    stim.shared_filler($realtime, 0, 90);
    wait_lanes_empty();
    #1000;

    // low rate: few entries follow each MCP hit when its window opens
    for (int k = 0; k < 5; k++) begin
      stim.shared_event($realtime, 0, k % 2 == 1 || k == 4, 1500.0);
      #3000;
    end
    wait_lanes_empty();
    wait_stream_quiet(4000);

    // core_rst_n alone
    #137.3;
    core_rst_n = 0;
    #300;
    @(negedge core_clk);
    core_rst_n = 1;
    core_edges(8);
    do begin
      int result;
      ahb_transfer(0, REG_ID, 0, 3'd2, 0, data, result);
    end while (data !== ID_VALUE);
    expect_register(REG_CTRL, 32'h3, 32'h0, "CTRL after core reset");
    expect_register(REG_WINDOW, 32'hFFFF, 32'h8000, "WINDOW after core reset");
    expect_register(REG_LAYER, 32'h03FF_000F, LAYER_RESET, "LAYER 0 after core reset");

    // maps are memories and keep their contents
    for (int k = 0; k < 10; k++) begin
      int layer;
      int word;
      layer = k % 3;
      word  = stim.random_range(0, 255);
      expect_register(map_address_of(layer, word), 32'hFFFF_FFFF, stim.map_table[layer][word],
                      "map word after core reset");
    end
    write_config();
    set_enable(2'b01);

    // first events of the new epoch
    #200;
    for (int k = 0; k < 4; k++) begin
      stim.shared_event($realtime, 0, k != 1, 1200.0);
      #2500;
    end
    wait_lanes_empty();
    wait_stream_quiet(4000);

    stim.resync_time($realtime);
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    event_stream(0, 700.0, 4, KIND_NORMAL, 0);
    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, zero_counters(), finish, 0));
    check(received[0].size() >= 10, $sformatf("only %0d words received", received[0].size()));
    check(finish.detector[0][MCP_DROPPED] == 0 && finish.detector[0][MCP_EXPIRED] == 0,
          "MCP hits dropped or expired at low rate");
  endtask

  //----------------------------------------------------------------------------
  // dr4: rescue on each layer and overlapped hits at back-to-back rate
  //----------------------------------------------------------------------------
  task automatic test_dr4();
    counter_set start;
    counter_set finish;
    kdl_event events[$];
    int rescued[3];
    int two_layer;
    int overlapped;

    start_up(2'b01, 2'b01);
    read_counters(start);
    clear_lane_models();
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);

    for (int round = 0; round < 6; round++) begin
      stim.issue_event($realtime, 0, KIND_LOST, round, 0, 60.0);
      #640;
      stim.issue_event($realtime, 0, KIND_OVERLAP, 0, 0, 60.0);
      #1200;
      stim.issue_event($realtime, 0, KIND_PILEUP, round, 0, 60.0);
      #640;
      stim.issue_event($realtime, 0, KIND_LOST_FAR, round + 3, 0, 60.0);
      #640;
      stim.issue_event($realtime, 0, KIND_NORMAL, 0, 0, 60.0);
      #640;
    end
    // a rescuer ahead of a matched w2 candidate in the fifth or sixth place
    for (int round = 0; round < 4; round++) begin
      void'(stim.hidden_rescue(0, round % 2, $realtime));
      #1200;
    end

    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, start, finish, 1));

    check(count_delta(start, finish, 0, MCP_DROPPED) == 0, "MCP hits dropped at 1.5 M/s");
    check(count_delta(start, finish, 0, MCP_EXPIRED) == 0, "MCP hits expired at 1.5 M/s");

    events = models[0].events;
    rescued    = '{0, 0, 0};
    two_layer  = 0;
    overlapped = 0;
    foreach (events[index]) begin
      if (events[index].emits && events[index].class_code == CLASS_RESCUED)
        rescued[2 - events[index].pair]++;
      if (events[index].emits && events[index].class_code == CLASS_TWO)
        two_layer++;
      if (events[index].emits && events[index].word[60])
        overlapped++;
    end
    $display("rescued on u, v, w: %0d %0d %0d, two layers %0d, overlapped %0d",
             rescued[0], rescued[1], rescued[2], two_layer, overlapped);
    for (int layer = 0; layer < 3; layer++)
      check(rescued[layer] > 0, $sformatf("no rescue on layer %0d", layer));
    check(two_layer > 0, "no two-layer event");
    check(overlapped > 0, "no overlapped event");
  endtask

  //----------------------------------------------------------------------------
  // dr5: each reset alone in each phase of an access and in mid-traffic
  //----------------------------------------------------------------------------
  // Runs one access and asserts a reset a number of half hclk cycles after
  // the access starts. Releases the reset at a rising edge of hclk and starts
  // the first-cycle access there.
  task automatic reset_during_access(bit core, bit write, logic [15:0] address,
                                     logic [31:0] value, int delay, logic [15:0] first_address,
                                     output int result, output int first_result,
                                     output logic [31:0] first_data);
    logic [31:0] data;
    @(posedge hclk);
    fork
      ahb_transfer(write, address, value, 3'd2, 1, data, result);
      begin
        repeat (delay / 2)
          @(posedge hclk);
        if (delay % 2)
          @(negedge hclk);
        #1.7;
        if (core)
          core_rst_n = 0;
        else
          hresetn = 0;
      end
    join
    hclk_edges(3);
    if (core) begin
      int during;
      logic [31:0] ignored;
      ahb_transfer(0, REG_ID, 0, 3'd2, 0, ignored, during);
      check(during == AHB_ERROR, "access during core reset not answered with ERROR");
      @(posedge hclk);
      core_rst_n = 1;
    end else begin
      @(posedge hclk);
      #1;
      hresetn = 1;
    end
    ahb_transfer(0, first_address, 0, 3'd2, 1, first_data, first_result);
  endtask

  task automatic settled_read(logic [15:0] address, output logic [31:0] data);
    int result;
    for (int attempt = 0; attempt < 20; attempt++) begin
      ahb_transfer(0, address, 0, 3'd2, 0, data, result);
      if (result == AHB_OKAY)
        return;
      hclk_edges(4);
    end
    check(0, $sformatf("read of %h never answered OKAY after reset", address));
  endtask

  task automatic test_dr5();
    counter_set finish;
    logic [15:0] scratch_register;
    logic [15:0] scratch_map;
    logic [31:0] data;
    logic [31:0] stable;
    int          ended_after_write;

    ended_after_write = 0;
    start_up(2'b01, 2'b01);
    scratch_register = REG_LAYER + 16'd12;
    scratch_map      = map_address_of(3, 17);
    write_register(scratch_map, 32'h1234_5678);
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    event_stream(0, 800.0, 6, KIND_NORMAL, 0);

    // hresetn alone, with events flowing
    fork
      event_stream(0, 900.0, 100000, KIND_NORMAL, 0);
    join_none
    for (int delay = 0; delay < 28; delay++) begin
      logic [15:0] address;
      logic [31:0] old_value;
      logic [31:0] value;
      int result;
      int first_result;
      logic [31:0] first_data;
      address = delay < 14 ? scratch_register : scratch_map;
      settled_read(address, old_value);
      value = address == scratch_map ? 32'hA5A5_0000 + delay : {6'b0, 10'(delay * 37 + 5), 12'b0, 4'(delay)};
      reset_during_access(0, 1, address, value, 2 * (delay % 14) + delay / 14, address, result,
                          first_result, first_data);
      #400;
      settled_read(address, data);
      #1500;
      settled_read(address, stable);
      check(data == old_value || data == value,
            $sformatf("hresetn at %0d: %h holds %h, neither old %h nor written %h", delay, address,
                      data, old_value, value));
      check(stable == data, $sformatf("hresetn at %0d: %h changed from %h to %h later", delay,
                                      address, data, stable));
      if (result == AHB_ERROR)
        check(data == old_value, $sformatf("hresetn at %0d: write answered ERROR took effect", delay));
      if (result == AHB_OKAY)
        check(data == value, $sformatf("hresetn at %0d: write answered OKAY did not take effect", delay));
      if (first_result == AHB_OKAY)
        check(first_data == data, $sformatf("hresetn at %0d: first-cycle read %h, later %h", delay,
                                            first_data, data));
      check(first_result != AHB_ABORT, $sformatf("hresetn at %0d: first-cycle read lost", delay));
      expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL after hresetn alone");
    end
    stop_events = 1;
    #2000;
    wait_stream_quiet(4000);
    stop_events = 0;

    // core_rst_n alone, with words flowing into the ion ring
    for (int delay = 0; delay < 28; delay++) begin
      logic [15:0] address;
      logic [31:0] old_value;
      logic [31:0] value;
      int result;
      int first_result;
      logic [31:0] first_data;
      address = delay < 14 ? scratch_register : scratch_map;
      settled_read(address, old_value);
      value = address == scratch_map ? 32'h5A5A_0000 + delay : {6'b0, 10'(delay * 41 + 3), 12'b0, 4'(delay)};
      reset_during_access(1, 1, address, value, 2 * (delay % 14) + delay / 14, REG_ID, result,
                          first_result, first_data);
      check(result != AHB_ABORT, $sformatf("core_rst_n at %0d: access not ended", delay));
      if (first_result == AHB_OKAY)
        check(first_data == ID_VALUE, $sformatf("core_rst_n at %0d: first-cycle read %h", delay,
                                                first_data));
      check(first_result != AHB_ABORT, $sformatf("core_rst_n at %0d: first-cycle read lost", delay));
      #400;
      settled_read(address, data);
      #1500;
      settled_read(address, stable);
      // A write that the core has performed can still be answered ERROR when
      // the reset cuts off its acknowledge, so either value may stand.
      if (address == scratch_register)
        check(data == LAYER_RESET, $sformatf("core_rst_n at %0d: LAYER 3 holds %h", delay, data));
      else if (result == AHB_ERROR)
        check(data == old_value || data == value,
              $sformatf("core_rst_n at %0d: map word holds %h", delay, data));
      else
        check(data == value, $sformatf("core_rst_n at %0d: map write answered OKAY holds %h", delay, data));
      if (address == scratch_map && result == AHB_ERROR && data == value)
        ended_after_write++;
      check(stable == data, $sformatf("core_rst_n at %0d: %h changed from %h to %h later", delay,
                                      address, data, stable));
      set_enable(2'b01);
    end

    $display("%0d map writes ended with an error response had taken effect before the core reset",
             ended_after_write);

    // a lane whose clock stops stays in reset
    stim.lane_mode[3] = MODE_SPARSE;
    #200;
    lane_clock_on[3] = 0;
    #200;
    core_rst_n = 0;
    #300;
    @(negedge core_clk);
    core_rst_n = 1;
    #1000;
    settled_read(REG_STATUS, data);
    check(data[11:8] == 4'b1000, $sformatf("STATUS %h with lane 3 clock stopped", data));
    lane_clock_on[3] = 1;
    #1000;
    expect_register(REG_STATUS, 32'h0F03, 32'h0003, "STATUS with all lanes running");

    // traffic after the resets
    write_config();
    set_enable(2'b01);
    stim.resync_time($realtime);
    #300;
    event_stream(0, 800.0, 10, KIND_MIXED, 0);
    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, zero_counters(), finish, 0));
  endtask

  //----------------------------------------------------------------------------
  // dr6: map access right after disable and right after hresetn alone
  //----------------------------------------------------------------------------
  task automatic test_dr6();
    counter_set finish;
    logic [31:0] data;
    logic [31:0] status;
    logic [15:0] address;
    int result;

    start_up(2'b01, 2'b01);
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    address = map_address_of(1, 77);

    // disable right after a burst, with the pipeline busy
    event_stream(0, 560.0, 10, KIND_MIXED, 0);
    for (int k = 0; k < 4; k++) begin
      stim.issue_event($realtime, 0, KIND_NORMAL, 0, 0, 60.0);
      #150;
    end
    #300;
    set_enable(2'b00);
    ahb_transfer(1, address, 32'hDEAD_BEEF, 3'd2, 0, data, result);
    check(result == AHB_ERROR, "map write right after disable not answered ERROR");
    ahb_transfer(0, address, 0, 3'd2, 0, data, result);
    check(result == AHB_ERROR, "map read right after disable not answered ERROR");
    wait_drained(0, 20000.0);
    expect_register(address, 32'hFFFF_FFFF, stim.map_table[1][77], "map word after refused write");
    write_register(address, 32'hDEAD_BEEF);
    expect_register(address, 32'hFFFF_FFFF, 32'hDEAD_BEEF, "map word written while drained");
    write_register(address, stim.map_table[1][77]);

    // words held at the output keep the detector from draining
    sink_mode = READY_LOW;
    set_enable(2'b01);
    #400;
    for (int k = 0; k < 3; k++) begin
      stim.issue_event($realtime, 0, KIND_NORMAL, 0, 0, 60.0);
      #700;
    end
    #2000;
    set_enable(2'b00);
    #2000;
    read_register(REG_STATUS, status);
    check(!status[0], "detector drained with words held at the output");
    ahb_transfer(1, address, 32'hDEAD_BEEF, 3'd2, 0, data, result);
    check(result == AHB_ERROR, "map write with words held at the output not answered ERROR");
    sink_mode = READY_ALWAYS;
    wait_drained(0, 20000.0);
    expect_register(address, 32'hFFFF_FFFF, stim.map_table[1][77], "map word after refused writes");

    // enabled again, then hresetn alone
    set_enable(2'b01);
    #400;
    fork
      event_stream(0, 700.0, 14, KIND_MIXED, 0);
      begin
        #3300;
        @(posedge hclk);
        #2.1;
        hresetn = 0;
        hclk_edges(3);
        @(posedge hclk);
        #1;
        hresetn = 1;
        ahb_transfer(1, address, 32'hFEED_F00D, 3'd2, 1, data, result);
        check(result == AHB_ERROR, "map write right after hresetn with the detector enabled");
        expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL after hresetn alone");
        ahb_transfer(1, map_address_of(4, 9), 32'h0BAD_CAFE, 3'd2, 0, data, result);
        check(result == AHB_OKAY, "map write of the disabled detector after hresetn");
        expect_register(map_address_of(4, 9), 32'hFFFF_FFFF, 32'h0BAD_CAFE,
                        "disabled detector's map after hresetn");
      end
    join
    finish_traffic();
    set_enable(2'b00);
    wait_drained(0, 20000.0);
    expect_register(address, 32'hFFFF_FFFF, stim.map_table[1][77], "map word after hresetn");
    read_counters(finish);
    void'(compare_stream(0, zero_counters(), finish, 1));

    // one word held in each output FIFO slot in turn, of either detector
    load_maps(1);
    stim.resync_time($realtime);
    for (int round = 0; round < 8; round++) begin
      int detector;
      detector = round / 4;
      sink_mode = READY_LOW;
      set_enable(detector == 0 ? 2'b01 : 2'b10);
      #300;
      stim.issue_event($realtime, detector, KIND_NORMAL, 0, 0, 60.0);
      #1500;
      set_enable(2'b00);
      #1500;
      check(m_axis_tvalid === 1'b1, $sformatf("round %0d: no word held at the output", round));
      read_register(REG_STATUS, status);
      check(status[1:0] == (detector == 0 ? 2'b10 : 2'b01),
            $sformatf("round %0d: STATUS %h with one word of detector %0d held", round, status,
                      detector));
      ahb_transfer(0, map_address_of(3 * detector + 2, 40 + round), 0, 3'd2, 0, data, result);
      check(result == AHB_ERROR,
            $sformatf("round %0d: map read with a word of its detector held answered %0d", round,
                      result));
      ahb_transfer(0, map_address_of(3 * (1 - detector) + 2, 40 + round), 0, 3'd2, 0, data, result);
      check(result == AHB_OKAY && data == stim.map_table[3 * (1 - detector) + 2][40 + round],
            $sformatf("round %0d: map read with only the other detector's word held answered %0d",
                      round, result));
      sink_mode = READY_ALWAYS;
      wait_drained(detector, 5000.0);
    end
    read_counters(finish);
    for (int detector = 0; detector < 2; detector++)
      void'(compare_stream(detector, zero_counters(), finish, 1));
  endtask

  //----------------------------------------------------------------------------
  // cases: burst, late lane, start offset and expiry
  //----------------------------------------------------------------------------
  task automatic test_cases();
    counter_set start;
    counter_set finish;
    counter_set middle;
    int per_end[6];

    start_up(2'b01, 2'b01);
    read_counters(start);
    clear_lane_models();

    // 6*D hits in one window, every one loaded
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    for (int end_index = 0; end_index < 6; end_index++)
      per_end[end_index] = stim.depth - (end_index == 2 ? 1 : 0);
    stim.burst(0, per_end, $realtime);
    wait_lanes_empty();
    #2000;

    // more hits on one end than the depth
    per_end = '{stim.depth + 2, 3, 2, 2, 2, 2};
    stim.burst(0, per_end, $realtime);
    wait_lanes_empty();
    #2000;
    wait_stream_quiet(3000);
    read_counters(middle);
    check(count_delta(start, middle, 0, CAND_OVERFLOW) == 2,
          $sformatf("CAND_OVERFLOW moved %0d, expected 2", count_delta(start, middle, 0, CAND_OVERFLOW)));

    // later lane's in-window hit behind a past-window entry
    stim.resync_time($realtime);
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    stim.lane_skew[0] = 20.0;
    stim.lane_skew[1] = 200.0;
    event_stream(0, 1000.0, 8, KIND_NORMAL, 0);
    wait_lanes_empty();
    #1000;
    stim.lane_skew[1] = 20.0;
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    #1000;

    // start two entries back: younger Y, older O, then the MCP hit
    for (int round = 0; round < 4; round++) begin
      longint t0;
      int     difference[3];
      int     relative[6];
      realtime now;
      do begin
        stim.random_position(0, difference);
        for (int layer = 0; layer < 3; layer++)
          stim.end_times(0, layer, difference[layer], relative[2 * layer], relative[2 * layer + 1]);
      end while (!(relative[4] < relative[3] && relative[4] < relative[5]));
      now = $realtime;
      t0  = (stim.last_sent[0] > stim.last_sent[1] ? stim.last_sent[0] : stim.last_sent[1]) + 64'h2_0000;
      t0  = t0 & ~longint'(1);
      stim.queue_hit(1, t0 + relative[4], 5, 0, now);
      stim.queue_hit(0, t0 - 3001, 2, 0, now + 100.0);
      stim.queue_hit(0, t0, 0, 0, now + 100.0);
      for (int end_index = 0; end_index < 6; end_index++)
        if (end_index != 4)
          stim.queue_hit(stim.end_lane(0, end_index), t0 + relative[end_index], end_index + 1, 0,
                    now + 150.0);
      for (int lane = 0; lane < 2; lane++)
        stim.queue_hit(lane, t0 + stim.window_register + 9001 + 2 * lane, stim.lane_channel(lane, 2), 0,
                  now + 600.0);
      stim.events_issued[0]++;
      wait_lanes_empty();
      #1500;
    end

    // an entry expired by a long stall
    stim.resync_time($realtime);
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    fork
      event_stream(0, 500.0, 24, KIND_NORMAL, 0);
      begin
        #2000;
        sink_mode = READY_LOW;
        #12000;
        sink_mode = READY_ALWAYS;
      end
    join
    #1000;
    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, start, finish, 1));
    check(count_delta(middle, finish, 0, MCP_EXPIRED) > 0, "no entry expired in the long stall");
    check(check_lanes(start, finish, 1) == 0, "hit words lost");
  endtask

  //----------------------------------------------------------------------------
  // overlap: several particles per MCP hit, true match at each list place
  //----------------------------------------------------------------------------
  function automatic void multi_shape(int round, int depth, output int place[3], output int count[3],
                                      output int low[6], output int high[6]);
    count = '{4, 4, 4};
    if (round % 4 == 3)
      count[(round / 4) % 3] = 5;
    place[0] = round % 4;
    place[1] = (round / 4 + round) % 4;
    place[2] = (3 * round + 3) % 4;
    for (int end_index = 0; end_index < 6; end_index++) begin
      int layer;
      int room;
      layer = end_index / 2;
      // u1 and w1 stay one short so that a gather never meets its read limit
      room  = depth - count[layer] - (end_index == 0 || end_index == 4 ? 1 : 0);
      if (room < 0)
        room = 0;
      low[end_index]  = 0;
      high[end_index] = 0;
      if (layer == 1) begin
        low[end_index] = end_index == 3 ? (round % 3 < room ? round % 3 : room) : room;
        if (round % 5 == 4)
          low[end_index] = 0;
      end else if ((round + layer) % 2 == 0) begin
        low[end_index] = room;
      end else begin
        high[end_index] = room;
      end
    end
  endfunction

  task automatic test_overlap();
    counter_set start;
    counter_set finish;
    kdl_event   events[$];
    int         class_one;
    int         overlapped;

    tolerance_register = 16'h0030;
    start_up(2'b11, 2'b11);
    read_counters(start);
    clear_lane_models();
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);

    for (int round = 0; round < 20; round++) begin
      for (int detector = 0; detector < 2; detector++) begin
        int place[3];
        int count[3];
        int low[6];
        int high[6];
        multi_shape(round + 7 * detector, stim.depth, place, count, low, high);
        void'(stim.multi_event(detector, place, count, low, high, 1, tolerance_register, 16000,
                               $realtime));
      end
      #1600;
    end

    // no triplet, so the whole scan runs and the first pair decides
    for (int round = 0; round < 6; round++) begin
      for (int detector = 0; detector < 2; detector++) begin
        int place[3];
        int count[3];
        int low[6];
        int high[6];
        multi_shape(round * 5 + detector, stim.depth, place, count, low, high);
        void'(stim.multi_event(detector, place, count, low, high, 0, tolerance_register, 16000,
                               $realtime));
      end
      #1600;
    end

    finish_traffic();
    read_counters(finish);
    for (int detector = 0; detector < 2; detector++) begin
      void'(compare_stream(detector, start, finish, 1));
      check(count_delta(start, finish, detector, MCP_DROPPED) == 0 &&
            count_delta(start, finish, detector, MCP_EXPIRED) == 0,
            $sformatf("detector %0d: MCP hits dropped or expired at low rate", detector));
      events     = models[detector].events;
      class_one  = 0;
      overlapped = 0;
      foreach (events[index]) begin
        if (events[index].emits && events[index].class_code == CLASS_THREE)
          class_one++;
        if (events[index].emits && events[index].word[60])
          overlapped++;
      end
      $display("detector %0d: %0d class 1 and %0d overlapped of %0d events", detector, class_one,
               overlapped, events.size());
      check(class_one >= 18, $sformatf("detector %0d: only %0d class 1 events", detector, class_one));
      check(overlapped >= 5, $sformatf("detector %0d: only %0d overlapped events", detector,
                                       overlapped));
    end
    check(stim.faults == 0, "bench could not build every event");
    void'(check_lanes(start, finish, 1));
  endtask

  //----------------------------------------------------------------------------
  // reach: start offset up to K entries back and the lane test at T_end
  //----------------------------------------------------------------------------
  task automatic test_reach();
    counter_set start;
    counter_set finish;
    int         younger[$];

    start_up(2'b11, 2'b11);
    models[1].arrival_ring = 1;
    read_counters(start);
    clear_lane_models();
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);

    younger = '{5, 6, 7, 8, 9, 6, 8, 7, 9, 6, 5, 8, 7, 6};
    fork
      foreach (younger[k]) begin
        stim.reach_event(1, younger[k], $realtime);
        #1500;
      end
      for (int round = 0; round < 10; round++) begin
        stim.edge_event(0, round % 2 == 0 ? 0.0 : 250.0, $realtime);
        #2000;
      end
    join

    finish_traffic();
    read_counters(finish);
    for (int detector = 0; detector < 2; detector++)
      void'(compare_stream(detector, start, finish, 1));
    check(count_delta(start, finish, 0, CAND_OVERFLOW) == 10,
          $sformatf("CAND_OVERFLOW moved %0d for 10 overflowing hits at T_end",
                    count_delta(start, finish, 0, CAND_OVERFLOW)));
    check(stim.faults == 0, "bench could not build every event");
    void'(check_lanes(start, finish, 1));
  endtask

  //----------------------------------------------------------------------------
  // midreset: core_rst_n with both detectors busy and lanes mid-word
  //----------------------------------------------------------------------------
  task automatic heavy_events(int detector, real interval_ns);
    for (int round = 0; !stop_events; round++) begin
      int place[3];
      int count[3];
      int low[6];
      int high[6];
      multi_shape(round, 0, place, count, low, high);
      void'(stim.multi_event(detector, place, count, low, high, round % 3 == 2,
                             tolerance_register, 16000, $realtime));
      #(interval_ns);
    end
  endtask

  task automatic flush_lanes();
    for (int lane = 0; lane < 4; lane++) begin
      stim.pending[lane].delete();
      stim.raw_queue[lane].delete();
    end
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
  endtask

  task automatic test_midreset();
    counter_set finish;
    logic [31:0] data;

    tolerance_register = 16'h0030;
    start_up(2'b11, 2'b11);

    for (int attempt = 0; attempt < 4; attempt++) begin
      // both pipelines busy, the electron combiner with whole scans
      stim.resync_time($realtime);
      set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
      fork
        event_stream(0, 450.0, 100000, KIND_MIXED, 0);
        heavy_events(1, 420.0);
      join_none
      #(2500.0 + 331.7 * attempt);

      core_rst_n = 0;
      stop_events = 1;
      flush_lanes();
      #400;
      @(negedge core_clk);
      core_rst_n = 1;
      settled_read(REG_ID, data);
      for (int detector = 0; detector < 2; detector++) begin
        models[detector].restart();
        received[detector].delete();
      end
      clear_lane_models();

      // nothing left over from before the reset
      #3000;
      for (int detector = 0; detector < 2; detector++)
        check(received[detector].size() == 0,
              $sformatf("reset %0d: %0d stray words of detector %0d", attempt,
                        received[detector].size(), detector));
      expect_register(REG_STATUS, 32'h0F03, 32'h0003, "STATUS after core reset");
      read_counters(finish);
      for (int lane = 0; lane < 4; lane++)
        for (int counter = 0; counter < 4; counter++)
          check(finish.lane[lane][counter] == 0,
                $sformatf("reset %0d: lane %0d counter %0d reads %0d", attempt, lane, counter,
                          finish.lane[lane][counter]));
      for (int detector = 0; detector < 2; detector++)
        for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
          check(finish.detector[detector][counter] == 0,
                $sformatf("reset %0d: detector %0d counter %0d reads %0d", attempt, detector,
                          counter, finish.detector[detector][counter]));

      // clean traffic in the new epoch
      stop_events = 0;
      write_config();
      set_enable(2'b11);
      stim.resync_time($realtime);
      #300;
      fork
        event_stream(0, 800.0, 6, KIND_NORMAL, 0);
        for (int round = 0; round < 5; round++) begin
          int place[3];
          int count[3];
          int low[6];
          int high[6];
          multi_shape(round + attempt, 0, place, count, low, high);
          void'(stim.multi_event(1, place, count, low, high, round != 2, tolerance_register, 16000,
                                 $realtime));
          #1000;
        end
      join
      finish_traffic();
      read_counters(finish);
      for (int detector = 0; detector < 2; detector++)
        void'(compare_stream(detector, zero_counters(), finish, 1));
      void'(check_lanes(zero_counters(), finish, 1));
    end
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // regs: register map, reset values, counters and error responses
  //----------------------------------------------------------------------------
  task automatic test_regs();
    logic [31:0] data;
    counter_set  start;
    counter_set  finish;
    logic [15:0] unmapped[$];

    power_on();

    // reset values
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_register(REG_CTRL, 32'h3, 32'h0, "CTRL");
    expect_register(REG_STATUS, 32'h0F03, 32'h0003, "STATUS");
    expect_register(REG_WINDOW, 32'hFFFF, 32'h8000, "WINDOW");
    expect_register(REG_COMBINE, 32'hFFFF, 32'h0100, "COMBINE");
    for (int layer = 0; layer < 6; layer++)
      expect_register(REG_LAYER + 16'(4 * layer), 32'h03FF_000F, LAYER_RESET, "LAYER");
    read_counters(start);
    for (int lane = 0; lane < 4; lane++)
      for (int counter = 0; counter < 4; counter++)
        check(start.lane[lane][counter] == 0, $sformatf("lane %0d counter %0d not 0 after reset",
                                                         lane, counter));
    for (int detector = 0; detector < 2; detector++)
      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
        check(start.detector[detector][counter] == 0,
              $sformatf("detector %0d counter %0d not 0 after reset", detector, counter));

    // read and write
    write_register(REG_WINDOW, 32'hFFFF_1234);
    write_register(REG_COMBINE, 32'hFFFF_0BCD);
    for (int layer = 0; layer < 6; layer++)
      write_register(REG_LAYER + 16'(4 * layer), {6'h3F, 10'(layer * 99 + 7), 12'hFFF, 4'(layer + 3)});
    expect_register(REG_WINDOW, 32'hFFFF, 32'h1234, "WINDOW written");
    expect_register(REG_COMBINE, 32'hFFFF, 32'h0BCD, "COMBINE written");
    for (int layer = 0; layer < 6; layer++)
      expect_register(REG_LAYER + 16'(4 * layer), 32'h03FF_000F,
                      {6'h0, 10'(layer * 99 + 7), 12'h0, 4'(layer + 3)}, "LAYER written");
    write_register(REG_CTRL, 32'h2);
    expect_register(REG_CTRL, 32'h3, 32'h2, "CTRL written");
    write_register(REG_CTRL, 32'h1);
    expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL written");
    write_register(REG_CTRL, 32'h0);

    // read-only registers ignore writes
    write_register(REG_ID, 32'h0);
    write_register(REG_PARAM, 32'h0);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
    expect_register(REG_PARAM, 32'h0000_FFFF, PARAM_VALUE & 32'hFFF0 | stim.depth, "PARAM after write");

    // maps, each with its own words
    for (int layer = 0; layer < 6; layer++)
      for (int k = 0; k < 3; k++)
        write_register(map_address_of(layer, 85 * k + layer), {layer[3:0], k[3:0], 24'hC0FFEE} ^ (k << 8));
    for (int layer = 0; layer < 6; layer++)
      for (int k = 0; k < 3; k++)
        expect_register(map_address_of(layer, 85 * k + layer), 32'hFFFF_FFFF,
                        {layer[3:0], k[3:0], 24'hC0FFEE} ^ (k << 8), "map word");

    // map access of an enabled detector
    write_register(REG_CTRL, 32'h2);
    #200;
    expect_error(1, map_address_of(4, 3), 3'd2, "map write while enabled");
    expect_error(0, map_address_of(5, 3), 3'd2, "map read while enabled");
    write_register(map_address_of(0, 3), 32'h1111_2222);
    expect_register(map_address_of(0, 3), 32'hFFFF_FFFF, 32'h1111_2222, "other detector's map");
    write_register(REG_CTRL, 32'h0);
    wait_drained(1, 5000.0);

    // sizes, alignment and unmapped addresses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        expect_error(0, REG_ID, 3'(size), "read of wrong size");
        expect_error(1, REG_WINDOW, 3'(size), "write of wrong size");
      end
    expect_error(0, 16'h0002, 3'd2, "unaligned read");
    expect_error(1, 16'h000E, 3'd2, "unaligned write");
    expect_error(0, map_address_of(2, 5) + 16'd1, 3'd2, "unaligned map read");
    unmapped = '{16'h0018, 16'h001C, 16'h0038, 16'h0040, 16'h00FC, 16'h0110, 16'h0180,
                 16'h0230, 16'h023C, 16'h0270, 16'h0280, 16'h0400, 16'h0FFC, 16'h2800,
                 16'h2FFC, 16'h3000, 16'h4000, 16'h8000, 16'hFFFC};
    foreach (unmapped[k]) begin
      expect_error(0, unmapped[k], 3'd2, "read of unmapped address");
      expect_error(1, unmapped[k], 3'd2, "write of unmapped address");
    end
    expect_register(REG_WINDOW, 32'hFFFF, 32'h1234, "WINDOW after refused writes");

    // lane counters against the framing model
    read_counters(start);
    clear_lane_models();
    for (int lane = 0; lane < 4; lane++) begin
      int detector;
      detector = lane / 2;
      for (int k = 0; k < 10; k++) begin
        stim.queue_raw(lane, 2, 4'b1100, hit_word(stim.lane_channel(lane, k), 26'(1000 * k + 100 * lane + 1)));
        stim.queue_raw(lane, 1, 4'b0000, 0);
      end
      stim.queue_raw(lane, 2, 4'b1100, {1'b0, 4'(8 * detector + 1), 1'b0, 26'd5});
      stim.queue_raw(lane, 2, 4'b1100, {1'b1, 4'(8 * detector + 2), 1'b1, 26'd7});
      stim.queue_raw(lane, 2, 4'b1100, {1'b1, 4'(8 * detector + 7), 1'b0, 26'd9});
      stim.queue_raw(lane, 2, 4'b1100, {1'b1, 4'(8 * (1 - detector) + 3), 1'b0, 26'd11});
      stim.queue_raw(lane, 2, 4'b1100, {1'b1, 4'(15), 1'b0, 26'd13});
      stim.queue_raw(lane, 1, 4'b1000, 32'hFFFF_FFFF);
      stim.queue_raw(lane, 1, 4'b0100, 32'hFFFF_FFFF);
      stim.queue_raw(lane, 2, 4'b1110, hit_word(stim.lane_channel(lane, 0), 26'd15));
      stim.queue_raw(lane, 2, 4'b1101, hit_word(stim.lane_channel(lane, 0), 26'd17));
      stim.queue_raw(lane, 2, 4'b1111, hit_word(stim.lane_channel(lane, 0), 26'd19));
      stim.queue_raw(lane, 2, 4'b1100, hit_word(stim.lane_channel(lane, 1), 26'd21));
      stim.queue_raw(lane, 2, 4'b1100, hit_word(8 * detector, 26'd23));
    end
    wait_lanes_empty();
    #1000;
    read_counters(finish);
    void'(check_lanes(start, finish, 1));
    for (int lane = 0; lane < 4; lane++)
      check(lane_models[lane].framing > 0 && lane_models[lane].filtered > 0,
            "framing and filter cases not reached");
    for (int detector = 0; detector < 2; detector++) begin
      check(count_delta(start, finish, detector, RING_WRITES) == 0,
            "disabled detector wrote its ring");
      check(count_delta(start, finish, detector, MCP_HITS) == 0,
            "disabled detector counted MCP hits");
    end

    // words lost when the lanes outrun the core
    clear_lane_models();
    read_counters(start);
    for (int lane = 0; lane < 2; lane++) begin
      lane_period[lane] = period_ns * 0.6;
      for (int k = 0; k < 60; k++)
        stim.queue_raw(lane, 2, 4'b1100, hit_word(stim.lane_channel(lane, k), 26'(20 * k + lane + 1)));
    end
    wait_lanes_empty();
    for (int lane = 0; lane < 2; lane++)
      lane_period[lane] = period_ns;
    #1000;
    read_counters(finish);
    void'(check_lanes(start, finish, 1));
    check(finish.lane[0][LANE_LOST] + finish.lane[1][LANE_LOST] > start.lane[0][LANE_LOST] +
          start.lane[1][LANE_LOST], "no word lost with lanes faster than the core");

    // counters clear when written
    for (int lane = 0; lane < 4; lane++)
      for (int counter = 0; counter < 4; counter++)
        write_register(lane_counter(lane, counter), 32'hFFFF_FFFF);
    for (int detector = 0; detector < 2; detector++)
      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
        write_register(detector_counter(detector, counter), 32'h1);
    read_counters(finish);
    for (int lane = 0; lane < 4; lane++)
      for (int counter = 0; counter < 4; counter++)
        check(finish.lane[lane][counter] == 0,
              $sformatf("lane %0d counter %0d reads %0d after a write", lane, counter,
                        finish.lane[lane][counter]));
    for (int detector = 0; detector < 2; detector++)
      for (int counter = 0; counter < DETECTOR_COUNTERS; counter++)
        check(finish.detector[detector][counter] == 0,
              $sformatf("detector %0d counter %0d reads %0d after a write", detector, counter,
                        finish.detector[detector][counter]));
  endtask

  //----------------------------------------------------------------------------
  // worst: the combiner's worst event on every MCP hit, 48 cycles apart
  //----------------------------------------------------------------------------
  task automatic worst_stream(longint first_t0[2], real event_ns, bit [1:0] detectors);
    longint t0[2];
    t0 = first_t0;
    for (int k = 0; !stop_events; k++) begin
      for (int detector = 0; detector < 2; detector++) begin
        if (detectors[detector])
          void'(stim.worst_event(detector, t0[detector], tolerance_register, $realtime));
        t0[detector] += 48 * 4096;
      end
      // one event ahead, so that the lanes never run dry
      if (k > 0)
        #(event_ns);
    end
  endtask

  task automatic test_worst();
    counter_set  start;
    counter_set  finish;
    logic [31:0] resolved_start[2];
    logic [31:0] resolved_end[2];
    realtime     time_start[2];
    realtime     time_end[2];
    longint      first_t0[2];
    int          rate_khz[2];
    int          lowest_rate;
    int          words_lost;
    real         measure_ns;

    if (!$value$plusargs("worst_ns=%f", measure_ns))
      measure_ns = 40000.0;
    tolerance_register = 16'h0030;
    start_up(2'b11, 2'b11);
    read_counters(start);
    clear_lane_models();
    sink_mode = READY_ALWAYS;
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);

    for (int detector = 0; detector < 2; detector++)
      first_t0[detector] = stim.fresh_t0(detector, 64'h1_0000);
    fork
      worst_stream(first_t0, 48.0 * period_ns, 2'b11);
    join_none

    #5000;
    for (int detector = 0; detector < 2; detector++) begin
      read_register(detector_counter(detector, EVENTS_RESOLVED), resolved_start[detector]);
      time_start[detector] = $realtime;
    end
    for (int lane = 0; lane < 4; lane++) begin
      slot_cycles[lane]      = 0;
      slot_word_cycles[lane] = 0;
    end
    slot_counting = 1;
    #(measure_ns);
    slot_counting = 0;
    for (int detector = 0; detector < 2; detector++) begin
      read_register(detector_counter(detector, EVENTS_RESOLVED), resolved_end[detector]);
      time_end[detector] = $realtime;
    end

    finish_traffic();
    read_counters(finish);
    for (int detector = 0; detector < 2; detector++) begin
      kdl_event events[$];
      int       worst;
      void'(compare_stream(detector, start, finish, 1));
      check(count_delta(start, finish, detector, MCP_DROPPED) == 0,
            $sformatf("detector %0d: %0d MCP hits dropped", detector,
                      count_delta(start, finish, detector, MCP_DROPPED)));
      check(count_delta(start, finish, detector, MCP_EXPIRED) == 0,
            $sformatf("detector %0d: %0d MCP hits expired", detector,
                      count_delta(start, finish, detector, MCP_EXPIRED)));

      // the model confirms that the events are the combiner's worst
      events = models[detector].events;
      worst  = 0;
      foreach (events[index])
        if (events[index].match_count[0] == 4 && events[index].match_count[1] == 4 &&
            events[index].match_count[2] == 4 && events[index].class_code != CLASS_THREE &&
            events[index].candidate_count[0] + events[index].candidate_count[1] +
            events[index].candidate_count[2] + events[index].candidate_count[3] +
            events[index].candidate_count[4] + events[index].candidate_count[5] == 6 * stim.depth)
          worst++;
      $display("detector %0d: %0d of %0d events are worst events", detector, worst, events.size());
      if ($test$plusargs("verbose"))
        foreach (events[index])
          $display("  %s", events[index].describe());
      check(worst * 100 >= events.size() * 95,
            $sformatf("detector %0d: only %0d of %0d events are worst events", detector, worst,
                      events.size()));
    end
    words_lost = check_lanes(start, finish, 1);
    check(words_lost == 0, $sformatf("%0d hit words lost", words_lost));
    check(stim.faults == 0, "bench could not build every event");

    for (int lane = 0; lane < 4; lane++) begin
      $display("lane %0d: %0d of %0d lane cycles carried hit words", lane, slot_word_cycles[lane],
               slot_cycles[lane]);
      check(slot_cycles[lane] > 0 && slot_word_cycles[lane] == slot_cycles[lane],
            $sformatf("lane %0d not full", lane));
    end
    lowest_rate = 0;
    for (int detector = 0; detector < 2; detector++) begin
      rate_khz[detector] = int'(real'(resolved_end[detector] - resolved_start[detector]) * 1.0e6
                                / (time_end[detector] - time_start[detector]));
      $display("detector %0d: %0d events resolved in %0.0f ns, %0d kHz, %0d MCP hits offered",
               detector, resolved_end[detector] - resolved_start[detector],
               time_end[detector] - time_start[detector], rate_khz[detector],
               stim.events_issued[detector]);
      if (detector == 0 || rate_khz[detector] < lowest_rate)
        lowest_rate = rate_khz[detector];
    end
    $display("FIGURE mcp_rate_worst_khz %0d", lowest_rate);
  endtask

  //----------------------------------------------------------------------------
  // progress: in-window hits behind a run of filtered frames on one lane
  //----------------------------------------------------------------------------
  // The late lane first sends whole words that the filter drops (headers,
  // idle frames, trailing edges, other channels), then its in-window hits,
  // while the other lane has gone quiet. Every hit must be gathered.
  function automatic bit [31:0] dropped_frame(int lane, int pick, longint abs_time);
    int detector;
    detector = lane / 2;
    case (pick % 5)
      0: return {1'b0, 4'(8 * detector), 1'b0, 26'h2A_AAAA};
      1: return 32'h0000_0000;
      2: return {1'b1, 4'(stim.lane_channel(lane, pick)), 1'b1, abs_time[25:0]};
      3: return {1'b1, 4'(8 * detector + 7), 1'b0, abs_time[25:0]};
      default: return {1'b1, 4'(8 * (1 - detector) + 1 + pick % 6), 1'b0, abs_time[25:0]};
    endcase
  endfunction

  task automatic test_progress();
    counter_set start;
    counter_set finish;
    int         run_length[4];

    start_up(2'b01, 2'b01);
    read_counters(start);
    clear_lane_models();
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    run_length = '{3, 8, 14, 24};

    for (int round = 0; round < 8; round++) begin
      int      late_lane;
      int      frames;
      int      difference[3];
      int      relative[6];
      longint  t0;
      realtime now;

      late_lane = round % 2;
      frames    = run_length[round / 2];
      stim.random_position(4 * stim.random_range(-20, 20), difference);
      for (int layer = 0; layer < 3; layer++)
        stim.end_times(0, layer, difference[layer], relative[2 * layer], relative[2 * layer + 1]);
      t0  = stim.fresh_t0(0, 64'h2_0000);
      now = $realtime;

      stim.queue_hit(0, t0, 0, 0, now);
      for (int k = 0; k < frames; k++)
        stim.queue_frame(late_lane, t0 + 1 + 2 * k, dropped_frame(late_lane, round + k, t0 + 1 + 2 * k),
                         now);
      for (int end_index = 0; end_index < 6; end_index++)
        stim.queue_hit(stim.end_lane(0, end_index), t0 + relative[end_index], end_index + 1, 0,
                       stim.end_lane(0, end_index) == late_lane ? now : now + 60.0);
      stim.events_issued[0]++;
      wait_lanes_empty();
      #2000;
    end

    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, start, finish, 1));
    check(count_delta(start, finish, 0, MCP_DROPPED) == 0 &&
          count_delta(start, finish, 0, MCP_EXPIRED) == 0, "MCP hits dropped or expired");
    check(received[0].size() == 8, $sformatf("%0d words for 8 events", received[0].size()));
    check(check_lanes(start, finish, 1) == 0, "hit words lost");
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // stall: a lane that never falls quiet and carries no time
  //----------------------------------------------------------------------------
  // One ion event with one hit per end, whose ends address map words 129,
  // 130 and 129 of the reset layer settings. Only these three words are
  // loaded, with S = 1600 and T = 50.
  localparam int STALL_LIMIT = 110;
  localparam int PASSED_LIMIT = 64;

  localparam int STALL_RELATIVE[7] = '{0, 450, 600, 650, 950, 1000, 1150};
  localparam int STALL_CHANNEL[7]  = '{0, 4, 2, 6, 5, 1, 3};

  // The event word within limit core cycles of the last hit's last beat,
  // then STATUS drained within 200 core cycles of CTRL = 0 and a map write
  // answered OKAY, all while the held lane keeps running.
  task automatic stall_case(bit split, int limit, string name);
    longint      t0;
    realtime     now;
    realtime     last_beat;
    realtime     disabled_at;
    int          words_before;
    int          result;
    real         cycles;
    logic [31:0] status;
    logic [31:0] unused;

    set_enable(2'b01);
    t0     = stim.fresh_t0(0, 64'h4_0000);
    now    = $realtime;
    words_before = received[0].size();
    for (int k = 0; k < 7; k++)
      stim.queue_hit(split && STALL_CHANNEL[k] <= 3 ? 0 : 1, t0 + STALL_RELATIVE[k],
                     STALL_CHANNEL[k], 0, now);
    stim.events_issued[0]++;

    // late channel-7 words follow the hits on lane 1
    if (split) begin
      stim.repeat_word[1] = {1'b1, 4'd7, 1'b0, 26'(t0 + 64'h2_0000)};
      stim.lane_mode[1]   = MODE_REPEAT;
    end

    while (received[0].size() == words_before && $realtime < now + 20000.0)
      #(period_ns);
    check(received[0].size() > words_before, $sformatf("%s: no event word after 20 us", name));
    if (received[0].size() > words_before) begin
      last_beat = last_word_end[0] > last_word_end[1] ? last_word_end[0] : last_word_end[1];
      cycles    = (last_received - last_beat) / period_ns;
      $display("%s: event word %0.1f core cycles after the last hit's last beat", name, cycles);
      check(cycles <= limit, $sformatf("%s: event word after %0.1f core cycles, limit %0d", name,
                                       cycles, limit));
    end

    set_enable(2'b00);
    disabled_at = $realtime;
    do
      read_register(REG_STATUS, status);
    while (!status[0] && $realtime - disabled_at < 200.0 * period_ns);
    check(status[0], $sformatf("%s: STATUS %h 200 core cycles after CTRL = 0, ion not drained",
                               name, status));
    ahb_transfer(1, map_address_of(0, 129), stim.map_table[0][129], 3'd2, 0, unused, result);
    check(result == AHB_OKAY, $sformatf("%s: map write after the drain answered %0d", name, result));
  endtask

  // Lane 0 held at 1 from well before each event, so it has popped nothing
  // for far more than 64 cycles and must not delay a gather. Each event word
  // must come within a few cycles of the same event's latency with lane 0
  // empty. The gap between events grows by 150 ns a round, so the events
  // meet the stall count at different phases.
  task automatic test_heldlane();
    counter_set start;
    counter_set finish;
    int         difference[3];
    real        base;
    real        cycles;

    start_up(2'b00, 2'b00);
    difference = '{1000 - 600, 1150 - 450, 950 - 650};
    for (int layer = 0; layer < 3; layer++) begin
      int address;
      address = map_address(difference[layer], layer_shift(stim.layer_register[layer]),
                            layer_offset(stim.layer_register[layer]));
      stim.map_table[layer][address] = {17'd1600, 15'd50};
      write_register(map_address_of(layer, address), stim.map_table[layer][address]);
    end
    model_config();
    set_enable(2'b01);
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    read_counters(start);
    clear_lane_models();

    for (int round = 0; round < 9; round++) begin
      longint  t0;
      realtime now;
      int      words_before;

      if (round == 1) begin
        stim.lane_mode[0] = MODE_FRAME;
        core_edges(200);
      end
      t0  = stim.fresh_t0(0, 64'h4_0000);
      now = $realtime;
      words_before = received[0].size();
      for (int k = 0; k < 7; k++)
        stim.queue_hit(1, t0 + STALL_RELATIVE[k], STALL_CHANNEL[k], 0, now);
      stim.events_issued[0]++;
      while (received[0].size() == words_before && $realtime < now + 20000.0)
        #(period_ns);
      check(received[0].size() > words_before, $sformatf("round %0d: no event word", round));
      if (received[0].size() == words_before)
        continue;
      cycles = (last_received - last_word_end[1]) / period_ns;
      if (round == 0) begin
        base = cycles;
        $display("lane 0 empty: event word %0.1f core cycles after the last beat", cycles);
      end else begin
        $display("lane 0 held at 1, round %0d: event word %0.1f core cycles after the last beat",
                 round, cycles);
        check(cycles <= base + 4.0,
              $sformatf("lane 0 held at 1, round %0d: event word after %0.1f core cycles, %0.1f with lane 0 empty",
                        round, cycles, base));
      end
      #(6 * 812.5 + 150.0 * round);
    end
    stim.lane_mode[0] = MODE_SPARSE;

    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, start, finish, 1));
    check(check_lanes(start, finish, 1) == 0, "hit words lost");
    check(stim.faults == 0, "bench could not build every event");
  endtask

  task automatic test_stall();
    counter_set start;
    counter_set finish;
    int         difference[3];

    start_up(2'b00, 2'b00);
    difference = '{1000 - 600, 1150 - 450, 950 - 650};
    for (int layer = 0; layer < 3; layer++) begin
      int address;
      address = map_address(difference[layer], layer_shift(stim.layer_register[layer]),
                            layer_offset(stim.layer_register[layer]));
      stim.map_table[layer][address] = {17'd1600, 15'd50};
      write_register(map_address_of(layer, address), stim.map_table[layer][address]);
    end
    model_config();
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    read_counters(start);
    clear_lane_models();

    // lane 0 held from well before the event, all seven hits on lane 1
    stim.lane_mode[0] = MODE_FRAME;
    core_edges(200);
    stall_case(0, STALL_LIMIT, "lane 0 frame held at 1");
    stim.lane_mode[0] = MODE_SPARSE;
    core_edges(400);

    // the event split as the TDC sends it, lane 1 then full of late words
    // Lane 1's progress passes T_end with its first late word, so the wait
    // must end well before the stall rule's 64 cycles.
    stall_case(1, PASSED_LIMIT, "late channel-7 words on lane 1");
    stim.lane_mode[1] = MODE_SPARSE;
    core_edges(400);

    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, start, finish, 1));
    check(received[0].size() == 2, $sformatf("%0d words for 2 events", received[0].size()));
    check(check_lanes(start, finish, 1) == 0, "hit words lost");
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // stallcount: STALL_PASS with and without the stall rule
  //----------------------------------------------------------------------------
  // The event of the stall test on either detector, with its three map words
  // loaded for both. A lane that must stay busy without time sends type-0
  // words or holds its frame line at 1, so that its filtered or framing count
  // moves every two lane cycles and the 4-cycle rule never finds it quiet.
  localparam logic [31:0] UNTIMED_WORD = {1'b0, 4'd0, 1'b0, 26'h2A_AAAA};

  localparam int HITS_SECOND = 0;
  localparam int HITS_SPLIT  = 1;
  localparam int HITS_FIRST  = 2;

  bit [63:0] stall_reference;
  longint    stall_t0[2];
  int        stall_events[2];
  int        stall_expected[2];

  // All seven hits on lane 2d + 1, on lane 2d, or split as the TDC sends them.
  // Events queued before the lane has sent the last one need their own ahead.
  task automatic stall_event(int detector, int placement, longint ahead = 0);
    realtime now;
    stall_t0[detector] = stim.fresh_t0(detector, 64'h4_0000 + ahead);
    now = $realtime;
    for (int k = 0; k < 7; k++) begin
      int lane;
      lane = 2 * detector + (placement == HITS_FIRST ? 0 : placement == HITS_SECOND ? 1
                             : STALL_CHANNEL[k] <= 3 ? 0 : 1);
      stim.queue_hit(lane, stall_t0[detector] + STALL_RELATIVE[k], 8 * detector + STALL_CHANNEL[k],
                     0, now);
    end
    stim.events_issued[detector]++;
    stall_events[detector]++;
  endtask

  // One word from each detector in the mask, with the position and class of
  // the reference event and the event's own MCP time
  task automatic expect_words(bit [1:0] mask, int words_before[2], string name);
    realtime give_up;
    give_up = $realtime + 20000.0;
    for (int detector = 0; detector < 2; detector++)
      if (mask[detector])
        while (received[detector].size() == words_before[detector] && $realtime < give_up)
          #(period_ns);
    core_edges(100);
    for (int detector = 0; detector < 2; detector++) begin
      bit [63:0] word;
      check(received[detector].size() == words_before[detector] + int'(mask[detector]),
            $sformatf("%s: %0d words of detector %0d, expected %0d", name,
                      received[detector].size() - words_before[detector], detector,
                      mask[detector]));
      if (!mask[detector] || received[detector].size() <= words_before[detector])
        continue;
      word = received[detector][words_before[detector]];
      check(word[63] == detector && word[62:26] == stall_reference[62:26] &&
            word[25:0] == stall_t0[detector][25:0],
            $sformatf("%s: detector %0d word %h, expected %h with MCP time %07h", name, detector,
                      word, stall_reference, stall_t0[detector][25:0]));
    end
  endtask

  task automatic expect_stall_pass(string name);
    expect_register(detector_counter(0, STALL_PASS), 32'hFFFF_FFFF, stall_expected[0],
                    {name, ": ion STALL_PASS"});
    expect_register(detector_counter(1, STALL_PASS), 32'hFFFF_FFFF, stall_expected[1],
                    {name, ": electron STALL_PASS"});
  endtask

  // One event with the detector's lanes in the given modes from 200 cycles
  // before it until its word is out. A late lane follows its hits with
  // channel-7 words past T_end and never falls quiet.
  task automatic stall_round(int detector, int placement, int first_mode, int second_mode,
                             int late_lane, bit counted, string name);
    int words_before[2];
    int lane;

    lane = 2 * detector;
    stim.lane_mode[lane]     = first_mode;
    stim.lane_mode[lane + 1] = second_mode;
    core_edges(200);
    words_before = '{received[0].size(), received[1].size()};
    stall_event(detector, placement);
    if (late_lane >= 0) begin
      stim.repeat_word[lane + late_lane] = {1'b1, 4'(8 * detector + 7), 1'b0,
                                            26'(stall_t0[detector] + 64'h2_0000)};
      stim.lane_mode[lane + late_lane]   = MODE_REPEAT;
    end
    expect_words(detector == 0 ? 2'b01 : 2'b10, words_before, name);

    stim.lane_mode[lane]       = MODE_SPARSE;
    stim.lane_mode[lane + 1]   = MODE_SPARSE;
    stim.repeat_word[lane]     = UNTIMED_WORD;
    stim.repeat_word[lane + 1] = UNTIMED_WORD;
    stall_expected[detector] += int'(counted);
    expect_stall_pass(name);
    core_edges(300);
  endtask

  task automatic test_stallcount();
    counter_set  start;
    counter_set  finish;
    int          difference[3];
    int          words_before[2];
    logic [31:0] data;
    logic [31:0] overflow_before;
    real         cycles;
    realtime     give_up;
    longint      queued_t0[10];

    start_up(2'b00, 2'b00);
    difference = '{1000 - 600, 1150 - 450, 950 - 650};
    for (int layer = 0; layer < 6; layer++) begin
      int address;
      address = map_address(difference[layer % 3], layer_shift(stim.layer_register[layer]),
                            layer_offset(stim.layer_register[layer]));
      stim.map_table[layer][address] = {17'd1600, 15'd50};
      write_register(map_address_of(layer, address), stim.map_table[layer][address]);
    end
    model_config();
    set_enable(2'b11);
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    for (int lane = 0; lane < 4; lane++)
      stim.repeat_word[lane] = UNTIMED_WORD;
    read_counters(start);
    clear_lane_models();
    stall_events   = '{0, 0};
    stall_expected = '{0, 0};
    core_edges(200);

    // reference event, lane 0 empty and so quiet by the 4-cycle rule
    words_before = '{received[0].size(), received[1].size()};
    stall_event(0, HITS_SECOND);
    give_up = $realtime + 20000.0;
    while (received[0].size() == words_before[0] && $realtime < give_up)
      #(period_ns);
    stall_reference = received[0].size() > words_before[0] ? received[0][words_before[0]] : '0;
    check(class_code(stall_reference) == 1,
          $sformatf("lane 0 empty: word %h, expected class 1", stall_reference));
    expect_words(2'b01, words_before, "lane 0 empty");
    expect_stall_pass("lane 0 empty");
    core_edges(300);

    // type-0 words on lane 0 that stop 40 cycles before the event, so that
    // the lane meets both rules at the launch
    stim.lane_mode[0] = MODE_REPEAT;
    core_edges(200);
    stim.lane_mode[0] = MODE_SPARSE;
    core_edges(40);
    words_before = '{received[0].size(), received[1].size()};
    stall_event(0, HITS_SECOND);
    expect_words(2'b01, words_before, "untimed run before the event");
    expect_stall_pass("untimed run before the event");
    core_edges(300);

    // type-0 words on lane 0 around the event, and D in-window u1 hits that
    // lane 0 sends 80 cycles later, after the gather has captured its end.
    // Had the gather read them, u1 would hold D + 1 and CAND_OVERFLOW move.
    stim.lane_mode[0] = MODE_REPEAT;
    core_edges(200);
    read_register(detector_counter(0, CAND_OVERFLOW), overflow_before);
    words_before = '{received[0].size(), received[1].size()};
    stall_event(0, HITS_SECOND);
    for (int k = 0; k < stim.depth; k++)
      stim.queue_hit(0, stall_t0[0] + 3000 + k, 1, 0, $realtime + 80.0 * period_ns);
    expect_words(2'b01, words_before, "type-0 words on lane 0");
    stim.lane_mode[0] = MODE_SPARSE;
    stall_expected[0]++;
    expect_stall_pass("type-0 words on lane 0");
    expect_register(detector_counter(0, CAND_OVERFLOW), 32'hFFFF_FFFF, overflow_before,
                    "type-0 words on lane 0: late hits not gathered");
    core_edges(300);

    // ten events sent back to back behind the held lane while the stream is
    // stalled, one count each. The output FIFO, the combiner and the two
    // halves take seven events, so the last gathers wait for a free half.
    stim.lane_mode[0] = MODE_REPEAT;
    core_edges(200);
    words_before = '{received[0].size(), received[1].size()};
    sink_mode = READY_LOW;
    for (int k = 0; k < 10; k++) begin
      stall_event(0, HITS_SECOND, 64'h4_0000 * k);
      queued_t0[k] = stall_t0[0];
    end
    core_edges(400);
    sink_mode = READY_ALWAYS;
    give_up = $realtime + 20000.0;
    while (received[0].size() < words_before[0] + 10 && $realtime < give_up)
      #(period_ns);
    core_edges(100);
    check(received[0].size() == words_before[0] + 10,
          $sformatf("ten events queued: %0d words", received[0].size() - words_before[0]));
    for (int k = 0; k < 10 && words_before[0] + k < received[0].size(); k++)
      check(received[0][words_before[0] + k][62:26] == stall_reference[62:26] &&
            received[0][words_before[0] + k][25:0] == queued_t0[k][25:0],
            $sformatf("ten events queued: word %h, expected MCP time %07h",
                      received[0][words_before[0] + k], queued_t0[k][25:0]));
    stim.lane_mode[0] = MODE_SPARSE;
    stall_expected[0] += 10;
    expect_stall_pass("ten events queued");
    core_edges(300);

    // each lane held alone, needed alone, and both held
    stall_round(0, HITS_FIRST, MODE_SPARSE, MODE_FRAME, -1, 1, "lane 1 frame held at 1");
    stall_round(0, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 1, 0, "lane 1 past T_end");
    stall_round(0, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 0, 0, "lane 0 past T_end");
    stall_round(0, HITS_SPLIT, MODE_SPARSE, MODE_REPEAT, 0, 1,
                "lane 0 past T_end, type-0 words on lane 1");
    stall_round(0, HITS_SPLIT, MODE_REPEAT, MODE_REPEAT, -1, 1, "type-0 words on both lanes");
    cycles = (last_received - (last_word_end[0] > last_word_end[1] ? last_word_end[0]
                                                                     : last_word_end[1])) / period_ns;
    $display("type-0 words on both lanes: event word %0.1f core cycles after the last hit's last beat",
             cycles);
    check(cycles > 64.0,
          $sformatf("type-0 words on both lanes: event word after %0.1f core cycles, within the stall rule's 64",
                    cycles));

    stall_round(1, HITS_SECOND, MODE_SPARSE, MODE_SPARSE, -1, 0, "lane 2 empty");
    stall_round(1, HITS_SECOND, MODE_FRAME, MODE_SPARSE, -1, 1, "lane 2 frame held at 1");
    stall_round(1, HITS_FIRST, MODE_SPARSE, MODE_REPEAT, -1, 1, "type-0 words on lane 3");
    stall_round(1, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 1, 0, "lane 3 past T_end");
    stall_round(1, HITS_SPLIT, MODE_SPARSE, MODE_SPARSE, 0, 0, "lane 2 past T_end");

    // a read leaves the count, a write of any value clears it
    expect_stall_pass("second read");
    write_register(detector_counter(0, STALL_PASS), 32'h0000_0005);
    stall_expected[0] = 0;
    expect_stall_pass("ion STALL_PASS written");
    write_register(detector_counter(1, STALL_PASS), 32'h0000_0000);
    stall_expected[1] = 0;
    expect_stall_pass("electron STALL_PASS written");

    // both detectors at once, a held lane on each, for a run of events
    set_lanes(MODE_REPEAT, MODE_SPARSE, MODE_SPARSE, MODE_FRAME);
    core_edges(200);
    for (int round = 0; round < 31; round++) begin
      words_before = '{received[0].size(), received[1].size()};
      stall_event(0, HITS_SECOND);
      stall_event(1, HITS_FIRST);
      expect_words(2'b11, words_before, $sformatf("both detectors, event %0d", round));
    end
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    stall_expected = '{31, 31};
    expect_stall_pass("both detectors");
    core_edges(400);

    // every event resolved and nothing else moved
    read_counters(finish);
    for (int detector = 0; detector < 2; detector++) begin
      check(count_delta(start, finish, detector, MCP_HITS) == stall_events[detector] &&
            count_delta(start, finish, detector, EVENTS_RESOLVED) == stall_events[detector] &&
            count_delta(start, finish, detector, CLASS1) == stall_events[detector],
            $sformatf("detector %0d: MCP_HITS %0d, EVENTS_RESOLVED %0d, CLASS1 %0d for %0d events",
                      detector, count_delta(start, finish, detector, MCP_HITS),
                      count_delta(start, finish, detector, EVENTS_RESOLVED),
                      count_delta(start, finish, detector, CLASS1), stall_events[detector]));
      check(count_delta(start, finish, detector, MCP_DROPPED) == 0 &&
            count_delta(start, finish, detector, MCP_EXPIRED) == 0 &&
            count_delta(start, finish, detector, CAND_OVERFLOW) == 0,
            $sformatf("detector %0d: MCP hits dropped or expired, or candidates lost", detector));
    end
    check(check_lanes(start, finish, 1) == 0, "hit words lost");
    check(stim.faults == 0, "bench could not build every event");

    // hresetn alone keeps the counts, core_rst_n clears them
    hresetn = 0;
    hclk_edges(3);
    release_at_hclk(0);
    hclk_edges(2);
    expect_stall_pass("after hresetn");
    core_rst_n = 0;
    #400;
    @(negedge core_clk);
    core_rst_n = 1;
    settled_read(REG_ID, data);
    stall_expected = '{0, 0};
    expect_stall_pass("after core_rst_n");
  endtask

  //----------------------------------------------------------------------------
  // ahbreset: the AHB-Lite port through each reset alone, in mid-traffic
  //----------------------------------------------------------------------------
  // Drives hsel and an IDLE for the given number of cycles from the next
  // rising edge of hclk on, then one transfer, so that its address phase is
  // sampled at the edge after the IDLEs.
  task automatic idle_then_transfer(int idles, bit selected, bit write, logic [15:0] address,
                                    logic [31:0] value, output logic [31:0] data,
                                    output int result);
    hsel   = selected;
    haddr  = address;
    htrans = 2'b00;
    hwrite = 0;
    hsize  = 3'd2;
    repeat (idles)
      @(posedge hclk);
    ahb_transfer(write, address, value, 3'd2, 1, data, result);
  endtask

  // Releases a reset pin 1 ns after a rising edge of hclk, so that the next
  // edge begins the first cycle after the reset.
  task automatic release_at_hclk(bit core);
    @(posedge hclk);
    #1;
    if (core)
      core_rst_n = 1;
    else
      hresetn = 1;
  endtask

  task automatic test_ahbreset();
    counter_set  finish;
    logic [15:0] scratch;
    logic [31:0] scratch_value;
    logic [31:0] data;
    int          result;
    int          round;

    start_up(2'b01, 2'b01);
    scratch       = REG_LAYER + 16'd12;
    scratch_value = LAYER_RESET;
    set_lanes(MODE_FULL, MODE_FULL, MODE_SPARSE, MODE_SPARSE);
    fork
      event_stream(0, 900.0, 100000, KIND_NORMAL, 0);
    join_none
    #2000;

    // hresetn alone, with events flowing: hreadyout high in reset, IDLE or
    // no select in the first cycles after it, then a read or a write
    check_reset_ready = 1;
    round = 0;
    for (int idles = 0; idles < 4; idles++)
      for (int selected = 0; selected < 2; selected++)
        for (int write = 0; write < 2; write++) begin
          logic [31:0] value;
          value = {6'b0, 10'(round * 37 + 11), 12'b0, 4'(round)};

          @(posedge hclk);
          #(3.3 + 2.9 * round);
          hresetn = 0;

          // a write presented in reset is never performed
          @(posedge hclk);
          #1;
          hsel   = 1;
          haddr  = scratch;
          htrans = 2'b10;
          hwrite = 1;
          hsize  = 3'd2;
          @(posedge hclk);
          #1;
          hwdata = 32'h03FF_000F;
          bus_idle();
          hclk_edges(2);

          release_at_hclk(0);
          idle_then_transfer(idles, selected, write, scratch, value, data, result);
          check(result == AHB_OKAY,
                $sformatf("hresetn, %0d IDLE cycles (select %0d): %s answered %0d", idles, selected,
                          write ? "write" : "read", result));
          if (write && result == AHB_OKAY)
            scratch_value = value;
          else if (!write)
            check(data === scratch_value,
                  $sformatf("hresetn, %0d IDLE cycles (select %0d): read %h, expected %h", idles,
                            selected, data, scratch_value));
          read_register(scratch, data);
          check(data === scratch_value,
                $sformatf("hresetn, %0d IDLE cycles (select %0d): LAYER 3 holds %h, expected %h",
                          idles, selected, data, scratch_value));
          scratch_value = data;
          round++;
        end
    check_reset_ready = 0;
    expect_register(REG_CTRL, 32'h3, 32'h1, "CTRL after hresetn alone");

    // the core's traffic went on through every hresetn
    stop_events = 1;
    finish_traffic();
    read_counters(finish);
    void'(compare_stream(0, zero_counters(), finish, 1));
    check(received[0].size() >= 8, $sformatf("only %0d words through hresetn", received[0].size()));

    // core_rst_n alone, in mid-traffic
    set_lanes(MODE_FULL, MODE_FULL, MODE_FULL, MODE_FULL);
    fork
      event_stream(0, 700.0, 100000, KIND_NORMAL, 0);
    join_none
    round = 0;
    for (int idles = 0; idles < 6; idles++)
      for (int write = 0; write < 2; write++) begin
        logic [31:0] value;
        value = {6'b0, 10'(round * 53 + 7), 12'b0, 4'(round + 1)};
        write_config();
        set_enable(2'b01);
        #(500.0 + 37.1 * round);

        core_rst_n = 0;
        #150;
        ahb_transfer(0, REG_ID, 0, 3'd2, 0, data, result);
        check(result == AHB_ERROR, $sformatf("read in core reset answered %0d", result));
        ahb_transfer(1, scratch, 32'h03FF_000F, 3'd2, 0, data, result);
        check(result == AHB_ERROR, $sformatf("write in core reset answered %0d", result));

        release_at_hclk(1);
        idle_then_transfer(idles, 1, write, write ? scratch : REG_ID, value, data, result);
        if (idles == 0)
          check(result == AHB_ERROR,
                $sformatf("core_rst_n: %s in the first cycle answered %0d", write ? "write" : "read",
                          result));
        else
          check(result != AHB_ABORT,
                $sformatf("core_rst_n, %0d IDLE cycles: %s not ended", idles,
                          write ? "write" : "read"));
        if (!write && result == AHB_OKAY)
          check(data === ID_VALUE, $sformatf("core_rst_n, %0d IDLE cycles: ID reads %h", idles, data));
        settled_read(scratch, data);
        if (write)
          check(data === (result == AHB_OKAY ? value : LAYER_RESET),
                $sformatf("core_rst_n, %0d IDLE cycles: write answered %0d left LAYER 3 at %h",
                          idles, result, data));
        else
          check(data === LAYER_RESET, $sformatf("core_rst_n: LAYER 3 holds %h", data));
        round++;
      end
    stop_events = 1;
    flush_lanes();
    #2000;
    stop_events = 0;
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // lanereset: core_rst_n released at each beat of a word on full lanes
  //----------------------------------------------------------------------------
  // Back-to-back words on every lane while word_feed_on is set
  bit word_feed_on = 0;

  task automatic word_feed();
    int serial;
    serial = 0;
    while (word_feed_on) begin
      for (int lane = 0; lane < 4; lane++)
        while (stim.raw_queue[lane].size() < 4) begin
          stim.queue_raw(lane, 2, 4'b1100,
                         hit_word(stim.lane_channel(lane, serial), 26'(64 * serial + 2 * lane + 1)));
          serial++;
        end
      #(period_ns);
    end
  endtask

  task automatic test_lanereset();
    realtime release_edge[4];

    power_on();
    word_feed_on = 1;
    beat_log     = 1;
    fork
      word_feed();
    join_none

    for (int round = 0; round < 16; round++) begin
      int          target;
      int          phase;
      realtime     beat0;
      int          beats_seen;
      counter_set  counters;

      target = round % 4;
      phase  = round / 4;
      #(300.0 + 41.3 * round);
      core_rst_n = 0;
      #200;

      // the pin rises a quarter period into beat phase of the target lane
      beats_seen = beat0_time[target].size();
      wait (beat0_time[target].size() > beats_seen);
      beat0 = beat0_time[target][$];
      #(beat0 + (2 * phase + 1) * lane_period[target] / 4.0 - $realtime);
      for (int lane = 0; lane < 4; lane++)
        beat0_time[lane].delete();
      core_rst_n = 1;

      // each lane leaves reset on the second rising edge after the pin
      fork
        begin
          repeat (2) @(posedge lane_clk[0]);
          release_edge[0] = $realtime;
        end
        begin
          repeat (2) @(posedge lane_clk[1]);
          release_edge[1] = $realtime;
        end
        begin
          repeat (2) @(posedge lane_clk[2]);
          release_edge[2] = $realtime;
        end
        begin
          repeat (2) @(posedge lane_clk[3]);
          release_edge[3] = $realtime;
        end
      join

      #1000;
      word_feed_on = 0;
      wait_lanes_empty();
      #600;
      read_counters(counters);
      word_feed_on = 1;
      fork
        word_feed();
      join_none

      for (int lane = 0; lane < 4; lane++) begin
        int after;
        int on_edge;
        after   = 0;
        on_edge = 0;
        foreach (beat0_time[lane][k]) begin
          if (beat0_time[lane][k] > release_edge[lane] + 0.01)
            after++;
          else if (beat0_time[lane][k] > release_edge[lane] - 0.01)
            on_edge++;
        end
        if (lane == target)
          $display("lane %0d, pin in beat %0d: released on beat %0d", lane, phase,
                   on_edge > 0 ? 0 : 2);
        check(counters.lane[lane][LANE_FRAMING] == 0,
              $sformatf("lane %0d, pin in beat %0d of lane %0d: %0d framing errors after the release",
                        lane, phase, target, counters.lane[lane][LANE_FRAMING]));
        check(counters.lane[lane][LANE_FILTERED] == 0 && counters.lane[lane][LANE_LOST] == 0,
              $sformatf("lane %0d: %0d filtered and %0d lost after the release", lane,
                        counters.lane[lane][LANE_FILTERED], counters.lane[lane][LANE_LOST]));
        check(counters.lane[lane][LANE_ACCEPTED] == after,
              $sformatf("lane %0d, pin in beat %0d of lane %0d: %0d words accepted, %0d sent after the release edge%s",
                        lane, phase, target, counters.lane[lane][LANE_ACCEPTED], after,
                        on_edge > 0 ? ", one more on it" : ""));
      end
      for (int detector = 0; detector < 2; detector++)
        check(counters.detector[detector][DISCARDED] ==
              counters.lane[2 * detector][LANE_ACCEPTED] + counters.lane[2 * detector + 1][LANE_ACCEPTED],
              $sformatf("detector %0d: %0d words discarded, %0d accepted", detector,
                        counters.detector[detector][DISCARDED],
                        counters.lane[2 * detector][LANE_ACCEPTED] + counters.lane[2 * detector + 1][LANE_ACCEPTED]));
    end
    word_feed_on = 0;
    beat_log     = 0;
  endtask

  //----------------------------------------------------------------------------
  // epoch: enable rising again while gathers run
  //----------------------------------------------------------------------------
  // Every gather that the new epoch aborts must count as expired, so the
  // interface's counter sums hold once the detector has drained.
  task automatic test_epoch();
    counter_set  finish;
    longint      first_t0[2];
    logic [31:0] data;

    tolerance_register = 16'h0030;
    start_up(2'b01, 2'b01);
    clear_lane_models();
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    for (int detector = 0; detector < 2; detector++)
      first_t0[detector] = stim.fresh_t0(detector, 64'h1_0000);
    fork
      worst_stream(first_t0, 48.0 * period_ns, 2'b01);
    join_none

    #3000;
    for (int round = 0; round < 8; round++) begin
      #(900.0 + 101.3 * round);
      set_enable(2'b00);
      #(12.5 * round);
      set_enable(2'b01);
    end
    #2000;
    stop_events = 1;
    wait_lanes_empty();
    #2000;
    set_enable(2'b00);
    wait_drained(0, 20000.0);
    read_counters(finish);
    stop_events = 0;

    $display("detector 0: %0d MCP hits, %0d dropped, %0d expired, %0d resolved",
             finish.detector[0][MCP_HITS], finish.detector[0][MCP_DROPPED],
             finish.detector[0][MCP_EXPIRED], finish.detector[0][EVENTS_RESOLVED]);
    check(finish.detector[0][MCP_EXPIRED] > 0, "no MCP hit expired by the new epochs");
    check(finish.detector[0][MCP_HITS] == finish.detector[0][MCP_DROPPED]
          + finish.detector[0][MCP_EXPIRED] + finish.detector[0][EVENTS_RESOLVED],
          "MCP_HITS differs from MCP_DROPPED + MCP_EXPIRED + EVENTS_RESOLVED");
    check(finish.detector[0][EVENTS_RESOLVED] == finish.detector[0][CLASS1]
          + finish.detector[0][CLASS2] + finish.detector[0][CLASS3] + finish.detector[0][NO_POSITION],
          "EVENTS_RESOLVED differs from the sum of the class and no-position counts");
    check(finish.detector[0][CLASS1] + finish.detector[0][CLASS2] + finish.detector[0][CLASS3]
          == received[0].size(), $sformatf("%0d words received", received[0].size()));
    check(finish.lane[0][LANE_ACCEPTED] + finish.lane[1][LANE_ACCEPTED]
          == finish.detector[0][RING_WRITES] + finish.detector[0][DISCARDED],
          "ACCEPTED differs from RING_WRITES + DISCARDED");
    void'(check_lanes(zero_counters(), finish, 1));
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // shortreset: core_rst_n shorter than a clock cycle in test mode
  //----------------------------------------------------------------------------
  // With test_mode the reset pin acts directly, so a pulse between two clock
  // edges must still clear every valid bit, and the event that it cuts off
  // must leave nothing behind for the next one.
  task automatic one_event_each(int difference[3], realtime release_time);
    for (int detector = 0; detector < 2; detector++) begin
      stim.particle(detector, stim.fresh_t0(detector, 64'h2_0000), difference, 6'b0, -1, 0,
                    release_time);
      stim.events_issued[detector]++;
    end
  endtask

  task automatic test_shortreset();
    int      shape[3];
    int      other[3];
    realtime issued;
    realtime output_at[2];
    int      word_cycles;

    test_mode = 1;
    start_up(2'b11, 2'b11);
    set_lanes(MODE_SPARSE, MODE_SPARSE, MODE_SPARSE, MODE_SPARSE);
    stim.random_position(0, shape);

    // the time from issue to each detector's word, with no reset
    @(negedge core_clk);
    issued = $realtime;
    output_at = '{0.0, 0.0};
    one_event_each(shape, $realtime);
    while ((output_at[0] == 0.0 || output_at[1] == 0.0) && $realtime < issued + 5000.0) begin
      @(negedge core_clk);
      if (m_axis_tvalid === 1'b1 && m_axis_tready && output_at[m_axis_tdata[63]] == 0.0)
        output_at[m_axis_tdata[63]] = $realtime;
    end
    check(output_at[0] > 0.0 && output_at[1] > 0.0, "no word for the timing event");
    word_cycles = int'(((output_at[0] < output_at[1] ? output_at[0] : output_at[1]) - issued)
                       / period_ns);
    $display("words %0.1f and %0.1f ns after the issue", output_at[0] - issued,
             output_at[1] - issued);
    #2000;

    // a pulse in each of the cycles before the word, then an event of
    // another shape in the new epoch
    for (int cycle = 1; cycle <= 10; cycle++) begin
      counter_set finish;
      logic [31:0] data;
      @(negedge core_clk);
      issued = $realtime;
      one_event_each(shape, $realtime);
      #((word_cycles - cycle) * period_ns);
      @(negedge core_clk);
      #1;
      core_rst_n = 0;
      #3;
      core_rst_n = 1;

      stop_events = 1;
      flush_lanes();
      #1000;
      stop_events = 0;
      settled_read(REG_ID, data);
      for (int detector = 0; detector < 2; detector++) begin
        models[detector].restart();
        received[detector].delete();
      end
      clear_lane_models();
      write_config();
      set_enable(2'b11);
      stim.random_position(0, other);
      one_event_each(other, $realtime);
      #3000;
      read_counters(finish);
      for (int detector = 0; detector < 2; detector++) begin
        void'(compare_stream(detector, zero_counters(), finish, 1));
        check(received[detector].size() == 1,
              $sformatf("pulse %0d cycles before the word: %0d words of detector %0d", cycle,
                        received[detector].size(), detector));
      end
    end
    test_mode = 0;
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // lag: full lanes with each detector's MCP lane a fixed number of words
  // behind its other lane (integration notes, 13.2: at least the rated 2.0 M
  // MCP hits/s at a steady lag of up to 14 words at full lane load). In the
  // first phase the ion detector carries its MCP, u1, u2 and v1 hits on its
  // second lane, 8 words behind, so that its first lane's start table serves
  // the gathers, and the electron detector carries them on its first lane,
  // 14 words behind; in the second phase the detectors change roles. MCP hits
  // are offered above 2.0 M/s. Every word is the model's, every MCP hit
  // without a word is counted, no hit word is lost, and in each phase each
  // detector resolves at least 2.0 M MCP hits/s.
  //----------------------------------------------------------------------------
  task automatic test_lag();
    counter_set  start;
    counter_set  finish;
    int          words_lost;

    start_up(2'b11, 2'b11);
    read_counters(start);
    clear_lane_models();

    for (int phase = 0; phase < 2; phase++) begin
      int          lag_words[2];
      logic [31:0] resolved_start[2];
      logic [31:0] resolved_end[2];
      realtime     time_start[2];
      realtime     time_end[2];

      stim.swap = phase == 0 ? '{1, 0} : '{0, 1};
      lag_words = phase == 0 ? '{8, 14} : '{14, 8};
      for (int detector = 0; detector < 2; detector++) begin
        int mcp;
        mcp = stim.mcp_lane(detector);
        stim.lane_skew[mcp]     = 20.0 + 2.0 * period_ns * lag_words[detector];
        stim.lane_skew[mcp ^ 1] = 20.0;
      end
      set_lanes(MODE_FULL, MODE_FULL, MODE_FULL, MODE_FULL);
      fork
        event_stream(0, 300.0, 100000, KIND_MIXED, 0);
        event_stream(1, 300.0, 100000, KIND_MIXED, 0);
      join_none

      #5000;
      for (int detector = 0; detector < 2; detector++) begin
        read_register(detector_counter(detector, EVENTS_RESOLVED), resolved_start[detector]);
        time_start[detector] = $realtime;
      end
      #20000;
      for (int detector = 0; detector < 2; detector++) begin
        read_register(detector_counter(detector, EVENTS_RESOLVED), resolved_end[detector]);
        time_end[detector] = $realtime;
      end
      finish_traffic();

      for (int detector = 0; detector < 2; detector++) begin
        int rate_khz;
        rate_khz = int'(real'(resolved_end[detector] - resolved_start[detector]) * 1.0e6
                        / (time_end[detector] - time_start[detector]));
        $display("phase %0d, detector %0d: MCP lane %0d words behind on lane %0d, %0d kHz resolved",
                 phase, detector, lag_words[detector], stim.mcp_lane(detector), rate_khz);
        check(rate_khz >= 2000,
              $sformatf("detector %0d: %0d kHz of MCP hits resolved with its MCP lane (lane %0d) %0d words behind",
                        detector, rate_khz, stim.mcp_lane(detector), lag_words[detector]));
      end
    end

    read_counters(finish);
    for (int detector = 0; detector < 2; detector++)
      void'(compare_stream(detector, start, finish, 1));
    words_lost = check_lanes(start, finish, 1);
    check(words_lost == 0, $sformatf("%0d hit words lost", words_lost));
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // wrap: the ion detector's two lanes full of anode hits, with no MCP hit,
  // until RING_WRITES has passed its 16-bit carry (interface, section 6.2:
  // 32-bit counters). Every accepted word is written, and the counters read
  // exact across the carry.
  //----------------------------------------------------------------------------
  task automatic test_wrap();
    counter_set start;
    counter_set finish;
    int         words_lost;
    int         written;

    start_up(2'b01, 2'b01);
    read_counters(start);
    clear_lane_models();
    set_lanes(MODE_FULL, MODE_FULL, MODE_OFF, MODE_OFF);
    // two full lanes carry one word per core period
    #(real'(32'h1_0000 + 512) * period_ns);
    quiet_lanes(500);
    read_counters(finish);
    words_lost = check_lanes(start, finish, 1);
    check(words_lost == 0, $sformatf("%0d hit words lost", words_lost));
    written = count_delta(start, finish, 0, RING_WRITES);
    $display("ion detector: RING_WRITES %0d, ACCEPTED %0d and %0d", finish.detector[0][RING_WRITES],
             finish.lane[0][LANE_ACCEPTED], finish.lane[1][LANE_ACCEPTED]);
    check(written > 32'h1_0000 && finish.detector[0][RING_WRITES] > 32'h1_0000,
          $sformatf("RING_WRITES moved %0d, short of its 16-bit carry", written));
    check(count_delta(start, finish, 0, MCP_HITS) == 0, "MCP_HITS moved with no MCP hit");
  endtask

  //----------------------------------------------------------------------------
  // layercopy: OFFSET of the ion v layer written while events run (interface,
  // section 6.1: an event uses the old or the new value; specification 3.4:
  // each layer copies SHIFT and OFFSET when its search starts). Ion events
  // follow each other 300 ns apart while OFFSET switches between 128 and 120
  // at varied phases. Every map word k of the ion layers holds
  // S = 32000 + 16 * (k - 128) and T = 12, and u = 600, v = 1152 and w = 552
  // with SHIFT 8, so that every v pair's difference lies in the middle of one
  // SHIFT step and each OFFSET gives one map word for the whole search. Each
  // end of v has six candidates; the first pair searched has the sum of the
  // word at OFFSET 120, the last pair that of the word at OFFSET 128, and no
  // other pair matches either. Either copy then finds one v match and the same
  // class 1 word, which the model predicts under both, and a search that took
  // OFFSET 120 after its first lookup would find no v match.
  //----------------------------------------------------------------------------
  task automatic test_layercopy();
    counter_set finish;
    kdl_event   events[$];
    kdl_event   alternate[$];
    int         difference[3];
    int         first_step[6];
    int         second_step[6];
    longint     first_t0;
    realtime    first_release;

    first_step  = '{0, 26, 29, 32, 35, 64};
    second_step = '{0, 27, 30, 33, 36, 64};
    difference  = '{600, 1152, 552};
    for (int layer = 0; layer < 3; layer++)
      for (int address = 0; address < 256; address++) begin
        int sum;
        sum = 32000 + 16 * (address - 128);
        stim.map_table[layer][address] = {sum[16:0], 15'd12};
      end
    start_up(2'b01, 2'b01);
    check(stim.depth >= 6, "bench: D below 6");
    shadow[0] = new(0);
    stim.apply(shadow[0], 0, tolerance_register);
    shadow[0].config_now.offset[1] = 120;
    clear_lane_models();

    first_t0      = stim.time_at($realtime + 1000.0) & ~longint'(1);
    first_release = $realtime + 1000.0;
    for (int k = 0; k < 40; k++) begin
      longint t0;
      realtime release_at;
      int sum_v;
      t0      = first_t0 + k * 64'h1_8000;
      release_at = first_release + 300.0 * k + 150.0;
      stim.queue_hit(0, t0, 0, 0, release_at);
      for (int layer = 0; layer < 3; layer += 2) begin
        int sum;
        sum = map_sum(stim.map_table[layer][map_address(difference[layer], 8, 128)]);
        stim.queue_hit(stim.end_lane(0, 2 * layer), t0 + (sum + difference[layer]) / 2, 2 * layer + 1, 0, release_at);
        stim.queue_hit(stim.end_lane(0, 2 * layer + 1), t0 + (sum - difference[layer]) / 2, 2 * layer + 2, 0,
                       release_at);
      end
      sum_v = map_sum(stim.map_table[1][map_address(difference[1], 8, 120)]);
      for (int index = 0; index < 6; index++) begin
        stim.queue_hit(stim.end_lane(0, 2), t0 + (sum_v + difference[1]) / 2 + first_step[index], 3, 0, release_at);
        stim.queue_hit(stim.end_lane(0, 3), t0 + (sum_v - difference[1]) / 2 + second_step[index], 4, 0, release_at);
      end
      stim.events_issued[0]++;
    end

    // OFFSET of v switches while the events run, at varied phases
    for (int k = 0; k < 24; k++) begin
      write_register(REG_LAYER + 16'h4, {6'd0, 10'd120, 12'd0, 4'd8});
      #(period_ns * (k * 7 % 19));
      write_register(REG_LAYER + 16'h4, {6'd0, 10'd128, 12'd0, 4'd8});
      #(period_ns * (k * 11 % 23));
    end
    wait_lanes_empty();
    wait_stream_quiet(3000.0);
    read_counters(finish);

    models[0].predict();
    shadow[0].predict();
    events    = models[0].events;
    alternate = shadow[0].events;
    check(events.size() == 40 && alternate.size() == 40,
          $sformatf("bench: the models hold %0d and %0d events, 40 offered", events.size(), alternate.size()));
    for (int index = 0; index < events.size() && index < alternate.size(); index++)
      check(events[index].emits && class_code(events[index].word) == 1 && alternate[index].emits &&
            alternate[index].word == events[index].word,
            $sformatf("bench: event %0d differs between OFFSET 128 and 120 (%s)", index, events[index].describe()));
    check(compare_stream(0, zero_counters(), finish, 1) == 0, "ion words missing");
    check(received[0].size() == 40 && received[1].size() == 0,
          $sformatf("%0d ion and %0d electron words, 40 ion words expected", received[0].size(), received[1].size()));
    check(stim.faults == 0, "bench could not build every event");
  endtask

  //----------------------------------------------------------------------------
  // Main sequence
  //----------------------------------------------------------------------------
  // +test takes one test or several separated by commas. Several run one after
  // another in one simulation, each from a fresh bench and its own power-on
  // reset, so that the runs stay within the sign-off's count.
  int unsigned base_seed;
  string       test_list[$];

  function automatic void fresh_bench();
    stim = new(base_seed);
    for (int lane = 0; lane < 4; lane++) begin
      lane_models[lane]   = new(lane / 2);
      lane_period[lane]   = period_ns;
      lane_clock_on[lane] = 1;
    end
    for (int detector = 0; detector < 2; detector++) begin
      models[detector]   = new(detector);
      shadow[detector]   = null;
      arrivals[detector] = 0;
      received[detector].delete();
    end
    m_axis_tready      = 1;
    sink_mode          = READY_ALWAYS;
    sink_ready_percent = 100;
    previous_stalled   = 0;
    slot_counting      = 0;
    tolerance_register = 16'h0100;
    check_reset_ready  = 0;
    beat_log           = 0;
    word_feed_on       = 0;
  endfunction

  initial begin
    string word;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", base_seed))
      base_seed = 1;
    word = "";
    for (int k = 0; k <= test_name.len(); k++) begin
      if (k == test_name.len() || test_name[k] == ",") begin
        test_list.push_back(word);
        word = "";
      end else begin
        word = {word, test_name.substr(k, k)};
      end
    end

    checks      = 0;
    failures    = 0;
    scan_en     = 0;
    test_mode   = 0;
    scan_in     = '0;
    stop_events = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_phase[lane] = 1.3 + 3.1 * lane;
      drift_step[lane] = 0.002 + 0.001 * lane;
    end
    fresh_bench();

    started = 1;
  end

  // Between two tests the traffic stops and the lanes empty before the bench
  // state is made anew.
  initial begin
    wait (started);
    foreach (test_list[index]) begin
      int checks_before;
      int failures_before;
      if (index > 0) begin
        stop_events = 1;
        flush_lanes();
        #3000;
        stop_events = 0;
        fresh_bench();
      end
      checks_before   = checks;
      failures_before = failures;
      case (test_list[index])
        "workload":  test_workload();
        "worst":     test_worst();
        "dr1":       test_dr1();
        "dr2":       test_dr2();
        "dr3":       test_dr3();
        "dr4":       test_dr4();
        "dr5":       test_dr5();
        "dr6":       test_dr6();
        "cases":     test_cases();
        "regs":      test_regs();
        "overlap":   test_overlap();
        "reach":     test_reach();
        "midreset":  test_midreset();
        "progress":  test_progress();
        "ahbreset":  test_ahbreset();
        "lanereset": test_lanereset();
        "epoch":     test_epoch();
        "shortreset": test_shortreset();
        "stall":     test_stall();
        "heldlane":  test_heldlane();
        "stallcount": test_stallcount();
        "lag":       test_lag();
        "wrap":      test_wrap();
        "layercopy": test_layercopy();
        default:     check(0, {"unknown test ", test_list[index]});
      endcase
      if (test_list.size() > 1)
        $display("test %s: %0d checks, %0d failed", test_list[index], checks - checks_before,
                 failures - failures_before);
    end
    end_run();
  end

  // watchdog
  initial begin
    wait (started);
    #(1.5ms * test_list.size());
    check(0, "watchdog: the run did not finish");
    end_run();
  end

  function automatic void end_run();
    $display("test %s: %0d checks, %0d failed", test_name, checks, failures);
    if (failures > 0) begin
      $display("BENCH FAIL");
      $error("%0d of %0d checks failed", failures, checks);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

endmodule
