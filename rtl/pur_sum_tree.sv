// Neighbor sum tree

module pur_sum_tree
  import pur_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [CHANNELS*TRAP_W-1:0]  lane_trap,
  input  logic [CHANNELS-1:0]         lane_trig,
  input  logic [CHANNELS-1:0]         lane_peak,
  input  logic [CHANNELS-1:0]         lane_accept,
  input  logic [CHANNELS-1:0]         lane_pileup,
  input  logic [CHANNELS-1:0]         lane_live,
  input  logic                        sample_new,
  input  logic [2:0]                  coinc_w,
  output logic [CHANNELS-1:0]         lane_veto,
  input  logic [CHANNELS-1:0]         sum_left,
  input  logic [CHANNELS-1:0]         sum_right,
  output logic [CHANNELS*SUM_W-1:0]   sum_value,
  output logic [CHANNELS-1:0]         sum_peak,
  output logic [CHANNELS-1:0]         trig_out,
  output logic [CHANNELS-1:0]         keep_out,
  output logic [CHANNELS-1:0]         claim_left_out,
  output logic [CHANNELS-1:0]         claim_right_out,
  output logic [CHANNELS-1:0]         live_out,
  output logic [CHANNELS-1:0]         peak_out,
  output logic [CHANNELS-1:0]         accept_out,
  output logic [CHANNELS-1:0]         pileup_out
);

  localparam int AGE_W = 4;
  localparam logic [AGE_W-1:0] AGE_MAX = '1;

  // Register tree inputs (cycle 1)
  logic [TRAP_W-1:0]   trap_c1 [CHANNELS];
  logic [CHANNELS-1:0] trig_c1;
  logic [CHANNELS-1:0] peak_c1;
  logic [CHANNELS-1:0] accept_c1;
  logic [CHANNELS-1:0] pileup_c1;
  logic [CHANNELS-1:0] live_c1;
  logic                sample_c1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      trap_c1[i] <= lane_trap[i*TRAP_W +: TRAP_W];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_c1 <= '0;
      peak_c1 <= '0;
      accept_c1 <= '0;
      pileup_c1 <= '0;
      live_c1 <= '0;
      sample_c1 <= 1'b0;
    end else begin
      trig_c1 <= lane_trig;
      peak_c1 <= lane_peak;
      accept_c1 <= lane_accept;
      pileup_c1 <= lane_pileup;
      live_c1 <= lane_live;
      sample_c1 <= sample_new;
    end
  end

  // Track kept triggers of earlier samples
  logic [CHANNELS-1:0] held_kept;
  logic [AGE_W-1:0]    held_age [CHANNELS];
  logic [CHANNELS-1:0] held;
  logic [AGE_W-1:0]    window;

  // Ages count samples, so a gap in adc_valid never shortens the window
  assign window = AGE_W'(coinc_w);

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      held[i] = held_kept[i] && held_age[i] <= window;
    end
  end

  // Find claims by earlier keepers
  logic [CHANNELS-1:0] early_left;
  logic [CHANNELS-1:0] early_right;
  logic [CHANNELS-1:0] free_next;

  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      logic left_ok;
      logic right_ok;
      logic left_first;
      left_ok = 1'b0;
      right_ok = 1'b0;
      left_first = 1'b1;
      if (j > 0) begin
        left_ok = held[j-1] && !trig_c1[j-1];
      end
      if (j < CHANNELS - 1) begin
        right_ok = held[j+1] && !trig_c1[j+1];
      end
      // Older trigger claims, the lower lane at equal age
      if (j > 0 && j < CHANNELS - 1) begin
        left_first = held_age[j-1] >= held_age[j+1];
      end
      early_left[j] = trig_c1[j] && left_ok && (!right_ok || left_first);
      early_right[j] = trig_c1[j] && right_ok && !(left_ok && left_first);
    end
    free_next = trig_c1 & ~early_left & ~early_right;
  end

  // Register cycle 2
  logic [CHANNELS-1:0] trig_c2;
  logic [CHANNELS-1:0] free_c2;
  logic [CHANNELS-1:0] early_left_c2;
  logic [CHANNELS-1:0] early_right_c2;
  logic [CHANNELS-1:0] peak_c2;
  logic [CHANNELS-1:0] accept_c2;
  logic [CHANNELS-1:0] pileup_c2;
  logic [CHANNELS-1:0] live_c2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_c2 <= '0;
      free_c2 <= '0;
      early_left_c2 <= '0;
      early_right_c2 <= '0;
      peak_c2 <= '0;
      accept_c2 <= '0;
      pileup_c2 <= '0;
      live_c2 <= '0;
    end else begin
      trig_c2 <= trig_c1;
      free_c2 <= free_next;
      early_left_c2 <= early_left;
      early_right_c2 <= early_right;
      peak_c2 <= peak_c1;
      accept_c2 <= accept_c1;
      pileup_c2 <= pileup_c1;
      live_c2 <= live_c1;
    end
  end

  // Find the position of each free trigger in its run, modulo three
  // Every possible run start is matched in parallel, to avoid a ripple over 16
  // lanes.
  logic [2:0] run_phase [CHANNELS];

  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      run_phase[j] = 3'b000;
      for (int s = 0; s <= j; s++) begin
        logic ones;
        logic starts;
        ones = 1'b1;
        for (int k = s; k <= j; k++) begin
          ones = ones & free_c2[k];
        end
        starts = (s == 0) ? 1'b1 : !free_c2[s-1];
        if (ones && starts) begin
          run_phase[j][(j - s) % 3] = 1'b1;
        end
      end
    end
  end

  // Split runs into threes from the lower end
  logic [CHANNELS-1:0] by_left;
  logic [CHANNELS-1:0] by_right;

  always_comb begin
    for (int j = 0; j < CHANNELS; j++) begin
      logic next_one;
      logic next_two;
      next_one = (j + 1 < CHANNELS) ? free_c2[(j+1) % CHANNELS] : 1'b0;
      next_two = (j + 2 < CHANNELS) ? free_c2[(j+2) % CHANNELS] : 1'b0;
      by_left[j] = early_left_c2[j] || run_phase[j][2] || (run_phase[j][1] && !next_one);
      by_right[j] = early_right_c2[j] || (run_phase[j][0] && next_one && next_two);
    end
  end

  // Decide keepers and claims of the sample
  logic [CHANNELS-1:0] veto_next;
  logic [CHANNELS-1:0] keep_next;
  logic [CHANNELS-1:0] claim_left_next;
  logic [CHANNELS-1:0] claim_right_next;

  always_comb begin
    veto_next = by_left | by_right;
    keep_next = trig_c2 & ~veto_next;
    for (int i = 0; i < CHANNELS; i++) begin
      claim_left_next[i] = (i > 0) ? by_right[(i+CHANNELS-1) % CHANNELS] : 1'b0;
      claim_right_next[i] = (i < CHANNELS - 1) ? by_left[(i+1) % CHANNELS] : 1'b0;
    end
  end

  // Record kept triggers and their ages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_kept <= '0;
      for (int i = 0; i < CHANNELS; i++) begin
        held_age[i] <= AGE_MAX;
      end
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (trig_c2[i]) begin
          held_kept[i] <= keep_next[i];
          held_age[i] <= AGE_W'(1);
        end else if (sample_c1 && held_age[i] != AGE_MAX) begin
          held_age[i] <= held_age[i] + 1'b1;
        end
      end
    end
  end

  // Register decisions (cycle 3)
  logic [CHANNELS-1:0] veto_c3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      veto_c3 <= '0;
      trig_out <= '0;
      keep_out <= '0;
      claim_left_out <= '0;
      claim_right_out <= '0;
      live_out <= '0;
      peak_out <= '0;
      accept_out <= '0;
      pileup_out <= '0;
    end else begin
      veto_c3 <= veto_next;
      trig_out <= trig_c2;
      keep_out <= keep_next;
      claim_left_out <= claim_left_next;
      claim_right_out <= claim_right_next;
      live_out <= live_c2;
      peak_out <= peak_c2;
      accept_out <= accept_c2;
      pileup_out <= pileup_c2;
    end
  end

  // Register vetoes (cycle 4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_veto <= '0;
    end else begin
      lane_veto <= veto_c3;
    end
  end

  // Add neighbors to each trapezoid of cycle 1
  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      logic signed [SUM_W-1:0] center;
      logic signed [SUM_W-1:0] left;
      logic signed [SUM_W-1:0] right;
      center = SUM_W'(signed'(trap_c1[i]));
      left = '0;
      right = '0;
      if (i > 0 && sum_left[i]) begin
        left = SUM_W'(signed'(trap_c1[(i+CHANNELS-1) % CHANNELS]));
      end
      if (i < CHANNELS - 1 && sum_right[i]) begin
        right = SUM_W'(signed'(trap_c1[(i+1) % CHANNELS]));
      end
      sum_value[i*SUM_W +: SUM_W] = center + left + right;
    end
  end

  assign sum_peak = peak_c1;

endmodule
