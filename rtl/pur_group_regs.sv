// Partition registers
module pur_group_regs
  import pur_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Configuration window
  input  logic                      cfg_sel,
  input  logic                      cfg_write,
  input  logic                      cfg_read,
  input  logic [CFG_AW-1:0]         cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,

  input  logic [BASE_W*LANES-1:0]   baseline_value,

  // Block settings
  output logic [6:0]                rise,
  output logic [7:0]                rise_gap,
  output logic [7:0]                window,
  output logic [7:0]                peak_offset,
  output logic [2:0]                trap_shift,
  output logic [2:0]                fast_length_m1,
  output logic [3:0]                baseline_shift,
  output logic                      fill_start,

  // Lane settings
  output logic [16*LANES-1:0]       threshold,
  output logic [18*LANES-1:0]       rearm_level,
  output logic [LANES-1:0]          lane_enable
);

  // Word indices
  localparam logic [CFG_AW-1:0] FILTER = 8'h00;
  localparam logic [CFG_AW-1:0] FAST = 8'h01;
  localparam logic [CFG_AW-1:0] BASELINE = 8'h02;
  localparam logic [CFG_AW-1:0] THRESHOLD = 8'h10;
  localparam logic [CFG_AW-1:0] LANE_CTRL = 8'h20;
  localparam logic [CFG_AW-1:0] BASELINE_VALUE = 8'h30;
  localparam logic [CFG_AW-1:0] GROUP_INFO = 8'h40;

  // Register the request at the edge
  logic              write_q;
  logic              read_q;
  logic [CFG_AW-1:0] address_q;
  logic [31:0]       wdata_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= cfg_sel & cfg_write;
      read_q <= cfg_sel & cfg_read;
      address_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // Lane word decode
  logic                     lane_word;
  logic [$clog2(LANES)-1:0] lane;

  assign lane_word = address_q[3:0] < 4'(LANES);
  assign lane = address_q[$clog2(LANES)-1:0];

  // Check a FILTER write against the bounds
  logic [8:0] new_rise;
  logic [8:0] new_gap;
  logic [8:0] new_offset;
  logic [8:0] new_rise_gap;
  logic [8:0] new_window;
  logic       filter_valid;

  assign new_rise = {2'd0, wdata_q[6:0]};
  assign new_gap = {3'd0, wdata_q[13:8]};
  assign new_offset = {1'b0, wdata_q[23:16]};
  assign new_rise_gap = new_rise + new_gap;
  assign new_window = new_rise_gap + new_rise;
  assign filter_valid = (new_rise >= 9'd2)
                      && (new_rise <= 9'd64)
                      && (new_window >= 9'(8 * LANES))
                      && (new_offset >= 9'(W_MAX + 4))
                      && (new_offset + 9'd1 >= new_rise + 9'(W_MAX))
                      && (new_offset + 9'd1 <= new_rise_gap);

  logic filter_write;
  logic fast_write;

  assign filter_write = write_q && (address_q == FILTER) && filter_valid;
  assign fast_write = write_q && (address_q == FAST);

  // Block settings
  logic [5:0] gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rise <= 7'd16;
      gap <= 6'd8;
      rise_gap <= 8'd24;
      window <= 8'd40;
      peak_offset <= 8'd20;
      trap_shift <= 3'd0;
    end else if (filter_write) begin
      rise <= wdata_q[6:0];
      gap <= wdata_q[13:8];
      rise_gap <= new_rise_gap[7:0];
      window <= new_window[7:0];
      peak_offset <= wdata_q[23:16];
      trap_shift <= wdata_q[26:24];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fast_length_m1 <= 3'd1;
    end else if (fast_write) begin
      fast_length_m1 <= wdata_q[2:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      baseline_shift <= 4'd4;
    end else if (write_q && (address_q == BASELINE)) begin
      baseline_shift <= wdata_q[3:0];
    end
  end

  // Start a fill together with the new settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
    end else begin
      fill_start <= filter_write | fast_write;
    end
  end

  // Lane settings. The rearm level threshold - hysteresis is kept instead
  // of the hysteresis, so that the trigger compares without a subtraction.
  logic [15:0] threshold_words [LANES];
  logic [17:0] rearm_words [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < LANES; i++) begin
        threshold_words[i] <= 16'h0100;
        rearm_words[i] <= 18'h000C0;
        lane_enable[i] <= 1'b0;
      end
    end else if (write_q && lane_word) begin
      if (address_q[7:4] == THRESHOLD[7:4]) begin
        threshold_words[lane] <= wdata_q[15:0];
        rearm_words[lane] <= {2'b00, wdata_q[15:0]} - {2'b00, wdata_q[31:16]};
      end
      if (address_q[7:4] == LANE_CTRL[7:4]) begin
        lane_enable[lane] <= wdata_q[0];
      end
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_lane_settings
    assign threshold[16*i +: 16] = threshold_words[i];
    assign rearm_level[18*i +: 18] = rearm_words[i];
  end

  // Read data, zero when no read
  logic [31:0] read_data;
  logic [15:0] hysteresis;

  assign hysteresis = threshold_words[lane] - rearm_words[lane][15:0];

  always_comb begin
    read_data = '0;
    case (address_q)
      FILTER: begin
        read_data = {5'd0, trap_shift, peak_offset, 2'd0, gap, 1'b0, rise};
      end
      FAST: begin
        read_data = {29'd0, fast_length_m1};
      end
      BASELINE: begin
        read_data = {28'd0, baseline_shift};
      end
      GROUP_INFO: begin
        read_data = 32'(LANES);
      end
      default: begin
        if (lane_word && (address_q[7:4] == THRESHOLD[7:4])) begin
          read_data = {hysteresis, threshold_words[lane]};
        end
        if (lane_word && (address_q[7:4] == LANE_CTRL[7:4])) begin
          read_data = {31'd0, lane_enable[lane]};
        end
        if (lane_word && (address_q[7:4] == BASELINE_VALUE[7:4])) begin
          read_data = 32'($signed(baseline_value[BASE_W*lane +: BASE_W]));
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_q ? read_data : '0;
    end
  end

endmodule
