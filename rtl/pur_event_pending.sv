// Pending events and commit

module pur_event_pending
  import pur_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [TS_W-1:0]           timestamp,
  input  logic [TAG_W-1:0]          tag,
  // sums at the peak sample, cycle 1
  input  logic [CHANNELS*SUM_W-1:0] sum_value,
  input  logic [CHANNELS-1:0]       sum_peak,
  output logic [CHANNELS-1:0]       sum_left,
  output logic [CHANNELS-1:0]       sum_right,
  // decisions and strobes, cycle 3
  input  logic [CHANNELS-1:0]       trig,
  input  logic [CHANNELS-1:0]       keep,
  input  logic [CHANNELS-1:0]       claim_left,
  input  logic [CHANNELS-1:0]       claim_right,
  input  logic [CHANNELS-1:0]       live,
  input  logic [CHANNELS-1:0]       peak,
  input  logic [CHANNELS-1:0]       accept,
  input  logic [CHANNELS-1:0]       pileup,
  // committed events
  output logic [CHANNELS-1:0]       commit_now,
  output logic [CHANNELS*TS_W-1:0]  event_time,
  output logic [CHANNELS*TAG_W-1:0] event_tag,
  output logic [CHANNELS*SUM_W-1:0] event_sum,
  output logic [CHANNELS-1:0]       commit
);

  // Align trigger time and tag with cycle 3
  // A trigger reaches cycle 3 ADC_STAGES + GROUP_LATENCY + 3 cycles after its
  // sample was on the ADC pins. The timestamp input lags by one cycle and the
  // time register adds one more. The livetime counters count a trigger from
  // their input register at cycle 1, and the tag steps at the edge where they
  // restart, so the tag at cycle 2 is the one of the trigger's interval.
  localparam int TIME_OFFSET = ADC_STAGES + GROUP_LATENCY + 1;
  localparam int TAG_DELAY = 1;

  logic [TS_W-1:0]  sample_time;
  logic [TAG_W-1:0] tag_delay [TAG_DELAY];
  logic [TAG_W-1:0] sample_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_time <= '0;
      for (int d = 0; d < TAG_DELAY; d++) begin
        tag_delay[d] <= '0;
      end
    end else begin
      sample_time <= timestamp - TS_W'(TIME_OFFSET);
      tag_delay[0] <= tag;
      for (int d = 1; d < TAG_DELAY; d++) begin
        tag_delay[d] <= tag_delay[d-1];
      end
    end
  end

  assign sample_tag = tag_delay[TAG_DELAY-1];

  // Gather neighbor strobes of each lane
  logic [CHANNELS-1:0] trig_left;
  logic [CHANNELS-1:0] trig_right;
  logic [CHANNELS-1:0] live_left;
  logic [CHANNELS-1:0] live_right;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      trig_left[i] = (i > 0) ? trig[(i+CHANNELS-1) % CHANNELS] : 1'b0;
      trig_right[i] = (i < CHANNELS - 1) ? trig[(i+1) % CHANNELS] : 1'b0;
      live_left[i] = (i > 0) ? live[(i+CHANNELS-1) % CHANNELS] : 1'b1;
      live_right[i] = (i < CHANNELS - 1) ? live[(i+1) % CHANNELS] : 1'b1;
    end
  end

  // Hold one event per lane
  logic [TS_W-1:0]     pending_time [CHANNELS];
  logic [TAG_W-1:0]    pending_tag [CHANNELS];
  logic [SUM_W-1:0]    pending_sum [CHANNELS];
  logic [CHANNELS-1:0] kept;
  logic [CHANNELS-1:0] tainted;
  logic [CHANNELS-1:0] peaked;
  logic [CHANNELS-1:0] claim_dead;
  logic [CHANNELS-1:0] claim_again;

  // Taint by a claimed lane that was not live, or that triggers again up to
  // and including the peak sample
  assign claim_dead = (claim_left & ~live_left) | (claim_right & ~live_right);
  assign claim_again = ~peaked & ((sum_left & trig_left) | (sum_right & trig_right));

  always_ff @(posedge clk) begin
    for (int i = 0; i < CHANNELS; i++) begin
      if (trig[i]) begin
        pending_time[i] <= sample_time;
        pending_tag[i] <= sample_tag;
      end
      if (sum_peak[i]) begin
        pending_sum[i] <= sum_value[i*SUM_W +: SUM_W];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept <= '0;
      tainted <= '0;
      peaked <= '0;
      sum_left <= '0;
      sum_right <= '0;
    end else begin
      for (int i = 0; i < CHANNELS; i++) begin
        if (trig[i]) begin
          kept[i] <= keep[i];
          tainted[i] <= claim_dead[i];
          peaked[i] <= 1'b0;
          sum_left[i] <= claim_left[i];
          sum_right[i] <= claim_right[i];
        end else begin
          if (pileup[i]) begin
            kept[i] <= 1'b0;
          end
          tainted[i] <= tainted[i] | claim_dead[i] | claim_again[i];
          if (peak[i]) begin
            peaked[i] <= 1'b1;
          end
          sum_left[i] <= sum_left[i] | claim_left[i];
          sum_right[i] <= sum_right[i] | claim_right[i];
        end
      end
    end
  end

  // Commit at the verdict
  assign commit_now = accept & kept & ~tainted;

  always_comb begin
    for (int i = 0; i < CHANNELS; i++) begin
      event_time[i*TS_W +: TS_W] = pending_time[i];
      event_tag[i*TAG_W +: TAG_W] = pending_tag[i];
      event_sum[i*SUM_W +: SUM_W] = pending_sum[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= '0;
    end else begin
      commit <= commit_now;
    end
  end

endmodule
