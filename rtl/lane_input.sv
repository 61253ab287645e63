module lane_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_active,
  input  logic [47:0] adc_data,
  output logic [47:0] next_word,
  output logic        next_valid,
  output logic [47:0] word,
  output logic [11:0] previous_samples,
  output logic        word_valid
);

  // stage 1, invalid words enter as zeros so that their neighbours read 0
  always_ff @(posedge clk) begin
    next_word <= lane_active ? adc_data : 48'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else begin
      next_valid <= lane_active;
    end
  end

  // stage 2, word history
  always_ff @(posedge clk) begin
    word <= next_word;
    previous_samples <= word[47:36];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= next_valid;
    end
  end

endmodule
