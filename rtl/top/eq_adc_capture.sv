// ADC capture register

module eq_adc_capture
  import eq_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             adc_valid,
  input  logic [ADC_W-1:0] adc_data,
  output logic             capture_valid,
  output logic [ADC_W-1:0] capture_data
);

  // Register the valid bit
  always_ff @(posedge clk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= adc_valid;
  end

  // Load data only with a word, so an idle bus that still toggles costs no
  // register power
  always_ff @(posedge clk) begin
    if (adc_valid)
      capture_data <= adc_data;
  end

endmodule
