// Event path

module pur_event_path
  import pur_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       test_mode,
  input  logic                       scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  // lanes of the four partitions
  input  logic [CHANNELS*TRAP_W-1:0] lane_trap,
  input  logic [CHANNELS-1:0]        lane_trig,
  input  logic [CHANNELS-1:0]        lane_peak,
  input  logic [CHANNELS-1:0]        lane_accept,
  input  logic [CHANNELS-1:0]        lane_pileup,
  input  logic [CHANNELS-1:0]        lane_live,
  output logic [CHANNELS-1:0]        lane_veto,
  input  logic                       sample_valid,
  // settings and time
  input  logic [TS_W-1:0]            timestamp,
  input  logic [TAG_W-1:0]           tag,
  input  logic [2:0]                 coinc_w,
  input  logic [3:0]                 spectrum_shift,
  input  logic                       spectrum_read_clear,
  // event port
  output logic [31:0]                evt_data,
  output logic                       evt_valid,
  input  logic                       evt_ready,
  // status strobes
  output logic [CHANNELS-1:0]        commit,
  output logic [GROUPS-1:0]          event_drop,
  output logic [GROUPS-1:0]          spectrum_drop,
  output logic                       event_sent,
  // spectrum access
  input  logic                       sp_req,
  input  logic                       sp_write,
  input  logic [BIN_W-1:0]           sp_bin,
  input  logic [31:0]                sp_wdata,
  output logic                       sp_done,
  output logic [31:0]                sp_rdata
);

  // Register the timestamp, which then lags by one cycle
  logic [TS_W-1:0] timestamp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp_q <= '0;
    end else begin
      timestamp_q <= timestamp;
    end
  end

  // Follow the partitions' sample cadence
  // The rule is the partitions' own, applied to adc_valid as it reaches their
  // pins, and the result is delayed to arrive with the lane outputs.
  logic                     sample_taken;
  logic                     sample_taken_q;
  logic [GROUP_LATENCY-1:0] sample_delay;

  assign sample_taken = sample_valid && !sample_taken_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_taken_q <= 1'b0;
      sample_delay <= '0;
    end else begin
      sample_taken_q <= sample_taken;
      sample_delay <= {sample_delay[GROUP_LATENCY-2:0], sample_taken};
    end
  end

  // Decide claims and vetoes, add neighbor sums
  logic [CHANNELS-1:0]       sum_left;
  logic [CHANNELS-1:0]       sum_right;
  logic [CHANNELS*SUM_W-1:0] sum_value;
  logic [CHANNELS-1:0]       sum_peak;
  logic [CHANNELS-1:0]       decided_trig;
  logic [CHANNELS-1:0]       decided_keep;
  logic [CHANNELS-1:0]       decided_claim_left;
  logic [CHANNELS-1:0]       decided_claim_right;
  logic [CHANNELS-1:0]       decided_live;
  logic [CHANNELS-1:0]       decided_peak;
  logic [CHANNELS-1:0]       decided_accept;
  logic [CHANNELS-1:0]       decided_pileup;

  pur_sum_tree u_sum_tree (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_trap       (lane_trap),
    .lane_trig       (lane_trig),
    .lane_peak       (lane_peak),
    .lane_accept     (lane_accept),
    .lane_pileup     (lane_pileup),
    .lane_live       (lane_live),
    .sample_new      (sample_delay[GROUP_LATENCY-1]),
    .coinc_w         (coinc_w),
    .lane_veto       (lane_veto),
    .sum_left        (sum_left),
    .sum_right       (sum_right),
    .sum_value       (sum_value),
    .sum_peak        (sum_peak),
    .trig_out        (decided_trig),
    .keep_out        (decided_keep),
    .claim_left_out  (decided_claim_left),
    .claim_right_out (decided_claim_right),
    .live_out        (decided_live),
    .peak_out        (decided_peak),
    .accept_out      (decided_accept),
    .pileup_out      (decided_pileup)
  );

  // Keep pending events
  logic [CHANNELS-1:0]       commit_now;
  logic [CHANNELS*TS_W-1:0]  event_time;
  logic [CHANNELS*TAG_W-1:0] event_tag;
  logic [CHANNELS*SUM_W-1:0] event_sum;

  pur_event_pending u_pending (
    .clk         (clk),
    .rst_n       (rst_n),
    .timestamp   (timestamp_q),
    .tag         (tag),
    .sum_value   (sum_value),
    .sum_peak    (sum_peak),
    .sum_left    (sum_left),
    .sum_right   (sum_right),
    .trig        (decided_trig),
    .keep        (decided_keep),
    .claim_left  (decided_claim_left),
    .claim_right (decided_claim_right),
    .live        (decided_live),
    .peak        (decided_peak),
    .accept      (decided_accept),
    .pileup      (decided_pileup),
    .commit_now  (commit_now),
    .event_time  (event_time),
    .event_tag   (event_tag),
    .event_sum   (event_sum),
    .commit      (commit)
  );

  // Write event buffers, one per group
  logic [GROUPS-1:0]       spectrum_push;
  logic [GROUPS*SUM_W-1:0] spectrum_sum;
  logic [GROUPS-1:0]       fetch;
  logic [GROUPS-1:0]       release_head;
  logic [GROUPS-1:0]       unread;
  logic [GROUPS*32-1:0]    read_data;
  logic [GROUPS-1:0]       read_first;
  logic [GROUPS-1:0]       read_second;

  for (genvar g = 0; g < GROUPS; g++) begin : g_writer
    pur_event_writer #(
      .GROUP (g)
    ) u_writer (
      .clk           (clk),
      .rst_n         (rst_n),
      .commit        (commit_now[g*LANES +: LANES]),
      .commit_time   (event_time[g*LANES*TS_W +: LANES*TS_W]),
      .commit_tag    (event_tag[g*LANES*TAG_W +: LANES*TAG_W]),
      .commit_sum    (event_sum[g*LANES*SUM_W +: LANES*SUM_W]),
      .event_drop    (event_drop[g]),
      .spectrum_push (spectrum_push[g]),
      .spectrum_sum  (spectrum_sum[g*SUM_W +: SUM_W]),
      .fetch         (fetch[g]),
      .release_head  (release_head[g]),
      .unread        (unread[g]),
      .read_data     (read_data[g*32 +: 32]),
      .read_first    (read_first[g]),
      .read_second   (read_second[g])
    );
  end

  // Merge buffers in time order onto the port
  pur_event_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .timestamp    (timestamp_q),
    .unread       (unread),
    .read_data    (read_data),
    .read_first   (read_first),
    .read_second  (read_second),
    .fetch        (fetch),
    .release_head (release_head),
    .evt_data     (evt_data),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .event_sent   (event_sent)
  );

  // Count the spectrum
  pur_spectrum u_spectrum (
    .clk                 (clk),
    .rst_n               (rst_n),
    .push                (spectrum_push),
    .push_sum            (spectrum_sum),
    .spectrum_shift      (spectrum_shift),
    .spectrum_read_clear (spectrum_read_clear),
    .spectrum_drop       (spectrum_drop),
    .sp_req              (sp_req),
    .sp_write            (sp_write),
    .sp_bin              (sp_bin),
    .sp_wdata            (sp_wdata),
    .sp_done             (sp_done),
    .sp_rdata            (sp_rdata)
  );

endmodule
