// Baseline restorer
module pur_baseline
  import pur_pkg::*;
(
  input  logic                         clk_difference,
  input  logic                         clk_update,
  input  logic                         rst_n,

  input  logic signed [TRAP_SUM_W-1:0] trapezoid,
  input  logic                         first_c,
  input  logic                         update,

  // Settings
  input  logic [3:0]                   baseline_shift,
  input  logic [2:0]                   trap_shift,

  output logic signed [TRAP_W-1:0]     trap,
  output logic signed [BASE_W-1:0]     baseline_value
);

  // Baseline with eight fraction bits, and its distance to 256 T(n)
  localparam int FRACTION = 8;
  localparam int BASELINE_W = TRAP_SUM_W + FRACTION;
  localparam int DISTANCE_W = BASELINE_W + 1;
  localparam int RESTORED_W = TRAP_SUM_W + 1;

  logic signed [BASELINE_W-1:0] baseline;
  logic signed [DISTANCE_W-1:0] scaled_up;
  logic signed [DISTANCE_W-1:0] distance;

  assign baseline_value = baseline[BASELINE_W-1:FRACTION];
  assign scaled_up = DISTANCE_W'($signed({trapezoid, {FRACTION{1'b0}}}));

  // Take 256 T(n) - B(n) in the first cycle and shift it by a multiple of
  // four. The baseline starts from zero with sample 0 of a fill, selected
  // after the subtraction to keep the flag off the carry path.
  logic signed [DISTANCE_W-1:0] distance_now;
  logic [1:0]                   shift_rest;

  assign distance_now = first_c ? scaled_up : scaled_up - DISTANCE_W'(baseline);

  always_ff @(posedge clk_difference or negedge rst_n) begin
    if (!rst_n) begin
      distance <= '0;
      shift_rest <= '0;
    end else begin
      distance <= distance_now >>> {baseline_shift[3:2], 2'b00};
      shift_rest <= baseline_shift[1:0];
    end
  end

  // Finish the shift and track in the second cycle while the lane is live
  // and quiet. The sum always fits the baseline width, so the top bit of
  // the step can go.
  logic signed [DISTANCE_W-1:0] step;
  logic signed [BASELINE_W-1:0] tracked;

  assign step = distance >>> shift_rest;
  assign tracked = baseline + $signed(step[BASELINE_W-1:0]);

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      baseline <= '0;
    end else if (first_c) begin
      baseline <= '0;
    end else if (update) begin
      baseline <= tracked;
    end
  end

  // Restore, scale and saturate the trapezoid
  localparam logic signed [RESTORED_W-1:0] TRAP_HIGH = RESTORED_W'(2 ** (TRAP_W - 1) - 1);
  localparam logic signed [RESTORED_W-1:0] TRAP_LOW = RESTORED_W'(-(2 ** (TRAP_W - 1)));

  logic signed [RESTORED_W-1:0] restored;
  logic signed [RESTORED_W-1:0] scaled;

  assign restored = first_c ? RESTORED_W'(trapezoid) : RESTORED_W'(trapezoid) - RESTORED_W'($signed(baseline[BASELINE_W-1:FRACTION]));
  assign scaled = restored >>> trap_shift;

  always_ff @(posedge clk_update or negedge rst_n) begin
    if (!rst_n) begin
      trap <= '0;
    end else if (scaled > TRAP_HIGH) begin
      trap <= TRAP_HIGH[TRAP_W-1:0];
    end else if (scaled < TRAP_LOW) begin
      trap <= TRAP_LOW[TRAP_W-1:0];
    end else begin
      trap <= scaled[TRAP_W-1:0];
    end
  end

endmodule
