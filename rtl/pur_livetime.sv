// Livetime counters

module pur_livetime
  import pur_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Lane activity
  input  logic [CHANNELS-1:0] lane_live,
  input  logic [CHANNELS-1:0] lane_trig,
  input  logic [CHANNELS-1:0] commit,

  // Live interval command and tag
  input  logic                interval,
  output logic [TAG_W-1:0]    tag,

  // Read port, answers two cycles after read
  input  logic                read,
  input  logic [7:0]          read_word,
  output logic [31:0]         rdata
);

  localparam int COUNTERS = 3 * CHANNELS + 1;

  logic [CHANNELS-1:0] live_q;
  logic [CHANNELS-1:0] trig_q;
  logic [COUNTERS-1:0] step;
  logic [31:0]         count [COUNTERS];
  logic [31:0]         snapshot [COUNTERS];
  logic                read_q;
  logic [7:0]          read_word_q;
  logic [31:0]         word_table [128];

  // Register the partition outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= '0;
      trig_q <= '0;
    end else begin
      live_q <= lane_live;
      trig_q <= lane_trig;
    end
  end

  // Order the counters as their words
  assign step = {1'b1, commit, trig_q, live_q};

  for (genvar c = 0; c < COUNTERS; c++) begin : gen_counter
    logic        count_clk;
    logic        snapshot_clk;
    logic [31:0] held;

    // Gate the trigger and accept counters, which rarely step
    if (c >= CHANNELS && c < 3 * CHANNELS) begin : gen_gated
      pur_clock_gate u_count_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (step[c] | interval),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
      );
    end else begin : gen_free
      assign count_clk = clk;
    end

    // Count, and restart with the cycle of an interval command
    pur_counter u_count (
      .clk     (count_clk),
      .rst_n   (rst_n),
      .restart (interval),
      .step    (step[c]),
      .count   (count[c])
    );

    // Copy the count at an interval command
    pur_clock_gate u_snapshot_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (interval),
      .scan_en   (scan_en),
      .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= count[c];
      end
    end

    assign snapshot[c] = held;
  end

  // Step the live-interval tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= '0;
    end else if (interval) begin
      tag <= tag + 1'b1;
    end
  end

  // Lay out the word map, rows of 16 words, snapshots from word 0x40
  always_comb begin
    for (int w = 0; w < 128; w++) begin
      word_table[w] = '0;
    end
    for (int c = 0; c < COUNTERS; c++) begin
      word_table[16 * (c / CHANNELS) + c % CHANNELS] = count[c];
      word_table[64 + 16 * (c / CHANNELS) + c % CHANNELS] = snapshot[c];
    end
  end

  // Read in two stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_word_q <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (read_q) begin
      rdata <= read_word_q[7] ? '0 : word_table[read_word_q[6:0]];
    end
  end

endmodule
