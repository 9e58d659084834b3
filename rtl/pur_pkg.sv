// Kalemie-PUR package

package pur_pkg;

  // Sizing
  localparam int LANES = 4;
  localparam int GROUPS = 4;
  localparam int CHANNELS = GROUPS * LANES;

  // Data widths
  localparam int SAMPLE_W = 14;
  localparam int TRAP_W = 20;
  localparam int SUM_W = 22;
  localparam int TS_W = 32;
  localparam int TAG_W = 6;

  // Coincidence window limit, in samples
  localparam int W_MAX = 4;

  // Oldest-head age before the merge may send it, in core cycles
  localparam int L_MAX = 512;

  // Veto loop, partition output register to inspector veto register, in core cycles
  localparam int VETO_LOOP = 5;

  // Top ADC input register stages, ADC pins to partition pins
  localparam int ADC_STAGES = 1;

  // Scan chains
  localparam int GROUP_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 8;
  localparam int TOP_ACLK_CHAINS = 1;
  localparam int SCAN_CHAINS = GROUPS * GROUP_CHAINS + TOP_CLK_CHAINS + TOP_ACLK_CHAINS;

  // Configuration window of a partition
  localparam int CFG_AW = 8;
  localparam int BLOCK_WORDS = 16;

endpackage
