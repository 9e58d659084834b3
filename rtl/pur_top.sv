// Kalemie-PUR top level

module pur_top
  import pur_pkg::*;
(
  input  logic                         clk,
  input  logic                         aclk,
  input  logic                         rst_n,
  input  logic                         aresetn,

  // ADC bank
  input  logic [CHANNELS*SAMPLE_W-1:0] adc_data,
  input  logic                         adc_valid,

  // Event port
  output logic [31:0]                  evt_data,
  output logic                         evt_valid,
  input  logic                         evt_ready,

  // AXI4-Lite
  input  logic [AXI_AW-1:0]            s_axi_awaddr,
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  output logic [1:0]                   s_axi_bresp,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  input  logic [AXI_AW-1:0]            s_axi_araddr,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,

  // Test
  input  logic                         scan_en,
  input  logic                         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  localparam int TOP_CHAINS = SCAN_CHAINS - GROUPS * GROUP_CHAINS;

  // Resets, also read as data by the bridge and the partition reset registers
  /* verilator lint_off SYNCASYNCNET */
  logic                          core_rst_n;
  logic                          axi_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [GROUPS-1:0]             group_rst_q;
  logic [GROUPS-1:0]             group_rst_n;

  // Samples to the partitions
  logic [LANES*SAMPLE_W-1:0]     group_adc_data [GROUPS];
  logic [GROUPS-1:0]             group_adc_valid;

  // Lane outputs and vetoes
  logic [CHANNELS*TRAP_W-1:0]    lane_trap;
  logic [CHANNELS-1:0]           lane_trig;
  logic [CHANNELS-1:0]           lane_peak;
  logic [CHANNELS-1:0]           lane_accept;
  logic [CHANNELS-1:0]           lane_pileup;
  logic [CHANNELS-1:0]           lane_live;
  logic [CHANNELS-1:0]           lane_veto;

  // Partition windows
  logic [GROUPS-1:0]             cfg_sel;
  logic                          cfg_write;
  logic                          cfg_read;
  logic [CFG_AW-1:0]             cfg_addr;
  logic [31:0]                   cfg_wdata;
  logic [GROUPS*32-1:0]          cfg_rdata;

  // AXI domain to core domain
  logic                          req_toggle;
  logic                          req_write;
  logic [AXI_AW-3:0]             req_word;
  logic [31:0]                   req_wdata;
  logic                          ack_toggle;
  logic                          core_busy;
  logic                          core_reset;
  logic                          cmd_valid;
  logic                          resp_valid;
  logic [31:0]                   resp_rdata;

  // Counters and settings
  logic [TS_W-1:0]               timestamp;
  logic [TAG_W-1:0]              tag;
  logic                          interval;
  logic                          live_read;
  logic [7:0]                    live_word;
  logic [31:0]                   live_rdata;
  logic [2:0]                    coinc_w;
  logic [3:0]                    spectrum_shift;
  logic                          spectrum_read_clear;
  logic [CHANNELS-1:0]           commit;
  logic [GROUPS-1:0]             event_drop;
  logic [GROUPS-1:0]             spectrum_drop;
  logic                          event_sent;

  // Spectrum access
  logic                          sp_req;
  logic                          sp_write;
  logic [10:0]                   sp_bin;
  logic [31:0]                   sp_wdata;
  logic                          sp_done;
  logic [31:0]                   sp_rdata;

  // Synchronize both resets
  pur_reset_sync u_core_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .rst_n_in  (rst_n),
    .rst_n     (core_rst_n)
  );

  pur_reset_sync u_axi_reset (
    .clk       (aclk),
    .test_mode (test_mode),
    .rst_n_in  (aresetn),
    .rst_n     (axi_rst_n)
  );

  // Register the reset once for each partition, so that each register can
  // stand beside its partition. test_mode holds the pins inactive in scan
  // shift, where these registers shift too.
  always_ff @(posedge clk) begin
    group_rst_q <= {GROUPS{core_rst_n}};
  end

  assign group_rst_n = group_rst_q | {GROUPS{test_mode}};

  // Register the samples in the strip beside each partition
  pur_adc_input u_adc_input0 (
    .clk          (clk),
    .adc_data_in  (adc_data[0*LANES*SAMPLE_W +: LANES*SAMPLE_W]),
    .adc_valid_in (adc_valid),
    .adc_data     (group_adc_data[0]),
    .adc_valid    (group_adc_valid[0])
  );

  pur_adc_input u_adc_input1 (
    .clk          (clk),
    .adc_data_in  (adc_data[1*LANES*SAMPLE_W +: LANES*SAMPLE_W]),
    .adc_valid_in (adc_valid),
    .adc_data     (group_adc_data[1]),
    .adc_valid    (group_adc_valid[1])
  );

  pur_adc_input u_adc_input2 (
    .clk          (clk),
    .adc_data_in  (adc_data[2*LANES*SAMPLE_W +: LANES*SAMPLE_W]),
    .adc_valid_in (adc_valid),
    .adc_data     (group_adc_data[2]),
    .adc_valid    (group_adc_valid[2])
  );

  pur_adc_input u_adc_input3 (
    .clk          (clk),
    .adc_data_in  (adc_data[3*LANES*SAMPLE_W +: LANES*SAMPLE_W]),
    .adc_valid_in (adc_valid),
    .adc_data     (group_adc_data[3]),
    .adc_valid    (group_adc_valid[3])
  );

  // Place the partitions
  pur_group u_group0 (
    .clk         (clk),
    .rst_n       (group_rst_n[0]),
    .adc_data    (group_adc_data[0]),
    .adc_valid   (group_adc_valid[0]),
    .lane_trap   (lane_trap[0*LANES*TRAP_W +: LANES*TRAP_W]),
    .lane_trig   (lane_trig[0*LANES +: LANES]),
    .lane_peak   (lane_peak[0*LANES +: LANES]),
    .lane_accept (lane_accept[0*LANES +: LANES]),
    .lane_pileup (lane_pileup[0*LANES +: LANES]),
    .lane_live   (lane_live[0*LANES +: LANES]),
    .lane_veto   (lane_veto[0*LANES +: LANES]),
    .cfg_sel     (cfg_sel[0]),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[0*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[0*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out    (scan_out[0*GROUP_CHAINS +: GROUP_CHAINS])
  );

  pur_group u_group1 (
    .clk         (clk),
    .rst_n       (group_rst_n[1]),
    .adc_data    (group_adc_data[1]),
    .adc_valid   (group_adc_valid[1]),
    .lane_trap   (lane_trap[1*LANES*TRAP_W +: LANES*TRAP_W]),
    .lane_trig   (lane_trig[1*LANES +: LANES]),
    .lane_peak   (lane_peak[1*LANES +: LANES]),
    .lane_accept (lane_accept[1*LANES +: LANES]),
    .lane_pileup (lane_pileup[1*LANES +: LANES]),
    .lane_live   (lane_live[1*LANES +: LANES]),
    .lane_veto   (lane_veto[1*LANES +: LANES]),
    .cfg_sel     (cfg_sel[1]),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[1*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[1*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out    (scan_out[1*GROUP_CHAINS +: GROUP_CHAINS])
  );

  pur_group u_group2 (
    .clk         (clk),
    .rst_n       (group_rst_n[2]),
    .adc_data    (group_adc_data[2]),
    .adc_valid   (group_adc_valid[2]),
    .lane_trap   (lane_trap[2*LANES*TRAP_W +: LANES*TRAP_W]),
    .lane_trig   (lane_trig[2*LANES +: LANES]),
    .lane_peak   (lane_peak[2*LANES +: LANES]),
    .lane_accept (lane_accept[2*LANES +: LANES]),
    .lane_pileup (lane_pileup[2*LANES +: LANES]),
    .lane_live   (lane_live[2*LANES +: LANES]),
    .lane_veto   (lane_veto[2*LANES +: LANES]),
    .cfg_sel     (cfg_sel[2]),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[2*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[2*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out    (scan_out[2*GROUP_CHAINS +: GROUP_CHAINS])
  );

  pur_group u_group3 (
    .clk         (clk),
    .rst_n       (group_rst_n[3]),
    .adc_data    (group_adc_data[3]),
    .adc_valid   (group_adc_valid[3]),
    .lane_trap   (lane_trap[3*LANES*TRAP_W +: LANES*TRAP_W]),
    .lane_trig   (lane_trig[3*LANES +: LANES]),
    .lane_peak   (lane_peak[3*LANES +: LANES]),
    .lane_accept (lane_accept[3*LANES +: LANES]),
    .lane_pileup (lane_pileup[3*LANES +: LANES]),
    .lane_live   (lane_live[3*LANES +: LANES]),
    .lane_veto   (lane_veto[3*LANES +: LANES]),
    .cfg_sel     (cfg_sel[3]),
    .cfg_write   (cfg_write),
    .cfg_read    (cfg_read),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata[3*32 +: 32]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[3*GROUP_CHAINS +: GROUP_CHAINS]),
    .scan_out    (scan_out[3*GROUP_CHAINS +: GROUP_CHAINS])
  );

  // Pass the partition chains, leave the top chains to the flow
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // Count core cycles
  pur_timestamp u_timestamp (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .timestamp (timestamp)
  );

  // Sum neighbors and collect events
  pur_event_path u_event_path (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .lane_trap           (lane_trap),
    .lane_trig           (lane_trig),
    .lane_peak           (lane_peak),
    .lane_accept         (lane_accept),
    .lane_pileup         (lane_pileup),
    .lane_live           (lane_live),
    .lane_veto           (lane_veto),
    .sample_valid        (group_adc_valid[1]),
    .timestamp           (timestamp),
    .tag                 (tag),
    .coinc_w             (coinc_w),
    .spectrum_shift      (spectrum_shift),
    .spectrum_read_clear (spectrum_read_clear),
    .evt_data            (evt_data),
    .evt_valid           (evt_valid),
    .evt_ready           (evt_ready),
    .commit              (commit),
    .event_drop          (event_drop),
    .spectrum_drop       (spectrum_drop),
    .event_sent          (event_sent),
    .sp_req              (sp_req),
    .sp_write            (sp_write),
    .sp_bin              (sp_bin),
    .sp_wdata            (sp_wdata),
    .sp_done             (sp_done),
    .sp_rdata            (sp_rdata)
  );

  // Count live time, triggers and accepts
  pur_livetime u_livetime (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .lane_live (lane_live),
    .lane_trig (lane_trig),
    .commit    (commit),
    .interval  (interval),
    .tag       (tag),
    .read      (live_read),
    .read_word (live_word),
    .rdata     (live_rdata)
  );

  // Serve the AXI4-Lite port
  pur_axi_slave u_axi_slave (
    .aclk          (aclk),
    .rst_n         (axi_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_word      (req_word),
    .req_wdata     (req_wdata),
    .core_reset    (core_reset),
    .core_busy     (core_busy),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (resp_rdata)
  );

  // Bring accesses into the core domain
  pur_cfg_bridge u_cfg_bridge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .req_toggle (req_toggle),
    .ack_toggle (ack_toggle),
    .core_busy  (core_busy),
    .core_reset (core_reset),
    .cmd_valid  (cmd_valid),
    .resp_valid (resp_valid)
  );

  // Decode accesses and keep the top registers
  pur_top_regs u_top_regs (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .cmd_valid           (cmd_valid),
    .cmd_write           (req_write),
    .cmd_word            (req_word),
    .cmd_wdata           (req_wdata),
    .resp_valid          (resp_valid),
    .resp_rdata          (resp_rdata),
    .cfg_sel             (cfg_sel),
    .cfg_write           (cfg_write),
    .cfg_read            (cfg_read),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_rdata           (cfg_rdata),
    .live_read           (live_read),
    .live_word           (live_word),
    .live_rdata          (live_rdata),
    .interval            (interval),
    .tag                 (tag),
    .timestamp           (timestamp),
    .coinc_w             (coinc_w),
    .spectrum_shift      (spectrum_shift),
    .spectrum_read_clear (spectrum_read_clear),
    .event_drop          (event_drop),
    .spectrum_drop       (spectrum_drop),
    .event_sent          (event_sent),
    .sp_req              (sp_req),
    .sp_write            (sp_write),
    .sp_bin              (sp_bin),
    .sp_wdata            (sp_wdata),
    .sp_done             (sp_done),
    .sp_rdata            (sp_rdata)
  );

endmodule
