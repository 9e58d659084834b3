// AXI4-Lite protocol checks of the testbench

module pur_axi_monitor (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        rst_n,
  input  logic [15:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [15:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready
);

  timeunit 1ns;
  timeprecision 1ps;

  int errors;
  int cycle;
  int core_low;
  int core_high;
  int axi_low;
  int axi_high;
  bit started;
  bit hold_bvalid;
  bit hold_bready;
  logic [1:0] hold_bresp;
  bit hold_rvalid;
  bit hold_rready;
  logic [1:0] hold_rresp;
  logic [31:0] hold_rdata;

  initial begin
    errors = 0;
    cycle = 0;
    core_low = 0;
    core_high = 0;
    axi_low = 0;
    axi_high = 0;
    started = 0;
    hold_bvalid = 0;
    hold_bready = 0;
    hold_bresp = 0;
    hold_rvalid = 0;
    hold_rready = 0;
    hold_rresp = 0;
    hold_rdata = 0;
  end

  function void fail(string text);
    errors++;
    $display("ERROR %0t axi: %s", $time, text);
  endfunction

  // Check the slave at every aclk edge
  always @(posedge aclk) begin
    cycle = cycle + 1;
    core_low = (rst_n === 1'b0) ? core_low + 1 : 0;
    core_high = (rst_n === 1'b1) ? core_high + 1 : 0;
    axi_low = (aresetn === 1'b0) ? axi_low + 1 : 0;
    axi_high = (aresetn === 1'b1) ? axi_high + 1 : 0;
    if (core_low >= 4 && axi_low >= 4)
      started = 1;

    if (started) begin
      if ((core_low >= 3 || axi_low >= 3) && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail($sformatf("ready high in reset: aw %b w %b ar %b", awready, wready, arready));
      if ((core_high == 1 || axi_high == 1) && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail("ready high in the first cycle after a reset release");
      if (axi_low >= 3 && (bvalid !== 1'b0 || rvalid !== 1'b0))
        fail($sformatf("response valid in AXI reset: b %b r %b", bvalid, rvalid));
      if (core_low < 3 && axi_low < 3) begin
        if ($isunknown({awready, wready, arready, bvalid, rvalid}))
          fail("unknown AXI control output after reset");
        if (awready !== wready)
          fail($sformatf("awready %b and wready %b differ", awready, wready));
        if (awready === 1'b1 && !(awvalid === 1'b1 && wvalid === 1'b1) && axi_low == 0)
          fail("awready high without both address and data offered");
        if (bvalid === 1'b1 && $isunknown(bresp))
          fail("unknown bresp");
        if (rvalid === 1'b1 && $isunknown(rresp))
          fail("unknown rresp");
      end
      if (axi_low == 0) begin
        if (hold_bvalid && !hold_bready && (bvalid !== 1'b1 || bresp !== hold_bresp))
          fail("write response changed before bready");
        if (hold_rvalid && !hold_rready && (rvalid !== 1'b1 || rresp !== hold_rresp || rdata !== hold_rdata))
          fail("read response changed before rready");
      end
    end
    hold_bvalid = (bvalid === 1'b1) && axi_low == 0;
    hold_bready = bready;
    hold_bresp = bresp;
    hold_rvalid = (rvalid === 1'b1) && axi_low == 0;
    hold_rready = rready;
    hold_rresp = rresp;
    hold_rdata = rdata;
  end

endmodule
