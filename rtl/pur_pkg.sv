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
  localparam int TOP_CLK_CHAINS = 12;
  localparam int TOP_ACLK_CHAINS = 1;
  localparam int SCAN_CHAINS = GROUPS * GROUP_CHAINS + TOP_CLK_CHAINS + TOP_ACLK_CHAINS;

  // Configuration window of a partition
  localparam int CFG_AW = 8;
  localparam int BLOCK_WORDS = 16;

  // Top level: reset synchronizer depth, AXI address width, ID register
  localparam int RESET_STAGES = 2;
  localparam int AXI_AW = 16;
  localparam logic [15:0] ID_CODE = 16'h5055;

  // Partition lane pipeline
  // Cycles from a sample at the partition's adc_data pins to the cycle in
  // which its results are in the partition output registers
  localparam int GROUP_LATENCY = 8;
  // Width of BASELINE_VALUE, the baseline without its fraction bits
  localparam int BASE_W = 21;
  // Trapezoid before baseline restoration, enough for k = 64 at full scale
  localparam int TRAP_SUM_W = 21;
  // Longest fast filter rise, in samples
  localparam int FAST_MAX = 8;

  // Event path: events per event buffer, spectrum bins
  localparam int BUFFER_EVENTS = 128;
  localparam int SPECTRUM_BINS = 2048;
  localparam int BIN_W = 11;

endpackage
