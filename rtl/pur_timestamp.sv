// Timestamp counter

module pur_timestamp
  import pur_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  output logic [TS_W-1:0] timestamp
);

  // Preload by the synchronizer depth. Edge 0 is the first edge that sees the
  // reset pin high, and this counter leaves reset RESET_STAGES - 1 edges later,
  // so it then holds the number of the edge that ends the current cycle.
  pur_counter #(
    .WIDTH       (TS_W),
    .RESET_VALUE (TS_W'(RESET_STAGES))
  ) u_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .restart (1'b0),
    .step    (1'b1),
    .count   (timestamp)
  );

endmodule
