// Kalemie-PUR reference model

package pur_model_pkg;

  localparam int LANES = 4;
  localparam int GROUPS = 4;
  localparam int CHANNELS = GROUPS * LANES;
  localparam int W_MAX = 4;
  localparam int L_MAX = 512;
  localparam int TOP_LATENCY = 10;
  localparam int WRITE_LATENCY = 3;
  localparam int BINS = 2048;
  localparam int HISTORY = 256;
  localparam int NEVER = -1000000;
  localparam int unsigned ID_VALUE = 32'h5055_0404;

  typedef int unsigned word_t;

  // Register reset values
  localparam int unsigned FILTER_RESET = 32'h0014_0810;
  localparam int unsigned FAST_RESET = 32'h1;
  localparam int unsigned BASELINE_RESET = 32'h4;
  localparam int unsigned THRESHOLD_RESET = 32'h0040_0100;
  localparam int unsigned COINC_RESET = 32'h2;

  typedef struct {
    int unsigned ts;
    int lane;
    int tag;
    int sum;
  } event_t;

  // Outcome of one register access as the specification gives it
  typedef struct {
    bit known;
    int unsigned value;
  } expect_t;

  function automatic longint sat20(longint value);
    if (value > 524287)
      return 524287;
    if (value < -524288)
      return -524288;
    return value;
  endfunction

  function automatic int sum_of_word(int unsigned word1);
    int value;
    value = int'(word1 & 32'h003F_FFFF);
    if (value >= 32'h0020_0000)
      value = value - 32'h0040_0000;
    return value;
  endfunction

  function automatic int unsigned word1_of(event_t ev);
    return (word_t'(ev.lane & 15) << 28) | (word_t'(ev.tag & 63) << 22) | (word_t'(ev.sum) & 32'h003F_FFFF);
  endfunction

  function automatic bit same_event(event_t a, event_t b);
    return a.ts == b.ts && a.lane == b.lane && a.tag == b.tag && a.sum == b.sum;
  endfunction

  function automatic string event_text(event_t ev);
    return $sformatf("ts %0d lane %0d tag %0d sum %0d", ev.ts, ev.lane, ev.tag, ev.sum);
  endfunction

  function automatic bit filter_legal(int unsigned word);
    int k;
    int g;
    int offset;
    k = int'(word & 32'h7F);
    g = int'((word >> 8) & 32'h3F);
    offset = int'((word >> 16) & 32'hFF);
    if (k < 2 || k > 64)
      return 0;
    if (2 * k + g < 8 * LANES)
      return 0;
    if (offset < W_MAX + 4)
      return 0;
    if (offset < k - 1 + W_MAX || offset > k + g - 1)
      return 0;
    return 1;
  endfunction

  class pur_model;

    // Block settings
    int unsigned filter_word;
    int unsigned fast_word;
    int unsigned baseline_word;
    int k;
    int g;
    int offset;
    int trap_shift;
    int kf;
    int bl_shift;

    // Top settings
    int coinc;
    int unsigned spectrum_word;
    int tag;

    // Lane settings
    int unsigned threshold_word[CHANNELS];
    bit enable[CHANNELS];

    // Lane state
    int n;
    int x_hist[CHANNELS][HISTORY];
    longint d_hist[CHANNELS][HISTORY];
    longint trap[CHANNELS];
    longint base[CHANNELS];
    bit armed[CHANNELS];
    int last_trig[CHANNELS];
    longint restored[CHANNELS];
    bit live_now[CHANNELS];
    bit trig_now[CHANNELS];
    longint fast_now[CHANNELS];

    // Pending events, one per lane
    bit ev_open[CHANNELS];
    int ev_trig[CHANNELS];
    int unsigned ev_ts[CHANNELS];
    int ev_tag[CHANNELS];
    bit ev_clean[CHANNELS];
    bit ev_keeper[CHANNELS];
    bit ev_tainted[CHANNELS];
    bit ev_claim_left[CHANNELS];
    bit ev_claim_right[CHANNELS];
    int ev_claim_left_at[CHANNELS];
    int ev_claim_right_at[CHANNELS];
    longint ev_sum[CHANNELS];

    // Results
    event_t events[$];
    int unsigned commit_ts[$];
    int commit_bin[$];
    int unsigned now_ts;
    int unsigned bin_value[int];
    int unknown_increments;
    bit report_unknown;
    int commits;

    // Counters in samples and events, with their snapshots
    int unsigned trig_count[CHANNELS];
    int unsigned accept_count[CHANNELS];
    int unsigned live_count[CHANNELS];
    int unsigned sample_count;
    int unsigned snap_trig[CHANNELS];
    int unsigned snap_accept[CHANNELS];
    int unsigned snap_live[CHANNELS];
    int unsigned snap_samples;

    // Arrival edges of recent triggers at the top
    int unsigned arrival_edge[$];
    int arrival_lane[$];

    // Trace of one lane for the self-test
    int trace_lane;
    longint trace_trap[$];

    function new();
      trace_lane = -1;
      report_unknown = 1;
      core_reset();
    endfunction

    function void core_reset();
      filter_word = FILTER_RESET;
      fast_word = FAST_RESET;
      baseline_word = BASELINE_RESET;
      decode_settings();
      coinc = int'(COINC_RESET);
      spectrum_word = 0;
      tag = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        threshold_word[lane] = THRESHOLD_RESET;
        enable[lane] = 0;
        trig_count[lane] = 0;
        accept_count[lane] = 0;
        live_count[lane] = 0;
        snap_trig[lane] = 0;
        snap_accept[lane] = 0;
        snap_live[lane] = 0;
      end
      sample_count = 0;
      snap_samples = 0;
      arrival_edge.delete();
      arrival_lane.delete();
      now_ts = 0;
      events.delete();
      commit_ts.delete();
      commit_bin.delete();
      commits = 0;
      unknown_increments = 0;
      start_fill();
    endfunction

    function void decode_settings();
      k = int'(filter_word & 32'h7F);
      g = int'((filter_word >> 8) & 32'h3F);
      offset = int'((filter_word >> 16) & 32'hFF);
      trap_shift = int'((filter_word >> 24) & 32'h7);
      kf = int'(fast_word & 32'h7) + 1;
      bl_shift = int'(baseline_word & 32'hF);
    endfunction

    function int window();
      return 2 * k + g;
    endfunction

    // Start a fill in every lane, dropping open events
    function void start_fill();
      n = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        for (int i = 0; i < HISTORY; i++) begin
          x_hist[lane][i] = 0;
          d_hist[lane][i] = 0;
        end
        trap[lane] = 0;
        base[lane] = 0;
        armed[lane] = 1;
        last_trig[lane] = NEVER;
        restored[lane] = 0;
        live_now[lane] = 0;
        trig_now[lane] = 0;
        ev_open[lane] = 0;
      end
    endfunction

    // Sample or difference m of a lane, zero before the fill
    function longint history_at(int lane, int m, bit difference);
      if (m < 0)
        return 0;
      if (difference)
        return d_hist[lane][m % HISTORY];
      return longint'(x_hist[lane][m % HISTORY]);
    endfunction

    // Write through the AXI port, returns 1 when a fill starts. A write to
    // INTERVAL acts at edge act, counted as timestamps are, or after the
    // samples so far when act is negative.
    function bit write(int unsigned addr, int unsigned data, int unsigned strb, output bit slverr, input longint act = -1);
      int unsigned word_addr;
      int group;
      int word;
      slverr = 0;
      if ((strb & 4'hF) != 4'hF) begin
        slverr = 1;
        return 0;
      end
      word_addr = addr & 32'hFFFC;
      if (word_addr == 32'h004) begin
        coinc = int'(data & 32'h7);
        if (coinc > W_MAX)
          coinc = W_MAX;
      end else if (word_addr == 32'h008) begin
        spectrum_word = data & 32'h10F;
      end else if (word_addr == 32'h00C) begin
        interval(act);
      end else if (word_addr >= 32'h1000 && word_addr < 32'h2000) begin
        group = int'((word_addr - 32'h1000) >> 10);
        word = int'((word_addr >> 2) & 32'hFF);
        if (word == 0) begin
          if (filter_legal(data)) begin
            filter_word = data & 32'h07FF_3F7F;
            decode_settings();
            start_fill();
            return 1;
          end
        end else if (word == 1) begin
          fast_word = data & 32'h7;
          decode_settings();
          start_fill();
          return 1;
        end else if (word == 2) begin
          baseline_word = data & 32'hF;
          decode_settings();
        end else if (word >= 32'h10 && word < 32'h10 + LANES) begin
          threshold_word[group * LANES + word - 32'h10] = data;
        end else if (word >= 32'h20 && word < 32'h20 + LANES) begin
          enable[group * LANES + word - 32'h20] = data[0];
        end
      end else if (word_addr >= 32'h8000 && word_addr < 32'hA000) begin
        bin_value[int'((word_addr - 32'h8000) >> 2)] = data;
      end
      return 0;
    endfunction

    // Expected read value; counters and the timestamp are not known here
    function expect_t read(int unsigned addr);
      expect_t result;
      int unsigned word_addr;
      int group;
      int word;
      int bin;
      longint value;
      result.known = 1;
      result.value = 0;
      word_addr = addr & 32'hFFFC;
      if (word_addr == 32'h000) begin
        result.value = ID_VALUE;
      end else if (word_addr == 32'h004) begin
        result.value = word_t'(coinc);
      end else if (word_addr == 32'h008) begin
        result.value = spectrum_word;
      end else if (word_addr == 32'h00C) begin
        result.value = word_t'(tag);
      end else if (word_addr >= 32'h010 && word_addr < 32'h040) begin
        if (word_addr == 32'h010 || word_addr == 32'h014 || word_addr >= 32'h020)
          result.known = 0;
      end else if (word_addr >= 32'h400 && word_addr < 32'h5C4) begin
        if (word_addr < 32'h4C4 || word_addr >= 32'h500)
          result.known = 0;
      end else if (word_addr >= 32'h1000 && word_addr < 32'h2000) begin
        group = int'((word_addr - 32'h1000) >> 10);
        word = int'((word_addr >> 2) & 32'hFF);
        if (word == 0)
          result.value = filter_word;
        else if (word == 1)
          result.value = fast_word;
        else if (word == 2)
          result.value = baseline_word;
        else if (word >= 32'h10 && word < 32'h10 + LANES)
          result.value = threshold_word[group * LANES + word - 32'h10];
        else if (word >= 32'h20 && word < 32'h20 + LANES)
          result.value = word_t'(enable[group * LANES + word - 32'h20]);
        else if (word >= 32'h30 && word < 32'h30 + LANES) begin
          value = base[group * LANES + word - 32'h30] >>> 8;
          result.value = word_t'(value) & 32'h003F_FFFF;
          if (result.value >= 32'h0020_0000)
            result.value = result.value | 32'hFFC0_0000;
        end else if (word == 32'h40)
          result.value = LANES;
      end else if (word_addr >= 32'h8000 && word_addr < 32'hA000) begin
        bin = int'((word_addr - 32'h8000) >> 2);
        if (bin_value.exists(bin)) begin
          result.value = bin_value[bin];
          if (spectrum_word[8])
            bin_value[bin] = 0;
        end else begin
          result.known = 0;
        end
      end
      return result;
    endfunction

    // Start a new live interval with the cycle after edge act. Triggers that
    // reach the top after it were counted and tagged here before the write was
    // known, so they move to the new interval and take its tag.
    function void interval(longint act);
      int unsigned late[CHANNELS];
      for (int lane = 0; lane < CHANNELS; lane++)
        late[lane] = 0;
      if (act >= 0) begin
        foreach (arrival_edge[i])
          if (int'(arrival_edge[i] - word_t'(act)) > 0)
            late[arrival_lane[i]]++;
        for (int lane = 0; lane < CHANNELS; lane++)
          if (ev_open[lane] && int'(ev_ts[lane] + TOP_LATENCY - word_t'(act)) > 0)
            ev_tag[lane] = (ev_tag[lane] + 1) % 64;
        foreach (events[i])
          if (int'(events[i].ts + TOP_LATENCY - word_t'(act)) > 0)
            events[i].tag = (events[i].tag + 1) % 64;
      end
      for (int lane = 0; lane < CHANNELS; lane++) begin
        snap_trig[lane] = trig_count[lane] - late[lane];
        snap_accept[lane] = accept_count[lane];
        snap_live[lane] = live_count[lane];
        trig_count[lane] = late[lane];
        accept_count[lane] = 0;
        live_count[lane] = 0;
      end
      snap_samples = sample_count;
      sample_count = 0;
      tag = (tag + 1) % 64;
    endfunction

    function int bin_of(longint sum);
      longint bin;
      if (sum < 0)
        return 0;
      bin = sum >> (spectrum_word & 32'hF);
      if (bin > BINS - 1)
        bin = BINS - 1;
      return int'(bin);
    endfunction

    function void increment(int bin);
      if (!bin_value.exists(bin)) begin
        unknown_increments++;
        if (report_unknown)
          $display("MODEL increment of bin %0d that was not cleared", bin);
        bin_value[bin] = 0;
      end
      if (bin_value[bin] != 32'hFFFF_FFFF)
        bin_value[bin] = bin_value[bin] + 1;
    endfunction

    function void commit(int lane);
      event_t ev;
      ev.ts = ev_ts[lane];
      ev.lane = lane;
      ev.tag = ev_tag[lane];
      ev.sum = int'(ev_sum[lane]);
      events.push_back(ev);
      commit_ts.push_back(now_ts);
      commit_bin.push_back(bin_of(ev_sum[lane]));
      accept_count[lane]++;
      commits++;
      increment(bin_of(ev_sum[lane]));
    endfunction

    // One sample in every lane, x holds the ADC codes
    function void sample(int unsigned ts, int x[CHANNELS]);
      bit filling;
      bit claimed[CHANNELS];
      int claimer[CHANNELS];
      int keeper;
      int start;
      int stop;
      int best;
      int pos;
      int threshold;
      int hysteresis;
      int idx;
      longint d_new;
      longint d_old;
      longint fast;
      bit candidate;

      now_ts = ts;
      filling = (n < window());
      idx = n % HISTORY;

      // Forget triggers that reached the top more than L_MAX cycles ago
      while (arrival_edge.size() != 0 && int'(ts - arrival_edge[0]) > L_MAX) begin
        void'(arrival_edge.pop_front());
        void'(arrival_lane.pop_front());
      end

      // Run the filters
      for (int lane = 0; lane < CHANNELS; lane++) begin
        x_hist[lane][idx] = x[lane];
        d_new = longint'(x[lane]) - history_at(lane, n - k, 0);
        d_hist[lane][idx] = d_new;
        d_old = history_at(lane, n - k - g, 1);
        trap[lane] = trap[lane] + d_new - d_old;
        restored[lane] = sat20((trap[lane] - (base[lane] >>> 8)) >>> trap_shift);
        if (lane == trace_lane)
          trace_trap.push_back(trap[lane]);

        fast = 0;
        for (int j = 0; j < kf; j++)
          fast = fast + history_at(lane, n - j, 0);
        for (int j = kf; j < 2 * kf; j++)
          fast = fast - history_at(lane, n - j, 0);
        fast_now[lane] = fast;

        threshold = int'(threshold_word[lane] & 32'hFFFF);
        hysteresis = int'(threshold_word[lane] >> 16);
        candidate = 0;
        if (armed[lane]) begin
          if (fast >= threshold) begin
            candidate = 1;
            armed[lane] = 0;
          end
        end else if (fast < threshold - hysteresis) begin
          armed[lane] = 1;
        end

        live_now[lane] = enable[lane] && !filling && (last_trig[lane] <= n - window());
        trig_now[lane] = candidate && enable[lane] && !filling;
      end

      // Taint keepers whose claimed lane triggers again
      for (int j = 0; j < CHANNELS; j++) begin
        if (trig_now[j]) begin
          if (j > 0 && ev_open[j - 1] && ev_keeper[j - 1] && ev_claim_right[j - 1])
            if (ev_claim_right_at[j - 1] < n && n <= ev_trig[j - 1] + offset)
              ev_tainted[j - 1] = 1;
          if (j < CHANNELS - 1 && ev_open[j + 1] && ev_keeper[j + 1] && ev_claim_left[j + 1])
            if (ev_claim_left_at[j + 1] < n && n <= ev_trig[j + 1] + offset)
              ev_tainted[j + 1] = 1;
        end
      end

      // Claim by a neighbor that kept an earlier trigger
      for (int j = 0; j < CHANNELS; j++) begin
        claimed[j] = 0;
        claimer[j] = -1;
        if (trig_now[j]) begin
          best = -1;
          for (int side = 0; side < 2; side++) begin
            int i;
            i = (side == 0) ? j - 1 : j + 1;
            if (i >= 0 && i < CHANNELS && !trig_now[i] && ev_open[i] && ev_keeper[i]
                && ev_trig[i] >= n - coinc && ev_trig[i] <= n - 1) begin
              if (best < 0 || ev_trig[i] < ev_trig[best])
                best = i;
            end
          end
          if (best >= 0) begin
            claimed[j] = 1;
            claimer[j] = best;
          end
        end
      end

      // End open events of lanes that trigger again
      for (int j = 0; j < CHANNELS; j++)
        if (trig_now[j])
          ev_open[j] = 0;

      // Open the new events
      for (int j = 0; j < CHANNELS; j++) begin
        if (trig_now[j]) begin
          ev_open[j] = 1;
          ev_trig[j] = n;
          ev_ts[j] = ts;
          ev_tag[j] = tag;
          ev_clean[j] = live_now[j];
          ev_keeper[j] = !claimed[j];
          ev_tainted[j] = 0;
          ev_claim_left[j] = 0;
          ev_claim_right[j] = 0;
          ev_claim_left_at[j] = NEVER;
          ev_claim_right_at[j] = NEVER;
          ev_sum[j] = 0;
        end
      end

      // Split the remaining runs into threes from the lower end
      start = 0;
      while (start < CHANNELS) begin
        if (trig_now[start] && !claimed[start]) begin
          stop = start;
          while (stop + 1 < CHANNELS && trig_now[stop + 1] && !claimed[stop + 1])
            stop++;
          pos = start;
          while (pos <= stop) begin
            if (stop - pos >= 2) begin
              keeper = pos + 1;
              claimed[pos] = 1;
              claimer[pos] = keeper;
              claimed[pos + 2] = 1;
              claimer[pos + 2] = keeper;
              ev_keeper[pos] = 0;
              ev_keeper[pos + 2] = 0;
              pos = pos + 3;
            end else if (stop - pos == 1) begin
              claimed[pos + 1] = 1;
              claimer[pos + 1] = pos;
              ev_keeper[pos + 1] = 0;
              pos = pos + 2;
            end else begin
              pos = pos + 1;
            end
          end
          start = stop + 1;
        end else begin
          start++;
        end
      end

      // Record each claim with its keeper
      for (int j = 0; j < CHANNELS; j++) begin
        if (trig_now[j] && claimed[j]) begin
          keeper = claimer[j];
          if (j == keeper - 1) begin
            ev_claim_left[keeper] = 1;
            ev_claim_left_at[keeper] = n;
          end else begin
            ev_claim_right[keeper] = 1;
            ev_claim_right_at[keeper] = n;
          end
          if (!live_now[j])
            ev_tainted[keeper] = 1;
        end
      end

      // Take the sums at the flat-top sample
      for (int i = 0; i < CHANNELS; i++) begin
        if (ev_open[i] && n == ev_trig[i] + offset) begin
          ev_sum[i] = restored[i];
          if (ev_claim_left[i])
            ev_sum[i] = ev_sum[i] + restored[i - 1];
          if (ev_claim_right[i])
            ev_sum[i] = ev_sum[i] + restored[i + 1];
        end
      end

      // Give the verdicts
      for (int i = 0; i < CHANNELS; i++) begin
        if (ev_open[i] && n == ev_trig[i] + window() - 1) begin
          ev_open[i] = 0;
          if (ev_keeper[i] && ev_clean[i] && !ev_tainted[i])
            commit(i);
        end
      end

      // Update baselines, dead timers and counters
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (live_now[lane] && !trig_now[lane])
          base[lane] = base[lane] + (((trap[lane] <<< 8) - base[lane]) >>> bl_shift);
        if (trig_now[lane]) begin
          last_trig[lane] = n;
          trig_count[lane]++;
          arrival_edge.push_back(ts + TOP_LATENCY);
          arrival_lane.push_back(lane);
        end
        if (live_now[lane])
          live_count[lane]++;
      end
      sample_count++;
      n++;
    endfunction

    // Whether any lane holds an open event
    function bit busy();
      for (int lane = 0; lane < CHANNELS; lane++)
        if (ev_open[lane])
          return 1;
      return 0;
    endfunction

  endclass

  // Hand-worked cases
  class pur_model_selftest;

    int errors;
    int level[CHANNELS];

    function void check(string what, longint got, longint want);
      if (got != want) begin
        errors++;
        $display("MODEL SELFTEST FAIL %s: got %0d, want %0d", what, got, want);
      end
    endfunction

    function void set_all(pur_model model, int unsigned threshold);
      bit slverr;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        void'(model.write(32'h1000 + 32'h400 * (lane / LANES) + 4 * (32'h10 + lane % LANES), threshold, 4'hF, slverr));
        void'(model.write(32'h1000 + 32'h400 * (lane / LANES) + 4 * (32'h20 + lane % LANES), 1, 4'hF, slverr));
        level[lane] = 1000;
      end
    endfunction

    function void run(pur_model model, int samples, int step_at[$], int step_lane[$], int step_size[$]);
      int x[CHANNELS];
      int start;
      start = model.n;
      for (int i = 0; i < samples; i++) begin
        for (int s = 0; s < step_at.size(); s++)
          if (step_at[s] == start + i)
            level[step_lane[s]] = level[step_lane[s]] + step_size[s];
        for (int lane = 0; lane < CHANNELS; lane++)
          x[lane] = level[lane];
        model.sample(word_t'(start + i), x);
      end
    endfunction

    function int check_all();
      pur_model model;
      bit slverr;
      int at[$];
      int lane[$];
      int size[$];
      errors = 0;

      // Isolated step at k = 16, g = 4
      model = new();
      void'(model.write(32'h1000, 32'h0013_0410, 4'hF, slverr));
      check("filter k16 g4 offset 19 taken", model.filter_word, 32'h0013_0410);
      set_all(model, 32'h0040_0100);
      model.trace_lane = 5;
      at = '{60};
      lane = '{5};
      size = '{500};
      run(model, 120, at, lane, size);
      check("flat top start", model.trace_trap[75], 8000);
      check("before flat top", model.trace_trap[74], 7500);
      check("flat top end", model.trace_trap[79], 8000);
      check("after flat top", model.trace_trap[80], 7500);
      check("back to zero", model.trace_trap[95], 0);
      check("one event", model.events.size(), 1);
      if (model.events.size() == 1) begin
        check("event ts", model.events[0].ts, 60);
        check("event lane", model.events[0].lane, 5);
        check("event sum", model.events[0].sum, 8000);
      end
      check("g below W_MAX refused", model.write(32'h1000, 32'h0043_0040, 4'hF, slverr), 0);

      // Triple in one sample keeps the middle lane
      model = new();
      void'(model.write(32'h1000, 32'h0016_0810, 4'hF, slverr));
      void'(model.write(32'h0004, 4, 4'hF, slverr));
      set_all(model, 32'h0020_0064);
      at = '{60, 60, 60};
      lane = '{2, 3, 4};
      size = '{300, 400, 200};
      run(model, 120, at, lane, size);
      check("triple events", model.events.size(), 1);
      if (model.events.size() == 1) begin
        check("triple keeper", model.events[0].lane, 3);
        check("triple sum", model.events[0].sum, 16 * 900);
      end

      // Staggered chain gives two events
      model = new();
      void'(model.write(32'h1000, 32'h0016_0810, 4'hF, slverr));
      void'(model.write(32'h0004, 4, 4'hF, slverr));
      set_all(model, 32'h0020_0064);
      at = '{60, 61, 62};
      lane = '{4, 5, 6};
      size = '{300, 400, 200};
      run(model, 120, at, lane, size);
      check("chain events", model.events.size(), 2);
      if (model.events.size() == 2) begin
        check("chain first keeper", model.events[0].lane, 4);
        check("chain first sum", model.events[0].sum, 16 * 700);
        check("chain second keeper", model.events[1].lane, 6);
        check("chain second sum", model.events[1].sum, 16 * 200);
      end

      // Second pulse at 2k + g - 1 rejects both, at 2k + g accepts both
      model = new();
      void'(model.write(32'h1000, 32'h0013_0410, 4'hF, slverr));
      set_all(model, 32'h0040_0100);
      at = '{60, 95, 200, 236};
      lane = '{7, 7, 9, 9};
      size = '{500, 500, 500, 500};
      run(model, 320, at, lane, size);
      check("pile-up events", model.events.size(), 2);
      if (model.events.size() == 2) begin
        check("pile-up first", model.events[0].ts, 200);
        check("pile-up second", model.events[1].ts, 236);
      end

      // Full-scale step at k = 64 saturates without wrapping
      model = new();
      void'(model.write(32'h1000, 32'h0046_0840, 4'hF, slverr));
      check("filter k64 g8 offset 70 taken", model.filter_word, 32'h0046_0840);
      set_all(model, 32'h0040_0100);
      level[0] = 0;
      at = '{200};
      lane = '{0};
      size = '{16383};
      run(model, 400, at, lane, size);
      check("full-scale events", model.events.size(), 1);
      if (model.events.size() == 1)
        check("full-scale sum", model.events[0].sum, 524287);

      if (errors == 0)
        $display("MODEL SELFTEST PASS");
      return errors;
    endfunction

  endclass

endpackage
