// Lane pipeline
module pur_lane
  import pur_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Sample strobe and its delayed copies
  input  logic                sample,
  input  logic [6:1]          stage,
  input  logic [SAMPLE_W-1:0] adc_sample,

  // Fill flags of the sample in each stage
  input  logic                first_a,
  input  logic                mask_fast_a,
  input  logic                mask_fast_double_a,
  input  logic                first_b,
  input  logic                mask_rise_b,
  input  logic                mask_gap_b,
  input  logic                first_c,
  input  logic                filling_c,

  // Delay line addresses
  input  logic [7:0]          read_rise_address,
  input  logic [7:0]          read_gap_address,
  input  logic [7:0]          write_address,

  // Settings
  input  logic [2:0]          fast_length_m1,
  input  logic [15:0]         threshold,
  input  logic [17:0]         rearm_level,
  input  logic                enable,
  input  logic [3:0]          baseline_shift,
  input  logic [2:0]          trap_shift,
  input  logic [7:0]          peak_offset,
  input  logic [7:0]          window,

  // Results
  input  logic                veto,
  output logic [TRAP_W-1:0]   trap,
  output logic                trig,
  output logic                peak,
  output logic                accept,
  output logic                pileup,
  output logic                live,
  output logic [BASE_W-1:0]   baseline_value
);

  // Gate the sample-rate registers, one clock for each pipeline stage
  logic clk_shift;
  logic clk_filter;
  logic clk_decide;
  logic clk_difference;
  logic clk_update;

  pur_clock_gate u_gate_shift (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (sample),
    .scan_en   (scan_en),
    .gated_clk (clk_shift)
  );

  pur_clock_gate u_gate_filter (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_filter)
  );

  pur_clock_gate u_gate_decide (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage[4]),
    .scan_en   (scan_en),
    .gated_clk (clk_decide)
  );

  pur_clock_gate u_gate_difference (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage[5]),
    .scan_en   (scan_en),
    .gated_clk (clk_difference)
  );

  pur_clock_gate u_gate_update (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (stage[6]),
    .scan_en   (scan_en),
    .gated_clk (clk_update)
  );

  // Fast filter and trigger
  logic [SAMPLE_W-1:0] current_sample;
  logic                candidate;

  pur_fast_filter u_fast (
    .clk_shift          (clk_shift),
    .clk_filter         (clk_filter),
    .clk_decide         (clk_decide),
    .rst_n              (rst_n),
    .adc_sample         (adc_sample),
    .first_a            (first_a),
    .mask_fast_a        (mask_fast_a),
    .mask_fast_double_a (mask_fast_double_a),
    .first_b            (first_b),
    .fast_length_m1     (fast_length_m1),
    .threshold          (threshold),
    .rearm_level        (rearm_level),
    .current_sample     (current_sample),
    .candidate          (candidate)
  );

  // Trapezoid
  logic [TRAP_SUM_W-1:0] trapezoid;

  pur_trap_filter u_trap (
    .clk               (clk),
    .clk_filter        (clk_filter),
    .clk_decide        (clk_decide),
    .rst_n             (rst_n),
    .sample            (sample),
    .read_gap          (stage[1]),
    .write_due         (stage[3]),
    .current_sample    (current_sample),
    .first_b           (first_b),
    .mask_rise_b       (mask_rise_b),
    .mask_gap_b        (mask_gap_b),
    .read_rise_address (read_rise_address),
    .read_gap_address  (read_gap_address),
    .write_address     (write_address),
    .trapezoid         (trapezoid)
  );

  // Baseline restorer and lane_trap
  logic baseline_update;

  pur_baseline u_baseline (
    .clk_difference  (clk_difference),
    .clk_update      (clk_update),
    .rst_n           (rst_n),
    .trapezoid       (trapezoid),
    .first_c         (first_c),
    .update          (baseline_update),
    .baseline_shift  (baseline_shift),
    .trap_shift      (trap_shift),
    .trap            (trap),
    .baseline_value  (baseline_value)
  );

  // Pile-up inspector
  pur_inspector u_inspector (
    .clk             (clk),
    .rst_n           (rst_n),
    .prepare         (stage[5]),
    .decide          (stage[6]),
    .candidate       (candidate),
    .first_c         (first_c),
    .filling_c       (filling_c),
    .enable          (enable),
    .peak_offset     (peak_offset),
    .window          (window),
    .veto            (veto),
    .baseline_update (baseline_update),
    .trig            (trig),
    .peak            (peak),
    .accept          (accept),
    .pileup          (pileup),
    .live            (live)
  );

endmodule
