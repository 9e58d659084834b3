// Kalemie-PUR testbench runs

    int spectrum_delay;
    longint last_core_reset_edge;
    longint ts_zero_before;
    int outcome[string];

    function automatic void pulse(int at, int lane, int size);
      stim.step(at, lane, size);
    endfunction

    function automatic void levels(int at, int value);
      for (int lane = 0; lane < CHANNELS; lane++)
        stim.set_level(at, lane, value);
    endfunction

    function automatic int drain_limit();
      return L_MAX + 4 * model.window() + 2000;
    endfunction

    // Isolated pulses, energy and timestamp, and the 20-bit output at k = 64
    task automatic test_isolated();
      pur_model_selftest selftest;
      pur_segment segs[$];
      pur_segment seg;
      int at;
      int first;

      selftest = new();
      if (selftest.check_all() != 0)
        fail("model self-test");
      for (int lane = 1; lane < CHANNELS; lane += 4)
        stim.decay_shift[lane] = 6;

      // Plan k = 16, g = 4 at its only offset
      at = stim.index;
      first = at;
      seg = new("k16 g4", 16, 4, 19, 0, 720);
      seg.spectrum = 8;
      levels(at, 1000);
      for (int lane = 0; lane < CHANNELS; lane++)
        for (int p = 0; p < 8; p++)
          pulse(at + 100 + 4 * lane + 70 * p, lane, rng.range(300, 1500));
      segs.push_back(seg);
      at += seg.samples;

      // Plan k = 64 with one bit of shift
      seg = new("k64 g8 shift 1", 64, 8, 70, 1, 760);
      seg.spectrum = 10;
      levels(at, 1000);
      for (int lane = 0; lane < CHANNELS; lane++)
        for (int p = 0; p < 3; p++)
          pulse(at + 160 + 6 * lane + 180 * p, lane, rng.range(500, 4000));
      segs.push_back(seg);
      at += seg.samples;

      // Plan full-scale and preamplifier reset steps without shift
      for (int shift = 0; shift <= 2; shift += 2) begin
        seg = new($sformatf("k64 g4 full scale shift %0d", shift), 64, 4, 67, shift, 700);
        seg.spectrum = 8;
        levels(at, 1000);
        stim.set_level(at, 0, 0);
        stim.set_level(at, 3, 15900);
        stim.set_level(at, 12, 15000);
        stim.set_level(at, 6, 0);
        pulse(at + 300, 0, 16383);
        pulse(at + 600, 0, -16383);
        pulse(at + 300, 3, 400);
        pulse(at + 302, 3, -15900);
        pulse(at + 300, 8, 8000);
        pulse(at + 310, 9, 8300);
        pulse(at + 200, 12, -14000);
        pulse(at + 400, 12, 500);
        pulse(at + 320, 6, 16383);
        pulse(at + 350, 15, 2000);
        segs.push_back(seg);
        at += seg.samples;
      end

      prepare_spectrum(segs, 8);
      foreach (segs[s]) begin
        if (s == 0) begin
          fork
            run_segment(segs[s]);
            begin
              // Refuse k = 64, g = 0 while pulses are in flight
              wait_index(first + 300);
              reg_write(group_addr(1, 0), filter_setting(64, 0, 67, 0));
              reg_check(group_addr(1, 0), "FILTER after a refused write");
              reg_write(group_addr(3, 0), filter_setting(64, 3, 67, 0));
              reg_check(group_addr(3, 0), "FILTER after a refused write");
            end
          join
        end else begin
          run_segment(segs[s]);
        end
        if (s == 0)
          check_baselines();
      end
      finish_checks(drain_limit());
    endtask

    // Shared-charge cases, one every 60 samples
    function automatic int shared_cases(int at);
      int t;
      t = at;

      // Pairs in one sample, in a group and across groups 0 and 1
      pulse(t, 1, 600);
      pulse(t, 2, 400);
      t += 60;
      pulse(t, 3, 500);
      pulse(t, 4, 700);
      t += 60;

      // Offset pairs
      pulse(t, 4, 600);
      pulse(t + 2, 3, 300);
      t += 60;
      pulse(t, 7, 450);
      pulse(t + 1, 8, 550);
      t += 60;

      // Triples in one sample
      pulse(t, 2, 300);
      pulse(t, 3, 900);
      pulse(t, 4, 250);
      t += 60;
      pulse(t, 4, 350);
      pulse(t, 5, 800);
      pulse(t, 6, 300);
      t += 60;

      // Staggered chain 4, 5, 6
      pulse(t, 4, 500);
      pulse(t + 1, 5, 400);
      pulse(t + 2, 6, 450);
      t += 60;

      // Neighbors W_MAX and W_MAX + 1 samples apart
      pulse(t, 10, 500);
      pulse(t + 4, 11, 300);
      pulse(t, 13, 500);
      pulse(t + 5, 14, 300);
      t += 60;

      // Both neighbors qualify, earlier trigger claims
      pulse(t, 12, 400);
      pulse(t + 1, 14, 400);
      pulse(t + 2, 13, 300);
      t += 60;

      // Both neighbors qualify at equal times, lower lane claims
      pulse(t, 8, 400);
      pulse(t, 10, 400);
      pulse(t + 1, 9, 300);
      t += 60;

      // Runs of four and five in one sample
      for (int lane = 8; lane <= 11; lane++)
        pulse(t, lane, 200 + 60 * (lane - 8));
      for (int lane = 0; lane <= 4; lane++)
        pulse(t, lane, 450 - 40 * lane);
      t += 60;

      // All sixteen lanes in one sample
      for (int lane = 0; lane < CHANNELS; lane++)
        pulse(t, lane, 200 + 20 * lane);
      t += 60;

      // Chain of four one sample apart, and the edge pair
      for (int lane = 0; lane < 4; lane++)
        pulse(t + lane, lane, 300);
      pulse(t, 14, 350);
      pulse(t, 15, 500);
      t += 60;

      // Pair one sample apart, and lane 15 alone
      pulse(t, 5, 500);
      pulse(t + 1, 6, 500);
      pulse(t, 15, 700);
      t += 60;

      // Pairs in one sample with the upper trapezoid at 8192 or more, every keeper 0 to 14
      for (int first = 0; first < 3; first++) begin
        for (int lane = first; lane + 1 < CHANNELS; lane += 3) begin
          pulse(t, lane, 250);
          pulse(t, lane + 1, 600);
        end
        t += 60;
      end
      return t;
    endfunction

    task automatic test_shared();
      pur_segment segs[$];
      pur_segment seg;
      int at;
      int windows[3];
      windows = '{4, 0, 2};
      at = stim.index;
      foreach (windows[w]) begin
        seg = new($sformatf("shared charge W %0d", windows[w]), 16, 8, 22, 0, 0);
        seg.coinc = windows[w];
        seg.spectrum = 6;
        seg.set_thresholds(LOW_THRESHOLD);
        levels(at, 1000);
        seg.samples = shared_cases(at + 60) + 80 - at;
        segs.push_back(seg);
        at += seg.samples;
      end
      run_plan(segs, 8);
      finish_checks(drain_limit());
    endtask

    // Pile-up in a lane and in a summed neighbor
    task automatic test_pileup();
      pur_segment segs[$];
      pur_segment seg;
      int at;
      int t;
      int lane_off_at;
      int lane_on_at;

      double_percent = 10;
      junk_idle = 1;
      stim.decay_shift[13] = 5;

      // Second pulse in the same lane, k = 16, g = 4
      at = stim.index;
      seg = new("same lane k16 g4", 16, 4, 19, 0, 320);
      seg.spectrum = 7;
      levels(at, 1000);
      t = at + 60;
      pulse(t, 5, 500);
      pulse(t + 35, 5, 500);
      pulse(t, 9, 500);
      pulse(t + 36, 9, 500);
      pulse(t, 12, 500);
      pulse(t + 10, 12, 500);
      pulse(t, 1, 400);
      pulse(t + 1, 1, 400);
      pulse(t, 14, 600);
      pulse(t + 20, 14, 600);
      pulse(t + 40, 14, 600);
      pulse(t + 80, 14, 600);
      pulse(t + 100, 7, 700);
      pulse(t + 102, 7, 300);
      // Lane 0 triggers again while its dead timer runs
      pulse(t + 150, 0, 500);
      pulse(t + 170, 0, 500);
      // Left open for the next fill to end
      pulse(at + seg.samples - 10, 3, 800);
      segs.push_back(seg);
      at += seg.samples;

      // Neighbors at k = 16, g = 12, offset 24, W = 4
      seg = new("summed neighbor k16 g12", 16, 12, 24, 0, 460);
      seg.coinc = 4;
      seg.spectrum = 7;
      seg.set_thresholds(LOW_THRESHOLD);
      levels(at, 1000);
      t = at + 100;
      pulse(t, 2, 500);
      pulse(t + 10, 2, 500);
      pulse(t, 6, 500);
      pulse(t + 25, 6, 500);
      pulse(t, 13, 500);
      pulse(t + 44, 13, 500);
      t += 100;
      pulse(t, 1, 600);
      pulse(t, 2, 400);
      pulse(t + 12, 2, 300);
      pulse(t, 5, 600);
      pulse(t, 6, 400);
      pulse(t + 24, 6, 300);
      pulse(t, 9, 600);
      pulse(t, 10, 400);
      pulse(t + 25, 10, 300);
      t += 100;
      pulse(t - 20, 2, 500);
      pulse(t, 1, 600);
      pulse(t, 2, 400);
      pulse(t - 60, 13, 900);
      pulse(t, 12, 600);
      pulse(t, 13, 400);
      segs.push_back(seg);
      at += seg.samples;

      // Fast filter of four samples with wide hysteresis on lanes 0 to 7
      seg = new("fast filter kf 4", 16, 4, 19, 0, 300);
      seg.fast = 3;
      seg.spectrum = 7;
      for (int lane = 0; lane < 8; lane++)
        seg.threshold[lane] = 32'h00F0_0100;
      levels(at, 1000);
      t = at + 60;
      pulse(t, 4, 400);
      pulse(t + 6, 4, 400);
      pulse(t, 10, 400);
      pulse(t + 12, 10, 400);
      pulse(t + 100, 2, 300);
      pulse(t + 103, 2, -250);
      pulse(t + 109, 2, 300);
      segs.push_back(seg);
      at += seg.samples;

      // Enable cleared during an open event
      seg = new("enable cleared", 16, 4, 19, 0, 460);
      seg.spectrum = 7;
      levels(at, 1000);
      t = at + 60;
      lane_off_at = t + 5;
      lane_on_at = t + 200;
      pulse(t, 8, 700);
      pulse(t + 100, 8, 700);
      pulse(t + 300, 8, 700);
      segs.push_back(seg);

      prepare_spectrum(segs, 8);
      for (int s = 0; s < 3; s++)
        run_segment(segs[s]);
      fork
        run_segment(segs[3]);
        begin
          wait_index(lane_off_at);
          reg_write(lane_addr(8, 32'h20), 0);
          wait_index(lane_on_at);
          reg_write(lane_addr(8, 32'h20), 1);
        end
      join
      finish_checks(drain_limit());
    endtask

    // Random bursts over several groups with back-pressure
    function automatic void bursts(int from, int to, int max_lanes);
      int t;
      int count;
      int center;
      int lane;
      int delay;
      int size;
      bit together;
      t = from;
      while (t < to) begin
        count = rng.range(1, max_lanes);
        center = rng.range(0, CHANNELS - 1);
        together = rng.chance(50);
        for (int i = 0; i < count; i++) begin
          lane = center + i - count / 2;
          delay = together ? 0 : rng.range(0, 3);
          size = rng.range(150, 2000);
          if (lane >= 0 && lane < CHANNELS)
            pulse(t + delay, lane, size);
        end
        t += rng.range(8, 30);
      end
    endfunction

    task automatic test_order();
      pur_segment segs[$];
      pur_segment seg;
      int at;

      gap_percent = 5;
      double_percent = 10;
      junk_idle = 1;
      ready_percent = 60;
      for (int lane = 0; lane < CHANNELS; lane++)
        stim.decay_shift[lane] = 5;

      at = stim.index;
      seg = new("bursts k16 g8", 16, 8, 22, 0, 1600);
      seg.filter_group = 2;
      seg.coinc = rng.range(1, W_MAX);
      seg.spectrum = 10;
      seg.baseline = 5;
      seg.set_thresholds(LOW_THRESHOLD);
      levels(at, 1000);
      bursts(at + 60, at + seg.samples - 100, 6);
      segs.push_back(seg);
      at += seg.samples;

      seg = new("bursts k20 g10", 20, 10, 25, 0, 1600);
      seg.filter_group = 2;
      seg.fast = 2;
      seg.coinc = rng.range(0, W_MAX);
      seg.spectrum = 10;
      seg.baseline = 3;
      seg.set_thresholds(LOW_THRESHOLD);
      levels(at, 1000);
      bursts(at + 60, at + seg.samples - 100, 6);
      segs.push_back(seg);

      prepare_spectrum(segs, 8);
      foreach (segs[s]) begin
        run_segment(segs[s]);

        // Block settings written through group 2 are the same in every group
        for (int group = 0; group < GROUPS; group++)
          for (int word = 0; word < 3; word++)
            reg_check(group_addr(group, word), $sformatf("block word %0d in group %0d", word, group));
      end

      // The later of two block writes holds
      reg_write(group_addr(1, 2), 7);
      reg_write(group_addr(3, 2), 9);
      for (int group = 0; group < GROUPS; group++)
        reg_expect(group_addr(group, 2), 9, $sformatf("BASELINE in group %0d", group));
      finish_checks(drain_limit());
    endtask

    // Livetime counters, snapshots, tags and a full event buffer
    task automatic check_snapshots(string what, bit with_live);
      int unsigned snap_realtime;
      int unsigned value;
      int unsigned want;
      longint bench_cycles;
      reg_read(32'h5C0, snap_realtime);
      bench_cycles = interval_edge[interval_edge.size() - 1] - interval_edge[interval_edge.size() - 2];
      $display("PROGRESS %0t: %s: SNAP_REALTIME %0d, bench %0d cycles, %0d samples", $time, what, snap_realtime, bench_cycles, model.snap_samples);
      if (longint'(snap_realtime) > bench_cycles + 4 || longint'(snap_realtime) + 4 < bench_cycles)
        fail($sformatf("%s: SNAP_REALTIME %0d against %0d bench cycles", what, snap_realtime, bench_cycles));
      for (int lane = 0; lane < CHANNELS; lane++) begin
        reg_expect(32'h540 + 4 * word_t'(lane), model.snap_trig[lane], $sformatf("%s: SNAP_TRIGGERS[%0d]", what, lane));
        reg_expect(32'h580 + 4 * word_t'(lane), model.snap_accept[lane], $sformatf("%s: SNAP_ACCEPTS[%0d]", what, lane));
        if (model.snap_live[lane] == 0)
          want = 0;
        else
          want = snap_realtime - 2 * (model.snap_samples - model.snap_live[lane]);
        reg_read(32'h500 + 4 * word_t'(lane), value);
        if (with_live && value != want)
          fail($sformatf("%s: SNAP_LIVE[%0d] %0d, expected %0d (%0d of %0d samples live)", what, lane, value, want, model.snap_live[lane], model.snap_samples));
      end
    endtask

    task automatic test_counters();
      pur_segment segs[$];
      pur_segment seg;
      int at;
      int t;
      int unsigned value;
      int unsigned earlier;
      longint from;
      longint to;

      // Pulses between two quiet interval boundaries
      at = stim.index;
      seg = new("counters k16 g4", 16, 4, 19, 0, 1400);
      seg.spectrum = 10;
      seg.enable[14] = 0;
      seg.enable[15] = 0;
      seg.interval_at.push_back(100);
      seg.interval_at.push_back(1100);
      levels(at, 1000);
      for (int lane = 0; lane < CHANNELS; lane++)
        for (int p = 0; p < 12; p++)
          pulse(at + 200 + 4 * lane + 64 * p, lane, rng.range(300, 1000));
      pulse(at + 200 + 4 * 6 + 64 * 3 + 20, 6, 500);
      pulse(at + 200 + 64 * 5 + 30, 10, 400);
      pulse(at + 200 + 64 * 5 + 30, 11, 400);
      pulse(at + 1250, 2, 700);
      segs.push_back(seg);
      at += seg.samples;

      // Group 0 busy while the port is held off, decaying so that it stays in range
      for (int lane = 0; lane < LANES; lane++)
        stim.decay_shift[lane] = 5;
      seg = new("full buffer", 16, 4, 19, 0, 1800);
      seg.spectrum = 10;
      levels(at, 1000);
      for (int lane = 0; lane < LANES; lane++)
        for (int p = 0; p < 45; p++)
          pulse(at + 60 + 9 * lane + 37 * p, lane, 400 + 100 * lane + 2 * p);
      segs.push_back(seg);

      prepare_spectrum(segs, 8);
      run_segment(segs[0]);
      check_snapshots("first interval", 1);
      reg_check(32'h00C, "INTERVAL tag");

      // Timestamp and real time as they run
      earlier = word_t'(edge_now - ts_zero);
      reg_read(32'h010, value);
      if (value < earlier || value > word_t'(edge_now - ts_zero))
        fail($sformatf("TIMESTAMP %0d outside %0d to %0d", value, earlier, edge_now - ts_zero));
      from = edge_now - interval_edge[interval_edge.size() - 1];
      reg_read(32'h4C0, value);
      to = edge_now - interval_edge[interval_edge.size() - 1];
      if (longint'(value) + 8 < from || longint'(value) > to + 8)
        fail($sformatf("REALTIME %0d outside %0d to %0d", value, from, to));

      // Fill a buffer and count what it drops
      lossy = 1;
      ready_low = 1;
      interval_write();
      run_segment(segs[1]);
      clk_cycles(600);
      ready_low = 0;
      drain_events(drain_limit());
      $display("PROGRESS %0t: %0d events of group 0 received, %0d dropped", $time, received_group[0], lost_group[0]);
      if (lost_group[0] == 0)
        fail("no event dropped with the port held off");
      interval_write();
      check_snapshots("full buffer interval", 0);
      check_drops();
      reg_write(32'h020, 32'hFFFF_FFFF);
      lost_group[0] = 0;
      reg_expect(32'h020, 0, "EVENT_DROPS[0] after clear");
      lossy = 0;
      finish_checks(drain_limit());
    endtask

    // Spectrum accesses against increments in flight
    task automatic spectrum_trial(int kind, int lane, int bin, int unsigned base_value, output int offset);
      int partner;
      int at;
      int unsigned bin_before;
      int unsigned partner_before;
      int unsigned got;
      int unsigned bin_after;
      int unsigned partner_after;
      int other;
      int unsigned other_after;
      int unsigned other_partner_after;
      int unsigned ctrl;
      real trigger_time;
      real offer_time;
      logic [1:0] resp;
      bit done;
      logic [31:0] data;
      partner = bin ^ 1;
      other = bin ^ 3;
      bin_before = base_value;
      partner_before = base_value + 5000;

      if (kind == 5) begin
        // Other word of the bank, odd bin
        reg_write(32'h8000 + 4 * word_t'(other), base_value + 7000);
        reg_write(32'h8000 + 4 * word_t'(other ^ 1), base_value + 8000);
      end

      // Pulse, then put the bins to known values while it is in the filter
      at = stim.index + 2;
      pulse(at, lane, 600);
      wait_index(at);
      trigger_time = index_time[at % TIME_RING];
      ctrl = (kind == 1 || kind >= 4) ? 32'h104 : 32'h004;
      if (model.spectrum_word != ctrl)
        reg_write(32'h008, ctrl);
      reg_write(32'h8000 + 4 * word_t'(bin), bin_before);
      reg_write(32'h8000 + 4 * word_t'(partner), partner_before);

      // Offer the access at the chosen cycle, on the aclk edge after the one found here
      while ($realtime < trigger_time + (spectrum_delay - 2) * period_ns - 0.1)
        @(posedge aclk);
      fork
        begin
          @(posedge aclk);
          offer_time = $realtime;
        end
        begin
          case (kind)
            0, 1: axi_read(16'h8000 + 16'(4 * bin), data, resp, done);
            2: axi_write(16'h8000 + 16'(4 * bin), base_value + 20000, 4'hF, 0, resp, done);
            3: axi_write(16'h8000 + 16'(4 * partner), base_value + 30000, 4'hF, 0, resp, done);
            5: axi_read(16'h8000 + 16'(4 * other), data, resp, done);
            default: axi_read(16'h8000 + 16'(4 * partner), data, resp, done);
          endcase
        end
      join
      offset = $rtoi((offer_time - trigger_time) / period_ns + 0.5) - spectrum_delay;
      if (!done || resp !== 2'b00)
        fail($sformatf("spectrum access kind %0d: response %b", kind, resp));
      got = data;

      // Read both bins without clearing once the increment is surely done
      wait_edge(ts_zero + longint'(index_ts[at % TIME_RING]) + spectrum_delay + 30);
      if (model.spectrum_word[8])
        reg_write(32'h008, 32'h004);
      reg_read(32'h8000 + 4 * word_t'(bin), bin_after);
      reg_read(32'h8000 + 4 * word_t'(partner), partner_after);
      if (kind == 5) begin
        reg_read(32'h8000 + 4 * word_t'(other), other_after);
        reg_read(32'h8000 + 4 * word_t'(other ^ 1), other_partner_after);
      end
      case (kind)
        0: begin
          if (got != bin_before && got != bin_before + 1)
            fail($sformatf("read at %0d: %0d from bin %0d at %0d", offset, got, bin, bin_before));
          if (bin_after != bin_before + 1 || partner_after != partner_before)
            fail($sformatf("read at %0d: bins %0d %0d after", offset, bin_after, partner_after));
        end
        1: begin
          if (got != bin_before && got != bin_before + 1)
            fail($sformatf("read-clear at %0d: %0d from bin at %0d", offset, got, bin_before));
          if (got + bin_after != bin_before + 1 || partner_after != partner_before)
            fail($sformatf("read-clear at %0d: read %0d, bin %0d after, partner %0d", offset, got, bin_after, partner_after));
        end
        2: begin
          if (bin_after != base_value + 20000 && bin_after != base_value + 20001)
            fail($sformatf("write at %0d: bin %0d after writing %0d", offset, bin_after, base_value + 20000));
          if (partner_after != partner_before)
            fail($sformatf("write at %0d: partner %0d", offset, partner_after));
        end
        3: begin
          if (partner_after != base_value + 30000 || bin_after != bin_before + 1)
            fail($sformatf("partner write at %0d: bin %0d partner %0d", offset, bin_after, partner_after));
        end
        5: begin
          if (got != base_value + 7000 || other_after != 0 || other_partner_after != base_value + 8000
              || bin_after != bin_before + 1 || partner_after != partner_before)
            fail($sformatf("read-clear of bin %0d at %0d: read %0d, bins %0d %0d after, incremented %0d %0d", other, offset, got, other_after, other_partner_after, bin_after, partner_after));
          model.bin_value[other] = other_after;
          model.bin_value[other ^ 1] = other_partner_after;
        end
        default: begin
          if (got != partner_before || partner_after != 0 || bin_after != bin_before + 1)
            fail($sformatf("partner read-clear at %0d: read %0d, bin %0d partner %0d", offset, got, bin_after, partner_after));
        end
      endcase
      if (model.commit_bin.size() == 0 || model.commit_bin[model.commit_bin.size() - 1] != bin)
        fail("spectrum trial pulse missed its bin");
      model.bin_value[bin] = bin_after;
      model.bin_value[partner] = partner_after;
    endtask

    // Bring a lane back down with its baseline frozen, so that later sums stay in one bin
    task automatic lower_level(int lane);
      reg_write(lane_addr(lane, 32'h20), 0);
      wait_index(stim.index + 8);
      pulse(stim.index + 2, lane, 1000 - stim.level[lane]);
      wait_index(stim.index + 2 * model.window() + 12);
      reg_write(lane_addr(lane, 32'h20), 1);
      wait_index(stim.index + 8);
    endtask

    task automatic test_spectrum();
      pur_segment seg;
      int lane;
      int bin;
      int offset;
      int lo;
      int hi;
      int found;
      int covered[int];
      int first_offset;
      int last_offset;
      int miss;
      int trials;
      int unsigned value;
      int at;

      seg = new("spectrum k16 g4", 16, 4, 19, 0, 0);
      seg.spectrum = 4;
      for (int l = 0; l < CHANNELS; l++)
        seg.enable[l] = (l == 5);
      configure(seg);
      lane = 5;
      bin = 600;
      stim.set_level(stim.index, lane, 1000);
      stream_budget = 1000000;
      wait_index(stim.index + 2 * model.window());

      // Find the cycle at which a read first sees the increment
      lo = 0;
      hi = 200;
      spectrum_delay = hi;
      spectrum_trial(0, lane, bin, 100, offset);
      while (hi - lo > 1) begin
        spectrum_delay = (lo + hi) / 2;
        reg_write(32'h8000 + 4 * word_t'(bin), 100);
        at = stim.index + 2;
        pulse(at, lane, 600);
        wait_index(at);
        wait_edge(ts_zero + longint'(index_ts[at % TIME_RING]) + spectrum_delay);
        reg_read(32'h8000 + 4 * word_t'(bin), value);
        if (value == 101)
          hi = spectrum_delay;
        else
          lo = spectrum_delay;
        wait_edge(ts_zero + longint'(index_ts[at % TIME_RING]) + 200);
        model.bin_value[bin] = 101;
        if (stim.level[lane] > 12000)
          lower_level(lane);
      end
      $display("PROGRESS %0t: a read offered %0d cycles after the trigger sees the increment", $time, hi);

      // Every kind of access at every cycle around it
      trials = 0;
      for (int kind = 0; kind < 6; kind++) begin
        covered.delete();
        for (int want = hi - 12; want <= hi + 4; want++) begin
          spectrum_delay = want - 1;
          for (int attempt = 0; attempt < 6 && !covered.exists(want); attempt++) begin
            spectrum_trial(kind, lane, bin, 1000 + trials, offset);
            covered[spectrum_delay + offset] = 1;
            trials++;

            // Steer the next offer, or shift the samples by one cycle against aclk
            miss = spectrum_delay + offset - want;
            if (miss % 2 != 0)
              gap_once = 1;
            else
              spectrum_delay = spectrum_delay - miss;
            if (stim.level[lane] > 12000)
              lower_level(lane);
          end
          if (!covered.exists(want))
            fail($sformatf("access kind %0d never offered %0d cycles after the trigger", kind, want));
        end
        void'(covered.first(first_offset));
        void'(covered.last(last_offset));
        $display("PROGRESS %0t: access kind %0d offered at %0d offsets, %0d to %0d cycles after the trigger", $time, kind, covered.size(), first_offset, last_offset);
      end

      // Saturation at 2^32 - 1
      reg_write(32'h8000 + 4 * word_t'(bin), 32'hFFFF_FFFE);
      for (int i = 0; i < 2; i++) begin
        at = stim.index + 2;
        pulse(at, lane, 600);
        wait_index(at + 2 * model.window());
      end
      clk_cycles(100);
      reg_check(32'h8000 + 4 * word_t'(bin), "saturated bin");

      // Read-clear of a bin
      reg_write(32'h008, 32'h104);
      reg_check(32'h8000 + 4 * word_t'(bin), "read-clear");
      reg_check(32'h8000 + 4 * word_t'(bin), "bin after read-clear");
      reg_write(32'h008, 32'h004);
      read_clear_banks(lane);
      finish_checks(drain_limit());
    endtask

    // Read-clear in each bank while an increment of that bank is in flight
    task automatic read_clear_banks(int lane);
      int shifts[4];
      int target;
      int unsigned base_value;
      shifts = '{5, 4, 3, 2};
      for (int bank = 0; bank < 4; bank++) begin
        if (stim.level[lane] > 12000)
          lower_level(lane);
        target = (bank == 3) ? BINS - 1 : (9600 >> shifts[bank]);
        base_value = 32'h100 * word_t'(bank + 1);
        $display("PROGRESS %0t: read-clear in bank %0d, bin %0d", $time, bank, target);
        reg_write(32'h008, word_t'(shifts[bank]));
        reg_write(32'h8000 + 4 * word_t'(target), base_value);
        reg_write(32'h8000 + 4 * word_t'(target ^ 1), base_value + 1);
        reg_write(32'h8000 + 4 * word_t'(target ^ 2), base_value + 2);
        for (int other = 1; other < 4; other++)
          reg_write(32'h8000 + 4 * word_t'(target ^ (512 * other)), base_value + 10 + word_t'(other));

        // Pulse for the target bin, read-clears and a write of its bank meanwhile
        pulse(stim.index + 2, lane, 600);
        reg_write(32'h008, 32'h100 | word_t'(shifts[bank]));
        reg_check(32'h8000 + 4 * word_t'(target ^ 2), "read-clear beside an increment");
        reg_check(32'h8000 + 4 * word_t'(target ^ 2), "bin after read-clear beside an increment");
        reg_write(32'h8000 + 4 * word_t'(target ^ 4), base_value + 4);
        wait_index(stim.index + 2 * model.window());
        clk_cycles(100);

        // The incremented bin, cleared by its read
        reg_check(32'h8000 + 4 * word_t'(target), "read-clear of an incremented bin");
        reg_check(32'h8000 + 4 * word_t'(target), "incremented bin after read-clear");
        reg_write(32'h008, word_t'(shifts[bank]));
        reg_check(32'h8000 + 4 * word_t'(target), "cleared bin");
        reg_check(32'h8000 + 4 * word_t'(target ^ 1), "partner of a cleared bin");
        reg_check(32'h8000 + 4 * word_t'(target ^ 2), "bin cleared beside an increment");
        reg_check(32'h8000 + 4 * word_t'(target ^ 4), "bin written with read-clear set");
        for (int other = 1; other < 4; other++)
          reg_check(32'h8000 + 4 * word_t'(target ^ (512 * other)), "same word in another bank");
      end
      reg_write(32'h008, 32'h004);
    endtask

    // Register map, bounds and responses
    task automatic filter_case(int group, int k, int g, int offset, int shift, bit legal, string what);
      reg_write(group_addr(group, 0), filter_setting(k, g, offset, shift));
      if (filter_legal(filter_setting(k, g, offset, shift)) != legal)
        fail($sformatf("bench expects %s to be %s", what, legal ? "taken" : "refused"));
      reg_check(group_addr((group + 1) % GROUPS, 0), what);
    endtask

    task automatic test_registers();
      int unsigned value;
      int unsigned unused[$];
      logic [1:0] write_resp;
      logic [1:0] read_resp;
      bit write_done;
      bit read_done;
      logic [31:0] data;

      // Reset values
      $display("PROGRESS %0t: reset values", $time);
      reg_expect(32'h000, ID_VALUE, "ID");
      reg_expect(32'h001, ID_VALUE, "ID with address bits 1:0 set");
      reg_expect(32'h004, COINC_RESET, "COINC");
      reg_expect(32'h008, 0, "SPECTRUM_CTRL");
      reg_expect(32'h00C, 0, "INTERVAL");
      for (int group = 0; group < GROUPS; group++) begin
        reg_expect(group_addr(group, 0), FILTER_RESET, "FILTER");
        reg_expect(group_addr(group, 1), FAST_RESET, "FAST");
        reg_expect(group_addr(group, 2), BASELINE_RESET, "BASELINE");
        reg_expect(group_addr(group, 32'h40), LANES, "GROUP_INFO");
        for (int lane = 0; lane < LANES; lane++) begin
          reg_expect(group_addr(group, 32'h10 + lane), THRESHOLD_RESET, "THRESHOLD");
          reg_expect(group_addr(group, 32'h20 + lane), 0, "LANE_CTRL");
          reg_expect(group_addr(group, 32'h30 + lane), 0, "BASELINE_VALUE");
        end
      end
      for (int i = 0; i < GROUPS; i++) begin
        reg_expect(32'h020 + 4 * word_t'(i), 0, "EVENT_DROPS");
        reg_expect(32'h030 + 4 * word_t'(i), 0, "SPECTRUM_DROPS");
      end
      reg_expect(32'h014, 0, "EVENT_COUNT");

      // FILTER bounds, each just inside and just outside
      $display("PROGRESS %0t: FILTER bounds", $time);
      filter_case(0, 1, 40, 8, 0, 0, "k = 1");
      filter_case(1, 2, 28, 8, 0, 1, "k = 2");
      filter_case(2, 65, 4, 67, 0, 0, "k = 65");
      filter_case(3, 64, 4, 67, 7, 1, "k = 64");
      filter_case(0, 13, 5, 16, 0, 0, "2k + g = 31");
      filter_case(1, 14, 4, 17, 0, 1, "2k + g = 32");
      filter_case(2, 4, 24, 7, 0, 0, "offset = 7");
      filter_case(3, 4, 24, 8, 0, 1, "offset = 8");
      filter_case(0, 16, 4, 18, 0, 0, "offset = k + 2");
      filter_case(1, 16, 4, 19, 0, 1, "offset = k + 3");
      filter_case(2, 16, 8, 24, 0, 0, "offset = k + g");
      filter_case(3, 16, 8, 23, 3, 1, "offset = k + g - 1");
      filter_case(0, 64, 0, 67, 0, 0, "k = 64, g = 0");
      filter_case(1, 64, 3, 67, 0, 0, "g = 3");
      filter_case(2, 30, 63, 92, 5, 1, "g = 63");

      // Odd k + g at the window and offset bounds, read back in every group
      filter_case(1, 12, 7, 18, 0, 0, "2k + g = 31, k + g odd");
      filter_case(1, 13, 6, 18, 0, 1, "2k + g = 32, k + g odd");
      filter_case(1, 12, 9, 20, 3, 1, "2k + g = 33, k + g odd");
      filter_case(1, 15, 8, 23, 0, 0, "offset = k + g, k + g odd");
      filter_case(1, 15, 8, 22, 1, 1, "offset = k + g - 1, k + g odd");
      filter_case(1, 15, 8, 17, 0, 0, "offset = k + 2, k + g odd");
      filter_case(1, 15, 8, 18, 2, 1, "offset = k + 3, k + g odd");
      for (int group = 0; group < GROUPS; group++)
        reg_check(group_addr(group, 0), $sformatf("FILTER in group %0d after odd k + g", group));
      reg_write(group_addr(3, 0), 32'hFFFF_FFFF);
      reg_check(group_addr(0, 0), "FILTER after all ones");
      reg_write(group_addr(0, 0), 32'hF813_C410);
      reg_check(group_addr(2, 0), "FILTER with unused bits set");

      // Other block and lane settings
      $display("PROGRESS %0t: settings", $time);
      reg_write(group_addr(1, 1), 32'hFFFF_FFFE);
      reg_check(group_addr(3, 1), "FAST");
      reg_write(group_addr(2, 2), 32'hFFFF_FFF7);
      reg_check(group_addr(0, 2), "BASELINE");
      for (int lane = 0; lane < CHANNELS; lane += 5) begin
        reg_write(lane_addr(lane, 32'h10), 32'hA5C3_0000 + word_t'(lane));
        reg_write(lane_addr(lane, 32'h20), 32'hFFFF_FFFF);
      end
      for (int lane = 0; lane < CHANNELS; lane++) begin
        reg_check(lane_addr(lane, 32'h10), "THRESHOLD");
        reg_check(lane_addr(lane, 32'h20), "LANE_CTRL");
      end

      // COINC clamps to W_MAX
      for (int w = 0; w < 8; w++) begin
        reg_write(32'h004, word_t'(w));
        reg_check(32'h004, $sformatf("COINC after writing %0d", w));
      end
      reg_write(32'h006, 3);
      reg_expect(32'h004, 3, "COINC written with address bits 1:0 set");
      reg_write(32'h008, 32'hFFFF_FFFF);
      reg_check(32'h008, "SPECTRUM_CTRL");
      reg_write(32'h008, 0);

      // Read-only registers ignore writes
      reg_write(32'h000, 0);
      reg_expect(32'h000, ID_VALUE, "ID after a write");
      reg_write(group_addr(2, 32'h40), 0);
      reg_expect(group_addr(2, 32'h40), LANES, "GROUP_INFO after a write");
      reg_write(group_addr(1, 32'h31), 32'h1234);
      reg_expect(group_addr(1, 32'h31), 0, "BASELINE_VALUE after a write");
      reg_write(32'h014, 32'h55);
      reg_expect(32'h014, 0, "EVENT_COUNT after a write");

      // Unused words read 0 and ignore writes
      $display("PROGRESS %0t: unused words", $time);
      unused = '{32'h018, 32'h01C, 32'h040, 32'h100, 32'h3FC, 32'h4C4, 32'h4FC, 32'h5C4, 32'h600, 32'h7FC,
                 32'h800, 32'hFFC, 32'h100C, 32'h103C, 32'h1050, 32'h1090, 32'h10D0, 32'h1104, 32'h13FC,
                 32'h17FC, 32'h1C3C, 32'h1F00, 32'h2000, 32'h4000, 32'h7FFC, 32'hA000, 32'hC000, 32'hFFFC};
      foreach (unused[i]) begin
        reg_write(unused[i], 32'hFFFF_FFFF);
        reg_expect(unused[i], 0, "unused word");
      end
      reg_check(32'h004, "COINC after unused writes");
      reg_check(group_addr(0, 0), "FILTER after unused writes");

      // Partial strobes change nothing and give SLVERR
      $display("PROGRESS %0t: write strobes", $time);
      for (int strb = 0; strb < 15; strb++) begin
        reg_write(32'h004, 1, word_t'(strb));
        reg_write(group_addr(strb % GROUPS, 0), filter_setting(20, 4, 23, 1), word_t'(strb));
        reg_write(lane_addr(strb, 32'h10), 32'h0101_0101, word_t'(strb));
      end
      reg_write(32'h8000 + 4 * 77, 32'h1234, 32'hE);
      reg_write(32'h00C, 0, 32'h7);
      reg_check(32'h004, "COINC after partial writes");
      reg_check(group_addr(1, 0), "FILTER after partial writes");
      reg_check(32'h00C, "INTERVAL after a partial write");
      for (int lane = 0; lane < CHANNELS; lane++)
        reg_check(lane_addr(lane, 32'h10), "THRESHOLD after partial writes");

      // A write and a read offered together: the write goes first
      $display("PROGRESS %0t: write and read together", $time);
      for (int i = 0; i < 4; i++) begin
        fork
          axi_write(16'h0004, 32'(i), 4'hF, 0, write_resp, write_done);
          axi_read(16'h0004, data, read_resp, read_done);
        join
        void'(model.write(32'h004, word_t'(i), 4'hF, read_done));
        if (write_resp !== 2'b00 || read_resp !== 2'b00)
          fail("write and read together: error response");
        if (data != word_t'(i))
          fail($sformatf("read offered with a write of %0d returned %0d", i, data));
      end

      // Back-pressure on both responses
      bready_delay = 3;
      rready_delay = 5;
      reg_write(32'h004, 2);
      reg_check(32'h004, "COINC with slow response ready");
      bready_delay = 0;
      rready_delay = 0;
      reg_expect(32'h014, 0, "EVENT_COUNT");
    endtask

    // Fast filter of every length, thresholds at their bounds and baselines through a core reset
    task automatic test_filters();
      pur_segment segs[$];
      pur_segment seg;
      int at;
      int threshold;
      int slope;

      // Plan one segment for each FAST value, over levels with alternate bits set
      at = stim.index;
      for (int fast = 0; fast < 8; fast++) begin
        seg = new($sformatf("kf %0d", fast + 1), 16, 4, 19, 0, 240);
        seg.fast = fast;
        seg.spectrum = 7;
        levels(at, (fast % 2 == 0) ? 32'h0AAA : 32'h1555);
        for (int lane = 0; lane < CHANNELS; lane++) begin
          pulse(at + 60 + 3 * lane, lane, rng.range(300, 1500));
          pulse(at + 140 + 3 * lane, lane, rng.range(300, 1500));
        end
        segs.push_back(seg);
        at += seg.samples;
      end

      // Plan steps of threshold - 1 and of threshold at kf = 1, where F(n) is the step itself
      seg = new("threshold bounds", 16, 4, 19, 0, 420);
      seg.fast = 0;
      seg.coinc = 0;
      seg.spectrum = 7;
      levels(at, 3000);
      for (int lane = 0; lane < CHANNELS; lane++) begin
        threshold = 300 + 65 * lane;
        seg.threshold[lane] = 32'h0040_0000 | word_t'(threshold);
        pulse(at + 60 + lane, lane, threshold - 1);
        pulse(at + 140 + lane, lane, 1 - threshold);
        pulse(at + 220 + lane, lane, threshold);
        pulse(at + 300 + lane, lane, -threshold);
      end
      segs.push_back(seg);
      at += seg.samples;

      // Plan ramps of both signs, so that every baseline moves away from zero
      seg = new("baseline ramps", 16, 4, 19, 0, 400);
      seg.baseline = 3;
      seg.spectrum = 7;
      levels(at, 8000);
      for (int lane = 0; lane < CHANNELS; lane++) begin
        slope = (lane % 2 == 0) ? lane + 1 : -(lane + 1);
        for (int i = 40; i < seg.samples; i++)
          pulse(at + i, lane, slope);
      end
      segs.push_back(seg);

      run_plan(segs, 8);
      for (int lane = 0; lane < CHANNELS; lane++)
        if ((model.base[lane] >>> 8) == 0)
          fail($sformatf("lane %0d: the ramp left the baseline at zero", lane));
      finish_checks(drain_limit());

      // Reset the core with no samples after it, then read every baseline
      $display("PROGRESS %0t: baselines after a core reset", $time);
      core_reset(16);
      fresh_model();
      check_baselines();
      reg_expect(32'h014, 0, "EVENT_COUNT after a core reset");
    endtask

    // Resets alone and together, in traffic and in every cycle of an access
    task automatic background_reads(ref bit stop, input int unsigned addr, input int unsigned want);
      logic [31:0] data;
      logic [1:0] resp;
      bit done;
      while (!stop) begin
        if (aresetn !== 1'b1) begin
          @(posedge aclk);
          continue;
        end
        axi_read(addr[15:0], data, resp, done);
        if (done && resp === 2'b00 && data != want)
          fail($sformatf("background read of %h: %h", addr, data));
        if (done && resp !== 2'b00 && core_quiet())
          fail($sformatf("background read of %h: response %b outside a reset", addr, resp));
      end
    endtask

    function automatic bit core_quiet();
      return edge_now - last_core_reset_edge > 200;
    endfunction

    task automatic traffic_segment(int samples);
      pur_segment seg;
      int at;
      seg = new("reset traffic", 16, 4, 19, 0, samples);
      seg.spectrum = 4;
      seg.coinc = 2;
      at = stim.index + 40;
      levels(stim.index, 1000);
      for (int p = 0; p * 48 + 60 < samples - 60; p++)
        for (int lane = 0; lane < CHANNELS; lane++)
          pulse(at + 60 + 48 * p + 3 * lane, lane, 400 + 100 * ((lane + p) % 4));
      configure(seg);
      stream_budget = samples + 40;
    endtask

    task automatic check_bins_after_reset(pur_model old, longint reset_edge);
      int uncertain[int];
      int unsigned value;
      int bin;
      for (int i = 0; i < old.commit_ts.size(); i++) begin
        if (longint'(old.commit_ts[i]) + ts_zero_before > reset_edge - 64) begin
          bin = old.commit_bin[i];
          uncertain[bin] = uncertain.exists(bin) ? uncertain[bin] + 1 : 1;
        end
      end
      foreach (old.bin_value[b]) begin
        reg_read(32'h8000 + 4 * word_t'(b), value);
        if (value > old.bin_value[b] || (uncertain.exists(b) ? word_t'(uncertain[b]) : 0) + value < old.bin_value[b])
          fail($sformatf("bin %0d after a core reset: %0d, model %0d", b, value, old.bin_value[b]));
        model.bin_value[b] = value;
      end
    endtask

    task automatic first_access_after(string what, int unsigned addr, int unsigned want);
      logic [31:0] data;
      logic [1:0] resp;
      bit done;
      axi_read(addr[15:0], data, resp, done);
      if (!done || resp !== 2'b00 || data != want)
        fail($sformatf("first access after %s: %h response %b, expected %h", what, data, resp, want));
    endtask

    function void tally(string what);
      if (outcome.exists(what))
        outcome[what]++;
      else
        outcome[what] = 1;
    endfunction

    function void report_outcomes(string what);
      foreach (outcome[text])
        $display("PROGRESS %0t: %s: %0d times %s", $time, what, outcome[text], text);
      outcome.delete();
    endfunction

    task automatic first_access_test(bit core, bit axi);
      string what;
      what = core ? (axi ? "both resets" : "a core reset") : "an AXI reset";
      reg_write(32'h004, 3);
      if (core && axi) begin
        fork
          core_reset(16);
          axi_reset(8);
        join
      end else if (core) begin
        core_reset(16);
      end else begin
        axi_reset(8);
      end
      if (core)
        fresh_model();
      first_access_after(what, 32'h004, core ? COINC_RESET : 3);
    endtask

    task automatic core_reset_in_traffic(string what, bit with_axi);
      pur_model old;
      bit stop;
      longint reset_edge;
      stop = 0;
      $display("PROGRESS %0t: %s", $time, what);
      reg_write(32'h004, 3);
      traffic_segment(1200);
      wait_index(stim.index + 500);
      fork
        background_reads(stop, 32'h000, ID_VALUE);
        begin
          clk_cycles(rng.range(0, 40));
          old = model;
          ts_zero_before = ts_zero;
          reset_edge = edge_now + 1;
          last_core_reset_edge = reset_edge;
          stream_budget = 0;
          if (with_axi) begin
            fork
              core_reset(16);
              axi_reset(8);
            join
          end else begin
            core_reset(16);
          end
          fresh_model();
          stop = 1;
        end
      join
      reg_expect(32'h004, COINC_RESET, $sformatf("COINC after %s", what));
      reg_expect(group_addr(2, 0), FILTER_RESET, $sformatf("FILTER after %s", what));
      reg_expect(lane_addr(6, 32'h20), 0, $sformatf("LANE_CTRL after %s", what));
      reg_expect(32'h014, 0, $sformatf("EVENT_COUNT after %s", what));
      reg_expect(32'h00C, 0, $sformatf("INTERVAL after %s", what));
      check_bins_after_reset(old, reset_edge);
      received = 0;
      for (int group = 0; group < GROUPS; group++)
        lost_group[group] = 0;
    endtask

    task automatic axi_reset_in_traffic();
      bit stop;
      stop = 0;
      $display("PROGRESS %0t: AXI reset in traffic", $time);
      reg_write(32'h004, 3);
      traffic_segment(1200);
      wait_index(stim.index + 500);
      fork
        background_reads(stop, 32'h000, ID_VALUE);
        begin
          clk_cycles(rng.range(0, 40));
          axi_reset(8);
          stop = 1;
        end
      join
      reg_check(32'h004, "COINC after an AXI reset");
      wait (stream_budget == 0);
      drain_events(drain_limit());
    endtask

    task automatic write_across_reset(int delay, bit core, bit axi);
      logic [1:0] resp;
      bit done;
      int unsigned value;
      int start_cycle;
      int fall_cycle;
      int release_cycle;
      int accepted;
      int answered;
      int unsigned earlier;
      expect_t current;
      current = model.read(32'h004);
      earlier = current.value;
      accepted = -1;
      write_accepted_at = -1;
      fork
        begin
          axi_write(16'h0004, 32'h3, 4'hF, 3, resp, done);
          accepted = write_accepted_at;
          answered = write_answered_at;
        end
        begin
          @(posedge aclk);
          start_cycle = aclk_count;
          clk_cycles(delay);
          fall_cycle = aclk_count;
          if (core && axi) begin
            fork
              core_reset(16);
              axi_reset(8);
            join
          end else if (core) begin
            core_reset(16);
          end else begin
            axi_reset(8);
          end
          release_cycle = aclk_count;
        end
      join
      clk_cycles(40);
      if (core)
        fresh_model();
      reg_read(32'h004, value);
      if (!done)
        tally("write ended by the AXI reset");
      else if (accepted > release_cycle)
        tally($sformatf("write taken after the release, response %b", resp));
      else
        tally($sformatf("write taken before the reset, response %b", resp));
      if (core && !axi) begin
        // Taken after the release lands, taken before it never does
        if (done && resp === 2'b00 && accepted > release_cycle && value != 3)
          fail($sformatf("write taken after a core reset at %0d: COINC %0d", delay, value));
        if (done && accepted <= release_cycle && value != COINC_RESET)
          fail($sformatf("write taken earlier a core reset at %0d landed: COINC %0d, response %b", delay, value, resp));
        if (!done)
          fail($sformatf("write across a core reset at %0d not answered", delay));
        // An answer quicker than usual was forced by the reset, so it must be SLVERR
        if (done && resp !== 2'b10 && (write_latency < normal_write_latency || (accepted < fall_cycle && answered > release_cycle)))
          fail($sformatf("write answered %0d cycles after it was taken across a core reset at %0d: response %b", write_latency, delay, resp));
      end else if (axi && !core) begin
        if (done && resp === 2'b00 && value != 3)
          fail($sformatf("write answered earlier an AXI reset at %0d: COINC %0d", delay, value));
        if (value != 3 && value != earlier)
          fail($sformatf("write across an AXI reset at %0d: COINC %0d", delay, value));
      end else begin
        if (value != 3 && value != COINC_RESET)
          fail($sformatf("write across both resets at %0d: COINC %0d", delay, value));
      end
      void'(model.write(32'h004, value, 4'hF, done));
    endtask

    task automatic read_across_reset(int delay);
      logic [1:0] resp;
      bit done;
      logic [31:0] data;
      int fall_cycle;
      int release_cycle;
      int accepted;
      int answered;
      reg_write(32'h004, 3);
      fork
        begin
          // A negative delay offers the read inside the reset
          if (delay < 0)
            clk_cycles(-delay);
          axi_read(16'h0004, data, resp, done);
          accepted = read_accepted_at;
          answered = read_answered_at;
        end
        begin
          @(posedge aclk);
          if (delay > 0)
            clk_cycles(delay);
          fall_cycle = aclk_count;
          core_reset(16);
          release_cycle = aclk_count;
        end
      join
      fresh_model();
      if (done && accepted > release_cycle)
        tally($sformatf("read taken after the release, response %b", resp));
      else if (done)
        tally($sformatf("read taken before the reset, response %b", resp));
      if (!done)
        fail($sformatf("read across a core reset at %0d not answered", delay));
      else if (resp === 2'b00 && accepted > release_cycle && data != COINC_RESET)
        fail($sformatf("read taken after a core reset at %0d: %0d", delay, data));
      else if (resp === 2'b00 && accepted <= release_cycle && data != 3)
        fail($sformatf("read answered earlier a core reset at %0d: %0d", delay, data));
      // An answer quicker than usual was forced by the reset, so it must be SLVERR
      if (done && resp !== 2'b10 && (read_latency < normal_read_latency || (accepted < fall_cycle && answered > release_cycle)))
        fail($sformatf("read answered %0d cycles after it was taken across a core reset at %0d: response %b", read_latency, delay, resp));
      clk_cycles(20);
    endtask

    task automatic spectrum_across_reset(int delay);
      logic [1:0] resp;
      logic [1:0] after_resp;
      bit done;
      bit after_done;
      bit read_over;
      logic [31:0] data;
      logic [31:0] after_data;
      reg_write(32'h008, 32'h004);
      reg_write(32'h8000 + 4 * 40, 32'h4000 + word_t'(delay));
      reg_write(32'h8000 + 4 * 41, 32'h5000 + word_t'(delay));
      reg_write(32'h8000 + 4 * 1500, 32'h6000 + word_t'(delay));
      read_over = 0;
      fork
        begin
          // A negative delay offers the read inside the reset
          if (delay < 0)
            clk_cycles(-delay);
          axi_read(16'h8000 + 16'(4 * 40), data, resp, done);
          read_over = 1;
        end
        begin
          @(posedge aclk);
          if (delay > 0)
            clk_cycles(delay);
          core_reset(16);

          // Next spectrum read offered as soon as the first is over
          wait (read_over);
          axi_read(16'h8000 + 16'(4 * 1500), after_data, after_resp, after_done);
          if (!after_done || after_resp !== 2'b00 || after_data != 32'h6000 + word_t'(delay))
            fail($sformatf("spectrum read after a core reset at %0d: %h response %b", delay, after_data, after_resp));
        end
      join
      fresh_model();
      tally($sformatf("read response %b", resp));
      if (!done)
        fail($sformatf("spectrum read across a core reset at %0d not answered", delay));
      else if (resp === 2'b00 && data != 32'h4000 + word_t'(delay))
        fail($sformatf("spectrum read across a core reset at %0d: %h", delay, data));
      reg_check(32'h8000 + 4 * 40, "bin read across a core reset");
      reg_check(32'h8000 + 4 * 41, "partner of a bin read across a core reset");
      reg_write(32'h8000 + 4 * 41, 32'h7000 + word_t'(delay));
      reg_check(32'h8000 + 4 * 41, "bin written after a core reset");
      reg_check(32'h8000 + 4 * 40, "bin beside one written after a core reset");
      reg_check(32'h8000 + 4 * 1500, "bin in another bank after a core reset");
    endtask

    task automatic test_resets();

      // Bins of the traffic pulses
      reg_write(32'h008, 4);
      for (int energy = 400; energy <= 700; energy += 100)
        reg_write(32'h8000 + 4 * word_t'(energy * 16 >> 4), 0);

      // Each reset alone and both together in traffic
      core_reset_in_traffic("core reset in traffic", 0);
      reg_write(32'h008, 4);
      axi_reset_in_traffic();
      core_reset_in_traffic("both resets in traffic", 1);
      reg_write(32'h008, 4);
      traffic_segment(600);
      wait (stream_budget == 0);
      drain_events(drain_limit());
      check_spectrum();

      // Each reset in every cycle of a write whose data comes three cycles late
      $display("PROGRESS %0t: resets across a write, usual latency %0d aclk cycles for a write and %0d for a read", $time, normal_write_latency, normal_read_latency);
      for (int delay = 0; delay < 24; delay++)
        write_across_reset(delay, 1, 0);
      report_outcomes("core reset");
      for (int delay = 0; delay < 24; delay++)
        write_across_reset(delay, 0, 1);
      report_outcomes("AXI reset");
      for (int delay = 0; delay < 8; delay++)
        write_across_reset(delay, 1, 1);
      report_outcomes("both resets");
      $display("PROGRESS %0t: core reset across a read", $time);
      for (int delay = -12; delay < 16; delay++)
        read_across_reset(delay);
      report_outcomes("core reset");

      // Core reset while a spectrum access is in flight, then spectrum accesses
      $display("PROGRESS %0t: core reset across a spectrum access", $time);
      for (int delay = -4; delay < 12; delay++)
        spectrum_across_reset(delay);
      report_outcomes("core reset across a spectrum access");

      // An access in the first cycle after each reset
      $display("PROGRESS %0t: first access after each reset", $time);
      first_access_test(1, 0);
      first_access_test(0, 1);
      first_access_test(1, 1);
      reg_expect(32'h000, ID_VALUE, "ID at the end");
    endtask

    // Sustained events at one per four cycles
    task automatic test_workload();
      pur_segment segs[$];
      pur_segment seg;
      int at;
      int samples;
      int pulses;
      real rate;
      longint first_edge;

      pulses = 350;
      samples = 40 + 32 * pulses + 80;
      for (int lane = 0; lane < CHANNELS; lane++)
        stim.decay_shift[lane] = 6;
      at = stim.index;
      seg = new("workload k14 g4", 14, 4, 17, 0, samples);
      seg.coinc = 0;
      seg.spectrum = 7;
      seg.interval_at.push_back(40 + 32 * 2 + 10);
      seg.interval_at.push_back(40 + 32 * (pulses - 2) + 10);
      levels(at, 1000);
      for (int p = 0; p < pulses; p++)
        for (int lane = 0; lane < CHANNELS; lane++)
          pulse(at + 40 + 32 * p + lane % 2, lane, rng.range(600, 1200));
      segs.push_back(seg);

      prepare_spectrum(segs, 8);
      fork
        run_segment(seg);
        begin
          // Measure 20,000 cycles at the port once events flow
          wait (received > 0);
          first_edge = edge_now;
          measure_from = edge_now + 1000;
          measure_to = measure_from + 20000;
          wait_edge(measure_to + 2);
        end
      join
      rate = real'(measured) * 1000.0 / real'(measure_to - measure_from);
      $display("PROGRESS %0t: %0d events in %0d cycles at the port", $time, measured, measure_to - measure_from);
      $display("FIGURE events_per_kcycle %0.1f", rate);
      if (rate < 248.0)
        fail($sformatf("event rate %0.1f per 1000 cycles", rate));
      check_snapshots("workload interval", 1);
      finish_checks(drain_limit());
    endtask

    // One step in a quiet lane, with an INTERVAL write offset edges from its trigger's arrival at the top
    task automatic interval_position(int lane, int offset, string phase, ref int splits[$], ref int in_new);
      string where;
      int at;
      int last;
      int old_tag;
      int want_tag;
      int events_before;
      int unsigned ts;
      int unsigned snap;
      int unsigned count;
      int unsigned elapsed;
      longint opened;
      longint taken;
      longint arrival;
      longint deadline;
      real capture;
      bit counted_new;
      bit tagged_new;
      where = $sformatf("handshake at arrival %0d, samples %s aclk edges", offset, phase);
      if (offset > 0)
        where = $sformatf("handshake at arrival +%0d, samples %s aclk edges", offset, phase);

      // Open an interval of its own while the lane is quiet
      reg_write(32'h00C, 0);
      opened = write_taken_edge;
      old_tag = model.tag;
      events_before = received;

      // Plan the step and start the write three aclk cycles before the handshake wanted, since the
      // access offers it at the next aclk edge and the slave takes it two aclk cycles after that
      last = stim.index - 1;
      at = stim.index + 16;
      pulse(at, lane, 400);
      capture = index_time[last % TIME_RING] + 2.0 * (at - last) * period_ns;
      while ($realtime < capture + (TOP_LATENCY + offset - 6) * period_ns - 0.1)
        @(posedge aclk);
      reg_write(32'h00C, 32'h5A5A_0000 + word_t'(offset + 32));
      taken = write_taken_edge;
      wait_index(at + 8);
      ts = index_ts[at % TIME_RING];
      arrival = ts_zero + longint'(ts) + TOP_LATENCY;
      if (taken - arrival != longint'(offset))
        fail($sformatf("bench: handshake at arrival %0d, wanted %s", taken - arrival, where));

      // Read the counters of both intervals
      reg_read(32'h540 + 4 * word_t'(lane), snap);
      reg_read(32'h440 + 4 * word_t'(lane), count);
      reg_read(32'h5C0, elapsed);
      reg_check(32'h00C, $sformatf("INTERVAL, %s", where));
      if (longint'(elapsed) != taken - opened)
        fail($sformatf("%s: SNAP_REALTIME %0d, handshakes %0d cycles apart", where, elapsed, taken - opened));
      if (snap != model.snap_trig[lane] || count != model.trig_count[lane])
        fail($sformatf("%s: SNAP_TRIGGERS[%0d] %0d and TRIGGERS[%0d] %0d, model %0d and %0d", where, lane, snap, lane, count,
                       model.snap_trig[lane], model.trig_count[lane]));
      if (snap + count != 1)
        fail($sformatf("%s: SNAP_TRIGGERS[%0d] %0d and TRIGGERS[%0d] %0d for one trigger", where, lane, snap, lane, count));
      counted_new = (count == 1);

      // Take the model's tag once the event is committed, then wait for it at the port
      wait_index(at + model.window());
      want_tag = -1;
      foreach (model.events[i])
        if (model.events[i].ts == ts && model.events[i].lane == lane)
          want_tag = model.events[i].tag;
      if (want_tag < 0)
        fail($sformatf("%s: the model commits no event", where));
      deadline = edge_now + drain_limit();
      while (received == events_before && edge_now < deadline)
        @(posedge clk);
      if (received != events_before + 1 || last_event_ts != ts || last_event_lane != lane) begin
        fail($sformatf("%s: %0d events, last ts %0d lane %0d, expected the step's at ts %0d", where, received - events_before,
                       last_event_ts, last_event_lane, ts));
        return;
      end

      // Compare the event's interval with the counters' and the model's
      tagged_new = (last_event_tag == (old_tag + 1) % 64);
      if (!tagged_new && last_event_tag != old_tag)
        fail($sformatf("%s: tag %0d, neither %0d before the write nor the one after", where, last_event_tag, old_tag));
      if (tagged_new != counted_new) begin
        fail($sformatf("%s: TRIGGERS counts the trigger in the %s interval, its event carries tag %0d of the %s one", where,
                       counted_new ? "new" : "old", last_event_tag, tagged_new ? "new" : "old"));
        splits.push_back(offset);
      end
      if (last_event_tag != want_tag)
        fail($sformatf("%s: tag %0d, model %0d", where, last_event_tag, want_tag));
      if (counted_new)
        in_new++;
      $display("PROGRESS %0t: %s: counted in the %s interval, tag %0d after %0d", $time, where, counted_new ? "new" : "old",
               last_event_tag, old_tag);
    endtask

    // INTERVAL written in every cycle from 14 edges before to 18 after a trigger's arrival, on both aclk phases
    task automatic test_interval();
      pur_segment seg;
      int lane;
      int in_new;
      int splits[$];
      int unsigned ts;
      bit on_aclk;
      bit first_on_aclk;
      string phase;
      string listed;

      lane = 6;
      seg = new("interval k12 g8", 12, 8, 16, 0, 0);
      seg.spectrum = 4;
      for (int l = 0; l < CHANNELS; l++)
        seg.enable[l] = (l == lane);
      seg.threshold[lane] = 32'h0014_0064;
      reg_write(32'h8000 + 4 * word_t'(12 * 400 >> 4), 0);
      levels(stim.index, 1000);
      configure(seg);
      stream_budget = 1000000;
      wait_index(stim.index + model.window() + 8);

      for (int pass = 0; pass < 2; pass++) begin
        // Move the samples by one cycle against aclk for the second phase
        if (pass == 1) begin
          gap_once = 1;
          wait_index(stim.index + 4);
        end

        // Samples take even or odd handshake offsets, since aclk rises at odd edges
        ts = index_ts[(stim.index - 1) % TIME_RING];
        on_aclk = ((ts_zero + longint'(ts)) % 2 == 1);
        if (pass == 0)
          first_on_aclk = on_aclk;
        else if (on_aclk == first_on_aclk)
          fail("bench: the gap left the samples in the same aclk phase");
        phase = "between";
        if (on_aclk)
          phase = "on";
        $display("PROGRESS %0t: samples %s aclk edges", $time, phase);
        in_new = 0;
        for (int offset = on_aclk ? -14 : -13; offset <= 18; offset += 2)
          interval_position(lane, offset, phase, splits, in_new);
        $display("PROGRESS %0t: samples %s aclk edges: %0d positions counted in the new interval", $time, phase, in_new);
      end

      listed = "";
      foreach (splits[i])
        listed = {listed, $sformatf(" %0d", splits[i])};
      $display("PROGRESS %0t: counters and tag disagree at %0d offsets%s", $time, splits.size(), listed);
      finish_checks(drain_limit());
    endtask
