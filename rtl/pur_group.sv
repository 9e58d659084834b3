// Channel group partition
module pur_group
  import pur_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Samples
  input  logic [SAMPLE_W*LANES-1:0] adc_data,
  input  logic                      adc_valid,

  // Lane results
  output logic [TRAP_W*LANES-1:0]   lane_trap,
  output logic [LANES-1:0]          lane_trig,
  output logic [LANES-1:0]          lane_peak,
  output logic [LANES-1:0]          lane_accept,
  output logic [LANES-1:0]          lane_pileup,
  output logic [LANES-1:0]          lane_live,
  input  logic [LANES-1:0]          lane_veto,

  // Configuration window
  input  logic                      cfg_sel,
  input  logic                      cfg_write,
  input  logic                      cfg_read,
  input  logic [CFG_AW-1:0]         cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,

  // Test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [GROUP_CHAINS-1:0]   scan_in,
  output logic [GROUP_CHAINS-1:0]   scan_out
);

  // lane_veto of a trigger is back at these pins VETO_LOOP - 1 cycles after its lane_trig

  // Chains are stitched after placement
  assign scan_out = '0;

  // Register reset at the edge
  logic reset_edge_n;
  logic rst_local_n;

  always_ff @(posedge clk) begin
    reset_edge_n <= rst_n;
  end

  // Hold reset inactive in test so that shift never resets flops
  assign rst_local_n = reset_edge_n | test_mode;

  // Register samples at the edge
  logic [SAMPLE_W*LANES-1:0] adc_data_q;
  logic                      adc_valid_q;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      adc_data_q <= '0;
      adc_valid_q <= 1'b0;
    end else begin
      adc_data_q <= adc_data;
      adc_valid_q <= adc_valid;
    end
  end

  // Configuration registers
  logic [6:0]              rise;
  logic [7:0]              rise_gap;
  logic [7:0]              window;
  logic [7:0]              peak_offset;
  logic [2:0]              trap_shift;
  logic [2:0]              fast_length_m1;
  logic [3:0]              baseline_shift;
  logic                    fill_start;
  logic [16*LANES-1:0]     threshold;
  logic [18*LANES-1:0]     rearm_level;
  logic [LANES-1:0]        lane_enable;
  logic [BASE_W*LANES-1:0] baseline_value;

  pur_group_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_local_n),
    .cfg_sel        (cfg_sel),
    .cfg_write      (cfg_write),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata),
    .baseline_value (baseline_value),
    .rise           (rise),
    .rise_gap       (rise_gap),
    .window         (window),
    .peak_offset    (peak_offset),
    .trap_shift     (trap_shift),
    .fast_length_m1 (fast_length_m1),
    .baseline_shift (baseline_shift),
    .fill_start     (fill_start),
    .threshold      (threshold),
    .rearm_level    (rearm_level),
    .lane_enable    (lane_enable)
  );

  // Sample strobe, every second valid cycle at most
  logic       sample;
  logic [6:1] stage;

  assign sample = adc_valid_q & ~stage[1];

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[5:1], sample};
    end
  end

  // Sample index within the fill
  logic [7:0] index;
  logic [7:0] index_now;

  assign index_now = fill_start ? 8'd0 : index;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      index <= '0;
    end else if (sample) begin
      index <= (index_now == 8'hFF) ? index_now : index_now + 8'd1;
    end else if (fill_start) begin
      index <= '0;
    end
  end

  // Delay line slots
  logic [7:0] next_slot;
  logic [7:0] slot_a;
  logic [7:0] slot_b;
  logic [7:0] read_gap_address;
  logic [7:0] read_rise_address;

  assign read_rise_address = next_slot - {1'b0, rise};

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      next_slot <= '0;
      slot_a <= '0;
      read_gap_address <= '0;
    end else if (sample) begin
      next_slot <= next_slot + 8'd1;
      slot_a <= next_slot;
      read_gap_address <= next_slot - rise_gap;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      slot_b <= '0;
    end else if (stage[2]) begin
      slot_b <= slot_a;
    end
  end

  // Fill flags of each sample
  logic first_a;
  logic mask_fast_a;
  logic mask_fast_double_a;
  logic mask_rise_a;
  logic mask_gap_a;
  logic filling_a;
  logic first_b;
  logic mask_rise_b;
  logic mask_gap_b;
  logic filling_b;
  logic first_c;
  logic filling_c;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      first_a <= 1'b0;
      mask_fast_a <= 1'b0;
      mask_fast_double_a <= 1'b0;
      mask_rise_a <= 1'b0;
      mask_gap_a <= 1'b0;
      filling_a <= 1'b0;
    end else if (sample) begin
      first_a <= index_now == 8'd0;
      mask_fast_a <= index_now <= {5'd0, fast_length_m1};
      mask_fast_double_a <= index_now[7:1] <= {4'd0, fast_length_m1};
      mask_rise_a <= index_now < {1'b0, rise};
      mask_gap_a <= index_now < rise_gap;
      filling_a <= index_now < window;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      first_b <= 1'b0;
      mask_rise_b <= 1'b0;
      mask_gap_b <= 1'b0;
      filling_b <= 1'b0;
    end else if (stage[2]) begin
      first_b <= first_a;
      mask_rise_b <= mask_rise_a;
      mask_gap_b <= mask_gap_a;
      filling_b <= filling_a;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      first_c <= 1'b0;
      filling_c <= 1'b0;
    end else if (stage[4]) begin
      first_c <= first_b;
      filling_c <= filling_b;
    end
  end

  // Switch later stages to new settings with sample 0 of a fill. Each copy
  // loads when sample 0 reaches the stage that uses it, so that samples
  // still in flight from before the write finish with the old settings.
  logic [2:0] fast_length_m1_active;
  logic [2:0] trap_shift_active;
  logic [7:0] peak_offset_active;
  logic [7:0] window_active;

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      fast_length_m1_active <= 3'd1;
    end else if (stage[1] && first_a) begin
      fast_length_m1_active <= fast_length_m1;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      trap_shift_active <= 3'd0;
    end else if (stage[5] && first_c) begin
      trap_shift_active <= trap_shift;
    end
  end

  always_ff @(posedge clk or negedge rst_local_n) begin
    if (!rst_local_n) begin
      peak_offset_active <= 8'd20;
      window_active <= 8'd40;
    end else if (stage[6] && first_c) begin
      peak_offset_active <= peak_offset;
      window_active <= window;
    end
  end

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pur_lane u_lane (
      .clk                (clk),
      .rst_n              (rst_local_n),
      .scan_en            (scan_en),
      .sample             (sample),
      .stage              (stage),
      .adc_sample         (adc_data_q[SAMPLE_W*lane +: SAMPLE_W]),
      .first_a            (first_a),
      .mask_fast_a        (mask_fast_a),
      .mask_fast_double_a (mask_fast_double_a),
      .first_b            (first_b),
      .mask_rise_b        (mask_rise_b),
      .mask_gap_b         (mask_gap_b),
      .first_c            (first_c),
      .filling_c          (filling_c),
      .read_rise_address  (read_rise_address),
      .read_gap_address   (read_gap_address),
      .write_address      (slot_b),
      .fast_length_m1     (fast_length_m1_active),
      .threshold          (threshold[16*lane +: 16]),
      .rearm_level        (rearm_level[18*lane +: 18]),
      .enable             (lane_enable[lane]),
      .baseline_shift     (baseline_shift),
      .trap_shift         (trap_shift_active),
      .peak_offset        (peak_offset_active),
      .window             (window_active),
      .veto               (lane_veto[lane]),
      .trap               (lane_trap[TRAP_W*lane +: TRAP_W]),
      .trig               (lane_trig[lane]),
      .peak               (lane_peak[lane]),
      .accept             (lane_accept[lane]),
      .pileup             (lane_pileup[lane]),
      .live               (lane_live[lane]),
      .baseline_value     (baseline_value[BASE_W*lane +: BASE_W])
    );
  end

endmodule
