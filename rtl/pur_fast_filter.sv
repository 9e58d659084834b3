// Fast filter and trigger
module pur_fast_filter
  import pur_pkg::*;
(
  input  logic                clk_shift,
  input  logic                clk_filter,
  input  logic                clk_decide,
  input  logic                rst_n,

  input  logic [SAMPLE_W-1:0] adc_sample,
  input  logic                first_a,
  input  logic                mask_fast_a,
  input  logic                mask_fast_double_a,
  input  logic                first_b,

  // Settings
  input  logic [2:0]          fast_length_m1,
  input  logic [15:0]         threshold,
  input  logic [17:0]         rearm_level,

  output logic [SAMPLE_W-1:0] current_sample,
  output logic                candidate
);

  localparam int HISTORY = 2 * FAST_MAX;
  localparam int FAST_W = 18;

  // Sample history, newest first
  logic [SAMPLE_W-1:0] history [HISTORY+1];

  always_ff @(posedge clk_shift or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i <= HISTORY; i++) begin
        history[i] <= '0;
      end
    end else begin
      history[0] <= adc_sample;
      for (int i = 1; i <= HISTORY; i++) begin
        history[i] <= history[i-1];
      end
    end
  end

  assign current_sample = history[0];

  // Select taps kf and 2 kf back, zero before the fill
  logic [SAMPLE_W-1:0] tap_single;
  logic [SAMPLE_W-1:0] tap_double;

  assign tap_single = mask_fast_a ? '0 : history[{2'd0, fast_length_m1} + 5'd1];
  assign tap_double = mask_fast_double_a ? '0 : history[{1'b0, fast_length_m1, 1'b0} + 5'd2];

  // Step the filter by x(n) - 2 x(n-kf) + x(n-2kf)
  logic signed [FAST_W-1:0] fast;
  logic signed [FAST_W-1:0] fast_base;
  logic signed [FAST_W-1:0] fast_step;

  assign fast_base = first_a ? '0 : fast;
  assign fast_step = $signed({4'd0, history[0]}) + $signed({4'd0, tap_double}) - $signed({3'd0, tap_single, 1'b0});

  always_ff @(posedge clk_filter or negedge rst_n) begin
    if (!rst_n) begin
      fast <= '0;
    end else begin
      fast <= fast_base + fast_step;
    end
  end

  // Threshold with hysteresis
  logic armed;
  logic armed_now;
  logic above;
  logic below;

  assign armed_now = first_b | armed;
  assign above = fast >= $signed({2'd0, threshold});
  assign below = fast < $signed(rearm_level);

  always_ff @(posedge clk_decide or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      candidate <= 1'b0;
    end else begin
      armed <= armed_now ? ~above : below;
      candidate <= armed_now & above;
    end
  end

endmodule
