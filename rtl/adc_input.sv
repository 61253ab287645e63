module adc_input (
  input  logic        clk,
  input  logic [47:0] adc_data,
  output logic [47:0] adc_word
);

  always_ff @(posedge clk) begin
    adc_word <= adc_data;
  end

endmodule
