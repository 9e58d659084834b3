// ADC input registers

module pur_adc_input
  import pur_pkg::*;
(
  input  logic                      clk,
  input  logic [LANES*SAMPLE_W-1:0] adc_data_in,
  input  logic                      adc_valid_in,
  output logic [LANES*SAMPLE_W-1:0] adc_data,
  output logic                      adc_valid
);

  logic [LANES*SAMPLE_W-1:0] data_stage [ADC_STAGES];
  logic [ADC_STAGES-1:0]     valid_stage;

  // Register samples and strobe
  always_ff @(posedge clk) begin
    data_stage[0] <= adc_data_in;
    valid_stage[0] <= adc_valid_in;
    for (int s = 1; s < ADC_STAGES; s++) begin
      data_stage[s] <= data_stage[s-1];
      valid_stage[s] <= valid_stage[s-1];
    end
  end

  assign adc_data = data_stage[ADC_STAGES-1];
  assign adc_valid = valid_stage[ADC_STAGES-1];

endmodule
