// Clock gate
module pur_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Pass the clock while reset is held, so that every register behind the gate
  // takes its reset value on a clock edge even where the reset never falls
  logic gate_enable;

  assign gate_enable = enable | !rst_n;

  // Scan enable forces the clock through in shift
  sg13g2_slgcp_1 u_cell (
    .GCLK (gated_clk),
    .GATE (gate_enable),
    .CLK  (clk),
    .SCE  (scan_en)
  );

endmodule
