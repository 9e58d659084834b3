// Reset from unknown state testbench

`timescale 1ns/1ps

module pur_reset_tb;

  localparam real PERIOD = 6.666;
  localparam logic [13:0] SAMPLE = 14'd1000;

  // Minimum reset lengths, and the latest action of a reset after its port
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int RESET_ACTS = 4;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  logic adc_valid = 1'b0;
  logic evt_ready = 1'b1;

  int cycle = 0;
  int axi_cycle = 0;
  int core_reset_cycles;
  int axi_reset_cycles;
  int run_cycles;

`ifdef LEVEL_TOP
  localparam int LANES = 16;

  wire [31:0] evt_data;
  wire        evt_valid;
  wire        s_axi_awready;
  wire        s_axi_wready;
  wire [1:0]  s_axi_bresp;
  wire        s_axi_bvalid;
  wire        s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0]  s_axi_rresp;
  wire        s_axi_rvalid;
  wire [28:0] scan_out;

  pur_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (rst_n),
    .aresetn       (aresetn),
    .adc_data      ({LANES{SAMPLE}}),
    .adc_valid     (adc_valid),
    .evt_data      (evt_data),
    .evt_valid     (evt_valid),
    .evt_ready     (evt_ready),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );
`else
  localparam int LANES = 4;

  wire [20*LANES-1:0] lane_trap;
  wire [LANES-1:0]    lane_trig;
  wire [LANES-1:0]    lane_peak;
  wire [LANES-1:0]    lane_accept;
  wire [LANES-1:0]    lane_pileup;
  wire [LANES-1:0]    lane_live;
  wire [31:0]         cfg_rdata;
  wire [3:0]          scan_out;

  pur_group dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .adc_data    ({LANES{SAMPLE}}),
    .adc_valid   (adc_valid),
    .lane_trap   (lane_trap),
    .lane_trig   (lane_trig),
    .lane_peak   (lane_peak),
    .lane_accept (lane_accept),
    .lane_pileup (lane_pileup),
    .lane_live   (lane_live),
    .lane_veto   ('0),
    .cfg_sel     (1'b0),
    .cfg_write   (1'b0),
    .cfg_read    (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );
`endif

  // Clocks: aclk toggles at every rising edge of clk, in the same step
  always begin
    #(PERIOD / 2);
    clk = 1'b1;
    aclk = ~aclk;
    #(PERIOD / 2);
    clk = 1'b0;
  end

  // Count the rising edges of each clock
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge aclk) begin
    axi_cycle <= axi_cycle + 1;
  end

  // Offer a sample in every second cycle
  always @(negedge clk) begin
    adc_valid <= ~adc_valid;
  end

  // First and last unknown cycle of each watched output, by slot
  localparam int SLOTS = 32;

  int    first_x [SLOTS];
  int    last_x [SLOTS];
  int    x_count [SLOTS];
  string slot_name [SLOTS];
  int    slot_bit [SLOTS];
  bit    slot_control [SLOTS];

  initial begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_x[slot] = -1;
      x_count[slot] = 0;
    end
  end

  // Control outputs take a slot for each bit, data outputs one for the word
  function automatic void watch(int slot, string name, logic [127:0] value, int width, bit control);
    for (int index = 0; index < (control ? width : 1); index++) begin
      if (control ? $isunknown(value[index]) : $isunknown(value)) begin
        if (first_x[slot + index] < 0) begin
          first_x[slot + index] = cycle;
          slot_name[slot + index] = name;
          slot_bit[slot + index] = (control && width > 1) ? index : -1;
          slot_control[slot + index] = control;
        end
        x_count[slot + index]++;
        last_x[slot + index] = cycle;
      end
    end
  endfunction

  // Sample the outputs in the middle of each cycle once the reset has acted
  always @(negedge clk) begin
    if (cycle > RESET_ACTS) begin
`ifdef LEVEL_TOP
      watch(0, "evt_valid", evt_valid, 1, 1);
      watch(1, "evt_data", evt_data, 32, 0);
`else
      watch(0, "lane_trig", lane_trig, LANES, 1);
      watch(4, "lane_peak", lane_peak, LANES, 1);
      watch(8, "lane_accept", lane_accept, LANES, 1);
      watch(12, "lane_pileup", lane_pileup, LANES, 1);
      watch(16, "lane_live", lane_live, LANES, 1);
      watch(20, "lane_trap", lane_trap, 20 * LANES, 0);
      watch(21, "cfg_rdata", cfg_rdata, 32, 0);
`endif
    end
`ifdef LEVEL_TOP
    if (axi_cycle > RESET_ACTS) begin
      watch(2, "s_axi_awready", s_axi_awready, 1, 1);
      watch(3, "s_axi_wready", s_axi_wready, 1, 1);
      watch(4, "s_axi_bvalid", s_axi_bvalid, 1, 1);
      watch(5, "s_axi_bresp", s_axi_bresp, 2, 1);
      watch(7, "s_axi_arready", s_axi_arready, 1, 1);
      watch(8, "s_axi_rvalid", s_axi_rvalid, 1, 1);
      watch(9, "s_axi_rresp", s_axi_rresp, 2, 1);
      watch(11, "s_axi_rdata", s_axi_rdata, 32, 0);
    end
`endif
  end

  initial begin
    int release_cycle;
    int checked;
    int failures;
    string name;

    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
      core_reset_cycles = CORE_RESET_CYCLES;
    end
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) begin
      axi_reset_cycles = AXI_RESET_CYCLES;
    end
    if (!$value$plusargs("cycles=%d", run_cycles)) begin
      run_cycles = 400;
    end
    if ($test$plusargs("evt_ready_low")) begin
      evt_ready = 1'b0;
    end
    $display("reset: rst_n low for %0d clk cycles, aresetn low for %0d aclk cycles, %0d cycles after release, evt_ready %b",
             core_reset_cycles, axi_reset_cycles, run_cycles, evt_ready);

    // Release each reset in the middle of a cycle after its minimum length
    fork
      begin
        repeat (core_reset_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("reset: rst_n released after clk edge %0d", cycle);
      end
      begin
        repeat (axi_reset_cycles) @(posedge aclk);
        @(negedge clk);
        aresetn = 1'b1;
        $display("reset: aresetn released after aclk edge %0d", axi_cycle);
      end
    join
    release_cycle = cycle;

    for (int step = 0; step < run_cycles; step++) begin
      @(posedge clk);
      if ((step + 1) % 100 == 0) begin
        $display("reset: %0d cycles after release", step + 1);
      end
    end
    @(negedge clk);
    #(PERIOD / 4);

    // Report every unknown output from its first cycle
    checked = cycle;
    failures = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (first_x[slot] >= 0 && !slot_control[slot]) begin
        $display("reset: data output %s unknown in %0d cycles, from cycle %0d to %0d (not a failure)",
                 slot_name[slot], x_count[slot], first_x[slot], last_x[slot]);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (first_x[slot] >= 0 && slot_control[slot]) begin
        name = slot_name[slot];
        if (slot_bit[slot] >= 0) begin
          name = $sformatf("%s[%0d]", slot_name[slot], slot_bit[slot]);
        end
        $display("reset: FAIL %s is X or Z from cycle %0d, in %0d cycles, last at cycle %0d",
                 name, first_x[slot], x_count[slot], last_x[slot]);
        failures++;
      end
    end
    if (failures > 0) begin
      $display("reset: FAIL %0d control output bits unknown after the reset acted (cycles %0d to %0d, release at %0d)",
               failures, RESET_ACTS + 1, checked, release_cycle);
      $error("control outputs unknown after reset");
    end else begin
      $display("reset: PASS no control output unknown from cycle %0d to %0d (release at %0d)",
               RESET_ACTS + 1, checked, release_cycle);
    end
    $finish;
  end

endmodule
