// Reset synchronizer

module pur_reset_sync
  import pur_pkg::*;
(
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n
);

  logic [RESET_STAGES-1:0] stage;

  // Sample the reset pin as data, so that assertion and release are both timed
  always_ff @(posedge clk) begin
    stage <= {stage[RESET_STAGES-2:0], rst_n_in};
  end

  // Hold reset inactive in scan test
  assign rst_n = stage[RESET_STAGES-1] | test_mode;

endmodule
