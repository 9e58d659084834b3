// Kalemie-PUR top-level testbench

module pur_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pur_model_pkg::*;
  import pur_tb_pkg::*;

  localparam int TIME_RING = 4096;
  localparam int MAX_ERRORS = 40;

  // Clocks and resets
  real period_ns;
  real half_period;
  logic clk;
  logic aclk;
  bit aclk_phase;
  logic rst_n;
  logic aresetn;

  // Sample and event ports
  logic [223:0] adc_data;
  logic adc_valid;
  wire [31:0] evt_data;
  wire evt_valid;
  logic evt_ready;

  // AXI4-Lite
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready;

  // Drivers written by the bench class, copied to the pins at each falling clk edge
  logic [15:0] drv_s_axi_awaddr = 0;
  logic drv_s_axi_awvalid = 0;
  logic [31:0] drv_s_axi_wdata = 0;
  logic [3:0] drv_s_axi_wstrb = 0;
  logic drv_s_axi_wvalid = 0;
  logic drv_s_axi_bready = 0;
  logic [15:0] drv_s_axi_araddr = 0;
  logic drv_s_axi_arvalid = 0;
  logic drv_s_axi_rready = 0;
  always @(negedge clk) begin
    s_axi_awaddr = drv_s_axi_awaddr;
    s_axi_awvalid = drv_s_axi_awvalid;
    s_axi_wdata = drv_s_axi_wdata;
    s_axi_wstrb = drv_s_axi_wstrb;
    s_axi_wvalid = drv_s_axi_wvalid;
    s_axi_bready = drv_s_axi_bready;
    s_axi_araddr = drv_s_axi_araddr;
    s_axi_arvalid = drv_s_axi_arvalid;
    s_axi_rready = drv_s_axi_rready;
  end

  // Test controls
  logic scan_en;
  logic test_mode;
  logic [24:0] scan_in;
  wire [24:0] scan_out;

  pur_top dut (
    .clk(clk),
    .aclk(aclk),
    .rst_n(rst_n),
    .aresetn(aresetn),
    .adc_data(adc_data),
    .adc_valid(adc_valid),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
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
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  pur_axi_monitor u_axi_monitor (
    .aclk(aclk),
    .aresetn(aresetn),
    .rst_n(rst_n),
    .awaddr(s_axi_awaddr),
    .awvalid(s_axi_awvalid),
    .awready(s_axi_awready),
    .wdata(s_axi_wdata),
    .wstrb(s_axi_wstrb),
    .wvalid(s_axi_wvalid),
    .wready(s_axi_wready),
    .bresp(s_axi_bresp),
    .bvalid(s_axi_bvalid),
    .bready(s_axi_bready),
    .araddr(s_axi_araddr),
    .arvalid(s_axi_arvalid),
    .arready(s_axi_arready),
    .rdata(s_axi_rdata),
    .rresp(s_axi_rresp),
    .rvalid(s_axi_rvalid),
    .rready(s_axi_rready)
  );

  // Run state
  string test_name;
  int seed;
  int watchdog_cycles;
  pur_random rng;
  pur_random drive_rng;
  pur_model model;
  pur_stimulus stim;
  int errors;
  bit finished;

  // Clock edge bookkeeping
  longint edge_now;
  longint ts_zero;
  bit ts_valid;
  int core_low_edges;
  bit started;

  // Sample driver
  int stream_budget;
  int gap_percent;
  int double_percent;
  bit junk_idle;
  bit gap_once;
  bit sample_taken;
  real index_time[TIME_RING];
  int unsigned index_ts[TIME_RING];

  // Event monitor
  bit lossy;
  int ready_percent;
  bit ready_low;
  bit word_phase;
  logic [31:0] word0;
  longint word0_edge;
  bit have_last;
  int unsigned last_event_ts;
  int last_event_lane;
  int last_event_tag;
  int received;
  int received_group[GROUPS];
  int lost_group[GROUPS];
  bit hold_valid;
  bit hold_ready;
  logic [31:0] hold_data;
  longint measure_from;
  longint measure_to;
  int measured;

  // Interval bookkeeping
  longint interval_edge[$];

  // AXI cycle count and the clk edge of the last AW and W handshake
  int aclk_count;
  longint write_taken_edge;

  initial begin
    period_ns = 6.666;
    clk = 0;
    aclk = 0;
    aclk_phase = 0;
    rst_n = 0;
    aresetn = 0;
    adc_data = '0;
    adc_valid = 0;
    evt_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    aclk_count = 0;
    write_taken_edge = -1;
    test_name = "isolated";
    seed = 1;
    watchdog_cycles = 200000;
    errors = 0;
    finished = 0;
    edge_now = 0;
    ts_zero = 0;
    ts_valid = 0;
    core_low_edges = 0;
    started = 0;
    stream_budget = 0;
    gap_percent = 0;
    double_percent = 0;
    junk_idle = 0;
    gap_once = 0;
    sample_taken = 0;
    lossy = 0;
    ready_percent = 100;
    ready_low = 0;
    word_phase = 0;
    word0 = 0;
    word0_edge = 0;
    have_last = 0;
    last_event_ts = 0;
    last_event_lane = 0;
    last_event_tag = 0;
    received = 0;
    hold_valid = 0;
    hold_ready = 0;
    hold_data = 0;
    measure_from = -1;
    measure_to = -1;
    measured = 0;
    for (int group = 0; group < GROUPS; group++) begin
      received_group[group] = 0;
      lost_group[group] = 0;
    end
    for (int i = 0; i < TIME_RING; i++) begin
      index_time[i] = 0.0;
      index_ts[i] = 0;
    end
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    half_period = period_ns / 2.0;
    rng = new(word_t'(seed));
    drive_rng = new(word_t'(seed) + 32'h1234);
    model = new();
    stim = new();
  end

  // Clocks, aclk rising with every second clk edge
  initial begin
    #(1.0);
    forever begin
      #(half_period);
      clk = 1'b1;
      if (!aclk_phase)
        aclk = 1'b1;
      #(half_period);
      clk = 1'b0;
      if (aclk_phase)
        aclk = 1'b0;
      aclk_phase = !aclk_phase;
    end
  end

  // Watchdog
  initial begin
    #(2.0);
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    #(period_ns * watchdog_cycles);
    fail("watchdog expired");
    finish_run();
  end

  function void fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
    if (errors >= MAX_ERRORS)
      finish_run();
  endfunction

  function void finish_run();
    int total;
    if (finished)
      return;
    finished = 1;
    total = errors + u_axi_monitor.errors;
    $display("RUN %s seed %0d: %0d cycles, %0d events, %0d errors", test_name, seed, edge_now, received, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [223:0] pack(int x[CHANNELS]);
    logic [223:0] bus;
    for (int lane = 0; lane < CHANNELS; lane++)
      bus[14 * lane +: 14] = 14'(x[lane]);
    return bus;
  endfunction

  always @(posedge aclk)
    aclk_count = aclk_count + 1;

  // Bookkeeping, checks, event monitor and sample driver, in this order at every clk edge
  always @(posedge clk) begin
    edge_now = edge_now + 1;
    if (rst_n === 1'b1) begin
      if (!ts_valid) begin
        ts_valid = 1;
        ts_zero = edge_now;
        word_phase = 0;
        have_last = 0;
        hold_valid = 0;
      end
      core_low_edges = 0;
    end else begin
      ts_valid = 0;
      core_low_edges++;
      if (core_low_edges >= 5)
        started = 1;
    end
    // Edge of the AW and W handshake, at an aclk edge
    if (!aclk_phase && s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1)
      write_taken_edge = edge_now;
    if (started && !finished) begin
      check_outputs();
      if (ts_valid)
        monitor_events();
    end
    drive_samples();
    if (ready_low)
      evt_ready <= 1'b0;
    else
      evt_ready <= drive_rng.chance(ready_percent);
  end

  function void check_outputs();
    if (core_low_edges >= 5 && evt_valid !== 1'b0)
      fail("evt_valid not low during core reset");
    if (core_low_edges == 0 && $isunknown(evt_valid))
      fail("evt_valid unknown after reset");
    if (ts_valid && edge_now - ts_zero < L_MAX && evt_valid === 1'b1)
      fail("event sent within L_MAX cycles of a core reset");
  endfunction

  function void monitor_events();
    if (hold_valid && !hold_ready) begin
      if (evt_valid !== 1'b1)
        fail("evt_valid fell before the word was taken");
      else if (evt_data !== hold_data)
        fail("evt_data changed while evt_ready was low");
    end
    hold_valid = (evt_valid === 1'b1);
    hold_ready = (evt_ready === 1'b1);
    hold_data = evt_data;
    if (evt_valid === 1'b1 && evt_ready === 1'b1) begin
      if ($isunknown(evt_data))
        fail("unknown evt_data");
      if (!word_phase) begin
        word0 = evt_data;
        word0_edge = edge_now;
        word_phase = 1;
      end else begin
        word_phase = 0;
        take_event(word0, evt_data, word0_edge);
      end
    end
  endfunction

  function void take_event(logic [31:0] first, logic [31:0] second, longint sent_edge);
    event_t got;
    event_t want;
    int found;
    longint age;
    got.ts = first;
    got.lane = int'(second[31:28]);
    got.tag = int'(second[27:22]);
    got.sum = sum_of_word(second);
    received++;
    received_group[got.lane / LANES]++;
    if (measure_from >= 0 && sent_edge >= measure_from && sent_edge < measure_to)
      measured++;

    // Order and age
    age = (sent_edge - ts_zero) - longint'(got.ts);
    if (age < L_MAX)
      fail($sformatf("event sent %0d cycles after its timestamp: %s", age, event_text(got)));
    if (have_last) begin
      if (int'(got.ts - last_event_ts) < 0)
        fail($sformatf("timestamp decreased: %0d after %0d", got.ts, last_event_ts));
      else if (got.ts == last_event_ts && got.lane <= last_event_lane)
        fail($sformatf("equal timestamps %0d out of lane order: %0d after %0d", got.ts, got.lane, last_event_lane));
    end
    have_last = 1;
    last_event_ts = got.ts;
    last_event_lane = got.lane;
    last_event_tag = got.tag;

    // Against the model
    if (model.events.size() == 0) begin
      fail($sformatf("unexpected event %s", event_text(got)));
      return;
    end
    found = -1;
    if (lossy) begin
      for (int i = 0; i < model.events.size() && found < 0; i++)
        if (same_event(model.events[i], got))
          found = i;
    end else if (same_event(model.events[0], got)) begin
      found = 0;
    end
    if (found < 0) begin
      want = model.events[0];
      fail($sformatf("event %s, model %s", event_text(got), event_text(want)));
      void'(model.events.pop_front());
      return;
    end
    for (int i = 0; i < found; i++) begin
      want = model.events.pop_front();
      lost_group[want.lane / LANES]++;
    end
    void'(model.events.pop_front());
  endfunction

  function void drive_samples();
    int x[CHANNELS];
    int unsigned ts;
    bit taken;
    taken = 0;
    if (stream_budget > 0 && ts_valid && !sample_taken) begin
      if (gap_once) begin
        gap_once = 0;
      end else if (gap_percent == 0 || !drive_rng.chance(gap_percent)) begin
        ts = word_t'(edge_now + 1 - ts_zero);
        index_time[stim.index % TIME_RING] = $realtime + period_ns;
        index_ts[stim.index % TIME_RING] = ts;
        stim.next(x);
        model.sample(ts, x);
        adc_data <= pack(x);
        adc_valid <= 1'b1;
        stream_budget--;
        taken = 1;
      end
    end
    if (!taken) begin
      if (sample_taken && double_percent > 0 && drive_rng.chance(double_percent)) begin
        adc_valid <= 1'b1;
        adc_data <= {7{drive_rng.next()}};
      end else begin
        adc_valid <= 1'b0;
        if (junk_idle)
          adc_data <= {7{drive_rng.next()}};
      end
    end
    sample_taken = taken;
  endfunction

  // Stimulus, register access and runs
  class pur_bench;

    localparam int AXI_TIMEOUT = 4000;

    int bready_delay;
    int rready_delay;
    int write_accepted_at;
    int read_accepted_at;
    int write_answered_at;
    int read_answered_at;
    int write_latency;
    int read_latency;
    int normal_write_latency;
    int normal_read_latency;

    function new();
      bready_delay = 0;
      rready_delay = 0;
      write_accepted_at = -1;
      read_accepted_at = -1;
      write_answered_at = -1;
      read_answered_at = -1;
      write_latency = 0;
      read_latency = 0;
      normal_write_latency = 1000;
      normal_read_latency = 1000;
      last_core_reset_edge = -100000;
      spectrum_delay = 0;
      ts_zero_before = 0;
    endfunction

    // AXI4-Lite master
    task automatic offer_data(input logic [31:0] data, input logic [3:0] strb);
      drv_s_axi_wdata <= data;
      drv_s_axi_wstrb <= strb;
      drv_s_axi_wvalid <= 1'b1;
    endtask

    task automatic drop_request(input bit write);
      if (write) begin
        drv_s_axi_awvalid <= 1'b0;
        drv_s_axi_wvalid <= 1'b0;
      end else begin
        drv_s_axi_arvalid <= 1'b0;
      end
    endtask

    task automatic set_response_ready(input bit write, input bit level);
      if (write)
        drv_s_axi_bready <= level;
      else
        drv_s_axi_rready <= level;
    endtask

    // One write or read. A write offers its data data_delay cycles after its address.
    task automatic axi_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                              input int data_delay, output logic [31:0] rdata, output logic [1:0] resp, output bit done);
      string what;
      int waited;
      int held;
      int ready_delay;
      bit taken;
      bit valid;
      bit ready;
      real accepted_time;
      int latency;
      what = write ? "write to" : "read of";
      done = 0;
      resp = 2'b11;
      rdata = 0;
      waited = 0;
      @(posedge aclk);
      if (write) begin
        drv_s_axi_awaddr <= addr;
        drv_s_axi_awvalid <= 1'b1;
        if (data_delay == 0)
          offer_data(wdata, strb);
      end else begin
        drv_s_axi_araddr <= addr;
        drv_s_axi_arvalid <= 1'b1;
      end
      forever begin
        @(posedge aclk);
        if (aresetn !== 1'b1) begin
          drop_request(write);
          return;
        end
        if (write)
          taken = s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1;
        else
          taken = s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1;
        if (taken)
          break;
        waited++;
        if (write && waited == data_delay)
          offer_data(wdata, strb);
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("%s %h never accepted", what, addr));
          drop_request(write);
          return;
        end
      end
      accepted_time = $realtime;
      if (write)
        write_accepted_at = aclk_count;
      else
        read_accepted_at = aclk_count;
      drop_request(write);

      // Response, with ready held off for a number of cycles once valid is seen
      waited = 0;
      held = 0;
      ready_delay = write ? bready_delay : rready_delay;
      if (ready_delay == 0)
        set_response_ready(write, 1'b1);
      forever begin
        @(posedge aclk);
        if (aresetn !== 1'b1) begin
          set_response_ready(write, 1'b0);
          return;
        end
        valid = write ? s_axi_bvalid === 1'b1 : s_axi_rvalid === 1'b1;
        ready = write ? s_axi_bready === 1'b1 : s_axi_rready === 1'b1;
        if (ready && valid)
          break;
        if (valid) begin
          held++;
          if (held >= ready_delay)
            set_response_ready(write, 1'b1);
        end
        waited++;
        if (waited > AXI_TIMEOUT) begin
          fail($sformatf("%s %h never answered", what, addr));
          set_response_ready(write, 1'b0);
          return;
        end
      end
      latency = $rtoi(($realtime - accepted_time) / (2.0 * period_ns) + 0.5);
      if (write) begin
        resp = s_axi_bresp;
        write_answered_at = aclk_count;
        write_latency = latency;
      end else begin
        rdata = s_axi_rdata;
        resp = s_axi_rresp;
        read_answered_at = aclk_count;
        read_latency = latency;
      end
      set_response_ready(write, 1'b0);
      done = 1;
    endtask

    task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input int data_delay, output logic [1:0] resp, output bit done);
      logic [31:0] ignored;
      axi_access(1'b1, addr, data, strb, data_delay, ignored, resp, done);
    endtask

    task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit done);
      axi_access(1'b0, addr, '0, '0, 0, data, resp, done);
    endtask

    // Clock and reset helpers
    task automatic clk_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_edge(longint target);
      while (edge_now < target)
        @(posedge clk);
    endtask

    task automatic core_reset(int cycles);
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (cycles) @(posedge clk);
      rst_n <= 1'b1;
    endtask

    task automatic axi_reset(int cycles);
      @(posedge aclk);
      aresetn <= 1'b0;
      repeat (cycles) @(posedge aclk);
      aresetn <= 1'b1;
    endtask

    // Start a fresh model after a core reset
    task automatic fresh_model();
      pur_model next;
      next = new();
      next.bin_value = model.bin_value;
      model = next;
      stim.clear_plan();
    endtask

    // Register access through the model
    task automatic reg_write(int unsigned addr, int unsigned data, int unsigned strb = 32'hF);
      logic [1:0] resp;
      bit done;
      bit slverr;
      longint act;
      write_taken_edge = -1;
      axi_write(addr[15:0], data, strb[3:0], 0, resp, done);

      // Give the model the edge at which an INTERVAL write acts
      act = -1;
      if ((addr & 32'hFFFC) == 32'h00C && done) begin
        if (write_taken_edge < ts_zero)
          fail($sformatf("write %h: no AW and W handshake seen", addr));
        else
          act = write_taken_edge + WRITE_LATENCY - ts_zero;
      end
      void'(model.write(addr, data, strb, slverr, act));
      if (done && !slverr && write_latency < normal_write_latency)
        normal_write_latency = write_latency;
      if (!done)
        fail($sformatf("write %h not done", addr));
      else if (resp !== (slverr ? 2'b10 : 2'b00))
        fail($sformatf("write %h strobe %h: response %b", addr, strb, resp));
    endtask

    task automatic reg_read(int unsigned addr, output int unsigned data);
      logic [31:0] value;
      logic [1:0] resp;
      bit done;
      axi_read(addr[15:0], value, resp, done);
      data = value;
      if (done && resp === 2'b00 && read_latency < normal_read_latency)
        normal_read_latency = read_latency;
      // Bins never written hold whatever the memory powered up with
      if (done && $isunknown(value) && !(addr >= 32'h8000 && addr < 32'hA000))
        fail($sformatf("read %h: unknown data %h", addr, value));
      if (!done)
        fail($sformatf("read %h not done", addr));
      else if (resp !== 2'b00)
        fail($sformatf("read %h: response %b", addr, resp));
    endtask

    task automatic reg_check(int unsigned addr, string what);
      int unsigned data;
      expect_t want;
      reg_read(addr, data);
      want = model.read(addr);
      if (want.known && data != want.value)
        fail($sformatf("%s at %h: read %h, expected %h", what, addr, data, want.value));
    endtask

    task automatic reg_expect(int unsigned addr, int unsigned want, string what);
      int unsigned data;
      reg_read(addr, data);
      if (data != want)
        fail($sformatf("%s at %h: read %h, expected %h", what, addr, data, want));
    endtask

    // Sample stream
    task automatic stream(int samples);
      stream_budget = samples;
      wait (stream_budget == 0);
      clk_cycles(2);
    endtask

    task automatic wait_index(int index);
      while (stim.index <= index)
        @(posedge clk);
    endtask

    // Settings of a segment, FILTER last so that its fill is the one that counts
    task automatic configure(pur_segment seg);
      int group;
      group = seg.filter_group;
      if (model.fast_word != seg.fast)
        reg_write(group_addr(group, 1), seg.fast);
      if (model.baseline_word != seg.baseline)
        reg_write(group_addr(group, 2), seg.baseline);
      if (word_t'(model.coinc) != seg.coinc)
        reg_write(32'h004, seg.coinc);
      if (model.spectrum_word != seg.spectrum)
        reg_write(32'h008, seg.spectrum);
      for (int lane = 0; lane < CHANNELS; lane++) begin
        if (model.threshold_word[lane] != seg.threshold[lane])
          reg_write(lane_addr(lane, 32'h10), seg.threshold[lane]);
        if (model.enable[lane] != seg.enable[lane])
          reg_write(lane_addr(lane, 32'h20), word_t'(seg.enable[lane]));
      end
      reg_write(group_addr(group, 0), seg.filter);
      if (model.filter_word != seg.filter || model.n != 0)
        fail($sformatf("segment %s: FILTER %h not taken", seg.name, seg.filter));
      clk_cycles(16);
    endtask

    task automatic interval_write();
      reg_write(32'h00C, 0);
      interval_edge.push_back(edge_now);
    endtask

    task automatic run_segment(pur_segment seg);
      int start;
      $display("PROGRESS %0t: segment %s, FILTER %h, W %0d, %0d samples", $time, seg.name, seg.filter, seg.coinc, seg.samples);
      configure(seg);
      start = stim.index;
      stream_budget = seg.samples;
      foreach (seg.interval_at[i]) begin
        wait_index(start + seg.interval_at[i]);
        interval_write();
      end
      wait (stream_budget == 0);
      clk_cycles(2);
    endtask

    // Bins that a plan will increment, found by running the model alone
    function automatic void predict_bins(pur_segment segs[$], ref int bin_list[$]);
      pur_model alone;
      pur_stimulus copy;
      int x[CHANNELS];
      bit slverr;
      alone = new();
      alone.report_unknown = 0;
      copy = stim.copy();
      for (int lane = 0; lane < CHANNELS; lane++) begin
        alone.threshold_word[lane] = model.threshold_word[lane];
        alone.enable[lane] = model.enable[lane];
      end
      foreach (segs[s]) begin
        void'(alone.write(group_addr(0, 1), segs[s].fast, 4'hF, slverr));
        void'(alone.write(group_addr(0, 2), segs[s].baseline, 4'hF, slverr));
        void'(alone.write(32'h004, segs[s].coinc, 4'hF, slverr));
        void'(alone.write(32'h008, segs[s].spectrum, 4'hF, slverr));
        for (int lane = 0; lane < CHANNELS; lane++) begin
          void'(alone.write(lane_addr(lane, 32'h10), segs[s].threshold[lane], 4'hF, slverr));
          void'(alone.write(lane_addr(lane, 32'h20), word_t'(segs[s].enable[lane]), 4'hF, slverr));
        end
        void'(alone.write(group_addr(0, 0), segs[s].filter, 4'hF, slverr));
        for (int i = 0; i < segs[s].samples; i++) begin
          copy.next(x);
          alone.sample(0, x);
        end
      end
      bin_list.delete();
      foreach (alone.bin_value[bin])
        bin_list.push_back(bin);
      $display("PROGRESS %0t: plan of %0d segments gives %0d events in %0d bins, %0d clipped samples", $time, segs.size(), alone.commits, bin_list.size(), copy.clipped);
      if (copy.clipped != 0)
        $display("ERROR plan clips the ADC range");
    endfunction

    // Clear the bins that a plan uses and watch a few others
    task automatic prepare_spectrum(pur_segment segs[$], int watch);
      int bin_list[$];
      int bin;
      int unsigned value;
      predict_bins(segs, bin_list);
      if (model.spectrum_word[8])
        reg_write(32'h008, model.spectrum_word & 32'hF);
      foreach (bin_list[i])
        reg_write(32'h8000 + 4 * word_t'(bin_list[i]), 0);
      for (int i = 0; i < watch; i++) begin
        bin = rng.range(0, BINS - 1);
        if (!model.bin_value.exists(bin)) begin
          reg_read(32'h8000 + 4 * word_t'(bin), value);
          model.bin_value[bin] = value;
        end
      end
    endtask

    task automatic run_plan(pur_segment segs[$], int watch);
      prepare_spectrum(segs, watch);
      foreach (segs[s])
        run_segment(segs[s]);
    endtask

    // Wait for every predicted event, then compare counters and bins
    task automatic drain_events(int limit);
      longint deadline;
      event_t lost;
      deadline = edge_now + limit;
      while (model.events.size() != 0 && edge_now < deadline)
        @(posedge clk);
      clk_cycles(64);
      if (lossy) begin
        while (model.events.size() != 0) begin
          lost = model.events.pop_front();
          lost_group[lost.lane / LANES]++;
        end
      end else if (model.events.size() != 0) begin
        fail($sformatf("%0d events missing, first %s", model.events.size(), event_text(model.events[0])));
        model.events.delete();
      end
    endtask

    task automatic check_spectrum();
      int unsigned ctrl;
      $display("PROGRESS %0t: checking %0d bins", $time, model.bin_value.size());
      if (model.spectrum_word[8])
        reg_write(32'h008, model.spectrum_word & 32'hF);
      foreach (model.bin_value[bin])
        reg_check(32'h8000 + 4 * word_t'(bin), $sformatf("bin %0d", bin));
      if (model.unknown_increments != 0)
        fail($sformatf("plan incremented %0d bins that were not cleared", model.unknown_increments));
    endtask

    task automatic check_drops();
      for (int group = 0; group < GROUPS; group++) begin
        reg_expect(32'h020 + 4 * word_t'(group), word_t'(lost_group[group]), $sformatf("EVENT_DROPS[%0d]", group));
        reg_expect(32'h030 + 4 * word_t'(group), 0, $sformatf("SPECTRUM_DROPS[%0d]", group));
      end
    endtask

    task automatic check_baselines();
      for (int lane = 0; lane < CHANNELS; lane++)
        reg_check(lane_addr(lane, 32'h30), $sformatf("BASELINE_VALUE lane %0d", lane));
    endtask

    task automatic finish_checks(int drain);
      stream_budget = 0;
      drain_events(drain);
      check_baselines();
      check_spectrum();
      check_drops();
      reg_expect(32'h014, word_t'(received), "EVENT_COUNT");
    endtask

    // Start of every run: both resets at their minimum length, from whatever state the simulator chose
    task automatic start_up();
      rst_n = 1'b0;
      aresetn = 1'b0;
      clk_cycles(2);
      fork
        core_reset(16);
        axi_reset(8);
      join
      clk_cycles(16);
      ready_percent = 100;
    endtask


    `include "pur_tb_tests.svh"

    task automatic run();
      $display("PROGRESS: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
      start_up();
      case (test_name)
        "isolated": test_isolated();
        "shared": test_shared();
        "pileup": test_pileup();
        "order": test_order();
        "counters": test_counters();
        "spectrum": test_spectrum();
        "registers": test_registers();
        "resets": test_resets();
        "workload": test_workload();
        "filters": test_filters();
        "interval": test_interval();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      $display("FIGURE cycles %0d", edge_now);
      finish_run();
    endtask

  endclass

  pur_bench bench;

  initial begin
    #(3.0);
    bench = new();
    bench.run();
  end

endmodule
