// Configuration bridge, AXI domain to core domain

module pur_cfg_bridge (
  input  logic clk,
  input  logic rst_n,
  input  logic axi_rst_n,

  // AXI slave side
  input  logic req_toggle,
  output logic ack_toggle,
  output logic core_busy,
  output logic core_reset,

  // Configuration bus
  output logic cmd_valid,
  input  logic resp_valid
);

  logic req_taken;
  logic pending;
  logic take;
  logic reset_stretch;

  // Detect a new request by its toggle
  assign pending = req_toggle ^ req_taken;
  assign take = pending & ~core_busy & axi_rst_n;

  // Track the toggle through either reset. An AXI reset clears req_toggle
  // with the edge that this logic sees axi_rst_n low, so the change is
  // absorbed here and never taken as a request.
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n || take) begin
      req_taken <= req_toggle;
    end
  end

  // Issue one access at a time and toggle on its answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      core_busy <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      cmd_valid <= take;
      if (take) begin
        core_busy <= 1'b1;
      end else if (resp_valid) begin
        core_busy <= 1'b0;
      end
      if (resp_valid) begin
        ack_toggle <= ~ack_toggle;
      end
    end
  end

  // Stretch the reset state for the slave, which samples every second edge
  always_ff @(posedge clk) begin
    reset_stretch <= ~rst_n;
  end

  assign core_reset = ~rst_n | reset_stretch;

endmodule
