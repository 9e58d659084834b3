// Sample-to-trigger latency testbench

module pur_latency_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pur_model_pkg::*;
  import pur_tb_pkg::*;

  localparam real PERIOD = 6.666;
  localparam int TRAP_W = pur_pkg::TRAP_W;
  localparam int LANE_CTRL = 'h20;
  localparam int REST_LEVEL = 1000;
  localparam int STEP = 1000;
  localparam int QUIET_SAMPLES = 100;
  localparam int WAIT_CYCLES = 200;
  localparam int AXI_TIMEOUT = 100;

  // Clocks and resets
  logic clk = 0;
  logic aclk = 0;
  logic rst_n = 0;
  logic aresetn = 0;
  longint edge_count = 0;

  // Ports
  logic [223:0] adc_data = '0;
  logic adc_valid = 0;
  wire [31:0] evt_data;
  wire evt_valid;
  logic [15:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [28:0] scan_out;

  pur_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(1'b1),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(16'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(29'h0),
    .scan_out(scan_out)
  );

  // Partition outputs, read inside the design
  logic [LANES-1:0] trig [GROUPS];
  logic [TRAP_W*LANES-1:0] trap [GROUPS];
  assign trig[0] = dut.u_group0.lane_trig;
  assign trig[1] = dut.u_group1.lane_trig;
  assign trig[2] = dut.u_group2.lane_trig;
  assign trig[3] = dut.u_group3.lane_trig;
  assign trap[0] = dut.u_group0.lane_trap;
  assign trap[1] = dut.u_group1.lane_trap;
  assign trap[2] = dut.u_group2.lane_trap;
  assign trap[3] = dut.u_group3.lane_trap;

  // Generate clk, and aclk rising with every second clk edge
  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk = 1'b1;
      aclk = !aclk;
      #(PERIOD / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count = edge_count + 1;

  // Record the first trigger and trapezoid change of each lane after a step
  bit watching = 0;
  longint step_edge;
  longint trig_edge [CHANNELS];
  longint trap_edge [CHANNELS];
  logic [TRAP_W-1:0] trap_before [CHANNELS];

  function automatic logic lane_trig(int lane);
    return trig[lane / LANES][lane % LANES];
  endfunction

  function automatic logic [TRAP_W-1:0] lane_trap(int lane);
    return trap[lane / LANES][TRAP_W * (lane % LANES) +: TRAP_W];
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (trig_edge[lane] < 0 && lane_trig(lane) === 1'b1)
          trig_edge[lane] = edge_count;
        if (trap_edge[lane] < 0 && lane_trap(lane) !== trap_before[lane])
          trap_edge[lane] = edge_count;
      end
    end
  end

  // Sample levels of every lane
  int level [CHANNELS];

  function automatic logic [223:0] pack();
    logic [223:0] bus;
    for (int lane = 0; lane < CHANNELS; lane++)
      bus[14 * lane +: 14] = 14'(level[lane]);
    return bus;
  endfunction

  // Drive one sample over two cycles, returning the edge that captures it
  task automatic send_sample(output longint edge_number);
    @(negedge clk);
    adc_data = pack();
    adc_valid = 1'b1;
    edge_number = edge_count + 1;
    @(negedge clk);
    adc_valid = 1'b0;
  endtask

  task automatic send_quiet(int samples);
    longint unused;
    repeat (samples)
      send_sample(unused);
  endtask

  // Write one register and wait for its response
  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    int waited;
    @(posedge aclk);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= AXI_TIMEOUT)
      $error("write to %h never accepted", address);
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge aclk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      $error("write to %h answered %b", address, s_axi_bresp);
    @(posedge aclk);
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  // Step the chosen lanes in one sample and time every lane's response
  int failures = 0;

  task automatic measure(string name, bit chosen [CHANNELS]);
    longint start;
    int phase;
    for (int lane = 0; lane < CHANNELS; lane++) begin
      trig_edge[lane] = -1;
      trap_edge[lane] = -1;
      trap_before[lane] = lane_trap(lane);
      if (chosen[lane])
        level[lane] = level[lane] + STEP;
    end
    watching = 1;
    send_sample(step_edge);
    phase = int'(step_edge % 2);
    start = edge_count;
    while (edge_count - start < WAIT_CYCLES) begin
      longint unused;
      send_sample(unused);
    end
    watching = 0;
    for (int lane = 0; lane < CHANNELS; lane++) begin
      if (!chosen[lane]) begin
        if (trig_edge[lane] >= 0) begin
          $error("%s: lane %0d triggered without a step", name, lane);
          failures++;
        end
        continue;
      end
      if (trig_edge[lane] < 0 || trap_edge[lane] < 0) begin
        $display("LATENCY %s phase %0d lane %0d missing", name, phase, lane);
        $error("%s: lane %0d gave no trigger or no trapezoid change", name, lane);
        failures++;
        continue;
      end
      $display("LATENCY %s phase %0d lane %0d trig %0d trap %0d", name, phase, lane,
               trig_edge[lane] - step_edge, trap_edge[lane] - step_edge);
    end
    send_quiet(QUIET_SAMPLES);
  endtask

  initial begin
    bit chosen [CHANNELS];

    for (int lane = 0; lane < CHANNELS; lane++)
      level[lane] = REST_LEVEL;

    // Hold both resets for twice their minimum length
    repeat (32) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (16) @(posedge clk);

    // Enable every lane, the other settings at their reset values
    for (int lane = 0; lane < CHANNELS; lane++)
      write_register(16'(lane_addr(lane, LANE_CTRL)), 32'h1);
    $display("LATENCY configured at edge %0d", edge_count);

    // Let the lanes fill and settle
    send_quiet(QUIET_SAMPLES);

    // Step all lanes in one sample
    for (int lane = 0; lane < CHANNELS; lane++)
      chosen[lane] = 1;
    measure("all", chosen);

    // Step one lane at a time, at both sample phases
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1)
        @(negedge clk);
      for (int step_lane = 0; step_lane < CHANNELS; step_lane++) begin
        for (int lane = 0; lane < CHANNELS; lane++)
          chosen[lane] = lane == step_lane;
        measure("single", chosen);
      end
    end

    $display("LATENCY done, %0d failures, %0d cycles", failures, edge_count);
    $finish;
  end

endmodule
