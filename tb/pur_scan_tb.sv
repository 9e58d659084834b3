// Scan shift testbench

`timescale 1ns/1ps

module pur_scan_tb;

  // Chain lengths traced from the netlist
  `include "chains.svh"

  localparam real PERIOD = 40.0;
  localparam int COMPARED = 512;

  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic reset_n;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  pur_top dut (
    .clk           (clk),
    .aclk          (aclk),
    .rst_n         (reset_n),
    .aresetn       (reset_n),
    .adc_data      ('0),
    .adc_valid     (1'b0),
    .evt_data      (),
    .evt_valid     (),
    .evt_ready     (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pur_group dut (
    .clk         (clk),
    .rst_n       (reset_n),
    .adc_data    ('0),
    .adc_valid   (1'b0),
    .lane_trap   (),
    .lane_trig   (),
    .lane_peak   (),
    .lane_accept (),
    .lane_pileup (),
    .lane_live   (),
    .lane_veto   ('0),
    .cfg_sel     (1'b0),
    .cfg_write   (1'b0),
    .cfg_read    (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_rdata   (),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`endif

  // Clocks, both at the shift rate with rising edges together
  always begin
    #(PERIOD / 2);
    clk = ~clk;
    aclk = ~aclk;
  end

  // Next bit of a chain's sequence (xorshift32)
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  // Bits sent into each chain, kept for a chain of up to KEPT flops
  localparam int KEPT = 2048;
  logic sent [CHAINS][KEPT];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int compared [CHAINS];
  int first_error [CHAINS];

  initial begin
    int seed;
    int longest;
    int cycles;
    int failed;
    int length;
    logic expected;
    logic observed;

    // Hold the resets asserted, since test_mode must keep them from acting
    reset_n = 1'b0;
    if ($test$plusargs("reset_high")) begin
      reset_n = 1'b1;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest) begin
        longest = chain_length(chain);
      end
    end
    cycles = longest + COMPARED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ seed;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
      first_error[chain] = -1;
    end
    $display("shift: %0d chains, longest %0d flops, %0d cycles at %0.1f ns, resets %s",
             CHAINS, longest, cycles, PERIOD, reset_n ? "high" : "low");

    // Drive bit 0 ahead of the first rising edge
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
    end

    // Compare after each rising edge, then drive the next bit
    for (int edge_count = 0; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        length = chain_length(chain);
        if (length > 0 && edge_count >= length - 1) begin
          expected = sent[chain][(edge_count - length + 1) % KEPT] ^ chain_inverted(chain);
          observed = scan_out[chain];
          compared[chain]++;
          if ($isunknown(observed)) begin
            unknowns[chain]++;
          end
          if (observed !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0) begin
              first_error[chain] = edge_count;
              $display("shift: chain %0d: scan_out is %b after edge %0d, expected %b", chain, observed,
                       edge_count, expected);
            end
          end
        end
        if (edge_count + 1 < cycles) begin
          sent[chain][(edge_count + 1) % KEPT] = next_bit(chain);
          scan_in[chain] = sent[chain][(edge_count + 1) % KEPT];
        end
      end
      if ((edge_count + 1) % 200 == 0) begin
        $display("shift: %0d of %0d cycles", edge_count + 1, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) == 0) begin
        $display("shift: chain %0d: FAIL no length from tracing", chain);
        failed++;
      end else if (chain_length(chain) >= KEPT) begin
        $display("shift: chain %0d: FAIL %0d flops, more than the bench keeps (%0d)", chain, chain_length(chain), KEPT);
        failed++;
      end else if (mismatches[chain] > 0) begin
        $display("shift: chain %0d: FAIL %0d flops, %0d of %0d bits wrong (%0d X), first after edge %0d",
                 chain, chain_length(chain), mismatches[chain], compared[chain], unknowns[chain],
                 first_error[chain]);
        failed++;
      end else begin
        $display("shift: chain %0d: pass %0d flops, %0d bits compared", chain, chain_length(chain),
                 compared[chain]);
      end
    end
    if (failed > 0) begin
      $display("shift: FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("shift: PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
