// Kalemie-PUR testbench stimulus

package pur_tb_pkg;

  import pur_model_pkg::*;

  localparam int ADC_MAX = 16383;
  localparam int unsigned LOW_THRESHOLD = 32'h001E_0064;

  // Seeded source, the same in every simulator
  class pur_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // Uniform in lo to hi, both included
    function int range(int lo, int hi);
      return lo + int'(next() % word_t'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Preamplifier staircase of every lane
  class pur_stimulus;
    int level[CHANNELS];
    int rest[CHANNELS];
    int decay_shift[CHANNELS];
    int delta[int];
    int fixed[int];
    int index;
    int clipped;

    function new();
      for (int lane = 0; lane < CHANNELS; lane++) begin
        level[lane] = 1000;
        rest[lane] = 1000;
        decay_shift[lane] = 0;
      end
      index = 0;
      clipped = 0;
    endfunction

    function pur_stimulus copy();
      pur_stimulus other;
      other = new();
      other.level = level;
      other.rest = rest;
      other.decay_shift = decay_shift;
      other.delta = delta;
      other.fixed = fixed;
      other.index = index;
      return other;
    endfunction

    // Add a step of the given size at a sample index
    function void step(int at, int lane, int size);
      int key;
      key = at * CHANNELS + lane;
      if (delta.exists(key))
        delta[key] = delta[key] + size;
      else
        delta[key] = size;
    endfunction

    // Forget the steps that were not reached
    function void clear_plan();
      delta.delete();
      fixed.delete();
    endfunction

    // Set a lane to a code at a sample index, before any step there
    function void set_level(int at, int lane, int value);
      fixed[at * CHANNELS + lane] = value;
    endfunction

    function void next(output int x[CHANNELS]);
      int key;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (decay_shift[lane] > 0)
          level[lane] = level[lane] - ((level[lane] - rest[lane]) >>> decay_shift[lane]);
        key = index * CHANNELS + lane;
        if (fixed.exists(key)) begin
          level[lane] = fixed[key];
          fixed.delete(key);
        end
        if (delta.exists(key)) begin
          level[lane] = level[lane] + delta[key];
          delta.delete(key);
        end
        if (level[lane] < 0 || level[lane] > ADC_MAX) begin
          clipped++;
          level[lane] = (level[lane] < 0) ? 0 : ADC_MAX;
        end
        x[lane] = level[lane];
      end
      index++;
    endfunction
  endclass

  // Settings and length of one stretch of samples, started by a fill
  class pur_segment;
    string name;
    int unsigned filter;
    int unsigned fast;
    int unsigned baseline;
    int unsigned coinc;
    int unsigned spectrum;
    int unsigned threshold[CHANNELS];
    bit enable[CHANNELS];
    int filter_group;
    int samples;
    int interval_at[$];

    function new(string title, int k, int g, int offset, int trap_shift, int length);
      name = title;
      filter = k;
      filter = filter + 32'h100 * g;
      filter = filter + 32'h1_0000 * offset;
      filter = filter + 32'h100_0000 * trap_shift;
      samples = length;
      fast = FAST_RESET;
      baseline = BASELINE_RESET;
      coinc = COINC_RESET;
      spectrum = 0;
      filter_group = 0;
      for (int lane = 0; lane < CHANNELS; lane++) begin
        threshold[lane] = THRESHOLD_RESET;
        enable[lane] = 1;
      end
    endfunction

    function void set_thresholds(int unsigned word);
      for (int lane = 0; lane < CHANNELS; lane++)
        threshold[lane] = word;
    endfunction

    function int window();
      return 2 * int'(filter & 32'h7F) + int'((filter >> 8) & 32'h3F);
    endfunction
  endclass

  function automatic int unsigned filter_setting(int k, int g, int offset, int trap_shift);
    return k + 32'h100 * g + 32'h1_0000 * offset + 32'h100_0000 * trap_shift;
  endfunction

  function automatic int unsigned lane_addr(int lane, int word);
    return 32'h1000 + 32'h400 * word_t'(lane / LANES) + 4 * word_t'(word + lane % LANES);
  endfunction

  function automatic int unsigned group_addr(int group, int word);
    return 32'h1000 + 32'h400 * word_t'(group) + 4 * word_t'(word);
  endfunction

endpackage
